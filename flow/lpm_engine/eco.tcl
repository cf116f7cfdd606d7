repair_timing -setup -setup_margin 20 -repair_tns 100

# Every core data input on a partition's channel edges is driven by a BUFx4 at
# its pin, the driver that the partitions' constraints assume. A port inverter
# or a small repeater left there by repair reached the partition's input buffer
# with up to 86 ps of slew through the partition's own wire behind the pin,
# which its abstract does not show, and that buffer's delay then overran the
# partition's 150 ps. Each new buffer and its net to the pin are kept from
# repair, which sized such buffers down to BUFx2 in RVT and would take them
# out where they do not pay for themselves. A buffer beside its pin had the
# router drop its via onto the pin, whose inner end then broke spacing to the
# partition's metal at seven pins of every pipeline, so each buffer stands in
# the middle of the channel or margin and its wire meets the pin straight.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set inputs {^(key_in_|node_in_|credit_in_|release_in$|key_valid|key_dest_|key_handle_)}
set pin_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {lpm_dispatcher lpm_pipeline}} { continue }
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![regexp $inputs $port]} { continue }
    set box [$iterm getBBox]
    set outward [expr {[$box xCenter] < [[$inst getBBox] xCenter] ? -1 : 1}]
    set x [expr {double([$box xCenter]) / $unit + $outward * $channel_width / 2}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/$port] \
      -location [list $x [expr {double([$box yCenter]) / $unit}]] \
      -buffer_name partition_input -net_name partition_input
    set net [$iterm getNet]
    $net setDoNotTouch 1
    [[driver_of $net] getInst] setDoNotTouch 1
    incr pin_buffers
  }
}
puts "partition input buffers: $pin_buffers"
