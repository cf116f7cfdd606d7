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
the middle (release 1.5, whose layout release 1.5.1 keeps, run 46, drawn by `make
doc/lpm_engine.png`).

**The design is not signed off.** The current block is release 1.5.1, whose netlists and
layouts are release 1.5's. Release 1.5 mended two reset faults at the ports: `key_ready`
falls at the first `clk` edge after `rst_n` falls, so no key is taken at a later edge
that the reset holds, and the ring stations' held access has no reset, so the core takes
an access whole or not at all across either reset. Release 1.5.1 narrows the stations'
held-access assertion, which stopped legal ring resets, adds the bench cases that show
it, and states two limits of a ring reset during a handshake with `clk` slow or stopped
(Release 1.5.1, below). `lpm_dispatcher` gives SIGNOFF PASS (28 passed). `lpm_pipeline`
is open on its mutant score alone, and `lpm_engine` on its mutant score and on its levels
check, which waits for the pipeline. Flat timing misses hold in shift at FF by 6.0 ps on
one capture path between the clocks, which the integration notes answer with a phase
allowance (Open, below).

The layouts come from runs 45 and 46 (runs/release-1.5.rst): a clean checkout of f9cbf5d
with an empty build folder (`make -j2 gds views THREADS=4`), and at 7c4e732 the
dispatcher and the top laid out again, followed by `make checks`, `make macro-skew` and
`make handoff` (run 46). Run 47 (runs/release-1.5.1.rst) synthesized every level again at
589f5d7, found the three netlists byte for byte equal to run 46's, and signed off every
level with `--record` on those layouts; the figures from sign-off below are run 47's, the
others run 46's. Release 1.5 is built at f139d4c, release 1.4.1 at 456b157 and release
1.4 at bbc007f: `git checkout COMMIT`, then `make signoff` and `make checks` with an
empty build folder.

## Targets and results

| Target (the specification's) | Limit | Measured (release 1.5) | Source |
|---|---|---|---|
| Engine power on its workload, sign-off's figure | at most 200 mW | 152.6 mW (release 1.4: 153.1 mW) | sign-off power check, run 47 |
| Engine power, each pipeline at the engine workload's activity | at most 200 mW | 132.8 mW (release 1.4: 133.3 mW) | `make engine-power`, run 46 |
| Power by level (goals) | pipeline 42, dispatcher 18 mW | pipeline 30.7 mW, dispatcher 16.6 mW (release 1.4: 17.1 mW) | sign-off goals check, run 47 |
| Macro clock pulses without an access | none | every one of the 37 pins pulses in exactly the cycles of its accesses | `make macro-clocks`, run 46 |
| Core clock at SS, 0.63 V, 100 C | 0.943 ns | sign-off setup slack: pipeline +1.80 ps (release 1.4: +1.84), dispatcher +1.17 ps (+0.24), top +100.0 ps (+59.8) | run 47 |
| Hold at FF | 0 ps | pipeline +1.02 ps (release 1.4: +0.06), dispatcher +1.39 ps (+0.79), top +8.3 ps (+10.2) | run 47 |
| Flat setup, func | 0 ps | +34 ps at SS, +262 ps at FF | `make flat-timing`, run 46 |
| Flat hold, func | 0 ps | +24 ps at SS, +5 ps at FF | `make flat-timing`, run 46 |
| Flat setup and hold, shift, every register timed | 0 ps | setup +4,713 ps at SS, +4,769 ps at FF; hold +24 ps at SS, **-6.0 ps at FF (missed)**; no unconstrained endpoint in either mode | `make flat-timing`, run 46 |
| Ring clock | 4.0 ns | met at every level | sign-off slack check, run 47 |
| Throughput, keys spread | 2000 per 1000 cycles | 2000 | bench +test=workload, run 46 |
| Throughput, one hot subtrie | 1000 per 1000 cycles | 1000 | bench +test=hot, run 46 |
| Uncontended latency | 12 + 3 x STAGES = 36 | 34 (STAGES = 8) | bench +test=latency, run 46 |
| Die area (goal) | at most 92,700 um² | 92,649 um², 483 x 191.82 um | top's goals check, run 46 |
| Starting utilization | 52% within 2 points | pipeline 51.5%, dispatcher 50.6%, top region 52.3% | `make targets`, run 46 |
| Channels between partitions | at most 12 um | 10.03 um | `make targets`, run 46 |
| Clock insertion across levels | spread at most 47 ps | 347.5 ps at the top, partitions within 8.1 ps of it | `make targets`, run 46 |
| Partition port budgets | 150 ps | at most 145.1 ps | `make targets`, run 46 |
| SLVT share at every level | at most 28% | 0% | `make targets`, run 46 |
| Static IR drop, partition | 1% | pipeline 0.88%, dispatcher 0.81% | run 47 |
| Static IR drop, top | 2% | 1.54% | run 47 |
| Static IR drop, worst partition with the top | 3% | 2.42% | `make targets`, run 46 |
| Router markers, DRC, LVS | none | 0, clean, clean at every level | run 47 |
| Scan | 1,100 registers a chain | 32 chains, longest 853, 12 clock crossings each held by a lockup latch, every chain shifts 256 bits; the spare flip-flops are on no chain | `make scan-shift`, run 46 |
| Four-state reset | control outputs known after reset | 37 of 37, on the RTL and the synthesized netlists | `make xprop`, run 46 |
| Spare cells | about 1 to 2% of each level, every logic cell within about 25 um | pipeline 256 (1.73%, 24.2 um), dispatcher 192 (0.97%, 20.3 um), top 752 (1.95%, 23.0 um) | `make spares`, run 46 |
| Testbench | every run passes | engine 12 of 12, dispatcher 12 of 12 (`ring_reset` with the 104 handshake cases), pipeline 8 of 8 runs of its own bench, on the RTL and on the synthesized and routed netlists | sign-off bench and gatesim checks, run 47 |
| Coverage | 90% lines and branches | lines 99.8 to 100%, branches 99.4 to 100% | sign-off coverage check, run 47 |
| Mutants | 85% of 30, 70% of 20 in control | top 83% (missed) and 95%, dispatcher 93% and 95%, pipeline 73% (missed) and 90% | sign-off mutant check, run 47 |
| Cells at synthesis | (estimates 21,000, 18,000, 13,000) | pipeline 11,697 at eight stages, dispatcher 15,480, top 18,052 of its own, netlists equal to run 46's | sign-off size check, run 47 |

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
and 31 to 35). Release 1.4 changes no RTL. Release 1.5 takes release 1.4.1's
`COMMAND_STATUS[3]` change into `rtl/` (a25a3c4), gates `key_ready` with the dispatcher's
reset register and removes the reset of the stations' held access (a2739b6, rows 45 and
46), and checks the held access with an assertion (d20f2ac). Release 1.5.1 narrows that
assertion, which is simulation only, so the netlists stay release 1.5's (78671bb).

