Release 1.3 (runs 31 and 32)
============================

Release 1.3 removes release 1.2's one functional hazard. In release 1.2 the migration
engine flipped the selector entry once its last node write to the target had been
launched. The write then took up to ``3 * STAGES`` cycles to reach its stage, and a
core reset in that time flushed it while the selector SRAMs kept the flip, so keys of
the subtrie sent to the target read the target's old word with no fault (*Design
review*, row 27). In release 1.3 the engine sends a read of the last written word to the
target after the last write and flips only when that read has returned
(``rtl/lpm_migration.sv``, 4997631 and 0613d76). Operations on one pipeline pass every
stage in launch order and every read returns from the last stage, so the return shows
that every write of the copy is stored. An uncorrectable read-back stops the migration
without a flip, a migration with no marked node flips at once, and a host selector write
to a subtrie under migration is refused with ``COMMAND_STATUS[5]`` set
(``rtl/lpm_dispatcher_registers.sv``). The pipelines' and the top's RTL do not change.

How it was run
--------------

Run 31 laid out the changed dispatcher and the top on its new views in the working build
folder, twice for the dispatcher (before and after the read-back was offered one cycle
earlier). Sign-off's slack, electrical and clock checks passed the second dispatcher
layout (setup +3.3 ps at SS, hold +1.4 ps at FF), and its routing, slack and LVS checks
passed the top (setup +70.5 ps, hold +8.2 ps). The dispatcher's function checks with
the new bench caught 28 of 30 mutants and 19 of 20 in control logic.

Run 32 is the release run. Commit 7318213 was cloned into a fresh folder whose build
folder was an empty folder under ``/var/cache``. ``make -j2 gds views THREADS=4`` built
the three levels from synthesis to GDS in 6.6 minutes, ``make signoff
SIGNOFF_ARGS=--record`` judged them in turn, and ``make checks``, ``make macro-skew``,
``make handoff`` and ``make release-compare-fails`` followed in the same checkout. ``make model`` and ``make model-old-rule`` ran at
9731b7a, which adds the model and changes nothing that the layouts or sign-off read.

Model before and after
----------------------

The command model (``model/lpm_commands.m``) now takes a core reset at any step, at most
two in a run: every operation, key and read in flight and the migration's state are
dropped, and every node word and selector entry is kept. The target's slots start with
valid stale words of the subtrie, so a missing copy returns a wrong result rather than an
empty slot. Both rules are built from one file, release 1.2's behind ``OLD_FLIP_RULE``.

=================================== ========== =========== ====== ======= =================
Rule                                States     Rules fired Time   Threads Result
=================================== ========== =========== ====== ======= =================
release 1.2 (flip at launch)        51,215     147,045     1 s    1       fails, as it must
release 1.3 (flip after read-back)  18,953,250 86,530,649  266 s  4       pass
=================================== ========== =========== ====== ======= =================

Release 1.2's rule fails on the new assertion that a key reads no old word through the
replica. The shortest trace: the host starts the migration of A, the migration reads A's
node and launches its write to pipeline 1, the flip reads and writes the selector entry
(``replica`` 1), a core reset empties pipeline 1's input before the write is stored, and
a key of A sent to pipeline 1 reads the stale word. The host's rules that the model
needed with resets are now stated in *Strengite-LPM interface*, section After a core
reset.

Bench cases on both RTLs
------------------------

The cases joined three of the engine bench's twelve runs, and use the block's ports alone.

==================================== ============== ========================== =================
Case                                 Run            Release 1.2's RTL          Release 1.3's RTL
==================================== ============== ========================== =================
reset sweep, 39 offsets              core_reset     fails at the first offset  pass
                                                    after the flip
uncorrectable read-back              ecc            fails (flipped)            pass
empty maps flip and end              migration      pass                       pass
selector write during a migration    migration      fails (held, not refused)  pass
==================================== ============== ========================== =================

