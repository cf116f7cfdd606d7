Integration notes
=================

Strengite-LPM is delivered as one hard block, ``lpm_engine``, and the router ASIC places
eight of them, one for each packet pipe. The block contains its own hardened partitions
(``lpm_dispatcher`` and four instances of ``lpm_pipeline``) and signs off flat, so the
chip sees a single macro with the ports of *Strengite-LPM interface*, section Top-level
ports. The structure, floorplan and budgets behind the figures below are in
*Strengite-LPM plan*. Unless it names another source, every figure comes from run 25, in
which a clean checkout of commit 474eb9a was built on the 483 um die, signed off, checked
and handed off.

Hand-off
--------

``make handoff`` writes the views that the chip takes into ``build/handoff/LEVEL/``, for
``lpm_engine``, ``lpm_dispatcher`` and ``lpm_pipeline``, from each level's final database
and from sign-off's extraction of the same layout. Every run writes every file again and
reads it back, in under four minutes with ``THREADS=4``. Nothing under ``build/`` is
committed.

================================ ============================================================
File                             Use
================================ ============================================================
LEVEL/LEVEL.gds                  Layout. The block's holds the partitions' own layouts, and
                                 each SRAM is an empty cell (see Estimates).
LEVEL/LEVEL.lef                  Abstract with signal pins and routing obstructions. The
                                 block's supply pins are all its M8 and M9 straps, and M8 and
                                 M9 are obstructed between them. A partition's are its M6
                                 straps with their stubs at the edge on M1 and M2.
LEVEL/LEVEL_CORNER.lib           Timing model at the slow, typical or fast corner, each
                                 written in a session of its own from the function
                                 constraints without ``set_driving_cell``.
                                 ``lpm_engine_CORNER.lib`` is the chip's timing view of the
                                 block. A partition's is the view that the block was built
                                 and signed off with.
LEVEL/LEVEL.v                    Routed netlist with scan, without fill, tap and decap cells.
LEVEL/LEVEL_CORNER.spef          Sign-off's extraction at that corner, from the run that
                                 timed the layout. The kit has one set of RC rules, so the
                                 three are alike.
LEVEL/LEVEL_func.sdc,            Constraints of function and of scan shift that stand alone.
LEVEL/LEVEL_shift.sdc
LEVEL/LEVEL.def                  Routed layout, against which the abstract is read back.
MANIFEST                         Each file of the level folders with its SHA-256 and origin,
                                 the commit and state of the work tree, the run, the newest
                                 commit when each layout was written, and the read-back's
                                 verdict.
readback.txt                     One line for each read-back session, and the verdict.
inputs.txt, signoff_runs.txt     Origin of each copied file, and the sign-off run taken for
                                 each level.
signoff_slack.txt                Sign-off's setup and hold slack for each level, mode and
                                 corner, which the read-back is held to.
run.txt, logs/, work/            Start of the run, the sessions' logs, and intermediate files
                                 (constraints and abstract as first written, a wrapper for
                                 each model).
compare.txt, compare/            The block's model against flat timing, written by
                                 ``make handoff-compare``.
fails/                           Bad copies of the pipeline's views and their logs, written by
                                 ``make handoff-fails``.
================================ ============================================================

The parasitics come from the sign-off run whose report lists the checksum of the level's
``final.def`` and whose timing ran, the level's whole run first and then the newest other
run. ``make handoff`` stops before writing anything if no run has timed the layout, if the
level's GDS is not the one that the run judged, or, for the block, if a partition's GDS,
abstract or timing view is not the one that the block was signed off with.

The constraints are written by ``write_sdc`` after the level's own constraints have been
read on its final database with sign-off's parasitics at all three corners. Every
variable and the mean clock arrival are thereby resolved, so the port delays count from
the register clock pin nearest the mean arrival at every corner (``-reference_pin``),
where sign-off picks one for each corner. ``set_driving_cell`` names no library, so that
the file reads at any corner. The files name ports, leaf pins and library cells only.

OpenROAD reads every timing view back for each level, mode and corner: the kit's Liberty,
the partitions' and SRAMs' views, the LEFs, the netlist, the SPEF and the constraints. Any
warning or error fails the run, as does a driver with a load but no parasitics, an
unconstrained endpoint in function, or a setup or hold slack more than 5 ps from
sign-off's. Each level's timing model and abstract are also linked together in a wrapper
with the netlist's ports. The router reads each abstract with its DEF, and the abstract's
signal pins must equal the layout's and each supply pin must lie on its own net's straps.
``make handoff-fails`` shows each of these checks failing on a bad copy.

In run 25 ``make handoff`` took 202 s, and all 30 sessions read clean. In function each
level timed within 0.8 ps of sign-off's slack at every corner. The manifest lists 36
files and names the commit as ``474eb9a4cb46-dirty``, because sign-off's record of the
run had rewritten the run table in that checkout. No file that the build reads had
changed, and every layout was written when 474eb9a was the newest commit.

