proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Each plain flop is rebuilt as its scan twin under the same name, because the
# database cannot swap masters whose pins differ. SI stays open until stitching.
proc scan_swap {table} {
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $table $old_master]} { continue }
    set master [[ord::get_db] findMaster [dict get $table $old_master]]
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    incr count
  }
  return $count
}

# The clock port behind a flop, through buffers, inverters and clock gates, so
# that a gated branch of clk counts as clk.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName][expr {$inverted ? { inverted} : {}}]"
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} { break }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  error "the clock of [$inst getName] does not come from a clock port"
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# west half up, east half down
proc serpentine {items} {
  set items [lsort -integer -index 0 $items]
  set half [expr {[llength $items] / 2}]
  set up [lsort -integer -index 1 [lrange $items 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $items $half end]]
  return [concat $up $down]
}

# the island goes into the gap of the path where it adds the least wire
proc insert_island {path island} {
  set best ""
  for {set gap 1} {$gap < [llength $path]} {incr gap} {
    set before [lindex $path [expr {$gap - 1}]]
    set after [lindex $path $gap]
    foreach order [list $island [lreverse $island]] {
      set cost [expr {[manhattan $before [lindex $order 0]] + [manhattan [lindex $order end] $after]
        - [manhattan $before $after]}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set result [concat [lrange $path 0 [expr {$gap - 1}]] $order [lrange $path $gap end]]
      }
    }
  }
  return $result
}

# The flops of the clock that most flops take (clk), on which the constraints
# time the scan ports, are cut into one strip by x for each chain. A chain
# climbs the west half of its strip and comes down the east half, so both its
# ends lie near the scan pins on the south edge. The flops of each other clock
# stay together as one island in the chain whose strip holds the island's
# middle, and that chain takes fewer flops of its own to keep the lengths even.
# Chains of ring_clk flops alone were tried, but their scan ports, timed on clk,
# then reached the ring flops at the north edge across the die and missed setup
# in function by up to 88 ps after the clock tree.
proc scan_stitch {chains limit base chain_file} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend domains [clock_source $inst] [list $x $y $inst]
    }
  }
  set total 0
  set port_clock ""
  dict for {clock flops} $domains {
    incr total [llength $flops]
    if {$port_clock eq "" || [llength $flops] > [llength [dict get $domains $port_clock]]} {
      set port_clock $clock
    }
  }
  set length [expr {int(ceil(double($total) / $chains))}]
  if {$length > $limit} {
    error "$total scan flops do not fit $chains chains of $limit"
  }

  set everything [lsort -integer -index 0 [concat {*}[dict values $domains]]]
  set sizes {}
  set bounds {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set next [expr {($chain + 1) * $total / $chains}]
    lappend sizes [expr {$next - $first}]
    lappend bounds [lindex $everything [expr {$next - 1}] 0]
  }

  set islands [lrepeat $chains {}]
  dict for {clock flops} $domains {
    if {$clock eq $port_clock} { continue }
    set middle [lindex [lsort -integer -index 0 $flops] [expr {[llength $flops] / 2}] 0]
    set host 0
    while {$host < $chains - 1 && $middle > [lindex $bounds $host]} {
      incr host
    }
    lset islands $host [linsert [lindex $islands $host] end $flops]
    lset sizes $host [expr {[lindex $sizes $host] - [llength $flops]}]
    if {[lindex $sizes $host] < 2} {
      error "the [llength $flops] flops on $clock leave chain [expr {$base + $host}] too few flops on $port_clock for its ends"
    }
  }

  set flops [lsort -integer -index 0 [dict get $domains $port_clock]]
  set start 0
  set latches 0
  set out [open $chain_file w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [lindex $sizes $chain]
    set path [serpentine [lrange $flops $start [expr {$start + $size - 1}]]]
    incr start $size
    foreach island [lindex $islands $chain] {
      set path [insert_island $path [serpentine $island]]
    }
    set port [expr {$base + $chain}]
    lassign [stitch_chain $port [lmap item $path {lindex $item 2}] $port_clock] members added
    incr latches $added
    puts $out "$port [llength $members] [lmap inst $members {$inst getName}]"
  }
  close $out
  return "$chains, longest $length, lockup latches $latches"
}

# A lockup latch takes the launching flop's clock and is open only while that
# clock is low. The bit that the flop launches at a rising edge therefore
# reaches the flop of the other clock half a cycle later, however far apart the
# two trees' arrivals lie.
proc lockup_latch {launch data name} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set group [$launch getGroup]
  if {$group ne "NULL"} {
    $group addInst $latch
  }
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect $data
  set net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $net
  return $net
}

proc distance_to_port {inst name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
}

# The flops nearest the scan pins open and close the chain, to keep the port
# paths short, and both are on the clock of the scan ports. The tail must not be
# a synchronizer's first stage, nor a flop whose output is already a port or
# drives more than a few loads, because its loads move onto the scan_out port net.
proc stitch_chain {chain members port_clock} {
  set block [ord::get_db_block]
  set head ""
  foreach inst $members {
    if {[clock_source $inst] ne $port_clock} { continue }
    set distance [distance_to_port $inst "scan_in\[$chain\]"]
    if {$head eq "" || $distance < $best} {
      set head $inst
      set best $distance
    }
  }
  set members [linsert [lsearch -all -inline -not -exact $members $head] 0 $head]

  set tail ""
  foreach inst [lrange $members 1 end] {
    set net [[$inst findITerm QN] getNet]
    if {[clock_source $inst] ne $port_clock} { continue }
    if {[string match *first_stage* [$inst getName]]} { continue }
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 4)} { continue }
    set distance [distance_to_port $inst "scan_out\[$chain\]"]
    if {$tail eq "" || $distance < $best} {
      set tail $inst
      set best $distance
    }
  }
  if {$tail eq ""} {
    error "chain $chain has no flop that may end it"
  }
  set members [lsearch -all -inline -not -exact $members $tail]
  lappend members $tail

  set previous [port_net "scan_in\[$chain\]"]
  set launch ""
  set latches 0
  foreach inst $members {
    set clock [clock_source $inst]
    if {$launch ne "" && $clock ne [clock_source $launch]} {
      set previous [lockup_latch $launch $previous "scan_lockup_${chain}_$latches"]
      incr latches
    }
    set launch $inst
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the port's tie cell and its buffers go, and the tail flop's loads join the port net
  set output [port_net "scan_out\[$chain\]"]
  set net $output
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} { break }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
      break
    } elseif {[regexp {^(BUF|HB)} $master] && [llength [$net getITerms]] == 1} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {$net ne $output} {
        odb::dbNet_destroy $net
      }
      set net $input
    } else {
      error "scan_out\[$chain\] is driven by [$driver getName]"
    }
  }
  if {$net ne $output && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  if {[llength [$output getITerms]] > 0} {
    error "scan_out\[$chain\] still has a driver"
  }
  foreach iterm [$previous getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  odb::dbNet_destroy $previous
  return [list $members $latches]
}
