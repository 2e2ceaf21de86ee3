Granite-XBAR integration notes
==============================

Granite-XBAR is a radiation-tolerant JESD204B subclass 1 lane-sparing bridge
on IHP SG13G2. It takes two converter links of two lanes and one spare each
as 4-bit DDR nibbles on 50 MHz forwarded clocks, and sends one output link of
four lanes and one spare in the same form. The core runs at 120 MHz from the
device clock. Configuration is over SPI. The die is 2,808 um square and sits
in the previous part's 80-lead ceramic flat pack, which fixes the pinout.

The behaviour at the pins and the registers is given in Granite-XBAR
interface, and the implementation in the Granite-XBAR specification. These
notes describe release 1.4, whose layout L15 is layout L14 of release 1.3
with the strobe vote made in the metal layers alone. Figures of 1.4 are
taken from run R42, make signoff from a clean clone, which builds and signs
off all five releases, from the sign-off of the 1.4 configuration
(granite_xbar_eco4) and the project's scripts on L15. Figures that the
sections below give for L14 or an earlier layout, with their runs, hold for
L15 as well wherever the fixes leave the paths concerned unchanged.

Release 1.4
-----------

Release 1.4 keeps the first-entry strobe of the LMFC in three registers and
loads the multiframe mark and both restart flag registers from their
majority, so that a single upset of a strobe register no longer moves a
multiframe start or delays a pending restart (Granite-XBAR specification,
section Release 1.4, and interface, section Upsets). Strobe registers that
differ set IRQ_STATUS[5]. The fix uses nine spare cells of L14 in clusters
n2 and r2: one spare flop, which joins a core_clk leaf, a reset net of the
core's reset tree, a scan_en net and scan chain 1 (now 1,288 flops), a
buffer and seven gates. No cell was added, removed, moved or resized, and
only the 27 nets whose pins changed were routed again, so the base layers
and the power grid are those of release 1.2. The pinout, clocks,
constraints, the other chains and the transmit window are unchanged. The
hand-off views are those of L15; those of 1.3 to 1.0 are made by the same
rules with the settings of mk/signoff.mk.

The register access rule after each reset is derived in Granite-XBAR
specification, section Resets: no legal SPI frame brings a request to the
core sooner than 82 core_clk cycles after any reset's release.

Release 1.3
-----------

Release 1.3 keeps the restart flag of the transmit FIFO entries in two
registers with cones of their own, so that a single upset can no longer
restart the output link early without a report (Granite-XBAR
specification, section Release 1.3, and interface, section Upsets). The fix
uses eight spare cells of L13 in clusters r2 and n2: two spare flops, which
join core_clk leaves, reset and scan_en nets and scan chain 1 (now 1,287
flops), a buffer, and five gates. No cell was added, removed, moved or
resized, and only the 30 nets whose pins changed were routed again, so the
base layers of L13 (Activ, GatPoly, the implants and contacts) and the
power grid are those of release 1.2. The pinout, clocks, constraints and
the other chains are unchanged.

The transmit window is given under two readings of common-path credit in
section Transmit below.

Release 1.2
-----------

Release 1.2 adds 21 groups of spare cells to the routed database of release
1.1, so that a later fix can be made in the metal layers alone: 819 spare
gates and flops and the 252 tie cells that tie their inputs, 1,071 cells
in all, placed in free rows by the plan of Granite-XBAR floorplan, section
Spare cells (release 1.2). Every spare input is tied low through a tie
cell, every spare output is open, and every spare is marked dont_touch in
the database and named spare_CLUSTER_KIND_N. No other cell moved, changed
size or changed its connections, no spare joins a clock tree, a reset net,
scan_en or a scan chain, and the pinout, clocks, resets, chains and
constraints are those of release 1.1. The spares add about 0.2 uW of
leakage at the typical corner and draw no dynamic power.

The netlist of release 1.2 keeps the spares. A tool that reads it sees
logic with open outputs and inputs on tie cells; such cells must be kept
as they are, not removed as unloaded logic, and the hand-off netlist, LEF
and GDS hold them.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed database of release 1.0
(commit f05a762). It adds 98 gates, nine flops and one clock buffer, swaps
one pad cell and moves no other cell, so the pinout, clocks and resets stay
as they were. The nine flops join scan chain 1 (1,285 flops instead of
1,276), and the map clock gains a leaf buffer for eight of them. Every
register of the transmit map is now checked against the fault mask, and an
upset in any of them is repaired at the next LMFC boundary with an interrupt
and a restart of the output link. A receive map with a parity error reloads
from a copy that keeps a failover's map, and a lane failure in that
multiframe waits for the reloaded map. A restart flag in the transmit FIFO
entries without a pending restart sets IRQ_STATUS[5], lanes' restart flags
that differ at a read set IRQ_STATUS[7], and the restart request is kept
twice (Granite-XBAR interface, section Upsets). spi_miso drives 16 mA
instead of 4 mA, from a pad swapped in place and named
u_pad_spi_miso.g_16ma.u_cell. The four slow outputs (rxa_sync_n, rxb_sync_n,
irq and spi_miso) are timed at the 10 pF board load, and SYNC~ and irq
against a bound of 8.0 ns from their register, as given in Constraints.

Releases 1.0 and 1.1 stay buildable from the same checkout, because the 1.1
ECO keeps its RTL, bench and constraint changes as patches and leaves the
1.0 sources and flow as they were, and the spare stage of 1.2 starts from
the routed 1.1 database and changes nothing upstream of it. The figures of release 1.0, from run R7 on L5, are
in the runs record Release run.

Package and pinout
------------------

The die carries 77 pads: 61 signal pads and 16 supply pads. Each edge has one
VDD, VSS, IOVDD and IOVSS pad. Each pad cell is 80 um wide, and its bond pad
(70 um square, on TopMetal2) stands outside it, between the pad cell and the
seal ring. The pad order on each edge follows the previous part. Converter
link A is on the west edge, link B on the south edge, the output link on the
east edge, and SPI, reset, interrupt and test on the north edge. dev_clk and
sysref enter at the northwest corner. Each forwarded clock pad sits in the
middle of its data pads.

