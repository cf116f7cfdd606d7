Sign-off from a clean checkout (runs 25 and 26)
==============================================

Commit 474eb9a was cloned into a fresh folder with an empty build folder, and
``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record`` was run, then ``make checks
THREADS=4``. The first rebuilt every level from synthesis to GDS and ran the whole
sign-off of the pipeline, the dispatcher and the top in turn, in 4,042 s. With the checks
it took 4,545 s. The layouts came out identical to those of the working tree at the same
commit (equal DEF checksums at every level), so the flow repeats at four threads.

This commit carries the ring station's refusal of core-register accesses during a core
reset (ccf38e8), the pipeline's own bench (a844e75, 3cd032d), the engine bench's sweep of
accesses across a core reset (d29fd5d), lockup latches in the scan chains (aafcb0d), the
routed hold repair at 2 ps (bb1603f) and the top region at 40 um (3f2bd3e).

Verdicts
--------

::

    SIGNOFF OPEN lpm_pipeline (not signed off): 26 passed; open: mutants
    SIGNOFF PASS lpm_dispatcher: 27 passed
    SIGNOFF OPEN lpm_engine (not signed off): 28 passed; open: levels

==================================== ============== ============== ==============
Figure                               lpm_pipeline   lpm_dispatcher lpm_engine
==================================== ============== ============== ==============
setup slack, func, SS                +1.6 ps        +3.1 ps        +84.9 ps
hold slack, func, FF                 +0.6 ps        +0.2 ps        +10.2 ps
static IR drop                       0.87%          0.77%          1.34% VDD,
                                                                   1.71% VSS
mutants, all / control               22/30, 18/20   28/30, 19/20   26/30, 19/20
coverage, lines / branches           100 / 100%     100 / 99.7%    99.8 / 99.6%
router markers, DRC, LVS             0, clean,      0, clean,      0, clean,
                                     clean          clean          clean
die                                  84 x 179.82    45 x 179.82    483 x 191.82
==================================== ============== ============== ==============

The top's goals all pass, the die area among them (92,649 um², at most 92,700). The
pipeline's mutant check is its only failure::

    OPEN  mutants      2 of 3 items passed, 464 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

and the top's levels check fails only because the pipeline's run is open::

    OPEN  levels       1 of 2 items passed, 0 s
            fail lpm_pipeline: build/signoff/lpm_pipeline/report.json says OPEN

The thinnest margins lie on partition inputs, between the port budget's setup at SS and
hold at FF with no outside delay: the pipeline's setup at SS, +1.6 ps from
``key_in_dest[2]`` to its register, and the dispatcher's hold at FF, +0.2 ps from
``node_in_2_data[54]`` to ``return_data[2][54]``, where the routed repair ended at
+0.5 ps (RSZ-0064, short of its 2 ps margin) and fill and the final extraction took the
rest.

The project's checks
--------------------

``make checks`` passed every check:

================================== ===============================================
Check                              Result
================================== ===============================================
scan chains                        32 chains, the longest 852 registers; 12 clock
                                   crossings, each held by a lockup latch (56
                                   crossings before aafcb0d)
scan shift                         every chain shifts 256 bits
four-state reset                   37 of 37 control outputs known, RTL and netlists
flat timing, func                  setup +47 ps at SS, +252 ps at FF; hold +28 ps
                                   at SS, +9 ps at FF
flat timing, shift                 setup +4,726 ps at SS, +4,783 ps at FF; hold
                                   +30 ps at SS, +7 ps at FF
port budgets                       at most 148.5 ps (pipeline 2,
                                   ``node_in_data[29]``), limit 150
clock insertion across levels      369.5 ps at the top, partitions within 21.7 ps
starting utilization               pipeline 51.5%, dispatcher 50.4%, top region
                                   51.9%
IR, worst partition with the top   2.58% (limit 3%)
================================== ===============================================

Flat shift hold at the slow corner rose from +1.2 ps (run 19, a ``clk`` register into a
``ring_clk`` scan input in pipeline 2) to +30 ps, since no chain now passes between the
clocks without a latch. The worst flat shift hold at the fast corner, +7 ps, is a
function path from ``res_ready`` in the reorder logic.

Not run here: the hand-off views, built afterwards by ``make handoff`` in the same
checkout, and the bus plan, written from this run's flat timing by ``make bus-plan``.

Run 26
------

The pipeline bench then gained a sweep of ring resets across a core-register read
(ec4bda9, ee55e78), and the same steps were repeated from a clean checkout of f6b8d31
with an empty build folder: ``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record`` in
3,958 s, then ``make checks`` and ``make handoff``. Every level's DEF came out with the
checksum of run 25, and every figure above repeated, but for the pipeline's mutants::

    OPEN  mutants      2 of 3 items passed, 417 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN lpm_pipeline (not signed off): 26 passed; open: mutants
    SIGNOFF PASS lpm_dispatcher: 27 passed
    SIGNOFF OPEN lpm_engine (not signed off): 28 passed; open: levels

Run 26 is the release run (runs/release-1.0.rst). The bus plan and the integration notes
were written from run 25, whose layouts and extraction are the same.

