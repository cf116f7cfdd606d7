proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set folder $::env(SPARES_FOLDER)
set level [file tail [file normalize $folder]]
set database $folder/final.odb
set chain_file $folder/scan_chains.txt
set flow [setting SPARES_FLOW flow]
set spares_script $flow/lib/spares.tcl
file mkdir [file dirname $::env(SPARES_REPORT)]
set report [open $::env(SPARES_REPORT) w]

set distance_limit 25.0
set unit_limit 10.0
set channel_gap_limit 50.0
set channel_end_limit 25.0
set share_limits {0.8 2.5}
set partition_masters {lpm_dispatcher lpm_pipeline}

proc say {text} {
  puts $text
  puts $::report $text
}

proc fault {item text} {
  dict lappend ::faults $item $text
}

# Five lines of each failing item are printed, then the count of the rest.
proc finish {} {
  if {[dict size $::faults] == 0} {
    say "PASS spares of $::level"
    close $::report
    exit 0
  }
  dict for {item texts} $::faults {
    foreach text [lrange $texts 0 4] {
      say "FAIL spares: $::level $item: $text"
    }
    if {[llength $texts] > 5} {
      say "FAIL spares: $::level $item: [expr {[llength $texts] - 5}] more"
    }
  }
  say "FAIL spares of $::level: [join [dict keys $::faults] {, }]"
  close $::report
  exit 1
}

proc um {value} {
  return [expr {double($value) / $::unit}]
}

proc place {x y} {
  return [format "(%.2f, %.2f)" $x $y]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]]
}

# The flow scripts run tool commands as well, so only their top-level set commands
# are evaluated, in a safe interpreter.
proc read_settings {path names} {
  if {[catch {open $path} file]} {
    return -code error "cannot read $path"
  }
  set text [read $file]
  close $file
  set reader [interp create -safe]
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} { continue }
    if {[regexp {^\s*set\s} $command]} {
      catch {interp eval $reader $command}
    }
    set command ""
  }
  set values {}
  foreach name $names {
    if {[interp eval $reader [list info exists $name]]} {
      dict set values $name [interp eval $reader [list set $name]]
    }
  }
  interp delete $reader
  return $values
}

# The mix is read as master and count pairs, or as master, cell token and count
# triples.
proc mix_pairs {mix} {
  set length [llength $mix]
  set pairs {}
  if {$length && $length % 2 == 0} {
    foreach {master count} $mix {
      if {![string is integer -strict $count]} {
        set pairs {}
        break
      }
      lappend pairs $master $count
    }
  }
  if {[llength $pairs] == 0 && $length && $length % 3 == 0} {
    foreach {master token count} $mix {
      if {![string is integer -strict $count] || [string is integer -strict $token]} {
        set pairs {}
        break
      }
      lappend pairs $master $count
    }
  }
  if {[llength $pairs] == 0} {
    return -code error "is neither master and count pairs nor master, cell and count triples"
  }
  return $pairs
}

set faults {}

# database
if {![file exists $database]} {
  fault database "$database is missing"
  finish
}
if {[catch {read_db $database} message]} {
  fault database "cannot read $database: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fault database "$database holds no block"
  finish
}
set unit [$block getDbUnitsPerMicron]
set design [$block getName]
say "spares of $level ($design from $database)"

# cells of the level
set logic {}
set spares {}
set clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    if {![regexp {^spare_(([a-z]+)[0-9]+)_([a-z]+[0-9]*)$} $name -> cluster letter token]} {
      fault names "$name does not read spare_<cluster>_<cell>"
      continue
    }
    lappend spares $inst
    dict lappend clusters $cluster $inst
    set tie [string match TIE* [$master getName]]
    if {$tie != [string match tie* $token]} {
      fault names "$name is a [$master getName]"
    }
    continue
  }
  if {[$master isBlock]} { continue }
  set type [$master getType]
  if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} { continue }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { continue }
  lappend logic $inst
}
say "logic cells: [llength $logic]"
if {[llength $spares] == 0} {
  fault none "$design in $database holds no spare cells (spare_*)"
  finish
}

