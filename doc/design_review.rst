Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and
pin counts against the floorplan, timing budgets across partition boundaries, the clock
and power plans, and the hazards of the design's own ordering rules. Every row below is a
fault shown with a failing case, except rows 26 and 29, which record cases that were
worked through and found not to be faults. The plan (doc/plan.rst) and the specification
(doc/interface.rst) carry the fixes. Rows 1 to 12 come from the first reading and rows 13
to 16 from a second reading of the ordering rules. Rows 17 to 20 come from the first full
pass through sign-off, after RTL freeze, and the runs in their last column were made.
Rows 21 to 25 come from the review of release 1.1's change to the released top (the
core reset's ring-side release), and the runs in their last column were made. Rows 26
to 30 come from the review of release 1.2's plan, power recovery at the same clock and
outline. For row 26 both benches were run with a monitor on each pipeline's node ports,
and row 27's case was reproduced in simulation. The runs in the last column of rows 28 to
30 were made in run 30, and row 27's in release 1.3. Rows 31 to 35 come from the review
of release 1.3's plan, in which the migration flips only after a read-back of its last
write has returned from the target, and the runs in their last column were made in run
32. Rows 36 to 44 come from the review of release 1.4's plan, spare cells at every level
and a metal-only change on them in release 1.4.1, and the runs in their last column
were made in runs 39 and 40. Rows 45 to 50 are faults of release 1.4.1 found after it
was released, each worked through the RTL, the constraints or the specification, and
mended in release 1.5; the runs in their last column were made in run 46.

