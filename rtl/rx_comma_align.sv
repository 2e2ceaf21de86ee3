module rx_comma_align (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       search,
  input  logic       group_valid,
  input  logic [9:0] group,
  output logic       aligned_valid,
  output logic [9:0] aligned
);

  logic [9:0]  previous;
  logic [19:0] joined;
  logic [19:0] window;
  logic        window_valid;
  logic [9:0]  hits;
  logic [3:0]  offset;
  logic [3:0]  offset_next;
  logic        locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= 10'd0;
    end else if (group_valid) begin
      previous <= group;
    end
  end

  assign joined = {group, previous};

  // comma search over all ten offsets, bit a first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 20'd0;
      window_valid <= 1'b0;
      hits <= 10'd0;
    end else begin
      window_valid <= group_valid;
      if (group_valid) begin
        window <= joined;
        for (int i = 0; i < 10; i++) begin
          hits[i] <= joined[i +: 7] == 7'h7C || joined[i +: 7] == 7'h03;
        end
      end
    end
  end

  always_comb begin
    offset_next = offset;
    for (int i = 9; i >= 0; i--) begin
      if (hits[i]) begin
        offset_next = 4'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 4'd0;
      locked <= 1'b0;
    end else if (window_valid && search && hits != 10'd0) begin
      offset <= offset_next;
      locked <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      aligned <= 10'd0;
    end else begin
      aligned_valid <= window_valid && (locked || (search && hits != 10'd0));
      if (window_valid && search && hits != 10'd0) begin
        aligned <= 10'(window >> offset_next);
      end else if (window_valid) begin
        aligned <= 10'(window >> offset);
      end
    end
  end

endmodule
