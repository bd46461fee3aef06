# WPQ slice

The write-pending queue slice (`wpq_slice`) of a persistent-memory DIMM media
controller. It takes merged 64-byte host lines on a 512-bit credit link,
collects them by 256-byte media block in 40 pending-block entries, completes
partial blocks by read-merge-write, remaps block addresses through a
start-gap wear-levelling table, and writes whole blocks to a 128-bit media
port. It is implemented flat on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with
13 SRAM macros and three asynchronous clocks.

![routed layout, run r08](runs/r08_layout.png)

## Status

The design is not signed off. Run r08 took the frozen RTL through the
clock structure with macro clock runs and gated taps, the power grid of
record r07b and hold repair in both modes at global route, to a routed
layout and its ECO stage (record `runs/r08_closing_run.rst`). The figures
below are from the chain of `make signoff` on the ECO stage's database:
`make gds`, `make views`, then `make check-views`, a full `signoff run` in
both modes at SS, TT and FF, `make targets` and `make scan-flush`, side by
side. Sign-off ended `SIGNOFF FAIL`, 23 checks passed. Its real misses are
setup in func (-33.0 ps on four host inputs), 34 routing markers and 10
shorts (3 in LVS) over one register file, and the record; electrical, ir
and drc failed there only on pending rows of run r07 that no longer
matched a miss, and `signoff/pending` now holds exactly the rows of run
r08. The flow is that of commit cb4e75c with the ECO stage's offset trim
of commit 097bd0b, run in a clone at twelve threads, whose build began
with run r07's synthesis and floorplan (unchanged by content). A sign-off
run on the routed database before the ECO stage is in the record too
(setup -6.7 ps, hold -2.6 ps). The test command (`.ci/run`) passed on a
clean clone of commit feb34c1 in 23 minutes at twelve threads; the later
commits change documents only.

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
| Clock, `clk_core` at SS | 1.0 GHz | WNS -33.0 ps on 4 endpoints (`host_data[277]` to `u_ingress.p_data[277]`), TNS -0.052 ns; -6.7 ps before the ECO stage; r07: -111.0 ps | r08 |
| Hold, both modes | met at SS and FF | met: +5.1 ps at FF in func and shift | r08 |
| Sustained drain (`bench_drain_gbps`) | at least 10.6 GB/s | 10.651 GB/s | bench `workload` |
| Placed cells | about 50,000 | 53,071 cells in the final database | r08 |
| Utilization | 53% at the start | 53.05% at the floorplan; 54.00% placed, just outside the own check's band of 53 +- 1% | r08 |
| Outline | die height 1.5 times width | 1.4998, 45,826.8 um2 (goals) | r08 |
| Layers | routing to M7, M8 and M9 power | as given | r08 |
| SLVT share | at most 25% of cells | 2.01% | r08 |
| Static IR drop | at most 2% per rail | VDD 1.57% (11.0 mV), VSS 1.64% (11.5 mV); r07: 1.78%, 2.01% | r08 |
| `clk_core` insertion | at most 350 ps | 351.9 ps at SS (r07: 363.3) | r08 |
| `clk_core` skew, flops without an offset | at most 80 ps | 95.9 ps at SS, 58.6 ps at FF (r07: 79.8, 69.7) | r08 |
| Scheduled offsets | at most 60 ps, within 15 ps of target at SS | 16 of 16 within target, -38.0 to -51.0 ps at SS (r07: 6 of 16) | r08 |
| Hold-buffer area | under 10% of cell area | 4.90% (3,501 cells, 356.3 um2) | r08 |
| Port skew, clock slew | sign-off limits | pass (17.7 ps, 56.3 ps) | r08 |
| Electrical (slew, capacitance, fanout) | sign-off limits | pass (r07: 14 slew pins) | r08 |
| Global-route overflow | 0 | 0 | r08 |
| Detailed-route violations | 0 | 34 in the routing check (the router's report: 30), on M5 and M6 over `u_wf_low` | r08 |
| DRC, LVS | no class beyond a stock block's | DRC passes (no marker in the 98 of 486 windows that the deck ran); LVS: 3 shorts at the router's markers | r08 |
| Bench runs | every run passes | 17 of 17 items | r08 sign-off |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.6% of branches, no exclusion | r08 sign-off |
| Mutants | 26 of 30 and 14 of 20 | 100% and 95% (one control survivor, `GAP_COUNT` bit 19) | r08 sign-off |
| Scan flush | every chain | all ten chains on the final netlist | r08 |
| Hand-off views | read back and agree with flat timing | LEF with all 889 ports; SS, TT and FF models pass; `rebuilt` 8 of 8 | r08 |

### Closed

- The outline with the ratio on the die, and the banks spaced so that no
  read pin meets the bank below.
- The designed clock structure (integration notes 3.1): root at each pin,
  trunk, spines per column, taps by bisection, clock gates at the centre
  of their registers and cut into taps, the tree builder below the taps,
  measured tap balance, and clock runs of their own for the banks and
  register files. Port skew and clock slew within sign-off's limits.
- The scheduled offsets: 16 of 16 within 15 ps of target at SS on the
  final layout (integration notes 3.2, `reports/offsets.rst`).
- The power grid and bump model (integration notes 4): both rails under 2%.
- Hold in both modes and the electrical limits on the routed layout.
- Hold repair in both modes from global route on, and hold buffers counted
  by the repair stages' own records.
- The shift-mode reset constraint (specification 2.4).
- The hand-off views (`make views`) of run r08 and their checks (`make
  check-views`), compared by sign-off's `rebuilt` check, with faults
  registered for sign-off (7 of 7).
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

- Setup -33.0 ps at SS on four host inputs after the ECO stage: the
  shift mode's hold repair buffered them (tester pins have no minimum
  input delay in shift), and the functional sizing after it could not
  recover them.
- 34 routing markers and 10 shorts (3 in LVS) over `u_media_port.u_wf_low`,
  on nets that cross it on M6 to `u_wf_high`'s pins (tied write masks,
  shared addresses), between the register files' own M6 straps every
  1.08 um. The next fix is a wider M6 pitch there.
- `clk_core` skew 95.9 ps at SS after routing (54.4 ps at the tree stage)
  and insertion 351.9 ps against 350 ps; the latest registers sit behind
  `u_w_gate`, two trunk hops from the gate.
- Placed utilization 54.00%, 0.002 points over the own check's band.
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
