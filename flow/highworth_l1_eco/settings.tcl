source [file join [file dirname [info script]] .. highworth_l1 settings.tcl]

# ECO
# The frozen top's routed database with the banks of the bank's ECO. The
# top's own netlist does not change, so the ECO stage finds nothing to edit,
# and finish, stream and views take the new banks' layout and timing.
set VERILOG_FILES [string map {rtl/ build/eco/rtl/} $VERILOG_FILES]
foreach name {ADDITIONAL_LEFS ADDITIONAL_LIBS SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES GDS_LEF_FILES GDS_CELL_FILES} {
  set $name [string map {build/l1_bank/ build/l1_bank_eco/} [set $name]]
}
set ECO_START build/highworth_l1/5_1_eco.odb
set ECO_IGNORE_PORTS {scan_out*}     ;# tied low in the RTL, driven by the chains in the layout
set ECO_IGNORE_PINS {u_bank*/scan_in*}
