set review_case "flop join"
source [file join [file dirname [info script]] setup.tcl]
if {![info exists ::env(MODE)] || $::env(MODE) ni {func shift}} {
  review_fail "MODE must be func or shift"
}
set mode $::env(MODE)
set review_case "flop join $mode"
set sdc_file [review_input [expr {$mode eq "func" ? "SDC" : "SHIFT_SDC"}]]
read_review_database $sdc_file read_sdc

# the choices
set previous_name u_core.u_remap.active_map\[6\]
set next_name     u_core.u_remap.map_copy\[6\]
set spare_name    spare_r1_flop_1
set leaf_name     clknet_leaf_194__00457_
set sce_name      scan_enable_0_546
set reset_name    net9995
set fanout_limit 8

set previous [must_register $previous_name]
set next [must_register $next_name]
set spare [must_inst $spare_name]
set leaf [must_net $leaf_name]
set sce [must_net $sce_name]
set reset [must_net $reset_name]

# the spare is unused: every input on a tie net, its output open
foreach iterm [$spare getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$iterm getNet]
  if {[$iterm isOutputSignal]} {
    if {$net ne "NULL"} {
      review_fail "$spare_name is used: its output is on [$net getName]"
    }
  } elseif {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
    review_fail "$spare_name is used: [[$iterm getMTerm] getName] is on no tie net"
  }
}
# the chain pair: map_copy[6] takes active_map[6]'s Q on its SCD
set previous_q [[$previous findITerm Q] getNet]
if {[[$next findITerm SCD] getNet] ne $previous_q} {
  review_fail "$next_name/SCD is not on $previous_name/Q"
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
foreach net [list $leaf $sce $reset] {
  if {[input_loads $net] >= $fanout_limit} {
    review_fail "[$net getName] has [input_loads $net] loads, no room under $fanout_limit"
  }
}

set sinks {}
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [$iterm getInst]
  }
}

# worst arrival at a clock pin, over all paths
proc arrival {inst minmax} {
  set pin [get_pins [$inst getName]/CLK]
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $minmax]
  return [expr {[$path arrival] * 1e9}]
}
proc slack {delay corner pin} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $pin] -group_path_count 1] 0]
  if {$path eq ""} {
    review_fail "no $delay path to $pin at $corner"
  }
  return [expr {[$path slack] * 1e9}]
}
# a report's launch and capture clock network delays
proc clock_delays {file} {
  set stream [open $file]
  set delays [regexp -all -inline -line {^\s+([0-9.]+)\s+[0-9.]+\s+clock network delay \(propagated\)$} [read $stream]]
  close $stream
  if {[llength $delays] < 4} {
    review_fail "no launch and capture clock delays in $file"
  }
  return [list [lindex $delays 1] [lindex $delays 3]]
}
proc leaf_load {tag} {
  set file $::out_dir/flop_join_${::mode}_${tag}_leaf.rpt
  report_net -corner slow -digits 4 $::leaf_name > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\s*Total capacitance: (\S+)$} $text -> total]
      || ![regexp -line {^\s*Wire capacitance: (\S+)$} $text -> wire]
      || ![regexp -line {^\s*Number of loads: (\d+)$} $text -> loads]} {
    review_fail "report_net of $::leaf_name unparsed ($file)"
  }
  return [list $loads $total $wire]
}

# state before the join
# The figures are estimates: estimate_parasitics -placement with the kit's
# extraction rules, on unrouted joins. The arrivals are the worst arrival
# at each clock pin over all paths, so only their change is a figure.
estimate_parasitics -placement
set arrivals_before [lmap inst $sinks {arrival $inst max}]
lassign [leaf_load before] loads_before total_before wire_before
report_checks -path_delay min -corner fast -to [get_pins [$next getName]/SCD] -digits 3 -fields {cap} \
  > $out_dir/flop_join_${mode}_before_hold.rpt
set hold_hop_before [slack min fast [$next getName]/SCD]