The only runs made for the review are the two Murphi models of the ordering rules
(``make model``, described in model/README.rst). Both pass at their reduced sizes, and
their own findings against the specification are listed there. The bench runs (the
lpm_engine testbench, selected by ``+test``) and the flow runs in the last column are the
checks that must show each fix. None of them was run for this review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The replica was chosen by the larger credit count. Every pair has lane 0 on a
       subtrie owned by pipeline 0 with a replica on pipeline 1, and lane 1 on a subtrie
       held only by pipeline 0. At full rate both pipelines show three credits, so both
       keys go to pipeline 0, which takes 1.0 key a cycle against 0.75 for pipeline 1.
       The engine accepts 1.75 keys a cycle, or 1.70 with the replica one station
       further away.
     - serious
     - The choice uses launch queue occupancy. Keys without a replica are counted first,
       and ties go to the owner. Credits only gate the launch.
     - ``+test=workload``: this pattern and a hot replicated subtrie whose replica is
       pipeline 3, each at 2000 lookups per 1000 cycles.
   * - 2
     - The 256x34 SRAM has no write mask, so the flip rewrites the whole entry from an
       earlier read. A host write of a new default for 10/8 during a migration of
       subtrie 10 is undone by the flip.
     - serious
     - A host selector write to a subtrie under migration waits until the migration
       ends. The flip reads and writes the entry in two consecutive ingress cycles with
       no other selector write between them.
     - ``+test=migration``: the entry written during the copy is the one in use after
       the flip. Model lpm_commands.
   * - 3
     - Ring commands crossed into the core domain by toggles. A ring reset alone flips
       the ring toggle, and the core takes the reset data as a new command. A core reset
       alone makes the core run the last command again (a migration and its flip), or
       keep a setting that differs from the value the ring reads back.
     - serious
     - A register lives in the domain of the logic that it steers. A ring access to a
       core register is a request and acknowledge handshake whose registers at both ends
       are reset by either reset, and a reset cancels the access in flight.
     - ``+test=ring_reset`` (reset during a handshake) and ``+test=core_reset`` (reset
       during a migration and during a handshake).
   * - 4
     - Ring frames were told apart by position. A reset that clears a data word in flight
       makes the next station take the following header as data, and every later header
       and data word change places.
     - serious
     - Every ring word carries a header bit. A data word that does not follow a header is
       dropped, and ring input is ignored for 8 ring cycles after a ring reset.
     - ``+test=ring_reset``: reset between a header and its data word, then a write and
       a read in the first ring cycle allowed.
   * - 5
     - A migration read of a word with a double error returns 57 wrong bits, which the
       target encodes as a clean word. After the flip, keys sent to the replica return a
       wrong next hop with no fault flag.
     - serious
     - The read return carries the corrected and uncorrectable flags. An uncorrectable
       word stops the migration without a flip and sets ``COMMAND_STATUS[3]``.
     - ``+test=ecc``: a double error in a subtrie under migration, then the stop, the
       status and the unchanged selector entry. Model lpm_commands.
   * - 6
     - At seven or eight stages a column of four 256x64 SRAMs needs 168 um in a 156 um
       partition, and at eight stages a 3-bit first stride needs a 5-bit root index that
       the 34-bit entry lacks.
     - serious
     - Stage 0 always takes 4 bits, so a 4-bit root serves every value of STAGES. The
       partitions are made tall enough for four SRAMs a column (179.82 um at eight
       stages).
     - ``make floorplan`` and ``make check-floorplan`` at STAGES = 8.
   * - 7
     - All 612 wires from the dispatcher to pipelines 1 to 3 and the reorder logic must
       jog into the M6 band in the 10 um channel beside pipeline 0, which has about 156
       vertical M7 tracks.
     - serious
     - The dispatcher's SRAM column moves to its west edge, and its pins for pipelines 1
       to 3 and the allocation bus are placed on M4 inside the band's rows, where they
       rise straight into the band.
     - Planned: global route of lpm_engine with no overflow in that channel, recorded
       with its congestion map in the bus plan.
   * - 8
     - The reorder buffer's 3,840 result registers and their four-way write select need
       about 2,700 um², which is 72% of a 24 x 156 um top region.
     - serious
     - The top region is widened (46 um at eight stages) and the die with it.
     - ``make check-floorplan`` on the placed lpm_engine: the top region's utilization
       lies between 40 and 60%.
   * - 9
     - A hit count update is a read and a write, so it needs two port cycles. At two keys
       a cycle, sampling one key in 2 or 4 fills or overfills the single port, and
       samples in consecutive cycles read a stale count.
     - minor
     - N is at least 3, so samples are at least four cycles apart and each finds its read
       and write cycles free. The port alternates between sample and host cycles.
     - ``+test=hitcount``: runs of keys to one subtrie at N = 3, 4 and 0, with every
       count equal to the model's.
   * - 10
     - The kit's SRAM models OR each write into the old word, and the 64x64 register
       file's model has single-port pins unlike its LEF and Liberty.
     - minor
     - Each SRAM wrapper has its own behavioural model (models/) with the macro's pins,
       in which a write replaces the word.
     - ``+test=workload`` and ``+test=backpressure``: the 64 reorder entries wrap many
       times and every handle is checked.
   * - 11
     - A second ring write to a core register arrives while the first handshake is still
       open, and the ring has no back-pressure.
     - minor
     - Each station has a busy bit. A core-domain access that arrives while it is set is
       dropped and sets the sticky overrun bit (``STATUS[1]``).
     - ``+test=core_reset``: two back-to-back core writes to one station.
   * - 12
     - The band's rows have no M6 supply strap. An SRAM at 2.5 mW fed through the stock
       M5 pattern over 52 um drops about 2% against the partition's share of 1%.
     - minor
     - At least 1.9 um of M5 per rail runs over each SRAM column in the band's rows.
     - Planned: sign-off of each partition with ``ir_drop_pct`` at most 1.0.
   * - 13
     - A host node write held during a migration updated only the owner, so the replica
       kept the old word after the flip. A write held for a flip that never came (the
       migration stopped on an uncorrectable word) was never released.
     - serious
     - A held write also goes to the target when the migration has flipped the selector
       and the mask includes the source. Held writes are released when the migration
       ends, with or without a flip.
     - ``+test=migration``: the held write reaches the owner and the target after the
       flip. ``+test=ecc``: the held write is released after the stop. Model
       lpm_commands.
   * - 14
     - A key stalled at dispatch with old selector data could walk node slots that the
       host had reused for another subtrie after moving its own subtrie's root.
     - serious
     - A selector write stays pending until every key that read the selector before it
       has been launched, and the host waits for that before it reuses slots. Keys and
       node operations are launched to a pipeline in one order.
     - ``+test=updates``: the reorder buffer is full while the moved subtrie's keys wait,
       and the old slots are reused after the selector write ends. Models lpm_commands
       and lpm_dispatch.
   * - 15
     - Keys could hold off node operations on a saturated pipeline without limit, so a
       hot subtrie never migrates and its updates never land.
     - serious
     - A waiting node operation is launched after at most four key launches to its
       pipeline.
     - ``+test=hot``: a migration and a node write on a pipeline under full key load end
       within their bound. Model lpm_dispatch.
   * - 16
     - Four-entry launch queues could not carry bursts of eight pairs to one pipeline at
       two lookups a cycle (1.23 a cycle), nor random keys with half on one pipeline
       (16/17 of full rate).
     - serious
     - Each launch queue holds 16 keys.
     - ``+test=burst``: eight pairs to pipeline 0 then eight to pipeline 1, one key of
       every pair to pipeline 0, and half the keys to pipeline 0 at random, each at 2000
       lookups per 1000 cycles.
   * - 17
     - A ring access to a core register whose data word reached its station in the
       first ring edges after ``rst_n`` rose was dropped without busy or overrun, because
       the ring side of the handshake was still held by the core reset. A host writes
       NODE_COMMAND 3 ring cycles after a core reset ends: the write is lost, STATUS
       reads idle with no overrun, and the node never changes.
     - serious
     - The station reads busy and refuses a core-register access with overrun while the
       core reset holds its ring side, and sets overrun when a core reset cuts a
       handshake short (ccf38e8, an RTL change after freeze). The Reset section states
       the window.
     - ``+test=reset_access``: a write and a read at every station at each ring edge
       from ``rst_n`` falling to 6 edges after it rises, each either completed or
       refused with overrun. It fails on the station before the change. The pipeline
       bench's ``+test=core_reset`` cuts accesses at each edge of the handshake.
   * - 18
     - The pipeline level was judged through the engine's bench, which reads a pipeline
       output only while its valid is high, so 9 of 30 mutants survived, among them a
       read return's flag changing while ``node_out_valid`` was low.
     - moderate
     - The partition interfaces are specified port by port (Partition interfaces), and
       the pipeline level has a bench of its own that checks every output in every cycle
       against a reference model, hold and reset values included.
     - The pipeline's sign-off mutant check: 23 of 30 and 18 of 20 (run 26). The seven
       survivors are proved equal at every port by ``make mutant-proofs`` and stay open
       with that reason in signoff/pending.
   * - 19
     - Scan chains passed between ``clk`` and ``ring_clk`` registers 56 times in the
       block, so shift hold depended on the two trees' arrivals. Flat shift hold at the
       slow corner was +1.2 ps inside pipeline 2, where the top brings ``ring_clk`` about
       22 ps after ``clk``.
     - moderate
     - Each level's ``ring_clk`` registers sit together inside one ``clk`` chain, with a
       lockup latch on the launching clock at each change of clock (aafcb0d): 12
       crossings in the block, each held for half a cycle.
     - ``make scan-shift`` counts and checks the crossings, and ``make
       scan-crossing-fails`` shows it refusing one without a latch. Flat shift timing
       at both corners.
   * - 20
     - The top region started at 45.2% of its 46 um width against the plan's 52%, so
       the die was 489 x 191.82 um, over the outline that the plan's areas give.
     - minor
     - The top region is 40 um wide (3f2bd3e) and the die 483 x 191.82 um
       (92,649 um²). The last column of VDD supply points moved onto the rail's last
       strap (c1abfcb).
     - ``make targets``: the top region starts at 51.9%. The top's sign-off goal on
       ``die_area_um2``.
   * - 21
     - The ring synchronizer of the core reset was released from ``rst_n`` on its own,
       two ``ring_clk`` edges after the rise, while the partitions take the release at
       the third ``clk`` edge (*C*). With ``clk`` at 10 or 20 ns the stations take
       accesses from the fourth ring edge after the rise, up to 11 edges before *C*. The
       core side of the station arms only after it has seen the request low, so a request
       that has passed its synchronizer before *C* is never taken, and busy stays at 1.
       With ``clk`` stopped before ``rst_sync_n`` rises the same happens at the restart.
       Stopped just after the edge that raises it, only *C* is left before the core side
       acts, so such accesses are taken early but answered.
     - serious
     - A third flop on ``clk`` (``u_core_reset_taken``), cleared by ``rst_n``, takes
       ``rst_sync_n`` on the edge at which the partitions take it and clears the ring
       synchronizer. It is added to the routed top by a scripted ECO (eco/).
     - ``+test=reset_access``, its release cases with ``rst_n`` alone: ``clk`` at 10 and
       20 ns with ``rst_n`` released at four phases across a ring cycle, and ``clk``
       stopped after the edge that raises ``rst_sync_n`` or the one before and restarted
       20 ring cycles after the release, with an access to every station at each ring
       edge up to the fourth after *C*. On release 1.0's RTL 228 accesses are never
       answered (10 ns, 20 ns and the early stop) and accesses are taken before *C* in
       every case; on the ECO the run passes (run 27).
   * - 22
     - A ring reset alone on a slow ``clk``: ``ring_rst_sync_n`` releases the ring side
       at 8 ns while ``ring_rst_core_sync_n`` reaches the partitions at 30 ns, so an
       access taken at 16 ns meets a core end in reset. No test covered the case.
     - serious
     - The station already makes such an access wait with busy at 1 and complete after
       the release. No change.
     - ``+test=reset_access``, the same release cases with ``ring_rst_n`` alone: accesses
       taken after the ring's quiet time and before the core side's release wait and
       complete. They pass on release 1.0's RTL and on the ECO (run 27).
   * - 23
     - The new path from a ``clk`` register to the ring synchronizer's clear pins could
       be timed as synchronous, with edges 1 ps apart, if no exception covered it.
     - minor
     - It falls under the constraints' bound between ``clk`` and ``ring_clk``: one core
       period of maximum delay without clock latency, and no hold check. In shift, where
       both clocks run in phase, its removal check is met by two buffers.
     - The ECO's sign-off slack and crossings checks (run 27): recovery at the
       synchronizer's clear timed under the 943 ps bound, and a reset crossing from
       ``u_core_reset_taken.stage`` to both synchronizer flops.
   * - 24
     - Clearing the ring synchronizer from ``rst_sync_n``, a gate output on a die-wide
       net that feeds only synchronous resets, would let a crosstalk pulse or a
       ``test_mode`` hazard cancel every ring command.
     - minor
     - The new flop drives the clear pins over a short local net, and the bypass stays on
       ``rst_n``, so test mode is as in release 1.0.
     - The ECO's sign-off; ``make scan-shift`` on the ECO'd routed netlist and ``make
       xprop`` on the patched copy's RTL and synthesized netlist (run 27).
   * - 25
     - Equivalence only against a fresh synthesis with the test inputs held at 0 would pass
       a bypass pin moved to the wrong net.
     - minor
     - The ECO'd netlist is also proved against the patched RTL with ``test_mode`` free.
     - The ECO's sign-off equivalence (against the patched copy's synthesis) and RTL
       checks, with only ``scan_en`` held (run 27).
   * - 26
     - A host read of a stage 2 node that enters 9 cycles after a migration read of a
       stage 5 node is decoded in the same cycle, and both would need the pipeline's one
       read-return bus.
     - none
     - Not a fault. Every read travels in its entry's slot to the last stage and returns
       from there, one pulse for each read in the order sent, as *Strengite-LPM
       interface*, section Partition interfaces, states. The two reads return 9 cycles
       apart.
     - The pipeline bench's ``+test=workload``, ``ecc``, ``core_reset`` and
       ``ring_reset`` (seven of its eight runs, all but ``saturate``) have reads of both
       tags in flight at once and check every return's valid, tag and data in every
       cycle. In the engine bench only ``+test=ecc`` has host and migration reads in
       flight in one pipeline at once, while each pipeline copies its swept nodes onto
       itself and the host polls node reads of stage 0. The copy is checked there, the
       host reads' data is not. A monitor bound to each pipeline, in a copy of the
       unchanged benches that is not committed, counted both kinds in flight in 7,504
       pipeline cycles of ``+test=ecc`` and in 1,054 to 3,986 cycles of each of the seven
       pipeline runs. It found 14 pairs of reads whose stage accesses fell in one cycle in
       ``+test=ecc`` (such as a host read of stage 0 entering 15 cycles after a migration
       read of stage 5) and 1 to 18 in each pipeline run, and every return came in the
       order sent. The case of stage 2 after stage 5 did not occur. No other engine run
       has both kinds in flight.
   * - 27
     - Subtrie X migrates to pipeline 2 at STAGES = 8. Its last write, to stage 7, is
       launched at edge t, the flip reads and writes the selector entry at t + 3 and
       t + 4, the migration ends at t + 6, and the write reaches stage 7 at t + 24.
       ``rst_n`` falls at t + 10: the write is flushed, the selector SRAMs keep the
       flipped entry, and later keys of X sent to pipeline 2 read a stale stage 7 node
       with no fault. The migration engine flips the entry once its last write has been
       launched, not stored. Host node writes come over the ring, each after the one
       before has completed, so a host parent is always stored after its child, and a
       host write flushed by the reset leaves the old, consistent entry.
     - serious
     - In release 1.2 the specification states the hazard and the host's recovery
       (*Strengite-LPM interface*, sections Migration and After a core reset), and the
       integration notes give the procedure (*Integration notes*, section Recovery after
       a core reset). After a core reset the host reads the selector entry of a
       migration whose end it had not received, clears the replica or runs the
       migration again, and repeats every write whose completion it had not received.
       In release 1.3 the flip waits until a read of the last written word returns from
       the target, whose in-order return shows that every write of the migration was
       stored (*Strengite-LPM interface*, section Migration), and the hazard is gone.
     - Closed in release 1.3 by the engine bench's reset sweep in ``+test=core_reset``
       (row 33), which passes on release 1.3's RTL and fails on release 1.2's at its
       first offset after the flip, with a key that returns the target's old stage 7
       word. Before that, a test added to a copy of the engine bench that was not
       committed had reproduced the case on release 1.1's RTL and on the working RTL of
       release 1.2.
   * - 28
     - The engine's power counts each pipeline at the activity of the pipeline's own
       bench, which offers fewer keys a cycle than the engine's spread workload gives a
       pipeline (0.5 a cycle). A target met on sign-off's figure alone can be missed at
       the engine's stated throughput. Taking the specification's 20 mW of SRAM figures
       a pipeline as access energy, the reviewer came to 210.9 mW. Counted as fixed, as
       sign-off counts them, the engine at 0.5 keys a cycle a pipeline comes to about
       192 mW.
     - serious
     - The 200 mW target must hold both on sign-off's figure and on the project's
       estimate with each pipeline at the activity that the engine's workload gives its
       instance, which the power record gives beside sign-off's figure.
     - The power record of release 1.2 (runs/release-1.2.rst), with both figures by level
       and by cause, before and after the change. In run 30 the engine takes 151.9 mW on
       sign-off's figure and 132.2 mW at the engine's activity (``make engine-power``),
       against 236.3 and 225.0 mW in release 1.1.
   * - 29
     - A static IR check at the specification's 2.5 mW for each 256x64 SRAM would
       understate a stage SRAM that takes about 5.5 mW.
     - none
     - Not a fault. Sign-off computes the drop at the workload's power, which already
       adds the specification's figure to each SRAM's Liberty power. The clock gating
       lowers that load.
     - Sign-off's IR check at every level in release 1.2 (run 30: pipeline 0.87%,
       dispatcher 0.70%, top 1.63%, and 2.51% with the worst partition).
   * - 30
     - A clock gate enable stuck at 1, or a coarse enable term where the exact one meets
       timing, passes the bench, equivalence and the four-state run, and the saving is
       lost without a report.
     - minor
     - The power record gives each macro clock pin's toggle count against its access
       count, and ``make macro-clocks`` (*Project checks*) fails on a gate that toggles
       without an access.
     - ``make macro-clocks``, seen to fail with one enable held at 1 (``make
       macro-clocks-fails``). In run 30 no pin pulsed without an access, and with stage
       3's enable held at 1 the check failed on exactly the four stage 3 pins.
   * - 31
     - Subtrie 10/8 has owner 0 and replica 1 and is migrated to pipeline 2. The host
       changes the default and writes the whole entry with replica 1. The write waits,
       the migration flips to 2, and the write then restores replica 1, whose slots the
       host takes as free and reuses, so keys sent to pipeline 1 read another subtrie's
       nodes. Had the host written replica 2, a migration stopped by an uncorrectable
       read would leave the entry naming a partial copy. No entry sent before the
       outcome is known is right for both outcomes.
     - serious
     - The dispatcher refuses a host selector write to a subtrie under migration, leaves
       the entry unchanged and sets ``COMMAND_STATUS[5]``, which stays set until the host
       writes 1 to it. The host reads the outcome and the entry, then writes again
       (*Strengite-LPM interface*, sections Selector command and Requests that meet).
     - Engine bench ``+test=migration``: a write sent during a migration is refused at
       once with bit 5 set, a write to another subtrie in the same migration goes ahead
       without it, the entry after the migration is the migration's, bit 5 stays when
       written 0 and clears when written 1, and the write sent again is performed and
       every later key returns the new default. On release 1.2's RTL the case fails
       (the write is held, not refused).
   * - 32
     - A migration whose bitmaps are all zero (a subtrie with a default alone, hot but
       with no nodes) launches no write, so with the read-back no read is ever launched
       or returned. The migration never ends, host writes to the subtrie wait for ever
       and the station stays busy until a core reset. Release 1.2 flipped at once.
     - serious
     - With no marked node the engine writes nothing, sends no read-back and flips at
       once, after walking the empty maps.
     - Engine bench ``+test=migration``: a migration with empty maps flips and ends,
       and the entry names the target.
   * - 33
     - The bench case as first planned checks every key of the subtrie (2^24 of them,
       about 590 M cycles over 34 reset offsets) and cannot meet sign-off's 40 s for all
       runs. Sent one at a time, a key finds both launch queues empty and a tie goes to
       the owner, so the target is never read and the case passes on release 1.2's RTL.
     - serious
     - One marked node in each stage, the last in stage 7, one key for each of its
       entries (68 keys at eight stages), sent while the owner's launch queue is kept
       longer so that both lanes go to the target. The target's slots hold valid nodes of
       other contents, and the run counts the keys sent to the target and fails on none.
     - Engine bench ``+test=core_reset``: 39 offsets of ``rst_n`` from the last write's
       launch to two edges past the migration's end, one migration each, and 402 of the
       2,652 keys sent after the resets went to the target. The count comes from the
       owner's corrected-error counter, since each owner word in stage 0 carries one
       flipped bit. On release 1.2's RTL the sweep fails at its first flipped offset with
       a key that returns the target's old stage 7 word. All twelve runs take 24 to 33 s
       together (``rtl_simulation_s``, the higher figure on a loaded machine).
   * - 34
     - The plan gave the extra migration time as ``3 x STAGES + 4`` cycles. Counted
       through the launch register, the pipeline's input register and queue, the stages,
       the read-return register and the dispatcher's input register, it is
       ``3 x STAGES + 5``, plus one for each register station on the node request and
       read-return buses.
     - minor
     - The specification's end-of-migration table gives the edges from the last write's
       transfer: the read-back at ``E + 1`` at the earliest, its return at
       ``T + 3 * STAGES + 4``, and the flip's read at ``E + 3 * STAGES + 7`` (``E + 31``,
       29 edges after release 1.2's ``E + 2``). The reset sweep runs to two edges past
       the migration's end.
     - Engine bench ``+test=core_reset``: with the read-back launched at the first slot
       the flip's write came at ``E + 32`` and the migration ended at ``E + 34``, with
       *E* taken from the first node read that finds the last write stored.
   * - 35
     - An uncorrectable error injected by flipping two bits of the write's data on the
       node bus is encoded at the stage into a valid code word, so the read-back returns
       clean and the case fails on correct RTL.
     - minor
     - The case flips two bits of the stored code word of the last write, through the
       target pipeline's ``INJECT`` register, which acts on the code word of the next
       node write that the pipeline takes.
     - Engine bench ``+test=ecc``: ``INJECT`` is armed on a ring edge a chosen number of
       clk edges after ``MIG_COMMAND``, found from each migration's outcome, until the
       double error lands in the last write's stored word. The read-back then stops the
       migration without a flip, ``COMMAND_STATUS[3]`` is set and keys go to the owner.
       On release 1.2's RTL the case fails: the copy's last write was stored with a
       double error and the entry was flipped.
   * - 36
     - A migration's read-back returns uncorrectable at edge *E*, so the stopped bit's next
       state is 1, and a ring write of 1 to ``COMMAND_STATUS[3]`` is taken at *E*. Built
       as decode AND data bit 3 into the next state, the clear wins and the stop is lost.
       RTL written as "stop first, then clear" differs from a netlist that clears only
       while the bit is 1 in an unreachable state, which register-by-register
       equivalence does not exclude.
     - serious
     - In release 1.4.1 the clear takes effect only while the bit reads 1. A stop can
       only happen while it reads 0, so the stop wins, and RTL and netlist are written
       the same way.
     - Engine bench ``+test=ecc`` of release 1.4.1: a clearing write taken on the stop's
       own edge leaves bit 3 set, one taken an edge later clears it; it fails on release
       1.4's RTL (``make eco-bench-fails``). Sign-off of ``lpm_dispatcher_eco`` (run 40):
       equivalence of the routed netlist with the patched RTL's synthesized netlist, and
       the RTL check, pass.
   * - 37
     - A metal-only change destroys and reroutes the nets it touches, and the router also
       moves neighbouring wires and clock trunks, so the dispatcher's port registers,
       with a few picoseconds between hold and setup, shift in clock arrival.
       ``[frozen]`` does not see a moved wire.
     - serious
     - The ECO routes its nets in a scratch session in which every other net is held as
       special wiring and splices their wiring into the patched DEF. A goal bounds
       ``nets_rerouted`` by the nets touched, and the changed nets are listed from a
       comparison of the two DEFs.
     - Run 40: ``nets_rerouted`` 30, the nets touched, and 0 cells added, removed,
       moved or resized; ``make eco-compare`` lists 13 new and 17 rewired nets and
       unchanged components, special nets and pins; setup and hold at both corners
       met (runs/release-1.4.1.rst).
   * - 38
     - The flat timing, scan shift, four-state, macro-clock and engine-power checks and
       the top's GDS merge read the dispatcher's folder by a fixed name, so they would
       judge release 1.4's dispatcher while claiming release 1.4.1's.
     - serious
     - The ECO writes a folder of its own with DEF, GDS, netlist, database and views. A
       second engine configuration and GDS merge name it, and the checks take the folder
       and configuration name as variables.
     - Run 40: ``make checks DISPATCHER=lpm_dispatcher_eco TOP_LEVEL=lpm_engine_eco``
       and ``make handoff`` with the same folders; ``make signoff`` judges release 1.4
       and then release 1.4.1.
   * - 39
     - The ``COMMAND_STATUS`` write decode may not exist as a net after flat synthesis,
       and rebuilding the 8-bit address compare takes about ten gates, more than the
       spares near it if they are sized for a few.
     - minor
     - The register block carries two clusters (24 spare gates and four flip-flops),
       and the ECO's net query and spare count are tried on release 1.4's routed
       dispatcher before release 1.4 is frozen.
     - ``make eco-query`` on run 39's routed dispatcher: no decode net; 12 NAND-type,
       12 NOR-type gates and 8 inverters within 25 um of the stopped register against
       6, 6 and 1 needed. Run 40 used 13 of them.
   * - 40
     - The ``[frozen]`` start is the DEF rebuilt in the same checkout, so a rebuild that
       differs from the released base would pass while the metal no longer fits it.
     - minor
     - A committed digest of each level's base layers from release 1.4's run
       (``make base-digest``), checked before the ECO runs.
     - checks/base-layers.ref from run 39; ``make base-digest`` passes on it before the
       change and in ``make checks`` of both releases, and ``make base-digest-fails``
       moves one register by one site and fails.
   * - 41
     - The kit's hold cells match the don't-use pattern, and plain spare flip-flops break
       the rule that every register but the reset synchronizers is a scan register.
     - minor
     - The spare script states the hold cells' exception, and the plan (Test), the
       specification and the integration notes state the spare flip-flops' exception. A
       fix that uses a spare flip-flop lists it under ``except`` with its reason.
     - ``make spares`` checks that no spare is on a chain and that every spare flop has
       D and clock tied low; run 39's chain and shift checks pass with 32 chains, and the
       hand-off's read-back names the spare flip-flops and fails on any other unclocked
       register.
   * - 42
     - The register table says bits [4:0] are read only, and the bench's register sweep
       writes 0x001F to ``COMMAND_STATUS`` expecting no change, which is wrong once bit 3
       clears on a write of 1.
     - minor
     - The register table, Requests that meet and the integration notes change in
       release 1.4.1, and the register sweep runs after a stopped migration.
     - Engine bench ``+test=ecc`` of release 1.4.1: the sweep after a stopped copy
       expects its 0x001F write to clear bit 3 and nothing else.
   * - 43
     - The flow's own extraction reads the dispatcher's port paths 1.4 ps faster at the
       fast corner than sign-off, so a hold check before routing with it would pass a
       path that sign-off fails.
     - minor
     - The ECO checks hold with release 1.4's sign-off parasitics for the untouched nets,
       keeping the dispatcher's hold margin.
     - Run 40: with release 1.4's parasitics the changed dispatcher read +0.8 ps of hold
       at FF, release 1.4's figure, and the new path 93.0 ps; sign-off's own extraction
       then read +0.21 ps, 0.6 ps less than release 1.4 on the same untouched port
       paths.
   * - 44
     - At the top, standard-cell rows lie in the channels and the west margin, as far as
       376 um from the top's region, so clusters in the region alone cannot meet 25 um.
     - minor
     - Clusters lie in every channel and in the west margin, five along each (38.4 um
       apart), and the distance is taken over the top's own logic.
     - ``make spares`` on the top (runs 37 and 39): 46 clusters, 30 of them in the
       channels and the west margin, farthest logic cell 23.2 um.
   * - 45
     - ``rst_n`` falls between two ``clk`` edges while keys are offered on both lanes. At
       E1 the dispatcher's reset register takes 0, but ``key_ready`` was computed at E1
       before the reset was seen, so it is 1 at E2, and the pair transferred there is
       cleared with ``offer`` and ``taken``: two keys lost without a result, against the
       rule that no port accepts a transfer while the logic behind it is in reset.
     - major
     - ``key_ready`` is gated with the dispatcher's reset register, with no path from
       ``key_valid``. The interface's Reset section and the dispatcher's partition reset
       rules give ``key_ready`` at 0 from the first edge. Every other port was checked
       for the same edge: the pipelines refuse a transfer at an edge at which their
       reset input is low, and the ring takes no handshake.
     - Engine bench ``+test=core_reset``: eight resets under lookups at full rate, at
       eight phases, fail any key transfer from E2; ``make bench-reset-fails`` shows it
       failing on the registered ``key_ready``.
   * - 46
     - With ``clk`` at 10 ns and ``ring_clk`` at 4 ns, ``ring_rst_n`` falls just before
       the core's take edge c4 of a ``NODE_COMMAND`` write. Its second ring edge clears
       the station's held write bit, address and data, while the core side is held only
       from its own second edge, so the register block takes a mix of old and cleared
       bits (0x19 as 0x18, 0x00D1 as 0x00C1), a node word written without a fault.
     - major
     - The held access has no reset: it is loaded only when an access starts and used
       only under the request. ``read_value`` was already cleared only while the
       synchronized request is low. The crossing entries give the reason across resets.
     - The station's ``held_access`` assertion (the held access does not change at any
       ``clk`` edge from the request's first sampling to the core's take) with engine bench
       ``+test=reset_access``: ring and core resets at every gap around c1 to c4 at
       ``clk`` 10 and 20 ns; ``make bench-reset-fails`` shows it failing on the old
       reset.
   * - 47
     - Flat timing in shift read ``scan_en`` held at 1 at the port, which closes every
       clock gate in the timer, so 3,798, 4,909 and 3,602 registers of the pipeline,
       dispatcher and top were untimed, and the check counted no unconstrained endpoint.
     - major
     - The flat check holds ``scan_en`` at the scan registers' SE pins in shift, as the
       hand-off's constraints do, and fails on any unconstrained endpoint in either mode.
     - ``make flat-timing`` in run 46; ``make flat-timing-shift-fails`` keeps the port
       held and must fail on unconstrained endpoints in shift alone.
   * - 48
     - The integration notes gave the clock insertion (369.5 ps at SS) and the clocks'
       phase allowance of release 1.0. A chip that balances its tree to 369.5 ps clocks
       the block about 40 ps early, more than the hold margin at ``res_ready``.
     - minor
     - The notes' clock, phase and port tables come from the released layout's flat
       timing (``make flat-timing`` writes the margins and the clock arrival).
     - Run 46's flat timing files.
   * - 49
     - With ``clk`` at 20 ns a node write completes in ``COMMAND_STATUS`` before it
       reaches stage 7 (23 cycles, 460 ns), and a ring read returns sooner than that, so
       a core reset right after the completion loses a write that the host need not
       repeat by the stated rule.
     - minor
     - The rule holds at the stated period, and with a slower ``clk`` the host also
       repeats each node write completed less than ``3 * STAGES`` cycles before
       ``rst_n`` fell.
     - None: a document change.
   * - 50
     - With ``clk`` at 10 or 20 ns busy stays 1 for far more than 8 ring cycles, so a host
       on a shared chain that waits 8 ring cycles starts an access that is refused.
     - minor
     - The bound of 8 ring cycles holds at the stated period, and a slower ``clk`` gets
       its own bound, 7 ``clk`` cycles and 6 ring cycles, from the handshake.
     - None: a document change.
   * - 51
     - The station's ``held_access`` assertion stops legal ring resets. With ``clk`` at
       20 ns and a ring reset between c3 and c4, the core takes the write at c4, the ring
       reset's core copy clears the core side at c5, and the host's next write loads the
       held access before c6, where the check, evaluated on ``request_core`` from before
       c5, fails. With ``clk`` stopped between c1 and c4, a ring reset and a new write
       before ``clk`` runs again, it compares across the stop and fails at ``clk``'s first
       edge. The ports are right in both cases.
     - major
     - The window closes at an edge at which either reset holds the core side, and once
       the core has taken the request. Across a stop, the check asks only that the access
       was loaded 1 ns or more before ``clk``'s first edge, the crossing's bound.
     - Engine bench ``+test=ring_reset``, handshake cases: ring resets at every ring cycle of a
       handshake at ``clk`` 20 ns, and ``clk`` stopped after each of the first eight
       edges; ``make bench-held-access-fails`` shows it failing with release 1.5's check,
       and the check failing when ``clk`` resumes inside the 1 ns.
   * - 52
     - With ``clk`` stopped after c2 or c3 and a ring reset, the core side still acts
       on the cancelled request at the first two edges after ``clk`` runs again and takes
       what the station holds then. A write that the host starts in the meantime is taken
       twice, and whole only if its data word entered 1 ns or more before the first of
       those edges.
     - minor
     - None in logic. The core side cannot see the reset without ``clk``, so a mend would
       have the ring side refuse every core-domain access after a ring reset until the
       core side answers, which changes the reset rules at a slow ``clk``. The interface
       and the integration notes state the limit.
     - ``+test=ring_reset``'s handshake cases with the data word 13 ns ahead of the
       restart; the early restart of ``make bench-held-access-fails``.
   * - 53
     - A ring reset that falls after the third ``clk`` edge after *D* (the core's take is at
       the fourth) and before the handshake ended can leave the acknowledge at 1 until the
       core side is held, two ``clk`` edges after the fall, and the station refuses every
       core-domain access with overrun while busy reads 0 until the ring side sees it
       fall. With ``clk`` stopped that lasts until ``clk`` runs, and with ``clk`` at 20 ns
       it can reach the first access after a two-cycle reset.
     - minor
     - A stated limit: the host repeats an access that set overrun.
     - ``+test=ring_reset``'s handshake cases: ``clk`` stopped after the fourth to eighth edge, and
       the refusals that the 20 ns sweep predicts from its ``clk`` edges.
   * - 54
     - The integration notes gave release 1.0's scan chains (dispatcher chains of 852) and
       power (236.3 mW), so a test program reads bits 2 and 5 without their inversion.
     - minor
     - The chain table, the load time, the static drop and the power come from the
       released layout.
     - Run 46's chain files and sign-off.
