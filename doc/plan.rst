Strengite-LPM plan
==================

Strengite-LPM finds the longest matching prefix of IPv4 destinations for one packet pipe
of a router. It accepts two keys a cycle on a 1.06 GHz core clock, walks each key through
a multibit trie in one of four identical pipelines, and returns the results in arrival
order. It is built in ASAP7 as one hard block, ``lpm_engine``, which holds two hardened
partitions, ``lpm_dispatcher`` and ``lpm_pipeline`` (placed four times), and the top's own
reorder logic, and which signs off flat. The router ASIC carries eight engines, one per
packet pipe. Ports, registers and behaviour are specified in *Strengite-LPM interface* and
are not repeated here.

The table is split in the manner of *IP Address Lookup with Programmable Finite-State
Machines*, section IV.A, where a large lookup machine is broken into smaller machines of
equal depth that work as a pipeline. Here the first byte of the destination selects one
of 256 subtries, and each subtrie is walked in one pipeline, one SRAM stage per stride,
so every lookup takes the same number of cycles. Strides and prefix expansion follow
section II.B of the same paper.

Each measured figure names its source. Runs 1 to 21 of the run table were made on the
earlier 489 um die. Synthesis and the floorplan at commit 3f2bd3e set the sizes of the
present 483 um die, and run 25 built it from a clean checkout of commit 474eb9a and
signed off and checked every level.

Levels and memories
-------------------

=============== ===================== ========================================= ========== ====== =======
Level           Instances             Memories                                  Cells      Flops  Cell
                                                                                                  limit
=============== ===================== ========================================= ========== ====== =======
lpm_engine      top, with             1 fakeregfile_64x64 (reorder handles)     17,750 of  4,660  26,000
                ``u_reorder``                                                   its own
lpm_dispatcher  ``u_dispatcher``      2 fakeram7_256x34 (selector copies A, B), 15,206     5,112  36,000
                                      1 fakeram7_256x32 (hit counts)
lpm_pipeline    ``u_pipeline_0`` to   8 fakeram_256x64 (one per stage)          11,654     3,709  42,000
                ``u_pipeline_3``                                                each       each   each
=============== ===================== ========================================= ========== ====== =======

Cells and flops are those of synthesis in run 25, 79,572 cells for the engine with four
pipelines. The cell limits of the specification's locked limits are twice the first
estimates of 13,000, 18,000 and 21,000 cells (about 115,000 in all), which every level
stays well below.

Size at eight stages
~~~~~~~~~~~~~~~~~~~~

``STAGES`` may be 5 to 8. Stage 0 always takes 4 bits, so a 4-bit root index serves
every value. A pipeline holds one 256x64 SRAM per stage, so the engine holds
``4 * STAGES + 4`` SRAMs. The first synthesis counted 9,186 cells in the pipeline at six
stages, well below its estimate, and each stage adds about 1,250 cells, so ``STAGES`` is 8
in this release.

The first plan was drawn at six stages, and its figures of 28 SRAMs, an uncontended
latency of 28 cycles and a die of 432 x 168 um no longer hold. At eight stages they are:

======================= ============ ============= ================================================
Figure                  Six stages   Eight stages  Source
======================= ============ ============= ================================================
SRAMs                   28           36            the RTL's stage generate loop, and the routed
                                                   netlists of run 25 (8 per pipeline, 3 in the
                                                   dispatcher, 1 in the top)
SRAM area               18,189 um²   23,807 um²    the SRAMs' abstracts
uncontended latency     28 cycles    34 cycles     ``10 + 3 * STAGES``, measured by the bench and
                                                   by ``make checks`` in run 25 (limit 36)
partition height        156 um       179.82 um     floorplan at 3f2bd3e, routed in run 25
die                     432 x 168 um 483 x 191.82  floorplan at 3f2bd3e, routed in run 25
                                     um            (92,649 um², goal at most 92,700 um²)
======================= ============ ============= ================================================

Data flow
---------

A key pair passes these steps:

1. The dispatcher registers the pair at its west ports, behind a skid buffer of two pairs
   because ``key_ready`` is registered. Lane 0 then reads selector copy A and lane 1
   copy B at ``dest[31:24]``.
2. From the registered selector entries and the launch queue counts, one cycle chooses a
   pipeline for each key, writes each key into that pipeline's launch queue and allocates
   one reorder entry for the pair. The head of each launch queue is the key bus launch
   register. A key launches only when the dispatcher holds a credit for its pipeline.
3. The pipeline writes the key into its input queue, which holds keys and node
   operations in order and returns a credit for each entry that leaves. Stage 0 takes
   one entry every cycle and the dispatcher launches at most one a cycle, so the queue
   never holds more than one entry and is built as one register. The eight credits
   still bound it and cover the round trip.
4. Each stage reads one 64-bit word and takes three cycles: the SRAM read, the raw word
   register and the corrected entry register. The best-match update and the next address
   follow in the third cycle and drive the next stage's SRAM address directly.
