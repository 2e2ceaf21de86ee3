Granite-XBAR clocking
=====================

Granite-XBAR has five clock trees: core_clk from dev_clk, rxa_clk, rxb_clk,
tx_clk and spi_clk. tx_clk_fwd is generated on its output port from tx_clk.
Each tree starts at its pad, passes its test clock mux (a buffer stage for
core_clk) and is built by the clock tree synthesis of the flow, with the
structure below given as guidance. The figures are at slow_1p08V_125C
unless a corner is named, and are taken from the kit's Liberty files.
Figures marked as estimates were set before layout. The clock report of the
routed layout, per domain, is given in Granite-XBAR integration notes,
section Clocks.

Core clock tree
---------------

The core clock enters at dev_clk, the first pad of the north edge, about
530 um from the core's west edge. Its root buffer (u_clk_core) stands beside
the pad. A trunk on Metal4 and Metal5, with double width and spacing, runs
about 1.6 mm to a hub at the core centre, which feeds four branches:

- west, to the read ports and capture flops in the channels of stack A
- south, to the read ports and capture flops in the channels of stack B
- east, to the write sides of the transmit FIFOs in the east band
- north, to reg_file, lmfc_ctrl and the core side of the SPI crossing

Each SRAM's B_CLK is taken from its branch one level ahead of the leaf level,
so that it arrives earlier than the flops of its channel by the SRAM's
internal clock delay. Skew is counted with that delay added to each B_CLK
arrival. The spare flops have their clock pins tied and are sinks of no
tree.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The specification's limits are an insertion delay of at most 3.5 ns from the
dev_clk pad to every flop and SRAM clock pin, and a skew of 0.6 ns, counting
each SRAM's internal clock delay. The planned insertion is 3.0 ns.

.. list-table::
   :header-rows: 1

   * - segment
     - planned delay (ns)
   * - dev_clk pad, IOPadIn rising edge
     - 0.13
   * - root buffer u_clk_core
     - 0.20
   * - trunk, pad to the centre hub, about 1.6 mm
     - 1.00
   * - branch, hub to the farthest channel or band, up to 2.1 mm
     - 1.20
   * - leaf level, clock gates included
     - 0.47
   * - total, estimate
     - 3.00

The trunk and branches are estimates until placement. The core uses only the
rising edge of dev_clk, so the pad's slow falling edge (0.68 to 0.86 ns)
does not enter the core insertion.

.. list-table::
   :header-rows: 1

   * - skew contribution
     - slow (ns)
     - fast (ns)
   * - flop to flop within the core tree
     - 0.30
     - 0.17
   * - error of each SRAM's early tap against its channel's flops
     - 0.15
     - 0.08
   * - tracking of the tap between corners
     - 0
     - 0.14
   * - reserve
     - 0.15
     - 0.21
   * - total
     - 0.60
     - 0.60

The tap is set at the slow corner. Tree buffers and wires scale by about
0.55 from the slow to the fast corner (sg13g2_buf_8 goes from 0.18 to
0.10 ns), but the SRAM's internal delay goes from 0.79 to 0.29 ns. A tap that
is 0.79 ns early at slow is therefore about 0.43 ns early at fast, which gives
the 0.14 ns of tracking error.

SRAM internal clock delay
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM's address window has a negative setup and a large hold, so the
macro latches its address well after the clock pin. The delay is taken as
the midpoint of the address setup and hold window at the Liberty's smallest
slews (0.008 ns at slow, 0.004 ns at fast), that is (hold - setup) / 2.

.. list-table::
   :header-rows: 1

   * - corner
     - B_ADDR setup (ns)
     - B_ADDR hold (ns)
     - internal delay (ns)
     - A_DIN setup (ns)
     - A_DIN hold (ns)
   * - slow_1p08V_125C
     - -0.737
     - 0.849
     - 0.79
     - -0.918
     - 1.034
   * - typ_1p20V_25C
     - -0.417
     - 0.525
     - 0.47
     - -0.515
     - 0.625
   * - fast_1p32V_m55C
     - -0.237
     - 0.341
     - 0.29
     - -0.290
     - 0.396

