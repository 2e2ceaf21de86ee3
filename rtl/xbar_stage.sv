module xbar_stage #(
  parameter int INPUTS = 6,
  parameter int OUTPUTS = 4,
  parameter int WIDTH = 13,
  parameter int SELECT_BITS = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [INPUTS*WIDTH-1:0]        in_data,
  input  logic [OUTPUTS*SELECT_BITS-1:0] select,
  output logic [OUTPUTS*WIDTH-1:0]       out_data
);

  // a select of INPUTS or more gives zero
  for (genvar j = 0; j < OUTPUTS; j++) begin : g_output
    logic [SELECT_BITS-1:0] source;
    logic [WIDTH-1:0]       chosen;

    assign source = select[SELECT_BITS*j +: SELECT_BITS];

    always_comb begin
      chosen = '0;
      for (int i = 0; i < INPUTS; i++) begin
        if (source == SELECT_BITS'(i)) begin
          chosen = in_data[WIDTH*i +: WIDTH];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_data[WIDTH*j +: WIDTH] <= '0;
      end else begin
        out_data[WIDTH*j +: WIDTH] <= chosen;
      end
    end
  end

endmodule
