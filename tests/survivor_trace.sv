`timescale 1ns/1ps

module survivor_trace;

  granite_xbar_tb bench ();

  int trace_file;

  initial begin
    string trace_path;
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $fatal(1, "survivor trace: no +trace=FILE given");
    end
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) begin
      $fatal(1, "survivor trace: cannot write %s", trace_path);
    end
  end

  // output pins, each change as time in ps, pin and value at the end of its time step
  always @(bench.dut.spi_miso) $fstrobe(trace_file, "%0d spi_miso %b", $realtime * 1000, bench.dut.spi_miso);
  always @(bench.dut.irq) $fstrobe(trace_file, "%0d irq %b", $realtime * 1000, bench.dut.irq);
  always @(bench.dut.rxa_sync_n) $fstrobe(trace_file, "%0d rxa_sync_n %b", $realtime * 1000, bench.dut.rxa_sync_n);
  always @(bench.dut.rxb_sync_n) $fstrobe(trace_file, "%0d rxb_sync_n %b", $realtime * 1000, bench.dut.rxb_sync_n);
  always @(bench.dut.tx_clk_fwd) $fstrobe(trace_file, "%0d tx_clk_fwd %b", $realtime * 1000, bench.dut.tx_clk_fwd);

  for (genvar i = 0; i < 20; i++) begin : g_tx_data
    always @(bench.dut.tx_data[i]) $fstrobe(trace_file, "%0d tx_data[%0d] %b", $realtime * 1000, i, bench.dut.tx_data[i]);
  end

  final begin
    $fclose(trace_file);
  end

endmodule
