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
report_stage droute
puts "droute time: [expr {[clock seconds] - $start}] s"

write_db $build_dir/droute.odb
