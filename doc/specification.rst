.. ===========================================================================
.. specification.rst   WPQ slice specification
.. ===========================================================================

==================================
WPQ Slice Specification
==================================

1 Design
========

The write-pending queue slice (``wpq_slice``) accepts merged 64-byte host
lines on a 512-bit credit link, collects them by 256-byte media block and
writes whole blocks to the media port. A block that is still partial when its
timeout expires is completed by a read-merge-write from media. Block addresses
pass through a region remap table with start-gap wear levelling before they
reach the media. Configuration and status are reached over an 8-bit register
ring. The media controller carries four slices, one per media channel group.

The slice is one flat level on ASAP7 with 13 SRAM macros, timed at 1.0 GHz on
``clk_core`` at SS, 0.63 V, 100 C.

The main parameters are given in the following table.

==============  =======  ================================================
Parameter       Value    Meaning
==============  =======  ================================================
``ENTRIES``     40       pending-block entries (accepted range 40 to 64)
``CREDITS``     8        host credits
``RPQ_SLOTS``   16       replay queue slots
``CMD_DEPTH``   8        command FIFO entries
``WFIFO_BLKS``  8        write-data FIFO blocks (128 beats)
``RFIFO_BLKS``  4        read-return FIFO blocks (64 beats)
==============  =======  ================================================

Data banks stay 64 words deep at every value of ``ENTRIES``. Bank word ``e``
belongs to entry ``e``.

1.1 Terms
---------

A *block* is 256 bytes of media, named by the 28-bit block address
``host_addr``. A block holds four 64-byte *lines* (offsets 0 to 3). A *beat*
is 128 bits on the media port. Line ``k`` of a block is carried by beats
``4k`` to ``4k+3``, and beat ``4k+j`` carries line bits ``[128j+127:128j]``.

2 Clocks, Resets and Modes
==========================

The clocks are given in the following table. All three are asynchronous to
each other in the functional mode.

=============  ===================  ===========  ============  ==================
Clock          Source               func period  shift period  Setup uncertainty
=============  ===================  ===========  ============  ==================
``clk_core``   controller tree      1.000 ns     10 ns         30 ps
``clk_media``  media PHY            1.500 ns     10 ns         45 ps
``clk_ring``   ring clock pin       10.0 ns      10 ns         300 ps
=============  ===================  ===========  ============  ==================

Hold uncertainty is 8 ps in both modes, and setup uncertainty is 300 ps in
shift mode. In the ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In the
``shift`` mode both are 1 and every clock pin runs at 100 MHz.

2.1 Resets
----------

Each domain has an active-low reset pin (``rst_core_n``, ``rst_media_n``,
``rst_ring_n``). A reset is asserted asynchronously and released through a
two-stage synchronizer in its domain. A domain *leaves reset* at the second
rising edge of its clock after its pin rises, and the reset ends there. In
``scan_mode`` the synchronizer output is taken from the pin. Functional flops
use a synchronous reset from the synchronized signal. Each reset is also
synchronized into every domain that it talks to, with asynchronous assertion,
so a pulse of any length is seen there.

The clocks must run while a reset is asserted. The minimum lengths are given
in the following table. Each covers the synchronizers of the domains that see
the reset, and for ``rst_media_n`` also the media device's link end and the
core's synchronizer of ``flush_ack``, which must see the acknowledge fall
before the media side leaves its reset, or a write is lost.

=================  ===============================  =============================
Reset              Minimum asserted length          Set by
=================  ===============================  =============================
``rst_core_n``     40 ns (4 ``clk_ring`` cycles)    ring synchronizer (3 edges)
``rst_media_n``    24 ns (16 ``clk_media`` cycles)  device link-end reset
``rst_ring_n``     40 ns (4 ``clk_ring`` cycles)    ring synchronizer (3 edges)
=================  ===============================  =============================

No port accepts a transfer while the logic behind it is in reset. The host
port ignores ``host_valid`` in reset, the media port drives no valid and
ignores ``media_rd_valid``, and the ring node passes no byte.
``ring_out_valid`` is low from the first ``clk_ring`` edge after
``rst_ring_n`` falls until the node forwards or sends a frame after the
reset. A frame that was on the line when the reset fell is cut, and the next
node drops it as a frame that stopped early.

2.2 Core and media flush
------------------------

The core and media halves of every crossing between them are cleared only
together, by a four-phase flush handshake owned by the core.

1. The core enters the flush while it is in reset (the request flop resets to
   1) or while it sees ``rst_media_n`` asserted. In the flush it issues
   nothing, holds its own read pointers and completion counts at zero, and
   raises ``flush_req``. The pointers that it publishes to the media side
   keep their value until ``flush_req`` falls and are zeroed then, because a
   running media side would read an earlier jump as new data.
2. The media side, out of reset and seeing ``flush_req``, takes no new
   command, waits for the device to take a command on offer, finishes the
   write bursts that it has started, drops the beats of every read still
   outstanding on the media bus, zeroes its pointers and counts, and raises
   ``flush_ack``.
