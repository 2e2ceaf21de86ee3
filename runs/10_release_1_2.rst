Release 1.2
===========

Release 1.2 adds spare cells to the routed layout of release 1.1 (L12), so
that a later fix can be made in the metal layers alone (finding G1 of
Granite-XBAR design review, section Review of release 1.1). Its plan is in
Granite-XBAR floorplan, section Spare cells (release 1.2), and its review in
Granite-XBAR design review, section Review of the spare plan of release
1.2. The runs below decided its form and judged it. Every layout was made by
the spare stage, eco/eco2.tcl, on the L12 database (the stage itself takes
about 7 seconds on 8 threads), and the GDS by ``make eco2-gds`` (about two
minutes). The sign-off command was version 1.6d throughout.

L13a to L13f and L13, the spare stage on L12
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
     - what it decided
   * - L13a
     - 15 groups of 36 spare cells and 12 tie cells (720 cells), each
       cluster at the median of a slice of its region's registers cut
       along one axis
     - the reach check (then 450 um to each register of the slice) failed
       in 10 of 15 clusters, up to 1,530 um: a region's registers lie on
       both sides of its SRAM stack
     - clusters at the k-medians of each region's registers, four in each
       receive region, and the reach taken to the nearest cluster of any
       region
   * - L13b
     - 17 groups (816 cells), k-medians, a keep-out of the SRAMs and the
       40 um pin band of their channels
     - every register within 784 um of a cluster (95% within 392 um);
       router 273 markers in its first pass and 0 at the end; 179 nets of
       L12 had their wires moved by the router. Sign-off's logic and
       timing groups passed on it (frozen with ports, pins, pin_order,
       outline, placement, netlist, clock_tree and logic kept, 383 nets
       rerouted; slack, corners, clocks, electrical, sdc all pass)
     - the frozen keep set; that the spares must not land under the start
       database's wires
   * - L13c
     - L13b with placement blockages over the start database's Metal1
       wires and vias near each cluster during legalization
     - 182 nets of L12 still moved, their changes mostly on Metal2 and
       Metal3
     - blockages over Metal2 too
   * - L13d
     - L13b with blockages over Metal1 and Metal2 wires and vias
     - 1 net of L12 moved, 3 router markers in the first pass and 0 at the
       end; cluster cells within 97 um of their centres
     - the layout that the review of the spare plan worked its cases on
       (findings P1 to P13)
   * - L13e
     - the revised plan: a remap region with three clusters, four buf_2
       and a tie-high cell in each group, whole channels kept free (20
       groups, 1,020 cells)
     - the stage failed: legalization spread cluster c2 up to 134 um from
       its centre, against the then limit of 120 um, where c2, r1 and s3
       share the free sites beside the remap controller
     - the spread limit of 150 um
   * - L13f
     - L13e with the limit of 150 um
     - passed; the review's case 1 on it: the 52-cell check mapped with a
       spare buffer on each long net missed by 0.655 ns (scenario D), and
       met by +0.105 ns only with the xor terms beside their registers
       (scenario G), all by placement estimates; no cluster stood in the
       gap of about 640 um between r2 and r3
     - a fourth remap cluster, r4, at the median place of the 1.1 ECO's
       cells
   * - L13
     - 21 groups: 819 spare cells and 252 tie cells, 1,071 cells and
       15,889 um2; DEF SHA-256 721ac231d157e339
     - every register within 790 um of a cluster (95% within 386 um),
       clusters within 134 um of their centres, 4 nets of L12 moved (on
       Metal2 and Metal3), 252 tie nets routed, router 0 markers; the
       review's case 1 meets with spare buffers by +0.839 to +1.525 ns
       (scenarios D, G, H, H2, placement estimates), case 4 adds 7 ps to a
       core_clk leaf and holds its chain hops by +0.181 and +0.095 ns, and
       the metal-only trial keeps every cell
     - release 1.2

The spare stage changed nothing upstream of L12: the routed DEF of L5
(SHA-256 beginning 5ec129de73bc651b) and of L12 (2846374e8b1b28ea) are those
of R20. Their GDS files differ from R20's in the dates of their headers
alone, which the GDS scripts no longer write (finding G2); the shapes are
the same.

The frozen check keeps ports, pins, pin order, outline, placement, netlist,
clock tree and logic. It cannot keep base_layers, since the spares are new
cells on Activ and GatPoly, nor any routing layer, since the tie nets use
Metal1 to Metal4 and the router moved the wires of 4 nets of L12 on Metal2
and Metal3 (build/eco2/reports/eco2_moved_wires.rpt). A trial that gave the
tie nets Metal2 and Metal3 alone for global routing still left tie wires on
Metal4 after detailed routing.

R23, whole sign-off of L13 with --record
----------------------------------------

``signoff run signoff/granite_xbar_eco2.toml -j 10 --record`` in the
working build, 45 minutes 38 seconds::

    SIGNOFF FAIL granite_xbar_eco2 (not signed off): 29 passed; failed:
      routing; not applicable: rebuilt, levels, faults, record

