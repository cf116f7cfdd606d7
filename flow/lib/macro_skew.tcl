source flow/lib/read.tcl
set corner [lindex $corners 0]

read_db $build_dir/final.odb
source $::env(SET_RC_TCL)
extract_for_timing
set ::clock_tree_built 1
read_checked_sdc constraints/${level}_func.sdc
source flow/lib/macros.tcl

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 1 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# clock pins of the registers in front of a macro's inputs and behind its outputs
proc neighbour_registers {inst direction} {
  set name [get_full_name $inst]
  if {$direction eq "in"} {
    set pins [get_pins -quiet $name/* -filter "direction == input && is_clock == false"]
    set found [fanin_startpoints $pins]
  } else {
    set pins [get_pins -quiet $name/* -filter "direction == output"]
    set found [fanout_endpoints $pins]
  }
  set clocks {}
  foreach pin $found {
    if {[get_property $pin is_port]} { continue }
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential] || [get_property $cell is_macro]} { continue }
    foreach clock [get_pins -quiet [get_full_name $cell]/* -filter "is_clock == true"] {
      lappend clocks $clock
    }
  }
  return [lsort -unique $clocks]
}

set report [open $build_dir/macro_skew_$corner.txt w]
puts $report [format "%-48s %-5s %8s %8s %6s %8s %8s %8s" macro pin gate_ps macro_ps regs reg_min reg_max skew_ps]
foreach iterm [macro_clock_pins] {
  set gate [macro_gate $iterm]
  set inst [get_cells [string map {\\ {}} [[$iterm getInst] getName]]]
  set pin [get_pins [get_full_name $inst]/[[$iterm getMTerm] getName]]
  set macro_arrival [clock_arrival $pin]
  set gate_arrival [expr {$gate eq "NULL" ? "-" : [format %.1f [clock_arrival [get_pins [$gate getName]/CLK]]]}]
  set arrivals {}
  foreach direction {in out} {
    foreach clock [neighbour_registers $inst $direction] {
      lappend arrivals [clock_arrival $clock]
    }
  }
  if {![llength $arrivals]} {
    error "no register in front of or behind [get_full_name $inst]"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {max(abs($macro_arrival - $low), abs($macro_arrival - $high))}]
  puts $report [format "%-48s %-5s %8s %8.1f %6d %8.1f %8.1f %8.1f" [get_full_name $inst] [get_name $pin] \
    $gate_arrival $macro_arrival [llength $arrivals] $low $high $skew]
}
close $report
puts "macro skew $corner: [exec cat $build_dir/macro_skew_$corner.txt]"
