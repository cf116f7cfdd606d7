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

**The design is not signed off.** `lpm_dispatcher` gives SIGNOFF PASS. `lpm_pipeline`
is open on its mutant score alone, and the top `lpm_engine` is open on its levels check
alone, which waits for the pipeline (runs 18, 20 and 21 of runs/). What is open is listed below and, with figures, in
signoff/pending.

**RTL freeze.** The RTL is frozen at commit bcb9781, whose change (the reset
synchronizers' test bypass as one AND-OR cell) was the last that the first full pass
called for. The routed die is 489 x 191.82 um (93,800 um²), with 79.5% of its core
taken by cells, taps and macros in the top's sign-off (run 21). Later changes are to the bench,
the layout and the documents only.

## Targets and results

Figures come from the sign-off runs and checks named in each row, all on the layouts
that commit 82ccb19 builds. The whole runs were made in clean clones: the pipeline at
8361cf1 (run 18), the dispatcher and the top at 9b32a53 (runs 20 and 21). Flat timing
and the targets check read the same layouts with sign-off's extraction of every level
(the top's from its groups run of run 19). Sign-off's verdicts and excerpts are in
runs/.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.943 ns | sign-off setup slack: pipeline +3.2 ps, dispatcher +3.0 ps, top +102.4 ps | runs 18, 20, 21 |
| Hold at FF | 0 ps | pipeline +0.5 ps, dispatcher +1.5 ps, top +7.1 ps | runs 18, 20, 21 |
| Flat setup, func | 0 ps | +57.4 ps at SS (inside the dispatcher), +277.8 ps at FF | `make flat-timing`, run 19 |
| Flat hold, func | 0 ps | +21.7 ps at SS, +7.1 ps at FF (reorder logic) | `make flat-timing`, run 19 |
| Flat setup and hold, shift | 0 ps | setup +5406 ps at SS; hold +1.2 ps at SS (inside pipeline 2), +7.8 ps at FF | `make flat-timing`, run 19 |
| Ring clock | 4.0 ns | met at every level | sign-off slack check |
| Throughput, keys spread | 2000 per 1000 cycles | 2000 | bench +test=workload |
| Throughput, one hot subtrie | 1000 per 1000 cycles | 1000 | bench +test=hot |
| Uncontended latency | 12 + 3 x STAGES = 36 | 34 (STAGES = 8) | bench +test=latency |
| Starting utilization | 52% within 2 points | pipeline 51.5%, dispatcher 50.5%, top region 45.2% (missed) | `make targets` |
| Channels between partitions | at most 12 um | 10.03 um | `make targets` |
| Clock insertion across levels | spread at most 47 ps | 360.4 ps at the top, partitions within 6.6 ps of it | `make targets`, run 19 |
| Partition port budgets | 150 ps | at most 142.0 ps (dispatcher), 140.7 ps (pipelines) | `make targets`, run 19 |
| SLVT share at every level | at most 28% | 0% | `make targets` |
| Static IR drop, partition | 1% | pipeline 0.52%, dispatcher 0.70% | runs 18 and 20 |
| Static IR drop, top | 2% | VDD 1.26%, VSS 1.61% | runs 19 and 21 |
| Static IR drop, worst partition with the top | 3% | 2.31% | `make targets` |
| Router markers, DRC, LVS | none | 0, clean, clean at every level | runs 18, 20, 21 |
| Scan | 1,100 registers a chain | 32 chains, longest 852, each shifts 256 bits | `make scan-shift` on the layouts of runs 18, 20, 21 |
| Four-state reset | control outputs known after reset | 37 of 37, on the RTL and the synthesized netlists | `make xprop` |
| Testbench | every run passes | 11 of 11 runs at every level, 22 to 26 s | sign-off bench check, runs 18, 20, 21 |
| Coverage | 90% lines and branches | lines 99.4 to 100%, branches 99.1 to 99.7% | sign-off coverage check, runs 18, 20, 21 |
| Mutants | 85% of 30, 70% of 20 in control | top 87% and 95%, dispatcher 93% and 95%, pipeline 70% (missed) and 85% | sign-off mutant check, runs 18, 20, 21 |
| Cells at synthesis | (estimates 21,000, 18,000, 13,000) | pipeline 11,688 at eight stages, dispatcher 15,434, top 17,712 of its own | sign-off size check, runs 18, 20, 21; first figures in tools/logs/synthesis.rst |

## Status

Closed: the specification (doc/interface.rst, doc/plan.rst) and the review table
(doc/design_review.rst); the ordering models (`make model`, both pass); the RTL of every
level and its self-checking testbench; constraints for both modes; every level
synthesized, placed, routed and streamed to GDS with scan, clock trees and power grids;
the partitions' LEF and timing views at three corners, each corner written in a session
of its own; whole sign-off runs at every level; flat timing on extracted parasitics in
both modes at both corners; the bus plan (doc/bus_plan.rst); RTL freeze.

Open, each with its figure in signoff/pending:

- mutants at the pipeline level: 21 of 30 against 26. Of the nine survivors, none
  changes a port or register that the specification defines. Four hold a stage's clock
  gate open, whose extra loads no output uses, and a test could show them only by
  looking inside the partition. The bar cannot be met by port-level tests with this draw.
- the top's levels check, which needs the pipeline's own run to pass;
- the top region's starting utilization, 45.2% against 52%. At 52% the region would be
  about 40 um wide and the die about 483 x 191.82 um.

Weaknesses found outside the checks:

- A ring access to a core register whose data word arrives within 3 ring edges of
  `rst_n` rising is dropped without busy or overrun. The specification now states that
  window in its Reset section (doc/interface.rst). No bench run times the boundary.
- UNCORRECTABLE_COUNT saturation is not tested: reaching it needs about 65,000
  uncorrectable reads in one pipeline, beyond the bench's time budget.
- Flat hold in shift at the slow corner is +1.2 ps, inside pipeline 2 from a `clk`
  register to a `ring_clk` scan input. The pipeline alone has +38.3 ps there. The top's
  tree brings `ring_clk` to that partition about 22 ps after `clk`, and it does not
  balance the two clocks against each other at the partitions' pins.
- The mutant runs of the pipeline leave 3 of 20 control mutants, among them
  `node_out_uncorrectable` changing while `node_out_valid` is low, which the
  specification does not define.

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
