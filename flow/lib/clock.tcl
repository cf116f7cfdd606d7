# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers that talk to them. Their clock pins come off before the
# tree and go back on it after, each behind a copy of the nearest leaf driver,
# so an SRAM is clocked with the registers around it. A macro behind a clock
# gate keeps its gate, whose clock pin comes off instead and goes back on as a
# twin of the nearest leaf driver, and so it gains only the gate's delay over
# the free registers beside it.
source flow/lib/macros.tcl

proc detach_macro_clocks {} {
  set detached {}
  foreach iterm [macro_clock_pins] {
    set gate [macro_gate $iterm]
    if {$gate ne "NULL"} {
      set input [$gate findITerm CLK]
      set net [$input getNet]
      $input disconnect
      lappend detached [list $input $net $iterm]
    } else {
      set net [$iterm getNet]
      $iterm disconnect
      lappend detached [list $iterm $net $iterm]
    }
  }
  return $detached
}

# nets of a clock from its root down through the tree's buffers and
# inverters, with the net that drives each of them
proc clock_nets {root} {
  set parents [dict create $root ""]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} { continue }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { continue }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} { continue }
        set next [$output getNet]
        if {$next ne "NULL" && ![dict exists $parents $next]} {
          dict set parents $next $net
          lappend queue $next
        }
      }
    }
  }
  return $parents
}

proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set count 0
  foreach item $detached {
    lassign $item iterm root macro_pin
    set pin_x [[$macro_pin getBBox] xCenter]
    set pin_y [[$macro_pin getBBox] yCenter]
    set parents [clock_nets $root]

    # the leaf net nearest the pin, one that clocks registers
    set best ""
    dict for {net parent} $parents {
      if {$parent eq ""} { continue }
      set registers 0
      foreach load [$net getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
          incr registers
        }
      }
      if {!$registers} { continue }
      set driver [driver_of $net]
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of [$root getName] clocks registers near [[$iterm getInst] getName]"
    }
    if {$iterm ne $macro_pin} {
      $iterm connect [dict get $parents $best]
      incr count
      continue
    }

    # a copy of the leaf's driver on the leaf's own input net
    set leaf_driver [[driver_of $best] getInst]
    set master [$leaf_driver getMaster]
    set buffer [odb::dbInst_create $block $master sram_clock_[[$iterm getInst] getId]]
    set net [odb::dbNet_create $block "[$buffer getName]_net"]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} { continue }
      if {[$mterm getIoType] eq "INPUT"} {
        $pin connect [dict get $parents $best]
      } else {
        $pin connect $net
      }
    }
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    incr count
  }
  return $count
}

proc mean_latency {clock scene} {
  set found [::clock_arrival::sinks $clock]
  return [::clock_arrival::mean [dict get $found $scene]]
}

# The tester runs both clocks in phase in shift, and chains pass between them,
# so the ring clock's short tree is delayed at its root to meet the core tree.
proc delay_clock {clock reference scene cell} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set location [list [expr {[[$port getBBox] xCenter] / double([$block getDbUnitsPerMicron])}] \
    [expr {[[$port getBBox] yCenter] / double([$block getDbUnitsPerMicron]) - 2}]]
  estimate_parasitics -placement
  set gap [expr {[mean_latency $reference $scene] - [mean_latency $clock $scene]}]
  set added 0
  set step 0
  while {$gap > $step / 2} {
    insert_buffer -buffer_cell $cell -net [$port getNet] -location $location \
      -buffer_name ${clock}_delay -net_name ${clock}_delayed
    incr added
    estimate_parasitics -placement
    set last $gap
    set gap [expr {[mean_latency $reference $scene] - [mean_latency $clock $scene]}]
    set step [expr {$last - $gap}]
    if {$step <= 0} {
      error "a $cell at the root of $clock adds no delay"
    }
  }
  return [list $added [format %.1f $gap]]
}


# registers that an input reaches through at most three cells
proc input_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set nets [list $net]
    for {set depth 0} {$depth < 3} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} { continue }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master]} {
            dict set found $inst 1
          } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

# the clock gate, or the clock root, above a net of the tree
proc gate_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return root }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
}

