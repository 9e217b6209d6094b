// The ingress frames the stream into slots and configuration packets and keeps the slot and bundle bookkeeping.
// Each beat is classified while it is still offered, so that a beat that would close a bundle, take a held bank
// or commit a configuration is held off with s_axis_tready low before it is accepted. An accepted beat is written
// to its slot's bank and goes to the correlator with the previous slot's word at the same address, which is read
// while the beat is being accepted. The ready register is never high in two cycles running.

module che_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_quiet,

  // Ingress stream
  input  logic [63:0]  s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Bank writes, correlator reads and the ring
  output logic         wr_valid,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_addr,
  output logic [63:0]  wr_data,
  output logic         cr_valid,
  output logic [2:0]   cr_bank,
  output logic [7:0]   cr_addr,
  input  logic [63:0]  cr_rdata,
  output logic         alloc,
  output logic         drop,
  input  logic [2:0]   next_bank,
  input  logic         next_bank_free,

  // Correlator
  output logic         cor_valid,
  output logic         cor_first,
  output logic         cor_last,
  output logic         cor_has_pred,
  output logic         cor_abort,
  output logic [63:0]  cor_cur,
  output logic [63:0]  cor_pred,
  input  logic         test_valid,
  input  logic         test_pass,
  input  logic [15:0]  test_delta,

  // Drift fit
  output logic         slot_valid,
  output logic [2:0]   slot_index,
  output logic [15:0]  slot_delta,
  output logic         close_valid,
  output logic [3:0]   close_count,
  output logic [1:0]   close_reason,
  output logic [2:0]   close_base,
  output logic         close_flag0,

  // Configuration
  output logic         cfg_hdr_valid,
  output logic [3:0]   cfg_hdr_len,
  output logic [15:0]  cfg_hdr_thresh,
  output logic         cfg_wt_valid,
  output logic [3:0]   cfg_wt_index,
  output logic [63:0]  cfg_wt_data,
  output logic         cfg_commit,
  input  logic [3:0]   cfg_len,

  // Drain and fold progress
  input  logic         drain_near_end,
  input  logic         drain_started,
  input  logic         fold_busy
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_SLOT = 2'd1;
  localparam logic [1:0] MODE_CONFIG = 2'd2;

  localparam logic [1:0] REASON_LENGTH = 2'd0;
  localparam logic [1:0] REASON_CONTINUITY = 2'd1;
  localparam logic [1:0] REASON_CONFIG = 2'd2;
  localparam logic [1:0] REASON_MALFORMED = 2'd3;

  // Framing state
  logic [1:0]  mode;
  logic [7:0]  beat_index;
  logic [4:0]  config_index;
  logic        header_ok;
  logic        slot_has_pred;
  logic [2:0]  slot_bank;

  // Open bundle
  logic [3:0]  joined;
  logic        pending;
  logic [2:0]  last_bank;
  logic [2:0]  open_base;
  logic        open_flag0;
  logic [1:0]  closes_waiting;
  logic        length_close;

  // Offered beat
  logic        in_slot;
  logic        beat_header;
  logic        beat_start;
  logic        beat_start_idle;
  logic        beat_ends_slot;
  logic        beat_data;
  logic        beat_last;
  logic        beat_weight;
  logic        beat_drops_slot;
  logic        beat_drops_bank;
  logic        beat_commits;
  logic        beat_correlated;
  logic        beat_has_pred;
  logic        bundle_has_slot;
  logic        beat_closes;
  logic        length_wait;
  logic        close_permit;
  logic        commit_permit;
  logic        beat_allowed;
  logic        ready_next;

  // Accepted beat
  logic        ready_q;
  logic        accept;
  logic        header_q;
  logic        start_q;
  logic        start_idle_q;
  logic        data_q;
  logic        last_q;
  logic        weight_q;
  logic        tlast_q;
  logic        ends_slot_q;
  logic        drops_slot_q;
  logic        drops_bank_q;
  logic        closes_q;
  logic [1:0]  close_reason_q;
  logic        commits_q;
  logic        correlated_q;
  logic        has_pred_q;
  logic [7:0]  beat_addr_q;
  logic        beat_clk;
  logic [63:0] beat_q;

  // Bundle result decisions
  logic        result_first;
  logic        result_length;
  logic        result_fail;
  logic        close_now;

  // Correlator beat pipeline
  logic [3:0]  pipe_valid;
  logic [3:0]  pipe_first;
  logic [3:0]  pipe_last;
  logic [3:0]  pipe_abort;
  logic [3:0]  pipe_has_pred;
  logic        hold_clk;
  logic [63:0] beat_hold;

  logic        commit_pending;

  // Classification of the offered beat
  always_comb begin
    in_slot = (mode == MODE_SLOT);
    beat_header = (mode != MODE_CONFIG) & s_axis_tuser[1];
    beat_start = (mode != MODE_CONFIG) & ~s_axis_tuser[1] & s_axis_tuser[0];
    beat_start_idle = beat_start & ~in_slot & ~s_axis_tlast;
    beat_ends_slot = in_slot & ~s_axis_tuser[1] & ~s_axis_tuser[0] & ((beat_index == 8'd255) != s_axis_tlast);
    beat_data = in_slot & ~s_axis_tuser[1] & ~s_axis_tuser[0] & (beat_index != 8'd255) & ~s_axis_tlast;
    beat_last = in_slot & ~s_axis_tuser[1] & ~s_axis_tuser[0] & (beat_index == 8'd255) & s_axis_tlast;
    beat_weight = (mode == MODE_CONFIG);
    beat_drops_slot = in_slot & (s_axis_tuser[1] | s_axis_tuser[0] | beat_ends_slot);
    beat_drops_bank = in_slot & (s_axis_tuser[1] | beat_ends_slot | (beat_start & s_axis_tlast));
    beat_commits = beat_weight & s_axis_tlast & (config_index == 5'd16) & header_ok;
    beat_correlated = (beat_start & ~s_axis_tlast) | beat_data | beat_last;
    beat_has_pred = beat_start ? (~in_slot & bundle_has_slot) : slot_has_pred;
  end

  // Hold rules
  always_comb begin
    bundle_has_slot = (joined != 4'd0) | pending;
    beat_closes = (beat_header | beat_drops_slot | (beat_start & s_axis_tlast)) & bundle_has_slot;
    length_wait = pending & ((joined + 4'd1) == cfg_len);
    close_permit = ~pending & (closes_waiting == 2'd0) & drain_near_end;
    commit_permit = (closes_waiting == 2'd0) & ~fold_busy;
    beat_allowed = ~length_wait;
    if ((beat_closes | (beat_last & bundle_has_slot)) & ~close_permit) begin
      beat_allowed = 1'b0;
    end
    if (beat_start_idle & ~next_bank_free) begin
      beat_allowed = 1'b0;
    end
    if (beat_commits & ~commit_permit) begin
      beat_allowed = 1'b0;
    end
    ready_next = ~ready_q & s_axis_tvalid & ~port_quiet & beat_allowed;
  end

  // Ready register and correlator read, one cycle ahead of the beat data
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      cr_valid <= 1'b0;
    end else begin
      ready_q <= ready_next;
      cr_valid <= ready_next & beat_correlated & beat_has_pred;
    end
  end

  // Ready is raised only for a beat already offered, and an offered beat stays until it is taken, so
  // acceptance does not wait for s_axis_tvalid, which arrives late in the cycle.
  assign s_axis_tready = ready_q & ~port_quiet;
  assign accept = s_axis_tready;

  // The classification stays valid for the cycle of acceptance, since an offered beat cannot change
  always_ff @(posedge clk) begin
    header_q <= beat_header;
    start_q <= beat_start;
    start_idle_q <= beat_start_idle;
    data_q <= beat_data;
    last_q <= beat_last;
    weight_q <= beat_weight;
    tlast_q <= s_axis_tlast;
    ends_slot_q <= beat_ends_slot;
    drops_slot_q <= beat_drops_slot;
    drops_bank_q <= beat_drops_bank;
    closes_q <= beat_closes;
    close_reason_q <= (in_slot | beat_start) ? REASON_MALFORMED : REASON_CONFIG;
    commits_q <= beat_commits;
    correlated_q <= beat_correlated;
    has_pred_q <= beat_has_pred;
    beat_addr_q <= beat_start ? 8'd0 : beat_index;
    cr_bank <= last_bank;
  end

  assign cr_addr = beat_addr_q;

  // Beat capture
  che_clock_gate beat_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= s_axis_tdata;
  end

  // Ring updates in the cycle of acceptance
  assign alloc = accept & start_idle_q;
  assign drop = accept & drops_bank_q;

  // Framing
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_IDLE;
      beat_index <= 8'd0;
      config_index <= 5'd0;
      slot_has_pred <= 1'b0;
      slot_bank <= 3'd0;
    end else if (accept) begin
      if (header_q) begin
        mode <= tlast_q ? MODE_IDLE : MODE_CONFIG;
        config_index <= 5'd1;
      end else if (start_q) begin
        mode <= tlast_q ? MODE_IDLE : MODE_SLOT;
        beat_index <= 8'd1;
        slot_has_pred <= has_pred_q;
      end else if (last_q | ends_slot_q) begin
        mode <= MODE_IDLE;
      end else if (data_q) begin
        beat_index <= beat_index + 8'd1;
      end else if (weight_q) begin
        if (tlast_q) begin
          mode <= MODE_IDLE;
        end
        if (config_index != 5'd17) begin
          config_index <= config_index + 5'd1;
        end
      end
      if (start_idle_q) begin
        slot_bank <= next_bank;
      end
    end
  end

  // Bank write of the accepted beat
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= accept & correlated_q;
    end
  end

  always_ff @(posedge clk) begin
    wr_bank <= start_idle_q ? next_bank : slot_bank;
    wr_addr <= beat_addr_q;
  end

  assign wr_data = beat_q;

  // Slot results and closes
  always_comb begin
    result_first = test_valid & (joined == 4'd0);
    result_length = test_valid & (joined != 4'd0) & test_pass & ((joined + 4'd1) == cfg_len);
    result_fail = test_valid & (joined != 4'd0) & ~test_pass;
    close_now = (accept & closes_q) | result_fail;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      joined <= 4'd0;
      pending <= 1'b0;
      last_bank <= 3'd0;
      open_base <= 3'd0;
      open_flag0 <= 1'b1;
      closes_waiting <= 2'd0;
      length_close <= 1'b0;
      slot_valid <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      slot_valid <= test_valid;
      length_close <= result_length;
      close_valid <= close_now | length_close;
      closes_waiting <= closes_waiting + 2'(close_now | result_length) - 2'(drain_started);

      // Slot completion
      if (accept & last_q) begin
        pending <= 1'b1;
        last_bank <= slot_bank;
        if (~bundle_has_slot) begin
          open_base <= slot_bank;
        end
      end

      // Test result of the pending slot
      if (test_valid) begin
        pending <= 1'b0;
        if (result_first) begin
          joined <= 4'd1;
        end else if (result_length) begin
          joined <= 4'd0;
          open_flag0 <= 1'b1;
        end else if (result_fail) begin
          joined <= 4'd1;
          open_base <= last_bank;
          open_flag0 <= 1'b0;
        end else begin
          joined <= joined + 4'd1;
        end
      end

      // Close by a configuration header or a malformed slot
      if (accept & closes_q) begin
        joined <= 4'd0;
        open_flag0 <= 1'b1;
      end
    end
  end

  // The failed slot opens the next bundle as its slot 0, in the cycle of the close
  always_ff @(posedge clk) begin
    slot_index <= result_fail ? 3'd0 : joined[2:0];
    slot_delta <= (result_fail | result_first) ? 16'd0 : test_delta;
    if (close_now | result_length) begin
      close_count <= result_length ? joined + 4'd1 : joined;
      if (result_length) begin
        close_reason <= REASON_LENGTH;
      end else if (result_fail) begin
        close_reason <= REASON_CONTINUITY;
      end else begin
        close_reason <= close_reason_q;
      end
      close_base <= open_base;
      close_flag0 <= open_flag0;
    end
  end

  // Correlator beat pipeline, aligned with the read data of the previous slot
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= 4'd0;
      pipe_abort <= 4'd0;
    end else begin
      pipe_valid <= {pipe_valid[2:0], accept & correlated_q};
      pipe_abort <= {pipe_abort[2:0], accept & drops_slot_q};
    end
  end

  always_ff @(posedge clk) begin
    pipe_first <= {pipe_first[2:0], start_q};
    pipe_last <= {pipe_last[2:0], last_q};
    pipe_has_pred <= {pipe_has_pred[2:0], has_pred_q};
  end

  che_clock_gate hold_gate (
    .clk         (clk),
    .enable      (pipe_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    beat_hold <= beat_q;
  end

  assign cor_valid = pipe_valid[3];
  assign cor_first = pipe_first[3];
  assign cor_last = pipe_last[3];
  assign cor_has_pred = pipe_has_pred[3];
  assign cor_abort = pipe_abort[3];
  assign cor_cur = beat_hold;
  assign cor_pred = cr_rdata;

  // Configuration staging and commit
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_hdr_valid <= 1'b0;
      cfg_wt_valid <= 1'b0;
      commit_pending <= 1'b0;
      cfg_commit <= 1'b0;
      header_ok <= 1'b0;
    end else begin
      cfg_hdr_valid <= accept & header_q;
      cfg_wt_valid <= accept & weight_q & (config_index <= 5'd16);
      commit_pending <= accept & commits_q;
      cfg_commit <= commit_pending;
      if (cfg_hdr_valid) begin
        header_ok <= (cfg_hdr_len == 4'd2) | (cfg_hdr_len == 4'd4) | (cfg_hdr_len == 4'd8);
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_wt_index <= 4'(config_index - 5'd1);
  end

  assign cfg_hdr_len = beat_q[19:16];
  assign cfg_hdr_thresh = beat_q[15:0];
  assign cfg_wt_data = beat_q;

  // Results come only for a pending slot, and never meet a close by an accepted beat
  assert property (@(posedge clk) disable iff (rst) ~test_valid | (pending & ~(accept & (closes_q | last_q))))
    else $error("test result without a pending slot, or at a close");
`ifndef SYNTHESIS
  // The port rules bind in functional operation only. A scan shift leaves every flop undefined and the neighbours'
  // flops shift too, so the rules are out of force from the first cycle with scan_en high until the reset that
  // follows the shift.
  logic shift_seen;
  always_ff @(posedge clk) begin
    if (rst) begin
      shift_seen <= 1'b0;
    end else if (scan_en) begin
      shift_seen <= 1'b1;
    end
  end
  wire ports_free = scan_en | shift_seen;

  assert property (@(posedge clk) disable iff (rst | ports_free) ~s_axis_tready | s_axis_tvalid)
    else $error("s_axis_tvalid withdrawn before its beat was taken");
`endif
  assert property (@(posedge clk) disable iff (rst) ~(close_valid & length_close))
    else $error("two closes in one cycle");

endmodule
