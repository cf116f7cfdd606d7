# Strengite-LPM

Strengite-LPM finds the longest matching prefix of IPv4 destinations for one packet pipe
of a router ASIC. It accepts two keys a cycle at 1.06 GHz, sends each key to one of four
identical trie pipelines, and returns the next hop, prefix length and packet handle in
arrival order. It is built in ASAP7 as one hard block, `lpm_engine`, which holds a
hardened dispatcher partition (`lpm_dispatcher`), four instances of a hardened pipeline
partition (`lpm_pipeline`, eight trie stages) and the top's own reorder logic, and which
is checked flat.

![routed lpm_engine, 489 x 191.82 um](doc/lpm_engine.png)

The routed block, 489 x 191.82 um: the dispatcher at the west, the four pipelines with
their SRAM columns, the reorder logic at the east and the top's buses in the band across
the middle (drawn by `make doc/lpm_engine.png`).

**The design is not signed off.** `lpm_dispatcher` gives SIGNOFF PASS, `lpm_pipeline` is
open on its mutant score alone, and the top fails several checks. What is open is listed
below and, with figures, in signoff/pending.

## Targets and results

Figures are from commit 93c9510 (sign-off function checks, flat timing and the targets
check, on the layout built then) unless the row names another commit or run. Layout slack is the
flow's own report on extracted wires; sign-off's own runs are in runs/.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.943 ns | sign-off setup slack: pipeline +3.2 ps, dispatcher +3.0 ps; hold at FF +0.5 and +1.5 ps (5371163); top +32.5 ps setup and +9.9 ps hold in the flow (73943c5) | runs/pipeline-signoff.rst, runs/dispatcher-signoff.rst, runs/top-route.rst |
| Flat setup and hold, both corners | 0 ps | setup -232 ps (a reset port path through the test bypass), hold -7 ps in shift at FF | `make flat-timing`, placement-estimated wires |
| Ring clock | 4.0 ns | met in every routed level | build/LEVEL/final.log |
| Throughput, keys spread | 2000 per 1000 cycles | 2000 | bench +test=workload |
| Throughput, one hot subtrie | 1000 per 1000 cycles | 1000 | bench +test=hot |
| Uncontended latency | 12 + 3 x STAGES = 36 | 34 (STAGES = 8) | bench +test=latency |
| Starting utilization per partition | 52% | pipeline 51.5%, dispatcher 50.5% | `make targets` |
| Channels between partitions | 12 um | 10.03 um | `make targets` |
| Partition port budgets | 150 ps | 166 to 177 ps in flat timing | `make targets` |
| SLVT share at every level | 28% | 0% | `make targets` |
| Static IR drop, partition | 1% | pipeline 0.53%, dispatcher 0.70% (sign-off, 5371163) | runs/ |
| Static IR drop, top | 2% | 5.4% on the first whole run, since regridded and not measured | runs/top-route.rst |
| Scan | 1,100 registers a chain | 32 chains, longest 834 | `make scan-shift` |
| Testbench | every run passes | 11 of 11 runs pass, 22 s | sign-off bench check at ca14378 |
| Coverage | 90% lines and branches | 98.8 to 100% lines, 98.3 to 99.7% branches | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 in control | engine 87% and 95%, dispatcher 87% and 85%, pipeline 70% and 80% | sign-off mutant check at ca14378 |
| Cells at first synthesis | (estimates 21,000, 18,000, 13,000) | pipeline 9,186 at six stages and 11,696 at eight, dispatcher 18,517, top 18,069 of its own | tools/logs/synthesis.rst |

## Status

Closed: the specification (doc/interface.rst, doc/plan.rst) and the review table
(doc/design_review.rst); the ordering models (`make model`, both pass); the RTL of every
level and its self-checking testbench; constraints for both modes; every level
synthesized, placed, routed and streamed to GDS; the partitions' timing views at three
corners; the bus plan (doc/bus_plan.rst); whole sign-off runs of both partitions and a
first one of the top.

Open, each with its figure in signoff/pending:

- mutants at the pipeline level (the survivors are listed in its pending row);
- the top's whole run: crossings to list, the dispatcher's abstract to refresh, router
  markers beside partition pins, IR, DRC and LVS after the corrected GDS merge, and the
  levels check, which waits for the partitions to pass;
- flat timing: a reset path through the reset synchronizers' test bypass, shift hold at
  the fast corner, and the partition port budgets;
- the top region's starting utilization (45%).

RTL freeze is not declared yet: the mutant and flat-timing items above may still call
for RTL changes.

## Using the repository

The project needs the machine's design tools (tools/README.rst gives each tool and the
step it runs), the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff`
command installed on the machine, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: the function checks of the sign-off command at every level, with coverage and mutants; the pipeline through global placement and its equivalence with the RTL; early sign-off at every level; the floorplan and scan targets |
| `make signoff` | rebuilds every level from the RTL to GDS and runs the sign-off command on each |
| `make checks` | the project's own checks: scan shift through every chain, the four-state reset run, flat timing and the targets that sign-off does not measure |
| `make model` | the Murphi models of the ordering rules (outside CI) |
| `make pictures` | layout pictures of every level |

`build/` holds every result and may be a link to a cache folder; nothing in it is
committed.

| Folder | Contents |
|---|---|
| doc/ | the plan, the interface specification, the design review, the bus plan and the integration notes |
| rtl/, models/ | RTL, one module per file, and behavioural models of the SRAM macros |
| tb/ | reference model and self-checking testbench |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, clock tree, placement, routing and ECO scripts by level |
| checks/ | the project's own check scripts |
| model/ | Murphi models |
| signoff/ | sign-off configurations, the specification's locked limits and the pending list |
| runs/ | the run table and run records |
| tools/ | everything specific to the design tools |
