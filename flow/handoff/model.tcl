source flow/handoff/read.tcl
set corner [lindex $corners 0]

read_db $build_dir/final.odb
read_spef $views/$level/${level}_$corner.spef

# The outside driver is left out of the model's constraints, or every arc
# would carry the clock port's driving cell into the chip's timing.
set source [open constraints/${level}_func.sdc]
set constraints_file $views/work/${level}_model_$corner.sdc
set constraints [open $constraints_file w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_checked_sdc $constraints_file

write_timing_model -library_name ${level}_$corner $views/$level/${level}_$corner.lib
