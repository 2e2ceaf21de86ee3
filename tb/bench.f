model/jesd_code_pkg.sv
model/jesd_link_pkg.sv
tb/bench_pkg.sv
tb/converter_link.sv
tb/payload_receiver.sv
tb/config_keep_probe.sv
tb/granite_xbar_tb.sv
