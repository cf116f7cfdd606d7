Release 1.0
===========

Release 1.0 is the layout of commit f6b8d31 as run 26 built and judged it in a clean
checkout (runs/closure-signoff.rst). It is not signed off: ``lpm_pipeline`` is open on its
mutant score and ``lpm_engine`` on its levels check, which waits for the pipeline. The
dispatcher gives SIGNOFF PASS. ``signoff run --release`` was not run, since its bars
allow nothing open.

Hand-off views
--------------

``make handoff THREADS=4`` ran in the same checkout after ``make signoff`` and ``make
checks``, in 219 s. It wrote 36 files, each level's GDS, LEF, Liberty at three corners,
netlist with scan, SPEF at three corners from sign-off's extraction, DEF and stand-alone
SDC for function and shift, and read every view back in 30 sessions::

    manifest: 36 files, commit f6b8d31efd01
    PASS readback: 30 sessions read every view without a warning or an error

The manifest's first lines and the engine's own views:

::

    commit: f6b8d31efd01 (f6b8d31efd0164d13f4041b8ed584af00cb4b34d, work tree clean)
    run: make handoff, started 2026-12-21 08:55:46 UTC, THREADS=4, manifest written 2026-12-21 08:59:25 UTC
    36fd9812...  lpm_engine/lpm_engine.gds  copy of build/lpm_engine/final.gds, from make gds-lpm_engine
    fd99de05...  lpm_engine/lpm_engine.lef  written by this run, flow/handoff/abstract.tcl from build/lpm_engine/final.odb
    90d9b00b...  lpm_engine/lpm_engine.v    written by this run, flow/handoff/netlist.tcl from build/lpm_engine/final.odb
    3d698910...  lpm_engine/lpm_engine_slow.lib  written by this run, flow/handoff/model.tcl and sign-off's slow parasitics

The LEF, netlist and timing models have the checksums that run 25's hand-off gave, from
the same layouts.

In function, each level's slack read back from the hand-off views lies within 0.8 ps of
sign-off's (pipeline setup 1.5 ps against 1.6 ps at SS, dispatcher hold 0.6 ps against 0.2 ps
at FF). In shift, OpenSTA leaves the registers behind clock gates untimed with ``scan_en``
at 1 (3,798 endpoints in the pipeline), which sign-off times.

Not checked at release: the GDS is compared with sign-off's by checksum only, and the
router reads each LEF with its DEF without routing against it.
