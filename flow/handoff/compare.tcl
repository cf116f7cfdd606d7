source flow/handoff/views.tcl
set corner $::env(CORNER)
set side $::env(COMPARE_SIDE)

suppress_msg 1212
foreach lib $cell_libs($corner) {
  read_liberty $lib
}
unsuppress_msg 1212

# The model stands alone in a wrapper. The flat side reads the netlists and
# the joined parasitics of the flat timing check, with every partition's SRAMs
# and the top's register file as cells.
if {$side eq "model"} {
  read_liberty $views/$level/${level}_$corner.lib
  set wrapper $views/work/${level}_compare_$corner.v
  write_wrapper $wrapper
  read_verilog $wrapper
  link_design ${level}_wrapper
} else {
  foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/fake*.lib] {
    read_liberty $lib
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $level
  read_spef $::env(FLAT_SPEF)
}

# The clocks, case analysis, derates and crossings of function, without
# uncertainty, so that both sides give the bare requirement at each port. The
# model's delays carry no derate of their own, so the same 5% is applied to
# it as to any cell. Flat, the SRAMs keep their 10%.
source constraints/lpm_func.sdc
set_case_analysis 0 [get_ports test_mode]
set_clock_uncertainty 0 [all_clocks]
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fake*}]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fake*}]
}
set_input_transition 10 [all_inputs]
set_load 5 [all_outputs]

# Each port is timed at its clock's edge at the block's clock pin: an input
# against the registers that take it, an output from the registers that
# drive it.
set report [open $::env(COMPARE_OUT) w]
foreach port $::env(COMPARE_PORTS) {
  set clock [expr {[string match ring_* $port] ? "ring_clk" : "clk"}]
  set period [get_property [get_clocks $clock] period]
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
  foreach delay {max min} {
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    set value ""
    foreach path [find_timing_paths $where [get_ports $port] -path_delay $delay -group_path_count 1000 -sort_by_slack] {
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      if {[$path is_path_delay] || $launch eq "" || $capture eq ""
          || [get_name $launch] ne $clock || [get_name $capture] ne $clock} {
        continue
      }
      set slack [get_property $path slack]
      if {$direction eq "output"} {
        set value [expr {[$path data_arrival_time] * 1e12}]
      } elseif {$delay eq "max"} {
        set value [expr {$period - $slack}]
      } else {
        set value [expr {-$slack}]
      }
      break
    }
    puts $report [format "%s %s %s %s %s" $port $direction $clock $delay [expr {$value eq "" ? "none" : [format %.1f $value]}]]
  }
}
close $report
puts "compare $side $corner: [llength $::env(COMPARE_PORTS)] ports timed"
