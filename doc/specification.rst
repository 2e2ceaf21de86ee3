Granite-XBAR specification
==========================

Granite-XBAR is a radiation-tolerant JESD204B subclass 1 lane-sparing bridge
on IHP SG13G2. It is one flat level, ``granite_xbar``, with 77 pads and six
512 x 32 two-port SRAMs. Two converter links of two lanes and one spare each
arrive as 4-bit DDR nibbles on 50 MHz forwarded clocks. Each receive lane is
decoded and written into its own SRAM. The core reads all lanes on an
LMFC-aligned release, maps six receive lanes to four logical lanes and those
to five transmit lanes, and sends an output link of four lanes and one spare.

What is seen at the pins and registers is given in the Granite-XBAR interface
manual. This document gives the implementation. The die, pad ring, macro
placement and power grid are given in Granite-XBAR floorplan, and the clock
trees and interface timing in Granite-XBAR clocking.

This document describes release 2.1, a layout of the whole chip from one
RTL source (layout L17). rtl/ holds the whole function, the checks of
releases 1.1 to 1.4 included, and the equivalence checks compare the
netlist with rtl/ itself. The pinout, outline, floorplan, clocks, modes,
scan chains and TX_FIFO_DEPTH are those of the earlier releases, whose
changes are given in Granite-XBAR release notes. Release 2.1 mends the
faults of release 2.0 that Granite-XBAR design review lists in section
Faults of release 2.0. On L17 every transmit pin meets the limit of
section Transmit reset pulse at both corners, which closes finding T3.

Because the design is one level, sign-off timing is already flat and the
whole static IR-drop limit belongs to this level.

Outline
-------

The die is square, sized by the larger of the pad ring and a core at 52%
starting utilization. The figures below are those of the frozen RTL.

.. list-table::
   :header-rows: 1

   * - sizing
     - core
     - die side
   * - pad ring: 27 pads on the east edge, corners, bond pads and seal ring
     - 2,099.5 x 2,094.1 um
     - 2,808 um
   * - core at 52%: 0.402 mm2 of standard cells from synthesis and
       0.904 mm2 of SRAMs
     - 2.51 mm2, 1,585 um square
     - 2,293 um
   * - the same with the routed cell area, scan, clock trees and repair
       buffers included (0.552 mm2)
     - 2.80 mm2, 1,673 um square
     - 2,381 um

The pad ring sets the die at 2,808 x 2,808 um, and the core is filled to
about a third after routing (Granite-XBAR floorplan, section Core and
utilization). The core-limited die adds 2 x 354 um of ring depth and core
margin to the core side, as derived in Granite-XBAR floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - domain
     - unit
     - copies
     - function
   * - rxa_clk, rxb_clk
     - rx_ddr_capture
     - 6
     - capture on both edges behind a delay cell, retimed to one 8-bit word
   * - rxa_clk, rxb_clk
     - rx_gearbox
     - 6
     - 8 to 10 bits, four code groups in five cycles
   * - rxa_clk, rxb_clk
     - rx_comma_align
     - 6
     - comma search over ten bit offsets during CGS
   * - rxa_clk, rxb_clk
     - dec_8b10b
     - 6
     - 8b/10b decode with disparity and not-in-table errors
   * - rxa_clk, rxb_clk
     - rx_cgs
     - 6
     - code group synchronization, ILAS start, /A/ and /F/ restoration,
       multiframe marks
   * - rxa_clk, rxb_clk
     - rx_link_monitor
     - 6
     - windowed disparity and not-in-table counts against THRESHOLD
   * - rxa_clk, rxb_clk
     - rx_buffer_write
     - 6
     - two characters a word, write pointer
   * - rx and core
     - sram_2p_512x32
     - 6
     - receive buffer around RM_IHPSG13_2P_512x32_c2_bm_bist, A port written
       on the lane clock, B port read on core_clk
   * - core_clk
     - rx_buffer_read
     - 6
     - read port, capture of B_DOUT, unpack, pointer distance check
   * - core_clk
     - release_ctrl
     - 1
     - release register with one bit per link
   * - core_clk
     - lmfc_ctrl
     - 1
     - LMFC counter, SYSREF synchronizer and alignment
   * - core_clk
     - ilas_check
     - 1
     - ILAS comparison of the lanes of a released link
   * - core_clk
     - xbar_stage
     - 2
     - u_xbar_rx (6 to 4) and u_xbar_tx (4 to 5)
   * - core_clk
     - remap_ctrl
     - 1
     - active and shadow maps, failover, SYNC~ of each link, transmit map
   * - core_clk
     - reg_file
     - 1
     - register map, soft reset pulses
   * - core_clk
     - irq_ctrl
     - 1
     - IRQ_STATUS and irq
   * - core_clk to tx_clk
     - tx_fifo
     - 5
     - dual-clock FIFO of TX_FIFO_DEPTH entries, its counts and addresses
   * - core_clk to tx_clk
     - tx_fifo_ctrl
     - 1
     - common write and read accept of the five FIFOs, one Gray pointer
       each way, count compare and reload
   * - tx_clk
     - tx_link_ctrl
     - 1
     - CGS, ILAS and data states of the output link, common read start,
       tx_sync_n, vote of the stored multiframe flags and frame check
   * - tx_clk
     - tx_ilas_gen
     - 5
     - ILAS content of one lane
   * - tx_clk
     - tx_align_insert
     - 5
     - /A/ and /F/ insertion
   * - tx_clk
     - enc_8b10b
     - 5
     - 8b/10b encoder
   * - tx_clk
     - tx_gearbox
     - 5
     - 10 to 8 bits
   * - tx_clk
     - tx_ddr_out
     - 6
     - DDR output registers and xor, lags on the data lanes
   * - spi_clk
     - spi_slave
     - 1
     - SPI frames and the SPI half of the register handshake
   * - every domain
     - clock_mux, clock_gate, clock_inverter, clock_duty_restorer,
       delay_cell, delay_line, ddr_xor, sync_bit, reset_sync, test_mux,
       vote3, pad_in, pad_out, pad_supply
     -
     - wrappers of the kit cells, the only places where kit cells are
       instantiated
   * - core_clk, tx_clk, rxa_clk, rxb_clk
     - config_keep
     - 31
     - configuration taken in reset, kept in three registers that are
       rewritten from their majority

Hierarchy
---------

Instance names are fixed, because the floorplan, clock and scan scripts find
objects by these names.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - u_pad_PORT, u_pad_PORT_N
     - pad_in, pad_out
     - none
     - one signal pad; N is the bit of a bus
   * - u_pad_vdd_EDGE, u_pad_vss_EDGE, u_pad_iovdd_EDGE, u_pad_iovss_EDGE
     - pad_supply
     - none
     - supply pads; EDGE is north, east, south or west
   * - u_clk_core, u_clk_rxa, u_clk_rxb, u_clk_tx, u_clk_spi
     - clock_mux
     - none
     - test clock mux ahead of each domain (u_clk_core is a buffer stage)
   * - u_tx_clk_duty
     - clock_duty_restorer
     - none
     - duty-cycle restorer between the tx_clk pad and u_clk_tx
   * - u_rst_core, u_rst_rxa, u_rst_rxb, u_rst_tx
     - reset_sync
     - own
     - reset synchronizer, asynchronous assert
   * - u_rx_a0, u_rx_a1, u_rx_a2, u_rx_b0, u_rx_b1, u_rx_b2
     - rx_lane
     - rxa_clk, rxb_clk
     - rx_ddr_capture, rx_gearbox, rx_comma_align, dec_8b10b, rx_cgs,
       rx_link_monitor, rx_buffer_write
   * - u_sram_a0 ... u_sram_b2
     - sram_2p_512x32
     - A port rx, B port core
     - receive buffer; the macro inside is u_macro
   * - u_core
     - core_top
     - core_clk
     - rx_buffer_read (u_read_a0 ... u_read_b2), release_ctrl, lmfc_ctrl,
       ilas_check, xbar_stage (u_xbar_rx, u_xbar_tx), remap_ctrl, reg_file,
       irq_ctrl
   * - u_tx_fifo_0 ... u_tx_fifo_4
     - tx_fifo
     - core_clk, tx_clk
     - transmit FIFO, TX_FIFO_DEPTH entries
   * - u_tx_fifo_ctrl
     - tx_fifo_ctrl
     - core_clk, tx_clk
     - one control for all five transmit FIFOs
   * - u_tx_link
     - tx_link_ctrl
     - tx_clk
     - one controller for all five transmit lanes
   * - u_tx_lane_0 ... u_tx_lane_4
     - tx_lane
     - tx_clk
     - tx_ilas_gen, tx_align_insert, enc_8b10b, tx_gearbox, tx_ddr_out
   * - u_tx_fwd
     - tx_ddr_out
     - tx_clk
     - tx_clk_fwd through the same registers, xor and pad type as the
       data, with constant nibbles and without the lags
   * - u_spi
     - spi_slave
     - spi_clk
     - SPI frame logic and its half of the register handshake

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source port
     - period in func
     - in shift and capture
   * - core_clk
     - dev_clk
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz), the only clock
   * - rxa_clk
     - rxa_clk
     - 20 ns
     - replaced by dev_clk
   * - rxb_clk
     - rxb_clk
     - 20 ns
     - replaced by dev_clk
   * - tx_clk
     - tx_clk
     - 20 ns
     - replaced by dev_clk
   * - tx_clk_fwd
     - generated on the output port tx_clk_fwd from tx_clk
     - 20 ns
     - not created
   * - spi_clk
     - spi_sclk
     - 100 ns
     - replaced by dev_clk

