Granite-XBAR integration notes
==============================

Granite-XBAR is a radiation-tolerant JESD204B subclass 1 lane-sparing bridge
on IHP SG13G2. It takes two converter links of two lanes and one spare each
as 4-bit DDR nibbles on 50 MHz forwarded clocks, and sends one output link of
four lanes and one spare in the same form. The core runs at 120 MHz from the
device clock. Configuration is over SPI. The die is 2,808 um square and sits
in the previous part's 80-lead ceramic flat pack, which fixes the pinout.

The behaviour at the pins and the registers is given in Granite-XBAR
interface, and the implementation in the Granite-XBAR specification. Figures
name the run or layout that produced them. Run R4 is the whole sign-off run on
commit f54b68e, and L3 is the layout that it judged (commit e6612ca).

Package and pinout
------------------

The die carries 77 pads: 61 signal pads and 16 supply pads. Each edge has one
VDD, VSS, IOVDD and IOVSS pad. Each pad cell is 80 um wide, and its bond pad
(70 um square, on TopMetal2) stands outside it, between the pad cell and the
seal ring. The pad order on each edge follows the previous part. Converter
link A is on the west edge, link B on the south edge, the output link on the
east edge, and SPI, reset, interrupt and test on the north edge. dev_clk and
sysref enter at the northwest corner. Each forwarded clock pad sits in the
middle of its data pads.

Every input uses the kit's IOPadIn cell. All outputs drive 16 mA except
spi_miso, which drives 4 mA. The pad list below is generated from the layout
and gives each pad's place, cell, drive and bond pad position.

.. include:: pad_list.rst

Supplies
--------

The core runs from VDD and the pad ring from IOVDD, each with four pads, one
on each edge. The VDD and VSS pads feed a core ring and a mesh on TopMetal1
and TopMetal2, and the I/O supplies run in the pad ring's own rails. The
power of run R4 is computed at the typical corner with the activity of the
sustained workload (test=workload), 101.2 mW in all. It is given by instance,
not by rail, so the table counts the power of every pad cell on IOVDD and all
other power on VDD, as the IR-drop check of run R4 does.

.. list-table::
   :header-rows: 1

   * - rail
     - pads
     - nominal (slow, fast corner)
     - power, run R4
     - current, run R4
     - static IR drop, run R4
   * - VDD
     - four, one on each edge
     - 1.20 V (1.08 V, 1.32 V)
     - 26.5 mW
     - 22 mA
     - 2.5 mV (0.21%)
   * - VSS
     - four, one on each edge
     - 0 V
     - 
     - 22 mA
     - 2.8 mV (0.23%)
   * - IOVDD
     - four, one on each edge
     - 3.3 V (3.0 V, 3.6 V)
     - 74.7 mW
     - 23 mA
     - not analysed
   * - IOVSS
     - four, one on each edge
     - 0 V
     - 
     - 23 mA
     - not analysed

The specification's limit on static IR drop is 3% of the supply on each
rail, 36 mV at 1.20 V, and the whole of it belongs to this level. Of the
IOVDD power, 74.6 mW is taken by the 21 transmit pads, 65.7 mW of it in
switching their 10 pF. The largest current in one grid segment is 7.1 mA on
VDD and 6.9 mA on VSS.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - clock
     - frequency
     - in scan shift and capture
     - board requirement
   * - dev_clk
     - core_clk
     - 120 MHz (8.333 ns)
     - 25 MHz (40 ns), the only clock
     - from the board reference
   * - rxa_clk
     - rxa_clk
     - 50 MHz
     - held still
     - from the board reference, forwarded with link A's data
   * - rxb_clk
     - rxb_clk
     - 50 MHz
     - held still
     - from the board reference, forwarded with link B's data
   * - tx_clk
     - tx_clk
     - 50 MHz
     - held still
     - from the board reference
   * - tx_clk_fwd (out)
     - tx_clk_fwd
     - 50 MHz, generated from tx_clk
     - low
     - forwarded with tx_data to the payload processor
   * - spi_sclk
     - spi_clk
     - up to 10 MHz
     - held still
     - SPI mode 0, low between frames

