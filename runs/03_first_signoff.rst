First whole sign-off run
========================

The first routed layout came from the clock tree, routing and GDS stages of
commit fd5260c, with two changes that were committed after it: clock
branch nets no longer carry their buffer's name, and the core_clk output
budgets were referred to the mean clock arrival. The first whole run (R1)
stopped in equivalence, crossings and the netlist check at once, because a
net and a cell shared a name (``clk_rxa_shallow_0_0``), which no Verilog
netlist can hold. After the rename, the second whole run (R2) took 36
minutes on 8 cores, 34 of them in the extra rules of the DRC deck.

Result::

    SIGNOFF FAIL granite_xbar (not signed off): 22 passed; failed:
    crossings, routing, drc, slack, clocks, electrical, sdc, record

LVS passed with 25 of 25 items, the power grid, IR drop (0.24%),
equivalence, the bench on the netlist, gate-level simulation, coverage and
mutants passed.

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause
     - fix
   * - crossings
     - 11 crossings with no entry, from ``u_rx_*.u_cgs.cgs_done`` and
       ``u_tx_fifo_*.overflow_toggle``
     - both came with the RTL fixes of the second round
     - listed with their synchronizers
   * - sdc
     - irq, rxa_sync_n, rxb_sync_n: [-2.403, -0.403] ns against the pin edge
     - sign-off times these pad ports against the pin; the mean reference
       moved the budget by the tree's insertion
     - the budgets are referred to the clock pin again
   * - slack
     - output setup, tx_data -0.759 ns at slow; output hold, tx_data
       -0.502 ns at fast
     - test muxes of far bits stood up to 880 um from their pads, so their
       pad inputs saw 0.14 pF and a 0.9 ns edge against 0.05 pF for
       tx_clk_fwd; the hold miss is finding D1 of the design review
     - each bit's output cells stand beside its pad
   * - slack
     - hold in shift and capture, -0.686 ns at slow, 105 to 194 endpoints,
       first ``u_spi.request`` to ``u_reg_file.u_request_sync.first``
     - hold was repaired in func alone; in the test modes every crossing is
       a timed path on dev_clk
     - routing repairs hold with scenes of both test modes
   * - clocks
     - port skew rxa_clk 1.014 ns, rxb_clk 1.174 ns (at most 0.6)
     - the rising-edge capture registers stood on the shallow branches
       1.0 to 1.2 ns ahead of their domain's mean
     - they join the balanced tree
   * - clocks
     - port skew core_clk in shift and capture 1.413 ns (at most 1.2),
       ``u_spi.shift[6]``
     - the SPI test clock input is short
     - eight delay stages on it
   * - clocks
     - clock pin slew 169.7 ps at typical (at most 150), 10 pins of
       ``u_core.u_read_b2.read_address``
     - a leaf buffer 250 um from its registers
     - leaf buffers spanning over 150 um take the strongest size
   * - electrical
     - slew 3 pins (2.579 ns, at most 2.507); capacitance 4 pins, worst
       ``u_rx_b2.u_cgs.cgs_done`` 342.8 fF (at most 300)
     - detailed routes longer than the global ones
     - an ECO stage on the routed database
   * - routing
     - top_layer: 61 nets above Metal5, dev_clk on TopMetal2 at
       (414, 2703) um
     - the ports of the chip are its bond pads, 70 um squares on TopMetal2;
       no signal wire lies above Metal5
     - none possible; listed as a fault of the check
   * - drc
     - AFil.g (global Activ density under 35%), M1Fil.h (11 windows),
       M3Fil.h (1), M4Fil.h (6), M5Fil.h (13)
     - the kit's metal fill leaves windows under 25%, and its Activ fill
       does not finish on this die
     - an own fill in tiles
   * - record
     - runs/signoff.csv has no row
     - no run was recorded yet
     - a recorded run

The 879 DRC markers where a bond pad meets its pad cell lie inside the
kit's cells and are not counted by the check.

Figures of R2: setup slack -0.759 ns, hold slack -0.686 ns, cell area
0.544 mm2, utilization 32.9%, wire 3.01 m, power 102.0 mW (74.7 mW in
pads), IR drop 0.24%, 0 router violations, 32 DRC markers.

The layout of the later commits was then checked with the timing groups
alone (run Q1, ``--only
slack,electrical,clocks,sdc,crossings,routing,constrained,exceptions``, two
minutes): crossings, sdc, constrained and exceptions passed; hold in the
test modes fell to one scan path at -0.027 ns; slow-corner tx_data setup
met (+0.13 ns in the flow); what was left is listed in the run of the next
record.
