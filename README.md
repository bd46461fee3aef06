# WPQ slice

The write-pending queue slice (`wpq_slice`) of a persistent-memory DIMM media
controller. It takes merged 64-byte host lines on a 512-bit credit link,
collects them by 256-byte media block in 40 pending-block entries, completes
partial blocks by read-merge-write, remaps block addresses through a
start-gap wear-levelling table, and writes whole blocks to a 128-bit media
port. It is implemented flat on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with
13 SRAM macros and three asynchronous clocks.

![final layout of release 1.1.1, run rp2](runs/rp2_layout.png)

## Status

### Release 1.1.1, the repairs of release 1.1

Release 1.1.1 is release 1.1 with four faults of its RTL mended by three
repairs, with release 1.1's pins, pin order, die and abstract (its LEF
and pin table equal release 1.1's byte for byte):

- `TBL_CMD` = 3 starts the table initialization at once, ahead of a
  pending copy's commit pass and of the request parked behind the copy,
  which then run after it (specification 4.4 and 4.5). Before, the commit
  and the parked drain went first, and the initialization wrote STATE 0
  over the commit, so a later merge read of the block came from the wrong
  unit.
- The initialization, or a ring write of a table word, while that
  region's copy is pending cancels the copy's commit, and the commit pass
  writes the word back with the STATE that it reads (specification 4.3).
  Before, the commit wrote the copy's STATE plus one over the rewritten
  word, so a block drained between the rewrite and the commit was
  merge-read one unit higher and its host lines were lost.
- The media side sees `rst_core_n` through a synchronizer of its own
  (asynchronous assertion) and takes no command from the command FIFO
  while it sees it (specification 2.3; model-checking record, decision
  4). Before, it went on popping until `flush_req` arrived, so commands
  were first offered several `clk_media` edges after the fall, and a
  command FIFO slot that the published write pointer covered at the reset
  edge could hold a stale command, since the slot's enable and the
  pointer take the reset on different paths.

Each repair has a bench that fails with the repair reverted and passes
with it: the unit bench `remap_init`, the slice bench `copy_rewrite` (the
initialization and a ring write over a pending copy, seen at the ports)
and the slice bench `core_reset_offer` (`make test` runs them, and `make
repair-faults` runs each on a copy with its repair reverted). The repairs
are in the base RTL, so the grade's source carries them too.

It is a new layout, level `wpq_slice_eco2` (`signoff/wpq_slice_eco2.toml`
with the locked `signoff/wpq_slice_eco2.limits.toml`), built by the base
flow from the patched copy (the base RTL with `eco/patches`) in
`build/wpq_slice_eco2` (`eco/eco2.mk`), with one stage of its own after
the ECO stage (`eco/eco2_trim.tcl`). Release 1.1's ECO stages
(`eco/eco1.mk` and the scripts in `eco/`) are not part of the build or
CI any more, and run at commit a90869d, as release 1.0's level runs at
commit 80aad61. Run rp1 (record `runs/rp1_repair_layout.rst`) laid out
the first two repairs alone; the release stood so at commit 705c06e.

Release 1.1.1 is signed off by `SIGNOFF PASS`, from run rp2 (record
`runs/rp2_rewrite_layout.rst`; the RTL of commit ea6e744 through the flow
of commit 705c06e, in the working checkout at twelve threads, not from a
clean checkout):

- `signoff run signoff/wpq_slice_eco2.toml --record`: `SIGNOFF PASS
  wpq_slice_eco2: 30 passed; not applicable: frozen, antenna, levels,
  record`, with lock, rebuilt views (8 of 8), equivalence, gate-level
  simulation, LVS, DRC, routing, crossings (13 of 13), IR, power, bench
  (17 of 17), coverage, mutants, clocks, SDC and the seven faults
  passing; the record check wrote the level's rows of `runs/signoff.csv`.
  The first run failed crossings on two synchronizer inputs that this
  netlist keeps under their binary names, which were then listed.
- Worst slack (ps), the same in both modes for hold:

  | Mode | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF |
  |---|---|---|---|---|---|---|
  | func | +9.0 | +87.9 | +124.8 | +5.2 | +5.5 | +5.2 |
  | shift | +251.3 | +481.3 | +594.0 | +5.2 | +5.5 | +5.2 |

