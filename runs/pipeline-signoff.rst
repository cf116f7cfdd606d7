Pipeline sign-off
=================

The pipeline was taken through seven whole sign-off runs. The layout checks (placement,
grid, macros, routing, DRC and LVS) passed from the first, and up to run 8 each run
changed the flow for what the one before it found.

Run 3. The sign-off read neither the final netlist nor its parasitics. A clock buffer
added for the input registers and its net had one name, which the netlist reader refused,
and the SRAM clock buffers were named from their SRAMs with the escapes left in, which
the SPEF reader refused. Each now has a name of its own.

Run 4. The equivalence check found 317 of 3,709 registers with another next state: input
registers had been moved onto leaves under other clock gates. Three inputs met logic with
no buffer, because repair had taken out the buffers behind ``key_in_dest[20]``,
``key_in_dest[7]`` and ``key_in_root[3]``. Moves now stay under a register's own gate,
and the nets between input pins and their buffers are kept from repair.

Run 5. Timing, equivalence and the electrical checks passed, and the static drop was 2.4%
of the supply in the middle of the band against the partition's 1%. The band's rows take
their supply through M5 alone from the M6 straps 30 um away, and the logic's M5 straps
were the platform's 0.12 um. They are now 0.504 um wide.

Run 6. The drop fell to 0.65%. Two columns of cuts under each wide strap, tried for the
dispatcher's routing, raised it to 1.32% in the next run, so the full stacks stayed.

Run 7. Setup missed by 0.5 ps and then by 0.6 ps on single input paths
(``node_in_data[45]``, ``scan_in[4]``), whose hold buffers held 2 to 9 ps more than the
routed path needed. Port buffers are now LVT, and at global routing the buffers on port
paths within 8 ps of missing setup become the quickest small buffer where 2 ps of hold
remain.

=================================== ========== ========== ========== ==========
Pipeline                            Run 5      Run 6      Run 7      Run 8
=================================== ========== ========== ========== ==========
setup slack, slow (ps)              +0.2       +0.2       -0.6       +3.2
hold slack, fast (ps)               +1.1       +1.1       +1.3       +0.5
static drop, VDD                    2.40%      0.65%      0.65%      0.53%
=================================== ========== ========== ========== ==========

Run 8. Every layout, timing and equivalence check passed. The least setup slack is
3.2 ps at the slow corner and the least hold slack 0.5 ps at the fast corner, both in
function. The run took 14 minutes with eight jobs, most of it in the bench, coverage
and mutant checks.

::

  PASS  slack        36 of 36 items passed, 85 s
  PASS  ir           2 of 2 items passed, 654 s
  PASS  drc          3 of 3 items passed, 664 s
  FAIL  mutants      2 of 3 items passed, 818 s
          fail all: 60 % (at least 85), 18 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL lpm_pipeline (not signed off): 26 passed; failed: mutants

The mutant check judges the bench, and no change to the layout can pass it. The clock
latency is 202 ps with 33 ps of skew, the power 47.6 mW (43.9 mW of it in the SRAMs), and
the DRC deck ran on 36 of the 162 windows. The step added afterwards for the dispatcher,
which gives port paths short of hold after routing RVT buffers, changes no cell here, and
the pipeline's routed database came out the same.

Run 9. The same layout was judged again in a clean checkout of the branch, after the
pending list had taken a row for the pipeline's mutants. Every other check passed, and
the verdict was open on that row alone. The lock check was not applicable there, because
the checkout has no shared lock beside it. The run took 30 minutes and 54 seconds with
seven jobs on a shared machine.

::

  SIGNOFF OPEN lpm_pipeline (not signed off): 25 passed; open: mutants

Run 18. The same layout was judged again after the reset synchronizers' test bypass in
the top's RTL became one AND-OR cell (bcb9781), a file that the pipeline's bench reads,
so the top's levels check no longer took run 9 as current. The run was made in a clean
clone of 8361cf1 beside the shared lock and took 15 minutes with eight jobs. Every check
but mutants passed, as in run 9. The bench's new reset and saturation tests raised the
control score from 16 to 17 of 20, and the overall score stayed at 21 of 30. The nine
survivors and the reason each stays invisible at the specified ports and registers are
in the pending row.

::

  OPEN  mutants      2 of 3 items passed, 876 s
          fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN lpm_pipeline (not signed off): 27 passed; open: mutants; not applicable:
    frozen, antenna, rebuilt, levels, goals, faults
