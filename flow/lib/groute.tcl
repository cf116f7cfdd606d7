source flow/lib/read.tcl
set start [clock seconds]

read_db $build_dir/cts.odb
source $::env(SET_RC_TCL)
estimate_by_rules
set ::clock_tree_built 1
read_modes {func shift} {estimate_parasitics -placement}
set_dont_use $::env(DONT_USE_CELLS)

# The M6 band is an obstruction from the floorplan, so the router leaves it
# empty without a rule of its own. M3 and M4 keep no tracks in reserve unless a
# level asks, because the via stacks of the wide M5 straps already close the
# ones that detailed routing would lose, and with the platform's quarter held
# back the edges beside the stacks overflowed while the detailed routes closed.
if {![info exists route_adjustment]} {
  set route_adjustment {M2 0.15 M3 0 M4 0 M5 0.15 M6 0.15}
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
if {[llength $route_adjustment] == 1} {
  set route_adjustment [list $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $route_adjustment]
}
foreach {layers adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build_dir/congestion.rpt

# timing on the routes
estimate_parasitics -global_routing
report_stage groute_first

# Where a level asks, its input registers are aligned again on the global
# routes, which lay the clock wires much as detailed routing will.
if {[info exists realign_inputs] && $realign_inputs} {
  source flow/lib/clock.tcl
  global_route -start_incremental
  lassign [align_registers [input_registers] clk func_slow func_fast 3] moved leaves groups
  puts "input registers realigned: $moved moved to copies of $groups of the $leaves leaves on the mean"
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
repair_design
repair_timing -setup -setup_margin $setup_margin
source flow/lib/hold.tcl
puts "port buffers quickened: [quicken_port_buffers func_slow func_fast 8 2 {estimate_parasitics -global_routing}]"
detailed_placement
check_placement -verbose

# the repaired cells get their routes
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
check_antennas -report_file $build_dir/antenna_groute.rpt
report_stage groute
puts "groute time: [expr {[clock seconds] - $start}] s"

write_db $build_dir/groute.odb
