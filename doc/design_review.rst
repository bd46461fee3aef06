.. ===========================================================================
.. design_review.rst   plan review findings and their coverage
.. ===========================================================================

=========================
WPQ Slice Design Review
=========================

1 Scope
=======

The plan was reviewed against the requirements by readers who had no part in
it, working concrete cases through it step by step. A second reading of the
plan added cases S1 to S6. Each finding that held is listed below with its
failing case, severity, the fix taken into the specification and the test or
run that covers it. The last column names the bench run (``+test=...``), the
model, or the flow run, and says where that coverage is still missing.

2 Findings
==========

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lines to new blocks in consecutive cycles take the same free entry,
       because the second pick sees a free vector in which the first
       entry's bit has not cleared yet.
     - high
     - Reservation register loaded from the free vector with the reserved
       bit masked, reloaded only on allocation (specification 3.4).
     - bench run ``collide``; pipeline model (cases MC4, MC12)
   * - R2
     - A host hit on a READY entry and the selector's start in one cycle,
       or a fourth line in the cycle of a merge start, leave the entry in the
       wrong state.
     - high
     - One next-state function with fixed precedence; a hit on READY or
       MERGE writes the mask only (specification 3.3).
     - bench run ``collide``; pipeline model (cases MC14, MC15)
   * - R3
     - The media address ignored the start-gap pointer, so a merge read
       after a gap move returned another block.
     - high
     - Exact translation with one spare unit per region and a 34-bit media
       address (specification 4.2, 4.3).
     - bench run ``remap``; message model (cases MC1, MC5)
   * - R4
     - A read accepted while an earlier write's beats are still on the
       write channel returns stale data.
     - medium
     - A read is sent only after the last beat of every earlier write is
       accepted (specification 5.2).
     - bench run ``backpressure``, and the media model's order check in
       every run; message model (case MC6)
   * - R5
     - Expired partial blocks starve behind READY entries.
     - medium
     - Selection by age over READY and expired OPEN entries together
       (specification 3.5).
     - bench run ``partial`` (selection order and a latency bound of
       3.19 us after expiry)
   * - R6
     - A media reset cleared only the media half of the crossings.
     - high
     - Flush handshake that clears both halves together (specification
       2.2).
     - bench runs ``reset_media`` and ``reset_min``
   * - R7
     - A gap move was lost, or a count doubled, across a media reset.
     - high
     - In-order replay queue with stored physical addresses, reissued from
       its head (specification 2.3, 3.9).
     - bench run ``reset_media``; message model (cases MC10, MC11)
   * - R8
     - A core reset left the media side in a torn burst, and stale read
       data was taken by the first merge after the reset.
     - high
     - Bursts start only with all 16 beats present, the flush drops
       outstanding read beats, credits wait for the flush (specification
       2.3).
     - bench run ``reset_core``; message model (case MC9)
   * - R9
     - A ring toggle handshake made phantom or repeated accesses across a
       ring or core reset.
     - high
     - Four-phase level handshake idle at 0, act only after seeing the
       request low, BUSY answers (specification 7.2).
     - bench runs ``reset_ring``, ``reset_core`` and ``reset_min``
   * - R10
     - An entry reused before its merge data was consumed received another
       block's read data.
     - medium
     - Only the merge engine moves an entry out of MERGE, and each
       outstanding read carries its entry number (specification 3.3, 3.8).
     - bench run ``onebank``; pipeline model (case MC13)
   * - R11
     - One central bank channel had fewer tracks than bus wires.
     - high
     - Both bank columns R0, each half-line with its own 25 um channel.
     - global route of run r04, congestion map in the run record
   * - R12
     - Hold buffers at the macro inputs exceed 10% of cell area.
     - medium
     - SRAM clocks 30 to 50 ps early, HB cells freed, 7% budget.
     - open: no routed run yet
   * - R13
     - Clock insertion over 350 ps from a south-edge root and an RVT tree.
     - medium
     - ``clk_core`` at the middle of the west edge, LVT tree, M5 wire
       estimates.
     - open: no clock tree yet
   * - R14
     - The logic budget used a 60 ps flop.
     - low
     - LVT flops and budgets redone with SDFHx1 figures.
     - placed timing of runs r03 and r04
   * - R15
     - The outline was sized at 50% utilization.
     - low
     - Outline = (macro + cell area) / 0.53, height 1.5 times width.
     - floorplan check in CI (``make check-floorplan``)