dev_clk, rxa_clk, rxb_clk and tx_clk must come from one board reference.
Their rates must be equal, and their phases are free. The receive buffers and
the transmit FIFOs absorb phase and never a rate difference, and a buffer that
runs full or empty flags a lane error. spi_sclk is unrelated to the others and
runs only inside a frame. The constraints take every clock with a 50% duty
cycle and the edges given in Constraints, section Board assumptions, and hold
the setup and hold uncertainty given there on every clock. Board jitter
beyond that uncertainty is not covered.

The edge rate of tx_clk matters more than that of the others. Its input pad
falls 0.55 to 0.73 ns later than it rises at the slow corner, which shortens
the half period that the transmit window rests on, the more so the slower
the board edge.

Each clock enters through its pad and a test clock mux beside the pad, and
drives its own tree. The figures below are from the clock report on L3 (make
clock-report), with late derates and extracted wires. Insertion is counted
from the clock pin to the register or SRAM clock pin, and skew counts each
SRAM's internal clock delay (0.79 ns at slow, 0.29 ns at fast), as given in
Granite-XBAR clocking. A register on the falling edge is counted from that
edge. For tx_clk_fwd the insertion is the delay from each tx_clk edge to the
same edge at the tx_clk_fwd pin, 10 pF included, and the slew is that at the
pin. Figures at fast marked (e) rest on the SRAM's fast view, which the kit
characterizes at -55 C instead of -40 C.

.. list-table::
   :header-rows: 1

   * - clock, mode
     - sinks
     - insertion max, slow (ns)
     - skew, slow (ns)
     - insertion max, fast (ns)
     - skew, fast (ns)
     - clock-pin slew max, slow (ps)
     - tree buffers
   * - core_clk, func
     - 2,308
     - 2.602
     - 0.503
     - 1.138
     - 0.176 (e)
     - 98
     - 509
   * - rxa_clk, func
     - 1,047
     - 2.331
     - 0.479
     - 1.132
     - 0.227 (e)
     - 192
     - 209
   * - rxb_clk, func
     - 1,047
     - 2.319
     - 0.628
     - 1.230
     - 0.535 (e)
     - 101
     - 230
   * - tx_clk, func
     - 638
     - 2.311
     - 1.074
     - 1.229
     - 0.712
     - 155
     - 113
   * - tx_clk_fwd, func
     - 1 (the pin)
     - 7.103 rising, 7.775 falling
     - 
     - 3.016 rising, 3.317 falling
     - 
     - 3,410 at 10 pF
     - 2
   * - spi_clk, func
     - 48
     - 1.948
     - 0.909
     - 1.076
     - 0.635
     - 70
     - 16
   * - core_clk, shift and capture
     - 5,088
     - 3.125
     - 1.093
     - 1.755
     - 0.838 (e)
     - 192
     - 1,089

The specification's limits are an insertion of at most 3.5 ns for core_clk,
rxa_clk, rxb_clk and tx_clk, and a skew of at most 0.6 ns for core_clk. The
skew of rxa_clk, rxb_clk and tx_clk includes the shallow branches to the DDR
registers beside their pads, which stand apart from the balanced tree on
purpose (Granite-XBAR clocking, sections Receive clocks and Transmit clock),
and has no limit of its own. In scan shift and capture every register runs on
dev_clk through the tree of its own domain, so the test clock spans five
trees, and a lockup latch is placed wherever a chain passes from one to
another.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - assertion
     - release
     - what it resets
   * - rst_n
     - pin, active low
     - asynchronous, in every domain
     - on each domain's own clock, through its reset synchronizer
     - the whole chip, registers included
   * - core, rxa, rxb, tx soft reset
     - CONTROL[3:0] over SPI
     - after the SPI write that set it is acknowledged
     - after 16 dev_clk cycles, through the domain's reset synchronizer
     - one domain and its half of every crossing
   * - SPI frame reset
     - spi_cs_n high
     - asynchronous
     - as spi_cs_n falls, while spi_sclk is low
     - the SPI bit counter and frame state