Every input uses the kit's IOPadIn cell, and every output drives 16 mA
through the kit's IOPadOut16mA cell. spi_miso drove 4 mA in release 1.0. Its
pad keeps its place and bond pad position. The pad list below is generated
from the 1.2 layout (make pad-list) and gives each pad's place, cell, drive
and bond pad position.

.. include:: pad_list.rst

Supplies
--------

The core runs from VDD and the pad ring from IOVDD, each with four pads, one
on each edge. The VDD and VSS pads feed a core ring and a mesh on TopMetal1
and TopMetal2, and the I/O supplies run in the pad ring's own rails. Power
is sign-off's power check with the activity of the sustained workload
(test=workload), under the project's settings: at the typical corner in
the 1.2 sign-off of run R25 on L13, and at the slow and fast corners in run
R27, the same check on L13 as the second clean build R26 made it (the same
DEF and GDS by SHA-256), with the configuration's corner set by ``signoff run signoff/granite_xbar_eco2.toml --only power -D
power_corner=slow_1p08V_125C`` (and fast_1p32V_m40C). Power is given by
instance, not by rail, so the table counts the power of every pad cell on
IOVDD and all other power on VDD, as the IR-drop check does, and a rail's
current is its power over its voltage at that corner.

.. list-table::
   :header-rows: 1

   * - rail
     - pads
     - nominal (slow, fast corner)
     - power, typical (slow, fast)
     - current, typical (slow, fast)
     - static IR drop, typical
   * - VDD
     - four, one on each edge
     - 1.20 V (1.08 V, 1.32 V)
     - 27.5 mW (22.6 mW, 33.7 mW)
     - 23 mA (21 mA, 26 mA)
     - 2.55 mV (0.21%)
   * - VSS
     - four, one on each edge
     - 0 V
     - 
     - 23 mA (21 mA, 26 mA)
     - 2.87 mV (0.24%)
   * - IOVDD
     - four, one on each edge
     - 3.3 V (3.0 V, 3.6 V)
     - 74.7 mW (61.4 mW, 89.7 mW)
     - 23 mA (20 mA, 25 mA)
     - not analysed
   * - IOVSS
     - four, one on each edge
     - 0 V
     - 
     - 23 mA (20 mA, 25 mA)
     - not analysed
   * - all
     - 
     - 
     - 102.18 mW (84.05 mW, 123.34 mW)
     - 
     - 

The worst case for the supply budget is the fast corner: 123.34 mW in all,
33.7 mW of it on VDD. Of that, the clock trees take 9.57 mW, the registers
16.59 mW, the SRAMs 3.77 mW and the leakage 0.02 mW; at the slow corner
(125 C) the leakage is 0.04 mW. The spares of release 1.2 add 0.2 uW of
leakage at typical and 0.8 uW at slow, and no dynamic power, since every
input is tied.

The specification's limit on static IR drop is 3% of the supply on each
rail, 36 mV at 1.20 V, and the whole of it belongs to this level. Of the
IOVDD power, 74.6 mW is taken by the 21 transmit pads, 65.7 mW of it in
switching their 10 pF. The four slow outputs drive 10 pF as well but seldom
change in the workload, and take 0.02 mW. The largest current in one grid
segment is 7.3 mA on VDD and 7.1 mA on VSS.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - clock
     - frequency
     - in scan shift and capture
     - board requirement
   * - dev_clk
     - core_clk
     - 120 MHz (8.333 ns)
     - 25 MHz (40 ns), the only clock
     - from the board reference
   * - rxa_clk
     - rxa_clk
     - 50 MHz
     - held still
     - from the board reference, forwarded with link A's data
   * - rxb_clk
     - rxb_clk
     - 50 MHz
     - held still
     - from the board reference, forwarded with link B's data
   * - tx_clk
     - tx_clk
     - 50 MHz
     - held still
     - from the board reference
   * - tx_clk_fwd (out)
     - tx_clk_fwd
     - 50 MHz, generated from tx_clk
     - low
     - forwarded with tx_data to the payload processor
   * - spi_sclk
     - spi_clk
     - up to 10 MHz
     - held still
     - SPI mode 0, low between frames

dev_clk, rxa_clk, rxb_clk and tx_clk must come from one board reference.
Their rates must be equal, and their phases are free. The receive buffers and
the transmit FIFOs absorb phase and never a rate difference, and a buffer that
runs full or empty flags a lane error. spi_sclk is unrelated to the others and
runs only inside a frame. The constraints take every clock with a 50% duty
cycle and the edges given in Constraints, section Board assumptions, and hold
the setup and hold uncertainty given there on every clock. Board jitter
beyond that uncertainty is not covered.

The edge rate of tx_clk matters more than that of the others. Its input pad
falls later than it rises, the more so the slower the board edge, which
shortens one of the half periods that the transmit window rests on. The
duty-cycle restorer u_tx_clk_duty after the pad takes back part of it
(Granite-XBAR clocking, section Transmit clock).

Each clock enters through its pad and a test clock mux beside the pad, tx_clk
through the restorer first, and drives its own tree. The figures below are
from the clock report on L13 in run R25 (make clock-report with the settings
of mk/eco2.mk), with late
derates and extracted wires. Insertion is counted from the clock pin to the
register or SRAM clock pin, and skew counts each SRAM's internal clock delay
(0.79 ns at slow, 0.29 ns at fast), as given in Granite-XBAR clocking. A
register on the falling edge is counted from that edge. For tx_clk_fwd the
insertion is the delay from each tx_clk edge to the same edge at the
tx_clk_fwd pin, 10 pF included, and the slew is that at the pin. Figures at
fast marked (e) rest on the SRAM's fast view, which the kit characterizes at
-55 C instead of -40 C.

