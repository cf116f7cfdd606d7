include = "signoff/lpm_pipeline.limits.toml"
design = "designs/lpm_pipeline.json"

[files]
synth = "build/lpm_pipeline/synth.v"
def = "build/lpm_pipeline/final.def"
gds = "build/lpm_pipeline/final.gds"

# share of the engine's 200 mW at two lookups a cycle, which the lighter own workload meets too
[[goal]]
figure = "power_mw"
max = 42

[[mode]]
name = "func"
sdc = ["constraints/lpm_pipeline_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_pipeline_shift.sdc"]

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
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# the team's partition budgets: 150 ps from a port to its register, or from a register
# to its port, and the same share of the ring period on ring ports
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_sync_n", "rst_ring_sync_n", "pipe_id*"]
modes = ["func"]
input_ns = [0.0, 3.244]
output_ns = [0.0, 3.244]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_sync_n", "rst_ring_sync_n", "pipe_id*"]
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
reason = "held by the sending side from before the request rises until the acknowledge falls, across either reset: the held access has no reset and is loaded only when an access starts, and read_value is cleared only while the synchronized request is low; each is used only in the cycle that the synchronized request or acknowledge selects"
