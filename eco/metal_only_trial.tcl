set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/clock_branches.tcl

proc trial_fail {message} {
  puts "metal-only trial: FAIL, $message"
  exit 1
}
proc trial_input {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    trial_fail "$variable is not set"
  }
  set path [file normalize $::env($variable)]
  if {![file exists $path]} {
    trial_fail "$variable names $path, which does not exist"
  }
  return $path
}
foreach variable {RESULTS_DIR REPORTS_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    trial_fail "$variable is not set"
  }
}
set start_db [trial_input START_DB]
set start_spef [trial_input START_SPEF]
set start_spef_slow [trial_input START_SPEF_SLOW]
set start_spef_fast [trial_input START_SPEF_FAST]
set sdc_file [trial_input SDC]
set shift_sdc_file [trial_input SHIFT_SDC]
set chain_report [trial_input SCAN_CHAIN_REPORT]
set results [file normalize $::env(RESULTS_DIR)]
set reports [file normalize $::env(REPORTS_DIR)]
file mkdir $results $reports
set trial_db $results/metal_only_trial.odb
set trial_spef $results/metal_only_trial.spef
foreach path [list $trial_db $trial_spef] {
  if {$path in [list $start_db $start_spef]} {
    trial_fail "$path would overwrite the start database"
  }
}

# The constraints source their parts by a path from the folder that holds
# constraints/, so they are read from there.
proc read_project_sdc {sdc_file args} {
  set here [pwd]
  cd [file dirname [file dirname $sdc_file]]
  set failed [catch {{*}$args $sdc_file} message]
  cd $here
  if {$failed} {
    trial_fail "constraints $sdc_file: $message"
  }
}

define_corners slow fast
foreach liberty $slow_liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
read_db $start_db
set ::clock_tree_built 1
# both modes are timed, so the functional constraints go under their mode
# before the shift constraints are read
set_mode func
read_project_sdc $sdc_file read_constraints
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/supplies.tcl
keep_wrapped_cells
keep_clock_tree
read_spef -corner slow $start_spef_slow
read_spef -corner fast $start_spef_fast

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# the trial's change: tx_select[8] buffered on a long net and xored with
# tx_fault_active[0] into a spare flop joined to chain 1
set far_register  u_core.u_remap.tx_select\[8\]
set near_register u_core.u_remap.tx_fault_active\[0\]
set buf_master  sg13g2_buf_2
set xor_master  sg13g2_xor2_1
set flop_master sg13g2_sdfrbpq_1
set fanout_limit 8
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

# registers carry a suffix of synthesis after their RTL name
proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    trial_fail "register $name: [llength $found] flops found"
  }
  return [lindex $found 0]
}
proc must_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    trial_fail "no cell $name"
  }
  return $inst
}
proc must_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    trial_fail "no net $name"
  }
  return $net
}
proc input_loads {net} {
  set n 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr n
    }
  }
  return $n
}
# clock source of a net, traced through buffers, gates and muxes to a pad;
# the clock gates passed are added to the list named by gates_name
proc clock_pad {net {gates_name ""}} {
  if {$gates_name ne ""} {
    upvar $gates_name gates
  }
  for {set level 0} {$level < 60} {incr level} {
    lassign [driver_of $net] inst
    if {$inst eq "NULL"} {
      return "?"
    }
    if {[[$inst getMaster] isPad]} {
      regsub {^u_pad_} [lindex [split [$inst getName] .] 0] {} pad
      return $pad
    }
    if {[[$inst getMaster] getName] in $::clock_gate_masters} {
      lappend gates [$inst getName]
    }
    set next ""
    foreach pin {CLK A A0} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return "?"
    }
    set net $next
  }
  return "?"
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {inst other} {
  lassign [centre $inst] x0 y0
  lassign [centre $other] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}
# A spare is unused while every input is on a spare tie net and every
# output is open.
proc spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
      return 0
    }
  }
  return 1
}
proc nearest_spare {master near taken} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
        || [$inst getName] in $taken || ![spare_unused $inst]} {
      continue
    }
    set d [distance $inst $near]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    trial_fail "no unused spare $master"
  }
  return $best
}