The receive, transmit and SPI clocks are asynchronous to core_clk and to each
other. dev_clk and the three 50 MHz clocks come from one board reference, so
their rates are equal and only their phases are unknown. The receive buffers
and transmit FIFOs absorb phase, never a rate difference. A stall of a
receive clock, even of one period, can run that link's buffers empty, which
resynchronizes the link and sets IRQ_STATUS[6]. dev_clk must not stop while
the converter links run. A stall of dev_clk raises the latency of both
converter links by its length, without a report, until they next
resynchronize.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - all six, as above
   * - shift
     - 1
     - 1
     - core_clk at 40 ns on every flop
   * - capture
     - 1
     - 0
     - core_clk at 40 ns on every flop

test_mode and scan_en are set by case analysis in each mode. In shift and
capture, test_mode = 1 selects dev_clk in the clock mux of every other
domain. Setup is timed at slow_1p08V_125C with maximum RC, and hold at that
corner and at fast_1p32V_m40C with minimum RC, with 5% OCV early and late,
0.25 ns setup uncertainty and 0.05 ns hold uncertainty on all clocks.

The slow outputs rxa_sync_n, rxb_sync_n, irq and spi_miso are timed at
their 10 pF board load. SYNC~ and irq are bounded from their register,
since their receivers run at an unknown phase, and spi_miso keeps its SPI
budget. Every output drives its pin through the 16 mA pad. The constraints
and their figures are given in Granite-XBAR integration notes.

Receive lane
------------

rx_ddr_capture takes each nibble on both edges. Every data input first
passes one delay_cell so that the falling-edge capture meets the 1.0 ns
input hold. The falling-edge flops are on the inverted clock
(clock_inverter) and lead their scan chain. The rising and falling nibbles
are then retimed to the rising edge as one 8-bit word.

rx_gearbox packs the 8-bit words into 10-bit code groups, four code groups
per five cycles, with a valid strobe. rx_comma_align searches all ten bit
offsets for the comma (0011111 or 1100000 in bits a to g) while the lane is
in CGS, and locks the offset when a comma is found. dec_8b10b gives the
octet, the control flag and a disparity and a not-in-table error, with its
own running disparity.

rx_cgs waits for four K28.5 in a row, then reports CGS done. The first
following character that is not K28.5 starts the ILAS, and it must be /R/.
A character received with an error starts it too, once the link's restart
has ended. While the restart is still pending, such a character sends the
lane back to search. A
lane in its ILAS or data phase that sees four K28.5 in a row returns to
waiting for an ILAS. In the data phase it restores /A/ and /F/ to the last
octet of the previous frame, and it marks the first character of each of
its own multiframes.

rx_link_monitor counts the two kinds of error as the interface manual
states. The failure of a lane that does not regain code group sync is
judged in the core (section Lane status).

rx_buffer_write packs two characters into one 32-bit word and writes it at
the write pointer. The first word holds the first ILAS character. Each
character takes 16 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - octet
   * - [8]
     - control character
   * - [9]
     - disparity or not-in-table error
   * - [10]
     - first character of a multiframe, counted from the ILAS start
   * - [11]
     - character of the ILAS
   * - [12]
     - even parity of bits [11:0]
   * - [15:13]
     - 0

Character 0 of a word is bits [15:0], character 1 bits [31:16]. The write
pointer is 10 bits (a wrap bit over the 9-bit address), free-running from
reset, and crosses to the core in Gray code. The address of the first ILAS
word is held in a register and crosses qualified by the synchronized ILAS
flag. The read port drops its start while SYNC~ of its link is low or the
flag is low, and takes the address again as the flag is seen high after
that. SYNC~ rises only where every lane of the map waits for its ILAS, so
for a lane of the map that address is the one of its new ILAS. The port
counts the stored words against the new address from the cycle after it
takes it, and only then reports the lane ready.

A lane delivers 0.8 character per rxa_clk cycle (40 Mcharacters/s), so a word
is written every 2.5 cycles on average.

Core pipeline
-------------

A character slot is three core_clk cycles, aligned to the LMFC. Each read
port reads one word every six cycles, in a phase set by its own link's
release, so a link can be released again while the other one runs. The
release register in release_ctrl has one bit for each link and drives the
port registers of that link's three read ports directly, with no repeater.
At the first release after reset both links are usually released in the same
cycle, so all six ports start together.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - action
   * - C-1
     - release_ctrl
     - release asserted, one cycle ahead of the LMFC boundary
   * - C0
     - port register beside each SRAM
     - B_MEN, B_REN, B_ADDR registered
   * - C1
     - SRAM
     - read, B_DOUT valid 6.56 ns after B_CLK at the slow corner
   * - C2
     - flops along the pin edge
     - B_DOUT captured, no logic in between
   * - C3
     - core centre
     - unpack and crossbar stage 1 (receive to logical)
   * - C4
     - core centre
     - crossbar stage 2 (logical to transmit)
   * - C5
     - east band
     - transmit FIFO write

The first character after a release is written into its transmit FIFO six
core_clk cycles after the release register rises. An assertion in the RTL
checks this for every lane, and that all ports of a link start in the same
cycle. The latency check skips a release that an LMFC realignment abandons
(section SYSREF tolerance), since the FIFO write then moves with the LMFC.
ilas_check and the lane status read the C2 words beside the data path
and add no stage.

The crossbar map has an active and a shadow copy. The shadow is taken only at
an LMFC boundary. The first crossbar stage selects, for each logical lane,
one of the three lanes of its link. The second selects, for each transmit
lane, a logical lane or none. Release, remap and the new maps of a multiframe
are decided together in C-1, and each stage takes the new map as the first
slot of that multiframe passes it, so a slot is always routed by the maps of
its own multiframe.

The link protocol and this pipeline are model-checked. The rules that the
models found or had to decide are part of this specification and are given,
with their counterexamples, in Granite-XBAR protocol models, sections
Findings and Decided rules.

Release latency
~~~~~~~~~~~~~~~

The specification's limit is 7 core_clk cycles from the release register to
the transmit FIFO write. The pipeline above takes 6, from C-1 to C5, and one
cycle is held in reserve. The latency is counted from the release register
and not from the port registers, because the release register is the first
state that differs between a released and a waiting link.

Each stage fits one 8.333 ns cycle at the slow corner. The figures below are
estimates until placement, and the slack checks of sign-off measure them.

.. list-table::
   :header-rows: 1

   * - stage
     - path
     - time left for wire and logic
   * - C-1 to C0
     - release register at the centre to six port registers, up to 1.4 mm
       away, buffered wire only
     - about 7.4 ns
   * - C0 to C1
     - port register to B_MEN, B_REN and B_ADDR beside it, with B_CLK
       0.79 ns early and a B_MEN setup of up to 0.46 ns
     - about 6.5 ns
   * - C1 to C2
     - B_DOUT (6.56 ns after B_CLK, 5% OCV) to the capture flops, which are
       clocked 0.79 ns after B_CLK
     - about 1.6 ns
   * - C2 to C3
     - capture flops to the centre, up to 1.4 mm, and a 3 to 1 select per
       logical lane
     - about 7.4 ns
   * - C3 to C4
     - 4 to 1 select per transmit lane at the centre
     - about 7.4 ns
   * - C4 to C5
     - centre to the east band, about 1 mm, and the FIFO entry's clock gate
       enable
     - about 7.4 ns

The C1 to C2 stage is the tightest. Without the early B_CLK it would keep
only about 0.8 ns.

SYSREF tolerance
~~~~~~~~~~~~~~~~

lmfc_ctrl takes a SYSREF edge as count 0 of the LMFC and tolerates one
core_clk cycle either way (count last, 0 or 1), because an edge near a
clock edge can be seen one cycle early or late. An armed edge inside the
tolerance sets aligned (STATUS[3]) and clears armed, and leaves the count
and phase as they stand. Only an armed edge outside the tolerance loads the
count (count 1 and phase 1 in the next cycle) and raises realigned, which
resynchronizes both converter links and restarts the output link. An edge
that is not armed never moves the count, and outside the tolerance it sets
IRQ_STATUS[4].

The count must stay where it stands for an armed edge inside the
tolerance. Were it loaded, an edge seen at count last would move it from
last to 1 without a realignment, so that multiframe would lose one
character slot, both converter links would resynchronize, the output link
would restart and the frame check would report the early multiframe start
on IRQ_STATUS[5]. Arming would meet this about half the time on a board
whose SYSREF lies near a dev_clk edge.

lmfc_ctrl is armed from reset, and the count runs from 0 as the core leaves
reset. The first SYSREF edge is therefore an armed edge like any other. It
sets aligned, and it moves the count, with a realignment, only when it
falls outside the tolerance. The LMFC then stands within one cycle of the
edge as it was seen. A SYSREF that keeps its phase is seen in the same cycle
of the LMFC at every later edge, or one cycle away where it lies near a
clock edge.

Lane status
~~~~~~~~~~~

core_top judges each lane from the CGS done, ILAS started and lane failed
levels that its read port synchronizes. remap_ctrl raises SYNC~ only where
every lane of the active map shows CGS done and no ILAS flag. While SYNC~
of a link is high, a lane of its active map whose CGS done falls, or whose
ILAS flag falls after the port has taken its start, resynchronizes the
link, before the release as after it.

The code group sync time-out of the interface manual (section Link
monitor) takes, in remap_ctrl, a count of LMFC boundaries for each link
and one flag for each lane (cgs_missing). The count runs while the link is
enabled, its SYNC~ is low and a lane of its active map shows CGS done, and
it stops at two. At a boundary with the count at two, every lane of the
map without CGS done sets its flag, which then holds while the lane stays
in the map without CGS done and SYNC~ stays low. A map write or reload, a
failover taken and an LMFC realignment clear the count and the flags, so
the lanes are judged again, but a failover that finds no spare does not,
so that failure resynchronizes the link once. core_top ORs the flag with
the lane's synchronized monitor failure, both for remap_ctrl, which acts
on its rise, and for LANE_FAIL.

