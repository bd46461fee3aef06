.. ===========================================================================
.. integration.rst   floorplan, clocking and hand-off of the slice
.. ===========================================================================

==============================
WPQ Slice Integration Notes
==============================

1 Block
=======

The slice is one flat hard block, ``wpq_slice``, on ASAP7 with 13 SRAM
macros. Signals route on M2 to M7. M8 and M9 carry power only, and the
block's supply pins are on M9. The controller places four slices, one per
media channel group.

2 Floorplan
===========

2.1 Outline
-----------

The core is sized as (macro area + standard-cell area) / 0.53, counting
cells, taps and macros over the core, and the die, which the abstract and
the integrator see, is 1.5 times as high as wide. The outline is fixed at
the RTL freeze from the measured area of the scan netlist: 45,321 cells of
6,274.5 um\ :sup:`2` (flops counted as their scan twins), an estimated
178.5 um\ :sup:`2` of taps and 16,865.7 um\ :sup:`2` of macros, at 53.05%
utilization. The outline is given in the following table.

=================  ===========================  ====================
Outline            Width x height               Area
=================  ===========================  ====================
core               170.478 x 257.850 um         43,957.8 um\ :sup:`2`
die                174.798 x 262.170 um         45,826.8 um\ :sup:`2`
=================  ===========================  ====================

The die leaves a 2.16 um margin around the core and is 1.4998 times as high
as wide. An earlier outline of the same core area put the ratio on the core
(die 175.554 x 261.090 um, 1.487), which the die-level limit of the
specification does not allow. At this width the logic columns beside the
macros are 88% of the widths in the table below: the west column is 30.8 um
and each bank channel 22.0 um. The four banks of a column stand 0.48 um
apart, ten M4 tracks, because each bank's first read pin lies 0.048 um above
its lower edge and would otherwise have its wire one spacing from the bank
below.

2.2 Placement
-------------

The data flow runs from west to east. The regions are given in the following
table.

=====================  ==================================================================
Region                 Contents
=====================  ==================================================================
west column            ingress port registers on the west edge, tag CAM, age matrix and
                       drain selector in the middle band
low channel            write-data select, drain and merge half-line registers, bits [255:0]
west bank column       four ``fakeram7_64x256`` low halves, bank 0 to the south, R0
high channel           the same for bits [511:256]
east bank column       four ``fakeram7_64x256`` high halves, bank 0 to the south, R0
north-east             ``fakeram7_2048x39`` remap table, MY, pins facing its pipeline
south-east             four register files side by side, media-port logic to the east pins
=====================  ==================================================================

Each bank column has its own channel of about 25 um on its west side. A
channel offers about 1,600 vertical tracks on M3, M5 and M7, and its write,
merge and drain buses need about 770. The high half of the ingress bus and
the read-return beats cross the bank columns on M5 to M7, which the macros
leave free.

2.3 Pins
--------

The host interface lies on the west edge, the media interface on the east
edge, and the ring, resets and scan ports on the south edge, each clock at
the middle of its interface. The pin order of the final database is given
in the following table, which ``make views`` writes as
``views/wpq_slice.pins.rst`` beside the full list in
``views/wpq_slice.pins.csv`` (name, direction, edge, layer, position and
clock of every pin).

.. include:: ../views/wpq_slice.pins.rst

3 Clocking
==========

3.1 Clock structure
-------------------

Each clock has a root buffer (``BUFx16f``) on a fixed site at its pin and a
buffered trunk out to taps over its sinks. The trunk runs are ``BUFx16f``
at most 125 um apart and are routed at twice the spacing, at the layers'
own width (a double width broke the M4 to M6 width and bend rules in run
r07). The tree builder works below the taps only. The parts are given in the following
table.

===============  ==========================================================
Part             Rule
===============  ==========================================================
trunk            from the root to the middle of the taps, then one spine
                 per floorplan column (west logic, low channel, high
                 channel, east logic) at the taps' middle height
taps             each column cut in halves at the median sink across its
                 longer side, to at most 400 sinks over at most 50 um (80 um
                 up to run r08, whose upper tree nets then routed far above
                 their estimate)
