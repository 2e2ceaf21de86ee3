module tx_lane
  import granite_pkg::*;
#(
  parameter int CHAIN_CELLS = 6,
  parameter int CHAIN_TRIM = 0,
  parameter int RISE_CELLS = 1,
  parameter int RISE_TRIM = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [ENTRY_BITS-1:0] entry,
  input  logic                  character_valid,
  input  logic                  ilas_phase,
  input  logic                  data_phase,
  input  logic [1:0]            ilas_multiframe,
  input  logic [4:0]            frame,
  input  logic                  last_frame,
  input  logic [4:0]            k_minus_1,
  input  logic [7:0]            did,
  input  logic                  encode_enable,
  input  logic [2:0]            gearbox_phase,
  input  logic                  test_mode,
  input  logic                  scan_out,
  output logic [3:0]            data_out
);

  // entry of the character that the link controller is stepping on
  logic [ENTRY_BITS-1:0] entry_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_held <= '0;
    end else begin
      entry_held <= entry;
    end
  end

  // ILAS and data characters
  logic [7:0] ilas_octet;
  logic       ilas_control;
  logic [7:0] data_octet;
  logic       data_control;

  tx_ilas_gen u_ilas_gen (
    .clk(clk),
    .rst_n(rst_n),
    .enable(character_valid),
    .multiframe(ilas_multiframe),
    .frame(frame),
    .last_frame(last_frame),
    .k_minus_1(k_minus_1),
    .did(did),
    .lid(entry_held[ENTRY_LID +: 2]),
    .octet(ilas_octet),
    .control(ilas_control)
  );

  tx_align_insert u_align_insert (
    .clk(clk),
    .rst_n(rst_n),
    .enable(character_valid),
    .data_phase(data_phase),
    .last_frame(last_frame),
    .data(entry_held[7:0]),
    .octet(data_octet),
    .control(data_control)
  );

  // character select, in step with the two generators
  logic send_ilas;
  logic send_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_ilas <= 1'b0;
      send_data <= 1'b0;
    end else if (character_valid) begin
      send_ilas <= ilas_phase && !entry_held[ENTRY_IDLE];
      send_data <= data_phase && !entry_held[ENTRY_IDLE];
    end
  end

  logic [7:0] octet;
  logic       control;

  always_comb begin
    if (send_ilas) begin
      octet = ilas_octet;
      control = ilas_control;
    end else if (send_data) begin
      octet = data_octet;
      control = data_control;
    end else begin
      octet = K28_5;
      control = 1'b1;
    end
  end

  // encode, pack, send
  logic [9:0] code;
  logic [7:0] word;

  enc_8b10b u_encoder (
    .clk(clk),
    .rst_n(rst_n),
    .enable(encode_enable),
    .data(octet),
    .control(control),
    .code(code)
  );

  tx_gearbox u_gearbox (
    .clk(clk),
    .rst_n(rst_n),
    .phase(gearbox_phase),
    .code(code),
    .word(word)
  );

  tx_ddr_out #(
    .WIDTH(4),
    .CHAIN_CELLS(CHAIN_CELLS),
    .CHAIN_TRIM(CHAIN_TRIM),
    .RISE_CELLS(RISE_CELLS),
    .RISE_TRIM(RISE_TRIM)
  ) u_ddr_out (
    .clk(clk),
    .rst_n(rst_n),
    .rise(word[3:0]),
    .fall(word[7:4]),
    .test_mode(test_mode),
    .test_in({3'b000, scan_out}),
    .data_out(data_out)
  );

endmodule
