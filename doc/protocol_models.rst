Granite-XBAR protocol models
============================

The ordering and replay rules of the link layer are checked in three Murphi
models before the RTL is written. Two of them cover the messages of the link
protocol: one converter link against the core, and the output link against
the payload processor. The third follows the core pipeline cycle by cycle
while remap_ctrl and the SPI write the maps that it reads. The models are
built with rumur, compiled with ``-O2 -mcx16`` and run by ``make model``,
which fails when any model reports an error, does not finish within five
minutes, or leaves no verdict.

.. list-table::
   :header-rows: 1

   * - model
     - covers
     - size checked
     - states
     - run time
   * - link_protocol.m
     - SYNC~, CGS, ILAS, release, remap and SPI map write of one converter
       link
     - 3 lanes (2 and a spare), 2 logical lanes, 2 lane failures, 1 map
       write of any valid map
     - 342,546
     - 12 s
   * - output_link.m
     - CGS, ILAS, transmit restart, TX_FAULT and tx_sync_n of the output
       link
     - 2 TX_FAULT writes, 2 resynchronization requests
     - 706
     - below 1 s
   * - map_pipeline.m
     - release register to transmit FIFO write, active and shadow maps,
       remap, transmit map, restart flag, release per link
     - 2 links of 3 lanes, 4 logical lanes, 5 transmit lanes, 1 map write,
       1 lane failure, 1 TX_FAULT write
     - 2,701,307
     - 60 to 90 s

Run times are with four verifier threads on a shared machine.

Checks
------

Every model checks the four properties below. A message that a receiver's
phase does not expect is an error, except that a receiver without code-group
sync discards everything but K28.5.

.. list-table::
   :header-rows: 1

   * - property
     - link_protocol.m and output_link.m
     - map_pipeline.m
   * - ownership
     - the two logical lanes of a link have distinct receive lanes
     - distinct receive lanes per link, and each logical lane leaves on one
       transmit lane at most
   * - data
     - a released link reads the ILAS that its converter sent last
     - every FIFO entry carries the receive map, transmit map and release of
       its own multiframe
   * - order
     - SYNC~ is high only after code-group sync; an ILAS start reaches only
       a receiver whose SYNC~ is high; data follows its own ILAS
     - the restart flag is on exactly the first entry of a new transmit map
   * - deadlock
     - no stuck state, and from every state the link can reach its data
       phase
     - no stuck state, and from every state both links can be released

Converter link model
--------------------

The converter sends phase changes (a K28.5 run, the ILAS start /R/, the first
data character) on its three lanes, each through its own two-entry channel.
Each receive lane follows the receiver of rx_cgs. The core sees each lane's
phase through a synchronizer, as a level that can miss a short phase.
remap_ctrl, the shadow map and SYNC~ act at the LMFC boundary, and a lane
found back in CGS while its link runs drops SYNC~ at once.

The model does not bound delays by cycles. It bounds them by the multiframe,
which is at least 51 core_clk cycles:

* a character reaches its lane, and a lane status reaches the core, before
  the boundary after the one that followed it;
* the converter answers SYNC~ low, and its K28.5 reaches every lane, within
  the multiframe in which SYNC~ fell;
* the converter sees SYNC~ high before the next boundary.

The second bound is an assumption on the converter. Without it the model
releases a link on an ILAS that the converter abandoned (see Findings).

Left out: the second converter link, which shares only the LMFC boundary with
the first. With both links the check passed 18 million states without
finishing in five minutes.
LINK_ENABLE, domain resets and SYSREF realignment. The monitor counts, whose
outcome is modelled as a failure event. ILAS contents and their check. The
ILAS is two multiframes long instead of four, which changes no order.

Output link model
-----------------

tx_link_ctrl sends all five lanes in the same character, so one lane stands
for all of them. The payload processor is an ordinary JESD204B receiver that
may hold tx_sync_n low for as long as it likes and may request a
resynchronization during ILAS or data. A TX_FAULT write becomes a restart
flag at the next boundary, and the flag reaches the transmit link through
the FIFO. Only a tx_sync_n low of five cycles or more is modelled, because
shorter error reports are filtered before the link state machine.

Pipeline model
--------------

