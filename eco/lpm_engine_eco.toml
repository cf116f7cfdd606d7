include = "signoff/lpm_engine.limits.toml"
name = "lpm_engine_eco"
design = "build/lpm_engine_eco/design.json"

# Release 1.4.1: release 1.4's top, unchanged, with the changed dispatcher. Its
# GDS is merged with that dispatcher's.
[files]
synth = "build/lpm_engine/synth.v"
def = "build/lpm_engine_eco/final.def"
gds = "build/lpm_engine_eco/final.gds"

# The top's layout is release 1.4's file itself, which the frozen check does not take
# as its own start, so it starts from release 1.4's routed netlist. The top's
# placement and base layers are held by make checks against release 1.4's record.
[frozen]
start = "build/lpm_engine/final.v"
keep = ["netlist", "ports", "clock_tree"]

# the engine, each partition at its own run's power
[[goal]]
figure = "power_mw"
max = 200

[[mode]]
name = "func"
sdc = ["constraints/lpm_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_engine_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and ring_clk registers, each clocked by the launching register's clock"

# reset synchronizers, in function mode only, since shift holds both resets off
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_core_reset_taken.stage"]
modes = ["func"]
reason = "asserted asynchronously and released through two flip-flops in the core domain, and a third that takes the released reset on the edge at which every partition takes it"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_taken.stage"]
to = ["u_core_reset_ring_sync.first_stage", "u_core_reset_ring_sync.second_stage"]
modes = ["func"]
reason = "the core reset as every core side has taken it, asserted asynchronously with rst_n and released into the ring domain through two flip-flops"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage", "u_ring_reset_core_sync.first_stage", "u_ring_reset_core_sync.second_stage"]
modes = ["func"]
reason = "asserted asynchronously and released through two flip-flops in the ring and the core domain"

# station 5 handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.request", "u_ring_station.acknowledge"]
reason = "four-phase request and acknowledge of a core-register access, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.core_address", "u_ring_station.core_write", "u_ring_station.read_value"]
reason = "held by the sending side from before the request rises until the acknowledge falls, and used only in the cycle that the synchronized request or acknowledge selects"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "lpm_pipeline"
lef = "build/lpm_pipeline/lpm_pipeline.lef"
gds = "build/lpm_pipeline/final.gds"
lib = { slow = "build/lpm_pipeline/lpm_pipeline_slow.lib", typical = "build/lpm_pipeline/lpm_pipeline_typical.lib", fast = "build/lpm_pipeline/lpm_pipeline_fast.lib" }

[[macro]]
name = "lpm_dispatcher"
lef = "build/lpm_dispatcher_eco/lpm_dispatcher.lef"
gds = "build/lpm_dispatcher_eco/final.gds"
lib = { slow = "build/lpm_dispatcher_eco/lpm_dispatcher_slow.lib", typical = "build/lpm_dispatcher_eco/lpm_dispatcher_typical.lib", fast = "build/lpm_dispatcher_eco/lpm_dispatcher_fast.lib" }
report = "build/signoff/lpm_dispatcher_eco/report.json"