5. The pipeline sends the result with its reorder tag to ``u_reorder``, which writes it
   over the selector default stored at allocation. Up to four results are written a
   cycle. The head entry retires when its valid lanes are done and ``res_ready`` allows,
   and each retirement returns a reorder credit to the dispatcher on the release wire.

A key whose subtrie has no trie still walks its owner pipeline, so every key has the same
path and latency. Node writes and reads take an input queue entry and a credit like a
key. As *IP Address Lookup with Programmable Finite-State Machines*, section VII.B,
notes, a route change usually touches a small part of the trie, so the host writes
single nodes while lookups continue.

Latency
~~~~~~~

Edges are counted from the edge that accepts the key (edge 1). At eight stages:

=========== =================================================== ============
Edge        Event                                               Level
=========== =================================================== ============
1           ingress register                                    dispatcher
2           selector SRAM read                                  dispatcher
3           selector data register                              dispatcher
4           dispatch into the launch register, reorder          dispatcher
            allocation
5           key bus input register                              pipeline
6           input queue write                                   pipeline
7 + 3s      stage s SRAM read (s = 0 to 7)                      pipeline
8 + 3s      stage s raw word register                           pipeline
9 + 3s      stage s corrected entry register                    pipeline
31          result register                                     pipeline
32          result input register                               top
33          reorder result write                                top
34          egress register, result offered                     top
=========== =================================================== ============

Six edges precede stage 0, each stage adds three, and four follow the last stage, so the
uncontended latency is ``10 + 3 * STAGES`` cycles. The specification's limit is
``12 + 3 * STAGES``. The two spare cycles allow one bus station on the key bus and one on
the result bus, should the top's wires need them. The routed top needs none.

Throughput
----------

A pipeline launches one key or node operation per cycle, so the engine takes two keys a
cycle while each pipeline receives at most one key a cycle on average. At 1.06 GHz that
is 2.12 G lookups/s. A minimum frame takes 84 bytes on the wire (64 bytes of frame, 8 of
preamble and 12 of gap), which is 672 bits, so a 1.4 Tb/s pipe carries 2.08 G frames/s.
The margin is 1.8%.

When every key belongs to one subtrie without a replica, all keys go to one pipeline and
the engine takes one key a cycle (1.06 G lookups/s). A replica restores two a cycle,
because a replicated key goes to whichever of owner and replica has fewer keys waiting.
A waiting node operation takes one launch after at most four key launches, so a pipeline
under a full key load takes four keys in five cycles while node operations wait.

Queues and credits
------------------

Credit loop
~~~~~~~~~~~

The dispatcher starts each pipeline's credit count at 8. A key launched at edge 4 reaches
the pipeline at 5, enters the input queue at 6 and leaves it at 7, where ``credit_out`` is
registered. The dispatcher registers ``credit_in`` at 8, counts it at 9 and can launch on
it at 10. A credit therefore returns six cycles after the launch that spent it, and eight
credits keep one launch a cycle going with two to spare. A station on the key bus and one
on the credit wire would use those two. A third station in the loop would cost one cycle
in nine.

Launch queue
~~~~~~~~~~~~

In the burst case, eight pairs go to one pipeline and the next eight to another. The first
pipeline receives 16 keys in eight cycles and launches one a cycle, so eight keys wait
when the last pair arrives, and that pair needs two more places. Ten places are needed,
and while the first pipeline drains its eight, the second fills. With 16 places no pair
waits. With four places the queue fills within three pairs, and the engine then takes one
key a cycle until the burst ends. The burst gives one pipeline 16 keys in eight cycles and
none in the next eight, so it lies within the 16-cycle window over which the specification
guarantees two keys a cycle, and that guarantee alone needs the ten places.

Under random half load each key goes to a pipeline at random, and each pipeline takes half
a key a cycle on average. The chance that a queue holds k keys then falls by a factor of
nine for each further key. Four places stall a pair about once in 400 cycles, and 16
places less than once in 10\ :sup:`12`.

Reorder depth
~~~~~~~~~~~~~

An entry is allocated at edge 4 and retires at edge ``10 + 3 * STAGES``, when its pair
moves into the egress register. The release is registered then, taken by the dispatcher
one edge later, counted at the next and spent at the one after, so an entry returns
``3 * STAGES + 9`` cycles after allocation (33 at eight stages). Stations on the key,
result and release paths would add three, which gives 36 cycles. At one allocation a
cycle that many entries are in flight. Retirement is in order, so a key that waits behind
15 others in a full launch queue, with up to four node operations between them, holds
every later entry for about 20 more cycles. The worst case needs 56 entries, and the 64
entries leave eight to spare with stations counted.

Top-level buses
---------------

Every partition port is registered inside its partition, so each top-level bus runs
from a register to a register. The key bus and node requests run from the dispatcher to
each pipeline and the credit and read return come back. Results run from each pipeline
to the top, the allocation bus from the dispatcher to the top, and the release wire back.

