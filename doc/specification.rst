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
33% after routing. The core-limited die adds 2 x 354 um of ring depth and
core margin to the core side, as derived in Granite-XBAR floorplan.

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
and transmit FIFOs absorb phase, never a rate difference.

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
following character that is not K28.5 starts the ILAS, and it must be /R/. A
lane in its ILAS or data phase that sees four K28.5 in a row returns to
waiting for an ILAS. In the data phase it restores /A/ and /F/ to the last
octet of the previous frame, and it marks the first character of each of
its own multiframes.

rx_link_monitor counts the two kinds of error as the interface manual
states.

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
flag.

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
cycle. ilas_check and the lane status read the C2 words beside the data path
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
previous frame, so the lane sends /A/ at the end of every multiframe and /F/
in every other frame until the link carries data again.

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
reads in five cycles). Section Release 2.0 gives the details.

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
powers up at either value therefore never reads as a request.

Resets
------

rst_n reaches each domain through its own reset synchronizer, asserted
asynchronously and released on the domain's clock. The core, rxa, rxb and tx
domains also have a soft reset bit in CONTROL. The SPI frame logic is reset
while spi_cs_n is high.

Each domain's reset is synchronized into every domain that it shares a
crossing with, and clears that domain's half of the crossing (last-seen
toggles, acknowledges, both Gray pointers and their synchronized copies). A
crossing stays closed until both sides are out of reset. A domain in reset
accepts no transfer at its ports.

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
     - The core keeps reading both converter links and writing the FIFOs,
       whose write side accepts nothing until the tx domain is out of
       reset. The output link returns to CGS and sends ILAS again.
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
edge or before it. The register is then written, or the read data is loaded,
and the request is acknowledged at the next edge. A request that leaves the
synchronizer while the core's reset is still asserted is acknowledged without
access, and a read then returns 0x00. Only the core's reset enters this rule.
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
     - rxa capture branch, rxa, core
     - 1,262
     - 2
   * - 1
     - rxa_data[4]
     - tx_data[4]
     - spi, core
     - 1,262
     - 1
   * - 2
     - rxb_data[0]
     - tx_data[8]
     - rxb capture branch, rxb, core
     - 1,262
     - 2
   * - 3
     - rxb_data[4]
     - tx_data[12]
     - tx output branch, tx, core
     - 1,261
     - 2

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

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed database of release 1.0. It
covers every register of the active transmit map against upsets (design
review E1), times the slow outputs at their board load (E2) and gives
spi_miso the 16 mA pad. It also holds a link's lane failures back while its
receive map shows a parity error, reloads a receive map from a copy that
keeps a failover's map, checks the restart flag of the transmit FIFO entries
and the five lanes' copies of it, and keeps the restart request twice
(findings M4 and M5 of the review of the transmit map check, N1 and N2 of
the review of their fixes). The 1.0 RTL, constraints and flow scripts are
unchanged, so that make still rebuilds the 1.0 database.