The model-checking cases MC1 to MC4 changed the specification: the copy's
STATE is committed when its slot retires (MC1), the minimum media reset
covers the core's view of the acknowledge (MC2), the credit rule counts the
allocation of the line in L (MC3), and the reservation loads while empty
(MC4). They are described in the model-checking report.

The cases of the second reading are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset restored the identity mapping while the media data
       stayed at its moved positions, so drained data was read from stale
       units.
     - high
     - The table survives every reset and is initialized only by ring
       command; a copy's new STATE is committed when its replay slot
       retires, and a request for the moving unit waits for the commit
       (specification 4.3, 4.5).
     - bench run ``remap`` (core reset after gap moves, table read back,
       and blocks of the moving unit selected while its copy is pending,
       which must leave after the copy, at their new unit and in selection
       order)
   * - S2
     - A 15-bit pointer over 32,769 gap positions of four-block units
       wraps to the identity code after one sweep.
     - high
     - Eight-block units (16,384 plus one spare) with the gap sweeping
       down and then up; position and direction take exactly the 32,768
       codes of STATE, and COPY_DOWN uses the fourth operation code
       (specification 4.2, 4.3).
     - bench run ``remap`` with STATE set near the turning points; unit
       bench ``remap_cycle`` (``make unit-benches``, in CI) takes the remap
       unit through the full cycle of 32,768 moves against the formula.
   * - S3
     - A gap move could copy a unit before an earlier write to it had
       delivered its data.
     - high
     - COPY waits for the last beat of every earlier write, as READ does,
       and the device completes a copy before any later command
       (specification 5.1, 5.2).
     - the media model's order check in every bench run; message model
       (case MC7)
   * - S4
     - After a media reset, unfinished device bursts were taken as part of
       the replayed ones.
     - high
     - ``rst_media_n`` resets the device's link end, which cancels
       unreturned reads and partial write bursts; the minimum reset length
       covers it (specification 2.1, 2.3).
     - bench runs ``reset_media`` and ``reset_min`` with a media model that
       resets its link end
   * - S5
     - A media reset discarded read data already reported complete, so the
       next read merged into the wrong entry.
     - high
     - A read completes only when the merge engine has done its fourth
       line; a flush clears the partial line and the outstanding-read
       queue, which is refilled by the reissue (specification 3.8, 3.9).
     - bench run ``reissue`` (media resets while returned beats wait in
       the read-return FIFO); bench run ``reset_media`` (mid-traffic
       resets); message model
   * - S6
     - The in-order replay queue could reissue a completed write whose
       entry already held another block.
     - high
     - Each slot has a done bit set when its own command completes, done
       slots are skipped on reissue, and an entry is released in the cycle
       its slot is marked done (specification 3.9).
     - message model (case MC10); bench run ``reissue`` (media resets with
       completed writes, whose entries hold other blocks again, behind an
       outstanding read)

3 Review of Run r06
===================

