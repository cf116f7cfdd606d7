Strengite-LPM bus plan
======================

The top level joins the dispatcher, the four pipelines and the reorder logic with
point-to-point buses. Each bus runs from a register in one partition to a register in
another partition or in the top region, so a bus carries one full cycle less the 150 ps
that each end keeps inside its partition. The buses and their contents are those of the
plan (*Strengite-LPM plan*, section Top-level buses). This page gives them as routed.

Buses
-----

================ ======================================= ============================= =====
Bus              From                                    To                            Wires
================ ======================================= ============================= =====
key bus P        ``u_dispatcher/key_out_P_*``            ``u_pipeline_P/key_in_*``     37
credit P         ``u_pipeline_P/credit_out``             ``u_dispatcher/credit_in_P``  1
node requests P  ``u_dispatcher/node_out_P_*``           ``u_pipeline_P/node_in_*``    71
read return P    ``u_pipeline_P/node_out_*``             ``u_dispatcher/node_in_P_*``  61
results P        ``u_pipeline_P/result_out_*``           ``u_reorder`` result inputs   36
allocation       ``u_dispatcher/alloc_out_*``            ``u_reorder`` allocation      105
release          ``u_reorder`` release register          ``u_dispatcher/release_in``   1
ring hop         ``ring_out_*`` of a station             ``ring_in_*`` of the next     18
================ ======================================= ============================= =====

P is 0 to 3. The ring hops run from the dispatcher to pipeline 0, from each pipeline to
the next, and from pipeline 3 to the top's station, on ``ring_clk``.

No bus has a station, so the uncontended latency stays at 34 cycles, which the
testbench measures. No feedthrough is needed, because every bus crosses the partitions
between its ends over them, in the band or on M7.

Routing
-------

Over a partition the top routes only on M7 and on M6 in the reserved band, the middle
third of the partition's height (die y 65.89 to 125.83 um). The top's floorplan blocks
M2 to M5 over every partition, and M6 outside the band, from one micron inside each
edge, so that no top wire runs between a partition's own wires. The channels, the
margins and the top region are open on M2 to M7. M8 and M9 carry only the supply grid.

A partition's pins lie on its own routing tracks, so its origin must fall on the top's
tracks: a multiple of 0.048 um across (the M5 pitch) and of 0.192 um up (the common
multiple of the M4 and M6 pitches). The partitions stand at x = 6.000, 61.008, 154.992,
249.024 and 343.008 um and y = 5.952 um.

Global routing keeps 15% of the tracks of M2 to M6 in reserve and 10% of M7's, where the
supply straps over the partitions take a third of the tracks. The band holds 936 M6
tracks, so 795 are offered. The routed top has the following top wires crossing the
middle of each partition in the band.

.. generated band

============== ===== ============
Band over      Wires Share of 936
============== ===== ============
lpm_dispatcher 28    3%
pipeline 0     613   65%
pipeline 1     450   48%
pipeline 2     310   33%
pipeline 3     177   19%
============== ===== ============

.. end of generated band

Repeaters and wire
------------------

The repeaters are the timing repair's own and stand in the channels, the channels' ends
in the margins and the top region. The margins have rows only at the channels' ends,
because a repeater legalized into a margin above a partition took its bus to the die
edge and back. Most bits pass each channel through a pair of repeaters, a small one that
ends the wire before it and a strong one that drives the next. Besides these, every core
data input on a partition's channel edge is driven by a BUFx4 of its own, half a channel
out from the pin, because that is the driver that the partitions' constraints assume at
their inputs. The table gives, for each bus, the level whose pins or cells take its
bits, the repeaters of all its bits and the most on one bit, the longest bit from pin to
pin in microns, and the routed wire in microns by layer. A bus that ended at a top
register on the way (a station) or passed through another partition (a feedthrough)
would show that level among its ends.

.. generated wire

