.. ===========================================================================
.. f05_second_full_pass.rst   1.1 GHz grade: second pass to GDS
.. ===========================================================================

======================================
Run f05: the Grade's Second Full Pass
======================================

1 Run
=====

Run f05 takes the tree and global route of commit 573e764 on run f04's
placement (record "Run f04: a Clock Tap that Delayed the Tree") on to GDS,
in run f04's clone brought to commit 573e764. The new commit's stage
inputs name only the hooks that each stage sources, which changed the
placement stage's input list, so the placement ran again (220 failing
endpoints, worst -163.7 ps, as before). The stages after it ran through the
base flow's rules with the earlier stamps held as made::

    make DESIGN_DIR=build/wpq_slice_f1100 ... FLOW_HOOKS=grade/f1100/hooks THREADS=12 \
         -o <synthesis and stage stamps up to 6_grt.sha> gds

so the route, ECO, final and GDS stages are those of commit 573e764. The
sign-off run (``signoff run signoff/wpq_slice_f1100.toml -j 10``), the
views and their checks, the own target checks and the scan flush then ran
on the final database as ``make f1100-signoff`` runs them. The stage times
at twelve threads were 6,180 s (detailed route), 3,801 s (ECO) and 99 s
(final). The clone lies outside the project's parent folder, so the sign-off
run found no locked files to compare (lock: not applicable), and the
grade's views were not yet committed (rebuilt: error). Run f05 is a layout
run and not a release run.

2 Stages
========

The worst setup and hold at SS in the func mode by stage are given in the
following table, from each stage's own reports. The sign-off row gives
setup at SS and hold at FF.

==============  ========  =========  =========
Stage           Failing   WNS (ps)   Hold (ps)
==============  ========  =========  =========
placement       220       -163.7     --
clock tree      3         -1.9       +12.5
global route    0         +30.4      +8.7
detailed route  0         +1.1       +1.9 (FF)
ECO             0         +8.3       -2.3 (FF)
sign-off        1         -31.1      -2.3
==============  ========  =========  =========

The ECO stage's offset trim found seven pins late on the routed database
and took a delay buffer out ahead of each (``FLW-0093``). Its own reading
after that change is not the routed one, so the grade's step for early pins
then read eight pins early and put one delay buffer ahead of each
(``FLW-0095``): the four register files' ``clk_core`` pins (-59.0 to -60.4
ps after the route), ``u_bank1.u_high`` and three of the seven pins just
trimmed, whose buffer thus came back. On the final database every offset
is within 15 ps of its -40 ps target (section 4). The ECO's
setup repair, aiming 5 ps above zero, left the func mode at +8.3 ps on its
own extraction; the register block's read path no longer misses.

3 Sign-off
==========

``SIGNOFF FAIL wpq_slice_f1100: 26 passed; failed: slack, clocks, rebuilt,
record``. LVS, equivalence, gate-level simulation, crossings, IR drop
(static), power (101.74 mW), DRC, routing, parasitics, electrical, macros,
SDC, exceptions, constrained, bench, coverage, mutants (the known
``GAP_COUNT`` bit 19 survivor), goals and all four faults passed. The
failures:

* setup, func mode at SS: -31.1 ps from ``scan_in[4]`` into its chain's
  first flop, ``u_ingress.p_data[13]_reg/SI``, the only endpoint that
  misses. The path carries two ``HB4xp67`` hold cells (105.8 and 110.7 ps at
  SS). Read at FF with the func constraints alone, its hold slack is
  +44.3 ps, and one of the two cells (36.2 ps at FF) would leave +8.1 ps.
  The flow's ECO stage read the same path as met (its func setup WNS was
  +8.3 ps), so its hold trim did not act on it: the port budgets count
  from a register at the clock's mean arrival, picked as the SDC is read,
  and with both corners loaded the flow picks another register than
  sign-off does at SS alone. The chain's first flop is clocked 39.6 ps
  before the sign-off reference register at SS and 41.9 ps after it at FF.
* hold, func and shift modes at TT and FF: -1.5 and -2.3 ps from
  ``u_ingress.w_data[134]_reg`` into ``u_ingress.t_data[147]_reg/SI``, a
  shift path. The ECO stage's own routed figure was the same (-2.3 ps at
  FF), so its repair, before the route, had read it as met.
* clocks: clock-pin slew at TT 64.0 ps against 60 ps on 11 of 8,181 pins,
  the 11 ``u_replay.slot_addr`` flops of the leaf net
  ``clknet_4_13_0_clk_core_tap3_7_2_out``. Its buffer stands at (172, 260)
  um in the north-east corner and its flops at (127 to 133, 238) um, above
  ``u_bank3.u_high``, where this placement packed the north strip (layout
  picture ``f05_layout.png``); the flow repairs slew against the cells'
  Liberty limits and does not hold clock pins to 60 ps at TT.
* rebuilt and record: the grade's views are not yet committed, and
  ``runs/signoff.csv`` has no row for the grade.

The sign-off run's worst slack by mode and corner is given in the
following table (ps).

======  =========  =========  =========  =========  =========  =========
Mode    Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
======  =========  =========  =========  =========  =========  =========
func    -31.1      +79.9      +138.7     +3.5       -1.5       -2.3
shift   +248.8     +428.6     +528.9     +3.5       -1.5       -2.3
======  =========  =========  =========  =========  =========  =========

The static IR drop at the grade's workload is 1.72% on VDD and 1.77% on
VSS, at the register files, against 2%.

4 Own Checks and Views
======================

The own target checks on the run's databases gave the following results.

=======================  ==================================  ======
Check                    Measured                            Result
=======================  ==================================  ======
utilization (placed)     54.13% (target 53 +- 1%)            fail
SLVT share               2.21% of 53,171 cells               pass
hold-buffer area         4.03% (2,882 buffers, 294.1 um2)    pass
``clk_core`` insertion   320.3 ps SS, 220.2 ps FF            pass
``clk_core`` skew        39.6 ps SS, 48.5 ps FF              pass
offsets                  16 of 16 within 15 ps of -40 ps     pass
scan flush               ten chains, chain 9 at 89 flops     pass
=======================  ==================================  ======

The offsets at SS lie between -27.7 and -52.2 ps. The views were written
from the final database; their abstract equals release 1.1's (889 ports
and both supply pins), every model agrees with flat timing at SS, TT and
FF within the check's margins, and no model has an arc from a ring input
to a ring output. The placed standard cells take 6,735.2 um2 against
release 1.0's 6,657.1 um2 in the same core.

5 Next Run
==========

The next pass takes these causes in hand, as a scripted stage on the
routed database where the change is local.

1. Port paths judged as sign-off judges them: one corner loaded at a time,
   so that the mean-arrival register is sign-off's, for the hold trim of
   the scan and host inputs. A trial on the final database, in sessions of
   one corner each with the func constraints and the final SPEF, took the
   first of the two hold cells (``hold15385``) out of ``scan_in[4]``'s
   path: setup at SS then read +80.9 ps and hold at FF +7.3 ps, before
   any route of the changed net. The other seven core scan inputs read
   +62.3 to +81.4 ps of setup at SS and +7.2 to +27.3 ps of hold at FF
   as they stand.
2. The hold miss into ``u_ingress.t_data[147]_reg/SI``: a delay cell on
   the routed database, judged at TT and FF as sign-off judges them.
3. Clock-pin slew held to 60 ps at TT by the flow: a leaf buffer moved to
   its flops, or the north strip's leaf nets split, with the slew read at
   TT.
4. The placed utilization is 0.13 points over the own check's band.
