set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $corner"
}

proc fail {message} {
  puts "tx reset pulse $::corner: FAIL, $message"
  exit 1
}

# The narrowest pulse at the pad's input that can carry its output over the
# mid-rail into 10 pF. It is the fast corner's cell_rise at 10 pF less its
# cell_fall at 1 pF (1.009 ns at the smallest input slew), and it holds at
# every corner, since the core and the pads need not sit at one corner.
set pad_master sg13g2_IOPadOut16mA
set pad_limit 1.00

set source_name u_rst_tx.u_bypass.u_cell/X
if {[info exists ::env(TX_RESET_SOURCE)] && $::env(TX_RESET_SOURCE) ne ""} {
  set source_name $::env(TX_RESET_SOURCE)
}

# The constraints source their margins by a path relative to the folder
# above them, which is therefore the working folder while they are read.
set sdc [file normalize $::env(SDC)]
set db [file normalize $::env(DB)]
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef [file normalize $::env(SPEF)]
}
set margins [file join [file dirname $sdc] margins.sdc]
if {![file exists $margins]} {
  fail "no margins.sdc beside $sdc"
}
set handle [open $margins]
set derates {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay} $line -> side factor]} {
    dict set derates $side $factor
  }
}
close $handle
if {![dict exists $derates early] || ![dict exists $derates late]} {
  fail "$margins sets no early and late cell derate"
}

foreach liberty [set ${corner}_liberty_files] {
  read_liberty $liberty
}
read_db $db
set ::clock_tree_built 1
set working [pwd]
cd [file dirname [file dirname $sdc]]
read_sdc $sdc
cd $working
source $platform_dir/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  puts "tx reset pulse $corner: wires from [file tail $spef]"
} else {
  estimate_parasitics -placement
  puts "tx reset pulse $corner: wires estimated from placement"
}
puts [format "tx reset pulse %s: OCV %s early, %s late" $corner [dict get $derates early] [dict get $derates late]]

# The timer keeps the reset-to-Q arcs off by default and so times only the
# release of a reset, as recovery and removal. With them on, the assertion
# runs from the reset pin through the register to its output.
set ::sta_preset_clear_arcs_enabled 1
if {!$::sta_preset_clear_arcs_enabled} {
  fail "the reset-to-Q arcs could not be enabled"
}

set source_pin [get_pins -quiet $source_name]
if {$source_pin eq ""} {
  fail "no tx reset source pin $source_name"
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

proc input_pins {cell} {
  set inputs {}
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    }
  }
  return $inputs
}

# back from an xor input through single-input cells to the register
proc register_behind {pin port} {
  for {set step 0} {$step < 16} {incr step} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      fail "$port: [get_full_name $pin] has no driver"
    }
    set cell [get_cells -of_objects $driver]
    if {[dict exists $::registers [get_full_name $cell]]} {
      return $cell
    }
    set inputs [input_pins $cell]
    if {[llength $inputs] != 1} {
      fail "$port: [get_full_name $cell] ([get_property $cell ref_name]) stands between the xor and its register"
    }
    set pin [lindex $inputs 0]
  }
  fail "$port: no register within 16 cells behind [get_full_name $pin]"
}

# output stage of each transmit pin: pad, xor and the two registers
set stages {}
set ports [get_ports -quiet {tx_data[*] tx_clk_fwd}]
if {[llength $ports] != 21} {
  fail "expected 20 tx_data ports and tx_clk_fwd, found [llength $ports]"
}
foreach port $ports {
  set name [get_full_name $port]
  set pad_pin [driver_of $port]
  if {$pad_pin eq ""} {
    fail "$name has no driver"
  }
  set pad [get_cells -of_objects $pad_pin]
  if {[get_property $pad ref_name] ne $pad_master} {
    fail "$name is driven by [get_property $pad ref_name], and the limit holds for $pad_master only"
  }
  set c2p [get_pins -quiet [get_full_name $pad]/c2p]
  if {$c2p eq ""} {
    fail "$name: no pin c2p on [get_full_name $pad]"
  }
  set xors {}
  foreach cell [get_fanin -to $c2p -flat -only_cells] {
    if {[string match *.u_xor.u_cell [get_full_name $cell]]} {
      lappend xors $cell
    }
  }
  if {[llength $xors] != 1} {
    fail "$name: [llength $xors] output xors in the fanin of its pad"
  }
  set xor [lindex $xors 0]
  set sides {}
  foreach input [input_pins $xor] {
    set register [register_behind $input $name]
    set register_name [get_full_name $register]
    if {[string match *.rise_state* $register_name]} {
      set side rise
    } elseif {[string match *.fall_state* $register_name]} {
      set side fall
    } else {
      fail "$name: xor input [get_full_name $input] comes from $register_name"
    }
    if {[dict exists $sides $side]} {
      fail "$name: both xor inputs come from $side registers"
    }
    set reset [get_pins -quiet $register_name/RESET_B]
    if {$reset eq ""} {
      fail "$name: $register_name has no pin RESET_B"
    }
    dict set sides $side [list $input $reset]
  }
  if {[dict size $sides] != 2} {
    fail "$name: the xor does not take one rise_state and one fall_state"
  }
  dict set stages $name [list $c2p {*}[dict get $sides rise] {*}[dict get $sides fall]]
}

# The pad inputs become ends of timed paths here, in this session only.
set pad_inputs [lmap name [dict keys $stages] {lindex [dict get $stages $name] 0}]
set_max_delay 1000.0 -to $pad_inputs
set_min_delay -1000.0 -to $pad_inputs

