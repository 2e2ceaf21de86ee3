module config_keep #(
  parameter int               WIDTH = 1,
  parameter bit               ASYNC_RESET = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */ // read only with ASYNC_RESET
  input  logic             rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] value,
  output logic             upset
);

  logic [WIDTH-1:0] copy_0;
  logic [WIDTH-1:0] copy_1;
  logic [WIDTH-1:0] copy_2;
  logic [WIDTH-1:0] vote_copy_0;
  logic [WIDTH-1:0] vote_copy_1;
  logic [WIDTH-1:0] vote_copy_2;

  // one voter for each bit of each copy, and the majority that the unit reads
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    vote3 u_vote_copy_0 (
      .a(copy_0[i]),
      .b(copy_1[i]),
      .c(copy_2[i]),
      .vote(vote_copy_0[i])
    );

    vote3 u_vote_copy_1 (
      .a(copy_0[i]),
      .b(copy_1[i]),
      .c(copy_2[i]),
      .vote(vote_copy_1[i])
    );

    vote3 u_vote_copy_2 (
      .a(copy_0[i]),
      .b(copy_1[i]),
      .c(copy_2[i]),
      .vote(vote_copy_2[i])
    );

    vote3 u_majority (
      .a(copy_0[i]),
      .b(copy_1[i]),
      .c(copy_2[i]),
      .vote(value[i])
    );
  end

  if (ASYNC_RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_0 <= RESET_VALUE;
        copy_1 <= RESET_VALUE;
        copy_2 <= RESET_VALUE;
      end else if (load) begin
        copy_0 <= d;
        copy_1 <= d;
        copy_2 <= d;
      end else begin
        copy_0 <= vote_copy_0;
        copy_1 <= vote_copy_1;
        copy_2 <= vote_copy_2;
      end
    end
  end else begin : g_no_reset
    always_ff @(posedge clk) begin
      if (load) begin
        copy_0 <= d;
        copy_1 <= d;
        copy_2 <= d;
      end else begin
        copy_0 <= vote_copy_0;
        copy_1 <= vote_copy_1;
        copy_2 <= vote_copy_2;
      end
    end
  end

  assign upset = (copy_0 != copy_1) || (copy_0 != copy_2);

endmodule
