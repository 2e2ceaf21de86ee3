module rx_link_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] threshold,
  input  logic [7:0] window,
  input  logic       active,
  input  logic       restart,
  input  logic       char_valid,
  input  logic       disp_error,
  input  logic       nit_error,
  input  logic       count_request,
  output logic       lane_failed,
  output logic [7:0] disp_count,
  output logic [7:0] nit_count,
  output logic       count_ack
);

  logic        restart_seen;
  logic        counting;
  logic        window_end;
  logic [13:0] position;
  logic [7:0]  disp_running;
  logic [7:0]  nit_running;
  logic [7:0]  disp_next;
  logic [7:0]  nit_next;
  logic [7:0]  disp_window;
  logic [7:0]  nit_window;
  logic        request_seen;
  logic        request_new;
  logic        window_clk;
  logic        hold_clk;

  assign counting = active && char_valid;
  assign window_end = counting && position == {window, 6'h3F};
  assign disp_next = disp_running + 8'(disp_error && disp_running != 8'hFF);
  assign nit_next = nit_running + 8'(nit_error && nit_running != 8'hFF);

  // running counts, cleared at each window end and when the link restarts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_seen <= 1'b0;
      position <= 14'd0;
      disp_running <= 8'd0;
      nit_running <= 8'd0;
    end else begin
      restart_seen <= restart;
      if (restart && !restart_seen) begin
        position <= 14'd0;
        disp_running <= 8'd0;
        nit_running <= 8'd0;
      end else if (window_end) begin
        position <= 14'd0;
        disp_running <= 8'd0;
        nit_running <= 8'd0;
      end else if (counting) begin
        position <= position + 14'd1;
        disp_running <= disp_next;
        nit_running <= nit_next;
      end
    end
  end

  // a count equal to the threshold passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_failed <= 1'b0;
    end else if (restart) begin
      lane_failed <= 1'b0;
    end else if (counting && (disp_next > threshold || nit_next > threshold)) begin
      lane_failed <= 1'b1;
    end
  end

  // last full window
  // open in reset, since simulation applies a reset that was low from the start only at a clock edge
  clock_gate u_window_gate (
    .clk(clk),
    .enable(window_end || !rst_n),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_window <= 8'd0;
      nit_window <= 8'd0;
    end else begin
      disp_window <= disp_next;
      nit_window <= nit_next;
    end
  end

  // count request handshake
  sync_bit u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(count_request),
    .q(request_new)
  );

  // open in reset, since simulation applies a reset that was low from the start only at a clock edge
  clock_gate u_hold_gate (
    .clk(clk),
    .enable((request_new != request_seen) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_count <= 8'd0;
      nit_count <= 8'd0;
    end else begin
      disp_count <= disp_window;
      nit_count <= nit_window;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      count_ack <= 1'b0;
    end else begin
      request_seen <= request_new;
      count_ack <= request_seen;
    end
  end

endmodule
