set spare_prefix spare_
set fanout_limit 8
set tie_masters {sg13g2_tielo sg13g2_tiehi}

foreach variable {SPARE_DB SPARE_NEAR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "spare query: FAIL, $variable is not set"
    exit 1
  }
}
if {![file exists $::env(SPARE_DB)]} {
  puts "spare query: FAIL, no database $::env(SPARE_DB)"
  exit 1
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set distance_um [expr {[info exists ::env(SPARE_DISTANCE)] ? double($::env(SPARE_DISTANCE)) : 300.0}]
set kind_filter [expr {[info exists ::env(SPARE_KIND)] ? $::env(SPARE_KIND) : ""}]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the place asked about
set near $::env(SPARE_NEAR)
if {[regexp {^\s*([0-9.]+)\s*,\s*([0-9.]+)\s*$} $near -> x y]} {
  set here [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set here_label "point ($x, $y) um"
} else {
  set inst [$block findInst $near]
  if {$inst eq "NULL"} {
    # registers carry a suffix of synthesis after their RTL name
    foreach candidate [$block getInsts] {
      if {[string first "$near\$" [string map {\\ {}} [$candidate getName]]] == 0} {
        set inst $candidate
        break
      }
    }
  }
  if {$inst eq "NULL"} {
    puts "spare query: FAIL, no cell $near"
    exit 1
  }
  set here [centre $inst]
  set here_label "cell [$inst getName] ([[$inst getMaster] getName])"
}
lassign $here hx hy
puts [format "spares within %.0f um of %s at (%.1f, %.1f) um" $distance_um $here_label [um $hx] [um $hy]]

proc manhattan_um {x y} {
  return [um [expr {abs($x - $::hx) + abs($y - $::hy)}]]
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A spare is unused while every input is on a tie cell's net and no output
# is connected. Its free pins are those inputs and its outputs.
proc spare_state {inst} {
  set free {}
  set used 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [$mterm getName]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        lappend free $pin
      } else {
        set used 1
      }
      continue
    }
    if {$net eq "NULL"} {
      set used 1
      continue
    }
    set driver [driver_of_net $net]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $::tie_masters} {
      lappend free $pin
    } else {
      set used 1
    }
  }
  return [list $used $free]
}

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name] || [[$inst getMaster] getName] in $tie_masters} {
    continue
  }
  if {$kind_filter ne "" && ![string match "${spare_prefix}*_${kind_filter}_*" $name]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [manhattan_um $x $y]
  if {$distance > $distance_um} {
    continue
  }
  lassign [spare_state $inst] used free
  if {$used} {
    continue
  }
  lappend rows [list $distance $name [[$inst getMaster] getName] [um $x] [um $y] $free]
}
set rows [lsort -real -index 0 $rows]

set lines {}
lappend lines [format "%-24s %-22s %9s %9s %9s  %s" spare cell x_um y_um dist_um "free pins"]
foreach row $rows {
  lassign $row distance name master x y free
  lappend lines [format "%-24s %-22s %9.1f %9.1f %9.0f  %s" $name $master $x $y $distance [join $free ,]]
}

# nets that a spare flop can join
# A clock leaf net drives flop clock pins; its domain is found by tracing
# its drivers back through buffers, inverters and clock gates to a pad. A
# leaf behind a clock gate is named with the gate, since a flop joined to
# it is clocked only while the gate is open.
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
proc clock_source {net} {
  set gates {}
  set source [clock_trace $net gates]
  if {[llength $gates] > 0} {
    return "$source, gated by [join $gates ,]"
  }
  return $source
}

proc clock_trace {net gates_name} {
  upvar $gates_name gates
  for {set level 0} {$level < 60} {incr level} {
    set driver [driver_of_net $net]
    if {$driver eq "NULL"} {
      return "?"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad]} {
      regsub {^u_pad_} [lindex [split [$inst getName] .] 0] {} pad
      return $pad
    }
    if {[[$inst getMaster] getName] in $::clock_gate_masters} {
      lappend gates [$inst getName]
    }
    # a clock mux passes either input: both are named
    set a0 [$inst findITerm A0]
    set a1 [$inst findITerm A1]
    if {$a0 ne "NULL" && $a1 ne "NULL" && [$a0 getNet] ne "NULL" && [$a1 getNet] ne "NULL"} {
      return "[clock_trace [$a0 getNet] gates]|[clock_trace [$a1 getNet] gates]"
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return "?"
    }
    set net $next
  }
  return "?"
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set joinable {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set kinds {}
  set nearest 1e18
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK"} {
      lappend kinds clock
    } elseif {$pin eq "RESET_B"} {
      lappend kinds reset
    } elseif {$pin eq "SCE"} {
      lappend kinds scan_enable
    } else {
      continue
    }
    lassign [centre $inst] x y
    set nearest [expr {min($nearest, [manhattan_um $x $y])}]
  }
  if {[llength $kinds] == 0 || $nearest > $distance_um || [string match $spare_prefix* [$net getName]]} {
    continue
  }
  set count [loads $net]
  if {$count >= $fanout_limit} {
    continue
  }
  set kind [lindex [lsort -unique $kinds] 0]
  set source [expr {$kind eq "clock" ? [clock_source $net] : "-"}]
  lappend joinable [list $nearest $kind [$net getName] $count $source]
}
set joinable [lsort -real -index 0 $joinable]
lappend lines ""
lappend lines [format "%-12s %-44s %6s %9s  %s" net_kind net loads dist_um clock_pads]
foreach row $joinable {
  lassign $row distance kind name count source
  lappend lines [format "%-12s %-44s %6d %9.0f  %s" $kind $name $count $distance $source]
}

foreach line $lines {
  puts $line
}
if {[info exists ::env(SPARE_REPORT)] && $::env(SPARE_REPORT) ne ""} {
  set stream [open $::env(SPARE_REPORT) w]
  puts $stream "# generated by eco/spare_query.tcl on $::env(SPARE_DB)"
  puts $stream [format "# spares within %.0f um of %s" $distance_um $here_label]
  foreach line $lines {
    puts $stream $line
  }
  close $stream
}
if {[llength $rows] == 0} {
  puts "spare query: FAIL, no unused spare within $distance_um um"
  exit 1
}
puts "spare query: [llength $rows] unused spares, [llength $joinable] nets with room for a spare flop"
