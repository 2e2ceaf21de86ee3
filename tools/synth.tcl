# settings from the make include
set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set stages $::env(SYNTH_STAGES)
set reports [file dirname $netlist]

# libraries
read_liberty $::env(SYNTH_CELL_LIB)
read_liberty $::env(SYNTH_SRAM_LIB)
read_liberty $::env(SYNTH_IO_LIB)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_CELL_LEF)

# pads are instantiated by their wrappers and must never be inferred
set_dont_use {sg13g2_IOPad*}

set_thread_count $::env(SYNTH_THREADS)

# register rules
# Registers keep their names and values, constant and equal ones included,
# so that the sign-off check of the netlist against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
link_design $top

# wrapped cells
# Test muxes, clock muxes, clock inverters, delay cells and clock gates are
# placed by hand in their wrappers; they must keep their cell and size.
set_dont_touch [get_cells *u_cell*]

read_sdc $::env(SYNTH_SDC)

synthesize -stages $stages

report_results
write_netlist $netlist
report_cell_usage -flat > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/checks.txt
