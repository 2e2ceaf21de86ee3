set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/clock_branches.tcl
set_thread_count $thread_count

define_corners slow fast
foreach liberty $slow_liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
read_db $::env(RESULTS_DIR)/5_cts.odb
set ::clock_tree_built 1
set_mode func
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/supplies.tcl
keep_wrapped_cells
keep_clock_tree

# test modes
# Hold in scan shift and capture is repaired together with the functional
# mode, since the test clock muxes turn every crossing into a timed path.
foreach mode $test_modes {
  read_sdc -mode $mode constraints/$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_liberty_files
  define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
}
set_scene slow
set reports $::env(REPORTS_DIR)
file mkdir $reports

# global route
# Overflow left after global routing stops the stage here, because the
# detailed router would spend its time on it in vain.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/6_route_congestion.rpt -verbose

# slew and hold on global routes
estimate_parasitics -global_routing
report_stage_slack 6_global_route
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_setup
set cells_before_hold [list_cells]
repair_hold $hold_margin
mark_hold_buffers $cells_before_hold
join_new_cells
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
check_antennas

# detailed route
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
check_wrapped_cells
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The router's patches are lost in extraction, so the layout is written first.
write_db $::env(RESULTS_DIR)/6_route.odb
write_def $::env(RESULTS_DIR)/6_route.def

# routed timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_route.spef
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 -corner slow > $reports/6_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 -corner fast > $reports/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route_limits.rpt
report_stage_slack 6_route
report_design_area
