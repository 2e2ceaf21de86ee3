module release_ctrl (
  input  logic       clk,
  input  logic [1:0] link_rst_n,
  input  logic       pre_boundary,
  input  logic       boundary_slot,
  input  logic       realigned,
  input  logic [1:0] link_ready,
  input  logic [1:0] link_sync_n,
  output logic [1:0] release_start,
  output logic [1:0] released,
  output logic [1:0] data_phase
);

  for (genvar l = 0; l < 2; l++) begin : g_link
    logic [2:0] multiframes;
    logic       start;
    logic       running;
    logic       data;

    // release register, wired straight to the link's three port registers
    always_ff @(posedge clk or negedge link_rst_n[l]) begin
      if (!link_rst_n[l]) begin
        start <= 1'b0;
      end else begin
        start <= pre_boundary && link_ready[l] && link_sync_n[l] && !running;
      end
    end

    always_ff @(posedge clk or negedge link_rst_n[l]) begin
      if (!link_rst_n[l]) begin
        running <= 1'b0;
      end else if (!link_sync_n[l] || realigned) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
      end
    end

    // multiframes counted at the boundary character in the capture stage
    always_ff @(posedge clk or negedge link_rst_n[l]) begin
      if (!link_rst_n[l]) begin
        multiframes <= '0;
        data <= 1'b0;
      end else if (!running || !link_sync_n[l] || realigned) begin
        multiframes <= '0;
        data <= 1'b0;
      end else if (boundary_slot) begin
        if (multiframes != 3'd4) begin
          multiframes <= multiframes + 3'd1;
        end
        data <= (multiframes == 3'd4);
      end
    end

    assign release_start[l] = start;
    assign released[l] = running;
    assign data_phase[l] = data;
  end

endmodule