The A port has the same address figures as the B port. The enables (B_MEN,
B_REN, A_WEN) have positive setups of up to 0.46 ns and windows centred near
the clock pin, and the early clock costs them setup, which the port register
beside the pins can spare. B_DOUT is valid 6.56 ns after B_CLK at slow and
2.39 ns at fast.

Note that the midpoint grows with the clock pin's slew. At slow it is
0.89 ns at a B_CLK slew of 0.107 ns and 0.96 ns at 0.192 ns. The 0.79 ns
figure is therefore the least internal delay, and the hold at the address and
data pins is checked by STA at the actual slews, not from this figure. The
SRAM's fast Liberty is characterized at -55 C and is used for the
fast_1p32V_m40C corner.

Receive clocks
--------------

rxa_clk enters in the middle of the west edge and rxb_clk in the middle of the
south edge. After its test clock mux, each forwarded clock feeds two
branches. A shallow branch reaches the clock inverters of the falling-edge
capture flops of its three lanes, which stand beside their pads. The
balanced tree reaches the rising-edge capture flops, the rest of the lanes
in the channels and the SRAMs' A_CLK, which is taken early by the SRAM's
internal delay as on the core side, because A_DIN needs 1.03 ns of hold at
slow. The insertion limit of 3.5 ns applies to both branches.

Sign-off counts port budgets from the mean clock arrival of a domain and
holds every register on a port path to within 0.6 ns (3% of 20 ns) of that
mean. A shallow branch to all capture flops would leave them 1.0 to 1.2 ns
ahead of it, so only the falling-edge flops stay on it. The rxb_clk branch
starts with six buf_2 delay stages, which bring its flops near the mean.
Those of rxa_clk stay within 0.53 ns of theirs at slow without such stages.
Hold repair then adds delay cells to the receive inputs where the later
clock needs them, and the window derived below holds with the branch delay
B of the routed layout instead of the 1.0 ns budget. The slack at the
receive pins is given in Granite-XBAR integration notes, section Slack at
the pins.

Receive interface window
~~~~~~~~~~~~~~~~~~~~~~~~

Receive data changes between 1.0 ns and 4.5 ns after each edge of its
forwarded clock at the pins, and is captured on the next edge, 10 ns later.
Data and clock pass the same pad type, IOPadIn, which rises in 0.13 ns at slow
but falls in 0.68 to 0.86 ns (board edges of 0.12 to 0.6 ns, 10% to 90%).
The falling-edge capture therefore sees its clock late. Each data input
passes one delay_cell (sg13g2_dlygate4sd3_1) ahead of both capture flops.

.. list-table::
   :header-rows: 1

   * - element
     - slow (ns)
     - fast (ns)
   * - IOPadIn, rising
     - 0.13
     - 0.05
   * - IOPadIn, falling, board edge 0.12 to 0.6 ns
     - 0.68 to 0.86
     - 0.30 to 0.54
   * - delay cell into two capture flops, rising
     - 0.67
     - 0.29
   * - delay cell into two capture flops, falling
     - 0.75
     - 0.31
   * - capture flop (sg13g2_sdfrbpq_1) hold
     - -0.25
     - -0.11
   * - capture flop setup
     - 0.34
     - 0.14

Let B be the delay from the clock pad's output to the clock pin of an
inverted-clock capture flop, test mux, buffers and inverter included. The
worst hold is a rising data bit against the falling clock, with 5% OCV
(data early, clock late) and 0.05 ns of hold uncertainty:

   slack = 1.0 + 0.95 x (0.13 + 0.67) - 1.05 x (0.86 + B) + 0.25 - 0.05
   = 1.06 - 1.05 x B at slow,

   slack = 1.0 + 0.95 x (0.05 + 0.29) - 1.05 x (0.54 + B) + 0.11 - 0.05
   = 0.82 - 1.05 x B at fast.

Hold is met with B of at most 1.0 ns at slow and 0.78 ns at fast. This is the
budget of the shallow branch. STA of the capture path alone, without wires,
agrees, with a hold slack of 0.07 ns at slow for a branch of 0.88 ns. Without the delay cell the slow slack would be
0.42 - 1.05 x B, about -0.6 ns for a branch of 1.0 ns.

