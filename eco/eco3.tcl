set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/clock_branches.tcl
set_thread_count $thread_count

proc stage_fail {message} {
  puts "eco3: FAIL, $message"
  exit 1
}
foreach variable {START_DB START_SPEF SDC SHIFT_SDC SCAN_CHAIN_REPORT RESULTS_DIR REPORTS_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stage_fail "$variable is not set"
  }
}
foreach variable {START_DB START_SPEF SDC SHIFT_SDC SCAN_CHAIN_REPORT} {
  if {![file exists $::env($variable)]} {
    stage_fail "$variable names $::env($variable), which does not exist"
  }
}
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# The constraints source their parts by a path from the release's source
# folder, so they are read from there.
proc read_release_sdc {sdc_file args} {
  set sdc_file [file normalize $sdc_file]
  set here [pwd]
  cd [file dirname [file dirname $sdc_file]]
  set failed [catch {{*}$args $sdc_file} message]
  cd $here
  if {$failed} {
    stage_fail "constraints $sdc_file: $message"
  }
}

define_corners slow fast
foreach liberty $slow_liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
read_db $::env(START_DB)
set ::clock_tree_built 1
set_mode func
read_release_sdc $::env(SDC) read_constraints
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/supplies.tcl
keep_wrapped_cells
keep_clock_tree
foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF)
}
report_stage_slack eco3_before

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set spare_prefix spare_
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
    stage_fail "register $name: [llength $found] flops found"
  }
  return [lindex $found 0]
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stage_fail "[$inst getName]/$pin is open"
  }
  return [$iterm getNet]
}
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc iterm_label {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance_um {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [um [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# the flag register and its neighbours in the logic
set flag [find_register u_core.entry_restart]
set request [find_register u_core.u_remap.tx_restart]
set flag_q [pin_net $flag Q]
set flag_d [pin_net $flag D]
set request_q [pin_net $request Q]
puts "flag register [$flag getName]: D [$flag_d getName], Q [$flag_q getName]"

# The restart flag check is the one load of the flag that also reads the
# request. Every other load takes the written flag.
set check_gate ""
set moved_loads {}
foreach iterm [input_loads $flag_q] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    stage_fail "[iterm_label $iterm] is a register on the flag's net"
  }
  set reads_request 0
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [$other getNet] eq $request_q} {
      set reads_request 1
    }
  }
  if {$reads_request} {
    if {$check_gate ne ""} {
      stage_fail "two loads of the flag read the request: [$check_gate getName] and [$inst getName]"
    }
    set check_gate $inst
  } else {
    lappend moved_loads $iterm
  }
}
if {$check_gate eq ""} {
  stage_fail "no load of the flag reads the request"
}
if {[llength $moved_loads] != 2} {
  stage_fail "the plan moves two loads of the flag, found [llength $moved_loads]: [join [lmap i $moved_loads {iterm_label $i}] {, }]"
}
set check_out ""
foreach iterm [$check_gate getITerms] {
  if {[$iterm isOutputSignal]} {
    set check_out [$iterm getNet]
  }
}
if {$check_out eq "" || [llength [input_loads $check_out]] != 1} {
  stage_fail "the flag check [$check_gate getName] does not drive exactly one load"
}
set event_pin [lindex [input_loads $check_out] 0]
puts "flag check [$check_gate getName] ([[$check_gate getMaster] getName]) -> [iterm_label $event_pin]"
puts "loads that take the written flag: [join [lmap i $moved_loads {iterm_label $i}] {, }]"

# spares
# An unused spare has every input on a tie net of its group and its output
# open. The nearest of each kind to the register it serves is taken.
proc unused_spare {inst} {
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
set taken {}
proc nearest_spare {master near} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_prefix* [$inst getName]] && [[$inst getMaster] getName] eq $master
        && [$inst getName] ni $::taken && [unused_spare $inst]} {
      lappend candidates [list [distance_um $inst $near] [$inst getName] $inst]
    }
  }
  if {[llength $candidates] == 0} {
    stage_fail "no unused spare $master"
  }
  set inst [lindex [lsort -real -index 0 [lsort -index 1 $candidates]] 0 2]
  lappend ::taken [$inst getName]
  puts [format "spare %-20s %-18s %5.0f um from %s" [$inst getName] $master [distance_um $inst $near] [$near getName]]
  return $inst
}

