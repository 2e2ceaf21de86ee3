Granite-XBAR design review
==========================

The plan of Granite-XBAR was reviewed before design work by working concrete
cases through it. Each row below is a fault shown with a failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named by their plusarg (test=NAME). Slack checks are those of
sign-off, per mode and corner.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - spi_sclk runs only inside a frame, so a reset synchronizer on it holds
       the SPI logic in reset through the first two edges after rst_n and the
       first frame loses bits. A read answered through a two-flop toggle
       arrives at edge 10, after bits 7 and 6 have left.
     - high
     - The SPI frame logic is reset asynchronously while spi_cs_n is high and
       released as it falls. A read frame has a dummy byte between address and
       data. There is no SPI soft reset bit.
     - test=registers (first frame after rst_n), test=reset_spi_pin (after an
       aborted frame), test=reset_core, test=reset_rx, test=reset_tx (after
       each soft reset)
   * - DR2
     - A transmit lag built into the tx tree (2.5 ns at slow) shrinks to
       1.2 ns at fast, and the pad's rise and fall difference at 10 pF and 5%
       OCV leave 0.55 to 0.69 ns at the pins against 1.05 ns of hold. A deeper
       tree breaks the 3.5 ns insertion limit.
     - high
     - tx_clk_fwd passes the same DDR register, mux and pad type as the data.
       The lag comes from a matched delay chain between each data mux and its
       pad, derived in Granite-XBAR clocking and sized by STA at the pins. See
       also D1.
     - slack setup and output_hold on tx_data in func at slow and fast, and the
       clock report (tx insertion)
   * - DR3
     - Counted from the release register, release_ctrl (C-2), a repeater
       register (C-1) and the port register (C0) to the FIFO write (C6) take
       8 cycles, over the limit of 7.
     - high
     - The release register drives the six port registers directly, and
       unpack merges into crossbar stage 1. Release to FIFO write takes 6
       cycles, with one in reserve.
     - the RTL's release-latency assertions (6 cycles for every lane, all
       ports of a link in one cycle), test=workload
   * - DR4
     - The south SRAMs rotated by 90 degrees turn their Metal4 supply bars
       parallel to the horizontal Metal5 straps. No strap crosses them and
       three SRAMs are unpowered.
     - high
     - Every SRAM is placed in R0 or MX. Group B becomes a stack standing on
       the south edge.
     - the floorplan check in CI (macro orientation), the grid and lvs checks of
       sign-off
   * - DR5
     - IOPadIn falls 0.68 to 0.86 ns after its pin at slow but rises in
       0.13 ns. A rising data bit reaches a falling-edge capture flop at about
       1.12 ns and the clock at 1.7 to 1.86 ns, a hold slack of about -0.6 ns
       on 24 flops.
     - medium
     - One delay cell on every receive data input, ahead of both capture
       flops, with hold budgeted at both corners from each pad's rise and fall
       delays. See also D3.
     - slack hold in func at slow and fast on the rxa_data and rxb_data paths
   * - DR6
     - A depth chosen by cell count alone could be 4. With two-flop Gray
       crossings both ways and no stall, 4 and 6 entries run full or empty
       for some board phases, 8 for none.
     - medium
     - The minimum depth of 8 is derived in the Granite-XBAR specification,
       section Transmit FIFO depth. The depth is set within 8 to 16 as the
       pointer code allows, and no logic is added to reach a size.
     - test=workload_skew (several tx_clk phases, no lost or repeated
       character), test=workload (lane_rate_ppm of at least 999,000)
   * - DR7
     - 27 east pads of 80 um fill a 2,800 um die exactly and leave no room for
       the I/O fillers that the supply pads need beside them, so the ring
       fails DRC.
     - medium
     - The die is 2,808 um, from the east pads and a 1 um filler on each side
       of each supply pad, as derived in Granite-XBAR floorplan, section Die
       and pad ring.
     - the drc check of sign-off on the pad ring, and the floorplan script prints
       the derivation
   * - DR8
     - A reset of one domain alone clears only its half of a crossing. An SPI
       reset after three transfers turns the request toggle from 1 to 0, which
       the core takes as a new write of 0 to register 0. A tx reset with write
       pointer 13 and read pointer 9 makes a three-bit Gray change and reads 13
       stale entries. A core soft reset written over SPI replays its own
       write.
     - high
     - Every crossing is reset as a pair, and stays closed until both sides
       are out of reset. Soft reset bits clear themselves and act only after
       the SPI write that set them has been acknowledged.
     - test=reset_core, test=reset_rx, test=reset_tx, test=reset_spi_pin
       (no transfer that was not issued, no stale entry, an access in the
       first cycle after the reset)

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The end of every SPI frame reset the register handshake, so a write
       could be repeated or lost.
     - high
     - spi_cs_n resets only the bit counter and the frame state. The request
       toggle, the held address and data and the core's half of the handshake
       are reset by rst_n only.
     - test=reset_spi_pin, test=registers, test=reset_core
   * - R2
     - Transmit lanes could start one character apart.
     - high
     - One tx_link_ctrl with one tx_sync_n synchronizer starts the reads of
       all five FIFOs in the same tx_clk cycle, once every FIFO has reached its
       start level.
     - test=workload, test=tx_fault, test=reset_tx (ILAS in the same
       character on every lane)
   * - R3
     - A periodic SYSREF near a core clock edge moved the LMFC by one cycle.
     - medium
     - The LMFC aligns on the first SYSREF after reset or arm. A later
       difference of one cycle is ignored and a larger one is flagged.
     - test=ilas_sysref
   * - R4
     - One release and one word phase for six lanes could not restart a single
       link. With F = 1 and K = 17 a multiframe is 8.5 words, so a restarted
       link's word phase differs from the running one.
     - high
     - The release register has one bit per link, and each read port has its
       own word phase, restarted only by its own link's release.
     - test=failover (K = 17 restart of one link while the other runs) and the
       RTL's release-latency assertions
   * - R5
     - Two failing lanes of one link were both mapped to the same spare.
     - high
     - A spare serves one logical lane, the lowest failing one first. A spare
       in use or failed keeps the map, resynchronizes the link and raises irq.
     - test=failover, test=monitor
   * - R6
     - A single upset in a read address misaligned a lane without any sign.
     - medium
     - Multiframe flags are checked against the LMFC at every boundary, stored
       characters carry parity, FIFO levels have a window and the maps carry
       parity.
     - the upset runs (below, Weaknesses of the bench): test=upsets flips
       one bit in a read address, in a stored parity bit and octet, in the
       active map of each link, in the transmit fault map and in a transmit
       FIFO's Gray pointer, and checks the flag, irq, recovery and that the
       other links lose no character. test=upset_fifo_count flips a bit of
       a transmit FIFO's read count and checks the restart of the reads

Findings of the derivations
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The tx_clk pad falls 0.55 to 0.73 ns later than it rises, so the half
       period from a falling to the next rising edge of tx_clk_fwd is that
       much shorter. With the output pad's rise and fall difference and 5% OCV
       on both whole paths, no delay chain meets both checks. Five delay cells
       leave 0.77 ns of lag at fast against 1.05 ns, six leave 1.01 ns at fast
       and 4.68 ns at slow against 4.52 ns (0.6 ns board edge), and six with a
       shorter seventh (sg13g2_dlygate4sd1_1) reach 1.09 ns at fast but
       4.92 ns at slow.
     - high
     - Fixed by a new output stage, reviewed before it entered the design (rows T1
       to T4 below): each pin is the xor of a rising-edge and a
       falling-edge register, so data and tx_clk_fwd share the tree and
       earn common-path credit; a duty-cycle restorer follows the tx_clk
       pad; the rising nibble gets an extra lag. On the routed layout of
       commit 942dfcf, sign-off gives setup +0.125 ns at slow and hold
       +0.105 ns at fast and +0.77 ns at typical at the pins, derived term
       by term in Granite-XBAR clocking, section Transmit interface window.
     - slack setup and output_hold on tx_data in func at every corner
       (run record Transmit output stage)
   * - D2
     - A start at TX_FIFO_DEPTH / 2 + 1, as after draining a FIFO from above
       after a level error, lets the write side see 8 entries in an 8-entry
       FIFO for some phases, so it runs full again.
     - medium
     - The read start is taken when the FIFO that gates it shows exactly
       TX_FIFO_DEPTH / 2 (Granite-XBAR specification, Transmit FIFO depth).
     - test=workload_skew, and test=fifo_restart of the upset runs: two
       stalls of tx_clk overfill every FIFO, which is drained from above,
       and each start of the reads is checked at exactly TX_FIFO_DEPTH / 2
       with the fill afterwards within TX_FIFO_DEPTH / 2 and three more.
       test=fifo_overflow_even adds a third stall that refuses an even
       number of writes
   * - D3
     - The receive delay cell gives 0.67 ns (rising) at slow at its real load,
       not 0.8 ns. Hold at the falling-edge capture then holds only while the
       clock branch from the pad to those flops stays within 1.0 ns at slow and
       0.78 ns at fast, with board edges of 0.6 ns. At 1.0 ns edges the slow
       budget falls to 0.8 ns.
     - medium
     - The falling-edge capture flops sit on a shallow branch, given in
       Granite-XBAR clocking, section Receive clocks. Port skew keeps that
       branch near its domain's mean, beyond the 1.0 ns budget, and hold
       repair adds input delay instead: +0.75 ns of hold at slow and
       +0.59 ns at fast at the ECO layout of commit e6612ca.
     - slack hold in func at slow and fast on the rxa_data and rxb_data
       paths, and the clock report (rx insertion)
   * - D4
     - The SRAM's internal clock delay grows with the B_CLK slew, from
       0.79 ns to 0.89 ns at 0.107 ns and 0.96 ns at 0.192 ns at slow, so a
       slow B_CLK edge raises the address hold that the early tap must
       cover.
     - low
     - The early tap is set from the least delay, and hold at the SRAM pins
       is checked by STA at the actual slews.
     - slack hold in func at slow and fast, and the clock report
   * - D5
     - The early SRAM tap scales like the tree (about 0.55 from slow to fast),
       but the SRAM's internal delay scales from 0.79 to 0.29 ns, so the tap is
       0.14 ns too early at fast.
     - low
     - The skew budget of Granite-XBAR clocking allocates 0.14 ns at fast.
     - the clock report at both corners
   * - D6
     - The specification's hierarchy table gave u_tx_fwd the same delay chain
       as the data, which would leave no lag between data and tx_clk_fwd.
     - medium
     - u_tx_fwd has the same register, mux and pad type as the data, without
       the chain.
     - slack output_hold on tx_data in func at slow and fast
   * - D7
     - The kit's fast SRAM view is characterized at -55 C, not at the
       fast_1p32V_m40C corner of the other libraries.
     - low
     - None, because the kit has no other fast SRAM view. Hold at the SRAM
       pins at fast is timed with this view.
     - slack hold in func at fast
   * - D8
     - A tx_clk_fwd defined as a divided clock lets STA trace it through the
       clock to output arc of the constant registers ahead of the mux, which
       is no path of the clock, and the hold at the pins comes out about
       0.8 ns worse than the circuit.
     - medium
     - tx_clk_fwd is traced through the mux select only (a combinational
       generated clock), as Granite-XBAR clocking, section Transmit clock,
       gives.
     - slack output_hold on tx_data in func at slow and fast. With the xor
       output stage the registers are the clock's real path, and
       tx_clk_fwd is generated with -edges {1 2 3} through them

Review of the transmit output stage
-----------------------------------

The output stage that closes D1 was reviewed before it entered the design, from the
requirements, Granite-XBAR clocking and the proposed stage, with an STA
model of one bit at slow, typical and fast and at board edges of 0.12 and
0.6 ns. Cases worked that passed: hold at fast for both launches, setup and
hold at the other corners (at least +0.69 ns), the generated clock traced
through the xor from the matching tx_clk edge, no glitch at the xor (its
inputs change at least 7.6 ns apart at slow), nibble order and latency at
the pins as Granite-XBAR interface gives them, pins low in tx reset, pulse
width at the flops, tx insertion under 3.5 ns, and test mode and scan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The restorer's correction came from its load. In the proposal the
       NOR drove a buf_16 input; beside the tx clock mux it drives 3 fF, and
       the pair then takes back 0.03 ns of the pad's 0.87 ns distortion.
       On the routed tree, setup at slow on the falling launch misses by
       about 0.16 ns, and the two slow setups add to 0.2 ns whatever the
       restorer does, with the proposed chain of six cells and one trim.
     - high
     - The common chain lost its trim cell, the restorer became a
       nand4_1 and a nor4_2 with one switching input each, placed beside
       the tx clock mux by the flow, and the chains were set by STA at the
       pins on the routed layout. A restorer with a buffer as fixed load
       cost 0.13 ns of the slow setup sum and was dropped.
     - slack setup and output_hold on tx_data in func at every corner
   * - T2
     - Part of the setup slack at slow is common-path credit across
       opposite edges (0.17 ns on the routed layout), which assumes that a
       shared cell's rise and fall delays vary together.
     - low
     - None in the design. The assumption is stated in Granite-XBAR
       clocking, section Transmit interface window.
     - slack setup on tx_data in func at slow
   * - T3
     - When the tx reset is asserted, both registers of a bit clear at once,
       but the cleared rising-edge register reaches the xor only after its
       extra lag, so a low data pin pulses high for up to 1.0 ns at slow.
     - low
     - Each register of a bit takes the reset from a delay cell of its
       own, and fall_state through a lag matched to the extra lag, under a
       pulse limit at the pad's input (Granite-XBAR specification, section
       Transmit reset pulse).
     - make tx-reset-pulse at slow and fast, make tx-reset-pulse-case
   * - T4
     - Every tx flop's clock passes the restorer. A single-event transient
       on a small node there clocks the whole tx domain.
     - low
     - The NOR, which drives the tree, is a drive-2 cell. The NAND stays a
       drive-1 cell, because stronger gates or a buffer as load cost setup
       at slow; its node is listed as a weakness.
     - none

Findings of the layout and sign-off runs
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The placer keeps cells of no region out of every region, so clock
       leaf buffers and repair buffers for registers in an SRAM channel were
       set down outside it, up to 260 um from their loads (clock pin slew
       170 ps at typical, SRAM input slew 0.87 ns).
     - medium
     - Far leaf buffers move to their registers, new cells join the region
       they stand in, and the ECO moves a lone buffer beside the SRAM pin it
       drives.
     - sign-off clocks (slew) and electrical
   * - L2
     - With the rising-edge receive capture flops on a shallow branch, they
       stood 1.0 to 1.2 ns ahead of their domain's mean, beyond the port
       skew limit of 0.6 ns.
     - medium
     - Only the falling-edge flops keep the shallow branch, which is delayed
       for rxb_clk.
     - sign-off clocks (port_skew)
   * - L3
     - The 4 mA pads of rxa_sync_n, rxb_sync_n and irq took 4.1 ns at their
       pin load of 2.1 pF and missed the 2.0 ns output budget by 1.1 ns.
     - medium
     - 16 mA pads.
     - sign-off slack (setup in func at slow)

Weaknesses of the bench
-----------------------

Sign-off's bench may not reach inside the design, and its mutant netlist
keeps no internal names, so the runs that force an upset are built apart.
They are compiled into the same bench when UPSET_RUNS is defined and run as
test=upsets, test=fifo_restart, test=upset_fifo_count and
test=fifo_overflow_even, in the simulator and in Verilator. They are not
part of sign-off's bench or of its mutant draws. All four pass on the RTL
whose transmit FIFO loads its addresses from the pointers and acknowledges
each overflow toggle. Before that change the last two failed: an upset read
count left the read address eight places off, and an even number of refused
writes cancelled in the overflow report.

Earlier survivors are now caught by runs of sign-off's bench.
test=reset_spi_pin sends four K28.5 from the first nibble that each lane
takes after rst_n, or one nibble earlier, or after idle bits, which catches
a reset synchronizer stage stuck, a capture flop without reset and a comma
lock without a comma. test=registers raises scan_en and expects wrong
characters on every logical lane. Every run checks that tx_clk_fwd rises
after rising edges of tx_clk and that tx_data changes only after its
edges.

