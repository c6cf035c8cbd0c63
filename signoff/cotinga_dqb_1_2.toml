# Release 1.2: XOFF_FORCE as a metal-only ECO on the spare cells of the
# release 1.1 layout. The [frozen] table is in its own file, written from
# the ECO stage.
include = ["signoff/cotinga_dqb.limits.toml", "signoff/cotinga_dqb_common.toml", "signoff/cotinga_dqb_modes.toml",
           "signoff/cotinga_dqb_1_2_frozen.toml"]
name = "cotinga_dqb"
design = "eco/design_1_2.json"

[files]
synth = "build/cotinga_dqb_1_2/synth.v"
def = "build/cotinga_dqb_1_2/final.def"
gds = "build/cotinga_dqb_1_2/final.gds"
