# laypnr's fan-out and fan-in, get_fanout and get_fanin, which take
# OpenSTA's options for all_fanout and all_fanin
proc fanout_of {args} {
  return [get_fanout {*}$args]
}

proc fanin_of {args} {
  return [get_fanin {*}$args]
}
