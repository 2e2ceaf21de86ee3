ECO2_DIR := build/eco2
ECO2_DB := $(ECO2_DIR)/eco2
ECO2_GDS := $(ECO2_DIR)/eco2.gds
ECO2_CONFIG := signoff/granite_xbar_eco2.toml
ECO2_SIGNOFF_OUT := build/signoff/granite_xbar_eco2

.PHONY: eco2 eco2-gds

# spare stage on the routed 1.1 database
# The function is that of release 1.1, so the patched 1.1 sources,
# constraints and synthesis stay the reference.
$(ECO2_DIR)/eco2.stamp: $$(ECO1_DB).odb FORCE
	$(call stamp,$(ECO1_DB).odb $(ECO1_DB).spef $(ECO1_SDC_FILES) eco/eco2.tcl $(FLOW_COMMON),$(PNR))

$(ECO2_DB).odb $(ECO2_DB).def $(ECO2_DB).spef &: $(ECO2_DIR)/eco2.stamp
	@mkdir -p $(ECO2_DIR)/reports
	rm -f $(ECO2_DB).odb $(ECO2_DB).def $(ECO2_DB).spef
	START_DB=$(ECO1_DB).odb START_SPEF=$(ECO1_DB).spef SDC=$(ECO1_SDC) \
	  RESULTS_DIR=$(ECO2_DIR) REPORTS_DIR=$(ECO2_DIR)/reports $(PNR) eco/eco2.tcl > $(ECO2_DIR)/eco2.log 2>&1 \
	  || { tail -40 $(ECO2_DIR)/eco2.log; exit 1; }

eco2: $(ECO2_DB).odb

# GDS of the spare layout, made as the 1.0 and 1.1 GDS are
$(ECO2_DIR)/gds.stamp: $(ECO2_DB).def FORCE
	$(call stamp,$< scripts/merge_gds.py scripts/density_fill.py,$(GDS_LEFS) $(GDS_CELLS))

$(ECO2_GDS): $(ECO2_DIR)/gds.stamp
	rm -f $@
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(ECO2_DB).def -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_CELLS)" -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd top=$(DESIGN_TOP) \
	  -rd out=$(ECO2_DIR)/merged.gds > $(ECO2_DIR)/gds.log 2>&1 || { tail -20 $(ECO2_DIR)/gds.log; exit 1; }
	die=$$(awk '$$1 == "DIEAREA" {print $$7 / 1000; exit}' $(ECO2_DB).def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
	  -rd input=$(ECO2_DIR)/merged.gds -rd output=$(ECO2_DIR)/sealed.gds >> $(ECO2_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/gds.log; exit 1; }
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(ECO2_DIR)/topfill.gds -rd no_activ -rd no_metal \
	  $(ECO2_DIR)/sealed.gds >> $(ECO2_DIR)/gds.log 2>&1 || { tail -20 $(ECO2_DIR)/gds.log; exit 1; }
	$(KLAYOUT) -zz -r scripts/density_fill.py -rd input=$(ECO2_DIR)/topfill.gds \
	  -rd output=$(ECO2_DIR)/filled.gds >> $(ECO2_DIR)/gds.log 2>&1 || { tail -20 $(ECO2_DIR)/gds.log; exit 1; }
	mv $(ECO2_DIR)/filled.gds $@
	rm -f $(ECO2_DIR)/merged.gds $(ECO2_DIR)/sealed.gds $(ECO2_DIR)/topfill.gds

eco2-gds: $(ECO2_GDS) $(ECO1_SYNTH)

# the project's own checks on the spare layout
# The chains are those of release 1.1, since the spares stand outside them.
ECO2_PART_SETTINGS = CLOCK_DB=$(ECO2_DB).odb CLOCK_SPEF=$(ECO2_DB).spef CLOCK_SDC_DIR=$(ECO1_SRC)/constraints \
  ROUTED_DEF=$(ECO2_DB).def SCAN_SIM_DB=$(ECO2_DB).odb SCAN_SIM_DIR=$(ECO2_DIR)/scan_sim \
  RESET_CHECK_RTL="$(ECO1_RTL_FILES)" UPSET_RTL="$(ECO1_RTL_FILES)" RESET_CHECK_DIR=$(ECO2_DIR)/reset_check \
  UPSET_BENCH="-f $(ECO1_SRC)/tb/bench.f +incdir+$(ECO1_SRC)/tb" UPSET_TESTS="$(ECO1_UPSET_TESTS)" \
  UPSET_DIR=$(ECO2_DIR)/upsets REPORT_DIR=$(ECO2_DIR)/reports SCAN_CHAIN_REPORT=$(ECO1_DIR)/reports/eco1_scan_chains.rpt \
  UPSET_NETLIST_DB=$(ECO2_DB).odb UPSET_NETLIST_DIR=$(ECO2_DIR)/upset_netlist

# the project's own checks on the spare layout alone, as make signoff runs
# them, with logs beside the layout
.PHONY: eco2-checks
eco2-checks: SHELL := /bin/bash
eco2-checks: eco2-gds
	@status=0; \
	$(call signoff_parts,$(ECO2_DIR)/checks,$(ECO2_SIGNOFF_PARTS),$(ECO2_PART_SETTINGS)); \
	exit $$status