Closed: the specification with the partition interfaces (doc/interface.rst), the plan
(doc/plan.rst) and the review table (doc/design_review.rst); the ordering models (`make
model`, both pass); the RTL of every level, the engine's self-checking testbench and the
pipeline's own bench, with release 1.5's tests of the key port and of the held access,
which fail on the RTL before the mends (`make bench-reset-fails`), and release 1.5.1's
handshake cases of the ring reset, which fail with release 1.5's assertion (`make
bench-held-access-fails`); constraints for both
modes; every level synthesized, placed, routed and streamed to GDS with scan, lockup
latches, clock trees, macro clock gates, spare cells and power grids, on the 483 um die;
the partitions' LEF and timing views at three corners, each in a session of its own;
whole sign-off runs of every level from a clean checkout (runs 45 and 46, and run 47 on
the same layouts); the base-layer record
of release 1.5 (`make base-digest`); flat timing in both modes at both corners with every
endpoint constrained; every target of `make targets`; the power targets on both figures;
the hand-off views (`make handoff`) and the integration notes (doc/integration.rst); the
bus plan (doc/bus_plan.rst).

Open, each with its figure in signoff/pending:

- mutants at the pipeline level: 22 of 30 against 26, and 18 of 20 in control logic, on
  run 30's draw, which releases 1.3 to 1.5 keep. The pipeline's own bench checks every
  output in every cycle. Every survivor of the draw, the control draw's two included, is
  proved equal to the design at every port in every cycle under the specification's
  input rules (`make mutant-proofs` on release 1.3's RTL, whose stage and pipeline
  modules, where the survivors lie, release 1.5 keeps), and survivor 7, which holds
  stage 0's macro clock gate open, is also caught by `make macro-clocks`. The attempts
  are recorded in runs/pipeline-mutants.rst and model/README.rst.
- mutants at the top: 25 of 30 against 26, with one more proved equal to the design and
  replaced. Survivors 4, 6 (numbered 7 in release 1.4's draw) and 27 change no port while `scan_en`
  is 0 (model/README.rst, Survivors at the top). Survivors 16 and 21 hold a macro clock
  gate's test enable at 0. Sign-off's set-aside analysis would take such mutants, but it
  decides at once that they may show, because the configurations keep each
  `lpm_clock_gate` as an opaque instance (`[[mutants.keep]]`), whose pins it counts as
  outputs. A trial without that entry caught 30 of 30 at the top and at the pipeline, but
  it redraws the mutants, so it was not adopted.
- the top's levels check, which needs the pipeline's own run to pass.
- flat timing in shift at FF: hold -6.0 ps (TNS -0.048 ns) from pipeline 0's held
  `core_write_data[2]` (`ring_clk`) to its `inject_bit_a[2]` (`clk`), a capture path
  between the clocks timed as synchronous with both clocks in phase at the pins. Without
  the reset its path is a gate shorter than in release 1.4. Sign-off's shift timing of
  the pipeline alone meets it, and flat timing reads it 6 ps lower, as it reads hold
  inside a partition. The integration notes have `ring_clk` lag `clk` by at least 6 ps
  in scan test. Sign-off takes no pending row for a project check, so it stands as a
  comment in signoff/pending.

Weaknesses found outside the checks:

- The thinnest margins are on partition ports, a few picoseconds between setup at SS
  and hold at FF. The flow's extraction and sign-off's read a port register's window up
  to 3 ps apart (key_dest[23] of the pipeline: 3.4 ps in the flow, 0.24 ps in sign-off,
  runs/release-1.5-closure.rst), so the flow balances every short window, sizes the
  buffers on its input and the register itself, and the result is judged only by
  sign-off.
- The held-access assertion is in the station's RTL, since the bench may not reach
  inside the design. It checks that the access does not change while the core can still
  take it, edge by edge while `clk` runs and, at the first edge after a stop, only that
  it was loaded 1 ns or more before; it does not compare with the value that the ring
  side loaded. With `clk` stopped after the second or third edge of a handshake, a ring
  reset and a new access before `clk` runs again, the core takes the new access from the
  cancelled request and again after the release. The handshake cases of the engine
  bench's `ring_reset` run cover these stops with the new data word 13 ns ahead of the
  restart, and the port checks cannot see the second take; the access is whole only
  if its data word comes 1 ns or more before `clk`'s first edge or after its second, a
  limit that the specification states and no logic enforces (doc/design_review.rst,
  row 52).
- The engine bench's station model clears its handshakes at a ring reset, so it has no
  rule for an acknowledge that outlives the reset; the `ring_reset` run's handshake cases
  predict those refusals from its own log of `clk` edges and enters them into the model.
- The core resets of the held-access sweep show the same port results on the RTL before
  and after the mend, since a write that the core takes at c4 is cleared with the core
  registers, so only the assertion tells them apart; the bench's handshake wait at a
  slow `clk` (8 ring cycles and 8 `clk` cycles) is its own, not the specification's bound.
- The reset sweep finds *E* from the first node read that sees the last write stored,
  so its check that no flip comes before the read-back can return is relative to the
  store. At the offsets that did not flip only the last target word is read back, the
  sweep uses one owner and target and a two-cycle reset at one phase, the empty-map case
  cannot see whether a read-back was sent, and the refused selector write is sent during
  the copy rather than between the last write and the flip (runs/release-1.3.rst).
- The command model's host learns of a migration's end from the model itself, so the
  model cannot show that the host must read the entry again after a core reset, and a
  flip after an uncorrectable read-back is checked by the bench alone.
- The bench case of a clearing write to `COMMAND_STATUS[3]` on the stop's own edge
  stretches one clk low phase to land the ring write on that edge, a stimulus the design
  did not see before. The same gating of the dispatcher's rarely loaded registers that
  the top got would save about 0.8 mW, but it spread the dispatcher's clock arrivals and
  missed these port paths by up to 1.9 ps (run 29), so it was withdrawn.
- The engine bench's workload, which sign-off's power check takes, leaves the hit counter
  and the migration idle most of the time, and the pipeline's own bench offers about 0.14
  of its cycles to each stage SRAM; the estimate at the engine's activity covers the
  pipelines only, with the dispatcher and the top at their own runs' figures.
- A clock gate's enable stuck at 1 passes the benches, equivalence and the four-state
  run: the macro sees the same accesses. Sign-off's mutant draw finds such survivors
  (the pipeline's survivor 7, and the top's survivors 16 and 21, which hold a gate's test
  enable at 0). `make macro-clocks` catches them on the routed netlists, and `make
  macro-clocks-fails` shows it failing with one stage's enable held at 1.
- The pipeline bench's model of the station's core-register handshake follows the
  design's synchronizers edge by edge, so that part of its check is not independent of
  the RTL. Writes to the top's station (whose core registers are read only) are judged by
  STATUS alone.
- The dispatcher does not check node return tags or credit counts: a stray read return
  with the migration tag outside a migration shifts the next migration's copy by one
  word, and excess credits or releases go unnoticed. The specification rules them out at
  the partition interfaces.
- On one ring chained through several engines, every engine answers to the same station
  numbers, so a host can write to all of them but reads only the last
  (doc/integration.rst).

## Release 1.5.1

Release 1.5.1 changes no logic (doc/design_review.rst, rows 51 to 54;
runs/release-1.5.1.rst):

- The ring stations' `held_access` assertion stopped every simulation of the block on
  legal ring resets: with `clk` at 20 ns once the ring reset's core copy had cleared the
  core side after the core's take, and with `clk` stopped during a handshake. Its window
  now closes at an edge at which either reset holds the core side and once the core has
  taken the request, and across a stop it asks only that the access was loaded 1 ns or
  more before `clk`'s first edge. The synthesized netlists are release 1.5's, byte for
  byte, so the layouts are too, and every level was signed off again (run 47).
- The engine bench's `ring_reset` run adds 104 cases of a ring reset across a
  core-register handshake, at every ring cycle with `clk` at 20 ns and with `clk`
  stopped after each of its first eight edges, each followed by a write at the first
  frame after the reset. They fail in 32 places with release 1.5's assertion (`make
  bench-held-access-fails`, in CI).
- The interface and the integration notes state two limits of a ring reset during a
  handshake with `clk` slow or stopped: after the third `clk` edge after the access's
  data word (the core takes it at the fourth) the station can refuse accesses with
  overrun while busy reads 0 until `clk` has run two edges after the fall and `ring_clk`
  two more, which at 20 ns can reach the first access after the reset; and with `clk`
  stopped after the second or third edge the core acts on the cancelled request when
  `clk` resumes, taking an access started in the meantime twice.
- The integration notes give the released layout's scan chains (bits 2 and 5 hold 853
  registers and invert), static drop and power.

## Release 1.5

Release 1.5 mends two reset faults found in release 1.4.1 (doc/design_review.rst, rows
45 to 50; runs/release-1.5.rst):

- At a core reset the dispatcher's `key_ready` was a register computed at the edge at
  which its reset register fell, so a key pair transferred at the second edge after
  `rst_n` fell was lost without a result. It is now gated with that reset register.
- The ring stations' held write bit, address and data were cleared by the ring side's
  reset at its second ring edge, while the core side could still take them up to its own
  second edge, so with `clk` at 10 or 20 ns the register block could take a mix of old
  and cleared bits. They now have no reset.
- Flat timing in shift held `scan_en` at the port, which leaves every register behind a
  clock gate untimed; it now holds the scan registers' SE pins, as the hand-off does,
  and fails on any unconstrained endpoint (`make flat-timing-shift-fails` shows the old
  way failing).
- The integration notes' clock, phase and port tables come from the released layout.
- The specification confines two statements to `clk` at its stated period and gives
  the slower case its bound, and closes ten gaps (doc/interface.rst).

The new placements left the partitions' input registers with windows below zero, and
the flow closes them again with a wider alignment reach for the dispatcher's input
registers and a routed-stage sizing of each short window's buffers and register
(runs/release-1.5-closure.rst, runs 41 to 44). Release 1.4.1's metal-only change
(`eco/`, with its make rules, scripts, patches and sign-off configurations) is no longer
built; it runs at 456b157.

## Release 1.4.1

Release 1.4.1 made a write of 1 to `COMMAND_STATUS[3]` (the migration stopped on an
uncorrectable word) clear it, in metal alone on release 1.4's routed dispatcher, with
thirteen spare gates of the register block's two clusters (runs/release-1.4.1.rst).
Its layout, checks and sign-off runs (`make eco-layout`, `make eco-compare`, the
`lpm_dispatcher_eco` and `lpm_engine_eco` sign-offs, `make eco-bench-fails`) run at
commit 456b157, where `make signoff` builds release 1.4 and then release 1.4.1. Its
dispatcher gave SIGNOFF PASS (run 40).

## Release 1.4

Release 1.4 gives every level clusters of spare cells for later metal-only changes
(doc/plan.rst, Spare cells; runs/release-1.4.rst): 14 RVT cells a cluster (two
inverters, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, XOR2, BUFx8, two hold cells and two
plain flip-flops) with their tie cells, on a grid that keeps every cell of the logic
within about 25 um of a spare, beside the units most likely to change, and in the top's
channels and west margin. `make spares` checks each routed level's clusters, ties,
distances and share, `make base-digest` records and checks each level's base layers,
and `make eco-query` (at 456b157) tries release 1.4.1's net query on the routed
dispatcher. The two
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
| `make bench-reset-fails` | the engine bench on the RTL before the reset mends of the key port and of the stations' held access, which must fail in the `core_reset`, `reset_access` and `ring_reset` runs alone |
| `make bench-held-access-fails` | the engine bench with release 1.5's held-access check, and with `clk` restarted 0.5 ns after a held access was loaded, each of which must fail in the `ring_reset` run alone, on the check in its handshake cases |
| `make release-compare` | both partitions' LEF outline and pins against release 1.4's (also in `make checks`) |
| `make flat-timing-shift-fails` | flat timing with `scan_en` held at the port in shift, which must fail on unconstrained endpoints in shift alone |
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
