set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $corner"
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni [concat func $test_modes]} {
  error "MODE must be func or one of $test_modes, not $mode"
}
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : $clock_insertion_limit}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : $clock_skew_limit}]

# domains and limits by mode
# In shift and capture dev_clk reaches every domain's tree through its test
# clock mux as core_clk at 25 MHz. The specification's insertion and skew
# limits are those of functional operation, so the test clock is reported
# without them.
if {$mode eq "func"} {
  set domains [concat $clock_report_domains tx_clk_fwd]
  set limited_insertion $insertion_domains
  set limited_skew $skew_domains
} else {
  set domains {core_clk}
  set limited_insertion {}
  set limited_skew {}
}

# one corner a session, as in sign-off
foreach liberty [set ${corner}_liberty_files] {
  read_liberty $liberty
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$extracted} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# The SRAM's fast view is characterized at -55 C, not at the fast corner's
# -40 C. Figures at fast that take the SRAM's internal delay, or an arrival
# or slew at an SRAM clock pin, are marked as estimates.
set sram_estimate [expr {$corner eq "fast"}]

set faults {}
foreach clock [all_clocks] {
  if {[get_name $clock] ni $domains} {
    lappend faults "clock [get_name $clock] of the $mode constraints is not covered by the report"
  }
}

# clock tree paths
# Each net of a tree is traced back to its clock port once, through the one
# input of each cell that carries the domain's clock. The result is the list
# of cells from the port to the net's driver.
proc carries_clock {pin domain} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $domain} {
      return 1
    }
  }
  return 0
}

proc trace_net {net domain} {
  global tree_path
  set key $domain,[get_full_name $net]
  if {[info exists tree_path($key)]} {
    return $tree_path($key)
  }
  set driver ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] != 1} {
      error "net [get_full_name $net] has neither a driver nor one port"
    }
    set tree_path($key) [list [get_full_name [lindex $ports 0]]]
    return $tree_path($key)
  }
  set cell [get_cells -of_objects $driver]
  set clock_input ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [carries_clock $pin $domain]} {
      set clock_input $pin
      break
    }
  }
  if {$clock_input eq ""} {
    error "[get_full_name $cell] has no input on $domain"
  }
  set tree_path($key) [concat [trace_net [get_nets -of_objects $clock_input] $domain] [list [get_full_name $cell]]]
  return $tree_path($key)
}

# register and SRAM clock pins
# Clock gates are tree nodes, not sinks. A pin whose rising arrival lies
# past half the period is clocked on the falling edge (the receive and
# transmit DDR registers behind their clock inverters), and its insertion
# is counted from that edge.
# An unused spare flop (release 1.2: name prefix spare_) has its clock pin
# on a tie cell's net. It is no sink, and is counted apart; any other flop
# with a tied clock stays a fault.
set block [ord::get_db_block]
set sinks {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_name [get_property $pin instance]]]
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    set clock_net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set tied 0
    if {$clock_net ne "NULL"} {
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {$tied} {
      incr spare_flops
      continue
    }
  }
  lappend sinks $pin
}
if {$spare_flops > 0} {
  puts "$spare_flops unused spare flops with their clock pins tied are no sinks"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    foreach name $sram_clock_pins {
      set pin [get_pins [$inst getName]/$name]
      if {[lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
      }
    }
  }
}

foreach domain $domains {
  set sink_rows($domain) {}
  set sink_paths($domain) {}
}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend faults "[get_full_name $pin] is reached by [llength $clocks] clocks"
    continue
  }
  set clock [lindex $clocks 0]
  set domain [get_name $clock]
  if {$domain ni $domains} {
    lappend faults "[get_full_name $pin] is on $domain, which the report does not cover"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {$arrival eq "" || $arrival > 1e20 || $slew eq "" || $slew > 1e20} {
    lappend faults "[get_full_name $pin] has no clock arrival or slew"
    continue
  }
  if {[catch {trace_net [get_nets -of_objects $pin] $domain} path]} {
    lappend faults "[get_full_name $pin] can't be traced to its clock port: $path"
    continue
  }
  set half [expr {[get_property $clock period] / 2.0}]
  if {$arrival >= $half} {
    set arrival [expr {$arrival - $half}]
  }
  set internal 0.0
  set on_sram [expr {[get_property [get_property $pin instance] ref_name] eq $sram_master}]
  if {$on_sram} {
    set internal $sram_clock_delay($corner)
  }
  lappend sink_rows($domain) [list $arrival [expr {$arrival + $internal}] [get_full_name $pin] $slew $on_sram]
  lappend sink_paths($domain) $path
}

