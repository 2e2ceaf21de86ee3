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

# one corner a session, as in sign-off
foreach liberty [set ${corner}_liberty_files] {
  read_liberty $liberty
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# worst slack at the transmit pins by the edge that launched the nibble
set checked 0
foreach check {max min} {
  foreach launch {rise_state fall_state} {
    set worst ""
    set count 0
    foreach path [find_timing_paths -path_delay $check -to [get_ports {tx_data[*]}] -group_path_count 1000 -endpoint_path_count 16] {
      set start [get_full_name [get_property $path startpoint]]
      if {![string match *.${launch}* $start]} {
        continue
      }
      incr count
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_path $path
      }
    }
    if {$count == 0} {
      puts "tx window: no $check path from a $launch register"
      exit 1
    }
    incr checked
    puts [format "tx window %s %s %s: worst slack %.3f ns over %d paths" $corner $check $launch $worst $count]
    if {[info exists ::env(VERBOSE)]} {
      report_checks -path_delay $check -through [get_property $worst_path startpoint] -to [get_property $worst_path endpoint] -format full_clock_expanded -fields {slew cap}
    }
  }
}
puts "tx window: $checked checks reported"
