.. ===========================================================================
.. rel2_release.rst   release 1.1 from a clean checkout
.. ===========================================================================

================================================
Run rel2: Release 1.1 from a Clean Checkout
================================================

1 Run
=====

A clean clone of commit a0e617d, with ``build/`` linked to an empty folder
and ``HOME`` set to an empty folder, built release 1.0 at twelve threads
(``THREADS`` as the Makefile pins it) from synthesis to its routed
database on 2026-12-27 from 00:16 UTC; the session that ran it ended in
release 1.0's ECO stage. In the next session the clone was brought to
commit bbf1213, and ``make gds`` built release 1.0's ECO stage, final
stage and GDS in the same build folder (06:51 to 08:21). The clone was
then brought to commit b0c7d2f, which adds the swap stage of run eco4
and its views, and ran ``make signoff`` from 08:22 to 11:54: the ECO of
release 1.1, the views of both levels and their checks, the sign-off run
of each level, the own target checks and the scan flush of both. The
commits between a0e617d and b0c7d2f change no script, constraint, RTL or
Makefile that a release 1.0 stage reads. Before the sign-off runs began,
the clone was brought to commit a90869d, which adds the ECO level's rows
of ``runs/signoff.csv`` (from run eco4's sign-off run) and empties
``signoff/pending``, and changes no stage's input. Other runs shared the
machine during the ECO's route and views (run eco4's sign-off runs and a
test-command run), at lower priority.

The stages took the following times (stage reports of the build).

=========================  ==========  ==============================================
Stage                      Time (s)    Result
=========================  ==========  ==============================================
release 1.0 detailed       5,730       database byte for byte run rel1's
route
release 1.0 ECO stage      5,366       database byte for byte run rel1's
release 1.0 final          154         ``final.odb`` byte for byte run rel1's
ECO start, cones, stitch   100         databases byte for byte run eco4's (and eco3's)
ECO route                  6,232       router 1,372 / 87 / 71 / 0 violations after
                                       each iteration (run eco3's record gives the
                                       counts before each iteration's last check,
                                       1,178 / 72 / 71 / 0); every fixed wire as it
                                       was; database byte for byte run eco3's
ECO swap                   27          three swaps
ECO final                  127         ``final.odb`` and netlist byte for byte run
                                       eco4's
=========================  ==========  ==============================================

2 Results
=========

The chain of ``make signoff`` passed every part (exit 0):

* the views of both levels and their checks: the small views that it
  copied into the clone's ``views/`` and ``views/wpq_slice_eco1/`` left
  its checkout unchanged, so the committed views are this run's byte for
  byte; LEF with 889 ports and two supply pins; each model within its
  bound of flat timing at SS, TT and FF; the ECO level's abstract pins as
  release 1.0's, and no arc from a ring input to a ring output;
* the sign-off run of release 1.0:

  ::

      SIGNOFF PASS wpq_slice: 30 passed; not applicable: lock, frozen,
      antenna, levels

* the sign-off run of release 1.1, with the record check comparing its
  figures to the rows of run eco4 (17 of 17):

  ::

      SIGNOFF PASS wpq_slice_eco1: 31 passed; not applicable: lock,
      antenna, levels

* the own target checks on both final databases (release 1.1:
  utilization 53.95% on release 1.0's placement, SLVT 1.99% of 53,405
  cells, hold buffers 4.97% of the standard-cell area, ``clk_core``
  insertion 326.5 ps at SS, skew 45.7 ps at SS and 36.5 ps at FF, 16
  offsets within their targets);
* the scan flush of all ten chains on both netlists, chain 9 at 80 flops
  on release 1.0's and 89 on release 1.1's, no error in 256 cycles on any
  chain.

Lock is not applicable in the clone, which has no locked limits beside it
to compare; ``signoff lock`` in the working checkout passes, and the
release run of section 3 on run eco4's build includes it.

3 Release Runs
==============

The release run of the ECO level ran on the clone's build from 11:47 to
12:21 at eight jobs (beside the last own checks and the scan flush of
``make signoff`` for its first seven minutes):

::

    signoff run signoff/wpq_slice_eco1.toml --release -j 8 --out build/signoff_eco1_release
    SIGNOFF PASS wpq_slice_eco1: 31 passed; not applicable: lock, antenna,
    levels

Its report has ``release`` true and no check left out. The same release
run on run eco4's build in the working checkout, whose ECO database is
byte for byte this run's, from 10:16 to 11:44 at three jobs, also
compared the locked limits:

::

    signoff run signoff/wpq_slice_eco1.toml --release -j 3 --out build/signoff_eco1_release
    SIGNOFF PASS wpq_slice_eco1: 32 passed; not applicable: antenna, levels

Release 1.0's level was not run again with ``--release``; its release run
is run rel1's, and this run's ``make signoff`` passed it on databases
byte for byte run rel1's.

The 104 figures of the clone's release run equal those of run eco4's
recording run (``runs/signoff.csv``) but for the RTL simulation's run
time: setup +9.890 ps at SS, +82.17 ps at TT, +115.78
ps at FF; hold +3.265 ps at SS, +5.150 ps at TT, +0.674 ps at FF; 37,836
timed endpoints; cell area 7,326.0 um\ :sup:`2`; wire 742,790 um; power
96.932 mW; drain 10.651 GB/s; 45,486 synthesized cells. The views' sizes
and checksums are in the integration notes (section 7.4).

4 Open
======

* Hold inside the block is met with little to spare: +0.7 ps at FF and
  +3.3 ps at SS on release 1.1 (integration notes 6.1).
* The mutant ``GAP_COUNT`` bit 19 survives in the full slice; the
  ``event_count`` unit bench reaches it.