.. list-table::
   :header-rows: 1

   * - clock, mode
     - sinks
     - insertion max, slow (ns)
     - skew, slow (ns)
     - insertion max, fast (ns)
     - skew, fast (ns)
     - clock-pin slew max, slow (ps)
     - tree buffers
   * - core_clk, func
     - 2,327
     - 2.698
     - 0.514
     - 1.174
     - 0.245 (e)
     - 106
     - 716
   * - rxa_clk, func
     - 1,047
     - 2.276
     - 0.530
     - 1.027
     - 0.209 (e)
     - 161
     - 233
   * - rxb_clk, func
     - 1,047
     - 2.291
     - 0.604
     - 1.219
     - 0.558 (e)
     - 99
     - 243
   * - tx_clk, func
     - 659
     - 2.483
     - 0.750
     - 1.299
     - 0.579
     - 154
     - 112
   * - tx_clk_fwd, func
     - 1 (the pin)
     - 7.602 rising, 7.930 falling
     - 
     - 3.225 rising, 3.373 falling
     - 
     - 3,410 at 10 pF
     - 2
   * - spi_clk, func
     - 48
     - 1.995
     - 0.949
     - 1.099
     - 0.649
     - 70
     - 15
   * - core_clk, shift and capture
     - 5,128
     - 3.165
     - 1.118
     - 1.768
     - 0.842 (e)
     - 161
     - 1,331

The specification's limits are an insertion of at most 3.5 ns for core_clk,
rxa_clk, rxb_clk and tx_clk, and a skew of at most 0.6 ns for core_clk. The
skew of rxa_clk, rxb_clk and tx_clk includes the shallow branches to the DDR
registers beside their pads, which stand apart from the balanced tree on
purpose (Granite-XBAR clocking, sections Receive clocks and Transmit clock),
and has no limit of its own. In scan shift and capture every register runs on
dev_clk through the tree of its own domain, so the test clock spans five
trees, and a lockup latch is placed wherever a chain passes from one to
another.

The ECO keeps the clock trees of L5 cell for cell but for the nine new
flops and the map copies' leaf buffer (sign-off's frozen clock_tree check,
with those ten under except), and its new wires change these figures by at
most 3 ps: on L5 the core_clk insertion at slow was 2.697 ns and the rxb_clk
skew at slow 0.602 ns.

Hold repair on L5 added 390 buffers. Neither the 1.1 ECO nor the spare stage
adds any, so on L13 they are 0.82% of the standard-cell area without the
unused spares against the specification's limit of 8% (make hold-share on
L13, run R25). The spares stand outside the clock trees: their clock pins
are tied, so the clock figures are those of L12.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - assertion
     - release
     - what it resets
   * - rst_n
     - pin, active low
     - asynchronous, in every domain
     - on each domain's own clock, through its reset synchronizer
     - the whole chip, registers included
   * - core, rxa, rxb, tx soft reset
     - CONTROL[3:0] over SPI
     - after the SPI write that set it is acknowledged
     - after 16 dev_clk cycles, through the domain's reset synchronizer
     - one domain and its half of every crossing
   * - SPI frame reset
     - spi_cs_n high
     - asynchronous
     - as spi_cs_n falls, while spi_sclk is low
     - the SPI bit counter and frame state

rst_n must be low for at least 4 dev_clk cycles. A domain whose clock is not
running stays in reset until its clock starts, because its reset is released
on its own clock. While a domain is in reset its ports accept no transfer.
Both SYNC~ outputs are low while the core is in reset, a converter link's
SYNC~ is low while its receive domain is in reset, tx_clk_fwd and every
tx_data bit are held low while the transmit domain is in reset, and spi_miso
is 0 while spi_cs_n is high. What a reset of one domain alone does to the
others is given in Granite-XBAR interface, section Resets. In scan shift and
capture the reset synchronizers pass rst_n straight through, the soft resets
are masked, and the tester drives rst_n as a data input on dev_clk.

Interface windows
-----------------

Every interface budget is counted at the pins, on the pin's own clock, with
the board assumptions given in Constraints, section Board assumptions.

Receive
~~~~~~~

Each receive lane carries a nibble on both edges of its forwarded clock. The
nibble launched at one edge of rxa_clk (rxb_clk) may change at the pins from
1.0 ns to 4.5 ns after that edge, and is captured by the next edge, 10 ns
after it. The board must therefore hold each nibble stable from 4.5 ns after
its launching edge until 1.0 ns after its capturing edge. Inside the part each
data input passes one delay cell ahead of its two capture registers, so that
the falling-edge capture, which sees its clock through the slow falling edge
of the input pad, keeps its hold.

Transmit
~~~~~~~~

Each transmit lane sends a nibble on both edges of tx_clk_fwd. The receiver
on the board is given 4.5 ns of setup before, and 1.0 ns of hold after, the
edge of tx_clk_fwd that follows the nibble's launch, at the pins and with
10 pF on every transmit pin and on tx_clk_fwd. Each transmit pin, and
tx_clk_fwd alike, is the exclusive OR of a register on the rising edge and
one on the falling edge of tx_clk. The data and tx_clk_fwd therefore share
the tx_clk tree up to their last common buffer, and the shared part earns
common-path credit. The stage and its budget term by term are given in
Granite-XBAR clocking, section Transmit interface window.

The pins meet the window at every corner. The 1.2 sign-off of run R25 on
L13 gives tx_data, unchanged from L5, a setup slack of +0.098 ns at slow (tx_data[14],
launched on the rising edge) and a hold slack of +0.107 ns at fast
(tx_data[8]) and +0.774 ns at typical (tx_data[19]). Part of the setup slack
at slow is common-path credit across opposite edges of tx_clk, which assumes
that the rise and fall delays of a shared cell vary together (Granite-XBAR
design review, finding T2).

On L14 (release 1.3, run R32, sign-off's extraction), and on L15 (release
1.4, run R42) alike, tx_data setup at slow
is +0.094 ns with that credit (0.148 ns) and -0.054 ns when the credit is
limited to the same transition, on six of the twenty pins at worst
tx_data[14]. Hold at fast is +0.107 ns (tx_data[8]) under either reading.
An integrator whose timer takes same-transition credit should budget the
transmit window with the lower figure, that is, give the receiver about
0.06 ns less setup than the 4.5 ns above at the slow corner.

Control pins and SPI
~~~~~~~~~~~~~~~~~~~~