- IR drop 1.65% on VDD and 1.69% on VSS, power 96.72 mW at TT on the
  workload run, 45,491 cells after synthesis and 53,631 in the final
  database, 7,337.9 um2 of standard cells.
- Own checks: utilization 53.98% placed, SLVT 2.00%, hold buffers 5.09%
  of the standard-cell area (3,684 cells, 373.8 um2), `clk_core`
  insertion 339.1 ps at SS and 223.3 ps at FF, skew 46.0 and 42.1 ps, all
  16 offsets within 15 ps of -40 ps at SS (-35.8 to -50.6 ps), scan flush
  of all ten chains (chain 9 at 89 flops); views: abstract and pin table
  equal to release 1.1's, models within flat timing's margins, no ring
  arc (integration notes 8).
- As in run rp1, the base flow left two misses after its ECO stage, which
  the trim stage mends on the routed database: hold at -4.9 ps at FF, and
  the `u_bank1.u_low` clock pin 8 ps early after the ECO stage's offset
  trim.
- `signoff run signoff/wpq_slice_eco2.toml --release` on the same build:
  `SIGNOFF PASS wpq_slice_eco2: 31 passed; not applicable: frozen,
  antenna, levels`, with `release` true and no check left out, the
  record check comparing its figures with `runs/signoff.csv` (17 of 17).

The test command (`.ci/run`) passed on a clean clone of commit c7267bb
with an empty `HOME` at eight threads (22 minutes, `ci: 6 passed, 0
failed`), and on a clean clone of commit e0af65b at three threads (26
minutes), with the netlist and placed database of run rp2 byte for byte;
the commits after c7267bb change the README only.

Open for release 1.1.1: it has not been built with `make signoff` from a
clean checkout; hold is met with 5.2 ps at FF; `clk_core` insertion is
339.1 ps at SS against 350 ps; the base ECO stage's offset trim can
overshoot where the delay buffer it removes drives a long run, which the
trim stage corrects after it.

### Release 1.2, the 1.1 GHz grade (in progress)

