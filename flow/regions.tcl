set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc add_region {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "region $name matches no cell of $patterns"
  }
  puts [format "region %-12s %4d cells in %.0f %.0f %.0f %.0f" $name $members $x0 $y0 $x1 $y1]
}

# registers on the pin edge of each SRAM
# Rows are filled outward from the pin edge, each register as close under
# its pin as the registers before it allow. They are fixed before global
# placement.
set rows [$block getRows]
set site_width [expr {[[[lindex $rows 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex $rows 0] getSite] getHeight] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set scan_masters {}
foreach {plain scan} $scan_twins {
  lappend scan_masters $scan
}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  set registers {}
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set wanted 0
    foreach pattern $pin_edge_pins {
      if {[string match $pattern $pin]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    set register_pin [expr {[$iterm isOutputSignal] ? "D" : "Q"}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$other getMTerm] getName] eq $register_pin && [[$inst getMaster] getName] in $scan_masters
          && [lsearch -exact $registers $inst] < 0} {
        set box [$iterm getBBox]
        lappend registers $inst
        set pin_x([$inst getName]) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  if {[llength $registers] == 0} {
    error "no register stands on the pins of [$sram getName]"
  }

  set box [$sram getBBox]
  set flipped [expr {[$sram getOrient] eq "MX"}]
  if {$flipped} {
    set first_row [expr {$core_y0 + ceil(([$box yMax] / double($dbu) + $sram_pin_halo - $core_y0) / $row_height) * $row_height}]
  } else {
    set first_row [expr {$core_y0 + floor(([$box yMin] / double($dbu) - $sram_pin_halo - $core_y0) / $row_height) * $row_height - $row_height}]
  }
  for {set row 0} {$row < $pin_edge_rows} {incr row} {
    set row_end($row) -1e9
  }
  set left [expr {max($core_x0, [$box xMin] / double($dbu))}]
  set right [expr {[$box xMax] / double($dbu)}]
  foreach inst [lsort -command {apply {{a b} {expr {$::pin_x([$a getName]) < $::pin_x([$b getName]) ? -1 : 1}}}} $registers] {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set wanted_x [expr {max($left, $pin_x([$inst getName]) - $width / 2.0)}]
    set best_row -1
    foreach row [lsort -integer [array names row_end]] {
      set x [expr {max($wanted_x, $row_end($row))}]
      set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
      if {$x + $width > $right} {
        continue
      }
      if {$best_row < 0 || abs($x - $wanted_x) < abs($best_x - $wanted_x) - $row_height} {
        set best_row $row
        set best_x $x
      }
    }
    if {$best_row < 0} {
      error "the pin edge of [$sram getName] has no room for [$inst getName]"
    }
    set y [expr {$flipped ? $first_row + $best_row * $row_height : $first_row - $best_row * $row_height}]
    set row_end($best_row) [expr {$best_x + $width}]
    set orient [expr {round(($y - $core_y0) / $row_height) % 2 ? "MX" : "R0"}]
    $inst setOrient $orient
    $inst setLocation [expr {round($best_x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  }
  puts [format "pin edge of %s: %d registers in %d rows" [$sram getName] [llength $registers] $pin_edge_rows]
}

# channels of each SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  regexp {^[^./\\]+} [$inst getName] name
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] / double($dbu) + $sram_pin_halo}]
    set y1 [expr {$y0 + $sram_channel - $sram_pin_halo - $sram_halo}]
  } else {
    set y1 [expr {[$box yMin] / double($dbu) - $sram_pin_halo}]
    set y0 [expr {max($y1 - $sram_channel + $sram_pin_halo + $sram_halo, [$core yMin] / double($dbu))}]
  }
  add_region channel_[string range $name 7 end] [list $x0 $y0 $x1 $y1] $channel_members($name)
}

