module clock_duty_restorer (
  input  logic clk,
  output logic clk_restored
);

  logic clk_n;

  // The NAND's series pull-down and the NOR's series pull-up make the pair
  // rise later than it falls, which takes back the high time that the input
  // pad's late falling edge adds. The other inputs are tied off, so each gate
  // switches as its Liberty arcs are characterized.
  (* keep *)
  sg13g2_nand4_1 u_cell_nand (
    .A(clk),
    .B(1'b1),
    .C(1'b1),
    .D(1'b1),
    .Y(clk_n)
  );

  (* keep *)
  sg13g2_nor4_2 u_cell_nor (
    .A(clk_n),
    .B(1'b0),
    .C(1'b0),
    .D(1'b0),
    .Y(clk_restored)
  );

endmodule