On the RTL with the new transmit FIFO and output stage, the draws give the
figures below. No test was added for their survivors. None was seen to
change an output pin, and three are proved never to.

.. list-table::
   :header-rows: 1

   * - draw
     - all mutants
     - control mutants
   * - default
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
   * - seed 2
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
   * - seed 3, on the RTL before that change
     - 23 of 30 (76.7%)
     - 19 of 20 (95%)

The seed-3 draw was held out from the work on the bench and run once. It
stays under the bar of 85% and was not run again on this RTL.

Each survivor of the default and seed-2 draws is kept as a patch of the RTL
in tests/cases, and make survivors checks the claims of the survivor table
below. It is not part of make test. The bench's eleven runs are simulated
on the design and on each mutant under a top that records every change of
every output pin, and a run that does not end in BENCH PASS, or a trace that
differs from the design's, fails. The held_pairs register of the gearbox
mutant has no reset and stays unknown in four-state simulation, where the
unknown reaches the pins in four runs, so that gearbox alone runs in two
states from a random start, once for each of six seeds. The seeds are
meant to start it in each of its five phases, but which phase a seed gives
is not checked. Three survivors are also proved by
k-induction in the formal tools, with the design's module and its patched
copy side by side and every output compared at every step. The clock, the
resets and the other inputs are free in these proofs, except as the
survivor table states, and a proof that is not decided fails. Each check is also run on a
patch that changes an output and must fail there: the proofs on a link
enable inverted in remap_ctrl, a frame count of link A that steps by two
in ilas_check and write data loaded in idle cycles in rx_buffer_write, the
trace compare on send_data held low in the transmit lanes. On the 1.0 RTL
every claim holds.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - proof, remap_ctrl against the '!boundary' mutant
     - proved, 4 s
   * - proof, ilas_check against the unreset frame counter
     - proved, 11 s
   * - proof, rx_buffer_write against the write address mutant
     - proved, 1 s
   * - pin traces, the four survivors other than the gearbox
     - 11 runs each, BENCH PASS and the design's trace in every run
       (2,229,698 pin changes each)
   * - pin traces, the gearbox mutant
     - 11 runs at each of 6 seeds, BENCH PASS and the design's trace in
       every run
   * - the proofs on the three patches that change an output
     - each fails at a counterexample on an output
   * - the trace compare on send_data held low
     - fails in every run

.. list-table::
   :header-rows: 1

   * - draw
     - surviving mutant
     - why the bench does not see it
   * - default
     - rtl/remap_ctrl.sv line 100, '!boundary' stuck at 1
       (tx_shadow_pending)
     - The transmit map is then reloaded from TX_FAULT at every boundary.
       TX_FAULT and its write strobe load at the same edge, and a chip reset
       clears TX_FAULT with the core, so after each load the active
       transmit map equals TX_FAULT until the next write, which sets the
       pending flag in the design as well. Proved for remap_ctrl under
       that assumption on its inputs, with the map clock gate modelled as
       a latch and an AND gate. Only an upset of the transmit select
       registers, which carry no parity, would show it: the design keeps
       such an upset until the next TX_FAULT write, and the mutant clears
       it at the next boundary.
       No upset run covers that case
   * - default, control
     - rtl/ilas_check.sv line 52, the frame counter of link A never reset
     - Every use of the counter is gated by check, which is reset and
       rises only at a boundary slot that also clears the counter. A link
       that is not released clears it as well. Proved for ilas_check with
       its inputs and resets free
   * - default, control
     - rtl/rx_gearbox.sv line 24, held_pairs of u_rx_a2 never reset
     - After a reset of link A the code groups of A2 start in the phase
       that the reset froze, with up to eight zero bits ahead of the first
       nibble. No bit is lost, the comma alignment finds the same
       characters, and the receive buffer absorbs the shift of less than
       one character. Not proved. The pin trace is unchanged with the
       gearbox started in each of its five phases, so each rxa reset of
       the runs is seen at every phase. The pin trace over thirty rxa
       resets given here before was not kept and is withdrawn
   * - seed 2
     - B_CLK of u_sram_b0 inverted
     - The SRAM then reads on the falling edge, half a cycle early, so the
       capture flops take each word one cycle early, in the cycle of the
       read slot in which no character is taken. A word is read only after
       its write pointer has crossed, so it is never written in between.
       Only setup and hold at the SRAM pins differ, which the timing checks
       cover. Not proved
   * - seed 2, control
     - rtl/rx_buffer_write.sv line 51, word_ready inverted in the write
       address logic
     - The address then follows the pointer in cycles without a write, and
       holds the same value as in the design in every write cycle, because
       word_ready is never high in two cycles in a row. The SRAM's A_MEN is
       the write enable, so only idle address pins differ. Proved for
       rx_buffer_write: write enable, write data and Gray pointer are
       equal, and the address is equal whenever the write enable is high

The seed-3 survivors, on the RTL before the transmit FIFO and output stage
change, were these.

.. list-table::
   :header-rows: 1

   * - surviving mutant
     - why the bench does not see it
   * - rtl/dec_8b10b.sv line 183, K23.7 decode of u_rx_b2
     - no run sends K23.7, K27.7, K29.7 or K30.7
   * - rtl/rx_buffer_read.sv line 164, parity_error of u_read_b1 stuck at 0
     - only the upset runs corrupt a stored character
   * - rtl/rx_lane.sv line 51, config_load of u_rx_b0 inverted
     - no run changes K_CONFIG, THRESHOLD or WINDOW and then checks that a
       lane keeps the old value until its reset
   * - rtl/rx_ddr_capture.sv line 43, word of u_rx_b0 never reset
     - its inputs are held at zero in reset, so it holds zero anyway
   * - A_DIN[14] of u_sram_b1 stuck at 1
     - bits 15 to 13 of a stored character are spare and never read
   * - the test mux of tx_data[1] stuck in function
     - no run sets test_mode, where the pin is 0 in the RTL
   * - rtl/xbar_stage.sv line 25, a select constant of T2 inverted
     - T2 carries only logical lane 2 or nothing, and the changed select is
       never used
   * - rtl/core_top.sv line 163, the rxa reset lost on bit 0 of the write
       pointer synchronizer of A0
     - not settled

Review of release 1.0
---------------------