set far [find_register $far_register]
set near [find_register $near_register]
set buf [nearest_spare $buf_master $far {}]
set xor [nearest_spare $xor_master $near {}]
set flop [nearest_spare $flop_master $xor {}]
set buf_name [$buf getName]
set xor_name [$xor getName]
set flop_name [$flop getName]

# the chain pair: the consecutive pair of chain 1 in the core domain nearest
# the spare flop, whose first Q drives the second's SCD directly (no lockup
# latch between), both on core_clk, and not a synchronizer pair
set stream [open $chain_report]
set chain_place [dict create]
set chain_one [dict create]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> chain place domain name]} {
    dict set chain_place $name [list $chain $place $domain]
    if {$chain == 1} {
      dict set chain_one $place [list $domain $name]
    }
  }
}
close $stream
if {[dict size $chain_one] == 0} {
  trial_fail "$chain_report lists no flop of chain 1"
}
set first ""
set pair_distance 0
dict for {place entry} $chain_one {
  set next [expr {$place + 1}]
  if {![dict exists $chain_one $next]} {
    continue
  }
  lassign $entry d1 n1
  lassign [dict get $chain_one $next] d2 n2
  if {$d1 ne "core" || $d2 ne "core"} {
    continue
  }
  set i1 [[ord::get_db_block] findInst $n1]
  set i2 [[ord::get_db_block] findInst $n2]
  if {$i1 eq "NULL" || $i2 eq "NULL" || [$i1 findITerm Q] eq "NULL" || [$i2 findITerm SCD] eq "NULL"} {
    continue
  }
  set q [[$i1 findITerm Q] getNet]
  if {$q eq "NULL" || [[$i2 findITerm SCD] getNet] ne $q || [[$i2 findITerm D] getNet] eq $q} {
    continue
  }
  set d [distance $i2 $flop]
  if {$first eq "" || $d < $pair_distance} {
    set first $i1
    set second $i2
    set pair_distance $d
  }
}
if {$first eq ""} {
  trial_fail "no consecutive pair of core flops joined directly in chain 1"
}
set first_q [[$first findITerm Q] getNet]
lassign [dict get $chain_place [$first getName]] c1 p1 d1
lassign [dict get $chain_place [$second getName]] c2 p2 d2
foreach inst [list $first $second] {
  set pad [clock_pad [[$inst findITerm CLK] getNet]]
  if {$pad ne "dev_clk"} {
    trial_fail "[$inst getName] clock comes from $pad"
  }
}
puts "chain 1: places $p1 and $p2 ([$first getName] -> [$second getName]), domain core"

# nets with room for one more load, nearest the spare flop: an ungated
# core_clk leaf, a reset net of core_clk flops alone and a scan_en net
set candidates [dict create clock {} reset {} scan_enable {}]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [string match spare_* [$net getName]]} {
    continue
  }
  set kind ""
  set nearest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    switch -- [[$iterm getMTerm] getName] {
      CLK { set kind clock }
      RESET_B { set kind reset }
      SCE { set kind scan_enable }
      default { continue }
    }
    set d [distance [$iterm getInst] $flop]
    if {$nearest eq "" || $d < $nearest} {
      set nearest $d
    }
  }
  if {$kind eq "" || [input_loads $net] >= $fanout_limit} {
    continue
  }
  dict lappend candidates $kind [list $nearest $net]
}
proc first_fit {rows test} {
  foreach row [lsort -integer -index 0 $rows] {
    set net [lindex $row 1]
    if {[{*}$test $net]} {
      return $net
    }
  }
  return ""
}
proc ungated_core_leaf {net} {
  set gates {}
  return [expr {[clock_pad $net gates] eq "dev_clk" && [llength $gates] == 0}]
}
proc core_reset {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
      set clock [[$iterm getInst] findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [clock_pad [$clock getNet]] ne "dev_clk"} {
        return 0
      }
    }
  }
  return 1
}
proc any_net {net} {
  return 1
}
set leaf [first_fit [dict get $candidates clock] ungated_core_leaf]
set reset [first_fit [dict get $candidates reset] core_reset]
set sce [first_fit [dict get $candidates scan_enable] any_net]
foreach {kind net} [list "ungated core_clk leaf" $leaf "core_clk reset net" $reset "scan_en net" $sce] {
  if {$net eq ""} {
    trial_fail "no $kind with room for one more load"
  }
}
set leaf_name [$leaf getName]
set reset_name [$reset getName]
set sce_name [$sce getName]
puts "spares: $buf_name by $far_register, $xor_name by $near_register, $flop_name by $xor_name"

