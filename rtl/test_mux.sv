module test_mux (
  input  logic func_in,
  input  logic test_in,
  input  logic test_mode,
  output logic y
);

  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0(func_in),
    .A1(test_in),
    .S(test_mode),
    .X(y)
  );

endmodule
