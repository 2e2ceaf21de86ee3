module survivor_proof_pointer_sync_q
  import granite_pkg::*;
(
  input logic                           clk,
  input logic                           pad_rst_n,
  input logic                           tester_rst_n,
  input logic                           core_soft_reset,
  input logic                           rxb_soft_reset,
  input logic                           test_mode,
  input logic                           release_start,
  input logic                           released,
  input logic                           restart,
  input logic                           data_phase,
  input logic                           slot_start,
  input logic                           boundary_slot,
  input logic [POINTER_BITS-1:0]        write_pointer_gray,
  input logic [BUFFER_ADDRESS_BITS-1:0] ilas_start_address,
  input logic                           cgs_done,
  input logic                           ilas_started,
  input logic                           lane_failed,
  input logic [31:0]                    read_data
);

  // reset sources and their core_clk synchronizers, as in the chip
  // In test mode the synchronizers are passed and the soft resets masked,
  // and the tester drives rst_n as data on the clock, so it changes only
  // just after a rising edge and every low pulse spans at least one edge.
  logic tester_q;
  logic pad_source_n;
  logic core_source_n;
  logic rxb_source_n;
  logic core_first;
  logic core_second;
  logic rxb_first;
  logic rxb_second;
  logic core_rst_n;
  logic link_rst_n;

  always_ff @(posedge clk) begin
    tester_q <= tester_rst_n;
  end

  assign pad_source_n = test_mode ? tester_q : pad_rst_n;
  assign core_source_n = pad_source_n && (test_mode || !core_soft_reset);
  assign rxb_source_n = core_source_n && (test_mode || !rxb_soft_reset);

  always_ff @(posedge clk or negedge core_source_n) begin
    if (!core_source_n) begin
      core_first <= 1'b0;
      core_second <= 1'b0;
    end else begin
      core_first <= 1'b1;
      core_second <= core_first;
    end
  end

  always_ff @(posedge clk or negedge rxb_source_n) begin
    if (!rxb_source_n) begin
      rxb_first <= 1'b0;
      rxb_second <= 1'b0;
    end else begin
      rxb_first <= 1'b1;
      rxb_second <= rxb_first;
    end
  end

  assign core_rst_n = test_mode ? core_source_n : core_second;
  assign link_rst_n = core_rst_n && (test_mode ? rxb_source_n : rxb_second);

  logic                           design_read_enable;
  logic [BUFFER_ADDRESS_BITS-1:0] design_read_address;
  logic [CHAR_BITS-1:0]           design_character;
  logic                           design_cgs_done_sync;
  logic                           design_ilas_started_sync;
  logic                           design_lane_failed_sync;
  logic                           design_ilas_dropped;
  logic                           design_ready;
  logic                           design_buffer_error;
  logic                           design_alignment_error;
  logic                           design_parity_error;
  logic                           mutant_read_enable;
  logic [BUFFER_ADDRESS_BITS-1:0] mutant_read_address;
  logic [CHAR_BITS-1:0]           mutant_character;
  logic                           mutant_cgs_done_sync;
  logic                           mutant_ilas_started_sync;
  logic                           mutant_lane_failed_sync;
  logic                           mutant_ilas_dropped;
  logic                           mutant_ready;
  logic                           mutant_buffer_error;
  logic                           mutant_alignment_error;
  logic                           mutant_parity_error;

  rx_buffer_read u_design (
    .clk(clk),
    .rst_n(link_rst_n),
    .release_start(release_start),
    .released(released),
    .restart(restart),
    .data_phase(data_phase),
    .slot_start(slot_start),
    .boundary_slot(boundary_slot),
    .write_pointer_gray(write_pointer_gray),
    .ilas_start_address(ilas_start_address),
    .cgs_done(cgs_done),
    .ilas_started(ilas_started),
    .lane_failed(lane_failed),
    .read_enable(design_read_enable),
    .read_address(design_read_address),
    .read_data(read_data),
    .character(design_character),
    .cgs_done_sync(design_cgs_done_sync),
    .ilas_started_sync(design_ilas_started_sync),
    .lane_failed_sync(design_lane_failed_sync),
    .ilas_dropped(design_ilas_dropped),
    .ready(design_ready),
    .buffer_error(design_buffer_error),
    .alignment_error(design_alignment_error),
    .parity_error(design_parity_error)
  );

  rx_buffer_read_mutant #(
    .POINTER_Q_UNRESET_BIT(2)
  ) u_mutant (
    .clk(clk),
    .rst_n(link_rst_n),
    .release_start(release_start),
    .released(released),
    .restart(restart),
    .data_phase(data_phase),
    .slot_start(slot_start),
    .boundary_slot(boundary_slot),
    .write_pointer_gray(write_pointer_gray),
    .ilas_start_address(ilas_start_address),
    .cgs_done(cgs_done),
    .ilas_started(ilas_started),
    .lane_failed(lane_failed),
    .read_enable(mutant_read_enable),
    .read_address(mutant_read_address),
    .read_data(read_data),
    .character(mutant_character),
    .cgs_done_sync(mutant_cgs_done_sync),
    .ilas_started_sync(mutant_ilas_started_sync),
    .lane_failed_sync(mutant_lane_failed_sync),
    .ilas_dropped(mutant_ilas_dropped),
    .ready(mutant_ready),
    .buffer_error(mutant_buffer_error),
    .alignment_error(mutant_alignment_error),
    .parity_error(mutant_parity_error)
  );

  // inputs
  // The pad reset is low until the first clock edge and free after it, and
  // test_mode holds its first value. The soft resets and the other inputs
  // are free at every step. The lane's write pointer is zero whenever the
  // read port is in reset: the rxb source clears it at once, and after the
  // source rises the lane writes no word before comma alignment, CGS and the
  // ILAS start, long after the read port leaves reset.
  logic stepped = 1'b0;
  logic test_mode_taken;

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
    test_mode_taken <= test_mode;
  end

  always_comb begin
    if (!stepped) begin
      assume (!pad_rst_n);
      assume (!tester_rst_n);
      assume (!tester_q);
    end else begin
      assume (test_mode == test_mode_taken);
    end
    if (!link_rst_n) begin
      assume (write_pointer_gray == '0);
    end
  end

  // outputs
  always_comb begin
    assert (mutant_read_enable == design_read_enable);
    assert (mutant_read_address == design_read_address);
    assert (mutant_character == design_character);
    assert (mutant_cgs_done_sync == design_cgs_done_sync);
    assert (mutant_ilas_started_sync == design_ilas_started_sync);
    assert (mutant_lane_failed_sync == design_lane_failed_sync);
    assert (mutant_ilas_dropped == design_ilas_dropped);
    assert (mutant_ready == design_ready);
    assert (mutant_buffer_error == design_buffer_error);
    assert (mutant_alignment_error == design_alignment_error);
    assert (mutant_parity_error == design_parity_error);
  end

`ifndef SURVIVOR_OUTPUTS_ONLY
  // invariants for the induction
  // The read port's reset is released only at a clock edge, and every reset
  // spans one. At an edge in reset the mutant's unreset flop of bit 2 takes
  // the first stage, which the reset holds at 0, so from that edge on it
  // equals the design's. Only pointer_binary reads it, and that register is
  // held in reset until then.
  logic reset_edge = 1'b0;

  always_ff @(posedge clk) begin
    reset_edge <= !link_rst_n;
  end

  always_comb begin
    assert (core_first || !core_second);
    assert (rxb_first || !rxb_second);
    if (reset_edge) begin
      assert (u_mutant.g_pointer_sync[2].g_q_unreset.q == 1'b0);
      assert (u_design.pointer_gray_sync[2] == 1'b0);
    end else if (link_rst_n) begin
      assert (u_mutant.pointer_gray_sync[2] == u_design.pointer_gray_sync[2]);
    end
    assert (u_mutant.g_pointer_sync[2].g_q_unreset.first == u_design.g_pointer_sync[2].u_sync.first);
    assert (u_mutant.pointer_gray_sync[1:0] == u_design.pointer_gray_sync[1:0]);
    assert (u_mutant.pointer_gray_sync[POINTER_BITS-1:3] == u_design.pointer_gray_sync[POINTER_BITS-1:3]);
    assert (u_mutant.u_cgs_sync.first == u_design.u_cgs_sync.first);
    assert (u_mutant.u_ilas_sync.first == u_design.u_ilas_sync.first);
    assert (u_mutant.u_failed_sync.first == u_design.u_failed_sync.first);
    assert (u_mutant.start_address == u_design.start_address);
    assert (u_mutant.start_valid == u_design.start_valid);
    assert (u_mutant.words_valid == u_design.words_valid);
    assert (u_mutant.pointer_binary == u_design.pointer_binary);
    assert (u_mutant.stored_words == u_design.stored_words);
    assert (u_mutant.unread_words == u_design.unread_words);
    assert (u_mutant.slot_count == u_design.slot_count);
    assert (u_mutant.upper_half == u_design.upper_half);
    assert (u_mutant.captured == u_design.captured);
  end

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_same_bits
    if (i != 2) begin : g_other
      always_comb begin
        assert (u_mutant.g_pointer_sync[i].g_sync.u_sync.first == u_design.g_pointer_sync[i].u_sync.first);
      end
    end
  end
`endif

endmodule
