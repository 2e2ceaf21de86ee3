source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name passed text} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc base_name {inst} {
  regexp {^[^./\\]+} [$inst getName] base
  return $base
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# instances by kind
set pads {}
set macros {}
set cells {}
set fillers {}
set corners {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {$master_name eq $sram_master} {
    lappend macros $inst
  } elseif {$master_name eq $corner_master} {
    lappend corners $inst
  } elseif {$master_name in $io_filler_masters} {
    lappend fillers $inst
  } elseif {$master_name eq $bond_pad_master} {
    lappend bond_pads $inst
  } elseif {[$master isPad]} {
    lappend pads $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# die
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
result die [expr {$die_width == $die_height}] [format "%.2f x %.2f um" $die_width $die_height]

# utilization
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {[llength $cells] > 0 && $utilization <= $target_utilization}] \
  [format "%.1f%% of %.3f mm2 (cells %.3f mm2, SRAMs %.3f mm2), at most %.0f%%" \
    $utilization [expr {$core_area / 1e6}] [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] \
    $target_utilization]

# pad sides and order
set pad_names {}
foreach inst $pads {
  lappend pad_names [base_name $inst]
  set pad_by_name([base_name $inst]) $inst
}
set listed {}
foreach edge {north east south west} {
  set listed [concat $listed $pad_order($edge)]
}
result pad_count [expr {[llength $pads] == $pad_count && [lsort $pad_names] eq [lsort $listed]}] \
  "[llength $pads] pads, [llength $corners] corners, [llength $bond_pads] bond pads, $pad_count listed"
result corners_and_bonds [expr {[llength $corners] == 4 && [llength $bond_pads] == $pad_count}] \
  "[llength $corners] corners, [llength $bond_pads] bond pads"

proc edge_of {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die $::die
  set distance(west) [expr {$x - [$die xMin]}]
  set distance(east) [expr {[$die xMax] - $x}]
  set distance(south) [expr {$y - [$die yMin]}]
  set distance(north) [expr {[$die yMax] - $y}]
  set nearest north
  foreach edge {east south west} {
    if {$distance($edge) < $distance($nearest)} {
      set nearest $edge
    }
  }
  return $nearest
}

foreach edge {north east south west} {
  set wrong {}
  set positions {}
  foreach name $pad_order($edge) {
    if {![info exists pad_by_name($name)]} {
      lappend wrong "$name missing"
      continue
    }
    set inst $pad_by_name($name)
    if {[edge_of $inst] ne $edge} {
      lappend wrong "$name on the [edge_of $inst] edge"
    }
    set box [$inst getBBox]
    if {$edge in {north south}} {
      lappend positions [$box xMin]
    } else {
      lappend positions [$box yMin]
    }
  }
  if {$edge eq "west"} {
    set positions [lreverse $positions]
  }
  set ordered [expr {[llength $positions] > 0 && $positions eq [lsort -integer $positions]}]
  if {!$ordered} {
    lappend wrong "pads out of order"
  }
  result pads_$edge [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $pad_order($edge)] pads in order"}]
}

# fillers beside supply pads
set bare {}
foreach inst $pads {
  if {[[$inst getMaster] getType] ne "PAD_POWER"} {
    continue
  }
  set box [box_list [$inst getBBox]]
  set vertical [expr {[edge_of $inst] in {east west}}]
  foreach side {low high} {
    lassign $box x0 y0 x1 y1
    if {$vertical} {
      set probe [expr {$side eq "low" ? [list $x0 [expr {$y0 - 1}] $x1 $y0] : [list $x0 $y1 $x1 [expr {$y1 + 1}]]}]
    } else {
      set probe [expr {$side eq "low" ? [list [expr {$x0 - 1}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + 1}] $y1]}]
    }
    set found 0
    foreach filler $fillers {
      if {[overlaps $probe [box_list [$filler getBBox]]]} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend bare "[base_name $inst] ($side side)"
    }
  }
}
result supply_pad_fillers [expr {[llength $bare] == 0}] \
  [expr {[llength $bare] ? "no filler beside [join $bare {, }]" : "every supply pad has an I/O filler on both sides"}]

# macros
set core_x0 [$core xMin]
set core_y0 [$core yMin]
array unset macro_by_name
foreach inst $macros {
  set macro_by_name([base_name $inst]) $inst
}
set faults {}
foreach inst $macros {
  set name [base_name $inst]
  set orient [$inst getOrient]
  set box [box_list [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {$orient ni $sram_orientations} {
    lappend faults "$name in $orient"
  }
  if {$x1 - $x0 <= $y1 - $y0} {
    lappend faults "$name stands with its long side north-south"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_list [$other getBBox]]]} {
      lappend faults "$name overlaps [base_name $other]"
    }
  }

  # its channel lies on the pin edge, R0 below and MX above
  set channel [expr {round($sram_channel * $dbu * 0.95)}]
  if {$orient eq "MX"} {
    set channel_box [list $x0 $y1 $x1 [expr {$y1 + $channel}]]
  } else {
    set channel_box [list $x0 [expr {$y0 - $channel}] $x1 $y0]
  }
  lassign $channel_box cx0 cy0 cx1 cy1
  if {$cy0 < [$core yMin] || $cy1 > [$core yMax]} {
    lappend faults "$name has no channel on its pin edge"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $channel_box [box_list [$other getBBox]]]} {
      lappend faults "$name faces [base_name $other] across less than its channel"
    }
  }
}
result macro_count [expr {[llength $macros] == 6}] "[llength $macros] SRAMs of $sram_master"
result macro_placement [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults ", "] : "R0 or MX, long side east-west, pin edge on its own channel"}]