# The strobe's copy stands by the strobe register and the flag's copy by
# the flag register, so that each copy's clock, reset and chain neighbours
# are those of its twin. The strobe's copy reaches the flag's copy through
# a spare buffer, since the two registers lie over 300 um apart.
set strobe [find_register u_core.u_lmfc.entry_first]
set request_copy [find_register u_core.u_remap.tx_restart_copy]
set strobe_d [pin_net $strobe D]
set request_copy_q [pin_net $request_copy Q]
set copy [nearest_spare sg13g2_sdfrbpq_1 $flag]
set strobe_copy [nearest_spare sg13g2_sdfrbpq_1 $strobe]
set strobe_buffer [nearest_spare sg13g2_buf_2 $strobe_copy]
set and_gate [nearest_spare sg13g2_and2_1 $flag]
set xor_gate [nearest_spare sg13g2_xor2_1 $flag]
set or_gate [nearest_spare sg13g2_or2_1 $flag]
set nand_gate [nearest_spare sg13g2_nand2_1 $copy]
set inverter [nearest_spare sg13g2_inv_1 $copy]
set used_spares [list $copy $strobe_copy $strobe_buffer $and_gate $xor_gate $or_gate $nand_gate $inverter]
set strobe_span [distance_um $strobe_copy $copy]
puts [format "strobe copy to flag copy: %.0f um" $strobe_span]
if {$strobe_span < 300.0} {
  stage_fail "the two copies lie [format %.0f $strobe_span] um apart, and the plan's buffer is not needed"
}

# clock, reset and scan enable of a spare flop
# A copy samples in every cycle, as its twin does, so it takes the core_clk
# leaf with no clock gate above it and fewer sinks than the fanout limit
# that lies nearest to it. Its reset net is its twin's, and so is its
# scan_en net where that has room, else the nearest scan_en net with room.
proc clock_trace {net} {
  set gates {}
  for {set level 0} {$level < 60} {incr level} {
    lassign [driver_of $net] inst
    if {$inst eq "NULL"} {
      return [list ? $gates]
    }
    if {[[$inst getMaster] isPad]} {
      regsub {^u_pad_} [lindex [split [$inst getName] .] 0] {} pad
      return [list $pad $gates]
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
      return [list ? $gates]
    }
    set net $next
  }
  return [list ? $gates]
}
proc nearest_net {flop pin_name accept} {
  set best ""
  set best_distance 1e18
  foreach net [[ord::get_db_block] getNets] {
    set sinks [input_loads $net]
    if {[llength $sinks] == 0 || [llength $sinks] >= $::fanout_limit} {
      continue
    }
    set nearest 1e18
    set fits 1
    foreach iterm $sinks {
      if {[[$iterm getMTerm] getName] ne $pin_name || ![[[$iterm getInst] getMaster] isSequential]} {
        set fits 0
        break
      }
      set nearest [expr {min($nearest, [distance_um [$iterm getInst] $flop])}]
    }
    if {!$fits || $nearest > $best_distance
        || ($nearest == $best_distance && [string compare [$net getName] [$best getName]] > 0)} {
      continue
    }
    if {![{*}$accept $net]} {
      continue
    }
    set best $net
    set best_distance $nearest
  }
  if {$best eq ""} {
    stage_fail "no $pin_name net with room near [$flop getName]"
  }
  return $best
}
proc ungated_core_clock {net} {
  lassign [clock_trace $net] source gates
  return [expr {$source eq "dev_clk" && [llength $gates] == 0}]
}
proc any_net {net} {
  return 1
}
set joins {}
set loads_before {}
foreach {spare twin} [list $copy $flag $strobe_copy $strobe] {
  lassign [clock_trace [pin_net $twin CLK]] twin_clock twin_gates
  if {$twin_clock ne "dev_clk" || [llength $twin_gates] > 0} {
    stage_fail "[$twin getName] is clocked by $twin_clock, gated by '$twin_gates'"
  }
  set leaf [nearest_net $spare CLK ungated_core_clock]
  set reset [pin_net $twin RESET_B]
  if {[llength [input_loads $reset]] >= $fanout_limit} {
    stage_fail "[$reset getName], the reset net of [$twin getName], has no room"
  }
  set scan_enable [pin_net $twin SCE]
  if {[llength [input_loads $scan_enable]] >= $fanout_limit} {
    set scan_enable [nearest_net $spare SCE any_net]
  }
  puts [format "%s: clock leaf %s (%d sinks), reset %s (%d loads), scan_en %s (%d loads)" [$spare getName] \
    [$leaf getName] [llength [input_loads $leaf]] [$reset getName] [llength [input_loads $reset]] \
    [$scan_enable getName] [llength [input_loads $scan_enable]]]
  dict set joins [$spare getName] [list $twin $leaf $reset $scan_enable]
  dict set loads_before [$spare getName] [lmap net [list $leaf $reset $scan_enable] {llength [input_loads $net]}]
}

