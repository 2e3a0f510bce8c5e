# Sourced by the flow's stages after read_sdc. These are the router's own commands.

# AIM AT SIGN-OFF
set_effort normal
set_signoff_aim -plain

# SETUP REPAIR
# Repairs stopped on the bin loop's paths when a step gained less slack than it cost area (RSZ-9933), with the clock
# still missed. The die is set by the floorplan's utilization, not by cell area after repair, so slack is bought at a
# higher price in area.
set_opt_config -area_per_period 20

# KEEP THE NETLIST PROVABLE
# Reset gates and rebuilt cones stay close to the synthesized netlist, so that equivalence with the RTL stays quick.
set_opt_config -keep_reset_gates 1 -keep_cones 1
