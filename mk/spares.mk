SPARE_CASE := tests/cases/spare_untied.txt
SPARE_CASE_DIR ?= $(ECO2_DIR)/spare_case
SPARE_CASE_CHECK = PLACED_DEF=$(SPARE_CASE_DIR)/$(notdir $(ECO2_DB)).def \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The floorplan and scan check counts an unused spare apart only while
# every input is on a tie cell's net and every output is open, so it must
# fail on a copy of the spare layout in which a spare's input is moved onto
# a supply net or left unconnected.
.PHONY: check-routed-spare-case

check-routed-spare-case: $(ECO2_DB).def
	$(call expect_failure,$(SPARE_CASE),$(ECO2_DIR),$(SPARE_CASE_DIR),$(SPARE_CASE_CHECK))

# Review of the spare plan on the routed 1.2 database: case 1, the 1.1
# transmit map check timed where it stands on the SPEF, then mapped onto
# spares in each scenario of scripts/spare_review/map_check.tcl; case 4, a
# spare flop joined to a core_clk leaf, reset, scan_en and chain 1, in func
# and in shift. Each run is a session of its own, and a report without its
# closing line fails. The targets read the spare layout as it stands: they
# fail, and rebuild nothing, if it is missing or older than its inputs.
SPARE_REVIEW_DIR ?= $(ECO2_DIR)/review
SPARE_REVIEW_SCENARIOS := base C D F G H H2
SPARE_REVIEW_ENV = DB=$(ECO2_DB).odb SPEF=$(ECO2_DB).spef SDC=$(ECO1_SRC)/constraints/func.sdc \
  SHIFT_SDC=$(ECO1_SRC)/constraints/shift.sdc OUT=$(SPARE_REVIEW_DIR)
SPARE_REVIEW_RUNS := map_check_spef:map_check_spef: \
  $(foreach scenario,$(SPARE_REVIEW_SCENARIOS),map_check_$(scenario):map_check:SCENARIO=$(scenario)) \
  flop_join_func:flop_join:MODE=func flop_join_shift:flop_join:MODE=shift
SPARE_LAYOUT_INPUTS := $(ECO2_DB).odb $(ECO2_DB).spef $(ECO1_SRC)/constraints/func.sdc \
  $(ECO1_SRC)/constraints/shift.sdc $(ECO1_DIR)/reports/eco1_scan_chains.rpt

define spare_layout_as_built
	@for file in $(SPARE_LAYOUT_INPUTS); do \
	  test -f $$file || { echo "$(1): FAIL, $$file is missing (make eco2 builds it)"; exit 1; }; \
	done
	@tail -n +2 $(ECO2_DIR)/eco2.stamp | sha256sum -c --quiet > /dev/null 2>&1 \
	  || { echo "$(1): FAIL, $(ECO2_DB).odb is older than its inputs (make eco2 rebuilds it)"; exit 1; }
endef

.PHONY: spare-review metal-only-trial
spare-review: SHELL := /bin/bash
spare-review:
	$(call spare_layout_as_built,spare review)
	@mkdir -p $(SPARE_REVIEW_DIR)
	@status=0; \
	for run in $(SPARE_REVIEW_RUNS); do \
	  IFS=: read -r name script setting <<< "$$run"; \
	  rm -f $(SPARE_REVIEW_DIR)/$$name.rpt; \
	  env $(SPARE_REVIEW_ENV) $$setting $(PNR) scripts/spare_review/$$script.tcl \
	    > $(SPARE_REVIEW_DIR)/$$name.log 2>&1 || status=1; \
	  if grep -q ': done$$' $(SPARE_REVIEW_DIR)/$$name.rpt 2>/dev/null; then \
	    cat $(SPARE_REVIEW_DIR)/$$name.rpt; \
	  else \
	    echo "spare review: FAIL, $$name made no complete report"; tail -5 $(SPARE_REVIEW_DIR)/$$name.log; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "spare review: done"; else echo "spare review: FAIL"; fi; \
	exit $$status

# Trial of the metal-only ECO procedure (Granite-XBAR floorplan, section
# Metal-only ECO on release 1.2) on the routed 1.2 database, in a folder of
# its own; the spare layout is not changed.
METAL_TRIAL_DIR ?= $(ECO2_DIR)/trial

metal-only-trial:
	$(call spare_layout_as_built,metal-only trial)
	@mkdir -p $(METAL_TRIAL_DIR)/reports
	rm -f $(METAL_TRIAL_DIR)/metal_only_trial.odb $(METAL_TRIAL_DIR)/metal_only_trial.spef \
	  $(METAL_TRIAL_DIR)/reports/metal_only_trial.rpt
	START_DB=$(ECO2_DB).odb START_SPEF=$(ECO2_DB).spef SDC=$(ECO1_SRC)/constraints/func.sdc \
	  SHIFT_SDC=$(ECO1_SRC)/constraints/shift.sdc SCAN_CHAIN_REPORT=$(ECO1_DIR)/reports/eco1_scan_chains.rpt \
	  RESULTS_DIR=$(METAL_TRIAL_DIR) REPORTS_DIR=$(METAL_TRIAL_DIR)/reports \
	  $(PNR) eco/metal_only_trial.tcl > $(METAL_TRIAL_DIR)/metal_only_trial.log 2>&1 \
	  || { tail -40 $(METAL_TRIAL_DIR)/metal_only_trial.log; exit 1; }
	@grep -q '^metal-only trial: done$$' $(METAL_TRIAL_DIR)/reports/metal_only_trial.rpt \
	  || { echo "metal-only trial: FAIL, no complete report"; tail -20 $(METAL_TRIAL_DIR)/metal_only_trial.log; exit 1; }
	@cat $(METAL_TRIAL_DIR)/reports/metal_only_trial.rpt

# The trial's check of the base layers must fail on a run that moves one
# cell.
METAL_TRIAL_CASE_DIR ?= $(ECO2_DIR)/trial_case

.PHONY: metal-only-trial-case
metal-only-trial-case:
	$(call spare_layout_as_built,metal-only trial case)
	@mkdir -p $(METAL_TRIAL_CASE_DIR)/reports
	@status=0; \
	TRIAL_CASE=moved_cell START_DB=$(ECO2_DB).odb START_SPEF=$(ECO2_DB).spef SDC=$(ECO1_SRC)/constraints/func.sdc \
	  SHIFT_SDC=$(ECO1_SRC)/constraints/shift.sdc SCAN_CHAIN_REPORT=$(ECO1_DIR)/reports/eco1_scan_chains.rpt \
	  RESULTS_DIR=$(METAL_TRIAL_CASE_DIR) REPORTS_DIR=$(METAL_TRIAL_CASE_DIR)/reports \
	  $(PNR) eco/metal_only_trial.tcl > $(METAL_TRIAL_CASE_DIR)/metal_only_trial.log 2>&1 || status=$$?; \
	grep -m1 'base layers changed' $(METAL_TRIAL_CASE_DIR)/metal_only_trial.log; \
	if [ $$status -eq 0 ]; then echo "metal-only trial case: FAIL, the moved cell passes"; exit 1; fi; \
	grep -q 'spare_c1_inv_0 moved to' $(METAL_TRIAL_CASE_DIR)/metal_only_trial.log \
	  || { echo "metal-only trial case: FAIL, the check fails without naming the moved cell"; exit 1; }; \
	echo "metal-only trial case: the run with a moved cell fails, as it must"
