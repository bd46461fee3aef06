// ============================================================================
// wpq_media_port.sv   media data FIFOs, burst sequencer and completions
// ============================================================================

module wpq_media_port (
  // core side
  input  logic          clk_core,
  input  logic          rst_core,
  input  logic          core_flush,
  input  logic          wf_push,
  input  logic [127:0]  wf_data,
  output logic          wf_room,
  output logic          rf_avail,
  input  logic          rf_pop,
  output logic [127:0]  rf_data,
  output logic          rf_data_valid,
  output logic          wr_done,
  output logic          cp_done,

  // media side
  input  logic          clk_media,
  input  logic          rst_media,
  input  logic          core_rst_seen,
  input  logic          flush_req,
  output logic          flush_ack,
  output logic          media_flush,

  // command FIFO, media side
  input  logic          mc_valid,
  input  logic [1:0]    mc_op,
  input  logic [33:0]   mc_addr,
  output logic          mc_pop,

  // media bus
  output logic          media_cmd_valid,
  output logic [1:0]    media_cmd_op,
  output logic [33:0]   media_cmd_addr,
  input  logic          media_cmd_ready,
  output logic          media_wr_valid,
  output logic          media_wr_last,
  output logic [127:0]  media_wr_data,
  input  logic          media_wr_ready,
  input  logic          media_rd_valid,
  input  logic          media_rd_last,
  input  logic [127:0]  media_rd_data
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;

  localparam int WFIFO_BLKS  = 8;
  localparam int RFIFO_BEATS = 64;

  function automatic logic [3:0] gray4(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [6:0] gray7(input logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] binary4(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [6:0] binary7(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // write-data FIFO, core side
  logic         wf_write;
  logic [3:0]   wf_beat;
  logic [3:0]   wf_block;
  logic [3:0]   wf_block_next;
  logic [3:0]   wf_block_gray;
  logic [3:0]   wf_done_gray_core;
  logic [3:0]   wf_beat_next;
  logic [3:0]   wf_used;
  logic         wf_block_free;

  // read-return FIFO, core side
  logic         rf_read;
  logic [6:0]   rf_read_ptr;
  logic [6:0]   rf_read_next;
  logic [6:0]   rf_read_gray;
  logic [6:0]   rf_write_gray_core;

  // completions, core side
  logic [3:0]   wr_count_gray_core;
  logic [3:0]   cp_count_gray_core;
  logic [3:0]   wr_seen;
  logic [3:0]   cp_seen;
  logic         wr_new;
  logic         cp_new;

  // flush, media side
  logic         flush_req_media;
  logic         flushing;
  logic         drain_clear;
  logic         media_clear;

  // command sequencer
  logic [3:0]   wf_block_gray_media;
  logic [3:0]   published;
  logic [3:0]   claim_block;
  logic [3:0]   accept_block;
  logic [3:0]   done_block;
  logic [3:0]   done_block_gray;
  logic [6:0]   rf_read_gray_media;
  logic [6:0]   read_claim;
  logic [6:0]   read_reserved;
  logic [2:0]   reads_pending;
  logic         writes_clear;
  logic         read_space;
  logic         command_ok;
  logic         command_taken;

  // write burst
  logic [3:0]   fetch_block;
  logic [3:0]   fetch_beat;
  logic         fetch_open;
  logic         fetch;
  logic         fetch_arrive;
  logic         fetch_arrive_last;
  logic [127:0] fetch_data;
  logic         out_pop;
  logic         out_keep;
  logic         skid_valid;
  logic         skid_last;
  logic [127:0] skid_data;
  logic         last_taken;

  // read return
  logic         rd_valid_port;
  logic         rd_last_port;
  logic [127:0] rd_data_port;
  logic [6:0]   rf_write_ptr;
  logic [6:0]   rf_write_gray;

  // completion counts
  logic [3:0]   wr_count;
  logic [3:0]   wr_count_gray;
  logic [3:0]   cp_count;
  logic [3:0]   cp_count_gray;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  wpq_sync #(.WIDTH(4), .RESET_VALUE(4'd0)) u_sync_wf_done (
    .clk (clk_core),
    .rst (rst_core),
    .d   (done_block_gray),
    .q   (wf_done_gray_core)
  );

  wpq_sync #(.WIDTH(7), .RESET_VALUE(7'd0)) u_sync_rf_write (
    .clk (clk_core),
    .rst (rst_core),
    .d   (rf_write_gray),
    .q   (rf_write_gray_core)
  );

  wpq_sync #(.WIDTH(4), .RESET_VALUE(4'd0)) u_sync_wr_count (
    .clk (clk_core),
    .rst (rst_core),
    .d   (wr_count_gray),
    .q   (wr_count_gray_core)
  );

  wpq_sync #(.WIDTH(4), .RESET_VALUE(4'd0)) u_sync_cp_count (
    .clk (clk_core),
    .rst (rst_core),
    .d   (cp_count_gray),
    .q   (cp_count_gray_core)
  );

  wpq_sync #(.WIDTH(4), .RESET_VALUE(4'd0)) u_sync_wf_block (
    .clk (clk_media),
    .rst (rst_media),
    .d   (wf_block_gray),
    .q   (wf_block_gray_media)
  );

  wpq_sync #(.WIDTH(7), .RESET_VALUE(7'd0)) u_sync_rf_read (
    .clk (clk_media),
    .rst (rst_media),
    .d   (rf_read_gray),
    .q   (rf_read_gray_media)
  );

  // The request reads as set during a media reset, so the media side comes
  // out of reset into the flush that the core is bound to hold.
  wpq_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_flush_req (
    .clk (clk_media),
    .rst (rst_media),
    .d   (flush_req),
    .q   (flush_req_media)
  );

  // ==========================================================================
  // Write-data FIFO, core side
  // ==========================================================================

  assign wf_write      = wf_push && !core_flush;
  assign wf_block_next = wf_block + 4'(wf_write && wf_beat == 4'd15);

  always_ff @(posedge clk_core) begin
    if (rst_core || core_flush) begin
      wf_beat  <= '0;
      wf_block <= '0;
    end else if (wf_write) begin
      wf_beat <= wf_beat + 4'd1;
      if (wf_beat == 4'd15) begin
        wf_block <= wf_block + 4'd1;
      end
    end
  end

  // The published pointers keep their values through a core reset until the
  // media side has acknowledged the flush. Zeroing them earlier would show a
  // media side that has not yet seen the request a block that holds no data.
  always_ff @(posedge clk_core) begin
    if (core_flush) begin
      if (!flush_req) begin
        wf_block_gray <= '0;
        rf_read_gray  <= '0;
      end
    end else if (!rst_core) begin
      wf_block_gray <= gray4(wf_block_next);
      rf_read_gray  <= gray7(rf_read_next);
    end
  end

  // A block in filling counts as used. Room is registered from the pointers
  // of the next cycle and the done pointer as seen now. The done pointer
  // only moves on, so room that is a cycle old is safe, and it keeps the
  // synchronizer's decode out of the replay queue's issue path.
  assign wf_beat_next = wf_write ? wf_beat + 4'd1 : wf_beat;
  assign wf_used      = wf_block_next - binary4(wf_done_gray_core);

  always_ff @(posedge clk_core) begin
    if (rst_core || core_flush) begin
      wf_block_free <= 1'b0;
    end else begin
      wf_block_free <= (wf_used + 4'(wf_beat_next != 4'd0)) < 4'(WFIFO_BLKS);
    end
  end

  assign wf_room = !core_flush && wf_block_free;

  wpq_rf_128x64 u_wf_low (
    .wclk  (clk_core),
    .wen   (wf_write),
    .waddr ({wf_block[2:0], wf_beat}),
    .wdata (wf_data[63:0]),
    .rclk  (clk_media),
    .ren   (fetch),
    .raddr ({fetch_block[2:0], fetch_beat}),
    .rdata (fetch_data[63:0])
  );

  wpq_rf_128x64 u_wf_high (
    .wclk  (clk_core),
    .wen   (wf_write),
    .waddr ({wf_block[2:0], wf_beat}),
    .wdata (wf_data[127:64]),
    .rclk  (clk_media),
    .ren   (fetch),
    .raddr ({fetch_block[2:0], fetch_beat}),
    .rdata (fetch_data[127:64])
  );

  // ==========================================================================
  // Read-return FIFO, core side
  // ==========================================================================

  assign rf_avail = !core_flush && rf_read_ptr != binary7(rf_write_gray_core);
  assign rf_read  = rf_pop && rf_avail;

  assign rf_read_next = rf_read_ptr + 7'(rf_read);

  always_ff @(posedge clk_core) begin
    if (rst_core || core_flush) begin
      rf_read_ptr   <= '0;
      rf_data_valid <= 1'b0;
    end else begin
      rf_read_ptr   <= rf_read_next;
      rf_data_valid <= rf_read;
    end
  end

  wpq_rf_64x64 u_rf_low (
    .wclk  (clk_media),
    .wen   (rd_valid_port),
    .waddr (rf_write_ptr[5:0]),
    .wdata (rd_data_port[63:0]),
    .rclk  (clk_core),
    .ren   (rf_read),
    .raddr (rf_read_ptr[5:0]),
    .rdata (rf_data[63:0])
  );

  wpq_rf_64x64 u_rf_high (
    .wclk  (clk_media),
    .wen   (rd_valid_port),
    .waddr (rf_write_ptr[5:0]),
    .wdata (rd_data_port[127:64]),
    .rclk  (clk_core),
    .ren   (rf_read),
    .raddr (rf_read_ptr[5:0]),
    .rdata (rf_data[127:64])
  );

  // ==========================================================================
  // Completions, core side
  // ==========================================================================

  // Each step of a media count becomes one pulse.
  assign wr_new = wr_seen != binary4(wr_count_gray_core);
  assign cp_new = cp_seen != binary4(cp_count_gray_core);

  always_ff @(posedge clk_core) begin
    if (rst_core || core_flush) begin
      wr_seen <= '0;
      cp_seen <= '0;
      wr_done <= 1'b0;
      cp_done <= 1'b0;
    end else begin
      wr_done <= wr_new;
      cp_done <= cp_new;
      wr_seen <= wr_seen + 4'(wr_new);
      cp_seen <= cp_seen + 4'(cp_new);
    end
  end

  // ==========================================================================
  // Flush, media side
  // ==========================================================================

  // The acknowledge waits until the offered command and every accepted write
  // burst have finished and every outstanding read has returned its beats.
  assign drain_clear = !media_cmd_valid && writes_clear && reads_pending == 3'd0;
  assign media_clear = rst_media || (flushing && drain_clear);

  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      flushing  <= 1'b0;
      flush_ack <= 1'b0;
    end else if (!flushing) begin
      flushing <= flush_req_media;
    end else if (!flush_ack) begin
      flush_ack <= drain_clear;
    end else if (!flush_req_media) begin
      flushing  <= 1'b0;
      flush_ack <= 1'b0;
    end
  end

  assign media_flush = flushing;

  // ==========================================================================
  // Command sequencer
  // ==========================================================================

  assign published     = binary4(wf_block_gray_media) - claim_block;
  assign writes_clear  = claim_block == done_block;
  assign read_reserved = read_claim - binary7(rf_read_gray_media);
  assign read_space    = read_reserved <= 7'(RFIFO_BEATS - 16);

  // A READ or COPY waits for the last beat of every earlier write.
  always_comb begin
    case (mc_op)
      OP_WRITE: command_ok = published != 4'd0;
      OP_READ:  command_ok = writes_clear && read_space;
      default:  command_ok = writes_clear;
    endcase
  end

  // No command is taken from the FIFO while the core reset is seen here,
  // which is at once when rst_core_n falls: the core's pointers may reach
  // this side before flush_req does, and a slot that the write pointer
  // covers at the reset edge need not hold its command.
  assign mc_pop        = mc_valid && !flushing && !core_rst_seen && !media_cmd_valid && command_ok;
  assign command_taken = media_cmd_valid && media_cmd_ready;

  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      media_cmd_valid <= 1'b0;
      media_cmd_op    <= OP_WRITE;
    end else if (mc_pop) begin
      media_cmd_valid <= 1'b1;
      media_cmd_op    <= mc_op;
    end else if (command_taken) begin
      media_cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_media) begin
    if (mc_pop) begin
      media_cmd_addr <= mc_addr;
    end
  end

  always_ff @(posedge clk_media) begin
    if (media_clear) begin
      claim_block   <= '0;
      accept_block  <= '0;
      read_claim    <= '0;
      reads_pending <= '0;
    end else begin
      if (mc_pop && mc_op == OP_WRITE) begin
        claim_block <= claim_block + 4'd1;
      end
      if (mc_pop && mc_op == OP_READ) begin
        read_claim <= read_claim + 7'd16;
      end
      if (command_taken && media_cmd_op == OP_WRITE) begin
        accept_block <= accept_block + 4'd1;
      end
      reads_pending <= reads_pending
                     + 3'(command_taken && media_cmd_op == OP_READ)
                     - 3'(rd_valid_port && rd_last_port);
    end
  end

  // ==========================================================================
  // Write burst
  // ==========================================================================

  // Beats are fetched only for accepted WRITE commands. Two output slots and
  // the fetch in flight allow one beat per cycle without a gap.
  assign out_pop    = media_wr_valid && media_wr_ready;
  assign out_keep   = media_wr_valid && !media_wr_ready;
  assign fetch_open = fetch_block != accept_block;
  assign fetch      = fetch_open && (2'(out_keep) + 2'(skid_valid) + 2'(fetch_arrive)) <= 2'd1;

  always_ff @(posedge clk_media) begin
    if (media_clear) begin
      fetch_block <= '0;
      fetch_beat  <= '0;
    end else if (fetch) begin
      fetch_beat <= fetch_beat + 4'd1;
      if (fetch_beat == 4'd15) begin
        fetch_block <= fetch_block + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      fetch_arrive      <= 1'b0;
      fetch_arrive_last <= 1'b0;
    end else begin
      fetch_arrive      <= fetch;
      fetch_arrive_last <= fetch && fetch_beat == 4'd15;
    end
  end

  // output register and skid slot, oldest beat first
  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      media_wr_valid <= 1'b0;
      media_wr_last  <= 1'b0;
      skid_valid     <= 1'b0;
      skid_last      <= 1'b0;
    end else if (out_keep) begin
      if (!skid_valid) begin
        skid_valid <= fetch_arrive;
        skid_last  <= fetch_arrive_last;
      end
    end else if (skid_valid) begin
      media_wr_valid <= 1'b1;
      media_wr_last  <= skid_last;
      skid_valid     <= fetch_arrive;
      skid_last      <= fetch_arrive_last;
    end else begin
      media_wr_valid <= fetch_arrive;
      media_wr_last  <= fetch_arrive_last;
    end
  end

  always_ff @(posedge clk_media) begin
    if (out_keep) begin
      if (!skid_valid) begin
        skid_data <= fetch_data;
      end
    end else if (skid_valid) begin
      media_wr_data <= skid_data;
      skid_data     <= fetch_data;
    end else begin
      media_wr_data <= fetch_data;
    end
  end

  assign last_taken = out_pop && media_wr_last;

  always_ff @(posedge clk_media) begin
    if (media_clear) begin
      done_block      <= '0;
      done_block_gray <= '0;
      wr_count        <= '0;
      wr_count_gray   <= '0;
    end else if (last_taken) begin
      done_block      <= done_block + 4'd1;
      done_block_gray <= gray4(done_block + 4'd1);
      wr_count        <= wr_count + 4'd1;
      wr_count_gray   <= gray4(wr_count + 4'd1);
    end
  end

  always_ff @(posedge clk_media) begin
    if (media_clear) begin
      cp_count      <= '0;
      cp_count_gray <= '0;
    end else if (command_taken && media_cmd_op[1]) begin
      cp_count      <= cp_count + 4'd1;
      cp_count_gray <= gray4(cp_count + 4'd1);
    end
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      rd_valid_port <= 1'b0;
      rd_last_port  <= 1'b0;
    end else begin
      rd_valid_port <= media_rd_valid;
      rd_last_port  <= media_rd_last;
    end
  end

  always_ff @(posedge clk_media) begin
    rd_data_port <= media_rd_data;
  end

  // Beats that return during a flush are written as usual and dropped when
  // the acknowledge zeroes the pointers, since the core reads nothing then.
  always_ff @(posedge clk_media) begin
    if (media_clear) begin
      rf_write_ptr  <= '0;
      rf_write_gray <= '0;
    end else if (rd_valid_port) begin
      rf_write_ptr  <= rf_write_ptr + 7'd1;
      rf_write_gray <= gray7(rf_write_ptr + 7'd1);
    end
  end

endmodule
