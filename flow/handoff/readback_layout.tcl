source flow/handoff/views.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $macro_lefs] {
  read_lef $lef
}
read_lef $views/$level/$level.lef
read_def $views/$level/$level.def

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $level]
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  error "the abstract of $level is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
}

proc shapes {boxes} {
  lsort [lmap box $boxes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}

# Signal pins of the abstract are those of the layout. A supply pin of the
# abstract must lie on its net's own straps.
set faults {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set term [$master findMTerm $name]
  if {$term eq "NULL"} {
    lappend faults "$name has no pin in the abstract"
    continue
  }
  set abstract {}
  foreach pin [$term getMPins] {
    lappend abstract {*}[$pin getGeometry]
  }
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set layout {}
    foreach pin [$bterm getBPins] {
      lappend layout {*}[$pin getBoxes]
    }
    if {[shapes $abstract] ne [shapes $layout]} {
      lappend faults "$name differs in shape"
    }
    continue
  }
  foreach box $abstract {
    set layer [[$box getTechLayer] getName]
    set straps [odb::newSetFromRect 0 0 0 0]
    foreach swire [[$bterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
          set straps [odb::orSet $straps [odb::newSetFromRect [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
        }
      }
    }
    set outside [odb::subtractSet [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $straps]
    if {[llength [odb::getRectangles $outside]]} {
      lappend faults "$name has a pin off its straps on $layer"
    }
    dict set supply_layers $name $layer 1
  }
}
foreach term [$master getMTerms] {
  if {[$block findBTerm [$term getName]] eq "NULL"} {
    lappend faults "[$term getName] is in the abstract only"
  }
}

puts "readback layout $level: [llength [$block getBTerms]] pins, [llength [$block getInsts]] instances, supply pins on [join [lmap {name layers} $supply_layers { format "%s %s" $name [join [dict keys $layers] /] }] {, }]"
if {[llength $faults]} {
  error "the abstract of $level does not match its layout: [join [lrange $faults 0 9] {; }]"
}
