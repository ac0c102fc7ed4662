source [file join [file dirname [info script]] .. l1_bank settings.tcl]

# ECO
# The tag completion gate of eco/tag_completion.patch, on the frozen bank's
# routed database. make applies the patch to a copy of the RTL in build/eco.
set VERILOG_FILES {build/eco/rtl/l1_pkg.sv build/eco/rtl/lib/*.sv build/eco/rtl/bank/*.sv}
set ECO_START build/l1_bank/5_route.odb
set ECO_IGNORE_PORTS {scan_out*}   ;# tied low in the RTL, driven by the chains in the layout

# The change clears the update's target where the completion gate is low, and
# a store's or fill's word is then the base word. The kept wires of the probe
# netlist name that select and the base words; each changed write-data pin of
# the tag macros takes a choice between them and the frozen word.
set ECO_PROBE_NETLIST build/l1_bank_eco_probe/1_synth.v
set ECO_SELECT {u_tag_pipeline.g_update*.eco_select}
set ECO_CHOICES {u_tag_pipeline.g_update*.eco_word0*}