The sweep migrates a subtrie with one marked node in each stage, the last the final node
of stage 7, onto a target whose slots hold valid nodes of other contents, and asserts
``rst_n`` at each of 39 offsets from the last write's launch to two edges past the
migration's end, one migration each. After each reset it accesses the block in the first
cycle allowed, reads the entry over the ring and sends one key for each entry of each
marked node (68 keys) while the owner's launch queue is kept longer. 402 of the 2,652
keys went to the target, counted through the owner's corrected-error counter, since each
owner word in stage 0 carries one flipped bit. On release 1.2's RTL (its two changed
files taken from 7e32b53 into a scratch copy) the sweep fails at E + 2::

    reset sweep: the copy flipped 645 edges after its selector read, 52 of 68 keys went to the target
    BENCH FAIL core_reset: key ecbc9772 (handle 756f53, lane 0, accepted at cycle 165493) returned
      hit 1 fault 0 hop 7c342 length 32, expected hit 1 fault 0 hop 3a542 length 32
    BENCH CONTEXT reset sweep: rst_n falls 646 edges after the copy's selector read

and the injection case fails::

    BENCH FAIL ecc: the copy's last write was stored with a double error (INJECT 280 clk
      edges after MIG_COMMAND) and the copy flipped the entry

On release 1.3's RTL the sweep gives::

    reset sweep: 39 offsets from E-2 to E+36; E is 644 edges after the copy's selector read,
      the flip is written at E+32 and the copy ends at E+34; 402 of 2652 keys went to the target

All twelve runs take 25.5 s together at the top in run 32 (25.1 s in the dispatcher's run) (``rtl_simulation_s``, 22.4 s in release
1.2), against sign-off's 40 s. The core_reset run grew from 1.1 to about 4.4 s.

The cases leave some things unchecked. *E* is found from the first node read that finds
the last write stored, so the sweep's claim that no flip comes before the read-back can
return is relative to the store. At the offsets that did not flip only the last target
word is read back. The sweep uses one owner and target and a reset of two cycles at one
phase. The empty-map case cannot see whether a read-back was sent, and the refused write
is sent during the copy, not between the last write and the flip.

Dispatcher before and after
---------------------------

