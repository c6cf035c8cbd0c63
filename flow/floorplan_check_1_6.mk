# Floorplan check of release 1.6's bank pairs

REL16_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
                        --settings $(REL16_SETTINGS) --pin-order eco/pins_1_2.def
REL16_BAD = $(REL16_DIR)/bad

.PHONY: rel16-check-floorplan rel16-check-floorplan-final check-floorplan-1.6-bad

rel16-check-floorplan: rel16-place
	$(REL16_FLOORPLAN_CHECK) $(REL16_DIR)/place.def

rel16-check-floorplan-final: rel16-gds
	$(REL16_FLOORPLAN_CHECK) --final $(REL16_DIR)/final.def

# Bad copies of the placed layout
# In half_turned, g_bank[2]'s high half is mirrored like its low half, so its
# pin edge faces the east strip instead of the channel. In link_moved, the
# east link column stands at x 70 um, about 1.5 um from the bank block's
# halo. gap_min keeps the layout and asks for 30 um between the link columns
# and the block, more than this outline leaves even with 12 um channels.
# Each copy must give its own FAIL line, and the target fails when all do.
check-floorplan-1.6-bad: rel16-place
	@mkdir -p $(REL16_BAD)
	sed -E '/^ *- g_bank\\\[2\\\]\.u_cell_bank\.u_macro_high fakeram_256x128 /s/\) N ;$$/) FN ;/' \
	  $(REL16_DIR)/place.def > $(REL16_BAD)/half_turned.def
	sed -E '/^ *- g_(bank\\\[[23]\\\]\.u_link_bank|table\\\[1\\\]\.u_table)\.u_macro /s/\( -?[0-9]+ ([0-9]+) \) N ;$$/( 70000 \1 ) N ;/' \
	  $(REL16_DIR)/place.def > $(REL16_BAD)/link_moved.def
	echo 'set bank_gap_min 30.0' > $(REL16_BAD)/gap_min.tcl
	@$(REL16_FLOORPLAN_CHECK) --chains $(REL16_DIR)/scan_chains.txt $(REL16_BAD)/half_turned.def \
	  > $(REL16_BAD)/half_turned.txt 2>&1; \
	$(REL16_FLOORPLAN_CHECK) --chains $(REL16_DIR)/scan_chains.txt $(REL16_BAD)/link_moved.def \
	  > $(REL16_BAD)/link_moved.txt 2>&1; \
	$(REL16_FLOORPLAN_CHECK) --settings $(REL16_BAD)/gap_min.tcl $(REL16_DIR)/place.def \
	  > $(REL16_BAD)/gap_min.txt 2>&1; \
	grep -H -E '^FAIL|^check_floorplan' $(REL16_BAD)/half_turned.txt $(REL16_BAD)/link_moved.txt \
	  $(REL16_BAD)/gap_min.txt; \
	caught=0; \
	grep -q '^FAIL g_bank\[2\]\.u_cell_bank halves face their channel' $(REL16_BAD)/half_turned.txt \
	  && caught=$$((caught + 1)); \
	grep -q "^FAIL .* um between the link columns' halos and the bank block's" $(REL16_BAD)/link_moved.txt \
	  && caught=$$((caught + 1)); \
	grep -q "^FAIL .* um between the link columns' halos and the bank block's (at least 30.0)" \
	  $(REL16_BAD)/gap_min.txt && caught=$$((caught + 1)); \
	echo "check-floorplan-1.6-bad: $$caught of 3 bad copies give their own FAIL line"; \
	test $$caught -ne 3
