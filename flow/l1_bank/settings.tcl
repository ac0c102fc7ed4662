source [file join [file dirname [info script]] .. scripts platform.tcl]

# SYNTHESIS
set DESIGN_NAME l1_bank
set VERILOG_FILES {rtl/l1_pkg.sv rtl/lib/*.sv rtl/bank/*.sv}
set SDC_FILE constraints/l1_bank.sdc
set ADDITIONAL_LEFS [list $PLATFORM_DIR/lef/fakeram_256x128.lef $PLATFORM_DIR/lef/fakeregfile_64x64.lef]
set ADDITIONAL_LIBS [list $PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib $PLATFORM_DIR/lib/NLDM/fakeregfile_64x64.lib]

# FLOORPLAN
source [file join [file dirname [info script]] outline.tcl]
set DIE_AREA [list 0 0 $BANK_WIDTH $BANK_HEIGHT]
set CORE_AREA [list $BANK_CORE_INSET_X $BANK_CORE_INSET_Y \
  [expr {$BANK_WIDTH - $BANK_CORE_INSET_X}] [expr {$BANK_HEIGHT - $BANK_CORE_INSET_Y}]]
set FLOORPLAN_TCL flow/l1_bank/floorplan.tcl
set PIN_TCL flow/l1_bank/pins.tcl
set PDN_TCL flow/l1_bank/pdn.tcl
set SCAN_SWAP_TCL flow/l1_bank/scan_swap.tcl
set CONTROL_WIDTH 25.0              ;# control logic between the tag macros
set MACRO_ROW_GAP 10.0              ;# lets the lower row's nets turn towards the band
set TAG_GAP 6.0                     ;# between the lower and upper tag macros
set MIN_CHANNEL 12.0                ;# least pin channel and register band that an
set MIN_BAND 12.0                   ;# outline may leave
set MACRO_ROWS_HALO_X 1.0
set MACRO_ROWS_HALO_Y 1.0
set M5_STRAP_WIDTH 0.12
set M5_STRAP_SPACING 0.072          ;# between the VSS and VDD strap of a pair
set M5_STRAP_PITCH 6.48
set M5_STRAP_OFFSET 1.512           ;# core edge to the first strap's middle
set PIN_CORNER 1.0                  ;# no pins this close to the die corners
set PIN_STRAP_CLEARANCE 0.1
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5

# PLACEMENT
set PLACE_GUIDE_TCL flow/l1_bank/place_guide.tcl
set CHANNEL_DENSITY 50                ;# percent, in the upper pin channels
set SCAN_STITCH_TCL flow/l1_bank/scan_stitch.tcl
set SCAN_COLUMN_WIDTH 8.0           ;# columns in which the chains are ordered
set PLACE_DENSITY 0.62
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1
set SETUP_SLACK_MARGIN 0

# CLOCK TREE
set REPAIR_CORNERS {SLOW FAST}      ;# loaded together from the tree on
set CLOCK_TREE_TCL flow/l1_bank/clock_tree.tcl
set CLOCK_PORT clk
set CTS_CLOCK_LAYER M5              ;# estimates of clock wires
set CTS_GATE_CELL ICGx5_ASAP7_75t_SL
set CTS_GATE_FANOUT 24              ;# flops behind one gate copy
set CTS_ROOT_CELL BUFx24_ASAP7_75t_SL
set CTS_BUFFER_CELLS {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set CTS_MAX_SKEW 30                 ;# ps
set CTS_MAX_SLEW 50                 ;# ps at the slow corner; sign-off allows 60 at the typical
set CTS_MACRO_CELL BUFx6f_ASAP7_75t_SL
set SCAN_REORDER_TCL flow/l1_bank/scan_reorder.tcl
# The data macros' address and write nets each reach macros across the bank;
# unbuffered, one of them left detailed routing at 157 fF and 700 ps of wire.
set MAX_WIRE_LENGTH 150             ;# um, longest unbuffered net from the tree on
set HOLD_SLACK_MARGIN 10            ;# ps, at both corners; sign-off read 8 ps less at FF
set HOLD_BUFFER_PERCENT 30

# ROUTING
set GLOBAL_ROUTE_ITERATIONS 150    ;# without the early end, which left short edges
set DETAILED_ROUTE_SECONDS 1200
set ROUTED_REPAIR_ROUNDS 2
set PORT_BUFFER_CELL BUFx2_ASAP7_75t_$PRIMARY_VT

# FINISH
set HOLD_BUFFER_NAMES hold*         ;# instances that hold repair adds
set KLAYOUT_TECH_FILE $PLATFORM_DIR/KLayout/asap7.lyt
set GDS_LEF_FILES [concat $TECH_LEF $SC_LEF $ADDITIONAL_LEFS]
set GDS_CELL_FILES [lmap vt $VT_LIST { string cat $PLATFORM_DIR/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set GDS_EMPTY_CELLS {fakeram_* fakeregfile_*}  ;# the kit has no layout of its macros

# VIEWS
# The views are written from the finished layout, so the SDC's port budgets
# count from the built tree's mean arrival there.
set VIEW_SDC_FILE constraints/l1_bank.views.sdc
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "views"} {
  set clock_tree_built 1
}
