# Release 1.4.1 on release 1.4's routed dispatcher, in metal only: a write of 1
# to COMMAND_STATUS[3] clears the stopped register while it reads 1. The patched
# RTL's synthesized cone gives the register's next state as the old one AND NOT
# (write decode AND data bit 3 AND stopped). No net of the release holds the
# decode, so it is rebuilt from the address, write and request registers.
source flow/lib/read.tcl
set build_dir $::env(ECO_LAYOUT)
set start [clock seconds]

read_def $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc inverted_output {pattern} {
  return [[[find_register $pattern] findITerm QN] getNet]
}

# the registers' inverted outputs, since the scan register has QN alone
set stopped [find_register {u_migration.stopped$*}]
set sources [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set sources a$bit [inverted_output "u_ring_station.core_address\\\[$bit\\\]\$*"]
}
dict set sources write [inverted_output {u_ring_station.core_write$*}]
dict set sources request [inverted_output {u_ring_station.core_request$*}]
dict set sources data3 [inverted_output {u_ring_station.core_write_data\[3\]$*}]
dict set sources stopped [[$stopped findITerm QN] getNet]
set data_pin [$stopped findITerm D]
dict set sources old [$data_pin getNet]

# COMMAND_STATUS is 0x1B: address bits 0, 1, 3 and 4 are 1 and 2, 5, 6 and 7 are 0.
# Each gate is {name kind inputs}, the inputs named sources or earlier gates.
set gates {
  {ones_low nor {a0 a1}}
  {ones_high nor {a3 a4}}
  {strobe nor {request write}}
  {clear nor {data3 stopped}}
  {zeros_low nand {a2 a5}}
  {zeros_high nand {a6 a7}}
  {ones_n nand {ones_low ones_high}}
  {taken_n nand {strobe clear}}
  {term nor {ones_n taken_n}}
  {zeros nor {zeros_low zeros_high}}
  {hit_n nand {term zeros}}
  {next_n nand {old hit_n}}
  {next inv {next_n}}
}

# Spare cells by kind. An OAI with its OR inputs joined is a NAND2, and an AOI
# with its AND inputs joined is a NOR2. Each list gives the pins of the two
# inputs, the cheapest cell first.
set kinds {
  nor {{NOR2x1_ASAP7_75t_R {A} {B}} {AOI21x1_ASAP7_75t_R {A1 A2} {B}} {AOI22x1_ASAP7_75t_R {A1 A2} {B1 B2}}}
  nand {{NAND2x1_ASAP7_75t_R {A} {B}} {OAI21x1_ASAP7_75t_R {A1 A2} {B}} {OAI22x1_ASAP7_75t_R {A1 A2} {B1 B2}}}
  inv {{INVx2_ASAP7_75t_R {A}}}
}

# unused spares: every input on a tie net
proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

lassign [$stopped getLocation] target_x target_y
set taken {}
set touched [dict create]
set used {}
foreach gate $gates {
  lassign $gate name kind inputs
  set best ""
  foreach option [dict get $kinds $kind] {
    set master [lindex $option 0]
    foreach inst [$block getInsts] {
      if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} { continue }
      if {$inst in $taken || ![unused $inst]} { continue }
      lassign [$inst getLocation] x y
      # a micron of distance weighs the same as one step down the list
      set cost [expr {hypot($x - $target_x, $y - $target_y) / $unit + [lsearch [dict get $kinds $kind] $option]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $inst $option]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no unused spare for $name ($kind)"
  }
  lassign $best cost inst option
  lappend taken $inst
  $inst setDoNotTouch 0

  # inputs off their ties and onto the sources
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
    }
  }
  foreach pins [lrange $option 1 end] input $inputs {
    set net [dict get $sources $input]
    dict set touched [$net getName] 1
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }
  }
  set output [odb::dbNet_create $block eco_stop_$name]
  [$inst findITerm Y] connect $output
  dict set sources $name $output
  dict set touched [$output getName] 1
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  lappend used [format "%-12s %-4s %-28s %-22s (%.2f, %.2f) um" $name $kind [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

# the stopped register takes the new next state
$data_pin disconnect
$data_pin connect [dict get $sources next]

# wires of the touched nets go, for the router
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $build_dir/spares_used.txt w]
puts $file [join $used \n]
close $file
set file [open $build_dir/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "spares used: [llength $used]"
puts "nets touched: [dict size $touched]"
write_def $build_dir/patched.def

# Scratch routing: every other net with wires is held as special wiring with
# the same shapes, so that the router lays only the touched nets and moves
# nothing else.
set held 0
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set special [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "nets held as special wiring: $held"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
write_def $build_dir/routed.def
puts "eco time: [expr {[clock seconds] - $start}] s"
