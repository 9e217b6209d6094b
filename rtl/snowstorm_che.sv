// Snowstorm-CHE combines the channel estimates of a bundle of slots into one smoothed estimate per slot.
// Ingress beats are framed into slots and written to a ring of eight slot banks while the correlator tests each
// slot against the previous one. A closed bundle's phases are fitted, its Wiener weights are derotated, and the
// combiner reads all of its banks address by address to form the combined estimates, which egress rounds and
// sends ahead of the bundle's report packet.

module snowstorm_che #(
  parameter int COMBINE_TAPS = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [63:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // Reset
  logic          rst;
  logic          port_quiet;

  // Banks
  logic          wr_valid;
  logic [2:0]    wr_bank;
  logic [7:0]    wr_addr;
  logic [63:0]   wr_data;
  logic          cr_valid;
  logic [2:0]    cr_bank;
  logic [7:0]    cr_addr;
  logic [63:0]   cr_rdata;
  logic          alloc;
  logic          drop;
  logic [2:0]    next_bank;
  logic          next_bank_free;
  logic          cb_valid;
  logic [7:0]    cb_mask;
  logic [7:0]    cb_addr;
  logic          release_valid;
  logic [7:0]    release_mask;
  logic [7:0]    bank_req_valid;
  logic [7:0]    bank_req_write;
  logic [63:0]   bank_req_addr;
  logic [63:0]   bank_req_wdata;
  logic [511:0]  bank_rdata;

  // Correlator
  logic          cor_valid;
  logic          cor_first;
  logic          cor_last;
  logic          cor_has_pred;
  logic          cor_abort;
  logic [63:0]   cor_cur;
  logic [63:0]   cor_pred;
  logic          test_valid;
  logic          test_pass;
  logic [15:0]   test_delta;

  // Slots and closes
  logic          slot_valid;
  logic [2:0]    slot_index;
  logic [15:0]   slot_delta;
  logic          close_valid;
  logic [3:0]    close_count;
  logic [1:0]    close_reason;
  logic [2:0]    close_base;
  logic          close_flag0;

  // Configuration
  logic          cfg_hdr_valid;
  logic [3:0]    cfg_hdr_len;
  logic [15:0]   cfg_hdr_thresh;
  logic          cfg_wt_valid;
  logic [3:0]    cfg_wt_index;
  logic [63:0]   cfg_wt_data;
  logic          cfg_commit;
  logic [3:0]    cfg_len;
  logic [15:0]   cfg_thresh;
  logic [767:0]  cfg_table;

  // Fit and bundle record
  logic          fit_valid;
  logic [20:0]   fit_d20;
  logic [3:0]    fit_len;
  logic [2:0]    fit_base;
  logic          rec_valid;
  logic [3:0]    rec_len;
  logic [1:0]    rec_reason;
  logic [7:0]    rec_flags;
  logic [15:0]   rec_c16;
  logic [20:0]   rec_d20;
  logic [127:0]  rec_phase;
  logic          rec_pop;

  // Weights and drain
  logic          taps_idle;
  logic          bundle_start;
  logic [2:0]    bundle_base;
  logic [3:0]    bundle_len;
  logic [7:0]    row_ready;
  logic [1535:0] weights;
  logic          fold_busy;
  logic          drain_near_end;
  logic          drain_started;

  // Combined estimates
  logic          acc_valid;
  logic [31:0]   acc_i;
  logic [31:0]   acc_q;
  logic          acc_first;
  logic          acc_last;
  logic          acc_end;
  logic [5:0]    fifo_free;

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  che_reset_sync reset_sync (
    .clk        (core_clk),
    .rst_n_in   (core_rst_n),
    .rst        (rst),
    .port_quiet (port_quiet)
  );

  che_ingress ingress (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .port_quiet     (port_quiet),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .cr_valid       (cr_valid),
    .cr_bank        (cr_bank),
    .cr_addr        (cr_addr),
    .cr_rdata       (cr_rdata),
    .alloc          (alloc),
    .drop           (drop),
    .next_bank      (next_bank),
    .next_bank_free (next_bank_free),
    .cor_valid      (cor_valid),
    .cor_first      (cor_first),
    .cor_last       (cor_last),
    .cor_has_pred   (cor_has_pred),
    .cor_abort      (cor_abort),
    .cor_cur        (cor_cur),
    .cor_pred       (cor_pred),
    .test_valid     (test_valid),
    .test_pass      (test_pass),
    .test_delta     (test_delta),
    .slot_valid     (slot_valid),
    .slot_index     (slot_index),
    .slot_delta     (slot_delta),
    .close_valid    (close_valid),
    .close_count    (close_count),
    .close_reason   (close_reason),
    .close_base     (close_base),
    .close_flag0    (close_flag0),
    .cfg_hdr_valid  (cfg_hdr_valid),
    .cfg_hdr_len    (cfg_hdr_len),
    .cfg_hdr_thresh (cfg_hdr_thresh),
    .cfg_wt_valid   (cfg_wt_valid),
    .cfg_wt_index   (cfg_wt_index),
    .cfg_wt_data    (cfg_wt_data),
    .cfg_commit     (cfg_commit),
    .cfg_len        (cfg_len),
    .drain_near_end (drain_near_end),
    .drain_started  (drain_started),
    .fold_busy      (fold_busy)
  );

  che_config config_registers (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_hdr_valid  (cfg_hdr_valid),
    .cfg_hdr_len    (cfg_hdr_len),
    .cfg_hdr_thresh (cfg_hdr_thresh),
    .cfg_wt_valid   (cfg_wt_valid),
    .cfg_wt_index   (cfg_wt_index),
    .cfg_wt_data    (cfg_wt_data),
    .cfg_commit     (cfg_commit),
    .cfg_len        (cfg_len),
    .cfg_thresh     (cfg_thresh),
    .cfg_table      (cfg_table)
  );

  che_bank_ctrl bank_ctrl (
    .clk            (core_clk),
    .rst            (rst),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .cr_valid       (cr_valid),
    .cr_bank        (cr_bank),
    .cr_addr        (cr_addr),
    .cr_rdata       (cr_rdata),
    .alloc          (alloc),
    .drop           (drop),
    .next_bank      (next_bank),
    .next_bank_free (next_bank_free),
    .cb_valid       (cb_valid),
    .cb_mask        (cb_mask),
    .cb_addr        (cb_addr),
    .release_valid  (release_valid),
    .release_mask   (release_mask),
    .bank_req_valid (bank_req_valid),
    .bank_req_write (bank_req_write),
    .bank_req_addr  (bank_req_addr),
    .bank_req_wdata (bank_req_wdata),
    .bank_rdata     (bank_rdata)
  );

  // Slot banks
  for (genvar b = 0; b < 8; b++) begin : bank
    che_bank_ram ram (
      .clk       (core_clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .req_valid (bank_req_valid[b]),
      .req_write (bank_req_write[b]),
      .req_addr  (bank_req_addr[8*b +: 8]),
      .req_wdata (bank_req_wdata),
      .rdata     (bank_rdata[64*b +: 64])
    );
  end

  che_correlator correlator (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cor_valid    (cor_valid),
    .cor_first    (cor_first),
    .cor_last     (cor_last),
    .cor_has_pred (cor_has_pred),
    .cor_abort    (cor_abort),
    .cor_cur      (cor_cur),
    .cor_pred     (cor_pred),
    .cfg_thresh   (cfg_thresh),
    .test_valid   (test_valid),
    .test_pass    (test_pass),
    .test_delta   (test_delta)
  );

  che_drift_fit drift_fit (
    .clk          (core_clk),
    .rst          (rst),
    .slot_valid   (slot_valid),
    .slot_index   (slot_index),
    .slot_delta   (slot_delta),
    .close_valid  (close_valid),
    .close_count  (close_count),
    .close_reason (close_reason),
    .close_base   (close_base),
    .close_flag0  (close_flag0),
    .fit_valid    (fit_valid),
    .fit_d20      (fit_d20),
    .fit_len      (fit_len),
    .fit_base     (fit_base),
    .rec_valid    (rec_valid),
    .rec_len      (rec_len),
    .rec_reason   (rec_reason),
    .rec_flags    (rec_flags),
    .rec_c16      (rec_c16),
    .rec_d20      (rec_d20),
    .rec_phase    (rec_phase),
    .rec_pop      (rec_pop)
  );

  che_weight_gen weight_gen (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .fit_valid    (fit_valid),
    .fit_d20      (fit_d20),
    .fit_len      (fit_len),
    .fit_base     (fit_base),
    .cfg_table    (cfg_table),
    .taps_idle    (taps_idle),
    .bundle_start (bundle_start),
    .bundle_base  (bundle_base),
    .bundle_len   (bundle_len),
    .row_ready    (row_ready),
    .weights      (weights),
    .fold_busy    (fold_busy)
  );

  che_combiner #(
    .COMBINE_TAPS (COMBINE_TAPS)
  ) combiner (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .bundle_start   (bundle_start),
    .bundle_base    (bundle_base),
    .bundle_len     (bundle_len),
    .row_ready      (row_ready),
    .weights        (weights),
    .cb_valid       (cb_valid),
    .cb_mask        (cb_mask),
    .cb_addr        (cb_addr),
    .release_valid  (release_valid),
    .release_mask   (release_mask),
    .bank_rdata     (bank_rdata),
    .acc_valid      (acc_valid),
    .acc_i          (acc_i),
    .acc_q          (acc_q),
    .acc_first      (acc_first),
    .acc_last       (acc_last),
    .acc_end        (acc_end),
    .fifo_free      (fifo_free),
    .taps_idle      (taps_idle),
    .drain_near_end (drain_near_end),
    .drain_started  (drain_started)
  );

  che_egress egress (
    .clk           (core_clk),
    .rst           (rst),
    .port_quiet    (port_quiet),
    .acc_valid     (acc_valid),
    .acc_i         (acc_i),
    .acc_q         (acc_q),
    .acc_first     (acc_first),
    .acc_last      (acc_last),
    .acc_end       (acc_end),
    .fifo_free     (fifo_free),
    .rec_valid     (rec_valid),
    .rec_len       (rec_len),
    .rec_reason    (rec_reason),
    .rec_flags     (rec_flags),
    .rec_c16       (rec_c16),
    .rec_d20       (rec_d20),
    .rec_phase     (rec_phase),
    .rec_pop       (rec_pop),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
