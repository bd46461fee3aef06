.. ===========================================================================
.. model_checking.rst   Murphi models of the WPQ protocol and their results
.. ===========================================================================

==============================
WPQ Slice Model Checking
==============================

1 Models
========

The ordering and replay rules of the slice are checked in two Murphi models
with the Rumur model checker. Both are run by ``make -C model``, which
generates each verifier, compiles it with ``cc -O2 -mcx16 -pthread``, runs it
on four threads with a limit of 300 s, and fails when a model reports an
error, an uncovered case or a time-out. The run is not part of CI.

The message model (``model/wpq_messages.m``) holds the protocol at the level
of messages: host lines, drains, merge reads and their returns, gap moves,
the media device, the core and media flush, the replay queue and the resets
of the WPQ Slice Specification, section 2. Each rule is one message or one
step of a unit, and any message that arrives in a state that does not expect
it is an error.

The pipeline model (``model/wpq_pipeline.m``) holds the core pipeline cycle
by cycle as the RTL builds it: stages P, L, T and W, the tag compare started
in stage P with its registered match bits, the tag CAM with masks, states and
the next-state precedence, the free-entry reservation, the credit rule with
its registered pulse, the drain selector with its age order and registered
pick, the three-cycle remap pipeline, the bank ports with ingress first, the
drain read, and the merge engine. The merge engine fills its line register a
line at a time, checks the line, raises its bank request from a register in
the next cycle, checks again after a lost request, and reports the block's
completion from a register one cycle after its last line. A completed write
releases its entry one cycle after the completion. One rule is one
``clk_core`` cycle, and every register is read as it stood at the start of
the cycle and written at its end. The model has only the stalls and bypasses
that the specification states.

Both models are at the smallest size at which requests meet, given in the
following table.

=========================  ==================================  ===================================
Item                       Message model                       Pipeline model
=========================  ==================================  ===================================
Entries                    2                                   3
Blocks                     2, one region                       2
Lines per block            2, data on the last line only       2, data on the last line only
Data values                0 and 1 (symmetric)                 0 and 1
Units                      2 logical, 3 physical, 1 block      not modelled
                           each
STATE codes                4 (gap sweeps down and up)          not modelled
COUNT wrap                 any drain may wrap                  not modelled
Credits                    a FREE entry or a hit               2
Replay queue slots         5                                   2
Command FIFO               2 commands                          not modelled
Write-data FIFO            1 block                             1 drain read at a time
Read-return FIFO           1 block, 1 read outstanding         1 read outstanding
Remap pipeline             one step                            3 cycles, one request at a time
Bank wait before withhold  not modelled                        2 cycles
Tag compare                by tag, in one step                 started in stage P, match registered
Selector pick              any candidate                       registered, oldest of the cycle before
Entry release              with the completion                 registered, one cycle later
Merge line                 check and write in one step         filled a line at a time, checked,
                                                               then requested next cycle
Merge completion           with the last line                  registered, one cycle later
=========================  ==================================  ===================================

The replay queue has five slots because the shortest failing case of
section 6 needs a read, two drains and two copies in the queue at once.

2 Properties
============

Each model checks the properties given in the following table. A violated
property stops the run with a trace.

=============  ==========================================================  ==========================================================
Property       Message model                                               Pipeline model
=============  ==========================================================  ==========================================================
Ownership      at most one matching entry per block; a merge writes only   at most one matching entry per block; the reserved entry
               a MERGE entry; a replay slot names an entry in the state    is FREE; lines in T and W name an entry with their tag;
               of its command; completions find their slot                 a bank word is written by its owner only; the stage P
                                                                           compare equals a compare in L; a selected entry is
                                                                           READY or OPEN
Data           with nothing pending, the media unit that each block maps   with nothing pending, the media holds the latest host
               to holds the latest host line, or the prior media data      line of every block, or the prior media data
Order          a merge never overwrites a line that the host wrote; the    a merge write never lands on a host line already in the
               data of every merge read equals the latest write of its     bank; merge data equals the latest write; a drain read
               block                                                       never precedes a host line of its entry
Deadlock       once traffic and resets stop, every state reaches one in    once traffic stops, every state reaches one in which
               which nothing is pending (liveness)                         nothing is pending (liveness)
=============  ==========================================================  ==========================================================

The deadlock check uses a rule that stops traffic at any point. After it
fires, no host line and no reset follows, and the liveness property asks
that every state can still reach an empty slice. In the pipeline model the
stop rule drains the slice itself: the inputs take their first useful value,
and the cycles run in the same step until nothing is pending, at most 64 of
them. Nearly every stopped state is then empty, which keeps the liveness
proof short. One drain path from each state is enough for the property.
Safety after the stop is already covered, because the same cycles can be
taken with traffic still allowed.

