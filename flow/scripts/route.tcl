source [file join $::env(FLOW_ROOT) flow scripts load.tcl]
source [file join $::env(FLOW_ROOT) flow scripts checks.tcl]
source [file join $::env(FLOW_ROOT) flow scripts corners.tcl]
source [file join $::env(FLOW_ROOT) tools pnr.tcl]

# CONSTRAINTS
# The tree is built, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_constraints $SDC_FILE
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
# A level may take global routing capacity off layers and regions
# (FASTROUTE_TCL). The cuts hold for every global route of the stage.
if {[info exists FASTROUTE_TCL]} {
  source $FASTROUTE_TCL
}
# A trial may pass a global route that ends with overflow on to the detailed
# router (GLOBAL_ROUTE_ALLOW_CONGESTION, given with --set). No level sets it.
set route_options {}
if {[info exists GLOBAL_ROUTE_ALLOW_CONGESTION] && $GLOBAL_ROUTE_ALLOW_CONGESTION} {
  lappend route_options -allow_congestion
}
global_route -congestion_iterations $GLOBAL_ROUTE_ITERATIONS -congestion_report_file $reports/route_congestion.rpt \
  {*}$route_options
report_wire_length -summary -global_route
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
# A level may give the repairs settings of the tool's own (ROUTE_TOOL_TCL).
if {[info exists ROUTE_TOOL_TCL]} {
  source $ROUTE_TOOL_TCL
}
estimate_parasitics -global_routing
repair_design -max_wire_length $MAX_WIRE_LENGTH
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT

# PORT BUFFERS
# Every input port that switches must meet a buffer or inverter first, and
# repairs can fold the port's buffer into logic. Where that happened a buffer
# goes back, kept from later repairs.
global_route -start_incremental
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
  set logic 0
  foreach term [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    set buffer [insert_buffer -buffer_cell $PORT_BUFFER_CELL -net [$net getName]]
    set_dont_touch $buffer
    puts "port buffer: [$bterm getName]"
  }
}
detailed_placement
global_route -end_incremental

# The incremental route only patches the nets of the repairs, beside cells
# that were not there when the rest was routed. A level can have every net
# routed again around the new cells (GLOBAL_ROUTE_AFTER_REPAIR).
if {[info exists GLOBAL_ROUTE_AFTER_REPAIR] && $GLOBAL_ROUTE_AFTER_REPAIR} {
  global_route -congestion_iterations $GLOBAL_ROUTE_ITERATIONS \
    -congestion_report_file $reports/route_congestion_repaired.rpt {*}$route_options
  report_wire_length -summary -global_route
}

# DETAILED ROUTE
detailed_placement
check_placement -verbose
set drc_report $reports/route_drc.rpt
# A route that will not close can be ended early by creating the stop file in
# the build folder; the stage then reports what is left.
set stop_file [file join $::env(RESULTS_DIR) detailed_route.stop]
file delete $stop_file
detailed_route -output_drc $drc_report -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER {*}[detailed_route_options $DETAILED_ROUTE_SECONDS $stop_file]

# REPAIR ON EXTRACTED WIRES
# What is left after the router is repaired on extracted parasitics; each
# round routes its changes and extracts again.
if {$ROUTED_REPAIR_ROUNDS > 0} {
  repair_on_extracted_wires $ROUTED_REPAIR_ROUNDS $SETUP_SLACK_MARGIN $HOLD_SLACK_MARGIN \
    $RCX_RULES $drc_report
}

# ROUTER MARKERS
# The router writes one entry for each marker that is left, and an empty file
# for a clean route. A report that holds text but no entry of that form
# counts each of its lines, so that a change of format can't pass.
check_routes $drc_report
set file [open $drc_report]
set markers [string trim [read $file]]
close $file
set violations [regexp -all -line {^\s*violation type:} $markers]
if {$violations == 0 && $markers ne ""} {
  set violations [llength [split $markers \n]]
}

# REPORTS
extract_parasitics -ext_model_file $RCX_RULES {*}[extraction_options]
report_design_area
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CHECKS
check_constraints
check_supply
check_slack
flow_check hold_wns_ps [format %.1f [sta::worst_slack -min]]
flow_check router_violations $violations
flow_check wiring_faults [wiring_faults]

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
