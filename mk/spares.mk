# Spare cells of release 1.2
# The floorplan and scan check counts an unused spare apart only while
# every input is on a tie cell's net and every output is open, so it must
# fail on a copy of the spare layout in which a spare's input is moved onto
# a supply net or left unconnected.
SPARE_CASE := tests/cases/spare_untied.txt
SPARE_CASE_DIR ?= $(ECO2_DIR)/spare_case
SPARE_CASE_CHECK = PLACED_DEF=$(SPARE_CASE_DIR)/$(notdir $(ECO2_DB)).def \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: check-routed-spare-case

check-routed-spare-case: $(ECO2_DB).def
	$(call expect_failure,$(SPARE_CASE),$(ECO2_DIR),$(SPARE_CASE_DIR),$(SPARE_CASE_CHECK))