rxa_sync_n, rxb_sync_n and irq are driven from core_clk registers, and
their receivers sample them at an unknown phase, so each is bounded from its
register to its pin. sysref, rst_n and tx_sync_n enter synchronizers. Their
budgets and those of SPI rest on the board assumptions. In SPI mode 0 the
master changes spi_mosi after the falling edge of spi_sclk and samples
spi_miso on the rising edge. spi_cs_n must also stay high for at least
200 ns between frames.

Slack at the pins
~~~~~~~~~~~~~~~~~

The table gives the worst slack of each interface in functional operation
from the 1.1 sign-off of run R20 on L12, which the spares of L13 leave
unchanged (R25 gives the same worst setup and hold slack on L13). Setup is judged at the slow corner,
hold at every corner. For rxa_sync_n, rxb_sync_n, irq, sysref, rst_n and
tx_sync_n the setup figure is the slack against their set_max_delay bound.
Only the rows of the four slow outputs differ from those of L5, because the
1.1 constraints load them with 10 pF and bound SYNC~ and irq, and spi_miso
has the 16 mA pad. R20 gives the tx_data row and the setup of the four
slow outputs again, equal to R12's. The other figures are from run R12 on
L8, because sign-off reports only the worst slack over all pins, and L12
keeps every cell and net of the paths to those pins as L8 has them.

.. list-table::
   :header-rows: 1

   * - pins
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, typical (ns)
     - hold, fast (ns)
   * - rxa_data
     - +2.827
     - +0.630
     - +0.715
     - +0.793
   * - rxb_data
     - +2.909
     - +0.570
     - +0.524
     - +0.536
   * - tx_data
     - +0.098
     - +1.827
     - +0.774
     - +0.107
   * - rxa_sync_n, rxb_sync_n, irq (bound 8.0 ns)
     - +2.714
     - +6.517
     - +3.843
     - +2.546
   * - spi_mosi, spi_cs_n
     - +9.081
     - +49.268
     - +49.508
     - +49.650
   * - spi_miso
     - +2.283
     - +4.260
     - +2.391
     - +1.565
   * - sysref (bound 4.0 ns)
     - +2.454
     - not checked
     - not checked
     - not checked
   * - rst_n (bound 8.0 ns)
     - +4.098
     - not checked
     - not checked
     - not checked
   * - tx_sync_n (bound 10.0 ns)
     - +8.374
     - not checked
     - not checked
     - not checked

spi_cs_n also resets the SPI frame logic, and its removal check keeps
+0.291 ns at fast. At slow the 16 mA pad of each slow output takes 4.5 ns to
4.7 ns to drive its 10 pF, most of the path to the pin.

Test access
-----------

The part has full scan with four chains that share pins with the lanes, and
no pin of its own but test_mode and scan_en. Both must be tied low on the
board for functional operation.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clock
   * - functional
     - 0
     - 0
     - every clock as in Clocks
   * - scan shift
     - 1
     - 1
     - dev_clk at 25 MHz into every domain
   * - scan capture
     - 1
     - 0
     - dev_clk at 25 MHz into every domain

With test_mode at 1 the test clock muxes take dev_clk in place of rxa_clk,
rxb_clk, tx_clk and spi_sclk, which the tester holds still. scan_en is the
scan enable of every scan register and the test enable of every clock gate,
and it reaches them through its own buffer tree. The scan outputs replace
tx_data[0], [4], [8] and [12], and the other transmit pins and tx_clk_fwd are
low. Each chain leads with the registers on the inverted clock, then the rest
of its head domain, then core_clk registers, with a lockup latch
(sg13g2_dllrq_1) where its clock tree changes. No chain ends on the first
stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - domains in order
     - registers
     - lockup latches
   * - 0
     - rxa_data[0]
     - tx_data[0]
     - rxa, core
     - 1,276
     - 1
   * - 1
     - rxa_data[4]
     - tx_data[4]
     - spi, core
     - 1,285
     - 1
   * - 2
     - rxb_data[0]
     - tx_data[8]
     - rxb, core
     - 1,275
     - 1
   * - 3
     - rxb_data[4]
     - tx_data[12]
     - tx output branch, tx, core
     - 1,275
     - 2

The chain figures are from the scan chain report that the ECO stage writes
for the 1.1 layout (build/eco1/reports/eco1_scan_chains.rpt), which holds
for L13 too: the 84 spare flops stand outside the chains, with their scan
inputs tied, until a fix joins one to a chain (Granite-XBAR floorplan,
section Spare cells (release 1.2)). The nine flops
that the ECO adds, the copies of the receive maps and of the restart
request, each follow their twin in chain 1, which in release 1.0 had 1,276
flops. A shift takes 1,285 dev_clk cycles, the length of the longest chain.
The tester's timing is given in Constraints, section Scan shift and capture.
The SRAMs are outside the chains. Their BIST pins are tied off inside the
part, so the memory arrays have no test access from the pins. The scan shift
simulation (make scan-sim) shifts a pattern through every chain of the
routed netlist and must fail on a copy with one chain cut.

Hand-off views
--------------

make handoff writes the views of the routed 1.4 design to build/handoff. It
takes the database and GDS of the metal-only fix from build/eco4 and the
1.4 constraints (those of 1.1) from build/eco4/src, and never starts a flow
stage, so the layout and its GDS must be built first (make eco4-gds). The
views of releases 1.3 to 1.0 are made by the same rules from build/eco3,
build/eco2, build/eco1 and build/flow, with the settings that make signoff
gives them in mk/signoff.mk, and go to build/handoff_1.3 to
build/handoff_1.0.

.. list-table::
   :header-rows: 1

   * - view
     - file in build/handoff
     - content
   * - layout
     - granite_xbar.gds
     - the filled GDS with the seal ring, as the flow writes it
   * - abstract
     - granite_xbar.lef
     - the die outline, with each signal pin on its bond pad and the supply
       pins marked as such
   * - netlist
     - granite_xbar.v
     - the routed netlist
   * - LVS netlist
     - granite_xbar_lvs.v
     - the routed netlist with supply pins
   * - parasitics
     - granite_xbar_slow.spef, granite_xbar_typ.spef, granite_xbar_fast.spef
     - the routed design's extraction with its capacitance scaled by 1.12,
       1.0 and 0.88, as sign-off times the three corners
   * - timing models
     - granite_xbar_slow.lib, granite_xbar_typ.lib, granite_xbar_fast.lib
     - Liberty at each corner, made with the functional constraints and the
       corner's own parasitics
   * - constraints
     - granite_xbar_func.sdc, granite_xbar_shift.sdc,
       granite_xbar_capture.sdc
     - each mode's 1.1 constraints with the files that it reads written in
       place, read back by the timer on the routed design
   * - pad list
     - granite_xbar_pads.rst
     - the pad list of Package and pinout, made from the routed design

