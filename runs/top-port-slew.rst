Slew at the partitions' input pins
==================================

A partition keeps 150 ps of the core period between each input pin and its register,
and its constraints count that budget with a BUFx4_ASAP7_75t_R driving the pin. The
flat timing of the top rebuilt after bcb9781 found two dispatcher inputs over it, both
on read return buses:

================================ ========== ========================================
Dispatcher input                 Budget     Driver into the pin
================================ ========== ========================================
``node_in_0_data[35]``           154.8 ps   pipeline 0's port inverter (INVx2), 68 um
                                            of unrepeated top wire
``node_in_2_data[14]``           150.6 ps   a BUFx2_ASAP7_75t_R repeater of the
                                            top's repair
================================ ========== ========================================

Cause
-----

The worst path runs from pipeline 0's ``node_out_data[35]`` register through its port
inverter, which drives 12.4 fF, to the dispatcher's input buffer ``input1238``
(BUFx2_ASAP7_75t_L). That buffer sees 86 ps of input slew and takes 45.4 ps, where the
dispatcher's own constraints give it about 13 ps of slew. The dispatcher's wire from its
pin to the buffer is part of the load, but the abstract shows the pin as 0.65 fF alone,
so the top's own timing read 33 ps at the pin, and the path has 622 ps of setup slack.
Repair had no reason to strengthen these nets, and most buses ended on a BUFx2 in RVT.
In the flat timing, 520 of the 795 core data inputs on the partitions' east and west
edges saw more than 30 ps at their first cell, and the worst saw 91 ps.

Fix
---

The top's placement ECO (``flow/lpm_engine/eco.tcl``) now gives every core data input on
a partition's channel edges (``key_in_*``, ``node_in_*``, ``credit_in_*`` and
``release_in``, and the dispatcher's key inputs) its own BUFx4_ASAP7_75t_L, the driver
that the partitions' constraints assume. The buffer and its net to the pin are marked
do-not-touch, because repair otherwise sized 651 of the 795 buffers down to BUFx2 in
RVT. A limit of slew was not used, because OpenSTA applies one to ports, clocks or the
whole design only, and a limit on the whole top would have reshaped its own logic as
well.

The first placement put each buffer beside its pin. The router then dropped its via onto
the pin, and the pin's inner end broke metal spacing to the partition's own wire at up to
seven pins of each pipeline (27 router markers, 1 before). Each buffer now stands half a
channel (5 um) out from its pin, and the wire meets the pin straight along its layer.
The router is back to its single marker, at the dispatcher's ``node_out_0_data[30]``,
which the sign-off's routing check does not show. The partitions are unchanged.

Results
-------

The top was rebuilt from placement with ``make gds-lpm_engine THREADS=8``. Global
routing ended with no overflow.

============================================= ================ ================
Figure                                        Before           After
============================================= ================ ================
worst ``clk`` port budget, flat               154.8 ps         142.0 ps
``node_in_0_data[35]``: budget, slew          154.8, 86.4 ps   141.2, 16.3 ps
``node_in_2_data[14]``: budget, slew          150.6, 51.5 ps   142.0, 14.7 ps
median slew at the 795 inputs' first cells    34.3 ps          18.3 ps
flow setup at global route, SS                +20.8 ps         +89.0 ps
flow setup and hold after routing             +50.7, +10.6 ps  +92.8, +7.7 ps
router markers (flow)                         1                1
top region cells after routing                58.1%            58.5%
sign-off setup, func at SS                    +50.2 ps         +102.4 ps
sign-off hold, func and shift at FF           +9.9 ps          +7.1 ps
flat setup, func at the slow corner           +52.3 ps         +57.4 ps
flat hold, worst session                      +2.5 ps          +1.2 ps
least bus setup, flat                         +52.3 ps         +115.0 ps
least bus hold, flat (read return 0)          +32.4 ps         +45.8 ps
wire                                          499 mm           476 mm
power                                         225 mW           225.1 mW
============================================= ================ ================

The sign-off figures before are from the whole run recorded in Sign-off of the rebuilt
top, those after from ``build/signoff/h4_groups``. The flat figures before were timed on
that whole run's extraction of the top with the flat check's own script and the
partitions' current extractions (in ``build/h4_slew``), and they reproduce the check's
earlier 52.3 ps of setup and 2.5 ps of hold. The figures after are from
``make flat-timing`` on the extraction of ``build/signoff/h4_groups``. The slews are
those at each input's first cell inside the partition, in function at the slow corner,
the worse of rise and fall.

