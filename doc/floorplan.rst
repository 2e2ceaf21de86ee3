Granite-XBAR floorplan
======================

Granite-XBAR is a square die of 2,808 um on a side. The pad ring carries 77
pads, and the core inside it is about 2,100 um square. Six receive SRAMs
stand in two stacks against the west and south edges, each over its own
channel. The crossbar sits at the centre, the transmit lanes in a band along
the east edge, and the register file and SPI slave under the north pads. The
die is set by the pad ring, not by the core.

Die and pad ring
----------------

Each edge carries its signal pads, one VDD, VSS, IOVDD and IOVSS pad, and an
I/O filler (sg13g2_Filler200, 1 um) on each side of each supply pad, because
the kit's DRC deck flags rules Cnt.b and TV2.b where an IOVdd pad abuts
another pad. Each pad cell is 80 um wide and 180 um deep, and each corner cell
180 um square. The bond pads (70 um) stand outside the pad cells, and the seal
ring and fill take a further 70 um to the die edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pads
     - pad cells (um)
     - fillers (um)
     - edge length (um)
   * - north
     - 10 signal, 4 supply
     - 14 x 80 = 1,120
     - 8 x 1 = 8
     - 1,128
   * - west
     - 14 signal, 4 supply
     - 18 x 80 = 1,440
     - 8
     - 1,448
   * - south
     - 14 signal, 4 supply
     - 18 x 80 = 1,440
     - 8
     - 1,448
   * - east
     - 23 signal, 4 supply
     - 27 x 80 = 2,160
     - 8
     - 2,168

The east edge is the longest, so

   die = 2 x (70 seal ring + 70 bond pad + 180 corner) + 2,168 = 2,808 um.

Without the fillers the east edge would fill a 2,800 um die exactly and the
ring would fail DRC. The floorplan script prints this derivation, and the
sign-off DRC of the pad ring confirms it. The pads of the shorter edges are
centred on their edge, and the remaining gaps are closed with I/O fillers.

Core and utilization
--------------------

The core starts 34 um inside the pad ring to leave room for the core ring, so
its side is 2,808 - 2 x (320 + 34) = 2,100 um, rounded down to the site and
row grid (2,099.5 x 2,094.1 um, 4.40 mm2).

.. list-table::
   :header-rows: 1

   * - item
     - area (mm2)
   * - six SRAMs, 685.49 x 219.77 um each
     - 0.904
   * - standard cells of the frozen RTL from synthesis, about 21,600
     - 0.402
   * - total at synthesis
     - 1.306
   * - standard cells after routing, with scan flops, clock trees and
       repair buffers
     - 0.552
   * - total after routing
     - 1.456

At the starting utilization of 52% the synthesized core would need
1.306 / 0.52 = 2.51 mm2, a side of 1,585 um and a die of
1,585 + 2 x 354 = 2,293 um. With the routed cell area it would need
2.80 mm2, a side of 1,673 um and a die of 2,381 um. The pad ring needs
2,808 um, so the die is pad-limited at 2,808 um, and the core is filled to
1.456 / 4.40 = 33% after routing. The pad ring stays the larger as long as
the standard cells take less than 0.52 x 4.40 - 0.904 = 1.38 mm2.

SRAM stacks
-----------

Each SRAM (RM_IHPSG13_2P_512x32_c2_bm_bist) has all signal pins of both
ports on one long edge and its supplies on upright Metal4 bars (VDD!,
VDDARRAY! and VSS!), and it blocks Metal1 to Metal4. Every SRAM is placed in
R0 with its pin edge down, long side east-west, so that the horizontal Metal5
straps of the grid cross its supply bars. MX is the only other orientation
allowed. A rotated SRAM would turn its bars parallel to the straps and leave
it unpowered.

Each SRAM stands over its own channel of 140 um, which runs east-west under
its pin edge. Coordinates are from the core's lower left corner and are
rounded to whole rows and sites by the script.

.. list-table::
   :header-rows: 1

   * - SRAM
     - x (um)
     - y (um)
     - channel y (um)
   * - u_sram_a0
     - 0 to 685
     - 900 to 1,120
     - 760 to 900
   * - u_sram_a1
     - 0 to 685
     - 1,260 to 1,480
     - 1,120 to 1,260
   * - u_sram_a2
     - 0 to 685
     - 1,620 to 1,840
     - 1,480 to 1,620
   * - u_sram_b0
     - 760 to 1,445
     - 140 to 360
     - 0 to 140
   * - u_sram_b1
     - 760 to 1,445
     - 500 to 720
     - 360 to 500
   * - u_sram_b2
     - 760 to 1,445
     - 860 to 1,080
     - 720 to 860

Each SRAM has a halo of 10 um on three sides and 4 um at its pin edge. The
narrow halo at the pins lets the capture flops of read data stand within a
few micrometres of B_DOUT.

