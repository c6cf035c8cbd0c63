# Release 1.1: the XOFF hysteresis as a functional ECO on the release 1.0
# layout. The [frozen] table is in its own file, written from the ECO stage.
include = ["signoff/cotinga_dqb.limits.toml", "signoff/cotinga_dqb_common.toml", "signoff/cotinga_dqb_modes.toml",
           "signoff/cotinga_dqb_1_1_frozen.toml"]
name = "cotinga_dqb"
design = "eco/design.json"

[files]
synth = "build/cotinga_dqb_1_1/synth.v"
def = "build/cotinga_dqb_1_1/final.def"
gds = "build/cotinga_dqb_1_1/final.gds"
