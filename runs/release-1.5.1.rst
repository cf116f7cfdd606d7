Release 1.5.1: the held-access assertion across ring resets (run 47)
===================================================================

The ring stations' ``held_access`` assertion of release 1.5 failed on legal ring resets.
With ``clk`` at 20 ns and a ring reset falling between c3 and c4, the core takes the write
at c4, the ring reset's core copy clears the core side at c5, and the host's next write
loads the held access before c6. The check compared c6 with c5 because its antecedent at
c5 was evaluated on ``request_core`` from before the reset acted. With ``clk`` stopped
after one of the first three edges of a handshake, a ring reset and a new write before
``clk`` ran again, it compared the value at ``clk``'s first edge with the one before the
stop. In both cases every port was right.

The window of the check now closes at an edge at which either reset holds the core side,
and once the core has taken the request (``request_core`` with ``request_low`` at 0).
Across a ``clk`` stop, the check at the first edge asks only that the held access was
loaded 1 ns or more before it, which is the crossing's bound of one 0.943 ns clk period
in the constraints plus the ring clock's later insertion (15.7 ps at SS, run 46). The
bookkeeping and the check are simulation only, inside ``ifndef SYNTHESIS`` (78671bb).

Netlists
--------

Synthesis of the three levels from the new RTL, first in a scratch folder and then by
``make signoff`` in a clean checkout of 589f5d7 over a copy of run 46's build folder,
gave files byte for byte equal to run 46's:

============== ================================ ===========
Level          synth.v MD5                      Cells
============== ================================ ===========
lpm_pipeline   a62d27908dcc9dc1b4fa44cdd5258113 11,697
lpm_dispatcher d0fc14b9252b80b394d6993b7f8e8a72 15,480
lpm_engine     dae2a60ad29d8f92d412e0985a30f8d9 18,052
============== ================================ ===========

The flow's stages after synthesis found their inputs unchanged and did not run, so the
DEFs, netlists and parasitics are run 46's (the pipeline's being run 45's, rebuilt bit for
bit in run 46). Only the GDS files were streamed again from the same DEFs.

Tests
-----

The engine bench's ``ring_reset`` run now ends with 104 handshake cases (e4dd212, moved
into ``ring_reset`` in 56ce1aa, because sign-off's design check allows at most 12 bench
runs and a run of their own made 13; the first sign-off attempt failed there and was
stopped). With ``clk`` at 20 ns, a ring reset of two ring cycles falls at every ring cycle
from *D* to three past the end of busy, at station 0 (``SEL_DATA0``) and at pipeline 0's
station (``INJECT``), and the register is written again by the first frame that the ring
takes afterwards. With ``clk`` at 0.943 ns it stops after each of its first eight edges
after *D*, the ring reset, the new write and a ``STATUS`` read come while it stands, and
``clk`` runs again 13 ns after the new write's data word.

================================ =====================================================
Cases                            Outcome on the current RTL
================================ =====================================================
stopped after c1 to c3           ``STATUS`` 0x0001 while stopped, the new write taken
stopped after c4 to c8           ``STATUS`` 0x0002 while stopped, the write refused with
                                 overrun, the first write whole, repeated and taken
20 ns, station 0, c1 at D+1 ns   taken, except falls at D+10, D+15 and D+20: refused
                                 with overrun and busy 0, as the bench predicts from
                                 its ``clk`` edges, then repeated and taken
20 ns, station 1, c1 at D+9 ns   all 40 taken
================================ =====================================================

The refusals at 20 ns were not described by the specification: the acknowledge of the
write that the core took stays up until the ring reset's core copy holds the core side at
the second ``clk`` edge after the fall, and the ring side sees it two ring edges later,
after the first frame that a two-cycle reset allows. The interface now states it with the
stopped case (1e7702f). The bench's station model has no rule for it, so the cases enter
each predicted refusal into the model.

On release 1.5's RTL (the old check) the same cases stop on ``held_access`` in 32 places,
with every port right: ``clk`` stopped after c1 to c3 at both stations, and falls between
c1 and c4 at 20 ns, among them the case above at D+11 to D+13. ``make
bench-held-access-fails`` (checks/held_access_release_1.5.patch) shows it, and also shows
the new check failing on the current RTL when ``clk`` resumes 0.5 ns after the new write's
data word (``+handshake_restart_early``). On the RTL before release 1.5's mends the
check still fails: ``make bench-reset-fails`` now finds 25 failures in ``reset_access``
(53 with the old check), with the lost writes and the key transfers at E2 as before, and
29 in the handshake cases of ``ring_reset``. The old check's 11 failures in
``core_reset`` and 3 in ``ring_reset``'s own cases fell at edges that the narrowed window
leaves out. Both targets passed on a clean clone of 589f5d7 in the simulator, and the
engine bench's 12 runs took 40.0 s together there on a loaded machine.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=4`` at 589f5d7 judged every level on the
same layouts. Every figure equals run 45's (pipeline) or run 46's (dispatcher, top):

============== ============ ============ ============ ============ ======= =========
Level          Setup SS     Setup FF     Hold SS      Hold FF      Verdict Open
============== ============ ============ ============ ============ ======= =========
lpm_pipeline   +1.80 ps     +67.3 ps     +16.9 ps     +1.02 ps     OPEN    mutants
lpm_dispatcher +1.17 ps     +63.1 ps     +14.4 ps     +1.39 ps     PASS
lpm_engine     +100.0 ps    +270.4 ps    +29.9 ps     +8.3 ps      OPEN    mutants,
                                                                           levels
============== ============ ============ ============ ============ ======= =========

::

    SIGNOFF OPEN lpm_pipeline (not signed off): 27 passed; open: mutants
    SIGNOFF PASS lpm_dispatcher: 28 passed
    SIGNOFF OPEN lpm_engine (not signed off): 27 passed; open: mutants, levels

The mutant draws and verdicts are release 1.5's (pipeline 22 of 30 and 18 of 20,
dispatcher 28 of 30 and 19 of 20, top 25 of 30 and 19 of 20 with survivors 4, 6, 16, 21,
27 and control 92); only the station's line numbers moved. Coverage: lines 100, 100 and
99.8%, branches 100, 99.7 and 99.4% (pipeline, dispatcher, top). The engine bench's runs
took 34.5 s together in the dispatcher's sign-off and 28.6 s in the top's (27.9 s in
run 46's dispatcher). Power 30.73, 16.59 and 152.58 mW, IR drop 0.88, 0.81 and 1.54%.

Project checks and what was not run
-----------------------------------

``make checks THREADS=4`` ran in the same checkout after the sign-off runs and gave run
46's results: every check passed but flat timing, whose shift hold at FF is -0.006 ns on
the path of release 1.5; port budgets at most 145.1 ps, clock levels within 8.1 ps of
347.5 ps, IR 2.42% together, 32 scan chains with the longest 853, 37 of 37 control
outputs known in the four-state run, the 37 macro clocks exact, 132.75 mW at the
engine's activity, both partitions' LEF lines equal to release 1.4's, the spares and the
base layers equal to the record.

``make macro-skew`` and ``make handoff`` were not run again: the layouts, netlists and
extraction they read are run 46's. The stopped-clock limit of the new check (a new
access whose data word comes less than 1 ns before ``clk`` resumes, or between its first
two edges) is shown failing by the early restart and is not exercised by a passing run.
``.ci/run`` on a clean clone of b1d5fd2 with an empty ``HOME`` passed its 13 steps.