set leaf_sinks_before [input_loads $leaf]
lassign [driver_of $leaf] leaf_buffer
set reset_loads_before [input_loads $reset]
set sce_loads_before [input_loads $sce]
puts "clock leaf $leaf_name: $leaf_sinks_before sinks, driven by [$leaf_buffer getName]; tree source [clock_pad $leaf]"
puts "reset net $reset_name: $reset_loads_before loads; scan_en net $sce_name: $sce_loads_before loads"

# clock arrival at the leaf's sinks before, on the start SPEF (the
# property is in ns)
set leaf_sink_pins {}
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} {
    lappend leaf_sink_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
proc clock_arrivals {pins} {
  set rows {}
  foreach name $pins {
    set pin [get_pins $name]
    lappend rows [list $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $rows
}
set arrival_before [clock_arrivals $leaf_sink_pins]

# start state of every cell
set start_count [llength [$block getInsts]]
array unset start_state
foreach inst [$block getInsts] {
  set start_state([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
puts "start: $start_count cells"

# 1. every cell locked
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}

# 2. the fix, between the incremental global route calls
# Each freed input leaves its tie net, whose dont_touch is cleared and set
# again; the nets whose pins changed lose their wires.
global_route -start_incremental
set touched [dict create]
set cut_ties [dict create]
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set keep_inst [$inst isDoNotTouch]
  set old [$iterm getNet]
  set nets [list $net]
  if {$old ne "NULL"} {
    lappend nets $old
    dict set ::touched [$old getName] $old
    if {[string match spare_*_tie_* [$old getName]]} {
      dict set ::cut_ties [$old getName] [$old isDoNotTouch]
    }
  }
  dict set ::touched [$net getName] $net
  set keep_nets {}
  foreach n $nets {
    lappend keep_nets [$n isDoNotTouch]
    $n setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $keep_inst
  foreach n $nets k $keep_nets {
    $n setDoNotTouch $k
  }
  puts "  [$inst getName]/[[$iterm getMTerm] getName]: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    trial_fail "net $name could not be made"
  }
  return $net
}
set far_q [[$far findITerm Q] getNet]
set near_q [[$near findITerm Q] getNet]
set long [new_net trial_long]
set observe [new_net trial_observe]
set scan_out [new_net trial_scan]
move_pin [$buf findITerm A] $far_q
move_pin [$buf findITerm X] $long
move_pin [$xor findITerm A] $long
move_pin [$xor findITerm B] $near_q
move_pin [$xor findITerm X] $observe
move_pin [$flop findITerm D] $observe
move_pin [$flop findITerm CLK] $leaf
move_pin [$flop findITerm RESET_B] $reset
move_pin [$flop findITerm SCE] $sce
move_pin [$flop findITerm SCD] $first_q
move_pin [$flop findITerm Q] $scan_out
move_pin [$second findITerm SCD] $scan_out
foreach {name keep} $cut_ties {
  if {![[must_net $name] isDoNotTouch]} {
    trial_fail "tie net $name lost its dont_touch"
  }
}
puts "tie nets cut (dont_touch cleared and set again): [join [dict keys $cut_ties] {, }]"
# every freed input is connected: no input of the three spares is open or tied
foreach inst [list $buf $xor $flop] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match spare_*_tie_* [$net getName]]} {
      trial_fail "[$inst getName]/[[$iterm getMTerm] getName] is left [expr {$net eq "NULL" ? "open" : "tied"}]"
    }
  }
}
set destroyed 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "[dict size $touched] nets whose pins changed, $destroyed wires destroyed: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental
global_connect

