set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

set view $::env(VIEW)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# one corner a session, as a corner's clock latencies are mixed with the
# other's when both are loaded
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $corner"
}
if {$view in {lib sdc}} {
  foreach liberty [set ${corner}_liberty_files] {
    read_liberty $liberty
  }
}
read_db $::env(DB)

switch $view {
  lef {
    write_abstract_lef $out_dir/$design_name.lef
  }
  netlist {
    set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST
      PAD_SPACER COVER COVER_BUMP}
    set physical_masters {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[$master getType] in $physical_types} {
          lappend physical_masters [$master getName]
        }
      }
    }
    puts "left out of the netlist: [lsort $physical_masters]"
    write_verilog -remove_cells $physical_masters $out_dir/$design_name.v
  }
  lib - sdc {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    if {$view eq "lib"} {
      write_timing_model -library_name ${design_name}_[set ${corner}_corner] $out_dir/${design_name}_$corner.lib
    } else {
      write_sdc $out_dir/$design_name.sdc
    }
  }
  default {
    error "VIEW must be lef, lib, netlist or sdc, not $view"
  }
}
