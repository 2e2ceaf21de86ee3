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
read_db $::env(RESULTS_DIR)/6_route.odb
set ::clock_tree_built 1
set_mode func
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/supplies.tcl
keep_wrapped_cells
keep_clock_tree
set reports $::env(REPORTS_DIR)
file mkdir $reports

# routed timing and limits
# Sign-off times the slow corner on its extraction's capacitance times 1.12
# and the fast corner times 0.88, which moves clock arrivals between leaves
# at fast by more than the hold margin, so the repair reads the same.
proc read_corner_spefs {spef} {
  set script [file join $::flow_dir .. scripts corner_spef.py]
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set copy [file rootname $spef]_$corner.spef
    exec python3 $script --scale $scale $spef $copy
    read_spef -corner $corner $copy
  }
}
read_corner_spefs $::env(RESULTS_DIR)/6_route.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_limits_before.rpt
report_stage_slack 6_eco_before

# repair
# Drivers of nets that break a slew or load limit on the extracted wires
# take the next larger size of their cell, which moves no other cell by
# more than legalization does. A new buffer would stand wherever rows are
# free, which near the SRAM pin edges is far from its net. Setup and hold
# are repaired again on the extracted wires, in the functional mode.
# The rerouted nets of one round can break a limit in turn, so a second
# round checks the extracted wires again.
set block [ord::get_db_block]
foreach round {1 2} {
  if {$round > 1} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/6_eco_round.spef
    read_corner_spefs $::env(RESULTS_DIR)/6_eco_round.spef
  }
  array unset location
  foreach inst [$block getInsts] {
    set location([$inst getName]) "[$inst getLocation] [[$inst getMaster] getName]"
  }
  remove_fillers
  global_route -start_incremental
  set report [file join $reports 6_eco_limit_pins.rpt]
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report]
  set drivers {}
  foreach line [split [read $stream] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst ne "NULL" && ![$inst isDoNotTouch] && [[$inst getMaster] isCore]} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  close $stream

  # Sign-off extracts the slow corner with about 10% more resistance and
  # capacitance than the flow, so SRAM inputs are held to their slew limit
  # with a margin.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq ""} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] <= $sram_pin_slew_limit * (1.0 - $eco_slew_margin / 100.0)} {
        continue
      }
      lassign [driver_of [$iterm getNet]] driver
      if {$driver ne "NULL" && ![$driver isDoNotTouch] && [[$driver getMaster] isCore]} {
        dict set drivers [$driver getName] $driver
      }
    }
  }

  # A buffer that drives an SRAM pin alone is moved beside that pin, into the
  # pin's channel, so that its long wire is driven by the stronger cell ahead.
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved 0
  foreach inst [dict values $drivers] {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getType] ne "BLOCK"} {
      continue
    }
    set sram_box [[[lindex $loads 0] getInst] getBBox]
    lassign [iterm_centre [lindex $loads 0]] pin_x pin_y
    set offset [expr {round($sram_pin_halo * $dbu) + 2 * $row_height}]
    if {abs($pin_y - [$sram_box yMin]) < abs($pin_y - [$sram_box yMax])} {
      set y [expr {[$sram_box yMin] - $offset}]
    } else {
      set y [expr {[$sram_box yMax] + $offset}]
    }
    $inst setLocation $pin_x $y
    $inst setPlacementStatus PLACED
    join_region $inst
    dict unset drivers [$inst getName]
    incr moved
  }
  puts "eco round $round: $moved buffers moved beside the SRAM pins they drive"

  set resized 0
  foreach inst [dict values $drivers] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} {
      continue
    }
    foreach larger {2 4 8 16} {
      if {$larger > $drive && [set bigger [[ord::get_db] findMaster $stem$larger]] ne "NULL"} {
        $inst swapMaster $bigger
        $inst setPlacementStatus PLACED
        incr resized
        break
      }
    }
  }
  puts "eco round $round: [dict size $drivers] drivers of nets over a limit, $resized made larger"

  # Nets whose driver has no larger size (sg13g2_a22oi_1, say) are buffered.
  # Sign-off's extraction reads up to about 11% more slew and load than the
  # flow's, so the margin is that of the SRAM inputs.
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_setup
  set cells_before_hold [list_cells]
  repair_hold $hold_margin
  mark_hold_buffers $cells_before_hold
  join_new_cells 0
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists location($name)] && $location($name) eq "[$inst getLocation] [[$inst getMaster] getName]"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $round: [dict size $touched] nets routed again"
  global_route -end_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_connect
  detailed_route -output_drc $reports/6_eco_drc_$round.rpt -verbose 1
}

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
check_wrapped_cells
check_antennas
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/6_eco.odb
write_def $::env(RESULTS_DIR)/6_eco.def

# routed timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_corner_spefs $::env(RESULTS_DIR)/6_eco.spef
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 -corner slow > $reports/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 -corner fast > $reports/6_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_limits.rpt
report_stage_slack 6_eco
report_design_area
