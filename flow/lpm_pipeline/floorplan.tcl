set block [ord::get_db_block]

# stage srams, down the west column from the north edge and back up the east one
set stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} { continue }
  if {![regexp {stage\D*(\d+)} [$inst getName] -> stage]} {
    error "no stage number in [$inst getName]"
  }
  dict set stages $stage [$inst getName]
  set master [$inst getMaster]
}
set unit [$block getDbUnitsPerMicron]
set sram_width [expr {double([$master getWidth]) / $unit}]
set sram_height [expr {double([$master getHeight]) / $unit}]
set column [expr {([dict size $stages] + 1) / 2}]
set step [expr {$sram_height + $sram_gap}]
set column_bottom [expr {$die_height - $column * $step + $sram_gap}]
source flow/lib/macros.tcl
dict for {stage name} $stages {
  if {$stage < $column} {
    fix_macro $name 0 [expr {$die_height - ($stage + 1) * $step + $sram_gap}] MY
  } else {
    fix_macro $name [expr {$die_width - $sram_width}] [expr {$column_bottom + ($stage - $column) * $step}] R0
  }
}

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

source flow/lib/grid.tcl

# pins
source flow/lib/pins.tcl
set logic_left [expr {$sram_width + 1}]
set logic_right [expr {$die_width - $sram_width - 1}]
set middle [expr {$die_width / 2}]
set above_band [list [expr {$band_top + 1}] [expr {$die_height - 1}]]
set below_band [list 1 [expr {$band_bottom - 1}]]

place_pin_group [ports_matching {key_in_* credit_out node_in_*}] west M6 [list $above_band]
# The strip under a column of four is too short for the read return on M4,
# where the grid's via stacks at the edge leave few free tracks, so it goes on
# M6 over the column, below the band.
place_pin_group [ports_matching {node_out_*}] west M6 [list $below_band]
place_pin_group [ports_matching {result_out_*}] east M6 [list $above_band]
place_pin_group [ports_matching {ring_in_* ring_out_* ring_clk ring_rst_sync_n rst_ring_sync_n pipe_id*}] north M5 \
  [list [list $logic_left $logic_right]]
place_pin_group clk south M5 [list [list [expr {$middle - 1.5}] [expr {$middle + 1.5}]]]
set test_pins [ports_matching {rst_sync_n ring_rst_core_sync_n scan_en test_mode}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_group $test_pins south M5 \
  [list [list $logic_left [expr {$middle - 2}]] [list [expr {$middle + 2}] $logic_right]]

# The node write registers are fenced 10 um east of the west column. Beside it
# they hung from wire-heavy clock branches and took their hold delay from
# buffers, whose delay doubles from the fast corner to the slow one, which left
# their port paths about a picosecond between hold and setup. Further in, a
# longer D wire carries part of the hold delay at almost the same cost at both
# corners.
set fence_left [expr {$sram_width + 11}]
set region [odb::dbRegion_create $block node_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {int($fence_left * $unit)}] [expr {int(($band_top + 2) * $unit)}] \
  [expr {int(($fence_left + 10) * $unit)}] [expr {int(($die_height - 1) * $unit)}]
set group [odb::dbGroup_create $region node_registers]
set fenced 0
foreach inst [$block getInsts] {
  if {[string match node_* [$inst getName]] && ![string match node_out_* [$inst getName]] && [regexp {^(S?DFF|SDFH)} [[$inst getMaster] getName]]} {
    $group addInst $inst
    incr fenced
  }
}
puts "node registers fenced: $fenced"