Sign-off's slack of the top, by the partitions' timing views:

====== ====== ================ ================ ================ ================
Mode   Corner Setup before     Setup after      Hold before      Hold after
====== ====== ================ ================ ================ ================
func   SS     +50.2 ps         +102.4 ps        +31.9 ps         +34.4 ps
func   TT     +203.5 ps        +221.4 ps        +19.6 ps         +18.9 ps
func   FF     +257.8 ps        +283.7 ps        +9.9 ps          +7.1 ps
shift  SS     +5400.3 ps       +5397.7 ps       +31.9 ps         +34.4 ps
shift  FF     +5621.1 ps       +5618.5 ps       +9.9 ps          +7.1 ps
====== ====== ================ ================ ================ ================

The sign-off groups that the layout can change were run with ``--only``, DRC in a run of
its own. The run of the other groups ended::

  PASS  routing      6 of 6 items passed, 650 s
  PASS  ir           2 of 2 items passed, 930 s
  PASS  slack        39 of 39 items passed, 504 s
  PASS  electrical   13 of 13 items passed, 502 s
  PASS  lvs          7 of 7 items passed, 464 s
  SIGNOFF PARTIAL lpm_engine (not signed off): 18 passed; not applicable: antenna; not run:
    lock, design, bench, coverage, mutants, gatesim, size, rtl, frozen, drc, rebuilt, levels,
    goals, faults, record

==================================================== =============================== ========
Groups                                               Folder                          Verdict
==================================================== =============================== ========
parasitics, for an early flat timing                 ``build/signoff/h4_par1``       pass
every layout, timing and logic group but DRC (18)    ``build/signoff/h4_groups``     pass
drc                                                  ``build/signoff/h4_drc``        pass
==================================================== =============================== ========

The DRC run took 2283 s on 196 of the die's 980 windows, which the check draws at random.

Sign-off's hold at the fast corner fell from 9.9 to 7.1 ps. The worst path is inside the
reorder logic (``u_reorder.g_slot[12]`` to ``g_slot[10]``), which the rebuild placed
again, and not on a partition input. The flat hold in shift at the slow corner, inside
pipeline 2 from its ``clk`` acknowledge to a ``ring_clk`` scan input, fell from 2.5 to
1.2 ps. Its data path lies inside the partition, so only the two clocks' arrivals at
pipeline 2's pins, which the rebuilt tree of the top sets, moved it. The drop is 1.26%
on VDD and 1.61% on VSS, as before.

``make targets`` on these results passes every port budget, the worst being 142.0 ps at
the dispatcher and 140.7 ps at a pipeline, and fails on the top region's starting
utilization alone (45.2% against 52%), which the floorplan sets and this change does not
touch.

The bus plan's tables are written from this layout, and the README's picture was redrawn
from it. The pipelines' inputs behind a long
wire of their own (``node_in_address[6]``, 50 ps at the first cell) keep the slew that
their own constraints give them there, and their budgets are at most 140.7 ps.

Whole run
---------

Run 21 judged this layout whole at 9b32a53, in a clean clone beside the shared lock, after
both partitions had been judged again with the current bench (runs 18 and 20). It took
33 minutes with eight jobs and wrote the top's figures to runs/signoff.csv. Every check
passed but levels, which found the dispatcher's run current and passing and the
pipeline's run open on its mutants.

::

  PASS  mutants      3 of 3 items passed, 1863 s
  PASS  drc          3 of 3 items passed, 1881 s
  OPEN  levels       1 of 2 items passed, 0 s
          fail lpm_pipeline: build/signoff/lpm_pipeline/report.json says OPEN
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN lpm_engine (not signed off): 28 passed; open: levels; not applicable:
    frozen, antenna, rebuilt, faults, record

=================================== ============ ============
Sign-off figure                     Run 17       Run 21
=================================== ============ ============
setup slack, func, SS (ps)          +50.2        +102.4
hold slack, func, FF (ps)           +9.9         +7.1
setup slack, func, FF (ps)          +257.8       +283.7
static drop, worst rail             1.61%        1.61%
placed cells                        37,365       35,513
power (mW)                          225.2        225.1
mutants, all and control            26/30, 19/20 26/30, 19/20
=================================== ============ ============