The worst setup is a falling data bit against the rising clock of a
rising-edge flop:

   slack = 5.5 + 0.95 x (0.13 + B) - 1.05 x (0.86 + 0.75) - 0.34 - 0.25
   = 3.35 + 0.95 x B at slow,

which keeps more than 3.5 ns for any branch of 0.2 ns or more.

The derivation assumes board edges of at most 0.6 ns at the pads. A slower
edge delays the falling clock further (1.07 ns at a 1.0 ns edge), and the
branch budget shrinks by the same amount.

Transmit clock
--------------

tx_clk enters at the south end of the east edge. The pad drives a
duty-cycle restorer (u_tx_clk_duty) and then the test clock mux u_clk_tx,
both placed beside the pad. After the mux, a shallow branch beside the east
pads reaches the output registers of the five lanes and of u_tx_fwd, and a
deeper tree reaches the read sides of the transmit FIFOs and the lane
logic. The insertion limit is 3.5 ns.

The restorer is an sg13g2_nand4_1 followed by an sg13g2_nor4_2, each with
its other inputs tied off, so that each gate switches as its Liberty arcs
are characterized. Its series pull-down and pull-up make it rise later than
it falls, by about 0.2 ns at slow and 0.1 ns at fast. The tx_clk pad
falls 0.68 to 1.00 ns after its pin at slow but rises in about 0.11 ns, so
the restorer takes back part of the high time that the pad adds.

Each transmit pin is the exclusive OR of two registers: rise_state, on the
rising edge, and fall_state, on the falling edge through a clock inverter.
rise_state takes the rising nibble xor fall_state, and fall_state takes the
falling nibble (held from the rising edge) xor rise_state. The two
registers change half a period apart, so the xor never sees both inputs
change together. tx_clk_fwd has the same registers, xor (sg13g2_xor2_1),
test mux and pad type (IOPadOut16mA), with the constant nibbles 1 and 0. It
is generated with -edges {1 2 3} from tx_clk, so that its rising edge is
traced through rise_state and its falling edge through fall_state. Because
the pins change through register clock-to-output arcs, the data and
tx_clk_fwd share the tree up to the last common buffer, and STA gives
common-path credit for it, which removes the spread of the tx_clk pad's
delay between the board edges of 0.12 and 0.6 ns.

Transmit interface window
~~~~~~~~~~~~~~~~~~~~~~~~~

The board needs data 4.5 ns before and 1.0 ns after each edge of tx_clk_fwd
at the pins, with 10 pF on each pin. Let L be the lag of a data pin behind
the tx_clk_fwd edge of the same launch. With 0.25 ns of setup and 0.05 ns
of hold uncertainty, the nibble launched by one edge is captured by the
next edge, so L must stay between 1.05 ns and the half period less 4.75 ns.
The binding checks are setup at slow, where L is longest and the half
period shortest, and hold at fast, where L is shortest.

The lag comes from two chains of sg13g2_dlygate4sd3_1 cells. A common chain
of six cells lies between each xor and its test mux. An extra lag of one
sd3 and one sg13g2_dlygate4sd2_1 cell lies between rise_state and the xor,
because the hold of the rising-edge nibble meets the output pad's slower
rise: a data bit that falls (1.43 ns at fast, 10 pF) is checked against a
rising tx_clk_fwd (1.84 ns).

The table gives each term of the four binding checks on the routed layout
of commit 942dfcf, made before release 1.0, from STA with the flow's
extraction. Delays are for the worst path of each check on that layout
(tx_data[11] at slow, tx_data[12] and tx_data[19] at fast). Shared terms
are in the tree of both paths, with the late and early delay of each edge
that the check uses. The reports of make tx-window give each pin's slack
and credit but not the terms, so the table is not drawn for layout L17,
whose slack at the pins is given below.

