set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# the plan
# One group of spares, the same in every cluster, as master and count, and
# the short kind that each cell's name carries.
set spare_prefix spare_
set spare_group {
  xor2   sg13g2_xor2_1        7
  xnor2  sg13g2_xnor2_1       2
  nand2  sg13g2_nand2_1       2
  nor2   sg13g2_nor2_1        2
  nor2b  sg13g2_nor2b_1       2
  a21o   sg13g2_a21o_1        1
  a21oi  sg13g2_a21oi_1       1
  a22oi  sg13g2_a22oi_1       1
  or4    sg13g2_or4_1         2
  or2    sg13g2_or2_1         2
  and4   sg13g2_and4_1        1
  and2   sg13g2_and2_1        1
  mux2   sg13g2_mux2_1        3
  buf    sg13g2_buf_2         4
  inv    sg13g2_inv_1         1
  flop   sg13g2_sdfrbpq_1     4
  clkbuf sg13g2_buf_4         1
  delay  sg13g2_dlygate4sd3_1 1
  tiehi  sg13g2_tiehi         1
}
set tie_master sg13g2_tielo
set tie_fanout 8
set reach_um 800.0

# Regions and their clusters, named along the axis on which the region's
# registers are cut into slices. A register belongs to the first region
# whose name patterns match it; the centre takes every other register.
set regions {
  west   {u_rx_a* u_core.u_read_a*}                          y {w1 w2 w3 w4}
  south  {u_rx_b* u_core.u_read_b*}                          x {s1 s2 s3 s4}
  east   {u_tx_*}                                            y {e1 e2 e3 e4}
  north  {u_core.u_reg_file.* u_spi.* u_core.u_lmfc.*}       x {n1 n2}
  remap  {u_core.u_remap.*}                                  x {r1 r2 r3}
  centre {*}                                                 x {c1 c2 c3}
}

# registers by region
# Registers carry the RTL's names, so they tell which unit a place serves.
# Their places stand for the placed logic of each unit.
array unset region_registers
foreach {region patterns axis clusters} $regions {
  set region_registers($region) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$master isSequential]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {region patterns axis clusters} $regions {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {$matched} {
      lassign [$inst getLocation] x y
      lappend region_registers($region) [list $name [expr {$x + [$master getWidth] / 2}] \
        [expr {$y + [$master getHeight] / 2}]]
      break
    }
  }
}

# keep-out areas: each SRAM with its halo, and the whole channel under its
# pin edge, which carries the read port's wires to the pins
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set halo [dbu $sram_halo]
  lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - [dbu $sram_channel]}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {[llength $keep_out] != 6} {
  error "[llength $keep_out] SRAMs found, not 6"
}

# footprint of a cluster around its start point, in dbu: the group's cell
# area at half density in a box of 2 by 1
set group_area 0.0
foreach {kind master_name count} $spare_group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set group_area [expr {$group_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
}
set tie_count_planned [expr {0}]
set footprint_h [expr {sqrt(2.0 * $group_area / 2.0)}]
set footprint_w [expr {2.0 * $footprint_h}]
proc footprint_free {x y} {
  set half_w [dbu [expr {$::footprint_w / 2.0 + 5.0}]]
  set half_h [dbu [expr {$::footprint_h / 2.0 + 5.0}]]
  set margin [dbu 20.0]
  set core $::core
  if {$x - $half_w < [$core xMin] + $margin || $x + $half_w > [$core xMax] - $margin
      || $y - $half_h < [$core yMin] + $margin || $y + $half_h > [$core yMax] - $margin} {
    return 0
  }
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if {$x + $half_w > $x0 && $x - $half_w < $x1 && $y + $half_h > $y0 && $y - $half_h < $y1} {
      return 0
    }
  }
  return 1
}

