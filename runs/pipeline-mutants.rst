The pipeline's mutant score
===========================

Sign-off draws 30 mutants over every module of ``lpm_pipeline`` and 20 more in its
control logic, and asks that the level's bench catch 26 and 14 of them. The draw depends
only on the RTL's text and stays fixed. Three attempts were made at the survivors.

=========================================== ============== =============== ===========
Attempt                                     Bench          All (of 30)     Control
=========================================== ============== =============== ===========
before (run 8)                              engine         18              16
1. reset and saturation tests (run 18)      engine         21              17
2. the pipeline's own bench (run 25)        pipeline       22              18
3. port-level proofs of the survivors,      pipeline       23              18
   and a test for the one that showed
   (run 26)
=========================================== ============== =============== ===========

Attempt 1
---------

The engine bench, with ``dut.u_pipeline_0`` as the judged instance, gained reset tests
around a station taking a core write's data word and counter saturation (2321e10,
15f131d, b50e1f0). It caught three more, but it reads a pipeline's outputs only through
the dispatcher and the reorder logic, which take them only while their valid is high.

Attempt 2
---------

The partition interfaces were specified port by port, with what every output holds
while its valid is low and what each port does around each reset (3d11902), and the
pipeline got a bench of its own from that section (a844e75, 3cd032d). It drives the key,
node and ring ports as the dispatcher and the ring would, checks every output in every
cycle against a reference model, resets each domain alone in mid-traffic, offers
transfers at the last and first edge of each reset, and saturates both error counters.
Its eight runs take 2.1 s. It caught the stage 4 write at the reset's first edge and the
read return's flag while ``node_out_valid`` is low, for 22 of 30 and 18 of 20 in run 25::

    OPEN  mutants      2 of 3 items passed, 464 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

Attempt 3
---------

Sign-off's own proofs leave every input free, resets and SRAM outputs included, and find
each survivor different in the first frame or two. The project's check (``make
mutant-proofs``, model/mutants/, e0fdb41) builds a miter of the pipeline against each
mutated copy under the specification's input rules (paired reset inputs, each low for at
least two cycles and released in order, one valid a cycle, eight credits), with both
clocks, the latch-based clock gate and one shared SRAM state, and proves every output
equal in every cycle by induction. It was seen to fail on mutant 108, which the bench
catches, at step 7 on ``node_out_uncorrectable``.

======== ================================================= ========================
Mutant   Change                                            Result
======== ================================================= ========================
3        queue gate's reset term inverted                  equal, by induction
9        stage 1 ``entry_data`` reset dropped              equal, by induction
21       stage 5 ``entry_data`` gate held open             equal, by induction
22       stage 7 ``raw_word`` gate held open               equal, by induction
23, 28   stage 1 ``raw_word`` gate held open               equal, by induction
29       stage 6 entry gate's reset term inverted          equal, by induction
19       station's read value never cleared                differs at ``ring_out_data``
======== ================================================= ========================

Each proof took 10 to 17 minutes. Mutant 19 was not proved: a ring access lies about 150
steps deep, beyond a bounded check with the SRAM arrays. A directed simulation
(``make mutant-read-value``) shows it instead: a core-register read whose handshake a
ring reset cuts just after the data word's second ring edge, followed by a read of RDATA,
returns 0 from the design and the cancelled read's value from the mutant.

The specification now states what ``RDATA`` holds when a ring reset cancels a
core-register read (ec4bda9), and the bench's ``ring_reset`` run sweeps ring resets from
one edge before the read's data word to four after it, reading ``RDATA`` at every second
edge (ee55e78). It catches mutant 19, and run 26 gives 23 of 30::

    OPEN  mutants      2 of 3 items passed, 417 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The seven proved survivors cannot be caught by any test within the specification's
rules, so the pipeline cannot reach 26 of 30 with this draw. Their row in
signoff/pending gives the proof as the reason. The sweep reaches the case only when
``ring_rst_sync_n`` falls just after a rising ring edge, about six times a seed.
