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
the middle (release 1.0's top, drawn by `make doc/lpm_engine.png`; release 1.1 changes
four cells of it, shown below).

**The design is not signed off.** The current block is release 1.1: release 1.0's routed
top with one functional ECO, judged as `lpm_engine_eco`. `lpm_dispatcher` gives SIGNOFF
PASS. `lpm_pipeline` is open on its mutant score alone, and the top, as `lpm_engine`
(release 1.0) and as `lpm_engine_eco` (release 1.1), is open on its levels check alone,
which waits for the pipeline. Every other check passes at every level. The figures below
come from run 27 (runs/release-1.1.rst): a clean checkout with an empty build folder
rebuilt release 1.0's levels at commit 789bf52 and signed them off; at commit c810b4c,
which changes nothing that those levels read, it built the ECO, signed it off and ran
`make checks`; at 290aa38, which mends how `make handoff` finds the ECO's sign-off run,
it ran `make handoff`.

## Targets and results

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
The top's figures are release 1.1's (`lpm_engine_eco`). Release 1.0's top gave the same
sign-off figures in run 27 where the table does not name it. `make checks` ran on
release 1.1's top only in run 27; on release 1.0's top in run 26 it gave the same figures
but one, named in its row.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.943 ns | sign-off setup slack: pipeline +1.6 ps, dispatcher +3.1 ps, top +85.0 ps (release 1.0: +84.9 ps) | run 27 |
| Hold at FF | 0 ps | pipeline +0.6 ps, dispatcher +0.2 ps, top +10.2 ps | run 27 |
| Flat setup, func | 0 ps | +47 ps at SS, +251 ps at FF (release 1.0, run 26: +252 ps) | `make flat-timing`, run 27 |
| Flat hold, func | 0 ps | +28 ps at SS, +9 ps at FF | `make flat-timing`, run 27 |
| Flat setup and hold, shift | 0 ps | setup +4,726 ps at SS, +4,783 ps at FF; hold +30 ps at SS, +7 ps at FF | `make flat-timing`, run 27 |
| Ring clock | 4.0 ns | met at every level | sign-off slack check, run 27 |
| Throughput, keys spread | 2000 per 1000 cycles | 2000 | bench +test=workload, run 27 |
| Throughput, one hot subtrie | 1000 per 1000 cycles | 1000 | bench +test=hot, run 27 |
| Uncontended latency | 12 + 3 x STAGES = 36 | 34 (STAGES = 8) | bench +test=latency, run 27 |
| Die area (goal) | at most 92,700 um² | 92,649 um², 483 x 191.82 um | top's goals check, run 27 |
| Starting utilization | 52% within 2 points | pipeline 51.5%, dispatcher 50.4%, top region 51.9% | `make targets`, run 27 |
| Channels between partitions | at most 12 um | 10.03 um | `make targets`, run 27 |
| Clock insertion across levels | spread at most 47 ps | 369.5 ps at the top, partitions within 21.7 ps of it | `make targets`, run 27 |
| Partition port budgets | 150 ps | at most 148.5 ps (pipeline 2), 144.7 ps (dispatcher) | `make targets`, run 27 |
| SLVT share at every level | at most 28% | 0% | `make targets`, run 27 |
| Static IR drop, partition | 1% | pipeline 0.87%, dispatcher 0.77% | run 27 |
| Static IR drop, top | 2% | VDD 1.34%, VSS 1.71% | run 27 |
| Static IR drop, worst partition with the top | 3% | 2.58% | `make targets`, run 27 |
| Router markers, DRC, LVS | none | 0, clean, clean at every level | run 27 |
| Scan | 1,100 registers a chain | 32 chains, longest 852, 12 clock crossings each held by a lockup latch, every chain shifts 256 bits | `make scan-shift`, run 27 |
| Four-state reset | control outputs known after reset | 37 of 37, on the RTL and the synthesized netlists | `make xprop`, run 27 |
| Testbench | every run passes | engine 12 of 12 runs on release 1.0's top and on release 1.1's copy with its release cases, dispatcher 12 of 12, pipeline 8 of 8 runs of its own bench | sign-off bench check, run 27 |
| Coverage | 90% lines and branches | lines 99.8 to 100%, branches 99.6 to 100% | sign-off coverage check, run 27 |
| Mutants | 85% of 30, 70% of 20 in control | top 87% and 95%, dispatcher 93% and 95%, pipeline 77% (missed) and 90% | sign-off mutant check, run 27 |
| Cells at synthesis | (estimates 21,000, 18,000, 13,000) | pipeline 11,654 at eight stages, dispatcher 15,206, top 17,750 of its own (release 1.1's patched copy 17,748) | sign-off size check, run 27 |

## Status

**RTL freeze.** The RTL was frozen at bcb9781 and changed once after it, in ccf38e8: a
ring access to a core register in the first ring edges after a core reset was lost
without busy or overrun (a host's NODE_COMMAND write 3 ring cycles after the reset never
took effect, and STATUS read idle), so the ring station now refuses such an access with
overrun (doc/design_review.rst, row 17). Release 1.0's RTL has not changed since. Release
1.1 changes the top's RTL once more, as a patch that make applies to a copy
(eco/rtl.patch), and the routed top by a scripted ECO (doc/design_review.rst, rows 21 to
25).

Closed: the specification with the partition interfaces (doc/interface.rst), the plan
(doc/plan.rst) and the review table (doc/design_review.rst); the ordering models (`make
model`, both pass); the RTL of every level, the engine's self-checking testbench and the
pipeline's own bench; constraints for both modes; every level synthesized, placed, routed
and streamed to GDS with scan, lockup latches, clock trees and power grids, on the 483 um
die; the partitions' LEF and timing views at three corners, each corner in a session of
its own; whole sign-off runs of every level from a clean checkout (runs 26 and 27); flat
timing in both modes at both corners; every target of `make targets`; the hand-off views
(`make handoff`) and the integration notes (doc/integration.rst); the bus plan
(doc/bus_plan.rst); release 1.1's ECO with its bench cases, sign-off configuration,
checks and hand-off views (run 27).

Open, each with its figure in signoff/pending:

- mutants at the pipeline level: 23 of 30 against 26, and 18 of 20 in control logic. The
  pipeline's own bench checks every output in every cycle. The seven survivors (four hold
  a stage's clock gate open, three drop or invert a reset term of registers that are
  reloaded before they are read) are proved equal to the design at every port in every
  cycle under the specification's input rules (`make mutant-proofs`), so no test within
  those rules reaches them. The attempts are recorded in runs/pipeline-mutants.rst.
