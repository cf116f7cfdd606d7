source flow/lib/platform.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl

# settings given on the command line win, so that a wrong one can be tried
if {[info exists ::env(CHECK_SET)]} {
  foreach item $::env(CHECK_SET) {
    lassign [split $item =] name value
    if {[info exists ::env($name)]} {
      set ::env($name) $value
    } else {
      set $name $value
    }
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failed 0

proc verdict {name faults detail} {
  global failed
  if {[llength $faults]} {
    puts "FAIL $name: [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? " and [expr {[llength $faults] - 10}] more" : ""}]"
    incr failed
  } else {
    puts "PASS $name: $detail"
  }
}

proc um {value} {
  return [expr {double($value) / $::unit}]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# utilization
if {![info exists utilization_area]} {
  set utilization_area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
}
lassign $utilization_area area_x1 area_y1 area_x2 area_y2
set used 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
  set box [$inst getBBox]
  set x1 [expr {max([um [$box xMin]], $area_x1)}]
  set y1 [expr {max([um [$box yMin]], $area_y1)}]
  set x2 [expr {min([um [$box xMax]], $area_x2)}]
  set y2 [expr {min([um [$box yMax]], $area_y2)}]
  if {$x2 > $x1 && $y2 > $y1} {
    set used [expr {$used + ($x2 - $x1) * ($y2 - $y1)}]
  }
}
set utilization [expr {100 * $used / (($area_x2 - $area_x1) * ($area_y2 - $area_y1))}]
lassign $utilization_limits low high
set faults {}
if {$utilization < $low || $utilization > $high} {
  lappend faults [format "%.1f%% lies outside %s to %s%%" $utilization $low $high]
}
verdict utilization $faults [format "%.1f%% of %s" $utilization $utilization_area]

# macros face the logic and keep their halo
set faults {}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
    set pin [$iterm getBBox]
    if {[$pin xMin] <= [$box xMin]} {
      lappend sides west
    } elseif {[$pin xMax] >= [$box xMax]} {
      lappend sides east
    } else {
      lappend sides other
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] == 1 && $sides ne "other"} {
    set facing [expr {([$box xMin] + [$box xMax]) / 2 < $centre ? "east" : "west"}]
    if {$sides ne $facing} {
      lappend faults "[$inst getName] has its pins on the $sides side, away from the logic"
    }
  }
}
set halo_x [expr {int($::env(MACRO_ROWS_HALO_X) * $unit)}]
set halo_y [expr {int($::env(MACRO_ROWS_HALO_Y) * $unit)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[overlaps $cell [expr {[$box xMin] - $halo_x + 1}] [expr {[$box yMin] - $halo_y + 1}] \
         [expr {[$box xMax] + $halo_x - 1}] [expr {[$box yMax] + $halo_y - 1}]]} {
      lappend faults "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}
verdict macros $faults "[llength $macros] macros face the logic, halo $::env(MACRO_ROWS_HALO_X) by $::env(MACRO_ROWS_HALO_Y) um"

# pin sides and layers
set faults {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set rule ""
  foreach candidate $pin_rules {
    foreach pattern [lindex $candidate 0] {
      if {[string match $pattern $name]} {
        set rule $candidate
        break
      }
    }
    if {$rule ne ""} { break }
  }
  if {$rule eq ""} {
    lappend faults "$name has no pin rule"
    continue
  }
  lassign $rule patterns side layers
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend faults "$name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        west  { set on_side [expr {[$box xMin] == [$die xMin]}] }
        east  { set on_side [expr {[$box xMax] == [$die xMax]}] }
        south { set on_side [expr {[$box yMin] == [$die yMin]}] }
        north { set on_side [expr {[$box yMax] == [$die yMax]}] }
      }
      if {!$on_side} {
        lappend faults "$name is not on the $side edge"
      }
      if {$layer ni $layers} {
        lappend faults "$name is on $layer, not [join $layers { or }]"
      }
      if {[info exists band_strap_width] && $layer eq "M6" && \
          [um [$box yMax]] > $band_bottom && [um [$box yMin]] < $band_top} {
        lappend faults "$name lies on M6 in the reserved band"
      }
    }
  }
  incr checked
}
verdict pins $faults "$checked ports on their edges and layers"

# routing layers against the specification's limits
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer *= *"(\w+)"} $limits -> top_layer
regexp {top_supply_layer *= *"(\w+)"} $limits -> top_supply_layer
set faults {}
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  lappend faults "the flow routes up to $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_layer : $top_layer}]
      if {[layer_number $layer] > [layer_number $limit]} {
        lappend faults "[$bterm getName] has a pin on $layer, above $limit"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} { continue }
      set layer [[$wire getTechLayer] getName]
      if {[layer_number $layer] > [layer_number $top_supply_layer]} {
        lappend faults "[$net getName] has a strap on $layer, above $top_supply_layer"
        break
      }
    }
  }
}
verdict layers $faults "signals up to $top_layer, supplies up to $top_supply_layer"

