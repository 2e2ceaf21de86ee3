HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_DATABASE ?= $(FLOW_DIR)/6_eco
HANDOFF_GDS ?= $(FLOW_DIR)/7_final.gds
HANDOFF_SDC_DIR ?= constraints
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
HANDOFF_BASE := $(HANDOFF_DIR)/$(DESIGN_TOP)
HANDOFF_SCRIPTS := flow/handoff.tcl flow/settings.tcl flow/checks.tcl
HANDOFF_VIEWS := $(addprefix $(HANDOFF_BASE),.gds .lef .v _lvs.v _pads.rst) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).spef $(HANDOFF_BASE)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BASE)_$(mode).sdc)
PAD_LIST_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
PYTHON ?= python3

# Private, so that the stages ahead keep their own thread count, which their
# stamps hold.
$(HANDOFF_VIEWS): private TOOL_THREADS = $(HANDOFF_THREADS)

# routed design, parasitics and GDS
# The views are made from the layout as it stands and never start a flow
# stage, so the routed design and its GDS come first (make gds).
$(HANDOFF_DIR)/database.stamp: FORCE
	$(call stamp,$(HANDOFF_DATABASE).odb $(HANDOFF_DATABASE).def,$(PNR_TOOL))

$(HANDOFF_DIR)/parasitics.stamp: FORCE
	$(call stamp,$(HANDOFF_DATABASE).spef,$(HANDOFF_DATABASE))

$(HANDOFF_DIR)/layout.stamp: FORCE
	$(call stamp,$(HANDOFF_GDS),$(HANDOFF_GDS))

# $(call handoff_tool,VIEW,CORNER,SETTINGS)
define handoff_tool
	@mkdir -p $(@D)
	rm -f $@
	VIEW=$(1) CORNER=$(2) DB=$(HANDOFF_DATABASE).odb OUTPUT=$@ $(3) $(PNR) flow/handoff.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	test -s $@
endef

# The layout's GDS already holds the seal ring and the fill, which the check
# below reads back.
$(HANDOFF_BASE).gds: $(HANDOFF_DIR)/layout.stamp
	cp $(HANDOFF_GDS) $@

$(HANDOFF_BASE).lef: $(HANDOFF_DIR)/database.stamp $(HANDOFF_SCRIPTS)
	$(call handoff_tool,lef,slow)

$(HANDOFF_BASE).v: $(HANDOFF_DIR)/database.stamp $(HANDOFF_SCRIPTS)
	$(call handoff_tool,netlist,slow)

$(HANDOFF_BASE)_lvs.v: $(HANDOFF_DIR)/database.stamp $(HANDOFF_SCRIPTS)
	$(call handoff_tool,lvs_netlist,slow)

# parasitics at each corner
# The kit's extraction rules, which the flow uses, are nominal only.
# Sign-off times the slow corner with their capacitance times 1.12 (max RC)
# and the fast corner with 0.88 (min RC), about the spread of the kit's high
# and low capacitance sets, and keeps resistance nominal. Each corner's SPEF
# is the routed design's own extraction scaled alike, so that the views time
# as sign-off did.
HANDOFF_CAP_SCALE_slow := 1.12
HANDOFF_CAP_SCALE_typ := 1.0
HANDOFF_CAP_SCALE_fast := 0.88

$(HANDOFF_BASE)_%.spef: $(HANDOFF_DIR)/parasitics.stamp scripts/corner_spef.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/corner_spef.py --scale $(HANDOFF_CAP_SCALE_$*) $(HANDOFF_DATABASE).spef $@

