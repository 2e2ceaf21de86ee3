module granite_xbar
  import granite_pkg::*;
#(
  parameter int TX_FIFO_DEPTH = 15,
  parameter int TX_CHAIN_CELLS = 6,
  parameter int TX_CHAIN_TRIM = 0,
  parameter int TX_RISE_CELLS = 1,
  parameter int TX_RISE_TRIM = 2,
  parameter int TX_DRIVE_MA = 16
) (
  input  logic        dev_clk,
  input  logic        sysref,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        rxa_clk,
  output logic        rxa_sync_n,
  input  logic [11:0] rxa_data,
  input  logic        rxb_clk,
  output logic        rxb_sync_n,
  input  logic [11:0] rxb_data,
  input  logic        tx_clk,
  output logic        tx_clk_fwd,
  input  logic        tx_sync_n,
  output logic [19:0] tx_data
);

  localparam int LEVEL_BITS = $clog2(TX_FIFO_DEPTH) + 1;
  localparam int COUNT_BITS = $clog2(TX_FIFO_DEPTH) + 1;

  // 8 entries is the smallest depth that never runs full or empty
  if (TX_FIFO_DEPTH < 8 || TX_FIFO_DEPTH > 16) begin : g_depth_check
    $fatal(1, "TX_FIFO_DEPTH must lie within 8 to 16");
  end

  // pad side nets
  logic        dev_clk_core;
  logic        sysref_core;
  logic        rst_n_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        irq_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        rxa_clk_core;
  logic        rxa_sync_n_core;
  logic [11:0] rxa_data_core;
  logic        rxb_clk_core;
  logic        rxb_sync_n_core;
  logic [11:0] rxb_data_core;
  logic        tx_clk_core;
  logic        tx_clk_restored;
  logic        tx_clk_fwd_core;
  logic        tx_sync_n_core;
  logic [19:0] tx_data_core;

  // north pads

  pad_in u_pad_dev_clk (
    .pad(dev_clk),
    .core(dev_clk_core)
  );

  pad_in u_pad_sysref (
    .pad(sysref),
    .core(sysref_core)
  );

  pad_in u_pad_rst_n (
    .pad(rst_n),
    .core(rst_n_core)
  );

  pad_in u_pad_spi_sclk (
    .pad(spi_sclk),
    .core(spi_sclk_core)
  );

  pad_in u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .core(spi_cs_n_core)
  );

  pad_in u_pad_spi_mosi (
    .pad(spi_mosi),
    .core(spi_mosi_core)
  );

  pad_out #(
    .DRIVE_MA(16)
  ) u_pad_spi_miso (
    .pad(spi_miso),
    .core(spi_miso_core)
  );

  pad_out #(
    .DRIVE_MA(16)
  ) u_pad_irq (
    .pad(irq),
    .core(irq_core)
  );

  pad_in u_pad_test_mode (
    .pad(test_mode),
    .core(test_mode_core)
  );

  pad_in u_pad_scan_en (
    .pad(scan_en),
    .core(scan_en_core)
  );

  // west pads

  pad_in u_pad_rxa_clk (
    .pad(rxa_clk),
    .core(rxa_clk_core)
  );

  pad_out #(
    .DRIVE_MA(16)
  ) u_pad_rxa_sync_n (
    .pad(rxa_sync_n),
    .core(rxa_sync_n_core)
  );

  pad_in u_pad_rxa_data_0 (
    .pad(rxa_data[0]),
    .core(rxa_data_core[0])
  );

  pad_in u_pad_rxa_data_1 (
    .pad(rxa_data[1]),
    .core(rxa_data_core[1])
  );

  pad_in u_pad_rxa_data_2 (
    .pad(rxa_data[2]),
    .core(rxa_data_core[2])
  );

  pad_in u_pad_rxa_data_3 (
    .pad(rxa_data[3]),
    .core(rxa_data_core[3])
  );

  pad_in u_pad_rxa_data_4 (
    .pad(rxa_data[4]),
    .core(rxa_data_core[4])
  );

  pad_in u_pad_rxa_data_5 (
    .pad(rxa_data[5]),
    .core(rxa_data_core[5])
  );

  pad_in u_pad_rxa_data_6 (
    .pad(rxa_data[6]),
    .core(rxa_data_core[6])
  );

  pad_in u_pad_rxa_data_7 (
    .pad(rxa_data[7]),
    .core(rxa_data_core[7])
  );

  pad_in u_pad_rxa_data_8 (
    .pad(rxa_data[8]),
    .core(rxa_data_core[8])
  );

  pad_in u_pad_rxa_data_9 (
    .pad(rxa_data[9]),
    .core(rxa_data_core[9])
  );

  pad_in u_pad_rxa_data_10 (
    .pad(rxa_data[10]),
    .core(rxa_data_core[10])
  );

  pad_in u_pad_rxa_data_11 (
    .pad(rxa_data[11]),
    .core(rxa_data_core[11])
  );

  // south pads

  pad_in u_pad_rxb_clk (
    .pad(rxb_clk),
    .core(rxb_clk_core)
  );

  pad_out #(
    .DRIVE_MA(16)
  ) u_pad_rxb_sync_n (
    .pad(rxb_sync_n),
    .core(rxb_sync_n_core)
  );

  pad_in u_pad_rxb_data_0 (
    .pad(rxb_data[0]),
    .core(rxb_data_core[0])
  );

  pad_in u_pad_rxb_data_1 (
    .pad(rxb_data[1]),
    .core(rxb_data_core[1])
  );

  pad_in u_pad_rxb_data_2 (
    .pad(rxb_data[2]),
    .core(rxb_data_core[2])
  );

  pad_in u_pad_rxb_data_3 (
    .pad(rxb_data[3]),
    .core(rxb_data_core[3])
  );

  pad_in u_pad_rxb_data_4 (
    .pad(rxb_data[4]),
    .core(rxb_data_core[4])
  );

  pad_in u_pad_rxb_data_5 (
    .pad(rxb_data[5]),
    .core(rxb_data_core[5])
  );

  pad_in u_pad_rxb_data_6 (
    .pad(rxb_data[6]),
    .core(rxb_data_core[6])
  );

  pad_in u_pad_rxb_data_7 (
    .pad(rxb_data[7]),
    .core(rxb_data_core[7])
  );

  pad_in u_pad_rxb_data_8 (
    .pad(rxb_data[8]),
    .core(rxb_data_core[8])
  );

  pad_in u_pad_rxb_data_9 (
    .pad(rxb_data[9]),
    .core(rxb_data_core[9])
  );

  pad_in u_pad_rxb_data_10 (
    .pad(rxb_data[10]),
    .core(rxb_data_core[10])
  );

  pad_in u_pad_rxb_data_11 (
    .pad(rxb_data[11]),
    .core(rxb_data_core[11])
  );

  // east pads

  pad_in u_pad_tx_clk (
    .pad(tx_clk),
    .core(tx_clk_core)
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_clk_fwd (
    .pad(tx_clk_fwd),
    .core(tx_clk_fwd_core)
  );

  pad_in u_pad_tx_sync_n (
    .pad(tx_sync_n),
    .core(tx_sync_n_core)
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_0 (
    .pad(tx_data[0]),
    .core(tx_data_core[0])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_1 (
    .pad(tx_data[1]),
    .core(tx_data_core[1])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_2 (
    .pad(tx_data[2]),
    .core(tx_data_core[2])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_3 (
    .pad(tx_data[3]),
    .core(tx_data_core[3])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_4 (
    .pad(tx_data[4]),
    .core(tx_data_core[4])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_5 (
    .pad(tx_data[5]),
    .core(tx_data_core[5])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_6 (
    .pad(tx_data[6]),
    .core(tx_data_core[6])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_7 (
    .pad(tx_data[7]),
    .core(tx_data_core[7])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_8 (
    .pad(tx_data[8]),
    .core(tx_data_core[8])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_9 (
    .pad(tx_data[9]),
    .core(tx_data_core[9])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_10 (
    .pad(tx_data[10]),
    .core(tx_data_core[10])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_11 (
    .pad(tx_data[11]),
    .core(tx_data_core[11])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_12 (
    .pad(tx_data[12]),
    .core(tx_data_core[12])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_13 (
    .pad(tx_data[13]),
    .core(tx_data_core[13])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_14 (
    .pad(tx_data[14]),
    .core(tx_data_core[14])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_15 (
    .pad(tx_data[15]),
    .core(tx_data_core[15])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_16 (
    .pad(tx_data[16]),
    .core(tx_data_core[16])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_17 (
    .pad(tx_data[17]),
    .core(tx_data_core[17])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_18 (
    .pad(tx_data[18]),
    .core(tx_data_core[18])
  );

  pad_out #(
    .DRIVE_MA(TX_DRIVE_MA)
  ) u_pad_tx_data_19 (
    .pad(tx_data[19]),
    .core(tx_data_core[19])
  );

  // supply pads

  pad_supply #(
    .KIND("vdd")
  ) u_pad_vdd_north ();

  pad_supply #(
    .KIND("vss")
  ) u_pad_vss_north ();

  pad_supply #(
    .KIND("iovdd")
  ) u_pad_iovdd_north ();

  pad_supply #(
    .KIND("iovss")
  ) u_pad_iovss_north ();

  pad_supply #(
    .KIND("vdd")
  ) u_pad_vdd_east ();

  pad_supply #(
    .KIND("vss")
  ) u_pad_vss_east ();

  pad_supply #(
    .KIND("iovdd")
  ) u_pad_iovdd_east ();

  pad_supply #(
    .KIND("iovss")
  ) u_pad_iovss_east ();

  pad_supply #(
    .KIND("vdd")
  ) u_pad_vdd_south ();

  pad_supply #(
    .KIND("vss")
  ) u_pad_vss_south ();

  pad_supply #(
    .KIND("iovdd")
  ) u_pad_iovdd_south ();

  pad_supply #(
    .KIND("iovss")
  ) u_pad_iovss_south ();

  pad_supply #(
    .KIND("vdd")
  ) u_pad_vdd_west ();

  pad_supply #(
    .KIND("vss")
  ) u_pad_vss_west ();

  pad_supply #(
    .KIND("iovdd")
  ) u_pad_iovdd_west ();

  pad_supply #(
    .KIND("iovss")
  ) u_pad_iovss_west ();
  // clock muxes, dev_clk clocks every domain in scan
  logic core_clk;
  logic rxa_clock;
  logic rxb_clock;
  logic tx_clock;
  logic spi_clock;

  // same cell as the other domains so that insertion delays match
  clock_mux u_clk_core (
    .clk_func(dev_clk_core),
    .clk_test(dev_clk_core),
    .test_mode(test_mode_core),
    .clk(core_clk)
  );

  clock_mux u_clk_rxa (
    .clk_func(rxa_clk_core),
    .clk_test(dev_clk_core),
    .test_mode(test_mode_core),
    .clk(rxa_clock)
  );

  clock_mux u_clk_rxb (
    .clk_func(rxb_clk_core),
    .clk_test(dev_clk_core),
    .test_mode(test_mode_core),
    .clk(rxb_clock)
  );

  clock_duty_restorer u_tx_clk_duty (
    .clk(tx_clk_core),
    .clk_restored(tx_clk_restored)
  );

  clock_mux u_clk_tx (
    .clk_func(tx_clk_restored),
    .clk_test(dev_clk_core),
    .test_mode(test_mode_core),
    .clk(tx_clock)
  );

  clock_mux u_clk_spi (
    .clk_func(spi_sclk_core),
    .clk_test(dev_clk_core),
    .test_mode(test_mode_core),
    .clk(spi_clock)
  );

  // reset sources
  logic core_soft_reset;
  logic rxa_soft_reset;
  logic rxb_soft_reset;
  logic tx_soft_reset;
  logic core_source_n;
  logic rxa_source_n;
  logic rxb_source_n;
  logic tx_source_n;

  // soft reset bits are masked in test mode, so that every reset is
  // controlled from the rst_n pad while the scan chains hold register data
  assign core_source_n = rst_n_core && (test_mode_core || !core_soft_reset);
  assign rxa_source_n = core_source_n && (test_mode_core || !rxa_soft_reset);
  assign rxb_source_n = core_source_n && (test_mode_core || !rxb_soft_reset);
  assign tx_source_n = core_source_n && (test_mode_core || !tx_soft_reset);

  // reset synchronizers
  logic core_hard_rst_n;
  logic core_rst_n;
  logic rxa_rst_n;
  logic rxb_rst_n;
  logic tx_rst_n;
  logic rxa_rst_core_n;
  logic rxb_rst_core_n;
  logic tx_rst_core_n;
  logic fifo_write_rst_n;

  reset_sync u_rst_core_hard (
    .clk(core_clk),
    .rst_n(rst_n_core),
    .test_mode(test_mode_core),
    .rst_sync_n(core_hard_rst_n)
  );

  reset_sync u_rst_core (
    .clk(core_clk),
    .rst_n(core_source_n),
    .test_mode(test_mode_core),
    .rst_sync_n(core_rst_n)
  );

  reset_sync u_rst_rxa (
    .clk(rxa_clock),
    .rst_n(rxa_source_n),
    .test_mode(test_mode_core),
    .rst_sync_n(rxa_rst_n)
  );

  reset_sync u_rst_rxb (
    .clk(rxb_clock),
    .rst_n(rxb_source_n),
    .test_mode(test_mode_core),
    .rst_sync_n(rxb_rst_n)
  );

  reset_sync u_rst_tx (
    .clk(tx_clock),
    .rst_n(tx_source_n),
    .test_mode(test_mode_core),
    .rst_sync_n(tx_rst_n)
  );

  // the other domains' resets as seen in core_clk

  reset_sync u_rst_rxa_core (
    .clk(core_clk),
    .rst_n(rxa_source_n),
    .test_mode(test_mode_core),
    .rst_sync_n(rxa_rst_core_n)
  );

  reset_sync u_rst_rxb_core (
    .clk(core_clk),
    .rst_n(rxb_source_n),
    .test_mode(test_mode_core),
    .rst_sync_n(rxb_rst_core_n)
  );

  reset_sync u_rst_tx_core (
    .clk(core_clk),
    .rst_n(tx_source_n),
    .test_mode(test_mode_core),
    .rst_sync_n(tx_rst_core_n)
  );

  assign fifo_write_rst_n = core_rst_n && tx_rst_core_n;

  // core and receive side nets
  logic [4:0]   k_minus_1;
  logic [7:0]   threshold;
  logic [7:0]   window;
  logic [7:0]   tx_did;
  logic         tx_enable;
  logic [59:0]  rx_write_pointer_gray;
  logic [53:0]  rx_ilas_start_address;
  logic [5:0]   rx_cgs_done;
  logic [5:0]   rx_ilas_started;
  logic [5:0]   rx_lane_failed;
  logic [47:0]  rx_disp_count;
  logic [47:0]  rx_nit_count;
  logic [5:0]   rx_count_ack;
  logic [5:0]   rx_restart;
  logic [5:0]   rx_count_request;
  logic [5:0]   rx_write_enable;
  logic [53:0]  rx_write_address;
  logic [191:0] rx_write_data;
  logic [5:0]   sram_read_enable;
  logic [53:0]  sram_read_address;
  logic [191:0] sram_read_data;
  logic         fifo_write_enable;
  logic [69:0]  fifo_write_data;
  logic         tx_data_phase;
  logic         tx_fifo_error;
  logic         tx_upset;
  logic         spi_request;
  logic         spi_write;
  logic [6:0]   spi_address;
  logic [7:0]   spi_write_data;
  logic         spi_ack;
  logic [7:0]   spi_read_data;

  // receive lanes

  rx_lane u_rx_a0 (
    .clk(rxa_clock),
    .rst_n(rxa_rst_n),
    .scan_en(scan_en_core),
    .nibble(rxa_data_core[3:0]),
    .k_minus_1(k_minus_1),
    .threshold(threshold),
    .window(window),
    .restart(rx_restart[0]),
    .count_request(rx_count_request[0]),
    .write_enable(rx_write_enable[0]),
    .write_address(rx_write_address[8:0]),
    .write_data(rx_write_data[31:0]),
    .write_pointer_gray(rx_write_pointer_gray[9:0]),
    .ilas_start_address(rx_ilas_start_address[8:0]),
    .cgs_done(rx_cgs_done[0]),
    .ilas_started(rx_ilas_started[0]),
    .lane_failed(rx_lane_failed[0]),
    .disp_count(rx_disp_count[7:0]),
    .nit_count(rx_nit_count[7:0]),
    .count_ack(rx_count_ack[0])
  );

  rx_lane u_rx_a1 (
    .clk(rxa_clock),
    .rst_n(rxa_rst_n),
    .scan_en(scan_en_core),
    .nibble(rxa_data_core[7:4]),
    .k_minus_1(k_minus_1),
    .threshold(threshold),
    .window(window),
    .restart(rx_restart[1]),
    .count_request(rx_count_request[1]),
    .write_enable(rx_write_enable[1]),
    .write_address(rx_write_address[17:9]),
    .write_data(rx_write_data[63:32]),
    .write_pointer_gray(rx_write_pointer_gray[19:10]),
    .ilas_start_address(rx_ilas_start_address[17:9]),
    .cgs_done(rx_cgs_done[1]),
    .ilas_started(rx_ilas_started[1]),
    .lane_failed(rx_lane_failed[1]),
    .disp_count(rx_disp_count[15:8]),
    .nit_count(rx_nit_count[15:8]),
    .count_ack(rx_count_ack[1])
  );

  rx_lane u_rx_a2 (
    .clk(rxa_clock),
    .rst_n(rxa_rst_n),
    .scan_en(scan_en_core),
    .nibble(rxa_data_core[11:8]),
    .k_minus_1(k_minus_1),
    .threshold(threshold),
    .window(window),
    .restart(rx_restart[2]),
    .count_request(rx_count_request[2]),
    .write_enable(rx_write_enable[2]),
    .write_address(rx_write_address[26:18]),
    .write_data(rx_write_data[95:64]),
    .write_pointer_gray(rx_write_pointer_gray[29:20]),
    .ilas_start_address(rx_ilas_start_address[26:18]),
    .cgs_done(rx_cgs_done[2]),
    .ilas_started(rx_ilas_started[2]),
    .lane_failed(rx_lane_failed[2]),
    .disp_count(rx_disp_count[23:16]),
    .nit_count(rx_nit_count[23:16]),
    .count_ack(rx_count_ack[2])
  );

  rx_lane u_rx_b0 (
    .clk(rxb_clock),
    .rst_n(rxb_rst_n),
    .scan_en(scan_en_core),
    .nibble(rxb_data_core[3:0]),
    .k_minus_1(k_minus_1),
    .threshold(threshold),
    .window(window),
    .restart(rx_restart[3]),
    .count_request(rx_count_request[3]),
    .write_enable(rx_write_enable[3]),
    .write_address(rx_write_address[35:27]),
    .write_data(rx_write_data[127:96]),
    .write_pointer_gray(rx_write_pointer_gray[39:30]),
    .ilas_start_address(rx_ilas_start_address[35:27]),
    .cgs_done(rx_cgs_done[3]),
    .ilas_started(rx_ilas_started[3]),
    .lane_failed(rx_lane_failed[3]),
    .disp_count(rx_disp_count[31:24]),
    .nit_count(rx_nit_count[31:24]),
    .count_ack(rx_count_ack[3])
  );

  rx_lane u_rx_b1 (
    .clk(rxb_clock),
    .rst_n(rxb_rst_n),
    .scan_en(scan_en_core),
    .nibble(rxb_data_core[7:4]),
    .k_minus_1(k_minus_1),
    .threshold(threshold),
    .window(window),
    .restart(rx_restart[4]),
    .count_request(rx_count_request[4]),
    .write_enable(rx_write_enable[4]),
    .write_address(rx_write_address[44:36]),
    .write_data(rx_write_data[159:128]),
    .write_pointer_gray(rx_write_pointer_gray[49:40]),
    .ilas_start_address(rx_ilas_start_address[44:36]),
    .cgs_done(rx_cgs_done[4]),
    .ilas_started(rx_ilas_started[4]),
    .lane_failed(rx_lane_failed[4]),
    .disp_count(rx_disp_count[39:32]),
    .nit_count(rx_nit_count[39:32]),
    .count_ack(rx_count_ack[4])
  );

  rx_lane u_rx_b2 (
    .clk(rxb_clock),
    .rst_n(rxb_rst_n),
    .scan_en(scan_en_core),
    .nibble(rxb_data_core[11:8]),
    .k_minus_1(k_minus_1),
    .threshold(threshold),
    .window(window),
    .restart(rx_restart[5]),
    .count_request(rx_count_request[5]),
    .write_enable(rx_write_enable[5]),
    .write_address(rx_write_address[53:45]),
    .write_data(rx_write_data[191:160]),
    .write_pointer_gray(rx_write_pointer_gray[59:50]),
    .ilas_start_address(rx_ilas_start_address[53:45]),
    .cgs_done(rx_cgs_done[5]),
    .ilas_started(rx_ilas_started[5]),
    .lane_failed(rx_lane_failed[5]),
    .disp_count(rx_disp_count[47:40]),
    .nit_count(rx_nit_count[47:40]),
    .count_ack(rx_count_ack[5])
  );

  // receive buffers

  sram_2p_512x32 u_sram_a0 (
    .write_clk(rxa_clock),
    .write_enable(rx_write_enable[0]),
    .write_address(rx_write_address[8:0]),
    .write_data(rx_write_data[31:0]),
    .read_clk(core_clk),
    .read_enable(sram_read_enable[0]),
    .read_address(sram_read_address[8:0]),
    .read_data(sram_read_data[31:0])
  );

  sram_2p_512x32 u_sram_a1 (
    .write_clk(rxa_clock),
    .write_enable(rx_write_enable[1]),
    .write_address(rx_write_address[17:9]),
    .write_data(rx_write_data[63:32]),
    .read_clk(core_clk),
    .read_enable(sram_read_enable[1]),
    .read_address(sram_read_address[17:9]),
    .read_data(sram_read_data[63:32])
  );

  sram_2p_512x32 u_sram_a2 (
    .write_clk(rxa_clock),
    .write_enable(rx_write_enable[2]),
    .write_address(rx_write_address[26:18]),
    .write_data(rx_write_data[95:64]),
    .read_clk(core_clk),
    .read_enable(sram_read_enable[2]),
    .read_address(sram_read_address[26:18]),
    .read_data(sram_read_data[95:64])
  );

  sram_2p_512x32 u_sram_b0 (
    .write_clk(rxb_clock),
    .write_enable(rx_write_enable[3]),
    .write_address(rx_write_address[35:27]),
    .write_data(rx_write_data[127:96]),
    .read_clk(core_clk),
    .read_enable(sram_read_enable[3]),
    .read_address(sram_read_address[35:27]),
    .read_data(sram_read_data[127:96])
  );

  sram_2p_512x32 u_sram_b1 (
    .write_clk(rxb_clock),
    .write_enable(rx_write_enable[4]),
    .write_address(rx_write_address[44:36]),
    .write_data(rx_write_data[159:128]),
    .read_clk(core_clk),
    .read_enable(sram_read_enable[4]),
    .read_address(sram_read_address[44:36]),
    .read_data(sram_read_data[159:128])
  );

  sram_2p_512x32 u_sram_b2 (
    .write_clk(rxb_clock),
    .write_enable(rx_write_enable[5]),
    .write_address(rx_write_address[53:45]),
    .write_data(rx_write_data[191:160]),
    .read_clk(core_clk),
    .read_enable(sram_read_enable[5]),
    .read_address(sram_read_address[53:45]),
    .read_data(sram_read_data[191:160])
  );

  // core
  core_top #(
    .TX_FIFO_DEPTH(TX_FIFO_DEPTH)
  ) u_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .hard_rst_n(core_hard_rst_n),
    .rxa_rst_n(rxa_rst_core_n),
    .rxb_rst_n(rxb_rst_core_n),
    .tx_rst_n(tx_rst_core_n),
    .scan_en(scan_en_core),
    .sysref(sysref_core),
    .tx_sync_n(tx_sync_n_core),
    .spi_request(spi_request),
    .spi_write(spi_write),
    .spi_address(spi_address),
    .spi_write_data(spi_write_data),
    .spi_ack(spi_ack),
    .spi_read_data(spi_read_data),
    .core_soft_reset(core_soft_reset),
    .rxa_soft_reset(rxa_soft_reset),
    .rxb_soft_reset(rxb_soft_reset),
    .tx_soft_reset(tx_soft_reset),
    .k_minus_1(k_minus_1),
    .threshold(threshold),
    .window(window),
    .tx_did(tx_did),
    .tx_enable(tx_enable),
    .rx_write_pointer_gray(rx_write_pointer_gray),
    .rx_ilas_start_address(rx_ilas_start_address),
    .rx_cgs_done(rx_cgs_done),
    .rx_ilas_started(rx_ilas_started),
    .rx_lane_failed(rx_lane_failed),
    .rx_disp_count(rx_disp_count),
    .rx_nit_count(rx_nit_count),
    .rx_count_ack(rx_count_ack),
    .rx_restart(rx_restart),
    .rx_count_request(rx_count_request),
    .sram_read_enable(sram_read_enable),
    .sram_read_address(sram_read_address),
    .sram_read_data(sram_read_data),
    .fifo_write_enable(fifo_write_enable),
    .fifo_write_data(fifo_write_data),
    .tx_data_phase(tx_data_phase),
    .tx_fifo_error(tx_fifo_error),
    .tx_upset(tx_upset),
    .rxa_sync_n(rxa_sync_n_core),
    .rxb_sync_n(rxb_sync_n_core),
    .irq(irq_core)
  );

  // transmit FIFOs
  logic [TX_LANES*ENTRY_BITS-1:0] fifo_read_data;
  logic [TX_LANES*COUNT_BITS-1:0] fifo_write_counts;
  logic [TX_LANES*COUNT_BITS-1:0] fifo_read_counts;
  logic                           fifo_write_accept;
  logic                           fifo_write_load;
  logic [COUNT_BITS-1:0]          fifo_write_load_count;
  logic                           fifo_read_enable;
  logic                           fifo_read_accept;
  logic                           fifo_read_load;
  logic [COUNT_BITS-1:0]          fifo_read_load_count;
  logic [LEVEL_BITS-1:0]          fifo_level;
  logic                           fifo_overflow;
  logic                           fifo_count_error;
  logic [TX_LANES-1:0]            entry_restart;
  logic [2:0]                     entry_multiframe;

  tx_fifo_ctrl #(
    .DEPTH(TX_FIFO_DEPTH),
    .LANES(TX_LANES)
  ) u_tx_fifo_ctrl (
    .write_clk(core_clk),
    .write_rst_n(fifo_write_rst_n),
    .write_enable(fifo_write_enable),
    .write_counts(fifo_write_counts),
    .write_accept(fifo_write_accept),
    .write_load(fifo_write_load),
    .write_load_count(fifo_write_load_count),
    .read_clk(tx_clock),
    .read_rst_n(tx_rst_n),
    .read_enable(fifo_read_enable),
    .read_counts(fifo_read_counts),
    .read_accept(fifo_read_accept),
    .read_load(fifo_read_load),
    .read_load_count(fifo_read_load_count),
    .read_level(fifo_level),
    .read_overflow(fifo_overflow),
    .count_error(fifo_count_error)
  );

  tx_fifo #(
    .DEPTH(TX_FIFO_DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_tx_fifo_0 (
    .write_clk(core_clk),
    .write_rst_n(fifo_write_rst_n),
    .scan_en(scan_en_core),
    .write_accept(fifo_write_accept),
    .write_load(fifo_write_load),
    .write_load_count(fifo_write_load_count),
    .write_data(fifo_write_data[13:0]),
    .write_count(fifo_write_counts[COUNT_BITS*0 +: COUNT_BITS]),
    .read_clk(tx_clock),
    .read_rst_n(tx_rst_n),
    .read_accept(fifo_read_accept),
    .read_load(fifo_read_load),
    .read_load_count(fifo_read_load_count),
    .read_data(fifo_read_data[13:0]),
    .read_count(fifo_read_counts[COUNT_BITS*0 +: COUNT_BITS])
  );

  tx_fifo #(
    .DEPTH(TX_FIFO_DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_tx_fifo_1 (
    .write_clk(core_clk),
    .write_rst_n(fifo_write_rst_n),
    .scan_en(scan_en_core),
    .write_accept(fifo_write_accept),
    .write_load(fifo_write_load),
    .write_load_count(fifo_write_load_count),
    .write_data(fifo_write_data[27:14]),
    .write_count(fifo_write_counts[COUNT_BITS*1 +: COUNT_BITS]),
    .read_clk(tx_clock),
    .read_rst_n(tx_rst_n),
    .read_accept(fifo_read_accept),
    .read_load(fifo_read_load),
    .read_load_count(fifo_read_load_count),
    .read_data(fifo_read_data[27:14]),
    .read_count(fifo_read_counts[COUNT_BITS*1 +: COUNT_BITS])
  );

  tx_fifo #(
    .DEPTH(TX_FIFO_DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_tx_fifo_2 (
    .write_clk(core_clk),
    .write_rst_n(fifo_write_rst_n),
    .scan_en(scan_en_core),
    .write_accept(fifo_write_accept),
    .write_load(fifo_write_load),
    .write_load_count(fifo_write_load_count),
    .write_data(fifo_write_data[41:28]),
    .write_count(fifo_write_counts[COUNT_BITS*2 +: COUNT_BITS]),
    .read_clk(tx_clock),
    .read_rst_n(tx_rst_n),
    .read_accept(fifo_read_accept),
    .read_load(fifo_read_load),
    .read_load_count(fifo_read_load_count),
    .read_data(fifo_read_data[41:28]),
    .read_count(fifo_read_counts[COUNT_BITS*2 +: COUNT_BITS])
  );

  tx_fifo #(
    .DEPTH(TX_FIFO_DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_tx_fifo_3 (
    .write_clk(core_clk),
    .write_rst_n(fifo_write_rst_n),
    .scan_en(scan_en_core),
    .write_accept(fifo_write_accept),
    .write_load(fifo_write_load),
    .write_load_count(fifo_write_load_count),
    .write_data(fifo_write_data[55:42]),
    .write_count(fifo_write_counts[COUNT_BITS*3 +: COUNT_BITS]),
    .read_clk(tx_clock),
    .read_rst_n(tx_rst_n),
    .read_accept(fifo_read_accept),
    .read_load(fifo_read_load),
    .read_load_count(fifo_read_load_count),
    .read_data(fifo_read_data[55:42]),
    .read_count(fifo_read_counts[COUNT_BITS*3 +: COUNT_BITS])
  );

  tx_fifo #(
    .DEPTH(TX_FIFO_DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_tx_fifo_4 (
    .write_clk(core_clk),
    .write_rst_n(fifo_write_rst_n),
    .scan_en(scan_en_core),
    .write_accept(fifo_write_accept),
    .write_load(fifo_write_load),
    .write_load_count(fifo_write_load_count),
    .write_data(fifo_write_data[69:56]),
    .write_count(fifo_write_counts[COUNT_BITS*4 +: COUNT_BITS]),
    .read_clk(tx_clock),
    .read_rst_n(tx_rst_n),
    .read_accept(fifo_read_accept),
    .read_load(fifo_read_load),
    .read_load_count(fifo_read_load_count),
    .read_data(fifo_read_data[69:56]),
    .read_count(fifo_read_counts[COUNT_BITS*4 +: COUNT_BITS])
  );

  for (genvar i = 0; i < TX_LANES; i++) begin : g_entry_restart
    assign entry_restart[i] = fifo_read_data[ENTRY_BITS*i + ENTRY_RESTART];
  end

  // the multiframe flags of FIFOs 0 to 2, written from the core's three mark registers
  for (genvar i = 0; i < 3; i++) begin : g_entry_multiframe
    assign entry_multiframe[i] = fifo_read_data[ENTRY_BITS*i + ENTRY_MULTIFRAME];
  end

  // transmit link
  logic       character_valid;
  logic       ilas_phase;
  logic       data_phase;
  logic [1:0] ilas_multiframe;
  logic [4:0] frame;
  logic       last_frame;
  logic [4:0] link_k_minus_1;
  logic [7:0] link_did;
  logic       encode_enable;
  logic [2:0] gearbox_phase;

  tx_link_ctrl #(
    .DEPTH(TX_FIFO_DEPTH)
  ) u_tx_link (
    .clk(tx_clock),
    .rst_n(tx_rst_n),
    .sync_n(tx_sync_n_core),
    .link_enable(tx_enable),
    .k_minus_1(k_minus_1),
    .did(tx_did),
    .fifo_level(fifo_level),
    .fifo_overflow(fifo_overflow),
    .fifo_count_error(fifo_count_error),
    .entry_restart(entry_restart),
    .entry_multiframe(entry_multiframe),
    .fifo_read_enable(fifo_read_enable),
    .data_phase(data_phase),
    .fifo_error(tx_fifo_error),
    .tx_upset(tx_upset),
    .character_valid(character_valid),
    .ilas_phase(ilas_phase),
    .ilas_multiframe(ilas_multiframe),
    .frame(frame),
    .last_frame(last_frame),
    .link_k_minus_1(link_k_minus_1),
    .link_did(link_did),
    .encode_enable(encode_enable),
    .gearbox_phase(gearbox_phase)
  );

  assign tx_data_phase = data_phase;

  // scan ports, tied off until the chains are stitched
  logic [3:0] scan_out;

  /* verilator lint_off UNUSEDSIGNAL */ // read once the scan chains are stitched
  logic [3:0] scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in = {rxb_data_core[4], rxb_data_core[0], rxa_data_core[4], rxa_data_core[0]};
  assign scan_out = 4'b0000;

  // transmit lanes

  tx_lane #(
    .CHAIN_CELLS(TX_CHAIN_CELLS),
    .CHAIN_TRIM(TX_CHAIN_TRIM),
    .RISE_CELLS(TX_RISE_CELLS),
    .RISE_TRIM(TX_RISE_TRIM)
  ) u_tx_lane_0 (
    .clk(tx_clock),
    .rst_n(tx_rst_n),
    .entry(fifo_read_data[13:0]),
    .character_valid(character_valid),
    .ilas_phase(ilas_phase),
    .data_phase(data_phase),
    .ilas_multiframe(ilas_multiframe),
    .frame(frame),
    .last_frame(last_frame),
    .k_minus_1(link_k_minus_1),
    .did(link_did),
    .encode_enable(encode_enable),
    .gearbox_phase(gearbox_phase),
    .test_mode(test_mode_core),
    .scan_out(scan_out[0]),
    .data_out(tx_data_core[3:0])
  );

  tx_lane #(
    .CHAIN_CELLS(TX_CHAIN_CELLS),
    .CHAIN_TRIM(TX_CHAIN_TRIM),
    .RISE_CELLS(TX_RISE_CELLS),
    .RISE_TRIM(TX_RISE_TRIM)
  ) u_tx_lane_1 (
    .clk(tx_clock),
    .rst_n(tx_rst_n),
    .entry(fifo_read_data[27:14]),
    .character_valid(character_valid),
    .ilas_phase(ilas_phase),
    .data_phase(data_phase),
    .ilas_multiframe(ilas_multiframe),
    .frame(frame),
    .last_frame(last_frame),
    .k_minus_1(link_k_minus_1),
    .did(link_did),
    .encode_enable(encode_enable),
    .gearbox_phase(gearbox_phase),
    .test_mode(test_mode_core),
    .scan_out(scan_out[1]),
    .data_out(tx_data_core[7:4])
  );

  tx_lane #(
    .CHAIN_CELLS(TX_CHAIN_CELLS),
    .CHAIN_TRIM(TX_CHAIN_TRIM),
    .RISE_CELLS(TX_RISE_CELLS),
    .RISE_TRIM(TX_RISE_TRIM)
  ) u_tx_lane_2 (
    .clk(tx_clock),
    .rst_n(tx_rst_n),
    .entry(fifo_read_data[41:28]),
    .character_valid(character_valid),
    .ilas_phase(ilas_phase),
    .data_phase(data_phase),
    .ilas_multiframe(ilas_multiframe),
    .frame(frame),
    .last_frame(last_frame),
    .k_minus_1(link_k_minus_1),
    .did(link_did),
    .encode_enable(encode_enable),
    .gearbox_phase(gearbox_phase),
    .test_mode(test_mode_core),
    .scan_out(scan_out[2]),
    .data_out(tx_data_core[11:8])
  );

  tx_lane #(
    .CHAIN_CELLS(TX_CHAIN_CELLS),
    .CHAIN_TRIM(TX_CHAIN_TRIM),
    .RISE_CELLS(TX_RISE_CELLS),
    .RISE_TRIM(TX_RISE_TRIM)
  ) u_tx_lane_3 (
    .clk(tx_clock),
    .rst_n(tx_rst_n),
    .entry(fifo_read_data[55:42]),
    .character_valid(character_valid),
    .ilas_phase(ilas_phase),
    .data_phase(data_phase),
    .ilas_multiframe(ilas_multiframe),
    .frame(frame),
    .last_frame(last_frame),
    .k_minus_1(link_k_minus_1),
    .did(link_did),
    .encode_enable(encode_enable),
    .gearbox_phase(gearbox_phase),
    .test_mode(test_mode_core),
    .scan_out(scan_out[3]),
    .data_out(tx_data_core[15:12])
  );

  tx_lane #(
    .CHAIN_CELLS(TX_CHAIN_CELLS),
    .CHAIN_TRIM(TX_CHAIN_TRIM),
    .RISE_CELLS(TX_RISE_CELLS),
    .RISE_TRIM(TX_RISE_TRIM)
  ) u_tx_lane_4 (
    .clk(tx_clock),
    .rst_n(tx_rst_n),
    .entry(fifo_read_data[69:56]),
    .character_valid(character_valid),
    .ilas_phase(ilas_phase),
    .data_phase(data_phase),
    .ilas_multiframe(ilas_multiframe),
    .frame(frame),
    .last_frame(last_frame),
    .k_minus_1(link_k_minus_1),
    .did(link_did),
    .encode_enable(encode_enable),
    .gearbox_phase(gearbox_phase),
    .test_mode(test_mode_core),
    .scan_out(1'b0),
    .data_out(tx_data_core[19:16])
  );

  // forwarded clock, the data path with constant nibbles and no lag
  tx_ddr_out #(
    .WIDTH(1),
    .CHAIN_CELLS(0),
    .CHAIN_TRIM(0),
    .RISE_CELLS(0),
    .RISE_TRIM(0)
  ) u_tx_fwd (
    .clk(tx_clock),
    .rst_n(tx_rst_n),
    .rise(1'b1),
    .fall(1'b0),
    .test_mode(test_mode_core),
    .test_in(1'b0),
    .data_out(tx_clk_fwd_core)
  );

  // SPI
  spi_slave u_spi (
    .sclk(spi_clock),
    .cs_n(spi_cs_n_core),
    .mosi(spi_mosi_core),
    .miso(spi_miso_core),
    .hard_rst_n(core_hard_rst_n),
    .test_mode(test_mode_core),
    .request(spi_request),
    .write(spi_write),
    .address(spi_address),
    .write_data(spi_write_data),
    .ack(spi_ack),
    .read_data(spi_read_data)
  );

endmodule
