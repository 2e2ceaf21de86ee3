Granite-XBAR release notes
==========================

Granite-XBAR is a radiation-tolerant JESD204B subclass 1 lane-sparing
bridge, a full chip on IHP SG13G2. Release 1.0 is the layout of the frozen
RTL. Releases 1.1 to 1.4 are each an ECO on the routed database of the
release before it, signed off under a configuration of its own with the
same locked limits, while the sources and stages of the earlier releases
stayed as they were. Release 2.0 is a new layout of the whole chip from one
RTL source that holds the released function of 1.4, signed off under the
configuration granite_xbar. The ECO stages, patches and configurations of
1.1 to 1.4 are not part of it, and releases 1.0 to 1.4 rebuild from the
release commit of 1.4, 4dec50f, whose ``make signoff`` builds and signs off
all five. Release 2.1 is laid out again in the same way, from rtl/ with
the faults of release 2.0 mended. Runs are named R1 onward and layouts L1
onward, as in the runs table in runs/. The file names, make targets and
configurations below are those of the release concerned.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - release
     - layout
     - sign-off configuration
     - whole run
     - verdict
   * - 2.1
     - L17, the base flow from rtl/ of commit 1d4ed1e, built again
       unchanged from commit ae44b55
     - signoff/granite_xbar.toml
     - R83, ``make signoff`` from a clean clone of commit ae44b55; release
       run R93 on its result
     - SIGNOFF OPEN (29 passed, routing open), all 25 script parts
       passing; release run R93: SIGNOFF FAIL on routing alone
   * - 2.0
     - L16, the base flow from rtl/ of commit 308f795
     - signoff/granite_xbar.toml
     - R58, ``make signoff`` from a clean clone of commit 308f795; release
       run R61 on its result
     - SIGNOFF OPEN (29 passed, routing open), all 24 script parts
       passing, T3 a listed miss; release run R61: SIGNOFF
       FAIL on routing alone
   * - 1.4
     - L15, the metal-only stage of commit d3879dd on L14
     - signoff/granite_xbar_eco4.toml
     - R42, ``make signoff`` from a clean clone of commit d3879dd; release
       run R43 on its result
     - SIGNOFF OPEN (30 passed, routing open); release run R43: SIGNOFF
       FAIL on routing alone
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

Release 2.1
-----------

Release 2.1 mends faults of release 2.0 in the RTL and the flow, and is
laid out once more from rtl/ by the base flow as layout L17. The pinout,
outline, floorplan, clocks, modes, chains and TX_FIFO_DEPTH stay as they
were. Each fault of the RTL has an upset run that fails on the 2.0 RTL with
its recorded line (make faults-2-0-case) and passes on 2.1 (Granite-XBAR
design review, section Faults of release 2.0).

- Link release (item 1). A read port counted its stored words against the
  previous session's start in the cycle in which it loaded the new one, so
  a link could be released with no word of its new ILAS stored, and a
  converter that kept its ILAS phase met the same cycle at every later
  attempt. The count now runs one cycle behind the load.
- Lane loss before the release (item 2). A lane of the map that left code
  group sync or its ILAS between the rise of SYNC~ and the release went
  unnoticed and left the link down, and an errored character in the
  ILAS-start place sent the lane back to code group search. From the rise
  of SYNC~ such a lane now resynchronizes the link, and that character
  starts the ILAS.
- SYNC~ after a receive clock stop (item 3). SYNC~ rose on CGS done alone,
  so after a stop of rxa_clk or rxb_clk it rose on lanes that had not
  restarted, and the link was released on words already delivered. SYNC~
  now rises on lanes with CGS done and no ILAS flag, and the read ports
  drop their start while SYNC~ is low.
- Dead lane (item 4). A lane failed only through its monitor counts, which
  stop at each restart and count again from code group sync, so a lane
  that died while its link resynchronized was never failed and the link
  stayed down with its spare free. A lane of the map without code group
  sync at the third LMFC boundary after another lane of the map reported
  it now fails and moves to the spare.
- /F/ after an alignment character (item 5). tx_align_insert replaced every
  repeated octet, so /F/ could follow /A/ or /F/. The frame after an
  alignment character now carries the octet itself, as JESD204B gives, and
  the converter model and payload receiver of the testbench hold to the
  same rule.
- Map change (item 6). Lane reports were judged under the active map, which
  changes at the boundary while the last slot of the old multiframe is
  still read, so a map write could set IRQ_STATUS[5]. They are now judged
  under the map of the multiframe read.
