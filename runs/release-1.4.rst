Release 1.4: spare cells at every level (runs 38 and 39)
========================================================

Release 1.4 adds clusters of spare cells to every level (doc/plan.rst, Spare cells) and
changes no function. Run 38 laid the levels out in a working build folder after the
development runs 33 to 37 (runs/release-1.4-spares.rst). Run 39 is one ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of bbc007f with an empty build folder,
followed by ``make checks``, the failing cases and ``make handoff`` in the same
checkout. Two of those project checks failed on the spares themselves (below); they
were mended at 63286a4, and ``make checks`` and ``make handoff`` ran again on the same
build folder at 9c79445, whose flow is run 39's.

What closed timing again
------------------------

The spares are fixed before the timing-driven placement, so every level was laid out
again, and the partitions' port registers, which have only a few picoseconds between
hold at FF and setup at SS, missed. Three changes closed them, each from a cause read in
the reports (runs/release-1.4-spares.rst):

* The pipeline's node write registers are fenced 10 um east of the west SRAM column.
  Beside it they hung from clock branches whose delay was mostly wire, which scales
  less between corners than the reference register's branch, and their hold delay came
  from buffers, whose delay doubles from FF to SS. Their windows went from about 3 to
  about 10 ps.
* After routed repair, a port register still short of hold takes the scan register size
  with the most hold that keeps the setup reserve, rerouted on its own, and every short
  port register and its single-load input cells take the thresholds that balance its
  window (no wire moves).
* The pipeline's input registers are aligned again on the global routes.

Sign-off (run 39)
-----------------

``signoff run`` of each level, from its report.json:

============== ============ ============ ============ ============ ======= =========
Level          Setup SS     Setup FF     Hold SS      Hold FF      Verdict Open
============== ============ ============ ============ ============ ======= =========
lpm_pipeline   +1.84 ps     +70.1 ps     +9.9 ps      +0.06 ps     OPEN    mutants
lpm_dispatcher +0.24 ps     +68.1 ps     +14.4 ps     +0.79 ps     PASS
lpm_engine     +59.8 ps     +256.8 ps    +31.2 ps     +10.2 ps     OPEN    mutants,
                                                                           levels
============== ============ ============ ============ ============ ======= =========

Against release 1.3 (run 32) the pipeline's setup at SS went from +1.1 to +1.84 ps and
its hold at FF from +1.8 to +0.06 ps; the dispatcher's setup at SS from +3.3 to
+0.24 ps and its hold at FF from +1.4 to +0.79 ps. All four are met. The pipeline's
setup margin grew and the other three shrank.

::

    SIGNOFF OPEN lpm_pipeline (not signed off): 27 passed; open: mutants
    SIGNOFF PASS lpm_dispatcher: 28 passed
    SIGNOFF OPEN lpm_engine (not signed off): 27 passed; open: mutants, levels

Mutants are those of release 1.3 (the RTL and benches did not change): pipeline 22 of 30
and 18 of 20, dispatcher 28 of 30 and 19 of 20, top 25 of 30 and 19 of 20.

================================ ================= ================ ================
Figure                           lpm_pipeline      lpm_dispatcher   lpm_engine
================================ ================= ================ ================
power (sign-off's workload)      30.74 mW          17.09 mW         153.13 mW
IR drop                          0.89%             0.85%            1.35% (2.24% with
                                                                    the pipeline)
cell area                        2,476 um²         3,392 um²        5,894 um²
spares (make spares)             256, 1.73%,       192, 0.99%,      736, 1.86%,
                                 24.5 um           20.3 um          23.2 um
================================ ================= ================ ================

The dispatcher's power rose from 16.51 to 17.09 mW, against its goal of 18 mW. The
spares' leakage and the longer wires around them make up most of it.

Project checks
--------------

In run 39 ``make checks`` passed every check but the engine power. That check failed
because the open outputs of the spare cells, whose inputs are all tied, have no
activity in the workload's simulation (224 pins a pipeline); the check now counts such
outputs as constant and still fails any other unannotated pin. The hand-off's read-back
failed on the spare flip-flops, whose clocks are tied low, and on their open outputs;
it now names spare flip-flops as such and fails on any other unclocked register.

At 9c79445, on run 39's build folder, ``make checks`` passed every check (base layers
included) and ``make handoff`` wrote its 36 files, which 30 read-back sessions read
without a warning or an error. The figures:

* flat timing on sign-off's extraction: func setup +35 ps at SS and +252 ps at FF, hold
  +26 and +5 ps; shift setup +4,719 and +4,780 ps, hold +31 and +5 ps
* engine power at the engine's activity 133.32 mW (sign-off's figure 153.13 mW), against
  200 mW, each pipeline under 42 mW
* port budgets at most 146.2 ps against 150 ps; clock levels within 8.0 ps of 327.7 ps;
  channels 10.03 um; utilization 51.5, 50.4 and 52.2%; SLVT 0%; latency 34 cycles
* scan: 32 chains, the longest 853 registers, 12 crossings, every chain shifts 256 bits
* four-state: 37 control outputs known after both resets, RTL and netlists
* macro clocks: the 37 macro clock pins pulse in exactly the cycles of their accesses
* release compare: the pipeline's and the top's synthesized netlists equal release
  1.2's, and the dispatcher's 3,347 LEF pin lines too
* spares: every level passes (table above); ``make spares-fails`` fails the dispatcher on
  its register block's clusters alone
* base layers: ``make base-digest-record`` wrote checks/base-layers.ref, ``make
  base-digest`` passes on it, and ``make base-digest-fails`` fails on one register
  moved by a site
* ``make release-compare-fails`` and ``make macro-clocks-fails`` fail as they must

The trial of release 1.4.1's net query on run 39's routed dispatcher (``make
eco-query``): no net of the release holds the COMMAND_STATUS write decode, so the change
rebuilds it from the address, write and request registers; within 25 um of the stopped
register lie four clusters, 12 NAND-type and 12 NOR-type gates and 8 inverters,
against the 6, 6 and 1 that the rebuilt decode and the clear need.