rst_n must be low for at least 4 dev_clk cycles. A domain whose clock is not
running stays in reset until its clock starts, because its reset is released
on its own clock. While a domain is in reset its ports accept no transfer.
Both SYNC~ outputs are low while the core is in reset, a converter link's
SYNC~ is low while its receive domain is in reset, tx_clk_fwd and every
tx_data bit are held low while the transmit domain is in reset, and spi_miso
is 0 while spi_cs_n is high. What a reset of one domain alone does to the
others is given in Granite-XBAR interface, section Resets. In scan shift and
capture the reset synchronizers pass rst_n straight through, the soft resets
are masked, and the tester drives rst_n as a data input on dev_clk.

Interface windows
-----------------

Every interface budget is counted at the pins, on the pin's own clock, with
the board assumptions given in Constraints, section Board assumptions.

Receive
~~~~~~~

Each receive lane carries a nibble on both edges of its forwarded clock. The
nibble launched at one edge of rxa_clk (rxb_clk) may change at the pins from
1.0 ns to 4.5 ns after that edge, and is captured by the next edge, 10 ns
after it. The board must therefore hold each nibble stable from 4.5 ns after
its launching edge until 1.0 ns after its capturing edge. Inside the part each
data input passes one delay cell ahead of its two capture registers, so that
the falling-edge capture, which sees its clock through the slow falling edge
of the input pad, keeps its hold.

Transmit
~~~~~~~~

Each transmit lane sends a nibble on both edges of tx_clk_fwd. The receiver
on the board is given 4.5 ns of setup before, and 1.0 ns of hold after, the
edge of tx_clk_fwd that follows the nibble's launch, at the pins and with
10 pF on every transmit pin and on tx_clk_fwd. The transmit output stage is
being redesigned to meet this window at both corners. Its figures are given
in Granite-XBAR clocking, section Transmit interface window.

Control pins and SPI
~~~~~~~~~~~~~~~~~~~~

rxa_sync_n, rxb_sync_n and irq are driven from core_clk registers, and
sysref, rst_n and tx_sync_n enter synchronizers. Their budgets and those of
SPI rest on the board assumptions. In SPI mode 0 the master changes spi_mosi
after the falling edge of spi_sclk and samples spi_miso on the rising edge.
spi_cs_n must also stay high for at least 200 ns between frames.

Slack at the pins
~~~~~~~~~~~~~~~~~

The table gives the worst slack of each interface in functional operation
from run R4. Setup is judged at the slow corner, hold at every corner. For
sysref, rst_n and tx_sync_n the setup figure is the slack against their
set_max_delay bound.

.. list-table::
   :header-rows: 1

   * - pins
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, typical (ns)
     - hold, fast (ns)
   * - rxa_data
     - +2.779
     - +0.674
     - +0.580
     - +0.555
   * - rxb_data
     - +2.739
     - +1.085
     - +0.951
     - +0.849
   * - tx_data
     - +0.145
     - +0.800
     - -0.015
     - -0.482
   * - rxa_sync_n, rxb_sync_n, irq
     - +0.246
     - +5.024
     - +2.877
     - +1.855
   * - spi_mosi, spi_cs_n
     - +8.983
     - +49.305
     - +49.537
     - +49.676
   * - spi_miso
     - +4.314
     - +2.600
     - +1.301
     - +0.774
   * - sysref (bound 4.0 ns)
     - +2.440
     - not checked
     - not checked
     - not checked
   * - rst_n (bound 8.0 ns)
     - +5.057
     - not checked
     - not checked
     - not checked
   * - tx_sync_n (bound 10.0 ns)
     - +8.376
     - not checked
     - not checked
     - not checked

The transmit hold is an open item (see Open items). spi_cs_n also resets the
SPI frame logic, and its removal check keeps +0.229 ns at fast.

Test access
-----------

The part has full scan with four chains that share pins with the lanes, and
no pin of its own but test_mode and scan_en. Both must be tied low on the
board for functional operation.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clock
   * - functional
     - 0
     - 0
     - every clock as in Clocks
   * - scan shift
     - 1
     - 1
     - dev_clk at 25 MHz into every domain
   * - scan capture
     - 1
     - 0
     - dev_clk at 25 MHz into every domain

