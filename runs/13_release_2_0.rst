Release 2.0
===========

Release 2.0 is a new layout of the whole chip from rtl/, which holds the
1.4 function and the base-layer fixes of the Granite-XBAR specification,
section Upset protection. Each layout below was made by ``make gds`` from
synthesis to the filled GDS on 8 threads, 3 to 4 minutes a layout, with the
spare clusters placed by the base flow before the clock trees. The sign-off
command was version 1.6d throughout.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - sources
     - result
     - what it decided
   * - L16a
     - the 1.4 function folded into rtl/ (commit d2f6ef0), spares placed
       by flow/spares.tcl
     - 20,768 cells; flow's slack +0.061 ns setup, +0.055 ns hold; spare
       check 798 unused spares and 273 tie cells; sign-off (R45) slack
       failed on hold at fast
     - the ECO stage repairs on sign-off's corner extraction
   * - L16b
     - the first 2.0 RTL (005b1b1)
     - sign-off slack passed (R46), +0.063 ns setup, +0.059 ns hold
     - the fixes close timing as they are
   * - L16c
     - with the transmit reset split and lag cells and the stage's corner
       extraction (31cf395)
     - slack +0.140 and +0.050 ns (R47); reset pulse 0.951 ns at slow,
       0.343 ns at fast; transmit window +0.114 and -0.029 ns at slow
     - the reset lag and the chains as they are (R47)
   * - L16
     - with the configuration copies and the SYSREF tolerance (5f906ff)
     - slack +0.103 and +0.028 ns (R48); 32,396 cells after routing; reset
       pulse 1.017 ns at slow on tx_data[13]
     - the layout of release 2.0
   * - L16g
     - L16's sources with a reset gate after each output xor in place of
       the reset split and lag (not committed)
     - reset pulse 0 at both corners; slack +0.005 ns setup at the
       transmit pins (R51)
     - not taken, T3 stays listed

R45, sign-off of L16a
---------------------

``signoff run`` on L16a, on a copy of the configuration of release 1.4
without its [frozen] table, in a scratch clone. The run was stopped during
DRC, once slack had failed and LVS, the bench, the draw and the IR drop had
passed::

  fail hold/func/fast_1p32V_m40C: -0.090963 ns (at least 0),
    u_core.u_read_a2.g_pointer_sync[1].u_sync.q$_DFF_PN0_/Q to
    u_core.u_read_a2.g_pointer_sync[0].u_sync.first$_DFF_PN0_/SCD

The ECO stage had read +0.055 ns of hold at fast on the same path group. It
timed both corners on the nominal extraction, where sign-off takes the fast
corner's capacitance times 0.88, which moves the arrivals of two core_clk
leaves apart. The stage now repairs and reports on scaled copies of its
extraction for each corner (commit 0395866).

R46 to R48, slack on the 2.0 layouts
------------------------------------

``signoff run --only slack,electrical``, each with its own --out:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - setup slack (ns)
     - hold slack (ns)
   * - R46
     - L16b
     - +0.063
     - +0.059
   * - R47
     - L16c
     - +0.140
     - +0.050
   * - R48
     - L16
     - +0.103
     - +0.028

On L16c ``make tx-window-chains`` timed each one-cell step of the output
lags on copies of the database. No step meets both checks under
same-transition credit, so the chains keep their 1.0 form:

.. list-table::
   :header-rows: 1

   * - step
     - slow setup, sign-off credit
     - slow setup, same-transition credit
     - fast hold
   * - none (the chains as they are)
     - +0.114
     - -0.029
     - +0.085
   * - last common sd3 as an sd2
     - +0.420
     - +0.278
     - -0.028
   * - rising trim sd2 as an sd1
     - +0.123
     - -0.024
     - +0.049
   * - rising trim sd2 as an sd3
     - -0.191
     - -0.334
     - +0.167

R49, make signoff in the working tree
-------------------------------------

