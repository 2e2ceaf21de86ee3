module rx_gearbox (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] word,
  output logic       group_valid,
  output logic [9:0] group
);

  logic [7:0]  held;
  logic [2:0]  held_pairs;
  logic [15:0] joined;

  always_comb begin
    joined = {8'd0, held};
    case (held_pairs)
      3'd1: joined[9:2] = word;
      3'd2: joined[11:4] = word;
      3'd3: joined[13:6] = word;
      3'd4: joined[15:8] = word;
      default: joined[7:0] = word;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 8'd0;
      held_pairs <= 3'd0;
      group_valid <= 1'b0;
      group <= 10'd0;
    end else if (held_pairs != 3'd0) begin
      held <= {2'd0, joined[15:10]};
      held_pairs <= held_pairs - 3'd1;
      group_valid <= 1'b1;
      group <= joined[9:0];
    end else begin
      held <= joined[7:0];
      held_pairs <= 3'd4;
      group_valid <= 1'b0;
    end
  end

endmodule
