module tx_ilas_gen
  import granite_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [1:0] multiframe,
  input  logic [4:0] frame,
  input  logic       last_frame,
  input  logic [4:0] k_minus_1,
  input  logic [7:0] did,
  input  logic [1:0] lid,
  output logic [7:0] octet,
  output logic       control
);

  // JESD204B link configuration, output link
  localparam logic [7:0] L_MINUS_1 = 8'd3;
  localparam logic [7:0] M_MINUS_1 = 8'd3;
  localparam logic [7:0] N_MINUS_1 = 8'd15;
  localparam logic [7:0] SUBCLASS = 8'd1;
  localparam logic [7:0] VERSION = 8'd1;

  logic [7:0] checksum;
  logic [7:0] parameter_octet;
  logic [7:0] octet_next;
  logic       control_next;

  // sum of the fields, as JESD204B defines FCHK
  assign checksum = did + 8'(lid) + L_MINUS_1 + 8'(k_minus_1) + M_MINUS_1 + N_MINUS_1 + SUBCLASS + N_MINUS_1 + VERSION;

  always_comb begin
    case (frame)
      5'd2: parameter_octet = did;
      5'd3: parameter_octet = 8'h00;
      5'd4: parameter_octet = {3'd0, 3'd0, lid};
      5'd5: parameter_octet = L_MINUS_1;
      5'd6: parameter_octet = 8'h00;
      5'd7: parameter_octet = {3'd0, k_minus_1};
      5'd8: parameter_octet = M_MINUS_1;
      5'd9: parameter_octet = N_MINUS_1;
      5'd10: parameter_octet = {SUBCLASS[2:0], N_MINUS_1[4:0]};
      5'd11: parameter_octet = {VERSION[2:0], 5'd0};
      5'd12: parameter_octet = 8'h00;
      5'd13: parameter_octet = 8'h00;
      5'd14: parameter_octet = 8'h00;
      default: parameter_octet = checksum;
    endcase
  end

  always_comb begin
    octet_next = {3'd0, frame};
    control_next = 1'b0;
    if (frame == 5'd0) begin
      octet_next = K28_0;
      control_next = 1'b1;
    end else if (last_frame) begin
      octet_next = K28_3;
      control_next = 1'b1;
    end else if (multiframe == 2'd1 && frame == 5'd1) begin
      octet_next = K28_4;
      control_next = 1'b1;
    end else if (multiframe == 2'd1 && frame <= 5'd15) begin
      octet_next = parameter_octet;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      octet <= 8'd0;
      control <= 1'b0;
    end else if (enable) begin
      octet <= octet_next;
      control <= control_next;
    end
  end

endmodule
