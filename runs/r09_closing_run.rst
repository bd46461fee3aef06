.. ===========================================================================
.. r09_closing_run.rst   hold trim, register-file grid, smaller taps
.. ===========================================================================

=====================================================================
Run r09: Hold Trim, Register-File Grid and Smaller Taps, to Sign-off
=====================================================================

1 Run
=====

A clone of the project was built at twelve threads. Its build folder began
with the synthesis and floorplan results of run r08, whose inputs were
unchanged by content, so the run started at the power grid. The changes
since run r08 are given in the following table; each came from reading
run r08's reports and layout, as the reason column gives.

=========================  ========  ====================================================
Change                     Commit    Reason
=========================  ========  ====================================================
register files' M6 straps  44f1b9e   0.288 um straps 0.252 um apart left one signal
0.160 um wide, 0.380 um              track per gap; run r08's last 34 router markers
apart                                and 10 shorts lay in those gaps over ``u_wf_low``
hold trim after the shift  b1ad8f3   run r08's shift repair gave ``host_data[277]`` an
hold repair, at global               HB4xp67 and a second buffer, 90 ps at FF where
route and in the ECO                 about 16 ps were missing, and its functional setup
stage                                missed by 33 ps at SS
taps of at most 50 um      45eb638   at 80 um, a level-one net of ``u_w_gate``'s first
                                     part was 25 fF estimated and 38 fF (162 um) routed,
                                     and its 24 flops came 28 ps later than at the tree
                                     stage, the latest of the block
flops lowered from a net   45eb638   in each of column 2's taps one flop hung beside
of the tree's buffers                three leaf buffers, 26 to 30 ps before its tap's
                                     mean; the earliest set run r08's skew
=========================  ========  ====================================================

The hold trim was first run on run r08's final database with its sign-off
parasitics (setup margin 10 ps, hold margin 5 ps): 12 of 3,501 hold
buffers moved in six rounds (``BUFx2`` to ``HB1xp67``, ``HB4xp67`` down to
``HB2xp67`` or ``HB1xp67``), functional setup went from -33.3 ps to
+15.6 ps at SS, and hold stayed at +4.9 ps in func and +5.8 ps in shift.
The per-tap comparison behind the tap span used run r08's arrivals at SS
on the tree stage's placement estimate and on the sign-off extraction:
plain taps came 17 to 33 ps earlier routed than estimated, the gated
taps 1 to 17 ps earlier, and the latest tap's spread grew from 8 to
40 ps.

The placement stage ran twice: the first attempt was stopped by hand
after 147 s, when a probe process was ended by the wrong process id, and
the second ran to the end.

2 Stages
========

The figures of each stage are given in the following table. Timing up to
the detailed route is on estimated parasitics.

=====================  ==========  ===========  ==============================================
Stage                  Run time    Checkpoint   Figures
=====================  ==========  ===========  ==============================================
power grid             156 s       2_pdn        register files' M6 straps 0.160 um
placement, scan        668 s       3_place      53.95% placed (own check passes)
clock tree, repair     382 s       5_cts        56 clk_core taps, 235 delay buffers; setup
                                                -16.9 ps, hold +4.2 ps; 2,873 hold buffers,
                                                45 slew repairs
global route, repair   790 s       6_grt        overflow 0; setup +16.8 ps, hold +10.1 ps in
                                                func; 40 hold buffers in func and 598 in
                                                shift, 25 setup and 54 slew cells; hold trim
                                                moved 133 buffers in one round
detailed route         6,708 s     6_route      0 violations after the router's iterations
                                                (19,125 after the first), 741,659 um of wire
=====================  ==========  ===========  ==============================================

