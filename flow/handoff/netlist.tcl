source flow/handoff/read.tcl

read_db $build_dir/final.odb

# Fill, tap and decap cells have no signal pins and no timing. They stay in
# the GDS and are left out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1} }]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
puts "cells left out: [join [lsort $physical] {, }]"
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/$level/$level.v