# join the spare by metal: its tie nets cut, its pins onto the nets
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
}
move_pin $spare CLK $leaf
move_pin $spare SCE $sce
move_pin $spare RESET_B $reset
move_pin $spare SCD $previous_q
set q_net [odb::dbNet_create $block review_spare_q]
[$spare findITerm Q] connect $q_net
move_pin $next SCD $q_net
proc hop {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

# state after the join
estimate_parasitics -placement
set arrivals_after [lmap inst $sinks {arrival $inst max}]
lassign [leaf_load after] loads_after total_after wire_after
set hold_in_file $out_dir/flop_join_${mode}_after_hold_in.rpt
set hold_out_file $out_dir/flop_join_${mode}_after_hold_out.rpt
report_checks -path_delay min -corner fast -to [get_pins $spare_name/SCD] -digits 3 -fields {cap} > $hold_in_file
report_checks -path_delay min -corner fast -to [get_pins [$next getName]/SCD] -digits 3 -fields {cap} > $hold_out_file
report_checks -path_delay max -corner slow -to [get_pins $spare_name/SCD] -digits 3 -format end \
  > $out_dir/flop_join_${mode}_after_setup.rpt
report_checks -path_delay max -corner slow -to [get_pins [$next getName]/SCD] -digits 3 -format end \
  >> $out_dir/flop_join_${mode}_after_setup.rpt
set hold_in [slack min fast $spare_name/SCD]
set hold_out [slack min fast [$next getName]/SCD]
set setup_in [slack max slow $spare_name/SCD]
set setup_out [slack max slow [$next getName]/SCD]
lassign [clock_delays $hold_out_file] spare_clock next_clock
set changes [lmap before $arrivals_before after $arrivals_after {expr {($after - $before) * 1e3}}]

set report [open $out_dir/flop_join_$mode.rpt w]
puts $report "flop join $mode: $spare_name joined on [review_input DB], placement estimates"
puts $report "| figure | value |"
puts $report "|---|---|"
puts $report "| spare, chain pair | $spare_name between [plain [$previous getName]] and [plain [$next getName]] |"
puts $report [format "| chain hops (um) | %.1f and %.1f |" [hop $previous $spare] [hop $spare $next]]
puts $report [format "| CLK joined to | %s, %d sinks before, %d after; span %.0f um from the leaf driver |" \
  $leaf_name $loads_before $loads_after [net_span $leaf]]
puts $report "| SCE joined to | $sce_name, [input_loads $sce] loads after |"
puts $report "| RESET_B joined to | $reset_name, [input_loads $reset] loads after |"
puts $report "| leaf load, slow (pF) | $total_before before, $total_after after (wire $wire_before, $wire_after) |"
puts $report [format "| sink arrival change, slow (ps) | %+.1f to %+.1f |" \
  [tcl::mathfunc::min {*}$changes] [tcl::mathfunc::max {*}$changes]]
puts $report [format "| hold, fast: %s Q to spare SCD (ns) | %+.3f |" [plain [$previous getName]] $hold_in]
puts $report [format "| hold, fast: spare Q to %s SCD (ns) | %+.3f (the hop was %+.3f before) |" \
  [plain [$next getName]] $hold_out $hold_hop_before]
puts $report [format "| spare clock ahead of %s's (ns) | %.3f (%s vs %s) |" [plain [$next getName]] \
  [expr {$next_clock - $spare_clock}] $spare_clock $next_clock]
puts $report [format "| setup, slow, on the two hops (ns) | %+.3f and %+.3f |" $setup_in $setup_out]
puts $report "paths: flop_join_${mode}_after_hold_in.rpt, flop_join_${mode}_after_hold_out.rpt,\
  flop_join_${mode}_after_setup.rpt; leaf: flop_join_${mode}_before_leaf.rpt, flop_join_${mode}_after_leaf.rpt"
puts $report "flop join $mode: done"
close $report
