Release 1.1 review fixes
========================

The review of the transmit map check left two findings open outside the
change, M4 (a failover lost when it meets a receive map upset) and M5 (an
upset of the core's restart flag restarts the output link with no
interrupt). Both are mended in the release 1.1 ECO, on the same routed 1.0
database, together with the faults that the reviews of their fixes found
(N1 to N6). The runs below decided the form of the change.

R14, the routing-layer check again
----------------------------------

The routing group of sign-off was run on its own on the R12 databases of
both configurations, with the installed command (version 1.6d), each with
its own --out. Both gave the finding of R12 (1 minute 50 seconds each)::

    OPEN  routing      5 of 6 items passed, 109 s
      fail top_layer: 61 nets above Metal5: dev_clk on TopMetal2 at
        414.000 2703.000 um, irq on TopMetal2 at 1220.000 2703.000 um, ...

The 61 nets are the signal ports, whose shapes are the bond pads on
TopMetal2. The 'tool:' rows stay.

L9 to L12, the ECO stage on the routed 1.0 database
---------------------------------------------------

Each layout was made by ``make eco1`` on the L5 database of R12 (a few
seconds of the stage itself), followed by ``make eco1-gds`` and a sign-off
run of every group that needs no bench (lock, design, size, structure,
crossings, equiv, rtl, placement, frozen, antenna, slack, clocks,
electrical, sdc, constrained, exceptions and goals), 3.5 to 5.3 minutes on
8 threads. goals gave an error in each, because the lane-rate goal needs
the bench, which these runs leave out. Every other group passed in each.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - gates added
     - nets routed again
     - worst new path at slow, flow's view
     - partial sign-off
   * - L9
     - failures held over a map reload, restart flag check, lanes' restart
       flags (R15)
     - 74
     - 139
     - +0.85 ns setup, +0.26 ns hold at fast
     - every group passes but goals (no bench)
   * - L10
     - L9 and the code group sync hold of N1's proposed fix, commit
       01d3768 (R16)
     - 100
     - 179
     - +0.57 ns on placement estimates
     - every group passes but goals (no bench)
   * - L11
     - L9's change again, commit d315439 (R17)
     - 74
     - 139
     - +0.85 ns setup, +0.26 ns hold at fast
     - every group passes but goals (no bench); make upset-netlist passes
       all four runs
   * - L12
     - L11 and the map and request copies, nine flops, commit d786e3d
       (R18, then R19)
     - 98 gates, 9 flops, 1 clock buffer
     - 210
     - flow's slack unchanged
     - R18: electrical fails (two reset buffers at fanout 9); R19 after
       the fix: every group passes but goals

The stage found the two receive map parity checkers as it finds the
transmit one, and checks each against its cells' Liberty functions: 0 with
every register at 0, 1 with any one register flipped. Scan inputs stay on
the flops' own outputs, so the chains are unchanged. The router's first
pass left 17 Metal2 shorts and spacing faults on L9 and 41 on L10, and
each later pass cleared them (0 violations). The slack at the slow corner
over the whole design stays at +0.098 ns (tx_data) in sign-off, the figure
of L5.

L10 passed every group it ran, but the review of its code group sync hold
found that it mends the case it was made for only when the lane dies
before the failover's restart, moves working lanes to the spare with a
false IRQ_STATUS[2] when the upset comes during code group sync, and can
leave a link down for good with an undriven spare (Granite-XBAR design
review, row N1). The hold was taken out again, so L11 has L9's change.

L12, the map copies and the request copies
------------------------------------------

N1 and N2 need state that the 1.0 netlist does not have: the failed flags
of the mapped lanes are dead logic there, and MAP_A sits on the
configuration bank's gated clock. L12, the ECO of commit d786e3d, adds nine
flops, a copy of each receive map bit and a copy of the restart request,
108 cells in all. The first try of L12 failed sign-off's electrical group
(R18)::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst load_slew9627/X 9
      (at most 8), load_slew9637/X 9 (at most 8)

