module ilas_check
  import granite_pkg::*;
(
  input  logic                 clk,
  input  logic [1:0]           link_rst_n,
  input  logic                 slot_start,
  input  logic                 boundary_slot,
  input  logic [1:0]           released,
  input  logic [1:0]           release_start,
  input  logic [6*9-1:0]       characters,
  input  logic [3:0]           map_a,
  input  logic [3:0]           map_b,
  input  logic [7:0]           did_a,
  input  logic [7:0]           did_b,
  input  logic [4:0]           k_minus_1,
  output logic [5:0]           ilas_status,
  output logic                 mismatch
);

  logic [5:0] lane_error;
  logic [1:0] pair_error;
  logic [5:0] lane_in_map;
  logic [5:0] pair_lane;
  logic [1:0] mismatch_link;

  for (genvar l = 0; l < 2; l++) begin : g_link
    logic [3:0] map;
    logic [7:0] did;
    logic       started;
    logic       checking;
    logic       check;
    logic [2:0] multiframe;
    logic [8:0] taken [3];
    logic [4:0] frame;
    logic       frame_first;
    logic       frame_last;
    logic       frame_q;
    logic       config_frame;
    logic [3:0] config_index;
    logic [3:0] config_index_q;
    logic       config_q;
    logic       check_q;
    logic [8:0] pair_first;
    logic [8:0] pair_second;
    logic       rst_n;

    assign rst_n = link_rst_n[l];
    assign map = (l == 0) ? map_a : map_b;
    assign did = (l == 0) ? did_a : did_b;

    // ILAS position of the character taken at the slot start
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        started <= 1'b0;
        checking <= 1'b0;
        check <= 1'b0;
        multiframe <= '0;
        frame <= '0;
      end else if (!released[l]) begin
        started <= 1'b0;
        checking <= 1'b0;
        check <= 1'b0;
        multiframe <= '0;
        frame <= '0;
      end else begin
        check <= slot_start && (boundary_slot ? (!started || multiframe < 3'd3) : checking);
        if (slot_start) begin
          if (boundary_slot) begin
            started <= 1'b1;
            checking <= !started || (multiframe < 3'd3);
            if (!started) begin
              multiframe <= '0;
            end else if (multiframe != 3'd4) begin
              multiframe <= multiframe + 3'd1;
            end
            frame <= '0;
          end else begin
            frame <= frame + 5'd1;
          end
        end
      end
    end

    assign frame_first = (frame == 5'd0);
    assign frame_last = (frame == k_minus_1);
    assign frame_q = (multiframe == 3'd1) && (frame == 5'd1);
    assign config_frame = (multiframe == 3'd1) && (frame >= 5'd2) && (frame <= 5'd15);
    assign config_index = 4'(frame - 5'd2);

    for (genvar n = 0; n < 3; n++) begin : g_lane
      localparam int LANE = 3 * l + n;
      logic [7:0] octet;
      logic       control;
      logic [7:0] field_sum;
      logic [7:0] checksum;
      logic       error;

      // characters are taken at the slot start and checked in the next cycle
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          taken[n] <= '0;
        end else if (slot_start) begin
          taken[n] <= characters[9*LANE +: 9];
        end
      end

      assign octet = taken[n][7:0];
      assign control = taken[n][CHAR_CONTROL];

      always_comb begin
        error = 1'b0;
        if (frame_first) begin
          error = !(control && octet == K28_0);
        end else if (frame_last) begin
          error = !(control && octet == K28_3);
        end else if (frame_q) begin
          error = !(control && octet == K28_4);
        end else if (config_frame) begin
          case (config_index)
            4'd0: error = (octet != did);
            4'd3: error = (octet[4:0] != 5'd1);
            4'd4: error = (octet != 8'd0);
            4'd5: error = (octet[4:0] != k_minus_1);
            4'd13: error = (octet != checksum);
            default: error = 1'b0;
          endcase
          error = error || control;
        end
      end

      assign lane_error[LANE] = check && error;

      // checksum, the sum of the configuration fields modulo 256
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          field_sum <= '0;
        end else begin
          case (config_index)
            4'd1: field_sum <= {4'd0, octet[7:4]} + {4'd0, octet[3:0]};
            4'd2: field_sum <= {7'd0, octet[6]} + {7'd0, octet[5]} + {3'd0, octet[4:0]};
            4'd3: field_sum <= {7'd0, octet[7]} + {3'd0, octet[4:0]};
            4'd5: field_sum <= {3'd0, octet[4:0]};
            4'd7: field_sum <= {6'd0, octet[7:6]} + {3'd0, octet[4:0]};
            4'd8, 4'd9: field_sum <= {5'd0, octet[7:5]} + {3'd0, octet[4:0]};
            4'd10: field_sum <= {7'd0, octet[7]} + {3'd0, octet[4:0]};
            default: field_sum <= octet;
          endcase
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          checksum <= '0;
        end else if (check && frame_q) begin
          checksum <= '0;
        end else if (check_q && config_q && config_index_q != 4'd13) begin
          checksum <= checksum + field_sum;
        end
      end

      assign lane_in_map[LANE] = (map[1:0] == 2'(n)) || (map[3:2] == 2'(n));
      assign pair_lane[LANE] = pair_error[l] && ((map[1:0] == 2'(n)) || (map[3:2] == 2'(n)));
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        check_q <= 1'b0;
        config_q <= 1'b0;
        config_index_q <= '0;
      end else begin
        check_q <= check;
        config_q <= config_frame;
        config_index_q <= config_index;
      end
    end

    // the configuration of the two lanes must agree, LID and checksum aside
    always_comb begin
      pair_first = '0;
      pair_second = '0;
      for (int n = 0; n < 3; n++) begin
        if (map[1:0] == 2'(n)) begin
          pair_first = taken[n];
        end
        if (map[3:2] == 2'(n)) begin
          pair_second = taken[n];
        end
      end
    end

    assign pair_error[l] = check && config_frame && (map[1:0] != 2'd3) && (map[3:2] != 2'd3)
                           && (config_index != 4'd13)
                           && ((config_index == 4'd2) ? (pair_first[7:5] != pair_second[7:5])
                                                      : (pair_first != pair_second));
  end

  // status per lane, cleared by the link's release
  for (genvar l = 0; l < 2; l++) begin : g_status
    logic [2:0] link_status;
    logic       link_mismatch;
    logic [2:0] link_error;

    assign link_error = (lane_error[3*l +: 3] | pair_lane[3*l +: 3]) & lane_in_map[3*l +: 3];

    always_ff @(posedge clk or negedge link_rst_n[l]) begin
      if (!link_rst_n[l]) begin
        link_status <= '0;
        link_mismatch <= 1'b0;
      end else begin
        link_status <= release_start[l] ? 3'd0 : (link_status | link_error);
        link_mismatch <= |link_error;
      end
    end

    assign ilas_status[3*l +: 3] = link_status;
    assign mismatch_link[l] = link_mismatch;
  end

  assign mismatch = |mismatch_link;

endmodule