scripts/check_handoff.py then reads every view back. It fails on a missing,
empty or unreadable view, on a signal port whose name or direction differs
from the pin table of Granite-XBAR interface, on supply pins that differ from
those of the LEF, on a Liberty file that names another corner, on a pad list
that disagrees with the LEF, on a slower corner's SPEF with no more
capacitance than a faster one's, on a constraint file that creates no clock
or names a port that the design lacks, and on a GDS whose size differs from
the LEF or that lacks the seal ring or fill.
make handoff also runs the check on a damaged copy of the views, which must
fail.

Not checked, or resting on estimates
------------------------------------

- Layout L13 was judged whole by run R25, make signoff from a clean clone of
  commit 1fc04e0, which gave the figures of this manual. L12 and L5, which
  R25 judged beside it, were judged by runs R20 and R7 for releases 1.1
  and 1.0 (runs/, Release 1.1 review fixes and Release run).
- The kit's fast SRAM view is characterized at -55 C and is used for the
  fast_1p32V_m40C corner, because the kit has no other. Hold at the SRAM pins
  at fast and the figures marked (e) in the clock table rest on it.
- IR drop is analysed on VDD and VSS only. The IOVDD and IOVSS rails of the
  pad ring, which carry most of the power, are not analysed, and the current
  per rail shares the power by pad cell as stated in Supplies.
- Power is known for one workload, the sustained one, at the three
  corners (Supplies).
- The interface budgets hold for board edges of at most 0.6 ns at the pads.
  A slower edge delays the falling edge of a forwarded clock and shrinks the
  receive hold and the transmit window, which no run covers.
- As the tx reset is asserted, a tx_data pin that was low can pulse high for
  up to 1.0 ns at slow before it settles low, because the cleared rising-edge
  register reaches the xor only after its extra lag (Granite-XBAR design
  review, finding T3). The testbench runs at zero delay and cannot show it.
- The hold exceptions on sysref, rst_n and tx_sync_n rest on the crossing
  check of sign-off, which finds each pin's synchronizer, and on the bench
  runs named in Constraints. No assertion or proof covers them.
- Neither the specification nor the interface manual gives a minimum width
  for a SYSREF pulse. The testbench drives it high for 8 dev_clk cycles.
- Sign-off's antenna check does not judge the nets into the output pads,
  whose LEF gives no gate area. The kit's antenna deck, and a stricter copy
  of it, found no marker on L5 or L8 in one run each outside make signoff
  (runs record Release 1.1); it is not repeated by any make target, nor
  run on L12 or L13, whose new nets are short and lie in the core.
- The routing-layer check of sign-off is replaced by the project's own check
  of the routed wires (see Open items).
- The DRC check of sign-off treats the kit's pad cells as black boxes and
  does not count the 891 markers where a bond pad meets its pad cell (run
  R25 on L13).
- Upset detection (parity, multiframe position, FIFO level, map and
  restart checks) and the transmit FIFO restart after a level error are
  exercised by eleven upset runs that force upsets inside the design (make
  upset-runs with the settings of mk/eco1.mk). They run in make signoff and
  in CI, and not in sign-off's bench or its mutant draws.
- The upset runs on the routed netlist (make upset-netlist) cover the seven
  map and restart runs. The other four watch nets and a parameter that the
  flat netlist does not keep, and run on the RTL only.
- The slow outputs drive 10 pF with rising edges of 3.75 ns at slow and
  1.73 ns at fast at the pad pin (run R20 on L12, whose output paths L13
  keeps). That the converters and the payload processor
  accept such edges, and sample SYNC~ and irq at any phase, rests on the
  board assumptions, and no run covers it.
- Finding N4 is mended in release 1.3 and Q8 in release 1.4. The mark
  register and lane 0's stored multiframe flag stay single registers (N3),
  a transient pulse on the strobe vote's cells can write or withhold the
  restart flag in both flag registers (P7), and the registers of the
  transmit path that Granite-XBAR interface, section Upsets, names as
  unchecked carry no check.
- After a transmit FIFO level error, if one FIFO's write-pointer
  synchronizer saw writes a tx_clk cycle later than the others at a fixed
  phase, the drain might not end while the phase stayed there (finding P8
  of Granite-XBAR design review). The zero-delay runs cannot show it, and
  no timed run covers it.
- The bench weaknesses listed in Granite-XBAR design review, section
  Weaknesses of the bench, remain. Among them, an inverted SRAM clock is
  told apart by timing alone. The mutant figures of every draw and the
  surviving mutants are given in that section, and those of the 1.1 bench,
  whose seed-3 draw lies under the bar, in section Bench of release 1.1.
- The assignment of the 77 pads to the 80 package leads is fixed by the
  previous part and is not held in this project.

Open items
----------

One check of sign-off stays open in all three configurations, through a
pending row of each that names a fault of the check itself.

.. list-table::
   :header-rows: 1

   * - item
     - figure, runs R20 and R25
     - state
   * - routing layer of sign-off, granite_xbar on L5
     - 61 signal nets counted above Metal5
     - a fault of the check, which counts each signal port's bond pad on
       TopMetal2 as routing. make check-routed stands in. It finds no routed
       signal wire above Metal5, and fails on a copy of the layout with one
       Metal5 segment moved to TopMetal1.
   * - routing layer of sign-off, granite_xbar_eco1 on L12
     - 61 signal nets counted above Metal5
     - the same fault of the check. make check-routed with
       ROUTED_DEF=build/eco1/eco1.def stands in. It finds no routed signal
       wire above Metal5 on L12, and fails on a copy of the L12 DEF with one
       Metal5 segment moved to TopMetal1.
   * - routing layer of sign-off, granite_xbar_eco2 on L13
     - 61 signal nets counted above Metal5
     - the same fault of the check. make check-routed with
       ROUTED_DEF=build/eco2/eco2.def stands in. It finds no routed signal
       wire above Metal5 on L13, and fails on a copy of the L13 DEF with one
       Metal5 segment moved to TopMetal1.

