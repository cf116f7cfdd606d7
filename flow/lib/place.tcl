source flow/lib/read.tcl
set start [clock seconds]

read_db $build_dir/floorplan.odb
read_checked_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_by_rules
if {[info exists signal_wire_layer]} {
  set_wire_rc -signal -layer $signal_wire_layer
}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# a plain first pass gives the flop locations for the chains
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
source flow/lib/scan.tcl
puts "scan chains: [scan_stitch $scan_chains $scan_chain_limit $scan_chain_base $build_dir/scan_chains.txt]"

source flow/lib/spares.tcl
puts "spares: [place_spares {*}[spare_regions] $spare_units]"

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Repair puts each buffer it adds into its driver's group. A buffer that it
# placed outside the group's region leaves the group before legalization, or
# the fence would pull a repeater out of its channel and back to the driver.
proc legalize {} {
  foreach group [[ord::get_db_block] getGroups] {
    set boxes [[$group getRegion] getBoundaries]
    foreach inst [$group getInsts] {
      if {[$inst getSourceType] ne "TIMING"} { continue }
      lassign [$inst getLocation] x y
      set inside 0
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        $group removeInst $inst
      }
    }
  }
  detailed_placement
}

# Each port gets a buffer of the strength that the constraints assume outside,
# in LVT, whose delay grows less from the fast corner to the slow one, which
# widens the few picoseconds that an input register has between hold and setup.
# Where an output's buffer follows a register's polarity inverter, it becomes
# an inverter of that strength on the register itself, because two stages
# behind the register cost a third of the 150 ps that a partition keeps at the
# port. Its port net is kept from repair, which would share the first inverter
# again or buffer the net once more.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
set block [ord::get_db_block]

# the nets between input pins and their buffers, which repair would otherwise
# take out where they do not pay for themselves
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} { continue }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    $net setDoNotTouch 1
  }
}
set port_inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
set merged 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} { continue }
  set buffer [[driver_of [$bterm getNet]] getInst]
  set inverter $buffer
  while {[string match BUF* [[$inverter getMaster] getName]]} {
    set inverter [[driver_of [[$inverter findITerm A] getNet]] getInst]
  }
  if {![string match INV* [[$inverter getMaster] getName]]} { continue }
  set inverted [[$buffer findITerm A] getNet]
  $buffer swapMaster $port_inverter
  [$buffer findITerm A] connect [[$inverter findITerm A] getNet]
  [$bterm getNet] setDoNotTouch 1
  while {[llength [$inverted getITerms]] == 1 && [llength [$inverted getBTerms]] == 0} {
    set cell [[driver_of $inverted] getInst]
    set next [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $inverted
    set inverted $next
  }
  incr merged
}
puts "outputs driven by an inverter on their register: $merged"
repair_design

# Port buffers land on the pins, which over an SRAM column are no place for a
# cell, so they are legalized before timing repair sees their wires.
source flow/lib/macros.tcl
puts "macro clock gates: [place_macro_gates ICGx8DC_ASAP7_75t_L] beside their macros' clock pins"
legalize
estimate_parasitics -placement
source flow/$level/eco.tcl

# timing repair can leave a weak driver on a long net, so slew and load are mended last
estimate_parasitics -placement
repair_design

legalize
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constrained
check_macros
check_supplies

# reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build_dir/place_hold.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_utilization
puts "place time: [expr {[clock seconds] - $start}] s"

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
