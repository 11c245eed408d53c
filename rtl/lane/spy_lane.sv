// One castres-spy lane: link capture, reference, alignment and mismatch records.
module spy_lane #(
  parameter int ALIGN_DEPTH = 2
) (
  input  logic         lnk_clk,
  input  logic         lnk_rst_n,
  input  logic [255:0] lnk_data,
  input  logic         lnk_valid,
  input  logic [255:0] live_data,
  input  logic [11:0]  live_tag,
  input  logic         live_valid,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         ispy_ce,
  output logic         ispy_we,
  output logic [7:0]   ispy_addr,
  output logic [127:0] ispy_wdata,
  input  logic [127:0] ispy_rdata,
  output logic         ospy_ce,
  output logic         ospy_we,
  output logic [5:0]   ospy_addr,
  output logic [255:0] ospy_wdata,
  output logic         rec_valid,
  output logic [80:0]  rec_data,
  input  logic         rec_ready,
  output logic         mismatch,
  input  logic         cfg_run,
  input  logic         cfg_capture,
  input  logic         cfg_replay,
  input  logic [9:0]   cfg_threshold,
  output logic         sts_framed,
  output logic         sts_locked,
  output logic         sts_synced,
  output logic         sts_replay_done,
  output logic         sts_idle,
  output logic [3:0]   sts_ispy_slot,
  output logic         sts_ispy_wrapped,
  output logic [11:0]  sts_ispy_tag,
  output logic [5:0]   sts_ospy_slot,
  output logic         sts_ospy_wrapped,
  output logic [11:0]  sts_ospy_tag,
  output logic [15:0]  sts_drops,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCKS AND RESETS
  logic core_rst;
  logic lnk_rst;
  logic core_gclk;
  logic lnk_gclk;
  logic core_request;
  logic lnk_request;
  logic core_closing;

  lane_clocking u_clocking (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lnk_clk      (lnk_clk),
    .lnk_rst_n    (lnk_rst_n),
    .scan_en      (scan_en),
    .core_request (core_request),
    .lnk_request  (lnk_request),
    .core_rst     (core_rst),
    .lnk_rst      (lnk_rst),
    .core_gclk    (core_gclk),
    .lnk_gclk     (lnk_gclk),
    .core_closing (core_closing)
  );

  // CONFIGURATION
  logic       run_registered;   // on the ungated clock, so it can open the gate
  logic       run_seen;
  logic       run;
  logic       arm;
  logic       capture;
  logic       replay;
  logic [9:0] threshold;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      run_registered <= 1'b0;
    end else begin
      run_registered <= cfg_run;
    end
  end

  always_ff @(posedge core_gclk) begin
    if (core_rst) begin
      run_seen <= 1'b0;
      capture <= 1'b0;
      replay <= 1'b0;
    end else begin
      run_seen <= run_registered;
      capture <= cfg_capture;
      replay <= cfg_replay;
    end
    threshold <= cfg_threshold;
  end

  assign arm = run_registered && !run_seen;
  assign run = run_registered && run_seen;

  // LINK CAPTURE
  logic         lnk_run;
  logic         wr_en;
  logic [270:0] wr_data;
  logic         wr_full;
  logic         wr_fifo_rst;
  logic         lnk_framed;
  logic         lnk_locked;
  logic         lnk_active;
  logic         lnk_gate_request;

  sync_cell u_run_sync (
    .clk (lnk_clk),
    .d   (run_registered),
    .q   (lnk_run)
  );

  link_capture u_link_capture (
    .clk          (lnk_clk),
    .rst          (lnk_rst),
    .lnk_data     (lnk_data),
    .lnk_valid    (lnk_valid),
    .run          (lnk_run),
    .fifo_rst     (wr_fifo_rst),
    .fifo_full    (wr_full),
    .wr_en        (wr_en),
    .wr_data      (wr_data),
    .framed       (lnk_framed),
    .locked       (lnk_locked),
    .active       (lnk_active),
    .gate_request (lnk_gate_request)
  );

  assign lnk_request = lnk_gate_request | wr_fifo_rst;

  // LINK FIFO
  logic         rd_en;
  logic [270:0] rd_data;
  logic         rd_empty;
  logic         rd_fifo_rst;

  link_fifo u_link_fifo (
    .lnk_clk     (lnk_clk),
    .lnk_gclk    (lnk_gclk),
    .lnk_rst     (lnk_rst),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_full     (wr_full),
    .wr_fifo_rst (wr_fifo_rst),
    .core_clk    (core_clk),
    .core_gclk   (core_gclk),
    .core_rst    (core_rst),
    .rd_en       (rd_en),
    .rd_data     (rd_data),
    .rd_empty    (rd_empty),
    .rd_fifo_rst (rd_fifo_rst)
  );

  // LINK STATUS
  logic framed;
  logic locked;
  logic link_active;

  sync_cell u_framed_sync (
    .clk (core_clk),
    .d   (lnk_framed),
    .q   (framed)
  );

  sync_cell u_locked_sync (
    .clk (core_clk),
    .d   (lnk_locked),
    .q   (locked)
  );

  sync_cell u_active_sync (
    .clk (core_clk),
    .d   (lnk_active),
    .q   (link_active)
  );

  // LANE INPUT REGISTER
  logic         live_registered;
  logic [255:0] live_words;
  logic [11:0]  live_crossing_tag;
  logic         live_take;
  logic [255:0] live_hold;

  always_ff @(posedge core_gclk) begin
    if (core_rst) begin
      live_registered <= 1'b0;
    end else begin
      live_registered <= live_valid && run_registered;
    end
    if (live_valid) begin
      live_words <= live_data;
      live_crossing_tag <= live_tag;
    end
  end

  assign live_take = live_registered && run;

  // Live words of the newest crossing, for the comparator and the output spy.
  always_ff @(posedge core_gclk) begin
    if (live_take) begin
      live_hold <= live_words;
    end
  end

  assign ospy_wdata = live_hold;

  // CAPTURE AND REPLAY
  logic         row_valid;
  logic [2:0]   row_index;
  logic [11:0]  row_tag;
  logic [255:0] row_data;
  logic [3:0]   ispy_slot;
  logic         ispy_wrapped;
  logic [11:0]  ispy_tag;
  logic [5:0]   ospy_slot;
  logic         ospy_wrapped;
  logic [11:0]  ospy_tag;
  logic         replay_done;
  logic         sequencer_busy;

  capture_sequencer u_sequencer (
    .clk          (core_gclk),
    .rst          (core_rst),
    .fifo_rst     (rd_fifo_rst),
    .run          (run),
    .arm          (arm),
    .capture      (capture),
    .replay       (replay),
    .fifo_empty   (rd_empty),
    .fifo_data    (rd_data),
    .fifo_read    (rd_en),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row_tag      (row_tag),
    .row_data     (row_data),
    .live_valid   (live_take),
    .live_tag     (live_crossing_tag),
    .ispy_ce      (ispy_ce),
    .ispy_we      (ispy_we),
    .ispy_addr    (ispy_addr),
    .ispy_wdata   (ispy_wdata),
    .ispy_rdata   (ispy_rdata),
    .ospy_ce      (ospy_ce),
    .ospy_we      (ospy_we),
    .ospy_addr    (ospy_addr),
    .ispy_slot    (ispy_slot),
    .ispy_wrapped (ispy_wrapped),
    .ispy_tag     (ispy_tag),
    .ospy_slot    (ospy_slot),
    .ospy_wrapped (ospy_wrapped),
    .ospy_tag     (ospy_tag),
    .replay_done  (replay_done),
    .busy         (sequencer_busy)
  );

  // REFERENCE PIPELINE
  // A FIFO reset drops the partial frame, so the pipeline is cleared once at
  // its start as well as on arming.
  logic         fifo_rst_seen;
  logic         pipeline_clear;
  logic         crossing_valid;
  logic [11:0]  crossing_tag;
  logic [255:0] crossing_words;

  always_ff @(posedge core_gclk) begin
    fifo_rst_seen <= rd_fifo_rst;
  end

  assign pipeline_clear = arm || (rd_fifo_rst && !fifo_rst_seen);

  ref_pipeline u_ref_pipeline (
    .clk             (core_gclk),
    .rst             (core_rst),
    .clear           (pipeline_clear),
    .threshold       (threshold),
    .row_valid       (row_valid),
    .row_index       (row_index),
    .row_tag         (row_tag),
    .row_data        (row_data),
    .crossing_valid  (crossing_valid),
    .crossing_tag    (crossing_tag),
    .crossing_words  (crossing_words)
  );

  // ALIGNMENT
  logic         event_valid;
  logic         event_live_only;
  logic [11:0]  event_tag;
  logic [255:0] event_ref_words;
  logic         aged_valid;
  logic [11:0]  aged_tag;
  logic [31:0]  aged_word;
  logic         synced;

  align_buffer #(
    .DEPTH (ALIGN_DEPTH)
  ) u_align_buffer (
    .clk             (core_gclk),
    .rst             (core_rst),
    .clear           (arm || !run_registered),
    .run             (run),
    .link_ok         (framed && locked),
    .ref_valid       (crossing_valid),
    .ref_tag         (crossing_tag),
    .ref_words       (crossing_words),
    .live_valid      (live_registered),
    .live_tag        (live_crossing_tag),
    .event_valid     (event_valid),
    .event_live_only (event_live_only),
    .event_tag       (event_tag),
    .event_ref_words (event_ref_words),
    .aged_valid      (aged_valid),
    .aged_tag        (aged_tag),
    .aged_word       (aged_word),
    .synced          (synced)
  );

  // COMPARE AND RECORDS
  logic        record_valid;
  logic [80:0] record_data;
  logic [3:0]  lost;
  logic        comparator_busy;
  logic [15:0] drops;
  logic        records_empty;

  word_comparator u_comparator (
    .clk             (core_gclk),
    .rst             (core_rst),
    .live_load       (live_take),
    .live_words      (live_hold),
    .event_valid     (event_valid),
    .event_live_only (event_live_only),
    .event_tag       (event_tag),
    .event_ref_words (event_ref_words),
    .aged_valid      (aged_valid),
    .aged_tag        (aged_tag),
    .aged_word       (aged_word),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .lost            (lost),
    .mismatch        (mismatch),
    .busy            (comparator_busy)
  );

  record_fifo u_record_fifo (
    .clk         (core_gclk),
    .rst         (core_rst),
    .clear_drops (arm),
    .in_valid    (record_valid),
    .in_data     (record_data),
    .lost        (lost),
    .out_valid   (rec_valid),
    .out_data    (rec_data),
    .out_ready   (rec_ready),
    .drops       (drops),
    .empty       (records_empty)
  );

  // GATE REQUESTS
  // Disarm keeps the core gate open until the FIFO, the link side and the
  // record path have drained. A running link side stops within about 20
  // cycles of the disarm, so the core side waits for it for 63 cycles only,
  // and a link whose clock has stopped cannot keep the lane busy.
  logic [5:0] link_wait;

  always_ff @(posedge core_gclk) begin
    if (core_rst || run_registered) begin
      link_wait <= 6'd63;
    end else if (link_wait != 6'd0) begin
      link_wait <= link_wait - 6'd1;
    end
  end

  assign core_request = cfg_run || run_registered || run_seen || rd_fifo_rst || !rd_empty ||
                        (link_active && link_wait != 6'd0) || sequencer_busy || live_registered ||
                        event_valid || aged_valid || comparator_busy || !records_empty;

  // STATUS
  always_ff @(posedge core_clk) begin
    sts_framed <= framed;
    sts_locked <= locked;
    sts_synced <= synced;
    sts_replay_done <= replay_done;
    sts_idle <= core_closing;
    sts_ispy_slot <= ispy_slot;
    sts_ispy_wrapped <= ispy_wrapped;
    sts_ispy_tag <= ispy_tag;
    sts_ospy_slot <= ospy_slot;
    sts_ospy_wrapped <= ospy_wrapped;
    sts_ospy_tag <= ospy_tag;
    sts_drops <= drops;
  end

  assign scan_out = 8'd0;

endmodule
