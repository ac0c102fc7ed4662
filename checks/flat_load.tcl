# SETTINGS
# The bank's settings give the kit's files. They use names of their own
# (corner, tag), so they are sourced before this session's names are set.
source flow/l1_bank/settings.tcl
set design $::env(FLAT_DESIGN)
set timing_corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set session [string tolower $timing_corner]_$::env(SIGNOFF_MODE)
set block $::env(FLAT_BLOCK)
set_thread_count $::env(NUM_CORES)
file mkdir $out

# LIBRARIES
# No block has a LEF or Liberty view here, so every block instance links to
# its netlist. The cells' LEF lets the fill and tap cells link too.
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
set libs(SS) $SLOW_LIB_FILES
set libs(FF) $FAST_LIB_FILES
foreach lib [concat $libs($timing_corner) $ADDITIONAL_LIBS] {
  read_liberty $lib
}

# NETLISTS
if {$block ne ""} {
  read_verilog $::env(FLAT_BLOCK_NETLIST)
}
read_verilog $::env(FLAT_NETLIST)
# The tool says that -hier has no effect here, but without it the block
# copies are flattened away and read_spef -path finds no instance.
if {![link_design -hier -no_black_boxes $design]} {
  puts "flat-error: $design does not link from the netlists and the libraries"
  exit 1
}

# Linking gives each copy a module of its own (l1_bank_u_bank1).
set block_instances {}
if {$block ne ""} {
  foreach inst [get_cells -quiet -hierarchical -filter "is_hierarchical == 1" *] {
    if {[regexp "^${block}(_|\$)" [get_property $inst ref_name]]} {
      lappend block_instances [get_full_name $inst]
    }
  }
}
puts "flat-check: block_instances = [llength $block_instances]"

# PARASITICS
# Each block copy takes the block's own extraction under its instance name.
read_spef $::env(FLAT_SPEF)
foreach inst $block_instances {
  read_spef -path $inst $::env(FLAT_BLOCK_SPEF)
}

# CONSTRAINTS
# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# A top's constraints name no macro inside its blocks. Those macros have
# typical views only, so they take the 10% derate of the block's constraints.
foreach macro $::env(FLAT_MACRO_DERATE) {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# ANNOTATION
# A driver without parasitics counts only where its net has a load. Unused
# macro outputs and tie cells without loads have nothing to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^ (\S+)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        if {$unannotated < 20} { puts "no parasitics: $name" }
        incr unannotated
        break
      }
    }
  }
}
puts "flat-check: unannotated_loaded_drivers = $unannotated"
