Release 1.3
===========

Release 1.3 mends finding N4 on the spares of the routed 1.2 layout (L13)
in the metal layers alone (Granite-XBAR specification, section Release 1.3).
Every layout was made by the metal-only stage, eco/eco3.tcl, on the L13
database (about 11 seconds on 8 threads), and the GDS by ``make eco3-gds``
(about two minutes). The sign-off command was version 1.6d throughout.

L14a and L14, the metal-only stage on L13
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
     - what it decided
   * - L14a
     - the first form of the fix: one spare flop as the flag's copy, its D
       on the flag's own D net, an and2, an xor2 and an or2 of cluster r2
       (4 spares, 16 nets whose pins changed)
     - router 0 markers, no antenna fault, 0 cells changed, no other net
       moved; equiv, rtl and frozen passed once the logic check's
       exceptions named the registers whose next state the fix changes
       (irq_status[5], the request and its copy, and 75 FIFO entry bits)
     - the frozen table; the outside review (Q1) then showed that the
       shared first-entry strobe gave N4 again, so the copy took cones of
       its own
   * - L14
     - the copy loads the request's copy at a copy of the strobe: a second
       spare flop in cluster n2 beside the strobe register, a spare buffer
       for its 461 um net to r2, a nand2 and an inverter ahead of the copy
       (8 spares, 30 nets whose pins changed)
     - router 0 markers; one antenna fault, on the buffered net at the
       nand2, cured by one jumper; 243,872 cells, none changed; no other
       net moved; chain 1 of 1,287 flops; through the used spares setup at
       least +3.289 ns at slow and hold at least +0.191 ns at fast, new
       chain hops +0.135 ns hold in shift at fast (the stage's extraction)
     - the layout of release 1.3

The stage's report (build/eco3/reports/eco3_spares.rpt)::

  copy_register spare_r2_flop_1
  strobe_copy_register spare_n2_flop_3
  clock_leaf spare_r2_flop_1 clknet_leaf_168__00457_ 6 7
  clock_leaf spare_n2_flop_3 clknet_leaf_162__00457_ 7 8
  nets_rerouted 30
  cells 243872 243872
  router_violations 0 0
  antennas 1 0 jumpers 1
  slack shift hold_fast u_core.entry_restart$_DFF_PN0_/Q->spare_r2_flop_1/SCD +0.135

R30, whole sign-off of L14 in the working tree
----------------------------------------------

``signoff run signoff/granite_xbar_eco3.toml -j 10`` on L14 (DEF
6089221b0b8e7df5) and the 1.3 sources of commit c74ebda with the first
bench patch, about 51 minutes: 29 checks passed; routing failed on the 'tool:'
item alone, and record, since runs/signoff.csv had no row for the new
configuration. The 1.3 pending row was added after it. The patched copy of
the sources was rebuilt twice while the run went on, so its bench and
coverage groups are taken from R32 instead. The project's scripts on L14
(make eco3-checks) passed but for upset_entry_restart, which still
expected the 1.1 behaviour of a flag without a pending request, and the
netlist map of the copies, which were added next.

R31, a second clean build
-------------------------

``make eco3-gds`` and then ``make gds eco1-gds eco2-gds`` in a clean clone
of commit ef0e2c3, compared with the working tree's build:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16)
     - same in both
   * - build/flow/6_eco.def, 7_final.gds (L5)
     - 5ec129de73bc651b, f9f2981c429e6db6
     - yes
   * - build/eco1/eco1.def, eco1.gds (L12)
     - 2846374e8b1b28ea, b57ba2c98f8f233f
     - yes
   * - build/eco2/eco2.def, eco2.gds (L13)
     - 721ac231d157e339, 137a70fc6947d1b8
     - yes
   * - build/eco3/eco3.def, eco3.gds (L14)
     - 6089221b0b8e7df5, f4bde43f25e03b22
     - yes

The earlier releases' hashes are those of R24 to R26.

R33, mutant draws of the 1.3 bench
----------------------------------

``signoff run signoff/granite_xbar_eco3.toml --only mutants --seed N``,
each with its own --out, on the sources of commit 8f377df; the default draw
ran with the bench and coverage groups. Seeds 3 and 4 were run after the
bench was tuned on their 1.1 survivors; seed 5 was drawn once, after the
bench was final.

.. list-table::
   :header-rows: 1

   * - draw
     - all mutants (bar 85%)
     - control mutants (bar 70%)
   * - default
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
   * - seed 3
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
   * - seed 4
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
   * - seed 5, new
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)

