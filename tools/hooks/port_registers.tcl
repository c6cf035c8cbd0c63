# Instances of the registers that the given ports reach or are reached from
# through logic alone, by laypnr's get_fanout and get_fanin, as a dict of
# names
proc port_register_names {pattern} {
  set names [dict create]
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  set pins {}
  if {[llength $inputs] > 0} {
    set pins [concat $pins [get_fanout -from $inputs -endpoints_only]]
  }
  if {[llength $outputs] > 0} {
    set pins [concat $pins [get_fanin -to $outputs -startpoints_only]]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    dict set names [get_full_name [$pin instance]] 1
  }
  return $names
}