The clock tree check (``scripts/check_targets/clock_tree.tcl``) on the tree
stage's database, on the placement estimate, read ``clk_core`` insertion
339.3 ps at SS and 225.1 ps at FF, skew 29.3 ps at SS (310.0 to 339.3 ps)
and 43.1 ps at FF, and 16 of 16 offsets within 15 ps of their target at SS
(run r08's tree stage: 334.2 ps, 54.4 ps). No flop was left on a net of
the tree's buffers with the smaller taps, so the leaf rule moved none. At
global route the clock report read 295.4 to 327.6 ps at SS (32.2 ps; run
r08: 76.4 ps).

3 ECO Stage
===========

The ECO stage (``make eco``, flow of commit 45eb638) ran alone on the
detailed route's database. On its own extraction before any change, the
functional mode read setup +3.9 ps at SS and hold -1.8 ps at SS and
-2.2 ps at FF, and the shift mode hold -2.2 ps at FF
(``reports/eco_before.rpt``). The stage then:

* took out six delay buffers ahead of late macro pins (offset trim), at
  ``u_bank0.u_high``, ``u_bank2.u_high``, ``u_bank3.u_high`` and three
  ``clk_media`` register-file pins;
* inserted 54 cells for slew and 79 hold buffers in func, and none in
  shift;
* moved one hold buffer down the ladder in the hold trim, after which
  functional setup read +10.7 ps at SS on the estimate of the new wires;
* sent 276 nets of 139 new, resized or moved cells to the router.

The router left 1,574 violations after its first iteration (28 minutes)
and 377 after its second, and in the third it stopped with DRT-1231, a pin
without an access point (``u_ingress.t_data[155]_reg/D``, net
``u_ingress.l_data[155]``), after 68 minutes in all. The stage's handler
looked for a net name in the error, which names the pin and only in the
log, so the stage failed and wrote no database. Commit caa8e52 runs the
route under ``tee`` and finds the pin's net from that log.

With that commit's ``eco.tcl`` in the clone (the rest of the flow
unchanged), the stage ran again after the sign-off below. It repeated the
first attempt exactly up to the same stop (1,574 violations after the
first iteration, DRT-1231 on the same pin in the third), then the handler
destroyed the wires of ``u_ingress.l_data[155]`` and ran the router again
from the start. That route left 1,925 violations after its first iteration
and stopped in its third iteration with DRT-1231 on another flop's data
pin, ``u_ingress.l_data[498]_reg/D``, after 60 minutes; the handler retries
once, so the stage failed again and wrote no database (about two hours in
all). Both pins are flop data inputs in ``u_ingress`` that lost their
access point in the router's third iteration, on nets that the stage had
not changed.

Nothing that the stage placed stood within 3 um of either flop, and the
preferred access points of all 181,841 pins common to the detailed route's
database and the stage's database before its route (both after the
router's pin access) were equal. The wires were not: the wire of
``u_ingress.l_data[155]`` reaches the flop's data pin by an M2 segment that
ends at x = 17.100 um, on the pin's M2 shape (17.078 to 17.230 um), and a
patch on to the access point at 17.109 um. 17.100 um is a gcell line
(the gcell pitch is 0.570 um). The router's later iterations take a pin
into a worker when a wire end of its net inside the worker touches the
pin, but give it only the access points that lie inside the worker; a
worker that ends on that line finds the wire's end and no access point,
and stops with DRT-1231. The wire of ``u_ingress.p_data[498]`` ends the
same way on the data pin of ``u_ingress.l_data[498]_reg``. A scan of the
detailed route's database found 87 nets with a wire end on a gcell line
inside a pin of their own (27 on standard-cell pins, 60 on macro pins),
both stopping nets among them.

Commit ffce7fb destroys the wires of those nets as well, so that the
router connects them again from their guides. With it, the stage ran a
third time on the same database (flow of commit 45eb638 with that
``eco.tcl``), in 5,165 s at twelve threads: the same edits (139 cells, 276
nets), 87 nets more for the router, 1,840 violations after the router's
first iteration, 378 after the second, 340 after the third, 5 after the
fourth and 0 after the fifth, 741,314 um of wire and 619,482 vias. On its
own extraction afterwards (``reports/eco_after.rpt``), the functional mode
read setup +4.7 ps at SS and hold +2.9 ps at SS and +0.5 ps at FF, and the
shift mode hold +5.1 ps at FF. The hold trim moved one buffer
(``hold15105``, HB3xp67 to HB2xp67).

The route's marker report went to a file named ``$drc_report`` in the
working folder, since the command was passed to ``tee`` in braces; it was
empty, as the log's count of 0 says. Commit a7e575d passes the command as
a list, so that the report reaches ``reports/eco_drc.rpt``.

4 Sign-off on the Routed Database, before the ECO Stage
=======================================================

With no ECO database, the final stage (fill, database, DEF, netlist,
SPEF) and the stream-out ran by their scripts on the detailed route's
database, and ``signoff run`` judged that layout at twelve jobs, with
``[files]`` pointing at it and the clone's ``signoff/pending`` holding only
the record row and the own rows. The own target checks and the scan flush
ran by their scripts on the same database. The views were not built from
it, so ``rebuilt`` and the four view faults could not run. The verdict:

