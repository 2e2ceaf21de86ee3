module survivor_proof_tx_fault_write
  import granite_pkg::*;
(
  input logic       clk,
  input logic       pad_rst_n,
  input logic       tester_rst_n,
  input logic       test_mode,
  input logic       scan_en,
  input logic       spi_request,
  input logic       spi_write,
  input logic [6:0] spi_address,
  input logic [7:0] spi_write_data,
  input logic [7:0] status,
  input logic [5:0] lane_fail,
  input logic [7:0] irq_status,
  input logic [3:0] active_map_a,
  input logic [3:0] active_map_b,
  input logic [7:0] active_tx_map,
  input logic       counts_valid,
  input logic [7:0] disp_count,
  input logic [7:0] nit_count,
  input logic [5:0] ilas_status
);

  // resets of the register file
  // In function mode rst_n is free and asynchronous and the hard and core
  // resets are released through their synchronizers, the core one also held
  // by the core soft reset. In test mode both pass the synchronizers, the soft
  // reset is masked, and the tester drives rst_n as data on the clock, so it
  // changes only just after a rising edge and every low pulse spans an edge.
  logic tester_q;
  logic source_n;
  logic core_source_n;
  logic hard_first;
  logic hard_second;
  logic core_first;
  logic core_second;
  logic hard_rst_n;
  logic rst_n;
  logic design_core_soft_reset;

  always_ff @(posedge clk) begin
    tester_q <= tester_rst_n;
  end

  assign source_n = test_mode ? tester_q : pad_rst_n;
  assign core_source_n = source_n && (test_mode || !design_core_soft_reset);

  always_ff @(posedge clk or negedge source_n) begin
    if (!source_n) begin
      hard_first <= 1'b0;
      hard_second <= 1'b0;
    end else begin
      hard_first <= 1'b1;
      hard_second <= hard_first;
    end
  end

  always_ff @(posedge clk or negedge core_source_n) begin
    if (!core_source_n) begin
      core_first <= 1'b0;
      core_second <= 1'b0;
    end else begin
      core_first <= 1'b1;
      core_second <= core_first;
    end
  end

  assign hard_rst_n = test_mode ? source_n : hard_second;
  assign rst_n = test_mode ? core_source_n : core_second;

  logic       design_spi_ack;
  logic [7:0] design_spi_read_data;
  logic       design_rxa_soft_reset;
  logic       design_rxb_soft_reset;
  logic       design_tx_soft_reset;
  logic       design_sysref_arm;
  logic [2:0] design_link_enable;
  logic [4:0] design_k_minus_1;
  logic [7:0] design_threshold;
  logic [7:0] design_window;
  logic [7:0] design_did_a;
  logic [7:0] design_did_b;
  logic [7:0] design_tx_did;
  logic [3:0] design_map_a;
  logic [3:0] design_map_b;
  logic [3:0] design_tx_fault;
  logic [7:0] design_irq_enable;
  logic [2:0] design_count_select;
  logic       design_map_a_write;
  logic       design_map_b_write;
  logic       design_tx_fault_write;
  logic       design_count_select_write;
  logic       design_irq_status_clear;
  logic       design_lane_fail_clear;
  logic [7:0] design_clear_data;
  logic       mutant_spi_ack;
  logic [7:0] mutant_spi_read_data;
  logic       mutant_core_soft_reset;
  logic       mutant_rxa_soft_reset;
  logic       mutant_rxb_soft_reset;
  logic       mutant_tx_soft_reset;
  logic       mutant_sysref_arm;
  logic [2:0] mutant_link_enable;
  logic [4:0] mutant_k_minus_1;
  logic [7:0] mutant_threshold;
  logic [7:0] mutant_window;
  logic [7:0] mutant_did_a;
  logic [7:0] mutant_did_b;
  logic [7:0] mutant_tx_did;
  logic [3:0] mutant_map_a;
  logic [3:0] mutant_map_b;
  logic [3:0] mutant_tx_fault;
  logic [7:0] mutant_irq_enable;
  logic [2:0] mutant_count_select;
  logic       mutant_map_a_write;
  logic       mutant_map_b_write;
  logic       mutant_tx_fault_write;
  logic       mutant_count_select_write;
  logic       mutant_irq_status_clear;
  logic       mutant_lane_fail_clear;
  logic [7:0] mutant_clear_data;

  reg_file u_design (
    .clk(clk),
    .hard_rst_n(hard_rst_n),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .spi_request(spi_request),
    .spi_write(spi_write),
    .spi_address(spi_address),
    .spi_write_data(spi_write_data),
    .spi_ack(design_spi_ack),
    .spi_read_data(design_spi_read_data),
    .core_soft_reset(design_core_soft_reset),
    .rxa_soft_reset(design_rxa_soft_reset),
    .rxb_soft_reset(design_rxb_soft_reset),
    .tx_soft_reset(design_tx_soft_reset),
    .sysref_arm(design_sysref_arm),
    .link_enable(design_link_enable),
    .k_minus_1(design_k_minus_1),
    .threshold(design_threshold),
    .window(design_window),
    .did_a(design_did_a),
    .did_b(design_did_b),
    .tx_did(design_tx_did),
    .map_a(design_map_a),
    .map_b(design_map_b),
    .tx_fault(design_tx_fault),
    .irq_enable(design_irq_enable),
    .count_select(design_count_select),
    .map_a_write(design_map_a_write),
    .map_b_write(design_map_b_write),
    .tx_fault_write(design_tx_fault_write),
    .count_select_write(design_count_select_write),
    .irq_status_clear(design_irq_status_clear),
    .lane_fail_clear(design_lane_fail_clear),
    .clear_data(design_clear_data),
    .status(status),
    .lane_fail(lane_fail),
    .irq_status(irq_status),
    .active_map_a(active_map_a),
    .active_map_b(active_map_b),
    .active_tx_map(active_tx_map),
    .counts_valid(counts_valid),
    .disp_count(disp_count),
    .nit_count(nit_count),
    .ilas_status(ilas_status)
  );

  reg_file_mutant #(
    .TX_FAULT_WRITE_UNRESET(1'b1)
  ) u_mutant (
    .clk(clk),
    .hard_rst_n(hard_rst_n),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .spi_request(spi_request),
    .spi_write(spi_write),
    .spi_address(spi_address),
    .spi_write_data(spi_write_data),
    .spi_ack(mutant_spi_ack),
    .spi_read_data(mutant_spi_read_data),
    .core_soft_reset(mutant_core_soft_reset),
    .rxa_soft_reset(mutant_rxa_soft_reset),
    .rxb_soft_reset(mutant_rxb_soft_reset),
    .tx_soft_reset(mutant_tx_soft_reset),
    .sysref_arm(mutant_sysref_arm),
    .link_enable(mutant_link_enable),
    .k_minus_1(mutant_k_minus_1),
    .threshold(mutant_threshold),
    .window(mutant_window),
    .did_a(mutant_did_a),
    .did_b(mutant_did_b),
    .tx_did(mutant_tx_did),
    .map_a(mutant_map_a),
    .map_b(mutant_map_b),
    .tx_fault(mutant_tx_fault),
    .irq_enable(mutant_irq_enable),
    .count_select(mutant_count_select),
    .map_a_write(mutant_map_a_write),
    .map_b_write(mutant_map_b_write),
    .tx_fault_write(mutant_tx_fault_write),
    .count_select_write(mutant_count_select_write),
    .irq_status_clear(mutant_irq_status_clear),
    .lane_fail_clear(mutant_lane_fail_clear),
    .clear_data(mutant_clear_data),
    .status(status),
    .lane_fail(lane_fail),
    .irq_status(irq_status),
    .active_map_a(active_map_a),
    .active_map_b(active_map_b),
    .active_tx_map(active_tx_map),
    .counts_valid(counts_valid),
    .disp_count(disp_count),
    .nit_count(nit_count),
    .ilas_status(ilas_status)
  );

  // power-up reset and a fixed mode
  // The request synchronizer and the acknowledge have no reset in either
  // copy, so both copies start with the same power-up values there.
  logic stepped = 1'b0;
  logic test_mode_taken;

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
    test_mode_taken <= test_mode;
  end

  always_comb begin
    if (!stepped) begin
      assume (!source_n);
      assume (u_mutant.u_request_sync.first == u_design.u_request_sync.first);
      assume (u_mutant.request_sync == u_design.request_sync);
      assume (mutant_spi_ack == design_spi_ack);
    end else begin
      assume (test_mode == test_mode_taken);
    end
  end

  // outputs
  // tx_fault_write is read by the remap control alone, which is held in the
  // core reset, so it is compared while rst_n is high. Every other output is
  // compared at every step.
  always_comb begin
    assert (mutant_spi_ack == design_spi_ack);
    assert (mutant_spi_read_data == design_spi_read_data);
    assert (mutant_core_soft_reset == design_core_soft_reset);
    assert (mutant_rxa_soft_reset == design_rxa_soft_reset);
    assert (mutant_rxb_soft_reset == design_rxb_soft_reset);
    assert (mutant_tx_soft_reset == design_tx_soft_reset);
    assert (mutant_sysref_arm == design_sysref_arm);
    assert (mutant_link_enable == design_link_enable);
    assert (mutant_k_minus_1 == design_k_minus_1);
    assert (mutant_threshold == design_threshold);
    assert (mutant_window == design_window);
    assert (mutant_did_a == design_did_a);
    assert (mutant_did_b == design_did_b);
    assert (mutant_tx_did == design_tx_did);
    assert (mutant_map_a == design_map_a);
    assert (mutant_map_b == design_map_b);
    assert (mutant_tx_fault == design_tx_fault);
    assert (mutant_irq_enable == design_irq_enable);
    assert (mutant_count_select == design_count_select);
    assert (mutant_map_a_write == design_map_a_write);
    assert (mutant_map_b_write == design_map_b_write);
    assert (mutant_count_select_write == design_count_select_write);
    assert (mutant_irq_status_clear == design_irq_status_clear);
    assert (mutant_lane_fail_clear == design_lane_fail_clear);
    assert (mutant_clear_data == design_clear_data);
    if (rst_n) begin
      assert (mutant_tx_fault_write == design_tx_fault_write);
    end
  end

`ifndef SURVIVOR_OUTPUTS_ONLY
  // invariants for the induction
  always_comb begin
    assert (hard_first || !hard_second);
    assert (core_first || !core_second);
    assert (u_mutant.request_sync == u_design.request_sync);
    assert (mutant_spi_ack == design_spi_ack);
    assert (u_mutant.u_request_sync.first == u_design.u_request_sync.first);
    assert (u_mutant.control_bits == u_design.control_bits);
    assert (u_mutant.control_pending == u_design.control_pending);
    assert (u_mutant.soft_reset_count == u_design.soft_reset_count);
    assert (u_mutant.request_settled == u_design.request_settled);
    if (!test_mode) begin
      assert (!core_second || hard_second);
      assert (!core_first || hard_first);
    end
  end
`endif

endmodule