In shift the constraints hold ``scan_en`` at 1 on the SE pin of every scan register
instead of at the port. OpenSTA passes no rising edge through the kit's clock gate
(ICGx) while its SE pin is held at 1, so the gates' SE pins are left free, and their
setup and hold checks are disabled on the gate cells (``set_disable_timing -from CLK -to
SE``), because ``scan_en`` does not change while the chains shift. Every register is
then timed on its shift path. A chip that times its own clock gates of the same cells in
that session gets the same exception on them, which is correct only while its own scan
enable is held at 1. Leaving ``scan_en`` free was rejected, because it times ``scan_en``
itself within a shift cycle on paths that cannot occur in shift. With the 1 ns that a
partition keeps at each port, those paths miss setup at SS by 197 ps in the pipeline and
704 ps in the dispatcher, and hold at FF by 3.2 ps in the dispatcher.

The read-back fails an unconstrained endpoint and holds slack to sign-off's within 5 ps
in shift as in function. Sign-off's own model of the clock gate passes the clock with SE
at 1, so its shift figures cover the same paths. Handed off from the layouts of run 25
with these constraints, shift times 8,174 endpoints of the pipeline, 10,996 of the
dispatcher and 10,563 of the block, where the port held at 1 had left 3,798, 4,909 and
3,602 unconstrained. Each level's shift slack lies within 0.8 ps of sign-off's at every
corner. The function paths between ``clk`` and ``ring_clk``, which shift times as
synchronous, keep at least 30 ps of hold at every level and corner.

A chip that times the block flat reads the three netlists with each level's SPEF, the
pipeline's once under each of its four instances (``read_spef -path``).

What the block's timing model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model holds arcs at the block's ports and the insertion delay of each clock pin, in
function only. It was written from the block's final database and sign-off's extraction,
with the partitions taken from their timing views. It leaves out:

* Paths inside the partitions and the top's own paths between registers. They were signed
  off with each level, and flat timing covers the paths across the partitions' edges.
* Scan. ``scan_en`` and ``test_mode`` have no arcs, and shift is timed at the block.
* The bounds between ``clk`` and ``ring_clk``. Every data port has arcs to its own clock
  alone, and ``rst_n`` and ``ring_rst_n`` have a setup arc to each clock for the one-period
  bound to their synchronizers, with no hold arc.
* Exact SRAM timing. At the slow and fast corners the SRAMs and the register file are
  their typical views under a 10% derate (see Estimates), and an arc that passes through
  one carries that estimate.

The model's delay arcs carry no derate, while its setup and hold arcs match flat timing
as they stand. The chip must therefore derate the block's cell as any cell, by the 5% of
the function constraints, and apply no derate to its checks. With the model's cell
derate set to 1 in a copy of the comparison below, the latest ``key_ready`` output read
543.9 ps against 570.8 ps flat at the slow corner.

``make handoff-compare`` times a few ports in the model and in the netlists and joined
parasitics of ``make flat-timing``, with the clock's edge at its pin, no uncertainty, a
10 ps input transition and 5 fF on each output. A setup requirement is how long before
the edge data must reach the pin (negative if it may come after), a hold requirement how
long after the edge it must stay, and an output time when the pin changes after the
edge. Each row is at the corner that binds it:

================= ======== =============== ====== ========== ========= ============
Port              Clock    Check           Corner Model (ps) Flat (ps) Model - flat
================= ======== =============== ====== ========== ========= ============
key_valid[0]      clk      setup           slow   -112.5     -110.8    -1.7
key_valid[0]      clk      hold            fast   140.1      139.8     +0.3
key_dest_0[0]     clk      setup           slow   -98.4      -97.6     -0.8
key_dest_0[0]     clk      hold            fast   133.9      134.2     -0.3
key_handle_0[0]   clk      setup           slow   -111.2     -110.9    -0.3
key_handle_0[0]   clk      hold            fast   142.4      143.1     -0.7
res_ready         clk      setup           slow   64.3       63.8      +0.5
res_ready         clk      hold            fast   163.8      163.7     +0.1
ring_in_valid     ring_clk setup           slow   146.2      140.5     +5.7
ring_in_valid     ring_clk hold            fast   117.0      116.3     +0.7
ring_in_data[0]   ring_clk setup           slow   -87.9      -88.0     +0.1
ring_in_data[0]   ring_clk hold            fast   132.4      128.2     +4.2
key_ready         clk      latest output   slow   571.1      570.8     +0.3
key_ready         clk      earliest output fast   286.2      286.9     -0.7
res_valid[0]      clk      latest output   slow   571.1      570.7     +0.4
res_valid[0]      clk      earliest output fast   275.3      275.7     -0.4
res_next_hop_0[0] clk      latest output   slow   543.7      543.7     +0.0
res_next_hop_0[0] clk      earliest output fast   260.2      260.5     -0.3
res_handle_0[0]   clk      latest output   slow   563.9      563.5     +0.4
res_handle_0[0]   clk      earliest output fast   266.9      267.2     -0.3
ring_out_valid    ring_clk latest output   slow   480.1      479.7     +0.4
ring_out_valid    ring_clk earliest output fast   236.3      236.5     -0.2
ring_out_data[0]  ring_clk latest output   slow   494.3      493.9     +0.4
ring_out_data[0]  ring_clk earliest output fast   241.6      241.9     -0.3
================= ======== =============== ====== ========== ========= ============

