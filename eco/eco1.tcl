set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/clock_branches.tcl
set_thread_count $thread_count

define_corners slow fast
foreach liberty $slow_liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/supplies.tcl
keep_wrapped_cells
keep_clock_tree
set reports $::env(REPORTS_DIR)
file mkdir $reports

foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF)
}
report_stage_slack eco1_before

set db [ord::get_db]
set block [ord::get_db_block]
set eco_prefix eco1_

# start state
# Every cell of the start database keeps its place. Cells are locked while
# the new ones are legalized and get their own status back afterwards.
array unset start_status
foreach inst [$block getInsts] {
  set start_status([$inst getName]) [$inst getPlacementStatus]
}

# Fill cells give way to the new cells and are placed again at the end.
# Global routing follows every edit from here on.
remove_fillers
global_route -start_incremental

# transmit map registers
# Registers are found by name. A register whose reset value is 1 stands in a
# reset flop that holds its complement. The reset value of every map
# register is the decode of an empty fault mask.
proc map_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "$name\$" $plain] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] flops found"
  }
  set inst [lindex $found 0]
  if {[$inst findITerm RESET_B] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    error "register $name is not a reset flop with a Q output ([[$inst getMaster] getName])"
  }
  return $inst
}

proc register_net {name} {
  return [[[map_register $name] findITerm Q] getNet]
}

set remap u_core.u_remap

# parity checkers
# A map's parity error is the one net whose logic reads exactly the map's
# registers and its parity bit. It is searched forward from the parity bit
# through logic that reads nothing else. Buffers and inverters after it read
# the same registers, so the checker's own output is the one whose driver
# takes no such net.
proc cone_registers {net} {
  if {[info exists ::cone_cache($net)]} {
    return $::cone_cache($net)
  }
  set ::cone_cache($net) {}
  lassign [driver_of $net] driver
  if {$driver eq "NULL" || [$driver isBlock] || [$driver isPad]} {
    set leaves [list "[$net getName]"]
  } elseif {[[$driver getMaster] isSequential]} {
    set leaves [list [$driver getName]]
  } else {
    set leaves {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend leaves {*}[cone_registers [$iterm getNet]]
      }
    }
    set leaves [lsort -unique $leaves]
  }
  set ::cone_cache($net) $leaves
  return $leaves
}

# Value of a net of a register cone, from the Liberty functions of its
# cells, with every register output at the value given (0 if not given).
proc cone_value {net values} {
  lassign [driver_of $net] driver output
  if {[[$driver getMaster] isSequential]} {
    return [expr {[dict exists $values [$driver getName]] ? [dict get $values [$driver getName]] : 0}]
  }
  set port [lindex [get_lib_pins */[[$driver getMaster] getName]/[[$output getMTerm] getName]] 0]
  set function [get_property $port function]
  set inputs [dict create]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set inputs [[$iterm getMTerm] getName] [cone_value [$iterm getNet] $values]
    }
  }
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $inputs &]}]
  set expression [string map {* & + |} [subst $expression]]
  return [expr $expression]
}

proc parity_error_net {label registers} {
  set flops [lsort [lmap register $registers {[map_register $register] getName}]]
  set reached {}
  set seen {}
  set frontier [list [register_net [lindex $registers end]]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || ![[$inst getMaster] isCore]} {
          continue
        }
        foreach output [$inst getITerms] {
          set out_net [$output getNet]
          if {![$output isOutputSignal] || $out_net eq "NULL" || [dict exists $seen [$out_net getName]]} {
            continue
          }
          dict set seen [$out_net getName] 1
          set cone [cone_registers $out_net]
          if {$cone eq $flops} {
            dict set reached [$out_net getName] $out_net
          }
          set inside 1
          foreach register $cone {
            if {[lsearch -exact $flops $register] < 0} {
              set inside 0
            }
          }
          if {$inside} {
            lappend next $out_net
          }
        }
      }
    }
    set frontier $next
  }
  set checker_nets {}
  foreach net [dict values $reached] {
    lassign [driver_of $net] driver
    set fed_by_checker 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [dict exists $reached [[$iterm getNet] getName]]} {
        set fed_by_checker 1
      }
    }
    if {!$fed_by_checker} {
      lappend checker_nets $net
    }
  }
  if {[llength $checker_nets] != 1} {
    error "$label parity checker: [llength $checker_nets] output nets found"
  }
  set net [lindex $checker_nets 0]

  # Every flop holds 0 after reset, where the parity is right, and any one
  # flop flipped must raise the error.
  if {[cone_value $net {}] != 0} {
    error "$label parity error: net [$net getName] is 1 with every register at 0"
  }
  foreach flop $flops {
    if {[cone_value $net [dict create $flop 1]] != 1} {
      error "$label parity error: net [$net getName] stays 0 with $flop at 1"
    }
  }
  lassign [driver_of $net] driver
  puts "$label parity error: net [$net getName], driven by [$driver getName] ([[$driver getMaster] getName])"
  return $net
}

