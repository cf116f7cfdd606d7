Release 1.1 (run 27)
====================

Release 1.1 is release 1.0's routed top with one functional ECO: a third flop on ``clk``
releases the ring side's copy of the core reset only after every partition has taken the
release (*Design review*, rows 21 to 25). The partitions keep release 1.0's
layouts.

How it was run
--------------

Commit 789bf52 was cloned into a fresh folder whose build folder was an empty folder
under ``/var/cache``. ``make -j2 gds views THREADS=4`` rebuilt release 1.0's three levels
from synthesis to GDS in about 15 minutes, and ``make signoff-lpm_pipeline
signoff-lpm_dispatcher signoff-lpm_engine SIGNOFF_ARGS=--record`` judged them in turn.
The checkout was then brought to commit c810b4c, which adds only the ECO's bench patch,
the time stamp of the ECO's copied source list, the ECO's picture and documents
(``git diff --stat 789bf52 c810b4c``: Makefile, doc/, eco/, scripts/picture.tcl,
tools/README.rst), so release 1.0's levels read the same files at both commits. In the
same build folder, ``make signoff-eco SIGNOFF_ARGS=--record`` synthesized the patched
copy, ran the ECO, wrote its GDS and judged it; ``make checks THREADS=4`` and ``make
handoff THREADS=4`` followed.

Release 1.0's levels
--------------------

::

    SIGNOFF OPEN lpm_pipeline (not signed off): 26 passed; open: mutants
    SIGNOFF PASS lpm_dispatcher: 27 passed
    SIGNOFF OPEN lpm_engine (not signed off): 28 passed; open: levels

Every figure equals run 26's: setup at SS +1.6, +3.1 and +84.9 ps, hold at FF +0.6, +0.2
and +10.2 ps, IR 0.87%, 0.77% and 1.71%, and the same mutant scores. The recorded rows of
runs/signoff.csv did not change.

The ECO
-------