``make signoff`` on L16 with the sources of commit 979c5dd and the
documents then uncommitted. Sign-off found gatesim failing on
test=registers from every start state::

  ERROR 483410000: SYNC~ of link B was low for 1 cycles, less than a multiframe
  ERROR 483418000: tx_clk_fwd rose 10.0 ns after the rising edge of tx_clk

The test ends with 100 ns of scan_en in functional mode, which in the
netlist shifts the chains and leaves every register at another's value, and
promises nothing after it. The new chain order put a value into the
forwarded clock's stage and into link B that broke the pin checks. The
bench now stops those checks at the shift (commit 1c54b79), and sign-off's
bench and gatesim groups then passed 24 of 24 on L16 (R50). Of the
project's scripts, the vote hazard case could not build its mux form where
the router had buffered the or cell's inputs (fixed in f56ef54), and the
reset pulse check failed at slow on one pin, which is now a listed miss
(3a690de)::

  tx reset pulse slow worst: tx_data[13], 0.235 ns at the xor and 1.017 ns at the pad input against 1.00 ns
  tx reset pulse fast worst: tx_data[13], 0.091 ns at the xor and 0.369 ns at the pad input against 1.00 ns

R51, the gate form of the output stage
--------------------------------------

A trial in a scratch copy, not committed: each bit's nibble passes a kit
and2 whose other input is the tx reset, so the nibble is forced low as the
reset arrives. As first placed, synthesis had put the gates on a slower
branch of the reset tree than the registers, and the gate closed up to
0.547 ns after the first clear at slow (1.181 ns at the pad). With a reset
buffer in each bit feeding its registers and its gate, every gate closed
0.40 to 0.55 ns ahead of the first clear at slow and 0.17 to 0.22 ns at
fast, so no pulse reached the pad. The gate's reset arc had to be disabled
in constraints/func.sdc, and sign-off's setup slack fell to +0.005 ns at
the transmit pins (tx_data[12], with an inverter pair that synthesis put
ahead of its test mux), the transmit window to -0.022 ns with sign-off's
credit on the flow's extraction and -0.165 ns with same-transition credit.
The form was not taken: T3 stays listed with its figure on L16.

R52 to R55, mutant draws of the 2.0 bench
-----------------------------------------

``signoff run signoff/granite_xbar.toml --only mutants --seed N`` on the
sources of commit 1c54b79, each with its own --out, 3 to 5 minutes a draw
on 4 threads. Seed 11 is drawn for the first time. The default draw ran in
R49.

.. list-table::
   :header-rows: 1

   * - run
     - draw
     - all mutants (bar 85%)
     - control mutants (bar 70%)
   * - R49
     - default
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
   * - R52
     - seed 3
     - 22 of 30 (73.3%), under the bar
     - 19 of 20 (95%)
   * - R53
     - seed 4
     - 27 of 30 (90%)
     - 17 of 20 (85%)
   * - R54
     - seed 5
     - 27 of 30 (90%)
     - 20 of 20 (100%)
   * - R55
     - seed 11, as drawn
     - 24 of 30 (80%), under the bar
     - 18 of 20 (90%)

Most survivors sit in the configuration copies, the voters and the upset
reports, which sign-off's bench never exercises, since a single fault there
is masked or shows only under an upset. Each survivor's test, proof or
reason is in Granite-XBAR design review, section Bench of release 2.0.

R56, the first clean clone
--------------------------

``make signoff`` in a clean clone of commit e169c93 with build/ empty. Its
routed DEF and filled GDS had the SHA-256 of the working-tree build of R49,
and all but one of the project's scripts passed; the reset pulse check
failed at slow although the listed miss read as recorded, because the
target took the script's exit status for its verdict (fixed in 3356ccc).
The run was stopped during DRC, since its sign-off would have failed the
record check on the figures of release 1.0. A second start, of commit
4d26b91, was stopped after five minutes, when the survivors' tests were
committed.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16)
   * - build/flow/6_eco.def (L16)
     - 76c2d72c5e2fd9e8
   * - build/flow/7_final.gds (L16)
     - 6cb642109e53589e