# stacks
set faults {}
foreach stack {a b} {
  lassign $stack_origin($stack) x_offset y_offset
  set channel_floor $y_offset
  foreach name $stack_members($stack) {
    if {![info exists macro_by_name($name)]} {
      lappend faults "$name missing"
      continue
    }
    lassign [box_list [$macro_by_name($name) getBBox]] x0 y0 x1 y1
    set dx [expr {[um [expr {$x0 - $core_x0}]] - $x_offset}]
    set dy [expr {[um [expr {$y0 - $core_y0}]] - ($channel_floor + $sram_channel)}]
    if {abs($dx) > 1.0 || abs($dy) > 4.0} {
      lappend faults [format "%s off its stack by %.2f %.2f um" $name $dx $dy]
    }
    set channel_floor [um [expr {$y1 - $core_y0}]]
  }
}
result macro_stacks [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults ", "] : "group A on the west edge, group B on the south edge"}]

# halos and keep-outs
set halos {}
foreach inst $macros {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set halo [expr {round($sram_halo * $dbu)}]
  set pin_halo [expr {round($sram_pin_halo * $dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set halo_box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $pin_halo}]]
  } else {
    set halo_box [list [expr {$x0 - $halo}] [expr {$y0 - $pin_halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  lassign $halo_box hx0 hy0 hx1 hy1
  lappend halos [list [base_name $inst] [list [expr {max($hx0, [$core xMin])}] [expr {max($hy0, [$core yMin])}] \
    [expr {min($hx1, [$core xMax])}] [expr {min($hy1, [$core yMax])}]]]
}
set uncovered {}
foreach halo $halos {
  lassign $halo name halo_box
  lassign $halo_box hx0 hy0 hx1 hy1
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_list [$blockage getBBox]] bx0 by0 bx1 by1
    if {![$blockage isSoft] && $bx0 <= $hx0 && $by0 <= $hy0 && $bx1 >= $hx1 && $by1 >= $hy1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend uncovered $name
  }
}
result keep_outs [expr {[llength $uncovered] == 0}] \
  [expr {[llength $uncovered] ? "no placement blockage over the halo of [join $uncovered {, }]" : \
    "a placement blockage covers the halo of every SRAM"}]
set intruders {}
foreach inst $cells {
  set box [box_list [$inst getBBox]]
  foreach halo $halos {
    if {[overlaps $box [lindex $halo 1]]} {
      lappend intruders "[$inst getName] in the halo of [lindex $halo 0]"
    }
  }
}
result halos [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : \
    [format "no cell within %.0f um of an SRAM (%.0f um on the pin edge)" $sram_halo $sram_pin_halo]}]

# scan
array set twin $scan_twins
set scan_masters {}
foreach {plain scan} $scan_twins {
  lappend scan_masters $scan
}
set scan_enable_net ""
if {[info exists pad_by_name($scan_enable_pad)]} {
  set scan_enable_net [[$pad_by_name($scan_enable_pad) findITerm p2c] getNet]
}

# Repair may rebuild the scan enable tree from buffers or inverter pairs.
proc source_net {net} {
  set inversions 0
  for {set depth 0} {$depth < 1000 && $net ne "NULL" && $net ne ""} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} $master_name]} {
        set next [[[$iterm getInst] findITerm A] getNet]
        if {[string match "sg13g2_inv_*" $master_name]} {
          incr inversions
        }
      }
    }
    if {$next eq ""} {
      return [expr {$inversions % 2 ? "inverted" : $net}]
    }
    set net $next
  }
  return $net
}