============ ===== ===========================================================
Bus          Wires Content
============ ===== ===========================================================
key bus      37    valid, dest[23:0], root[3:0], root_valid, tag[6:0]
credit       1     one input queue entry freed
node request 71    valid, write, tag, stage[2:0], address[7:0], data[56:0]
read return  61    valid, tag, data[56:0], corrected, uncorrectable
result       36    valid, tag[6:0], hit, fault, next_hop[19:0], length[5:0]
allocation   105   valid, lanes[1:0], handles, default_hit[1:0], default hops
                   and lengths
release      1     one reorder entry retired
============ ===== ===========================================================

Each pipeline has 206 top wires, 824 for four. The dispatcher's east edge carries 680 of
them and the 106 of the allocation bus and release wire. With clocks, resets, scan and
the ring (18 wires a hop), a pipeline has 261 signal pins and the dispatcher 956, as
their abstracts in run 25 show. The ring runs between neighbouring stations and crosses
no partition.

M6 band
~~~~~~~

The top reserves M6 in the middle third of every partition's height for its east-west
buses, from 59.94 to 119.88 um in the partition (die y 65.89 to 125.83 um). The height of
666 rows divides into thirds of 222 rows, so the band's edges lie on row boundaries. M6
is horizontal with a pitch of 0.064 um, so the band holds 936 tracks.

============= ======================================================== ===== =========
Band over     Wires                                                    Total Share
============= ======================================================== ===== =========
pipeline 0    pipelines 1 to 3 (3 x 170), allocation and release (106) 616   66%
pipeline 1    pipelines 2 and 3 (340), allocation (106), result (36)   482   51%
pipeline 2    pipeline 3 (170), allocation (106), results (72)         348   37%
pipeline 3    allocation (106), results of pipelines 0 to 2 (108)      214   23%
============= ======================================================== ===== =========

With a fifth of the tracks held back, the global route overflowed at the band's edges
over pipeline 0, so the top's flow keeps 15% of the M2 to M6 tracks in reserve and 10% of
M7's. That offers 795 of the band's tracks against 616. The band's wires are straight and
meet no pin or via over a partition, which allows the smaller reserve. The routed loads
are given in *Strengite-LPM bus plan*, section Routing. Each partition's abstract must
show the band open on M6, so it is written from the real shapes and not with whole layers
blocked.

Floorplan
---------

The partitions are 666 rows (179.82 um) tall and sit in one row between 6 um margins,
with 10 um channels between them. The dispatcher is at the west and the top region at the
east. Bus stations, repeaters and the top's clock buffers are placed in the channels, the
margins and the top region only. No feedthrough is planned, because the four pipelines
share one netlist and a feedthrough added to one would exist in all four.

=============== ========= ========= ===========================================================
Region          x (um)    Width     Contents
=============== ========= ========= ===========================================================
lpm_dispatcher  6.000     45 um     one SRAM column at its west edge, logic to the east
pipelines 0 to  61.008,   84 um     two SRAM columns of four, flush with the west and east
3               154.992,  each      edges
                249.024,
                343.008
top region      437.0     40 um     reorder logic and its register file, egress registers,
                                    reset synchronizers, top station
=============== ========= ========= ===========================================================

Each partition's origin is moved to the nearest multiple of 0.048 um across (the M5 pitch)
and of 0.192 um up (the common multiple of the M4 and M6 pitches), so that its pins lie on
the top's tracks. The partitions therefore stand at y = 5.952 um, and the channels measure
9.98 to 10.03 um (``make checks`` in run 25).

Height
~~~~~~

A 256x64 SRAM is 42 um tall, and stacked SRAMs stand 0.48 um apart, so a pipeline column
of four is 169.44 um. Below it the walk from stage 3 to stage 4 needs a strip of
full-width logic rows. 666 rows of 0.27 um give 179.82 um and a strip of 10.37 um, and the
die is the partition height and the two margins, 191.82 um.

Widths
~~~~~~

Each width holds the level's cells and SRAMs at 52% of the partition area when placement
starts, after scan flops have replaced plain ones and taps are placed. The width at 52% is
that area over 0.52 times the height of 179.82 um.

=============== =========== ============ =========== ========= ====== ============
Region          Synthesized Cells at the SRAMs (um²) Width at  Width  Starting
                cells (um²) floorplan                52%              utilization
                            (um²)
=============== =========== ============ =========== ========= ====== ============
lpm_pipeline    1,838.8     2,158.9      5,617.9     83.2 um   84 um  51.5%
lpm_dispatcher  2,553.5     2,974.8      1,101.2     43.6 um   45 um  50.4%
top region      3,145.8     3,497.8      234.1       39.9 um   40 um  51.9%
=============== =========== ============ =========== ========= ====== ============

Synthesized areas are those of synthesis at 3f2bd3e, and the floorplan areas and starting
utilizations those of ``make targets`` at 3f2bd3e, whose target is 52% within 2 points.
Run 25 started at the same three utilizations. The two partition widths were set from the
first placement at eight stages, which held 2,242 and 3,075 um² of cells with port
buffers and repair, and they stay within the target. The top region started at 45.2% when
it was 46 um wide, and it was narrowed to 40 um at 3f2bd3e.

