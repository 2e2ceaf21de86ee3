# A pin taken off its net is kept as instance, pin and net names.
proc detach_pin {iterm} {
  set inst [$iterm getInst]
  set record [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $keep
  return $record
}

proc record_iterm {record} {
  lassign $record inst_name pin_name
  return [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
}

proc connect_pin {record net} {
  set iterm [record_iterm $record]
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
}

proc reattach_pin {record} {
  connect_pin $record [[ord::get_db_block] findNet [lindex $record 2]]
}

proc set_dont_touch_pin {record value} {
  [[record_iterm $record] getInst] setDoNotTouch $value
}

proc iterm_name {record} {
  lassign $record inst_name pin_name
  return [get_pins $inst_name/$pin_name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] $iterm]
    }
  }
  return [list NULL NULL]
}

# the input net of a cell that carries the clock, where the other inputs are tied off
proc clock_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [lindex [driver_of [$iterm getNet]] 0]
    if {$source ne "NULL" && ![string match sg13g2_tie* [[$source getMaster] getName]]} {
      return [$iterm getNet]
    }
  }
  error "no clock input on [$inst getName]"
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_span {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

proc add_clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  join_region $inst
  [$inst findITerm A] connect $input_net
  # A net takes no instance's name, which a netlist could not hold.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return [list $inst $net]
}

