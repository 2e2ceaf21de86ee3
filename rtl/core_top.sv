module core_top
  import granite_pkg::*;
#(
  // the transmit FIFOs sit outside the core, so the depth is carried for the top only
  /* verilator lint_off UNUSEDPARAM */
  parameter int TX_FIFO_DEPTH = 8
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  // the core reset is also read as a level: reg_file answers without access and lmfc_ctrl takes K while it is low
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         hard_rst_n,
  input  logic         rxa_rst_n,
  input  logic         rxb_rst_n,
  input  logic         tx_rst_n,
  input  logic         scan_en,
  input  logic         sysref,
  input  logic         tx_sync_n,
  input  logic         spi_request,
  input  logic         spi_write,
  input  logic [6:0]   spi_address,
  input  logic [7:0]   spi_write_data,
  output logic         spi_ack,
  output logic [7:0]   spi_read_data,
  output logic         core_soft_reset,
  output logic         rxa_soft_reset,
  output logic         rxb_soft_reset,
  output logic         tx_soft_reset,
  output logic [4:0]   k_minus_1,
  output logic [7:0]   threshold,
  output logic [7:0]   window,
  output logic [7:0]   tx_did,
  output logic         tx_enable,
  input  logic [59:0]  rx_write_pointer_gray,
  input  logic [53:0]  rx_ilas_start_address,
  input  logic [5:0]   rx_cgs_done,
  input  logic [5:0]   rx_ilas_started,
  input  logic [5:0]   rx_lane_failed,
  input  logic [47:0]  rx_disp_count,
  input  logic [47:0]  rx_nit_count,
  input  logic [5:0]   rx_count_ack,
  output logic [5:0]   rx_restart,
  output logic [5:0]   rx_count_request,
  output logic [5:0]   sram_read_enable,
  output logic [53:0]  sram_read_address,
  input  logic [191:0] sram_read_data,
  output logic         fifo_write_enable,
  output logic [69:0]  fifo_write_data,
  input  logic         tx_data_phase,
  input  logic         tx_fifo_error,
  input  logic         tx_upset,
  output logic         rxa_sync_n,
  output logic         rxb_sync_n,
  output logic         irq
);

  localparam int STAGE_BITS = CHAR_PARITY + 1;
  localparam int LOGICAL_BITS = 11;

  /* verilator lint_off SYNCASYNCNET */
  logic [1:0]   link_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic         tx_link_rst_n;

  logic [4:0]   k_taken;
  logic [1:0]   lmfc_phase;
  logic         pre_boundary;
  logic         boundary;
  logic         boundary_slot;
  logic [2:0]   entry_first_strobes;
  logic         entry_first_upset;
  logic         lmfc_config_upset;
  logic         lmfc_aligned;
  logic         sysref_phase_error;
  logic         lmfc_realigned;
  logic         slot_start;

  logic [2:0]   link_enable;
  logic [7:0]   did_a;
  logic [7:0]   did_b;
  logic [3:0]   map_a;
  logic [3:0]   map_b;
  logic [3:0]   tx_fault;
  logic [7:0]   irq_enable;
  logic [2:0]   count_select;
  logic         map_a_write;
  logic         map_b_write;
  logic         tx_fault_write;
  logic         count_select_write;
  logic         irq_status_clear;
  logic         lane_fail_clear;
  logic [7:0]   clear_data;
  logic         sysref_arm;
  logic [7:0]   status;
  logic [7:0]   irq_status;
  logic [5:0]   lane_fail;
  logic [7:0]   irq_event;
  logic [5:0]   lane_fail_event;

  logic [1:0]   release_start;
  logic [1:0]   released;
  logic [1:0]   data_phase;
  logic [1:0]   link_ready;
  logic [1:0]   sync_n;
  logic [1:0]   resync;

  // bits [15:13] of a stored character are always 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6*CHAR_BITS-1:0] characters;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6*STAGE_BITS-1:0] stage_in;
  logic [6*9-1:0] check_characters;
  logic [5:0]   cgs_done_sync;
  logic [5:0]   ilas_started_sync;
  logic [5:0]   lane_failed_sync;
  logic [5:0]   lane_failed_previous;
  logic [5:0]   lane_ready;
  logic [5:0]   buffer_error;
  logic [5:0]   alignment_error;
  logic [5:0]   parity_error;
  logic [5:0]   lane_in_map;
  logic [5:0]   lane_lost;
  logic [5:0]   ilas_dropped;
  logic [3:0]   read_map_a;
  logic [3:0]   read_map_b;
  logic [5:0]   lane_in_read_map;
  logic [5:0]   cgs_missing;
  logic [5:0]   lane_failed_any;
  logic [5:0]   lane_read_error;
  logic [5:0]   lane_dropped;

  logic [3:0]   active_map_a;
  logic [3:0]   active_map_b;
  logic [7:0]   active_tx_map;
  logic [14:0]  tx_select;
  logic [4:0]   tx_idle;
  logic         tx_restart;
  logic         tx_restart_copy;
  logic [1:0]   remapped;
  logic         spare_unavailable;
  logic         map_upset;
  logic         restart_upset;
  logic         tx_restart_error;
  logic         map_lost;
  logic         ilas_mismatch;
  logic [5:0]   ilas_status;

  logic [11:0]  logical_select;
  logic [4*STAGE_BITS-1:0] logical_characters;
  logic [3:0]   logical_valid;
  logic [4*LOGICAL_BITS-1:0] logical_entries;
  logic [5*LOGICAL_BITS-1:0] transmit_entries;
  logic [3:0]   logical_used;
  logic [14:0]  stage_tx_select;
  logic [4:0]   stage_tx_idle;
  logic [4:0]   entry_idle;
  logic         entry_restart;
  logic         entry_restart_copy;
  logic         entry_restart_written;
  logic         entry_multiframe;
  logic         entry_multiframe_copy;
  logic         entry_multiframe_second_copy;
  logic         mark_upset;

  logic         tx_data_phase_sync;
  logic         tx_fifo_error_sync;
  logic         tx_fifo_error_previous;
  logic         tx_upset_sync;
  logic         tx_upset_previous;

  logic [7:0]   count_ack_sync;
  logic [7:0]   count_request;
  logic [7:0]   disp_counts [8];
  logic [7:0]   nit_counts [8];
  logic         counts_pending;
  logic         counts_valid;
  logic [2:0]   counts_lane;
  logic [7:0]   disp_count;
  logic [7:0]   nit_count;

  // crossing resets, each half closed while either side is in reset
  assign link_rst_n[0] = rst_n && rxa_rst_n;
  assign link_rst_n[1] = rst_n && rxb_rst_n;
  assign tx_link_rst_n = rst_n && tx_rst_n;

  lmfc_ctrl u_lmfc (
    .clk(clk),
    .rst_n(rst_n),
    .sysref(sysref),
    .k_minus_1(k_minus_1),
    .arm(sysref_arm),
    .k_taken(k_taken),
    .phase(lmfc_phase),
    .pre_boundary(pre_boundary),
    .boundary(boundary),
    .boundary_slot(boundary_slot),
    .entry_first_strobes(entry_first_strobes),
    .entry_first_upset(entry_first_upset),
    .config_upset(lmfc_config_upset),
    .aligned(lmfc_aligned),
    .phase_error(sysref_phase_error),
    .realigned(lmfc_realigned)
  );

  assign slot_start = (lmfc_phase == 2'd2);

  // read ports
  rx_buffer_read u_read_a0 (
    .clk(clk),
    .rst_n(link_rst_n[0]),
    .release_start(release_start[0]),
    .released(released[0]),
    .restart(!sync_n[0]),
    .data_phase(data_phase[0]),
    .slot_start(slot_start),
    .boundary_slot(boundary_slot),
    .write_pointer_gray(rx_write_pointer_gray[0 +: 10]),
    .ilas_start_address(rx_ilas_start_address[0 +: 9]),
    .cgs_done(rx_cgs_done[0]),
    .ilas_started(rx_ilas_started[0]),
    .lane_failed(rx_lane_failed[0]),
    .read_enable(sram_read_enable[0]),
    .read_address(sram_read_address[0 +: 9]),
    .read_data(sram_read_data[0 +: 32]),
    .character(characters[0 +: 16]),
    .cgs_done_sync(cgs_done_sync[0]),
    .ilas_started_sync(ilas_started_sync[0]),
    .lane_failed_sync(lane_failed_sync[0]),
    .ilas_dropped(ilas_dropped[0]),
    .ready(lane_ready[0]),
    .buffer_error(buffer_error[0]),
    .alignment_error(alignment_error[0]),
    .parity_error(parity_error[0])
  );

  rx_buffer_read u_read_a1 (
    .clk(clk),
    .rst_n(link_rst_n[0]),
    .release_start(release_start[0]),
    .released(released[0]),
    .restart(!sync_n[0]),
    .data_phase(data_phase[0]),
    .slot_start(slot_start),
    .boundary_slot(boundary_slot),
    .write_pointer_gray(rx_write_pointer_gray[10 +: 10]),
    .ilas_start_address(rx_ilas_start_address[9 +: 9]),
    .cgs_done(rx_cgs_done[1]),
    .ilas_started(rx_ilas_started[1]),
    .lane_failed(rx_lane_failed[1]),
    .read_enable(sram_read_enable[1]),
    .read_address(sram_read_address[9 +: 9]),
    .read_data(sram_read_data[32 +: 32]),
    .character(characters[16 +: 16]),
    .cgs_done_sync(cgs_done_sync[1]),
    .ilas_started_sync(ilas_started_sync[1]),
    .lane_failed_sync(lane_failed_sync[1]),
    .ilas_dropped(ilas_dropped[1]),
    .ready(lane_ready[1]),
    .buffer_error(buffer_error[1]),
    .alignment_error(alignment_error[1]),
    .parity_error(parity_error[1])
  );

  rx_buffer_read u_read_a2 (
    .clk(clk),
    .rst_n(link_rst_n[0]),
    .release_start(release_start[0]),
    .released(released[0]),
    .restart(!sync_n[0]),
    .data_phase(data_phase[0]),
    .slot_start(slot_start),
    .boundary_slot(boundary_slot),
    .write_pointer_gray(rx_write_pointer_gray[20 +: 10]),
    .ilas_start_address(rx_ilas_start_address[18 +: 9]),
    .cgs_done(rx_cgs_done[2]),
    .ilas_started(rx_ilas_started[2]),
    .lane_failed(rx_lane_failed[2]),
    .read_enable(sram_read_enable[2]),
    .read_address(sram_read_address[18 +: 9]),
    .read_data(sram_read_data[64 +: 32]),
    .character(characters[32 +: 16]),
    .cgs_done_sync(cgs_done_sync[2]),
    .ilas_started_sync(ilas_started_sync[2]),
    .lane_failed_sync(lane_failed_sync[2]),
    .ilas_dropped(ilas_dropped[2]),
    .ready(lane_ready[2]),
    .buffer_error(buffer_error[2]),
    .alignment_error(alignment_error[2]),
    .parity_error(parity_error[2])
  );

  rx_buffer_read u_read_b0 (
    .clk(clk),
    .rst_n(link_rst_n[1]),
    .release_start(release_start[1]),
    .released(released[1]),
    .restart(!sync_n[1]),
    .data_phase(data_phase[1]),
    .slot_start(slot_start),
    .boundary_slot(boundary_slot),
    .write_pointer_gray(rx_write_pointer_gray[30 +: 10]),
    .ilas_start_address(rx_ilas_start_address[27 +: 9]),
    .cgs_done(rx_cgs_done[3]),
    .ilas_started(rx_ilas_started[3]),
    .lane_failed(rx_lane_failed[3]),
    .read_enable(sram_read_enable[3]),
    .read_address(sram_read_address[27 +: 9]),
    .read_data(sram_read_data[96 +: 32]),
    .character(characters[48 +: 16]),
    .cgs_done_sync(cgs_done_sync[3]),
    .ilas_started_sync(ilas_started_sync[3]),
    .lane_failed_sync(lane_failed_sync[3]),
    .ilas_dropped(ilas_dropped[3]),
    .ready(lane_ready[3]),
    .buffer_error(buffer_error[3]),
    .alignment_error(alignment_error[3]),
    .parity_error(parity_error[3])
  );

  rx_buffer_read u_read_b1 (
    .clk(clk),
    .rst_n(link_rst_n[1]),
    .release_start(release_start[1]),
    .released(released[1]),
    .restart(!sync_n[1]),
    .data_phase(data_phase[1]),
    .slot_start(slot_start),
    .boundary_slot(boundary_slot),
    .write_pointer_gray(rx_write_pointer_gray[40 +: 10]),
    .ilas_start_address(rx_ilas_start_address[36 +: 9]),
    .cgs_done(rx_cgs_done[4]),
    .ilas_started(rx_ilas_started[4]),
    .lane_failed(rx_lane_failed[4]),
    .read_enable(sram_read_enable[4]),
    .read_address(sram_read_address[36 +: 9]),
    .read_data(sram_read_data[128 +: 32]),
    .character(characters[64 +: 16]),
    .cgs_done_sync(cgs_done_sync[4]),
    .ilas_started_sync(ilas_started_sync[4]),
    .lane_failed_sync(lane_failed_sync[4]),
    .ilas_dropped(ilas_dropped[4]),
    .ready(lane_ready[4]),
    .buffer_error(buffer_error[4]),
    .alignment_error(alignment_error[4]),
    .parity_error(parity_error[4])
  );

  rx_buffer_read u_read_b2 (
    .clk(clk),
    .rst_n(link_rst_n[1]),
    .release_start(release_start[1]),
    .released(released[1]),
    .restart(!sync_n[1]),
    .data_phase(data_phase[1]),
    .slot_start(slot_start),
    .boundary_slot(boundary_slot),
    .write_pointer_gray(rx_write_pointer_gray[50 +: 10]),
    .ilas_start_address(rx_ilas_start_address[45 +: 9]),
    .cgs_done(rx_cgs_done[5]),
    .ilas_started(rx_ilas_started[5]),
    .lane_failed(rx_lane_failed[5]),
    .read_enable(sram_read_enable[5]),
    .read_address(sram_read_address[45 +: 9]),
    .read_data(sram_read_data[160 +: 32]),
    .character(characters[80 +: 16]),
    .cgs_done_sync(cgs_done_sync[5]),
    .ilas_started_sync(ilas_started_sync[5]),
    .lane_failed_sync(lane_failed_sync[5]),
    .ilas_dropped(ilas_dropped[5]),
    .ready(lane_ready[5]),
    .buffer_error(buffer_error[5]),
    .alignment_error(alignment_error[5]),
    .parity_error(parity_error[5])
  );

  // The active maps change in C0, while the last slot of the old multiframe is still judged, so the lane
  // reports of a slot take the maps one cycle late, those under which its characters were read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_map_a <= 4'h4;
      read_map_b <= 4'h4;
    end else begin
      read_map_a <= active_map_a;
      read_map_b <= active_map_b;
    end
  end

  // lanes named by the active maps and by the read maps
  for (genvar n = 0; n < 3; n++) begin : g_map_lane
    assign lane_in_map[n] = (active_map_a[1:0] == 2'(n)) || (active_map_a[3:2] == 2'(n));
    assign lane_in_map[3+n] = (active_map_b[1:0] == 2'(n)) || (active_map_b[3:2] == 2'(n));
    assign lane_in_read_map[n] = (read_map_a[1:0] == 2'(n)) || (read_map_a[3:2] == 2'(n));
    assign lane_in_read_map[3+n] = (read_map_b[1:0] == 2'(n)) || (read_map_b[3:2] == 2'(n));
  end

  assign lane_lost = lane_in_map & ~ilas_started_sync;

  // a lane fails by its monitor counts or by not regaining code group sync
  assign lane_failed_any = lane_failed_sync | cgs_missing;

  // a link is ready when every lane of its map is; source 3 names no lane
  assign link_ready[0] = &(lane_ready[2:0] | ~lane_in_map[2:0]) && link_enable[0];
  assign link_ready[1] = &(lane_ready[5:3] | ~lane_in_map[5:3]) && link_enable[1];

  release_ctrl u_release (
    .clk(clk),
    .link_rst_n(link_rst_n),
    .pre_boundary(pre_boundary),
    .boundary_slot(boundary_slot),
    .realigned(lmfc_realigned),
    .link_ready(link_ready),
    .link_sync_n(sync_n),
    .release_start(release_start),
    .released(released),
    .data_phase(data_phase)
  );

  // link resynchronization causes
  // From the rise of SYNC~ a lane of the map that leaves code group sync or its ILAS resynchronizes the
  // link at once, since the link would otherwise wait for a release that never comes.
  assign lane_read_error = lane_in_read_map & (buffer_error | alignment_error);
  assign lane_dropped = lane_in_map & (~cgs_done_sync | ilas_dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= '0;
    end else begin
      resync[0] <= lmfc_realigned || (released[0] && |(lane_read_error[2:0] | lane_lost[2:0]))
                   || (sync_n[0] && |lane_dropped[2:0]);
      resync[1] <= lmfc_realigned || (released[1] && |(lane_read_error[5:3] | lane_lost[5:3]))
                   || (sync_n[1] && |lane_dropped[5:3]);
    end
  end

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
    .link_enable(link_enable[1:0]),
    .lane_failed(lane_failed_any),
    .cgs_done(cgs_done_sync),
    .ilas_started(ilas_started_sync),
    .resync(resync),
    .cgs_missing(cgs_missing),
    .tx_restart_request(lmfc_realigned),
    .restart_written(fifo_write_enable && entry_restart_written),
    .active_map_a(active_map_a),
    .active_map_b(active_map_b),
    .tx_select(tx_select),
    .tx_idle(tx_idle),
    .active_tx_map(active_tx_map),
    .sync_n(sync_n),
    .restart(rx_restart),
    .tx_restart(tx_restart),
    .tx_restart_copy(tx_restart_copy),
    .tx_restart_error(tx_restart_error),
    .remapped(remapped),
    .spare_unavailable(spare_unavailable),
    .upset(map_upset),
    .map_lost(map_lost)
  );

  assign rxa_sync_n = sync_n[0];
  assign rxb_sync_n = sync_n[1];

  ilas_check u_ilas_check (
    .clk(clk),
    .link_rst_n(link_rst_n),
    .slot_start(slot_start),
    .boundary_slot(boundary_slot),
    .released(released),
    .release_start(release_start),
    .characters(check_characters),
    .map_a(read_map_a),
    .map_b(read_map_b),
    .did_a(did_a),
    .did_b(did_b),
    .k_minus_1(k_taken),
    .ilas_status(ilas_status),
    .mismatch(ilas_mismatch)
  );

  // crossbar stage 1, receive to logical
  for (genvar i = 0; i < 6; i++) begin : g_stage_in
    assign stage_in[STAGE_BITS*i +: STAGE_BITS] = characters[CHAR_BITS*i +: STAGE_BITS];
    assign check_characters[9*i +: 9] = characters[CHAR_BITS*i +: 9];
  end

  assign logical_select[0 +: 3] = (active_map_a[1:0] == 2'd3) ? 3'd7 : {1'b0, active_map_a[1:0]};
  assign logical_select[3 +: 3] = (active_map_a[3:2] == 2'd3) ? 3'd7 : {1'b0, active_map_a[3:2]};
  assign logical_select[6 +: 3] = (active_map_b[1:0] == 2'd3) ? 3'd7 : 3'd3 + {1'b0, active_map_b[1:0]};
  assign logical_select[9 +: 3] = (active_map_b[3:2] == 2'd3) ? 3'd7 : 3'd3 + {1'b0, active_map_b[3:2]};

  xbar_stage #(
    .INPUTS(6),
    .OUTPUTS(4),
    .WIDTH(STAGE_BITS),
    .SELECT_BITS(3)
  ) u_xbar_rx (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(stage_in),
    .select(logical_select),
    .out_data(logical_characters)
  );

  // The unused marks are registered beside stage 1, because the active map changes in C0 while the last
  // slot of the old multiframe is still at the stage 2 inputs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      logical_used <= 4'b1111;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logical_used[k] <= (logical_select[3*k +: 3] != 3'd7);
      end
    end
  end

  // filler outside the data phase: octet 0, not valid
  assign logical_valid[0] = data_phase[0] && logical_used[0];
  assign logical_valid[1] = data_phase[0] && logical_used[1];
  assign logical_valid[2] = data_phase[1] && logical_used[2];
  assign logical_valid[3] = data_phase[1] && logical_used[3];

  for (genvar k = 0; k < 4; k++) begin : g_logical
    assign logical_entries[LOGICAL_BITS*k +: LOGICAL_BITS] = {2'(k), logical_valid[k],
                                                             logical_characters[STAGE_BITS*k +: 8] & {8{logical_valid[k]}}};
  end

  // The transmit map loads at the end of C-1 and reaches stage 2 one cycle later. Stage 2 takes the last
  // slot of the old multiframe at the end of C0 and the first slot of the new one at the end of C3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_tx_select <= {3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
      stage_tx_idle <= 5'b10000;
    end else begin
      stage_tx_select <= tx_select;
      stage_tx_idle <= tx_idle;
    end
  end

  // crossbar stage 2, logical to transmit
  xbar_stage #(
    .INPUTS(4),
    .OUTPUTS(5),
    .WIDTH(LOGICAL_BITS),
    .SELECT_BITS(3)
  ) u_xbar_tx (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(logical_entries),
    .select(stage_tx_select),
    .out_data(transmit_entries)
  );

  // strobe votes, one voter for each register that takes them
  logic vote_entry_restart;
  logic vote_entry_restart_copy;
  logic vote_entry_multiframe;
  logic vote_entry_multiframe_copy;
  logic vote_entry_multiframe_second_copy;

  vote3 u_vote_entry_restart (
    .a(entry_first_strobes[0]),
    .b(entry_first_strobes[1]),
    .c(entry_first_strobes[2]),
    .vote(vote_entry_restart)
  );

  vote3 u_vote_entry_restart_copy (
    .a(entry_first_strobes[0]),
    .b(entry_first_strobes[1]),
    .c(entry_first_strobes[2]),
    .vote(vote_entry_restart_copy)
  );

  vote3 u_vote_entry_multiframe (
    .a(entry_first_strobes[0]),
    .b(entry_first_strobes[1]),
    .c(entry_first_strobes[2]),
    .vote(vote_entry_multiframe)
  );

  vote3 u_vote_entry_multiframe_copy (
    .a(entry_first_strobes[0]),
    .b(entry_first_strobes[1]),
    .c(entry_first_strobes[2]),
    .vote(vote_entry_multiframe_copy)
  );

  vote3 u_vote_entry_multiframe_second_copy (
    .a(entry_first_strobes[0]),
    .b(entry_first_strobes[1]),
    .c(entry_first_strobes[2]),
    .vote(vote_entry_multiframe_second_copy)
  );

  // A pending restart flag waits for the first slot of a multiframe, which is the first entry under a new
  // transmit map. Written with any other entry, it would restart the output link inside the old multiframe.
  // The mark is kept three times, one copy for each of the FIFOs whose flags the output link votes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_idle <= 5'b11111;
      entry_restart <= 1'b0;
      entry_restart_copy <= 1'b0;
      entry_multiframe <= 1'b0;
      entry_multiframe_copy <= 1'b0;
      entry_multiframe_second_copy <= 1'b0;
      fifo_write_enable <= 1'b0;
    end else begin
      entry_idle <= stage_tx_idle;
      entry_restart <= tx_restart && vote_entry_restart;
      entry_restart_copy <= tx_restart_copy && vote_entry_restart_copy;
      entry_multiframe <= vote_entry_multiframe;
      entry_multiframe_copy <= vote_entry_multiframe_copy;
      entry_multiframe_second_copy <= vote_entry_multiframe_second_copy;
      fifo_write_enable <= (lmfc_phase == 2'd0);
    end
  end

  // The flag is kept twice, each copy loaded from its own request register and its own vote of the strobes,
  // and written only where both copies hold it, so a single upset or voter transient in either cone can
  // neither write a flag nor clear a pending request.
  assign entry_restart_written = entry_restart && entry_restart_copy;

  assign mark_upset = (entry_multiframe != entry_multiframe_copy) || (entry_multiframe != entry_multiframe_second_copy);

  // FIFOs 3 and 4 take the first mark, and their flag is not read
  for (genvar j = 0; j < 5; j++) begin : g_entry
    assign fifo_write_data[ENTRY_BITS*j +: ENTRY_VALID+1] = transmit_entries[LOGICAL_BITS*j +: 9];
    if (j == 1) begin : g_mark_copy
      assign fifo_write_data[ENTRY_BITS*j + ENTRY_MULTIFRAME] = entry_multiframe_copy;
    end else if (j == 2) begin : g_mark_second_copy
      assign fifo_write_data[ENTRY_BITS*j + ENTRY_MULTIFRAME] = entry_multiframe_second_copy;
    end else begin : g_mark
      assign fifo_write_data[ENTRY_BITS*j + ENTRY_MULTIFRAME] = entry_multiframe;
    end
    assign fifo_write_data[ENTRY_BITS*j + ENTRY_RESTART] = entry_restart_written;
    assign fifo_write_data[ENTRY_BITS*j + ENTRY_IDLE] = entry_idle[j];
    assign fifo_write_data[ENTRY_BITS*j + ENTRY_LID +: 2] = transmit_entries[LOGICAL_BITS*j+9 +: 2];
  end

  // transmit side status
  sync_bit u_tx_phase_sync (
    .clk(clk),
    .rst_n(tx_link_rst_n),
    .d(tx_data_phase),
    .q(tx_data_phase_sync)
  );

  sync_bit u_tx_error_sync (
    .clk(clk),
    .rst_n(tx_link_rst_n),
    .d(tx_fifo_error),
    .q(tx_fifo_error_sync)
  );

  sync_bit u_tx_upset_sync (
    .clk(clk),
    .rst_n(tx_link_rst_n),
    .d(tx_upset),
    .q(tx_upset_sync)
  );

  always_ff @(posedge clk or negedge tx_link_rst_n) begin
    if (!tx_link_rst_n) begin
      tx_fifo_error_previous <= 1'b0;
      tx_upset_previous <= 1'b0;
    end else begin
      tx_fifo_error_previous <= tx_fifo_error_sync;
      tx_upset_previous <= tx_upset_sync;
    end
  end

  // monitor counts of one lane, through a toggle handshake; lanes 6 and 7 are never requested
  assign count_ack_sync[7:6] = '0;
  assign count_request[7:6] = '0;
  assign rx_count_request = count_request[5:0];
  assign disp_counts[6] = '0;
  assign disp_counts[7] = '0;
  assign nit_counts[6] = '0;
  assign nit_counts[7] = '0;

  for (genvar i = 0; i < 6; i++) begin : g_count
    assign disp_counts[i] = rx_disp_count[8*i +: 8];
    assign nit_counts[i] = rx_nit_count[8*i +: 8];

    sync_bit u_ack_sync (
      .clk(clk),
      .rst_n(link_rst_n[i/3]),
      .d(rx_count_ack[i]),
      .q(count_ack_sync[i])
    );

    logic request;

    always_ff @(posedge clk or negedge link_rst_n[i/3]) begin
      if (!link_rst_n[i/3]) begin
        request <= 1'b0;
      end else if (count_select_write && count_select == 3'(i)) begin
        request <= !request;
      end
    end

    assign count_request[i] = request;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts_pending <= 1'b0;
      counts_valid <= 1'b0;
      counts_lane <= '0;
      disp_count <= '0;
      nit_count <= '0;
    end else if (count_select_write) begin
      counts_pending <= (count_select < 3'd6);
      counts_valid <= 1'b0;
      counts_lane <= count_select;
    end else if (counts_pending && count_ack_sync[counts_lane] == count_request[counts_lane]) begin
      counts_pending <= 1'b0;
      counts_valid <= 1'b1;
      disp_count <= disp_counts[counts_lane];
      nit_count <= nit_counts[counts_lane];
    end
  end

  // events and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_failed_previous <= '0;
    end else begin
      lane_failed_previous <= lane_failed_any;
    end
  end

  assign lane_fail_event = lane_failed_any & ~lane_failed_previous;

  assign irq_event[0] = remapped[0];
  assign irq_event[1] = remapped[1];
  assign irq_event[2] = spare_unavailable;
  assign irq_event[3] = ilas_mismatch;
  assign irq_event[4] = sysref_phase_error;
  // A restart flag is only loaded while a restart is pending, and the flag clears that request no earlier
  // than the cycle after, so a flag without a pending restart is an upset, as are copies, marks, strobes or
  // LMFC configuration copies that differ.
  assign restart_upset = (entry_restart && !tx_restart) || (entry_restart != entry_restart_copy)
                         || mark_upset || entry_first_upset || lmfc_config_upset;
  assign irq_event[5] = map_upset || restart_upset || tx_restart_error
                        || (tx_upset_sync && !tx_upset_previous)
                        || |(lane_in_read_map & (alignment_error | parity_error));
  assign irq_event[6] = |(lane_in_read_map & buffer_error);
  assign irq_event[7] = tx_fifo_error_sync && !tx_fifo_error_previous;

  irq_ctrl u_irq (
    .clk(clk),
    .rst_n(rst_n),
    .irq_event(irq_event),
    .lane_fail_event(lane_fail_event),
    .irq_status_clear(irq_status_clear),
    .lane_fail_clear(lane_fail_clear),
    .clear_data(clear_data),
    .irq_enable(irq_enable),
    .irq_status(irq_status),
    .lane_fail(lane_fail),
    .irq(irq)
  );

  logic tx_sync_n_sync;

  sync_bit u_tx_sync_n_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tx_sync_n),
    .q(tx_sync_n_sync)
  );

  assign status = {map_lost, tx_sync_n_sync, sync_n[1], sync_n[0], lmfc_aligned, tx_data_phase_sync, released[1], released[0]};

  reg_file u_reg_file (
    .clk(clk),
    .hard_rst_n(hard_rst_n),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .spi_request(spi_request),
    .spi_write(spi_write),
    .spi_address(spi_address),
    .spi_write_data(spi_write_data),
    .spi_ack(spi_ack),
    .spi_read_data(spi_read_data),
    .core_soft_reset(core_soft_reset),
    .rxa_soft_reset(rxa_soft_reset),
    .rxb_soft_reset(rxb_soft_reset),
    .tx_soft_reset(tx_soft_reset),
    .sysref_arm(sysref_arm),
    .link_enable(link_enable),
    .k_minus_1(k_minus_1),
    .threshold(threshold),
    .window(window),
    .did_a(did_a),
    .did_b(did_b),
    .tx_did(tx_did),
    .map_a(map_a),
    .map_b(map_b),
    .tx_fault(tx_fault),
    .irq_enable(irq_enable),
    .count_select(count_select),
    .map_a_write(map_a_write),
    .map_b_write(map_b_write),
    .tx_fault_write(tx_fault_write),
    .count_select_write(count_select_write),
    .irq_status_clear(irq_status_clear),
    .lane_fail_clear(lane_fail_clear),
    .clear_data(clear_data),
    .status(status),
    .lane_fail(lane_fail),
    .irq_status(irq_status),
    .active_map_a(active_map_a),
    .active_map_b(active_map_b),
    .active_tx_map(active_tx_map),
    .counts_valid(counts_valid),
    .disp_count(disp_count),
    .nit_count(nit_count),
    .ilas_status(ilas_status)
  );

  assign tx_enable = link_enable[2];

  // Checking waits for an edge in reset, because a random start state means nothing before reset has acted.
  // The flag has no reset and no load in the netlist, so synthesis removes it.
  /* verilator lint_off PROCASSINIT */ // the start value is for simulation only
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  // every read port of a link starts one cycle after the release, together
  for (genvar l = 0; l < 2; l++) begin : g_release_check
    assert property (@(posedge clk) disable iff (!link_rst_n[l] || !reset_seen)
                     $rose(release_start[l]) |=> &sram_read_enable[3*l +: 3]);

    assert property (@(posedge clk) disable iff (!link_rst_n[l] || !reset_seen)
                     |sram_read_enable[3*l +: 3] |-> &sram_read_enable[3*l +: 3]);
  end

  // the first character after a release is written into the transmit FIFOs six cycles after the release
  // register rises: stage 1 holds it at +4, the FIFO inputs at +5, and the FIFO takes it at the sixth edge
  // A realignment from the cycle before the release up to the check abandons the release and moves the
  // FIFO write with the LMFC, so that release is not checked.
  for (genvar k = 0; k < 4; k++) begin : g_latency_check
    localparam int LINK = k / 2;
    assert property (@(posedge clk) disable iff (!link_rst_n[LINK] || !reset_seen)
                     $past(release_start[LINK], 4) && !$past(release_start[LINK], 5) && logical_select[3*k +: 3] != 3'd7
                     && !(lmfc_realigned || $past(lmfc_realigned, 1) || $past(lmfc_realigned, 2)
                          || $past(lmfc_realigned, 3) || $past(lmfc_realigned, 4) || $past(lmfc_realigned, 5))
                     |-> logical_characters[STAGE_BITS*k + CHAR_ILAS] && logical_characters[STAGE_BITS*k + CHAR_MULTIFRAME]);

    assert property (@(posedge clk) disable iff (!link_rst_n[LINK] || !reset_seen)
                     $past(release_start[LINK], 5) && !$past(release_start[LINK], 6)
                     && !(lmfc_realigned || $past(lmfc_realigned, 1) || $past(lmfc_realigned, 2)
                          || $past(lmfc_realigned, 3) || $past(lmfc_realigned, 4) || $past(lmfc_realigned, 5)
                          || $past(lmfc_realigned, 6))
                     |-> fifo_write_enable && entry_multiframe);
  end

  // one FIFO write in every character slot
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   fifo_write_enable |-> !$past(fifo_write_enable) && !$past(fifo_write_enable, 2));

endmodule
