source flow/lib/platform.tcl
set level $::env(LEVEL)
set views $::env(HANDOFF_DIR)
set builds [dict create lpm_pipeline lpm_pipeline lpm_dispatcher $::env(DISPATCHER) lpm_engine $::env(HANDOFF_TOP)]
set build_dir build/[dict get $builds $level]
source flow/$level/setup.tcl
source flow/lib/checks.tcl
source $::env(PNR_HOOKS)

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# The level's setup names the partitions' views in their own build folders. They
# are read from the hand-off's copies instead, which are the views that the top
# was signed off with, wherever they were built.
set lefs {}
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[regexp {^build/(lpm_[a-z]+)/(lpm_[a-z]+)\.lef$} $lef -> folder name] && $folder eq $name} {
    set lef $views/$name/$name.lef
  }
  lappend lefs $lef
}
foreach corner [array names corner_libs] {
  set libs {}
  foreach lib $corner_libs($corner) {
    if {[regexp {^build/(lpm_[a-z]+)/(lpm_[a-z]+)_([a-z]+)\.lib$} $lib -> folder name suffix] && $folder eq $name} {
      set lib $views/$name/${name}_$suffix.lib
    }
    lappend libs $lib
  }
  set corner_libs($corner) $libs
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $lefs] {
  read_lef $lef
}

# one corner unless the session names more
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
