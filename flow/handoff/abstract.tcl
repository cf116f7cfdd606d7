source flow/handoff/read.tcl

read_db $build_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set supply_layers {M8 M9}

# The grid's own block pins are the M9 straps and stubs at the die edge on M1,
# M2 and M8. They are replaced by every M8 and M9 strap of the supply, so that
# the chip's grid can land anywhere along them.
set supply_shapes {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    error "$name has no net or no block pin"
  }
  foreach layer_name $supply_layers {
    set shapes [odb::newSetFromRect 0 0 0 0]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          set shapes [odb::orSet $shapes [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
    dict set supply_shapes $name $layer_name [odb::getRectangles $shapes]
  }

  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  dict for {layer_name rects} [dict get $supply_shapes $name] {
    if {![llength $rects]} {
      error "$name has no strap on $layer_name"
    }
    foreach rect $rects {
      odb::dbBox_create $pin [$tech findLayer $layer_name] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
  $pin setPlacementStatus FIRM
  puts "supply pin $name: [join [lmap {layer_name rects} [dict get $supply_shapes $name] {
    format "%d straps on %s" [llength $rects] $layer_name}] {, }]"
}

set raw $views/work/$level.lef
write_abstract_lef $raw

# The block has nothing but its grid on M8 and M9. Everything there outside
# the supply pins is obstructed, in place of the merged straps that would
# cover the pins.
set die [$block getDieArea]
set open_area {}
foreach layer_name $supply_layers {
  set pins [odb::newSetFromRect 0 0 0 0]
  foreach name {VDD VSS} {
    foreach rect [dict get $supply_shapes $name $layer_name] {
      set pins [odb::orSet $pins [odb::newSetFromRect [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }
  set rest [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $pins]
  dict set open_area $layer_name [odb::getRectangles $rest]
}

proc microns {value} {
  global unit
  return [string trimright [string trimright [format %.4f [expr {double($value) / $unit}]] 0] .]
}

# A signal pin's own shape, repeated among the obstructions, reads as foreign
# metal at the pin's end, so those rectangles are dropped.
set file [open $raw]
set lines [split [read -nonewline $file] \n]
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
set skip 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set section pin }
    OBS { set section obstruction }
    LAYER {
      set layer [lindex $words 1]
      set skip [expr {$section eq "obstruction" && $layer in $supply_layers}]
    }
    RECT {
      if {$section eq "obstruction" && [dict exists $pin_shapes [list $layer {*}[lrange $words 1 4]]]} {
        incr dropped
        continue
      }
    }
    END {
      if {$section eq "obstruction" && [llength $words] == 1} {
        dict for {layer_name rects} $open_area {
          lappend kept "    LAYER $layer_name ;"
          foreach rect $rects {
            lappend kept "      RECT  [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] ;"
          }
        }
        set section ""
        set skip 0
      }
    }
  }
  if {!$skip} {
    lappend kept $line
  }
}
set file [open $views/$level/$level.lef w]
puts $file [join $kept \n]
close $file
puts "pin shapes dropped from the obstructions: $dropped"
