Release 1.4, spare cells: development runs 33 to 37
===================================================

Release 1.4 adds clusters of spare cells at every level (doc/plan.rst, Spare cells).
Runs 33 to 37 laid out the three levels with them in a working build folder, at 4
threads for the partitions, and judged the partitions' timing with ``signoff run
--only slack,clocks,electrical``. No whole sign-off and no ``make checks`` ran on these
layouts, and release 1.4 has no release run yet: the pipeline misses hold at the fast
corner by 3.1 ps at sign-off in run 36.

Placement of the clusters
-------------------------

The clusters are fixed after the first global placement, so the timing-driven placement
and every later stage work around them. Their placement logs give:

================ ======== ====== ===== ======== ======= ======= ================
Level            Clusters Units  Grid  Channels Fill-in Cells   Farthest logic
================ ======== ====== ===== ======== ======= ======= ================
lpm_pipeline     17       3      14    0        0       272     21.9 um
lpm_dispatcher   12       3      9     0        0       192     21.0 um
lpm_engine       38       1      6     30       1       608     23.3 um
================ ======== ====== ===== ======== ======= ======= ================

``make spares`` on the routed databases of run 36 passed the pipeline (272 spares,
1.89% of its logic cells, farthest cell 24.17 um) and the dispatcher (192, 0.99%,
20.32 um). It failed the top on two items. A port buffer that repair placed in the
bottom margin at (481.92, 0.14) um lay 30.17 um from the nearest spare, because port
buffers are made after the spares and the fill-in never saw them. The check also took
the five clusters of the west margin for strays, because its channels ran only between
partitions. The spare script now counts the top's pins as points of its logic, and the
check counts the west margin as a channel. Run 37 laid out the top again on run 36's
partitions, which the changed script rebuilt bit for bit. Its placement added 9
fill-in clusters (46 in all, 736 cells), and ``make spares`` passes every level:

=============== ====== ===== ======== ======= ============== =======
Level           Spares Ties  Clusters Share   Farthest logic Verdict
=============== ====== ===== ======== ======= ============== =======
lpm_pipeline    272    34    17       1.89%   24.17 um       PASS
lpm_dispatcher  192    24    12       0.99%   20.32 um       PASS
lpm_engine      736    92    46       1.84%   22.93 um       PASS
=============== ====== ===== ======== ======= ============== =======

``make spares-fails`` removes the dispatcher's two register-block clusters from a copy
of its database, and the check then fails on that unit alone ("unit r: 0 clusters
beside u_registers.*", share 0.83%). doc/lpm_dispatcher_spares.png shows the two
clusters among the register block's cells.

The first layouts (run 33) left the spare flip-flops' clock pins open, because the
script tied only signal pins and CLK is a clock pin. ``make spares`` caught it at every
level.

Port registers
--------------

The spares move the logic by a few microns, and the partitions' port registers have only
a few picoseconds between hold at FF and setup at SS. The node write registers of the
pipeline stand beside the west SRAM column, at the end of clock branches whose delay is
mostly wire. Against the reference register, whose branch is mostly cells,
``node_address[4]`` was clocked 35 ps early at SS and 29 ps late at FF after routing,
which leaves a window of about 3 ps for its port path.

=== ========================================================== ===================== =====================
Run Change                                                     Pipeline, flow         Dispatcher, flow
                                                               (setup SS / hold FF)  (setup SS / hold FF)
=== ========================================================== ===================== =====================
33  spares, flop clocks left open                              +0.3 / +0.6 ps        +2.5 / -2.3 ps
34  flop clocks tied; a register still short of hold at FF    +1.0 / -2.2 ps        +0.9 / +2.2 ps
    after routed repair takes the scan size with the most
    hold, its nets routed again
35  input registers aligned again at global routing, both      +0.5 / -1.2 ps        -0.7 / +0.9 ps
    partitions
36  aligned again in the pipeline only; each short port        +0.5 / -1.2 ps        +0.9 / +2.2 ps
    register and its single-load buffers take the thresholds
    that balance its window
=== ========================================================== ===================== =====================

Sign-off's timing of those layouts (``--only slack``):

=== ================ ============ ============ ===========================================
Run Level            Setup SS     Hold FF      Verdict of the slack check
=== ================ ============ ============ ===========================================
33  lpm_pipeline     +0.0 ps      +1.5 ps      PASS (but the spare flops' clocks were open)
35  lpm_pipeline     -1.2 ps      -2.3 ps      FAIL (a variant that also resized registers)
35  lpm_dispatcher   +0.4 ps      +0.8 ps      PASS (the same variant)
36  lpm_pipeline     -0.1 ps      -3.1 ps      FAIL, 33 of 36 items
36  lpm_dispatcher   passed                    PASS, 36 of 36 items
=== ================ ============ ============ ===========================================

Sign-off reads the pipeline's port hold about 2 ps worse than the flow's own extraction
(run 36: -3.1 against -1.2 ps), while it reads the dispatcher's setup about 1 ps better.
The flow's routed hold margin of 2 ps is therefore not enough for the pipeline's port
registers. The top of run 36, on these partitions, ended at -0.0 ps of setup at SS in
the flow (release 1.3: +67.5 ps). Run 37's top, with the fill-in at its pins, ended at
+71.1 ps of setup at SS and +8.5 ps of hold at FF in the flow, close to release 1.3's
+67.5 and +8.1 ps. Neither top was judged by sign-off.

What is left
------------

The pipeline's node write registers need a clock branch like the reference's, or a
wider window from their port budget side, before release 1.4 can be run. Neither ``make checks`` nor a whole sign-off has
run on a layout with spares, so the scan, four-state, macro-clock, power, IR and flat
timing targets are unchecked for release 1.4. The trial of release 1.4.1's net query on
the routed dispatcher has not been made.
