source flow/handoff/read.tcl
set mode $::env(MODE)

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

# The timer passes no rising edge through the kit's clock gate while its SE is
# held at 1, and every register behind a gate would go untimed. In shift,
# scan_en is therefore held at 1 on the scan registers' SE pins instead of the
# port. The gates' SE pins are left free, and their checks are disabled on the
# gate cells, because scan_en does not change during shift.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
  set_case_analysis 1 $scan_enables
  set gates [get_cells -filter "ref_name =~ ICG*"]
  set_disable_timing -from CLK -to SE [get_lib_cells -of_objects $gates]
  puts "scan_en held at [llength $scan_enables] register pins, SE checks disabled on\
    [llength [lsort -unique [lmap gate $gates { get_property $gate ref_name }]]] clock gate cells"
}

# The reference pins are found again with the constraints as they now stand and
# must not have moved, since in shift they were found while the held port
# closed the gates.
set references {}
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  dict set references [get_name $clock] [get_full_name [lindex $words end]]
}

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
  if {[string match set_disable_timing* $line]} {
    regsub {get_lib_cells \{[^/]+/} $line "get_lib_cells \{*/" line
  }
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]
      && $pin ne [dict get $references $clock]} {
    error "$clock counts from $pin, but [dict get $references $clock] is now nearest its mean arrival"
  }
  puts $constraints $line
}
close $source
close $constraints