Alignment, parity and buffer errors, and the ILAS check, are judged under
the map of the multiframe whose characters they see. The active map
changes in C0, while the last slot of the old multiframe is still judged,
so core_top keeps the active maps one cycle late (read_map_a and
read_map_b) for these reports.

Logical lanes while a link resynchronizes
-----------------------------------------

While a converter link is not released, and during the four ILAS
multiframes after its release, both of its logical lanes carry filler. The
core writes the transmit FIFOs in each character slot as usual. A filler
entry has octet 0x00, data valid 0 and the multiframe flag of the core's
LMFC, so the output link keeps its multiframe alignment and loses no
character. The other link's logical lanes are not affected.

In the output link's data phase, tx_align_insert treats filler like any
other octet. After the first 0x00, each octet repeats the last octet of the
previous frame, so the lane sends /A/ at the end of every multiframe and,
since /F/ never follows an alignment character, /F/ in every other frame
and D0.0 between them until the link carries data again.

Transmit FIFO entry
-------------------

The core writes every transmit FIFO in the same cycle, once per character
slot, whether or not data is valid. Neither side can stall.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - octet
   * - [8]
     - data valid (0: filler)
   * - [9]
     - first character of an LMFC multiframe (kept and read in FIFOs 0
       to 2, each from its own mark register)
   * - [10]
     - restart the output link
   * - [11]
     - lane carries no logical lane (send K28.5)
   * - [13:12]
     - logical lane, the LID of the ILAS

The five FIFOs move in lockstep. tx_fifo_ctrl accepts each write in all
five FIFOs or in none, and each read likewise. One pointer crosses in Gray
code through two flops each way for all five, the code of the majority of
the five counts on its side. tx_link_ctrl drives one read enable, starts the
reads of all five FIFOs in the same tx_clk cycle, once the one level shows
TX_FIFO_DEPTH / 2 entries, and keeps one gearbox phase for all lanes (four
reads in five cycles).

Transmit FIFOs
~~~~~~~~~~~~~~

Each tx_fifo keeps its entries, its write count and write address on
core_clk and its read count and read address on tx_clk. It has no
synchronizer and decides nothing. Its counts step on the common write
accept and read accept of tx_fifo_ctrl, and each count can be loaded, its
address with it. The counts run modulo 2 x TX_FIFO_DEPTH, and their Gray
code is a window of the reflected Gray code (section Parameters).

tx_fifo_ctrl (u_tx_fifo_ctrl) serves the five FIFOs. On core_clk it takes
the bitwise majority of the five write counts. The Gray code of that count,
after the write of the cycle, is loaded into write_gray in every cycle and
crosses to tx_clk through one synchronizer of five flop pairs. The write
side's fill is the majority count against one synchronized view of
read_gray. The full decision is worked out one cycle ahead, for a view that
holds or moves by one read, since reads come 20 ns apart, so that the
common accept reaches the 75 entry clock gates through little logic. A
write is accepted in all five FIFOs, or refused at full in all five, and a
refused write moves the one overflow toggle. On tx_clk the read side does
the same with the five read counts and read_gray. Its level
(fifo_level, one value) is the synchronized view of write_gray against the
majority read count, and a read is accepted in all five FIFOs while that
level is above zero.

tx_link_ctrl drives one read enable and makes every decision on the one
level, taken net of a read in flight. It starts the reads when the level
shows exactly TX_FIFO_DEPTH / 2, reached from below. After a level error it
drains all five FIFOs together, reading until the level shows 1 or less,
and then refills them with no reads. No decision needs five synchronizers
to agree in one cycle, so the drain ends at every phase of tx_clk against
core_clk. A synchronizer sample taken one cycle late delays a decision by
one cycle. Where it joins two writes in one step of the view, the refill
passes over half depth, and the FIFOs are drained and refilled once more.
The start after reset is made in the same way.

The five write counts are compared in every core_clk cycle, and write_gray
with the code of their majority. The five read counts are compared in every
tx_clk cycle, and read_gray with the code of theirs. A difference on either
side is a level error. Every count of that side is then loaded from the
majority, and each address from its count, so an odd count takes the
others' value and all lanes resume on one entry. The read side loads at the
next tx_clk edge, stepped by a read of that cycle. The write side loads at
the next core_clk edge without a write, within two cycles, since the core
writes in every third cycle. The Gray registers follow the majority in every
cycle. A read side difference (read_count_error) reaches tx_link_ctrl in
the next cycle. A write side difference (write_count_error) moves a toggle
that crosses to tx_clk through one synchronizer and is acknowledged back,
and a difference found while the last one is not yet acknowledged joins it.
tx_link_ctrl takes either as a level error. It sets fifo_error, which sets
IRQ_STATUS[7], restarts the output link and drains and refills the FIFOs.
A level error found while the reads are stopped starts the drain again.

Transmit FIFO depth
~~~~~~~~~~~~~~~~~~~

Both sides move one entry per 25 ns on average, but in different patterns.
The core writes every third core_clk cycle, exactly 25 ns apart. The transmit
side reads in four consecutive tx_clk cycles and pauses for one, so its reads
come 20 ns apart in bursts. The clocks have a fixed but unknown phase, and
neither side can wait.

Each side judges the fill from its own pointer and the other side's pointer
after two synchronizer flops. The read side's view therefore lags the writes
by two tx_clk cycles, which can hide up to two writes, and the write side's
view lags the reads by two core_clk cycles, which can hide up to two reads
when a sample resolves late. A read needs a view of at least 1 entry and a
write a view of at most TX_FIFO_DEPTH - 1.

Reads start when the read side sees TX_FIFO_DEPTH / 2 entries, and the first
read follows one tx_clk cycle later. The writes made meanwhile set the true
fill, which then runs between TX_FIFO_DEPTH / 2 and TX_FIFO_DEPTH / 2 + 3 as
the read bursts and the write slots beat against each other. It peaks at the
end of the read pause, when no read is in flight, and dips at the end of a
burst, when writes are in flight. The views before each access were counted
cycle by cycle over 200 tx_clk phases in steps of 0.1 ns, each of the three
write slots and five gearbox phases, and either outcome of a synchronizer
sample taken within 0.1 ns of a pointer change.

.. list-table::
   :header-rows: 1

   * - TX_FIFO_DEPTH
     - start level
     - read side's view before a read
     - write side's view before a write
     - result
   * - 4
     - 2
     - 2 to 4
     - up to 5
     - runs full at some phases
   * - 6
     - 3
     - 3 to 5
     - up to 6
     - runs full at some phases
   * - 8
     - 4
     - 4 to 6
     - 5 to 7
     - never full or empty
   * - 10
     - 5
     - 5 to 7
     - 6 to 8
     - never full or empty

The write side's view thus reaches TX_FIFO_DEPTH / 2 + 3, and it must stay
at or below TX_FIFO_DEPTH - 1, which gives TX_FIFO_DEPTH >= 8. At 8 the read
side's view also stays inside the level window of 1 to TX_FIFO_DEPTH - 2 that
tx_link_ctrl checks.

Note that 8 entries leave no spare entry on the write side. The start must
therefore be taken when the FIFO that gates it shows exactly
TX_FIFO_DEPTH / 2. A start at TX_FIFO_DEPTH / 2 + 1, as when a FIFO is drained
from above after a level error, reaches a write-side view of 8 for some
phases and runs full.

The output link's latency is the time an entry waits in its FIFO plus a
fixed pipeline, and the wait follows the fill. Within one session of reads
the true fill stays between TX_FIFO_DEPTH / 2 and TX_FIFO_DEPTH / 2 + 3, as
above, and the latency holds across the output link's own restarts. A tx
reset or a level error stops the reads, and the next start can set the fill
anywhere in that window. The latency, and with it the output multiframe
phase against the LMFC, can then change by up to three write periods (75 ns
at 25 ns a write).

The workload run of the testbench repeats at several tx_clk phases against
core_clk and checks that no character is lost or repeated.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - rx
     - core
     - write pointer, Gray
     - synchronizer, 2 stages
   * - rx
     - core
     - CGS done, ILAS started, lane failed
     - synchronizer (levels)
   * - rx
     - core
     - ILAS start address
     - qualified by the synchronized ILAS flag
   * - rx
     - core
     - monitor counts
     - qualified by a synchronized request and acknowledge (toggles)
   * - core
     - rx
     - link restart (SYNC~ low), count request
     - synchronizer
   * - core
     - rx
     - K, THRESHOLD, WINDOW
     - static; taken while the rx domain is in reset
   * - core
     - tx
     - FIFO write pointer, Gray, one for all five FIFOs; entries
     - synchronizer; entries qualified by the pointer
   * - core
     - tx
     - FIFO overflow report (a toggle for each write refused at full), one
       for all five FIFOs
     - synchronizer, no reset; judged only as a change
   * - core
     - tx
     - write count difference (a toggle for each difference)
     - synchronizer, no reset; judged only as a change
   * - tx
     - core
     - FIFO read pointer, Gray, one for all five FIFOs; acknowledges of
       the two toggles
     - synchronizer
   * - tx
     - core
     - FIFO error, output link upset, output link state
     - synchronizer; the upset is a pulse of one tx_clk cycle
   * - core
     - tx
     - K, TX_DID, LINK_ENABLE[2]
     - static; taken while the tx domain is in reset (LINK_ENABLE[2]
       through a synchronizer)
   * - pad
     - tx
     - tx_sync_n
     - synchronizer
   * - pad
     - core
     - sysref
     - synchronizer
   * - spi
     - core
     - request toggle; address, data
     - synchronizer; qualified
   * - core
     - spi
     - acknowledge toggle; read data
     - synchronizer; qualified
   * - rst_n
     - each domain
     - reset
     - reset synchronizer, asynchronous assert

