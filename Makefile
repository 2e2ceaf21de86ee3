include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))
.DEFAULT_GOAL := all

FLOW_DIR := build/flow
REPORT_DIR := $(FLOW_DIR)/reports
FLOW_SDC := constraints/func.sdc
FLOW_CONSTRAINTS := $(FLOW_SDC) constraints/margins.sdc constraints/pads.sdc
FLOW_COMMON := flow/settings.tcl flow/checks.tcl flow/supplies.tcl
OPENROAD ?= openroad

FLOW_ENV = NETLIST=$(FLOW_DIR)/1_synth.v SDC=$(FLOW_SDC) \
  RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(REPORT_DIR)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place check-floorplan layout-image FORCE

all: place check-floorplan

# content stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage runs again on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(REPORT_DIR)
	rm -f $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def
	$(FLOW_ENV) $(PNR) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { tail -40 $(FLOW_DIR)/$(1).log; exit 1; }
endef

# synthesis
$(FLOW_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(DESIGN_PARAMETERS))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	$(MAKE) --always-make $(SYNTH_NETLIST)
	cp $(SYNTH_NETLIST) $@

synth: $(FLOW_DIR)/1_synth.v

# floorplan, pad ring, macros and scan flops
$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$< $(FLOW_CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl flow/pad_ring.tcl \
	  flow/macros.tcl flow/scan_swap.tcl,$(PNR))

$(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/2_floorplan.def &: $(FLOW_DIR)/2_floorplan.stamp
	$(call run_stage,2_floorplan,floorplan)

floorplan: $(FLOW_DIR)/2_floorplan.odb

# power grid
$(FLOW_DIR)/3_pdn.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/pdn.tcl,$(PNR))

$(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/3_pdn.def &: $(FLOW_DIR)/3_pdn.stamp
	$(call run_stage,3_pdn,pdn)

pdn: $(FLOW_DIR)/3_pdn.odb

# global and detailed placement
$(FLOW_DIR)/4_place.stamp: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call stamp,$< $(FLOW_CONSTRAINTS) $(FLOW_COMMON) flow/place.tcl flow/regions.tcl $(wildcard flow/scan_stitch.tcl),$(PNR))

$(FLOW_DIR)/4_place.odb $(FLOW_DIR)/4_place.def &: $(FLOW_DIR)/4_place.stamp
	$(call run_stage,4_place,place)

place: $(FLOW_DIR)/4_place.odb

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/4_place.def
	PLACED_DEF=$< $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# layout picture
doc/layout.png: $(FLOW_DIR)/4_place.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=800 \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl

layout-image: doc/layout.png
