Release 1.2 (runs 28 to 30)
===========================

Release 1.2 recovers power at the same clock, outline, ports and targets as release 1.1.
Every level is implemented again from ``rtl/``, into which release 1.1's change of the top
(the third core-reset flop) and the engine bench's release cases are now folded. The
testbench is release 1.1's, unchanged, and every run of the engine bench (12) and of the
pipeline bench (8) passes on the new RTL and netlists.

How it was run
--------------

Run 28 built every level with the macro clock gates in a working build folder and judged
each level once; it gave the first power figures and showed that the netlist's ``ICGx1``
gave a macro clock pin 383 ps of slew at the slow corner (the tree builder's warning
CTS-0915 on the eight gated nets), which the layout now replaces. Run 29 rebuilt the
dispatcher with its rarely loaded registers gated too, and judged its timing alone.
Run 30 is the release run. Commit 17c03e5 was cloned into a fresh folder whose build
folder was an empty folder under ``/var/cache``. ``make -j2 gds views THREADS=4`` built
the three levels from synthesis to GDS in 10 minutes, and ``make signoff
SIGNOFF_ARGS=--record`` judged them in turn. ``make checks``, ``make macro-skew`` and
``make handoff`` followed in the same checkout. The top's verdict in that run was FAIL on
its mutant score, which was not yet in the pending list. The row was added at c06d829,
which changes only signoff/pending, and ``make signoff-lpm_engine SIGNOFF_ARGS=--record``
judged the top again in the same checkout, with the same figures. At 325a33c, which adds
the macro clock and engine power checks and a picture, ``make macro-clocks`` and ``make
macro-clocks-fails`` ran on the same build and ``make handoff`` was run again. ``make
engine-power`` failed there on its own output paths, which f5cebc7 mends, and ran at
f5cebc7.

Where the power went
--------------------

``scripts/power_breakdown.py`` splits a level's sign-off power by cause from its run
folder: the macro clock pins at their toggle rate and the Liberty's 1.345 pJ an edge, the
rest of each macro's Liberty power, the specification's per-macro figures, the clock
tree's buffers and gates, each register's clock pin at its clock's rate, grouped by the
gate that drives it, the rest of the registers, port and repair buffers, logic and leakage
by threshold voltage. The causes add up to sign-off's ``power_mw`` within 0.1%, and the
script fails otherwise. At the top the partitions count with their own runs' figures.
Release 1.1 (run 27) against release 1.2 (run 30), in mW:

=================================== ============== ============== ==============
Cause                               lpm_pipeline   lpm_dispatcher top's own
=================================== ============== ============== ==============
macro clock pins                    22.82 / 3.10   8.56 / 4.85    5.71 / 4.79
macro accesses                      0.03 / 0.03    0.01 / 0.01    0.03 / 0.03
specification's macro figures       20.00 / 20.00  4.50 / 4.50    2.00 / 2.00
macro leakage                       1.03 / 1.03    0.39 / 0.39    0.13 / 0.13
clock tree buffers                  1.49 / 1.36    1.54 / 1.53    1.68 / 1.40
clock gates                         0.15 / 0.18    0.07 / 0.10    0.12 / 0.24
register clock pins, gated          1.65 / 1.65    0.62 / 0.59    0.08 / 0.21
register clock pins, free-running   0.46 / 0.48    1.62 / 1.61    1.43 / 0.72
register data                       1.38 / 1.38    1.00 / 1.00    0.20 / 0.19
port buffers                        0.10 / 0.10    0.19 / 0.18    0.29 / 0.29
repair buffers                      0.44 / 0.52    0.51 / 0.50    2.82 / 2.67
logic                               0.82 / 0.82    1.04 / 1.03    0.25 / 0.23
cell leakage (RVT and LVT, no SLVT) 0.01 / 0.01    0.01 / 0.01    0.03 / 0.03
level                               50.36 / 30.66  20.06 / 16.30  14.77 / 12.92
=================================== ============== ============== ==============

The engine took 236.28 mW in release 1.1 and takes 151.87 mW on sign-off's figure, with
four pipelines at 30.66 mW, the dispatcher at 16.30 mW and the top's own 12.92 mW.

Macro clock gates
-----------------

The 37 macro clock pins took 105 mW in release 1.1, every pin at every clock edge. Each
SRAM wrapper now gates its macro's clock with ``lpm_clock_gate`` on the macro's
``ce_in``, and the register file's wrapper gates ``wclk`` with its write and ``rclk`` with
its read (4778c06). Every enable is a few gates from registers, so the gates take the
exact terms and ``ce_in``, ``wen_in`` and ``ren_in`` keep theirs, except that the
reorder now reads the handle register file only while its queue is occupied, the only
cycles whose read can retire (its ``ren_in`` was tied high). On sign-off's workloads a
stage SRAM's pin now toggles in 0.136 of the cycles of the pipeline bench, the selector's
two in 0.824 and the hit counter's in 0.051 of the dispatcher bench's, and the register
file's in 0.83 and 0.86 of the engine bench's.

