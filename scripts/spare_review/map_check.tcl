set review_case "map check"
source [file join [file dirname [info script]] setup.tcl]

# scenarios, one a session, since the buffered ones change the netlist
#   base  the 1.1 cells at their 1.1 places: the estimate baseline, and the
#         distance from each xor/xnor term to the register it reads
#   C     reference point: the centroid of the cell's connected pins
#   D     C, plus spare buffers: each output net of a check cell with loads
#         more than 300 um from its driver gets one spare buffer from the
#         cluster nearest the driver (buf_4 first, then buf_2), and that
#         buffer drives the far loads
#   F     each xor/xnor term goes by the register it reads, the other cells
#         as in C
#   G     F, plus spare buffers as in D
#   H     G, with r4 tried first for the decode and the or tree, then the
#         clusters in G's order
#   H2    G, with r4 tried first for the decode and for the or tree's cells
#         whose inputs come from both register groups
set scenarios {base C D F G H H2}
if {![info exists ::env(SCENARIO)] || $::env(SCENARIO) ni $scenarios} {
  review_fail "SCENARIO must be one of $scenarios"
}
set scenario $::env(SCENARIO)
set review_case "map check $scenario"
read_review_database [review_input SDC] read_constraints

# spare inventory by cluster and kind, and each cluster's mean place
array unset spares
array unset cluster_x
array unset cluster_y
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z][0-9])_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]
      && $kind ni {tielo tiehi}} {
    lappend spares($cluster,$kind) $inst
    lassign [centre $inst] x y
    lappend cluster_x($cluster) $x
    lappend cluster_y($cluster) $y
  }
}
if {[array size spares] == 0} {
  review_fail "no spare cells in the database"
}
foreach cluster [array names cluster_x] {
  set cluster_centre($cluster) [list [expr {[tcl::mathop::+ {*}$cluster_x($cluster)] / [llength $cluster_x($cluster)]}] \
    [expr {[tcl::mathop::+ {*}$cluster_y($cluster)] / [llength $cluster_y($cluster)]}]]
}
set all_clusters [lsort [array names cluster_x]]
if {"r4" ni $all_clusters && $scenario in {H H2}} {
  review_fail "no cluster r4"
}

# spare kinds that stand in for each 1.1 master, in order of preference
array set options {
  sg13g2_xor2_1   {{xor2}}
  sg13g2_xnor2_1  {{xnor2} {xor2 inv}}
  sg13g2_or4_1    {{or4} {nor2 nor2 nand2} {or2 or2 or2} {mux2 mux2 mux2}}
  sg13g2_or3_1    {{or4} {or2 or2} {nor2 nor2b}}
  sg13g2_or2_1    {{or2} {a21o} {mux2}}
  sg13g2_nor4_1   {{nor2 nor2 and2} {or4 inv}}
  sg13g2_nor3_1   {{nor2 nor2b} {or4 inv}}
  sg13g2_nor2_1   {{nor2} {a21oi} {a22oi}}
  sg13g2_inv_1    {{inv} {nand2} {nor2}}
  sg13g2_a21oi_1  {{a21oi}}
  sg13g2_a22oi_1  {{a22oi}}
  sg13g2_nand2b_1 {{nand2 inv} {or2 inv}}
  sg13g2_nand2_1  {{nand2}}
  sg13g2_and4_1   {{and4}}
  sg13g2_buf_2    {{buf} {and2} {clkbuf}}
}
set check [map_check_cells]
foreach inst $check {
  if {![info exists options([[$inst getMaster] getName])]} {
    review_fail "no spare options for [$inst getName] ([[$inst getMaster] getName])"
  }
}
set pins [get_pins -of_objects [get_cells [lmap inst $check {$inst getName}]]]

