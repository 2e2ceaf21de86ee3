SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

TOOL_THREADS ?= 8

# kit views
PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
IO_LIB_SLOW := $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# design
DESIGN_TOP := granite_xbar
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
RTL_FILES ?= $(or $(DESIGN_FILES),rtl/granite_pkg.sv $(filter-out rtl/granite_pkg.sv,$(sort $(wildcard rtl/*.sv))))
DESIGN_PARAMETERS ?=

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_STAGES ?= $(SYNTH_DIR)/stages
SYNTH_SDC ?= constraints/func.sdc
SYNTH_CONSTRAINTS := $(SYNTH_SDC) constraints/margins.sdc constraints/pads.sdc

SYNTH_RUN = mkdir -p $(dir $(SYNTH_NETLIST)) && \
  SYNTH_TOP=$(DESIGN_TOP) SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_STAGES=$(SYNTH_STAGES) \
  SYNTH_CELL_LIB=$(CELL_LIB_SLOW) SYNTH_SRAM_LIB=$(SRAM_LIB_SLOW) SYNTH_IO_LIB=$(IO_LIB_SLOW) \
  SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_THREADS=$(TOOL_THREADS) \
  SYNTH_PARAMETERS="$(DESIGN_PARAMETERS)" SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
  $(SYNTH_TOOL) tools/synth.tcl > $(dir $(SYNTH_NETLIST))synth.log 2>&1 || { tail -40 $(dir $(SYNTH_NETLIST))synth.log; exit 1; }

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_CONSTRAINTS) tools/synth.tcl tools/tools.mk
	$(SYNTH_RUN)

# place and route, with OpenROAD's command line
PNR = $(PNR_TOOL) -no_init -no_splash -exit -threads $(TOOL_THREADS)

# The tree builder trades skew for setup slack unless a bound is given.
CTS_ARGS := -max_skew 0.1

# simulation
SIM = $(SIM_TOOL) sim

# gate-level netlist without delays or timing checks; the SRAM model raises
# false hold warnings at zero delay
SIM_GATES = $(SIM) -nospecify --top $(1) -f $(2)

# equivalence of the synthesized netlist with the RTL
# The checker refuses paths through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_BUDGET_S ?= 1800
EQUIV_LIBS := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(IO_LIB_SLOW)
empty :=
space := $(empty) $(empty)
comma := ,

EQUIV_NETLIST ?= $(SYNTH_NETLIST)

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -G ,$(DESIGN_PARAMETERS)) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(EQUIV_LIBS))|" \
	  -e 's|@THREADS@|$(TOOL_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml

.PHONY: equiv

# the including makefile chooses its own default goal
.DEFAULT_GOAL :=

# four-state simulation of RTL and a testbench, with the kit's cell models:
# $(call SIM_RTL,TOP,FILES)
SIM_RTL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
SIM_RTL = $(SIM) --timescale 1ns/1ps -nospecify $(addprefix -v ,$(SIM_RTL_MODELS)) $(2) --top $(1)

# the bench under the pin-trace top, one thread a run, for a script that
# appends the sources and plusargs
SIM_TRACE = $(SIM) --timescale 1ns/1ps -nospecify $(addprefix -v ,$(SIM_RTL_MODELS)) --threads 1 --top survivor_trace
# one instance in two states from a random start, for a register that no
# reset sets; the script fills in {seed} and {scope}
SIM_TRACE_RANDOM_START = --two-state=random:{seed} --two-state-scope survivor_trace.{scope}

# the bench on a gate-level netlist: $(call SIM_GATES_BENCH,TOP,FILE_LIST)
# The netlist and bench set no time unit, so the RTL runs' unit is given.
# Without it no lane of the bench carried data.
SIM_GATES_BENCH = $(SIM) --timescale 1ns/1ps -nospecify --threads $(TOOL_THREADS) --top $(1) -f $(2)
