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
  input  logic [TX_LANES*($clog2(DEPTH)+1)-1:0] fifo_level,
  input  logic [TX_LANES-1:0]               fifo_overflow,
  input  logic [TX_LANES-1:0]               entry_restart,
  input  logic                              entry_multiframe,
  output logic [TX_LANES-1:0]               fifo_read_enable,
  output logic                              data_phase,
  output logic                              fifo_error,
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

  typedef enum logic [1:0] {
    CGS,
    ILAS,
    DATA
  } link_state_t;

  // static configuration, taken as the domain leaves reset
  logic configured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured <= 1'b0;
      link_k_minus_1 <= 5'd0;
      link_did <= 8'd0;
    end else if (!configured) begin
      configured <= 1'b1;
      link_k_minus_1 <= (k_minus_1 < 5'd16) ? 5'd16 : k_minus_1;
      link_did <= did;
    end
  end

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

  // FIFO levels
  // The level does not yet show the read that fifo_read_enable makes in this cycle, so it is taken net of that read.
  logic [TX_LANES-1:0] level_at_start;
  logic [TX_LANES-1:0] level_drained;
  logic [TX_LANES-1:0] level_above_start;
  logic [TX_LANES-1:0] level_outside;

  for (genvar i = 0; i < TX_LANES; i++) begin : g_level
    logic [LEVEL_BITS-1:0] level;
    logic [LEVEL_BITS-1:0] level_after_read;

    assign level = fifo_level[LEVEL_BITS*i +: LEVEL_BITS];
    assign level_after_read = (fifo_read_enable[i] && level != '0) ? level - 1'b1 : level;
    assign level_at_start[i] = (level_after_read == LEVEL_BITS'(START_LEVEL));
    assign level_drained[i] = (level_after_read <= LEVEL_BITS'(DRAIN_LEVEL));
    assign level_above_start[i] = (level_after_read > LEVEL_BITS'(START_LEVEL));
    assign level_outside[i] = (level < LEVEL_BITS'(LOW_LEVEL)) || (level > LEVEL_BITS'(HIGH_LEVEL));
  end

  // Reads of all five FIFOs start in one cycle once each shows exactly half its depth, reached from below
  // as after reset. After a level error every FIFO is first drained to DRAIN_LEVEL and then refills with
  // no reads. A drain that stops at the start level lags the writes by the reads in flight and runs the
  // FIFO full at the minimum depth.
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
    end else if (|fifo_overflow) begin
      overflow_quiet <= '0;
    end else if (overflow_quiet != 3'(OVERFLOW_LATENCY)) begin
      overflow_quiet <= overflow_quiet + 3'd1;
    end
  end

  assign level_error = running && (|level_outside || |fifo_overflow);
  assign running_next = running ? !level_error
                                : (refill && (&level_at_start) && overflow_quiet == 3'(OVERFLOW_LATENCY));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      refill <= 1'b0;
      fifo_read_enable <= '0;
      fifo_error <= 1'b0;
    end else begin
      running <= running_next;
      if (running || running_next) begin
        refill <= 1'b0;
      end else if (refill) begin
        refill <= !(|level_above_start);
      end else begin
        refill <= &level_drained;
      end
      if (running_next) begin
        fifo_read_enable <= {TX_LANES{phase_next != 3'd4}};
      end else if (running || refill) begin
        fifo_read_enable <= '0;
      end else begin
        fifo_read_enable <= ~level_drained;
      end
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

  // link state, one step per character
  link_state_t state;
  link_state_t state_next;
  logic [1:0]  cgs_multiframes;
  logic [1:0]  cgs_multiframes_next;
  logic [1:0]  ilas_multiframe_next;
  logic [4:0]  frame_next;
  logic        multiframe_start;
  logic        restart;

  assign multiframe_start = entry_read && entry_multiframe;
  assign restart = !enable_synced
                || !running
                || level_error
                || (entry_read && (|entry_restart))
                || (sync_lost && state != CGS);

  always_comb begin
    state_next = state;
    cgs_multiframes_next = cgs_multiframes;
    ilas_multiframe_next = ilas_multiframe;
    frame_next = frame;
    if (slot_read) begin
      if (multiframe_start || frame == link_k_minus_1) begin
        frame_next = 5'd0;
      end else begin
        frame_next = frame + 5'd1;
      end
    end
    if (restart) begin
      state_next = CGS;
      cgs_multiframes_next = 2'd0;
    end else if (multiframe_start) begin
      case (state)
        CGS: begin
          if (cgs_multiframes == 2'd2 && sync_n_synced) begin
            state_next = ILAS;
            ilas_multiframe_next = 2'd0;
          end else if (cgs_multiframes != 2'd2) begin
            cgs_multiframes_next = cgs_multiframes + 2'd1;
          end
        end
        ILAS: begin
          if (ilas_multiframe == 2'd3) begin
            state_next = DATA;
          end else begin
            ilas_multiframe_next = ilas_multiframe + 2'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CGS;
      cgs_multiframes <= 2'd0;
      ilas_multiframe <= 2'd0;
      frame <= 5'd0;
      last_frame <= 1'b0;
      character_valid <= 1'b0;
      ilas_phase <= 1'b0;
      data_phase <= 1'b0;
    end else begin
      state <= state_next;
      cgs_multiframes <= cgs_multiframes_next;
      ilas_multiframe <= ilas_multiframe_next;
      frame <= frame_next;
      last_frame <= (frame_next == link_k_minus_1);
      character_valid <= slot_read;
      ilas_phase <= (state_next == ILAS);
      data_phase <= (state_next == DATA);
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