proc worst {} {
  set setup [lindex [find_timing_paths -path_delay max -corner slow -through $::pins -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -path_delay min -corner fast -through $::pins -group_path_count 1] 0]
  if {$setup eq "" || $hold eq ""} {
    review_fail "no timed path through the check"
  }
  return [list [expr {[$setup slack] * 1e9}] [plain [get_full_name [$setup endpoint]]] \
    [expr {[$hold slack] * 1e9}] [plain [get_full_name [$hold endpoint]]]]
}

# the register that an xor term reads: the sequential driver of one of its
# inputs
proc xor_register {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] isSequential]} {
        return [$other getInst]
      }
    }
  }
  review_fail "[$inst getName] reads no register directly"
}

proc median {values} {
  set values [lsort -real $values]
  set n [llength $values]
  return [expr {([lindex $values [expr {($n - 1) / 2}]] + [lindex $values [expr {$n / 2}]]) / 2}]
}

estimate_parasitics -placement
lassign [worst] base_setup base_setup_end base_hold base_hold_end

set report [open $out_dir/map_check_$scenario.rpt w]
puts $report "map check $scenario: the 1.1 transmit map check on spares of [review_input DB]"
puts $report "estimate baseline (1.1 places, placement estimates): setup slow [format %+.3f $base_setup] ns\
  at $base_setup_end, hold fast [format %+.3f $base_hold] ns at $base_hold_end"

if {$scenario eq "base"} {
  report_checks -path_delay max -corner slow -through $pins -fields {cap fanout} -digits 3 \
    > $out_dir/map_check_base_setup.rpt
  report_checks -path_delay min -corner fast -through $pins -digits 3 > $out_dir/map_check_base_hold.rpt
  set distances {}
  foreach inst $check {
    if {![string match *_differs [$inst getName]]} {
      continue
    }
    lassign [centre $inst] x y
    lassign [centre [xor_register $inst]] rx ry
    lappend distances [expr {abs($x - $rx) + abs($y - $ry)}]
  }
  puts $report "| scenario | clusters used (gates; buffers) | short | worst setup, slow (est.) | delta vs 1.1 places |\
    hold, fast (est.) | spare buffers used (from clusters) |"
  puts $report "|---|---|---|---|---|---|---|"
  puts $report "| base (1.1 places) | - | - | [format %+.3f $base_setup] | 0 | [format %+.3f $base_hold] | 0 |"
  puts $report "| xor term to its register (um) | terms | median | largest |"
  puts $report "|---|---|---|---|"
  puts $report [format "| base | %d | %.0f | %.0f |" [llength $distances] [median $distances] \
    [tcl::mathfunc::max {*}$distances]]
  puts $report "paths: map_check_base_setup.rpt, map_check_base_hold.rpt"
  puts $report "map check $scenario: done"
  close $report
  exit
}

# the decode (fault buffers and select logic, which feed xor terms of both
# register groups) and the or tree (map_mismatch_*)
set decode {
  eco1_u_fault_0 eco1_u_fault_1 eco1_u_fault_2 eco1_u_fault_3 eco1_u_spare_select_2 eco1_u_upper_clear
  eco1_u_spare_select_1 eco1_u_fault_2_clear eco1_u_spare_odd_clear eco1_u_spare_select_0
}
set or_tree {
  eco1_u_map_mismatch_0_0 eco1_u_map_mismatch_0_1 eco1_u_map_mismatch_0_2 eco1_u_map_mismatch_0_3
  eco1_u_map_mismatch_0_4 eco1_u_map_mismatch_0_5 eco1_u_map_mismatch_0_6 eco1_u_map_mismatch_1_0
  eco1_u_map_mismatch_1_1 eco1_u_map_mismatch_2_0
}
# the or tree's cells whose inputs come from both register groups
set or_tree_combining {
  eco1_u_map_mismatch_0_3 eco1_u_map_mismatch_1_0 eco1_u_map_mismatch_1_1 eco1_u_map_mismatch_2_0
}
foreach name [concat $decode $or_tree] {
  must_inst $name
}
set prefer {}
switch $scenario {
  C  { set by centroid; set buffered 0 }
  D  { set by centroid; set buffered 1 }
  F  { set by register; set buffered 0 }
  G  { set by register; set buffered 1 }
  H  { set by register; set buffered 1; set prefer [concat $decode $or_tree] }
  H2 { set by register; set buffered 1; set prefer [concat $decode $or_tree_combining] }
}