The copies took their twins' reset nets, two of which already drove eight
pins. The stage now takes the nearest net of the same reset or scan enable
buffer tree that has room. With that, and with the request copies gated in
the cycle that writes the restart flag (design review N6), the same groups
passed (R19). 210 nets were routed again, the router's first pass left 25
Metal2 faults and its third none, and the flow's slack stayed at +0.068 ns
(setup, slow) and +0.069 ns (hold, fast). The nine flops joined chain 1,
which grew from 1,276 to 1,285 flops, and the clock report, hold-buffer
share, routed check, scan shift simulation and reset check passed on L12.
All eleven upset runs passed on the patched RTL, and make upset-netlist
passed its seven runs on the L12 netlist.

R18 also names a whole run from a clean clone of commit d315439, which had
the ECO of L11. It was stopped in its sign-off, before a verdict, when the
copies were added. Its 1.0 groups had passed as far as they had run.

Upset runs on the 1.1 RTL and the L12 netlist
---------------------------------------------

Each new run was seen to fail on the 1.1 RTL of commit 40cbc49, which has
the transmit map check but not these fixes::

    ERROR 12450000: active_map[1] upset with A1 failing: IRQ_STATUS is 24
      after the first boundary, expected 20
    ERROR 11083000: restart flag upset in a FIFO write: irq did not rise
    ERROR 13175000: restart flag of T0 set in its stored entry: irq did not
      rise

The runs of the copies name the new registers, so they build only on a
copy of that RTL with those names stubbed, where they fail at their first
check::

    ERROR 33232000: active_map[1] upset with A0 dead after its failover:
      map of link A holds 4 after the first boundary, expected the
      failover's map 6
    ERROR 12100000: tx_restart set with no restart pending: irq did not rise

On the patched RTL all eleven runs of make signoff's list pass, and make
upset-netlist passes its seven map and restart runs on the routed L12
netlist. make review-proofs proves by k-induction that the core's restart
flag is never set without a pending request and that the two request
registers agree, and finds a counterexample on each of two patches that
break them.

R20, clean clone of commit ea91cca
----------------------------------

The clone stood with build/ empty. ``make signoff`` took 68 minutes 25
seconds on 15 cores (real time; 486 minutes of CPU), with the seed-2 and
seed-3 mutant draws of R22 running beside its last 25 minutes::

    sign-off: SIGNOFF OPEN granite_xbar (not signed off): 29 passed;
      open: routing; not applicable: frozen, rebuilt, levels, faults
    sign-off: SIGNOFF OPEN granite_xbar_eco1 (not signed off): 30 passed;
      open: routing; not applicable: rebuilt, levels, faults

