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
notes describe release 2.1, layout L17, a layout of the whole chip from one
RTL source, signed off under the configuration granite_xbar. Its pinout and
package are those of the earlier releases, whose changes are given in
Granite-XBAR release notes. Figures of the layout are from run R68, make
signoff from a clean clone of commit 9b8b03b, unless a run is named with
them. R73, R81 and R83 (commit ae44b55, the release's build inputs)
repeated every one of them. The figures
that sign-off records in runs/signoff.csv were written by run R67, signoff
run --record on the same layout.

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
through the kit's IOPadOut16mA cell. The pad list below is generated from the
routed layout (make pad-list) and gives each pad's place, cell, drive and
bond pad position.

.. include:: pad_list.rst

Supplies
--------

The core runs from VDD and the pad ring from IOVDD, each with four pads, one
on each edge. The VDD and VSS pads feed a core ring and a mesh on TopMetal1
and TopMetal2, and the I/O supplies run in the pad ring's own rails. Power
is sign-off's power check with the activity of the sustained workload
(test=workload). On L17 it is 104.55 mW at the typical corner (run R67).
The split by rail and the slow and fast corners below were measured on
layout L16 of release 2.0, at typical in run R58 and at slow and fast in
runs R59 and R60, which run the power check alone with power_corner set to
that corner, and were not measured again on L17, which draws 1.1% more than
L16 at typical. The power check gives its figures by instance, so the table
counts every pad cell on IOVDD and all other power on VDD, as the IR-drop
check does, and a rail's current is its power over its voltage at that
corner.

=====  =======================  ===============================  ====================
rail   nominal (slow, fast)     power on L16, typical            current, likewise
                                (slow, fast)
=====  =======================  ===============================  ====================
VDD    1.20 V (1.08 V, 1.32 V)  28.7 mW (23.6 mW, 35.2 mW)       24 mA (22 mA, 27 mA)
VSS    0 V                                                       24 mA (22 mA, 27 mA)
IOVDD  3.3 V (3.0 V, 3.6 V)     74.7 mW (61.4 mW, 89.7 mW)       23 mA (20 mA, 25 mA)
IOVSS  0 V                                                       23 mA (20 mA, 25 mA)
all                             103.43 mW (85.03 mW, 124.87 mW)
=====  =======================  ===============================  ====================

The worst case for the supply budget is the fast corner. Of the power on
VDD there, on L16, the clock trees take 10.24 mW, the registers 17.53 mW,
the combinational logic 3.67 mW and the SRAMs 3.77 mW. The leakage, which
these figures include, is 0.02 mW at fast and 0.05 mW at the slow corner
(125 C). The spare cells draw leakage alone, since every input is tied
(Granite-XBAR floorplan, section Spare cells).

The specification's limit on static IR drop is 3% of the supply on each
rail, 36 mV at 1.20 V, and the whole of it belongs to this level. Sign-off's
ir check measures the drop on VDD and VSS with the workload's activity, and
its figures on L17 are given in the README. Of the IOVDD power on L16,
74.6 mW is taken by the 21 transmit pads, 65.7 mW of it in switching their
10 pF. The four slow outputs drive 10 pF as well but seldom change in the
workload, and take 0.02 mW.

Clocks
------

=================  ==========  ==================  ==============================  =================================
pin                clock       frequency           in scan shift and capture       board requirement
=================  ==========  ==================  ==============================  =================================
dev_clk            core_clk    120 MHz (8.333 ns)  25 MHz (40 ns), the only clock  from the board reference
rxa_clk            rxa_clk     50 MHz              held still                      from the board reference,
                                                                                   forwarded with link A's data
rxb_clk            rxb_clk     50 MHz              held still                      from the board reference,
                                                                                   forwarded with link B's data
tx_clk             tx_clk      50 MHz              held still                      from the board reference
tx_clk_fwd (out)   tx_clk_fwd  50 MHz, generated   low                             forwarded with tx_data to the
                               from tx_clk                                         payload processor
spi_sclk           spi_clk     up to 10 MHz        held still                      SPI mode 0, low between frames
=================  ==========  ==================  ==============================  =================================

dev_clk, rxa_clk, rxb_clk and tx_clk must come from one board reference.
Their rates must be equal, and their phases are free. The receive buffers and
the transmit FIFOs absorb phase and never a rate difference, and a buffer that
runs full or empty flags a lane error. spi_sclk is unrelated to the others and
runs only inside a frame. The constraints take every clock with a 50% duty
cycle and the edges given in Constraints, section Board assumptions, and hold
the setup and hold uncertainty given there on every clock. Board jitter
beyond that uncertainty is not covered.

The edge rate of tx_clk matters most, because a slow edge shortens one of
the half periods that the transmit window rests on (Granite-XBAR clocking,
section Transmit clock).

Each clock enters through its pad and a test clock mux beside the pad, tx_clk
through the restorer first, and drives its own tree. The table gives the
clock report of L17 (make clock-report in run R68), with late derates and
extracted wires: insertion and skew in ns and the largest clock-pin slew in
ps, at the slow and fast corners. Each corner reads the ECO stage's
extraction with its capacitance scaled as sign-off scales it, by 1.12 at
slow (6_eco_slow.spef) and 0.88 at fast (6_eco_fast.spef), and a missing
copy fails the report. Insertion is counted from the clock pin to
the register or SRAM clock pin, and skew counts each SRAM's internal clock
delay (0.79 ns at slow, 0.29 ns at fast), as given in Granite-XBAR clocking.
A register on the falling edge is counted from that edge. Figures at fast
marked (e) rest on the SRAM's fast view, which the kit characterizes at
-55 C instead of -40 C. Unused spare flops, whose clock pins are tied, are
no sinks.

=============================  =====  =========  ======  =========  =========  ====  =======
clock, mode                    sinks  insertion  skew    insertion  skew       slew  tree
                                      slow       slow    fast       fast       slow  buffers
=============================  =====  =========  ======  =========  =========  ====  =======
core_clk, func                 2,381  2.737      0.308   1.095      0.121 (e)  135   785
rxa_clk, func                  1,179  2.337      0.574   0.983      0.158 (e)  196   260
rxb_clk, func                  1,179  2.405      0.690   1.228      0.541 (e)  181   277
tx_clk, func                   620    2.496      0.748   1.245      0.571      155   110
spi_clk, func                  48     2.099      0.878   1.127      0.629      75    15
core_clk, shift and capture    5,407  3.278      1.177   1.668      0.724 (e)  196   1,459
=============================  =====  =========  ======  =========  =========  ====  =======

tx_clk_fwd is measured at its pin with 10 pF, from each tx_clk edge to the
same edge at the pin, through its 2 tree buffers: 7.668 ns rising and
8.002 ns falling at slow, 3.161 and 3.314 ns at fast, and a slew of
3,463 ps at slow.

The specification's limits are an insertion of at most 3.5 ns for core_clk,
rxa_clk, rxb_clk and tx_clk, and a skew of at most 0.6 ns for core_clk. The
skew of rxa_clk, rxb_clk and tx_clk includes the shallow branches to the DDR
registers beside their pads, which stand apart from the balanced tree on
purpose (Granite-XBAR clocking, sections Receive clocks and Transmit clock),
and has no limit of its own. In scan shift and capture every register runs on
dev_clk through the tree of its own domain, so the test clock spans five
trees, and a lockup latch is placed wherever a chain passes from one to
another.

Hold repair added 506 buffers, 0.87% of the standard-cell area without the
unused spares, against the specification's limit of 8% (make hold-share in
run R68).