# mapping
# Cells are taken in the database's order, and each goes to a spare of its
# kind, or to a substitute from the options table when the kind is missing,
# in the cluster nearest its reference point (Manhattan, to the cluster's
# mean place) that still has the kinds. The 1.1 cell then moves onto the
# place of its first spare and keeps its 1.1 master, so the extra levels of
# a substitute are not timed.
foreach key [array names spares] {
  set left($key) $spares($key)
}
set short {}
set used [dict create]
set xor_distances {}
set map [open $out_dir/map_check_${scenario}_map.txt w]
foreach inst $check {
  set master [[$inst getMaster] getName]
  if {$by eq "register" && [string match *_differs [$inst getName]]} {
    lassign [centre [xor_register $inst]] x y
  } else {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [centre [$other getInst]] px py
        lappend xs $px
        lappend ys $py
      }
    }
    if {[llength $xs] == 0} {
      review_fail "[$inst getName] has no connected pin"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  set order [lsort -real -index 1 [lmap cluster $all_clusters {list $cluster \
    [expr {abs($x - [lindex $cluster_centre($cluster) 0]) + abs($y - [lindex $cluster_centre($cluster) 1])}]}]]
  if {[lsearch $prefer [$inst getName]] >= 0} {
    set i [lsearch -index 0 $order r4]
    set order [linsert [lreplace $order $i $i] 0 [lindex $order $i]]
  }
  set done 0
  foreach pair $order {
    set cluster [lindex $pair 0]
    foreach option $options($master) {
      set need [dict create]
      foreach kind $option {
        dict incr need $kind
      }
      set fits 1
      dict for {kind n} $need {
        if {![info exists left($cluster,$kind)] || [llength $left($cluster,$kind)] < $n} {
          set fits 0
        }
      }
      if {!$fits} {
        continue
      }
      set first ""
      foreach kind $option {
        set spare [lindex $left($cluster,$kind) 0]
        set left($cluster,$kind) [lrange $left($cluster,$kind) 1 end]
        if {$first eq ""} {
          set first $spare
        }
        dict incr used $cluster,$kind
      }
      $inst setLocation {*}[$first getLocation]
      lassign [centre $first] sx sy
      set extra ""
      if {[string match *_differs [$inst getName]]} {
        set register [xor_register $inst]
        lassign [centre $register] rx ry
        set distance [expr {abs($sx - $rx) + abs($sy - $ry)}]
        lappend xor_distances $distance
        set extra [format " reads %s at (%.0f,%.0f) %.0f um" [plain [$register getName]] $rx $ry $distance]
      }
      puts $map [format "%-34s %-16s from (%.0f,%.0f) -> %s %-22s %s at (%.0f,%.0f) moved %.0f um%s" \
        [$inst getName] $master $x $y $cluster [join $option +] [$first getName] $sx $sy \
        [expr {abs($x - $sx) + abs($y - $sy)}] $extra]
      set done 1
      break
    }
    if {$done} {
      break
    }
  }
  if {!$done} {
    lappend short "[$inst getName] $master"
    puts $map "[$inst getName] $master SHORT"
  }
}
puts $map "short: [llength $short] $short"
puts $map "used: $used"
close $map
set gate_clusters [lsort -unique [lmap key [dict keys $used] {lindex [split $key ,] 0}]]

