module survivor_proof_tx_gearbox_held (
  input logic       clk,
  input logic       pad_rst_n,
  input logic       tester_rst_n,
  input logic       test_mode,
  input logic       encode_enable,
  input logic [7:0] octet,
  input logic       control,
  input logic [2:0] phase
);

  // reset of the transmit domain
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

  // The encoder of the lane feeds both gearboxes. It shares their reset, so
  // its code is zero at every edge that the reset spans. The phase is left
  // free.
  logic [9:0] code;

  enc_8b10b u_encoder (
    .clk(clk),
    .rst_n(rst_n),
    .enable(encode_enable),
    .data(octet),
    .control(control),
    .code(code)
  );

  logic [7:0] design_word;
  logic [7:0] mutant_word;

  tx_gearbox u_design (
    .clk(clk),
    .rst_n(rst_n),
    .phase(phase),
    .code(code),
    .word(design_word)
  );

  tx_gearbox_mutant #(
    .HELD_UNRESET(1'b1)
  ) u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .phase(phase),
    .code(code),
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
  always_comb begin
    assert (mutant_word == design_word);
  end

`ifndef SURVIVOR_OUTPUTS_ONLY
  // invariants for the induction
  always_comb begin
    assert (first || !second);
    if (!rst_n) begin
      assert (code == 10'd0);
      assert (u_design.held == 8'd0);
    end else begin
      assert (u_mutant.held == u_design.held);
    end
  end
`endif

endmodule
