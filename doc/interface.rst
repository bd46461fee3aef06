.. ===========================================================================
.. interface.rst   ports, registers and their outcomes
.. ===========================================================================

==========================
WPQ Slice Interface
==========================

1 Ports
=======

The slice's ports are given in the following table. Each interface is timed
on the clock shown, with the budgets of section 6.

==================================  ====  ==========  =====  ===========================================
Port                                Dir   Clock       Edge   Meaning
==================================  ====  ==========  =====  ===========================================
``host_valid``                      in    clk_core    west   a line is sent this cycle
``host_addr[27:0]``                 in    clk_core    west   block address
``host_offset[1:0]``                in    clk_core    west   line within the block
``host_data[511:0]``                in    clk_core    west   line data, byte 0 in bits [7:0]
``host_credit``                     out   clk_core    west   one credit returned this cycle
``media_cmd_valid``                 out   clk_media   east   command offered
``media_cmd_op[1:0]``               out   clk_media   east   0 WRITE, 1 READ, 2 COPY_UP, 3 COPY_DOWN
``media_cmd_addr[33:0]``            out   clk_media   east   media block address (section 3.3)
``media_cmd_ready``                 in    clk_media   east   the device takes the command
``media_wr_valid``                  out   clk_media   east   write beat offered
``media_wr_last``                   out   clk_media   east   the beat is the 16th of its block
``media_wr_data[127:0]``            out   clk_media   east   write beat
``media_wr_ready``                  in    clk_media   east   the device takes the beat
``media_rd_valid``                  in    clk_media   east   read beat, no ready
``media_rd_last``                   in    clk_media   east   the beat is the 16th of its block
``media_rd_data[127:0]``            in    clk_media   east   read beat
``ring_in_valid``                   in    clk_ring    south  ring byte valid
``ring_in_data[7:0]``               in    clk_ring    south  ring byte
``ring_out_valid``                  out   clk_ring    south  ring byte valid
``ring_out_data[7:0]``              out   clk_ring    south  ring byte
``clk_core``                        in    --          west   core clock, 1.0 GHz
``clk_media``                       in    --          east   media clock, 667 MHz
``clk_ring``                        in    --          south  ring clock, 100 MHz
``rst_core_n``                      in    async       south  core reset
``rst_media_n``                     in    async       south  media reset, also for the device's link end
``rst_ring_n``                      in    async       south  ring reset
``scan_mode``                       in    static      south  1 in test modes
``scan_en``                         in    all         south  scan shift enable
``scan_in[9:0]``                    in    all         south  chain inputs
``scan_out[9:0]``                   out   all         south  chain outputs
==================================  ====  ==========  =====  ===========================================

2 Host Port
===========

2.1 Transfers
-------------

A line is transferred in each ``clk_core`` cycle in which ``host_valid`` is
high. The host may send only while it holds a credit, and each line uses one.
Each ``host_credit`` pulse gives one credit back. After ``rst_core_n`` the
host holds no credit, and the slice returns up to 8 once ``CTRL.ENABLE`` is
1 and the flush after the reset has ended. The host never waits on a ready.

Byte ``b`` of line ``k`` of block ``a`` is byte ``64k + b`` of the 256-byte
block at media block address ``a`` (after translation). A later line to the
same block and offset replaces the earlier one while the block is pending,
and reaches the media in place of it.

2.2 Outcomes where requests meet
--------------------------------

The outcomes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Two lines to one block and offset, in any cycles
     - The later line's data reaches the media. Neither is lost unless the
       block is drained in between, in which case each reaches the media in
       its own write, in order.
   * - A host line and a merge on the same block and line
     - The host line wins, whether it arrived before the read data, in the
       cycle it merges, or after. Merge data fills only lines that the host
       has not written.
   * - A host line to a block whose entry is DRAIN
     - The line takes a new entry. Its block is written to media after the
       earlier write, and if it is merged, the merge read returns the earlier
       write's data.
   * - A host line in the cycle its entry is selected
     - The line belongs to the selected drain or merge and reaches the media
       with it.
   * - Lines to new blocks in consecutive cycles
     - Each takes its own entry.
   * - ``host_valid`` without a credit, or while ``rst_core_n`` is low
     - Protocol error. In reset the line is ignored.