``make signoff-eco`` first applies eco/rtl.patch and eco/bench.patch to a copy of the
RTL, bench and constraints (``make eco-sources``) and synthesizes the copy (17,748 cells
of the top's own, the reference for equivalence). ``make route-eco`` then runs
eco/reset_release.tcl on release 1.0's routed top in 15 s::

    placed u_core_reset_taken.stage$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R at 436.266 181.575
    placed u_core_reset_taken_inverter INVx1_ASAP7_75t_R at 436.617 181.305
    placed u_core_reset_taken_delay_0 BUFx2_ASAP7_75t_R at 436.833 181.305
    placed u_core_reset_taken_delay_1 BUFx2_ASAP7_75t_R at 436.833 181.845
    rerouted: clknet_leaf_55_clk net6280 net11923 net9511 u_core_reset_taken.stage_qn
              rst_taken_n_unbuffered rst_taken_n_delayed rst_taken_n
    router markers: 0
    slack eco func_slow: setup 68.1 ps, tns 0.0 ps, hold 32.3 ps, hold tns 0.0 ps
    slack eco func_fast: setup 229.4 ps, tns 0.0 ps, hold 10.6 ps, hold tns 0.0 ps

The flop takes ``rst_sync_n`` from its buffered copy nearest the synchronizer
(``net6280``) and its clock from the nearest leaf of the ``clk`` tree, 0.7 um away. It
is cleared by ``rst_n`` (``net11923``), and its inverted output reaches both clear pins
of ``u_core_reset_ring_sync`` through the two buffers, which hold the clear's removal in
shift, where both clocks run in phase. Every other cell is locked; fill is taken out
around the new cells and put back. The flow's own timing is that of release 1.0's top at
both corners in both modes (run 26: the same 68.1, 32.3, 229.4 and 10.6 ps), since no
worst path passes the new cells. doc/lpm_engine_eco.png at c810b4c shows the four cells beside the
synchronizer.

Sign-off of the ECO
-------------------

::

    SIGNOFF OPEN lpm_engine_eco (not signed off): 29 passed; open: levels

The configuration (signoff/lpm_engine_eco.toml) includes the top's locked limits
unchanged and freezes release 1.0's routed top::

    PASS  frozen       7 of 7 items passed
            ports, pins, pin_order, outline, placement, clock_tree: 0 changes
            listed: 0 frozen.except names that match no change
    PASS  goals        9 of 9 items passed
            cells_added 4 (at most 4), cells_removed 0 (at most 0), cells_resized 0
            (at most 0), cells_moved 0 (at most 0), nets_rerouted 8 (at most 8)
    OPEN  levels       1 of 2 items passed
            fail lpm_pipeline: build/signoff/lpm_pipeline/report.json says OPEN

==================================== ====================== ======================
Figure                               release 1.0 (run 27)   release 1.1 (run 27)
==================================== ====================== ======================
setup slack, func, SS / FF           +84.9 / +256.2 ps      +85.0 / +256.2 ps
hold slack, func, SS / FF            +31.5 / +10.2 ps       +31.5 / +10.2 ps
setup slack, shift, SS / FF (ps)     +4,753.2 / +4,805.1    +4,753.2 / +4,805.1
static IR drop, VDD / VSS            1.34% / 1.71%          1.34% / 1.71%
power                                236.28 mW              236.28 mW
mutants, all / control               26/30, 19/20           26/30, 19/20
coverage, lines / branches           99.8 / 99.6%           99.8 / 99.6%
bench, 12 runs together              23.6 s                 31.5 s
cells placed, wire length            38,661, 518,588 um     38,665, 518,712 um
==================================== ====================== ======================

The new paths are timed under the constraints' existing bound between ``clk`` and
``ring_clk`` (one core period of maximum delay, no hold check), so the ECO needed no
constraint of its own. In function the recovery from ``u_core_reset_taken.stage`` to
both clear pins has +796.1 ps at SS and +876.0 ps at FF against 943 ps; in shift the
removal has +48.1 ps at SS and +16.1 ps at FF. Its ``D`` from ``rst_sync_n`` has +705.4
ps of setup at SS and +68.2 ps of hold, and ``rst_n`` reaches its clear with +385.2 ps of
recovery. The crossings check finds the new reset crossing from
``u_core_reset_taken.stage`` to both synchronizer flops, as listed. The equivalence check
proves the routed netlist equal to the patched copy's synthesis, and the rtl check to the
patched RTL: 125 of 125 outputs and 4,661 registers with their clocks and resets. The
configuration holds only ``scan_en`` (``[[inserted]]``), so ``test_mode``, which selects
the synchronizers' bypass, is free in both proofs.

The bench against release 1.0's RTL
-----------------------------------

eco/bench.patch adds release cases to the engine bench's ``+test=reset_access`` run, after
its rounds at the run's clock (*Design review*, rows 21 and 22): with
``rst_n`` alone and then with ``ring_rst_n`` alone, ``clk`` at 10 ns and at 20 ns with
the release at four phases across a ring cycle, and ``clk`` stopped after its second
edge after the release (``rst_sync_n`` has risen) or after its first, and restarted 20
ring cycles after the release at its own period. Each case accesses every station at
each ring edge from the release to the fourth after *C*, the third ``clk`` edge after
the release, which the bench counts itself. Every access must be refused with overrun or
taken, with its effect in the register or ``RDATA``, and none left busy; by the engine's
reset section an access at the third ring edge after *C* or earlier must be refused and
one at the fourth taken. The station model takes the core reset as the ring side now
takes it. The run count stays at twelve. In run 27 the twelve runs took 31.5 s on the
ECO's copy against 23.6 s on release 1.0's top.

To see the cases fail, the patched bench was built with Verilator 5.046 against release
1.0's RTL (``rtl/``, unchanged since f6b8d31, with the kit's two cells in the RTL given
behavioural models) and run with ``+test=reset_access +keep_going``, which lists every failure of a
run and fails it at its end. It failed with 2,317 failures:

=================================== ============ ==================== ==================
Case (core reset)                   failures     accesses never        accesses taken
                                                 answered              before *C* + 4
=================================== ============ ==================== ==================
rounds at the run's clock           32           0                     8
``clk`` at 10 ns, 4 phases          554          18 (phases 2 and 3)   138
``clk`` at 20 ns, 4 phases          982          108 (every phase)     192
stopped after the 2nd edge          430          0                     120
stopped after the 1st edge          320          102                   18
=================================== ============ ==================== ==================

Release 1.0's top releases the ring side two ring edges after the rise, so its stations
take accesses from the fourth ring edge after the rise, up to 16 edges before *C*. Where
two or more ``clk`` edges pass between such an access and *C*, the request is through
the core side's synchronizer when that side leaves reset, the core side never arms, and
busy stays at 1: the 228 accesses never answered, each with STATUS reading busy long
after *C*. With ``clk`` stopped just after the edge that raises ``rst_sync_n``, only *C*
is left, so release 1.0 answers those accesses, but takes them before the window that
the engine's reset section gives. The other failures follow from the same accesses: the
model's STATUS and ``RDATA`` checks, and registers or ``RDATA`` that a lost access left
unchanged. The ring-reset cases passed on release 1.0 as on the ECO, and on the ECO's
copy the run passes. The rounds at the run's clock fail on release 1.0 because its
window ends one ring edge earlier than release 1.1's in 8 of their accesses.

