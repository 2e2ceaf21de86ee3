set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set scan_enable_net ""
foreach inst [$block getInsts] {
  if {[regexp "^${scan_enable_pad}(\[./\\\\\]|\$)" [$inst getName]] && [[$inst getMaster] isPad]} {
    set scan_enable_net [[$inst findITerm p2c] getNet]
  }
}
if {$scan_enable_net eq "" || $scan_enable_net eq "NULL"} {
  error "no net leaves the core side of $scan_enable_pad"
}

# A test enable may reach its pins through buffers or inverter pairs.
proc reaches_net {net target} {
  set inversions 0
  for {set depth 0} {$depth < 1000 && $net ne "" && $net ne "NULL"} {incr depth} {
    if {$net eq $target} {
      return [expr {$inversions % 2 == 0}]
    }
    set next ""
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} $master_name]} {
        set next [[[$iterm getInst] findITerm A] getNet]
        if {[string match "sg13g2_inv_*" $master_name]} {
          incr inversions
        }
      }
    }
    set net $next
  }
  return 0
}

# flops to their scan twins
# The scan input takes the flop's own output until the chains are stitched
# after the first global placement.
array set twin $scan_twins
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists twin($master_name)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable_net
  set q_net [[$scan_flop findITerm Q] getNet]
  if {$q_net eq "NULL" || $q_net eq ""} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_flop findITerm Q] connect $q_net
  }
  [$scan_flop findITerm SCD] connect $q_net
  if {$dont_touch} {
    $scan_flop setDoNotTouch 1
  }
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

# clock gate test enables
set gates 0
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  incr gates
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if {[reaches_net $net $scan_enable_net]} {
    continue
  }
  set tied 1
  if {$net ne "NULL" && $net ne ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
        set tied 0
      }
    }
  }
  if {!$tied} {
    error "[$inst getName]/SCE is driven by logic, not by scan_en"
  }
  $sce disconnect
  $sce connect $scan_enable_net
  incr joined
}
puts "scan: $gates clock gates, $joined joined to the scan enable"