Resets
------

rst_n resets the whole chip and must be low for at least 4 dev_clk cycles.
It is asserted asynchronously and released in each domain on that domain's
own clock, so a domain whose clock is not running stays in reset until its
clock starts. Four soft reset bits in CONTROL reset the core, rxa, rxb and
tx domains alone, each for 16 dev_clk cycles after the SPI write that set it
is acknowledged, and spi_cs_n high resets the SPI frame logic. While a
domain is in reset its ports accept no transfer. A converter link's SYNC~
is low while its receive domain or the core is in reset, and tx_clk_fwd and
every tx_data bit are held low while the transmit domain is.

As the transmit domain enters reset, a tx_data pin that was low is meant
to stay low: the two registers of each bit take the reset through matched
lags, and the pulse that remains at the output xor must stay under the
narrowest pulse that the output pad carries over mid-rail into 10 pF
(Granite-XBAR clocking, section Transmit interface window). On L17 every
pin meets that limit at both corners (Granite-XBAR specification, section
Transmit reset pulse).

What each reset does, to its own domain and to the others, and when the
first transfer after it is taken, is given in Granite-XBAR interface,
section Resets. In scan shift and capture the reset synchronizers pass
rst_n straight through, the soft resets are masked, and the tester drives
rst_n as a data input on dev_clk.

