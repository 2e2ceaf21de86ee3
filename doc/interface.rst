Granite-XBAR interface
======================

Granite-XBAR bridges two JESD204B subclass 1 converter links (A and B) to one
output link. Each converter link has two lanes and one spare lane. The output
link has four lanes and one spare. This manual gives what is seen at the pins
and in the registers. The implementation is described in the Granite-XBAR
specification.

Link parameters
---------------

Every link carries one octet per frame per lane (F = 1) without scrambling.
The multiframe length K is programmable from 17 to 32 frames (register
K_CONFIG). Link A and link B have L = 2 active lanes each, and the output
link has L = 4.

Every lane moves one 10-bit code group per 25 ns (40 Mcharacters/s). The core
clock is three times the character rate, so one character slot is three
core_clk cycles. The local multiframe clock (LMFC) period is 3 x K core_clk
cycles.

Pins
----

The package has 77 pads: 61 signal pads and 16 supply pads. Each edge has one
VDD, VSS, IOVDD and IOVSS pad. Signal pads are listed from the west end of
the north edge, from the north end of the west edge, from the west end of the
south edge and from the south end of the east edge. A forwarded clock pad
sits in the middle of its data pads.

.. list-table::
   :header-rows: 1

   * - edge
     - pin
     - dir
     - clock
     - function
   * - north
     - dev_clk
     - in
     - itself
     - device clock, 120 MHz (25 MHz in scan shift and capture)
   * - north
     - sysref
     - in
     - asynchronous
     - SYSREF, a pulse or a periodic signal, active high, high for at
       least two dev_clk cycles
   * - north
     - rst_n
     - in
     - asynchronous
     - chip reset, active low, at least 4 dev_clk cycles
   * - north
     - spi_sclk
     - in
     - itself
     - SPI clock, up to 10 MHz, low between frames
   * - north
     - spi_cs_n
     - in
     - spi_sclk
     - SPI chip select, active low
   * - north
     - spi_mosi
     - in
     - spi_sclk
     - SPI data in, sampled on the rising edge of spi_sclk
   * - north
     - spi_miso
     - out
     - spi_sclk
     - SPI data out, changes on the falling edge; 0 while spi_cs_n is high
   * - north
     - irq
     - out
     - dev_clk
     - interrupt, active high, level
   * - north
     - test_mode
     - in
     - static
     - 0 in functional operation; 1 in scan shift and capture
   * - north
     - scan_en
     - in
     - static
     - scan shift enable; 0 in functional operation
   * - west
     - rxa_clk
     - in
     - itself
     - forwarded clock of converter link A, 50 MHz
   * - west
     - rxa_sync_n
     - out
     - dev_clk
     - SYNC~ of link A, active low
   * - west
     - rxa_data[11:0]
     - in
     - rxa_clk
     - lanes A0 to A2, DDR nibbles; lane k uses bits [4k+3:4k]
   * - south
     - rxb_clk
     - in
     - itself
     - forwarded clock of converter link B, 50 MHz
   * - south
     - rxb_sync_n
     - out
     - dev_clk
     - SYNC~ of link B, active low
   * - south
     - rxb_data[11:0]
     - in
     - rxb_clk
     - lanes B0 to B2, DDR nibbles
   * - east
     - tx_clk
     - in
     - itself
     - transmit clock, 50 MHz
   * - east
     - tx_clk_fwd
     - out
     - tx_clk
     - forwarded transmit clock
   * - east
     - tx_sync_n
     - in
     - asynchronous
     - SYNC~ of the output link, from the payload processor
   * - east
     - tx_data[19:0]
     - out
     - tx_clk_fwd
     - transmit lanes T0 to T4, DDR nibbles; lane j uses bits [4j+3:4j]

dev_clk, rxa_clk, rxb_clk and tx_clk come from one board reference. Their
rates are equal and their phases are unknown. spi_sclk is unrelated.

