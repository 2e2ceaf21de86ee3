module enc_8b10b (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [7:0] data,
  input  logic       control,
  output logic [9:0] code
);

  // code bit 0 is line bit a and leaves first

  logic       disparity;
  logic [4:0] low_bits;
  logic [2:0] high_bits;
  logic       k28;
  logic       k_other;
  logic [5:0] six_negative;
  logic       six_flip;
  logic       six_unbalanced;
  logic       disparity_mid;
  logic [5:0] six_code;
  logic [3:0] four_negative;
  logic       four_flip;
  logic       four_unbalanced;
  logic       alternate_seven;
  logic [3:0] four_code;
  logic       disparity_next;

  assign low_bits = data[4:0];
  assign high_bits = data[7:5];
  assign k28 = control && (low_bits == 5'd28);
  assign k_other = control && (high_bits == 3'd7) && !k28;

  // 5b/6b, abcdei, running disparity negative
  always_comb begin
    six_unbalanced = 1'b0;
    six_flip = 1'b0;
    case (low_bits)
      5'd0: six_negative = 6'b100111;
      5'd1: six_negative = 6'b011101;
      5'd2: six_negative = 6'b101101;
      5'd3: six_negative = 6'b110001;
      5'd4: six_negative = 6'b110101;
      5'd5: six_negative = 6'b101001;
      5'd6: six_negative = 6'b011001;
      5'd7: six_negative = 6'b111000;
      5'd8: six_negative = 6'b111001;
      5'd9: six_negative = 6'b100101;
      5'd10: six_negative = 6'b010101;
      5'd11: six_negative = 6'b110100;
      5'd12: six_negative = 6'b001101;
      5'd13: six_negative = 6'b101100;
      5'd14: six_negative = 6'b011100;
      5'd15: six_negative = 6'b010111;
      5'd16: six_negative = 6'b011011;
      5'd17: six_negative = 6'b100011;
      5'd18: six_negative = 6'b010011;
      5'd19: six_negative = 6'b110010;
      5'd20: six_negative = 6'b001011;
      5'd21: six_negative = 6'b101010;
      5'd22: six_negative = 6'b011010;
      5'd23: six_negative = 6'b111010;
      5'd24: six_negative = 6'b110011;
      5'd25: six_negative = 6'b100110;
      5'd26: six_negative = 6'b010110;
      5'd27: six_negative = 6'b110110;
      5'd28: six_negative = 6'b001110;
      5'd29: six_negative = 6'b101110;
      5'd30: six_negative = 6'b011110;
      default: six_negative = 6'b101011;
    endcase
    if (k28) begin
      six_negative = 6'b001111;
    end
    case (low_bits)
      5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23, 5'd24, 5'd27, 5'd29, 5'd30, 5'd31: six_unbalanced = 1'b1;
      default: six_unbalanced = 1'b0;
    endcase
    if (k28) begin
      six_unbalanced = 1'b1;
    end
    six_flip = six_unbalanced || (low_bits == 5'd7 && !k28);
  end

  assign six_code = (disparity && six_flip) ? ~six_negative : six_negative;
  assign disparity_mid = disparity ^ six_unbalanced;

  // A7 avoids a run of five across the sub-block boundary
  assign alternate_seven = k_other
                        || (!disparity_mid && (low_bits == 5'd17 || low_bits == 5'd18 || low_bits == 5'd20))
                        || (disparity_mid && (low_bits == 5'd11 || low_bits == 5'd13 || low_bits == 5'd14));

  // 3b/4b, fghj, running disparity negative
  always_comb begin
    if (control && (k28 || k_other)) begin
      case (high_bits)
        3'd0: four_negative = 4'b1011;
        3'd1: four_negative = 4'b0110;
        3'd2: four_negative = 4'b1010;
        3'd3: four_negative = 4'b1100;
        3'd4: four_negative = 4'b1101;
        3'd5: four_negative = 4'b0101;
        3'd6: four_negative = 4'b1001;
        default: four_negative = 4'b0111;
      endcase
      four_flip = 1'b1;
    end else begin
      case (high_bits)
        3'd0: four_negative = 4'b1011;
        3'd1: four_negative = 4'b1001;
        3'd2: four_negative = 4'b0101;
        3'd3: four_negative = 4'b1100;
        3'd4: four_negative = 4'b1101;
        3'd5: four_negative = 4'b1010;
        3'd6: four_negative = 4'b0110;
        default: four_negative = alternate_seven ? 4'b0111 : 4'b1110;
      endcase
      four_flip = (high_bits == 3'd0) || (high_bits == 3'd3) || (high_bits == 3'd4) || (high_bits == 3'd7);
    end
    four_unbalanced = (high_bits == 3'd0) || (high_bits == 3'd4) || (high_bits == 3'd7);
  end

  assign four_code = (disparity_mid && four_flip) ? ~four_negative : four_negative;
  assign disparity_next = disparity_mid ^ four_unbalanced;

  // table order is msb first (a or f), the line order is lsb first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= 10'd0;
      disparity <= 1'b0;
    end else if (enable) begin
      code <= {four_code[0], four_code[1], four_code[2], four_code[3],
               six_code[0], six_code[1], six_code[2], six_code[3], six_code[4], six_code[5]};
      disparity <= disparity_next;
    end
  end

endmodule