Interface windows
-----------------

Every interface budget is counted at the pins, on the pin's own clock, with
the board assumptions given in Constraints, section Board assumptions. The
slow outputs (rxa_sync_n, rxb_sync_n, irq) and the synchronized inputs
(sysref, rst_n, tx_sync_n) are bounded instead, and SPI is timed on its own
clock.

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

The pins meet the window at every corner under sign-off's common-path
credit, part of which, at slow, is credit across opposite edges of tx_clk
(Open items, T2). An integrator whose timer takes same-transition credit
should give the receiver less setup than 4.5 ns at the slow corner, by the
shortfall that Granite-XBAR clocking gives for that reading.

Slack at the pins
~~~~~~~~~~~~~~~~~

The table gives the worst slack of each interface in functional operation
on L17, in ns, from sign-off's timing in run R68. Setup is judged at the
slow corner, hold at every corner. For rxa_sync_n, rxb_sync_n, irq,
sysref, rst_n and tx_sync_n the setup figure is the slack against their
set_max_delay bound.

==============================================  ===========  ===========  ===========  ===========
pins                                            setup, slow  hold, slow   hold, typ    hold, fast
==============================================  ===========  ===========  ===========  ===========
rxa_data                                        +2.863       +0.704       +0.683       +0.669
rxb_data                                        +2.739       +0.617       +0.662       +0.617
tx_data                                         +0.066       +1.775       +0.742       +0.100
rxa_sync_n, rxb_sync_n, irq (bound 8.0 ns)      +1.182       +6.861       +4.036       +2.664
spi_mosi, spi_cs_n                              +9.171       +49.121      +49.421      +49.600
spi_miso                                        +2.421       +5.850       +3.371       +2.227
sysref (bound 4.0 ns)                           +2.438       not checked
rst_n (bound 8.0 ns)                            +4.655       not checked
tx_sync_n (bound 10.0 ns)                       +8.405       not checked
==============================================  ===========  ===========  ===========  ===========

The receive rows count the paths into the capture registers. The scan
inputs (rxa_data[0], rxa_data[4], rxb_data[0] and rxb_data[4]) also reach
the first register of their chain, a path that carries data only in scan
shift but that sign-off times in the functional mode as well. The least
slack on these paths is the hold of rxb_data[4] into
u_tx_lane_0.u_ddr_out.fall_state[0], +1.409 ns at slow, +1.038 ns at
typical and +0.854 ns at fast.
spi_cs_n also resets the SPI frame logic, and sign-off times its removal
check. At slow the 16 mA pad of each slow output takes 4.7 ns to 5.5 ns to
drive its 10 pF, most of the path to the pin, and its rising edge at the
pad pin takes 3.75 ns at slow and 1.73 ns at fast.

Test access
-----------

The part has full scan with four chains that share pins with the lanes, and
no pin of its own but test_mode and scan_en. Both must be tied low on the
board for functional operation.

=============  =========  =======  ===================================
mode           test_mode  scan_en  clock
=============  =========  =======  ===================================
functional     0          0        every clock as in Clocks
scan shift     1          1        dev_clk at 25 MHz into every domain
scan capture   1          0        dev_clk at 25 MHz into every domain
=============  =========  =======  ===================================