.. list-table::
   :header-rows: 1

   * - term (ns), data path against tx_clk_fwd path
     - setup slow, rising launch
     - setup slow, falling launch
     - hold fast, rising launch
     - hold fast, falling launch
   * - edges: launch, then capture
     - 0, then 10.0 (falling)
     - 10.0, then 20.0 (rising)
     - 0, then 0
     - 10.0, then 10.0
   * - tx_clk pad, shared
     - 0.12 against 0.63
     - 1.00 against 0.11
     - 0.05 against 0.05
     - 0.30 against 0.68
   * - restorer, mux and first branch buffer, shared
     - 1.39 against 1.00
     - 1.11 against 1.24
     - 0.51 against 0.59
     - 0.41 against 0.45
   * - leaf buffer, clock inverter, register and xor
     - 0.78 against 0.73
     - 1.14 against 0.70
     - 0.28 against 0.34
     - 0.35 against 0.36
   * - extra lag of the rising nibble
     - 1.00
     - none
     - 0.36
     - none
   * - common chain, six sd3 cells
     - 3.56
     - 3.56
     - 1.43
     - 1.43
   * - test mux and output pad at 10 pF
     - 5.22 against 4.40
     - 5.22 against 4.68
     - 1.67 against 2.23
     - 1.67 against 1.87
   * - uncertainty
     - 0.25
     - 0.25
     - 0.05
     - 0.05
   * - common-path credit
     - 0.15
     - 0.17
     - 0.07
     - 0.43
   * - slack
     - +0.10
     - +0.14
     - +0.09
     - +0.17

The early and late delays of a shared cell differ by the 5% OCV and by the
board edge (0.12 or 0.6 ns) that each side of a check takes. The tx_clk pad
rises in about 0.1 ns whatever the edge but falls 0.68 to 1.00 ns after its
pin at slow and 0.29 to 0.66 ns at fast. The output pad rises more slowly
than it falls at 10 pF, which is why the data pad's late rising delay
stands against the tx_clk_fwd pad's early falling delay in the first
column, and the reverse in the third.

Sign-off's own slack at the pins, on its own extraction, is given in
Granite-XBAR integration notes, section Slack at the pins.

Three things set the window. First, the common-path credit that sign-off
gives where the launch and capture edges differ is the smaller of the two
edges' spreads at the shared pin, so the spread of the pad's falling delay
between the board edges (0.32 ns at slow) is credited in full only on hold,
where both paths use the same edge. Second, 5% OCV on the two output pads
costs about 0.45 ns at slow. Third, every delay in the lag shrinks by about
0.4 from slow to fast, so one sd3 cell moves 0.59 ns of setup at slow
against 0.24 ns of hold at fast. The sum of the two slow setup slacks does
not depend on the restorer, which only moves slack between them, so the
restorer is sized to balance them and the chains to balance slow setup
against fast hold.

The setup slack at slow includes credit across opposite edges, which
assumes that the rise and fall delays of a shared cell vary together
(Granite-XBAR design review, finding T2). A timer that grants common-path
credit only where both paths pass the shared cell on the same transition
gives none to either setup check at slow, since data and tx_clk_fwd leave
the shared tree on opposite edges there, and keeps the full credit on hold.
make tx-window reports every transmit pin at slow and fast under both
readings, one corner a session. Each corner reads the ECO stage's
extraction with its capacitance scaled as sign-off scales it, by 1.12 at
slow (6_eco_slow.spef) and 0.88 at fast (6_eco_fast.spef), and a missing
copy fails the run. make tx-window-signoff gives the same report on
sign-off's own extraction of each corner.

On L17 (make tx-window in run R68) the worst setup at slow is +0.018 ns
with sign-off's credit and -0.127 ns with same-transition credit, both on
tx_data[13] launched on the rising edge, which loses its 0.145 ns of
credit. Under the second reading nine of the twenty pins miss, the
odd-numbered ones from tx_data[3] to tx_data[19], while tx_data[1] keeps
+0.001 ns. Hold at fast is +0.087 ns on tx_data[12] under both readings.
Setup at fast is +2.795 ns with sign-off's credit and +2.739 ns with
same-transition credit, on tx_data[13]. The figures of make
tx-window-signoff on L17 are given in the README. T2 stays open while the
second reading misses.