The project's checks on release 1.1's top
-----------------------------------------

``make checks THREADS=4`` ran on the ECO'd top with release 1.0's partitions (its
default ``TOP_LEVEL=lpm_engine_eco``) and passed every check::

    PASS flat_timing: setup and hold met on lpm_engine_eco with its partitions in func and shift at both corners on sign-off's extraction
    PASS targets: every target of lpm_engine_eco met
    PASS checks of lpm_engine_eco

================================== ===============================================
Check                              Result
================================== ===============================================
scan chains                        32 chains, the longest 852 registers; 12 clock
                                   crossings, each held by a lockup latch
scan shift                         every chain shifts 256 bits
four-state reset                   37 of 37 control outputs known, the ECO's RTL
                                   and synthesized netlists
flat timing, func                  setup +47 ps at SS, +251 ps at FF; hold +28 ps
                                   at SS, +9 ps at FF
flat timing, shift                 setup +4,726 ps at SS, +4,783 ps at FF; hold
                                   +30 ps at SS, +7 ps at FF
port budgets                       at most 148.5 ps (pipeline 2,
                                   ``node_in_data[29]``), limit 150
clock insertion across levels      369.5 ps at the top, partitions within 21.7 ps
channels, SLVT                     10.03 um, 0% at every level
starting utilization               pipeline 51.5%, dispatcher 50.4%, top region
                                   51.9% (release 1.0's floorplan)
IR, worst partition with the top   2.58% (limit 3%)
latency                            34 cycles at 8 stages (limit 36)
================================== ===============================================

Against release 1.0's top in run 26 only the flat setup at FF moved, from +252 ps to
+251 ps; every other figure is the same.

Hand-off views
--------------

The first ``make handoff`` on the ECO'd top stopped before writing anything: it looked
for a sign-off run by the report's ``top``, which is the module's name, ``lpm_engine``,
in release 1.1's run as in release 1.0's. From commit 290aa38 it takes the run by its
configuration's name. ``make handoff THREADS=4`` then ran in the same checkout at
290aa38 in 164 s, wrote 36 files and read every view back in 30 sessions::

    manifest: 36 files, commit 290aa38aabad-dirty
    PASS readback: 30 sessions read every view without a warning or an error

The manifest names the work tree as dirty because sign-off's record had added release
1.1's rows to runs/signoff.csv in that checkout; no file that the build reads had
changed. It also lists cf8703c and c810b4c as changed after the partitions' layouts were
written, since they touch eco/, which the partitions do not read. The block's views come
from the ECO's database and from the ECO's own sign-off run:

::

    layout: lpm_engine, build/lpm_engine_eco/final.def written 2026-12-21 15:16 UTC, newest commit then c810b4c
    a291a71a...  lpm_engine/lpm_engine.def  copy of build/lpm_engine_eco/final.def, from make route-eco
    a297df1f...  lpm_engine/lpm_engine.gds  copy of build/lpm_engine_eco/final.gds, from make gds-eco
    463e2ec9...  lpm_engine/lpm_engine.lef  written by this run, flow/handoff/abstract.tcl
    29ba2356...  lpm_engine/lpm_engine.v    written by this run, flow/handoff/netlist.tcl
    3eb10dec...  lpm_engine/lpm_engine_slow.lib  written by this run, flow/handoff/model.tcl

Read back from these views, the block times as sign-off did within 0.6 ps, with no
unconstrained endpoint in either mode:

====== ======= ===================== =====================
Mode   Corner  Setup (ps), read      Hold (ps), read
               back / sign-off       back / sign-off
====== ======= ===================== =====================
func   slow    85.0 / 85.0           31.5 / 31.5
func   typical 207.4 / 206.8         20.0 / 20.0
func   fast    256.1 / 256.2         10.2 / 10.2
shift  slow    4,753.2 / 4,753.2     31.5 / 31.5
shift  typical 4,785.2 / 4,785.2     20.0 / 20.0
shift  fast    4,805.1 / 4,805.1     10.2 / 10.2
====== ======= ===================== =====================

For comparison, ``make handoff THREADS=4 HANDOFF_TOP=lpm_engine
HANDOFF_DIR=build/handoff_1.0`` wrote release 1.0's views again in the same checkout.
The block's LEF, netlist and slow model came out with release 1.0's checksums
(fd99de05, 90d9b00b, 3d698910), its constraints equal release 1.1's, and the
partitions' views equal those of release 1.1's hand-off. *Integration
notes*, section Release 1.1, lists how the block's views differ.

Not checked at release: as for release 1.0, the GDS is compared with sign-off's by
checksum only, and ``signoff run --release`` was not run, since its bars allow nothing
open.
