module survivor_proof_tx_fifo_full_moved (
  input logic        write_clk,
  input logic        write_rst_n,
  input logic        write_enable,
  input logic [24:0] write_counts,
  input logic        read_clk,
  input logic        read_rst_n,
  input logic        read_enable,
  input logic [24:0] read_counts
);

  logic       design_write_accept;
  logic       design_write_load;
  logic [4:0] design_write_load_count;
  logic       design_read_accept;
  logic       design_read_load;
  logic [4:0] design_read_load_count;
  logic [4:0] design_read_level;
  logic       design_read_overflow;
  logic       design_count_error;
  logic       mutant_write_accept;
  logic       mutant_write_load;
  logic [4:0] mutant_write_load_count;
  logic       mutant_read_accept;
  logic       mutant_read_load;
  logic [4:0] mutant_read_load_count;
  logic [4:0] mutant_read_level;
  logic       mutant_read_overflow;
  logic       mutant_count_error;

  tx_fifo_ctrl #(
    .DEPTH(15),
    .LANES(5)
  ) u_design (
    .write_clk(write_clk),
    .write_rst_n(write_rst_n),
    .write_enable(write_enable),
    .write_counts(write_counts),
    .write_accept(design_write_accept),
    .write_load(design_write_load),
    .write_load_count(design_write_load_count),
    .read_clk(read_clk),
    .read_rst_n(read_rst_n),
    .read_enable(read_enable),
    .read_counts(read_counts),
    .read_accept(design_read_accept),
    .read_load(design_read_load),
    .read_load_count(design_read_load_count),
    .read_level(design_read_level),
    .read_overflow(design_read_overflow),
    .count_error(design_count_error)
  );

  tx_fifo_ctrl_mutant #(
    .DEPTH(15),
    .LANES(5)
  ) u_mutant (
    .write_clk(write_clk),
    .write_rst_n(write_rst_n),
    .write_enable(write_enable),
    .write_counts(write_counts),
    .write_accept(mutant_write_accept),
    .write_load(mutant_write_load),
    .write_load_count(mutant_write_load_count),
    .read_clk(read_clk),
    .read_rst_n(read_rst_n),
    .read_enable(read_enable),
    .read_counts(read_counts),
    .read_accept(mutant_read_accept),
    .read_load(mutant_read_load),
    .read_load_count(mutant_read_load_count),
    .read_level(mutant_read_level),
    .read_overflow(mutant_read_overflow),
    .count_error(mutant_count_error)
  );

  // resets and inputs
  // Both resets are low until the first edge of their clock. The clocks,
  // the resets and the other inputs are free after it, but for the write
  // strobe: the core writes in one cycle of each character slot of three, so
  // the strobe is never high in the cycle after a cycle whose edge took it
  // high. The toggle synchronizers and last-seen copies have no reset, and
  // both copies power up with the same values in them.
  logic write_stepped = 1'b0;
  logic read_stepped = 1'b0;
  logic write_taken = 1'b0;

  always_ff @(posedge write_clk) begin
    write_stepped <= 1'b1;
    write_taken <= write_enable;
  end

  always_ff @(posedge read_clk) begin
    read_stepped <= 1'b1;
  end

  always_comb begin
    if (!write_stepped) begin
      assume (!write_rst_n);
    end
    if (write_taken) begin
      assume (!write_enable);
    end
    if (!read_stepped) begin
      assume (!read_rst_n);
    end
    if (!write_stepped && !read_stepped) begin
      assume (u_mutant.u_write_error_acknowledge_sync.first == u_design.u_write_error_acknowledge_sync.first);
      assume (u_mutant.u_overflow_acknowledge_sync.first == u_design.u_overflow_acknowledge_sync.first);
      assume (u_mutant.u_write_error_sync.first == u_design.u_write_error_sync.first);
      assume (u_mutant.u_overflow_sync.first == u_design.u_overflow_sync.first);
      assume (u_mutant.write_error_acknowledged == u_design.write_error_acknowledged);
      assume (u_mutant.overflow_acknowledged == u_design.overflow_acknowledged);
      assume (u_mutant.write_error_synced == u_design.write_error_synced);
      assume (u_mutant.overflow_synced == u_design.overflow_synced);
      assume (u_mutant.write_error_seen == u_design.write_error_seen);
      assume (u_mutant.overflow_seen == u_design.overflow_seen);
    end
  end

  // outputs
  always_comb begin
    assert (mutant_write_accept == design_write_accept);
    assert (mutant_write_load == design_write_load);
    assert (mutant_write_load_count == design_write_load_count);
    assert (mutant_read_accept == design_read_accept);
    assert (mutant_read_load == design_read_load);
    assert (mutant_read_load_count == design_read_load_count);
    assert (mutant_read_level == design_read_level);
    assert (mutant_read_overflow == design_read_overflow);
    assert (mutant_count_error == design_count_error);
  end

`ifndef SURVIVOR_OUTPUTS_ONLY
  // invariants for the induction
  // The decision for a moved view after a write differs only in the cycle
  // after a write, in which no write comes to take it.
  always_comb begin
    assert (u_mutant.read_gray_previous == u_design.read_gray_previous);
    assert (u_mutant.write_gray == u_design.write_gray);
    assert (u_mutant.write_count_error == u_design.write_count_error);
    assert (u_mutant.full_if_held == u_design.full_if_held);
    assert (u_mutant.full_if_moved == u_design.full_if_moved || write_taken);
    assert (u_mutant.write_error_toggle == u_design.write_error_toggle);
    assert (u_mutant.overflow_toggle == u_design.overflow_toggle);
    assert (u_mutant.read_gray == u_design.read_gray);
    assert (u_mutant.read_count_error == u_design.read_count_error);
    assert (u_mutant.write_error_seen == u_design.write_error_seen);
    assert (u_mutant.overflow_seen == u_design.overflow_seen);
    assert (u_mutant.write_error_arrived == u_design.write_error_arrived);
    assert (u_mutant.read_overflow == u_design.read_overflow);
    assert (u_mutant.read_settled == u_design.read_settled);
    assert (u_mutant.read_gray_synced == u_design.read_gray_synced);
    assert (u_mutant.write_gray_synced == u_design.write_gray_synced);
    assert (u_mutant.write_error_acknowledged == u_design.write_error_acknowledged);
    assert (u_mutant.overflow_acknowledged == u_design.overflow_acknowledged);
    assert (u_mutant.write_error_synced == u_design.write_error_synced);
    assert (u_mutant.overflow_synced == u_design.overflow_synced);
    assert (u_mutant.u_write_error_acknowledge_sync.first == u_design.u_write_error_acknowledge_sync.first);
    assert (u_mutant.u_overflow_acknowledge_sync.first == u_design.u_overflow_acknowledge_sync.first);
    assert (u_mutant.u_write_error_sync.first == u_design.u_write_error_sync.first);
    assert (u_mutant.u_overflow_sync.first == u_design.u_overflow_sync.first);
  end

  for (genvar i = 0; i < 5; i++) begin : g_same_sync
    always_comb begin
      assert (u_mutant.g_read_pointer_sync[i].u_sync.first == u_design.g_read_pointer_sync[i].u_sync.first);
      assert (u_mutant.g_write_pointer_sync[i].u_sync.first == u_design.g_write_pointer_sync[i].u_sync.first);
    end
  end
`endif

endmodule