3. The core, out of reset and seeing ``flush_ack``, lowers ``flush_req``.
4. The media side, seeing ``flush_req`` low, lowers ``flush_ack`` and runs.
   The core, seeing ``flush_ack`` low, leaves the flush.

A reset of either side during the handshake restarts it from step 1, because
``flush_req`` resets to 1 and ``flush_ack`` resets to 0.

2.3 A reset of one domain alone
-------------------------------

``rst_core_n`` alone discards every pending entry, the replay queue, the
merge engine's state and the drain read. The media side sees the reset
through its own synchronizer, asserted as ``rst_core_n`` falls. After the
first ``clk_media`` edge that follows the fall, it takes no new command from
the command FIFO until the flush has ended, because the core's pointers can
reach it before ``flush_req`` does and a slot that they cover at the reset
edge need not hold its command. It then waits for the device to take a
command on offer, finishes the write bursts that it has started (it starts
one only with all 16 beats present), drops the beats of every outstanding
read as they arrive, and acknowledges the flush.
The remap table is an SRAM and keeps its contents, and no register write
happens to it. Credits are returned only after the flush has completed and
``CTRL.ENABLE`` has been written to 1 again over the ring. The host's credit
counter is cleared by ``rst_core_n``, since the host sits in the core domain.

``rst_media_n`` alone stops the media port at once. The reset also resets the
media device's link end: the device cancels every read that it has not fully
returned and every write burst that it has not fully accepted, and keeps every
completed write and copy. The core holds every issued command in the replay
queue (section 3.9) until it is complete. After the flush, the queue is issued
again from its head with its stored physical addresses. Slots already marked
done are skipped, so drains, merge reads and gap moves are neither lost nor
counted twice in the remap table. Host lines are still accepted while credits
allow.

``rst_ring_n`` alone resets the ring node. The configuration registers live
in the core domain and keep their values. A ring access in progress is lost
without a response, and the ring controller retries after its own timeout.

2.4 Scan
--------

The scan ports (``scan_mode``, ``scan_en``, ``scan_in[9:0]``,
``scan_out[9:0]``) are in the RTL, with ``scan_out`` tied low. Ten chains are
stitched after placement: eight on ``clk_core``, one on ``clk_media`` and one
on ``clk_ring``. Clock gates are ``ICGx1_ASAP7_75t_R`` with SE on ``scan_en``.

In shift the tester holds ``scan_mode`` and ``scan_en`` at 1 and runs every
clock pin at 100 MHz. It holds all three reset pins inactive (high) for the
whole shift. In scan mode each domain reset comes straight from its pin
through the reset bypass, so a reset pin that fell during shift would reach
the registers' reset logic within the same cycle. The
tester asserts a reset only with ``scan_en`` low, and the shift constraints
hold the reset pins at 1.

2.5 The 1.1 GHz Grade
---------------------

The slice is built in a second grade for controllers whose host front end
runs ``clk_core`` at 1.1 GHz. It has the same function, pins, pin order,
die and abstract, so either grade takes the same slot. Its clocks are given
in the following table.

=============  ===========  ============  ==================
Clock          func period  shift period  Setup uncertainty
=============  ===========  ============  ==================
``clk_core``   0.909 ns     10 ns         27.3 ps
``clk_media``  1.500 ns     10 ns         45 ps
``clk_ring``   10.0 ns      10 ns         300 ps
=============  ===========  ============  ==================

Hold uncertainty stays 8 ps. The crossings between the clocks are bounded
by 0.909 ns, the fastest period. The host budgets are wire across the DDR
PHY and do not scale with the clock, so they are those of the base grade,
and the host inputs keep their 60 ps minimum in the shift mode too, since
the same wire carries them there. The grade's budgets are given in the
interface description, section 6.

3 Units and Pipeline
====================

The units are given in the following table, one module per file. Macros,
clock gates and synchronizers sit behind wrapper modules.

======================  ====================  ===========  =====================================================
Unit                    Module                Domain       Contents
======================  ====================  ===========  =====================================================
Ingress port            ``wpq_ingress``       core         port registers, credit counter, data stages L, T, W
Tag CAM                 ``wpq_tag_cam``       core         ``ENTRIES`` x (tag, mask, state), free-entry pick
Drain selector          ``wpq_drain_select``  core         age matrix, entry timers, oldest-candidate pick
Data bank               ``wpq_bank`` (x4)     core         two ``fakeram7_64x256``, port arbitration
Drain read              ``wpq_drain_read``    core         line register, beat select, write-FIFO write side
Read-merge-write        ``wpq_merge``         core         outstanding-read queue, merge line, mask check
Region remap            ``wpq_remap``         core         ``fakeram7_2048x39``, read-modify-write, start-gap
Replay queue            ``wpq_replay``        core         issued commands until complete, reissue after flush
Command FIFO            ``wpq_cmd_fifo``      core, media  8-entry flop FIFO, Gray pointers
Media port              ``wpq_media_port``    media        four two-clock macros, burst sequencer, completions
Register ring           ``wpq_ring_node``     ring         frame decode, forward, four-phase request
Registers               ``wpq_csr``           core         register file, handshake, counters
======================  ====================  ===========  =====================================================