3 Media Port
============

3.1 Commands and data
---------------------

Commands, write beats and read beats are handshakes on ``clk_media``. A
command is taken in a cycle with ``media_cmd_valid`` and ``media_cmd_ready``
high, and a write beat with ``media_wr_valid`` and ``media_wr_ready`` high.
``media_cmd_op``, ``media_cmd_addr`` and the write beat stay stable while
their valid is high and not taken. Each WRITE command is followed, in command
order, by exactly 16 write beats, ``media_wr_last`` on the 16th. The first
beat of a WRITE is offered after the command is taken. The beats of
a block are offered in consecutive cycles while ``media_wr_ready`` is high.

Each READ command is answered by the device with exactly 16 read beats, in
command order, ``media_rd_last`` on the 16th. At most four READ commands are
unanswered at any time.

3.2 Order
---------

The rules that the slice keeps and that it expects of the device are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Slice
     - Device
   * - Commands leave in selection order.
     - Commands take effect in order, and a COPY is complete before any
       later command takes effect.
   * - A WRITE command is offered only when all 16 beats of its block are
       held in the slice.
     - Each WRITE takes the next 16 write beats.
   * - A READ or COPY command is offered only after the last beat of every
       earlier WRITE has been taken.
     - Reads return in command order, with all their beats.
   * - A READ is offered only with room for its 16 beats.
     - ``rst_media_n`` also resets the device's link end: it cancels every
       read not fully returned and every write burst not fully taken, and
       keeps every completed write and copy.

3.3 Media address
-----------------

The media block address is {physical region [33:18], physical unit
[17:3], block in unit [2:0]}. For COPY_UP and COPY_DOWN, bits [2:0] are 0
and the unit is the lower of the two units involved. COPY_UP copies unit
``a`` to unit ``a`` + 1 and COPY_DOWN copies unit ``a`` + 1 to unit ``a``,
each eight blocks, within the physical region.

3.4 Outcomes where requests meet
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A READ and an earlier WRITE of the same block
     - The READ is offered after the WRITE's last beat is taken, so it
       returns the written data.
   * - A COPY and an earlier WRITE into its source unit
     - The COPY is offered after the WRITE's last beat is taken, so it
       copies the written data.
   * - A WRITE and a later READ of different blocks
     - The same wait applies. The order between blocks is kept for every
       READ and COPY.
   * - ``rst_media_n`` during any transfer
     - The slice stops at once. After the reset, the slice reissues every
       command not complete, in its original order, with its original
       address. A write whose last beat was taken before the reset may be
       written again with the same data, and a copy may be repeated.
   * - ``rst_core_n`` falls
     - No command is first offered after the first ``clk_media`` edge that
       follows the fall, until the flush has ended. A command on offer when
       ``rst_core_n`` falls stays on offer until the device takes it, and
       the flush waits for it.
   * - ``rst_core_n`` during a write burst
     - The slice finishes the burst it has started, and the burst of a
       WRITE that the device takes in the flush, before it ends the flush.
   * - ``rst_core_n`` with reads outstanding
     - The slice takes and drops the returning beats before it ends the
       flush.

4 Register Ring
===============

4.1 Frames
----------

A frame is eight bytes on eight consecutive ``clk_ring`` cycles with valid
high, as given in the following table. A frame that stops early is dropped.

======  ========  ====================================================
Byte    Field     Meaning
======  ========  ====================================================
0       HOP       nodes still to pass before the target
1       CMD       [7] response, [6] write, [5:4] status, [3:0] zero
2, 3    ADDR      register byte address [15:0], high byte first
4 to 7  DATA      register data [31:0], high byte first
======  ========  ====================================================

The slice forwards a response frame unchanged and a request with HOP above 0
with HOP decremented. It answers a request with HOP = 0 by a
response frame with HOP = 0, CMD[7] = 1, the write flag of the request, the
status, the address and the data (read data, or the write data echoed).
Status codes are 0 OK, 1 BUSY and 2 ERROR. The controller keeps one request
outstanding and sends the next only after the response to the last has
returned. A response starts within 16 ``clk_ring`` cycles of the request's
last byte, and a table read or write also waits for its remap pass (the
specification, section 4.4).

