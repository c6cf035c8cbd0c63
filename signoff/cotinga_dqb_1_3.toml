# Release 1.3: release 1.2's design with clock gates on its low-duty
# register groups and the migration drain held through a FIFO clear, in a
# layout of its own that a chip takes in 1.2's place.
# Its recorded rows go under its own name, beside 1.2's.
include = ["signoff/cotinga_dqb.limits.toml", "signoff/cotinga_dqb_common.toml", "signoff/cotinga_dqb_modes.toml"]
name = "cotinga_dqb_1_3"
design = "eco/design_1_3.json"

# The layout is compared with its own synthesized netlist; the clock gates
# are proved as enables
[files]
synth = "build/cotinga_dqb_1_3/synth.v"
def = "build/cotinga_dqb_1_3/final.def"
gds = "build/cotinga_dqb_1_3/final.gds"

# Against the layout's own floorplan, which places the pins of 1.2's final
# layout from the committed table; rel13-pin-check holds the final layout to
# that table
[frozen]
start = "build/cotinga_dqb_1_3/floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.3 is taken by a chip in release 1.2's place: the ports, their pin shapes, their order along each edge and the outline must be 1.2's."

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

# The ingress rate while the buffer fills behind stalled framers, which stays
# at one cell per two core cycles only while the four banks are used in turn
[[extra_bench]]
top = "ingress_rate_tb"
files = ["tb/ingress_rate_tb.sv"]
plusargs = ["+test=fill +seed=1", "+test=refill +seed=2", "+test=one_onu +seed=3"]
timescale = "1ns/1ps"
