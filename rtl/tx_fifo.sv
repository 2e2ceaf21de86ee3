module tx_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 14
) (
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   scan_en,
  input  logic                   write_accept,
  input  logic                   write_load,
  input  logic [$clog2(DEPTH):0] write_load_count,
  input  logic [WIDTH-1:0]       write_data,
  output logic [$clog2(DEPTH):0] write_count,
  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   read_accept,
  input  logic                   read_load,
  input  logic [$clog2(DEPTH):0] read_load_count,
  output logic [WIDTH-1:0]       read_data,
  output logic [$clog2(DEPTH):0] read_count
);

  // The counts run modulo 2 x DEPTH from FIRST, as tx_fifo_ctrl codes them. The shared control accepts each
  // write and read for all five FIFOs, and loads every count of a side when one of them differs.
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;
  localparam int SPAN = 2 * DEPTH;
  localparam logic [POINTER_BITS-1:0] FIRST = POINTER_BITS'(((1 << POINTER_BITS) - SPAN) / 2);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(((1 << POINTER_BITS) - SPAN) / 2 + SPAN - 1);

  if (DEPTH < 2) begin : g_depth_check
    $fatal(1, "tx_fifo needs DEPTH of 2 or more");
  end

  function automatic logic [ADDRESS_BITS-1:0] address_of(input logic [POINTER_BITS-1:0] count);
    logic [POINTER_BITS-1:0] offset;
    offset = count - FIRST;
    if (offset >= POINTER_BITS'(DEPTH)) begin
      offset = offset - POINTER_BITS'(DEPTH);
    end
    return offset[ADDRESS_BITS-1:0];
  endfunction

  logic [ADDRESS_BITS-1:0] write_address;
  logic [POINTER_BITS-1:0] write_count_next;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [POINTER_BITS-1:0] read_base;
  logic [POINTER_BITS-1:0] read_base_next;
  logic [WIDTH-1:0]        entry [DEPTH];

  // write side
  // Each address is loaded from its count at every step and at every load, so that an upset in an
  // address lasts one step at most. tx_fifo_ctrl loads the counts only in a cycle without a write, so the
  // late accept reaches enables alone.
  assign write_count_next = (write_count == LAST) ? FIRST : write_count + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= FIRST;
      write_address <= '0;
    end else if (write_load) begin
      write_count <= write_load_count;
      write_address <= address_of(write_load_count);
    end else if (write_accept) begin
      write_count <= write_count_next;
      write_address <= address_of(write_count_next);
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
  // The reads run in most cycles, so a load takes the others' count stepped by a read of the same cycle.
  assign read_base = read_load ? read_load_count : read_count;
  assign read_base_next = (read_base == LAST) ? FIRST : read_base + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= FIRST;
      read_address <= '0;
      read_data <= '0;
    end else if (read_accept) begin
      read_count <= read_base_next;
      read_address <= address_of(read_base_next);
      read_data <= entry[read_address];
    end else if (read_load) begin
      read_count <= read_base;
      read_address <= address_of(read_base);
    end
  end

endmodule
