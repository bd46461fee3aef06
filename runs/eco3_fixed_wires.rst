.. ===========================================================================
.. eco3_fixed_wires.rst   release 1.1 ECO, routed with release 1.0's wires fixed
.. ===========================================================================

===========================================================
Runs eco2 and eco3: the ECO Routed with Release Wires Fixed
===========================================================

1 Runs
======

Run eco1 (record ``eco1_ring_output.rst``) left 22 new nets unrouted and
missed five slack goals on release 1.0 paths that its route had changed.
Runs eco2 and eco3 are the ECO again with the route step changed, on the
same build (run rel1's, with its final database byte for byte run r09e's),
at twelve threads. The start, cone and stitch steps are those of run eco1
and wrote the same databases; only ``eco/route.tcl`` changed between the
runs, as given in the following table.

=====  ==========================================================  ===================================
Run    Route step                                                  Result
=====  ==========================================================  ===================================
eco1   nets of new cells routed from guides; 76 gcell-line nets    22 nets open; 583 nets rerouted;
       routed again                                                five slack goals missed
eco2   nets without a guide made again inside the incremental      no net open; 145 nets rerouted;
       window; every other routed net FIXED for the detailed       three M2 shorts left by the router
       route, ROUTED after it
eco3   as eco2, but release 1.0 nets with a wire or via on M1 to   no net open, no router marker;
                                                                   162 nets changed; setup goal
                                                                   missed by 0.76 ps
       M3 over a new cell are left free
=====  ==========================================================  ===================================

2 What Moved Release 1.0 Paths in Run eco1
==========================================

The nets of run eco1's final DEF were compared with release 1.0's, wire
for wire. Of the 326 release 1.0 nets whose wires differ, 145 are those
that the ECO connected to, 28 are gcell-line nets routed again, and 153
were changed by the detailed router without the ECO asking for it: 55 of
them clock nets (26 with the tree's non-default rule), most of them far
from any ECO cell (``clknet_0_clk_core_tap0_0_1_out``, for one, had a pin
end moved by 36 nm at x = 27.9 um, where the ECO placed nothing), and 14
of the 153 differ only in the ``TAPER`` marks of their wires. The router
re-reads every routed net and may change any of them.

The changed clock wires moved ``clk_core`` arrivals, so the register that
the constraints' mean-arrival helper picks for the port budgets changed
from ``u_tag_cam.g_entry[18].tag[6]_reg/CLK`` (release 1.0) to
``u_remap.request_offset[5]_reg/CLK``, whose clock comes 0.9 ps later at
SS. Every ``host_`` input budget moved with it, and setup on
``host_data[281]`` fell from +4.656 ps to +3.764 ps, a path whose own
cells and nets the ECO had not touched. Hold at SS and TT on
``u_ingress.p_data[188]`` to ``l_data[188]`` fell with the clock arrivals
at its registers.

3 Fixed Wires
=============

The detailed router leaves a net alone whose wire is ``FIXED``. The route
step now writes every routed net that it does not route again as FIXED
before the detailed route, and as ROUTED after it, by decoding the wire
and encoding it again with the other wire type. Each rewrite is checked
against the wire's opcode stream: the FIXED wire must equal the routed
one in every opcode and operand but the wire type bits of its path
opcodes, and the ROUTED wire written after the route must equal the wire
before the route, or the step stops (``FLW-0170``, ``FLW-0171``); a fixed
wire that the router changed all the same is named (``FLW-0172``). Before
use, all 56,347 routed nets of the start database were written again as
ROUTED and compared: every stream was equal (45 s). The check was seen to
report a wire destroyed between the two rewrites.

Run eco2 fixed 56,106 nets. Its router ended after ten iterations with
three violations (1,174, 69, 68, 29, 8, then 3 from the sixth iteration
on), all M2 shorts between a new net and a fixed release 1.0 wire:

::

    violation type: Short
      srcs: net:net6364 net:eco1__18743_
      bbox = (99.3190, 252.5580) - (99.3560, 252.5760) on Layer M2
    violation type: Short
      srcs: net:net7829 net:eco1__18169_
      bbox = (100.3180, 253.4040) - (100.3730, 253.4220) on Layer M2
    violation type: Short
      srcs: net:_31366_ net:eco1__31338_
      bbox = (100.4530, 253.3320) - (100.4990, 253.3500) on Layer M2

Each fixed wire runs on M2 over a new cell that legalization had placed
in former filler sites beside the ring node (``eco1_74645`` at x =
100.224 um, y = 253.26 um, for the last two), so the new cell's pins had
no free M2 track. Every fixed wire was as it was after the route, and
run eco2's final DEF differs from release 1.0's in the 145 nets that the
ECO connected to and in no other. Its extracted state after the route:

==========  ==========  ==========  ==========
Mode        Scene       Setup (ps)  Hold (ps)
==========  ==========  ==========  ==========
func        SS          +4.7        +2.9
func        FF          +115.3      +0.7
shift       SS          +252.3      +23.7
shift       FF          +594.7      +5.1
==========  ==========  ==========  ==========

Run eco3 leaves free every release 1.0 net with a wire or a via on M1 to
M3 within 0.1 um of a new cell, so that the router may move it there. On
run eco2's routed database that rule named the three nets of the shorts
among 537 release 1.0 nets. Run eco3 fixed 55,683 nets and left 423 free
(the others of the 537 are among the 145 that are routed again).

4 Run eco3
==========

Run eco3 repaired as run eco1 did (31 slew repeaters on 11 nets, no hold
buffer; the two endpoints under the 5 ps hold margin are release 1.0
paths that the ECO may not touch), routed 344 nets, and its detailed
router ended with no violation after four iterations (1,178, 72, 71, 0).
Every fixed wire was as it was after the route. The route stage took
4,992 s at twelve threads (run eco2: 5,542 s). Its final DEF differs from
release 1.0's in 162 nets: the 145 that the ECO connected to and 17 of
the 423 free ones, three of them clock nets
(``clknet_0_clk_core_gate31_tap8_2_out``,
``clknet_leaf_1_clk_core_tap2_9_1_out``, ``clknet_0_clk_ring_tap1_1_out``).
The extracted state after the route equals run eco2's (setup +4.7 ps and
hold +2.9 ps at SS, hold +0.7 ps at FF in the func mode).

