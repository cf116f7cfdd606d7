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
the middle (release 1.4, run 39, drawn by `make doc/lpm_engine.png`).

**The design is not signed off.** The current block is release 1.4.1. Release 1.4 adds
spare-cell clusters to every level and changes no function; release 1.4.1 makes a
write of 1 to `COMMAND_STATUS[3]` clear it, made in metal alone on release 1.4's routed
dispatcher, with the top's own layout unchanged. `lpm_dispatcher` and
`lpm_dispatcher_eco` give SIGNOFF PASS. `lpm_pipeline` is open on its mutant score
alone, and `lpm_engine` and `lpm_engine_eco` on their mutant scores and on their levels
check, which waits for the pipeline. `make signoff` builds and judges release 1.4 and
then release 1.4.1.

The figures below come from run 39 (runs/release-1.4.rst): one `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of bbc007f with an empty build folder,
followed by `make checks`, `make macro-skew` and `make handoff`; the engine power and
hand-off checks, which failed there on the spare cells, were mended and `make checks`
and `make handoff` ran again on the same build at 9c79445. Release 1.4.1's figures
(run 40, at 84d2608 on the same build) are in its section below. Release 1.4 is rebuilt
from bbc007f and release 1.3 from 5499173: `git checkout COMMIT`, then `make signoff`
and `make checks` with an empty build folder (at bbc007f, take `make checks` and
`make handoff` from 9c79445).

## Targets and results

| Target (the specification's) | Limit | Measured (release 1.4) | Source |
|---|---|---|---|
| Engine power on its workload, sign-off's figure | at most 200 mW | 153.1 mW (release 1.3: 152.0 mW) | sign-off power check, run 39 |
| Engine power, each pipeline at the engine workload's activity | at most 200 mW | 133.3 mW (release 1.3: 132.4 mW) | `make engine-power`, run 39 |
| Power by level (goals) | pipeline 42, dispatcher 18 mW | pipeline 30.7 mW, dispatcher 17.1 mW (release 1.3: 16.5 mW) | sign-off goals check, run 39 |
| Macro clock pulses without an access | none | every one of the 37 pins pulses in exactly the cycles of its accesses | `make macro-clocks`, run 39 |
| Core clock at SS, 0.63 V, 100 C | 0.943 ns | sign-off setup slack: pipeline +1.84 ps (release 1.3: +1.1), dispatcher +0.24 ps (+3.3), top +59.8 ps (+70.5) | run 39 |
| Hold at FF | 0 ps | pipeline +0.06 ps (release 1.3: +1.8), dispatcher +0.79 ps (+1.4), top +10.2 ps (+8.2) | run 39 |
| Flat setup, func | 0 ps | +35 ps at SS, +252 ps at FF | `make flat-timing`, run 39 |
| Flat hold, func | 0 ps | +26 ps at SS, +5 ps at FF | `make flat-timing`, run 39 |
| Flat setup and hold, shift | 0 ps | setup +4,719 ps at SS, +4,780 ps at FF; hold +31 ps at SS, +5 ps at FF | `make flat-timing`, run 39 |
| Ring clock | 4.0 ns | met at every level | sign-off slack check, run 39 |
| Throughput, keys spread | 2000 per 1000 cycles | 2000 | bench +test=workload, run 39 |
| Throughput, one hot subtrie | 1000 per 1000 cycles | 1000 | bench +test=hot, run 39 |
| Uncontended latency | 12 + 3 x STAGES = 36 | 34 (STAGES = 8) | bench +test=latency, run 39 |
| Die area (goal) | at most 92,700 um² | 92,649 um², 483 x 191.82 um | top's goals check, run 39 |
| Starting utilization | 52% within 2 points | pipeline 51.5%, dispatcher 50.4%, top region 52.2% | `make targets`, run 39 |
| Channels between partitions | at most 12 um | 10.03 um | `make targets`, run 39 |
| Clock insertion across levels | spread at most 47 ps | 327.7 ps at the top, partitions within 8.0 ps of it | `make targets`, run 39 |
| Partition port budgets | 150 ps | at most 146.2 ps | `make targets`, run 39 |
| SLVT share at every level | at most 28% | 0% | `make targets`, run 39 |
| Static IR drop, partition | 1% | pipeline 0.89%, dispatcher 0.85% | run 39 |
| Static IR drop, top | 2% | 1.35% | run 39 |
| Static IR drop, worst partition with the top | 3% | 2.24% | `make targets`, run 39 |
| Router markers, DRC, LVS | none | 0, clean, clean at every level | run 39 |
| Scan | 1,100 registers a chain | 32 chains, longest 853, 12 clock crossings each held by a lockup latch, every chain shifts 256 bits; the spare flip-flops are on no chain | `make scan-shift`, run 39 |
| Four-state reset | control outputs known after reset | 37 of 37, on the RTL and the synthesized netlists | `make xprop`, run 39 |
| Spare cells | about 1 to 2% of each level, every logic cell within about 25 um | pipeline 256 (1.73%, 24.5 um), dispatcher 192 (0.99%, 20.3 um), top 736 (1.86%, 23.2 um) | `make spares`, run 39 |
| Testbench | every run passes | engine 12 of 12, dispatcher 12 of 12, pipeline 8 of 8 runs of its own bench, on the RTL and on the synthesized and routed netlists | sign-off bench and gatesim checks, run 39 |
| Coverage | 90% lines and branches | lines 99.8 to 100%, branches 99.4 to 100% | sign-off coverage check, run 39 |
| Mutants | 85% of 30, 70% of 20 in control | top 83% (missed) and 95%, dispatcher 93% and 95%, pipeline 73% (missed) and 90% | sign-off mutant check, run 39 |
| Cells at synthesis | (estimates 21,000, 18,000, 13,000) | pipeline 11,736 at eight stages, dispatcher 15,347, top 17,641 of its own | sign-off size check, run 39 |

## Status

**RTL freeze.** The RTL was frozen at bcb9781 and changed once after it, in ccf38e8 (a
ring access to a core register just after a core reset was lost, doc/design_review.rst,
row 17). Release 1.1 added the top's third core-reset flop, which is now part of `rtl/`
(rows 21 to 25). Release 1.2 changed no function: it gates each macro's clock with the
macro's own accesses (4778c06), gates the top's reorder select rings and lane state by
the cycles in which they load (02e1a03), and reads the reorder's handle only while its
queue is occupied. Release 1.3 changes the dispatcher alone: the migration flips the
selector only after a read-back of its last write has returned from the target, and a
host selector write to a subtrie under migration is refused (4997631, 0613d76; rows 27
and 31 to 35). The engine bench gains the release's cases in its migration, ecc and
core_reset runs. Release 1.4 changes no RTL. Release 1.4.1's RTL and bench changes are
`eco/rtl.patch` and `eco/bench.patch`, which make applies to a copy in `build/eco`, so
`rtl/` and `tb/` stay release 1.4's (rows 36 and 42).

Closed: the specification with the partition interfaces (doc/interface.rst), the plan
(doc/plan.rst) and the review table (doc/design_review.rst); the ordering models (`make
model`, both pass); the RTL of every level, the engine's self-checking testbench and the
pipeline's own bench; constraints for both modes; every level synthesized, placed, routed
and streamed to GDS with scan, lockup latches, clock trees, macro clock gates and power
grids, on the 483 um die; the partitions' LEF and timing views at three corners, each in
a session of its own; whole sign-off runs of every level from a clean checkout (run 39);
spare-cell clusters at every level (`make spares`) and the base-layer record of release
1.4 (`make base-digest`); release 1.4.1's metal-only change with its own sign-off runs
(run 40);
flat timing in both modes at both corners; every target of `make targets`; the power
targets on both figures; the hand-off views (`make handoff`) and the integration notes
(doc/integration.rst); the bus plan (doc/bus_plan.rst).

Open, each with its figure in signoff/pending:

- mutants at the pipeline level: 22 of 30 against 26, and 18 of 20 in control logic, on
  run 30's draw, which release 1.3 keeps. The pipeline's own bench checks every output in
  every cycle. Every survivor of the draw, the control draw's two included, is proved
  equal to the design at every port in every cycle under the specification's input rules
  (`make mutant-proofs` on release 1.3's RTL), and survivor 7, which holds stage 0's
  macro clock gate open, is also caught by `make macro-clocks`. The attempts are recorded
  in runs/pipeline-mutants.rst and model/README.rst.
- mutants at the top: 25 of 30 against 26, on the same draw as release 1.2. Survivors 4,
  7 and 27 change no port while `scan_en` is 0 (model/README.rst, Survivors at the top).
  Survivors 16 and 21 hold a macro clock gate's test enable at 0. Sign-off's set-aside
  analysis would take such mutants, but it decides at once that they may show, because the
  configurations keep each `lpm_clock_gate` as an opaque instance (`[[mutants.keep]]`),
  whose pins it counts as outputs. A trial without that entry caught 30 of 30 at the top
  and at the pipeline, but it redraws the mutants, so it was not adopted.
- the top's levels check, which needs the pipeline's own run to pass.
- release 1.4.1's engine (`lpm_engine_eco`): its levels check, which waits for the
  pipeline as release 1.4's does, and its mutant score on the patched RTL (Release 1.4.1).

Weaknesses found outside the checks:

- The reset sweep finds *E* from the first node read that sees the last write stored,
  so its check that no flip comes before the read-back can return is relative to the
  store. At the offsets that did not flip only the last target word is read back, the
  sweep uses one owner and target and a two-cycle reset at one phase, the empty-map case
  cannot see whether a read-back was sent, and the refused selector write is sent during
  the copy rather than between the last write and the flip (runs/release-1.3.rst).
- The command model's host learns of a migration's end from the model itself, so the
  model cannot show that the host must read the entry again after a core reset, and a
  flip after an uncorrectable read-back is checked by the bench alone.
- The thinnest margins are on partition ports: with the spares the pipeline's hold at
  FF is +0.06 ps and the dispatcher's setup at SS +0.24 ps (release 1.3: +1.8 and
  +3.3 ps), and release 1.4.1's dispatcher holds +0.21 ps at FF, all in sign-off with
  the port budget's outside delays. The flow reaches them through a window balancer
  and a fence for the pipeline's node write registers (runs/release-1.4.rst); a change
  of placement moves them by a few picoseconds.
- Release 1.4.1's hold at FF was checked before sign-off with release 1.4's sign-off
  parasitics for the untouched nets, which read +0.8 ps, release 1.4's figure; sign-off's
  own extraction of the changed layout read the same untouched port paths 0.6 ps lower.
- Release 1.4.1's engine keeps the top's netlist, ports and clock tree by sign-off's
  frozen table from release 1.4's routed netlist; the check refuses the top's DEF as its
  own start, since it is the same file, so the top's placement and base layers are held
  by `make base-digest` in `make checks` instead.
- The bench case of a clearing write on the stop's own edge stretches one clk low phase
  to land the ring write on that edge, a stimulus the design did not see before. The same gating of the
  dispatcher's rarely loaded registers that the top got would save about 0.8 mW, but it
  spread the dispatcher's clock arrivals and missed these port paths by up to 1.9 ps
  (run 29), so it was withdrawn.
- The engine bench's workload, which sign-off's power check takes, leaves the hit counter
  and the migration idle most of the time, and the pipeline's own bench offers about 0.14
  of its cycles to each stage SRAM; the estimate at the engine's activity covers the
  pipelines only, with the dispatcher and the top at their own runs' figures.
- A clock gate's enable stuck at 1 passes the benches, equivalence and the four-state
  run: the macro sees the same accesses. Sign-off's mutant draw finds such survivors
  (the pipeline's survivor 7, and the top's survivors 16 and 21, which hold a gate's test enable at 0). `make macro-clocks` catches them on the routed netlists, and
  `make macro-clocks-fails` shows it failing with one stage's enable held at 1.
- The pipeline bench's model of the station's core-register handshake follows the
  design's synchronizers edge by edge, so that part of its check is not independent of
  the RTL. The engine bench's sweeps of accesses across a core reset use one reset
  length. Writes to the top's station (whose core registers are read only) are judged by
  STATUS alone.
- The dispatcher does not check node return tags or credit counts: a stray read return
  with the migration tag outside a migration shifts the next migration's copy by one
  word, and excess credits or releases go unnoticed. The specification rules them out at
  the partition interfaces.
- On one ring chained through several engines, every engine answers to the same station
  numbers, so a host can write to all of them but reads only the last
  (doc/integration.rst).

## Release 1.4.1

Release 1.4.1 makes a write of 1 to `COMMAND_STATUS[3]` (the migration stopped on an
uncorrectable word) clear it, as for bit 5, while a stop at the same edge leaves it set
and the next start still clears it (doc/interface.rst, doc/integration.rst,
runs/release-1.4.1.rst). The change is made in metal alone on release 1.4's routed
dispatcher: `make eco-layout` checks the database against release 1.4's base-layer
record, rebuilds the register's write decode (no net of the release holds it) from the
address, write and request registers on thirteen spare gates of the register block's
two clusters, routes the 30 touched nets while every other net is held as special
wiring, and splices their wiring into the patched DEF. The RTL and bench changes are
`eco/rtl.patch` and `eco/bench.patch`, applied to a copy in `build/eco`.

Figures from run 40 on run 39's build folder (runs/release-1.4.1.rst): `make
eco-layout`, `make eco-compare`, `signoff run` of `lpm_dispatcher_eco` and
`lpm_engine_eco` with `--record` and `make eco-bench-fails` at 84d2608; `make checks`
with `DISPATCHER=lpm_dispatcher_eco` and `TOP_LEVEL=lpm_engine_eco`, both sign-offs again
and `make handoff` at 3dea09f, after the spare, dont_touch and LEF-order mends that the
first `make checks` called for. Release 1.4 is rebuilt from
bbc007f as above; `make signoff` at any later commit builds release 1.4 and then
release 1.4.1, and `make base-digest` shows whether the rebuilt release 1.4 is run 39's.

| Target | Limit | Release 1.4.1 | Source |
|---|---|---|---|
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0; base layers, pins, outline, ports and clock tree unchanged | frozen and goals checks of `lpm_dispatcher_eco` |
| Nets rerouted | at most the nets touched (30) | 30: 13 new, 17 rewired (`make eco-compare`) | frozen check |
| Dispatcher setup at SS, FF | 0 ps | +1.19 ps, +67.5 ps (release 1.4: +0.24, +68.1) | sign-off, run 40 |
| Dispatcher hold at SS, FF | 0 ps | +15.4 ps, +0.21 ps (release 1.4: +14.4, +0.79) | sign-off, run 40 |
| Engine setup at SS, FF; hold at SS, FF | 0 ps | +59.8, +256.8, +31.2, +10.2 ps, as release 1.4 | sign-off, run 40 |
| Engine power, sign-off's figure | at most 200 mW | 153.1 mW; dispatcher 17.09 mW against 18 | sign-off, run 40 |
| IR drop | 1% partition, 2% top | dispatcher 0.85%, top 1.35% | sign-off, run 40 |
| Router markers, DRC, LVS | none | 0, clean, clean | run 40 |
| Engine bench | every run passes | 12 of 12 on the patched RTL and on the routed netlists; the new case fails on release 1.4's RTL | sign-off bench and gatesim, `make eco-bench-fails` |
| Mutants | 85% of 30, 70% of 20 | dispatcher 93% and 95%, engine 83% (missed, release 1.4's survivors) and 95% | sign-off, run 40 |
| Verdicts | | `lpm_dispatcher_eco` PASS (29 passed); `lpm_engine_eco` OPEN on mutants and levels (28 passed) | run 40 |

## Release 1.4

Release 1.4 gives every level clusters of spare cells for later metal-only changes
(doc/plan.rst, Spare cells; runs/release-1.4.rst): 14 RVT cells a cluster (two
inverters, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, XOR2, BUFx8, two hold cells and two
plain flip-flops) with their tie cells, on a grid that keeps every cell of the logic
within about 25 um of a spare, beside the units most likely to change, and in the top's
channels and west margin. `make spares` checks each routed level's clusters, ties,
distances and share, `make base-digest` records and checks each level's base layers,
and `make eco-query` tries release 1.4.1's net query on the routed dispatcher. The two
clusters beside the dispatcher's register block, among its registers, are drawn in
doc/lpm_dispatcher_spares.png (`make doc/lpm_dispatcher_spares.png`).

The spares moved every level's placement, and the partitions' port registers, which
have only a few picoseconds between hold at FF and setup at SS, missed. The flow closes
them again with a fence for the pipeline's node write registers away from the west SRAM
column, a routed-stage step that sizes a port register still short of hold and balances
each short window by the thresholds of the register and its input cells, and a second
alignment of the pipeline's input registers at global routing (runs/release-1.4-spares.rst
for the development runs 33 to 38).

## Release 1.3

Release 1.3 removes release 1.2's one functional hazard (runs/release-1.3.rst). In
release 1.2 a migration flipped the selector entry once its last node write to the target
had been launched, and a core reset in the next `3 x STAGES` cycles flushed that write
while the selector kept the flip, so keys of the subtrie sent to the target read a stale
node without a fault. In release 1.3 the migration engine reads the last written word
back from the target and flips only when that read has returned, which it does behind
every write of the copy. An uncorrectable read-back stops the migration without a flip, a
migration with no marked node flips at once, and a host selector write to a subtrie
under migration is refused and sets `COMMAND_STATUS[5]`, since no entry written before
the outcome is known is right for both outcomes. A migration takes `3 x STAGES + 5`
cycles longer than in release 1.2 (doc/interface.rst, Migration).

The command model now takes a core reset at any step: with release 1.2's rule it fails on
a key that reads an old word through the replica, and with release 1.3's it passes every
check (18,953,250 states). The engine bench's new cases sweep `rst_n` over 39 offsets
from the last write's launch to two edges past the migration's end, inject a double error
into the last write's stored word, migrate with empty maps and send a selector write
during a migration. The sweep and the injection fail on release 1.2's RTL and pass on
release 1.3's. Only the dispatcher is implemented from new RTL: the pipeline's and the
top's synthesized netlists equal release 1.2's, and the dispatcher keeps its outline,
pins and port budgets (`make release-compare`).

| lpm_dispatcher | Release 1.2 (run 30) | Release 1.3 (run 32) |
|---|---|---|
| cells at synthesis | 15,275 | 15,347 |
| sign-off setup at SS, hold at FF | +2.8 ps, +0.8 ps | +3.3 ps, +1.4 ps |
| power (goal 18 mW) | 16.30 mW | 16.51 mW |
| engine power, sign-off's figure / at the engine's activity | 151.87 / 132.21 mW | 152.03 / 132.37 mW |

Release 1.2 is built from commit 7e32b53. In a checkout of it (`git checkout 7e32b53`),
`make signoff`, `make checks` and `make handoff` rebuild and judge release 1.2 with its
bench, in which the migration's run expects the held selector write.

## Release 1.2

Release 1.2 recovers power at the same clock, outline, ports and targets
(runs/release-1.2.rst). In release 1.1 the Liberty of every SRAM and of the register file
charged 1.345 pJ on each edge of a macro clock pin, enabled or not, and the wrappers gave
every macro the free-running `clk`: the 37 macro clock pins took 105 mW of the engine's
236.3 mW. In release 1.2 each SRAM wrapper gates its macro's clock with `lpm_clock_gate`
on `ce_in`, and the register file's wrapper gates `wclk` with its write and `rclk` with
its read (test enable on `scan_en`). The layout gives each macro gate the kit's strongest
ICG, places it at the macro's clock pin and hangs it on the tree beside the nearest leaf
buffer, so each SRAM's gated pin arrives within 21 ps of the registers in front of and
behind it at either corner, and the register file's within 38 ps of its 351 registers
across the top region (`make macro-skew`).

![a stage SRAM's clock gate at the macro's clock pin](doc/lpm_pipeline_gate.png)

Stage 0's clock gate (green) in the channel east of its SRAM (left), beside the macro's
clock pin near the SRAM's top corner, 12 x 7.8 um without wires and fill (drawn by `make
doc/lpm_pipeline_gate.png` from run 30's pipeline).

| Level | Release 1.1 (run 27) | Release 1.2 (run 30) | Budget (goal) |
|---|---|---|---|
| lpm_pipeline, own bench | 50.36 mW | 30.66 mW | 42 mW |
| lpm_pipeline instances, engine workload | 47.51 to 47.58 mW | 25.43 to 26.12 mW | 42 mW |
| lpm_dispatcher | 20.06 mW | 16.30 mW | 18 mW |
| top's own logic | 14.77 mW | 12.92 mW | 14 mW (plan) |
| lpm_engine, sign-off | 236.28 mW | 151.87 mW | 200 mW |
| lpm_engine, pipelines at the engine's activity | 225.03 mW | 132.21 mW | 200 mW |

The macro clock pins fell from 105 mW to 22 mW on sign-off's figure. The next largest
causes were fixed at their source: the top's reorder select rings and lane state, which
loaded in about 3% of cycles, now run on gated clocks (0.74 mW), and the reorder reads
its handle register file only while the queue is occupied (0.92 mW). The same gating of
the dispatcher's rarely loaded registers missed its port timing and was withdrawn. Each
level's power budget is a goal of its sign-off configuration (pipeline 42 mW,
dispatcher 18 mW, engine 200 mW), derived in doc/plan.rst, section Power budget.

Release 1.1 is built from commit c810b4c, which holds the ECO's patches, script,
configuration and make rules that main no longer carries. In a checkout of it
(`git checkout c810b4c`), `make signoff` rebuilds release 1.0's levels and release 1.1's
ECO of the top and judges both, and `make checks` and `make handoff` take the ECO'd top.

## Release 1.1

Release 1.1 is release 1.0's routed top with one functional ECO, and new hand-off views
of the top (runs/release-1.1.rst). A third flop on `clk`, `u_core_reset_taken`, takes
`rst_sync_n` on the edge at which every partition takes it and clears the ring
synchronizer of the core reset, so a host access in the window after a core reset with
`clk` slow or stopped is no longer left unanswered (run 27: 228 accesses never answered
on release 1.0's RTL). Release 1.1 is built from commit c810b4c, and its hand-off views
were written at 290aa38 in the same checkout. It is not signed off for the same open
items, so `signoff run --release` was not run.

## Release 1.0

Release 1.0 is built from commit f6b8d31: its layouts, sign-off runs and checks are run
26, and its hand-off views were written by `make handoff` in the same clean checkout
(runs/release-1.0.rst). It is not signed off.

## Using the repository

The project needs the machine's design tools (tools/README.rst gives each tool and the
step it runs), the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff`
command installed on the machine, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: the function checks of the sign-off command at every level, with coverage and mutants; the pipeline through global placement and its equivalence with the RTL; early sign-off at every level; the floorplan and scan targets |
| `make signoff` | rebuilds every level from the RTL to GDS and runs the sign-off command on each |
| `make checks` | the project's own checks: scan shift through every chain, the four-state reset run, flat timing, the targets that sign-off does not measure, the macro clock pulses against their accesses and the engine's power at its own activity |
| `make macro-skew` | each macro's gated clock against the registers in front of and behind it, at both corners |
| `python3 scripts/power_breakdown.py RUN...` | a level's sign-off power by cause, from its run folder |
| `make handoff` | the hand-off views of every level from the final databases and sign-off's extraction, read back and listed in a manifest (doc/integration.rst) |
| `make model` | the Murphi models of the ordering rules (outside CI) |
| `make model-old-rule` | the command model with release 1.2's flip rule, which passes only if the model fails on a key that reads an old word through the replica |
| `make spares` | each routed level's spare clusters: count by cell, ties, share, the farthest logic cell from a spare, the units' and channels' clusters (`make spares-fails` drops the register block's clusters and must fail) |
| `make base-digest` | each level's base layers (every cell's master, place and orientation, fill included) against the committed record (`make base-digest-fails` moves one cell and must fail) |
| `make eco-query` | release 1.4.1's nets and the spares within reach on release 1.4's routed dispatcher |
| `make eco-layout`, `make eco-engine` | release 1.4.1: the metal-only change on release 1.4's routed dispatcher in `build/lpm_dispatcher_eco`, its GDS and views, and the engine's GDS with it in `build/lpm_engine_eco` |
| `make eco-compare` | the nets and layers that release 1.4.1 changed, against release 1.4's DEF |
| `make bench-reset-fails` | the engine bench on the RTL before the reset mends of the key port and of the stations' held access, which must fail in the `core_reset` and `reset_access` runs alone |
| `make eco-bench`, `make eco-bench-fails` | the engine bench on release 1.4.1's patched sources, and its new case failing on release 1.4's RTL |
| `make checks DISPATCHER=lpm_dispatcher_eco TOP_LEVEL=lpm_engine_eco` | the project's checks on release 1.4.1 (`make handoff` takes `DISPATCHER` and `HANDOFF_TOP`) |
| `make release-compare` | the pipeline's and the top's synthesized netlists and the dispatcher's LEF pins against release 1.2's (also in `make checks`) |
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
| flow/ | floorplan, power grid, clock tree, placement and routing scripts by level |
| checks/ | the project's own check scripts |
| model/ | Murphi models |
| signoff/ | sign-off configurations, the specification's locked limits and the pending list |
| runs/ | the run table and run records |
| tools/ | everything specific to the design tools |
