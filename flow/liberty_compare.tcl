# Port arcs of a hand-off Liberty model against the block's own timing
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(COMPARE_DIR)
file mkdir $out
set figures_file $out/block_${mode}_${corner}.tsv

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Worst figure of a port in ps, with its parts. An input's setup is the path
# to the register plus its setup time less the clock arrival there, and its
# hold the clock arrival plus the hold time less the path. An output's figure
# is its arrival after the clock edge at 0: clock arrival at the launching
# register, clock-to-output and path to the port.
proc port_figure {port direction check edge} {
  set delay [expr {$check in {setup max} ? "max" : "min"}]
  if {$direction eq "input"} {
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]
  }
  set best {}
  foreach end $ends {
    set points [get_property $end points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    if {$direction eq "input"} {
      set clock [get_property $end endpoint_clock]
      set path [expr {$last - $first}]
      set margin [ps [$end margin]]
      set latency [ps [$end target_clk_delay]]
      if {$check eq "setup"} {
        set figure [expr {$path + $margin - $latency}]
      } else {
        set figure [expr {$latency + $margin - $path}]
      }
      set parts [format "path %.1f %s %.1f clock %.1f" $path $check $margin $latency]
    } else {
      set clock [get_property $end startpoint_clock]
      set clock_arrival ""
      foreach pin [get_pins -of_objects [[get_property $end startpoint] instance] -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
          set clock_arrival [get_property $pin arrival_${delay}_rise]
        }
      }
      # A path delay with -ignore_clock_latency starts at the register
      # without the clock's arrival
      if {[$end is_path_delay] && $first < $clock_arrival} {
        set clock_arrival 0.0
      }
      set figure $last
      set parts [format "clock %.1f clock_to_q %.1f path %.1f" \
        $clock_arrival [expr {$first - $clock_arrival}] [expr {$last - $first}]]
    }
    set clock_name [expr {$clock eq "" ? "none" : [get_name $clock]}]
    if {$best ne ""} {
      set known [lindex $best 1]
      if {$check in {setup max} ? $figure <= $known : $figure >= $known} {
        continue
      }
    }
    set best [list $clock_name $figure $parts [$end is_path_delay]]
  }
  return $best
}

proc port_checks {direction} {
  return [expr {$direction eq "input" ? {setup hold} : {max min}}]
}

# Commands of a constraints file and of the files it sources from beside it
# that match a pattern, continuation lines joined, as {file command}
proc constraint_lines {sdc pattern} {
  set found {}
  set handle [open $sdc]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^source \[file join \$constraints_dir (\S+)\]} $line -> name]} {
      lappend found {*}[constraint_lines [file join [file dirname $sdc] $name] $pattern]
    } elseif {[regexp $pattern $line]} {
      lappend found [list [file tail $sdc] [regsub -all {\s+} $line " "]]
    }
  }
  return $found
}

proc model_figures {arcs} {
  set figures {}
  foreach row $arcs {
    lassign $row - port direction check edge clock_name
    lappend figures [expr {$clock_name eq "none" ? "" : [lindex [port_figure $port $direction $check $edge] 1]}]
  }
  return $figures
}