clock gates      each ingress clock gate fed from the root, because the gate
                 takes about two stages more than a tap; the gate stands at
                 the centre of its registers, which are cut into taps as a
                 column's are, each fed by a run from a buffer beside the
                 gate
balance          ``BUFx4f`` delay buffers ahead of early taps, until each
                 tap's mean arrival at SS is within 9 ps of the latest tap's
bank clocks      a run of its own from the column's spine, isolated there by
                 a buffer, to a ``BUFx16f`` on a fixed site beside the pin,
                 with delay buffers ahead of that buffer until the pin is
                 within 9 ps of 44 ps before the latest tap mean
register files   the pins of each clock share one run from that clock's
                 root to the pins' centre (``clk_core`` isolated at the root
                 by a buffer), then a buffer and delay buffers per pin as for
                 the banks
remap table      taken off the net before the tree and hung afterwards on a
                 buffer of its own beside the pin, on a net of the tree
                 builder, level with the flops
leaf rule        a flop that the tree builder leaves on a net that also
                 feeds buffers of the tree moves to the nearest of those
                 buffers' outputs, level with its neighbours
===============  ==========================================================

The insertion budget of ``clk_core``, on the placement estimate of run
r09's tree stage (flow of commit 45eb638), is given in the following table,
as late arrivals of the rising edge at the output of each level. The tree
builder's root buffer on each tap net takes the place of the tap buffer,
so that the runs end at the tree.

=========================  ==========  ==========
Level                      SS (ps)     FF (ps)
=========================  ==========  ==========
root buffer at the pin     33          18
middle of the taps         104         70
column spines              149 to 159  95 to 106
gate runs from the root    72 to 86    45 to 58
clock gates                107 to 123  63 to 76
gate buffers               145 to 164  81 to 96
delay buffers (235)        177 to 300  100 to 182
flops                      310 to 339  182 to 225
=========================  ==========  ==========

The routed figures of run r09's final database, from which the committed
views come, are in section 3.3. With the SDC's derates, as the clock tree
check reads them, the flops of ``clk_core`` arrived at 280.8 to 326.5 ps at
SS and 174.4 to 210.9 ps at FF (record of run r09, section 5).

3.2 Scheduled offsets
---------------------

Every macro input holds for 50 ps in its Liberty view, more than a
launching flop's clock to output at FF, so the plan clocks the bank macros
and the register files 40 ps early, which their setup slack allows (at
least 90 ps into a bank and 200 ps into a register file, run r07's tree
stage, ``reports/cts_macro_paths.rpt``). The remap table's address path
kept 4 ps of setup at 40 ps early, so the table is hung level with the
flops. The offset table with every pin, its reason, target and achieved
value at SS and FF is written from the final database by
``scripts/check_targets/clock_tree.tcl`` into ``reports/offsets.rst`` and
is reproduced in the run record of r09 (section 5): at SS every offset
lies between -36.6 and -52.3 ps, 16 of 16 within 15 ps of its target. No flop has an offset, so no scan
chain crosses one and no lockup latch is needed.

3.3 Insertion delay for the integrator
--------------------------------------

The block's insertion delay of each clock, from its pin to the registers'
clock pins on the final layout with extracted parasitics, is given in the
following table, as late arrivals of the rising edge without the 5%
derate of the constraints (run r09, flow of commit 45eb638 with the ECO
route of commit ffce7fb, final database after the ECO stage; read by the
report procedure of ``flow/clock_report.tcl`` in a session of its own on
the final database, with the final SPEF read for each corner). The integrator's tree balances the block at its clock pins
against these figures.

=========  ======  ==========  ==========  ==========
Clock      Corner  Mean (ps)   Min (ps)    Max (ps)
=========  ======  ==========  ==========  ==========
clk_core   SS      282.6       259.8       301.8
clk_core   FF      180.8       161.7       194.3
clk_media  SS      179.0       169.1       190.8
clk_media  FF      116.0       111.1       120.4
clk_ring   SS      206.3       204.4       210.3
clk_ring   FF      143.0       141.0       144.7
=========  ======  ==========  ==========  ==========

3.4 Port budgets
----------------