Each bit's registers, extra lag, xor, common chain and test mux stand in one
row at the height of its pad, the test mux next to the core's edge, as those
of tx_clk_fwd do.

The cleared rise_state reaches the xor only after its extra lag, so if both
registers of a bit cleared at once as the transmit domain enters reset, a
data pin that was low would pulse high. Each register of a bit therefore
takes the reset from a delay cell of its own rather than from the reset
tree, and fall_state takes it through a lag like the extra lag, one trim
grade shorter because its cells drive a reset pin and fall_state clears
more slowly. The two xor inputs then fall nearly together. What remains is
held under a limit at the xor: the narrowest pulse at the pad's input that
carries its output over mid-rail into 10 pF, 1.00 ns from the fast
corner's Liberty (1.009 ns at the fastest input edge), less the change that
the chain from the xor to the pad makes to a pulse (Granite-XBAR
specification, section Transmit reset pulse). make tx-reset-pulse times the
assertion of the reset to both xor inputs of every transmit pin at slow and
at fast, the shared delay counted once, the late side with the late derate
and the early side with the early one, each corner on the same scaled
extraction as make tx-window. make tx-reset-pulse-case must fail on the
stage without the matched reset lag and on a reset source that the layout
lacks.

On L17 every pin meets the limit at both corners, which closes finding T3
of Granite-XBAR design review. Granite-XBAR specification, section
Transmit reset pulse, gives the figures.

SPI clock
---------

spi_sclk enters on the north edge and clocks only spi_slave. spi_sclk runs
only inside a frame, so the SPI frame logic is reset asynchronously while
spi_cs_n is high and released as spi_cs_n falls, when spi_sclk is low.

Crossings
---------

Every crossing between core_clk and rxa_clk, rxb_clk, tx_clk or spi_clk is
a two-flop synchronizer (sync_bit), a Gray count, or data qualified by one
of them, as Granite-XBAR specification, section Crossings, lists. The
constraints bound each crossing path at just under one core_clk period
instead of timing it against its clocks.

The five transmit FIFOs cross as one. u_tx_fifo_ctrl keeps one Gray
register of the write count (write_gray, the code of the majority's next
count), which crosses to tx_clk through one synchronizer per bit, and one
Gray register of the read count (read_gray), which crosses back to
core_clk. The write side's full decision and the read side's level, start,
drain and refill decisions each use that one synchronized view, and the
five FIFOs accept writes, and reads, together. No decision therefore needs
five synchronizers to agree in one cycle. A difference between the five
write counts, and a write refused at full, each reach the tx side as a
level error through a toggle that moves again only once the tx side has
acknowledged it (Granite-XBAR specification, section Transmit FIFOs).

Test clocks
-----------

In shift and capture, test_mode = 1 selects dev_clk in the test clock muxes
u_clk_rxa, u_clk_rxb, u_clk_tx and u_clk_spi, so every flop runs on dev_clk at
25 MHz through its own domain's tree. The trees are balanced within a
domain only, so a scan chain that passes from one domain to another does so
through a lockup latch (sg13g2_dllrq_1). In func, test_mode = 0 and
scan_en = 0 by case analysis.

Hold closure
------------

Hold is closed by clock structure first. The early SRAM clocks cover the
address hold (0.85 ns at slow) and the A_DIN hold (1.03 ns at slow), and the
receive delay cells cover the input hold. The delay cells of the receive
inputs and the transmit lags are part of the function, not hold repair.

The specification's limit for hold buffers is 8% of the standard-cell area,
about 64,000 um2 at the estimated 0.8 mm2. The expected users are:

- the SRAM pins at fast, where the address needs 0.34 ns and A_DIN 0.40 ns
  against a tap of 0.29 ns, about 330 pins
- the receive inputs, where the delayed falling-edge branch needs more
  input delay than the delay cell gives
- scan shift paths between flops whose clocks differ by more than a clock to
  output delay

Even at two delay cells of 16 um2 on each SRAM pin and receive bit, these
take about 12,000 um2, under 2% of the cell area, and leave most of the
budget to the scan shift paths. The share on the routed layout is given in
Granite-XBAR integration notes, section Clocks.