Signal synchronizers are sync_bit wrappers, two flops reset to 0. The
toggles of the SPI crossing, of the FIFO overflow report and of the write
count difference are synchronized without a reset, and each side compares
only their changes. A toggle that
powers up at either value therefore never reads as a request. The side
that takes a request or report from such a toggle (the core for the SPI
request, the tx domain for the two FIFO reports) makes its first
comparison at the second edge after its reset is released. By then the
synchronizer and the last-seen copy have taken three edges, so a clock
that starts only after the reset has been released cannot show their
power-up values as a change.

Resets
------

rst_n reaches each domain through its own reset synchronizer, asserted
asynchronously and released on the domain's clock. The core, rxa, rxb and tx
domains also have a soft reset bit in CONTROL. The SPI frame logic is reset
while spi_cs_n is high.

Each domain's reset is synchronized into every domain that it shares a
crossing with, and clears that domain's half of the crossing (last-seen
toggles, acknowledges, both Gray pointers and their synchronized copies).
Each half leaves reset in its own domain. The core half of every crossing,
the write side of the transmit FIFOs included, leaves reset two core_clk
edges after the reset's source ends, whatever the far domain does. Entries
written while the tx domain is in reset are drained at the start of the
output link. A domain in reset accepts no transfer at its ports.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it clears
     - what the other domains see
   * - core soft reset
     - LMFC alignment, release, read ports, crossbar pipeline, remap state,
       IRQ_STATUS, LANE_FAIL and the core halves of every crossing but the
       SPI one. Both SYNC~ outputs go low. The pulse also enters the rxa, rxb
       and tx reset synchronizers, so those domains restart with the core.
     - Both converter links resynchronize. The output link returns to CGS
       and sends ILAS again.
   * - rxa (rxb) soft reset
     - the three lanes of link A (B) and the core's half of their crossings
     - The core stops reading link A (B) and holds its SYNC~ low until the
       lanes are out of reset, and its logical lanes carry filler. Link B (A)
       and the output link lose no character.
   * - tx soft reset
     - transmit lanes, output link state and both halves of the transmit
       FIFOs
     - The core keeps reading both converter links. The write side of the
       FIFOs leaves reset two core_clk edges after the pulse ends and takes
       entries 20 to 40 ns before the tx domain leaves reset, and for as
       long as tx_clk stands. The start of the output link drains them, so
       no octet is lost or repeated. The output link returns to CGS and
       sends ILAS again.
   * - spi_cs_n high
     - SPI bit counter and frame state
     - None. A frame cut short performs no write.
   * - rst_n
     - everything, the registers included
     - everything

The SPI crossing is the exception to the pair rule. Its request toggle and
held address and data are reset by rst_n alone (through the core's hard
reset synchronizer, before soft reset is added). The core's synchronizer of
the toggle and the acknowledge have no reset and follow the toggle within
three core_clk cycles. spi_cs_n resets only the SPI bit counter and frame state. A frame end
therefore never changes the toggle, and a core soft reset neither replays nor
loses a request.

Soft resets are pulses of 16 core_clk cycles, started by reg_file one cycle
after the CONTROL write has been acknowledged. The rxa, rxb and tx pulses
enter their domains through their reset synchronizers. Soft resets leave the
other registers at their values.

Register access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

reg_file performs an SPI access in the cycle after the request toggle leaves
the core's synchronizer (u_request_sync, two core_clk flops without reset),
provided that the core's synchronized reset (u_rst_core) was released at that
edge or before it, and the hard reset synchronizer (u_rst_core_hard) one edge
earlier or before. The register is then written, or the read data is loaded,
and the request is acknowledged at the next edge. A request that leaves the
synchronizer while the core's reset is still asserted is acknowledged without
access, and a read then returns 0x00. Only the core's resets enter this rule.
The edge after the hard release lets the synchronizer and the acknowledge
flush where dev_clk starts only after rst_n has risen.
The register bank is in the core domain, so an access made during an rxa, rxb
or tx soft reset is performed, and what it sends to that domain crosses a
further synchronizer.

A read brings its request at the eighth rising edge of spi_sclk and a write
at the 16th. The table gives, for each reset, the shortest time from its
release to the earliest request that a legal frame can bring to the core. A
legal frame is one of the interface, in SPI mode 0, with spi_sclk at most
10 MHz and spi_cs_n high for at least 200 ns between frames. The margin is
that time in spi_sclk periods at 10 MHz. No legal frame meets the core in
reset, and a frame that brought its request at its first spi_sclk edge would
still follow every release but that of the other domains after rst_n.