The change adds the read-back states, a register of whether the copy wrote anything, the
refusal's sticky bit and their muxes, all inside the dispatcher's unchanged outline, pins
and port budgets (``make release-compare``: the LEF's size and 3,347 pin lines equal
release 1.2's).

=================================== ======================= =======================
lpm_dispatcher                      Release 1.2 (run 30)    Release 1.3 (run 32)
=================================== ======================= =======================
cells at synthesis (sign-off count) 15,275                  15,347
registers at synthesis              5,112                   5,114
cell area, routed                   3,291.8 um²             3,346.7 um²
utilization, routed                 54.9%                   55.6%
timed endpoints                     21,998                  22,006
sign-off setup at SS                +2.8 ps                 +3.3 ps
sign-off hold at FF                 +0.8 ps                 +1.4 ps
power (goal 18 mW)                  16.30 mW                16.51 mW
static IR drop                      0.70%                   0.70%
mutants, all and control            28 of 30, 19 of 20      28 of 30, 19 of 20
=================================== ======================= =======================

Sign-off takes the dispatcher's activity from the engine bench's workload run, which
starts no migration, so the change itself adds almost nothing. The 0.21 mW (1.3%) is
spread over the new layout (``scripts/power_breakdown.py``): register data +0.06,
logic +0.05, clock tree and gates +0.04, port and hold buffers +0.04 mW, and the other
causes within 0.02 mW.

Mutants
-------

The pipeline's RTL and bench did not change, so its draw is run 30's: 22 of 30 and 18 of
20 in control logic. ``make mutant-proofs`` ran again on release 1.3's RTL with the list
brought to that draw (survivors 7, 103 and 106 added), four proofs at a time in 33.7
minutes, and proved every survivor equal to the design at every port by induction
(model/README.rst, Mutant proofs). The dispatcher's draw catches 28 of 30 and 19 of 20.

The top's draw is release 1.2's, with the lines of three mutants moved in the two
changed files, and catches 25 of 30 and 19 of 20. Survivors 4, 7 and 27 change no port
while ``scan_en`` is 0. Each mutated copy of the RTL was run beside the design in a copy
of the engine bench that compares every output at every falling edge, in all twelve runs
and from three start states, and none differed, while a control copy that stores an
inverted hit in reorder slot 14 differed in every run (model/README.rst, Survivors at the
top). Survivors 16 and 21 hold a macro clock gate's test enable at 0. Sign-off's
set-aside analysis, which takes mutants that show only in scan mode, decides on them at
once::

    proofs/spread16.log: Output 0 of miter "spread" was asserted in frame 0.  Time =     0.01 sec

That is a decision, not a time-out, so ``patience`` does not change it: with ``patience =
2`` the analysis decided the same and the top's mutant check took 699 s. The cause is
``[[mutants.keep]]``, which leaves every ``lpm_clock_gate`` as an opaque instance whose
pins the analysis counts as outputs, so it never finds a test pin behind the gate. The
entry was added when the mutant runs' reading of the kit's gate lost its latch and
shortened the latency by a cycle. A trial without it, not committed, passed every bench
run with the latency at 34 and caught 30 of 30 at the top (2 set aside) and 30 of 30 at
the pipeline (3 set aside), 19 of 20 in control at both. It also redraws the mutants, so
it was not adopted, and both rows stay open in signoff/pending.

Sign-off lines
--------------

From run 32's sign-off log and reports:

::

    SIGNOFF OPEN lpm_pipeline (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lpm_dispatcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lpm_engine (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ============== ============== ==============
Figure                          lpm_pipeline   lpm_dispatcher lpm_engine
=============================== ============== ============== ==============
setup, func, SS                 +1.1 ps        +3.3 ps        +70.5 ps
setup, func, FF                 +69.1 ps       +65.9 ps       +280.1 ps
hold, func, SS                  +12.2 ps       +12.8 ps       +39.7 ps
hold, func, FF                  +1.8 ps        +1.4 ps        +8.2 ps
power (typical, own workload)   30.66 mW       16.51 mW       152.03 mW
static IR drop, VDD / VSS       0.87 / 0.87%   0.70 / 0.67%   1.08 / 1.46%
mutants, all / control          22/30, 18/20   28/30, 19/20   25/30, 19/20
=============================== ============== ============== ==============

The pipeline's figures equal run 30's, since its netlist, layout and bench are the same.
The top's setup at SS fell from +82.4 to +70.5 ps on a path from pipeline 3's node
return into the dispatcher, and its hold at FF stays +8.2 ps inside the reorder logic.
``make checks`` passed: flat timing in func +29 ps setup at SS and +255 ps at FF, hold
+26 and +8 ps; in shift +4,730 and +4,781 ps setup, +26 and +6 ps hold; every target of
``make targets`` (clock levels within 8.6 ps of the top's 343.9 ps, IR 2.33% with the
worst partition); ``make macro-clocks`` (0 pulses without an access, 0 accesses lost, 37
pins, 57,123 cycles); ``make engine-power`` (132.37 mW, the pipelines at 25.43 to 26.12
mW, calibration within 0.09%); ``make release-compare``. ``make macro-skew`` puts each
SRAM's gated pin within 20.8 ps (pipeline) and 26.8 ps (dispatcher) of its registers at
SS and 14.5 ps at FF, and the register file's within 16.9 and 10.4 ps. ``make handoff``
wrote 36 files and read them back in 30 sessions without a warning, within 2.1 ps of
sign-off's slack. ``make release-compare-fails`` failed at 7318213 on its own report
(the equal netlists were marked failed beside the moved pin), which stopped the step
before ``make macro-clocks-fails``. Commit a8fbb11 mends the report, and at a8fbb11, on
the same build, ``make release-compare-fails`` passed (the moved pin fails alone) and
``make macro-clocks-fails`` passed (exactly the four stage 3 pins fail).
