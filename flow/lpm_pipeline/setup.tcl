set ::env(DESIGN_NAME) lpm_pipeline
if {![info exists ::env(SDC_FILE)]} {
  set ::env(SDC_FILE) constraints/lpm_pipeline.sdc
}

set ::env(ADDITIONAL_LEFS) $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
set ::env(ADDITIONAL_LIBS) $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan
source flow/lib/outline.tcl
set die_width [dict get $partition_widths lpm_pipeline]
set die_height $partition_height
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
set ::env(MACRO_ROWS_HALO_X) 1.5
set ::env(MACRO_ROWS_HALO_Y) 1.0

# Stacked SRAMs stand ten M4 tracks apart, because a wire into the lowest pin
# of one is too close to the obstruction of the one below when they abut.
set sram_gap 0.48
set utilization_target 52.0

# routing and grid
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M6
set sram_strap_width 0.696
set sram_strap_pitch 2.88

# placement
set ::env(PLACE_DENSITY) 0.70

# spare clusters beside the register block and each column's stage control
set spare_units {
  r {u_registers.*} 1
  s {trie_stage*[0-3]*.u_stage.*_valid* trie_stage*[0-3]*.u_stage.*_sampled*} 1
  t {trie_stage*[4-7]*.u_stage.*_valid* trie_stage*[4-7]*.u_stage.*_sampled*} 1
}

# timing repair
set setup_margin 10
set hold_margin 10
set routed_setup_margin 0
set routed_hold_margin 2

# The node write registers stand beside the west SRAM column at the end of long,
# wire-heavy clock branches, which the placement's estimate put on the mean and
# the routes did not, by up to 29 ps at the fast corner. They are aligned again
# at global routing. The dispatcher's input registers lost setup that way.
set realign_inputs 1

# scan
set scan_chains 5
set scan_chain_limit 1100
set scan_chain_base 0

# targets held by the floorplan check
set utilization_limits {47 57}
set band_strap_width 1.9
set pin_rules {
  {{key_in_* credit_out node_in_* node_out_*} west {M4 M6}}
  {{result_out_*} east {M4 M6}}
  {{rst_sync_n ring_rst_core_sync_n clk scan_* test_mode} south M5}
  {{ring_* rst_ring_sync_n pipe_id*} north M5}
}
