// Four-state run from power-up: no control output may be unknown once reset has been sampled

`timescale 1ns/1ps

module x_check_tb;

  // Configuration packet and four slots of the steady 2-slot case: two bundles and their reports
  localparam string CASE_FILE = "tests/cases/steady2.in.hex";
  localparam int    BEATS = 17 + 4 * 256;
  localparam int    OUTPUT_BEATS = 2 * (2 * 512 + 4);
  localparam int    CYCLE_LIMIT = 8000;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire  [1:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire  [7:0]  scan_out;

  snowstorm_che dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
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

  // core_clk at 1,105.92 MHz
  always #0.452 core_clk = ~core_clk;

  logic [79:0] beats [0:BEATS];
  int          cycles = 0;
  int          reset_sampled = 0;
  int          accepted = 0;
  int          delivered = 0;
  int          checked_cycles = 0;
  int          unknown_cycles = 0;
  int          unknown_by_output [6];
  logic [5:0]  unknown_now;
  string       misses = "";

  function automatic string output_name(int index);
    case (index)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      2: return "m_axis_tlast";
      3: return "m_axis_tuser";
      4: return "scan_out";
      default: return "m_axis_tdata with m_axis_tvalid high";
    endcase
  endfunction

  // Transfers count from the first edge after reset was sampled, as the ports hold power-up values before it
  always @(posedge core_clk) begin
    cycles <= cycles + 1;
    if (core_rst_n === 1'b0) begin
      reset_sampled <= 1;
    end
    if (reset_sampled && s_axis_tvalid && s_axis_tready === 1'b1) begin
      accepted <= accepted + 1;
    end
    if (reset_sampled && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      delivered <= delivered + 1;
    end
  end

  // Outputs settle after the rising edge and are judged before the next one. The reduction gives x for any
  // unknown or floating bit, where Icarus 13's $isunknown misreads a concatenation.
  always @(negedge core_clk) begin
    if (reset_sampled) begin
      checked_cycles++;
      unknown_now = {m_axis_tvalid === 1'b1 && ^m_axis_tdata === 1'bx, ^scan_out === 1'bx,
                     ^m_axis_tuser === 1'bx, ^m_axis_tlast === 1'bx, ^m_axis_tvalid === 1'bx,
                     ^s_axis_tready === 1'bx};
      for (int index = 0; index < 6; index++) begin
        unknown_by_output[index] += unknown_now[index];
      end
      if (unknown_now != 6'd0) begin
        if (unknown_cycles < 5) begin
          $display("cycle %0d: s_axis_tready %b, m_axis_tvalid %b, tlast %b, tuser %b, scan_out %b, tdata %h",
                   cycles, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, scan_out, m_axis_tdata);
        end
        unknown_cycles++;
      end
    end
  end

  // Beats on the falling edge, each held until it is accepted, after its pre-gap
  initial begin
    $readmemh(CASE_FILE, beats, 0, BEATS);
    if (^beats[BEATS] === 1'bx) begin
      $display("X CHECK FAIL: %s holds fewer than %0d beats", CASE_FILE, BEATS);
      $finish;
    end
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int index = 1; index <= BEATS; index++) begin
      repeat (beats[index][79:68]) @(negedge core_clk);
      s_axis_tdata = beats[index][63:0];
      s_axis_tuser = beats[index][65:64];
      s_axis_tlast = beats[index][66];
      s_axis_tvalid = 1'b1;
      @(posedge core_clk);
      while (s_axis_tready !== 1'b1) begin
        @(posedge core_clk);
      end
      @(negedge core_clk);
      s_axis_tvalid = 1'b0;
    end
  end

  initial begin
    for (int index = 0; index < 6; index++) begin
      unknown_by_output[index] = 0;
    end
    wait (delivered == OUTPUT_BEATS || cycles == CYCLE_LIMIT);
    @(negedge core_clk);
    if (unknown_cycles != 0) begin
      for (int index = 0; index < 6; index++) begin
        if (unknown_by_output[index] != 0) begin
          misses = {misses, misses == "" ? "" : ", ", $sformatf("%0s in %0d", output_name(index),
                                                                 unknown_by_output[index])};
        end
      end
      $display("X CHECK FAIL: unknown outputs in %0d of %0d cycles after reset (%0s)", unknown_cycles,
               checked_cycles, misses);
    end else if (delivered != OUTPUT_BEATS) begin
      $display("X CHECK FAIL: %0d of %0d input beats taken and %0d of %0d output beats sent in %0d cycles",
               accepted, BEATS, delivered, OUTPUT_BEATS, cycles);
    end else begin
      $display("X CHECK PASS: control outputs known in all %0d cycles after reset, %0d input and %0d output beats",
               checked_cycles, accepted, delivered);
    end
    $finish;
  end

endmodule
