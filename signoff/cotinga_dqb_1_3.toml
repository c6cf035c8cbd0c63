# Release 1.3: release 1.2's design with clock gates on its low-duty
# register groups, in a layout of its own that a chip takes in 1.2's place.
# Its recorded rows go under its own name, beside 1.2's.
include = ["signoff/cotinga_dqb.limits.toml", "signoff/cotinga_dqb_common.toml", "signoff/cotinga_dqb_modes.toml"]
name = "cotinga_dqb_1_3"
design = "eco/design_1_3.json"

# The layout is compared with 1.2's resynthesized netlist, so that it is
# shown to do exactly what 1.2 does; the clock gates are proved as enables
[files]
synth = "build/cotinga_dqb_1_2/synth.v"
def = "build/cotinga_dqb_1_3/final.def"
gds = "build/cotinga_dqb_1_3/final.gds"

[frozen]
start = "build/cotinga_dqb_1_2/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.3 is a new layout of release 1.2's function, taken by a chip in 1.2's place: the ports, their pin shapes, their order along each edge and the outline must be 1.2's."

# Goals of the release, against 1.2's own sign-off power check on the same
# workload at SS (run 19, 1.2 with --record: power_mw 63.7854, macro_power_mw
# 48.7320, leakage_power_mw 1.47549). Standard-cell power at most 75% of
# 1.2's 15.0534 mW.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 11.290

[[goal]]
figure = "leakage_power_mw"
max = 1.47549
