module restart_flag_proof (
  input logic       clk,
  input logic       rst_n,
  input logic       sysref,
  input logic [4:0] k_minus_1,
  input logic       arm,
  input logic [1:0] link_rst_n,
  input logic       scan_en,
  input logic [3:0] map_a,
  input logic [3:0] map_b,
  input logic [3:0] tx_fault,
  input logic       map_a_write,
  input logic       map_b_write,
  input logic       tx_fault_write,
  input logic [1:0] link_enable,
  input logic [5:0] lane_failed,
  input logic [5:0] cgs_done,
  input logic [1:0] resync
);

  logic [4:0]  k_taken;
  logic [1:0]  lmfc_phase;
  logic        pre_boundary;
  logic        boundary;
  logic        boundary_slot;
  logic [2:0]  entry_first_strobes;
  logic        entry_first_upset;
  logic        config_upset;
  logic        entry_first;
  logic        aligned;
  logic        phase_error;
  logic        realigned;
  logic        tx_restart;
  logic        tx_restart_error;
  logic        entry_restart;
  logic        fifo_write_enable;
  logic [3:0]  active_map_a;
  logic [3:0]  active_map_b;
  logic [14:0] tx_select;
  logic [4:0]  tx_idle;
  logic [7:0]  active_tx_map;
  logic [1:0]  sync_n;
  logic [5:0]  restart;
  logic [1:0]  remapped;
  logic        spare_unavailable;
  logic        upset;
  logic        map_lost;

  lmfc_ctrl u_lmfc (
    .clk(clk),
    .rst_n(rst_n),
    .sysref(sysref),
    .k_minus_1(k_minus_1),
    .arm(arm),
    .k_taken(k_taken),
    .phase(lmfc_phase),
    .pre_boundary(pre_boundary),
    .boundary(boundary),
    .boundary_slot(boundary_slot),
    .entry_first_strobes(entry_first_strobes),
    .entry_first_upset(entry_first_upset),
    .config_upset(config_upset),
    .aligned(aligned),
    .phase_error(phase_error),
    .realigned(realigned)
  );

  remap_ctrl u_remap (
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
    .resync(resync),
    .tx_restart_request(realigned),
    .restart_written(fifo_write_enable && entry_restart),
    .active_map_a(active_map_a),
    .active_map_b(active_map_b),
    .tx_select(tx_select),
    .tx_idle(tx_idle),
    .active_tx_map(active_tx_map),
    .sync_n(sync_n),
    .restart(restart),
    .tx_restart(tx_restart),
    .tx_restart_error(tx_restart_error),
    .remapped(remapped),
    .spare_unavailable(spare_unavailable),
    .upset(upset),
    .map_lost(map_lost)
  );

  // the strobes' majority, as each of core_top's voters gives it
  assign entry_first = (entry_first_strobes[0] && entry_first_strobes[1])
                       || (entry_first_strobes[2] && (entry_first_strobes[0] || entry_first_strobes[1]));

  // entry registers of core_top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_restart <= 1'b0;
      fifo_write_enable <= 1'b0;
    end else begin
      entry_restart <= tx_restart && entry_first;
      fifo_write_enable <= (lmfc_phase == 2'd0);
    end
  end

  // the chip starts in reset
  logic initial_cycle = 1'b1;

  always @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always @(*) begin
    if (initial_cycle) assume (!rst_n);
  end

  // a restart flag is only loaded while a restart is pending, and the two
  // copies of the request agree
  always @(*) begin
    if (!initial_cycle) begin
      assert (!entry_restart || tx_restart);
      assert (!tx_restart_error);
      cover (entry_restart && fifo_write_enable && rst_n);
      cover (entry_restart && fifo_write_enable && rst_n && realigned);
    end
  end

endmodule
