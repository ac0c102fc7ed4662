# SETTINGS
# Settings given to the stage runner for a trial override those of the file.
source $::env(FLOW_SETTINGS)
if {[info exists ::env(FLOW_OVERRIDES)]} {
  foreach name $::env(FLOW_OVERRIDES) {
    set $name $::env($name)
  }
}
set_thread_count $::env(NUM_CORES)

# LIBRARIES
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
# A stage times the slow corner, unless it runs one session for each corner.
set corner SLOW
if {[info exists ::env(STAGE_SESSION)] && $::env(STAGE_SESSION) ne ""} {
  set corner $::env(STAGE_SESSION)
}
foreach lib [concat [set ${corner}_LIB_FILES] $ADDITIONAL_LIBS] {
  read_liberty $lib
}

# DESIGN
# The first stage links the netlist; later stages open the database of the
# stage before them.
if {$::env(STAGE) eq "floorplan"} {
  read_verilog $::env(STAGE_INPUT)
  link_design $DESIGN_NAME
} else {
  read_db $::env(STAGE_INPUT)
}

# CONSTRAINTS
# The timer only warns where a query of the SDC finds nothing, so each such
# query is counted here for the stage's checks.
set unmatched_queries 0
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::sta::QUERY {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      incr ::unmatched_queries
      puts "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}
# A level may ask the repairs for a sharper transition at some output ports
# than the SDC and the library ask (OUTPUT_MAX_SLEW, in ps, at the ports that
# OUTPUT_SLEW_PORTS matches). It is the flow's own target, not a constraint of
# the design, so it stays out of the SDC and the views; it is set again each
# time a stage reads the SDC.
proc read_constraints {file} {
  read_sdc $file
  if {[info exists ::OUTPUT_MAX_SLEW]} {
    set_max_transition $::OUTPUT_MAX_SLEW [get_ports $::OUTPUT_SLEW_PORTS]
  }
}
if {$::env(STAGE) eq "views"} {
  read_sdc $VIEW_SDC_FILE
} else {
  read_constraints $SDC_FILE
}
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