set parity_registers {}
foreach bit {0 1 2 3} {
  lappend parity_registers "$remap.tx_fault_active\[$bit\]"
}
lappend parity_registers $remap.tx_parity
set parity_error [parity_error_net transmit $parity_registers]
lassign [driver_of $parity_error] checker checker_output

foreach link {0 1} {
  set registers {}
  foreach bit {0 1 2 3} {
    lappend registers "$remap.active_map\[[expr {4 * $link + $bit}]\]"
  }
  lappend registers "$remap.map_parity\[$link\]"
  set map_parity_error($link) [parity_error_net "receive map $link" $registers]
}

# new cells
# Each new cell and net takes the prefix, so that the layout checks can
# tell them from the start database's. A cell is named after the net that
# it drives, with u_ ahead of the name.
proc add_gate {name master_name output_net inputs} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master ${::eco_prefix}u_$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  lappend ::new_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $::eco_prefix$name]
  lappend ::new_nets $net
  return $net
}

set new_cells {}
set new_nets {}

# fault mask
# Each bit of the mask feeds a dozen new inputs, over the fanout limit, so
# a buffer of its own drives them.
foreach bit {0 1 2 3} {
  set fault($bit) [add_net fault_$bit]
  add_gate fault_$bit sg13g2_buf_2 $fault($bit) [list A [register_net "$remap.tx_fault_active\[$bit\]"]]
}

# spare lane decode
# The spare lane T4 carries the lowest faulty lane, or nothing (select 4)
# when no lane is faulty.
set spare(2) [add_net spare_select_2]
add_gate spare_select_2 sg13g2_nor4_1 $spare(2) [list A $fault(0) B $fault(1) C $fault(2) D $fault(3)]
set upper_clear [add_net upper_clear]
add_gate upper_clear sg13g2_nor2_1 $upper_clear [list A $fault(2) B $fault(3)]
set spare(1) [add_net spare_select_1]
add_gate spare_select_1 sg13g2_nor3_1 $spare(1) [list A $fault(0) B $fault(1) C $upper_clear]
set fault_2_clear [add_net fault_2_clear]
add_gate fault_2_clear sg13g2_inv_1 $fault_2_clear [list A $fault(2)]
set spare_odd_clear [add_net spare_odd_clear]
add_gate spare_odd_clear sg13g2_a21oi_1 $spare_odd_clear [list A1 $fault_2_clear A2 $fault(3) B1 $fault(1)]
set spare(0) [add_net spare_select_0]
add_gate spare_select_0 sg13g2_nor2_1 $spare(0) [list A $fault(0) B $spare_odd_clear]

# expected value of each register bit
# A value is zero, a net of the decode, or the complement of one (a ~
# ahead of the net's key).
set decode(f0) $fault(0)
set decode(f1) $fault(1)
set decode(f2) $fault(2)
set decode(f3) $fault(3)
set decode(s0) $spare(0)
set decode(s1) $spare(1)
set decode(s2) $spare(2)
set expected {
  tx_select 0 0    tx_select 1 0    tx_select 2 f0
  tx_select 3 ~f1  tx_select 4 0    tx_select 5 f1
  tx_select 6 0    tx_select 7 ~f2  tx_select 8 f2
  tx_select 9 ~f3  tx_select 10 ~f3 tx_select 11 f3
  tx_select 12 s0  tx_select 13 s1  tx_select 14 s2
  tx_idle 0 f0     tx_idle 1 f1     tx_idle 2 f2
  tx_idle 3 f3     tx_idle 4 s2
  active_tx_map 0 s0  active_tx_map 1 s1  active_tx_map 2 s2
  active_tx_map 3 0   active_tx_map 4 f0  active_tx_map 5 f1
  active_tx_map 6 f2  active_tx_map 7 f3
}
set empty_mask {f0 0 f1 0 f2 0 f3 0 s0 0 s1 0 s2 1}