In run 28 the netlist's ``ICGx1`` gave each stage SRAM's 25 fF clock pin 383 ps of slew
at the slow corner, and the tree builder stretched the pipeline's ``clk`` skew to 170 ps
to meet it. The layout now swaps each macro gate to ``ICGx8DC_ASAP7_75t_L`` (45 ps),
found by query from the macro's clock pin, places it just outside the macro's edge at the
pin (doc/lpm_pipeline_gate.png), sets its clock pin aside while the tree is built and
then hangs it on the tree's leaf level beside the nearest leaf buffer that clocks
registers. The pipeline's tree then came out as in release 1.1 (latency 203.7 to 217.2
ps, skew 13.5 ps at the tree's estimate). ``make macro-skew`` gives each gated pin's
arrival against the clock pins of the registers in front of and behind its macro, on the
routed database at each corner in a session of its own:

=========================== ============ ============ ============ ============
Macros                      gate, SS     pin, SS      skew, SS     skew, FF
=========================== ============ ============ ============ ============
8 stage SRAMs (pipeline)    144 to 160   179 to 198   11.2 to 20.8 7.4 to 14.5
selector copies A and B     165, 166     201, 203     10.1, 12.1   8.0, 8.1
hit counter                 153          189          16.1         14.4
register file wclk, rclk    340, 340     376, 377     37.9, 38.2   23.4, 23.6
=========================== ============ ============ ============ ============

Times are in ps. The skew is the larger distance from the gated pin to the earliest and
latest of those registers (152 to 194 of them for a SRAM, and 351 for the register file,
whose address and data registers are spread over the top region).

The next causes
---------------

After the macro clocks, the largest causes that a change of design can reach are the
free-running registers' clock pins (1.62 mW in the dispatcher, 1.43 mW at the top) and the
clock trees (about 1.5 mW a level). The specification's macro figures (86.5 mW in the
engine) and the macros' leakage are no cause that the design can reach, and the top's bus
repeaters (2.7 mW of repair buffers, most of them load and slew repeaters on the buses)
carry data that changes in most cycles.

* The top's reorder select rings and lane state loaded in about 3% of the cycles on free
  clocks. They now run on gated clocks, one for each eighth of the queue (02e1a03), which
  took the top's free-running register clock pins from 1.43 to 0.72 mW and its tree's
  buffers from 1.68 to 1.40 mW, for 0.13 mW more of gated register pins and 0.12 mW more
  of gates: 0.74 mW saved.
* The reorder reads its handle register file only while its queue is occupied, and the
  register file's two clock pins fell from 5.71 to 4.79 mW: 0.92 mW saved.
* The dispatcher's command and selection registers, the migration's walk addresses and the
  hit counter's counts were gated the same way (about 0.8 mW by release 1.1's activity),
  but the dispatcher's registers then arrived further apart, and its input paths, which
  the port budget times from the mean arrival, missed sign-off by 2.3 ps of setup and
  0.9 ps of hold (run 29), and by 1.9 and 1.1 ps with 4 ps kept in hand by routed repair.
  The dispatcher's part was withdrawn (17c03e5).
* Threshold voltage by slack: the cells' leakage is 0.05 mW over the whole block at the
  typical corner, so nothing is to be had there. No cell is SLVT.

The engine at its own activity
------------------------------

Sign-off counts each pipeline instance with the pipeline run's figure, taken on the
pipeline bench's workload. ``make engine-power`` takes the engine bench's workload
(``+test=workload``, the run that sign-off's power check takes) on the routed netlists of
the three levels, writes a SAIF for each pipeline instance and computes its power as
sign-off computes a level's: the TT Liberty, sign-off's TT parasitics of the pipeline, and
2.5 mW added for each stage SRAM. The estimate replaces the four figures of the
pipeline's run by the four instances' figures. The same steps on the pipeline bench's
workload give 30.64 mW against sign-off's 30.66 mW (release 1.1: 50.34 against 50.36 mW).
The dispatcher and the top's own logic keep their sign-off figures, glitches are left out,
and the simulator draws other random numbers than sign-off's (57,123 cycles against about
58,150).

=================================== ===================== =====================
Figure                              release 1.1           release 1.2 (run 30)
=================================== ===================== =====================
pipeline, own bench (sign-off)      50.36 mW              30.66 mW
u_pipeline_0 to 3, engine workload  47.51 to 47.58 mW     25.43 to 26.12 mW
engine, sign-off's figure           236.28 mW             151.87 mW
engine at the engine's activity     225.03 mW             132.21 mW
=================================== ===================== =====================

