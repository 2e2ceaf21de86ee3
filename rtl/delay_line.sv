module delay_line #(
  parameter int CELLS = 0,
  parameter int TRIM_GRADE = 0
) (
  input  logic d,
  output logic q
);

  localparam int STAGES = CELLS + (TRIM_GRADE > 0 ? 1 : 0);

  logic chain [STAGES+1];

  assign chain[0] = d;

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    delay_cell #(
      .GRADE(3)
    ) u_delay (
      .d(chain[i]),
      .q(chain[i+1])
    );
  end

  if (TRIM_GRADE > 0) begin : g_trim
    delay_cell #(
      .GRADE(TRIM_GRADE)
    ) u_delay (
      .d(chain[CELLS]),
      .q(chain[STAGES])
    );
  end

  assign q = chain[STAGES];

endmodule
