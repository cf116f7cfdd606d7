Dispatcher sign-off
===================

The dispatcher was taken through four whole sign-off runs at eight stages, and the last
signed it off. Placement, equivalence, timing, routing, DRC and LVS passed in each of
them, and the static drop failed in the first two.

Run 6. The drop reached 4.5% of the supply in the rows at the east edge of the band.
The via stacks of the east M5 pair had been taken out of the band, so that the band pins
on M4 could cross it, and those rows were then fed over nearly 10 um of M1 and M2 rail
from the next pair. The stacks were put back, and global routing now keeps no reserve on M4, which
gives the band pins their tracks.

Run 8. The drop was 1.42% on VSS and 1.30% on VDD, against 1%, at the east edge of the
band (44.6, 76.1 um), where the output buffers of the band's buses stand.

::

  FAIL  ir           0 of 2 items passed, 527 s
          fail drop/VDD: 1.3044 % (at most 1), 9.13 mV at hold5803 (44.577, 76.41)
          fail drop/VSS: 1.4197 % (at most 1), 9.94 mV at output1654 (44.604, 76.14)

The drop rose steadily from 5.4 mV at the SRAM column to 9.9 mV at the east edge, even
under the last pair, so the east half of the band needed more M5, not only a shorter rail
at the edge. A single extra pair 1.6 um from the edge brought it to 1.0%, measured with
the sign-off's own grid script on the new layout and the cell powers of run 8. Each pair over the east half is now
copied with its via stacks halfway to the next one, and the last one 1.6 um from the
edge, which brings the drop to 0.70%. The copies run the full height. Copies that stopped
at the first M6 strap beyond the band would have kept the north and south pins on their
tracks, but that layout missed setup by 1.5 ps on two output ports, and it was dropped.

The first layout with the extra pairs missed hold by 0.7 ps at the fast corner on
``return_data[0][38]``, whose setup had 18 ps to spare. Repair on routed wires only adds
buffers, and there it added none. After that repair, the hold and port buffers of a port
path short of 2.5 ps of hold now take the RVT cell of the same size, which fits the same
wires, wherever every path through the buffer keeps 3.5 ps of setup. This changed 17
buffers in the dispatcher and none in the pipeline.

Run 9. Every layout, timing and equivalence check passed. The run took 15 minutes and 39
seconds with twelve jobs. The bench's ``ecc`` test failed on the RTL as well as on both
netlists, after commit 35c8f9b changed the bench and with further bench edits not yet
committed, so bench, gatesim, coverage and mutants failed with it.

::

  PASS  slack        36 of 36 items passed, 125 s
  PASS  ir           2 of 2 items passed, 746 s
  PASS  drc          3 of 3 items passed, 733 s
  FAIL  bench        14 of 15 items passed, 701 s
          fail run/test=ecc: BENCH FAIL ecc: after each pipeline copied swept nodes onto
            itself: CORRECTED_COUNT: station 1 register 10 reads 0407, expected 0508
  SIGNOFF FAIL lpm_dispatcher (not signed off): 23 passed; failed: bench, coverage,
    mutants, gatesim

=================================== ========== ========== ==========
Dispatcher                          Run 6      Run 8      Run 9
=================================== ========== ========== ==========
setup slack, slow (ps)              +0.6       +4.0       +3.0
hold slack, fast (ps)               +2.7       +1.5       +1.5
static drop, worst net              4.5%       1.42%      0.70%
=================================== ========== ========== ==========

Run 10 judged the same layout in a clean checkout of the branch, with the bench as
committed. Every check passed, the mutant check with 26 of 30 (86.7%) and 17 of 20 in
control logic. The lock check was not applicable there, because the checkout has no
shared lock beside it, and it had passed in every earlier run. With the machine shared,
the run took 34 minutes and 42 seconds with seven jobs.

::

  PASS  mutants      3 of 3 items passed, 1991 s
  SIGNOFF PASS lpm_dispatcher: 26 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, goals, faults, record

In run 8 the mutant check caught 26 of 30 (86.7%), and it failed only because the
pending list still held a row for it. Run 9 could not judge the mutants, because the
bench failed with no mutant in place. The extra straps moved 51 pins on the north and
south edges (``clk``, the ring, reset and scan ports) to free tracks, so the top
must take the new abstract. Global routing ended with an overflow of 4 tracks on M2,
which detailed routing cleared with no markers.

Run 18 judged the same layout again, after the reset synchronizers' test bypass in the
top's RTL became one AND-OR cell (bcb9781). The bench of every level reads that file, so
the top's levels check no longer took run 10 as current. The run was made in a clean
clone of 42ef42f beside the shared lock, with the bench as committed there, and took
19 minutes with eight jobs. Every check passed. The mutant check caught 28 of 30
(93.3%) and 18 of 20 in control logic, since the bench has gained tests since run 10.

::

  PASS  mutants      3 of 3 items passed, 1123 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lpm_dispatcher: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults

Setup slack at the slow corner is +3.0 ps and hold slack at the fast corner +1.5 ps,
as in run 10, and the static drop 0.70%.

Run 20 judged the layout once more at 9b32a53, because the bench had gained a reset test
for the dispatcher's station after run 18 (b50e1f0), and the top's levels check takes a
partition's run as current only with the same bench. Every check passed again in 18
minutes with eight jobs, the mutant check with 28 of 30 (93.3%) and 19 of 20 (95%).

::

  PASS  mutants      3 of 3 items passed, 850 s
  SIGNOFF PASS lpm_dispatcher: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults
