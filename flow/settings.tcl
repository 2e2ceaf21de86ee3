# design and libraries
set design_name granite_xbar
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# The kit's SRAM views stand beside the flow platform's views of the
# cells and pads, which sign-off reads too.
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $kit_dir/sg13g2_sram/lef/$sram_master.lef]

set slow_corner slow_1p08V_125C
set liberty_files [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]

set slow_liberty_files $liberty_files
set fast_corner fast_1p32V_m40C
set fast_liberty_files [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

set thread_count 8

# floorplan: pad ring
# Pads are listed from the west end of the north and south edges, from the
# north end of the west edge and from the south end of the east edge.
set pad_order(north) {
  u_pad_dev_clk u_pad_sysref u_pad_rst_n
  u_pad_vdd_north
  u_pad_spi_sclk u_pad_spi_cs_n
  u_pad_iovdd_north
  u_pad_spi_mosi u_pad_spi_miso
  u_pad_iovss_north
  u_pad_irq u_pad_test_mode
  u_pad_vss_north
  u_pad_scan_en
}
set pad_order(west) {
  u_pad_vdd_west
  u_pad_rxa_sync_n
  u_pad_rxa_data_11 u_pad_rxa_data_10 u_pad_rxa_data_9 u_pad_rxa_data_8
  u_pad_iovdd_west
  u_pad_rxa_data_7 u_pad_rxa_data_6 u_pad_rxa_clk u_pad_rxa_data_5 u_pad_rxa_data_4
  u_pad_iovss_west
  u_pad_rxa_data_3 u_pad_rxa_data_2 u_pad_rxa_data_1 u_pad_rxa_data_0
  u_pad_vss_west
}
set pad_order(south) {
  u_pad_vdd_south
  u_pad_rxb_sync_n
  u_pad_rxb_data_11 u_pad_rxb_data_10 u_pad_rxb_data_9 u_pad_rxb_data_8
  u_pad_iovdd_south
  u_pad_rxb_data_7 u_pad_rxb_data_6 u_pad_rxb_clk u_pad_rxb_data_5 u_pad_rxb_data_4
  u_pad_iovss_south
  u_pad_rxb_data_3 u_pad_rxb_data_2 u_pad_rxb_data_1 u_pad_rxb_data_0
  u_pad_vss_south
}
set pad_order(east) {
  u_pad_vdd_east
  u_pad_tx_clk
  u_pad_tx_data_0 u_pad_tx_data_1 u_pad_tx_data_2 u_pad_tx_data_3
  u_pad_tx_data_4 u_pad_tx_data_5 u_pad_tx_data_6 u_pad_tx_data_7
  u_pad_iovss_east
  u_pad_tx_data_8 u_pad_tx_data_9 u_pad_tx_clk_fwd u_pad_tx_data_10 u_pad_tx_data_11
  u_pad_iovdd_east
  u_pad_tx_data_12 u_pad_tx_data_13 u_pad_tx_data_14 u_pad_tx_data_15
  u_pad_tx_data_16 u_pad_tx_data_17 u_pad_tx_data_18 u_pad_tx_data_19
  u_pad_tx_sync_n
  u_pad_vss_east
}
set pad_count 77

# A signal group is centred on its edge unless an anchor puts one pad's
# centre at a distance from the core's lower left corner. rxa_clk faces
# the mouth of the channel under u_sram_a1 (760 + 140 + 219.77 + 70), and
# dev_clk enters near the northwest corner.
set pad_anchor(west) {u_pad_rxa_clk 1189.8}
set pad_anchor(north) {u_pad_dev_clk 60.0}

set seal_ring_margin 70.0
set bond_pad_master bondpad_70x70
set bond_pad_size 70.0
set corner_master sg13g2_Corner
set io_site sg13g2_ioSite
set io_filler_masters {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# The kit's deck flags Cnt.b and TV2.b where an IOVdd pad abuts another
# pad. Every supply pad gets an I/O filler of this width on each side,
# which clears them.
set supply_pad_gap 1.0

# floorplan: core
set core_site CoreSite
set core_margin 34.0
set target_utilization 52.0
set cell_grid_track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set upper_track_layers {TopMetal1 TopMetal2}
# a ninth of the row height
set track_pitch_y 0.42

# floorplan: macros
# Offsets are from the core's lower left corner. Channels run east-west
# under each SRAM's pin edge.
set sram_channel 140.0
set sram_halo 10.0
set sram_pin_halo 4.0
set stack_origin(a) {0.0 760.0}
set stack_origin(b) {760.0 0.0}
set stack_members(a) {u_sram_a0 u_sram_a1 u_sram_a2}
set stack_members(b) {u_sram_b0 u_sram_b1 u_sram_b2}
set sram_orientations {R0 MX}

# power grid
set core_ring_width 10.0
set core_ring_spacing 5.0
set core_ring_offset 4.0
set pad_strap_width 20.0
set pad_strap_clearance 5.0
set vdd_pin_depth 38.5
set vss_pin_depth 20.0
set rail_width 0.44
set mesh_width 6.0
set mesh_pitch 75.6
set mesh_offset 13.6
set sram_strap_width 2.2
set sram_strap_pitch 20.0
set sram_strap_offset 6.0

# scan
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable_pad u_pad_scan_en
set clock_gate_master sg13g2_slgcp_1
set scan_chain_count 4
set scan_chains_stitched 1

# placement: registers on the SRAM pins
# The read port registers and the read data capture registers stand in
# the rows right under the pins that they drive or take, as the read path
# has no logic between them and the SRAM.
set pin_edge_rows 4
set pin_edge_pins {B_DOUT* B_ADDR* B_MEN B_REN}

# placement: regions
# Each unit's registers are held in a region by name, and their logic
# follows them. A region admits other cells too. The read port logic and
# the receive capture of each lane sit in the channel on the pin edge of
# their SRAM, and group B captures all share the lowest channel, beside
# the south pads.
set channel_members(u_sram_a0) {u_core.u_read_a0.* u_rx_a0.u_capture.*}
set channel_members(u_sram_a1) {u_core.u_read_a1.* u_rx_a1.u_capture.*}
set channel_members(u_sram_a2) {u_core.u_read_a2.* u_rx_a2.u_capture.*}
set channel_members(u_sram_b0) {u_core.u_read_b0.* u_rx_b0.u_capture.* u_rx_b1.u_capture.* u_rx_b2.u_capture.*}
set channel_members(u_sram_b1) {u_core.u_read_b1.*}
set channel_members(u_sram_b2) {u_core.u_read_b2.*}

# Bands are boxes of offsets from the core's lower left corner. A negative
# offset counts back from the upper right corner, and end is that corner.
set band_box(transmit) {-220.0 0.0 end end}
set band_members(transmit) {u_tx_lane_* u_tx_fwd.* u_tx_link.* u_tx_fifo_* u_scan_out_*}
set band_box(control) {0.0 -200.0 1300.0 end}
set band_members(control) {u_spi.* u_core.u_reg_file.* u_core.u_lmfc.*}

# placement
set wrapped_cell_pattern *.u_cell*
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set highest_signal_layer Metal5
set place_density 0.60
set place_seed 1

# 5% of the core_clk period
set wns_limit -0.42

# clock trees
# Each tree starts at its test clock mux, which is placed beside its clock
# pad. The core mux passes dev_clk on both inputs.
set clock_roots {
  u_clk_core u_pad_dev_clk
  u_clk_rxa u_pad_rxa_clk
  u_clk_rxb u_pad_rxb_clk
  u_clk_tx u_pad_tx_clk
  u_clk_spi u_pad_spi_sclk
}
set clock_root_inset 5.0
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
# Leaves drive one pin less than the fanout limit, which leaves room for
# an SRAM tap on any leaf net.
set clock_leaf_size 7
set clock_trunk_length 400.0
set core_clock_root u_clk_core
set clock_mux_input A0
set clock_mux_test_input A1

# In the test modes dev_clk reaches the SPI registers through a short
# branch, 1.4 ns ahead of the mean of the core tree at the slow corner, so
# its test input gets delay stages.
array set test_clock_delay_stages {u_clk_spi 8}
set test_clock_delay_buffer sg13g2_buf_2

# a leaf net wider than this has its buffer moved to its registers
set clock_leaf_span_limit 150.0

# The clock inverters of the receive capture and the transmit output
# registers hang on shallow branches of their own from the mux, apart from
# the balanced tree. The receive registers on the rising edge stay on the
# balanced tree, because the port budgets count from the mean arrival of
# their domain and a shallow branch left them 1.0 to 1.2 ns early.
set shallow_branches {
  u_clk_rxa {u_rx_a*.u_capture.u_clk_inv.*}
  u_clk_rxb {u_rx_b*.u_capture.u_clk_inv.*}
  u_clk_tx {u_tx_lane_*.u_ddr_out.* u_tx_fwd.*}
}
# The falling-edge capture registers of rxb sat 0.70 ns ahead of their
# domain's mean at the slow corner, so their branch starts with delay
# stages. Those of rxa stay within 0.4 ns of theirs without.
array set shallow_delay_stages {u_clk_rxb 6}
set shallow_buffer sg13g2_buf_8
set clock_cell_patterns {clkbuf_* sram_tap_* *_shallow_* test_clock_*}

# The SRAM latches its address and data about this long after its clock
# pin, taken as the middle of the address setup and hold window. Each SRAM
# clock pin is tapped early from its own tree by this delay.
set sram_clock_pins {A_CLK B_CLK}
set sram_port_pins(A) {A_ADDR* A_DIN* A_MEN A_WEN}
set sram_port_pins(B) {B_ADDR* B_DOUT* B_MEN B_REN}
set sram_clock_delay(slow) 0.79
set sram_clock_delay(fast) 0.29
set sram_tap_buffer sg13g2_buf_16
set sram_tap_spacing 600.0
set sram_tap_delay 0.15
set sram_tap_wire_delay 0.0005
set sram_tap_reach 2000.0
set sram_tap_step_buffer sg13g2_buf_2
set sram_tap_step_delay 0.12

# repair
set repair_masked_ports {tx_data[*] tx_clk_fwd}
set hold_margin 0.05
set test_modes {shift capture}
set hold_buffer_prefix hold_buffer_

# the specification's clock limits, at the slow corner
set clock_report_domains {core_clk rxa_clk rxb_clk tx_clk spi_clk}
set insertion_domains {core_clk rxa_clk rxb_clk tx_clk}
set skew_domains {core_clk}
set clock_insertion_limit 3.5
set clock_skew_limit 0.6

# the specification's share of cell area for hold buffers
set hold_buffer_limit_pct 8.0

# routing
# Global routing keeps a share of each layer free for the detailed router,
# most on the crowded lower layers.
set route_layer_adjustments {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
}
# Detailed routes run longer than the global ones on a few nets into the
# SRAMs, so slew and load are repaired with margin on global routes.
set route_slew_margin 30
set route_cap_margin 20
# the SRAM inputs' slew limit, held in the ECO with a margin for the 10% of
# resistance and capacitance that sign-off's extraction adds
set sram_pin_slew_limit 0.6
set eco_slew_margin 15
set antenna_cell sg13g2_antennanp
set antenna_margin 10
# Decap cells break rule M1.b of the kit's deck, so the rows are filled with
# plain fill cells only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
