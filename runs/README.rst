Runs
====

Each row is a run of the flow that decided something, with a record of its own. The
timing is the flow's own, on extracted wires for routed runs: setup (WNS and TNS) at the
slow corner and hold at the fast corner, in function, which binds more than shift. The
sign-off's verdict and its failing checks are in the records. Overflow is that of the
last global route, DRC the router's markers on the finished wires, and the area that of
the partition.

==== =============== ============== ======== ========= ======== ======== ===== =========== ==========================
Run  Level           Stage reached  WNS (ps) TNS (ps)  Hold     Overflow DRC   Area (um²)  Record
                                                       (ps)
==== =============== ============== ======== ========= ======== ======== ===== =========== ==========================
1    lpm_pipeline    placement      +7.9     0         --       --       --    15,105      eight-stage-floorplan.rst
1    lpm_dispatcher  placement      +10.8    0         --       --       --    8,092       eight-stage-floorplan.rst
1    lpm_engine      placement      +86.7    0         --       --       --    93,800      eight-stage-floorplan.rst
2    lpm_pipeline    clock tree     -53.2    -1716.5   -16.8    --       --    15,105      clock-tree-and-ports.rst
3    lpm_pipeline    sign-off       -3.5     -39.4     +1.0     0        0     15,105      pipeline-signoff.rst
4    lpm_pipeline    sign-off       -0.1     -0.1      +0.6     0        0     15,105      pipeline-signoff.rst
5    lpm_pipeline    sign-off       +0.9     0         +1.0     0        0     15,105      pipeline-signoff.rst
6    lpm_pipeline    sign-off       -0.4     -0.4      +0.6     0        0     15,105      pipeline-signoff.rst
6    lpm_dispatcher  sign-off       +1.6     0         +3.3     0        0     8,092       dispatcher-signoff.rst
7    lpm_pipeline    sign-off       -0.3     -0.3      +5.4     0        0     15,105      pipeline-signoff.rst
8    lpm_pipeline    sign-off       +3.1     0         +1.4     0        0     15,105      pipeline-signoff.rst
8    lpm_dispatcher  sign-off       +5.8     0         +2.8     0        0     8,092       dispatcher-signoff.rst
9    lpm_pipeline    sign-off       +3.1     0         +1.4     0        0     15,105      pipeline-signoff.rst
9    lpm_dispatcher  sign-off       +3.3     0         +1.8     4        0     8,092       dispatcher-signoff.rst
10   lpm_dispatcher  sign-off       +3.3     0         +1.8     4        0     8,092       dispatcher-signoff.rst
10   lpm_engine      detailed route +11.4    0         +9.9     0        --    93,800      top-route.rst
11   lpm_engine      detailed route +10.3    0         +9.3     6        10    93,800      top-route.rst
12   lpm_engine      global route   -16.1    -16.1     +11.2    10       --    93,800      top-route.rst
13   lpm_engine      global route   +32.5    0         +8.9     0        --    93,800      top-route.rst
14   lpm_engine      detailed route +31.3    0         +7.5     0        3     93,800      top-route.rst
15   lpm_engine      sign-off       +32.5    0         +9.9     0        0     93,800      top-signoff-1.rst
16   lpm_engine      sign-off       +71.6    0         +9.8     0        1     93,800      --
17   lpm_engine      sign-off       +50.7    0         +10.6    0        1     93,800      top-signoff-3.rst
18   lpm_dispatcher  sign-off       +3.3     0         +1.8     4        0     8,092       dispatcher-signoff.rst
18   lpm_pipeline    sign-off       +3.1     0         +1.4     0        0     15,105      pipeline-signoff.rst
19   lpm_engine      sign-off       +92.8    0         +7.7     0        1     93,800      top-port-slew.rst
20   lpm_dispatcher  sign-off       +3.3     0         +1.8     4        0     8,092       dispatcher-signoff.rst
21   lpm_engine      sign-off       +92.8    0         +7.7     0        1     93,800      top-port-slew.rst
22   lpm_pipeline    sign-off       +3.2     0         +1.9     --       0     15,105      top-outline.rst
22   lpm_dispatcher  sign-off       +2.5     0         +0.3     --       0     8,092       top-outline.rst
22   lpm_engine      sign-off       +63.5    0         +10.2    --       0     92,649      top-outline.rst
23   lpm_engine      detailed route +59.7    0         +10.2    --       1,690 92,649      top-outline.rst
24   lpm_engine      detailed route +68.1    0         +10.6    0        0     92,649      top-outline.rst
25   lpm_pipeline    sign-off       +0.9     0         +1.1     0        0     15,105      closure-signoff.rst
25   lpm_dispatcher  sign-off       +2.5     0         +0.0     4        0     8,092       closure-signoff.rst
25   lpm_engine      sign-off       +68.1    0         +10.6    0        0     92,649      closure-signoff.rst
26   lpm_pipeline    sign-off       +0.9     0         +1.1     0        0     15,105      closure-signoff.rst
26   lpm_dispatcher  sign-off       +2.5     0         +0.0     4        0     8,092       closure-signoff.rst
26   lpm_engine      sign-off       +68.1    0         +10.6    0        0     92,649      closure-signoff.rst
27   lpm_pipeline    sign-off       +0.9     0         +1.1     0        0     15,105      release-1.1.rst
27   lpm_dispatcher  sign-off       +2.5     0         +0.0     4        0     8,092       release-1.1.rst
27   lpm_engine      sign-off       +68.1    0         +10.6    0        0     92,649      release-1.1.rst
27   lpm_engine_eco  sign-off       +68.1    0         +10.6    --       0     92,649      release-1.1.rst
28   lpm_pipeline    sign-off       +0.6     0         +0.8     0        0     15,105      release-1.2.rst
28   lpm_dispatcher  sign-off       +0.4     0         +0.0     3        0     8,092       release-1.2.rst
28   lpm_engine      sign-off       +72.3    0         +9.4     0        0     92,649      release-1.2.rst
29   lpm_dispatcher  sign-off       -0.0     -0.0      +0.5     3        0     8,092       release-1.2.rst
29   lpm_dispatcher  sign-off       +0.5     0         +1.3     3        0     8,092       release-1.2.rst
30   lpm_pipeline    sign-off       +0.6     0         +0.8     0        0     15,105      release-1.2.rst
30   lpm_dispatcher  sign-off       +0.4     0         +0.0     3        0     8,092       release-1.2.rst
30   lpm_engine      sign-off       +50.6    0         +8.7     0        0     92,649      release-1.2.rst
31   lpm_dispatcher  sign-off       +1.0     0         +1.2     4        0     8,092       release-1.3.rst
31   lpm_engine      sign-off       +67.5    0         +8.1     0        0     92,649      release-1.3.rst
32   lpm_pipeline    sign-off       +0.6     0         +0.8     0        0     15,105      release-1.3.rst
32   lpm_dispatcher  sign-off       +1.0     0         +1.2     4        0     8,092       release-1.3.rst
32   lpm_engine      sign-off       +67.5    0         +8.1     0        0     92,649      release-1.3.rst
33   lpm_pipeline    sign-off       +0.3     0         +0.6     0        0     15,105      release-1.4-spares.rst
33   lpm_dispatcher  detailed route +2.5     0         -2.3     --       0     8,092       release-1.4-spares.rst
33   lpm_engine      detailed route +26.2    0         +6.0     --       0     92,649      release-1.4-spares.rst
34   lpm_pipeline    detailed route +1.0     0         -2.2     --       0     15,105      release-1.4-spares.rst
34   lpm_dispatcher  detailed route +0.9     0         +2.2     --       0     8,092       release-1.4-spares.rst
35   lpm_pipeline    sign-off       -0.4     -0.6      -0.5     --       0     15,105      release-1.4-spares.rst
35   lpm_dispatcher  sign-off       -0.7     -1.6      +1.0     --       0     8,092       release-1.4-spares.rst
36   lpm_pipeline    sign-off       +0.5     0         -1.2     --       0     15,105      release-1.4-spares.rst
36   lpm_dispatcher  sign-off       +0.9     0         +2.2     --       0     8,092       release-1.4-spares.rst
36   lpm_engine      detailed route -0.0     -0.0      +8.6     --       0     92,649      release-1.4-spares.rst
37   lpm_engine      detailed route +71.1    0         +8.5     --       0     92,649      release-1.4-spares.rst
38   lpm_pipeline    sign-off       +0.6     0         +0.4     --       0     15,105      release-1.4.rst
38   lpm_engine      detailed route +53.9    0         +10.6    --       0     92,649      release-1.4.rst
39   lpm_pipeline    sign-off       +0.6     0         +0.4     0        0     15,105      release-1.4.rst
39   lpm_dispatcher  sign-off       +0.9     0         +2.2     0        0     8,092       release-1.4.rst
39   lpm_engine      sign-off       +53.9    0         +10.6    0        0     92,649      release-1.4.rst
40   lpm_dispatcher  sign-off       +0.9     0         +2.2     --       0     8,092       release-1.4.1.rst
40   lpm_engine      sign-off       +53.9    0         +10.6    --       0     92,649      release-1.4.1.rst
41   lpm_pipeline    detailed route -7.5     -78.5     -4.0     --       0     15,105      release-1.5-closure.rst
41   lpm_dispatcher  detailed route -3.9     -3.9      +0.5     --       0     8,092       release-1.5-closure.rst
42   lpm_pipeline    detailed route +1.5     0         +0.3     --       0     15,105      release-1.5-closure.rst
42   lpm_dispatcher  detailed route -6.2     -46.2     -0.2     --       0     8,092       release-1.5-closure.rst
43   lpm_dispatcher  detailed route -1.0     -5.9      +2.0     --       0     8,092       release-1.5-closure.rst
44   lpm_pipeline    sign-off       +2.2     0         +0.6     --       0     15,105      release-1.5-closure.rst
44   lpm_dispatcher  sign-off       +1.1     0         +2.0     --       0     8,092       release-1.5-closure.rst
45   lpm_pipeline    sign-off       +2.2     0         +0.6     0        0     15,105      release-1.5.rst
45   lpm_dispatcher  sign-off       +1.1     0         +2.0     0        0     8,092       release-1.5.rst
45   lpm_engine      sign-off       +51.7    0         +10.3    0        0     92,649      release-1.5.rst
46   lpm_dispatcher  sign-off       +1.1     0         +2.0     0        0     8,092       release-1.5.rst
46   lpm_engine      sign-off       +81.7    0         +8.7     0        0     92,649      release-1.5.rst
47   lpm_pipeline    sign-off       +2.2     0         +0.6     0        0     15,105      release-1.5.1.rst
47   lpm_dispatcher  sign-off       +1.1     0         +2.0     0        0     8,092       release-1.5.1.rst
47   lpm_engine      sign-off       +81.7    0         +8.7     0        0     92,649      release-1.5.1.rst
==== =============== ============== ======== ========= ======== ======== ===== =========== ==========================

