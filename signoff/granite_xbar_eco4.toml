include = "signoff/granite_xbar.limits.toml"
design = "build/eco4/src/design.json"
patience = 3

[files]
synth = "build/eco4/synth/granite_xbar.v"
def = "build/eco4/eco4.def"
gds = "build/eco4/eco4.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["build/eco4/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco4/src/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco4/src/constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the kit's views, with the pad ring's added
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
  "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
  "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl",
]

# control outputs
# SYNC~ and irq are sampled at an unknown phase, so the constraints bound
# them by a maximum delay and give them no output budget. Every slow output
# drives the 10 pF board load; spi_miso keeps the SPI budget of the limits.
[[timing.port]]
name = "rxa_sync_n"
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = "rxb_sync_n"
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = "irq"
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = "spi_miso"
modes = ["func"]
load_ff = 10000

# tester interface
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 500

[[timing.macro_pin]]
name = ["u_pad_tx_data_*/pad", "u_pad_tx_clk_fwd*/pad"]
reason = "the 10 pF board load on the transmit pads lies above their Liberty capacitance limit but inside their delay tables"

[[timing.macro_pin]]
name = ["u_pad_rxa_sync_n*/pad", "u_pad_rxb_sync_n*/pad", "u_pad_irq*/pad", "u_pad_spi_miso*/pad"]
reason = "the 10 pF board load on the 16 mA pads of the slow outputs lies above their Liberty capacitance limit (2.1 pF at slow, 4.2 pF at typical, 6.5 pF at fast) and gives an edge slower than the library's default transition limit of 1.2 ns (3.75 ns at slow, 1.73 ns at fast), but lies inside their delay tables, which reach 15 pF"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset from its pad, asserted asynchronously and released through the reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers pass rst_n straight through, and the tester drives it on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["sysref"]
reason = "SYSREF from its pad into the two-flop synchronizer of lmfc_ctrl"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo_*.overflow_seen"]
reason = "the read side's acknowledge of a transmit FIFO overflow report, back to the write side through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["tx_sync_n"]
reason = "SYNC~ of the output link from its pad into a two-flop synchronizer on tx_clk"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reg_file.core_soft_reset", "u_core.u_reg_file.rxa_soft_reset", "u_core.u_reg_file.rxb_soft_reset", "u_core.u_reg_file.tx_soft_reset"]
reason = "soft reset pulses from reg_file, combined with rst_n ahead of the reset synchronizer of each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_*.u_write.write_pointer_gray", "u_rx_*.u_write.ilas_started", "u_rx_*.u_monitor.lane_failed", "u_rx_*.u_monitor.count_ack"]
reason = "Gray write pointer, level flags and count acknowledge toggle, each from a receive lane register into a core_clk synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_*.u_cgs.cgs_done", "u_tx_fifo_*.overflow_toggle"]
reason = "code group sync level of each receive lane into its read port's synchronizer, and the overflow toggle of each transmit FIFO's write side into a tx_clk synchronizer on its read side"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_remap.g_link[*].link_restart", "u_core.g_count[*].request"]
reason = "link restart level and count request toggle from the core into receive lane synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo_*.write_gray", "u_tx_fifo_*.read_gray"]
reason = "transmit FIFO pointers in Gray code, two flops each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_link.data_phase", "u_tx_link.fifo_error", "u_core.u_reg_file.link_enable[2]"]
reason = "output link state and FIFO error to the core, and the output link enable to tx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi.request", "u_core.u_reg_file.spi_ack"]
reason = "request and acknowledge toggles of the register access handshake"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo_*.g_entry[*].value"]
reason = "FIFO entries are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_rx_*.u_write.ilas_start_address"]
reason = "the ILAS start address is held while the synchronized ILAS flag is set"

[[crossing]]
scheme = "qualified"
from = ["u_rx_*.u_monitor.disp_count", "u_rx_*.u_monitor.nit_count"]
reason = "monitor counts are held and taken after the synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_spi.address", "u_spi.write", "u_spi.write_data"]
reason = "the SPI transfer is held and taken after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.spi_read_data"]
reason = "read data is held and taken after the synchronized acknowledge toggle"

