.. ===========================================================================
.. table.rst   table of implementation runs
.. ===========================================================================

==========
Run Table
==========

Each run that decided something is listed in the following table, with a
record of its own. WNS and TNS are setup at SS in the func mode, hold is
the worst hold slack at the stage, overflow is global-route overflow.
A dash means that the stage did not measure the figure.

=====  ========  ==========  ==========  ==========  =========  ========  =====  ===================
Run    Commit    Stage       WNS (ps)    TNS (ns)    Hold (ps)  Overflow  DRC    Area (um2)
=====  ========  ==========  ==========  ==========  =========  ========  =====  ===================
r01    d6a9fce   synthesis   --          --          --         --        --     22,334 (40 entries)
r02    77b352d   global rte  -204.6      -69.2       --         --        --     6,359 cells
r03    5e35874   placement   +3.0        0           --         --        --     6,285 cells
r04    61423f7   global rte  -453.7      -128.2      --         0         --     6,323 cells
r05    f626708   global rte  +33.5       0           --         0         --     6,556 placed
r06    af89128   routed      -34.1       -0.217      -1.2       0         0      7,099 final
r07a   482824f   clock tree  -7.4        -0.029      +8.7       --        --     clk_core 345 / 70 ps
r07    72f9611   routed      -111.0      -1.277      -6.2       0         61     7,225 final
r08a   8786926   clock tree  -11.0       -0.025      +11.9      --        --     clk_core 334 / 54 ps
r08    cb4e75c   routed      -6.7        -0.013      -2.6       0         0      7,259 final
r08e   cb4e75c   ECO         -33.0       -0.052      +5.1       0         0      7,266 final
r09a   45eb638   clock tree  -16.9       -0.045      +4.2       --        --     clk_core 339 / 29 ps
r09    45eb638   routed      +3.9        0           -2.2       0         0      7,303 final
r09e   ffce7fb   ECO         +4.7        0           +0.5       0         0      7,315 final
rel1   80aad61   release     +4.7        0           +0.5       0         0      7,315 final
eco1   (text)    ECO         +3.8        0           +0.7       0         0      7,326 final
eco2   (text)    ECO         +4.7        0           +0.7       0         3      7,326 final
eco3   (text)    ECO         +3.9        0           +0.7       0         0      7,326 final
eco4   a695998   ECO         +9.9        0           +0.7       0         0      7,326 final
rel2   a90869d   release     +9.9        0           +0.7       0         0      7,326 final
f01    (text)    global rte  +27.5       0           +10.0      0         --     53,444 cells
f02    (text)    routed      -19.4       -0.021      +5.0       0         --     7,339 final
f04    fa56f35   global rte  +31.0       0           +10.2      --        --     clk_core 359 / 40 ps
f05a   573e764   global rte  +30.4       0           +8.7       0         --     clk_core 335 / 50 ps
f05    573e764   routed      -31.1       -0.031      -2.3       0         0      7,298 final
rp1a   e4b8ce5   global rte  +19.7       0           +10.2      0         --     clk_core 317 / 29 ps
rp1e   e4b8ce5   ECO         +13.4       0           -13.6      0         0      --
rp1    f844771   release     +11.3       0           +5.0       0         0      7,275 final
rp2a   ea6e744   global rte  +19.4       0           +10.3      0         --     clk_core 340 / 33 ps
rp2e   ea6e744   ECO         +9.0        0           -4.9       0         0      --
rp2    ea6e744   release     +9.0        0           +5.2       0         0      7,338 final
=====  ========  ==========  ==========  ==========  =========  ========  =====  ===================

WNS and TNS are those of ``clk_core`` at placement up to r05; r05's global-route
estimate is -1.0 ps. Run r02 used the RTL of commit 77b352d with the
unit integration edits of that hour, before the changes of run r03, and its
figures were read from the run's own reports. Area is the standard-cell area of the scan netlist,
or the placed or final cell area where marked. Run r06's figures are the
sign-off run's on the routed layout: setup at SS and hold at FF in the func
mode. Its record gives each mode and corner, and DRC counts the sign-off
deck's markers.

Run r07a lists the last attempt at the clock tree stage, with the clock
tree check's insertion and skew at SS in the area column (record
``r07_clock_structure.rst``). Run r07's figures are the sign-off run's on
the detailed route's database, before the ECO stage (record
``r07_closing_pass.rst``); its DRC column counts the sign-off deck's
markers, and the router left 45 more. Record ``r07_ir_grid.rst`` gives the
power-grid study on the r06 placement.