After routing in run 25 the pipeline holds 2,404.8 um² of cells and the dispatcher
3,343.6 um², so that with their SRAMs sign-off finds them 53.5% and 55.6% full. The top's
own cells, in the top region, the channels and the margins, take 5,659.6 um².

The SRAMs measure 16.72 x 42 um (256x64), 8.93 x 42 um (256x34), 8.36 x 42 um (256x32)
and 8.36 x 28 um (64x64). The die width is the two margins, five channels and the six
regions, 12 + 50 + 45 + 4 x 84 + 40 = 483 um, and the die is 483 x 191.82 um (2.52:1).

Margins and channels
~~~~~~~~~~~~~~~~~~~~

The 6 um margins carry the block's own pins and the clock leaves to the partitions' clock
pins, which lie on their south and north edges. The margins keep rows only at the
channels' ends, beside the dispatcher and over the top region, because repair's buffers on
a bus that crossed a partition had been legalized into margin rows at the die edge.

The 10 um channels (the specification allows 12 um) hold the top's repeaters and the
BUFx4 that drives each partition core input, which stands half a channel (5 um) out from
its pin. A channel offers 156 M7 tracks to the jogs between the band and the pins above
and below it, and M7 over the partitions is open to the top outside its supply straps.

SRAM placement
~~~~~~~~~~~~~~

Every SRAM column starts at the partition's north edge. Stacked SRAMs stand 0.48 um (ten
M4 tracks) apart, because a wire into the lowest pin of one breaks the spacing to the one
below when they abut, and each SRAM lies on the M4 track pitch, where the router can reach
its pins. A pipeline column leaves a 10.37 um strip of full-width logic rows at the south,
and the dispatcher's column (126.96 um) leaves 52.85 um. The kit's SRAMs have all their
pins on one edge on M4, which faces the partition's logic.

=============== ============= ============================= ===============
Partition       Column        Order from the north          Orientation
=============== ============= ============================= ===============
lpm_dispatcher  west edge     selector A, selector B, hit   MY, pins east
                              counts
lpm_pipeline    west edge     stages 0, 1, 2, 3             MY, pins east
lpm_pipeline    east edge     stages 7, 6, 5, 4             R0, pins west
top region      east edge     register file, centred in     R0, pins west
                              height
=============== ============= ============================= ===============

The walk runs down the west column, across the south strip and up the east column, so
stage 7 and the result pins end near the north of the east edge. The SRAMs obstruct M1 to
M4 only, and M5 and M6 pass over them.

Pins
~~~~

The top's ports lie on the die edge beside the logic they serve. Keys enter on the west
edge, two thirds on M6 above the band and one third on M4 below it, and results leave on
the east edge on M6. ``ring_in`` lies on the north edge above the dispatcher and
``ring_out`` above the top region. ``clk`` and ``ring_clk`` sit at the middle of the south
and north edges, with ``scan_en`` and ``test_mode`` beside ``clk``. ``rst_n`` and
``ring_rst_n`` enter over the top region, where their synchronizers and the test bypass
sit. Every north and south port is on M5, and each scan port sits below the level that
holds its chain.

============================ ======= ================================================ ======
Partition pins               Edge    Placement                                        Layers
============================ ======= ================================================ ======
dispatcher keys (115)        west    two thirds over the SRAM column above the band,  M4, M6
                                     one third in the 52.85 um below the column
dispatcher, pipeline 0 (170) east    outside the band, facing pipeline 0's pins       M4
dispatcher, pipelines 1 to 3 east    inside the band's rows                           M4
and allocation (616)
pipeline key, credit, node   west    over the SRAM column, above the band             M6
requests (109)
pipeline read return (61)    west    over the SRAM column, below the band             M6
pipeline results (36)        east    over the SRAM column, above the band             M6
ring, ring-domain resets,    north   over the logic                                   M5
``pipe_id``
clk, core-domain resets,     south   clk at the middle of the edge                    M5
scan
============================ ======= ================================================ ======

M4 pins on an edge lie only where no SRAM covers it. The pipeline's read return is on M6,
because in the strip below its west column the grid's via stacks at the edge leave fewer
free M4 tracks than its 61 pins. The dispatcher's 616 band pins rise straight into the
band in the channel beside pipeline 0. The band holds 1,248 M4 tracks, so these pins need
a minimum spacing of one track. The other top wires leave the band on M7 jogs.

Partitions route M2 to M6 and keep M6 empty in the band. The top routes M2 to M7, with
its buses on M6 in the band and its jogs on M7, and M8 and M9 carry its supply grid.

Clocking
--------

``clk`` (0.943 ns) enters at the middle of the south edge, in the channel between
pipelines 1 and 2, and ``ring_clk`` (4.0 ns) at the middle of the north edge. Each clock
has a trunk of its own from a root beside its port. A buffer in each of the next channels
out feeds a leaf for each pipeline beside it, and the west one also the dispatcher's leaf,
one channel further. The branches run from about 45 um (pipelines 1 and 2) to about
210 um (the dispatcher and the top region). The top region has a tree of its own. Delay
cells on the top region's root or on a partition's leaf bring every group of registers,
on either clock, to the latest group, so the trees meet at every level as the partitions'
own trees meet inside them.

