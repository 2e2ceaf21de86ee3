module delay_cell #(
  parameter int GRADE = 3
) (
  input  logic d,
  output logic q
);

  // the kit's delay cells sg13g2_dlygate4sd1_1, sd2_1 and sd3_1, shortest first
  if (GRADE == 1) begin : g_sd1
    (* keep *)
    sg13g2_dlygate4sd1_1 u_cell (
      .A(d),
      .X(q)
    );
  end else if (GRADE == 2) begin : g_sd2
    (* keep *)
    sg13g2_dlygate4sd2_1 u_cell (
      .A(d),
      .X(q)
    );
  end else begin : g_sd3
    (* keep *)
    sg13g2_dlygate4sd3_1 u_cell (
      .A(d),
      .X(q)
    );
  end

endmodule
