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
lpm_dispatcher 8     1%
pipeline 0     610   65%
pipeline 1     414   44%
pipeline 2     290   31%
pipeline 3     170   18%
============== ===== ============

.. end of generated band

Repeaters and wire
------------------

The repeaters are the timing repair's own and stand in the channels, the channels' ends
in the margins and the top region. The margins have rows only at the channels' ends,
because a repeater legalized into a margin above a partition took its bus to the die
edge and back. Most bits pass each channel through a pair of repeaters, a small one
that ends the wire before it and a strong one that drives the next. The table gives,
for each bus, the level whose pins or cells take its bits, the repeaters of all its bits
and the most on one bit, the longest bit from pin to pin in microns, and the routed wire
in microns by layer. A bus that ended at a top register on the way (a station) or passed
through another partition (a feedthrough) would show that level among its ends.

.. generated wire

============================== ==== =============== ========= ==== ======= ===== ===== ===== ===== ====== ===== ======
Bus                            Bits Ends at         Repeaters Most Longest M2    M3    M4    M5    M6     M7    Total
============================== ==== =============== ========= ==== ======= ===== ===== ===== ===== ====== ===== ======
key bus 0                      37   pipeline 0      0         0    33      0     0     294   26    79     29    429
credit 0                       1    dispatcher      0         0    10      0     0     10    0     0      0     10
node requests 0                71   pipeline 0      0         0    58      0     0     482   78    235    58    853
read return 0                  61   dispatcher      0         0    68      0     0     277   70    339    53    739
results 0                      36   top             377       16   524     805   1,803 1,910 1,851 8,027  738   15,132
key bus 1                      37   pipeline 1      186       6    199     235   1,070 366   1,073 3,323  339   6,406
credit 1                       1    dispatcher      5         5    166     3     34    14    23    89     2     166
node requests 1                71   pipeline 1      442       9    261     470   2,313 899   2,440 6,325  1,420 13,868
read return 1                  61   dispatcher      244       7    222     171   910   623   1,879 5,698  1,697 10,979
results 1                      36   top             333       16   433     673   1,643 1,559 1,760 5,311  257   11,202
key bus 2                      37   pipeline 2      296       10   348     256   1,267 454   1,057 6,609  849   10,492
credit 2                       1    dispatcher      8         8    266     8     11    13    40    181    13    265
node requests 2                71   pipeline 2      695       14   469     1,612 3,470 2,124 2,634 11,061 1,752 22,654
read return 2                  61   dispatcher      548       14   410     398   1,647 1,042 2,229 10,996 3,016 19,328
results 2                      36   top             208       9    275     447   985   784   1,018 3,085  107   6,426
key bus 3                      37   pipeline 3      416       13   422     243   1,508 542   1,110 9,974  775   14,152
credit 3                       1    dispatcher      11        11   391     5     32    18    32    276    29    391
node requests 3                71   pipeline 3      810       16   533     1,147 3,609 2,093 3,738 17,769 3,027 31,383
read return 3                  61   dispatcher      692       15   526     542   2,909 1,032 2,153 16,662 1,918 25,217
results 3                      36   top             34        5    143     61    288   364   375   196    11    1,295
allocation                     105  top             1,193     17   667     1,035 2,430 1,956 2,309 37,850 3,390 48,969
release                        1    dispatcher, top 13        13   501     5     28    35    39    376    17    501
ring, dispatcher to pipeline 0 18   pipeline 0      56        6    191     395   110   712   133   866    27    2,244
ring, pipeline 0 to 1          18   pipeline 1      51        6    78      213   38    446   20    635    6     1,359
ring, pipeline 1 to 2          18   pipeline 2      59        9    355     402   56    646   30    516    6     1,657
ring, pipeline 2 to 3          18   pipeline 3      53        6    164     327   26    474   22    577    3     1,429
ring, pipeline 3 to the top    18   top             36        3    80      230   174   536   59    270    5     1,273
============================== ==== =============== ========= ==== ======= ===== ===== ===== ===== ====== ===== ======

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
key bus 0                      652.4            37.8
credit 0                       678.0            39.0
node requests 0                639.6            40.1
read return 0                  622.5            32.4
results 0                      82.4             128.4
key bus 1                      402.1            146.4
credit 1                       484.2            136.9
node requests 1                291.0            130.6
read return 1                  397.6            112.7
results 1                      118.9            96.3
key bus 2                      289.9            181.3
credit 2                       341.7            197.2
node requests 2                109.1            127.5
read return 2                  141.4            180.2
results 2                      188.1            60.3
key bus 3                      141.2            247.2
credit 3                       219.8            267.4
node requests 3                55.6             171.6
read return 3                  116.0            225.0
results 3                      228.3            55.9
allocation                     52.3             137.0
release                        132.2            302.5
ring, dispatcher to pipeline 0 3220.8           94.0
ring, pipeline 0 to 1          3109.0           107.2
ring, pipeline 1 to 2          2855.7           106.7
ring, pipeline 2 to 3          3005.8           112.6
ring, pipeline 3 to the top    3128.3           50.0
============================== ================ ===============

.. end of generated slack

.. generated summary

Outside the ring, the least setup slack of a bus is 52.3 ps (allocation), and the least
hold slack of any bus is 32.4 ps (read return 0). The ring hops keep at least 2856 ps of
setup. The whole flat check reads 52.3 ps of setup slack in function mode at the slow
corner and 8.0 ps of hold slack at the fast corner, on sign-off's extraction of every
level (``build/signoff/lpm_pipeline``, ``build/signoff/lpm_dispatcher``,
``build/signoff/h2_timing``).

Every bus ends at its own destination alone, so no bus has a station or a feedthrough.

The tables are written by ``make bus-plan`` from the routed top written at 2026-12-20
22:56 UTC, when the newest commit was bcb9781 (``build/lpm_engine/final.def``, SHA-256
78baab3eeb09), and from the flat timing check of 2026-12-20 23:41 UTC.

.. end of generated summary

Measurements
------------

``make build/lpm_engine/buses.txt`` writes the wire, repeaters and band load from
``build/lpm_engine/final.def``, and ``make bus-slack`` writes
``build/lpm_engine/bus_slack_slow.txt`` and ``bus_slack_fast.txt`` after the flat
timing check. ``make bus-plan`` (``checks/bus_plan.py``) then writes the tables and the
paragraphs after the slack table into this page, and refuses inputs older than the
routed top or than the flat timing they follow.
