Runs
====

One row per run that reached a stage. Slacks are at slow_1p08V_125C in func
with 5% OCV and 0.25 ns setup uncertainty unless a note says otherwise. Hold
is not judged before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - S1
     - synthesis, depths 8 to 16
     - +0.99 (ideal clocks, no wires)
     - 0
     - not judged
     - n/a
     - n/a
     - 0.43 (depth 8)
     - Trial synthesis and transmit FIFO depth
   * - P1
     - detailed placement
     - +0.845 (every path but tx_data); -8.316 on tx_data
     - 0; -166.3 on tx_data
     - not judged
     - n/a
     - n/a
     - 0.461, utilization 31.0%
     - First placement
   * - L1
     - detailed routing and GDS, commit fd5260c with clock nets renamed
     - -1.981 (rxa_sync_n, rxb_sync_n, irq, 8 tx_data bits)
     - -7.184
     - -0.518 at fast (tx_data)
     - none over the real capacity
     - 0 (router)
     - 0.544, utilization 32.9%
     - First whole sign-off run
   * - R2
     - whole sign-off of L1
     - -0.759 (tx_data)
     - n/a
     - -0.686 in shift and capture
     - n/a
     - 32 density markers
     - 0.544
     - First whole sign-off run
   * - L2
     - ECO on the routed database, commit 065049b
     - +0.06 (irq)
     - 0
     - -0.49 at fast (tx_data, 20 endpoints)
     - 6,360 tracks over the adjusted capacity at global routing, none
       over the real one
     - 0 (router)
     - 0.552, utilization 33.1%
     - Second whole sign-off run
   * - L3
     - ECO layout and filled GDS, commit e6612ca
     - +0.043 in the flow (irq)
     - 0
     - -0.493 at fast (tx_data, 20 endpoints)
     - none over the real capacity
     - 0 (router)
     - 0.543, utilization 32.9%
     - Second whole sign-off run
   * - R3
     - whole sign-off of L3, recorded in runs/signoff.csv
     - +0.145
     - n/a
     - -0.482 at fast (tx_data)
     - n/a
     - 0 (888 markers inside the kit's pad cells not counted)
     - 0.543
     - Second whole sign-off run
   * - R4
     - whole sign-off of L3, commit f54b68e: SIGNOFF OPEN
     - +0.145
     - n/a
     - -0.482 at fast (tx_data, listed)
     - n/a
     - 0
     - 0.543
     - Second whole sign-off run
   * - L4
     - new transmit output stage to ECO and GDS, commit 942dfcf
     - +0.125 at sign-off (tx_data)
     - 0
     - +0.068 (SRAM pins); tx_data +0.105 at fast
     - none over the real capacity
     - 0 (router)
     - 0.547
     - Transmit output stage
   * - R5
     - whole sign-off of L4 by make signoff from a clean clone of commit
       fe2f9d0 (46 minutes, 10 jobs)
     - +0.125
     - n/a
     - +0.068
     - n/a
     - 0
     - 0.547
     - Transmit output stage
   * - L5
     - transmit FIFO upset fixes to GDS, commit 3a753ed; sign-off groups
       with --record
     - +0.098 (tx_data)
     - 0
     - +0.054 (SRAM pins)
     - none over the real capacity
     - 0 (router)
     - 0.547
     - Transmit output stage
   * - R6
     - make signoff from a clean clone of commit c1a340f: SIGNOFF FAIL
       (gatesim, test=registers on the final netlist)
     - +0.098
     - n/a
     - +0.054
     - n/a
     - 0 (888 markers inside the pad cells not counted)
     - 0.547
     - Release run
   * - R7
     - make signoff from a clean clone of commit 750c4ea: SIGNOFF OPEN
       (routing, a 'tool:' row), every project script passes
     - +0.098
     - n/a
     - +0.054
     - n/a
     - 0 (888 markers inside the pad cells not counted)
     - 0.547
     - Release run
   * - R8
     - signoff run --release on the result of R7: SIGNOFF FAIL (routing,
       the 'tool:' row, which the release bars do not excuse)
     - +0.098
     - n/a
     - +0.054
     - n/a
     - 0 (extra rules left out at release)
     - 0.547
     - Release run
   * - L6
     - first ECO of release 1.1 on L5, to GDS
     - see R9
     - n/a
     - see R9
     - none over the real capacity
     - 0 (router)
     - 0.548
     - Transmit map ECO
   * - R9
     - sign-off's logic, timing and layout groups on L6: SIGNOFF FAIL (new
       cells named as their nets, fanout of the fault mask)
     - +0.098 (tx_data)
     - n/a
     - +0.054 at fast (SRAM pins)
     - n/a
     - n/a
     - 0.548
     - Transmit map ECO
   * - L7
     - ECO of release 1.1 on L5, commit 3bdb101, to GDS
     - +0.068 (flow); new logic +0.97
     - 0
     - +0.069 at fast (flow); new logic +0.50
     - one edge over by one track, with free tracks
     - 0 (router)
     - 0.548
     - Transmit map ECO
   * - R10
     - the same groups on L7: every check passes but frozen (an exception
       that matched no change) and routing (the 'tool:' row)
     - +0.098 (tx_data)
     - n/a
     - +0.054
     - n/a
     - n/a
     - 0.548
     - Transmit map ECO
   * - R11
     - whole sign-off of the ECO configuration with --record, commit
       f33559d: figures recorded; DRC and LVS not run, because the GDS was
       being written again
     - +0.098
     - n/a
     - +0.054
     - n/a
     - not run
     - 0.548
     - Transmit map ECO
   * - L8
     - ECO of commit 427ff35, which also times the new logic: the same
       cells in the same places as L7, some of the new nets wired
       differently
     - +0.068 (flow); new logic +0.57 on placement estimates
     - 0
     - +0.069 at fast (flow); new logic +0.40
     - one edge over by one track, with free tracks
     - 0 (router)
     - 0.548
     - Transmit map ECO
   * - R12
     - make signoff from a clean clone of commit 18c2f56: both releases
       rebuilt to GDS and signed off side by side, SIGNOFF OPEN in each
       (the routing 'tool:' row alone); every project script passes on L5
       and L8
     - +0.098 (tx_data, both layouts)
     - 0
     - +0.054 at fast (SRAM pins)
     - n/a
     - 0 (DRC deck)
     - 0.548 (L8)
     - Release 1.1
   * - R13
     - signoff run --release of the 1.1 configuration on the result of
       R12: SIGNOFF FAIL on the routing-layer item alone (its
       'tool:' row), every other release bar passes
     - +0.098
     - 0
     - +0.054
     - n/a
     - 0 (591 rules; the kit's extra rules left out at this size)
     - 0.548
     - Release 1.1
   * - R14
     - sign-off's routing group alone on the R12 layouts of both
       configurations, version 1.6d: the routing-layer item open again
       (its 'tool:' row), every other routing item passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.1 review fixes
   * - L9
     - ECO of release 1.1 with the failures held over a receive map reload
       and the restart flag checks (74 gates), to GDS
     - +0.098 (sign-off); new logic +0.85 (flow)
     - 0
     - +0.054 (sign-off)
     - not kept (its log was written over by L10)
     - 0 (router)
     - 0.548
     - Release 1.1 review fixes
   * - R15
     - sign-off's groups that need no bench on L9: every one passes but
       goals (the lane-rate goal needs the bench)
     - +0.098
     - 0
     - +0.054
     - n/a
     - n/a
     - 0.548
     - Release 1.1 review fixes
   * - L10
     - ECO of commit 01d3768, L9 and a code group sync hold (100 gates),
       to GDS; the hold was dropped after its review
     - +0.098 (sign-off); new logic +0.57 (placement estimates)
     - 0
     - +0.054 (sign-off)
     - not kept (its log was written over by L11)
     - 0 (router)
     - 0.548
     - Release 1.1 review fixes
   * - R16
     - the same groups on L10: every one passes but goals
     - +0.098
     - 0
     - +0.054
     - n/a
     - n/a
     - 0.548
     - Release 1.1 review fixes
   * - L11
     - ECO of commit d315439, L9's change again, to GDS
     - +0.098 (sign-off); new logic +0.85 (flow)
     - 0
     - +0.054 (sign-off)
     - four edges over by up to one track, with free tracks
     - 0 (router)
     - 0.548
     - Release 1.1 review fixes
   * - R17
     - the same groups on L11: every one passes but goals; make
       upset-netlist passes four runs
     - +0.098
     - 0
     - +0.054
     - n/a
     - n/a
     - 0.548
     - Release 1.1 review fixes
   * - L12
     - ECO of commit d786e3d, L11 and the map and request copies (nine
       flops), to GDS
     - +0.098 (sign-off); flow's slack unchanged
     - 0
     - +0.054 (sign-off)
     - 13 edges over by one track each, with free tracks
     - 0 (router)
     - 0.548
     - Release 1.1 review fixes
   * - R18
     - sign-off's groups that need no bench on the first L12: electrical
       fails (two reset buffers at fanout 9); also the name of a whole run
       of commit d315439, stopped before its verdict
     - +0.098
     - 0
     - +0.054
     - n/a
     - n/a
     - 0.548
     - Release 1.1 review fixes
   * - R19
     - the same groups on L12 with reset and scan enable nets that have
       room: every one passes but goals; the project's scripts and seven
       upset runs on its netlist pass
     - +0.098
     - 0
     - +0.054
     - n/a
     - n/a
     - 0.548
     - Release 1.1 review fixes
   * - R20
     - make signoff from a clean clone of commit ea91cca: both releases
       rebuilt to GDS and signed off side by side, SIGNOFF OPEN in each
       (the routing 'tool:' row alone); every project script passes on L5
       and L12
     - +0.098 (tx_data, both layouts)
     - 0
     - +0.054 at fast (SRAM pins)
     - n/a
     - 0 (DRC deck, 863 rules)
     - 0.549 (L12)
     - Release 1.1 review fixes
   * - R21
     - signoff run --release of the 1.1 configuration on the result of
       R20: SIGNOFF FAIL on the routing-layer item alone (its 'tool:'
       row), every other release bar passes
     - +0.098
     - 0
     - +0.054
     - n/a
     - 0 (591 rules; the kit's extra rules left out at this size)
     - 0.549
     - Release 1.1 review fixes
   * - R22
     - mutant draws, seeds 2, 3 and 4, of the sources of commit ea91cca:
       29 of 30, 25 of 30 (under the bar) and 26 of 30
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.1 review fixes
   * - L13a
     - first spare stage on L12, 15 groups: the reach check failed in 10
       of 15 clusters
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.2
   * - L13b
     - 17 groups at k-medians: 179 nets of L12 moved by the router;
       sign-off's logic and timing groups pass on it
     - +0.098
     - 0
     - +0.054
     - n/a
     - 0 (router)
     - 0.561
     - Release 1.2
   * - L13c
     - L13b with Metal1 wires kept free of spares: 182 nets still moved
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - 0.561
     - Release 1.2
   * - L13d
     - Metal1 and Metal2 wires kept free: 1 net moved; the layout of the
       spare plan's review
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - 0.561
     - Release 1.2
   * - L13e
     - revised plan, 20 groups: the stage failed on a cluster spread of
       134 um
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.2
   * - L13f
     - 20 groups: the largest review case missed by 0.655 ns (placement
       estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - 0.564
     - Release 1.2
   * - L13
     - 21 groups, 1,071 spare and tie cells: the layout of release 1.2
     - +0.098
     - 0
     - +0.054
     - n/a
     - 0 (router)
     - 0.565
     - Release 1.2
   * - R23
     - whole sign-off of L13 with --record: SIGNOFF FAIL on routing alone,
       since the 1.2 'tool:' row was added after the run began; 14 figures
       recorded
     - +0.098
     - 0
     - +0.054
     - n/a
     - 0 (DRC deck, 863 rules)
     - 0.565
     - Release 1.2
   * - R24
     - make signoff from a clean clone of commit 3c923b5: 1.0 and 1.1
       SIGNOFF OPEN (routing 'tool:' row alone); the 1.2 run, beside them,
       was stopped by the kernel for lack of memory before its verdict, so
       make signoff failed; every project script passes on L5, L12 and L13
     - +0.098 (tx_data, every layout)
     - 0
     - +0.054 at fast (SRAM pins)
     - n/a
     - 0 on L5 and L12 (863 rules); L13 not reached
     - 0.565 (L13)
     - Release 1.2
   * - R26
     - make gds eco1-gds eco2-gds from a clean clone of commit 3c923b5:
       every routed DEF and filled GDS equal to R24's by SHA-256
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.565 (L13)
     - Release 1.2
   * - R27
     - sign-off's power check on L13 at the slow and fast corners: 84.05
       and 123.34 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.565
     - Release 1.2
   * - R25
     - make signoff from a clean clone of commit 1fc04e0: SIGNOFF OPEN in
       all three configurations (the routing 'tool:' row alone); every
       project script passes on L5, L12 and L13
     - +0.098 (tx_data, every layout)
     - 0
     - +0.054 at fast (SRAM pins)
     - n/a
     - 0 (DRC deck, 863 rules)
     - 0.565 (L13)
     - Release 1.2
   * - R28
     - signoff run --release of the 1.2 configuration on the result of
       R25: SIGNOFF FAIL on the routing-layer item alone
     - +0.098
     - 0
     - +0.054
     - n/a
     - 0 (591 rules at release)
     - 0.565
     - Release 1.2
   * - R29
     - CI from a clean clone of commit 44c73eb, empty HOME: 9 passed, 0
       failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.2
   * - L14a
     - the first form of the N4 fix on L13: 4 spares, 16 nets; equiv, rtl
       and frozen pass
     - +0.068 (stage's extraction)
     - 0
     - +0.069 at fast
     - n/a
     - 0 (router)
     - 0.565
     - Release 1.3
   * - L14
     - the fix of N4 with independent cones: 8 spares, 30 nets, one
       antenna jumper: the layout of release 1.3
     - +0.098
     - 0
     - +0.054
     - n/a
     - 0 (router)
     - 0.565
     - Release 1.3
   * - R30
     - whole sign-off of L14 in the working tree: 29 passed, routing and
       record failed (no recorded row yet)
     - +0.098
     - 0
     - +0.054
     - n/a
     - 0 (DRC deck, 863 rules)
     - 0.565
     - Release 1.3
   * - R31
     - clean build of all four layouts from commit ef0e2c3: every DEF and
       GDS hash repeated
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.3
   * - R32
     - make signoff from a clean clone of commit 99b29bf: all four SIGNOFF
       OPEN on routing alone; 1.3 upset runs fail on the listed miss Q8
     - +0.098
     - 0
     - +0.054
     - n/a
     - 0 (DRC deck, 863 rules)
     - 0.565 (L14)
     - Release 1.3
   * - R33
     - mutant draws of the 1.3 bench, default and seeds 3, 4 and 5: all
       above their bars
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.3
   * - R34
     - the 1.3 figures recorded with --record: 14 figures
     - +0.098
     - 0
     - +0.054
     - n/a
     - n/a
     - 0.565
     - Release 1.3
   * - R35
     - signoff run --release of the 1.3 configuration on the result of
       R32: SIGNOFF FAIL on the routing-layer item alone
     - +0.098
     - 0
     - +0.054
     - n/a
     - 0 (591 rules at release)
     - 0.565
     - Release 1.3
   * - R36
     - CI from a clean clone of commit e8f788d, empty HOME: 10 passed, 0
       failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.3
   * - L15a
     - the first mapping of the strobe vote on L14 (mux2 form): 7 spares,
       22 nets; frozen and equiv pass
     - +0.068 (stage's extraction)
     - 0
     - +0.069 at fast
     - n/a
     - 0 (router)
     - 0.565
     - Release 1.4
   * - L15
     - the strobe vote in and-or form: 9 spares, 27 nets, one antenna
       jumper: the layout of release 1.4
     - +0.098
     - 0
     - +0.054
     - n/a
     - 0 (router)
     - 0.565
     - Release 1.4
   * - R37
     - clean build of L5 to L14 and rebuild of the 1.2 and 1.3 stages on
       their edited scripts: every DEF and GDS hash repeated
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.4
   * - R38
     - whole sign-off of L15 in the working tree: 29 passed, routing and
       record failed (no recorded row yet)
     - +0.098
     - 0
     - +0.054
     - n/a
     - 0 (DRC deck, 863 rules)
     - 0.565
     - Release 1.4
   * - R39
     - make survivors: seven proofs and their bad patches, unread bits
       and pin traces pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.4
   * - R40
     - signoff run --record on L15: 14 figures recorded
     - +0.098
     - 0
     - +0.054
     - n/a
     - n/a
     - 0.565
     - Release 1.4
   * - R41
     - mutant draws of the 1.4 bench, seeds 3, 4 and 5: 26, 30 and 29 of
       30 after the seed-3 survivor's test
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.4
   * - R42
     - make signoff from a clean clone of commit d3879dd: all five
       SIGNOFF OPEN on routing alone, all 55 script parts pass, every
       hash repeated
     - +0.098
     - 0
     - +0.054
     - n/a
     - 0 (DRC deck, 863 rules)
     - 0.565 (L15)
     - Release 1.4
   * - R43
     - signoff run --release of the 1.4 configuration on the result of
       R42: SIGNOFF FAIL on the routing-layer item alone
     - +0.098
     - 0
     - +0.054
     - n/a
     - 0 (591 rules at release)
     - 0.565
     - Release 1.4
   * - R44
     - CI from a clean clone of commit 3a5bd3e, empty HOME: 11 passed, 0
       failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.4
   * - R45
     - whole sign-off of L16a (1.4 function, spares in the base flow), stopped during DRC: hold at fast -0.091 ns
     - +0.061 (flow)
     - 0
     - -0.091
     - n/a
     - not run
     - n/a
     - Release 2.0
   * - R46
     - sign-off slack and electrical on L16b (first 2.0 RTL)
     - +0.063
     - 0
     - +0.059
     - n/a
     - n/a
     - n/a
     - Release 2.0
   * - R47
     - sign-off slack and electrical on L16c (reset split and lag, corner extraction in the ECO stage); make tx-window-chains
     - +0.140
     - 0
     - +0.050
     - n/a
     - n/a
     - n/a
     - Release 2.0
   * - R48
     - sign-off slack and electrical on L16 (configuration copies, SYSREF tolerance)
     - +0.103
     - 0
     - +0.028
     - n/a
     - n/a
     - 0.619
     - Release 2.0
   * - R49
     - make signoff in the working tree on L16: gatesim failed on test=registers after its scan shift, record on the 1.0 figures, the reset pulse at slow on one pin
     - +0.103
     - 0
     - +0.028
     - n/a
     - 0 (863 rules)
     - 0.619
     - Release 2.0
   * - R50
     - sign-off bench and gatesim on L16 with the pin checks stopped at the scan shift: 19 of 19 and 24 of 24
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 2.0
   * - R51
     - trial of a reset gate after each output xor (not taken): reset pulse 0, setup +0.005 ns at the transmit pins
     - +0.005
     - 0
     - +0.057
     - n/a
     - n/a
     - n/a
     - Release 2.0
   * - R52 to R55
     - mutant draws of the 2.0 bench, seeds 3, 4, 5 and 11: 22, 27, 27 and 24 of 30; 19, 17, 20 and 18 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 2.0
   * - R56
     - make signoff from a clean clone of commit e169c93, stopped in DRC once its routed DEF and GDS matched R49's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.619
     - Release 2.0
   * - R57
     - signoff run --record on L16: 14 figures recorded
     - +0.103
     - 0
     - +0.028
     - n/a
     - n/a
     - 0.619
     - Release 2.0
   * - R58
     - make signoff from a clean clone of commit 308f795: SIGNOFF OPEN on routing alone, all 24 script parts pass, hashes of R49 and R56 repeated
     - +0.103
     - 0
     - +0.028
     - n/a
     - 0 (863 rules)
     - 0.619
     - Release 2.0
   * - R59, R60
     - sign-off power at slow and fast on L16: 85.03 and 124.87 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 2.0
   * - R61
     - signoff run --release on the result of R58
     - +0.103
     - 0
     - +0.028
     - n/a
     - 0 (591 rules at release)
     - 0.619
     - Release 2.0
   * - R62
     - CI from a clean clone of commit a68377f: 6 passed, equiv failed on the spare flops' tied scan enables
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 2.0
   * - R63
     - CI from a clean clone of commit cdd2ea8, empty HOME: 7 passed, 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 2.0
   * - R64
     - L16 built again from commit e65f889; clock report, reset pulse, transmit window and metal-only trial before and after the scaled extraction
     - +0.103
     - 0
     - +0.028
     - n/a
     - n/a
     - 0.619
     - Release 2.1
   * - L17a
     - the 2.1 RTL on the 2.0 flow, to GDS: a reset chain of 73 buffers after the ECO stage
     - -0.808 (flow)
     - -4.405
     - +0.055 (flow)
     - n/a
     - 0
     - n/a
     - Release 2.1
   * - R65
     - sign-off slack and electrical on L17b (repair buffers join the region of their loads in every stage): slew failed on one net
     - +0.066
     - 0
     - +0.063
     - n/a
     - n/a
     - 0.628
     - Release 2.1
   * - R66
     - sign-off slack and electrical on L17 (the ECO stage leaves its buffers in place)
     - +0.066
     - 0
     - +0.063
     - n/a
     - 0 (router)
     - 0.628
     - Release 2.1
   * - R67
     - signoff run --record on L17: 14 figures recorded
     - +0.066
     - 0
     - +0.063
     - n/a
     - n/a
     - 0.628
     - Release 2.1
   * - R68
     - make signoff from a clean clone of commit 9b8b03b: SIGNOFF OPEN on routing alone, all 25 script parts pass, hashes of the working-tree build repeated
     - +0.066
     - 0
     - +0.063
     - n/a
     - 0 (863 rules)
     - 0.628
     - Release 2.1
   * - R69 to R72
     - mutant draws of seeds 3, 4, 5 and 11 on the 2.1 sources: 22, 28, 27 and 25 of 30; 18, 17, 20 and 19 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 2.1
   * - R73
     - make signoff from a clean clone of commit 1d4ed1e: SIGNOFF OPEN on routing alone, all 25 script parts pass, hashes of R66 and R68 repeated
     - +0.066
     - 0
     - +0.063
     - n/a
     - 0 (863 rules)
     - 0.628
     - Release 2.1
   * - R74
     - signoff run --release on the result of R73: SIGNOFF FAIL on routing alone
     - +0.066
     - 0
     - +0.063
     - n/a
     - 0 (591 rules at release)
     - 0.628
     - Release 2.1
   * - R75
     - CI from a clean clone of commit 1d4ed1e, empty HOME: 7 passed, 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 2.1
   * - R76
     - CI of the 2.1 submission (commit fa34cdc): bench part failed, mutants 25 of 30, the proof of mutant 22 undecided
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 2.1
   * - R77
     - mutants with patience 6 in a clean clone of fa34cdc: proof limits unchanged, 26 of 30; configuration kept at 3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 2.1
   * - R78
     - mutants with the misplaced /A/ case of test=monitor: 26 of 30 with mutant 22 undecided, survivor 21 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 2.1
   * - R79
     - mutants with the K copies case of test=test_mode_pins as well: 28 of 30, 17 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 2.1
   * - R80
     - bench and gate simulation of L17's netlists with the bench of commit 531ea3b: 19 of 19, 24 of 24
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 2.1
   * - R81
     - make signoff from a clean clone of commit 531ea3b: SIGNOFF OPEN on routing alone, all 25 script parts pass, hashes of R66 repeated
     - +0.066
     - 0
     - +0.063
     - n/a
     - 0 (863 rules)
     - 0.628
     - Release 2.1
   * - R82
     - CI from a clean clone of commit 531ea3b, empty HOME: 7 passed, 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 2.1
   * - R83
     - make signoff from a clean clone of commit ae44b55: SIGNOFF OPEN on routing alone, all 25 script parts pass, hashes of R66 repeated
     - +0.066
     - 0
     - +0.063
     - n/a
     - 0 (863 rules)
     - 0.628
     - Release 2.1
   * - R84 to R87
     - draws of seeds 3, 4, 5 and 11 on commit 531ea3b: seed 5 control 102 a new survivor
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 2.1
   * - R88 to R91
     - draws of seeds 3, 4, 5 and 11 on commit ae44b55: 22, 28, 27, 25 of 30; 18, 17, 20, 19 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 2.1
   * - R92
     - CI from a clean clone of commit ae44b55 beside the locked limits, empty HOME: 7 passed, 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 2.1
   * - R93
     - signoff run --release on the result of R83: SIGNOFF FAIL on routing alone
     - +0.066
     - 0
     - +0.063
     - n/a
     - 0 (591 rules at release)
     - 0.628
     - Release 2.1

runs/signoff.csv is written by ``signoff run --record`` and holds the
figures of the last recorded run.