============================== ==== =============== ========= ==== ======= === ===== ===== ===== ====== ===== ======
Bus                            Bits Ends at         Repeaters Most Longest M2  M3    M4    M5    M6     M7    Total
============================== ==== =============== ========= ==== ======= === ===== ===== ===== ====== ===== ======
key bus 0                      37   pipeline 0      37        1    10      46  10    304   1     12     0     373
credit 0                       1    dispatcher      1         1    11      2   0     8     0     0      0     11
node requests 0                71   pipeline 0      71        1    63      100 84    576   16    19     75    869
read return 0                  61   dispatcher      61        1    26      186 11    204   21    245    7     674
results 0                      36   top             399       22   758     606 1,840 1,625 2,098 9,349  986   16,505
key bus 1                      37   pipeline 1      210       7    208     196 1,092 396   1,028 3,381  412   6,504
credit 1                       1    dispatcher      6         6    158     2   32    18    17    87     2     158
node requests 1                71   pipeline 1      476       9    340     615 2,106 818   2,076 6,285  1,473 13,374
read return 1                  61   dispatcher      304       7    244     338 1,151 610   1,830 5,634  1,243 10,807
results 1                      36   top             342       15   470     544 1,097 1,558 1,986 6,064  315   11,564
key bus 2                      37   pipeline 2      295       10   367     328 1,577 585   1,336 6,600  1,015 11,442
credit 2                       1    dispatcher      8         8    330     12  22    20    55    178    42    330
node requests 2                71   pipeline 2      760       14   482     819 3,817 2,218 3,131 12,494 2,258 24,738
read return 2                  61   dispatcher      585       12   549     598 1,834 973   2,531 11,633 1,981 19,550
results 2                      36   top             189       8    210     231 1,161 562   796   3,079  28    5,856
key bus 3                      37   pipeline 3      428       14   526     324 1,964 660   1,687 9,975  1,342 15,952
credit 3                       1    dispatcher      12        12   406     9   37    7     42    289    23    407
node requests 3                71   pipeline 3      913       18   559     934 3,407 1,892 3,373 18,560 3,894 32,059
read return 3                  61   dispatcher      748       15   544     770 2,874 1,013 2,470 16,925 2,699 26,752
results 3                      36   top             22        4    79      29  162   299   358   137    82    1,068
allocation                     105  top             1,152     15   590     827 1,852 1,968 2,162 37,936 3,622 48,367
release                        1    dispatcher, top 19        19   603     6   48    21    2     497    30    603
ring, dispatcher to pipeline 0 18   pipeline 0      43        5    179     262 49    439   67    837    6     1,660
ring, pipeline 0 to 1          18   pipeline 1      55        5    162     200 49    605   18    579    6     1,457
ring, pipeline 1 to 2          18   pipeline 2      56        5    161     236 115   692   20    453    6     1,522
ring, pipeline 2 to 3          18   pipeline 3      41        4    162     309 22    516   20    556    5     1,427
ring, pipeline 3 to the top    18   top             49        4    100     292 208   754   44    274    1     1,573
============================== ==== =============== ========= ==== ======= === ===== ===== ===== ====== ===== ======

.. end of generated wire

Slack
-----

Every bus is timed flat, with the partitions as netlists, by the flat timing check
(``make flat-timing``), and the worst path through each bus is read on the same netlists
and parasitics by ``make bus-slack``. Setup is taken in function mode at the slow corner
and hold at the fast corner.

.. generated slack

============================== ================ ===============
Bus                            Setup, slow (ps) Hold, fast (ps)
============================== ================ ===============
key bus 0                      656.0            36.5
credit 0                       645.5            66.7
node requests 0                649.1            36.3
read return 0                  621.0            61.6
results 0                      91.6             103.9
key bus 1                      400.5            130.8
credit 1                       422.1            175.0
node requests 1                333.6            137.9
read return 1                  374.0            133.2
results 1                      151.1            108.2
key bus 2                      282.2            171.8
credit 2                       311.7            230.4
node requests 2                123.4            163.5
read return 2                  156.1            212.5
results 2                      145.8            74.6
key bus 3                      129.1            232.7
credit 3                       189.9            286.3
node requests 3                97.2             175.2
read return 3                  120.8            237.2
results 3                      189.9            46.1
allocation                     150.2            179.6
release                        95.5             332.0
ring, dispatcher to pipeline 0 3185.6           87.2
ring, pipeline 0 to 1          3119.1           118.2
ring, pipeline 1 to 2          3130.0           106.2
ring, pipeline 2 to 3          3136.5           110.1
ring, pipeline 3 to the top    3140.5           48.4
============================== ================ ===============

.. end of generated slack

.. generated summary

Outside the ring, the least setup slack of a bus is 91.6 ps (results 0), and the least
hold slack of any bus is 36.3 ps (node requests 0). The ring hops keep at least 3119 ps
of setup. The whole flat check reads 46.6 ps of setup slack in function mode at the slow
corner and 8.8 ps of hold slack at the fast corner, on sign-off's extraction of every
level (``build/signoff/lpm_pipeline``, ``build/signoff/lpm_dispatcher``,
``build/signoff/lpm_engine``).

Every bus ends at its own destination alone, so no bus has a station or a feedthrough.

The tables are written by ``make bus-plan`` from the routed top written at 2026-12-21
06:05 UTC (``build/lpm_engine/final.def``, SHA-256 c6d46fb353b3), and from the flat
timing check of 2026-12-21 07:04 UTC. The newest commit when the top was written was
474eb9a, and no commit has changed the RTL, flow or constraints since.

.. end of generated summary

Measurements
------------

``make build/lpm_engine/buses.txt`` writes the wire, repeaters and band load from
``build/lpm_engine/final.def``, and ``make bus-slack`` writes
``build/lpm_engine/bus_slack_slow.txt`` and ``bus_slack_fast.txt`` after the flat
timing check. ``make bus-plan`` (``checks/bus_plan.py``) then writes the tables and the
paragraphs after the slack table into this page, and refuses inputs older than the
routed top or than the flat timing they follow.
