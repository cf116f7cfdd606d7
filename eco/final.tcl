# The patched dispatcher with its spliced wiring: checks, database, netlist, and
# timing on the flow's extraction and, for hold, on the release's sign-off
# parasitics of every net that the change left alone.
source flow/lib/read.tcl
set build_dir $::env(ECO_LAYOUT)
set start [clock seconds]

read_def $build_dir/final.def
source $::env(SET_RC_TCL)

# A DEF keeps no dont_touch, so the spare gates, their ties and tie nets get it
# again, as the spare script gave it; spare flip-flops stay free of it.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[string match spare_*_low* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spare gates kept from repair: $spares"
estimate_by_rules
check_placement -verbose
check_supplies

puts "router markers: [route_markers $build_dir/final_drc.rpt]"
puts "wiring faults: [wiring_faults]"
puts "antenna violations: [check_antennas -report_file $build_dir/antenna.rpt]"

write_db $build_dir/final.odb
write_verilog $build_dir/final.v
set sources [open $build_dir/final.sources w]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  puts $sources "lef $lef"
}
foreach gds $::env(GDS_FILES) {
  puts $sources "gds $gds"
}
close $sources

set ::clock_tree_built 1
read_modes {func shift} extract_for_timing
report_stage eco

# The flow's extraction reads the port paths a little faster at the fast corner
# than sign-off, so hold is taken again with the release's sign-off parasitics
# for every net that the change left alone, and the flow's for the rest.
proc signoff_parasitics {} {
  foreach {scene corner} {func_slow SS func_fast FF shift_slow SS shift_fast FF} {
    read_spef -corner $scene $::env(ECO_LAYOUT)/untouched_$corner.spef
  }
}
signoff_parasitics
foreach scene {func_slow func_fast} {
  puts [format "slack eco with sign-off parasitics %s: setup %.1f ps, hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set stopped ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_migration.stopped$*} [string map {\\ {}} [$inst getName]]]} {
    set stopped [$inst getName]
  }
}
set stopped_pin [get_pins [string map {\\ {}} $stopped]/D]
report_checks -path_delay min -scenes func_fast -to $stopped_pin -digits 1 > $build_dir/stopped_hold.rpt

# The new path keeps the dispatcher's routed hold margin, or a spare hold cell
# must go in series.
set new_hold [sta::time_sta_ui [[lindex [sta::find_timing_paths -path_delay min -to $stopped_pin \
  -group_path_count 1 -scenes [sta::find_scene func_fast]] 0] slack]]
puts [format "hold at the stopped register at the fast corner: %.1f ps" $new_hold]
if {$new_hold < $routed_hold_margin} {
  error "eco: the stopped register has [format %.1f $new_hold] ps of hold, under the margin of $routed_hold_margin ps"
}
report_checks -path_delay max -scenes func_slow -to [get_pins [string map {\\ {}} $stopped]/D] -digits 1 \
  > $build_dir/stopped_setup.rpt
puts "eco final time: [expr {[clock seconds] - $start}] s"
