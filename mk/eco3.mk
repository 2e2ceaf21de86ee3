ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := $(ECO1_PATCHES) eco/eco3_rtl.patch eco/eco3_bench.patch
ECO3_RTL_FILES := $(addprefix $(ECO3_SRC)/,$(DESIGN_FILES))
ECO3_SDC := $(ECO3_SRC)/constraints/func.sdc
ECO3_SYNTH := $(ECO3_DIR)/synth/$(DESIGN_TOP).v
ECO3_DB := $(ECO3_DIR)/eco3
ECO3_GDS := $(ECO3_DIR)/eco3.gds
ECO3_CONFIG := signoff/granite_xbar_eco3.toml
ECO3_SIGNOFF_OUT := build/signoff/granite_xbar_eco3

.PHONY: eco3-sources eco3-synth eco3 eco3-gds

# patched copy
# The 1.3 patches apply on top of those of release 1.1, to a copy of its
# own, so that the 1.0 to 1.2 sources and databases stay as they were built.
$(ECO3_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO3_PATCHES) design.json $(sort $(wildcard rtl/* tb/* constraints/*)) scripts/eco_sources.py,eco3)

$(ECO3_SRC)/design.json: $(ECO3_DIR)/src.stamp
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb constraints design.json $(ECO3_SRC)/
	for patch_file in $(ECO3_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO3_SRC) < $$patch_file || exit 1; \
	done
	$(PYTHON) scripts/eco_sources.py --copy $(ECO3_SRC)

eco3-sources: $(ECO3_SRC)/design.json

# synthesis of the patched RTL, the reference for the equivalence checks
$(ECO3_SYNTH): SYNTH_NETLIST = $(ECO3_SYNTH)
$(ECO3_SYNTH): SYNTH_STAGES = $(ECO3_DIR)/synth/stages
$(ECO3_SYNTH): SYNTH_SDC = $(ECO3_SDC)
$(ECO3_SYNTH): RTL_FILES = $(ECO3_RTL_FILES)
$(ECO3_SYNTH): $(ECO3_SRC)/design.json
	$(SYNTH_RUN)

eco3-synth: $(ECO3_SYNTH)

# metal-only stage on the routed 1.2 database
.SECONDEXPANSION:

$(ECO3_DIR)/eco3.stamp: $$(ECO2_DB).odb $(ECO3_SRC)/design.json FORCE
	$(call stamp,$(ECO2_DB).odb $(ECO2_DB).spef $(ECO1_DIR)/reports/eco1_scan_chains.rpt $(ECO3_SRC)/constraints/* \
	  eco/eco3.tcl $(FLOW_COMMON),$(PNR))

$(ECO3_DB).odb $(ECO3_DB).def $(ECO3_DB).spef &: $(ECO3_DIR)/eco3.stamp
	@mkdir -p $(ECO3_DIR)/reports
	rm -f $(ECO3_DB).odb $(ECO3_DB).def $(ECO3_DB).spef
	START_DB=$(ECO2_DB).odb START_SPEF=$(ECO2_DB).spef SDC=$(ECO3_SDC) SHIFT_SDC=$(ECO3_SRC)/constraints/shift.sdc \
	  SCAN_CHAIN_REPORT=$(ECO1_DIR)/reports/eco1_scan_chains.rpt \
	  RESULTS_DIR=$(ECO3_DIR) REPORTS_DIR=$(ECO3_DIR)/reports $(PNR) eco/eco3.tcl > $(ECO3_DIR)/eco3.log 2>&1 \
	  || { tail -40 $(ECO3_DIR)/eco3.log; exit 1; }

eco3: $(ECO3_DB).odb

# A copy of the stage that moves one spare by a cell width must fail the
# base-layer check.
.PHONY: eco3-case
eco3-case: $(ECO2_DB).odb $(ECO3_SRC)/design.json
	@mkdir -p $(ECO3_DIR)/case/reports
	@status=0; ECO3_CASE=moved_cell START_DB=$(ECO2_DB).odb START_SPEF=$(ECO2_DB).spef SDC=$(ECO3_SDC) \
	  SHIFT_SDC=$(ECO3_SRC)/constraints/shift.sdc SCAN_CHAIN_REPORT=$(ECO1_DIR)/reports/eco1_scan_chains.rpt \
	  RESULTS_DIR=$(ECO3_DIR)/case REPORTS_DIR=$(ECO3_DIR)/case/reports $(PNR) eco/eco3.tcl \
	  > $(ECO3_DIR)/case/eco3.log 2>&1 || status=$$?; \
	grep -F "eco3: FAIL, the base layers changed" $(ECO3_DIR)/case/eco3.log; \
	if [ $$status -eq 0 ] || ! grep -qF "spare_c1_inv_0 moved to" $(ECO3_DIR)/case/eco3.log; then \
	  echo "eco3 case: FAIL, the moved spare was not found"; exit 1; fi; \
	echo "eco3 case: the stage fails on a moved spare, as it must"

# GDS of the fix, made as the earlier GDS are
$(ECO3_DIR)/gds.stamp: $(ECO3_DB).def FORCE
	$(call stamp,$< scripts/merge_gds.py scripts/density_fill.py,$(GDS_LEFS) $(GDS_CELLS))

$(ECO3_GDS): $(ECO3_DIR)/gds.stamp
	rm -f $@
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(ECO3_DB).def -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_CELLS)" -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd top=$(DESIGN_TOP) \
	  -rd out=$(ECO3_DIR)/merged.gds > $(ECO3_DIR)/gds.log 2>&1 || { tail -20 $(ECO3_DIR)/gds.log; exit 1; }
	die=$$(awk '$$1 == "DIEAREA" {print $$7 / 1000; exit}' $(ECO3_DB).def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
	  -rd input=$(ECO3_DIR)/merged.gds -rd output=$(ECO3_DIR)/sealed.gds >> $(ECO3_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO3_DIR)/gds.log; exit 1; }
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(ECO3_DIR)/topfill.gds -rd no_activ -rd no_metal \
	  $(ECO3_DIR)/sealed.gds >> $(ECO3_DIR)/gds.log 2>&1 || { tail -20 $(ECO3_DIR)/gds.log; exit 1; }
	$(KLAYOUT) -zz -r scripts/density_fill.py -rd input=$(ECO3_DIR)/topfill.gds \
	  -rd output=$(ECO3_DIR)/filled.gds >> $(ECO3_DIR)/gds.log 2>&1 || { tail -20 $(ECO3_DIR)/gds.log; exit 1; }
	mv $(ECO3_DIR)/filled.gds $@
	rm -f $(ECO3_DIR)/merged.gds $(ECO3_DIR)/sealed.gds $(ECO3_DIR)/topfill.gds

eco3-gds: $(ECO3_GDS) $(ECO3_SYNTH)

# the project's own checks on the 1.3 layout
# The copies of the restart flag register and of its strobe are spare flops in the layout, which the
# metal-only stage names in its report of used spares. The bench builds their upset cases only with
# RESTART_FLAG_COPY.
ECO3_SPARES_REPORT := $(ECO3_DIR)/reports/eco3_spares.rpt
ECO3_SPARE_COPY = $(shell awk '$$1 == "$(1)" {print $$2}' $(ECO3_SPARES_REPORT) 2>/dev/null)
ECO3_UPSET_TESTS := $(ECO1_UPSET_TESTS) upset_restart_early upset_strobe_early
# upset runs that fail on a listed miss (Granite-XBAR design review, Q8)
ECO3_UPSET_MISSES := upset_strobe_early
ECO3_UPSET_MISS_TEXT := u_lmfc.entry_first set in cycle 0 after the boundary of TX_FAULT = 02: the output link stopped at 0 multiframe starts, expected 1
ECO3_PART_SETTINGS = CLOCK_DB=$(ECO3_DB).odb CLOCK_SPEF=$(ECO3_DB).spef CLOCK_SDC_DIR=$(ECO3_SRC)/constraints \
  ROUTED_DEF=$(ECO3_DB).def SCAN_SIM_DB=$(ECO3_DB).odb SCAN_SIM_DIR=$(ECO3_DIR)/scan_sim \
  RESET_CHECK_RTL="$(ECO3_RTL_FILES)" UPSET_RTL="$(ECO3_RTL_FILES)" RESET_CHECK_DIR=$(ECO3_DIR)/reset_check \
  UPSET_BENCH="-f $(ECO3_SRC)/tb/bench.f +incdir+$(ECO3_SRC)/tb +define+RESTART_FLAG_COPY" UPSET_TESTS="$(ECO3_UPSET_TESTS)" \
  UPSET_DIR=$(ECO3_DIR)/upsets REPORT_DIR=$(ECO3_DIR)/reports SCAN_CHAIN_REPORT=$(ECO3_DIR)/reports/eco3_scan_chains.rpt \
  UPSET_NETLIST_DB=$(ECO3_DB).odb UPSET_NETLIST_DIR=$(ECO3_DIR)/upset_netlist UPSET_NETLIST_SRC=$(ECO3_SRC) \
  UPSET_NETLIST_TESTS="$(UPSET_NETLIST_TESTS) upset_restart_early upset_strobe_early" \
  UPSET_NETLIST_DEFINES=+define+RESTART_FLAG_COPY \
  UPSET_NETLIST_ALIASES="u_core.entry_restart_copy=$(call ECO3_SPARE_COPY,copy_register) \
    u_core.u_lmfc.entry_first_copy=$(call ECO3_SPARE_COPY,strobe_copy_register)" \
  TX_WINDOW_DB=$(ECO3_DB).odb TX_WINDOW_SDC_DIR=$(ECO3_SRC)/constraints TX_WINDOW_SIGNOFF_OUT=$(ECO3_SIGNOFF_OUT) \
  UPSET_MISSES="$(ECO3_UPSET_MISSES)" UPSET_MISS_TEXT="$(ECO3_UPSET_MISS_TEXT)"

.PHONY: eco3-checks
eco3-checks: SHELL := /bin/bash
eco3-checks: eco3-gds
	@status=0; \
	$(call signoff_parts,$(ECO3_DIR)/checks,$(ECO3_SIGNOFF_PARTS),$(ECO3_PART_SETTINGS)); \
	exit $$status

# The listed-miss rule must fail where the miss passes: the 1.3 strobe run
# on the 1.4 RTL and bench, whose vote mends Q8.
.PHONY: upset-miss-case
upset-miss-case: $(ECO3_SRC)/design.json $$(ECO4_SRC)/design.json
	@mkdir -p $(ECO3_DIR)/upset_miss_case
	@status=0; \
	$(MAKE) --no-print-directory upset-runs UPSET_RTL="$(ECO4_RTL_FILES)" \
	  UPSET_BENCH="-f $(ECO4_SRC)/tb/bench.f +incdir+$(ECO4_SRC)/tb +define+RESTART_FLAG_COPY +define+STROBE_VOTE" \
	  UPSET_TESTS="$(ECO3_UPSET_MISSES)" UPSET_MISSES="$(ECO3_UPSET_MISSES)" UPSET_MISS_TEXT="$(ECO3_UPSET_MISS_TEXT)" \
	  UPSET_DIR=$(ECO3_DIR)/upset_miss_case > $(ECO3_DIR)/upset_miss_case/runs.log 2>&1 || status=$$?; \
	cat $(ECO3_DIR)/upset_miss_case/runs.log; \
	if [ $$status -eq 0 ] || ! grep -qF "did not fail as recorded" $(ECO3_DIR)/upset_miss_case/runs.log; then \
	  echo "upset miss case: FAIL, a listed miss that passes was taken"; exit 1; fi; \
	echo "upset miss case: a listed miss that passes fails the runs, as it must"
