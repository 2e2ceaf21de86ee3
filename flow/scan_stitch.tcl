set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters {}
foreach {plain scan} $scan_twins {
  lappend scan_masters $scan
}

# chain plan
# Chain k leads with the inverted and then the rising flops of its head
# domain, and core_clk flops fill it up to a quarter of all flops.
set scan_inputs {u_pad_rxa_data_0 u_pad_rxa_data_4 u_pad_rxb_data_0 u_pad_rxb_data_4}
set scan_outputs {u_pad_tx_data_0 u_pad_tx_data_4 u_pad_tx_data_8 u_pad_tx_data_12}
set scan_head_domains {rxa spi rxb tx}
set scan_fill_domain core
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set scan_enable_fanout 8

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# Wrapped cells are dont_touch, which also bars new connections, so the
# flag is lifted around each change.
proc scan_reconnect {iterm net} {
  set inst [$iterm getInst]
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $dont_touch
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock of a flop is traced through buffers, inverters and clock gates
# to the test clock mux of its domain (u_clk_core, u_clk_rxa, ...).
proc scan_clock_domain {inst} {
  set net [scan_net_of $inst CLK]
  set inversions 0
  for {set depth 0} {$depth < 100 && $net ne ""} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[regexp {^u_clk_([a-z]+)[./\\]} [$source getName] -> domain]} {
      return [list $domain [expr {$inversions % 2}]]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
      if {[string match sg13g2_inv_* $master_name]} {
        incr inversions
      }
      set net [scan_net_of $source A]
    } elseif {$master_name eq $::clock_gate_master} {
      set net [scan_net_of $source CLK]
    } else {
      break
    }
  }
  error "scan: the clock of [$inst getName] reaches no test clock mux"
}

# Flops on a shallow branch of their domain's clock are not balanced
# against the rest of the domain, so the chain treats the branch as a
# clock of its own.
proc scan_branch {domain inst} {
  if {[info exists ::shallow_branches]} {
    foreach {root patterns} $::shallow_branches {
      if {$root ne "u_clk_$domain"} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          return shallow
        }
      }
    }
  }
  return tree
}

# pads by base name
array unset scan_pad
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [regexp {^[^./\\]+} [$inst getName] base]} {
    set scan_pad($base) $inst
  }
}
foreach base [concat $scan_inputs $scan_outputs] {
  if {![info exists scan_pad($base)]} {
    error "scan: no pad $base"
  }
}

# flops by domain
array unset flop_domain
array unset flop_inverted
array unset flop_place
array unset flop_branch
array unset domain_flops
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [scan_clock_domain $inst] domain inverted
  set flop_domain($inst) $domain
  set flop_inverted($inst) $inverted
  set flop_branch($inst) [scan_branch $domain $inst]
  set flop_place($inst) [scan_center $inst]
  lappend domain_flops($domain,$inverted) $inst
  incr scan_flop_count
}
foreach key [array names domain_flops] {
  lassign [split $key ,] domain inverted
  if {$domain ni $scan_head_domains && $domain ne $scan_fill_domain} {
    error "scan: domain $domain has no place in the chain plan"
  }
  if {$domain eq $scan_fill_domain && $inverted} {
    error "scan: inverted $domain flops can only lead a chain"
  }
}

# synchronizer first stages
# A flop whose data comes straight from another domain or from a pad is a
# first stage, as is the first flop of a reset synchronizer. Its chain goes
# on to its own second stage, and no chain ends on it, so that the first
# stage feeds nothing but the next flop of its synchronizer.
array unset first_stage
array unset second_stage
foreach inst [array names flop_domain] {
  if {[regexp {[./\\]first\$} [$inst getName]]} {
    set first_stage($inst) 1
    continue
  }
  set net [scan_net_of $inst D]
  for {set depth 0} {$depth < 100 && $net ne ""} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[regexp {^sg13g2_buf_} [[$source getMaster] getName]]} {
      set net [scan_net_of $source A]
      continue
    }
    if {[[$source getMaster] isPad]
        || ([info exists flop_domain($source)] && $flop_domain($source) ne $flop_domain($inst))} {
      set first_stage($inst) 1
    }
    break
  }
}
# Until the chains are stitched, each scan input hangs on its own flop's
# output, so scan inputs are no loads here.
foreach inst [array names first_stage] {
  set loads {}
  set nets [list [scan_net_of $inst Q]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
          lappend nets [scan_net_of $load X]
        } elseif {[[$iterm getMTerm] getName] ne "SCD"} {
          lappend loads [list $load [[$iterm getMTerm] getName]]
        }
      }
    }
  }
  lassign [lindex $loads 0] load pin
  if {[llength $loads] == 1 && $pin eq "D" && [info exists flop_domain($load)]} {
    set second_stage($inst) $load
  }
}

