module delay_cell (
  input  logic d,
  output logic q
);

  (* keep *)
  sg13g2_dlygate4sd3_1 u_cell (
    .A(d),
    .X(q)
  );

endmodule
