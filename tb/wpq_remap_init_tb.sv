// ============================================================================
// wpq_remap_init_tb.sv   remap unit initialization behind a pending copy
// ============================================================================

`timescale 1ns/1ps

module wpq_remap_init_tb;

  import wpq_tb_pkg::*;

  localparam int EW = $clog2(ENTRIES);

  localparam int          INDEX        = 1853;
  localparam logic [15:0] REGION       = 16'd1853;
  localparam int          MARK_INDEX   = 7;
  localparam int          INIT_CYCLES  = 2048;
  localparam int          INIT_SLACK   = 8;
  localparam int          PARK_WAIT    = 300;
  localparam int          COPY_LATE    = 4000;
  localparam int          COPY_DURING  = 1000;
  localparam int          CASE_LIMIT   = 20000;
  localparam int          CYCLE_LIMIT  = 100000;

  localparam int          IDENTITY_CHECKS [4] = '{0, 1023, 1024, 2047};

  // Unit 16383 lies below the gap at STATE 0 and is the unit that the first
  // move of the sweep shifts, so its drain parks and its address tells the
  // two states apart.
  localparam logic [EW-1:0] WRAP_ENTRY   = EW'(9);
  localparam logic [27:0]   WRAP_BLOCK   = {11'(INDEX), 14'd100, 3'd3};
  localparam logic [33:0]   WRAP_ADDR    = {REGION, 15'd100, 3'd3};
  localparam logic [33:0]   COPY_ADDR    = {REGION, 15'd16383, 3'd0};
  localparam logic [EW-1:0] PARK_ENTRY   = EW'(21);
  localparam logic [27:0]   PARK_BLOCK   = {11'(INDEX), 14'd16383, 3'd5};
  localparam logic [33:0]   PARK_ADDR    = {REGION, 15'd16383, 3'd5};

  localparam table_word_t   START_WORD    = {REGION, 15'd0, 8'd255};
  localparam table_word_t   WRAPPED_WORD  = {REGION, 15'd0, 8'd0};
  localparam table_word_t   COMMIT_WORD   = {REGION, 15'd0, 8'd0};
  localparam table_word_t   DRAINED_WORD  = {REGION, 15'd0, 8'd1};
  localparam table_word_t   IDENTITY_WORD = {16'(INDEX), 15'd0, 8'd0};
  localparam table_word_t   MARK_WORD     = {16'hBEEF, 15'd1234, 8'd77};
  localparam table_word_t   MARK_IDENTITY = {16'(MARK_INDEX), 15'd0, 8'd0};

  typedef enum int {DONE_LATE, DONE_DURING, DONE_WITH_START} done_time_t;

  typedef struct packed {
    logic [31:0]   cycle;
    logic [1:0]    op;
    logic [33:0]   addr;
    logic [EW-1:0] entry;
  } command_t;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic          clk_core   = 1'b0;
  logic          rst_core   = 1'b1;

  logic          sel_valid  = 1'b0;
  logic [EW-1:0] sel_entry  = '0;
  logic [27:0]   sel_block  = '0;
  logic          sel_merge  = 1'b0;
  logic          sel_ready;
  logic          rq_valid;
  logic [1:0]    rq_op;
  logic [33:0]   rq_addr;
  logic [EW-1:0] rq_entry;
  logic          rq_room    = 1'b1;
  logic          copy_done  = 1'b0;
  logic          tbl_req    = 1'b0;
  logic          tbl_write  = 1'b0;
  logic [10:0]   tbl_index  = '0;
  logic [38:0]   tbl_wdata  = '0;
  logic          tbl_ack;
  logic [38:0]   tbl_rdata;
  logic          init_start = 1'b0;
  logic          init_busy;
  logic          copy_pending;

  wpq_remap #(
    .ENTRIES (ENTRIES)
  ) dut (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .sel_valid    (sel_valid),
    .sel_entry    (sel_entry),
    .sel_block    (sel_block),
    .sel_merge    (sel_merge),
    .sel_ready    (sel_ready),
    .rq_valid     (rq_valid),
    .rq_op        (rq_op),
    .rq_addr      (rq_addr),
    .rq_entry     (rq_entry),
    .rq_room      (rq_room),
    .copy_done    (copy_done),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_rdata    (tbl_rdata),
    .init_start   (init_start),
    .init_busy    (init_busy),
    .copy_pending (copy_pending)
  );

  always #0.5 clk_core = ~clk_core;

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  int unsigned cycle         = 0;
  int unsigned accept_count  = 0;
  int unsigned ack_count     = 0;
  table_word_t ack_word;
  command_t    commands [$];
  bit          busy_seen     = 0;
  bit          pending_seen  = 0;
  int unsigned init_rise     = 0;
  int unsigned init_fall     = 0;
  int unsigned commit_cycle  = 0;
  int unsigned errors        = 0;
  string       case_name     = "power-up";

  always @(negedge clk_core) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $display("REMAP INIT FAIL %s: cycle limit of %0d reached", case_name, CYCLE_LIMIT);
      $finish;
    end

    if (!rst_core) begin
      if (rq_valid) begin
        commands.push_back('{cycle, rq_op, rq_addr, rq_entry});
      end
      if (sel_valid && sel_ready) begin
        accept_count++;
      end
      if (tbl_ack) begin
        ack_count++;
        ack_word = tbl_rdata;
      end

      if (init_busy && !busy_seen) begin
        init_rise = cycle;
      end
      if (!init_busy && busy_seen) begin
        init_fall = cycle;
      end
      busy_seen = init_busy;

      if (!copy_pending && pending_seen) begin
        commit_cycle = cycle;
      end
      pending_seen = copy_pending;
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("REMAP INIT FAIL %s: %s", case_name, message);
  endfunction

  function automatic string fields(input table_word_t word);
    return $sformatf("{REGION %0d, STATE %0d, COUNT %0d}", word[38:23], word[22:8], word[7:0]);
  endfunction

  function automatic string place(input logic [33:0] addr);
    return $sformatf("{REGION %0d, unit %0d, block %0d}", addr[33:18], addr[17:3], addr[2:0]);
  endfunction

  function automatic string op_name(input logic [1:0] op);
    case (op)
      OP_WRITE:   return "WRITE";
      OP_READ:    return "READ";
      OP_COPY_UP: return "COPY_UP";
      default:    return "COPY_DOWN";
    endcase
  endfunction

  function automatic void check_command(input command_t command, input logic [1:0] op,
                                        input logic [33:0] addr, input logic [EW-1:0] entry,
                                        input string what);
    if (command.op != op || command.addr != addr || command.entry != entry) begin
      fail($sformatf("%s left as %s %s entry %0d, expected %s %s entry %0d", what,
                     op_name(command.op), place(command.addr), command.entry, op_name(op),
                     place(addr), entry));
    end
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change 100 ps after the rising edge. Verilator makes the delayed
  // assignments of an initial block immediate, which would race the unit.
  task automatic step();
    @(posedge clk_core);
    #0.1;
  endtask

  task automatic wait_until(input int unsigned target);
    while (cycle < target) begin
      step();
    end
  endtask

  task automatic table_access(input bit write, input int index, input table_word_t wdata,
                              output table_word_t rdata);
    int unsigned acks;
    acks = ack_count;
    step();
    tbl_req   = 1'b1;
    tbl_write = write;
    tbl_index = 11'(index);
    tbl_wdata = wdata;
    do begin
      step();
    end while (ack_count == acks);
    tbl_req = 1'b0;
    rdata = ack_word;
  endtask

  task automatic check_word(input int index, input table_word_t expected);
    table_word_t word;
    string       hint;
    table_access(1'b0, index, '0, word);
    hint = "";
    if (index == INDEX && word[22:8] == 15'd1) begin
      hint = ", the commit overwrote the initialization";
    end
    if (word != expected) begin
      fail($sformatf("table word %0d reads %s, expected %s%s", index, fields(word),
                     fields(expected), hint));
    end
  endtask

  task automatic offer_block(input logic [EW-1:0] entry, input logic [27:0] block, input bit merge);
    int unsigned taken;
    taken = accept_count;
    step();
    sel_valid = 1'b1;
    sel_entry = entry;
    sel_block = block;
    sel_merge = merge;
    do begin
      step();
    end while (accept_count == taken);
    sel_valid = 1'b0;
    sel_merge = 1'b0;
  endtask

  task automatic offer_drain(input logic [EW-1:0] entry, input logic [27:0] block);
    offer_block(entry, block, 1'b0);
  endtask

  // Returns the cycle in which the pulse is seen at the unit's input.
  task automatic pulse_init(input bit with_done, output int unsigned start);
    step();
    start = cycle + 1;
    init_start = 1'b1;
    copy_done  = with_done;
    step();
    init_start = 1'b0;
    copy_done  = 1'b0;
  endtask

  task automatic pulse_done(output int unsigned done);
    step();
    done = cycle + 1;
    copy_done = 1'b1;
    step();
    copy_done = 1'b0;
  endtask

  function automatic void check_init_time(input int unsigned start, input string detail);
    int unsigned span;
    string       verdict;
    span    = init_fall - start;
    verdict = (span < INIT_CYCLES) ? "short" : "late";
    if (init_rise == 0) begin
      fail("STATUS[9] never set after TBL_CMD = 3");
    end else if (init_rise > start + 2) begin
      fail($sformatf("STATUS[9] set %0d cycles after TBL_CMD = 3, expected at most 2",
                     init_rise - start));
    end
    if (init_fall == 0) begin
      fail("initialization never ended");
    end else if (span < INIT_CYCLES || span > INIT_CYCLES + INIT_SLACK) begin
      fail($sformatf("initialization %s: STATUS[9] fell %0d cycles after TBL_CMD = 3, expected %0d to %0d%s",
                     verdict, span, INIT_CYCLES, INIT_CYCLES + INIT_SLACK, detail));
    end
  endfunction

  // ==========================================================================
  // Power-up initialization
  // ==========================================================================

  task automatic power_up();
    int unsigned start;

    repeat (4) step();
    rst_core = 1'b0;
    repeat (2) step();

    init_rise = 0;
    init_fall = 0;
    pulse_init(1'b0, start);
    while (init_busy || cycle < start + 2) begin
      step();
    end
    step();
    check_init_time(start, "");

    foreach (IDENTITY_CHECKS[i]) begin
      check_word(IDENTITY_CHECKS[i], {16'(IDENTITY_CHECKS[i]), 15'd0, 8'd0});
    end
  endtask

  // ==========================================================================
  // Initialization behind a pending copy
  // ==========================================================================

  task automatic run_case(input string name, input done_time_t done_time, input bit with_park);
    table_word_t unused;
    int unsigned copy_cycle;
    int unsigned park_cycle;
    int unsigned start;
    int unsigned done;
    int unsigned limit;
    command_t    command;

    case_name = name;
    table_access(1'b1, INDEX, START_WORD, unused);
    table_access(1'b1, MARK_INDEX, MARK_WORD, unused);
    commands.delete();

    // drain that wraps COUNT and its copy
    offer_drain(WRAP_ENTRY, WRAP_BLOCK);
    repeat (8) step();
    if (commands.size() != 2) begin
      fail($sformatf("%0d commands after the wrapping drain, expected WRITE and COPY_UP",
                     commands.size()));
      return;
    end
    command = commands.pop_front();
    check_command(command, OP_WRITE, WRAP_ADDR, WRAP_ENTRY, "wrapping drain");
    command = commands.pop_front();
    check_command(command, OP_COPY_UP, COPY_ADDR, WRAP_ENTRY, "copy");
    copy_cycle = command.cycle;
    check_word(INDEX, WRAPPED_WORD);

    // drain of the moving unit, parked
    if (with_park) begin
      offer_drain(PARK_ENTRY, PARK_BLOCK);
    end
    park_cycle = cycle;
    wait_until(park_cycle + PARK_WAIT);
    if (commands.size() != 0) begin
      fail($sformatf("%s %s left while the drain of unit 16383 waits for its copy",
                     op_name(commands[0].op), place(commands[0].addr)));
    end
    if (!copy_pending) begin
      fail("copy_pending is low before the copy has completed");
    end

    // TBL_CMD = 3, then the copy's completion
    init_rise    = 0;
    init_fall    = 0;
    commit_cycle = 0;
    pulse_init(done_time == DONE_WITH_START, start);
    case (done_time)
      DONE_LATE: begin
        wait_until(copy_cycle + COPY_LATE);
        pulse_done(done);
      end
      DONE_DURING: begin
        wait_until(start + COPY_DURING);
        pulse_done(done);
      end
      // The completion shares the cycle of TBL_CMD = 3, so the commit and
      // the initialization wait on the same idle cycle.
      default: begin
        done = start;
      end
    endcase

    limit = start + CASE_LIMIT;
    while ((init_busy || copy_pending || (with_park && commands.size() == 0)) && cycle < limit) begin
      step();
    end
    repeat (8) step();

    check_init_time(start, $sformatf(", copy completed %0d cycles after TBL_CMD = 3", done - start));

    // commit pass after the initialization
    if (commit_cycle == 0) begin
      fail("copy never committed");
    end else begin
      if (commit_cycle <= done) begin
        fail($sformatf("copy committed in cycle %0d, before its completion in cycle %0d",
                       commit_cycle, done));
      end
      if (init_fall != 0 && commit_cycle < init_fall) begin
        fail($sformatf("copy committed in cycle %0d, before the initialization ended in cycle %0d",
                       commit_cycle, init_fall));
      end
    end

    // parked drain after the commit, with the initialized word
    if (with_park) begin
      if (commands.size() != 1) begin
        fail($sformatf("%0d commands after TBL_CMD = 3, expected the parked drain's WRITE",
                       commands.size()));
      end
      if (commands.size() != 0) begin
        command = commands.pop_front();
        check_command(command, OP_WRITE, PARK_ADDR, PARK_ENTRY, "parked drain");
        if (command.cycle < init_fall) begin
          fail($sformatf("parked drain left in cycle %0d, before the initialization ended in cycle %0d",
                         command.cycle, init_fall));
        end
        if (command.cycle <= commit_cycle) begin
          fail($sformatf("parked drain left in cycle %0d, before the commit in cycle %0d",
                         command.cycle, commit_cycle));
        end
      end
    end else if (commands.size() != 0) begin
      fail($sformatf("%s %s left with no drain pending", op_name(commands[0].op),
                     place(commands[0].addr)));
    end

    // table contents
    check_word(INDEX, with_park ? DRAINED_WORD : COMMIT_WORD);
    check_word(MARK_INDEX, MARK_IDENTITY);

    $display("remap init %s: TBL_CMD = 3 in cycle %0d, copy done %0d, STATUS[9] fell %0d, commit %0d",
             name, start, done, init_fall, commit_cycle);
  endtask

  // ==========================================================================
  // Word rewritten while a copy is pending
  // ==========================================================================

  // The word is rewritten with STATE 0, by the initialization or by the
  // ring, while a copy made from STATE start_state is pending. A block of
  // a unit above the copy's is drained before the copy completes and merged
  // after it, and both commands must use the same media address. Under
  // start_state + 1 that unit maps one unit higher. A ring write of the next
  // word instead leaves the commit in place, and the block then maps one
  // unit higher under both STATEs.
  task automatic rewrite_case(input string name, input bit by_init, input bit other_word,
                              input int index, input logic [14:0] start_state,
                              input logic [13:0] late_unit, input logic [2:0] late_offset);
    table_word_t unused;
    table_word_t start_word;
    table_word_t rewritten;
    table_word_t final_word;
    logic [13:0] copy_unit;
    logic [27:0] late_block;
    logic [33:0] late_addr;
    int unsigned start;
    int unsigned done;
    int unsigned limit;
    command_t    command;

    case_name  = name;
    start_word = {16'(index), start_state, 8'd255};
    rewritten  = {16'(index), 15'd0, 8'd0};
    copy_unit  = ~start_state[13:0];
    late_block = {11'(index), late_unit, late_offset};
    late_addr  = {16'(index), 1'b0, late_unit, late_offset};
    final_word = {16'(index), 15'd0, 8'd1};
    if (other_word) begin
      late_addr  = {16'(index), 15'(late_unit) + 15'd1, late_offset};
      final_word = {16'(index), start_state + 15'd1, 8'd1};
    end
    table_access(1'b1, index, start_word, unused);
    commands.delete();

    // drain that wraps COUNT and its copy
    offer_drain(WRAP_ENTRY, {11'(index), 14'd100, 3'd0});
    repeat (8) step();
    if (commands.size() != 2) begin
      fail($sformatf("%0d commands after the wrapping drain, expected WRITE and COPY_UP",
                     commands.size()));
      return;
    end
    command = commands.pop_front();
    check_command(command, OP_WRITE, {16'(index), 15'd100, 3'd0}, WRAP_ENTRY, "wrapping drain");
    command = commands.pop_front();
    check_command(command, OP_COPY_UP, {16'(index), 1'b0, copy_unit, 3'd0}, WRAP_ENTRY, "copy");

    // rewrite while the copy is pending
    wait_until(cycle + PARK_WAIT);
    if (by_init) begin
      init_fall = 0;
      pulse_init(1'b0, start);
      while (init_busy || cycle < start + 2) begin
        step();
      end
    end else if (other_word) begin
      table_access(1'b1, index + 1, {16'(index + 1), 15'd0, 8'd0}, unused);
    end else begin
      table_access(1'b1, index, rewritten, unused);
    end
    if (!copy_pending) begin
      fail("copy_pending is low before the copy has completed");
    end

    // drain before the copy completes, merge after its commit
    offer_drain(PARK_ENTRY, late_block);
    repeat (8) step();
    pulse_done(done);
    limit = cycle + CASE_LIMIT;
    while (copy_pending && cycle < limit) begin
      step();
    end
    offer_block(PARK_ENTRY, late_block, 1'b1);
    repeat (8) step();

    if (commands.size() != 2) begin
      fail($sformatf("%0d commands for the block drained before the commit, expected WRITE and READ",
                     commands.size()));
    end else begin
      command = commands.pop_front();
      check_command(command, OP_WRITE, late_addr, PARK_ENTRY, "drain before the commit");
      command = commands.pop_front();
      check_command(command, OP_READ, late_addr, PARK_ENTRY, "merge after the commit");
    end
    check_word(index, final_word);

    $display("remap init %s: copy of unit %0d from STATE %0d, block %h at %s before and after the commit",
             name, copy_unit, start_state, late_block, place(late_addr));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    power_up();

    run_case("copy after init", DONE_LATE, 1'b1);
    run_case("copy during init", DONE_DURING, 1'b1);
    run_case("commit pending", DONE_WITH_START, 1'b0);
    rewrite_case("init with copy pending", 1'b1, 1'b0, 1069, 15'd5437, 14'd14739, 3'd7);
    rewrite_case("table write with copy pending", 1'b0, 1'b0, 142, 15'd4163, 14'd13421, 3'd2);
    rewrite_case("other word written with copy pending", 1'b0, 1'b1, 600, 15'd4163, 14'd13421, 3'd2);

    if (errors == 0) begin
      $display("REMAP INIT PASS");
    end else begin
      $display("REMAP INIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