The model is within 2 ps of flat timing at every port but two, and is optimistic by at
most 1.7 ps (setup at ``key_valid``) and 0.7 ps (hold at ``key_handle_0``). Every output
time is on the safe side. The setup requirement of ``ring_in_valid`` is 5.7 ps and the
hold requirement of ``ring_in_data[0]`` 4.2 ps larger in the model, also on the safe
side. The figures come from ``make handoff-compare`` on the layouts of run 25.

Release 1.1
-----------

Release 1.1 changed the block by one functional ECO of release 1.0's routed top
(*Design review*, rows 21 to 25), built from commit c810b4c. In run 27 both tops were
handed off from one checkout: the partitions' views came out the same in both, and
release 1.0's block views with the checksums of release 1.0's hand-off. Against them the
block's views change as follows:

================================ ============================================================
File                             Change in release 1.1
================================ ============================================================
lpm_engine.v                     Four cells added (``u_core_reset_taken.stage$_DFF_PN0_``,
                                 its inverter and two buffers) with four nets; the two clear
                                 pins of ``u_core_reset_ring_sync`` move from ``rst_n``'s net
                                 to ``rst_taken_n``. Nothing else.
lpm_engine.lef                   The same pins, size and supply pins. 73 obstruction
                                 rectangles on M3 to M7 give way to 82 along the rerouted
                                 nets, all within x 343 to 483 um and y 6 to 187 um.
lpm_engine_CORNER.lib            ``rst_n`` is checked against ``clk`` alone: its check against
                                 ``ring_clk``, from the ring synchronizer's clears, is gone,
                                 and with it one table template. ``ring_rst_n``'s check
                                 against ``clk``, through a synchronizer beside the new
                                 cells, moves by up to 1.2 ps; every other table by at most
                                 0.05 ps. The area grows by 0.57 um².
lpm_engine_func.sdc,             Unchanged.
lpm_engine_shift.sdc
lpm_engine.gds, .def, .spef      The ECO's layout and sign-off's extraction of it.
================================ ============================================================

Read back from release 1.1's views, the block's slack lies within 0.6 ps of sign-off's
at every corner in both modes, with no unconstrained endpoint (run 27).

Release 1.2
-----------

Release 1.2 changes no function, port, pin or timing constraint. Every level is laid
out again from ``rtl/``, into which release 1.1's change of the top is folded, so every
view of every level is new (run 30). The block's LEF keeps its size, its 330 pins and
their shapes. Each macro now takes its clock through a clock gate placed at its clock
pin, so the block's netlist holds 154 clock gates (128 in release 1.1) and each
partition's netlist one more for each SRAM. The timing views differ by the new layouts;
read back, the block's slack lies within 1.7 ps of sign-off's at every corner in both
modes, with no unconstrained endpoint. In run 30 the block takes 151.9 mW on the engine
bench's workload at the typical corner, sign-off's figure with each partition at its own
run's power, and 132.2 mW with each pipeline at the activity of that workload
(``make engine-power``), against 236.3 mW in release 1.1. The static drop of the top's
own grid is 1.07% on VDD and 1.63% on VSS, and 2.51% with the worst partition.

Release 1.3
-----------

Release 1.3 changes the dispatcher's function and no port, pin or timing constraint. A
migration now flips the selector only after a read-back of its last write has returned
from the target, and a selector write to a subtrie under migration is refused and sets
``COMMAND_STATUS[5]`` (see Programming and Recovery after a core reset). Only the
dispatcher was implemented from new RTL. The pipeline's and the top's synthesized
netlists equal release 1.2's, and the dispatcher's LEF keeps its size and every pin
shape (``make release-compare``). Against release 1.2's hand-off the views change as
follows (run 32):

================================ ============================================================
File                             Change in release 1.3
================================ ============================================================
lpm_pipeline.*                   The same DEF, LEF, netlist, Liberty and SDC. The GDS and
                                 SPEF differ only in their date stamps.
lpm_dispatcher.*                 A new layout of the changed RTL inside the same outline and
                                 pins (15,347 cells at synthesis against 15,275), so its
                                 netlist, LEF obstructions, timing views and parasitics are
                                 new.
lpm_engine.*                     The top laid out again on the dispatcher's new views. The
                                 block's LEF keeps its size, its 330 pins and their shapes,
                                 and the SDC names another reference register for the
                                 virtual input delays.
