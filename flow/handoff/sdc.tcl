source flow/lib/read.tcl
set mode $::env(MODE)
set views $::env(HANDOFF_DIR)

read_db $build_dir/final.odb

# Each corner is a scene with sign-off's parasitics, so that the reference pin
# of the port delays is the register nearest the mean arrival at every corner.
set_mode $mode
foreach corner $corners {
  read_spef -name $corner $views/$level/${level}_$corner.spef
  define_scene ${mode}_$corner -mode $mode -liberty [concat $corner_libs($corner) $::env(ADDITIONAL_LIBS)] -spef $corner
}
set ::clock_tree_built 1
read_checked_sdc constraints/${level}_$mode.sdc $mode

# The constraints as the timer holds them, with every variable and the mean
# arrival resolved. The driving cell's library is left for the reader to
# find, since write_sdc names the slow corner's.
set raw $views/work/${level}_$mode.sdc
write_sdc -mode $mode $raw
set source [open $raw]
set constraints [open $views/$level/${level}_$mode.sdc w]
foreach line [split [read -nonewline $source] \n] {
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $constraints $line
}
close $source
close $constraints
