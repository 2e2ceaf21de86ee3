set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $::env(RESULTS_DIR)/2_floorplan.odb
source $flow_dir/supplies.tcl

# core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $core_ring_width \
  -spacings $core_ring_spacing -core_offsets $core_ring_offset -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch \
  -offset $mesh_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch \
  -offset $mesh_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM straps
# Horizontal Metal5 straps cross the upright Metal4 bars of VDD!, VDDARRAY!
# and VSS!. The first two VDD straps fall inside the short VDD! bars at the
# pin edge, which end 47 um above it.
define_pdn_grid -name sram -macro -cells $sram_master -orient $sram_orientations \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# pad connections
# The supply pads carry their core-side pins 2 to 40 um inside the cell,
# where the grid generator does not reach, so each VDD and VSS pad gets a
# strap to its own ring wire. VDD is the outer ring wire and meets VDD
# straps on TopMetal2. VSS straps cross the VDD wire on TopMetal1, or on
# Metal5 beside the east and west sides, whose ring wires are TopMetal1.
# The rails stop at the core edge, so the ring carries no via stacks that
# a strap could touch.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cx0 [expr {[$core xMin] / double($dbu)}]
set cy0 [expr {[$core yMin] / double($dbu)}]
set cx1 [expr {[$core xMax] / double($dbu)}]
set cy1 [expr {[$core yMax] / double($dbu)}]

# A via array of the technology's generate rule for one cut layer, as
# large as the crossing allows.
proc via_array {name cut_layer width height} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  foreach rule [$tech getViaGenerateRules] {
    set layers {}
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
      set layer_rule [$rule getViaLayerRule $index]
      lappend layers [[$layer_rule getLayer] getName] $layer_rule
    }
    if {[dict exists $layers $cut_layer]} {
      break
    }
  }
  if {![dict exists $layers $cut_layer]} {
    error "no via rule cuts $cut_layer"
  }
  set metals [lsort -command {apply {{a b} {
    expr {[[[ord::get_db_tech] findLayer $a] getRoutingLevel] - [[[ord::get_db_tech] findLayer $b] getRoutingLevel]}
  }}} [lsearch -all -inline -not -exact [dict keys $layers] $cut_layer]]
  lassign $metals bottom top
  set cut $cut_layer
  set cut_rule [dict get $layers $cut_layer]
  set cut_box [$cut_rule getRect]
  set cut_size [expr {[$cut_box dx]}]
  set pitch [lindex [$cut_rule getSpacing] 0]
  lassign [[dict get $layers $bottom] getEnclosure] bottom_x bottom_y
  lassign [[dict get $layers $top] getEnclosure] top_x top_y
  set enclosure [expr {max($bottom_x, $bottom_y, $top_x, $top_y)}]
  set columns [expr {int(floor(($width * $dbu - 2 * $enclosure - $cut_size) / $pitch)) + 1}]
  set rows [expr {int(floor(($height * $dbu - 2 * $enclosure - $cut_size) / $pitch)) + 1}]
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing [expr {$pitch - $cut_size}]
  $params setYCutSpacing [expr {$pitch - $cut_size}]
  $params setXBottomEnclosure $bottom_x
  $params setYBottomEnclosure $bottom_y
  $params setXTopEnclosure $top_x
  $params setYTopEnclosure $top_y
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $via setViaGenerateRule $rule
  $via setViaParams $params
  return $via
}

# grid stripes that run out into the ring on each side
foreach side {north south east west} {
  set stripes($side) {}
}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {$y1 > $cy1} {lappend stripes(north) [list $layer $x0 $x1]}
      if {$y0 < $cy0} {lappend stripes(south) [list $layer $x0 $x1]}
      if {$x1 > $cx1} {lappend stripes(east) [list $layer $y0 $y1]}
      if {$x0 < $cx0} {lappend stripes(west) [list $layer $y0 $y1]}
    }
  }
}