Run r06 took the frozen RTL to GDS and a full sign-off run. Its records and
scripts were read against the requirements, and each miss is listed below
with its cause, the fix and the run that shows the result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``clk_core`` insertion 404.6 ps at SS against 350 ps, skew 150.7 ps
       at SS and 143.3 ps at FF against 80 ps; port registers 70.3 ps from
       the mean; 78.9 ps of clock slew at TT. The west port registers hung
       on a level-five net along the edge with about 200 ps of slew.
     - high
     - Designed clock structure: root at each pin, trunk at twice the
       spacing to the middle of the taps, a spine per column, taps by
       bisection, the tree builder below the taps, measured tap balance
       (integration notes 3.1). From run r08, each clock gate stands at the
       centre of its registers, which are cut into taps like a column's:
       as one tap, a gate's 512 registers spread over 105 ps. From run r09,
       a tap spans at most 50 um, and a flop left beside buffers of the
       tree moves to a leaf.
     - run r08 after its ECO stage: insertion 351.9 ps, skew 95.9 ps at SS; run r09 after its ECO stage (r09e): insertion 326.5 ps at SS, skew 45.7 ps at SS and 36.6 ps at FF, port skew and clock slew pass in sign-off (closed)
   * - L2
     - 5 of 17 offsets within 15 ps of target at SS, the largest 61.9 ps;
       no offset had a reason from a path.
     - medium
     - Each offset's reason from the path report of the tree stage; the
       remap table balanced with the flops; macro buffers on fixed sites;
       offsets measured at global route and trimmed by resizing in the ECO
       stage. From run r08, the banks and register files have clock runs of
       their own, balanced by delay buffers to 44 ps ahead of the latest
       tap.
     - run r08 after its ECO stage: 16 of 16 within 15 ps, -38.0 to -51.0 ps at SS; run r09 before its ECO stage: 13 of 16, three clk_media register-file pins at -18.9 to -20.5 ps; after it (r09e), with their delay buffers taken out by the offset trim: 16 of 16 within 15 ps, -36.6 to -52.3 ps at SS (closed)
   * - L3
     - Setup -34.1 ps at SS on 21 endpoints, drain selection to the remap
       request registers, across the die.
     - high
     - Judged again on the new tree, with the remap table no longer
       clocked early (its address path had 4 ps of setup at 40 ps early).
     - run r08: -33.0 ps on 4 host inputs after the ECO stage, which the shift-mode hold repair buffered; run r09, with the hold trim after each shift-mode hold repair: setup met in both modes at every corner, +3.9 ps at SS before the ECO stage and +4.7 ps after it (closed)
   * - L4
     - Hold -1.2 ps at FF in func, and -53.5 ps in shift on 390 to 532 host
       inputs; the flow repaired hold in func only.
     - high
     - The shift constraints keep the front end's 60 ps minimum input
       delay; the ECO stage repairs hold in func and then in shift.
     - run r08, with hold repaired in both modes at global route and in the ECO stage: met in both modes, +5.1 ps at FF; run r09 before its ECO stage: -1.8 ps at SS and -2.2 ps at FF on 12 endpoints; after it (r09e): met in both modes, +2.9 ps at SS, +0.5 ps at FF (closed; the small margin is listed in the integration notes 6.1)
   * - L5
     - Shift constraints: -4.09 ns from the reset pins to the ring outputs
       through the scan-mode reset bypass.
     - medium
     - The tester holds the resets inactive through shift (specification
       2.4), and the shift constraints hold the reset pins by case
       analysis in that mode alone.
     - runs r08 and r09: no reset path in shift; crossings and sdc pass in sign-off
   * - L6
     - 51 pins over the 320 ps slew limit, worst 400.5 ps, after the
       detailed route.
     - medium
     - Electrical repair at 20% margins and repeaters on wires over 100 um
       at placement, the tree and global route; the ECO stage repairs what
       the route adds.
     - run r08 after its ECO stage: electrical passes in sign-off; run r09 before its ECO stage: one pin 17.6 ps over; after it (r09e): electrical passes in sign-off, worst slew 263.5 ps against 320 ps (closed)
   * - L7
     - Static IR drop VDD 7.32% and VSS 17.1% at the south-east register
       files against 2%; each bump was one source point on one strap, and
       one strap per rail every 21.6 um on M8 and M9.
     - high
     - Mesh of nine straps per rail in every 50 um on M8 and M9, each bump
       a 16 um pad over three straps, M7 ladders every 10.8 um, a grid of
       its own over each register file (integration notes 4).
     - run r08 with the grid of record r07b: VDD 1.57%, VSS 1.64%; run r09 with the register files' M6 straps at 0.160 um: VDD 1.65%, VSS 1.69% (closed)
   * - L8
     - Six M4 spacing markers, each at the first read pin of a bank, 0.048
       um above its lower edge, against the obstruction of the bank below.
     - medium
     - The banks of a column stand ten M4 tracks (0.48 um) apart.
     - run r08: no bank marker; 34 routing markers and 10 shorts over u_wf_low, between the register files' M6 straps; run r09, with those straps at 0.160 um and 0.380 um apart: 0 router markers, routing and lvs pass in sign-off (closed)
   * - L9
     - The hold-buffer check counted 3,894 cells named ``hold<N>`` while
       the repair logs reported 585 and 204.
     - low
     - A hold buffer is a cell that hold repair inserted, by the record of
       each repair stage (``reports/inserted_STAGE.rpt``); the check counts
       those left in the final database.
     - run r08 after its ECO stage: 3,501 hold buffers by record, 356.3 um2, 4.90%; run r09e: 3,590 by record, all in the final database, 364.4 um2, 4.98% (closed)
   * - L10
     - No ``runs/signoff.csv``.
     - low
     - Recorded once the block closes.
     - ``runs/signoff.csv`` written from run r09e by ``signoff run --record``, whose verdict was SIGNOFF PASS with 29 checks passed (closed)

