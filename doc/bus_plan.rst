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
lpm_dispatcher 0     0%
pipeline 0     616   66%
pipeline 1     435   46%
pipeline 2     323   35%
pipeline 3     176   19%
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

============================== ==== =============== ========= ==== ======= ===== ===== ===== ===== ====== ===== ======
Bus                            Bits Ends at         Repeaters Most Longest M2    M3    M4    M5    M6     M7    Total
============================== ==== =============== ========= ==== ======= ===== ===== ===== ===== ====== ===== ======
key bus 0                      37   pipeline 0      37        1    33      53    9     292   23    18     21    415
credit 0                       1    dispatcher      1         1    11      4     0     3     0     4      0     11
node requests 0                71   pipeline 0      71        1    57      108   23    563   59    24     57    833
read return 0                  61   dispatcher      61        1    68      213   5     169   70    253    52    762
results 0                      36   top             310       15   437     624   490   1,197 1,219 8,797  998   13,325
key bus 1                      37   pipeline 1      224       7    212     197   1,068 374   1,286 3,271  496   6,691
credit 1                       1    dispatcher      5         5    192     4     33    13    31    91     22    192
node requests 1                71   pipeline 1      376       6    218     312   1,699 776   2,041 6,277  1,246 12,352
read return 1                  61   dispatcher      269       8    242     248   1,188 601   1,494 5,733  1,647 10,910
results 1                      36   top             212       12   314     430   397   997   1,341 5,811  485   9,462
key bus 2                      37   pipeline 2      302       11   388     272   1,140 435   1,448 6,643  1,644 11,582
credit 2                       1    dispatcher      7         7    302     10    15    13    6     179    78    302
node requests 2                71   pipeline 2      533       9    375     802   2,458 1,906 2,794 11,293 1,558 20,810
read return 2                  61   dispatcher      473       12   398     529   1,355 791   2,466 11,216 2,958 19,315
results 2                      36   top             149       9    275     294   473   961   1,195 3,016  247   6,187
key bus 3                      37   pipeline 3      401       13   515     472   1,070 649   1,561 9,818  1,802 15,372
credit 3                       1    dispatcher      11        11   378     14    3     24    53    264    21    378
node requests 3                71   pipeline 3      688       13   432     384   2,398 1,154 1,172 19,085 2,065 26,259
read return 3                  61   dispatcher      601       15   520     668   1,508 1,106 2,088 16,654 2,863 24,886
results 3                      36   top             30        4    113     50    219   327   414   206    7     1,222
allocation                     105  top             1,012     16   519     1,119 757   2,161 837   37,196 3,411 45,480
release                        1    dispatcher, top 11        11   467     8     11    30    4     378    35    467
ring, dispatcher to pipeline 0 18   pipeline 0      27        4    149     155   15    351   16    610    8     1,156
ring, pipeline 0 to 1          18   pipeline 1      39        3    76      164   18    504   25    627    4     1,343
ring, pipeline 1 to 2          18   pipeline 2      45        8    169     91    27    526   24    769    10    1,445
ring, pipeline 2 to 3          18   pipeline 3      45        4    163     221   27    536   22    627    8     1,440
ring, pipeline 3 to the top    18   top             38        3    80      202   174   529   60    310    4     1,279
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
key bus 0                      636.9            49.9
credit 0                       655.4            51.5
node requests 0                631.6            51.8
read return 0                  592.4            45.8
results 0                      122.3            145.8
key bus 1                      383.1            156.9
credit 1                       475.1            147.1
node requests 1                392.1            130.6
read return 1                  380.6            114.8
results 1                      205.2            116.1
key bus 2                      233.8            172.4
credit 2                       374.8            190.4
node requests 2                254.3            165.6
read return 2                  236.2            154.0
results 2                      189.0            62.5
key bus 3                      175.2            223.0
credit 3                       256.6            254.9
node requests 3                187.0            207.0
read return 3                  115.0            223.2
results 3                      238.3            54.8
allocation                     138.3            202.9
release                        213.6            267.4
ring, dispatcher to pipeline 0 3125.9           100.1
ring, pipeline 0 to 1          3135.5           92.6
ring, pipeline 1 to 2          2941.8           102.2
ring, pipeline 2 to 3          3066.3           116.6
ring, pipeline 3 to the top    3128.1           54.2
============================== ================ ===============

.. end of generated slack

.. generated summary

Outside the ring, the least setup slack of a bus is 115.0 ps (read return 3), and the
least hold slack of any bus is 45.8 ps (read return 0). The ring hops keep at least 2942
ps of setup. The whole flat check reads 57.4 ps of setup slack in function mode at the
slow corner and 7.1 ps of hold slack at the fast corner, on sign-off's extraction of
every level (``build/signoff/lpm_pipeline``, ``build/signoff/lpm_dispatcher``,
``build/signoff/lpm_engine``).

Every bus ends at its own destination alone, so no bus has a station or a feedthrough.

The tables are written by ``make bus-plan`` from the routed top written at 2026-12-21
01:12 UTC (``build/lpm_engine/final.def``, SHA-256 1e0ed841fca1), and from the flat
timing check of 2026-12-21 03:14 UTC. The newest commit when the top was written was
853f250, and 6f4217f changed the RTL, flow or constraints after that.

.. end of generated summary

Measurements
------------

``make build/lpm_engine/buses.txt`` writes the wire, repeaters and band load from
``build/lpm_engine/final.def``, and ``make bus-slack`` writes
``build/lpm_engine/bus_slack_slow.txt`` and ``bus_slack_fast.txt`` after the flat
timing check. ``make bus-plan`` (``checks/bus_plan.py``) then writes the tables and the
paragraphs after the slack table into this page, and refuses inputs older than the
routed top or than the flat timing they follow.
