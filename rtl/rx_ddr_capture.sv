module rx_ddr_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] nibble,
  output logic [7:0] word
);

  logic       clk_n;
  logic [3:0] delayed;
  logic [3:0] rise_bits;
  logic [3:0] fall_bits;

  // input hold delay ahead of both capture edges
  for (genvar i = 0; i < 4; i++) begin : g_delay
    delay_cell u_delay (
      .d(nibble[i]),
      .q(delayed[i])
    );
  end

  clock_inverter u_clk_inv (
    .clk(clk),
    .clk_n(clk_n)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_bits <= 4'd0;
    end else begin
      rise_bits <= delayed;
    end
  end

  always_ff @(posedge clk_n or negedge rst_n) begin
    if (!rst_n) begin
      fall_bits <= 4'd0;
    end else begin
      fall_bits <= delayed;
    end
  end

  // retime to the rising edge, earliest bit in bit 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 8'd0;
    end else begin
      word <= {fall_bits, rise_bits};
    end
  end

endmodule
