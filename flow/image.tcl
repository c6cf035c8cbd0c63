# Picture of a stage's DEF: cells, macros and pins, with the wires of the
# layers in IMAGE_LAYERS (M6 unless set)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set layer_options {}
foreach layer [expr {[info exists ::env(IMAGE_LAYERS)] ? $::env(IMAGE_LAYERS) : "M6"}] {
  lappend layer_options -display_option [list Layers/$layer true]
}

save_image -width 1000 \
  -display_option {Layers/* false} \
  {*}$layer_options \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(IMAGE_FILE)