The routing group failed on the top-layer item alone (61 nets above
Metal5, the bond pads), whose 'tool:' row for this configuration was added
to signoff/pending after the run began. It wrote the 14 figures of
granite_xbar_eco2 into runs/signoff.csv. DRC gave 0 markers of 863 rules
(891 inside the kit's pad cells not counted), LVS compared 243,872
instances and 30,059 nets and 65 ports clean, and frozen counted 1,050 cells
added: the 21 spare tie-high cells, which join no net, are not among them.

R24, make signoff from a clean clone of commit 3c923b5
------------------------------------------------------

``make signoff`` with build/ empty, 72 minutes 51 seconds on 15 cores. All
three releases were built to GDS in 7 minutes 31 seconds, and the three
sign-off runs went side by side at 5 jobs each::

    sign-off: SIGNOFF OPEN granite_xbar (not signed off): 29 passed; open:
      routing; not applicable: frozen, rebuilt, levels, faults
    sign-off: SIGNOFF OPEN granite_xbar_eco1 (not signed off): 30 passed;
      open: routing; not applicable: rebuilt, levels, faults
    sign-off:         note: compared only with scan_en = 0, test_mode = 0

The third line is no verdict: the kernel stopped the 1.2 run for lack of
memory (47 GB) while the three runs' DRC and LVS steps ran together, after
24 of its checks had passed and routing had been found open on its
'tool:' row, and make signoff failed, as it must. Every
project script passed on all three layouts. Commit 1fc04e0 runs the 1.2
sign-off after the other two.

R26, a second build from a clean clone
--------------------------------------

``make gds eco1-gds eco2-gds`` from a clean clone of commit 3c923b5 with
build/ empty, beside R24, 7 minutes 31 seconds. Its routed DEF and filled
GDS of each release have the SHA-256 of R24's, and of the working build
from which R23 was run:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 begins
   * - build/flow/6_eco.def (L5)
     - 5ec129de73bc651b
   * - build/flow/7_final.gds (L5)
     - f9f2981c429e6db6
   * - build/eco1/eco1.def (L12)
     - 2846374e8b1b28ea
   * - build/eco1/eco1.gds (L12)
     - b57ba2c98f8f233f
   * - build/eco2/eco2.def (L13)
     - 721ac231d157e339
   * - build/eco2/eco2.gds (L13)
     - 137a70fc6947d1b8

R27, power at the slow and fast corners
---------------------------------------

Sign-off's power check on L13 of R26, under the project's settings, with
the corner given by the configuration's variable (``signoff run
signoff/granite_xbar_eco2.toml --only power -D power_corner=NAME``), each
in its own --out, about 2.5 minutes each:

.. list-table::
   :header-rows: 1

   * - corner
     - power (mW)
     - in the pads (mW)
     - clock trees (mW)
     - leakage (mW)
   * - slow_1p08V_125C
     - 84.05
     - 61.42
     - 6.34
     - 0.043
   * - typ_1p20V_25C (R23 and the release run)
     - 102.18
     - 74.70
     - 7.82
     - 0.009
   * - fast_1p32V_m40C
     - 123.34
     - 89.66
     - 9.57
     - 0.021

Earlier runs of the same check during the work on the spare stage gave the
same figures to 0.01 mW.

R25, make signoff from a clean clone of commit 1fc04e0
------------------------------------------------------

``make signoff`` with build/ empty, 90 minutes 38 seconds on 15 cores; the
1.0 and 1.1 runs side by side at 7 jobs each, then the 1.2 run at 12 jobs.
The routed DEF and filled GDS of every release have the SHA-256 of R24 and
R26 (table above)::

    sign-off: SIGNOFF OPEN granite_xbar (not signed off): 29 passed; open:
      routing; not applicable: frozen, rebuilt, levels, faults
    sign-off: SIGNOFF OPEN granite_xbar_eco1 (not signed off): 30 passed;
      open: routing; not applicable: rebuilt, levels, faults
    sign-off: SIGNOFF OPEN granite_xbar_eco2 (not signed off): 30 passed;
      open: routing; not applicable: rebuilt, levels, faults

Each configuration is open on its routing-layer 'tool:' row alone (61 bond
pads counted above Metal5). make signoff ends with an error, as it must
without SIGNOFF PASS. Every project script passed on L5, L12 and L13: clock
report, hold-buffer share, routed floorplan check, scan shift simulation,
reset check, upset runs and hand-off views; the upset runs of the routed
netlist on L12 and L13; and on L13 the spare case of the floorplan check,
the spare review cases, the metal-only trial and its failing case. The
1.2 figures: setup +0.098 ns (tx_data at slow), hold +0.054 ns (an SRAM pin
at fast), core_clk 2.698 ns and 0.514 ns of skew, rxa_clk, rxb_clk and
tx_clk 2.278, 2.291 and 2.483 ns, hold buffers 0.82%, IR drop 0.21% and
0.24%, DRC 0 of 863 rules, LVS clean (243,872 instances, 30,059 nets, 65
ports), 102.18 mW, coverage 99.57% and 98.51%, mutants 29 of 30 and 18 of
20, frozen pass with 1,050 cells added and 256 nets routed, 20,737 logic
cells as sign-off counts them (the spares aside).

R28, the release run of 1.2
---------------------------

``signoff run signoff/granite_xbar_eco2.toml --release -j 4`` on the result
of R25, beside R25's 1.2 run, 23 minutes 44 seconds::

    SIGNOFF FAIL granite_xbar_eco2 (not signed off): 30 passed; failed:
      routing; not applicable: rebuilt, levels, faults

The only failing bar is routing/top_layer, the 'tool:' row, which the
release bars do not excuse. DRC ran 591 rules at release, the kit's extra
rules being left out at this size; R25 ran all 863 with 0 markers.

R29, CI from a clean clone of the release commit
------------------------------------------------

``.ci/run`` from a clean clone of commit 44c73eb with an empty HOME, 4
minutes 38 seconds: 9 passed, 0 failed (bench, eco1-bench, eco2-config,
upsets, flow, equiv, early, reset-check, scan-sim). The part eco2-config
reads the 1.2 configuration in full and runs sign-off's lock and design
groups on it. An earlier run on commit 218bbb3 gave the same.