A reading of the released design found the faults below. Release 1.1
mends them as a functional ECO on the routed 1.0 database, with its RTL,
bench and constraint changes kept as patches (Granite-XBAR specification,
section Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - remap_ctrl keeps tx_select, tx_idle and active_tx_map in registers
       of their own, loaded beside tx_fault_active, and only
       tx_fault_active has a parity bit. An upset of bit 0 of tx_select in
       mid-traffic sends another logical lane, or none, to T0 until the
       next TX_FAULT write, and IRQ_STATUS[5] stays low.
     - high
     - Every register loaded from the fault mask is compared in every
       cycle with the decode of tx_fault_active, and a difference acts as
       a parity error of the mask: at the next boundary the whole
       transmit map reloads from TX_FAULT, IRQ_STATUS[5] is set and the
       output link restarts. No register is added.
     - test=upset_tx_map, an upset run into every bit of the five
       registers: fails on the 1.0 RTL, passes on the patched RTL and on
       the ECO's routed netlist; sign-off's equiv and rtl of the ECO
       netlist against the patched RTL
   * - E2
     - rxa_sync_n, rxb_sync_n, irq and spi_miso were timed at 0.5 pF, and
       SYNC~ and irq as synchronous outputs with a 2.0 ns budget, while
       their receivers run at an unknown phase. At the 10 pF board load the
       core_clk outputs miss by about 1.7 ns at slow, and the 4 mA pad of
       spi_miso takes 10.3 ns and misses the SPI budget by 3.4 ns.
     - medium
     - 10 pF on all four in functional mode. SYNC~ and irq are bounded at
       8.0 ns from their register, with a zero output delay that keeps a
       hold check against the launching edge, as Granite-XBAR integration
       notes, section Board assumptions, derives. spi_miso
       keeps its SPI budget and gets the 16 mA pad, swapped in place.
     - sign-off slack, electrical and constrained on the four outputs in
       func at every corner, on the ECO layout
   * - E3
     - Survivors of the seed-3 draw showed gaps of the bench: no run sent
       K23.7, K27.7, K29.7 or K30.7, no run changed K_CONFIG, THRESHOLD or
       WINDOW and checked that a lane keeps the old value until its reset,
       and a stored character's parity error was corrupted only in the
       upset runs.
     - medium
     - test=monitor sends the four control characters on every lane and
       checks them as data octets. test=reset_rx changes THRESHOLD and
       WINDOW, and test=failover K_CONFIG, and both check that each link
       keeps the old value until its own reset. A stored parity error can
       only be made by forcing inside the design, so it stays in
       test=upsets, outside sign-off's bench and its draws.
     - the seed-3 draw again and one seed-4 draw on the 1.1 sources (runs
       record Release 1.1)
   * - E4
     - The survivor proofs and pin traces of the default and seed-2 draws
       were claimed but not kept.
     - low
     - Kept as mutant patches and scripts behind make survivors, outside
       CI. One claim, the pin trace over thirty rxa resets, was not
       repeatable and is withdrawn.
     - make survivors (section Weaknesses of the bench)
   * - E5
     - Granite-XBAR floorplan, section Core and utilization, still sized
       the core from 32,000 cells at 25 um2 (die 2,519 um).
     - low
     - The section gives the frozen figures of the specification's
       Outline.
     - reading

Review of the transmit map check
--------------------------------

The E1 change and the spi_miso pad were reviewed before the ECO was built,
from the requirements, Granite-XBAR interface, section Upsets, and the
proposed patch, by working cases through a bench of remap_ctrl with
lmfc_ctrl, irq_ctrl and the map clock gate. Cases worked that passed:
every single-bit upset of the five registers for all sixteen fault masks,
at six times around the boundary (3,168 cases), an upset in the boundary
cycle and on the load edge, an upset with a TX_FAULT write before and in
the boundary cycle, an upset with a second fault standing or pending, rst_n
over a pending upset, two upsets in one multiframe (96 cases), an upset in
the load cycle of a new mask, every one of the 256 TX_FAULT transitions with
no false detection, and scan shift. The tx soft reset and an upset during
ILAS were reasoned from the RTL, not simulated. The 1.0 remap_ctrl fails
13,440 of that bench's 25,362 sweep checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The pad change was argued at a load that the constraints did not
       give: spi_miso was timed at 0.5 pF, where the 4 mA pad meets its
       budget, so sign-off would never check the fix.
     - medium
     - The 1.1 constraints give the four slow outputs the 10 pF board load
       (E2), and the ECO's sign-off configuration holds spi_miso to it.
     - sign-off sdc and slack on spi_miso in func
   * - M2
     - With mask 0x1 active, an upset of tx_fault_active[3] makes the mask
       read 0x9. A TX_FAULT write of 0x9 in the boundary cycle then loads
       two faults, and logical lane 3 is lost, but IRQ_STATUS[2] stays low,
       because the corrupted mask already equals the written value.
     - low
     - A write that meets a repair at a boundary counts as a change of the
       mask, so a second fault written then is reported.
     - the review bench; sign-off's equiv and rtl of the ECO netlist
       against the patched RTL
   * - M3
     - The pad is kept as placed and cannot take another cell, and a
       swapped pad would keep the name g_4ma that the RTL no longer has.
     - low
     - The ECO swaps the cell, renames the pad and its bond pad as the RTL
       names them, and keeps the pad fixed.
     - sign-off frozen (the two pad cells are the only other names under
       except) and equiv; the pad list
   * - M4
     - Outside the change: an upset that makes map A show the spare A2 in
       use, with a failure of A1 in the same multiframe, blocks the
       failover, and the map reloads with A1 in it and the spare free. The
       failure is taken on its rising edge only, so no later boundary
       tries again.
     - low
     - While a link's map shows a parity error, its pending failures are
       hidden from the failover and kept across the boundary, so the map
       reloads first and the failover is judged on the reloaded map at the
       next boundary (Granite-XBAR interface, section Upsets).
     - test=upset_rx_failover, an upset run: fails on the 1.1 RTL without
       the change, passes with it and on the ECO's routed netlist; sign-off's
       equiv and rtl of the ECO netlist against the patched RTL
   * - M5
     - Outside the change: core_top's stage_tx_select, stage_tx_idle,
       entry_idle and entry_restart carry no check. An upset of the first
       three lasts one cycle, but one of entry_restart restarts the output
       link with no interrupt.
     - low
     - A restart flag in the entries without a pending restart request can
       only come from an upset, and sets IRQ_STATUS[5]. An upset of the
       other three lasts one cycle and corrupts the characters of one
       entry, as an upset of any register of the data path does. The
       review of this fix found the same failing case in the FIFO entries
       (N2), which a second check covers.
     - test=upset_entry_restart, an upset run: fails on the 1.1 RTL without
       the change, passes with it and on the ECO's routed netlist; sign-off's
       equiv and rtl; make review-proofs (the invariant that the check
       rests on, by k-induction)

Review of the failure hold and restart flag checks
--------------------------------------------------

The fixes of M4 and M5 were reviewed before the ECO was built, from the
requirements, the specification's Upsets section and the proposed patch.
Cases worked that passed: an upset of each of the ten receive map and
parity bits against no failure and a failure of each of the six lanes (70
cases), and a failure rising in the boundary cycle, an upset in the
boundary cycle, a map write in the same multiframe or in the boundary
cycle, a link reset or rst_n over the upset and two failing lanes of one
link. The patched and the 1.1 remap_ctrl ran side by side for 1,000,000
random cycles without an upset and gave the same outputs. The 1.1
remap_ctrl before the change fails 29 of those cases. The invariant of the
restart flag check (no flag without a pending request) was proved by
k-induction on lmfc_ctrl, remap_ctrl and the entry registers, with every
input free and the map clock gate taken as open. A second review of the
revised patch ran the whole 1.1 bench with a checker of the five lanes'
flags bound in: no read without an injected upset had differing flags, in
18 runs, nor in a bench of the five FIFOs and tx_link_ctrl swept over 125
clock phases at the depth of 15 and over depths 8 and 16. That is
simulated, not proved. A third review, of a first fix of N1, is summarized
in N1's row. A fourth review, of the map copies and the request copy that
mend N1 and N2, worked an upset of each map, parity and copy bit with and
without a failover, in the boundary cycle, with a write pending or landing
in the boundary cycle, with a link reset, rst_n and a failing lane, and the
request copies' upsets both ways, with tx_change and a realignment in the
same cycle. It ran the 1.1 and the patched remap_ctrl side by side for four
times 3,000,000 random cycles without an upset with no difference, and
proved by k-induction that the copies equal their twins without upsets
(the request copies' agreement is kept in make review-proofs). It found
N6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - A0 fails and moves to the spare (ACTIVE_MAP_A 0x6). A later upset of
       map A reloads it from MAP_A, still 0x4, so A0 is back in the map.
       A0 no longer completes code group sync, its monitor counts only
       after it and never flags it again, and link A stays down with SYNC~
       low and only IRQ_STATUS[5] set. The behaviour is that of release
       1.0. With a second failure in the multiframe of the upset, the
       spare takes that lane and IRQ_STATUS[0] is set while the link stays
       down.
     - high
     - Each receive map has a copy that takes every new map, a failover's
       too, and a map with a parity error reloads from its copy, unless a
       write is pending. The copy is written over at every boundary, so an
       upset of it needs no check of its own. An earlier fix that held,
       while the map showed a parity error, every lane that the shadow
       names without code group sync was reviewed and dropped: cgs_done
       stays high once a lane is in its data phase, so a lane that died
       after the failover's restart was not held, a restart clears it on
       every lane of the link at once, so working lanes were moved to the
       spare with a false IRQ_STATUS[2], and an upset map that named an
       undriven spare left the link down for good.
     - test=upset_map_after_failover and test=upset_map_copy, upset runs
       on the patched RTL and the ECO's routed netlist; sign-off's equiv
       and rtl
   * - N2
     - An upset of tx_restart from 0 to 1 restarts the output link with no
       interrupt, and one from 1 to 0 after a TX_FAULT write leaves the new
       map without a restart. An upset of a lane's stored restart flag or
       read data register restarts the output link through the or of the
       five flags, with no interrupt.
     - medium
     - The five lanes' flags of one read come from one write, so flags
       that differ set the FIFO error (IRQ_STATUS[7]), and the reads go
       on. The restart request is kept in two registers. Registers that
       differ set both, so the output link restarts, and set
       IRQ_STATUS[5].
     - test=upset_entry_flags and test=upset_tx_restart, upset runs on the
       patched RTL and the ECO's routed netlist
   * - N3
     - The proposed text said that an upset of an entry's multiframe flag
       restarts the output link. Only lane 0's flag is read, and an upset
       of it moves the frame count for up to one multiframe.
     - low
     - The text is corrected.
     - reading
   * - N4
     - An upset that sets entry_restart while a restart is pending, in the
       write of the old multiframe's last entry, clears the request and
       restarts the link one entry early, with no interrupt.
     - low
     - None. The link restarts as requested, a few cycles early. It is
       stated in the specification.
     - the review bench
   * - N5
     - The section Upsets still said that a transmit FIFO error restarts
       the reads, which from release 1.1 holds for a level error only.
     - low
     - The text is corrected.
     - reading
   * - N6
     - After a TX_FAULT write, an upset that clears either request register
       in the cycle that writes the restart flag made the copies differ,
       set both again, and wrote a second restart flag in the next
       multiframe, so the output link restarted twice.
     - low
     - In the cycle that writes the flag both copies are set, so a
       difference there is a served request, and it sets nothing. It still
       sets IRQ_STATUS[5].
     - the review bench; make review-proofs (the copies agree without
       upsets)

Bench of release 1.1
--------------------

The 1.1 bench is the 1.0 bench with the patch of release 1.1. test=monitor
sends 20 each of K23.7, K27.7, K29.7 and K30.7 on every lane inside one
monitor window and expects them as their data octets (0xF7, 0xFB, 0xFD,
0xFE), with no lane failed and no link resynchronized. test=reset_rx
writes THRESHOLD and WINDOW in mid-traffic and checks that each link keeps
the old values until its own reset, and test=failover does the same for
K_CONFIG until CONTROL resets the domains. Each was seen to fail on a bad
input: a K23.7 decode changed in dec_8b10b, and config_load inverted in
rx_lane. No run was added, so the bench still has eleven runs.

test=upset_tx_map, an upset run, flips each bit of tx_fault_active,
tx_parity, tx_select, tx_idle and active_tx_map in mid-traffic, 33 cases
with TX_FAULT = 0x00 and 33 with T1 faulty and its lane on the spare. Each
case checks that the map equals its loaded value after the next boundary,
that irq rises with IRQ_STATUS = 0x20, that the output link restarts once
at a multiframe start with a full ILAS, and that neither converter link
drops SYNC~. The bench's receiver holds tx_sync_n high meanwhile, so the
restart must come from the design. The run fails on the 1.0 RTL at the
first select bit (runs record Transmit map ECO) and passes on the 1.1 RTL.
make upset-netlist runs it on the routed 1.1 netlist, where each register
bit is found as its flop and flipped in the cell model's state; it passes
there and fails on the routed 1.0 netlist with the same first error as on
the 1.0 RTL. The other four upset runs watch nets and a parameter that the
flat netlist does not keep, and run on RTL only.

Three upset runs cover the fixes of M4, M5 and N2. test=upset_rx_failover
flips a bit of a receive map in the multiframe in which a lane of that link
fails, in five cases on both links (among them the map that shows the
spare in use, the parity bit, and a map write in the same multiframe). It
checks that the first boundary only reloads the map, with IRQ_STATUS
exactly 0x20, that the next one moves the failing lane to the spare with
IRQ_STATUS[0] or [1] and never [2], and that the other links lose no
character. test=upset_entry_restart sets the core's restart flag with no
restart pending, in a FIFO write cycle and outside one, and expects
IRQ_STATUS[5], and one restart of the output link only where the flag was
written. test=upset_entry_flags sets one lane's restart flag in a stored
entry or in the read data register, on four lanes, and clears one lane's
flag of a real restart entry in two cases; each read must set
IRQ_STATUS[7] alone and restart the output link once while the FIFO reads
go on. Each of the three fails on the 1.1 RTL without the fix, with these
first errors, and passes with it::

    ERROR 12450000: active_map[1] upset with A1 failing: IRQ_STATUS is 24
      after the first boundary, expected 20
    ERROR 11083000: restart flag upset in a FIFO write: irq did not rise
    ERROR 13175000: restart flag of T0 set in its stored entry: irq did not
      rise

make upset-netlist runs all three on the routed 1.1 netlist too.
Three more cover N1 and N2. test=upset_map_after_failover fails a lane
over and makes it dead (its nibbles held low), then flips a bit of that
link's map, in three cases on both links. The first boundary must bring
back the failover's map with IRQ_STATUS exactly 0x20, and the link must
come back up on the spare while the other links lose nothing.
test=upset_map_copy flips a copy bit with no other event, which must show
nothing and be written over at the next boundary, after which a map upset
must still reload the right map, and flips a map bit while a write is
pending, which must load the write. test=upset_tx_restart sets either
request register with no restart pending and clears one after a TX_FAULT
write, and expects one restart of the output link and IRQ_STATUS exactly
0x20 each time. These three name the new registers, so they do not build on
the 1.1 RTL without the change. On a copy of it with those names stubbed,
the first and the third fail at their first check (ERROR 33232000: map of
link A holds 4 after the first boundary, expected the failover's map 6,
and ERROR 12100000: tx_restart set with no restart pending: irq did not
rise). make upset-netlist runs all seven map and restart runs on the routed
1.1 netlist.

The draws on the 1.1 RTL and bench, from the committed ECO configuration,
first on the sources of commit 3bdb101 (runs record Release 1.1) and again
on those of commit ea91cca, which add the fixes of M4, M5 and N1 to N6
(run R22, runs record Release 1.1 review fixes). Both gave the figures
below and the same survivors. The seed-4 draw was new at its first run, and
neither run was used to change the bench.

.. list-table::
   :header-rows: 1

   * - draw
     - all mutants
     - control mutants
   * - default
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
   * - seed 2
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
   * - seed 3
     - 25 of 30 (83.3%), under the bar of 85%
     - 19 of 20 (95%)
   * - seed 4
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)

The survivors of the default and seed-2 draws are those of the table
above. On the 1.1 RTL the remap_ctrl survivor sits on line 117, and the
design now reloads the transmit map after an upset of a select register
at the next boundary too, as the mutant does. Of the seed-3 survivors of
1.0, the K23.7 decode and config_load are now caught. The six that remain:

.. list-table::
   :header-rows: 1

   * - surviving mutant (seed 3)
     - why the bench does not see it
   * - rx_buffer_read.sv line 164, parity_error of u_read_b1 stuck at 0
     - a stored parity error can only be made by forcing inside the
       design; test=upsets corrupts the buffers of A1 and B0, not B1, and
       runs outside sign-off's bench
   * - rx_ddr_capture.sv line 43, word of u_rx_b0 never reset
     - its inputs are held at zero in reset, so it holds zero anyway
   * - A_DIN[14] of u_sram_b1 stuck at 1
     - bits 15 to 13 of a stored character are spare and never read
   * - the test mux of tx_data[1] stuck in function
     - no run sets test_mode, where the pin is 0 in the RTL
   * - xbar_stage.sv line 25, a select constant of T2 inverted
     - T2 carries only logical lane 2 or nothing, and the changed select
       is never used
   * - core_top.sv line 165, the rxa reset lost on bit 0 of the write
       pointer synchronizer of A0
     - not settled

The seed-4 survivors, reported as they came and not studied further:
rx_link_monitor.sv line 40, nit_running[3] of u_rx_a0 stuck at 0;
reset_sync.sv line 11, the first stage of u_rst_tx_core stuck at 1;
tx_fifo.sv line 41, a term of the write fill of u_tx_fifo_1 stuck at 1;
ilas_check.sv line 191, the pair error term stuck at 0; reg_file.sv line
154, tx_fault_write never reset (control); rx_link_monitor.sv line 40,
restart_seen of u_rx_a2 stuck at 0 (control).

Review of release 1.1
---------------------

A rebuild of release 1.1 from a clean checkout with make signoff, made as
a new user would, gave the README's verdicts and figures. Reading what
landed found the items below, which release 1.2 takes up.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The layout carries no spare cells, so any later fix, even of one
       gate (the fix of N4, or the two-gate restart flag check of 1.1),
       needs new base layers: Activ, GatPoly and every mask above them.
     - medium
     - Release 1.2 adds 21 groups of spare gates and flops with their tie
       cells to the routed 1.1 layout, by the plan in Granite-XBAR
       floorplan, section Spare cells, reviewed below, and the section
       Metal-only ECO of that document gives the procedure for the next
       fix.
     - the spare stage and its report, sign-off's frozen check of 1.2
       against the 1.1 routed DEF, the floorplan and scan check, the spare
       query, make signoff on all three releases
   * - G2
     - R7 compared 243,174 instances and 28,660 nets in the LVS of L5,
       and R12, R20 and the rebuild 243,229 and 28,880 on the same DEF;
       nothing traced the difference, so it was not known whether make
       signoff rebuilds the released GDS exactly.
     - low
     - Traced in part. Sign-off's LVS figures are the routed DEF's own
       counts: 243,229 components, and 28,815 nets with 65 special nets.
       No subset of the L5 DEF (tie cells, SRAM nets of one pin, special
       nets, pads, fill, bond pads, corners, or the DEF before the ECO
       stage) gives R7's figures, and no project file that makes the
       DEF, the GDS or the 1.0 configuration changed between R7 and R12.
       R7's record names no sign-off version, and the sign-off command
       was installed anew between R7 and R12, so a different version at
       R7 is the likeliest cause; it can no longer be checked, and it
       stays listed. The GDS itself was found to repeat in content:
       the L5 GDS of R12 and R20, and the L12 GDS of R20 and of a later
       build, differ only in the dates of their library and cell
       headers, with every shape the same. The GDS scripts now write no
       dates, so that a build repeats byte for byte, and each run record
       now gives the sign-off version and the SHA-256 of each routed DEF
       and GDS.
     - the release record of 1.2 (two clean builds compared)
   * - G3
     - Power was known at the typical corner only (102.18 mW, 27.5 mW of
       it on VDD), and a board's supply budget needs the worst case.
     - low
     - Sign-off's power check, under the project's settings, is run at
       the slow and the fast corner too, through the configuration's
       power_corner variable (signoff run ... -D power_corner=NAME), and
       Granite-XBAR integration notes, section Supplies, gives each
       figure with its run.
     - the power runs of the 1.2 release record

Review of the spare plan of release 1.2
---------------------------------------

The spare plan (Granite-XBAR floorplan, section Spare cells)
was reviewed before the release from the requirements, the plan, the 1.1
records and a trial of the spare stage on L12 with 17 groups, by working
five cases through it with figures from the trial database.
Timing figures are placement estimates (the kit's extraction rules on the
placed pins), unless named as extracted. The plan was then revised: the
remap controller got four clusters of its own, a group got two more
buffers and a tie-high cell, and the SRAM channels were kept free whole.
The cases of P1, P2 and P8 were worked again on the revised layout L13
(21 groups), with the same methods, by make spare-review, which ran on
releases 1.2 to 1.4 and rebuilds from the release commit of 1.4, 4dec50f,
and the metal-only procedure was tried on L13 by
eco/metal_only_trial.tcl (make metal-only-trial), which changes nothing in
the spare layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The 1.1 transmit map check (52 cells) maps onto the centre's
       spares only with substitutes (no nor4, nor3, or3 or nand2b in a
       group, 6 or4 for 9), and the registers that it reads stand in two
       groups about 700 um apart with no cluster near either: the centre's
       clusters lay a median of 342 to 620 um from them.
     - high
     - The remap controller has clusters r1 to r3 on its own registers
       and r4 at the median place of the 1.1 ECO's cells, between the two
       groups; the plan lists each missing kind with its substitute. On
       L13 nothing is short, and the xor terms' spares lie a median of
       79 um (at most 339 um) from the registers that they read, against
       150 um (342 um) for the 1.1 cells.
     - make spare-review on L13 (scenarios F to H2), at 4dec50f
   * - P2
     - Timed with each cell on its spare, the check missed by 2.4 ns
       (centre clusters only) to 1.0 ns (nearest spares), against +0.42
       ns on the 1.1 places: weak gates drove crossings of about 735 um
       (a nor4_1 took 2.19 ns). It met (+0.66 ns) only with 18 spare
       buffers from 8 clusters, of the 51 buffers of the whole layout.
     - high
     - Four buf_2 in a group instead of two, and r4. On L13 the mapping
       with a spare buffer on each net whose loads lie over 300 um away
       meets by +0.84 to +1.53 ns at slow with 14 to 16 buffers of the
       105 (scenarios D, G and H), and hold stays +0.46 ns or more at
       fast; without those buffers it still misses, so the plan requires
       them. The extra levels of the substitutes (about 0.2 to 0.3 ns
       each, two or three on the worst paths) are not timed in these
       estimates; their margin covers them, and a fix that uses the
       spares is routed and timed in its own stage.
     - make spare-review on L13 (placement estimates), at 4dec50f
   * - P3
     - The plan's 0.4 ns for a wire of 800 um holds only with a spare
       buffer driving it (buf_2 into 84 fF: 0.44 ns); the fix's own small
       gates took 1.9 to 2.2 ns over 700 to 750 um, and a fix that reads
       a register and writes one back crosses twice.
     - medium
     - The plan states the reach as that of a buffered wire, puts a spare
       buffer on each net longer than about 300 um, and counts both
       crossings.
     - the plan's Places section
   * - P4
     - The farthest register, a read port's capture flop at the pad end
       of its channel under u_sram_a1, lay 784 um from a cluster, 16 um
       inside the reach; a fix there needs two wires of about 730 um
       along the channel, about 0.9 ns each with buffers.
     - medium
     - Kept as a stated limit: the channels stay free of spares (P5), so
       their pad ends are served from the channel mouths. On L13 the
       farthest register lies 790 um away (reach 800 um), and the plan
       says that a fix there costs about 0.9 ns of buffered wire each way.
     - the spare stage's reach check, which fails over 800 um
   * - P5
     - Cluster s2 stood inside the channel under u_sram_b0 (y 40 to
       93 um), since the keep-out covered only the channel's top 40 um.
     - medium
     - The keep-out now takes each whole channel with the SRAM's halo; s2
       moved west of the channel, to (713, 111) um.
     - the spare stage's keep-out, the spare picture
   * - P6
     - Clusters of different regions can stand close together (s3 56 um
       from c2), since each region's k-medians are taken apart, while a
       gap of about 700 um between c2 and c3 had none.
     - low
     - Kept: close clusters stand where the logic of several regions
       meets, and r4 now fills the gap; the plan says so.
     - the spare stage's report
   * - P7
     - A transmit lane fix finds a cluster within 51 to 176 um of the
       lanes' medians, but 86 of the 93 tx_clk leaves have 7 sinks and so
       take one spare flop each.
     - low
     - The plan states that a tx_clk leaf takes one spare flop at most
       and that more take the group's buf_4.
     - the plan's Spare flops section; the spare query lists leaves with
       room
   * - P8
     - A spare flop joined to a core_clk leaf with 5 sinks, to scan_en
       and reset nets with room and into chain 1 between active_map[6]
       and map_copy[6]: the leaf's sinks arrive 8 ps later (skew at most
       0.522 ns against 0.6), and the two new chain hops hold by +0.186
       and +0.103 ns at fast in shift. The joining rule did not exclude a
       synchronizer's two stages or a change of domain.
     - low
     - The rule now excludes both. On L13 (spare_r1_flop_1, hops of
       18 um): +7 ps, skew at most 0.521 ns, hold +0.181 and +0.095 ns.
     - make spare-review on L13 (placement estimates), at 4dec50f
   * - P9
     - The plan said that a long wire breaks the antenna ratio if it stays
       on one layer; the kit's rule is a cumulative ratio of 200 that
       counts metal joined to a gate before the driver's diffusion joins
       it, so the fault case is a long wire that reaches the gate through
       a higher layer first. The 1.1 stage cures antennas with diodes,
       which need base layers.
     - medium
     - The procedure states the rule so: detailed_route with
       -skip_antennas, then repair_antennas -jumper_only (metal bridges
       alone) and check_antennas, and it fails if any cell changed. The
       trial of the procedure on L13 routed a net of 611 um (Metal2 to
       Metal4) from a spare buf_2 into a spare xor2 whose output a spare
       flop on core_clk samples, the flop joined to a leaf (5 to 6 sinks,
       +4.5 ps at most on its sinks), reset, scan_en and chain 1: the one
       antenna fault (Metal4, ratio 217 against 200, on a chain net that
       the join rerouted) was cured by one jumper, the router left no
       marker, all 243,872 cells kept master and place, setup through the
       long net is +6.461 ns at slow, and hold +0.273 ns (func) and
       +0.182 ns (shift) at fast, extracted.
     - make metal-only-trial on L13
   * - P10
     - Tie nets are dont_touch, so a fix must clear that before it cuts a
       pin off them; with only tie-low cells, a constant 1 costs an
       inverter.
     - low
     - The procedure clears and sets the mark again; a group has a spare
       tiehi.
     - the plan's Ties and Metal-only sections
   * - P11
     - The spare flops' pins are tied low, against hanging them on the
       trees now.
     - none
     - Kept: on the trees they would fill leaves, fix their domain and
       draw clock power; a later join costs about 8 ps on a leaf.
     - P8
   * - P12
     - The hold-buffer share found hold buffers by name alone, so a used
       spare delay cell on a hold fix would not count.
     - low
     - A used spare delay cell now counts as a hold buffer, and a used
       spare as a logic cell.
     - the hold-buffer share
   * - P13
     - The plan's breakdown of the 52 cells called nor4, nor3 and and4
       two-input gates.
     - low
     - Corrected, with the exact kinds.
     - the plan's Count section

