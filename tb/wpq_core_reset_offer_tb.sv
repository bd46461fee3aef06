// ============================================================================
// wpq_core_reset_offer_tb.sv   media commands offered around core resets
// ============================================================================

`timescale 1ns/1ps

module wpq_core_reset_offer_tb;

  import wpq_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int          REGIONS        = 4;
  localparam logic [10:0] REGION [REGIONS] = '{11'd3, 11'd6, 11'd9, 11'd12};
  localparam int          BLOCK_SPAN     = 512;
  localparam int          FULL_PCT       = 70;
  localparam logic [7:0]  RUN_TICKS      = 8'h02;
  localparam int          READ_WAIT_MAX  = 12;
  localparam int          EDGE_BINS      = 9;
  localparam int          REPORT_LIMIT   = 8;
  localparam real         FLUSH_LIMIT_NS = 20000.0;

  // Clock edges lie on a 5 ps grid and reset pins change off it, so that no
  // reset change shares a time step with an edge.
  localparam int          GRID_PS        = 5;

  // reset pulses and the traffic between them, in ps
  localparam int          PULSE_MIN_PS   = 40000;
  localparam int          PULSE_SPAN_PS  = 20000;
  localparam int          GAP_MIN_PS     = 100000;
  localparam int          GAP_SPAN_PS    = 2400000;

  int unsigned seed         = 1;
  int unsigned reset_count  = 400;
  logic [63:0] random_state = 64'h7;

  logic clk_core    = 1'b0;
  logic clk_media   = 1'b0;
  logic clk_ring    = 1'b0;
  logic rst_core_n  = 1'b0;
  logic rst_media_n = 1'b0;
  logic rst_ring_n  = 1'b0;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  // ==========================================================================
  // Slice and ring controller
  // ==========================================================================

  logic         host_valid  = 1'b0;
  logic [27:0]  host_addr   = '0;
  logic [1:0]   host_offset = '0;
  logic [511:0] host_data   = '0;
  logic         host_credit;
  logic         media_cmd_valid;
  logic [1:0]   media_cmd_op;
  logic [33:0]  media_cmd_addr;
  logic         media_cmd_ready;
  logic         media_wr_valid;
  logic         media_wr_last;
  logic [127:0] media_wr_data;
  logic         media_wr_ready;
  logic         media_rd_valid = 1'b0;
  logic         media_rd_last  = 1'b0;
  logic [127:0] media_rd_data  = '0;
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
  // Errors other than offers
  // ==========================================================================

  int unsigned errors = 0;
  string       error_reports [$];

  function automatic void error(input string message);
    errors++;
    if (error_reports.size() < REPORT_LIMIT) begin
      error_reports.push_back($sformatf("%s at %0.3f ns", message, $realtime));
    end
  endfunction

  // ==========================================================================
  // Host
  // ==========================================================================

  logic [29:0]     line_queue [$];
  int unsigned     credits     = 0;
  int unsigned     line_seq    = 1;
  longint unsigned lines_sent  = 0;
  bit              send_next   = 0;
  logic [27:0]     addr_next   = '0;
  logic [1:0]      offset_next = '0;

  // Whole and partial blocks, lines in a random order
  function automatic void queue_block();
    logic [27:0] block;
    logic [3:0]  mask;
    int          order [4];
    int          pick;
    int          swap;

    block = {REGION[random32() % REGIONS], 17'(random32() % BLOCK_SPAN)};
    mask  = (random32() % 100 < FULL_PCT) ? 4'hF : 4'(1 + random32() % 14);

    order = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      pick        = int'(random32() % (i + 1));
      swap        = order[i];
      order[i]    = order[pick];
      order[pick] = swap;
    end

    for (int i = 0; i < 4; i++) begin
      if (mask[order[i]]) begin
        line_queue.push_back({block, 2'(order[i])});
      end
    end
  endfunction

  always @(posedge clk_core) begin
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
      if (credits != 0) begin
        if (line_queue.size() == 0) begin
          queue_block();
        end
        {addr_next, offset_next} = line_queue.pop_front();
        send_next = 1;
        credits--;
      end
    end
  end

  // The host sits in the core domain, so a line not yet taken is withdrawn
  // as the reset falls.
  always @(negedge clk_core) begin
    host_valid = send_next && rst_core_n;
    if (host_valid) begin
      host_addr   = addr_next;
      host_offset = offset_next;
      host_data   = host_line(line_seq, addr_next, offset_next);
      line_seq++;
      lines_sent++;
    end
  end

  always @(negedge rst_core_n) begin
    host_valid = 1'b0;
  end

  // ==========================================================================
  // Media device
  // ==========================================================================

  logic [33:0]     read_address [$];
  longint unsigned read_due     [$];
  int unsigned     read_beat      = 0;
  int unsigned     beats_owed     = 0;
  longint unsigned media_cycle    = 0;
  longint unsigned writes_taken   = 0;
  longint unsigned reads_taken    = 0;
  longint unsigned copies_taken   = 0;
  bit              rd_valid_next  = 0;
  bit              rd_last_next   = 0;
  logic [127:0]    rd_data_next   = '0;

  assign media_cmd_ready = 1'b1;
  assign media_wr_ready  = 1'b1;

  always @(negedge clk_media) begin
    media_rd_valid = rd_valid_next;
    media_rd_last  = rd_last_next;
    media_rd_data  = rd_data_next;
  end

  always @(posedge clk_media) begin
    logic [511:0] line;

    media_cycle++;

    // commands
    if (media_cmd_valid && media_cmd_ready) begin
      case (media_cmd_op)
        OP_WRITE: begin
          writes_taken++;
          beats_owed += 16;
        end
        OP_READ: begin
          reads_taken++;
          read_address.push_back(media_cmd_addr);
          read_due.push_back(media_cycle + 2 + random32() % READ_WAIT_MAX);
          if (read_address.size() > RFIFO_BLKS) begin
            error($sformatf("%0d READs unanswered", read_address.size()));
          end
        end
        default: begin
          copies_taken++;
        end
      endcase
    end

    // write beats
    if (media_wr_valid && media_wr_ready) begin
      if (beats_owed == 0) begin
        error("write beat with no WRITE command");
      end else begin
        beats_owed--;
        if (media_wr_last != (beats_owed % 16 == 0)) begin
          error($sformatf("media_wr_last is %0b on beat %0d of a burst", media_wr_last,
                          16 - beats_owed % 16));
        end
      end
    end

    // read return, 16 beats back to back
    rd_valid_next = 0;
    rd_last_next  = 0;
    if (read_address.size() != 0 && read_due[0] <= media_cycle) begin
      line          = media_line(read_address[0], 2'(read_beat / 4));
      rd_valid_next = 1;
      rd_last_next  = read_beat == 15;
      rd_data_next  = line[128 * (read_beat % 4) +: 128];
      read_beat++;
      if (read_beat == 16) begin
        read_beat = 0;
        void'(read_address.pop_front());
        void'(read_due.pop_front());
      end
    end
  end

  // ==========================================================================
  // Offer monitor
  // ==========================================================================

  // The window of a reset runs from the fall of rst_core_n until both sides
  // have left the flush. The flush is read inside the slice from
  // dut.u_reset_ctrl.core_flush and dut.u_media_port.flushing, and a
  // command waiting in the command FIFO from dut.mc_valid.
  bit              armed            = 0;
  bit              window_open      = 0;
  bit              flush_entered    = 0;
  realtime         fall_time        = 0.0;
  int unsigned     edges_after_fall = 0;

  int unsigned     resets           = 0;
  int unsigned     resets_on_offer  = 0;
  int unsigned     resets_waiting   = 0;
  int unsigned     resets_in_burst  = 0;
  int unsigned     resets_read_open = 0;
  int unsigned     offers_by_edge [EDGE_BINS];
  int unsigned     violations       = 0;
  string           offer_reports [$];

  // the previous edge, as seen before this one
  bit              valid_before     = 0;
  bit              taken_before     = 0;
  bit              open_before      = 0;
  int unsigned     edge_before      = 0;

  function automatic string op_name(input logic [1:0] op);
    case (op)
      OP_WRITE:   return "WRITE";
      OP_READ:    return "READ";
      OP_COPY_UP: return "COPY_UP";
      default:    return "COPY_DOWN";
    endcase
  endfunction

  // Edge 1 is the first rising clk_media edge after the fall. An offer there
  // is allowed, since in silicon the reset may reach the command register
  // too late for that edge.
  function automatic void note_offer(input int unsigned edge_number, input logic [1:0] op,
                                     input logic [33:0] address);
    offers_by_edge[edge_number < EDGE_BINS - 1 ? edge_number : EDGE_BINS - 1]++;
    if (edge_number >= 2) begin
      violations++;
      if (offer_reports.size() < REPORT_LIMIT) begin
        offer_reports.push_back($sformatf("reset %0d: rst_core_n fell at %0.3f ns, %s %h offered at media edge %0d after the fall",
                                          resets, fall_time, op_name(op), address, edge_number));
      end
    end
  endfunction

  always @(negedge rst_core_n) begin
    if (armed) begin
      resets++;
      fall_time        = $realtime;
      edges_after_fall = 0;
      flush_entered    = 0;
      window_open      = 1;
      if (media_cmd_valid) begin
        resets_on_offer++;
      end
      if (dut.mc_valid) begin
        resets_waiting++;
      end
      if (beats_owed != 0) begin
        resets_in_burst++;
      end
      if (read_address.size() != 0) begin
        resets_read_open++;
      end
    end
  end

  // Values read at a rising edge are those before it, so each edge checks
  // the command that the previous edge put on offer.
  always @(posedge clk_media) begin
    if (media_cmd_valid && (!valid_before || taken_before) && open_before) begin
      note_offer(edge_before, media_cmd_op, media_cmd_addr);
    end

    // window of this edge
    if (window_open) begin
      if (dut.u_media_port.flushing) begin
        flush_entered = 1;
      end
      if (rst_core_n && flush_entered && !dut.u_media_port.flushing
          && !dut.u_reset_ctrl.core_flush) begin
        window_open = 0;
        if (beats_owed != 0 || read_address.size() != 0) begin
          error($sformatf("flush ended with %0d write beats owed and %0d reads open", beats_owed,
                          read_address.size()));
        end
      end else begin
        edges_after_fall++;
      end
    end

    valid_before = media_cmd_valid;
    taken_before = media_cmd_valid && media_cmd_ready;
    open_before  = window_open;
    edge_before  = edges_after_fall;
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

  task automatic media_clock(input real phase);
    #(phase);
    forever begin
      clk_media = ~clk_media;
      #(0.75);
    end
  endtask

  task automatic ring_clock(input real phase);
    #(phase);
    forever begin
      clk_ring = ~clk_ring;
      #(5.0);
    end
  endtask

  // Wait about delay_ps, ending off the clock grid
  task automatic wait_off_grid(input longint delay_ps);
    longint now_ps;
    longint end_ps;
    now_ps = longint'($realtime * 1000.0);
    end_ps = now_ps + delay_ps;
    if (end_ps % GRID_PS == 0) begin
      end_ps += 1 + random32() % (GRID_PS - 1);
    end
    #(real'(end_ps - now_ps) / 1000.0);
  endtask

  task automatic enable_host();
    u_ring.write_register(REG_TIMEOUT, {24'h0, RUN_TICKS});
    u_ring.write_register(REG_CTRL, 32'h1);
  endtask

  task automatic bring_up();
    logic [31:0] status;

    wait_off_grid(100000);
    rst_media_n = 1'b1;
    rst_ring_n  = 1'b1;
    wait_off_grid(5000);
    rst_core_n  = 1'b1;
    repeat (3) @(posedge clk_ring);

    u_ring.expect_register(REG_ID, SLICE_ID);
    u_ring.write_register(REG_TBL_CMD, 32'd3);
    u_ring.read_register(REG_STATUS, status);
    if (status[9]) begin
      error($sformatf("STATUS reads %h after the table initialization", status));
    end
    enable_host();
  endtask

  task automatic core_reset_pulse();
    longint unsigned start;
    wait_off_grid(GAP_MIN_PS + longint'(random32() % GAP_SPAN_PS));
    rst_core_n = 1'b0;
    wait_off_grid(PULSE_MIN_PS + longint'(random32() % PULSE_SPAN_PS));
    rst_core_n = 1'b1;

    start = media_cycle;
    while (window_open) begin
      @(posedge clk_media);
      if (real'(media_cycle - start) * 1.5 > FLUSH_LIMIT_NS) begin
        error($sformatf("reset %0d: flush not ended %0.0f ns after rst_core_n rose", resets,
                        FLUSH_LIMIT_NS));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    string histogram;

    histogram = "";
    for (int i = 1; i < EDGE_BINS; i++) begin
      histogram = {histogram, $sformatf(" %0d", i)};
      if (i == EDGE_BINS - 1) begin
        histogram = {histogram, "+"};
      end
      histogram = {histogram, $sformatf(":%0d", offers_by_edge[i])};
    end

    $display("core_reset_offer: %0d lines sent, %0d WRITE, %0d READ, %0d COPY taken, end at %0.1f ns",
             lines_sent, writes_taken, reads_taken, copies_taken, $realtime);
    $display("core_reset_offer: %0d resets, at the fall %0d with a command on offer, %0d with one waiting, %0d in a write burst, %0d with a read open",
             resets, resets_on_offer, resets_waiting, resets_in_burst, resets_read_open);
    $display("core_reset_offer: commands offered in the flush, by media edge after the fall:%s",
             histogram);
    $display("core_reset_offer: %0d offers after the first media edge, %0d other errors",
             violations, errors);

    // A slice that stopped issuing would pass the offer check, so most
    // resets must meet a command waiting in the FIFO.
    if (resets < reset_count || resets_waiting < resets / 4) begin
      error($sformatf("only %0d of %0d resets met a waiting command", resets_waiting, resets));
    end

    if (violations != 0 || errors != 0) begin
      foreach (offer_reports[i]) begin
        $display("  %s", offer_reports[i]);
      end
      foreach (error_reports[i]) begin
        $display("  %s", error_reports[i]);
      end
      $display("CORE RESET OFFER FAIL");
    end else begin
      $display("CORE RESET OFFER PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int          media_phase_ps;
    int          ring_phase_ps;
    longint      commands_before;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", reset_count));
    random_state = mix64(64'(seed)) | 64'h1;

    // Core edges sit at multiples of 500 ps. The other phases keep every
    // edge of one clock off every edge of the others.
    media_phase_ps = GRID_PS * int'(1 + random32() % 299);
    while (media_phase_ps % 250 == 0) begin
      media_phase_ps += GRID_PS;
    end
    ring_phase_ps = GRID_PS * int'(1 + random32() % 1999);
    while (ring_phase_ps % 500 == 0 || (ring_phase_ps - media_phase_ps) % 250 == 0) begin
      ring_phase_ps += GRID_PS;
    end

    $display("core_reset_offer: seed %0d, %0d resets, clk_media phase %0d ps, clk_ring phase %0d ps",
             seed, reset_count, media_phase_ps, ring_phase_ps);

    fork
      core_clock();
      media_clock(real'(media_phase_ps) / 1000.0);
      ring_clock(real'(ring_phase_ps) / 1000.0);
    join_none

    bring_up();
    armed = 1;

    for (int i = 0; i < int'(reset_count); i++) begin
      core_reset_pulse();
      enable_host();
    end

    // traffic must resume after the last reset
    commands_before = longint'(writes_taken + reads_taken + copies_taken);
    #(2000.0);
    if (longint'(writes_taken + reads_taken + copies_taken) == commands_before) begin
      error("no media command after the last reset");
    end
    finish_run();
  end

endmodule