Each model also has cover statements for the collisions that it is meant to
reach, listed in the following table. A cover that is never reached fails
the run, so no property holds only because its case cannot occur.

=============  ===================================================================
Model          Covers
=============  ===================================================================
Message        host line to a block whose entry drains; merge skips a line that
               the host wrote; copy completes ahead of an earlier command; gap
               sweeps up; reissue skips a done slot; core reset and media reset
               each with a write burst started and with a read on the bus;
               media reset with a copy done and not committed
Pipeline       line in L hits the entry selected in its cycle; last line of a
               block in the cycle of its merge start; new-block lines in
               consecutive cycles; host line hits a merging entry; host line
               hits an entry in the cycle of its merge completion; merge write
               loses the bank to ingress; merge line skipped by the stage L
               compare; merge write with the host line of that line in stage
               L; drain read loses the bank; credit withheld for a waiting
               bank access
=============  ===================================================================

3 What the Models Leave Out
===========================

The message model leaves out the pipeline timing, the credit counter, the
timer values, ring accesses to the table other than their effect on COUNT,
the table initialization, more than one region, and data on all but one
line. Its unit is one block, not eight. The device takes a command in the
step in which the media side offers it, so a command on offer when
``rst_core_n`` falls appears there as one taken before the reset. Each
flush, reset and completion crossing is a separate step with an arbitrary
delay, so every order between crossings is covered, but Gray coding and
synchronizer depths are not. The minimum reset lengths are taken as met
(section 5, decision 5).

The pipeline model leaves out the remap translation, copies, resets and the
media side. The media is one word per block, written when a drain read has
read its last line, and a read returns only after every write ahead of it
is sent. Issue from the replay queue happens in the first cycle in which it
is allowed. The bank wait before credits are withheld is 2 cycles instead
of 16. The drain read reads its lines in consecutive cycles, where the RTL
reads one line every four cycles, and the next line of a merge read may
arrive in the cycle after the line before is done, where the RTL needs at
least six. Every line that hits an entry is in its bank before the entry's
first drain read in either case. The remap unit takes a candidate while the
replay queue has a free slot, where the RTL's registered room flag also
keeps space for a copy, which this model does not have.

With three entries and two credits the host can send at most two lines back
to back, and only one at a time while two entries are busy, because the
credit rule then finds too few FREE entries. A case that needs three or more
ingress writes to one bank in consecutive cycles is therefore out of reach.
The known one is a merge request that loses its bank twice in a row: with
the check after a lost request removed, the model finds no error, although
the third ingress line could be the host line of the merging entry. The
testbench covers it as case MC17 in its ``ordering`` run, and
``make ordering-cover`` shows that the run reaches it.

Neither model covers the register ring.

4 Results
=========

The runs of ``make -C model`` give the figures in the following table,
measured with four threads on the build host while other jobs shared it.

==============  ===========  ==============  ============  ==============================
Model           States       Bits per state  Run time      Result
==============  ===========  ==============  ============  ==============================
wpq_messages    2,876,784    162             124 to 139 s  no error, all covers reached
wpq_pipeline    1,006,044    200             114 to 115 s  no error, all covers reached
==============  ===========  ==============  ============  ==============================

In the message model the search takes 40 to 50 s of each run, and the rest
is the liveness proof, which the verifier does on one thread after the
search. The pipeline model drains in its stop rule, so nearly all of its
run is the search, and its liveness proof has no state left to prove.

5 Decisions Where the Specification Is Silent
=============================================

The models rest on the following decisions. Each must hold in the RTL, and
each is a candidate for the specification text.

1. The copy's new STATE is committed when its replay slot retires, that is,
   when the copy is complete and every slot ahead of it is done. The remap
   unit takes no new request until then. This replaces the commit on copy
   completion (section 6, case MC1). It adds the time that the last
   completions ahead of the copy take to cross, a few core cycles once in
   every 256 drains of a region.
2. The credit rule compares the FREE entries with the credits at the host,
   the credit pulse on its way and the lines in P and L. The RTL keeps the
   count in a counter that allocation and release change at the same edge as
   the tag CAM, so the count is never behind the CAM and the line in T needs
   no place in the sum. A count one cycle behind fails (case MC3).
3. The reservation register is loaded when stage L allocates and also while
   it holds no entry (case MC4).
4. The media side takes no new command from the command FIFO while it sees
   ``rst_core_n`` asserted, not only once it sees ``flush_req``, because
   after a core reset the core's pointers can reach the media side before
   ``flush_req`` does. It sees the reset through its own synchronizer,
   asserted as ``rst_core_n`` falls. A command already on offer stays on
   offer until the device takes it, and the flush waits for it.
5. Each minimum reset length covers the synchronizers of the flush
   handshake: at the end of ``rst_core_n`` the media side has seen
   ``flush_req`` high, and before the core sees the end of ``rst_media_n``
   its view of ``flush_ack`` has fallen (case MC2).