In scan mode (test_mode = 1) the scan inputs are rxa_data[0], rxa_data[4],
rxb_data[0] and rxb_data[4], and the scan outputs replace tx_data[0],
tx_data[4], tx_data[8] and tx_data[12]. Every flop is then clocked from
dev_clk. In functional operation scan_en must stay 0. While it is 1, every
clock gate is open, so the transmit FIFO entries, the maps and the
configuration registers are loaded in every cycle and the output link
carries wrong characters.

Lane bit order
--------------

A lane carries a serial stream of 8b/10b code groups, bit a first. Each half
cycle of the forwarded clock carries the next four bits of the stream, the
earliest on bit 0 of the lane's nibble. The nibble captured on the rising edge
of rxa_clk (rxb_clk) precedes the one captured on the following falling edge.
The code group boundary is found by comma alignment, so the phase of the
code groups against the clock is free.

On the output, the nibble that the board captures on the rising edge of
tx_clk_fwd precedes the one captured on the next falling edge. Data lags
tx_clk_fwd by about a quarter period, so each edge of tx_clk_fwd falls in
the middle of a nibble. tx_clk_fwd follows tx_clk through the same output
stage as the data: it rises after each rising edge of tx_clk and falls
after each falling edge, and tx_data changes only after edges of tx_clk.

Resets
------

rst_n resets the whole chip, the registers included. Four soft reset bits
(register CONTROL) reset one clock domain each: core, rxa, rxb and tx. A soft
reset lasts 16 dev_clk cycles. It starts only after the SPI write that set it
has been acknowledged, so it never cuts that write. Soft resets leave the
configuration registers at their values (a core reset clears IRQ_STATUS and
LANE_FAIL). The SPI frame logic is reset while spi_cs_n is
high.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - effect on the other domains
   * - core
     - clears the LMFC alignment, the release, the read ports, the crossbar
       pipeline, remap state, IRQ_STATUS, LANE_FAIL and the core halves of
       every crossing except the SPI one, and arms SYSREF; both SYNC~
       outputs go low; the failed marks are cleared and the active maps
       read 0x04 until the first LMFC boundary after the reset, which loads
       them from MAP_A, MAP_B and TX_FAULT and sets IRQ_STATUS[2] again
       where TX_FAULT has two or more bits set; the pulse also enters the
       rxa, rxb and tx reset synchronizers, so those domains restart with
       the core
     - both converter links resynchronize; the output link returns to code
       group synchronization (CGS) and sends ILAS again
   * - rxa (rxb)
     - clears the lanes of link A (B)
     - the core stops reading link A (B) and drives its SYNC~ low until the
       lanes are out of reset; link B (A) and the output link lose no
       character; logical lanes of link A (B) carry filler
   * - tx
     - clears the transmit lanes, the output link state and both halves of
       the transmit FIFOs; the write side leaves reset two core_clk edges
       after the pulse ends and takes entries while the tx domain is still
       in reset (20 to 40 ns, and for as long as tx_clk stands), which the
       start of the output link drains
     - the core keeps reading both converter links; the output link returns
       to CGS and sends ILAS again
   * - SPI frame (spi_cs_n high)
     - clears the bit counter and the frame state
     - none; a frame cut short performs no write
   * - rst_n
     - everything
     - everything

No port takes a transfer while the logic behind it is in reset. Receive
nibbles are ignored while their domain is in reset, and its SYNC~ is low.
After rst_n rises, rxa (rxb) leaves reset at the second rising edge of
rxa_clk (rxb_clk). The nibble captured at that edge is still ignored, and
the one captured at the falling edge that follows is the first that the
lanes take. A soft reset of rxa or rxb ends in the same way, counted from
the end of its pulse.
While the tx domain is in reset, tx_clk_fwd and every tx_data bit are held
low. As the reset is asserted, a tx_data bit that was low can pulse high at
the input of its output pad before it settles low. The pad carries no pulse
narrower than 1.00 ns across the mid-rail into 10 pF (Granite-XBAR
specification, section Transmit reset pulse). Every tx_data bit and
tx_clk_fwd is checked against that limit on the routed layout at the slow
and fast corners, and every pulse stays under it. The widest pulse at the
pad's input is 0.935 ns at slow (tx_data[7]) and 0.333 ns at fast
(tx_data[19]), by make tx-reset-pulse on layout L17 (run R68). A falling
edge of tx_clk that comes within about 1 ns after the reset reaches a bit
can still give a pulse as long as that interval, as for any register that
is cleared while it is clocked. A
read reaches the core at the eighth rising edge of spi_sclk and a write at
the 16th. A request that reaches the core while the core is in reset is
acknowledged but performs no access, and a read then returns 0x00 on
spi_miso. No legal frame reaches this case. After a CONTROL write that sets
a soft reset, the next frame's request reaches the core at least 700 ns
after every domain is out of reset, and after rst_n the SPI frame logic is
held in reset with the core (Granite-XBAR specification, section Resets).
While rst_n is low, a frame is ignored and spi_miso stays low. The first
rising edge of spi_sclk after rst_n rises must come later than the third
rising edge of dev_clk.

