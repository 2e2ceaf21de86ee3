// The voter's kit cells, as the majority that they give.
module vote3 (
  input  logic a,
  input  logic b,
  input  logic c,
  output logic vote
);

  assign vote = (a && b) || (c && (a || b));

endmodule
