set ::env(DESIGN_NAME) lpm_dispatcher
if {![info exists ::env(SDC_FILE)]} {
  set ::env(SDC_FILE) constraints/lpm_dispatcher_func.sdc
}

set ::env(ADDITIONAL_LEFS) [list \
  $::env(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
  $::env(PLATFORM_DIR)/lef/fakeram7_256x32.lef]
set ::env(ADDITIONAL_LIBS) [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib]

# floorplan
source flow/lib/outline.tcl
set die_width [dict get $partition_widths lpm_dispatcher]
set die_height $partition_height
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
set ::env(MACRO_ROWS_HALO_X) 1.5
set ::env(MACRO_ROWS_HALO_Y) 1.0

# Stacked SRAMs stand ten M4 tracks apart, because a wire into the lowest pin
# of one is too close to the obstruction of the one below when they abut.
set sram_gap 0.48

# routing and grid
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M6
set sram_strap_width 0.696
set sram_strap_pitch 2.4

# The band pins on the east edge reach the logic on M4, which the via stacks
# of an M5 pair block at every rail, so the last pair stands 4.2 um in from
# that edge and the first 1.9 um from the west one.
set strap_offset 1.9

# placement
set ::env(PLACE_DENSITY) 0.70

# Spare clusters beside the register block and the migration engine. The
# register block takes two, enough to rebuild a register's write decode from
# the address bits.
set spare_units {
  r {u_registers.*} 2
  m {u_migration.*} 1
}

# timing repair
set setup_margin 10
set hold_margin 10
set routed_setup_margin 0
set routed_hold_margin 2

# The key input registers fill the north-west corner, whose one leaf came out
# 12 ps late at FF and 8 ps at SS, with no leaf on the mean within 15 um. They
# may move to a copy of a leaf on the mean up to 30 um away, and are aligned
# again at global routing.
set align_reach 30
set realign_inputs 1

# The access vias of these east pins stood at the pin's inner end, and the top's
# flat routing check in sign-off found an end-of-line keepout against the top's wire
# at each (run 45). They leave the pin on M4 for at least 0.3 um.
set pin_access_pins {node_out_0_data[19] node_out_0_data[40] node_out_0_data[56]}
set pin_access_keepout 0.3

# scan
set scan_chains 6
set scan_chain_limit 1100
set scan_chain_base 0

# targets held by the floorplan check
set utilization_limits {47 57}
set band_strap_width 1.9
set pin_rules {
  {{key_valid* key_ready key_dest_* key_handle_*} west {M4 M6}}
  {{key_out_* credit_in_* node_out_* node_in_* alloc_out_* release_in} east {M4 M6}}
  {{rst_sync_n ring_rst_core_sync_n clk scan_* test_mode} south M5}
  {{ring_* rst_ring_sync_n} north M5}
}
