read_db $::env(SPARES_SOURCE)
set block [ord::get_db_block]
set letter $::env(SPARES_LETTER)

# Spares and their tie nets are dont_touch, which forbids their removal.
set clusters {}
set nets {}
set removed 0
foreach inst [$block getInsts] {
  if {![regexp "^spare_(${letter}\[0-9\]+)_" [$inst getName] -> cluster]} { continue }
  dict set clusters $cluster 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 0
      dict set nets [$net getName] $net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
if {$removed == 0} {
  puts "FAIL spares: $::env(SPARES_SOURCE) has no $letter clusters to remove"
  exit 1
}

# nets left without pins
dict for {name net} $nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "removed $removed cells of clusters [join [lsort [dict keys $clusters]] {, }]"
write_db $::env(SPARES_COPY)