Review of release 1.2
---------------------

A reading of release 1.2 and a rebuild from a clean checkout found the
items below, which release 1.3 takes up.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The seed-3 draw of the 1.1 bench lay under its bar (25 of 30), and
       the seed-4 survivors were never studied. Two seed-3 survivors were
       within the bench's reach without forcing: the test mux of
       tx_data[1] stuck in function, and the rxa reset lost on bit 0 of
       A0's write-pointer synchronizer.
     - medium
     - The bench gains a test mode run of the transmit pins, NIT counts
       on A0 in test=monitor and an ILAS pair error in test=ilas_sysref,
       and the upset runs a stored parity error in B1. The other survivors
       are proved or given their reasons in section Bench of release 1.3.
     - the mutant draws of the 1.3 bench (section Bench of release 1.3)
   * - H2
     - No fix had been made on the spares and signed off with the base
       layers kept.
     - medium
     - Release 1.3 makes the fix of N4 on eight spares of L13 by the
       floorplan's procedure, under granite_xbar_eco3 with base_layers
       kept.
     - sign-off of granite_xbar_eco3 (frozen with base_layers, equiv and
       rtl against the 1.3 RTL, slack at every mode and corner)
   * - H3
     - The transmit pins' setup margin at slow (+0.098 ns) is smaller than
       the common-path credit across opposite clock edges that it takes,
       so a timer that grants that credit for one transition only finds
       tx_data setup short.
     - low
     - make tx-window reports both readings at slow and fast, one corner a
       session; Granite-XBAR clocking and the integration notes give them.
       On L14 with sign-off's extraction the worst setup at slow is
       +0.094 ns with sign-off's credit and -0.054 ns with same-transition
       credit (tx_data[14], credit 0.144 ns); hold and fast setup do not
       change. T2 stays listed with that figure.
     - make tx-window-signoff on L14

Review of the fix of N4 (release 1.3)
-------------------------------------

The fix was given, before it was mapped, to a reviewer who had no part in
it, with the specification, the interface and the RTL patch alone. The
reviewer worked the cases through the patched RTL and a small simulation
of the flag logic that flips each register in every cycle of three
multiframes (3,000 runs), which reproduces N4 on the 1.2 logic. Q1 was
found on the first form of the fix, in which both flag registers loaded
the same strobe and request, and the fix was changed before mapping. Q8
was found by the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The first-entry strobe (u_lmfc.entry_first) fed both flag
       registers. Set by an upset in the cycle before the write of the old
       multiframe's last entry, with a restart pending, it loaded both, so
       the flag was written there and the request cleared with no
       interrupt, which is N4 again. Cleared in the cycle before the first
       entry, it delayed the restart by one multiframe with no interrupt.
     - medium
     - The copy loads the request's copy at a copy of the strobe, so the
       two registers share no register in their cones; a second spare flop
       in cluster n2 holds the strobe's copy.
     - upset_strobe_early, an upset run on the 1.3 RTL and routed netlist
       (entry_first and entry_first_copy set and cleared): the request,
       IRQ_STATUS[5] and the restart time are as specified in every case,
       and the run fails on Q8 alone
   * - Q2
     - The interface said that a flag which is not written leaves the
       request pending and restarts the output link, which holds only with
       a request pending; without one no restart follows.
     - medium
     - The interface text separates the two cases.
     - upset_restart_early and upset_entry_restart with the 1.3
       expectations
   * - Q3
     - An upset that clears a request register just before a first entry
       delays the restart by one multiframe, which the interface did not
       say.
     - low
     - Stated in the interface. With the independent cones such an upset
       is now also reported by the flag registers' difference.
     - reading only; no run upsets a request register in that cycle
   * - Q4
     - The 1.2 column of the specification's table said "one entry early"
       for a flag set in any write but a first entry; that holds for the
       last entry only.
     - low
     - The row names the last entry.
     - reading
   * - Q5
     - The effects of a restart delayed by one multiframe were not given:
       for that multiframe the output link sends data under the new
       transmit map without an ILAS, and the payload processor may pull
       tx_sync_n low first.
     - low
     - Stated in the interface.
     - upset_restart_early (cleared flag: one restart, one multiframe
       late); no run drops tx_sync_n in that multiframe
   * - Q6
     - The interface's reset table said that a tx reset clears the read
       halves of the transmit FIFOs and left out that a core soft reset
       also enters the other domains' reset synchronizers; the
       specification and the RTL clear both halves.
     - low
     - The interface's rows follow the RTL.
     - reading of granite_xbar (the FIFO write side is reset by the core
       and the tx reset)
   * - Q7
     - An SPI frame that completes within a few core_clk cycles of a core
       reset's release is not defined at cycle level.
     - low
     - None in release 1.3; listed.
     - none
   * - Q8
     - The multiframe flag is loaded from the same strobe. An upset that
       sets the strobe in the cycle before the write of the old
       multiframe's last entry, with a restart pending, marks that entry as
       a multiframe start, and with some data the output lanes send an
       alignment character at position 31, one entry before the restart.
       The restart itself comes once, on time, with IRQ_STATUS[5].
     - low
     - None in the metal layers: with two strobe registers an and gate
       would move the mark on an upset of the copy instead. It is the
       multiframe flag's known weakness (N3) and is stated in the
       interface.
     - upset_strobe_early fails on that case on the 1.3 RTL and routed
       netlist, a listed miss: ERROR 68244000: u_lmfc.entry_first set in
       cycle 0 after the boundary of TX_FAULT = 02: the output link
       stopped at 0 multiframe starts, expected 1

Cases checked and found sound by the review: every single set or clear of
either flag register in every cycle from four entries before a boundary to
three after, with and without a pending restart and with TX_FAULT written
early, late, in the boundary cycle and just after it, writes no flag
outside a first entry, serves a pending request exactly once and sets
IRQ_STATUS[5]; the flagged entry is also the multiframe start, so the
output link runs CGS and a full ILAS from a multiframe start; neither SYNC~
of the converter links depends on the restart flags; the copies reset with
their twins, so no interrupt follows a reset; a core or tx reset alone in
mid-restart gives one ILAS.

Bench of release 1.3
--------------------

The 1.3 bench is the 1.1 bench with the patch of release 1.3. For the
survivors of the seed-3 and seed-4 draws of the 1.1 bench it adds
test=test_mode_pins (test_mode raised in mid-traffic with scan_en low: every
transmit pin but the four scan outputs, and tx_clk_fwd, must stay low, and
traffic must come back after rst_n), not-in-table errors on A0 in
test=monitor, one of them sent during CGS after the link is disabled and
enabled again, and an ILAS with another BID on the second lane of each link
in test=ilas_sysref. test=upsets gains a stored-character upset in B1. The
bench now has twelve runs, and its simulated time grew by about 6%. Each new
check was seen to fail on its mutant, applied by hand to a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - survivor of the 1.1 draws
     - outcome
   * - seed 3, the test mux of tx_data[1] stuck in function
     - killed by test=test_mode_pins: ERROR 9120000: scan capture, rising
       edge of dev_clk: tx_clk_fwd 0 and tx_data 00002 with test_mode high
   * - seed 3, core_top.sv, the rxa reset lost on bit 0 of A0's
       write-pointer synchronizer (control)
     - proved by k-induction on rx_buffer_read (make survivors), under the
       assumption that the lane's write pointer is zero while the read port
       is in reset, which the rxa reset gives: the difference lives only
       inside the reset
   * - seed 3, rx_ddr_capture.sv, word of u_rx_b0 never reset
     - proved by k-induction (make survivors) under the reset rule that
       rst_n spans a clock edge, which holds in function mode through the
       reset synchronizers; a reset pulse in test mode with no clock edge
       would tell it apart
   * - seed 3, rx_buffer_read.sv, parity_error of u_read_b1 stuck at 0
     - killed by the B1 case of test=upsets, an upset run outside
       sign-off's bench: ERROR 52865000: register 0f reads 00, expected 20
       under mask ff. Sign-off's bench cannot reach it without forcing, so
       it stays a survivor of the draw.
   * - seed 3, A_DIN[14] of u_sram_b1 stuck at 1
     - proved never read: in the flattened chip with unloaded logic removed,
       B_DOUT[14] of u_sram_b1 has no reader (make survivors, which also
       finds bit 12, the parity, read)
   * - seed 3, xbar_stage.sv, a select constant of T2 inverted
     - written reason, not proved: it changes bit 0 of T2's entry only when
       T2 selects no lane, which happens only while T2 is idle and sends
       K28.5; the octet is kept only in tx_align_insert's previous
       character, which the restart at every map change clears
   * - seed 4, rx_link_monitor.sv, nit_running[3] of u_rx_a0 stuck at 0
     - killed by test=monitor: ERROR 63096000: register 16 reads 04,
       expected 0c under mask ff
   * - seed 4, ilas_check.sv, the pair error term stuck at 0
     - killed by test=ilas_sysref: ERROR 54896000: register 17 reads 00,
       expected 03 under mask ff (link A; link B alike)
   * - seed 4, reg_file.sv, tx_fault_write never reset (control)
     - proved by k-induction under the same reset rule (make survivors)
   * - seed 4, rx_link_monitor.sv, restart_seen of u_rx_a2 stuck at 0
       (control)
     - killed by test=monitor: ERROR 292596000: register 16 reads 00,
       expected 01 under mask ff
   * - seed 4, reset_sync.sv, the first stage of u_rst_tx_core stuck at 1
     - written reason, not proved: the FIFO write side leaves a tx reset one
       core_clk cycle early, which adds at most one entry ahead of the
       stream; the reads start at half depth, so every later entry is read
       at the same tx_clk edge, and the extra entry is read during CGS
   * - seed 4, tx_fifo.sv, a term of u_tx_fifo_1's write fill stuck at 1
     - open, a weakness of the bench: the fill seen by the write side is
       wrong by one entry whenever its bit 1 is 0, which moves the overflow
       point. In a sweep of 40 tx_clk stalls, 5 made the output link leave
       its data phase 30 ns earlier than the design does, and the bench
       passed on both. A test would need a specified restart time after an
       overflow or a check of the FIFO's full flag, and neither is in the
       interface.

The draws of the 1.3 RTL and bench, run after the bench was tuned on the
survivors above (seeds 3 and 4), and a new seed drawn once afterwards and
reported as it came:

.. list-table::
   :header-rows: 1

   * - draw
     - all mutants (bar 85%)
     - control mutants (bar 70%)
     - survivors
   * - default
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - those of the 1.1 default draw (proved, section Weaknesses of the
       bench)
   * - seed 3, tuned
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
     - the B1 parity error, the capture word, A_DIN[14], the T2 select and
       the write-pointer synchronizer reset, as above
   * - seed 4, tuned
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - the tx reset's first stage, the write fill term and tx_fault_write,
       as above
   * - seed 5, new
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - tx_gearbox.sv, held of u_tx_lane_1 never reset; spi_slave.sv, the
       bit counter's stop at 31 stuck at 1; rx_link_monitor.sv, active of
       u_rx_a0 stuck at 1 (control); rx_cgs.sv, a constant inverted in the
       comma run of u_rx_a0 (control). Not studied.

Each draw is ``signoff run signoff/granite_xbar_eco3.toml --only mutants
--seed N`` with its own --out (the default draw with the bench and
coverage groups), on the sources of commit 8f377df (run R33).


Review of release 1.3
---------------------

A reading of release 1.3 and a rebuild from a clean checkout found the
items below, which release 1.4 takes up.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - make signoff failed its own scripts on Q8: upset_strobe_early fails
       on the 1.3 RTL and routed netlist. The strobe also loads one restart
       flag register alone, so an upset that clears it in the first
       entry's cycle delays a pending restart by one multiframe.
     - medium
     - Three strobe registers and their majority load the mark register
       and both restart flag registers, on spares of L14 (specification,
       section Release 1.4).
     - upset_strobe_early on the 1.4 RTL and routed netlist, each strobe
       register set and cleared; make signoff
   * - J2
     - Q7 was listed as undefined, against the requirement that each
       reset's effect is stated and an access after each reset tested.
     - medium
     - The specification derives, for every reset, the time from its
       release to the earliest request of a legal frame (at least 82
       core_clk cycles) and states reg_file's rule; the interface's
       sentence on a frame in reset is corrected.
     - test=reset_access in the 1.4 runs of make signoff and CI (sign-off's
       bench holds at most 12 runs), and make reset-access-case, in which
       it fails on a reg_file that holds requests off
   * - J3
     - The README was 654 lines with four target tables.
     - medium
     - The README holds release 1.4 in the requirements' form; earlier
       releases' figures and lists are in Granite-XBAR release notes.
     - reading
   * - J4
     - The write-fill survivor of u_tx_fifo_1 was neither tested nor
       proved, and the seed-5 survivors were not studied.
     - low
     - See section Bench of release 1.4.
     - mutant draws of the 1.4 bench; make survivors
   * - J5
     - eco/eco2.tcl and eco/eco3.tcl opened with summaries of their steps.
     - low
     - These and the other scripts and make files begin with their
       commands; the comments that explain a hazard or a value stay.
       Comments alone changed: the 1.2 and 1.3 stages ran again on the
       new scripts and gave the same DEF and GDS.
     - reading; the hashes of L13 and L14 in the rebuild (run R37)

Review of the release 1.4 plan
------------------------------

