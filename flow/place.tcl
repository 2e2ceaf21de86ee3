set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $::env(RESULTS_DIR)/3_pdn.odb
read_constraints $::env(SDC)
check_endpoints
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/supplies.tcl

# pad nets and wrapped cells
# The nets between the ports and the pad cells stay as they are, because
# the pad drives the board load directly. Cells placed by hand in their
# wrappers (pads, clock muxes, clock gates, test muxes and the receive and
# transmit delay cells) keep their cell and size, so repair must neither
# resize nor remove them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}
array unset wrapped_master
foreach inst [$block getInsts] {
  if {[string match $wrapped_cell_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
    set wrapped_master([$inst getName]) [[$inst getMaster] getName]
  }
}
puts "placement: [array size wrapped_master] wrapped cells kept as they are"

# regions and global placement
# The transmit pins are timed against tx_clk_fwd, which has no latency
# before the tree, so their paths are set aside here as in repair, or the
# timing-driven placer buffers the nets from the test muxes to the pads.
source $flow_dir/regions.tcl
set masked_ports [get_ports $repair_masked_ports]
set_false_path -to $masked_ports
global_placement -timing_driven -density $place_density -random_seed $place_seed \
  -pad_left 1 -pad_right 1

# scan chains
if {[file exists $flow_dir/scan_stitch.tcl]} {
  source $flow_dir/scan_stitch.tcl
  global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1
}
unset_path_exceptions -to $masked_ports

# repair and legalize
estimate_parasitics -placement
repair_design
join_new_cells
detailed_placement
# Setup repair under ideal clocks also pads a few hold misses at the SRAM
# write data pins, which the clock tree stage revisits.
estimate_parasitics -placement
repair_setup
global_connect
join_new_cells
detailed_placement
check_placement -verbose
check_macros
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach name [array names wrapped_master] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $wrapped_master($name)} {
    error "wrapped cell $name was changed by placement"
  }
}

# spare cells, placed before the clock trees
source $flow_dir/spares.tcl

# placed timing
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $reports/4_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_limits.rpt
report_checks -path_delay max -digits 3
report_tns -digits 3
report_design_area

# Output ports on a forwarded clock (a generated clock on an output port)
# are timed against that clock at its pin, which has no latency until the
# tree is built, so their slack is listed apart from the inner paths.
set forwarded {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    if {[$clock is_generated] && [$source is_top_level_port]} {
      lappend forwarded [get_name $clock]
    }
  }
}
set inner_wns 1e9
set summary [open $reports/4_place_slack.rpt w]
puts $summary [format "%-14s %9s  %s" group "slack ns" endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  set group [$path_end path_group_name]
  set slack [expr {[$path_end slack] * 1e9}]
  puts $summary [format "%-14s %9.3f  %s" $group $slack [get_full_name [$path_end endpoint]]]
  if {$group ni $forwarded} {
    set inner_wns [expr {min($inner_wns, $slack)}]
  }
}
close $summary
set summary [open $reports/4_place_slack.rpt]
puts [read $summary]
close $summary
set forwarded_tns 0.0
foreach group $forwarded {
  foreach path_end [find_timing_paths -path_delay max -path_group $group -group_path_count 1000 \
      -endpoint_path_count 1] {
    set forwarded_tns [expr {$forwarded_tns + min(0.0, [$path_end slack] * 1e9)}]
  }
}
set total_tns [sta::total_negative_slack -max]
puts [format "placed WNS %.3f ns, TNS %.3f ns at %s over inner paths, limit %.2f ns: %s" $inner_wns \
  [expr {$total_tns - $forwarded_tns}] $slow_corner $wns_limit [expr {$inner_wns >= $wns_limit ? "met" : "missed"}]]
puts [format "placed WNS %.3f ns, TNS %.3f ns over all paths, with the outputs on %s before the tree" \
  [sta::worst_slack -max] $total_tns [join $forwarded {, }]]

write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