# The chip's grid lands on the top's M9 straps 43.2 um apart along each rail,
# where a strap crosses an M8 strap of the same rail, with the two rails' rows
# 18.4 um apart. The 483 um die ends before the twelfth VDD column of that
# pitch, so the last VDD column lands on the rail's last strap at 471.6 um.
[power]
sources.VDD = [
  ["M9", 7.2, 7.2], ["M9", 50.4, 7.2], ["M9", 93.6, 7.2], ["M9", 136.8, 7.2], ["M9", 180.0, 7.2], ["M9", 223.2, 7.2],
  ["M9", 266.4, 7.2], ["M9", 309.6, 7.2], ["M9", 352.8, 7.2], ["M9", 396.0, 7.2], ["M9", 439.2, 7.2], ["M9", 471.6, 7.2],
  ["M9", 7.2, 50.4], ["M9", 50.4, 50.4], ["M9", 93.6, 50.4], ["M9", 136.8, 50.4], ["M9", 180.0, 50.4], ["M9", 223.2, 50.4],
  ["M9", 266.4, 50.4], ["M9", 309.6, 50.4], ["M9", 352.8, 50.4], ["M9", 396.0, 50.4], ["M9", 439.2, 50.4], ["M9", 471.6, 50.4],
  ["M9", 7.2, 93.6], ["M9", 50.4, 93.6], ["M9", 93.6, 93.6], ["M9", 136.8, 93.6], ["M9", 180.0, 93.6], ["M9", 223.2, 93.6],
  ["M9", 266.4, 93.6], ["M9", 309.6, 93.6], ["M9", 352.8, 93.6], ["M9", 396.0, 93.6], ["M9", 439.2, 93.6], ["M9", 471.6, 93.6],
  ["M9", 7.2, 136.8], ["M9", 50.4, 136.8], ["M9", 93.6, 136.8], ["M9", 136.8, 136.8], ["M9", 180.0, 136.8], ["M9", 223.2, 136.8],
  ["M9", 266.4, 136.8], ["M9", 309.6, 136.8], ["M9", 352.8, 136.8], ["M9", 396.0, 136.8], ["M9", 439.2, 136.8], ["M9", 471.6, 136.8],
  ["M9", 7.2, 180.0], ["M9", 50.4, 180.0], ["M9", 93.6, 180.0], ["M9", 136.8, 180.0], ["M9", 180.0, 180.0], ["M9", 223.2, 180.0],
  ["M9", 266.4, 180.0], ["M9", 309.6, 180.0], ["M9", 352.8, 180.0], ["M9", 396.0, 180.0], ["M9", 439.2, 180.0], ["M9", 471.6, 180.0],
]
sources.VSS = [
  ["M9", 4.0, 25.6], ["M9", 47.2, 25.6], ["M9", 90.4, 25.6], ["M9", 133.6, 25.6], ["M9", 176.8, 25.6], ["M9", 220.0, 25.6],
  ["M9", 263.2, 25.6], ["M9", 306.4, 25.6], ["M9", 349.6, 25.6], ["M9", 392.8, 25.6], ["M9", 436.0, 25.6], ["M9", 479.2, 25.6],
  ["M9", 4.0, 68.8], ["M9", 47.2, 68.8], ["M9", 90.4, 68.8], ["M9", 133.6, 68.8], ["M9", 176.8, 68.8], ["M9", 220.0, 68.8],
  ["M9", 263.2, 68.8], ["M9", 306.4, 68.8], ["M9", 349.6, 68.8], ["M9", 392.8, 68.8], ["M9", 436.0, 68.8], ["M9", 479.2, 68.8],
  ["M9", 4.0, 112.0], ["M9", 47.2, 112.0], ["M9", 90.4, 112.0], ["M9", 133.6, 112.0], ["M9", 176.8, 112.0], ["M9", 220.0, 112.0],
  ["M9", 263.2, 112.0], ["M9", 306.4, 112.0], ["M9", 349.6, 112.0], ["M9", 392.8, 112.0], ["M9", 436.0, 112.0], ["M9", 479.2, 112.0],
  ["M9", 4.0, 155.2], ["M9", 47.2, 155.2], ["M9", 90.4, 155.2], ["M9", 133.6, 155.2], ["M9", 176.8, 155.2], ["M9", 220.0, 155.2],
  ["M9", 263.2, 155.2], ["M9", 306.4, 155.2], ["M9", 349.6, 155.2], ["M9", 392.8, 155.2], ["M9", 436.0, 155.2], ["M9", 479.2, 155.2],
]

[[mutants.keep]]
module = "lpm_clock_gate"
reason = "the kit's clock gate holds its enable in a latch while the clock is high, which a reading without delays loses"