With test_mode at 1 the test clock muxes take dev_clk in place of rxa_clk,
rxb_clk, tx_clk and spi_sclk, which the tester holds still. scan_en is the
scan enable of every scan register and the test enable of every clock gate,
and it reaches them through its own buffer tree. The scan outputs replace
tx_data[0], [4], [8] and [12], and the other transmit pins and tx_clk_fwd are
low. Each chain leads with the registers on the inverted clock, then the rest
of its head domain, then core_clk registers, with a lockup latch
(sg13g2_dllrq_1) where its clock tree changes. No chain ends on the first
stage of a synchronizer. The spare flops stand outside the chains, with
their scan inputs tied.

=====  ===========  ===========  ===========================  =======  =========
chain  scan input   scan output  domains in order             lockup   registers
                                                              latches
=====  ===========  ===========  ===========================  =======  =========
0      rxa_data[0]  tx_data[0]   rxa, core                    1        1,348
1      rxa_data[4]  tx_data[4]   spi, core                    1        1,348
2      rxb_data[0]  tx_data[8]   rxb, core                    1        1,347
3      rxb_data[4]  tx_data[12]  tx output branch, tx, core   2        1,347
=====  ===========  ===========  ===========================  =======  =========

The register counts are those of the scan chain report of L17
(build/flow/reports/4_scan_chains.rpt, run R68), and make check-routed
counts the same lengths on the routed layout. A shift takes as many dev_clk
cycles as the longest chain has registers. The tester's timing is given in
Constraints, section Scan shift and capture. The SRAMs are outside the
chains. Their BIST pins are tied off inside the part, so the memory arrays
have no test access from the pins. The scan shift simulation (make
scan-sim) shifts a pattern through every chain of the netlist and must fail
on a copy with one chain cut.

Cells that must be kept
-----------------------

Two kinds of cells in the netlist look redundant to a tool and must be kept
as they are.

- Spare cells: 819 spare gates and flops and the 252 tie cells that tie
  their inputs, in 21 clusters, named spare_CLUSTER_KIND_N and marked
  dont_touch (Granite-XBAR floorplan, section Spare cells). Their outputs
  are open and their inputs tied low. A tool that removed them as unloaded
  logic would take away the means of a metal-only fix.
- Voters: every register that takes a majority vote has a voter of its own,
  u_vote_REGISTER, built of three kit cells (sg13g2_and2_1, sg13g2_or2_1 and
  sg13g2_a21o_1, each named u_cell_*) in the and-or form whose output holds
  while any one input changes (Granite-XBAR specification, section Voter
  cell). Synthesis keeps them apart with dont_touch. Merging two voters, or
  mapping one into another form, would let a transient on one cell reach
  two registers, or let a flipped input glitch the output.

Hand-off views
--------------

make handoff writes the views of the routed layout to build/handoff. It
takes the routed database, the filled GDS and the constraints of the
design, and never starts a flow stage, so the layout and its GDS must be
built first (make gds).

=============  ===========================  ===============================================================
view           file in build/handoff        content
=============  ===========================  ===============================================================
layout         granite_xbar.gds             the filled GDS with the seal ring, as the flow writes it
abstract       granite_xbar.lef             the die outline, with each signal pin on its bond pad and the
                                            supply pins marked as such
netlist        granite_xbar.v               the routed netlist
LVS netlist    granite_xbar_lvs.v           the routed netlist with supply pins
parasitics     granite_xbar_slow.spef,      the routed design's extraction with its capacitance scaled by
               granite_xbar_typ.spef,       1.12, 1.0 and 0.88, as sign-off times the three corners
               granite_xbar_fast.spef
timing models  granite_xbar_slow.lib,       Liberty at each corner, made with the functional constraints
               granite_xbar_typ.lib,        and the corner's own parasitics
               granite_xbar_fast.lib
constraints    granite_xbar_func.sdc,       each mode's constraints with the files that it reads written
               granite_xbar_shift.sdc,      in place, read back by the timer on the routed design
               granite_xbar_capture.sdc
pad list       granite_xbar_pads.rst        the pad list of Package and pinout, made from the routed design
=============  ===========================  ===============================================================