# the reserved band stays empty on M6, and M5 feeds the sram columns in its rows
if {[info exists band_strap_width]} {
  set faults {}
  set m6 [$tech findLayer M6]
  set band_y1 [expr {int($band_bottom * $unit)}]
  set band_y2 [expr {int($band_top * $unit)}]
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box yMin] <= $band_y1 && [$box yMax] >= $band_y2 && \
        [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    lappend faults "no M6 routing blockage covers the band"
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          set on_m6 [expr {$m6 in [list [$via getBottomLayer] [$via getTopLayer]]}]
        } else {
          set on_m6 [expr {[$wire getTechLayer] eq $m6}]
        }
        if {$on_m6 && [$wire yMax] > $band_y1 && [$wire yMin] < $band_y2} {
          lappend faults "[$net getName] has M6 in the band at y [um [$wire yMin]]"
        }
      }
    }
  }

  # routed signal wires and their vias
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set crossing {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set on_m6 [expr {$m6 in [list [$via getBottomLayer] [$via getTopLayer]]}]
        } else {
          set on_m6 [expr {[$shape getTechLayer] eq $m6}]
        }
        if {$on_m6 && [$shape yMax] > $band_y1 && [$shape yMin] < $band_y2} {
          dict set crossing [$net getName] 1
        }
      }
    }
  }
  foreach name [dict keys $crossing] {
    lappend faults "$name is routed on M6 in the band"
  }

  set m5 [$tech findLayer M5]
  foreach macro $macros {
    set box [$macro getBBox]
    set low [expr {max([$box yMin], $band_y1)}]
    set high [expr {min([$box yMax], $band_y2)}]
    if {$low >= $high} { continue }
    foreach net {VDD VSS} {
      set width 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $m5} { continue }
          if {[$wire yMin] > $low || [$wire yMax] < $high} { continue }
          set x1 [expr {max([$wire xMin], [$box xMin])}]
          set x2 [expr {min([$wire xMax], [$box xMax])}]
          if {$x2 > $x1} {
            incr width [expr {$x2 - $x1}]
          }
        }
      }
      if {[um $width] < $band_strap_width} {
        lappend faults [format "%s has %.3f um of %s on M5 over %s in the band" \
          $net [um $width] $net [$macro getName]]
      }
    }
  }
  verdict band $faults "M6 empty from $band_bottom to $band_top um, at least $band_strap_width um of each rail on M5 over every sram there"
}

# scan chains
# the driver of a net behind any buffers, as {port NAME} or {pin ITERM}
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set faults {}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] ""
    if {[driver_through_buffers [[$inst findITerm SE] getNet]] ne {port scan_en}} {
      lappend faults "[$inst getName]/SE is not driven by scan_en"
    }
  }
}
set lengths {}
set chain 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} { continue }
  if {$chain < $scan_chain_base || $chain >= $scan_chain_base + $scan_chains} { continue }
  set length 0
  set last ""
  set source [driver_through_buffers [$bterm getNet]]
  while {[lindex $source 0] eq "pin"} {
    set iterm [lindex $source 1]
    set inst [$iterm getInst]
    if {[string match DLL* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "Q"} {
      set source [driver_through_buffers [[$inst findITerm D] getNet]]
      continue
    }
    if {![dict exists $flops [$inst getName]] || [[$iterm getMTerm] getName] ne "QN"} {
      lappend faults "chain $chain runs through [$inst getName]"
      break
    }
    if {[dict get $flops [$inst getName]] ne ""} {
      lappend faults "[$inst getName] is on two chains"
      break
    }
    if {$last eq ""} {
      set last [$inst getName]
    }
    dict set flops [$inst getName] $chain
    incr length
    set source [driver_through_buffers [[$inst findITerm SI] getNet]]
  }
  if {$source ne [list port "scan_in\[$chain\]"]} {
    lappend faults "chain $chain does not start at scan_in\[$chain\]"
  }
  if {[string match *first_stage* $last]} {
    lappend faults "chain $chain ends on the synchronizer stage $last"
  }
  if {$length > $scan_chain_limit} {
    lappend faults "chain $chain has $length flops, over $scan_chain_limit"
  }
  lappend lengths $length
}
if {[llength $lengths] != $scan_chains} {
  lappend faults "[llength $lengths] chains, not $scan_chains"
}
set loose 0
dict for {name chain} $flops {
  if {$chain eq ""} {
    incr loose
  }
}
if {$loose} {
  lappend faults "$loose scan flops are on no chain"
}
verdict chains $faults "[llength $lengths] chains of [join $lengths {, }] flops, at most $scan_chain_limit"

if {$failed} {
  puts "check_floorplan: $failed checks failed on $::env(DEF_FILE)"
  exit 1
}
puts "check_floorplan: every check passed on $::env(DEF_FILE)"