.. list-table::
   :header-rows: 1

   * - reset
     - released in
     - release to earliest request
     - core_clk cycles
     - margin (spi_sclk periods)
   * - core soft reset
     - core_clk
     - 725.0 ns
     - 87
     - 7.3
   * - core soft reset
     - rxa_clk, rxb_clk, tx_clk (the pulse enters their synchronizers)
     - 701.7 ns
     - 84.2
     - 7.0
   * - rxa, rxb or tx soft reset
     - core_clk (the domain's reset as seen by the core)
     - 725.0 ns
     - 87
     - 7.3
   * - rxa, rxb or tx soft reset
     - the domain's own clock
     - 701.7 ns
     - 84.2
     - 7.0
   * - rst_n
     - core_clk
     - 708.3 ns
     - 85
     - 7.1
   * - rst_n
     - rxa_clk, rxb_clk, tx_clk
     - 685.0 ns
     - 82.2
     - 6.9

The figures are lower bounds. They count no time from the last rising edge of
a frame to the rise of spi_cs_n, none from the fall of spi_cs_n to the first
rising edge, and no flop delay. A mode 0 master at 10 MHz with equal high and
low times adds 100 ns to each.

A soft reset is counted from the 16th rising spi_sclk edge of the CONTROL
write, where spi_slave toggles the request. Edge E is the core_clk edge at
which that request leaves the synchronizer. It is the second edge after the
toggle, or the third when the first sample resolves late, so E follows the
toggle by at most two cycles.

.. list-table::
   :header-rows: 1

   * - step
     - core_clk edge
     - latest time after the toggle
   * - request leaves the core's synchronizer
     - E
     - 16.7 ns
   * - reg_file acknowledges and takes the CONTROL bits
     - E + 1
     - 25.0 ns
   * - soft reset pulse of 16 cycles, from one cycle after the acknowledge
     - E + 2 to E + 18
     - 33.3 ns to 166.7 ns
   * - resets released in core_clk (two stages, with a whole cycle for
       recovery after the pulse ends)
     - E + 20
     - 183.3 ns
   * - resets released in rxa_clk, rxb_clk and tx_clk (two stages at 20 ns,
       the second edge after the pulse ends)
     - about 40 ns after E + 18
     - 206.7 ns

The next frame needs 200 ns of spi_cs_n high after the CONTROL write and
then eight rising edges of a read, 100 ns apart, so its request toggles at
least 900 ns after the CONTROL write's. It leaves the core's synchronizer at
the second core_clk edge after that, at least 908.3 ns after the CONTROL
write's toggle. On the common core_clk grid this is edge E + 107 or later
when E was the third edge after the CONTROL write's toggle, and E + 108 or
later otherwise. Against the release at E + 20 this gives the 87 cycles of
the table.

After rst_n the SPI frame logic is held in reset with the core. spi_slave's
bit counter, request toggle and held transfer are reset by rst_n through the
core's hard reset synchronizer (u_rst_core_hard), which releases at the
second core_clk edge after rst_n rises, or at the third. u_rst_core samples
the same pin on its own flops and can release one cycle later. The bit
counter counts only rising spi_sclk edges after the hard release, so the
first request toggles at least 700 ns after it and leaves the core's
synchronizer at least 86 cycles after it. That is at least 85 cycles after
the core's release, and at least 725 ns after rst_n rises against about
40 ns for the other domains. A frame whose first rising spi_sclk edge comes
before the third core_clk edge after rst_n rises loses the bits taken before
the release, and the rest is decoded shifted.

rst_n also clears the request toggle. When the toggle held 1, the core sees
one more change while it is in reset, and this change is acknowledged without
access, as the rule above gives.

The testbench's reset_access run makes, after each of the five resets and
after all four soft resets together, a read and a write as the first frame,
with spi_cs_n high for exactly 200 ns. The read's request then comes 1000 ns
after the CONTROL write's, and it leaves the core's synchronizer 100 core_clk
cycles after the core's release. After rst_n the first frame starts as rst_n
rises, and its read request leaves the synchronizer 90 cycles after the
release. The run checks the value read and the value written.

Transmit reset pulse
~~~~~~~~~~~~~~~~~~~~

Each transmit pin is the xor of rise_state and fall_state. When the tx
reset asserts, both registers clear. A pin that is low with both registers
at 1 goes high when the first xor input falls and low again when the second
one falls. rise_state reaches the xor through the extra lag (u_rise_lag)
and fall_state without it. With both registers on the buffered reset net,
every assertion gives such a pulse, about as long as the extra lag (1.0 ns
at slow).

The pulse reaches the board only through the output pad,
sg13g2_IOPadOut16mA, which drives 10 pF. The limit is the narrowest pulse
at the pad's input (c2p) that can carry its output across the mid-rail. The
output takes cell_rise of the Liberty, at 10 pF, to reach the mid-rail after
the leading edge. The trailing edge passes the pad's input stages in less
than cell_fall at 1 pF, the smallest load of the table, because that figure
also holds the time that the output stage takes to pull 1 pF down to the
mid-rail. Once the trailing edge has passed those stages the output turns
back. A pulse narrower than cell_rise at 10 pF less cell_fall at 1 pF
therefore never carries the output across the mid-rail.

.. list-table::
   :header-rows: 1

   * - pad Liberty, input slew 0.02 ns
     - cell_rise at 10 pF (ns)
     - cell_fall at 1 pF (ns)
     - narrowest pulse that passes (ns)
   * - sg13g2_io_fast_1p32V_3p6V_m40C
     - 1.812
     - 0.803
     - 1.009
   * - sg13g2_io_typ_1p2V_3p3V_25C
     - 2.575
     - 1.295
     - 1.280
   * - sg13g2_io_slow_1p08V_3p0V_125C
     - 4.240
     - 2.571
     - 1.669

Slower input edges give wider figures, 1.026 ns at 0.1 ns and 1.100 ns at
0.33 ns at the fast corner. The limit at the pad's input is 1.00 ns, the
fast corner's figure at the fastest edge. It holds at both corners of the
check, since the core and the pads have supplies of their own and a slow
core can drive a fast pad. The limit takes the board receiver's threshold
at the mid-rail. A receiver that switches lower sees part of a pulse under
the limit.

Between the xor and the pad stand the common chain of six sd3 cells and the
test mux. The pulse's leading edge passes them rising and its trailing edge
falling, with different delays, so the pulse at the pad's input is the
pulse at the xor plus a chain term. The limit at the xor is 1.00 ns less the
chain term of its pin. The check applies OCV to the chain as to any path,
the early derate on the leading edge and the late derate on the trailing
edge, since the two edges pass the same cells on opposite transitions and
no credit is taken for them. The term depends on the register that clears
last, because the two xor inputs have arcs of their own. On layout L17
(make tx-reset-pulse in run R68) it is 0.67 to 0.68 ns at slow and 0.25 ns
at fast on the pins whose wider pulse has rise_state clearing last, and
0.74 to 0.78 ns at slow and 0.26 to 0.27 ns at fast on those where
fall_state clears last. The limit at the xor is thus 0.225 to 0.326 ns at
slow and 0.729 to 0.754 ns at fast.

The two registers of a bit therefore take the reset from a delay cell of
their own (g_reset[i].u_split, an sg13g2_dlygate4sd1_1). rise_state
takes it from that cell directly and fall_state through a lag (u_fall_lag)
of the cells of u_rise_lag with a trim one grade shorter, an sd3 and an
sd1. Both xor inputs then fall within the spread of OCV over about 1.4 ns of
matched paths. The shorter trim offsets fall_state's slower reset-to-output
arc and the reset pin that the lag drives. The stage has 61 cells more (12
a lane and one for tx_clk_fwd). fall_hold keeps the reset tree.

make tx-reset-pulse times every tx_data pin and tx_clk_fwd on the routed
layout, one corner a session, with the OCV of constraints/margins.sdc. Each
corner reads the ECO stage's extraction with its capacitance scaled as
sign-off scales it, by 1.12 at slow (6_eco_slow.spef) and 0.88 at fast
(6_eco_fast.spef), and the report names the file. The timer times only the
release of a reset unless its reset-to-output arcs are enabled, which the
check does. For each pin it takes the maximum path from the falling output
of the tx reset synchronizer (u_rst_tx.u_bypass.u_cell/X) through the reset
pin of one register and its xor input to the pad's input, and the minimum
path through the other register. The reset tree up to the pin where the two
paths part carries one edge for both, so its delay counts once. From there
the late path takes the late derate and the early path the early one. The
width is the late arrival less the early arrival, at the xor and at the
pad's input. Both orders are taken, rise_state last and fall_state last,
and the wider one stands. A pin fails when its pulse at the pad's input
exceeds 1.00 ns. A missing extraction, a missing pin, a path that the timer
does not find or a figure that cannot be read fails the run. make
tx-reset-pulse-case shows the check failing on the stage of release 1.4,
made from the layout by taking each fall_state's reset from the net of its
rise_state, on a reset source that the layout lacks, and on the layout of
release 1.4 itself where TX_RESET_PULSE_1_4_DB names it.

.. list-table::
   :header-rows: 1

   * - layout, corner
     - worst pin
     - pulse at the xor (ns)
     - pulse at the pad's input (ns)
     - limit at the xor (ns)
     - pins over the limit
   * - L17 (release 2.1), slow
     - tx_data[7]
     - 0.160
     - 0.935
     - 0.225
     - none
   * - L17 (release 2.1), fast
     - tx_data[19]
     - 0.085
     - 0.333
     - 0.752
     - none

The rows are those of make tx-reset-pulse on L17 (run R68). At slow every
pin is under the limit, and the widest after tx_data[7] is tx_data[16] at
0.903 ns at the pad's input. tx_clk_fwd takes 0.242 ns. The check passes at
both corners, and no corner is a listed miss.

The split and the lag leave the transmit window's paths alone. The
registers' clock-to-output arcs, the lags, the xor, the chain, the test
mux, the pad and the clock branches keep their cells and loads, and a
register's reset pin is on none of them. The new cells stand in each
bit's row of output cells, beside its registers, and make tx-window on L17
gives the window (Granite-XBAR clocking, section Transmit interface
window). The reset release reaches fall_state later by its lag, and
sign-off times that recovery path with the others.

A falling edge of tx_clk that comes within the lag after the reset reaches
a bit can still clock fall_state before its own reset lands, and the pin
can then pulse for up to the lag. As for any register that is cleared
asynchronously while it runs, the width then depends on where the
assertion falls in the clock period. The limit bounds the pulse that every
assertion gives, not this one.

Test
----

In shift and capture, test_mode = 1 selects dev_clk in the clock mux of
every other domain, and the reset synchronizers pass rst_n straight through.
Full scan uses four chains of equal length within 10%, ordered by domain. A
lockup latch (sg13g2_dllrq_1) is placed where a chain passes from one
domain's tree to another's, because the trees are balanced only within a
domain. Flops on the inverted clock lead their chain, so that one shift clock
moves each bit by one flop. No chain ends on a synchronizer's first
stage. Clock gates are sg13g2_slgcp_1 behind the clock_gate wrapper, with the
test enable on scan_en. The SRAM BIST pins are tied off and A_DLY and B_DLY
are tied to 1.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - domains in order
     - flops
     - lockup latches
   * - 0
     - rxa_data[0]
     - tx_data[0]
     - rxa, core
     - 1,348
     - 1
   * - 1
     - rxa_data[4]
     - tx_data[4]
     - spi, core
     - 1,348
     - 1
   * - 2
     - rxb_data[0]
     - tx_data[8]
     - rxb, core
     - 1,347
     - 1
   * - 3
     - rxb_data[4]
     - tx_data[12]
     - tx output branch, tx, core
     - 1,347
     - 2

The counts are those of layout L17, from the placement stage's chain
report (build/flow/reports/4_scan_chains.rpt, run R68). make check-routed
counts the same lengths and five lockup latches on the routed layout.

The chains are stitched by location after the first global placement. Each
leads with one domain's inverted-clock flops, then that domain's rising-edge
flops, then core_clk flops taken by location. A lockup latch is also placed
where a chain leaves a shallow clock branch (the receive capture flops
beside the pads, the transmit output registers) for the rest of its domain,
because those branches are not balanced with the domain's tree. Each latch
is clocked from its launching flop's branch. The counts above are from the
placement of the first stitched netlist.

Every tx_data bit and tx_clk_fwd pass the DDR registers and xor, the lags
(data bits only) and one test mux before the pad, so the scan outputs add no
cell to four of the bits.
On tx_data[0], [4], [8] and [12] the test mux selects a scan output when
test_mode is 1. On the other bits and on tx_clk_fwd its test input is 0.
In the RTL the scan outputs are tied to 0, and stitching connects them.

Parameters
----------

TX_FIFO_DEPTH is the sizing parameter, at least 8 by the derivation above.
The Gray pointers step through a window of the code centred in its range, so
every depth from 8 to 16 keeps one-bit steps. The first synthesis counted
18,921 logic cells (buffers and ties aside) at depth 8 and 20,257 at depth 15,
the most of any depth from 8 to 16 (run record Trial synthesis and transmit
FIFO depth). The depth is therefore 15. The requirements estimated about
32,000 cells before trial synthesis. The planned size is corrected to the
synthesized figure, about 21,600 cells at depth 15 with buffers and ties,
because the receive buffers are SRAMs and each datapath carries one
character. The specification's cell figure is twice that, 43,000 cells,
which sign-off takes as the planned count and allows up to 1.5 times
(64,500). No logic is added to reach a size.

Upset protection
----------------

The rule for upsets is the one that the interface manual gives in its
section Upsets. A single register upset, or a transient on one cell, is
masked, or it is reported and repaired within one multiframe. None
persists, goes unreported or stalls a link. The sections below give how
the registers that control the links meet the rule. The checks of the
transmit FIFO counts are given in section Transmit FIFOs, and the cases
outside the checks in section Listed.

Voter cell
~~~~~~~~~~

vote3 is a wrapper of three kit cells that gives the majority of its inputs
a, b and c. An and2 (u_cell_and) and an or2 (u_cell_or) take a and b, and an
a21o (u_cell_vote) gives c(a + b) + ab. While two inputs agree, a change of
the third never pulses the output. A mux2 selected by the xor of two inputs
would not hold, since it passes a flipped input for the xor's delay, and a
clock edge in that window would take the upset. Synthesis keeps the three
cells and marks them dont_touch, as it does every u_cell of a wrapper, so
no two voters share a cell.

Every register that takes a vote has its own vote3, named ``u_vote_`` and the
register's name. A register is one RTL variable, whatever its width. A
transient on one voter's cells therefore reaches one register, and the
comparisons and checks below report the difference.

.. list-table::
   :header-rows: 1

   * - unit
     - voter
     - register
     - inputs
   * - core_top
     - u_vote_entry_restart
     - entry_restart
     - entry_first, entry_first_copy and entry_first_second_copy of
       lmfc_ctrl
   * - core_top
     - u_vote_entry_restart_copy
     - entry_restart_copy
     - the same
   * - core_top
     - u_vote_entry_multiframe
     - entry_multiframe
     - the same
   * - core_top
     - u_vote_entry_multiframe_copy
     - entry_multiframe_copy
     - the same
   * - core_top
     - u_vote_entry_multiframe_second_copy
     - entry_multiframe_second_copy
     - the same
   * - tx_link_ctrl
     - u_vote_frame
     - frame
     - bit [9] of the entries read from FIFOs 0, 1 and 2
   * - tx_link_ctrl
     - u_vote_last_frame
     - last_frame
     - the same
   * - tx_link_ctrl
     - u_vote_state
     - state
     - the same
   * - tx_link_ctrl
     - u_vote_cgs_multiframes
     - cgs_multiframes
     - the same
   * - tx_link_ctrl
     - u_vote_ilas_multiframe
     - ilas_multiframe
     - the same
   * - tx_link_ctrl
     - u_vote_ilas_phase
     - ilas_phase
     - the same
   * - tx_link_ctrl
     - u_vote_data_phase
     - data_phase
     - the same
   * - tx_link_ctrl
     - u_vote_frame_aligned
     - frame_aligned
     - the same
   * - tx_link_ctrl
     - u_vote_sequence_parity
     - sequence_parity
     - the same
   * - tx_link_ctrl
     - u_vote_frame_error
     - frame_error
     - the same

Each voter stands in the input logic of its register and adds no stage, so
the release to FIFO write keeps the six core_clk cycles of section Release
latency. The configuration copies below follow the same rule bit by bit.
Each bit of each copy has its own voter.

Maps
~~~~

Each active map of remap_ctrl carries a parity bit. A parity error reloads
the map at the next LMFC boundary and sets IRQ_STATUS[5].

The transmit map's lane selects, idle flags and readable map
(ACTIVE_TX_MAP) are loaded from the fault mask. In every cycle they are
compared with the decode of the active fault mask, and a difference
(tx_map_mismatch) counts as a parity error of the mask. An upset in any
register of the transmit map is therefore repaired at the next boundary,
where the map reloads from its shadow and the output link restarts. A
TX_FAULT write that meets such a repair is taken as a change, since an
upset can make the mask equal the new value. It is loaded with one
restart, and it sets IRQ_STATUS[2] when the written value has two or more
bits set.

Each receive map has a copy (map_copy) that takes every new map, a
failover's as well as a write's. A receive map with a parity error reloads
from its copy, so the map in use before the upset comes back and a lane
that has failed over stays out of it. A write that is pending at that
boundary is loaded from the shadow instead. An upset of the copy is written
over at the next boundary. A reloaded receive map resynchronizes its link.

While a link's receive map shows a parity error, its lane failures
(failure_pending) are held back until the boundary after the reload, so
that the failover is judged on the reloaded map. At the first boundary no
failover is taken and IRQ_STATUS[2] is not set for that link.

Restart flag
~~~~~~~~~~~~

remap_ctrl keeps the restart request of the output link in two registers,
tx_restart and tx_restart_copy. A transmit map change or an LMFC
realignment sets both, and the write that carries the restart flag clears
both. Registers that differ (tx_restart_error) outside that write come from
an upset of one of them. Both are then set and IRQ_STATUS[5] is set,
because a lost request cannot be told from a false one. In the write that
carries the flag, a difference is a served request that lost one copy, and
both clear.

core_top keeps the restart flag of the transmit FIFO entries in two
registers as well. entry_restart is loaded with tx_restart and the vote of
u_vote_entry_restart, and entry_restart_copy with tx_restart_copy and the
vote of u_vote_entry_restart_copy, so each takes the pending request at
the first-entry strobe (section Multiframe mark).
The flag is written into the entries of all five FIFOs, and the write
clears the pending request, only in a cycle in which both registers hold it
(entry_restart_written). The cones of the two registers share no register
but the three strobe registers, whose single upset the voters mask.
Registers that differ, or a flag without a pending request, set
IRQ_STATUS[5].

The five lanes' flags of one read come from one write, and tx_link_ctrl
compares them at each read. Flags that differ are an upset of a stored
entry. That read sets fifo_error for one tx_clk cycle and restarts the
output link once while the reads go on.

.. list-table::
   :header-rows: 1

   * - single upset
     - outcome
   * - entry_restart or entry_restart_copy set in the write of the old
       multiframe's last entry, restart pending
     - no flag written, request kept, restart at the next first entry,
       IRQ_STATUS[5]
   * - entry_restart or entry_restart_copy set, no restart pending
     - no flag written, no restart, IRQ_STATUS[5]
   * - entry_restart, entry_restart_copy or a request register cleared in
       or just before the write of a multiframe's first entry, restart
       pending
     - no flag written, restart one multiframe later, IRQ_STATUS[5]
   * - entry_restart or entry_restart_copy set or cleared in a cycle
       without a write
     - IRQ_STATUS[5]
   * - a request register set or cleared outside the write of the flag
     - both set, restart at the next first entry of a multiframe,
       IRQ_STATUS[5]
   * - any one strobe register set or cleared, in any cycle
     - nothing changes, IRQ_STATUS[5]
   * - a transient on u_vote_entry_restart or u_vote_entry_restart_copy
     - as an upset of its register
   * - a restart flag of one lane's entry, stored or read
     - output link restarted once while the reads go on, IRQ_STATUS[7]

When a restart comes one multiframe late, the output link sends that
multiframe's data under the new transmit map without an ILAS.

Multiframe mark
~~~~~~~~~~~~~~~

lmfc_ctrl keeps the first-entry strobe in three registers, entry_first,
entry_first_copy and entry_first_second_copy. Each samples the same compare
of the LMFC count (count = 2), so the three differ only after an upset, and
a SYSREF realignment or a reset moves all three together. All three take
the core's reset, so no reset clears one alone. lmfc_ctrl gives core_top
all three and their difference (entry_first_upset). core_top keeps the mark
in three registers, entry_multiframe, entry_multiframe_copy and
entry_multiframe_second_copy, each loaded through its own voter, as are the
two restart flag registers. A single set or clear of any one strobe
register, in any cycle, therefore reaches none of these five registers. No
multiframe start moves, no flag is written or withheld, no pending restart
is delayed and no character is lost. Bit [9] of the
entries of FIFO 0 is written from entry_multiframe, of FIFO 1 from
entry_multiframe_copy and of FIFO 2 from entry_multiframe_second_copy.
FIFOs 3 and 4 take entry_multiframe. Their bit [9] is never read, and
synthesis removes it. Mark registers that differ set IRQ_STATUS[5], as do
strobe registers that differ and the restart flag checks of section
Restart flag.

A strobe register reloads in every cycle, so an upset of one lasts until
the next core_clk edge. It is reported when the difference reaches the
IRQ_STATUS register before that edge. An upset late in a cycle, or while
the core is in reset, changes nothing and is not reported.

tx_link_ctrl takes the three stored flags of each read (entry_multiframe)
and votes them, with one voter for each register that takes the flag.
Flags of one read that differ come from an upset of a stored entry, a read
data register or a mark register, and are reported.

Output link frame state
~~~~~~~~~~~~~~~~~~~~~~~

A multiframe start is a read (entry_read) whose voted flag is set. Each of
the registers frame, last_frame, state, cgs_multiframes, ilas_multiframe,
ilas_phase, data_phase, frame_aligned, sequence_parity and frame_error
takes the flag through its own voter and works out its own next value from
it. The state and the two multiframe counts step in Gray code, so that each
step of the sequence changes one bit.

.. list-table::
   :header-rows: 1

   * - register
     - steps
   * - state
     - CGS 00, ILAS 01, DATA 11
   * - cgs_multiframes
     - 00, 01, 11, and it stays at 11
   * - ilas_multiframe
     - 00, 01, 11, 10 (the second ILAS multiframe is 01 in either code)

At every multiframe start the frame count must stand at K - 1, the last
frame of a multiframe. Otherwise frame_error is set, which is reported, and
the flag realigns the count to 0. An upset of the frame
state is therefore repaired by the next multiframe start, within one
multiframe, and until then only that multiframe's frame numbers and
alignment characters can be wrong.

The first multiframe start after reset, and the first after each start of
the reads, realigns the frame count without a report. frame_aligned is
cleared by reset and while the reads are stopped (running low), and is set
at the first multiframe start after the reads start. Until then the frame
count runs freely from its reset value and wraps at K - 1. The output link
is in CGS at that time and sends K28.5, so the free count is not seen at
the pins, and the ILAS starts at a multiframe start. A restart
that leaves the reads running (a restart flag, SYNC~ lost, the link
disabled, or a cross check below) keeps frame_aligned, and the check goes
on. The check also skips a multiframe start whose entry carries a restart
flag, because an LMFC realignment moves the multiframe start in the same
entry that restarts the output link.

The registers of the sequence are checked against each other in every
tx_clk cycle.

.. list-table::
   :header-rows: 1

   * - check
     - on a difference
   * - last_frame equals frame = K - 1, from the second cycle after reset
     - reported, and last_frame is rewritten at the next edge
   * - ilas_phase equals state = ILAS, and data_phase equals state = DATA
     - reported, and the output link restarts
   * - sequence_parity equals the parity of state, cgs_multiframes and
       ilas_multiframe
     - reported, and the output link restarts

sequence_parity is loaded with the parity of the next values of the three.
A single bit upset of any of them, and a missed or extra step that a
transient on one voter gives, change the parity. A restart sets state to
CGS and both counts to 0, and rewrites the phases and the parity, so no
difference persists.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

Some units take their configuration from the register bank only while
their domain is in reset, or in the first cycle after it, and keep it as
long as the domain runs. In a single register, one upset of such a copy
would change the LMFC period, the output link's K or DID, or a receive
lane's K, THRESHOLD or WINDOW until the next reset of the domain. With the
output link's K changed, the frame check would find every multiframe start
off, and the output link would not return to the data phase.

Each copy is therefore kept in three registers by config_keep. The
wrapper holds copy_0, copy_1 and copy_2, each as wide as the copy. While
load is 1 every copy takes d. Otherwise each bit of each copy takes the
majority of that bit of the three through a voter of its own
(g_bit[i].u_vote_copy_0, u_vote_copy_1 and u_vote_copy_2), so a copy that an
upset has turned is rewritten at the next clock edge. The unit reads the
majority through one more vote3 for each bit (g_bit[i].u_majority), and
upset is 1 while the copies differ. The copies of tx_link_ctrl are cleared
by the tx reset and those of config_load are set by the lane's reset,
asynchronously (parameters ASYNC_RESET and RESET_VALUE). The others have
no reset and load at every clock edge of the reset.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - register
     - width
     - load
     - report
   * - lmfc_ctrl
     - u_keep_k
     - k_taken
     - 5
     - at every core_clk edge while the core is in reset
     - IRQ_STATUS[5]
   * - lmfc_ctrl
     - u_keep_last
     - last
     - 7
     - the same
     - IRQ_STATUS[5]
   * - lmfc_ctrl
     - u_keep_last_minus_1
     - last_minus_1
     - 7
     - the same
     - IRQ_STATUS[5]
   * - lmfc_ctrl
     - u_keep_last_minus_2
     - last_minus_2
     - 7
     - the same
     - IRQ_STATUS[5]
   * - tx_link_ctrl
     - u_keep_configured
     - configured
     - 1
     - at the first tx_clk edge after the tx reset, while configured is 0,
       with 1
     - IRQ_STATUS[5], through tx_upset
   * - tx_link_ctrl
     - u_keep_k_minus_1
     - link_k_minus_1
     - 5
     - the same edge
     - IRQ_STATUS[5], through tx_upset
   * - tx_link_ctrl
     - u_keep_did
     - link_did
     - 8
     - the same edge
     - IRQ_STATUS[5], through tx_upset
   * - rx_lane (each of six)
     - u_keep_config_load
     - config_load
     - 1
     - at the first lane clock edge after the lane's reset, while
       config_load is 1, with 0
     - none
   * - rx_lane (each of six)
     - u_keep_k_minus_1
     - lane_k_minus_1
     - 5
     - at every lane clock edge while config_load is 1, in the lane's reset
       and at the first edge after it
     - none
   * - rx_lane (each of six)
     - u_keep_threshold
     - lane_threshold
     - 8
     - the same
     - none
   * - rx_lane (each of six)
     - u_keep_window
     - lane_window
     - 8
     - the same
     - none

config_load and configured are copies of this kind as well. Each opens the
load of its unit's other copies for one cycle after the reset. Were either
a single register, an upset of it would load those copies from the register
bank, which holds new values after a write that waits for the next reset.
The copies of rx_lane take the lane clock in every cycle, with config_load
as their load, and no clock gate.

A difference in lmfc_ctrl (config_upset) joins the strobe difference and
sets IRQ_STATUS[5]. One in tx_link_ctrl sets tx_upset for one tx_clk cycle,
which reaches IRQ_STATUS[5] through its synchronizer as the output link's
other differences do. The receive lanes have no path to the core for this
report. There a difference is masked by the majority and lasts until the
next edge of the lane clock, so no character, count or decision of the lane
sees it, and it is not reported. As for the strobe registers (section
Multiframe mark), a difference is reported only when it reaches the
register that takes the report before the next clock edge rewrites the
copy. An upset late in a
cycle, or while the domain is in reset, is masked without a report.

The majority of each copy is combinational logic that feeds the unit, and
a transient on one of its cells acts for one cycle like a transient on any
logic cell (section Listed). For 172 bits of configuration the copies take
344 registers more than single registers would, and 688 voters.

Reports
~~~~~~~

tx_link_ctrl reports to the core through fifo_error and tx_upset, each
through one synchronizer, and a rising edge sets the bit of IRQ_STATUS.
fifo_error is set for a level error and held until the reads run again, so
that the core takes it also after a stall of core_clk. For restart flags of
one read that differ it is set for one tx_clk cycle (20 ns), which is
longer than two core_clk periods. tx_upset is set for one tx_clk cycle for
each of the output link's own differences, its configuration copies
included.

.. list-table::
   :header-rows: 1

   * - difference
     - found in
     - IRQ_STATUS
     - repair
   * - active map parity, or the transmit map against its fault mask
     - remap_ctrl
     - [5]
     - map reloaded at the next LMFC boundary (section Maps)
   * - restart request registers
     - remap_ctrl
     - [5]
     - both set, restart at the next first entry of a multiframe
   * - strobe registers
     - lmfc_ctrl
     - [5]
     - masked by the five voters
   * - mark registers
     - core_top
     - [5]
     - masked by the votes in tx_link_ctrl
   * - restart flag registers, or a flag without a request
     - core_top
     - [5]
     - section Restart flag
   * - write counts, or write_gray against their majority
     - tx_fifo_ctrl, core_clk
     - [7]
     - counts loaded, output link restarted, FIFOs drained and refilled
   * - read counts, or read_gray against their majority
     - tx_fifo_ctrl, tx_clk
     - [7]
     - the same
   * - level outside its window, or a write refused at full
     - tx_link_ctrl
     - [7]
     - output link restarted, FIFOs drained and refilled
   * - restart flags of one read
     - tx_link_ctrl
     - [7]
     - output link restarted once while the reads go on
   * - multiframe flags of one read
     - tx_link_ctrl
     - [5]
     - masked by the votes
   * - frame count at a multiframe start
     - tx_link_ctrl
     - [5]
     - frame count realigned to the flag
   * - last_frame against frame
     - tx_link_ctrl
     - [5]
     - rewritten at the next edge
   * - state, phases, counts or sequence parity
     - tx_link_ctrl
     - [5]
     - output link restarts
   * - configuration copies
     - lmfc_ctrl
     - [5]
     - masked, and the odd copy rewritten at the next edge
   * - configuration copies
     - tx_link_ctrl
     - [5]
     - the same
   * - configuration copies
     - rx_lane
     - none
     - the same

Listed
~~~~~~

The following cases are outside the checks.

An upset of a FIFO address register writes or reads one entry of one lane
at the wrong place, and the address is loaded from its count at the next
step. Up to two characters of that lane are wrong, and the upset is
reported only when the restart or multiframe flags of the entry differ. An
upset of an entry's character, of a read data register's character or of a
crossbar stage corrupts one character, unreported.

tx_link_ctrl's read control (running, refill, the read enable and the
overflow count) and its read timing (phase, slot_read, entry_read) carry no
check. A cleared running restarts the output link and drains the FIFOs
without a report. A cleared entry_read drops the flags of that read, so it
can drop a multiframe start, which makes CGS or the ILAS one multiframe
longer, or a restart flag, so that the output link misses the restart of a
transmit map change. A read enable that is set or cleared for one cycle
moves all five FIFOs by one entry together, and the frame check reports the
next multiframe start.