The mean ``clk`` arrival at the top's registers is 369.5 ps at the slow corner. The
partitions' means lie 6.0 to 9.1 ps (pipelines) and 21.7 ps (dispatcher) below it, and
the ``ring_clk`` means of every level lie within 13.6 ps of each other (flat timing,
run 25). The limit on the ``clk`` spread is 5% of the period, 47 ps.

The two clocks are asynchronous. They meet only at these crossings:

* Each ring station reaches the core-domain registers of its partition by a four-phase
  request and acknowledge through ``lpm_sync``, with the data held until it is taken.
* Each reset is synchronized into both domains by ``lpm_reset_sync`` in the top region.

The core answers a request within four core cycles (3.8 ns), before the next ring edge.
The answer then passes the ring's synchronizer and drops the request within three ring
edges, one of them for a sample that just misses. The release takes four ring cycles in
the same way, so a handshake ends within 8 ring cycles.

Every path between ``clk`` and ``ring_clk`` is bounded by ``set_max_delay`` of 0.943 ns,
ignoring clock latency, without a hold check. The receiving side samples held data at
least two of its own cycles after the request, which is longer than one core period in
both directions. No clock groups are declared.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells, used only through ``lpm_clock_gate``. They
serve register groups that load under one enable, such as queue and reorder entries and
command registers, and every macro clock pin. ``scan_en`` drives each gate's test enable,
so every register shifts and every macro is clocked in test.

A macro's clock pin draws 1.345 pJ on each edge whether or not the macro is enabled, so
each SRAM wrapper gates its macro's clock with the macro's own enable (``ce_in``), and the
register file's wrapper gates ``wclk`` with its write and ``rclk`` with its read. The
enables are a few gates from registers, so the gates take the exact terms. A macro's clock
pin takes 25 fF, which an ``ICGx1`` drives with 380 ps of slew at SS, so the layout
replaces each macro gate by an ``ICGx8DC_ASAP7_75t_L`` (45 ps) and places it at the
macro's clock pin. The clock tree is built with the gate's clock pin set aside, and the
gate then joins the tree beside the nearest leaf buffer that clocks registers, so the
macro is clocked one gate delay after the tree's last level, as the registers beside it
are one leaf buffer after it (``make macro-skew``).

===== ========== ========== ========== ===========
Mode  clk        ring_clk   scan_en    test_mode
===== ========== ========== ========== ===========
func  0.943 ns   4.0 ns     0          0
shift 10 ns      10 ns      1          1
===== ========== ========== ========== ===========

In shift both clocks come from the tester in phase, so a chain may run through registers
of both clocks. Each level's ``ring_clk`` registers sit together inside one ``clk`` chain,
with a lockup latch (DLLx1) on the launching clock at each change of clock. Each level
therefore has two crossings and the block 12, and each latch holds its bit for half a
shift cycle, so no crossing depends on how closely the two trees arrive. The ring clock
is still delayed at its root in each partition until its mean arrival meets the core
tree's. The capture paths between the clocks, which shift times as synchronous, keep at
least +30.4 ps of hold from ``clk`` to ``ring_clk`` and +15.8 ps from ``ring_clk`` to
``clk`` in flat timing of run 25.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously at the top ports. The top region
synchronizes each into both domains:

====================== ============ =========== =============================================
Reset                  Source       Clock       Resets
====================== ============ =========== =============================================
rst_sync_n             rst_n        clk         core-domain logic
ring_rst_sync_n        ring_rst_n   ring_clk    ring-domain logic
rst_ring_sync_n        rst_n, once  ring_clk    ring side of each handshake, with
                       every core               ring_rst_sync_n
                       side has it
ring_rst_core_sync_n   ring_rst_n   clk         core side of each handshake, with rst_sync_n
====================== ============ =========== =============================================

Every partition registers each of the four once on its own clock before use, and the top's
own logic does the same with those it uses. These registers are ordinary scan registers,
and every level leaves reset in the same cycle of each domain. The handshake registers at
both ends of a crossing are reset by either reset, so a reset of one domain cancels an
access in flight and leaves no half-finished request. The outcome of each reset alone is
specified in *Strengite-LPM interface*, section Reset. The paths from ``rst_n`` and
``ring_rst_n`` to the synchronizers are bounded by ``set_max_delay`` of 0.943 ns, without
a hold check.

Timing budgets
--------------

Setup and hold are signed off at SS, 0.63 V, 100 C and at FF.

=================================== =============================================
Item                                Value
=================================== =============================================
setup uncertainty                   3% of the period, 28 ps on clk and 120 ps on
                                    ring_clk
hold uncertainty                    8 ps
derate, cells and nets              5%, early and late
derate, SRAMs                       10%, because their views are typical only
SRAM clock to output                218 ps, 240 ps derated
SRAM setup and hold                 50 ps, 55 ps derated
key inputs, ``res_ready``           400 ps input delay
results, ``key_ready``              470 ps output delay
ring ports                          1.6 ns input and output delay
every port in shift                 4.0 ns outside the block
port driver and load                BUFx4_ASAP7_75t_R, 5 fF
=================================== =============================================