The two halves of a crossing leave reset in their own domains. The core
half of each crossing, the write side of the transmit FIFOs included,
leaves reset two core_clk edges after the reset's source ends, whatever the
far domain does. Entries written while the tx domain is in reset are
drained at the start of the output link, and no octet is lost or
repeated.

Register access over SPI
------------------------

SPI mode 0 is used (spi_sclk low when idle, data sampled on the rising
edge), most significant bit first. A frame starts when spi_cs_n falls.

.. list-table::
   :header-rows: 1

   * - frame
     - byte 0 (spi_mosi)
     - byte 1
     - byte 2
   * - write
     - 0, address[6:0]
     - data (spi_mosi)
     - none
   * - read
     - 1, address[6:0]
     - dummy (ignored)
     - data (spi_miso)

A write takes effect when the 16th rising edge of spi_sclk has sampled the
last data bit. A write frame that ends before that edge is discarded. Further
bits in a frame are ignored. A read samples the register after the eighth
rising edge and has no side effect. The dummy byte covers the handshake to
the core. spi_miso carries bit 7 of the read data from the 16th falling edge
of spi_sclk. spi_cs_n must be high for at least 200 ns between frames.

Unused addresses read 0x00, and writes to them are ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x5A
     - device identifier
   * - 0x01
     - VERSION
     - RO
     - 0x01
     - design version
   * - 0x02
     - CONTROL
     - WO, self-clearing
     - 0x00
     - [0] core soft reset, [1] rxa soft reset, [2] rxb soft reset, [3] tx
       soft reset, [4] SYSREF arm; reads 0x00
   * - 0x03
     - LINK_ENABLE
     - RW
     - 0x07
     - [0] link A, [1] link B, [2] output link
   * - 0x04
     - K_CONFIG
     - RW
     - 0x1F
     - [4:0] K - 1, from 16 to 31; lower values read back as written but
       act as 16
   * - 0x05
     - THRESHOLD
     - RW
     - 0x10
     - error count above which a lane fails, per window and kind
   * - 0x06
     - WINDOW
     - RW
     - 0x0F
     - monitor window, (WINDOW + 1) x 64 characters
   * - 0x07
     - DID_A
     - RW
     - 0x0A
     - expected DID in the ILAS of link A
   * - 0x08
     - DID_B
     - RW
     - 0x0B
     - expected DID in the ILAS of link B
   * - 0x09
     - TX_DID
     - RW
     - 0x0C
     - DID sent in the ILAS of the output link
   * - 0x0A
     - MAP_A
     - RW
     - 0x04
     - [1:0] source of logical lane 0, [3:2] source of logical lane 1
       (0 = A0, 1 = A1, 2 = A2, 3 = none: the logical lane carries filler)
   * - 0x0B
     - MAP_B
     - RW
     - 0x04
     - [1:0] source of logical lane 2, [3:2] source of logical lane 3
       (0 = B0, 1 = B1, 2 = B2, 3 = none: the logical lane carries filler)
   * - 0x0C
     - TX_FAULT
     - RW
     - 0x00
     - [3:0] transmit lane T0 to T3 marked faulty
   * - 0x0D
     - STATUS
     - RO
     - 0x00
     - [0] link A released, [1] link B released, [2] output link in data
       phase, [3] LMFC aligned to SYSREF (set by an armed SYSREF edge and
       cleared only by rst_n or a core reset; a write of CONTROL[4] leaves
       it as it is), [4] rxa_sync_n, [5] rxb_sync_n, [6] tx_sync_n as
       synchronized, [7] an SPI map write was lost
   * - 0x0E
     - LANE_FAIL
     - RW1C
     - 0x00
     - [5:0] lane A0, A1, A2, B0, B1, B2 has failed (see Link monitor)
   * - 0x0F
     - IRQ_STATUS
     - RW1C
     - 0x00
     - [0] link A remapped, [1] link B remapped, [2] spare unavailable,
       [3] ILAS mismatch, [4] SYSREF phase error, [5] upset detected,
       [6] receive buffer error, [7] transmit FIFO error
   * - 0x10
     - IRQ_ENABLE
     - RW
     - 0x00
     - one enable for each IRQ_STATUS bit
   * - 0x11
     - ACTIVE_MAP_A
     - RO
     - 0x04
     - the map of link A in use, as MAP_A
   * - 0x12
     - ACTIVE_MAP_B
     - RO
     - 0x04
     - the map of link B in use, as MAP_B
   * - 0x13
     - ACTIVE_TX_MAP
     - RO
     - 0x04
     - [2:0] logical lane on T4 (4 = none), [7:4] transmit lanes T0 to T3
       sending no data
   * - 0x14
     - COUNT_SELECT
     - RW
     - 0x00
     - [2:0] lane 0 to 5; a write requests that lane's counts, [7] set
       when DISP_COUNT and NIT_COUNT hold them (read only); 6 and 7 select
       no lane, and [7] then stays 0
   * - 0x15
     - DISP_COUNT
     - RO
     - 0x00
     - disparity errors of the selected lane in its last full window, taken
       for the last request that was answered and held until the next one
       is answered
   * - 0x16
     - NIT_COUNT
     - RO
     - 0x00
     - not-in-table errors of the selected lane in its last full window,
       taken and held as DISP_COUNT
   * - 0x17
     - ILAS_STATUS
     - RO
     - 0x00
     - [5:0] lane A0 to B2 failed the ILAS check since its link's last
       release

