source flow/lib/platform.tcl
set level $::env(LEVEL)
set views $::env(HANDOFF_DIR)

# the kit's cells, before the level's setup adds its partitions
array set cell_libs [array get corner_libs]
source flow/$level/setup.tcl

# Partitions are read from the hand-off, not from their build folders.
set macro_lefs {}
set partitions {}
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[regexp {^build/(lpm_[a-z]+)/(lpm_[a-z]+)\.lef$} $lef -> folder name] && $folder eq $name} {
    lappend partitions $name
    set lef $views/$name/$name.lef
  }
  lappend macro_lefs $lef
}

proc macro_libs {corner} {
  global views partitions
  set libs $::env(ADDITIONAL_LIBS)
  foreach name $partitions {
    lappend libs $views/$name/${name}_$corner.lib
  }
  return $libs
}

# a module with the level's ports around one instance of it
proc write_wrapper {file_name} {
  global views level
  set ports {}
  set file [open $views/$level/$level.v]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^\s;]+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*endmodule} $line]} {
      break
    }
  }
  close $file
  set names [lmap port $ports { lindex $port 2 }]
  set file [open $file_name w]
  puts $file "module ${level}_wrapper ([join $names {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction $range $name;"
  }
  puts $file "  $level u_$level ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
  return $ports
}
