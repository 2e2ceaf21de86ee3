ECO4_DIR := build/eco4
ECO4_SRC := $(ECO4_DIR)/src
ECO4_PATCHES := $(ECO3_PATCHES) eco/eco4_rtl.patch eco/eco4_bench.patch
ECO4_RTL_FILES := $(addprefix $(ECO4_SRC)/,$(DESIGN_FILES))
ECO4_SDC := $(ECO4_SRC)/constraints/func.sdc
ECO4_SYNTH := $(ECO4_DIR)/synth/$(DESIGN_TOP).v
ECO4_DB := $(ECO4_DIR)/eco4
ECO4_GDS := $(ECO4_DIR)/eco4.gds
ECO4_CONFIG := signoff/granite_xbar_eco4.toml
ECO4_SIGNOFF_OUT := build/signoff/granite_xbar_eco4

.PHONY: eco4-sources eco4-synth eco4 eco4-gds

# patched copy
# The 1.4 patches apply on top of those of release 1.3, to a copy of its
# own, so that the 1.0 to 1.3 sources and databases stay as they were built.
$(ECO4_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO4_PATCHES) design.json $(sort $(wildcard rtl/* tb/* constraints/*)) scripts/eco_sources.py,eco4)

$(ECO4_SRC)/design.json: $(ECO4_DIR)/src.stamp
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r rtl tb constraints design.json $(ECO4_SRC)/
	for patch_file in $(ECO4_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO4_SRC) < $$patch_file || exit 1; \
	done
	$(PYTHON) scripts/eco_sources.py --copy $(ECO4_SRC)

eco4-sources: $(ECO4_SRC)/design.json

# synthesis of the patched RTL, the reference for the equivalence checks
$(ECO4_SYNTH): SYNTH_NETLIST = $(ECO4_SYNTH)
$(ECO4_SYNTH): SYNTH_STAGES = $(ECO4_DIR)/synth/stages
$(ECO4_SYNTH): SYNTH_SDC = $(ECO4_SDC)
$(ECO4_SYNTH): RTL_FILES = $(ECO4_RTL_FILES)
$(ECO4_SYNTH): $(ECO4_SRC)/design.json
	$(SYNTH_RUN)

eco4-synth: $(ECO4_SYNTH)

# metal-only stage on the routed 1.3 database
$(ECO4_DIR)/eco4.stamp: $$(ECO3_DB).odb $(ECO4_SRC)/design.json FORCE
	$(call stamp,$(ECO3_DB).odb $(ECO3_DB).spef $(ECO3_DIR)/reports/eco3_scan_chains.rpt $(ECO4_SRC)/constraints/* \
	  eco/eco4.tcl $(FLOW_COMMON),$(PNR))

ECO4_STAGE_ENV = START_DB=$(ECO3_DB).odb START_SPEF=$(ECO3_DB).spef SDC=$(ECO4_SDC) \
  SHIFT_SDC=$(ECO4_SRC)/constraints/shift.sdc SCAN_CHAIN_REPORT=$(ECO3_DIR)/reports/eco3_scan_chains.rpt

$(ECO4_DB).odb $(ECO4_DB).def $(ECO4_DB).spef &: $(ECO4_DIR)/eco4.stamp
	@mkdir -p $(ECO4_DIR)/reports
	rm -f $(ECO4_DB).odb $(ECO4_DB).def $(ECO4_DB).spef
	$(ECO4_STAGE_ENV) RESULTS_DIR=$(ECO4_DIR) REPORTS_DIR=$(ECO4_DIR)/reports $(PNR) eco/eco4.tcl \
	  > $(ECO4_DIR)/eco4.log 2>&1 || { tail -40 $(ECO4_DIR)/eco4.log; exit 1; }

eco4: $(ECO4_DB).odb

# A copy of the stage that moves one spare by a cell width must fail the
# base-layer check.
.PHONY: eco4-case
eco4-case: $(ECO3_DB).odb $(ECO4_SRC)/design.json
	@mkdir -p $(ECO4_DIR)/case/reports
	@status=0; ECO4_CASE=moved_cell $(ECO4_STAGE_ENV) RESULTS_DIR=$(ECO4_DIR)/case \
	  REPORTS_DIR=$(ECO4_DIR)/case/reports $(PNR) eco/eco4.tcl > $(ECO4_DIR)/case/eco4.log 2>&1 || status=$$?; \
	grep -F "eco4: FAIL, the base layers changed" $(ECO4_DIR)/case/eco4.log; \
	if [ $$status -eq 0 ] || ! grep -qF "spare_c1_inv_0 moved to" $(ECO4_DIR)/case/eco4.log; then \
	  echo "eco4 case: FAIL, the moved spare was not found"; exit 1; fi; \
	echo "eco4 case: the stage fails on a moved spare, as it must"

# GDS of the fix, made as the earlier GDS are
$(ECO4_DIR)/gds.stamp: $(ECO4_DB).def FORCE
	$(call stamp,$< scripts/merge_gds.py scripts/density_fill.py,$(GDS_LEFS) $(GDS_CELLS))

$(ECO4_GDS): $(ECO4_DIR)/gds.stamp
	rm -f $@
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(ECO4_DB).def -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_CELLS)" -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd top=$(DESIGN_TOP) \
	  -rd out=$(ECO4_DIR)/merged.gds > $(ECO4_DIR)/gds.log 2>&1 || { tail -20 $(ECO4_DIR)/gds.log; exit 1; }
	die=$$(awk '$$1 == "DIEAREA" {print $$7 / 1000; exit}' $(ECO4_DB).def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
	  -rd input=$(ECO4_DIR)/merged.gds -rd output=$(ECO4_DIR)/sealed.gds >> $(ECO4_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO4_DIR)/gds.log; exit 1; }
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(ECO4_DIR)/topfill.gds -rd no_activ -rd no_metal \
	  $(ECO4_DIR)/sealed.gds >> $(ECO4_DIR)/gds.log 2>&1 || { tail -20 $(ECO4_DIR)/gds.log; exit 1; }
	$(KLAYOUT) -zz -r scripts/density_fill.py -rd input=$(ECO4_DIR)/topfill.gds \
	  -rd output=$(ECO4_DIR)/filled.gds >> $(ECO4_DIR)/gds.log 2>&1 || { tail -20 $(ECO4_DIR)/gds.log; exit 1; }
	mv $(ECO4_DIR)/filled.gds $@
	rm -f $(ECO4_DIR)/merged.gds $(ECO4_DIR)/sealed.gds $(ECO4_DIR)/topfill.gds

eco4-gds: $(ECO4_GDS) $(ECO4_SYNTH)

# the project's own checks on the 1.4 layout
# The copies of the restart flag and of the first-entry strobe are spare
# flops in the layout, which the metal-only stages name in their reports of
# used spares.
ECO4_SPARES_REPORT := $(ECO4_DIR)/reports/eco4_spares.rpt
ECO4_SPARE_COPY = $(shell awk '$$1 == "$(2)" {print $$2}' $(1) 2>/dev/null)
ECO4_UPSET_TESTS := $(ECO3_UPSET_TESTS) fifo_drain_phase reset_access
ECO4_PART_SETTINGS = CLOCK_DB=$(ECO4_DB).odb CLOCK_SPEF=$(ECO4_DB).spef CLOCK_SDC_DIR=$(ECO4_SRC)/constraints \
  ROUTED_DEF=$(ECO4_DB).def SCAN_SIM_DB=$(ECO4_DB).odb SCAN_SIM_DIR=$(ECO4_DIR)/scan_sim \
  RESET_CHECK_RTL="$(ECO4_RTL_FILES)" UPSET_RTL="$(ECO4_RTL_FILES)" RESET_CHECK_DIR=$(ECO4_DIR)/reset_check \
  UPSET_BENCH="-f $(ECO4_SRC)/tb/bench.f +incdir+$(ECO4_SRC)/tb +define+RESTART_FLAG_COPY +define+STROBE_VOTE" UPSET_TESTS="$(ECO4_UPSET_TESTS)" \
  UPSET_DIR=$(ECO4_DIR)/upsets REPORT_DIR=$(ECO4_DIR)/reports SCAN_CHAIN_REPORT=$(ECO4_DIR)/reports/eco4_scan_chains.rpt \
  UPSET_NETLIST_DB=$(ECO4_DB).odb UPSET_NETLIST_DIR=$(ECO4_DIR)/upset_netlist UPSET_NETLIST_SRC=$(ECO4_SRC) \
  UPSET_NETLIST_TESTS="$(UPSET_NETLIST_TESTS) upset_restart_early upset_strobe_early" \
  UPSET_NETLIST_DEFINES="+define+RESTART_FLAG_COPY +define+STROBE_VOTE" \
  UPSET_NETLIST_ALIASES="u_core.entry_restart_copy=$(call ECO4_SPARE_COPY,$(ECO3_SPARES_REPORT),copy_register) \
    u_core.u_lmfc.entry_first_copy=$(call ECO4_SPARE_COPY,$(ECO4_SPARES_REPORT),strobe_copy_register) \
    u_core.u_lmfc.entry_first_second_copy=$(call ECO4_SPARE_COPY,$(ECO4_SPARES_REPORT),second_copy_register)" \
  TX_WINDOW_DB=$(ECO4_DB).odb TX_WINDOW_SDC_DIR=$(ECO4_SRC)/constraints TX_WINDOW_SIGNOFF_OUT=$(ECO4_SIGNOFF_OUT)

.PHONY: eco4-checks
eco4-checks: SHELL := /bin/bash
eco4-checks: eco4-gds
	@status=0; \
	$(call signoff_parts,$(ECO4_DIR)/checks,$(ECO4_SIGNOFF_PARTS),$(ECO4_PART_SETTINGS)); \
	exit $$status

# A reg_file that holds off requests for 128 cycles after a reset must fail
# the earliest legal access after each reset (reset_access) and the first
# read after rst_n (registers).
ECO4_RESET_CASE_DIR := $(ECO4_DIR)/reset_access_case
ECO4_RESET_CASE_TESTS := reset_access registers

.PHONY: reset-access-case
reset-access-case: SHELL := /bin/bash
reset-access-case: $(ECO4_SRC)/design.json
	rm -rf $(ECO4_RESET_CASE_DIR)
	mkdir -p $(ECO4_RESET_CASE_DIR)
	cp -r $(ECO4_SRC) $(ECO4_RESET_CASE_DIR)/src
	patch -p1 -s --no-backup-if-mismatch -d $(ECO4_RESET_CASE_DIR)/src < tests/cases/reset_access_bad.patch
	@status=0; \
	$(MAKE) --no-print-directory upset-runs UPSET_RTL="$(subst $(ECO4_SRC)/,$(ECO4_RESET_CASE_DIR)/src/,$(ECO4_RTL_FILES))" \
	  UPSET_BENCH="-f $(ECO4_SRC)/tb/bench.f +incdir+$(ECO4_SRC)/tb +define+RESTART_FLAG_COPY +define+STROBE_VOTE" \
	  UPSET_TESTS="$(ECO4_RESET_CASE_TESTS)" UPSET_DIR=$(ECO4_RESET_CASE_DIR)/runs > $(ECO4_RESET_CASE_DIR)/runs.log 2>&1 \
	  && status=1; \
	for test in $(ECO4_RESET_CASE_TESTS); do \
	  if grep -qx 'BENCH PASS' $(ECO4_RESET_CASE_DIR)/runs/$$test.log 2>/dev/null \
	      || ! grep -q 'BENCH FAIL' $(ECO4_RESET_CASE_DIR)/runs/$$test.log 2>/dev/null; then \
	    echo "reset access case: FAIL, $$test does not fail on the held-off requests"; status=1; \
	  else \
	    echo "reset access case: $$test fails on the held-off requests, as it must"; \
	  fi; \
	done; \
	exit $$status

# ternary check of the strobe vote in the routed 1.4 netlist
# The netlist comes from `make upset-netlist $(ECO4_PART_SETTINGS)`; these
# targets only read it and never rebuild it.
VOTE_HAZARD_NETLIST := $(ECO4_DIR)/upset_netlist/$(DESIGN_TOP).v
VOTE_HAZARD_CASE_DIR := $(ECO4_DIR)/vote_hazard_case
VOTE_HAZARD_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VOTE_HAZARD_STROBES = --strobe 'u_core.u_lmfc.entry_first$$_DFF_PN0_' \
  --strobe '$(call ECO4_SPARE_COPY,$(ECO4_SPARES_REPORT),strobe_copy_register)' \
  --strobe '$(call ECO4_SPARE_COPY,$(ECO4_SPARES_REPORT),second_copy_register)'
VOTE_HAZARD_TARGETS = --target 'u_core.entry_multiframe$$_DFF_PN0_' --target 'u_core.entry_restart$$_DFF_PN0_' \
  --target '$(call ECO4_SPARE_COPY,$(ECO3_SPARES_REPORT),copy_register)'
VOTE_HAZARD_EXPECTED = vote hazard: FAIL, u_core.entry_multiframe$$_DFF_PN0_ is X when u_core.u_lmfc.entry_first$$_DFF_PN0_ flips

.PHONY: vote-hazard vote-hazard-case

vote-hazard:
	@test -f $(VOTE_HAZARD_NETLIST) || { echo "vote hazard: FAIL, $(VOTE_HAZARD_NETLIST) is missing"; exit 1; }
	@status=0; $(PYTHON) scripts/vote_hazard.py --netlist $(VOTE_HAZARD_NETLIST) --liberty $(VOTE_HAZARD_LIB) \
	  $(VOTE_HAZARD_STROBES) $(VOTE_HAZARD_TARGETS) > $(ECO4_DIR)/vote_hazard.log 2>&1 || status=$$?; \
	cat $(ECO4_DIR)/vote_hazard.log; exit $$status

# A copy whose vote is a mux2 selected by the xor of the strobe and its copy
# must fail, since a flip of the strobe passes through the mux2 for the xor's
# delay.
vote-hazard-case:
	@test -f $(VOTE_HAZARD_NETLIST) || { echo "vote hazard case: FAIL, $(VOTE_HAZARD_NETLIST) is missing"; exit 1; }
	@mkdir -p $(VOTE_HAZARD_CASE_DIR)
	@$(PYTHON) scripts/vote_hazard_case.py --netlist $(VOTE_HAZARD_NETLIST) \
	  --output $(VOTE_HAZARD_CASE_DIR)/$(DESIGN_TOP).v $(VOTE_HAZARD_STROBES)
	@status=0; $(PYTHON) scripts/vote_hazard.py --netlist $(VOTE_HAZARD_CASE_DIR)/$(DESIGN_TOP).v \
	  --liberty $(VOTE_HAZARD_LIB) $(VOTE_HAZARD_STROBES) $(VOTE_HAZARD_TARGETS) \
	  > $(VOTE_HAZARD_CASE_DIR)/vote_hazard.log 2>&1 || status=$$?; \
	tail -1 $(VOTE_HAZARD_CASE_DIR)/vote_hazard.log; \
	if [ $$status -ne 1 ] || ! grep -qF '$(VOTE_HAZARD_EXPECTED)' $(VOTE_HAZARD_CASE_DIR)/vote_hazard.log; then \
	  echo "vote hazard case: FAIL, the check did not find the mux2 vote's hazard"; exit 1; fi; \
	echo "vote hazard case: the check fails on a mux2 vote, as it must"
