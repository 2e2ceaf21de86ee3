module pad_supply #(
  parameter string KIND = "vdd"
) ();

  /* verilator lint_off PINMISSING */ // supply pins are joined by the layout's global connections

  if (KIND == "vss") begin : g_vss
    (* keep *)
    sg13g2_IOPadVss u_cell ();
  end else if (KIND == "iovdd") begin : g_iovdd
    (* keep *)
    sg13g2_IOPadIOVdd u_cell ();
  end else if (KIND == "iovss") begin : g_iovss
    (* keep *)
    sg13g2_IOPadIOVss u_cell ();
  end else begin : g_vdd
    (* keep *)
    sg13g2_IOPadVdd u_cell ();
  end

  /* verilator lint_on PINMISSING */

endmodule
