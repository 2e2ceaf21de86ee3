Granite-XBAR clocking
=====================

Granite-XBAR has five clock trees: core_clk from dev_clk, rxa_clk, rxb_clk,
tx_clk and spi_clk. tx_clk_fwd is generated on its output port from tx_clk.
Each tree starts at its pad, passes its test clock mux (a buffer stage for
core_clk) and is built by the clock tree synthesis of the flow, with the
structure below given as guidance. The figures are at slow_1p08V_125C unless a corner is named, and
are taken from the kit's Liberty files. Figures marked as estimates hold
until the clock report of the routed design replaces them.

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
arrival.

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
mean. A shallow branch to all capture flops left them 1.0 to 1.2 ns ahead
of it, so only the falling-edge flops stay on it. The rxb_clk branch
starts with six buf_2 delay stages, which bring its flops near the mean;
those of rxa_clk stay within 0.4 ns of theirs without. Hold repair then adds delay cells to the receive inputs
where the later clock needs them, and the window derived below holds with
the branch delay B of the routed layout instead of the 1.0 ns budget. At the
ECO layout of commit e6612ca the receive inputs keep +0.75 ns of hold at
slow and +0.59 ns at fast, and +2.7 ns of setup at slow.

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

tx_clk enters at the south end of the east edge. After its test clock mux,
its tree is balanced over all output registers of the five lanes and of
u_tx_fwd, on a shallow branch beside the east pads, and reaches the read
sides of the transmit FIFOs and the lane logic through a deeper one. The
insertion limit is 3.5 ns.

tx_clk_fwd leaves through the same DDR output register, mux and pad type
(IOPadOut16mA) as the data, with constant inputs. The lag of the data behind
tx_clk_fwd comes from a matched delay chain between each data mux and its
pad. The mux selects on the level of tx_clk, so each tx_clk edge moves data
and tx_clk_fwd alike. The generated clock must be traced through the mux
select only (create_generated_clock -combinational). Otherwise STA also
follows the clock to output arc of the constant registers ahead of the mux,
which is no path of the clock, and reports a hold slack about 0.8 ns worse.

Transmit interface window
~~~~~~~~~~~~~~~~~~~~~~~~~

The board needs data 4.5 ns before and 1.0 ns after each edge of tx_clk_fwd
at the pins, with 10 pF on each pin. Let L be the lag of a data pin behind
tx_clk_fwd. With 0.25 ns of setup and 0.05 ns of hold uncertainty, the nibble
launched by one edge is captured by the next edge, so L must stay between
1.05 ns and the half period less 4.75 ns. tx_clk and tx_clk_fwd share the
tree, register and mux, but signoff gives no common-path credit where a clock
is the data, so 5% OCV applies to the whole of both paths.

.. list-table::
   :header-rows: 1

   * - element
     - slow (ns)
     - fast (ns)
   * - IOPadOut16mA at 10 pF, rising
     - 4.27
     - 1.84
   * - IOPadOut16mA at 10 pF, falling
     - 4.05
     - 1.50
   * - tx_clk pad, falling less rising, board edge 0.12 to 0.6 ns
     - 0.55 to 0.73
     - 0.25 to 0.49
   * - delay cell (sg13g2_dlygate4sd3_1) in the chain
     - 0.62 to 0.66
     - 0.29 to 0.31
   * - tree to the output registers and mux, shallow branch, estimate
     - 1.05
     - 0.47

Three effects narrow the window. The output pad rises slower than it falls,
by 0.22 ns at slow and 0.34 ns at fast, so a falling data bit against the
rising tx_clk_fwd lags less. The 5% OCV on both paths, pads included, takes
about 0.4 ns at slow and 0.2 ns at fast. The tx_clk input pad falls later than
it rises, so the half period from a falling to the next rising edge of
tx_clk_fwd is 0.55 to 0.73 ns shorter than 10 ns.

The binding checks are therefore hold at fast on a falling data bit against
the rising tx_clk_fwd, and setup at slow on a bit launched by the falling
edge:

.. list-table::
   :header-rows: 1

   * - chain
     - lag at slow, short half (ns)
     - limit at slow, board edge 0.12 / 0.6 ns
     - lag at fast, least (ns)
     - limit at fast
   * - 5 x sg13g2_dlygate4sd3_1
     - 4.03
     - 4.70 / 4.52
     - 0.77
     - 1.05
   * - 6 x sg13g2_dlygate4sd3_1
     - 4.68
     - 4.70 / 4.52
     - 1.01
     - 1.05
   * - 6 x sg13g2_dlygate4sd3_1, 1 x sg13g2_dlygate4sd1_1
     - 4.92
     - 4.70 / 4.52
     - 1.09
     - 1.05

A delay chain scales by about 0.43 from slow to fast, so a chain long enough
for hold at fast is too long for setup at slow. The chain that just meets
hold at fast misses setup at slow by about 0.1 ns with 0.12 ns board edges on
tx_clk and by about 0.3 ns with 0.6 ns edges. STA of the output path alone,
without wires, confirms this. Six delay cells leave -0.19 ns of hold slack at
fast and -0.08 ns of setup slack at slow (0.6 ns edges), and seven leave
+0.05 ns and -0.67 ns. A deeper tx tree widens
it, by 0.1 ns for each extra nanosecond of insertion. STA at the pins sizes
the chain, and the interface stays an open item until both checks pass.

Each bit's output registers, DDR mux, delay chain and test mux stand in one
row beside its pad, as those of tx_clk_fwd do. In the first routed layout
they were placed with the lane logic, up to 880 um from the pads, and the
test muxes of far bits drove 0.14 pF with a 0.9 ns edge into their pads
against 0.05 pF for tx_clk_fwd, which cost 0.9 ns of setup at slow. With
five delay cells the ECO layout of commit e6612ca meets setup at slow with
+0.11 ns and misses hold at fast by 0.49 ns on 20 of 24 endpoints, close
to the estimate above.

SPI clock
---------

spi_sclk enters on the north edge and clocks only spi_slave. spi_sclk runs
only inside a frame, so the SPI frame logic is reset asynchronously while
spi_cs_n is high and released as spi_cs_n falls, when spi_sclk is low.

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
inputs and the transmit chains are part of the function, not hold repair.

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
budget to the scan shift paths. The project's hold-buffer report measures the
real figure.