# 3. detailed routing with the antenna repair left out, then antennas
# cured by metal bridges alone (no diode, repeater or load gate is added)
proc last_count {log pattern} {
  set found [regexp -all -inline -line $pattern $log]
  if {[llength $found] == 0} {
    return ""
  }
  return [lindex $found end]
}
utl::teeStringBegin
detailed_route -skip_antennas -output_drc $reports/metal_only_trial_drc.rpt -verbose 1
set route_log [utl::teeStringEnd]
set route_violations [last_count $route_log {Number of violations = (\d+)}]
if {$route_violations eq ""} {
  trial_fail "detailed_route gave no count of violations"
}
set cells_after_route [llength [$block getInsts]]
puts "detailed_route: $route_violations violations, $cells_after_route cells (start $start_count)"

set antenna_before [check_antennas -verbose -report_file $reports/metal_only_trial_antenna_before.rpt]
utl::teeStringBegin
repair_antennas $antenna_cell -jumper_only
set repair_log [utl::teeStringEnd]
# the repair reports the faults that it found, and the jumpers when it
# inserted any
set repair_found [last_count $repair_log {Found (\d+) antenna violations}]
if {$repair_found eq ""} {
  trial_fail "repair_antennas gave no count of antenna violations"
}
set jumpers [last_count $repair_log {Inserted (\d+) jumpers}]
if {$jumpers eq ""} {
  if {$repair_found != 0} {
    trial_fail "repair_antennas found $repair_found antenna violations and inserted no jumper"
  }
  set jumpers 0
}
set antenna_after [check_antennas -report_file $reports/metal_only_trial_antenna_after.rpt]
set antenna_long [check_antennas -net trial_long]
puts "check_antennas: $antenna_before before the jumper repair, $antenna_after after; $jumpers jumpers;\
  $antenna_long on trial_long"
utl::teeStringBegin
detailed_route -check_only -output_drc $reports/metal_only_trial_drc_final.rpt -verbose 1
set check_log [utl::teeStringEnd]
set final_violations [last_count $check_log {Number of violations = (\d+)}]
if {$final_violations eq ""} {
  trial_fail "detailed_route -check_only gave no count of violations"
}
puts "detailed_route -check_only at the end: $final_violations violations"

# statuses back as they were, then the base-layer check: the same cells,
# each with its master, place and orientation
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_state($name)]} {
    $inst setPlacementStatus [lindex $start_state($name) 3]
  }
}

# A run with TRIAL_CASE=moved_cell moves one spare cell by one site here,
# and the check below must then fail (make metal-only-trial-case).
if {[info exists ::env(TRIAL_CASE)] && $::env(TRIAL_CASE) eq "moved_cell"} {
  set moved [nearest_spare sg13g2_inv_1 $flop {}]
  lassign [$moved getLocation] x y
  $moved setLocation [expr {$x + [[$moved getMaster] getWidth]}] $y
  puts "trial case: [$moved getName] moved by one cell width"
}

set end_count [llength [$block getInsts]]
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_state($name)]} {
    lappend changes "new cell $name ([[$inst getMaster] getName])"
    continue
  }
  lassign $start_state($name) master location orient status
  if {[[$inst getMaster] getName] ne $master} {
    lappend changes "$name master [[$inst getMaster] getName], was $master"
  }
  if {[$inst getLocation] ne $location} {
    lappend changes "$name moved to [$inst getLocation], was $location"
  }
  if {[$inst getOrient] ne $orient} {
    lappend changes "$name orientation [$inst getOrient], was $orient"
  }
}
foreach name [array names start_state] {
  if {[$block findInst $name] eq "NULL"} {
    lappend changes "cell $name removed"
  }
}
puts "base layers: $end_count cells (start $start_count), [llength $changes] changes"
if {$end_count != $start_count || [llength $changes] > 0} {
  trial_fail "the base layers changed: $end_count cells, not $start_count\n[join $changes \n]"
}
if {$antenna_after != 0} {
  trial_fail "$antenna_after antenna violations left after the jumper repair"
}
if {$final_violations != 0} {
  trial_fail "$final_violations routing violations left"
}
check_placement -verbose
write_db $trial_db

