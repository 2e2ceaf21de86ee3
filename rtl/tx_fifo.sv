module tx_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 14
) (
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   scan_en,
  input  logic                   write_enable,
  input  logic [WIDTH-1:0]       write_data,
  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   read_enable,
  output logic [WIDTH-1:0]       read_data,
  output logic [$clog2(DEPTH):0] read_level,
  output logic                   read_overflow
);

  // pointers count modulo 2 x DEPTH in a window of the reflected Gray code
  // centred in its 2^N range. The two ends of that window differ in the top
  // bit only, which keeps one bit change per step for any even span. The code
  // that crosses is taken relative to the first one, so it resets to zero like
  // the synchronizer flops.
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;
  localparam int SPAN = 2 * DEPTH;
  localparam logic [POINTER_BITS-1:0] FIRST = POINTER_BITS'(((1 << POINTER_BITS) - SPAN) / 2);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(((1 << POINTER_BITS) - SPAN) / 2 + SPAN - 1);

  if (DEPTH < 2) begin : g_depth_check
    $fatal(1, "tx_fifo needs DEPTH of 2 or more");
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

  logic [POINTER_BITS-1:0] write_count;
  logic [POINTER_BITS-1:0] write_gray;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] write_fill;
  logic                    full;
  logic                    write_accept;
  logic [POINTER_BITS-1:0] write_count_next;
  logic [POINTER_BITS-1:0] write_offset;
  logic [ADDRESS_BITS-1:0] write_address_next;
  logic [POINTER_BITS-1:0] read_count;
  logic [POINTER_BITS-1:0] read_gray;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_fill;
  logic                    empty;
  logic                    read_accept;
  logic [POINTER_BITS-1:0] read_count_next;
  logic [POINTER_BITS-1:0] read_offset;
  logic [ADDRESS_BITS-1:0] read_address_next;
  logic [WIDTH-1:0]        entry [DEPTH];
  logic                    overflow_toggle;
  logic                    overflow_acknowledged;
  logic                    overflow_synced;
  logic                    overflow_seen;

  // write side

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_read_pointer_sync
    sync_bit u_sync (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .d(read_gray[i]),
      .q(read_gray_synced[i])
    );
  end

  assign write_fill = distance(write_count, from_code(read_gray_synced));
  assign full = (write_fill >= POINTER_BITS'(DEPTH));
  assign write_accept = write_enable && !full;
  assign write_count_next = (write_count == LAST) ? FIRST : write_count + 1'b1;

  // Each address is loaded from its pointer at every step, so that an upset
  // in a pointer moves the address with the level, which the level window
  // sees, and an upset in an address lasts one step at most.
  assign write_offset = write_count_next - FIRST;
  assign write_address_next = (write_offset >= POINTER_BITS'(DEPTH)) ? ADDRESS_BITS'(write_offset - POINTER_BITS'(DEPTH))
                                                                   : ADDRESS_BITS'(write_offset);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= FIRST;
      write_gray <= '0;
      write_address <= '0;
    end else if (write_accept) begin
      write_count <= write_count_next;
      write_gray <= to_code(write_count_next);
      write_address <= write_address_next;
    end
  end

  // A write refused at full is reported to the read side, whose view of the level lags and can stay
  // inside the level window while the FIFO runs full. The toggle moves again only once the read side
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

  // entries, one clock gate each

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(write_clk),
      .enable(write_accept && (write_address == ADDRESS_BITS'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  // read side

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_write_pointer_sync
    sync_bit u_sync (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .d(write_gray[i]),
      .q(write_gray_synced[i])
    );
  end

  // The overflow synchronizer and its last-seen copy have no reset and follow the toggle also while
  // read_rst_n is low, so a toggle left at 1 by the write side is never taken for an overflow.
  sync_bit u_overflow_sync (
    .clk(read_clk),
    .rst_n(1'b1),
    .d(overflow_toggle),
    .q(overflow_synced)
  );

  always_ff @(posedge read_clk) begin
    overflow_seen <= overflow_synced;
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_overflow <= 1'b0;
    end else begin
      read_overflow <= overflow_synced != overflow_seen;
    end
  end

  assign read_fill = distance(from_code(write_gray_synced), read_count);
  assign empty = (read_fill == '0);
  assign read_accept = read_enable && !empty;
  assign read_count_next = (read_count == LAST) ? FIRST : read_count + 1'b1;
  assign read_offset = read_count_next - FIRST;
  assign read_address_next = (read_offset >= POINTER_BITS'(DEPTH)) ? ADDRESS_BITS'(read_offset - POINTER_BITS'(DEPTH))
                                                                 : ADDRESS_BITS'(read_offset);
  assign read_level = ($clog2(DEPTH)+1)'(read_fill);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= FIRST;
      read_gray <= '0;
      read_address <= '0;
      read_data <= '0;
    end else if (read_accept) begin
      read_count <= read_count_next;
      read_gray <= to_code(read_count_next);
      read_address <= read_address_next;
      read_data <= entry[read_address];
    end
  end

endmodule
