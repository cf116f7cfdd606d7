source flow/lib/read.tcl
read_def $::env(DEF_FILE)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
puts "extracted parasitics of $level from $::env(DEF_FILE) in $::env(SPEF_FILE)"
