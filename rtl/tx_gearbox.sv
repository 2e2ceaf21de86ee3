module tx_gearbox (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] phase,
  input  logic [9:0] code,
  output logic [7:0] word
);

  // phases 0 to 3 load a code group above 2 x phase held bits, and phase 4
  // sends the eight bits left over
  logic [7:0]  held;
  logic [15:0] merged;

  always_comb begin
    case (phase)
      3'd0: merged = {6'd0, code};
      3'd1: merged = {4'd0, code, held[1:0]};
      3'd2: merged = {2'd0, code, held[3:0]};
      3'd3: merged = {code, held[5:0]};
      default: merged = {8'd0, held};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 8'd0;
      word <= 8'd0;
    end else begin
      held <= merged[15:8];
      word <= merged[7:0];
    end
  end

endmodule
