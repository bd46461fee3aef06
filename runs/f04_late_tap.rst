.. ===========================================================================
.. f04_late_tap.rst   1.1 GHz grade: a clock tap that delayed the tree
.. ===========================================================================

==========================================
Run f04: a Clock Tap that Delayed the Tree
==========================================

1 Run
=====

Run f04 was meant as the grade's release run: a clean clone of commit
fa56f35 (the three-cycle patch 10, core scan chains beginning and ending
beside their scan pins, and delay buffers for early macro clock pins in the
ECO stage's trim), with ``build/`` linked to an empty folder and an empty
``HOME``, running::

    make f1100-signoff THREADS=12

It was stopped in the detailed route, after the global-route stage's clock
report showed ``clk_core`` arriving up to 359.0 ps at SS, past the
specification's 350 ps bound on insertion delay. The stage times were 30 s
(floorplan), 134 s (power grid), 488 s (placement), 396 s (clock tree) and
496 s (global route).

2 Stages
========

The worst setup and hold at SS in the func mode by stage are given in the
following table, from each stage's own reports and from
``grade/f1100/endpoints.tcl`` on each database.

==============  ========  =========  =========
Stage           Failing   WNS (ps)   Hold (ps)
==============  ========  =========  =========
placement       220       -163.7     --
clock tree      --        -8.8       +14.0
global route    0         +31.0      +10.2
==============  ========  =========  =========

The placement equals run f03's (220 failing endpoints, worst -163.7 ps, 60
of them from ``u_drain_read.read_returns``, 121 in ``u_drain_select`` from
``u_ingress.l_valid`` at -19.2 ps at most), although run f03 ran at four
threads. No host input carries a hold buffer before its first register,
and SLVT is 2.0% of the placed cells. Every core chain ends 29.5 to 45.1 um
from its scan-out pin and begins 38.4 to 53.8 um from its scan-in pin
(``FLW-0220``).

3 Diagnosis
===========

The global-route stage's clock report read::

    clock      corner  registers       mean   earliest     latest
    clk_core   slow         7560      337.8      318.9      359.0

against 302.0 ps mean and 318.2 ps latest in run f02. The tree stage
balances every tap to the latest tap's mean, and its log named that tap::

    [INFO FLW-0066] clk_core_tap3_7: 139 sinks at 136.7 244.5
    [INFO FLW-0064] round 1: clk_core_tap3_7 mean 348.7 ps, feed at 254.0 ps, 0 ps early, 0 delay buffers

The other 48 ``clk_core`` taps had their feeds at 153.5 to 213.0 ps, and
their means at 226.7 to 316.2 ps. This placement put 139 sinks of the east
column along the north edge, above ``u_bank3.u_high`` (which ends at
y = 230.5 um), so that the tap's centroid stood west of the east strip. The
run from the column's spine (x = 162.6 um, the mean of the column's taps,
at y = 143.4 um, beside the remap table) to that tap went along x first, as every run does. Its first buffer's
point, (136.7, 181.0) um, fell on ``u_bank2.u_high``, and the buffer took
the nearest free site, ``clk_core_tap3_7_1`` at (106.9, 180.9) um in the
channel west of the bank; from there the run went round ``u_bank3.u_high``
to the tap's root buffer at (141.2, 259.5) um, about 210 um of wire against
the 127 um that the run was planned for. The register-file runs of both
clocks also went along x first, and their buffers stood 18.2 and 35.6 um
from their points, which is why the register files' ``clk_core`` pins came
28 to 30 ps early in run f02.

4 Change
========

Commit 573e764 lets a run go along y first wherever its buffers' points
then lie nearer to free sites, measured as the straight distance from each
point to the nearest point off the macros (``flow/clock_trunk.tcl``,
switched on by ``grade/f1100/hooks/clock_trunk.tcl``; the base flow keeps
every run along x first). The same commit has the ECO stage's setup repair
aim 5 ps above zero in the grade, since in run f02 it repaired the
register block's read path to +2.3 ps on its estimate and the routed ECO
read -1.9 ps.

On run f04's placement, the tree stage of commit 573e764 turned three
runs::

    [INFO FLW-0073] clk_core_tap3_7: along y first, its buffers 4.2 um off their points against 28.5 um
    [INFO FLW-0073] clk_core_macrorf: along y first, its buffers 6.9 um off their points against 18.2 um
    [INFO FLW-0073] clk_media_macrorf: along y first, its buffers 6.9 um off their points against 35.6 um

and the latest tap became ``clk_core_tap1_7`` at 316.2 ps. The figures
before and after, at SS in the func mode, are given in the following
table. That tree and its global route continue as run f05.

==================================  =================  =================
Figure                              Run f04            Commit 573e764
==================================  =================  =================
clock tree WNS, hold                -8.8, +14.0 ps     -1.9, +12.5 ps
global route WNS, hold              +31.0, +10.2 ps    +30.4, +8.7 ps
``clk_core`` mean at SS (grt)       337.8 ps           304.6 ps
``clk_core`` latest at SS (grt)     359.0 ps           335.3 ps
``clk_core`` spread at SS (grt)     40.1 ps            49.6 ps
register files' ``clk_core`` pins   -51.9 to -57.9 ps  -40.1 to -42.1 ps
==================================  =================  =================

The tree stage's repair left three endpoints short, at most by 1.9 ps
(``u_remap.word`` into the replay queue, and ``u_cmd_fifo.cf_full``), and
the global-route stage none.
