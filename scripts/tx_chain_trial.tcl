read_db $::env(DB)
set block [ord::get_db_block]

# one step of the output stage's lags, in every data bit
# common: the last sd3 of the common chain becomes an sd2
# rise_short, rise_long: the rising nibble's trim becomes an sd1 or an sd3
set step $::env(STEP)
switch $step {
  common {
    set pattern {u_ddr_out.g_bit\[[0-9]\].u_lag.g_cell\[5\].u_delay.g_sd3.u_cell}
    set master sg13g2_dlygate4sd2_1
  }
  rise_short {
    set pattern {u_ddr_out.g_bit\[[0-9]\].u_rise_lag.g_trim.u_delay.g_sd2.u_cell}
    set master sg13g2_dlygate4sd1_1
  }
  rise_long {
    set pattern {u_ddr_out.g_bit\[[0-9]\].u_rise_lag.g_trim.u_delay.g_sd2.u_cell}
    set master sg13g2_dlygate4sd3_1
  }
  default {
    error "unknown step $step"
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp "^u_tx_lane_\[0-4\]\\.$pattern\$" $name]} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr swapped
  }
}
if {$swapped != 20} {
  error "$swapped cells of the step $step found, not 20"
}
puts "tx chain trial $step: $swapped cells now $master"
write_db $::env(OUT)