scripts/check_handoff.py then reads every view back. It fails on a missing,
empty or unreadable view, on a signal port whose name or direction differs
from the pin table of Granite-XBAR interface, on supply pins that differ from
those of the LEF, on a Liberty file that names another corner, on a pad list
that disagrees with the LEF, on a slower corner's SPEF with no more
capacitance than a faster one's, on a constraint file that creates no clock
or names a port that the design lacks, and on a GDS whose size differs from
the LEF or that lacks the seal ring or fill. make handoff also runs the
check on a damaged copy of the views, which must fail.

Not checked, or resting on estimates
------------------------------------

- The kit's fast SRAM view is characterized at -55 C and is used for the
  fast_1p32V_m40C corner, because the kit has no other. Hold at the SRAM pins
  at fast and the figures marked (e) in the clock table rest on it.
- IR drop is analysed on VDD and VSS only, not on the IOVDD and IOVSS rails
  of the pad ring, which carry most of the power. Power is known for one
  workload, the sustained one.
- The interface budgets hold for board edges of at most 0.6 ns at the pads.
  A slower edge delays the falling edge of a forwarded clock and shrinks the
  receive hold and the transmit window, which no run covers.
- The transmit reset pulse is bounded from path reports at two corners. No
  timed simulation of the output stage and its pad shows it.
- The hold exceptions on sysref, rst_n and tx_sync_n rest on the crossing
  check of sign-off, which finds each pin's synchronizer, and on the bench
  runs named in Constraints. No assertion or proof covers them.
- Sign-off's antenna check does not judge the nets into the output pads,
  whose LEF gives no gate area, and no make target runs the kit's own
  antenna deck on the layout.
- The DRC check of sign-off treats the kit's pad cells as black boxes and
  does not count the 891 markers where a bond pad meets its pad cell.
- Upset detection and repair are exercised by upset runs that force upsets
  inside the design (make upset-runs, in make signoff and CI), not by
  sign-off's bench or its mutant draws. Runs that watch nets or a parameter
  that the flat netlist does not keep run on the RTL only.
- A transient on a voter's cells is not simulated. The checks of the
  voters in the routed netlist, one voter for each voting register and no
  unknown output for a single input flip, stand for it.
- The transmit FIFO start and drain are run under the bench's synchronizer
  model, in which a changing input may be taken one cycle late, at swept
  and locked phases. Longer resolution is not modelled.
- Registers that Granite-XBAR interface, section Upsets, names as unchecked
  carry no check.
- That the converters and the payload processor accept the slow outputs'
  edges at 10 pF, and sample SYNC~ and irq at any phase, rests on the board
  assumptions, and no run covers it.
- The bench weaknesses listed in Granite-XBAR design review, sections
  Weaknesses of the bench and Faults of release 2.0, remain. Among them,
  an inverted SRAM clock is told apart by timing alone.
- The assignment of the 77 pads to the 80 package leads is fixed by the
  previous part and is not held in this project.

Open items
----------

- Routing layer of sign-off: a fault of the check, listed in
  signoff/pending with a 'tool:' row. It counts the 61 signal ports as nets
  above Metal5, because on a full chip each port is its bond pad on
  TopMetal2. make check-routed stands in. It finds no routed signal wire
  above Metal5, and fails on a copy of the layout with one Metal5 segment
  moved to TopMetal1.
- T2, the transmit window under same-transition credit: the slow setup of
  the worst pins is below zero under that reading (Granite-XBAR clocking,
  section Transmit interface window). Nothing in the design changes it.
- T4, a transient on the tx clock restorer: every tx flop's clock passes
  the restorer's drive-1 NAND, so a single-event transient on its node
  clocks the whole transmit domain. A stronger gate costs setup at slow.

Rebuilding the part
-------------------

The part builds from a clean checkout with the installed sign-off command
``signoff``, the implementation tools listed in the document Tools, and the
IHP SG13G2 kit under ``$PDK_ROOT`` with the flow platform under
``$FLOW_HOME``. The stages write to build/flow, and each runs again only
when the content of its inputs changes. ``TOOL_THREADS`` sets the threads of
each tool (8 by default) and ``SIGNOFF_JOBS`` those of sign-off.

==============================================  ===============================================================
command                                         result
==============================================  ===============================================================
``make``                                        synthesis, floorplan and pad ring, power grid, scan insertion,
                                                placement and the spare cells, with the floorplan check
