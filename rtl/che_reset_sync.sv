// Reset pipeline for core_rst_n, with the port quiet signal

module che_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst,
  output logic port_quiet
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // The ports go quiet from the first stage, ahead of the logic. Stage 2 is included so that a
  // one-cycle reset pulse cannot reopen the ports before the logic has been reset.
  assign rst = ~stage3;
  assign port_quiet = ~(stage1 & stage2 & stage3);

endmodule