# constraints by mode
# Each mode's file is copied with the files that it sources written in
# place, so that their reasons stay beside the commands, and the copy is
# read back by the timer, which fails on any line that does not apply.
$(HANDOFF_BASE)_%.sdc: $(HANDOFF_SDC_DIR)/%.sdc $(wildcard $(HANDOFF_SDC_DIR)/*.sdc) scripts/resolve_sdc.py \
  $(HANDOFF_DIR)/database.stamp $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	rm -f $@
	$(PYTHON) scripts/resolve_sdc.py --set clock_tree_built=1 $< $@.copy
	VIEW=sdc CORNER=slow DB=$(HANDOFF_DATABASE).odb SDC=$@.copy OUTPUT=$@ $(PNR) flow/handoff.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	mv $@.copy $@

# Liberty at each corner, one tool run each, with the functional constraints
# and the corner's own parasitics
$(HANDOFF_BASE)_%.lib: $(HANDOFF_DIR)/database.stamp $(HANDOFF_BASE)_%.spef $(HANDOFF_BASE)_func.sdc $(HANDOFF_SCRIPTS)
	$(call handoff_tool,lib,$*,SPEF=$(HANDOFF_BASE)_$*.spef SDC=$(HANDOFF_BASE)_func.sdc)

$(HANDOFF_BASE)_pads.rst: $(HANDOFF_DIR)/database.stamp scripts/pad_list.py doc/interface.rst
	$(PYTHON) scripts/pad_list.py --def $(HANDOFF_DATABASE).def --lef $(PAD_LIST_LEFS) --interface doc/interface.rst -o $@

# A check must fail on a damaged copy, so that a check which reads nothing
# never passes: $(call expect_failure,CASE,SOURCE,COPY,COMMAND) runs COMMAND
# on a COPY of SOURCE damaged as CASE says.
define expect_failure
	$(PYTHON) scripts/damage_copy.py --case $(1) --source $(2) --out $(3)
	@status=0; $(4) > $(3)/check.log 2>&1 || status=$$?; \
	cat $(3)/check.log; \
	if [ $$status -eq 0 ]; then echo "FAIL: the damaged copy of $(1) passes"; exit 1; fi; \
	while read -r line; do \
	  grep -qF -- "$$line" $(3)/check.log || { echo "FAIL: the damaged copy of $(1) fails without '$$line'"; exit 1; }; \
	done < $(3)/expected.txt; \
	echo "the damaged copy of $(1) fails, as it must"
endef

HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --top $(DESIGN_TOP) --corners $(HANDOFF_CORNERS) \
  --modes $(HANDOFF_MODES) --interface doc/interface.rst
HANDOFF_CASE := tests/cases/handoff_damaged.txt
HANDOFF_CASE_DIR = $(HANDOFF_DIR)/damaged
PAD_LIST_CASE := tests/cases/pad_list_wrong_edge.txt

.PHONY: handoff handoff-case pad-list pad-list-case

handoff: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) --dir $(HANDOFF_DIR)
	$(call expect_failure,$(HANDOFF_CASE),$(HANDOFF_DIR),$(HANDOFF_CASE_DIR),$(HANDOFF_CHECK) --dir $(HANDOFF_CASE_DIR))

handoff-case: $(HANDOFF_VIEWS)
	$(call expect_failure,$(HANDOFF_CASE),$(HANDOFF_DIR),$(HANDOFF_CASE_DIR),$(HANDOFF_CHECK) --dir $(HANDOFF_CASE_DIR))

# pad list of the routed design for the documents
PAD_LIST_RUN = $(PYTHON) scripts/pad_list.py --def $(HANDOFF_DATABASE).def --lef $(PAD_LIST_LEFS)
PAD_LIST_CASE_DIR = $(HANDOFF_DIR)/pad_list_case
PAD_LIST_CASE_RUN = $(PAD_LIST_RUN) --interface $(PAD_LIST_CASE_DIR)/interface.rst -o $(PAD_LIST_CASE_DIR)/pad_list.rst

pad-list: $(HANDOFF_DIR)/database.stamp
	$(PAD_LIST_RUN) --interface doc/interface.rst -o doc/pad_list.rst
	$(call expect_failure,$(PAD_LIST_CASE),doc,$(PAD_LIST_CASE_DIR),$(PAD_LIST_CASE_RUN))

pad-list-case: $(HANDOFF_DIR)/database.stamp
	$(call expect_failure,$(PAD_LIST_CASE),doc,$(PAD_LIST_CASE_DIR),$(PAD_LIST_CASE_RUN))
