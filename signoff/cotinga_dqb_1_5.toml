# Release 1.5: release 1.3's design at 933.12 MHz, in a layout of its own
# on a tall outline (die 165.24 x 245.43 um) for a chip that stacks its
# per-port blocks in one column. Its recorded rows go under its own name.
include = ["signoff/cotinga_dqb.limits.toml", "signoff/cotinga_dqb_common.toml", "signoff/cotinga_dqb_modes.toml"]
name = "cotinga_dqb_1_5"
design = "eco/design_1_3.json"

# The layout is compared with 1.3's synthesized netlist, and the RTL check
# reads 1.3's RTL, so that it is shown to do exactly what 1.3 does
[files]
synth = "build/cotinga_dqb_1_3/synth.v"
def = "build/cotinga_dqb_1_5/final.def"
gds = "build/cotinga_dqb_1_5/final.gds"

[frozen]
start = "build/cotinga_dqb_1_3/final.def"
keep = ["ports", "pin_order"]
reason = "Release 1.5 is release 1.3's design on a new outline: its pins and the outline move, but the ports and their order along each edge must be 1.3's, so that a chip wires it as it wires 1.3."

# The ingress rate while the buffer fills behind stalled framers, which stays
# at one cell per two core cycles only while the four banks are used in turn
[[extra_bench]]
top = "ingress_rate_tb"
files = ["tb/ingress_rate_tb.sv"]
plusargs = ["+test=fill +seed=1", "+test=refill +seed=2", "+test=one_onu +seed=3"]
timescale = "1ns/1ps"
