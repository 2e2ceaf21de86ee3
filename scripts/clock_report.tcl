set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $corner"
}
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : $clock_insertion_limit}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : $clock_skew_limit}]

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

# register and SRAM clock pins
# Clock gates are tree nodes, not sinks. A pin whose rising arrival lies
# past half the period is clocked on the falling edge (the receive and
# transmit DDR registers behind their clock inverters), and its insertion
# is counted from that edge.
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_name [get_property $pin instance]]]
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    continue
  }
  lappend sinks $pin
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

set faults {}
foreach domain $clock_report_domains {
  set sink_rows($domain) {}
}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend faults "[get_full_name $pin] is reached by [llength $clocks] clocks"
    continue
  }
  set domain [get_name [lindex $clocks 0]]
  if {$domain ni $clock_report_domains} {
    lappend faults "[get_full_name $pin] is on $domain, which the report does not cover"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e20} {
    lappend faults "[get_full_name $pin] has no clock arrival"
    continue
  }
  set half [expr {[get_property [lindex $clocks 0] period] / 2.0}]
  if {$arrival >= $half} {
    set arrival [expr {$arrival - $half}]
  }
  set internal 0.0
  if {[get_property [get_property $pin instance] ref_name] eq $sram_master} {
    set internal $sram_clock_delay($corner)
  }
  lappend sink_rows($domain) [list $arrival [expr {$arrival + $internal}] [get_full_name $pin]]
}

# figures by domain
puts "clock report, $corner corner, [expr {$extracted ? "extracted" : "estimated"}] parasitics, late derates"
puts "insertion is from the clock port to the pin, skew counts each SRAM's internal delay of $sram_clock_delay($corner) ns"
puts ""
puts [format "%-9s %6s %10s %10s %10s %10s %10s  %s" domain sinks "min ns" "mean ns" "max ns" "limit ns" "skew ns" result]
set worst_lines {}
foreach domain $clock_report_domains {
  set rows $sink_rows($domain)
  if {[llength $rows] == 0} {
    lappend faults "$domain has no sinks"
    continue
  }
  set lowest 1e9
  set highest -1e9
  set sum 0.0
  foreach row $rows {
    lassign $row arrival counted
    set lowest [expr {min($lowest, $arrival)}]
    set highest [expr {max($highest, $arrival)}]
    set sum [expr {$sum + $arrival}]
  }
  set by_counted [lsort -real -index 1 $rows]
  set skew [expr {[lindex $by_counted end 1] - [lindex $by_counted 0 1]}]
  set result pass
  set insertion_bound [expr {$domain in $insertion_domains ? [format %.2f $insertion_limit] : "-"}]
  set skew_bound ""
  if {$domain in $insertion_domains && $highest > $insertion_limit} {
    set result FAIL
    lappend faults [format "%s insertion %.3f ns exceeds %.2f ns" $domain $highest $insertion_limit]
  }
  if {$domain in $skew_domains} {
    set skew_bound [format " (limit %.2f)" $skew_limit]
    if {$skew > $skew_limit} {
      set result FAIL
      lappend faults [format "%s skew %.3f ns exceeds %.2f ns" $domain $skew $skew_limit]
    }
  }
  puts [format "%-9s %6d %10.3f %10.3f %10.3f %10s %10.3f  %s%s" $domain [llength $rows] $lowest \
    [expr {$sum / [llength $rows]}] $highest $insertion_bound $skew $result $skew_bound]
  lappend worst_lines "$domain, latest and earliest counted arrivals (insertion ns, counted ns, pin)"
  foreach row [lreverse [lrange $by_counted end-2 end]] {
    lappend worst_lines [format "  late   %7.3f %7.3f  %s" {*}$row]
  }
  foreach row [lrange $by_counted 0 2] {
    lappend worst_lines [format "  early  %7.3f %7.3f  %s" {*}$row]
  }
}
puts ""
puts [join $worst_lines \n]

puts ""
if {[llength $faults] > 0} {
  puts "clock report: FAIL"
  puts [join $faults \n]
  exit 1
}
puts "clock report: pass"
