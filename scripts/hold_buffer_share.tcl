set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set limit [expr {[info exists ::env(HOLD_BUFFER_LIMIT)] ? $::env(HOLD_BUFFER_LIMIT) : $hold_buffer_limit_pct}]
# Spare cells (release 1.2) carry this name prefix, their tie cells too.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu) / double($::dbu)}]
}

# standard cells, fill aside
# The spares are no hold buffers and are counted apart: the share is taken
# of the logic's cell area without them, the stricter of the two readings.
# The utilization counts every cell, spares included.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set macro_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  if {![$master isCore] || [$master getName] in $fill_cells} {
    continue
  }
  # A spare counts apart while unused, with no output connected. A used
  # spare is a logic cell, and a used spare delay cell a hold buffer, since
  # a metal-only fix uses delay cells only to mend hold.
  set spare [string match ${spare_prefix}* [$inst getName]]
  # A spare tie cell is unused while it ties spares alone.
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[string match sg13g2_tie* [$master getName]]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ![string match ${spare_prefix}* [[$load getInst] getName]]} {
          set used 1
        }
      }
    } else {
      set used 1
    }
  }
  if {$spare && !$used} {
    set spare_area [expr {$spare_area + [area_um2 $master]}]
    incr spare_count
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  incr cell_count
  if {[string match ${hold_buffer_prefix}* [$inst getName]]
      || ($spare && [string match sg13g2_dlygate* [$master getName]])} {
    set hold_area [expr {$hold_area + [area_um2 $master]}]
    incr hold_count
  }
}
if {$cell_count == 0} {
  puts "hold buffer share: FAIL, the database holds no standard cells"
  exit 1
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / double($dbu)}]
set share [expr {100.0 * $hold_area / $cell_area}]
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]

puts [format "%-28s %14s" figure value]
puts [format "%-28s %14d" "standard cells" $cell_count]
puts [format "%-28s %14.1f" "cell area (um2)" $cell_area]
puts [format "%-28s %14d" "unused spare cells, apart" $spare_count]
puts [format "%-28s %14.1f" "unused spare area (um2)" $spare_area]
puts [format "%-28s %14d" "hold buffers" $hold_count]
puts [format "%-28s %14.1f" "hold buffer area (um2)" $hold_area]
puts [format "%-28s %14.2f" "hold buffer share (%)" $share]
puts [format "%-28s %14.2f" "share limit (%)" $limit]
puts [format "%-28s %14.1f" "SRAM area (um2)" $macro_area]
puts [format "%-28s %14.1f" "core area (um2)" $core_area]
puts [format "%-28s %14.1f" "utilization (%)" $utilization]

if {$share >= $limit} {
  puts [format "hold buffer share: FAIL, %.2f%% of the cell area is at or above %.2f%%" $share $limit]
  exit 1
}
puts "hold buffer share: pass"
