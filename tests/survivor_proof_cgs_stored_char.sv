module survivor_proof_cgs_stored_char (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] k_minus_1,
  input logic       restart,
  input logic       char_valid,
  input logic [7:0] octet,
  input logic       control,
  input logic       disp_error,
  input logic       nit_error
);

  logic        design_search;
  logic        design_cgs_done;
  logic        design_ilas_started;
  logic        design_stored_valid;
  logic        design_stored_first;
  logic [11:0] design_stored_char;
  logic        mutant_search;
  logic        mutant_cgs_done;
  logic        mutant_ilas_started;
  logic        mutant_stored_valid;
  logic        mutant_stored_first;
  logic [11:0] mutant_stored_char;

  rx_cgs u_design (
    .clk(clk),
    .rst_n(rst_n),
    .k_minus_1(k_minus_1),
    .restart(restart),
    .char_valid(char_valid),
    .octet(octet),
    .control(control),
    .disp_error(disp_error),
    .nit_error(nit_error),
    .search(design_search),
    .cgs_done(design_cgs_done),
    .ilas_started(design_ilas_started),
    .stored_valid(design_stored_valid),
    .stored_first(design_stored_first),
    .stored_char(design_stored_char)
  );

  rx_cgs_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .k_minus_1(k_minus_1),
    .restart(restart),
    .char_valid(char_valid),
    .octet(octet),
    .control(control),
    .disp_error(disp_error),
    .nit_error(nit_error),
    .search(mutant_search),
    .cgs_done(mutant_cgs_done),
    .ilas_started(mutant_ilas_started),
    .stored_valid(mutant_stored_valid),
    .stored_first(mutant_stored_first),
    .stored_char(mutant_stored_char)
  );

  // reset
  // The lane's reset is low until the first clock edge, and the reset and
  // the other inputs are free after it.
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
  // rx_buffer_write, the only reader of stored_char, takes it only with
  // stored_valid, as its character and low half.
  always_comb begin
    assert (mutant_search == design_search);
    assert (mutant_cgs_done == design_cgs_done);
    assert (mutant_ilas_started == design_ilas_started);
    assert (mutant_stored_valid == design_stored_valid);
    assert (mutant_stored_first == design_stored_first);
    if (design_stored_valid) begin
      assert (mutant_stored_char == design_stored_char);
    end
  end

`ifndef SURVIVOR_OUTPUTS_ONLY
  // invariants for the induction
  always_comb begin
    assert (u_mutant.restart_seen == u_design.restart_seen);
    assert (u_mutant.state == u_design.state);
    assert (u_mutant.comma_run == u_design.comma_run);
    assert (u_mutant.frame == u_design.frame);
    assert (u_mutant.multiframe == u_design.multiframe);
    assert (u_mutant.in_ilas == u_design.in_ilas);
    assert (u_mutant.last_octet == u_design.last_octet);
  end
`endif

endmodule