3.1 Ingress pipeline
--------------------

A host line passes four core stages. P is the port register at the west
edge, L the tag lookup and update, T the data transport, and W the bank
write. A line that is in P in cycle ``n`` is written into bank
``host_offset`` at the clock edge that ends cycle ``n+3``, at the word of its
entry, without contention. The data does not pass through the CAM. Only the
address, offset and valid go to it, and the 512 data bits travel in their own
stage registers, which are clock-gated by the stage's valid.

Ingress has priority at every bank port, so a line never stalls after the
port register.

3.2 Credits
-----------

The host may send a line only while it holds a credit. After reset the host
holds none. The slice returns at most one credit per cycle as a one-cycle
pulse on ``host_credit``. A credit is returned in a cycle only if all of the
following hold:

* ``CTRL.ENABLE`` is 1, the core is out of reset and out of a flush that a
  core reset started, and the remap table initialization is not running;
* the credits held by the host plus the lines in P and L are fewer than
  ``CREDITS``;
* the FREE entries, counted after every allocation up to and including
  the line now in L, exceed the credits held by the host plus the lines in
  P and L, so that every line that could still need a new entry has one;
* no bank access of the drain read or the merge engine has waited 16 cycles
  or more without a grant.

Lines from the host beyond its credits are a protocol error and their
outcome is not defined.

3.3 Entry states
----------------

Each entry holds a 28-bit tag, a 4-bit line mask (bit ``k`` set when line
``k`` holds host data or merged media data) and one of five states, given in
the following table.

=========  ======  =========================================================
State      Code    Meaning
=========  ======  =========================================================
FREE       0       unused
OPEN       1       allocated, at least one line missing
READY      2       all four lines valid, waiting to drain
MERGE      3       timed out, media read issued, lines being merged
DRAIN      4       selected for writing to media, waiting for completion
=========  ======  =========================================================

OPEN, READY and MERGE entries match host lines, and at most one matching
entry exists for any tag. An entry in DRAIN does not match, so a later line to
the same block takes a new entry.

Each entry has one next-state function. Its inputs are taken in the
following order of precedence, and the first that applies decides the state.

1. Release: a DRAIN entry whose write is reported complete becomes FREE.
2. Selector start: the entry picked by the drain selector and accepted by the
   remap unit becomes DRAIN (from READY) or MERGE (from OPEN).
3. Merge completion: a MERGE entry whose fourth line is done becomes READY,
   with mask 1111.
4. Tag loop: a FREE entry allocated in stage L becomes OPEN with the line's
   mask bit and the line's tag. An OPEN entry hit in stage L whose mask
   becomes 1111 becomes READY.

The tag loop's mask update applies in every case, even when a higher input
decides the state, except that a released entry's mask is cleared. A hit on
a READY or MERGE entry writes the mask only. So only the merge engine moves
an entry out of MERGE, and only the selector moves it out of READY. A line in
L that hits an entry in the cycle that the selector starts its drain or merge
still belongs to that entry.

3.4 Tag loop and free-entry reservation
---------------------------------------

The tag loop is one cycle in stage L. A line hits an entry when its address
equals the entry's tag and the entry is OPEN, READY or MERGE. A hit updates
the entry's mask at the end of the cycle, so the next line compares against
the updated entry. A miss allocates the reserved free entry.

The address compare starts one stage early. In stage P the address in the
port register is compared with the tag that each entry will hold at the end
of the cycle. That is the entry's own tag, except for the reserved entry,
which takes the address in stage L at the end of every cycle and so is
compared with that address. The match bits are registered into stage L and
qualified there by the entry states. The result equals a compare of the
address in L with the tags in L, so a line still sees every entry as the
line before it left it.

The free entry is reserved one cycle ahead in a reservation register. The
register is loaded from the free vector with the reserved bit masked, and it
is loaded again only when stage L allocates or while it is empty, so two
lines to new blocks in
consecutive cycles get different entries. While no entry is free the
reservation is empty, and the credit rule above ensures that no line needs
one then. Only the register enable depends on the miss, and no clock gate
sits in the loop's enable path.

3.5 Drain selection and timeout
-------------------------------

A global tick is raised once every 16 core cycles. Each OPEN entry counts
ticks from its allocation in an 8-bit saturating timer, and is *expired*
while its timer is at least ``TIMEOUT.TICKS``. With ``TICKS`` = 0 an OPEN
entry is expired at once.