``make eco1-views`` and ``make eco1-check-views`` passed: the abstract
equals release 1.0's byte for byte, each model agrees with flat timing at
SS, TT and FF within the margins, and no model has an arc from a ring
input to a ring output. The own target checks passed on the ECO database
(utilization 53.95% on release 1.0's placement; SLVT 1.99% of 53,405
cells; hold buffers 3,590, 4.97%, now with the ECO's own repair record;
``clk_core`` insertion 326.5 ps at SS, skew 45.7 ps at SS and 36.5 ps at
FF, 16 offsets within their targets), and the scan flush passed all ten
chains on the ECO netlist, chain 9 at 89 flops.

The sign-off run of the ECO level ended as follows.

::

    SIGNOFF FAIL wpq_slice_eco1 (not signed off): 27 passed; failed:
    routing, lvs, parasitics; open: goals, record; not applicable:
    antenna, levels

Routing, LVS and parasitics passed every item and failed only because
their pending rows from run eco1 were still in ``signoff/pending``
("nothing fails under the pending row: remove the row"); the rows are
removed. The figures against release 1.0 are given in the following
table, both from sign-off runs.

==========================  ==============  ==============  ==============
Figure                      Release 1.0     Run eco1        Run eco3
==========================  ==============  ==============  ==============
setup, func, SS             +4.656 ps       +3.764 ps       +3.898 ps
setup, func, TT             +81.4 ps        +82.0 ps        +82.2 ps
setup, func, FF             +113.9 ps       +115.3 ps       +115.8 ps
setup, shift, SS            +252.294 ps     +252.8 ps       +252.294 ps
setup, shift, TT            +473.979 ps     --              +473.979 ps
setup, shift, FF            +594.74 ps      --              +594.74 ps
hold, SS (both modes)       +2.939 ps       +2.561 ps       +2.908 ps
hold, TT (both modes)       +4.702 ps       +4.557 ps       +4.674 ps
hold, FF (both modes)       +0.490 ps       +0.741 ps       +0.674 ps
placed cells                53,302          53,405          53,405
cell area                   7,314.9 um2     7,326.0 um2     7,326.0 um2
cells added, removed        --              199, 96         199, 96
cells moved, resized        --              0, 0            0, 0
nets rerouted (sign-off)    --              583             457
port skew                   18.8 ps         21.8 ps         33.0 ps
power                       97.2 mW         96.9 mW         96.9 mW
IR drop (worst rail)        1.69%           1.69%           1.69%
lines, branches             99.2%, 98.6%    99.7%, 98.8%    99.7%, 98.8%
==========================  ==============  ==============  ==============

