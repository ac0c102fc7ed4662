source [file join [file dirname [info script]] .. scripts platform.tcl]
source [file join [file dirname [info script]] .. l1_bank outline.tcl]

# SYNTHESIS
set DESIGN_NAME highworth_l1
set VERILOG_FILES {rtl/l1_pkg.sv rtl/lib/clock_gate.sv rtl/lib/reset_sync.sv rtl/top/*.sv}
set SDC_FILE constraints/highworth_l1.sdc
set ADDITIONAL_LEFS [list build/l1_bank/l1_bank.lef]
set ADDITIONAL_LIBS [list build/l1_bank/l1_bank_slow.lib]
# The runner hashes the bank's slow view as ADDITIONAL_LIBS. Inside the layout
# tool each corner takes the bank's view of its own corner instead, so that a
# scene of the fast corner does not time the banks by their slow view.
if {[info exists ::env(STAGE)] && $::env(STAGE) ne "synth"} {
  foreach view_corner {SLOW TYPICAL FAST} {
    lappend ${view_corner}_LIB_FILES build/l1_bank/l1_bank_[string tolower $view_corner].lib
  }
  set ADDITIONAL_LIBS {}
}

# FLOORPLAN
source [file join [file dirname [info script]] outline.tcl]
set FLOORPLAN_TCL flow/highworth_l1/floorplan.tcl
set PIN_TCL flow/highworth_l1/pins.tcl
set PDN_TCL flow/highworth_l1/pdn.tcl
set SCAN_SWAP_TCL flow/highworth_l1/scan_swap.tcl
set MACRO_ROWS_HALO_X 2.0           ;# rows and core straps kept off the bank edges
set MACRO_ROWS_HALO_Y 2.0
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# PINS
set PIN_LAYERS {M4 M6}
set PIN_TRACK_STEPS {7 5}           ;# a pin on every 7th M4 track and every 5th M6 track
set PIN_END_CLEARANCE 6.0           ;# from the die corners
set PIN_LENGTH 0.2
set CLOCK_GAP_SLOTS 2               ;# free slots either side of clk
set GROUP_GAP_SLOTS 4               ;# free slots between interfaces
set WEST_SOUTH_PINS {rst_n scan_en scan_in[0:3] scan_out[0:3]
  req0_valid req0_ready req0_opcode req0_scope req0_tag req0_addr req0_mask req0_data
  | rsp0_valid rsp0_status rsp0_tag rsp0_data}
set WEST_NORTH_PINS {test_mode scan_in[4:7] scan_out[4:7]
  req1_valid req1_ready req1_opcode req1_scope req1_tag req1_addr req1_mask req1_data
  | rsp1_valid rsp1_status rsp1_tag rsp1_data}
set EAST_SOUTH_PINS {fab_req_valid fab_req_ready fab_req_opcode fab_req_scope fab_req_id
  fab_req_addr fab_req_mask fab_req_data}
set EAST_NORTH_PINS {fab_fill_credit fab_fill_valid fab_fill_error fab_fill_id fab_fill_data}

# POWER GRID
set RAIL_WIDTH 0.018
set M5_STRAP_WIDTH 0.312
set M5_STRAP_PITCH 10.8
set M5_STRAP_OFFSET 2.7
set M8_STRAP_WIDTH 1.6
set M8_STRAP_PITCH 8.0
set M8_STRAP_OFFSET 2.0
set M9_STRAP_WIDTH 1.6
set M9_STRAP_PITCH 8.0
set M9_STRAP_OFFSET 2.0
set STACK_CUT_PITCH 0.078           ;# V5 to V7 under the M8 straps
set STACK_CUT_ROWS 2                ;# keeps the stacks' M6 and M7 pads short
set M8_M9_CUT_PITCH 0.114
set BUMP_PITCH 50.0                 ;# for each supply net; VSS is offset by half a pitch both ways
set BUMP_PAD 16.0

# PLACEMENT
set PLACE_TCL flow/highworth_l1/place.tcl
set PORT_REGISTER_TCL flow/highworth_l1/port_registers.tcl
# Output ports whose last register is set beside the pins, each with the
# distance of its band from the core edge in um.
set PORT_REGISTER_GROUPS {
  {fab_req_* 1.0} {fab_fill_credit 1.0}
  {rsp0_* 10.0} {rsp1_* 10.0} {req0_ready 10.0} {req1_ready 10.0}
}
# PORT_INPUT_GROUPS (pattern, band distance in um, levels of gates) would set
# the gates that an input port reaches, up to the registers, beside its pins
# as well; it is unset here (top trial 2 used {fab_req_ready 1.0 2}).
set PORT_REGISTER_BAND 16.0         ;# widest row span of the cells beside one stretch of pins
set RESET_REPEATER_TCL flow/highworth_l1/reset_repeaters.tcl
set RESET_PORT rst_n
set RESET_REPEATER_CELL BUFx12f_ASAP7_75t_SL
set RESET_REPEATER_PITCH 100.0      ;# um between repeaters on the way to the east synchroniser
set RESET_REPEATER_INSET 5.0        ;# um from the pin to the first repeater
set SCAN_STITCH_TCL flow/highworth_l1/scan_stitch.tcl
set SCAN_CHAINS 8
set SCAN_STRIP_WIDTH 4.32           ;# width of the columns that order each chain
set SCAN_PORT_FLOPS 2               ;# flops next to each scan port at the ends of a chain
set SCAN_EXEMPT_MASTER DFFASRHQNx1_ASAP7_75t_*
set SCAN_EXEMPT_COUNT 4             ;# the west and east reset synchronisers
set PLACE_DENSITY 0.5
set BANK_EDGE_BAND 8.0              ;# um of spine along each bank pin edge
set BANK_EDGE_DENSITY 20           ;# percent, for the global placer only
# The second placement goes by wire length alone, and repair then times it.
# Timed, it drew the columns' buffers and stations into the west strip and
# nearly tripled the wire length.
set GPL_TIMING_DRIVEN 0
set GPL_ROUTABILITY_DRIVEN 0
set SETUP_SLACK_MARGIN 0

# CLOCK TREE
set REPAIR_CORNERS {SLOW FAST}      ;# loaded together from the tree on
set CLOCK_TREE_TCL flow/highworth_l1/clock_tree.tcl
set CLOCK_PORT clk
set CTS_CLOCK_LAYER M5              ;# estimates of clock wires
set CTS_GATE_CELL ICGx5_ASAP7_75t_SL
set CTS_GATE_FANOUT 32              ;# flops behind one gate copy
set CTS_ROOT_CELL BUFx24_ASAP7_75t_SL
set CTS_BUFFER_CELLS {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set CTS_MAX_SKEW 30                 ;# ps
set CTS_MAX_SLEW 50                 ;# ps at the slow corner; sign-off allows 60 at the typical
set SCAN_REORDER_TCL flow/highworth_l1/scan_reorder.tcl
set BANK_CLOCK_CELL BUFx24_ASAP7_75t_SL
set BANK_CLOCK_PITCH 120.0          ;# um between the buffers of the bank tree
set CLOCK_ROOT_INSET 5.0            ;# um from the clock pin to the roots
# Mean latency from the bank's clk pin to its registers at SS. The bank's
# routed tree gives 253 to 299 ps with the port driver of its own
# constraints, about 25 ps of which the tap buffer here does not add.
set BANK_CLOCK_LATENCY 250.0
set CLOCK_TRUNK_LAYERS M6-M7        ;# clock nets that reach no register or bank pin, while the tree is built
set CLOCK_ROUTE_LAYERS M2-M7        ;# the same nets, for the router
set CLOCK_DELAY_CELL BUFx12f_ASAP7_75t_L
set CLOCK_DELAY_LIMIT 24            ;# delay buffers at the root of the later tree
set CLOCK_BALANCE_TOLERANCE 10.0    ;# ps
set CLOCK_SAMPLE_STEP 20            ;# every so many registers are timed for the balance
set MAX_WIRE_LENGTH 200             ;# um, longest unbuffered net from the tree on
set HOLD_SLACK_MARGIN 10            ;# ps, at both corners
set HOLD_BUFFER_PERCENT 30

# ROUTING
set FASTROUTE_TCL flow/highworth_l1/route_guides.tcl
set ROUTE_TOOL_TCL tools/route.tcl  ;# tool settings of the repairs on global routes
set GLOBAL_ROUTE_AFTER_REPAIR 1
set GLOBAL_ROUTE_ITERATIONS 100
set DETAILED_ROUTE_SECONDS 3600
set ROUTED_REPAIR_ROUNDS 1
set PORT_BUFFER_CELL BUFx2_ASAP7_75t_$PRIMARY_VT

# FINISH
set HOLD_BUFFER_NAMES hold*         ;# instances that hold repair adds
set KLAYOUT_TECH_FILE $PLATFORM_DIR/KLayout/asap7.lyt
# The stream reads LEF paths from the DEF's folder, so the bank's are made
# absolute.
set GDS_LEF_FILES [lmap path [concat $TECH_LEF $SC_LEF $ADDITIONAL_LEFS] { file normalize $path }]
set GDS_CELL_FILES [concat [lmap vt $VT_LIST { string cat $PLATFORM_DIR/gds/asap7sc7p5t_28_${vt}_220121a.gds }] \
  [file normalize build/l1_bank/6_final.gds]]
set GDS_EMPTY_CELLS {fakeram_* fakeregfile_*}  ;# the kit has no layout of its macros

# VIEWS
# The views are written from the finished layout, so the SDC's port budgets
# count from the built tree's mean arrival there.
set VIEW_SDC_FILE constraints/highworth_l1.views.sdc
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "views"} {
  set clock_tree_built 1
}
