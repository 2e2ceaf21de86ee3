Second whole sign-off run
=========================

The layout of commit e6612ca (L3) was judged by a whole run (R3) with
``--record``. It took 45 minutes on 10 cores, most of them in the DRC deck's
extra rules, which run on one core. The changes since the first whole run
are given in runs/, First whole sign-off run, and in the commits between:
16 mA pads on the slow control outputs, hold repair in the test modes, the
transmit output cells beside their pads, far clock leaves moved into their
registers' regions, new cells joined to their regions, an ECO stage that
sizes drivers and moves lone buffers beside SRAM pins in two rounds, and the
own density fill.

Result::

    SIGNOFF FAIL granite_xbar (not signed off): 27 passed; failed: routing,
    slack; not applicable: frozen, rebuilt, levels, faults, record

Failing items of report.json::

    slack output_hold/func/fast_1p32V_m40C: -0.48173 ns (at least 0),
      tx_clk to tx_data[9]; 20 of 24 endpoints miss, by 9.329 ns in all
    slack output_hold/func/typ_1p20V_25C: -0.01474 ns (at least 0),
      tx_clk to tx_data[9]; 5 of 24 endpoints miss, by 0.02803 ns in all
    routing top_layer: 61 nets above Metal5: dev_clk on TopMetal2 at
      414.000 2703.000 um, irq on TopMetal2 at 1220.000 2703.000 um, ...

The run read the pending list as it stood before these three items were
entered, so its verdict is FAIL; with them listed the same failures give
SIGNOFF OPEN. The output hold is finding D1 of the design review. The
routing item is a fault of the check: the 61 nets are the signal ports,
whose shapes on a full chip are the bond pads on TopMetal2; the routed DEF
holds no signal wire above Metal5 (``make check-routed``).

.. list-table::
   :header-rows: 1

   * - figure
     - R2 (first layout)
     - R3 (L3)
   * - setup slack, worst mode and corner
     - -0.759 ns
     - +0.145 ns
   * - hold slack, worst mode and corner
     - -0.686 ns (shift)
     - -0.482 ns (tx_data, fast)
   * - electrical (slew, load, fanout)
     - 9 items fail
     - pass
   * - clocks (port skew, clock slew)
     - 4 items fail
     - pass, port skew 0.57 ns, clock slew 117 ps at typical
   * - DRC
     - 32 density markers
     - 0
   * - LVS
     - pass
     - pass
   * - IR drop
     - 0.24%
     - 0.23%
   * - power (workload)
     - 102.0 mW
     - 101.2 mW, 74.7 mW of it in the pads
   * - cell area, utilization
     - 0.544 mm2, 32.9%
     - 0.543 mm2, 32.9%
   * - wire length
     - 3.01 m
     - 2.42 m
   * - coverage, lines and branches
     - 99.6%, 98.6%
     - 99.6%, 98.6%
   * - mutants, all and control
     - 93.3%, 85.0%
     - 93.3%, 85.0%

The project's own checks on L3: core_clk insertion 2.60 ns and skew
0.50 ns at slow (limits 3.5 and 0.6 ns), rxa_clk, rxb_clk and tx_clk
insertion 2.33, 2.32 and 2.31 ns, hold buffers 0.85% of the cell area
(limit 8%), utilization 32.9%, the scan shift simulation on the routed
netlist passes and fails on the cut copy, and the routed floorplan check
passes.

The 888 DRC markers where a bond pad meets its pad cell lie inside the
kit's cells and are not counted by the check. The density deck ran on the
whole die; the extra rules took 45 minutes.

R4, a whole run on commit f54b68e, judged the same layout after the bench
gained checks for four surviving mutants and the pending list its three
items. It took 45 minutes on 12 cores and ends::

    SIGNOFF OPEN granite_xbar (not signed off): 28 passed; open: routing,
    slack; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of R3, and the record check finds them within 2%
of runs/signoff.csv. Mutants rose to 29 of 30 and 18 of 20 in control
logic. The seed-2 draw, run with the sign-off groups lock, design, bench
and mutants alone, kills 25 of 30 (83.3%, at least 85%); its survivors are
listed in the design review.
