Release 2.1
===========

Release 2.1 mends faults of release 2.0 in the RTL and the flow, and is
laid out once more from rtl/ by the base flow (layout L17). Each layout was
made by ``make gds`` on 8 threads, about 4 minutes from synthesis to the
filled GDS. The sign-off command was version 1.6d throughout.

Runs of the faults of release 2.0
---------------------------------

Each of the eight upset runs written for the faults of release 2.0 failed
on the 2.0 RTL (a worktree of commit e65f889) before the RTL was changed,
first with the line below, and passes on the 2.1 RTL. mk/ci.mk keeps the
lines, and make faults-2-0-case checks them on the 2.0 RTL restored from
tests/cases/rtl_2_0.patch.

.. list-table::
   :header-rows: 1

   * - run
     - first failing line on 2.0
   * - release_new_ilas
     - ERROR 85226000: link A was released with 1 stored word of the ILAS
       of lane A0, not two
   * - lane_lost_before_release
     - ERROR 28616000: not-in-table code 1 character ahead of the /R/ of
       lane A0: link A did not carry data again within 16.0 us
   * - rx_clock_stop
     - ERROR 11629000: SYNC~ of link A rose while rxa_clk was stopped
   * - dead_lane_failover
     - ERROR 21699000: B1 dies with a misplaced /A/: lane B1 was not moved
       to the spare
   * - tx_filler_after_align
     - ERROR 6929000: output lane T1: /F/ at frame 21 right after an
       alignment character
   * - map_change_no_upset
     - ERROR 405109000: MAP_B 8 to 1 set IRQ_STATUS[5], with B1 left out of
       the release before
   * - tx_clock_late_start
     - ERROR 17096000: tx_clk started 10 us after rst_n at power-up: irq is
       1 with IRQ_ENABLE 80
   * - release_cut_by_sysref
     - the release latency assertion at rtl/core_top.sv line 821 (the bench
       itself passes)

