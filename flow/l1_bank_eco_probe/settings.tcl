source [file join [file dirname [info script]] .. l1_bank_eco settings.tcl]

# ECO PROBES
# The changed RTL with the kept wires of eco/tag_completion_probe.patch. Only
# its synthesis runs: the ECO stage of l1_bank_eco reads the netlist for the
# gate and the old terms that the change ANDs it into.
set VERILOG_FILES {build/eco_probe/rtl/l1_pkg.sv build/eco_probe/rtl/lib/*.sv build/eco_probe/rtl/bank/*.sv}