# spare buffers on the nets with far loads
set buffers 0
set buffer_clusters [dict create]
set no_buffer {}
if {$buffered} {
  foreach inst $check {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    lassign [centre $inst] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [centre [$iterm getInst]] lx ly
      if {abs($lx - $dx) + abs($ly - $dy) > 300} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set order [lsort -real -index 1 [lmap cluster $all_clusters {list $cluster \
      [expr {abs($dx - [lindex $cluster_centre($cluster) 0]) + abs($dy - [lindex $cluster_centre($cluster) 1])}]}]]
    set buffer ""
    foreach pair $order {
      set cluster [lindex $pair 0]
      foreach kind {clkbuf buf} {
        if {[info exists left($cluster,$kind)] && [llength $left($cluster,$kind)] > 0} {
          set buffer [lindex $left($cluster,$kind) 0]
          set left($cluster,$kind) [lrange $left($cluster,$kind) 1 end]
          break
        }
      }
      if {$buffer ne ""} {
        break
      }
    }
    if {$buffer eq ""} {
      lappend no_buffer [$net getName]
      continue
    }
    # the spare buffer's input leaves its tie net, whose dont_touch is
    # cleared, and the far loads move onto a new net from its output
    set input [$buffer findITerm A]
    $buffer setDoNotTouch 0
    [$input getNet] setDoNotTouch 0
    $input disconnect
    $input connect $net
    $net setDoNotTouch 0
    set new_net [odb::dbNet_create $block review_[$net getName]]
    set buffer_output [$buffer findITerm X]
    $buffer_output disconnect
    $buffer_output connect $new_net
    foreach iterm $far {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $new_net
    }
    incr buffers
    dict incr buffer_clusters $cluster
    puts "$scenario: [$net getName] [llength $far] far loads on [$buffer getName] ([[$buffer getMaster] getName])"
  }
}

# The figures are estimates on unrouted nets, with the kit's extraction
# rules.
estimate_parasitics -placement
lassign [worst] setup setup_end hold hold_end
report_checks -path_delay max -corner slow -through $pins -fields {cap fanout} -digits 3 \
  > $out_dir/map_check_${scenario}_setup.rpt
report_checks -path_delay min -corner fast -through $pins -digits 3 > $out_dir/map_check_${scenario}_hold.rpt

set total_buffers 0
foreach key [array names spares *,clkbuf] {
  incr total_buffers [llength $spares($key)]
}
foreach key [array names spares *,buf] {
  incr total_buffers [llength $spares($key)]
}
set buffer_list [join [lmap {cluster n} $buffer_clusters {string cat "$cluster $n"}] {, }]
set buffer_order [join [dict keys $buffer_clusters] {, }]
puts $report "| scenario | clusters used (gates; buffers) | short | worst setup, slow (est.) | delta vs 1.1 places |\
  hold, fast (est.) | spare buffers used (from clusters) |"
puts $report "|---|---|---|---|---|---|---|"
puts $report [format "| %s | %s%s | %d | %+.3f | %+.2f | %+.3f | %s |" $scenario [join $gate_clusters {, }] \
  [expr {$buffered ? "; buffers $buffer_order" : ""}] [llength $short] $setup [expr {$setup - $base_setup}] $hold \
  [expr {$buffered ? "$buffers ($buffer_list) of the die's $total_buffers" : 0}]]
puts $report "worst setup endpoint: $setup_end; worst hold endpoint: $hold_end"
if {[llength $short] > 0} {
  puts $report "short: [join $short {, }]"
}
if {[llength $no_buffer] > 0} {
  puts $report "no spare buffer left for [llength $no_buffer] nets: [join $no_buffer {, }]"
}
puts $report "| xor term to its register (um) | terms | median | largest |"
puts $report "|---|---|---|---|"
puts $report [format "| %s | %d | %.0f | %.0f |" $scenario [llength $xor_distances] [median $xor_distances] \
  [tcl::mathfunc::max {*}$xor_distances]]
puts $report "map: map_check_${scenario}_map.txt; paths: map_check_${scenario}_setup.rpt, map_check_${scenario}_hold.rpt"
puts $report "map check $scenario: done"
close $report
