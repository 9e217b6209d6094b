// One slot bank: registered request, SRAM macro behind its own clock gate, and read capture register

module che_bank_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic [63:0] rdata
);

  logic        valid_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_q;
  logic        ram_enable;
  logic [63:0] ram_rdata;
  logic        capture_clk;
  logic        ram_clk;

  // Request registers at the bank end of the wires
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      valid_q <= req_valid;
      read_q <= valid_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= req_write;
    addr_q <= req_addr;
    wdata_q <= req_wdata;
  end

  // Chip enable is held low during scan shift
  assign ram_enable = valid_q & ~scan_en;

  // Bank clock
  // The macro's clock pin toggles only in a cycle that reads or writes it: the edge that ends a cycle with a
  // registered request, which is the edge at which the macro samples it. The test enable opens the gate
  // during scan shift, when the chip enable is held low.
  che_clock_gate ram_gate (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram_256x64 ram (
    .rd_out  (ram_rdata),
    .addr_in (addr_q),
    .we_in   (write_q),
    .wd_in   (wdata_q),
    .clk     (ram_clk),
    .ce_in   (ram_enable)
  );

  // Read capture
  che_clock_gate capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= ram_rdata;
  end

endmodule