[[crossing]]
scheme = "static"
from = ["u_core.u_reg_file.k_minus_1", "u_core.u_reg_file.threshold", "u_core.u_reg_file.window", "u_core.u_reg_file.tx_did"]
reason = "configuration that the receive and transmit domains load only while they are held in reset"

[[crossing]]
scheme = "other"
from = ["u_rst_core_hard.second"]
reason = "the core hard reset clears the SPI handshake registers asynchronously and is released while spi_sclk is idle, since no frame runs during a chip reset"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan_en buffer tree are added in the layout. The chains start on the receive pads of rxa_data[0], rxa_data[4], rxb_data[0] and rxb_data[4] and end on the test mux inputs of tx_data[0], tx_data[4], tx_data[8] and tx_data[12], so no port is added, and with scan_en and test_mode held low every output keeps its function"

[[allow]]
what = "latch"
names = ["*scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, RESET_B tied high) where a scan chain passes from one clock tree to another"

# The power check's corner is the typical one unless -D power_corner=NAME
# names another of the three, for the supply figures at the slow and fast
# corners.
[power]
workload = "test=workload"
corner = "$power_corner"

[vars]
power_corner = "typ_1p20V_25C"

# the metal-only fix against the routed 1.3 database
# Excepted, each for its reason: spare_n2_flop_1, the spare flop that
# becomes the first-entry strobe's second copy, joined to a core_clk leaf,
# a reset net of the strobe's reset tree, a scan_en net and scan chain 1
# after the strobe's copy; spare_n2_and2_0, spare_n2_or2_1 and
# spare_n2_a21o_0, the strobes' majority; spare_n2_xnor2_0,
# spare_n2_xnor2_1 and spare_n2_nand2_0, the strobes' difference;
# spare_n2_buf_0, the buffer of the difference's 460 um net;
# spare_r2_or2_1, which joins the difference to the upset event;
# spare_n2_buf_3, the 1.3 strobe copy's buffer, which takes the vote;
# _31419_ (the and gate ahead of the restart flag register) and
# u_core.entry_multiframe, whose inputs move from the strobe to the
# buffered vote; eco1_u_upset_event, whose input moves to the new upset
# event; u_core.u_lmfc.last_minus_2[2], whose scan input moves to the
# second copy. The logic check also names the registers whose next state
# the fix changes, as it must: the mark register and both restart flag
# registers load the vote, and irq_status[5] takes the strobes'
# difference. The check of the netlist against the 1.4 RTL (equiv, rtl)
# proves their new logic.
[frozen]
start = "build/eco3/eco3.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "netlist", "logic"]
except = ["spare_n2_flop_1", "spare_n2_and2_0", "spare_n2_or2_1", "spare_n2_a21o_0", "spare_n2_xnor2_1", "spare_n2_xnor2_0", "spare_n2_nand2_0", "spare_n2_buf_0", "spare_r2_or2_1", "spare_n2_buf_3", "_31419_", "u_core.entry_multiframe$_DFF_PN0_", "eco1_u_upset_event", "u_core.u_lmfc.last_minus_2[2]$_DFFE_PP_", "u_core.entry_multiframe", "u_core.entry_restart", "u_core.entry_restart_copy", "u_core.u_irq.irq_status[5]"]
reason = "release 1.4 makes the multiframe start and the restart proof against a strobe upset in the metal layers alone: spare_n2_flop_1 becomes the first-entry strobe's second copy (clock, reset, scan enable and chain joined), spare_n2_and2_0, spare_n2_or2_1 and spare_n2_a21o_0 form the strobes' majority, spare_n2_xnor2_0, spare_n2_xnor2_1 and spare_n2_nand2_0 their difference, spare_n2_buf_0 drives the difference's long net, spare_r2_or2_1 joins it to the upset event, spare_n2_buf_3 drives the vote in place of the strobe's copy, _31419_ and u_core.entry_multiframe read the buffered vote in place of the strobe, eco1_u_upset_event reads the new upset event, and u_core.u_lmfc.last_minus_2[2] takes its scan input from the second copy; the registers whose next state the fix changes (the mark register, both restart flag registers and irq_status[5]) read the new logic, which equiv and rtl prove against the 1.4 RTL; no cell is added, removed, moved or resized"

# the fix's plan (Granite-XBAR specification, section Release 1.4): nine
# spares used, 27 nets whose pins change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 27