# nearest free start point, searched on a 5 um grid in rings of growing
# Manhattan distance
proc free_point {x y} {
  if {[footprint_free $x $y]} {
    return [list $x $y 0.0]
  }
  set step [dbu 5.0]
  for {set ring 1} {$ring <= 200} {incr ring} {
    set best {}
    for {set i 0} {$i <= $ring} {incr i} {
      set dx [expr {$i * $step}]
      set dy [expr {($ring - $i) * $step}]
      foreach {sx sy} {1 1 1 -1 -1 1 -1 -1} {
        set px [expr {$x + $sx * $dx}]
        set py [expr {$y + $sy * $dy}]
        if {[footprint_free $px $py]} {
          lappend best [list $px $py]
        }
      }
    }
    if {[llength $best] > 0} {
      lassign [lindex [lsort -index 0 -integer [lsort -index 1 -integer $best]] 0] px py
      return [list $px $py [um [expr {$ring * $step}]]]
    }
  }
  error "no free place within 1 mm of ([um $x], [um $y])"
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# start point of each cluster
# A region's clusters start at the k-medians of its registers' places: the
# registers are cut along the region's axis into slices of equal count, each
# cluster starts at its slice's median, and then each register joins the
# nearest cluster and each cluster moves to the median of its registers,
# for 40 rounds. A start point on a keep-out area moves to the nearest free
# point.
proc manhattan {ax ay bx by} {
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set cluster_order {}
foreach {region patterns axis clusters} $regions {
  set registers $region_registers($region)
  set count [llength $registers]
  set k [llength $clusters]
  if {$count < $k} {
    error "region $region: $count registers for $k clusters"
  }
  set index [expr {$axis eq "x" ? 1 : 2}]
  set sorted [lsort -integer -index $index $registers]
  set centres {}
  for {set slice 0} {$slice < $k} {incr slice} {
    set members [lrange $sorted [expr {$slice * $count / $k}] [expr {($slice + 1) * $count / $k - 1}]]
    lappend centres [list [median [lmap member $members {lindex $member 1}]] \
      [median [lmap member $members {lindex $member 2}]]]
  }
  for {set round 0} {$round < 40} {incr round} {
    array unset member_of
    for {set c 0} {$c < $k} {incr c} {
      set member_of($c) {}
    }
    foreach register $sorted {
      lassign $register name x y
      set best 0
      set best_distance 1e18
      for {set c 0} {$c < $k} {incr c} {
        lassign [lindex $centres $c] cx cy
        set distance [manhattan $x $y $cx $cy]
        if {$distance < $best_distance} {
          set best $c
          set best_distance $distance
        }
      }
      lappend member_of($best) $register
    }
    set moved {}
    for {set c 0} {$c < $k} {incr c} {
      if {[llength $member_of($c)] == 0} {
        lappend moved [lindex $centres $c]
        continue
      }
      lappend moved [list [median [lmap member $member_of($c) {lindex $member 1}]] \
        [median [lmap member $member_of($c) {lindex $member 2}]]]
    }
    set centres $moved
  }
  for {set c 0} {$c < $k} {incr c} {
    lassign [lindex $centres $c] x y
    lassign [free_point $x $y] px py moved
    set cluster [lindex $clusters $c]
    lappend cluster_order $cluster
    set cluster_region($cluster) $region
    set cluster_members($cluster) $member_of($c)
    set cluster_start($cluster) [list $px $py]
    puts [format "cluster %-3s %-7s %5d registers, median (%.0f, %.0f) um, start (%.0f, %.0f) um, moved %.0f um" \
      $cluster $region [llength $member_of($c)] [um [expr {$x - $core_x}]] [um [expr {$y - $core_y}]] \
      [um [expr {$px - $core_x}]] [um [expr {$py - $core_y}]] $moved]
  }
}

# The remap controller's registers stand in two groups about 700 um apart,
# and the transmit map check joins them. One more remap cluster starts at
# the median place of the check's cells, so that a fix of that size finds
# spares between the groups too. The check's cells are those that read both
# the transmit map registers and the fault mask, and feed the upset flag.
proc flop_set {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cone {starts direction} {
  array set seen {}
  set queue $starts
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      if {$direction eq "out" && ![$iterm isOutputSignal]} {
        continue
      }
      if {$direction eq "in" && ![$iterm isInputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        if {$direction eq "out" && ![$other isInputSignal]} {
          continue
        }
        if {$direction eq "in" && ![$other isOutputSignal]} {
          continue
        }
        set next [$other getInst]
        set master [$next getMaster]
        if {[info exists seen([$next getName])] || ![$master isCore] || [$master isSequential]} {
          continue
        }
        set seen([$next getName]) $next
        lappend queue $next
      }
    }
  }
  return [array get seen]
}

set map_flops [flop_set {u_core.u_remap.tx_select* u_core.u_remap.tx_idle* u_core.u_remap.active_tx_map*}]
set mask_flops [flop_set {u_core.u_remap.tx_fault_active* u_core.u_remap.tx_parity*}]
set upset_flops [flop_set {u_core.u_remap.upset*}]
foreach {kind flops} [list map $map_flops mask $mask_flops upset $upset_flops] {
  if {[llength $flops] == 0} {
    error "no register of the transmit map check's $kind found"
  }
}
array set from_map [cone $map_flops out]
array set from_mask [cone $mask_flops out]
array set to_upset [cone $upset_flops in]
set check_places {}
foreach name [array names from_map] {
  if {[info exists from_mask($name)] && [info exists to_upset($name)]} {
    lappend check_places [$from_map($name) getLocation]
  }
}
if {[llength $check_places] < 20} {
  error "[llength $check_places] cells of the transmit map check found, too few to place cluster r4"
}
set x [median [lmap place $check_places {lindex $place 0}]]
set y [median [lmap place $check_places {lindex $place 1}]]
lassign [free_point $x $y] px py moved
lappend cluster_order r4
set cluster_region(r4) remap
set cluster_start(r4) [list $px $py]
puts [format "cluster r4  remap   at the transmit map check's %d cells, median (%.0f, %.0f) um, start (%.0f, %.0f) um, moved %.0f um" \
  [llength $check_places] [um [expr {$x - $core_x}]] [um [expr {$y - $core_y}]] [um [expr {$px - $core_x}]] \
  [um [expr {$py - $core_y}]] $moved]

# the spares
# Each cluster gets one group, set in rows around its start point at about
# half density. Inputs, clock pins included, go to tie cells, eight to a
# tie, and the cells are dont_touch. The spares are made after the scan
# chains are stitched, so no spare flop joins a chain.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_cells {}
foreach cluster $cluster_order {
  lassign $cluster_start($cluster) cx cy
  set width [dbu $footprint_w]
  set x [expr {$cx - $width / 2}]
  set y [expr {$cy - [dbu [expr {$footprint_h / 2.0}]]}]
  set cluster_cells($cluster) {}
  foreach {kind master_name count} $spare_group {
    set master [$db findMaster $master_name]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${spare_prefix}${cluster}_${kind}_$n]
      if {$x + [$master getWidth] > $cx + $width / 2} {
        set x [expr {$cx - $width / 2}]
        set y [expr {$y + $row_height}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + 2 * [$master getWidth]}]
      lappend cluster_cells($cluster) $inst
      lappend spare_cells $inst
    }
  }

  set inputs {}
  foreach inst $cluster_cells($cluster) {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
  }
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set loads [lrange $inputs $first [expr {$first + $tie_fanout - 1}]]
    set net [odb::dbNet_create $block ${spare_prefix}${cluster}_tie_$tie_index]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${spare_prefix}${cluster}_tielo_$tie_index]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set tx 0
    set ty 0
    foreach iterm $loads {
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] lx ly
      incr tx $lx
      incr ty $ly
    }
    $tie setLocation [expr {$tx / [llength $loads]}] [expr {$ty / [llength $loads]}]
    $tie setPlacementStatus PLACED
    $net setDoNotTouch 1
    lappend cluster_cells($cluster) $tie
    lappend spare_cells $tie
    incr tie_index
  }
  set cluster_inputs($cluster) [llength $inputs]
}
foreach inst $spare_cells {
  join_region $inst
  $inst setDoNotTouch 1
}
global_connect
detailed_placement
check_placement -verbose