Run 16 judged the top after its first regridding. Its record was not kept, and its
results are superseded by run 17, which judged the rebuilt top.

Runs 22 to 24 judged the top on the 483 um die and its partition abstracts; run 23 stands
for three routes of the top on abstracts with obstructions cut back from the pins, of
which the table gives the last. Run 25 is one ``make signoff`` and ``make checks`` from a
clean checkout of 474eb9a with an empty build folder. Run 26 repeats it at f6b8d31,
after the pipeline bench's last test, and gives the figures of release 1.0. Run 27 builds
release 1.0's levels again from a clean checkout (at 789bf52, with the same figures as
run 26) and adds release 1.1's ECO of the top, ``lpm_engine_eco``, judged at c810b4c;
its row gives the flow's timing after the ECO, whose only global route is the incremental
one of its 8 nets. Run 27 gives the figures of the README and of release 1.1.

Runs 28 to 30 belong to release 1.2, power recovery. Run 28 built every level with its
macro clocks gated and judged it, in a working build folder. Run 29 rebuilt the
dispatcher twice with its rarely loaded registers gated as well, once with the routed
repair's usual margins and once with 4 ps kept in hand for setup and hold; sign-off's slack
check missed both layouts at the ports, so that change was withdrawn. Run 30 is one
``make signoff`` from a clean checkout of 17c03e5 with an empty build folder, followed by
``make checks`` and ``make handoff``, and gives the figures of the README and of release
1.2.