- Late transmit clock (item 7). The toggle crossings of the transmit FIFO
  reports have synchronizers without reset, and a tx_clk that started after
  rst_n could set IRQ_STATUS[7] from their power-up values. Their first
  comparison, and that of the reg_file request crossing, now comes at the
  second edge after reset.
- Release latency assertion (item 8). The assertion fired on a release that
  an armed SYSREF realignment abandons, and now skips such a release.
- Scaled extraction (item 9). make clock-report, tx-reset-pulse, tx-window
  and the metal-only trial timed both corners on the unscaled extraction.
  They now time slow with capacitance x1.12 and fast with x0.88, as
  sign-off does.

The 2.1 RTL on the flow of release 2.0 (layout L17a) missed the recovery
check of lane A2's capture flops at slow by 0.808 ns, because their reset
ran through 73 buffers. Repair sets new buffers down outside every region,
and the SRAMs fence the west channels. Repair buffers whose loads all lie
in one region now join that region and move to their loads at placement,
the clock trees and global route (Granite-XBAR floorplan, section Placement
regions). A trial that moved the ECO stage's buffers as well (L17b) broke a
slew limit, so that stage leaves them where repair put them. The run
records in runs/ (Release 2.1) give both trials.

On L17 sign-off gives +0.066 ns of setup and +0.063 ns of hold slack,
104.55 mW at the typical corner, 25,592 cells from synthesis, 628,343 um2
of cells and 2.589 m of wire (run R67). With the scaled extraction, make
clock-report gives core_clk 2.737 ns of insertion and 0.308 ns of skew at
slow, and make hold-share gives hold buffers 0.87% of the cell area. make
tx-reset-pulse finds every transmit pin under the 1.00 ns limit at both
corners, the widest 0.935 ns at slow (tx_data[7]) and 0.333 ns at fast
(tx_data[19]), so T3 is met and no longer a listed miss. make tx-window
gives +0.018 ns of setup at slow with sign-off's credit and -0.127 ns with
same-transition credit (tx_data[13]), and +0.087 ns of hold at fast. No
one-cell step of the output lags meets both slow setup under
same-transition credit and fast hold (make tx-window-chains), so T2 stays
open, as does T4. The figures of the project's scripts are those of run
R68, make signoff from a clean clone of commit 9b8b03b, and R73, R81 and
R83 repeated them, the last on commit ae44b55, whose build inputs are those
of the release.

Sign-off's own bench also catches three survivors of the 2.1 draws that
only the upset runs caught before: a misplaced /A/ on each lane of the maps
in test=monitor, a failed spare that must fail again after its link
restarts in test=monitor, and a one-edge reset in test mode that must load
K into every copy in test=test_mode_pins. The default draw then meets its
bar whether or not sign-off's proof of mutant 22, which runs close to the
command's time limit, ends (Granite-XBAR design review, section Bench of
release 2.1). The RTL, flow and layout are unchanged by this.

Verdicts: R83, ``make signoff`` from a clean clone of commit ae44b55,
SIGNOFF OPEN (29 passed, routing open) with all 25 script parts passing;
release run R93 on its result, SIGNOFF FAIL on routing alone; CI R92 from a
clean clone of the same commit, 7 passed.

Release 2.0
-----------

Release 2.0 is a new layout of the whole chip from one RTL source, which
Granite-XBAR specification describes. rtl/ holds the function of release
1.4, with the transmit map check of 1.1, the restart flag pair of 1.3 and
the strobe triplet of 1.4 written into the modules, the constraints hold
the slow output budgets of 1.1, and the equivalence checks compare the
netlist with rtl/ itself. The pinout, outline, floorplan, clocks, modes, chains and
TX_FIFO_DEPTH stay as they were. In the base layers the release mends the
findings below of Granite-XBAR design review.

- Transmit FIFO drain (P8). In releases 1.0 to 1.4 each FIFO started and
  drained on its own level, through its own write pointer synchronizer. At
  some phases of tx_clk against core_clk one synchronizer took each write a
  cycle after the others, the drain after a level error never ended and
  the output link stayed down. The start and drain now use one synchronized
  view of the write count, and the five FIFOs read in lockstep.
- Transmit FIFO pointers (V1). An upset that moved one FIFO's count by 1, 2
  or 4 left that lane off the others until reset without a report. The
  counts are now compared in every cycle, and the odd one is loaded from
  the others.
