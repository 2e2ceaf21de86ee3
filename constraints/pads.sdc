# input pads
# Board edges at the pads take 0.12 to 0.6 ns (10% to 90%), the range that
# the interface and clock budgets are derived for.
set_input_transition -min 0.12 [all_inputs]
set_input_transition -max 0.6 [all_inputs]

# output pads
set_load 10.0 [get_ports {tx_data[*] tx_clk_fwd}]
set_load 0.5 [get_ports {rxa_sync_n rxb_sync_n irq spi_miso}]
