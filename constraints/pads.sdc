# input pads
set_input_transition 1.0 [all_inputs]

# output pads
set_load 10.0 [get_ports {tx_data[*] tx_clk_fwd}]
set_load 0.5 [get_ports {rxa_sync_n rxb_sync_n irq spi_miso}]