6. The synchronizer of ``flush_req`` in the media domain resets to 1, so the
   media side stays idle after its own reset until it has seen the request
   end.
7. In a flush started by a core reset, the media side acknowledges only after
   every read outstanding on the media bus has returned and been dropped
   (case MC9).
8. A merge line write does not set the line's mask bit. The mask is written
   by host hits and set to 1111 at merge completion.
9. A merge completion marks the oldest read slot not yet done, which must
   name the merging entry. Write and copy completions likewise mark the
   oldest slot of their kind.
10. The issue pointer returns to the head at the end of every flush. After a
    core reset the queue is empty, so this matters after a media reset only.
11. The free-entry pick may take any FREE entry other than the reserved one.
    The pipeline model checks every order.
12. Timers expire in allocation order, since every entry uses the same
    ``TIMEOUT.TICKS``. The pipeline model lets the oldest OPEN entry that has
    not expired expire in any cycle, and the message model lets any OPEN
    entry start a merge at any time.

The stage L compare of the merge write (WPQ Slice Specification, section
3.8) is not needed for the order property in this pipeline. A merge line is
written at most one cycle after its last check, and a host line in L in the
check cycle reaches the bank two cycles after that check. The pipeline model
with the compare removed finds no error. The compare is kept, since it costs
one comparator and protects a later change that adds a cycle between the
check and the write.

The drain selector drops its registered pick for one cycle after an
acceptance, since that pick still sees the accepted entry as a candidate.
With the drop removed the pipeline model finds no error (case MC18), because
the remap unit takes no request in the cycle after it accepts one. The drop
is kept for the same reason as the stage L compare.

6 Counterexamples
=================

Each counterexample below is a trace of the model that failed, either
against the rules as first written in the specification or against a rule
changed on purpose to show that the check can fail. The rules of section 5
are in the models as they now stand. The testbench takes each case in the
form given in section 7.

6.1 Against the specification as written
-----------------------------------------

The following cases failed before the decisions of section 5 were made.

=====  ==============  =======================================================================  ================
Case   Model           Trace                                                                    Decision
=====  ==============  =======================================================================  ================
MC1    messages        A merge read of block B is sent with STATE 0 (B at unit 1). Two drains   1
                       of block A each wrap COUNT, and their copies (unit 1 to 2, then unit 0
                       to 1) complete and commit. ``rst_media_n`` falls before the merge is
                       done, and the reissued read of unit 1 returns block A's data, which is
                       merged into B. A second trace, in which the write completions are seen
                       after the copy completions, reissues a drain of B to unit 1 and
                       overwrites A there.
MC2    messages        During a flush after a core reset the media side raises ``flush_ack``    5
                       and the core sees it. ``rst_media_n`` then pulses. If the core still
                       sees the old ``flush_ack`` when the media reset ends, it finishes the
                       handshake, issues a write, and the media side, still in its own flush,
                       clears the write. A later merge read of that block returns old data.
MC3    pipeline        The last FREE entry is allocated in cycle n. In cycle n+1 the            2
                       registered ``free_count`` still shows it, and a credit is returned.
                       The host sends a line to a block whose READY entry is selected for a
                       drain while the line is in P, so the line misses in L and finds no
                       reserved entry.
MC4    pipeline        After reset the reservation register is empty and is loaded only on      3
                       allocation, so the first host line finds no reserved entry in L.
=====  ==============  =======================================================================  ================

6.2 Against rules changed on purpose
------------------------------------

Each run in the following table is a copy of a model with one rule changed,
made and run outside the repository. All but three fail, which shows that
the properties of section 2 can fail. The steps and states are those of one
recorded run, since the first trace found changes with thread timing. In the
pipeline model the stop rule runs a whole drain, which counts as one step.