# The tree builder places a gate by its own estimate of the branch below it,
# and a gate that drives a wide branch lands late. Each gate whose registers
# arrive more than the tolerance after the mean is hung one level higher in
# the tree.
proc advance_late_gates {clock scene tolerance} {
  set block [ord::get_db_block]
  set arrivals [register_arrivals $clock $scene]
  set sum 0.0
  dict for {key times} $arrivals {
    set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set offsets {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set key [string map {\\ {}} [$inst getName]]
    if {![dict exists $arrivals $key]} { continue }
    set times [dict get $arrivals $key]
    dict lappend offsets [gate_of [[$inst findITerm CLK] getNet]] [expr {([lindex $times 0] + [lindex $times 1]) / 2 - $mean}]
  }
  set moved {}
  dict for {gate values} $offsets {
    if {$gate eq "root"} { continue }
    set late [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$late <= $tolerance} { continue }
    set pin [[$block findInst $gate] findITerm CLK]
    set driver [[driver_of [$pin getNet]] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} { continue }
    set parent [[$driver findITerm A] getNet]
    $pin disconnect
    $pin connect $parent
    lappend moved [format "%s %.0f ps" $gate $late]
  }
  return $moved
}

# early and late arrival of each register clock pin at a scene, by instance
proc register_arrivals {clock scene} {
  set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} { continue }
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      dict set found [string map {\\ {}} [get_full_name $inst]] [list $early $late]
    }
  }
  return $found
}

# An input keeps 150 ps between its pin and its register, counted from the mean
# arrival, with no outside delay for hold, which leaves an input register only
# a few picoseconds between hold and setup. Its setup is taken at the early
# arrival at the slow corner and its hold at the late arrival at the fast one,
# so an input register off the mean of either moves to a copy of the nearest
# leaf whose registers meet both means, hung from that leaf's own driver net.
proc align_registers {insts clock slow fast tolerance} {
  set block [ord::get_db_block]
  set early [register_arrivals $clock $slow]
  set late [register_arrivals $clock $fast]
  foreach {name arrivals index} [list early $early 0 late $late 1] {
    set sum 0.0
    dict for {key times} $arrivals {
      set sum [expr {$sum + [lindex $times $index]}]
    }
    set mean($name) [expr {$sum / [dict size $arrivals]}]
  }
  set off {}
  dict for {key times} $early {
    if {![dict exists $late $key]} { continue }
    dict set off $key [expr {max(abs([lindex $times 0] - $mean(early)), abs([lindex [dict get $late $key] 1] - $mean(late)))}]
  }

  # leaves whose registers all meet both means
  set leaves {}
  set bad {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set key [string map {\\ {}} [$inst getName]]
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $off $key] || [dict get $off $key] > $tolerance} {
      dict set bad [$leaf getName] 1
      continue
    }
    set driver [driver_of $leaf]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
    dict set leaves [$leaf getName] [list [$driver getInst] [gate_of $leaf]]
  }
  foreach leaf [dict keys $bad] {
    dict unset leaves $leaf
  }
  if {![dict size $leaves]} {
    error "no leaf of $clock meets the mean within $tolerance ps"
  }

  # Registers off the mean are grouped by the good leaf nearest each under the
  # same gate, since a register can only move within its own gated branch, and
  # within reach, since a copy far from its leaf gets a wire that the leaf has not.
  set reach [expr {([info exists ::align_reach] ? $::align_reach : 15) * [$block getDbUnitsPerMicron]}]
  set groups {}
  foreach inst $insts {
    set key [string map {\\ {}} [$inst getName]]
    if {![dict exists $off $key] || [dict get $off $key] <= $tolerance} { continue }
    set gate [gate_of [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set best ""
    dict for {leaf item} $leaves {
      lassign $item driver leaf_gate
      if {$leaf_gate ne $gate} { continue }
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne "" && $best_distance <= $reach} {
      dict lappend groups $best $inst
    }
  }

  set moved 0
  dict for {leaf members} $groups {
    set driver [lindex [dict get $leaves $leaf] 0]
    set loads [expr {[llength [[$block findNet $leaf] getITerms]] - 1}]
    for {set first 0} {$first < [llength $members]} {incr first $loads} {
      set part [lrange $members $first [expr {$first + $loads - 1}]]
      set buffer [odb::dbInst_create $block [$driver getMaster] input_clock_[$driver getId]_$first]
      set net [odb::dbNet_create $block [$buffer getName]_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach inst $part {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $net
        lassign [$inst getLocation] px py
        incr x $px
        incr y $py
        incr moved
      }
      $buffer setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
      $buffer setPlacementStatus PLACED
    }
  }
  return [list $moved [dict size $leaves] [dict size $groups]]
}
