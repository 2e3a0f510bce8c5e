include = ["signoff/avs3_syntax_decoder.limits.toml", "signoff/bump_sources.toml", "signoff/block_settings.toml"]
design = "eco/design.json"

# The ECO's RTL, testbench, cases and model are the frozen ones with eco/lower_edge.patch applied in build/eco/src.
[files]
synth = "build/eco/synth/avs3_syntax_decoder.v"
def = "build/eco/pnr/7_eco.def"
gds = "build/eco/pnr/7_eco.gds"

# RELEASED DATABASE
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "the split at the picture's lower edge is an all-layer ECO on release 1.0"
