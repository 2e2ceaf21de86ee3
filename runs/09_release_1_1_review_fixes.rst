Release 1.1 review fixes
========================

The review of the transmit map check left two findings open outside the
change, M4 (a failover lost when it meets a receive map upset) and M5 (an
upset of the core's restart flag restarts the output link with no
interrupt). Both are mended in the release 1.1 ECO, with a third check that
the review of their fixes asked for (N2), on the same routed 1.0 database.
The runs below decided the form of the change.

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

L9 to L11, the ECO stage on the routed 1.0 database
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
review, row N1). The hold was taken out again, so L11 has L9's change. The
weakness N1 stays open, shown by the listed miss
test=upset_map_after_failover.

Upset runs on the 1.1 RTL and the L11 netlist
---------------------------------------------

Each new run was seen to fail on the 1.1 RTL of commit 40cbc49, which has
the transmit map check but not these fixes::

    ERROR 12450000: active_map[1] upset with A1 failing: IRQ_STATUS is 24
      after the first boundary, expected 20
    ERROR 11083000: restart flag upset in a FIFO write: irq did not rise
    ERROR 13175000: restart flag of T0 set in its stored entry: irq did not
      rise

On the patched RTL all eight runs of make signoff's list pass, and make
upset-netlist passes test=upset_tx_map, test=upset_rx_failover,
test=upset_entry_restart and test=upset_entry_flags on the routed L11
netlist. test=upset_map_after_failover fails on the patched RTL, as N1
says::

    ERROR 34032000: active_map[1] upset with A0 dead after its failover:
      map of link A holds 4 after the second boundary, expected 6

make review-proofs proves by k-induction that the core's restart flag is
never set without a pending request, and finds a counterexample on a copy
in which entry_first stands for two cycles.