# A branch of its own for a few pins: the pins are cut into groups of
# the cluster size along the longer side of their spread, and each group
# gets a buffer at its centre, level by level, until the root net can take
# the top level.
proc build_branch {root_net records prefix} {
  set items {}
  foreach record $records {
    set iterm [record_iterm $record]
    lassign [iterm_centre $iterm] x y
    lappend items [list $x $y $record]
  }
  set root_loads [llength [$root_net getITerms]]
  set buffers 0
  set level 0
  while {[llength $items] + $root_loads > $::clock_cluster_size} {
    set xs [lsort -integer [lmap item $items {lindex $item 0}]]
    set ys [lsort -integer [lmap item $items {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    set groups [expr {int(ceil([llength $items] / double($::clock_cluster_size)))}]
    set size [expr {int(ceil([llength $items] / double($groups)))}]
    set next {}
    for {set first 0} {$first < [llength $items]} {incr first $size} {
      set group [lrange $items $first [expr {$first + $size - 1}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      lassign [add_clock_buffer ${prefix}_${level}_$buffers $::shallow_buffer $x $y $root_net] buffer net
      foreach item $group {
        set record [lindex $item 2]
        if {[llength $record] == 1} {
          [$record findITerm A] disconnect
          [$record findITerm A] connect $net
        } else {
          connect_pin $record $net
        }
      }
      lappend next [list $x $y $buffer]
      incr buffers
    }
    set items $next
    incr level
  }
  foreach item $items {
    set record [lindex $item 2]
    if {[llength $record] == 1} {
      [$record findITerm A] disconnect
      [$record findITerm A] connect $root_net
    } else {
      connect_pin $record $root_net
    }
  }
  return $buffers
}

# The clock of a detached pin, from the driver of the net it came from
proc record_clock {record} {
  set net [[ord::get_db_block] findNet [lindex $record 2]]
  lassign [driver_of $net] driver driver_iterm
  set clocks [get_property [get_pins [$driver getName]/[[$driver_iterm getMTerm] getName]] clocks]
  if {[llength $clocks] != 1} {
    error "[join [lrange $record 0 1] /] came from a net with [llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

# Registers on the pins of one SRAM port, found through the nets of its
# other pins and any buffers that repair put on them, and the mean arrival
# at their clock pins.
proc pin_registers {iterm} {
  set registers {}
  set nets [list [$iterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq [$iterm getInst]} {
          continue
        }
        set master_name [[$inst getMaster] getName]
        if {[$inst findITerm CLK] ne "NULL" && $master_name ne $::clock_gate_master} {
          lappend registers $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
          set from [expr {[$iterm isOutputSignal] ? "A" : "X"}]
          set to [expr {[$iterm isOutputSignal] ? "X" : "A"}]
          if {[[$other getMTerm] getName] eq $from} {
            lappend next [[$inst findITerm $to] getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

proc port_register_arrival {record} {
  lassign $record inst_name pin_name
  set sram [[ord::get_db_block] findInst $inst_name]
  set port [string index $pin_name 0]
  set clock [record_clock $record]
  set sum 0.0
  set count 0
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set wanted 0
    foreach pattern $::sram_port_pins($port) {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    foreach inst [pin_registers $iterm] {
      set register_pin [get_pins [$inst getName]/CLK]
      set clocks [get_property $register_pin clocks]
      if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
        continue
      }
      set arrival [get_property $register_pin arrival_max_rise]
      if {$arrival ne "" && $arrival < 1e20} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no register clock pin found on port $port of $inst_name"
  }
  return [list [expr {$sum / $count}] $count]
}

# Tree nets of one clock with room for one more load, within reach of a
# pin, with the arrival at their driver.
proc tap_candidates {record} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock [record_clock $record]
  lassign [iterm_centre [record_iterm $record]] pin_x pin_y
  set candidates {}
  foreach net [$block getNets] {
    lassign [driver_of $net] driver driver_iterm
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    if {[llength [$net getITerms]] > $::clock_cluster_size} {
      continue
    }
    lassign [iterm_centre $driver_iterm] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $::sram_tap_reach} {
      continue
    }
    set driver_pin [get_pins [$driver getName]/X]
    set clocks [get_property $driver_pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set estimate [expr {[get_property $driver_pin arrival_max_rise] + $::sram_tap_delay
      + $distance * $::sram_tap_wire_delay}]
    lappend candidates [list $net $x $y $estimate]
  }
  if {[llength $candidates] == 0} {
    error "no tree net of $clock lies within $::sram_tap_reach um of [join [lrange $record 0 1] /]"
  }
  return $candidates
}

# The tap stands beside the driver of the chosen net: a few delay stages,
# then the tap buffer, which drives the wire to the SRAM. The first call
# picks the latest net that arrives early enough and sets the stage count
# from the estimate. Later calls correct the count by the error that they
# measure.
proc tap_sram_clock {record corner} {
  set block [ord::get_db_block]
  set name [join [lrange $record 0 1] /]
  lassign [port_register_arrival $record] mean count
  set target [expr {$mean - $::sram_clock_delay($corner)}]
  set ::sram_target($name) $target
  if {![info exists ::sram_tap($name)]} {
    puts [format "%s: %d registers on its port, mean clock arrival %.3f ns" $name $count $mean]
    set best ""
    set latest -1e9
    set earliest ""
    foreach candidate [tap_candidates $record] {
      set estimate [lindex $candidate 3]
      if {$estimate <= $target && $estimate > $latest} {
        set latest $estimate
        set best $candidate
      }
      if {$earliest eq "" || $estimate < [lindex $earliest 3]} {
        set earliest $candidate
      }
    }
    if {$best eq ""} {
      set best $earliest
    }
    lassign $best net x y estimate
    set stages [expr {max(0, round(($target - $estimate) / $::sram_tap_step_delay))}]
    set ::sram_tap($name) [list [$net getName] $x $y]
    set ::sram_estimate($name) $estimate
  } else {
    set arrival [get_property [iterm_name $record] arrival_max_rise]
    set stages [expr {$::sram_stages($name) + round(($target - $arrival) / $::sram_tap_step_delay)}]
    if {$stages < 0} {
      # too late even without delay stages: an earlier net, by the same bias
      set bias [expr {$arrival - $::sram_estimate($name) - $::sram_stages($name) * $::sram_tap_step_delay}]
      set best ""
      set latest -1e9
      foreach candidate [tap_candidates $record] {
        set estimate [expr {[lindex $candidate 3] + $bias}]
        if {$estimate <= $target && $estimate > $latest} {
          set latest $estimate
          set best $candidate
        }
      }
      if {$best eq ""} {
        set stages 0
      } else {
        lassign $best net x y estimate
        set ::sram_tap($name) [list [$net getName] $x $y]
        set ::sram_estimate($name) $estimate
        set stages [expr {max(0, round(($target - $estimate - $bias) / $::sram_tap_step_delay))}]
      }
    }
  }
  set ::sram_stages($name) $stages
  lassign $::sram_tap($name) net_name x y

  # rebuild the tap
  set prefix sram_tap_[string map {. _} [lindex $record 0]]_[lindex $record 1]
  set old_nets {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      lappend old_nets [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
    }
  }
  set iterm [record_iterm $record]
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
    $iterm disconnect
  }
  foreach old_net $old_nets {
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  set net [$block findNet $net_name]
  for {set stage 0} {$stage < $stages} {incr stage} {
    lassign [add_clock_buffer ${prefix}_delay_$stage $::sram_tap_step_buffer $x $y $net] buffer net
  }

  # repeaters on the way to the pin, the last one beside it, so that the
  # SRAM sees a sharp edge, since its hold time grows with the clock slew
  set dbu [$block getDbUnitsPerMicron]
  lassign [iterm_centre $iterm] pin_x pin_y
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pin_y [expr {$pin_y - round($::sram_pin_halo * $dbu) - ($::pin_edge_rows + 1) * $row_height}]
  set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
  set repeaters [expr {max(1, int(ceil($distance / $::sram_tap_spacing)))}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set rx [expr {round($x + ($pin_x - $x) * $index / double($repeaters))}]
    set ry [expr {round($y + ($pin_y - $y) * $index / double($repeaters))}]
    lassign [add_clock_buffer ${prefix}_$index $::sram_tap_buffer $rx $ry $net] buffer net
  }
  connect_pin $record $net
}

proc report_sram_taps {records corner} {
  puts [format "%-32s %9s %9s %9s %7s" "SRAM clock pin" "target" "arrival" "error" "stages"]
  foreach record $records {
    set name [join [lrange $record 0 1] /]
    set arrival [get_property [iterm_name $record] arrival_max_rise]
    puts [format "%-32s %9.3f %9.3f %9.3f %7d" $name $::sram_target($name) $arrival \
      [expr {$arrival - $::sram_target($name)}] $::sram_stages($name)]
  }
}

proc list_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend names [$inst getName]
  }
  return $names
}

# Cells that hold repair adds are renamed with a prefix of their own, so
# that their area can be counted on any later database.
proc mark_hold_buffers {names_before} {
  set before [dict create]
  foreach name $names_before {
    dict set before $name 1
  }
  set next 0
  foreach name $names_before {
    if {[regexp "^${::hold_buffer_prefix}(\\d+)\$" $name -> index]} {
      set next [expr {max($next, $index + 1)}]
    }
  }
  set marked 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      continue
    }
    if {![$inst rename ${::hold_buffer_prefix}[expr {$next + $marked}]]} {
      error "hold cell $name could not be renamed"
    }
    incr marked
  }
  puts "hold repair added $marked cells"
}

# The legalizer keeps cells out of regions that they do not belong to, so a
# clock root moved into one joins its group.

# Tree cells are kept as built while timing is repaired, so that repair
# does not trade the balance of the tree for slack.
proc keep_clock_tree {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::clock_cell_patterns {
      if {[string match $pattern [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
        incr kept
        break
      }
    }
  }
  puts "$kept clock tree cells kept as built"
}

# Buffers between a register's reset pin and the logic that drives it,
# found backwards from every reset pin.
proc reset_buffers {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    while {$net ne "NULL" && $net ne ""} {
      lassign [driver_of $net] driver driver_iterm
      if {$driver eq "NULL" || [$driver isDoNotTouch]
          || ![string match sg13g2_buf_* [[$driver getMaster] getName]]
          || [dict exists $found [$driver getName]]} {
        break
      }
      dict set found [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
  return [dict keys $found]
}