The survivors and their outcomes are in Granite-XBAR design review,
section Bench of release 1.3.

R34, the 1.3 figures recorded
-----------------------------

``signoff run signoff/granite_xbar_eco3.toml --record --only`` with the
groups that give every recorded figure (bench, size, power, slack,
constrained, exceptions, placement, parasitics, structure, macros and
routing), on L14: 14 figures written to runs/signoff.csv, each equal to
R30's (setup +0.097936 ns, hold +0.053755 ns, 102.2 mW, cell area
564,737 um2, wire length 2.3789 m). DRC and LVS give no recorded figure
and were left out of this run.

R32, make signoff from a clean clone
------------------------------------

``make signoff`` in a clean clone of commit 99b29bf with build/ empty, on 15
cores, 117 minutes 59 seconds. The clone stands where no locked limits lie
beside it, so every configuration's lock check is not applicable there;
``signoff lock`` passes in the working tree. Every routed DEF and filled GDS
has the SHA-256 of R31.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - granite_xbar (L5)
     - SIGNOFF OPEN, 28 passed, routing open
   * - granite_xbar_eco1 (L12)
     - SIGNOFF OPEN, 29 passed, routing open
   * - granite_xbar_eco2 (L13)
     - SIGNOFF OPEN, 29 passed, routing open
   * - granite_xbar_eco3 (L14)
     - SIGNOFF OPEN, 29 passed, routing open; DRC 0 of 863 rules, LVS
       243,872 instances and 30,059 nets, frozen 10 of 10 with
       base_layers, goals 7 of 7 (0 cells added, removed, moved or
       resized, 30 nets rerouted), record 16 of 16

Every project script passed on all four layouts but two on L14, which
fail on the listed miss of finding Q8 alone::

  granite_xbar_eco3 upset-runs: FAIL (12 of 13 pass; upset_strobe_early fails)
  granite_xbar_eco3 upset-netlist: FAIL (8 of 9 pass on the routed 1.3 netlist)
  ERROR 68244000: u_lmfc.entry_first set in cycle 0 after the boundary of
    TX_FAULT = 02: the output link stopped at 0 multiframe starts, expected 1

On L14: core_clk 2,329 sinks, insertion 2.698 ns and skew 0.514 ns at
slow; rxa, rxb and tx insertion 2.278, 2.291 and 2.483 ns; hold buffers
0.82%; scan shift simulation passes with chain 1 of 1,287 flops; the
transmit window on sign-off's extraction::

  tx window slow setup worst: +0.094 ns with sign-off credit, -0.054 ns with same-transition credit (tx_data[14])
  tx window fast hold worst: +0.107 ns with sign-off credit, +0.107 ns with same-transition credit (tx_data[8])

R35, the release run of 1.3
---------------------------

``signoff run signoff/granite_xbar_eco3.toml --release -j 8`` on the result
of R32, in its clone, 20 minutes 12 seconds::

    SIGNOFF FAIL granite_xbar_eco3 (not signed off): 29 passed; failed:
      routing; not applicable: lock, rebuilt, levels, faults

The only failing bar is the routing-layer item, the 'tool:' row. DRC at
release ran 591 rules (the kit's extra rules are left out above 10,000
cells) with 0 markers; R32 ran all 863 with 0.

R36, CI of the release commit
-----------------------------

``.ci/run`` in a clean clone of commit e8f788d with an empty HOME: 10 passed,
0 failed, 5 minutes 11 seconds. Its new part, eco3-config, reads the 1.3
configuration, runs sign-off's lock and design groups on it and the twelve
1.3 upset runs on the 1.3 RTL, upset_restart_early among them; the listed
miss upset_strobe_early runs in make signoff alone.