# spares by master
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set gates {}
set counts {}
set tie_counts {}
foreach inst $spares {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    dict incr tie_counts $master
  } else {
    dict incr counts $master
    lappend gates $inst
  }
  if {![$inst isPlaced]} {
    fault placement "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  foreach block_inst $blocks {
    set other [$block_inst getBBox]
    if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      fault placement "[$inst getName] at [place [um [$box xMin]] [um [$box yMin]]] um lies on [$block_inst getName]"
    }
  }
}
say "spare cells: [llength $spares], ties [expr {[llength $spares] - [llength $gates]}]"
say [format "  %-24s %6s" master cells]
foreach master [lsort [dict keys $counts]] {
  say [format "  %-24s %6d" $master [dict get $counts $master]]
}
foreach master [lsort [dict keys $tie_counts]] {
  say [format "  %-24s %6d  tie" $master [dict get $tie_counts $master]]
}
say "FIGURE spares_${level}_cells [llength $spares]"
say "FIGURE spares_${level}_ties [expr {[llength $spares] - [llength $gates]}]"

# clusters by letter
set letters {}
foreach cluster [dict keys $clusters] {
  regexp {^[a-z]+} $cluster letter
  dict incr letters $letter
}
say "clusters: [dict size $clusters]"
say [format "  %-6s %8s" letter clusters]
foreach letter [lsort [dict keys $letters]] {
  say [format "  %-6s %8d" $letter [dict get $letters $letter]]
}
say "FIGURE spares_${level}_clusters [dict size $clusters]"

# the contract of the spare script
set mix {}
set tie_fanout 0
if {[catch {read_settings $spares_script {spare_mix spare_tie_fanout}} settings]} {
  fault settings $settings
} else {
  if {![dict exists $settings spare_tie_fanout]} {
    fault settings "$spares_script sets no spare_tie_fanout"
  } else {
    set tie_fanout [dict get $settings spare_tie_fanout]
    if {![string is integer -strict $tie_fanout] || $tie_fanout < 1} {
      fault settings "spare_tie_fanout of $spares_script is $tie_fanout"
    }
  }
  if {![dict exists $settings spare_mix]} {
    fault settings "$spares_script sets no spare_mix"
  } elseif {[catch {mix_pairs [dict get $settings spare_mix]} pairs]} {
    fault settings "spare_mix of $spares_script $pairs"
  } else {
    foreach {master count} $pairs {
      if {![string match *_ASAP7_75t_* $master]} {
        set master ${master}_ASAP7_75t_R
      }
      if {$count < 1} {
        fault settings "spare_mix asks for $count of $master"
      } elseif {[[ord::get_db] findMaster $master] eq "NULL"} {
        fault settings "spare_mix names $master, which no library of $database holds"
      } else {
        dict incr mix $master $count
      }
    }
    if {![dict exists $mix TIELOx1_ASAP7_75t_R]} {
      dict set mix TIELOx1_ASAP7_75t_R 1
    }
  }
}

# Unit triples are taken as a list of three-element lists or as one flat list.
set units {}
set unit_letters {}
set setup_file $flow/$design/setup.tcl
if {[catch {read_settings $setup_file spare_units} setup]} {
  fault settings $setup
} elseif {![dict exists $setup spare_units]} {
  fault settings "$setup_file sets no spare_units"
} elseif {[catch {llength [dict get $setup spare_units]}]} {
  fault settings "spare_units of $setup_file is not a list"
} else {
  set units [dict get $setup spare_units]
  if {[llength $units] && [llength [lsearch -all -not [lmap item $units {llength $item}] 3]] == 0} {
    set units [concat {*}$units]
  }
  if {[llength $units] % 3} {
    fault settings "spare_units of $setup_file is not a list of letter, patterns and count triples"
    set units {}
  }
  foreach {letter patterns count} $units {
    if {![regexp {^[a-z]+$} $letter] || $letter in {g f c} || $letter in $unit_letters} {
      fault settings "spare_units of $setup_file gives the letter '$letter' twice or as a grid, fill-in or channel letter"
    }
    if {![string is integer -strict $count] || $count < 1} {
      fault settings "spare_units of $setup_file asks for $count clusters of $letter"
    }
    lappend unit_letters $letter
  }
}
if {[dict exists $faults settings]} { finish }

