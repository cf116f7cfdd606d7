# Partitions sit in one row between 6 um margins, 10 um apart. Four trie SRAMs
# stack to 168 um, so the partitions are 666 rows (179.82 um) tall, which also
# leaves a whole number of rows. The widths hold each level's placed cells and
# SRAMs at 52%.
set partition_height 179.82
set die_margin 6.0
set channel_width 10.0
set partition_widths {
  lpm_dispatcher 45.0
  lpm_pipeline   84.0
  top            40.0
}

# the top owns M6 in the middle third of every partition's height
set band_bottom [expr {$partition_height / 3}]
set band_top [expr {2 * $partition_height / 3}]
