# The core stops short of the die on the row and site grid, so macros flush
# with the die edge are placed in the database rather than by place_macro,
# which keeps them inside the core. Each lands on the M4 track pitch below the
# place asked for, because the kit's SRAM pins are on M4 and the router
# reaches no pin off its tracks.
proc fix_macro {name x y orientation} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no macro $name"
  }
  $inst setOrient $orientation
  set y [expr {int(round($y * $unit))}]
  $inst setLocation [expr {int(round($x * $unit))}] [expr {$y - $y % $pitch}]
  $inst setPlacementStatus FIRM
}

# clock pins of the macros that the netlist has connected
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match lpm_* [$master getName]]} { continue }
    foreach name {clk wclk rclk} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# the clock gate that drives a macro's clock pin, or NULL
proc macro_gate {iterm} {
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# Each macro's clock gate stands just outside the macro's edge at its clock pin,
# so that the gated net is a stub, and legalization takes it to the nearest site.
# The macro's clock pin takes 25 fF, which the netlist's gate drives with a
# slew of 380 ps at the slow corner, so the gate takes the kit's strongest one
# (45 ps).
proc place_macro_gates {master} {
  set placed 0
  foreach iterm [macro_clock_pins] {
    set gate [macro_gate $iterm]
    if {$gate eq "NULL"} { continue }
    $gate swapMaster [[ord::get_db] findMaster $master]
    set macro [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    set gap 1000
    set edges [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
    switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
      0 { set x [expr {[$macro xMin] - $gap - $width}]; set y [expr {$y - $height / 2}] }
      1 { set x [expr {[$macro xMax] + $gap}]; set y [expr {$y - $height / 2}] }
      2 { set x [expr {$x - $width / 2}]; set y [expr {[$macro yMin] - $gap - $height}] }
      3 { set x [expr {$x - $width / 2}]; set y [expr {[$macro yMax] + $gap}] }
    }
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    incr placed
  }
  return $placed
}
