# Release 1.0
include = ["signoff/cotinga_dqb.limits.toml", "signoff/cotinga_dqb_common.toml", "signoff/cotinga_dqb_modes.toml"]
design = "design.json"

[files]
synth = "build/cotinga_dqb/synth.v"
def = "build/cotinga_dqb/final.def"
gds = "build/cotinga_dqb/final.gds"