# forwarded clocks
# A generated clock on an output port has that port as its one sink. Its
# insertion is the clock network delay at the pin that the output checks
# use, the late one of the hold checks, for each edge.
foreach domain $domains {
  set clock [get_clocks -quiet $domain]
  if {[llength $clock] == 0 || ![get_property $clock is_generated]} {
    continue
  }
  foreach port [get_property $clock sources] {
    set net [get_nets -of_objects $port]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set master ""
    set path ""
    if {[llength $driver] == 1 && [llength [get_property $driver clocks]] == 1} {
      set master [get_name [get_property $driver clocks]]
      if {[catch {trace_net $net $master} path]} {
        set master ""
      }
    } elseif {[llength $driver] == 1} {
      # a clock leaving through registers (the DDR output stage) is traced
      # from the registers' clock pins, each to its master
      set clock_pins {}
      foreach pin [get_pins -quiet [get_fanin -to $driver -flat -startpoints_only]] {
        if {[llength [get_property $pin clocks]] == 1} {
          lappend clock_pins $pin
        }
      }
      set masters [lsort -unique [lmap pin $clock_pins {get_name [get_property $pin clocks]}]]
      if {[llength $clock_pins] > 0 && [llength $masters] == 1} {
        set master [lindex $masters 0]
        set pin [lindex $clock_pins 0]
        if {[catch {trace_net [get_nets -of_objects $pin] $master} path]} {
          set master ""
        } else {
          lappend path [get_full_name [get_cells -of_objects $pin]] [get_full_name [get_cells -of_objects $driver]]
        }
      }
    }
    if {$master eq ""} {
      lappend faults "the pin of $domain, [get_full_name $port], can't be traced to its master clock"
      continue
    }
    array unset edge_delay
    foreach end [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 1000 -endpoint_path_count 16] {
      if {[$end target_clk] ne "NULL" && [get_name [$end target_clk]] eq $domain && [$end is_output_delay]} {
        set transition [[$end target_clk_edge] transition]
        set delay [expr {[$end target_clk_delay] * 1e9}]
        if {![info exists edge_delay($transition)] || $delay > $edge_delay($transition)} {
          set edge_delay($transition) $delay
        }
      }
    }
    set slew [get_property $port slew_max]
    if {![info exists edge_delay(^)] || ![info exists edge_delay(v)] || $slew eq "" || $slew > 1e20} {
      lappend faults "no output check on $domain gives its delay at both edges, or its pin has no slew"
      continue
    }
    set forwarded_edges($domain) [list $edge_delay(^) $edge_delay(v)]
    lappend sink_rows($domain) [list $edge_delay(^) $edge_delay(^) [get_full_name $port] $slew 0]
    lappend sink_paths($domain) $path
  }
}

# figures by domain
proc figure {value marked} {
  return [format "%.3f%s" $value [expr {$marked ? "e" : " "}]]
}

puts "clock report, $mode mode, $corner corner, [expr {$extracted ? "wires from [file tail $::env(SPEF)]" : "wires estimated from placement"}], late derates"
puts "insertion is from the clock port to the pin, skew counts each SRAM's internal delay of $sram_clock_delay($corner) ns"
if {$sram_estimate} {
  puts "e: an estimate, resting on the SRAM's fast view, which is characterized at -55 C"
}
puts ""
puts [format "%-10s %6s %9s %9s %9s %9s %9s %8s %8s  %s" domain sinks "min ns " "mean ns " "max ns " \
  "limit ns " "skew ns " "slew ps " buffers result]