The plan was worked through the 1.3 RTL, netlist and routed DEF before the
fix was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A vote of the multiframe flags of FIFOs 0 to 2 needs about 32 flops,
       and FIFOs 1 to 4 keep no multiframe flag in the layout.
     - high
     - No vote across lanes. The strobes are voted in the core. The check
       of lane 0's flag against the output link's frame counter is not
       made, so N3 stays listed.
     - the fix's review; frozen, equiv and rtl of granite_xbar_eco4
   * - K2
     - With the 1.3 restart path, a strobe cleared in its count-3 cycle
       with TX_FAULT = 02 pending withholds the flag, and the restart comes
       one multiframe late.
     - medium
     - Both restart flag registers load the vote.
     - upset_strobe_early, each strobe register cleared in that cycle
   * - K3
     - Runs of frames whose request meets a reset's last cycle would need
       forcing, since no legal frame does that.
     - medium
     - Q7 closed by derivation (J2); no run forces spi_request.
     - test=reset_access
   * - K4
     - It was not settled whether the five transmit FIFOs can resume one
       entry apart after a level error's drain.
     - open
     - test=fifo_drain_phase sweeps the phase; see row P8.
     - test=fifo_drain_phase on the 1.4 RTL

Review of the strobe vote (release 1.4)
---------------------------------------

The fix was given, before it was mapped, to a reviewer who had no part in
it, with the specification, the interface, the RTL patch, the spare query's
list near every register that it touches and the 1.3 netlist's register
names. The reviewer worked each case through the patched RTL and a small
bench that sets and clears each strobe register, the mark register and each
flag register in every cycle from four entries before a boundary to three
after, with and without a pending restart (576 runs), and that fails on the
1.3 RTL. P1 changed the mapping before it was made. P8 was found by the
drain run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The planned vote, a mux2 selected by the xor of the strobe and its
       copy, passes the flipped strobe for the xor's delay (about 0.2 ns).
       An upset of the strobe that late in the count-0 or count-3 cycle
       would mark the old multiframe's last entry and write the flag, or
       withhold it, and go unreported.
     - high
     - The vote is mapped as ab + c(a + b) on a spare and2, or2 and a21o,
       whose output holds while any one input changes, and the difference
       on two xnor2 and a nand2.
     - make vote-hazard: three-valued simulation of the vote's cone in
       the routed netlist, each strobe unknown in turn, every target
       register's D known; make vote-hazard-case, in which the mux2 form
       fails
   * - P2
     - From reset the three strobes are equal, so an equivalence check
       that may merge equal registers cannot tell a miswired vote.
     - medium
     - Synthesis keeps every register, and the vote's wiring in the layout
       is checked by the upset runs on the routed netlist, in which each
       strobe register is set and cleared. Those cases fail on four wrong
       votes at RTL (mark or either flag register on one strobe, the
       difference without the second copy).
     - upset_strobe_early on the routed 1.4 netlist (make upset-netlist)
   * - P3
     - The strobe's reset net is full. A reset net of another domain's
       tree would let a tx or rx reset clear one strobe register alone and
       set IRQ_STATUS[5].
     - medium
     - The stage takes only a net that the strobe's own reset buffer
       tree drives, and fails otherwise; the specification names it.
     - eco/eco4.tcl; the reset check and the reset runs on the 1.4 layout
   * - P4
     - The specification left out the count of nets, the new chain length
       and the bench's change.
     - medium
     - Given in the section Release 1.4: 27 nets, chain 1 of 1,288 flops,
       the bench patch and its cases.
     - frozen goal nets_rerouted at most 27; the scan shift simulation on
       the 1.4 netlist
   * - P5
     - The strobes reload every cycle, so an upset in the last 3 ns of a
       cycle, or during a core reset, is not reported.
     - low
     - Stated in the specification. Such an upset changes nothing.
     - reading
   * - P6
     - The table of single upsets missed the 1.3 copy, the second copy and
       other cycles, and one 1.3 sentence no longer held.
     - low
     - The table is complete; the 1.3 row of a strobe set without a
       pending restart is corrected (not reported in release 1.3).
     - reading; upset_strobe_early's cases with no restart pending
   * - P7
     - The vote and its buffer feed the mark register and both flag
       registers, so a transient on those cells, as opposed to a register
       upset, can write or withhold the flag in both.
     - low
     - Listed in the specification; transients are outside the fix.
     - none
   * - P8
     - In the drain after a transmit FIFO level error each FIFO stops on
       its own synchronized level, and the refill starts only in a cycle
       in which all five are drained. In a model in which one FIFO's
       write-pointer synchronizer sees a write one tx_clk cycle late
       (0.3 ns and 0.6 ns of skew), at phases where a write lands in that
       window the FIFOs take turns being drained, and with locked clocks
       at such a phase the reads would not restart. No resume one entry
       apart was seen. Zero-delay RTL cannot show it, because the five
       synchronizers then always agree.
     - medium
     - None in release 1.4: the two simple changes (keeping each FIFO's
       drained state, or a refill on drained in this or the last cycle)
       both end the drain with one FIFO an entry behind. A drain end that
       does not need all five levels to agree in one cycle is left to a
       later revision. Listed.
     - test=fifo_drain_phase passes on the RTL at 60 and 240 phases and
       fails on a FIFO whose first read is held back one cycle; the skew
       model is not part of the project

Cases checked and found sound by the review: no single set or clear of
any strobe register in any of those cycles changes a FIFO input, a request
or the LMFC count, and each is reported with no false report; a TX_FAULT
write in the same multiframe restarts at the first entry as without the
upset; an armed realignment that moves the LMFC, and SYSREF one cycle off,
armed or not, move the three strobes together; a core or tx reset alone in
mid-traffic, with an access in the first cycle after each, gives the access
and no IRQ_STATUS[5]; scan shift and capture through the chain order
strobe, copy, second copy, last_minus_2[2] load and capture every
combination; clusters n2 and r2 hold every planned cell, and each long net
has a spare buffer at its head.

Bench of release 1.4
--------------------

The 1.4 bench is the 1.3 bench with the patch of release 1.4. Beside the
strobe runs, the drain run and the earliest legal access after each reset
(sections Review of release 1.3 and Review of the strobe vote), it answers
every survivor of the 1.3 draws that had neither a test nor a proof. Each
killing test passes on the 1.4 RTL and fails on the RTL with the survivor's
change (a patch in tests/cases), and the proof fails on a patch that changes
an output.

.. list-table::
   :header-rows: 1

   * - survivor
     - outcome
     - run
   * - seed 4, tx_fifo.sv line 41, the term result[1] of result[0] stuck at 1
       in the decode of the read pointer behind u_tx_fifo_1's write fill
     - killed by test=tx_fault: ERROR 125618000: tx_clk stall of 120 ns at
       offset 0: output link restarted 1 times, expected 0 (each of the five
       stalls fails alike, and IRQ_STATUS[7] reads 80). The term shows
       whenever bit 1 of the read pointer is 0, and then the write side
       counts one entry too many or too few. With the read pointer stopped at
       such a value the mutant refuses a write at 14 entries, where the
       design takes the FIFO to 15 entries and restarts nothing (interface,
       section Upsets)
     - the 1.4 bench on the 1.4 RTL and on the patched copy
       (tests/cases/survivor_write_fill_term.patch)
   * - seed 5, tx_gearbox.sv line 24, held of u_tx_lane_1 never reset
     - proved by k-induction (make survivors, proof tx_gearbox_held): held
       takes only code bits, and the encoder's code is zero at every edge
       that a reset spans, so every word is equal under the reset rule of
       the other reset proofs. The proof fails at an output when held
       resets to ones
     - make survivors, proof tx_gearbox_held, 1 s; its bad patch fails at
       step 3
   * - seed 5, spi_slave.sv line 37, the bit counter's stop at 31 stuck at 1
     - killed by test=reset_spi_pin: ERROR 57503000: register 10 reads 99,
       expected 24 under mask ff. A write frame of six bytes wraps the
       counter and performs a second write from bytes 4 and 5, where bits
       after the 16th must be ignored
     - the 1.4 bench on the 1.4 RTL and on the patched copy
       (tests/cases/survivor_spi_bit_count_stop.patch)
   * - seed 5, rx_link_monitor.sv line 34, active of u_rx_a0 stuck at 1
       (control)
     - killed by test=monitor: ERROR 302596000: register 16 reads 06,
       expected 00 under mask ff. A0 sends six not-in-table codes between
       runs of three K28.5 as link A restarts, ahead of its code group
       sync, where nothing is counted
     - the 1.4 bench on the 1.4 RTL and on the patched copy
       (tests/cases/survivor_monitor_active.patch)
   * - seed 5, rx_cgs.sv line 102, bit 0 of the comma run constant at the
       ILAS start of u_rx_a0 inverted (control)
     - killed by test=ilas_sysref: ERROR 130625000: data character ahead of
       the ILAS of A0: SYNC~ of link A did not fall. A data character three
       K28.5 ahead of /R/ starts the ILAS of A0, and the mutant drops that
       start after the third K28.5
     - the 1.4 bench on the 1.4 RTL and on the patched copy
       (tests/cases/survivor_cgs_ilas_start_run.patch)
   * - seed 3 of the 1.4 bench, tx_fifo.sv line 197, read_fill[4] stuck at 1
       in the empty flag of u_tx_fifo_4
     - killed by test=tx_fault: ERROR 202898000: transmit FIFOs empty: the
       ILAS started 3170.0 ns after the restart, more than 2999.9 ns. The
       400 ns stall of dev_clk in that run makes an underflow. FIFO 4 then
       reads one entry past its last, drains through its whole span and
       refills, so the ILAS comes a multiframe late. The run's bound on the
       ILAS after the restart was 900 ns and is now 600 ns, the refill and
       the restart's synchronizers; the design's ILAS comes 2,030 to
       2,780 ns after the restart over 16 stall offsets (at least 220 ns
       inside the bound). The kill depends on the stall's phase: at 8 of 16
       offsets the underflow falls between reads and the mutant reads
       nothing extra
     - the 1.4 bench on the 1.4 RTL and on the patched copy
   * - seed 4 of the 1.4 bench, tx_fifo.sv line 211, read_accept stuck at 1
       in the enable of u_tx_fifo_3.read_gray (control)
     - written reason, not tested: the Gray read pointer then shows one
       read more than was made, so FIFO 3's write side counts one entry
       fewer and refuses a write at 16 entries instead of 15. That shows
       only at a stall that just overflows: the design refuses the write
       and restarts the output link, and the mutant stores it over the
       oldest entry and overflows one write later. A test needs the stall
       length at the overflow point for the bench's phase, which the
       specification does not give (see the write-fill row above). A
       weakness of the bench
     - none

The draws of the 1.4 RTL and bench, each ``signoff run
signoff/granite_xbar_eco4.toml --only mutants --seed N`` with its own --out
(the default draw inside the whole sign-off run), reported as tuned: the
bench was tuned on the survivors of the 1.3 draws of the same seeds, and
after a first seed-3 draw of the 1.4 bench (25 of 30, run R41) on its new
survivor in u_tx_fifo_4.

.. list-table::
   :header-rows: 1

   * - draw
     - all mutants (bar 85%)
     - control mutants (bar 70%)
     - survivors
   * - default, tuned
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - those of the 1.1 default draw (proved, section Weaknesses of the
       bench)
   * - seed 3, tuned
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
     - the B1 parity error, the capture word, A_DIN[14], the T2 select and
       the write-pointer synchronizer reset, as in section Bench of release
       1.3
   * - seed 4, tuned
     - 30 of 30 (100%)
     - 18 of 20 (90%)
     - tx_fault_write (proved, section Bench of release 1.3) and the
       read_gray enable of u_tx_fifo_3 (written reason above)
   * - seed 5, tuned
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - the held bits of u_tx_lane_1's gearbox (proved above)

Review of release 1.4
---------------------

A reading of release 1.4 (its fix and review P1 to P8, the metal-only
stage and its sign-off configuration, the drain run, the survivors, the
README, the release notes and the runs) and a rebuild of 4dec50f from a
clean checkout found the items below. They need new base layers, and
release 2.0 takes them up.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - P8. The clocks come from one board reference, so at some board
       phases one transmit FIFO's write-pointer synchronizer takes a given
       write one tx_clk cycle after the other four, at every repetition.
       After a level error each FIFO counts as drained only in its own
       write gap, the late FIFO's gap comes one cycle earlier, and the
       refill, which needs all five drained in one cycle, never begins.
       The output link stays down. Zero-delay simulation cannot show it,
       because the five synchronizers then always agree.
     - high
     - The start and drain decisions take one synchronized view of the
       write count, and the five FIFOs are read in lockstep (Granite-XBAR
       specification, section Transmit FIFOs). The bench models
       synchronizer resolution, in which a changing input can be taken one
       cycle late (SYNC_RESOLUTION_MODEL).
     - test=fifo_drain_sync at swept and locked phases. It fails on the
       1.4 transmit FIFOs restored on a copy of rtl/ (make
       fifo-drain-1-4-case) with the recorded line ``drain phase 4.750 ns,
       u_tx_fifo_0.g_write_pointer_sync* locked: the reads did not restart
       within 20 us``, and passes on release 2.0
   * - U2
     - The hand-off manuals stacked the releases. The integration notes
       (1,203 lines) gave release 1.4, then 1.3, then earlier layouts, with
       figures from L13 (R25), L14 (R32) and L15 (R42) side by side, and
       their list of what was not checked began with L13 as judged by R25.
       An integrator could not tell which figure belonged to the released
       layout without the run records.
     - medium
     - The specification, the interface manual, the floorplan, clocking
       and integration notes describe release 2.0 and its layout alone,
       each figure with its run. The history of the earlier releases is in
       Granite-XBAR release notes.
     - reading
   * - U3
     - The released function existed only as rtl/ with three patch layers
       applied to a copy in build/. rtl/ held the 1.0 function, and the
       hand-off netlist came from build/eco4/src. A block handed to
       integration is expected to ship the RTL that its netlist is proved
       against.
     - medium
     - rtl/ holds the released function, and the equivalence checks
       compare the netlist with rtl/ itself.
     - the equivalence check of CI, and sign-off's equiv and rtl against
       rtl/
   * - U4
     - N3, P7 and T3 stayed open in release 1.4, since each needs new base
       layers. A single upset of the mark register or of lane 0's stored
       flag moves a multiframe start unreported. A transient on the shared
       vote writes or withholds the flag in both restart flag registers
       alike, so nothing is reported. A low tx_data pin pulses high for up
       to 1.0 ns as the tx reset is asserted.
     - low
     - Release 2.0 mends all three. The mark is kept in three registers,
       stored in FIFOs 0 to 2 and voted by the output link, whose frame
       check compares the frame count with the voted flag (N3). Every
       voted register has a voter of its own (P7). The two registers of
       each bit take the reset from a split cell of their own, and
       fall_state takes it through a lag (T3).
     - N3 by test=upset_mark_registers and test=upset_stored_marks. P7 by
       make voter-cones on the routed netlist. T3 by make tx-reset-pulse
       on the routed layout, which fails on the stage of release 1.4
       (make tx-reset-pulse-case)
   * - U5
     - make signoff took 146 minutes (R42), most of it spent rebuilding
       and signing off releases 1.0 to 1.3, which no longer change.
     - low
     - make signoff builds and signs off release 2.0 alone. Releases 1.0
       to 1.4 rebuild from the release commit of 1.4, 4dec50f.
     - make signoff and its run time

The reading found the following sound. The 1.4 stage uses nine spares and
no other cell and reroutes 27 nets, the plan's count. Its [frozen] table
keeps base_layers and names each excepted cell and register with its
reason. The vote is mapped in the hazard-free and-or form, and its
three-valued check fails on the mux form. The new flop takes a reset net
of the strobe's own tree, and the stage fails otherwise. The reset access
derivation gives at least 82 core_clk cycles from any release to the
earliest legal request. The README is 154 lines with one picture and one
target table. make signoff from a clean checkout of 4dec50f, with the
locked limits beside it, took 156 minutes on 15 cores. It gave the
README's five verdicts, SIGNOFF OPEN on the routing-layer 'tool:' row
alone, all 55 script parts passing, the README's figures on L15, and the
hashes of all ten routed DEF and filled GDS files.

