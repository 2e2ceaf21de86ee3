`timescale 1ns/1ps

module reset_check;

  localparam realtime DEV_CLK_PERIOD = 8.333ns;
  localparam realtime LINK_CLK_PERIOD = 20ns;
  localparam realtime SPI_CLK_PERIOD = 100ns;
  localparam realtime RESET_LENGTH = 2us;
  localparam realtime SETTLE_TIME = 1us;
  localparam realtime RUN_AFTER_RESET = 4us;
  localparam realtime SAMPLE_STEP = 0.5ns;

  logic dev_clk = 1'b0;
  logic rxa_clk = 1'b0;
  logic rxb_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n;

  // inputs
  // All inputs but the clocks and rst_n are unknown, except three. test_mode
  // and scan_en hold the functional mode. spi_cs_n stays high, because it
  // resets the SPI frame logic and spi_miso is defined only while it is high.
  logic        sysref = 1'bx;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'bx;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] rxa_data = 'x;
  logic [11:0] rxb_data = 'x;
  logic        tx_sync_n = 1'bx;

  wire         spi_miso;
  wire         irq;
  wire         rxa_sync_n;
  wire         rxb_sync_n;
  wire         tx_clk_fwd;
  wire  [19:0] tx_data;

  granite_xbar dut (
    .dev_clk(dev_clk),
    .sysref(sysref),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rxa_clk(rxa_clk),
    .rxa_sync_n(rxa_sync_n),
    .rxa_data(rxa_data),
    .rxb_clk(rxb_clk),
    .rxb_sync_n(rxb_sync_n),
    .rxb_data(rxb_data),
    .tx_clk(tx_clk),
    .tx_clk_fwd(tx_clk_fwd),
    .tx_sync_n(tx_sync_n),
    .tx_data(tx_data)
  );

  // clocks
  // The link clocks start at unrelated phases, as on the board.
  always #(DEV_CLK_PERIOD / 2) dev_clk = !dev_clk;

  initial begin
    #3.1ns;
    forever #(LINK_CLK_PERIOD / 2) rxa_clk = !rxa_clk;
  end

  initial begin
    #7.3ns;
    forever #(LINK_CLK_PERIOD / 2) rxb_clk = !rxb_clk;
  end

  initial begin
    #13.7ns;
    forever #(LINK_CLK_PERIOD / 2) tx_clk = !tx_clk;
  end

  initial begin
    #21.9ns;
    forever #(SPI_CLK_PERIOD / 2) spi_sclk = !spi_sclk;
  end

  // output sampling
  int unknown_samples [string];
  realtime first_unknown [string];
  bit checking = 1'b0;

  task automatic sample(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_samples[name]++;
    end
  endtask

  always #(SAMPLE_STEP) begin
    if (checking) begin
      sample("rxa_sync_n", rxa_sync_n);
      sample("rxb_sync_n", rxb_sync_n);
      sample("irq", irq);
      sample("spi_miso", spi_miso);
      sample("tx_clk_fwd", tx_clk_fwd);
      for (int bit_index = 0; bit_index < 20; bit_index++) begin
        sample($sformatf("tx_data[%0d]", bit_index), tx_data[bit_index]);
      end
    end
  end

  // reset sequence
  // rst_n goes low from an unknown level, so every asynchronous reset sees
  // its edge. Sampling starts once the reset has reached every domain
  // through its synchronizer and stays on after the release.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_n = 1'bx;
    #5ns;
    rst_n = 1'b0;
    #(SETTLE_TIME);
    checking = 1'b1;
    #(RESET_LENGTH - SETTLE_TIME);
    rst_n = 1'b1;
    $display("reset check: rst_n released at %0t", $realtime);
    #(RUN_AFTER_RESET);
    checking = 1'b0;

    foreach (unknown_samples[name]) begin
      $error("reset check: %s unknown in %0d samples, first at %0t", name, unknown_samples[name],
             first_unknown[name]);
    end
    if (unknown_samples.num() == 0) begin
      $display("reset check: every control output known from %0t to %0t", 5ns + SETTLE_TIME, $realtime);
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d outputs unknown after reset", unknown_samples.num());
    end
    $finish;
  end

endmodule
