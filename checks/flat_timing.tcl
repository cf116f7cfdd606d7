set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set tag ${mode}_$corner

# kit cells of every threshold at the corner, then the macros' only views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz \
                 SIMPLE_@_#_nldm_211120.lib.gz SEQ_@_#_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list @ $vt # $process] $group]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# the top with its partitions as netlists
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design lpm_engine

read_spef $::env(FLAT_SPEF)

set ::clock_tree_built $::env(FLAT_PROPAGATED)
source constraints/lpm_engine_$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The timer passes no rising edge through the kit's clock gate while its SE is held at
# 1, which leaves every register behind a gate untimed. In shift, scan_en is held at the
# scan registers' SE pins instead, as in the hand-off's constraints, and the gates' SE
# checks are disabled, because scan_en does not change while the chains shift.
# FLAT_SHIFT_AT_PORT=1 keeps the port held, to show that the check fails on it.
if {$mode eq "shift" && ![info exists ::env(FLAT_SHIFT_AT_PORT)]} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
  set_case_analysis 1 $scan_enables
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_disable_timing -from CLK -to SE [get_lib_cells -of_objects $gates]
  puts "scan_en held at [llength $scan_enables] register pins, SE checks disabled on [llength $gates] clock gates"
}

# The partitions' own constraints derate their SRAMs, which have a typical view only.
# The top's cannot name those cells, so the derate is given here.
set partition_srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $partition_srams
set_timing_derate -late -cell_delay 1.10 $partition_srams

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "FIGURE flat_setup_ns_%s %.3f" $tag [expr {$setup_wns / 1000.0}]]
puts [format "FIGURE flat_setup_tns_ns_%s %.3f" $tag [expr {$setup_tns / 1000.0}]]
puts [format "FIGURE flat_hold_ns_%s %.3f" $tag [expr {$hold_wns / 1000.0}]]
puts [format "FIGURE flat_hold_tns_ns_%s %.3f" $tag [expr {$hold_tns / 1000.0}]]

# A driver without parasitics counts only where its net has a load, since dangling outputs
# such as unused adder carries have no wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    incr loaded
    if {$loaded <= 5} {
      puts "unannotated driver with loads: $name"
    }
  }
}
puts "annotation: $unannotated drivers without parasitics, $loaded of them with loads"
with_output_to_variable unconstrained_report { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained_report] eq ""} {
  set unconstrained 0
} elseif {![regexp {There are (\d+) unconstrained endpoints} $unconstrained_report -> unconstrained]} {
  set unconstrained unknown
}
puts "unconstrained endpoints: $unconstrained"
if {$unconstrained ne "0"} {
  puts [string range $unconstrained_report 0 2000]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/${tag}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/${tag}_hold.rpt

# where the worst path of each kind runs, by the levels that its pins belong to
set instances {u_dispatcher u_pipeline_0 u_pipeline_1 u_pipeline_2 u_pipeline_3}
proc level_of {name} {
  global instances
  foreach instance $instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "worst $kind: no constrained path"
    continue
  }
  set levels {}
  foreach point [get_property $path points] {
    set level [level_of [get_full_name [get_property $point pin]]]
    if {[lindex $levels end] ne $level} {
      lappend levels $level
    }
  }
  set where [expr {[llength $levels] == 1 ? "inside [lindex $levels 0]" : "through [join $levels { to }]"}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "worst %s %s %s: %.1f ps from %s (%s) to %s (%s), %s" $kind $mode $corner \
    [get_property $path slack] $start [get_full_name [get_property $path startpoint_clock]] \
    $end [get_full_name [get_property $path endpoint_clock]] $where]
}

