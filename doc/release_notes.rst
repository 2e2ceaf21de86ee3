Granite-XBAR release notes
==========================

Granite-XBAR is a radiation-tolerant JESD204B subclass 1 lane-sparing
bridge, a full chip on IHP SG13G2. Release 1.0 is the layout of the frozen
RTL. Each later release is an ECO on the routed database of the release
before it and is signed off under a configuration of its own with the same
locked limits, while the sources and stages of the earlier releases stay as
they were, so that every released database can be rebuilt. Runs are named
R1 onward and layouts L1 onward, as in the runs table in runs/.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - release
     - layout
     - sign-off configuration
     - whole run
     - verdict
   * - 1.4
     - L15, the metal-only stage of commit d3879dd on L14
     - signoff/granite_xbar_eco4.toml
     - R42, ``make signoff`` from a clean clone of commit d3879dd; release
       run R43 on its result
     - SIGNOFF OPEN (30 passed, routing open); release run R43: SIGNOFF
       FAIL on routing alone. Its figures and open items are in the README
   * - 1.3
     - L14, the metal-only stage of commit 99b29bf on L13
     - signoff/granite_xbar_eco3.toml
     - R32, ``make signoff`` from a clean clone of commit 99b29bf; release
       run R35 on its result; built again unchanged in R37 and R42 (30
       passed there, with the lock check beside the locked limits)
     - SIGNOFF OPEN (29 passed, routing open, lock not applicable in a
       clone without the locked limits beside it); release run R35:
       SIGNOFF FAIL on routing alone
   * - 1.2
     - L13, the spare stage of commit 1fc04e0 on L12
     - signoff/granite_xbar_eco2.toml
     - R25, ``make signoff`` from a clean clone of commit 1fc04e0; release
       run R28 on its result; built again unchanged in R31 and R32
     - SIGNOFF OPEN (30 passed, routing open; R32: 29 passed, lock not
       applicable); release run R28: SIGNOFF
       FAIL on routing alone
   * - 1.1
     - L12, the ECO of commit d786e3d on L5
     - signoff/granite_xbar_eco1.toml
     - R20, ``make signoff`` from a clean clone of commit ea91cca (release
       commit d8781a8); release run R21 on its result; built again
       unchanged in R24, R25, R31 and R32
     - SIGNOFF OPEN (30 passed, routing open; R32: 29 passed, lock not
       applicable); release run R21: SIGNOFF
       FAIL on routing alone
   * - 1.0
     - L5, commit 3a753ed
     - signoff/granite_xbar.toml
     - R7, ``make signoff`` from a clean clone of commit 750c4ea, whose
       records are in commit f05a762; built again unchanged in R12, R20,
       R25, R31 and R32
     - SIGNOFF OPEN (R7: 28 passed, routing open; R20 and R25: 29 passed,
       routing open; R32: 28 passed, routing open, lock not applicable);
       release run R8: SIGNOFF FAIL on routing alone

No release is signed off: only SIGNOFF PASS is, and each
configuration keeps one item open, the routing-layer check of the sign-off
command. It counts the 61 signal ports, which on a full chip are the bond
pads on TopMetal2, as signal routing above Metal5. That is a fault of the
check, not of the layout: its row in signoff/pending starts with 'tool:',
and the project's own ``make check-routed`` stands in for it (no routed
signal wire above Metal5 in the routed DEF; it fails on a copy with one
Metal5 segment moved to TopMetal1). The check was tried again in R14, on
its own, and in R20, R25, R30 and R32, with the same result. The release
runs (``signoff run --release``), whose bars allow nothing open, fail on
that item alone (runs/, Release run, Release 1.1, Release 1.1 review fixes,
Release 1.2 and Release 1.3).

The run table and the record of each run are in runs/. Clock and
hold-buffer figures come from the project's scripts in the same ``make
signoff``. The tools that run each step and their versions are in
tools/README.rst.

Release 1.3
-----------