R57, the 2.0 figures recorded
-----------------------------

``signoff run signoff/granite_xbar.toml --record --only`` with the groups
that give every recorded figure, on L16: 14 figures written to
runs/signoff.csv (setup +0.102538 ns, hold +0.028027 ns, 103.433 mW, cell
area 618,636 um2, 25,417 cells from synthesis, wire length 2.45931 m).

R58, make signoff from a clean clone
------------------------------------

``make signoff`` in a clean clone of commit 308f795 with build/ empty, on
15 cores. The clone's build folder had been removed and made again, but a
stopped sign-off of the earlier clone was still writing into it, so the
first sign-off start refused its --out folder ("holds files that signoff
did not write"). That folder was removed and ``make signoff`` ran again in
the same clone, 42 minutes 8 seconds, the layout already built. The clone
stands beside the locked limits, so the lock check ran and passed::

  SIGNOFF OPEN granite_xbar (not signed off): 29 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults

All 24 parts of the project's scripts passed, the listed miss of the reset
pulse check among them::

  tx reset pulse slow: fails as listed
  tx reset pulse fast: pass

The routed DEF and filled GDS have the SHA-256 of R49 and R56
(76c2d72c5e2fd9e8 and 6cb642109e53589e), so three builds, one in the
working tree and two in clean clones, repeat the layout. DRC ran 863 rules
with 0 markers; LVS compared 245,781 instances and 33,947 nets; the default
draw gave 27 of 30 and 18 of 20, survivor 22 of R49 being proved
equivalent. The transmit window on sign-off's extraction::

  tx window slow setup worst: +0.102 ns with sign-off credit, -0.052 ns with same-transition credit (tx_data[9])
  tx window fast hold worst: +0.086 ns with sign-off credit, +0.086 ns with same-transition credit (tx_data[7])

make tx-window-chains on L16 gives the same answer as on L16c: the common
step to an sd2 takes fast hold to -0.044 ns, the short rising trim leaves
slow setup at -0.048 ns under same-transition credit, and the long trim
takes slow setup to -0.219 ns.

R59 and R60, power at slow and fast
-----------------------------------

``signoff run --only power -D power_corner=NAME`` on L16, each with its own
--out: 85.03 mW at slow_1p08V_125C and 124.87 mW at fast_1p32V_m40C, on the
sustained workload, against 103.43 mW at typical in R58.

R62 and R63, CI from clean clones
---------------------------------

``.ci/run`` with an empty HOME in a clean clone. On commit a68377f (R62)
six parts passed and equiv failed, in 5 minutes: the copy of the placed
netlist that holds scan off tried to take the tied scan enable of the first
unused spare flop off its dont_touch tie net::

  [ERROR ODB-0372] Attempt to disconnect iterm spare_w1_flop_0/SCE of dont_touch net spare_w1_tie_9

The copy now leaves the spare flops as they are (commit cdd2ea8). On that
commit (R63) all seven parts passed in 5 minutes 37 seconds::

  bench        pass    195 s
  upsets       pass     82 s
  flow         pass     18 s
  equiv        pass      5 s
  early        pass     29 s
  reset-check  pass      1 s
  scan-sim     pass      4 s
  7 passed, 0 failed

R61, the release run of 2.0
---------------------------

``signoff run signoff/granite_xbar.toml --release -j 7`` on the result of
R58, in its clone, with its own --out, 18 minutes 27 seconds::

    SIGNOFF FAIL granite_xbar (not signed off): 29 passed; failed:
      routing; not applicable: frozen, rebuilt, levels, faults

The only failing bar is the routing-layer item, the 'tool:' row, which a
release run counts as failed. DRC at release ran 591 rules with 0 markers
(the kit's extra rules are left out above 10,000 cells); LVS, the default
draw (27 of 30, 18 of 20) and the record check passed.