================================ ============================================================

Read back from release 1.3's views, the block's slack lies within 2.1 ps of sign-off's at
every corner in both modes, with no unconstrained endpoint. The block takes 152.0 mW on
the engine bench's workload at the typical corner, sign-off's figure, and 132.4 mW with
each pipeline at the activity of that workload (``make engine-power``). The static drop
of the top's own grid is 1.08% on VDD and 1.46% on VSS, and 2.33% with the worst
partition.

Release 1.5
-----------

Release 1.5 changes the reset behaviour at two ports and no port, pin or timing
constraint. ``key_ready`` now falls at the first ``clk`` edge after ``rst_n`` falls, so
no key is taken at a later edge that the reset holds, and the ring stations' held
access has no reset, so a ring or core reset never lets the core take part of an access
(*Strengite-LPM interface*, section Reset). Release 1.4.1's change to
``COMMAND_STATUS[3]`` is in the RTL. Every level is laid out anew from that RTL (run 46),
so every view of every level is new. The block's LEF keeps its size, its 330 pins and
their shapes, and both partitions keep their outlines and pin shapes
(``make release-compare``).

Release 1.4.1
-------------

Release 1.4.1 changes one bit of the dispatcher's ``COMMAND_STATUS`` register and no
port, pin or timing constraint. Bit 3, which shows a migration stopped on an
uncorrectable word, is now cleared by a write of 1 as well as by the next migration
start, in the way that bit 5 is cleared (see Programming). In release 1.4 a write left
it unchanged. Only the dispatcher's RTL changes, in its migration engine and its
register decode.

Outline and pins
----------------

The block is a rectangle of 483 x 191.82 um (92,649 um²), with its origin at the lower
left corner. It routes its signals on M2 to M7 and its supply grid on M8 and M9, so the
chip keeps its own wires off M1 to M9 over the block. Chip cells keep at least 0.5 um
from the outline, the halo that the block keeps around its own partitions.

The block was signed off in R0. MX, MY and R180 keep every pin on a layer of its
preferred direction and are allowed, and a rotation by 90 degrees is not. The block's
pins lie on its own tracks, which meet the chip's only where the origin is a multiple of
0.048 um across (the M5 pitch) and of 0.192 um up (the common multiple of the M4 and M6
pitches), as the block places its own partitions. The outline is not a whole number of
those steps (483 um is 10,062.5 M5 pitches), so a mirrored block needs an origin at which
its mirrored pins again lie on the chip's tracks. A pin off the chip's tracks leaves the
router no access point. The M9 landing points below mirror with the block.

Keys enter on the west edge and results leave on the east edge. The ring enters above
the dispatcher and leaves above the reorder logic on the north edge. ``clk`` and
``ring_clk`` are at the middle of the south and north edges, with ``scan_en`` and
``test_mode`` beside ``clk``. ``rst_n`` and ``ring_rst_n`` enter over the reorder logic,
where their synchronizers sit. Every pin reaches 0.4 um in from the edge. The routed DEF
gives each pin's place, and they span:

=================================== ===== ===== ===== ============================================
Ports                               Pins  Edge  Layer Span along the edge (um)
=================================== ===== ===== ===== ============================================
``key_*``, first 76 in name order   76    west  M6    y 127.1 to 190.5, above the band
``key_*``, last 39 in name order    39    west  M4    y 1.2 to 64.7, below the band
``res_*``                           107   east  M6    y 36.2 to 155.6
``ring_in_*``                       18    north M5    x 6.3 to 50.7, over the dispatcher
``ring_out_*``                      18    north M5    x 437.2 to 481.8, over the reorder logic
``ring_clk``                        1     north M5    x 241.9
``ring_rst_n``                      1     north M5    x 440.1
``clk``                             1     south M5    x 241.9
``scan_en``, ``test_mode``          2     south M5    x 243.8 and 249.3
``rst_n``                           1     south M5    x 440.0
``scan_in``, ``scan_out`` [5:0]     12    south M5    x 7.2 to 49.8, under the dispatcher
``scan_in``, ``scan_out`` [6+5p to  10    south M5    under pipeline p: x 62.2 to 143.8, 156.2 to
10+5p]                              each              237.8, 250.2 to 331.8, 344.2 to 425.8
``scan_in``, ``scan_out`` [31:26]   12    south M5    x 437.2 to 481.8, under the reorder logic
``VDD``, ``VSS``                    \-    top   M9    straps over the whole block
=================================== ===== ===== ===== ============================================

The key ports are ``key_valid``, ``key_ready``, ``key_dest_L`` and ``key_handle_L``. The
band is the middle third of the partitions' height (die y 65.89 to 125.83 um), which the
block keeps on M6 for its own buses.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide and the full height of the block.
Each rail has a strap every 10.8 um, ``VSS`` centred at x = 4.0 + 10.8k um (4.0 to
479.2 um) and ``VDD`` at x = 7.2 + 10.8k um (7.2 to 471.6 um). Below them the M8 straps,
also 1.6 um wide, run every 5.4 um, ``VSS`` centred at y = 4.0 + 5.4j um and ``VDD`` at
y = 6.7 + 5.4j um. The chip's grid lands on the M9 straps from above.