A path between partitions has 915 ps (the period less the setup uncertainty), split as
follows:

===================================================== ===========
Segment                                               Budget
===================================================== ===========
register to output pin, in the launching partition    150 ps
top wires, pin to pin                                 615 ps
input pin to register, in the receiving partition     150 ps
===================================================== ===========

A partition's constraints therefore set 765 ps of input and output delay on every ``clk``
port, counted from the mean clock arrival at its registers, and that budget holds in every
placed instance. Ring ports keep the same share of their period inside, 150 ps scaled by
4.0/0.943 to 636 ps on ``ring_clk``, and in shift a partition port keeps 1 ns inside. In
flat timing of the top the worst partition segment on ``clk`` is 144.7 ps at the
dispatcher (``key_handle_1[23]``) and 148.5 ps at a pipeline (pipeline 2,
``node_in_data[29]``), and the worst on ``ring_clk`` is 412.2 ps (run 25).

The longest top wire is a bit of the results bus of pipeline 0, 758 um as routed in
run 25. Unrepeated on M6 it would have about 9.0 kΩ and 134 fF by the platform's figures,
a distributed delay near 600 ps, which would leave almost nothing of 615 ps. Repair's
repeaters (up to 22 on one bit) carry it instead. The least bus slack in flat timing is
91.6 ps of setup (results 0) and 36.3 ps of hold (node requests 0), as given in
*Strengite-LPM bus plan* from run 25.

At the top ports, a key has 515 ps to the dispatcher's input register, of which the
dispatcher takes 150. The egress registers have 445 ps to the result ports, and the ring
ports 2.28 ns inside the block.

Sign-off's timing of each level in function, on its own extraction, is (run 25):

=============== ================== ==================
Level           Setup at SS (ps)   Hold at FF (ps)
=============== ================== ==================
lpm_pipeline    +1.6               +0.6
lpm_dispatcher  +3.1               +0.2
lpm_engine      +84.9              +10.2
=============== ================== ==================

Every level ends with no router markers, and DRC and LVS are clean.

Power and IR drop
-----------------

At full rate a 256x64 SRAM takes 2.5 mW, a 256x34 or 256x32 1.5 mW and the 64x64
2 mW. That is 20 mW of SRAM in a pipeline, 4.5 mW in the dispatcher and 2 mW in the top,
86.5 mW in all. Sign-off adds these figures to each SRAM's own Liberty power, and logic
power comes from the testbench's sustained workload. Release 1.1 took 50.4 mW a pipeline,
43.9 mW of it in its SRAMs, 20.1 mW in the dispatcher and 236.3 mW in the engine (run 27).

Power budget
~~~~~~~~~~~~

The engine may take at most 200 mW on its workload. Sign-off counts each partition
instance at its own run's power, and a pipeline's run takes the activity of the
pipeline's own bench, which offers fewer keys a cycle than the engine's two lookups a
cycle spread over four pipelines (0.5 a cycle each). The limit therefore holds on two
figures: sign-off's power of the engine, and the same power with each pipeline at the
activity that the engine's workload gives its instance (``make engine-power``).

In release 1.1 the Liberty of every SRAM and of the register file charges 1.345 pJ on
each edge of a macro clock pin, enabled or not, 2.85 mW a pin at 1.06 GHz. The 37 macro
clock pins took 105 mW of the engine's 236.3 mW. With each macro's clock gated by its
own enable, a stage SRAM's pin costs 2.85 mW times the share of cycles in which the
stage is accessed, at most 0.5 at the engine's full rate. The budget of each level is
then:

================ ========== ======================================================
Level            Budget     Basis
================ ========== ======================================================
lpm_pipeline     42 mW      20 mW of SRAM figures, 1 mW of SRAM leakage, 11.4 mW
                            of stage SRAM clock pins at half the cycles, and 9.6 mW
                            of logic, about 1.4 times its own bench's logic
lpm_dispatcher   18 mW      4.5 mW of SRAM figures, the selector's two clock pins
                            at every issue (5.7 mW at full rate) and 7.8 mW of logic
top's own logic  14 mW      2 mW for the register file and its two gated pins, and
                            the top's logic, clock tree and bus repeaters
lpm_engine       200 mW     4 x 42 + 18 + 14, with no margin left over
================ ========== ======================================================

Each budget is a goal of its level's sign-off configuration, and ``make engine-power``
fails if a pipeline instance exceeds its budget at the engine's activity or the engine
exceeds 200 mW there.

The static drop is at most 3% of the supply on each rail, shared as 1% inside a partition
and 2% at the top, because the drops of the two levels add. A partition's grid has M1 and
M2 rails, M5 straps that also cross the SRAMs' M4 supply pins, and M6 straps outside the
band, which are its supply pins. The top's M7, M8 and M9 grid lands on those M6 straps,
and the chip's grid lands on the top's M9 straps.