set ring_outer [expr {$core_ring_offset + $core_ring_width + $core_ring_spacing}]
set half [expr {$pad_strap_width / 2.0}]
set strapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "sg13g2_IOPadVdd"} {
    set net VDD
    set depth $vdd_pin_depth
    set ring_from $ring_outer
    set pin_margin 7.5
  } elseif {$master_name eq "sg13g2_IOPadVss"} {
    set net VSS
    set depth $vss_pin_depth
    set ring_from $core_ring_offset
    set pin_margin 0.0
  } else {
    continue
  }
  set ring_to [expr {$ring_from + $core_ring_width}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$y0 >= $cy1} {
    set side north
  } elseif {$y1 <= $cy0} {
    set side south
  } elseif {$x0 >= $cx1} {
    set side east
  } else {
    set side west
  }
  set vertical [expr {$side in {north south}}]

  # layers
  set via ""
  if {$net eq "VDD"} {
    set layer TopMetal2
    if {!$vertical} {
      set via TopVia2
    }
  } elseif {$vertical} {
    set layer TopMetal1
    set via TopVia2
  } else {
    set layer Metal5
    set via TopVia1
  }

  # strap position along the pad, clear of stripes on the strap's layer
  # and of their vias into the ring
  if {$vertical} {
    set low [expr {$x0 + $pin_margin + $half}]
    set high [expr {$x1 - $pin_margin - $half}]
  } else {
    set low [expr {$y0 + $pin_margin + $half}]
    set high [expr {$y1 - $pin_margin - $half}]
  }
  set middle [expr {($low + $high) / 2.0}]
  set best ""
  for {set step 0} {$step <= 2 * ($high - $low)} {incr step} {
    set offset [expr {($step % 2 ? -1 : 1) * ($step / 2) * 0.5}]
    set centre [expr {$middle + $offset}]
    if {$centre < $low || $centre > $high} {
      continue
    }
    set clear 1
    foreach stripe $stripes($side) {
      lassign $stripe stripe_layer from to
      if {$stripe_layer ne $layer && !($via ne "" && $stripe_layer in {TopMetal1 TopMetal2})} {
        continue
      }
      if {$centre + $half + $pad_strap_clearance > $from && $centre - $half - $pad_strap_clearance < $to} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best $centre
      break
    }
  }
  if {$best eq ""} {
    error "no room for the supply strap of [$inst getName] between the grid stripes"
  }

  switch $side {
    north {
      set strap [list [expr {$best - $half}] [expr {$cy1 + $ring_from}] [expr {$best + $half}] [expr {$y0 + $depth}]]
      set crossing [list [expr {$best - $half}] [expr {$cy1 + $ring_from}] [expr {$best + $half}] [expr {$cy1 + $ring_to}]]
    }
    south {
      set strap [list [expr {$best - $half}] [expr {$y1 - $depth}] [expr {$best + $half}] [expr {$cy0 - $ring_from}]]
      set crossing [list [expr {$best - $half}] [expr {$cy0 - $ring_to}] [expr {$best + $half}] [expr {$cy0 - $ring_from}]]
    }
    east {
      set strap [list [expr {$cx1 + $ring_from}] [expr {$best - $half}] [expr {$x0 + $depth}] [expr {$best + $half}]]
      set crossing [list [expr {$cx1 + $ring_from}] [expr {$best - $half}] [expr {$cx1 + $ring_to}] [expr {$best + $half}]]
    }
    west {
      set strap [list [expr {$x1 - $depth}] [expr {$best - $half}] [expr {$cx0 - $ring_from}] [expr {$best + $half}]]
      set crossing [list [expr {$cx0 - $ring_to}] [expr {$best - $half}] [expr {$cx0 - $ring_from}] [expr {$best + $half}]]
    }
  }

  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  lassign $strap sx0 sy0 sx1 sy1
  odb::dbSBox_create $wire [$tech findLayer $layer] [expr {round($sx0 * $dbu)}] [expr {round($sy0 * $dbu)}] \
    [expr {round($sx1 * $dbu)}] [expr {round($sy1 * $dbu)}] STRIPE
  if {$via ne ""} {
    lassign $crossing vx0 vy0 vx1 vy1
    set via_master [via_array pad_via_$strapped $via [expr {$vx1 - $vx0}] [expr {$vy1 - $vy0}]]
    odb::dbSBox_create $wire $via_master [expr {round(($vx0 + $vx1) / 2.0 * $dbu)}] \
      [expr {round(($vy0 + $vy1) / 2.0 * $dbu)}] STRIPE
  }
  incr strapped
}
puts "power grid: $strapped supply pads strapped to the core ring"

global_connect

# grid checks
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def
