# DATABASE OF THE CELL-MIX BAD CASE
source flow/scripts/platform.tcl
read_lef $TECH_LEF
foreach lef $SC_LEF {
  read_lef $lef
}
read_verilog tests/cases/sta_bad_cells.v
link_design sta_bad_cells
write_db $::env(CASE_ODB)
