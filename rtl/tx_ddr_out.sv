module tx_ddr_out #(
  parameter int WIDTH = 4,
  parameter int DELAY_CELLS = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] rise,
  input  logic [WIDTH-1:0] fall,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] test_in,
  output logic [WIDTH-1:0] data_out
);

  logic clk_n;

  clock_inverter u_clk_inverter (
    .clk(clk),
    .clk_n(clk_n)
  );

  // each register changes only while the mux selects the other one, so the
  // output is free of glitches. The registers are kept where their inputs are
  // constant, because the forwarded clock must take the same path as the data.
  (* keep *) logic [WIDTH-1:0] rise_hold;
  (* keep *) logic [WIDTH-1:0] fall_hold;

  always_ff @(posedge clk_n or negedge rst_n) begin
    if (!rst_n) begin
      rise_hold <= '0;
    end else begin
      rise_hold <= rise;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_hold <= '0;
    end else begin
      fall_hold <= fall;
    end
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic chain [DELAY_CELLS+1];

    // high half of the cycle sends the rising-edge nibble
    clock_mux u_mux (
      .clk_func(fall_hold[i]),
      .clk_test(rise_hold[i]),
      .test_mode(clk),
      .clk(chain[0])
    );

    for (genvar j = 0; j < DELAY_CELLS; j++) begin : g_delay
      delay_cell u_delay (
        .d(chain[j]),
        .q(chain[j+1])
      );
    end

    // Every bit ends in a test mux, the scan outputs as well as the rest, so that all pads see the same path.
    test_mux u_test_mux (
      .func_in(chain[DELAY_CELLS]),
      .test_in(test_in[i]),
      .test_mode(test_mode),
      .y(data_out[i])
    );
  end

endmodule
