source [file join [file dirname [info script]] flat_load.tcl]

# SLACK
puts "flat-check: setup_wns_ps = [format %.1f [sta::worst_slack -max]]"
puts "flat-check: setup_tns_ps = [format %.1f [sta::total_negative_slack -max]]"
puts "flat-check: hold_wns_ps = [format %.1f [sta::worst_slack -min]]"
puts "flat-check: hold_tns_ps = [format %.1f [sta::total_negative_slack -min]]"

# PATHS
set paths [file join $out paths_$session.txt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $paths
check_setup -verbose -unconstrained_endpoints > [file join $out check_setup_$session.txt]
puts "flat-check: done = 1"
