module rx_cgs
  import granite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  k_minus_1,
  input  logic        restart,
  input  logic        char_valid,
  input  logic [7:0]  octet,
  input  logic        control,
  input  logic        disp_error,
  input  logic        nit_error,
  output logic        search,
  output logic        cgs_done,
  output logic        ilas_started,
  output logic        stored_valid,
  output logic        stored_first,
  output logic [11:0] stored_char
);

  typedef enum logic [1:0] {
    SYNC_SEARCH,
    SYNC_WAIT,
    SYNC_LINK
  } sync_state_t;

  sync_state_t state;
  logic        restart_seen;
  logic        restart_rise;
  logic [1:0]  comma_run;
  logic        is_comma;
  logic        is_error;
  logic        is_align;
  logic        is_multiframe_end;
  logic [4:0]  frame_last;
  logic [4:0]  frame;
  logic [1:0]  multiframe;
  logic        in_ilas;
  logic [7:0]  last_octet;

  assign restart_rise = restart && !restart_seen;
  assign is_error = disp_error || nit_error;
  assign is_comma = control && octet == K28_5 && !is_error;
  assign is_align = control && (octet == K28_3 || octet == K28_7);
  assign is_multiframe_end = control && octet == K28_3 && !is_error;

  // values of K - 1 below 16 act as 16
  assign frame_last = k_minus_1[4] ? k_minus_1 : 5'd16;

  // cgs_done crosses to the core, so it is a flop set and cleared with the state, not decoded from it
  assign search = state == SYNC_SEARCH;
  assign ilas_started = state == SYNC_LINK;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_seen <= 1'b0;
    end else begin
      restart_seen <= restart;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SYNC_SEARCH;
      cgs_done <= 1'b0;
      comma_run <= 2'd0;
      frame <= 5'd0;
      multiframe <= 2'd0;
      in_ilas <= 1'b0;
      last_octet <= 8'd0;
      stored_valid <= 1'b0;
      stored_first <= 1'b0;
      stored_char <= 12'd0;
    end else begin
      stored_valid <= 1'b0;
      stored_first <= 1'b0;
      if (restart_rise || (restart && state == SYNC_LINK)) begin
        state <= SYNC_SEARCH;
        cgs_done <= 1'b0;
        comma_run <= 2'd0;
      end else if (char_valid) begin
        case (state)

          // four K28.5 in a row give code group sync
          SYNC_SEARCH: begin
            if (!is_comma) begin
              comma_run <= 2'd0;
            end else if (comma_run == 2'd3) begin
              state <= SYNC_WAIT;
              cgs_done <= 1'b1;
              comma_run <= 2'd0;
            end else begin
              comma_run <= comma_run + 2'd1;
            end
          end

          // The first other character starts the ILAS, an errored one too. While the restart is still
          // pending no ILAS can start, and an error sends the lane back to search.
          SYNC_WAIT: begin
            if (is_error && restart) begin
              state <= SYNC_SEARCH;
              cgs_done <= 1'b0;
            end else if (!is_comma && !restart) begin
              state <= SYNC_LINK;
              frame <= 5'd1;
              multiframe <= 2'd0;
              in_ilas <= 1'b1;
              comma_run <= 2'd0;
              last_octet <= octet;
              stored_valid <= 1'b1;
              stored_first <= 1'b1;
              stored_char <= {1'b1, 1'b1, is_error, control, octet};
            end
          end

          default: begin
            if (is_comma && comma_run == 2'd3) begin
              state <= SYNC_WAIT;
              comma_run <= 2'd0;
            end else begin
              comma_run <= is_comma ? comma_run + 2'd1 : 2'd0;

              // an /A/ in the data phase ends a multiframe wherever the count stands, so a slipped lane
              // moves its multiframe start off the LMFC boundary, where the core sees it
              if (frame == frame_last || (!in_ilas && is_multiframe_end)) begin
                frame <= 5'd0;
                multiframe <= multiframe + 2'd1;
                if (multiframe == 2'd3) begin
                  in_ilas <= 1'b0;
                end
              end else begin
                frame <= frame + 5'd1;
              end
              stored_valid <= 1'b1;

              // data phase: /A/ and /F/ stand for the last octet of the previous frame
              if (!in_ilas && is_align) begin
                stored_char <= {in_ilas, frame == 5'd0, is_error, 1'b0, last_octet};
              end else begin
                last_octet <= octet;
                stored_char <= {in_ilas, frame == 5'd0, is_error, control, octet};
              end
            end
          end

        endcase
      end
    end
  end

endmodule
