SIGNOFF_CONFIG ?= signoff/granite_xbar.toml
SIGNOFF_OUT ?= build/signoff/granite_xbar
SIGNOFF_JOBS ?= 7
SIGNOFF_PARTS := clock-report hold-share check-routed scan-sim reset-check upset-runs upset-netlist vote-hazard \
  vote-hazard-case reset-access-case fifo-drain-1-4-case upset-cases handoff tx-window tx-window-case \
  tx-window-chains check-routed-spare-case metal-only-trial metal-only-trial-case tx-reset-pulse faults-2-0-case \
  tx-reset-pulse-case voter-cones voter-cones-case tx-window-signoff

# parts that read sign-off's own output and wait for its run
AFTER_SIGNOFF_PARTS := tx-window-signoff

# the project's own checks on the routed layout, with logs beside sign-off's
SIGNOFF_PART_SETTINGS = SCAN_SIM_STAGE=6_eco SCAN_SIM_DIR=$(FLOW_DIR)/scan_sim RESET_CHECK_DIR=$(FLOW_DIR)/reset_check \
  UPSET_DIR=$(FLOW_DIR)/upsets RESET_ACCESS_CASE_DIR=$(FLOW_DIR)/reset_access_case \
  FIFO_1_4_CASE_DIR=$(FLOW_DIR)/fifo_1_4_case UPSET_CASES_DIR=$(FLOW_DIR)/upset_cases FAULTS_2_0_DIR=$(FLOW_DIR)/faults_2_0_case \
  TX_WINDOW_SIGNOFF_OUT=$(SIGNOFF_OUT)

# $(call signoff_parts,OUT,PARTS,SETTINGS)
define signoff_parts
	for part in $(2); do \
	  if $(MAKE) --no-print-directory $$part $(3) > $(1)_$$part.log 2>&1 < /dev/null; then \
	    echo "$(notdir $(1)) $$part: pass"; \
	  else \
	    echo "$(notdir $(1)) $$part: FAIL, see $(1)_$$part.log"; status=1; \
	  fi; \
	done
endef

# Release 2.1 to GDS, the sign-off command on it and the project's own
# scripts on its layout. The scripts run while sign-off runs, but for those
# on sign-off's extraction, which wait for its run. Only SIGNOFF PASS and a
# pass of every script pass. Releases 1.0 to 1.4 are built and signed off by
# make signoff at their release commit.
.PHONY: signoff
signoff: SHELL := /bin/bash
signoff: gds
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 < /dev/null & \
	$(call signoff_parts,$(SIGNOFF_OUT),$(filter-out $(AFTER_SIGNOFF_PARTS),$(SIGNOFF_PARTS)),$(SIGNOFF_PART_SETTINGS)); \
	wait; \
	$(call signoff_parts,$(SIGNOFF_OUT),$(filter $(AFTER_SIGNOFF_PARTS),$(SIGNOFF_PARTS)),$(SIGNOFF_PART_SETTINGS)); \
	verdict=$$(tail -1 $(SIGNOFF_OUT).log); \
	echo "sign-off: $$verdict"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	exit $$status