Review of the release 2.0 plan
------------------------------

The plan of release 2.0 was worked through the requirements, the 1.4 RTL
and its patches before the RTL was written, and changed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A flip of bit 1 of FIFO 3's read count moves its level by 2 and
       leaves it inside the level window, so lane 3 runs two characters
       off the other lanes with no report. Bits 0 and 2 do the same. This
       holds in release 1.4. With lockstep reads a larger flip that is
       reported would never be repaired either, since no FIFO drains on
       its own level any more.
     - medium
     - The five read counts are compared in every tx_clk cycle and the
       five write counts in every core_clk cycle. A difference is a level
       error, and the recovery loads every count of that side from the
       majority, so that all lanes resume on one entry.
     - test=upset_fifo_counts, which flips each FIFO count and read_gray
       and write_gray in the data phase and expects IRQ_STATUS[7] and all
       lanes on one entry. It fails on the 1.4 transmit FIFOs (make
       fifo-drain-1-4-case)
   * - V2
     - The first plan said that no single upset writes or withholds a
       restart flag. The restart flag pair of release 1.3 breaks this by
       design. A set request copy with no restart pending gives a reported
       restart, and a cleared flag copy with a restart pending gives a
       restart one multiframe late with a report.
     - medium
     - The rule is the one that Granite-XBAR interface, section Upsets,
       states. An upset is masked, or reported and repaired within one
       multiframe, and none persists, goes unreported or stalls a link.
       The 1.3 pair meets it and is carried.
     - the upset runs of release 1.3 (test=upset_entry_restart,
       test=upset_tx_restart, test=upset_restart_early) on the 2.0 RTL
       and routed netlist (make upset-runs, make upset-netlist)
   * - V3
     - The output link's frame state stayed single behind the vote. In the
       data phase with K = 32 and the frame count at 5, an upset of frame
       bit 4 gives 21. last_frame then comes 16 characters early, and the
       alignment characters of that multiframe go to the wrong places,
       unreported.
     - medium
     - At every multiframe start the frame count is checked against the
       voted flag, and a difference is reported and the count realigned.
       last_frame, the phases and the sequence parity are checked against
       the state in every cycle (Granite-XBAR specification, section
       Output link frame state).
     - test=upset_frame_state, which fails on a copy without the frame
       check and on one without the sequence check (make upset-cases)
   * - V4
     - The first plan asked that the xor's two inputs stay equal while the
       tx reset reaches them. Under 5% OCV two matched paths of 1.3 ns
       still differ by up to 0.13 ns, and STA times only the release of a
       reset.
     - low
     - A pulse-width limit at the pad's input, derived from the narrowest
       pulse that the output pad carries across the mid-rail into 10 pF
       (1.00 ns), and checked from minimum and maximum path reports at
       both corners (Granite-XBAR specification, section Transmit reset
       pulse).
     - make tx-reset-pulse on the routed 2.0 layout, and make
       tx-reset-pulse-case, in which it fails on the stage of release 1.4
   * - V5
     - The spare plan of release 1.2 placed cluster r4 at the cells named
       ``eco1_`` and stopped when it found fewer than 50. Built from rtl/,
       release 2.0 has no such names.
     - low
     - The spare stage of the base flow (flow/spares.tcl) places r4 at the
       median of the transmit map check's cells, found in remap_ctrl as
       the logic between the map and mask registers and the upset
       register. It fails when it finds fewer than 20.
     - the spare stage of the base flow, and the floorplan check of the
       spares

The plan also said that the first start after reset could wait forever
under the same synchronizer lag. It cannot. A late write lands in the other
FIFOs' write gap, so all five show half depth one cycle later.
test=fifo_start_sync, the start after reset under the synchronizer model,
passes on releases 1.4 and 2.0 alike.

Cases worked that passed. With one synchronizer deciding, a late sample
adds at most one entry to the start at half depth. A single upset of a
strobe, a mark register or a stored flag is outvoted at a boundary, with a
restart pending, and after a remap or a transmit lane fault, because every
FIFO takes the flag. The voters add no stage, so the release to FIFO write
stays at 6 of 7 cycles. The design holds about 23,000 cells with the
spares, under the 43,000 of the specification. Spares with tied clocks
outside the chains leave skew, scan and equivalence as they are. Retiring
releases 1.0 to 1.4 from main conflicts with no requirement, since the ECO
rule protects a database that later fixes build on, and the release commit
of 1.4 still rebuilds all five.

Review of the release 2.0 fixes
-------------------------------

An outside review read the specification, the interface manual and the RTL
change from 1.4 to 2.0, and worked cases by reading and by upset runs on a
copy of the 2.0 RTL and bench, with the synchronizer resolution model and
bench files of its own. It found the items below, which release 2.0 takes
up.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Configuration that a unit loads only in reset was kept in single
       registers with no check and no repair. These are link_k_minus_1,
       link_did and configured in tx_link_ctrl, k_taken, last,
       last_minus_1 and last_minus_2 in lmfc_ctrl, and the receive lanes'
       copies of K, THRESHOLD and WINDOW. In the data phase with K = 32, a
       flip of link_k_minus_1[0] (31 to 30) makes the frame count wrap at
       30, so the frame check finds every multiframe start off.
       IRQ_STATUS[5] was set again after each of 8 clears, and the output
       link cycled between CGS and ILAS for 12 multiframes without
       returning to the data phase. A flip of last[1] (95 to 93) made the
       LMFC period 94 cycles, and neither converter link was released
       again until a core reset. A flip of configured reloads K and DID
       from K_CONFIG and TX_DID in mid-traffic. The rule of Granite-XBAR
       interface, section Upsets, was broken, and the specification's
       section Listed did not name these registers.
     - high
     - Each copy is kept in three registers by config_keep, all loaded
       while the domain is in reset. Outside reset each bit of each copy
       is reloaded in every cycle from a voter of its own over the three,
       so a flipped copy is rewritten at the next edge, and the unit reads
       the majority. A difference sets IRQ_STATUS[5], through tx_upset in
       the transmit domain. A receive lane masks it without a report
       (Granite-XBAR specification, section Configuration copies).
     - test=upset_config_copies, which flips every bit of copy_0 of each
       config_keep instance, and one bit of copy_1 and of copy_2, in the
       data phase. It expects the copy rewritten, IRQ_STATUS[5] where the
       specification reports it, no restart and no multiframe start moved
   * - W2
     - An armed SYSREF edge seen in the last cycle of a multiframe (count
       last, inside the tolerance) moved the count to 1 and the phase to 1
       without a realignment, so one write slot was skipped. With CONTROL
       = 0x10 written in the data phase and the edge at count last, both
       converter links resynchronized, the output link restarted, and
       IRQ_STATUS read 0x20 with [4] clear. Granite-XBAR interface,
       section SYSREF, says that a difference of one core_clk cycle or
       less is ignored. Arming SYSREF on a board whose SYSREF lies near a
       dev_clk edge meets this about half the time.
     - medium
     - An armed edge inside the tolerance sets aligned, clears armed and
       leaves the count and phase as they stand. Only an armed edge
       outside the tolerance loads the count and realigns (Granite-XBAR
       specification, section SYSREF tolerance).
     - test=sysref_tolerance, armed edges at count last, 0 and 1 with no
       fall of SYNC~, no restart and IRQ_STATUS at 0x00, and an armed edge
       two cycles late that realigns with one restart
   * - W3
     - T3 was mended in the RTL but not written in the specification.
       tx_ddr_out gave each bit a reset split cell and a reset lag on
       fall_state, while the specification's section Release 2.0 held no
       T3 text or limit, and Granite-XBAR interface, section Resets, still
       said that a low tx_data bit can pulse high for up to 1.0 ns.
     - low
     - The specification's section Transmit reset pulse gives the split
       and lag cells, the limit at the pad's input and at the xor, and the
       check and its corners. The interface's section Resets gives the
       bound that the check proves.
     - make tx-reset-pulse on the routed 2.0 layout, and make
       tx-reset-pulse-case (tests/cases/tx_reset_pulse_unlagged.tcl), in
       which it fails on the stage of release 1.4
   * - W4
     - fifo_drain_sync and fifo_start_sync locked all five flop pairs of
       the one write_gray synchronizer late together
       (``u_tx_fifo_ctrl.g_write_pointer_sync*``). The case that the plan
       names, one synchronizer late, is a single flop pair in release 2.0,
       and no run locked one pair alone.
     - low
     - Each flop pair is also locked alone, as a view of its own. The
       start runs lock bits 0 to 3 only, because bit 4 of the code does
       not change during a start.
     - test=fifo_drain_sync and test=fifo_start_sync with the per-flop
       views. In the review's runs on the 2.0 RTL, 49 drains of 49 ended,
       and the starts came once each at half depth

The review found the following sound, by reading and by runs. Single
upsets of entry_multiframe and both its copies, set or cleared at the
first-entry write, at the write before it and in cycles without a write,
with and without a pending restart, are reported through mark_upset, the
stored flag is voted out and no start moves (upset_mark_registers). The
stored flags and read data flags of FIFOs 0 to 2 behave the same
(upset_stored_marks). Flips of the read and write counts by 1, 2 and 4 and
of read_gray and write_gray are reported on IRQ_STATUS[7] and loaded from
the majority, and all lanes resume on one entry (upset_fifo_counts). A
write count difference in a write cycle still writes the right address,
and the load follows in the next cycle without a write. Flips of frame,
last_frame, state, cgs_multiframes, ilas_multiframe and sequence_parity in
CGS, ILAS and the data phase behave as the specification says
(upset_frame_state). By reading, frame_aligned set early gives at most one
false report and cleared skips one check, frame_error set gives one
report, the Gray steps of the sequence parity are consistent, and
ilas_multiframe 01 is still the second ILAS multiframe for tx_ilas_gen. A
transient on any of the five voters of core_top and the ten of
tx_link_ctrl is masked, reported with one restart, or gives a restart flag
one multiframe late with IRQ_STATUS[5], as for the 1.3 pair. The drain
after a level error ended in every run at locked phases, with the whole
view or any one flop pair late (29 and 49 drains, none hung), and the
start after reset came once at half depth (fifo_drain_sync,
fifo_start_sync). test=tx_fault passed, and the frame check skips its
restart flag entry. A lane remap touches no mark or count. An armed SYSREF
realignment of more than one cycle writes the restart flag into the first
marked entry after the move, so the frame check is skipped there. A tx or
core soft reset clears both halves of tx_fifo_ctrl together. The unreset
toggle synchronizers follow while the read side is in reset, tx_upset's
synchronizer takes the tx link reset, and reg_file's access rule is
unchanged. The rxa and rxb resets touch none of the new logic. In shift
and capture the mark copies, the counts and the voter cells are ordinary
scan flops and logic with controllable inputs. The resolution model is
compiled only under SYNC_RESOLUTION_MODEL, and synthesis keeps equal
registers apart. The review did not check the scan chain flop counts of
the specification's section Test, which then gave the 1.0 figures. They
now give the counts of layout L16.

Bench of release 2.0
--------------------

The 2.0 bench is sign-off's twelve runs, which force no upset, and the
upset runs of make upset-runs, which are built apart with the synchronizer
resolution model. The mutant draws of the 2.0 RTL and bench gave the
figures below. Two draws stay under the bar for all mutants, and every
draw meets the bar for control mutants.

.. list-table::
   :header-rows: 1

   * - draw
     - all mutants (bar 85%)
     - control mutants (bar 70%)
     - survivors
   * - default (R49)
     - 26 of 30 (86.7%); in R58 27 of 30 (90%), survivor 22 proved
       equivalent there
     - 18 of 20 (90%)
     - 6
   * - seed 3
     - 22 of 30 (73.3%), under the bar
     - 19 of 20 (95%)
     - 9
   * - seed 4
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 6
   * - seed 5
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 3
   * - seed 11, new and drawn once
     - 24 of 30 (80%), under the bar
     - 18 of 20 (90%)
     - 8

Most of the 32 survivors sit in the 2.0 redundancy (the configuration
copies and their voters, the voters of the strobes, the reports and the
count difference path of tx_fifo_ctrl), where a single fault is masked or
shows only under an upset, which sign-off's bench never makes. Each
survivor has a test, a proof or a written reason in the table below. A test
is an upset run that ends in BENCH FAIL on a copy of rtl/ with the
survivor's change, a patch in tests/cases, and passes on rtl/. make
survivor-upset-kills runs each such pair, fails unless every named run
passes on rtl/ and fails on its patch, and is part of make survivors. It
was seen to fail on an entry that pairs upset_fifo_counts with the patch of
default survivor 22, which the proof below shows to change no output. A
patch reproduces the mutant on its one instance through a parameter where
the mutant names one. A fault on a flop's output is made on the pin that the
readers take, so the probe of the upset runs still reads and flips the
register itself. A proof compares every output of the module and its
patched copy by k-induction, as make survivors does for the earlier
survivors, and fails on a second patch that changes an output.

Nine of the nineteen tests are runs that were already in make upset-runs.
The other ten needed additions to three runs, and every run still passes
on rtl/, as do make upset-cases, make fifo-drain-1-4-case and make
reset-access-case. The additions run on RTL only, so the netlist runs of
make upset-netlist check what they checked before. upset_config_copies and
upset_strobe_early, built in their netlist form with the new bench, still
pass on the routed 2.0 netlist. The specification's section Upset runs does
not describe the additions yet.

.. list-table::
   :header-rows: 1

   * - run
     - addition
   * - upset_config_copies
     - The three copies of every config_keep must agree at every falling
       edge of its clock, from the pin reset on, except in the two cycles
       after the run flips one of them. K_CONFIG 0x00, TX_DID 0xF3,
       THRESHOLD 0xEF and WINDOW 0xF0 are written without a reset before
       the flips, so that a copy that loads outside its domain's reset
       differs from the other two. Every bit of copy_1 and copy_2 is
       flipped as well, in short cases that check the copies one cycle
       after the flip and the report once for each instance. A second
       pass resets rxa and rxb with THRESHOLD 0xEF and WINDOW 0xF0 and
       flips every bit of every copy of those two registers in the six
       lanes, so that each of their bits is flipped at 0 and at 1. The run
       flips 804 copy bits of 31 instances.
   * - upset_strobe_early
     - The three mark registers must agree, and the two restart flag
       registers, in every core_clk cycle of the strobe upsets.
   * - reset_access
     - Every soft reset pulse must last 16 core_clk cycles, and the SYNC~
       of a converter link must be low while its receive domain is in
       reset.

The proof of remap_tx_shadow ended UNKNOWN on the 2.0 remap_ctrl, because
its induction failed at depth 24 from an unreachable state with a parity
error of the transmit fault mask, in which the mutant's standing pending
flag sets spare_unavailable. Its harness now also asserts that the parity
bits agree with their maps and that map_copy equals active_map, and it
compares the 2.0 outputs tx_restart_copy and tx_restart_error. It proves
again, and its failing case still fails at step 5.

