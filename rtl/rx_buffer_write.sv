module rx_buffer_write
  import granite_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          linked,
  input  logic                          char_valid,
  input  logic                          char_first,
  input  logic [11:0]                   char_fields,
  output logic                          write_enable,
  output logic [BUFFER_ADDRESS_BITS-1:0] write_address,
  output logic [31:0]                   write_data,
  output logic [POINTER_BITS-1:0]       write_pointer_gray,
  output logic [BUFFER_ADDRESS_BITS-1:0] ilas_start_address,
  output logic                          ilas_started
);

  logic [CHAR_BITS-1:0]    character;
  logic [CHAR_BITS-1:0]    low_half;
  logic                    half_full;
  logic                    word_ready;
  logic [POINTER_BITS-1:0] pointer;
  logic                    start_clk;

  assign character = {3'd0, ^char_fields, char_fields};

  // the first ILAS character always opens a word
  assign word_ready = char_valid && half_full && !char_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= '0;
      half_full <= 1'b0;
    end else if (!linked) begin
      half_full <= 1'b0;
    end else if (char_valid) begin
      low_half <= character;
      half_full <= char_first || !half_full;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      pointer <= '0;
    end else begin
      write_enable <= word_ready;
      if (word_ready) begin
        write_address <= pointer[BUFFER_ADDRESS_BITS-1:0];
        write_data <= {character, low_half};
        pointer <= pointer + 1'b1;
      end
    end
  end

  // published one cycle after the write is presented, so the word is in the SRAM when the core sees it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_gray <= '0;
    end else begin
      write_pointer_gray <= pointer ^ (pointer >> 1);
    end
  end

  // open in reset, since simulation applies a reset that was low from the start only at a clock edge
  clock_gate u_start_gate (
    .clk(clk),
    .enable((char_valid && char_first) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      ilas_start_address <= '0;
    end else begin
      ilas_start_address <= pointer[BUFFER_ADDRESS_BITS-1:0];
    end
  end

  // the flag rises with the start address, which the core takes on the synchronized flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ilas_started <= 1'b0;
    end else begin
      ilas_started <= linked && (ilas_started || (char_valid && char_first));
    end
  end

  // Checking waits for an edge in reset, because a random start state means nothing before reset has acted.
  // The flag has no reset and no load in the netlist, so synthesis removes it.
  /* verilator lint_off PROCASSINIT */ // the start value is for simulation only
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  // gray pointer moves one bit at a time
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   $onehot0(write_pointer_gray ^ $past(write_pointer_gray)));

endmodule