- the top's levels check, at release 1.0 (`lpm_engine`) and at release 1.1
  (`lpm_engine_eco`), which needs the pipeline's own run to pass.

Weaknesses found outside the checks:

- The thinnest margins are on partition inputs: the dispatcher's hold at FF is +0.2 ps
  (`node_in_2_data[54]`) and the pipeline's setup at SS +1.6 ps (`key_in_dest[2]`), both
  in sign-off with the port budget's outside delays.
- The pipeline bench's model of the station's core-register handshake follows the
  design's synchronizers edge by edge, so that part of its check is not independent of
  the RTL. The engine bench's sweep of accesses across a core reset at the run's clock
  uses one reset length and one phase; release 1.1's release cases add four phases at
  each of two slow clocks and two stop points of `clk`, still with one reset length.
  Writes to the top's station (whose core registers are read only) are judged by STATUS
  alone. The bench finds *C* by counting three `clk` edges after the release, the depth
  that the engine's reset section gives, not from the design.
- The dispatcher does not check node return tags or credit counts: a stray read return
  with the migration tag outside a migration shifts the next migration's copy by one
  word, and excess credits or releases go unnoticed. The specification rules them out at
  the partition interfaces.
- In release 1.0, a station whose ring-side core reset is released before its core side,
  with an access in between, stays busy until the next reset: with `clk` at 10 or 20 ns
  at the release, or stopped before `rst_sync_n` rises (run 27: 228 accesses never
  answered). Release 1.1 releases the ring side only after every core side.
- On one ring chained through several engines, every engine answers to the same station
  numbers, so a host can write to all of them but reads only the last
  (doc/integration.rst).
- The four-state run (`make xprop`) takes the synthesized netlists, so release 1.1's
  routed netlist with the ECO's buffers is simulated only by sign-off's two-state gate
  runs. The bus plan and `make bus-plan-fails` read release 1.0's top only, which the
  ECO does not change on the buses.

## Release 1.1

Release 1.1 is release 1.0's routed top with one functional ECO, and new hand-off views
of the top (runs/release-1.1.rst). In release 1.0 the ring side's copy of the core reset
was released two `ring_clk` edges after `rst_n` rose, whatever `clk` did. With `clk`
slower than `ring_clk` at the release (a 10 ns or 20 ns reference clock before the core
PLL locks) or stopped before `rst_sync_n` rises, a host access taken in between was
never answered and busy stayed at 1 until the next reset. In release 1.1 a third flop on
`clk`, `u_core_reset_taken`, cleared by `rst_n`, takes `rst_sync_n` on the edge at which
every partition takes it (*C*) and clears the ring synchronizer. Accesses are refused
with overrun to the third ring edge after *C* and taken from the fourth, at any clock
ratio and with `clk` stopped (*Strengite-LPM interface*, section Reset).