set worst_lines {}
set structure_lines {}
foreach domain $domains {
  set rows $sink_rows($domain)
  if {[llength $rows] == 0} {
    lappend faults "$domain has no sinks"
    continue
  }
  set sum 0.0
  set sram_pins 0
  foreach row $rows {
    set sum [expr {$sum + [lindex $row 0]}]
    incr sram_pins [lindex $row 4]
  }
  set mean [expr {$sum / [llength $rows]}]
  set by_arrival [lsort -real -index 0 $rows]
  set by_counted [lsort -real -index 1 $rows]
  set by_slew [lsort -real -index 3 $rows]
  set lowest [lindex $by_arrival 0]
  set highest [lindex $by_arrival end]
  set skew [expr {[lindex $by_counted end 1] - [lindex $by_counted 0 1]}]
  set slew_ps [expr {[lindex $by_slew end 3] * 1000.0}]

  set result pass
  set insertion_bound "-"
  set skew_bound ""
  if {$domain in $limited_insertion} {
    set insertion_bound [format %.2f $insertion_limit]
    if {[lindex $highest 0] > $insertion_limit} {
      set result FAIL
      lappend faults [format "%s insertion %.3f ns exceeds %.2f ns" $domain [lindex $highest 0] $insertion_limit]
    }
  }
  if {$domain in $limited_skew} {
    set skew_bound [format " (limit %.2f)" $skew_limit]
    if {$skew > $skew_limit} {
      set result FAIL
      lappend faults [format "%s skew %.3f ns exceeds %.2f ns" $domain $skew $skew_limit]
    }
  }

  # tree cells, levels and the first split
  # A level is a cell between the clock pad and the sink. The split is the
  # first cell below the pad that feeds more than one branch of several
  # sinks, so that an early SRAM tap does not count as a split.
  array unset below
  array unset sinks_under
  set shortest 1000000
  set longest 0
  foreach path $sink_paths($domain) {
    set shortest [expr {min($shortest, [llength $path] - 2)}]
    set longest [expr {max($longest, [llength $path] - 2)}]
    set previous ""
    foreach name $path {
      if {$previous ne "" && ![info exists sinks_under($name)]} {
        lappend below($previous) $name
      }
      incr sinks_under($name)
      set previous $name
    }
  }
  set counts(buffer) 0
  set counts(inverter) 0
  set counts(gate) 0
  foreach name [array names sinks_under] {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $master]} {
      incr counts(buffer)
    } elseif {[string match sg13g2_inv_* $master]} {
      incr counts(inverter)
    } elseif {$master eq $clock_gate_master} {
      incr counts(gate)
    }
  }
  set first_path [lindex $sink_paths($domain) 0]
  set port [lindex $first_path 0]
  set pad [lindex $first_path 1]
  if {[llength $sink_paths($domain)] == 1} {
    set description "one path from the $port pad: [join [lrange $first_path 2 end] {, }]"
    if {[info exists forwarded_edges($domain)]} {
      append description [format "; rising edge %.3f ns, falling edge %.3f ns" {*}$forwarded_edges($domain)]
    }
  } else {
    set split $pad
    while {[info exists below($split)]} {
      set wide {}
      set direct $sinks_under($split)
      foreach name $below($split) {
        set direct [expr {$direct - $sinks_under($name)}]
        if {$sinks_under($name) > 1} {
          lappend wide $name
        }
      }
      if {[llength $wide] != 1 || $direct > 1} {
        break
      }
      set split [lindex $wide 0]
    }
    set branches {}
    foreach name [lsort -command [list apply {{counts a b} {expr {[dict get $counts $b] - [dict get $counts $a]}}} [array get sinks_under]] $below($split)] {
      lappend branches "$name $sinks_under($name)"
    }
    if {$direct > 0} {
      lappend branches "its own net $direct"
    }
    if {[llength $below($pad)] == 1} {
      set root [lindex $below($pad) 0]
      set description "root $root ([get_property [get_cells $root] ref_name]) after the $port pad"
    } else {
      set description "root $pad, the $port pad"
    }
    append description "; $shortest to $longest levels; splits at $split into [llength $branches] branches"
    if {[llength $branches] <= 6} {
      append description " ([join $branches {, }] sinks)"
    }
    append description "; $counts(inverter) inverters, $counts(gate) clock gates, $sram_pins SRAM clock pins"
  }
  lappend structure_lines [format "%-10s %s" $domain $description]

  set mark [expr {$sram_estimate && $sram_pins > 0}]
  puts [format "%-10s %6d %9s %9s %9s %9s %9s %8s %8d  %s%s" $domain [llength $rows] \
    [figure [lindex $lowest 0] [expr {$sram_estimate && [lindex $lowest 4]}]] \
    [figure $mean $mark] \
    [figure [lindex $highest 0] [expr {$sram_estimate && [lindex $highest 4]}]] \
    "$insertion_bound " [figure $skew $mark] \
    [format "%.0f%s" $slew_ps [expr {$sram_estimate && [lindex $by_slew end 4] ? "e" : " "}]] \
    $counts(buffer) $result $skew_bound]

  lappend worst_lines "$domain, latest and earliest counted arrivals (insertion ns, counted ns, pin)"
  foreach row [lreverse [lrange $by_counted end-2 end]] {
    lappend worst_lines [format "  late   %7.3f %7.3f  %s%s" {*}[lrange $row 0 2] \
      [expr {$sram_estimate && [lindex $row 4] ? " (e)" : ""}]]
  }
  foreach row [lrange $by_counted 0 2] {
    lappend worst_lines [format "  early  %7.3f %7.3f  %s%s" {*}[lrange $row 0 2] \
      [expr {$sram_estimate && [lindex $row 4] ? " (e)" : ""}]]
  }
}
puts ""
puts "tree structure (levels are cells between the clock pad and a sink, branches give their sinks)"
puts [join $structure_lines \n]
puts ""
puts [join $worst_lines \n]

puts ""
if {[llength $faults] > 0} {
  puts "clock report: FAIL"
  puts [join $faults \n]
  exit 1
}
puts "clock report: pass"