# one difference term per register bit
# The flop's output differs from the expected value exactly when the xor of
# the two, taken with the flop's own inversion, is 1.
set differences {}
foreach {register bit value} $expected {
  set name "$remap.$register\[$bit\]"
  set q [register_net $name]
  set complement [string match ~* $value]
  set key [string trimleft $value ~]
  if {$key eq "0"} {
    set reset_value 0
  } else {
    set reset_value [expr {[dict get $empty_mask $key] ^ $complement}]
  }
  set inverted $reset_value
  if {$key eq "0"} {
    if {$inverted} {
      set difference [add_net ${register}_${bit}_differs]
      add_gate ${register}_${bit}_differs sg13g2_inv_1 $difference [list A $q]
      lappend differences $difference
    } else {
      lappend differences $q
    }
    continue
  }
  set difference [add_net ${register}_${bit}_differs]
  if {$complement ^ $inverted} {
    add_gate ${register}_${bit}_differs sg13g2_xnor2_1 $difference [list A $q B $decode($key)]
  } else {
    add_gate ${register}_${bit}_differs sg13g2_xor2_1 $difference [list A $q B $decode($key)]
  }
  lappend differences $difference
}
puts "[llength $differences] register bits compared with the decode of the fault mask"

# or tree of the differences
set level 0
while {[llength $differences] > 1} {
  set grouped {}
  set index 0
  for {set start 0} {$start < [llength $differences]} {incr start 4} {
    set group [lrange $differences $start [expr {$start + 3}]]
    if {[llength $group] == 1} {
      lappend grouped [lindex $group 0]
      continue
    }
    set output [add_net map_mismatch_${level}_$index]
    set pins {}
    foreach pin {A B C D} net $group {
      if {$net ne ""} {
        lappend pins $pin $net
      }
    }
    add_gate map_mismatch_${level}_$index sg13g2_or[llength $group]_1 $output $pins
    lappend grouped $output
    incr index
  }
  set differences $grouped
  incr level
}
set mismatch [lindex $differences 0]

# the map error takes the place of the parity error
# The checker now drives a net of its own, and an or gate of it and the
# mismatch drives every load of the old parity error net.
set checker_net [add_net tx_parity_error]
set keep [$checker isDoNotTouch]
$checker setDoNotTouch 0
$checker_output disconnect
$checker_output connect $checker_net
$checker setDoNotTouch $keep
add_gate tx_map_error sg13g2_or2_1 $parity_error [list A $checker_net B $mismatch]
set map_error $parity_error

# spare unavailable after a repair
# A TX_FAULT write that meets a repair at a boundary counts as a change of
# the mask, so a second fault written then is still reported. The flop's
# next state gains that term in an or gate ahead of its D pin. The pending
# write flag resets to 1, so its flop holds the complement.
foreach bit {0 1 2 3} {
  set written($bit) [register_net "u_core.u_reg_file.tx_fault\[$bit\]"]
}
set write_strobe [register_net u_core.u_reg_file.tx_fault_write]
set pending_complement [register_net $remap.tx_shadow_pending]
set boundary [register_net u_core.u_lmfc.boundary]

set shadow_new [add_net tx_shadow_new]
add_gate tx_shadow_new sg13g2_nand2b_1 $shadow_new [list A_N $write_strobe B $pending_complement]
set low_pair_clear [add_net written_low_clear]
add_gate written_low_clear sg13g2_nor2_1 $low_pair_clear [list A $written(0) B $written(1)]
set high_pair_clear [add_net written_high_clear]
add_gate written_high_clear sg13g2_nor2_1 $high_pair_clear [list A $written(2) B $written(3)]
set no_cross_pair [add_net written_no_cross_pair]
add_gate written_no_cross_pair sg13g2_or2_1 $no_cross_pair [list A $low_pair_clear B $high_pair_clear]
set no_pair [add_net written_no_pair]
add_gate written_no_pair sg13g2_a22oi_1 $no_pair [list A1 $written(0) A2 $written(1) B1 $written(2) B2 $written(3)]
set second_fault [add_net second_fault]
add_gate second_fault sg13g2_nand2_1 $second_fault [list A $no_pair B $no_cross_pair]
set repair_write [add_net repair_write]
add_gate repair_write sg13g2_and4_1 $repair_write \
  [list A $boundary B $shadow_new C $second_fault D $map_error]