``make gds``                                    clock trees, routing and the filled GDS
``make signoff``                                the layout from a clean checkout to GDS, the sign-off run of
                                                granite_xbar, and on the routed layout the project's scripts
                                                below with their failing cases and the hand-off views. It passes
                                                only on SIGNOFF PASS and a pass of each script.
``make handoff``                                the hand-off views in build/handoff and their check
``make clock-report``, ``make hold-share``      the clock figures and hold-buffer share of Clocks. The clock
                                                report fails on a broken limit, a clock without sinks or a figure
                                                that can't be computed, as it does with ``INSERTION_LIMIT=2.0``.
``make check-routed``, ``make scan-sim``        the routed floorplan and routing-layer check, and the scan shift
                                                simulation (on the routed netlist with ``SCAN_SIM_STAGE=6_eco``)
``make reset-check``                            a four-state simulation in which no control output may stay
                                                unknown after reset
``make upset-runs``, ``make upset-netlist``     the upset runs in RTL simulation, and those that force registers
                                                on the routed netlist, each forced bit flipped in its flop
``make tx-window``, ``make tx-reset-pulse``     the transmit window and reset pulse checks of Granite-XBAR
                                                clocking, section Transmit interface window
``make vote-hazard``                            a three-valued simulation of every voter of the routed netlist;
                                                no single input flip may make its output unknown, and a mux2
                                                voter must fail it (make vote-hazard-case)
``make spare-query``                            the unused spares near a cell or a point, for a metal-only fix
                                                (Granite-XBAR floorplan, section Metal-only ECO)
``make metal-only-trial``                       a trial of that procedure on the routed layout, in a folder of
                                                its own
``make pad-list``                               doc/pad_list.rst from the routed layout; the generator must fail
                                                on a pin table with one pin on the wrong edge and one in the
                                                wrong direction
``make test``                                   the checks that CI runs
``make survivors``, ``make review-proofs``      the proofs behind the surviving mutants (Granite-XBAR design
                                                review, section Weaknesses of the bench) and of the restart
                                                request, each also run on a patch that must fail, outside CI
``make model``                                  the protocol models (needs the Debian package rumur)
==============================================  ===============================================================

Constraints
-----------

The constraints are written by mode. func.sdc defines the functional mode,
and shift.sdc and capture.sdc set scan_en and then read test.sdc, which the
two test modes share. margins.sdc and pads.sdc are read by every mode. After
the clock trees are built every clock is propagated. There is no multicycle
path, disabled arc or clock group in any mode. Sign-off holds the
constraints to the bounds of its configuration: every clock period at most
the one given here, at least 0.25 ns of setup and 0.05 ns of hold
uncertainty on every clock, the loads given here, and every input and
output delay at least as wide as given here (-min at most and -max at
least the figure, on both edges where both are constrained, at the pin).

Board assumptions
~~~~~~~~~~~~~~~~~

==========================  =====================================================================
item                        assumption
==========================  =====================================================================
edges at every input pad    0.12 ns to 0.6 ns, 10% to 90%
load on every output pin    10 pF, the load of the board at the transmit pins, which covers the
                            input pin and trace of each receiver
receivers of rxa_sync_n     the converters of links A and B (JESD204B subclass 1), which sample
and rxb_sync_n              SYNC~ on their own device clocks at an unknown phase to dev_clk. A
                            converter starts its ILAS at its next LMFC boundary wherever the
                            rise lands, and the release waits for the ILAS of every lane, so the
                            delay of SYNC~ sets no data latency. Each pin must change within
                            8.0 ns of the core_clk edge at its register, inside the cycle in
                            which the core moved it, and has no hold requirement.
receiver of irq             the payload processor, which samples irq on its own clock at an
                            unknown phase. irq is a level held until software clears it over
                            SPI, so it is bounded like SYNC~ and has no hold requirement.
SYSREF                      asynchronous to dev_clk. A later edge within one core_clk cycle of
                            the LMFC phase is tolerated.
tx_sync_n                   asynchronous to tx_clk. A low of five tx_clk cycles or more
                            restarts the output link.
