// Combining network of the bundle being drained. The sequencer reads one address from every bank of the
// bundle, row by row, and the read data waits in the centre register while its two estimates are formed
// COMBINE_TAPS taps per cycle. Each tap is rotated into bundle order and multiplied by its weight as Booth
// partial products, the taps of a cycle are summed in carry-save form, and the accumulator adds the tap
// groups of one estimate. A read is issued only when the egress FIFO has room for every estimate in flight,
// so the pipeline never stalls.

module che_combiner #(
  parameter int COMBINE_TAPS = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          bundle_start,
  input  logic [2:0]    bundle_base,
  input  logic [3:0]    bundle_len,
  input  logic [7:0]    row_ready,
  input  logic [1535:0] weights,
  output logic          taps_idle,

  output logic          cb_valid,
  output logic [7:0]    cb_mask,
  output logic [7:0]    cb_addr,
  output logic          release_valid,
  output logic [7:0]    release_mask,
  input  logic [511:0]  bank_rdata,

  output logic          drain_near_end,
  output logic          drain_started,

  output logic          acc_valid,
  output logic [31:0]   acc_i,
  output logic [31:0]   acc_q,
  output logic          acc_first,
  output logic          acc_last,
  output logic          acc_end,
  input  logic [5:0]    fifo_free
);

  localparam int TAPS = COMBINE_TAPS;
  localparam int GROUPS_MAX = (8 + TAPS - 1) / TAPS;

  typedef struct packed {
    logic       valid;
    logic       read_start;
    logic       lane;
    logic [1:0] group;
    logic [2:0] row;
    logic       first_group;
    logic       last_group;
    logic       estimate_first;
    logic       estimate_last;
    logic       bundle_end;
  } token_t;

  typedef struct packed {
    logic valid;
    logic first_group;
    logic last_group;
    logic estimate_first;
    logic estimate_last;
    logic bundle_end;
  } flags_t;

  // Bundle settings
  logic        active;
  logic [2:0]  base;
  logic [3:0]  length;
  logic [1:0]  last_group;
  logic [5:0]  near_end_reads;
  logic [11:0] reads_left;
  logic [2:0]  read_row;
  logic [7:0]  read_address;
  logic [2:0]  groups_new;
  logic [7:0]  mask_new;

  logic [7:0]  slots_new;
  logic [15:0] slots_rotated;

  always_comb begin
    groups_new = 3'((5'(bundle_len) + 5'(TAPS) - 5'd1) / 5'(TAPS));
    slots_new = 8'((9'd1 << bundle_len) - 9'd1);
    slots_rotated = {slots_new, slots_new} << bundle_base;
    mask_new = slots_rotated[15:8];
  end

  // Read sequencer
  logic       tap_valid;
  logic       tap_lane;
  logic [1:0] tap_group;
  logic [2:0] tap_row;
  logic [7:0] tap_address;
  logic       tap_last;
  logic [7:0] row_ready_seen;
  logic [5:0] free_seen;
  logic [6:0] outstanding;
  logic       retire_first;
  logic       retire_second;
  logic       credit;
  logic       issue;

  assign tap_last = tap_valid & tap_lane & (tap_group == last_group);
  assign credit = {1'b0, free_seen} >= outstanding + 7'd2;
  assign issue = active & (~tap_valid | tap_last) & row_ready_seen[read_row] & credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      base <= '0;
      length <= '0;
      last_group <= '0;
      near_end_reads <= '0;
      reads_left <= '0;
      read_row <= '0;
      read_address <= '0;
      cb_mask <= '0;
    end else if (bundle_start) begin
      active <= 1'b1;
      base <= bundle_base;
      length <= bundle_len;
      last_group <= 2'(groups_new - 3'd1);
      reads_left <= {bundle_len, 8'd0};
      read_row <= '0;
      read_address <= '0;
      cb_mask <= mask_new;
      case (groups_new)
        3'd1: near_end_reads <= 6'd50;
        3'd2: near_end_reads <= 6'd25;
        3'd3: near_end_reads <= 6'd16;
        default: near_end_reads <= 6'd12;
      endcase
    end else if (issue) begin
      reads_left <= reads_left - 12'd1;
      read_address <= read_address + 8'd1;
      if (read_address == 8'd255) begin
        read_row <= read_row + 3'd1;
      end
      if (reads_left == 12'd1) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
      tap_lane <= 1'b0;
      tap_group <= '0;
      tap_row <= '0;
      tap_address <= '0;
    end else begin
      tap_valid <= issue | (tap_valid & ~tap_last);
      if (issue) begin
        tap_lane <= 1'b0;
        tap_group <= '0;
        tap_row <= read_row;
        tap_address <= read_address;
      end else if (tap_valid) begin
        if (tap_group == last_group) begin
          tap_lane <= 1'b1;
          tap_group <= '0;
        end else begin
          tap_group <= tap_group + 2'd1;
        end
      end
    end
  end

  // Bank read request and release
  always_ff @(posedge clk) begin
    if (rst) begin
      cb_valid <= 1'b0;
      cb_addr <= '0;
      release_valid <= 1'b0;
    end else begin
      cb_valid <= issue;
      release_valid <= issue & (reads_left == 12'd1);
      if (issue) begin
        cb_addr <= read_address;
      end
    end
  end

  assign release_mask = cb_mask;

  // Credit for the egress FIFO
  // fifo_free counts an estimate two cycles after its acc_valid, and free_seen one cycle later. The estimate
  // leaves outstanding in that same cycle, so it is never counted twice or not at all.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_seen <= '0;
      outstanding <= '0;
      retire_first <= 1'b0;
      retire_second <= 1'b0;
      row_ready_seen <= '0;
    end else begin
      free_seen <= fifo_free;
      retire_first <= acc_valid;
      retire_second <= retire_first;
      outstanding <= outstanding + (issue ? 7'd2 : 7'd0) - (retire_second ? 7'd1 : 7'd0);
      row_ready_seen <= row_ready;
    end
  end

  // Drain status
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_near_end <= 1'b1;
      drain_started <= 1'b0;
    end else begin
      drain_started <= bundle_start;
      if (bundle_start) begin
        drain_near_end <= 1'b0;
      end else if (issue) begin
        drain_near_end <= reads_left <= 12'(near_end_reads) + 12'd1;
      end
    end
  end

  // Tap cycle tokens
  token_t token_issue;
  token_t token_request;
  token_t token_access;
  token_t token_capture;

  always_comb begin
    token_issue.valid = tap_valid;
    token_issue.read_start = tap_valid & ~tap_lane & (tap_group == 2'd0);
    token_issue.lane = tap_lane;
    token_issue.group = tap_group;
    token_issue.row = tap_row;
    token_issue.first_group = tap_group == 2'd0;
    token_issue.last_group = tap_group == last_group;
    token_issue.estimate_first = ~tap_lane & (tap_address == 8'd0);
    token_issue.estimate_last = tap_lane & (tap_address == 8'd255);
    token_issue.bundle_end = tap_lane & (tap_address == 8'd255) & ({1'b0, tap_row} == length - 4'd1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_request <= '0;
      token_access <= '0;
      token_capture <= '0;
    end else begin
      token_request <= token_issue;
      token_access <= token_request;
      token_capture <= token_access;
    end
  end

  // Centre register
  // The banks' capture registers hold the data in the third cycle after cb_valid, when the token of the
  // read's first tap cycle reaches token_capture.
  logic         centre_enable;
  logic         centre_clk;
  logic [511:0] centre;

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_enable <= 1'b0;
    end else begin
      centre_enable <= token_access.valid & token_access.read_start;
    end
  end

  che_clock_gate centre_gate (
    .clk         (clk),
    .enable      (centre_enable),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre <= bank_rdata;
  end

  // Tap selection
  token_t     select_token;
  logic [2:0] select_bank [TAPS];
  logic       select_zero [TAPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      select_token <= '0;
      for (int i = 0; i < TAPS; i++) begin
        select_bank[i] <= '0;
        select_zero[i] <= 1'b1;
      end
    end else begin
      select_token <= token_capture;
      for (int i = 0; i < TAPS; i++) begin
        select_bank[i] <= 3'(5'(base) + 5'(token_capture.group) * 5'(TAPS) + 5'(i));
        select_zero[i] <= 5'(token_capture.group) * 5'(TAPS) + 5'(i) >= 5'(length);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taps_idle <= 1'b1;
    end else if (bundle_start) begin
      taps_idle <= 1'b0;
    end else if (select_token.valid & select_token.bundle_end & select_token.last_group) begin
      taps_idle <= 1'b1;
    end
  end

  // Datapath clock
  flags_t tap_flags;
  flags_t product_flags;
  flags_t sum_flags;
  logic   datapath_enable;
  logic   datapath_clk;

  assign datapath_enable = select_token.valid | tap_flags.valid | product_flags.valid | sum_flags.valid;

  che_clock_gate datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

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

  // Thirteen operands to a sum and a carry vector in five carry-save levels
  function automatic logic [63:0] reduce(input logic [12:0][31:0] operand);
    logic [63:0] level1 [4];
    logic [63:0] level2 [3];
    logic [63:0] level3 [2];
    logic [63:0] level4;
    level1[0] = carry_save(operand[0], operand[1], operand[2]);
    level1[1] = carry_save(operand[3], operand[4], operand[5]);
    level1[2] = carry_save(operand[6], operand[7], operand[8]);
    level1[3] = carry_save(operand[9], operand[10], operand[11]);
    level2[0] = carry_save(level1[0][31:0], level1[0][63:32], level1[1][31:0]);
    level2[1] = carry_save(level1[1][63:32], level1[2][31:0], level1[2][63:32]);
    level2[2] = carry_save(level1[3][31:0], level1[3][63:32], operand[12]);
    level3[0] = carry_save(level2[0][31:0], level2[0][63:32], level2[1][31:0]);
    level3[1] = carry_save(level2[1][63:32], level2[2][31:0], level2[2][63:32]);
    level4 = carry_save(level3[0][31:0], level3[0][63:32], level3[1][31:0]);
    reduce = carry_save(level4[31:0], level4[63:32], level3[1][63:32]);
  endfunction

  // Rotator and weight select
  logic [31:0]  lane_word [8];
  logic [191:0] row_weights;
  logic [31:0]  tap_data_next [TAPS];
  logic [23:0]  tap_weight_next [TAPS];
  logic [31:0]  tap_data [TAPS];
  logic [17:0]  tap_digit_i [TAPS];
  logic [17:0]  tap_digit_q [TAPS];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      lane_word[b] = select_token.lane ? centre[64 * b + 32 +: 32] : centre[64 * b +: 32];
    end
    row_weights = weights[192 * select_token.row +: 192];
  end

  for (genvar i = 0; i < TAPS; i++) begin : tap_select
    logic [23:0] candidate [GROUPS_MAX];

    for (genvar g = 0; g < GROUPS_MAX; g++) begin : column
      if (g * TAPS + i < 8) begin : used
        assign candidate[g] = row_weights[24 * (g * TAPS + i) +: 24];
      end else begin : unused
        assign candidate[g] = '0;
      end
    end

    always_comb begin
      tap_data_next[i] = select_zero[i] ? 32'd0 : lane_word[select_bank[i]];
      tap_weight_next[i] = '0;
      for (int g = 0; g < GROUPS_MAX; g++) begin
        if (!select_zero[i] && select_token.group == 2'(g)) begin
          tap_weight_next[i] = candidate[g];
        end
      end
    end

    always_ff @(posedge datapath_clk) begin
      tap_data[i] <= tap_data_next[i];
      for (int j = 0; j < 6; j++) begin
        tap_digit_i[i][3 * j +: 3] <= booth_digit(j == 0 ? {tap_weight_next[i][1:0], 1'b0} : tap_weight_next[i][2 * j - 1 +: 3]);
        tap_digit_q[i][3 * j +: 3] <= booth_digit(j == 0 ? {tap_weight_next[i][13:12], 1'b0} : tap_weight_next[i][2 * j + 11 +: 3]);
      end
    end
  end

  // Tap products in carry-save form
  // yI = wI * xI - wQ * xQ and yQ = wI * xQ + wQ * xI take six Booth partial products from each weight.
  // The +1 of the last partial product of each weight has no free bit to go to, so the two of them are
  // added as a separate operand.
  logic [63:0] product_i [TAPS];
  logic [63:0] product_q [TAPS];

  for (genvar i = 0; i < TAPS; i++) begin : tap_product
    logic [2:0]        digit_i [6];
    logic [2:0]        digit_q [6];
    logic [2:0]        digit_q_negated [6];
    logic [12:0][31:0] operand_i;
    logic [12:0][31:0] operand_q;

    always_comb begin
      for (int j = 0; j < 6; j++) begin
        digit_i[j] = tap_digit_i[i][3 * j +: 3];
        digit_q[j] = tap_digit_q[i][3 * j +: 3];
        digit_q_negated[j] = {~digit_q[j][2], digit_q[j][1:0]};
      end
      operand_i[0] = booth_product(tap_data[i][15:0], digit_i[0], 0, 1'b0);
      operand_i[6] = booth_product(tap_data[i][31:16], digit_q_negated[0], 0, 1'b0);
      operand_q[0] = booth_product(tap_data[i][31:16], digit_i[0], 0, 1'b0);
      operand_q[6] = booth_product(tap_data[i][15:0], digit_q[0], 0, 1'b0);
      for (int j = 1; j < 6; j++) begin
        operand_i[j] = booth_product(tap_data[i][15:0], digit_i[j], 2 * j, digit_i[j - 1][2]);
        operand_i[6 + j] = booth_product(tap_data[i][31:16], digit_q_negated[j], 2 * j, digit_q_negated[j - 1][2]);
        operand_q[j] = booth_product(tap_data[i][31:16], digit_i[j], 2 * j, digit_i[j - 1][2]);
        operand_q[6 + j] = booth_product(tap_data[i][15:0], digit_q[j], 2 * j, digit_q[j - 1][2]);
      end
      operand_i[12] = {20'd0, digit_i[5][2] & digit_q_negated[5][2], digit_i[5][2] ^ digit_q_negated[5][2], 10'd0};
      operand_q[12] = {20'd0, digit_i[5][2] & digit_q[5][2], digit_i[5][2] ^ digit_q[5][2], 10'd0};
    end

    always_ff @(posedge datapath_clk) begin
      product_i[i] <= reduce(operand_i);
      product_q[i] <= reduce(operand_q);
    end
  end

  // Sum over the taps in carry-save form
  logic [12:0][31:0] tree_operand_i;
  logic [12:0][31:0] tree_operand_q;
  logic [63:0]       sum_i;
  logic [63:0]       sum_q;

  always_comb begin
    tree_operand_i = '0;
    tree_operand_q = '0;
    for (int i = 0; i < TAPS; i++) begin
      tree_operand_i[2 * i] = product_i[i][31:0];
      tree_operand_i[2 * i + 1] = product_i[i][63:32];
      tree_operand_q[2 * i] = product_q[i][31:0];
      tree_operand_q[2 * i + 1] = product_q[i][63:32];
    end
  end

  always_ff @(posedge datapath_clk) begin
    sum_i <= reduce(tree_operand_i);
    sum_q <= reduce(tree_operand_q);
  end

  // Accumulator
  logic [31:0] held_i;
  logic [31:0] held_q;
  logic [63:0] acc_operand_i;
  logic [63:0] acc_operand_q;

  always_comb begin
    held_i = sum_flags.first_group ? 32'd0 : acc_i;
    held_q = sum_flags.first_group ? 32'd0 : acc_q;
    acc_operand_i = carry_save(held_i, sum_i[31:0], sum_i[63:32]);
    acc_operand_q = carry_save(held_q, sum_q[31:0], sum_q[63:32]);
  end

  always_ff @(posedge datapath_clk) begin
    acc_i <= acc_operand_i[31:0] + acc_operand_i[63:32];
    acc_q <= acc_operand_q[31:0] + acc_operand_q[63:32];
  end

  // Stage flags
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_flags <= '0;
      product_flags <= '0;
      sum_flags <= '0;
      acc_valid <= 1'b0;
      acc_first <= 1'b0;
      acc_last <= 1'b0;
      acc_end <= 1'b0;
    end else begin
      tap_flags.valid <= select_token.valid;
      tap_flags.first_group <= select_token.first_group;
      tap_flags.last_group <= select_token.last_group;
      tap_flags.estimate_first <= select_token.estimate_first;
      tap_flags.estimate_last <= select_token.estimate_last;
      tap_flags.bundle_end <= select_token.bundle_end;
      product_flags <= tap_flags;
      sum_flags <= product_flags;
      acc_valid <= sum_flags.valid & sum_flags.last_group;
      acc_first <= sum_flags.valid & sum_flags.last_group & sum_flags.estimate_first;
      acc_last <= sum_flags.valid & sum_flags.last_group & sum_flags.estimate_last;
      acc_end <= sum_flags.valid & sum_flags.last_group & sum_flags.bundle_end;
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (rst) ~issue | ({1'b0, free_seen} >= outstanding + 7'd2));
  assert property (@(posedge clk) disable iff (rst) outstanding <= 7'd32);
  assert property (@(posedge clk) disable iff (rst) ~cb_valid | row_ready[tap_row]);
  assert property (@(posedge clk) disable iff (rst) ~bundle_start | taps_idle);

endmodule
