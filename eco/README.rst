The scan_out ECO of release 1.1
===============================

These files made release 1.1: an AND2 gate with ``scan_en`` on each
``scan_out`` bit, added as a functional ECO to release 1.0's routed database,
with its own sign-off configuration, patches, tests and hand-off (run records
*The scan_out ECO of release 1.1 on release 1.0's routed database* and *The
release run of release 1.1 (6020a72)*).

The layout now builds the same gates in the scan stitch stage, so nothing
here is part of the build or of CI. The files run at commit 6020a72, where
``eco.mk`` and ``eco_tests.mk`` sat in ``mk/`` and
``trento_cse_scan_out.toml`` in ``signoff/``. The patches no longer apply to
the files of later commits.
