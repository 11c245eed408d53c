// Word compare of paired crossings and record selection, one record a cycle.
module word_comparator (
  input  logic         clk,              // gated core clock
  input  logic         rst,
  input  logic         live_load,        // live words are replaced at this edge
  input  logic [255:0] live_words,
  input  logic         event_valid,
  input  logic         event_live_only,
  input  logic [11:0]  event_tag,
  input  logic [255:0] event_ref_words,
  input  logic         aged_valid,
  input  logic [11:0]  aged_tag,         // held until the next age-out
  input  logic [31:0]  aged_word,
  output logic         record_valid,     // registered
  output logic [80:0]  record_data,      // {kind, index, tag, expected, live}
  output logic [3:0]   lost,             // records abandoned last cycle
  output logic         mismatch,
  output logic         busy
);

  localparam logic [1:0] KIND_WORD = 2'd1;
  localparam logic [1:0] KIND_REFERENCE = 2'd2;
  localparam logic [1:0] KIND_LIVE = 2'd3;

  // WORD COMPARE
  logic [7:0]  difference;
  logic        compare_valid;
  logic [7:0]  compare_mask;
  logic        compare_aged;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      difference[k] = live_words[32*k +: 32] != event_ref_words[32*k +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_aged <= 1'b0;
    end else begin
      compare_valid <= event_valid && (event_live_only || difference != 8'd0);
      compare_aged <= aged_valid;
    end
    compare_mask <= event_live_only ? 8'd1 : difference;
  end

  // RECORD SELECTION
  // Word records go out lowest index first. An aged-out reference waits until
  // no word record is waiting and then takes the next cycle, so it uses the
  // free cycle that the 9-cycle live spacing leaves after eight word records.
  // A new live crossing replaces the held live words, so any records of the
  // previous crossing still waiting then are abandoned and counted as drops.
  logic [7:0]  remaining;
  logic [7:0]  select_mask;
  logic [7:0]  lowest;
  logic [7:0]  rest;
  logic [2:0]  index;
  logic [31:0] live_word;
  logic [31:0] ref_word;
  logic [3:0]  rest_count;
  logic        aged_waiting;
  logic        aged_send;

  assign select_mask = compare_valid ? compare_mask : remaining;
  assign lowest = select_mask & (~select_mask + 8'd1);
  assign rest = select_mask & ~lowest;
  assign aged_send = (compare_aged || aged_waiting) && select_mask == 8'd0;

  always_comb begin
    index = 3'd0;
    live_word = '0;
    ref_word = '0;
    for (int k = 0; k < 8; k++) begin
      if (lowest[k]) begin
        index = 3'(k);
      end
      live_word = live_word | ({32{lowest[k]}} & live_words[32*k +: 32]);
      ref_word = ref_word | ({32{lowest[k]}} & event_ref_words[32*k +: 32]);
    end
  end

  always_comb begin
    rest_count = 4'd0;
    for (int k = 0; k < 8; k++) begin
      rest_count = rest_count + {3'd0, rest[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= aged_send || select_mask != 8'd0;
    end
    if (aged_send) begin
      record_data <= {KIND_REFERENCE, 3'd0, aged_tag, aged_word, 32'd0};
    end else begin
      record_data <= {event_live_only ? KIND_LIVE : KIND_WORD, index, event_tag, ref_word, live_word};
    end
  end

  // The buffer holds the aged tag and word only until its next age-out, which
  // comes with the next reference, at least 20 cycles later. A waiting record
  // overtaken by one is counted as a drop.
  always_ff @(posedge clk) begin
    if (rst) begin
      aged_waiting <= 1'b0;
    end else begin
      aged_waiting <= (compare_aged || aged_waiting) && !aged_send;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 8'd0;
      lost <= 4'd0;
    end else if (live_load) begin
      remaining <= 8'd0;
      lost <= rest_count + {3'd0, compare_aged && aged_waiting};
    end else begin
      remaining <= rest;
      lost <= {3'd0, compare_aged && aged_waiting};
    end
  end

  // MISMATCH
  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= compare_valid || aged_send;
    end
  end

  assign busy = compare_valid || compare_aged || aged_waiting || record_valid || remaining != 8'd0 || mismatch ||
                lost != 4'd0;

endmodule
