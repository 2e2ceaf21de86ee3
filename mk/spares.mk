SPARE_DB ?= $(FLOW_DIR)/6_eco
SPARE_SDC_DIR ?= constraints
SPARE_CHAIN_REPORT ?= $(REPORT_DIR)/4_scan_chains.rpt
SPARE_CASE := tests/cases/spare_untied.txt
SPARE_CASE_DIR ?= $(FLOW_DIR)/spare_case
SPARE_CASE_CHECK = PLACED_DEF=$(SPARE_CASE_DIR)/$(notdir $(SPARE_DB)).def \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: check-routed-spare-case spare-query

# The flow's folder is set after this file is read, so the layout is
# named with a second expansion.
.SECONDEXPANSION:

# The floorplan and scan check counts an unused spare apart only while
# every input is on a tie cell's net and every output is open, so it must
# fail on a copy of the routed layout in which a spare's input is moved onto
# a supply net or left unconnected.
check-routed-spare-case: $$(SPARE_DB).def
	$(call expect_failure,$(SPARE_CASE),$(dir $(SPARE_DB)),$(SPARE_CASE_DIR),$(SPARE_CASE_CHECK))

# unused spares near a cell or a point of the routed layout, and the nets
# that a spare flop can join there (Granite-XBAR floorplan, section on the
# metal-only ECO)
spare-query:
	@test -n '$(SPARE_NEAR)' || { echo "spare query: FAIL, give SPARE_NEAR, a cell or a point x,y in um"; exit 1; }
	SPARE_DB=$(SPARE_DB).odb SPARE_NEAR='$(SPARE_NEAR)' SPARE_DISTANCE='$(SPARE_DISTANCE)' SPARE_KIND='$(SPARE_KIND)' \
	  SPARE_REPORT='$(SPARE_REPORT)' $(PNR) eco/spare_query.tcl

# The trial targets read the routed layout as it stands: they fail, and
# rebuild nothing, if it is missing or older than its inputs.
SPARE_LAYOUT_INPUTS = $(SPARE_DB).odb $(SPARE_DB).spef $(SPARE_DB)_slow.spef $(SPARE_DB)_fast.spef \
  $(SPARE_SDC_DIR)/func.sdc $(SPARE_SDC_DIR)/shift.sdc \
  $(SPARE_CHAIN_REPORT)
SPARE_LAYOUT_STAMP = $(SPARE_DB).stamp

define spare_layout_as_built
	@for file in $(SPARE_LAYOUT_INPUTS) $(SPARE_LAYOUT_STAMP); do \
	  test -f $$file || { echo "$(1): FAIL, $$file is missing (make eco builds it)"; exit 1; }; \
	done
	@tail -n +2 $(SPARE_LAYOUT_STAMP) | sha256sum -c --quiet > /dev/null 2>&1 \
	  || { echo "$(1): FAIL, $(SPARE_DB).odb is older than its inputs (make eco rebuilds it)"; exit 1; }
endef

# Trial of the metal-only ECO procedure (Granite-XBAR floorplan, section
# on the metal-only ECO) on the routed layout, in a folder of its own; the
# layout is not changed.
METAL_TRIAL_DIR ?= $(FLOW_DIR)/trial
METAL_TRIAL_ENV = START_DB=$(SPARE_DB).odb START_SPEF=$(SPARE_DB).spef START_SPEF_SLOW=$(SPARE_DB)_slow.spef \
  START_SPEF_FAST=$(SPARE_DB)_fast.spef SDC=$(SPARE_SDC_DIR)/func.sdc \
  SHIFT_SDC=$(SPARE_SDC_DIR)/shift.sdc SCAN_CHAIN_REPORT=$(SPARE_CHAIN_REPORT)

.PHONY: metal-only-trial metal-only-trial-case
metal-only-trial:
	$(call spare_layout_as_built,metal-only trial)
	@mkdir -p $(METAL_TRIAL_DIR)/reports
	rm -f $(METAL_TRIAL_DIR)/metal_only_trial.odb $(METAL_TRIAL_DIR)/metal_only_trial.spef \
	  $(METAL_TRIAL_DIR)/reports/metal_only_trial.rpt
	$(METAL_TRIAL_ENV) RESULTS_DIR=$(METAL_TRIAL_DIR) REPORTS_DIR=$(METAL_TRIAL_DIR)/reports \
	  $(PNR) eco/metal_only_trial.tcl > $(METAL_TRIAL_DIR)/metal_only_trial.log 2>&1 \
	  || { tail -40 $(METAL_TRIAL_DIR)/metal_only_trial.log; exit 1; }
	@grep -q '^metal-only trial: done$$' $(METAL_TRIAL_DIR)/reports/metal_only_trial.rpt \
	  || { echo "metal-only trial: FAIL, no complete report"; tail -20 $(METAL_TRIAL_DIR)/metal_only_trial.log; exit 1; }
	@cat $(METAL_TRIAL_DIR)/reports/metal_only_trial.rpt

# The trial's check of the base layers must fail on a run that moves one
# cell, and name that cell.
METAL_TRIAL_CASE_DIR ?= $(FLOW_DIR)/trial_case

metal-only-trial-case:
	$(call spare_layout_as_built,metal-only trial case)
	@mkdir -p $(METAL_TRIAL_CASE_DIR)/reports
	@status=0; \
	TRIAL_CASE=moved_cell $(METAL_TRIAL_ENV) RESULTS_DIR=$(METAL_TRIAL_CASE_DIR) \
	  REPORTS_DIR=$(METAL_TRIAL_CASE_DIR)/reports $(PNR) eco/metal_only_trial.tcl \
	  > $(METAL_TRIAL_CASE_DIR)/metal_only_trial.log 2>&1 || status=$$?; \
	grep -m1 'base layers changed' $(METAL_TRIAL_CASE_DIR)/metal_only_trial.log; \
	if [ $$status -eq 0 ]; then echo "metal-only trial case: FAIL, the moved cell passes"; exit 1; fi; \
	moved=$$(sed -n 's/^trial case: \([^ ]*\) moved by one cell width$$/\1/p' $(METAL_TRIAL_CASE_DIR)/metal_only_trial.log); \
	if [ -z "$$moved" ] || ! grep -qF "$$moved moved to" $(METAL_TRIAL_CASE_DIR)/metal_only_trial.log; then \
	  echo "metal-only trial case: FAIL, the check fails without naming the moved cell"; exit 1; fi; \
	echo "metal-only trial case: the run with $$moved moved fails, as it must"
