set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $design_name
read_constraints $::env(SDC)
check_endpoints

source $flow_dir/supplies.tcl
source $flow_dir/pad_ring.tcl
source $flow_dir/macros.tcl
source $flow_dir/scan_swap.tcl
global_connect
check_supplies

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