# scan chains: each copy follows its twin
# The twin's successor in its chain reads the twin's Q through buffers. It
# takes the copy's Q instead, and the copy reads the twin's Q, so the chain
# gains one flop and keeps its polarity.
set stream [open $::env(SCAN_CHAIN_REPORT)]
set chain_lines [split [string trimright [read $stream] \n] \n]
close $stream
array unset chain_of
array unset chain_at
foreach line $chain_lines {
  if {[regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> chain place domain name]} {
    set chain_of($name) [list $chain $place $domain]
    set chain_at($chain,$place) [list $name $domain]
  }
}
proc chain_successor {twin} {
  set name [$twin getName]
  if {![info exists ::chain_of($name)]} {
    stage_fail "$name is not in $::env(SCAN_CHAIN_REPORT)"
  }
  lassign $::chain_of($name) chain place domain
  if {![info exists ::chain_at($chain,[expr {$place + 1}])]} {
    stage_fail "$name has no successor in chain $chain"
  }
  lassign $::chain_at($chain,[expr {$place + 1}]) next_name next_domain
  if {$next_domain ne $domain} {
    stage_fail "chain $chain changes domain after $name"
  }
  set successor [[ord::get_db_block] findInst $next_name]
  set twin_q [pin_net $twin Q]
  set trace [pin_net $successor SCD]
  set inversions 0
  for {set level 0} {$level < 20 && $trace ne $twin_q} {incr level} {
    lassign [driver_of $trace] inst
    if {$inst eq "NULL"} {
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set trace [[$inst findITerm A] getNet]
  }
  if {$trace ne $twin_q || $inversions % 2 != 0} {
    stage_fail "[$successor getName]/SCD does not read $name through buffers"
  }
  if {[pin_net $successor D] eq $twin_q} {
    stage_fail "$name and its successor form a synchronizer"
  }
  puts "chain $chain: a copy joins after $name (place $place), before [$successor getName] (domain $domain)"
  return $successor
}
set successors {}
foreach {spare twin} [list $copy $flag $strobe_copy $strobe] {
  dict set successors [$spare getName] [chain_successor $twin]
}

# start state of every cell and wire
set start_count [llength [$block getInsts]]
array unset start_state
foreach inst [$block getInsts] {
  set start_state([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set signature {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend signature "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
  }
  return [lsort $signature]
}
array unset start_wires
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set start_wires([$net getName]) [wire_signature $net]
  }
}
puts "start: $start_count cells"

# every cell locked
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}

# the fix, between the incremental global route calls
# Each freed input leaves its tie net, whose dont_touch is cleared and set
# again, and the nets whose pins changed lose their wires.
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
      dict set ::cut_ties [$old getName] 1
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
  puts "  [iterm_label $iterm]: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    stage_fail "net $name could not be made"
  }
  return $net
}
set copy_q [new_net u_core.entry_restart_copy]
set copy_next [new_net eco3_restart_copy_next]
set copy_next_n [new_net eco3_restart_copy_next_n]
set strobe_copy_q [new_net u_core.u_lmfc.entry_first_copy]
set strobe_copy_far [new_net eco3_entry_first_copy_buffered]
set written [new_net u_core.entry_restart_written]
set differ [new_net eco3_restart_differ]
set upset [new_net eco3_restart_upset]

