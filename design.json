{
  "top": "granite_xbar",
  "files": [
    "rtl/granite_pkg.sv",
    "rtl/clock_duty_restorer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_mux.sv",
    "rtl/config_keep.sv",
    "rtl/core_top.sv",
    "rtl/ddr_xor.sv",
    "rtl/dec_8b10b.sv",
    "rtl/delay_cell.sv",
    "rtl/delay_line.sv",
    "rtl/enc_8b10b.sv",
    "rtl/granite_xbar.sv",
    "rtl/ilas_check.sv",
    "rtl/irq_ctrl.sv",
    "rtl/lmfc_ctrl.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/reg_file.sv",
    "rtl/release_ctrl.sv",
    "rtl/remap_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_buffer_read.sv",
    "rtl/rx_buffer_write.sv",
    "rtl/rx_cgs.sv",
    "rtl/rx_comma_align.sv",
    "rtl/rx_ddr_capture.sv",
    "rtl/rx_gearbox.sv",
    "rtl/rx_lane.sv",
    "rtl/rx_link_monitor.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_bit.sv",
    "rtl/test_mux.sv",
    "rtl/tx_align_insert.sv",
    "rtl/tx_ddr_out.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_fifo_ctrl.sv",
    "rtl/tx_gearbox.sv",
    "rtl/tx_ilas_gen.sv",
    "rtl/tx_lane.sv",
    "rtl/tx_link_ctrl.sv",
    "rtl/vote3.sv",
    "rtl/xbar_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dev_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rxa_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rxb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tx_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "granite_xbar_tb",
    "files": [
      "model/jesd_code_pkg.sv",
      "model/jesd_link_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/converter_link.sv",
      "tb/payload_receiver.sv",
      "tb/granite_xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_skew",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_tx",
      "+test=reset_spi_pin",
      "+test=failover",
      "+test=tx_fault",
      "+test=monitor",
      "+test=ilas_sysref",
      "+test=registers",
      "+test=test_mode_pins"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/jesd_link_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate_ppm",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
