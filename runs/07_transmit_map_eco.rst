Transmit map ECO
================

Release 1.1 changes remap_ctrl so that every register of the active
transmit map is checked against the fault mask (design review E1), times
the slow outputs at their 10 pF board load (E2) and gives spi_miso the
16 mA pad. It is built as a functional ECO on the routed 1.0 database L5
(Granite-XBAR specification, section Release 1.1).

The upset run on the 1.0 RTL
----------------------------

test=upset_tx_map flips each bit of the five transmit map registers in
mid-traffic and checks the repair. On the 1.0 RTL with the 1.1 bench it
fails at the first select bit, as finding E1 says; the upsets of
tx_fault_active and tx_parity, which parity covers, pass. The first
failing lines::

    ERROR 107629000: tx_select[0] upset with TX_FAULT 00: the map holds 008d13004
      after the first LMFC boundary, 62 cycles after the upset, loaded 008d11004
    ERROR 107696000: tx_select[0] upset with TX_FAULT 00: irq did not rise after
      the LMFC boundary
    ERROR 109236000: tx_select[0] upset with TX_FAULT 00: the output link did not
      restart at a multiframe start after the boundary
    ERROR 174636000: register 0f reads 00, expected 20 under mask ff
    BENCH FAIL

On the patched RTL all 66 cases pass (33 with TX_FAULT = 0x00 and 33 with
T1 faulty and its lane on the spare), in the four-state simulator and in
Verilator, as do the four earlier upset runs.

ECO runs
--------

L6 is the first ECO layout on L5, made by the script of commit 3bdb101
before its last two changes. R9 judged it with sign-off's logic, timing
and layout groups: SIGNOFF FAIL. Every new cell had a net of the same name, which the netlist reader
refuses::

    ERROR: Cannot add cell `\eco1_active_tx_map_0_differs' because a signal
      with the same name was already created

so equiv, rtl, structure, crossings, frozen and power could not run, and
the parasitics check found the 36 new nets without parasitics. The four
bits of tx_fault_active each fed up to twelve inputs, over the fanout limit
of 8::

    fail fanout/func/slow_1p08V_125C: 4 pins over; worst
      u_core.u_remap.tx_fault_active[3]$_DFFE_PN0P_/Q 12 (at most 8)

The new cells were renamed with u_ ahead of the net's name, and each mask
bit got a buffer of its own for the new inputs. The reviewer's finding M2
added the repair term of spare_unavailable in the same step.

L7 is the ECO layout of commit 3bdb101. R10, the same groups on L7, passed
every check but frozen, where the exception list named the new cells, which change no
placement or clock tree::

    fail listed: 1 frozen.except names that match no change: eco1_*
    note: placement: frozen.except allows 2 changes

The exception now names the spi_miso pad and its bond pad alone. The ECO
figures of R10:

.. list-table::
   :header-rows: 1

   * - figure
     - R10 on L7
   * - cells added, removed, moved, resized
     - 54, 2, 0, 0 (the two pad cells under their new names count as
       removed and added)
   * - nets routed again
     - 98 (93 that the new cells join, one neighbour that global routing
       moved, and antenna jumpers)
   * - setup and hold at slow, func
     - +0.098 and +0.211 ns
   * - hold at fast, func
     - +0.054 ns
   * - slack through the new cells (flow's extraction)
     - setup +0.97 ns at slow, hold +0.50 ns at fast
   * - power, IR drop
     - 102.17 mW, 0.24%