Release 1.3 mends finding N4 in the metal layers alone (H2 of Granite-XBAR
design review, section Review of release 1.2). The transmit FIFO entries'
restart flag is kept in two registers, each loaded from its own restart
request register at its own first-entry strobe, and it is written, and
clears the request, only where both hold it; registers that differ set
IRQ_STATUS[5]. A single upset of either register, of the strobe or of the
request can no longer restart the output link early without a report
(Granite-XBAR specification, section Release 1.3, and interface, section
Upsets). The fix was reviewed before it was mapped, by a reviewer given
the specification, the interface and the RTL patch alone, and changed
after the first finding (Q1 to Q8 in the design review). The metal-only
stage (eco/eco3.tcl) finds the flag, its neighbours and eight spares of
clusters r2 and n2 by query, moves each used spare input from its tie net,
routes only the 30 nets whose pins changed, cures one antenna fault with a
metal jumper and fails if any cell's master or place changed. The RTL and
bench changes are patches in eco/ on top of those of 1.1. The bench also
gains tests and proofs for the surviving mutants of the 1.1 draws (H1),
and the transmit window is reported under two readings of common-path
credit (H3).

.. image:: fix.png
   :width: 400

The picture shows the used spares in red, the cells whose pins the fix
reconnects in orange, the flag and strobe registers in blue and the wires
of the 30 changed nets by layer, with enlarged views of both clusters.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured on L14, run R32
     - run
   * - function
     - the netlist equals the 1.3 RTL (the 1.1 patches and the 1.3 patch)
     - 5,113 of 5,113 registers, 25 outputs and every macro input proved
       equal to the 1.3 RTL and to its synthesis
     - R32, equiv and rtl
   * - frozen 1.2 layout, metal only
     - ports, pins, pin order, outline, placement, base layers, clock tree,
       netlist and logic of the 1.2 routed DEF kept; no cell added,
       removed, moved or resized
     - every kept item unchanged but the excepted cells (the eight used
       spares, the five cells whose pins the fix reconnects and, in the
       logic check, the registers whose next state the fix changes);
       0 cells added, removed, moved or resized; 30 nets rerouted, the
       plan's 30, none moved by the router
     - R32, frozen and goals
   * - N4 and its neighbours
     - a single upset of the flag, its copy, the strobe or its copy never
       restarts the output link early and sets IRQ_STATUS[5]
     - upset_restart_early passes on the 1.3 RTL and the routed 1.3 netlist
       and fails on the 1.2 RTL and netlist (ERROR 33249000: entry_restart
       set in cycle 1 after the boundary of TX_FAULT = 00: the restart
       request was cleared, 2 cycles after the boundary);
       upset_strobe_early meets the request, interrupt and restart checks
       and fails on Q8, a listed miss; the eleven earlier upset runs pass,
       upset_entry_restart with the 1.3 expectations
     - R32, upset-runs and upset-netlist on L14
   * - setup and hold, every mode and corner
     - slack at least 0
     - +0.098 ns (tx_data at slow) and +0.054 ns (an SRAM pin at fast),
       unchanged from L13; through the used spares at least +3.289 ns setup
       at slow and +0.191 ns hold at fast, and +0.135 ns hold on the new
       chain hops in shift
     - R32, slack; the stage's report
   * - transmit window under same-transition credit
     - (T2) slack at least 0
     - -0.054 ns setup at slow on tx_data[14] (six pins under 0), +0.107 ns
       hold at fast; +0.094 ns under sign-off's credit on the same
       extraction
     - R32, make tx-window-signoff
   * - core_clk insertion and skew; rxa_clk, rxb_clk, tx_clk insertion
     - 3.5 and 0.6 ns; 3.5 ns
     - 2.70 and 0.51 ns (2,329 sinks, the two copies on leaves
       clknet_leaf_168 and clknet_leaf_162, now 7 and 8 sinks); 2.28, 2.29
       and 2.48 ns, unchanged
     - make clock-report on L14, R32
   * - hold buffers
     - under 8% of cell area
     - 0.82% (390 cells) of the cell area without the unused spares
     - make hold-share on L14, R32
   * - scan
     - every chain shifts
     - chain 1 of 1,287 flops with both copies; scan shift simulation
       passes on the routed 1.3 netlist and fails on a cut copy
     - make scan-sim on L14, R32
   * - static IR drop
     - 3% per rail
     - 0.21% (VDD), 0.24% (VSS)
     - R32, ir
   * - DRC and LVS
     - clean, no waiver
     - 0 DRC markers of 863 rules (891 inside the kit's pad cells not
       counted); LVS clean, 243,872 instances and 30,059 nets compared
     - R32, drc and lvs
   * - power, sustained workload
     - no limit
     - 102.20 mW at typical, as on L13
     - R32, power
   * - coverage; mutants
     - 90% each; 85% and 70%
     - 99.78% and 98.81%; default draw 29 of 30 and 18 of 20, seed 3
       26 of 30 and 19 of 20, seed 4 28 of 30 and 19 of 20 (both tuned on
       their survivors), new seed 5 28 of 30 and 18 of 20
     - R32, coverage and mutants; R33 for seeds 3, 4 and 5
   * - spares
     - the fix on spares alone
     - 8 of 819 spare cells used (two flops, a buffer, an and2, an xor2,
       an or2, a nand2 and an inverter), 811 left
     - the stage's report
   * - repeatable build
     - the released DEF and GDS rebuild exactly
     - R31 and R32 rebuilt the routed DEF and filled GDS of all four
       releases with the same SHA-256 (L14: DEF 6089221b0b8e7df5, GDS
       f4bde43f25e03b22)
     - R31, R32