rst_n                       asserted asynchronously for at least 4 dev_clk cycles
SPI                         mode 0 at up to 10 MHz, with 40% of the period (40 ns) for each
                            direction. spi_cs_n moves only while spi_sclk is low and stays high
                            for at least 200 ns between frames. The master changes spi_mosi
                            after the falling edge of spi_sclk. spi_miso is launched on the
                            falling edge and must be valid 40 ns before the rising edge that
                            samples it.
==========================  =====================================================================

Margins and pads, every mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================================  ===================================  ================================================
constraint                                                  applies to                           reason
==========================================================  ===================================  ================================================
set_clock_uncertainty -setup 0.25, -hold 0.05               every clock                          the specification's setup and hold uncertainty
set_timing_derate -early 0.95, -late 1.05 on cell and net   every path                           the specification's 5% on-chip variation
delays
set_input_transition -min 0.12, -max 0.6                    every input                          the board edges at the pads that the interface
                                                                                                 and clock budgets are derived for
set_load 10.0 pF                                            tx_data[*], tx_clk_fwd               the board load of the transmit pins
set_load 0.5 pF                                             rxa_sync_n, rxb_sync_n, irq,         the tester's load in scan shift and capture,
                                                            spi_miso                             which func.sdc replaces with the board's 10 pF
==========================================================  ===================================  ================================================

The 10 pF board load lies above the Liberty capacitance limit of the 16 mA
pad that drives every output, and gives an edge slower than the library's
transition limit, but it lies inside the pad's delay tables. Sign-off
therefore lists the pad pin of every output as a macro pin that is held to
its tables' range.

Functional mode
~~~~~~~~~~~~~~~

==========================  ==========================================================  ===================================================
clock                       definition                                                  reason
==========================  ==========================================================  ===================================================
core_clk                    create_clock, 8.333 ns on dev_clk                           the core clock, three times the character rate
rxa_clk, rxb_clk, tx_clk    create_clock, 20.0 ns on the pin of the same name           the forwarded receive clocks and the transmit clock
tx_clk_fwd                  create_generated_clock -edges {1 2 3} on the output port    it leaves through the same DDR registers, output
                            tx_clk_fwd, source tx_clk                                   xor and pad type as the data, so the data is timed
                                                                                        at the pins, and each of its edges comes from the
                                                                                        register on the matching edge of tx_clk
spi_clk                     create_clock, 100.0 ns on spi_sclk                          the SPI clock at 10 MHz
==========================  ==========================================================  ===================================================

Case analysis sets test_mode to 0, so that the test clock muxes pass the
functional clocks and the reset synchronizers are in use, and scan_en to 0.
func.sdc sets the board load of 10 pF on rxa_sync_n, rxb_sync_n, irq and
spi_miso after pads.sdc.

===========================  ====================================  ==========================  ===========================================================
ports                        clock and edges                       delay (ns)                  reason
===========================  ====================================  ==========================  ===========================================================
rxa_data[*], rxb_data[*]     rxa_clk or rxb_clk, rising, falling   input -max 4.5, -min 1.0    the receive window
tx_data[*]                   tx_clk_fwd, rising, falling           output -max 4.5, -min -1.0  the transmit window (setup 4.5 ns and hold 1.0 ns at the
                                                                                               receiver)
spi_mosi                     spi_clk, falling                      input -max 40.0, -min 0.0   in SPI mode 0 the master changes spi_mosi after the falling
                                                                                               edge
spi_cs_n                     spi_clk, rising                       input -max 40.0, -min 0.0   spi_cs_n moves only while spi_sclk is idle, so it is timed
                                                                                               from the rising edge like spi_miso, and its path through
                                                                                               the frame reset to spi_miso stays within one period
spi_miso                     spi_clk, rising                       output -max 40.0, -min 0.0  the master samples spi_miso on the rising edge
sysref, rst_n; tx_sync_n     core_clk; tx_clk, rising              input 0.0                   only makes the pin a timed start for its bound below
rxa_sync_n, rxb_sync_n, irq  core_clk, rising                      output 0.0                  makes the pin a timed end for its bound below, and keeps a
                                                                                               hold check against the launching edge
