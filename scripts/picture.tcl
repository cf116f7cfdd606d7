source flow/lib/platform.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# without an area the offscreen view has no size and no image is written
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $unit}] [expr {double([$die yMax]) / $unit}]]

# AREA (x0 y0 x1 y1 in um) draws a part of the layout, and HIGHLIGHT (a list of name
# patterns) the instances that each pattern matches, in a colour of its own
if {[info exists ::env(AREA)]} { set area $::env(AREA) }
set options {}
if {[info exists ::env(HIGHLIGHT)]} {
  set group 0
  foreach pattern $::env(HIGHLIGHT) {
    if {[select -type Inst -name $pattern -highlight $group] == 0} {
      error "picture: no instance matches $pattern"
    }
    incr group
  }
  # the cells alone, without wires and fill
  foreach option {Nets/Signal Nets/Clock Nets/Reset {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $option false]
  }
}
if {![info exists ::env(RESOLUTION)]} { set ::env(RESOLUTION) 0.25 }
save_image -area $area -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Misc/Regions false} \
  {*}$options $::env(IMAGE)
