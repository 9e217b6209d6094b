// Scan shift of every chain at the 10 ns shift clock

`timescale 1ns/10ps

module scan_shift_tb;

  // Chain lengths, inversions and the scan flops' outputs by position, written for the netlist under test
  `include "scan_shift_chains.svh"

  localparam int CYCLES = 2 * MAX_LENGTH + 16;

  logic        core_clk = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire  [1:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;

  snowstorm_che dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0)
  );

  always #5 core_clk = ~core_clk;

  // Reference shift register of each chain, fed with the same bits as scan_in
  logic [MAX_LENGTH-1:0] shifted [8];
  logic [31:0]           pattern [8];
  int                    edges = 0;
  int                    out_misses [8];
  int                    state_misses [8];

  always @(posedge core_clk) begin
    for (int c = 0; c < 8; c++) begin
      shifted[c] <= {shifted[c][MAX_LENGTH-2:0], scan_in[c]};
    end
    edges <= edges + 1;
  end

  // Checks before each new bit, on the falling edge
  // scan_out returns a bit after exactly the chain's length in edges, and every flop holds the bit of its
  // position in the chain order, so a swapped or missing flop fails as well as a broken link.
  initial begin
    logic [MAX_LENGTH-1:0] filled;
    logic [MAX_LENGTH-1:0] expected;
    logic [MAX_LENGTH-1:0] state;
    logic                  expected_out;
    int                    failed_chains;

    for (int c = 0; c < 8; c++) begin
      pattern[c] = 32'h1234_5678 * (c + 1) + 32'h9e37_79b9;
      out_misses[c] = 0;
      state_misses[c] = 0;
    end

    repeat (CYCLES) begin
      @(negedge core_clk);
      for (int c = 0; c < 8; c++) begin
        filled = ~({MAX_LENGTH{1'b1}} << (edges < chain_length(c) ? edges : chain_length(c)));
        expected = (shifted[c] ^ state_inverted(c)) & filled;
        state = chain_state(c);
        if ((state & filled) !== expected) begin
          if (state_misses[c] == 0) begin
            for (int k = 0; k < chain_length(c); k++) begin
              if (filled[k] && state[k] !== expected[k]) begin
                $display("chain %0d: position %0d holds %b after %0d edges, expected %b", c, k,
                         state[k], edges, expected[k]);
                break;
              end
            end
          end
          state_misses[c]++;
        end
        if (edges >= chain_length(c)) begin
          expected_out = shifted[c][chain_length(c)-1] ^ OUT_INVERTED[c];
          if (scan_out[c] !== expected_out) begin
            if (out_misses[c] == 0) begin
              $display("chain %0d: scan_out is %b after %0d edges, expected %b", c, scan_out[c], edges,
                       expected_out);
            end
            out_misses[c]++;
          end
        end

        // Next bit from a 32-bit Galois LFSR
        pattern[c] = (pattern[c] >> 1) ^ (pattern[c][0] ? 32'h8020_0003 : 32'h0);
        scan_in[c] = pattern[c][0];
      end
    end

    failed_chains = 0;
    for (int c = 0; c < 8; c++) begin
      $display("chain %0d: %0d flops, scan_out %0d misses, flop states %0d misses", c, chain_length(c),
               out_misses[c], state_misses[c]);
      if (out_misses[c] != 0 || state_misses[c] != 0) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS after %0d edges", edges);
    end else begin
      $display("SCAN SHIFT FAIL in %0d of 8 chains", failed_chains);
    end
    $finish;
  end

endmodule
