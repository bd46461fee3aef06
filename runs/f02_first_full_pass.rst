.. ===========================================================================
.. f02_first_full_pass.rst   1.1 GHz grade: first pass to GDS
.. ===========================================================================

============================================
Run f02: the 1.1 GHz Grade's First Full Pass
============================================

1 Run
=====

Run f02 takes the grade from synthesis to GDS with the changes that run
f01's reports called for: SLVT offered to the global-route and ECO repairs,
each core scan chain ending on the ``clk_core`` flop nearest its scan-out
pin, cells moved off the macros before legalization, and the remap table's
inputs from flops. It ran as::

    make f1100-gds THREADS=12

with the scripts of commit 4226a3f. That commit's patch 10 was a first
version that added an address stage to every remap pass. The bench passed
with it, but the pass then takes four cycles against the specification's
three (section 4.4) and the pipeline model's remap depth, and the idle
merge-read check kept 9 ps (14.172 ns against 14.181 ns). Commit 03d66e6
replaced it with a version that keeps the three-cycle pass. Run f02 is
therefore a layout run of the grade's flow and not a release candidate.
Its sign-off run reads the RTL of its own patch (a copy of the source with
the first patch 10, named by ``-D f1100_src``). ``make f1100-views`` would
have built the grade again from the committed patch, so the run's views
were written by ``flow/views.mk`` alone, and its synthesized netlist, which
that target had begun to overwrite, was written again from the copy before
the sign-off run (45,908 cells, as the run's floorplan counted).

2 Stages
========

The worst setup and hold at SS by stage are given in the following table,
from each stage's own reports. The placement has ideal clocks and no
timing repair.

==============  ========  =========  =========
Stage           Failing   WNS (ps)   Hold (ps)
==============  ========  =========  =========
placement       308       -133.5     --
clock tree      --        -17.3      +11.7
global route    0         +27.3      +10.1
detailed route  --        -6.9       -1.7
==============  ========  =========  =========

At placement the worst paths ran from ``u_csr.access_addr`` into the
register block's read data (-133.5 ps), from the remap table's output
register ``u_remap.word`` into the replay queue (-110.9 ps), and from
``u_replay.issue_select`` into the command FIFO (-83.3 ps). The placement
differs from run f01's, whose netlist had no patch 10, and the clock tree
stage's repair brought all of them within 17.3 ps. After the detailed route
three register-block endpoints missed by 4.0 to 6.9 ps, and hold at SS by
1.7 ps.

Every core chain ends 25.5 to 40.5 um from its scan-out pin. Chain 0 keeps
937 flops, chains 1 to 7 have 945 or 946, chain 8 has 526 and chain 9 has
89. The clock tree stage inserted 2,758 hold buffers, the global route 23.

After the ECO stage setup at SS read -1.9 ps (one register-block path) and
hold +5.3 ps at SS and +5.0 ps at FF on the stage's own extraction.

3 Sign-off Run
==============

The sign-off run of the routed database (``signoff run
signoff/wpq_slice_f1100.toml -D f1100_src=... -j 8``) gave the slack
figures in the following table, in ns.

=====  ==========  ==========  ==========  ==========
Mode   Setup SS    Setup TT    Setup FF    Hold SS/TT/FF
=====  ==========  ==========  ==========  ==========
func   -0.019429   +0.052199   +0.095049   +0.005262 / +0.007388 / +0.005047
shift  +0.175155   +0.396847   +0.512958   +0.005262 / +0.007388 / +0.005047
=====  ==========  ==========  ==========  ==========

Three endpoints miss setup at SS in the func mode, by 21.4 ps in all.

::

    fail setup/func/SS: -0.019429 ns (at least 0), scan_in[6] to u_cmd_fifo.entry[1][25]_reg/SI;
      3 of 18832 endpoints miss, by 0.02144 ns in all

Two of them run from a core scan-in pin into the first flop of its chain
(``scan_in[6]`` by 19.4 ps, ``scan_in[5]`` by 0.1 ps): the pins take
591 ps in the func mode, and the first flop stands up to 200 um from the
pin, behind four repeaters (236 ps). The flow sets setup into every SI pin
false, since shift runs at 100 MHz, so its own repairs never saw those
paths. The third is the ECO stage's register-block path
(``u_csr.access_addr[11]_reg`` to ``u_csr.rg_rdata[0]_reg``, -1.9 ps).
The run ended ``SIGNOFF FAIL wpq_slice_f1100: 26 passed; failed:
crossings, slack, rebuilt, faults, record``. Lock, size, structure, equiv,
design, bench, coverage, gatesim, placement, grid, LVS, parasitics,
electrical, corners, power (101.7 mW), clocks, constrained, exceptions,
sdc, IR (VDD 1.73%, VSS 1.77%, against 2%), macros, rtl, routing, mutants,
DRC and goals passed. The other failures were of the configuration, not of
the layout:

- crossings: the grade's netlist keeps the merged top bit of two Gray
  counts under the Gray name (``done_block_gray[3]``, ``rf_write_gray[6]``,
  also in run f03's netlist), so the binary names that release 1.1's
  configuration lists match nothing. The grade's configuration now lists
  the Gray patterns alone.
- faults: the two ring faults patch release 1.1's copy
  (``build/eco1/src``), so the grade's bench did not see them; the grade
  now has its own copies under ``tests/cases/f1100``. The ring-arc fault
  and the rebuilt check need committed views, which a release run makes.
- record: the grade has no row in ``runs/signoff.csv`` before its
  ``--record`` run.

A fault run of the corrected configuration (``--only faults``) then caught
both ring faults and the moved release 1.1 pin, 3 of 4, the ring-arc fault
again lacking committed views. The run's views, written by
``flow/views.mk`` into ``build/f1100/views``, pass the abstract check
against release 1.1's LEF (889 ports and two supply pins, outline, pins and
shapes) and the ring-arc check (no arc from a ring input to a ring output
in the three models). The models' flat-timing check was not run.

4 Own Checks
============

The own target checks on the run's databases gave the following results.

=======================  ==================================  ======
Check                    Measured                            Result
=======================  ==================================  ======
utilization (placed)     54.23% (target 53 +- 1%)            fail
SLVT share               2.35% of 53,585 cells               pass
hold-buffer area         3.88% (2,790 buffers, 284.7 um2)    pass
``clk_core`` insertion   319.3 ps SS, 216.8 ps FF            pass
``clk_core`` skew        42.8 ps SS, 47.0 ps FF              pass
offsets                  4 of 16 pins at -68.3 to -70.3 ps   fail
scan flush               ten chains, chain 9 at 89 flops     pass
=======================  ==================================  ======

The four offsets that fail are the register files' ``clk_core`` pins (the
read clocks of the read-return files and the write clocks of the
write-data files), 28 to 30 ps earlier than their -40 ps target and past
the 60 ps bound. They read -54 to -57 ps at the global route already. The
ECO stage's trim speeds up late pins only, and leaves an early pin as it
is. The placed utilization is 0.23 points over the band: the grade's
placed standard cells take 6,779.7 um2 against release 1.0's 6,657.1 um2
in the same core. Run f03, a placement of commit 03d66e6 at four threads,
reads 54.12%.

