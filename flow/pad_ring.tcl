# pads by name
set block [ord::get_db_block]
array unset pad_by_name
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad]} {
    continue
  }
  regexp {^[^./\\]+} [$inst getName] base
  if {[info exists pad_by_name($base)]} {
    error "two pad cells belong to $base"
  }
  set pad_by_name($base) $inst
}

set listed 0
foreach edge {north east south west} {
  foreach name $pad_order($edge) {
    if {![info exists pad_by_name($name)]} {
      error "pad $name of the $edge edge is not in the netlist"
    }
    incr listed
  }
}
if {$listed != [array size pad_by_name] || $listed != $pad_count} {
  error "the netlist has [array size pad_by_name] pads and the ring lists $listed, not $pad_count"
}

proc supply_pad {inst} {
  return [expr {[[$inst getMaster] getType] eq "PAD_POWER"}]
}

# die from the longest edge
set dbu [$block getDbUnitsPerMicron]
set corner_size [expr {[[[ord::get_db] findMaster $corner_master] getWidth] / double($dbu)}]
set ring_depth [expr {$seal_ring_margin + $bond_pad_size + $corner_size}]
set longest 0.0
puts "pad ring derivation (um)"
puts [format "  %-6s %5s %8s %7s %8s" edge pads "pad sum" fillers length]
foreach edge {north east south west} {
  set pad_sum 0.0
  set gaps 0
  set previous_supply 0
  foreach name $pad_order($edge) {
    set inst $pad_by_name($name)
    set pad_sum [expr {$pad_sum + [[$inst getMaster] getWidth] / double($dbu)}]
    set this_supply [supply_pad $inst]
    if {$this_supply || $previous_supply} {
      incr gaps
    }
    set previous_supply $this_supply
  }
  if {$previous_supply} {
    incr gaps
  }
  set edge_length($edge) [expr {$pad_sum + $gaps * $supply_pad_gap}]
  set longest [expr {max($longest, $edge_length($edge))}]
  puts [format "  %-6s %5d %8.1f %7.1f %8.1f" $edge [llength $pad_order($edge)] \
    $pad_sum [expr {$gaps * $supply_pad_gap}] $edge_length($edge)]
}
set die_size [expr {ceil(2.0 * $ring_depth + $longest)}]
puts [format "  die = 2 x (%.0f seal ring + %.0f bond pad + %.0f corner) + %.1f = %.0f um square" \
  $seal_ring_margin $bond_pad_size $corner_size $longest $die_size]

# core inside the ring, on the site and track grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $core_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set inner [expr {$ring_depth + $core_margin}]
set core_x0 [expr {ceil($inner / $site_width) * $site_width}]
set core_y0 [expr {ceil($inner / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + floor(($die_size - 2.0 * $core_x0) / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + floor(($die_size - 2.0 * $core_y0) / $row_height) * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $core_site

# The technology's own pitches on the thin metals miss the site and row
# grid, which costs the router pin access, so those tracks follow the cells.
foreach layer $cell_grid_track_layers {
  make_tracks $layer -x_offset 0.0 -x_pitch $site_width -y_offset 0.0 -y_pitch $track_pitch_y
}
foreach layer $upper_track_layers {
  make_tracks $layer
}
puts [format "core %.2f %.2f %.2f %.2f (%.2f x %.2f um)" $core_x0 $core_y0 $core_x1 $core_y1 \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# pad rows
make_fake_io_site -name ring_corner_site -width $corner_size -height $corner_size
make_io_sites -horizontal_site $io_site -vertical_site $io_site -corner_site ring_corner_site \
  -offset [expr {$seal_ring_margin + $bond_pad_size}]

# signal and supply pads, centred on each edge or anchored
set row_name(north) IO_NORTH
set row_name(south) IO_SOUTH
set row_name(east) IO_EAST
set row_name(west) IO_WEST
set span [expr {$die_size - 2.0 * $ring_depth}]
foreach edge {north east south west} {
  set position [expr {$ring_depth + floor(($span - $edge_length($edge)) / 2.0)}]
  if {[info exists pad_anchor($edge)]} {
    lassign $pad_anchor($edge) anchor_pad anchor_offset
    set core_origin [expr {$edge in {north south} ? $core_x0 : $core_y0}]
    set names $pad_order($edge)
    if {$edge eq "west"} {
      set names [lreverse $names]
    }
    set before 0.0
    set previous_supply 0
    foreach name $names {
      set inst $pad_by_name($name)
      set this_supply [supply_pad $inst]
      if {$this_supply || $previous_supply} {
        set before [expr {$before + $supply_pad_gap}]
      }
      set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
      if {$name eq $anchor_pad} {
        set before [expr {$before + $width / 2.0}]
        break
      }
      set before [expr {$before + $width}]
      set previous_supply $this_supply
    }
    set position [expr {round($core_origin + $anchor_offset - $before)}]
    set position [expr {max($ring_depth, min($position, $ring_depth + $span - $edge_length($edge)))}]
  }
  set previous_supply 0
  set names $pad_order($edge)
  if {$edge eq "west"} {
    set names [lreverse $names]
  }
  foreach name $names {
    set inst $pad_by_name($name)
    set this_supply [supply_pad $inst]
    if {$this_supply || $previous_supply} {
      set position [expr {$position + $supply_pad_gap}]
    }
    place_pad -row $row_name($edge) -location $position [$inst getName]
    set position [expr {$position + [[$inst getMaster] getWidth] / double($dbu)}]
    set previous_supply $this_supply
  }
}

# corners, fillers and bond pads
place_corners $corner_master
foreach edge {north east south west} {
  place_io_fill -row $row_name($edge) {*}$io_filler_masters
}
connect_by_abutment
set pad_names {}
foreach name [lsort [array names pad_by_name]] {
  lappend pad_names [$pad_by_name($name) getName]
}
place_bondpad -bond $bond_pad_master -offset [list 5.0 [expr {-$bond_pad_size}]] $pad_names
remove_io_rows