# the copies, each joined to its twin's clock domain, reset, scan_en and
# chain
foreach {spare q} [list $copy $copy_q $strobe_copy $strobe_copy_q] {
  lassign [dict get $joins [$spare getName]] twin leaf reset scan_enable
  move_pin [$spare findITerm CLK] $leaf
  move_pin [$spare findITerm RESET_B] $reset
  move_pin [$spare findITerm SCE] $scan_enable
  move_pin [$spare findITerm SCD] [pin_net $twin Q]
  move_pin [$spare findITerm Q] $q
  move_pin [[dict get $successors [$spare getName]] findITerm SCD] $q
}

# the strobe's copy samples the strobe's own compare, and the flag's copy
# the and of the request's copy and the strobe's copy
move_pin [$strobe_copy findITerm D] $strobe_d
move_pin [$strobe_buffer findITerm A] $strobe_copy_q
move_pin [$strobe_buffer findITerm X] $strobe_copy_far
move_pin [$nand_gate findITerm A] $request_copy_q
move_pin [$nand_gate findITerm B] $strobe_copy_far
move_pin [$nand_gate findITerm Y] $copy_next_n
move_pin [$inverter findITerm A] $copy_next_n
move_pin [$inverter findITerm Y] $copy_next
move_pin [$copy findITerm D] $copy_next

# written flag, difference and upset event
move_pin [$and_gate findITerm A] $flag_q
move_pin [$and_gate findITerm B] $copy_q
move_pin [$and_gate findITerm X] $written
foreach iterm $moved_loads {
  move_pin $iterm $written
}
move_pin [$xor_gate findITerm A] $flag_q
move_pin [$xor_gate findITerm B] $copy_q
move_pin [$xor_gate findITerm X] $differ
move_pin [$or_gate findITerm A] $check_out
move_pin [$or_gate findITerm B] $differ
move_pin [$or_gate findITerm X] $upset
move_pin $event_pin $upset

foreach name [dict keys $cut_ties] {
  if {![[$block findNet $name] isDoNotTouch]} {
    stage_fail "tie net $name lost its dont_touch"
  }
}
puts "tie nets cut: [join [lsort [dict keys $cut_ties]] {, }]"
foreach inst $used_spares {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match spare_*_tie_* [$net getName]]} {
      stage_fail "[iterm_label $iterm] is left [expr {$net eq "NULL" ? "open" : "tied"}]"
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
set touched_names [lsort [dict keys $touched]]
puts "[llength $touched_names] nets whose pins changed, $destroyed wires destroyed: [join $touched_names {, }]"
global_route -end_incremental
global_connect

# detailed routing without antenna repair, then antennas cured by jumpers
# alone, which add no diode, repeater or load gate
proc last_count {log pattern} {
  set found [regexp -all -inline -line $pattern $log]
  if {[llength $found] == 0} {
    return ""
  }
  return [lindex $found end]
}
utl::teeStringBegin
detailed_route -skip_antennas -output_drc $reports/eco3_drc.rpt -verbose 1
set route_log [utl::teeStringEnd]
set route_violations [last_count $route_log {Number of violations = (\d+)}]
if {$route_violations eq ""} {
  stage_fail "detailed_route gave no count of violations"
}
set antenna_before [check_antennas -verbose -report_file $reports/eco3_antenna_before.rpt]
utl::teeStringBegin
repair_antennas $antenna_cell -jumper_only
set repair_log [utl::teeStringEnd]
set repair_found [last_count $repair_log {Found (\d+) antenna violations}]
if {$repair_found eq ""} {
  stage_fail "repair_antennas gave no count of antenna violations"
}
set jumpers [last_count $repair_log {Inserted (\d+) jumpers}]
if {$jumpers eq ""} {
  if {$repair_found != 0} {
    stage_fail "repair_antennas found $repair_found antenna violations and inserted no jumper"
  }
  set jumpers 0
}
set antenna_after [check_antennas -report_file $reports/eco3_antenna_after.rpt]
utl::teeStringBegin
detailed_route -check_only -output_drc $reports/eco3_drc_final.rpt -verbose 1
set check_log [utl::teeStringEnd]
set final_violations [last_count $check_log {Number of violations = (\d+)}]
if {$final_violations eq ""} {
  stage_fail "detailed_route -check_only gave no count of violations"
}
puts "router: $route_violations violations after routing, $final_violations at the end;\
  antennas $antenna_before before the jumper repair, $antenna_after after, $jumpers jumpers"

# statuses back as they were, then the base-layer check
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_state($name)]} {
    $inst setPlacementStatus [lindex $start_state($name) 3]
  }
}

