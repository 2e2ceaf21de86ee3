# core_clk
# In scan shift and capture every domain runs on dev_clk through its test
# clock mux, so core_clk is the only clock.
create_clock -name core_clk -period 40.0 [get_ports dev_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode: the clock muxes select dev_clk and the reset synchronizers pass
# rst_n straight through
set_case_analysis 1 [get_ports test_mode]

source constraints/margins.sdc
source constraints/pads.sdc

# tester interface
# The tester drives every input, rst_n included, 5 to 10 ns after the dev_clk
# edge and strobes the outputs 10 ns before the next one. It holds the
# functional clock pins still.
set test_inputs [get_ports {rst_n sysref spi_cs_n spi_mosi rxa_data[*] rxb_data[*] tx_sync_n}]
set_input_delay -clock core_clk -max 10.0 $test_inputs
set_input_delay -clock core_clk -min 5.0 $test_inputs
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
