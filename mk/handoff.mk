HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_STAGE ?= 6_eco
HANDOFF_BASE := $(HANDOFF_DIR)/$(DESIGN_TOP)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_BASE),.gds .lef .v .spef .sdc _slow.lib _fast.lib)

# The flow's folder is set after this file is read, so prerequisites name
# it with a second expansion.
.SECONDEXPANSION:

# Private, so that the stages ahead keep their own thread count, which their
# stamps hold.
$(HANDOFF_VIEWS): private TOOL_THREADS = $(HANDOFF_THREADS)

# $(call handoff_view,VIEW,CORNER)
define handoff_view
	@mkdir -p $(@D)
	rm -f $@
	VIEW=$(1) CORNER=$(2) DB=$(FLOW_DIR)/$(HANDOFF_STAGE).odb SPEF=$(FLOW_DIR)/$(HANDOFF_STAGE).spef SDC=$(FLOW_SDC) \
	  OUT_DIR=$(@D) $(PNR) flow/handoff.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	test -s $@
endef

$(HANDOFF_BASE).lef: $$(FLOW_DIR)/$(HANDOFF_STAGE).odb $$(FLOW_COMMON) flow/handoff.tcl
	$(call handoff_view,lef,slow)

$(HANDOFF_BASE).v: $$(FLOW_DIR)/$(HANDOFF_STAGE).odb $$(FLOW_COMMON) flow/handoff.tcl
	$(call handoff_view,netlist,slow)

$(HANDOFF_BASE).sdc: $$(FLOW_DIR)/$(HANDOFF_STAGE).odb $$(FLOW_DIR)/$(HANDOFF_STAGE).spef $$(FLOW_CONSTRAINTS) \
  $$(FLOW_COMMON) flow/handoff.tcl
	$(call handoff_view,sdc,slow)

# one corner a tool run, or the fast model takes the slow clock latencies
$(HANDOFF_BASE)_%.lib: $$(FLOW_DIR)/$(HANDOFF_STAGE).odb $$(FLOW_DIR)/$(HANDOFF_STAGE).spef $$(FLOW_CONSTRAINTS) \
  $$(FLOW_COMMON) flow/handoff.tcl
	$(call handoff_view,lib,$*)

$(HANDOFF_BASE).gds: $$(FLOW_DIR)/7_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BASE).spef: $$(FLOW_DIR)/$(HANDOFF_STAGE).spef
	@mkdir -p $(@D)
	cp $< $@

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ -s $$view ]; then ls -l $$view; else echo "$$view is missing or empty"; status=1; fi; \
	done; \
	exit $$status