The port delays of the specification are given to the block from the
register of each clock whose arrival is nearest the clock's mean, so that
they follow the built tree. The budgets as delivered, in
``views/wpq_slice_func.sdc`` and ``views/wpq_slice_shift.sdc``, are given
in the following table.

=====================  ============  ================  ================
Ports                  Clock         Func (ps)         Shift (ps)
=====================  ============  ================  ================
host inputs            clk_core      650 max, 60 min   4000 max, 0 min
``host_credit``        clk_core      650 max, 0 min    4000 max, 0 min
media inputs           clk_media     675 max, 0 min    4000 max, 0 min
media outputs          clk_media     675 max, 0 min    4000 max, 0 min
ring inputs, outputs   clk_ring      4000 max, 0 min   4000 max, 0 min
scan ports 0 to 7      clk_core      650 max, 0 min    4000 max, 0 min
scan ports 8           clk_media     975 max, 0 min    4000 max, 0 min
scan ports 9           clk_ring      6500 max, 0 min   4000 max, 0 min
=====================  ============  ================  ================

Every input has a ``BUFx4`` driver and every output a 5 fF load in the
block's constraints. The timing models were written without the drivers.

3.5 Resets
----------

Each domain's reset pin is asserted asynchronously and released through a
two-stage synchronizer in each domain that sees it. The clocks must run
while a reset is asserted. The minimum asserted lengths are given in the
following table, from the specification's reset section.

=================  ===============================
Reset              Minimum asserted length
=================  ===============================
``rst_core_n``     40 ns (4 ``clk_ring`` cycles)
``rst_media_n``    24 ns (16 ``clk_media`` cycles)
``rst_ring_n``     40 ns (4 ``clk_ring`` cycles)
=================  ===============================

In shift the tester holds every reset pin inactive, and asserts a reset
only with ``scan_en`` low.

4 Power
=======

4.1 Grid
--------

The grid has M1 and M2 rails, M5 and M6 straps, M7 ladders up to an M8 and
M9 mesh, and the block's supply pins on M9. Signals route on M2 to M7, and
M8 and M9 carry power only, so the mesh fills both layers. The layers are
given in the following table.

=====  ==========  ==========  ================================================
Layer  Width (um)  Pitch (um)  Use
=====  ==========  ==========  ================================================
M1     0.018       row         rails
M2     0.018       row         rails
M5     0.120       5.4         straps; every 1.08 um over the register files
M6     0.288       5.4         straps; 0.160 um wide every 1.08 um over the
                               register files
M7     0.544       21.6        ladders from M6 to M8; every 2.16 um east of
                               x = 130 um and over the register files
M8     1.600       5.556       mesh
M9     1.600       5.556       mesh and supply pins
=====  ==========  ==========  ================================================

The pitch is that of one rail, and the other rail's strap lies beside it.
M8 and M9 hold nine straps of each rail in every 50 um, placed so that each
bump of the controller is centred on a strap of its own rail. The register
files count about 5.6 mW each in the IR analysis (the 4.6 mW of their
Liberty view and the 1.0 mW that the specification gives), within 8.4 um
of width, and their own grid carries that current from the mesh to every M4
stripe. East of x = 130 um, where the register files, the remap table and
the media-port logic draw their current from bumps 25 to 50 um away, M7
holds a pair every 2.16 um, and power takes 15.7% of M7 in all. Run r08 is
the first layout with this grid; run r07's had M7 ladders every 10.8 um and
no M6 in the register files' grid. In run r08 the M6 straps over the
register files were 0.288 um wide and 0.252 um apart, which left one
signal track in each gap, and the router's remaining markers and shorts
lay there, over ``u_wf_low``. From run r09 they are 0.160 um wide and
0.380 um apart, about four tracks a gap, and each M5 strap keeps its via
to every M6 strap.

4.2 Bumps
---------

The controller's bumps lie over the slice on a 50 um pitch for each rail.
The VDD bumps stand at 25 um plus multiples of 50 um in x and y from the
die's lower left corner, and the VSS bumps 25 um further in both. Each bump
is taken as a 16 um square pad, the controller's pad size that the block
assumes. A pad whose centre lies outside the die is dropped, which leaves
15 bumps for each rail on the 174.798 um die. Each pad feeds every M9 strap
of its rail that it covers, three straps a pad, at points 2 um apart along
each strap under the pad, 360 source points for each rail.
``scripts/bump_sources.tcl`` computes them from the power grid for the
sign-off configuration.

