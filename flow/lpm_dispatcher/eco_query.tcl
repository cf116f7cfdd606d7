# Release 1.4.1 makes COMMAND_STATUS[3] write-1-to-clear on the routed
# dispatcher in metal only. This finds, on the routed database, the nets that
# the change needs and the spares within reach of the stopped register.
source flow/lib/read.tcl
read_db $build_dir/final.odb
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set report [open $build_dir/eco_query.txt w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}

proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco query: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# the registers of the change
set stopped [find_one {u_migration.stopped$*}]
set refused [find_one {u_registers.selector_refused$*}]
set write [find_one {u_ring_station.core_write$*}]
set data3 [find_one {u_ring_station.core_write_data\[3\]$*}]
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [find_one "u_ring_station.core_address\\\[$bit\\\]\$*"]
}
foreach inst [concat [list $stopped $refused $write $data3] $address] {
  lassign [$inst getLocation] x y
  say [format "register %-44s %-22s at (%.2f, %.2f) um" [string map {\\ {}} [$inst getName]] \
    [[$inst getMaster] getName] [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

# Sources of a net: the registers and ports that its cone reaches back to,
# through combinational cells only.
proc sources {net depth} {
  set found {}
  set driver [driver_of $net]
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      dict set found [$bterm getName] 1
    }
    return [dict keys $found]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DLL|ICG)} $master] || $depth == 0} {
    return [list [string map {\\ {}} [$inst getName]]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach source [sources [$iterm getNet] [expr {$depth - 1}]] {
        dict set found $source 1
      }
    }
  }
  return [dict keys $found]
}

# The clear of bit 5 decodes the same address, so its cone is searched for a
# net whose sources are the address, the write strobe and the request alone.
set decode_sources [lmap inst [concat [list $write] $address] {string map {\\ {}} [$inst getName]}]
set cone {}
set frontier [list [[$refused findITerm D] getNet]]
for {set depth 0} {$depth < 8} {incr depth} {
  set next {}
  foreach net $frontier {
    if {[dict exists $cone $net]} { continue }
    dict set cone $net $depth
    set driver [driver_of $net]
    if {$driver eq ""} { continue }
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
      }
    }
  }
  set frontier $next
}
say "cone of [string map {\\ {}} [$refused getName]]/D: [dict size $cone] nets within 8 cells"
set candidates 0
dict for {net depth} $cone {
  set found [sources $net 12]
  set address_bits 0
  set other {}
  foreach source $found {
    if {$source in $decode_sources} {
      incr address_bits
    } elseif {![string match u_ring_station.core_request* $source]} {
      lappend other $source
    }
  }
  if {$address_bits == [llength $decode_sources] && [llength $other] == 0} {
    say "decode candidate: net [$net getName], [llength [$net getITerms]] pins, sources $found"
    incr candidates
  }
}
if {$candidates == 0} {
  say "decode candidate: none; the change rebuilds the decode from the address bits"
}

# spares within reach of the stopped register, by cell
lassign [$stopped getLocation] sx sy
set reach 25.0
set within {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_R"} { continue }
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $sx, $y - $sy) / $unit}]
  if {$distance <= $reach} {
    dict incr within [[$inst getMaster] getName]
  }
}
say "spares within $reach um of the stopped register:"
set total 0
dict for {master count} $within {
  say [format "  %-24s %d" $master $count]
  incr total $count
}
say "  total                    $total"

# The change with the decode rebuilt from the address (0x1B) and the strobe:
# NAND2 of bits 0 and 1 and of bits 3 and 4, NOR2 of bits 2 and 5 and of 6 and
# 7, a NOR2 and a NAND2 joining them, a NAND2 of write and request, a NOR2 and a
# NAND2 for the inverted decode, then NAND2 of data bit 3 and stopped, NOR2 with
# the decode, an inverter of the old D and a NOR2 for the new D: six NAND-type,
# six NOR-type and one inverter. An OAI21 or OAI22 with its OR inputs joined is
# a NAND2, and an AOI21 or AOI22 with its AND inputs joined is a NOR2.
set kinds {
  nand {NAND2x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R} 6
  nor {NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R} 6
  inverter {INVx2_ASAP7_75t_R} 1
}
set short 0
foreach {kind masters count} $kinds {
  set have 0
  foreach master $masters {
    if {[dict exists $within $master]} { incr have [dict get $within $master] }
  }
  say [format "needed %-9s %2d, within reach %2d (%s)" $kind $count $have [join $masters {, }]]
  if {$have < $count} { set short 1 }
}
close $report
if {$short} {
  error "eco query: too few spares within $reach um of the stopped register"
}
puts "eco query: enough spares within $reach um"
