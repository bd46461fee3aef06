// ============================================================================
// wpq_copy_rewrite_tb.sv   table rewrite while a gap move is pending
// ============================================================================

`timescale 1ns/1ps

module wpq_copy_rewrite_tb;

  import wpq_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam logic [7:0] RUN_TICKS     = 8'd255;
  localparam int         HOLD_CYCLES   = 300;
  localparam int         QUEUE_CYCLES  = 400;
  localparam int         STEP_LIMIT    = 3000;
  localparam int         POLL_LIMIT    = 20000;
  localparam int         MERGE_LIMIT   = 8000;
  localparam int         QUIET_CYCLES  = 1000;
  localparam int         READ_DELAY    = 6;
  localparam int         REPORT_LIMIT  = 16;
  localparam real        RUN_LIMIT_NS  = 300000.0;
  localparam real        RESET_NS      = 200.0;

  // Edges of the three clocks never share a time step with these phases.
  localparam real        MEDIA_PHASE   = 0.35;
  localparam real        RING_PHASE    = 2.12;

  localparam int         STATUS_INIT   = 9;
  localparam int         STATUS_COPY   = 10;

  localparam int         CASE_COMMANDS = 5;

  logic clk_core    = 1'b0;
  logic clk_media   = 1'b0;
  logic clk_ring    = 1'b0;
  logic rst_core_n  = 1'b0;
  logic rst_media_n = 1'b0;
  logic rst_ring_n  = 1'b0;

  // ==========================================================================
  // Slice and ring controller
  // ==========================================================================

  logic         host_valid      = 1'b0;
  logic [27:0]  host_addr       = '0;
  logic [1:0]   host_offset     = '0;
  logic [511:0] host_data       = '0;
  logic         host_credit;
  logic         media_cmd_valid;
  logic [1:0]   media_cmd_op;
  logic [33:0]  media_cmd_addr;
  logic         media_cmd_ready = 1'b0;
  logic         media_wr_valid;
  logic         media_wr_last;
  logic [127:0] media_wr_data;
  logic         media_wr_ready  = 1'b0;
  logic         media_rd_valid  = 1'b0;
  logic         media_rd_last   = 1'b0;
  logic [127:0] media_rd_data   = '0;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [9:0]   scan_out;

  wpq_slice dut (
    .host_valid      (host_valid),
    .host_addr       (host_addr),
    .host_offset     (host_offset),
    .host_data       (host_data),
    .host_credit     (host_credit),
    .media_cmd_valid (media_cmd_valid),
    .media_cmd_op    (media_cmd_op),
    .media_cmd_addr  (media_cmd_addr),
    .media_cmd_ready (media_cmd_ready),
    .media_wr_valid  (media_wr_valid),
    .media_wr_last   (media_wr_last),
    .media_wr_data   (media_wr_data),
    .media_wr_ready  (media_wr_ready),
    .media_rd_valid  (media_rd_valid),
    .media_rd_last   (media_rd_last),
    .media_rd_data   (media_rd_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk_core        (clk_core),
    .clk_media       (clk_media),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_media_n     (rst_media_n),
    .rst_ring_n      (rst_ring_n),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (10'h000),
    .scan_out        (scan_out)
  );

  wpq_ring_ctrl u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Errors and names
  // ==========================================================================

  int unsigned errors = 0;
  string       error_reports [$];
  string       case_name = "power-up";

  function automatic void error(input string message);
    errors++;
    if (error_reports.size() < REPORT_LIMIT) begin
      error_reports.push_back($sformatf("%s: %s", case_name, message));
    end
    $display("- %s: %s at %0.3f ns", case_name, message, $realtime);
  endfunction

  function automatic string op_name(input logic [1:0] op);
    case (op)
      OP_WRITE:   return "WRITE";
      OP_READ:    return "READ";
      OP_COPY_UP: return "COPY_UP";
      default:    return "COPY_DOWN";
    endcase
  endfunction

  function automatic string place(input logic [33:0] address);
    return $sformatf("0x%0h (unit %0d, block %0d)", address, address[17:3], address[2:0]);
  endfunction

  function automatic string fields(input table_word_t word);
    return $sformatf("{%0d, %0d, %0d}", word[38:23], word[22:8], word[7:0]);
  endfunction

  // Host and media lines carry their origin in bits [63:0]
  function automatic string origin(input line_t line);
    if (line[7:0] == HOST_MARK) begin
      return $sformatf("host line %0d of block 0x%0h offset %0d", line[63:38], line[37:10],
                       line[9:8]);
    end
    if (line[7:0] == MEDIA_MARK) begin
      return $sformatf("unwritten media content of 0x%0h line %0d", line[43:10], line[9:8]);
    end
    return "data of no known origin";
  endfunction

  // ==========================================================================
  // Host
  // ==========================================================================

  typedef struct {
    logic [27:0] block;
    logic [1:0]  offset;
    line_t       data;
  } host_send_t;

  host_send_t      host_queue [$];
  host_send_t      send_line_next;
  bit              send_next    = 0;
  int unsigned     credits      = 0;
  int unsigned     line_seq     = 1;
  longint unsigned core_cycle   = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    send_next = 0;
    if (!rst_core_n) begin
      credits = 0;
    end else begin
      if (host_credit) begin
        credits++;
        if (credits > CREDITS) begin
          error($sformatf("host holds %0d credits", credits));
        end
      end
      if (credits != 0 && host_queue.size() != 0) begin
        send_line_next = host_queue.pop_front();
        send_next      = 1;
        credits--;
      end
    end
  end

  always @(negedge clk_core) begin
    host_valid = send_next && rst_core_n;
    if (host_valid) begin
      host_addr   = send_line_next.block;
      host_offset = send_line_next.offset;
      host_data   = send_line_next.data;
    end
  end

  function automatic line_t new_line(input logic [27:0] block, input logic [1:0] offset);
    line_t line;
    line = host_line(line_seq, block, offset);
    line_seq++;
    return line;
  endfunction

  task automatic send_lines(input logic [27:0] block, input logic [3:0] mask,
                            input line_t lines [4]);
    for (int k = 0; k < 4; k++) begin
      if (mask[k]) begin
        host_queue.push_back('{block, 2'(k), lines[k]});
      end
    end
    while (host_queue.size() != 0 || send_next) begin
      @(posedge clk_core);
    end
    @(posedge clk_core);
  endtask

  // ==========================================================================
  // Media device
  // ==========================================================================

  typedef struct {
    longint unsigned cycle;
    logic [1:0]      op;
    logic [33:0]     address;
  } command_t;

  typedef struct {
    longint unsigned cycle;
    logic [33:0]     address;
    block_t          data;
  } written_t;

  block_t          memory [longint];
  command_t        commands [$];
  written_t        writes_done [$];
  bit              hold_copies  = 0;

  logic [33:0]     write_queue [$];
  block_t          write_block;
  int unsigned     write_beats  = 0;
  block_t          read_queue [$];
  longint unsigned read_due [$];
  int unsigned     read_beat    = 0;
  longint unsigned media_cycle  = 0;

  bit              rd_valid_next = 0;
  bit              rd_last_next  = 0;
  logic [127:0]    rd_data_next  = '0;

  function automatic block_t peek_block(input logic [33:0] address);
    if (memory.exists(longint'(address))) begin
      return memory[longint'(address)];
    end
    return media_block(address);
  endfunction

  function automatic void copy_unit(input logic [1:0] op, input logic [33:0] address);
    logic [33:0] source;
    logic [33:0] target;
    source = (op == OP_COPY_UP) ? address : address + 34'd8;
    target = (op == OP_COPY_UP) ? address + 34'd8 : address;
    for (int i = 0; i < 8; i++) begin
      memory[longint'(target + 34'(i))] = peek_block(source + 34'(i));
    end
  endfunction

  function automatic void take_command(input logic [1:0] op, input logic [33:0] address);
    commands.push_back('{core_cycle, op, address});
    if (op != OP_WRITE && write_queue.size() != 0) begin
      error($sformatf("%s %s taken before the last beat of an earlier WRITE", op_name(op),
                      place(address)));
    end
    case (op)
      OP_WRITE: begin
        write_queue.push_back(address);
      end
      OP_READ: begin
        read_queue.push_back(peek_block(address));
        read_due.push_back(media_cycle + READ_DELAY);
      end
      default: begin
        copy_unit(op, address);
      end
    endcase
  endfunction

  function automatic void take_beat(input logic [127:0] data, input logic last);
    if (write_queue.size() == 0) begin
      error("write beat with no WRITE command");
      return;
    end
    write_block[128*write_beats +: 128] = data;
    write_beats++;
    if (last != (write_beats == 16)) begin
      error($sformatf("media_wr_last is %0b on beat %0d of a burst", last, write_beats));
    end
    if (write_beats == 16) begin
      memory[longint'(write_queue[0])] = write_block;
      writes_done.push_back('{core_cycle, write_queue[0], write_block});
      void'(write_queue.pop_front());
      write_beats = 0;
    end
  endfunction

  // A COPY is held on offer by ready alone, so ready follows the command on
  // offer. It changes at the falling edge and is sampled at the rising one.
  always @(negedge clk_media) begin
    media_cmd_ready = rst_media_n && !(hold_copies && media_cmd_valid && media_cmd_op[1]);
    media_wr_ready  = rst_media_n;
    media_rd_valid  = rd_valid_next;
    media_rd_last   = rd_last_next;
    media_rd_data   = rd_data_next;
  end

  always @(posedge clk_media) begin
    media_cycle++;
    rd_valid_next = 0;
    rd_last_next  = 0;

    if (!rst_media_n) begin
      write_queue.delete();
      read_queue.delete();
      read_due.delete();
      write_beats = 0;
      read_beat   = 0;
    end else begin
      if (media_cmd_valid && media_cmd_ready) begin
        take_command(media_cmd_op, media_cmd_addr);
      end

      if (media_wr_valid && media_wr_ready) begin
        take_beat(media_wr_data, media_wr_last);
      end

      // read return, 16 beats back to back
      if (read_queue.size() != 0 && read_due[0] <= media_cycle) begin
        rd_valid_next = 1;
        rd_last_next  = read_beat == 15;
        rd_data_next  = read_queue[0][128*read_beat +: 128];
        read_beat++;
        if (read_beat == 16) begin
          read_beat = 0;
          void'(read_queue.pop_front());
          void'(read_due.pop_front());
        end
      end
    end
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  task automatic core_clock();
    forever begin
      #(0.5);
      clk_core = ~clk_core;
    end
  endtask

  task automatic media_clock();
    #(MEDIA_PHASE);
    forever begin
      clk_media = ~clk_media;
      #(0.75);
    end
  endtask

  task automatic ring_clock();
    #(RING_PHASE);
    forever begin
      clk_ring = ~clk_ring;
      #(5.0);
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Resets fall and rise between clock edges
  task automatic reset_slice();
    #(RESET_NS + 0.13);
    rst_core_n  = 1'b0;
    rst_media_n = 1'b0;
    rst_ring_n  = 1'b0;
    #(RESET_NS);
    rst_media_n = 1'b1;
    rst_ring_n  = 1'b1;
    #(RESET_NS / 4.0);
    rst_core_n  = 1'b1;
    repeat (3) @(posedge clk_ring);
  endtask

  // ==========================================================================
  // Register and table access
  // ==========================================================================

  task automatic write_table(input logic [10:0] index, input table_word_t word);
    u_ring.write_register(REG_TBL_INDEX, {21'h0, index});
    u_ring.write_register(REG_TBL_DATA_LO, word[31:0]);
    u_ring.write_register(REG_TBL_DATA_HI, {25'h0, word[38:32]});
    u_ring.write_register(REG_TBL_CMD, 32'd2);
  endtask

  task automatic read_table(input logic [10:0] index, output table_word_t word);
    logic [31:0] low;
    logic [31:0] high;
    u_ring.write_register(REG_TBL_INDEX, {21'h0, index});
    u_ring.write_register(REG_TBL_CMD, 32'd1);
    u_ring.read_register(REG_TBL_DATA_LO, low);
    u_ring.read_register(REG_TBL_DATA_HI, high);
    word = {high[6:0], low};
  endtask

  // Polls STATUS until it reads OK with the bit clear
  task automatic poll_status(input int bit_index, output logic [31:0] status,
                             output int unsigned busy_answers, output bit cleared);
    longint unsigned start;
    int              ring_status;
    start        = core_cycle;
    busy_answers = 0;
    cleared      = 0;
    while (!cleared && core_cycle - start < POLL_LIMIT) begin
      u_ring.access(1'b0, REG_STATUS, 32'h0, status, ring_status);
      if (ring_status == RING_BUSY) begin
        busy_answers++;
      end
      cleared = ring_status == RING_OK && !status[bit_index];
    end
  endtask

  task automatic enable_host();
    u_ring.write_register(REG_TIMEOUT, {24'h0, RUN_TICKS});
    u_ring.write_register(REG_CTRL, 32'h1);
  endtask

  // ==========================================================================
  // Media port checks
  // ==========================================================================

  task automatic wait_commands(input int count, input int limit, output bit reached);
    longint unsigned start;
    start = core_cycle;
    while (commands.size() < count && core_cycle - start < limit) begin
      @(posedge clk_core);
    end
    reached = commands.size() >= count;
  endtask

  task automatic wait_writes(input int count, input int limit, output bit reached);
    longint unsigned start;
    start = core_cycle;
    while (writes_done.size() < count && core_cycle - start < limit) begin
      @(posedge clk_core);
    end
    reached = writes_done.size() >= count;
  endtask

  task automatic wait_offer(input int limit, output bit offered);
    longint unsigned start;
    start = core_cycle;
    while (!media_cmd_valid && core_cycle - start < limit) begin
      @(posedge clk_media);
    end
    offered = media_cmd_valid;
  endtask

  function automatic bit check_command(input int number, input logic [1:0] op,
                                       input logic [33:0] address, input string what);
    command_t command;
    command = commands[number];
    if (command.op != op || command.address != address) begin
      error($sformatf("%s taken as %s %s, expected %s %s", what, op_name(command.op),
                      place(command.address), op_name(op), place(address)));
      return 0;
    end
    return 1;
  endfunction

  function automatic void check_data(input written_t written, input line_t expected [4],
                                     input string what);
    line_t line;
    for (int k = 0; k < 4; k++) begin
      line = written.data[512*k +: 512];
      if (line != expected[k]) begin
        error($sformatf("%s to 0x%0h line %0d carries %s, expected %s", what, written.address,
                        k, origin(line), origin(expected[k])));
      end
    end
  endfunction

  function automatic bit copy_on_offer(input logic [1:0] op, input logic [33:0] address,
                                       input int taken, input string when);
    if (!(media_cmd_valid && media_cmd_op == op && media_cmd_addr == address)) begin
      error($sformatf("%s %s no longer on offer %s (valid %0b, %s 0x%0h)", op_name(op),
                      place(address), when, media_cmd_valid, op_name(media_cmd_op),
                      media_cmd_addr));
      return 0;
    end
    if (commands.size() != taken) begin
      error($sformatf("%0d commands taken while the copy was held %s", commands.size() - taken,
                      when));
      return 0;
    end
    return 1;
  endfunction

  // ==========================================================================
  // Case
  // ==========================================================================

  // A table write of word INDEX, or the initialization, lands while the
  // copy of a wrapping drain is held on offer. A later block of the region
  // is then written and merged, and must read back from where it went.
  task automatic run_case(input int number, input string name, input logic [10:0] index,
                          input logic [14:0] start_state, input logic [27:0] wrap_block,
                          input logic [27:0] late_block, input logic [33:0] late_media,
                          input bit by_init);
    table_word_t     start_word;
    table_word_t     rewritten;
    table_word_t     stale_word;
    table_word_t     word;
    logic [33:0]     wrap_media;
    logic [35:0]     copy;
    logic [1:0]      copy_op;
    logic [33:0]     copy_address;
    logic [33:0]     stale_media;
    line_t           wrap_lines [4];
    line_t           late_lines [4];
    line_t           merge_lines [4];
    logic [31:0]     status;
    logic [31:0]     drains;
    logic [31:0]     merges;
    logic [31:0]     moves;
    int              ring_status;
    int unsigned     busy_answers;
    bit              reached;
    int              first;
    int              first_write;
    longint unsigned offer_cycle;
    longint unsigned rewrite_cycle;
    longint unsigned commit_cycle;
    string           taken_list;

    case_name    = $sformatf("case %0d", number);
    start_word   = table_word(16'(index), start_state, 8'd255);
    rewritten    = table_word(16'(index), 15'd0, 8'd0);
    stale_word   = table_word(16'(index), next_state(start_state), 8'd0);
    wrap_media   = translate(start_word, wrap_block);
    copy         = copy_for(start_word);
    copy_op      = copy[35:34];
    copy_address = copy[33:0];
    stale_media  = translate(stale_word, late_block);
    first        = commands.size();
    first_write  = writes_done.size();

    $display("copy_rewrite: case %0d, %s: word %0d = %s, wrap block 0x%0h, late block 0x%0h",
             number, name, index, fields(start_word), wrap_block, late_block);

    if (translate(rewritten, late_block) != late_media) begin
      error($sformatf("bench: late block 0x%0h translates to 0x%0h under STATE 0, not 0x%0h",
                      late_block, translate(rewritten, late_block), late_media));
    end

    // table word
    write_table(index, start_word);
    read_table(index, word);
    if (word != start_word) begin
      error($sformatf("table word %0d reads %s after its write of %s", index, fields(word),
                      fields(start_word)));
    end

    // wrapping drain
    hold_copies = 1;
    for (int k = 0; k < 4; k++) begin
      wrap_lines[k] = new_line(wrap_block, 2'(k));
    end
    send_lines(wrap_block, 4'b1111, wrap_lines);

    wait_writes(first_write + 1, STEP_LIMIT, reached);
    if (!reached) begin
      error($sformatf("no WRITE of the wrap block done within %0d cycles", STEP_LIMIT));
      return;
    end
    void'(check_command(first, OP_WRITE, wrap_media, "wrap block WRITE"));
    check_data(writes_done[first_write], wrap_lines, "wrap block WRITE");

    wait_offer(STEP_LIMIT, reached);
    if (!reached) begin
      error($sformatf("no copy offered within %0d cycles of the wrap block", STEP_LIMIT));
      return;
    end
    offer_cycle = core_cycle;
    if (media_cmd_op != copy_op || media_cmd_addr != copy_address) begin
      error($sformatf("%s %s offered after the wrap block, expected %s %s",
                      op_name(media_cmd_op), place(media_cmd_addr), op_name(copy_op),
                      place(copy_address)));
    end
    $display("copy_rewrite: case %0d WRITE %s at core cycle %0d, %s %s on offer from core cycle %0d",
             number, place(wrap_media), commands[first].cycle, op_name(copy_op),
             place(copy_address), offer_cycle);

    // rewrite with the copy held
    wait_core(HOLD_CYCLES);
    if (by_init) begin
      u_ring.access(1'b1, REG_TBL_CMD, 32'd3, status, ring_status);
      rewrite_cycle = core_cycle;
      if (ring_status != RING_OK) begin
        error($sformatf("TBL_CMD = 3 answered with status %0d, not OK", ring_status));
      end
      poll_status(STATUS_INIT, status, busy_answers, reached);
      if (!reached) begin
        error($sformatf("STATUS does not read OK with bit 9 clear within %0d cycles",
                        POLL_LIMIT));
        return;
      end
      $display("copy_rewrite: case %0d TBL_CMD = 3 answered OK at core cycle %0d, STATUS 0x%0h after %0d cycles and %0d BUSY answers",
               number, rewrite_cycle, status, core_cycle - rewrite_cycle, busy_answers);
    end else begin
      u_ring.write_register(REG_TBL_INDEX, {21'h0, index});
      u_ring.write_register(REG_TBL_DATA_LO, rewritten[31:0]);
      u_ring.write_register(REG_TBL_DATA_HI, {25'h0, rewritten[38:32]});
      u_ring.access(1'b1, REG_TBL_CMD, 32'd2, status, ring_status);
      rewrite_cycle = core_cycle;
      if (ring_status != RING_OK) begin
        error($sformatf("TBL_CMD = 2 answered with status %0d, not OK", ring_status));
      end
      $display("copy_rewrite: case %0d word %0d = %s written, answered at core cycle %0d",
               number, index, fields(rewritten), rewrite_cycle);
    end
    if (!copy_on_offer(copy_op, copy_address, first + 1, "after the rewrite")) begin
      return;
    end

    // drain after the rewrite
    for (int k = 0; k < 4; k++) begin
      late_lines[k] = new_line(late_block, 2'(k));
    end
    send_lines(late_block, 4'b1111, late_lines);
    wait_core(QUEUE_CYCLES);
    if (!copy_on_offer(copy_op, copy_address, first + 1, "with the late block queued")) begin
      return;
    end

    // copy and late write
    hold_copies = 0;
    wait_writes(first_write + 2, STEP_LIMIT, reached);
    if (!reached) begin
      error($sformatf("no WRITE of the late block done within %0d cycles of the copy's release",
                      STEP_LIMIT));
      return;
    end
    void'(check_command(first + 1, copy_op, copy_address, "held copy"));
    if (!check_command(first + 2, OP_WRITE, late_media, "late block WRITE")
        && commands[first + 2].address == stale_media) begin
      error($sformatf("late block WRITE went to the address under STATE %0d",
                      next_state(start_state)));
    end
    check_data(writes_done[first_write + 1], late_lines, "late block WRITE");

    poll_status(STATUS_COPY, status, busy_answers, reached);
    commit_cycle = core_cycle;
    if (!reached) begin
      error($sformatf("STATUS bit 10 still set %0d cycles after the copy was taken",
                      POLL_LIMIT));
      return;
    end
    $display("copy_rewrite: case %0d %s taken at core cycle %0d, WRITE %s at core cycle %0d, STATUS 0x%0h without copy pending at core cycle %0d",
             number, op_name(copy_op), commands[first + 1].cycle, place(late_media),
             commands[first + 2].cycle, status, commit_cycle);

    // merge of one new line
    merge_lines[0] = new_line(late_block, 2'd0);
    for (int k = 1; k < 4; k++) begin
      merge_lines[k] = late_lines[k];
    end
    send_lines(late_block, 4'b0001, merge_lines);
    wait_writes(first_write + 3, MERGE_LIMIT, reached);
    if (!reached) begin
      error($sformatf("no merged WRITE of the late block within %0d cycles of its line",
                      MERGE_LIMIT));
      return;
    end
    if (commands.size() != first + CASE_COMMANDS) begin
      error($sformatf("%0d commands taken in the case, expected %0d", commands.size() - first,
                      CASE_COMMANDS));
      return;
    end
    if (commands[first + 3].op == OP_READ && commands[first + 3].address != late_media) begin
      error($sformatf("merge READ at %s, expected %s where the late block was written",
                      place(commands[first + 3].address), place(late_media)));
    end else begin
      void'(check_command(first + 3, OP_READ, late_media, "merge READ"));
    end
    void'(check_command(first + 4, OP_WRITE, late_media, "merged WRITE"));
    check_data(writes_done[first_write + 2], merge_lines, "merged WRITE");
    $display("copy_rewrite: case %0d merge READ %s at core cycle %0d, merged WRITE %s at core cycle %0d",
             number, place(commands[first + 3].address), commands[first + 3].cycle,
             place(commands[first + 4].address), commands[first + 4].cycle);

    // nothing more on offer
    wait_core(QUIET_CYCLES);
    if (commands.size() != first + CASE_COMMANDS || media_cmd_valid) begin
      error($sformatf("%0d commands taken in the case and %0d on offer at its end, expected %0d and none",
                      commands.size() - first, media_cmd_valid, CASE_COMMANDS));
    end
    taken_list = "";
    for (int i = first; i < commands.size(); i++) begin
      taken_list = {taken_list, (i == first) ? " " : ", ", op_name(commands[i].op),
                  $sformatf(" 0x%0h", commands[i].address)};
    end
    $display("copy_rewrite: case %0d commands taken:%s", number, taken_list);

    // table word and counters at the end
    read_table(index, word);
    u_ring.read_register(REG_DRAIN_COUNT, drains);
    u_ring.read_register(REG_MERGE_COUNT, merges);
    u_ring.read_register(REG_GAP_COUNT, moves);
    $display("copy_rewrite: case %0d table word %0d reads REGION %0d STATE %0d COUNT %0d, DRAIN_COUNT %0d, MERGE_COUNT %0d, GAP_COUNT %0d",
             number, index, word[38:23], word[22:8], word[7:0], drains, merges, moves);
    if (word[38:23] != 16'(index) || word[22:8] != 15'd0) begin
      error($sformatf("table word %0d reads %s at the end, expected REGION %0d STATE 0", index,
                      fields(word), index));
    end
    if (drains != 32'd3 || merges != 32'd1) begin
      error($sformatf("DRAIN_COUNT %0d and MERGE_COUNT %0d at the end, expected 3 and 1", drains,
                      merges));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    $display("copy_rewrite: %0d commands taken, %0d writes done, end at %0.1f ns, %0d errors",
             commands.size(), writes_done.size(), $realtime, errors);
    if (errors != 0) begin
      foreach (error_reports[i]) begin
        $display("  %s", error_reports[i]);
      end
      $display("COPY REWRITE FAIL");
    end else begin
      $display("COPY REWRITE PASS");
    end
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT_NS);
    error($sformatf("run not finished at %0.0f ns", RUN_LIMIT_NS));
    finish_run();
  end

  initial begin
    logic [31:0] status;
    int unsigned busy_answers;
    bit          cleared;

    fork
      core_clock();
      media_clock();
      ring_clock();
    join_none

    // power-up
    reset_slice();
    u_ring.expect_register(REG_ID, SLICE_ID);
    u_ring.write_register(REG_TBL_CMD, 32'd3);
    poll_status(STATUS_INIT, status, busy_answers, cleared);
    if (!cleared) begin
      error("table initialization not done after power-up");
    end
    enable_host();

    // Unit 14739 lies at or above the gap of STATE 5437 and below that of
    // STATE 0, so the two words put the late block one unit apart.
    run_case(1, "initialization", 11'd1069, 15'd5437, {11'd1069, 14'd100, 3'd0},
             28'h85b_cc9f, 34'h0_10b5_cc9f, 1'b1);

    case_name   = "reset";
    hold_copies = 0;
    reset_slice();
    enable_host();

    run_case(2, "table write", 11'd142, 15'd4163, {11'd142, 14'd200, 3'd1},
             28'h11d_a36a, 34'h0_0239_a36a, 1'b0);

    finish_run();
  end

endmodule