An upset of a register of the write side's full decision (the view of the
last cycle and the two decisions worked out ahead) makes one write decision
wrong. A write refused in error is reported as an overflow, and a write
taken in error matters only while the FIFOs hold 15 entries.

A synchronizer flop of write_gray or read_gray that is upset changes the
other side's view for a cycle or two. Outside the level window this is a
level error. Inside it the reads are not moved while they run, and a start
or a drain can be taken one entry off, which the window of half depth
leaves room for.

Transients are covered only at the voters. A transient on other shared
logic, such as the output link's restart term or the majority of the
counts, reaches every register that it feeds alike. On the restart term it
restarts the output link without a report.

The majority of a configuration copy (g_bit[i].u_majority of config_keep)
is such logic. It is a combinational cell that feeds the unit's logic, and
a transient on it acts for one cycle like a transient on any logic cell.
On the majority of configured in tx_link_ctrl, or of config_load in a
receive lane, and on the load logic behind them, it opens the load of that
unit's copies for one cycle. All three copies then take the register
bank's values, which differ from those in use only where K_CONFIG, TX_DID,
THRESHOLD or WINDOW was written since the domain's last reset. In that case
the domain takes the new value without a report. A new K in the transmit
domain makes the frame check report every multiframe start, and the output
link does not return to the data phase until the next tx reset. The load
of lmfc_ctrl's copies is the core reset itself.