Bits outside a register's fields read 0 and ignore writes.

irq is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set. A write of 1
clears an RW1C bit. A bit that is set in the same cycle as it is cleared
stays set.

K_CONFIG, THRESHOLD and WINDOW are taken by each domain while it is in
reset. After a change, write CONTROL = 0x0F so that all domains take it.
LINK_ENABLE acts at once: a disabled converter link keeps its SYNC~ low and
its logical lanes carry filler, and a disabled output link stays in CGS.

Receive links
-------------

After reset a link's SYNC~ is low. Each lane aligns to the comma of K28.5
and counts four K28.5 in a row. When every lane of the link's map has done
so and is waiting for its ILAS, and SYNC~ has been low for at least one
multiframe, SYNC~ rises at an LMFC boundary. A lane that still reports its
ILAS or data phase, as one whose clock stopped before the restart reached
it, does not count. The converter then starts its ILAS at a multiframe boundary.
A map that names no lane raises SYNC~ after its multiframe low and is
reported released, and both of its logical lanes carry filler.

A lane's ILAS starts with its first character other than K28.5, which must
be /R/ (K28.0). From there the lane counts frames of its own multiframes.
Any other character in that place also starts the ILAS, one received with
a disparity or not-in-table error included, even where K28.5
follows it, so the ILAS check of that lane fails and its multiframe starts
leave the LMFC boundary until the link resynchronizes.
The ILAS is four multiframes: each starts with /R/ and ends with /A/
(K28.3); the second has /Q/ (K28.4) in its second frame, followed by the 14
configuration octets of JESD204B. Data follows. In the data phase the lane
replaces /F/ (K28.7) and /A/ by the last octet of the previous frame.

