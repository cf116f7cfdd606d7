Release 1.4.1: COMMAND_STATUS[3] write-1-to-clear, in metal only (run 40)
=========================================================================

Release 1.4.1 makes a write of 1 to ``COMMAND_STATUS[3]`` clear the stopped bit, as for
bit 5, in metal alone on release 1.4's routed dispatcher. The RTL clears the bit only
while it reads 1, so a stop at the clearing write's edge stands, and the register's next
state is the old one AND NOT (write decode AND data bit 3 AND stopped). Release 1.4's
RTL, bench and scripts are unchanged; ``eco/rtl.patch`` and ``eco/bench.patch`` are
applied to a copy in ``build/eco``.

Run 40 is release 1.4.1 on run 39's build folder, at 84d2608: ``make eco-layout``,
``make eco-compare``, ``signoff run`` of ``lpm_dispatcher_eco`` and ``lpm_engine_eco``
with ``--record``, ``make checks`` and ``make handoff`` with ``DISPATCHER=lpm_dispatcher_eco``
and the top ``lpm_engine_eco``, and ``make eco-bench-fails``. Release 1.4's base layers
were checked against checks/base-layers.ref before the change (``PASS base_digest:
lpm_dispatcher equals the record``). The same ``make signoff`` target now builds and
judges both releases in that order, but it was not run whole from a clean checkout.

The change
----------

No net of release 1.4's routed dispatcher holds the ``COMMAND_STATUS`` write decode
(``make eco-query``), so ``eco/dispatcher.tcl`` rebuilds it from the inverted outputs of
the address, write and request registers and adds the clear: thirteen spare gates of the
two register-block clusters, found by query, each the nearest unused one of its kind.
An OAI with its OR inputs joined stands for a NAND2, an AOI with its AND inputs joined
for a NOR2.

============ ==== ================ ===================== ================
Gate         Kind Spare            Cell                  Place (um)
============ ==== ================ ===================== ================
ones_low     NOR  spare_r0_nor0    NOR2x1                (27.05, 134.46)
ones_high    NOR  spare_r0_aoi0    AOI21x1               (26.57, 134.46)
strobe       NOR  spare_r1_nor0    NOR2x1                (33.05, 134.46)
clear        NOR  spare_r1_aoi0    AOI21x1               (32.56, 134.46)
zeros_low    NAND spare_r0_nand0   NAND2x1               (26.95, 133.92)
zeros_high   NAND spare_r1_nand0   NAND2x1               (32.94, 133.92)
ones_n       NAND spare_r0_oai0    OAI21x1               (26.89, 134.19)
taken_n      NAND spare_r0_oai1    OAI22x1               (26.35, 133.92)
term         NOR  spare_r0_aoi1    AOI22x1               (26.30, 134.19)
zeros        NOR  spare_r1_aoi1    AOI22x1               (32.29, 134.19)
hit_n        NAND spare_r1_oai0    OAI21x1               (32.89, 134.19)
next_n       NAND spare_r1_oai1    OAI22x1               (32.35, 133.92)
next         INV  spare_r0_inv0    INVx2                 (27.38, 134.19)
============ ==== ================ ===================== ================

The 30 nets whose pins changed are routed in a scratch session in which the other
19,877 routed nets are held as special wiring with their own shapes, and their wiring is
spliced into the patched DEF (4 s). ``make eco-compare`` against release 1.4's DEF:

::

    net                                          layers before          layers after
    eco_stop_clear                               -                      M1 M2 M3 M4
    eco_stop_hit_n                               -                      M1 M2 M3
    eco_stop_next                                -                      M1 M2 M3 M4
    eco_stop_next_n                              -                      M1 M2 M3 M4
    eco_stop_ones_high                           -                      M1 M2 M3
    eco_stop_ones_low                            -                      M1 M2 M3
    eco_stop_ones_n                              -                      M1 M2 M3
    eco_stop_strobe                              -                      M1 M2 M3 M4
    eco_stop_taken_n                             -                      M1 M2 M3
    eco_stop_term                                -                      M1 M2 M3 M4 M5
    eco_stop_zeros                               -                      M1 M2
    eco_stop_zeros_high                          -                      M1 M2 M3
    eco_stop_zeros_low                           -                      M1 M2 M3 M4
    _00586_                                      M1 M2 M3 M4            M1 M2 M3 M4 M5
    _04982_                                      M1 M2 M3               M1 M2 M3 M4
    _04983_                                      M1 M2 M3               M1 M2 M3
    _04984_                                      M1 M2 M3               M1 M2 M3
    _04985_                                      M1 M2 M3               M1 M2 M3
    _04986_                                      M1 M2 M3               M1 M2 M3 M4 M5
    _04987_                                      M1 M2 M3               M1 M2 M3 M4 M5
    _04988_                                      M1 M2 M3 M4            M1 M2 M3 M4 M5 M6
    _04989_                                      M1 M2 M3 M4            M1 M2 M3 M4 M5 M6
    _05011_                                      M1 M2 M3               M1 M2 M3 M4 M5
    _05012_                                      M1 M2 M3 M4            M1 M2 M3 M4 M5 M6
    _05075_                                      M1 M2 M3               M1 M2 M3 M4 M5
    _14820_                                      M1 M2 M3               M1 M2 M3 M4 M5
    spare_r0_low0                                M1 M2 M3               M1 M2 M3
    spare_r0_low1                                M1 M2 M3 M4            M1 M2 M3
    spare_r1_low0                                M1 M2 M3               M1 M2 M3
    spare_r1_low1                                M1 M2 M3               M1 M2 M3

Components, special nets and pins are unchanged. The new path into the stopped register
has 93.0 ps of hold at FF, so no spare hold cell is needed. With release 1.4's sign-off
parasitics for the untouched nets the dispatcher read +1.2 ps of setup at SS and +0.8 ps
of hold at FF, release 1.4's figures.

Sign-off of the changed dispatcher
----------------------------------

::

    SIGNOFF PASS lpm_dispatcher_eco: 29 passed

frozen: base layers, pins, pin order, outline, ports and clock tree unchanged; goals
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0, and
``nets_rerouted`` 30 against at most 30. The equivalence compares the routed netlist
with the patched RTL's synthesized netlist, and the RTL check with the patched RTL.

============================== ================ ================
Figure                         Release 1.4      Release 1.4.1
============================== ================ ================
setup at SS                    +0.24 ps         +1.19 ps
setup at FF                    +68.1 ps         +67.5 ps
hold at SS                     +14.4 ps         +15.4 ps
hold at FF                     +0.79 ps         +0.21 ps
power                          17.09 mW         17.09 mW
IR drop                        0.85%            0.85%
mutants                        28/30, 19/20     28/30, 19/20
coverage (lines, branches)                      100%, 99.7%
============================== ================ ================

Sign-off read the same port paths' hold at FF 0.6 ps lower after the change (the three
worst, ``return_data[0][29]``, ``return_data[0][51]`` and ``u_ingress.port_dest_1[15]``,
each by 0.6 ps), although none of their nets was touched and the flow's timing with
release 1.4's parasitics read them unchanged. The margin is kept positive but not at
release 1.4's figure. The mutants are drawn on the patched RTL; the survivors (15, 28
and control 104) are outside the changed logic.

Sign-off of the engine with it
------------------------------

::

    SIGNOFF OPEN lpm_engine_eco (not signed off): 28 passed; open: mutants, levels

The top's own layout is release 1.4's (its DEF is the same file), its GDS is merged with
the changed dispatcher's, and the dispatcher's macro takes the changed folder's LEF,
Liberty and run report. Its timing is release 1.4's: setup +59.8 ps at SS and +256.8 ps
at FF, hold +31.2 and +10.2 ps; power 153.13 mW; IR drop 1.35%. The frozen check keeps
the top's netlist, ports and clock tree from release 1.4's routed netlist: it refuses the
top's DEF as its own start, because it is the same file, so placement and base layers are
held by ``make base-digest`` in ``make checks`` instead. Mutants 25 of 30 and 19 of 20,
release 1.4's survivors (4, 7, 16, 21, 27 and control 92); levels waits for the
pipeline's run, which is OPEN on its mutants. The engine bench took 42.2 s in the
first pass on the loaded machine, over the 40 s that its design file gives, and 34.4 s
in the second (release 1.4: 33.1 s in run 39, also loaded); the new case adds about
7.8% to the ecc run's cycles.