Stack A lies against the west pads of link A, with lane A0 at the south end
as on the pads. Each west channel holds its lane's receive logic at the pad
end and its read port and capture flops along the pins, and opens east
toward the centre. Stack B stands on the south edge. Its receive capture sits
beside the south pads in the lowest channel, and each south channel opens
west and east.

Placement regions
-----------------

The port registers (B_ADDR, B_MEN, B_REN) and the B_DOUT capture flops of
each SRAM are placed first, in up to four rows under its pin edge, each as
close under its pin as the registers before it allow, and are fixed before
global placement. The other units are held in regions, and the rest of the
logic is placed freely.

.. list-table::
   :header-rows: 1

   * - region
     - area
     - contents
   * - channel of each west SRAM
     - the channel under the SRAM, less the halos
     - the lane's read port (u_core.u_read_a0 to u_read_a2) and its capture
       logic (u_rx_a0.u_capture to u_rx_a2.u_capture)
   * - lowest south channel
     - the channel under u_sram_b0
     - u_core.u_read_b0 and the capture logic of all three B lanes, beside
       the south pads
   * - other south channels
     - the channels under u_sram_b1 and u_sram_b2
     - u_core.u_read_b1, u_core.u_read_b2
   * - transmit band
     - the east 220 um of the core, full height
     - u_tx_fifo_0 to u_tx_fifo_4, u_tx_link, u_tx_lane_0 to u_tx_lane_4,
       u_tx_fwd and the scan output muxes
   * - control band
     - the north 200 um of the core, from x = 0 to 1,300 um
     - u_spi, reg_file and lmfc_ctrl, under the north pads

The crossbar, release_ctrl and remap_ctrl connect to all read ports and to
the transmit band, so they settle near the centre, around (1,050, 1,050).
The release register reaches the farthest port register over about 1.4 mm,
and the crossbar reaches the transmit band over about 1 mm. Both fit one
core_clk cycle, as the release latency in the Granite-XBAR specification
shows.

Pin sides
---------

Signal pads are listed from the west end of the north and south edges, from
the north end of the west edge and from the south end of the east edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pads in order
   * - north
     - dev_clk, sysref, rst_n, VDD, spi_sclk, spi_cs_n, IOVDD, spi_mosi,
       spi_miso, IOVSS, irq, test_mode, VSS, scan_en
   * - west
     - VDD, rxa_sync_n, rxa_data[11:8], IOVDD, rxa_data[7:6], rxa_clk,
       rxa_data[5:4], IOVSS, rxa_data[3:0], VSS
   * - south
     - VDD, rxb_sync_n, rxb_data[11:8], IOVDD, rxb_data[7:6], rxb_clk,
       rxb_data[5:4], IOVSS, rxb_data[3:0], VSS
   * - east
     - VDD, tx_clk, tx_data[0] to tx_data[7], IOVSS, tx_data[8],
       tx_data[9], tx_clk_fwd, tx_data[10], tx_data[11], IOVDD, tx_data[12]
       to tx_data[19], tx_sync_n, VSS

Each forwarded clock pad sits in the middle of its data pads. dev_clk is the
first pad of the north edge, so the core clock enters at the northwest.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width and pitch
   * - TopMetal1, TopMetal2
     - core ring, fed by the VDD and VSS pads of all four edges
     - 10 um wires, 5 um apart, 4 um outside the core
   * - TopMetal1, TopMetal2
     - mesh over the whole core
     - 6 um at 75.6 um
   * - Metal5
     - horizontal straps over each SRAM, crossing its Metal4 bars
     - 2.2 um at 20 um
   * - Metal1
     - standard-cell rails
     - 0.44 um

Signals use Metal1 to Metal5. Metal5 straps stand only over the SRAMs, so
the channels keep Metal5 for signals. Each core supply pad has its own strap
to its ring wire, because the pad's core-side pins lie inside the pad cell
where the grid generator does not reach. The I/O supplies run in the pad
ring's own rails.

Static IR drop
~~~~~~~~~~~~~~

The specification's limit is 3% of the supply on each rail, 36 mV at 1.20 V.
The design is one flat level, so the whole budget belongs to this level.

The core current is estimated at 50 mA at most (60 mW at 1.2 V) until the
workload gives the activity. Of this the six SRAMs take about 11 mW, at
47.6 uW/MHz and 20 million accesses per second on each port. The current is
spread over 4.40 mm2. Fed from the ring
on all four sides, the mesh then drops about 1 mV at the centre (TopMetal1
at 0.021 ohm per square and TopMetal2 at 0.0145 ohm per square, each 6 um in
75.6 um). The Metal1 rails between two mesh straps and the via stacks down to
them add well under 1 mV. Most of the budget is therefore left for current
that concentrates, such as the SRAMs and the clock trees. The sign-off ir
check measures the drop with the workload's activity.
