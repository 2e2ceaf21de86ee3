`timescale 1ns / 1ps

module scan_shift_sim_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 40.0;
  localparam int COMPARED_BITS = 512;

  logic dev_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [11:0] rxa_data = {7'd0, scan_in[1], 3'd0, scan_in[0]};
  wire [11:0] rxb_data = {7'd0, scan_in[3], 3'd0, scan_in[2]};
  wire [19:0] tx_data;
  wire [CHAINS-1:0] scan_out = {tx_data[12], tx_data[8], tx_data[4], tx_data[0]};
  wire irq;
  wire spi_miso;
  wire rxa_sync_n;
  wire rxb_sync_n;
  wire tx_clk_fwd;

  // shift mode: every domain on dev_clk, resets released, SPI frame idle
  granite_xbar dut (
    .dev_clk(dev_clk),
    .sysref(1'b0),
    .rst_n(1'b1),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .irq(irq),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .rxa_clk(1'b0),
    .rxa_sync_n(rxa_sync_n),
    .rxa_data(rxa_data),
    .rxb_clk(1'b0),
    .rxb_sync_n(rxb_sync_n),
    .rxb_data(rxb_data),
    .tx_clk(1'b0),
    .tx_clk_fwd(tx_clk_fwd),
    .tx_sync_n(1'b1),
    .tx_data(tx_data)
  );

  always #(PERIOD_NS / 2) dev_clk = !dev_clk;

  int length [CHAINS];
  int mismatches [CHAINS];
  bit pattern [CHAINS][$];
  logic [30:0] lfsr [CHAINS];

  initial begin
    int cycles;
    int failed;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan shift simulation: no length given for chain %0d", chain);
      end
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h0badcafe;
      mismatches[chain] = 0;
    end
    cycles += COMPARED_BITS;

    // Inputs change a quarter period after the rising edge and outputs are
    // strobed a quarter period before the next one. The inverted flops at
    // each chain head take the input on the falling edge of the same cycle,
    // so the strobe before edge u shows the bit applied in cycle u - length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge dev_clk);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
      #(PERIOD_NS / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle + 1 - length[chain];
        if (source >= 0 && scan_out[chain] !== pattern[chain][source]) begin
          if (mismatches[chain] < 5) begin
            $display("chain %0d: cycle %0d out %b, expected %b", chain, cycle, scan_out[chain],
              pattern[chain][source]);
          end
          mismatches[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain],
        cycles + 1 - length[chain], mismatches[chain]);
      if (mismatches[chain] > 0) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("scan shift simulation: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan shift simulation: PASS");
    end
    $finish;
  end

endmodule
