// Ingress port assertion around a scan shift

module port_assertion_tb;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic [63:0] s_axis_tdata = 64'd0;
  logic [1:0]  s_axis_tuser = 2'd0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;

  snowstorm_che dut (.*);

  always #1 core_clk = ~core_clk;

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reset_block();
    core_rst_n = 1'b0;
    cycles(6);
    core_rst_n = 1'b1;
    cycles(8);
  endtask

  // Offer an outside beat, and take tvalid away in the cycle in which tready is high
  task automatic withdraw(input string stage);
    $display("stage %s", stage);
    s_axis_tuser = 2'b00;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b1;
    for (int wait_cycles = 0; !s_axis_tready; wait_cycles++) begin
      if (wait_cycles == 2000) begin
        $fatal(1, "s_axis_tready never rose at stage %s", stage);
      end
      cycles(1);
    end
    s_axis_tvalid = 1'b0;
    cycles(4);
  endtask

  task automatic shift(input int count);
    $display("stage shift");
    scan_en = 1'b1;
    repeat (count) begin
      s_axis_tvalid = 1'($urandom);
      s_axis_tdata = {$urandom, $urandom};
      s_axis_tuser = 2'($urandom);
      s_axis_tlast = 1'($urandom);
      m_axis_tready = 1'($urandom);
      scan_in = 8'($urandom);
      cycles(1);
    end
    scan_en = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
  endtask

  initial begin
    string test_case;

    if (!$value$plusargs("case=%s", test_case)) begin
      $fatal(1, "no +case given");
    end
    cycles(2);
    reset_block();

    // Each case ends with the withdrawal that the assertion must catch, if any
    case (test_case)
      "functional": begin
        withdraw("functional");
      end
      "shift": begin
        cycles(20);
        shift(200);
        withdraw("after shift, before reset");
        cycles(20);
      end
      "shift_reset": begin
        shift(200);
        withdraw("after shift, before reset");
        reset_block();
        withdraw("after the reset that follows the shift");
      end
      default: $fatal(1, "unknown case %s", test_case);
    endcase
    $display("done");
    $finish;
  end

endmodule
