// ============================================================================
// wpq_remap.sv   region remap table with start-gap translation
// ============================================================================

module wpq_remap #(
  parameter int ENTRIES = 64,
  parameter int EW      = $clog2(ENTRIES)
) (
  input  logic          clk_core,
  input  logic          rst_core,

  // candidate from the drain selector
  input  logic          sel_valid,
  input  logic [EW-1:0] sel_entry,
  input  logic [27:0]   sel_block,
  input  logic          sel_merge,
  output logic          sel_ready,

  // commands to the replay queue
  output logic          rq_valid,
  output logic [1:0]    rq_op,
  output logic [33:0]   rq_addr,
  output logic [EW-1:0] rq_entry,
  input  logic          rq_room,
  input  logic          copy_done,

  // ring access to the table
  input  logic          tbl_req,
  input  logic          tbl_write,
  input  logic [10:0]   tbl_index,
  input  logic [38:0]   tbl_wdata,
  output logic          tbl_ack,
  output logic [38:0]   tbl_rdata,

  // status
  input  logic          init_start,
  output logic          init_busy,
  output logic          copy_pending
);

  localparam logic [1:0] OP_WRITE     = 2'd0;
  localparam logic [1:0] OP_READ      = 2'd1;
  localparam logic [1:0] OP_COPY_UP   = 2'd2;
  localparam logic [1:0] OP_COPY_DOWN = 2'd3;

  // table word fields
  localparam int REGION_LSB = 23;
  localparam int STATE_LSB  = 8;

  logic          idle;
  logic          take_commit;
  logic          take_init;
  logic          take_table;
  logic          take_select;
  logic          take_any;

  logic          stage_read;
  logic          stage_capture;
  logic          stage_write;
  logic          kind_drain;
  logic          kind_merge;
  logic          kind_table;
  logic          kind_table_write;
  logic          kind_commit;

  logic [10:0]   request_index;
  logic [16:0]   request_offset;
  logic [EW-1:0] request_entry;

  logic          ram_ce;
  logic          ram_we;
  logic [10:0]   ram_addr;
  logic [38:0]   ram_wdata;
  logic [38:0]   ram_rdata;
  logic [38:0]   word;
  logic          write_back;

  logic [15:0]   word_region;
  logic [14:0]   word_state;
  logic [7:0]    word_count;
  logic          sweep_up;
  logic [13:0]   gap_operand;
  logic          below_gap;
  logic [14:0]   logical_unit;
  logic [14:0]   physical_unit;
  logic [33:0]   block_addr;
  logic          count_wraps;
  logic          move_start;
  logic          take_resume;
  logic          park;
  logic          parked;
  logic          pass_request;
  logic [13:0]   commit_unit;
  logic [14:0]   copy_unit;

  logic          copy_issue;
  logic [1:0]    copy_op;
  logic [33:0]   copy_addr;
  logic          commit_pending;
  logic [10:0]   commit_index;
  logic [14:0]   copy_state;
  logic          commit_cancelled;
  logic [14:0]   commit_state;

  logic          init_pending;
  logic          init_run;
  logic [10:0]   init_index;

  // ==========================================================================
  // Request choice
  // ==========================================================================

  // The identity initialization goes first: it starts at the first idle
  // cycle after TBL_CMD = 3, and it cancels the commit of a pending copy,
  // whose pass follows it. A commit pass goes next, so the copy that blocks
  // the selector ends soon, then the request parked behind it. Ring accesses
  // go before the selector, which would otherwise starve them.
  assign idle        = !stage_read && !stage_capture && !stage_write && !copy_issue && !init_run;
  assign take_init   = idle && init_pending;
  assign take_commit = idle && !init_pending && commit_pending;
  assign take_resume = idle && !init_pending && !commit_pending && parked;
  assign take_table  = idle && !init_pending && !commit_pending && !parked && tbl_req;
  assign take_select = idle && !init_pending && !commit_pending && !parked && !tbl_req && rq_room && sel_valid;
  assign take_any    = take_commit || take_resume || take_table || take_select;

  assign sel_ready = take_select;

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      stage_read    <= 1'b0;
      stage_capture <= 1'b0;
      stage_write   <= 1'b0;
    end else begin
      stage_read    <= take_any;
      stage_capture <= stage_read;
      stage_write   <= stage_capture;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      kind_drain       <= 1'b0;
      kind_merge       <= 1'b0;
      kind_table       <= 1'b0;
      kind_table_write <= 1'b0;
      kind_commit      <= 1'b0;
    end else begin
      if (take_select || take_table) begin
        kind_drain <= take_select && !sel_merge;
        kind_merge <= take_select && sel_merge;
      end
      if (take_any) begin
        kind_table       <= take_table;
        kind_table_write <= take_table && tbl_write;
        kind_commit      <= take_commit;
      end
    end
  end

  // A commit pass keeps the request registers, so a request parked behind
  // its copy resumes as it was taken.
  always_ff @(posedge clk_core) begin
    if (take_select || take_table) begin
      request_entry  <= sel_entry;
      request_offset <= sel_block[16:0];
      if (take_table) begin
        request_index <= tbl_index;
      end else begin
        request_index <= sel_block[27:17];
      end
    end
  end

  // ==========================================================================
  // Parking behind a pending copy
  // ==========================================================================

  // Only the unit that the pending copy moves maps differently under the old
  // and the new STATE. A request for that unit is taken, checked here and
  // parked until the commit, then run again. Other requests pass.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      park   <= 1'b0;
      parked <= 1'b0;
    end else begin
      park <= stage_capture && !kind_commit && (kind_drain || kind_merge) && copy_pending
              && request_index == commit_index && request_offset[16:3] == commit_unit;
      if (stage_write && park) begin
        parked <= 1'b1;
      end else if (take_resume) begin
        parked <= 1'b0;
      end
    end
  end

  assign pass_request = stage_write && !kind_commit && !park;

  // ==========================================================================
  // Table macro
  // ==========================================================================

  assign write_back = (stage_write && (kind_commit || kind_table_write)) || (pass_request && kind_drain);

  assign ram_ce   = stage_read || write_back || init_run;
  assign ram_we   = write_back || init_run;
  assign ram_addr = init_run ? init_index : (kind_commit ? commit_index : request_index);

  always_comb begin
    if (init_run) begin
      ram_wdata = {5'd0, init_index, 15'd0, 8'd0};
    end else if (kind_table) begin
      ram_wdata = tbl_wdata;
    end else if (kind_commit) begin
      ram_wdata = {word_region, commit_state, word_count};
    end else if (count_wraps && copy_pending) begin
      ram_wdata = word;
    end else begin
      ram_wdata = {word_region, word_state, word_count + 8'd1};
    end
  end

  wpq_sram_2048x39 u_table (
    .clk   (clk_core),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // The read data is registered beside the macro before any logic, because
  // its output pins are spread along the tall macro edge.
  always_ff @(posedge clk_core) begin
    if (stage_capture) begin
      word <= ram_rdata;
    end
  end

  assign word_region = word[38:REGION_LSB];
  assign word_state  = word[REGION_LSB-1:STATE_LSB];
  assign word_count  = word[STATE_LSB-1:0];

  // ==========================================================================
  // Start-gap translation
  // ==========================================================================

  // The compare of the unit with the gap is the carry of one 14-bit sum, so
  // the gap is never formed. Moving down, u < 16384 - s while u + s has no
  // carry. Moving up, u < s - 16384 while u - s[13:0] borrows.
  assign sweep_up      = word_state[14];
  assign logical_unit  = {1'b0, request_offset[16:3]};
  assign gap_operand   = sweep_up ? ~word_state[13:0] : word_state[13:0];
  assign below_gap     = {1'b0, logical_unit[13:0]} + {1'b0, gap_operand} + 15'(sweep_up) < 15'd16384;
  assign physical_unit = below_gap ? logical_unit : logical_unit + 15'd1;
  assign block_addr    = {word_region, physical_unit, request_offset[2:0]};

  // gap move
  assign count_wraps = pass_request && kind_drain && word_count == 8'hff;

  // A wrap while another copy is pending keeps COUNT at 255, so the region's
  // next drain starts its move. Only one copy is ever pending.
  assign move_start  = count_wraps && !copy_pending;
  assign copy_unit   = sweep_up ? {1'b0, word_state[13:0]} : {1'b0, ~word_state[13:0]};

  // ==========================================================================
  // Commands to the replay queue
  // ==========================================================================

  // The block's own command leaves in the write-back cycle and its copy in
  // the next. rq_room was checked at acceptance for both.
  assign rq_valid = (pass_request && (kind_drain || kind_merge)) || copy_issue;
  assign rq_op    = copy_issue ? copy_op : (kind_merge ? OP_READ : OP_WRITE);
  assign rq_addr  = copy_issue ? copy_addr : block_addr;
  assign rq_entry = request_entry;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      copy_issue <= 1'b0;
    end else begin
      copy_issue <= stage_write && move_start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (stage_write && move_start) begin
      copy_op      <= sweep_up ? OP_COPY_DOWN : OP_COPY_UP;
      commit_unit  <= copy_unit[13:0];
      copy_addr    <= {word_region, copy_unit, 3'b000};
      commit_index <= request_index;
      copy_state   <= word_state + 15'd1;
    end
  end

  // ==========================================================================
  // Copy commit
  // ==========================================================================

  // The initialization, or a table write to the copy's word, while the copy
  // is pending cancels its commit. Requests are translated with the newly
  // written STATE from then on, so the commit pass writes the word back with
  // the STATE that it reads.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      commit_cancelled <= 1'b0;
    end else if (stage_write && move_start) begin
      commit_cancelled <= 1'b0;
    end else if (copy_pending && take_init) begin
      commit_cancelled <= 1'b1;
    end else if (copy_pending && stage_write && kind_table_write && request_index == commit_index) begin
      commit_cancelled <= 1'b1;
    end
  end

  assign commit_state = commit_cancelled ? word_state : copy_state;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      copy_pending   <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (stage_write && move_start) begin
        copy_pending <= 1'b1;
      end else if (stage_write && kind_commit) begin
        copy_pending <= 1'b0;
      end

      if (copy_done && copy_pending) begin
        commit_pending <= 1'b1;
      end else if (take_commit) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  assign tbl_ack   = stage_write && kind_table;
  assign tbl_rdata = word;

  // ==========================================================================
  // Identity initialization
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      init_pending <= 1'b0;
      init_run     <= 1'b0;
      init_index   <= '0;
    end else begin
      if (init_start) begin
        init_pending <= 1'b1;
      end else if (take_init) begin
        init_pending <= 1'b0;
      end

      if (take_init) begin
        init_run <= 1'b1;
      end else if (init_index == 11'h7ff) begin
        init_run <= 1'b0;
      end

      if (init_run) begin
        init_index <= init_index + 11'd1;
      end
    end
  end

  assign init_busy = init_pending || init_run;

endmodule
