First placement
===============

The first placement ran the whole flow from synthesis to detailed
placement on the full netlist at TX_FIFO_DEPTH = 8 (19,929 cells). The pad
ring derived a square die of 2,808 um from the east edge (27 pads of 80 um,
eight 1 um fillers beside the supply pads, two 180 um corners, 70 um of bond
pad and 70 um to the seal ring on each side). The six SRAMs stand in R0
stacks with their pins on 140 um channels, and the grid is complete: the flow
found no unconnected supply pin.

Timing after placement, by path group::

    group           slack ns  endpoint
    tx_clk_fwd        -8.316  tx_data[0]
    core_clk           0.845  u_core.u_read_b1.captured[1]$_DFF_PN0_/D
    asynchronous       1.195  u_core.u_read_a0.captured[5]$_DFF_PN0_/RESET_B
    rxa_clk            2.628  u_rx_a2.u_capture.rise_bits[3]$_DFF_PN0_/D
    spi_clk            6.125  spi_miso

Every path but tx_data meets the slow corner with +0.845 ns. The worst are
SRAM read data into the capture flops beside the pins, as planned. The
tx_data outputs miss by 8.3 ns because tx_clk_fwd has no latency before the
clock tree, while the data carries the whole transmit clock path. They are
judged after the clock tree. Before setup repair two paths failed, which
the RTL can shorten later: the Gray-to-binary chain of each read port (nine
XORs in series) and the release register to the read address registers
(about 1.4 mm of wire, then three gates).

Timing-driven placement removed the 24 receive delay cells, which carry the
receive hold fix. Placement now marks every wrapped kit cell dont_touch and
fails if one changes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,808 x 2,808 um
   * - core
     - 2,099.52 x 2,094.12 um
   * - utilization
     - 31.0% (cells 0.461 mm2, SRAMs 0.904 mm2)
   * - run time
     - 41 s for floorplan, grid and placement on 8 threads

Not checked in this run: hold, shift and capture timing, routing and the
ring's extra and density rules. Scan chains were not yet stitched.