# Each cluster must hold at least the mix, and a unit cluster may hold several.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_masters} {
    lappend partitions $inst
  }
}
set allowed [concat g f $unit_letters [expr {[llength $partitions] ? "c" : ""}]]
dict for {cluster members} $clusters {
  regexp {^[a-z]+} $cluster letter
  if {$letter ni $allowed} {
    fault names "cluster $cluster has a letter that neither the grid, fill-in, channels nor spare_units of $setup_file give"
  }
  set held {}
  foreach inst $members {
    dict incr held [[$inst getMaster] getName]
  }
  set missing {}
  dict for {master count} $mix {
    set found [expr {[dict exists $held $master] ? [dict get $held $master] : 0}]
    if {$found < $count} {
      lappend missing "$master $found of $count"
    }
  }
  if {[llength $missing]} {
    fault mix "cluster $cluster lacks [join $missing {, }]"
  }
}

# Ties, open outputs and dont_touch. An input counts as tied when its net has one
# driver, the output of a spare tie.
proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers "port [$bterm getName]"
    }
  }
  return $drivers
}

# A metal-only change lists the spares that it wired up (spares_used.txt in the
# level's folder, the instance in the third column); those are counted as used
# and no longer judged as idle spares.
set used {}
if {[file exists $folder/spares_used.txt]} {
  set file [open $folder/spares_used.txt]
  foreach line [split [read $file] \n] {
    if {[llength $line] >= 3} {
      dict set used [lindex $line 2] 1
    }
  }
  close $file
  foreach name [dict keys $used] {
    if {[lsearch -exact [lmap inst $spares {$inst getName}] $name] < 0} {
      fault names "$folder/spares_used.txt names $name, which is no spare of the database"
    }
  }
  say "spares used by a change: [dict size $used]"
  say "FIGURE spares_${level}_used [dict size $used]"
}

set tie_names {}
foreach inst $spares {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    dict set tie_names [$inst getName] 1
  }
}
foreach inst $spares {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $used $name]} {
    if {![$inst isDoNotTouch]} {
      fault dont_touch "$name ($master), used by the change, is not dont_touch"
    }
    continue
  }
  set kind gate
  if {[string match TIE* $master]} {
    set kind tie
  } elseif {[[$inst getMaster] isSequential] || [string match DFF* $master]} {
    set kind flop
  }
  if {$kind eq "gate" && ![$inst isDoNotTouch]} {
    fault dont_touch "$name ($master) is not dont_touch"
  }
  if {$kind eq "flop" && [$inst isDoNotTouch]} {
    fault flop "$name ($master) is dont_touch"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    set pin "$name/[$mterm getName]"
    set net [$iterm getNet]
    set open [expr {$net eq "NULL" || $net eq ""}]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$open} { continue }
      set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$kind eq "tie"} {
        if {$others > $tie_fanout} {
          fault tie "$pin drives $others pins on [$net getName], more than $tie_fanout"
        }
      } elseif {$others > 0} {
        fault output "$pin is connected to $others pins on [$net getName]"
      }
      continue
    }
    set item [expr {$kind eq "flop" ? "flop" : "tie"}]
    if {$open} {
      fault $item "$pin is unconnected"
      continue
    }
    set drivers [driver_of $net]
    set tied [expr {[llength $drivers] == 1 && [dict exists $tie_names [lindex [split [lindex $drivers 0] /] 0]]}]
    if {!$tied} {
      fault $item "$pin is on [$net getName], driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}]"
    }
  }
}

# scan chains
if {[catch {open $chain_file} file]} {
  fault chain "cannot read $chain_file"
} else {
  set spare_names {}
  foreach inst $spares {
    dict set spare_names [$inst getName] 1
  }
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[string trim $line] eq ""} { continue }
    if {[catch {llength $line} length] || $length < 2 || ![string is integer -strict [lindex $line 0]] \
        || [lindex $line 1] != $length - 2} {
      fault chain "$chain_file:$number is not a chain line (index, count, members)"
      continue
    }
    foreach member [lrange $line 2 end] {
      if {[dict exists $spare_names $member] || [string match spare_* $member]} {
        fault chain "$member is on chain [lindex $line 0] of $chain_file"
      }
    }
  }
  close $file
}