# The least setup and hold margin at each group of the block's ports, and in shift the
# least hold between the two clocks, which bounds their phase at the pins.
proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set margin_file [open $out/${tag}_margins.txt w]
if {$mode eq "func"} {
  set groups {
    core_inputs from {key_valid* key_dest_* key_handle_* res_ready}
    core_outputs to {key_ready res_*}
    scan_in from {scan_in*}
    scan_out to {scan_out*}
    ring_inputs from {ring_in_*}
    ring_outputs to {ring_out_*}
  }
  foreach {group side names} $groups {
    foreach {kind delay} {setup max hold min} {
      set path [worst_path -$side [get_ports $names] -path_delay $delay]
      if {$path eq ""} {
        puts $margin_file "$group $kind no_path"
        continue
      }
      set port [get_full_name [get_property $path [expr {$side eq "from" ? "startpoint" : "endpoint"}]]]
      puts $margin_file [format "%s %s %.1f %s" $group $kind [get_property $path slack] $port]
    }
  }
} else {
  foreach {from to} {clk ring_clk ring_clk clk} {
    set path [worst_path -from [get_clocks $from] -to [get_clocks $to] -path_delay min]
    if {$path eq ""} {
      puts $margin_file "$from $to hold no_path"
      continue
    }
    puts $margin_file [format "%s %s hold %.1f %s" $from $to [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $margin_file
puts "margins written to $out/${tag}_margins.txt"

if {$mode ne "func"} {
  exit
}

# Clock arrival at each level's registers, midway as the levels' constraints count it and
# at the early and late derates. The SRAMs are no sinks of the trees, as in the levels'
# own constraints, so they are left out.
proc clock_times {pin midway} {
  set best ""
  foreach edge {rise fall} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    set off [expr {abs(($early + $late) / 2 - $midway)}]
    if {$best eq "" || $off < [lindex $best 0]} {
      set best [list $off $early $late]
    }
  }
  return [lrange $best 1 2]
}

set arrivals {}
if {$::clock_tree_built} {
  set macros {fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeregfile_64x64}
  dict for {clock pins} [::clock_arrival::latencies $macros] {
    dict for {pin corners} $pins {
      set midway [expr {[lindex [dict values $corners] 0] * 1e12}]
      set times [clock_times $pin $midway]
      if {[llength $times] == 2} {
        dict lappend arrivals "$clock [level_of [get_full_name $pin]]" [list $midway {*}$times]
      }
    }
  }
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set clock_file [open $out/clock_arrival_$corner.txt w]
foreach clock {clk ring_clk} {
  foreach level [concat top $instances] {
    if {[dict exists $arrivals "$clock $level"]} {
      set times [dict get $arrivals "$clock $level"]
      set midways [lmap item $times {lindex $item 0}]
      set mean [mean_of $midways]
      set late [mean_of [lmap item $times {lindex $item 2}]]
      puts $clock_file [format "%s %s %d %.1f %.1f %.1f %.1f %.1f" $clock $level [llength $times] $mean \
        [tcl::mathfunc::min {*}$midways] [tcl::mathfunc::max {*}$midways] \
        [mean_of [lmap item $times {lindex $item 1}]] $late]
      dict set mean_late $clock $level $late
    } else {
      puts $clock_file "$clock $level ideal"
      dict set mean_late $clock $level 0.0
    }
  }
}
close $clock_file
if {$corner ne "slow"} {
  exit
}

# Port budgets are counted as each partition's own constraints count them: from the late
# mean arrival at its registers, against the early arrival at the capturing register. The
# top's tree up to the instance's clock pin is common to both, so the spread that the
# derates give it there is taken out of the input budgets.
proc port_clock {name} {
  if {[regexp {^(clk|ring_clk|scan_.*|pipe_id.*)$} $name]} {
    return ""
  }
  if {[regexp {^(ring_in_|ring_out_|ring_rst_sync_n|rst_ring_sync_n)} $name]} {
    return ring_clk
  }
  return clk
}

proc top_spread {instance clock} {
  set spread 0.0
  foreach inside [get_pins -of_objects [[[get_pins $instance/$clock] term] net]] {
    if {[get_property $inside direction] ne "input"} {
      continue
    }
    set early [get_property $inside arrival_min_rise]
    set late [get_property $inside arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      set spread [expr {max($spread, $late - $early)}]
    }
  }
  return $spread
}

# Paths that one clock launches and captures count, without a set_max_delay, so that a
# crossing's bound or a reset's path from its port does not stand in for the port
# register's own path. A clock given with -from together with -through finds no path in
# this OpenSTA, so the launching clock is compared on each path instead.
proc port_budgets {pins clock instance port_of used} {
  global mean_late spread
  set mean [dict get $mean_late $clock $instance]
  set ends [find_timing_paths -through $pins -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint]
  foreach end $ends {
    if {[$end is_path_delay] || [get_property $end startpoint_clock] eq ""
        || [get_full_name [get_property $end startpoint_clock]] ne $clock} {
      continue
    }
    set capture [get_property $end endpoint_clock]
    set inside [expr {[level_of [get_full_name [get_property $end endpoint]]] eq $instance}]
    foreach point [get_property $end points] {
      set name [get_full_name [get_property $point pin]]
      if {![dict exists $port_of $name]} {
        continue
      }
      lassign [dict get $port_of $name] port direction
      if {$direction eq "output"} {
        set value [expr {[get_property $point arrival] - $mean}]
      } elseif {$inside && [$end is_check] && $capture ne "" && [get_full_name $capture] eq $clock} {
        set value [expr {([$end data_arrival_time] + [$end margin] - [$end target_clk_delay]) * 1e12 \
          - [get_property $point arrival] + $mean - [dict get $spread $clock]}]
      } else {
        continue
      }
      if {![dict exists $used $port] || $value > [dict get $used $port]} {
        dict set used $port $value
      }
    }
  }
  return $used
}

# An output's budget ends at its driver just inside the partition, an input's at the setup
# of the register that takes it.
set budget_file [open $out/port_budgets.txt w]
foreach instance $instances {
  set spread [dict create clk [top_spread $instance clk] ring_clk [top_spread $instance ring_clk]]
  puts [format "%s: the top's derates spread %.1f ps on clk and %.1f ps on ring_clk at its clock pins" $instance \
    [dict get $spread clk] [dict get $spread ring_clk]]
  set used {}
  set ports {}
  set pins_by_clock [dict create clk {} ring_clk {}]
  set port_of {}
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set clock [port_clock $port]
    if {$clock eq ""} {
      continue
    }
    set direction [get_property $pin direction]
    lappend ports [list $port $direction $clock]
    foreach inside [get_pins -of_objects [[$pin term] net]] {
      if {[get_property $inside direction] eq $direction && [level_of [get_full_name $inside]] eq $instance} {
        dict set port_of [get_full_name $inside] [list $port $direction]
        dict lappend pins_by_clock $clock $inside
      }
    }
  }

  dict for {clock pins} $pins_by_clock {
    if {[llength $pins]} {
      set used [port_budgets $pins $clock $instance $port_of $used]
    }
  }

  # An endpoint shows only its worst few paths, so a port that none of them passes is
  # searched again on its own.
  dict for {clock pins} $pins_by_clock {
    foreach pin $pins {
      lassign [dict get $port_of [get_full_name $pin]] port
      if {![dict exists $used $port]} {
        set used [port_budgets [list $pin] $clock $instance $port_of $used]
      }
    }
  }

  foreach item $ports {
    lassign $item port direction clock
    if {[dict exists $used $port]} {
      puts $budget_file [format "%s %s %s %s %.1f" $instance $port $direction $clock [dict get $used $port]]
    } else {
      puts $budget_file "$instance $port $direction $clock no_path"
    }
  }
}
close $budget_file
puts "port budgets written to $out/port_budgets.txt"