The link is released at the first LMFC boundary at which every lane of its
map has started its ILAS and stored at least two words. From release, the
link's logical lanes carry the received characters. The ILAS check compares,
for each lane of the map, /R/ at each multiframe start, /A/ at each end, /Q/,
the DID against DID_A (DID_B), F - 1 = 0, K - 1 against K_CONFIG,
L - 1 = 1 and the checksum, and the configuration octets of the two lanes
with each other (LID and checksum aside). A mismatch sets ILAS_STATUS and
IRQ_STATUS[3]; the data still passes. A difference between the two lanes'
configuration octets sets the ILAS_STATUS bits of both.

A lane of the active map that sees four K28.5 in a row in its ILAS or data
phase has lost its link; the core then drops SYNC~ of that link and the
link resynchronizes. This holds from the rise of SYNC~, before the release
as well, and a lane of the active map that loses its code group sync while
SYNC~ is high is treated in the same way. A lane outside the active map
moves nothing.

Link monitor
------------

From its first CGS success, each lane counts disparity errors and
not-in-table errors, each in its own saturating 8-bit counter, over windows
of (WINDOW + 1) x 64 characters. Errors received after a reset or a link
restart and before the lane's code group sync are not counted, and those
characters do not advance the window. A lane fails when either count exceeds
THRESHOLD, which it may do before its window ends. A count equal to
THRESHOLD does not fail the lane. A failed lane sets its LANE_FAIL bit. The
counts of the last full window can be read through COUNT_SELECT. A
character received with an error is counted and never taken as an alignment
character, so an /A/ with a disparity error moves no multiframe. The octet
of a character received with a code group error is undefined.

A lane's failure lasts until its link restarts. After that the lane counts
again from its next code group sync, and a new failure sets its LANE_FAIL
bit again.

A lane that does not regain code group sync fails as well, because it
counts no errors. While a link is enabled and its SYNC~ is low, a lane of
its active map that has not reported code group sync at the third LMFC
boundary after another lane of that map reported it has failed, two to
three multiframes after that lane. It sets its LANE_FAIL bit, and this
failure lasts until the lane reports code group sync, leaves the active map
or its link is disabled, or until a map write, the load of the maps at the
first LMFC boundary after a reset or an LMFC realignment resynchronizes the
link, after which the lanes are judged again. Where no
lane of the map reaches code group sync, as when the converter sends
nothing, or where the map names one lane only, no lane fails in this way.

Remapping
---------

At each LMFC boundary, the remap controller looks at each converter link in
turn. If a lane of the link's active map has failed, the lowest-numbered
logical lane whose source has failed is moved to the link's spare, provided
the spare is in neither logical lane of the link and has not failed.
IRQ_STATUS[0] (or [1]) is then set. If the spare is in use or has failed,
the map stays. In both cases the link's SYNC~ goes low and the link
resynchronizes, and in the second case IRQ_STATUS[2] is set. At most one
lane per link is remapped at one boundary. The other link and the output
link lose no character. A failed lane is used again only after software
writes a map that names it.

Both kinds of failure of section Link monitor are acted on alike. A lane
that has not regained code group sync is moved at the boundary after the
one that failed it, three to four multiframes after the other lane of the
map reported code group sync. A failure that lasts while the lane stays in
the map, because no spare is free, resynchronizes the link once.

While a link is not released, and during the four ILAS multiframes after
its release, its logical lanes carry filler: data octet 0x00 in every slot,
with the output link's multiframe alignment kept.

A write to MAP_A or MAP_B goes to a shadow copy, which becomes active at the
next LMFC boundary, and the link then resynchronizes. If the remap
controller changes the same link's map at that boundary, its change wins,
the SPI write is lost and STATUS[7] is set until the next write to that
register. Writes at different boundaries take effect in order.

Transmit link
-------------

Transmit lanes T0 to T3 carry logical lanes 0 to 3, and T4 is the spare.
Writing TX_FAULT moves, at the next LMFC boundary, the logical lane of the
lowest-numbered faulty transmit lane to T4. A faulty lane, and T4 while it
carries nothing, sends K28.5 continuously. A second faulty lane loses its
logical lane and sets IRQ_STATUS[2]. Each change of the transmit map
restarts the output link.

