include = ["signoff/avs3_syntax_decoder.limits.toml", "signoff/bump_sources.toml", "signoff/block_settings.toml"]
design = "design.json"

[files]
synth = "build/synth/avs3_syntax_decoder.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