::

    SIGNOFF FAIL pre_eco (not signed off): 25 passed; failed: slack,
    electrical, rebuilt, faults, record; not applicable: lock, frozen,
    antenna, levels

The checks that did not pass are given in the following table, against
run r08 after its ECO stage.

=============  ======  ======  =================================================================
Check          r08e    r09     r09 figures
=============  ======  ======  =================================================================
slack          fail    fail    setup met in both modes at every corner (func +3.9 ps at SS);
                               hold -1.8 ps at SS on 10 endpoints
                               (``u_ingress.p_data[180]`` to ``u_ingress.l_data[180]``),
                               -0.3 ps at TT on 1, -2.2 ps at FF on 2
                               (``u_media_port.wf_block[3]`` to a scan input), alike in
                               func and shift
electrical     pass    fail    one pin over the slew limit, ``place6443/A`` 337.6 ps against
                               320 ps at SS
rebuilt        pass    error   no views built from this layout
faults         pass    error   the four view faults need the views; the three RTL patch faults
                               were caught
record         open    error   no ``runs/signoff.csv``
=============  ======  ======  =================================================================

The ECO stage exists for exactly these: its hold repair and electrical
repair, which had found 78 hold endpoints and 54 slew cells on this
database before its router stopped (section 3).

Checks that failed in run r08 and pass here: routing (0 markers, 0
shorts; r08e: 34 and 10) and lvs (0 shorts; r08e: 3), with the register
files' new M6 straps; setup (r08e: -33.0 ps on host inputs), with the hold
trim. Also passing: ir (VDD 1.65%, 11.5 mV at ``u_rf_high``; VSS 1.69%,
11.8 mV at ``u_rf_low``; r08: 1.57% and 1.64%), drc (no marker in the 98
of 486 windows that the deck ran on), clocks (port skew 18.6 ps, clock
slew 33.5 ps), crossings, sdc, constrained, exceptions, bench (17 of 17,
drain 10.651 GB/s), coverage (99.2% of lines, 98.6% of branches), mutants
(100% and 95%, the control survivor ``GAP_COUNT`` bit 19), gatesim, equiv,
rtl, power (97.2 mW at TT), grid, macros, parasitics, corners, goals
(die 45,826.8 um2, aspect 1.4998). Router violations 0, wire 741,660 um,
617,906 vias, 53,175 placed cells.

The own target checks on the same database are given in the following
table.

======================  ===========================================  ======
Check                   Figure                                       Result
======================  ===========================================  ======
utilization             53.95% placed (53.05% at the floorplan)      pass
SLVT share              2.00% of 53,175 cells                        pass
hold buffers            3,511 by record, all in the database,        pass
                        4.88%
clk_core insertion      326.3 ps at SS, 210.9 ps at FF               pass
clk_core skew           45.5 ps at SS (280.8 to 326.3), 36.8 at FF   pass
scheduled offsets       13 of 16 within 15 ps of -40 ps at SS; the   fail
                        three ``clk_media`` pins of ``u_rf_low``,
                        ``u_rf_high`` (write) and ``u_wf_low``
                        (read) at -18.9 to -20.5 ps
clock slew              func and shift                               pass
scan flush              all ten chains                               pass
======================  ===========================================  ======

The three late offsets are the pins whose delay buffer the ECO stage's
offset trim took out before its router stopped (section 3); at the tree
stage they read -31 to -32 ps.

The layout picture ``r09_layout.png`` is that of this database after the
final stage (power nets and fill hidden), drawn by the final stage's own
picture commands in a session of its own, since the stage's drawing step
stopped without a display in this scripted run.

5 Sign-off after the ECO Stage (r09e)
=====================================

After the stage, the chain of ``make signoff`` ran on its database in the
clone: ``make gds`` (final stage 170 s, stream-out), ``make views``, then
``signoff run`` at twelve jobs, ``make targets``, ``make check-views`` and
``make scan-flush``. The own checks and the view checks were first
started beside each other and stopped on the content stamps that each
``make`` rewrites (``1_floorplan.sha.new`` taken by the other); run again
one after the other, they rebuilt nothing. Commit b6992b3 names the
stamp's temporary file by process id, so that makes side by side in one
build no longer collide; ``make signoff`` runs them in sequence anyway. The clone's ``signoff/pending``
held only the record row and the own rows. The verdict:

::

    SIGNOFF OPEN wpq_slice (not signed off): 29 passed; open: record;
    not applicable: lock, frozen, antenna, levels

``lock`` had nothing to compare in the clone, which stands outside the
project's folder; the test command compares it. Every check that failed
before the stage passes: slack (39 of 39 items), electrical (13 of 13),
rebuilt (8 of 8 views equal to a fresh build) and faults (7 of 7). The
sign-off figures are given in the following table.

==============================  ==========================================================
Item                            r09e
==============================  ==========================================================
setup, func                     +4.7 ps at SS (``host_data[281]`` to
                                ``u_ingress.p_data[281]_reg/D``), +81.4 ps at TT, +113.9 ps
                                at FF (corrected from the sign-off report of run rel1)
setup, shift                    +252.3 ps at SS
hold, func and shift            +2.9 ps at SS (``u_ingress.p_data[188]`` to
                                ``l_data[188]``), +4.7 ps at TT, +0.5 ps at FF
                                (``u_ingress.w_data[506]`` to a scan input of
                                ``u_replay``)
output setup, output hold       +22.3 ps at SS (``scan_out[7]``), +43.7 ps at FF
slew, capacitance               worst 263.5 ps against 320 ps at SS; 10.6 fF against 23.0 fF
clock port skew, clock slew     18.8 ps at SS on ``clk_core`` (limit 50), 33.5 ps at TT
                                (limit 60)
routing, lvs                    0 markers, 0 shorts, 0 opens of 56,347 signal nets
drc                             no marker in the 98 of 486 windows that the deck ran on
ir                              VDD 1.65% at ``u_rf_high``, VSS 1.69% at ``u_rf_low``
power                           97.2 mW at TT on the workload run
goals                           drain 10.651 GB/s, die 45,827 um2, aspect 1.4998
wire, cells                     741,314 um; 7,314.9 um2 of standard cells
==============================  ==========================================================

The own target checks (``make targets``) on the final database are given
in the following table.

======================  ===========================================  ======
Check                   Figure                                       Result
======================  ===========================================  ======
utilization             53.95% placed (53.05% at the floorplan)      pass
SLVT share              1.99% of 53,302 cells                        pass
hold buffers            3,590 by record, all in the database,        pass
                        364.4 um2, 4.98% of 7,314.9 um2
clk_core insertion      326.5 ps at SS, 210.9 ps at FF               pass
clk_core skew           45.7 ps at SS (280.8 to 326.5), 36.6 at FF   pass
scheduled offsets       16 of 16 within 15 ps of -40 ps at SS        pass
clock slew              func and shift                               pass
scan flush              all ten chains, 256 cycles each, 0 errors    pass
view checks             LEF read back; each model within 5 ps at     pass
                        inputs and 10 ps at outputs of flat timing
======================  ===========================================  ======

The offset table, written by ``scripts/check_targets/clock_tree.tcl`` into
``reports/offsets.rst`` of the final database, is reproduced in the
following table.

===================================  =========  ================================================================  ===========  =======  =======  ======
Pin                                  Clock      Reason                                                            Target (ps)  SS (ps)  FF (ps)  Result
===================================  =========  ================================================================  ===========  =======  =======  ======
u_bank0.u_low.u_macro/clk            clk_core   macro input hold of 50 ps; setup into the bank keeps over 90 ps   -40          -44.2    -30.8    pass
u_bank0.u_high.u_macro/clk           clk_core   macro input hold of 50 ps; setup into the bank keeps over 90 ps   -40          -50.6    -36.8    pass
u_bank1.u_low.u_macro/clk            clk_core   macro input hold of 50 ps; setup into the bank keeps over 90 ps   -40          -36.6    -26.2    pass
u_bank1.u_high.u_macro/clk           clk_core   macro input hold of 50 ps; setup into the bank keeps over 90 ps   -40          -44.3    -34.3    pass
u_bank2.u_low.u_macro/clk            clk_core   macro input hold of 50 ps; setup into the bank keeps over 90 ps   -40          -49.1    -34.5    pass
u_bank2.u_high.u_macro/clk           clk_core   macro input hold of 50 ps; setup into the bank keeps over 90 ps   -40          -52.3    -37.9    pass
u_bank3.u_low.u_macro/clk            clk_core   macro input hold of 50 ps; setup into the bank keeps over 90 ps   -40          -38.9    -20.0    pass
u_bank3.u_high.u_macro/clk           clk_core   macro input hold of 50 ps; setup into the bank keeps over 90 ps   -40          -43.6    -25.1    pass
u_media_port.u_rf_low.u_macro/rclk   clk_core   macro input hold of 50 ps; setup into the file keeps over 200 ps  -40          -47.7    -30.7    pass
u_media_port.u_rf_low.u_macro/wclk   clk_media  macro input hold of 50 ps; setup into the file keeps over 200 ps  -40          -37.1    -26.3    pass
u_media_port.u_rf_high.u_macro/rclk  clk_core   macro input hold of 50 ps; setup into the file keeps over 200 ps  -40          -48.9    -31.4    pass
u_media_port.u_rf_high.u_macro/wclk  clk_media  macro input hold of 50 ps; setup into the file keeps over 200 ps  -40          -37.0    -26.1    pass
u_media_port.u_wf_low.u_macro/rclk   clk_media  macro input hold of 50 ps; setup into the file keeps over 200 ps  -40          -38.4    -26.9    pass
u_media_port.u_wf_low.u_macro/wclk   clk_core   macro input hold of 50 ps; setup into the file keeps over 200 ps  -40          -49.9    -32.0    pass
u_media_port.u_wf_high.u_macro/rclk  clk_media  macro input hold of 50 ps; setup into the file keeps over 200 ps  -40          -37.0    -26.1    pass
u_media_port.u_wf_high.u_macro/wclk  clk_core   macro input hold of 50 ps; setup into the file keeps over 200 ps  -40          -48.8    -31.3    pass
===================================  =========  ================================================================  ===========  =======  =======  ======