4.3 Static IR drop
------------------

The limit is 2% of 0.7 V, 14 mV, for each rail, all of it the block's: the
analysis feeds the block at the bumps, so the controller's own drop to the
bumps comes on top and is not part of this figure. The drop of run r08
after its ECO stage is given in the following table (run r07, with the
earlier grid: 1.78% and 2.01%).

=====  =====================  ====================================
Rail   Drop                   Worst instance
=====  =====================  ====================================
VDD    1.57% (11.0 mV)        ``u_media_port.u_rf_high.u_macro``
VSS    1.64% (11.5 mV)        ``u_media_port.u_rf_low.u_macro``
=====  =====================  ====================================

On run r09's routed layout, with the register files' narrower M6 straps,
sign-off read VDD 1.65% (11.5 mV) and VSS 1.69% (11.8 mV) at the same
two register files.

5 Scan
======

Every flop without an asynchronous reset is a scan flop (``SDFHx1``, whose
only output is inverted), 8,108 in all. Ten chains are stitched by location
after global placement. Chains 0 to 7 take the ``clk_core`` flops in eight
horizontal bands of equal count, chain 8 the ``clk_media`` flops and chain 9
the ``clk_ring`` flops, so no chain crosses a domain. The chain lengths are
given in the following table.

=========  ==============  ==========================
Chains     Clock           Length (flops)
=========  ==============  ==========================
0 to 7     ``clk_core``    937 or 938 (7,502 in all)
8          ``clk_media``   526
9          ``clk_ring``    80
=========  ==============  ==========================

Each band is walked in four-row stripes, and no chain ends on a
synchronizer's first stage. Each chain inverts at every stage, so
``scan_out[i]`` shows the pattern inverted when chain ``i`` has an odd
length. To shift, the tester holds ``scan_mode`` and ``scan_en`` at 1 and
every reset pin at 1, and runs all three clock pins at 100 MHz; it captures
with ``scan_en`` at 0. ``make scan-flush`` shifts a pattern through all ten
chains on the final netlist.

6 Hand-off Views
================

``make views`` writes the hand-off views from the final database into
``build/views``, and copies the small ones into ``views/``. ``make
check-views`` reads them back. The views are given in the following table.

=========================  =========================  ===========================================
View                       File                       Check
=========================  =========================  ===========================================
layout                     ``wpq_slice.gds``          KLayout stream-out; DRC and LVS in sign-off
abstract                   ``wpq_slice.lef``          OpenROAD reads it with the technology LEF
                                                      and finds every port and both supply pins
timing models              ``wpq_slice_SS.lib``,      OpenSTA reads each; port setup, hold and
                           ``_TT.lib``, ``_FF.lib``   clock to output agree with flat timing of
                                                      the routed block within 5 ps at inputs and
                                                      10 ps at outputs
constraints                ``wpq_slice_func.sdc``,    the block's constraints with the budgets
                           ``wpq_slice_shift.sdc``    counted from named register clock pins
pin order                  ``wpq_slice.pins.csv``,    written from the database; checked against
                           ``wpq_slice.pins.rst``     the LEF
gate netlist, parasitics   ``wpq_slice.v``,           copies of the final stage's netlist and SPEF
                           ``wpq_slice.spef``
=========================  =========================  ===========================================