# A run with ECO3_CASE=moved_cell moves one spare by one cell width here,
# and the check below must then fail (make eco3-case).
if {[info exists ::env(ECO3_CASE)] && $::env(ECO3_CASE) eq "moved_cell"} {
  set moved [$block findInst spare_c1_inv_0]
  lassign [$moved getLocation] x y
  $moved setLocation [expr {$x + [[$moved getMaster] getWidth]}] $y
  puts "case: spare_c1_inv_0 moved by one cell width"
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
  stage_fail "the base layers changed: $end_count cells, not $start_count\n[join $changes \n]"
}
if {$antenna_after != 0} {
  stage_fail "$antenna_after antenna violations left after the jumper repair"
}
if {$final_violations != 0} {
  stage_fail "$final_violations routing violations left"
}

# nets whose wires changed without a change of pins
set moved_nets {}
foreach name [lsort [array names start_wires]] {
  if {$name in $touched_names} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_signature $net] ne $start_wires($name)} {
    lappend moved_nets $name
  }
}
puts "[llength $moved_nets] other nets moved by the router: [join $moved_nets {, }]"

check_placement -verbose
check_wrapped_cells
check_antennas
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $results/eco3.odb
write_def $results/eco3.def

# scan chain report with the copies in their places
set inserted [dict create]
foreach spare [list $copy $strobe_copy] {
  lassign [dict get $joins [$spare getName]] twin
  dict set inserted [$twin getName] [$spare getName]
}
array unset added
foreach twin_name [dict keys $inserted] {
  lassign $chain_of($twin_name) chain place domain
  lappend added($chain) $place
}
set stream [open $reports/eco3_scan_chains.rpt w]
puts $stream "# generated by eco/eco3.tcl from the chain report of release 1.1, with the copies of the restart flag and its strobe"
foreach line $chain_lines {
  if {[string match "#*" $line]} {
    continue
  }
  if {[regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> chain place domain name]} {
    set shift 0
    if {[info exists added($chain)]} {
      foreach after $added($chain) {
        if {$place > $after} {
          incr shift
        }
      }
    }
    puts $stream [format "%-6s %5d  %-6s %s" $chain [expr {$place + $shift}] $domain $name]
    if {[dict exists $inserted $name]} {
      puts $stream [format "%-6s %5d  %-6s %s" $chain [expr {$place + $shift + 1}] $domain [dict get $inserted $name]]
    }
  } elseif {[regexp {^(\d+)(\s+\S+\s+\S+\s+)(\d+)(\s.*)$} $line -> chain ports flops rest] && [info exists added($chain)]} {
    puts $stream [format "%s%s%d%s" $chain $ports [expr {$flops + [llength $added($chain)]}] $rest]
  } else {
    puts $stream $line
  }
}
close $stream

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco3.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/eco3.spef
}
proc worst {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    stage_fail "no $delay path at $corner for $args"
  }
  return [format %+.3f [expr {[[lindex $paths 0] slack] * 1e9}]]
}
set rows {}
foreach inst $used_spares {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set through [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  report_checks -path_delay max -through $through -corner slow -fields {slew cap fanout} -digits 3 \
    > $reports/eco3_setup_$name.rpt
  report_checks -path_delay min -through $through -corner fast -fields {slew cap fanout} -digits 3 \
    > $reports/eco3_hold_$name.rpt
  lappend rows [list "through $name" [worst max slow -through $through] [worst min fast -through $through]]
}
foreach spare [list $copy $strobe_copy] {
  set name [$spare getName]
  report_checks -path_delay max -to [get_pins $name/D] -corner slow -format full_clock_expanded -digits 3 \
    > $reports/eco3_setup_${name}_d.rpt
  report_checks -path_delay min -to [get_pins $name/D] -corner fast -format full_clock_expanded -digits 3 \
    > $reports/eco3_hold_${name}_d.rpt
  lappend rows [list "to $name/D" [worst max slow -to [get_pins $name/D]] [worst min fast -to [get_pins $name/D]]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 -corner slow \
  > $reports/eco3_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 -corner fast \
  > $reports/eco3_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco3_limits.rpt
set arrivals {}
foreach {spare twin} [list $copy $flag $strobe_copy $strobe] {
  set row {}
  foreach inst [list $spare $twin] {
    set pin [get_pins [$inst getName]/CLK]
    lappend row [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
  }
  dict set arrivals [$spare getName] $row
}

# shift mode hold of the new chain hops
read_spef -name eco3 $results/eco3.spef
read_release_sdc $::env(SHIFT_SDC) read_sdc -mode shift
define_scene shift_fast -mode shift -liberty $fast_liberty_files -spef eco3
set shift_rows {}
foreach spare [list $copy $strobe_copy] {
  lassign [dict get $joins [$spare getName]] twin
  set successor [dict get $successors [$spare getName]]
  set name [$spare getName]
  report_checks -path_delay min -to [get_pins $name/SCD] -scenes shift_fast -fields {slew cap fanout} \
    -digits 3 > $reports/eco3_hold_shift_${name}_in.rpt
  report_checks -path_delay min -to [get_pins [$successor getName]/SCD] -scenes shift_fast \
    -fields {slew cap fanout} -digits 3 > $reports/eco3_hold_shift_${name}_out.rpt
  lappend shift_rows [list "[$twin getName]/Q->$name/SCD" [worst min shift_fast -to [get_pins $name/SCD]]]
  lappend shift_rows [list "$name/Q->[$successor getName]/SCD" \
    [worst min shift_fast -to [get_pins [$successor getName]/SCD]]]
}

# stage report
set report [open $reports/eco3_spares.rpt w]
puts $report "# generated by eco/eco3.tcl on $::env(START_DB)"
puts $report "copy_register [$copy getName]"
puts $report "strobe_copy_register [$strobe_copy getName]"
foreach inst $used_spares {
  puts $report "used_spare [$inst getName] [[$inst getMaster] getName]"
}
set reconnected [concat $moved_loads [list $event_pin]]
foreach spare [list $copy $strobe_copy] {
  lappend reconnected [[dict get $successors [$spare getName]] findITerm SCD]
}
foreach iterm $reconnected {
  puts $report "reconnected [iterm_label $iterm]"
}
foreach spare [list $copy $strobe_copy] {
  lassign [dict get $joins [$spare getName]] twin leaf reset scan_enable
  lassign [dict get $loads_before [$spare getName]] leaf_before reset_before scan_enable_before
  set successor [dict get $successors [$spare getName]]
  puts $report "clock_leaf [$spare getName] [$leaf getName] $leaf_before [llength [input_loads $leaf]]"
  puts $report "reset_net [$spare getName] [$reset getName] $reset_before [llength [input_loads $reset]]"
  puts $report "scan_enable_net [$spare getName] [$scan_enable getName] $scan_enable_before\
    [llength [input_loads $scan_enable]]"
  lassign $chain_of([$twin getName]) chain
  puts $report "scan_chain [$spare getName] $chain after [$twin getName] before [$successor getName]"
  lassign [dict get $arrivals [$spare getName]] late early twin_late twin_early
  puts $report [format "clock_arrival %s late %.3f early %.3f; %s late %.3f early %.3f" [$spare getName] \
    $late $early [$twin getName] $twin_late $twin_early]
}
puts $report [format "strobe_copy_span %.0f" $strobe_span]
foreach name $touched_names {
  puts $report "pins_changed $name"
}
foreach name $moved_nets {
  puts $report "router_moved $name"
}
puts $report "nets_rerouted [expr {[llength $touched_names] + [llength $moved_nets]}]"
puts $report "cells $start_count $end_count"
puts $report "router_violations $route_violations $final_violations"
puts $report "antennas $antenna_before $antenna_after jumpers $jumpers"
foreach row $rows {
  lassign $row label setup hold
  puts $report "slack $label setup_slow $setup hold_fast $hold"
}
foreach row $shift_rows {
  lassign $row label hold
  puts $report "slack shift hold_fast $label $hold"
}
close $report
report_stage_slack eco3
puts "eco3: done"
