CI_DIR ?= build/ci
CI_LOG_DIR := $(CI_DIR)/logs
CI_SIGNOFF_CONFIG := signoff/granite_xbar.toml
CI_SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage
CI_SIGNOFF_JOBS ?= 8
CI_PARTS := bench eco1-bench eco2-config eco3-config eco4-config upsets flow equiv early reset-check scan-sim
CI_AFTER_FLOW := equiv early scan-sim

# The flow's folder is set after this file is read, so rules below name it
# with a second expansion.
.SECONDEXPANSION:

# A part that needs the placed design is not started after a flow failure,
# because make would only run the failing stages again. It counts as failed.
.PHONY: test
test:
	@mkdir -p $(CI_LOG_DIR)
	@passed=0; failed=0; failed_parts=; flow_result=pass; \
	for part in $(CI_PARTS); do \
	  log=$(CI_LOG_DIR)/$$part.log; \
	  start=$$(date +%s); \
	  if [ $$flow_result != pass ] && echo " $(CI_AFTER_FLOW) " | grep -q " $$part "; then \
	    echo "not run, because the flow failed" > $$log; result=FAIL; \
	  elif $(MAKE) --no-print-directory ci-$$part > $$log 2>&1 < /dev/null; then \
	    result=pass; \
	  else \
	    result=FAIL; \
	  fi; \
	  [ $$part = flow ] && flow_result=$$result; \
	  if [ $$result = pass ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failed_parts="$$failed_parts $$part"; \
	  fi; \
	  printf '%-12s %-4s %6d s  %s\n' $$part $$result $$(( $$(date +%s) - start )) $$log; \
	done; \
	for part in $$failed_parts; do \
	  echo; echo "last lines of $(CI_LOG_DIR)/$$part.log:"; tail -25 $(CI_LOG_DIR)/$$part.log; \
	done; \
	echo; echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# sign-off verdicts
# Only a run that ends on a verdict with exit 0 passes. With --only or
# --early the best verdict is SIGNOFF PARTIAL.
define signoff_run
	signoff run $(or $(3),$(CI_SIGNOFF_CONFIG)) -j $(CI_SIGNOFF_JOBS) $(1) --out $(2) 2>&1 | tee $(2).log; \
	  [ $${PIPESTATUS[0]} -eq 0 ]
	tail -1 $(2).log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
endef

.PHONY: ci-bench ci-flow ci-equiv ci-early
ci-bench: SHELL := /bin/bash
ci-bench:
	@mkdir -p $(CI_DIR)
	$(call signoff_run,--only $(CI_SIGNOFF_ONLY),$(CI_DIR)/signoff_bench)

# release 1.1: sign-off's lock, design and bench groups on the patched
# sources, and the upset runs of the patched RTL and bench
CI_ECO1_ONLY := lock,design,bench

.PHONY: ci-eco1-bench
ci-eco1-bench: SHELL := /bin/bash
ci-eco1-bench: $$(ECO1_SRC)/design.json
	@mkdir -p $(CI_DIR)
	$(call signoff_run,--only $(CI_ECO1_ONLY),$(CI_DIR)/signoff_eco1_bench,$(ECO1_CONFIG))
	$(MAKE) --no-print-directory upset-runs $(ECO1_PART_SETTINGS) UPSET_DIR=$(CI_DIR)/eco1_upsets

# release 1.2: its configuration is read in full, and sign-off's lock and
# design groups run on it; the spare layout itself is built and judged by
# make signoff, which takes over an hour
CI_ECO2_ONLY := lock,design

.PHONY: ci-eco2-config
ci-eco2-config: SHELL := /bin/bash
ci-eco2-config: $$(ECO1_SRC)/design.json
	@mkdir -p $(CI_DIR)
	signoff validate $(ECO2_CONFIG)
	$(call signoff_run,--only $(CI_ECO2_ONLY),$(CI_DIR)/signoff_eco2_config,$(ECO2_CONFIG))

ci-early: SHELL := /bin/bash
ci-early: $$(FLOW_DIR)/4_place.def
	@mkdir -p $(CI_DIR)
	$(call signoff_run,--early $<,$(CI_DIR)/early)

# release 1.3: its configuration, sign-off's lock and design groups, and
# the upset runs of the 1.3 RTL and bench, the N4 run among them. The
# listed miss of the strobe run (Granite-XBAR design review, Q8) fails as
# it is listed, and runs in make signoff alone.
.PHONY: ci-eco3-config
ci-eco3-config: SHELL := /bin/bash
ci-eco3-config: $$(ECO3_SRC)/design.json
	@mkdir -p $(CI_DIR)
	signoff validate $(ECO3_CONFIG)
	$(call signoff_run,--only $(CI_ECO2_ONLY),$(CI_DIR)/signoff_eco3_config,$(ECO3_CONFIG))
	$(MAKE) --no-print-directory upset-runs $(ECO3_PART_SETTINGS) UPSET_DIR=$(CI_DIR)/eco3_upsets \
	  UPSET_TESTS="$(filter-out $(ECO3_UPSET_MISSES),$(ECO3_UPSET_TESTS))"

# release 1.4: its configuration, sign-off's lock and design groups, and
# the upset runs of the 1.4 RTL and bench, the strobe run among them
.PHONY: ci-eco4-config
ci-eco4-config: SHELL := /bin/bash
ci-eco4-config: $$(ECO4_SRC)/design.json
	@mkdir -p $(CI_DIR)
	signoff validate $(ECO4_CONFIG)
	$(call signoff_run,--only $(CI_ECO2_ONLY),$(CI_DIR)/signoff_eco4_config,$(ECO4_CONFIG))
	$(MAKE) --no-print-directory upset-runs $(ECO4_PART_SETTINGS) UPSET_DIR=$(CI_DIR)/eco4_upsets

# flow through placement
ci-flow:
	$(MAKE) --no-print-directory place check-floorplan

# equivalence of the placed netlist
# The netlist copy holds scan off. Every scan flop takes a tied-low scan
# enable, and the test input of each output mux that carries a scan output
# is tied low as in the RTL. The pads are compared at their pins, so a
# constant on the scan_en and test_mode ports alone does not reach the core.
CI_EQUIV_NETLIST := $(CI_DIR)/netlist/4_place.v
CI_PHYSICAL_CELLS := bondpad_70x70 sg13g2_Corner sg13g2_Filler*
CI_SCAN_FLOPS := sg13g2_sdf*
CI_SCAN_OUTPUT_PADS := u_pad_tx_data_0 u_pad_tx_data_4 u_pad_tx_data_8 u_pad_tx_data_12

define ci_netlist_tcl
# generated by make from mk/ci.mk
read_db $(FLOW_DIR)/4_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

set tie [odb::dbInst_create $$block [$$db findMaster sg13g2_tielo] scan_hold_tie]
set hold [odb::dbNet_create $$block scan_hold]
[$$tie findITerm L_LO] connect $$hold

set flops 0
foreach inst [$$block getInsts] {
  if {[string match {$(CI_SCAN_FLOPS)} [[$$inst getMaster] getName]]} {
    $$inst setDoNotTouch 0
    set enable [$$inst findITerm SCE]
    $$enable disconnect
    $$enable connect $$hold
    incr flops
  }
}
if {$$flops == 0} {
  error "no scan flop found"
}

set scan_pads {}
foreach inst [$$block getInsts] {
  foreach pad {$(CI_SCAN_OUTPUT_PADS)} {
    if {[string match $$pad.*u_cell [$$inst getName]] && [[$$inst getMaster] isPad]} {
      lappend scan_pads $$inst
    }
  }
}
if {[llength $$scan_pads] != [llength {$(CI_SCAN_OUTPUT_PADS)}]} {
  error "found [llength $$scan_pads] of the scan output pads"
}
foreach pad $$scan_pads {
  set mux ""
  foreach iterm [[[$$pad findITerm c2p] getNet] getITerms] {
    if {[$$iterm isOutputSignal] && [string match sg13g2_mux2_* [[[$$iterm getInst] getMaster] getName]]} {
      set mux [$$iterm getInst]
    }
  }
  if {$$mux eq ""} {
    error "no output mux drives [$$pad getName]"
  }
  $$mux setDoNotTouch 0
  set test_input [$$mux findITerm A1]
  $$test_input disconnect
  $$test_input connect $$hold
}

puts "scan held off on $$flops flops and [llength $$scan_pads] scan outputs"
write_verilog -remove_cells {$(CI_PHYSICAL_CELLS)} $(CI_EQUIV_NETLIST)
endef

$(CI_EQUIV_NETLIST): $$(FLOW_DIR)/4_place.odb mk/ci.mk
	$(shell mkdir -p $(@D))$(file >$(@D)/write_netlist.tcl,$(ci_netlist_tcl))
	$(PNR) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

ci-equiv: $(CI_EQUIV_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(CI_EQUIV_NETLIST) EQUIV_DIR=$(CI_DIR)/equiv

# four-state reset check
RESET_CHECK_DIR ?= $(CI_DIR)/reset_check
RESET_CHECK_RTL ?= $(RTL_FILES)
RESET_CHECK_BENCH := scripts/reset_check.sv

.PHONY: reset-check ci-reset-check
reset-check:
	@mkdir -p $(RESET_CHECK_DIR)
	@test -n '$(value SIM_RTL)' || { echo "reset check: SIM_RTL is not set in tools/tools.mk"; exit 1; }
	$(call SIM_RTL,reset_check,$(RESET_CHECK_RTL) $(RESET_CHECK_BENCH)) > $(RESET_CHECK_DIR)/sim.log 2>&1; \
	  status=$$?; grep -v warning $(RESET_CHECK_DIR)/sim.log | tail -30; \
	  [ $$status -eq 0 ] && tail -1 $(RESET_CHECK_DIR)/sim.log | grep -qx 'RESET CHECK PASS'

ci-reset-check: reset-check

.PHONY: ci-scan-sim
ci-scan-sim: scan-sim

# upset runs
# The bench reaches inside the design to force single-bit upsets, which
# sign-off's bench may not do, so these runs are built with UPSET_RUNS
# defined and run here, in four-state RTL simulation.
UPSET_DIR ?= $(CI_DIR)/upsets
UPSET_TESTS ?= upsets fifo_restart upset_fifo_count fifo_overflow_even
UPSET_BENCH ?= -f tb/bench.f +incdir+tb
UPSET_RTL ?= $(RTL_FILES)

# A run named in UPSET_MISSES is a listed miss: it passes here only when it
# fails with the line UPSET_MISS_TEXT, as recorded.
UPSET_MISSES ?=
UPSET_MISS_TEXT ?=

.PHONY: upset-runs ci-upsets
upset-runs:
	@mkdir -p $(UPSET_DIR)
	@test -n '$(value SIM_RTL)' || { echo "upset runs: SIM_RTL is not set in tools/tools.mk"; exit 1; }
	@status=0; \
	for test in $(UPSET_TESTS); do \
	  log=$(UPSET_DIR)/$$test.log; \
	  run_status=0; \
	  $(call SIM_RTL,granite_xbar_tb,$(UPSET_RTL) $(UPSET_BENCH) +define+UPSET_RUNS +test=$$test) \
	    > $$log 2>&1 < /dev/null || run_status=$$?; \
	  if echo " $(UPSET_MISSES) " | grep -qF " $$test "; then \
	    if grep -qx 'BENCH FAIL' $$log && [ -n '$(UPSET_MISS_TEXT)' ] && grep -qF '$(UPSET_MISS_TEXT)' $$log; then \
	      echo "$$test: fails as listed"; \
	    else \
	      echo "$$test: FAIL, the listed miss did not fail as recorded, see $$log"; status=1; \
	    fi; \
	  elif [ $$run_status -eq 0 ] && grep -qx 'BENCH PASS' $$log; then \
	    echo "$$test: pass"; \
	  else \
	    echo "$$test: FAIL, see $$log"; grep -v warning $$log | tail -5; status=1; \
	  fi; \
	done; \
	exit $$status

ci-upsets: upset-runs