=====  ==========  ===========================================================  =============  ================================================
Case   Model       Rule changed                                                 Steps, states  First error
=====  ==========  ===========================================================  =============  ================================================
MC1    messages    STATE committed on copy completion (as first specified)      36, 720 k      media does not hold the latest host line
MC5    messages    STATE committed when the copy is issued                      17, 232 k      media does not hold the latest host line
MC6    messages    READ sent before the beats of an earlier write are taken     24, 47 k       merge read missed an earlier write
MC7    messages    COPY sent before the beats of an earlier write are taken     20, 21 k       media does not hold the latest host line
MC8    messages    merge writes without the mask check                          8, 139         media data overwrote a newer host line
MC9    messages    flush acknowledged with a read still on the media bus        15, 20 k       read data with no read outstanding
MC10   messages    done slots issued again after a media reset                  25, 56 k       write issued for an entry that is not draining
MC11   messages    issue pointer not returned to the head after a media reset   21, 30 k       merge completion out of read order
MC2    messages    core view of ``flush_ack`` kept across a media reset         28, 203 k      merge read missed an earlier write
MC3    pipeline    credit rule on a FREE count one cycle behind the CAM         20, 312 k      line in stage L finds no reserved entry
MC4    pipeline    reservation loaded only on allocation                        4, 21          line in stage L finds no reserved entry
MC12   pipeline    reserved bit not masked from the free vector                 5, 50          reserved entry is not FREE
MC13   pipeline    merge writes without the mask check                          4, 21          media data overwrote a newer host line
MC14   pipeline    tag loop before the selector start in the precedence         7, 272         read data for an entry that is not merging
MC15   pipeline    a hit on a full MERGE entry makes it READY                   9, 461         read data for an entry that is not merging
MC16   pipeline    DRAIN entries match host lines                               11, 2.2 k      drain read before a host line was written
MC19   pipeline    reserved entry compared with its own tag in stage P          5, 80          stage P compare differs from a compare in L
none   pipeline    merge write without the stage L compare                      no error       only its cover is missed
MC17   pipeline    lost merge request not checked again                         no error       out of reach at this size (section 3)
MC18   pipeline    selector pick not dropped after an acceptance                no error       remap unit idle in the next cycle (section 5)
=====  ==========  ===========================================================  =============  ================================================

7 Testbench Cases
=================

Each counterexample is a directed testbench case, given in the following
table with its stimulus and the outcome that the testbench checks. Every
case ends by stopping traffic and checking that the media holds the latest
host line of every block written.

=====  ====================================================================  ======================================================
Case   Stimulus                                                              Outcome
=====  ====================================================================  ======================================================
MC1    TIMEOUT 0. Block B partial, so a merge read of B is sent. Hold B's    B's missing lines come from B's own media data. No
       read return. Twice, set COUNT of B's region to 255 over the ring      write lands on a unit that another block maps to.
       and drain a block A of the same region. Pulse ``rst_media_n``
       before B's data returns.
MC2    ``rst_core_n`` in mid-traffic, then ``rst_media_n`` for its           The slice runs a full new flush, then drains and
       minimum length, starting 0 to 60 core cycles after ``rst_core_n``     merges with the latest data.
       rises, each start in turn. Then write and merge one block.
MC3    Fill all entries with the last allocation in cycle n. Keep a READY    No line is lost, and ``host_credit`` stays low while
       entry selected for a drain, and send a line to its block in the       the free entries do not cover the lines in flight.
       cycle after each credit.
MC4    First line in the first cycle that credits allow after reset, and     Each line takes an entry and reaches the media.
       a new-block line in the first cycle after the last entry is
       released.
MC5    Drain that wraps COUNT with ``media_cmd_ready`` held low, then        Every block is read back through merges from its
       ``rst_core_n`` before the copy is taken. Read every block of the      latest data.
       region back through merges.
MC6    Write of block X followed by a merge read of X, with                  The read is offered only after the last write beat is
       ``media_wr_ready`` low until the read would have been offered.        taken, and returns the written data.
MC7    Drain that wraps COUNT into the copy's source unit, with              The copy is offered only after the last write beat is
       ``media_wr_ready`` held low.                                          taken.
MC8    Host line to the last missing line of a MERGE entry before, in and    The host data reaches the media.
       after the cycle that the merge data arrives.
MC9    ``rst_core_n`` with a read outstanding on the media bus, then a       The returned beats are dropped, and the new merge
       merge in the first cycle allowed after the flush.                     takes its own data.
MC10   A write completes behind an outstanding read, then ``rst_media_n``.   The completed write is not issued again, and its
       Reuse the write's entry for another block.                            entry holds the new block.
MC11   Two merge reads outstanding, ``rst_media_n``.                         Both reads are issued again in order and merged into
                                                                             their own entries.
MC12   New-block lines in every cycle until the entries are full.            Each line takes its own entry.
MC13   Host line to a line of a MERGE entry, then its merge data, with the   The host data reaches the media.
       bank port free.
MC14   Last missing line of an OPEN entry in stage L in the cycle the entry  The entry merges, becomes READY, and drains once.
       is taken for a merge.
MC15   Lines that fill a MERGE entry before its read data returns.           The merge completes from the read, not from the hit.
MC16   Line to block X in stage L in the cycle that X's READY entry is       The line reaches the media in that drain.
       selected, and one in the cycle after.                                 The later line takes a new entry and a later write.
MC17   TIMEOUT 0. While a merge line of bank k waits, host lines to bank k   The host line reaches the media, not the merge data.
       in every cycle for at least three cycles, the last to the merging
       entry's line k.
MC19   The four lines of a new block in consecutive cycles, so that each     Every line after the first hits the entry that the
       line after the first compares in stage P with the entry that the      first allocated, and the block is written once.
       line before it allocates.
=====  ====================================================================  ======================================================
