Transmit output stage
=====================

Run R4 missed hold at the tx_data pins by 0.482 ns at fast and 0.015 ns at
typical (finding D1). The stage then launched each pin through a mux whose
select was the clock itself, so the data path started at the tx_clk port
and shared no clock path with tx_clk_fwd. The worst path at fast, from
R4's hold report::

    10.0000   v tx_clk (in)                         slew 0.1200
    10.2896   v u_pad_tx_clk.u_cell/p2c             data side
    ...
    13.5414   v tx_data[9] (out)                    data arrival
    10.6629   v u_pad_tx_clk.u_cell/p2c             tx_clk_fwd side, slew 0.6000
    12.9731   v tx_clk_fwd (out)
     0.0000     clock reconvergence pessimism
    -0.4817     slack (VIOLATED)

The same pad fell 0.29 ns after its pin for the data and 0.66 ns for the
clock, because each side of the check takes its own board edge (0.12 and
0.6 ns), and no credit was given for the shared cell. At slow the pad's
late fall shortened the half period from a falling to a rising edge by up
to 0.9 ns, and 5% OCV on both output pads cost about 0.45 ns.

Model study
-----------

Before the layout, an STA model of one bit and tx_clk_fwd (three tree
buffers, no wires, the sign-off terms) compared the causes. Worst slack at
slow setup and fast hold:

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow (ns)
     - hold fast (ns)
     - outcome
   * - clock-select mux, six delay cells
     - -0.03
     - -0.22
     - the stage of R4
   * - the same with 30 mA output pads
     - within 0.03 of the above
     - within 0.03
     - dropped, the pads' delay at 10 pF barely changes
   * - clock-select mux, duty-cycle restorer (nand4, nor4), seven cells
     - +0.08
     - -0.03
     - dropped, the pad's edge spread stays uncredited
   * - xor of two registers, seven cells
     - -0.68
     - +0.16
     - hold met by common-path credit, setup short by the duty cycle
   * - xor and restorer, seven cells
     - +0.02
     - +0.16
     -
   * - xor, restorer (nand2, nor2), extra lag on the rising nibble
     - +0.19
     - +0.20
     - proposed and reviewed (design review, rows T1 to T4)

Layout attempts
---------------

Each attempt went through the flow to the clock tree, judged by
scripts/tx_window.tcl (worst slack at the pins by launching register, the
flow's estimated wires), and the promising ones through routing and the ECO
(extracted wires). All use the xor stage and were run from the working tree
ahead of commit 942dfcf, which holds the last one. R is the rising launch,
F the falling launch.

.. list-table::
   :header-rows: 1

   * - attempt
     - setup slow R / F (ns)
     - hold fast R / F (ns)
     - finding
   * - proposed stage: nand2 and nor2, chain of six and an sd1, extra lag
       sd3 and sd2
     - -0.180 / -0.294 (tree)
     - +0.206 / +0.317
     - the tree builder put a buffer between pad and restorer, repair
       enlarged the restorer's gates, and the restorer stood far from the
       mux
   * - restorer kept as drawn, pad-to-mux nets kept out of the tree, no sd1
     - -0.552 / +0.454 (tree)
     - +0.119 / +0.215
     - the restorer's NOR drove a 600 um wire with a 1.67 ns edge
   * - restorer placed beside the mux
     - +0.246 / -0.362 (tree)
     - +0.119 / +0.215
     - at 3 fF the pair rises only 0.02 ns later than it falls (review T1)
   * - nand3 and nor3, chain of five and an sd2, extra lag two sd3
     - +0.209 / +0.249 (routed)
     - +0.094 / +0.049
     - met, but fast hold on the falling launch thin
   * - nand2_2, nor3_2 and a buf_16 as fixed load, chain of six, extra lag
       sd3 and sd2
     - -0.028 / +0.118 (routed)
     - +0.086 / +0.162
     - dropped: the buffer adds a shared stage and costs 0.13 ns of the
       sum of the two slow setups
   * - nand4_1 and nor4_2, chain of six, extra lag sd3 and sd2
     - +0.103 / +0.137 (routed)
     - +0.088 / +0.167
     - kept (commit 942dfcf)

The sum of the two slow setup slacks is set by the chains and the shared
tree; the restorer moves slack from one to the other. One sd3 cell moves
0.59 ns of slow setup against 0.24 ns of fast hold, and the extra lag on
the rising nibble spends slow setup only where fast hold needs it, which
is what made both corners positive.

Sign-off on the kept layout
---------------------------

The quick sign-off groups on the routed layout of commit 942dfcf::

    PASS  clocks       27 of 27 items passed
    FAIL  slack        63 of 65 items passed
      fail pending/output_hold/func/fast_1p32V_m40C: nothing fails under
        the pending row ...: remove the row
    figures: setup_slack_ns=0.12515 hold_slack_ns=0.068357

The pending rows were removed. At the pins: setup +0.125 ns at slow
(tx_data[11], rising launch), hold +0.105 ns at fast (tx_data[6]) and
+0.77 ns at typical. Before the ECO change in the same commit, electrical
failed on four pins in the core logic (worst _32531_/B, 2.895 ns against
2.507 ns) and one load (rebuffer6405/X, 302.5 fF against 300 fF). The
driver of the worst net, an sg13g2_a22oi_1, has no larger size, so the
ECO's sizing could not mend it; the ECO now also buffers nets within the
sign-off margin of a limit, and electrical passes.

.. list-table::
   :header-rows: 1

   * - figure at the tx_data pins
     - R4 (old stage)
     - commit 942dfcf
   * - setup, slow
     - +0.11
     - +0.125
   * - hold, fast
     - -0.482 (20 of 24 endpoints)
     - +0.105
   * - hold, typical
     - -0.015 (5 of 24)
     - +0.77
   * - tx insertion, slow (make clock-report)
     - 2.31
     - 2.47

The term-by-term budget of the four binding checks stands in Granite-XBAR
clocking, section Transmit interface window. Not checked: the pulse of up
to 1.0 ns on a data pin as the tx reset is asserted (review T3), which no
zero-delay simulation shows.

Whole run and the FIFO change
-----------------------------

``make signoff`` from a clean clone of commit fe2f9d0 (R5, layout L4) took
46 minutes::

    SIGNOFF FAIL granite_xbar (not signed off): 27 passed; failed: record;
      open: routing
    fail hold_slack_ns: 0.068357, recorded as -0.48173 (within 0.167)
    fail wire_length_um: 2.2812e+06, recorded as 2.4232e+06

Every check but the record passed, and the project's own scripts (clock
report, hold-buffer share, routed floorplan check, scan shift simulation,
reset check, hand-off views) passed. The record failed because the figures
had moved with the new output stage, as intended.

The transmit FIFO change of commit 3a753ed (upset runs, see the design
review, row R6) moved the placement. Its layout (L5) gives, with the
groups that carry the recorded figures run with ``--record``, setup
+0.098 ns (tx_data at slow) and hold +0.054 ns (an SRAM pin at fast);
scripts/tx_window.tcl reads +0.068 and +0.096 ns for the two slow setup
checks and +0.090 and +0.169 ns for the two fast hold checks at the pins.
