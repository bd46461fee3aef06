.. ===========================================================================
.. rp1_repair_layout.rst   release 1.1.1: the repaired RTL to GDS
.. ===========================================================================

=======================================
Run rp1: Release 1.1.1 from Its Netlist
=======================================

1 Run
=====

Run rp1 builds release 1.1.1, release 1.1's RTL with the repairs of the
table initialization order and of the media side's stop at a core reset,
through the base flow from synthesis to GDS, in the working checkout at
twelve threads (``make eco2-synth`` and ``make eco2-gds``). The stages up
to the ECO stage ran on the tree of commit e4b8ce5. Its netlist and its
placed database are byte for byte those of the test command's run on a
clean clone of that commit. The trim stage (``eco/eco2_trim.tcl`` of
commit f844771) and the final and GDS stages followed. The views, their
checks, the own target checks, the scan flush and the sign-off run with
``--record`` ran on the final database as ``make eco2-signoff`` runs them.

2 Stages
========

The worst setup at SS and hold in the func mode by stage are given in the
following table, from each stage's own reports (hold at the fast corner
from the global route on).

================  ========  =========  =========  ===========================================
Stage             Time (s)  WNS (ps)   Hold (ps)  Figures
================  ========  =========  =========  ===========================================
placement         335       --         --         53.93% placed (own check)
clock tree        264       -19.9      +5.7       2,811 hold buffers, 62 slew repairs
global route      543       +19.7      +10.2      overflow 0; 608 hold, 11 setup and 51 slew
                                                  cells
detailed route    3,268     --         --         0 markers (2,608 after the first iteration)
ECO               2,332     +13.4      -13.6      0 markers; one hold path short (below)
trim              2,081     +13.5      +5.0       one delay buffer, 4 hold buffers, 10 nets
                                                  routed again, 0 markers
final             71        --         --         52,836 cells, 7,274.7 um2 standard cells
================  ========  =========  =========  ===========================================

The figures of the placement, the tree and the global route lie close to
those of release 1.0's closing run (record "Run r09: the Closing Run":
-16.9 ps and +4.2 ps at the tree, +16.8 ps and +10.1 ps at the global
route).

3 The Trim Stage
================

The ECO stage left two misses on its routed database, and sign-off's
timing on that database (``signoff run ... --only slack,clocks,electrical``)
and the own clock-tree check confirmed both:

* hold from ``u_ingress.w_data[86]_reg`` into ``u_ingress.t_data[69]_reg``
  SI, -1.6, -10.7 and -13.6 ps at SS, TT and FF in both modes. The ECO
  stage repairs hold on the estimate of its new wires before its route,
  and its routed figure was the same -13.6 ps at FF.
* the offset of ``u_bank3.u_low.u_macro/clk``: the tree left it 9.5 ps
  late against its -40 ps target, and the ECO stage's trim took out the
  delay buffer ahead of its hung buffer (``FLW-0093``), which drove the long
  run to the macro, so the pin moved to -59.3 ps by the own check, not by
  the 17 ps that the trim expects.

Setup read +10.2 ps at SS, and clocks and electrical passed.

The trim stage reads the ECO stage's database and extraction, puts
``BUFx4f`` delay buffers ahead of a pin more than 8 ps early (one here,
``u_bank3.u_low.u_macro_clk_buffer_late0``), repairs hold in both modes with
the ECO stage's 5 ps margin (4 hold buffers), legalizes the new cells with
every other cell locked and routes the 10 touched nets again. Its first
run, at eight threads, routed in 53 minutes and then stopped in its
report, which measured offsets before the timing had been updated; make
removed its database, and the fixed script ran again at twelve threads in
35 minutes with the same changes. The stage's report::

    pin                                        target     before      after  buffers
    u_bank3.u_low.u_macro/clk                     -40      -53.5      -35.7  1

    func   slow  setup     13.5 ps  hold      5.8 ps
    func   fast  setup    116.1 ps  hold      5.0 ps
    shift  slow  setup    340.9 ps  hold     25.3 ps
    shift  fast  setup    619.7 ps  hold      8.1 ps

The flow's offset measure and the own check's differ by up to 6 ps on that
pin (-53.5 and -59.3 ps before, -35.7 and -40.2 ps after), since the own
check reads the late arrival with the SDC's derates.

4 Own Checks
============

The own target checks on the final database and the scan flush pass:
utilization 53.93% at the placement (53 +- 1%), SLVT 1.97% of 52,836
cells, hold buffers 3,422 cells and 347.8 um2, 4.78% of the standard-cell
area, ``clk_core`` insertion 313.8 ps at SS and 203.2 ps at FF, skew
34.4 ps at SS and 34.6 ps at FF, all 16 offsets within 15 ps of their
target at SS (-38.5 to -53.0 ps), and the scan flush of all ten chains
(937 or 938 flops on chains 0 to 7, 526 on chain 8, 89 on chain 9).

5 Sign-off
==========

``signoff run signoff/wpq_slice_eco2.toml -j 12 --record`` on the final
database, in the working checkout: ``SIGNOFF PASS wpq_slice_eco2: 30
passed; not applicable: frozen, antenna, levels, record``. The record
check wrote the level's 15 figures into ``runs/signoff.csv``. The lock,
the rebuilt views (8 of 8), equivalence, gate-level simulation (24 of 24),
LVS, DRC (258 rules), routing, crossings (13 of 13), IR drop (VDD 1.65%,
VSS 1.69%), power (96.45 mW at TT on the workload run), bench (17 of 17,
drain 10.651 GB/s), coverage, mutants (30 of 30, and 19 of 20 control
mutants with the known ``GAP_COUNT`` bit 19 survivor), clocks, SDC and the
six faults (the two ring faults, the two repair faults and the two view
faults) pass. The worst slack by mode and corner is given in the
following table (ps).

======  =========  =========  =========  =========  =========  =========
Mode    Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
======  =========  =========  =========  =========  =========  =========
func    +11.3      +81.7      +124.4     +5.8       +6.1       +5.0
shift   +340.9     +521.6     +619.7     +5.8       +6.1       +5.0
======  =========  =========  =========  =========  =========  =========

The worst setup path at SS is ``scan_in[6]`` into
``u_replay.slot_addr[529]_reg`` SI, and the worst hold path at FF is
``u_ingress.w_data[115]_reg`` into ``u_ingress.t_data[125]_reg`` SI. The
views' checks pass: the abstract's 889 ports and two supply pins as
release 1.1's abstract has them, the three models within flat timing's
margins, and no arc from a ring input to a ring output.

``signoff run signoff/wpq_slice_eco2.toml -j 12 --release`` on the same
build then read ``SIGNOFF PASS wpq_slice_eco2: 31 passed; not applicable:
frozen, antenna, levels``, with ``release`` true, nothing left out and
the record check comparing its 17 figures with ``runs/signoff.csv``.

Layout picture: ``rp1_layout.png`` (the final stage's picture of the
final database).

6 Not Done
==========

The release was not built from a clean checkout with ``make signoff``:
its figures come from the working checkout's build. The test command on a
clean clone of commit e4b8ce5 passed and rebuilt the same netlist and
placement.
