.. ===========================================================================
.. rel1_release.rst   release 1.0 from a clean checkout
.. ===========================================================================

================================================
Run rel1: Release 1.0 from a Clean Checkout
================================================

1 Run
=====

A clean clone of commit 80aad61, with ``build/`` linked to an empty folder
and ``HOME`` set to an empty folder, ran ``make signoff`` at twelve threads
(``THREADS`` as the Makefile pins it) from 10:15 to 14:21 UTC on
2026-12-26, with nothing else running on the machine until its last six
minutes, when the release run (section 2) began beside its own target
checks and scan flush. The flow is that of
run r09e (commit 45eb638 with the ECO route of commit ffce7fb); the
commits since then write the ECO route's marker report under its own name
(commit a7e575d), move the stage stamps into place through a temporary
file (commit b6992b3), empty ``signoff/pending`` and change documents.

The stages took the following times, read from the build folder's file
times.

=========================  ==========  ==============================================
Stage                      Time (s)    Result
=========================  ==========  ==============================================
synthesis                  64          ``wpq_slice.synth.v``
floorplan                  25          stamp equal to run r09's
power grid                 147         stamp equal to run r09's
placement                  484         database byte for byte run r09's
clock tree                 391         database byte for byte run r09's
global route               726         database byte for byte run r09's
detailed route             5,416       19,125 violations after the first
                                       iteration, 0 at the end; database byte for
                                       byte run r09's
ECO stage                  4,360       139 cells, 276 + 87 nets; router
                                       1,840 / 378 / 340 / 5 / 0, as in run r09e
final, GDS                 283         ``final.odb`` byte for byte run r09e's
views to scan flush        2,841       views, view checks, sign-off, own target
                                       checks, scan flush
=========================  ==========  ==============================================

The whole ``make signoff`` took 4 hours 6 minutes. The tree stage's stamp
differs from run r09's by one message number in its script (commit
1518bd5), and its database is the same.

2 Results
=========

The chain of ``make signoff`` passed every part: the views (the small ones
copied into the clone's ``views/`` left its checkout unchanged, so the
committed views are this run's byte for byte), the view checks (LEF with
889 ports and two supply pins; each model within its bound of flat timing
at SS, TT and FF), the sign-off run, the own target checks (utilization,
SLVT share, hold buffers, clock tree with the 16 offsets, clock slew in
both modes) and the scan flush of all ten chains. The clock-slew check
passed only because the SDC sets no clock-path transition limit, so it
measured nothing; it has since been dropped (record "Run eco1: Registered
Ring Outputs as a Functional ECO", section 5). Its sign-off run ended

::

    SIGNOFF PASS wpq_slice: 30 passed; not applicable: lock, frozen,
    antenna, levels

with the record check comparing the run's figures to ``runs/signoff.csv``
(17 of 17). Lock is not applicable in the clone, which has no locked
limits beside it to compare; ``signoff lock`` in the working checkout
passes. The 99 figures of its report equal those of run r09e's recording
run but for the RTL simulation's run time (7.2 s against 5.8 s).

The release run then ran on the same build, from 14:15 to 14:45, at eight
jobs (beside the own target checks and the scan flush for its first six
minutes):

::

    signoff run signoff/wpq_slice.toml --release -j 8 --out build/signoff_release
    SIGNOFF PASS wpq_slice: 30 passed; not applicable: lock, frozen,
    antenna, levels

Its report has ``release`` true and no check left out. Its figures:
setup +4.656 ps and hold +0.49 ps (func and shift, SS to FF), 37,799
timed endpoints, cell area 7,314.9 um\ :sup:`2`, die 45,826.8
um\ :sup:`2` at an aspect of 1.4998, wire 741,314 um, power 97.196 mW,
drain 10.651 GB/s, 45,321 synthesized cells.

The GDS and SPEF views carry the date of the run that wrote them. Read
record by record, the GDS equals run r09e's but for the dates of its
library and structure headers (12,531,125 records each), and the SPEF
equals it but for its ``*DATE`` line; the gate netlist is byte for byte
the same. Their sizes and checksums are in the integration notes
(section 6).

3 Open
======

* Hold is met with little to spare: +0.5 ps at FF and +2.9 ps at SS,
  where the ECO stage's hold repair aims at 5 ps (integration notes 6.1).
* The mutant ``GAP_COUNT`` bit 19 survives in the full slice; the
  ``event_count`` unit bench reaches it.