Run r08a lists the tree stage of run r08 that the run kept (attempt f of
its record), with the clock tree check's insertion and skew at SS. Run
r08's figures are the sign-off run's on the detailed route's database,
before the ECO stage (record ``r08_closing_run.rst``); its DRC column
counts the sign-off deck's markers, and the router left 42. Run r08e is
the same run after its ECO stage (offset trim of commit 097bd0b), judged
by the chain of ``make signoff``; the routing check counted 34 markers
(the router's own report, 30).

Run r09a lists the tree stage of run r09, with the clock tree check's
insertion and skew at SS. Run r09's figures are the sign-off run's on the
detailed route's database (record ``r09_closing_run.rst``, section 4);
the router and the sign-off deck left no marker. Run r09e is the same run
after its ECO stage, which ran through with the ECO route of commit
ffce7fb (the rest of the flow of commit 45eb638), judged by the chain of
``make signoff`` in the clone: SIGNOFF OPEN with the record as the only
open item (section 5 of the record).

Run rel1 is release 1.0: ``make signoff`` from a clean checkout of commit
80aad61 with an empty build folder, then ``signoff run --release`` on its
build (record "Run rel1: Release 1.0 from a Clean Checkout"). Both ended SIGNOFF PASS, and its final
database is byte for byte that of run r09e.

Run eco1 is the first ECO of release 1.1 on run rel1's build (record "Run
eco1: Registered Ring Outputs as a Functional ECO"), with the ECO scripts
of the commit that adds the record, less the changes to the cone and route
steps that the record gives. Its figures are those of its sign-off run (SIGNOFF FAIL): setup at
SS and hold at FF in the func mode, and the router's markers; the routing
and LVS checks found 22 open nets that the router had left unrouted.

Runs eco2 and eco3 are the ECO again on the same build, with the route
step writing every release 1.0 net that it does not route again as FIXED
for the detailed route (record "Runs eco2 and eco3: the ECO Routed with
Release Wires Fixed"). Run eco2's figures are the route stage's own
extracted state and the router's markers (three M2 shorts); it was not
signed off. Run eco3 uses the scripts of the commit that adds the record,
and its figures are those of its sign-off run (SIGNOFF FAIL on the five
slack goals and the record; setup at SS and hold at FF in the func mode).

Run eco4 is run eco3's routed database with the swap stage of commit
a695998 (three release 1.0 cells swapped to another threshold flavour of
the same footprint), then the final stage and the stream-out (record "Run
eco4: Threshold Swaps on the Paths that the ECO Route Moved"). Its
figures are those of its sign-off run (SIGNOFF FAIL on the routing check
alone, whose tile route was killed for memory beside another run; goals
24 of 24).

Run rel2 is release 1.1: ``make signoff`` from a clean checkout (release
1.0, the ECO with the scripts of commit b0c7d2f, both levels' views,
sign-off runs, own checks and scan flushes), then ``signoff run --release``
of the ECO level on its build (record "Run rel2: Release 1.1 from a Clean
Checkout"). Its ECO databases are byte for byte run eco4's, and its
release 1.0 databases run rel1's.

Run f01 is the first build of the 1.1 GHz grade, through the global route
(record "Run f01: the 1.1 GHz Grade Trial at Placement"). Its figures are
the global-route stage's own, with the clock tree built; setup at SS is
against the grade's 909 ps, and the area column counts standard cells. The
record gives the scripts that it ran.

Run f02 is the grade's first pass to GDS (record "Run f02: the 1.1 GHz
Grade's First Full Pass"), with the first version of grade patch 10, so it
is a layout run and not a release candidate. Its figures are those of its
sign-off run (setup at SS and hold at FF in the func mode); the area is the
final standard-cell area.

Run f04 is a clean-checkout build of the grade at commit fa56f35, stopped
in the detailed route (record "Run f04: a Clock Tap that Delayed the
Tree"). Its figures are the global-route stage's own, and the area column
gives the latest ``clk_core`` arrival at SS and the spread of the
registers' arrivals there, from the stage's clock report; its overflow was
not kept. Run f05a is the tree and global route of commit 573e764 on run
f04's placement, with the same columns, which run f05 takes on to GDS.

Run f05 takes run f05a on to GDS (record "Run f05: the Grade's Second Full
Pass"). Its figures are those of its sign-off run (setup at SS and hold at
FF in the func mode; DRC counts the judged markers); the area is the final
standard-cell area.

Run rp1 builds release 1.1.1 from its netlist to GDS (record "Run rp1:
Release 1.1.1 from Its Netlist"). Row rp1a gives the global-route stage's
own figures, with the latest ``clk_core`` arrival at SS and the spread of
the registers' arrivals in the area column, and row rp1e the ECO stage's
own figures on its extraction (hold at FF). Row rp1 gives its sign-off
run's figures after the trim stage (setup at SS and hold at FF in the func
mode) and the final standard-cell area.

Run rp2 builds release 1.1.1 again, with the repair that cancels a pending
copy's commit, from its netlist to GDS (record "Run rp2: Release 1.1.1 with
the Cancelled Commit, to GDS"). Rows rp2a, rp2e and rp2 have the columns
of rows rp1a, rp1e and rp1.
