package jesd_code_pkg;

  localparam byte unsigned K28_0 = 8'h1C;
  localparam byte unsigned K28_3 = 8'h7C;
  localparam byte unsigned K28_4 = 8'h9C;
  localparam byte unsigned K28_5 = 8'hBC;
  localparam byte unsigned K28_7 = 8'hFC;

  typedef struct packed {
    logic [9:0] code;
    logic       rd;
  } coded_t;

  typedef struct packed {
    logic [7:0] octet;
    logic       control;
    logic       disparity_error;
    logic       not_in_table;
    logic       rd;
  } decoded_t;

  // 5b/6b codes as abcdei for a negative running disparity
  function automatic logic [5:0] code6_minus(input int x);
    case (x)
      0: return 6'b100111;  1: return 6'b011101;  2: return 6'b101101;  3: return 6'b110001;
      4: return 6'b110101;  5: return 6'b101001;  6: return 6'b011001;  7: return 6'b111000;
      8: return 6'b111001;  9: return 6'b100101; 10: return 6'b010101; 11: return 6'b110100;
     12: return 6'b001101; 13: return 6'b101100; 14: return 6'b011100; 15: return 6'b010111;
     16: return 6'b011011; 17: return 6'b100011; 18: return 6'b010011; 19: return 6'b110010;
     20: return 6'b001011; 21: return 6'b101010; 22: return 6'b011010; 23: return 6'b111010;
     24: return 6'b110011; 25: return 6'b100110; 26: return 6'b010110; 27: return 6'b110110;
     28: return 6'b001110; 29: return 6'b101110; 30: return 6'b011110; default: return 6'b101011;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) count += int'(value[i]);
    return count;
  endfunction

  // running disparity after one sub-block: unchanged when balanced
  function automatic logic rd_after_block(input logic rd, input logic [5:0] block, input int width);
    int count = ones({4'b0, block}, width);
    if (2 * count > width) return 1'b1;
    if (2 * count < width) return 1'b0;
    return rd;
  endfunction

  function automatic logic rd_after(input logic rd, input logic [9:0] code);
    logic middle = rd_after_block(rd, code[9:4], 6);
    return rd_after_block(middle, {2'b0, code[3:0]}, 4);
  endfunction

  // rd is 1 for a positive running disparity, and code[9] is bit a, sent first
  function automatic coded_t encode(input logic [7:0] octet, input logic control, input logic rd);
    int x = octet[4:0];
    int y = octet[7:5];
    logic [5:0] six;
    logic [3:0] four;
    logic middle;
    coded_t result;

    if (control && x == 28) six = 6'b001111;
    else six = code6_minus(x);
    if (rd && (ones({4'b0, six}, 6) != 3 || six == 6'b111000)) six = ~six;
    middle = rd_after_block(rd, six, 6);

    if (control) begin
      case (y)
        0: four = 4'b1011; 1: four = 4'b0110; 2: four = 4'b1010; 3: four = 4'b1100;
        4: four = 4'b1101; 5: four = 4'b0101; 6: four = 4'b1001; default: four = 4'b0111;
      endcase
    end else begin
      case (y)
        0: four = 4'b1011; 1: four = 4'b1001; 2: four = 4'b0101; 3: four = 4'b1100;
        4: four = 4'b1101; 5: four = 4'b1010; 6: four = 4'b0110;
        default: begin
          if ((!middle && (x == 17 || x == 18 || x == 20)) || (middle && (x == 11 || x == 13 || x == 14)))
            four = 4'b0111;
          else
            four = 4'b1110;
        end
      endcase
    end
    if (middle && (control || ones({6'b0, four}, 4) != 2 || four == 4'b1100)) four = ~four;

    result.code = {six, four};
    result.rd = rd_after(rd, result.code);
    return result;
  endfunction

  // decode tables by code group, with bit 0 valid at rd- and bit 1 valid at rd+
  logic [1:0] table_valid [1024];
  logic [8:0] table_value [1024];
  bit table_ready = 0;

  function automatic void build_tables();
    coded_t coded;
    for (int i = 0; i < 1024; i++) begin
      table_valid[i] = 2'b00;
      table_value[i] = 9'h000;
    end
    for (int value = 0; value < 256 + 256; value++) begin
      logic control = value >= 256;
      logic [7:0] octet = value[7:0];
      if (control && !(octet[4:0] == 28 || octet inside {8'hF7, 8'hFB, 8'hFD, 8'hFE})) continue;
      for (int rd = 0; rd < 2; rd++) begin
        coded = encode(octet, control, rd[0]);
        table_valid[coded.code][rd] = 1'b1;
        table_value[coded.code] = {control, octet};
      end
    end
    table_ready = 1;
  endfunction

  function automatic decoded_t decode(input logic [9:0] code, input logic rd);
    decoded_t result;
    if (!table_ready) build_tables();
    result.octet = table_value[code][7:0];
    result.control = table_value[code][8];
    result.not_in_table = table_valid[code] == 2'b00;
    result.disparity_error = !result.not_in_table && !table_valid[code][rd];
    result.rd = rd_after(rd, code);
    return result;
  endfunction

  function automatic bit is_comma(input logic [6:0] first_seven);
    return first_seven == 7'b0011111 || first_seven == 7'b1100000;
  endfunction

endpackage
