set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set corner $::env(CORNER)
if {$corner eq "typ"} {
  set typ_liberty_files [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
} elseif {$corner ni {slow fast}} {
  error "CORNER must be slow, typ or fast, not $corner"
}

# Any figure that can't be read ends the run with a failure, so that a
# report with rows missing never stands as a complete one.
proc fail {message} {
  puts "tx window $::corner: FAIL, $message"
  exit 1
}

# one corner a session, as in sign-off
# With several corners loaded, the latency of tx_clk_fwd mixes corners.
foreach liberty [set ${corner}_liberty_files] {
  read_liberty $liberty
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$extracted} {
  read_spef $::env(SPEF)
  puts "tx window $corner: wires from [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
}

# forwarded clock
set forwarded [get_clocks -quiet tx_clk_fwd]
if {$forwarded eq ""} {
  fail "the constraints define no clock tx_clk_fwd"
}
if {![get_property $forwarded is_generated] || ![get_property $forwarded is_propagated]} {
  fail "tx_clk_fwd is not a propagated generated clock"
}

# extracted wires on the output stage
# The cone from the pins back to the output registers, and from their clock
# pins back to the tx_clk port, holds the launch and capture trees, the lags
# and the pads. A net that the SPEF lacks is timed without a warning, and
# the parasitic annotation report does not list it either, so every net of
# the cone is looked up in the SPEF itself.
proc spef_nets {file} {
  set handle [open $file]
  set nets {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> id name]} {
      set map($id) $name
    } elseif {[regexp {^\*D_NET (\S+) } $line -> name]} {
      if {[info exists map($name)]} {
        set name $map($name)
      }
      dict set nets [string map {\\ {}} $name] 1
    }
  }
  close $handle
  return $nets
}

if {$extracted} {
  set spef_net_names [spef_nets $::env(SPEF)]
  set data_cone [get_fanin -to [get_ports {tx_data[*] tx_clk_fwd}] -flat]
  set cone_cells {}
  foreach pin $data_cone {
    dict set cone_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set register_clocks {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $cone_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend register_clocks $pin
    }
  }
  if {[llength $register_clocks] == 0} {
    fail "no register clock pin found in the fanin of the transmit pins"
  }
  # the timer's fanin stops at a register clock pin, so the trees are walked
  # back by hand from net to driver
  set tree_nets {}
  set tree_pins_list {}
  set pending $register_clocks
  while {[llength $pending] > 0} {
    set pending [lassign $pending pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $tree_nets [get_full_name $net]]} {
      continue
    }
    dict set tree_nets [get_full_name $net] $pin
    foreach driver [get_pins -quiet -of_objects $net] {
      if {[get_property $driver direction] ne "output"} {
        continue
      }
      lappend tree_pins_list $driver
      foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver]] {
        if {[get_property $input direction] eq "input"} {
          lappend pending $input
        }
      }
    }
  }
  set cone_nets {}
  foreach pin [concat $data_cone $register_clocks $tree_pins_list] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $cone_nets $name] || [get_property $pin direction] eq "output"} {
      dict set cone_nets $name [get_full_name $pin]
    }
  }
  if {[dict size $cone_nets] == 0} {
    fail "no net found in the fanin of the transmit pins"
  }
  # Sign-off's own extraction leaves out the nets from the pads to the
  # ports, whose load is the board's, so with SPEF_WITHOUT_PORT_NETS=1 only
  # those may be missing.
  set without_ports [expr {[info exists ::env(SPEF_WITHOUT_PORT_NETS)] && $::env(SPEF_WITHOUT_PORT_NETS) eq "1"}]
  set bare {}
  set port_nets 0
  dict for {net pin} $cone_nets {
    if {![dict exists $spef_net_names $net]} {
      if {$without_ports && [get_ports -quiet $net] ne ""} {
        incr port_nets
        continue
      }
      lappend bare "$net ($pin)"
    }
  }
  if {$without_ports} {
    puts "tx window $corner: $port_nets port nets without wires, as the SPEF holds none"
  }
  if {[llength $bare] > 0} {
    fail "nets of the output stage missing from the SPEF ([llength $bare]): [join [lrange [lsort $bare] 0 9] {, }]"
  }
  puts [format "tx window %s: %d nets of the output stage and its %d register clocks extracted" $corner \
    [dict size $cone_nets] [llength $register_clocks]]
} else {
  puts "tx window $corner: wires estimated from placement"
}