Each pipeline takes less inside the engine than on its own bench, although it sees more
keys. The engine's workload sends most walks through the first stages only: stage 0's
SRAM is accessed in 0.16 to 0.20 of the cycles and stage 7's in under 0.03. The
pipeline bench also drives random values on idle inputs, and on release 1.1's netlist its
pins toggled about twice as often as the same pins inside the engine (0.18 against 0.087
toggles a pin a nanosecond). ``make engine-power`` fails when an instance exceeds the pipeline's 42 mW budget
or the estimate the engine's 200 mW; on release 1.1's build it fails on all five.

Macro clock pulses against accesses
-----------------------------------

The same run counts, at each of the 37 macro clock pins, the pulses, the pulses with the
macro's enable at 1 and the cycles in which the enable was 1 at a ``clk`` edge
(``make macro-clocks``, checks/README.rst). On run 30's netlists no pin pulses without
an access and none loses one::

    FIGURE macro_clock_pins 37
    FIGURE macro_clock_cycles 57123
    FIGURE macro_pulses_without_access 0
    FIGURE macro_accesses_lost 0
    PASS macro_clocks: the 37 macro clock pins of lpm_engine pulse in exactly the cycles of their accesses

``make macro-clocks-fails`` ties the enable of stage 3's gate to 1 in a copy of the
pipeline netlist. The bench still passes, and the check fails on exactly the four stage 3
pins (54,811 to 56,470 pulses without an access each)::

    u_pipeline_0.trie_stage[3].u_stage.u_sram.u_macro/clk     57123         2312     54811      2312  fail
    FAIL macro_clocks: 4 of 37 macro clock pins of lpm_engine pulse without an access or lose one

On release 1.1's netlists it fails on 36 of the 37 pins. The register file's read clock
passed there, because its ``ren_in`` was tied high and every pulse was a read.

Sign-off
--------

::

    SIGNOFF OPEN lpm_pipeline (not signed off): 27 passed; open: mutants
    SIGNOFF PASS lpm_dispatcher: 28 passed
    SIGNOFF OPEN lpm_engine (not signed off): 27 passed; open: mutants, levels

=================================== ===================== =====================
Figure                              release 1.1 (run 27)  release 1.2 (run 30)
=================================== ===================== =====================
setup, func, SS: pipeline           +1.6 ps               +1.1 ps
setup, func, SS: dispatcher         +3.1 ps               +2.8 ps
setup, func, SS / FF: top           +85.0 / +256.2 ps     +82.4 / +252.3 ps
hold, func, FF: pipeline            +0.6 ps               +1.8 ps
hold, func, FF: dispatcher          +0.2 ps               +0.8 ps
hold, func, SS / FF: top            +31.5 / +10.2 ps      +30.9 / +8.2 ps
static IR: pipeline, dispatcher     0.87%, 0.77%          0.87%, 0.70%
static IR: top VDD / VSS            1.34% / 1.71%         1.07% / 1.63%
power: pipeline, dispatcher, engine 50.36, 20.06, 236.28  30.66, 16.30, 151.87 mW
mutants: pipeline                   23/30, 18/20          22/30, 18/20
mutants: dispatcher                 28/30, 19/20          28/30, 19/20
mutants: top                        26/30, 19/20          25/30, 19/20
coverage, lines / branches          99.8 to 100 /         99.8 to 100 /
                                    99.6 to 100%          99.4 to 100%
cells at synthesis                  11,654, 15,206,       11,736, 15,275,
                                    17,748                17,641
=================================== ===================== =====================

The goals check passes at every level with the new power goals (42, 18 and 200 mW). The
pipeline's mutant draw now holds survivor 7, which holds stage 0's macro clock gate open:
it changes no access and no output, so no bench can see it, and ``make macro-clocks``
catches it. The top's draw caught 25 of 30 against 85%. Two of its survivors tie a macro
clock gate's test enable to 0, which shows only while ``scan_en`` is 1; sign-off's
analysis that sets such mutants aside did not finish at the top's size. The bench is
frozen for this release, so both levels' mutant rows stay in signoff/pending.

Checks and hand-off
-------------------

``make checks`` passed: flat setup +29 ps at SS and +242 ps at FF and flat hold +26 and
+8 ps in function, setup +4,729 and +4,777 ps and hold +26 and +5 ps in shift; 32 chains,
the longest 852, shift 256 bits; the four-state run knows 37 of 37 control outputs; port
budgets at most 146.6 ps; clock levels within 15.2 ps of the top's 360.5 ps; the worst
partition with the top 2.51% of IR; starting utilization 51.5%, 50.5% and 52.2%.
``make handoff`` wrote 36 files, and 30 read-back sessions were clean; the read-back
slack is within 1.7 ps of sign-off's at every corner in both modes.

What was not done
-----------------

The dispatcher's register gating was withdrawn (above). The engine estimate covers the
pipelines only. ``make mutant-proofs`` was not run again on the pipeline's new draw.
Sign-off was not run with ``--release``, since items stay open.
