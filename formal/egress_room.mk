# The egress FIFO proof of release 1.4, included by the Makefile after formal/formal.mk

.PHONY: egress-room-proof egress-room-proof-bad

egress-room-proof egress-room-proof-bad: FORMAL_SRC = $(REL14_SRC)
egress-room-proof egress-room-proof-bad: FORMAL_DIR = $(REL14_DIR)/formal

# No write of the FIFO lands on an unread beat and no read takes an entry twice,
# with both clocks free and the registered room flag
egress-room-proof: rel14-source
	@mkdir -p $(FORMAL_DIR)
	$(call formal_run,formal/egress_room.sby,proof,$(FORMAL_DIR)/egress_room)

# With the room flag taken from the write count before the cycle's write, a full
# FIFO shows room and the next write lands on the oldest unread beat
egress-room-proof-bad: rel14-source
	@mkdir -p $(FORMAL_BAD)
	sed 's/assign entries_next = write_count_next - read_count_sync;/assign entries_next = write_count_q - read_count_sync;/' \
	  $(FORMAL_SRC)/rtl/dqb_egress_fifo.sv > $(FORMAL_BAD)/dqb_egress_fifo.sv
	! cmp -s $(FORMAL_SRC)/rtl/dqb_egress_fifo.sv $(FORMAL_BAD)/dqb_egress_fifo.sv
	$(call formal_fail,formal/egress_room.sby,bad,$(FORMAL_DIR)/egress_room_bad)
	test -s $(FORMAL_DIR)/egress_room_bad/engine_0/trace.vcd