# The timer cannot hold a database and a design linked from Liberty at once,
# so the block step times the layout and writes its figures, and the model
# step times the model as a cell in a top of its own and prints both.
switch -- $::env(COMPARE_STEP) {
  block {
    if {![info exists ::env(PARASITICS)]} {
      error "the block step needs PARASITICS, the SPEF of corner $corner"
    }
    read_corner_libraries $corner
    read_db $::env(STAGE_DB)
    set ::clock_tree_built 1
    read_spef $::env(PARASITICS)
    read_sdc $::env(MODE_SDC)
    set_propagated_clock [all_clocks]

    set figures [open $figures_file w]
    foreach clock [all_clocks] {
      puts $figures [join [list clock [get_name $clock] [get_property $clock period] \
        [get_full_name [lindex [get_property $clock sources] 0]]] "\t"]
    }
    foreach port $::env(COMPARE_PORTS) {
      set direction [get_property [get_ports $port] direction]
      if {$direction eq "output"} {
        set load [expr {[sta::port_ext_pin_cap [lindex [get_ports $port] 0] max] * 1e15}]
        puts $figures [join [list load $port [format %.3f $load]] "\t"]
      }
      foreach check [port_checks $direction] {
        foreach edge {rise fall} {
          set found [port_figure $port $direction $check $edge]
          if {$found eq ""} {
            puts $figures [join [list arc $port $direction $check $edge none "" "no timed path" 0] "\t"]
            continue
          }
          lassign $found clock_name figure parts path_delay
          puts $figures [join [list arc $port $direction $check $edge $clock_name \
            [format %.1f $figure] $parts $path_delay] "\t"]
        }
      }
    }

    # The model leaves out exceptions with -to or -through, which the layout
    # tool also warns of (LPN-0006). A path delay from ports only becomes a
    # setup arc against the capturing clock, without its bound and with the
    # clock's latency, as the compared arcs of such ports show.
    set exceptions {^set_(false_path|multicycle_path|max_delay|min_delay)\s}
    foreach item [constraint_lines $::env(MODE_SDC) $exceptions] {
      lassign $item file command
      if {[regexp -- {-(rise_|fall_)?(to|through)\s} "$command "]} {
        set fate "left out"
      } elseif {[regexp {^set_(max|min)_delay} $command]} {
        set fate "bound lost"
      } else {
        set fate "kept"
      }
      puts $figures [join [list exception $fate $file $command] "\t"]
    }

    # Derates on every cell and net, which the top applies to the model's
    # delay arcs as well
    foreach item [constraint_lines $::env(MODE_SDC) {^set_timing_derate\s[^\[]*$}] {
      puts $figures [join [list derate [lindex $item 1]] "\t"]
    }
    close $figures
  }
  model {
    read_liberty $::env(HANDOFF_LIB)
    set cell [lindex [get_lib_cells */$design_top] 0]

    # Top that mirrors every port of the model, buses whole
    set widths [dict create]
    set directions [dict create]
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set direction [sta::liberty_port_direction $port]
      if {$direction ni {input output}} {
        continue
      }
      set bits [list $port]
      if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend bits [$members next]
        }
        $members finish
      }
      foreach bit $bits {
        set name [$bit name]
        set index ""
        regexp {^(.+)\[(\d+)\]$} $name -> name index
        dict set directions $name $direction
        if {$index ne ""} {
          dict lappend widths $name $index
        } elseif {![dict exists $widths $name]} {
          dict set widths $name {}
        }
      }
    }
    $ports finish
    set top ${design_top}_model
    set verilog [open $out/$top.v w]
    puts $verilog "module $top ([join [dict keys $widths] {, }]);"
    dict for {name indexes} $widths {
      set range [expr {[llength $indexes] ? "\[[tcl::mathfunc::max {*}$indexes]:[tcl::mathfunc::min {*}$indexes]\] " : ""}]
      puts $verilog "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
    puts $verilog "  $design_top u_model ([join $connections {, }]);"
    puts $verilog "endmodule"
    close $verilog
    read_verilog $out/$top.v
    link_design $top

    # The block's clocks at its ports, and the compared ports at 0 against
    # them. Inputs are ideal and outputs carry the load of the block's run.
    set handle [open $figures_file]
    set rows [lmap line [split [string trim [read $handle]] "\n"] {split $line "\t"}]
    close $handle
    foreach row $rows {
      if {[lindex $row 0] eq "clock"} {
        lassign $row - name period source
        create_clock -name $name -period $period [get_ports $source]
      }
    }
    set_propagated_clock [all_clocks]
    foreach row $rows {
      if {[lindex $row 0] eq "load"} {
        set_load [lindex $row 2] [get_ports [lindex $row 1]]
      }
    }
    foreach row $rows {
      lassign $row kind port direction check edge clock_name
      if {$kind ne "arc" || $clock_name eq "none"} {
        continue
      }
      if {$direction eq "input"} {
        set_input_delay 0 -clock $clock_name -add_delay [get_ports $port]
      } else {
        set_output_delay 0 -clock $clock_name -add_delay [get_ports $port]
      }
    }

    # Model arcs as written, then with the block's derates on them
    set arcs {}
    foreach row $rows {
      if {[lindex $row 0] eq "arc"} {
        lappend arcs $row
      }
    }
    set plain [model_figures $arcs]
    foreach row $rows {
      if {[lindex $row 0] eq "derate"} {
        eval [lindex $row 1]
      }
    }
    set derated [model_figures $arcs]

    set report [open $out/compare_${mode}_${corner}.txt w]
    puts $report "$::env(HANDOFF_LIB) against the block, $mode mode at $corner, in ps"
    set columns "%-14s %-6s %-5s %-9s %9s %9s %9s %8s  %s"
    puts $report [format $columns port check edge clock liberty derated block diff "block parts"]
    foreach row $arcs model $plain model_derated $derated {
      lassign $row - port direction check edge clock_name block parts path_delay
      set values [lmap value [list $model $model_derated $block] {
        expr {$value eq "" ? "none" : [format %.1f $value]}
      }]
      set diff [expr {"none" in $values ? "" : [format %.1f [expr {$model_derated - $block}]]}]
      if {$path_delay} {
        append parts ", a path delay"
      }
      puts $report [format $columns $port $check $edge $clock_name {*}$values $diff $parts]
    }

    puts $report "\nExceptions of the constraints and the model"
    foreach row $rows {
      lassign $row kind fate file command
      if {$kind eq "exception"} {
        puts $report [format "%-10s %-18s %s" $fate $file $command]
      }
    }
    close $report
  }
  default {
    error "unknown step $::env(COMPARE_STEP)"
  }
}
