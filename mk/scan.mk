SCAN_SIM_STAGE ?= 4_place
SCAN_SIM_DB ?= $(FLOW_DIR)/$(SCAN_SIM_STAGE).odb
SCAN_SIM_DIR ?= $(FLOW_DIR)/scan_sim
SCAN_CHAIN_REPORT = $(REPORT_DIR)/4_scan_chains.rpt
SCAN_CUT_CASE := tests/cases/scan_shift_sim_cut.txt
SCAN_SIM_TOP := scan_shift_sim_tb
SCAN_SIM_SOURCES := tests/scan_shift_sim_cells.v tests/scan_shift_sim_tb.sv
YOSYS ?= yosys
PYTHON ?= python3

# Cells come from the kit's typical Liberty views, without delays, and the
# SRAM from the kit's own model, whose buses the Liberty reader refuses.
SCAN_CELL_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
SCAN_SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# one run of the bench on a netlist: $(1) is the netlist, $(2) the run's name
define scan_shift_run
	printf '%s\n' $(SCAN_SIM_DIR)/kit_cells.v $(SCAN_SRAM_MODELS) $(1) $(SCAN_SIM_SOURCES) > $(SCAN_SIM_DIR)/$(2).f
	$(call SIM_GATES,$(SCAN_SIM_TOP),$(SCAN_SIM_DIR)/$(2).f) \
	  $$(awk '$$2 ~ /^u_pad/ {printf "+chain%d_length=%d ", $$1, $$4}' $(SCAN_CHAIN_REPORT)) \
	  > $(SCAN_SIM_DIR)/$(2).log 2>&1; echo $$? > $(SCAN_SIM_DIR)/$(2).status
	grep '^chain\|^scan shift' $(SCAN_SIM_DIR)/$(2).log || true
endef

.PHONY: scan-sim

# The flow's folder is set after this file is read, so the database is
# named with a second expansion. SCAN_SIM_STAGE picks a later stage.
.SECONDEXPANSION:

# The bench must pass on the netlist and fail on a copy with one scan
# connection cut, so that a run which compares nothing never passes.
scan-sim: $$(SCAN_SIM_DB)
	@test -n '$(SIM_GATES)' || { echo "scan-sim: SIM_GATES is not set in tools/tools.mk"; exit 1; }
	@test -s $(SCAN_CHAIN_REPORT) || { echo "scan-sim: no chain report $(SCAN_CHAIN_REPORT)"; exit 1; }
	rm -rf $(SCAN_SIM_DIR)
	mkdir -p $(SCAN_SIM_DIR)
	PLACED_DB=$(SCAN_SIM_DB) NETLIST=$(SCAN_SIM_DIR)/granite_xbar.v \
	  $(PNR) scripts/scan_shift_sim_netlist.tcl > $(SCAN_SIM_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(SCAN_SIM_DIR)/write_netlist.log; exit 1; }
	$(YOSYS) -q -l $(SCAN_SIM_DIR)/kit_cells.log \
	  -p '$(foreach lib,$(SCAN_CELL_LIBS),read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) write_verilog -noattr $(SCAN_SIM_DIR)/kit_cells.v'
	$(PYTHON) scripts/scan_shift_sim_cut.py --report $(SCAN_CHAIN_REPORT) --case $(SCAN_CUT_CASE) \
	  $(SCAN_SIM_DIR)/granite_xbar.v $(SCAN_SIM_DIR)/granite_xbar_cut.v
	$(call scan_shift_run,$(SCAN_SIM_DIR)/granite_xbar.v,shift)
	$(call scan_shift_run,$(SCAN_SIM_DIR)/granite_xbar_cut.v,cut)
	@cut_chain=$$(awk '$$1 == "chain" {print $$2}' $(SCAN_CUT_CASE)); \
	if [ "$$(cat $(SCAN_SIM_DIR)/shift.status)" = 0 ] && grep -q '^scan shift simulation: PASS' $(SCAN_SIM_DIR)/shift.log; then \
	  echo "scan-sim: the netlist of $(SCAN_SIM_DB) passes"; \
	else \
	  echo "scan-sim: FAIL, the netlist of $(SCAN_SIM_DB) fails, see $(SCAN_SIM_DIR)/shift.log"; exit 1; \
	fi; \
	if [ "$$(cat $(SCAN_SIM_DIR)/cut.status)" != 0 ] && grep -q 'scan shift simulation: FAIL, 1 of' $(SCAN_SIM_DIR)/cut.log \
	    && grep -q "^chain $$cut_chain: .* [1-9][0-9]* mismatches" $(SCAN_SIM_DIR)/cut.log; then \
	  echo "scan-sim: the copy with a cut in chain $$cut_chain fails there, as it must"; \
	else \
	  echo "scan-sim: FAIL, the copy with a cut in chain $$cut_chain is not caught, see $(SCAN_SIM_DIR)/cut.log"; exit 1; \
	fi
