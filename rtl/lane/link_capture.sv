// Link word register, framing, tag tracking and FIFO write control.
module link_capture (
  input  logic         clk,           // ungated link clock
  input  logic         rst,
  input  logic [255:0] lnk_data,
  input  logic         lnk_valid,
  input  logic         run,           // cfg_run synchronized to the link clock
  input  logic         fifo_rst,      // FIFO write side in reset
  input  logic         fifo_full,
  output logic         wr_en,
  output logic [270:0] wr_data,       // {tag, row, word}
  output logic         framed,
  output logic         locked,
  output logic         active,        // armed or finishing a frame
  output logic         gate_request
);

  // INPUT REGISTER
  logic         word_valid;
  logic [255:0] word;
  logic         armed;
  logic         frame_open;           // rows 1 to 7 of a written frame pending, until disarm

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= lnk_valid;
    end
    if (lnk_valid) begin
      word[15] <= lnk_data[15];
      word[31] <= lnk_data[31];
    end
    if (lnk_valid && gate_request) begin
      word[14:0] <= lnk_data[14:0];
      word[30:16] <= lnk_data[30:16];
      word[255:32] <= lnk_data[255:32];
    end
  end

  // FRAMING
  logic       mark;
  logic       bc0;
  logic [2:0] row_count;
  logic [2:0] row;
  logic       row_ok;
  logic       frame_lost;

  assign mark = word[15];
  assign bc0 = word[31];
  assign row = framed ? row_count : 3'd0;
  assign row_ok = word_valid && (framed ? (mark == (row_count == 3'd0)) : mark);
  assign frame_lost = word_valid && framed && !row_ok;

  // TAG
  logic [11:0] tag;
  logic [11:0] tag_next;
  logic        locked_next;

  always_comb begin
    tag_next = tag;
    locked_next = locked;
    if (frame_lost) begin
      locked_next = 1'b0;
    end else if (row_ok && row == 3'd0) begin
      if (bc0) begin
        tag_next = 12'd0;
        locked_next = 1'b1;
      end else if (locked) begin
        tag_next = tag + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      framed <= 1'b0;
      row_count <= 3'd0;
      locked <= 1'b0;
      tag <= 12'd0;
    end else begin
      if (frame_lost) begin
        framed <= 1'b0;
        row_count <= 3'd0;
      end else if (row_ok) begin
        framed <= 1'b1;
        row_count <= row + 3'd1;
      end
      locked <= locked_next;
      tag <= tag_next;
    end
  end

  // FIFO WRITE
  logic start_frame;

  assign start_frame = row_ok && row == 3'd0 && locked_next && armed && run;
  assign wr_en = row_ok && !fifo_rst && !fifo_full && (row == 3'd0 ? start_frame : frame_open);
  assign wr_data = {tag_next, row, word};

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      frame_open <= 1'b0;
      active <= 1'b0;
    end else begin
      armed <= run;
      if (fifo_rst || frame_lost || !run) begin
        frame_open <= 1'b0;
      end else if (row_ok) begin
        frame_open <= (row == 3'd0) ? start_frame : (frame_open && row != 3'd7);
      end
      active <= run | armed | frame_open;
    end
  end

  // The gate enable is registered, so the request must lead every write by one
  // cycle. armed follows run by a cycle, and frame_open is preceded by a row 0 write.
  assign gate_request = run | armed | frame_open | wr_en;

endmodule
