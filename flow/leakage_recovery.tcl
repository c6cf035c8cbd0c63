# Leakage recovery on the repaired, routed layout: cells with setup slack to
# spare go to RVT. A swap between thresholds keeps the footprint and the pins,
# so no wire changes.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set reports $::env(REPORT_DIR)
file mkdir $reports

read_corner_libraries SS
read_db $::env(LEAKAGE_INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
time_gated_registers $::env(MODE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LEAKAGE_INPUT_SPEF)

# Every path keeps at least this much setup slack at SS; a path that already
# has less keeps all its cells
set slack_floor 25.0
set thresholds $::env(LEAKAGE_THRESHOLDS)

set db [ord::get_db]
set block [ord::get_db_block]

proc leakage_mw {} {
  with_output_to_variable text {report_power -digits 6}
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      return [expr {$leakage * 1e3}]
    }
  }
  error "no total in report_power"
}

proc worst_output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [iterm_name $iterm]] slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc threshold_variant {master_name vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name "_ASAP7_75t_$vt" wanted
  return [[ord::get_db] findMaster $wanted]
}

# Candidates: placed data cells on LVT or SLVT, outside the clock trees
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L)$} [$master getName]]} {
    continue
  }
  if {[threshold_variant [$master getName] R] eq "NULL"} {
    continue
  }
  lappend candidates $inst
}

# Cones kept at their threshold
if {[llength $leakage_kept_endpoints] > 0} {
  set kept [dict create]
  set endpoints [get_pins $leakage_kept_endpoints]
  foreach cell [fanin_of -to $endpoints -flat -only_cells] {
    dict set kept [get_full_name $cell] 1
  }
  set free {}
  foreach inst $candidates {
    if {![dict exists $kept [$inst getName]]} {
      lappend free $inst
    }
  }
  puts [format "leakage recovery: %d candidates in the kept cones stay" [expr {[llength $candidates] - [llength $free]}]]
  set candidates $free
}
set start_leakage [leakage_mw]
report_worst_slack -max -digits 1
puts [format "leakage recovery: %d candidates, leakage %.4f mW" [llength $candidates] $start_leakage]

# The swaps of the modes before, from their list
set original [dict create]
set swapped [dict create]
set earlier {}
if {[info exists ::env(LEAKAGE_SWAPPED)]} {
  set handle [open $::env(LEAKAGE_SWAPPED)]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line name first_master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "swapped cell $name is not in the layout"
    }
    dict set original $name $first_master
    dict set swapped $name 1
    lappend earlier $inst
  }
  close $handle
  set thresholds [concat check $thresholds]
}

# Swaps in rounds of falling slack. After each round, the swapped cells on
# any path that fell below the floor go back to their first threshold. A
# later mode first checks the earlier modes' swaps the same way.
foreach threshold $thresholds {
  set round {}
  if {$threshold eq "check"} {
    set round $earlier
  } else {
    foreach inst $candidates {
      if {[dict exists $swapped [$inst getName]]} {
        continue
      }
      if {[worst_output_slack $inst] >= $threshold} {
        lappend round $inst
      }
    }
    foreach inst $round {
      dict set original [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster [threshold_variant [[$inst getMaster] getName] R]
      dict set swapped [$inst getName] 1
    }
  }
  set reverted 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set back {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $slack_floor -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        set inst [$block findInst [file dirname $name]]
        if {$inst eq "NULL" || ![dict exists $swapped [$inst getName]]} {
          continue
        }
        if {[lsearch -exact $round $inst] >= 0 && ![dict exists $back [$inst getName]]} {
          dict set back [$inst getName] $inst
        }
      }
    }
    if {[dict size $back] == 0} {
      break
    }
    dict for {name inst} $back {
      $inst swapMaster [$db findMaster [dict get $original $name]]
      dict unset swapped $name
      incr reverted
    }
  }

  # A swapped cell whose output slew passes the aim goes back as well
  if {$leakage_slew_aim_ps ne ""} {
    foreach inst $round {
      if {![dict exists $swapped [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [get_pins [iterm_name $iterm]]
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $leakage_slew_aim_ps} {
          $inst swapMaster [$db findMaster [dict get $original [$inst getName]]]
          dict unset swapped [$inst getName]
          incr reverted
          break
        }
      }
    }
  }
  puts [format "%s: %d swapped, %d back" $threshold [llength $round] $reverted]
}

# A path that the floor held back keeps its first slack
report_worst_slack -max -digits 1
report_tns -digits 1
set end_leakage [leakage_mw]
set report [open $reports/leakage_recovery_$::env(MODE).txt w]
puts $report [format "candidates %d" [llength $candidates]]
puts $report [format "swapped_to_rvt %d" [dict size $swapped]]
puts $report [format "leakage_before_mw %.4f" $start_leakage]
puts $report [format "leakage_after_mw %.4f" $end_leakage]
close $report
set handle [open $reports/leakage_swapped_$::env(MODE).txt w]
dict for {name first_master} $original {
  if {[dict exists $swapped $name]} {
    puts $handle "$name $first_master"
  }
}
close $handle
puts [format "leakage recovery: %d cells to RVT, leakage %.4f -> %.4f mW" [dict size $swapped] $start_leakage $end_leakage]

write_db $::env(LEAKAGE_OUTPUT_DB)
write_def [file rootname $::env(LEAKAGE_OUTPUT_DB)].def
write_verilog [file rootname $::env(LEAKAGE_OUTPUT_DB)].v
file copy -force $::env(LEAKAGE_INPUT_SPEF) [file rootname $::env(LEAKAGE_OUTPUT_DB)].spef