Sign-off judges the block's drop with ideal supplies at landing points 43.2 um apart in
both directions, on every fourth M9 strap of a rail where it crosses every eighth M8
strap of the same rail. The ``VDD`` points start at (7.2, 7.2) um and the ``VSS`` points
at (4.0, 25.6) um, so the two rails' rows lie 18.4 um apart. The die ends before the
twelfth ``VDD`` column of that pitch, at 482.4 um, so the last ``VDD`` column lands on
the rail's last strap at x = 471.6 um. The chip must feed every one of these points, or
a denser set, for the block's figures to hold.

The static drop is at most 3% of the supply on each rail, and the block shares all of it
out as 1% inside a partition and 2% in the top's own grid, because the two add. Sign-off
measured the released layout (run 46) at:

================================= ========= =================================
Share                             Budget    Measured
================================= ========= =================================
partition                         1%        0.88% (pipeline), 0.81% (dispatcher)
top grid, from the landing points 2%        1.54% (VSS), 0.91% (VDD)
block                             3%        2.42%
chip, down to the landing points  none      \-
================================= ========= =================================

The block figure is the worst partition's drop added to the top's, as ``make checks``
adds them. The block therefore leaves the chip no share of the 3%. The chip's own drop
down to the M9 landing points comes on top of it and must be budgeted by the chip. The
0.58% that the block leaves unused is not promised. On sign-off's workload one engine
takes 152.6 mW, about 218 mA at 0.7 V, and eight take about 1.22 W (run 46). With each
pipeline at the activity of the engine's own workload the estimate is 132.8 mW.

Clocks
------

``clk`` (0.943 ns, 1.06 GHz) and ``ring_clk`` (4.0 ns, 250 MHz) are asynchronous to each
other in function. The block builds a tree for each from its pin and balances every
partition against the top's own registers. The chip must treat each clock pin as a sink
whose registers see the clock later by the block's insertion delay, which sign-off
measures as the mean arrival at the top's registers (release 1.5, run 46):

============ ============ ============ ============
Clock        SS           TT           FF
============ ============ ============ ============
``clk``      347.5 ps     264.1 ps     218.0 ps
``ring_clk`` 363.2 ps     266.9 ps     211.5 ps
============ ============ ============ ============

In flat timing at the slow corner, the mean ``clk`` arrival at each partition's registers
lies within 4.4 ps of the top's (4.4 ps before it at the dispatcher, 4.0 ps before to
3.7 ps after it at the pipelines), and the mean ``ring_clk`` arrival within 28.4 ps of
the top's. Each ring hop
between two engines is timed on ``ring_clk`` alone, so the chip delivers ``ring_clk`` to
all eight engines as one clock from one source.

In shift the tester drives both clocks at 10 ns in phase, and the block times the paths
between ``clk`` and ``ring_clk`` registers as synchronous, with both edges at their pins
at once and 8 ps of hold uncertainty. Where a scan chain changes clock, a lockup latch on
the launching clock holds the bit for half a shift cycle, so skew between the two clocks
does not reach the chains (see Test). The capture paths between the clocks still see it.
Flat timing in shift (``make flat-timing``, run 46), reported between the two clocks
on the same netlists and parasitics with every register timed, gives these least hold
margins with both clocks in phase at the pins:

============================ ============ ============ ======================================
Path                         SS           FF           Worst at
============================ ============ ============ ======================================
``clk`` to ``ring_clk``      +31.0 ps     +21.6 ps     the top's acknowledge into its
                                                       synchronizer
``ring_clk`` to ``clk``      +64.7 ps     -6.0 ps      pipeline 0's ``INJECT`` register,
                                                       from the station's held access
============================ ============ ============ ======================================

A lag of ``ring_clk`` behind ``clk`` at the block comes out of the first row and adds to
the second, so the chip must bring ``ring_clk`` to its pin at least 6 ps and less than
21.6 ps after ``clk`` in scan test. In phase the second row misses hold at FF by 6.0 ps.

Port timing
-----------

The block's port constraints count from the mean clock arrival at its registers, with a
BUFx4_ASAP7_75t_R driving every input and 5 fF on every output. The chip therefore
drives each input with at least that strength close to the pin, and keeps each output's
load within 5 fF, or times the difference itself. Each period less its setup uncertainty
(28 ps on ``clk``, 120 ps on ``ring_clk``) is split between the chip and the block:

================================================= ======== ============ =========== ==========
Ports                                             Mode     Outside,     Outside,    Inside
                                                           max          min
