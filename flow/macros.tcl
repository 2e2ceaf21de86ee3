set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# macros by name
array unset sram_by_name
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  regexp {^[^./\\]+} [$inst getName] base
  set sram_by_name($base) $inst
}
foreach stack {a b} {
  foreach name $stack_members($stack) {
    if {![info exists sram_by_name($name)]} {
      error "SRAM $name is not in the netlist"
    }
  }
}
if {[array size sram_by_name] != 6} {
  error "the netlist has [array size sram_by_name] SRAMs of $sram_master, not 6"
}

# stacks
# Every SRAM sits in R0 with its pin edge down, over its own channel.
# Offsets are rounded to whole rows and sites so that the rows beside the
# stacks are cut cleanly.
foreach stack {a b} {
  lassign $stack_origin($stack) x_offset y_offset
  set x [expr {$core_x0 + round($x_offset / $site_width) * $site_width}]
  set channel_floor $y_offset
  foreach name $stack_members($stack) {
    set inst $sram_by_name($name)
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$core_y0 + round(($channel_floor + $sram_channel) / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set channel_floor [expr {$y + $height - $core_y0}]
    puts [format "%s at %.2f %.2f (core %.2f %.2f), R0" $name $x $y \
      [expr {$x - $core_x0}] [expr {$y - $core_y0}]]
  }
}

# halos
# The pin edge keeps a narrow halo so that the capture flops stand close
# to the read data pins.
foreach name [lsort [array names sram_by_name]] {
  set box [$sram_by_name($name) getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $sram_halo}]
  set x1 [expr {[$box xMax] / double($dbu) + $sram_halo}]
  set y0 [expr {[$box yMin] / double($dbu) - $sram_pin_halo}]
  set y1 [expr {[$box yMax] / double($dbu) + $sram_halo}]
  set x0 [expr {max($x0, $core_x0)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_pin_halo
check_macros
