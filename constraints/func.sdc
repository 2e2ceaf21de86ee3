# core_clk
create_clock -name core_clk -period 8.333 [get_ports dev_clk]

# receive and transmit clocks
create_clock -name rxa_clk -period 20.0 [get_ports rxa_clk]
create_clock -name rxb_clk -period 20.0 [get_ports rxb_clk]
create_clock -name tx_clk -period 20.0 [get_ports tx_clk]

# tx_clk_fwd leaves through the same DDR registers, output xor and pad type
# as the data, so it is defined on the output port and the data is timed at
# the pins. Its rising edge comes from the rising-edge register and its
# falling edge from the falling-edge register, so each edge is traced from
# the matching edge of tx_clk.
create_generated_clock -name tx_clk_fwd -source [get_ports tx_clk] -edges {1 2 3} [get_ports tx_clk_fwd]

# spi_clk
create_clock -name spi_clk -period 100.0 [get_ports spi_sclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional operation: the test clock muxes pass the functional clocks and
# the reset synchronizers are in use, and scan shift is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/margins.sdc
source constraints/pads.sdc

# board load of the slow outputs
# pads.sdc keeps the tester's 0.5 pF on these pins. In functional operation
# they drive the 10 pF board load of the transmit pins, which covers a
# receiver's input pin and its trace.
set_load 10.0 [get_ports {rxa_sync_n rxb_sync_n irq spi_miso}]

# core_clk outputs
# The converters sample SYNC~, and the payload processor irq, on their own
# clocks at an unknown phase. A converter starts its ILAS at its next LMFC
# boundary wherever the rise lands, and irq is a level held until software
# clears it, so neither needs more than a bound. Just under one core_clk
# period from the register keeps each pin within the cycle in which the core
# moved it. The zero output delay makes the port a timed end for the bound,
# and keeps a hold check against the launching edge.
set_output_delay -clock core_clk 0.0 [get_ports {rxa_sync_n rxb_sync_n irq}]
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {rxa_sync_n rxb_sync_n irq}]

# sysref
# SYSREF is asynchronous and enters a two-flop synchronizer in lmfc_ctrl.
# Half a core_clk period keeps its pad-to-synchronizer delay short enough that
# an edge is seen within the one-cycle tolerance of the phase check. The zero
# input delay only makes the port a timed start for the bound.
set_input_delay -clock core_clk 0.0 [get_ports sysref]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports sysref]
set_false_path -hold -from [get_ports sysref]

# rst_n
# rst_n is asserted asynchronously and released through a reset synchronizer
# in every domain. A bound just under one core_clk period has the pad net
# buffered like a signal net, so that every domain enters reset within a
# cycle of the others.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# rxa_clk receive nibbles
set_input_delay -clock rxa_clk -max 4.5 [get_ports {rxa_data[*]}]
set_input_delay -clock rxa_clk -min 1.0 [get_ports {rxa_data[*]}]
set_input_delay -clock rxa_clk -clock_fall -max 4.5 -add_delay [get_ports {rxa_data[*]}]
set_input_delay -clock rxa_clk -clock_fall -min 1.0 -add_delay [get_ports {rxa_data[*]}]

# rxb_clk receive nibbles
set_input_delay -clock rxb_clk -max 4.5 [get_ports {rxb_data[*]}]
set_input_delay -clock rxb_clk -min 1.0 [get_ports {rxb_data[*]}]
set_input_delay -clock rxb_clk -clock_fall -max 4.5 -add_delay [get_ports {rxb_data[*]}]
set_input_delay -clock rxb_clk -clock_fall -min 1.0 -add_delay [get_ports {rxb_data[*]}]

# tx_clk_fwd transmit nibbles
set_output_delay -clock tx_clk_fwd -max 4.5 [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk_fwd -min -1.0 [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk_fwd -clock_fall -max 4.5 -add_delay [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk_fwd -clock_fall -min -1.0 -add_delay [get_ports {tx_data[*]}]

# tx_sync_n
# SYNC~ of the output link is asynchronous and enters a two-flop synchronizer
# on tx_clk. Half a tx_clk period keeps the five-cycle restart count exact to
# within one cycle.
set_input_delay -clock tx_clk 0.0 [get_ports tx_sync_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports tx_sync_n]
set_false_path -hold -from [get_ports tx_sync_n]

# spi_clk interface
# In SPI mode 0 the master changes spi_mosi after the falling edge and
# samples spi_miso on the rising edge. spi_cs_n moves only while spi_sclk is
# idle, so it is timed from the rising edge like spi_miso, and its path
# through the frame reset to spi_miso stays within one period.
set_input_delay -clock spi_clk -clock_fall -max 40.0 [get_ports spi_mosi]
set_input_delay -clock spi_clk -clock_fall -min 0.0 [get_ports spi_mosi]
set_input_delay -clock spi_clk -max 40.0 [get_ports spi_cs_n]
set_input_delay -clock spi_clk -min 0.0 [get_ports spi_cs_n]
set_output_delay -clock spi_clk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# clock domain crossings
# Every crossing is a two-flop synchronizer, a Gray pointer or data qualified
# by one, so each is bounded below one core_clk period instead of timed
# against its clocks. The bound keeps Gray bits and qualified data within one
# destination cycle of each other. Hold is not checked across the crossing.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxa_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rxa_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxb_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rxb_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxa_clk]
set_false_path -hold -from [get_clocks rxa_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxb_clk]
set_false_path -hold -from [get_clocks rxb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