================================================= ======== ============ =========== ==========
``key_valid``, ``key_dest_L``, ``key_handle_L``,  func     400 ps       0           515 ps
``res_ready``, ``scan_in``, ``scan_en``
``key_ready``, ``res_*``, ``scan_out``            func     470 ps       0           445 ps
``ring_in_*``, ``ring_out_*``                     func     1.6 ns       0           2.28 ns
every port but the resets                         shift    4.0 ns       0           5.97 ns on
                                                                                    ``clk``,
                                                                                    5.88 ns on
                                                                                    ``ring_clk``
================================================= ======== ============ =========== ==========

A minimum of 0 means that data from the chip changes no earlier than the block's mean
clock arrival, and that the block's outputs change no earlier than it. These shares hold
when the chip's clock at its registers that face the block matches that arrival. A chip
clock that leads it shortens the chip's own time at the outputs and the block's hold
margin at the inputs, and one that lags shortens the chip's own time at the inputs and
its hold margin at the outputs. In flat timing of the released layout (``make
flat-timing``, run 46) the margins at its ports in function are:

========================== ================================ ================================
Ports                      Setup at SS                      Hold at FF
========================== ================================ ================================
core inputs                98.7 ps (``res_ready``)          19.7 ps (``key_dest_1[1]``)
core outputs               164.4 ps (``res_next_hop_0[5]``) 55.7 ps (``res_next_hop_1[8]``)
``scan_in``                110.4 ps                         18.6 ps
``scan_out``               129.6 ps                         79.2 ps
``ring_in_*``              1.79 ns                          24.2 ps
``ring_out_*``             2.09 ns                          68.3 ps
========================== ================================ ================================

Resets
------

``rst_n`` and ``ring_rst_n`` are independent. Each may be asserted at any time for at
least two cycles of its own clock, with the other clock running or stopped. Each is
synchronized inside the block into both clock domains, so the chip needs no reset
synchronizer of its own. Assertion acts at once, so the chip must drive each reset free
of glitches, from a register or a filtered pad. The block bounds the path from each reset
pin to its synchronizers by one core period without a hold check, so the release needs
no timing from the chip.

========================= ===========================================================
Event                     Block
========================= ===========================================================
``rst_n`` falls           ``key_ready`` falls at the first ``clk`` edge, where a key
                          transfer is still a lookup in flight, ``res_valid`` falls
                          within 3 cycles, and every lookup and node operation in flight
                          is lost
``rst_n`` rises           ``key_ready`` returns within 8 cycles, and ring accesses to
                          core-domain registers are refused, with busy and overrun set,
                          until the third ring edge after the third ``clk`` edge that
                          follows the release (at most 5 ring edges after it at the
                          specified ``clk``)
``ring_rst_n`` falls      ``ring_out_valid`` falls within 3 ring cycles, and any word
                          held in a station is dropped
``ring_rst_n`` rises      ring input is ignored at the first 8 ring edges and taken at
                          the 9th
========================= ===========================================================

The chip may release ``rst_n`` while ``clk`` runs slower than ``ring_clk``, for example
from a 10 ns or 20 ns reference clock before the core PLL locks, or while ``clk`` is
stopped. The block releases the ring side of the core reset only after its core side has
taken the release, at the third ``clk`` edge after ``rst_n`` rises, so a host that polls
``STATUS`` after a core reset sees busy at 1 until that edge and three ring edges more,
and never an access left without an answer. While ``clk`` is stopped before that edge,
every core-domain access is refused with overrun. ``ring_rst_n`` alone needs no such
order: an access that the ring side starts before the core side has left the ring reset
waits with busy at 1 and completes once ``clk`` has run three edges.

A ring reset in the middle of a core-register handshake has two limits with ``clk`` slow
or stopped. If the reset falls after the third ``clk`` edge after *D*, the ring edge that
takes the access's data word (the core takes the access at the fourth), and before the
access's handshake has ended, the station can refuse core-domain accesses with overrun,
while busy reads 0, until ``clk`` has run two edges after the fall and ``ring_clk`` two
more. With ``clk`` at 20 ns or stopped this can outlast the ring reset, and the host
repeats an access that set overrun. If ``clk`` stopped before the core took the access,
the core may still act on the cancelled request at the first two edges after ``clk`` runs
again, and takes the access that the station holds then. An access that the host starts
in the meantime is then taken twice, and its data word must not enter the station from
1 ns before the first of those edges to the second.

A core reset keeps the contents of every SRAM and every ring-domain register. An engine
in ring reset passes nothing on, so on a chained ring the chip releases the ring reset
of every engine in the chain together, and the host sends its first frame no earlier than
the 9th ring edge after that release. The full rules are in *Strengite-LPM interface*,
section Reset.

Configuration ring
------------------

