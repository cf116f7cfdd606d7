Sign-off of the rebuilt top
===========================

The top was rebuilt from synthesis after the reset synchronizers' test bypass became one
AND-OR cell (commit bcb9781), with the partitions' current abstracts and timing views.
The partitions' netlists came out of synthesis unchanged, so their layouts were not
rebuilt. Global routing ended with no overflow and 20.8 ps of setup slack at the slow
corner. After detailed routing the flow read +50.7 ps of setup at the slow corner and
+10.6 ps of hold at the fast corner, and the top region's cells (4,573 um²) and register
file filled 58.1% of its 8,272 um². The whole run judged this layout at commit f909454. The routed
layout is drawn in lpm_engine_routed.png by ``make build/lpm_engine/final.png``, at
0.25 um a pixel and reduced to 256 colours.

Router markers
--------------

A routing check of the layout before the rebuild found 72 ``Lef58EolKeepOut``
markers: 40 on M4 at the inner ends of 20 key pins on the dispatcher's west edge, and 32
on M5 at the inner ends of south-edge pins of every partition (scan, clock and reset
pins). Each marker is a point at the two corners of a pin's inner end.

Each of those pins is the whole of the partition's own wire there, and the partition's
abstract listed that wire a second time as an obstruction of exactly the pin's shape
(24 such shapes in the dispatcher's abstract, 7 in the pipeline's). Once a top wire
reaches the pin, the checker takes the pin as part of the top's net and the repeated
shape as foreign metal, whose corners lie on the edge of the end-of-line keep-out at the
pin's inner end. The same check on the old layout, with the repeated shapes left out of
both abstracts, found none of the markers. The pins with other partition metal behind
them had no marker.

The abstract is now written without any obstruction that only repeats a pin's shape.
The partitions' layouts and timing views are unchanged, and only the two LEF files
differ. On the rebuilt top the routing check finds no marker. The router's own check in
the flow still reports one spacing marker, between the pin ``node_out_0_data[30]`` on
the dispatcher's east edge and that abstract's obstruction below it (50.6, 167.45 um on
M4), which the sign-off's routing check does not show.

Crossings
---------

The top's configuration now lists its own crossings. Each reset port reaches only the
first and second stages of its two synchronizers, so each gets an entry of the reset
scheme in function mode. Shift holds both resets at 1 by case analysis, so no test mode
entry is needed, and the check does not search shift. The station 5 handshake is listed
as at the partitions, with the request and acknowledge as synchronizers and the held
address, write flag and read value as qualified data.

Result
------

The run was made in a clean checkout of f909454 beside the shared build folder, because
the working tree held bench changes not yet committed, and under an earlier state of
them the bench's ``core_reset`` run had failed. The lock check was not applicable there, and it had passed at
343eb5c in the working tree. The run took 35 minutes and 24 seconds with eight jobs and
recorded the top's figures in runs/signoff.csv.

::

  PASS  routing      6 of 6 items passed, 657 s
  PASS  ir           2 of 2 items passed, 1158 s
  PASS  drc          3 of 3 items passed, 2114 s
  OPEN  levels       0 of 2 items passed, 0 s
          fail lpm_pipeline: .../lpm_pipeline/report.json says OPEN, but changed since:
            rtl/lpm_reset_sync.sv
          fail lpm_dispatcher: .../lpm_dispatcher/report.json says PASS, but changed since:
            rtl/lpm_reset_sync.sv
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN lpm_engine (not signed off): 27 passed; open: levels; not applicable: lock,
    frozen, antenna, rebuilt, faults, record

The drop peaks inside pipeline 1 (8.83 mV on VDD at 166.8, 58.7 um and 11.3 mV on VSS at
166.5, 57.3 um), no longer at the register file.

======================== ================================= ===============================
Check                    First whole run                   This run
======================== ================================= ===============================
crossings                194 crossings with no entry       every crossing listed
macros                   9 differences from the LEF        pass
routing                  80 end-of-line markers            0 markers
ir                       5.39% on VSS                      1.26% on VDD, 1.61% on VSS
drc                      44 of M4.S.2, merge faults        pass
lvs                      184 shapes missing from the GDS   pass
levels                   no partition run on its GDS       open, 0 of 2
record                   no figures of the top             recorded
======================== ================================= ===============================

The top's timing in sign-off, worst over the corners of each mode:

====== ============= ============= ==========================================
Mode   Setup (ps)    Hold (ps)     Worst setup path
====== ============= ============= ==========================================
func   +50.2 (SS)    +9.9 (FF)     dispatcher ``alloc_out_default_hit[0]`` to
                                   the reorder logic
shift  +5400 (SS)    +9.9 (FF)     ``ring_in_valid`` to the dispatcher
====== ============= ============= ==========================================

The levels check stays open. The pipeline's own run is open on its mutant score, and
the dispatcher's passing run predates the change of ``rtl/lpm_reset_sync.sv`` in
bcb9781, which the check counts as a change of the design, so the dispatcher needs a new
whole run of its own. The DRC deck ran on 196 of the die's 980 windows, which the check
draws at random. The timing is that of the partitions' Liberty views, not flat, and the
flat timing of the whole block was not part of this run.
