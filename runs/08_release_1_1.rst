Release 1.1
===========

Release 1.1 is layout L8, the functional ECO of commit 427ff35 on the
routed 1.0 layout L5. It was judged by ``make signoff`` from a clean clone,
which rebuilds both releases to GDS from the committed files, runs the
whole sign-off of each configuration side by side and then the project's
own scripts on each layout.

R12, clean clone of commit 18c2f56
----------------------------------

The clone stood with build/ empty. ``make signoff`` took 48 minutes 49
seconds on 15 cores (real time; 333 minutes of CPU)::

    sign-off: SIGNOFF OPEN granite_xbar (not signed off): 29 passed;
      open: routing; not applicable: frozen, rebuilt, levels, faults
    sign-off: SIGNOFF OPEN granite_xbar_eco1 (not signed off): 30 passed;
      open: routing; not applicable: rebuilt, levels, faults
    granite_xbar clock-report: pass
    granite_xbar hold-share: pass
    granite_xbar check-routed: pass
    granite_xbar scan-sim: pass
    granite_xbar reset-check: pass
    granite_xbar upset-runs: pass
    granite_xbar handoff: pass
    granite_xbar_eco1 clock-report: pass
    granite_xbar_eco1 hold-share: pass
    granite_xbar_eco1 check-routed: pass
    granite_xbar_eco1 scan-sim: pass
    granite_xbar_eco1 reset-check: pass
    granite_xbar_eco1 upset-runs: pass
    granite_xbar_eco1 handoff: pass
    granite_xbar_eco1 upset-netlist: pass

make signoff itself exits 1, because only SIGNOFF PASS passes it. In each
configuration the one open item is the routing-layer check, which counts
the 61 bond pads on TopMetal2 as nets above Metal5::

    fail top_layer: 61 nets above Metal5: dev_clk on TopMetal2 at 414.000
      2703.000 um, irq on TopMetal2 at 1220.000 2703.000 um, ... [open:
      tool: ...]

Its row in signoff/pending starts with 'tool:'. The item was tried again
with the sign-off command of this run (version 1.6d), on its own before the
whole run and within it, and gave the same finding. ``make check-routed``,
which stands in for it, passed on both layouts in the same run.

