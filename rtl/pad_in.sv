module pad_in (
  input  logic pad,
  output logic core
);

  /* verilator lint_off PINMISSING */ // supply pins are joined by the layout's global connections

  sg13g2_IOPadIn u_cell (
    .pad(pad),
    .p2c(core)
  );

  /* verilator lint_on PINMISSING */

endmodule