set spare_flop [map_register $remap.spare_unavailable]
set spare_input [$spare_flop findITerm D]
set spare_next [$spare_input getNet]
set spare_next_repaired [add_net spare_unavailable_next]
set keep [$spare_flop isDoNotTouch]
$spare_flop setDoNotTouch 0
$spare_input disconnect
$spare_input connect $spare_next_repaired
$spare_flop setDoNotTouch $keep
add_gate spare_unavailable_next sg13g2_or2_1 $spare_next_repaired [list A $spare_next B $repair_write]
puts "[llength $new_cells] cells added for the transmit map check"

# Loads of a register output other than a scan input, which stays on the
# flop's own output so that the chains keep their order.
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $keep
}

# failures held over a receive map reload
# While a link's map shows a parity error, its pending failures are hidden
# from the failover and from the failed lanes, and an and-or gate ahead of
# the D pin keeps them across the boundary, so the failover is judged on
# the reloaded map. The pending flops reset to 0 and hold the true value.
set rx_check_start [llength $new_cells]
foreach link {0 1} {
  set held($link) [add_net map_parity_error_$link]
  add_gate map_parity_error_$link sg13g2_buf_2 $held($link) [list A $map_parity_error($link)]
}
foreach lane {0 1 2 3 4 5} {
  set link [expr {$lane / 3}]
  set flop [map_register "$remap.failure_pending\[$lane\]"]
  set pending [[$flop findITerm Q] getNet]
  set loads [functional_loads $pending]
  set seen [add_net failure_seen_$lane]
  add_gate failure_seen_$lane sg13g2_nor2b_1 $seen [list A $held($link) B_N $pending]
  foreach iterm $loads {
    reconnect $iterm $seen
  }
  set pending_input [$flop findITerm D]
  set pending_next [$pending_input getNet]
  set pending_kept [add_net failure_pending_next_$lane]
  reconnect $pending_input $pending_kept
  add_gate failure_pending_next_$lane sg13g2_a21o_1 $pending_kept [list A1 $held($link) A2 $pending B1 $pending_next]
  puts "failure_pending\[$lane\]: [llength $loads] loads moved behind the mask of link $link"
}
puts "[expr {[llength $new_cells] - $rx_check_start}] cells added for the failures held over a map reload"

# reset value of a register from its flop's name, 1 where the flop holds
# the complement
proc holds_complement {name} {
  set flop [string map {\\ {}} [[map_register $name] getName]]
  if {![regexp {\$_S?DFFE?_[NP]+([01])[NP]?_$} $flop -> reset]} {
    error "register $name: no reset value in the flop name $flop"
  }
  return $reset
}

# A net of a buffer tree that can take one more load within the fanout
# limit: the net itself, or else the nearest net of the same tree, found
# up through buffers and down through their siblings.
proc net_with_room {net} {
  set limit 8
  set seen [dict create]
  set level [list $net]
  while {[llength $level] > 0} {
    set next {}
    foreach candidate $level {
      if {[dict exists $seen [$candidate getName]]} {
        continue
      }
      dict set seen [$candidate getName] 1
      set loads 0
      foreach iterm [$candidate getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads < $limit} {
        return $candidate
      }
      lassign [driver_of $candidate] driver
      if {$driver ne "NULL" && [string match *_buf_* [[$driver getMaster] getName]]} {
        set parent [[$driver findITerm A] getNet]
        lappend next $parent
        foreach iterm [$parent getITerms] {
          set sibling [$iterm getInst]
          if {[$iterm isInputSignal] && [string match *_buf_* [[$sibling getMaster] getName]]} {
            lappend next [[$sibling findITerm X] getNet]
          }
        }
      }
    }
    set level $next
  }
  error "no net of the buffer tree of [$net getName] has room for another load"
}

