Granite-XBAR floorplan
======================

Granite-XBAR is a square die of 2,808 um on a side. The pad ring carries 77
pads, and the core inside it is about 2,100 um square. Six receive SRAMs
stand in two stacks against the west and south edges, each over its own
channel. The crossbar sits at the centre, the transmit lanes in a band along
the east edge, and the register file and SPI slave under the north pads. The
die is set by the pad ring, not by the core. Spare gates and flops stand in
21 clusters through the placed logic, so that a later fix can be made in the
metal layers alone.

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

The six SRAMs (685.49 x 219.77 um each) take 0.904 mm2. At the starting
utilization of 52% the core has room for 0.52 x 4.40 - 0.904 = 1.38 mm2 of
standard cells before it, rather than the pad ring, would set the die. The
synthesized design sized at RTL freeze (1.306 mm2 with the SRAMs) would have
needed a die of only 2,293 um. On layout L17 the standard cells, with scan
flops, clock trees, repair buffers and spares, take 0.628 mm2 after
routing, so the die is pad-limited at 2,808 um and the core is filled to
34.9% (make check-routed in run R68).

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
     - u_tx_fifo_0 to u_tx_fifo_4, u_tx_fifo_ctrl, u_tx_link, u_tx_lane_0
       to u_tx_lane_4, u_tx_fwd and the scan output muxes
   * - control band
     - the north 200 um of the core, from x = 0 to 1,300 um
     - u_spi, reg_file and lmfc_ctrl, under the north pads

The crossbar, release_ctrl and remap_ctrl connect to all read ports and to
the transmit band, so they settle near the centre, around (1,050, 1,050).
The release register reaches the farthest port register over about 1.4 mm,
and the crossbar reaches the transmit band over about 1 mm. Both fit one
core_clk cycle, as the release latency in the Granite-XBAR specification
shows.

Repair sets new buffers down outside every region, and the SRAMs fence the
west channels, so a repair buffer on a net into a channel would stand far
from its loads. A repair buffer whose loads all lie in one region therefore
joins that region and moves to its loads at placement, at the clock trees
and at global route. The ECO stage leaves its buffers where repair put
them, since one may stand beside a weak gate to drive its long wire.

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
spread over 4.40 mm2. Fed from the ring on all four sides, the mesh then
drops about 1 mV at the centre (TopMetal1 at 0.021 ohm per square and
TopMetal2 at 0.0145 ohm per square, each 6 um in 75.6 um). The Metal1 rails
between two mesh straps and the via stacks down to them add well under
1 mV. Most of the budget is therefore left for current that concentrates,
such as the SRAMs and the clock trees. The sign-off ir check measures the
drop with the workload's activity.

Spare cells
-----------

Spare gates and flops are placed by the base flow after detailed placement
and scan stitching and before clock tree synthesis, so that a later fix can
be made in the metal layers alone, with the base layers (Activ, GatPoly and
the implants) left as they are. The spares change no function: every input,
the clock pin included, is tied, every output is left open, and no spare
stands in a scan chain. They are counted apart from the logic.

.. image:: spares.png
   :width: 400

The picture shows the core with its SRAMs and placed logic, and each spare
cell in red with the name of its cluster (make layout-image).

Mix
~~~

A group of spares follows the logic that the upset checks of this design
took when they were added by ECO (Granite-XBAR release notes, section
Release 1.2): about 28% xor and xnor, 22% or and and trees, 18% nand and
nor, 7% and-or gates, 9% muxes, 6% buffers and inverters and 8% scan flops
with reset. It has more buffers than that, because a fix drawn from spares
has longer wires than the same fix placed at will, and its long nets need
drivers (about one buffer for each net that crosses between clusters). It
adds one delay cell, because a metal-only fix has no other way to mend a
hold miss that it makes, and one tie-high cell, because the ties are low.