The ring carries one 18-bit word per ring cycle (``valid``, ``header`` and
``data[15:0]``). Inside the block a word passes six stations, the dispatcher (station 0),
pipelines 0 to 3 (stations 1 to 4) and the top (station 5), and each delays it by one ring
cycle. The chip chains the engines by wiring each engine's ``ring_out_*`` to the next
engine's ``ring_in_*``, bit for bit. The host drives ``ring_in_*`` of the first engine and
takes ``ring_out_*`` of the last, so a word returns 48 ring cycles after it left, plus any
register that the chip adds. Every station acts on words as they arrive, so a register
between engines only lengthens the ring.

A station's number is fixed (its ``STATION`` register is read only), and the specification
gives the block no engine number. On a chain of eight engines a frame addressed to
station s therefore reaches station s of every engine. A write is taken by all eight, and
a read is answered by each engine in turn, each replacing the data word, so the host
receives the value of the last engine in the chain. A shared chain thus serves writes
that every engine should take, such as a common routing table, but it cannot address one
engine. Reading one engine's registers (its ``STATUS``, hit counts or error counters) or
giving one engine a migration of its own needs a ring for each engine from the host, or a
switch of the chip that passes each frame to one engine only. ``STATUS`` on a shared chain
shows only the last engine's busy bit, so after a write to a core-domain register the host
lets 8 ring cycles pass once the data word has come back from the chain, before the next
core-domain access to those stations. That bound holds only with ``clk`` at its stated
period. With a slower ``clk``, such as the reference clock before the core PLL locks, the
host polls ``STATUS`` of each engine on a ring of its own, and on a shared chain waits the
bound that *Strengite-LPM interface*, section Configuration ring, gives for the slower
``clk`` (7 ``clk`` cycles and 6 ring cycles).

The block keeps 2.28 ns inside each ring port, and those shares do not add up for a
direct hop, since two of them exceed the 3.88 ns of a ring period less its uncertainty.
The block's own paths take 0.18 ns behind ``ring_out`` and 0.51 ns ahead of the first
register behind ``ring_in`` at the slow corner, which leaves about 3.2 ns for the wire
between two engines and their ``ring_clk`` skew. A direct hop must therefore be timed by
the chip with the block's port paths, or registered on ``ring_clk`` between the engines,
which gives each side its 1.6 ns. The hold margin of a direct hop is about the sum of the
two ports' margins above, some 90 ps at the fast corner, less the ``ring_clk`` skew
between the two engines.

Programming
-----------

The host reaches every table through the configuration ring. After both resets the host
must:

1. write each subtrie's trie nodes to the pipelines that will hold it (node commands),
   child nodes before the entries that point at them,
2. write each selector entry (selector commands), polling ``COMMAND_STATUS`` until the
   command is no longer pending,
3. set the hit count sampling rate (``SAMPLE``) if the default of one key in 64 does not
   suit.

To move load, the host replicates a hot subtrie with a migration into node slots that are
free in the target, then polls ``COMMAND_STATUS`` until the migration is no longer active.
Node slots that a selector write or a migration has made unreachable may be reused once
the command is no longer pending or active.

The dispatcher refuses a selector write to a subtrie under migration and sets
``COMMAND_STATUS[5]``, because an entry written before the migration's outcome is known
is wrong for one of its outcomes. Host software that changes a subtrie's default or
replica while it may be migrating checks bit 5 once the write is no longer pending. If it
is set, the host writes 1 to it, waits until the migration is no longer active, reads
the entry with a selector read, and writes the new entry built from it. Node writes to
a subtrie under migration wait for the migration's end as before.

A migration that reads an uncorrectable word stops without a flip and sets
``COMMAND_STATUS[3]``. From release 1.4.1 the host can clear the bit by writing 1 to it
once it has recorded the stop, so that the bit shows only stops that came later. A
clearing write that takes effect at the same edge as a new stop leaves the bit set, so no
stop is lost. The host clears bit 5 with 0x0020 alone, because a write with bit 3 set
also clears a stop that has not been read. Software written for release 1.4 that clears
bit 5 with other bits set, such as 0x003F, must change for release 1.4.1.

Recovery after a core reset
---------------------------

A core reset loses every command in flight and clears the command registers and
``COMMAND_STATUS``, while the SRAMs keep what was stored. A migration flips the selector
entry only after a read of its last written word has returned from the target, and that
read returns behind every write of the migration, so a reset at any edge leaves either
the entry as it was or the flipped entry with the whole copy stored. Host node writes
lost in the same way leave a consistent table, because the host sends a parent only
after its child's write has completed, and by then the child is stored.

The host software therefore keeps a record of every selector and node write until it has
received its completion in ``COMMAND_STATUS``, and of the subtrie and target of the last
migration, since the reset clears ``MIG_TARGET`` and ``MIG_MAP``. After each core reset
it takes these steps before it trusts the tables:

1. Poll ``STATUS`` of station 0 until ``busy`` reads 0.
2. If the end of the last migration (``COMMAND_STATUS[2]`` at 0) had not reached the
   host before ``rst_n`` fell, read that subtrie's selector entry with a selector read.
   An entry that names the target as replica shows a completed copy, and any other
   entry shows that the target's slots are free again.
