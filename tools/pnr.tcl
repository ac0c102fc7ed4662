# Options and commands of the place-and-route tool that plain OpenROAD lacks.
# The stage scripts call these procs, so that a change of tools touches only
# this file.

# CLOCK TREE
# The tree builder spends skew on timing unless a bound is given.
proc tree_limits {max_skew {max_slew ""}} {
  set options [list -max_skew $max_skew]
  if {$max_slew ne ""} {
    lappend options -max_slew $max_slew
  }
  return $options
}

# EXTRACTION
proc extraction_options {} {
  return {-for_timing}
}

# DETAILED ROUTE
proc detailed_route_options {seconds stop_file} {
  return [list -droute_time_limit $seconds -droute_stop_file $stop_file]
}

proc check_routes {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}

proc repair_on_extracted_wires {rounds setup_margin hold_margin rc_rules drc_report} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin \
    -hold_margin $hold_margin -extract_args [list -ext_model_file $rc_rules] \
    -route_args [list -output_drc $drc_report]
}

# WIRING
proc wiring_faults {} {
  return [check_wiring]
}