5 Next Run
==========

The next pass takes these causes in hand.

1. Core scan chains begin on the flop nearest their scan-in pin, as they
   end on the one nearest their scan-out pin.
2. The offset trim gives an early register-file pin a delay buffer ahead
   of its hung buffer.
3. The register-block read path (``u_csr.access_addr`` to
   ``u_csr.rg_rdata``, -133.5 ps at placement, -1.9 ps after the ECO
   stage) is the first candidate for a scripted repair on the routed
   database.
4. The placed utilization needs about 100 um2 less cell area, or the
   grade's band needs its reason written down.

The floorplan picture of the final database is ``f02_floorplan.png``.

6 Run f03
=========

Run f03 placed commit 03d66e6 (the three-cycle patch 10) at four threads
beside run f02's route, through the clock tree, in a folder of its own::

    make f1100-cts F1100_BUILD=build/f1100_f03 F1100_DIR=build/wpq_slice_f1100_f03 THREADS=4

Its placement had 220 failing endpoints (worst -163.7 ps, from
``u_drain_read.read_returns``), and its clock tree stage 16 (worst -8.8 ps,
from ``u_remap.word`` into the replay queue), with setup into the remap
table at +331.1 ps and into ``u_bank1.u_high`` at +4.0 ps. Its thread
count differs from the flow's, so its databases are not kept. The grade's
sign-off groups lock, design, bench, coverage and mutants pass on its
source (drain 10.651 GB/s, the known ``GAP_COUNT`` bit 19 survivor), as do
its early run on the netlist, the four-state run and both unit benches.
