# WPQ slice

The write-pending queue slice (`wpq_slice`) of a persistent-memory DIMM media
controller. It takes merged 64-byte host lines on a 512-bit credit link,
collects them by 256-byte media block in 40 pending-block entries, completes
partial blocks by read-merge-write, remaps block addresses through a
start-gap wear-levelling table, and writes whole blocks to a 128-bit media
port. It is implemented flat on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with
13 SRAM macros and three asynchronous clocks.

![routed layout, run r09](runs/r09_layout.png)

## Status

The design is not signed off. Run r09 (record `runs/r09_closing_run.rst`)
took the frozen RTL with three changes to the flow: the register files'
M6 power straps at 0.160 um, a hold trim after each shift-mode hold
repair, and clock taps of at most 50 um. It reached a routed layout with
no router marker; its ECO stage then stopped in the router (DRT-1231,
a pin without an access point) and wrote no database. With the stage's
handler of commit caa8e52 it ran again, routed that pin's net once more
and stopped the same way on another flop. The figures below are
those of a full `signoff run` at SS, TT and FF in both modes on the
detailed route's database, with the own target checks and the scan flush
run by their scripts on it; the views were not built from it. The flow
is that of commit 45eb638, run in a clone at twelve threads, whose build
began with run r08's synthesis and floorplan (unchanged by content).

Sign-off ended `SIGNOFF FAIL`, 25 checks passed. Its real misses are hold
by 2.2 ps at most (10 endpoints at SS, 2 at FF, alike in both modes) and
one pin 17.6 ps over the slew limit, both of which the ECO stage repairs,
and the record. `rebuilt` and four view faults could not run without
views. Routing, LVS, DRC, IR, setup in both modes at every corner,
clocks, crossings and the rest pass. `signoff/pending` holds exactly
these rows. The test command (`.ci/run`) passed on a clean clone of
commit 3ebe075 at twelve threads, run at low priority beside the router;
the later commits change documents only.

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
| Clock, `clk_core` at SS | 1.0 GHz | met: WNS +3.9 ps at SS in func, every corner and both modes met (r08 after ECO: -33.0 ps) | r09 |
| Hold, both modes | met at SS and FF | -1.8 ps at SS (10 endpoints), -2.2 ps at FF (2), before the ECO stage | r09 |
| Sustained drain (`bench_drain_gbps`) | at least 10.6 GB/s | 10.651 GB/s | bench `workload` |
| Placed cells | about 50,000 | 53,175 cells in the routed database | r09 |
| Utilization | 53% at the start | 53.05% at the floorplan; 53.95% placed (own check, 53 +- 1%) | r09 |
| Outline | die height 1.5 times width | 1.4998, 45,826.8 um2 (goals) | r09 |
| Layers | routing to M7, M8 and M9 power | as given | r09 |
| SLVT share | at most 25% of cells | 2.00% | r09 |
| Static IR drop | at most 2% per rail | VDD 1.65% (11.5 mV), VSS 1.69% (11.8 mV) | r09 |
| `clk_core` insertion | at most 350 ps | 326.3 ps at SS, 210.9 ps at FF (r08: 351.9) | r09 |
| `clk_core` skew, flops without an offset | at most 80 ps | 45.5 ps at SS, 36.8 ps at FF (r08: 95.9, 58.6) | r09 |
| Scheduled offsets | at most 60 ps, within 15 ps of target at SS | 13 of 16 within target; three `clk_media` register-file pins at -18.9 to -20.5 ps, for the ECO stage's trim | r09 |
| Hold-buffer area | under 10% of cell area | 4.88% (3,511 cells) | r09 |
| Port skew, clock slew | sign-off limits | pass (18.6 ps, 33.5 ps) | r09 |
| Electrical (slew, capacitance, fanout) | sign-off limits | one pin 17.6 ps over the slew limit at SS, before the ECO stage | r09 |
| Global-route overflow | 0 | 0 | r09 |
| Detailed-route violations | 0 | 0 (r08: 42) | r09 |
| DRC, LVS | no class beyond a stock block's | DRC passes (no marker in the 98 of 486 windows that the deck ran); LVS passes | r09 |
| Bench runs | every run passes | 17 of 17 items | r09 sign-off |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.6% of branches, no exclusion | r09 sign-off |
| Mutants | 26 of 30 and 14 of 20 | 100% and 95% (one control survivor, `GAP_COUNT` bit 19) | r09 sign-off |
| Scan flush | every chain | all ten chains on the routed netlist | r09 |
| Hand-off views | read back and agree with flat timing | those of run r08 after its ECO stage (LEF with all 889 ports; SS, TT and FF models pass; `rebuilt` 8 of 8); not built from run r09 | r08 |

