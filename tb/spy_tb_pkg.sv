package spy_tb_pkg;

  localparam int LANES = 8;
  localparam int ROWS = 8;
  localparam int PHIS = 16;
  localparam int ORBIT = 3564;

  localparam logic [1:0] KIND_WORD = 2'd1;
  localparam logic [1:0] KIND_REFERENCE = 2'd2;
  localparam logic [1:0] KIND_LIVE = 2'd3;

  typedef logic [255:0] row_t;

  // TOWER FIELDS
  function automatic logic [9:0] tower_energy(row_t row, int phi);
    return row[16 * phi +: 10];
  endfunction

  function automatic logic [4:0] tower_flags(row_t row, int phi);
    return row[16 * phi + 10 +: 5];
  endfunction

  // CLUSTERING
  // Rows are passed as a packed frame, row r at [256r+255:256r].
  function automatic logic [255:0] cluster_words(logic [2047:0] frame, logic [9:0] threshold);
    int energy [ROWS][PHIS];
    int flags [ROWS][PHIS];
    int seed_sum [84];
    int seed_eta [84];
    int seed_phi [84];
    int seed_count;
    logic [255:0] words;
    /*verilator no_inline_task*/
    seed_count = 0;
    words = '0;
    /*verilator unroll_disable*/
    for (int e = 0; e < ROWS; e++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PHIS; p++) begin
        energy[e][p] = int'(frame[256 * e + 16 * p +: 10]);
        flags[e][p] = int'(frame[256 * e + 16 * p + 10 +: 5]);
      end
    end

    // seed test, scanned in tie-break order
    /*verilator unroll_disable*/
    for (int e = 1; e <= 6; e++) begin
      /*verilator unroll_disable*/
      for (int p = 1; p <= 14; p++) begin
        int centre;
        bit seed;
        int sum;
        centre = energy[e][p];
        seed = centre > energy[e-1][p-1] && centre > energy[e-1][p] && centre > energy[e-1][p+1] &&
               centre > energy[e][p-1] && centre >= energy[e][p+1] && centre >= energy[e+1][p-1] &&
               centre >= energy[e+1][p] && centre >= energy[e+1][p+1] && centre >= int'(threshold);
        if (seed) begin
          sum = 0;
          /*verilator unroll_disable*/
          for (int de = -1; de <= 1; de++)
            for (int dp = -1; dp <= 1; dp++)
              sum += energy[e+de][p+dp];
          seed_sum[seed_count] = sum;
          seed_eta[seed_count] = e;
          seed_phi[seed_count] = p;
          seed_count++;
        end
      end
    end

    // ranking: stable selection keeps eta then phi order on equal sums
    /*verilator unroll_disable*/
    for (int k = 0; k < 8 && k < seed_count; k++) begin
      int best;
      int e;
      int p;
      logic [4:0] merged;
      best = -1;
      /*verilator unroll_disable*/
      for (int s = 0; s < seed_count; s++)
        if (seed_sum[s] >= 0 && (best < 0 || seed_sum[s] > seed_sum[best]))
          best = s;
      e = seed_eta[best];
      p = seed_phi[best];
      merged = '0;
      /*verilator unroll_disable*/
      for (int de = -1; de <= 1; de++)
        for (int dp = -1; dp <= 1; dp++)
          merged |= 5'(flags[e+de][p+dp]);
      words[32 * k +: 32] = {1'b1, 14'(seed_sum[best]), 3'(e), 4'(p), merged, 5'(energy[e][p] >> 5)};
      seed_sum[best] = -1;
    end
    return words;
  endfunction

  // RECORDS
  function automatic logic [127:0] make_record(logic [1:0] kind, logic [11:0] tag, logic [2:0] index,
                                               logic [31:0] live_word, logic [31:0] expected_word,
                                               logic [2:0] lane);
    logic [127:0] record;
    record = '0;
    record[31:0] = live_word;
    record[63:32] = expected_word;
    record[75:64] = tag;
    record[78:76] = index;
    record[80:79] = kind;
    record[83:81] = lane;
    return record;
  endfunction

  function automatic string record_text(logic [127:0] record);
    return $sformatf("lane %0d kind %0d tag %0d word %0d live %08h expected %08h%s", record[83:81],
                     record[80:79], record[75:64], record[78:76], record[31:0], record[63:32],
                     record[127:84] != 0 ? " (upper bits set)" : "");
  endfunction

  // FRAMING
  // One framing and tag tracker as the specification describes it.
  class framer;
    bit framed;
    int row;
    bit tag_valid;
    int tag;
    bit frame_good;
    logic [2047:0] frame;
    int frame_tag;

    function void reset();
      frame_tag = 0;
      framed = 0;
      row = 0;
      tag_valid = 0;
      tag = 0;
      frame_good = 0;
    endfunction

    function new();
      reset();
    endfunction

    // Returns 1 when the word completes a whole frame written under a valid tag.
    function bit take(row_t word);
      bit mark;
      bit bc0;
      mark = word[15];
      bc0 = word[31];
      if (!framed) begin
        if (!mark)
          return 0;
        framed = 1;
        row = 0;
      end else if ((row == 0) != mark) begin
        framed = 0;
        tag_valid = 0;
        frame_good = 0;
        row = 0;
        return 0;
      end
      if (row == 0) begin
        if (bc0) begin
          tag = 0;
          tag_valid = 1;
        end else if (tag_valid) begin
          tag = (tag + 1) % 4096;
        end
        frame_good = tag_valid;
        frame_tag = tag;
      end
      frame[256 * row +: 256] = word;
      if (row == 7) begin
        row = 0;
        return frame_good;
      end
      row++;
      return 0;
    endfunction
  endclass

  // ALIGNMENT AND RECORDS
  typedef struct {
    real due;
    logic [11:0] tag;
    logic [255:0] words;
    int index;
    int age;
  } crossing_t;


  // Live path changes, applied by live crossing index (first to last)
  localparam int PLAN_XOR = 0;
  localparam int PLAN_DROP = 1;
  localparam int PLAN_TAG = 2;
  localparam int PLAN_SHIFT = 3;

  typedef struct {
    int first;
    int last;
    int kind;
    logic [255:0] mask;
    int value;
  } plan_t;

  // A crossing from the vector file, with the change made to its live crossing
  typedef struct {
    logic [2047:0] frame;
    logic [255:0] words;
    logic [255:0] flip;
    bit drop;
  } vector_t;

  // RECORD PATH
  // One full-rate register slice of the spine, a skid entry behind the output register.
  typedef struct {
    bit out_valid;
    logic [127:0] out;
    bit skid_valid;
    logic [127:0] skid;
    bit in_ready;
  } slice_t;

  function automatic slice_t slice_empty();
    slice_t slice;
    slice.out_valid = 0;
    slice.out = '0;
    slice.skid_valid = 0;
    slice.skid = '0;
    slice.in_ready = 1;
    return slice;
  endfunction

  function automatic slice_t slice_step(slice_t slice, bit in_valid, logic [127:0] in_data, bit out_ready);
    slice_t next;
    bit take;
    bit advance;
    bit skid_next;
    next = slice;
    take = in_valid && slice.in_ready;
    advance = out_ready || !slice.out_valid;
    skid_next = advance ? 1'b0 : (slice.skid_valid || take);
    if (advance) begin
      next.out_valid = slice.skid_valid || take;
      next.out = slice.skid_valid ? slice.skid : in_data;
    end
    if (!slice.skid_valid && take)
      next.skid = in_data;
    next.skid_valid = skid_next;
    next.in_ready = !skid_next;
    return next;
  endfunction

  typedef struct {
    logic [127:0] record;
    int unsigned written;
  } path_record_t;

  // Reference side of one lane: the alignment buffer and the records it gives.
  class lane_model;
    int lane;
    int depth;
    crossing_t buffer[$];
    bit synced;
    bit running;
    logic [127:0] expected[$];
    int paired;

    // link source
    bit link_on;
    int bc;
    int orbit;
    bit force_bc0;
    bit skip_bc0;
    int row_out;
    logic [2047:0] frame;
    logic [256:0] raw[$];
    int stall_left;
    int stall_row;
    int stall_len;
    int stall_frames;
    bit stall_done;
    int release_row;
    int halt_row;
    int stall_index;
    int stall_index_len;
    int reset_cycles;
    int reset_len;
    int hold;
    framer live_framer;
    framer spy_framer;
    real spy_row0_time;
    bit link_armed;
    real link_armed_since;
    bit replaying;
    bit reset_auto;
    bit quiet;
    bit live_mute;
    vector_t vectors[$];
    vector_t live_vectors[$];
    vector_t spy_vectors[$];

    // live path
    int live_count;
    int drift;
    plan_t plans[$];
    crossing_t refs[$];
    crossing_t lives[$];

    // histories
    logic [2047:0] frames[$];
    logic [11:0] frame_tags[$];
    crossing_t sent[$];

    function new(int lane_number, int align_depth);
      lane = lane_number;
      depth = align_depth;
      synced = 0;
      running = 0;
      paired = 0;
      link_on = 0;
      bc = 0;
      force_bc0 = 0;
      skip_bc0 = 0;
      row_out = 0;
      stall_left = 0;
      stall_len = 0;
      stall_frames = 0;
      stall_done = 0;
      reset_cycles = 0;
      reset_len = 0;
      hold = 0;
      spy_row0_time = 0.0;
      link_armed = 0;
      link_armed_since = 0.0;
      replaying = 0;
      reset_auto = 0;
      quiet = 0;
      live_mute = 0;
      live_count = 0;
      drift = 0;
      orbit = ORBIT;
      release_row = -1;
      halt_row = -1;
      stall_index = -1;
      stall_index_len = 0;
      stall_row = -1;
      live_framer = new();
      spy_framer = new();
    endfunction

    function void add(logic [127:0] record);
      expected.push_back(record);
    endfunction

    // While the link side is unframed or its tag invalid the buffer is held empty and unsynchronized.
    function void lost();
      buffer.delete();
      refs.delete();
      synced = 0;
    endfunction

    function void arm();
      expected.delete();
      buffer.delete();
      synced = 0;
      running = 1;
    endfunction

    function void stop();
      buffer.delete();
      running = 0;
    endfunction

    function void unsync();
      synced = 0;
    endfunction

    // A reference crossing reaches the buffer. Live crossings of the same cycle see it, and the entries stored
    // before it age only after those lookups.
    function void store(crossing_t item);
      if (!running)
        return;
      item.age = -1;
      buffer.push_back(item);
    endfunction

    // End of a cycle: every entry ages by the references stored after it, and those reaching the depth leave.
    function int age_out();
      int arrived;
      int gave;
      arrived = 0;
      gave = 0;
      for (int k = buffer.size() - 1; k >= 0; k--) begin
        if (buffer[k].age < 0) begin
          buffer[k].age = arrived;
          arrived++;
        end else begin
          buffer[k].age += arrived;
        end
      end
      while (buffer.size() > 0 && buffer[0].age >= depth) begin
        add(make_record(KIND_REFERENCE, buffer[0].tag, 3'd0, 32'd0, buffer[0].words[31:0], 3'(lane)));
        void'(buffer.pop_front());
        synced = 1;
        gave++;
      end
      return gave;
    endfunction

    // A live crossing reaches the lane port; returns 1 for a word mismatch, 2 for an unpaired live.
    function int live(logic [11:0] tag, logic [255:0] words);
      int hit;
      if (!running)
        return 0;
      hit = -1;
      foreach (buffer[k])
        if (hit < 0 && buffer[k].tag == tag)
          hit = k;
      if (hit < 0) begin
        if (!synced)
          return 0;
        add(make_record(KIND_LIVE, tag, 3'd0, words[31:0], 32'd0, 3'(lane)));
        return 2;
      end
      synced = 1;
      paired++;
      begin
        logic [255:0] expected_words;
        bit differs;
        expected_words = buffer[hit].words;
        buffer.delete(hit);
        differs = 0;
        /*verilator unroll_disable*/
        for (int w = 0; w < 8; w++) begin
          if (words[32 * w +: 32] != expected_words[32 * w +: 32]) begin
            add(make_record(KIND_WORD, tag, 3'(w), words[32 * w +: 32], expected_words[32 * w +: 32],
                            3'(lane)));
            differs = 1;
          end
        end
        if (differs)
          return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
