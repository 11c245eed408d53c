// FIFO read side, spy writes and replay of the input spy.
module capture_sequencer (
  input  logic         clk,             // gated core clock
  input  logic         rst,
  input  logic         fifo_rst,        // FIFO read side in reset
  input  logic         run,             // armed, past the arming cycle
  input  logic         arm,             // arming cycle
  input  logic         capture,
  input  logic         replay,
  // link FIFO
  input  logic         fifo_empty,
  input  logic [270:0] fifo_data,
  output logic         fifo_read,
  // reference pipeline rows
  output logic         row_valid,
  output logic [2:0]   row_index,
  output logic [11:0]  row_tag,
  output logic [255:0] row_data,
  // live crossing taken by the lane
  input  logic         live_valid,
  input  logic [11:0]  live_tag,
  // spies
  output logic         ispy_ce,
  output logic         ispy_we,
  output logic [7:0]   ispy_addr,
  output logic [127:0] ispy_wdata,
  input  logic [127:0] ispy_rdata,
  output logic         ospy_ce,
  output logic         ospy_we,
  output logic [5:0]   ospy_addr,
  // status
  output logic [3:0]   ispy_slot,
  output logic         ispy_wrapped,
  output logic [11:0]  ispy_tag,
  output logic [5:0]   ospy_slot,
  output logic         ospy_wrapped,
  output logic [11:0]  ospy_tag,
  output logic         replay_done,
  output logic         busy
);

  localparam logic [11:0] ORBIT_LENGTH = 12'd3564;
  localparam logic [5:0]  FINISH_CYCLES = 6'd48;

  // MODES
  logic capture_mode;
  logic capture_frame;   // a captured frame is in progress
  logic replaying;
  logic throttle;

  assign capture_mode = capture && !replay;
  assign throttle = capture_mode || capture_frame;

  // FIFO READ
  logic read_hold;
  logic row_from_fifo;

  assign fifo_read = !fifo_empty && !(throttle && read_hold);
  assign row_from_fifo = fifo_read && !replaying;

  always_ff @(posedge clk) begin
    if (rst || fifo_rst) begin
      read_hold <= 1'b0;
    end else begin
      read_hold <= fifo_read;
    end
  end

  // ROW REGISTER
  logic       row_loaded;
  logic       row_replayed;
  logic       row_feed;
  logic       replay_read;      // input spy read data is valid
  logic       replay_high;
  logic [2:0] replay_row;
  logic [11:0] replay_tag;

  always_ff @(posedge clk) begin
    if (rst || fifo_rst) begin
      row_loaded <= 1'b0;
      row_replayed <= 1'b0;
      row_feed <= 1'b0;
    end else begin
      row_loaded <= row_from_fifo || (replay_read && replay_high);
      row_replayed <= !row_from_fifo;
      row_feed <= run;
    end
    if (row_from_fifo) begin
      row_data <= fifo_data[255:0];
      row_index <= fifo_data[258:256];
      row_tag <= fifo_data[270:259];
    end else if (replay_read) begin
      if (replay_high) begin
        row_data[255:128] <= ispy_rdata;
      end else begin
        row_data[127:0] <= ispy_rdata;
      end
      row_index <= replay_row;
      row_tag <= replay_tag;
    end
  end

  assign row_valid = row_loaded && row_feed;

  // INPUT SPY CAPTURE
  logic       capture_row;
  logic       second_half;
  logic [2:0] expected_row;
  logic [3:0] ispy_count;
  logic       ispy_any;
  logic [5:0] finish_left;

  assign capture_row = row_loaded && !row_replayed &&
                       (row_index == 3'd0 ? capture_mode : (capture_frame && row_index == expected_row));

  always_ff @(posedge clk) begin
    if (rst || fifo_rst) begin
      capture_frame <= 1'b0;
      second_half <= 1'b0;
      expected_row <= 3'd0;
    end else begin
      if (row_loaded && !row_replayed) begin
        capture_frame <= capture_row && row_index != 3'd7;
        expected_row <= row_index + 3'd1;
      end
      // A frame under way when capture ends gets 48 cycles to reach row 7, so that the spy is quiet well
      // before the top hands it to AXI, however long the link stalls.
      if (arm || (!capture_mode && finish_left == 6'd0)) begin
        capture_frame <= 1'b0;
      end
      second_half <= capture_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || fifo_rst) begin
      finish_left <= 6'd0;
    end else if (capture_mode) begin
      finish_left <= FINISH_CYCLES;
    end else if (finish_left != 6'd0) begin
      finish_left <= finish_left - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ispy_count <= 4'd0;
      ispy_slot <= 4'd0;
      ispy_wrapped <= 1'b0;
      ispy_tag <= 12'd0;
      ispy_any <= 1'b0;
    end else if (second_half && row_index == 3'd7) begin
      ispy_count <= ispy_count + 4'd1;
      ispy_slot <= ispy_count;
      ispy_tag <= row_tag;
      ispy_any <= 1'b1;
      if (ispy_count == 4'd15) begin
        ispy_wrapped <= 1'b1;
      end
    end
  end

  // REPLAY
  logic        capture_seen;
  logic        replay_start;
  logic [1:0]  setup;            // two cycles to form the first tag
  logic [12:0] first_tag;
  logic [3:0]  replay_slot;
  logic [4:0]  replay_step;      // 28 cycles per crossing
  logic        replay_issue;

  assign replay_start = capture && !capture_seen && replay && run;
  assign replay_issue = replaying && setup == 2'd0 && !replay_step[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_seen <= 1'b0;
      replaying <= 1'b0;
      setup <= 2'd0;
      replay_done <= 1'b0;
      replay_slot <= 4'd0;
      replay_step <= 5'd0;
      replay_tag <= 12'd0;
      first_tag <= 13'd0;
    end else begin
      capture_seen <= capture;
      if (arm) begin
        replay_done <= 1'b0;
      end

      if (replay_start) begin
        if (ispy_any) begin
          replaying <= 1'b1;
          setup <= 2'd2;
        end else begin
          replay_done <= 1'b1;
        end
        replay_slot <= ispy_wrapped ? ispy_slot + 4'd1 : 4'd0;
        replay_step <= 5'd0;
        first_tag <= {1'b0, ispy_tag} - {9'd0, ispy_wrapped ? 4'd15 : ispy_slot};
      end else if (!capture || !run) begin
        replaying <= 1'b0;
        setup <= 2'd0;
      end else if (replaying) begin
        if (setup == 2'd2) begin
          setup <= 2'd1;
          replay_tag <= first_tag[12] ? first_tag[11:0] + ORBIT_LENGTH : first_tag[11:0];
        end else if (setup == 2'd1) begin
          setup <= 2'd0;
        end else if (replay_step == 5'd27) begin
          replay_step <= 5'd0;
          if (replay_slot == ispy_slot) begin
            replaying <= 1'b0;
            replay_done <= 1'b1;
          end else begin
            replay_slot <= replay_slot + 4'd1;
            replay_tag <= (replay_tag == ORBIT_LENGTH - 12'd1) ? 12'd0 : replay_tag + 12'd1;
          end
        end else begin
          replay_step <= replay_step + 5'd1;
        end
      end
    end
  end

  // Read data is valid in the cycle after the access is on the port.
  always_ff @(posedge clk) begin
    if (rst || !replaying) begin
      replay_read <= 1'b0;
    end else begin
      replay_read <= ispy_ce && !ispy_we;
    end
    replay_high <= ispy_addr[0];
    replay_row <= ispy_addr[3:1];
  end

  // INPUT SPY PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      ispy_ce <= 1'b0;
      ispy_we <= 1'b0;
    end else begin
      ispy_ce <= capture_row || second_half || replay_issue;
      ispy_we <= capture_row || second_half;
    end
    if (capture_row) begin
      ispy_addr <= {ispy_count, row_index, 1'b0};
      ispy_wdata <= row_data[127:0];
    end else if (second_half) begin
      ispy_addr <= {ispy_count, row_index, 1'b1};
      ispy_wdata <= row_data[255:128];
    end else if (replay_issue) begin
      ispy_addr <= {replay_slot, replay_step[3:0]};
    end
  end

  // OUTPUT SPY
  logic [5:0] ospy_count;
  logic       ospy_write;

  assign ospy_write = live_valid && capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      ospy_ce <= 1'b0;
      ospy_we <= 1'b0;
      ospy_count <= 6'd0;
      ospy_slot <= 6'd0;
      ospy_wrapped <= 1'b0;
      ospy_tag <= 12'd0;
    end else begin
      ospy_ce <= ospy_write;
      ospy_we <= ospy_write;
      if (ospy_write) begin
        ospy_count <= ospy_count + 6'd1;
        ospy_slot <= ospy_count;
        ospy_tag <= live_tag;
        if (ospy_count == 6'd63) begin
          ospy_wrapped <= 1'b1;
        end
      end
    end
    if (ospy_write) begin
      ospy_addr <= ospy_count;
    end
  end

  // DRAIN
  // The reference pipeline shows no occupancy, so the core gate is held open
  // for 63 cycles after the last row it was given.
  logic [5:0] drain_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= 6'd0;
    end else if (row_valid) begin
      drain_count <= 6'd63;
    end else if (drain_count != 6'd0) begin
      drain_count <= drain_count - 6'd1;
    end
  end

  assign busy = row_loaded || second_half || ispy_ce || ospy_ce || replaying ||
                replay_read || drain_count != 6'd0;

endmodule