.. list-table::
   :header-rows: 1
   :widths: 10 6 34 50

   * - draw
     - number
     - change
     - disposition
   * - default
     - 3
     - remap_ctrl.sv line 117, '!boundary' stuck at 1 in tx_shadow_pending
     - Proof remap_tx_shadow (make survivors), strengthened as above: every
       output equal under the rule of its table row in section Weaknesses of
       the bench.
   * - default
     - 10
     - config_keep.sv line 72, the load of copy_1 of u_core.u_lmfc.u_keep_k
       stuck at 1
     - Test. With K_CONFIG written and no core reset, copy_1 takes the new K
       and differs from the other two. test=upset_config_copies, make
       survivor-upset-kills
       (tests/cases/survivor20_keep_k_copy_1_load.patch): ERROR 12583000:
       config_keep u_core.u_lmfc.u_keep_k holds copies 001f, 0010 and 001f
       with no upset
   * - default
     - 22
     - tx_fifo_ctrl.sv line 149, read_gray_previous never reset
     - Proof tx_fifo_read_view (make survivors), with clocks, resets and
       inputs free. The register only chooses between full_if_held and
       full_if_moved, which the reset clears together, and the first
       write_clk edge in or after a reset loads it as in the design. Its
       failing case, a view register that never loads, fails at step 3.
   * - default
     - 27
     - vote3.sv line 21, copy_1[7] inverted at the or cell of
       g_bit[7].u_vote_copy_2 of u_rx_b1.u_keep_window
     - Test. At WINDOW 0x0F a flip of copy_2[7] to 1 stays.
       test=upset_config_copies, make survivor-upset-kills
       (tests/cases/survivor20_window_vote_or_inverted.patch): ERROR
       1303234000: u_rx_b1.u_keep_window.copy_2[7] flipped: copy_2 holds 008f
       one cycle after the upset, 000f before it
   * - default, control
     - 92
     - tx_fifo_ctrl.sv line 244, write_error_seen stuck at 0
     - Test, an existing run. The first write count difference leaves
       count_error high, so the output link stays down.
       test=upset_fifo_counts, make survivor-upset-kills
       (tests/cases/survivor20_write_error_seen.patch): ERROR 71205000:
       write_count[0] of T3 flipped: logical lanes 1111 did not resume
   * - default, control
     - 97
     - ilas_check.sv line 52, the frame count of link A never reset
     - Proof ilas_frame (make survivors), the mutant of the 1.0 default draw,
       proved on the 2.0 RTL.
   * - seed 3
     - 0
     - tx_link_ctrl.sv line 466, the next value of frame_aligned stuck at 0
     - Test, an existing run. The frame check never starts.
       test=upset_frame_state, make survivor-upset-kills
       (tests/cases/survivor20_frame_aligned.patch): ERROR 13198000: frame[0]
       set in CGS: irq did not rise
   * - seed 3
     - 1
     - core_top.sv line 712, the restart flag terms of restart_upset stuck at
       0
     - Test, an existing run. test=upset_entry_restart, make
       survivor-upset-kills (tests/cases/survivor20_restart_upset.patch):
       ERROR 11083000: restart flag upset in a FIFO write: irq did not rise
   * - seed 3
     - 3
     - config_keep.sv line 71, the output of copy_0[2] of
       u_rx_a2.u_keep_k_minus_1 inverted
     - Test, an existing run. test=upset_config_copies, make
       survivor-upset-kills (tests/cases/survivor20_k_copy_0_inverted.patch):
       ERROR 860401000: u_rx_a2.u_keep_k_minus_1.copy_2[2] flipped: the unit
       reads 001b after the upset, 001f before it
   * - seed 3
     - 12
     - rx_buffer_read.sv line 164, parity_error of u_read_b1 stuck at 0
     - Test, an existing run, the stored-character upset of B1 from release
       1.3. test=upsets, make survivor-upset-kills
       (tests/cases/survivor20_parity_error_b1.patch): ERROR 52865000:
       register 0f reads 00, expected 20 under mask ff
   * - seed 3
     - 15
     - rx_ddr_capture.sv line 43, word of u_rx_b0 never reset
     - Proof capture_word (make survivors), from release 1.3, under the reset
       rule that a reset spans a clock edge.
   * - seed 3
     - 16
     - A_DIN[14] of u_sram_b1 stuck at 1
     - Proof by make survivors (survivor-unread), from release 1.3:
       B_DOUT[14] of u_sram_b1 has no reader.
   * - seed 3
     - 23
     - vote3.sv line 21, entry_first stuck at 0 at the or cell of
       u_core.u_vote_entry_multiframe_copy
     - Test. Clearing entry_first_copy in the strobe cycle leaves
       entry_multiframe_copy low, which the output link votes out.
       test=upset_strobe_early, make survivor-upset-kills
       (tests/cases/survivor20_mark_copy_vote_or.patch): ERROR 182059000:
       mark registers 101 and restart flag registers 11 after a strobe upset
   * - seed 3
     - 29
     - xbar_stage.sv line 25, bit 0 of the default of
       u_xbar_tx.g_output[2].chosen inverted
     - Written reason, kept from release 1.3, not proved. It sets bit 0 of
       the octet of T2 only while T2 selects no lane, which is while T2 is
       idle and sends K28.5. The octet then reaches only the previous
       character of tx_align_insert, which the CGS and ILAS after every map
       change overwrite before the data phase.
   * - seed 3, control
     - 98
     - tx_fifo_ctrl.sv line 195, the acknowledge term of the overflow toggle
       stuck at 1
     - Test, an existing run. Two refused writes cancel.
       test=fifo_overflow_even, make survivor-upset-kills
       (tests/cases/survivor20_overflow_acknowledge.patch): ERROR 60296000:
       transmit clock stall of 410 ns: the FIFO reads started 0 times,
       expected once
   * - seed 4
     - 15
     - config_keep.sv line 55, the output of copy_0 of
       u_rx_b2.u_keep_config_load stuck at 1
     - Test, an existing run. test=upset_config_copies, make
       survivor-upset-kills
       (tests/cases/survivor20_config_load_copy_0_stuck.patch): ERROR
       1314195000: u_rx_b2.u_keep_config_load.copy_1[0] flipped: the unit
       reads 0001 after the upset, 0000 before it
   * - seed 4
     - 16
     - vote3.sv line 14, copy_1[6] stuck at 0 at the and cell of
       g_bit[6].u_vote_copy_0 of u_rx_b2.u_keep_threshold
     - Test, second pass. At THRESHOLD 0x10 bit 6 is 0 and the fault changes
       nothing. At 0xEF a flip of copy_2[6] clears copy_0[6] for one cycle.
       test=upset_config_copies, make survivor-upset-kills
       (tests/cases/survivor20_threshold_vote_and_stuck.patch): ERROR
       1580514000: u_rx_b2.u_keep_threshold.copy_2[6] flipped: copy_0 holds
       00af one cycle after the upset, 00ef before it
   * - seed 4
     - 22
     - tx_fifo_ctrl.sv line 161, the decision of full_if_moved after a write
       inverted
     - Proof tx_fifo_full_moved (make survivors), under the rule that the
       write strobe is never high in the cycle after a write. The core writes
       in one cycle of each slot of three (fifo_write_enable follows
       lmfc_phase 0, and an assertion of core_top checks the spacing), so the
       decision is never read. An upset of the LMFC phase that brings two
       writes in consecutive cycles could show it. Its failing case, the
       decision without a write inverted, fails at step 6.
   * - seed 4, control
     - 91
     - reg_file.sv line 154, tx_fault_write never reset
     - Proof tx_fault_write (make survivors), from release 1.3, under the
       reset rule.
   * - seed 4, control
     - 93
     - config_keep.sv line 60, the load of copy_1 of
       u_rx_b0.u_keep_config_load stuck at 1
     - Proof config_load_copy (make survivors). d is 0 and the load is the
       copy's own value, so copy_1 takes 0 wherever the design's does. By
       reading, after a single upset of any copy the two rewrite it alike,
       so no upset run can tell them apart. Its failing case, copy_1 set in every cycle,
       fails at step 5.
   * - seed 4, control
     - 96
     - remap_ctrl.sv line 149, map_parity_error[0] stuck at 0
     - Test, an existing run. test=upset_map_copy, make survivor-upset-kills
       (tests/cases/survivor20_map_parity_a.patch): ERROR 25232000:
       active_map[2] upset after the map_copy[0] upset with map A 4: map of
       link A holds 0 after the boundary, expected 4
   * - seed 5
     - 5
     - vote3.sv line 21, copy_0[2] stuck at 0 at the or cell of
       g_bit[2].u_vote_copy_1 of u_core.u_lmfc.u_keep_last_minus_2
     - Test. last_minus_2 is 93, and a flip of copy_1[2] to 0 stays.
       test=upset_config_copies, make survivor-upset-kills
       (tests/cases/survivor20_last_minus_2_vote_or_stuck.patch): ERROR
       476398000: u_core.u_lmfc.u_keep_last_minus_2.copy_1[2] flipped: copy_1
       holds 0059 one cycle after the upset, 005d before it
   * - seed 5
     - 21
     - tx_gearbox.sv line 24, held of u_tx_lane_1 never reset
     - Proof tx_gearbox_held (make survivors), from release 1.4.
   * - seed 5
     - 32
     - config_keep.sv line 72, bit 7 of d inverted in the load of copy_2 of
       u_rx_a0.u_keep_window
     - Test. The copies differ in the reset and in the first cycle after it,
       which the watch of the copies sees. test=upset_config_copies, make
       survivor-upset-kills
       (tests/cases/survivor20_window_load_inverted.patch): ERROR 20000:
       config_keep u_rx_a0.u_keep_window holds copies 000f, 000f and 008f
       with no upset
   * - seed 11
     - 3
     - sync_bit.sv line 10, the second flop of bit 2 of the write pointer
       synchronizer of u_read_b0 never reset
     - Proof pointer_sync_q (make survivors), under the reset rule and with
       the lane's write pointer at zero while the read port is in reset, as
       in proof pointer_sync_reset. At an edge in reset the flop takes the
       first stage, which the reset holds at 0, and only pointer_binary, held
       in reset, reads it. Its failing case, the flop taking the pointer past
       the first stage, fails at step 11.
   * - seed 11
     - 10
     - reg_file.sv line 200, bit 1 of the decrement of soft_reset_count
       inverted
     - Test. The soft reset pulses last 14 cycles. test=reset_access, make
       survivor-upset-kills (tests/cases/survivor20_soft_reset_count.patch):
       ERROR 12699000: core soft reset pulse of 14 core_clk cycles, expected
       16
   * - seed 11
     - 15
     - vote3.sv line 14, copy_0[3] inverted at the and cell of
       g_bit[3].u_vote_copy_1 of u_rx_b0.u_keep_threshold
     - Test. At THRESHOLD 0x10 a flip of copy_1[3] to 1 stays.
       test=upset_config_copies, make survivor-upset-kills
       (tests/cases/survivor20_threshold_vote_and_inverted.patch): ERROR
       1083814000: u_rx_b0.u_keep_threshold.copy_1[3] flipped: copy_1 holds
       0018 one cycle after the upset, 0010 before it
   * - seed 11
     - 20
     - tx_fifo_ctrl.sv line 177, write_count_error stuck at 0 in the
       condition of write_error_toggle
     - Test, an existing run. A write count difference is repaired without a
       report. test=upset_fifo_counts, make survivor-upset-kills
       (tests/cases/survivor20_write_count_error.patch): ERROR 15005000:
       write_count[0] of T3 flipped: irq did not rise
   * - seed 11
     - 27
     - reset_sync.sv line 11, the second stage of u_rst_rxb_core stuck at 1
     - Test. An rxb soft reset leaves the core side of link B out of reset,
       and SYNC~ of link B falls only once the lanes are seen lost.
       test=reset_access, make survivor-upset-kills
       (tests/cases/survivor20_rxb_core_reset.patch): ERROR 34382000: SYNC~
       of link B is 1 while its receive domain is in reset
   * - seed 11
     - 32
     - config_keep.sv line 71, the output of copy_0[5] of
       u_rx_a1.u_keep_window stuck at 0
     - Test, second pass. At WINDOW 0x0F bit 5 is 0 and the fault changes
       nothing. At 0xF0 a flip of copy_1[5] turns the majority.
       test=upset_config_copies, make survivor-upset-kills
       (tests/cases/survivor20_window_copy_0_stuck.patch): ERROR 1526601000:
       u_rx_a1.u_keep_window.copy_1[5] flipped: the unit reads 00d0 after the
       upset, 00f0 before it
   * - seed 11, control
     - 106
     - rx_cgs.sv line 88, bit 1 of the comma run loaded at CGS done inverted,
       in u_rx_b0
     - Written reason, open. At CGS done the lane keeps a comma run of 2
       instead of 0. An error character while it waits for the ILAS sends it
       back to the search, where it then finds CGS after two K28.5 instead of
       four. By reading, that changes when cgs_done rises and can move the
       rise of SYNC~ of link B by a multiframe, or let the lane take an ILAS
       that the design misses. No run of sign-off's bench sends an error
       character to a lane of link B in that wait (test=monitor sends one to
       A2 in CGS), and the upset runs make no such case. A weakness of the
       bench.
   * - seed 11, control
     - 109
     - rx_cgs.sv line 99, the error arm of the wait for the ILAS never taken
       for stored_char, in u_rx_b1
     - Proof cgs_stored_char (make survivors). The mutant loads stored_char
       from an error character while stored_valid stays low, and
       rx_buffer_write, its only reader, takes it only with stored_valid.
       Every output is equal, stored_char whenever stored_valid is high. Its
       failing case, the ILAS start stored without its control bit, fails at
       step 11.

Two survivors of the 2.0 draws stay open with a written reason and no test:
the inverted select constant of T2 in the transmit crossbar (seed 3,
survivor 29) and the comma run that u_rx_b0 keeps after CGS (seed 11,
survivor 106). The second can, by reading, change when SYNC~ of link B
rises, and a test needs a run of sign-off's bench that sends an error
character while a lane of link B waits for the ILAS. The proofs of remap_tx_shadow, capture_word,
tx_fault_write, tx_gearbox_held, tx_fifo_full_moved and pointer_sync_q rest
on a rule about the module's inputs, which the table or the earlier
sections state, and that of cgs_stored_char compares stored_char only where
its reader takes it. The decision of tx_fifo_ctrl for a moved view after a
write has no function while writes are three cycles apart.

Bench of release 2.1
--------------------

The mutant draws on the 2.1 RTL and bench gave the figures below, the
default draw in run R83 (``make signoff`` from a clean clone of commit
ae44b55) and the others in runs R88 to R91 (``signoff run --only mutants
--seed N`` on the sources of the same commit). Survivor numbers follow the
mutation points of each draw, which the 2.1 RTL moves, so the same mutant
can carry another number than in the 2.0 draws.

.. list-table::
   :header-rows: 1

   * - draw
     - all mutants (bar 85%)
     - control mutants (bar 70%)
     - survivors
   * - default (R83)
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
     - 3, 27; control 92, 97, 103; 22 set aside
   * - seed 3 (R88)
     - 22 of 30 (73.3%), under the bar
     - 18 of 20 (90%)
     - 0, 1, 3, 12, 15, 16, 23, 29; control 94, 98
   * - seed 4 (R89)
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
     - 14, 16; control 91, 93, 96
   * - seed 5 (R90)
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 5, 21, 32
   * - seed 11 (R91)
     - 25 of 30 (83.3%), under the bar
     - 19 of 20 (95%)
     - 10, 15, 20, 27, 32; control 108

Default mutant 22, read_gray_previous of tx_fifo_ctrl never reset, changes
no output, but the proof of that takes about 15 s of the 17 s of CPU that
sign-off's mutant check gives a proof, and in some runs it does not end.
The mutant then counts as a survivor or, where the check finds that it
changes only a RAM's idle pins, is set aside. The proof of default mutant
24, restart_seen of u_rx_a0's monitor never reset, takes 11 to 12 s. The
bench's own runs catch default 10 and 21, so that the default draw meets
its bar of 26 of 30 even with both counted as survivors. A higher patience
does not lengthen these proofs' limit (run R77).

Survivors of the 2.1 draws that are new, or that the 2.1 bench catches in
sign-off's own runs, each with the test that make survivor-upset-kills runs
on its patch:

.. list-table::
   :header-rows: 1

   * - draw, survivor
     - change
     - outcome
   * - default, 21
     - rx_cgs.sv line 45, bit 1 of the K28_3 constant of is_multiframe_end
       inverted, in u_rx_b0
     - Test, in sign-off's bench. test=monitor sends a misplaced /A/ in
       the data phase of each lane of the maps
       (tests/cases/survivor21_cgs_multiframe_end_constant.patch): ERROR
       273296000: misplaced /A/ on lane B0: SYNC~ of link B did not fall.
       test=lane_lost_before_release of the upset bench ends with the same
       case: ERROR 350459000: misplaced /A/ on lane B0: IRQ_STATUS[5] was
       not set within two multiframes
   * - default, 10
     - config_keep.sv line 72, copy_1 of u_core.u_lmfc.u_keep_k never
       loading in the core reset
     - Test, in sign-off's bench. In test=test_mode_pins K = 17 is taken by
       a core reset, and an rst_n pulse over one core_clk edge in test
       mode, where the reset synchronizers are bypassed, must load the
       reset K into all three copies
       (tests/cases/survivor21_keep_k_copy_1_no_load.patch): ERROR
       21741000: register 0f reads a0, expected 00 under mask 20. In longer
       resets the copy takes the vote of the other two one cycle later,
       unseen. test=failover checks IRQ_STATUS[5] around a K_CONFIG write
       with no core reset, which fails the 2.0 form of this survivor, a
       copy that loads in every cycle
       (tests/cases/survivor20_keep_k_copy_1_load.patch)
   * - seed 5, control 102
     - sync_bit.sv line 10, the restart of u_rx_a2 stuck at 0
     - Test, in sign-off's bench. test=monitor fails spare A2 with forty
       not-in-table errors, restarts link A, and requires the same errors
       to set LANE_FAIL[2] again, as a lane's failure lasts until its link
       restarts (tests/cases/survivor21_restart_sync_a2_low.patch): ERROR
       432196000: spare A2 fails again after a restart of link A: LANE_FAIL
       reads 00, not 04. The count read after the CGS error of lane A2
       catches it only where the lane's own window phase puts the error in
       another window, as it did on the bench before the misplaced /A/
       cases
   * - default, control 103
     - remap_ctrl.sv line 235, rejudge stuck at 1 in the boundary count of
       the CGS time-out of link A
     - Test, an upset run. test=dead_lane_failover
       (tests/cases/survivor21_cgs_timeout_count_held.patch): ERROR
       21699000: B1 dies with a misplaced /A/: lane B1 was not moved to the
       spare
   * - seed 3, control 94
     - rx_cgs.sv line 100, the state constant of the wait for the ILAS
       inverted in the logic of stored_char, in u_rx_b0, so that the
       ILAS-start character is stored in the search and the wait stores it
       as a data character
     - Test, an upset run. The release latency assertion of core_top
       fails in test=upsets at the first release of link B
       (tests/cases/survivor21_cgs_wait_branch_swapped.patch). Sign-off's
       mutant runs do not carry the RTL's assertions.

Every other survivor is a mutant of the 2.0 draws, with the test, proof or
reason of section Bench of release 2.0: default 3, 27, 92 and 97 as there;
seed 3 as there; seed 4 survivor 14 is the 2.0 survivor 15 (copy_0 of
u_rx_b2.u_keep_config_load stuck at 1), 16, 91, 93 and 96 as there; seed 5 as
there; seed 11 as there, with control 108 the 2.0 survivor 106 (the comma
run that u_rx_b0 keeps after CGS). Since release 2.1 an error character
that a lane of link B receives while it waits for the ILAS starts the ILAS
once the link's restart has ended, so that survivor shows only with the
error while the restart is still pending, and it keeps its written reason.
make survivors passes on the 2.1 RTL.

Faults of release 2.0
---------------------

Release 2.0 was read against Granite-XBAR interface, the specification, the
requirements and JESD204B, and run on its RTL. The faults below are mended
in release 2.1, in the RTL or the flow, and laid out once as L17. Each
bench run below is one of the upset runs (make upset-runs). make
faults-2-0-case restores the RTL of release 2.0 on a copy of rtl/ and
requires each of the eight runs to fail there first with the line recorded
when it was written.

.. list-table::
   :header-rows: 1
   :widths: 28 24 30 18

   * - item
     - rule
     - fix
     - covered by
   * - 1, a link released before its new ILAS is stored
     - Granite-XBAR interface, section Receive links
     - A read port counts stored words against the new start from the
       cycle after it loads.
     - release_new_ilas
   * - 2, a lane that loses code group sync or its ILAS before the release
       leaves the link down
     - Granite-XBAR interface, sections Receive links and Upsets
     - From the rise of SYNC~ such a lane resynchronizes the link, and an
       errored character in the ILAS-start place starts the ILAS.
     - lane_lost_before_release
   * - 3, SYNC~ rises after a receive clock stop on lanes that never
       restarted
     - Granite-XBAR protocol models, section Decided rules
     - SYNC~ rises on lanes with CGS done and no ILAS flag, and read ports
       drop their start while SYNC~ is low.
     - rx_clock_stop
   * - 4, a dead lane is not moved to its spare when a resynchronization
       comes first
     - the requirements (remap controller), Granite-XBAR interface,
       sections Link monitor and Remapping
     - The code group sync time-out of remap_ctrl fails the lane.
     - dead_lane_failover
   * - 5, /F/ right after an alignment character
     - JESD204B, character replacement without scrambling, and
       Granite-XBAR interface, section Transmit link
     - /F/ only where the previous frame sent no /A/ or /F/.
     - tx_filler_after_align
   * - 6, IRQ_STATUS[5] on a change of a receive map
     - Granite-XBAR interface, section Upsets
     - Lane reports are judged under the map of the multiframe read.
     - map_change_no_upset
   * - 7, IRQ_STATUS[7] from a transmit clock that starts after rst_n
     - Granite-XBAR interface, section Upsets, and Granite-XBAR
       integration notes, section Resets
     - Toggle crossings make their first comparison at the second edge
       after reset.
     - tx_clock_late_start
   * - 8, the release latency assertion on a release that a SYSREF
       realignment cuts
     - Granite-XBAR interface, section SYSREF
     - The assertions skip a release that the realignment abandons.
     - release_cut_by_sysref
   * - 9, slow-corner clock, reset pulse and window figures on nominal
       parasitics
     - the requirements (insertion and skew at the slow corner)
     - The clock report, the reset pulse and window checks and the
       metal-only trial time slow with capacitance x1.12 and fast with
       x0.88, as sign-off does.
     - make clock-report, make tx-reset-pulse and make tx-window on the
       scaled extraction of L17 (R68)

The runs have these weaknesses:

- map_change_no_upset reaches the fault only with lane B1 of link B
  delayed by ten characters. A map write every two multiframes at K = 17,
  the input under which the fault was seen, cannot be driven through SPI.
- tx_clock_late_start writes power-up values into the unreset flops of the
  transmit FIFOs' two report toggles. It does not cover the request
  crossing of reg_file, which was mended in the same way.
- release_new_ilas, rx_clock_stop, map_change_no_upset and
  release_cut_by_sysref read signals inside the design as well as the
  pins.
- On the RTL of release 2.0, release_cut_by_sysref trips the release
  latency assertion only with the armed SYSREF edge three core_clk cycles
  after the release register rises.

State of the findings at release 2.1
------------------------------------

The table gives the state at release 2.1 of every finding above, in the
order of the sections. The spare plan of release 1.2 and the strobe vote of
release 1.4 both number their findings from P1, so the table names the
review beside those ids. A finding closed in an earlier release stays
closed while the run that covers it passes on release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - finding
     - state at release 2.1
   * - DR1
     - closed in 1.0 by the SPI frame reset, test=registers,
       test=reset_spi_pin
   * - DR2
     - closed in 1.0 by the xor output stage (D1), slack on tx_data
   * - DR3
     - closed in 1.0, the release-latency assertions
   * - DR4
     - closed in 1.0, the floorplan check, grid and lvs
   * - DR5
     - closed in 1.0 with D3, slack hold on rxa_data and rxb_data
   * - DR6
     - closed in 1.0 by the depth of 15, test=workload_skew
   * - DR7
     - closed in 1.0 by the 2,808 um die, drc
   * - DR8
     - closed in 1.0 by paired resets, test=reset_core, test=reset_tx
   * - R1
     - closed in 1.0, test=reset_spi_pin
   * - R2
     - closed in 1.0, test=workload, lockstep reads since 2.0
   * - R3
     - closed in 1.0, test=ilas_sysref, tolerance mended in 2.0 (W2)
   * - R4
     - closed in 1.0, test=failover
   * - R5
     - closed in 1.0, test=failover, test=monitor
   * - R6
     - closed in 1.0, test=upsets, test=upset_fifo_count
   * - D1
     - closed in 1.0 by the xor output stage, slack on tx_data
   * - D2
     - closed in 1.0, test=fifo_restart, test=fifo_start_sync
   * - D3
     - closed in 1.0, slack hold on the receive paths
   * - D4
     - closed in 1.0, slack hold at the SRAM pins
   * - D5
     - closed in 1.0, the clock report
   * - D6
     - closed in 1.0, slack output_hold on tx_data
   * - D7
     - open, listed: integration notes, Not checked
   * - D8
     - closed in 1.0, slack output_hold on tx_data
   * - T1
     - closed in 1.0 by the restorer, slack on tx_data
   * - T2
     - open, listed: integration notes, Open items, make tx-window-
       signoff
   * - T3
     - closed in 2.1, make tx-reset-pulse on L17 (R68): every pin under
       the limit at both corners
   * - T4
     - open, listed: integration notes, Open items
   * - L1
     - closed in 1.0, sign-off clocks and electrical
   * - L2
     - closed in 1.0, sign-off port_skew
   * - L3
     - closed in 1.0 by 16 mA pads, slack in func at slow
   * - E1
     - closed in 1.1, test=upset_tx_map
   * - E2
     - closed in 1.1, slack and electrical at 10 pF
   * - E3
     - closed in 1.1, test=monitor, test=reset_rx, test=failover
   * - E4
     - closed in 1.1, make survivors
   * - E5
     - closed in 1.1, reading
   * - M1
     - closed in 1.1, sign-off sdc and slack on spi_miso
   * - M2
     - closed in 1.1, equiv against rtl/
   * - M3
     - closed in 1.1, the 16 mA pad in rtl/ since 2.0
   * - M4
     - closed in 1.1, test=upset_rx_failover
   * - M5
     - closed in 1.1, test=upset_entry_restart, make review-proofs
   * - N1
     - closed in 1.1, test=upset_map_after_failover, test=upset_map_copy
   * - N2
     - closed in 1.1, test=upset_entry_flags, test=upset_tx_restart
   * - N3
     - closed in 2.0 by the mark in three registers and FIFOs 0 to 2,
       test=upset_mark_registers, test=upset_stored_marks
   * - N4
     - closed in 1.3 by the restart flag pair, test=upset_restart_early
   * - N5
     - closed in 1.1, reading
   * - N6
     - closed in 1.1, make review-proofs
   * - G1
     - closed in 1.2, spares in the base flow since 2.0
   * - G2
     - open, listed: release notes, Release 1.2
   * - G3
     - closed in 1.2, power at slow and fast
   * - P1, spare plan
     - closed in 1.2 by clusters r1 to r4, make spare-review at 4dec50f
   * - P2, spare plan
     - closed in 1.2 by four buf_2 a group, make spare-review at 4dec50f
   * - P3, spare plan
     - closed in 1.2, floorplan, Places
   * - P4, spare plan
     - open, listed: floorplan, Places (reach 800 um), the reach check
   * - P5, spare plan
     - closed in 1.2, the spare stage's keep-out
   * - P6, spare plan
     - closed in 1.2 as stated, the spare stage's report
   * - P7, spare plan
     - closed in 1.2, floorplan, Spare flops, make spare-query
   * - P8, spare plan
     - closed in 1.2 by the joining rule, make spare-review at 4dec50f
   * - P9, spare plan
     - closed in 1.2 by the procedure, make metal-only-trial
   * - P10, spare plan
     - closed in 1.2, a tiehi in each group
   * - P11, spare plan
     - closed in 1.2, kept as planned
   * - P12, spare plan
     - closed in 1.2, make hold-share
   * - P13, spare plan
     - closed in 1.2, reading
   * - H1
     - closed in 1.3, the 1.3 draws, survivors listed: Bench of release
       1.3 and 1.4
   * - H2
     - closed in 1.3, sign-off of release 1.3
   * - H3
     - closed in 1.3, make tx-window, T2 listed
   * - Q1
     - closed in 1.3, upset_strobe_early
   * - Q2
     - closed in 1.3, upset_restart_early
   * - Q3
     - closed in 1.3, reading
   * - Q4
     - closed in 1.3, reading
   * - Q5
     - closed in 1.3, upset_restart_early
   * - Q6
     - closed in 1.3, reading
   * - Q7
     - closed in 1.4 (J2), test=reset_access
   * - Q8
     - closed in 1.4 (J1), upset_strobe_early
   * - J1
     - closed in 1.4, upset_strobe_early
   * - J2
     - closed in 1.4, test=reset_access, make reset-access-case
   * - J3
     - closed in 1.4, reading
   * - J4
     - closed in 1.4, one survivor listed: Bench of release 1.4
   * - J5
     - closed in 1.4, reading
   * - K1
     - closed in 2.0 by the mark in FIFOs 0 to 2 (N3)
   * - K2
     - closed in 1.4, upset_strobe_early
   * - K3
     - closed in 1.4, test=reset_access
   * - K4
     - closed in 2.0 with P8, test=fifo_drain_sync
   * - P1, strobe vote
     - closed in 1.4 by the and-or vote, make vote-hazard
   * - P2, strobe vote
     - closed in 1.4, make upset-netlist
   * - P3, strobe vote
     - closed in 1.4 by the stage's net rule, the core reset in rtl/
       since 2.0
   * - P4, strobe vote
     - closed in 1.4, reading
   * - P5, strobe vote
     - closed in 1.4, reading
   * - P6, strobe vote
     - closed in 1.4, reading
   * - P7, strobe vote
     - closed in 2.0 by a voter per register, make voter-cones on the
       routed netlist (R58)
   * - P8, strobe vote
     - closed in 2.0 (U1), test=fifo_drain_sync
   * - U1
     - closed in 2.0, test=fifo_drain_sync, make fifo-drain-1-4-case
   * - U2
     - closed in 2.0, the specification, interface, floorplan, clocking
       and integration notes describe 2.0 alone
   * - U3
     - closed in 2.0, equiv and rtl against rtl/
   * - U4
     - N3 and P7 closed in 2.0 (R58), T3 closed in 2.1 (R68)
   * - U5
     - closed in 2.0, make signoff builds 2.0 alone
   * - V1
     - closed in 2.0, test=upset_fifo_counts
   * - V2
     - closed in 2.0, the 1.3 runs pass on the RTL and, with make
       upset-netlist, on the routed netlist (R58)
   * - V3
     - closed in 2.0, test=upset_frame_state
   * - V4
     - closed in 2.0, make tx-reset-pulse, met on every pin on L17 (R68)
   * - V5
     - closed in 2.0, the spare stage of the base flow
   * - W1
     - closed in 2.0 by config_keep, test=upset_config_copies on the RTL
       and the routed netlist (R58)
   * - W2
     - closed in 2.0, test=sysref_tolerance (R58)
   * - W3
     - closed in 2.0 by the specification's section Transmit reset pulse
   * - W4
     - closed in 2.0 by per-flop views, test=fifo_drain_sync,
       test=fifo_start_sync
   * - Faults of release 2.0, items 1 to 9
     - closed in 2.1 by the runs of their section, make faults-2-0-case

Five open items carry no id. The routing-layer check of sign-off counts
the bond pads as signal routing above Metal5, and its 'tool:' row is
listed in signoff/pending and in Granite-XBAR integration notes, section
Open items. The survivors of the mutant draws that carry a written reason,
or a proof that rests on the reset rule or another rule on the inputs, are
listed in sections Weaknesses of the bench, Bench of release 1.3, Bench of
release 1.4 and Bench of release 2.0. Of the 2.0 draws two survivors stay
open with a written reason alone: the inverted select constant of T2 in
the transmit crossbar (seed 3, survivor 29) and the comma run that
u_rx_b0 keeps after CGS (seed 11, survivor 106). The weaknesses of the
runs of release 2.1 are listed in section Faults of release 2.0. The cases
outside the checks of release 2.1 are listed in the specification's
section Listed.
