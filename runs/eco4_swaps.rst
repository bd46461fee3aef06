.. ===========================================================================
.. eco4_swaps.rst   release 1.1 ECO with threshold swaps after the route
.. ===========================================================================

=====================================================================
Run eco4: Threshold Swaps on the Paths that the ECO Route Moved
=====================================================================

1 Run
=====

Run eco3 (record "Runs eco2 and eco3: the ECO Routed with Release Wires
Fixed") routed the ECO with no router marker and every fixed wire as it
was, but missed five slack goals: setup at SS in the func mode and hold at
SS and TT in both modes came out below release 1.0's sign-off figures, on
release 1.0 paths whose cells and data nets the ECO had left as they were.

Run eco4 is run eco3's routed database followed by a new stage,
``eco/swap.tcl`` (``make eco1-swap``), which gives three release 1.0
cells another threshold flavour of the same footprint, and then the
final stage and the stream-out, on the same build at twelve threads. The
route stage's database is now kept as ``6_route.odb``, and the swap stage
writes ``6_eco.odb``, which the final stage reads. A swap moves no cell
and changes no wire, so the clock arrivals, the register that the input
budgets count from, and the parasitics stay those of run eco3.

2 Choice of the Swaps
=====================

The choice was made in OpenROAD timing sessions at one corner each, as
sign-off times, with sign-off's Liberty files, its parasitics of run eco3
(equal to the flow's ``final.spef`` but for the date line), sign-off's
constraints helper and the ECO level's constraints. Sessions on release
1.0's and run eco3's sign-off databases listed every endpoint under 12 ps
of setup and 8 ps of hold at SS in the func mode, with these results:

* Setup: the same two endpoints in both, ``u_ingress.p_data[281]`` from
  ``host_data[281]`` (+4.656 ps on release 1.0, +3.898 ps on run eco3) and
  ``u_replay.release_entry[4]`` (+10.341 ps, +9.890 ps). The input
  budget's reference register moved (record of runs eco2 and eco3,
  section 4); no other input path lies within 12 ps.
* Hold: the same 60 endpoints in both, each 0.029 to 0.031 ps lower on
  run eco3. Only ``u_ingress.l_data[188]`` (+2.908 ps) lies under release
  1.0's worst (+2.939 ps); the next is +3.265 ps.
* At TT the worst hold path is ``u_ingress.p_data[272]`` to the scan
  input of ``u_ingress.l_data[264]``, a wire with no cell between the
  registers (+4.702 ps on release 1.0, +4.674 ps on run eco3). The
  record of runs eco2 and eco3 and the pending rows named the SS path for
  TT too; that was wrong.

Each candidate swap was then applied in a session of its own at SS, TT
and FF, in both modes, and read on the endpoints that it touches and on
the worst slack of the corner (func mode, ps):

=============================  ===========  ===========  ===========  =============
Swap                           host_data    host_data    host_data    l_data[188]
                               [281] setup  [281] hold   [281] hold   hold SS, TT, FF
                               SS           SS           FF
=============================  ===========  ===========  ===========  =============
none (run eco3)                +3.898       +219.679     +117.474     +2.908, +7.012,
                                                                      +4.903
``input230`` BUFx2 R to L      +26.868      +204.933     +112.548     as above
``input230`` BUFx2 R to SL     +35.081      +198.813     +110.415     as above
``hold15206`` HB3xp67 R to L   +42.629      +183.184     +106.374     as above
``_50390_`` INVx1 L to R       +3.898       +219.679     +117.474     +6.735, +9.332,
                                                                      +6.285
=============================  ===========  ===========  ===========  =============

``input230`` is the input buffer of ``host_data[281]``; its LVT flavour
gains 23 ps of setup at SS and costs 5 ps of the path's 117 ps of hold at
FF, and it keeps the SLVT count and release 1.0's hold buffer as they
were. ``_50390_`` is the one cell between ``u_ingress.p_data[188]`` and
``l_data[188]``; its RVT flavour adds 3.8 ps of hold at SS and costs
4.5 ps of the path's 824 ps of setup. The TT path has no cell between its
registers, so its launching flop, ``u_ingress.p_data[272]_reg``, takes the
RVT flavour, whose clock-to-output is slower; its clock pin loads the
leaf net 0.015 fF less at TT, which the sessions below include.

With all three swaps, sessions at each corner in each mode gave the
following worst slacks and release 1.0's sign-off figures (ps):

======  ======  ===============  ===============  ===============  ===============
Mode    Corner  Setup, swapped   Setup, rel. 1.0  Hold, swapped    Hold, rel. 1.0
======  ======  ===============  ===============  ===============  ===============
func    SS      +9.890           +4.656           +3.265           +2.939
func    TT      +82.169          +81.36           +5.150           +4.702
func    FF      +115.781         +113.86          +0.674           +0.490
shift   SS      +252.294         +252.294         +3.265           +2.939
shift   TT      +473.979         +473.979         +5.150           +4.702
shift   FF      +594.741         +594.74          +0.674           +0.490
======  ======  ===============  ===============  ===============  ===============

The worst setup at SS is now a register-to-register path,
``u_replay.head[3]`` to ``u_replay.release_entry[4]``, and the input path
on ``host_data[281]`` has +26.9 ps, so a later move of the budget
reference by about 1 ps either way no longer reaches the goal.

3 Sign-off of Run eco4
======================

The swap stage took 29 s; ``make eco1-views`` wrote models whose
``host_data[281]`` arcs moved by about 21 ps and whose constraint arcs of
18 other ``host_data`` inputs moved by hundredths of a picosecond (their
capture registers share a leaf net with the swapped flop), and ``make
eco1-check-views`` passed (pins as release 1.0's, each model within its
bound of flat timing at SS, TT and FF, no arc from a ring input to a ring
output). The sign-off run of the ECO level, at four jobs with
``--record``, beside the detailed route of the clean-checkout run of
release 1.1 on the same machine, ended:

::

    signoff run signoff/wpq_slice_eco1.toml --record -j 4 --out build/signoff_eco1
    SIGNOFF FAIL wpq_slice_eco1 (not signed off): 30 passed; failed:
    routing; not applicable: antenna, levels, record

The routing check's own detailed route of one tile was killed for memory
(``openroad exited with -9``; the kernel's log names it, at 9.4 GB) while
the other run's router held 32 GB of the machine's 47 GB; its other five
items passed. The run is therefore not a sign-off of run eco4, and the
routing check is run again in the release run. Every other check passed,
the goals among them (24 of 24), and the run wrote the ECO level's rows
of ``runs/signoff.csv``. Its slack figures equal those of the sessions of
section 2 to the femtosecond.

==========================  ==============  ==============  ==============
Figure                      Release 1.0     Run eco3        Run eco4
==========================  ==============  ==============  ==============
setup, func, SS             +4.656 ps       +3.898 ps       +9.890 ps
setup, func, TT             +81.36 ps       +82.17 ps       +82.17 ps
setup, func, FF             +113.86 ps      +115.78 ps      +115.78 ps
setup, shift, SS            +252.294 ps     +252.294 ps     +252.294 ps
setup, shift, TT            +473.979 ps     +473.979 ps     +473.979 ps
setup, shift, FF            +594.74 ps      +594.74 ps      +594.74 ps
hold, SS (both modes)       +2.939 ps       +2.908 ps       +3.265 ps
hold, TT (both modes)       +4.702 ps       +4.674 ps       +5.150 ps
hold, FF (both modes)       +0.490 ps       +0.674 ps       +0.674 ps
placed cells                53,302          53,405          53,405
cell area                   7,314.9 um2     7,326.0 um2     7,326.0 um2
cells added, removed        --              199, 96         199, 96
cells moved, resized        --              0, 0            0, 3
nets rerouted (sign-off)    --              457             457
wire length                 741,314 um      742,790 um      742,790 um
power                       97.2 mW         96.9 mW         96.9 mW
IR drop (worst rail)        1.69%           1.69%           1.69%
DRC markers judged          0               0               0
==========================  ==============  ==============  ==============

The ECO's cells, its sweep and its route are run eco3's (record of runs
eco2 and eco3, sections 3 and 4): 199 cells added (166 copied from the
resynthesized cones, two clock buffers, 31 slew repeaters), the 96 cells
of release 1.0's ring output logic removed, no release 1.0 cell moved,
and 457 nets rerouted by sign-off's count (162 release 1.0 nets changed
by a DEF comparison, 145 of them connected to the ECO). The swaps change
no place and no wire, so the layout pictures of run eco3 (record of runs
eco2 and eco3, section 4) show run eco4's floorplan and ring strip.

4 The Swap Stage on a Bad Input
===============================

The stage checks each swap before it makes it: the instance exists and is
not one of the ECO's own cells, its master is the one named, and the new
master has the same width, height, signal pins and pin shapes; after the
swap the cell's place and orientation must be unchanged. Run on a
database that already had the swaps (a copy of run eco4's ``6_eco.odb``
given as the route's database), it stopped at the first swap and wrote no
database; with a copy of the script that swaps ``input230`` to a BUFx3,
it stopped likewise:

::

    [ERROR FLW-0182] swap: input230 is a BUFx2_ASAP7_75t_L, not a BUFx2_ASAP7_75t_R
    [ERROR FLW-0184] swap: BUFx3_ASAP7_75t_L has not the footprint, pins and pin shapes of BUFx2_ASAP7_75t_R

The pin-shape comparison was added after run eco4's swap stage ran; run
again with it on run eco4's route database, the stage wrote a database
byte for byte equal to run eco4's ``6_eco.odb``.

5 Open
======

* Nothing of section 3 is left open: the routing check passed on run
  eco4's build in the ECO level's release run (``SIGNOFF PASS
  wpq_slice_eco1: 32 passed``) and on the byte-identical database of run
  rel2 (record "Run rel2: Release 1.1 from a Clean Checkout").
* The input budgets' reference register is still picked anew on every
  database; after the swaps the input path on ``host_data[281]`` keeps
  +26.9 ps at SS and the worst setup is a register-to-register path, so a
  move of the budgets by about 1 ps no longer reaches a goal, but a later
  ECO can move hold by hundredths of a picosecond again, as this one did.
