module tx_align_insert
  import granite_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       data_phase,
  input  logic       last_frame,
  input  logic [7:0] data,
  output logic [7:0] octet,
  output logic       control
);

  // one octet per frame, so every octet closes its frame
  logic [7:0] previous;
  logic       previous_valid;
  logic       repeated;

  assign repeated = previous_valid && (data == previous);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= 8'd0;
      previous_valid <= 1'b0;
      octet <= 8'd0;
      control <= 1'b0;
    end else if (enable) begin
      previous <= data;
      previous_valid <= data_phase;
      // control still holds the previous frame, so /F/ never follows /A/ or /F/
      if (repeated && last_frame) begin
        octet <= K28_3;
        control <= 1'b1;
      end else if (repeated && !control) begin
        octet <= K28_7;
        control <= 1'b1;
      end else begin
        octet <= data;
        control <= 1'b0;
      end
    end
  end

endmodule