.. list-table::
   :header-rows: 1

   * - cells in one group
     - count
     - inputs
   * - sg13g2_xor2_1, sg13g2_xnor2_1
     - 7, 2
     - 18
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_nor2b_1
     - 2, 2, 2
     - 12
   * - sg13g2_a21o_1, sg13g2_a21oi_1, sg13g2_a22oi_1
     - 1, 1, 1
     - 10
   * - sg13g2_or4_1, sg13g2_or2_1, sg13g2_and4_1, sg13g2_and2_1
     - 2, 2, 1, 1
     - 18
   * - sg13g2_mux2_1
     - 3
     - 9
   * - sg13g2_buf_2, sg13g2_inv_1
     - 4, 1
     - 5
   * - sg13g2_sdfrbpq_1 (D, SCD, SCE, CLK, RESET_B)
     - 4
     - 20
   * - sg13g2_buf_4 (clock buffer)
     - 1
     - 1
   * - sg13g2_dlygate4sd3_1 (hold delay)
     - 1
     - 1
   * - sg13g2_tiehi (a spare constant 1, output open)
     - 1
     - 0
   * - spare cells, inputs
     - 39
     - 94
   * - sg13g2_tielo, eight inputs each
     - 12
     -
   * - cells in one group
     - 51
     -

The group has no nor4, nor3, or3 or nand2b. A fix maps them as: nor4 as
or4 and inv (or nor2, nor2 and and2), nor3 as nor2b on a nor2, or3 as or4
with one input tied, nand2b as nor2b and inv or as or2 on the inverted
input, and or2 where none is left as a21o with A1 and A2 joined. An or4
where none is left is nor2, nor2 and nand2.

Count
~~~~~

The largest fix that one region must absorb without base layers is taken
to be of the size of the transmit map check in remap_ctrl as an ECO first
built it: 52 cells, among them 23 xor and xnor gates, an or tree of ten
gates and four buffers. The registers that it reads stand in two groups
about 700 um apart (the fault mask, the transmit map and its parity, and
the lane selects and idles), so the remap controller gets four clusters of
its own: three placed on its registers, and r4 at the median place of the
transmit map check's cells, between the two groups. With the centre's three, those seven groups give 63 xor or xnor
gates, 42 in or and and trees, 42 nand and nor gates, 21 and-or gates,
28 buf_2 and 7 buf_4, so a fix of that size maps with the substitutes above
and with a driver on each long net. Each other region must absorb a check of
a few gates and one or two flops in the cluster nearest the logic, and a
fix of the size of one link's receive map copy (4 flops, 5 muxes, 3 xor
gates and 2 gates of the select) with that cluster and its neighbour, since
one group has 3 muxes. One group per cluster does that.

.. list-table::
   :header-rows: 1

   * - region
     - logic that it serves (registers by name)
     - clusters
   * - west receive
     - the lanes of link A and the read ports of stack A (u_rx_a*,
       u_core.u_read_a*)
     - 4 (w1 to w4)
   * - south receive
     - the lanes of link B and the read ports of stack B (u_rx_b*,
       u_core.u_read_b*)
     - 4 (s1 to s4)
   * - east transmit band
     - transmit FIFOs, output link, transmit lanes, forwarded clock (u_tx_*)
     - 4 (e1 to e4)
   * - north control band
     - register file, SPI slave, lmfc_ctrl (u_core.u_reg_file, u_spi,
       u_core.u_lmfc)
     - 2 (n1, n2)
   * - remap controller
     - u_core.u_remap, and its transmit map check for r4
     - 4 (r1 to r4)
   * - centre
     - crossbar, release_ctrl, ILAS checks, interrupt logic, reset
       synchronizers and every other register
     - 3 (c1 to c3)

The receive regions get four clusters each, one more than their lanes,
because their registers lie on both sides of the SRAM stack: at the pads,
along the channels and at the stack's inner edge, where the synchronizers
into the core stand.

That is 21 groups: 819 spare cells and 252 tie cells, 1,071 cells and
15,889 um2 in all, 2.6% of the 612,454 um2 that the logic takes after
routing on L17 (make hold-share in run R68). The core is filled to about a
third, so the spares fit in free rows.

Places
~~~~~~

The spare stage finds the places by query on the placed design. Registers
carry the RTL's names, so they tell which unit a place serves, and their
places stand for the placed logic of each region. A register belongs to the
first region in the table above whose names match it.

- Start: a region's registers are cut along its long axis (y for west and
  east, x for the others) into as many slices of equal count as it has
  clusters, and each cluster starts at its slice's median place.
- Density: each register then joins the nearest cluster of its region,
  and each cluster moves to the median place of its registers, for 40
  rounds (k-medians), so that clusters follow the density of the logic.
  Clusters of different regions may stand close where their logic meets.
- The remap controller's fourth cluster, r4, starts at the median place of
  its transmit map check: the cells of remap_ctrl that read both the
  transmit map registers and the fault mask and feed its upset flag. The
  stage fails when it finds fewer than 20 such cells.