With the record row taken out of the clone's ``signoff/pending``, and the
clone's files otherwise those of commit eb9105e (this run's views),
``signoff run signoff/wpq_slice.toml --record`` ran again at twelve jobs
on the same build and wrote its 15 figures to ``runs/signoff.csv``:

::

    SIGNOFF PASS wpq_slice: 29 passed; not applicable: lock, frozen,
    antenna, levels, record

The layout picture ``r09_layout.png`` is that of this final database
(power nets and fill hidden), drawn by the final stage.

6 Clean-Checkout Run, Stopped in the ECO Stage
==============================================

A clean clone of commit eb9105e, with ``build/`` linked to an empty
folder, ran ``make signoff`` at twelve threads from 07:22, beside the
recording run and two runs of the test command. Synthesis and the
floorplan took about 2 minutes, then power grid 147 s, placement 699 s,
clock tree 390 s, global route 775 s and detailed route 6,187 s. Every
stage stamp from the floorplan to the detailed route equals run r09's
but the tree stage's, whose script differs from the clone's by one
message number (commit 1518bd5); the tree's database is the same, since
the global route's stamp, which hashes it, is equal. The global route's
reports are identical, and the detailed route's database is byte for byte
that of run r09 (19,125 violations after the first iteration and 0 at the
end, as in run r09). The ECO stage then started with the same edits (139
cells, 276 nets, 87 gcell-edge nets) and was stopped by hand in its route,
unfinished, before this work was committed: the whole run takes about 4.7
hours, more than was left. The release run was made again from an empty
folder as run rel1 (record "Run rel1: Release 1.0 from a Clean Checkout"),
whose final database is byte for byte this run's.

7 Findings
==========

* Setup meets at every corner in both modes, before the ECO stage
  (+3.9 ps) and after it (+4.7 ps); the hold trim moved 133 hold buffers
  at global route, and the host inputs that missed by 33 ps in run r08
  meet.
* The register files' M6 straps at 0.160 um took every router marker and
  short away (0 after the detailed route, against 42 in run r08), at a
  cost of 0.05 to 0.08 points of static drop at the register files
  (both rails under 1.7%).
* ``clk_core`` insertion 326.5 ps and skew 45.7 ps at SS on the final
  layout (run r08 after its ECO stage: 351.9 ps and 95.9 ps). The taps of
  at most 50 um removed the late tail of ``u_w_gate``'s first part.
* The ECO stage's router stopped twice on pins that a wire of their own
  net touched at a gcell line away from their access point; with those
  nets routed again from their guides, the stage ran through, and the
  block's only open sign-off item is the record.
* Hold is met with little to spare: +0.5 ps at FF and +2.9 ps at SS on
  sign-off's extraction, where the ECO stage's hold repair aims at 5 ps,
  the margin kept because timing at the top can read hold inside a block
  4 to 6 ps worse than the block alone. The integration notes list it
  among what the views do not cover.