# Each second stage is moved to stand right behind its first stage.
proc scan_pair_stages {order} {
  array set member {}
  foreach inst $order {
    set member($inst) 1
  }
  array set behind {}
  foreach inst $order {
    if {[info exists ::second_stage($inst)] && [info exists member($::second_stage($inst))]} {
      set behind($::second_stage($inst)) 1
    }
  }
  set paired {}
  foreach inst $order {
    if {[info exists behind($inst)]} {
      continue
    }
    lappend paired $inst
    while {[info exists ::second_stage($inst)] && [info exists member($::second_stage($inst))]} {
      set inst $::second_stage($inst)
      lappend paired $inst
    }
  }
  return $paired
}

# Flops are ordered by repeated nearest neighbour from a start point.
proc scan_path {start flops} {
  lassign $start x y
  set remaining {}
  foreach inst $flops {
    lappend remaining [list $inst {*}$::flop_place($inst)]
  }
  set order {}
  while {[llength $remaining] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $remaining {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $remaining $best] inst x y
    lappend order $inst
    set remaining [lreplace $remaining $best $best]
  }
  return $order
}

proc scan_group {domain inverted} {
  if {[info exists ::domain_flops($domain,$inverted)]} {
    return $::domain_flops($domain,$inverted)
  }
  return {}
}

proc scan_centroid {flops} {
  set sx 0.0
  set sy 0.0
  foreach inst $flops {
    lassign $::flop_place($inst) x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [expr {max(1, [llength $flops])}]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# chain lengths and the share of core_clk flops
set chain_count [llength $scan_head_domains]
if {$chain_count != $scan_chain_count || [llength $scan_inputs] != $chain_count
    || [llength $scan_outputs] != $chain_count} {
  error "scan: the chain plan does not give $scan_chain_count chains"
}
array unset chain_own
array unset chain_need
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set domain [lindex $scan_head_domains $chain]
  set target [expr {$scan_flop_count / $chain_count + ($chain < $scan_flop_count % $chain_count)}]
  set shallow_flops {}
  set tree_flops {}
  foreach inst [scan_group $domain 0] {
    if {$flop_branch($inst) eq "shallow"} {
      lappend shallow_flops $inst
    } else {
      lappend tree_flops $inst
    }
  }
  set chain_own($chain) [list [scan_group $domain 1] $shallow_flops $tree_flops]
  set chain_need($chain) [expr {$target - [llength [concat {*}$chain_own($chain)]]}]
  if {$chain_need($chain) < 0} {
    error "scan: domain $domain alone holds more than a quarter of the flops"
  }
}

# The chain that needs the fewest core_clk flops takes those nearest to its
# own domain first, and the last one takes the rest. A synchronizer's
# stages go to one chain together.
array unset chain_fill
array unset is_second
foreach inst [array names second_stage] {
  set is_second($second_stage($inst)) 1
}
set unassigned {}
foreach inst [scan_group $scan_fill_domain 0] {
  if {![info exists is_second($inst)]} {
    set unit [list $inst]
    while {[info exists second_stage([lindex $unit end])]} {
      lappend unit $second_stage([lindex $unit end])
    }
    lappend unassigned $unit
  }
}
set chains_by_need [lsort -command {apply {{a b} {expr {$::chain_need($a) - $::chain_need($b)}}}} \
  [lsort -integer [array names chain_need]]]
foreach chain [lrange $chains_by_need 0 end-1] {
  lassign [scan_centroid [concat {*}$chain_own($chain)]] cx cy
  set ranked {}
  foreach unit $unassigned {
    lassign $flop_place([lindex $unit 0]) x y
    lappend ranked [list [expr {hypot($x - $cx, $y - $cy)}] $unit]
  }
  set chain_fill($chain) {}
  set unassigned {}
  foreach item [lsort -real -index 0 $ranked] {
    if {[llength $chain_fill($chain)] < $chain_need($chain)} {
      lappend chain_fill($chain) {*}[lindex $item 1]
    } else {
      lappend unassigned [lindex $item 1]
    }
  }
}
set chain_fill([lindex $chains_by_need end]) [concat {*}$unassigned]

# chain order
# Inverted flops lead, then the shallow branch, the rest of the domain and
# the core_clk flops, each group in its own nearest neighbour path.
array unset chain_order
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set point [scan_center $scan_pad([lindex $scan_inputs $chain])]
  set order {}
  foreach group [concat $chain_own($chain) [list $chain_fill($chain)]] {
    set segment [scan_pair_stages [scan_path $point $group]]
    if {[llength $segment] > 0} {
      set order [concat $order $segment]
      set point $flop_place([lindex $order end])
    }
  }

  # move the last flop that is no synchronizer stage to the tail
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0 && ([info exists first_stage([lindex $order $index])]
      || [info exists is_second([lindex $order $index])])} {incr index -1} {}
  if {$index < 0} {
    error "scan: chain $chain holds only synchronizer stages"
  }
  if {$index != $last} {
    set tail [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $tail]]
  }
  set chain_order($chain) $order
}

