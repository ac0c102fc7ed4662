source [file join $::env(FLOW_ROOT) flow scripts load.tcl]
source [file join $::env(FLOW_ROOT) flow scripts checks.tcl]

# PARASITICS
# The views are timed on the finish stage's extraction. The SDC is read again
# once the parasitics are in, so that the port budgets count from the mean
# arrival of the extracted tree.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file isfile $spef]} {
  error "views: no extraction at $spef"
}
read_spef $spef
read_sdc $VIEW_SDC_FILE

# VIEWS
# Each corner's timing view is written in a session of its own, since a
# session with several corners gives every view the slow clock-to-output.
set name [string tolower $corner]
write_timing_model -library_name ${DESIGN_NAME}_$name -cell_name $DESIGN_NAME \
  $::env(RESULTS_DIR)/${DESIGN_NAME}_$name.lib
if {$corner eq "SLOW"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$DESIGN_NAME.lef
}

# CHECKS
check_constraints
