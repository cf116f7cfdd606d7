source flow/lib/read.tcl

# Repair on routed wires can leave a port path a picosecond or two short of
# hold at the fast corner while setup has room, because it only adds buffers.
# The hold and port buffers on such a path take the RVT cell of the same size,
# which fits the same wires, as long as every path through the buffer keeps
# the reserve of setup at the slow corner.
proc slow_port_buffers {slow fast guard reserve} {
  set changed 0
  foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $guard -scenes [sta::find_scene $fast]] {
    set pin [$path pin]
    set endpoint [sta::sta_to_db_pin $pin]
    if {$endpoint eq "NULL"} { continue }

    # buffers in the fan-in up to three cells back
    set buffers {}
    set net [$endpoint getNet]
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} { break }
      set inst [$driver getInst]
      set name [[$inst getMaster] getName]
      if {![string match BUF*_ASAP7_75t_L $name] || ![regexp {^(hold|input)} [$inst getName]]} { break }
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    }

    foreach buffer $buffers {
      set hold [sta::time_sta_ui [[lindex [sta::find_timing_paths -path_delay min -to $pin \
        -group_path_count 1 -scenes [sta::find_scene $fast]] 0] slack]]
      if {$hold >= $guard} { break }
      set original [$buffer getMaster]
      set slower [[ord::get_db] findMaster [regsub {_L$} [$original getName] _R]]
      if {$slower eq "NULL"} { continue }
      $buffer swapMaster $slower
      set output [get_pins [$buffer getName]/Y]
      set setup [sta::time_sta_ui [[lindex [sta::find_timing_paths -path_delay max -through $output \
        -group_path_count 1 -scenes [sta::find_scene $slow]] 0] slack]]
      set after [sta::time_sta_ui [[lindex [sta::find_timing_paths -path_delay min -to $pin \
        -group_path_count 1 -scenes [sta::find_scene $fast]] 0] slack]]
      if {$setup < $reserve || $after <= $hold} {
        $buffer swapMaster $original
      } else {
        incr changed
      }
    }
  }
  return $changed
}

# A port register has only a few picoseconds between hold at the fast corner and
# setup at the slow one, where its clock branch is wire-heavy and the reference
# is not, and routing moves both by a few. Each register whose hold or setup is
# short takes the threshold, and each single-load cell on its input ahead of
# it the threshold, that leave the smaller of the two the larger, timed on the
# routed wires. A change of threshold keeps every wire, so the timing it is
# chosen on is the timing it ends with. Paths launched by the register count too.
proc slack_to {pin scene delay} {
  set paths [sta::find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -scenes [sta::find_scene $scene]]
  if {![llength $paths]} { return -1e6 }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc slack_from {pin scene delay} {
  set paths [sta::find_timing_paths -path_delay $delay -through $pin -group_path_count 1 -scenes [sta::find_scene $scene]]
  if {![llength $paths]} { return 1e6 }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc balance_port_windows {slow fast short} {
  set db [ord::get_db]
  set endpoints {}
  foreach {scene delay} [list $fast min $slow max] {
    foreach path [sta::find_timing_paths -path_delay $delay -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $short -scenes [sta::find_scene $scene]] {
      set endpoint [sta::sta_to_db_pin [$path pin]]
      if {$endpoint eq "NULL" || [$endpoint getMTerm] eq "NULL" || [[$endpoint getMTerm] getName] ne "D"} { continue }
      dict set endpoints [$endpoint getInst] [$path pin]
    }
  }

  set changed 0
  dict for {inst pin} $endpoints {
    if {![regexp {^SDFHx([0-9])_ASAP7_75t_(.)$} [[$inst getMaster] getName] -> size vt]} { continue }
    set output [get_pins [regsub {/D$} [get_full_name $pin] /QN]]

    # Single-load cells ahead of the register, back along the input's buffers:
    # through a gate, the way goes on by the input that a hold or port buffer
    # drives.
    set buffers {}
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "" || [llength [$net getITerms]] != 2} { break }
      set cell [$driver getInst]
      set name [[$cell getMaster] getName]
      if {![regexp {_ASAP7_75t_[LR]$} $name] || [regexp {^(SDF|ICG|DFF|DLL|TIE)} $name]} { break }
      lappend buffers $cell
      set inputs {}
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      set next "NULL"
      foreach input_net $inputs {
        set source [driver_of $input_net]
        if {[llength $inputs] == 1 || ($source ne "" && [regexp {^(hold|input)} [[$source getInst] getName]])} {
          set next $input_net
          break
        }
      }
      set net $next
    }

    set original [concat [list [$inst getMaster]] [lmap buffer $buffers {$buffer getMaster}]]
    set best_score ""
    set best $original
    foreach register_vt {L R} {
      for {set code 0} {$code < (1 << [llength $buffers])} {incr code} {
        set choice [list [$db findMaster SDFHx${size}_ASAP7_75t_$register_vt]]
        foreach buffer $buffers bit [lrange {0 1 2 3} 0 [expr {[llength $buffers] - 1}]] {
          set name [regsub {_[LR]$} [[$buffer getMaster] getName] [expr {($code >> $bit) & 1 ? "_R" : "_L"}]]
          lappend choice [$db findMaster $name]
        }
        if {"NULL" in $choice} { continue }
        foreach cell [concat [list $inst] $buffers] master $choice {
          $cell swapMaster $master
        }
        set score [expr {min([slack_to $pin $fast min], [slack_to $pin $slow max], \
          [slack_from $output $fast min], [slack_from $output $slow max])}]
        if {$best_score eq "" || $score > $best_score + 0.05} {
          set best_score $score
          set best $choice
        }
      }
    }
    foreach cell [concat [list $inst] $buffers] master $best {
      $cell swapMaster $master
    }
    if {$best ne $original} {
      incr changed
      puts [format "window %s: %s" [get_full_name $pin] [lmap master $best {$master getName}]]
    }
  }
  return $changed
}