Rebuilding the part
-------------------

The part builds from a clean checkout with the installed sign-off command
``signoff``, the implementation tools listed in the document Tools, the
``patch`` program, and the IHP SG13G2 kit under ``$PDK_ROOT`` with the flow
platform under ``$FLOW_HOME``. The stages of release 1.0 write to
build/flow, those of release 1.1 to build/eco1, the spare stage of 1.2 to
build/eco2 and the metal-only stages of 1.3 and 1.4 to build/eco3 and
build/eco4, and each runs
again only when the content of its inputs changes. ``TOOL_THREADS`` sets the threads of
each tool (8 by default) and ``SIGNOFF_JOBS`` those of sign-off.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make``
     - synthesis, floorplan and pad ring, power grid, scan insertion and
       placement, with the floorplan check
   * - ``make gds``
     - clock trees, routing, the ECO stage and the filled GDS of release 1.0
       (build/flow/7_final.gds, layout L5)
   * - ``make eco1-gds``
     - release 1.1: the patches of eco/ applied to a copy of the sources in
       build/eco1/src, the functional ECO on the routed 1.0 database, its
       filled GDS (build/eco1/eco1.gds, layout L12), and the synthesis of the
       patched RTL that the equivalence checks take as reference
   * - ``make eco2-gds``
     - release 1.2: the spare stage on the routed 1.1 database and its
       filled GDS (build/eco2/eco2.gds, layout L13)
   * - ``make eco3-gds``
     - release 1.3: the 1.3 patches applied on top of those of 1.1 to a copy
       in build/eco3/src, the metal-only stage on the routed 1.2 database,
       its filled GDS (build/eco3/eco3.gds, layout L14) and the synthesis of
       the 1.3 RTL; make eco3-case shows the stage failing when a spare is
       moved
   * - ``make eco4-gds``
     - release 1.4: the 1.4 patches applied on top of those of 1.3 to a copy
       in build/eco4/src, the metal-only stage on the routed 1.3 database,
       its filled GDS (build/eco4/eco4.gds, layout L15) and the synthesis of
       the 1.4 RTL; make eco4-case shows the stage failing when a spare is
       moved
   * - ``make handoff``
     - the hand-off views of release 1.4 in build/handoff and their check
       (Hand-off views)
   * - ``make signoff``
     - the five releases to GDS, then the whole sign-off run of each
       configuration, two side by side at most, the next starting as one
       ends. On each layout the project's scripts run the clock report, the
       hold-buffer share, the routed floorplan check, the scan shift
       simulation, the reset check, the upset runs and the hand-off views;
       on L12 to L15 also the upset runs on the routed netlist; on L13 the
       spare case of the floorplan check, the spare review cases and the
       metal-only trial; on L14 and L15 the stage's failing case and the
       transmit window under both readings of common-path credit (make
       tx-window, make tx-window-signoff, make tx-window-case); and on L15
       the vote's hazard check and its failing case (make vote-hazard, make
       vote-hazard-case) and the reset access case (make
       reset-access-case). It passes only on SIGNOFF PASS of every run and
       a pass of each script. The scripts' settings for each layout are
       those of mk/signoff.mk and of the release's own make file.
   * - ``make clock-report``
     - the clock figures above, for each mode at the slow and fast corners,
       in build/flow/reports/clock_MODE_CORNER.rpt for L5, and in
       build/eco1/reports and build/eco2/reports with the settings of
       mk/eco1.mk and mk/eco2.mk for L12 and L13. Unused spare flops, whose
       clock pins are tied, are counted apart and are no sinks. It fails
       on a broken limit, a clock without sinks or a figure that can't be
       computed, as it does on L5 with ``INSERTION_LIMIT=2.0``.
   * - ``make hold-share``, ``make check-routed``
     - the hold-buffer share of the cell area and the routed floorplan and
       routing-layer check, on L5 or, with the settings of mk/eco1.mk and
       mk/eco2.mk, on L12 and L13; on L13 both count the unused spares
       apart, and make check-routed-spare-case shows the floorplan check
       failing on a copy of L13 with one spare input on VDD and one open
   * - ``make scan-sim SCAN_SIM_STAGE=6_eco``
     - the scan shift simulation on the routed 1.0 netlist, and on the
       routed 1.1 and 1.2 netlists with the settings of mk/eco1.mk and
       mk/eco2.mk
   * - ``make reset-check``
     - a four-state simulation in which no control output may stay unknown
       after reset
   * - ``make upset-runs``
     - the four upset runs of release 1.0 (test=upsets, test=fifo_restart,
       test=upset_fifo_count and test=fifo_overflow_even), built into the
       testbench with UPSET_RUNS defined and run in four-state RTL
       simulation. With the settings of mk/eco1.mk it runs them and the
       seven map and restart upset runs of release 1.1 on the patched RTL
       and bench.
   * - ``make upset-netlist``
     - the seven map and restart upset runs on the routed 1.1 netlist, and
       with the settings of mk/eco2.mk on the routed 1.2 netlist, in which
       each register bit that they force is found as its flop and flipped
       in the cell model's state. It was seen to fail on the routed
       1.0 netlist (Granite-XBAR design review, section Bench of release
       1.1).
   * - ``make survivors``
     - the proofs and pin traces that back the surviving mutants of the
       default and seed-2 draws (Granite-XBAR design review, section
       Weaknesses of the bench), each also run on a patch that changes an
       output pin, which must fail. It is not part of CI.
   * - ``make review-proofs``
     - k-induction proofs on the patched RTL that the core's restart flag
       is set only while a restart is pending and that the two restart
       request registers agree, each also run on a patch that breaks it,
       which must fail. It is not part of CI.
   * - ``make pad-list``
     - doc/pad_list.rst, the pad list of Package and pinout, from the routed
       1.3 design. It must fail on a copy of the interface manual whose pin
       table puts one pin on another edge and gives another the wrong
       direction.
   * - ``make test``
     - the checks that CI runs, among them the upset runs of releases 1.0
       and 1.1, sign-off's lock, design and bench groups on the 1.1
       sources, a reading of the 1.2 and 1.3 configurations with their lock
       and design groups, and the upset runs of 1.3 on its RTL, the N4 run
       among them (upset_strobe_early, a listed miss, runs in make signoff
       alone)
   * - ``make spare-review``, ``make metal-only-trial``
     - the cases of the spare plan's review on L13, timed on placement
       estimates, and a trial of the metal-only procedure in a folder of its
       own (build/eco2/review, build/eco2/trial); eco/spare_query.tcl lists
       the unused spares near a cell or a point
   * - ``make model``
     - the protocol models (needs the Debian package rumur)