The bench case
--------------

The ecc run of the engine bench gains release 1.4.1's case after its read-back case: the
copy stopped on an uncorrectable read-back reads 0x08; a write of 0xFFF7 leaves bit 3,
a write of 0x0008 clears it; a write of 1 taken one edge after the stop clears it and one
taken on the stop's own edge leaves it set; the next start clears it and the next stop
sets it again. The register sweep runs after a stopped copy and expects its 0x001F write
to clear bit 3 and nothing else. The stop's edge is found from ports alone: the stop lands
one edge before the edge at which ``key_ready`` falls for the flip read of a copy that was
not stopped, and one clk low phase is stretched, by less than a ring period, to land the
ring write on that edge. On the patched RTL every run passes; on release 1.4's RTL the
patched bench fails the ecc run alone (``make eco-bench-fails``, run 40):

::

    BENCH FAIL ecc: COMMAND_STATUS written with bit 3 set: station 0 register 1b reads 0008, expected 0000 (mask 003f)
    BENCH FAIL ecc: COMMAND_STATUS 0008 after a write of 1 to bit 3 one edge after the copy stopped
    BENCH FAIL ecc: COMMAND_STATUS is read only but for bit 3: station 0 register 1b reads 0008, expected 0000 (mask 001f)
    BENCH FAIL ecc: 3 failures

The patched RTL's synthesized dispatcher has 15,304 cells against 15,350 with the same
5,114 registers; its only changed register input is ``u_migration.stopped``'s.
``make eco-equivalence``, run during development and not in run 40, proved that netlist
equal to the patched RTL, and found release 1.4's netlist unequal to it at that input
alone. In run 40 sign-off's equivalence and RTL checks compared the changed routed
netlist with them.

Project checks and hand-off
---------------------------

``make checks DISPATCHER=lpm_dispatcher_eco TOP_LEVEL=lpm_engine_eco`` failed first at
84d2608 on two checks that the change itself trips: ``make spares`` judged the thirteen
wired spares as idle ones (their inputs no longer tied, their outputs connected) and
found every spare gate without dont_touch, which a DEF does not keep; and release-compare
failed the changed dispatcher's LEF because its pins came in another order (a layout
read back from its DEF lists the supply pins first), with every line equal. At 3dea09f
the spare check counts the spares named in the change's ``spares_used.txt`` as used,
the changed database gets its spare gates' dont_touch again, and release-compare notes
a reordering instead of failing; its failing case, one moved pin, still fails. Then
``make checks`` passed every check:

* flat timing on sign-off's extraction: func setup +35 ps at SS and +252 ps at FF, hold
  +26 and +5 ps; shift setup +4,719 and +4,780 ps, hold +31 and +6 ps
* engine power at the engine's activity 133.32 mW (sign-off 153.13 mW); macro clocks,
  scan (32 chains, 853 the longest), four-state (37 of 37 on the patched RTL) and every
  target pass; the base layers of the changed dispatcher and of the top equal release
  1.4's record; the dispatcher's LEF pins equal release 1.2's

``make handoff`` with the changed folders wrote its 36 files, and 30 read-back sessions
read them without a warning or an error (at 84d2608). The second ``make eco-layout`` at
3dea09f wrote the GDS again with a new date, which the hand-off then refused against
sign-off's record of the earlier file; the GDS now depends on the DEF alone, and both
sign-offs and the hand-off were run again on it, at 3dea09f: ``lpm_dispatcher_eco`` PASS
(29 passed) and ``lpm_engine_eco`` OPEN on mutants and levels (28 passed) with the same
figures, and the hand-off's 36 files read back clean, its manifest naming 3dea09f.
