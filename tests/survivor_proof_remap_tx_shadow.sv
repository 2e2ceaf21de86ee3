module survivor_proof_remap_tx_shadow (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  link_rst_n,
  input logic        scan_en,
  input logic        boundary,
  input logic [3:0]  map_a,
  input logic [3:0]  map_b,
  input logic [3:0]  tx_fault,
  input logic        map_a_write,
  input logic        map_b_write,
  input logic        tx_fault_write,
  input logic [1:0]  link_enable,
  input logic [5:0]  lane_failed,
  input logic [5:0]  cgs_done,
  input logic [5:0]  ilas_started,
  input logic [1:0]  resync,
  input logic        tx_restart_request,
  input logic        restart_written
);

  logic [3:0]  design_active_map_a;
  logic [3:0]  design_active_map_b;
  logic [14:0] design_tx_select;
  logic [4:0]  design_tx_idle;
  logic [7:0]  design_active_tx_map;
  logic [1:0]  design_sync_n;
  logic [5:0]  design_restart;
  logic        design_tx_restart;
  logic        design_tx_restart_copy;
  logic        design_tx_restart_error;
  logic [1:0]  design_remapped;
  logic        design_spare_unavailable;
  logic        design_upset;
  logic        design_map_lost;
  logic [5:0]  design_cgs_missing;
  logic [3:0]  mutant_active_map_a;
  logic [3:0]  mutant_active_map_b;
  logic [14:0] mutant_tx_select;
  logic [4:0]  mutant_tx_idle;
  logic [7:0]  mutant_active_tx_map;
  logic [1:0]  mutant_sync_n;
  logic [5:0]  mutant_restart;
  logic        mutant_tx_restart;
  logic        mutant_tx_restart_copy;
  logic        mutant_tx_restart_error;
  logic [1:0]  mutant_remapped;
  logic        mutant_spare_unavailable;
  logic        mutant_upset;
  logic        mutant_map_lost;
  logic [5:0]  mutant_cgs_missing;

  remap_ctrl u_design (
    .clk(clk),
    .rst_n(rst_n),
    .link_rst_n(link_rst_n),
    .scan_en(scan_en),
    .boundary(boundary),
    .map_a(map_a),
    .map_b(map_b),
    .tx_fault(tx_fault),
    .map_a_write(map_a_write),
    .map_b_write(map_b_write),
    .tx_fault_write(tx_fault_write),
    .link_enable(link_enable),
    .lane_failed(lane_failed),
    .cgs_done(cgs_done),
    .ilas_started(ilas_started),
    .resync(resync),
    .cgs_missing(design_cgs_missing),
    .tx_restart_request(tx_restart_request),
    .restart_written(restart_written),
    .active_map_a(design_active_map_a),
    .active_map_b(design_active_map_b),
    .tx_select(design_tx_select),
    .tx_idle(design_tx_idle),
    .active_tx_map(design_active_tx_map),
    .sync_n(design_sync_n),
    .restart(design_restart),
    .tx_restart(design_tx_restart),
    .tx_restart_copy(design_tx_restart_copy),
    .tx_restart_error(design_tx_restart_error),
    .remapped(design_remapped),
    .spare_unavailable(design_spare_unavailable),
    .upset(design_upset),
    .map_lost(design_map_lost)
  );

  remap_ctrl_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .link_rst_n(link_rst_n),
    .scan_en(scan_en),
    .boundary(boundary),
    .map_a(map_a),
    .map_b(map_b),
    .tx_fault(tx_fault),
    .map_a_write(map_a_write),
    .map_b_write(map_b_write),
    .tx_fault_write(tx_fault_write),
    .link_enable(link_enable),
    .lane_failed(lane_failed),
    .cgs_done(cgs_done),
    .ilas_started(ilas_started),
    .resync(resync),
    .cgs_missing(mutant_cgs_missing),
    .tx_restart_request(tx_restart_request),
    .restart_written(restart_written),
    .active_map_a(mutant_active_map_a),
    .active_map_b(mutant_active_map_b),
    .tx_select(mutant_tx_select),
    .tx_idle(mutant_tx_idle),
    .active_tx_map(mutant_active_tx_map),
    .sync_n(mutant_sync_n),
    .restart(mutant_restart),
    .tx_restart(mutant_tx_restart),
    .tx_restart_copy(mutant_tx_restart_copy),
    .tx_restart_error(mutant_tx_restart_error),
    .remapped(mutant_remapped),
    .spare_unavailable(mutant_spare_unavailable),
    .upset(mutant_upset),
    .map_lost(mutant_map_lost)
  );

  // resets and inputs
  // The resets are low until the first clock edge and free after it. The
  // other inputs may change while the clock is low and hold while it is
  // high. TX_FAULT and its write strobe load at the same edge, and a chip
  // reset clears TX_FAULT with the core, so TX_FAULT differs from the value
  // that the last clock edge took only while its strobe is high or in reset.
  logic        stepped = 1'b0;
  logic [36:0] synchronous_inputs;
  logic [36:0] inputs_taken;
  logic [3:0]  tx_fault_taken;

  assign synchronous_inputs = {scan_en, boundary, map_a, map_b, map_a_write, map_b_write, tx_fault_write,
                               link_enable, lane_failed, cgs_done, ilas_started, resync, tx_restart_request,
                               restart_written};

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
    inputs_taken <= synchronous_inputs;
    tx_fault_taken <= tx_fault;
  end

  always_comb begin
    if (!stepped) begin
      assume (!rst_n);
      assume (link_rst_n == 2'b00);
    end else begin
      if (clk) begin
        assume (synchronous_inputs == inputs_taken);
      end
      if (tx_fault != tx_fault_taken) begin
        assume ((!clk && tx_fault_write) || !rst_n);
      end
    end
  end

  // outputs
  always_comb begin
    assert (mutant_active_map_a == design_active_map_a);
    assert (mutant_active_map_b == design_active_map_b);
    assert (mutant_tx_select == design_tx_select);
    assert (mutant_tx_idle == design_tx_idle);
    assert (mutant_active_tx_map == design_active_tx_map);
    assert (mutant_sync_n == design_sync_n);
    assert (mutant_restart == design_restart);
    assert (mutant_tx_restart == design_tx_restart);
    assert (mutant_tx_restart_copy == design_tx_restart_copy);
    assert (mutant_tx_restart_error == design_tx_restart_error);
    assert (mutant_remapped == design_remapped);
    assert (mutant_spare_unavailable == design_spare_unavailable);
    assert (mutant_upset == design_upset);
    assert (mutant_map_lost == design_map_lost);
    assert (mutant_cgs_missing == design_cgs_missing);
  end

`ifndef SURVIVOR_OUTPUTS_ONLY
  // invariants for the induction
  // The transmit select, idle and map registers load with tx_fault_active,
  // so they always hold the transmit map of tx_fault_active.
  // Without an upset the parity bits agree with their maps, so neither the
  // map check nor a reload at a boundary can tell the mutant's standing
  // pending flag from a write.
  logic [2:0]  loaded_spare_source;
  logic [14:0] loaded_tx_select;
  logic [4:0]  loaded_tx_idle;

  always_comb begin
    loaded_spare_source = 3'd4;
    for (int j = 3; j >= 0; j--) begin
      if (u_design.tx_fault_active[j]) begin
        loaded_spare_source = 3'(j);
      end
    end
    for (int j = 0; j < 4; j++) begin
      loaded_tx_select[3*j +: 3] = u_design.tx_fault_active[j] ? 3'd4 : 3'(j);
      loaded_tx_idle[j] = u_design.tx_fault_active[j];
    end
    loaded_tx_select[12 +: 3] = loaded_spare_source;
    loaded_tx_idle[4] = (u_design.tx_fault_active == 4'd0);
  end

  always_comb begin
    assert (u_mutant.tx_shadow_pending);
    if (!u_design.tx_shadow_pending) begin
      assert (u_design.tx_fault_active == tx_fault_taken);
    end
    assert (u_design.tx_select == loaded_tx_select);
    assert (u_design.tx_idle == loaded_tx_idle);
    assert (u_design.active_tx_map == {u_design.tx_fault_active, 1'b0, loaded_spare_source});
    assert (u_design.tx_parity == ^u_design.tx_fault_active);
    assert (u_design.map_parity_error == 2'b00);
    assert (u_design.map_copy == u_design.active_map);
    assert (u_mutant.failed_previous == u_design.failed_previous);
    assert (u_mutant.failure_pending == u_design.failure_pending);
    assert (u_mutant.failed == u_design.failed);
    assert (u_mutant.shadow_pending == u_design.shadow_pending);
    assert (u_mutant.active_map == u_design.active_map);
    assert (u_mutant.map_parity == u_design.map_parity);
    assert (u_mutant.map_copy == u_design.map_copy);
    assert (u_mutant.tx_fault_active == u_design.tx_fault_active);
    assert (u_mutant.tx_parity == u_design.tx_parity);
    assert (u_mutant.tx_restart == u_design.tx_restart);
    assert (u_mutant.tx_restart_copy == u_design.tx_restart_copy);
    assert (u_mutant.g_link[0].waited == u_design.g_link[0].waited);
    assert (u_mutant.g_link[1].waited == u_design.g_link[1].waited);
    assert (u_mutant.g_link[0].link_lost == u_design.g_link[0].link_lost);
    assert (u_mutant.g_link[1].link_lost == u_design.g_link[1].link_lost);
    assert (u_mutant.g_link[0].boundaries == u_design.g_link[0].boundaries);
    assert (u_mutant.g_link[1].boundaries == u_design.g_link[1].boundaries);
    assert (u_mutant.cgs_missing == u_design.cgs_missing);
  end
`endif

endmodule
