module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // scan controls every reset straight from the pad
  test_mux u_bypass (
    .func_in(second),
    .test_in(rst_n),
    .test_mode(test_mode),
    .y(rst_sync_n)
  );

endmodule
