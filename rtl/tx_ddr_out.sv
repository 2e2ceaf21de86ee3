module tx_ddr_out #(
  parameter int WIDTH = 4,
  parameter int CHAIN_CELLS = 6,
  parameter int CHAIN_TRIM = 0,
  parameter int RISE_CELLS = 1,
  parameter int RISE_TRIM = 2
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

  // The pin is rise_state xor fall_state. rise_state changes only on the
  // rising edge and fall_state only on the falling edge, so the output never
  // sees both change together, and it moves through the registers' clock to
  // output arcs rather than with the clock itself.
  logic [WIDTH-1:0] rise_state;
  logic [WIDTH-1:0] fall_state;
  logic [WIDTH-1:0] fall_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_hold <= '0;
    end else begin
      fall_hold <= fall;
    end
  end

  // The cleared rise_state reaches the xor only after the extra lag, so
  // fall_state takes the reset through a like lag, and both registers of a
  // bit take it from a cell of their own rather than from the reset tree.
  // A low pin then stays low as the reset asserts. The reset lag's trim is a
  // grade shorter, because its cells drive a reset pin and fall_state clears
  // more slowly than rise_state.
  localparam int RESET_TRIM = RISE_TRIM > 1 ? RISE_TRIM - 1 : RISE_TRIM;

  for (genvar i = 0; i < WIDTH; i++) begin : g_reset
    logic split_rst_n;
    logic lag_rst_n;

    delay_cell #(
      .GRADE(1)
    ) u_split (
      .d(rst_n),
      .q(split_rst_n)
    );

    delay_line #(
      .CELLS(RISE_CELLS),
      .TRIM_GRADE(RESET_TRIM)
    ) u_fall_lag (
      .d(split_rst_n),
      .q(lag_rst_n)
    );

    always_ff @(posedge clk or negedge split_rst_n) begin
      if (!split_rst_n) begin
        rise_state[i] <= 1'b0;
      end else begin
        rise_state[i] <= rise[i] ^ fall_state[i];
      end
    end

    always_ff @(posedge clk_n or negedge lag_rst_n) begin
      if (!lag_rst_n) begin
        fall_state[i] <= 1'b0;
      end else begin
        fall_state[i] <= fall_hold[i] ^ rise_state[i];
      end
    end
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic rise_late;
    logic nibble;
    logic chain_out;

    // extra lag for the nibble of the rising edge, whose hold meets the pad's slower rise
    delay_line #(
      .CELLS(RISE_CELLS),
      .TRIM_GRADE(RISE_TRIM)
    ) u_rise_lag (
      .d(rise_state[i]),
      .q(rise_late)
    );

    ddr_xor u_xor (
      .a(rise_late),
      .b(fall_state[i]),
      .y(nibble)
    );

    delay_line #(
      .CELLS(CHAIN_CELLS),
      .TRIM_GRADE(CHAIN_TRIM)
    ) u_lag (
      .d(nibble),
      .q(chain_out)
    );

    // Every bit ends in a test mux, the scan outputs as well as the rest, so that all pads see the same path.
    test_mux u_test_mux (
      .func_in(chain_out),
      .test_in(test_in[i]),
      .test_mode(test_mode),
      .y(data_out[i])
    );
  end

endmodule