# added registers
# A new flop takes its twin's master, reset and scan enable, and the name
# that synthesis gives the patched RTL's register. Its reset and scan
# enable come from the twin's nets, or from the nearest net of the same
# buffer tree where those are full. It joins the scan chain right after its
# twin, and starts at its twin's place.
set new_flops {}
proc add_flop {register twin_name clock_net} {
  set block [ord::get_db_block]
  set twin [map_register $twin_name]
  set suffix [lindex [split [string map {\\ {}} [$twin getName]] $] end]
  set name "[string map {\[ \\\[ \] \\\]} $register]\$$suffix"
  set flop [odb::dbInst_create $block [$twin getMaster] $name]
  foreach {pin net} [list CLK $clock_net RESET_B [net_with_room [[$twin findITerm RESET_B] getNet]] \
      SCE [net_with_room [[$twin findITerm SCE] getNet]]] {
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$flop findITerm $pin] connect $net
    $net setDoNotTouch $keep
  }
  set twin_q [[$twin findITerm Q] getNet]
  set next_scan {}
  foreach iterm [$twin_q getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend next_scan $iterm
    }
  }
  if {[llength $next_scan] != 1} {
    error "$twin_name: [llength $next_scan] scan inputs on its output, not one"
  }
  set q [add_net [string map {. _ \[ _ \] {}} $register]]
  [$flop findITerm Q] connect $q
  [$flop findITerm SCD] connect $twin_q
  reconnect [lindex $next_scan 0] $q
  $flop setLocation {*}[$twin getLocation]
  $flop setPlacementStatus PLACED
  lappend ::new_cells $flop
  lappend ::new_flops [list [$twin getName] [$flop getName]]
  return $flop
}

# receive map copies
# A copy of each receive map takes every new map, a failover's too. A map
# with a parity error reloads from its copy, unless a write is pending,
# which loads the shadow as before. A mux ahead of each active map flop and
# parity flop picks the copy, and the copy flop takes the same next state
# as its twin. The copies hang on a clock buffer of their own on the map
# clock, because the active map's leaf buffer has no fanout to spare.
set copy_start [llength $new_cells]
set twin_clock [[[map_register "$remap.active_map\[0\]"] findITerm CLK] getNet]
lassign [driver_of $twin_clock] leaf_buffer
set map_clock_trunk [[$leaf_buffer findITerm A] getNet]
set copy_clock [add_net map_copy_clock]
set copy_buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${eco_prefix}u_map_copy_clock]
set keep [$map_clock_trunk isDoNotTouch]
$map_clock_trunk setDoNotTouch 0
[$copy_buffer findITerm A] connect $map_clock_trunk
$map_clock_trunk setDoNotTouch $keep
[$copy_buffer findITerm X] connect $copy_clock
set copy_x 0
set copy_y 0

