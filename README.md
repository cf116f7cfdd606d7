# Strengite-LPM

Strengite-LPM finds the longest matching prefix of IPv4 destinations for one packet pipe
of a router ASIC. It accepts two keys a cycle at 1.06 GHz, sends each key to one of four
identical trie pipelines, and returns the next hop, prefix length and packet handle in
arrival order. It is built in ASAP7 as one hard block, `lpm_engine`, which holds a
hardened dispatcher partition (`lpm_dispatcher`), four instances of a hardened pipeline
partition (`lpm_pipeline`, eight trie stages) and the top's own reorder logic, and which
is checked flat.

![routed lpm_engine, 483 x 191.82 um](doc/lpm_engine.png)

The routed block, 483 x 191.82 um: the dispatcher at the west, the four pipelines with
their SRAM columns, the reorder logic at the east and the top's buses in the band across
the middle (drawn by `make doc/lpm_engine.png`).

**The design is not signed off.** `lpm_dispatcher` gives SIGNOFF PASS. `lpm_pipeline`
is open on its mutant score alone, and the top `lpm_engine` is open on its levels check
alone, which waits for the pipeline. Every other check passes at every level. The figures
below come from run 26: one `make signoff` and `make checks` from a clean checkout of
commit f6b8d31 with an empty build folder (runs/closure-signoff.rst).

## Targets and results

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.943 ns | sign-off setup slack: pipeline +1.6 ps, dispatcher +3.1 ps, top +84.9 ps | run 26 |
| Hold at FF | 0 ps | pipeline +0.6 ps, dispatcher +0.2 ps, top +10.2 ps | run 26 |
| Flat setup, func | 0 ps | +47 ps at SS, +252 ps at FF | `make flat-timing`, run 26 |
| Flat hold, func | 0 ps | +28 ps at SS, +9 ps at FF | `make flat-timing`, run 26 |
| Flat setup and hold, shift | 0 ps | setup +4,726 ps at SS, +4,783 ps at FF; hold +30 ps at SS, +7 ps at FF | `make flat-timing`, run 26 |
| Ring clock | 4.0 ns | met at every level | sign-off slack check, run 26 |
| Throughput, keys spread | 2000 per 1000 cycles | 2000 | bench +test=workload, run 26 |
| Throughput, one hot subtrie | 1000 per 1000 cycles | 1000 | bench +test=hot, run 26 |
| Uncontended latency | 12 + 3 x STAGES = 36 | 34 (STAGES = 8) | bench +test=latency, run 26 |
| Die area (goal) | at most 92,700 um² | 92,649 um², 483 x 191.82 um | top's goals check, run 26 |
| Starting utilization | 52% within 2 points | pipeline 51.5%, dispatcher 50.4%, top region 51.9% | `make targets`, run 26 |
| Channels between partitions | at most 12 um | 10.03 um | `make targets`, run 26 |
| Clock insertion across levels | spread at most 47 ps | 369.5 ps at the top, partitions within 21.7 ps of it | `make targets`, run 26 |
| Partition port budgets | 150 ps | at most 148.5 ps (pipeline 2), 144.7 ps (dispatcher) | `make targets`, run 26 |
| SLVT share at every level | at most 28% | 0% | `make targets`, run 26 |
| Static IR drop, partition | 1% | pipeline 0.87%, dispatcher 0.77% | run 26 |
| Static IR drop, top | 2% | VDD 1.34%, VSS 1.71% | run 26 |
| Static IR drop, worst partition with the top | 3% | 2.58% | `make targets`, run 26 |
| Router markers, DRC, LVS | none | 0, clean, clean at every level | run 26 |
| Scan | 1,100 registers a chain | 32 chains, longest 852, 12 clock crossings each held by a lockup latch, every chain shifts 256 bits | `make scan-shift`, run 26 |
| Four-state reset | control outputs known after reset | 37 of 37, on the RTL and the synthesized netlists | `make xprop`, run 26 |
| Testbench | every run passes | engine and dispatcher 12 of 12 runs, pipeline 8 of 8 runs of its own bench | sign-off bench check, run 26 |
| Coverage | 90% lines and branches | lines 99.8 to 100%, branches 99.6 to 100% | sign-off coverage check, run 26 |
| Mutants | 85% of 30, 70% of 20 in control | top 87% and 95%, dispatcher 93% and 95%, pipeline 77% (missed) and 90% | sign-off mutant check, run 26 |
| Cells at synthesis | (estimates 21,000, 18,000, 13,000) | pipeline 11,654 at eight stages, dispatcher 15,206, top 17,750 of its own | sign-off size check, run 26 |

## Status

**RTL freeze.** The RTL was frozen at bcb9781 and changed once after it, in ccf38e8: a
ring access to a core register in the first ring edges after a core reset was lost
without busy or overrun (a host's NODE_COMMAND write 3 ring cycles after the reset never
took effect, and STATUS read idle), so the ring station now refuses such an access with
overrun (doc/design_review.rst, row 17). Later changes are to the benches, the layout and
the documents only.