The model steps core_clk. A character slot is three cycles, and the slot
register of each stage (C0 to C4) holds the read enable of each link, the
receive lane chosen for each logical lane, the logical lane on each transmit
lane, the multiframe start and the restart flag. The transmit FIFO write
compares each entry with a reference that records, at each boundary, the
maps and releases that the interface manual gives for the multiframe that
starts. Lane failures, SPI writes and a link becoming ready arrive between
any two clock edges.

The multiframe is nine cycles (three slots) instead of 51 to 96. The pipeline
from the release register to the FIFO write spans six cycles, so every
overlap of two multiframes in the pipeline is still reached. Left out:
character values (the routing is checked instead), the packing of two
characters per word, the filler during the ILAS multiframes after a release,
map parity, the transmit FIFO itself and the tx domain.

Findings
--------

Each finding below was a counterexample of the named model. The rule that
removed it is one the RTL must keep, and each is covered by a directed
testbench case.

.. list-table::
   :header-rows: 1

   * - model
     - counterexample
     - rule for the RTL
   * - link_protocol.m
     - A lane fails, is moved to the spare, and then the spare fails. The
       failed lane stays in the map, so at every boundary remap_ctrl finds
       a failed lane, drops SYNC~ again, and the link is never released.
     - remap_ctrl acts once on each new failure of a lane, on the rising
       edge of its synchronized fail indication. A failed lane that stays in
       the map because no spare is free causes one resynchronization only.
   * - link_protocol.m
     - remap_ctrl drops SYNC~ at the boundary where the converter starts
       its ILAS. If the converter's K28.5 reaches a lane only after SYNC~
       has risen again, the core sees the aborted ILAS start and releases
       the link on it.
     - SYNC~ stays low for a whole multiframe counted from the drop: a drop
       at a boundary allows a rise at the next boundary, a drop inside a
       multiframe at the one after. The converter must answer SYNC~ within
       that multiframe.
   * - map_pipeline.m
     - The release register loads one cycle ahead of the boundary, but the
       release and the remap are decided at the boundary. The first
       multiframe after a release is read as filler, and after a resync the
       first slots are still read as data.
     - Release, remap, shadow copy and transmit map change for a multiframe
       are decided together in cycle C-1, the cycle in which the release
       register loads.
   * - map_pipeline.m
     - Crossbar stage 1 reads the active map, which changes at C-1. The last
       slot of the old multiframe is still at C2, so it is routed from the
       spare lane.
     - Each crossbar stage takes the new map when the first slot of the
       multiframe passes it: stage 1 in C3, stage 2 in C4. The multiframe
       start travels with the slot.
   * - map_pipeline.m
     - The restart flag is set at the boundary and written with the next
       FIFO entry, which belongs to the old multiframe. The output link
       restarts one slot early, under the old transmit map.
     - The restart flag is attached to the first slot of the multiframe in
       C0 and travels with it, so the FIFO entry with bit 10 set is the first
       entry of the new transmit map.

Decided rules
-------------

The interface manual leaves the following open. The models use these rules,
and the RTL must keep them.

* The spare of a link is always its lane 2 (A2 or B2). If a software map
  names it, no spare is free, even when another lane is unused.
* When both logical lanes of a link lose their source at one boundary, the
  lower logical lane is moved. The other failure is acted on at the next
  boundary.
* A software map that names a failed lane clears that lane's failed mark.
* An SPI map write that reaches the shadow no later than the clock edge at
  which the boundary decision is registered is taken at that boundary. A
  later write waits for the next boundary.
* SYNC~ rises only when every lane of the active map reports CGS done and is
  waiting for its ILAS. A lane still reported in its ILAS or data phase does
  not count.

Seeded faults
-------------

Each model was run once with one rule changed, and the check failed.

.. list-table::
   :header-rows: 1

   * - model
     - rule changed
     - result
   * - link_protocol.m
     - remap_ctrl acts on the failed level instead of a new failure
     - liveness "the converter link reaches data" violated
   * - link_protocol.m
     - the converter answers SYNC~ low without the one-multiframe bound
     - invariant "release reads the current ILAS" failed
   * - output_link.m
     - the transmit link starts its ILAS without waiting for tx_sync_n high
     - invariant "ILAS only towards a synchronized receiver" failed
   * - map_pipeline.m
     - crossbar stage 2 takes the active transmit map in every slot
     - assertion "transmit lane carries the wrong logical lane" failed
