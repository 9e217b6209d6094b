// Close permit and bank hold release, measured at the ports for one COMBINE_TAPS
`timescale 1ns/1ps

module permit_tb #(
  parameter int COMBINE_TAPS = 4
);

  localparam int SLOT_BEATS = 256;
  localparam int SLOT_ESTIMATES = 512;
  localparam int RING_BANKS = 8;
  localparam logic [15:0] THRESHOLD = 16'h8000;
  localparam logic [3:0] BUNDLE_LENGTH = 4'd8;
  localparam logic [15:0] ESTIMATE_I = 16'd1000;
  localparam logic [15:0] ESTIMATE_Q = -16'sd600;
  localparam int RESET_CYCLES = 4;
  localparam longint SCENARIO_CYCLES = 60000;

  localparam int REASON_LENGTH = 0;
  localparam int REASON_CONTINUITY = 1;

  // A split slot carries the plain estimate on its first 256 subcarriers and its negative on the others. Its
  // correlation with a plain slot is exactly zero, so it fails the test at any nonzero threshold, while two split
  // slots, like two plain ones, pass.
  typedef enum int {
    SLOT_PLAIN,
    SLOT_SPLIT
  } slot_kind_t;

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

  snowstorm_che #(
    .COMBINE_TAPS (COMBINE_TAPS)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Clock
  initial begin
    forever begin
      #0.5;
      core_clk = ~core_clk;
    end
  end

  // Hold rules of the offered beat, read from the ingress
  wire permit_beat = dut.ingress.beat_closes | (dut.ingress.beat_last & dut.ingress.bundle_has_slot);
  wire start_beat = dut.ingress.beat_start_idle;
  wire hold_permit = permit_beat & ~dut.ingress.close_permit;
  wire permit_drain_only = ~dut.ingress.pending & (dut.ingress.closes_waiting == 2'd0) & ~dut.ingress.drain_near_end;
  wire hold_length = dut.ingress.length_wait;
  wire hold_bank = start_beat & ~dut.ingress.next_bank_free;
  wire hold_commit = dut.ingress.beat_commits & ~dut.ingress.commit_permit;
  wire offered = s_axis_tvalid & ~dut.port_quiet;
  wire held = offered & ~dut.ingress.beat_allowed;

  // Scenario under way
  longint cycle = 0;
  longint scenario_start = 0;
  string scenario_name = "";
  int drain_slots = 0;
  int drain_estimates = 0;
  int closes_seen = 0;
  bit previous_m_valid = 1'b0;
  bit first_estimate_seen = 1'b0;
  bit first_estimate_clean = 1'b0;
  int report_slots = -1;
  int report_reason = -1;
  int permit_holds_in_drain = 0;

  // Beat on offer
  int held_cycles = 0;
  bit last_hold_permit_alone = 1'b0;
  bit last_hold_bank_alone = 1'b0;

  // Last ingress transfer
  int taken = 0;
  int taken_left = -1;
  int taken_held_cycles = 0;
  bit taken_permit_beat = 1'b0;
  bit taken_start_beat = 1'b0;
  bit taken_permit_alone = 1'b0;
  bit taken_bank_alone = 1'b0;
  int taken_bank = -1;

  // Figures by bundle size, -1 until measured
  int permit_figure [1:RING_BANKS];
  int bank_figure [1:RING_BANKS];
  int permit_waits [1:RING_BANKS];
  int bank_waits [1:RING_BANKS];
  bit permit_none [1:RING_BANKS];
  bit bank_none [1:RING_BANKS];

  int failures = 0;

  initial begin
    for (int n = 1; n <= RING_BANKS; n++) begin
      permit_figure[n] = -1;
      bank_figure[n] = -1;
      permit_waits[n] = 0;
      bank_waits[n] = 0;
      permit_none[n] = 1'b0;
      bank_none[n] = 1'b0;
    end
  end

  task automatic fail(input string message);
    failures = failures + 1;
    $display("PERMIT FAIL taps %0d %s cycle %0d: %s", COMBINE_TAPS, scenario_name, cycle - scenario_start, message);
  endtask

  // Estimates of the drained bundle still to be sent after this edge, for a transfer on the ingress
  function automatic int estimates_left(input bit estimate_now);
    return drain_slots * SLOT_ESTIMATES - drain_estimates - int'(estimate_now);
  endfunction

  // Figure of one waiting beat against the earlier ones of the same bundle size
  task automatic judge_wait(input bit bank, input int left, input int slots);
    int value;
    value = bank ? bank_figure[slots] : permit_figure[slots];
    if (value >= 0 && left != value) begin
      if (bank) begin
        fail($sformatf("bank hold after a %0d-slot drain ended with %0d estimates left, earlier ones with %0d", slots,
                       left, value));
      end else begin
        fail($sformatf("close permit wait after a %0d-slot drain ended with %0d estimates left, earlier ones with %0d",
                       slots, left, value));
      end
    end
    if (bank) begin
      bank_figure[slots] = value < 0 ? left : value;
      bank_waits[slots] = bank_waits[slots] + 1;
    end else begin
      permit_figure[slots] = value < 0 ? left : value;
      permit_waits[slots] = permit_waits[slots] + 1;
    end
  endtask

  // Monitor, sampling the values before each edge
  always @(posedge core_clk) begin
    bit estimate_now;
    bit in_drain;
    int left;

    cycle = cycle + 1;
    if (cycle - scenario_start > SCENARIO_CYCLES) begin
      fail("scenario ran past its cycle limit");
      $fatal(1, "PERMIT FAIL taps %0d: time-out", COMBINE_TAPS);
    end

    if (!dut.port_quiet) begin
      // Egress
      estimate_now = m_axis_tvalid & m_axis_tready & ~m_axis_tuser[1];
      if (estimate_now && !first_estimate_seen) begin
        first_estimate_seen = 1'b1;
        first_estimate_clean = !previous_m_valid;
      end
      if (m_axis_tvalid && m_axis_tready && m_axis_tuser[1] && report_slots < 0) begin
        report_slots = int'(m_axis_tdata[3:0]);
        report_reason = int'(m_axis_tdata[5:4]);
        if (drain_estimates != drain_slots * SLOT_ESTIMATES) begin
          fail($sformatf("report after %0d estimates, the first bundle has %0d", drain_estimates,
                         drain_slots * SLOT_ESTIMATES));
        end
      end

      // Hold reasons of the beat on offer
      if (offered && !dut.ingress.beat_allowed && !(hold_permit | hold_length | hold_bank | hold_commit)) begin
        fail("beat held by no hold rule known to the testbench");
      end
      in_drain = (closes_seen > 0) && (drain_estimates < drain_slots * SLOT_ESTIMATES);
      if (held) begin
        held_cycles = held_cycles + 1;
        last_hold_permit_alone = hold_permit & permit_drain_only & ~hold_length & ~hold_bank & ~hold_commit;
        last_hold_bank_alone = hold_bank & ~hold_permit & ~hold_length & ~hold_commit;
        if (hold_permit && in_drain && drain_slots == RING_BANKS) begin
          permit_holds_in_drain = permit_holds_in_drain + 1;
        end
      end

      // Ingress transfer
      if (s_axis_tvalid && s_axis_tready) begin
        left = estimates_left(estimate_now);
        taken_left = in_drain ? left : -1;
        taken_held_cycles = held_cycles;
        taken_permit_beat = permit_beat;
        taken_start_beat = start_beat;
        taken_permit_alone = held_cycles > 0 && last_hold_permit_alone;
        taken_bank_alone = held_cycles > 0 && last_hold_bank_alone;
        taken_bank = int'(dut.bank_ctrl.next_bank);

        // No beat that waits for the permit, or for a bank of the drain, leaves with more estimates left
        if (in_drain && permit_beat) begin
          if (taken_permit_alone) begin
            judge_wait(1'b0, left, drain_slots);
          end else if (permit_figure[drain_slots] >= 0 && left > permit_figure[drain_slots]) begin
            fail($sformatf("beat under the close permit taken with %0d estimates of a %0d-slot drain left, figure %0d",
                           left, drain_slots, permit_figure[drain_slots]));
          end
        end
        if (in_drain && start_beat && taken_bank < drain_slots) begin
          if (taken_bank_alone) begin
            judge_wait(1'b1, left, drain_slots);
          end else if (bank_figure[drain_slots] >= 0 && left > bank_figure[drain_slots]) begin
            fail($sformatf("slot start on bank %0d taken with %0d estimates of a %0d-slot drain left, figure %0d",
                           taken_bank, left, drain_slots, bank_figure[drain_slots]));
          end
        end

        held_cycles = 0;
        taken = taken + 1;
      end

      if (dut.ingress.close_valid) begin
        closes_seen = closes_seen + 1;
      end
      if (estimate_now) begin
        drain_estimates = drain_estimates + 1;
      end
    end
    previous_m_valid = m_axis_tvalid;
  end

  // Driver, acting at falling edges
  task automatic offer(input logic [63:0] data, input logic [1:0] user, input logic last);
    int count_before;
    count_before = taken;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    while (taken == count_before) begin
      @(negedge core_clk);
    end
  endtask

  task automatic idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'd0;
    s_axis_tuser = 2'd0;
    s_axis_tlast = 1'b0;
  endtask

  function automatic logic [63:0] estimate_beat(input slot_kind_t kind, input int beat);
    logic [15:0] i;
    logic [15:0] q;
    i = ESTIMATE_I;
    q = ESTIMATE_Q;
    if (kind == SLOT_SPLIT && beat >= SLOT_BEATS / 2) begin
      i = -i;
      q = -q;
    end
    return {q, i, q, i};
  endfunction

  task automatic send_slot(input slot_kind_t kind);
    for (int beat = 0; beat < SLOT_BEATS; beat++) begin
      offer(estimate_beat(kind, beat), beat == 0 ? 2'b01 : 2'b00, beat == SLOT_BEATS - 1);
    end
  endtask

  // Configuration packet with the identity table
  task automatic send_configuration(output int header_held);
    logic [63:0] weights;
    offer({44'd0, BUNDLE_LENGTH, THRESHOLD}, 2'b10, 1'b0);
    header_held = taken_held_cycles;
    for (int i = 0; i < 16; i++) begin
      weights = 64'd0;
      for (int j = 0; j < 4; j++) begin
        if ((i >> 1) == (i & 1) * 4 + j) begin
          weights[16 * j +: 16] = 16'd1024;
        end
      end
      offer(weights, 2'b10, i == 15);
    end
  endtask

  function automatic string slot_count(input int slots);
    if (slots == 1) begin
      return "1 slot";
    end
    return $sformatf("%0d slots", slots);
  endfunction

  task automatic begin_scenario(input string name, input int slots);
    int header_held;
    @(negedge core_clk);
    idle();
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(negedge core_clk);
    end

    // The ports stay quiet for three more edges, so nothing is counted from the old scenario
    scenario_name = name;
    scenario_start = cycle;
    drain_slots = slots;
    drain_estimates = 0;
    closes_seen = 0;
    first_estimate_seen = 1'b0;
    first_estimate_clean = 1'b0;
    report_slots = -1;
    report_reason = -1;
    permit_holds_in_drain = 0;
    held_cycles = 0;
    core_rst_n = 1'b1;
    @(negedge core_clk);

    send_configuration(header_held);
  endtask

  task automatic end_scenario(input int slots, input int reason);
    idle();
    while (report_slots < 0) begin
      @(negedge core_clk);
    end
    if (report_slots != slots || report_reason != reason) begin
      fail($sformatf("first report names %0d slots, close reason %0d, expected %0d slots, reason %0d", report_slots,
                     report_reason, slots, reason));
    end
    if (!first_estimate_clean) begin
      fail("m_axis_tvalid was high in the cycle before the drain's first estimate");
    end
  endtask

  // A bundle of n plain slots closed by a failing split slot, which stays open as slot 0 of the next bundle.
  // The beat after it waits for the test result, then for the drain to start, then for the permit.
  task automatic permit_scenario(input int slots, input bit header);
    string beat_name;
    if (header) begin
      beat_name = "header";
    end else begin
      beat_name = "one-beat slot";
    end
    begin_scenario($sformatf("close permit, %s after %s", beat_name, slot_count(slots)), slots);
    repeat (slots) begin
      send_slot(SLOT_PLAIN);
    end
    send_slot(SLOT_SPLIT);

    // A one-beat slot takes no bank, so either beat can wait for nothing but the permit
    if (header) begin
      offer({44'd0, BUNDLE_LENGTH, THRESHOLD}, 2'b10, 1'b0);
    end else begin
      offer(64'd0, 2'b01, 1'b1);
    end
    if (!taken_permit_beat || taken_held_cycles == 0 || !taken_permit_alone || taken_left < 0) begin
      fail($sformatf("closing beat did not wait for the close permit alone (held %0d cycles, left %0d)",
                     taken_held_cycles, taken_left));
    end else begin
      $display("permit: taps %0d, %s: taken with %0d estimates left, after %0d cycles held", COMBINE_TAPS,
               scenario_name, taken_left, taken_held_cycles);
    end
    end_scenario(slots, REASON_CONTINUITY);
  endtask

  // A bundle of n plain slots closed by a failing split slot, then split slots back to back until the next slot
  // needs the bundle's first bank. From the second of them on, a slot's last beat waits for the permit.
  task automatic bank_scenario(input int slots);
    begin_scenario($sformatf("bank hold after %s", slot_count(slots)), slots);
    repeat (slots) begin
      send_slot(SLOT_PLAIN);
    end
    repeat (RING_BANKS - slots) begin
      send_slot(SLOT_SPLIT);
    end

    offer(estimate_beat(SLOT_SPLIT, 0), 2'b01, 1'b0);
    if (!taken_start_beat || taken_bank != 0) begin
      fail($sformatf("ring wrap slot took bank %0d, expected bank 0", taken_bank));
    end
    if (taken_held_cycles > 0 && !taken_bank_alone) begin
      fail($sformatf("ring wrap slot held %0d cycles, last by another rule than the bank hold", taken_held_cycles));
    end
    if (taken_bank_alone) begin
      $display("permit: taps %0d, %s: slot start taken with %0d estimates left, after %0d cycles held", COMBINE_TAPS,
               scenario_name, taken_left, taken_held_cycles);
    end else begin
      bank_none[slots] = 1'b1;
      $display("permit: taps %0d, %s: slot start not held, bank already free", COMBINE_TAPS, scenario_name);
    end
    end_scenario(slots, REASON_CONTINUITY);
  endtask

  // An 8-slot bundle closed by length holds every bank, so the open bundle can get no complete slot during the
  // drain. A one-beat slot and a configuration packet then pass, and a slot start waits for the bank.
  task automatic eight_slot_scenario();
    int header_held;
    begin_scenario("8-slot drain", RING_BANKS);
    repeat (RING_BANKS) begin
      send_slot(SLOT_PLAIN);
    end
    idle();
    while (!first_estimate_seen) begin
      @(negedge core_clk);
    end

    offer(64'd0, 2'b01, 1'b1);
    if (taken_held_cycles != 0 || taken_left < 0) begin
      fail($sformatf("one-beat slot during the drain held %0d cycles", taken_held_cycles));
    end
    send_configuration(header_held);
    if (header_held != 0) begin
      fail($sformatf("configuration header during the drain held %0d cycles", header_held));
    end

    offer(estimate_beat(SLOT_PLAIN, 0), 2'b01, 1'b0);
    if (!taken_bank_alone || taken_bank != 0) begin
      fail($sformatf("slot start on bank %0d did not wait for the bank alone (held %0d cycles)", taken_bank,
                     taken_held_cycles));
    end else begin
      $display("permit: taps %0d, %s: slot start taken with %0d estimates left, after %0d cycles held", COMBINE_TAPS,
               scenario_name, taken_left, taken_held_cycles);
    end
    end_scenario(RING_BANKS, REASON_LENGTH);

    if (permit_holds_in_drain != 0) begin
      fail($sformatf("%0d cycles with a beat held by the close permit during the 8-slot drain", permit_holds_in_drain));
    end else begin
      permit_none[RING_BANKS] = 1'b1;
    end
  endtask

  function automatic string figure_row(input string figure, input int value [1:RING_BANKS], input bit none [1:RING_BANKS]);
    string row;
    row = $sformatf("%s %0d", figure, COMBINE_TAPS);
    for (int n = 1; n <= RING_BANKS; n++) begin
      if (value[n] >= 0 && !none[n]) begin
        row = {row, $sformatf(" %0d", value[n])};
      end else if (value[n] < 0 && none[n]) begin
        row = {row, " -"};
      end else begin
        row = {row, " ?"};
      end
    end
    return row;
  endfunction

  initial begin
    for (int slots = 1; slots < RING_BANKS; slots++) begin
      permit_scenario(slots, 1'b1);
      permit_scenario(slots, 1'b0);
    end
    for (int slots = 1; slots < RING_BANKS; slots++) begin
      bank_scenario(slots);
    end
    eight_slot_scenario();

    for (int n = 1; n <= RING_BANKS; n++) begin
      if ((permit_figure[n] < 0) == !permit_none[n]) begin
        fail($sformatf("close permit after %0d slots neither measured nor shown impossible", n));
      end
      if ((bank_figure[n] < 0) == !bank_none[n]) begin
        fail($sformatf("bank hold after %0d slots neither measured nor shown impossible", n));
      end
    end
    $display("permit: taps %0d, waits judged by bundle size: close permit %0d %0d %0d %0d %0d %0d %0d, bank hold %0d %0d %0d",
             COMBINE_TAPS, permit_waits[1], permit_waits[2], permit_waits[3], permit_waits[4], permit_waits[5],
             permit_waits[6], permit_waits[7], bank_waits[6], bank_waits[7], bank_waits[8]);
    $display("FIGURE %s", figure_row("permit", permit_figure, permit_none));
    $display("FIGURE %s", figure_row("bank", bank_figure, bank_none));
    if (failures != 0) begin
      $fatal(1, "PERMIT FAIL taps %0d: %0d failures", COMBINE_TAPS, failures);
    end
    $display("PERMIT PASS taps %0d, %0d cycles", COMBINE_TAPS, cycle);
    $finish;
  end

endmodule