The output link starts in CGS and sends K28.5 on every lane. When tx_sync_n
is high and the link has been in CGS for at least two multiframes, it sends
the ILAS at the next multiframe boundary, on all lanes in the same
character, then data. Its multiframes follow the core's LMFC. Its
configuration octets are DID = TX_DID, BID = 0, LID = logical lane, SCR = 0,
L - 1 = 3, F - 1 = 0, K - 1 from K_CONFIG, M - 1 = 3, CS = 0, N - 1 = 15,
subclass 1, N' - 1 = 15, JESD204B, S - 1 = 0, HD = 0, CF = 0, and the
checksum. The ILAS data octets in each multiframe are the frame numbers 0
to K - 1, after the /R/, /Q/ and configuration octets that stand in their
frames. In the data phase the lane sends /A/ in place of a last octet of a
multiframe, and /F/ in place of another last octet of a frame, when that
octet equals the last octet of the previous frame. Where the previous
frame sent /A/ or /F/, the octet itself is sent instead of /F/, while /A/
ends a multiframe in any case. A restart sends K28.5
for at least two multiframes, then a new ILAS.

The output link's latency, and so its multiframe phase against the LMFC,
stays the same across its own restarts. Across a tx reset, or a restart of
the FIFO reads after a level error, it can change by up to three write
periods (75 ns), a bound that the Granite-XBAR specification derives in
section Transmit FIFO depth.

tx_sync_n low for five tx_clk cycles in a row or more during ILAS or data
restarts the output link. A shorter low pulse is an error report and is
ignored. tx_sync_n low during ILAS therefore either restarts the ILAS or is
ignored, by the same rule.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - SPI write of MAP_A or MAP_B and a hardware remap of that link at one
       boundary
     - the hardware remap wins; STATUS[7] is set
   * - SPI write of a map and a hardware remap of the other link
     - both take effect at the boundary
   * - soft reset against traffic
     - the reset acts after the write's acknowledge; see Resets
   * - transmit fault during a receive failover
     - both take effect at their boundaries; the output link restarts and
       the converter link resynchronizes, independently
   * - tx_sync_n during ILAS
     - restart if low for five cycles or more, else ignored
   * - TX_FAULT write and the repair of a transmit map upset at one
       boundary
     - the written value is loaded, with one restart; IRQ_STATUS[5] is
       set, and IRQ_STATUS[2] too when the value has two or more bits set
   * - SPI write of MAP_A or MAP_B, a parity error of that map and a lane
       failure of the link in one multiframe
     - the written map is loaded at the boundary and IRQ_STATUS[5] is set;
       the failover is judged on the written map at the next boundary, and
       STATUS[7] is not set
   * - IRQ_STATUS bit set and cleared in one cycle
     - the bit stays set
   * - SPI request (eighth rising spi_sclk edge of a read, 16th of a
       write) that reaches the core while the core is in reset
     - acknowledged without access, and a read returns 0x00; no legal
       frame does this (see Resets)
   * - SPI frame while rst_n is low
     - ignored, with no acknowledge, and spi_miso stays low
   * - SYSREF while not armed
     - ignored if within one core_clk cycle of the LMFC phase, else
       IRQ_STATUS[4]
   * - SYSREF while armed (after rst_n, a core reset or a write of
       CONTROL[4])
     - STATUS[3] is set, and the LMFC stays where it is if within one
       core_clk cycle of the edge; else it moves to the edge, both converter
       links resynchronize and the output link restarts (see SYSREF)

SYSREF
------

After rst_n, a core reset and a write of CONTROL[4], SYSREF is armed. The next
rising edge of SYSREF aligns the LMFC to within one core_clk cycle and sets
STATUS[3]. Every SYSREF edge is compared with the LMFC phase, and a
difference of one core_clk cycle or less is ignored, because a SYSREF near a
clock edge can be seen one cycle early or late. An armed edge within that
tolerance therefore leaves the LMFC where it stands, so no link
resynchronizes and no character slot is lost. An armed edge further off
moves the LMFC to the edge, resynchronizes both converter links and
restarts the output link. The output link's restart waits for the next
multiframe start after the realignment. An edge that is not armed and is
further off sets IRQ_STATUS[4] and leaves the LMFC alone.