With test_mode at 1 the test clock muxes take dev_clk in place of rxa_clk,
rxb_clk, tx_clk and spi_sclk, which the tester holds still. scan_en is the
scan enable of every scan register and the test enable of every clock gate,
and it reaches them through its own buffer tree. The scan outputs replace
tx_data[0], [4], [8] and [12], and the other transmit pins and tx_clk_fwd are
low. Each chain leads with the registers on the inverted clock, then the rest
of its head domain, then core_clk registers, with a lockup latch
(sg13g2_dllrq_1) where its clock tree changes. No chain ends on the first
stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - domains in order
     - registers, L3
     - lockup latches, L3
   * - 0
     - rxa_data[0]
     - tx_data[0]
     - rxa, core
     - 1,268
     - 1
   * - 1
     - rxa_data[4]
     - tx_data[4]
     - spi, core
     - 1,268
     - 1
   * - 2
     - rxb_data[0]
     - tx_data[8]
     - rxb, core
     - 1,268
     - 1
   * - 3
     - rxb_data[4]
     - tx_data[12]
     - tx output branch, tx, core
     - 1,267
     - 2

A shift therefore takes 1,268 dev_clk cycles. The tester's timing is given in
Constraints, section Scan shift and capture. The SRAMs are outside the
chains. Their BIST pins are tied off inside the part, so the memory arrays
have no test access from the pins. The scan shift simulation (make scan-sim)
shifts a pattern through every chain of the routed netlist and must fail on a
copy with one chain cut.

Not checked, or resting on estimates
------------------------------------

- The kit's fast SRAM view is characterized at -55 C and is used for the
  fast_1p32V_m40C corner, because the kit has no other. Hold at the SRAM pins
  at fast and the figures marked (e) in the clock table rest on it.
- IR drop is analysed on VDD and VSS only. The IOVDD and IOVSS rails of the
  pad ring, which carry most of the power, are not analysed, and the current
  per rail shares the power by pad cell as stated in Supplies.
- Power is known for one workload at the typical corner only.
- The interface budgets hold for board edges of at most 0.6 ns at the pads.
  A slower edge delays the falling edge of a forwarded clock and shrinks the
  receive hold and the transmit window, which no run covers.
- The hold exceptions on sysref, rst_n and tx_sync_n rest on the crossing
  check of sign-off, which finds each pin's synchronizer, and on the bench
  runs named in Constraints. No assertion or proof covers them.
- Neither the specification nor the interface manual gives a minimum width
  for a SYSREF pulse. The testbench drives it high for 8 dev_clk cycles.
- The routing-layer check of sign-off is replaced by the project's own check
  of the routed wires (see Open items).
- The 888 DRC markers where a bond pad meets its pad cell lie inside the kit's
  cells and are not counted by the DRC check of run R4.
- Upset detection (parity, multiframe position and FIFO level checks) is not
  exercised by any bench run, and neither is a transmit FIFO restart after a
  level error (Granite-XBAR design review, findings R6 and D2).
- The bench weaknesses listed in Granite-XBAR design review, section
  Weaknesses of the bench, remain. Among them, an inverted SRAM or transmit
  register clock is told apart by timing alone.
- The assignment of the 77 pads to the 80 package leads is fixed by the
  previous part and is not held in this project.

Open items
----------

These items keep run R4 at SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - item
     - figure, run R4
     - state
   * - hold at the tx_data pins, func, fast_1p32V_m40C
     - -0.482 ns on 20 of 24 endpoints (tx_clk to tx_data[9])
     - open in the design (Granite-XBAR design review, finding D1). A delay
       chain's
       lag shrinks by 2.5 times from slow to fast and no common-path credit
       is given where the clock is the data, so no chain meets slow setup
       (+0.145 ns) and fast hold together. The output stage or the board's
       tx_clk edge has to change.
   * - hold at the tx_data pins, func, typ_1p20V_25C
     - -0.015 ns on 5 of 24 endpoints
     - the same cause as at fast
   * - routing layer of sign-off
     - 61 signal ports counted above Metal5
     - a fault of the check, which counts each port's bond pad on TopMetal2
       as routing. make check-routed finds no routed signal wire above
       Metal5, and fails on a copy of the layout with one Metal5 segment
       moved to TopMetal1.
   * - mutants, seed-2 draw
     - 25 of 30 killed (83.3%, at least 85%)
     - the survivors are listed as weaknesses of the bench in the design
       review

