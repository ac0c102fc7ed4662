source [file join $::env(FLOW_ROOT) flow scripts load.tcl]
source [file join $::env(FLOW_ROOT) flow scripts checks.tcl]
source [file join $::env(FLOW_ROOT) flow scripts corners.tcl]
source [file join $::env(FLOW_ROOT) tools pnr.tcl]

# CLOCK TREE
# A level may lay its own tree (CLOCK_TREE_TCL); else the tree builder runs
# with the level's cells and limits.
set_wire_rc -clock -layer $CTS_CLOCK_LAYER
estimate_parasitics -placement
if {[info exists CLOCK_TREE_TCL]} {
  source $CLOCK_TREE_TCL
} else {
  clock_tree_synthesis -root_buf $CTS_ROOT_CELL -buf_list $CTS_BUFFER_CELLS {*}[tree_limits $CTS_MAX_SKEW]
}
set_propagated_clock [all_clocks]
detailed_placement

# SCAN ORDER
# A level may put its chains in a new order now that the tree stands.
if {[info exists SCAN_REORDER_TCL]} {
  source $SCAN_REORDER_TCL
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now, so
# the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints $SDC_FILE
set_propagated_clock [all_clocks]

# REPAIR
# Both corners are loaded, so hold is repaired at the fast one as well.
estimate_parasitics -placement
repair_design -max_wire_length $MAX_WIRE_LENGTH
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_clock_latency > $reports/cts_latency.txt
report_clock_skew > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
foreach scene [string tolower $REPAIR_CORNERS] {
  report_checks -path_delay max -group_path_count 20 -scenes $scene -format full_clock_expanded \
    -fields {fanout cap slew} > $reports/cts_setup_paths_$scene.txt
  report_checks -path_delay min -group_path_count 20 -scenes $scene -format full_clock_expanded \
    -fields {fanout cap slew} > $reports/cts_hold_paths_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt
report_design_area
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CHECKS
check_constraints
check_supply
check_slack
flow_check hold_wns_ps [format %.1f [sta::worst_slack -min]]

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
