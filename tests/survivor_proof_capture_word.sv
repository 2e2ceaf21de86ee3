module sg13g2_inv_2 (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule

module sg13g2_dlygate4sd3_1 (
  input  logic A,
  output logic X
);

  assign X = A;

endmodule

module survivor_proof_capture_word (
  input logic       clk,
  input logic       pad_rst_n,
  input logic       tester_rst_n,
  input logic       test_mode,
  input logic [3:0] nibble
);

  // reset of the receive domain
  // In function mode the source is free and asynchronous and enters the
  // domain's reset synchronizer. In test mode the synchronizer is passed and
  // the tester drives rst_n as data on the clock, so it changes only just
  // after a rising edge and every low pulse spans at least one edge.
  logic tester_q;
  logic source_n;
  logic first;
  logic second;
  logic rst_n;

  always_ff @(posedge clk) begin
    tester_q <= tester_rst_n;
  end

  assign source_n = test_mode ? tester_q : pad_rst_n;

  always_ff @(posedge clk or negedge source_n) begin
    if (!source_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  assign rst_n = test_mode ? source_n : second;

  logic [7:0] design_word;
  logic [7:0] mutant_word;

  rx_ddr_capture u_design (
    .clk(clk),
    .rst_n(rst_n),
    .nibble(nibble),
    .word(design_word)
  );

  rx_ddr_capture_mutant #(
    .WORD_UNRESET(1'b1)
  ) u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .nibble(nibble),
    .word(mutant_word)
  );

  // power-up reset and a fixed mode
  logic stepped = 1'b0;
  logic test_mode_taken;

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
    test_mode_taken <= test_mode;
  end

  always_comb begin
    if (!stepped) begin
      assume (!source_n);
    end else begin
      assume (test_mode == test_mode_taken);
    end
  end

  // outputs
  // While rst_n is low the gearbox, the only reader of word, is held in reset
  // with it, and every release of rst_n comes at a rising edge.
  always_comb begin
    if (rst_n) begin
      assert (mutant_word == design_word);
    end
  end

`ifndef SURVIVOR_OUTPUTS_ONLY
  // invariants for the induction
  always_comb begin
    assert (first || !second);
    assert (u_mutant.rise_bits == u_design.rise_bits);
    assert (u_mutant.fall_bits == u_design.fall_bits);
  end
`endif

endmodule