![release 1.1's ECO: four new cells beside the ring synchronizer](doc/lpm_engine_eco.png)

The ECO's flop, inverter and two delay buffers (green) beside the two flops and the bypass
of the ring synchronizer of the core reset (yellow), 10 x 6 um at x 432 um, y 179 um,
without wires and fill (drawn by `make doc/lpm_engine_eco.png`).

- eco/rtl.patch and eco/bench.patch are applied by make to a copy of the sources
  (`make eco-sources`); release 1.0's sources stay as they are and `make` still rebuilds
  its databases. Synthesis of the copy is the reference for equivalence.
- `make route-eco` runs eco/reset_release.tcl on release 1.0's routed top: it places the
  four cells with every other cell locked, connects the flop to the nearest `clk` leaf,
  moves the two clear pins, reroutes the 8 touched nets, refills and extracts, in 15 s
  with 0 router markers.
- signoff/lpm_engine_eco.toml includes the top's locked limits unchanged and freezes
  release 1.0's routed top. In run 27: frozen ports, pins, pin order, outline, placement
  and clock tree with 0 changes; 4 cells added, 0 removed, resized or moved, 8 nets
  rerouted, each at its goal; setup +85.0 ps at SS, hold +10.2 ps at FF, IR 1.71%, as at
  release 1.0; SIGNOFF OPEN on levels alone.
- The engine bench's `reset_access` run gains release cases with `rst_n` alone and with
  `ring_rst_n` alone, at 10 and 20 ns and with `clk` stopped. On release 1.0's RTL the
  core-reset cases fail, with 228 accesses never answered; on the ECO every run passes.

Release 1.1 is built from commit c810b4c with release 1.0's levels, as run 27 built and
judged them, and its hand-off views were written at 290aa38 in the same checkout. It is
not signed off, for the same two open items as release 1.0, so `signoff run --release`
was not run.

## Release 1.0

Release 1.0 is built from commit f6b8d31: its layouts, sign-off runs and checks are run
26, and its hand-off views were written by `make handoff` in the same clean checkout
(runs/release-1.0.rst). Commit 6999ca4 brings this README, the run records and the
wording of the pending list to that run; it changes no RTL, bench, constraint or flow
file, so it builds the same layouts. Release 1.0 is not signed off: `lpm_pipeline` and
`lpm_engine` stay open on the items above, so `signoff run --release` was not run.
`make signoff` still rebuilds and judges release 1.0's top as `lpm_engine`.

## Using the repository

The project needs the machine's design tools (tools/README.rst gives each tool and the
step it runs), the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff`
command installed on the machine, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: the function checks of the sign-off command at every level, with coverage and mutants; the pipeline through global placement and its equivalence with the RTL; early sign-off at every level; the floorplan and scan targets |
| `make signoff` | rebuilds every level from the RTL to GDS and runs the sign-off command on each, then builds release 1.1's ECO and runs its sign-off |
| `make route-eco`, `make signoff-eco` | release 1.1's ECO on release 1.0's routed top, and its sign-off alone |
| `make checks` | the project's own checks on release 1.1's top (`TOP_LEVEL=lpm_engine` for release 1.0's): scan shift through every chain, the four-state reset run, flat timing and the targets that sign-off does not measure |
| `make handoff` | the hand-off views of every level from the final databases and sign-off's extraction, read back and listed in a manifest (doc/integration.rst) |
| `make model` | the Murphi models of the ordering rules (outside CI) |
| `make mutant-proofs` | port-level proofs of the pipeline's surviving mutants under the specification's input rules (outside CI, about half an hour) |
| `make pictures` | layout pictures of every level |

`build/` holds every result and may be a link to a cache folder; nothing in it is
committed.

| Folder | Contents |
|---|---|
| doc/ | the plan, the interface specification, the design review, the bus plan and the integration notes |
| eco/ | release 1.1: the RTL and bench patches, the ECO script and its make rules |
| rtl/, models/ | RTL, one module per file, and behavioural models of the SRAM macros |
| tb/ | reference models and self-checking testbenches of the engine and of the pipeline partition |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, clock tree, placement, routing and ECO scripts by level |
| checks/ | the project's own check scripts |
| model/ | Murphi models |
| signoff/ | sign-off configurations, the specification's locked limits and the pending list |
| runs/ | the run table and run records |
| tools/ | everything specific to the design tools |
