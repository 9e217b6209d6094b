// Accumulates the measured phase of each slot of the open bundle and fits a common phase and a linear
// drift when the bundle closes. The fit forms the sums P and Q, then the numerators Nd and Nc, and
// multiplies each by the reciprocal of the determinant in four steps of eight multiplier bits, drift first
// so that the weight generator can start, common phase after. Each closed bundle then leaves an entry in a
// two-entry record that egress reads for its report.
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

  localparam int ROWS = 14;
  localparam int WIDTH = 40;

  // Offsets that keep the numerators positive; they come back out as 8*Rd and 32*Rc after the shift by 24
  localparam logic [WIDTH-1:0] DRIFT_BIAS = 40'd1 << 27;
  localparam logic [WIDTH-1:0] COMMON_BIAS = 40'd1 << 29;

  // Fit steps after the close
  localparam logic [3:0] STEP_DRIFT_ROWS = 4'd2;
  localparam logic [3:0] STEP_COMMON_ROWS = 4'd3;
  localparam logic [3:0] STEP_DRIFT_MULTIPLY = 4'd4;
  localparam logic [3:0] STEP_COMMON_NUMERATOR = 4'd7;
  localparam logic [3:0] STEP_COMMON_MULTIPLY = 4'd8;
  localparam logic [3:0] STEP_DRIFT_RESULT = 4'd8;
  localparam logic [3:0] STEP_COMMON_RESULT = 4'd12;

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

  // Parallel-prefix adder
  function automatic logic [WIDTH-1:0] add_prefix(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b);
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] next_generate;
    logic [WIDTH-1:0] next_propagate;
    group_generate = a & b;
    group_propagate = a ^ b;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int k = span; k < WIDTH; k++) begin
        next_generate[k] = group_generate[k] | (group_propagate[k] & group_generate[k - span]);
        next_propagate[k] = group_propagate[k] & group_propagate[k - span];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    return a ^ b ^ {group_generate[WIDTH-2:0], 1'b0};
  endfunction

  // Phases of the open bundle, p_0 = 0
  logic             slot_taken;
  logic [2:0]       slot_taken_index;
  logic [15:0]      slot_taken_delta;
  logic [6:0][19:0] phase;
  logic [19:0]      previous_phase;
  logic [19:0]      next_phase;

  // Fit control
  logic             fit_busy;
  logic [3:0]       step;
  logic             common_phase;
  logic             multiply_start;
  logic [1:0]       multiply_index;
  logic [3:0]       work_len;
  logic [2:0]       work_base;
  logic [1:0]       work_reason;
  logic             work_flag0;

  // Per-length constants
  logic [4:0]       sum_s;
  logic [7:0]       sum_s2;
  logic [2:0]       sum_s_ones;
  logic [28:0]      drift_reciprocal;
  logic [24:0]      common_reciprocal;
  logic [31:0]      reciprocal;
  logic [7:0]       reciprocal_byte;

  // Sums and numerators
  logic [6:0][19:0]             masked_phase;
  logic [ROWS-1:0][WIDTH-1:0]   sum_p_rows;
  logic [ROWS-1:0][WIDTH-1:0]   sum_q_rows;
  logic [1:0][WIDTH-1:0]        sum_p_pair;
  logic [1:0][WIDTH-1:0]        sum_q_pair;
  logic [WIDTH-1:0]             sum_p_wide;
  logic [WIDTH-1:0]             sum_q_wide;
  logic [23:0]                  sum_p;
  logic [23:0]                  sum_q;
  logic [23:0]                  scaled_sum;
  logic [23:0]                  subtracted_sum;
  logic [7:0]                   scale;
  logic [ROWS-1:0][WIDTH-1:0]   numerator_rows;
  logic [1:0][WIDTH-1:0]        numerator_tree;
  logic [1:0][29:0]             numerator_pair;
  logic [WIDTH-1:0]             numerator_wide;
  logic [29:0]                  numerator;

  // Multiplication by a reciprocal: window in carry-save form plus a carry, and the last byte out
  logic [ROWS-1:0][WIDTH-1:0]   step_rows;
  logic [1:0][WIDTH-1:0]        step_pair;
  logic [8:0]                   step_low;
  logic [1:0][30:0]             window;
  logic                         window_carry;
  logic [7:0]                   byte_out;

  // Results
  logic [ROWS-1:0][WIDTH-1:0]   final_rows;
  logic [1:0][WIDTH-1:0]        final_pair;
  logic [WIDTH-1:0]             final_sum;
  logic [20:0]                  result_d20;
  logic [15:0]                  result_c16;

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

  // Phase accumulation, one cycle after the slot result
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_taken <= 1'b0;
    end else begin
      slot_taken <= slot_valid & (slot_index != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    slot_taken_index <= slot_index;
    slot_taken_delta <= slot_delta;
  end

  assign previous_phase = (slot_taken_index == 3'd1) ? 20'd0 : phase[slot_taken_index - 3'd2];
  assign next_phase = previous_phase + {{4{slot_taken_delta[15]}}, slot_taken_delta};

  always_ff @(posedge clk) begin
    if (slot_taken) begin
      phase[slot_taken_index - 3'd1] <= next_phase;
    end
  end

  // Fit sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      fit_busy <= 1'b0;
      step <= 4'd0;
      fit_valid <= 1'b0;
      record_push <= 1'b0;
    end else begin
      if (close_valid) begin
        fit_busy <= 1'b1;
        step <= 4'd1;
      end else if (fit_busy) begin
        step <= step + 4'd1;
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

  // S1 = L(L-1)/2, S2 = (L-1)L(2L-1)/6, Rd = round(2^28/D), Rc = round(2^24/D), D = L*S2 - S1^2
  always_comb begin
    case (work_len)
      4'd2: begin
        sum_s = 5'd1;
        sum_s2 = 8'd1;
        drift_reciprocal = 29'd268435456;
        common_reciprocal = 25'd16777216;
      end
      4'd3: begin
        sum_s = 5'd3;
        sum_s2 = 8'd5;
        drift_reciprocal = 29'd44739243;
        common_reciprocal = 25'd2796203;
      end
      4'd4: begin
        sum_s = 5'd6;
        sum_s2 = 8'd14;
        drift_reciprocal = 29'd13421773;
        common_reciprocal = 25'd838861;
      end
      4'd5: begin
        sum_s = 5'd10;
        sum_s2 = 8'd30;
        drift_reciprocal = 29'd5368709;
        common_reciprocal = 25'd335544;
      end
      4'd6: begin
        sum_s = 5'd15;
        sum_s2 = 8'd55;
        drift_reciprocal = 29'd2556528;
        common_reciprocal = 25'd159783;
      end
      4'd7: begin
        sum_s = 5'd21;
        sum_s2 = 8'd91;
        drift_reciprocal = 29'd1369569;
        common_reciprocal = 25'd85598;
      end
      4'd8: begin
        sum_s = 5'd28;
        sum_s2 = 8'd140;
        drift_reciprocal = 29'd798915;
        common_reciprocal = 25'd49932;
      end
      default: begin
        sum_s = 5'd0;
        sum_s2 = 8'd0;
        drift_reciprocal = 29'd0;
        common_reciprocal = 25'd0;
      end
    endcase
  end

  assign sum_s_ones = 3'(sum_s[0]) + 3'(sum_s[1]) + 3'(sum_s[2]) + 3'(sum_s[3]) + 3'(sum_s[4]);

  // P = sum of p_s and Q = sum of s*p_s over the slots of the bundle
  always_comb begin
    for (int s = 1; s < 8; s++) begin
      masked_phase[s-1] = (4'(s) < work_len) ? phase[s-1] : 20'd0;
    end
  end

  always_comb begin
    sum_p_rows = '0;
    sum_q_rows = '0;
    for (int s = 1; s < 8; s++) begin
      sum_p_rows[s-1] = WIDTH'($signed(masked_phase[s-1]));
    end
    sum_q_rows[0] = WIDTH'($signed(masked_phase[0]));
    sum_q_rows[1] = WIDTH'($signed(masked_phase[1])) << 1;
    sum_q_rows[2] = WIDTH'($signed(masked_phase[2])) << 1;
    sum_q_rows[3] = WIDTH'($signed(masked_phase[2]));
    sum_q_rows[4] = WIDTH'($signed(masked_phase[3])) << 2;
    sum_q_rows[5] = WIDTH'($signed(masked_phase[4])) << 2;
    sum_q_rows[6] = WIDTH'($signed(masked_phase[4]));
    sum_q_rows[7] = WIDTH'($signed(masked_phase[5])) << 2;
    sum_q_rows[8] = WIDTH'($signed(masked_phase[5])) << 1;
    sum_q_rows[9] = WIDTH'($signed(masked_phase[6])) << 2;
    sum_q_rows[10] = WIDTH'($signed(masked_phase[6])) << 1;
    sum_q_rows[11] = WIDTH'($signed(masked_phase[6]));
  end

  assign sum_p_pair = reduce_rows(sum_p_rows, 7);
  assign sum_q_pair = reduce_rows(sum_q_rows, 12);
  assign sum_p_wide = add_prefix(sum_p_pair[0], sum_p_pair[1]);
  assign sum_q_wide = add_prefix(sum_q_pair[0], sum_q_pair[1]);

  // Nd = L*Q - S1*P + bias first, then Nc = S2*P - S1*Q + bias, on one tree. A subtracted row is
  // inverted, and the ones that complete its negation are added with the bias.
  assign common_phase = (step == STEP_COMMON_ROWS);
  assign scaled_sum = common_phase ? sum_p : sum_q;
  assign subtracted_sum = common_phase ? sum_q : sum_p;
  assign scale = common_phase ? sum_s2 : {4'd0, work_len};

  always_comb begin
    numerator_rows = '0;
    for (int b = 0; b < 8; b++) begin
      numerator_rows[b] = scale[b] ? (WIDTH'($signed(scaled_sum)) << b) : '0;
    end
    for (int b = 0; b < 5; b++) begin
      numerator_rows[8 + b] = sum_s[b] ? ~(WIDTH'($signed(subtracted_sum)) << b) : '0;
    end
    numerator_rows[13] = (common_phase ? COMMON_BIAS : DRIFT_BIAS) + WIDTH'(sum_s_ones);
  end

  assign numerator_tree = reduce_rows(numerator_rows, 14);
  assign numerator_wide = add_prefix(WIDTH'(numerator_pair[0]), WIDTH'(numerator_pair[1]));

  // Reciprocal bytes, least significant first
  assign multiply_start = (step == STEP_DRIFT_MULTIPLY) || (step == STEP_COMMON_MULTIPLY);
  assign multiply_index = step[1:0];
  assign reciprocal = (step >= STEP_COMMON_MULTIPLY) ? 32'(common_reciprocal) : 32'(drift_reciprocal);
  assign reciprocal_byte = reciprocal[8*multiply_index +: 8];

  // One step: window + carry + numerator * byte, then the low byte leaves and the window moves down 8 bits.
  // The numerators are positive, so each carry-save vector can be shifted on its own.
  always_comb begin
    step_rows = '0;
    for (int j = 0; j < 8; j++) begin
      step_rows[j] = reciprocal_byte[j] ? (WIDTH'(numerator) << j) : '0;
    end
    if (multiply_start) begin
      step_rows[8] = WIDTH'(1) << 23;
    end else begin
      step_rows[1][0] = window_carry;
      step_rows[8] = WIDTH'(window[0]);
      step_rows[9] = WIDTH'(window[1]);
    end
  end

  assign step_pair = reduce_rows(step_rows, 10);
  assign step_low = 9'(step_pair[0][7:0]) + 9'(step_pair[1][7:0]);

  // d20 = floor(G/2^24) - 8*Rd and c16 = floor(G/2^24) - 32*Rc, with floor(G/2^24) = window*256 + last byte
  always_comb begin
    final_rows = '0;
    final_rows[0] = WIDTH'({window[0], byte_out});
    final_rows[1] = WIDTH'({window[1], 8'd0});
    final_rows[2] = WIDTH'(window_carry) << 8;
    if (step == STEP_COMMON_RESULT) begin
      final_rows[3] = WIDTH'(0) - (WIDTH'(common_reciprocal) << 5);
    end else begin
      final_rows[3] = WIDTH'(0) - (WIDTH'(drift_reciprocal) << 3);
    end
  end

  assign final_pair = reduce_rows(final_rows, 4);
  assign final_sum = add_prefix(final_pair[0], final_pair[1]);

  // Fit pipeline
  always_ff @(posedge clk) begin
    sum_p <= sum_p_wide[23:0];
    sum_q <= sum_q_wide[23:0];
    if (step == STEP_DRIFT_ROWS || step == STEP_COMMON_ROWS) begin
      numerator_pair[0] <= numerator_tree[0][29:0];
      numerator_pair[1] <= numerator_tree[1][29:0];
    end
    if (step == STEP_COMMON_ROWS || step == STEP_COMMON_NUMERATOR) begin
      numerator <= numerator_wide[29:0];
    end
    window[0] <= step_pair[0][38:8];
    window[1] <= step_pair[1][38:8];
    window_carry <= step_low[8];
    byte_out <= step_low[7:0];
    if (fit_busy && step == STEP_DRIFT_RESULT) begin
      result_d20 <= final_sum[20:0];
    end
    if (fit_busy && step == STEP_COMMON_RESULT) begin
      result_c16 <= final_sum[15:0];
    end
  end

  assign fit_d20 = result_d20;
  assign fit_len = work_len;
  assign fit_base = work_base;

  // Record entry contents; p_0 and the flags of slots 1 to L-1 are implied
  assign new_phase = {masked_phase[6][15:0], masked_phase[5][15:0], masked_phase[4][15:0], masked_phase[3][15:0],
                      masked_phase[2][15:0], masked_phase[1][15:0], masked_phase[0][15:0]};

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

  // A fit finishes long before the next slot of the new bundle, so the phases it reads stay put
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(record_push && record_count == 2'd2 && !rec_pop));
      assert (!(rec_pop && record_count == 2'd0));
      assert (!(close_valid && fit_busy));
      assert (!(slot_taken && (fit_busy || record_push)));
    end
  end

endmodule
