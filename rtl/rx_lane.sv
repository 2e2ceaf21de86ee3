module rx_lane
  import granite_pkg::*;
(
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */ // the write pointer assertion samples the reset as data
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic [3:0]  nibble,
  input  logic [4:0]  k_minus_1,
  input  logic [7:0]  threshold,
  input  logic [7:0]  window,
  input  logic        restart,
  input  logic        count_request,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic [9:0]  write_pointer_gray,
  output logic [8:0]  ilas_start_address,
  output logic        cgs_done,
  output logic        ilas_started,
  output logic        lane_failed,
  output logic [7:0]  disp_count,
  output logic [7:0]  nit_count,
  output logic        count_ack
);

  logic        config_load;
  logic [4:0]  lane_k_minus_1;
  logic [7:0]  lane_threshold;
  logic [7:0]  lane_window;
  logic        restart_sync;
  logic [7:0]  word;
  logic        group_valid;
  logic [9:0]  group;
  logic        search;
  logic        aligned_valid;
  logic [9:0]  aligned;
  logic        char_valid;
  logic [7:0]  octet;
  logic        control;
  logic        disp_error;
  logic        nit_error;
  logic        linked;
  logic        stored_valid;
  logic        stored_first;
  logic [11:0] stored_char;

  // static configuration, loaded while the lane is in reset and at the first edge after it
  // Each copy is kept in three registers. The lane has no path to the core for their differences, which the
  // majority masks until the next edge.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        config_load_upset;
  logic        k_minus_1_upset;
  logic        threshold_upset;
  logic        window_upset;
  /* verilator lint_on UNUSEDSIGNAL */

  config_keep #(
    .WIDTH(1),
    .ASYNC_RESET(1'b1),
    .RESET_VALUE(1'b1)
  ) u_keep_config_load (
    .clk(clk),
    .rst_n(rst_n),
    .load(config_load),
    .d(1'b0),
    .value(config_load),
    .upset(config_load_upset)
  );

  config_keep #(
    .WIDTH(5)
  ) u_keep_k_minus_1 (
    .clk(clk),
    .rst_n(1'b1),
    .load(config_load),
    .d(k_minus_1),
    .value(lane_k_minus_1),
    .upset(k_minus_1_upset)
  );

  config_keep #(
    .WIDTH(8)
  ) u_keep_threshold (
    .clk(clk),
    .rst_n(1'b1),
    .load(config_load),
    .d(threshold),
    .value(lane_threshold),
    .upset(threshold_upset)
  );

  config_keep #(
    .WIDTH(8)
  ) u_keep_window (
    .clk(clk),
    .rst_n(1'b1),
    .load(config_load),
    .d(window),
    .value(lane_window),
    .upset(window_upset)
  );

  sync_bit u_restart_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(restart),
    .q(restart_sync)
  );

  rx_ddr_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .nibble(nibble),
    .word(word)
  );

  rx_gearbox u_gearbox (
    .clk(clk),
    .rst_n(rst_n),
    .word(word),
    .group_valid(group_valid),
    .group(group)
  );

  rx_comma_align u_align (
    .clk(clk),
    .rst_n(rst_n),
    .search(search),
    .group_valid(group_valid),
    .group(group),
    .aligned_valid(aligned_valid),
    .aligned(aligned)
  );

  dec_8b10b u_decode (
    .clk(clk),
    .rst_n(rst_n),
    .code_valid(aligned_valid),
    .code(aligned),
    .char_valid(char_valid),
    .octet(octet),
    .control(control),
    .disp_error(disp_error),
    .nit_error(nit_error)
  );

  rx_cgs u_cgs (
    .clk(clk),
    .rst_n(rst_n),
    .k_minus_1(lane_k_minus_1),
    .restart(restart_sync),
    .char_valid(char_valid),
    .octet(octet),
    .control(control),
    .disp_error(disp_error),
    .nit_error(nit_error),
    .search(search),
    .cgs_done(cgs_done),
    .ilas_started(linked),
    .stored_valid(stored_valid),
    .stored_first(stored_first),
    .stored_char(stored_char)
  );

  rx_link_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .threshold(lane_threshold),
    .window(lane_window),
    .active(cgs_done),
    .restart(restart_sync),
    .char_valid(char_valid),
    .disp_error(disp_error),
    .nit_error(nit_error),
    .count_request(count_request),
    .lane_failed(lane_failed),
    .disp_count(disp_count),
    .nit_count(nit_count),
    .count_ack(count_ack)
  );

  rx_buffer_write u_write (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .linked(linked),
    .char_valid(stored_valid),
    .char_first(stored_first),
    .char_fields(stored_char),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_pointer_gray(write_pointer_gray),
    .ilas_start_address(ilas_start_address),
    .ilas_started(ilas_started)
  );

endmodule