- Multiframe start (N3, V3). The mark register of the core, lane 0's
  stored multiframe flag and the output link's frame state were single
  registers, and an upset of one moved the frame count for up to one
  multiframe without a report. The mark is now kept in three registers and
  stored in three FIFOs, and the output link's frame count and sequence are
  checked.
- Shared vote (P7). In release 1.4 one vote of the strobes loaded the mark
  register and both restart flag registers, so a transient on it wrote or
  withheld the restart flag in both without a report. Every register that
  takes a vote now has a voter of its own.
- Configuration copies (W1). Each configuration that a domain takes in
  reset was a single register with no check, so one upset changed the LMFC
  period, the output link's K or DID, or a receive lane's K, THRESHOLD or
  WINDOW until the next reset of the domain. Each is now kept in three
  registers by config_keep, under the load conditions of the single
  register. rx_lane clocked its copies through a clock gate opened by
  config_load, and the copies now take the lane clock in every cycle with
  no gate.
- SYSREF tolerance (W2). Every armed SYSREF edge loaded the LMFC count,
  also one seen one cycle off. An edge seen at count last moved the count
  from last to 1 without a realignment, so that multiframe lost one
  character slot, both converter links resynchronized and the output link
  restarted. Under the frame check of 2.0 the early multiframe start would
  also be reported on IRQ_STATUS[5]. An armed edge inside the tolerance now
  leaves the count alone.
- Transmit reset pulse (T3). rise_state reached the xor through the extra
  lag and fall_state without it, and both took the reset from the buffered
  reset net, so a tx_data pin that was low pulsed high as the tx reset was
  asserted. Each bit now takes its reset from a delay cell of its own and
  clears fall_state through a lag matched to the extra lag. On L16 the
  pulse at the pad input stays under the 1.00 ns limit at fast on every
  pin and at slow on twenty of the twenty-one, while tx_data[13] reads
  1.017 ns at slow, so T3 stays listed with that figure. A gate after each
  xor that forced the nibble low met the limit on a trial layout but cost
  the transmit pins their setup margin and was not taken (run R51).

Release 2.0 is layout L16, made by ``make gds`` from rtl/ with the spare
clusters placed by the base flow after detailed placement and before the
clock trees. It keeps T2 and T4 in their 1.0 form: on L16 no one-cell step
of the output lags meets both slow setup under same-transition credit and
fast hold (``make tx-window-chains``). Each survivor of the 2.0 mutant
draws has a test, a proof or a reason in Granite-XBAR design review,
section Bench of release 2.0; the draws of seeds 3 and 11 are under the bar
of all mutants.

Release 1.4
-----------