- Keep-out: a start point where the group's footprint (its cell area at
  half density, twice as wide as tall) would touch an SRAM, its halo or
  the channel under its pin edge, from the pin edge to the channel's far
  side, moves to the nearest free point. No cluster therefore stands in a
  channel, whose read port logic and wires to the SRAM pins it would
  crowd.
- Legalization: the group's cells are laid out in rows around that point
  at about half density, and detailed placement legalizes them with the
  rest of the design. A spare that falls inside a placement region joins
  it. A cluster whose cells end up more than 150 um from its centre fails
  the stage.

Reach: each register is served by the nearest cluster of any region, and
the stage fails if a register lies more than 800 um (Manhattan) from it. On
L17 the farthest register lies 795 um from a cluster, and 95% of the 5,490
registers lie within 435 um (the spare stage's report in run R68). The
reach is that of a buffered wire: a wire of 800 um driven by a spare buf_2
adds about 0.45 ns at the slow corner, while a fix's own small gates
driving it would take about 2 ns. A fix therefore puts a spare buffer on
each net longer than about 300 um, and counts both crossings where it reads
a register and writes one back. The pad ends of the receive channels lie at
the edge of that reach: a fix there costs about 0.9 ns of buffered wire
each way.

Ties and outputs
~~~~~~~~~~~~~~~~

Each input of a spare is tied low through a sg13g2_tielo of its own group,
eight inputs at most on each tie cell, within the library's fanout limit.
No input joins a supply rail, so a later fix frees an input by cutting a
tie cell's wire in metal. Each output is left open. Every spare cell and
tie cell is marked dont_touch in the database, and so is every tie net;
a fix clears the mark on the tie net that it cuts and sets it again. Every
name starts with ``spare_`` (cells spare_CLUSTER_KIND_N, tie cells
spare_CLUSTER_tielo_N, tie nets spare_CLUSTER_tie_N), so that the checks
and later ECOs can tell them from the logic. A fix that needs a constant 1
takes the group's spare tiehi or an inverting input.

Spare flops
~~~~~~~~~~~

- Clock domains: none yet. Each spare flop's CLK is tied low, so that it
  may join whichever domain its place serves: rxa_clk in the west, rxb_clk
  in the south, tx_clk in the east and core_clk everywhere. Clock tree
  synthesis therefore sees no spare sink. A flop hung on a tree now would
  fix its domain, add sinks to a leaf that may have no fanout to spare
  under the limit of 8, and draw clock power for nothing.
- Joining a clock later: the flop's CLK joins a leaf net of the domain
  that has fewer than eight sinks and lies within reach. A leaf behind a
  clock gate runs only while the gate is open, so a flop that must sample
  every cycle takes an ungated leaf. A tx_clk leaf mostly has seven sinks
  and so takes one spare flop at most. More flops take the group's spare
  buf_4 on the net above a leaf, and it drives up to eight spare flops.
  One flop joined to a core_clk leaf of five sinks adds about 8 ps to the
  arrival of its sinks. The clock report then judges insertion and skew
  with the new sinks.
- Reset: RESET_B is tied low, so an unused spare flop is held in reset,
  holds 0 and keeps no state that an upset could flip. A used spare joins
  the reset net of its twin where it has room, else the nearest net with
  room that the same reset buffer tree drives, so that no reset can clear
  the spare without its twin.
- Scan: SCE and SCD are tied low, and the spares stand outside the
  chains. A used spare joins a chain of its clock domain between two
  flops of that chain near it: the first flop's Q drives the spare's SCD,
  the spare's Q drives the second flop's SCD, and its SCE joins the
  scan_en tree net that has room. The pair is never the two stages of a
  synchronizer, and never a place where the chain changes domain (where a
  lockup latch stands). The chain report is written again with the spare
  in its place, and the scan shift simulation and the floorplan and scan
  check run on the result.

Power
~~~~~

With every input tied, the spares draw no dynamic or clock power. Their
leakage for all 1,071 cells, from the library's cell leakage at the tied
input states, is 196 nW at the typical corner, 826 nW at the slow corner
and 459 nW at the fast corner.

How the checks count spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The hold-buffer share counts unused spares apart: they are no hold
  buffers, and the share is taken of the logic's cell area without them,
  which is the stricter of the two readings. A used spare (an output
  connected) is a logic cell, and a used spare delay cell is a hold
  buffer.
- The floorplan and scan check takes an unused spare (name prefix
  ``spare_``, every input on a tie cell's net, no output connected) out of
  the scan chain and scan enable counts, and counts it apart. A spare with
  a connected output is judged as any other cell. A spare with an input
  that is open or on a supply net, or a used spare flop with a pin still
  tied, fails the check.
- The clock report counts unused spare flops apart, and not as sinks.
- The spare stage's report gives the cells of each cluster, its place and
  reach, and the totals apart from the logic.

Metal-only ECO
--------------

A later fix on the routed layout changes only wires and vias: Metal1 to
Metal5 and Via1 to Via4. Activ, GatPoly, the implants, Cont and every cell
stay as they are, and so does the power grid on TopMetal1 and TopMetal2.

1. Find the spares: make spare-query lists, by query on the routed
   database, the unused spares within a given distance of a cell or a
   point, nearest first, with their free pins, and the clock leaf, reset
   and scan enable nets near it with room for one more load. A clock leaf
   behind a clock gate is named with its gate. The query runs in the
   router and takes the settings below. It fails when no spare lies within
   the distance, and on a missing database or an unknown cell.

   .. list-table::
      :header-rows: 1

      * - setting
        - value
      * - SPARE_DB
        - the routed database without its extension, build/flow/6_eco if
          not given
      * - SPARE_NEAR
        - a cell (u_core.u_remap.tx_restart) or a point in um in die
          coordinates (1400,1800)
      * - SPARE_DISTANCE
        - the Manhattan distance in um, 300 if not given
      * - SPARE_KIND
        - optional, only the spares of one kind as their names give it
          (flop)
      * - SPARE_REPORT
        - optional, a file that also receives the table

2. Write the fix as a readable script on the routed database: clear
   dont_touch on each tie net that it cuts, move each freed spare input
   from its tie net to its new net, connect the spare outputs, and set
   dont_touch again. Every freed input is connected in the same fix. A
   spare flop joins a clock leaf, a reset net and a scan_en net with room,
   and its chain as the section above says. The script finds the cells by
   query and fails when a net it needs has no room.
3. Hold the base layers: every cell is locked (no detailed_placement, no
   filler change, no repair_design or repair_timing, which would add or
   size cells). Only the nets whose pins changed lose their wires
   (odb::dbWire_destroy), between global_route -start_incremental and
   -end_incremental; the router's detailed_route then routes them, and it
   may move other wires in metal to make room. Antenna faults are cured
   by metal alone: detailed_route runs with -skip_antennas, and
   repair_antennas with -jumper_only, which adds no diode, repeater or
   load gate, cures them after it; check_antennas then must report none,
   and the stage fails if any cell's master or place, or the cell count,
   changed. The antenna rule of the kit is a cumulative ratio per
   layer that counts the metal joined to a gate before the driver's
   diffusion joins it, so the fault case is a long wire that reaches the
   gate through a higher layer before the driver does; a bridge near the
   gate or a spare buffer midway cures it.
4. Time it: extract, scale the extraction as sign-off does (capacitance
   x1.12 at slow, x0.88 at fast), then report the paths through the used
   spares at slow (setup) and fast (hold), in func and, where a spare
   joined a chain, in shift (with set_mode between the two modes'
   constraints); a hold miss takes a spare delay cell.
5. Sign it off with a configuration of its own whose [frozen] table starts
   from the routed DEF and keeps ports, pins, pin_order, outline,
   placement, clock_tree (with the joined spare flops under except) and
   base_layers (the same cells in the same places, fill too), with the
   used spares, the reconnected cells and the registers whose next state
   the fix changes under except in netlist and logic, each with its
   reason. Its goals are cells_added, cells_removed, cells_moved and
   cells_resized at most 0, and nets_rerouted at most the fix's count.
   The RTL and test changes of the fix are patches that make applies to a
   copy, so that the routed database still rebuilds from its own sources.

make metal-only-trial tries the procedure on the routed layout without
changing it, in a folder of its own: it buffers a register of the transmit
selects on a long net to a spare xor2 with a fault mask register, samples
the xor in a spare flop joined to an ungated core_clk leaf, a reset net,
scan_en and chain 1, routes and extracts the result, times it at slow and
fast on that extraction scaled as in step 4, and checks that no cell
changed.
