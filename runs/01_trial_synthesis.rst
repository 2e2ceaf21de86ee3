Trial synthesis and transmit FIFO depth
=======================================

The first synthesis of the full design (six receive lanes, six SRAMs, the
core, five transmit lanes and FIFOs, 77 pads) was run at the slow corner
with registers kept, at every transmit FIFO depth that the Gray pointer code
allows. The Gray pointers step through a window of the code centred in its
range, so every depth from 8 to 16 keeps one-bit steps.

.. list-table::
   :header-rows: 1

   * - TX_FIFO_DEPTH
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - logic cells
     - 18,921
     - 19,536
     - 19,714
     - 19,875
     - 19,745
     - 20,110
     - 20,042
     - 20,257
     - 20,157

Logic cells exclude buffers and ties, as the sign-off size check counts
them. At depth 8 the netlist had 19,929 cells in all and 4,536 registers.
By unit: six receive lanes at about 1,540 cells (9,228), the core 5,345,
five transmit lanes at about 482 (2,409), five transmit FIFOs at about 358
(1,791), the transmit link controller 214, the SPI slave 144 and the top 85.

Depth 15 comes nearest 32,000 and is the default. The design is still
about 11,700 cells (37%) below the estimate of 32,000. The receive buffers
are in the six SRAMs, and each datapath carries one character of 8 to 16
bits, so the logic is smaller than the estimate assumed. Nothing was added
to reach the size and nothing was removed.

Placement-free timing at the slow corner with 5% derates and ideal clocks
met setup on core_clk with +0.99 ns (SRAM read data into the capture flops
of read port A0). Hold misses at the SRAM address and data pins (-0.47 ns
and -0.77 ns) are closed by the early SRAM clocks of the clock tree, and
are not judged before it. The equivalence check proved the netlist equal
to the RTL at depths 8 and 15.
