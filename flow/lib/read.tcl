source flow/lib/platform.tcl
set level $::env(LEVEL)
set build_dir build/$level
source flow/$level/setup.tcl
source flow/lib/checks.tcl
source $::env(PNR_HOOKS)

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# one corner unless the stage names more; macros have one view for all
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}

# Each mode and corner is a scene, so that repair sees function and shift at
# the slow and fast corners together. The constraints are read after the
# parasitics, because the port budgets count from the registers' mean clock
# arrival, which the tree's wires move.
proc read_modes {modes parasitics} {
  global level corners corner_libs
  if {![info exists ::scenes]} {
    foreach mode $modes {
      set_mode $mode
      foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat $corner_libs($corner) $::env(ADDITIONAL_LIBS)]
        lappend ::scenes ${mode}_$corner
      }
    }
    set_mode [lindex $modes 0]
  }
  {*}$parasitics
  foreach mode $modes {
    read_checked_sdc constraints/${level}_$mode.sdc $mode
  }
}
