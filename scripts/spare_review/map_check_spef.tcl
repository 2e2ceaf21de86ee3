set review_case "map check, SPEF"
source [file join [file dirname [info script]] setup.tcl]
read_review_database [review_input SDC] read_constraints
set spef [review_input SPEF]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set check [map_check_cells]
set stream [open $out_dir/check_cells.txt w]
foreach inst $check {
  puts $stream "[$inst getName] [[$inst getMaster] getName] [centre $inst]"
}
close $stream

# worst paths of the design, then those through the check
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $out_dir/map_check_spef_design.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $out_dir/map_check_spef_design.rpt
set pins [get_pins -of_objects [get_cells [lmap inst $check {$inst getName}]]]
report_checks -path_delay max -corner slow -through $pins -fields {cap fanout} -digits 3 \
  > $out_dir/map_check_spef_setup.rpt
report_checks -path_delay min -corner fast -through $pins -digits 3 -format end > $out_dir/map_check_spef_hold.rpt

proc worst_path {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $::pins -group_path_count 1] 0]
  if {$path eq ""} {
    review_fail "no $delay path through the check at $corner"
  }
  return [list [format %+.3f [expr {[$path slack] * 1e9}]] [plain [get_full_name [$path startpoint]]] \
    [plain [get_full_name [$path endpoint]]]]
}
lassign [worst_path max slow] setup setup_from setup_to
lassign [worst_path min fast] hold hold_from hold_to

set report [open $out_dir/map_check_spef.rpt w]
puts $report "map check, SPEF: the 1.1 transmit map check at its 1.1 places, extracted wires ($spef)"
puts $report "cells: [llength $check] (check_cells.txt)"
puts $report "| figure | slack (ns) | from | to |"
puts $report "|---|---|---|---|"
puts $report "| worst setup, slow (SPEF) | $setup | $setup_from | $setup_to |"
puts $report "| worst hold, fast (SPEF) | $hold | $hold_from | $hold_to |"
puts $report "paths: map_check_spef_setup.rpt, map_check_spef_hold.rpt"
puts $report "map check, SPEF: done"
close $report