Rebuilding the part
-------------------

The part builds from a clean checkout with the installed sign-off command
``signoff``, the implementation tools listed in the document Tools, and the
IHP SG13G2 kit under ``$PDK_ROOT`` with the flow platform under
``$FLOW_HOME``. Every stage writes to build/flow and runs again only when the
content of its inputs changes. ``TOOL_THREADS`` sets the threads of each tool
(8 by default) and ``SIGNOFF_JOBS`` those of sign-off.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make``
     - synthesis, floorplan and pad ring, power grid, scan insertion and
       placement, with the floorplan check
   * - ``make gds``
     - clock trees, routing, the ECO stage and the filled GDS
       (build/flow/7_final.gds)
   * - ``make handoff``
     - GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF and
       SDC in build/handoff
   * - ``make signoff``
     - every stage to GDS, the whole sign-off run (about 45 minutes), then
       the project's own checks and the hand-off views. It passes only on
       SIGNOFF PASS.
   * - ``make clock-report``
     - the clock figures above, for each mode and corner, in
       build/flow/reports/clock_MODE_CORNER.rpt. It fails on a broken limit,
       a clock without sinks or a figure that can't be computed, as it does
       on L3 with ``INSERTION_LIMIT=2.0``.
   * - ``make hold-share``, ``make check-routed``
     - the hold-buffer share of the cell area and the routed floorplan and
       routing-layer check
   * - ``make scan-sim SCAN_SIM_STAGE=6_eco``
     - the scan shift simulation on the routed netlist
   * - ``make reset-check``
     - a four-state simulation in which no control output may stay unknown
       after reset
   * - ``make test``
     - the checks that CI runs
   * - ``make model``
     - the protocol models (needs the Debian package rumur)

Constraints
-----------

The constraints are written by mode. func.sdc defines the functional mode,
and shift.sdc and capture.sdc set scan_en and then read test.sdc, which the
two test modes share. margins.sdc and pads.sdc are read by every mode. After
the clock trees are built every clock is propagated. Sign-off holds the
constraints to the bounds of its configuration, which are listed beside the
constraints below. There is no multicycle path, disabled arc or clock group
in any mode.

Board assumptions
~~~~~~~~~~~~~~~~~

The budgets below rest on these properties of the board.

.. list-table::
   :header-rows: 1

   * - item
     - assumption
   * - edges at every input pad
     - 0.12 ns to 0.6 ns, 10% to 90%
   * - load on tx_data and tx_clk_fwd
     - 10 pF on each pin
   * - load on rxa_sync_n, rxb_sync_n, irq and spi_miso
     - 0.5 pF on each pin
   * - receivers of SYNC~ and irq
     - clocked from the same board reference as dev_clk at an unknown
       phase. They keep 2.0 ns of the core_clk period for board delay and
       their own setup, and need no hold.
   * - SYSREF
     - asynchronous to dev_clk. A later edge within one core_clk cycle of
       the LMFC phase is tolerated.
   * - tx_sync_n
     - asynchronous to tx_clk. A low of five tx_clk cycles or more
       restarts the output link.
   * - rst_n
     - asserted asynchronously for at least 4 dev_clk cycles
   * - SPI
     - mode 0 at up to 10 MHz, with 40% of the period (40 ns) for each
       direction. spi_cs_n moves only while spi_sclk is low.