The selector keeps an age matrix of the allocation order. The candidates are
the READY entries and the expired OPEN entries. The selector presents the
oldest candidate to the remap unit, and when the remap unit accepts it, a
READY entry becomes DRAIN and an expired OPEN entry becomes MERGE in that
cycle. So an expired partial block is selected before every candidate
allocated after it, whatever the traffic. The selector presents nothing
while the core is in a flush or the table initialization runs.

3.6 Data banks
--------------

Bank ``k`` holds line offset ``k`` in two ``fakeram7_64x256`` macros: the
low macro holds line bits ``[255:0]``, the high macro bits ``[511:256]``. Both
macros of a bank share address and enables. Each bank port takes one access
per cycle, in this order of priority: the ingress write of stage W, the merge
engine's line write, and the drain read's line read. A macro read returns its
data one cycle after its address.

3.7 Drain read
--------------

For each write that the replay queue issues, the drain read reads lines 0 to
3 of the entry from banks 0 to 3 into its line register and writes the
block's 16 beats, in order, into the next free block of the write-data FIFO.
After the 16th beat it publishes the block to the media side. The first bank
read of a drain waits until every line that hit the entry, including a line
in stage L in the cycle of the selection, has been written. Since a line in
L at selection is written two cycles later, the first bank read may start
three cycles after the selection or later, and the remap pipeline alone
takes longer.

3.8 Read-merge-write
--------------------

Each merge read that the replay queue issues is pushed into the
outstanding-read queue with its entry number and replay slot. Reads return in
issue order. The merge engine collects the four beats of each returned line
in its merge line register, in return order. Line ``k`` is then checked in
the cycle after its fourth beat returns, and it is skipped if either holds in
that cycle:

* the entry's mask bit ``k`` is set, or
* the line in stage L hits the same entry with offset ``k``.

Otherwise the merge engine requests bank ``k`` in the next cycle, and the
line is written at the entry's word when the request wins the port. A
request that loses the port to ingress is checked again in that cycle and,
unless the line is skipped, made again in the next. A host line that a check
did not see is in stage L in the write cycle or later, so it reaches the
bank in W at least two cycles after the merge write, and returning media
data never overwrites a newer host write. When the fourth line is written or
skipped, the entry becomes READY with mask 1111 and the read's replay slot
is marked done.

The bench shows the ordering rule in its ``ordering`` run (seed 2, TIMEOUT
0). That run sends a block's lines 0 to 40 cycles after its merge read,
sends two lines to bank 1 and then the merging block's own line 1 back to
back at every delay up to 47 cycles, so that the merge write loses the bank
while that line is in stage L, and then sends four blocks' lines back to
back with merges always outstanding. The following checks hold in it and in
the ``collide``, ``onebank`` and ``backpressure`` runs.

=======================  ===============================================================
Check                    Requirement
=======================  ===============================================================
``merge_data_current``   every line that is not host data equals the media's current
                         content
``host_line_order``      host lines of one block and line reach the media in the order
                         sent
``media_latest_line``    the media holds every block's latest host line at the end
``read_after_write``     no READ or COPY precedes the last beat of an earlier WRITE
=======================  ===============================================================

``make ordering-cover`` shows that the run reaches each case, a write in
stage L in the cycle that the read data merges among them.

On a flush, the merge engine drops its partial line and clears the
outstanding-read queue. The reads are pushed again when the replay queue
reissues them. A line merged before the flush is merged again with the same
media data, which changes nothing.

3.9 Replay queue
----------------

Every command that the remap unit produces enters the replay queue at its
tail, with its operation, 34-bit media address and entry number, and is
issued from the queue in order. A slot is issued when the command FIFO has
room and, for a write, when the drain read is idle and the write-data FIFO
has a free block, and for a read, when the outstanding-read queue has room
(at most ``RFIFO_BLKS`` reads outstanding).

A slot is marked done in the cycle that its own command completes, as given
in the following table. The head slot is retired while it is done.

===========  ==================================================  =========================================
Command      Complete when                                       Also done
===========  ==================================================  =========================================
write        the media side reports its 16th beat accepted       entry released to FREE in the next cycle
read         the merge engine has done the block's fourth line   entry becomes READY in that cycle
copy         the media side reports the command accepted         commit pass when the slot retires
===========  ==================================================  =========================================

Writes complete in issue order, and so do reads and copies, so each report
marks the oldest not-done slot of its kind. On leaving a flush that a media
reset started, the issue pointer returns to the head, and every slot not done
is issued again in order. New commands wait behind the reissue. When the
queue is full the remap unit waits.

3.10 Command path order
-----------------------

Drains, merge reads and gap moves pass one in-order path (selection, remap,
replay queue, command FIFO), so the media port sees commands in selection
order. A drain that wraps its region's write count is followed at once by
that region's copy command.

4 Region Remap and Start-Gap
============================

4.1 Table
---------

The remap table is one ``fakeram7_2048x39``, indexed by block address bits
``[27:17]`` (the logical region). Each word is given in the following table.