# A port register whose routed clock came late can still miss hold at the fast
# corner where its port buffer drives a long wire, so that a slower port buffer
# costs more setup than the register has. A larger scan register has a shorter
# hold time on D, so such a register takes the size with the most hold that
# keeps the setup reserve, timed on the routed wires, and its nets are routed
# again.
proc hold_register_sizes {slow fast guard reserve} {
  set sized {}
  foreach path [sta::find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 \
      -slack_max $guard -scenes [sta::find_scene $fast]] {
    set pin [$path pin]
    set endpoint [sta::sta_to_db_pin $pin]
    if {$endpoint eq "NULL"} { continue }
    set inst [$endpoint getInst]
    set original [$inst getMaster]
    if {![regexp {^SDFHx([0-9])_ASAP7_75t_(.)$} [$original getName] -> size vt]} { continue }
    set kept $original
    set best [sta::time_sta_ui [$path slack]]
    for {set larger [expr {$size + 1}]} {$larger <= 4} {incr larger} {
      $inst swapMaster [[ord::get_db] findMaster SDFHx${larger}_ASAP7_75t_$vt]
      set setup [slack_to $pin $slow max]
      set hold [slack_to $pin $fast min]
      if {$hold > $best && $setup >= $reserve} {
        set kept [$inst getMaster]
        set best $hold
      }
    }
    $inst swapMaster $kept
    if {$kept ne $original} {
      lappend sized $inst
    }
  }
  return $sized
}

# A port register's window can end up split the wrong way once routed, with
# setup at the slow corner short and hold to spare at the fast one, since the
# hold buffers were sized on estimated wires. At such light loads a larger
# buffer is the slower one and scales more between corners, so each hold or
# port buffer on the register's single-load input chain, and the register
# itself, whose larger sizes have a shorter hold time, may take another size
# and threshold, wider only where the row is free, so that it keeps its place
# and wires. Single changes are taken one at a time while they raise the
# lesser of setup and hold, hold counted 1 ps short because the final
# extraction and sign-off read it lower than setup. The threshold balancer has
# run by then, and runs again on the new sizes.
proc window_score {ends output slow fast} {
  set score [expr {min([slack_from $output $slow max], [slack_from $output $fast min] - 1.0)}]
  foreach end $ends {
    set score [expr {min($score, [slack_to $end $slow max], [slack_to $end $fast min] - 1.0)}]
  }
  return $score
}

# whether a wider master would fit where the cell stands, from its own lower-left
# corner, without touching another cell of its row
proc room_for {cell master rows} {
  set box [$cell getBBox]
  set left [$box xMin]
  set right [expr {$left + [$master getWidth]}]
  foreach span [dict get $rows [$box yMin]] {
    lassign $span other start end
    if {$other ne $cell && $start < $right && $end > $left} {
      return 0
    }
  }
  return 1
}

