module reg_file
  import granite_pkg::*;
(
  input  logic       clk,
  input  logic       hard_rst_n,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       spi_request,
  input  logic       spi_write,
  input  logic [6:0] spi_address,
  input  logic [7:0] spi_write_data,
  output logic       spi_ack,
  output logic [7:0] spi_read_data,
  output logic       core_soft_reset,
  output logic       rxa_soft_reset,
  output logic       rxb_soft_reset,
  output logic       tx_soft_reset,
  output logic       sysref_arm,
  output logic [2:0] link_enable,
  output logic [4:0] k_minus_1,
  output logic [7:0] threshold,
  output logic [7:0] window,
  output logic [7:0] did_a,
  output logic [7:0] did_b,
  output logic [7:0] tx_did,
  output logic [3:0] map_a,
  output logic [3:0] map_b,
  output logic [3:0] tx_fault,
  output logic [7:0] irq_enable,
  output logic [2:0] count_select,
  output logic       map_a_write,
  output logic       map_b_write,
  output logic       tx_fault_write,
  output logic       count_select_write,
  output logic       irq_status_clear,
  output logic       lane_fail_clear,
  output logic [7:0] clear_data,
  input  logic [7:0] status,
  input  logic [5:0] lane_fail,
  input  logic [7:0] irq_status,
  input  logic [3:0] active_map_a,
  input  logic [3:0] active_map_b,
  input  logic [7:0] active_tx_map,
  input  logic       counts_valid,
  input  logic [7:0] disp_count,
  input  logic [7:0] nit_count,
  input  logic [5:0] ilas_status
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_VERSION = 7'h01;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h02;
  localparam logic [6:0] ADDRESS_LINK_ENABLE = 7'h03;
  localparam logic [6:0] ADDRESS_K_CONFIG = 7'h04;
  localparam logic [6:0] ADDRESS_THRESHOLD = 7'h05;
  localparam logic [6:0] ADDRESS_WINDOW = 7'h06;
  localparam logic [6:0] ADDRESS_DID_A = 7'h07;
  localparam logic [6:0] ADDRESS_DID_B = 7'h08;
  localparam logic [6:0] ADDRESS_TX_DID = 7'h09;
  localparam logic [6:0] ADDRESS_MAP_A = 7'h0A;
  localparam logic [6:0] ADDRESS_MAP_B = 7'h0B;
  localparam logic [6:0] ADDRESS_TX_FAULT = 7'h0C;
  localparam logic [6:0] ADDRESS_STATUS = 7'h0D;
  localparam logic [6:0] ADDRESS_LANE_FAIL = 7'h0E;
  localparam logic [6:0] ADDRESS_IRQ_STATUS = 7'h0F;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h10;
  localparam logic [6:0] ADDRESS_ACTIVE_MAP_A = 7'h11;
  localparam logic [6:0] ADDRESS_ACTIVE_MAP_B = 7'h12;
  localparam logic [6:0] ADDRESS_ACTIVE_TX_MAP = 7'h13;
  localparam logic [6:0] ADDRESS_COUNT_SELECT = 7'h14;
  localparam logic [6:0] ADDRESS_DISP_COUNT = 7'h15;
  localparam logic [6:0] ADDRESS_NIT_COUNT = 7'h16;
  localparam logic [6:0] ADDRESS_ILAS_STATUS = 7'h17;

  logic       request_sync;
  logic       request_settled;
  logic       access;
  logic       write_access;
  logic       config_clk;
  logic [7:0] read_value;
  logic [3:0] control_bits;
  logic       control_pending;
  logic [3:0] soft_reset_count;

  // request toggle from the SPI side
  // The synchronizer and the acknowledge have no reset and follow the toggle also while hard_rst_n is low.
  // The SPI clock does not run in reset, so the toggle can leave reset with its start value, and a reset to 0
  // on this side would take that value for a request.
  sync_bit u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(spi_request),
    .q(request_sync)
  );

  always_ff @(posedge clk) begin
    spi_ack <= request_sync;
  end

  // Where dev_clk starts only after rst_n has risen, the hard reset is released at the second edge, when
  // spi_ack may still hold its power-up value. No access is made before the edge after that.
  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      request_settled <= 1'b0;
    end else begin
      request_settled <= 1'b1;
    end
  end

  // a frame that arrives while the core is in reset is acknowledged with no access
  assign access = (request_sync != spi_ack) && rst_n && request_settled;
  assign write_access = access && spi_write;

  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      spi_read_data <= '0;
    end else if (request_sync != spi_ack) begin
      spi_read_data <= (rst_n && request_settled && !spi_write) ? read_value : 8'h00;
    end
  end

  // configuration bank
  // open in reset, since simulation applies a reset that was low from the start only at a clock edge
  clock_gate u_config_gate (
    .clk(clk),
    .enable(write_access || !hard_rst_n),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      link_enable <= 3'h7;
      k_minus_1 <= 5'h1F;
      threshold <= 8'h10;
      window <= 8'h0F;
      did_a <= 8'h0A;
      did_b <= 8'h0B;
      tx_did <= 8'h0C;
      map_a <= 4'h4;
      map_b <= 4'h4;
      tx_fault <= 4'h0;
      irq_enable <= 8'h00;
      count_select <= 3'd0;
    end else begin
      case (spi_address)
        ADDRESS_LINK_ENABLE: link_enable <= spi_write_data[2:0];
        ADDRESS_K_CONFIG: k_minus_1 <= spi_write_data[4:0];
        ADDRESS_THRESHOLD: threshold <= spi_write_data;
        ADDRESS_WINDOW: window <= spi_write_data;
        ADDRESS_DID_A: did_a <= spi_write_data;
        ADDRESS_DID_B: did_b <= spi_write_data;
        ADDRESS_TX_DID: tx_did <= spi_write_data;
        ADDRESS_MAP_A: map_a <= spi_write_data[3:0];
        ADDRESS_MAP_B: map_b <= spi_write_data[3:0];
        ADDRESS_TX_FAULT: tx_fault <= spi_write_data[3:0];
        ADDRESS_IRQ_ENABLE: irq_enable <= spi_write_data;
        ADDRESS_COUNT_SELECT: count_select <= spi_write_data[2:0];
        default: ;
      endcase
    end
  end

  // write strobes to the core
  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      map_a_write <= 1'b0;
      map_b_write <= 1'b0;
      tx_fault_write <= 1'b0;
      count_select_write <= 1'b0;
      irq_status_clear <= 1'b0;
      lane_fail_clear <= 1'b0;
      sysref_arm <= 1'b0;
      clear_data <= '0;
    end else begin
      map_a_write <= write_access && (spi_address == ADDRESS_MAP_A);
      map_b_write <= write_access && (spi_address == ADDRESS_MAP_B);
      tx_fault_write <= write_access && (spi_address == ADDRESS_TX_FAULT);
      count_select_write <= write_access && (spi_address == ADDRESS_COUNT_SELECT);
      irq_status_clear <= write_access && (spi_address == ADDRESS_IRQ_STATUS);
      lane_fail_clear <= write_access && (spi_address == ADDRESS_LANE_FAIL);
      sysref_arm <= write_access && (spi_address == ADDRESS_CONTROL) && spi_write_data[4];
      if (write_access) begin
        clear_data <= spi_write_data;
      end
    end
  end

  // soft resets start one cycle after the acknowledge and last 16 cycles
  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      control_bits <= '0;
      control_pending <= 1'b0;
      soft_reset_count <= '0;
      core_soft_reset <= 1'b0;
      rxa_soft_reset <= 1'b0;
      rxb_soft_reset <= 1'b0;
      tx_soft_reset <= 1'b0;
    end else begin
      control_pending <= write_access && (spi_address == ADDRESS_CONTROL) && (spi_write_data[3:0] != 4'd0);
      if (write_access && (spi_address == ADDRESS_CONTROL)) begin
        control_bits <= spi_write_data[3:0];
      end
      if (control_pending) begin
        soft_reset_count <= 4'(SOFT_RESET_CYCLES - 1);
        core_soft_reset <= control_bits[0];
        rxa_soft_reset <= control_bits[1];
        rxb_soft_reset <= control_bits[2];
        tx_soft_reset <= control_bits[3];
      end else if (soft_reset_count != 4'd0) begin
        soft_reset_count <= soft_reset_count - 4'd1;
      end else begin
        core_soft_reset <= 1'b0;
        rxa_soft_reset <= 1'b0;
        rxb_soft_reset <= 1'b0;
        tx_soft_reset <= 1'b0;
      end
    end
  end

  // read multiplexer
  always_comb begin
    case (spi_address)
      ADDRESS_ID: read_value = 8'h5A;
      ADDRESS_VERSION: read_value = 8'h01;
      ADDRESS_LINK_ENABLE: read_value = {5'd0, link_enable};
      ADDRESS_K_CONFIG: read_value = {3'd0, k_minus_1};
      ADDRESS_THRESHOLD: read_value = threshold;
      ADDRESS_WINDOW: read_value = window;
      ADDRESS_DID_A: read_value = did_a;
      ADDRESS_DID_B: read_value = did_b;
      ADDRESS_TX_DID: read_value = tx_did;
      ADDRESS_MAP_A: read_value = {4'd0, map_a};
      ADDRESS_MAP_B: read_value = {4'd0, map_b};
      ADDRESS_TX_FAULT: read_value = {4'd0, tx_fault};
      ADDRESS_STATUS: read_value = status;
      ADDRESS_LANE_FAIL: read_value = {2'd0, lane_fail};
      ADDRESS_IRQ_STATUS: read_value = irq_status;
      ADDRESS_IRQ_ENABLE: read_value = irq_enable;
      ADDRESS_ACTIVE_MAP_A: read_value = {4'd0, active_map_a};
      ADDRESS_ACTIVE_MAP_B: read_value = {4'd0, active_map_b};
      ADDRESS_ACTIVE_TX_MAP: read_value = active_tx_map;
      ADDRESS_COUNT_SELECT: read_value = {counts_valid, 4'd0, count_select};
      ADDRESS_DISP_COUNT: read_value = disp_count;
      ADDRESS_NIT_COUNT: read_value = nit_count;
      ADDRESS_ILAS_STATUS: read_value = {2'd0, ilas_status};
      default: read_value = 8'h00;
    endcase
  end

endmodule
