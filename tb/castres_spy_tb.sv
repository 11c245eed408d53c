`timescale 1ns/1ps
module castres_spy_tb;
  import spy_tb_pkg::*;

  // BENCH SETTINGS
  localparam int ALIGN_DEPTH = 2;
  localparam int REF_LATENCY = 17;          // core cycles from driving row 7 on the link to the alignment buffer
  localparam int LIVE_LEAD = 10;            // live crossings trail their latest reference by this much
  localparam int LIVE_OFFSET = REF_LATENCY + LIVE_LEAD;
  localparam int CONTROL_LATENCY = 4;       // core cycles from a command to the lanes
  localparam int REPLAY_LIVE_OFFSET = 70;   // core cycles from capture start to the first replayed live crossing
  localparam int LINK_HOLD = 8;             // link cycles after a link reset in which words may still be ignored
  localparam int AXI_TIMEOUT = 3000;        // core cycles
  localparam int REACH_CYCLES = 70;         // a memory is reachable 64 cycles after its state begins
  localparam int CROSSING = 28;
  localparam int HISTORY = 1000;            // frames and live crossings kept per lane
  localparam int LINK_HALF_PS [LANES] = '{1559, 1558, 1557, 1559, 1556, 1558, 1559, 1557};
  localparam int LINK_PHASE_PS [LANES] = '{0, 410, 1220, 2030, 640, 2850, 1790, 2400};

  // ADDRESS MAP
  localparam logic [15:0] REG_CTRL = 16'hE000;
  localparam logic [15:0] REG_COMMAND = 16'hE004;
  localparam logic [15:0] REG_STATE = 16'hE008;
  localparam logic [15:0] REG_IRQ = 16'hE00C;
  localparam logic [15:0] REG_THRESHOLD = 16'hE010;
  localparam logic [15:0] REG_RECORD_COUNT = 16'hE014;
  localparam logic [15:0] REG_RECORD_DROPS = 16'hE018;

  localparam int DISARMED = 0;
  localparam int ARMED = 1;
  localparam int CAPTURING = 2;
  localparam int FROZEN = 3;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int CONTROL_ARM = 0;
  localparam int CONTROL_STOP = 1;
  localparam int CONTROL_REPLAY = 2;

  function automatic logic [15:0] lane_status(int lane);
    return 16'hE040 + 16'(16 * lane);
  endfunction

  function automatic logic [15:0] lane_input_spy(int lane);
    return 16'hE044 + 16'(16 * lane);
  endfunction

  function automatic logic [15:0] lane_output_spy(int lane);
    return 16'hE048 + 16'(16 * lane);
  endfunction

  function automatic logic [15:0] input_spy_address(int lane, int slot, int row, int half, int dword);
    return 16'((lane << 12) | ((slot & 15) << 8) | (row << 5) | (half << 4) | (dword << 2));
  endfunction

  function automatic logic [15:0] output_spy_address(int lane, int slot, int dword);
    return 16'(16'h8000 | (lane << 11) | ((slot & 63) << 5) | (dword << 2));
  endfunction

  function automatic logic [15:0] bank_address(int record, int dword);
    return 16'(16'hC000 | ((record & 1) << 12) | ((record >> 1) << 4) | (dword << 2));
  endfunction

  // PORTS
  logic core_clk;
  logic core_rst_n;
  logic axi_phase;
  logic axi_rst_n;
  logic lnk_clk [LANES];
  logic lnk_rst_n [LANES];
  logic [255:0] lnk_data [LANES];
  logic lnk_valid [LANES];
  logic [255:0] live_data [LANES];
  logic [11:0] live_tag [LANES];
  logic live_valid [LANES];
  logic tc_arm;
  logic tc_crossing_zero;
  logic tc_irq;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  castres_spy dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .axi_phase(axi_phase), .axi_rst_n(axi_rst_n),
    .lnk_clk0(lnk_clk[0]), .lnk_rst_n0(lnk_rst_n[0]), .lnk_data0(lnk_data[0]), .lnk_valid0(lnk_valid[0]),
    .lnk_clk1(lnk_clk[1]), .lnk_rst_n1(lnk_rst_n[1]), .lnk_data1(lnk_data[1]), .lnk_valid1(lnk_valid[1]),
    .lnk_clk2(lnk_clk[2]), .lnk_rst_n2(lnk_rst_n[2]), .lnk_data2(lnk_data[2]), .lnk_valid2(lnk_valid[2]),
    .lnk_clk3(lnk_clk[3]), .lnk_rst_n3(lnk_rst_n[3]), .lnk_data3(lnk_data[3]), .lnk_valid3(lnk_valid[3]),
    .lnk_clk4(lnk_clk[4]), .lnk_rst_n4(lnk_rst_n[4]), .lnk_data4(lnk_data[4]), .lnk_valid4(lnk_valid[4]),
    .lnk_clk5(lnk_clk[5]), .lnk_rst_n5(lnk_rst_n[5]), .lnk_data5(lnk_data[5]), .lnk_valid5(lnk_valid[5]),
    .lnk_clk6(lnk_clk[6]), .lnk_rst_n6(lnk_rst_n[6]), .lnk_data6(lnk_data[6]), .lnk_valid6(lnk_valid[6]),
    .lnk_clk7(lnk_clk[7]), .lnk_rst_n7(lnk_rst_n[7]), .lnk_data7(lnk_data[7]), .lnk_valid7(lnk_valid[7]),
    .live_data0(live_data[0]), .live_tag0(live_tag[0]), .live_valid0(live_valid[0]),
    .live_data1(live_data[1]), .live_tag1(live_tag[1]), .live_valid1(live_valid[1]),
    .live_data2(live_data[2]), .live_tag2(live_tag[2]), .live_valid2(live_valid[2]),
    .live_data3(live_data[3]), .live_tag3(live_tag[3]), .live_valid3(live_valid[3]),
    .live_data4(live_data[4]), .live_tag4(live_tag[4]), .live_valid4(live_valid[4]),
    .live_data5(live_data[5]), .live_tag5(live_tag[5]), .live_valid5(live_valid[5]),
    .live_data6(live_data[6]), .live_tag6(live_tag[6]), .live_valid6(live_valid[6]),
    .live_data7(live_data[7]), .live_tag7(live_tag[7]), .live_valid7(live_valid[7]),
    .tc_arm(tc_arm), .tc_crossing_zero(tc_crossing_zero), .tc_irq(tc_irq),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready), .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready), .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name;
  real period_ns;
  int unsigned core_cycle = 0;
  real core_edge_time = 0.0;
  bit finished = 0;
  bit debug = 0;
  bit started = 0;
  bit known_tests [string] = '{"workload": 1, "idle": 1, "alignment": 1, "framing": 1, "resets": 1, "storm": 1,
                               "axi": 1, "replay": 1, "drain": 1, "lanereset": 1, "vectors": 1,
                               "stalls": 1, "calibrate": 1};

  task automatic fail(string message);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, message, $realtime);
      $finish;
    end
  endtask

  // CLOCKS
  initial begin
    real high;
    real low;
    int period_ps;
    period_ns = 0.891;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.891;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high = (period_ps / 2) / 1000.0;
    low = (period_ps - period_ps / 2) / 1000.0;
    core_clk = 0;
    #1;
    forever begin
      core_clk = 1;
      #(high);
      core_clk = 0;
      #(low);
    end
  end

  // A stopped link clock is held low from a falling edge of its source.
  logic lnk_source [LANES];
  bit link_stop [LANES] = '{default: 1'b0};
  bit link_running [LANES] = '{default: 1'b1};

  for (genvar i = 0; i < LANES; i++) begin : link_clocks
    link_clock_source source (.half_ps(LINK_HALF_PS[i]), .phase_ps(LINK_PHASE_PS[i]), .clk(lnk_source[i]));

    always @(negedge lnk_source[i])
      link_running[i] <= !link_stop[i];

    assign lnk_clk[i] = lnk_source[i] && link_running[i];
  end

  // The master's divider toggles the phase on every core cycle, so even core edges are AXI edges.
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_edge_time <= $realtime;
  end

  always @(negedge core_clk)
    axi_phase = core_cycle[0] == 1'b0;

  function automatic bit axi_edge_next();
    return core_cycle[0] == 1'b1;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic crossings(int count);
    cycles(CROSSING * count);
  endtask

  // MODEL STATE
  lane_model lanes [LANES];
  int arming = 0;
  bit irq_pending_model = 0;
  bit ctrl_irq_enable = 0;
  bit ctrl_replay = 0;
  logic [9:0] threshold_model = '0;
  logic [9:0] live_threshold = '0;
  logic [9:0] spy_threshold = '0;
  bit core_in_reset = 0;
  bit axi_in_reset = 0;
  bit junk_inputs = 0;
  int unsigned irq_checks[$];
  int irq_checked = 0;
  real capture_start_time = 0.0;
  int vector_references = 0;

  typedef struct {
    real due;
    int kind;
  } control_t;
  control_t controls[$];

  initial begin
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      lanes[i] = new(i, ALIGN_DEPTH);
  end

  task automatic schedule_control(int kind, real due);
    control_t item;
    item.due = due;
    item.kind = kind;
    controls.push_back(item);
  endtask

  function automatic void apply_control(control_t item);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      case (item.kind)
        CONTROL_ARM: begin
          spy_threshold = threshold_model;
          lanes[i].arm();
          lanes[i].link_armed = 1;
          lanes[i].link_armed_since = $realtime + 4 * LINK_HALF_PS[i] / 1000.0;
        end
        CONTROL_STOP: begin
          lanes[i].stop();
          lanes[i].refs.delete();
          lanes[i].link_armed = 0;
          lanes[i].replaying = 0;
        end
        default: lanes[i].replaying = 1;
      endcase
    end
  endfunction

  // Arming state after a COMMAND write, taking the bits in the order disarm, freeze, arm.
  task automatic apply_command(logic [2:0] bits, real when);
    bit stopped;
    bit started;
    stopped = 0;
    started = 0;
    if (bits[2]) begin
      stopped = arming != DISARMED;
      arming = DISARMED;
    end
    if (bits[1] && arming == CAPTURING)
      arming = FROZEN;
    if (bits[0] && arming == DISARMED) begin
      arming = ARMED;
      started = 1;
    end
    if (stopped)
      schedule_control(CONTROL_STOP, when + CONTROL_LATENCY * period_ns);
    if (started)
      schedule_control(CONTROL_ARM, when + CONTROL_LATENCY * period_ns + 0.001);
  endtask

  task automatic note_record(int lane, bit word_mismatch);
    if (!irq_pending_model) begin
      irq_pending_model = 1;
      if (arming == CAPTURING)
        arming = FROZEN;
    end
    if (word_mismatch && ctrl_irq_enable && !axi_in_reset)
      irq_checks.push_back(core_cycle + 8);
  endtask

  // LINK SOURCES
  real row7_driven [LANES] = '{default: 0.0};

  function automatic logic [2047:0] make_frame(bit bc0);
    logic [2047:0] frame;
    /*verilator unroll_disable*/
    for (int r = 0; r < ROWS; r++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PHIS; p++) begin
        int unsigned u;
        logic [9:0] energy;
        logic [4:0] flags;
        logic control;
        u = $urandom;
        case (u % 16)
          0, 1, 2, 3, 4, 5, 6, 7, 8, 9: energy = 10'((u >> 4) % 16);
          10, 11, 12, 13: energy = 10'((u >> 4) % 256);
          default: energy = 10'((u >> 4) % 1024);
        endcase
        flags = ((u >> 14) % 8 == 0) ? 5'(u >> 17) : 5'd0;
        control = (u >> 22) & 1;
        if (p == 0)
          control = r == 0;
        if (p == 1 && r == 0)
          control = bc0;
        frame[256 * r + 16 * p +: 16] = {control, flags, energy};
      end
    end
    return frame;
  endfunction

  task automatic start_frame(int i);
    lane_model m;
    bit bc0;
    m = lanes[i];
    bc0 = m.force_bc0 || (m.bc == 0 && !m.skip_bc0);
    if (m.bc == 0 && !m.force_bc0)
      m.skip_bc0 = 0;
    if (m.force_bc0) begin
      m.force_bc0 = 0;
      m.bc = 0;
    end
    if (m.vectors.size() > 0) begin
      vector_t item;
      item = m.vectors.pop_front();
      /*verilator unroll_disable*/
      for (int r = 0; r < ROWS; r++)
        item.frame[256 * r + 15] = r == 0;
      item.frame[31] = bc0;
      m.frame = item.frame;
      m.live_vectors.push_back(item);
      m.spy_vectors.push_back(item);
    end else if (m.quiet) begin
      m.frame = '0;
      m.frame[15] = 1'b1;
      m.frame[31] = bc0;
    end else begin
      m.frame = make_frame(bc0);
    end
    m.bc = (m.bc + 1) % m.orbit;
    m.stall_row = -1;
    if (m.live_count == m.stall_index) begin
      m.stall_done = 0;
      m.stall_row = 7;
      m.stall_len = m.stall_index_len;
    end else if (m.stall_frames > 0) begin
      m.stall_frames--;
      m.stall_done = 0;
      m.stall_row = 1 + $urandom % 7;
      m.stall_len = 1 + $urandom % 6;
    end
  endtask

  task automatic insert_live(lane_model m, crossing_t item);
    int place;
    place = m.lives.size();
    while (place > 0 && m.lives[place - 1].due > item.due)
      place--;
    m.lives.insert(place, item);
    wake(item.due);
  endtask

  task automatic live_frame_done(int i);
    lane_model m;
    crossing_t item;
    int shift;
    bit drop;
    m = lanes[i];
    item.index = m.live_count;
    m.live_count++;
    item.tag = 12'(m.live_framer.frame_tag);
    item.words = '0;
    shift = 0;
    drop = m.live_mute;
    if (m.live_vectors.size() > 0 && m.live_vectors[0].frame == m.live_framer.frame) begin
      vector_t vector;
      vector = m.live_vectors.pop_front();
      item.words = vector.words ^ vector.flip;
      drop |= vector.drop;
    end else if (!m.quiet && (arming != DISARMED || controls.size() > 0)) begin
      item.words = cluster_words(m.live_framer.frame, live_threshold);
    end
    foreach (m.plans[k]) begin
      if (item.index >= m.plans[k].first && item.index <= m.plans[k].last) begin
        case (m.plans[k].kind)
          PLAN_XOR: item.words ^= m.plans[k].mask;
          PLAN_DROP: drop = 1;
          PLAN_TAG: item.tag ^= 12'(m.plans[k].value);
          default: shift += m.plans[k].value;
        endcase
      end
    end
    if (drop)
      return;
    item.due = $realtime + (LIVE_OFFSET + CROSSING * m.drift + shift) * period_ns;
    insert_live(m, item);
  endtask

  task automatic spy_frame_done(int i);
    lane_model m;
    crossing_t item;
    vector_t vector;
    bit is_vector;
    m = lanes[i];
    if (debug)
      $display("%0.3f spy frame lane %0d tag %0d armed %0d row0 %0.3f since %0.3f", $realtime, i,
               m.spy_framer.frame_tag, m.link_armed, m.spy_row0_time, m.link_armed_since);
    is_vector = m.spy_vectors.size() > 0 && m.spy_vectors[0].frame == m.spy_framer.frame;
    if (is_vector)
      vector = m.spy_vectors.pop_front();
    m.frames.push_back(m.spy_framer.frame);
    m.frame_tags.push_back(12'(m.spy_framer.frame_tag));
    if (m.frames.size() > HISTORY) begin
      void'(m.frames.pop_front());
      void'(m.frame_tags.pop_front());
    end
    if (m.link_armed && m.spy_row0_time >= m.link_armed_since && !m.replaying && !core_in_reset) begin
      item.due = $realtime + REF_LATENCY * period_ns;
      item.tag = 12'(m.spy_framer.frame_tag);
      if (is_vector) begin
        item.words = vector.words;
        vector_references++;
      end
      else if (m.quiet)
        item.words = '0;
      else
        item.words = cluster_words(m.spy_framer.frame, spy_threshold);
      item.index = m.live_count - 1;
      m.refs.push_back(item);
      wake(item.due);
    end
  endtask

  task automatic link_step(int i);
    lane_model m;
    logic [255:0] word;
    bit valid;
    int sent_row;
    bit spy_sees;
    m = lanes[i];
    valid = 0;
    word = junk_inputs ? {8{$urandom}} : lnk_data[i];
    sent_row = -1;
    if (m.stall_left > 0) begin
      m.stall_left--;
    end else if (m.row_out == m.halt_row) begin
      // held inside a frame
      valid = 0;
    end else if (m.row_out == 0 && m.raw.size() > 0) begin
      logic [256:0] item;
      item = m.raw.pop_front();
      valid = item[256];
      if (valid)
        word = item[255:0];
    end else if (m.row_out != 0 || m.link_on) begin
      if (m.row_out == 0)
        start_frame(i);
      if (m.row_out == m.stall_row && !m.stall_done && m.stall_len > 0) begin
        m.stall_done = 1;
        m.stall_left = m.stall_len - 1;
      end else begin
        word = m.frame[256 * m.row_out +: 256];
        valid = 1;
        sent_row = m.row_out;
        m.row_out = (m.row_out + 1) % ROWS;
        if (sent_row == ROWS - 1)
          row7_driven[i] = $realtime;
      end
    end

    // link reset release at a chosen word
    if (!lnk_rst_n[i] && m.reset_auto) begin
      m.reset_cycles++;
      if (m.reset_cycles >= m.reset_len && (m.release_row < 0 || sent_row == m.release_row)) begin
        lnk_rst_n[i] = 1;
        m.reset_auto = 0;
        m.hold = LINK_HOLD;
      end
    end

    lnk_valid[i] = valid;
    lnk_data[i] = word;
    spy_sees = lnk_rst_n[i] && m.hold == 0;
    if (m.hold > 0)
      m.hold--;
    if (!lnk_rst_n[i])
      m.spy_framer.reset();
    if (valid) begin
      if (m.live_framer.take(word))
        live_frame_done(i);
      if (spy_sees) begin
        bit locked;
        locked = m.spy_framer.framed && m.spy_framer.tag_valid;
        if (m.spy_framer.row == 0)
          m.spy_row0_time = $realtime;
        if (m.spy_framer.take(word))
          spy_frame_done(i);
        if (locked && !(m.spy_framer.framed && m.spy_framer.tag_valid))
          m.lost();
      end
    end
  endtask

  for (genvar i = 0; i < LANES; i++) begin : link_drivers
    always @(negedge lnk_clk[i])
      if (lanes[i] != null)
        link_step(i);
  end

  // LIVE CROSSINGS AND ALIGNMENT MODEL
  real next_due = 0.0;
  bit [LANES-1:0] live_driven = '0;

  task automatic wake(real due);
    if (due < next_due)
      next_due = due;
  endtask

  // RECORD PATH MODEL
  // The lane record FIFOs, both spine slices and the merge, stepped once a core
  // cycle, so that the bank order of word records can be predicted exactly.
  localparam int RECORD_FIFO_DEPTH = 16;
  localparam int RECORD_PORT_DELAY = 5;     // core edges from driving a live crossing to its first record

  bit path_on = 0;
  path_record_t path_pending [LANES][$];
  path_record_t path_fifo [LANES][$];
  slice_t path_lane_slice [LANES];
  slice_t path_north_slice [LANES];
  int path_pointer = 0;
  int path_drops [LANES];
  logic [127:0] path_order[$];

  task automatic path_reset();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      path_pending[i].delete();
      path_fifo[i].delete();
      path_lane_slice[i] = slice_empty();
      path_north_slice[i] = slice_empty();
      path_drops[i] = 0;
    end
    path_pointer = 0;
    path_order.delete();
  endtask

  task automatic path_write(int lane, logic [127:0] record, int unsigned written);
    path_record_t item;
    item.record = record;
    item.written = written;
    path_pending[lane].push_back(item);
  endtask

  // State after core edge edge_count, from the state after the edge before
  task automatic path_step(int unsigned edge_count);
    bit granted [LANES];
    int picked;
    int last;
    picked = 0;
    last = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      granted[i] = 0;

    // merge: two grants a cycle from the round-robin pointer
    /*verilator unroll_disable*/
    for (int k = 0; k < LANES; k++) begin
      int lane;
      lane = (path_pointer + k) % LANES;
      if (path_north_slice[lane].out_valid && picked < 2) begin
        granted[lane] = 1;
        path_order.push_back(path_north_slice[lane].out);
        picked++;
        last = lane;
      end
    end
    if (picked > 0)
      path_pointer = (last + 1) % LANES;

    // slices and lane FIFOs
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      slice_t lane_before;
      bit head;
      lane_before = path_lane_slice[i];
      head = path_fifo[i].size() > 0;
      path_lane_slice[i] = slice_step(lane_before, head, head ? path_fifo[i][0].record : '0,
                                      path_north_slice[i].in_ready);
      path_north_slice[i] = slice_step(path_north_slice[i], lane_before.out_valid, lane_before.out, granted[i]);
      if (head && lane_before.in_ready)
        void'(path_fifo[i].pop_front());
      while (path_pending[i].size() > 0 && path_pending[i][0].written <= edge_count) begin
        path_record_t item;
        item = path_pending[i].pop_front();
        if (path_fifo[i].size() < RECORD_FIFO_DEPTH)
          path_fifo[i].push_back(item);
        else
          path_drops[i]++;
      end
    end
  endtask

  always @(negedge core_clk)
    if (path_on)
      path_step(core_cycle);

  always @(negedge core_clk) begin
    real now;
    now = $realtime;
    while (controls.size() > 0 && controls[0].due <= now)
      apply_control(controls.pop_front());
    // only when something is due, to keep the bench light
    if (now >= next_due || live_driven != 0 || junk_inputs) begin
      next_due = 1.0e12;
      /*verilator unroll_disable*/
      for (int i = 0; i < LANES; i++) begin
        lane_model m;
        m = lanes[i];
        if (m == null)
          continue;
        while (m.refs.size() > 0 && m.refs[0].due <= now)
          m.store(m.refs.pop_front());
        if (m.lives.size() > 0 && m.lives[0].due <= now) begin
          crossing_t item;
          int outcome;
          int made;
          item = m.lives.pop_front();
          item.due = now;
          live_valid[i] = 1;
          live_driven[i] = 1;
          live_data[i] = item.words;
          live_tag[i] = item.tag;
          m.sent.push_back(item);
          if (m.sent.size() > HISTORY)
            void'(m.sent.pop_front());
          made = m.expected.size();
          outcome = core_in_reset ? 0 : m.live(item.tag, item.words);
          if (path_on) begin
            /*verilator unroll_disable*/
            for (int k = made; k < m.expected.size(); k++)
              path_write(i, m.expected[k], core_cycle + RECORD_PORT_DELAY + (k - made));
          end
          if (debug)
          $display("%0.3f live lane %0d tag %0d outcome %0d running %0d buffer %0d synced %0d", now, i, item.tag,
                   outcome, m.running, m.buffer.size(), m.synced);
          if (outcome != 0)
            note_record(i, outcome == 1);
        end else begin
          live_valid[i] = 0;
          live_driven[i] = 0;
          if (junk_inputs) begin
            live_data[i] = {8{$urandom}};
            live_tag[i] = 12'($urandom);
          end
        end

        // the lookup of a cycle comes before its age-out
        if (m.age_out() > 0) begin
          note_record(i, 0);
          if (path_on)
            fail("aged-out reference while the record path is modelled");
        end
        if (m.refs.size() > 0)
          wake(m.refs[0].due);
        if (m.lives.size() > 0)
          wake(m.lives[0].due);
      end
    end

    // interrupt within eight core edges of a word mismatch at the lane port
    while (irq_checks.size() > 0 && irq_checks[0] <= core_cycle) begin
      int unsigned due;
      due = irq_checks.pop_front();
      if (ctrl_irq_enable && !axi_in_reset && tc_irq !== 1'b1)
        fail($sformatf("tc_irq not high at the eighth core edge after a word mismatch (cycle %0d)", due));
      irq_checked++;
    end
  end

  // AXI MASTER
  bit core_reset_check = 0;
  bit axi_reset_applied = 0;  // a netlist starts in a random state, so the AXI rules wait for a reset
  bit axi_reset_check = 0;
  bit read_open = 0;
  bit write_open = 0;
  bit aw_seen = 0;
  bit w_seen = 0;
  real last_write_time = 0.0;
  int unsigned address_accepted = 0;  // core edge of the last address handshake
  int response_order[$];

  task automatic wait_pre();
    do @(negedge core_clk); while (!axi_edge_next());
  endtask

  task automatic wait_post();
    do @(negedge core_clk); while (axi_edge_next());
  endtask

  task automatic master_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int guard;
    wait_post();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    guard = 0;
    forever begin
      wait_pre();
      if (s_axi_arready === 1'b1) begin
        address_accepted = core_cycle + 1;
        break;
      end
      guard++;
      if (guard > AXI_TIMEOUT)
        fail($sformatf("read of %04h never accepted", address));
    end
    wait_post();
    s_axi_arvalid = 0;
    s_axi_araddr = 16'($urandom);
    guard = 0;
    forever begin
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
      wait_pre();
      guard++;
      if (guard > AXI_TIMEOUT)
        fail($sformatf("read of %04h never answered", address));
    end
    response_order.push_back(0);
  endtask

  task automatic master_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                              output logic [1:0] response);
    int guard;
    bit address_done;
    bit data_done;
    wait_post();
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1;
    address_done = 0;
    data_done = 0;
    guard = 0;
    while (!address_done || !data_done) begin
      wait_pre();
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1;
        address_accepted = core_cycle + 1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1;
        last_write_time = $realtime + period_ns / 2;
      end
      wait_post();
      if (address_done) begin
        s_axi_awvalid = 0;
        s_axi_awaddr = 16'($urandom);
      end
      if (data_done) begin
        s_axi_wvalid = 0;
        s_axi_wdata = $urandom;
      end
      guard++;
      if (guard > AXI_TIMEOUT)
        fail($sformatf("write of %04h never accepted", address));
    end
    guard = 0;
    forever begin
      wait_pre();
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        response = s_axi_bresp;
        break;
      end
      guard++;
      if (guard > AXI_TIMEOUT)
        fail($sformatf("write of %04h never answered", address));
    end
    response_order.push_back(1);
  endtask


  // Every access goes through one engine process, so the master's code exists once.
  typedef struct {
    int id;
    int kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [15:0] write_address;
  } axi_request_t;
  axi_request_t axi_requests[$];
  int axi_issued = 0;
  int axi_completed = 0;
  logic [31:0] axi_result_data [int];
  logic [1:0] axi_result_response [int];
  logic [1:0] axi_pair_write_response;
  event axi_kick;
  event axi_done;

  always begin
    axi_request_t request;
    logic [31:0] data;
    logic [1:0] response;
    while (axi_requests.size() == 0)
      @(axi_kick);
    request = axi_requests.pop_front();
    data = '0;
    case (request.kind)
      0: master_read(request.address, data, response);
      1: master_write(request.address, request.data, request.strobe, response);
      default:
        fork
          master_read(request.address, data, response);
          master_write(request.write_address, request.data, request.strobe, axi_pair_write_response);
        join
    endcase
    axi_result_data[request.id] = data;
    axi_result_response[request.id] = response;
    axi_completed = request.id;
    ->axi_done;
  end

  task automatic axi_access(int kind, logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                            logic [15:0] write_address, output logic [31:0] read_data, output logic [1:0] response);
    axi_request_t request;
    axi_issued++;
    request.id = axi_issued;
    request.kind = kind;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.write_address = write_address;
    axi_requests.push_back(request);
    ->axi_kick;
    while (axi_completed < request.id)
      @(axi_done);
    read_data = axi_result_data[request.id];
    response = axi_result_response[request.id];
    axi_result_data.delete(request.id);
    axi_result_response.delete(request.id);
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_access(0, address, '0, '0, '0, data, response);
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                           output logic [1:0] response);
    logic [31:0] unused;
    axi_access(1, address, data, strobe, '0, unused, response);
  endtask

  // Protocol and reset rules seen from the master's side
  always @(negedge core_clk) begin
    if (axi_edge_next() && axi_rst_n && axi_reset_applied) begin
      bit read_accept;
      bit write_accept;
      read_accept = s_axi_arvalid && s_axi_arready === 1'b1;
      write_accept = (s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_wvalid && s_axi_wready === 1'b1);
      if (core_reset_check && (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0))
        fail("AXI ready high while the core domain is in reset");
      if (axi_reset_check && (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0))
        fail("AXI ready high while the AXI domain is in reset");
      if (read_accept && (read_open || write_open))
        fail("read accepted before the previous access completed");
      if (write_accept && !write_open && read_open)
        fail("write accepted before the previous read completed");
      if (s_axi_rvalid === 1'b1 && !read_open && !read_accept)
        fail("read response without an accepted read");
      if (s_axi_bvalid === 1'b1 && !(write_open && aw_seen && w_seen))
        fail("write response before the write was accepted");
      if (read_accept)
        read_open = 1;
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_seen = 1;
        write_open = 1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_seen = 1;
        write_open = 1;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        read_open = 0;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        write_open = 0;
        aw_seen = 0;
        w_seen = 0;
      end
    end
    if (!axi_rst_n) begin
      read_open = 0;
      write_open = 0;
      aw_seen = 0;
      w_seen = 0;
    end
    if (core_rst_n && axi_rst_n && core_cycle > 60 && $isunknown(tc_irq))
      fail("tc_irq unknown");
  end

  // REGISTER ACCESS
  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %04h answered %0d", address, response));
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != OKAY)
      fail($sformatf("write of %04h answered %0d", address, response));
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  task automatic expect_access(logic [15:0] address, bit write, logic [1:0] expected, string what);
    logic [31:0] data;
    logic [1:0] response;
    if (write)
      axi_write(address, $urandom, 4'hF, response);
    else
      axi_read(address, data, response);
    if (response != expected)
      fail($sformatf("%s: %s of %04h answered %0d, expected %0d", what, write ? "write" : "read", address,
                     response, expected));
    if (!write && response == SLVERR && data != 0)
      fail($sformatf("%s: refused read of %04h returned %08h", what, address, data));
  endtask

  task automatic command(logic [2:0] bits);
    reg_write(REG_COMMAND, {29'd0, bits});
    apply_command(bits, last_write_time);
  endtask

  task automatic arm();
    command(3'b001);
  endtask

  task automatic freeze();
    command(3'b010);
  endtask

  task automatic disarm();
    command(3'b100);
  endtask

  task automatic pulse_arm();
    @(negedge core_clk);
    tc_arm = 1;
    @(negedge core_clk);
    tc_arm = 0;
    if (arming == DISARMED) begin
      arming = ARMED;
      schedule_control(CONTROL_ARM, $realtime + CONTROL_LATENCY * period_ns);
    end
  endtask

  task automatic pulse_crossing_zero();
    @(negedge core_clk);
    tc_crossing_zero = 1;
    @(negedge core_clk);
    tc_crossing_zero = 0;
    capture_start_time = $realtime;
    if (arming == ARMED) begin
      arming = CAPTURING;
      if (ctrl_replay)
        schedule_control(CONTROL_REPLAY, $realtime);
    end
  endtask

  task automatic set_ctrl(bit irq_enable, bit replay);
    reg_write(REG_CTRL, {30'd0, replay, irq_enable});
    ctrl_irq_enable = irq_enable;
    ctrl_replay = replay;
  endtask

  task automatic set_threshold(logic [9:0] value);
    reg_write(REG_THRESHOLD, {22'd0, value});
    threshold_model = value;
    live_threshold = value;
  endtask

  task automatic clear_irq();
    reg_write(REG_IRQ, 32'd1);
    irq_pending_model = 0;
  endtask

  task automatic expect_state(int state, string what);
    expect_reg(REG_STATE, 32'h3, state, what);
    if (arming != state)
      fail($sformatf("%s: bench arming model is %0d, expected %0d", what, arming, state));
  endtask

  task automatic wait_drained();
    logic [31:0] data;
    int guard;
    guard = 0;
    forever begin
      reg_read(REG_STATE, data);
      if (data[2])
        break;
      guard++;
      if (guard > 200)
        fail("drained never rose");
    end
  endtask

  task automatic expect_irq_quiet(string what);
    logic [31:0] data;
    cycles(10);
    reg_read(REG_IRQ, data);
    if (data[0] != irq_pending_model)
      fail($sformatf("%s: irq pending reads %0d, model %0d", what, data[0], irq_pending_model));
    if (tc_irq !== (irq_pending_model && ctrl_irq_enable))
      fail($sformatf("%s: tc_irq is %b", what, tc_irq));
  endtask

  // RESETS
  task automatic core_reset_begin();
    core_rst_n = 0;
    arming = DISARMED;
    irq_pending_model = 0;
    core_in_reset = 1;
    controls.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      lanes[i].stop();
      lanes[i].refs.delete();
      lanes[i].link_armed = 0;
      lanes[i].replaying = 0;
    end
  endtask

  task automatic core_reset_end();
    core_rst_n = 1;
    fork
      begin
        cycles(4);
        core_in_reset = 0;
      end
    join_none
  endtask

  task automatic axi_reset_begin();
    axi_rst_n = 0;
    axi_in_reset = 1;
    ctrl_irq_enable = 0;
    ctrl_replay = 0;
    threshold_model = 0;
    s_axi_arvalid = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
  endtask

  task automatic axi_reset_end();
    axi_rst_n = 1;
    axi_in_reset = 0;
    axi_reset_applied = 1;
  endtask

  // Link reset of one lane; the driver releases it after length link cycles, at the given row if any.
  task automatic link_reset(int i, int length, int release_row);
    lanes[i].reset_cycles = 0;
    lanes[i].reset_len = length;
    lanes[i].release_row = release_row;
    lanes[i].reset_auto = 1;
    lnk_rst_n[i] = 0;
    lanes[i].spy_framer.reset();
    lanes[i].lost();
  endtask

  task automatic wait_link_reset_done(int i);
    int guard;
    guard = 0;
    while (!lnk_rst_n[i]) begin
      cycles(1);
      guard++;
      if (guard > 2000)
        fail("link reset never released");
    end
  endtask

  task automatic reset_all();
    core_reset_begin();
    axi_reset_begin();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      lnk_rst_n[i] = 0;
      lanes[i].reset_auto = 0;
      lanes[i].spy_framer.reset();
      lanes[i].lost();
    end
    cycles(40);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      lnk_rst_n[i] = 1;
      lanes[i].hold = LINK_HOLD;
    end
    axi_reset_end();
    core_reset_end();
    cycles(8);
  endtask

  // LINK TRAFFIC CONTROL
  task automatic links_on(int orbit = ORBIT);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      lanes[i].orbit = orbit;
      lanes[i].bc = 0;
      lanes[i].link_on = 1;
    end
  endtask

  task automatic plan(int lane, int first, int last, int kind, logic [255:0] mask = '0, int value = 0);
    plan_t item;
    item.first = lanes[lane].live_count + first;
    item.last = lanes[lane].live_count + last;
    item.kind = kind;
    item.mask = mask;
    item.value = value;
    lanes[lane].plans.push_back(item);
  endtask

  function automatic logic [255:0] word_mask(int word, logic [31:0] bits);
    logic [255:0] mask;
    mask = '0;
    mask[32 * word +: 32] = bits;
    return mask;
  endfunction

  // Stop the links at a frame boundary and let every pending crossing reach its lane.
  task automatic quiesce();
    int guard;
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      lanes[i].link_on = 0;
    guard = 0;
    forever begin
      bit busy;
      busy = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < LANES; i++)
        busy |= (lanes[i].row_out != 0 && lanes[i].row_out != lanes[i].halt_row) || lanes[i].lives.size() != 0 ||
                lanes[i].refs.size() != 0;
      if (!busy)
        break;
      cycles(1);
      guard++;
      if (guard > 2000)
        fail("bench traffic never went quiet");
    end
    cycles(16);
  endtask

  task automatic resume();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      lanes[i].link_on = 1;
  endtask

  // RECORD CHECKS
  task automatic read_records(int count, output logic [127:0] records[$]);
    records.delete();
    /*verilator unroll_disable*/
    for (int n = 0; n < count; n++) begin
      logic [127:0] record;
      record = '0;
      /*verilator unroll_disable*/
      for (int d = 0; d < ((n < 4) ? 4 : 3); d++) begin
        logic [31:0] data;
        reg_read(bank_address(n, d), data);
        record[32 * d +: 32] = data;
      end
      records.push_back(record);
    end
  endtask

  task automatic check_records(bit storm = 0, bit any_order = 0);
    logic [31:0] data;
    logic [127:0] records[$];
    int count;
    int drained_count;
    int bank_drops;
    int lane_drops [LANES];
    int total_drops;
    int expected_total;
    wait_drained();
    reg_read(REG_RECORD_COUNT, data);
    drained_count = data[9:0];
    cycles(REACH_CYCLES);
    expect_reg(REG_STATE, 32'h4, 32'h4, "drained stays high");
    reg_read(REG_RECORD_COUNT, data);
    count = data[9:0];
    if (data[31:10] != 0 || count > 512)
      fail($sformatf("RECORD_COUNT reads %08h", data));
    if (count != drained_count)
      fail($sformatf("RECORD_COUNT reads %0d once drained and %0d later", drained_count, count));
    reg_read(REG_RECORD_DROPS, data);
    bank_drops = data;
    total_drops = 0;
    expected_total = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      reg_read(lane_status(i), data);
      lane_drops[i] = data[31:16];
      total_drops += lane_drops[i];
      expected_total += lanes[i].expected.size();
    end
    read_records(count, records);
    if (debug) begin
      foreach (records[n])
        $display("banked %0d %s", n, record_text(records[n]));
      for (int i = 0; i < LANES; i++)
        foreach (lanes[i].expected[k])
          $display("model %0d %s", k, record_text(lanes[i].expected[k]));
    end

    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      int position;
      int found;
      logic [127:0] unmatched[$];
      position = 0;
      found = 0;
      unmatched = lanes[i].expected;
      foreach (records[n]) begin
        if (records[n][127:84] != 0)
          fail($sformatf("record %0d has upper bits set: %s", n, record_text(records[n])));
        if (records[n][83:81] != i)
          continue;
        found++;
        if (storm) begin
          while (position < lanes[i].expected.size() && lanes[i].expected[position] != records[n])
            position++;
          if (position == lanes[i].expected.size())
            fail($sformatf("record %0d out of order or unexpected: %s", n, record_text(records[n])));
          position++;
        end else if (any_order) begin
          int hit;
          hit = -1;
          foreach (unmatched[k])
            if (hit < 0 && unmatched[k] == records[n])
              hit = k;
          if (hit < 0)
            fail($sformatf("record %0d is unexpected: %s", n, record_text(records[n])));
          unmatched.delete(hit);
          position++;
        end else begin
          if (position == lanes[i].expected.size() || lanes[i].expected[position] != records[n])
            fail($sformatf("record %0d is %s, expected %s", n, record_text(records[n]),
                           position < lanes[i].expected.size() ? record_text(lanes[i].expected[position]) :
                           "nothing more"));
          position++;
        end
      end
      if (!storm) begin
        if (position != lanes[i].expected.size())
          fail($sformatf("lane %0d: %0d records banked, missing %s", i, found,
                         record_text(any_order ? unmatched[0] : lanes[i].expected[position])));
        if (lane_drops[i] != 0)
          fail($sformatf("lane %0d reports %0d record drops", i, lane_drops[i]));
      end else if (bank_drops == 0 && found + lane_drops[i] != lanes[i].expected.size()) begin
        fail($sformatf("lane %0d: %0d banked and %0d dropped of %0d records", i, found, lane_drops[i],
                       lanes[i].expected.size()));
      end
    end
    if (!storm && bank_drops != 0)
      fail($sformatf("RECORD_DROPS reads %0d", bank_drops));
    if (storm && count + bank_drops + total_drops != expected_total)
      fail($sformatf("records %0d + bank drops %0d + lane drops %0d differ from %0d made", count, bank_drops,
                     total_drops, expected_total));
    $display("records: %0d banked, %0d bank drops, %0d lane drops, %0d interrupt deadlines checked", count,
             bank_drops, total_drops, irq_checked);
  endtask

  // Bank contents in exactly the order of the record path model, with its lane drops
  task automatic check_path_records();
    logic [31:0] data;
    logic [127:0] records[$];
    int count;
    int dropped;
    wait_drained();
    cycles(REACH_CYCLES);
    reg_read(REG_RECORD_COUNT, data);
    count = data[9:0];
    expect_reg(REG_RECORD_DROPS, 32'hFFFF_FFFF, 0, "bank drops below the bank size");
    dropped = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      expect_reg(lane_status(i), 32'hFFFF_0000, path_drops[i] << 16, $sformatf("lane %0d record FIFO drops", i));
      dropped += path_drops[i];
    end
    if (count != path_order.size())
      fail($sformatf("%0d records banked, the record path gives %0d", count, path_order.size()));
    read_records(count, records);
    foreach (records[n])
      if (records[n] != path_order[n])
        fail($sformatf("record %0d is %s, the record path gives %s", n, record_text(records[n]),
                       record_text(path_order[n])));
    $display("records: %0d banked in record path order, %0d lane drops", count, dropped);
  endtask

  // SPY CHECKS
  function automatic int find_frame(lane_model m, logic [11:0] tag);
    /*verilator unroll_disable*/
    for (int k = m.frame_tags.size() - 1; k >= 0; k--)
      if (m.frame_tags[k] == tag)
        return k;
    return -1;
  endfunction

  function automatic int find_sent(lane_model m, logic [11:0] tag);
    /*verilator unroll_disable*/
    for (int k = m.sent.size() - 1; k >= 0; k--)
      if (m.sent[k].tag == tag)
        return k;
    return -1;
  endfunction

  task automatic check_input_slot(int lane, int slot, logic [2047:0] frame, bit full);
    /*verilator unroll_disable*/
    for (int r = 0; r < ROWS; r++) begin
      /*verilator unroll_disable*/
      for (int h = 0; h < 2; h++) begin
        /*verilator unroll_disable*/
        for (int d = 0; d < 4; d++) begin
          logic [31:0] data;
          if (!full && (r != 0 || h != 0 || d != 0))
            continue;
          reg_read(input_spy_address(lane, slot, r, h, d), data);
          if (data != frame[256 * r + 128 * h + 32 * d +: 32])
            fail($sformatf("input spy lane %0d slot %0d row %0d half %0d dword %0d reads %08h, expected %08h",
                           lane, slot, r, h, d, data, frame[256 * r + 128 * h + 32 * d +: 32]));
        end
      end
    end
  endtask

  // Checks the newest input-spy slots against the frames sent; depth is how many slots this capture wrote.
  task automatic check_input_spy(int lane, int depth, bit expect_wrapped, bit full);
    logic [2047:0] expected[$];
    logic [31:0] data;
    int slot;
    int newest;
    lane_model m;
    m = lanes[lane];
    reg_read(lane_input_spy(lane), data);
    slot = data[3:0];
    if (expect_wrapped && !data[4])
      fail($sformatf("lane %0d input spy not wrapped: %08h", lane, data));
    newest = find_frame(m, data[27:16]);
    if (newest < 0)
      fail($sformatf("lane %0d input spy newest tag %0d was never sent", lane, data[27:16]));
    /*verilator unroll_disable*/
    // History entries move while the slots are read, so the frames are copied first.
    for (int k = 0; k < depth && k <= newest; k++)
      expected.push_back(m.frames[newest - k]);
    foreach (expected[k])
      check_input_slot(lane, slot - k, expected[k], full && (k == 0 || k == depth - 1));
  endtask

  task automatic check_output_slot(int lane, int slot, logic [255:0] words);
    /*verilator unroll_disable*/
    for (int d = 0; d < 8; d++) begin
      logic [31:0] data;
      reg_read(output_spy_address(lane, slot, d), data);
      if (data != words[32 * d +: 32])
        fail($sformatf("output spy lane %0d slot %0d dword %0d reads %08h, expected %08h", lane, slot, d, data,
                       words[32 * d +: 32]));
    end
  endtask

  task automatic check_output_spy(int lane, int depth);
    logic [255:0] expected[$];
    logic [31:0] data;
    int slot;
    int newest;
    lane_model m;
    m = lanes[lane];
    reg_read(lane_output_spy(lane), data);
    slot = data[5:0];
    newest = find_sent(m, data[27:16]);
    if (newest < 0)
      fail($sformatf("lane %0d output spy newest tag %0d was never sent", lane, data[27:16]));
    /*verilator unroll_disable*/
    // only crossings that reached the port after capture started
    for (int k = 0; k < depth && k <= newest; k += (k < 2 ? 1 : 5))
      if (m.sent[newest - k].due > capture_start_time + CONTROL_LATENCY * period_ns)
        expected.push_back(m.sent[newest - k].words);
    for (int k = 0, n = 0; n < expected.size(); k += (k < 2 ? 1 : 5), n++)
      check_output_slot(lane, slot - k, expected[n]);
  endtask

  // Every output-spy slot written since the core reset, when this is the first capture since it
  // and it has not wrapped: slot = live count mod 64, starting from the first live crossing captured.
  task automatic check_output_capture(int lane);
    logic [31:0] data;
    int slot;
    int newest;
    int first;
    logic [255:0] expected[$];
    lane_model m;
    m = lanes[lane];
    reg_read(lane_output_spy(lane), data);
    slot = int'(data[5:0]);
    if (data[6])
      fail($sformatf("lane %0d output spy wrapped after %0d crossings", lane, slot + 1));
    newest = find_sent(m, data[27:16]);
    if (newest < 0)
      fail($sformatf("lane %0d output spy newest tag %0d was never sent", lane, data[27:16]));
    first = newest - slot;
    if (debug)
      $display("output spy lane %0d status %08h newest %0d of %0d sent", lane, data, newest, m.sent.size());
    if (first < 1)
      fail($sformatf("lane %0d output spy newest slot %0d is beyond the crossings sent", lane, slot));
    if (m.sent[first].due < capture_start_time - period_ns ||
        m.sent[first - 1].due > capture_start_time + (CONTROL_LATENCY + 4) * period_ns)
      fail($sformatf("lane %0d output spy holds %0d crossings, which does not match the capture start", lane,
                     slot + 1));

    // copied first, because history entries move while the slots are read
    /*verilator unroll_disable*/
    for (int k = first; k <= newest; k++)
      expected.push_back(m.sent[k].words);
    foreach (expected[k]) begin
      if (k == 0 || k == slot) begin
        check_output_slot(lane, k, expected[k]);
      end else begin
        reg_read(output_spy_address(lane, k, 0), data);
        if (data != expected[k][31:0])
          fail($sformatf("output spy lane %0d slot %0d dword 0 reads %08h, expected %08h", lane, k, data,
                         expected[k][31:0]));
      end
    end
  endtask

  // A word mismatch record found again in both spies by its tag.
  task automatic check_record_in_spies(logic [127:0] record);
    logic [31:0] data;
    int lane;
    int frame_index;
    int sent_index;
    int newest;
    logic [255:0] words;
    logic [2047:0] frame;
    lane_model m;
    lane = record[83:81];
    m = lanes[lane];
    reg_read(lane_input_spy(lane), data);
    newest = find_frame(m, data[27:16]);
    frame_index = find_frame(m, record[75:64]);
    if (frame_index < 0 || newest - frame_index >= 16)
      fail($sformatf("record tag %0d not in the input spy of lane %0d", record[75:64], lane));
    frame = m.frames[frame_index];
    check_input_slot(lane, int'(data[3:0]) - (newest - frame_index), frame, 1);
    words = cluster_words(frame, threshold_model);
    if (words[32 * record[78:76] +: 32] != record[63:32])
      fail("expected word of the record differs from the clusters of the captured frame");
    reg_read(lane_output_spy(lane), data);
    newest = find_sent(m, data[27:16]);
    sent_index = find_sent(m, record[75:64]);
    if (sent_index < 0 || newest - sent_index >= 64)
      fail($sformatf("record tag %0d not in the output spy of lane %0d", record[75:64], lane));
    words = m.sent[sent_index].words;
    check_output_slot(lane, int'(data[5:0]) - (newest - sent_index), words);
    if (words[32 * record[78:76] +: 32] != record[31:0])
      fail("live word of the record differs from the output spy");
  endtask

  // COMMON SEQUENCES
  task automatic bring_up(logic [9:0] threshold, bit irq_enable);
    reset_all();
    cycles(40);
    links_on();
    set_ctrl(irq_enable, 0);
    set_threshold(threshold);
    crossings(3);
  endtask

  // Arm and wait until every lane has paired a crossing.
  task automatic arm_and_sync();
    arm();
    crossings(4);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      if (!lanes[i].synced)
        fail($sformatf("bench model of lane %0d never synchronized", i));
  endtask

  task automatic expect_lane_status(int lane, logic [3:0] mask, logic [3:0] value, string what);
    expect_reg(lane_status(lane), {28'd0, mask}, {28'd0, value}, $sformatf("%s, lane %0d", what, lane));
  endtask

  // One word mismatch on a lane, checked for its record and its interrupt.
  task automatic single_mismatch(int lane, int ahead, int word, logic [31:0] bits = 32'h0000_0400);
    plan(lane, ahead, ahead, PLAN_XOR, word_mask(word, bits));
  endtask

  // TESTS
  task automatic test_calibrate();
    logic [127:0] records[$];
    logic [31:0] data;
    bring_up(10'd0, 0);
    arm_and_sync();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 3; j++) begin
        int offset;
        offset = 10 + 2 * (i + 8 * j);
        plan(i, 2 + 8 * j, 2 + 8 * j, PLAN_SHIFT, '0, offset - LIVE_OFFSET);
        plan(i, 2 + 8 * j, 2 + 8 * j, PLAN_XOR, word_mask(0, 32'h1 << j));
        $display("probe lane %0d index %0d offset %0d", i, lanes[i].live_count + 2 + 8 * j, offset);
      end
    end
    crossings(24);
    quiesce();
    disarm();
    wait_drained();
    cycles(REACH_CYCLES);
    reg_read(REG_RECORD_COUNT, data);
    read_records(data[9:0], records);
    foreach (records[n])
      $display("record %s", record_text(records[n]));
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      foreach (lanes[i].sent[k])
        if (lanes[i].sent[k].words[2:0] != 0)
          $display("sent lane %0d index %0d tag %0d", i, lanes[i].sent[k].index, lanes[i].sent[k].tag);
  endtask

  task automatic test_workload();
    real window_start;
    real window_end;
    int paired_start [LANES];
    real paired_mean;
    real figure;
    bring_up(10'd8, 1);
    arm_and_sync();
    clear_irq();
    pulse_crossing_zero();
    expect_state(CAPTURING, "after crossing zero");
    window_start = $realtime;
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      paired_start[i] = lanes[i].paired;
    single_mismatch(2, 18, 0);
    plan(5, 24, 24, PLAN_XOR, word_mask(1, 32'h0002_0000) | word_mask(3, 32'h0000_0001));
    single_mismatch(7, 30, 7, 32'h8000_0000);
    crossings(24);
    expect_state(FROZEN, "after the first mismatch");
    cycles(REACH_CYCLES);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      check_input_spy(i, 16, 1, i == 0 || i == 5);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      check_output_capture(i);
    check_record_in_spies(lanes[2].expected[0]);
    crossings(14);
    window_end = $realtime;
    paired_mean = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      paired_mean += real'(lanes[i].paired - paired_start[i]) / LANES;
    quiesce();
    disarm();
    check_records();
    figure = (window_end - window_start) / period_ns / paired_mean;
    if (figure > 28.0)
      fail($sformatf("a lane completes a comparison every %0.2f core cycles", figure));
    $display("FIGURE crossing_cycles %0.2f", figure);
  endtask

  task automatic test_idle();
    bring_up(10'd0, 1);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      plan(i, 2, 30, PLAN_XOR, word_mask(i, 32'h10));
    /*verilator unroll_disable*/
    for (int k = 0; k < 40; k++) begin
      cycles(CROSSING);
      if (tc_irq !== 1'b0)
        fail("tc_irq rose while disarmed");
    end
    expect_reg(REG_STATE, 32'hF, 32'h4, "idle state");
    expect_reg(REG_IRQ, 32'hFFFF_FFFF, 0, "idle interrupt");
    expect_reg(REG_RECORD_COUNT, 32'hFFFF_FFFF, 0, "idle record count");
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      expect_lane_status(i, 4'hB, 4'h3, "idle lane");
      expect_reg(lane_input_spy(i), 32'hFFFF_FFFF, 0, "idle input spy");
      expect_reg(lane_output_spy(i), 32'hFFFF_FFFF, 0, "idle output spy");
    end
  endtask

  // SAME-CYCLE AGE-OUT AND WORD MISMATCH
  // A dropped live crossing leaves its reference to age out when the second reference after it arrives, and the
  // next live crossing, changed in one word, is driven near that arrival. Both crossings give records, so both
  // give a mismatch pulse, and when they meet in one cycle the second pulse must come a cycle later. An IRQ clear
  // is placed in the cycle after the word mismatch sets the pending bit, so with no earlier pulse the bit must stay
  // set.
  localparam int MEET_SHIFT = 16;           // live shift that drives the changed crossing a few cycles late
  localparam int MEET_STALL = 2;            // stalled link words (7 core cycles) for the other cycle parity
  localparam int MEET_TRIALS = 8;
  localparam int MEET_LIMIT = 14;           // trials for a lane whose first ones were never aimed by a measurement
  int clear_latency [2];                    // negedges from an IRQ clear call to tc_irq low, by the call's parity

  typedef struct {
    int lane;
    logic [11:0] tag;                       // of the changed live crossing
    int want;
    bit on_time;                            // no pulse before the word mismatch
    bit aimed;                              // arrival known when the crossing was placed
    int arrival;                            // the arrival it was placed by
    bit exact;                              // an early pulse measured the arrival
    int measured;
  } meet_t;
  meet_t meets[$];

  task automatic measure_clear(int parity);
    int start;
    if (tc_irq !== 1'b1)
      fail("no pending interrupt to measure the IRQ clear");
    while (core_cycle[0] != 1'(parity))
      cycles(1);
    start = core_cycle;
    fork
      reg_write(REG_IRQ, 32'd1);
      begin
        int guard;
        guard = 0;
        while (tc_irq === 1'b1) begin
          cycles(1);
          guard++;
          if (guard > 100)
            fail("tc_irq never fell after an IRQ clear");
        end
        clear_latency[parity] = core_cycle - start;
      end
    join
    irq_pending_model = 0;
  endtask

  // One trial. With known set, arrival is the cycle of the reference that ages the other out, counted from the
  // planned drive of the changed crossing, and the crossing is driven want cycles before arrival - 1 (want 0
  // meets it in one cycle). The trial updates arrival when the age-out pulse shows it.
  task automatic meet_trial(int lane, int want, inout bit known, inout int arrival);
    lane_model m;
    meet_t item;
    int target;
    int place;
    int guard;
    int first;
    int planned;
    int stall;
    int call;
    int rise;
    int fall;
    bit last;
    m = lanes[lane];
    clear_irq();
    cycles(4);
    if (tc_irq !== 1'b0)
      fail("tc_irq high before a same-cycle trial");
    target = m.live_count + 2;
    plan(lane, 1, 1, PLAN_DROP);
    plan(lane, 2, 2, PLAN_XOR, word_mask(lane, 32'h0000_0100));
    plan(lane, 2, 2, PLAN_SHIFT, '0, MEET_SHIFT);
    plan(lane, 3, 3, PLAN_SHIFT, '0, 6);

    // Drive cycle of the changed crossing. The clear reaches only one cycle parity, so where the drive would fall
    // on the other one, the next frame is stalled by 7 cycles and the drive moved with it.
    place = -1;
    guard = 0;
    while (place < 0) begin
      cycles(1);
      foreach (m.lives[k])
        if (m.lives[k].index == target)
          place = k;
      guard++;
      if (guard > 8 * CROSSING)
        fail("changed live crossing never scheduled");
    end
    planned = core_cycle + int'($ceil((m.lives[place].due - $realtime) / period_ns));
    first = known ? planned + arrival - 1 - want : planned;
    stall = 0;
    if ((first + 9 + clear_latency[0]) % 2 != 0) begin
      stall = 7;
      first += stall;
      m.stall_index = target + 1;
      m.stall_index_len = MEET_STALL;
    end
    call = first + 9 - clear_latency[0];
    if (call <= int'(core_cycle))
      fail("IRQ clear cannot be placed after a same-cycle trial is scheduled");
    item.lane = lane;
    item.tag = m.lives[place].tag;
    item.want = want;
    item.aimed = known;
    item.arrival = arrival;
    begin
      crossing_t moved;
      int ahead;
      ahead = first - int'(core_cycle);
      moved = m.lives[place];
      moved.due = $realtime + ahead * period_ns - period_ns / 4;
      m.lives[place] = moved;
    end

    rise = -1;
    fall = -1;
    while (int'(core_cycle) < first + 40) begin
      if (int'(core_cycle) == call)
        fork
          reg_write(REG_IRQ, 32'd1);
        join_none
      cycles(1);
      if (tc_irq === 1'b1 && rise < 0)
        rise = core_cycle - first;
      if (tc_irq !== 1'b1 && rise >= 0 && fall < 0)
        fall = core_cycle - first;
    end
    last = tc_irq === 1'b1;
    if (debug)
      $display("meet lane %0d want %0d known %0d arrival %0d stall %0d: rise %0d fall %0d last %0d", lane, want,
               known, arrival, stall, rise, fall, last);
    if (rise < 0 || rise > 8)
      fail($sformatf("lane %0d: tc_irq rose %0d cycles after the changed live crossing", lane, rise));
    if (fall >= 0 && fall != 9)
      fail($sformatf("lane %0d: IRQ clear seen %0d cycles after the changed live crossing, placed for 9", lane,
                     fall));
    if (rise == 8 && !last)
      fail($sformatf("lane %0d: an IRQ clear after a word mismatch, with no age-out before it, left no interrupt",
                     lane));
    if (rise < 8 && last)
      fail($sformatf("lane %0d: interrupt pending after a clear that followed both mismatches", lane));
    item.on_time = rise == 8;
    irq_pending_model = last;

    // An early rise gives the age-out exactly, a fall after an on-time rise only a bound.
    if (rise < 8) begin
      arrival = first + 1 + rise - 8 - stall - planned;
      known = 1;
    end else if (fall >= 0) begin
      arrival = first + 3 - stall - planned;
      known = 1;
    end else if (known && want < 0) begin
      arrival -= want;
    end
    item.exact = rise < 8;
    item.measured = arrival;
    meets.push_back(item);
  endtask

  // An on-time trial aimed at one cycle by the arrival that the trial just before it measured. The arrival can move
  // by a cycle between trials, and a same-cycle age-out gives the pulses and records of one a cycle later, so this
  // is as close as the ports show a meeting in one cycle.
  function automatic bit meet_aimed(int t);
    return t > 0 && meets[t].want == 0 && meets[t].on_time && meets[t].aimed && meets[t - 1].lane == meets[t].lane &&
           meets[t - 1].exact && meets[t - 1].measured == meets[t].arrival;
  endfunction

  function automatic bit lane_aimed(int lane);
    foreach (meets[t])
      if (meets[t].lane == lane && meet_aimed(t))
        return 1;
    return 0;
  endfunction

  // Each lane aims its changed crossing at the age-out, learning the arrival from how early the age-out pulse came.
  task automatic meet_sweep();
    meets.delete();
    single_mismatch(0, 1, 0);
    crossings(3);
    measure_clear(0);
    single_mismatch(0, 1, 0);
    crossings(3);
    measure_clear(1);
    if ((clear_latency[0] + 1 - clear_latency[1]) % 2 != 0)
      fail("IRQ clears called in either cycle parity reach different parities");
    // Trials alternate between one cycle early, which measures the arrival again, and a meeting in one cycle.
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      bit known;
      int arrival;
      known = 0;
      arrival = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < MEET_TRIALS || (k < MEET_LIMIT && !lane_aimed(i)); k++)
        meet_trial(i, (k % 2 == 1) ? 0 : -1, known, arrival);
    end
  endtask

  // An aged-out record waits for the word record of a crossing looked up in its cycle or before it, so a trial with
  // an early pulse banks the aged-out record first and one with an on-time interrupt the word record first. Every
  // lane must have aimed a crossing at the age-out's cycle.
  task automatic meet_coverage();
    logic [31:0] data;
    logic [31:0] fields[$];
    bit met [LANES];
    reg_read(REG_RECORD_COUNT, data);
    /*verilator unroll_disable*/
    for (int n = 0; n < int'(data[9:0]); n++) begin
      logic [31:0] field;
      reg_read(bank_address(n, 2), field);
      fields.push_back(field);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      met[i] = 0;
    foreach (meets[t]) begin
      int aged;
      int word;
      logic [11:0] aged_tag;
      aged = -1;
      word = -1;
      aged_tag = (meets[t].tag == 0) ? 12'(ORBIT - 1) : meets[t].tag - 12'd1;
      foreach (fields[n]) begin
        if (fields[n][19:17] != meets[t].lane)
          continue;
        if (fields[n][16:15] == KIND_REFERENCE && fields[n][11:0] == aged_tag && aged < 0)
          aged = n;
        if (fields[n][16:15] == KIND_WORD && fields[n][11:0] == meets[t].tag && word < 0)
          word = n;
      end
      if (aged < 0 || word < 0)
        fail($sformatf("lane %0d: records of the same-cycle trial at tag %0d not banked", meets[t].lane,
                       meets[t].tag));
      if (debug)
        $display("meet lane %0d tag %0d want %0d on time %0d aged record %0d word record %0d", meets[t].lane,
                 meets[t].tag, meets[t].want, meets[t].on_time, aged, word);
      if (meets[t].on_time && aged < word)
        fail($sformatf("lane %0d: aged-out record banked ahead of the word record of tag %0d, looked up no later",
                       meets[t].lane, meets[t].tag));
      if (!meets[t].on_time && aged > word)
        fail($sformatf("lane %0d: aged-out record banked after the word record of tag %0d, looked up later",
                       meets[t].lane, meets[t].tag));
      if (meet_aimed(t))
        met[meets[t].lane] = 1;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      if (!met[i])
        fail($sformatf("lane %0d: no live crossing aimed at the age-out's cycle came on time", i));
  endtask

  // AGE-OUT INSIDE A WORD BURST
  // A dropped live crossing A leaves its reference to age out when the second reference after it is stored. The next
  // live crossing B differs in all eight words and is looked up k cycles before that age-out (0 to 8), so the aged-out
  // record meets B's word records, and the live crossing C after B comes 9 cycles after it, as close as allowed. Every
  // record must reach the banks. An earlier dropped crossing A0 ages out alone, which times the lane's age-outs
  // against the link frames.
  localparam int BURST_SHIFT = 12;          // live shift that keeps B unsent until it is placed
  localparam int BURST_SPACING = 9;
  localparam int BURST_K [LANES][2] = '{'{1, 8}, '{2, 0}, '{3, 6}, '{4, 8}, '{5, 0}, '{6, 3}, '{7, 8}, '{8, 0}};
  localparam int NEXT_MATCHING = 0;
  localparam int NEXT_DIFFERING = 1;
  localparam int NEXT_UNPAIRED = 2;

  typedef struct {
    int lane;
    int k;
    int next;
    logic [11:0] aged_tag;
    logic [11:0] burst_tag;
    logic [11:0] next_tag;                  // as sent
  } burst_t;
  burst_t bursts[$];

  task automatic burst_trial(int lane, int k, int next);
    lane_model m;
    burst_t item;
    int base;
    int guard;
    int rise;
    real aged_row7;
    real offset;                            // from row 7 of a reference on the link to the drive meeting its age-out
    m = lanes[lane];
    item.lane = lane;
    item.k = k;
    item.next = next;
    clear_irq();
    cycles(4);
    if (tc_irq !== 1'b0)
      fail("tc_irq high before an age-out burst trial");
    base = m.live_count;
    plan(lane, 1, 1, PLAN_DROP);
    plan(lane, 3, 3, PLAN_DROP);
    plan(lane, 4, 4, PLAN_XOR, '1);
    plan(lane, 4, 4, PLAN_SHIFT, '0, BURST_SHIFT);
    if (next == NEXT_DIFFERING)
      plan(lane, 5, 5, PLAN_XOR, word_mask(2, 32'h0000_0010) | word_mask(6, 32'h4000_0000));
    if (next == NEXT_UNPAIRED)
      plan(lane, 5, 5, PLAN_TAG, '0, 12'h800);

    // age-out of A0, stored with the reference of A
    aged_row7 = -1.0;
    rise = -1;
    guard = 0;
    while (rise < 0) begin
      cycles(1);
      foreach (m.refs[n])
        if (m.refs[n].index == base + 3 && aged_row7 < 0) begin
          aged_row7 = m.refs[n].due - REF_LATENCY * period_ns;
          item.aged_tag = m.refs[n].tag;
        end
      if (tc_irq === 1'b1)
        rise = core_cycle;
      guard++;
      if (guard > 6 * CROSSING)
        fail($sformatf("lane %0d: no age-out before an age-out burst trial", lane));
    end
    offset = $realtime - 8 * period_ns - aged_row7;
    if (aged_row7 < 0 || offset < 8 * period_ns || offset > 24 * period_ns)
      fail($sformatf("lane %0d: age-out seen %0.3f ns after row 7 of the reference that caused it", lane, offset));

    // B and C placed against the age-out of A, stored with the reference of C
    guard = 0;
    forever begin
      int stored;
      int burst;
      int following;
      stored = -1;
      burst = -1;
      following = -1;
      cycles(1);
      foreach (m.refs[n])
        if (m.refs[n].index == base + 5)
          stored = n;
      foreach (m.lives[n]) begin
        if (m.lives[n].index == base + 4)
          burst = n;
        if (m.lives[n].index == base + 5)
          following = n;
      end
      if (stored >= 0 && burst >= 0 && following >= 0) begin
        crossing_t moved;
        int ahead;
        ahead = int'((m.refs[stored].due - REF_LATENCY * period_ns + offset - $realtime) / period_ns);
        if (ahead - k < 1 || following != burst + 1)
          fail($sformatf("lane %0d: age-out burst trial cannot be placed", lane));
        moved = m.refs[stored];
        moved.due = $realtime + ahead * period_ns - period_ns / 4;
        m.refs[stored] = moved;
        wake(moved.due);
        moved = m.lives[burst];
        moved.due = $realtime + (ahead - k) * period_ns - period_ns / 4;
        item.burst_tag = moved.tag;
        m.lives[burst] = moved;
        wake(moved.due);
        moved = m.lives[following];
        moved.due = $realtime + (ahead - k + BURST_SPACING) * period_ns - period_ns / 4;
        item.next_tag = moved.tag;
        m.lives[following] = moved;
        break;
      end
      guard++;
      if (guard > 4 * CROSSING)
        fail($sformatf("lane %0d: crossings of an age-out burst trial never scheduled", lane));
    end
    if (debug)
      $display("burst lane %0d k %0d next %0d tags %0d %0d %0d", lane, k, next, item.aged_tag, item.burst_tag,
               item.next_tag);
    bursts.push_back(item);

    // The reference of an unpaired C ages out two crossings later, and it must not meet the next trial's IRQ clear.
    crossings(next == NEXT_UNPAIRED ? 3 : 2);
  endtask

  task automatic burst_sweep();
    bursts.delete();
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < LANES; i++)
        burst_trial(i, BURST_K[i][round], (i + round) % 3);
    end
  endtask

  function automatic string field_text(logic [31:0] field);
    return $sformatf("kind %0d tag %0d word %0d", field[16:15], field[11:0], field[14:12]);
  endfunction

  // The lane, kind, word and tag fields of every record from one burst trial, in the order the rules give them
  task automatic check_bursts();
    logic [31:0] data;
    logic [31:0] fields[$];
    int drops [LANES];
    reg_read(REG_RECORD_COUNT, data);
    /*verilator unroll_disable*/
    for (int n = 0; n < int'(data[9:0]); n++) begin
      logic [31:0] field;
      reg_read(bank_address(n, 2), field);
      fields.push_back(field);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      reg_read(lane_status(i), data);
      drops[i] = data[31:16];
    end
    foreach (bursts[t]) begin
      logic [31:0] expected[$];
      logic [31:0] found[$];
      int first;
      /*verilator unroll_disable*/
      for (int w = 0; w < 8; w++)
        expected.push_back({12'd0, 3'(bursts[t].lane), KIND_WORD, 3'(w), bursts[t].burst_tag});
      expected.push_back({12'd0, 3'(bursts[t].lane), KIND_REFERENCE, 3'd0, bursts[t].aged_tag});
      if (bursts[t].next == NEXT_DIFFERING) begin
        expected.push_back({12'd0, 3'(bursts[t].lane), KIND_WORD, 3'd2, bursts[t].next_tag});
        expected.push_back({12'd0, 3'(bursts[t].lane), KIND_WORD, 3'd6, bursts[t].next_tag});
      end
      if (bursts[t].next == NEXT_UNPAIRED)
        expected.push_back({12'd0, 3'(bursts[t].lane), KIND_LIVE, 3'd0, bursts[t].next_tag});
      first = -1;
      foreach (fields[n])
        if (fields[n][19:17] == bursts[t].lane) begin
          if (first < 0 && fields[n] == expected[0])
            first = found.size();
          found.push_back(fields[n]);
        end
      if (first < 0)
        fail($sformatf("lane %0d: no word 0 record of tag %0d, age-out %0d cycles after its lookup", bursts[t].lane,
                       bursts[t].burst_tag, bursts[t].k));
      foreach (expected[e]) begin
        string banked;
        if (first + e < found.size() && found[first + e] == expected[e])
          continue;
        banked = first + e < found.size() ? {"banked ", field_text(found[first + e])} : "nothing more banked";
        fail({$sformatf("lane %0d, age-out %0d cycles after the lookup of tag %0d, next live crossing %0d later: ",
                        bursts[t].lane, bursts[t].k, bursts[t].burst_tag, BURST_SPACING),
              $sformatf("%s, expected %s; %0d lane record drops", banked, field_text(expected[e]),
                        drops[bursts[t].lane])});
      end
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      if (drops[i] != 0)
        fail($sformatf("lane %0d: %0d record drops in the age-out burst trials", i, drops[i]));
  endtask

  task automatic test_alignment();
    bring_up(10'd4, 1);
    junk_inputs = 1;
    arm_and_sync();

    // drift 0: word mismatches, a dropped live crossing and a live crossing ahead of its reference
    single_mismatch(0, 2, 0);
    plan(1, 2, 2, PLAN_XOR, word_mask(2, 32'h1) | word_mask(5, 32'h8000_0000));
    plan(0, 4, 4, PLAN_TAG, '0, 12'h800);
    plan(2, 3, 3, PLAN_DROP);
    plan(3, 3, 3, PLAN_SHIFT, '0, -(LIVE_LEAD + 7));
    plan(1, 5, 5, PLAN_DROP);
    plan(4, 5, 5, PLAN_DROP);
    plan(5, 5, 5, PLAN_DROP);
    crossings(7);

    // drift ALIGN_DEPTH-1 still pairs, drift ALIGN_DEPTH ages every reference out
    /*verilator unroll_disable*/
    for (int i = 2; i <= 5; i++)
      lanes[i].drift = ALIGN_DEPTH - 1;
    lanes[6].drift = ALIGN_DEPTH;
    lanes[7].drift = ALIGN_DEPTH;
    crossings(ALIGN_DEPTH + 3);
    single_mismatch(4, 1, 6);
    crossings(3);
    quiesce();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      bit found;
      found = 0;
      foreach (lanes[i].expected[k])
        found |= lanes[i].expected[k][80:79] == KIND_REFERENCE && lanes[i].expected[k][63:32] != 0;
      if (!found)
        fail($sformatf("bench gave lane %0d no aged-out reference with a nonzero word", i));
    end
    disarm();
    check_records();

    // re-arm with references waiting for their live crossings
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      lanes[i].drift = 0;
    resume();
    arm_and_sync();
    crossings(1);
    cycles(9);
    disarm();
    arm();
    crossings(5);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      expect_lane_status(i, 4'h7, 4'h7, "after re-arming");
    single_mismatch(6, 1, 3);
    crossings(4);
    quiesce();
    disarm();
    check_records();

    // aged-out references inside word bursts
    resume();
    arm_and_sync();
    burst_sweep();
    quiesce();
    disarm();
    wait_drained();
    cycles(REACH_CYCLES);
    check_bursts();
    check_records();

    // a word mismatch and an aged-out reference in one cycle
    resume();
    arm_and_sync();
    meet_sweep();
    quiesce();
    disarm();
    check_records(0, 1);
    meet_coverage();
  endtask

  task automatic push_raw_frame(int lane, logic [2047:0] frame);
    /*verilator unroll_disable*/
    for (int r = 0; r < ROWS; r++)
      lanes[lane].raw.push_back({1'b1, frame[256 * r +: 256]});
  endtask

  task automatic test_framing();
    logic [2047:0] frame;
    int ahead;
    bring_up(10'd6, 1);
    junk_inputs = 1;
    lanes[3].orbit = 12;
    arm_and_sync();

    // valid stalls inside frames
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      lanes[i].stall_frames = 6;
    crossings(8);
    single_mismatch(0, 1, 0);
    crossings(3);

    // misplaced mark, missing mark, doubled BC0, missing BC0
    frame = make_frame(0);
    frame[256 * 3 + 15] = 1;
    push_raw_frame(1, frame);
    frame = make_frame(0);
    frame[15] = 0;
    push_raw_frame(2, frame);
    ahead = lanes[4].row_out != 0;
    push_raw_frame(4, make_frame(1));
    push_raw_frame(4, make_frame(1));
    single_mismatch(4, ahead + 1, 2);
    lanes[3].skip_bc0 = 1;
    single_mismatch(3, 14, 1);
    crossings(4);
    expect_lane_status(1, 4'h7, 4'h1, "after a misplaced mark");
    expect_lane_status(2, 4'h7, 4'h1, "after a missing mark");
    lanes[1].force_bc0 = 1;
    lanes[2].force_bc0 = 1;
    crossings(12);
    expect_lane_status(1, 4'h7, 4'h7, "relocked after a misplaced mark");
    expect_lane_status(2, 4'h7, 4'h7, "relocked after a missing mark");
    single_mismatch(1, 1, 5);
    crossings(4);

    // link reset released at each of the eight words, live crossings running on
    quiesce();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      link_reset(i, 8, i);
    resume();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      wait_link_reset_done(i);
    crossings(3);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      expect_lane_status(i, 4'h7, 4'h1, "after a link reset");
      lanes[i].force_bc0 = 1;
    end
    crossings(5);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      expect_lane_status(i, 4'h7, 4'h7, "relocked after a link reset");
    single_mismatch(5, 1, 4);
    crossings(4);
    if (lanes[3].expected.size() != 1 || lanes[3].expected[0][75:64] < 12)
      fail("bench did not place a mismatch after the missing BC0");
    if (lanes[4].expected.size() != 1 || lanes[4].expected[0][75:64] != 0)
      fail("bench did not place a mismatch on the doubled BC0");
    quiesce();
    disarm();
    check_records();
  endtask

  task automatic random_start();
    axi_reset_applied = 0;
    junk_inputs = 1;
    core_rst_n = 1;
    axi_rst_n = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      lnk_rst_n[i] = 1;
      /*verilator unroll_disable*/
      for (int k = 0; k < 40; k++)
        lanes[i].raw.push_back({1'($urandom), 256'({8{$urandom}}) | 256'(($urandom % 4 == 0) ? 32'h8000 : 0)});
    end
    cycles(6);
    /*verilator unroll_disable*/
    for (int k = 0; k < 12; k++) begin
      logic [1:0] response;
      logic [31:0] data;
      case ($urandom % 4)
        0: axi_write(16'hE000 | 16'($urandom % 32) << 2, $urandom, 4'($urandom), response);
        1: axi_write(REG_COMMAND, 32'($urandom % 8), 4'hF, response);
        2: axi_read(16'($urandom), data, response);
        default: begin
          @(negedge core_clk);
          tc_arm = 1'($urandom);
          tc_crossing_zero = 1'($urandom);
          @(negedge core_clk);
          tc_arm = 0;
          tc_crossing_zero = 0;
        end
      endcase
    end
  endtask

  // Every reset asserted together for exactly its minimum length.
  task automatic reset_together();
    core_reset_begin();
    axi_reset_begin();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      link_reset(i, 8, -1);
    cycles(4);
    core_reset_check = 1;
    cycles(12);
    core_reset_check = 0;
    core_reset_end();
    axi_reset_end();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      wait_link_reset_done(i);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] response;
    bit slverr;
    random_start();
    reset_together();
    // the live path starts again with the link
    junk_inputs = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      lanes[i].raw.delete();
      lanes[i].live_framer.reset();
      lanes[i].lives.delete();
    end
    reg_read(REG_STATE, data);
    if (data[1:0] != DISARMED || data[3])
      fail($sformatf("first read after reset gives STATE %08h", data));
    cycles(40);
    expect_reg(REG_STATE, 32'hFFFF_FFFF, 32'h4, "STATE after reset");
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 0, "CTRL after reset");
    expect_reg(REG_THRESHOLD, 32'hFFFF_FFFF, 0, "THRESHOLD after reset");
    expect_reg(REG_IRQ, 32'hFFFF_FFFF, 0, "IRQ after reset");
    expect_reg(REG_RECORD_COUNT, 32'hFFFF_FFFF, 0, "RECORD_COUNT after reset");
    expect_reg(REG_RECORD_DROPS, 32'hFFFF_FFFF, 0, "RECORD_DROPS after reset");
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      expect_reg(lane_status(i), 32'hFFFF_000F, 0, "LANE_STATUS after reset");
      expect_reg(lane_input_spy(i), 32'hFFFF_FFFF, 0, "LANE_INPUT_SPY after reset");
      expect_reg(lane_output_spy(i), 32'hFFFF_FFFF, 0, "LANE_OUTPUT_SPY after reset");
    end
    if (tc_irq !== 1'b0)
      fail("tc_irq high after reset");

    links_on();
    set_ctrl(1, 0);
    set_threshold(10'd0);
    crossings(3);

    // core reset alone, minimum length, with a read waiting and corrupted live crossings during it
    arm_and_sync();
    pulse_crossing_zero();
    single_mismatch(1, 1, 0);
    crossings(4);
    expect_state(FROZEN, "before the core reset");
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      plan(i, 0, 2, PLAN_XOR, word_mask(3, 32'h4));
    core_reset_begin();
    fork
      begin
        cycles(4);
        core_reset_check = 1;
        cycles(12);
        core_reset_check = 0;
        core_reset_end();
        begin
          crossing_t item;
          item.due = $realtime;
          item.tag = live_tag[0];
          item.words = '1;
          item.index = -1;
          insert_live(lanes[0], item);
        end
      end
      begin
        cycles(6);
        reg_read(REG_STATE, data);
        if (data[1:0] != DISARMED || data[3])
          fail($sformatf("first read after the core reset gives STATE %08h", data));
      end
    join
    if (tc_irq !== 1'b0)
      fail("tc_irq high after a core reset");
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 1, "CTRL kept through a core reset");
    expect_reg(REG_IRQ, 32'hFFFF_FFFF, 0, "IRQ after a core reset");
    expect_reg(REG_RECORD_COUNT, 32'hFFFF_FFFF, 0, "RECORD_COUNT after a core reset");
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      expect_lane_status(i, 4'hB, 4'h3, "link side through a core reset");
      expect_reg(lane_input_spy(i), 32'hFFFF_FFFF, 0, "LANE_INPUT_SPY after a core reset");
    end
    crossings(3);

    // core reset in each cycle after an arm command is accepted
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      fork
        axi_write(REG_COMMAND, 32'd1, 4'hF, response);
        begin
          while (!w_seen)
            @(negedge core_clk);
          cycles(k);
          core_reset_begin();
          cycles(16);
          core_reset_end();
        end
      join
      cycles(4);
      expect_state(DISARMED, $sformatf("core reset %0d cycles after an arm command", k));
    end

    // link reset alone in mid-traffic, minimum length, released at each word; a BC0 during the reset is ignored
    arm_and_sync();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      link_reset(i, 8, i);
      lanes[i].force_bc0 = 1;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      wait_link_reset_done(i);
    crossings(3);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      expect_lane_status(i, 4'h3, 4'h1, "a BC0 during the link reset is ignored");
      lanes[i].force_bc0 = 1;
    end
    crossings(6);
    single_mismatch(0, 1, 1);
    single_mismatch(7, 2, 6);
    crossings(5);
    quiesce();
    disarm();
    check_records();

    // AXI reset alone: CTRL and THRESHOLD clear, tc_irq falls, capture goes on
    resume();
    arm_and_sync();
    clear_irq();
    pulse_crossing_zero();
    single_mismatch(3, 1, 0);
    crossings(4);
    expect_state(FROZEN, "before the AXI reset");
    if (tc_irq !== 1'b1)
      fail("tc_irq low with a pending mismatch");
    wait_post();
    s_axi_araddr = input_spy_address(2, 1, 0, 0, 0);
    s_axi_arvalid = 1;
    do wait_pre(); while (s_axi_arready !== 1'b1);
    wait_post();
    axi_reset_begin();
    cycles(6);
    axi_reset_check = 1;
    cycles(10);
    axi_reset_check = 0;
    if (tc_irq !== 1'b0)
      fail("tc_irq high during the AXI reset");
    axi_reset_end();
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 0, "CTRL after the AXI reset");
    expect_reg(REG_THRESHOLD, 32'hFFFF_FFFF, 0, "THRESHOLD after the AXI reset");
    expect_reg(REG_STATE, 32'hB, 32'hB, "arming through the AXI reset");
    set_ctrl(1, 0);
    cycles(4);
    if (tc_irq !== 1'b1)
      fail("tc_irq low after enabling a pending interrupt");
    single_mismatch(4, 1, 2);
    crossings(4);

    // every reset together in mid-traffic
    reset_together();
    cycles(40);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      lanes[i].force_bc0 = 1;
      lanes[i].plans.delete();
    end
    reg_read(REG_STATE, data);
    if (data[3:0] != 4'h4 && data[3:0] != 4'h0)
      fail($sformatf("STATE after resetting everything reads %08h", data));
    set_ctrl(1, 0);
    crossings(3);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      expect_lane_status(i, 4'h3, 4'h3, "relocked after resetting everything");
    arm_and_sync();
    single_mismatch(6, 1, 0);
    crossings(4);
    quiesce();
    disarm();
    check_records();
  endtask

  function automatic logic [255:0] storm_mask(int lane);
    logic [255:0] mask;
    /*verilator unroll_disable*/
    for (int w = 0; w < 8; w++)
      mask[32 * w +: 32] = 32'h1 << ((5 * w + lane) % 32);
    return mask;
  endfunction

  // Words that differ and live crossing shifts in cycles, per lane and crossing. The pattern makes the
  // slices of lane 0 empty and refill while the merge holds them, then drain on grants in consecutive cycles.
  localparam int STORM_ORDER_CROSSINGS = 6;
  localparam int STORM_WORDS [LANES][STORM_ORDER_CROSSINGS] = '{
    '{8, 8, 8, 1, 0, 8}, '{8, 8, 0, 4, 1, 8}, '{2, 8, 0, 6, 6, 2}, '{2, 8, 3, 2, 8, 3},
    '{8, 4, 2, 1, 6, 6}, '{3, 0, 8, 2, 8, 8}, '{0, 3, 1, 4, 6, 0}, '{8, 0, 8, 6, 4, 8}};
  localparam int STORM_SHIFTS [LANES][STORM_ORDER_CROSSINGS] = '{
    '{0, 10, -5, 0, 0, 0}, '{14, 0, -5, 14, 0, -5}, '{-5, 10, 10, 10, -5, 14}, '{10, 5, 0, 14, 0, 5},
    '{0, 10, -5, 14, 0, 14}, '{10, 0, 14, 0, 10, 10}, '{10, 14, 0, 10, 0, 0}, '{14, 14, 0, 10, 10, -5}};

  function automatic logic [255:0] storm_words(int count);
    logic [255:0] mask;
    mask = '0;
    /*verilator unroll_disable*/
    for (int w = 0; w < count; w++)
      mask[32 * w +: 32] = '1;
    return mask;
  endfunction

  task automatic test_storm();
    int lane_drops;
    logic [31:0] data;
    bring_up(10'd0, 1);
    arm_and_sync();

    // every lane near the merge rate, banked in the order the record path gives
    path_reset();
    path_on = 1;
    arm_and_sync();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < STORM_ORDER_CROSSINGS; k++) begin
        plan(i, k + 1, k + 1, PLAN_XOR, storm_mask(i) & storm_words(STORM_WORDS[i][k]));
        plan(i, k + 1, k + 1, PLAN_SHIFT, '0, STORM_SHIFTS[i][k]);
      end
    end
    crossings(STORM_ORDER_CROSSINGS + 4);
    quiesce();
    disarm();
    check_path_records();
    path_on = 0;

    // every lane storms until the lane FIFOs and both banks overflow
    resume();
    arm_and_sync();
    clear_irq();
    pulse_crossing_zero();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      plan(i, 1, 34, PLAN_XOR, storm_mask(i));
    crossings(6);
    expect_access(bank_address(3, 0), 0, SLVERR, "bank read during the storm");
    expect_state(FROZEN, "storm froze the capture");
    expect_access(bank_address(8, 1), 0, SLVERR, "bank read when frozen");
    expect_access(bank_address(9, 2), 1, SLVERR, "bank write when frozen");
    crossings(32);
    quiesce();
    disarm();
    check_records(1);
    lane_drops = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      reg_read(lane_status(i), data);
      lane_drops += data[31:16];
    end
    reg_read(REG_RECORD_DROPS, data);
    if (lane_drops == 0 || data == 0)
      fail($sformatf("storm dropped %0d records in lanes and %0d at the banks", lane_drops, data));
  endtask

  // MEMORY PROBES
  localparam logic [3:0] PROBE_STROBE [LANES] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101, 4'b1010, 4'b0011,
                                                 4'b1001};
  logic [31:0] probe_model [logic [15:0]];

  function automatic logic [15:0] input_probe(int lane, int dword);
    return 16'((lane << 12) | (8'hDB << 4) | (dword << 2));
  endfunction

  function automatic logic [15:0] output_probe(int lane, int dword);
    return 16'(16'h8000 | (lane << 11) | (41 << 5) | (dword << 2));
  endfunction

  function automatic logic [15:0] bank_probe(int bank, int dword);
    return 16'(16'hC000 | (bank << 12) | (8'h77 << 4) | (dword << 2));
  endfunction

  function automatic logic [31:0] probe_fill(logic [15:0] address);
    return {address, ~address} ^ 32'h5A3C_96E1;
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    for (int k = 0; k < 4; k++)
      merged[8 * k +: 8] = strobe[k] ? data[8 * k +: 8] : old[8 * k +: 8];
    return merged;
  endfunction

  // Fill one word, then write every dword twice, with the strobe turned by the dword and then with its complement,
  // and read the word after each pass. Every byte is thus kept once and written once with a new value.
  task automatic strobe_word(logic [15:0] base, int dwords, logic [3:0] strobe, string what);
    /*verilator unroll_disable*/
    for (int d = 0; d < dwords; d++) begin
      reg_write(base + 16'(4 * d), probe_fill(base + 16'(4 * d)));
      probe_model[base + 16'(4 * d)] = probe_fill(base + 16'(4 * d));
    end
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 2; pass++) begin
      /*verilator unroll_disable*/
      for (int d = 0; d < dwords; d++) begin
        logic [15:0] address;
        logic [3:0] turned;
        logic [31:0] data;
        address = base + 16'(4 * d);
        turned = 4'({strobe, strobe} >> (d % 4));
        if (pass == 1)
          turned = ~turned;
        data = (pass == 0) ? ~probe_fill(address) : probe_fill(address) ^ 32'h3C96_C369;
        reg_write(address, data, turned);
        probe_model[address] = strobe_merge(probe_model[address], data, turned);
      end
      /*verilator unroll_disable*/
      for (int d = 0; d < dwords; d++)
        expect_reg(base + 16'(4 * d), 32'hFFFF_FFFF, probe_model[base + 16'(4 * d)],
                   $sformatf("%s strobe %b pass %0d", what, strobe, pass));
    end
  endtask

  task automatic check_probes(bit spies, bit banks, string what);
    foreach (probe_model[address])
      if (address[15:13] == 3'b110 ? banks : spies)
        expect_reg(address, 32'hFFFF_FFFF, probe_model[address], what);
  endtask

  // Refused reads and writes of each memory kind. The unmapped range is tried with all lanes or none.
  task automatic expect_refused(bit spies, bit banks, int lanes, string what);
    logic [15:0] unmapped [5] = '{16'hE100, 16'hE110, 16'hE4FC, 16'hF000, 16'hFFFC};
    /*verilator unroll_disable*/
    for (int l = 0; l < lanes; l++) begin
      if (spies) begin
        expect_access(input_probe(l, l % 4), 1, SLVERR, {what, " input spy"});
        expect_access(input_probe(l, l % 4), 0, SLVERR, {what, " input spy"});
        expect_access(output_probe(l, l), 1, SLVERR, {what, " output spy"});
        expect_access(output_probe(l, l), 0, SLVERR, {what, " output spy"});
      end
    end
    if (banks)
      for (int b = 0; b < 2; b++) begin
        expect_access(bank_probe(b, b), 1, SLVERR, {what, " bank"});
        expect_access(bank_probe(b, b), 0, SLVERR, {what, " bank"});
      end
    if (lanes == LANES || lanes == 0)
      foreach (unmapped[k]) begin
        expect_access(unmapped[k], 1, SLVERR, {what, " unmapped"});
        expect_access(unmapped[k], 0, SLVERR, {what, " unmapped"});
      end
  endtask

  // Poll STATE until the state has begun (and drained is set if asked), then wait out the reach time.
  task automatic wait_reach(int state, bit need_drained);
    logic [31:0] data;
    int guard;
    guard = 0;
    forever begin
      reg_read(REG_STATE, data);
      if (data[1:0] == state && (data[2] || !need_drained))
        break;
      guard++;
      if (guard > 200)
        fail($sformatf("state %0d never reached", state));
    end
    cycles(64);
  endtask

  // The banks open 64 cycles after DISARMED begins, once drained is 1. start is a core edge at or before that
  // begin: the disarm write's address handshake or the last edge in a core reset. Ownership is judged about 4 cycles
  // after a handshake, so an access at DISARMED + 62 may already be answered OKAY, and every access up to
  // start + BANK_SURE must be refused even with drained shown. The run fails if drained came too late to try one.
  localparam int BANK_SURE = 56;
  localparam int BANK_LATE = 120;

  task automatic bank_reach(string what, int unsigned start);
    logic [31:0] data;
    logic [1:0] response;
    bit drained_seen;
    int since;
    int early;
    drained_seen = 0;
    early = 0;
    forever begin
      if (!drained_seen) begin
        reg_read(REG_STATE, data);
        if (data[1:0] != DISARMED)
          fail($sformatf("%s: STATE reads %08h", what, data));
        drained_seen = data[2];
        if (debug)
          $display("%0.3f %s: STATE %08h at start + %0d", $realtime, what, data, int'(address_accepted - start));
        if (!drained_seen && int'(address_accepted - start) > BANK_LATE)
          fail($sformatf("%s: drained still 0 %0d core cycles after the disarm or core reset", what,
                         int'(address_accepted - start)));
        continue;
      end
      axi_read(bank_address(0, 0), data, response);
      since = int'(address_accepted - start);
      if (debug)
        $display("%0.3f %s: bank read %0d at start + %0d, drained seen %0d", $realtime, what, response, since,
                 drained_seen);
      if (response == OKAY) begin
        if (since <= BANK_SURE)
          fail($sformatf("%s: bank read answered OKAY with its address handshake %0d core cycles after %s", what,
                         since, "the disarm or core reset, before DISARMED has lasted 64"));
        break;
      end
      if (response != SLVERR || data != 0)
        fail($sformatf("%s: refused bank read answered %0d with %08h", what, response, data));
      if (since <= BANK_SURE)
        early++;
      if (since > BANK_LATE)
        fail($sformatf("%s: bank still refused %0d core cycles after the disarm or core reset", what, since));
    end
    if (early == 0)
      fail($sformatf("%s: drained rose too late for a bank access within %0d cycles", what, BANK_SURE));
  endtask

  // Writes stream at one input spy dword while tc_arm lands at each offset, so one write is in flight as the spies
  // are taken. Only writes answered OKAY may change the dword.
  task automatic arm_during_writes();
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] last;
    logic [1:0] response;
    address = input_spy_address(2, 13, 6, 0, 1);
    reg_write(address, 32'h0);
    last = 0;
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 20; offset++) begin
      fork
        begin
          cycles(offset);
          pulse_arm();
        end
        begin
          /*verilator unroll_disable*/
          for (int n = 0; n < 6; n++) begin
            data = {8'(offset), 8'(n), 16'hC0DE};
            axi_write(address, data, 4'hF, response);
            if (response == OKAY)
              last = data;
            else if (response != SLVERR)
              fail($sformatf("write while arming answered %0d", response));
          end
        end
      join
      expect_state(ARMED, "tc_arm during writes");
      disarm();
      wait_reach(DISARMED, 0);
      expect_reg(address, 32'hFFFF_FFFF, last, $sformatf("write while arming at offset %0d", offset));
    end
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] old_threshold;
    logic [1:0] response;
    logic [15:0] unlisted [6] = '{16'hE01C, 16'hE020, 16'hE03C, 16'hE04C, 16'hE0BC, 16'hE0FC};
    reset_all();

    // reset values, unlisted and unmapped offsets
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 0, "CTRL");
    expect_reg(REG_COMMAND, 32'hFFFF_FFFF, 0, "COMMAND");
    expect_reg(REG_STATE, 32'hFFFF_FFFF, 32'h4, "STATE");
    expect_reg(REG_IRQ, 32'hFFFF_FFFF, 0, "IRQ");
    foreach (unlisted[k]) begin
      reg_write(unlisted[k], 32'hFFFF_FFFF);
      expect_reg(unlisted[k], 32'hFFFF_FFFF, 0, "unlisted register");
    end
    expect_access(16'hE100, 0, SLVERR, "unmapped");
    expect_access(16'hF00C, 1, SLVERR, "unmapped");
    expect_access(16'hFFFC, 0, SLVERR, "unmapped");

    // RW fields and strobes
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL fields");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    expect_reg(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h3FF, "THRESHOLD field");
    reg_write(REG_THRESHOLD, 32'h0);
    reg_write(REG_THRESHOLD, 32'h0000_0155, 4'b0001);
    reg_write(REG_THRESHOLD, 32'h0000_0200, 4'b0010);
    reg_write(REG_THRESHOLD, 32'h0000_0300, 4'b1100);
    expect_reg(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h255, "THRESHOLD through strobes");
    reg_write(REG_STATE, 32'hFFFF_FFFF);
    reg_write(REG_RECORD_COUNT, 32'hFFFF_FFFF);
    expect_reg(REG_STATE, 32'h3, 0, "STATE ignores writes");
    expect_reg(REG_RECORD_COUNT, 32'hFFFF_FFFF, 0, "RECORD_COUNT ignores writes");
    set_threshold(10'd2);

    // read-modify-write of memory words through the window
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++)
      for (int d = 0; d < 4; d++)
        reg_write(input_spy_address(l, 12, 2, 1, d), {8'(l), 8'(d), 16'hA5C3});
    reg_write(input_spy_address(3, 12, 2, 1, 2), 32'h1122_3344, 4'b0101);
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++)
      for (int d = 0; d < 4; d++)
        expect_reg(input_spy_address(l, 12, 2, 1, d), 32'hFFFF_FFFF,
                   (l == 3 && d == 2) ? {8'(l), 8'h22, 16'hA544} : {8'(l), 8'(d), 16'hA5C3},
                   "input spy read-modify-write");
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++)
      for (int d = 0; d < 8; d++)
        reg_write(output_spy_address(l, 40, d), {8'(l), 8'(d), 16'h5A3C});
    reg_write(output_spy_address(6, 40, 6), 32'hDEAD_BEEF, 4'b1010);
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++)
      for (int d = 0; d < 8; d++)
        expect_reg(output_spy_address(l, 40, d), 32'hFFFF_FFFF,
                   (l == 6 && d == 6) ? {8'hDE, 8'(d), 8'hBE, 8'h3C} : {8'(l), 8'(d), 16'h5A3C},
                   "output spy read-modify-write");
    expect_access(bank_address(5, 1), 0, OKAY, "bank read when disarmed and drained");

    // partial strobes on every macro
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      strobe_word(input_probe(l, 0), 4, PROBE_STROBE[l], $sformatf("input spy %0d", l));
      strobe_word(output_probe(l, 0), 8, PROBE_STROBE[l], $sformatf("output spy %0d", l));
    end
    strobe_word(bank_probe(0, 0), 4, PROBE_STROBE[1], "bank 0");
    strobe_word(bank_probe(1, 0), 4, PROBE_STROBE[7], "bank 1");

    // unmapped writes alias nothing
    expect_refused(0, 0, 0, "disarmed");
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 0, "CTRL after unmapped writes");
    expect_reg(REG_THRESHOLD, 32'hFFFF_FFFF, 2, "THRESHOLD after unmapped writes");
    check_probes(1, 1, "unmapped writes");

    // spies taken with a write in flight
    arm_during_writes();
    wait_reach(DISARMED, 1);
    expect_access(bank_probe(0, 1), 0, OKAY, "bank once reachable after disarm");

    // access rules in every arming state and command order
    links_on();
    set_ctrl(1, 0);
    crossings(3);
    arm_and_sync();
    expect_state(ARMED, "armed");
    expect_access(input_spy_address(0, 12, 2, 1, 0), 0, SLVERR, "input spy when armed");
    expect_access(input_spy_address(0, 12, 2, 1, 0), 1, SLVERR, "input spy write when armed");
    expect_access(output_spy_address(6, 40, 1), 1, SLVERR, "output spy write when armed");
    expect_access(output_spy_address(6, 40, 1), 0, SLVERR, "output spy when armed");
    expect_access(bank_address(0, 0), 0, SLVERR, "bank when armed");
    expect_refused(1, 1, LANES, "armed");
    freeze();
    expect_state(ARMED, "freeze ignored when armed");
    arm();
    expect_state(ARMED, "arm again");
    pulse_crossing_zero();
    expect_state(CAPTURING, "capturing");
    expect_access(input_spy_address(1, 0, 0, 0, 0), 0, SLVERR, "input spy when capturing");
    expect_access(output_spy_address(1, 0, 0), 0, SLVERR, "output spy when capturing");
    expect_access(bank_address(1, 0), 0, SLVERR, "bank when capturing");
    expect_refused(1, 1, 2, "capturing");
    command(3'b011);
    expect_state(FROZEN, "freeze with arm while capturing");
    expect_refused(0, 1, LANES, "frozen");
    wait_reach(FROZEN, 0);
    expect_access(input_spy_address(1, 0, 0, 0, 0), 0, OKAY, "input spy when frozen");
    expect_access(output_spy_address(1, 0, 0), 0, OKAY, "output spy when frozen");
    check_probes(1, 0, "refused spy writes");
    reg_write(output_probe(7, 3), 32'h0F1E_2D3C, 4'b0110);
    probe_model[output_probe(7, 3)] = strobe_merge(probe_model[output_probe(7, 3)], 32'h0F1E_2D3C, 4'b0110);
    expect_reg(output_probe(7, 3), 32'hFFFF_FFFF, probe_model[output_probe(7, 3)],
               "output spy write when frozen");
    expect_access(bank_address(1, 0), 0, SLVERR, "bank when frozen");
    arm();
    freeze();
    pulse_crossing_zero();
    expect_state(FROZEN, "arm, freeze and crossing zero ignored when frozen");
    command(3'b110);
    expect_state(DISARMED, "disarm with freeze");
    expect_access(bank_probe(1, 3), 1, SLVERR, "bank write right after disarm");
    expect_access(bank_probe(1, 3), 0, SLVERR, "bank right after disarm");
    wait_drained();
    wait_reach(DISARMED, 1);
    expect_access(bank_address(1, 0), 0, OKAY, "bank when disarmed");
    check_probes(1, 1, "refused writes");
    expect_reg(input_spy_address(0, 12, 2, 1, 0), 32'hFFFF_FFFF, {8'd0, 8'd0, 16'hA5C3}, "refused write");
    expect_reg(output_spy_address(6, 40, 1), 32'hFFFF_FFFF, {8'd6, 8'd1, 16'h5A3C}, "refused write");

    // the banks' 64 cycles after a disarm from ARMED, with no record on its way
    arm_and_sync();
    expect_state(ARMED, "armed before the banks' 64 cycles");
    quiesce();
    disarm();
    bank_reach("disarm from ARMED", address_accepted);
    resume();
    freeze();
    pulse_crossing_zero();
    expect_state(DISARMED, "freeze and crossing zero ignored when disarmed");
    pulse_arm();
    expect_state(ARMED, "tc_arm");
    disarm();
    command(3'b101);
    expect_state(ARMED, "disarm then arm in one write");
    crossings(4);

    // W1C with the enable and the pending bit
    single_mismatch(2, 1, 0);
    crossings(4);
    expect_reg(REG_STATE, 32'hB, 32'h9, "pending in STATE");
    expect_reg(REG_RECORD_COUNT, 32'hFFFF_FFFF, 1, "one record");
    reg_write(REG_IRQ, 32'hFFFF_FFFE);
    expect_reg(REG_IRQ, 32'hFFFF_FFFF, 1, "IRQ writing zero");
    set_ctrl(0, 0);
    cycles(4);
    if (tc_irq !== 1'b0)
      fail("tc_irq high with the enable clear");
    set_ctrl(1, 0);
    cycles(4);
    if (tc_irq !== 1'b1)
      fail("tc_irq low with the enable set");
    reg_write(REG_IRQ, 32'h1, 4'b0010);
    expect_reg(REG_IRQ, 32'hFFFF_FFFF, 1, "IRQ clear without its byte strobe");
    clear_irq();
    expect_irq_quiet("after W1C");

    // read first when a read and a write wait together
    reg_read(REG_THRESHOLD, old_threshold);
    response_order.delete();
    axi_access(2, REG_THRESHOLD, 32'h0000_0111, 4'hF, REG_THRESHOLD, data, response);
    if (axi_pair_write_response != OKAY)
      fail("write waiting with a read refused");
    if (response_order.size() != 2 || response_order[0] != 0)
      fail("write answered before the read that waited with it");
    if (data != old_threshold)
      fail($sformatf("read waiting with a write returned %08h, expected %08h", data, old_threshold));
    expect_reg(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h111, "write after the read");
    reg_write(REG_THRESHOLD, old_threshold);
    quiesce();
    disarm();
    check_records();
  endtask

  // Plays the stored crossings back as the live path would, oldest first. Only the first played
  // are scheduled, and the live crossing of index corrupt is changed and comes delay cycles late.
  task automatic replay_lives(int lane, int count, logic [2047:0] frames[$], logic [11:0] newest_tag,
                              int corrupt, int played, int delay = 0);
    /*verilator unroll_disable*/
    for (int j = 0; j < count && j < played; j++) begin
      crossing_t item;
      int k;
      k = count - 1 - j;
      item.tag = 12'((int'(newest_tag) - k + ORBIT) % ORBIT);
      item.words = cluster_words(frames[frames.size() - 1 - k], threshold_model);
      item.index = -1;
      item.due = capture_start_time + (REPLAY_LIVE_OFFSET - LIVE_LEAD + CROSSING * j) * period_ns;
      lanes[lane].refs.push_back(item);
      wake(item.due);
      item.due += LIVE_LEAD * period_ns;
      if (j == corrupt) begin
        item.words ^= word_mask(1, 32'h0000_0020);
        item.due += delay * period_ns;
      end
      insert_live(lanes[lane], item);
    end
  endtask

  task automatic collect_spy(int lane, output int slot, output logic [11:0] tag, output bit wrapped,
                             output logic [2047:0] frames[$]);
    logic [31:0] data;
    int newest;
    reg_read(lane_input_spy(lane), data);
    slot = data[3:0];
    wrapped = data[4];
    tag = data[27:16];
    newest = find_frame(lanes[lane], tag);
    if (newest < 15)
      fail($sformatf("lane %0d newest input spy tag %0d not among the frames sent", lane, tag));
    frames.delete();
    /*verilator unroll_disable*/
    for (int k = 15; k >= 0; k--)
      frames.push_back(lanes[lane].frames[newest - k]);
  endtask

  // Core cycles from now to the given count of cycles after the capture began
  function automatic int cycles_from_capture(int count);
    return count - int'(($realtime - capture_start_time) / period_ns);
  endfunction

  // Replay of every lane. With links_running, link frames arrive and are discarded while it lasts, and each link
  // stops inside a frame across its end. With held, every link is held inside a frame from the capture before, and
  // its rows come after the replay.
  task automatic run_replay(bit wrapped_expected, bit links_running, bit held = 0);
    int slot [LANES];
    logic [11:0] tag [LANES];
    bit wrapped [LANES];
    logic [2047:0] frames [LANES][$];
    int shortest;
    shortest = 16;
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      collect_spy(i, slot[i], tag[i], wrapped[i], frames[i]);
      if (debug)
        $display("replay lane %0d newest slot %0d tag %0d wrapped %0d", i, slot[i], tag[i], wrapped[i]);
      if (wrapped[i] != wrapped_expected)
        fail($sformatf("lane %0d input spy wrapped bit %0d", i, wrapped[i]));
      if (!wrapped[i] && slot[i] + 1 < shortest)
        shortest = slot[i] + 1;
    end
    set_ctrl(1, 1);
    arm();
    crossings(2);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      expect_lane_status(i, 4'h8, 4'h0, "replay done clears on arming");
    pulse_crossing_zero();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      int count;
      count = wrapped[i] ? 16 : slot[i] + 1;
      replay_lives(i, count, frames[i], tag[i], (i == 3 || i == 6) ? count - 1 : -1, count);
    end

    // link frames during the replay, their live crossings held back
    crossings(1);
    if (links_running) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < LANES; i++)
        lanes[i].live_mute = 1;
      resume();
    end
    crossings(shortest / 2 - 1);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      expect_lane_status(i, 4'h8, 4'h0, "replay not yet done");

    // The links hold from more than a crossing before the shortest replay ends until every replay has ended, so
    // the rows before the hold are discarded and none arrives in between. Holding at rows 1 to 6 leaves at least
    // two rows of each cut frame for after the replay.
    if (links_running) begin
      cycles(cycles_from_capture(CROSSING * (shortest - 3)));
      hold_links(6);
    end
    cycles(cycles_from_capture(18 * CROSSING + REPLAY_LIVE_OFFSET));
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      expect_lane_status(i, 4'h8, 4'h8, "replay done");
      lanes[i].live_mute = 0;
    end

    // rows after the replay
    if (links_running) begin
      // The cut frame's row 0 was discarded, so its later rows form no reference and its live crossing gives a
      // record. Frames from the next row 0 on are paired again.
      /*verilator unroll_disable*/
      for (int i = 0; i < LANES; i++) begin
        lanes[i].replaying = 0;
        lanes[i].link_armed_since = $realtime;
        lanes[i].halt_row = -1;
      end
      crossings(4);
      quiesce();
    end
    if (held) begin
      release_held_links();
      check_held_status("rows of a held frame after the replay");
    end
    disarm();
    check_records();
    if (held)
      check_held_frames("rows of a held frame after the replay");
    set_ctrl(1, 0);
  endtask

  // A mismatch on crossing FREEZE_AFTER of one lane freezes the capture between two replayed
  // crossings, so the rest is never played and replay done stays low.
  localparam int FREEZE_AFTER = 1;
  localparam int FREEZE_LANE = 4;
  localparam int FREEZE_DELAY = 12;         // late live crossing, so the freeze falls between two crossings

  task automatic run_replay_frozen();
    int slot [LANES];
    logic [11:0] tag [LANES];
    bit wrapped [LANES];
    logic [2047:0] frames [LANES][$];
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      collect_spy(i, slot[i], tag[i], wrapped[i], frames[i]);
      if (wrapped[i] || slot[i] < FREEZE_AFTER + 2)
        fail($sformatf("lane %0d input spy holds too few crossings to freeze a replay", i));
    end
    set_ctrl(1, 1);
    arm();
    crossings(2);
    clear_irq();
    pulse_crossing_zero();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      replay_lives(i, slot[i] + 1, frames[i], tag[i], (i == FREEZE_LANE) ? FREEZE_AFTER : -1, FREEZE_AFTER + 2,
                   FREEZE_DELAY);
    crossings(18);
    expect_state(FROZEN, "mismatch during the replay");
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      expect_lane_status(i, 4'h8, 4'h0, "replay stopped by the freeze");
    disarm();
    check_records();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      expect_lane_status(i, 4'h8, 4'h0, "replay done after disarming a frozen replay");
    set_ctrl(1, 0);
  endtask

  // FRAMES HELD ACROSS AN ARMING
  // Each lane's link stops inside a captured frame, at row 1 + lane % 7, until after the next arming has replayed.
  int held_row [LANES];
  logic [31:0] held_status [LANES];
  logic [31:0] held_words [LANES][$];

  function automatic int held_slot(int lane);
    return (int'(held_status[lane][3:0]) + 1) % 16;
  endfunction

  task automatic hold_links(int rows = 7);
    int guard;
    bit held;
    guard = 0;
    do begin
      held = 1;
      /*verilator unroll_disable*/
      for (int i = 0; i < LANES; i++) begin
        if (lanes[i].halt_row < 0 && lanes[i].row_out == 1)
          lanes[i].halt_row = 1 + i % rows;
        held &= lanes[i].halt_row > 0 && lanes[i].row_out == lanes[i].halt_row;
      end
      cycles(1);
      guard++;
      if (guard > 200)
        fail("links never held inside a frame");
    end while (!held);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      held_row[i] = lanes[i].halt_row;
  endtask

  // Once disarmed, the rows before the hold are the held frame's, and the rest of the slot is kept for later.
  task automatic note_held_frames();
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      logic [31:0] data;
      reg_read(lane_input_spy(i), held_status[i]);
      if (held_status[i][4])
        fail($sformatf("lane %0d input spy wrapped before the held frame", i));
      held_words[i].delete();
      /*verilator unroll_disable*/
      for (int r = 0; r < ROWS; r++) begin
        /*verilator unroll_disable*/
        for (int h = 0; h < 2; h++) begin
          /*verilator unroll_disable*/
          for (int d = 0; d < 4; d += 3) begin
            reg_read(input_spy_address(i, held_slot(i), r, h, d), data);
            if (r >= held_row[i])
              held_words[i].push_back(data);
            else if (data != lanes[i].frame[256 * r + 128 * h + 32 * d +: 32])
              fail($sformatf("lane %0d held frame row %0d half %0d dword %0d reads %08h, expected %08h", i, r, h,
                             d, data, lanes[i].frame[256 * r + 128 * h + 32 * d +: 32]));
          end
        end
      end
    end
  endtask

  task automatic release_held_links();
    int guard;
    bit busy;
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      lanes[i].live_mute = 1;
      lanes[i].halt_row = -1;
    end
    guard = 0;
    do begin
      cycles(1);
      busy = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < LANES; i++)
        busy |= lanes[i].row_out != 0;
      guard++;
      if (guard > 200)
        fail("held frames never finished");
    end while (busy);
    crossings(1);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      lanes[i].live_mute = 0;
  endtask

  task automatic check_held_status(string what);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      expect_reg(lane_input_spy(i), 32'hFFFF_FFFF, held_status[i],
                 $sformatf("%s, lane %0d input spy status", what, i));
  endtask

  task automatic check_held_frames(string what);
    check_held_status(what);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      int n;
      n = 0;
      /*verilator unroll_disable*/
      for (int r = held_row[i]; r < ROWS; r++) begin
        /*verilator unroll_disable*/
        for (int h = 0; h < 2; h++) begin
          /*verilator unroll_disable*/
          for (int d = 0; d < 4; d += 3) begin
            logic [31:0] data;
            reg_read(input_spy_address(i, held_slot(i), r, h, d), data);
            if (data != held_words[i][n])
              fail($sformatf("%s: lane %0d slot %0d row %0d half %0d dword %0d reads %08h, was %08h", what, i,
                             held_slot(i), r, h, d, data, held_words[i][n]));
            n++;
          end
        end
      end
    end
  endtask

  task automatic test_replay();
    int wrap_start;
    bring_up(10'd5, 1);
    wrap_start = ORBIT - 40;
    void'($value$plusargs("wrap_start=%d", wrap_start));
    // The links run a whole orbit from the first BC0, so every lane tag wraps from 3563 to 0.
    if (wrap_start > 0) begin
      while (lanes[2].live_framer.tag < wrap_start)
        crossings(1);
    end
    arm_and_sync();
    clear_irq();
    pulse_crossing_zero();

    // freeze just after the orbit wrap by a mismatch on tag 1
    while (lanes[2].live_framer.tag != ORBIT - 2)
      cycles(1);
    plan(2, 3, 3, PLAN_XOR, word_mask(0, 32'h0000_0008));
    crossings(6);
    expect_state(FROZEN, "mismatch after the wrap");
    cycles(REACH_CYCLES);
    if (lanes[2].expected.size() != 1 || lanes[2].expected[0][75:64] != 1)
      fail("bench did not place the mismatch on tag 1");
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      check_input_spy(i, 16, 1, i == 2);
    check_record_in_spies(lanes[2].expected[0]);
    check_output_spy(2, 64);
    quiesce();
    disarm();
    check_records();
    run_replay(1, 1);

    // a spy that has not wrapped after a core reset
    core_reset_begin();
    cycles(16);
    core_reset_end();
    cycles(4);
    resume();
    arm_and_sync();
    clear_irq();
    pulse_crossing_zero();
    crossings(5);
    freeze();
    quiesce();
    disarm();
    check_records();
    run_replay(0, 0);
    run_replay_frozen();

    // Every link held inside a captured frame until the next arming has replayed. A mismatch before the capture
    // leaves the interrupt pending, so that the planted mismatches freeze no replay before the longest has ended.
    core_reset_begin();
    cycles(16);
    core_reset_end();
    cycles(4);
    resume();
    arm_and_sync();
    single_mismatch(5, 1, 2);
    crossings(3);
    pulse_crossing_zero();
    crossings(6);
    hold_links();
    cycles(20);
    freeze();
    quiesce();
    disarm();
    wait_reach(DISARMED, 0);
    note_held_frames();
    run_replay(0, 0, 1);
  endtask

  // FRAMES STALLED ACROSS THE END OF A CAPTURE
  // Links stop inside frames that started in CAPTURING, and the capture ends by a freeze or a disarm. Once the spies
  // are AXI's, AXI writes the rest of each stalled frame's slot, and the links then send the rest of their frames
  // while AXI reads another slot of the same spies. No lane write may reach a spy that AXI owns.
  localparam int STALL_WAIT = 200;          // core cycles from the end of the capture to the AXI writes
  localparam int STALL_SETTLE = 40;         // core cycles from the last row on the link to its spy write
  localparam int STALLED = 3;
  localparam int STALL_LANE [2][STALLED] = '{'{0, 2, 5}, '{0, 3, 6}};
  localparam int STALL_ROW [2][STALLED] = '{'{1, 3, 6}, '{4, 2, 5}};
  localparam int FINISH_LANE = 1;           // runs on, and is inside a frame at the freeze
  localparam int FINISH_HOLD = 26;          // core cycles it holds row 5 after the freeze, so row 7 ends near 40

  function automatic logic [31:0] stall_fill(logic [15:0] address);
    return {~address, address} ^ 32'hC3A5_5A3C;
  endfunction

  task automatic check_stalled_rows(int lane, int slot, int first, string what);
    /*verilator unroll_disable*/
    for (int r = first; r < ROWS; r++) begin
      /*verilator unroll_disable*/
      for (int h = 0; h < 2; h++) begin
        /*verilator unroll_disable*/
        for (int d = 0; d < 4; d++) begin
          logic [15:0] address;
          logic [31:0] data;
          logic [1:0] response;
          address = input_spy_address(lane, slot, r, h, d);
          axi_read(address, data, response);
          if (response != OKAY || data != stall_fill(address))
            fail($sformatf("%s: lane %0d slot %0d row %0d half %0d dword %0d reads %08h with %0d, written %08h",
                           what, lane, slot, r, h, d, data, response, stall_fill(address)));
        end
      end
    end
  endtask

  // Variant 0 ends the capture by a freeze, variant 1 by a disarm.
  task automatic stalled_capture(int variant);
    logic [31:0] status [STALLED];
    logic [11:0] finish_tag;
    string what;
    string refused;
    int guard;
    what = variant == 0 ? "frame stalled across a freeze" : "frame stalled across a disarm";
    arm_and_sync();
    clear_irq();
    pulse_crossing_zero();
    expect_state(CAPTURING, "capture before the stalls");
    crossings(2);

    // links held inside frames, then the capture ends
    /*verilator unroll_disable*/
    for (int j = 0; j < STALLED; j++)
      lanes[STALL_LANE[variant][j]].halt_row = STALL_ROW[variant][j] + 1;
    guard = 0;
    forever begin
      bit held;
      held = 1;
      /*verilator unroll_disable*/
      for (int j = 0; j < STALLED; j++)
        held &= lanes[STALL_LANE[variant][j]].row_out == STALL_ROW[variant][j] + 1;
      if (held && lanes[FINISH_LANE].row_out == 5)
        break;
      cycles(1);
      guard++;
      if (guard > 4 * CROSSING)
        fail("links never held inside frames");
    end
    finish_tag = 12'(lanes[FINISH_LANE].spy_framer.frame_tag);
    if (variant == 0) begin
      // The running lane's frame ends well inside the 48 cycles after capture, but after half of them.
      lanes[FINISH_LANE].halt_row = 5;
      freeze();
      cycles(FINISH_HOLD);
      lanes[FINISH_LANE].halt_row = -1;
      expect_state(FROZEN, what);
    end else begin
      disarm();
      expect_state(DISARMED, what);
    end
    cycles(STALL_WAIT);

    // a frame under way at the freeze is written in full
    if (variant == 0) begin
      logic [31:0] data;
      int whole;
      reg_read(lane_input_spy(FINISH_LANE), data);
      whole = find_frame(lanes[FINISH_LANE], finish_tag);
      if (data[27:16] != finish_tag || whole < 0)
        fail($sformatf("lane %0d input spy newest tag %0d, the frame under way at the freeze has %0d", FINISH_LANE,
                       data[27:16], finish_tag));
      check_input_slot(FINISH_LANE, data[3:0], lanes[FINISH_LANE].frames[whole], 1);
    end

    // rows sent before the stall are in the slot, and AXI writes the rest of it
    /*verilator unroll_disable*/
    for (int j = 0; j < STALLED; j++) begin
      int lane;
      int row;
      int slot;
      lane = STALL_LANE[variant][j];
      row = STALL_ROW[variant][j];
      reg_read(lane_input_spy(lane), status[j]);
      slot = (int'(status[j][3:0]) + 1) % 16;
      /*verilator unroll_disable*/
      for (int r = 0; r <= row; r++) begin
        /*verilator unroll_disable*/
        for (int h = 0; h < 2; h++)
          expect_reg(input_spy_address(lane, slot, r, h, 0), 32'hFFFF_FFFF,
                     lanes[lane].frame[256 * r + 128 * h +: 32], $sformatf("%s, lane %0d row %0d", what, lane, r));
      end
      /*verilator unroll_disable*/
      for (int r = row; r < ROWS; r++) begin
        /*verilator unroll_disable*/
        for (int h = 0; h < 2; h++) begin
          /*verilator unroll_disable*/
          for (int d = 0; d < 4; d++)
            reg_write(input_spy_address(lane, slot, r, h, d), stall_fill(input_spy_address(lane, slot, r, h, d)));
        end
      end
      check_stalled_rows(lane, slot, row, {what, ", written by AXI"});
    end

    // The rest of each frame, with reads of the lane's newest slot meeting its rows. A refused read is reported
    // after the slots are checked, which shows what the rows did.
    refused = "";
    /*verilator unroll_disable*/
    for (int j = 0; j < STALLED; j++) begin
      int lane;
      int newest;
      int n;
      int sent;
      logic [2047:0] frame;
      lane = STALL_LANE[variant][j];
      newest = find_frame(lanes[lane], status[j][27:16]);
      if (newest < 0)
        fail($sformatf("lane %0d input spy newest tag %0d was never sent", lane, status[j][27:16]));
      frame = lanes[lane].frames[newest];
      lanes[lane].halt_row = -1;
      n = 0;
      sent = -1;
      while (sent < 0 || int'(core_cycle) < sent + STALL_SETTLE) begin
        logic [15:0] address;
        logic [31:0] data;
        logic [1:0] response;
        address = input_spy_address(lane, status[j][3:0], n % 8, (n / 8) % 2, n % 4);
        axi_read(address, data, response);
        if (refused == "" && (response != OKAY ||
                              data != frame[256 * (n % 8) + 128 * ((n / 8) % 2) + 32 * (n % 4) +: 32]))
          refused = $sformatf("%s: lane %0d newest slot read %04h answered %0d with %08h as the link resumed", what,
                              lane, address, response, data);
        n++;
        if (sent < 0 && lanes[lane].row_out == 0)
          sent = core_cycle;
      end
    end

    // nothing of the stalled frames reached the spies
    /*verilator unroll_disable*/
    for (int j = 0; j < STALLED; j++) begin
      int lane;
      lane = STALL_LANE[variant][j];
      check_stalled_rows(lane, (int'(status[j][3:0]) + 1) % 16, STALL_ROW[variant][j], {what, ", after the link"});
      expect_reg(lane_input_spy(lane), 32'hFFFF_FFFF, status[j],
                 $sformatf("%s, lane %0d input spy status", what, lane));
    end
    if (refused != "")
      fail(refused);
    if (variant == 0)
      disarm();
    check_records();
  endtask

  // FRAME AT THE EDGE OF THE CAPTURE WINDOW
  // A frame of EDGE_LANE is held at row EDGE_ROW while a word mismatch on EDGE_TRIGGER freezes the capture. The
  // freeze comes from the interrupt because tc_irq rises at the very edge at which STATE becomes FROZEN, which a
  // COMMAND write does not show. The first access to the spy has its address handshake at the first AXI edge 64
  // cycles or more after that edge.
  localparam int EDGE_LANE = 1;
  localparam int EDGE_TRIGGER = 6;
  localparam int EDGE_ROW = 5;
  localparam int SPY_REACH = 64;
  localparam int CAPTURE_SPINE = 3;         // core edges from STATE to the lane's registered cfg_capture
  localparam int FINISH_WINDOW = 48;
  localparam int ROW_SYNC = 2;              // core edges from the first after row 7's FIFO write to the row register
  localparam int AXI_ISSUE = 5;             // core edges from a request at an odd negedge to its address handshake

  // Trial 0 is the frame written at the last cycle of the window, trial 1 the frame one cycle too late: row 7 at the
  // row register at FROZEN + 3 + 48 and FROZEN + 3 + 49. Holds count core cycles from the negedge where tc_irq is
  // first seen. Row 7 moves in steps of 3.5 cycles as the hold grows, since rows 5 to 7 leave on link edges, so the
  // trigger's live crossing is shifted by 2 cycles to set the phase of the freeze against the lane's link. A sweep
  // then gave row 7 at FROZEN + 51 for holds 33 to 35 in trial 0 and at FROZEN + 52 for holds 34 to 36 in trial 1,
  // and each hold is the middle of its step. edge_trial checks the link timing that these values rely on.
  localparam int EDGE_SHIFT [2] = '{2, 2};
  localparam int EDGE_HOLD [2] = '{34, 35};

  function automatic string frozen_text(int cycle, int frozen);
    return $sformatf("cycle %0d (FROZEN + %0d)", cycle, cycle - frozen);
  endfunction

  task automatic wait_irq_freeze(string what, output int frozen, output real frozen_time);
    int guard;
    guard = 0;
    while (tc_irq !== 1'b1) begin
      cycles(1);
      guard++;
      if (guard > 3 * CROSSING)
        fail({what, ": no interrupt froze the capture"});
    end
    frozen = core_cycle;
    frozen_time = core_edge_time;
    if (arming != FROZEN)
      fail($sformatf("%s: tc_irq rose at %s with the bench arming model in %0d", what, frozen_text(frozen, frozen),
                     arming));
  endtask

  task automatic wait_axi_issue(int edge_number, int frozen, string what, output int handshake);
    handshake = edge_number + edge_number % 2;
    if (int'(core_cycle) > handshake - AXI_ISSUE || axi_requests.size() != 0 || read_open || write_open)
      fail($sformatf("%s: AXI is not free for a handshake at %s", what, frozen_text(handshake, frozen)));
    cycles(handshake - AXI_ISSUE - int'(core_cycle));
  endtask

  task automatic edge_read(int lane, int slot, int row, int half, int dword, logic [31:0] expected, int frozen,
                           string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(input_spy_address(lane, slot, row, half, dword), data, response);
    if (response != OKAY || data != expected)
      fail($sformatf("%s: lane %0d slot %0d row %0d half %0d dword %0d read at %s answered %0d with %08h, %s %08h",
                     what, lane, slot & 15, row, half, dword, frozen_text(address_accepted, frozen), response, data,
                     "expected", expected));
  endtask

  task automatic expect_handshake(int handshake, int frozen, string what);
    if (address_accepted != handshake)
      fail($sformatf("%s: first spy access accepted at %s, not at %s", what, frozen_text(address_accepted, frozen),
                     frozen_text(handshake, frozen)));
  endtask

  task automatic edge_trial(int trial, string what, output int slot, output int frozen, output logic [31:0] prior,
                            output int held);
    int guard;
    logic [11:0] tag;
    int arrival;
    int target;
    real frozen_time;
    real released;
    real fifo_write;

    // capture
    arm_and_sync();
    clear_irq();
    pulse_crossing_zero();
    expect_state(CAPTURING, what);
    crossings(2);

    // held frame, then freeze
    lanes[EDGE_LANE].halt_row = EDGE_ROW;
    guard = 0;
    while (lanes[EDGE_LANE].row_out != EDGE_ROW) begin
      cycles(1);
      guard++;
      if (guard > 2 * CROSSING)
        fail({what, ": link never held inside a frame"});
    end
    reg_read(lane_input_spy(EDGE_LANE), prior);
    slot = (int'(prior[3:0]) + 1) % 16;
    tag = 12'(lanes[EDGE_LANE].spy_framer.frame_tag);
    single_mismatch(EDGE_TRIGGER, 0, 2);
    plan(EDGE_TRIGGER, 0, 0, PLAN_SHIFT, '0, EDGE_SHIFT[trial]);
    wait_irq_freeze(what, frozen, frozen_time);

    // release
    cycles(EDGE_HOLD[trial]);
    lanes[EDGE_LANE].halt_row = -1;
    released = $realtime;
    guard = 0;
    while (row7_driven[EDGE_LANE] < released) begin
      cycles(1);
      guard++;
      if (guard > CROSSING)
        fail({what, ": held frame never finished on the link"});
    end
    held = find_frame(lanes[EDGE_LANE], tag);
    if (held < 1 || lanes[EDGE_LANE].frame_tags[held - 1] != prior[27:16])
      fail($sformatf("%s: lane %0d input spy newest tag %0d is not the frame before the held one, %0d", what,
                     EDGE_LANE, prior[27:16], tag));

    // row 7 arrival
    fifo_write = (row7_driven[EDGE_LANE] + 3 * LINK_HALF_PS[EDGE_LANE] / 1000.0 - frozen_time) / period_ns;
    arrival = int'($ceil(fifo_write)) + ROW_SYNC;
    target = CAPTURE_SPINE + FINISH_WINDOW + trial;
    if (arrival != target)
      fail($sformatf("%s: the link brings row 7 of lane %0d to the row register at FROZEN + %0d, not %0d %s", what,
                     EDGE_LANE, arrival, target, "(sweep EDGE_SHIFT and EDGE_HOLD again)"));
  endtask

  task automatic frame_after_window(output logic [31:0] status);
    string what;
    int slot;
    int frozen;
    int held;
    int handshake;
    logic [2047:0] frame;
    logic [11:0] tag;
    what = "frame ending one cycle after the window";
    edge_trial(1, what, slot, frozen, status, held);
    frame = lanes[EDGE_LANE].frames[held];
    tag = lanes[EDGE_LANE].frame_tags[held];
    wait_axi_issue(frozen + SPY_REACH, frozen, what, handshake);

    // row 7 by AXI
    /*verilator unroll_disable*/
    for (int h = 0; h < 2; h++) begin
      /*verilator unroll_disable*/
      for (int d = 0; d < 4; d++) begin
        logic [15:0] address;
        logic [1:0] response;
        address = input_spy_address(EDGE_LANE, slot, 7, h, d);
        axi_write(address, stall_fill(address), 4'hF, response);
        if (h == 0 && d == 0)
          expect_handshake(handshake, frozen, what);
        if (response != OKAY)
          fail($sformatf("%s: lane %0d slot %0d row 7 half %0d dword %0d write at %s answered %0d", what, EDGE_LANE,
                         slot, h, d, frozen_text(address_accepted, frozen), response));
      end
    end

    // read back
    /*verilator unroll_disable*/
    for (int h = 0; h < 2; h++) begin
      /*verilator unroll_disable*/
      for (int d = 0; d < 4; d++)
        edge_read(EDGE_LANE, slot, 7, h, d, stall_fill(input_spy_address(EDGE_LANE, slot, 7, h, d)), frozen,
                  {what, ", written by AXI"});
    end

    // status unchanged
    begin
      logic [31:0] data;
      reg_read(lane_input_spy(EDGE_LANE), data);
      if (data != status)
        fail($sformatf("%s: lane %0d slot %0d row 7 of tag %0d: input spy status at %s reads %08h (newest slot %0d %s",
                       what, EDGE_LANE, slot, tag, frozen_text(address_accepted, frozen), data, data[3:0],
                       $sformatf("tag %0d), and %08h (newest slot %0d tag %0d) before the freeze", data[27:16], status,
                                 status[3:0], status[27:16])));
    end

    // rows inside the window
    /*verilator unroll_disable*/
    for (int r = 0; r < ROWS - 1; r++) begin
      /*verilator unroll_disable*/
      for (int h = 0; h < 2; h++) begin
        /*verilator unroll_disable*/
        for (int d = 0; d < 4; d++)
          edge_read(EDGE_LANE, slot, r, h, d, frame[256 * r + 128 * h + 32 * d +: 32], frozen, what);
      end
    end
    disarm();
    check_records();
  endtask

  // The cut frame left the count at the slot after after_status, so this capture's first frame went there.
  task automatic frame_inside_window(logic [31:0] after_status);
    string what;
    int slot;
    int frozen;
    int held;
    int captured;
    int handshake;
    logic [31:0] prior;
    logic [2047:0] frame;
    logic [2047:0] previous;
    logic [2047:0] opening;
    logic [11:0] tag;
    what = "frame ending at the last cycle of the window";
    edge_trial(0, what, slot, frozen, prior, held);
    captured = (slot - int'(after_status[3:0]) + 16) % 16;
    if (captured < 2 || held + 1 - captured < 0)
      fail($sformatf("%s: lane %0d captured %0d frames before the held one", what, EDGE_LANE, captured - 1));
    frame = lanes[EDGE_LANE].frames[held];
    tag = lanes[EDGE_LANE].frame_tags[held];
    previous = lanes[EDGE_LANE].frames[held - 1];
    opening = lanes[EDGE_LANE].frames[held + 1 - captured];
    wait_axi_issue(frozen + SPY_REACH, frozen, what, handshake);

    // last lane word first
    edge_read(EDGE_LANE, slot, 7, 1, 3, frame[2047 -: 32], frozen, what);
    expect_handshake(handshake, frozen, what);

    // previous slot
    edge_read(EDGE_LANE, slot - 1, 7, 1, 3, previous[2047 -: 32], frozen, {what, ", previous frame"});

    // whole frame
    /*verilator unroll_disable*/
    for (int r = 0; r < ROWS; r++) begin
      /*verilator unroll_disable*/
      for (int h = 0; h < 2; h++) begin
        /*verilator unroll_disable*/
        for (int d = 0; d < 4; d++)
          edge_read(EDGE_LANE, slot, r, h, d, frame[256 * r + 128 * h + 32 * d +: 32], frozen, what);
      end
    end

    // status advanced
    begin
      logic [31:0] data;
      reg_read(lane_input_spy(EDGE_LANE), data);
      if (data[3:0] != slot || data[27:16] != tag)
        fail($sformatf("%s: lane %0d slot %0d row 7 of tag %0d: input spy status reads %08h at %s", what, EDGE_LANE,
                       slot, tag, data, frozen_text(address_accepted, frozen)));
    end

    // first frame of this capture
    /*verilator unroll_disable*/
    for (int d = 0; d < 4; d++)
      edge_read(EDGE_LANE, int'(after_status[3:0]) + 1, 0, 0, d, opening[32 * d +: 32], frozen,
                {what, ", first frame after the cut one"});
    disarm();
    check_records();
  endtask

  task automatic test_stalls();
    logic [31:0] status;
    bring_up(10'd4, 1);
    stalled_capture(0);
    stalled_capture(1);
    frame_after_window(status);
    frame_inside_window(status);
  endtask

  // CLUSTER VECTORS
  localparam int VECTOR_LIMIT = 512;
  localparam int VECTOR_LINES = 10;
  localparam string VECTOR_FILE = "tests/cases/cluster_vectors.hex";

  logic [255:0] vector_memory [1 + VECTOR_LINES * VECTOR_LIMIT];

  function automatic vector_t file_vector(int index);
    vector_t item;
    /*verilator unroll_disable*/
    for (int r = 0; r < ROWS; r++)
      item.frame[256 * r +: 256] = vector_memory[2 + VECTOR_LINES * index + r];
    item.words = vector_memory[10 + VECTOR_LINES * index];
    item.flip = '0;
    item.drop = 0;
    return item;
  endfunction

  function automatic logic [9:0] file_threshold(int index);
    return vector_memory[1 + VECTOR_LINES * index][9:0];
  endfunction

  // Waits until every vector handed to the lanes has been compared.
  task automatic vectors_done();
    int guard;
    guard = 0;
    forever begin
      bit busy;
      busy = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < LANES; i++)
        busy |= lanes[i].vectors.size() != 0 || lanes[i].live_vectors.size() != 0 ||
                lanes[i].spy_vectors.size() != 0;
      if (!busy)
        break;
      cycles(1);
      guard++;
      if (guard > 4000) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < LANES; i++)
          $display("lane %0d: %0d vectors waiting, %0d on the live path, %0d on the reference path", i,
                   lanes[i].vectors.size(), lanes[i].live_vectors.size(), lanes[i].spy_vectors.size());
        fail("vector crossings never all reached the lanes");
      end
    end
    // the last live crossing and its records
    cycles(LIVE_OFFSET + 20);
  endtask

  task automatic test_vectors();
    int count;
    int handed;
    int records;
    int thresholds[$];
    int placed;
    logic [31:0] data;
    $readmemh(VECTOR_FILE, vector_memory);
    count = int'(vector_memory[0]);
    if ($isunknown(vector_memory[0]) || count == 0 || count > VECTOR_LIMIT)
      fail($sformatf("%s gives %0d crossings", VECTOR_FILE, count));
    if ($isunknown(vector_memory[VECTOR_LINES * count]))
      fail($sformatf("%s ends before crossing %0d", VECTOR_FILE, count - 1));

    // the bench clustering against the reference model, crossing by crossing
    /*verilator unroll_disable*/
    for (int n = 0; n < count; n++) begin
      vector_t item;
      logic [255:0] words;
      item = file_vector(n);
      words = cluster_words(item.frame, file_threshold(n));
      if (words != item.words)
        fail($sformatf("vector %0d: bench clusters %064h, file %064h", n, words, item.words));
      begin
        bit seen;
        seen = 0;
        foreach (thresholds[t])
          seen |= thresholds[t] == int'(file_threshold(n));
        if (!seen)
          thresholds.push_back(int'(file_threshold(n)));
      end
    end

    // Empty frames between the vectors give zero clusters at any threshold.
    bring_up(10'd0, 1);
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      lanes[i].quiet = 1;
    handed = 0;
    // The links are quiet at each re-arming, so no reference meets the arming cycle.
    foreach (thresholds[t]) begin
      int lane;
      quiesce();
      set_threshold(10'(thresholds[t]));
      if (t == 0)
        arm();
      else
        command(3'b101);
      resume();
      crossings(4);
      /*verilator unroll_disable*/
      for (int i = 0; i < LANES; i++)
        if (!lanes[i].synced)
          fail($sformatf("bench model of lane %0d never synchronized at threshold %0d", i, thresholds[t]));
      lane = 0;
      /*verilator unroll_disable*/
      for (int n = 0; n < count; n++) begin
        if (file_threshold(n) != thresholds[t])
          continue;
        lanes[lane].vectors.push_back(file_vector(n));
        lane = (lane + 1) % LANES;
        handed++;
      end
      vectors_done();
      records = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < LANES; i++)
        records += lanes[i].expected.size();
      reg_read(REG_RECORD_COUNT, data);
      if (data != records) begin
        logic [127:0] banked[$];
        disarm();
        wait_drained();
        cycles(REACH_CYCLES);
        reg_read(REG_RECORD_COUNT, data);
        read_records(data[9:0], banked);
        foreach (banked[n])
          $display("banked %0d %s", n, record_text(banked[n]));
        fail($sformatf("%0d records at threshold %0d, expected %0d", data, thresholds[t], records));
      end
    end
    if (vector_references != handed || handed != count)
      fail($sformatf("%0d of %0d vector crossings compared", vector_references, count));

    // changed live crossings give exact records: one word changed, then one live crossing dropped, on each lane
    quiesce();
    set_threshold(file_threshold(0));
    command(3'b101);
    resume();
    crossings(4);
    placed = 0;
    /*verilator unroll_disable*/
    for (int n = 0; n < count && placed < 2 * LANES; n++) begin
      vector_t item;
      item = file_vector(n);
      if (file_threshold(n) != file_threshold(0) || item.words[31:0] == 0)
        continue;
      if (placed < LANES)
        item.flip = word_mask((n + placed) % 8, 32'h1 << (n % 32));
      else
        item.drop = 1;
      lanes[placed % LANES].vectors.push_back(item);
      placed++;
    end
    if (placed != 2 * LANES)
      fail($sformatf("only %0d vector crossings to change", placed));
    vectors_done();
    crossings(3);
    quiesce();
    disarm();
    check_records();
  endtask

  // LINK STALLED OR STOPPED AT A DISARM
  // Whatever one link does, the records of a disarmed block must become readable: drained within DRAIN_BOUND core
  // cycles of DISARMED, with one link stalled inside a frame or its clock stopped.
  localparam int DRAIN_BOUND = 256;
  localparam int DRAIN_WATCH = 3000;
  int drain_worst = 0;

  // Disarm, then read STATE and a bank word in turn until drained. Cycles count from the disarm write, which the
  // state follows within two cycles, to the answer that shows drained. The banks may open as drained rises.
  task automatic disarm_drained(string what);
    logic [31:0] data;
    logic [1:0] response;
    real start;
    int taken;
    int earlier;
    bit opened;
    disarm();
    start = last_write_time;
    opened = 0;
    taken = 0;
    forever begin
      earlier = taken;
      reg_read(REG_STATE, data);
      taken = int'(($realtime - start) / period_ns);
      if (data[2])
        break;
      if (opened)
        fail($sformatf("%s: bank read answered OKAY before drained", what));
      if (taken > DRAIN_WATCH)
        fail($sformatf("%s: drained still 0 %0d core cycles after the disarm", what, taken));
      axi_read(bank_address(0, 0), data, response);
      if (debug)
        $display("%0.3f %s: bank read %0d after %0d cycles", $realtime, what, response, taken);
      opened = response == OKAY;
    end
    if (data[1:0] != DISARMED)
      fail($sformatf("%s: STATE reads %08h after the disarm", what, data));
    if (taken > DRAIN_BOUND)
      fail($sformatf("%s: drained %0d core cycles after the disarm, more than %0d", what, taken, DRAIN_BOUND));
    if (debug)
      $display("%s: drained %0d core cycles after the disarm, not yet at %0d", what, taken, earlier);
    if (taken > drain_worst)
      drain_worst = taken;
  endtask

  // Rows 0 to row of the lane's next frame are sent, then lnk_valid stays low.
  task automatic hold_link(int lane, int row);
    int guard;
    lanes[lane].halt_row = row + 1;
    guard = 0;
    while (lanes[lane].row_out != row + 1) begin
      cycles(1);
      guard++;
      if (guard > 2 * CROSSING)
        fail($sformatf("lane %0d link never held inside a frame", lane));
    end
  endtask

  task automatic release_link(int lane);
    int guard;
    lanes[lane].halt_row = -1;
    guard = 0;
    while (lanes[lane].row_out != 0) begin
      cycles(1);
      guard++;
      if (guard > 2 * CROSSING)
        fail($sformatf("lane %0d held frame never finished", lane));
    end
  endtask

  // Records on two other lanes are banked before the disarm.
  task automatic records_before_disarm(int lane, int row);
    arm_and_sync();
    single_mismatch((lane + 3) % LANES, 1, row);
    single_mismatch((lane + 6) % LANES, 2, 7 - row);
    crossings(4);
  endtask

  task automatic stalled_at_disarm(int lane, int row);
    records_before_disarm(lane, row);
    hold_link(lane, row);
    cycles(12);
    disarm_drained($sformatf("lane %0d stalled after row %0d", lane, row));
    check_records();
    release_link(lane);
  endtask

  // With row below 0 the link goes idle after a frame and its clock stops between frames.
  task automatic stopped_at_disarm(int lane, int row);
    records_before_disarm(lane, row < 0 ? 4 : row);
    if (row < 0) begin
      // row 7 reaches the FIFO on the link edges after it
      lanes[lane].link_on = 0;
      while (lanes[lane].row_out != 0)
        cycles(1);
      cycles(16);
    end else begin
      while (lanes[lane].row_out != row + 1)
        cycles(1);
    end
    link_stop[lane] = 1;
    while (link_running[lane])
      cycles(1);
    cycles(12);
    disarm_drained(row < 0 ? $sformatf("lane %0d clock stopped between frames", lane) :
                   $sformatf("lane %0d clock stopped after row %0d", lane, row));
    check_records();

    // link reset before the restarted clock sends frames again
    lanes[lane].link_on = 0;
    link_reset(lane, 8, -1);
    link_stop[lane] = 0;
    wait_link_reset_done(lane);
    lanes[lane].link_on = 1;
    crossings(2);
    lanes[lane].force_bc0 = 1;
    crossings(4);
  endtask

  task automatic test_drain();
    logic [31:0] data;
    logic [1:0] response;
    int ahead;
    bit refused;
    bring_up(10'd0, 1);
    arm_and_sync();

    // storm on every lane, then disarm right after the last corrupted live crossing
    ahead = 4;
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++)
      plan(i, 1, ahead, PLAN_XOR, storm_mask(i));
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      int target;
      target = lanes[i].live_count + ahead;
      while (lanes[i].sent.size() == 0 || lanes[i].sent[lanes[i].sent.size() - 1].index < target)
        cycles(1);
    end
    cycles(2);
    disarm();
    axi_read(bank_address(0, 0), data, response);
    refused = response == SLVERR;
    reg_read(REG_STATE, data);
    if (response == OKAY && !data[2])
      fail("bank read answered OKAY before drained");
    $display("bank read right after disarm answered %0d", response);
    check_records();
    clear_irq();
    cycles(60);
    expect_irq_quiet("after draining");
    if (tc_irq !== 1'b0)
      fail("tc_irq high after clearing once drained");

    // each lane in turn the only one with records on their way at the disarm
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      int target;
      arm_and_sync();
      plan(lane, 1, 1, PLAN_XOR, storm_mask(lane));
      target = lanes[lane].live_count + 1;
      while (lanes[lane].sent.size() == 0 || lanes[lane].sent[lanes[lane].sent.size() - 1].index < target)
        cycles(1);
      cycles(1 + lane % 4);
      disarm();
      check_records();
    end

    // one link stalled inside a frame or its clock stopped at the disarm
    drain_worst = 0;
    stalled_at_disarm(0, 1);
    stalled_at_disarm(5, 2);
    stalled_at_disarm(2, 3);
    stalled_at_disarm(7, 4);
    stalled_at_disarm(4, 5);
    stalled_at_disarm(1, 6);
    stopped_at_disarm(6, -1);
    stopped_at_disarm(0, 3);
    $display("drained at most %0d core cycles after a disarm with one link stalled or stopped", drain_worst);
  endtask

  task automatic test_lane_reset();
    logic [31:0] data;
    logic [1:0] response;
    int unsigned start;
    int refused;
    bring_up(10'd3, 1);

    // link reset of one lane while disarmed, then arm
    link_reset(5, 8, 3);
    wait_link_reset_done(5);
    crossings(2);
    expect_lane_status(5, 4'h3, 4'h1, "link reset while disarmed");
    lanes[5].force_bc0 = 1;
    crossings(3);
    arm_and_sync();
    single_mismatch(5, 1, 0);
    single_mismatch(0, 2, 7);
    crossings(5);
    quiesce();
    disarm();
    check_records();

    // core reset alone while disarmed
    resume();
    core_reset_begin();
    cycles(16);
    core_reset_end();
    cycles(4);
    expect_state(DISARMED, "core reset while disarmed");
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 1, "CTRL through a core reset");
    expect_reg(REG_THRESHOLD, 32'hFFFF_FFFF, 3, "THRESHOLD through a core reset");
    arm_and_sync();
    single_mismatch(2, 1, 3);
    crossings(4);
    quiesce();
    disarm();
    check_records();

    // a core reset while disarmed starts the banks' 64 cycles again
    resume();
    wait_drained();
    cycles(REACH_CYCLES);
    expect_access(bank_address(0, 0), 0, OKAY, "bank before a core reset while disarmed");
    core_reset_begin();
    cycles(16);
    start = core_cycle;
    core_reset_end();
    bank_reach("core reset while disarmed", start);

    // core reset in each cycle of a memory read
    wait_drained();
    cycles(REACH_CYCLES);
    reg_write(input_spy_address(1, 3, 0, 0, 0), 32'h0BAD_F00D);
    refused = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      fork
        axi_read(input_spy_address(1, 3, 0, 0, 0), data, response);
        begin
          while (!read_open)
            @(negedge core_clk);
          cycles(k);
          core_reset_begin();
          cycles(4);
          core_reset_check = 1;
          cycles(12);
          core_reset_check = 0;
          core_reset_end();
        end
      join
      if (response == OKAY && data != 32'h0BAD_F00D)
        fail($sformatf("read cut by a core reset returned %08h with OKAY", data));
      refused += response == SLVERR;
      cycles(REACH_CYCLES + 10);
    end
    if (refused == 0)
      fail("no read cut by a core reset completed with SLVERR");
    expect_reg(input_spy_address(1, 3, 0, 0, 0), 32'hFFFF_FFFF, 32'h0BAD_F00D, "spy word after core resets");
  endtask

  // MAIN
  initial begin
    int limit_us;
    finished = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    axi_phase = 0;
    tc_arm = 0;
    tc_crossing_zero = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < LANES; i++) begin
      lnk_rst_n[i] = 0;
      lnk_data[i] = '0;
      lnk_valid[i] = 0;
      live_data[i] = '0;
      live_tag[i] = '0;
      live_valid[i] = 0;
    end
    arming = DISARMED;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    debug = $test$plusargs("debug");
    limit_us = 300;
    void'($value$plusargs("limit_us=%d", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        fail("watchdog expired");
      end
    join_none
    #2;
    started = 1;
    if (!known_tests[test_name])
      fail($sformatf("unknown test %s", test_name));
  end

  task automatic pass();
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Each run has its own process, which keeps every generated function small.

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "idle") begin
      test_idle();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "alignment") begin
      test_alignment();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "framing") begin
      test_framing();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "storm") begin
      test_storm();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "axi") begin
      test_axi();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "replay") begin
      test_replay();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "drain") begin
      test_drain();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lanereset") begin
      test_lane_reset();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "vectors") begin
      test_vectors();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stalls") begin
      test_stalls();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "calibrate") begin
      test_calibrate();
      pass();
    end
  end

endmodule
