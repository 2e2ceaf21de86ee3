source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# Bond pads, corners and I/O fillers carry no logic, and the simulation
# has no model of them.
read_db $::env(PLACED_DB)
write_verilog -remove_cells [concat $bond_pad_master $corner_master $io_filler_masters] $::env(NETLIST)
