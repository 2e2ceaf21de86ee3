module vote3 (
  input  logic a,
  input  logic b,
  input  logic c,
  output logic vote
);

  logic both;
  logic either;

  // c(a + b) + ab holds its output while any one input changes, which a
  // mux selected by a difference does not
  (* keep *)
  sg13g2_and2_1 u_cell_and (
    .A(a),
    .B(b),
    .X(both)
  );

  (* keep *)
  sg13g2_or2_1 u_cell_or (
    .A(a),
    .B(b),
    .X(either)
  );

  (* keep *)
  sg13g2_a21o_1 u_cell_vote (
    .A1(c),
    .A2(either),
    .B1(both),
    .X(vote)
  );

endmodule