Every project script passed on both layouts: clock-report, hold-share,
check-routed, scan-sim, reset-check, upset-runs and handoff on L5 and L12,
and upset-netlist on L12. The one open item in each configuration is the
routing-layer check, as in R12 and R14. The routed DEF of L12 is the one of
the run R19 (SHA-256 beginning 2846374e8b1b28ea), so the ECO stage repeats
exactly. L5 gave the figures of R12, and LVS compared the same 243,229
instances and 28,880 nets as in R12 (R7's 243,174 and 28,660 stay
untraced).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 on L12
     - 1.0 on L5
   * - setup slack, worst (tx_data at slow)
     - +0.098 ns
     - +0.098 ns
   * - setup slack inside the core (fault mask to tx_idle[4], slow)
     - +0.615 ns
     - n/a
   * - hold slack, worst (an SRAM pin at fast)
     - +0.054 ns
     - +0.054 ns
   * - slow outputs at 10 pF, setup at slow
     - rxb_sync_n +2.714 ns, rxa_sync_n +2.790 ns, irq +2.809 ns against
       the 8.0 ns bound; spi_miso +2.283 ns
     - n/a (timed at 0.5 pF)
   * - ECO: cells added, removed, moved, resized; nets routed again
     - 110, 2, 0, 0; 210
     - n/a
   * - equivalence with the RTL (rtl) and the synthesised netlist (equiv)
     - 5,111 of 5,111 registers, 25 of 25 outputs, against the patched
       RTL
     - 5,102 of 5,102 registers, 25 of 25 outputs
   * - cells, buffers and ties aside
     - 20,737 (at most 64,500)
     - 20,630
   * - power, sustained workload at typical
     - 102.18 mW (74.70 mW in the pads)
     - 102.15 mW
   * - static IR drop, VDD and VSS
     - 0.21% and 0.24%
     - 0.21% and 0.24%
   * - DRC, 863 rules
     - 0 counted (891 markers inside the kit's pad cells not counted)
     - 0 counted (888 not counted)
   * - LVS
     - clean, 243,278 instances and 28,988 nets compared
     - clean, 243,229 instances and 28,880 nets compared
   * - coverage, lines and branches
     - 99.57% and 98.51%
     - 99.56% and 98.64%
   * - mutants, all and control (default draw)
     - 29 of 30 and 18 of 20
     - 29 of 30 and 18 of 20
   * - core_clk insertion and skew at slow (make clock-report)
     - 2.698 ns and 0.514 ns, 2,327 sinks
     - 2.697 ns and 0.514 ns, 2,318 sinks
   * - rxa_clk, rxb_clk, tx_clk insertion at slow (make clock-report)
     - 2.276, 2.291 and 2.483 ns
     - 2.276, 2.291 and 2.483 ns
   * - hold buffers (make hold-share)
     - 390, 0.82% of cell area
     - 390, 0.82%
   * - scan chains (longest)
     - 1,285 flops (chain 1)
     - 1,276 flops

R22, mutant draws of the sources of commit ea91cca
--------------------------------------------------

``signoff run signoff/granite_xbar_eco1.toml --only mutants --seed N`` in
the clone of R20, each with its own --out, once each (3.5 to 4.7 minutes).
The default draw ran within R20.

.. list-table::
   :header-rows: 1

   * - draw
     - all mutants (bar 85%)
     - control mutants (bar 70%)
   * - default (R20)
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

Each draw kept the survivors of its run on the sources of commit 3bdb101
(runs record Release 1.1). No mutant of the four draws names a signal of
the new checks (map_copy, tx_restart_copy, tx_restart_error, failure_held,
failure_seen, restart_flags_differ, restart_upset).
The seed-3 draw stays under its bar::

    FAIL  mutants      1 of 2 items passed, 281 s
      fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
        equivalent)

R21, release run on the result of R20
-------------------------------------

``signoff run signoff/granite_xbar_eco1.toml --release --out
build/signoff/eco1_release`` on the result of R20, in the same clone, took
21 minutes 52 seconds::

    FAIL  routing      5 of 6 items passed, 342 s
      fail top_layer: 61 nets above Metal5: dev_clk on TopMetal2 at
        414.000 2703.000 um, irq on TopMetal2 at 1220.000 2703.000 um, ...
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL granite_xbar_eco1 (not signed off): 30 passed; failed:
      routing; not applicable: rebuilt, levels, faults

One release bar fails: routing, item top_layer, the fault of the check
that counts the 61 bond pads on TopMetal2 as signal routing, as in R8 and
R13. The routed DEF of L12 holds no signal wire above Metal5 (make
check-routed in R20). Every other bar passed, the ECO's goals (110 cells
added, 2 removed, none moved) and the record included. At this size the
release run leaves out the kit's extra DRC rules and ran 591 rules; R20 ran
all 863 on L12 and passed. Release 1.1 is released from the result of R20
with this one item open, and is not signed off.

CI on the release commit
------------------------

.ci/run in a clean clone of commit d8781a8, with an empty HOME, took 4
minutes 55 seconds: 8 passed, 0 failed. Its bench group of the 1.1
configuration ran the eleven upset runs on the patched RTL, and each passed.