After an armed edge within the tolerance the LMFC can stand one cycle from
the edge. Where its phase did not come from the same SYSREF before, as after
a reset, and the edge is seen in either of two cycles, a later edge can be
two cycles off and set IRQ_STATUS[4].

Upsets
------

A single register upset, or a transient on one cell, is masked, or it is
reported and repaired within one multiframe. None persists, goes
unreported or stalls a link. This holds for the registers that control the
links and FIFOs, and for the configuration that each clock domain takes in
reset, with the exceptions that the Granite-XBAR specification lists in
section Listed. An upset of a character in a buffer, FIFO entry or
pipeline stage corrupts that character and is found only by the checks
below that cover it.

IRQ_STATUS[5] (upset detected) reports a difference between registers that
hold the same state. It is set for a parity error of a stored character or
an active map, a transmit map that disagrees with its fault mask, restart
flag or request registers that differ, first-entry strobe or multiframe
mark registers that differ and stored multiframe flags of one read that
differ. It is also set when the output link's frame state disagrees with
its multiframe flag or with itself, and when the copies of the
configuration taken in reset differ in the core or in the transmit domain.
IRQ_STATUS[7] (transmit FIFO error) is set for a transmit FIFO level error, a write refused at
full, transmit FIFO counts that differ and stored restart flags of one read
that differ.

After its ILAS, every lane of a released link must show a multiframe start
exactly at each LMFC boundary. Each stored character has a parity bit. A
multiframe start out of place, a receive buffer that runs too full or
empty, or a transmit FIFO outside its level window resynchronizes the link
concerned (or restarts the output link) and sets IRQ_STATUS[5], [6] or [7].
A misplaced multiframe start is found within one multiframe, and until then
the link's logical lanes may carry wrong characters. A transmit FIFO level
error stops the reads, drains the five FIFOs together and starts the reads
again as after reset.

The five transmit FIFOs hold TX_FIFO_DEPTH (15) entries each and move
together. Every write and every read is taken by all five or by none. A
write is refused only when the FIFOs count 15 entries, and the write side
counts a read two core_clk cycles after the read is made, so the FIFOs can
hold 15 entries without an overflow. A refused write is an overflow, which is a level error: it sets
IRQ_STATUS[7] and restarts the output link. No entry is read while tx_clk
stops, so a stall raises the fill by the reads that it skips. Whether a
stall of five or six tx_clk periods in the data phase leaves 15 entries
or refuses a write depends on the phase of tx_clk against core_clk. A stall
of ten character slots (250 ns) or more always overflows.

The transmit FIFOs refuse a read while they are empty, so an underflow
leaves them at their last written entry and none reads past it. Once they
have refilled to half depth, the output link sends K28.5 for two
multiframes and starts its ILAS at the next multiframe boundary.

The five FIFOs' write counts and read counts are compared in every cycle.
Counts that differ set IRQ_STATUS[7], the odd count is loaded from the
others within two clock cycles, and the output link restarts as after a
level error, so every lane resumes on the same entry.

A stored character with a parity error sets IRQ_STATUS[5]. It is passed on
as read, and no link resynchronizes.

The active maps carry a parity bit. A parity error reloads the map at the
next boundary and sets IRQ_STATUS[5]. A transmit map reloads from its
shadow, and a receive map from its copy (see below). Until that boundary
the link's logical lanes may carry characters of another lane.
A reloaded receive map resynchronizes its link, as a map write does, and a
reloaded transmit map restarts the output link. The other links lose no
character.

The transmit map's lane selects, idle flags and ACTIVE_TX_MAP are compared
in every cycle with the decode of the active fault mask, and a difference
counts as a parity error of the mask, so an upset in any register of the
transmit map is repaired at the next boundary. A TX_FAULT write that meets
such a repair at a boundary is loaded, with one restart, and sets
IRQ_STATUS[2] when the written value has two or more bits set.

