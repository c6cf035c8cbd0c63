# Release 1.6: release 1.3's function with each cell bank built from two
# 256x128 memories, in a layout of its own that a chip takes in 1.3's place.
# Its recorded rows go under its own name.
include = ["signoff/cotinga_dqb_1_6.limits.toml", "signoff/cotinga_dqb_common.toml", "signoff/cotinga_dqb_modes.toml"]
name = "cotinga_dqb_1_6"
design = "eco/design_1_6.json"

# The bank halves, with our own model of their LEF pins
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# The layout is compared with 1.6's own synthesized netlist, and the RTL
# check reads 1.6's RTL, since its memories differ from 1.3's
[files]
synth = "build/cotinga_dqb_1_6/synth.v"
def = "build/cotinga_dqb_1_6/final.def"
gds = "build/cotinga_dqb_1_6/final.gds"

[frozen]
start = "build/cotinga_dqb_1_3/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.6 is release 1.3's function with other bank memories, taken by a chip in 1.3's place: the ports, their pin shapes, their order along each edge and the outline must be 1.3's."

# The ingress rate while the buffer fills behind stalled framers, which stays
# at one cell per two core cycles only while the four banks are used in turn
[[extra_bench]]
top = "ingress_rate_tb"
files = ["tb/ingress_rate_tb.sv"]
plusargs = ["+test=fill +seed=1", "+test=refill +seed=2", "+test=one_onu +seed=3"]
timescale = "1ns/1ps"