# lockup latch
# The latch is open while the launching flop's clock is low, so it holds
# the launched bit through the capturing edge of the next domain, whatever
# the skew between the two trees. It is named into the launching flop's
# hierarchy, so that the clock tree stage, which sorts sinks by name, hangs
# it on the same branch as that flop.
proc scan_lockup {from label} {
  set block $::block
  if {$::flop_inverted($from)} {
    error "scan: a chain leaves its domain from the inverted clock at [$from getName]"
  }
  set name scan_lockup_$label
  if {[regexp {^(.*)\.[^.]*$} [$from getName] -> hierarchy]} {
    set name $hierarchy.$name
  }
  lassign $::flop_place($from) x y
  set latch [odb::dbInst_create $block [$::db findMaster $::lockup_master] $name]
  set tie [odb::dbInst_create $block [$::db findMaster $::tie_high_master] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect [scan_net_of $from Q]
  [$latch findITerm GATE_N] connect [scan_net_of $from CLK]
  [$latch findITerm RESET_B] connect $high
  [$tie findITerm L_HI] connect $high
  [$latch findITerm Q] connect $output
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return $output
}

# stitch
array unset chain_latches
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_pad $scan_pad([lindex $scan_inputs $chain])
  set previous [[$input_pad findITerm p2c] getNet]
  set chain_latches($chain) 0
  set from ""
  foreach inst $chain_order($chain) {
    if {$from ne "" && ($flop_domain($from) ne $flop_domain($inst)
        || (!$flop_inverted($from) && $flop_branch($from) ne $flop_branch($inst)))} {
      set previous [scan_lockup $from ${chain}_$chain_latches($chain)]
      incr chain_latches($chain)
    }
    scan_reconnect [$inst findITerm SCD] $previous
    set previous [scan_net_of $inst Q]
    set from $inst
  }

  # the test mux ahead of the output pad takes the tail
  set output_pad $scan_pad([lindex $scan_outputs $chain])
  set mux_driver [scan_driver [[$output_pad findITerm c2p] getNet]]
  if {$mux_driver eq "" || ![string match *u_test_mux* [[$mux_driver getInst] getName]]} {
    error "scan: no test mux drives [lindex $scan_outputs $chain]"
  }
  scan_reconnect [[$mux_driver getInst] findITerm A1] $previous
}

# scan enable tree
# Every SCE pin hangs on a tree of buffers, each driving at most the
# Liberty fanout limit, built bottom up by halving clusters along their
# longer side.
set scan_enable_net [[$scan_pad($scan_enable_pad) findITerm p2c] getNet]

