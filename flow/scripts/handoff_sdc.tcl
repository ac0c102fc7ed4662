source [file join $::env(FLOW_ROOT) flow scripts load.tcl]

# PARASITICS
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# load.tcl has read the SDC in the mode of SIGNOFF_MODE before the tree was
# known. It is read again with the tree built, as the views stage does, so
# that the port budgets count from the mean arrival of the extracted tree.
set ::clock_tree_built 1
read_sdc $SDC_FILE
if {$::unmatched_queries} {
  error "$::unmatched_queries queries of $SDC_FILE found nothing"
}

# WRITE
set sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $sdc
puts "wrote $sdc ($::env(SIGNOFF_MODE) mode)"