Release 1.2 is a faster grade of release 1.1: `clk_core` at 1.1 GHz
(0.909 ns) at SS, 0.63 V, 100 C, with release 1.1's function, pins, pin
order, die and abstract, so that a controller whose host front end runs at
1.1 GHz takes it in the same slot (specification 2.5; interface 6.1).
`clk_media`, `clk_ring` and scan shift are unchanged. It is a full build,
level `wpq_slice_f1100` (`signoff/wpq_slice_f1100.toml`, with the locked
`signoff/wpq_slice_f1100.limits.toml`), in its own folder
`build/wpq_slice_f1100` with its own make targets (`grade/f1100.mk`). Its
source is release 1.1.1's (the base RTL, which holds the repairs, with
`eco/patches`) with the
grade's patches in `grade/f1100/patches`: the clock and budgets
(`00_clock.patch`) and one RTL change, the remap table's inputs from flops
beside the macro (`10_remap_address_register.patch`, called for by run
f01's clock-tree report). The grade's own flow steps are in
`grade/f1100/hooks` (output registers beside their pins, cells moved off
the macros before legalization, core scan chains beginning and ending
beside their scan pins, clock trunk runs turned along y where that keeps
their buffers off the macros, SLVT and a 5 ps setup margin for the routed
repairs, delay buffers ahead of early macro clock pins); the base flow
runs none of them, and its placement is byte for byte what it was.

The grade is not signed off. Run f01 (record
`runs/f01_trial_placement.rst`, commit 4226a3f) took it through the global
route: 15 failing endpoints at placement (worst -131.6 ps; every miss of
more than 22 ps a scan output), 2 after the tree (-17.4 ps), and +27.5 ps of setup and
+10.0 ps of hold at the global-route estimate, with 2.0% SLVT and 33 host
inputs carrying a functional-mode hold buffer (none from the shift mode).

Run f02 (record `runs/f02_first_full_pass.rst`) went to GDS with the steps
that run f01 called for, but with a first version of patch 10 that added a
cycle to the remap pass; commit 03d66e6 replaced it, so run f02 is a layout
run and not a release candidate. Its sign-off run (`SIGNOFF FAIL`, 26
passed, on its own RTL copy; its crossing and fault failures came from
the grade's configuration, since corrected) gave setup at SS in the func
mode -19.4 ps (TT +52.2, FF +95.0; shift +175.2, +396.8, +513.0 ps), hold +5.3, +7.4 and +5.0 ps at
SS, TT and FF in both modes, IR drop 1.73% on VDD and 1.77% on VSS, and
passed LVS, equivalence, gate-level simulation, clocks, power, parasitics,
electrical, routing, DRC and the constraint checks. Its own checks: SLVT 2.35%,
hold-buffer area 3.88%, `clk_core` insertion 319.3 ps and skew 42.8 ps at
SS, the scan flush of all ten chains (chain 9 at 89 flops) pass.

Run f04 (record "Run f04: a Clock Tap that Delayed the Tree"), a clean-checkout build of
commit fa56f35, was stopped in the detailed route: one clock tap's run
crossed a bank macro, and the tree, balanced to that tap, reached 359.0 ps
at SS at the global route. Commit 573e764 turns such runs (335.3 ps).

Run f05 (record "Run f05: the Grade's Second Full Pass", commit 573e764, the tree
and route of that commit on run f04's placement, in a clone outside the
project's parent folder, so lock not applicable) went to GDS. Its
sign-off run ended `SIGNOFF FAIL` (26 passed): setup in the func mode
-31.1 ps at SS (TT +79.9, FF +138.7; shift +248.8, +428.6, +528.9 ps),
hold +3.5, -1.5 and -2.3 ps at SS, TT and FF in both modes, IR drop 1.72%
on VDD and 1.77% on VSS, power 101.74 mW; LVS, equivalence, gate-level
simulation, crossings, DRC, routing, electrical, SDC, goals and the four
faults pass. Its own checks: SLVT 2.21%, hold-buffer area 4.03%,
`clk_core` insertion 320.3 ps and skew 39.6 ps at SS (220.2 and 48.5 ps
at FF), all 16 offsets within 15 ps of their target, the scan flush of all
ten chains (chain 9 at 89 flops) and the views' checks pass (abstract equal
to release 1.1's, models within flat timing's margins, no ring arc).

Open for the grade, each with its cause in run f05's record:

- Setup from `scan_in[4]` into its chain's first flop misses by 31.1 ps at
  SS: the path carries two hold cells where one holds at FF, and the
  flow, with both corners loaded, counts the port budget from another
  mean-arrival register than sign-off does, so its hold trim saw the path
  as met.
- One shift path misses hold by 2.3 ps at FF and 1.5 ps at TT
  (`u_ingress.w_data[134]` to `u_ingress.t_data[147]` SI).
- Clock-pin slew at TT is 64.0 ps against 60 ps on the 11 flops of one
  leaf net in the north strip, whose buffer the legalizer put 45 um away;
  the flow does not hold clock pins to 60 ps at TT.
- The placed utilization reads 54.13% against the own check's 53 +- 1%, in
  release 1.1's die.
- The grade's views are not committed, `runs/signoff.csv` has no row for
  it, and the integration notes have no section for it yet: they come from
  the release run.
- The grade's source now carries release 1.1.1's repairs, since they are
  in the base RTL; runs f01 to f05 were made before them, and the grade
  has not been laid out with them. Its RTL runs pass with them (below).

The grade's RTL runs pass on the patched copy, repairs included: the
sign-off groups lock, design, bench, coverage and mutants (the known
`GAP_COUNT` bit 19 survivor), the early run on its netlist, the four-state
run, the unit benches with `remap_init` and the slice benches
`core_reset_offer` and `copy_rewrite` (`make test` runs them; test command
on a clean clone of commit e0af65b).

### Release 1.1

Release 1.1 registers the ring outputs `ring_out_valid` and
`ring_out_data[7:0]`, so a slice has no path from a ring input to a ring
output and forwards a frame two `clk_ring` cycles after it arrives
(specification 7.1; integration notes 7). It is a functional ECO on release
1.0's final database: release 1.0's RTL, bench, scripts and constraints
stay as they are, the RTL and bench changes are the patches in
`eco/patches`, and the ECO stages in `eco/` copy the ring output cones of
the resynthesized copy into the database, sweep the old output logic,
extend scan chain 9 to 89 flops, repair, place and route the new cells,
swap three release 1.0 cells to another threshold flavour of the same
footprint, and fill. Its sign-off level is `wpq_slice_eco1`
(`signoff/wpq_slice_eco1.toml`, with the locked
`signoff/wpq_slice_eco1.limits.toml`), and its small views are committed
under `views/wpq_slice_eco1/`, beside release 1.0's under `views/`.

For the integrator, release 1.1 changes only the ring: `ring_out_valid`
and `ring_out_data` are flop outputs on `clk_ring` (clock to output 335.5
to 384.5 ps at SS), a node forwards two cycles after arrival instead of
in the same cycle, the models have no arc from a ring input to a ring
output, and scan chain 9 has 89 flops (an odd length, so the flushed
pattern comes out inverted). Pins, pin order, outline and abstract are
release 1.0's; with the swap of its input buffer, the models'
`host_data[281]` hold constraint rose and its setup constraint fell by up
to 21.9 ps at SS and 6.7 ps at FF (integration notes 7.1).

Release 1.1 is signed off, from commit a90869d (run rel2; record
`runs/rel2_release.rst`).

- `make signoff` on a clean checkout, with `build/` linked to an empty
  folder and an empty `HOME`, at twelve threads: release 1.0, then the
  ECO, the views of both levels and their checks, the sign-off run of
  each level, the own target checks and the scan flush of both; every
  part passed (exit 0). Its sign-off runs: `SIGNOFF PASS wpq_slice: 30
  passed; not applicable: lock, frozen, antenna, levels` and `SIGNOFF PASS
  wpq_slice_eco1: 31 passed; not applicable: lock, antenna, levels`, the
  ECO level's record check comparing its figures with `runs/signoff.csv`
  (17 of 17). The clone's release 1.0 databases are byte for byte run
  rel1's, its ECO databases byte for byte run eco4's, and the views that
  it copied into the checkout equal the committed ones.
- `signoff run signoff/wpq_slice_eco1.toml --release` on the clean
  checkout's build: `SIGNOFF PASS wpq_slice_eco1: 31 passed; not
  applicable: lock, antenna, levels`, with `release` true and no check
  left out. On run eco4's build in the working checkout, whose ECO database is byte
  for byte run rel2's: `SIGNOFF PASS wpq_slice_eco1: 32 passed; not
  applicable: antenna, levels` (lock included).
- `--record`: the ECO level's rows of `runs/signoff.csv` come from run
  eco4's sign-off run with `--record` (whose routing check was killed for
  memory beside another run, and passed in both later runs).
- Own checks on the ECO database (run rel2): utilization 53.95% on
  release 1.0's placement, SLVT 1.99% of 53,405 cells, hold buffers 4.97%
  of the standard-cell area, `clk_core` insertion 326.5 ps at SS, skew
  45.7 ps at SS and 36.5 ps at FF, 16 offsets within their targets; scan
  flush of all ten chains, chain 9 at 89 flops.
- Slack against release 1.0's (sign-off figures): setup at SS +9.890 ps
  (+4.656), at TT +82.17 ps (+81.36), at FF +115.78 ps (+113.86); hold at
  SS +3.265 ps (+2.939), at TT +5.150 ps (+4.702), at FF +0.674 ps
  (+0.490), equal in both modes; shift-mode setup equal to release 1.0's.
  199 cells added, 96 removed, 3 resized, none moved; 457 nets rerouted by
  sign-off's count. Power 96.9 mW, IR drop 1.69%, no DRC marker judged.
- Open items of the release, none of which fails a limit: hold inside
  the block is met with little to spare (+0.7 ps at FF, +3.3 ps at SS);
  the control mutant `GAP_COUNT` bit 19 survives in the full slice (95%
  of control mutants caught); two ring-node cases have no test (see Open
  below); the input budgets' reference register is picked anew on every
  database, so a later ECO can move port budgets by about 1 ps and hold
  by hundredths of a picosecond, as this one did before its swaps.

The ECO was run four times on run rel1's build at twelve threads. Run
eco1 (record `runs/eco1_ring_output.rst`) left 22 new nets unrouted and
missed five slack goals: its detailed route changed 153 release 1.0 nets
that the ECO had not asked for, 55 of them clock nets. The route step now
makes every net of a new cell without a guide again inside the router's
incremental window, and writes every other routed net as FIXED for the
detailed route and as ROUTED after it; a release 1.0 net with a wire on M1
to M3 over a new cell is left free (runs eco2 and eco3, record
`runs/eco3_fixed_wires.rst`). Run eco3 routed with no router marker but
still missed five slack goals by at most 0.76 ps: the ECO's wiring moved
`clk_core` arrivals by fractions of a picosecond, which moved the
register that the input budgets count from (setup at SS on
`host_data[281]`, +3.898 ps against +4.656 ps) and moved hold by 0.03 ps
at SS and TT. Run eco4 (record `runs/eco4_swaps.rst`) adds a stage after
the route, `eco/swap.tcl`, which swaps the input buffer of
`host_data[281]` from RVT to LVT, the one cell between
`u_ingress.p_data[188]` and `l_data[188]` from LVT to RVT, and the flop
`u_ingress.p_data[272]`, whose output wire alone feeds the scan input of
`l_data[264]`, from LVT to RVT; the swaps move no cell and change no
wire. They were chosen in one-corner timing sessions with sign-off's
libraries, parasitics and constraints helper.

Run eco4's own sign-off run, with `--record`, ended `SIGNOFF FAIL` on the
routing check alone, whose tile route was killed for memory while run
rel2's detailed route ran beside it; every other check passed, the goals
among them (24 of 24).

![floorplan of run eco3's final database without routing, fill or power: macros, logic columns, the channel between the bank columns, signal pins on the edges, the ECO's cells highlighted; run eco4 and release 1.1 have the same places and wires](runs/eco3_floorplan.png)

### Release 1.0

Release 1.0 is signed off, from commit 80aad61 (run rel1; record
`runs/rel1_release.rst`).

- `make signoff` on a clean checkout of commit 80aad61, with `build/`
  linked to an empty folder and an empty `HOME`, at twelve threads: every
  part passed in 4 hours 6 minutes (views, view checks, sign-off, own
  target checks, scan flush). Its sign-off run: `SIGNOFF PASS wpq_slice:
  30 passed; not applicable: lock, frozen, antenna, levels`, the record
  check comparing its figures with `runs/signoff.csv` (17 of 17).
- `signoff run signoff/wpq_slice.toml --release` on the same build:
  `SIGNOFF PASS wpq_slice: 30 passed; not applicable: lock, frozen,
  antenna, levels`. Lock is not applicable in a clone that has no locked
  limits beside it; `signoff lock` passes in the working checkout.
  `signoff/pending` is empty.
- The release's final database is byte for byte that of run r09e (the
  frozen RTL with the flow of commit 45eb638 and the ECO route of commit
  ffce7fb; record `runs/r09_closing_run.rst`, sections 3 and 5), its
  sign-off report's 99 figures equal run r09e's (all but the RTL
  simulation's run time), and the views that it wrote equal the committed
  ones (the GDS and SPEF apart from their date stamps; sizes and
  checksums in the integration notes, section 6).
- Open items of the release, neither of which fails a limit:
  - hold inside the block is met with little to spare, +0.5 ps at FF and
    +2.9 ps at SS, where the ECO stage's hold repair aims at 5 ps; timing
    at the top can read hold inside a block 4 to 6 ps worse than alone,
    so the integration notes (6.1) leave those paths to the top's flat
    timing;
  - the control mutant `GAP_COUNT` bit 19 survives in the full slice,
    since its carry needs about 18 hours of bench time there (control
    mutants 19 of 20 caught, 95% against at least 70%); the `event_count`
    unit bench reaches it.

The figures below are the release run's (rel1, commit 80aad61). The test
command (`.ci/run`), which also runs the ECO level's checks, passed on a
clean clone of commit 3e28e83 at twelve threads (31 minutes, with an
empty `HOME`: `ci: 6 passed, 0 failed`); the commits after it change
documents only.

### RTL freeze and outline

The RTL is frozen as of commit c44e6d1. The outline keeps the core area
that the scan netlist of the freeze gives at 53% utilization, and the die,
which the abstract and the integrator see, is 1.5 times as high as wide:
a core of 170.478 x 257.850 um inside a die of 174.798 x 262.170 um
(45,826.8 um2, height 1.4998 times width). The earlier outline put the
ratio on the core (die 175.554 x 261.090 um, 1.487), which the die-level
limit does not allow. A later RTL change needs a reason from a report, a
review or a failing test.

### Targets against measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, `clk_core` at SS | 1.0 GHz | met: WNS +4.7 ps at SS in func, every corner and both modes met | rel1 |
| Hold, both modes | met at SS and FF | met: +2.9 ps at SS, +4.7 ps at TT, +0.5 ps at FF | rel1 |
| Sustained drain (`bench_drain_gbps`) | at least 10.6 GB/s | 10.651 GB/s | bench `workload` |
| Placed cells | about 50,000 | 53,302 cells in the final database | rel1 |
| Utilization | 53% at the start | 53.05% at the floorplan; 53.95% placed (own check, 53 +- 1%) | rel1 |
| Outline | die height 1.5 times width | 1.4998, 45,826.8 um2 (goals) | rel1 |
| Layers | routing to M7, M8 and M9 power | as given (0 nets above M7) | rel1 |
| SLVT share | at most 25% of cells | 1.99% | rel1 |
| Static IR drop | at most 2% per rail | VDD 1.65% (11.5 mV), VSS 1.69% (11.8 mV) | rel1 |
| `clk_core` insertion | at most 350 ps | 326.5 ps at SS, 210.9 ps at FF (r08: 351.9) | rel1 |
| `clk_core` skew, flops without an offset | at most 80 ps | 45.7 ps at SS, 36.6 ps at FF (r08: 95.9, 58.6) | rel1 |
| Scheduled offsets | at most 60 ps, within 15 ps of target at SS | 16 of 16 within target, -36.6 to -52.3 ps at SS against -40 ps | rel1 |
| Hold-buffer area | under 10% of cell area | 4.98% (3,590 cells, 364.4 um2) | rel1 |
| Port skew, clock slew | sign-off limits | pass (18.8 ps, 33.5 ps) | rel1 |
| Electrical (slew, capacitance, fanout) | sign-off limits | pass; worst slew 263.5 ps against 320 ps at SS | rel1 |
| Global-route overflow | 0 | 0 | rel1 |
| Detailed-route violations | 0 | 0 after the detailed route and after the ECO route (r08: 42) | rel1 |
| DRC, LVS | no class beyond a stock block's | DRC passes (no marker in the 98 of 486 windows that the deck ran); LVS passes | rel1 |
| Bench runs | every run passes | 17 of 17 items | rel1 sign-off |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.6% of branches, no exclusion | rel1 sign-off |
| Mutants | 26 of 30 and 14 of 20 | 100% and 95% (one control survivor, `GAP_COUNT` bit 19) | rel1 sign-off |
| Scan flush | every chain | all ten chains on the final netlist | rel1 |
| Hand-off views | read back and agree with flat timing | LEF with all 889 ports; SS, TT and FF models within 5 ps at inputs and 10 ps at outputs; `rebuilt` 8 of 8 | rel1 |

### Closed

- Release 1.1.1: the three repairs with their benches, each failing with
  its repair reverted (`make repair-faults`), the new layout to GDS and
  `signoff run --record` and `--release` SIGNOFF PASS (run rp2).
- Release 1.1: `make signoff` from a clean checkout with `build/` empty,
  both levels SIGNOFF PASS, and the ECO level's `signoff run --release`
  SIGNOFF PASS (run rel2); every slack figure at or above release 1.0's
  after the swap stage (run eco4).
- Release 1.0: `make signoff` from a clean checkout with `build/` empty
  and `signoff run --release` on its build, both SIGNOFF PASS (run rel1).
- The outline with the ratio on the die, and the banks spaced so that no
  read pin meets the bank below.
- The designed clock structure (integration notes 3.1): root at each pin,
  trunk, spines per column, taps by bisection of at most 50 um, clock
  gates at the centre of their registers and cut into taps, the tree
  builder below the taps, measured tap balance, and clock runs of their
  own for the banks and register files. On run r09e's final layout,
  `clk_core` insertion 326.5 ps and skew 45.7 ps at SS; port skew and
  clock slew within sign-off's limits.
- Scheduled offsets: 16 of 16 within 15 ps of their target at SS after
  the ECO stage's offset trim (run r09e; table in the run record and the
  integration notes 3.2).
- Setup and hold in both modes at every corner, with the hold trim after
  each shift-mode hold repair (run r09e: setup +4.7 ps, hold +0.5 ps at
  FF; run r08 missed setup by 33 ps on host inputs).
- Electrical: no pin over the slew or capacitance limit (run r09e).
- The ECO stage on the routed database: the router's DRT-1231 stops came
  from wires that end on a gcell line inside a pin of their own net; those
  nets are routed again from their guides (commit ffce7fb, run r09e).
- Routing and LVS: no router marker and no short (runs r09 and r09e), with the
  register files' M6 straps at 0.160 um (run r08: 34 markers, 10 shorts).
- The power grid and bump model (integration notes 4): both rails under 2%.
- Hold repair in both modes from global route on, and hold buffers counted
  by the repair stages' own records.
- Placed utilization within the own check's band (53.95%, run r09).
- Hold buffers counted by the repair stages' records: 3,590, 4.98% of
  the standard-cell area (run r09e).
- The shift-mode reset constraint (specification 2.4).
- The hand-off views (`make views`) and their checks (`make check-views`),
  compared by sign-off's `rebuilt` check, with faults registered for
  sign-off (7 of 7), on run r09e's final database.
- The ordering rule under back-to-back same-block writes during merges,
  including a write in stage L in the cycle that the read data merges: bench
  run `ordering` (seed 2) with the checks `merge_data_current`,
  `host_line_order`, `media_latest_line` and `read_after_write`
  (specification 3.8), repeated in `collide`, `onebank` and
  `backpressure`; `make ordering-cover` shows each case reached.
- The test work: the read-claim mutant killed by a latency check, the full
  start-gap cycle against the formula (`make unit-benches`, in CI), the
  pipeline model level with the RTL, test inputs in `tests/cases`.
- The own checks (utilization, SLVT share, hold-buffer area, clock tree and
  offsets, scan flush, floorplan, four-state run, views), each seen to fail
  once on a bad input. The own clock-slew check was dropped: neither
  level's SDC sets a clock-path transition limit, so it measured nothing,
  and release 1.0's tree reaches 110.4 ps at SS on spine buffer inputs,
  over the 60 ps that a limit at sign-off's clock-pin bar would set (run
  eco1 record, section 5). Sign-off's clock-pin slew passes (33.5 ps at
  TT against 60 ps).

### Open

- The repair benches' limits: `core_reset_offer` runs with a device that
  is always ready, so a command on offer at the fall that the device holds
  is not exercised (the check that no flush ends with beats or reads owed
  stands in); its clock phases are fixed for each seed; simulation resets
  every flop at one edge, so a slot and a pointer that see a core reset at
  different edges are closed by the pop rule and not shown by a run.
  `remap_init` is a unit bench of the remap unit, not a slice run.
  `copy_rewrite` runs two fixed cases at one clock phase, with the
  rewrite while the copy is still on offer; it has no COPY_DOWN, no
  request parked behind the copy, no rewrite after the copy is taken and
  before its commit, no table read and no reset while the copy is
  pending, and `GAP_COUNT` is read, not checked. The bench description in
  `tb/` (a locked file) has no row for the three.
- The grade (release 1.2) carries the repairs in its source and has not
  been laid out with them.
- The own utilization check of the ECO level reads release 1.0's placed
  database, since the ECO keeps that placement; the ECO's final database
  reads 55.47% against release 1.0's final 55.45%, and the 53% target is a
  starting figure.
- Two ring-node cases have no test: a frame that arrives while the node
  sends its response, and a request for the node while it holds one
  (specification 7.1 says both are dropped); the bench's ring controller
  keeps one request on the ring at a time, so neither happens in a run.
- Hold inside the block is met with little to spare (release 1.0: +0.5
  ps at FF, +2.9 ps at SS; release 1.1: +0.7 ps at FF, +3.3 ps at SS,
  where the ECO stage's hold repair aims at 5 ps); the integration notes
  (6.1) leave those paths to the top's flat timing.
- The input budgets' reference register is picked anew on every database
  (nearest the mean `clk_core` arrival), so a change of clock arrivals by
  fractions of a picosecond can move every input budget by about 1 ps;
  release 1.1 keeps +26.9 ps on the input path that release 1.0 closed
  at +4.7 ps, and its worst setup is a register-to-register path.
- Mutant survivor `GAP_COUNT` bit 19: its carry needs about 18 hours of
  bench time in the full slice; the `event_count` unit bench reaches it.

## Use

The tools needed are those installed on the build machine: `signoff` (the
project's sign-off command, configured in `signoff/wpq_slice_eco2.toml` for
release 1.1.1 and `signoff/wpq_slice_f1100.toml` for the 1.1 GHz grade;
`signoff/wpq_slice.toml` and `signoff/wpq_slice_eco1.toml` are releases
1.0's and 1.1's, which run at commits 80aad61 and a90869d), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and
GNU patch.
`make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutants of release 1.1.1 and of the grade; the early sign-off runs of both on their netlists; the four-state run, the unit benches (with `remap_init`) and the slice benches `core_reset_offer` and `copy_rewrite` on release 1.1.1's copy and on the grade's; the repair faults; release 1.1.1's flow through placement with its early sign-off run, the floorplan check and the scan flush on the placed netlist |
| `make eco2-src`, `make eco2-synth` | release 1.1.1's patched copy (the base RTL with `eco/patches`) in `build/eco2/src`, and its synthesis |
| `make eco2-place`, `eco2-cts`, `eco2-global`, `eco2-route`, `eco2-eco`, `eco2-final`, `eco2-gds` | the base flow's stages on release 1.1.1, in `build/wpq_slice_eco2` (floorplan, power grid, placement with the scan-flop swap; clock trunks, taps and tree with repair at SS and FF; global route with repair; detailed route; repair on the routed database in both modes; fill, final database, netlist and parasitics; stream-out with KLayout) |
| `make eco2-views`, `make eco2-check-views` | release 1.1.1's views into `build/eco2/views`, the small ones copied to `views/wpq_slice_eco2/`, and their checks with the ring-arc check and the abstract against release 1.1's |
| `make eco2-targets`, `make eco2-scan-flush`, `make eco2-fourstate`, `make eco2-unit-benches` | the own checks of release 1.1.1 |
| `make repair-faults` | the repair benches on the copy with each repair reverted (`tests/cases/repairs`), where each must fail |
| `make signoff` | everything from the committed files for release 1.1.1: its layout, views and their checks, the full `signoff run`, the own target checks and the scan flush (outside CI) |
| `make f1100-src`, `make f1100-synth` | the grade's patched copy in `build/f1100/src` and its synthesis at 909 ps |
| `make f1100-place`, `f1100-cts`, `f1100-global`, `f1100-route`, `f1100-eco`, `f1100-final`, `f1100-gds` | the base flow's stages on the grade, in `build/wpq_slice_f1100` |
| `make f1100-endpoints` | failing endpoints at SS by unit and start point, every macro pin's worst setup, host-input hold buffers and threshold shares, on the grade's placed, tree and global-route databases |
| `make f1100-views`, `make f1100-check-views` | the grade's views into `build/f1100/views`, the small ones copied to `views/wpq_slice_f1100/`, and their checks with the ring-arc check and the abstract against release 1.1's |
| `make f1100-targets`, `make f1100-scan-flush`, `make f1100-fourstate`, `make f1100-unit-benches` | the own checks of the grade |
| `make f1100-signoff` | the grade's chain through its views, `signoff run`, own checks and scan flush |
| `make synth`, `make place` ... `make gds`, `make views`, `make targets`, `make scan-flush` | the base flow's stages and checks on the base RTL alone, in `build/wpq_slice`; the levels above run them on their own copies |
| `make check-faults` | each own check run on a bad input, where it must fail |
| `make model` | the Murphi models (outside CI) |
| `make fourstate` | the four-state Icarus run |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files, and a stage reruns only when the content of its inputs
changes.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the specification: units, pipeline, states, start-gap, ring, throughput |
| `doc/interface.rst` | ports, registers and the outcome where requests meet |
| `doc/design_review.rst` | review findings with their fixes and coverage |
| `doc/model_checking.rst` | the Murphi models and what they found |
| `doc/integration.rst` | floorplan, pins, clocking, port budgets, resets, power, scan and hand-off views |
| `runs/table.rst` | the run table, with a record of each run |