Constraints
-----------

The constraints are written by mode. func.sdc defines the functional mode,
and shift.sdc and capture.sdc set scan_en and then read test.sdc, which the
two test modes share. margins.sdc and pads.sdc are read by every mode. After
the clock trees are built every clock is propagated. Sign-off holds the
constraints to the bounds of its configuration, which are listed beside the
constraints below. There is no multicycle path, disabled arc or clock group
in any mode.

Board assumptions
~~~~~~~~~~~~~~~~~

The budgets below rest on these properties of the board.

.. list-table::
   :header-rows: 1

   * - item
     - assumption
   * - edges at every input pad
     - 0.12 ns to 0.6 ns, 10% to 90%
   * - load on every output pin
     - 10 pF, the load of the board at the transmit pins, which covers the
       input pin and trace of each receiver
   * - receivers of rxa_sync_n and rxb_sync_n
     - the converters of links A and B (JESD204B subclass 1), which sample
       SYNC~ on their own device clocks at an unknown phase to dev_clk. A
       converter starts its ILAS at its next LMFC boundary wherever the rise
       lands, and the release waits for the ILAS of every lane, so the
       delay of SYNC~ sets no data latency. Each pin must change within
       8.0 ns of the core_clk edge at its register, inside the cycle in
       which the core moved it, and has no hold requirement.
   * - receiver of irq
     - the payload processor, which samples irq on its own clock at an
       unknown phase. irq is a level held until software clears it over
       SPI, so it is bounded like SYNC~ and has no hold requirement.
   * - SYSREF
     - asynchronous to dev_clk. A later edge within one core_clk cycle of
       the LMFC phase is tolerated.
   * - tx_sync_n
     - asynchronous to tx_clk. A low of five tx_clk cycles or more
       restarts the output link.
   * - rst_n
     - asserted asynchronously for at least 4 dev_clk cycles
   * - SPI
     - mode 0 at up to 10 MHz, with 40% of the period (40 ns) for each
       direction. spi_cs_n moves only while spi_sclk is low. spi_miso is
       launched on the falling edge of spi_sclk and must be valid 40 ns
       before the rising edge that samples it.

Release 1.0 assumed 0.5 pF on rxa_sync_n, rxb_sync_n, irq and spi_miso, and
receivers of SYNC~ and irq that keep 2.0 ns of the core_clk period.

Margins and pads, every mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - constraint
     - applies to
     - reason
   * - set_clock_uncertainty -setup 0.25, -hold 0.05
     - every clock
     - the specification's setup and hold uncertainty
   * - set_timing_derate -early 0.95, -late 1.05 on cell and net delays
     - every path
     - the specification's 5% on-chip variation
   * - set_input_transition -min 0.12, -max 0.6
     - every input
     - the board edges at the pads that the interface and clock budgets are
       derived for
   * - set_load 10.0 pF
     - tx_data[*], tx_clk_fwd
     - the board load of the transmit pins, which sign-off also holds
       (10,000 fF in func)
   * - set_load 0.5 pF
     - rxa_sync_n, rxb_sync_n, irq, spi_miso
     - the tester's load in scan shift and capture, which sign-off also
       holds (500 fF on every port). func.sdc replaces it with the board
       load.

The 10 pF board load lies above the Liberty capacitance limit of the 16 mA
pad that drives every output, and gives an edge slower than the library's
transition limit, but it lies inside the pad's delay tables. Sign-off
therefore lists the pad pin of every output as a macro pin that is held to
its tables' range.

Functional mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - definition
     - sign-off bound
     - reason
   * - core_clk
     - create_clock, 8.333 ns on dev_clk
     - period at most 8.333 ns
     - the core clock, three times the character rate
   * - rxa_clk, rxb_clk, tx_clk
     - create_clock, 20.0 ns on the pin of the same name
     - period at most 20.0 ns
     - the forwarded receive clocks and the transmit clock
   * - tx_clk_fwd
     - create_generated_clock -edges {1 2 3} on the output port tx_clk_fwd,
       source tx_clk
     - period at most 20.0 ns
     - tx_clk_fwd leaves through the same DDR registers, output xor and pad
       type as the data, so it is defined on the port and the data is timed
       at the pins. Its rising edge comes from the rising-edge register and
       its falling edge from the falling-edge register, so each edge is
       traced from the matching edge of tx_clk.
   * - spi_clk
     - create_clock, 100.0 ns on spi_sclk
     - period at most 100.0 ns
     - the SPI clock at 10 MHz

Sign-off requires at least 0.25 ns of setup and 0.05 ns of hold uncertainty
on every clock.

.. list-table::
   :header-rows: 1

   * - case analysis
     - reason
   * - test_mode = 0
     - the test clock muxes pass the functional clocks and the reset
       synchronizers are in use
   * - scan_en = 0
     - scan shift is off

.. list-table::
   :header-rows: 1

   * - constraint
     - applies to
     - reason
   * - set_load 10.0 pF, after pads.sdc
     - rxa_sync_n, rxb_sync_n, irq, spi_miso
     - the board load of the slow outputs, which sign-off also holds
       (10,000 fF in func)

