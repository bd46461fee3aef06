.. ===========================================================================
.. f01_trial_placement.rst   1.1 GHz grade: trial at placement
.. ===========================================================================

=============================================
Run f01: the 1.1 GHz Grade Trial at Placement
=============================================

1 Run
=====

Run f01 is the first build of the 1.1 GHz grade (level ``wpq_slice_f1100``):
release 1.1's RTL with the grade's clock and budgets
(``grade/f1100/patches/00_clock.patch``), synthesized with ABC mapping
against 909 ps, on release 1.0's frozen floorplan, with scan flops, clock
gates, 5% OCV (10% on the macros) and 27.3 ps of setup uncertainty. It ran
as::

    make f1100-cts f1100-global THREADS=12

with the scripts of commit 3a8f3ee and the keep-out step
``grade/f1100/hooks/before_detailed_placement.tcl`` of the commit that adds
this record. The scan-tail and SLVT steps of that commit came after the
run, from its reports. The endpoint tables are from
``grade/f1100/endpoints.tcl`` on the run's databases (``make
f1100-endpoints``), at SS in the func mode.

The credit register and the nine ring output registers, each with its
inverter and port buffer, stand beside their pins
(``reports/pin_side.rpt``): the ring registers at y = 6.4 um on the south
edge, below the low bank column, and the credit register 6.4 um inside the
west edge. The ring registers' data nets cross the low bank column, and
``repair_design`` put their repeaters on the macros, where the legalizer
found no row (DPL-0036 on ``wire11237`` in the first attempt). The keep-out
step moves every cell standing on a macro or its halo to the nearer side
before legalization (649 cells, 257 of them tie cells beside macro pins).

2 Synthesis
===========

Synthesis at 909 ps gives a netlist close to the base grade's, as the
following table shows. SLVT stays at about 8% of the mapped cells in both.

================  ==========  ==========
Figure            Base        Grade
================  ==========  ==========
ABC period        1,000 ps    909 ps
Cells             45,334      45,694
Cell area (um2)   22,185.6    22,219.7
SLVT cells        3,518       3,528
================  ==========  ==========

3 Failing Endpoints
===================

The failing endpoints at SS are given by stage in the following table. The
placement has ideal clocks and no timing repair. The clock tree stage has
the tree propagated, after setup repair with SLVT offered and hold repair.
The global-route figures are the stage's own (``route_grt_summary.rpt``).

=============  =========  =========  ========  =========
Stage          Failing    WNS (ps)   TNS (ns)  Hold (ps)
=============  =========  =========  ========  =========
placement      15         -131.6     -0.6      --
clock tree     2          -17.4      -0.02     +7.6
global route   0          +27.5      0         +10.0
=============  =========  =========  ========  =========

The placement's failing endpoints by unit and start point were the
following. Every miss of more than 22 ps is a scan output, whose chain ends
on a flop far from the south edge.

===============  ==================================================  =====  ========
Unit             Start point                                         Ends   Worst ps
===============  ==================================================  =====  ========
scan_out         ``u_drain_select.g_row[0].g_column[38].earlier``    1      -131.6
scan_out         ``u_replay.slot_addr``                              2      -125.7
scan_out         ``u_cmd_fifo.entry``                                1      -113.2
scan_out         ``u_ingress.p_data``                                2      -95.9
drain selector   ``u_csr.timeout_ticks``                             3      -21.7
drain selector   ``u_ingress.l_valid``                               4      -1.3
command FIFO     ``u_replay.issue_select``                           1      -7.3
remap unit       ``u_drain_select.pick_entry``                       1      -3.7
===============  ==================================================  =====  ========

After the tree and its repair two endpoints missed: ``scan_out[6]`` from
``u_replay.slot_addr[140]_reg`` by 17.4 ps, through 240 ps of repeated
wire to the south edge (the stage's own ``report_wns`` read -11.0 ps on the
same path), and ``u_cmd_fifo.entry[7][18]_reg`` from
``u_replay.issue_select[0]_reg`` by 2.3 ps. No tag CAM endpoint failed at
any stage. The plan's timing read of release 1.0's final database at
909 ps (1,074 endpoints, worst -83.6 ps, 275 host inputs) is not borne out
here: the grade's netlist is mapped at 909 ps, and its host inputs carry
no shift-mode hold buffer.

4 Macro Pins
============

The worst setup slack into and out of each macro at the clock tree stage
is given in the following table, with release 1.0 at the same stage. The
macros are clocked about 40 ps early.

===========================  ========  =========  ==============
Macro                        Into      Out of     Release 1.0 in
===========================  ========  =========  ==============
``u_remap.u_table``          +19.4     +390.2     +106.5
``u_bank0.u_low``            +87.2     +506.5     +97.7
``u_bank3.u_low``            +89.4     +379.8     +82.1
``u_media_port.u_rf_high``   +91.1     +277.3     +208.7
``u_bank3.u_high``           +99.6     +416.2     +78.8
``u_bank0.u_high``           +113.3    +494.9     +94.1
===========================  ========  =========  ==============

The remap table's inputs lost 87 ps against release 1.0 at the same stage.
Its paths are mostly wire across the east column, which routing
lengthens.

5 Host Inputs, Clock and Cells
==============================

No host input failed setup at any stage. At the global route 33 of the 543
host inputs carry a hold buffer ahead of their first register, all of them
from the functional mode's repair at FF with its 10 ps margin; the
shift-mode repair inserted no cell. Release 1.0 had one on 542 host inputs.
The host port registers are clocked at the mean, as every register but the
macros is.

At the global route ``clk_core`` reaches its registers at SS between 301.7
and 348.4 ps (mean 314.8 ps). The remap table's clock reads +9.0 ps against
its -40 ps target at this stage (release 1.0 read +0.8 ps there), and the
ECO stage trims it.

The global route's 53,444 standard cells are 79.9% LVT, 18.1% RVT and 2.0%
SLVT.

6 Next Steps
============

The steps of the grade's closure order were taken as follows for the next
run.

1. SLVT on failing cones: the base flow offers SLVT only at the clock tree
   stage. The grade's global-route and ECO stages now offer it too
   (``grade/f1100/hooks/repair_cells.tcl``), for the routed paths.
2. Macro paths: the remap table's inputs are registered beside the macro
   (``grade/f1100/patches/10_remap_address_register.patch``).
3. Outputs: the credit register already stands at its pin. Each core scan
   chain now ends on the ``clk_core`` flop nearest its scan-out pin
   (``grade/f1100/hooks/scan_tails.tcl``), 29 to 43 um away on this
   placement.
4. Tag loop: no tag CAM endpoint failed, so it takes no offset.
5. RTL retiming: no register path missed by more than 5% of the period
   (45 ps) at placement, so the replay release, the command FIFO's full
   flag and the drain pick keep release 1.1's RTL.

Placed timing at SS was within 2% of the period after the tree, so the next
run goes through the full route.

The floorplan picture of the global-route database is ``f01_floorplan.png``
(ring output registers highlighted).

7 Not Checked
=============

The endpoint tables use the placement estimate of the parasitics. The
macro timing uses typical views with a doubled derate. No sign-off run was
made on these databases.