proc size_port_buffers {slow fast short} {
  set db [ord::get_db]
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list $inst [$box xMin] [$box xMax]]
  }
  set endpoints {}
  foreach {scene delay} [list $fast min $slow max] {
    foreach path [sta::find_timing_paths -path_delay $delay -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $short -scenes [sta::find_scene $scene]] {
      set endpoint [sta::sta_to_db_pin [$path pin]]
      if {$endpoint eq "NULL" || [$endpoint getMTerm] eq "NULL" || [[$endpoint getMTerm] getName] ne "D"} { continue }
      dict set endpoints [$endpoint getInst] [$path pin]
    }
  }

  set resized {}
  dict for {inst pin} $endpoints {
    set chain {}
    set net [[$inst findITerm D] getNet]
    # through a gate, such as a reset's AND, the way goes on by the input that a
    # hold or port buffer drives
    for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "" || [llength [$net getITerms]] != 2} { break }
      set cell [$driver getInst]
      set name [[$cell getMaster] getName]
      if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_[LR]$} $name] && [regexp {^(hold|input)} [$cell getName]]} {
        lappend chain $cell
        set net [[$cell findITerm A] getNet]
        continue
      }
      if {![regexp {_ASAP7_75t_[LR]$} $name] || [regexp {^(SDF|ICG|DFF|DLL|TIE|BUF)} $name]} { break }
      set next "NULL"
      foreach input [$cell getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
        set source [driver_of [$input getNet]]
        if {$source ne "" && [regexp {^(hold|input)} [[$source getInst] getName]]} {
          set next [$input getNet]
          break
        }
      }
      set net $next
    }

    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set output [get_pins [regsub {/D$} [get_full_name $pin] /QN]]
    set ends [list $pin]
    set scan_in [get_pins -quiet [regsub {/D$} [get_full_name $pin] /SI]]
    if {$scan_in ne "" && [slack_to $scan_in $fast min] > -1e5} {
      lappend ends $scan_in
    }
    set score [window_score $ends $output $slow $fast]
    for {set round 0} {$round < 4} {incr round} {
      set best_score $score
      set best_cell ""
      foreach cell [concat [list $inst] $chain] {
        set original [$cell getMaster]
        if {$cell eq $inst} {
          set choices [lmap choice {1_L 2_L 3_L 4_L 1_R 2_R 3_R 4_R} { regsub _ SDFHx$choice _ASAP7_75t_ }]
        } else {
          set choices [lmap choice {2_L 3_L 4_L 4f_L 6f_L 2_R 3_R 4_R 4f_R 6f_R} { regsub _ BUFx$choice _ASAP7_75t_ }]
        }
        foreach choice $choices {
          set master [$db findMaster $choice]
          if {$master eq "NULL" || $master eq $original} { continue }
          if {[$master getWidth] > [$original getWidth] && ![room_for $cell $master $rows]} { continue }
          $cell swapMaster $master
          set candidate [window_score $ends $output $slow $fast]
          if {$candidate > $best_score + 0.05} {
            set best_score $candidate
            set best_cell $cell
            set best_master $master
          }
          $cell swapMaster $original
        }
      }
      if {$best_cell eq ""} { break }
      $best_cell swapMaster $best_master
      set box [$best_cell getBBox]
      dict set rows [$box yMin] [lmap span [dict get $rows [$box yMin]] {
        expr {[lindex $span 0] eq $best_cell ? [list $best_cell [$box xMin] [$box xMax]] : $span}
      }]
      puts [format "buffer %s: %s, window score %.1f to %.1f ps" [$best_cell getName] [$best_master getName] \
        $score $best_score]
      set score $best_score
      lappend resized $best_cell
    }
  }
  return [lsort -unique $resized]
}

# the sized registers are legalized with nothing else moving, and their nets
# lose their wires for the router
proc release_sized {insts} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $insts} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

set start [clock seconds]

read_db $build_dir/groute.odb
source $::env(SET_RC_TCL)
estimate_by_rules
set ::clock_tree_built 1
read_modes {func shift} {estimate_parasitics -global_routing}
set_dont_use $::env(DONT_USE_CELLS)

detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# repair on extracted wires, each round routed again
extract_for_timing
report_stage droute_first
set_dont_use [get_lib_cells {*/BUF*_ASAP7_75t_R}]
repair_routed $build_dir/route_drc.rpt $routed_setup_margin $routed_hold_margin
unset_dont_use [get_lib_cells {*/BUF*_ASAP7_75t_R}]

extract_for_timing
puts "port buffers slowed: [slow_port_buffers func_slow func_fast [expr {$routed_hold_margin + 0.5}] 3.5]"

global_route -start_incremental
set sized [hold_register_sizes func_slow func_fast [expr {$routed_hold_margin + 0.5}] 3.5]
puts "port registers sized for hold: [llength $sized]"
if {[llength $sized]} {
  release_sized $sized
  global_route -end_incremental
  detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
  extract_for_timing
} else {
  global_route -end_incremental
}
puts "port registers balanced: [balance_port_windows func_slow func_fast 1.0]"

# Routing the resized cells again moves other port paths by a picosecond or
# two, so the sizing runs a second round on the new wires.
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  set buffers [size_port_buffers func_slow func_fast 4.0]
  puts "port buffers sized for their windows, round $round: [llength $buffers]"
  if {![llength $buffers]} {
    global_route -end_incremental
    break
  }
  release_sized $buffers
  global_route -end_incremental
  detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
  extract_for_timing
  puts "port registers balanced again: [balance_port_windows func_slow func_fast 1.0]"
}
# A level may name pins whose access via stood so close to the pin's inner end that
# the top's flat routing check failed the top's wire against it. The M3 and M5 tracks
# in front of each such pin are closed while its net is routed again, so that the net
# leaves the pin on M4 and changes layer further in, and opened again afterwards.
if {[info exists pin_access_pins] && [llength $pin_access_pins]} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set closed {}
  global_route -start_incremental
  foreach name $pin_access_pins {
    set bterm [$block findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {int($pin_access_keepout * $unit)}]
    foreach layer {M3 M5} {
      lappend closed [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {[$box xMin] - $reach}] [expr {$middle - $unit / 10}] [$box xMax] [expr {$middle + $unit / 10}]]
    }
    set net [$bterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
  foreach obstruction $closed {
    odb::dbObstruction_destroy $obstruction
  }
  extract_for_timing
  puts "pins routed again with their access further in: [llength $pin_access_pins]"
}
report_stage droute
puts "droute time: [expr {[clock seconds] - $start}] s"

write_db $build_dir/droute.odb