4 Review of Release 1.1
=======================

Release 1.0 drives the ring outputs from logic. Release 1.1 registers them
as a functional ECO on release 1.0's final database (specification 7.1).
The change was read against the requirements and release 1.0's views, and
each case that held is listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``ring_out_valid`` and ``ring_out_data`` follow ``ring_in_valid``
       and ``ring_in_data[7]`` in the same cycle, so in a chain of four
       slices each slice's ring input arrives at the input arrival of the
       one before plus its through delay and the wire, not within the 4 ns
       that each slice is held to.
     - high
     - Nine scan flops on ``clk_ring`` in the ring node, loaded from the
       former output logic. A node forwards two cycles after arrival.
     - own check of every timing model for an arc from a ring input to a
       ring output (fails on release 1.0's models, passes on runs eco1's
       and eco3's);
       bench latency monitor ``ring_latency`` on every forwarded byte
       (fails on release 1.0's ring node); bench ring of four nodes
   * - E1
     - Copying only the new registers' fan-in cones leaves the output
       buffers on the old logic, which keeps its loads, so the new flops
       drive only chain 9, equivalence fails on all nine outputs and the
       models keep the through arcs.
     - medium
     - The cones of the nine output ports are copied too, each output
       buffer is driven from its new flop, and the old output logic is
       swept.
     - sign-off ``equiv`` of the ECO netlist with the resynthesized
       patched RTL (passes on runs eco1 and eco3); the model arc check
   * - E2
     - The start database is filled, so with every other cell locked the
       new cells find no legal site.
     - medium
     - The fillers are removed first and placed again after the route.
       The fillers stand under the ``[frozen]`` table's ``except``.
     - runs eco1 and eco3: ``frozen`` passes (199 cells added, 96
       removed, 0 moved)
   * - E3
     - The new scan hops of chain 9 need hold buffers in the shift mode at
       FF, where release 1.0 had +0.5 ps. A repair made after the route is
       neither placed nor routed before fill and GDS.
     - medium
     - Repair in both modes at SS and FF before the incremental placement
       and route. Each later repair is placed and routed again, or, as
       the swap stage's threshold swaps after the route, keeps every
       place, pin shape and wire (checked by the stage).
     - sign-off ``routing``, ``lvs`` and ``slack`` on the ECO database;
       goals on every slack figure no worse than release 1.0's. Run eco3:
       no hold repair was needed after the route; routing, LVS and
       parasitics pass every item; five slack goals were missed by at
       most 0.76 ps on release 1.0 paths. Run eco4: three threshold swaps
       after the route; its sign-off run passes the goals (24 of 24) and
       every slack item (record "Run eco4: Threshold Swaps on the Paths
       that the ECO Route Moved")
   * - E4
     - Release 1.0 dropped ``ring_out_valid`` at once through the
       synchronizer's asynchronous clear. The registered valid clears only
       at the next edge, so the next slice takes one more byte from a node
       that is already in reset.
     - low
     - The specification states that ``ring_out_valid`` is low from the
       first ``clk_ring`` edge after ``rst_ring_n`` falls, and the bench
       checks that edge.
     - bench run ``reset_ring`` (``rst_ring_n`` alone in mid-frame, check
       ``ring_reset_edge``; fails when the valid flop ignores the reset)
   * - E5
     - Chain 9 grows from 80 to 89 flops. An odd length inverts the flushed
       pattern at ``scan_out[9]``, and the flush reads the lengths from a
       chain report written once at placement.
     - low
     - The ECO writes a new chain report with the 89 flops in order. The
       integration notes give the new length and polarity.
     - scan flush of all ten chains on the ECO netlist (passes on runs
       eco1 and eco3, chain 9 at 89 flops)

5 Review of the 1.1 GHz Grade
=============================

The plan of the 1.1 GHz grade was read against the requirements in the same
way. Its findings are numbered S1 to S6 of their own, apart from those of
section 2, and are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Clocking the host port registers up to 60 ps late to close the host
       inputs puts registers outside the places where offsets are allowed,
       lands them near 360 ps of insertion, over the 350 ps limit, and
       gains less than the inputs need.
     - high
     - The host port registers stay at the mean arrival. The only offsets
       are the macros' scheduled ones, and the host inputs close in their
       own path (S6).
     - offset table and insertion check of the grade's final database
       (``make f1100-targets``). Run f01: no register offset, ``clk_core``
       at 301.7 to 348.4 ps at SS at the global route. Run f02's final
       database: no register offset, insertion 319.3 ps and skew 42.8 ps
       at SS; four register-file clock pins fail their offset bound.
       Run f05's final database: no register offset, insertion 320.3 ps
       and skew 39.6 ps at SS, all 16 macro offsets within 15 ps of their
       target.
   * - S2
     - With a 0 ps minimum on the host inputs in the shift mode, port
       registers clocked late fail hold at FF on about 500 host inputs, and
       the hold buffers cost setup at SS.
     - high
     - No late clock (S1), and the 60 ps minimum in both modes (S6).
     - hold in the shift mode at FF on every host input in the grade's
       sign-off run. Run f01: the shift-mode hold repair at the global
       route inserted no cell. Run f02's sign-off run: worst hold in the
       shift mode at FF +5.0 ps over all endpoints, host inputs among them.
       Run f05's sign-off run: no host input among the hold misses; the
       one miss (-2.3 ps at FF) is a shift path inside the ingress port.
   * - S3
     - The registered address fans out to the comparators of the one-cycle
       tag loop, so a late clock on it would move the loop's launch on top
       of the 88 ps that the grade takes from every path.
     - high
     - No late clock on a port register (S1), and a tag-loop offset only
       if the loop still misses.
     - setup at SS on the tag CAM's endpoints by start point at the first
       placement (record "Run f01: the 1.1 GHz Grade Trial at Placement",
       section 3): no tag CAM endpoint failed at placement, after the tree
       or at the global route, so the loop takes no offset.
   * - S4
     - The remap address kept 4 ps at 1.0 GHz and misses at 909 ps; it is
       mostly wire, which SLVT does not speed up, and the closure order
       had no step for macro paths.
     - medium
     - Every miss into or out of a macro is retimed or re-offset. The
       remap table's inputs come from flops beside it (grade patch
       ``10_remap_address_register.patch``).
     - setup at SS on every macro pin at the first placement (run f01,
       section 4: +19.4 ps into the remap table after the tree, against
       +106.5 ps for release 1.0) and in the grade's sign-off run. Run f02
       (first version of the patch): no macro pin among the failing
       endpoints at sign-off. Run f05 (the three-cycle patch): the same, and
       +352.7 ps into the remap table after the tree.
   * - S5
     - ``scan_out[7]`` keeps +22.3 ps at 650 ps on release 1.0 and misses
       at 591 ps, and ``host_credit`` misses by about 4 ps.
     - medium
     - The scan pins take 591 ps in the func mode. The credit register,
       its inverter and its port buffer stand at the pin, and each core
       chain ends on the flop nearest its scan-out pin and, after run f02,
       begins on the one nearest its scan-in pin.
     - output setup in the grade's sign-off run. Run f01: the scan outputs
       were the worst endpoints at placement (-131.6 ps), and
       ``host_credit`` kept +97.3 ps. Run f02 (chains ending beside their
       scan-out pins): no output among the failing endpoints at sign-off,
       but two scan inputs missed setup into their chain's first flop, by
       up to 19.4 ps. Run f05 (chains beginning beside their scan-in
       pins): ``host_credit`` +107.5 ps at SS, no scan output failing, and
       ``scan_in[4]`` missing by 31.1 ps through two hold cells of which
       one holds at FF (open).
   * - S6
     - Release 1.0's shift-mode budget holds the host inputs to 0 ps, and
       542 of its 543 host inputs carry a hold buffer of 130 to 150 ps at
       SS, so that at 909 ps they are a quarter of the failing endpoints.
     - high
     - The grade's limits hold the host inputs to 60 ps in the shift mode
       too; releases 1.0 and 1.1 keep theirs.
     - host-input hold-buffer count and worst host-input setup in the run
       records. Run f01: 33 host inputs carry a hold buffer, all from the
       functional mode's repair at FF, none from the shift mode, and no
       host input failed setup.

6 Cases Found in the RTL
========================

The following cases were found in the RTL of the table initialization, the
copy commit and the core reset, and the RTL is repaired. They are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``TBL_CMD`` = 3 while a drain was parked behind a pending copy. The
       commit and the parked drain went ahead of the initialization, which
       then wrote STATE 0 over the committed STATE, so the table no longer
       matched the gap that the copy had moved.
     - medium
     - The initialization goes first, at the first idle cycle after the
       command, and cancels the commit of a pending copy (D4). The commit
       pass and the parked request follow it (specification 4.4, 4.5).
     - unit bench ``remap_init`` (``make test``), with ``TBL_CMD`` = 3
       while a drain is parked and the copy completing at the command,
       during the initialization and after it. The commit pass follows the
       initialization, the parked drain leaves at its unit under the
       initialized word, and the table is read back (passes).
   * - D2
     - A command FIFO slot that the published write pointer covered at a
       core reset edge could hold a stale command, since the slot and the
       pointer can see the reset at different edges, and the media side
       took commands until it saw ``flush_req``.
     - high
     - The media side sees ``rst_core_n`` through its own synchronizer,
       asserted as the pin falls, and takes no command from the FIFO while
       it sees the reset (specification 2.3, and decision 4 of the
       model-checking report).
     - slice bench ``core_reset_offer``, with 400 pulses of ``rst_core_n``
       of 40 to 60 ns at random moments under full traffic. No command is
       first offered after the first ``clk_media`` edge after the fall, and
       no flush ends with write beats or reads owed (passes). Simulation
       applies a reset to every flop at one edge, so flops that see the
       reset at different edges are not shown by the run. That case is
       closed by the rule that no command is taken while the reset is seen.
   * - D3
     - The media side saw a core reset only through ``flush_req`` and
       offered new commands for several ``clk_media`` cycles after
       ``rst_core_n`` fell, against decision 4 of the model-checking
       report.
     - low
     - As D2. A command already on offer stays on offer until the device
       takes it, and the flush waits for it (specification 2.3).
     - slice bench ``core_reset_offer``, as for D2 (passes)
   * - D4
     - A copy pending while the initialization or a ring write gave its
       word another STATE. The commit still wrote the copy's STATE plus
       one, so a block drained between the rewrite and the commit, which
       was translated with the new STATE and not parked, was merge-read one
       unit higher and its host lines were lost.
     - high
     - The rewrite cancels the commit, and the commit pass writes the word
       back with the STATE that it reads (specification 4.3).
     - slice bench ``copy_rewrite``, with the copy held on offer while
       ``TBL_CMD`` = 3 runs (word 1069, STATE 5437) or the ring writes the
       word (word 142, STATE 4163), a block drained before the copy is
       taken and one line of it merged after the commit. The merge reads
       where the block was written and carries its host lines (passes; on
       the RTL before the repair it read one unit higher). Unit bench
       ``remap_init`` checks the same at the remap unit, and that a write
       of another word leaves the commit in place (passes).