An upset of a register that fails a lane can fail a healthy one. These are
the monitor's lane_failed register in rx_link_monitor and the code group
sync time-out registers of remap_ctrl, the boundary count of a link and the
cgs_missing flag of a lane (section Lane status). A set lane_failed or
cgs_missing fails its lane at once, and a boundary count set to two early
fails a lane of the map that has not yet reported code group sync. The
lane is moved to the spare at the next LMFC boundary, with its LANE_FAIL
bit and IRQ_STATUS[0] or [1], and the link resynchronizes. The failure is
reported but not masked, and the lane is used again only after software
writes a map that names it.

The code group sync time-out fails no lane where the map names one lane
only, or where no lane of the map reaches code group sync, as when the
converter sends nothing. A lane of such a map that never reaches code group
sync leaves the link down with its SYNC~ low, STATUS[0] or [1] at 0, no
LANE_FAIL bit and no interrupt. A lane that fails while the spare of its
link is in use or has failed stays in the map, and the link resynchronizes
once with IRQ_STATUS[2]. A dead lane then keeps SYNC~ low, so the link
stays down until software writes a map without it (Granite-XBAR interface,
sections Link monitor and Remapping).

An armed SYSREF edge inside the tolerance leaves the LMFC up to one cycle
from the edge as it was seen. Where the LMFC phase does not come from the
same SYSREF, as after a core reset or after SYSREF has moved by one cycle
on the board, and the edge lies so near a dev_clk edge that it is seen in
either of two cycles, a later edge can be seen two cycles off. It then sets
IRQ_STATUS[4] and leaves the LMFC alone. A new arming moves the LMFC, with
a realignment, only when its edge is seen outside the tolerance.

