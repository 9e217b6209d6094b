// Accumulates the measured phase of each slot of the open bundle, with the sums P and Q, and fits a common
// phase and a linear drift when the bundle closes. Each result is one product X1*K1 + X2*K2 + C, in which X1
// and X2 are P and Q made positive by an offset and K1, K2 and C are constants of the bundle length. The product
// takes four bits of K1 and K2 a cycle, drift first so that the weight generator can start, and each closed
// bundle then leaves an entry in a two-entry record that egress reads for its report.
module che_drift_fit (
  input  logic         clk,
  input  logic         rst,
  input  logic         slot_valid,
  input  logic [2:0]   slot_index,
  input  logic [15:0]  slot_delta,
  input  logic         close_valid,
  input  logic [3:0]   close_count,
  input  logic [1:0]   close_reason,
  input  logic [2:0]   close_base,
  input  logic         close_flag0,
  output logic         fit_valid,
  output logic [20:0]  fit_d20,
  output logic [3:0]   fit_len,
  output logic [2:0]   fit_base,
  output logic         rec_valid,
  output logic [3:0]   rec_len,
  output logic [1:0]   rec_reason,
  output logic [7:0]   rec_flags,
  output logic [15:0]  rec_c16,
  output logic [20:0]  rec_d20,
  output logic [127:0] rec_phase,
  input  logic         rec_pop
);

  localparam int ROWS = 11;
  localparam int WIDTH = 30;
  localparam int WINDOW = WIDTH - 4;

  // Fit steps after the close: first digits at 0, drift nibbles at 1 to 8, common-phase nibbles at 9 to 16
  localparam logic [4:0] STEP_DRIFT_RESULT = 5'd9;
  localparam logic [4:0] STEP_COMMON_RESULT = 5'd17;

  // Rd = round(2^28/D) and Rc = round(2^24/D), D = L*S2 - S1^2
  function automatic longint drift_reciprocal(input int length);
    case (length)
      2: return 268435456;
      3: return 44739243;
      4: return 13421773;
      5: return 5368709;
      6: return 2556528;
      7: return 1369569;
      8: return 798915;
      default: return 0;
    endcase
  endfunction

  function automatic longint common_reciprocal(input int length);
    case (length)
      2: return 16777216;
      3: return 2796203;
      4: return 838861;
      5: return 335544;
      6: return 159783;
      7: return 85598;
      8: return 49932;
      default: return 0;
    endcase
  endfunction

  // {K1, K2, C} for one length. The drift takes X1 = Q + 2^23 and X2 = 2^21 - 1 - P with K1 = L*Rd and
  // K2 = S1*Rd, which gives Nd*Rd plus an offset. The common phase takes X1 = P + 2^21 and X2 = 2^23 - 1 - Q
  // with K1 = S2*Rc and K2 = S1*Rc. C takes the offset back out and adds the rounding half, modulo 2^45, which
  // leaves bits 24 to 44 of the sum exact. A bundle of one slot gets zero weights and so zero results.
  function automatic logic [111:0] product_constants(input int length, input logic common);
    longint sum_s;
    longint sum_s2;
    longint first;
    longint second;
    longint offset;
    sum_s = length * (length - 1) / 2;
    sum_s2 = (length - 1) * length * (2 * length - 1) / 6;
    if (common) begin
      first = sum_s2 * common_reciprocal(length);
      second = sum_s * common_reciprocal(length);
      offset = (longint'(1) << 21) * first + ((longint'(1) << 23) - 1) * second;
    end else begin
      first = length * drift_reciprocal(length);
      second = sum_s * drift_reciprocal(length);
      offset = (longint'(1) << 23) * first + ((longint'(1) << 21) - 1) * second;
    end
    return {32'(first), 32'(second), 48'((longint'(1) << 23) - offset)};
  endfunction

  // Carry-save reduction of the first count rows to two
  function automatic logic [1:0][WIDTH-1:0] reduce_rows(input logic [ROWS-1:0][WIDTH-1:0] rows, input int count);
    logic [ROWS-1:0][WIDTH-1:0] work;
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    int remaining;
    int next;
    work = rows;
    remaining = count;
    while (remaining > 2) begin
      next = 0;
      for (int g = 0; g < remaining / 3; g++) begin
        sum = work[3*g] ^ work[3*g+1] ^ work[3*g+2];
        carry = ((work[3*g] & work[3*g+1]) | (work[3*g] & work[3*g+2]) | (work[3*g+1] & work[3*g+2])) << 1;
        work[next] = sum;
        work[next+1] = carry;
        next = next + 2;
      end
      for (int r = 3 * (remaining / 3); r < remaining; r++) begin
        work[next] = work[r];
        next = next + 1;
      end
      remaining = next;
    end
    return {work[1], work[0]};
  endfunction

  // Phases of the open bundle, p_0 = 0
  logic             slot_taken;
  logic [2:0]       slot_taken_index;
  logic [15:0]      slot_taken_delta;
  logic [19:0]      previous_phase;
  logic [19:0]      next_phase;
  logic [19:0]      last_phase;
  logic [6:0][15:0] phase;

  // Sums of the open bundle, one cycle behind the phases
  logic             sum_update;
  logic [2:0]       sum_index;
  logic [21:0]      sum_p;
  logic [23:0]      sum_q;
  logic [21:0]      last_phase_p;
  logic [23:0]      last_phase_q;
  logic [ROWS-1:0][WIDTH-1:0] sum_q_rows;
  logic [1:0][WIDTH-1:0]      sum_q_pair;
  logic [21:0]      sum_p_next;
  logic [23:0]      sum_q_next;

  // Fit control
  logic             fit_busy;
  logic [4:0]       step;
  logic [3:0]       work_len;
  logic [2:0]       work_base;
  logic [1:0]       work_reason;
  logic             work_flag0;

  // Constants of the bundle length
  logic [111:0]     drift_table [1:8];
  logic [111:0]     common_table [1:8];
  logic [111:0]     next_constants;
  logic [111:0]     result_constants;

  // Serial product: nibbles of K1, K2 and C, operands, window in carry-save form plus a carry
  logic [3:0]       first_digit;
  logic [3:0]       second_digit;
  logic [3:0]       offset_digit;
  logic             common_step;
  logic             restart;
  logic [23:0]      first_operand;
  logic [23:0]      second_operand;
  logic [ROWS-1:0][WIDTH-1:0] step_rows;
  logic [1:0][WIDTH-1:0]      step_pair;
  logic [4:0]       step_low;
  logic [1:0][WINDOW-1:0] window;
  logic             window_carry;
  logic [7:0]       low_bits;

  // Results: after the last nibble, bits 24 to 31 of the sum are in low_bits and bits 32 and up in the window
  logic [ROWS-1:0][WIDTH-1:0] result_rows;
  logic [1:0][WIDTH-1:0]      result_pair;
  logic [12:0]      result_high;
  logic [20:0]      result_d20;
  logic [15:0]      result_c16;

  // Record: entry 0 is the head
  logic [1:0]       record_count;
  logic             record_push;
  logic [111:0]     new_phase;
  logic             head_flag0;
  logic [111:0]     head_phase;
  logic [3:0]       entry1_len;
  logic [1:0]       entry1_reason;
  logic             entry1_flag0;
  logic [15:0]      entry1_c16;
  logic [20:0]      entry1_d20;
  logic [111:0]     entry1_phase;

  // Slots of the open bundle, for the assertion on close_count only
  logic [3:0]       bundle_slots;

  // Phase accumulation, one cycle after the slot result
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_taken <= 1'b0;
      sum_update <= 1'b0;
    end else begin
      slot_taken <= slot_valid & (slot_index != 3'd0);
      sum_update <= slot_taken;
    end
  end

  always_ff @(posedge clk) begin
    slot_taken_index <= slot_index;
    slot_taken_delta <= slot_delta;
    sum_index <= slot_taken_index;
  end

  assign previous_phase = (slot_taken_index == 3'd1) ? 20'd0 : last_phase;
  assign next_phase = previous_phase + 20'($signed(slot_taken_delta));

  always_ff @(posedge clk) begin
    if (slot_taken) begin
      last_phase <= next_phase;
      phase[slot_taken_index - 3'd1] <= next_phase[15:0];
    end
  end

  // P += p_s and Q += s*p_s, restarted by slot 1
  assign last_phase_p = 22'($signed(last_phase));
  assign last_phase_q = 24'($signed(last_phase));

  always_comb begin
    sum_q_rows = '0;
    sum_q_rows[0] = (sum_index == 3'd1) ? '0 : WIDTH'(sum_q);
    for (int b = 0; b < 3; b++) begin
      sum_q_rows[1 + b] = sum_index[b] ? (WIDTH'(last_phase_q) << b) : '0;
    end
  end

  assign sum_q_pair = reduce_rows(sum_q_rows, 4);
  assign sum_p_next = ((sum_index == 3'd1) ? 22'd0 : sum_p) + last_phase_p;
  assign sum_q_next = sum_q_pair[0][23:0] + sum_q_pair[1][23:0];

  // Reset, as an unknown power-up sum reaches the fit in the gate netlist
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_p <= '0;
      sum_q <= '0;
    end else if (sum_update) begin
      sum_p <= sum_p_next;
      sum_q <= sum_q_next;
    end
  end

  // Fit sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      fit_busy <= 1'b0;
      step <= 5'd0;
      fit_valid <= 1'b0;
      record_push <= 1'b0;
    end else begin
      if (close_valid) begin
        fit_busy <= 1'b1;
        step <= 5'd0;
      end else if (fit_busy) begin
        step <= step + 5'd1;
        if (step == STEP_COMMON_RESULT) begin
          fit_busy <= 1'b0;
        end
      end
      fit_valid <= fit_busy & (step == STEP_DRIFT_RESULT);
      record_push <= fit_busy & (step == STEP_COMMON_RESULT);
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      work_len <= close_count;
      work_base <= close_base;
      work_reason <= close_reason;
      work_flag0 <= close_flag0;
    end
  end

  // Constant tables
  for (genvar length = 1; length <= 8; length++) begin : length_constants
    localparam logic [111:0] DRIFT = product_constants(length, 1'b0);
    localparam logic [111:0] COMMON = product_constants(length, 1'b1);
    assign drift_table[length] = DRIFT;
    assign common_table[length] = COMMON;
  end

  // Digits of the next step: nibble step[2:0] of the drift or, from step 8, of the common phase
  always_comb begin
    next_constants = drift_table[1];
    result_constants = drift_table[1];
    for (int length = 2; length <= 8; length++) begin
      if (work_len == 4'(length)) begin
        next_constants = step[3] ? common_table[length] : drift_table[length];
        result_constants = step[4] ? common_table[length] : drift_table[length];
      end
    end
  end

  always_ff @(posedge clk) begin
    first_digit <= next_constants[80 + 4*step[2:0] +: 4];
    second_digit <= next_constants[48 + 4*step[2:0] +: 4];
    offset_digit <= next_constants[4*step[2:0] +: 4];
    common_step <= step[3];
    restart <= (step[2:0] == 3'd0);
  end

  // Operands with their offsets. Flipping the sign bit adds 2^(n-1), and inverting the other bits as well gives
  // 2^(n-1) - 1 minus the value.
  always_comb begin
    if (common_step) begin
      first_operand = {2'b00, ~sum_p[21], sum_p[20:0]};
      second_operand = {sum_q[23], ~sum_q[22:0]};
    end else begin
      first_operand = {~sum_q[23], sum_q[22:0]};
      second_operand = {2'b00, sum_p[21], ~sum_p[20:0]};
    end
  end

  // One step: window + carry + X1*digit1 + X2*digit2 + C nibble, then the low nibble leaves and the window
  // moves down four bits. Every row is positive, so each carry-save vector can be shifted on its own.
  always_comb begin
    step_rows = '0;
    for (int j = 0; j < 4; j++) begin
      step_rows[j] = first_digit[j] ? (WIDTH'(first_operand) << j) : '0;
      step_rows[4 + j] = second_digit[j] ? (WIDTH'(second_operand) << j) : '0;
    end
    step_rows[1][0] = ~restart & window_carry;
    step_rows[8] = restart ? '0 : WIDTH'(window[0]);
    step_rows[9] = restart ? '0 : WIDTH'(window[1]);
    step_rows[10] = WIDTH'(offset_digit);
  end

  assign step_pair = reduce_rows(step_rows, ROWS);
  assign step_low = 5'(step_pair[0][3:0]) + 5'(step_pair[1][3:0]);

  always_ff @(posedge clk) begin
    window[0] <= step_pair[0][WIDTH-1:4];
    window[1] <= step_pair[1][WIDTH-1:4];
    window_carry <= step_low[4];
    low_bits <= {step_low[3:0], low_bits[7:4]};
  end

  // Bits 32 and up: window, carry and the part of C above bit 31
  always_comb begin
    result_rows = '0;
    result_rows[0] = WIDTH'(window[0][12:0]);
    result_rows[1] = WIDTH'(window[1][12:0]);
    result_rows[2] = WIDTH'(result_constants[44:32]);
    result_rows[3] = WIDTH'(window_carry);
  end

  assign result_pair = reduce_rows(result_rows, 4);
  assign result_high = result_pair[0][12:0] + result_pair[1][12:0];

  always_ff @(posedge clk) begin
    if (fit_busy && step == STEP_DRIFT_RESULT) begin
      result_d20 <= {result_high, low_bits};
    end
    if (fit_busy && step == STEP_COMMON_RESULT) begin
      result_c16 <= {result_high[7:0], low_bits};
    end
  end

  assign fit_d20 = result_d20;
  assign fit_len = work_len;
  assign fit_base = work_base;

  // Record entry contents; p_0 and the flags of slots 1 to L-1 are implied
  always_comb begin
    for (int s = 0; s < 7; s++) begin
      new_phase[16*s +: 16] = (4'(s + 1) < work_len) ? phase[s] : 16'd0;
    end
  end

  // Two-entry record
  always_ff @(posedge clk) begin
    if (rst) begin
      record_count <= 2'd0;
    end else begin
      case ({record_push, rec_pop && record_count != 2'd0})
        2'b10: record_count <= record_count + 2'd1;
        2'b01: record_count <= record_count - 2'd1;
        default: record_count <= record_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (record_push && (record_count == 2'd0 || (record_count == 2'd1 && rec_pop))) begin
      rec_len <= work_len;
      rec_reason <= work_reason;
      head_flag0 <= work_flag0;
      rec_c16 <= result_c16;
      rec_d20 <= result_d20;
      head_phase <= new_phase;
    end else if (rec_pop) begin
      rec_len <= entry1_len;
      rec_reason <= entry1_reason;
      head_flag0 <= entry1_flag0;
      rec_c16 <= entry1_c16;
      rec_d20 <= entry1_d20;
      head_phase <= entry1_phase;
    end
    if (record_push && (record_count == 2'd2 || (record_count == 2'd1 && !rec_pop))) begin
      entry1_len <= work_len;
      entry1_reason <= work_reason;
      entry1_flag0 <= work_flag0;
      entry1_c16 <= result_c16;
      entry1_d20 <= result_d20;
      entry1_phase <= new_phase;
    end
  end

  always_comb begin
    rec_flags[0] = head_flag0;
    for (int s = 1; s < 8; s++) begin
      rec_flags[s] = (4'(s) < rec_len);
    end
  end

  assign rec_phase = {head_phase, 16'd0};
  assign rec_valid = (record_count != 2'd0);

  // The sums hold only the slots that joined, so every close must count exactly those slots
  always_ff @(posedge clk) begin
    if (rst) begin
      bundle_slots <= 4'd0;
    end else if (slot_valid) begin
      bundle_slots <= 4'(slot_index) + 4'd1;
    end
  end

  // A fit finishes long before the next slot of the new bundle, so the phases and sums it reads stay put. The
  // last slot of a bundle can update the sums in step 0, which reads them not yet.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(record_push && record_count == 2'd2 && !rec_pop));
      assert (!(rec_pop && record_count == 2'd0));
      assert (!(close_valid && fit_busy));
      assert (!(slot_taken && (fit_busy || record_push)));
      assert (!(sum_update && ((fit_busy && step != 5'd0) || record_push)));
      assert (!(close_valid && close_count != bundle_slots));
    end
  end

endmodule
