# Spare-cell clusters for later metal-only changes. Every cluster holds the mix
# below in RVT, tied low through its own tie cells, and is placed on whole sites
# in free row space and fixed, so that the timing-driven placement that follows
# flows the logic around it.

set spare_mix {
  INVx2_ASAP7_75t_R     inv  2
  NAND2x1_ASAP7_75t_R   nand 1
  NOR2x1_ASAP7_75t_R    nor  1
  AOI21x1_ASAP7_75t_R   aoi  1
  OAI21x1_ASAP7_75t_R   oai  1
  AOI22x1_ASAP7_75t_R   aoi  1
  OAI22x1_ASAP7_75t_R   oai  1
  XOR2x1_ASAP7_75t_R    xor  1
  BUFx8_ASAP7_75t_R     buf  1
  HB1xp67_ASAP7_75t_R   hold 1
  HB3xp67_ASAP7_75t_R   hold 1
  DFFHQNx1_ASAP7_75t_R  dff  2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16

# The hold cells match the don't-use pattern that keeps them out of synthesis
# and repair, where their delay is wasted area. A spare is only ever wired by
# hand, and a metal-only fix that adds hold delay has no other cell to use.

# largest distance, in um, from a cell of the level's logic to a cluster's centre
set spare_reach 24.0

proc spare_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_dbu {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# fixed objects in each row, as lists of {xMin xMax}
proc spare_occupancy {} {
  global spare_rows spare_busy
  set block [ord::get_db_block]
  set spare_rows {}
  array unset spare_busy
  set by_y [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set spare_busy($row) {}
    dict lappend by_y [$box yMin] $row
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      if {![dict exists $by_y $y]} { continue }
      foreach row [dict get $by_y $y] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
          lappend spare_busy($row) [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
}

# The first site origin at or near x in a row where width fits between fixed
# objects, searching outwards, or "" if the row has no such space within reach.
proc spare_fit {row x width} {
  global spare_busy
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set gap $site
  set x0 [$box xMin]
  set x1 [$box xMax]
  set base [expr {$x0 + (($x - $x0) / $site) * $site}]
  set limit [spare_dbu 12.0]
  for {set step 0} {$step <= $limit} {incr step $site} {
    foreach start [list [expr {$base - $step}] [expr {$base + $step}]] {
      if {$start < $x0 + $gap || $start + $width + $gap > $x1} { continue }
      set clear 1
      foreach span $spare_busy($row) {
        if {$start - $gap < [lindex $span 1] && $start + $width + $gap > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} { return $start }
    }
  }
  return ""
}

# one cluster at x y (um), in the three nearest rows that have room for a share
proc spare_cluster {name x y {copies 1}} {
  global spare_mix spare_tie spare_tie_fanout spare_rows spare_busy spare_clusters
  set db [ord::get_db]
  set block [ord::get_db_block]

  # cells and tie count
  set cells {}
  set inputs 0
  set index [dict create]
  for {set copy 0} {$copy < $copies} {incr copy} {
    foreach {master_name kind count} $spare_mix {
      set master [$db findMaster $master_name]
      for {set i 0} {$i < $count} {incr i} {
        set k [expr {[dict exists $index $kind] ? [dict get $index $kind] : 0}]
        dict set index $kind [expr {$k + 1}]
        lappend cells [list spare_${name}_$kind$k $master]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr inputs }
        }
      }
    }
  }
  set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set tie_master [$db findMaster $spare_tie]
  for {set k 0} {$k < $ties} {incr k} {
    lappend cells [list spare_${name}_tie$k $tie_master]
  }

  # three rows, shares balanced by width
  set shares {{} {} {}}
  set widths {0 0 0}
  set by_width {}
  foreach cell $cells {
    lappend by_width [list [[lindex $cell 1] getWidth] $cell]
  }
  foreach entry [lsort -integer -decreasing -index 0 $by_width] {
    set cell [lindex $entry 1]
    set row_index 0
    foreach i {1 2} {
      if {[lindex $widths $i] < [lindex $widths $row_index]} { set row_index $i }
    }
    lset shares $row_index [concat [lindex $shares $row_index] [list $cell]]
    set site_gap 54
    lset widths $row_index [expr {[lindex $widths $row_index] + [[lindex $cell 1] getWidth] + $site_gap}]
  }

  # nearest rows with room, by distance from the point to the share's place
  set px [spare_dbu $x]
  set py [spare_dbu $y]
  set used {}
  set saved {}
  set plan {}
  foreach share $shares width $widths {
    set best ""
    foreach entry $spare_rows {
      lassign $entry row x0 y0 x1 y1
      if {$row in $used} { continue }
      set dy [expr {abs(($y0 + $y1) / 2 - $py)}]
      if {$dy > [spare_dbu 12.0]} { continue }
      set cx [expr {max($x0, min($x1, $px - $width / 2))}]
      if {abs($cx + $width / 2 - $px) > [spare_dbu 12.0]} { continue }
      set start [spare_fit $row $cx $width]
      if {$start eq ""} { continue }
      set cost [expr {hypot($start + $width / 2 - $px, $dy)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $start]
      }
    }
    if {$best eq ""} {
      # nothing is created unless every share has its place
      foreach {row spans} $saved {
        set spare_busy($row) $spans
      }
      error "spare cluster $name has no room near $x $y um"
    }
    lassign $best cost row start
    lappend used $row
    lappend saved $row $spare_busy($row)
    set cursor $start
    foreach cell $share {
      set master [lindex $cell 1]
      lappend spare_busy($row) [list $cursor [expr {$cursor + [$master getWidth]}]]
      incr cursor [expr {[$master getWidth] + 54}]
    }
    lappend plan $share $row $start
  }
  foreach {share row start} $plan {
    set orient [$row getOrient]
    set row_y [[$row getBBox] yMin]
    set cursor $start
    foreach cell $share {
      lassign $cell inst_name master
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      incr cursor [expr {[$master getWidth] + 54}]
    }
  }

  # every input on a tie net, the gates kept from repair
  set loads {}
  foreach cell $cells {
    lassign $cell inst_name master
    set inst [$block findInst $inst_name]
    if {[$master getName] eq $spare_tie} { continue }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        lappend loads [$inst findITerm [$mterm getName]]
      }
    }
  }
  for {set k 0} {$k < $ties} {incr k} {
    set tie [$block findInst spare_${name}_tie$k]
    set net [odb::dbNet_create $block spare_${name}_low$k]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $loads [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
  }
  foreach cell $cells {
    if {![string match DFF* [[lindex $cell 1] getName]]} {
      [$block findInst [lindex $cell 0]] setDoNotTouch 1
    }
  }

  # the centre of what was placed
  set xs {}
  set ys {}
  foreach cell $cells {
    set box [[$block findInst [lindex $cell 0]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  dict set spare_clusters $name $centre
  return $centre
}

# Grid over a box: the fewest columns and rows whose cell's half-diagonal is
# within reach.
proc spare_grid {x0 y0 x1 y1 reach} {
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best ""
  for {set columns 1} {$columns <= 20} {incr columns} {
    set half_x [expr {$width / (2.0 * $columns)}]
    if {$half_x >= $reach} { continue }
    set half_y [expr {sqrt($reach * $reach - $half_x * $half_x)}]
    set rows [expr {int(ceil($height / (2.0 * $half_y)))}]
    if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
  }
  lassign $best columns rows
  set points {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {$x0 + ($i + 0.5) * $width / $columns}] [expr {$y0 + ($j + 0.5) * $height / $rows}]]
    }
  }
  return $points
}

# The level's logic cells, and their centres in um. Where a level asks, its
# signal pins count too, because the port buffers that repair puts at them come
# after the spares.
proc spare_logic {} {
  global spare_pins
  set block [ord::get_db_block]
  set points {}
  if {[info exists spare_pins] && $spare_pins} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} { continue }
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend points [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} { continue }
    set box [$inst getBBox]
    lappend points [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $points
}

proc spare_unit_centre {patterns} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend xs [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "no instance matches $patterns"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# the core, and no channels, unless the level's setup says otherwise
if {[info procs spare_regions] eq ""} {
  proc spare_regions {} {
    set block [ord::get_db_block]
    set box [$block getCoreArea]
    return [list [list [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]] {}]
  }
}

# Unit clusters first, then the grid over each box less the points that a unit
# cluster already serves, then channel clusters, then a cluster at the farthest
# cell of the logic until every cell is within reach.
proc place_spares {boxes channels units} {
  global spare_reach spare_clusters
  set spare_clusters [dict create]
  spare_occupancy

  set taken 0
  foreach {letter patterns count} $units {
    lassign [spare_unit_centre $patterns] x y
    if {$count == 1} {
      spare_cluster ${letter}0 $x $y
    } else {
      # a unit that takes more than one cluster gets them side by side
      for {set i 0} {$i < $count} {incr i} {
        spare_cluster $letter$i [expr {$x + ($i - ($count - 1) / 2.0) * 6.0}] $y
      }
    }
    incr taken $count
  }

  set grid 0
  foreach box $boxes {
    foreach point [spare_grid {*}$box $spare_reach] {
      lassign $point x y
      set served 0
      dict for {name centre} $spare_clusters {
        if {hypot([spare_um [lindex $centre 0]] - $x, [spare_um [lindex $centre 1]] - $y) < $spare_reach / 2} {
          set served 1
        }
      }
      if {$served} { continue }
      spare_cluster g$grid $x $y
      incr grid
    }
  }

  set channel_count 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set along [expr {sqrt($spare_reach * $spare_reach - pow(($x1 - $x0) / 2.0, 2))}]
    set count [expr {int(ceil(($y1 - $y0) / (2.0 * $along)))}]
    for {set i 0} {$i < $count} {incr i} {
      spare_cluster c$channel_count [expr {($x0 + $x1) / 2.0}] [expr {$y0 + ($i + 0.5) * ($y1 - $y0) / $count}]
      incr channel_count
    }
  }

  # fill-in where the grid left a cell out of reach
  set logic [spare_logic]
  set nearest {}
  foreach point $logic {
    lappend nearest 1e9
  }
  set fill 0
  set fresh [dict keys $spare_clusters]
  while 1 {
    set worst -1
    set worst_distance 0
    set i 0
    foreach point $logic {
      set distance [lindex $nearest $i]
      foreach name $fresh {
        set centre [dict get $spare_clusters $name]
        set d [expr {hypot([spare_um [lindex $centre 0]] - [lindex $point 0], [spare_um [lindex $centre 1]] - [lindex $point 1])}]
        if {$d < $distance} { set distance $d }
      }
      lset nearest $i $distance
      if {$distance > $worst_distance} {
        set worst_distance $distance
        set worst $i
      }
      incr i
    }
    if {$worst_distance <= $spare_reach} { break }
    lassign [lindex $logic $worst] x y
    if {[catch {spare_cluster f$fill $x $y}]} {
      # a pin with no rows within reach, such as one over a partition
      lset nearest $worst 0.0
      set fresh {}
      continue
    }
    set fresh [list f$fill]
    incr fill
    if {$fill > 50} {
      error "spare fill-in does not converge: a cell at $x $y um is [format %.1f $worst_distance] um from a cluster"
    }
  }

  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { incr cells }
  }
  return "[dict size $spare_clusters] clusters ($taken by units, $grid on the grid, $channel_count in channels,\
    $fill filled in), $cells cells, farthest logic [format %.1f $worst_distance] um"
}
