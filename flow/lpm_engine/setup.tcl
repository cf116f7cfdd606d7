set ::env(DESIGN_NAME) lpm_engine
if {![info exists ::env(SDC_FILE)]} {
  set ::env(SDC_FILE) constraints/lpm_engine_func.sdc
}

# Partitions come in as their routed abstracts, with a timing view for each
# corner that joins that corner's cell libraries, so every scene times them at
# its own corner.
set ::env(ADDITIONAL_LEFS) [list \
  $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  build/lpm_dispatcher/lpm_dispatcher.lef \
  build/lpm_pipeline/lpm_pipeline.lef]
set ::env(ADDITIONAL_LIBS) $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
foreach corner {slow typical fast} {
  foreach partition {lpm_dispatcher lpm_pipeline} {
    lappend corner_libs($corner) build/$partition/${partition}_$corner.lib
  }
}

# floorplan
source flow/lib/outline.tcl
set die_width [expr {2 * $die_margin + 5 * $channel_width + [dict get $partition_widths lpm_dispatcher] \
  + 4 * [dict get $partition_widths lpm_pipeline] + [dict get $partition_widths top]}]
set die_height [expr {$partition_height + 2 * $die_margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
set ::env(MACRO_ROWS_HALO_X) 0.5
set ::env(MACRO_ROWS_HALO_Y) 0.5
set top_region_x [expr {$die_width - $die_margin - [dict get $partition_widths top]}]

# routing and grid
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
# The band over pipeline 0 carries 616 of the top's wires, and the gcells at
# its edges overflowed with a fifth of the tracks held back. M7 keeps less, as
# its supply straps over the partitions take a third of its tracks there.
set route_adjustment {M2-M6 0.15 M7 0.1}

# The top's long nets run on M6 in the band and on M7, so its wires are
# estimated on M6 rather than on the platform's average layer.
set signal_wire_layer M6

# placement
set ::env(PLACE_DENSITY) 0.70

# Spare clusters beside the reorder control, over the top region, in every
# channel and in the west margin, whose rows take the port buffers of the
# dispatcher's inputs.
set spare_pins 1
set spare_units {
  o {u_reorder.head* u_reorder.tail* u_reorder.reorder_used* u_reorder.u_egress.* u_reorder.alloc_*} 1
}
proc spare_regions {} {
  global die_width die_height die_margin partition_height top_region_x
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set edges {}
  foreach inst [$block getInsts] {
    if {[string match lpm_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend edges [list [expr {double([$box xMin]) / $unit}] [expr {double([$box xMax]) / $unit}]]
    }
  }
  set edges [lsort -real -index 0 $edges]
  set edges [linsert $edges 0 {0.0 0.0}]
  lappend edges [list $top_region_x $top_region_x]
  set channels {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    lappend channels [list [lindex $left 1] 0.0 [lindex $right 0] $die_height]
  }
  set region [list $top_region_x $die_margin [expr {$die_width - $die_margin}] [expr {$die_margin + $partition_height}]]
  return [list [list $region] $channels]
}

# Repair aims 30 ps past the clock, because the reset paths from the ring and
# core reset ports run 400 um to the dispatcher, and sign-off read them 38 ps
# worse than the flow did.
set setup_margin 30
set hold_margin 10
set routed_setup_margin 0
set routed_hold_margin 2

# scan, after the partitions' chains 0 to 25
set scan_chains 6
set scan_chain_limit 1100
set scan_chain_base 26

# targets held by the floorplan check
set utilization_area [list $top_region_x $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
set utilization_limits {40 60}
set pin_rules {
  {{key_valid* key_ready key_dest_* key_handle_*} west {M4 M6}}
  {{res_*} east {M4 M6}}
  {{ring_*} north {M5 M7}}
  {{clk rst_n scan_* test_mode} south {M5 M7}}
}
