# Core clock period, a variable of the mode
# clk_core runs at the period, in ps, that the mode gives as CORE_PERIOD_PS (a Tcl or an environment variable),
# and at the base grade's 1071.7 ps where it gives none. Every figure that counts from it follows from it here:
# the setup uncertainty of 3%, rounded to 0.1 ps, and the bound of one core period on the crossings and on the
# asynchronous inputs. The ingress budget outside the block is 697 ps each way in every grade, since the traffic
# manager's port flops and the wire across the die do not change with the core clock, so the block keeps the
# period less 697 ps and less the uncertainty.
if {[info exists ::CORE_PERIOD_PS]} {
    set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 1071.7
}
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "CORE_PERIOD_PS must be a period in ps, not '$core_period'"
}
set core_setup_uncertainty [format %.1f [expr {0.03 * $core_period}]]
set ingress_outside 697