Closed: the specification with the partition interfaces (doc/interface.rst), the plan
(doc/plan.rst) and the review table (doc/design_review.rst); the ordering models (`make
model`, both pass); the RTL of every level, the engine's self-checking testbench and the
pipeline's own bench; constraints for both modes; every level synthesized, placed, routed
and streamed to GDS with scan, lockup latches, clock trees and power grids, on the 483 um
die; the partitions' LEF and timing views at three corners, each corner in a session of
its own; whole sign-off runs of every level from a clean checkout (run 26); flat timing
in both modes at both corners; every target of `make targets`; the hand-off views (`make
handoff`) and the integration notes (doc/integration.rst); the bus plan
(doc/bus_plan.rst).

Open, each with its figure in signoff/pending:

- mutants at the pipeline level: 23 of 30 against 26, and 18 of 20 in control logic. The
  pipeline's own bench checks every output in every cycle. The seven survivors (four hold
  a stage's clock gate open, three drop or invert a reset term of registers that are
  reloaded before they are read) are proved equal to the design at every port in every
  cycle under the specification's input rules (`make mutant-proofs`), so no test within
  those rules reaches them. The attempts are recorded in runs/pipeline-mutants.rst.
- the top's levels check, which needs the pipeline's own run to pass.

Weaknesses found outside the checks:

- The thinnest margins are on partition inputs: the dispatcher's hold at FF is +0.2 ps
  (`node_in_2_data[54]`) and the pipeline's setup at SS +1.6 ps (`key_in_dest[2]`), both
  in sign-off with the port budget's outside delays.
- The pipeline bench's model of the station's core-register handshake follows the
  design's synchronizers edge by edge, so that part of its check is not independent of
  the RTL. The engine bench's sweep of accesses across a core reset uses one reset length
  and one phase, and writes to the top's station (whose core registers are read only) are
  judged by STATUS alone.
- The dispatcher does not check node return tags or credit counts: a stray read return
  with the migration tag outside a migration shifts the next migration's copy by one
  word, and excess credits or releases go unnoticed. The specification rules them out at
  the partition interfaces.
- A station whose ring-side core reset is released before its core side, with an access
  in between, stays busy until the next reset. With both clocks at their specified
  periods the core side is always released first.
- On one ring chained through several engines, every engine answers to the same station
  numbers, so a host can write to all of them but reads only the last
  (doc/integration.rst).
- In the hand-off's shift constraints, OpenSTA passes no clock edge through a clock gate
  with `scan_en` at 1 and leaves thousands of registers untimed. Sign-off times them.

## Release 1.0

Release 1.0 is built from commit f6b8d31: its layouts, sign-off runs and checks are run
26, and its hand-off views were written by `make handoff` in the same clean checkout
(runs/release-1.0.rst). The tag v1.0 marks the commit that brings this README, the run
records and the wording of the pending list to that run. It changes no RTL, bench,
constraint or flow file, so it builds the same layouts. Release 1.0 is not
signed off: `lpm_pipeline` and `lpm_engine` stay open on the items above, so `signoff
run --release` was not run.

## Using the repository

The project needs the machine's design tools (tools/README.rst gives each tool and the
step it runs), the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff`
command installed on the machine, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: the function checks of the sign-off command at every level, with coverage and mutants; the pipeline through global placement and its equivalence with the RTL; early sign-off at every level; the floorplan and scan targets |
| `make signoff` | rebuilds every level from the RTL to GDS and runs the sign-off command on each |
| `make checks` | the project's own checks: scan shift through every chain, the four-state reset run, flat timing and the targets that sign-off does not measure |
| `make handoff` | the hand-off views of every level from the final databases and sign-off's extraction, read back and listed in a manifest (doc/integration.rst) |
| `make model` | the Murphi models of the ordering rules (outside CI) |
| `make mutant-proofs` | port-level proofs of the pipeline's surviving mutants under the specification's input rules (outside CI, about half an hour) |
| `make pictures` | layout pictures of every level |

`build/` holds every result and may be a link to a cache folder; nothing in it is
committed.

| Folder | Contents |
|---|---|
| doc/ | the plan, the interface specification, the design review, the bus plan and the integration notes |
| rtl/, models/ | RTL, one module per file, and behavioural models of the SRAM macros |
| tb/ | reference models and self-checking testbenches of the engine and of the pipeline partition |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, clock tree, placement, routing and ECO scripts by level |
| checks/ | the project's own check scripts |
| model/ | Murphi models |
| signoff/ | sign-off configurations, the specification's locked limits and the pending list |
| runs/ | the run table and run records |
| tools/ | everything specific to the design tools |