Margins and pads, every mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - constraint
     - applies to
     - reason
   * - set_clock_uncertainty -setup 0.25, -hold 0.05
     - every clock
     - the specification's setup and hold uncertainty
   * - set_timing_derate -early 0.95, -late 1.05 on cell and net delays
     - every path
     - the specification's 5% on-chip variation
   * - set_input_transition -min 0.12, -max 0.6
     - every input
     - the board edges at the pads that the interface and clock budgets are
       derived for
   * - set_load 10.0 pF
     - tx_data[*], tx_clk_fwd
     - the board load of the transmit pins, which sign-off also holds
       (10,000 fF in func)
   * - set_load 0.5 pF
     - rxa_sync_n, rxb_sync_n, irq, spi_miso
     - the board load of the slow outputs, which sign-off also holds
       (500 fF in func, and on every port in shift and capture)

The loads lie above the pad cells' own Liberty capacitance limits but inside
their delay tables. Sign-off therefore lists the pad pins of the transmit
outputs, and those of the slow outputs, which carry about 2.1 pF with the
pad's own pin, as macro pins that are held to their tables' range.

Functional mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - definition
     - sign-off bound
     - reason
   * - core_clk
     - create_clock, 8.333 ns on dev_clk
     - period at most 8.333 ns
     - the core clock, three times the character rate
   * - rxa_clk, rxb_clk, tx_clk
     - create_clock, 20.0 ns on the pin of the same name
     - period at most 20.0 ns
     - the forwarded receive clocks and the transmit clock
   * - tx_clk_fwd
     - create_generated_clock -combinational on the output port tx_clk_fwd,
       source tx_clk
     - period at most 20.0 ns
     - tx_clk_fwd leaves through the same DDR register, mux and pad type as
       the data, so it is defined on the port and the data is timed at the
       pins. It is traced through the mux select alone, because the
       registers ahead of the mux hold constants and their clock-to-output
       arc is no path of the clock.
   * - spi_clk
     - create_clock, 100.0 ns on spi_sclk
     - period at most 100.0 ns
     - the SPI clock at 10 MHz

Sign-off requires at least 0.25 ns of setup and 0.05 ns of hold uncertainty
on every clock.

.. list-table::
   :header-rows: 1

   * - case analysis
     - reason
   * - test_mode = 0
     - the test clock muxes pass the functional clocks and the reset
       synchronizers are in use
   * - scan_en = 0
     - scan shift is off

.. list-table::
   :header-rows: 1

   * - ports
     - clock and edges
     - delay (ns)
     - sign-off bound
     - reason
   * - rxa_data[*]
     - rxa_clk, rising and falling
     - input -max 4.5, -min 1.0
     - -min at most 1.0, -max at least 4.5, both edges, at the pin
     - the receive window
   * - rxb_data[*]
     - rxb_clk, rising and falling
     - input -max 4.5, -min 1.0
     - -min at most 1.0, -max at least 4.5, both edges, at the pin
     - the receive window
   * - tx_data[*]
     - tx_clk_fwd, rising and falling
     - output -max 4.5, -min -1.0
     - -min at most -1.0, -max at least 4.5, both edges, at the pin
     - the transmit window (setup 4.5 ns and hold 1.0 ns at the receiver)
   * - rxa_sync_n, rxb_sync_n, irq
     - core_clk, rising
     - output -max 2.0, -min 0.0
     - -min at most 0.0, -max at least 2.0, at the pin
     - the budget of the receivers of SYNC~ and irq, which sample them on
       clocks from the same board reference at an unknown phase (Board
       assumptions)
   * - spi_mosi
     - spi_clk, falling
     - input -max 40.0, -min 0.0
     - -min at most 0.0, -max at least 40.0, at the pin
     - in SPI mode 0 the master changes spi_mosi after the falling edge
   * - spi_cs_n
     - spi_clk, rising
     - input -max 40.0, -min 0.0
     - -min at most 0.0, -max at least 40.0, at the pin
     - spi_cs_n moves only while spi_sclk is idle, so it is timed from the
       rising edge like spi_miso, and its path through the frame reset to
       spi_miso stays within one period
   * - spi_miso
     - spi_clk, rising
     - output -max 40.0, -min 0.0
     - -min at most 0.0, -max at least 40.0, at the pin
     - the master samples spi_miso on the rising edge
   * - sysref
     - core_clk, rising
     - input 0.0
     - none
     - only makes the pin a timed start for its bound below
   * - rst_n
     - core_clk, rising
     - input 0.0
     - none
     - only makes the pin a timed start for its bound below
   * - tx_sync_n
     - tx_clk, rising
     - input 0.0
     - none
     - only makes the pin a timed start for its bound below

