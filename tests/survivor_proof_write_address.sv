module survivor_proof_write_address
  import granite_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        linked,
  input logic        char_valid,
  input logic        char_first,
  input logic [11:0] char_fields
);

  logic                           design_write_enable;
  logic [BUFFER_ADDRESS_BITS-1:0] design_write_address;
  logic [31:0]                    design_write_data;
  logic [POINTER_BITS-1:0]        design_write_pointer_gray;
  logic [BUFFER_ADDRESS_BITS-1:0] design_ilas_start_address;
  logic                           design_ilas_started;
  logic                           mutant_write_enable;
  logic [BUFFER_ADDRESS_BITS-1:0] mutant_write_address;
  logic [31:0]                    mutant_write_data;
  logic [POINTER_BITS-1:0]        mutant_write_pointer_gray;
  logic [BUFFER_ADDRESS_BITS-1:0] mutant_ilas_start_address;
  logic                           mutant_ilas_started;

  rx_buffer_write u_design (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .linked(linked),
    .char_valid(char_valid),
    .char_first(char_first),
    .char_fields(char_fields),
    .write_enable(design_write_enable),
    .write_address(design_write_address),
    .write_data(design_write_data),
    .write_pointer_gray(design_write_pointer_gray),
    .ilas_start_address(design_ilas_start_address),
    .ilas_started(design_ilas_started)
  );

  rx_buffer_write_mutant #(
    .WORD_READY_INVERTED(1'b1)
  ) u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .linked(linked),
    .char_valid(char_valid),
    .char_first(char_first),
    .char_fields(char_fields),
    .write_enable(mutant_write_enable),
    .write_address(mutant_write_address),
    .write_data(mutant_write_data),
    .write_pointer_gray(mutant_write_pointer_gray),
    .ilas_start_address(mutant_ilas_start_address),
    .ilas_started(mutant_ilas_started)
  );

  // reset
  // The reset is low until the first clock edge and free after it. The
  // clock and the other inputs are free at every step of the proof, which
  // also covers inputs that change between clock edges.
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
    assert (mutant_write_enable == design_write_enable);
    assert (mutant_write_data == design_write_data);
    assert (mutant_write_pointer_gray == design_write_pointer_gray);
    assert (mutant_ilas_start_address == design_ilas_start_address);
    assert (mutant_ilas_started == design_ilas_started);
    if (design_write_enable) begin
      assert (mutant_write_address == design_write_address);
    end
  end

`ifndef SURVIVOR_OUTPUTS_ONLY
  // invariants for the induction
  always_comb begin
    assert (u_mutant.pointer == u_design.pointer);
    assert (u_mutant.half_full == u_design.half_full);
    assert (u_mutant.low_half == u_design.low_half);
    if (design_write_enable) begin
      assert (!u_design.half_full);
      assert (design_write_address == BUFFER_ADDRESS_BITS'(u_design.pointer - 1'b1));
      assert (mutant_write_address == BUFFER_ADDRESS_BITS'(u_design.pointer - 1'b1));
    end else begin
      assert (mutant_write_address == BUFFER_ADDRESS_BITS'(u_design.pointer));
    end
  end
`endif

endmodule
