# Slack of the paths named as risks in the floorplan, and the worst path of
# every clock, in one mode at one corner on the final layout
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(REPORT_DIR)
file mkdir $out

read_corner_libraries $corner
read_db $::env(STAGE_DB)
set ::clock_tree_built 1

# An extracted SPEF is read ahead of the constraints, as sign-off reads it,
# so that the port budgets take their reference from the routed arrivals
set extracted [file isfile $::env(PARASITICS)]
if {$extracted} {
  read_spef $::env(PARASITICS)
}
read_sdc $::env(MODE_SDC)
time_gated_registers $::env(MODE)
source $platform_dir/setRC.tcl
if {$extracted} {
  set_propagated_clock [all_clocks]
} else {
  read_stage_parasitics
}

# Risk paths: name, then the from, through and to lists
set ingress_inputs [get_ports {in_tdata[*] in_tuser[*] in_tlast in_tvalid}]
set cell_write_pins [get_pins -quiet {g_bank*.u_cell_bank.u_macro/wd_in* g_bank*.u_cell_bank.u_macro/addr_in* g_bank*.u_cell_bank.u_macro/we_in g_bank*.u_cell_bank.u_macro/ce_in}]
set cell_read_pins [get_pins -quiet {g_bank*.u_cell_bank.u_macro/rd_out*}]
set table_read_pins [get_pins -quiet {g_table*.u_table.u_macro/rdata_out*}]
set table_write_pins [get_pins -quiet {g_table*.u_table.u_macro/wdata_in* g_table*.u_table.u_macro/waddr_in* g_table*.u_table.u_macro/wen_in g_table*.u_table.u_macro/wmask_in*}]
set table_address_pins [get_pins -quiet {g_table*.u_table.u_macro/raddr_in* g_table*.u_table.u_macro/ren_in}]
set prefetch_cells [get_cells -quiet {g_channel*.u_prefetch.*}]
set fifo_cells [get_cells -quiet {g_channel*.u_egress_fifo.storage_q*}]
set tx_outputs [get_ports {tx*_tvalid tx*_tdata[*] tx*_tkeep[*] tx*_tlast tx*_tuser[*]}]

set risks [list \
  in_tready_output       {} {} [get_ports in_tready] \
  ingress_inputs         $ingress_inputs {} {} \
  staging_to_cell_banks  [get_cells u_ingress.cell_write_data_q*] {} $cell_write_pins \
  cell_banks_to_prefetch {} $cell_read_pins $prefetch_cells \
  prefetch_to_egress     $prefetch_cells {} $fifo_cells \
  egress_to_east_edge    {} {} $tx_outputs \
  table_read_to_update   {} $table_read_pins {} \
  table_update_to_write  {} {} $table_write_pins \
  table_read_address     {} {} $table_address_pins]

proc path_arguments {from through to} {
  set arguments {}
  if {[llength $from]} { lappend arguments -from $from }
  if {[llength $through]} { lappend arguments -through $through }
  if {[llength $to]} { lappend arguments -to $to }
  return $arguments
}

# A path through a macro rests on its typical-only view
proc through_macro {end} {
  set masters {}
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} continue
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
      lappend masters [$master getName]
    }
  }
  if {[llength $masters] == 0} {
    return -
  }
  return [join [lsort -unique $masters] ,]
}

proc append_line {file text} {
  set handle [open $file a]
  puts $handle $text
  close $handle
}

set table [open $out/risk_${mode}_${corner}.txt w]
set paths $out/risk_paths_${mode}_${corner}.txt
close [open $paths w]
puts $table [format "%-24s %-8s %-6s %-6s %10s %9s  %-40s %-40s %s" \
  path mode corner check slack_ps endpoints start end macro]
foreach {name from through to} $risks {
  if {[llength $from] + [llength $through] + [llength $to] == 0} {
    error "risk path $name matches nothing"
  }
  set arguments [path_arguments $from $through $to]
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $delay {*}$arguments \
      -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts $table [format "%-24s %-8s %-6s %-6s %10s %9d" $name $mode $corner $check untimed 0]
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    set start [get_full_name [get_property $worst startpoint]]
    set finish [get_full_name [get_property $worst endpoint]]
    puts $table [format "%-24s %-8s %-6s %-6s %10.1f %9d  %-40s %-40s %s" \
      $name $mode $corner $check [get_property $worst slack] [llength $ends] \
      $start $finish [through_macro $worst]]
    append_line $paths "# $name, $check"
    report_checks -path_delay $delay {*}$arguments -group_path_count 1 \
      -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 >> $paths
  }
}
close $table

# Worst setup and hold path captured by each clock
set clock_paths $out/clock_paths_${mode}_${corner}.txt
close [open $clock_paths w]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  foreach {delay check} {max setup min hold} {
    append_line $clock_paths "# $clock, $check"
    report_checks -path_delay $delay -to [get_clocks $clock] -group_path_count 1 \
      -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 >> $clock_paths
  }
}
