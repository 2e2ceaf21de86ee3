module survivor_proof_ilas_frame (
  input logic        clk,
  input logic [1:0]  link_rst_n,
  input logic        slot_start,
  input logic        boundary_slot,
  input logic [1:0]  released,
  input logic [1:0]  release_start,
  input logic [53:0] characters,
  input logic [3:0]  map_a,
  input logic [3:0]  map_b,
  input logic [7:0]  did_a,
  input logic [7:0]  did_b,
  input logic [4:0]  k_minus_1
);

  logic [5:0] design_ilas_status;
  logic       design_mismatch;
  logic [5:0] mutant_ilas_status;
  logic       mutant_mismatch;

  ilas_check u_design (
    .clk(clk),
    .link_rst_n(link_rst_n),
    .slot_start(slot_start),
    .boundary_slot(boundary_slot),
    .released(released),
    .release_start(release_start),
    .characters(characters),
    .map_a(map_a),
    .map_b(map_b),
    .did_a(did_a),
    .did_b(did_b),
    .k_minus_1(k_minus_1),
    .ilas_status(design_ilas_status),
    .mismatch(design_mismatch)
  );

  ilas_check_mutant u_mutant (
    .clk(clk),
    .link_rst_n(link_rst_n),
    .slot_start(slot_start),
    .boundary_slot(boundary_slot),
    .released(released),
    .release_start(release_start),
    .characters(characters),
    .map_a(map_a),
    .map_b(map_b),
    .did_a(did_a),
    .did_b(did_b),
    .k_minus_1(k_minus_1),
    .ilas_status(mutant_ilas_status),
    .mismatch(mutant_mismatch)
  );

  // resets
  // The resets are low until the first clock edge and free after it. The
  // clock and the other inputs are free at every step of the proof.
  logic stepped = 1'b0;

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
  end

  always_comb begin
    if (!stepped) begin
      assume (link_rst_n == 2'b00);
    end
  end

  // outputs
  always_comb begin
    assert (mutant_ilas_status == design_ilas_status);
    assert (mutant_mismatch == design_mismatch);
  end

`ifndef SURVIVOR_OUTPUTS_ONLY
  // invariants for the induction
  // Link 0 may differ in its frame count, and in what is derived from it,
  // only until a boundary slot starts the link.
  logic frame_differs;
  logic derived_differs;

  assign frame_differs = u_mutant.g_link[0].frame != u_design.g_link[0].frame;
  assign derived_differs = (u_mutant.g_link[0].config_q != u_design.g_link[0].config_q)
                           || (u_mutant.g_link[0].config_index_q != u_design.g_link[0].config_index_q)
                           || (u_mutant.g_link[0].g_lane[0].field_sum != u_design.g_link[0].g_lane[0].field_sum)
                           || (u_mutant.g_link[0].g_lane[1].field_sum != u_design.g_link[0].g_lane[1].field_sum)
                           || (u_mutant.g_link[0].g_lane[2].field_sum != u_design.g_link[0].g_lane[2].field_sum);

  always_comb begin
    if (frame_differs) begin
      assert (!u_design.g_link[0].started);
    end
    if (!u_design.g_link[0].started) begin
      assert (!u_design.g_link[0].checking);
      assert (!u_design.g_link[0].check);
    end
    if (frame_differs || derived_differs) begin
      assert (!u_design.g_link[0].check_q);
    end
    assert (u_mutant.g_link[1].frame == u_design.g_link[1].frame);
    assert (u_mutant.g_link[1].config_q == u_design.g_link[1].config_q);
    assert (u_mutant.g_link[1].config_index_q == u_design.g_link[1].config_index_q);
    assert (u_mutant.g_link[0].g_lane[0].checksum == u_design.g_link[0].g_lane[0].checksum);
    assert (u_mutant.g_link[0].g_lane[1].checksum == u_design.g_link[0].g_lane[1].checksum);
    assert (u_mutant.g_link[0].g_lane[2].checksum == u_design.g_link[0].g_lane[2].checksum);
    assert (u_mutant.g_link[1].g_lane[0].checksum == u_design.g_link[1].g_lane[0].checksum);
    assert (u_mutant.g_link[1].g_lane[1].checksum == u_design.g_link[1].g_lane[1].checksum);
    assert (u_mutant.g_link[1].g_lane[2].checksum == u_design.g_link[1].g_lane[2].checksum);
    assert (u_mutant.g_link[1].g_lane[0].field_sum == u_design.g_link[1].g_lane[0].field_sum);
    assert (u_mutant.g_link[1].g_lane[1].field_sum == u_design.g_link[1].g_lane[1].field_sum);
    assert (u_mutant.g_link[1].g_lane[2].field_sum == u_design.g_link[1].g_lane[2].field_sum);
    assert (u_mutant.g_status[0].link_status == u_design.g_status[0].link_status);
    assert (u_mutant.g_status[1].link_status == u_design.g_status[1].link_status);
    assert (u_mutant.g_status[0].link_mismatch == u_design.g_status[0].link_mismatch);
    assert (u_mutant.g_status[1].link_mismatch == u_design.g_status[1].link_mismatch);
  end

  for (genvar l = 0; l < 2; l++) begin : g_link_equal
    always_comb begin
      assert (u_mutant.g_link[l].started == u_design.g_link[l].started);
      assert (u_mutant.g_link[l].checking == u_design.g_link[l].checking);
      assert (u_mutant.g_link[l].check == u_design.g_link[l].check);
      assert (u_mutant.g_link[l].multiframe == u_design.g_link[l].multiframe);
      assert (u_mutant.g_link[l].check_q == u_design.g_link[l].check_q);
      assert (u_mutant.g_link[l].taken[0] == u_design.g_link[l].taken[0]);
      assert (u_mutant.g_link[l].taken[1] == u_design.g_link[l].taken[1]);
      assert (u_mutant.g_link[l].taken[2] == u_design.g_link[l].taken[2]);
    end
  end
`endif

endmodule
