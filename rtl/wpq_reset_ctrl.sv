// ============================================================================
// wpq_reset_ctrl.sv   reset synchronizers and core flush handshake
// ============================================================================

module wpq_reset_ctrl (
  input  logic clk_core,
  input  logic clk_media,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_media_n,
  input  logic rst_ring_n,
  input  logic scan_mode,

  // domain resets
  output logic rst_core,
  output logic rst_media,
  output logic rst_ring,

  // resets seen in other domains
  output logic media_rst_seen,
  output logic ring_rst_seen,
  output logic core_rst_seen,
  output logic core_rst_seen_media,

  // flush handshake
  output logic core_flush,
  output logic core_reset_flush,
  output logic flush_done,
  output logic flush_req,
  input  logic flush_ack
);

  logic flush_ack_seen;
  logic flush_leave;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  wpq_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .scan_mode   (scan_mode),
    .rst         (rst_core)
  );

  wpq_reset_sync u_media_reset (
    .clk         (clk_media),
    .rst_n_async (rst_media_n),
    .scan_mode   (scan_mode),
    .rst         (rst_media)
  );

  wpq_reset_sync u_ring_reset (
    .clk         (clk_ring),
    .rst_n_async (rst_ring_n),
    .scan_mode   (scan_mode),
    .rst         (rst_ring)
  );

  // media and ring resets in the core
  wpq_reset_sync u_media_reset_core (
    .clk         (clk_core),
    .rst_n_async (rst_media_n),
    .scan_mode   (scan_mode),
    .rst         (media_rst_seen)
  );

  wpq_reset_sync u_ring_reset_core (
    .clk         (clk_core),
    .rst_n_async (rst_ring_n),
    .scan_mode   (scan_mode),
    .rst         (ring_rst_seen)
  );

  // core reset in the ring
  wpq_reset_sync u_core_reset_ring (
    .clk         (clk_ring),
    .rst_n_async (rst_core_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst_seen)
  );

  // core reset in the media domain, where it stops the command pops before
  // flush_req arrives, since the core's pointers can arrive first
  wpq_reset_sync u_core_reset_media (
    .clk         (clk_media),
    .rst_n_async (rst_core_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst_seen_media)
  );

  // ==========================================================================
  // Flush handshake, core side
  // ==========================================================================

  // The synchronized acknowledge resets to 0. One still high from an earlier
  // flush means that the media side still holds its flush, which then serves
  // the new request as well.
  wpq_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_flush_ack_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (flush_ack),
    .q   (flush_ack_seen)
  );

  assign flush_leave = core_flush && !flush_req && !flush_ack_seen && !media_rst_seen;
  assign flush_done  = flush_leave;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_flush       <= 1'b1;
      core_reset_flush <= 1'b1;
      flush_req        <= 1'b1;
    end else if (media_rst_seen) begin
      core_flush       <= 1'b1;
      flush_req        <= 1'b1;
    end else if (flush_leave) begin
      core_flush       <= 1'b0;
      core_reset_flush <= 1'b0;
    end else if (core_flush && flush_req && flush_ack_seen) begin
      flush_req        <= 1'b0;
    end
  end

endmodule
