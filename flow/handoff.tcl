# Hand-off views of the final layout, one a session: the abstract, the
# parasitics of one corner, or the timing model of one mode at one corner
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)

# Copy of a mode's constraints, and of the files beside it that it sources,
# without set_driving_cell. write_timing_model counts an input's driving cell
# into every arc from it, the clock ports' too, and the top drives the ports
# with its own cells.
proc constraints_without_drivers {sdc folder} {
  file mkdir $folder
  set dropped 0
  foreach file [glob -directory [file dirname $sdc] *.sdc *.tcl] {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept {}
    foreach line $lines {
      if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
      }
      lappend kept $line
    }
    set handle [open [file join $folder [file tail $file]] w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
  }
  puts "handoff: $dropped set_driving_cell lines left out of the constraints in $folder"
  return [file join $folder [file tail $sdc]]
}

set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_FILE)
file mkdir [file dirname $output]

switch -- $view {
  abstract {
    read_db $::env(STAGE_DB)
    write_abstract_lef -bloat_occupied_layers $output
  }
  parasitics {
    read_db $::env(STAGE_DB)
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $output
  }
  liberty {
    set mode $::env(MODE)
    set corner $::env(CORNER)

    # Parasitics must come from the corner's extraction
    if {![info exists ::env(PARASITICS)]} {
      error "the hand-off Liberty needs PARASITICS, the SPEF of corner $corner"
    }

    # One corner only, so that the model keeps that corner's clock-to-output
    # The SPEF goes ahead of the constraints, as sign-off reads it, so that
    # the port budgets take their reference from the routed arrivals
    read_corner_libraries $corner
    read_db $::env(STAGE_DB)
    set ::clock_tree_built 1
    read_spef $::env(PARASITICS)
    read_sdc [constraints_without_drivers $::env(MODE_SDC) $::env(SDC_COPY_DIR)]
    time_gated_registers $mode
    set_propagated_clock [all_clocks]

    write_timing_model -library_name ${design_top}_${mode}_${corner} -cell_name $design_top $output
  }
  constraints {
    # The mode's constraints as the timer holds them on the final netlist,
    # with the port references resolved, so that the chip needs none of the
    # files that they source
    read_corner_libraries SS
    read_db $::env(STAGE_DB)
    set ::clock_tree_built 1
    read_spef $::env(PARASITICS)
    read_sdc $::env(MODE_SDC)
    write_sdc -no_timestamp $output
  }
  default {
    error "unknown hand-off view $view"
  }
}
