.. ===========================================================================
.. r08_closing_run.rst   macro clock runs, gated taps, shift hold, to sign-off
.. ===========================================================================

=====================================================================
Run r08: Macro Clock Runs, Gated Taps and Shift Hold, to Sign-off
=====================================================================

1 Run
=====

A clone of the project was built at twelve threads. Its build folder began
with the synthesis and floorplan results of run r07, whose inputs were
unchanged by content (each stage's stamp is a hash of its inputs), so the
run started at the power grid. The changes since run r07 are given in the
following table.

=========================  ========  ====================================================
Change                     Commit    Reason
=========================  ========  ====================================================
trunk rule at twice the    912fac3   run r07's double width broke the M4 to M6 width and
spacing only                         bend rules (45 router and 61 DRC markers)
power grid of record r07b  5658b5d   VSS 2.01% in run r07; the variant read 1.65% on the
                                     r06 placement
host inputs at 0 ps        912fac3   the limits give tester pins no minimum input delay
minimum in shift                     in shift; sign-off's sdc check failed on 60 ps in
                                     run r07
macro clock runs           de155b8   6 of 16 offsets within 15 ps in run r07
setup margin 30 ps at      de155b8   run r07's worst path had 8 ps at global route and
global route                         missed by 111 ps at sign-off
clock gates at their       8786926   one gate's 512 registers spread over 105 ps as one
registers' centre, cut               tap
into taps
shift hold at global       cb4e75c   533 shift hold misses at FF on the global-route
route                                estimate
=========================  ========  ====================================================

The flow of the run is that of commit cb4e75c. The tree stage was first
run with the macro clock runs alone (commit de155b8); section 2 gives the
attempts.

2 Tree Stage Attempts
=====================

Each attempt ran the tree stage on the same placement, and was judged by
the balance rounds' arrivals and by ``scripts/check_targets/clock_tree.tcl``
at SS and FF on the placement estimate. Targets are arrivals at SS; the
macro target is the latest tap mean less 44 ps.

====  ===========================================  ====================================================
Try   Structure                                    Result
====  ===========================================  ====================================================
a     each macro pin a run from its column's       banks within 9 ps of target; ``clk_core`` register
      spine, with a buffer of its own there        files 24 to 54 ps late
b     as a, without the buffer at the spine        ``clk_core`` register files still 6 to 43 ps late
c     register-file pins of each clock on one run  ``clk_core`` pins about 37 ps late, ``clk_media``
      from the middle of that clock's trunk        about 44 ps late
d     register-file runs from each clock's root    pins early enough, but the run's wire on the root
      net, without a buffer                        net made every ``clk_core`` tap 21 ps later
e     as d, with a buffer at the ``clk_core``      16 of 16 offsets within 15 ps; insertion 369.1 ps,
      root (commit de155b8)                        skew 104.7 ps at SS (86.0 at FF), set by the 512
                                                   registers behind one clock gate (264 to 369 ps)
f     as e, each clock gate moved to the centre    insertion 334.2 ps, skew 54.4 ps at SS (38.5 at
      of its registers, which are cut into taps    FF); 16 of 16 offsets within 15 ps, -30.5 to
      (commit 8786926)                             -49.8 ps at SS
====  ===========================================  ====================================================

Attempt f is the run's tree. Its scheduled offsets at the tree stage are
given by ``reports/cts_macro_offsets.rpt``; at global route they read
-26.7 to -45.0 ps at SS with attempt e's tree.

3 Stages
========

The figures of each stage are given in the following table. Timing up to
the detailed route is on estimated parasitics.

=====================  ==========  ===========  ==============================================
Stage                  Run time    Checkpoint   Figures
=====================  ==========  ===========  ==============================================
power grid             121 s       2_pdn        grid of record r07b
placement, scan        609 s       3_place      54% placed
clock tree, repair     312 s       5_cts        setup -11.0 ps, hold +11.9 ps; 2,868 hold
                                                buffers, 37 slew repairs
global route, repair   613 s       6_grt        overflow 0; setup +25.7 ps, hold +10.3 ps in
                                                func; 60 hold buffers in func and 551 in
                                                shift, 11 setup and 86 slew cells
detailed route         5,756 s     6_route      42 markers after ten iterations (18 shorts,
                                                18 spacing, 4 end-of-line, 2 cut spacing),
                                                756,550 um of wire
=====================  ==========  ===========  ==============================================

The router's markers lie on M5 to M7: 40 over ``u_media_port.u_wf_low``
(118 to 127 um, 21 to 25 um) and 2 over ``u_rf_high`` (161 um, 21 and
23 um). Their nets cross a register file on M6 to the pins of the next
one: write masks tied high, and read and write addresses shared by both
files. The register files' own grid puts M6 straps of 0.288 um every
1.08 um over each file, which leaves one track between straps.

On the routed database, with the ECO stage's own extraction, the
functional setup read -6.2 ps at SS and hold -2.6 ps at FF, and the
shift mode +16.3 ps at SS and -2.6 ps at FF (``reports/eco_before.rpt``;
run r07: -111 ps of setup at sign-off).

4 Sign-off Before the ECO Stage
===============================

The final stage (fill, database, DEF, netlist, SPEF) and the stream-out
ran by their scripts on the detailed route's database, and ``signoff run``
judged that layout at four jobs, with ``[files]`` pointing at it. The own
target checks and the scan flush ran by their scripts on the same
database. The views were not built from it, so ``rebuilt`` and the view
faults could not run. The verdict:

::

    SIGNOFF FAIL pre_eco (not signed off): 24 passed; failed: routing, lvs,
    slack, rebuilt, faults, record; not applicable: lock, frozen, antenna,
    levels

The result of each check that did not pass is given in the following
table, against run r07.

=============  ======  ======  =================================================================
Check          r07     r08     r08 figures
=============  ======  ======  =================================================================
slack          fail    fail    setup -6.7 ps at SS, 2 endpoints (``scan_in[6]`` to
                               ``u_cmd_fifo.entry[7][22]`` SI), TNS -0.013 ns; hold -2.6 ps at
                               FF, 3 endpoints in func and 5 in shift
                               (``u_sync_wr_count.sync_second[2]`` to a scan input)
routing        open    fail    15 shorts and 27 rule markers at the register files (above)
lvs            pass    fail    4 shorts at the same places
rebuilt        error   error   no views built from this layout
faults         error   error   the four view faults need the views; the three RTL patch faults
                               were caught
record         open    error   no ``runs/signoff.csv``
=============  ======  ======  =================================================================

Checks that failed or were open in run r07 and pass here: electrical (no
pin over the slew limit; r07: 14), ir (VDD 1.57%, 11.0 mV; VSS 1.64%,
11.5 mV; r07: 1.78% and 2.01%), drc (no marker in the 98 of the die's 486
windows that the deck ran on; r07: 61), clocks (port skew 17.7 ps, clock
slew 56.3 ps), crossings and sdc. Bench 17 of 17, coverage 99.2% of lines
and 98.6% of branches, mutants 100% and 95% (the control survivor
``GAP_COUNT`` bit 19), power 96.1 mW at TT.

The own target checks on the same database are given in the following
table.

======================  ===========================================  ======
Check                   Figure                                       Result
======================  ===========================================  ======
utilization             54.00% placed (53.05% at the floorplan)      fail
SLVT share              2.02% of 52,986 cells                        pass
hold buffers            3,479 by record, 354.1 um2, 4.88%            pass
clk_core insertion      352.2 ps at SS, 228.7 ps at FF               fail
clk_core skew           96.1 ps at SS (256.1 to 352.2), 58.9 at FF   fail
scheduled offsets       16 of 16 within 15 ps of -40 ps at SS,       pass
                        -26.8 to -46.1 ps
clock slew              func and shift                               pass
scan flush              all ten chains                               pass
======================  ===========================================  ======

The offsets at SS and FF, with each pin's reason, are in
``reports/offsets.rst`` of the run, as given in the following table.

===================================  =========  ================================================================  ===========  =======  =======  ======
Pin                                  Clock      Reason                                                            Target (ps)  SS (ps)  FF (ps)  Result
===================================  =========  ================================================================  ===========  =======  =======  ======
u_bank0.u_low.u_macro/clk            clk_core   macro input hold of 50 ps; setup into the bank keeps over 90 ps   -40          -45.3    -29.7    pass
u_bank0.u_high.u_macro/clk           clk_core   macro input hold of 50 ps; setup into the bank keeps over 90 ps   -40          -30.8    -23.8    pass
u_bank1.u_low.u_macro/clk            clk_core   macro input hold of 50 ps; setup into the bank keeps over 90 ps   -40          -40.3    -27.8    pass
u_bank1.u_high.u_macro/clk           clk_core   macro input hold of 50 ps; setup into the bank keeps over 90 ps   -40          -41.3    -31.4    pass
u_bank2.u_low.u_macro/clk            clk_core   macro input hold of 50 ps; setup into the bank keeps over 90 ps   -40          -38.1    -27.5    pass
u_bank2.u_high.u_macro/clk           clk_core   macro input hold of 50 ps; setup into the bank keeps over 90 ps   -40          -39.5    -30.1    pass
u_bank3.u_low.u_macro/clk            clk_core   macro input hold of 50 ps; setup into the bank keeps over 90 ps   -40          -35.8    -20.4    pass
u_bank3.u_high.u_macro/clk           clk_core   macro input hold of 50 ps; setup into the bank keeps over 90 ps   -40          -38.3    -24.3    pass
u_media_port.u_rf_low.u_macro/rclk   clk_core   macro input hold of 50 ps; setup into the file keeps over 200 ps  -40          -44.3    -33.0    pass
u_media_port.u_rf_low.u_macro/wclk   clk_media  macro input hold of 50 ps; setup into the file keeps over 200 ps  -40          -27.3    -18.6    pass
u_media_port.u_rf_high.u_macro/rclk  clk_core   macro input hold of 50 ps; setup into the file keeps over 200 ps  -40          -45.4    -33.3    pass
u_media_port.u_rf_high.u_macro/wclk  clk_media  macro input hold of 50 ps; setup into the file keeps over 200 ps  -40          -27.6    -18.6    pass
u_media_port.u_wf_low.u_macro/rclk   clk_media  macro input hold of 50 ps; setup into the file keeps over 200 ps  -40          -28.2    -18.7    pass
u_media_port.u_wf_low.u_macro/wclk   clk_core   macro input hold of 50 ps; setup into the file keeps over 200 ps  -40          -46.1    -33.8    pass
u_media_port.u_wf_high.u_macro/rclk  clk_media  macro input hold of 50 ps; setup into the file keeps over 200 ps  -40          -26.8    -17.8    pass
u_media_port.u_wf_high.u_macro/wclk  clk_core   macro input hold of 50 ps; setup into the file keeps over 200 ps  -40          -45.2    -33.1    pass
===================================  =========  ================================================================  ===========  =======  =======  ======

The routed tree spread further than at the tree stage: 256.1 to 352.2 ps
at SS against 279.8 to 334.2 ps there. The placed utilization is
0.002 points over the band of the own check, from the cells that the
placement's repair added.

5 ECO Stage
===========

The ECO stage (``make eco``) first ran beside the sign-off run of
section 4. Its repairs inserted 69 cells for slew and 22 for hold (16 in
func, 6 in shift) and no setup cell, and it sent 200 nets to the router.
The router's first iteration took 28 minutes and left 1,985 violations;
in the second, the kernel ended the stage for want of memory, with the
router at 32 GB beside the sign-off run. The stage was started again
alone in the same clone, with the offset trim of commit 097bd0b in place
of the run's (a late pin at the largest buffer loses the delay buffer
ahead of it). That stage took 5,272 s at twelve threads:

* The offset trim took out six delay buffers, at ``u_bank0.u_high``,
  ``u_bank3.u_low`` and the four ``clk_media`` register-file pins.
* The repairs inserted 69 cells for slew and 22 for hold, and 203 nets
  were routed again. The router ran ten iterations (1,820 violations after
  the first) and left 30 markers (20 spacing, 10 shorts), all on M5 and M6
  over ``u_wf_low``; the two over ``u_rf_high`` were gone.
* On the stage's extraction after the route, hold met in both modes (func
  +4.9 ps at SS and +5.1 ps at FF, shift +19.5 and +5.8 ps), but setup in
  func read -33.3 ps at SS on three host-input endpoints
  (``u_ingress.p_data[277]``, ``[259]`` and ``[265]``), TNS -46.9 ps,
  where the sizing that follows the shift-mode hold repair could not
  recover them. Before the stage, those paths met.

6 Sign-off After the ECO Stage
==============================

The chain of ``make signoff`` then ran in the same clone on the ECO
stage's database: ``make gds``, ``make views``, and side by side
``make check-views``, ``signoff run`` at twelve jobs, ``make targets`` and
``make scan-flush``. The clone's ``signoff/pending`` was still run r07's,
so three checks failed only on rows that no longer matched a miss
(electrical, ir and drc: "nothing fails under the pending row"), and the
slack check also on its two hold rows. The verdict:

::

    SIGNOFF FAIL wpq_slice (not signed off): 23 passed; failed: routing, ir,
    drc, lvs, slack, electrical; open: record; not applicable: lock, frozen,
    antenna, levels

The misses that remain are given in the following table; the committed
``signoff/pending`` now holds exactly these rows.

=============  ===================================================================
Check          Figures
=============  ===================================================================
slack          setup -33.0 ps at SS, 4 endpoints, 52.4 ps in all
               (``host_data[277]`` to ``u_ingress.p_data[277]``); hold met in both
               modes (+5.1 ps at FF)
routing        34 markers (M5 and M6 spacing, M6 shorts) and 10 shorts, all over
               ``u_wf_low``
lvs            3 shorts at the same place
record         no ``runs/signoff.csv``
=============  ===================================================================

Every other check passed on this layout: electrical, ir (VDD 1.57%,
11.0 mV; VSS 1.64%, 11.5 mV), drc (no marker in 98 of 486 windows),
clocks (port skew 17.7 ps, clock slew 56.3 ps), crossings, sdc, rebuilt (8
of 8: the views built from this layout equal those committed from it),
faults (7 of 7), bench, coverage (99.2% of lines, 98.6% of branches),
mutants (100% and 95%), gatesim, equiv, rtl, power (96.1 mW at TT) and
goals.

