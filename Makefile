include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))
.DEFAULT_GOAL := all

FLOW_DIR := build/flow
REPORT_DIR := $(FLOW_DIR)/reports
FLOW_SDC := constraints/func.sdc
FLOW_CONSTRAINTS := $(FLOW_SDC) constraints/margins.sdc constraints/pads.sdc
FLOW_COMMON := flow/settings.tcl flow/checks.tcl flow/supplies.tcl
OPENROAD ?= openroad

CTS_ARGS ?=

FLOW_ENV = NETLIST=$(FLOW_DIR)/1_synth.v SDC=$(FLOW_SDC) \
  RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(REPORT_DIR) CTS_ARGS="$(CTS_ARGS)"

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route eco gds clock-report hold-share check-floorplan check-routed layout-image FORCE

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
	$(call stamp,$< $(FLOW_CONSTRAINTS) $(FLOW_COMMON) flow/place.tcl flow/regions.tcl flow/spares.tcl $(wildcard flow/scan_stitch.tcl),$(PNR))

$(FLOW_DIR)/4_place.odb $(FLOW_DIR)/4_place.def &: $(FLOW_DIR)/4_place.stamp
	$(call run_stage,4_place,place)

place: $(FLOW_DIR)/4_place.odb

# clock trees, early SRAM taps and repair
$(FLOW_DIR)/5_cts.stamp: $(FLOW_DIR)/4_place.odb FORCE
	$(call stamp,$< $(FLOW_CONSTRAINTS) $(FLOW_COMMON) flow/cts.tcl flow/clock_branches.tcl,$(PNR) $(CTS_ARGS))

$(FLOW_DIR)/5_cts.odb $(FLOW_DIR)/5_cts.def &: $(FLOW_DIR)/5_cts.stamp
	$(call run_stage,5_cts,cts)

cts: $(FLOW_DIR)/5_cts.odb

# global route, hold on global routes, antennas, detailed route and fill
$(FLOW_DIR)/6_route.stamp: $(FLOW_DIR)/5_cts.odb FORCE
	$(call stamp,$< $(FLOW_CONSTRAINTS) constraints/shift.sdc constraints/capture.sdc constraints/test.sdc $(FLOW_COMMON) flow/route.tcl flow/clock_branches.tcl,$(PNR))

$(FLOW_DIR)/6_route.odb $(FLOW_DIR)/6_route.def $(FLOW_DIR)/6_route.spef &: $(FLOW_DIR)/6_route.stamp
	$(call run_stage,6_route,route)

route: $(FLOW_DIR)/6_route.odb

# ECO on the routed database: limits and hold in every mode on extracted wires
$(FLOW_DIR)/6_eco.stamp: $(FLOW_DIR)/6_route.odb FORCE
	$(call stamp,$< $(FLOW_CONSTRAINTS) constraints/shift.sdc constraints/capture.sdc constraints/test.sdc $(FLOW_COMMON) flow/eco.tcl flow/clock_branches.tcl scripts/corner_spef.py,$(PNR))

$(FLOW_DIR)/6_eco.odb $(FLOW_DIR)/6_eco.def $(FLOW_DIR)/6_eco.spef $(FLOW_DIR)/6_eco_slow.spef \
  $(FLOW_DIR)/6_eco_fast.spef &: $(FLOW_DIR)/6_eco.stamp
	$(call run_stage,6_eco,eco)

eco: $(FLOW_DIR)/6_eco.odb

# GDS: the routed DEF merged with the layouts of the cells, pads, bond pads
# and SRAMs, then the kit's seal ring and fill
# The kit's own Activ and metal fill take far too long on a die of this size
# and left the Activ and metal densities under the deck's limits, so the kit
# fills only TopMetal1 and TopMetal2 and an own fill in tiles does the rest.
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz
SRAM_NAME := RM_IHPSG13_2P_512x32_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(KIT_REF)/sg13g2_sram/lef/$(SRAM_NAME).lef
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(KIT_REF)/sg13g2_sram/gds/$(SRAM_NAME).gds

$(FLOW_DIR)/7_gds.stamp: $(FLOW_DIR)/6_eco.def FORCE
	$(call stamp,$< scripts/merge_gds.py scripts/density_fill.py,$(GDS_LEFS) $(GDS_CELLS))

