# Sourced by the flow's stages after read_sdc. These are the router's own commands.

# AIM AT SIGN-OFF
set_effort normal
set_signoff_aim -plain

# KEEP THE NETLIST PROVABLE
# Reset gates and rebuilt cones stay close to the synthesized netlist, so that equivalence with the RTL stays quick.
set_opt_config -keep_reset_gates 1 -keep_cones 1
