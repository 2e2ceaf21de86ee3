module pad_out #(
  parameter int DRIVE_MA = 4
) (
  output logic pad,
  input  logic core
);

  /* verilator lint_off PINMISSING */ // supply pins are joined by the layout's global connections

  if (DRIVE_MA == 30) begin : g_30ma
    sg13g2_IOPadOut30mA u_cell (
      .pad(pad),
      .c2p(core)
    );
  end else if (DRIVE_MA == 16) begin : g_16ma
    sg13g2_IOPadOut16mA u_cell (
      .pad(pad),
      .c2p(core)
    );
  end else begin : g_4ma
    sg13g2_IOPadOut4mA u_cell (
      .pad(pad),
      .c2p(core)
    );
  end

  /* verilator lint_on PINMISSING */

endmodule