$(FLOW_DIR)/7_final.gds: $(FLOW_DIR)/7_gds.stamp
	@mkdir -p $(REPORT_DIR)
	rm -f $@
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(FLOW_DIR)/6_eco.def -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_CELLS)" -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd top=$(DESIGN_TOP) \
	  -rd out=$(FLOW_DIR)/7_merged.gds > $(FLOW_DIR)/7_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/7_gds.log; exit 1; }
	die=$$(awk '$$1 == "DIEAREA" {print $$7 / 1000; exit}' $(FLOW_DIR)/6_eco.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
	  -rd input=$(FLOW_DIR)/7_merged.gds -rd output=$(FLOW_DIR)/7_sealed.gds >> $(FLOW_DIR)/7_gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/7_gds.log; exit 1; }
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(FLOW_DIR)/7_topfill.gds -rd no_activ -rd no_metal \
	  $(FLOW_DIR)/7_sealed.gds >> $(FLOW_DIR)/7_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/7_gds.log; exit 1; }
	$(KLAYOUT) -zz -r scripts/density_fill.py -rd input=$(FLOW_DIR)/7_topfill.gds \
	  -rd output=$(FLOW_DIR)/7_filled.gds >> $(FLOW_DIR)/7_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/7_gds.log; exit 1; }
	mv $(FLOW_DIR)/7_filled.gds $@
	rm -f $(FLOW_DIR)/7_merged.gds $(FLOW_DIR)/7_sealed.gds $(FLOW_DIR)/7_topfill.gds

gds: $(FLOW_DIR)/7_final.gds

# clock and hold buffer figures, by default of the routed design
# Each mode and corner is timed in a session of its own. A report without
# its closing verdict fails, as a crash or a time-out leaves none.
# Each corner reads the copy of the extraction that the ECO stage scales as
# sign-off does (capacitance times 1.12 at slow, 0.88 at fast).
CLOCK_DB ?= $(FLOW_DIR)/6_eco.odb
CLOCK_SPEF_slow ?= $(basename $(CLOCK_DB))_slow.spef
CLOCK_SPEF_fast ?= $(basename $(CLOCK_DB))_fast.spef
CLOCK_SDC_DIR ?= constraints
ROUTED_DEF ?= $(FLOW_DIR)/6_eco.def
CLOCK_MODES := func shift capture

clock-report: $(CLOCK_DB)
	@mkdir -p $(REPORT_DIR)
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in slow fast; do \
	    report=$(REPORT_DIR)/clock_$${mode}_$$corner.rpt; \
	    rm -f $$report; \
	    case $$corner in slow) spef=$(CLOCK_SPEF_slow) ;; fast) spef=$(CLOCK_SPEF_fast) ;; esac; \
	    test -r "$$spef" || { echo "clock report $$mode $$corner: FAIL, $$spef is missing"; status=1; continue; }; \
	    DB=$< MODE=$$mode CORNER=$$corner SDC=$(CLOCK_SDC_DIR)/$$mode.sdc SPEF=$$spef \
	      $(PNR) scripts/clock_report.tcl > $$report 2>&1 || status=1; \
	    grep -q '^clock report: pass$$' $$report || status=1; \
	    grep -q '^clock report,' $$report || tail -3 $$report; \
	    sed -n '/^clock report,/,$$p' $$report; \
	  done; \
	done; \
	exit $$status

hold-share: $(CLOCK_DB)
	@mkdir -p $(REPORT_DIR)
	@status=0; \
	DB=$< $(PNR) scripts/hold_buffer_share.tcl > $(REPORT_DIR)/hold_share.rpt 2>&1 || status=1; \
	grep -q '^hold buffer share: pass$$' $(REPORT_DIR)/hold_share.rpt || status=1; \
	sed -n '/^figure/,$$p' $(REPORT_DIR)/hold_share.rpt; \
	exit $$status

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/4_place.def
	PLACED_DEF=$< $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# the same checks on the routed design; routed wires above the highest
# signal layer fail
check-routed: $(ROUTED_DEF)
	PLACED_DEF=$< $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# layout picture of the routed design, and a picture of where the spare
# cells stand
doc/layout.png: $(FLOW_DIR)/6_eco.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=800 \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl

doc/spares.png: $(FLOW_DIR)/6_eco.def scripts/spare_image.py
	$(PYTHON) scripts/spare_image.py --def $< --out $@ --width 800 \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
	  $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(KIT_REF)/sg13g2_sram/lef/$(notdir $(SRAM_LIB_SLOW:_slow_1p08V_125C.lib=.lef))

layout-image: doc/layout.png doc/spares.png