Release 1.4 makes the output link's multiframe start and its restart proof
against a single upset of the first-entry strobe (Q8, J1 and K2 of
Granite-XBAR design review), in the metal layers alone, on the spares of
L14. lmfc_ctrl keeps the strobe in three registers, the 1.3 strobe and its
copy and a second copy, and their majority loads the core's multiframe mark
register and both restart flag registers; strobe registers that differ set
IRQ_STATUS[5]. The fix was reviewed before it was mapped (Granite-XBAR
design review, section Review of the strobe vote (release 1.4)). Its first mapping, L15a, took a
mux form of the vote that passes a flipped strobe for the xor's delay, so
the vote was mapped again in the and-or form ab + c(a + b). The metal-only stage (eco/eco4.tcl) uses nine spares of
clusters n2 and r2: a spare flop as the second copy, an and2, an or2 and an
a21o for the vote, two xnor2 and a nand2 for the difference, a buf_2 that
drives the difference to r2 and an or2 that joins it to the upset event.
The buffer of the 1.3 copy's 460 um net takes the vote. The flop joined the
ungated core_clk leaf clknet_leaf_161 (7 to 8 sinks), the strobe's scan_en
net and chain 1 after the strobe's copy (1,287 to 1,288 flops). The
strobe's own reset net had reached the fanout limit in 1.3, so the rule
became: the twin's reset net where it has room, else the nearest net with
room that the same reset buffer tree drives (net9645, 6 to 7 loads), and
the stage fails when no such net exists. One antenna fault was cured by a
jumper, 27 nets changed their pins, and the router moved no other net. The
release also derives the register access rule after every reset (Q7: no
legal SPI frame brings a request to the core sooner than 82 core_clk
cycles after any reset's release), and adds the drain phase sweep
(fifo_drain_phase, K4), the earliest legal access after each reset
(reset_access) and the tests of the 1.3 draws' survivors (J4). The 1.4
hand-off views were made from L15 in build/handoff, and those of 1.3 to
1.0 by the same rules, with the settings of mk/signoff.mk, in
build/handoff_1.3 to build/handoff_1.0.

The strobe registers were entry_first, its 1.3 copy entry_first_copy and
entry_first_second_copy, each sampling the compare count = 2, and one vote
of the three (entry_first_vote) loaded entry_multiframe, entry_restart and
entry_restart_copy. Their difference, entry_first_upset, joined the 1.3
restart flag check. An upset of a strobe register was reported when the
difference reached IRQ_STATUS before the next core_clk edge, which took up
to about 3 ns at slow on L15. The vote and its buffer were shared by the
three registers, so a transient on the vote's cells could write or
withhold the flag in both flag registers at once. The mark register and
lane 0's stored multiframe flag stayed single registers, only lane 0's
flag was read, and no vote across lanes was made (K1). In cluster n2 a
spare and2 and a spare or2 of the strobe and its copy fed a spare a21o
with the second copy. spare_n2_buf_3, the buffer of the copy's 460 um net,
drove the vote to r2 in place of the copy. There it replaced the strobe at
the mark register's D input and at the and gate ahead of the flag
register, and kept its place at the nand gate ahead of the flag's copy.
The patches eco4_rtl.patch and eco4_bench.patch applied on top of the 1.3
patches to a copy in build/eco4/src. The stage wrote build/eco4/eco4.odb,
its DEF and SPEF, the scan chain report with the second copy in chain 1,
and a report of the used spares, the nets whose pins changed and the nets
that the router moved. The sign-off configuration granite_xbar_eco4 timed
the 1.1 constraints, compared the netlist with the synthesized 1.4 RTL and
with that RTL itself, and held ports, pins, pin order, outline, placement,
base layers, clock tree, netlist and logic to the 1.3 routed DEF. Only the
used spares, the reconnected cells and, in the logic check, the registers
whose next state the fix changed were excepted. With STROBE_VOTE defined,
as the 1.4 settings did, upset_strobe_early set and cleared each of the
three strobe registers. One expectation of the 1.3 run changed, since a
strobe register cleared in its cycle before the first write, with a
restart pending, no longer delayed the restart by one multiframe. The
table gives what a single upset did in releases 1.3 and 1.4.

.. list-table::
   :header-rows: 1

   * - single upset
     - release 1.3
     - release 1.4
   * - strobe set in the cycle before the write of the old multiframe's
       last entry, restart pending (Q8)
     - that entry is marked as a multiframe start, and the output lanes
       may send an alignment character one entry early, just before the
       restart
     - no entry is marked, restart at the next first entry as without the
       upset, IRQ_STATUS[5]
   * - strobe or its 1.3 copy cleared in the cycle before the write of a
       multiframe's first entry, restart pending (K2)
     - no flag is written and the restart comes one multiframe late, with
       up to 128 characters sent under the new map without ILAS; a cleared
       strobe also leaves that first entry unmarked
     - restart at that first entry as without the upset, IRQ_STATUS[5]
   * - second copy (entry_first_second_copy) set or cleared, in any cycle
     - (no such register)
     - nothing changes, IRQ_STATUS[5]
   * - strobe set or cleared in any other cycle, with or without a restart
       pending
     - a set strobe marks one entry as a multiframe start, a cleared one
       unmarks the first entry, not reported
     - nothing changes, IRQ_STATUS[5]
   * - strobe's 1.3 copy set or cleared in any other cycle
     - nothing changes, not reported
     - nothing changes, IRQ_STATUS[5]
   * - mark register (entry_multiframe) set or cleared
     - the multiframe start moves for up to one multiframe, not reported
     - the same (N3)
   * - restart flag, its copy or a request register set or cleared
     - as given for release 1.3 below
     - the same

The release commit holds a picture of the fix, with the used spares, the
reconnected cells, the strobe and mark registers and the wires of the
changed nets, enlarged at clusters n2 and r2.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured on L15, run R42
     - run
   * - function
     - the netlist equals the 1.4 RTL (the 1.1, 1.3 and 1.4 patches)
     - 5,114 of 5,114 registers, 25 outputs and every macro input proved
       equal to the 1.4 RTL and to its synthesis
     - R42, equiv and rtl
   * - frozen 1.3 layout, metal only
     - ports, pins, pin order, outline, placement, base layers, clock tree,
       netlist and logic of the 1.3 routed DEF kept; no cell added,
       removed, moved or resized
     - frozen 10 of 10 with base_layers; 0 cells added, removed, moved or
       resized; 27 nets rerouted, the plan's count, none moved by the
       router
     - R42, frozen and goals
   * - strobe upsets (Q8, K2)
     - a single set or clear of any strobe register moves no multiframe
       start, delays no restart and sets IRQ_STATUS[5]
     - upset_strobe_early passes on the 1.4 RTL and the routed 1.4 netlist,
       each strobe register set and cleared; make vote-hazard finds no
       single strobe flip that makes the mark or a flag register's input
       unknown, and its case fails on the mux form
     - R42, upset-runs, upset-netlist and vote-hazard on L15
   * - paths through the used spares
     - slack at least 0
     - setup +2.916 ns at slow, hold +0.237 ns at fast; the new chain hops
       +0.214 and +0.237 ns hold in shift at fast
     - the stage's report
   * - setup and hold, every mode and corner
     - slack at least 0
     - +0.098 ns (tx_data at slow) and +0.054 ns (an SRAM pin at fast),
       unchanged from L14
     - R42, slack
   * - transmit window under same-transition credit
     - (T2) slack at least 0
     - -0.054 ns setup at slow on tx_data[14] (six pins under 0), +0.107 ns
       hold at fast; +0.094 ns under sign-off's credit (0.148 ns) on the
       same extraction
     - R42, make tx-window-signoff
   * - core_clk insertion and skew; rxa_clk, rxb_clk, tx_clk insertion
     - 3.5 and 0.6 ns; 3.5 ns
     - 2.698 and 0.514 ns (2,330 sinks, the new flop on clknet_leaf_161,
       now 8 sinks); 2.278, 2.291 and 2.483 ns
     - make clock-report on L15, R42
   * - hold buffers
     - under 8% of cell area
     - 0.82% of the cell area without the unused spares
     - make hold-share on L15, R42
   * - scan
     - every chain shifts
     - chain 1 of 1,288 flops; scan shift simulation passes on the routed
       1.4 netlist
     - make scan-sim on L15, R42
   * - static IR drop
     - 3% per rail
     - 0.21% (VDD), 0.24% (VSS)
     - R42, ir
   * - DRC and LVS
     - clean, no waiver
     - 0 DRC markers of 863 rules; LVS clean, 243,872 instances and 30,059
       nets compared
     - R42, drc and lvs
   * - power, sustained workload
     - no limit
     - 102.21 mW at typical
     - R42, power
   * - coverage; mutants
     - 90% each; 85% and 70%
     - 99.78% and 98.81%; default draw 29 of 30 and 18 of 20, seed 3 26 of
       30 and 19 of 20, seed 4 30 of 30 and 18 of 20, seed 5 29 of 30 and
       20 of 20
     - R42, coverage and mutants; R41 for seeds 3, 4 and 5
   * - spares
     - the fix on spares alone
     - 9 spares used in 1.4 (one flop and eight gates), 17 of 819 in all,
       802 left
     - the stage's report
   * - repeatable build
     - the released DEF and GDS rebuild exactly
     - R37 and R42 rebuilt the routed DEF and filled GDS of all five
       releases with the same SHA-256 (L15: DEF 4a2ee36e722f43a2, GDS
       4bd3f9e2bc2c2d44)
     - R37, R42

What is closed in 1.4: J1 and Q8; K2; J2 and Q7, with the reset access rule
derived for every reset and the earliest legal access after each reset
tested; J3; J5; J4 for the write-fill survivor and the four seed-5
survivors; the frozen 1.3 database with base layers kept; every mission
figure measured again on L15; the 1.4 hand-off views and their check.

What is open in 1.4: the routing-layer 'tool:' row above; T2, with
-0.054 ns of setup at slow under same-transition credit, T3 and T4; N3,
since the mark register and lane 0's stored multiframe flag stay single
registers and the check against the output link's frame counter is not
made; P7, a transient pulse on the vote's cells, which can write or
withhold the restart flag in both flag registers; P8, a drain after a
transmit FIFO level error that can fail to end while one FIFO's write
pointer synchronizer takes writes a cycle late at a fixed phase; of the
mutant survivors, the seed-4 survivor in u_tx_fifo_3's read_gray enable
(written reason, not tested), the T2 select constant and the tx reset's
first stage (written reasons, not proved) and the B1 parity error, killed
only by an upset run outside sign-off's bench; two proofs that rest on a
stated reset rule (rst_n spans a clock edge).

``make signoff`` from a clean clone of commit d3879dd took 146 minutes on
15 cores (run R42) and built, and signed off, all five releases: every
sign-off run ended SIGNOFF OPEN on the routing item alone, and all 55 parts
of the project's scripts passed, the 1.3 listed miss of Q8 failing as
recorded. The release run R43 failed on the routing item alone, and CI
passed 11 of 11 parts (R44).

Release 1.3
-----------

Release 1.3 mends finding N4 in the metal layers alone (H2 of Granite-XBAR
design review, section Review of release 1.2). The transmit FIFO entries'
restart flag is kept in two registers, each loaded from its own restart
request register at its own first-entry strobe, and it is written, and
clears the request, only where both hold it; registers that differ set
IRQ_STATUS[5]. A single upset of either register, of the strobe or of the
request can no longer restart the output link early without a report
(Granite-XBAR specification, section Restart flag, and interface, section
Upsets). The fix was reviewed before it was mapped, by a reviewer given
the specification, the interface and the RTL patch alone, and changed
after the first finding (Q1 to Q8 in the design review). The metal-only
stage (eco/eco3.tcl) finds the flag, its neighbours and eight spares of
clusters r2 and n2 by query, moves each used spare input from its tie net,
routes only the 30 nets whose pins changed, cures one antenna fault with a
metal jumper and fails if any cell's master or place changed. The two spare
flops joined ungated core_clk leaves with room (clknet_leaf_168 from 6 to 7
sinks, clknet_leaf_162 from 7 to 8), their twins' reset nets, scan_en nets
with room and chain 1 right after their twins. One net of 461 um took a
spare buffer at its driver, and the antenna fault, on that net, was cured
by the jumper. The frozen check's logic item names the registers whose
next state a fix changes, so those went under except with the used spares
and the reconnected cells. The RTL and
bench changes are patches in eco/ on top of those of 1.1. The bench also
gains tests and proofs for the surviving mutants of the 1.1 draws (H1),
and the transmit window is reported under two readings of common-path
credit (H3).

The flag register entry_restart loaded the request tx_restart at the
first-entry strobe entry_first, and its copy entry_restart_copy loaded the
request's copy tx_restart_copy at a copy of that strobe, entry_first_copy,
so that the two registers shared no register in their cones. The flag
written into the entries of all five FIFOs, and the write that cleared the
pending request, took the and of the two registers. The upset event of
IRQ_STATUS[5] took their difference beside the flag without a pending
request. The strobe's copy sampled the strobe's own compare. A spare nand2
and inverter formed the copy's input, a spare and2 the written flag, which
took the flag register's place at the input of the inverter tree that
feeds the FIFO entries and the request clear and at the nand gate of the
1.1 request check, a spare xor2 the difference, and a spare or2 joined it
to the output of the 1.1 flag check ahead of the or gate of the map upset
event. The patch eco3_rtl.patch applied on top of the 1.1 patches to a copy
in build/eco3/src. The stage wrote build/eco3/eco3.odb, its DEF and SPEF,
the scan chain report with the copy in chain 1, and a report of the used
spares, the nets whose pins changed and the nets that the router moved.
The sign-off configuration granite_xbar_eco3 timed the 1.1 constraints,
compared the netlist with the synthesized 1.3 RTL and with that RTL itself,
and held ports, pins, pin order, outline, placement, base layers, clock
tree, netlist and logic to the 1.2 routed DEF. The registers whose next
state the fix changed were IRQ_STATUS[5], the request and its copy, and
the restart flag bit of every FIFO entry. The goals were no cell added,
removed, moved or resized, and at most the plan's 30 nets rerouted. The
bench patch eco3_bench.patch, on top of the 1.1 bench, added
upset_restart_early, which sets the flag register or its copy around the
last and first entries of a multiframe with a restart pending and clears
them in the first-entry write, and upset_strobe_early, which does the same
with the strobe and its copy. With RESTART_FLAG_COPY defined, as the 1.3
settings did, upset_entry_restart expected the 1.3 behaviour of a flag
without a pending request. Both runs also ran on the routed 1.3 netlist,
where the copies are the spare flops that the stage's report names. The
table gives what a single upset did in releases 1.2 and 1.3.

.. list-table::
   :header-rows: 1

   * - single upset
     - release 1.2
     - release 1.3
   * - flag set, in the write of the old multiframe's last entry, restart
       pending (N4)
     - request cleared, output link restarts one entry early, no interrupt
     - no flag written, request kept, restart at the next first entry,
       IRQ_STATUS[5]
   * - strobe set, in the cycle before that write, restart pending
     - the same as N4
     - the same as the row above
   * - flag set, no restart pending
     - flag written at a write, output link restarts, IRQ_STATUS[5]
     - no flag written, no restart, IRQ_STATUS[5]
   * - strobe set, no restart pending
     - one entry marked as a multiframe start, not reported
     - the same
   * - flag, copy, strobe or request cleared, in or just before the write
       of a multiframe's first entry, restart pending
     - no flag written, restart one multiframe later, no interrupt (a
       request upset sets IRQ_STATUS[5])
     - the same, with IRQ_STATUS[5]
   * - flag or copy set or cleared, in a cycle without a write
     - IRQ_STATUS[5] when no restart is pending
     - IRQ_STATUS[5]

A picture of the fix, with the used spares, the reconnected cells, the
flag and strobe registers and the wires of the 30 changed nets, is kept in
the release commit of 1.4.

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
whose figures are given in the table above;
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

The layout picture and the pictures of this release were made by ``make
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
sections Spare cells and Metal-only ECO, and Granite-XBAR design review,
section Review of the spare plan of release 1.2; ``eco/spare_query.tcl`` lists the
spares near a cell or a point. The GDS scripts now write no dates, so that
a build repeats byte for byte (G2), and the sustained workload's power is
given at the slow and fast corners too (G3).

The stage placed the start of each cluster at the k-medians of its
region's registers, off the SRAMs, their halos and their channels, and
legalized each group with every start cell locked. It checked each
register's reach to the nearest cluster and each cluster's spread, placed
fill again, and wrote build/eco2/eco2.odb, its DEF and SPEF, and a report
of the clusters and of the nets whose wires the router moved. The sign-off
configuration granite_xbar_eco2 timed the 1.1 constraints, compared the
netlist with the synthesized patched 1.1 RTL and with that RTL itself, and
held ports, pins, pin order, outline, placement, netlist, clock tree and
logic to the 1.1 routed DEF, with only the spares (names spare_*)
excepted. Its goals were at most 1,071 cells added, and none removed,
moved or resized.

The mix of a spare group followed the 108 logic cells of the 1.1 ECO:
27 xor2 and 3 xnor2 (28%); 9 or4, 2 or3, 7 or2, 2 and4, 1 and3 and 3 and2
(22%); 3 nand2, 1 nand2b, 4 nor2, 9 nor2b, 1 nor3 and 1 nor4 (18%); 6 a21o,
1 a21oi and 1 a22oi (7%); 10 mux2 (9%); 6 buf_2 and 1 inv_1 (6%); 9
sdfrbpq_1 (8%); and the buf_4 of the map clock's leaf (1%). On the routed
1.1 database the stage started cluster r4 at the median place of the 1.1
ECO's cells (names starting ``eco1_``), and blocked for legalization every
free site under a signal wire or via of L12 on Metal1 or Metal2 within
150 um of a cluster, so that no spare pin landed under a wire that the
router would then have had to move. The spares took 2.9% of L12's routed
cell area (0.549 mm2). No spare joined a clock tree, a reset net, scan_en
or a scan chain, so the clock figures of L13 are those of L12.

A picture of the core of L13 with each spare cell and the name of its
cluster is kept in the release commit of 1.4.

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
1.0 database, in the form given below. Its RTL, bench and constraint
changes stand as patches in eco/, which ``make`` applies to a copy, so the
1.0 sources and flow stay
as they were and ``make signoff`` builds and signs off both releases. The
ECO stage (eco/eco1.tcl) finds its cells and nets by query, adds 98 gates,
nine flops and one clock buffer, swaps the spi_miso pad for a 16 mA cell in
place (u_pad_spi_miso.g_16ma.u_cell), moves no other cell and routes only
the touched nets. The nine flops join scan chain 1, which grows from 1,276
to 1,285 flops, and the map clock gains a leaf buffer for eight of them.
The clock trees of L5 are kept cell for cell but for those ten cells
(sign-off's frozen clock_tree check, with them under except), and the new
wires change the clock figures by at most 3 ps: on L5 the core_clk
insertion at slow was 2.697 ns and the rxb_clk skew at slow 0.602 ns.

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

The patches were eco1_rtl.patch (remap_ctrl, the upset event in core_top,
the FIFO error in tx_link_ctrl and the spi_miso pad wrapper's drive),
eco1_bench.patch and eco1_constraints.patch, which make eco1-sources
applied to a copy in build/eco1/src. The patched RTL was synthesized only
to give the equivalence checks their reference, and the layout was never
built from that netlist. The ECO stage read the routed 1.0 database and its
parasitics. It found the transmit map registers by name, and the transmit
parity checker's output as the one net whose logic reads exactly the fault
mask and its parity bit. It joined the new mismatch to the parity error in
an or gate at the checker's output, and put a repair term ahead of
spare_unavailable's D pin. It found each receive map's parity checker in
the same way, and put a mask of that parity error between each
failure_pending flop and its loads and a hold term ahead of its D pin. Each
new flop took its twin's cells, reset and scan enable and followed its twin
in the scan chain, the eight map copies on a clock buffer of their own on
the map clock and the request copy on its twin's clock, and a mux stood
ahead of each active map and parity flop. The restart flag check and the
request copies' difference joined the map upset flag ahead of its loads,
and an or gate of the lanes' flag comparison stood ahead of the output
link's FIFO error flop. The stage renamed the spi_miso pad and its bond pad
as the patched RTL names them, legalized only the new cells with every
other cell locked, routed only the nets that they join, repaired antennas
on those nets, placed fill, and wrote build/eco1/eco1.odb, its DEF and
SPEF, and the scan chain report with the new flops. The GDS was made from
that DEF as the 1.0 GDS is. The sign-off configuration granite_xbar_eco1
timed the 1.1 constraints and compared the ECO's netlist with the
synthesized patched RTL and with the patched RTL itself.

.. list-table::
   :header-rows: 1

   * - added cells
     - count
   * - buffers of the four fault mask bits, since each feeds a dozen new
       inputs
     - 4
   * - decode of the spare lane's select
     - 6
   * - one xor or xnor for each register bit whose expected value depends
       on the mask (five bits are expected to be 0 and need none)
     - 23
   * - or tree of the 28 differences and the or gate at the parity
       checker's output
     - 11
   * - TX_FAULT write at a repair, for IRQ_STATUS[2]
     - 8
   * - buffers of the two receive map parity errors, one mask and one
       and-or gate for each of the six failure_pending bits
     - 14
   * - restart flag check and its or gate with the map upset flag
     - 2
   * - comparison of the five lanes' restart flags at each entry read,
       and its or gate ahead of the FIFO error flop
     - 6
   * - receive map copies: eight flops and their clock buffer, for each
       link the select of the copy, four muxes ahead of the active map
       flops, the parity of the copy and a mux ahead of the parity flop
     - 29
   * - restart request copy: one flop, the xor of the two, its gating in
       the cycle that writes the restart flag and an or gate ahead of both
     - 5
   * - total
     - 108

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
  edges rests on the board assumptions.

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

Before the release, the quick
sign-off of the transmit output stage on commit 942dfcf gave +0.125 ns of
setup at slow, +0.105 ns of hold at fast and +0.77 ns of hold at typical at
the transmit pins, and the term-by-term budget of the stage in Granite-XBAR
clocking was first drawn from the STA of that layout. The ECO layout of
commit e6612ca kept +0.75 ns of hold at slow and +0.59 ns at fast on the
receive inputs, and +2.7 ns of setup at slow.

In release 1.0 the slow outputs were timed at 0.5 pF with a 2.0 ns budget,
the transmit map registers other than the fault mask had no check, and a
receive map reloaded after a failover brought the failed lane back
(findings E1, E2 and N1, mended in 1.1). An upset of a transmit lane
select, idle flag or ACTIVE_TX_MAP bit lasted until the next TX_FAULT
write. A receive map with a parity error reloaded from its shadow, the map
that software last wrote, and its link stayed down if the lane that came
back no longer completed code group sync. A lane failure in the multiframe
of the upset was judged on the upset map. The 1.0 configuration and its
figures are kept unchanged so that the released part can be rebuilt.

Not checked in release 1.0 or 1.1: IR drop on the IOVDD and IOVSS rails,
power at corners other than typical, board edges slower than 0.6 ns, the
reset pulse of T3, which the zero-delay bench cannot show, and the hold
exceptions on sysref, rst_n and tx_sync_n, which rest on sign-off's
crossing check (each port feeds only a synchronizer) and on bench runs,
without an assertion of their own. The kit's antenna deck, and a stricter
copy of it, found no marker on L5 or L8 in one run each outside make
signoff (runs/, Release 1.1), and was not run on L12 or later layouts,
whose new nets are short and lie in the core.
