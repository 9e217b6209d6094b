// Weight generator of the combining network. For each fitted bundle a pipelined CORDIC turns the drift
// into the seven rotations e^(j*d*m), m = 1..7, and the fold then multiplies every Wiener weight of the
// bundle's leading L x L block by the rotation of its slot distance t - s. The fold runs row 0 first at two
// complex weights per cycle and starts only when the combiner has taken the last tap of the previous drain.

module che_weight_gen (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          fit_valid,
  input  logic [20:0]   fit_d20,
  input  logic [3:0]    fit_len,
  input  logic [2:0]    fit_base,
  input  logic [767:0]  cfg_table,
  input  logic          taps_idle,

  output logic          bundle_start,
  output logic [2:0]    bundle_base,
  output logic [3:0]    bundle_len,
  output logic [7:0]    row_ready,
  output logic [1535:0] weights,
  output logic          fold_busy
);

  typedef enum logic [2:0] {
    IDLE,
    ROTATE,
    WAIT,
    FOLD,
    FINISH
  } state_t;

  function automatic logic signed [19:0] angle(input int i);
    case (i)
      0: angle = 20'sd131072;
      1: angle = 20'sd77376;
      2: angle = 20'sd40884;
      3: angle = 20'sd20753;
      4: angle = 20'sd10417;
      5: angle = 20'sd5213;
      6: angle = 20'sd2607;
      7: angle = 20'sd1304;
      8: angle = 20'sd652;
      9: angle = 20'sd326;
      10: angle = 20'sd163;
      11: angle = 20'sd81;
      12: angle = 20'sd41;
      13: angle = 20'sd20;
      14: angle = 20'sd10;
      default: angle = 20'sd5;
    endcase
  endfunction

  // Control
  state_t      state;
  logic [19:0] drift;
  logic [3:0]  length;
  logic [2:0]  base;
  logic [19:0] theta;
  logic [2:0]  rotation_issue;
  logic        clamped_valid;
  logic [2:0]  clamped_index;
  logic [2:0]  fold_row;
  logic [1:0]  fold_pair;
  logic [1:0]  last_pair;
  logic        fold_issue;
  logic        fold_row_end;
  logic        product_row_end;
  logic [2:0]  product_row;
  logic        last_row_written;

  assign fold_issue = state == FOLD;
  assign fold_row_end = fold_pair == last_pair;
  assign last_row_written = product_row_end & ({1'b0, product_row} == length - 4'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      drift <= '0;
      length <= '0;
      base <= '0;
      theta <= '0;
      rotation_issue <= '0;
      fold_row <= '0;
      fold_pair <= '0;
      last_pair <= '0;
      fold_busy <= 1'b0;
      bundle_start <= 1'b0;
      bundle_base <= '0;
      bundle_len <= '0;
    end else begin
      bundle_start <= 1'b0;
      case (state)
        IDLE: begin
          if (fit_valid) begin
            state <= ROTATE;
            drift <= fit_d20[19:0];
            length <= fit_len;
            base <= fit_base;
            last_pair <= 2'((fit_len - 4'd1) >> 1);
            theta <= fit_d20[19:0];
            rotation_issue <= 3'd1;
            fold_busy <= 1'b1;
          end
        end
        ROTATE: begin
          if (rotation_issue != 3'd0) begin
            theta <= theta + drift;
            rotation_issue <= rotation_issue + 3'd1;
          end
          if (clamped_valid & (clamped_index == 3'd7)) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (taps_idle) begin
            state <= FOLD;
            bundle_start <= 1'b1;
            bundle_base <= base;
            bundle_len <= length;
            fold_row <= '0;
            fold_pair <= '0;
          end
        end
        FOLD: begin
          if (fold_row_end) begin
            fold_pair <= '0;
            fold_row <= fold_row + 3'd1;
            if ({1'b0, fold_row} == length - 4'd1) begin
              state <= FINISH;
            end
          end else begin
            fold_pair <= fold_pair + 2'd1;
          end
        end
        default: begin
          if (last_row_written) begin
            state <= IDLE;
            fold_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // Quadrant fold and the first two iterations
  // Angles from a quarter to three quarters of a turn are turned by half a turn and the result negated.
  // Both cases reduce to the low 19 bits of the angle read as a signed number. The first two iterations
  // start from constant X and Y, so only their angle updates are chained in this stage.
  logic               cordic_valid [1:15];
  logic [2:0]         cordic_index [1:15];
  logic               cordic_negate [1:15];
  logic signed [19:0] cordic_x [1:15];
  logic signed [19:0] cordic_y [1:15];
  logic signed [19:0] cordic_z [1:15];
  logic signed [19:0] folded_angle;
  logic signed [19:0] first_x;
  logic signed [19:0] first_y;
  logic signed [19:0] first_z;
  logic signed [19:0] second_x;
  logic signed [19:0] second_y;
  logic signed [19:0] second_z;

  always_comb begin
    folded_angle = {theta[18], theta[18:0]};
    first_x = 20'sd39797;
    if (folded_angle >= 0) begin
      first_y = 20'sd39797;
      first_z = folded_angle - angle(0);
    end else begin
      first_y = -20'sd39797;
      first_z = folded_angle + angle(0);
    end
    if (first_z >= 0) begin
      second_x = first_x - (first_y >>> 1);
      second_y = first_y + (first_x >>> 1);
      second_z = first_z - angle(1);
    end else begin
      second_x = first_x + (first_y >>> 1);
      second_y = first_y - (first_x >>> 1);
      second_z = first_z + angle(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cordic_valid[1] <= 1'b0;
      cordic_index[1] <= '0;
    end else begin
      cordic_valid[1] <= (state == ROTATE) & (rotation_issue != 3'd0);
      cordic_index[1] <= rotation_issue;
    end
  end

  always_ff @(posedge clk) begin
    cordic_negate[1] <= theta[19] ^ theta[18];
    cordic_x[1] <= second_x;
    cordic_y[1] <= second_y;
    cordic_z[1] <= second_z;
  end

  // CORDIC rotation, one iteration per stage
  // The stage after register k performs iteration k + 1.
  for (genvar k = 1; k < 15; k++) begin : cordic_stage
    localparam int SHIFT = k + 1;
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic signed [19:0] z_next;

    always_comb begin
      if (cordic_z[k] >= 0) begin
        x_next = cordic_x[k] - (cordic_y[k] >>> SHIFT);
        y_next = cordic_y[k] + (cordic_x[k] >>> SHIFT);
        z_next = cordic_z[k] - angle(SHIFT);
      end else begin
        x_next = cordic_x[k] + (cordic_y[k] >>> SHIFT);
        y_next = cordic_y[k] - (cordic_x[k] >>> SHIFT);
        z_next = cordic_z[k] + angle(SHIFT);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        cordic_valid[k + 1] <= 1'b0;
        cordic_index[k + 1] <= '0;
      end else begin
        cordic_valid[k + 1] <= cordic_valid[k];
        cordic_index[k + 1] <= cordic_index[k];
      end
    end

    always_ff @(posedge clk) begin
      cordic_negate[k + 1] <= cordic_negate[k];
      cordic_x[k + 1] <= x_next;
      cordic_y[k + 1] <= y_next;
      cordic_z[k + 1] <= z_next;
    end
  end

  // Rounding and clamp to Q1.14
  logic signed [17:0] cos_rounded;
  logic signed [17:0] sin_rounded;
  logic signed [15:0] cos_clamped;
  logic signed [15:0] sin_clamped;
  logic               clamped_negate;

  always_comb begin
    cos_rounded = 18'((cordic_x[15] + 20'sd2) >>> 2);
    sin_rounded = 18'((cordic_y[15] + 20'sd2) >>> 2);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clamped_valid <= 1'b0;
      clamped_index <= '0;
    end else begin
      clamped_valid <= cordic_valid[15];
      clamped_index <= cordic_index[15];
    end
  end

  always_ff @(posedge clk) begin
    clamped_negate <= cordic_negate[15];
    if (cos_rounded > 18'sd16384) begin
      cos_clamped <= 16'sd16384;
    end else if (cos_rounded < -18'sd16384) begin
      cos_clamped <= -16'sd16384;
    end else begin
      cos_clamped <= 16'(cos_rounded);
    end
    if (sin_rounded > 18'sd16384) begin
      sin_clamped <= 16'sd16384;
    end else if (sin_rounded < -18'sd16384) begin
      sin_clamped <= -16'sd16384;
    end else begin
      sin_clamped <= 16'(sin_rounded);
    end
  end

  // Rotation table, entry m holds e^(j*d*m)
  logic signed [15:0] rotation_cos [1:7];
  logic signed [15:0] rotation_sin [1:7];

  always_ff @(posedge clk) begin
    for (int m = 1; m < 8; m++) begin
      if (clamped_valid && clamped_index == 3'(m)) begin
        rotation_cos[m] <= clamped_negate ? -cos_clamped : cos_clamped;
        rotation_sin[m] <= clamped_negate ? -sin_clamped : sin_clamped;
      end
    end
  end

  // Radix-4 Booth digit of a weight, {negate, double, single}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    booth_digit[2] = bits[2];
    booth_digit[1] = (bits == 3'b100) | (bits == 3'b011);
    booth_digit[0] = bits[1] ^ bits[0];
  endfunction

  // Booth partial product, sign-extended to 32 bits and shifted
  // The +1 of a negated partial product is not added here. The +1 of the previous digit, which is worth two
  // bits less, is placed instead in the free bit below this partial product.
  function automatic logic [31:0] booth_product(input logic [15:0] data, input logic [2:0] digit, input int shift,
                                                input logic previous_negate);
    logic [31:0] selected;
    selected = '0;
    if (digit[0]) begin
      selected = 32'($signed(data));
    end else if (digit[1]) begin
      selected = 32'($signed({data, 1'b0}));
    end
    booth_product = ((selected ^ {32{digit[2]}}) << shift) | ((32'(previous_negate) << shift) >> 2);
  endfunction

  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
    carry_save = {carry, sum};
  endfunction

  // Weight times rotation plus the rounding constant 2^13, as a sum and a carry vector
  function automatic logic [63:0] fold_product(input logic [17:0] digits, input logic [15:0] rotation);
    logic [6:0][31:0] operand;
    logic [63:0]      level1 [2];
    logic [63:0]      level2;
    logic [63:0]      level3;
    operand[0] = booth_product(rotation, digits[2:0], 0, 1'b0);
    for (int j = 1; j < 6; j++) begin
      operand[j] = booth_product(rotation, digits[3 * j +: 3], 2 * j, digits[3 * j - 1]);
    end
    operand[6] = 32'd8192 | (32'(digits[17]) << 10);
    level1[0] = carry_save(operand[0], operand[1], operand[2]);
    level1[1] = carry_save(operand[3], operand[4], operand[5]);
    level2 = carry_save(level1[0][31:0], level1[0][63:32], level1[1][31:0]);
    level3 = carry_save(level2[31:0], level2[63:32], level1[1][63:32]);
    fold_product = carry_save(level3[31:0], level3[63:32], operand[6]);
  endfunction

  // Fold operands, lane k takes column 2 * pair + k
  // W * (-sin) for a negative slot distance is taken as (-W) * sin, by negating every Booth digit.
  logic        operand_valid [2];
  logic [2:0]  operand_row;
  logic [1:0]  operand_pair;
  logic        operand_row_end;
  logic [17:0] operand_digit_i [2];
  logic [17:0] operand_digit_q [2];
  logic [15:0] operand_cos [2];
  logic [15:0] operand_sin [2];

  for (genvar k = 0; k < 2; k++) begin : fold_lane
    logic [2:0]         column;
    logic signed [3:0]  distance;
    logic [2:0]         magnitude;
    logic [11:0]        wiener;
    logic [17:0]        digits;
    logic signed [15:0] cos_selected;
    logic signed [15:0] sin_selected;

    always_comb begin
      column = {fold_pair, 1'(k)};
      distance = $signed({1'b0, fold_row}) - $signed({1'b0, column});
      magnitude = distance[3] ? 3'(-distance) : distance[2:0];
      wiener = cfg_table[12 * {fold_row, column} +: 12];
      for (int j = 0; j < 6; j++) begin
        digits[3 * j +: 3] = booth_digit(j == 0 ? {wiener[1:0], 1'b0} : wiener[2 * j - 1 +: 3]);
      end
      if (magnitude == 3'd0) begin
        cos_selected = 16'sd16384;
        sin_selected = '0;
      end else begin
        cos_selected = rotation_cos[magnitude];
        sin_selected = rotation_sin[magnitude];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        operand_valid[k] <= 1'b0;
      end else begin
        operand_valid[k] <= fold_issue & ({1'b0, column} < length);
      end
    end

    always_ff @(posedge clk) begin
      operand_digit_i[k] <= digits;
      for (int j = 0; j < 6; j++) begin
        operand_digit_q[k][3 * j +: 3] <= {digits[3 * j + 2] ^ distance[3], digits[3 * j +: 2]};
      end
      operand_cos[k] <= cos_selected;
      operand_sin[k] <= sin_selected;
    end
  end

  always_ff @(posedge clk) begin
    operand_row <= fold_row;
    operand_pair <= fold_pair;
    operand_row_end <= fold_issue & fold_row_end;
  end

  // Fold products in carry-save form
  logic [63:0] partial_i [2];
  logic [63:0] partial_q [2];
  logic        partial_valid [2];
  logic [2:0]  partial_row;
  logic [1:0]  partial_pair;
  logic        partial_row_end;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      partial_i[k] <= fold_product(operand_digit_i[k], operand_cos[k]);
      partial_q[k] <= fold_product(operand_digit_q[k], operand_sin[k]);
    end
    partial_row <= operand_row;
    partial_pair <= operand_pair;
  end

  // Rounded products, (W * c + 2^13) >> 14
  logic [31:0]        sum_i [2];
  logic [31:0]        sum_q [2];
  logic signed [13:0] product_i [2];
  logic signed [13:0] product_q [2];
  logic               product_valid [2];
  logic [1:0]         product_pair;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      sum_i[k] = partial_i[k][31:0] + partial_i[k][63:32];
      sum_q[k] = partial_q[k][31:0] + partial_q[k][63:32];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      product_i[k] <= sum_i[k][27:14];
      product_q[k] <= sum_q[k][27:14];
    end
    product_row <= partial_row;
    product_pair <= partial_pair;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 2; k++) begin
        partial_valid[k] <= 1'b0;
        product_valid[k] <= 1'b0;
      end
      partial_row_end <= 1'b0;
      product_row_end <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        partial_valid[k] <= operand_valid[k];
        product_valid[k] <= partial_valid[k];
      end
      partial_row_end <= operand_row_end;
      product_row_end <= partial_row_end;
    end
  end

  // Saturation to 12 bits
  logic [23:0] weight_word [2];

  for (genvar k = 0; k < 2; k++) begin : saturate_lane
    logic signed [13:0] scaled_i;
    logic signed [13:0] scaled_q;
    logic [11:0]        weight_i;
    logic [11:0]        weight_q;

    always_comb begin
      scaled_i = product_i[k];
      scaled_q = product_q[k];
      if (scaled_i > 14'sd2047) begin
        weight_i = 12'h7ff;
      end else if (scaled_i < -14'sd2048) begin
        weight_i = 12'h800;
      end else begin
        weight_i = scaled_i[11:0];
      end
      if (scaled_q > 14'sd2047) begin
        weight_q = 12'h7ff;
      end else if (scaled_q < -14'sd2048) begin
        weight_q = 12'h800;
      end else begin
        weight_q = scaled_q[11:0];
      end
      weight_word[k] = {weight_q, weight_i};
    end
  end

  // Weight flops, one clock gate per complex weight
  for (genvar t = 0; t < 8; t++) begin : weight_row
    for (genvar s = 0; s < 8; s++) begin : weight_column
      logic        write_enable;
      logic        weight_clk;
      logic [23:0] entry;

      assign write_enable = product_valid[s % 2] & (product_row == 3'(t)) & (product_pair == 2'(s / 2));

      che_clock_gate gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
      );

      always_ff @(posedge weight_clk) begin
        entry <= weight_word[s % 2];
      end

      assign weights[24 * (8 * t + s) +: 24] = entry;
    end
  end

  // Row status
  always_ff @(posedge clk) begin
    if (rst) begin
      row_ready <= '0;
    end else if (state == WAIT && taps_idle) begin
      row_ready <= '0;
    end else if (product_row_end) begin
      row_ready[product_row] <= 1'b1;
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (rst) ~fit_valid | (state == IDLE));
  assert property (@(posedge clk) disable iff (rst) ~product_row_end | ~row_ready[product_row]);

endmodule