With the /F/ rule of JESD204B in the converter model and the payload
receiver, every earlier run (12 of sign-off's bench, 23 upset runs) also
fails on 2.0, at its first filler, and passes on 2.1.

Scaled extraction in the project's timing scripts (R64)
-------------------------------------------------------

make clock-report, tx-reset-pulse, tx-window (with tx-window-chains) and
the metal-only trial read the ECO stage's unscaled SPEF at both corners,
while sign-off and the hand-off time slow with capacitance x1.12 and fast
with x0.88. Each now reads the stage's scaled copies 6_eco_slow.spef and
6_eco_fast.spef and fails where a copy is missing. Before and after, on L16
rebuilt from commit e65f889 in a scratch worktree:

.. list-table::
   :header-rows: 1

   * - figure
     - unscaled (2.0 scripts)
     - scaled
   * - core_clk insertion, skew at slow
     - 2.577, 0.339 ns
     - 2.684, 0.366 ns
   * - tx_clk insertion at slow
     - 2.455 ns
     - 2.524 ns
   * - reset pulse at slow, worst pin
     - 1.017 ns (tx_data[13])
     - 1.049 ns (tx_data[13]); four pins over 1.00 ns
   * - reset pulse at fast, worst pin
     - 0.369 ns
     - 0.357 ns
   * - transmit window, slow setup
     - +0.086 ns, -0.076 ns same-transition
     - +0.060 ns, -0.108 ns same-transition
   * - transmit window, fast hold
     - +0.069 ns
     - +0.072 ns

The failing cases (tx-window-case, tx-reset-pulse-case,
metal-only-trial-case) still fail as they must. Every clock stays within
its limits.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - sources
     - result
     - what it decided
   * - L17a
     - the 2.1 RTL (commit d12ce71) on the flow of release 2.0
     - flow's slack after the ECO stage -0.808 ns setup (TNS -4.405 ns) at
       slow, +0.055 ns hold at fast; +0.033 ns setup after global route
     - repair buffers of nets into a region join it (2c19171)
   * - L17b
     - with the buffers of every stage joining the region of their loads
     - sign-off slack +0.066 and +0.063 ns; electrical failed on one slew
       (R65)
     - the ECO stage leaves its buffers where repair put them
   * - L17
     - commit 2c19171
     - sign-off slack +0.066 and +0.063 ns, electrical passes (R66); reset
       pulse 0.935 ns at slow
     - the layout of release 2.1

L17a: a reset chain of 73 buffers
---------------------------------

The worst path of L17a after the ECO stage was a recovery check at the
falling edge of rxa_clk::

  Startpoint: u_rst_rxa.second$_DFF_PN0_ (rxa_clk)
  Endpoint: u_rx_a2.u_capture.fall_bits[1]$_DFF_PN0_ (recovery check against rxa_clk')
                                    11.797   data arrival time
                                    10.989   data required time
                                    -0.808   slack (VIOLATED)

The reset ran through 73 buffers, against 15 on L16. Traced in the DEF,
the chain left u_rst_rxa, crossed to the west edge and then bounced between
two spots about 550 um apart, near y = 1,110 um and y = 2,210 um, while the
capture flops stand in channel_a2 (y = 1,843 to 1,969 um). After the clock
trees the chain already had 27 buffers, after global route 43, and the ECO
stage added the rest. Repair sets new buffers down outside every region
(every stage's log read "0 cells joined the region they stand in"), and the
SRAMs above and below channel_a2 leave the nearest free rows 300 um away,
so each buffer on a net into that channel stood far from its loads and the
next repair split the long wires again. The RTL change only moved the
placement enough to make the chain longer.

The flow now moves a repair buffer whose loads all lie in one region into
that region, at its loads (flow/checks.tcl, join_new_cells), working back
along chains. At placement 546 and 65 buffers joined, at the clock trees 315
and 111, at global route 43. On L17 the chain has 16 buffers and the reset
reaches the flop at 3.30 ns at slow, against 11.80 ns on L17a and 3.46 ns
on L16.

R65, L17b: a slew miss from a moved buffer
------------------------------------------

``signoff run --only slack,electrical`` on L17b::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew12789/A 2.732 ns (at most 2.507), _37233_/Y 2.731 ns (at most 2.507)

load_slew12789 was added by the ECO stage to drive a long wire from a weak
sg13g2_a221oi_1 (_37233_), and the region join moved it 340 um away into
channel_b2, to its load. The ECO stage runs no repair after that move, so
the stage now leaves its own buffers where repair put them.

R66, L17
--------

``signoff run --only slack,electrical`` on L17: both pass, setup +0.066 ns
and hold +0.063 ns. On the working-tree build the reset pulse check passes
at both corners with the scaled extraction (worst tx_data[7], 0.935 ns at
slow; tx_data[19], 0.333 ns at fast), so T3 is met on this layout and is no
longer a listed miss; the transmit window reads +0.018 ns at slow with
sign-off's credit and -0.127 ns with same-transition credit (tx_data[13]),
and +0.087 ns hold at fast.

R67, the 2.1 figures recorded
-----------------------------

``signoff run signoff/granite_xbar.toml --record --only
bench,size,slack,power,exceptions,constrained,routing,placement`` on L17,
3 minutes: 14 figures written to runs/signoff.csv (setup +0.065797 ns, hold
+0.063209 ns, 104.555 mW, cell area 628,343 um2, 25,592 cells from
synthesis, wire length 2.58945 m). The wire length is 5% over that of L16,
so the record check would have failed on the figures of 2.0.

R68, make signoff from a clean clone
------------------------------------

``make signoff`` in a clean clone of commit 9b8b03b with build/ empty, on
15 cores, 58 minutes. A first start, of commit dd5c590, was stopped during
placement, since its sign-off would have failed the record check on the
figures of release 2.0 (R67 followed). The clone stands beside the locked
limits, so the lock check ran and passed::

  SIGNOFF OPEN granite_xbar (not signed off): 29 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults

All 25 parts of the project's scripts passed, faults-2-0-case among them
(each of the eight runs of 2.1 failing on the 2.0 RTL with its recorded
line) and tx-reset-pulse with no listed miss. The routed DEF and filled GDS
have the SHA-256 of the working-tree build of R66 (1e2f315c603f72a1 and
6f891f8b35a13d02). DRC ran 863 rules with 0 markers; LVS compared 245,766
instances and 34,236 nets; equiv and rtl proved 5,390 of 5,390 registers,
25 outputs and 1,872 macro inputs; coverage 99.26% of lines and 98.42% of
branches; IR drop 0.23% on VDD and 0.26% on VSS; 104.55 mW at typical. The
default draw gave 26 of 30 and 17 of 20. The transmit window on sign-off's
extraction::

  tx window slow setup worst: +0.068 ns with sign-off credit, -0.076 ns with same-transition credit (tx_data[13])
  tx window fast hold worst: +0.101 ns with sign-off credit, +0.101 ns with same-transition credit (tx_data[12])

R69 to R72, mutant draws of the 2.1 bench
-----------------------------------------

``signoff run signoff/granite_xbar.toml --only mutants --seed N -j 4`` on
the sources of commit 9b8b03b, each with its own --out, 3 to 5 minutes a
draw.

.. list-table::
   :header-rows: 1

   * - run
     - draw
     - all (bar 85%)
     - control (bar 70%)
   * - R69
     - seed 3
     - 22 of 30, under the bar
     - 18 of 20
   * - R70
     - seed 4
     - 28 of 30
     - 17 of 20
   * - R71
     - seed 5
     - 27 of 30
     - 20 of 20
   * - R72
     - seed 11
     - 25 of 30, under the bar
     - 19 of 20

Three survivors of these draws and R68's are new: default 21 (the K28_3
constant of is_multiframe_end in u_rx_b0), default control 103 (the CGS
time-out's boundary count held) and seed 3 control 94 (the ILAS-start
branch of stored_char taken in the search). The first needed a new case, a
misplaced /A/ on every lane of the active maps at the end of
lane_lost_before_release (commit 56aa0a5); the other two fail existing
runs, the third through the release latency assertion. make
survivor-upset-kills runs all 22 pairs, and make survivors passes (7
minutes). The rest are mutants of the 2.0 draws, some under new numbers,
with their earlier test, proof or reason (Granite-XBAR design review,
section Bench of release 2.1).

R73, make signoff from a clean clone of the release's build inputs
------------------------------------------------------------------

``make signoff`` in a clean clone of commit 1d4ed1e with build/ empty, on
15 cores, 53 minutes, the release run of R74 starting beside it during
DRC::

  SIGNOFF OPEN granite_xbar (not signed off): 29 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults

All 25 parts of the project's scripts passed. The routed DEF and filled GDS
have the SHA-256 of R66 and R68, and every figure of R68 repeats: slack
+0.066 and +0.063 ns, DRC 0 markers of 863 rules, LVS 245,766 instances and
34,236 nets, 5,390 registers proved equal, coverage 99.26% and 98.42%, IR
drop 0.23% and 0.26%, the default draw 26 of 30 and 17 of 20, the transmit
window +0.068 ns (sign-off's credit) and -0.076 ns (same-transition) at
slow and +0.101 ns hold at fast on sign-off's extraction.

R74, the release run of 2.1
---------------------------

``signoff run signoff/granite_xbar.toml --release -j 7`` on the result of
R73, in its clone, with its own --out, 21 minutes::

  SIGNOFF FAIL granite_xbar (not signed off): 29 passed; failed:
    routing; not applicable: frozen, rebuilt, levels, faults

The only failing bar is the routing-layer item, the 'tool:' row, which a
release run counts as failed. DRC at release ran 591 rules with 0 markers
(the kit's extra rules are left out above 10,000 cells); LVS, the default
draw (26 of 30, 17 of 20) and the record check passed.

R75, CI from a clean clone
--------------------------

``.ci/run`` with an empty HOME in a clean clone of commit 1d4ed1e, 8
minutes 28 seconds::

  bench        pass    259 s
  upsets       pass    162 s
  flow         pass     34 s
  equiv        pass      7 s
  early        pass     39 s
  reset-check  pass      1 s
  scan-sim     pass      4 s
  7 passed, 0 failed

R76, CI of the 2.1 submission
-----------------------------

The project's CI on the submission of commit fa34cdc (build inputs of
1d4ed1e), with the locked limits in place, 7 minutes 23 seconds::

  bench        FAIL    237 s
  upsets       pass    139 s
  flow         pass     22 s
  equiv        pass      5 s
  early        pass     31 s
  reset-check  pass      1 s
  scan-sim     pass      4 s
  6 passed, 1 failed

  FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others
        proved equivalent)

The survivors were R68's (3, 10, 21, 27; control 92, 97, 103) and mutant
22, read_gray_previous of tx_fifo_ctrl never reset, which R68 had proved
equivalent. Its proof took 14.9 s and 15.2 s of CPU in R68 (two forms of
the design's model), against a limit of 17 s that the command sets; here it
did not end, and an undecided proof counts as a survivor. R75, in a clone
without the locked limits, had not proved it either: its second form ran
out of time there, and the mutant was set aside as changing only a RAM's
idle pins, which this run did not decide. Mutant 24 (restart_seen of
u_rx_a0's monitor never reset) proves in 11 to 12 s and is the next
nearest the limit.

R77, mutants with a higher patience
-----------------------------------

``signoff run --only lock,design,bench,mutants,coverage -j 8`` in a clean
clone of fa34cdc with ``patience = 6`` in place of 3, 4 minutes: the proofs
kept their CPU limits of 17 and 20 s, so patience does not reach them, and
mutant 22 was set aside again (26 of 30). The configuration was left at 3.

R78 and R79, sign-off's runs against survivors 21 and 10
--------------------------------------------------------

The default draw held 26 of 30 only while mutant 22 was proved or set
aside, so two of its survivors that a bench run can reach got cases in
sign-off's own runs (commit 531ea3b). Same command as R77, patience 3:

- R78, with the misplaced /A/ case in test=monitor: 26 of 30 and 17 of 20,
  survivors 3, 10, 22 (its proof undecided again) and 27. Survivor 21 is
  caught by test=monitor.
- R79, with the K copies case in test=test_mode_pins as well: 28 of 30 and
  17 of 20, survivors 3 and 27; 10 and 21 caught, 22 and 24 proved
  equivalent.

With the mutant patches, sign-off's bench fails test=failover on the 2.0
form of survivor 10 ("ERROR 245546000: register 0f reads 20, expected 00
under mask 20"), test=test_mode_pins on the form that sign-off draws
("ERROR 21741000: register 0f reads a0, expected 00 under mask 20") and
test=monitor on survivor 21 ("ERROR 273296000: misplaced /A/ on lane B0:
SYNC~ of link B did not fall"). make survivor-upset-kills, limited to the
two new pairs, passed.

R80, the new runs on L17's netlists
-----------------------------------

``signoff run --only design,bench,gatesim -j 8`` in the clone of R73 (L17)
with the bench of commit 531ea3b: bench 19 of 19, gatesim 24 of 24 (every
run on the synthesized and the routed netlist from three random starts and
all ones), 4 minutes.

R81, make signoff on commit 531ea3b
-----------------------------------

``make signoff`` in a clean clone of commit 531ea3b with build/ empty,
beside the locked limits, 54 minutes::

  SIGNOFF OPEN granite_xbar (not signed off): 29 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults

All 25 parts of the project's scripts passed, and the routed DEF and filled
GDS have the SHA-256 of R66 (1e2f315c603f72a1, 6f891f8b35a13d02). The
routing-layer 'tool:' row was tried again and failed as before: 61 nets
above Metal5, the signal ports on their TopMetal2 bond pads. Default draw:
27 of 30 and 17 of 20, survivors 3, 22 (its proof undecided) and 27. Its
bench was superseded by commit ae44b55 while it ran.

R82, CI on commit 531ea3b
-------------------------

``.ci/run`` with an empty HOME in a clean clone of commit 531ea3b under
/tmp, 7 minutes 24 seconds: 7 passed, 0 failed (bench 223 s, upsets 156 s,
flow 23 s, equiv 5 s, early 30 s, reset-check 0 s, scan-sim 5 s). The
mutant group caught 28 of 30 and 17 of 20, mutant 22 set aside. With no
locked limits above that folder, the lock check was not applicable.

R84 to R87, draws on commit 531ea3b
-----------------------------------

``signoff run --only mutants --seed N -j 4`` for seeds 3, 4, 5 and 11: 22,
28, 27 and 25 of 30, and 18, 17, 19 and 19 of 20, the survivors of R69 to
R72 but for one. Control mutant 102 of seed 5, the restart of u_rx_a2
stuck at 0, which R71 caught in test=monitor at the count read after the
CGS error of lane A2, survived: that read tells the mutant only where the
lane's own window phase puts the error in another window, and the
misplaced /A/ cases before it moved that phase. Commit ae44b55 adds the
check of Granite-XBAR interface, section Link monitor, that a lane fails
again after its link restarts, which catches it in every phase.

R88 to R91, draws on commit ae44b55
-----------------------------------

Same command, -j 3, one after the other, 5 to 6 minutes each.

.. list-table::
   :header-rows: 1

   * - run
     - draw
     - all (bar 85%)
     - control (bar 70%)
   * - R88
     - seed 3
     - 22 of 30, under the bar
     - 18 of 20
   * - R89
     - seed 4
     - 28 of 30
     - 17 of 20
   * - R90
     - seed 5
     - 27 of 30
     - 20 of 20
   * - R91
     - seed 11
     - 25 of 30, under the bar
     - 19 of 20

make survivors on commit ae44b55 passed, with the 25 pairs of make
survivor-upset-kills, the three new ones among them.

R83, make signoff from a clean clone of the release's build inputs
------------------------------------------------------------------

``make signoff`` in a clean clone of commit ae44b55 with build/ empty,
beside the locked limits, on 15 cores, 55 minutes, with R81 and the draws
of R88 to R91 running beside it for part of the time::

  SIGNOFF OPEN granite_xbar (not signed off): 29 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults

All 25 parts of the project's scripts passed. The routed DEF and filled GDS
have the SHA-256 of R66, R68, R73 and R81, and every figure of R73 repeats:
slack +0.066 and +0.063 ns, DRC 0 markers of 863 rules, LVS 245,766
instances and 34,236 nets, coverage 99.26% and 98.42%, IR drop 0.23% and
0.26%, 104.55 mW, the transmit window +0.101 ns of hold at fast, the reset
pulse 0.333 ns at fast. The routing-layer 'tool:' row failed as in R81.
Default draw: 28 of 30 and 17 of 20, survivors 3 and 27 and control 92, 97
and 103, mutant 22 set aside.

R92, CI on commit ae44b55
-------------------------

``.ci/run`` with an empty HOME in a clean clone of commit ae44b55 beside
the locked limits, as the project's CI runs, 7 minutes 29 seconds::

  bench        pass    244 s
  upsets       pass    138 s
  flow         pass     20 s
  equiv        pass      6 s
  early        pass     33 s
  reset-check  pass      1 s
  scan-sim     pass      4 s
  7 passed, 0 failed

The lock check passed. As in R76, the proof of mutant 22 did not end and
the mutant counted as a survivor; the draw caught 27 of 30 (survivors 3,
22, 27) and 17 of 20.

R93, the release run of 2.1 on commit ae44b55
---------------------------------------------

``signoff run signoff/granite_xbar.toml --release -j 8`` on the result of
R83, in its clone, with its own --out, 23 minutes::

  SIGNOFF FAIL granite_xbar (not signed off): 29 passed; failed:
    routing; not applicable: frozen, rebuilt, levels, faults

The only failing bar is the routing-layer item, the 'tool:' row, which a
release run counts as failed. DRC at release ran 591 rules with 0 markers;
LVS and the record check passed; the default draw caught 27 of 30 (mutant
22 undecided) and 17 of 20.
