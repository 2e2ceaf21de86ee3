Granite-XBAR specification
==========================

Granite-XBAR is a radiation-tolerant JESD204B subclass 1 lane-sparing bridge
on IHP SG13G2. It is one flat level, ``granite_xbar``, with 77 pads and six
512 x 32 two-port SRAMs. What is seen at the pins and registers is given in
the Granite-XBAR interface manual; this document gives the implementation.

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
     - tx_clk_fwd, the same register, mux, delay chain and pad as the data
   * - u_spi
     - spi_slave
     - spi_clk
     - SPI frame logic and its half of the register handshake

Receive lane
------------

rx_ddr_capture takes each nibble on both edges. Every data input first
passes one delay_cell (about 0.8 ns at the slow corner) so that the
falling-edge capture meets the 1.0 ns input hold. The falling-edge flops are
on the inverted clock (clock_inverter) and lead their scan chain. The
rising and falling nibbles are then retimed to the rising edge as one 8-bit
word.

rx_gearbox packs the 8-bit words into 10-bit code groups, four code groups
per five cycles, with a valid strobe. rx_comma_align searches all ten bit
offsets for the comma (0011111 or 1100000 in bits a to g) while the lane is
in CGS, and locks the offset when a comma is found. dec_8b10b gives the
octet, the control flag and a disparity and a not-in-table error, with its
own running disparity.

rx_cgs waits for four K28.5 in a row, then reports CGS done. The first
following character that is not K28.5 starts the ILAS; it must be /R/. A
lane in its ILAS or data phase that sees four K28.5 in a row returns to
waiting for an ILAS. In the data phase it restores /A/ and /F/ to the last
octet of the previous frame, and it marks the first character of each of
its own multiframes.

rx_link_monitor counts the two kinds of error as the interface manual states.

rx_buffer_write packs two characters into one 32-bit word and writes it at
the write pointer. The first word holds the first ILAS character. Each
character takes 16 bits:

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
cycle. ilas_check and the lane status read the C2 words beside the data path.

The crossbar map has an active and a shadow copy. The shadow is taken only at
an LMFC boundary. The first crossbar stage selects, for each logical lane,
one of the three lanes of its link. The second selects, for each transmit
lane, a logical lane or none.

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
     - first character of an LMFC multiframe
   * - [10]
     - restart the output link
   * - [11]
     - lane carries no logical lane (send K28.5)
   * - [13:12]
     - logical lane, the LID of the ILAS

Pointers cross in Gray code through two flops each way. tx_link_ctrl starts
the reads of all five FIFOs in the same tx_clk cycle, once every FIFO holds at
least TX_FIFO_DEPTH / 2 entries, and it keeps one gearbox phase for all lanes
(four reads in five cycles).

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
     - FIFO write pointer, Gray; entries
     - synchronizer; entries qualified by the pointer
   * - tx
     - core
     - FIFO read pointer, Gray; FIFO error, output link state
     - synchronizer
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

Each domain's reset is synchronized into every domain that it shares a
crossing with, and clears that domain's half of the crossing. A crossing
stays closed until both sides are out of reset.

The SPI crossing is the exception. Its request toggle, held address and
data, the core's last-seen toggle and the acknowledge are reset by rst_n
alone (through the core's reset synchronizer, before soft reset is added).
spi_cs_n resets only the SPI bit counter and frame state. A frame end
therefore never changes the toggle, and a core soft reset neither replays nor
loses a request.

Soft resets are pulses of 16 core_clk cycles, started by reg_file one cycle
after the CONTROL write has been acknowledged. The rxa, rxb and tx pulses
enter their domains through their reset synchronizers.

Test
----

In shift and capture, test_mode = 1 selects dev_clk in the clock mux of
every other domain, and the reset synchronizers pass rst_n straight through.
Full scan uses four chains of equal length within 10%, ordered by domain,
with a lockup latch (sg13g2_dllrq_1) where the clock changes. No chain ends on
a synchronizer's first stage. Clock gates are sg13g2_slgcp_1 behind the
clock_gate wrapper, with the test enable on scan_en. The SRAM BIST pins are
tied off and A_DLY and B_DLY are tied to 1.

The RTL carries four scan output nets, each driven through a test mux
(test_mode selects the scan output) into tx_data[0], [4], [8] and [12]. Until
scan is stitched their scan side is tied to 0.

Parameters
----------

TX_FIFO_DEPTH is the sizing parameter, 8 by default. It is set after the
first synthesis, within 8 to 16 and as the Gray pointer code allows.
