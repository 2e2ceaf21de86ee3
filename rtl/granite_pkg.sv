package granite_pkg;

  // control characters
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_4 = 8'h9C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_7 = 8'hFC;

  // lanes
  localparam int TX_LANES = 5;

  // receive buffer
  localparam int BUFFER_ADDRESS_BITS = 9;
  localparam int POINTER_BITS = 10;

  // stored character fields
  localparam int CHAR_BITS = 16;
  localparam int CHAR_CONTROL = 8;
  localparam int CHAR_MULTIFRAME = 10;
  localparam int CHAR_ILAS = 11;
  localparam int CHAR_PARITY = 12;

  // transmit FIFO entry fields
  localparam int ENTRY_BITS = 14;
  localparam int ENTRY_VALID = 8;
  localparam int ENTRY_MULTIFRAME = 9;
  localparam int ENTRY_RESTART = 10;
  localparam int ENTRY_IDLE = 11;
  localparam int ENTRY_LID = 12;

  // soft reset length in core_clk cycles
  localparam int SOFT_RESET_CYCLES = 16;

endpackage
