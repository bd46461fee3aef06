// ============================================================================
// wpq_slice.sv   write-pending queue slice top level
// ============================================================================

module wpq_slice #(
  parameter int ENTRIES = 40
) (
  // host ingress
  input  logic           host_valid,
  input  logic [27:0]    host_addr,
  input  logic [1:0]     host_offset,
  input  logic [511:0]   host_data,
  output logic           host_credit,

  // media command
  output logic           media_cmd_valid,
  output logic [1:0]     media_cmd_op,
  output logic [33:0]    media_cmd_addr,
  input  logic           media_cmd_ready,

  // media write data
  output logic           media_wr_valid,
  output logic           media_wr_last,
  output logic [127:0]   media_wr_data,
  input  logic           media_wr_ready,

  // media read return
  input  logic           media_rd_valid,
  input  logic           media_rd_last,
  input  logic [127:0]   media_rd_data,

  // register ring
  input  logic           ring_in_valid,
  input  logic [7:0]     ring_in_data,
  output logic           ring_out_valid,
  output logic [7:0]     ring_out_data,

  // clocks and resets
  input  logic           clk_core,
  input  logic           clk_media,
  input  logic           clk_ring,
  input  logic           rst_core_n,
  input  logic           rst_media_n,
  input  logic           rst_ring_n,

  // scan
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [9:0]     scan_in,
  output logic [9:0]     scan_out
);

  localparam int EW = $clog2(ENTRIES);

  // resets and flush
  logic                     rst_core;
  logic                     rst_media;
  logic                     rst_ring;
  logic                     ring_rst_seen;
  logic                     core_rst_seen;
  logic                     core_rst_seen_media;
  logic                     core_flush;
  logic                     core_reset_flush;
  logic                     flush_done;
  logic                     flush_req;
  logic                     flush_ack;
  logic                     media_flush;

  // ingress and tag CAM
  logic [27:0]              p_addr;
  logic                     l_valid;
  logic [27:0]              l_addr;
  logic [1:0]               l_offset;
  logic [EW-1:0]            l_entry;
  logic [3:0]               w_bank;
  logic [3:0][7:0]          w_select;
  logic [EW-1:0]            w_entry;
  logic [511:0]             w_data;
  logic [EW:0]              free_count;
  logic [EW:0]              used_count;
  logic                     withhold;
  logic                     drain_withhold;
  logic                     merge_withhold;
  logic [ENTRIES-1:0][2:0]  entry_state;
  logic [ENTRIES-1:0][3:0]  entry_mask;
  logic [ENTRIES-1:0][27:0] entry_tag;
  logic                     alloc_valid;
  logic [EW-1:0]            alloc_entry;

  // selection and remap
  logic                     sel_valid;
  logic [EW-1:0]            sel_entry;
  logic [27:0]              sel_block;
  logic                     sel_merge;
  logic                     sel_ready;
  logic                     start_valid;
  logic [EW-1:0]            start_entry;
  logic                     start_merge;
  logic                     rq_valid;
  logic [1:0]               rq_op;
  logic [33:0]              rq_addr;
  logic [EW-1:0]            rq_entry;
  logic                     rq_room;

  // replay queue
  logic                     dr_start;
  logic [EW-1:0]            dr_entry;
  logic                     dr_idle;
  logic                     mq_push;
  logic [EW-1:0]            mq_entry;
  logic [3:0]               mq_slot;
  logic                     mq_room;
  logic                     rd_done;
  logic [3:0]               rd_done_slot;
  logic                     merge_done;
  logic [EW-1:0]            merge_done_entry;
  logic                     release_valid;
  logic [EW-1:0]            release_entry;
  logic                     copy_done;
  logic                     cf_push;
  logic [1:0]               cf_op;
  logic [33:0]              cf_addr;
  logic                     cf_full;
  logic                     reissue;

  // banks
  logic [3:0]               mw_req;
  logic [EW-1:0]            mw_entry;
  logic [511:0]             mw_data;
  logic [3:0]               mw_grant;
  logic [3:0]               dr_req;
  logic [EW-1:0]            dr_bank_entry;
  logic [3:0]               dr_grant;
  logic [3:0][511:0]        bank_rdata;

  // media port
  logic                     wf_room;
  logic                     wf_push;
  logic [127:0]             wf_data;
  logic                     rf_avail;
  logic                     rf_pop;
  logic [127:0]             rf_data;
  logic                     rf_data_valid;
  logic                     wr_done;
  logic                     cp_done;
  logic                     mc_valid;
  logic [1:0]               mc_op;
  logic [33:0]              mc_addr;
  logic                     mc_pop;

  // registers and ring
  logic                     tbl_req;
  logic                     tbl_write;
  logic [10:0]              tbl_index;
  logic [38:0]              tbl_wdata;
  logic                     tbl_ack;
  logic [38:0]              tbl_rdata;
  logic                     init_start;
  logic                     init_busy;
  logic                     copy_pending;
  logic                     ctrl_enable;
  logic [7:0]               timeout_ticks;
  logic                     rg_req;
  logic                     rg_write;
  logic [15:0]              rg_addr;
  logic [31:0]              rg_wdata;
  logic                     rg_ack;
  logic [31:0]              rg_rdata;
  logic [1:0]               rg_status;
  logic                     core_busy;

  // The chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wpq_reset_ctrl u_reset_ctrl (
    .clk_core         (clk_core),
    .clk_media        (clk_media),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_media_n      (rst_media_n),
    .rst_ring_n       (rst_ring_n),
    .scan_mode        (scan_mode),
    .rst_core         (rst_core),
    .rst_media        (rst_media),
    .rst_ring         (rst_ring),
    .media_rst_seen   (),
    .ring_rst_seen    (ring_rst_seen),
    .core_rst_seen    (core_rst_seen),
    .core_rst_seen_media (core_rst_seen_media),
    .core_flush       (core_flush),
    .core_reset_flush (core_reset_flush),
    .flush_done       (flush_done),
    .flush_req        (flush_req),
    .flush_ack        (flush_ack)
  );

  // ==========================================================================
  // Ingress and tag CAM
  // ==========================================================================

  assign withhold = drain_withhold || merge_withhold;

  wpq_ingress #(
    .ENTRIES (ENTRIES)
  ) u_ingress (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .scan_en          (scan_en),
    .host_valid       (host_valid),
    .host_addr        (host_addr),
    .host_offset      (host_offset),
    .host_data        (host_data),
    .host_credit      (host_credit),
    .ctrl_enable      (ctrl_enable),
    .core_reset_flush (core_reset_flush),
    .init_busy        (init_busy),
    .withhold         (withhold),
    .free_count       (free_count),
    .p_addr           (p_addr),
    .l_valid          (l_valid),
    .l_addr           (l_addr),
    .l_offset         (l_offset),
    .l_entry          (l_entry),
    .w_bank           (w_bank),
    .w_select         (w_select),
    .w_entry          (w_entry),
    .w_data           (w_data)
  );

  wpq_tag_cam #(
    .ENTRIES (ENTRIES)
  ) u_tag_cam (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .p_addr           (p_addr),
    .l_valid          (l_valid),
    .l_addr           (l_addr),
    .l_offset         (l_offset),
    .l_entry          (l_entry),
    .start_valid      (start_valid),
    .start_entry      (start_entry),
    .start_merge      (start_merge),
    .merge_done       (merge_done),
    .merge_done_entry (merge_done_entry),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .entry_state      (entry_state),
    .entry_mask       (entry_mask),
    .entry_tag        (entry_tag),
    .free_count       (free_count),
    .used_count       (used_count)
  );

  // ==========================================================================
  // Drain selection, remap and replay
  // ==========================================================================

  wpq_drain_select #(
    .ENTRIES (ENTRIES)
  ) u_drain_select (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .core_flush    (core_flush),
    .init_busy     (init_busy),
    .timeout_ticks (timeout_ticks),
    .entry_state   (entry_state),
    .entry_tag     (entry_tag),
    .alloc_valid   (alloc_valid),
    .alloc_entry   (alloc_entry),
    .sel_valid     (sel_valid),
    .sel_entry     (sel_entry),
    .sel_block     (sel_block),
    .sel_merge     (sel_merge),
    .sel_ready     (sel_ready),
    .start_valid   (start_valid),
    .start_entry   (start_entry),
    .start_merge   (start_merge)
  );

  wpq_remap #(
    .ENTRIES (ENTRIES)
  ) u_remap (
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

  wpq_replay #(
    .ENTRIES (ENTRIES)
  ) u_replay (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .core_flush    (core_flush),
    .flush_done    (flush_done),
    .rq_valid      (rq_valid),
    .rq_op         (rq_op),
    .rq_addr       (rq_addr),
    .rq_entry      (rq_entry),
    .rq_room       (rq_room),
    .cf_push       (cf_push),
    .cf_op         (cf_op),
    .cf_addr       (cf_addr),
    .cf_full       (cf_full),
    .dr_start      (dr_start),
    .dr_entry      (dr_entry),
    .dr_idle       (dr_idle),
    .wf_room       (wf_room),
    .mq_push       (mq_push),
    .mq_entry      (mq_entry),
    .mq_slot       (mq_slot),
    .mq_room       (mq_room),
    .wr_done       (wr_done),
    .cp_done       (cp_done),
    .rd_done       (rd_done),
    .rd_done_slot  (rd_done_slot),
    .release_valid (release_valid),
    .release_entry (release_entry),
    .copy_done     (copy_done),
    .reissue       (reissue)
  );

  // ==========================================================================
  // Data banks
  // ==========================================================================

  wpq_bank #(
    .ENTRIES (ENTRIES)
  ) u_bank0 (
    .clk_core (clk_core),
    .w_write  (w_bank[0]),
    .w_select (w_select[0]),
    .w_entry  (w_entry),
    .w_data   (w_data),
    .mw_req   (mw_req[0]),
    .mw_entry (mw_entry),
    .mw_data  (mw_data),
    .mw_grant (mw_grant[0]),
    .dr_req   (dr_req[0]),
    .dr_entry (dr_bank_entry),
    .dr_grant (dr_grant[0]),
    .rdata    (bank_rdata[0])
  );

  wpq_bank #(
    .ENTRIES (ENTRIES)
  ) u_bank1 (
    .clk_core (clk_core),
    .w_write  (w_bank[1]),
    .w_select (w_select[1]),
    .w_entry  (w_entry),
    .w_data   (w_data),
    .mw_req   (mw_req[1]),
    .mw_entry (mw_entry),
    .mw_data  (mw_data),
    .mw_grant (mw_grant[1]),
    .dr_req   (dr_req[1]),
    .dr_entry (dr_bank_entry),
    .dr_grant (dr_grant[1]),
    .rdata    (bank_rdata[1])
  );

  wpq_bank #(
    .ENTRIES (ENTRIES)
  ) u_bank2 (
    .clk_core (clk_core),
    .w_write  (w_bank[2]),
    .w_select (w_select[2]),
    .w_entry  (w_entry),
    .w_data   (w_data),
    .mw_req   (mw_req[2]),
    .mw_entry (mw_entry),
    .mw_data  (mw_data),
    .mw_grant (mw_grant[2]),
    .dr_req   (dr_req[2]),
    .dr_entry (dr_bank_entry),
    .dr_grant (dr_grant[2]),
    .rdata    (bank_rdata[2])
  );

  wpq_bank #(
    .ENTRIES (ENTRIES)
  ) u_bank3 (
    .clk_core (clk_core),
    .w_write  (w_bank[3]),
    .w_select (w_select[3]),
    .w_entry  (w_entry),
    .w_data   (w_data),
    .mw_req   (mw_req[3]),
    .mw_entry (mw_entry),
    .mw_data  (mw_data),
    .mw_grant (mw_grant[3]),
    .dr_req   (dr_req[3]),
    .dr_entry (dr_bank_entry),
    .dr_grant (dr_grant[3]),
    .rdata    (bank_rdata[3])
  );

  // ==========================================================================
  // Drain read and merge
  // ==========================================================================

  wpq_drain_read #(
    .ENTRIES (ENTRIES)
  ) u_drain_read (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .core_flush    (core_flush),
    .dr_start      (dr_start),
    .dr_entry      (dr_entry),
    .dr_idle       (dr_idle),
    .dr_req        (dr_req),
    .dr_bank_entry (dr_bank_entry),
    .dr_grant      (dr_grant),
    .rdata         (bank_rdata),
    .wf_push       (wf_push),
    .wf_data       (wf_data),
    .withhold      (drain_withhold)
  );

  wpq_merge #(
    .ENTRIES (ENTRIES)
  ) u_merge (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .core_flush       (core_flush),
    .mq_push          (mq_push),
    .mq_entry         (mq_entry),
    .mq_slot          (mq_slot),
    .mq_room          (mq_room),
    .rf_avail         (rf_avail),
    .rf_pop           (rf_pop),
    .rf_data          (rf_data),
    .rf_data_valid    (rf_data_valid),
    .l_valid          (l_valid),
    .l_addr           (l_addr),
    .l_offset         (l_offset),
    .entry_mask       (entry_mask),
    .entry_tag        (entry_tag),
    .mw_req           (mw_req),
    .mw_entry         (mw_entry),
    .mw_data          (mw_data),
    .mw_grant         (mw_grant),
    .merge_done       (merge_done),
    .merge_done_entry (merge_done_entry),
    .rd_done          (rd_done),
    .rd_done_slot     (rd_done_slot),
    .withhold         (merge_withhold)
  );

  // ==========================================================================
  // Media side
  // ==========================================================================

  wpq_cmd_fifo u_cmd_fifo (
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .core_flush  (core_flush),
    .flush_req   (flush_req),
    .cf_push     (cf_push),
    .cf_op       (cf_op),
    .cf_addr     (cf_addr),
    .cf_full     (cf_full),
    .clk_media   (clk_media),
    .rst_media   (rst_media),
    .media_flush (media_flush),
    .mc_valid    (mc_valid),
    .mc_op       (mc_op),
    .mc_addr     (mc_addr),
    .mc_pop      (mc_pop)
  );

  wpq_media_port u_media_port (
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .core_flush      (core_flush),
    .wf_push         (wf_push),
    .wf_data         (wf_data),
    .wf_room         (wf_room),
    .rf_avail        (rf_avail),
    .rf_pop          (rf_pop),
    .rf_data         (rf_data),
    .rf_data_valid   (rf_data_valid),
    .wr_done         (wr_done),
    .cp_done         (cp_done),
    .clk_media       (clk_media),
    .rst_media       (rst_media),
    .core_rst_seen   (core_rst_seen_media),
    .flush_req       (flush_req),
    .flush_ack       (flush_ack),
    .media_flush     (media_flush),
    .mc_valid        (mc_valid),
    .mc_op           (mc_op),
    .mc_addr         (mc_addr),
    .mc_pop          (mc_pop),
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
    .media_rd_data   (media_rd_data)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  wpq_ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .rst_ring       (rst_ring),
    .core_rst_seen  (core_rst_seen),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .rg_req         (rg_req),
    .rg_write       (rg_write),
    .rg_addr        (rg_addr),
    .rg_wdata       (rg_wdata),
    .rg_ack         (rg_ack),
    .rg_rdata       (rg_rdata),
    .rg_status      (rg_status),
    .core_busy      (core_busy)
  );

  wpq_csr #(
    .ENTRIES (ENTRIES)
  ) u_csr (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .core_flush       (core_flush),
    .core_reset_flush (core_reset_flush),
    .ring_rst_seen    (ring_rst_seen),
    .rg_req           (rg_req),
    .rg_write         (rg_write),
    .rg_addr          (rg_addr),
    .rg_wdata         (rg_wdata),
    .rg_ack           (rg_ack),
    .rg_rdata         (rg_rdata),
    .rg_status        (rg_status),
    .core_busy        (core_busy),
    .ctrl_enable      (ctrl_enable),
    .timeout_ticks    (timeout_ticks),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata),
    .init_start       (init_start),
    .used_count       (used_count),
    .init_busy        (init_busy),
    .copy_pending     (copy_pending),
    .reissue          (reissue),
    .wr_done          (wr_done),
    .rd_done          (rd_done),
    .copy_done        (copy_done)
  );

endmodule
