The top on the 483 um die
=========================

The top region was narrowed from 46 to 40 um (3f2bd3e), which brings its starting
utilization from 45.2% to 51.9% and the die to 483 x 191.82 um (92,649 um², goal 92,700).
The partitions were rebuilt at the same time for the ring station change (ccf38e8), so
the first top on the new outline also had new partition abstracts.

Run 22: layout groups on the new outline
----------------------------------------

Sign-off was run on every level with the layout and timing groups only (placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, crossings; no DRC at the top), on the layouts
that 3f2bd3e builds with ``THREADS=4``.

============== ================ ================ =========================================
Level          Setup at SS      Hold at FF       Failed
============== ================ ================ =========================================
lpm_pipeline   +3.2 ps          +2.5 ps          none
lpm_dispatcher +1.4 ps          +0.5 ps          none
lpm_engine     +73.2 ps         +9.6 ps          routing (4 markers), ir (a supply point)
============== ================ ================ =========================================

The top's IR check stopped on its configuration::

    error drop/VDD: power.sources: ['M9', 482.4, 7.2] lies on no wire of VDD

The supply points keep the 43.2 um pitch of the chip's grid from x = 7.2 um, and on the
483 um die the twelfth VDD column falls past the rail's last strap at 471.6 um. That
column now lands on the last strap (c1abfcb).

The routing check found four end-of-line keep-out markers on M4 at two dispatcher
outputs (``node_out_0_write`` and one more), at the corners of each pin's inner end::

    Lef58EolKeepOut/M4: _05615_ and inst:u_dispatcher at 50.597 184.512 um

The dispatcher's own via to the pin stands 7 nm past the pin's inner end, and its
abstract carries that pad as an obstruction, so the check sees foreign metal inside the
keep-out of a line end that is in fact one piece of metal with the pin.

Run 23: obstructions cut back from the pins (rejected)
------------------------------------------------------

Three versions of the partition abstract were tried, each cutting the obstructions out
of a window of the keep-out's size (31 nm ahead of a pin's end, 13 nm beside it), and
the top was routed again on each. The router's own markers on the finished top:

============================================================ ================
Window                                                       Router markers
============================================================ ================
none (run 22)                                                0
around the whole pin                                         3,218
only ahead of the pin's inner end, supply pins included      1,666
only ahead of a signal pin's inner end                       1,690
============================================================ ================

Every opening in the obstructions let the router reach the pins from inside the
partition, with vias and wires beside the partition's own metal (1,406 metal spacing
markers on M4 to M6 in the last version). The cut was taken out again. The abstract
still drops only the obstructions that repeat a pin's own shape (1e4cb90).

Run 24: partitions rebuilt with lockup latches
----------------------------------------------

The partitions were rebuilt from the floorplan with the scan chains' lockup latches
(aafcb0d) and the routed hold repair at 2 ps (bb1603f), and the top on their new
abstracts. The dispatcher's wires at its pins came out differently, and the top's
routing check passes with no marker (``signoff run --only routing``, 298 s). The top's
flow timing after routing was setup +68.1 ps at SS and hold +10.6 ps at FF, with no
router marker.

Not checked: whether another dispatcher route can bring back a pad past a pin's end.
The top's routing check in every whole run is what shows it.
