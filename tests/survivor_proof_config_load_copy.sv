module sg13g2_and2_1 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A && B;

endmodule

module sg13g2_or2_1 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A || B;

endmodule

module sg13g2_a21o_1 (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  output logic X
);

  assign X = (A1 && A2) || B1;

endmodule

module survivor_proof_config_load_copy (
  input logic clk,
  input logic rst_n
);

  // config_load of a receive lane, as rx_lane connects it
  logic design_value;
  logic design_upset;
  logic mutant_value;
  logic mutant_upset;

  config_keep #(
    .WIDTH(1),
    .ASYNC_RESET(1'b1),
    .RESET_VALUE(1'b1)
  ) u_design (
    .clk(clk),
    .rst_n(rst_n),
    .load(design_value),
    .d(1'b0),
    .value(design_value),
    .upset(design_upset)
  );

  config_keep_mutant #(
    .WIDTH(1),
    .ASYNC_RESET(1'b1),
    .RESET_VALUE(1'b1),
    .COPY_1_LOAD_STUCK(1'b1)
  ) u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .load(mutant_value),
    .d(1'b0),
    .value(mutant_value),
    .upset(mutant_upset)
  );

  // reset
  // The lane's reset is low until the first clock edge and free after it.
  logic stepped = 1'b0;

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
  end

  always_comb begin
    if (!stepped) begin
      assume (!rst_n);
    end
  end

  // outputs
  always_comb begin
    assert (mutant_value == design_value);
    assert (mutant_upset == design_upset);
  end

`ifndef SURVIVOR_OUTPUTS_ONLY
  // invariants for the induction
  // The load is the value itself and d is 0, so copy_1 takes 0 whenever the
  // design's copy_1 does.
  always_comb begin
    assert (u_mutant.copy_0 == u_design.copy_0);
    assert (u_mutant.copy_1 == u_design.copy_1);
    assert (u_mutant.copy_2 == u_design.copy_2);
  end
`endif

endmodule
