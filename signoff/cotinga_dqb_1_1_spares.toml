# The spare base of release 1.2: release 1.1 with spare and tie cells
# placed around its cells and only the tie nets routed. Its logic is
# release 1.1's.
include = ["signoff/cotinga_dqb.limits.toml", "signoff/cotinga_dqb_common.toml", "signoff/cotinga_dqb_modes.toml",
           "signoff/cotinga_dqb_1_1_spares_frozen.toml"]
name = "cotinga_dqb_spares"
design = "eco/design.json"

[files]
synth = "build/cotinga_dqb_1_1/synth.v"
def = "build/cotinga_dqb_1_1_spares/final.def"
gds = "build/cotinga_dqb_1_1_spares/final.gds"

