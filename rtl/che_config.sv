// The configuration registers hold the bundle length, the continuity threshold and the 8x8 Wiener table.
// A configuration packet writes a staging copy, header first and then one group of four weights per beat, each
// group on its own gated clock. The active copy loads the whole staging copy in one cycle at the commit, so a
// packet that is cut short or runs long leaves the active configuration untouched.

module che_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Staging writes and commit
  input  logic         cfg_hdr_valid,
  input  logic [3:0]   cfg_hdr_len,
  input  logic [15:0]  cfg_hdr_thresh,
  input  logic         cfg_wt_valid,
  input  logic [3:0]   cfg_wt_index,
  input  logic [63:0]  cfg_wt_data,
  input  logic         cfg_commit,

  // Active configuration
  output logic [3:0]   cfg_len,
  output logic [15:0]  cfg_thresh,
  output logic [767:0] cfg_table
);

  logic         header_clk;
  logic         active_clk;
  logic [3:0]   staged_len;
  logic [15:0]  staged_thresh;
  logic [767:0] staged_table;

  // Staged header
  che_clock_gate header_gate (
    .clk         (clk),
    .enable      (cfg_hdr_valid),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    staged_len <= cfg_hdr_len;
    staged_thresh <= cfg_hdr_thresh;
  end

  // Staged weights, four per beat
  for (genvar beat = 0; beat < 16; beat++) begin : weight_beat
    logic        beat_enable;
    logic        beat_clk;
    logic [47:0] weights;

    assign beat_enable = cfg_wt_valid & (cfg_wt_index == 4'(beat));

    che_clock_gate gate (
      .clk         (clk),
      .enable      (beat_enable),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    // Lane bits 15:12 are ignored
    always_ff @(posedge beat_clk) begin
      for (int lane = 0; lane < 4; lane++) begin
        weights[12*lane +: 12] <= cfg_wt_data[16*lane +: 12];
      end
    end

    assign staged_table[48*beat +: 48] = weights;
  end

  // Active configuration, identity table after reset
  che_clock_gate active_gate (
    .clk         (clk),
    .enable      (cfg_commit | rst),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      cfg_len <= 4'd8;
      cfg_thresh <= 16'd0;
      for (int row = 0; row < 8; row++) begin
        for (int column = 0; column < 8; column++) begin
          cfg_table[12*(8*row + column) +: 12] <= (row == column) ? 12'd1024 : 12'd0;
        end
      end
    end else begin
      cfg_len <= staged_len;
      cfg_thresh <= staged_thresh;
      cfg_table <= staged_table;
    end
  end

endmodule
