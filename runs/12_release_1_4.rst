Release 1.4
===========

Release 1.4 makes the output link's multiframe start and its restart proof
against an upset of the first-entry strobe, on the spares of the routed 1.3
layout (L14) in the metal layers alone (Granite-XBAR specification, section
Release 1.4). Each layout was made by the metal-only stage, eco/eco4.tcl, on
the L14 database (about 8 seconds on 8 threads), and the GDS by ``make
eco4-gds`` (about two minutes). The sign-off command was version 1.6d
throughout.

L15a and L15, the metal-only stage on L14
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
     - what it decided
   * - L15a
     - the first mapping of the vote: a spare flop of n2 as the second
       strobe copy, an xor2 of the strobe and its copy selecting in a mux2
       between the strobe and the second copy, an xor2 and an or2 for the
       difference, a buf_2 to r2 and an or2 into the upset event (7 spares,
       22 nets whose pins changed)
     - router 0 markers, one antenna fault cured by a jumper, 243,872 cells
       and none changed, no other net moved; frozen and equiv passed with
       the except list of the used spares, the reconnected cells and four
       registers; through the used spares setup at least +2.929 ns at slow
       and hold at least +0.217 ns at fast
     - the fix's review (P1) then showed that the mux2 passes a flipped
       strobe for the xor's delay, so the vote took the and-or form
   * - L15
     - the vote as ab + c(a + b) on a spare and2, or2 and a21o, and the
       difference on two xnor2 and a nand2 (9 spares, 27 nets whose pins
       changed)
     - router 0 markers; one antenna fault cured by one jumper; 243,872
       cells, none changed; no other net moved; chain 1 of 1,288 flops;
       the second copy on clknet_leaf_161 (7 to 8 sinks), net9645 of the
       strobe's reset tree (6 to 7 loads) and net11433 (6 to 7); through the
       used spares setup at least +2.916 ns at slow and hold at least
       +0.237 ns at fast; new chain hops +0.214 and +0.237 ns hold in shift
       at fast (the stage's extraction)
     - the layout of release 1.4

The stage's report (build/eco4/reports/eco4_spares.rpt)::

  second_copy_register spare_n2_flop_1
  clock_leaf spare_n2_flop_1 clknet_leaf_161__00457_ 7 8
  reset_net spare_n2_flop_1 net9645 6 7
  nets_rerouted 27
  cells 243872 243872
  router_violations 0 0
  antennas 1 0 jumpers 1
  slack through spare_n2_a21o_0 setup_slow +6.153 hold_fast +0.370

R37, clean build and the rebuild of the edited stages
-----------------------------------------------------

``make eco3-gds gds eco1-gds eco2-gds`` in the working tree with build/
empty, from commit 67fd3bf, 7 minutes 52 seconds, gave every routed DEF and
filled GDS the SHA-256 of R31 and R32. The 1.2 and 1.3 stages then ran again
on eco/eco2.tcl and eco/eco3.tcl with their opening comments gone (design
review J5), and gave the same DEF and GDS:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16)
   * - build/flow/6_eco.def, 7_final.gds (L5)
     - 5ec129de73bc651b, f9f2981c429e6db6
   * - build/eco1/eco1.def, eco1.gds (L12)
     - 2846374e8b1b28ea, b57ba2c98f8f233f
   * - build/eco2/eco2.def, eco2.gds (L13)
     - 721ac231d157e339, 137a70fc6947d1b8
   * - build/eco3/eco3.def, eco3.gds (L14)
     - 6089221b0b8e7df5, f4bde43f25e03b22
   * - build/eco4/eco4.def, eco4.gds (L15)
     - 4a2ee36e722f43a2, 4bd3f9e2bc2c2d44

R38, whole sign-off of L15 in the working tree
----------------------------------------------

``signoff run signoff/granite_xbar_eco4.toml -j 7`` on L15 and the 1.4
sources of commit 7fe6de2 (before the survivors' tests), 45 minutes 40
seconds: 29 checks passed; routing failed on the 'tool:' item alone, and
record, since runs/signoff.csv had no row for the new configuration. DRC
ran 863 rules with 0 markers in 40 minutes. The default draw gave 29 of 30
and 18 of 20, with the three survivors of the 1.1 default draw.

R39, survivor proofs
--------------------

``make survivors`` on commit c1ed67f: the seven proofs pass and their seven
bad patches fail, the tx_gearbox_held proof of the seed-5 survivor among
them, and the unread-bit checks and pin traces pass::

  survivor traces: PASS
  survivors: PASS

R40, the 1.4 figures recorded
-----------------------------

``signoff run signoff/granite_xbar_eco4.toml --record --only`` with the
groups that give every recorded figure, on L15: 14 figures written to
runs/signoff.csv, each equal to R38's (setup +0.097936 ns, hold
+0.053755 ns, 102.21 mW, cell area 564,737 um2, wire length 2.3794 m).

