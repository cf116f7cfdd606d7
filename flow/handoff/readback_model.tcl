source flow/handoff/views.tcl
set corner $::env(CORNER)

# the level as one cell, from its own timing model and abstract
suppress_message STA 1212
foreach lib $cell_libs($corner) {
  read_liberty $lib
}
unsuppress_message STA 1212
read_liberty $views/$level/${level}_$corner.lib
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $views/$level/$level.lef

# A wrapper with the netlist's ports holds one instance of the cell, so that
# linking it matches the model's pins and the abstract's against the netlist.
set wrapper $views/work/${level}_wrapper_$corner.v
set ports [write_wrapper $wrapper]
read_verilog $wrapper
link_design ${level}_wrapper

set bits [llength [get_pins u_$level/*]]
set master [[ord::get_db] findMaster $level]
set signals [llength [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1} }]]
puts "readback model $level $corner: $bits bits of [llength $ports] ports linked, $signals signal pins in the abstract"
if {$signals != $bits} {
  error "the abstract of $level has $signals signal pins and the netlist $bits port bits"
}