.. list-table::
   :header-rows: 1

   * - ports
     - clock and edges
     - delay (ns)
     - sign-off bound
     - reason
   * - rxa_data[*]
     - rxa_clk, rising and falling
     - input -max 4.5, -min 1.0
     - -min at most 1.0, -max at least 4.5, both edges, at the pin
     - the receive window
   * - rxb_data[*]
     - rxb_clk, rising and falling
     - input -max 4.5, -min 1.0
     - -min at most 1.0, -max at least 4.5, both edges, at the pin
     - the receive window
   * - tx_data[*]
     - tx_clk_fwd, rising and falling
     - output -max 4.5, -min -1.0
     - -min at most -1.0, -max at least 4.5, both edges, at the pin
     - the transmit window (setup 4.5 ns and hold 1.0 ns at the receiver)
   * - spi_mosi
     - spi_clk, falling
     - input -max 40.0, -min 0.0
     - -min at most 0.0, -max at least 40.0, at the pin
     - in SPI mode 0 the master changes spi_mosi after the falling edge
   * - spi_cs_n
     - spi_clk, rising
     - input -max 40.0, -min 0.0
     - -min at most 0.0, -max at least 40.0, at the pin
     - spi_cs_n moves only while spi_sclk is idle, so it is timed from the
       rising edge like spi_miso, and its path through the frame reset to
       spi_miso stays within one period
   * - spi_miso
     - spi_clk, rising
     - output -max 40.0, -min 0.0
     - -min at most 0.0, -max at least 40.0, at the pin
     - the master samples spi_miso on the rising edge
   * - sysref
     - core_clk, rising
     - input 0.0
     - none
     - only makes the pin a timed start for its bound below
   * - rst_n
     - core_clk, rising
     - input 0.0
     - none
     - only makes the pin a timed start for its bound below
   * - tx_sync_n
     - tx_clk, rising
     - input 0.0
     - none
     - only makes the pin a timed start for its bound below
   * - rxa_sync_n, rxb_sync_n, irq
     - core_clk, rising
     - output 0.0
     - none
     - makes the pin a timed end for its bound below, and keeps a hold
       check against the launching edge

Every exception of the functional mode is a bound on an asynchronous path.
The bound on the core_clk outputs keeps their hold check. The others have
their hold check removed, and those on sysref and tx_sync_n lie within one
clock, as does that on rst_n where it reaches the core_clk reset
synchronizer.

.. list-table::
   :header-rows: 1

   * - exception
     - paths
     - reason
     - covered by
   * - set_max_delay 4.0 -ignore_clock_latency, set_false_path -hold
     - from sysref, within core_clk
     - SYSREF is asynchronous and enters a two-flop synchronizer in
       lmfc_ctrl. Half a core_clk period keeps its pad-to-synchronizer delay
       short enough that an edge is seen within the one-cycle tolerance of
       the phase check.
     - the crossing check of sign-off (synchronizer from sysref) and
       test=ilas_sysref (SYSREF one cycle early or late is tolerated, two
       cycles are flagged), no assertion
   * - set_max_delay 8.0 -ignore_clock_latency, set_false_path -hold
     - from rst_n, to the reset synchronizers of every domain
     - rst_n is asserted asynchronously and released through a reset
       synchronizer in every domain. A bound just under one core_clk period
       has the pad net buffered like a signal net, so that every domain
       enters reset within a cycle of the others.
     - the crossing check of sign-off (reset scheme from rst_n), make
       reset-check and test=reset_spi_pin (rst_n in mid-traffic), no
       assertion
   * - set_max_delay 10.0 -ignore_clock_latency, set_false_path -hold
     - from tx_sync_n, within tx_clk
     - SYNC~ of the output link is asynchronous and enters a two-flop
       synchronizer on tx_clk. Half a tx_clk period keeps the five-cycle
       restart count exact to within one cycle.
     - the crossing check of sign-off (synchronizer from tx_sync_n) and
       test=tx_fault (a low of four cycles is ignored, one of five restarts
       the link), no assertion
   * - set_max_delay 8.0 -ignore_clock_latency
     - to rxa_sync_n, rxb_sync_n and irq, from core_clk registers
     - the receivers sample these pins at an unknown phase and need only a
       bound (Board assumptions). Just under one core_clk period keeps each
       pin within the cycle in which the core moved it.
     - the slack check of sign-off against the bound at every corner. The
       receivers' tolerance rests on the board assumptions and no run
       covers it.
   * - set_max_delay 8.0 -ignore_clock_latency, set_false_path -hold
     - between core_clk and each of rxa_clk, rxb_clk, tx_clk and spi_clk,
       both ways
     - every crossing is a two-flop synchronizer, a Gray pointer or data
       qualified by one, so each is bounded below one core_clk period
       instead of being timed against its clocks. The bound keeps Gray bits
       and qualified data within one destination cycle of each other.
     - the crossing check of sign-off, which matches every crossing to a
       synchronizer, qualified, static or reset entry of its configuration

Scan shift and capture
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - constraint
     - mode
     - reason
   * - create_clock core_clk, 40.0 ns on dev_clk
     - shift, capture
     - every domain runs on dev_clk through its test clock mux, so core_clk
       is the only clock. Sign-off bounds its period at 40.0 ns.
   * - set_case_analysis 1 test_mode
     - shift, capture
     - the clock muxes select dev_clk and the reset synchronizers pass rst_n
       straight through
   * - set_case_analysis 1 scan_en
     - shift
     - every scan register takes its chain input
   * - set_case_analysis 0 scan_en
     - capture
     - every scan register takes its functional input
   * - set_input_delay -max 10.0, -min 5.0 on core_clk
     - shift, capture
     - the tester drives rst_n, sysref, spi_cs_n, spi_mosi, rxa_data,
       rxb_data and tx_sync_n 5 to 10 ns after the dev_clk edge, and holds
       the functional clock pins still. Sign-off requires -min at most
       5.0 ns and -max at least 10.0 ns on every input.
   * - set_output_delay -max 10.0, -min 0.0 on core_clk
     - shift, capture
     - the tester strobes every output 10 ns before the next dev_clk edge.
       Sign-off requires -min at most 0.0 ns and -max at least 10.0 ns on
       every output.

The test modes have no exception. rst_n, sysref and tx_sync_n are timed as
data on core_clk there, and the crossing check treats rst_n as a tester input
on core_clk.