The changes are kept as patches in eco/ against the 1.0 files:
eco1_rtl.patch (remap_ctrl, the upset event in core_top, the FIFO error
in tx_link_ctrl and the spi_miso pad wrapper's drive),
eco1_bench.patch (the testbench) and eco1_constraints.patch (the
functional constraints). make eco1-sources applies them to a copy in
build/eco1/src, never to rtl/, tb/ or constraints/. The patched RTL is
synthesized only to give the equivalence checks their reference, and the
layout is never built from that netlist.

The ECO stage, eco/eco1.tcl, reads the routed 1.0 database and its
parasitics. It finds the transmit map registers by name and the transmit
parity checker's output as the one net whose logic reads exactly the fault
mask and its parity bit. It adds the gates of the check, joins the new
mismatch to the parity error in an or gate at the checker's output and a
repair term ahead of spare_unavailable's D pin. It finds each receive map's
parity checker in the same way, puts a mask of that parity error between
each failure_pending flop and its loads and a hold term ahead of its D pin.
It adds the nine new flops with their twins' cells, resets and scan enables,
each in the scan chain right after its twin, the eight map copies on a clock
buffer of their own on the map clock and the request copy on its twin's
clock, and puts a mux ahead of each active map and parity flop. It joins the
restart flag check and the request copies' difference to the map upset flag
ahead of its loads, and an or gate of the lanes' flag comparison ahead of
the output link's FIFO error flop. It swaps the spi_miso pad for the 16 mA
pad of the same footprint and renames it and its bond pad as the patched RTL
names them. Only the new cells are legalized, with every other cell locked,
and only the nets that they join are routed again. Antennas are repaired on
those nets, fill cells are placed, and the stage writes build/eco1/eco1.odb,
its DEF and SPEF, and the scan chain report with the new flops. The GDS is
made from that DEF as the 1.0 GDS is.

.. list-table::
   :header-rows: 1

   * - added cells
     - count
   * - buffers of the four fault mask bits, since each feeds a dozen new
       inputs
     - 4
   * - decode of the spare lane's select
     - 6
   * - one xor or xnor for each register bit whose expected value depends
       on the mask (five bits are expected to be 0 and need none)
     - 23
   * - or tree of the 28 differences and the or gate at the parity
       checker's output
     - 11
   * - TX_FAULT write at a repair, for IRQ_STATUS[2]
     - 8
   * - buffers of the two receive map parity errors, one mask and one
       and-or gate for each of the six failure_pending bits
     - 14
   * - restart flag check and its or gate with the map upset flag
     - 2
   * - comparison of the five lanes' restart flags at each entry read,
       and its or gate ahead of the FIFO error flop
     - 6
   * - receive map copies: eight flops and their clock buffer, for each
       link the select of the copy, four muxes ahead of the active map
       flops, the parity of the copy and a mux ahead of the parity flop
     - 29
   * - restart request copy: one flop, the xor of the two, its gating in
       the cycle that writes the restart flag and an or gate ahead of both
     - 5
   * - total
     - 108

The ECO adds nine flops. Chain 1 grows from 1,276 to 1,285 flops, and the
map clock gains one leaf buffer. Its own sign-off configuration,
granite_xbar_eco1, includes the same locked limits, times the 1.1
constraints, compares the ECO's netlist with the synthesized patched RTL and
with the patched RTL itself, and holds ports, pins, pin order, outline,
placement and clock tree to the 1.0 DEF. The spi_miso pad and its bond pad,
which take new names, and the nine flops and their clock buffer, which join
the clock tree, are excepted. Its goals are the plan above: at most 110
cells added (the 108 cells and the two renamed pad cells), two removed and
none moved.

Release 1.2
-----------

Release 1.2 adds spare cells to the routed database of release 1.1, so that
a later fix can be made in the metal layers alone (design review G1). It
changes no function: the RTL, bench, constraints and patches are those of
release 1.1, and the netlist of 1.2 equals the patched 1.1 RTL. The plan
(the mix and count of the spares, their clusters, ties and flops, and how
the checks count them) and the procedure for a metal-only fix are in
Granite-XBAR floorplan, section Spare cells (release 1.2).

The spare stage, eco/eco2.tcl, reads the routed 1.1 database and its
parasitics. It takes each region's registers by name, places the start of
each cluster at their k-medians, off the SRAMs, their halos and their
channels, lays out one group of 39 spare cells and 12 tie cells around it,
and legalizes the group with every start cell locked and the start
database's Metal1 and Metal2 wires kept free. It ties every spare input low
through the group's tie cells, leaves every output open and marks every
spare dont_touch. It checks each register's reach to the nearest cluster
and each cluster's spread, routes only the tie nets, places fill again, and
writes build/eco2/eco2.odb, its DEF and SPEF, and a report of the clusters
and of the nets of the start database whose wires the router moved. The GDS
is made from that DEF as the 1.0 and 1.1 GDS are.

Its own sign-off configuration, granite_xbar_eco2, includes the same locked
limits, times the 1.1 constraints, compares the netlist with the
synthesized patched 1.1 RTL and with that RTL itself, and holds ports,
pins, pin order, outline, placement, netlist, clock tree and logic to the
1.1 routed DEF, with only the spares (names spare_*) excepted. Its goals
are the plan: at most 1,071 cells added, and none removed, moved or
resized. The chains, clock trees and constraints of 1.1 stay as they are.

Release 1.3
-----------

Release 1.3 mends finding N4 of the review of the failure hold and restart
flag checks in the metal layers alone, on the spares of the routed 1.2
database (design review H2). Its function is that of release 1.1 with one
change to the restart flag of the transmit FIFO entries. The patch
eco3_rtl.patch applies on top of the 1.1 patches to a copy in build/eco3/src,
and the 1.0, 1.1 and 1.2 sources, patches and stages stay as they are.

The restart flag register of core_top (entry_restart) gains a copy
(entry_restart_copy). The flag register loads the request (tx_restart) at
the first-entry strobe of lmfc_ctrl (entry_first), and the copy loads the
request's copy (tx_restart_copy) at a copy of that strobe
(entry_first_copy), so that the two registers share no register in their
cones. The flag written into the entries of all five FIFOs, and the write
that clears the pending request, take the and of the two registers. The
upset event of IRQ_STATUS[5] takes their difference beside the flag without
a pending request. A single upset of either register, of the strobe or its
copy, or of either request register in the cycle before a write, therefore
never writes a flag or clears the request, and is reported.

.. list-table::
   :header-rows: 1

   * - single upset
     - release 1.2
     - release 1.3
   * - flag set, in the write of the old multiframe's last entry, restart
       pending (N4)
     - request cleared, output link restarts one entry early, no interrupt
     - no flag written, request kept, restart at the next first entry,
       IRQ_STATUS[5]
   * - strobe set, in the cycle before that write, restart pending
     - the same as N4
     - the same as the row above
   * - flag set, no restart pending
     - flag written at a write, output link restarts, IRQ_STATUS[5]
     - no flag written, no restart, IRQ_STATUS[5]
   * - strobe set, no restart pending
     - one entry marked as a multiframe start, not reported
     - the same
   * - flag, copy, strobe or request cleared, in or just before the write
       of a multiframe's first entry, restart pending
     - no flag written, restart one multiframe later, no interrupt (a
       request upset sets IRQ_STATUS[5])
     - the same, with IRQ_STATUS[5]
   * - flag or copy set or cleared, in a cycle without a write
     - IRQ_STATUS[5] when no restart is pending
     - IRQ_STATUS[5]

The fix is made on the spares of cluster r2, which lies beside the flag
register, the request registers and the FIFO write logic, and of cluster
n2 beside the strobe register in lmfc_ctrl. Spare flops become the two
copies. Each joins a core_clk leaf without a clock gate, its twin's reset
net, a scan_en net with room and scan chain 1 right after its twin, so that
chain 1 grows from 1,285 to 1,287 flops. The strobe's copy samples the
strobe's own compare and reaches r2 through a spare buffer, over about
460 um. A spare nand2 and inverter form the copy's input, a spare and2 the
written flag, which takes the flag register's place at the input of the
inverter tree that feeds the FIFO entries and the request clear and at the
nand gate of the 1.1 request check, a spare xor2 the difference, and a
spare or2 joins it to the output of the 1.1 flag check ahead of the or gate
of the map upset event. Eight spares are used and 30 nets change their
pins. No cell is added, removed, moved or resized, and fill stays as it
is.

The metal-only stage, eco/eco3.tcl, reads the routed 1.2 database and finds
the flag register, its nets and the spares by query. It moves each used
spare input from its tie net to its new net, so that no spare input is left
open or tied, routes only the nets whose pins changed between incremental
global routes, cures antennas by metal jumpers alone, extracts, and fails
if any cell's master, place or orientation, or the cell count, changed. It
writes build/eco3/eco3.odb, its DEF and SPEF, the scan chain report with
the copy in chain 1, and a report of the used spares, the nets whose pins
changed and the nets that the router moved.

Its own sign-off configuration, granite_xbar_eco3, includes the same locked
limits, times the 1.1 constraints, compares the netlist with the synthesized
1.3 RTL and with that RTL itself, and holds ports, pins, pin order, outline,
placement, base layers, clock tree, netlist and logic to the 1.2 routed DEF.
Only the used spares, the cells whose pins the fix reconnects and, in the
logic check, the registers whose next state the fix changes (IRQ_STATUS[5],
the request and its copy, and the restart flag bit of every FIFO entry) are
excepted. Its goals are no cell added, removed, moved or resized, and at
most the plan's 30 nets rerouted.

The bench patch eco3_bench.patch applies on top of the 1.1 bench. Two
upset runs cover the fix: upset_restart_early sets the flag register or its
copy around the last and first entries of a multiframe with a restart
pending and clears them in the first-entry write, and upset_strobe_early
does the same with the strobe and its copy. With RESTART_FLAG_COPY defined,
as the 1.3 settings do, upset_entry_restart expects the 1.3 behaviour of a
flag without a pending request, and the copies' cases are built. Both runs
also run on the routed 1.3 netlist, where the copies are the spare flops
that the stage's report names. The patch further adds the bench's tests of
the surviving mutants of the 1.1 draws (Granite-XBAR design review, section
Bench of release 1.3).

Release 1.4
-----------

Release 1.4 makes the output link's multiframe start and its restart proof
against a single upset of the first-entry strobe (design review, Q8, J1 and
K2), in the metal layers alone, on the spares of the routed 1.3 database
(L14). Its function is that of release 1.3 with one change to the strobe.
The patches eco4_rtl.patch and eco4_bench.patch apply on top of the 1.3
patches to a copy in build/eco4/src, and the sources, patches and stages of
releases 1.0 to 1.3 stay as they are.

lmfc_ctrl keeps the first-entry strobe in three registers: entry_first,
its 1.3 copy entry_first_copy and a second copy entry_first_second_copy.
Each samples the same compare of the LMFC count (count = 2), so the three
differ only after an upset, and a SYSREF realignment or a reset moves all
three together. Their majority (entry_first_vote) loads the core's
multiframe mark register (entry_multiframe) and both restart flag registers:
entry_restart with the request (tx_restart) and entry_restart_copy with the
request's copy (tx_restart_copy). Strobe registers that differ
(entry_first_upset) set IRQ_STATUS[5], beside the 1.3 restart flag check.
A single set or clear of any one strobe register, in any cycle, therefore
never reaches the mark register or the flag registers. No multiframe start
moves, no flag is written or withheld, no pending restart is delayed and no
character is lost.

A strobe register reloads in every cycle, so an upset of one lasts until
the next core_clk edge. It is reported when the difference reaches the
IRQ_STATUS register before that edge, which takes up to about 3 ns at the
slow corner: an upset in the last 3 ns of a cycle, or while the core is in
reset, changes nothing and is not reported. No single register upset
reaches both restart flag registers. The vote and its buffer are
combinational and shared by the mark register and both flag registers, so
a transient pulse on the vote's cells, rather than an upset of a register,
can write or withhold the flag in both registers at once. Transients are
not covered by the fix.

.. list-table::
   :header-rows: 1

   * - single upset
     - release 1.3
     - release 1.4
   * - strobe set in the cycle before the write of the old multiframe's
       last entry, restart pending (Q8)
     - that entry is marked as a multiframe start, and the output lanes
       may send an alignment character one entry early, just before the
       restart
     - no entry is marked, restart at the next first entry as without the
       upset, IRQ_STATUS[5]
   * - strobe or its 1.3 copy cleared in the cycle before the write of a
       multiframe's first entry, restart pending (K2)
     - no flag is written and the restart comes one multiframe late, with
       up to 128 characters sent under the new map without ILAS; a cleared
       strobe also leaves that first entry unmarked
     - restart at that first entry as without the upset, IRQ_STATUS[5]
   * - second copy (entry_first_second_copy) set or cleared, in any cycle
     - (no such register)
     - nothing changes, IRQ_STATUS[5]
   * - strobe set or cleared in any other cycle, with or without a restart
       pending
     - a set strobe marks one entry as a multiframe start, a cleared one
       unmarks the first entry, not reported
     - nothing changes, IRQ_STATUS[5]
   * - strobe's 1.3 copy set or cleared in any other cycle
     - nothing changes, not reported
     - nothing changes, IRQ_STATUS[5]
   * - mark register (entry_multiframe) set or cleared
     - the multiframe start moves for up to one multiframe, not reported
     - the same (N3)
   * - restart flag, its copy or a request register set or cleared
     - as given in the section Release 1.3
     - the same

The mark register of the core and the multiframe flag of lane 0's FIFO
entries stay single registers (design review, N3). Only lane 0's flag is
read, so FIFOs 1 to 4 keep no multiframe flag, and no vote across lanes is
made (K1). A check of lane 0's flag against the output link's own frame
counter is not made in release 1.4. It would change how the output link
first aligns after reset and after each restart, which release 1.4 keeps as
released, so N3 stays listed.

The fix is made on the spares of cluster n2, which lies beside the strobe
registers in lmfc_ctrl, and of cluster r2 beside the mark register, the
flag registers and the upset event. In n2 a spare flop becomes
entry_first_second_copy and samples the strobe's own compare net. The vote
is mapped as ab + c(a + b), with a and b the strobe and its copy and c the
second copy: a spare and2 and a spare or2 of the strobe and its copy feed a
spare a21o with the second copy. Its output holds while any one input
changes, which a mux2 selected by the strobes' xor does not: that form
passes the flipped strobe for the xor's delay, and a clock edge in that
window would take the upset (design review, P1). Two spare xnor2 gates
compare the strobe with each copy, and a spare nand2 of the two gives
entry_first_upset. The buffer of the 1.3 strobe copy's 460 um net
(spare_n2_buf_3) takes the vote in place of the copy and drives it to r2,
where it replaces the strobe at the mark register's D input and at the and
gate ahead of the flag register, and keeps its place at the nand gate ahead
of the flag's copy. A spare buf_2 of n2 drives the difference over the same
distance to a spare or2 of r2, which joins it to the 1.3 upset event ahead
of the or gate of the map upset event. Nine spares are used, one flop and
eight gates, and 27 nets change their pins. No cell is added, removed,
moved or resized, and fill stays as it is.

The new flop joins an ungated core_clk leaf with room
(clknet_leaf_161, 7 to 8 sinks) and scan chain 1 right after the strobe's
copy, so that chain 1 grows from 1,287 to 1,288 flops, and the strobe's
scan_en net, which has room. The strobe's reset net has held the fanout
limit of 8 loads since release 1.3, so the flop joins the nearest reset
net with room that the same buffer of the core's reset tree drives
(net9645, 6 to 7 loads). The stage fails unless that net traces back
through buffers to the same source as the strobe's reset net, so that a
tx, rxa or rxb reset can never clear one strobe register alone.

The metal-only stage, eco/eco4.tcl, reads the routed 1.3 database and finds
the strobe registers, their nets and the spares by query, by the rules of
eco/eco3.tcl (Granite-XBAR floorplan, section Metal-only ECO on release
1.2). It writes build/eco4/eco4.odb, its DEF and SPEF, the scan chain
report with the second copy in chain 1, and a report of the used spares,
the nets whose pins changed and the nets that the router moved.

Its sign-off configuration, granite_xbar_eco4, includes the same locked
limits, times the 1.1 constraints, compares the netlist with the
synthesized 1.4 RTL and with that RTL itself, and holds ports, pins, pin
order, outline, placement, base layers, clock tree, netlist and logic to
the 1.3 routed DEF. Only the used spares, the cells whose pins the fix
reconnects and, in the logic check, the registers whose next state the fix
changes are excepted. Its goals are no cell added, removed, moved or
resized, and at most the plan's count of nets rerouted.

The bench patch eco4_bench.patch applies on top of the 1.3 bench. With
STROBE_VOTE defined, as the 1.4 settings do, upset_strobe_early sets and
clears each of the three strobe registers in the cycle before the old
multiframe's last write and in the strobe's cycle before the first write,
with TX_FAULT = 00 and 02 pending, and each strobe register with no restart
pending. It expects the restart at the time of the case without an upset,
no multiframe start moved, the same count of characters skipped on every
logical lane as without the upset, and IRQ_STATUS[5]. One expectation of
the 1.3 run changed, where the sentence above that no pending restart is
delayed changed it: a strobe register cleared in its cycle before the
first write, with a restart pending, no longer delays the restart by one
multiframe. Every other upset run keeps its 1.3 expectations, and the count
of skipped characters is a new check that upset_restart_early shares. The
run also runs on the routed 1.4 netlist, where the copies are the spare
flops that the stages' reports name, and make vote-hazard proves on that
netlist, by three-valued simulation, that no single strobe flip makes the
input of the mark register or of a flag register unknown.

The patch further adds fifo_drain_phase, which sweeps the tx_clk to
core_clk phase through a transmit FIFO level error and its drain (design
review, K4), reset_access, the earliest legal register access after each
reset (section Resets), and the bench's tests of the surviving mutants of
the 1.3 draws (Granite-XBAR design review, section Bench of release 1.4).

Release 2.0
-----------

Release 2.0 is a new layout of the whole chip from one RTL source. rtl/
holds the function of release 1.4, the transmit map check of 1.1, the
restart flag pair of 1.3 and the strobe triplet of 1.4, written into the
modules themselves, and the equivalence checks compare the netlist with
rtl/. The pinout, outline, floorplan, clocks, modes, chains and
TX_FIFO_DEPTH stay as they are. In the base layers the release mends the
transmit FIFO drain (design review, P8), the FIFO pointers (V1), the
multiframe start (N3, V3), the shared vote (P7), the configuration that
the units take in reset (W1), the SYSREF tolerance (W2) and the transmit
reset pulse (T3).

The rule for upsets is the one that the interface manual gives in its
section Upsets. A single register upset, or a transient on one cell, is
masked, or it is reported and repaired within one multiframe. None
persists, goes unreported or stalls a link.

Voter cell
~~~~~~~~~~

vote3 is a wrapper of three kit cells that gives the majority of its inputs
a, b and c. An and2 (u_cell_and) and an or2 (u_cell_or) take a and b, and an
a21o (u_cell_vote) gives c(a + b) + ab. This is the hazard-free and-or
form of release 1.4. While two inputs agree, a change of the third never
pulses the output. Synthesis keeps the three cells and marks them
dont_touch, as it does every u_cell of a wrapper, so no two voters share a
cell.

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

The voters stand ahead of registers that were already there, so the
release to FIFO write stays at six core_clk cycles. The configuration
copies below follow the same rule bit by bit. Each bit of each copy has its
own voter.

Multiframe mark
~~~~~~~~~~~~~~~

lmfc_ctrl keeps the first-entry strobe in three registers as in release
1.4, and gives core_top all three and their difference (entry_first_upset).
core_top keeps the mark in three registers, entry_multiframe,
entry_multiframe_copy and entry_multiframe_second_copy, each loaded through
its own voter, as are the two restart flag registers. Bit [9] of the
entries of FIFO 0 is written from entry_multiframe, of FIFO 1 from
entry_multiframe_copy and of FIFO 2 from entry_multiframe_second_copy.
FIFOs 3 and 4 take entry_multiframe. Their bit [9] is never read, and
synthesis removes it. Mark registers that differ set IRQ_STATUS[5], beside
strobe registers that differ and the restart flag check of release 1.3.

tx_link_ctrl takes the three stored flags of each read (entry_multiframe)
and votes them, with one voter for each register that takes the flag.
Flags of one read that differ come from an upset of a stored entry, a read
data register or a mark register, and are reported.

Transmit FIFOs
~~~~~~~~~~~~~~

Each tx_fifo keeps its entries, its write count and write address on
core_clk and its read count and read address on tx_clk. It has no
synchronizer and decides nothing. Its counts step on the common write
accept and read accept of tx_fifo_ctrl, and each count can be loaded, its
address with it. The counts and their Gray code are those of release 1.0,
counting modulo 2 x TX_FIFO_DEPTH in a window of the reflected Gray code.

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
passes over half depth, and the FIFOs are drained and refilled once more,
as in every release. The start after reset is made in the same way.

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
the flag realigns the count to 0 as in every release. An upset of the frame
state is therefore repaired by the next multiframe start, within one
multiframe, and until then only that multiframe's frame numbers and
alignment characters can be wrong.

The first multiframe start after reset, and the first after each start of
the reads, realigns the frame count without a report. frame_aligned is
cleared by reset and while the reads are stopped (running low), and is set
at the first multiframe start after the reads start. Until then the frame
count runs freely from its reset value and wraps at K - 1. The output link
is in CGS at that time and sends K28.5, so the free count is not seen at
the pins, and the ILAS starts at a multiframe start as before. A restart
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
long as the domain runs. In releases 1.0 to 1.4 each such copy was a single
register with no check, so one upset changed the LMFC period, the output
link's K or DID, or a receive lane's K, THRESHOLD or WINDOW until the next
reset of the domain (design review, W1). With the output link's K changed
under the frame check of release 2.0, every multiframe start is found off,
and the output link does not return to the data phase.

From release 2.0 each copy is kept in three registers by config_keep. The
wrapper holds copy_0, copy_1 and copy_2, each as wide as the copy. While
load is 1 every copy takes d. Otherwise each bit of each copy takes the
majority of that bit of the three through a voter of its own
(g_bit[i].u_vote_copy_0, u_vote_copy_1 and u_vote_copy_2), so a copy that an
upset has turned is rewritten at the next clock edge. The unit reads the
majority through one more vote3 for each bit (g_bit[i].u_majority), and
upset is 1 while the copies differ. The copies keep the reset of the
register that they replace. Those of tx_link_ctrl are cleared by the tx
reset and those of config_load are set by the lane's reset, asynchronously
(parameters ASYNC_RESET and RESET_VALUE). The others have no reset and load
at every clock edge of the reset.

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

The load conditions are those of the single registers that the copies
replace. config_load and configured are copies of this kind as well. Each
opens the load of its unit's other copies for one cycle after the reset, so
a single register that an upset turned would have loaded them from the
register bank, which holds new values after a write that waits for the next
reset. rx_lane clocked its copies through a clock gate opened by
config_load. The copies now take the lane clock in every cycle, with
config_load as their load, and the gate is gone.

A difference in lmfc_ctrl (config_upset) joins the strobe difference and
sets IRQ_STATUS[5]. One in tx_link_ctrl sets tx_upset for one tx_clk cycle,
which reaches IRQ_STATUS[5] through its synchronizer as the output link's
other differences do. The receive lanes have no path to the core for this
report. There a difference is masked by the majority and lasts until the
next edge of the lane clock, so no character, count or decision of the lane
sees it, and it is not reported. As for the strobe registers of release
1.4, a difference is reported only when it reaches the register that takes
the report before the next clock edge rewrites the copy. An upset late in a
cycle, or while the domain is in reset, is masked without a report.

The majority of each copy is combinational logic that feeds the unit, and
a transient on one of its cells acts for one cycle like a transient on any
logic cell (section Listed). The copies add 344 registers and 688 voters
to the design, for 172 bits of configuration.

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

In releases 1.0 to 1.4 every armed edge loaded the count. An edge seen at
count last moved the count from last to 1 without a realignment, so that
multiframe lost one character slot, both converter links resynchronized and
the output link restarted. Under the frame check of release 2.0 the early
multiframe start was also reported on IRQ_STATUS[5] (design review, W2).
Arming met this about half the time on a board whose SYSREF lies near a
dev_clk edge.

lmfc_ctrl is armed from reset, and the count runs from 0 as the core leaves
reset. The first SYSREF edge is therefore an armed edge like any other. It
sets aligned, and it moves the count, with a realignment, only when it
falls outside the tolerance. The LMFC then stands within one cycle of the
edge as it was seen. A SYSREF that keeps its phase is seen in the same cycle
of the LMFC at every later edge, or one cycle away where it lies near a
clock edge.

Transmit reset pulse
~~~~~~~~~~~~~~~~~~~~

Each transmit pin is the xor of rise_state and fall_state. When the tx
reset asserts, both registers clear. A pin that is low with both registers
at 1 goes high when the first xor input falls and low again when the second
one falls. Up to release 1.4, rise_state reached the xor through the extra
lag (u_rise_lag) and fall_state without it, and both registers took the
reset from the buffered reset net, so every assertion gave such a pulse.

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
last, because the two xor inputs have arcs of their own. On L15 it is 0.67
to 0.68 ns at slow and 0.24 to 0.25 ns at fast when rise_state clears
last. With the cells of release 2.0 inserted, fall_state can clear last,
and then it is 0.75 to 0.82 ns at slow and 0.27 to 0.29 ns at fast. The
limit at the xor is thus 0.18 to 0.33 ns at slow and 0.71 to 0.76 ns at
fast.

Since release 2.0 the two registers of a bit take the reset from a delay
cell of their own (g_reset[i].u_split, an sg13g2_dlygate4sd1_1). rise_state
takes it from that cell directly and fall_state through a lag (u_fall_lag)
of the cells of u_rise_lag with a trim one grade shorter, an sd3 and an
sd1. Both xor inputs then fall within the spread of OCV over about 1.4 ns of
matched paths. The shorter trim offsets fall_state's slower reset-to-output
arc and the reset pin that the lag drives. The stage has 61 cells more (12
a lane and one for tx_clk_fwd). fall_hold keeps the reset tree.

make tx-reset-pulse times every tx_data pin and tx_clk_fwd on the routed
layout with the flow's extraction, one corner a session, with the OCV of
constraints/margins.sdc. The timer times only the release of a reset unless
its reset-to-output arcs are enabled, which the check does. For each pin it
takes the maximum path from the falling output of the tx reset synchronizer
(u_rst_tx.u_bypass.u_cell/X) through the reset pin of one register and its
xor input to the pad's input, and the minimum path through the other
register. The reset tree up to the pin where the two paths part carries one
edge for both, so its delay counts once. From there the late path takes the
late derate and the early path the early one. The width is the late
arrival less the early arrival, at the xor and at the pad's input. Both
orders are taken, rise_state last and fall_state last, and the wider one
stands. A pin fails when its pulse at the pad's input exceeds 1.00 ns. A
missing pin, a path that the timer does not find or a figure that cannot be
read fails the run. make tx-reset-pulse-case shows the check failing on
the stage of release 1.4, made from the layout by taking each fall_state's
reset from the net of its rise_state, on a reset source that the layout
lacks, and on the layout of release 1.4 itself where TX_RESET_PULSE_1_4_DB
names it.

.. list-table::
   :header-rows: 1

   * - layout, corner
     - worst pin
     - pulse at the xor (ns)
     - pulse at the pad's input (ns)
     - limit at the xor (ns)
     - pins over the limit
   * - L5 (release 1.0), slow
     - tx_data[13]
     - 1.804
     - 2.473
     - 0.332
     - 20 of 21
   * - L5 (release 1.0), fast
     - tx_data[13]
     - 0.749
     - 0.994
     - 0.756
     - none
   * - L15 (release 1.4), slow
     - tx_data[13]
     - 1.804
     - 2.472
     - 0.332
     - 20 of 21
   * - L15 (release 1.4), fast
     - tx_data[13]
     - 0.749
     - 0.994
     - 0.756
     - none
   * - L15 with the cells of release 2.0 inserted, slow
     - tx_data[19]
     - 0.221
     - 0.899
     - 0.322
     - none
   * - L15 with the cells of release 2.0 inserted, fast
     - tx_data[19]
     - 0.095
     - 0.343
     - 0.752
     - none

On L5 and L15 the pulse at the xor is 0.79 to 1.02 ns at slow on most pins,
the extra lag of about 1.0 ns. tx_data[13] and tx_data[3] take 1.804 and
1.285 ns, because their two registers hang on different branches of the
reset tree. tx_clk_fwd, which has no extra lag, takes 0.142 ns.
The last two rows come from the L15 database with the new cells placed on
their registers, unrouted, so that their nets carry no wire. With every
net estimated from placement instead, the worst pulse at the pad's input
is 0.959 ns at slow and 0.342 ns at fast. The margin at slow is thin, and
the figure of record is that of the routed 2.0 layout.

The change leaves the transmit window's paths as they were. The registers'
clock-to-output arcs, the lags, the xor, the chain, the test mux, the pad
and the clock branches keep their cells and loads, and a register's reset
pin is on none of them. On L15 with the cells inserted, the transmit
window's figures at slow and fast are those of L15 to the picosecond
(setup at slow +0.068 ns with sign-off's credit on the flow's extraction,
hold at fast +0.090 ns). The new cells stand outside the rows of fixed
output cells, so they can move neighbouring cells and wires a little, and
make tx-window on the 2.0 layout gives the window of record. The reset
release reaches fall_state later by its lag, which on L15 with the cells
inserted took the recovery slack of fall_state from 5.55 to 4.74 ns at
slow.

A falling edge of tx_clk that comes within the lag after the reset reaches
a bit can still clock fall_state before its own reset lands, and the pin
can then pulse for up to the lag. As for any register that is cleared
asynchronously while it runs, the width then depends on where the
assertion falls in the clock period. The limit bounds the pulse that every
assertion gives, not this one.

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
     - as in release 1.3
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

The following cases are outside the checks of release 2.0.

An upset of a FIFO address register writes or reads one entry of one lane
at the wrong place, and the address is loaded from its count at the next
step. Up to two characters of that lane are wrong, and the upset is
reported only when the restart or multiframe flags of the entry differ. An
upset of an entry's character, of a read data register's character or of a
crossbar stage corrupts one character, unreported, as in every release.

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