# share of the logic
set share [expr {[llength $logic] ? 100.0 * [llength $spares] / [llength $logic] : 0.0}]
say [format "share: %d spare cells over %d logic cells, %.2f%%" [llength $spares] [llength $logic] $share]
say [format "FIGURE spares_%s_share_pct %.2f" $level $share]
lassign $share_limits low high
if {$share < $low || $share > $high} {
  fault share [format "%.2f%% of the logic cells, outside %s to %s%%" $share $low $high]
}

# Nearest spare gate of every logic cell, searched by rings of 10 um buckets
# around the cell's own bucket.
set bucket 10.0
foreach inst $gates {
  lassign [centre $inst] x y
  lappend grid([expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}]) [list $x $y [$inst getName]]
}
set die [$block getDieArea]
set rings [expr {int(ceil(max([um [$die dx]], [um [$die dy]]) / $bucket)) + 1}]

proc nearest {x y} {
  global grid bucket rings
  set column [expr {int(floor($x / $bucket))}]
  set row [expr {int(floor($y / $bucket))}]
  set best Inf
  set found ""
  for {set ring 0} {$ring <= $rings} {incr ring} {
    if {$best <= ($ring - 1) * $bucket} { break }
    set keys {}
    if {$ring == 0} {
      lappend keys $column,$row
    } else {
      for {set i -$ring} {$i <= $ring} {incr i} {
        lappend keys [expr {$column + $i}],[expr {$row - $ring}] [expr {$column + $i}],[expr {$row + $ring}]
      }
      for {set j [expr {1 - $ring}]} {$j < $ring} {incr j} {
        lappend keys [expr {$column - $ring}],[expr {$row + $j}] [expr {$column + $ring}],[expr {$row + $j}]
      }
    }
    foreach key $keys {
      if {![info exists grid($key)]} { continue }
      foreach spare $grid($key) {
        lassign $spare spare_x spare_y name
        set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
        if {$distance < $best} {
          set best $distance
          set found $name
        }
      }
    }
  }
  return [list $best $found]
}

if {[llength $gates] == 0} {
  fault distance "no spare gates, only ties"
} elseif {[llength $logic]} {
  set worst -1.0
  foreach inst $logic {
    lassign [centre $inst] x y
    lassign [nearest $x $y] distance spare
    if {$distance > $worst} {
      set worst $distance
      set farthest [list [$inst getName] $x $y $spare]
    }
  }
  lassign $farthest name x y spare
  say [format "farthest logic cell: %s at %s um, %.2f um from %s" $name [place $x $y] $worst $spare]
  say [format "FIGURE spares_%s_farthest_um %.2f" $level $worst]
  if {$worst > $distance_limit} {
    fault distance [format "%s at %s um lies %.2f um from the nearest spare gate (%s), more than %.0f um" \
      $name [place $x $y] $worst $spare $distance_limit]
  }
}