What is closed in 1.3: finding N4, with Q1 to Q6 of its review; H2; H3,
whose figures are given in Granite-XBAR clocking and the integration notes;
H1 for every survivor of the seed-3 and seed-4 draws but three, each listed
below; the frozen 1.2 database with base layers kept; every mission figure
measured again on L14; the 1.3 hand-off views and their check.

What is open in 1.3: the routing-layer 'tool:' row above; T2, now with
-0.054 ns of setup at slow under same-transition credit, T3 and T4; Q8,
an upset of the first-entry strobe that also marks the old multiframe's
last entry as a multiframe start, a listed miss of upset_strobe_early;
Q7, SPI access in the first cycles after a core reset, not defined at
cycle level; of the mutant survivors, the T2 select constant and the tx
reset's first stage (written reasons, not proved), the write fill term of
u_tx_fifo_1 (not equivalent, no test can see it through the interface) and
the B1 parity error, killed only by an upset run outside sign-off's bench;
the four survivors of the new seed-5 draw, not studied. Two proofs rest
on a stated reset rule (rst_n spans a clock edge), which a reset pulse in
test mode without a clock edge would break.

``make signoff`` from a clean checkout took 118 minutes on 15 cores (run
R32), most of it in the sign-off runs, two at a time: those of 1.0 and 1.1,
then those of 1.2 and 1.3. In R32 every sign-off run ended SIGNOFF OPEN on
the routing item alone (the lock check is not applicable in a clone that
has no locked limits beside it; ``signoff lock`` passes in the working
tree), and every project script passed but the 1.3 upset runs on RTL and
netlist, which fail on the listed miss of upset_strobe_early alone.

The layout picture and the pictures of this document are made by ``make
layout-image`` from the L13 and L14 DEFs of commit 99b29bf, which run R32
rebuilt unchanged.

Release 1.2
-----------

Release 1.2 adds spare cells to the routed 1.1 layout, so that a later
fix can be made in the metal layers alone (finding G1 of Granite-XBAR
design review, section Review of release 1.1). Its function is that of
release 1.1. The spare stage (eco/eco2.tcl) runs on the routed 1.1
database, finds its places by query and adds 21 groups of 39 spare gates
and flops (xor, nand, nor, and-or, or and and trees, muxes, buffers, an
inverter, four scan flops with reset, a clock buffer, a delay cell and a
tie-high cell) with 12 tie cells each, in clusters placed from the density
of each region's registers and kept off the SRAMs and their channels. Every
spare input is tied low, every output open, and every spare dont_touch; no
other cell moves, and only the tie nets are routed. The plan, its review
and the procedure for a metal-only fix are in Granite-XBAR floorplan,
section Spare cells (release 1.2), and Granite-XBAR design review, section
Review of the spare plan of release 1.2; ``eco/spare_query.tcl`` lists the
spares near a cell or a point. The GDS scripts now write no dates, so that
a build repeats byte for byte (G2), and the sustained workload's power is
given at the slow and fast corners too (G3).

.. image:: spares.png
   :width: 400