========  =======  ===================================================
Bits      Field    Meaning
========  =======  ===================================================
[38:23]   REGION   physical region
[22:8]    STATE    start-gap state, 0 to 32767
[7:0]     COUNT    drains into this region since the last gap move
========  =======  ===================================================

4.2 Translation
---------------

A region holds 131,072 blocks, grouped into 16,384 units of eight blocks
(block address bits ``[16:3]``, the logical unit ``u``). The media holds
16,385 physical units per region, one of them the gap. The gap position ``g``
and the sweep direction follow from STATE ``s``:

* ``s`` < 16384: the gap moves down, and ``g`` = 16384 - ``s``;
* ``s`` >= 16384: the gap moves up, and ``g`` = ``s`` - 16384.

The physical unit is ``p`` = ``u`` if ``u`` < ``g``, else ``u`` + 1. The
34-bit media address is {REGION[15:0], ``p[14:0]``, block address [2:0]}.
STATE 0 (gap at 16384, moving down) is the identity mapping.

4.3 Gap move
------------

Each drain adds one to COUNT. A drain that wraps COUNT from 255 to 0 is
translated with the old STATE and queued first, and then a copy command for
its region is queued:

* moving down (``s`` < 16384): op COPY_UP with unit ``g`` - 1, which copies
  physical unit ``g`` - 1 into unit ``g``;
* moving up (``s`` >= 16384): op COPY_DOWN with unit ``g``, which copies
  physical unit ``g`` + 1 into unit ``g``.

The copy's media address is {REGION, unit[14:0], 3'b000}. The new STATE is
``s`` + 1 modulo 32768, so a full cycle sweeps the gap down to unit 0 and back
up to unit 16384 in 32,768 moves. Every state is distinct, so the mapping
never wraps to a wrong one.

The new STATE is written into the table only when the copy's replay slot
retires, that is, when the copy has completed and every command queued
ahead of it is done. Only the moving unit (the copy's unit field, which is the
logical unit whose physical unit changes) maps differently under the old and
the new STATE, so until the commit the remap unit parks a request for that
unit and runs it again after the commit. Requests for other units pass, but
no new request is taken while one is parked, so requests still leave in the
order of selection.

The initialization (section 4.5), or a ring write of the region's word,
while its copy is pending cancels the commit. Requests are translated with
the written word from then on, and the commit pass writes the word back with
the STATE that it reads, so a block drained between the rewrite and the
commit pass is read again at the address that it was written to. The copy
still reaches the media ahead of every command queued after it, and its
target is the gap of the STATE that it was made from, so it cannot overwrite
a block drained after the rewrite. A request parked behind the copy still
waits for the commit pass and then runs with the word in the table.

A drain that would wrap COUNT while a copy is
pending leaves COUNT at 255 and queues no copy, so the region's next drain
starts its move and at most one copy is ever pending. No reissue after a
media reset can then send a command translated with an older STATE to a unit
that a later copy has overwritten. Committing at the copy's
own completion is not enough: after two copies, a read queued before the
first and reissued after a media reset would read the unit that the second
copy overwrote. A copy lost to a core reset leaves the old STATE in the
table, which is still valid because a copy keeps its source. A copy done
twice after a media reset copies the same data again.

4.4 Pipeline
------------

