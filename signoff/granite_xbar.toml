include = "signoff/granite_xbar.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/granite_xbar.v"
def = "build/flow/6_eco.def"
gds = "build/flow/7_final.gds"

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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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
from = ["u_tx_fifo_ctrl.overflow_seen", "u_tx_fifo_ctrl.write_error_seen"]
reason = "the read side's acknowledges of the transmit FIFOs' overflow and write count difference reports, back to the write side through two-flop synchronizers on core_clk"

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
from = ["u_rx_*.u_cgs.cgs_done", "u_tx_fifo_ctrl.overflow_toggle", "u_tx_fifo_ctrl.write_error_toggle"]
reason = "code group sync level of each receive lane into its read port's synchronizer, and the overflow and write count difference toggles of the transmit FIFOs' write side into tx_clk synchronizers on their read side"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_remap.g_link[*].link_restart", "u_core.g_count[*].request"]
reason = "link restart level and count request toggle from the core into receive lane synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo_ctrl.write_gray", "u_tx_fifo_ctrl.read_gray"]
reason = "the one write count and the one read count of the five transmit FIFOs in Gray code, two flops each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_link.data_phase", "u_tx_link.fifo_error", "u_tx_link.tx_upset", "u_core.u_reg_file.link_enable[2]"]
reason = "output link state, FIFO error and upset report to the core, and the output link enable to tx_clk"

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
reason = "configuration that the receive and transmit domains take while they are held in reset or, for the transmit domain, in the first cycle after it; each copy is kept in three registers that hold it until the next reset"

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
