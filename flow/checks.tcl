proc read_constraints {sdc_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set log [utl::teeStringEnd]
  set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-.*$} $log]
  if {[llength $faults] > 0} {
    error "[llength $faults] constraints of $sdc_file did not apply:\n[join $faults \n]"
  }
}

# An output port that sources a generated clock (tx_clk_fwd) carries a
# clock, not data, so it is no endpoint that needs a delay.
proc check_endpoints {} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set log [utl::teeStringEnd]
  set endpoints {}
  set unclocked {}
  set listing ""
  foreach line [split $log \n] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing endpoints
    } elseif {[regexp {unclocked register/latch pin} $line]} {
      set listing unclocked
    } elseif {$listing ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      if {$listing eq "endpoints" && $name ni $clock_sources} {
        lappend endpoints $name
      } elseif {$listing eq "unclocked" && ![tied_spare_pin $name]} {
        lappend unclocked $name
      }
    } else {
      set listing ""
    }
  }
  if {[llength $endpoints] > 0} {
    error "[llength $endpoints] unconstrained endpoints: [join [lrange $endpoints 0 19] {, }]"
  }
  if {[llength $unclocked] > 0} {
    error "[llength $unclocked] unclocked register pins: [join [lrange $unclocked 0 19] {, }]"
  }
  if {[regexp -line {(loop|generated clock)} $log]} {
    error "timing setup faults:\n$log"
  }
}

# An unused spare flop has its clock pin on a tie cell's net and is no
# register of the design.
proc tied_spare_pin {name} {
  if {![regexp {^(spare_[^/]+)/(\S+)$} $name -> inst_name pin]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$inst getOrient] ni $::sram_orientations} {
      lappend faults "$name is in [$inst getOrient], not one of $::sram_orientations"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "the design has no macro"
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] placed legally"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
      }
    }
  }
  if {[llength $faults] > 0} {
    set shown [lrange $faults 0 19]
    error "[llength $faults] unconnected supply pins:\n[join $shown \n]"
  }
  puts "supplies: every supply pin is on a supply net"
}

# Cells placed by hand in their wrappers keep their cell and size, and the
# nets between ports and pads stay as they are.
proc keep_wrapped_cells {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
  array unset ::wrapped_master
  foreach inst [$block getInsts] {
    if {[string match $::wrapped_cell_pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      set ::wrapped_master([$inst getName]) [[$inst getMaster] getName]
    }
  }
  puts "[array size ::wrapped_master] wrapped cells kept as they are"
}

proc check_wrapped_cells {} {
  set block [ord::get_db_block]
  foreach name [array names ::wrapped_master] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::wrapped_master($name)} {
      error "wrapped cell $name was changed"
    }
    if {![$inst isDoNotTouch]} {
      error "wrapped cell $name lost its dont_touch"
    }
  }
}

# worst and total slack of setup and hold at each corner
proc report_stage_slack {stage} {
  set summary [open $::env(REPORTS_DIR)/${stage}_slack.rpt w]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set worst 1e9
      set total 0.0
      foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0.0] {
        set slack [expr {[$path_end slack] * 1e9}]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
      }
      if {$worst == 1e9} {
        foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
          set worst [expr {min($worst, [$path_end slack] * 1e9)}]
        }
      }
      set line [format "%s %-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $stage $corner $check $worst $total]
      puts $line
      puts $summary $line
    }
  }
  close $summary
}

# Setup repair works from the worst end and stops early when that one is far
# out of reach. The transmit pad paths consist of wrapped cells and pad nets
# that repair must not change, so their setup checks are set aside while the
# rest is repaired. Their hold checks are set aside in hold repair alike.
proc repair_setup {} {
  set ports [get_ports $::repair_masked_ports]
  set_false_path -setup -to $ports
  repair_timing -setup -skip_pin_swap
  unset_path_exceptions -setup -to $ports
}

proc repair_hold {margin} {
  set ports [get_ports $::repair_masked_ports]
  set_false_path -hold -to $ports
  repair_timing -hold -hold_margin $margin
  unset_path_exceptions -hold -to $ports
}

proc join_region {inst} {
  set box [$inst getBBox]
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || $region eq ""} {
      continue
    }
    foreach boundary [$region getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
          && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        set old [$inst getGroup]
        if {$old ne "NULL" && $old ne ""} {
          $old removeInst $inst
        }
        $group addInst $inst
        return [$group getName]
      }
    }
  }
  return ""
}

# The placer keeps cells of no region out of every region, so a buffer that
# repair sets down in an SRAM channel would be moved out of it, up to
# hundreds of microns from its net. New cells join the region they stand in.
# Repair itself sets new buffers down outside every region, and the SRAMs
# fence the west channels, so a buffer whose loads all lie in one region
# joins that region and moves to its loads. Chains join from the loads back.
# On the routed layout a repair buffer stays where repair put it, since it
# may stand there to drive a long wire from a weak gate.
set ::repair_buffer_names {load_slew* fanout* rebuffer* split* hold*}

proc load_group {inst} {
  set named 0
  foreach pattern $::repair_buffer_names {
    if {[string match $pattern [$inst getName]]} {
      set named 1
    }
  }
  if {!$named || [$inst isDoNotTouch]} {
    return ""
  }
  set group ""
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq ""} {
      continue
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_group [[$load getInst] getGroup]
      if {$load_group eq "NULL" || $load_group eq "" || [$load_group getRegion] eq "NULL"
          || ($group ne "" && [$load_group getName] ne [$group getName])} {
        return ""
      }
      set group $load_group
      incr loads
    }
  }
  return [expr {$loads > 0 ? $group : ""}]
}

proc move_to_loads {inst} {
  set x 0
  set y 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set box [[$load getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr loads
      }
    }
  }
  $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
  $inst setPlacementStatus PLACED
}

proc join_new_cells {{to_loads 1}} {
  set joined 0
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    set group [$inst getGroup]
    if {![[$inst getMaster] isCore] || ($group ne "NULL" && $group ne "")
        || [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
      continue
    }
    if {[join_region $inst] ne ""} {
      incr joined
    } else {
      lappend free $inst
    }
  }
  set moved 0
  set changed $to_loads
  while {$changed} {
    set changed 0
    set left {}
    foreach inst $free {
      set group [load_group $inst]
      if {$group eq ""} {
        lappend left $inst
        continue
      }
      move_to_loads $inst
      $group addInst $inst
      incr moved
      set changed 1
    }
    set free $left
  }
  puts "$joined cells joined the region they stand in, $moved the region of their loads"
}
