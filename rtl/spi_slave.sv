module spi_slave (
  input  logic       sclk,
  input  logic       cs_n,
  input  logic       mosi,
  output logic       miso,
  input  logic       hard_rst_n,
  input  logic       test_mode,
  output logic       request,
  output logic       write,
  output logic [6:0] address,
  output logic [7:0] write_data,
  input  logic       ack,
  input  logic [7:0] read_data
);

  logic       frame_rst_n;
  logic       sclk_n;
  logic [4:0] bit_count;
  logic [6:0] shift;
  logic       frame_read;
  logic [6:0] frame_address;
  logic       ack_sync;
  logic [7:0] miso_shift;

  // frame logic is held in reset between frames, except in scan
  assign frame_rst_n = hard_rst_n && (test_mode || !cs_n);

  // bit counter and input shift register
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift <= '0;
      frame_read <= 1'b0;
      frame_address <= '0;
    end else begin
      if (bit_count != 5'd31) begin
        bit_count <= bit_count + 5'd1;
      end
      shift <= {shift[5:0], mosi};
      if (bit_count == 5'd7) begin
        frame_read <= shift[6];
        frame_address <= {shift[5:0], mosi};
      end
    end
  end

  // request toggle and held transfer, cleared by the hard reset only
  always_ff @(posedge sclk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else if (bit_count == 5'd7 && shift[6]) begin
      request <= !request;
      write <= 1'b0;
      address <= {shift[5:0], mosi};
    end else if (bit_count == 5'd15 && !frame_read) begin
      request <= !request;
      write <= 1'b1;
      address <= frame_address;
      write_data <= {shift, mosi};
    end
  end

  // no reset, so the acknowledge is judged only against the request toggle
  sync_bit u_ack_sync (
    .clk(sclk),
    .rst_n(1'b1),
    .d(ack),
    .q(ack_sync)
  );

  // read data leaves on falling edges, bit 7 from the 16th
  clock_inverter u_sclk_inverter (
    .clk(sclk),
    .clk_n(sclk_n)
  );

  always_ff @(posedge sclk_n or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_shift <= '0;
    end else if (bit_count == 5'd16) begin
      miso_shift <= (frame_read && ack_sync == request) ? read_data : 8'h00;
    end else begin
      miso_shift <= {miso_shift[6:0], 1'b0};
    end
  end

  // gated by cs_n as well, so the pin is low between frames even where the shift register has not been reset
  assign miso = miso_shift[7] && !cs_n;

endmodule
