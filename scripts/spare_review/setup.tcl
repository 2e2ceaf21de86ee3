set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/clock_branches.tcl

proc review_fail {message} {
  puts "$::review_case: FAIL, $message"
  exit 1
}

# environment: each file named must exist; paths are made absolute, since
# the constraints are read from their release folder
proc review_input {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    review_fail "$variable is not set"
  }
  set path [file normalize $::env($variable)]
  if {![file exists $path]} {
    review_fail "$variable names $path, which does not exist"
  }
  return $path
}
if {![info exists ::env(OUT)] || $::env(OUT) eq ""} {
  review_fail "OUT is not set"
}
set out_dir [file normalize $::env(OUT)]
file mkdir $out_dir

# The constraints source their parts (margins, pads, test) by a path from
# the release's source folder, so they are read from there.
proc read_release_sdc {sdc_file command} {
  set here [pwd]
  cd [file dirname [file dirname $sdc_file]]
  set failed [catch {$command $sdc_file} message]
  cd $here
  if {$failed} {
    review_fail "constraints $sdc_file: $message"
  }
}

proc read_review_database {sdc_file sdc_command} {
  define_corners slow fast
  foreach liberty $::slow_liberty_files {
    read_liberty -corner slow $liberty
  }
  foreach liberty $::fast_liberty_files {
    read_liberty -corner fast $liberty
  }
  read_db [review_input DB]
  set ::clock_tree_built 1
  read_release_sdc $sdc_file $sdc_command
  source $::platform_dir/setRC.tcl
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  set core [$::block getCoreArea]
  set ::core_x [$core xMin]
  set ::core_y [$core yMin]
}

# places in um from the core's corner
proc ux {x} {
  return [expr {($x - $::core_x) / double($::dbu)}]
}
proc uy {y} {
  return [expr {($y - $::core_y) / double($::dbu)}]
}
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [ux [expr {([$box xMin] + [$box xMax]) / 2}]] [uy [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc must_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    review_fail "no cell $name"
  }
  return $inst
}
proc must_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    review_fail "no net $name"
  }
  return $net
}
# registers carry a suffix of synthesis after their RTL name
proc must_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [plain [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    review_fail "register $name: [llength $found] cells found"
  }
  return [lindex $found 0]
}

# the 1.1 transmit map check: the eco1_u_* cells of the 1.1 ECO that make
# the check, in the database's order (the mapping takes them in this order)
set map_check_size 52
set map_check_names {
  fault_0 fault_1 fault_2 fault_3 spare_select_2 upper_clear spare_select_1 fault_2_clear spare_odd_clear
  spare_select_0 tx_map_error tx_shadow_new written_low_clear written_high_clear written_no_cross_pair
  written_no_pair second_fault repair_write spare_unavailable_next
}
proc map_check_cells {} {
  set check {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match eco1_u_* $name]} {
      continue
    }
    set short [string range $name 7 end]
    if {[lsearch $::map_check_names $short] >= 0 || [string match map_mismatch_* $short]
        || [regexp {^(tx_select|tx_idle|active_tx_map)_[0-9]+_differs$} $short]} {
      lappend check $inst
    }
  }
  foreach short $::map_check_names {
    must_inst eco1_u_$short
  }
  if {[llength $check] != $::map_check_size} {
    review_fail "[llength $check] cells of the transmit map check found, not $::map_check_size"
  }
  return $check
}