proc scan_clusters {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {int(ceil([llength $sinks] / (2.0 * $size))) * $size}]
  return [concat [scan_clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [scan_clusters [lrange $sorted $half end] $size]]
}

# Timing-driven placement may already have buffered the enable, with
# buffers and inverter pairs. Those are taken out and the tree is built
# anew over all its pins.
set sinks {}
set old_buffers {}
set nets [list $scan_enable_net 0]
while {[llength $nets] > 0} {
  set nets [lassign $nets net inversions]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master_name]} {
      lappend old_buffers $inst
      lappend nets [scan_net_of $inst X] $inversions
    } elseif {[regexp {^sg13g2_inv_} $master_name]} {
      lappend old_buffers $inst
      lappend nets [scan_net_of $inst Y] [expr {1 - $inversions}]
    } elseif {[[$iterm getMTerm] getName] eq "SCE" && !$inversions} {
      lappend sinks [list $iterm {*}[scan_center $inst]]
    } else {
      error "scan: [$inst getName] hangs on the scan enable tree"
    }
  }
}
foreach inst $old_buffers {
  set net [scan_net_of $inst [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
  odb::dbInst_destroy $inst
  if {$net ne ""} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}
set scan_enable_sinks [llength $sinks]
set level 0
set scan_enable_buffers 0
while {[llength $sinks] > $scan_enable_fanout} {
  set buffer_master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
  set next {}
  set index 0
  foreach cluster [scan_clusters $sinks $scan_enable_fanout] {
    set sx 0
    set sy 0
    foreach sink $cluster {
      set sx [expr {$sx + [lindex $sink 1]}]
      set sy [expr {$sy + [lindex $sink 2]}]
    }
    set x [expr {$sx / [llength $cluster]}]
    set y [expr {$sy / [llength $cluster]}]
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    foreach sink $cluster {
      scan_reconnect [lindex $sink 0] $net
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr scan_enable_buffers
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  scan_reconnect [lindex $sink 0] $scan_enable_net
}
puts "scan: scan_en drives $scan_enable_sinks scan enable pins through $scan_enable_buffers buffers in $level levels"

# chain report
set chain_report [open $::env(REPORTS_DIR)/4_scan_chains.rpt w]
puts $chain_report "# generated by the placement stage from flow/scan_stitch.tcl"
puts $chain_report [format "%-5s %-18s %-18s %6s %8s %8s  %s" chain input output flops inverted latches domains]
set total_latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set domains {}
  set inverted 0
  foreach inst $chain_order($chain) {
    set label $flop_domain($inst)[expr {$flop_branch($inst) eq "shallow" ? "_shallow" : ""}]
    if {[lindex $domains end] ne $label} {
      lappend domains $label
    }
    incr inverted $flop_inverted($inst)
  }
  set line [format "%-5d %-18s %-18s %6d %8d %8d  %s" $chain [lindex $scan_inputs $chain] [lindex $scan_outputs $chain] \
    [llength $chain_order($chain)] $inverted $chain_latches($chain) [join $domains " "]]
  puts $chain_report $line
  puts "scan: $line"
  incr total_latches $chain_latches($chain)
}
puts $chain_report ""
puts $chain_report [format "%-5s %6s  %-6s %s" chain place domain flop]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index 0
  foreach inst $chain_order($chain) {
    puts $chain_report [format "%-5d %6d  %-6s %s" $chain $index \
      $flop_domain($inst)[expr {$flop_inverted($inst) ? "_n" : ""}] [$inst getName]]
    incr index
  }
}
close $chain_report
set paired 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach inst [lrange $chain_order($chain) 0 end-1] next [lrange $chain_order($chain) 1 end] {
    if {[info exists second_stage($inst)] && $second_stage($inst) eq $next} {
      incr paired
    }
  }
}
puts "scan: $scan_flop_count flops on $chain_count chains with $total_latches lockup latches"
puts "scan: [array size first_stage] synchronizer first stages, $paired of them followed by their second stage"
