module lmfc_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sysref,
  input  logic [4:0] k_minus_1,
  input  logic       arm,
  output logic [4:0] k_taken,
  output logic [1:0] phase,
  output logic       pre_boundary,
  output logic       boundary,
  output logic       boundary_slot,
  output logic [2:0] entry_first_strobes,
  output logic       entry_first_upset,
  output logic       config_upset,
  output logic       aligned,
  output logic       phase_error,
  output logic       realigned
);

  logic [6:0] count;
  logic [6:0] last;
  logic [6:0] last_minus_1;
  logic [6:0] last_minus_2;
  logic       sysref_sync;
  logic       sysref_previous;
  logic       sysref_edge;
  logic       armed;
  logic       in_tolerance;
  logic [6:0] k_effective;
  logic       entry_first;
  logic       entry_first_copy;
  logic       entry_first_second_copy;

  logic       k_upset;
  logic       last_upset;
  logic       last_minus_1_upset;
  logic       last_minus_2_upset;

  assign k_effective = (k_minus_1 < 5'd16) ? 7'd16 : {2'd0, k_minus_1};

  // K is taken while the core is in reset, values below 16 act as 16
  config_keep #(
    .WIDTH(5)
  ) u_keep_k (
    .clk(clk),
    .rst_n(1'b1),
    .load(!rst_n),
    .d(k_effective[4:0]),
    .value(k_taken),
    .upset(k_upset)
  );

  // 3 x K - 1 and the two counts ahead of it
  config_keep #(
    .WIDTH(7)
  ) u_keep_last (
    .clk(clk),
    .rst_n(1'b1),
    .load(!rst_n),
    .d(7'd3 * k_effective + 7'd2),
    .value(last),
    .upset(last_upset)
  );

  config_keep #(
    .WIDTH(7)
  ) u_keep_last_minus_1 (
    .clk(clk),
    .rst_n(1'b1),
    .load(!rst_n),
    .d(7'd3 * k_effective + 7'd1),
    .value(last_minus_1),
    .upset(last_minus_1_upset)
  );

  config_keep #(
    .WIDTH(7)
  ) u_keep_last_minus_2 (
    .clk(clk),
    .rst_n(1'b1),
    .load(!rst_n),
    .d(7'd3 * k_effective),
    .value(last_minus_2),
    .upset(last_minus_2_upset)
  );

  assign config_upset = k_upset || last_upset || last_minus_1_upset || last_minus_2_upset;

  sync_bit u_sysref_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(sysref),
    .q(sysref_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sysref_previous <= 1'b0;
    end else begin
      sysref_previous <= sysref_sync;
    end
  end

  assign sysref_edge = sysref_sync && !sysref_previous;

  // the edge is taken as count 0, and one cycle either side is tolerated
  assign in_tolerance = (count == 7'd0) || (count == 7'd1) || (count == last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
      aligned <= 1'b0;
    end else if (sysref_edge && armed) begin
      armed <= arm;
      aligned <= 1'b1;
    end else if (arm) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= 1'b0;
      realigned <= 1'b0;
    end else begin
      phase_error <= sysref_edge && !armed && !in_tolerance;
      realigned <= sysref_edge && armed && !in_tolerance;
    end
  end

  // multiframe counter
  // An armed edge inside the tolerance leaves the count alone, since moving it by one cycle would drop or
  // repeat a character slot without a realignment.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      phase <= '0;
    end else if (sysref_edge && armed && !in_tolerance) begin
      count <= 7'd1;
      phase <= 2'd1;
    end else begin
      count <= (count == last) ? 7'd0 : count + 7'd1;
      phase <= (count == last || phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // strobes, each high in the count given
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_boundary <= 1'b0;
      boundary <= 1'b0;
      boundary_slot <= 1'b0;
      entry_first <= 1'b0;
      entry_first_copy <= 1'b0;
      entry_first_second_copy <= 1'b0;
    end else begin
      pre_boundary <= (count == last_minus_2);
      boundary <= (count == last_minus_1);
      boundary_slot <= (count == 7'd1);
      entry_first <= (count == 7'd2);
      entry_first_copy <= (count == 7'd2);
      entry_first_second_copy <= (count == 7'd2);
    end
  end

  // The three strobes sample the same compare, so they differ only after an upset. Each register that
  // takes them votes them with its own voter.
  assign entry_first_strobes = {entry_first_second_copy, entry_first_copy, entry_first};
  assign entry_first_upset = (entry_first != entry_first_copy) || (entry_first != entry_first_second_copy);

endmodule
