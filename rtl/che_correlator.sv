// Correlates each arriving slot with the previous slot of the bundle and tests the continuity of the pair.
// A beat is split into its two lanes over the next two cycles, and the Booth partial products of C and E of
// each lane are reduced to carry-save form and added into carry-save accumulators. After the last beat the
// sums are resolved into a finished set, so the next slot can accumulate while a sequencer runs the
// threshold test on a shared multiplier and the vectoring CORDIC side by side.
module che_correlator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cor_valid,
  input  logic        cor_first,
  input  logic        cor_last,
  input  logic        cor_has_pred,
  input  logic        cor_abort,
  input  logic [63:0] cor_cur,
  input  logic [63:0] cor_pred,
  input  logic [15:0] cfg_thresh,
  output logic        test_valid,
  output logic        test_pass,
  output logic [15:0] test_delta
);

  localparam int TREE_ROWS = 17;
  localparam int TREE_WIDTH = 42;

  // Sign offsets of the Booth rows of two 16x16 products and of one 17x17 product
  localparam logic [41:0] PAIR_OFFSET = 42'd0 - 42'd2863267840;
  localparam logic [41:0] SINGLE_OFFSET = 42'd0 - 42'd11453202432;

  // Test sequencer steps, counted from the cycle after the finished sums are written
  localparam logic [4:0] STEP_MAGNITUDE = 5'd0;
  localparam logic [4:0] STEP_NORMALISE = 5'd1;
  localparam logic [4:0] STEP_SCALE = 5'd2;
  localparam logic [4:0] STEP_ROTATE = 5'd3;
  localparam logic [4:0] STEP_ANGLE_START = 5'd4;
  localparam logic [4:0] STEP_PRODUCT_U = 5'd5;
  localparam logic [4:0] STEP_PRODUCT_V = 5'd6;
  localparam logic [4:0] STEP_ENERGY = 5'd8;
  localparam logic [4:0] STEP_DECIDE = 5'd13;
  localparam logic [4:0] STEP_RESULT = 5'd21;

  // Radix-4 Booth digit of a 16-bit multiplicand: {negative, 17-bit signed row}
  function automatic logic [17:0] booth_digit16(input logic [15:0] multiplicand, input logic [2:0] bits, input logic flip);
    logic one;
    logic two;
    logic negative;
    logic [16:0] magnitude;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = bits[2] ^ flip;
    magnitude = one ? {multiplicand[15], multiplicand} : (two ? {multiplicand, 1'b0} : 17'd0);
    return {negative, magnitude ^ {17{negative}}};
  endfunction

  // Radix-4 Booth digit of a 17-bit multiplicand: {negative, 18-bit signed row}
  function automatic logic [18:0] booth_digit17(input logic [16:0] multiplicand, input logic [2:0] bits);
    logic one;
    logic two;
    logic negative;
    logic [17:0] magnitude;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = bits[2];
    magnitude = one ? {multiplicand[16], multiplicand} : (two ? {multiplicand, 1'b0} : 18'd0);
    return {negative, magnitude ^ {18{negative}}};
  endfunction

  // Rows of x1*y1 + x2*y2, either product negated by its flip, with the sign offset in the last row
  function automatic logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] pair_rows(
    input logic [15:0] x1, input logic [15:0] y1, input logic flip1,
    input logic [15:0] x2, input logic [15:0] y2, input logic flip2);
    logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] rows;
    logic [16:0] padded1;
    logic [16:0] padded2;
    logic [17:0] digit1;
    logic [17:0] digit2;
    logic negative1;
    logic negative2;
    rows = '0;
    padded1 = {y1, 1'b0};
    padded2 = {y2, 1'b0};
    negative1 = 1'b0;
    negative2 = 1'b0;
    for (int j = 0; j < 8; j++) begin
      digit1 = booth_digit16(x1, padded1[2*j +: 3], flip1);
      digit2 = booth_digit16(x2, padded2[2*j +: 3], flip2);
      rows[j] = TREE_WIDTH'({~digit1[16], digit1[15:0]}) << (2 * j);
      rows[8 + j] = TREE_WIDTH'({~digit2[16], digit2[15:0]}) << (2 * j);
      if (j > 0) begin
        rows[j] = rows[j] | (TREE_WIDTH'(negative1) << (2 * j - 2));
        rows[8 + j] = rows[8 + j] | (TREE_WIDTH'(negative2) << (2 * j - 2));
      end
      negative1 = digit1[17];
      negative2 = digit2[17];
    end
    rows[16] = PAIR_OFFSET;
    rows[16][14] = negative1 ^ negative2;
    rows[16][15] = negative1 & negative2;
    return rows;
  endfunction

  // Rows of one signed 17x17 product, with the sign offset in the last row
  function automatic logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] single_rows(input logic [16:0] x, input logic [16:0] y);
    logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] rows;
    logic [18:0] padded;
    logic [18:0] digit;
    logic negative;
    rows = '0;
    padded = {y[16], y, 1'b0};
    negative = 1'b0;
    for (int j = 0; j < 9; j++) begin
      digit = booth_digit17(x, padded[2*j +: 3]);
      rows[j] = TREE_WIDTH'({~digit[17], digit[16:0]}) << (2 * j);
      if (j > 0) begin
        rows[j] = rows[j] | (TREE_WIDTH'(negative) << (2 * j - 2));
      end
      negative = digit[18];
    end
    rows[9] = SINGLE_OFFSET;
    rows[9][16] = negative;
    return rows;
  endfunction

  // Carry-save reduction of the first count rows to two
  function automatic logic [1:0][TREE_WIDTH-1:0] reduce_rows(input logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] rows, input int count);
    logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] work;
    logic [TREE_WIDTH-1:0] sum;
    logic [TREE_WIDTH-1:0] carry;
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

  // Group generate and propagate of a parallel-prefix adder, bit k covering bits k down to 0
  function automatic logic [1:0][41:0] prefix_network(input logic [41:0] generate_bits, input logic [41:0] propagate_bits);
    logic [41:0] group_generate;
    logic [41:0] group_propagate;
    logic [41:0] next_generate;
    logic [41:0] next_propagate;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < 42; span = span * 2) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int k = span; k < 42; k++) begin
        next_generate[k] = group_generate[k] | (group_propagate[k] & group_generate[k - span]);
        next_propagate[k] = group_propagate[k] & group_propagate[k - span];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    return {group_propagate, group_generate};
  endfunction

  function automatic logic [1:0][41:0] prefix_groups(input logic [41:0] a, input logic [41:0] b);
    return prefix_network(a & b, a ^ b);
  endfunction

  // Carries into each bit of a + b + carry_in
  function automatic logic [41:0] prefix_carries(input logic [1:0][41:0] groups, input logic carry_in);
    return {groups[0][40:0] | (groups[1][40:0] & {41{carry_in}}), carry_in};
  endfunction

  // Carry into the lowest bit set in high_mask, for a + b + carry_in over 24 bits
  function automatic logic carry_below(input logic [41:0] a, input logic [41:0] b, input logic carry_in, input logic [23:0] high_mask);
    logic [1:0][41:0] groups;
    logic [41:0] carries;
    groups = prefix_network({18'd0, (a[23:0] & b[23:0] & ~high_mask)}, {18'd0, ((a[23:0] ^ b[23:0]) | high_mask)});
    carries = prefix_carries(groups, carry_in);
    return carries[24];
  endfunction

  function automatic logic [41:0] add_prefix(input logic [41:0] a, input logic [41:0] b, input logic carry_in);
    return a ^ b ^ prefix_carries(prefix_groups(a, b), carry_in);
  endfunction

  // Pipeline control
  logic        lane0_valid;
  logic        lane1_valid;
  logic        beat_first;
  logic        beat_last;
  logic        tree_valid;
  logic        tree_first;
  logic        tree_last;
  logic [1:0]  abort_delay;
  logic        slot_open;
  logic        accumulate;
  logic        finish;
  logic        resolve;
  logic        slot_has_pred;

  // Test sequencer control
  logic        test_busy;
  logic [4:0]  step;
  logic [3:0]  shift_index;

  // Gated clocks
  logic        mac_enable;
  logic        mac_clk;
  logic        test_clk;

  // Lane operands
  logic [63:0] lane_operands;
  logic [63:0] lane1_hold;
  logic [15:0] cur_i;
  logic [15:0] cur_q;
  logic [15:0] pred_i;
  logic [15:0] pred_q;

  // Carry-save increments and accumulators
  logic [1:0][TREE_WIDTH-1:0] real_pair;
  logic [1:0][TREE_WIDTH-1:0] imag_pair;
  logic [1:0][TREE_WIDTH-1:0] energy_pair;
  logic [1:0][TREE_WIDTH-1:0] real_tree;
  logic [1:0][TREE_WIDTH-1:0] imag_tree;
  logic [1:0][TREE_WIDTH-1:0] energy_tree;
  logic [1:0][TREE_WIDTH-1:0] acc_real;
  logic [1:0][TREE_WIDTH-1:0] acc_imag;
  logic [1:0][TREE_WIDTH-1:0] acc_energy;
  logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] real_rows;
  logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] imag_rows;
  logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] energy_rows;

  // Finished sums
  logic signed [41:0] fin_real;
  logic signed [41:0] fin_imag;
  logic [40:0]        fin_energy;
  logic [40:0]        fin_energy_prev;
  logic [41:0]        total_energy;

  // Normalisation
  logic [40:0]        energy_or;
  logic [5:0]         energy_length;
  logic [4:0]         energy_shift;
  logic [41:0]        magnitude_real;
  logic [41:0]        magnitude_imag;
  logic [41:0]        magnitude_or;
  logic [5:0]         magnitude_length;
  logic [4:0]         cordic_shift;
  logic               correlation_zero;
  logic [40:0]        shifted_energy;
  logic [40:0]        shifted_energy_prev;
  logic signed [41:0] shifted_real;
  logic signed [41:0] shifted_imag;
  logic [15:0]        norm_energy;
  logic [15:0]        norm_energy_prev;
  logic [16:0]        norm_real;
  logic [16:0]        norm_imag;

  // Threshold test datapath
  logic [16:0]        operand_a;
  logic [16:0]        operand_b;
  logic [16:0]        next_a;
  logic [16:0]        next_b;
  logic [1:0][TREE_WIDTH-1:0] test_tree;
  logic [1:0][34:0]   test_pair;
  logic [41:0]        product_wide;
  logic [34:0]        test_product;
  logic [31:0]        product_u;
  logic [31:0]        product_v;
  logic [34:0]        previous_product;
  logic [41:0]        energy_wide;
  logic [34:0]        energy_sum;
  logic [18:0]        low_high;
  logic               low_zero;
  logic [41:0]        middle_wide;
  logic [34:0]        middle_sum;
  logic               middle_zero;
  logic [41:0]        cross_wide;
  logic [34:0]        cross_sum;
  logic               cross_zero;
  logic [41:0]        bound_wide;
  logic [34:0]        bound;
  logic               bound_zero;
  logic [41:0]        margin_wide;

  // CORDIC datapath
  logic signed [41:0] scaled_real;
  logic signed [41:0] scaled_imag;
  logic signed [20:0] start_x;
  logic signed [20:0] start_y;
  logic signed [23:0] cordic_x;
  logic signed [23:0] cordic_y;
  logic signed [23:0] shifted_x;
  logic signed [23:0] shifted_y;
  logic signed [23:0] start_x_rotated;
  logic signed [23:0] start_y_rotated;
  logic               rotate_down;
  logic signed [23:0] term_x;
  logic signed [23:0] term_y;
  logic [41:0]        carries_x;
  logic [41:0]        carries_y;
  logic               low_carry_x;
  logic               low_carry_y;
  logic [23:0]        high_mask;
  logic [3:0]         shift_next;
  logic signed [23:0] part_x;
  logic signed [23:0] part_y;
  logic signed [23:0] part_term_x;
  logic signed [23:0] part_term_y;
  logic [41:0]        next_shifted_x;
  logic [41:0]        next_shifted_y;
  logic [19:0]        cordic_angle;
  logic [19:0]        angle_term;
  logic               angle_carry;
  logic [19:0]        angle_base;
  logic [19:0]        cordic_z;
  logic [23:0]        next_x;
  logic [23:0]        next_y;
  logic [41:0]        next_z;
  logic [19:0]        rounded_z;

  // Clock gates
  assign mac_enable = cor_valid | lane0_valid | lane1_valid | tree_valid | resolve;

  che_clock_gate mac_gate (
    .clk        (clk),
    .enable     (mac_enable),
    .test_enable(scan_en),
    .gated_clk  (mac_clk)
  );

  che_clock_gate test_gate (
    .clk        (clk),
    .enable     (test_busy),
    .test_enable(scan_en),
    .gated_clk  (test_clk)
  );

  // Lane sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      lane0_valid <= 1'b0;
      lane1_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      tree_valid <= 1'b0;
      tree_first <= 1'b0;
      tree_last <= 1'b0;
      abort_delay <= 2'b00;
      slot_open <= 1'b0;
      resolve <= 1'b0;
      slot_has_pred <= 1'b0;
    end else begin
      lane0_valid <= cor_valid;
      lane1_valid <= lane0_valid;
      if (cor_valid) begin
        beat_first <= cor_first;
        beat_last <= cor_last;
      end
      if (cor_valid && cor_last) begin
        slot_has_pred <= cor_has_pred;
      end

      tree_valid <= lane0_valid | lane1_valid;
      tree_first <= lane0_valid & beat_first;
      tree_last <= lane1_valid & beat_last;

      // The abort follows the lane-0 timing of a beat taken in its cycle, so it lands after the lanes
      // of the dropped slot and before those of a slot that starts in the same cycle.
      abort_delay <= {abort_delay[0], cor_abort};

      if (tree_valid && tree_first) begin
        slot_open <= 1'b1;
      end else if (abort_delay[1] || finish) begin
        slot_open <= 1'b0;
      end
      resolve <= finish;
    end
  end

  assign accumulate = tree_valid & (tree_first | slot_open);
  assign finish = tree_valid & tree_last & slot_open;

  // Lane 0 goes straight to the operand register and lane 1 follows from a holding register
  always_ff @(posedge mac_clk) begin
    if (cor_valid) begin
      lane_operands <= {cor_pred[31:16], cor_pred[15:0], cor_cur[31:16], cor_cur[15:0]};
      lane1_hold <= {cor_pred[63:48], cor_pred[47:32], cor_cur[63:48], cor_cur[47:32]};
    end else if (lane0_valid) begin
      lane_operands <= lane1_hold;
    end
  end

  assign cur_i = lane_operands[15:0];
  assign cur_q = lane_operands[31:16];
  assign pred_i = lane_operands[47:32];
  assign pred_q = lane_operands[63:48];

  // Products and carry-save reduction
  assign real_pair = reduce_rows(pair_rows(cur_i, pred_i, 1'b0, cur_q, pred_q, 1'b0), 17);
  assign imag_pair = reduce_rows(pair_rows(cur_q, pred_i, 1'b0, cur_i, pred_q, 1'b1), 17);
  assign energy_pair = reduce_rows(pair_rows(cur_i, cur_i, 1'b0, cur_q, cur_q, 1'b0), 17);

  always_ff @(posedge mac_clk) begin
    if (lane0_valid || lane1_valid) begin
      real_tree <= real_pair;
      imag_tree <= imag_pair;
      energy_tree <= energy_pair;
    end
  end

  // Carry-save accumulation, starting from zero at the first lane of a slot
  always_comb begin
    real_rows = '0;
    imag_rows = '0;
    energy_rows = '0;
    real_rows[1:0] = real_tree;
    imag_rows[1:0] = imag_tree;
    energy_rows[1:0] = energy_tree;
    if (!tree_first) begin
      real_rows[3:2] = acc_real;
      imag_rows[3:2] = acc_imag;
      energy_rows[3:2] = acc_energy;
    end
  end

  always_ff @(posedge mac_clk) begin
    if (accumulate) begin
      acc_real <= reduce_rows(real_rows, 4);
      acc_imag <= reduce_rows(imag_rows, 4);
      acc_energy <= reduce_rows(energy_rows, 4);
    end
  end

  // Finished sums, resolved in the cycle after the last accumulation
  assign total_energy = add_prefix(acc_energy[0], acc_energy[1], 1'b0);

  always_ff @(posedge mac_clk) begin
    if (resolve) begin
      fin_real <= add_prefix(acc_real[0], acc_real[1], 1'b0);
      fin_imag <= add_prefix(acc_imag[0], acc_imag[1], 1'b0);
      fin_energy <= total_energy[40:0];
      fin_energy_prev <= fin_energy;
    end
  end

  // Test sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      test_busy <= 1'b0;
      step <= 5'd0;
      shift_index <= 4'd0;
      shift_next <= 4'd0;
      high_mask <= 24'd0;
      test_valid <= 1'b0;
    end else begin
      if (resolve) begin
        test_busy <= 1'b1;
        step <= 5'd0;
      end else if (test_busy) begin
        step <= step + 5'd1;
        if (step == STEP_RESULT) begin
          test_busy <= 1'b0;
        end
      end
      if (step == STEP_ROTATE) begin
        shift_index <= 4'd0;
        shift_next <= 4'd1;
        high_mask <= 24'hFFFFFE;
      end else if (test_busy) begin
        shift_index <= shift_index + 4'd1;
        shift_next <= shift_next + 4'd1;
        high_mask <= {high_mask[22:0], 1'b0};
      end
      test_valid <= test_busy & (step == STEP_RESULT);
    end
  end

  // Leading one of the energies and of the correlation magnitude
  assign energy_or = fin_energy | fin_energy_prev;
  assign magnitude_or = magnitude_real | magnitude_imag;

  always_comb begin
    energy_length = 6'd0;
    for (int b = 0; b < 41; b++) begin
      if (energy_or[b]) begin
        energy_length = 6'(b + 1);
      end
    end
  end

  always_comb begin
    magnitude_length = 6'd0;
    for (int b = 0; b < 42; b++) begin
      if (magnitude_or[b]) begin
        magnitude_length = 6'(b + 1);
      end
    end
  end

  assign shifted_energy = fin_energy >> energy_shift;
  assign shifted_energy_prev = fin_energy_prev >> energy_shift;
  assign shifted_real = fin_real >>> energy_shift;
  assign shifted_imag = fin_imag >>> energy_shift;

  // Normalisation
  always_ff @(posedge test_clk) begin
    if (step == STEP_MAGNITUDE) begin
      magnitude_real <= add_prefix(fin_real ^ {42{fin_real[41]}}, 42'd0, fin_real[41]);
      magnitude_imag <= add_prefix(fin_imag ^ {42{fin_imag[41]}}, 42'd0, fin_imag[41]);
      energy_shift <= (energy_length > 6'd16) ? 5'(energy_length - 6'd16) : 5'd0;
    end
    if (step == STEP_NORMALISE) begin
      cordic_shift <= (magnitude_length > 6'd20) ? 5'(magnitude_length - 6'd20) : 5'd0;
      correlation_zero <= (magnitude_length == 6'd0);
      norm_energy <= shifted_energy[15:0];
      norm_energy_prev <= shifted_energy_prev[15:0];
      norm_real <= shifted_real[16:0];
      norm_imag <= shifted_imag[16:0];
    end
  end

  // Threshold test on one 17-bit multiplier. With u = T*Es' and v = T*Ep', the slot passes when
  // Cr'^2 + Ci'^2 >= floor(u*v / 2^32) + (1 if any of the low 32 bits of u*v is set).
  always_comb begin
    case (step)
      5'd2: begin
        next_a = 17'(cfg_thresh);
        next_b = 17'(norm_energy);
      end
      5'd3: begin
        next_a = 17'(cfg_thresh);
        next_b = 17'(norm_energy_prev);
      end
      5'd4: begin
        next_a = norm_real;
        next_b = norm_real;
      end
      5'd5: begin
        next_a = norm_imag;
        next_b = norm_imag;
      end
      5'd6: begin
        next_a = 17'(product_u[15:0]);
        next_b = 17'(test_product[15:0]);
      end
      5'd7: begin
        next_a = 17'(product_u[31:16]);
        next_b = 17'(product_v[15:0]);
      end
      5'd8: begin
        next_a = 17'(product_u[15:0]);
        next_b = 17'(product_v[31:16]);
      end
      5'd9: begin
        next_a = 17'(product_u[31:16]);
        next_b = 17'(product_v[31:16]);
      end
      default: begin
        next_a = 17'd0;
        next_b = 17'd0;
      end
    endcase
  end

  assign test_tree = reduce_rows(single_rows(operand_a, operand_b), 10);
  assign product_wide = add_prefix(42'(test_pair[0]), 42'(test_pair[1]), 1'b0);

  // The products arrive one per step: u, v, Cr'^2, Ci'^2, then ul*vl, uh*vl, ul*vh and uh*vh of u*v.
  // The running registers below load every cycle and hold the wanted sum in the step after its last term.
  assign energy_wide = add_prefix(42'(previous_product), 42'(test_product), 1'b0);
  assign middle_wide = add_prefix(42'(low_high), 42'(test_product), 1'b0);
  assign cross_wide = add_prefix(42'(middle_sum), 42'(test_product), 1'b0);
  assign bound_wide = add_prefix(42'(cross_sum[34:16]), 42'(test_product), 1'b0);
  assign margin_wide = add_prefix(42'(energy_sum), ~42'(bound), bound_zero);

  always_ff @(posedge test_clk) begin
    operand_a <= next_a;
    operand_b <= next_b;
    test_pair[0] <= test_tree[0][34:0];
    test_pair[1] <= test_tree[1][34:0];
    test_product <= product_wide[34:0];
    previous_product <= test_product;
    low_high <= test_product[34:16];
    low_zero <= (test_product[15:0] == 16'd0);
    middle_sum <= middle_wide[34:0];
    middle_zero <= low_zero;
    cross_sum <= cross_wide[34:0];
    cross_zero <= middle_zero;
    bound <= bound_wide[34:0];
    bound_zero <= cross_zero & (cross_sum[15:0] == 16'd0);
    if (step == STEP_PRODUCT_U) begin
      product_u <= test_product[31:0];
    end
    if (step == STEP_PRODUCT_V) begin
      product_v <= test_product[31:0];
    end
    if (step == STEP_ENERGY) begin
      energy_sum <= energy_wide[34:0];
    end
    if (step == STEP_DECIDE) begin
      test_pass <= ~slot_has_pred | (cfg_thresh == 16'd0) | ((norm_energy != 16'd0) & (norm_energy_prev != 16'd0) & ~margin_wide[41]);
    end
  end

  // CORDIC vectoring: scale to 21 bits, rotate into the right half plane, then 16 iterations
  assign scaled_real = fin_real >>> cordic_shift;
  assign scaled_imag = fin_imag >>> cordic_shift;
  assign rotate_down = ~cordic_y[23];

  // Rotating down adds Y>>i to X and subtracts X>>i from Y, rotating up does the opposite
  assign term_x = rotate_down ? shifted_y : ~shifted_y;
  assign term_y = rotate_down ? ~shifted_x : shifted_x;
  assign carries_x = prefix_carries(prefix_groups(42'(cordic_x), 42'(term_x)), ~rotate_down);
  assign carries_y = prefix_carries(prefix_groups(42'(cordic_y), 42'(term_y)), rotate_down);
  assign next_x = cordic_x ^ term_x ^ carries_x[23:0];
  assign next_y = cordic_y ^ term_y ^ carries_y[23:0];

  // X>>(i+1) and Y>>(i+1) of the new values are formed beside them, without a shifter after the adder:
  // (a + b + c) >> k equals (a >> k) + (b >> k) plus the carry into bit k of a + b + c. The carry into
  // bit k is found as the carry out of bit 23 with every bit from k upwards forced to propagate.
  assign part_x = cordic_x >>> shift_next;
  assign part_y = cordic_y >>> shift_next;
  assign part_term_x = term_x >>> shift_next;
  assign part_term_y = term_y >>> shift_next;
  assign low_carry_x = carry_below(42'(cordic_x), 42'(term_x), ~rotate_down, high_mask);
  assign low_carry_y = carry_below(42'(cordic_y), 42'(term_y), rotate_down, high_mask);
  assign next_shifted_x = add_prefix(42'(part_x), 42'(part_term_x), low_carry_x);
  assign next_shifted_y = add_prefix(42'(part_y), 42'(part_term_y), low_carry_y);

  always_comb begin
    case (shift_index)
      4'd0: cordic_angle = 20'd131072;
      4'd1: cordic_angle = 20'd77376;
      4'd2: cordic_angle = 20'd40884;
      4'd3: cordic_angle = 20'd20753;
      4'd4: cordic_angle = 20'd10417;
      4'd5: cordic_angle = 20'd5213;
      4'd6: cordic_angle = 20'd2607;
      4'd7: cordic_angle = 20'd1304;
      4'd8: cordic_angle = 20'd652;
      4'd9: cordic_angle = 20'd326;
      4'd10: cordic_angle = 20'd163;
      4'd11: cordic_angle = 20'd81;
      4'd12: cordic_angle = 20'd41;
      4'd13: cordic_angle = 20'd20;
      4'd14: cordic_angle = 20'd10;
      default: cordic_angle = 20'd5;
    endcase
  end

  assign start_x_rotated = start_x[20] ? -24'(start_x) : 24'(start_x);
  assign start_y_rotated = start_x[20] ? -24'(start_y) : 24'(start_y);

  always_ff @(posedge test_clk) begin
    if (step == STEP_SCALE) begin
      start_x <= scaled_real[20:0];
      start_y <= scaled_imag[20:0];
    end
    if (step == STEP_ROTATE) begin
      cordic_x <= start_x_rotated;
      cordic_y <= start_y_rotated;
      shifted_x <= start_x_rotated;
      shifted_y <= start_y_rotated;
    end else begin
      cordic_x <= next_x;
      cordic_y <= next_y;
      shifted_x <= next_shifted_x[23:0];
      shifted_y <= next_shifted_y[23:0];
    end
  end

  // The angle follows the rotations one cycle behind, starting from a half turn when X was negative
  assign angle_base = (step == STEP_ANGLE_START) ? 20'd0 : cordic_z;
  assign next_z = add_prefix(42'(angle_base), 42'(angle_term), angle_carry);

  always_ff @(posedge test_clk) begin
    if (step == STEP_ROTATE) begin
      angle_term <= start_x[20] ? 20'h80000 : 20'h00000;
      angle_carry <= 1'b0;
    end else begin
      angle_term <= rotate_down ? cordic_angle : ~cordic_angle;
      angle_carry <= ~rotate_down;
    end
    cordic_z <= next_z[19:0];
  end

  // Delta rounding
  assign rounded_z = cordic_z + 20'd8;

  always_ff @(posedge test_clk) begin
    if (step == STEP_RESULT) begin
      if (correlation_zero || !slot_has_pred) begin
        test_delta <= 16'd0;
      end else begin
        test_delta <= rounded_z[19:4];
      end
    end
  end

  // A slot ends at least 510 cycles after the previous one, so a test never overlaps the next.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(resolve && test_busy));
      assert (!(cor_valid && lane0_valid));
    end
  end

endmodule
