Release 1.5: reset mends at the key port and the ring stations (runs 45 and 46)
==============================================================================

Release 1.5 gates ``key_ready`` with the dispatcher's reset register, removes the reset
of the ring stations' held access, takes release 1.4.1's ``COMMAND_STATUS[3]`` change
into the RTL, and times every register in flat shift timing. Every level was laid out
anew (runs/release-1.5-closure.rst for the development runs 41 to 44).

Run 45 began as a clean clone of f9cbf5d with an empty build folder under
``/var/cache``: ``make -j2 gds views THREADS=4`` built the three levels from synthesis
to GDS in 12 minutes, and the flow rebuilt run 44's partitions bit for bit. The checkout
then took the later commits, which change the engine bench, the station's assertion and
the checks but no input of the layouts (make rebuilt no stage but synthesis, whose
netlists came out equal), and ``make signoff SIGNOFF_ARGS=--record`` judged the levels at
d20f2ac. A first form of the station's assertion failed every gate-level run of the
dispatcher from a random start, at the first edge, because it compared with a value
three edges back; that form was replaced before these sign-off runs (d20f2ac).

Run 45's pipeline and dispatcher passed every check but the pipeline's mutant score.
The top failed sign-off's routing check on six markers:

::

    FAIL  routing      5 of 6 items passed
        fail rules/Lef58EolKeepOut/M4: 6 in .../routing/violations.txt: _05647_ and
        inst:u_dispatcher at 50.579 161.616 um, ...

The three top nets run to ``node_out_0_data[19]``, ``[40]`` and ``[56]`` on the
dispatcher's east edge, with the same wires as in release 1.4, whose top passed. The
new dispatcher dropped each of these nets from its pin to M3 at the pin's inner end
(44.577 um), where release 1.4's did so at 43.677 um; neither level's own check sees the
top's wire against the partition's via. Run 46 closes M3 and M5 for 0.3 um in front of
the three pins while their nets are routed again at the end of detailed routing, so
each leaves its pin on M4 for 0.4 to 1.0 um (7c4e732). The dispatcher's flow timing did
not change (+1.1 ps of setup at SS, +2.0 ps of hold at FF).

Run 46 is the same checkout at 7c4e732: ``make -j2 gds views THREADS=4`` laid out the
dispatcher and the top again and rebuilt the pipeline bit for bit, and
``make signoff-lpm_dispatcher`` and ``make signoff-lpm_engine`` with ``--record`` judged
the two changed levels. The pipeline's sign-off is run 45's, on the same DEF. ``make
checks``, ``make macro-skew``, ``make handoff`` and the failing cases followed in the
same checkout.

Sign-off
--------

``signoff run`` of each level, from its report.json (pipeline from run 45, the others
from run 46):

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

Against release 1.4 (run 39) the pipeline's hold at FF went from +0.06 to +1.02 ps and
the dispatcher's setup at SS from +0.24 to +1.17 ps; the top's hold at FF fell from
+10.2 to +8.3 ps. The pipeline's mutants are run 30's draw (22 of 30, 18 of 20), which
the changed station does not touch. The top caught 25 of 30 and 19 of 20, with one more
mutant proved equal and replaced; its survivors are 4, 6, 16, 21 and 27 (6 was numbered
7 in release 1.4's draw) and control survivor 92. The dispatcher caught 28 of 30 and 19
of 20. Sign-off's bench run took 26.4 s at the top, 33.4 s at the dispatcher and 2.6 s
at the pipeline.

================================ ================= ================ ================
Figure                           lpm_pipeline      lpm_dispatcher   lpm_engine
================================ ================= ================ ================
power (sign-off's workload)      30.73 mW          16.59 mW         152.58 mW
IR drop                          0.88%             0.81%            1.54% (2.42% with
                                                                    the pipeline)
cell area                        2,476 um²         3,422 um²        5,827 um²
cells at synthesis               11,697            15,480           18,052
================================ ================= ================ ================

Tests of the mends
------------------

``make bench-reset-fails`` applies checks/reset_mends_reverted.patch to a copy of the RTL,
which takes back the registered ``key_ready`` and the reset of the held access and keeps
the station's assertion, and runs the engine bench with ``+keep_going``. At 2591b6e it
passed, with the bench failing in three runs alone:

============= ================================================================
Run           On the RTL before the mends
============= ================================================================
core_reset    21 key transfers at E2 (8 from the new sweep of eight phases),
              11 assertion failures
reset_access  53 assertion failures, 6 writes that the core took and lost
ring_reset    3 assertion failures
============= ================================================================

::

    BENCH FAIL core_reset: key transfer (key_valid 11) at E2, rising edge 2 of clk after
      rst_n fell; key_ready must be 0 from E2
    BENCH FAIL reset_access: ring reset at clk 10 ns, falling at D+14.5 ns, after c2: the
      core took NODE_COMMAND at c4, before its side was held, but the word reads the old
      18765f8983316e4, not 1d16405636df50d

On the mended RTL every run passes (sign-off's bench check at every level).

Project checks
--------------

``make checks`` ran its checks one by one in run 46, the flat timing and the targets
once the top's sign-off had extracted the layout. Every check passed but flat timing:

* flat timing, every endpoint constrained in both modes: setup +34 ps at SS and +262 ps
  at FF in function, +4,713 and +4,769 ps in shift; hold +24 and +5 ps in function, +24
  ps at SS and **-6.0 ps at FF in shift** (TNS -0.048 ns), on the path from pipeline 0's
  held ``core_write_data[2]`` (``ring_clk``) to its ``inject_bit_a[2]`` (``clk``), which
  shift times as synchronous with both clocks in phase. The held access lost its reset
  gate, so the path is shorter than in release 1.4. The miss stands, and the
  integration notes give the phase of ``ring_clk`` that covers it;
* ``make targets``: port budgets at most 145.1 ps, clock levels within 8.1 ps of 347.5 ps
  at the top, IR 2.42% together, latency 34, utilization 51.5, 50.6 and 52.3%, channels
  10.03 um, SLVT 0%;
* ``make scan-shift``: 32 chains, the longest 853, 12 crossings, 256 bits through each;
  ``make xprop``: 37 of 37 control outputs known;
* ``make macro-clocks``: the 37 macro clock pins pulse in exactly the cycles of their
  accesses; ``make engine-power``: 132.75 mW at the engine's activity;
* ``make release-compare``: both partitions' 4,293 LEF lines equal release 1.4's;
  ``make spares``: 256, 192 and 752 spares (1.73, 0.97 and 1.95%, the farthest logic
  cell 24.2, 20.3 and 23.0 um); ``make base-digest`` against the record written from
  run 46 (checks/base-layers.ref).

The failing cases: ``make flat-timing-shift-fails`` keeps ``scan_en`` held at the port
and fails with 23,301 unconstrained endpoints in each shift session and none in
function; ``make release-compare-fails`` fails the moved pin alone; ``make
bench-reset-fails`` as above.

``make handoff`` wrote 36 files and read every level back: in function each level's
slack lies within 2.3 ps of sign-off's (the top's setup 97.7 ps against 100.0 ps at SS,
dispatcher hold 1.7 ps against 1.4 ps at FF). Its manifest names 7c4e732 as dirty,
because the checkout held the records that sign-off and the base-digest record had
just rewritten.