proc path_points {path} {
  set points {}
  foreach point [get_property $path points] {
    lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $points
}

proc arrival_at {points pin port} {
  set index [lsearch -exact $points $pin]
  if {$index < 0 || $index % 2 != 0} {
    fail "$port: the path does not pass $pin"
  }
  set value [lindex $points [expr {$index + 1}]]
  if {![string is double -strict $value] || [string match -nocase *inf* $value] || [string match -nocase *nan* $value]} {
    fail "$port: arrival '$value' at $pin"
  }
  return $value
}

# One side clears late and the other early. Its xor input falls, the xor
# output goes high when the early side clears and low when the late side
# does. Both paths start at one falling edge of the reset source, so the
# delay that they share up to the pin where the reset tree parts them
# counts once; from there on the late path takes the late derate and the
# early path the early one.
proc pulse {port c2p late_input late_reset early_input early_reset} {
  set late [find_timing_paths -path_delay max -fall_through $::source_pin -fall_through $late_reset \
    -fall_through $late_input -fall_to $c2p -group_path_count 1 -endpoint_path_count 1]
  set early [find_timing_paths -path_delay min -fall_through $::source_pin -fall_through $early_reset \
    -fall_through $early_input -rise_to $c2p -group_path_count 1 -endpoint_path_count 1]
  if {[llength $late] != 1 || [llength $early] != 1} {
    fail "$port: no reset path through [get_full_name $late_reset] or [get_full_name $early_reset]"
  }
  set late_points [path_points [lindex $late 0]]
  set early_points [path_points [lindex $early 0]]
  set source [get_full_name $::source_pin]
  set late_start [lsearch -exact $late_points $source]
  set early_start [lsearch -exact $early_points $source]
  if {$late_start < 0 || $early_start < 0} {
    fail "$port: a reset path misses $source"
  }
  set split $source
  foreach {late_pin late_time} [lrange $late_points $late_start end] {early_pin early_time} [lrange $early_points $early_start end] {
    if {$late_pin ne $early_pin} {
      break
    }
    set split $late_pin
  }
  set late_split [arrival_at $late_points $split $port]
  set early_split [arrival_at $early_points $split $port]
  set late_xor [expr {[arrival_at $late_points [get_full_name $late_input] $port] - $late_split}]
  set early_xor [expr {[arrival_at $early_points [get_full_name $early_input] $port] - $early_split}]
  set late_pad [expr {[arrival_at $late_points [get_full_name $c2p] $port] - $late_split}]
  set early_pad [expr {[arrival_at $early_points [get_full_name $c2p] $port] - $early_split}]
  return [list [expr {$late_xor - $early_xor}] [expr {$late_pad - $early_pad}] $split]
}

set rows {}
dict for {name stage} $stages {
  lassign $stage c2p rise_input rise_reset fall_input fall_reset
  lassign [pulse $name $c2p $rise_input $rise_reset $fall_input $fall_reset] rise_xor rise_pad rise_split
  lassign [pulse $name $c2p $fall_input $fall_reset $rise_input $rise_reset] fall_xor fall_pad fall_split
  if {$rise_pad >= $fall_pad} {
    lappend rows [list $name rise_state $rise_xor $rise_pad $rise_split]
  } else {
    lappend rows [list $name fall_state $fall_xor $fall_pad $fall_split]
  }
}

# The chain from the xor to the pad stretches or shrinks the pulse, so the
# limit at the xor is the pad's limit less that change.
set rows [lsort -real -decreasing -index 3 $rows]
puts [format "tx reset pulse %s: %-11s %-10s %8s %8s %8s %8s  %s" $corner pin "late side" "at xor" chain "at pad" \
  "xor limit" "reset tree parts at"]
set failed 0
foreach row $rows {
  lassign $row name side xor pad split
  set chain [expr {$pad - $xor}]
  set verdict pass
  if {$pad > $pad_limit} {
    set verdict FAIL
    incr failed
  }
  puts [format "tx reset pulse %s: %-11s %-10s %8.3f %+8.3f %8.3f %8.3f  %s %s" $corner $name $side $xor $chain $pad \
    [expr {$pad_limit - $chain}] $split $verdict]
}
lassign [lindex $rows 0] name side xor pad
if {[info exists ::env(VERBOSE)]} {
  lassign [dict get $stages $name] c2p rise_input rise_reset fall_input fall_reset
  if {$side eq "rise_state"} {
    set late [list $rise_input $rise_reset]
    set early [list $fall_input $fall_reset]
  } else {
    set late [list $fall_input $fall_reset]
    set early [list $rise_input $rise_reset]
  }
  report_checks -path_delay max -fall_through $source_pin -fall_through [lindex $late 1] \
    -fall_through [lindex $late 0] -fall_to $c2p -format full -fields {slew cap}
  report_checks -path_delay min -fall_through $source_pin -fall_through [lindex $early 1] \
    -fall_through [lindex $early 0] -rise_to $c2p -format full -fields {slew cap}
}
puts [format "tx reset pulse %s worst: %s, %.3f ns at the xor and %.3f ns at the pad input against %.2f ns" \
  $corner $name $xor $pad $pad_limit]
if {$failed > 0} {
  puts "tx reset pulse $corner: FAIL"
  exit 1
}
puts "tx reset pulse $corner: pass"