R41, mutant draws of the 1.4 bench
----------------------------------

``signoff run signoff/granite_xbar_eco4.toml --only mutants --seed N``, each
with its own --out, in a clean clone. On commit d20093f the seed-3 draw gave
25 of 30 (83.3%, under the bar of 85%) with a new survivor in the empty flag
of u_tx_fifo_4, which test=tx_fault then killed by a tighter bound on the
ILAS after an underflow (commit 57a0d40). On that commit, 3 to 5 minutes a
draw on 3 threads:

.. list-table::
   :header-rows: 1

   * - draw
     - all mutants (bar 85%)
     - control mutants (bar 70%)
   * - seed 3
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
   * - seed 4
     - 30 of 30 (100%)
     - 18 of 20 (90%)
   * - seed 5
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)

The survivors and their outcomes are in Granite-XBAR design review,
section Bench of release 1.4.

R42, make signoff from a clean clone
------------------------------------

``make signoff`` in a clean clone of commit d3879dd with build/ empty, on 15
cores, 146 minutes 25 seconds. Two earlier starts, of commits b11e0c2 and
57a0d40, were stopped by hand within half an hour: the first before the
bench took the seed-3 survivor's test, the second before the 1.3 listed
miss was checked to fail as recorded, where it would have failed the 1.3
scripts. The clone stands beside the locked limits, so the lock check ran
and passed in every configuration. Every routed DEF and filled GDS has the
SHA-256 of R37, so a second clean build repeats all five releases.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - granite_xbar (L5)
     - SIGNOFF OPEN, 29 passed, routing open
   * - granite_xbar_eco1 (L12)
     - SIGNOFF OPEN, 30 passed, routing open
   * - granite_xbar_eco2 (L13)
     - SIGNOFF OPEN, 30 passed, routing open
   * - granite_xbar_eco3 (L14)
     - SIGNOFF OPEN, 30 passed, routing open
   * - granite_xbar_eco4 (L15)
     - SIGNOFF OPEN, 30 passed, routing open; DRC 0 of 863 rules, LVS
       243,872 instances and 30,059 nets, frozen 10 of 10 with
       base_layers, goals 7 of 7 (0 cells added, removed, moved or
       resized, 27 nets rerouted), record passed, mutants 29 of 30 and 18
       of 20

All 55 parts of the project's scripts passed on the five layouts. On L14
the listed miss of finding Q8 fails as recorded, on the RTL and on the
routed netlist, and the rule that checks it fails on the 1.4 RTL, where the
run passes::

  upset_strobe_early: fails as listed
  upset_strobe_early: fails as listed on the netlist of build/eco3/eco3.odb
  granite_xbar_eco3 upset-miss-case: pass

On L15: core_clk 2,330 sinks, insertion 2.698 ns and skew 0.514 ns at
slow; rxa, rxb and tx insertion 2.278, 2.291 and 2.483 ns; hold buffers
0.82%; scan shift simulation passes with chain 1 of 1,288 flops; the vote's
hazard check and its case, the stage's case and the reset access case
pass; the transmit window on sign-off's extraction::

  tx window slow setup worst: +0.094 ns with sign-off credit, -0.054 ns with same-transition credit (tx_data[14])
  tx window fast hold worst: +0.107 ns with sign-off credit, +0.107 ns with same-transition credit (tx_data[8])

R43, the release run of 1.4
---------------------------

``signoff run signoff/granite_xbar_eco4.toml --release -j 7`` on the result
of R42, in its clone, beside R42's own 1.4 run, 18 minutes 20 seconds::

    SIGNOFF FAIL granite_xbar_eco4 (not signed off): 30 passed; failed:
      routing; not applicable: rebuilt, levels, faults

The only failing bar is the routing-layer item, the 'tool:' row. DRC at
release ran 591 rules with 0 markers; R42 ran all 863 with 0.

R44, CI
-------

``.ci/run`` in a clean clone of commit 3a5bd3e, whose build inputs are those
of R42, with an empty HOME: 11 passed, 0 failed, 5 minutes 24 seconds. Its
new part, eco4-config, reads the 1.4 configuration, runs sign-off's lock and
design groups on it and the fifteen 1.4 upset runs on the 1.4 RTL,
upset_strobe_early, fifo_drain_phase and reset_access among them.