# 4. timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $trial_spef

# each corner on the extraction scaled as sign-off scales it
set scale_script [file join $flow_dir .. scripts corner_spef.py]
foreach {corner scale} {slow 1.12 fast 0.88} {
  set trial_spef_$corner [file rootname $trial_spef]_$corner.spef
  exec python3 $scale_script --scale $scale $trial_spef [set trial_spef_$corner]
  read_spef -corner $corner [set trial_spef_$corner]
}
proc worst {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    trial_fail "no $delay path at $corner for $args"
  }
  return [format %+.3f [expr {[[lindex $paths 0] slack] * 1e9}]]
}
set through_long [get_pins $buf_name/X]
report_checks -path_delay max -through $through_long -corner slow -fields {slew cap fanout} -digits 3 \
  > $reports/metal_only_trial_setup_long.rpt
report_checks -path_delay min -through $through_long -corner fast -fields {slew cap fanout} -digits 3 \
  > $reports/metal_only_trial_hold_long.rpt
report_checks -path_delay min -to [get_pins $flop_name/D] -corner fast -fields {slew cap fanout} -digits 3 \
  > $reports/metal_only_trial_hold_func.rpt
set setup_long [worst max slow -through $through_long]
set hold_long [worst min fast -through $through_long]
set hold_func [worst min fast -to [get_pins $flop_name/D]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/metal_only_trial_limits.rpt

# long net: wire length by layer
set wire [$long getWire]
if {$wire eq "NULL" || $wire eq ""} {
  trial_fail "trial_long has no wire"
}
set by_layer [dict create]
set vias [dict create]
set shapes [odb::dbWireShapeItr]
$shapes begin $wire
set shape [odb::dbShape]
while {[$shapes next $shape]} {
  if {[$shape isVia]} {
    dict incr vias [[$shape getTechVia] getName]
  } else {
    set layer [[$shape getTechLayer] getName]
    set extent [um [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]]
    dict set by_layer $layer [expr {([dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0.0) + $extent}]
  }
}
set long_length [um [$wire getLength]]
lassign [iterm_centre [$buf findITerm X]] bx by
lassign [iterm_centre [$xor findITerm A]] xx xy
set long_pins [um [expr {abs($bx - $xx) + abs($by - $xy)}]]

# clock leaf after
set leaf_sinks_after [input_loads $leaf]
set arrival_after [clock_arrivals $leaf_sink_pins]
set late_changes {}
set early_changes {}
foreach before $arrival_before after $arrival_after {
  lassign $before name max0 min0
  lassign $after name max1 min1
  lappend late_changes [expr {($max1 - $max0) * 1e3}]
  lappend early_changes [expr {($min1 - $min0) * 1e3}]
  puts [format "arrival %-50s late %.4f -> %.4f ns (%+.1f ps), early %.4f -> %.4f ns (%+.1f ps)" \
    $name $max0 $max1 [expr {($max1 - $max0) * 1e3}] $min0 $min1 [expr {($min1 - $min0) * 1e3}]]
}
set late_before [tcl::mathfunc::max {*}[lmap row $arrival_before {lindex $row 1}]]
set late_after [tcl::mathfunc::max {*}[lmap row $arrival_after {lindex $row 1}]]
set early_before [tcl::mathfunc::min {*}[lmap row $arrival_before {lindex $row 2}]]
set early_after [tcl::mathfunc::min {*}[lmap row $arrival_after {lindex $row 2}]]
lassign [lindex [clock_arrivals [list $flop_name/CLK]] 0] name spare_late spare_early
report_checks -path_delay max -to [get_pins $flop_name/D] -corner slow -format full_clock_expanded -digits 3 \
  > $reports/metal_only_trial_setup_clock.rpt

# shift mode hold of the new chain hops, on the trial's SPEF
read_spef -name trial $trial_spef_fast
read_project_sdc $shift_sdc_file read_sdc -mode shift
define_scene shift_fast -mode shift -liberty $fast_liberty_files -spef trial
report_checks -path_delay min -to [get_pins $flop_name/SCD] -scenes shift_fast -fields {slew cap fanout} \
  -digits 3 > $reports/metal_only_trial_hold_shift_in.rpt
report_checks -path_delay min -to [get_pins [$second getName]/SCD] -scenes shift_fast -fields {slew cap fanout} \
  -digits 3 > $reports/metal_only_trial_hold_shift_out.rpt
set shift_in [worst min shift_fast -to [get_pins $flop_name/SCD]]
set shift_out [worst min shift_fast -to [get_pins [$second getName]/SCD]]

set report [open $reports/metal_only_trial.rpt w]
puts $report "metal-only trial on $start_db: database $trial_db, SPEF $trial_spef"
puts $report "| figure | value |"
puts $report "|---|---|"
puts $report "| spares used; places in chain 1 | $buf_name, $xor_name, $flop_name; $p1 and $p2 |"
puts $report "| setup, slow, through the long net (tx_select\[8\] -> buf -> xor -> spare D) | $setup_long ns |"
puts $report "| hold, fast, func, worst input of the spare's D | $hold_func ns |"
puts $report "| hold, fast, through the long net | $hold_long ns |"
puts $report "| hold, shift, fast, [string map {\\ {}} [$first getName]]/Q -> $flop_name/SCD | $shift_in ns |"
puts $report "| hold, shift, fast, $flop_name/Q -> [string map {\\ {}} [$second getName]]/SCD | $shift_out ns |"
puts $report "| router violations (detailed_route -skip_antennas; -check_only at the end) | $route_violations; $final_violations |"
puts $report "| antenna violations before and after repair_antennas $antenna_cell -jumper_only | $antenna_before and\
  $antenna_after; $jumpers jumpers inserted |"
puts $report "| antenna violations on trial_long | $antenna_long |"
puts $report [format "| long net trial_long | %.1f um (wire length), pins %.1f um apart; %s; vias %s |" $long_length \
  $long_pins [join [lmap {layer length} $by_layer {format "%s %.0f um" $layer $length}] {, }] \
  [join [lmap {via n} $vias {string cat "$n $via"}] {, }]]
puts $report "| clock leaf $leaf_name | $leaf_sinks_before sinks before, $leaf_sinks_after after |"
puts $report "| reset net $reset_name; scan_en net $sce_name | $reset_loads_before -> [input_loads $reset] loads;\
  $sce_loads_before -> [input_loads $sce] loads |"
puts $report [format "| sink arrival change, start SPEF to trial SPEF | late %+.1f to %+.1f ps (%.3f -> %.3f ns);\
  early %+.1f to %+.1f ps (%.3f -> %.3f ns) |" [tcl::mathfunc::min {*}$late_changes] [tcl::mathfunc::max {*}$late_changes] \
  $late_before $late_after [tcl::mathfunc::min {*}$early_changes] [tcl::mathfunc::max {*}$early_changes] \
  $early_before $early_after]
puts $report [format "| spare flop's CLK arrival | late %.3f ns, early %.3f ns |" $spare_late $spare_early]
puts $report "| cells | $start_count before, $end_count after; 0 changed master, place or orientation |"
puts $report "paths: metal_only_trial_setup_long.rpt, metal_only_trial_hold_long.rpt, metal_only_trial_hold_func.rpt,\
  metal_only_trial_hold_shift_in.rpt, metal_only_trial_hold_shift_out.rpt"
puts $report "metal-only trial: done"
close $report