# worst path of each pin under both credit modes
# same_pin is the credit of sign-off, which takes the common pin's spread
# even where launch and capture pass it on opposite transitions.
# same_transition credits a shared pin only where both paths pass it on the
# same transition, as a timer that grants the credit for one transition
# does.
set pins {}
foreach port [get_ports {tx_data[*]}] {
  lappend pins [get_full_name $port]
}
if {[llength $pins] == 0} {
  fail "the design has no port tx_data"
}
set credit_modes {same_pin same_transition}
set checks {max setup min hold}
foreach credit_mode $credit_modes {
  set ::sta_crpr_mode $credit_mode
  if {![sta::crpr_enabled] || $::sta_crpr_mode ne $credit_mode} {
    fail "common-path credit could not be set to $credit_mode"
  }
  foreach {delay check} $checks {
    foreach path [find_timing_paths -path_delay $delay -to [get_ports {tx_data[*]}] \
        -group_path_count 1000 -endpoint_path_count 32] {
      set pin [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
      if {[get_name [get_property $path endpoint_clock]] ne "tx_clk_fwd"} {
        continue
      }
      if {[string match *.rise_state* $start]} {
        set launch rise
      } elseif {[string match *.fall_state* $start]} {
        set launch fall
      } else {
        fail "$check path to $pin starts at $start, not at an output register"
      }
      set slack [get_property $path slack]
      set credit [$path crpr]
      if {![string is double -strict $slack] || ![string is double -strict $credit]
          || [string match -nocase *inf* $slack] || [string match -nocase *nan* "$slack$credit"]} {
        fail "$check path to $pin under $credit_mode gives slack '$slack' and credit '$credit'"
      }
      set capture [expr {[[$path target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      set key $check,$credit_mode,$pin
      if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
        set worst($key) [list $slack [expr {abs($credit) * 1e9}] $launch $capture]
        set worst_start($key) $start
      }
    }
  }
}
set ::sta_crpr_mode same_pin

# report, worst first by the same-transition figure
set figures 0
foreach {delay check} $checks {
  set rows {}
  foreach pin $pins {
    foreach credit_mode $credit_modes {
      if {![info exists worst($check,$credit_mode,$pin)]} {
        fail "no $check path to $pin under $credit_mode credit"
      }
    }
    lappend rows [list $pin {*}$worst($check,same_pin,$pin) {*}$worst($check,same_transition,$pin)]
  }
  set rows [lsort -real -index 5 [lsort -real -index 1 $rows]]
  puts [format "tx window %s %s: %-11s %-9s %8s %7s   %-9s %8s %7s" $corner $check pin launch same_pin credit \
    launch same_tr credit]
  foreach row $rows {
    lassign $row pin slack credit launch capture transition_slack transition_credit transition_launch transition_capture
    puts [format "tx window %s %s: %-11s %-9s %+8.3f %7.3f   %-9s %+8.3f %7.3f" $corner $check $pin \
      $launch>$capture $slack $credit $transition_launch>$transition_capture $transition_slack $transition_credit]
    incr figures 2
  }
  set first [lindex $rows 0]
  puts [format "tx window %s %s worst: %+.3f ns with sign-off credit, %+.3f ns with same-transition credit (%s)" \
    $corner $check [::tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]] [lindex $first 5] [lindex $first 0]]
  if {[info exists ::env(VERBOSE)]} {
    foreach credit_mode $credit_modes {
      set ::sta_crpr_mode $credit_mode
      set pin [lindex $first 0]
      report_checks -path_delay $delay -through [get_pins $worst_start($check,$credit_mode,$pin)] \
        -to [get_ports $pin] -format full_clock_expanded -fields {slew cap}
    }
    set ::sta_crpr_mode same_pin
  }
}
puts "tx window $corner: $figures figures read"