================================ ========== ================= ================================
Level                            Limit      Measured          Source
================================ ========== ================= ================================
lpm_pipeline                     1%         0.87%             run 25
lpm_dispatcher                   1%         0.77%             run 25
lpm_engine, own grid             2%         1.71% (VSS),      run 25
                                            1.34% (VDD)
worst partition with the top     3%         2.58%             ``make checks`` in run 25
================================ ========== ================= ================================

The top's worst point lies at pipeline 1's supply pins just below the band.

SRAMs in the band
~~~~~~~~~~~~~~~~~

The band's rows have no M6 strap, so the SRAMs there are fed through M5 from above and
below the band. Every column covers the whole band, so 59.94 um of SRAM draws its current
there, 5.0 mA for a 256x64 column and 3.0 mA for the dispatcher's column at 0.7 V. With
the current spread evenly and fed from both ends, the drop is an eighth of that current
times the resistance of the band's M5. At 0.46 Ω per square (the platform's M5 figure)
the drop as a share of 0.7 V is:

=============== ==================================== ============ =========
Column          M5 of each rail over the column      Resistance   Drop
=============== ==================================== ============ =========
256x64          1.9 um, the floorplan check's least  14.6 Ω       1.3%
256x64          3.48 um (VSS) and 4.18 um (VDD),     8.0 Ω,       0.72%,
                straps of 0.696 um every 2.88 um     6.6 Ω        0.60%
dispatcher      2.09 um, straps of 0.696 um every    13.3 Ω       0.72%
                2.4 um
=============== ==================================== ============ =========

The straps over each column are joined into one along its length, so they feed the
band's rows from both ends. The floorplan check's least width of 1.9 um per rail was set
for the 52 um band of the first plan. On the 59.94 um band the same estimate asks for
2.5 um to stay within 1%, and the straps as built exceed it. Sign-off finds each
partition's worst point in the logic and not over a column, so the estimate is
pessimistic.

The logic's M5 straps are pairs of 0.504 um straps every 5.4 um, with a via stack at
every rail, and they carry the band's rows as the SRAM straps carry the columns. In runs
18 and 20 the dispatcher's logic drew two and a half times the current per area of a
pipeline's, most of it in the band's east half, where its bus buffers stand. There the
pairs stand every 2.7 um, and the last is 1.6 um from the east edge. In run 25 the
pipeline's logic takes 6.5 mW on the workload of its own bench, against 3.7 mW in run 18,
so the dispatcher now draws about 1.4 times a pipeline's current per area:

============== ================================ =============== ==============
Partition      Logic's M5 pairs                 Static drop     Logic power
============== ================================ =============== ==============
lpm_pipeline   every 5.4 um                     0.87%           6.5 mW
lpm_dispatcher every 2.7 um over the east half  0.77%           6.6 mW
============== ================================ =============== ==============

Spare cells
-----------

Every level carries clusters of spare cells, so that a later fix can be made in metal
alone. A cluster holds the cells below, all RVT, and is placed by ``flow/lib/spares.tcl``
after the first global placement, on whole sites in free row space in three neighbouring
rows, and fixed. The timing-driven placement that follows then moves the logic around it.

=============== ====== ==================================================================
Cell            Count  Reason
=============== ====== ==================================================================
INVx2           2      polarity and small repairs, the commonest patch cell
NAND2x1         1      the basic decode and gating terms
NOR2x1          1      the same with the other polarity
AOI21x1         1      a two-level term, such as clearing a register's next state
OAI21x1         1      the same with the other polarity
AOI22x1         1      a 2:1 select or two product terms
OAI22x1         1      the same with the other polarity
XOR2x1          1      a compare or a parity bit
BUFx8           1      a strong driver for a long or heavily loaded net
HB1xp67         1      hold delay, one step
HB3xp67         1      hold delay, a longer step
DFFHQNx1        2      a new state bit, or a register retimed by a fix
TIELOx1         2      ties for every input of the cluster
=============== ====== ==================================================================

The x1 strengths are the smallest of each function that the don't-use pattern allows
(xp sizes are kept out of synthesis) and drive a few loads over a cluster's reach. RVT
keeps leakage low while the cells are idle. The hold cells match the don't-use pattern and
are the one exception to it, because a metal-only fix has no other source of delay. The
two flip-flops have D and clock tied low, are off the clock tree and out of every scan
chain, and are not dont_touch, since a dont_touch register stops the tree builder. A fix
that uses one adds a register outside the chains and a clock sink. A tie cell drives at most
16 inputs, so a cluster of 29 inputs takes two. A cluster is 7.3 um of cells, 2.0 um².

Clusters lie on a grid over each level's logic. A cell's distance to a cluster is taken
between centres, and the grid is the fewest columns and rows whose half-diagonal is at
most 24 um, a micron short of the 25 um goal because a cluster spans three rows and about
3 um of width. A grid point over a macro moves to the nearest rows with room.

================ ================== ========== ========== =================================
Area             Extent (um)        Grid       Pitch (um) Half-diagonal (um)
================ ================== ========== ========== =================================
lpm_pipeline     84.0 x 179.82      3 x 5      28 x 36    22.8
lpm_dispatcher   45.0 x 179.82      2 x 5      22.5 x 36  21.2
top region       40.0 x 179.82      1 x 7      40 x 25.7  23.8
channel          10.0 x 191.82      1 x 5      38.4       19.8
west margin      6.0 x 191.82       1 x 5      38.4       19.4
================ ================== ========== ========== =================================