Runs 31 and 32 belong to release 1.3, in which the migration flips only after its copy is
stored. Run 31 laid out the changed dispatcher and the top on its views in a working build
folder and judged their timing, routing and LVS. Run 32 is one ``make signoff`` from a
clean checkout of 7318213 with an empty build folder, followed by ``make checks`` and
``make handoff``, and gives the figures of the README and of release 1.3.

Runs 33 to 37 belong to release 1.4, spare cells at every level, and were made in a
working build folder. Their sign-off rows ran only ``signoff run --only
slack,clocks,electrical`` or ``--only slack``, whose results the record gives. None of
them is a release run.

Run 38 laid out release 1.4 in the working build folder with the pipeline's node write
registers fenced, and its pipeline passed sign-off's slack check. Run 39 is one ``make
signoff`` from a clean checkout of bbc007f with an empty build folder, followed by
``make checks`` and ``make handoff``; the two project checks that failed there on the
spares were mended and ran again on the same folder at 9c79445. It gives the figures of
release 1.4. Run 40 is release 1.4.1 on run 39's folder at 84d2608: the change to the
routed dispatcher, whose row gives the flow's timing after it (the only routing is that
of its 30 nets), and the engine with it, whose own layout is release 1.4's.

Runs 41 to 44 belong to release 1.5, whose RTL mends the key port and the ring stations'
held access at a reset, and were made in working build folders; their sign-off rows ran
only ``signoff run --only slack``. Run 45 is the first release run, from a clean
checkout: its pipeline and dispatcher pass sign-off's timing, and the top failed the
routing check on six markers where the top's wires meet three dispatcher pins. Run 46
routes those three pins again in the same checkout, lays out the dispatcher and the top
again, judges both with sign-off and runs ``make checks`` and ``make handoff``; its
pipeline is run 45's, rebuilt bit for bit. It gives the figures of release 1.5.

Run 47 belongs to release 1.5.1, which changes only the stations' held-access assertion,
the bench and the documents. A clean checkout of 589f5d7 over a copy of run 46's build
folder synthesized every level again, to netlists byte for byte equal to run 46's, so
the flow rebuilt no layout, and ``make signoff SIGNOFF_ARGS=--record`` judged every level.
The flow's timing in its rows is run 45's and 46's.