# spares
# Spare cells (release 1.2) carry the name prefix spare_, or the one in
# SPARE_PREFIX. An unused spare has every input on a net driven by a tie
# cell and no output with a load; it stands outside the scan chains and
# the scan enable tree, so it is counted apart. A spare whose output has a
# load is in use and judged as any other cell. Any other state of a spare
# fails: an input on a supply net or unconnected, an input on a logic net
# while the outputs are open, or a flop in use whose clock, reset or scan
# pins are still tied. A spare that fails with its outputs open is kept
# out of the scan counts too, so that the spares line alone reports it.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set flop_masters [concat $scan_masters [array names twin]]

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_masters} {
      return 1
    }
  }
  return 0
}

proc has_load {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  return [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}]
}

set logic_cells {}
set unused_spares 0
set unused_spare_flops 0
set spare_ties 0
set used_spares 0
set spare_faults {}
foreach inst $cells {
  if {![string match ${spare_prefix}* [$inst getName]]} {
    lappend logic_cells $inst
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {$master_name in $tie_masters} {
    incr spare_ties
    lappend logic_cells $inst
    continue
  }
  set faults {}
  set logic_inputs {}
  set tied_inputs {}
  set output_used 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {[has_load $iterm]} {
        set output_used 1
      }
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      lappend faults "[$inst getName] $pin unconnected"
    } elseif {[$net getSigType] in {POWER GROUND}} {
      lappend faults "[$inst getName] $pin on supply net [$net getName]"
    } elseif {[tie_driven $net]} {
      lappend tied_inputs $pin
    } else {
      lappend logic_inputs $pin
    }
  }
  if {[llength $faults] == 0 && !$output_used && [llength $logic_inputs] > 0} {
    lappend faults "[$inst getName] [join $logic_inputs /] on logic with its outputs open"
  }
  if {[llength $faults] == 0 && $output_used && $master_name in $flop_masters} {
    set still_tied [lsearch -all -inline -not -exact $tied_inputs D]
    if {[llength $still_tied] > 0} {
      lappend faults "[$inst getName] in use with [join $still_tied /] still tied"
    }
  }
  set spare_faults [concat $spare_faults $faults]
  if {$output_used} {
    lappend logic_cells $inst
    if {[llength $faults] == 0} {
      incr used_spares
    }
  } elseif {[llength $faults] == 0} {
    incr unused_spares
    if {$master_name in $flop_masters} {
      incr unused_spare_flops
    }
  }
}
if {[llength $spare_faults] > 0} {
  set shown [lrange $spare_faults 0 4]
  set more [expr {[llength $spare_faults] > 5 ? ", and [expr {[llength $spare_faults] - 5}] more" : ""}]
  result spares 0 "[llength $spare_faults] [expr {[llength $spare_faults] == 1 ? "fault" : "faults"}] on spare cells: [join $shown {, }]$more"
} elseif {$unused_spares + $spare_ties + $used_spares == 0} {
  result spares 1 "no cell named ${spare_prefix}*, so none is counted apart"
} else {
  result spares 1 [format "%d unused spare cells (%d flops), every input tied, every output open, and %d tie cells%s" \
    $unused_spares $unused_spare_flops $spare_ties \
    [expr {$used_spares ? ", $used_spares in use, judged as logic" : ""}]]
}