### Closed

- The outline with the ratio on the die, and the banks spaced so that no
  read pin meets the bank below.
- The designed clock structure (integration notes 3.1): root at each pin,
  trunk, spines per column, taps by bisection of at most 50 um, clock
  gates at the centre of their registers and cut into taps, the tree
  builder below the taps, measured tap balance, and clock runs of their
  own for the banks and register files. On run r09's routed layout,
  `clk_core` insertion 326.3 ps and skew 45.5 ps at SS; port skew and
  clock slew within sign-off's limits.
- Setup in both modes at every corner, with the hold trim after each
  shift-mode hold repair (run r09; run r08 missed by 33 ps on host inputs).
- Routing and LVS: no router marker and no short (run r09), with the
  register files' M6 straps at 0.160 um (run r08: 34 markers, 10 shorts).
- The power grid and bump model (integration notes 4): both rails under 2%.
- Hold repair in both modes from global route on, and hold buffers counted
  by the repair stages' own records.
- Placed utilization within the own check's band (53.95%, run r09).
- The shift-mode reset constraint (specification 2.4).
- The hand-off views (`make views`) and their checks (`make check-views`),
  compared by sign-off's `rebuilt` check, with faults registered for
  sign-off (7 of 7), on run r08's final database.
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
  offsets, clock slew, scan flush, floorplan, four-state run, views), each
  seen to fail once on a bad input.

### Open

- The ECO stage of run r09: its router stopped on DRT-1231 (a flop's data
  pin without an access point) in the third iteration; with commit
  caa8e52 the stage routed that pin's net again, and the new route stopped
  the same way on another flop of `u_ingress`. Until the stage runs, hold misses by up to 2.2 ps (12 endpoints), one pin is
  17.6 ps over the slew limit, and three `clk_media` register-file pins
  are about 20 ps late of their -40 ps offset; the ECO stage's hold
  repair, electrical repair and offset trim found each of them on run
  r09's routed database.
- The views and the chain of `make signoff` on a final database of the
  flow as it stands: the committed views are run r08's.
- Mutant survivor `GAP_COUNT` bit 19: its carry needs about 18 hours of
  bench time in the full slice; the `event_count` unit bench reaches it.
- No `runs/signoff.csv`: the record check fails until the block closes.
- No release 1.0: the block is not signed off.

## Use

The tools needed are those installed on the build machine: `signoff` (the
project's sign-off command, configured in `signoff/wpq_slice.toml`), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and GNU make.
`make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutants; the four-state run; the unit benches; the flow through placement; the early sign-off run; the floorplan check; the scan flush on the placed netlist |
| `make synth` | synthesis to `build/synth/wpq_slice.synth.v` |
| `make place` | floorplan, power grid, placement with the scan-flop swap |
| `make grt` | global route at placement, with the congestion map and bank-channel count |
| `make cts` | clock trunks, taps and tree, tap balance, macro clocks hung by plan, repair at SS and FF |
| `make route` | global route with antenna and timing repair, then detailed route |
| `make eco` | repair on the routed database in both modes, and the router again on the touched nets |
| `make final` | fill, final database, DEF, netlist, parasitics and reports |
| `make gds` | stream-out with KLayout to `build/wpq_slice/final.gds` |
| `make views` | the hand-off views into `build/views`, the small ones copied to `views/` |
| `make check-views` | the views read back, and the models held to flat timing |
| `make signoff` | everything from the committed files, then the views and their checks, the full `signoff run`, the own target checks and the scan flush (outside CI) |
| `make targets` | the own target checks on the final database |
| `make scan-flush` | the scan shift through all ten chains on the final netlist |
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
