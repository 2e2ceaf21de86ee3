// The map clock gate is taken as always open. The invariant reads the
// transmit map only through tx_change, which can then take every value
// that the map logic gives it.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
