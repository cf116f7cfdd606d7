Release 1.0
===========

Release 1.0 is the layout of commit 474eb9a as run 25 built and judged it in a clean
checkout (runs/closure-signoff.rst). It is not signed off: ``lpm_pipeline`` is open on its
mutant score and ``lpm_engine`` on its levels check, which waits for the pipeline. The
dispatcher gives SIGNOFF PASS. ``signoff run --release`` was not run, since its bars
allow nothing open.

Hand-off views
--------------

``make handoff THREADS=4`` ran in the same checkout after ``make signoff`` and ``make
checks``, in 202 s. It wrote 36 files, each level's GDS, LEF, Liberty at three corners,
netlist with scan, SPEF at three corners from sign-off's extraction, DEF and stand-alone
SDC for function and shift, and read every view back in 30 sessions::

    manifest: 36 files, commit 474eb9a4cb46-dirty
    PASS readback: 30 sessions read every view without a warning or an error

The manifest marks the work tree dirty for one file, runs/signoff.csv, which the sign-off
runs themselves rewrote with ``--record``. Its first lines and the engine's own views:

::

    commit: 474eb9a4cb46-dirty (474eb9a4cb46565ed11077976813d7f8b6e22174, work tree dirty, 1 tracked files changed)
      changed: runs/signoff.csv
    layout: lpm_engine, build/lpm_engine/final.def written 2026-12-21 06:05 UTC, newest commit then 474eb9a
    8db2e420...  lpm_engine/lpm_engine.gds  copy of build/lpm_engine/final.gds, from make gds-lpm_engine
    fd99de05...  lpm_engine/lpm_engine.lef  written by this run, flow/handoff/abstract.tcl from build/lpm_engine/final.odb
    90d9b00b...  lpm_engine/lpm_engine.v    written by this run, flow/handoff/netlist.tcl from build/lpm_engine/final.odb
    3d698910...  lpm_engine/lpm_engine_slow.lib  written by this run, flow/handoff/model.tcl and sign-off's slow parasitics

In function, each level's slack read back from the hand-off views lies within 0.7 ps of
sign-off's (pipeline setup 1.5 ps against 1.6 ps at SS, hold 0.8 ps against 0.6 ps at
FF). In shift, OpenSTA leaves the registers behind clock gates untimed with ``scan_en``
at 1 (3,798 endpoints in the pipeline), which sign-off times.

Not checked at release: the GDS is compared with sign-off's by checksum only, and the
router reads each LEF with its DEF without routing against it.
