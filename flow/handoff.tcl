set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

set view $::env(VIEW)
set output $::env(OUTPUT)
file mkdir [file dirname $output]

# typical corner, for the views only
set typ_corner typ_1p20V_25C
set typ_liberty_files [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]

# One corner a session, because a corner's clock latencies are mixed with
# another's when both are loaded.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner ni {slow typ fast}} {
  error "CORNER must be slow, typ or fast, not $corner"
}
if {$view in {lib sdc}} {
  foreach liberty [set ${corner}_liberty_files] {
    read_liberty $liberty
  }
}
read_db $::env(DB)

proc masters_of_types {types} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in $types} {
        lappend names [$master getName]
      }
    }
  }
  return [lsort $names]
}

switch $view {
  lef {
    write_abstract_lef $output
  }
  netlist {
    set physical [masters_of_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST
      PAD_SPACER COVER COVER_BUMP}]
    puts "left out of the netlist: $physical"
    write_verilog -remove_cells $physical $output
  }
  lvs_netlist {
    # Antenna diodes, corners and I/O fillers hold devices, so only row
    # fill and bond pads, which hold none, are left out.
    set empty [masters_of_types {CORE_SPACER COVER COVER_BUMP}]
    puts "left out of the netlist: $empty"
    write_verilog -include_pwr_gnd -remove_cells $empty $output
  }
  lib {
    read_spef $::env(SPEF)
    read_constraints $::env(SDC)
    write_timing_model -library_name ${design_name}_[set ${corner}_corner] $output

    # The model gives every supply the core voltage, so each supply port
    # takes the voltage that the pad library gives the pad pins on its net.
    set io_liberty [lsearch -inline -glob [set ${corner}_liberty_files] *sg13g2_io_*]
    set stream [open $io_liberty]
    set pad_voltages [dict create]
    foreach {- name volts} [regexp -all -inline {voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.]+)\s*\)} [read $stream]] {
      dict set pad_voltages $name $volts
    }
    close $stream
    set stream [open $output]
    set model [read $stream]
    close $stream
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set pad_pins [lsort -unique [lmap iterm [[$bterm getNet] getITerms] {
        expr {[[[$iterm getInst] getMaster] isPad] ? [[$iterm getMTerm] getName] : [continue]}
      }]]
      if {[llength $pad_pins] != 1 || ![dict exists $pad_voltages $pad_pins]} {
        error "supply [$bterm getName] reaches pad pins {$pad_pins}, not one pin of $io_liberty"
      }
      set volts [format %.2f [dict get $pad_voltages $pad_pins]]
      set pattern "voltage_map\\(\"[$bterm getName]\", \[-0-9.\]+\\);"
      if {[regsub $pattern $model "voltage_map(\"[$bterm getName]\", $volts);" model] != 1} {
        error "the model has no voltage_map for [$bterm getName]"
      }
      puts "supply [$bterm getName] at $volts V, as pad pin $pad_pins"
    }
    set stream [open $output w]
    puts -nonewline $stream $model
    close $stream
  }
  sdc {
    # the resolved copy must apply in full
    read_constraints $::env(SDC)
    puts "[llength [all_clocks]] clocks in $::env(SDC)"
  }
  default {
    error "VIEW must be lef, netlist, lvs_netlist, lib or sdc, not $view"
  }
}
