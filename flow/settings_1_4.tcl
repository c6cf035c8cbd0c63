# Layout settings of release 1.4, the speed grade, read after the common ones

# Floorplan: regions
# Each egress FIFO's room flag stays out of the east strip, so that it can sit between the serializer that
# it paces and the rest of its FIFO. At 918.6 ps the flag has no time for the width of the die after it.
set egress_cells_excluded {
  *u_egress_fifo.room_q*
}
