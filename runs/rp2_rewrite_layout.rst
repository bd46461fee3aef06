.. ===========================================================================
.. rp2_rewrite_layout.rst   release 1.1.1: the commit repair to GDS
.. ===========================================================================

=========================================================
Run rp2: Release 1.1.1 with the Cancelled Commit, to GDS
=========================================================

1 Cause
=======

The remap unit captured the commit STATE (the word's STATE plus one) when it
queued a gap move, and the commit wrote it when the copy's replay slot
retired. Once the table initialization or a ring write had given the word
another STATE, requests for the region were translated with the new STATE
and only the moving unit was parked, so the commit then moved the mapping of
every block drained between the rewrite and the commit. The slice bench
``copy_rewrite`` shows it at the ports on the RTL of commit 705c06e::

    case 1: merge READ at 0x10b5cca7 (unit 14740, block 7), expected 0x10b5cc9f (unit 14739, block 7) where the late block was written
    case 1: merged WRITE to 0x10b5cca7 line 1 carries unwritten media content of 0x10b5cca7 line 1, expected host line 6 of block 0x85bcc9f offset 1
    case 2: merge READ at 0x239a372 (unit 13422, block 2), expected 0x239a36a (unit 13421, block 2) where the late block was written
    COPY REWRITE FAIL

Case 1 is the initialization over a copy of word 1069 made from STATE 5437,
and case 2 a ring write of word 142 over a copy made from STATE 4163.

2 Fix
=====

The initialization, or a ring write of the copy's word, while the copy is
pending sets ``commit_cancelled`` in ``wpq_remap``, and the commit pass then
writes the word back with the STATE that it reads (specification 4.3). The
copy still reaches the media ahead of every later command, and its target is
the gap of the STATE that it was made from. Cancelling was chosen over
parking every request of the region, because the word then keeps what the
initialization or software wrote. The change adds one flop and a 15-bit
multiplexer. With it, both cases of ``copy_rewrite`` pass (merge READ and
merged WRITE at 0x10b5cc9f and 0x239a36a, with the host's lines), and so do
the unit bench ``remap_init`` (three new cases, one of them a write of
another word, which must not cancel), the 17 runs of the slice bench and
the other unit benches. ``make repair-faults`` and the sign-off fault
``commit_after_rewrite`` revert the fix and see both benches fail.

3 Run
=====

Run rp2 builds release 1.1.1 with the fix through the same flow as run rp1
(record "Run rp1: Release 1.1.1 from Its Netlist"), from synthesis to GDS,
in the working checkout at twelve threads: ``make eco2-synth`` and
``make eco2-gds`` on the RTL of commit ea6e744, whose flow files are those
of commit 705c06e. The netlist has 45,491 cells (run rp1: 45,292). The
worst setup at SS and hold in the func mode by stage are given in the
following table, from each stage's own reports (hold at the fast corner
from the global route on).

================  ========  =========  =========  ===========================================
Stage             Time (s)  WNS (ps)   Hold (ps)  Figures
================  ========  =========  =========  ===========================================
placement         249       --         --         53.98% placed (own check)
clock tree        218       +0.6       +5.8       3,035 hold buffers, 50 slew repairs
global route      469       +19.4      +10.3      overflow 0; 629 hold, 27 setup and 72 slew
                                                  cells
detailed route    2,573     --         --         0 violations (19,312 after iteration 0)
ECO               1,819     +9.0       -4.9       7 delay buffers taken out, 92 slew and 20
                                                  hold cells, 0 violations
trim              1,666     +9.0       +5.2       one delay buffer, 3 hold buffers, 8 nets
                                                  routed again, 0 violations
final             66        --         --         53,631 cells, 7,337.9 um2 standard cells
================  ========  =========  =========  ===========================================

The ECO stage left hold at -4.9 ps at FF (``u_ingress.t_data[113]`` SI)
and the ``u_bank1.u_low`` clock pin 8.0 ps early after its offset trim, as
in run rp1. The trim stage mended both on the routed database::

    pin                                        target     before      after  buffers
    u_bank1.u_low.u_macro/clk                     -40      -48.0      -31.7  1

    func   slow  setup      9.0 ps  hold      5.2 ps
    func   fast  setup    124.9 ps  hold      5.2 ps
    shift  slow  setup    251.3 ps  hold     21.1 ps
    shift  fast  setup    594.0 ps  hold      5.2 ps

4 Own Checks
============

The own target checks on the final database and the scan flush pass:
utilization 53.98% at the placement (53 +- 1%), SLVT 2.00% of 53,631
cells, hold buffers 3,684 cells and 373.8 um2, 5.09% of the standard-cell
area, ``clk_core`` insertion 339.1 ps at SS and 223.3 ps at FF, skew
46.0 ps at SS and 42.1 ps at FF, all 16 offsets within 15 ps of their
target at SS, and the scan flush of all ten chains (937 or 938 flops on
chains 0 to 7, 526 on chain 8, 89 on chain 9). The insertion delay is
25 ps above run rp1's and 10.9 ps under the limit.

5 Sign-off
==========

The first ``signoff run signoff/wpq_slice_eco2.toml -j 12 --record`` read
``SIGNOFF FAIL wpq_slice_eco2: 29 passed; failed: crossings``::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_media_port.done_block[3]_reg (clk_media) to u_media_port.u_sync_wf_done.sync_first[3]_reg (clk_core), u_media_port.wr_count[3]_reg (clk_media) to u_media_port.u_sync_wr_count.sync_first[3]_reg (clk_core).

The top bit of a 4-bit Gray count equals its binary count's, and this
netlist keeps the two registers under the binary names, where run rp1's
kept them under the Gray names. Both are synchronizer inputs already
listed, so the two names were added to their ``[[crossing]]`` entries.

The second run on the same database read ``SIGNOFF PASS wpq_slice_eco2:
30 passed; not applicable: frozen, antenna, levels, record``. The record
check wrote the level's 15 figures into ``runs/signoff.csv``. The lock,
the rebuilt views (8 of 8), equivalence, gate-level simulation (24 of 24),
LVS, DRC, routing, crossings (13 of 13), IR drop (VDD 1.65%, VSS 1.69%),
power (96.72 mW at TT on the workload run), bench (17 of 17, drain
10.651 GB/s), coverage, mutants (the known ``GAP_COUNT`` bit 19 control
survivor), clocks, SDC and the seven faults (the two ring faults, the three
repair faults and the two view faults) pass. The worst slack by mode and
corner is given in the following table (ps).

======  =========  =========  =========  =========  =========  =========
Mode    Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
======  =========  =========  =========  =========  =========  =========
func    +9.0       +87.9      +124.8     +5.2       +5.5       +5.2
shift   +251.3     +481.3     +594.0     +5.2       +5.5       +5.2
======  =========  =========  =========  =========  =========  =========

The worst setup path at SS is ``u_replay.issue_select[1]_reg`` into
``u_cmd_fifo.entry[3][33]_reg``, and the worst hold path at FF is
``u_remap.word[30]_reg`` into ``u_replay.slot_addr[418]_reg``. The views'
checks pass: the abstract and the pin table equal release 1.1's byte for
byte, the three models lie within flat timing's margins, and no arc runs
from a ring input to a ring output.

``signoff run signoff/wpq_slice_eco2.toml -j 12 --release`` on the same
build then read ``SIGNOFF PASS wpq_slice_eco2: 31 passed; not applicable:
frozen, antenna, levels``, with ``release`` true, nothing left out and the
record check comparing its 17 figures with ``runs/signoff.csv``.

Layout picture: ``rp2_layout.png`` (the final stage's picture of the
final database).

6 Not Done
==========

The release was not built from a clean checkout with ``make signoff``:
its figures come from the working checkout's build. The test command on a
clean clone of commit e0af65b passed (26 minutes at three threads) and
rebuilt the same netlist and placed database, byte for byte.
