// Drives m_axis_tlast unknown for ten cycles in mid-run, so the four-state check must fail

`timescale 1ns/1ps

module x_check_force;

  initial begin
    #1000;
    force x_check_tb.dut.m_axis_tlast = 1'bx;
    #9.04;
    release x_check_tb.dut.m_axis_tlast;
  end

endmodule