# bands along the pads
foreach band [lsort [array names band_box]] {
  set box {}
  foreach offset $band_box($band) low {xMin yMin xMin yMin} high {xMax yMax xMax yMax} {
    set low [expr {[$core $low] / double($dbu)}]
    set high [expr {[$core $high] / double($dbu)}]
    if {$offset eq "end"} {
      lappend box $high
    } elseif {$offset < 0} {
      lappend box [expr {$high + $offset}]
    } else {
      lappend box [expr {$low + $offset}]
    }
  }
  add_region $band $box $band_members($band)
}

# transmit output cells beside their pads
# Each bit's output registers, lags, output xor and test mux stand in one
# row at the height of its pad, the test mux next to the core's edge, so
# that every pad input sees the same short wire as that of tx_clk_fwd.
set core_x1 [expr {[$core xMax] / double($dbu)}]
array unset output_cells
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_tx_lane_(\d)\.u_ddr_out\.g_bit\[(\d)\]\.(.*)$} $name -> lane bit part]} {
    set pad u_pad_tx_data_[expr {4 * $lane + $bit}]
  } elseif {[regexp {^u_tx_lane_(\d)\.u_ddr_out\.(rise_state|fall_state|fall_hold)\[(\d)\]} $name -> lane part bit]} {
    set pad u_pad_tx_data_[expr {4 * $lane + $bit}]
  } elseif {[regexp {^u_tx_fwd\.g_bit\[0\]\.(.*)$} $name -> part]} {
    set pad u_pad_tx_clk_fwd
  } elseif {[regexp {^u_tx_fwd\.(rise_state|fall_state|fall_hold)} $name -> part]} {
    set pad u_pad_tx_clk_fwd
  } elseif {[regexp {^u_tx_lane_(\d)\.u_ddr_out\.g_reset\[(\d)\]\.(.*)$} $name -> lane bit part]} {
    set pad u_pad_tx_data_[expr {4 * $lane + $bit}]
  } elseif {[regexp {^u_tx_fwd\.g_reset\[0\]\.(.*)$} $name -> part]} {
    set pad u_pad_tx_clk_fwd
  } else {
    continue
  }

  # order from the core's edge inward, along the signal backwards
  if {$part eq "u_test_mux.u_cell"} {
    set rank 0
  } elseif {[string match u_lag.g_trim.* $part]} {
    set rank 1
  } elseif {[regexp {^u_lag\.g_cell\[(\d+)\]} $part -> stage]} {
    set rank [expr {20 - $stage}]
  } elseif {$part eq "u_xor.u_cell"} {
    set rank 30
  } elseif {[string match u_rise_lag.g_trim.* $part]} {
    set rank 31
  } elseif {[regexp {^u_rise_lag\.g_cell\[(\d+)\]} $part -> stage]} {
    set rank [expr {40 - $stage}]
  } elseif {$part in {rise_state fall_state fall_hold}} {
    set rank 50
  } elseif {[string match u_split.* $part]} {
    set rank 60
  } elseif {[string match u_fall_lag.g_trim.* $part]} {
    set rank 70
  } elseif {[regexp {^u_fall_lag\.g_cell\[(\d+)\]} $part -> stage]} {
    set rank [expr {61 + $stage}]
  } else {
    error "transmit output cell $name has no place in its row"
  }
  lappend output_cells($pad) [list $rank $inst]
}
if {[array size output_cells] != 21} {
  error "transmit output cells found for [array size output_cells] pads, not 21"
}
foreach pad [lsort [array names output_cells]] {
  set pad_box [[$block findInst $pad.g_16ma.u_cell] getBBox]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2.0 / $dbu}]
  set row [expr {round(($pad_y - $core_y0) / $row_height - 0.5)}]
  set y [expr {$core_y0 + $row * $row_height}]
  set x $core_x1
  foreach item [lsort -integer -index 0 $output_cells($pad)] {
    set inst [lindex $item 1]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set x [expr {$core_x0 + floor(($x - $width - $core_x0) / $site_width + 1e-6) * $site_width}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  }
  puts [format "output cells of %s: %d in the row at %.2f um" $pad [llength $output_cells($pad)] $y]
}
