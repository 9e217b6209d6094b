// Snowstorm-CHE top-level testbench
`timescale 1ns/1ps

module che_tb;

  localparam int IN_DEPTH = 1 << 18;
  localparam int OUT_DEPTH = 1 << 19;
  localparam int LATENCY_LIMIT = 200;
  localparam int DRAIN_LIMIT = 8192;
  localparam int BUNDLE_ESTIMATES = 4096;
  localparam longint INITIAL_RESET_CYCLES = 10;
  localparam longint RESET_HOLD_CYCLES = 6;
  localparam longint RELEASE_EDGES = 4;
  localparam longint IDLE_LIMIT = 20000;
  localparam int TAIL_CYCLES = 500;
  localparam int FAIL_LIMIT = 10;
  localparam int SLOT_RESET_BEATS = 100;
  localparam int DRAIN_RESET_BEATS = 300;
  localparam longint FOLD_RESET_DELAY = 40;
  localparam int CONFIG_RESET_BEATS = 5;
  localparam int PULSE_RESET_BEATS = 200;
  localparam int PULSE_RESET_POINT = 4;
  localparam int RESET_POINTS = 5;
  localparam int PERMIT_LEFT_SHORT = 112;
  localparam int PERMIT_LEFT_LONG = 57;
  localparam int PERMIT_OFFER_MARGIN = 64;
  localparam int SHIFT_CYCLES = 200;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_STALLS
  } ready_mode_t;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic [63:0] s_axis_tdata = 64'd0;
  logic [1:0] s_axis_tuser = 2'd0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;

  snowstorm_che dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // Case data
  logic [79:0] in_beats [0:IN_DEPTH-1];
  logic [35:0] out_beats [0:OUT_DEPTH-1];
  int in_count = 0;
  int out_count = 0;
  int bundle_count = 0;

  // Run settings
  string test_name = "workload";
  real period_ns = 0.90422;
  int unsigned seed = 1;
  ready_mode_t ready_mode = READY_ALWAYS;
  bit random_gaps = 1'b0;
  bit idle_noise = 1'b0;
  bit reset_test = 1'b0;
  bit every_latency = 1'b0;
  bit figures_required = 1'b0;
  bit permit_required = 1'b0;
  longint cycle_limit = 0;
  logic [31:0] random_state = 32'h1;

  // Reset points of the reset run
  int slot_reset_sent = -1;
  int config_reset_sent = -1;
  int drain_reset_received = -1;
  int pulse_reset_received = -1;
  int reset_bundle = 0;
  int reset_phase = 0;
  longint fold_reset_edge = -1;

  // Scan shift ahead of the reset run, with every functional input at random
  bit shift_test = 1'b0;
  longint shift_start = -1;
  int shift_left = 0;

  // Edge and reset tracking
  longint cycle = 0;
  bit reset_sampled_previous = 1'b1;
  longint low_edge = -1;
  longint high_edge = -1;
  longint release_edge = INITIAL_RESET_CYCLES - 1;

  // Ingress driver
  int in_next = 0;
  int in_sent = 0;
  int gap_left = 0;

  // Egress checker
  int out_received = 0;
  bit previous_s_ready = 1'b0;
  bit previous_m_valid = 1'b0;
  bit previous_m_ready = 1'b0;
  logic [34:0] previous_m_beat = 35'd0;
  longint last_ready_low = -1;
  longint last_progress = 0;
  int failures = 0;

  // Closing beats waiting for their first estimate
  longint close_edges [0:IN_DEPTH-1];
  int close_head = 0;
  int close_tail = 0;
  int latency_max = -1;
  int latency_measured = 0;

  // Drain of 8-slot bundles
  bit drain_open = 1'b0;
  longint drain_first = 0;
  longint drain_last = 0;
  int drain_estimates = 0;
  bit drain_stalled = 1'b0;
  bit drain_stalled_at_last = 1'b0;
  int drain_max = -1;

  // Close permit against the drain at the egress
  int drain_count = 0;
  int drain_size = 0;
  int drain_slots = 0;
  bit drain_clean = 1'b0;
  int closing_offer_drain = -1;
  int closing_offer_left = -1;
  bit closing_taken = 1'b0;
  int closing_taken_drain = -1;
  int closing_taken_offer_left = -1;
  int permit_judged_short = 0;
  int permit_judged_long = 0;

  // Egress ready pattern
  int ready_left = 0;
  int stall_left = 0;
  int ready_bias = 4;
  int bias_left = 0;

  // End of run
  bit tail = 1'b0;
  int tail_left = 0;
  bit finished = 1'b0;

  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  task automatic fail(input string message);
    failures = failures + 1;
    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, message);
    if (failures >= FAIL_LIMIT && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL test=%s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endtask

  task automatic abort(input string message);
    failures = failures + 1;
    finished = 1'b1;
    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, message);
    $finish;
  endtask

  function automatic string beat_text(input logic [34:0] beat);
    return $sformatf("tdata %08h tuser %0d tlast %0d", beat[31:0], beat[33:32], beat[34]);
  endfunction

  // Settings and case files
  initial begin
    string in_file;
    string out_file;
    int file;
    int closes_in;
    int firsts_out;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 32'd0) begin
      random_state = 32'h1;
    end

    // Icarus takes the first item of a case on a string, so the settings use if and ==
    if (test_name == "workload") begin
      figures_required = 1'b1;
    end else if (test_name == "early_close") begin
      every_latency = 1'b1;
      permit_required = 1'b1;
    end else if (test_name == "backpressure") begin
      ready_mode = READY_STALLS;
      idle_noise = 1'b1;
    end else if (test_name == "reset") begin
      reset_test = 1'b1;
      shift_test = 1'b1;
    end else if (test_name == "random") begin
      ready_mode = READY_RANDOM;
      random_gaps = 1'b1;
      idle_noise = 1'b1;
    end

    in_file = {"tests/cases/", test_name, ".in.hex"};
    out_file = {"tests/cases/", test_name, ".out.hex"};
    file = $fopen(in_file, "r");
    if (file == 0) begin
      abort({"cannot open ", in_file});
    end
    $fclose(file);
    file = $fopen(out_file, "r");
    if (file == 0) begin
      abort({"cannot open ", out_file});
    end
    $fclose(file);
    $readmemh(in_file, in_beats);
    $readmemh(out_file, out_beats);

    // Counts
    if (in_beats[0] == 80'd0 || in_beats[0] >= 80'(IN_DEPTH)) begin
      abort($sformatf("%s: beat count %0h outside 1 to %0d", in_file, in_beats[0], IN_DEPTH - 1));
    end
    if (out_beats[0] >= 36'(OUT_DEPTH)) begin
      abort($sformatf("%s: beat count %0h above %0d", out_file, out_beats[0], OUT_DEPTH - 1));
    end
    in_count = int'(in_beats[0]);
    out_count = int'(out_beats[0]);

    // Closing beats against first estimates
    closes_in = 0;
    firsts_out = 0;
    for (int i = 1; i <= in_count; i++) begin
      if (in_beats[i][67]) begin
        closes_in++;
      end
    end
    for (int i = 1; i <= out_count; i++) begin
      if (out_beats[i][35]) begin
        firsts_out++;
      end
    end
    if (closes_in != firsts_out) begin
      abort($sformatf("case files disagree: %0d closing beats, %0d first estimates", closes_in, firsts_out));
    end
    bundle_count = firsts_out;

    // Reset points, taken near the middle of the case
    if (reset_test) begin
      for (int i = in_count / 2; i >= 1 && slot_reset_sent < 0; i--) begin
        if (in_beats[i][65:64] == 2'b01) begin
          slot_reset_sent = i + SLOT_RESET_BEATS;
        end
      end
      for (int i = 1; i + CONFIG_RESET_BEATS <= in_count; i++) begin
        if (in_beats[i][65] && (i == 1 || in_beats[i - 1][66] || !in_beats[i - 1][65])) begin
          config_reset_sent = i + CONFIG_RESET_BEATS;
        end
      end
      reset_bundle = bundle_count / 2;
      firsts_out = 0;
      for (int i = 1; i <= out_count; i++) begin
        if (out_beats[i][35]) begin
          if (firsts_out == reset_bundle) begin
            drain_reset_received = i - 1 + DRAIN_RESET_BEATS;
          end
          if (firsts_out == bundle_count - 1) begin
            pulse_reset_received = i - 1 + PULSE_RESET_BEATS;
          end
          firsts_out++;
        end
      end
      if (slot_reset_sent < 0 || slot_reset_sent > in_count) begin
        abort("reset case has no slot to reset in");
      end
      if (config_reset_sent < 0) begin
        abort("reset case has no configuration packet to reset in");
      end
      if (drain_reset_received < 0 || drain_reset_received > out_count) begin
        abort("reset case has no drain to reset in");
      end
      if (pulse_reset_received < 0 || pulse_reset_received >= out_count || out_beats[pulse_reset_received + 1][33]) begin
        abort("reset case has no estimates to send during the one-cycle reset");
      end
    end

    // Watchdog limit in cycles
    cycle_limit = 16 * (2 * longint'(in_count) + longint'(out_count)) + 200000;
    if (ready_mode == READY_STALLS) begin
      cycle_limit = cycle_limit * 3;
    end
    if (reset_test) begin
      cycle_limit = cycle_limit * 64'(RESET_POINTS + 1);
    end
    $display("bench: test=%s seed %0d period %0.5f ns, %0d input beats, %0d output beats, %0d bundles",
             test_name, seed, period_ns, in_count, out_count, bundle_count);

    // Time watchdog, in case the clock stops
    fork
      begin
        #(real'(cycle_limit + 1000) * period_ns);
        abort("watchdog: simulation time limit reached");
      end
    join_none

    // Clock
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Beat on the ingress port
  task automatic offer(input int index);
    logic [79:0] beat;
    beat = in_beats[index + 1];
    if (beat[67]) begin
      closing_offer_drain = drain_open ? drain_count : -1;
      closing_offer_left = drain_open ? drain_size - drain_estimates : -1;
    end
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= beat[63:0];
    s_axis_tuser <= beat[65:64];
    s_axis_tlast <= beat[66];
  endtask

  // Idle ingress, with noise on the data lines in some runs
  task automatic idle();
    logic [31:0] noise;
    s_axis_tvalid <= 1'b0;
    if (idle_noise) begin
      noise = random_word();
      s_axis_tdata <= {random_word(), random_word()};
      s_axis_tuser <= noise[1:0];
      s_axis_tlast <= noise[2];
    end else begin
      s_axis_tdata <= 64'd0;
      s_axis_tuser <= 2'd0;
      s_axis_tlast <= 1'b0;
    end
  endtask

  function automatic int extra_gap();
    int pick;
    if (!random_gaps) begin
      return 0;
    end
    pick = random_range(0, 255);
    if (pick < 48) begin
      return random_range(1, 4);
    end
    if (pick < 56) begin
      return random_range(5, 40);
    end
    if (pick == 255) begin
      return random_range(100, 600);
    end
    return 0;
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_RANDOM: begin
        if (bias_left == 0) begin
          ready_bias = random_range(1, 7);
          bias_left = random_range(100, 1500);
        end
        bias_left = bias_left - 1;
        return random_range(0, 7) < ready_bias;
      end
      READY_STALLS: begin
        if (ready_left == 0 && stall_left == 0) begin
          ready_left = random_range(1, 1500);
          stall_left = random_range(50, 3000);
        end
        if (ready_left > 0) begin
          ready_left = ready_left - 1;
          return random_range(0, 63) != 0;
        end
        stall_left = stall_left - 1;
        return 1'b0;
      end
      default: return 1'b1;
    endcase
  endfunction

  // Fresh start of the case after a reset
  task automatic restart();
    in_next = 0;
    in_sent = 0;
    gap_left = 0;
    out_received = 0;
    close_head = 0;
    close_tail = 0;
    drain_open = 1'b0;
    closing_offer_drain = -1;
    closing_taken = 1'b0;
    fold_reset_edge = -1;
    last_progress = cycle;
  endtask

  // Input beat taken at this edge
  task automatic take_input();
    if (in_beats[in_next + 1][67]) begin
      closing_taken = 1'b1;
      closing_taken_drain = closing_offer_drain;
      closing_taken_offer_left = closing_offer_left;
      closing_offer_drain = -1;
      close_edges[close_tail] = cycle;
      close_tail = close_tail + 1;
      if (reset_test && reset_phase == 2 && close_tail == reset_bundle + 1) begin
        fold_reset_edge = cycle + FOLD_RESET_DELAY;
      end
    end
    in_sent = in_sent + 1;
    in_next = in_next + 1;
    last_progress = cycle;
  endtask

  // Output beat taken at this edge
  task automatic take_output(input logic [34:0] seen);
    logic [35:0] expected;
    int latency;
    int drain;

    last_progress = cycle;
    if (out_received >= out_count) begin
      fail($sformatf("m_axis beat %0d is beyond the %0d expected: %s", out_received, out_count, beat_text(seen)));
      out_received = out_received + 1;
      return;
    end
    expected = out_beats[out_received + 1];
    if (seen !== expected[34:0]) begin
      fail($sformatf("m_axis beat %0d: expected %s, seen %s", out_received, beat_text(expected[34:0]), beat_text(seen)));
    end

    // First estimate of a bundle
    if (expected[35]) begin
      if (close_head == close_tail) begin
        fail($sformatf("m_axis beat %0d is a bundle's first estimate but no closing beat is waiting", out_received));
      end else begin
        latency = int'(cycle - close_edges[close_head]);
        if (last_ready_low < close_edges[close_head]) begin
          latency_measured = latency_measured + 1;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("first estimate (m_axis beat %0d) left %0d cycles after its closing beat, limit %0d",
                           out_received, latency, LATENCY_LIMIT));
          end
        end else if (every_latency) begin
          fail($sformatf("bundle of m_axis beat %0d saw m_axis_tready low, its latency cannot be judged", out_received));
        end
        close_head = close_head + 1;
      end
      drain_open = 1'b1;
      drain_first = cycle;
      drain_estimates = 0;
      drain_stalled = 1'b0;

      // Size of the drain, and whether the egress was idle before it
      drain_count = drain_count + 1;
      drain_size = 0;
      while (out_received + 1 + drain_size <= out_count && !out_beats[out_received + 1 + drain_size][33]) begin
        drain_size = drain_size + 1;
      end
      drain_slots = 0;
      if (out_received + 1 + drain_size <= out_count) begin
        drain_slots = int'(out_beats[out_received + 1 + drain_size][3:0]);
      end
      drain_clean = !previous_m_valid;
    end

    // Estimates and the report that ends them
    if (drain_open) begin
      if (!expected[33]) begin
        drain_last = cycle;
        drain_estimates = drain_estimates + 1;
        drain_stalled_at_last = drain_stalled;
      end else begin
        drain_open = 1'b0;
        check_permit_end();
        if (drain_estimates == BUNDLE_ESTIMATES && !drain_stalled_at_last) begin
          drain = int'(drain_last - drain_first + 1);
          if (drain > drain_max) begin
            drain_max = drain;
          end
          if (drain > DRAIN_LIMIT) begin
            fail($sformatf("8-slot bundle drained in %0d cycles, limit %0d", drain, DRAIN_LIMIT));
          end
        end
      end
    end
    out_received = out_received + 1;
  endtask

  function automatic int permit_left();
    return drain_slots <= 4 ? PERMIT_LEFT_SHORT : PERMIT_LEFT_LONG;
  endfunction

  // Closing beat taken at this edge against the close permit
  // A backlog in the egress FIFO adds to the estimates in flight, so only a drain that starts on an idle egress
  // with m_axis_tready high is judged. A beat offered PERMIT_OFFER_MARGIN estimates ahead of the permit has no
  // test pending when the permit rises, because a test result follows a slot's last beat within 32 cycles.
  task automatic check_permit();
    int left;
    if (!drain_open || !drain_clean || drain_stalled) begin
      return;
    end
    left = drain_size - drain_estimates;
    if (left > permit_left()) begin
      fail($sformatf("closing beat taken with %0d estimates of a %0d-slot drain left, the close permit allows %0d",
                     left, drain_slots, permit_left()));
    end else if (closing_taken_drain == drain_count && closing_taken_offer_left >= permit_left() + PERMIT_OFFER_MARGIN) begin
      if (left != permit_left()) begin
        fail($sformatf("closing beat offered with %0d estimates of a %0d-slot drain left was taken with %0d left, expected %0d",
                       closing_taken_offer_left, drain_slots, left, permit_left()));
      end
      if (drain_slots <= 4) begin
        permit_judged_short = permit_judged_short + 1;
      end else begin
        permit_judged_long = permit_judged_long + 1;
      end
    end
  endtask

  // Closing beat still waiting when the drain ends
  task automatic check_permit_end();
    if (drain_clean && !drain_stalled && closing_offer_drain == drain_count &&
        closing_offer_left >= permit_left() + PERMIT_OFFER_MARGIN) begin
      fail($sformatf("closing beat offered with %0d estimates of a %0d-slot drain left still waits at its report",
                     closing_offer_left, drain_slots));
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    if (in_sent != in_count) begin
      fail($sformatf("%0d of %0d input beats taken", in_sent, in_count));
    end
    if (out_received != out_count) begin
      fail($sformatf("%0d of %0d output beats received", out_received, out_count));
    end
    if (close_head != close_tail) begin
      fail($sformatf("%0d closing beats without a first estimate", close_tail - close_head));
    end
    if (every_latency && latency_measured != bundle_count) begin
      fail($sformatf("latency judged for %0d bundles of %0d in the case", latency_measured, bundle_count));
    end
    if (figures_required && drain_max < 0) begin
      fail("no 8-slot bundle drained with m_axis_tready high, drain_cycles not measured");
    end
    if (figures_required && latency_max < 0) begin
      fail("no bundle with m_axis_tready high, first_out_latency_cycles not measured");
    end
    if (permit_required && (permit_judged_short == 0 || permit_judged_long == 0)) begin
      fail($sformatf("close permit judged for %0d beats behind drains of up to four slots and %0d behind longer ones, both needed",
                     permit_judged_short, permit_judged_long));
    end
    if (drain_max >= 0) begin
      $display("FIGURE drain_cycles %0d", drain_max);
    end
    if (latency_max >= 0) begin
      $display("FIGURE first_out_latency_cycles %0d", latency_max);
    end
    $display("bench: test=%s %0d cycles, %0d input and %0d output beats, latency judged for %0d bundles of %0d in the case",
             test_name, cycle, in_sent, out_received, latency_measured, bundle_count);
    $display("bench: close permit judged for %0d beats behind drains of up to four slots and %0d behind longer ones",
             permit_judged_short, permit_judged_long);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d failures", test_name, failures);
    end
    finished = 1'b1;
    $finish;
  endtask

  // Reset point of the reset run reached at this edge
  function automatic bit reset_point();
    if (!reset_test || reset_phase >= RESET_POINTS || high_edge < 0 || cycle <= high_edge) begin
      return 1'b0;
    end
    case (reset_phase)
      0: return in_sent == slot_reset_sent;
      1: return out_received == drain_reset_received;
      2: return fold_reset_edge == cycle;
      3: return in_sent == config_reset_sent;
      default: return out_received == pulse_reset_received;
    endcase
  endfunction

  always @(posedge core_clk) begin
    bit reset_sampled;
    bit quiet_window;
    bit reset_window;
    bit driver_frozen;
    bit s_ready;
    bit m_valid;
    logic [34:0] m_beat;
    bit input_taken;
    bit shift_window;

    if (!finished) begin
      reset_sampled = core_rst_n;
      s_ready = s_axis_tready;
      m_valid = m_axis_tvalid;
      m_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

      // Reset edges
      if (!reset_sampled && reset_sampled_previous) begin
        low_edge = cycle;
        high_edge = -1;
      end
      if (reset_sampled && !reset_sampled_previous) begin
        high_edge = cycle;
      end
      quiet_window = low_edge >= 0 && cycle > low_edge && (high_edge < 0 || cycle < high_edge + RELEASE_EDGES);
      reset_window = low_edge >= 0 && cycle > low_edge && (high_edge < 0 || cycle <= high_edge + RELEASE_EDGES);
      driver_frozen = low_edge >= 0 && cycle > low_edge && high_edge < 0;

      // From the start of the shift to the edge that samples the reset after it, the ports are undefined
      shift_window = shift_start >= 0 && cycle > shift_start && !(low_edge > shift_start && cycle > low_edge);
      if (!m_axis_tready) begin
        last_ready_low = cycle;
        drain_stalled = 1'b1;
      end

      // Port rules
      if (cycle > 0 && !shift_window) begin
        if (s_ready && previous_s_ready) begin
          fail("s_axis_tready high in two consecutive cycles");
        end
        if (!m_valid && m_beat != 35'd0) begin
          fail($sformatf("m_axis_tvalid low with %s", beat_text(m_beat)));
        end
        if (previous_m_valid && !previous_m_ready && !reset_window) begin
          if (!m_valid) begin
            fail("m_axis_tvalid dropped before its beat was taken");
          end else if (m_beat != previous_m_beat) begin
            fail($sformatf("m_axis beat changed while stalled: was %s, now %s", beat_text(previous_m_beat), beat_text(m_beat)));
          end
        end
      end

      // Quiet ports in reset, outside a scan shift, where the reset flops shift too
      if (quiet_window && !shift_window) begin
        if (s_ready) begin
          fail($sformatf("s_axis_tready high %0d edges after core_rst_n was sampled low at edge %0d", cycle - low_edge, low_edge));
        end
        if (m_valid) begin
          fail($sformatf("m_axis_tvalid high %0d edges after core_rst_n was sampled low at edge %0d", cycle - low_edge, low_edge));
        end
      end

      // Access in the first cycle after reset
      if (high_edge >= 0 && cycle == high_edge + RELEASE_EDGES && !shift_window) begin
        if (!s_axis_tvalid || in_next != 0) begin
          abort("bench error: first beat not offered after reset");
        end
        if (!s_ready) begin
          fail($sformatf("beat offered from the first cycle after reset not taken at edge %0d after release", RELEASE_EDGES));
        end
      end

      // Transfers
      // Edge 0 samples the first reset, so the ports at that edge still show the flops' power-up state.
      input_taken = 1'b0;
      if (s_axis_tvalid && s_ready && !quiet_window && !shift_window && cycle > 0) begin
        take_input();
        input_taken = 1'b1;
      end
      if (m_valid && m_axis_tready && !quiet_window && !shift_window && cycle > 0) begin
        take_output(m_beat);
      end
      if (closing_taken) begin
        closing_taken = 1'b0;
        check_permit();
      end

      // Reset control
      // The last reset point samples core_rst_n low at one edge only, while egress has estimates to send, so the
      // ports must stay quiet on the later reset stages alone.
      if (reset_point()) begin
        $display("bench: reset %0d of %0d at cycle %0d (%0d input, %0d output beats)",
                 reset_phase + 1, RESET_POINTS, cycle, in_sent, out_received);
        release_edge = cycle + (reset_phase == PULSE_RESET_POINT ? 1 : RESET_HOLD_CYCLES);
        reset_phase = reset_phase + 1;
        core_rst_n <= 1'b0;
      end else if (shift_start >= 0 && shift_left == 0 && low_edge < shift_start && !scan_en) begin
        $display("bench: reset after the scan shift at cycle %0d", cycle);
        release_edge = cycle + RESET_HOLD_CYCLES;
        core_rst_n <= 1'b0;
      end else if (cycle == release_edge) begin
        core_rst_n <= 1'b1;
      end

      // Ingress driver
      // After every reset the first beat is offered at once, without its pre-gap, so that the access in the
      // first cycle after reset is checked in every run.
      // The reset run shifts first, once the first reset has ended, with the functional inputs at random
      if (shift_test && shift_start < 0 && high_edge >= 0 && cycle == high_edge) begin
        $display("bench: scan shift of %0d cycles from cycle %0d", SHIFT_CYCLES, cycle);
        shift_start = cycle;
        shift_left = SHIFT_CYCLES;
      end
      if (shift_left > 0) begin
        shift_left = shift_left - 1;
        scan_en <= shift_left != 0;
        scan_in <= 8'(random_word());
        s_axis_tvalid <= shift_left != 0 && random_word() % 2 == 1;
        s_axis_tdata <= {random_word(), random_word()};
        s_axis_tuser <= 2'(random_word());
        s_axis_tlast <= random_word() % 2 == 1;
      end else if (shift_window) begin
        idle();
      end else if (high_edge >= 0 && cycle == high_edge) begin
        restart();
        offer(0);
      end else if (!driver_frozen) begin
        if (input_taken) begin
          if (in_next < in_count) begin
            gap_left = int'(in_beats[in_next + 1][79:68]) + extra_gap();
            if (gap_left == 0) begin
              offer(in_next);
            end else begin
              idle();
            end
          end else begin
            idle();
          end
        end else if (!s_axis_tvalid && gap_left > 0) begin
          gap_left = gap_left - 1;
          if (gap_left == 0) begin
            offer(in_next);
          end else begin
            idle();
          end
        end else if (!s_axis_tvalid) begin
          idle();
        end
      end

      // End of the case
      if (!tail && in_sent == in_count && out_received == out_count && !reset_window) begin
        if (reset_test && reset_phase < RESET_POINTS) begin
          fail($sformatf("case ended before reset point %0d", reset_phase + 1));
          finish_run();
        end
        tail = 1'b1;
        tail_left = TAIL_CYCLES;
      end
      if (tail) begin
        if (tail_left == 0) begin
          finish_run();
        end
        tail_left = tail_left - 1;
      end

      // Egress ready for the next cycle
      m_axis_tready <= tail ? 1'b1 : shift_left > 0 ? random_word() % 2 == 1 : next_ready();

      // Watchdogs
      if (!finished && cycle - last_progress > IDLE_LIMIT) begin
        abort($sformatf("watchdog: no transfer for %0d cycles, %0d of %0d input and %0d of %0d output beats",
                        IDLE_LIMIT, in_sent, in_count, out_received, out_count));
      end
      if (!finished && cycle > cycle_limit) begin
        abort($sformatf("watchdog: %0d cycles, %0d of %0d input and %0d of %0d output beats",
                        cycle, in_sent, in_count, out_received, out_count));
      end

      previous_s_ready = s_ready;
      previous_m_valid = m_valid;
      previous_m_ready = m_axis_tready;
      previous_m_beat = m_beat;
      reset_sampled_previous = reset_sampled;
      cycle = cycle + 1;
    end
  end

endmodule
