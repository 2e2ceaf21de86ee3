ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco1_constraints.patch
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(DESIGN_FILES))
ECO1_SDC := $(ECO1_SRC)/constraints/func.sdc
ECO1_SYNTH := $(ECO1_DIR)/synth/$(DESIGN_TOP).v
ECO1_DB := $(ECO1_DIR)/eco1
ECO1_GDS := $(ECO1_DIR)/eco1.gds
ECO1_CONFIG := signoff/granite_xbar_eco1.toml
ECO1_SIGNOFF_OUT := build/signoff/granite_xbar_eco1
ECO1_UPSET_TESTS := upsets fifo_restart upset_fifo_count fifo_overflow_even upset_tx_map upset_rx_failover \
  upset_map_after_failover upset_map_copy upset_entry_restart upset_entry_flags upset_tx_restart

.PHONY: eco1-sources eco1-synth eco1 eco1-gds

# patched copy
# The patches apply to a copy of rtl/, tb/ and constraints/, so that the
# 1.0 sources and database stay as they were built.
$(ECO1_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO1_PATCHES) design.json $(sort $(wildcard rtl/* tb/* constraints/*)) scripts/eco_sources.py,eco1)

$(ECO1_SRC)/design.json: $(ECO1_DIR)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb constraints design.json $(ECO1_SRC)/
	for patch_file in $(ECO1_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch_file || exit 1; \
	done
	$(PYTHON) scripts/eco_sources.py --copy $(ECO1_SRC)

eco1-sources: $(ECO1_SRC)/design.json

# synthesis of the patched RTL, the reference for the equivalence checks
# The layout is never built from it.
$(ECO1_SYNTH): SYNTH_NETLIST = $(ECO1_SYNTH)
$(ECO1_SYNTH): SYNTH_STAGES = $(ECO1_DIR)/synth/stages
$(ECO1_SYNTH): SYNTH_SDC = $(ECO1_SDC)
$(ECO1_SYNTH): RTL_FILES = $(ECO1_RTL_FILES)
$(ECO1_SYNTH): $(ECO1_SRC)/design.json
	$(SYNTH_RUN)

eco1-synth: $(ECO1_SYNTH)

# ECO stage on the routed 1.0 database
.SECONDEXPANSION:

$(ECO1_DIR)/eco1.stamp: $$(FLOW_DIR)/6_eco.odb $(ECO1_SRC)/design.json FORCE
	$(call stamp,$(FLOW_DIR)/6_eco.odb $(FLOW_DIR)/6_eco.spef $(FLOW_DIR)/reports/4_scan_chains.rpt $(ECO1_SRC)/constraints/* eco/eco1.tcl \
	  $(FLOW_COMMON),$(PNR))

$(ECO1_DB).odb $(ECO1_DB).def $(ECO1_DB).spef &: $(ECO1_DIR)/eco1.stamp
	@mkdir -p $(ECO1_DIR)/reports
	rm -f $(ECO1_DB).odb $(ECO1_DB).def $(ECO1_DB).spef
	START_DB=$(FLOW_DIR)/6_eco.odb START_SPEF=$(FLOW_DIR)/6_eco.spef SDC=$(ECO1_SDC) \
	  START_SCAN_CHAINS=$(FLOW_DIR)/reports/4_scan_chains.rpt \
	  RESULTS_DIR=$(ECO1_DIR) REPORTS_DIR=$(ECO1_DIR)/reports $(PNR) eco/eco1.tcl > $(ECO1_DIR)/eco1.log 2>&1 \
	  || { tail -40 $(ECO1_DIR)/eco1.log; exit 1; }

eco1: $(ECO1_DB).odb

# GDS of the ECO layout, made as the 1.0 GDS is
$(ECO1_DIR)/gds.stamp: $(ECO1_DB).def FORCE
	$(call stamp,$< scripts/merge_gds.py scripts/density_fill.py,$(GDS_LEFS) $(GDS_CELLS))

$(ECO1_GDS): $(ECO1_DIR)/gds.stamp
	rm -f $@
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(ECO1_DB).def -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_CELLS)" -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd top=$(DESIGN_TOP) \
	  -rd out=$(ECO1_DIR)/merged.gds > $(ECO1_DIR)/gds.log 2>&1 || { tail -20 $(ECO1_DIR)/gds.log; exit 1; }
	die=$$(awk '$$1 == "DIEAREA" {print $$7 / 1000; exit}' $(ECO1_DB).def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
	  -rd input=$(ECO1_DIR)/merged.gds -rd output=$(ECO1_DIR)/sealed.gds >> $(ECO1_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/gds.log; exit 1; }
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(ECO1_DIR)/topfill.gds -rd no_activ -rd no_metal \
	  $(ECO1_DIR)/sealed.gds >> $(ECO1_DIR)/gds.log 2>&1 || { tail -20 $(ECO1_DIR)/gds.log; exit 1; }
	$(KLAYOUT) -zz -r scripts/density_fill.py -rd input=$(ECO1_DIR)/topfill.gds \
	  -rd output=$(ECO1_DIR)/filled.gds >> $(ECO1_DIR)/gds.log 2>&1 || { tail -20 $(ECO1_DIR)/gds.log; exit 1; }
	mv $(ECO1_DIR)/filled.gds $@
	rm -f $(ECO1_DIR)/merged.gds $(ECO1_DIR)/sealed.gds $(ECO1_DIR)/topfill.gds

eco1-gds: $(ECO1_GDS) $(ECO1_SYNTH)

# the project's own checks on the ECO layout and the patched sources
ECO1_PART_SETTINGS = CLOCK_DB=$(ECO1_DB).odb CLOCK_SPEF=$(ECO1_DB).spef CLOCK_SDC_DIR=$(ECO1_SRC)/constraints \
  ROUTED_DEF=$(ECO1_DB).def SCAN_SIM_DB=$(ECO1_DB).odb SCAN_SIM_DIR=$(ECO1_DIR)/scan_sim \
  RESET_CHECK_RTL="$(ECO1_RTL_FILES)" UPSET_RTL="$(ECO1_RTL_FILES)" RESET_CHECK_DIR=$(ECO1_DIR)/reset_check \
  UPSET_BENCH="-f $(ECO1_SRC)/tb/bench.f +incdir+$(ECO1_SRC)/tb" UPSET_TESTS="$(ECO1_UPSET_TESTS)" \
  UPSET_DIR=$(ECO1_DIR)/upsets REPORT_DIR=$(ECO1_DIR)/reports SCAN_CHAIN_REPORT=$(ECO1_DIR)/reports/eco1_scan_chains.rpt

# the copied constraints, which the hand-off views read
ECO1_SDC_FILES := $(patsubst constraints/%,$(ECO1_SRC)/constraints/%,$(wildcard constraints/*.sdc))

$(ECO1_SDC_FILES): $(ECO1_SRC)/design.json ;