The picture shows the core of L13 with its SRAMs and placed logic, and
each spare cell in red with the name of its cluster.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured on L13, run R25
     - run
   * - function
     - the netlist equals the patched 1.1 RTL
     - 5,111 of 5,111 registers and every output proved equal to the
       patched 1.1 RTL and to its synthesis
     - R25, equiv and rtl
   * - frozen 1.1 layout
     - ports, pins, pin order, outline, placement, netlist, clock tree and
       logic of the 1.1 routed DEF kept, only the spares excepted
     - every kept item unchanged; 1,050 cells added as sign-off counts
       them (the 21 spare tie-high cells, which join no net, are not
       counted), none removed, moved or resized; 256 nets routed (252 tie
       nets and 4 nets of L12 moved by the router)
     - R25, frozen and goals
   * - spares
     - the plan's 1,071 cells in 21 clusters, each register within 800 um
       of a cluster
     - 819 spare cells and 252 tie cells (15,889 um2, 2.9% of the cell
       area); every register within 790 um of a cluster, 95% within 386 um
     - R25, the spare stage's report
   * - setup and hold, every mode and corner
     - slack at least 0
     - +0.098 ns (tx_data at slow) and +0.054 ns (an SRAM pin at fast),
       unchanged from L12
     - R25, slack
   * - core_clk insertion and skew; rxa_clk, rxb_clk, tx_clk insertion
     - 3.5 and 0.6 ns; 3.5 ns
     - 2.70 and 0.51 ns (2,327 sinks); 2.28, 2.29 and 2.48 ns, unchanged
       from L12
     - make clock-report on L13, R25
   * - hold buffers
     - under 8% of cell area
     - 0.82% (390 cells) of the cell area without the unused spares
     - make hold-share on L13, R25
   * - static IR drop
     - 3% per rail
     - 0.21% (VDD), 0.24% (VSS)
     - R25, ir
   * - DRC and LVS
     - clean, no waiver
     - 0 DRC markers of 863 rules (891 inside the kit's pad cells not
       counted); LVS clean, 243,872 instances and 30,059 nets compared
     - R25, drc and lvs
   * - power, sustained workload
     - no limit
     - 102.18 mW at typical (74.7 mW in the pads), 84.05 mW at slow and
       123.34 mW at fast
     - R25, power; R27 for slow and fast
   * - coverage; mutants
     - 90% each; 85% and 70%
     - 99.57% and 98.51%; 29 of 30 and 18 of 20 (default draw)
     - R25, coverage and mutants
   * - repeatable build
     - the released DEF and GDS rebuild exactly
     - three clean builds (R24, R25 and R26) gave the same SHA-256 for the
       routed DEF and filled GDS of all three releases
     - R24, R25, R26

The metal-only procedure was tried on L13 without changing it (``make
metal-only-trial``): a spare buffer, xor and flop joined by a 611 um wire,
a core_clk leaf, reset, scan_en and chain 1, routed with its one antenna
fault cured by a jumper, every cell kept, setup +6.461 ns and hold
+0.182 ns at worst, extracted.

What is closed in 1.2: findings G1 to G3 and the review of the spare plan,
P1 to P13, each with its outcome (Granite-XBAR design review); the frozen
1.1 database with only the spares excepted; equivalence with the patched 1.1
RTL; every mission figure measured again on L13; the floorplan and scan
check, scan shift simulation, reset check, upset runs on RTL and on the
routed 1.2 netlist, and the 1.2 hand-off views and their check.

What is open in 1.2: the routing-layer 'tool:' row above; T2, T3, T4 and
N4 as listed for release 1.1, N4 being the candidate fix of the next
release, as a metal-only ECO on L13; the seed-3 mutant draw under its bar,
with its survivors listed. The largest review case (the 1.1 transmit map
check mapped onto spares) is timed on placement estimates only, with the
extra levels of its substitute gates untimed, as the review states; a fix
that uses the spares is routed and timed in its own stage. R7's LVS counts
of L5 (243,174 instances and 28,660 nets, against 243,229 and 28,880 in
every later run on the same DEF) remain untraced; the likeliest cause is
another version of the sign-off command, which R7's record does not name.

Release 1.1
-----------

Release 1.1 mends the faults that a reading of release 1.0 found
(Granite-XBAR design review, section Review of release 1.0), and those that
the reviews of its own changes found, as a functional ECO on the routed
1.0 database, in the form that the Granite-XBAR specification, section
Release 1.1, gives. Its RTL, bench and constraint changes stand as patches
in eco/, which ``make`` applies to a copy, so the 1.0 sources and flow stay
as they were and ``make signoff`` builds and signs off both releases. The
ECO stage (eco/eco1.tcl) finds its cells and nets by query, adds 98 gates,
nine flops and one clock buffer, swaps the spi_miso pad for a 16 mA cell in
place, moves no other cell and routes only the touched nets.

- Every register of the active transmit map (the fault mask and the lane
  selects, idle flags and readable map loaded from it) is checked in every
  cycle. An upset is repaired at the next LMFC boundary with IRQ_STATUS[5]
  and a restart of the output link (finding E1).