# placed clusters
# A cluster's centre is the mean place of its cells. Each register is
# served by the nearest cluster of any region, and must lie within the
# reach of it; legalization must have kept each cluster's cells together.
foreach cluster $cluster_order {
  set sx 0
  set sy 0
  foreach inst $cluster_cells($cluster) {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $cluster_cells($cluster)]
  set cluster_centre($cluster) [list [expr {$sx / $count}] [expr {$sy / $count}]]
  set served($cluster) {}
}
set distances {}
foreach {region patterns axis clusters} $regions {
  foreach register $region_registers($region) {
    lassign $register name x y
    set best ""
    set best_distance 1e18
    foreach cluster $cluster_order {
      lassign $cluster_centre($cluster) cx cy
      set distance [manhattan $x $y $cx $cy]
      if {$distance < $best_distance} {
        set best $cluster
        set best_distance $distance
      }
    }
    lappend served($best) [list $name [um $best_distance]]
    lappend distances [um $best_distance]
  }
}
set distances [lsort -real $distances]
set reach_95 [lindex $distances [expr {int(0.95 * [llength $distances])}]]
set spare_report [open $::env(REPORTS_DIR)/4_spares.rpt w]
puts $spare_report "# generated by flow/spares.tcl: the spare clusters as placed"
puts $spare_report "# places in um from the core's lower left corner; reach is the largest Manhattan"
puts $spare_report "# distance to the cluster's centre from a register that it serves (whose nearest cluster it is)"
puts $spare_report [format "%-7s %-7s %9s %9s %9s %6s %6s %7s %9s %9s" cluster region centre_x centre_y \
  registers spares ties inputs reach_um spread_um]