foreach link {0 1} {
  set shadow [lindex {map_a map_b} $link]
  if {![holds_complement "$remap.shadow_pending\[$link\]"]} {
    error "shadow_pending\[$link\] resets to 0, but the select takes its flop as the complement"
  }
  set pending_complement [register_net "$remap.shadow_pending\[$link\]"]
  set map_written [register_net u_core.u_reg_file.${shadow}_write]
  set no_write [add_net map_no_write_$link]
  add_gate map_no_write_$link sg13g2_nor2b_1 $no_write [list A $map_written B_N $pending_complement]
  set select [add_net map_from_copy_$link]
  add_gate map_from_copy_$link sg13g2_and2_1 $select [list A $held($link) B $no_write]

  # the copy flops hold each bit as its twin does
  set copy_outputs {}
  set complements 0
  foreach bit {0 1 2 3} {
    set index [expr {4 * $link + $bit}]
    set twin_name "$remap.active_map\[$index\]"
    set twin [map_register $twin_name]
    set next [add_net map_next_$index]
    set copy [add_flop "u_core.u_remap.map_copy\[$index\]" $twin_name $copy_clock]
    set copy_q [[$copy findITerm Q] getNet]
    set old_next [[$twin findITerm D] getNet]
    reconnect [$twin findITerm D] $next
    [$copy findITerm D] connect $next
    add_gate map_next_$index sg13g2_mux2_1 $next [list A0 $old_next A1 $copy_q S $select]
    lappend copy_outputs $copy_q
    incr complements [holds_complement $twin_name]
    lassign [$twin getLocation] x y
    incr copy_x $x
    incr copy_y $y
  }

  # parity of the copy, in the polarity of the parity flop
  set parity_name "$remap.map_parity\[$link\]"
  incr complements [holds_complement $parity_name]
  set low_pair [add_net map_copy_parity_low_$link]
  add_gate map_copy_parity_low_$link sg13g2_xor2_1 $low_pair [list A [lindex $copy_outputs 0] B [lindex $copy_outputs 1]]
  set high_pair [add_net map_copy_parity_high_$link]
  add_gate map_copy_parity_high_$link sg13g2_xor2_1 $high_pair [list A [lindex $copy_outputs 2] B [lindex $copy_outputs 3]]
  set copy_parity [add_net map_copy_parity_$link]
  add_gate map_copy_parity_$link [expr {$complements % 2 ? "sg13g2_xnor2_1" : "sg13g2_xor2_1"}] $copy_parity \
    [list A $low_pair B $high_pair]
  set parity_flop [map_register $parity_name]
  set parity_next [add_net map_parity_next_$link]
  set old_parity_next [[$parity_flop findITerm D] getNet]
  reconnect [$parity_flop findITerm D] $parity_next
  add_gate map_parity_next_$link sg13g2_mux2_1 $parity_next [list A0 $old_parity_next A1 $copy_parity S $select]
}
$copy_buffer setLocation [expr {$copy_x / 8}] [expr {$copy_y / 8}]
$copy_buffer setPlacementStatus PLACED
lappend new_cells $copy_buffer
puts "[expr {[llength $new_cells] - $copy_start}] cells added for the receive map copies, 8 of them flops"

# restart request copy
# The restart request is kept twice. Copies that differ set both, which
# restarts the output link, and join the upsets on their way to
# IRQ_STATUS[5]. In the cycle that writes the restart flag a difference is
# a served request that has lost one copy, so there it sets nothing.
set request_start [llength $new_cells]
set request_name "$remap.tx_restart"
set request_flop [map_register $request_name]
set request_q [register_net $request_name]
set request_copy [add_flop u_core.u_remap.tx_restart_copy $request_name [[$request_flop findITerm CLK] getNet]]
set request_copy_q [[$request_copy findITerm Q] getNet]
set request_error [add_net tx_restart_error]
add_gate tx_restart_error sg13g2_xor2_1 $request_error [list A $request_q B $request_copy_q]
set not_written [add_net restart_not_written]
add_gate restart_not_written sg13g2_nand2_1 $not_written \
  [list A [register_net u_core.fifo_write_enable] B [register_net u_core.entry_restart]]
set request_set [add_net tx_restart_set]
add_gate tx_restart_set sg13g2_and2_1 $request_set [list A $request_error B $not_written]
set request_next [add_net tx_restart_next]
set old_request_next [[$request_flop findITerm D] getNet]
reconnect [$request_flop findITerm D] $request_next
[$request_copy findITerm D] connect $request_next
add_gate tx_restart_next sg13g2_or2_1 $request_next [list A $old_request_next B $request_set]
puts "[expr {[llength $new_cells] - $request_start}] cells added for the restart request copy, 1 of them a flop"

# restart flag check
# A restart flag in the entries without a pending restart request is an
# upset, and joins the map upsets and the restart request's copies on their
# way to IRQ_STATUS[5].
set restart_check_start [llength $new_cells]
set entry_restart [register_net u_core.entry_restart]
set tx_restart [register_net $remap.tx_restart]
set map_upset [register_net $remap.upset]
set upset_loads [functional_loads $map_upset]
set restart_upset [add_net restart_upset]
add_gate restart_upset sg13g2_nor2b_1 $restart_upset [list A $tx_restart B_N $entry_restart]
set upset_event [add_net upset_event]
add_gate upset_event sg13g2_or3_1 $upset_event [list A $map_upset B $restart_upset C $request_error]
foreach iterm $upset_loads {
  reconnect $iterm $upset_event
}
puts "upset flag: [llength $upset_loads] loads moved behind the restart flag check"
puts "[expr {[llength $new_cells] - $restart_check_start}] cells added for the restart flag check"

