SIGNOFF_CONFIG ?= signoff/granite_xbar.toml
SIGNOFF_OUT ?= build/signoff/granite_xbar
SIGNOFF_JOBS ?= 7
SIGNOFF_PARTS := clock-report hold-share check-routed scan-sim reset-check upset-runs handoff
ECO1_SIGNOFF_PARTS := $(SIGNOFF_PARTS) upset-netlist
ECO2_SIGNOFF_PARTS := $(SIGNOFF_PARTS) upset-netlist check-routed-spare-case spare-review metal-only-trial \
  metal-only-trial-case
ECO3_SIGNOFF_PARTS := $(SIGNOFF_PARTS) upset-netlist upset-miss-case eco3-case tx-window tx-window-signoff tx-window-case
ECO4_SIGNOFF_PARTS := $(SIGNOFF_PARTS) upset-netlist vote-hazard vote-hazard-case eco4-case reset-access-case tx-window tx-window-signoff tx-window-case

# the project's own checks on the 1.0 layout
SIGNOFF_PART_SETTINGS = SCAN_SIM_STAGE=6_eco HANDOFF_DIR=build/handoff_1.0 HANDOFF_DATABASE=$(FLOW_DIR)/6_eco \
  HANDOFF_GDS=$(FLOW_DIR)/7_final.gds HANDOFF_SDC_DIR=constraints

# and on the 1.1, 1.2 and 1.3 layouts, whose hand-off views go to folders
# of their own now that the default views are those of release 1.4
ECO1_SIGNOFF_SETTINGS = $(ECO1_PART_SETTINGS) HANDOFF_DIR=build/handoff_1.1 HANDOFF_DATABASE=$(ECO1_DB) \
  HANDOFF_GDS=$(ECO1_GDS) HANDOFF_SDC_DIR=$(ECO1_SRC)/constraints
ECO2_SIGNOFF_SETTINGS = $(ECO2_PART_SETTINGS) HANDOFF_DIR=build/handoff_1.2 HANDOFF_DATABASE=$(ECO2_DB) \
  HANDOFF_GDS=$(ECO2_GDS) HANDOFF_SDC_DIR=$(ECO1_SRC)/constraints
ECO3_SIGNOFF_SETTINGS = $(ECO3_PART_SETTINGS) HANDOFF_DIR=build/handoff_1.3 HANDOFF_DATABASE=$(ECO3_DB) \
  HANDOFF_GDS=$(ECO3_GDS) HANDOFF_SDC_DIR=$(ECO3_SRC)/constraints

# The five releases to GDS, the sign-off command on each and the project's
# own scripts on each layout: release 1.0 from its sources, release 1.1, the
# ECO on the routed 1.0 database, release 1.2, the spare cells on the
# routed 1.1 database, and releases 1.3 and 1.4, the metal-only fixes on the
# routed 1.2 and 1.3 databases. Two sign-off runs go side by side at most,
# the next starting as one ends: three ran out of the machine's 47 GB in
# their DRC and LVS steps (run R24). The scripts run meanwhile, but for the
# transmit window on sign-off's extraction, which waits for its run. Only
# SIGNOFF PASS and a pass of every script pass.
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

# $(call signoff_config,CONFIG,OUT)
signoff_config = signoff run $(1) -j $(SIGNOFF_JOBS) --out $(2) > $(2).log 2>&1 < /dev/null
AFTER_SIGNOFF_PARTS := tx-window-signoff

.PHONY: signoff
signoff: SHELL := /bin/bash
signoff: gds eco1-gds eco2-gds eco3-gds eco4-gds
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@status=0; \
	{ $(call signoff_config,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT)) & \
	  $(call signoff_config,$(ECO1_CONFIG),$(ECO1_SIGNOFF_OUT)) & \
	  wait -n; \
	  $(call signoff_config,$(ECO2_CONFIG),$(ECO2_SIGNOFF_OUT)) & \
	  wait -n; \
	  $(call signoff_config,$(ECO3_CONFIG),$(ECO3_SIGNOFF_OUT)) & \
	  wait -n; \
	  $(call signoff_config,$(ECO4_CONFIG),$(ECO4_SIGNOFF_OUT)) & \
	  wait; } & \
	$(call signoff_parts,$(SIGNOFF_OUT),$(SIGNOFF_PARTS),$(SIGNOFF_PART_SETTINGS)); \
	$(call signoff_parts,$(ECO1_SIGNOFF_OUT),$(ECO1_SIGNOFF_PARTS),$(ECO1_SIGNOFF_SETTINGS)); \
	$(call signoff_parts,$(ECO2_SIGNOFF_OUT),$(ECO2_SIGNOFF_PARTS),$(ECO2_SIGNOFF_SETTINGS)); \
	$(call signoff_parts,$(ECO3_SIGNOFF_OUT),$(filter-out $(AFTER_SIGNOFF_PARTS),$(ECO3_SIGNOFF_PARTS)),$(ECO3_SIGNOFF_SETTINGS)); \
	$(call signoff_parts,$(ECO4_SIGNOFF_OUT),$(filter-out $(AFTER_SIGNOFF_PARTS),$(ECO4_SIGNOFF_PARTS)),$(ECO4_PART_SETTINGS)); \
	wait; \
	$(call signoff_parts,$(ECO3_SIGNOFF_OUT),$(filter $(AFTER_SIGNOFF_PARTS),$(ECO3_SIGNOFF_PARTS)),$(ECO3_SIGNOFF_SETTINGS)); \
	$(call signoff_parts,$(ECO4_SIGNOFF_OUT),$(filter $(AFTER_SIGNOFF_PARTS),$(ECO4_SIGNOFF_PARTS)),$(ECO4_PART_SETTINGS)); \
	for log in $(SIGNOFF_OUT).log $(ECO1_SIGNOFF_OUT).log $(ECO2_SIGNOFF_OUT).log $(ECO3_SIGNOFF_OUT).log \
	    $(ECO4_SIGNOFF_OUT).log; do \
	  verdict=$$(tail -1 $$log); \
	  echo "sign-off: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status
