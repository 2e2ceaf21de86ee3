module tx_fifo_ctrl #(
  parameter int DEPTH = 8,
  parameter int LANES = 5
) (
  input  logic                               write_clk,
  input  logic                               write_rst_n,
  input  logic                               write_enable,
  input  logic [LANES*($clog2(DEPTH)+1)-1:0] write_counts,
  output logic                               write_accept,
  output logic                               write_load,
  output logic [$clog2(DEPTH):0]             write_load_count,
  input  logic                               read_clk,
  input  logic                               read_rst_n,
  input  logic                               read_enable,
  input  logic [LANES*($clog2(DEPTH)+1)-1:0] read_counts,
  output logic                               read_accept,
  output logic                               read_load,
  output logic [$clog2(DEPTH):0]             read_load_count,
  output logic [$clog2(DEPTH):0]             read_level,
  output logic                               read_overflow,
  output logic                               count_error
);

  // Counts run modulo 2 x DEPTH in a window of the reflected Gray code centred in its 2^N range. The two
  // ends of that window differ in the top bit only, which keeps one bit change per step for any even span.
  // The code that crosses is taken relative to the first one, so it resets to zero like the synchronizer
  // flops.
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;
  localparam int SPAN = 2 * DEPTH;
  localparam logic [POINTER_BITS-1:0] FIRST = POINTER_BITS'(((1 << POINTER_BITS) - SPAN) / 2);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(((1 << POINTER_BITS) - SPAN) / 2 + SPAN - 1);

  if (LANES < 3) begin : g_lanes_check
    $fatal(1, "tx_fifo_ctrl needs three lanes or more for a majority");
  end

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_code(input logic [POINTER_BITS-1:0] value);
    return to_gray(value) ^ to_gray(FIRST);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_code(input logic [POINTER_BITS-1:0] value);
    return from_gray(value ^ to_gray(FIRST));
  endfunction

  function automatic logic [POINTER_BITS-1:0] distance(input logic [POINTER_BITS-1:0] ahead,
                                                      input logic [POINTER_BITS-1:0] behind);
    logic [POINTER_BITS:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    if (ahead < behind) begin
      difference = difference + (POINTER_BITS+1)'(SPAN);
    end
    return difference[POINTER_BITS-1:0];
  endfunction

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] value);
    return (value == LAST) ? FIRST : value + 1'b1;
  endfunction

  // bitwise majority of the lanes' counts
  function automatic logic [POINTER_BITS-1:0] majority(input logic [LANES*POINTER_BITS-1:0] counts);
    logic [POINTER_BITS-1:0] result;
    int ones;
    for (int b = 0; b < POINTER_BITS; b++) begin
      ones = 0;
      for (int l = 0; l < LANES; l++) begin
        ones = ones + int'(counts[l*POINTER_BITS + b]);
      end
      result[b] = (2 * ones > LANES);
    end
    return result;
  endfunction

  function automatic logic differ(input logic [LANES*POINTER_BITS-1:0] counts);
    logic result;
    result = 1'b0;
    for (int l = 1; l < LANES; l++) begin
      result = result || (counts[l*POINTER_BITS +: POINTER_BITS] != counts[0 +: POINTER_BITS]);
    end
    return result;
  endfunction

  logic [POINTER_BITS-1:0] write_majority;
  logic                    write_counts_differ;
  logic                    write_gray_differs;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] write_fill;
  logic [POINTER_BITS-1:0] read_gray_previous;
  logic                    read_view_moved;
  logic                    full_if_held;
  logic                    full_if_moved;
  logic                    full;
  logic                    write_count_error;
  logic                    write_error_toggle;
  logic                    write_error_acknowledged;
  logic                    overflow_toggle;
  logic                    overflow_acknowledged;
  logic [POINTER_BITS-1:0] read_majority;
  logic                    read_counts_differ;
  logic                    read_gray_differs;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    read_count_error;
  logic                    write_error_synced;
  logic                    write_error_seen;
  logic                    write_error_arrived;
  logic                    overflow_synced;
  logic                    overflow_seen;
  logic                    read_settled;

  // write side, one view of the read count for all five FIFOs
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_read_pointer_sync
    sync_bit u_sync (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .d(read_gray[i]),
      .q(read_gray_synced[i])
    );
  end

  assign write_majority = majority(write_counts);
  assign write_counts_differ = differ(write_counts);
  assign write_gray_differs = (write_gray != to_code(write_majority));
  assign write_fill = distance(write_majority, from_code(read_gray_synced));

  // The full decision is worked out a cycle ahead from the fill and the write of this cycle, for a view
  // that holds or steps by one read, as a view of reads 20 ns apart does between two core_clk edges.
  // The accept then reaches the entry gates and counts of all five FIFOs through a compare of registers.
  assign read_view_moved = (read_gray_synced != read_gray_previous);
  assign full = read_view_moved ? full_if_moved : full_if_held;
  assign write_accept = write_enable && !full;
  // Writes come in every third cycle at most, so a difference is loaded in the next cycle without one,
  // and the majority needs no step.
  assign write_load = write_counts_differ && !write_enable;
  assign write_load_count = write_majority;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_gray <= '0;
      write_count_error <= 1'b0;
      read_gray_previous <= '0;
      full_if_held <= 1'b0;
      full_if_moved <= 1'b0;
    end else begin
      write_gray <= write_accept ? to_code(step(write_majority)) : to_code(write_majority);
      write_count_error <= write_counts_differ || write_gray_differs;
      read_gray_previous <= read_gray_synced;
      full_if_held <= write_accept ? (write_fill >= POINTER_BITS'(DEPTH - 1)) : (write_fill >= POINTER_BITS'(DEPTH));
      full_if_moved <= write_accept ? (write_fill >= POINTER_BITS'(DEPTH)) : (write_fill >= POINTER_BITS'(DEPTH + 1));
    end
  end

  // A write count difference reaches the read side as a toggle, which moves again only once the read side
  // has seen its last move. A difference found before that joins the one in flight.
  sync_bit u_write_error_acknowledge_sync (
    .clk(write_clk),
    .rst_n(1'b1),
    .d(write_error_seen),
    .q(write_error_acknowledged)
  );

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_error_toggle <= 1'b0;
    end else if (write_count_error && (write_error_toggle == write_error_acknowledged)) begin
      write_error_toggle <= !write_error_toggle;
    end
  end

  // A write refused at full is reported to the read side, whose view of the level lags and can stay
  // inside the level window while the FIFOs run full. The toggle moves again only once the read side
  // has seen its last move, so two refused writes never cancel.
  sync_bit u_overflow_acknowledge_sync (
    .clk(write_clk),
    .rst_n(1'b1),
    .d(overflow_seen),
    .q(overflow_acknowledged)
  );

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (write_enable && full && (overflow_toggle == overflow_acknowledged)) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // read side, one view of the write count for all five FIFOs
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_write_pointer_sync
    sync_bit u_sync (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .d(write_gray[i]),
      .q(write_gray_synced[i])
    );
  end

  assign read_majority = majority(read_counts);
  assign read_counts_differ = differ(read_counts);
  assign read_gray_differs = (read_gray != to_code(read_majority));
  assign read_level = distance(from_code(write_gray_synced), read_majority);
  assign read_accept = read_enable && (read_level != '0);
  assign read_load = read_counts_differ;
  assign read_load_count = read_majority;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_gray <= '0;
      read_count_error <= 1'b0;
    end else begin
      read_gray <= read_accept ? to_code(step(read_majority)) : to_code(read_majority);
      read_count_error <= read_counts_differ || read_gray_differs;
    end
  end

  // The toggles' synchronizers and last-seen copies have no reset and follow the toggles also while
  // read_rst_n is low, so a toggle left at 1 by the write side is never taken for a report.
  sync_bit u_write_error_sync (
    .clk(read_clk),
    .rst_n(1'b1),
    .d(write_error_toggle),
    .q(write_error_synced)
  );

  sync_bit u_overflow_sync (
    .clk(read_clk),
    .rst_n(1'b1),
    .d(overflow_toggle),
    .q(overflow_synced)
  );

  always_ff @(posedge read_clk) begin
    write_error_seen <= write_error_synced;
    overflow_seen <= overflow_synced;
  end

  // A read clock that starts only after the reset has been released leaves reset at its second edge, when
  // the last-seen copies still hold their power-up values. The first comparison waits one more edge.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_settled <= 1'b0;
      write_error_arrived <= 1'b0;
      read_overflow <= 1'b0;
    end else begin
      read_settled <= 1'b1;
      write_error_arrived <= read_settled && (write_error_synced != write_error_seen);
      read_overflow <= read_settled && (overflow_synced != overflow_seen);
    end
  end

  assign count_error = read_count_error || write_error_arrived;

endmodule
