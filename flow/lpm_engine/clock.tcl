set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set partitions {u_dispatcher u_pipeline_0 u_pipeline_1 u_pipeline_2 u_pipeline_3}
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set_wire_rc -clock -layer M6

# the top region's own trees, with the partitions' clock pins set aside
foreach clock {clk ring_clk} {
  foreach name $partitions {
    [[$block findInst $name] findITerm $clock] disconnect
  }
}
set detached [detach_macro_clocks]
build_clock_tree 30 45 24 $tree_buffers
puts "macro clocks: [attach_macro_clocks $detached] on the register tree"

# Each clock reaches the partitions' pins by a trunk of its own from a root
# beside its port, in the channel between pipelines 1 and 2. A buffer in each
# of the next channels out feeds a leaf for each pipeline beside it, and the
# west one also the dispatcher's leaf, one channel further. Every pin thus has
# three buffers above it, and its own leaf, ahead of which delay cells drive
# short wires.
proc place_cell {master name x y} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * $unit)}] [expr {int($y * $unit)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name driver loads} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

set channels {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set low [[[$block findInst $west] getBBox] xMax]
  set high [[[$block findInst $east] getBBox] xMin]
  lappend channels [expr {($low + $high) / 2.0 / $unit}]
}
lassign $partitions dispatcher pipeline_0 pipeline_1 pipeline_2 pipeline_3
set die_top [expr {double([[$block getDieArea] yMax]) / $unit}]
foreach clock {clk ring_clk} y [list 2.0 [expr {$die_top - 2.0}]] {
  set pins {}
  foreach name $partitions {
    dict set pins $name [[$block findInst $name] findITerm $clock]
  }
  set root [place_cell BUFx24_ASAP7_75t_L ${clock}_trunk_root [lindex $channels 2] $y]
  [$root findITerm A] connect [[$block findBTerm $clock] getNet]
  set west [place_cell BUFx16f_ASAP7_75t_L ${clock}_trunk_west [lindex $channels 1] $y]
  set east [place_cell BUFx16f_ASAP7_75t_L ${clock}_trunk_east [lindex $channels 3] $y]
  clock_net ${clock}_trunk_net $root [list [$west findITerm A] [$east findITerm A]]
  set leaves {}
  foreach name $partitions channel [list 0 1 1 3 3] {
    set leaf [place_cell BUFx12f_ASAP7_75t_L ${clock}_leaf_$name [lindex $channels $channel] $y]
    clock_net ${clock}_pin_$name $leaf [list [dict get $pins $name]]
    dict set leaves $name [$leaf findITerm A]
  }
  clock_net ${clock}_west_net $west [lmap name [list $dispatcher $pipeline_0 $pipeline_1] {dict get $leaves $name}]
  clock_net ${clock}_east_net $east [lmap name [list $pipeline_2 $pipeline_3] {dict get $leaves $name}]
}

estimate_by_rules
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# A partition's registers see its pin's arrival plus its view's insertion
# delay, the middle of the earliest and latest register at the pin's slew.
proc view_insertion {inst clock scene} {
  global view_tables
  set cell [get_property [get_cells $inst] ref_name]
  set corner [lindex [split $scene _] end]
  set key $cell/$corner/$clock
  if {![info exists view_tables($key)]} {
    set file [open build/$cell/${cell}_$corner.lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set section [string range $text $start $end]
    set tail {_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}
    foreach kind {min max} {
      regexp $kind$tail $section -> template values
      set table($kind) [split $values ,]
    }
    regexp [string map [list NAME $template] {NAME\)\s*\{[^\}]*index_1\("([^"]*)"}] $text -> index
    set view_tables($key) [list [split $index ,] $table(min) $table(max)]
  }
  lassign $view_tables($key) index low high
  with_output_to_variable text [list report_slews -scene $scene [get_pins $inst/$clock]]
  regexp {\^ ([\d.]+):([\d.]+)} $text -> early late
  set slew [expr {($early + $late) / 2}]
  set at [expr {min([llength $index] - 2, max(0, [llength [lmap value $index {if {$value <= $slew} {set value} else continue}]] - 1))}]
  set share [expr {($slew - [lindex $index $at]) / ([lindex $index $at+1] - [lindex $index $at])}]
  set total 0.0
  foreach values [list $low $high] {
    set total [expr {$total + [lindex $values $at] + $share * ([lindex $values $at+1] - [lindex $values $at])}]
  }
  return [expr {$total / 2}]
}

proc pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  regexp {\^\) r ([\d.]+):([\d.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}

# mean register arrival behind a clock pin of the trees
proc group_arrival {group scene} {
  lassign $group kind clock name
  if {$kind eq "top"} {
    return [mean_latency $clock $scene]
  }
  return [expr {[pin_arrival [get_pins $name/$clock] $scene] + [view_insertion $name $clock $scene]}]
}

# Every group of registers, the top region's and each partition's on either
# clock, is delayed to the latest, so the clocks meet at every level as the
# partitions' own trees meet inside them. Delay cells go on the root of the
# top region's tree or on a partition's leaf.
set scene func_slow
set groups {}
foreach clock {clk ring_clk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[$iterm getInst] getName] ne "${clock}_trunk_root"} {
      lappend groups [list top $clock [$iterm getInst]]
    }
  }
  foreach name $partitions {
    lappend groups [list partition $clock $name]
  }
}
set arrivals [lmap group $groups {group_arrival $group $scene}]
set target [tcl::mathfunc::max {*}$arrivals]
foreach group $groups arrival $arrivals {
  lassign $group kind clock name
  if {$kind eq "top"} {
    set load [$name findITerm A]
    set label "$clock top region"
  } else {
    set load [[$block findInst ${clock}_leaf_$name] findITerm A]
    set label "$clock $name"
  }
  set added 0
  set gap [expr {$target - $arrival}]
  set step 20.0
  while {$gap > $step / 2} {
    lassign [[$load getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [[$load getInst] getName]/[[$load getMTerm] getName] \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
      -buffer_name ${clock}_delay -net_name ${clock}_delayed
    incr added
    estimate_parasitics -placement
    set last $gap
    set gap [expr {$target - [group_arrival $group $scene]}]
    set step [expr {$last - $gap}]
    if {$step <= 0} {
      error "a delay cell adds nothing to $label"
    }
  }
  puts [format "clock arrival %s: %.1f ps, %d delay cells, %.1f ps from the latest" $label [expr {$target - $gap}] $added $gap]
}