# restart flags of the five lanes
# An entry read whose five restart flags differ sets the output link's
# FIFO error, by an or gate ahead of that flop's D pin. The flags are bit
# 10 of each FIFO's read data register.
set flags_check_start [llength $new_cells]
set flags {}
foreach lane {0 1 2 3 4} {
  lappend flags [register_net "u_tx_fifo_$lane.read_data\[10\]"]
}
set entry_read [register_net u_tx_link.entry_read]
set four_any [add_net restart_flags_any_4]
add_gate restart_flags_any_4 sg13g2_or4_1 $four_any [list A [lindex $flags 0] B [lindex $flags 1] C [lindex $flags 2] D [lindex $flags 3]]
set any_flag [add_net restart_flags_any]
add_gate restart_flags_any sg13g2_or2_1 $any_flag [list A $four_any B [lindex $flags 4]]
set four_all [add_net restart_flags_all_4]
add_gate restart_flags_all_4 sg13g2_and4_1 $four_all [list A [lindex $flags 0] B [lindex $flags 1] C [lindex $flags 2] D [lindex $flags 3]]
set not_all [add_net restart_flags_not_all]
add_gate restart_flags_not_all sg13g2_nand2_1 $not_all [list A $four_all B [lindex $flags 4]]
set flags_differ [add_net restart_flags_differ]
add_gate restart_flags_differ sg13g2_and3_1 $flags_differ [list A $entry_read B $any_flag C $not_all]

set error_flop [map_register u_tx_link.fifo_error]
set error_input [$error_flop findITerm D]
set error_next [$error_input getNet]
set error_set [add_net fifo_error_next]
reconnect $error_input $error_set
add_gate fifo_error_next sg13g2_or2_1 $error_set [list A $error_next B $flags_differ]
puts "[expr {[llength $new_cells] - $flags_check_start}] cells added for the restart flags of the five lanes"

# spi_miso pad
# The 16 mA pad has the 4 mA pad's footprint and pins, so it takes its
# place. It is renamed as the RTL names it.
set miso_pad ""
foreach iterm [[[$block findBTerm spi_miso] getNet] getITerms] {
  if {[[$iterm getInst] isPad] && [[[$iterm getInst] getMaster] getName] ne $bond_pad_master} {
    set miso_pad [$iterm getInst]
  }
}
if {$miso_pad eq ""} {
  error "no output pad on spi_miso"
}
set pad_name [$miso_pad getName]
$miso_pad setDoNotTouch 0
$miso_pad swapMaster [$db findMaster sg13g2_IOPadOut16mA]
set new_pad_name [string map {g_4ma g_16ma} $pad_name]
foreach {inst name} [list [$block findInst IO_BOND_$pad_name] IO_BOND_$new_pad_name $miso_pad $new_pad_name] {
  if {$inst eq "NULL" || ![$inst rename $name]} {
    error "pad cell $name could not be named"
  }
}
$miso_pad setDoNotTouch 1
foreach {old_name new_name} [list $pad_name $new_pad_name IO_BOND_$pad_name IO_BOND_$new_pad_name] {
  set ::wrapped_master($new_name) [[[$block findInst $new_name] getMaster] getName]
  unset ::wrapped_master($old_name)
}
puts "pad $pad_name is now $new_pad_name ([[$miso_pad getMaster] getName])"

