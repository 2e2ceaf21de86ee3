module rx_buffer_read
  import granite_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           release_start,
  input  logic                           released,
  input  logic                           restart,
  input  logic                           data_phase,
  input  logic                           slot_start,
  input  logic                           boundary_slot,
  input  logic [POINTER_BITS-1:0]        write_pointer_gray,
  input  logic [BUFFER_ADDRESS_BITS-1:0] ilas_start_address,
  input  logic                           cgs_done,
  input  logic                           ilas_started,
  input  logic                           lane_failed,
  output logic                           read_enable,
  output logic [BUFFER_ADDRESS_BITS-1:0] read_address,
  input  logic [31:0]                    read_data,
  output logic [CHAR_BITS-1:0]           character,
  output logic                           cgs_done_sync,
  output logic                           ilas_started_sync,
  output logic                           lane_failed_sync,
  output logic                           ilas_dropped,
  output logic                           ready,
  output logic                           buffer_error,
  output logic                           alignment_error,
  output logic                           parity_error
);

  logic [POINTER_BITS-1:0]        pointer_gray_sync;
  logic [BUFFER_ADDRESS_BITS-1:0] pointer_binary;
  logic [BUFFER_ADDRESS_BITS-1:0] start_address;
  logic                           start_valid;
  logic                           words_valid;
  logic [BUFFER_ADDRESS_BITS-1:0] stored_words;
  logic [BUFFER_ADDRESS_BITS-1:0] unread_words;
  logic [2:0]                     slot_count;
  logic                           upper_half;
  logic [31:0]                    captured;

  // crossings from the lane
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_pointer_sync
    sync_bit u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(write_pointer_gray[i]),
      .q(pointer_gray_sync[i])
    );
  end

  sync_bit u_cgs_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cgs_done),
    .q(cgs_done_sync)
  );

  sync_bit u_ilas_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ilas_started),
    .q(ilas_started_sync)
  );

  sync_bit u_failed_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(lane_failed),
    .q(lane_failed_sync)
  );

  // The start address is stable while the synchronized flag is high. The start is dropped while the link
  // restarts and taken again as the flag rises after it, which for a lane of the map is its new ILAS,
  // since SYNC~ rises only on lanes that wait for theirs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_address <= '0;
      start_valid <= 1'b0;
    end else begin
      start_valid <= ilas_started_sync && !restart;
      if (ilas_started_sync && !start_valid) begin
        start_address <= ilas_start_address;
      end
    end
  end

  assign ilas_dropped = start_valid && !ilas_started_sync;

  // gray to binary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_binary <= '0;
    end else begin
      for (int i = 0; i < BUFFER_ADDRESS_BITS; i++) begin
        pointer_binary[i] <= ^(pointer_gray_sync >> i);
      end
    end
  end

  // pointer distances, modulo the buffer size
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_words <= '0;
      unread_words <= '0;
    end else begin
      stored_words <= pointer_binary - start_address;
      unread_words <= pointer_binary - read_address;
    end
  end

  // stored_words is taken against the new start one cycle after the start loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      words_valid <= start_valid;
      ready <= words_valid && start_valid && ilas_started_sync && (stored_words >= 9'd2) && !stored_words[8];
    end
  end

  // read port, one word every six cycles from the release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
      slot_count <= '0;
    end else if (release_start) begin
      read_enable <= 1'b1;
      read_address <= start_address;
      slot_count <= '0;
    end else begin
      read_enable <= released && (slot_count == 3'd5);
      if (read_enable) begin
        read_address <= read_address + 1'b1;
      end
      slot_count <= (slot_count == 3'd5) ? 3'd0 : slot_count + 3'd1;
    end
  end

  // the read address has already moved to the next word when unread_words is sampled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_error <= 1'b0;
    end else begin
      buffer_error <= released && (slot_count == 3'd4) && ((unread_words == 9'd0) || (unread_words > 9'd509));
    end
  end

  // capture with no logic ahead of the flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_half <= 1'b0;
    end else if (slot_count == 3'd4) begin
      upper_half <= 1'b1;
    end else if (slot_count == 3'd1) begin
      upper_half <= 1'b0;
    end
  end

  // unpack
  assign character = upper_half ? captured[31:16] : captured[15:0];

  // lane status on the unpacked character
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alignment_error <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      alignment_error <= data_phase && slot_start && (character[CHAR_MULTIFRAME] != boundary_slot);
      parity_error <= released && slot_start && (^character[CHAR_PARITY:0]);
    end
  end

endmodule
