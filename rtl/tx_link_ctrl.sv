module tx_link_ctrl
  import granite_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              sync_n,
  input  logic                              link_enable,
  input  logic [4:0]                        k_minus_1,
  input  logic [7:0]                        did,
  input  logic [$clog2(DEPTH):0]            fifo_level,
  input  logic                              fifo_overflow,
  input  logic                              fifo_count_error,
  input  logic [TX_LANES-1:0]               entry_restart,
  input  logic [2:0]                        entry_multiframe,
  output logic                              fifo_read_enable,
  output logic                              data_phase,
  output logic                              fifo_error,
  output logic                              tx_upset,
  output logic                              character_valid,
  output logic                              ilas_phase,
  output logic [1:0]                        ilas_multiframe,
  output logic [4:0]                        frame,
  output logic                              last_frame,
  output logic [4:0]                        link_k_minus_1,
  output logic [7:0]                        link_did,
  output logic                              encode_enable,
  output logic [2:0]                        gearbox_phase
);

  localparam int LEVEL_BITS = $clog2(DEPTH) + 1;
  localparam int START_LEVEL = DEPTH / 2;

  // the read side sees about two entries fewer than the FIFO holds. In normal
  // running it reads START_LEVEL to START_LEVEL + 2, and outside the window
  // below an entry has been or is about to be repeated or dropped.
  localparam int LOW_LEVEL = 1;
  localparam int HIGH_LEVEL = DEPTH - 2;
  localparam int DRAIN_LEVEL = 1;

  // The state and both multiframe counts step in Gray code, so that every step of the sequence changes one
  // bit and a missed or extra step changes the sequence parity. The second ILAS multiframe, which
  // tx_ilas_gen looks for, is 01 in either code.
  typedef enum logic [1:0] {
    CGS = 2'b00,
    ILAS = 2'b01,
    DATA = 2'b11
  } link_state_t;

  typedef struct packed {
    link_state_t state;
    logic [1:0]  cgs_multiframes;
    logic [1:0]  ilas_multiframe;
  } link_sequence_t;

  localparam logic [1:0] CGS_DONE = 2'b11;
  localparam logic [1:0] ILAS_LAST = 2'b10;

  function automatic logic [1:0] gray_step(input logic [1:0] value);
    return {value[0], !value[1]};
  endfunction

  function automatic link_sequence_t sequence_step(input link_sequence_t current,
                                                   input logic start,
                                                   input logic restart,
                                                   input logic sync_high);
    link_sequence_t next;
    next = current;
    if (restart) begin
      next.state = CGS;
      next.cgs_multiframes = 2'b00;
      next.ilas_multiframe = 2'b00;
    end else if (start) begin
      case (current.state)
        CGS: begin
          if (current.cgs_multiframes == CGS_DONE && sync_high) begin
            next.state = ILAS;
          end else if (current.cgs_multiframes != CGS_DONE) begin
            next.cgs_multiframes = gray_step(current.cgs_multiframes);
          end
        end
        ILAS: begin
          if (current.ilas_multiframe == ILAS_LAST) begin
            next.state = DATA;
          end else begin
            next.ilas_multiframe = gray_step(current.ilas_multiframe);
          end
        end
        default: begin
        end
      endcase
    end
    return next;
  endfunction

  function automatic logic [4:0] frame_step(input logic [4:0] current,
                                            input logic slot,
                                            input logic start,
                                            input logic [4:0] last);
    if (!slot) begin
      return current;
    end
    if (start || current == last) begin
      return 5'd0;
    end
    return current + 5'd1;
  endfunction

  // static configuration, taken as the domain leaves reset and kept in three registers each
  logic configured;
  logic configured_upset;
  logic k_minus_1_upset;
  logic did_upset;
  logic config_upset;

  config_keep #(
    .WIDTH(1),
    .ASYNC_RESET(1'b1)
  ) u_keep_configured (
    .clk(clk),
    .rst_n(rst_n),
    .load(!configured),
    .d(1'b1),
    .value(configured),
    .upset(configured_upset)
  );

  config_keep #(
    .WIDTH(5),
    .ASYNC_RESET(1'b1)
  ) u_keep_k_minus_1 (
    .clk(clk),
    .rst_n(rst_n),
    .load(!configured),
    .d((k_minus_1 < 5'd16) ? 5'd16 : k_minus_1),
    .value(link_k_minus_1),
    .upset(k_minus_1_upset)
  );

  config_keep #(
    .WIDTH(8),
    .ASYNC_RESET(1'b1)
  ) u_keep_did (
    .clk(clk),
    .rst_n(rst_n),
    .load(!configured),
    .d(did),
    .value(link_did),
    .upset(did_upset)
  );

  assign config_upset = configured_upset || k_minus_1_upset || did_upset;

  // pin synchronizers
  logic sync_n_synced;
  logic enable_synced;

  sync_bit u_sync_n (
    .clk(clk),
    .rst_n(rst_n),
    .d(sync_n),
    .q(sync_n_synced)
  );

  sync_bit u_sync_enable (
    .clk(clk),
    .rst_n(rst_n),
    .d(link_enable),
    .q(enable_synced)
  );

  // SYNC~ low for five cycles in a row
  logic [2:0] sync_low_count;
  logic       sync_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_low_count <= 3'd0;
    end else if (sync_n_synced) begin
      sync_low_count <= 3'd0;
    end else if (sync_low_count != 3'd5) begin
      sync_low_count <= sync_low_count + 3'd1;
    end
  end

  assign sync_lost = (sync_low_count == 3'd5);

  // gearbox phase, four characters in five cycles
  logic [2:0] phase;
  logic [2:0] phase_next;

  assign phase_next = (phase == 3'd4) ? 3'd0 : phase + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase_next;
    end
  end

  // FIFO level, one view for all five FIFOs
  // The level does not yet show the read that fifo_read_enable makes in this cycle, so it is taken net of that read.
  logic [LEVEL_BITS-1:0] level_after_read;
  logic                  level_at_start;
  logic                  level_drained;
  logic                  level_above_start;
  logic                  level_outside;

  assign level_after_read = (fifo_read_enable && fifo_level != '0) ? fifo_level - 1'b1 : fifo_level;
  assign level_at_start = (level_after_read == LEVEL_BITS'(START_LEVEL));
  assign level_drained = (level_after_read <= LEVEL_BITS'(DRAIN_LEVEL));
  assign level_above_start = (level_after_read > LEVEL_BITS'(START_LEVEL));
  assign level_outside = (fifo_level < LEVEL_BITS'(LOW_LEVEL)) || (fifo_level > LEVEL_BITS'(HIGH_LEVEL));

  // Reads of all five FIFOs start in one cycle once the level shows exactly half the depth, reached from
  // below as after reset. After a level error the FIFOs are first drained to DRAIN_LEVEL and then refill
  // with no reads. A drain that stops at the start level lags the writes by the reads in flight and runs the
  // FIFOs full at the minimum depth. Counts that differ are a level error also while the reads are stopped,
  // and start the drain again.
  logic running;
  logic running_next;
  logic refill;
  logic level_error;
  logic restart_flags_differ;

  // an overflow is reported a few cycles late, so a start waits until every report of the drain is in
  localparam int OVERFLOW_LATENCY = 4;

  logic [2:0] overflow_quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_quiet <= '0;
    end else if (fifo_overflow) begin
      overflow_quiet <= '0;
    end else if (overflow_quiet != 3'(OVERFLOW_LATENCY)) begin
      overflow_quiet <= overflow_quiet + 3'd1;
    end
  end

  assign level_error = fifo_count_error || (running && (level_outside || fifo_overflow));
  assign running_next = running ? !level_error
                                : (refill && level_at_start && overflow_quiet == 3'(OVERFLOW_LATENCY) && !level_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      refill <= 1'b0;
      fifo_read_enable <= 1'b0;
      fifo_error <= 1'b0;
    end else begin
      running <= running_next;
      if (running || running_next || level_error) begin
        refill <= 1'b0;
      end else if (refill) begin
        refill <= !level_above_start;
      end else begin
        refill <= level_drained;
      end
      if (running_next) begin
        fifo_read_enable <= (phase_next != 3'd4);
      end else if (running || refill) begin
        fifo_read_enable <= 1'b0;
      end else begin
        fifo_read_enable <= !level_drained;
      end
      // held until the reads run again, so that the core takes it also after a stall of core_clk
      if (level_error || restart_flags_differ) begin
        fifo_error <= 1'b1;
      end else if (running) begin
        fifo_error <= 1'b0;
      end
    end
  end

  // character that left the FIFOs in the previous cycle
  logic slot_read;
  logic entry_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_read <= 1'b0;
      entry_read <= 1'b0;
    end else begin
      slot_read <= (phase != 3'd4);
      entry_read <= running && (phase != 3'd4);
    end
  end

  // The five lanes' restart flags of one read come from one write, so flags that differ are an upset of an
  // entry. It is reported as a FIFO error, and the set flag restarts the output link.
  assign restart_flags_differ = entry_read && (|entry_restart) && !(&entry_restart);

  // multiframe flag votes, one voter for each register that takes the flag
  logic vote_frame;
  logic vote_last_frame;
  logic vote_state;
  logic vote_cgs_multiframes;
  logic vote_ilas_multiframe;
  logic vote_ilas_phase;
  logic vote_data_phase;
  logic vote_frame_aligned;
  logic vote_sequence_parity;
  logic vote_frame_error;

  vote3 u_vote_frame (
    .a(entry_multiframe[0]),
    .b(entry_multiframe[1]),
    .c(entry_multiframe[2]),
    .vote(vote_frame)
  );

  vote3 u_vote_last_frame (
    .a(entry_multiframe[0]),
    .b(entry_multiframe[1]),
    .c(entry_multiframe[2]),
    .vote(vote_last_frame)
  );

  vote3 u_vote_state (
    .a(entry_multiframe[0]),
    .b(entry_multiframe[1]),
    .c(entry_multiframe[2]),
    .vote(vote_state)
  );

  vote3 u_vote_cgs_multiframes (
    .a(entry_multiframe[0]),
    .b(entry_multiframe[1]),
    .c(entry_multiframe[2]),
    .vote(vote_cgs_multiframes)
  );

  vote3 u_vote_ilas_multiframe (
    .a(entry_multiframe[0]),
    .b(entry_multiframe[1]),
    .c(entry_multiframe[2]),
    .vote(vote_ilas_multiframe)
  );

  vote3 u_vote_ilas_phase (
    .a(entry_multiframe[0]),
    .b(entry_multiframe[1]),
    .c(entry_multiframe[2]),
    .vote(vote_ilas_phase)
  );

  vote3 u_vote_data_phase (
    .a(entry_multiframe[0]),
    .b(entry_multiframe[1]),
    .c(entry_multiframe[2]),
    .vote(vote_data_phase)
  );

  vote3 u_vote_frame_aligned (
    .a(entry_multiframe[0]),
    .b(entry_multiframe[1]),
    .c(entry_multiframe[2]),
    .vote(vote_frame_aligned)
  );

  vote3 u_vote_sequence_parity (
    .a(entry_multiframe[0]),
    .b(entry_multiframe[1]),
    .c(entry_multiframe[2]),
    .vote(vote_sequence_parity)
  );

  vote3 u_vote_frame_error (
    .a(entry_multiframe[0]),
    .b(entry_multiframe[1]),
    .c(entry_multiframe[2]),
    .vote(vote_frame_error)
  );

  // The stored flags of one read come from three mark registers of one write, so flags that differ are an
  // upset, which the votes mask.
  logic flags_differ;

  assign flags_differ = entry_read && (|entry_multiframe) && !(&entry_multiframe);

  // link state, one step per character
  link_state_t    state;
  logic [1:0]     cgs_multiframes;
  logic           sequence_parity;
  logic           frame_aligned;
  logic           frame_error;
  logic           cross_check_enable;
  link_sequence_t current_sequence;
  // each register of the sequence takes its own field of a step worked out from its own vote
  /* verilator lint_off UNUSEDSIGNAL */
  link_sequence_t sequence_for_state;
  link_sequence_t sequence_for_cgs_multiframes;
  link_sequence_t sequence_for_ilas_multiframe;
  link_sequence_t sequence_for_ilas_phase;
  link_sequence_t sequence_for_data_phase;
  /* verilator lint_on UNUSEDSIGNAL */
  link_sequence_t sequence_for_parity;
  logic [4:0]     frame_for_frame;
  logic [4:0]     frame_for_last_frame;
  logic           sequence_error;
  logic           last_frame_error;
  logic           restart;

  assign current_sequence = {state, cgs_multiframes, ilas_multiframe};

  // The registers of the sequence must agree with each other in every cycle. A difference is reported and
  // restarts the output link, which rewrites all of them.
  assign sequence_error = (ilas_phase != (state == ILAS))
                       || (data_phase != (state == DATA))
                       || (sequence_parity != ^current_sequence);
  assign last_frame_error = cross_check_enable && (last_frame != (frame == link_k_minus_1));

  assign restart = !enable_synced
                || !running
                || level_error
                || (entry_read && (|entry_restart))
                || (sync_lost && state != CGS)
                || sequence_error;

  assign sequence_for_state = sequence_step(current_sequence, entry_read && vote_state, restart, sync_n_synced);
  assign sequence_for_cgs_multiframes = sequence_step(current_sequence, entry_read && vote_cgs_multiframes, restart, sync_n_synced);
  assign sequence_for_ilas_multiframe = sequence_step(current_sequence, entry_read && vote_ilas_multiframe, restart, sync_n_synced);
  assign sequence_for_ilas_phase = sequence_step(current_sequence, entry_read && vote_ilas_phase, restart, sync_n_synced);
  assign sequence_for_data_phase = sequence_step(current_sequence, entry_read && vote_data_phase, restart, sync_n_synced);
  assign sequence_for_parity = sequence_step(current_sequence, entry_read && vote_sequence_parity, restart, sync_n_synced);
  assign frame_for_frame = frame_step(frame, slot_read, entry_read && vote_frame, link_k_minus_1);
  assign frame_for_last_frame = frame_step(frame, slot_read, entry_read && vote_last_frame, link_k_minus_1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CGS;
      cgs_multiframes <= 2'b00;
      ilas_multiframe <= 2'b00;
      sequence_parity <= 1'b0;
      frame <= 5'd0;
      last_frame <= 1'b0;
      character_valid <= 1'b0;
      ilas_phase <= 1'b0;
      data_phase <= 1'b0;
    end else begin
      state <= sequence_for_state.state;
      cgs_multiframes <= sequence_for_cgs_multiframes.cgs_multiframes;
      ilas_multiframe <= sequence_for_ilas_multiframe.ilas_multiframe;
      sequence_parity <= ^sequence_for_parity;
      frame <= frame_for_frame;
      last_frame <= (frame_for_last_frame == link_k_minus_1);
      character_valid <= slot_read;
      ilas_phase <= (sequence_for_ilas_phase.state == ILAS);
      data_phase <= (sequence_for_data_phase.state == DATA);
    end
  end

  // Frame check: a multiframe start must find the frame count at its last frame. The first start after
  // reset and after each start of the reads aligns the count without a report, and so does a start in an
  // entry that restarts the link, since an LMFC realignment moves the start in that entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_aligned <= 1'b0;
      frame_error <= 1'b0;
      cross_check_enable <= 1'b0;
      tx_upset <= 1'b0;
    end else begin
      frame_aligned <= running && (frame_aligned || (entry_read && vote_frame_aligned));
      frame_error <= entry_read && vote_frame_error && running && frame_aligned && !(|entry_restart)
                     && (frame != link_k_minus_1);
      cross_check_enable <= configured;
      tx_upset <= flags_differ || frame_error || sequence_error || last_frame_error || config_upset;
    end
  end

  // the encoder and the gearbox take a character two and three cycles after
  // the outputs above, so their strobes are offset on the phase count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encode_enable <= 1'b1;
      gearbox_phase <= 3'd1;
    end else begin
      encode_enable <= (phase_next != 3'd2);
      gearbox_phase <= (phase_next == 3'd4) ? 3'd0 : phase_next + 3'd1;
    end
  end

endmodule
