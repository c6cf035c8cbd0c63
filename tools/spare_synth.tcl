# Synthesis of an ECO's patch logic onto the kinds of the spare cells
# (gatesyn): the clusters' list names them, and every other cell is barred
source flow/settings.tcl
source $::env(SPARE_CLUSTERS)
set out $::env(PATCH_NETLIST)
file mkdir [file dirname $out]

# The spares' threshold voltage at the slow corner
set kinds {}
foreach cluster $spare_clusters {
  foreach {suffix master} [lindex $cluster 5] {
    if {[string match ICG* $master]} {
      continue
    }
    # A spare scan flop serves where synthesis puts its plain twin
    regsub {^SDFHx1_} $master DFFHQNx1_ master
    lappend kinds $master
  }
}
set kinds [lsort -unique $kinds]
foreach lib $slow_libs {
  if {[string match *_RVT_* $lib]} {
    read_liberty $lib
  }
}
set_dont_use *
unset_dont_use $kinds

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_RTL)
link_design
synthesize -goal area
report_cell_usage
write_netlist $out