3. Send again every node and selector write whose completion had not reached the host
   before ``rst_n`` fell, and with a slower ``clk`` also each node write whose completion
   reached it less than ``3 * STAGES`` ``clk`` cycles before ``rst_n`` fell, child nodes
   before the entries that point at them. A node
   write to the migrated subtrie goes to the replica too if the entry read in step 2
   names one, and a selector write is built from that entry.
4. If the replica is wanted and the migration did not flip, write ``MIG_MAP`` and
   ``MIG_TARGET`` again and start the migration anew.

A completion that reached the host before ``rst_n`` fell needs no check with ``clk`` at
its stated period, since a ring read then takes longer to return than a write takes to
reach its stage (*Strengite-LPM interface*, section After a core reset). With a slower
``clk`` a write can reach its last stage after the completion has been read, so the host
also repeats each node write whose completion it received less than ``3 * STAGES``
``clk`` cycles before ``rst_n`` fell. Releases 1.0 to 1.2 flipped the selector once
the last write had been launched, and there a reset in the following ``3 * STAGES``
cycles could keep the flip and lose the write. Software written for those releases also
cleared a replica that the migration had left, which is harmless here but no longer
needed.

Test
----

The block has 32 scan chains, each on one ``scan_in`` and one ``scan_out`` bit, and none
longer than 1,100 registers. Every register is on a chain except the two of each reset
synchronizer and, from release 1.4, the spare flip-flops, which have D and clock tied low
and hold no state of the design. Chains invert at every scan register, because the kit's scan register has
only an inverting output, so a chain of odd length delivers its pattern inverted at
``scan_out``.

Each level keeps its ``ring_clk`` registers together inside one of its ``clk`` chains,
with a lockup latch (DLLx1) on the launching clock at each change of clock. That chain
therefore crosses twice, and the block has 12 crossings, each held by its latch. A latch
adds no shift cycle and does not invert, so a chain's length and polarity are those of
its scan registers alone. The chain files of the released layout (run 46) give:

================================== ================ ======================== ============
Scan bits                          Level            Registers a chain        ``ring_clk``
                                                                             chain
================================== ================ ======================== ============
[5:0]                              dispatcher       852, and 853 on bits 2   3
                                                    and 5, which invert
[10:6], [15:11], [20:16], [25:21]  pipelines 0 to 3 742, and 741 on bits 6,  8, 13, 18,
                                                    11, 16 and 21, which     23
                                                    invert
[31:26]                            top              775 on bits 26, 27, 29   27
                                                    and 30, which invert,
                                                    and 776 on bits 28 and
                                                    31
================================== ================ ======================== ============

In run 46 the chain check traced every chain through the block's netlists with its 12
crossings, and the shift check moved 256 bits through every chain. The longest chain
loads in 853 shift cycles, 8.53 µs at 10 ns. Eight engines have 256 chains, which the
chip's test access must reach.

========================== ============================= =================================
Signal                     Function                      Scan shift
========================== ============================= =================================
``test_mode``              0                             1
``scan_en``                0                             1
``rst_n``, ``ring_rst_n``  as under Resets               1
``clk``, ``ring_clk``      0.943 and 4.0 ns,             10 ns each, ``ring_clk`` 6 to
                           asynchronous                  21.6 ps after ``clk`` at the pins
========================== ============================= =================================

``test_mode`` stays at 1 throughout scan test, where it bypasses the reset synchronizers
so that ``rst_n`` and ``ring_rst_n`` reach every register straight from the pins.
``scan_en`` also drives the test enable of every clock gate, so every register shifts.

Estimates
---------

The SRAMs are the kit's abstract memories. Their Liberty views are typical only (0.7 V,
25 C), they have no layout, and their power is only what Liberty and the specification's
figure for each SRAM state. The figures that rest on them are estimates:

=============================== ==========================================================
Figure                          What rests on the SRAM models
=============================== ==========================================================
setup and hold of paths through the typical view, used at SS and FF with a 10% derate
an SRAM                         (clock to output 218 ps, 240 ps derated)
power, under Power              each SRAM's Liberty power plus 2.5 mW (256x64), 1.5 mW
                                (256x34, 256x32) or 2 mW (64x64), so that the SRAMs take
                                24.2 of a pipeline's 30.7 mW (sign-off of the
                                released pipeline, run 45)
static drop, under Power        the same power, drawn at the SRAMs' pins
DRC and LVS                     the SRAMs taken as black boxes with their LEF pins
SRAM behaviour in simulation    the block's own behavioural models, in which a write
                                replaces the word, because the kit's models OR each write
                                into the old word
=============================== ==========================================================

The block's GDS holds each SRAM as an empty cell, which the chip's GDS merge must fill with
the real memory's layout. A real memory with other timing, power or pins calls for the
block to be built and signed off again.
