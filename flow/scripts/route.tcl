source [file join $::env(FLOW_ROOT) flow scripts load.tcl]
source [file join $::env(FLOW_ROOT) flow scripts checks.tcl]
source [file join $::env(FLOW_ROOT) flow scripts corners.tcl]

# CONSTRAINTS
# The tree is built, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
# A trial may pass a global route that ends with overflow on to the detailed
# router (GLOBAL_ROUTE_ALLOW_CONGESTION, given with --set). No level sets it.
set route_options {}
if {[info exists GLOBAL_ROUTE_ALLOW_CONGESTION] && $GLOBAL_ROUTE_ALLOW_CONGESTION} {
  lappend route_options -allow_congestion
}
global_route -congestion_iterations $GLOBAL_ROUTE_ITERATIONS -congestion_report_file $reports/route_congestion.rpt \
  {*}$route_options
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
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

# DETAILED ROUTE
detailed_placement
check_placement -verbose
set drc_report $reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -droute_time_limit $DETAILED_ROUTE_SECONDS

# REPAIR ON EXTRACTED WIRES
# What is left after the router is repaired on extracted parasitics; each
# round routes its changes and extracts again.
if {$ROUTED_REPAIR_ROUNDS > 0} {
  repair_routed_timing -rounds $ROUTED_REPAIR_ROUNDS -setup_margin $SETUP_SLACK_MARGIN \
    -hold_margin $HOLD_SLACK_MARGIN -extract_args [list -ext_model_file $RCX_RULES] \
    -route_args [list -output_drc $drc_report]
}

# ROUTER MARKERS
# The router writes one entry for each marker that is left, and an empty file
# for a clean route. A report that holds text but no entry of that form
# counts each of its lines, so that a change of format can't pass.
detailed_route -check_only -output_drc $drc_report
set file [open $drc_report]
set markers [string trim [read $file]]
close $file
set violations [regexp -all -line {^\s*violation type:} $markers]
if {$violations == 0 && $markers ne ""} {
  set violations [llength [split $markers \n]]
}

# REPORTS
extract_parasitics -ext_model_file $RCX_RULES -for_timing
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
flow_check wiring_faults [check_wiring]

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