``ring_out_valid`` and ``ring_out_data`` come from flops on ``clk_ring``, so
no path runs from a ring input to a ring output. A byte that the slice
samples at edge t leaves after edge t + 1 and is sampled by the next node at
edge t + 2, two cycles per node. ``ring_out_valid`` is low from the first
``clk_ring`` edge after ``rst_ring_n`` falls. Release 1.0 drove both outputs
from logic, forwarded one cycle after arrival and marked them in its pin
table as combinational from ``ring_in_valid`` and ``ring_in_data[7]``.

4.2 Outcomes where requests meet
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A request while the core is in reset or in the flush after a core
       reset, or during the table initialization
     - Answered BUSY. Because the reset is seen through a synchronizer, an
       access that started just before may have taken place, and software
       retries it.
   * - ``rst_ring_n`` during a request
     - No response returns. The core finishes or ignores the access and
       goes idle. The controller retries after its timeout.
   * - ``rst_core_n`` during a request
     - The slice answers BUSY. The access is done at most once.
   * - A request in the first cycle after ``rst_ring_n`` ends
     - Taken as usual.
   * - A table read or write and a drain to the same region
     - Both take the remap pipeline, one after the other. The order is
       free, and each sees the word as the other left it.
   * - A table write to a region with a copy pending
     - The write cancels the copy's commit, and the word keeps what was
       written. Requests for the region are translated with it from then
       on. If the copy and every command ahead of it have completed, or a
       request is parked behind the copy, the write waits for the commit and
       the parked request, and then replaces the committed word.

5 Registers
===========

The registers are given in the following table. Offsets are byte addresses.
Reserved bits read 0, and writes to read-only registers are ignored. An
unmapped address answers ERROR. An address that is not a multiple of four is
unmapped.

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
0x02C    TBL_CMD          WO      --            1 read, 2 write, 3 identity initialization
=======  ===============  ======  ============  ===============================================

Every register but the table keeps its value through ``rst_ring_n`` and
``rst_media_n`` and resets with ``rst_core_n``. The counters wrap at
2\ :sup:`32`. Completions in the flush after a core reset are not counted.
TBL_CMD = 1 loads the word at TBL_INDEX into TBL_DATA, and
TBL_CMD = 2 writes TBL_DATA into it. Each is answered once done. TBL_CMD = 3
is answered at once. The initialization starts when the remap pass in
progress has ended and runs for 2,048 core cycles, and STATUS[9] is set from
the command to its end. Only bits [1:0] of TBL_CMD are decoded, and 0 does
nothing. TBL_CMD reads 0. The table word layout and its use are given in the
specification, section 4.

6 Timing Budgets
================

The port budgets are given in the following table. Each delay counts from
the mean clock arrival at the registers.

=========================  ======  ==========  ==========  =======================
Ports                      Mode    Input min   Input max   Output max
=========================  ======  ==========  ==========  =======================
``host_*``                 func    60 ps       650 ps      650 ps
``media_*``                func    0           675 ps      675 ps
``ring_*``                 func    0           4 ns        4 ns
every port                 shift   0           4 ns        4 ns
=========================  ======  ==========  ==========  =======================

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
5 fF. The resets and ``scan_mode`` are asynchronous or static.

6.1 The 1.1 GHz Grade
---------------------

In the 1.1 GHz grade ``clk_core`` runs at 0.909 ns. Its port budgets are
given in the following table. The host budgets are those of the base
grade, and the host inputs keep their 60 ps minimum in the shift mode. The
scan pins of the eight ``clk_core`` chains take 65% of the period in the
func mode.

=========================  ======  ==========  ==========  =======================
Ports                      Mode    Input min   Input max   Output max
=========================  ======  ==========  ==========  =======================
``host_*``                 func    60 ps       650 ps      650 ps
``scan_in/out[7:0]``       func    0           591 ps      591 ps
``media_*``                func    0           675 ps      675 ps
``ring_*``                 func    0           4 ns        4 ns
``host_*`` inputs          shift   60 ps       4 ns        4 ns
every other port           shift   0           4 ns        4 ns
=========================  ======  ==========  ==========  =======================