# placement of the new cells
# A new gate starts at the centre of the pins that it joins, a new flop at
# its twin and the copies' clock buffer at their centre, and each is then
# legalized, with every other cell locked.
foreach inst $new_cells {
  if {[$inst isPlaced]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other_inst isPlaced]} {
        lassign [iterm_centre $other] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        incr count
      }
    }
  }
  if {$count == 0} {
    error "new cell [$inst getName] joins no placed cell"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

foreach inst $new_cells {
  join_region $inst
}

foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement

# timing of the new logic
# Paths through the new cells are timed on placement estimates. Only if one
# misses are setup and hold repaired, with every start cell kept as it is,
# because the estimates of the start nets read worse than their extracted
# wires and would draw repairs onto paths that meet.
estimate_parasitics -placement
set new_pins [get_pins -of_objects [get_cells $eco_prefix*]]
set worst(setup) 1e9
set worst(hold) 1e9
foreach {check delay} {setup max hold min} {
  foreach path_end [find_timing_paths -through $new_pins -path_delay $delay -group_path_count 1000] {
    set worst($check) [expr {min($worst($check), [$path_end slack] * 1e9)}]
  }
}
puts [format "new logic: worst setup %.3f ns, worst hold %.3f ns on placement estimates" $worst(setup) $worst(hold)]
if {$worst(setup) < 0.0 || $worst(hold) < $hold_margin} {
  set kept {}
  foreach inst [$block getInsts] {
    if {[info exists start_status([$inst getName])] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  repair_setup
  repair_hold $hold_margin
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  detailed_placement
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_status($name)]} {
    $inst setPlacementStatus $start_status($name)
  }
}
foreach {name status} [list $new_pad_name $start_status($pad_name) IO_BOND_$new_pad_name $start_status(IO_BOND_$pad_name)] {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# routing of the touched nets
# Only nets that a new cell joins lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  if {[info exists start_status([$inst getName])] || ![[$inst getMaster] isCore]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets routed again"
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
detailed_route -output_drc $reports/eco1_drc.rpt -verbose 1

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
check_wrapped_cells
check_antennas
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# scan chains
# The chain report of the start database is written again with each new
# flop after its twin, as the chains now run.
set stream [open $::env(START_SCAN_CHAINS)]
set start_lines [split [string trimright [read $stream] \n] \n]
close $stream
set after_twin [dict create]
foreach pair $new_flops {
  dict set after_twin [lindex $pair 0] [lindex $pair 1]
}
set chain_rows {}
set flop_rows {}
foreach line $start_lines {
  if {[regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(.+)$} $line -> chain input output flops inverted latches domains]} {
    lappend chain_rows [list $chain $input $output $flops $inverted $latches $domains]
  } elseif {[regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> chain place domain flop]} {
    lappend flop_rows [list $chain $domain $flop]
    if {[dict exists $after_twin $flop]} {
      lappend flop_rows [list $chain $domain [dict get $after_twin $flop]]
      dict unset after_twin $flop
    }
  } elseif {$line ne "" && ![string match "#*" $line] && ![string match "chain *" $line]} {
    error "scan chain report $::env(START_SCAN_CHAINS): unread line: $line"
  }
}
if {[dict size $after_twin] > 0} {
  error "scan chain report: no chain holds the twins [dict keys $after_twin]"
}
set chain_report [open $reports/eco1_scan_chains.rpt w]
puts $chain_report "# generated by eco/eco1.tcl from the chain report of the start database"
puts $chain_report [format "%-5s %-18s %-18s %6s %8s %8s  %s" chain input output flops inverted latches domains]
foreach row $chain_rows {
  lassign $row chain input output flops inverted latches domains
  set count [llength [lsearch -all -index 0 -exact $flop_rows $chain]]
  puts $chain_report [format "%-5d %-18s %-18s %6d %8d %8d  %s" $chain $input $output $count $inverted $latches $domains]
  puts "scan chain $chain: $count flops, $flops before the ECO"
}
puts $chain_report ""
puts $chain_report [format "%-5s %6s  %-6s %s" chain place domain flop]
set place [dict create]
foreach row $flop_rows {
  lassign $row chain domain flop
  dict incr place $chain
  puts $chain_report [format "%-5d %6d  %-6s %s" $chain [expr {[dict get $place $chain] - 1}] $domain $flop]
}
close $chain_report

write_db $::env(RESULTS_DIR)/eco1.odb
write_def $::env(RESULTS_DIR)/eco1.def

# routed timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/eco1.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco1.spef
}
report_checks -path_delay max -through [get_pins $eco_prefix*/*] -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 -corner slow > $reports/eco1_new_cells_setup.rpt
report_checks -path_delay min -through [get_pins $eco_prefix*/*] -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 -corner fast > $reports/eco1_new_cells_hold.rpt
report_checks -path_delay max -to [get_ports {rxa_sync_n rxb_sync_n irq spi_miso}] -group_path_count 4 \
  -fields {slew cap} -digits 3 -corner slow > $reports/eco1_slow_outputs.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_limits.rpt
report_stage_slack eco1
report_design_area