Extra clusters stand beside the logic that a fix is most likely to touch, found by the
instance names of the units, and a grid point within 12 um of one is left out. The
dispatcher's register block takes two, enough to rebuild the 8-bit write decode of one
register (about ten gates) and its next-state change.

=============== ========================================================= ========
Level           Unit (instance names)                                     Clusters
=============== ========================================================= ========
lpm_dispatcher  register block (``u_registers.*``)                        2
lpm_dispatcher  migration engine (``u_migration.*``)                      1
lpm_pipeline    register block (``u_registers.*``)                        1
lpm_pipeline    stage control, stages 0 to 3 (valid and sampled flags)    1
lpm_pipeline    stage control, stages 4 to 7                              1
lpm_engine      reorder control (head, tail, use, egress and allocation)  1
=============== ========================================================= ========

At the top the channels and the west margin carry clusters too, for the bus stations,
repeaters and port buffers there. Where a cell of the level's logic is still more than
24 um from every cluster after the grid, a cluster is added at that cell, until none is.
Spare logic comes to 1 to 2% of each level's cells.

Metal-only changes
------------------

A change after release is made on the released routed database of the level, in a
build folder of its own, so that the release stays the start of the change's frozen
table and of its sign-off parasitics. The level's base layers are first checked against
the record of the release run (checks/base-layers.ref). The script derives its gates from
the patched RTL's synthesized cone, finds the nets by the names of the registers they
leave (a scan register has QN alone, so every source is inverted), and takes for each
gate the nearest unused spare of its kind; an OAI with its OR inputs joined serves as a
NAND2 and an AOI with its AND inputs joined as a NOR2. Only the nets whose pins changed
are routed, in a scratch session that holds every other routed net as special wiring,
and their wiring is spliced into the patched DEF, because the router otherwise moves
neighbouring wires and clock trunks. Hold at FF is taken with the release's sign-off
parasitics for the untouched nets, and a spare hold cell goes in series where a new path
falls under the level's routed hold margin. Release 1.4.1 (runs/release-1.4.1.rst) is
the first such change.

Test
----

Every register is a scan register except the two of each ``lpm_reset_sync`` and the
spare flip-flops (see Spare cells). Scan
registers are SDFH cells, which have no asynchronous reset, so every other register has a
synchronous active-low reset. SDFH has only a QN output, so the data is inverted at each
register of a chain, and the shift test expects the pattern at ``scan_out`` inverted when
a chain has an odd length.

A chain holds at most 1,100 registers and stays inside one partition or the top. The
chains are balanced within each level. One chain of each level also holds the level's
``ring_clk`` registers between its two lockup latches (see Clocking). A latch neither
takes a shift cycle nor inverts, so a chain's length counts its scan registers alone.
The chain files of run 25 give:

=============== ======== ================ =================== ========= ============
Level           Chains   Scan bits        Registers a chain   Registers ``ring_clk``
                                                                        chain
=============== ======== ================ =================== ========= ============
lpm_dispatcher  6        [5:0]            852                 5,112     bit 3
u_pipeline_p    5 each   [10:6], [15:11], 742, the first 741  3,709     bits 8, 13,
                         [20:16], [25:21]                     each      18 and 23
top             6        [31:26]          775, and 776 on     4,652     bit 27
                                          bits 28 and 31
=============== ======== ================ =================== ========= ============

In run 25 ``make checks`` traced every chain with its 12 crossings and shifted 256 bits
through every chain. The longest chain of 852 registers loads in 8.5 µs at 10 ns. No
level uses SLVT cells (``make checks`` in run 25), against a limit of 28% at every
level.

Changes made at design review
-----------------------------

The review of the first plan led to these changes, which *Strengite-LPM interface*
carries:

* Launch queues hold 16 keys instead of 4, because four places stall the burst case and
  lose about one cycle in 400 at random half load.
* A waiting node operation is launched after at most four key launches, because a stream
  of keys could otherwise hold off the node bus without limit.
* A pipeline takes one launch a cycle, a key or a node operation, because its input queue
  takes one entry a cycle and the two could otherwise meet at a stage.
* A selector write stays pending until every key that read the selector before it has
  launched. Such keys may still wait in a launch queue, and the host must not reuse their
  node slots before they launch.
* Host node writes held during a migration also go to the target after a flip, so that
  the replica gets every write that the owner took. They are released when the migration
  ends either way.
* Node requests carry a requester tag (71 wires) and read returns carry it back (61
  wires), because the node bus serves host and migration reads in turn.
* Ring handshakes are four-phase and end within 8 ring cycles. Every handshake signal
  returns to its reset level after each access, so a reset of either side leaves both
  ends idle.
* At least 1.9 um of M5 per rail runs over each SRAM column in the band's rows, because
  the stock M5 pattern dropped about 2% there against the partition's 1%.
