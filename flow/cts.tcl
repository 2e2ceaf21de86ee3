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
read_db $::env(RESULTS_DIR)/4_place.odb
read_constraints $::env(SDC)
check_endpoints
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/supplies.tcl
keep_wrapped_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# clock roots beside their pads
foreach {mux pad} $clock_roots {
  set inst [$block findInst $mux.u_cell]
  set pad_box [[$block findInst $pad.u_cell] getBBox]
  set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set inset [expr {round($clock_root_inset * $dbu)}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset - $width))}]
  set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset - $height))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  join_region $inst

  # cells between the pad and the mux (the duty-cycle restorer of tx_clk) join the mux
  set net [[$inst findITerm $clock_mux_input] getNet]
  while {1} {
    set driver [lindex [driver_of $net] 0]
    if {$driver eq "NULL" || [[$driver getMaster] isPad]} {
      break
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    join_region $driver
    set net [clock_input_net $driver]
  }
}
detailed_placement
foreach {mux pad} $clock_roots {
  set box [[$block findInst $mux.u_cell] getBBox]
  set pad_box [[$block findInst $pad.u_cell] getBBox]
  set distance [expr {(abs([$box xMin] + [$box xMax] - [$pad_box xMin] - [$pad_box xMax])
    + abs([$box yMin] + [$box yMax] - [$pad_box yMin] - [$pad_box yMax])) / 2.0 / $dbu}]
  puts [format "clock root %s at %.1f %.1f, %.0f um from %s" $mux \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $distance $pad]
}

# sinks held off the tree
# The SRAM clock pins and the pins of the shallow branches are taken off
# before the tree is built and hung on their own taps after it, because the
# tree builder balances every sink it sees. The test clock inputs of the
# domain muxes are taken off too, so that each domain's tree is traced from
# its own pad and not merged into the dev_clk tree.
set sram_sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    foreach name $sram_clock_pins {
      lappend sram_sinks [detach_pin [$inst findITerm $name]]
    }
  }
}
array unset shallow_sinks
foreach {mux patterns} $shallow_branches {
  set shallow_sinks($mux) {}
  set root_net [[[$block findInst $mux.u_cell] findITerm X] getNet]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        lappend shallow_sinks($mux) [detach_pin $iterm]
        break
      }
    }
  }
  if {[llength $shallow_sinks($mux)] == 0} {
    error "no sink of $mux matches $patterns"
  }
}
set test_inputs {}
set pad_nets {}
foreach {mux pad} $clock_roots {
  set inst [$block findInst $mux.u_cell]
  # every net from the pad to the mux, through the duty-cycle restorer of tx_clk
  set net [[$inst findITerm $clock_mux_input] getNet]
  while {1} {
    lappend pad_nets [$net getName]
    set driver [lindex [driver_of $net] 0]
    if {$driver eq "NULL" || [[$driver getMaster] isPad]} {
      break
    }
    set net [clock_input_net $driver]
  }
  if {$mux ne $core_clock_root} {
    lappend test_inputs [detach_pin [$inst findITerm $clock_mux_test_input]]
  }
}

# register trees
# The pad nets are left out, so that each tree starts at its mux.
estimate_parasitics -placement
set_cts_config -skip_nets $pad_nets
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -sink_clustering_size $clock_leaf_size -buf_list $clock_buffers \
  -root_buf $clock_root_buffer -apply_ndr none {*}$tree_options

# trunk rule
# Long nets near the root of the core tree are routed at double width and
# spacing, to keep their resistance and coupling down.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets 0
set core_root_name [$block findInst $core_clock_root.u_cell]
foreach net [$block getNets] {
  set driver [lindex [driver_of $net] 0]
  if {$driver eq "NULL" || !([string match clkbuf_* [$driver getName]] || $driver eq $core_root_name)} {
    continue
  }
  if {[net_span $net] < $clock_trunk_length} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_nets
}
puts "clock trunk rule on $trunk_nets nets"

