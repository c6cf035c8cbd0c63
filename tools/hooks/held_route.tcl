# laypnr's detailed_route with every other wire held as special wiring.
# -quick leaves the last markers to the caller: the exact solver that would
# follow reads each held net against its own copy and ends with some 640,000
# cut shorts. -skip_antennas leaves out the antenna cure, which would work on
# the held copies too; check_antennas runs after the wires are released.
proc held_route_options {} {
  return {-skip_antennas -quick}
}

# Instances named in laypnr's DRT-0074 and DRT-0073 lines, "No access point
# for INSTANCE/PIN", in the output of a route that stopped
proc shut_in_instances {output} {
  set names {}
  foreach {match name} [regexp -all -inline -line {No access point for ([^/ ]+)/} $output] {
    lappend names $name
  }
  return [lsort -unique $names]
}
