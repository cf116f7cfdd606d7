include = "signoff/lpm_dispatcher.limits.toml"
name = "lpm_dispatcher_eco"
design = "build/lpm_dispatcher_eco/design.json"

# Release 1.4.1: release 1.4's routed dispatcher with COMMAND_STATUS[3] cleared
# by a write of 1, made in metal on its spare cells. The synthesized netlist is
# the patched RTL's, for the equivalence after a functional change.
[files]
synth = "build/lpm_dispatcher_eco/synth.v"
def = "build/lpm_dispatcher_eco/final.def"
gds = "build/lpm_dispatcher_eco/final.gds"

[frozen]
start = "build/lpm_dispatcher/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]

# The change rewires spare gates that release 1.4 placed, so it adds, removes,
# moves and resizes no cell, and reroutes only the nets whose pins changed.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

# share of the engine's 200 mW
[[goal]]
figure = "power_mw"
max = 18

[[mode]]
name = "func"
sdc = ["constraints/lpm_dispatcher_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_dispatcher_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and ring_clk registers, each clocked by the launching register's clock"

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# the team's partition budgets: 150 ps from a port to its register, or from a register
# to its port, and the same share of the ring period on ring ports
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_sync_n", "rst_ring_sync_n"]
modes = ["func"]
input_ns = [0.0, 3.244]
output_ns = [0.0, 3.244]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_sync_n", "rst_ring_sync_n"]
modes = ["shift"]
input_ns = [0.0, 8.88]
output_ns = [0.0, 8.88]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.972]
output_ns = [0.0, 8.972]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mutants.keep]]
module = "lpm_clock_gate"
reason = "the kit's clock gate holds its enable in a latch while the clock is high, which a reading without delays loses"

# ring station handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.request", "u_ring_station.acknowledge"]
reason = "four-phase request and acknowledge of a core-register access, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.core_address", "u_ring_station.core_write", "u_ring_station.core_write_data", "u_ring_station.read_value"]
reason = "held by the sending side from before the request rises until the acknowledge falls, and used only in the cycle that the synchronized request or acknowledge selects"