- A receive map with a parity error reloads from a copy that keeps a
  failover's map, and a lane failure in the multiframe of the upset waits
  for the reloaded map (M4, N1). A restart flag in the transmit FIFO
  entries without a pending request, lanes' restart flags that differ at a
  read, and restart request registers that differ are reported (M5, N2,
  N6). The nine new flops join scan chain 1.
- rxa_sync_n, rxb_sync_n, irq and spi_miso are timed at their 10 pF board
  load; SYNC~ and irq are bounded at 8.0 ns from their register, since
  their receivers run at an unknown phase, and spi_miso keeps its SPI
  budget with the 16 mA pad (finding E2; Granite-XBAR integration notes,
  section Board assumptions).
- The bench sends K23.7, K27.7, K29.7 and K30.7 and checks that a link
  keeps K_CONFIG, THRESHOLD and WINDOW until its own reset (E3); the
  survivor proofs and pin traces are kept behind ``make survivors``, and
  the proofs of the restart request's invariants behind ``make
  review-proofs`` (E4); the floorplan gives the frozen core figures (E5).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured on L12, run R20
     - run
   * - upsets of the maps and the restart path
     - found, flagged and repaired at the next boundary
     - eleven upset runs pass on the 1.1 RTL, seven of them also on the
       routed 1.1 netlist; each new one fails on the 1.1 RTL without its
       fix
     - R20, upset runs and ``make upset-netlist``
   * - equivalence
     - the ECO netlist equals the patched RTL
     - 5,111 of 5,111 registers and 25 of 25 outputs proved equal to the
       patched RTL and to its synthesis
     - R20, equiv and rtl
   * - ECO size
     - goals: at most 110 cells added, 2 removed, none moved
     - 110 added (among them the two pad cells under their new names), 2
       removed, none moved or resized; 210 nets routed again
     - R20, goals and frozen
   * - lane rate (bench_lane_rate_ppm)
     - at least 999,000
     - 999,921
     - R20, test=workload
   * - cell count
     - planned 21,600 (locked figure 43,000)
     - 20,737 logic cells, buffers and ties aside
     - R20, size
   * - setup, every mode and corner, 5% OCV
     - slack at least 0
     - +0.098 ns (tx_data at slow), unchanged from 1.0; the worst path
       inside the core has +0.615 ns (fault mask to a transmit idle flag,
       at slow)
     - R20, slack
   * - hold, every mode and corner
     - slack at least 0
     - +0.054 ns (an SRAM pin at fast); tx_data +0.107 ns at fast and
       +0.774 ns at typical
     - R20, slack
   * - slow outputs at 10 pF, every corner
     - SYNC~ and irq within 8.0 ns; spi_miso within its SPI budget
     - setup +2.714 ns (rxb_sync_n) against the 8.0 ns bound and +2.283 ns
       (spi_miso) at slow; hold met at every corner (every output at least
       +0.107 ns)
     - R20, slack
   * - transmit window at the pins (output delay 4.5 ns, hold 1.0 ns, 10 pF)
     - setup and hold met at every corner
     - met, with the margins above
     - R20, slack
   * - core_clk insertion and skew, slow corner
     - 3.5 ns and 0.6 ns
     - 2.70 ns and 0.51 ns (2,327 sinks)
     - make clock-report on L12, R20
   * - rxa_clk, rxb_clk, tx_clk insertion, slow corner
     - 3.5 ns
     - 2.28, 2.29 and 2.48 ns
     - make clock-report on L12, R20
   * - hold buffers
     - under 8% of cell area
     - 0.82% (390 cells)
     - make hold-share on L12, R20
   * - die area
     - at most 7,884,864 um2 (the pad-limited square)
     - 7,884,864 um2 (2,808 um square)
     - R20, goals
   * - static IR drop
     - 3% per rail
     - 0.21% (VDD), 0.24% (VSS)
     - R20, ir
   * - DRC and LVS
     - clean, no waiver
     - 0 DRC markers of 863 rules (the 891 markers inside the kit's pad
       cells, where a bond pad meets its cell, are not counted); LVS
       clean, 243,278 instances and 28,988 nets compared
     - R20, drc and lvs
   * - power, sustained workload
     - no limit
     - 102.18 mW, 74.7 mW of it in the pads
     - R20, power
   * - coverage, lines and branches
     - 90% each
     - 99.57% and 98.51%
     - R20, coverage
   * - mutants
     - 85% of all and 70% of control mutants killed
     - 29 of 30 and 18 of 20 (default draw); seed 2: 29 of 30 and 19 of 20
     - R20, mutants; R22, seed 2