The core's write count difference reaches IRQ_STATUS[7] through the tx
domain, so it is reported only while tx_clk runs. A level error found
while the reads are stopped finds fifo_error still set from the error that
stopped them, and gives no new report if IRQ_STATUS[7] was cleared in
between. A tx_upset pulse, or the fifo_error pulse of restart flags that
differ, that falls while core_clk is stopped is not taken.

An upset of the frame count in the data phase moves the alignment
characters of one multiframe. A receiver that checks them may pull
tx_sync_n low, and the output link then restarts as the interface manual
states.

Upset runs
----------

The upset runs force upsets and faults inside the design, which sign-off's
bench may not do, so make upset-runs builds them apart and runs them on the
RTL. upsets, fifo_restart, upset_fifo_count, fifo_overflow_even,
upset_tx_map, upset_rx_failover, upset_map_after_failover, upset_map_copy,
upset_entry_restart, upset_entry_flags, upset_tx_restart,
upset_restart_early, upset_strobe_early, fifo_drain_phase and reset_access
cover the maps, the restart flag and request, the strobe registers, the
transmit FIFO levels, overflow and drain, and the earliest legal access
after each reset. upset_restart_early sets the flag register or its copy
around the last and first entries of a multiframe with a restart pending,
and clears them in the first-entry write. upset_strobe_early sets and
clears each strobe register in the cycle before the old multiframe's last
write and in the strobe's cycle before the first write, with TX_FAULT = 00
and 02 pending, and each strobe register with no restart pending. It
expects the restart at the time of the case without an upset, no
multiframe start moved, IRQ_STATUS[5] and the same count of skipped
characters on every logical lane as without the upset, a count that
upset_restart_early checks too. fifo_drain_phase sweeps the tx_clk to
core_clk phase through a level error and its drain. make upset-netlist runs
upset_tx_map, upset_rx_failover, upset_map_after_failover, upset_map_copy,
upset_entry_restart, upset_entry_flags, upset_tx_restart,
upset_restart_early and upset_strobe_early on the routed netlist as well.

The upset runs read the synchronizer with a model of its resolution, for
simulation only. The model stays in the bench, tb/sync_bit_model.sv, which
takes the place of rtl/sync_bit.sv, so synthesis and sign-off read the
plain synchronizer. When d has changed less than the model's window ahead
of an edge, the first stage may keep its old value over that edge and take
d at the next. The model is off unless a run sets it. With
+sync_model=random each synchronizer decides each such change, seeded from
+seed. With +sync_model=locked and +sync_late=PATTERN the synchronizers
whose hierarchical names match the pattern take every such change late.
+sync_window_ns sets the window. fifo_drain_sync drains the transmit FIFOs
after a level error with the view of the write count locked late, at the
five phases at which a write lands 0.25 ns ahead of a tx_clk edge and with
a window of 0.5 ns, then at 24 swept phases under the random model. It
also locks each flop pair of the view's synchronizer alone.
fifo_start_sync makes the start after reset under the same models, with
the flop pairs of bits 0 to 3 locked, since bit 4 does not change during a
start. Both runs lock dev_clk to tx_clk. make fifo-drain-1-4-case restores
the transmit FIFOs of release 1.4 on a copy of rtl/. The drain fails there
with the recorded line "drain phase 4.750 ns,
u_tx_fifo_0.g_write_pointer_sync* locked: the reads did not restart within
20 us", and it passes on rtl/. The start passes on both.
upset_fifo_counts, upset_mark_registers, upset_stored_marks and
upset_frame_state upset the FIFO counts, the mark registers, the stored
multiframe flags and the output link's frame state, on the RTL and on the
routed netlist. upset_fifo_counts and upset_stored_marks also fail on the
FIFOs of release 1.4.

upset_config_copies flips, in the data phase, every bit of copy_0 and one
bit each of copy_1 and copy_2 of every config_keep instance. The flipped
copy must be loaded back from the other two within two cycles, and in the
RTL run the unit must read the old value. IRQ_STATUS must read exactly 0x20
for a copy of lmfc_ctrl or tx_link_ctrl and 0x00 for a copy of a receive
lane. The output link and both converter links must run on without a
restart, a fall of SYNC~, a lost or repeated character or a moved
multiframe start. In the RTL run the three copies of every config_keep
must agree at every clock edge, reset included, K_CONFIG, TX_DID,
THRESHOLD and WINDOW are written without a domain reset before the flips,
so that a copy that takes the register bank shows, and every bit of every
copy is flipped, THRESHOLD and WINDOW once at each value after a receive
reset with their bits inverted. The run also runs on the routed netlist.
In the RTL run of upset_strobe_early the three mark registers and the two
restart flag registers must agree in every cycle, and reset_access checks
that every soft reset pulse lasts 16 cycles and that a link's SYNC~ is low
while its receive domain is in reset.
sysref_tolerance arms CONTROL[4] in the data phase and lets the armed
SYSREF edge land at LMFC count last, 0 and 1. The count must keep its
steps, with no fall of SYNC~ and no restart, IRQ_STATUS at 0x00 and
STATUS[3] set. An armed edge two cycles late must resynchronize both
converter links and restart the output link once. make upset-cases shows
upset_mark_registers, upset_frame_state, fifo_start_sync,
upset_config_copies and sysref_tolerance failing on broken copies of the
RTL, with copies not reloaded from their majority, a unit that reads
copy_0, an armed edge inside the tolerance that moves the count, a mark
copy unused, the frame check unreported, the sequence check off and a
start above half depth.

Eight runs drive the link faults of the receive and transmit links
through the pins, with internal signals read for their checks.
release_new_ilas resynchronizes link A by map writes 72 times while the
ILAS phase steps by ninths of a character, and checks that every release
comes with two words of the new ILAS stored and that the first word read
holds its /R/. lane_lost_before_release sends a code group error one to
four characters ahead of the /R/ or in its place, and four K28.5 in ILAS
characters 9 to 24, before the release. The link must carry data again
within 16 us, and SYNC~ must fall within two multiframes of the four
K28.5. It ends with one misplaced /A/ in the data phase on each lane of
the active maps in turn, which must set IRQ_STATUS[5] and drop SYNC~ of
that link within two multiframes, bring the link back, and leave the other
links and LANE_FAIL alone. rx_clock_stop stops rxa_clk for 2, 4 and 6 multiframes and rxb_clk
for 3 in the data phase. SYNC~ must stay low while the clock stands and for
100 ns after, no release may read words of the old session, and IRQ_STATUS
must read 0x40. dead_lane_failover lets lane B1 die with a misplaced /A/,
with four K28.5, during a map write's resynchronization and from rst_n. The
lane must reach the spare three to four multiframes after the other lane's
CGS report (five after rst_n, since the maps load at the first boundary),
with its LANE_FAIL bit and IRQ_STATUS[1], and the link must carry data
within 14 multiframes. tx_filler_after_align checks the transmit lanes for
/F/ in a frame after an alignment character, with a link disabled, a map
that names no lane and runs of repeated octets. map_change_no_upset writes
MAP_B and MAP_A 120 times each at K = 17, with lane B1 ten characters late
so that a release under a map without B1 comes before B1's ILAS, and
IRQ_STATUS[5] must stay 0. tx_clock_late_start holds tx_clk from before
rst_n until 10 to 30 us after it, at several phases and power-up values of
the unreset synchronizer flops, and IRQ_STATUS[7] and irq must stay 0.
release_cut_by_sysref lets an armed SYSREF edge outside the tolerance come
three to five cycles after a release register rises, for link A, B and
both. The links must resynchronize with one output restart and no octet
lost, and no assertion may fail. make faults-2-0-case restores the RTL of
release 2.0 on a copy of rtl/ and requires each of the eight runs to fail
first with the line recorded in mk/ci.mk.

make vote-hazard checks every voter of the routed netlist, the voters and
majorities of the configuration copies included, by three-valued
simulation. Each must give the majority of its inputs and no unknown while
two inputs agree. make vote-hazard-case shows the check failing where a
voter is a mux2 selected by the xor of two inputs. make voter-cones shows
that no two voters of the routed netlist share a cell, and make
voter-cones-case shows it failing where one voter takes the and cell of
another.
