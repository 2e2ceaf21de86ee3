module remap_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  link_rst_n,
  input  logic        scan_en,
  input  logic        boundary,
  input  logic [3:0]  map_a,
  input  logic [3:0]  map_b,
  input  logic [3:0]  tx_fault,
  input  logic        map_a_write,
  input  logic        map_b_write,
  input  logic        tx_fault_write,
  input  logic [1:0]  link_enable,
  input  logic [5:0]  lane_failed,
  input  logic [5:0]  cgs_done,
  input  logic [5:0]  ilas_started,
  input  logic [1:0]  resync,
  output logic [5:0]  cgs_missing,
  input  logic        tx_restart_request,
  input  logic        restart_written,
  output logic [3:0]  active_map_a,
  output logic [3:0]  active_map_b,
  output logic [14:0] tx_select,
  output logic [4:0]  tx_idle,
  output logic [7:0]  active_tx_map,
  output logic [1:0]  sync_n,
  output logic [5:0]  restart,
  output logic        tx_restart,
  output logic        tx_restart_copy,
  output logic        tx_restart_error,
  output logic [1:0]  remapped,
  output logic        spare_unavailable,
  output logic        upset,
  output logic        map_lost
);

  logic        map_clk;
  logic [1:0]  shadow_pending;
  logic [1:0]  shadow_new;
  logic        tx_shadow_pending;
  logic        tx_shadow_new;
  logic [5:0]  failed;
  logic [5:0]  failed_previous;
  logic [5:0]  failure_pending;
  logic [5:0]  failure_kept;
  logic [5:0]  failure_held;
  logic [5:0]  failure_seen;
  logic [5:0]  named;
  logic [1:0]  map_parity;
  logic [1:0]  map_parity_error;
  logic [1:0]  remap_taken;
  logic [1:0]  map_change;
  logic [1:0]  failover;
  logic [1:0]  failover_blocked;
  logic [1:0]  lost;
  logic [7:0]  active_map;
  logic [7:0]  next_map;
  logic [7:0]  map_copy;
  logic [3:0]  tx_fault_active;
  logic        tx_parity;
  logic        tx_parity_error;
  logic [14:0] expected_tx_select;
  logic [4:0]  expected_tx_idle;
  logic [7:0]  expected_tx_map;
  logic        tx_map_mismatch;
  logic        tx_map_error;
  logic        tx_change;
  logic [14:0] next_tx_select;
  logic [4:0]  next_tx_idle;
  logic [2:0]  next_spare_source;
  logic        second_fault;

  assign active_map_a = active_map[3:0];
  assign active_map_b = active_map[7:4];

  // While a link's map shows a parity error, its failures are held back until the boundary after the
  // reload, so that the failover is judged on the reloaded map. The map reloads from a copy that takes every
  // new map, a failover's too, since the shadow may still name a lane that has failed over. A pending write
  // is loaded from the shadow instead.
  assign failure_held = failure_pending & {{3{map_parity_error[1]}}, {3{map_parity_error[0]}}};
  assign failure_seen = failure_pending & ~failure_held;

  // failures seen since the last boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed_previous <= '0;
      failure_pending <= '0;
    end else begin
      failed_previous <= lane_failed;
      if (boundary) begin
        failure_pending <= (lane_failed & ~failed_previous) | failure_kept | failure_held;
      end else begin
        failure_pending <= failure_pending | (lane_failed & ~failed_previous);
      end
    end
  end

  // a failed lane comes back only through a map written by software
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= '0;
    end else if (boundary) begin
      failed <= (failed & ~named) | failure_seen;
    end else begin
      failed <= failed | failure_seen;
    end
  end

  // shadow writes wait for the boundary; a write in the boundary cycle is taken at once
  assign shadow_new = shadow_pending | {map_b_write, map_a_write};
  assign tx_shadow_new = tx_shadow_pending || tx_fault_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_pending <= 2'b11;
      tx_shadow_pending <= 1'b1;
    end else begin
      shadow_pending <= shadow_new & ~{2{boundary}};
      tx_shadow_pending <= tx_shadow_new && !boundary;
    end
  end

  // receive maps
  for (genvar l = 0; l < 2; l++) begin : g_link
    logic [1:0] source_first;
    logic [1:0] source_second;
    logic [3:0] shadow;
    logic [3:0] link_pending;
    logic [3:0] link_waiting;
    logic       first_failing;
    logic       second_failing;
    logic       spare_free;
    logic       reload;
    logic       link_cgs;
    logic       waited;
    logic       drop;
    logic       link_sync_n;
    logic       link_restart;
    logic       link_lost;
    logic [2:0] lane_in_map;
    logic       some_done;
    logic       rejudge;
    logic [1:0] boundaries;

    assign source_first = active_map[4*l +: 2];
    assign source_second = active_map[4*l+2 +: 2];
    assign shadow = (l == 0) ? map_a : map_b;
    assign link_pending = {1'b0, failure_seen[3*l +: 3]};
    // a lane counts only once it has restarted, found code group sync and waits for its ILAS
    assign link_waiting = {1'b1, cgs_done[3*l +: 3] & ~ilas_started[3*l +: 3]};

    // source 3 names no lane, so it never fails
    assign first_failing = link_pending[source_first];
    assign second_failing = link_pending[source_second];
    assign spare_free = (source_first != 2'd2) && (source_second != 2'd2) && !failed[3*l+2];
    assign map_parity_error[l] = ^{active_map[4*l +: 4], map_parity[l]};
    assign reload = shadow_new[l] || map_parity_error[l];

    assign failover[l] = first_failing || second_failing;
    assign failover_blocked[l] = failover[l] && !spare_free;
    assign remap_taken[l] = failover[l] && spare_free;

    always_comb begin
      next_map[4*l +: 4] = active_map[4*l +: 4];
      if (remap_taken[l]) begin
        if (first_failing) begin
          next_map[4*l +: 2] = 2'd2;
        end else begin
          next_map[4*l+2 +: 2] = 2'd2;
        end
      end else if (reload) begin
        next_map[4*l +: 4] = (map_parity_error[l] && !shadow_new[l]) ? map_copy[4*l +: 4] : shadow;
      end
    end

    assign map_change[l] = boundary && (failover[l] || reload);

    // one lane per link moves at a boundary, a second failing lane waits for the next one
    for (genvar n = 0; n < 3; n++) begin : g_kept
      assign failure_kept[3*l+n] = remap_taken[l] && first_failing && second_failing
                                   && (source_second == 2'(n)) && (source_first != source_second);
    end

    for (genvar n = 0; n < 3; n++) begin : g_named
      assign named[3*l+n] = shadow_new[l] && !remap_taken[l]
                            && ((shadow[1:0] == 2'(n)) || (shadow[3:2] == 2'(n)));
    end

    assign link_cgs = link_waiting[source_first] && link_waiting[source_second];

    // SYNC~ is low for at least one multiframe and rises at a boundary
    assign drop = resync[l] || map_change[l] || !link_enable[l];

    always_ff @(posedge clk or negedge link_rst_n[l]) begin
      if (!link_rst_n[l]) begin
        link_sync_n <= 1'b0;
        link_restart <= 1'b1;
        waited <= 1'b0;
      end else if (drop) begin
        link_sync_n <= 1'b0;
        link_restart <= 1'b1;
        waited <= map_change[l];
      end else if (boundary && !link_sync_n) begin
        link_sync_n <= waited && link_cgs;
        link_restart <= !(waited && link_cgs);
        waited <= 1'b1;
      end
    end

    // a write lost to a remap shows until the next write of that map
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        link_lost <= 1'b0;
      end else if (boundary && remap_taken[l] && shadow_new[l]) begin
        link_lost <= 1'b1;
      end else if ((l == 0) ? map_a_write : map_b_write) begin
        link_lost <= 1'b0;
      end
    end

    // A lane that cannot regain code group sync counts no errors, so it fails when it still has none at the
    // third boundary after another lane of its map found it. Where no lane of the map has it the converter
    // may be silent, and nothing fails. A failover that finds no spare leaves the failure standing, so it
    // resynchronizes the link once. A new map, a write or a realignment judges the lanes again.
    for (genvar n = 0; n < 3; n++) begin : g_in_map
      assign lane_in_map[n] = (source_first == 2'(n)) || (source_second == 2'(n));
    end

    assign some_done = |(lane_in_map & cgs_done[3*l +: 3]);
    assign rejudge = link_sync_n || !link_enable[l] || resync[l] || (boundary && (reload || remap_taken[l]));

    always_ff @(posedge clk or negedge link_rst_n[l]) begin
      if (!link_rst_n[l]) begin
        boundaries <= '0;
      end else if (rejudge || !some_done) begin
        boundaries <= '0;
      end else if (boundary && boundaries != 2'd2) begin
        boundaries <= boundaries + 2'd1;
      end
    end

    for (genvar n = 0; n < 3; n++) begin : g_cgs_missing
      logic missing;

      always_ff @(posedge clk or negedge link_rst_n[l]) begin
        if (!link_rst_n[l]) begin
          missing <= 1'b0;
        end else begin
          missing <= !rejudge && lane_in_map[n] && !cgs_done[3*l+n]
                     && (missing || (boundary && boundaries == 2'd2));
        end
      end

      assign cgs_missing[3*l+n] = missing;
    end

    assign sync_n[l] = link_sync_n;
    assign restart[3*l +: 3] = {3{link_restart}};
    assign lost[l] = link_lost;

  end

  assign map_lost = |lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remapped <= '0;
    end else begin
      remapped <= {2{boundary}} & remap_taken;
    end
  end

  // transmit map, lowest faulty lane to T4
  always_comb begin
    next_spare_source = 3'd4;
    for (int j = 3; j >= 0; j--) begin
      if (tx_fault[j]) begin
        next_spare_source = 3'(j);
      end
    end
    for (int j = 0; j < 4; j++) begin
      next_tx_select[3*j +: 3] = tx_fault[j] ? 3'd4 : 3'(j);
      next_tx_idle[j] = tx_fault[j];
    end
    next_tx_select[12 +: 3] = next_spare_source;
    next_tx_idle[4] = (tx_fault == 4'd0);
  end

  // the registers loaded from the fault mask must agree with it
  // An upset in a select, idle flag or readable map bit shows as a mismatch,
  // one in the mask itself as a parity error, and either reloads the whole
  // transmit map at the next boundary.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      expected_tx_select[3*j +: 3] = tx_fault_active[j] ? 3'd4 : 3'(j);
      expected_tx_idle[j] = tx_fault_active[j];
    end
    expected_tx_select[12 +: 3] = 3'd4;
    for (int j = 3; j >= 0; j--) begin
      if (tx_fault_active[j]) begin
        expected_tx_select[12 +: 3] = 3'(j);
      end
    end
    expected_tx_idle[4] = (tx_fault_active == 4'd0);
    expected_tx_map = {tx_fault_active, 1'b0, expected_tx_select[12 +: 3]};
  end

  assign tx_map_mismatch = (tx_select != expected_tx_select) || (tx_idle != expected_tx_idle)
                           || (active_tx_map != expected_tx_map);

  assign second_fault = (tx_fault & (tx_fault - 4'd1)) != 4'd0;
  assign tx_parity_error = ^{tx_fault_active, tx_parity};
  assign tx_map_error = tx_parity_error || tx_map_mismatch;
  assign tx_change = boundary && ((tx_shadow_new && (tx_fault != tx_fault_active)) || tx_map_error);

  // maps load only at a boundary
  // open in reset, since simulation applies a reset that was low from the start only at a clock edge
  clock_gate u_map_gate (
    .clk(clk),
    .enable(boundary || !rst_n),
    .scan_en(scan_en),
    .gated_clk(map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_map <= 8'h44;
      map_copy <= 8'h44;
      map_parity <= 2'b11;
      tx_fault_active <= '0;
      tx_parity <= 1'b0;
      tx_select <= {3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
      tx_idle <= 5'b10000;
      active_tx_map <= 8'h04;
    end else begin
      active_map <= next_map;
      map_copy <= next_map;
      map_parity[0] <= ^next_map[3:0];
      map_parity[1] <= ^next_map[7:4];
      if (tx_shadow_new || tx_map_error) begin
        tx_fault_active <= tx_fault;
        tx_parity <= ^tx_fault;
        tx_select <= next_tx_select;
        tx_idle <= next_tx_idle;
        active_tx_map <= {tx_fault, 1'b0, next_spare_source};
      end
    end
  end

  // restart flag, held until one FIFO entry has carried it
  // The flag is kept twice. Copies that differ are an upset of one of them, which restarts the output link,
  // since the lost request cannot be told from a false one. In the cycle that writes the flag both copies
  // are set, so a difference there is a clear of a request that has been served.
  assign tx_restart_error = tx_restart != tx_restart_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_restart <= 1'b0;
      tx_restart_copy <= 1'b0;
    end else if (tx_change || tx_restart_request || (tx_restart_error && !restart_written)) begin
      tx_restart <= 1'b1;
      tx_restart_copy <= 1'b1;
    end else if (restart_written) begin
      tx_restart <= 1'b0;
      tx_restart_copy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_unavailable <= 1'b0;
      upset <= 1'b0;
    end else begin
      // a write that meets a repair is taken as a change, since an upset can make the mask equal the new value
      spare_unavailable <= boundary && ((|failover_blocked)
                                        || (tx_shadow_new && (tx_fault != tx_fault_active || tx_map_error) && second_fault));
      upset <= boundary && ((|map_parity_error) || tx_map_error);
    end
  end

endmodule
