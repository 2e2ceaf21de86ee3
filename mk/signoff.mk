SIGNOFF_CONFIG ?= signoff/granite_xbar.toml
SIGNOFF_OUT ?= build/signoff/granite_xbar
SIGNOFF_JOBS ?= 7
SIGNOFF_PARTS := clock-report hold-share check-routed scan-sim reset-check upset-runs handoff
ECO1_SIGNOFF_PARTS := $(SIGNOFF_PARTS) upset-netlist
ECO2_SIGNOFF_PARTS := $(SIGNOFF_PARTS) upset-netlist check-routed-spare-case spare-review metal-only-trial \
  metal-only-trial-case
ECO3_SIGNOFF_PARTS := $(SIGNOFF_PARTS) upset-netlist eco3-case tx-window tx-window-signoff tx-window-case

# the project's own checks on the 1.0 layout
SIGNOFF_PART_SETTINGS = SCAN_SIM_STAGE=6_eco HANDOFF_DIR=build/handoff_1.0 HANDOFF_DATABASE=$(FLOW_DIR)/6_eco \
  HANDOFF_GDS=$(FLOW_DIR)/7_final.gds HANDOFF_SDC_DIR=constraints

# and on the 1.1 and 1.2 layouts, whose hand-off views go to folders of
# their own now that the default views are those of release 1.3
ECO1_SIGNOFF_SETTINGS = $(ECO1_PART_SETTINGS) HANDOFF_DIR=build/handoff_1.1 HANDOFF_DATABASE=$(ECO1_DB) \
  HANDOFF_GDS=$(ECO1_GDS) HANDOFF_SDC_DIR=$(ECO1_SRC)/constraints
ECO2_SIGNOFF_SETTINGS = $(ECO2_PART_SETTINGS) HANDOFF_DIR=build/handoff_1.2 HANDOFF_DATABASE=$(ECO2_DB) \
  HANDOFF_GDS=$(ECO2_GDS) HANDOFF_SDC_DIR=$(ECO1_SRC)/constraints

# The four releases to GDS, the sign-off command on each and the project's
# own scripts on each layout: release 1.0 from its sources, release 1.1, the
# ECO on the routed 1.0 database, release 1.2, the spare cells on the
# routed 1.1 database, and release 1.3, the metal-only fix on the routed
# 1.2 database. Two sign-off runs go side by side at most, 1.0 with 1.1 and
# then 1.2 with 1.3, while the scripts judge the 1.0 and 1.1 layouts: three
# runs side by side ran out of the machine's 47 GB in their DRC and LVS
# steps (run R24). Only SIGNOFF PASS and a pass of every script pass.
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

.PHONY: signoff
signoff: SHELL := /bin/bash
signoff: gds eco1-gds eco2-gds eco3-gds
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 < /dev/null & \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF_OUT) > $(ECO1_SIGNOFF_OUT).log 2>&1 < /dev/null & \
	wait; \
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO2_SIGNOFF_OUT) > $(ECO2_SIGNOFF_OUT).log 2>&1 < /dev/null & \
	signoff run $(ECO3_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO3_SIGNOFF_OUT) > $(ECO3_SIGNOFF_OUT).log 2>&1 < /dev/null & \
	$(call signoff_parts,$(SIGNOFF_OUT),$(SIGNOFF_PARTS),$(SIGNOFF_PART_SETTINGS)); \
	$(call signoff_parts,$(ECO1_SIGNOFF_OUT),$(ECO1_SIGNOFF_PARTS),$(ECO1_SIGNOFF_SETTINGS)); \
	wait; \
	for log in $(SIGNOFF_OUT).log $(ECO1_SIGNOFF_OUT).log $(ECO2_SIGNOFF_OUT).log $(ECO3_SIGNOFF_OUT).log; do \
	  verdict=$$(tail -1 $$log); \
	  echo "sign-off: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	$(call signoff_parts,$(ECO2_SIGNOFF_OUT),$(ECO2_SIGNOFF_PARTS),$(ECO2_SIGNOFF_SETTINGS)); \
	$(call signoff_parts,$(ECO3_SIGNOFF_OUT),$(ECO3_SIGNOFF_PARTS),$(ECO3_PART_SETTINGS)); \
	exit $$status