The remap unit takes one request at a time and runs a read-modify-write of
three cycles: read (the address is registered into the macro), compute (the
word is captured in flops beside the macro's outputs and translated) and
write back (COUNT for a drain; nothing for a merge read). The command or
commands go to the replay queue at the end of the write-back cycle. Ring
accesses to the table and the commit pass of a copy take the same pipeline
between requests, and the identity initialization holds the macro for its
whole run. The commit pass writes the copy's new STATE, or, where the commit
was cancelled (section 4.3), the STATE that it reads. When the pipeline is idle, the unit starts the first of
the following that is waiting: the initialization, a commit, the request
parked behind the copy, a ring access, and the drain selector's candidate.
A ring access waits while a request is parked, until the commit and the
parked request have run.

4.5 Initialization
------------------

The table is written only by drains, copy commits and the ring. A reset
leaves it as it is, so data drained before a core reset stays readable at
its address. After power-up, software writes ``TBL_CMD`` = 3, which writes
the identity word {REGION = ``r``, STATE = 0, COUNT = 0} into every word
``r``, one word per cycle, before any traffic. It starts at the first idle
cycle of the remap pipeline after the command. From the command until it
ends, selection stops, credits are withheld and the ring node answers BUSY.
Running it with blocks already on the media moves their mapping. It cancels
the commit of a copy pending when it starts (section 4.3), so every word
keeps STATE 0 and a block drained after it ends stays at its logical unit.
The copy's commit pass follows it, and a request parked behind the copy then
runs with the initialized word.

5 Media Port
============

5.1 Commands
------------

The command operations are given in the following table.

======  ===========  ==========================================================
Code    Name         Action of the media device
======  ===========  ==========================================================
0       WRITE        write the block at the address with the next 16 data beats
1       READ         return the block at the address as 16 beats
2       COPY_UP      copy physical unit ``a`` to unit ``a`` + 1 in the region
3       COPY_DOWN    copy physical unit ``a`` + 1 to unit ``a`` in the region
======  ===========  ==========================================================

The device takes commands in order. It returns reads in command order. A
write's 16 beats follow on the write channel in command order. A copy is
complete before any later command takes effect.

5.2 Ordering at the media port
------------------------------

The media side sends a WRITE command only when all 16 beats of its block are
in the write-data FIFO, and then sends the beats without a gap while
``media_wr_ready`` allows. A READ or a COPY command is sent only after the
last beat of every earlier write has been accepted, so the media data that it
reads or copies includes every earlier write, whatever order the device keeps
between its channels. A READ is sent only when the read-return FIFO has room
for its 16 beats, so ``media_rd_valid`` has no ready.

5.3 Completions
---------------

The media side counts accepted last write beats and accepted copy commands in
two counters that cross to the core with Gray coding. Read completion is
decided in the core by the merge engine.

6 Crossings
===========

The crossings are given in the following table. Each one is bounded in
timing by a maximum delay of 1.0 ns with no hold check.

====================  ============  ==========================================================
Crossing              Direction     Scheme
====================  ============  ==========================================================
command FIFO          core, media   flop FIFO, Gray pointers, two-stage synchronizers
write-data FIFO       core, media   two-clock macros, Gray block pointers, published a block at a time
read-return FIFO      media, core   two-clock macros, Gray beat pointers
write completions     media, core   Gray count
copy completions      media, core   Gray count
flush request, ack    both          level, two-stage synchronizers
ring request          ring, core    four-phase, data held by the ring side while the request is high
ring acknowledge      core, ring    four-phase, data held by the core while the acknowledge is high
resets                all           asynchronous assertion, two-stage synchronized release
core busy             core, ring    level, two-stage synchronizer
====================  ============  ==========================================================

7 Register Ring
===============

7.1 Frames
----------

The ring carries frames of eight bytes, one byte per ``clk_ring`` cycle,
with ``ring_in_valid`` high on all eight. A frame whose valid drops before
its eighth byte is discarded. The bytes are given in the following table.

======  ========  ====================================================
Byte    Field     Meaning
======  ========  ====================================================
0       HOP       nodes still to pass
1       CMD       [7] response, [6] write, [5:4] status, [3:0] zero
2, 3    ADDR      register byte address [15:0], high byte first
4 to 7  DATA      register data [31:0], high byte first
======  ========  ====================================================

Status is 0 (OK), 1 (BUSY) or 2 (ERROR, unmapped address). A node forwards a
response frame unchanged and a request with HOP above 0 with HOP less one.
It takes a request with HOP = 0, performs it and sends a response frame with
HOP = 0, CMD[7] = 1, its status, the same address and the read data (or the
write data). The ring controller keeps one request on the ring at a time and
sends the next only after the response has returned. A node sends its
response on a quiet line. A frame that arrives while the node sends its
response, and a request for the node while it still holds an access, are
dropped, which the controller's rule of one request keeps from happening.

``ring_out_valid`` and ``ring_out_data`` are flop outputs on ``clk_ring``.
A node forwards a frame two ``clk_ring`` cycles after it arrives: byte i of a
frame whose byte 0 the node samples at edge t leaves on ``ring_out`` after
edge t + i + 1, so that the next node samples it at edge t + i + 2. A
frame's contents, the idle cycle between frames and the point at which a
response starts (the first quiet line cycle after the access) are those of
release 1.0, each one cycle later at ``ring_out``. A slice thus has no path
from a ring input to a ring output, and a ring of four slices adds eight
cycles to every round trip. Release 1.0 drove both outputs from logic and
forwarded one cycle after arrival.

The node answers BUSY, without an access, while it sees the core in reset
or a flush that a core reset started, or the table initialization running.
A BUSY access may have taken place and is retried by software.

7.2 Handshake into the core
---------------------------

The ring node raises ``req`` with the write flag, address and write data
held stable. The core acts on a request only after it has seen ``req`` low
since its own reset, performs the access, and raises ``ack`` with the read
data and status held stable. The ring node takes them and lowers ``req``.
The core then lowers ``ack``. Both sides are idle at 0. The core ignores
``req`` while it sees the ring in reset. A core reset during a request makes
the ring node drop the request and answer BUSY.

7.3 Registers
-------------

The registers are 32 bits wide and given in the following table. Reserved
bits read 0. Writes to read-only registers are ignored.

=======  ===============  ======  ============  ===============================================
Offset   Name             Access  Reset         Fields
=======  ===============  ======  ============  ===============================================
0x000    ID               RO      0x57505131    slice identifier
0x004    CTRL             RW      0             [0] ENABLE: credits may be returned
0x008    TIMEOUT          RW      0x10          [7:0] TICKS: expiry in units of 16 core cycles
0x00C    STATUS           RO      --            [6:0] entries not FREE, [8] flush, [9] table init,
                                                [10] copy pending, [11] reissue running
0x010    DRAIN_COUNT      RO      0             write completions
0x014    MERGE_COUNT      RO      0             merge completions
0x018    GAP_COUNT        RO      0             completed copies, a cancelled commit included
0x020    TBL_INDEX        RW      0             [10:0] table word
0x024    TBL_DATA_LO      RW      0             table word bits [31:0]
0x028    TBL_DATA_HI      RW      0             [6:0] table word bits [38:32]
0x02C    TBL_CMD          WO      --            1 read word into TBL_DATA, 2 write TBL_DATA to word,
                                                3 identity initialization of all words
=======  ===============  ======  ============  ===============================================

A table read or write is acknowledged when its remap pipeline pass is done.
Command 3 is acknowledged at once and runs for 2,048 core cycles.

8 Throughput
============

The media write channel moves one 128-bit beat per ``clk_media`` cycle, so a
256-byte block takes 16 cycles, 24 ns, and the sustained drain is
256 B / 24 ns = 10.67 GB/s. The core fills a block into the write-data FIFO
in 19 core cycles (three to start the line reads, then 16 beats), within the
24 ns that the media side takes to send it, and the FIFO holds eight blocks, so the media side sends bursts back to
back. The remap unit needs 4 core cycles a drain, well inside 24 ns. Host
lines arrive at up to one per core cycle, 64 GB/s, so a burst fills the
entries in about ``ENTRIES`` x 4 ns and the credit rule then slows the host
to the drain rate.

9 Floorplan and Clocking
========================

The floorplan and the clock tree are given in the integration notes. The
outline was fixed at the RTL freeze with the ratio of 1.5 on the core. It
now applies to the die (174.798 x 262.170 um), which the abstract shows the
integrator, and the core keeps the frozen area at 53% inside the 2.16 um
margin. The RTL is unchanged by this.

10 Unit Connections
===================

Every core-domain unit takes ``clk_core`` and the synchronized core reset
``rst_core`` (active high, synchronous). ``EW`` is the entry index width,
``$clog2(ENTRIES)``. A pulse is one core cycle long. The reset and flush
signals from ``wpq_reset_ctrl`` are given in the following table.

=========================  ========  ==============================================================
Signal                     Domain    Meaning
=========================  ========  ==============================================================
``rst_core``               core      core reset, released two edges after ``rst_core_n`` rises
``rst_media``              media     media reset, released two edges after ``rst_media_n`` rises
``rst_ring``               ring      ring reset, released two edges after ``rst_ring_n`` rises
``media_rst_seen``         core      ``rst_media_n`` asserted, as seen in the core
``ring_rst_seen``          core      ``rst_ring_n`` asserted, as seen in the core
``core_rst_seen``          ring      ``rst_core_n`` asserted, as seen in the ring node
``core_rst_seen_media``    media     ``rst_core_n`` asserted, as seen in the media side
``core_flush``             core      the core is in a flush (section 2.2)
``core_reset_flush``       core      the flush was started by a core reset (held to its end)
``flush_done``             core      pulse in the cycle that the core leaves a flush
``flush_req``              core      handshake request to the media side
``flush_ack``              media     handshake acknowledge from the media side
=========================  ========  ==============================================================

The connections between the core-domain units are given in the following
table.

==============================================  ====================  =====================  =========================================================
Signals                                         From                  To                     Meaning
==============================================  ====================  =====================  =========================================================
``p_addr[27:0]``                                ingress               tag CAM                the address in stage P, for the tag compare
``l_valid``, ``l_addr[27:0]``,                  ingress               tag CAM, merge         the line in stage L
``l_offset[1:0]``
``l_entry[EW-1:0]``                             tag CAM               ingress                entry hit or allocated in L, registered into T
``w_bank[3:0]``, ``w_select[3:0][7:0]``,        ingress               banks                  the line in stage W, written this cycle into the one-hot bank
``w_entry``, ``w_data[511:0]``
``free_count``                                  tag CAM               ingress                FREE entries, registered
``withhold``                                    drain read, merge     ingress                a bank access has waited 16 cycles
``entry_state``, ``entry_mask``, ``entry_tag``  tag CAM               selector, merge, CSR   per-entry state, mask and tag, registered
``alloc_valid``, ``alloc_entry``                tag CAM               selector               an entry allocated this cycle
``sel_valid``, ``sel_entry``, ``sel_block``     selector              remap                  oldest candidate; accepted with ``sel_ready``
``sel_merge``                                   selector              remap                  1 when the candidate is OPEN (a merge read)
``sel_ready``                                   remap                 selector               the remap unit takes the candidate this cycle
``start_valid``, ``start_entry``,               selector              tag CAM                an accepted candidate: READY to DRAIN, OPEN to MERGE
``start_merge``
``rq_valid``, ``rq_op``, ``rq_addr[33:0]``,     remap                 replay                 a new command for the queue's tail
``rq_entry``
``rq_room``                                     replay                remap                  the queue can take two commands
``dr_start``, ``dr_entry``                      replay                drain read             read an entry into the write-data FIFO
``dr_idle``                                     drain read            replay                 the drain read can take a job
``mq_push``, ``mq_entry``, ``mq_slot[3:0]``     replay                merge                  a read issued to the media
``mq_room``                                     merge                 replay                 the outstanding-read queue has room
``rd_done``, ``rd_done_slot[3:0]``              merge                 replay                 a merge read is complete
``merge_done``, ``merge_done_entry``            merge                 tag CAM                MERGE to READY, mask 1111
``release_valid``, ``release_entry``            replay                tag CAM                DRAIN to FREE, registered
``copy_done``                                   replay                remap                  start the commit pass
``cf_push``, ``cf_op[1:0]``, ``cf_addr[33:0]``  replay                command FIFO           a command to the media side
``cf_full``                                     command FIFO          replay                 no room, registered from the synchronized read pointer
``wf_room``                                     media port            replay, drain read     the write-data FIFO has a free block, registered
``wf_push``, ``wf_data[127:0]``                 drain read            media port             next beat; the 16th publishes the block
``rf_avail``                                    media port            merge                  a returned beat is waiting
``rf_pop``                                      merge                 media port             read one beat
``rf_data[127:0]``, ``rf_data_valid``           media port            merge                  the beat, one cycle after ``rf_pop``
``wr_done``                                     media port            replay                 pulse per write reported complete
``cp_done``                                     media port            replay                 pulse per copy reported complete
``tbl_req``, ``tbl_write``, ``tbl_index``,      CSR                   remap                  a ring access to the table, held until ``tbl_ack``
``tbl_wdata[38:0]``
``tbl_ack``, ``tbl_rdata[38:0]``                remap                 CSR                    pulse when the access is done
``init_start``                                  CSR                   remap                  pulse: start the identity initialization
``init_busy``, ``copy_pending``                 remap                 CSR, ingress, select   status
``reissue``                                     replay                CSR                    status: reissue after a flush is running
``ctrl_enable``, ``timeout_ticks[7:0]``         CSR                   ingress, selector      register fields
``rg_req``, ``rg_write``, ``rg_addr[15:0]``,    ring node (ring)      CSR (core)             four-phase request, held while ``rg_req`` is high
``rg_wdata[31:0]``
``rg_ack``, ``rg_rdata[31:0]``,                 CSR (core)            ring node (ring)       four-phase acknowledge, held while ``rg_ack`` is high
``rg_status[1:0]``
``core_busy``                                   CSR (core)            ring node (ring)       answer BUSY; 1 in reset, in a core-reset flush and in init
==============================================  ====================  =====================  =========================================================

The bank interface is given in the following table. Each bank grants one
request per cycle, ingress first, then the merge write, then the drain read.

==============================================  ====================  ===========================================
Signal                                          Direction (bank)      Meaning
==============================================  ====================  ===========================================
``w_write``, ``w_entry``, ``w_data[511:0]``     in                    ingress write this cycle
``w_select[7:0]``                               in                    copies of ``w_write``, one per 64 data bits
``mw_req``, ``mw_entry``, ``mw_data[511:0]``    in                    merge write request
``mw_grant``                                    out                   merge write done this cycle
``dr_req``, ``dr_entry``                        in                    drain read request
``dr_grant``                                    out                   drain read address taken this cycle
``rdata[511:0]``                                out                   read data, the cycle after ``dr_grant``
==============================================  ====================  ===========================================

The wrapper modules are given in the following table. Their ports are named
as listed, and the SRAM wrappers add no logic.

=========================  ============================================================================================
Wrapper                    Ports
=========================  ============================================================================================
``wpq_sram_64x256``        ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``
``wpq_sram_2048x39``       ``clk``, ``ce``, ``we``, ``addr[10:0]``, ``wdata[38:0]``, ``rdata[38:0]``
``wpq_rf_64x64``           ``wclk``, ``wen``, ``waddr[5:0]``, ``wdata[63:0]``, ``rclk``, ``ren``, ``raddr[5:0]``, ``rdata[63:0]``
``wpq_rf_128x64``          ``wclk``, ``wen``, ``waddr[6:0]``, ``wdata[63:0]``, ``rclk``, ``ren``, ``raddr[6:0]``, ``rdata[63:0]``
``wpq_clock_gate``         ``clk``, ``enable``, ``test_enable``, ``gclk``
``wpq_sync``               parameters ``WIDTH``, ``RESET_VALUE``; ``clk``, ``rst``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
``wpq_reset_sync``         ``clk``, ``rst_n_async``, ``scan_mode``, ``rst`` (active high)
=========================  ============================================================================================