set failures 0
set totals [dict create]
foreach cluster $cluster_order {
  set sx 0
  set sy 0
  set logic 0
  set ties 0
  foreach inst $cluster_cells($cluster) {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
    if {[[$inst getMaster] getName] eq $tie_master} {
      incr ties
    } else {
      incr logic
    }
    dict incr totals [[$inst getMaster] getName]
  }
  lassign $cluster_centre($cluster) mx my
  set reach 0.0
  set farthest ""
  foreach member $served($cluster) {
    lassign $member name distance
    if {$distance > $reach} {
      set reach $distance
      set farthest $name
    }
  }
  set spread 0.0
  foreach inst $cluster_cells($cluster) {
    lassign [$inst getLocation] x y
    set spread [expr {max($spread, [um [expr {abs($x - $mx) + abs($y - $my)}]])}]
  }
  puts $spare_report [format "%-7s %-7s %9.0f %9.0f %9d %6d %6d %7d %9.0f %9.0f" $cluster $cluster_region($cluster) \
    [um [expr {$mx - $core_x}]] [um [expr {$my - $core_y}]] [llength $served($cluster)] $logic $ties \
    $cluster_inputs($cluster) $reach $spread]
  if {$reach > $reach_um} {
    puts "spare cluster $cluster: FAIL, register $farthest lies [format %.0f $reach] um away, over the reach of $reach_um um"
    incr failures
  }
  if {$spread > 150.0} {
    puts "spare cluster $cluster: FAIL, legalization spread its cells up to [format %.0f $spread] um from its centre"
    incr failures
  }
}
set total_cells 0
set total_area 0.0
puts $spare_report ""
puts $spare_report [format "%-22s %6s %10s" cell count area_um2]
foreach master_name [lsort [dict keys $totals]] {
  set master [$db findMaster $master_name]
  set count [dict get $totals $master_name]
  set area [expr {$count * [um [$master getWidth]] * [um [$master getHeight]]}]
  puts $spare_report [format "%-22s %6d %10.1f" $master_name $count $area]
  incr total_cells $count
  set total_area [expr {$total_area + $area}]
}
puts $spare_report [format "%-22s %6d %10.1f" total $total_cells $total_area]
puts $spare_report ""
puts $spare_report [format "registers: %d, each within %.0f um of a cluster, 95%% within %.0f um (reach limit %.0f um)" \
  [llength $distances] [lindex $distances end] $reach_95 $reach_um]
close $spare_report
puts "[llength $cluster_order] spare clusters, $total_cells cells, [format %.1f $total_area] um2"
if {$failures > 0} {
  error "$failures spare cluster checks failed"
}

