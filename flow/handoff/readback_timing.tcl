source flow/handoff/views.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# The kit's Liberty puts timing groups on some output pins, which the timer
# passes by with a warning of its own. It is held back for the kit alone.
suppress_message STA 1212
foreach lib $cell_libs($corner) {
  read_liberty $lib
}
unsuppress_message STA 1212
foreach lib [macro_libs $corner] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $macro_lefs] {
  read_lef $lef
}

# the constraints stand alone, sourcing nothing and naming no path of this machine
set constraints $views/$level/${level}_$mode.sdc
set file [open $constraints]
set text [read $file]
close $file
if {[regexp -line {^\s*(source|include)\s.*|.*(/opt/|/work/|/var/|/tmp/|/home/|/root/|build/|mean_arrival).*} $text line]} {
  error "$constraints does not stand alone: $line"
}

read_verilog $views/$level/$level.v
link_design $level
read_spef $views/$level/${level}_$corner.spef
read_sdc $constraints
check_setup -verbose -multiple_clock -no_input_delay -loops -generated_clocks

# Spare flip-flops have their clock tied low. Unclocked registers are shown as
# the tool reports them unless every one is a spare's.
with_output_to_variable unclocked { check_setup -verbose -no_clock }
set spares 0
set others {}
foreach line [split $unclocked \n] {
  set name [string trim $line]
  if {$name eq "" || [string match -nocase *warning* $name]} { continue }
  if {[regexp {^spare_[a-z]+[0-9]+_dff[0-9]+/CLK$} $name]} {
    incr spares
  } else {
    lappend others $name
  }
}
if {[llength $others]} {
  puts $unclocked
} elseif {$spares} {
  puts "readback: $spares spare flip-flops with their clock tied low"
}

# A driver without parasitics counts where its net has a load; unused outputs
# such as adder carries have no wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  # an open output, such as a spare cell's, has no net and no load
  if {$pin ne "" && [[lindex $pin 0] net] eq "NULL"} {
    continue
  }
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    incr loaded
  }
}

# check_setup prints nothing when every endpoint is constrained
with_output_to_variable report { check_setup -unconstrained_endpoints }
set unconstrained 0
if {[string trim $report] ne "" && ![regexp {There are (\d+) unconstrained endpoints} $report -> unconstrained]} {
  error "check_setup gave a report that the read-back cannot read: [string trim $report]"
}

# endpoints with a setup path
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set endpoints [get_full_name [$path_end pin]] 1
}
set timed [dict size $endpoints]

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "readback %s %s %s: %d loaded drivers without parasitics, %d endpoints timed, %d unconstrained endpoints, setup %.1f ps, hold %.1f ps" \
  $level $mode $corner $loaded $timed $unconstrained $setup $hold]

# Both modes must time every endpoint as sign-off timed it, within the spread
# that the choice of reference pin gives. Sign-off's own clock gate model passes
# the clock with SE at 1, so its shift figures cover the same paths.
set faults {}
if {$loaded} {
  lappend faults "$loaded loaded drivers have no parasitics"
}
if {$unconstrained} {
  lappend faults "$unconstrained endpoints are unconstrained"
}
set found 0
set file [open $views/signoff_slack.txt]
foreach line [split [read -nonewline $file] \n] {
  lassign $line signoff_level signoff_mode signoff_corner signoff_setup signoff_hold
  if {$signoff_level eq $level && $signoff_mode eq $mode && $signoff_corner eq $corner} {
    set found 1
    puts [format "readback %s %s %s: sign-off timed setup %.1f ps, hold %.1f ps" $level $mode $corner \
      $signoff_setup $signoff_hold]
    if {abs($setup - $signoff_setup) > 5 || abs($hold - $signoff_hold) > 5} {
      lappend faults "slack differs from sign-off's by more than 5 ps"
    }
  }
}
close $file
if {!$found} {
  lappend faults "sign-off's slack is not known"
}
if {[llength $faults]} {
  error "the views of $level in $mode at $corner: [join $faults {; }]"
}
