foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)

# clocks and ports as in the partition's own sign-off
set_cmd_units -time ns -capacitance pF
foreach {port period} $::env(POWER_CLOCKS) {
  create_clock -name $port -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $::env(POWER_DRIVER) [all_inputs]
set_load $::env(POWER_LOAD_PF) [all_outputs]

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_activity_annotation -report_unannotated > $::env(POWER_UNANNOTATED)
report_power
report_power -format json -digits 6 > $::env(POWER_REPORT)
