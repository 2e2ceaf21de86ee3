module irq_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] irq_event,
  input  logic [5:0] lane_fail_event,
  input  logic       irq_status_clear,
  input  logic       lane_fail_clear,
  input  logic [7:0] clear_data,
  input  logic [7:0] irq_enable,
  output logic [7:0] irq_status,
  output logic [5:0] lane_fail,
  output logic       irq
);

  // a bit set and cleared in one cycle stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else if (irq_status_clear) begin
      irq_status <= (irq_status & ~clear_data) | irq_event;
    end else begin
      irq_status <= irq_status | irq_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_fail <= '0;
    end else if (lane_fail_clear) begin
      lane_fail <= (lane_fail & ~clear_data[5:0]) | lane_fail_event;
    end else begin
      lane_fail <= lane_fail | lane_fail_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