# shallow branches
foreach {mux patterns} $shallow_branches {
  set root_net [[[$block findInst $mux.u_cell] findITerm X] getNet]
  if {[info exists shallow_delay_stages($mux)]} {
    lassign [iterm_centre [[$block findInst $mux.u_cell] findITerm X]] x y
    for {set stage 0} {$stage < $shallow_delay_stages($mux)} {incr stage} {
      lassign [add_clock_buffer [string range $mux 2 end]_shallow_delay_$stage $test_clock_delay_buffer \
        $x $y $root_net] buffer root_net
    }
  }
  set built [build_branch $root_net $shallow_sinks($mux) [string range $mux 2 end]_shallow]
  puts "shallow branch of $mux: [llength $shallow_sinks($mux)] pins under $built buffers"
}

# test clock inputs
# Each far domain mux gets its own buffer beside the dev_clk pad, which
# keeps the test wires off the functional core clock.
foreach iterm $test_inputs {
  reattach_pin $iterm
}
set core_root [$block findInst $core_clock_root.u_cell]
set core_pad_net [[$core_root findITerm $clock_mux_input] getNet]
set root_box [$core_root getBBox]
set index 0
foreach iterm $test_inputs {
  set_dont_touch_pin $iterm 0
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [list [iterm_name $iterm]] \
    -location [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]] \
    -buffer_name test_clock_$index -net_name test_clock_$index]
  set mux [lindex [split [lindex $iterm 0] .] 0]
  if {[info exists test_clock_delay_stages($mux)]} {
    for {set stage 0} {$stage < $test_clock_delay_stages($mux)} {incr stage} {
      set_dont_touch_pin $iterm 0
      insert_buffer -buffer_cell $test_clock_delay_buffer -load_pins [list [iterm_name $iterm]] \
        -buffer_name test_clock_${index}_delay_$stage -net_name test_clock_${index}_delay_$stage
      set_dont_touch_pin $iterm 1
    }
    puts "test clock input of $mux: $test_clock_delay_stages($mux) delay stages"
  }
  set_dont_touch_pin $iterm 1
  incr index
}

# repair after the tree
# The constraints are read again with propagated clocks, so that the port
# budgets follow the tree.
set ::clock_tree_built 1
read_constraints $::env(SDC)

# reset trees
# Setup repair under ideal clocks leaves long chains of buffers on the reset
# nets, which then miss recovery once the tree is built. They are removed,
# and the reset nets are buffered again for fanout and slew alone.
set chains [reset_buffers]
if {[llength $chains] > 0} {
  remove_buffers {*}$chains
}
puts "reset nets: [llength $chains] buffers removed"
estimate_parasitics -placement
repair_design
join_new_cells
detailed_placement
estimate_parasitics -placement

# early SRAM taps
# Each SRAM clock pin is fed from the tree net whose arrival, with the tap
# buffer, comes closest to the mean arrival of the registers on its pins
# less the SRAM's internal delay.
foreach pass {1 2 3 4 5 6} {
  foreach iterm $sram_sinks {
    tap_sram_clock $iterm slow
  }
  detailed_placement
  estimate_parasitics -placement
}
report_sram_taps $sram_sinks slow

# long leaves
# The placer keeps cells that belong to no region out of the regions, so a
# leaf buffer whose registers stand in an SRAM channel was set down outside
# it, up to 260 um away. Such a buffer moves to the centre of its registers
# and joins their region.
set moved_leaves 0
foreach net [$block getNets] {
  lassign [driver_of $net] driver
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [$driver getName]]} {
    continue
  }
  if {[net_span $net] <= $clock_leaf_span_limit} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} {
      lassign [iterm_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $driver setLocation $x $y
  join_region $driver
  incr moved_leaves
}
puts "long clock leaves: $moved_leaves buffers moved to their registers"
detailed_placement
estimate_parasitics -placement
keep_clock_tree

repair_setup
set cells_before_hold [list_cells]
repair_hold $hold_margin
mark_hold_buffers $cells_before_hold
global_connect
join_new_cells
detailed_placement
check_placement -verbose
check_macros
check_supplies
check_wrapped_cells

# tree timing
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
file mkdir $reports
report_cts -out_file $reports/5_cts_tree.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 -corner slow > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 -corner fast > $reports/5_cts_hold.rpt
report_stage_slack 5_cts
report_design_area

write_db $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def