Each receive map has a copy that takes every new map, a failover's as well
as a write's. A map with a parity error reloads from its copy, so the map
in use before the upset comes back, and a lane that has failed over stays
out of it. A write that is pending at that boundary is loaded from the
shadow instead. An upset of a copy is written over at the next boundary.

While a link's receive map shows a parity error, its lane failures are
held back until the boundary after the reload, so that the failover is
judged on the reloaded map. At the first boundary the map reloads and
IRQ_STATUS[5] is set, but no failover is taken and IRQ_STATUS[2] is not set
for that link. At the next boundary a failing lane that the reloaded map
names moves to the spare as usual, with IRQ_STATUS[0] or [1], or sets
IRQ_STATUS[2] when the spare is not free.

The restart flag that the core writes into the transmit FIFO entries is
kept in two registers. One loads the restart request, and the other the
request's copy, at the first-entry strobe of the LMFC. The flag is written
into the entries, and the write clears the pending request, only in a
cycle in which both registers hold it. Registers that differ, or a flag
without a pending request, can only come from an upset and set
IRQ_STATUS[5]. Such a flag, from a single upset, is never written. With a
request pending, the request stays pending and the output link restarts
once, at the first entry of a multiframe and with a full ILAS. Without
one, no flag is written and the output link does not restart. An upset
that clears either register or a request register in or just before the
write of a multiframe's first entry delays the restart by one multiframe.
For that multiframe the output link sends data under the new transmit map
without an ILAS, and the payload processor may pull tx_sync_n low before
the restart comes. Neither converter link is affected.

The first-entry strobe is kept in three registers, each loaded from the
same LMFC count, and the three mark registers and both restart flag
registers load their majority. A set or clear of any one strobe register,
in any cycle, then moves no multiframe start, writes or withholds no
restart flag, delays no restart and costs no character. Strobe registers
that differ can only come from an upset and set IRQ_STATUS[5].

The five lanes' flags of one read come from one write, so flags that differ
when the entries are read are an upset of a stored entry. That read sets
IRQ_STATUS[7] as a transmit FIFO error and restarts the output link, but
the FIFO reads go on. The restart request itself is kept in two registers.
Registers that differ are an upset of one of them, which sets both, so the
output link restarts at the next first entry of a multiframe, one
multiframe later where the upset fell just before a first entry, and sets
IRQ_STATUS[5], because a lost request
cannot be told from a false one. In the cycle that writes the restart flag
both registers are set, so a difference there is a served request that
lost one copy: both clear as usual, and only IRQ_STATUS[5] is set.

An upset of a pipeline stage or of an entry's character corrupts the
characters of one entry. The multiframe flag of the entries marks the
multiframe start of the output link. The core keeps it in three mark
registers, which it writes into the entries of lanes T0, T1 and T2, and
the output link takes the majority of the three stored flags. Mark
registers that differ, or stored flags of one read that differ, set
IRQ_STATUS[5], and no multiframe start moves. At every multiframe start the
output link's frame count must stand at the last frame of a multiframe.
Otherwise IRQ_STATUS[5] is set and the count is realigned to the flag, so an
upset of the frame count is repaired at the next multiframe start, and
until then only that multiframe's frame numbers and alignment characters
can be wrong. The first multiframe start after reset, and the first after
each restart of the FIFO reads, aligns the count without a report. The
output link's state and multiframe counts are checked against each other in
every tx_clk cycle. A difference sets IRQ_STATUS[5] and restarts the output
link, which sends K28.5 for two multiframes and then a full ILAS. Every
register that loads a majority has its own voter, so a transient in one
voter reaches one register and is reported in the same way.

The configuration that each clock domain takes from the registers in reset
is kept in three registers: the LMFC period from K_CONFIG in the core,
K_CONFIG and TX_DID in the transmit domain, and K_CONFIG, THRESHOLD and
WINDOW in each receive lane. Outside reset each register is rewritten at
every clock edge from the majority of the three, and the domain uses that
majority. A single upset of one register is therefore masked and
repaired at the next edge. In the core and the transmit domain it also sets
IRQ_STATUS[5] when the difference reaches the report before that edge. In
the receive lanes it is not reported.
