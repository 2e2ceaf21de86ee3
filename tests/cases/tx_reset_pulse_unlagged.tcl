read_db $::env(DB)
set block [ord::get_db_block]

# Every fall_state takes its reset from the net of its rise_state, without
# the reset lag, as in the output stage of release 1.4. The cleared
# rise_state then reaches the xor a whole extra lag after fall_state.
set moved 0
set lagged 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)\.fall_state((?:\\\[\d+\\\])?)\$_DFF_PN0_$} $name -> stage index]} {
    continue
  }
  set rise [$block findInst "$stage.rise_state$index\$_DFF_PN0_"]
  if {$rise eq "NULL"} {
    error "no rise_state beside $name"
  }
  set fall_reset [$inst findITerm RESET_B]
  set rise_net [[$rise findITerm RESET_B] getNet]
  if {[$fall_reset getNet] ne $rise_net} {
    incr lagged
  }
  $fall_reset disconnect
  $fall_reset connect $rise_net
  incr moved
}
if {$moved != 21} {
  error "found $moved fall_state registers, not 21"
}
puts "fall_state resets moved to the net of rise_state: $moved, $lagged of them from another net"
write_db $::env(OUTPUT)
