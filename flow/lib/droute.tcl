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
      set setup [sta::time_sta_ui [[lindex [sta::find_timing_paths -path_delay max -to $pin \
        -group_path_count 1 -scenes [sta::find_scene $slow]] 0] slack]]
      set hold [sta::time_sta_ui [[lindex [sta::find_timing_paths -path_delay min -to $pin \
        -group_path_count 1 -scenes [sta::find_scene $fast]] 0] slack]]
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

# the sized registers' nets are routed again, and nothing else moves
proc route_sized {insts} {
  global build_dir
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
  route_sized $sized
  global_route -end_incremental
  detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
  extract_for_timing
} else {
  global_route -end_incremental
}

# the last few misses may spend setup down to a picosecond on their own paths
puts "port buffers slowed at the last misses: [slow_port_buffers func_slow func_fast 0.5 1.0]"
report_stage droute
puts "droute time: [expr {[clock seconds] - $start}] s"

write_db $build_dir/droute.odb
