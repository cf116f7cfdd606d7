# The layout tool's own commands and options, behind procedures that the flow
# in flow/ calls. Each stands for a step that OpenROAD does otherwise or not
# at all.

# estimates that foretell the extraction rules
proc estimate_by_rules {} {
  set_extraction_rules_file $::env(RCX_RULES)
}

# routed parasitics, handed to the timer at once
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

# the tree within a bound on skew and on slew at the registers
proc build_clock_tree {skew slew cluster buffers} {
  clock_tree_synthesis -max_skew $skew -max_slew $slew -sink_clustering_size $cluster -buf_list $buffers
}

proc even_clock_tree {skew} {
  repair_clock_tree -max_skew $skew
}

# Setup and hold on extracted wires, each round routed and extracted again.
# Hold keeps 2 ps in hand by default, because fill and the final extraction move
# a partition's fast-corner hold by up to 0.5 ps after this repair.
proc repair_routed {drc_report {setup_margin 0} {hold_margin 2}} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES) -for_timing] \
    -route_args [list -output_drc $drc_report]
}

# the router's checker on the finished wires, and the markers it leaves
proc route_markers {drc_report} {
  detailed_route -check_only -output_drc $drc_report
  set report [open $drc_report]
  set count [regexp -all {violation type} [read $report]]
  close $report
  return $count
}

# opens, dead ends and rings in the signal wires
proc wiring_faults {} {
  return [check_wiring]
}

# register clock pins and ports in front of pins, and behind them
proc fanin_startpoints {pins} {
  return [get_fanin -to $pins -startpoints_only -flat]
}

proc fanout_endpoints {pins} {
  return [get_fanout -from $pins -endpoints_only -flat]
}
