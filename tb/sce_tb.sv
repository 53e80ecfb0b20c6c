// Self-checking top-level testbench of sce_top

module sce_tb;

  localparam int STREAM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 65536;
  localparam int STEP_DEPTH = 2048;
  localparam logic [79:0] END_MARK = {80{1'b1}};
  localparam int RESET_CYCLES = 16;
  localparam int PROGRESS_LIMIT = 30000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int LIST_WORDS = 512;
  localparam int FIRE_RESETS = 12;
  localparam int FIRE_RESET_STRIDE = 3;

  typedef enum int {AFTER_TLAST, EARLY, OVERLAP, MIXED} strobe_policy_t;
  typedef enum int {READY_ALWAYS, READY_MOSTLY, READY_RANDOM} ready_mode_t;
  typedef enum int {DOUBLE_IDLE, DOUBLE_FIRST, DOUBLE_SECOND, DOUBLE_FLAGGED} double_state_t;
  typedef enum int {CONFIG_IDLE, CONFIG_STROBED, CONFIG_RELEASED} config_state_t;

  // Design under test
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic step_start = 1'b0;
  wire step_busy;
  wire step_done;
  wire step_overflow;
  wire step_error;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  sce_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .step_start(step_start),
    .step_busy(step_busy),
    .step_done(step_done),
    .step_overflow(step_overflow),
    .step_error(step_error),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  logic [79:0] stream_data [STREAM_DEPTH];
  logic [79:0] expect_data [EXPECT_DEPTH];
  logic [7:0] step_flags [STEP_DEPTH];
  string case_name;
  int stream_count;
  int expect_count;
  int step_count;

  int spike_first [STEP_DEPTH];
  int spike_last [STEP_DEPTH];
  int gap_config_first [STEP_DEPTH];
  int gap_config_last [STEP_DEPTH];
  int packet_first_beat [STEP_DEPTH];
  int packet_last_beat [STEP_DEPTH];
  int beat_packet [EXPECT_DEPTH];
  bit bad_config_beat [STREAM_DEPTH];
  int next_spike_packet [STREAM_DEPTH];

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  int gap_percent;
  ready_mode_t ready_mode;
  int ready_percent;
  int long_stall_permille;
  int long_stall_max;
  strobe_policy_t strobe_policy;
  int strobe_delay_max;
  bit final_stall_enabled;
  bit first_cycle_strobe;
  bit tlast_hold_enabled;
  int double_packet;
  int config_packet;

  // Run state
  int unsigned random_state;
  int cycle;
  int last_progress;
  bit failed;
  int release_cycle;
  bit first_ready_seen;
  int drop_cycle;
  int reset_number;

  int in_index;
  bit in_pending;
  int hold_index;

  int out_index;
  bit previous_m_valid;
  bit previous_m_ready;
  logic [72:0] previous_m_beat;
  int stall_left;
  bit final_stall_active;
  bit final_stall_done;
  int final_stall_start;
  int stall_after_beat;

  int strobes_sent;
  int done_count;
  bit previous_done;
  int strobe_cycle [STEP_DEPTH];
  int done_cycle [STEP_DEPTH];
  int last_done_cycle;
  int last_accept_cycle;
  int tlast_cycle [STEP_DEPTH];
  int strobes_after_tlast;
  int strobes_while_running;
  int strobes_before_tlast;
  bit first_cycle_done;
  strobe_policy_t packet_policy;
  int eligible_since;
  int strobe_delay;

  double_state_t double_state;
  int double_cycle;
  config_state_t config_state;
  int config_cycle;

  bit error_watch;
  int error_watch_packet;
  int error_watch_armed;

  bit check_flags_zero;
  bit config_error_seen;

  // Helpers
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_next() % limit);
  endfunction

  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (test %s, case %s, cycle %0d)", message, test_name, case_name, cycle);
    end
    $finish;
    forever
      @(negedge clk);
  endtask

  function automatic string beat_text(logic [63:0] data, logic [7:0] keep, logic last);
    return $sformatf("tdata=%016h tkeep=%02h tlast=%0d", data, keep, last);
  endfunction

  // Lanes left out by TKEEP are undefined, except in the empty beat of a step that fires nothing.
  function automatic bit beat_matches(logic [72:0] seen, logic [72:0] wanted);
    if (seen[72:64] !== wanted[72:64])
      return 1'b0;
    for (int lane = 0; lane < 4; lane++)
      if ((wanted[65 + 2 * lane] || wanted[71:64] == 8'h00) && seen[16 * lane +: 16] !== wanted[16 * lane +: 16])
        return 1'b0;
    return 1'b1;
  endfunction

  // Case loading
  task automatic load_case(string name, bit lead_in);
    int packet;
    int spike;
    int config_first;
    int config_last;
    bit in_packet;
    bit is_config;
    logic [79:0] beat;
    logic [3:0] kind;

    case_name = name;
    for (int i = 0; i < STREAM_DEPTH; i++)
      stream_data[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_data[i] = '0;
    for (int i = 0; i < STEP_DEPTH; i++)
      step_flags[i] = '0;
    $readmemh({"tests/cases/", name, "/stream.hex"}, stream_data);
    $readmemh({"tests/cases/", name, "/expect.hex"}, expect_data);
    $readmemh({"tests/cases/", name, "/steps.hex"}, step_flags);

    stream_count = -1;
    for (int i = 0; i < STREAM_DEPTH; i++)
      if (stream_count < 0 && stream_data[i] === END_MARK)
        stream_count = i;
    expect_count = -1;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      if (expect_count < 0 && expect_data[i] === END_MARK)
        expect_count = i;
    step_count = -1;
    for (int i = 0; i < STEP_DEPTH; i++)
      if (step_count < 0 && step_flags[i] === 8'hff)
        step_count = i;
    if (stream_count <= 0 || expect_count <= 0 || step_count <= 0)
      fail($sformatf("case %s is missing or has no end line (stream %0d, expect %0d, steps %0d)", name, stream_count, expect_count, step_count));

    // Lead-in step for a strobe in the first cycle out of reset. It runs on the reset configuration,
    // which fires nothing and leaves the membranes at zero. Lane 1 has one TKEEP bit, so the step
    // must report a packet error, which shows that the first beat was taken.
    if (lead_in) begin
      for (int i = stream_count; i > 0; i--)
        stream_data[i] = stream_data[i - 1];
      for (int i = expect_count; i > 0; i--)
        expect_data[i] = expect_data[i - 1];
      for (int i = step_count; i > 0; i--)
        step_flags[i] = step_flags[i - 1];
      stream_data[0] = {3'b000, 1'b0, 3'b000, 1'b1, 8'h07, 64'h0};
      expect_data[0] = {7'b0000000, 1'b1, 8'h00, 64'h0};
      step_flags[0] = 8'h02;
      stream_count++;
      expect_count++;
      step_count++;
    end

    // Packets of the input stream
    spike = 0;
    in_packet = 1'b0;
    is_config = 1'b0;
    config_first = -1;
    config_last = -1;
    for (int i = 0; i < stream_count; i++) begin
      beat = stream_data[i];
      bad_config_beat[i] = 1'b0;
      if (!in_packet) begin
        in_packet = 1'b1;
        is_config = beat[76];
        if (is_config)
          config_first = i;
        else
          spike_first[spike] = i;
      end
      if (is_config) begin
        kind = beat[63:60];
        bad_config_beat[i] = !beat[76] || beat[71:64] != 8'hff || kind == 4'd0 || kind >= 4'd4 || (kind == 4'd1 && beat[49:48] == 2'd3);
      end
      if (beat[72]) begin
        in_packet = 1'b0;
        if (is_config) begin
          config_last = i;
        end else begin
          spike_last[spike] = i;
          gap_config_first[spike] = config_first;
          gap_config_last[spike] = config_last;
          config_first = -1;
          config_last = -1;
          spike++;
        end
      end
    end
    if (in_packet)
      fail($sformatf("case %s: input stream ends inside a packet", name));
    packet = 0;
    for (int i = 0; i < stream_count; i++) begin
      if (packet < spike && spike_first[packet] == i)
        packet++;
      next_spike_packet[i] = packet;
    end
    if (spike != step_count)
      fail($sformatf("case %s: %0d spike packets against %0d steps", name, spike, step_count));

    // Output packets
    packet = 0;
    packet_first_beat[0] = 0;
    for (int i = 0; i < expect_count; i++) begin
      beat_packet[i] = packet;
      if (expect_data[i][72]) begin
        packet_last_beat[packet] = i;
        packet++;
        packet_first_beat[packet] = i + 1;
      end
    end
    if (packet != step_count || !expect_data[expect_count - 1][72])
      fail($sformatf("case %s: %0d output packets against %0d steps", name, packet, step_count));

    $display("case %s: %0d input beats, %0d spike packets, %0d output beats", name, stream_count, step_count, expect_count);
  endtask

  task automatic clear_state();
    in_index = 0;
    in_pending = 1'b0;
    hold_index = STREAM_DEPTH;
    out_index = 0;
    previous_m_valid = 1'b0;
    previous_m_ready = 1'b0;
    stall_left = 0;
    final_stall_active = 1'b0;
    final_stall_done = 1'b0;
    stall_after_beat = -1;
    strobes_sent = 0;
    done_count = 0;
    previous_done = 1'b0;
    last_done_cycle = cycle;
    last_accept_cycle = cycle;
    eligible_since = -1;
    strobes_after_tlast = 0;
    strobes_while_running = 0;
    strobes_before_tlast = 0;
    first_cycle_done = 1'b0;
    double_state = DOUBLE_IDLE;
    config_state = CONFIG_IDLE;
    error_watch = 1'b0;
    first_ready_seen = 1'b0;
    check_flags_zero = 1'b1;
    config_error_seen = 1'b0;
    last_progress = cycle;
  endtask

  // Output checks
  task automatic check_outputs();
    logic [1:0] expected;

    if ($isunknown({s_axis_tready, m_axis_tvalid, step_busy, step_done, step_overflow, step_error, scan_out}))
      fail($sformatf("unknown output: s_axis_tready=%b m_axis_tvalid=%b step_busy=%b step_done=%b step_overflow=%b step_error=%b",
                     s_axis_tready, m_axis_tvalid, step_busy, step_done, step_overflow, step_error));
    if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tkeep, m_axis_tlast}))
      fail($sformatf("unknown output beat: %s", beat_text(m_axis_tdata, m_axis_tkeep, m_axis_tlast)));

    if (cycle - release_cycle < 250 && !step_busy)
      fail("step_busy low during the membrane clear after reset");

    if (check_flags_zero) begin
      if (strobes_sent > 0)
        check_flags_zero = 1'b0;
      else if (step_overflow || (step_error && !config_error_seen))
        fail($sformatf("step_overflow=%0d step_error=%0d before any step started", step_overflow, step_error));
    end

    // Step end and flags
    if (step_done) begin
      if (previous_done)
        fail("step_done high for more than one cycle");
      if (done_count >= strobes_sent)
        fail($sformatf("step_done with no step pending (%0d strobes, %0d steps done)", strobes_sent, done_count));
      expected = step_flags[done_count][1:0];
      if ({step_error, step_overflow} !== expected)
        fail($sformatf("step %0d flags: expected error=%0d overflow=%0d, seen error=%0d overflow=%0d",
                       done_count, expected[1], expected[0], step_error, step_overflow));
      done_cycle[done_count] = cycle;
      done_count++;
      last_done_cycle = cycle;
      last_progress = cycle;
    end
    previous_done = step_done;

    // Busy while a start is pending or a step runs
    if (done_count < strobes_sent && cycle - strobe_cycle[done_count] >= 4 && !step_busy)
      fail($sformatf("step_busy low with step %0d pending or running", done_count));

    // Dropped configuration beat
    if (error_watch) begin
      if (step_error) begin
        error_watch = 1'b0;
      end else if (done_count >= error_watch_packet && done_count == strobes_sent) begin
        if (error_watch_armed < 0)
          error_watch_armed = cycle;
        else if (cycle - error_watch_armed > 700)
          fail("step_error not set by a dropped configuration beat");
      end
    end
  endtask

  // Output stream
  function automatic bit choose_ready();
    bit ready;

    case (ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_MOSTLY: ready = random_below(16) != 0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          ready = 1'b0;
        end else if (random_below(1000) < long_stall_permille) begin
          stall_left = 50 + random_below(long_stall_max);
          ready = 1'b0;
        end else begin
          ready = random_below(100) < ready_percent;
        end
      end
    endcase
    return ready;
  endfunction

  task automatic drive_sink();
    logic [72:0] seen;

    seen = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    if (previous_m_valid && !previous_m_ready && (!m_axis_tvalid || seen !== previous_m_beat))
      fail($sformatf("m_axis beat %0d changed while stalled: was %s, now tvalid=%0d %s", out_index,
                     beat_text(previous_m_beat[63:0], previous_m_beat[71:64], previous_m_beat[72]),
                     m_axis_tvalid, beat_text(m_axis_tdata, m_axis_tkeep, m_axis_tlast)));

    // Hold the last three steps in the output list
    if (final_stall_enabled && !final_stall_done && step_count >= 3) begin
      if (!final_stall_active && out_index >= packet_first_beat[step_count - 3]) begin
        final_stall_active = 1'b1;
        final_stall_start = cycle;
      end
      if (final_stall_active && done_count == step_count && cycle - final_stall_start >= 500) begin
        $display("final stall: steps %0d to %0d ended with their packets waiting from beat %0d",
                 step_count - 3, step_count - 1, out_index);
        final_stall_active = 1'b0;
        final_stall_done = 1'b1;
      end
      if (final_stall_active && cycle - final_stall_start > 40000)
        fail($sformatf("last three steps did not end behind a stalled output (%0d of %0d done)", done_count, step_count));
    end

    m_axis_tready = choose_ready();
    if (final_stall_active)
      m_axis_tready = 1'b0;
    if (stall_after_beat >= 0 && out_index >= stall_after_beat)
      m_axis_tready = 1'b0;
  endtask

  task automatic take_output();
    logic [72:0] seen;
    logic [72:0] wanted;

    seen = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    if (m_axis_tvalid && m_axis_tready) begin
      if (out_index >= expect_count)
        fail($sformatf("output beat beyond the expected %0d: %s", expect_count, beat_text(m_axis_tdata, m_axis_tkeep, m_axis_tlast)));
      wanted = expect_data[out_index][72:0];
      if (!beat_matches(seen, wanted))
        fail($sformatf("output beat %0d (step %0d, beat %0d of %0d): expected %s, seen %s", out_index,
                       beat_packet[out_index], out_index - packet_first_beat[beat_packet[out_index]],
                       packet_last_beat[beat_packet[out_index]] - packet_first_beat[beat_packet[out_index]] + 1,
                       beat_text(wanted[63:0], wanted[71:64], wanted[72]), beat_text(m_axis_tdata, m_axis_tkeep, m_axis_tlast)));
      out_index++;
      last_progress = cycle;
    end
    previous_m_valid = m_axis_tvalid;
    previous_m_ready = m_axis_tready;
    previous_m_beat = seen;
  endtask

  // Strobe policy
  function automatic bit strobe_allowed(int packet);
    bit previous_ok;
    bit config_ok;
    bit packet_ok;

    // A strobe while another start is pending is dropped, so the previous step must have begun. Four
    // beats of this packet taken prove that, because the packet only enters the fill bank after the swap.
    if (packet_policy == OVERLAP)
      previous_ok = packet == 0 || done_count >= packet || in_index >= spike_first[packet] + 4;
    else
      previous_ok = done_count >= packet;

    // A pending start holds off every configuration packet ahead of this spike packet, which would
    // never let the packet close. Three beats taken from the last such packet prove it left the
    // two-beat skid buffer.
    config_ok = gap_config_first[packet] < 0 || in_index >= gap_config_first[packet] + 3 ||
                (done_count >= packet && in_index > spike_last[packet] && cycle - last_done_cycle > 1000 && cycle - last_accept_cycle > 1000);

    packet_ok = packet_policy == EARLY || in_index > spike_last[packet];
    if (error_watch && packet >= error_watch_packet)
      packet_ok = 1'b0;
    return previous_ok && config_ok && packet_ok;
  endfunction

  task automatic send_strobe();
    step_start = 1'b1;
    if (in_index <= spike_last[strobes_sent])
      strobes_before_tlast++;
    else if (cycle == tlast_cycle[strobes_sent] + 1)
      strobes_after_tlast++;
    if (done_count < strobes_sent)
      strobes_while_running++;
    strobe_cycle[strobes_sent] = cycle;
    strobes_sent++;
    eligible_since = -1;
    packet_policy = strobe_policy;
    if (strobe_policy == MIXED)
      packet_policy = strobe_policy_t'(random_below(3));
  endtask

  task automatic drive_strobe();
    step_start = 1'b0;

    // First cycle out of reset
    if (!first_ready_seen && s_axis_tready) begin
      first_ready_seen = 1'b1;
      if (first_cycle_strobe && strobes_sent == 0) begin
        first_cycle_done = s_axis_tvalid && in_index == 0;
        send_strobe();
        return;
      end
    end

    // Second strobe while one is pending
    if (double_state == DOUBLE_FIRST && cycle - double_cycle >= 3) begin
      step_start = 1'b1;
      double_state = DOUBLE_SECOND;
      double_cycle = cycle;
      return;
    end
    if (double_state == DOUBLE_SECOND) begin
      if (step_error)
        double_state = DOUBLE_FLAGGED;
      else if (cycle - double_cycle > 6)
        fail($sformatf("second strobe for step %0d was not flagged on step_error", double_packet));
    end

    // Strobe during a configuration packet
    if (config_state == CONFIG_STROBED && cycle - config_cycle >= 4)
      config_state = CONFIG_RELEASED;

    if (strobes_sent >= step_count || !first_ready_seen)
      return;

    if (strobes_sent == double_packet && double_state == DOUBLE_IDLE) begin
      if (done_count >= double_packet) begin
        send_strobe();
        double_state = DOUBLE_FIRST;
        double_cycle = cycle;
      end
      return;
    end

    if (strobes_sent == config_packet && config_state == CONFIG_IDLE) begin
      if (done_count >= config_packet && in_index >= gap_config_first[config_packet] + 3) begin
        send_strobe();
        config_state = CONFIG_STROBED;
        config_cycle = cycle;
      end
      return;
    end

    if (strobe_allowed(strobes_sent)) begin
      if (eligible_since < 0) begin
        eligible_since = cycle;
        strobe_delay = random_below(strobe_delay_max + 1);
      end
      if (cycle - eligible_since >= strobe_delay)
        send_strobe();
    end
  endtask

  // Input stream
  function automatic bit source_held(int index);
    if (index >= hold_index)
      return 1'b1;
    if (double_packet >= 0 && index == spike_last[double_packet] && double_state != DOUBLE_FLAGGED)
      return 1'b1;
    if (config_packet >= 0 && index == gap_config_last[config_packet] && config_state != CONFIG_RELEASED)
      return 1'b1;
    if (tlast_hold_enabled && !stream_data[index][76] && stream_data[index][72] && next_spike_packet[index] > 0) begin
      if (done_count < next_spike_packet[index] - 1 && gap_config_first[next_spike_packet[index] - 1] < 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic accept_beat();
    if (next_spike_packet[in_index] > 0 && spike_last[next_spike_packet[in_index] - 1] == in_index)
      tlast_cycle[next_spike_packet[in_index] - 1] = cycle;
    if (bad_config_beat[in_index]) begin
      error_watch = 1'b1;
      config_error_seen = 1'b1;
      error_watch_packet = next_spike_packet[in_index];
      error_watch_armed = -1;
    end
    in_index++;
    last_accept_cycle = cycle;
    last_progress = cycle;
  endtask

  task automatic drive_source();
    logic [79:0] beat;

    if (!in_pending) begin
      if (in_index < stream_count && !source_held(in_index) && random_below(100) >= gap_percent) begin
        beat = stream_data[in_index];
        s_axis_tdata = beat[63:0];
        s_axis_tkeep = beat[71:64];
        s_axis_tlast = beat[72];
        s_axis_tuser = beat[76];
        s_axis_tvalid = 1'b1;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  endtask

  task automatic take_input();
    if (s_axis_tvalid && s_axis_tready) begin
      accept_beat();
      in_pending = 1'b0;
    end else begin
      in_pending = s_axis_tvalid;
    end
  endtask

  // One clock cycle
  task automatic cycle_step();
    @(negedge clk);
    cycle++;
    check_outputs();
    drive_sink();
    drive_strobe();
    drive_source();

    // Let a ready that follows its valid settle before the handshakes are taken.
    #(1ps);
    take_output();
    take_input();
    if (cycle - last_progress > PROGRESS_LIMIT)
      fail($sformatf("watchdog: no progress for %0d cycles (input beat %0d of %0d, output beat %0d of %0d, %0d strobes, %0d of %0d steps done)",
                     PROGRESS_LIMIT, in_index, stream_count, out_index, expect_count, strobes_sent, done_count, step_count));
    if (cycle > CYCLE_LIMIT)
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
  endtask

  // Reset
  task automatic apply_reset(bit strobe_in_reset);
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    step_start = 1'b0;
    for (int k = 0; k < RESET_CYCLES; k++) begin
      @(negedge clk);
      cycle++;
      step_start = strobe_in_reset && (k == 8 || k == 9);
      if (k >= 6) begin
        if ({s_axis_tready, m_axis_tvalid, step_busy, step_done, step_overflow, step_error} !== 6'b001000)
          fail($sformatf("reset values: s_axis_tready=%b m_axis_tvalid=%b step_busy=%b step_done=%b step_overflow=%b step_error=%b",
                         s_axis_tready, m_axis_tvalid, step_busy, step_done, step_overflow, step_error));
      end
    end
    step_start = 1'b0;
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // Drain and idle checks
  task automatic finish_case();
    int idle_start;

    idle_start = cycle;
    while (cycle - idle_start < 600) begin
      cycle_step();
      if (cycle - idle_start >= 500 && step_busy)
        fail("step_busy still high with no step pending");
    end
    if (in_index != stream_count || out_index != expect_count || done_count != step_count || strobes_sent != step_count)
      fail("case did not complete");
    if (error_watch)
      fail("step_error not set by a dropped configuration beat");
  endtask

  task automatic run_case();
    while (!(in_index == stream_count && out_index == expect_count && done_count == step_count))
      cycle_step();
    finish_case();
    $display("strobes: %0d before TLAST, %0d one cycle after TLAST, %0d while a step ran", strobes_before_tlast, strobes_after_tlast, strobes_while_running);
    if (first_cycle_strobe && !first_cycle_done)
      fail("no beat and strobe in the first cycle out of reset");
    if (first_cycle_strobe)
      $display("beat and strobe sent in the first cycle out of reset");
    if (double_packet >= 0)
      $display("second strobe on step %0d dropped and flagged", double_packet);
    if (config_packet >= 0)
      $display("strobe on step %0d sent while its configuration packet was open", config_packet);
  endtask

  // Time-step figure
  task automatic report_timestep();
    int longest;

    if (step_count < 3)
      fail("workload needs at least three steps for a steady-state figure");
    longest = 0;
    for (int j = 1; j < step_count; j++) begin
      if (strobe_cycle[j] >= done_cycle[j - 1])
        fail($sformatf("strobe of step %0d (cycle %0d) not sent before step %0d ended (cycle %0d)", j, strobe_cycle[j], j - 1, done_cycle[j - 1]));
      if (done_cycle[j] - done_cycle[j - 1] > longest)
        longest = done_cycle[j] - done_cycle[j - 1];
      $display("step %0d: strobe at cycle %0d, step_done at cycle %0d, %0d cycles after the previous step_done",
               j, strobe_cycle[j], done_cycle[j], done_cycle[j] - done_cycle[j - 1]);
    end
    $display("FIGURE timestep_cycles %0d", longest);
  endtask

  // Special strobe cases
  task automatic pick_review_packets();
    double_packet = -1;
    config_packet = -1;
    for (int j = 1; j < step_count; j++)
      if (double_packet < 0 && gap_config_first[j] < 0)
        double_packet = j;
    for (int j = 0; j < step_count; j++)
      if (config_packet < 0 && j != double_packet && gap_config_first[j] >= 0 && gap_config_last[j] - gap_config_first[j] >= 4)
        config_packet = j;
    if (double_packet < 0 || config_packet < 0)
      fail($sformatf("case %s has no packet for the double strobe (%0d) or the strobe during configuration (%0d)",
                     case_name, double_packet, config_packet));
    $display("double strobe on step %0d, strobe during configuration on step %0d", double_packet, config_packet);
  endtask

  // Reset in mid-traffic
  task automatic run_reset_test();
    int target;

    load_case("workload", 1'b0);
    clear_state();
    first_cycle_strobe = 1'b0;
    packet_policy = AFTER_TLAST;
    if (step_count < 2 || packet_last_beat[0] - packet_first_beat[0] < 2 || spike_last[1] - spike_first[1] < 8)
      fail("workload case too small to stage a reset in mid-traffic");

    // Step 0 running, packet 1 half sent, output stalled inside packet 0
    hold_index = spike_first[1] + (spike_last[1] - spike_first[1] + 1) / 2;
    stall_after_beat = packet_first_beat[0] + 2;
    target = cycle + 200000;
    while (!(in_index == hold_index && out_index == stall_after_beat && m_axis_tvalid && done_count == 0)) begin
      cycle_step();
      if (done_count > 0 || cycle > target)
        fail($sformatf("could not stage the reset: input beat %0d of hold %0d, output beat %0d, %0d steps done",
                       in_index, hold_index, out_index, done_count));
    end
    repeat (5) cycle_step();
    $display("reset at cycle %0d: step 0 running, input beat %0d of packet 1, output stalled at beat %0d", cycle, in_index, out_index);

    apply_reset(1'b1);
    load_case("reset_post", 1'b1);
    clear_state();
    first_cycle_strobe = 1'b1;
    packet_policy = OVERLAP;
    run_case();
  endtask

  // Resets in the fire pass
  // Each tile sends a row's fire words in four consecutive cycles, and the encoder takes at least 32
  // cycles a row (specification, Fire return and Cycle budget), so the fire pass is a train of short
  // bursts. A reset in the pass must leave none of it behind: after the reset, the outputs depend on
  // the inputs after it alone. The run takes step 0 of the case alone and measures it undisturbed.
  // Then it drops reset FIRE_RESETS times, each after running the step again from reset with its
  // output beats checked, at offsets FIRE_RESET_STRIDE cycles apart from the step's middle, and ends
  // with the whole step from a last reset. The stimulus is fixed (sink always ready, no gaps, strobe
  // after TLAST), so the step's timing repeats after every reset and the resets fall 3 cycles apart
  // over 34 cycles: one of them falls inside the four fire cycles of a row wherever rows run up to 34
  // cycles apart there.
  task automatic run_reset_fire_test();
    int middle;

    load_case("reset_post", 1'b0);
    stream_count = spike_last[0] + 1;
    expect_count = packet_last_beat[0] + 1;
    step_count = 1;
    clear_state();
    while (done_count == 0)
      cycle_step();
    middle = (done_cycle[0] - strobe_cycle[0]) / 2;
    $display("step 0 undisturbed: strobe at cycle %0d, step_done at cycle %0d", strobe_cycle[0], done_cycle[0]);

    for (int k = 0; k < FIRE_RESETS; k++) begin
      apply_reset(1'b0);
      clear_state();
      while (!(strobes_sent > 0 && cycle - strobe_cycle[0] >= middle + k * FIRE_RESET_STRIDE)) begin
        cycle_step();
        if (done_count > 0)
          fail($sformatf("step 0 ended before reset %0d in its fire pass", k));
      end
      $display("reset %0d at cycle %0d, %0d cycles after the strobe, after %0d output beats", k, cycle, cycle - strobe_cycle[0], out_index);
    end

    apply_reset(1'b0);
    clear_state();
    run_case();
  endtask

  // Stream ports across a reset
  // The source keeps TVALID high and the sink raises TREADY from cycle 1 on, so that a beat taken by
  // either port while its logic is in reset is seen. Cycle 1 follows the first edge that samples rst_n
  // low, and the logic is in reset from cycle 3.
  task automatic drop_reset();
    reset_number++;
    $display("reset %0d at cycle %0d: stream beat %0d, output beat %0d", reset_number, cycle, in_index, out_index);
    rst_n = 1'b0;
    drop_cycle = cycle;
    while (cycle - drop_cycle < RESET_CYCLES) begin
      @(negedge clk);
      cycle++;
      m_axis_tready = 1'b1;
      drive_source();
      #(1ps);
      if (cycle - drop_cycle >= 3 && s_axis_tvalid && s_axis_tready)
        fail($sformatf("s_axis handshake in cycle %0d after rst_n fell (reset %0d, stream beat %0d)", cycle - drop_cycle, reset_number, in_index));
      if (cycle - drop_cycle >= 3 && m_axis_tvalid && m_axis_tready)
        fail($sformatf("m_axis handshake in cycle %0d after rst_n fell (reset %0d, output beat %0d)", cycle - drop_cycle, reset_number, out_index));
      take_output();
      take_input();
    end
  endtask

  // The source offers beat index from the release on, and it must move in cycle 4.
  task automatic release_reset(int index, int hold);
    in_index = index;
    in_pending = 1'b0;
    hold_index = hold;
    rst_n = 1'b1;
    release_cycle = cycle;
    while (cycle - release_cycle < 3) begin
      @(negedge clk);
      cycle++;
      drive_source();
      #(1ps);
      if (s_axis_tvalid && s_axis_tready)
        fail($sformatf("s_axis handshake in cycle %0d after rst_n rose (reset %0d)", cycle - release_cycle, reset_number));
      if (m_axis_tvalid && m_axis_tready)
        fail($sformatf("m_axis handshake in cycle %0d after rst_n rose (reset %0d)", cycle - release_cycle, reset_number));
      take_input();
    end

    cycle_step();
    if (in_index != index + 1)
      fail($sformatf("stream beat %0d not taken in cycle 4 after rst_n rose (reset %0d)", index, reset_number));
  endtask

  // Resets under traffic on both streams
  task automatic run_reset_ports_test();
    int first;
    int offset [4] = '{1, 4, 9, 22};

    // First step of the case only, to keep the run short
    load_case("reset_post", 1'b0);
    stream_count = spike_last[0] + 1;
    expect_count = packet_last_beat[0] + 1;
    step_count = 1;
    first = spike_first[0];
    if (packet_last_beat[0] - packet_first_beat[0] < 4 || spike_last[0] - first < offset[3] + 4)
      fail("reset_post case too small for the port resets");
    clear_state();
    reset_number = 0;

    // Output side, with step 0 ended behind a stalled sink
    stall_after_beat = 0;
    while (!(done_count == 1 && m_axis_tvalid))
      cycle_step();
    drop_reset();
    clear_state();
    release_reset(first, first + 1);

    // Input side, at several beats into the spike packet
    for (int r = 0; r < 4; r++) begin
      while (step_busy)
        cycle_step();
      hold_index = STREAM_DEPTH;
      while (in_index < first + offset[r])
        cycle_step();
      drop_reset();
      if (r < 3)
        release_reset(first, first + 1);
    end

    // Step 0 again, from its configuration packet
    clear_state();
    release_reset(0, STREAM_DEPTH);
    run_case();
  endtask

  // Main sequence
  initial begin
    failed = 1'b0;
    cycle = 0;
    seed = 1;
    test_name = "workload";
    period_ns = 0.943;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b) ^ test_name.len();
    if (random_state == 0)
      random_state = 1;

    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    long_stall_permille = 0;
    long_stall_max = 1;
    strobe_policy = AFTER_TLAST;
    strobe_delay_max = 0;
    final_stall_enabled = 1'b0;
    first_cycle_strobe = 1'b0;
    tlast_hold_enabled = 1'b0;
    double_packet = -1;
    config_packet = -1;

    case (test_name)
      "workload": begin
        ready_mode = READY_MOSTLY;
        strobe_policy = OVERLAP;
      end
      "config": begin
        gap_percent = 10;
        ready_mode = READY_RANDOM;
        ready_percent = 80;
        strobe_delay_max = 20;
      end
      "backpressure": begin
        gap_percent = 10;
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        long_stall_permille = 2;
        long_stall_max = 1500;
        strobe_policy = MIXED;
        strobe_delay_max = 10;
        final_stall_enabled = 1'b1;
      end
      "errors": begin
        gap_percent = 20;
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        strobe_delay_max = 10;
      end
      "edges": begin
        ready_mode = READY_RANDOM;
        ready_percent = 90;
        strobe_policy = MIXED;
      end
      "review": begin
        gap_percent = 5;
        ready_mode = READY_RANDOM;
        ready_percent = 90;
        tlast_hold_enabled = 1'b1;
      end
      "saturation": begin
        strobe_policy = OVERLAP;
      end
      "random": begin
        gap_percent = random_below(50);
        ready_mode = READY_RANDOM;
        ready_percent = 20 + random_below(81);
        long_stall_permille = random_below(3);
        long_stall_max = 2000;
        strobe_policy = MIXED;
        strobe_delay_max = random_below(40);
      end
      "reset": begin
        gap_percent = 5;
        ready_mode = READY_RANDOM;
        ready_percent = 75;
        strobe_policy = OVERLAP;
      end
      "reset_ports": ;
      "reset_fire": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    packet_policy = strobe_policy == MIXED ? AFTER_TLAST : strobe_policy;
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    apply_reset(1'b0);
    if (test_name == "reset") begin
      run_reset_test();
    end else if (test_name == "reset_ports") begin
      run_reset_ports_test();
    end else if (test_name == "reset_fire") begin
      run_reset_fire_test();
    end else begin
      if (test_name == "random")
        load_case($sformatf("random%0d", seed), 1'b0);
      else
        load_case(test_name, test_name == "review");
      clear_state();
      if (final_stall_enabled && expect_count - packet_first_beat[step_count - 3] > LIST_WORDS)
        fail($sformatf("the last three steps of case %s send %0d beats, more than the output list holds",
                       case_name, expect_count - packet_first_beat[step_count - 3]));
      if (test_name == "review") begin
        pick_review_packets();
        first_cycle_strobe = 1'b1;
      end
      run_case();
      if (test_name == "workload")
        report_timestep();
    end

    $display("%0d cycles, %0d input beats, %0d output beats, %0d steps", cycle, in_index, out_index, done_count);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  // Clock
  initial begin
    real clock_ns;
    real high_ns;

    clock_ns = 0.943;
    void'($value$plusargs("period_ns=%f", clock_ns));
    high_ns = $rtoi(clock_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns * 1ns) clk = 1'b1;
      #((clock_ns - high_ns) * 1ns) clk = 1'b0;
    end
  end

endmodule