Each timing model is written in an OpenROAD session with only its corner
loaded and with the block's SPEF, from the functional constraints without
their driving cells, since the model writer would count the clock port's
driver into every arc. The SRAM and register-file arcs rest on their
typical views, so the models' figures through them are estimates at SS and
FF. The sizes and checksums of the views of release 1.0 are given in the
following table: ``make signoff`` from a clean checkout of commit 80aad61
with an empty build folder (run record "Run rel1: Release 1.0 from a Clean
Checkout"). The GDS and the SPEF carry the date of the run that wrote
them, so their checksums change from run to run; apart from those dates
they equal run r09e's. The release run's final database is byte for byte
that of run r09e, so the figures that these notes take from run r09's
final database hold for release 1.0.

==========================  ============  ==================================================================
File                        Size (bytes)  SHA-256
==========================  ============  ==================================================================
``wpq_slice.gds``            118,492,678  a96923d7cdb3cc698d2d6a76bc282b7861b4e6615ac0ecbba94a3c49b9b2a08a
``wpq_slice.v``               29,763,593  51578250ba90cf22340eb2afb01aa6fab07f3eff373f6f4b18c885f4a81a0e4e
``wpq_slice.spef``           113,513,685  a3398bd7bd77d12299afd071b8423b08a0acf9753f4457c3f52eeb2601a15b69
``wpq_slice.lef``                146,856  26b52c574d782888c6b67019a7d1f714d6e6de7886dbcbc53e780f428694a761
``wpq_slice_SS.lib``             630,809  81a84dccf56e69f63ca069d9d7ee5581df4c98e40ac2f78ddbe2e6e40474ef7e
``wpq_slice_TT.lib``             630,462  d17bd0a4ad33aadaba9ff82d46b4366acbcb84002283797b17d64e3d31bfa39e
``wpq_slice_FF.lib``             629,786  ee7a401c17e234ebfd827db2d39aa8fbd147ac0a03114be2900c4065fcf2960b
``wpq_slice_func.sdc``             8,391  8e9b208aad219b79e946fa06bf80aee8092de89e51836f70ffa38f7c1cada4c2
``wpq_slice_shift.sdc``            7,803  3ce9612196d85b3a6147bf606f0b84ab82c348fb2b633929b8580dc5550a3be0
``wpq_slice.pins.csv``            56,792  09281934e7e7320209fbfff0666c86db89adb8de61d1a5c50055b00c0cacf4ba
==========================  ============  ==================================================================

6.1 What the views do not cover
-------------------------------

* The resets are left out of the timing models by a false path, because the
  model writer counts their bound from the clock latency. The integrator
  times them flat, on the netlist and SPEF.
* The models carry the late delay only, so hold at the block's outputs
  reads optimistic at the top (up to 24 ps on ``clk_core`` outputs and
  18 ps on media outputs at SS on run r06's layout, 197 ps on the ring
  outputs). Hold across the boundary is checked flat.
* The models' arcs hold only once the top's clocks are propagated. With
  ideal clocks at the top, OpenSTA takes the block's insertion delay back
  out of them.
* The output tables start at the block's output buffers, so the wire from
  a buffer to its pin does not see the outside load.
* Hold inside the block is met with little to spare on run r09's final
  layout: +2.9 ps at SS and +0.5 ps at FF, where the ECO stage's hold
  repair aims at 5 ps. Timing at the top can read hold inside a block
  4 to 6 ps worse than the block alone, so the top's flat timing is the
  check for those paths (``u_ingress`` data registers and the scan input
  of ``u_replay``).

7 Release 1.1
=============

7.1 What Changes
----------------

Release 1.1 registers the ring outputs. ``ring_out_valid`` and
``ring_out_data[7:0]`` come from nine scan flops on ``clk_ring`` beside
their pins, so the block has no path from a ring input to a ring output,
and a slice forwards a frame two ``clk_ring`` cycles after it arrives, one
more than release 1.0. A ring of four slices thus takes four more cycles
for every round trip. ``ring_out_valid`` is low from the first ``clk_ring``
edge after ``rst_ring_n`` falls. Everything else that the integrator sees
is release 1.0's: the outline, the pins and their order (the abstract is
byte for byte release 1.0's), the port budgets, the resets, the power grid
and the other clocks. The ECO also swapped three release 1.0 cells to
another threshold flavour of the same footprint, to keep setup and hold
at or above release 1.0's: the input buffer of ``host_data[281]``, whose
hold constraint in the models rose and whose setup constraint fell by about
the same amounts (15.5 to 21.9 ps at SS, 9.6 to 12.5 ps at TT, 5.2 to 6.7 ps
at FF; at FF the hold constraint is now 92.7 ps rising and 95.5 ps
falling), and two cells inside the block. The second of these is a flop whose clock pin
loads its leaf net slightly less, so the constraints of 18 other
``host_data`` inputs in the models moved by hundredths of a picosecond.

Release 1.1 was made as an ECO on release 1.0's final database. The
RTL, bench and constraint changes are the patches in ``eco/patches``, and
the ECO stages are in ``eco/``. Its sign-off configuration is
``signoff/wpq_slice_eco1.toml``, and its views are committed under
``views/wpq_slice_eco1/``, beside release 1.0's under ``views/``.

7.2 Ring Port Timing
--------------------

The nine flops are clocked from a branch of their own at the end of the
``clk_ring`` trunk, so that they are clocked near the ring's mean arrival,
from which the port budgets count. The ring outputs leave at the
following delays after the ``clk_ring`` pin, read by the flat timing check
of the views on the final layouts of runs eco3 and eco4 (equal to the
hundredth of a picosecond), over the nine outputs: the
early figures are those of the hold analysis, the late ones those of the
setup analysis.

======  ==============================  ==============================
Corner  Early, to ``ring_out_*`` (ps)   Late, to ``ring_out_*`` (ps)
======  ==============================  ==============================
SS      335.5 to 371.4                  348.6 to 384.5
TT      257.7 to 280.9                  266.1 to 290.6
FF      211.6 to 228.6                  218.4 to 235.9
======  ==============================  ==============================

The ring budgets stay at 4 ns in and out. A slice's ring output now
depends on its clock alone, so the budgets of chained slices add up at the
top.

7.3 Scan Chain 9
----------------

Chain 9 takes the nine flops after its 80 ``clk_ring`` flops of release
1.0, in the order ``ring_out_valid``, ``ring_out_data[1]`` to
``ring_out_data[7]``, ``ring_out_data[0]``, next to the ``scan_out[9]``
pin. It is 89 flops long, an odd length, so ``scan_out[9]`` shows the
shifted pattern inverted. The other chains are unchanged.

7.4 Views
---------

The views of release 1.1 are those of section 6, written by ``make
eco1-views`` from the ECO's final database into ``build/eco1/views`` and
checked by ``make eco1-check-views``, which adds two checks: the abstract's
outline and pins against release 1.0's, and no timing arc from a ring
input to a ring output in any model. The sizes and checksums of release
1.1's views, written by run rel2 (``make signoff`` on a clean checkout),
are given in the following table. Its final database is byte for byte run
eco4's; the small views equal the committed ones, and the GDS and SPEF
carry the date of the run that wrote them.

==========================  ============  ==================================================================
File                        Size (bytes)  SHA-256
==========================  ============  ==================================================================
``wpq_slice.gds``            118,650,176  5e6fdba1c52a56fe1e50c58f290113ce3a2b8805e3e21199cc7e1380fe78ebd2
``wpq_slice.v``               29,762,419  9eb002f7cd6611d70f967282f21be1a582546159a782db7934a8bde39e0fa550
``wpq_slice.spef``           113,732,337  6b5e79ac37a3c4614af329bf1d19f5ec5e696283dfadb576d1d41f8b86635363
``wpq_slice.lef``                146,856  26b52c574d782888c6b67019a7d1f714d6e6de7886dbcbc53e780f428694a761
``wpq_slice_SS.lib``             612,314  45d35b8597424bced75fadfd611e9b981f8f7d6778eefe410094153b2ebe9118
``wpq_slice_TT.lib``             612,146  e8c07a1dbcf93421cb1a97e9c19059f147c8e4910b3ad15ee5dd5e9be9d5f867
``wpq_slice_FF.lib``             611,538  d1f7cff3a01c20904d088ef7bb480b4bf143a58868786b4da9412d507cfe6a45
``wpq_slice_func.sdc``             8,410  177962d982c78eae97c603719aeb6e210d569986528b84388abeb520e74f8cb3
``wpq_slice_shift.sdc``            7,820  e5c587c2ed832fcc3746ef2f670dfb549395cad47a72ed8cdc9e94b4fc3d7685
``wpq_slice.pins.csv``            56,306  6c37686dae99db1b50cbd93754458b88d65eae82cf3d223eca05f5196bfaa08e
==========================  ============  ==================================================================

8 Release 1.1.1
===============

8.1 What Changes
----------------

Release 1.1.1 mends three behaviours of release 1.1 and keeps its ring
outputs, pins, pin order, outline, port budgets and power grid. All are
inside the block, and the integrator sees them at the ports as follows.

* ``TBL_CMD`` = 3 starts the table initialization at the first idle cycle
  of the remap pipeline, even while a copy is pending or a drain is parked
  behind it. The initialization takes 2,048 core cycles and cancels the
  commit of the pending copy, so every word keeps STATE 0. The copy's
  commit pass and the parked drain follow it. Software that writes
  ``TBL_CMD`` = 3 only after power-up sees no difference.
* A ring write of a table word while that region's copy is pending
  cancels the copy's commit, so the word keeps what was written, and every
  block drained after the write is read again where it was written.
* The media side sees ``rst_core_n`` through a synchronizer of its own,
  asserted as the pin falls, and offers no new command after the first
  ``clk_media`` edge that follows the fall until the flush has ended. A
  command on offer at the fall stays on offer until the device takes it.
  The reset's minimum asserted length is unchanged (section 3.5).

Release 1.1.1 is a new layout of the repaired RTL through the base flow,
not an ECO of release 1.1, so every figure of the clock tree, the budgets'
reference registers and the models is its own. The abstract and the pin
table are release 1.1's byte for byte. Its sign-off
configuration is ``signoff/wpq_slice_eco2.toml`` and its views are
committed under ``views/wpq_slice_eco2/``.

8.2 Clocks and Offsets
----------------------

The ``clk_core`` tree of release 1.1.1, read by the own clock-tree check on
the final database with its extracted parasitics, is given in the
following table.

============================  ================  ================
Figure                        SS                FF
============================  ================  ================
``clk_core`` insertion        339.1 ps          223.3 ps
``clk_core`` skew             46.0 ps           42.1 ps
scheduled offsets (16)        -35.8 to -50.6    -21.3 to -36.5
============================  ================  ================

Every offset lies within 15 ps of its -40 ps target at SS. The trim stage
after the ECO stage put one delay buffer ahead of ``u_bank1.u_low``'s clock
buffer, which the ECO stage's trim had left 8 ps early.

8.3 Views
---------

The sizes and checksums of release 1.1.1's views, written by ``make
eco2-views`` from the final database of run rp2, are given in the
following table. The GDS and the SPEF carry the date of the run that
wrote them.

==========================  ============  ==================================================================
File                        Size (bytes)  SHA-256
==========================  ============  ==================================================================
``wpq_slice.gds``            118,778,174  29a42fd59616364c3eee0b582973c93dcc2da193ede0537f4924359f8460d4d9
``wpq_slice.v``               29,756,177  0f01d2b413b19d0e09f989b664d9158876b207fdf43eddd83f1d7406725c2939
``wpq_slice.spef``           114,040,056  a58df5bd500e854b825163026bb9f68f0f3a6a58e92a801ca2bdb439b4e40a13
``wpq_slice.lef``                146,856  26b52c574d782888c6b67019a7d1f714d6e6de7886dbcbc53e780f428694a761
``wpq_slice_SS.lib``             612,432  f8187b2718d822a96c211224daec9a19818cf633b602b17b983d485c1aeeebf2
``wpq_slice_TT.lib``             612,332  cec5a0e8eba0e2dea22ece4696321edb139b49676f6437cff16a13f630ce285c
``wpq_slice_FF.lib``             611,755  171ecb3ac27b0c97e297e29017ad0a261e895a98c07229ba2efa1e4ef95c35ef
``wpq_slice_func.sdc``             8,404  f3b82bcb589598641d4c1dd22d8083269426e1308adbd0318c42e76006ac8fd4
``wpq_slice_shift.sdc``            7,825  14889470c8ab1ed888817377266355492719fcb832f72928a7e15489c309e782
``wpq_slice.pins.csv``            56,306  6c37686dae99db1b50cbd93754458b88d65eae82cf3d223eca05f5196bfaa08e
==========================  ============  ==================================================================