===========================  ====================================  ==========================  ===========================================================

Every exception of the functional mode is a bound on an asynchronous path,
with the reason and the run that covers it below. The bound on the core_clk
outputs keeps their hold check. The others have their hold check removed,
and those on sysref and tx_sync_n lie within one clock, as does that on
rst_n where it reaches the core_clk reset synchronizer.

- set_max_delay 4.0 -ignore_clock_latency and set_false_path -hold from
  sysref, within core_clk. SYSREF is asynchronous and enters a two-flop
  synchronizer in lmfc_ctrl. Half a core_clk period keeps its
  pad-to-synchronizer delay short enough that an edge is seen within the
  one-cycle tolerance of the phase check. Covered by the crossing check of
  sign-off (synchronizer from sysref) and test=ilas_sysref (SYSREF one
  cycle early or late is tolerated, two cycles are flagged), with no
  assertion.
- set_max_delay 8.0 -ignore_clock_latency and set_false_path -hold from
  rst_n to the reset synchronizers of every domain. rst_n is asserted
  asynchronously and released through a reset synchronizer in every domain.
  A bound just under one core_clk period has the pad net buffered like a
  signal net, so that every domain enters reset within a cycle of the
  others. Covered by the crossing check of sign-off (reset scheme from
  rst_n), make reset-check and test=reset_spi_pin (rst_n in mid-traffic),
  with no assertion.
- set_max_delay 10.0 -ignore_clock_latency and set_false_path -hold from
  tx_sync_n, within tx_clk. SYNC~ of the output link is asynchronous and
  enters a two-flop synchronizer on tx_clk. Half a tx_clk period keeps the
  five-cycle restart count exact to within one cycle. Covered by the
  crossing check of sign-off (synchronizer from tx_sync_n) and test=tx_fault
  (a low of four cycles is ignored, one of five restarts the link), with no
  assertion.
- set_max_delay 8.0 -ignore_clock_latency to rxa_sync_n, rxb_sync_n and irq,
  from core_clk registers. The receivers sample these pins at an unknown
  phase and need only a bound (Board assumptions). Just under one core_clk
  period keeps each pin within the cycle in which the core moved it.
  Covered by the slack check of sign-off against the bound at every corner.
- set_max_delay 8.0 -ignore_clock_latency and set_false_path -hold between
  core_clk and each of rxa_clk, rxb_clk, tx_clk and spi_clk, both ways.
  Every crossing is a two-flop synchronizer, a Gray count or data qualified
  by one, so each is bounded below one core_clk period instead of being
  timed against its clocks. The bound keeps Gray bits and qualified data
  within one destination cycle of each other. Covered by the crossing check
  of sign-off, which matches every crossing to a synchronizer, qualified,
  static or reset entry of its configuration.

Scan shift and capture
~~~~~~~~~~~~~~~~~~~~~~

==============================================  ==============  ==========================================================
constraint                                      mode            reason
==============================================  ==============  ==========================================================
create_clock core_clk, 40.0 ns on dev_clk       shift, capture  every domain runs on dev_clk through its test clock mux,
                                                                so core_clk is the only clock
set_case_analysis 1 test_mode                   shift, capture  the clock muxes select dev_clk and the reset synchronizers
                                                                pass rst_n straight through
set_case_analysis 1 scan_en                     shift           every scan register takes its chain input
set_case_analysis 0 scan_en                     capture         every scan register takes its functional input
set_input_delay -max 10.0, -min 5.0 on          shift, capture  the tester drives rst_n, sysref, spi_cs_n, spi_mosi,
core_clk                                                        rxa_data, rxb_data and tx_sync_n 5 to 10 ns after the
                                                                dev_clk edge, and holds the functional clock pins still
set_output_delay -max 10.0, -min 0.0 on         shift, capture  the tester strobes every output 10 ns before the next
core_clk                                                        dev_clk edge
==============================================  ==============  ==========================================================

The test modes have no exception. rst_n, sysref and tx_sync_n are timed as
data on core_clk there, and the crossing check treats rst_n as a tester input
on core_clk.
