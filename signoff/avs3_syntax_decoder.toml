include = ["signoff/avs3_syntax_decoder.limits.toml", "signoff/bump_sources.toml", "signoff/block_settings.toml"]
design = "design.json"

[files]
synth = "build/synth/avs3_syntax_decoder.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"


# PLANTED FAULTS
# Each damages sign-off's copy of the build and runs one of the project's own
# checks on it. The stage targets would rebuild the layout in the copy, so the
# clock trunk check holds the final DEF as built.
[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/tie_scan_enable.py build/pnr/6_final.v --chains build/pnr/4_2_scan_chains.tcl"
command = "make check-scan SCAN_NETLIST=build/pnr/6_final.v SCAN_CHAIN_LIST=build/pnr/4_2_scan_chains.tcl"
says = "check-scan FAIL: chain 3"
needs = ["build/pnr/6_final.v"]

[[fault]]
name = "irq_without_reset"
patch = "tests/faults/irq_without_reset.patch"
command = "make check-xreset"
says = "first: irq is x"

[[fault]]
name = "trunk_on_m5"
build = "python3 tests/faults/trunk_off_layers.py build/pnr/6_final.def"
command = "make -o build/pnr/6_final.def check_clock_trunk"
says = "away from its pins"
needs = ["build/pnr/6_final.def"]

[[fault]]
name = "die_too_tall"
build = "python3 tests/faults/stretch_die.py build/pnr/1_floorplan.def"
command = "make check-outline"
says = "off: aspect"
needs = ["build/pnr/1_floorplan.def"]

[[fault]]
name = "slvt_over_limit"
build = "python3 tests/faults/swap_to_slvt.py build/pnr/6_final.def"
command = "make check-slvt"
says = "check-slvt FAIL"
needs = ["build/pnr/6_final.def"]

[[fault]]
name = "hold_buffers_over_limit"
build = "python3 tests/faults/add_hold_buffers.py build/pnr/6_final.def"
command = "make hold_buffers"
says = "count_hold_buffers FAIL: hold buffers are"
needs = ["build/pnr/6_final.def"]

# Sign-off's copy of the build keeps none of its own run folder, so the trial
# runs here without sign-off's figures beside the model's.
[[fault]]
name = "views_without_arrival"
patch = "tests/faults/views_without_arrival.patch"
build = "python3 flow/view_constraints.py constraints/func.sdc --helper /opt/signoff/sdc.tcl -o build/pnr/views/constraints/func.sdc --arrival slow=build/pnr/6_arrival_func_slow.txt --arrival typical=build/pnr/6_arrival_func_typical.txt --arrival fast=build/pnr/6_arrival_func_fast.txt"
command = "make chip-level-timing CHIP_SIGNOFF="
says = "inputs miss at the top"
needs = ["build/pnr/views/avs3_syntax_decoder_slow.lib"]

[[fault]]
name = "views_source_helper"
patch = "tests/faults/views_source_helper.patch"
build = "python3 flow/view_constraints.py constraints/func.sdc --helper /opt/signoff/sdc.tcl -o build/pnr/views/constraints/func.sdc --arrival slow=build/pnr/6_arrival_func_slow.txt --arrival typical=build/pnr/6_arrival_func_typical.txt --arrival fast=build/pnr/6_arrival_func_fast.txt"
command = "python3 scripts/check_view_constraints.py build/pnr/views/constraints --modes func shift"
says = "reads a file not named from"