The routed DEF of L5 is the one of R7 (the same SHA-256, beginning
5ec129de73bc651b), and the 1.0 configuration's record check passed on every
figure, so R12 rebuilt release 1.0 unchanged. The L8 DEF is the one of the
ECO run L8 (beginning 88873bc74b3ef8f6). The lock check passed in both
configurations. One figure of L5 differs from R7's record: LVS compared
243,229 instances and 28,880 nets where R7 reports 243,174 and 28,660, on
the same DEF. The cause was not traced; LVS is clean in both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 on L8
     - 1.0 on L5
   * - setup slack, worst (tx_data at slow)
     - +0.098 ns
     - +0.098 ns
   * - setup slack of the new logic (fault mask to tx_idle[4], slow)
     - +0.497 ns
     - n/a
   * - hold slack, worst (an SRAM pin at fast)
     - +0.054 ns
     - +0.054 ns
   * - slow outputs at 10 pF, setup at slow
     - rxb_sync_n +2.714 ns, rxa_sync_n +2.790 ns, irq +2.809 ns against
       the 8.0 ns bound; spi_miso +2.283 ns
     - n/a (timed at 0.5 pF)
   * - slow outputs, hold (worst corner)
     - spi_miso +1.565 ns at fast; SYNC~ and irq at least +2.546 ns
     - n/a
   * - ECO: cells added, removed, moved, resized; nets routed again
     - 54, 2, 0, 0; 98
     - n/a
   * - equivalence with the RTL (rtl) and the synthesised netlist (equiv)
     - 5,102 of 5,102 registers, 25 of 25 outputs, against the patched
       RTL
     - 5,102 of 5,102 registers, 25 of 25 outputs
   * - cells, buffers and ties aside
     - 20,607 (at most 64,500)
     - 20,630
   * - power, sustained workload at typical
     - 102.17 mW (74.70 mW in the pads)
     - 102.15 mW
   * - static IR drop, VDD and VSS
     - 0.21% and 0.24%
     - 0.21% and 0.24%
   * - DRC
     - 0 counted (891 markers inside the kit's pad cells not counted)
     - 0 counted (888 not counted)
   * - LVS
     - clean, 243,287 instances and 28,932 nets compared
     - clean, 243,229 instances and 28,880 nets compared
   * - coverage, lines and branches
     - 99.57% and 98.65%
     - 99.56% and 98.645%
   * - mutants, all and control (default draw)
     - 29 of 30 and 18 of 20
     - 29 of 30 and 18 of 20
   * - core_clk insertion and skew at slow (make clock-report)
     - 2.698 ns and 0.514 ns
     - 2.697 ns and 0.514 ns
   * - rxa_clk, rxb_clk, tx_clk insertion at slow (make clock-report)
     - 2.276, 2.291 and 2.483 ns
     - 2.276, 2.291 and 2.483 ns
   * - hold buffers (make hold-share)
     - 390, 0.82% of cell area
     - 390, 0.82%
   * - utilization of the core
     - 33.0%
     - 33.0%

Antenna deck on both layouts
----------------------------

Sign-off's antenna check reads the technology LEF's rules and notes that
it leaves out the inputs of bondpad_70x70 and the output pads, whose LEF
gives no gate area, so the nets from the core to the 25 output pads are
not judged by it. The kit's KLayout antenna deck, and a copy of it that
also counts a gate whose diode only a higher metal joins, were run once on
the GDS files of R12 (L5 and L8), outside make signoff, 18 to 19 minutes
each. Each ran its rules Ant.a to Ant.f on every metal and via layer over
the whole die, and none of the four runs gave a marker.

Mutant draws of the 1.1 sources
-------------------------------

Sign-off's mutant check runs the default draw; the others were run with
``signoff run signoff/granite_xbar_eco1.toml --only mutants --seed N``, each
with its own --out, on the sources of commit 3bdb101. Later commits change
only the upset runs' part of the bench patch, which sign-off's bench does
not build. Each draw was run once, and the seed-4 draw was new and did not
change the bench.

.. list-table::
   :header-rows: 1

   * - draw
     - all mutants (bar 85%)
     - control mutants (bar 70%)
   * - default (also in R12)
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
   * - seed 2
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
   * - seed 3
     - 25 of 30 (83.3%), under the bar
     - 19 of 20 (95%)
   * - seed 4
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)

The survivors and the reasons the bench misses them are in Granite-XBAR
design review, section Bench of release 1.1. The seed-3 draw stays under
its bar and is listed as open in the README.

R13, release run on the result of R12
-------------------------------------

``signoff run signoff/granite_xbar_eco1.toml --release --out
build/signoff/eco1_release`` on the result of R12, in the same clone, took
14 minutes 35 seconds::

    FAIL  routing      5 of 6 items passed, 331 s
      fail top_layer: 61 nets above Metal5: dev_clk on TopMetal2 at
        414.000 2703.000 um, irq on TopMetal2 at 1220.000 2703.000 um, ...
        [open: tool: ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL granite_xbar_eco1 (not signed off): 30 passed; failed:
      routing; not applicable: rebuilt, levels, faults

One release bar fails: routing, item top_layer. The release bars allow
nothing open, so the routing-layer item that the pending list keeps open
in R12 fails here. It is the same fault of the check as in R8 for release
1.0: the 61 nets are the signal ports, whose shapes on a full chip are the
bond pads on TopMetal2, and the routed DEF of L8 holds no signal wire
above Metal5 (``make check-routed`` in R12). Every other bar passed, the
goals of the ECO (54 cells added, 2 removed, none moved) and the record
included. At this size the release run leaves out the kit's extra DRC
rules (a note of the run: a release of over 10,000 cells) and ran 591
rules; R12 ran all 863 on L8 and passed.

Release 1.1 is therefore released from the result of R12 with this one
item open, and is not signed off.