proc cluster_box {members} {
  set boxes [lmap inst $members {$inst getBBox}]
  return [list [um [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] \
    [um [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] \
    [um [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] \
    [um [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]]
}

# unit clusters beside their unit
foreach {letter patterns count} $units {
  set unit_cells {}
  foreach inst $logic {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend unit_cells $inst
        break
      }
    }
  }
  if {[llength $unit_cells] == 0} {
    fault "unit $letter" "no logic cell matches $patterns"
    continue
  }
  lassign [cluster_box $unit_cells] left bottom right top
  say [format "unit %s (%s): %d cells in (%.2f, %.2f) to (%.2f, %.2f) um, %d clusters wanted" \
    $letter $patterns [llength $unit_cells] $left $bottom $right $top $count]
  set found 0
  dict for {cluster members} $clusters {
    if {![regexp "^${letter}\[0-9\]+\$" $cluster]} { continue }
    incr found
    lassign [cluster_box $members] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set distance [expr {hypot(max($left - $x, 0, $x - $right), max($bottom - $y, 0, $y - $top))}]
    say [format "  %-8s centre %s um, %.2f um from the unit" $cluster [place $x $y] $distance]
    if {$distance > $unit_limit} {
      fault "unit $letter" [format "cluster %s at %s um lies %.2f um from the unit's cells, more than %.0f um" \
        $cluster [place $x $y] $distance $unit_limit]
    }
  }
  if {$found < $count} {
    fault "unit $letter" "$found clusters beside $patterns, $count wanted"
  }
}

# Channel clusters at the top. A channel runs the height that its two neighbours
# share, and the gaps are taken between cluster centres along it.
if {[llength $partitions]} {
  set region [$block findRegion top_region]
  if {$region eq "NULL" || $region eq "" || [llength [$region getBoundaries]] == 0} {
    fault channel "$design has partitions but no top_region"
  } else {
    set sides {}
    foreach inst $partitions {
      set box [$inst getBBox]
      lappend sides [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    set box [lindex [$region getBoundaries] 0]
    lappend sides [list top_region [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set sides [lsort -real -index 1 $sides]
    set channels {}

    # the west margin, between the die's edge and the first partition
    set die [$block getDieArea]
    set first [lindex $sides 0]
    if {[lindex $first 1] > [um [$die xMin]]} {
      lappend channels [list "die edge to [lindex $first 0]" [um [$die xMin]] [lindex $first 1] \
        [lindex $first 2] [lindex $first 4]]
    }
    foreach west [lrange $sides 0 end-1] east [lrange $sides 1 end] {
      lappend channels [list "[lindex $west 0] to [lindex $east 0]" [lindex $west 3] [lindex $east 1] \
        [expr {max([lindex $west 2], [lindex $east 2])}] [expr {min([lindex $west 4], [lindex $east 4])}]]
    }
    set placed {}
    dict for {cluster members} $clusters {
      if {![regexp {^c[0-9]+$} $cluster]} { continue }
      lassign [cluster_box $members] x1 y1 x2 y2
      set home ""
      foreach channel $channels {
        lassign $channel name left right bottom top
        if {$x1 >= $left && $x2 <= $right && $y1 >= $bottom && $y2 <= $top} {
          set home $name
        }
      }
      if {$home eq ""} {
        fault channel [format "cluster %s in (%.2f, %.2f) to (%.2f, %.2f) um lies in no channel" $cluster $x1 $y1 $x2 $y2]
      } else {
        dict lappend placed $home [list $cluster [expr {($y1 + $y2) / 2}]]
      }
    }
    say [format "channels: clusters at most %.0f um apart and %.0f um from either end" $channel_gap_limit $channel_end_limit]
    foreach channel $channels {
      lassign $channel name left right bottom top
      if {![dict exists $placed $name]} {
        say [format "  %-28s x %.2f to %.2f um: no clusters" $name $left $right]
        fault channel "no cluster in the channel $name"
        continue
      }
      set along [lsort -real -index 1 [dict get $placed $name]]
      set positions [lmap item $along {lindex $item 1}]
      set gaps {}
      foreach low [lrange $positions 0 end-1] high [lrange $positions 1 end] {
        lappend gaps [expr {$high - $low}]
      }
      set first [expr {[lindex $positions 0] - $bottom}]
      set last [expr {$top - [lindex $positions end]}]
      set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0.0}]
      say [format "  %-28s x %.2f to %.2f um: %d clusters at y %s um, widest gap %.2f, ends %.2f and %.2f um" \
        $name $left $right [llength $along] [join [lmap position $positions {format %.1f $position}] ", "] \
        $widest $first $last]
      if {$first > $channel_end_limit || $last > $channel_end_limit} {
        fault channel [format "%s: the first and last clusters lie %.2f and %.2f um from the ends, more than %.0f um" \
          $name $first $last $channel_end_limit]
      }
      foreach gap $gaps low [lrange $along 0 end-1] high [lrange $along 1 end] {
        if {$gap > $channel_gap_limit} {
          fault channel [format "%s: %s and %s lie %.2f um apart, more than %.0f um" $name [lindex $low 0] \
            [lindex $high 0] $gap $channel_gap_limit]
        }
      }
    }
  }
}

finish
