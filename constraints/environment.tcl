# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate of the cells.
# A release builds its cell banks from either the 256x256 or the 256x128 memory, and
# at least three of the four kinds must be loaded.
set derated_macros 0
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {[llength $macro_cells] == 0} {
        continue
    }
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late 1.10 -cell_delay $macro_cells
    incr derated_macros
}
if {$derated_macros < 3} {
    error "environment: only $derated_macros memory kinds loaded for the derate"
}