Every exception of the functional mode is a bound on an asynchronous path
with its hold check removed. Those on sysref and tx_sync_n lie within one
clock, as does that on rst_n where it reaches the core_clk reset
synchronizer.

.. list-table::
   :header-rows: 1

   * - exception
     - paths
     - reason
     - covered by
   * - set_max_delay 4.0 -ignore_clock_latency, set_false_path -hold
     - from sysref, within core_clk
     - SYSREF is asynchronous and enters a two-flop synchronizer in
       lmfc_ctrl. Half a core_clk period keeps its pad-to-synchronizer delay
       short enough that an edge is seen within the one-cycle tolerance of
       the phase check.
     - the crossing check of sign-off (synchronizer from sysref) and
       test=ilas_sysref (SYSREF one cycle early or late is tolerated, two
       cycles are flagged), no assertion
   * - set_max_delay 8.0 -ignore_clock_latency, set_false_path -hold
     - from rst_n, to the reset synchronizers of every domain
     - rst_n is asserted asynchronously and released through a reset
       synchronizer in every domain. A bound just under one core_clk period
       has the pad net buffered like a signal net, so that every domain
       enters reset within a cycle of the others.
     - the crossing check of sign-off (reset scheme from rst_n), make
       reset-check and test=reset_spi_pin (rst_n in mid-traffic), no
       assertion
   * - set_max_delay 10.0 -ignore_clock_latency, set_false_path -hold
     - from tx_sync_n, within tx_clk
     - SYNC~ of the output link is asynchronous and enters a two-flop
       synchronizer on tx_clk. Half a tx_clk period keeps the five-cycle
       restart count exact to within one cycle.
     - the crossing check of sign-off (synchronizer from tx_sync_n) and
       test=tx_fault (a low of four cycles is ignored, one of five restarts
       the link), no assertion
   * - set_max_delay 8.0 -ignore_clock_latency, set_false_path -hold
     - between core_clk and each of rxa_clk, rxb_clk, tx_clk and spi_clk,
       both ways
     - every crossing is a two-flop synchronizer, a Gray pointer or data
       qualified by one, so each is bounded below one core_clk period
       instead of being timed against its clocks. The bound keeps Gray bits
       and qualified data within one destination cycle of each other.
     - the crossing check of sign-off, which matches every crossing to a
       synchronizer, qualified, static or reset entry of its configuration

Scan shift and capture
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - constraint
     - mode
     - reason
   * - create_clock core_clk, 40.0 ns on dev_clk
     - shift, capture
     - every domain runs on dev_clk through its test clock mux, so core_clk
       is the only clock. Sign-off bounds its period at 40.0 ns.
   * - set_case_analysis 1 test_mode
     - shift, capture
     - the clock muxes select dev_clk and the reset synchronizers pass rst_n
       straight through
   * - set_case_analysis 1 scan_en
     - shift
     - every scan register takes its chain input
   * - set_case_analysis 0 scan_en
     - capture
     - every scan register takes its functional input
   * - set_input_delay -max 10.0, -min 5.0 on core_clk
     - shift, capture
     - the tester drives rst_n, sysref, spi_cs_n, spi_mosi, rxa_data,
       rxb_data and tx_sync_n 5 to 10 ns after the dev_clk edge, and holds
       the functional clock pins still. Sign-off requires -min at most
       5.0 ns and -max at least 10.0 ns on every input.
   * - set_output_delay -max 10.0, -min 0.0 on core_clk
     - shift, capture
     - the tester strobes every output 10 ns before the next dev_clk edge.
       Sign-off requires -min at most 0.0 ns and -max at least 10.0 ns on
       every output.

The test modes have no exception. rst_n, sysref and tx_sync_n are timed as
data on core_clk there, and the crossing check treats rst_n as a tester input
on core_clk.
