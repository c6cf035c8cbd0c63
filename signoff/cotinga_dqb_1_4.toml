# Release 1.4: the speed grade, release 1.3's function with clk_core at
# 1,088.64 MHz (918.6 ps), in a layout of its own that a chip takes in
# 1.3's place. Its recorded rows go under its own name, beside 1.3's.
include = ["signoff/cotinga_dqb_1_4.limits.toml", "signoff/cotinga_dqb_common.toml"]
name = "cotinga_dqb_1_4"
design = "eco/design_1_4.json"

# Modes at the grade's core period, which the constraint files take as a
# variable of the mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "918.6" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "918.6" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_PS = "918.6" }

# The layout is compared with the grade's own synthesized netlist, and the
# RTL check reads the grade's RTL
[files]
synth = "build/cotinga_dqb_1_4/synth.v"
def = "build/cotinga_dqb_1_4/final.def"
gds = "build/cotinga_dqb_1_4/final.gds"

[frozen]
start = "build/cotinga_dqb_1_3/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.4 is a new layout of release 1.3's function at a faster core clock, taken by a chip in 1.3's place: the ports, their pin shapes, their order along each edge and the outline must be 1.3's."

# Tests of the grade's new logic: the registered FIFO room flag behind a
# stalled framer at three clk_tx periods, and the staged count strobes
# around core resets
[[extra_bench]]
top = "cotinga_dqb_grade_tb"
files = ["tests/grade/cotinga_dqb_grade_tb.sv"]
plusargs = ["+test=stalled_framer +core_cycles_per_us=1088.64", "+test=count_strobes +core_cycles_per_us=1088.64"]
timescale = "1ns/1ps"

# The ingress rate while the buffer fills behind stalled framers, which stays
# at one cell per two core cycles only while the four banks are used in turn
[[extra_bench]]
top = "ingress_rate_tb"
files = ["tb/ingress_rate_tb.sv"]
plusargs = ["+test=fill +seed=1", "+test=refill +seed=2", "+test=one_onu +seed=3"]
timescale = "1ns/1ps"