set plain_flops 0
set scan_flops 0
set wrong_enable 0
set stitched 0
foreach inst $logic_cells {
  set master_name [[$inst getMaster] getName]
  if {[info exists twin($master_name)]} {
    incr plain_flops
  }
  if {$master_name in $scan_masters || $master_name eq $clock_gate_master} {
    set enable [source_net [[$inst findITerm SCE] getNet]]
    if {$enable ne $scan_enable_net} {
      incr wrong_enable
    }
  }
  if {$master_name in $scan_masters} {
    incr scan_flops
    if {[source_net [[$inst findITerm SCD] getNet]] ne [source_net [[$inst findITerm Q] getNet]]} {
      incr stitched
    }
  }
}
result scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, $plain_flops flops without scan"
result scan_enable [expr {$scan_enable_net ne "" && $wrong_enable == 0}] \
  [expr {$wrong_enable ? "$wrong_enable scan flops or clock gates off scan_en" : \
    "every scan flop and clock gate takes its test enable from scan_en"}]
if {$scan_chains_stitched} {
  # A chain input is traced back through buffers, hold delay cells,
  # inverter pairs and lockup latches to the flop or pad that feeds it.
  proc chain_source {net} {
    set inversions 0
    set latches 0
    for {set depth 0} {$depth < 1000 && $net ne "NULL" && $net ne ""} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {$master_name in $::scan_masters || [[$inst getMaster] isPad]} {
        return [expr {$inversions % 2 ? "" : [list $inst $latches]}]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master_name]} {
        if {[string match "sg13g2_inv_*" $master_name]} {
          incr inversions
        }
        set net [[$inst findITerm A] getNet]
      } elseif {[string match "sg13g2_dllrq_*" $master_name]} {
        incr latches
        set net [[$inst findITerm D] getNet]
      } else {
        return ""
      }
    }
    return ""
  }

  set heads {}
  set broken 0
  array unset successor
  array unset latches_before
  foreach inst $logic_cells {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    lassign [chain_source [[$inst findITerm SCD] getNet]] source latches
    if {$source eq "" || [info exists successor($source)]} {
      incr broken
    } elseif {[[$source getMaster] isPad]} {
      lappend heads $inst
      set latches_before($inst) $latches
    } else {
      set successor($source) $inst
      set latches_before($inst) $latches
    }
  }
  set lengths {}
  set lockups 0
  foreach head $heads {
    set length 0
    set inst $head
    while {$inst ne "" && $length <= $scan_flops} {
      incr length
      incr lockups $latches_before($inst)
      set inst [expr {[info exists successor($inst)] ? $successor($inst) : ""}]
    }
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}[concat 0 $lengths]]
  set shortest [tcl::mathfunc::min {*}[concat $longest $lengths]]
  result scan_chains [expr {[llength $heads] == $scan_chain_count && [tcl::mathop::+ 0 {*}$lengths] == $scan_flops \
      && $broken == 0 && $longest <= 1.1 * $shortest}] \
    "[llength $heads] chains of $lengths flops, $lockups lockup latches, $broken scan inputs off a chain"
} else {
  result scan_chains [expr {$stitched == 0}] \
    [expr {$stitched ? "$stitched scan inputs stitched, but the flow leaves the chains unstitched" : \
      "not stitched yet, so chain count and length are not checked"}]
}

# routing layers
set tech [ord::get_db_tech]
set highest [$tech findLayer $highest_signal_layer]
set flow_layers_ok 1
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[[$tech findLayer $high] getRoutingLevel] > [$highest getRoutingLevel]
      || [[$tech findLayer $low] getRoutingLevel] < 1} {
    set flow_layers_ok 0
  }
}
# Routed wires are read from the DEF text, since the database holds them
# only in encoded form.
set high_wires 0
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$highest getRoutingLevel]} {
    lappend high_layers [$layer getName]
  }
}
set stream [open $::env(PLACED_DEF)]
set in_nets 0
while {[gets $stream line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
      if {$layer in $high_layers} {
        incr high_wires
      }
    }
  }
}
close $stream
result routing_layers [expr {$flow_layers_ok && $high_wires == 0}] \
  "signals $signal_layers, clocks $clock_layers, $high_wires signal wires above $highest_signal_layer"

if {$failures > 0} {
  error "$failures floorplan checks failed"
}
puts "all floorplan checks passed"
