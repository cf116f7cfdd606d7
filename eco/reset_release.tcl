source flow/lib/read.tcl
set start [clock seconds]
set eco_dir $::env(ECO_DIR)

read_db $build_dir/final.odb
set build_dir $eco_dir
source $::env(SET_RC_TCL)
estimate_by_rules
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the release's cells that the change touches
set ring_first [inst_named {u_core_reset_ring_sync.first_stage$_DFF_PN0_}]
set ring_second [inst_named {u_core_reset_ring_sync.second_stage$_DFF_PN0_}]
set ring_bypass [inst_named u_core_reset_ring_sync.u_bypass]
set core_bypass [inst_named u_core_reset_sync.u_bypass]

# rst_n as it reaches the ring synchronizer, which also feeds its test bypass
set port_reset [net_of $ring_first RESETN]
if {[net_of $ring_second RESETN] ne $port_reset || [net_of $ring_bypass A2] ne $port_reset} {
  error "eco: the ring synchronizer's clears and bypass are not on one rst_n net"
}
set tie_high [net_of $ring_first SETN]
lassign [centre $ring_first] target_x target_y

# The new flop takes rst_sync_n from the buffered copy nearest the ring
# synchronizer, so that the gate that makes it drives no longer wire, and its
# clock from the nearest leaf of the clk tree.
proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e12
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best [expr {$best_distance / 1000.0}]]
}

set reset_nets {}
set queue [list [net_of $core_bypass Y]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend reset_nets $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      lappend queue [net_of [$iterm getInst] Y]
    }
  }
}
lassign [nearest_net [lrange $reset_nets 1 end] $target_x $target_y] core_reset distance
puts "rst_sync_n: [$core_reset getName] of [llength $reset_nets] nets, [format %.1f $distance] um away"

set clock_leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]]} {
    lappend clock_leaves $net
  }
}
lassign [nearest_net $clock_leaves $target_x $target_y] clock_leaf distance
puts "clock leaf: [$clock_leaf getName], [format %.1f $distance] um away"

# the third flop and its inverter, named as synthesis names them
remove_fillers
global_route -start_incremental

set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFASRHQNx1_ASAP7_75t_R] {u_core_reset_taken.stage$_DFF_PN0_}]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] u_core_reset_taken_inverter]
set taken [odb::dbNet_create $block u_core_reset_taken.stage_qn]
set ring_clear [odb::dbNet_create $block rst_taken_n]

# In shift both clocks run in phase and the clear is timed for removal
# against ring_clk, which arrives 25 ps after clk there, so two buffers hold it.
set delays {}
set delay_input [odb::dbNet_create $block rst_taken_n_unbuffered]
set net $delay_input
foreach index {0 1} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] u_core_reset_taken_delay_$index]
  [$buffer findITerm A] connect $net
  set net [expr {$index == 1 ? $ring_clear : [odb::dbNet_create $block rst_taken_n_delayed]}]
  [$buffer findITerm Y] connect $net
  lappend delays $buffer
}

[$flop findITerm CLK] connect $clock_leaf
[$flop findITerm D] connect $core_reset
[$flop findITerm RESETN] connect $port_reset
[$flop findITerm SETN] connect $tie_high
[$flop findITerm QN] connect $taken
[$inverter findITerm A] connect $taken
[$inverter findITerm Y] connect $delay_input

# the ring synchronizer's clears move to the new flop; its bypass stays on rst_n
foreach inst [list $ring_first $ring_second] {
  set clear [$inst findITerm RESETN]
  $clear disconnect
  $clear connect $ring_clear
}
global_connect

# Every cell of the release is locked while the new ones are legalized beside
# the ring synchronizer, so that only they move.
set added [concat [list $flop $inverter] $delays]
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  $inst setLocation [expr {$target_x - 1000}] [expr {$target_y - 1000}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [centre $inst] x y
  puts [format "placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
check_placement -verbose

# Each net whose pins changed loses its wires and is routed again; no other
# net is opened.
set touched [list $clock_leaf $core_reset $port_reset $tie_high $taken $delay_input \
  [$block findNet rst_taken_n_delayed] $ring_clear]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "rerouted: [$net getName]"
}
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# fill, supplies and checks
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supplies
puts "router markers: [route_markers $eco_dir/final_drc.rpt]"
puts "wiring faults: [wiring_faults]"
puts "antenna violations: [check_antennas -report_file $eco_dir/antenna.rpt]"

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
# the copy takes the time of writing, since make compares it with the stage's inputs
file copy -force build/$level/final.sources $eco_dir/final.sources
file mtime $eco_dir/final.sources [clock seconds]

set ::clock_tree_built 1
read_modes {func shift} extract_for_timing
report_stage eco
puts "eco time: [expr {[clock seconds] - $start}] s"
