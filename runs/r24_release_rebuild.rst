================================================
R24 Release 1.0 rebuilt from a clean checkout
================================================

Release 1.1 changes only the top, by an ECO on release 1.0's routed
database, so release 1.0 must still come out of ``make`` exactly as runs
R21 and R22 built it. This run cloned the repository at 1a4e3cf (the last
commit of release 1.0's documents, with ``rtl/``, ``flow/`` and
``constraints/`` as at 460a35c) into an empty folder with an empty build
folder and ran ``make layout part-views``. Both levels went from synthesis
to the filled GDS and the partition's views in 8 minutes, most of it the
kit's fill.

The result was compared with the build of R21 and R22 by
``make release-compare``, which digests the synthesized netlists, routed
databases, DEF, SPEF, the partition's LEF and Liberty views, and the GDS
of both levels, and compares the digests with ``runs/release_1.0.sha256``,
written from R21 and R22's build by the same script.

======================================= ========================
File (both levels unless named)         Against R21 and R22
======================================= ========================
synthesized netlist                     equal, byte for byte
routed database, DEF, SPEF              equal, byte for byte
partition LEF and Liberty (3 corners)   equal, byte for byte
GDS and filled GDS                      equal by content
======================================= ========================

The GDS files differ in their bytes, and only in the dates that a stream
writes into its library header and into every structure header (2,034
bytes of the partition's 27 MB GDS). ``layout_digest.py`` leaves those
dates out, and KLayout's ``strmcmp`` found the four pairs equal. Nothing
else differs.

The check was seen to fail on a bad input: ``make release-compare-fails``
changes one digest of the committed list and is caught. The comparison
runs again in every ``make signoff`` (run R27).

Not compared: the logs, the pictures and the reports of the flow, whose
run times and paths differ between builds.