What is closed in 1.1: findings E1 to E5, M1 to M5 and N1 to N3, N5 and N6
(Granite-XBAR design review); the upset runs of the maps and the restart
path on RTL and routed netlist; equivalence of the ECO netlist with the
patched RTL; setup and hold at every mode and corner with the slow outputs
at their board load; the frozen database of 1.0 (ports, pins, pin order,
outline, placement and clock tree, with only the spi_miso pad, its bond
pad, the nine new flops and their clock buffer under except); the clock
trees, scan chains, IR drop, DRC and LVS on L12; the default and seed-2
mutant draws of the 1.1 bench; the 1.1 hand-off views and their check.

What is open in 1.1:

- the routing-layer 'tool:' row above;
- the weaknesses T2, T3 and T4, which the ECO does not touch: margins of
  about 0.1 ns at the transmit pins, with 0.17 ns of common-path credit
  across opposite clock edges in the slow setup (T2), a data pin that can
  pulse for up to 1.0 ns as the tx reset is asserted (T3), and the
  restorer's drive-1 NAND on the tx clock path (T4);
- finding N4: an upset that sets the core's restart flag while a restart
  is pending restarts the output link up to one entry early, with no
  interrupt; the other registers of the transmit path carry no check, as
  Granite-XBAR interface, section Upsets, states;
- the seed-3 mutant draw of the 1.1 bench kills 25 of 30 (83.3%), under
  the bar of 85%; the seed-4 draw kills 26 of 30 and 18 of 20
  (Granite-XBAR design review, section Bench of release 1.1);
- four upset runs watch nets that the routed netlist does not keep and run
  on RTL only, and the receivers' acceptance of the slow outputs' 10 pF
  edges rests on the board assumptions (Granite-XBAR integration notes,
  section Not checked).

Release 1.0
-----------

RTL freeze was declared at commit 083a02d. Two RTL changes followed it,
each for a reason named in its commit: the transmit output stage (commit
942dfcf, finding D1 of the design review, a hold miss of 0.482 ns at the
pins in run R4) and the transmit FIFO upset fixes (commit 3a753ed, two
failing upset runs). Release 1.0 is the result of R7 on L5, released with
the routing-layer item open (SIGNOFF OPEN, 28 passed; release run R8
SIGNOFF FAIL on that item alone). Its figures, which R12 and R20 gave again
on the same database:

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured on L5, run R7
   * - lane rate
     - at least 999,000
     - 999,921
   * - cell count
     - planned 21,600 (locked figure 43,000)
     - 20,630 logic cells at TX_FIFO_DEPTH = 15
   * - setup and hold, every mode and corner
     - slack at least 0
     - +0.098 ns (tx_data at slow) and +0.054 ns (an SRAM pin at fast)
   * - core_clk insertion and skew; rxa_clk, rxb_clk, tx_clk insertion
     - 3.5 and 0.6 ns; 3.5 ns
     - 2.70 and 0.51 ns; 2.28, 2.29 and 2.48 ns
   * - hold buffers
     - under 8% of cell area
     - 0.82% (390 cells)
   * - static IR drop
     - 3% per rail
     - 0.21% (VDD), 0.24% (VSS)
   * - DRC and LVS
     - clean, no waiver
     - 0 DRC markers (888 inside the kit's pad cells not counted), LVS
       clean
   * - power, sustained workload
     - no limit
     - 102.15 mW, 74.7 mW of it in the pads
   * - coverage; mutants
     - 90% each; 85% and 70%
     - 99.56% and 98.65%; 29 of 30 and 18 of 20

In release 1.0 the slow outputs were timed at 0.5 pF with a 2.0 ns budget,
the transmit map registers other than the fault mask had no check, and a
receive map reloaded after a failover brought the failed lane back
(findings E1, E2 and N1, mended in 1.1). The 1.0 configuration and its figures
are kept unchanged so that the released part can be rebuilt.

Not checked in release 1.0 or 1.1, and stated with its reason in Granite-XBAR
integration notes, section Not checked, or resting on estimates: IR drop on
the IOVDD and IOVSS rails, power at corners other than typical, board edges
slower than 0.6 ns, the reset pulse of T3, and the hold exceptions on
sysref, rst_n and tx_sync_n, which rest on sign-off's crossing check (each
port feeds only a synchronizer) and on bench runs, without an assertion of
their own.
