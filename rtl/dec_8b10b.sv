module dec_8b10b (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       code_valid,
  input  logic [9:0] code,
  output logic       char_valid,
  output logic [7:0] octet,
  output logic       control,
  output logic       disp_error,
  output logic       nit_error
);

  // code bit 0 is a, the first bit on the line; sub-blocks below are written abcdei and fghj
  function automatic logic [9:0] encode(input logic [7:0] value, input logic is_control, input logic disparity);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    logic       unbalanced;
    logic       four_flip;
    logic       middle;
    logic       special;
    logic       alternate;
    x = value[4:0];
    y = value[7:5];
    special = is_control && x == 5'd28;
    unbalanced = 1'b0;
    case (x)
      5'd0: six = 6'b100111;
      5'd1: six = 6'b011101;
      5'd2: six = 6'b101101;
      5'd3: six = 6'b110001;
      5'd4: six = 6'b110101;
      5'd5: six = 6'b101001;
      5'd6: six = 6'b011001;
      5'd7: six = 6'b111000;
      5'd8: six = 6'b111001;
      5'd9: six = 6'b100101;
      5'd10: six = 6'b010101;
      5'd11: six = 6'b110100;
      5'd12: six = 6'b001101;
      5'd13: six = 6'b101100;
      5'd14: six = 6'b011100;
      5'd15: six = 6'b010111;
      5'd16: six = 6'b011011;
      5'd17: six = 6'b100011;
      5'd18: six = 6'b010011;
      5'd19: six = 6'b110010;
      5'd20: six = 6'b001011;
      5'd21: six = 6'b101010;
      5'd22: six = 6'b011010;
      5'd23: six = 6'b111010;
      5'd24: six = 6'b110011;
      5'd25: six = 6'b100110;
      5'd26: six = 6'b010110;
      5'd27: six = 6'b110110;
      5'd28: six = 6'b001110;
      5'd29: six = 6'b101110;
      5'd30: six = 6'b011110;
      default: six = 6'b101011;
    endcase
    case (x)
      5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23, 5'd24, 5'd27, 5'd29, 5'd30, 5'd31: unbalanced = 1'b1;
      default: unbalanced = 1'b0;
    endcase
    if (special) begin
      six = 6'b001111;
      unbalanced = 1'b1;
    end
    if (disparity && (unbalanced || x == 5'd7)) begin
      six = ~six;
    end
    middle = unbalanced ? !disparity : disparity;

    // alternate 7 avoids a run of five equal bits across the sub-blocks
    alternate = y == 3'd7 && (is_control
                              || (!middle && (x == 5'd17 || x == 5'd18 || x == 5'd20))
                              || (middle && (x == 5'd11 || x == 5'd13 || x == 5'd14)));
    case (y)
      3'd0: four = 4'b1011;
      3'd1: four = 4'b1001;
      3'd2: four = 4'b0101;
      3'd3: four = 4'b1100;
      3'd4: four = 4'b1101;
      3'd5: four = 4'b1010;
      3'd6: four = 4'b0110;
      default: four = alternate ? 4'b0111 : 4'b1110;
    endcase
    four_flip = y == 3'd0 || y == 3'd3 || y == 3'd4 || y == 3'd7;
    if (middle && four_flip) begin
      four = ~four;
    end
    if (special && disparity && !four_flip) begin
      four = ~four;
    end
    return {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  logic [5:0] six;
  logic [3:0] four;
  logic [3:0] four_data;
  logic [4:0] x;
  logic [2:0] y;
  logic       six_valid;
  logic       four_valid;
  logic       is_k28;
  logic       is_control;
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       disparity;
  logic       disparity_middle;
  logic       disparity_next;

  assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};
  assign is_k28 = six == 6'b001111 || six == 6'b110000;
  assign four_data = six == 6'b110000 ? ~four : four;

  // 5b/6b sub-block
  always_comb begin
    six_valid = 1'b1;
    case (six)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001: x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001: x = 5'd5;
      6'b011001: x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101: x = 5'd9;
      6'b010101: x = 5'd10;
      6'b110100: x = 5'd11;
      6'b001101: x = 5'd12;
      6'b101100: x = 5'd13;
      6'b011100: x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011: x = 5'd17;
      6'b010011: x = 5'd18;
      6'b110010: x = 5'd19;
      6'b001011: x = 5'd20;
      6'b101010: x = 5'd21;
      6'b011010: x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110: x = 5'd25;
      6'b010110: x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110, 6'b001111, 6'b110000: x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      6'b101011, 6'b010100: x = 5'd31;
      default: begin
        x = 5'd0;
        six_valid = 1'b0;
      end
    endcase
  end

  // 3b/4b sub-block
  always_comb begin
    four_valid = 1'b1;
    case (four_data)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001: y = 3'd1;
      4'b0101: y = 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010: y = 3'd5;
      4'b0110: y = 3'd6;
      4'b1110, 4'b0001, 4'b0111, 4'b1000: y = 3'd7;
      default: begin
        y = 3'd0;
        four_valid = 1'b0;
      end
    endcase
  end

  assign is_control = is_k28
                   || ((four == 4'b0111 || four == 4'b1000)
                       && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30));

  // running disparity follows the received sub-blocks, so it recovers after an error
  assign six_ones = 3'(code[0]) + 3'(code[1]) + 3'(code[2]) + 3'(code[3]) + 3'(code[4]) + 3'(code[5]);
  assign four_ones = 3'(code[6]) + 3'(code[7]) + 3'(code[8]) + 3'(code[9]);

  always_comb begin
    if (six_ones > 3'd3) begin
      disparity_middle = 1'b1;
    end else if (six_ones < 3'd3) begin
      disparity_middle = 1'b0;
    end else if (six == 6'b000111) begin
      disparity_middle = 1'b1;
    end else if (six == 6'b111000) begin
      disparity_middle = 1'b0;
    end else begin
      disparity_middle = disparity;
    end
    if (four_ones > 3'd2) begin
      disparity_next = 1'b1;
    end else if (four_ones < 3'd2) begin
      disparity_next = 1'b0;
    end else if (four == 4'b0011) begin
      disparity_next = 1'b1;
    end else if (four == 4'b1100) begin
      disparity_next = 1'b0;
    end else begin
      disparity_next = disparity_middle;
    end
  end

  // stage 1: sub-block decode
  logic       decoded_valid;
  logic [9:0] decoded_code;
  logic [7:0] decoded_octet;
  logic       decoded_control;
  logic       decoded_in_table;
  logic       decoded_disparity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity <= 1'b0;
      decoded_valid <= 1'b0;
      decoded_code <= 10'd0;
      decoded_octet <= 8'd0;
      decoded_control <= 1'b0;
      decoded_in_table <= 1'b0;
      decoded_disparity <= 1'b0;
    end else begin
      decoded_valid <= code_valid;
      if (code_valid) begin
        disparity <= disparity_next;
        decoded_code <= code;
        decoded_octet <= {y, x};
        decoded_control <= is_control;
        decoded_in_table <= six_valid && four_valid;
        decoded_disparity <= disparity;
      end
    end
  end

  // stage 2: compare against both encodings of the decoded character
  logic [9:0] expected_same;
  logic [9:0] expected_other;

  assign expected_same = encode(decoded_octet, decoded_control, decoded_disparity);
  assign expected_other = encode(decoded_octet, decoded_control, !decoded_disparity);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      char_valid <= 1'b0;
      octet <= 8'd0;
      control <= 1'b0;
      disp_error <= 1'b0;
      nit_error <= 1'b0;
    end else begin
      char_valid <= decoded_valid;
      if (decoded_valid) begin
        octet <= decoded_octet;
        control <= decoded_control;
        disp_error <= decoded_in_table && decoded_code != expected_same && decoded_code == expected_other;
        nit_error <= !decoded_in_table || (decoded_code != expected_same && decoded_code != expected_other);
      end
    end
  end

endmodule