Sign-off counts 457 nets rerouted where the DEF comparison of section 2
finds 162 changed release 1.0 nets; its count includes the ECO's own
nets. Run eco1's TT and FF shift setup were not read from its report.

Five goals are still missed, all on release 1.0 paths whose cells and
data nets the ECO left as they were:

* Setup at SS, +3.898 ps against +4.656 ps, on ``host_data[281]`` to
  ``u_ingress.p_data[281]``. The path's own cell and wire delays and
  its capture clock are release 1.0's to 0.1 ps; the input budget counts
  from the register that the
  constraints' ``at_mean_arrival`` picks, the one nearest the mean
  ``clk_core`` arrival at every corner. That pick moved from
  ``u_tag_cam.g_entry[18].tag[6]_reg`` (clock at 305.3 ps at SS) to
  ``u_replay.slot_addr[409]_reg`` (306.1 ps), and with it every
  ``host_`` input budget, since the ECO's wiring moved ``clk_core``
  arrivals by fractions of a picosecond: the load of ``clk_core_root``
  fell by 0.012 fF as its neighbours changed, and the router moved two
  ``clk_core`` clock nets that were left free over new cells. The next
  path, register to register, has +9.9 ps.

  A timing session at SS on each sign-off database, with sign-off's
  helper, gave the following. The mean ``clk_core`` latency over the
  7,508 registers that the helper counts moved from 282.5759 ps to
  282.5505 ps (-0.025 ps). Release 1.0's pick lay 0.0004 ps from the
  mean there, and 0.0143 ps from it on run eco3, where
  ``u_replay.slot_addr[409]_reg`` lies 0.0005 ps from it. By the
  helper's measure the two registers differ by 0.015 ps, but their clock
  arrivals in the setup analysis differ by 0.8 ps, since they hang on
  different spines. Any change of the mean by more than about 0.001 ps
  can thus move the pick, and the budgets by up to about 1 ps either
  way.
* Hold at SS and TT in both modes, 0.03 ps under release 1.0's, on
  ``u_ingress.p_data[188]`` to ``l_data[188]``, from the same clock
  arrival changes. (Correction, from run eco4's sessions: at TT the worst
  hold path is ``u_ingress.p_data[272]`` to the scan input of
  ``u_ingress.l_data[264]``; record "Run eco4: Threshold Swaps on the
  Paths that the ECO Route Moved", section 2.)

Every mode and corner meets timing, and hold at FF, the smallest hold
figure, is better than release 1.0's. The shift mode's slack equals
release 1.0's to the femtosecond.

5 Open
======

* The five slack goals (above), listed in ``signoff/pending``. The input
  budgets' reference register is picked anew on every database, so a
  change of any ``clk_core`` arrival, however small, can move every input
  budget by up to about 1 ps either way. The helper's latencies of the
  7,508 registers, compared between the two databases, moved by -0.04 ps
  for 4,831 of them (a change common to the tree, from the root's load),
  by -0.29 to +0.46 ps for the registers under the two clock nets that
  the router moved, and by +0.036 ps on average for the 250 ``u_csr``
  registers beside the ring node. Leaving the clock nets fixed where they
  run over new cells would remove the second part, but not the third, and
  a mean change of about 0.001 ps relative to the pick suffices to move
  it.
* ``make signoff`` from a clean checkout of both levels, and the ECO
  level's ``--release`` and ``--record`` runs.

The layout pictures of run eco3's final database, written by ``make
eco1-pictures`` (``eco/picture.tcl``), show the floorplan without
routing, fill or power (macros, logic columns, the channel between the
bank columns and the signal pins on the edges, with the ECO's cells
highlighted) and the strip from the ring pins to the ring node with its
wiring.

.. image:: eco3_floorplan.png

.. image:: eco3_ring_strip.png