The own checks on the final database are given in the following table.

======================  ===========================================  ======
Check                   Figure                                       Result
======================  ===========================================  ======
utilization             54.00% placed (53.05% at the floorplan)      fail
SLVT share              2.01% of 53,071 cells                        pass
hold buffers            3,501 by record, 356.3 um2, 4.90%            pass
clk_core insertion      351.9 ps at SS, 228.5 ps at FF               fail
clk_core skew           95.9 ps at SS (256.0 to 351.9), 58.6 at FF   fail
scheduled offsets       16 of 16 within 15 ps of -40 ps at SS,       pass
                        -38.0 to -51.0 ps
clock slew              func and shift                               pass
views                   LEF with all 889 ports; SS, TT and FF        pass
                        models agree with flat timing
scan flush              all ten chains                               pass
======================  ===========================================  ======

7 Findings
==========

* The setup miss after the ECO stage is on host inputs whose hold the
  shift mode needs buffered (0 ps of minimum input delay for tester pins),
  while func gives them 650 ps of input delay. The repair in one mode does
  not see the other; the sizing that follows could not recover 33 ps.
  Next: repair hold in shift with the functional setup kept in view (both
  modes timed in one session), or hold buffers that sit after the port
  register's fan-in split.
* The routing misses lie over ``u_wf_low`` alone after the ECO stage.
  Next: a wider M6 pitch in the register files' own grid, or no M6 straps
  over the files' pin side.
* The routed tree spreads more than at the tree stage: the latest
  registers (351.9 ps) are ``u_ingress.w_data`` behind ``u_w_gate``, whose
  southern part was 128 um from the gate, two trunk hops; the earliest are
  single registers of ``u_replay`` and ``u_drain_select`` at 256 ps. Next:
  parts of a gate no more than one hop from it.
* The placed utilization is 54.00%, 0.002 points over the own check's band;
  the floorplan's 53.05% is the requirement's start figure.
