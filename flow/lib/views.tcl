source flow/lib/read.tcl
set corner [lindex $corners 0]

# a changed copy of the level in a folder of its own
if {[info exists ::env(VIEWS_DIR)]} {
  set build_dir $::env(VIEWS_DIR)
}

read_db $build_dir/final.odb
source $::env(SET_RC_TCL)
extract_for_timing

# The outside driver is left out of the view's constraints, or every arc
# would carry the clock port's driving cell into the top's timing.
set source [open constraints/${level}_func.sdc]
set constraints [open $build_dir/views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_checked_sdc $build_dir/views.sdc

write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
# The band's routing obstruction goes before the abstract is written, so that
# the top sees M6 open there and not blocked.
if {$corner eq "slow"} {
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m6} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $build_dir/$level.lef

  # The abstract repeats a pin's own shape as an obstruction where the pin's
  # wire is exactly the pin. The top's routing check then takes the pin's end as
  # foreign metal in the end-of-line keep-out of every wire that reaches the
  # pin, so those repeated rectangles are dropped.
  set file [open $build_dir/$level.lef]
  set lines [split [read $file] \n]
  close $file
  set pin_shapes {}
  set section ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set section pin }
      OBS { set section obstruction }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$section eq "pin"} {
          dict set pin_shapes [list $layer {*}[lrange $words 1 4]] 1
        }
      }
    }
  }
  set kept {}
  set dropped 0
  set section ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set section pin }
      OBS { set section obstruction }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$section eq "obstruction" && [dict exists $pin_shapes [list $layer {*}[lrange $words 1 4]]]} {
          incr dropped
          continue
        }
      }
    }
    lappend kept $line
  }
  set file [open $build_dir/$level.lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "pin shapes dropped from the obstructions: $dropped"
}
