# Floorplan check of release 1.5's tall outline

REL15_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
                        --settings $(REL15_SETTINGS) --pin-order eco/pins_1_2.def
REL15_BAD = $(REL15_DIR)/bad

.PHONY: rel15-check-floorplan rel15-check-floorplan-final check-floorplan-1.5-bad

rel15-check-floorplan: rel15-place
	$(REL15_FLOORPLAN_CHECK) $(REL15_DIR)/place.def

rel15-check-floorplan-final: rel15-gds
	$(REL15_FLOORPLAN_CHECK) --final $(REL15_DIR)/final.def

# Bad copies of the placed layout
# The die of core_tall is 165.24 x 247.5 um (aspect 1.498), so its core is
# 160.92 x 243.18 um (aspect 1.511). In link_turned, g_bank[1]'s link memory
# is mirrored like its neighbour, so both pin edges of the pair face east.
# Each copy must give its own FAIL line, and the target fails when both do.
# A count of FAIL lines would not do, because any other fault of the layout
# fails the copies as well.
check-floorplan-1.5-bad: rel15-place
	@mkdir -p $(REL15_BAD)
	sed -E 's/^DIEAREA \( 0 0 \) \( 165240 245430 \) ;/DIEAREA ( 0 0 ) ( 165240 247500 ) ;/' \
	  $(REL15_DIR)/place.def > $(REL15_BAD)/core_tall.def
	sed -E '/^ *- g_bank\\\[1\\\]\.u_link_bank\.u_macro fakeram7_256x32 /s/\) N ;$$/) FN ;/' \
	  $(REL15_DIR)/place.def > $(REL15_BAD)/link_turned.def
	@$(REL15_FLOORPLAN_CHECK) --chains $(REL15_DIR)/scan_chains.txt $(REL15_BAD)/core_tall.def \
	  > $(REL15_BAD)/core_tall.txt 2>&1; \
	$(REL15_FLOORPLAN_CHECK) --chains $(REL15_DIR)/scan_chains.txt $(REL15_BAD)/link_turned.def \
	  > $(REL15_BAD)/link_turned.txt 2>&1; \
	grep -H -E '^FAIL|^check_floorplan' $(REL15_BAD)/core_tall.txt $(REL15_BAD)/link_turned.txt; \
	caught=0; \
	grep -q '^FAIL core ' $(REL15_BAD)/core_tall.txt && caught=$$((caught + 1)); \
	grep -q '^FAIL g_bank\[0\]\.u_link_bank and g_bank\[1\]\.u_link_bank face' $(REL15_BAD)/link_turned.txt \
	  && caught=$$((caught + 1)); \
	echo "check-floorplan-1.5-bad: $$caught of 2 bad copies give their own FAIL line"; \
	test $$caught -ne 2
