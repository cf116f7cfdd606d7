Release 1.5, port windows: development runs 41 to 44
=====================================================

Release 1.5 changes the RTL of every level: ``key_ready`` is gated with the dispatcher's
reset register, the ring stations' held access loses its reset, and release 1.4.1's
``COMMAND_STATUS[3]`` change moves from its patch into ``rtl/``. Every level was laid out
anew. Runs 41 to 44 were made in working build folders at 4 threads a level. Their
timing is the flow's own, after final extraction, unless a line names sign-off's slack
check (``signoff run --only slack``). None of them is a release run.

A rebuild of release 1.4 at 456b157 on this machine, at 6 threads, gave base layers equal
to run 39's record (``make base-digest``), and it served as the trial of the changed flat
timing check below.

Run 41: scan enable held at the scan registers in the flow
----------------------------------------------------------

The first layout also held ``scan_en`` at the scan registers' SE pins in the flow's shift
mode, as the flat check now does, so that the gated registers would be repaired in
shift. That changed the tree's alignment in function as well. On the pipeline the input
registers came to copies of 4 of 20 leaves on the mean, against 5 of 38 with the port
held on the same placement:

============== ============= ============== ====================
Level          Setup at SS   Hold at FF     Worst
============== ============= ============== ====================
lpm_pipeline   -7.5 ps       -4.0 ps        ``scan_out[2]``, ``node_data[51]``
lpm_dispatcher -3.9 ps       +0.5 ps        ``key_out_0_dest[11]``
============== ============= ============== ====================

On release 1.4's layout the flat check with the SE pins held found every endpoint
constrained and shift hold at +5.3 ps (FF) and +24.8 ps (SS), on the flow's extraction,
so the flow went back to the port held at 1 and leaves the gated registers' shift timing
to sign-off and the flat check.

Run 42: the dispatcher's north-west corner
------------------------------------------

With the port held again the pipeline met (+1.5 ps and +0.3 ps). The dispatcher missed
setup at SS by 6.2 ps, and fifteen of its key input registers had windows below zero.
All of them hung from one leaf, ``clknet_leaf_86_clk`` (BUFx4, 21 loads) in the north-west
corner, which came out 12 ps late at FF and 8 ps late at SS against the mean. The nearest
leaf on the mean lay 27 um away, beyond the 15 um within which the alignment moves an
input register to a copy of a leaf:

::

    u_ingress.port_handle_0[7]$_DFF_P_  setup -9.4 hold 3.9 dSS 8.3 dFF 11.9 leaf clknet_leaf_86_clk
    u_ingress.port_dest_1[26]$_DFF_P_   setup -7.6 hold 3.6 dSS 7.9 dFF 11.3 leaf clknet_leaf_86_clk

Run 43: a wider reach
---------------------

The dispatcher's input registers may now move to a copy of a leaf on the mean up to
30 um away, and are aligned again at global routing as the pipeline's are. The tree step
moved 87 registers (53 before), and every window came out positive but split toward
hold: setup -1.0 ps and hold +4.7 ps on ``port_dest_1[23]``. The hold buffers had been
sized on estimated wires, and the routed stage only slowed buffers or changed a cell's
threshold.

Run 44: window sizing
---------------------

At these loads a larger buffer is the slower one, and it scales more between corners,
so the routed stage now gives each hold or port buffer on a short port register's input
chain, through a reset gate, the size and threshold that best balance setup at SS
against hold at FF, hold counted 1 ps short. A first version let the resized cells
legalize freely, and 180 of them moved, whose new wires missed setup by 19.5 ps; cells
now grow only into free room in their row, and the sizing runs twice, since the new
wires move other port paths. Flow timing then read the dispatcher at +1.1 ps of setup
and +2.0 ps of hold, and the pipeline at +2.2 and +0.4 ps.

Sign-off's slack check on that pipeline missed setup by 0.04 ps on ``key_dest[23]``,
whose window there was 0.24 ps against 3.4 ps in the flow: sign-off's extraction put the
reference register 1.9 ps later and ``key_dest[23]``'s clock 1.2 ps earlier at SS. On
sign-off's own parasitics, threshold swaps of its chain gave at most -0.04 ps, while the
register's larger sizes, with their shorter hold time, widened the window to 5.8 ps:

::

    BUFx2_L BUFx2_R BUFx2_L AND2x4_L SDFHx2_L   setup -0.04 hold 0.28  (as laid out)
    BUFx2_L BUFx2_L BUFx3_L AND2x2_L SDFHx4_L   setup  2.73 hold 3.06

The window sizing now tries the register's own sizes and thresholds too, scored on its
D and scan inputs and the paths it launches. ``key_dest[23]`` kept its size, because its
row had no room, but sign-off's slack check on the result passed both partitions:

============== ============= ============== =============
Level          Setup at SS   Hold at FF     Flow's figures
============== ============= ============== =============
lpm_pipeline   +1.80 ps      +1.02 ps       +2.2, +0.6 ps
lpm_dispatcher +1.17 ps      +1.39 ps       +1.1, +2.0 ps
============== ============= ============== =============

The flow rebuilt these layouts bit for bit from a clean checkout in run 45, the first
release run (runs/release-1.5.rst).
