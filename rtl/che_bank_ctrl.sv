// Bank control keeps the ring of eight slot banks and steers the three requesters to them.
// A ring pointer names the next bank for an arriving slot, and a held flag keeps a bank from the ingress until
// the last read of its bundle's drain. Requests pass here without a register, since every requester registers
// its own request and each bank registers it again at its end of the wire. The correlator's read data returns
// through a registered mux, CR_LATENCY cycles after its request.

module che_bank_ctrl (
  input  logic         clk,
  input  logic         rst,

  // Ingress writer and correlator reads
  input  logic         wr_valid,
  input  logic [2:0]   wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [63:0]  wr_data,
  input  logic         cr_valid,
  input  logic [2:0]   cr_bank,
  input  logic [7:0]   cr_addr,
  output logic [63:0]  cr_rdata,

  // Ring
  input  logic         alloc,
  input  logic         drop,
  output logic [2:0]   next_bank,
  output logic         next_bank_free,

  // Combiner reads and release
  input  logic         cb_valid,
  input  logic [7:0]   cb_mask,
  input  logic [7:0]   cb_addr,
  input  logic         release_valid,
  input  logic [7:0]   release_mask,

  // Bank requests and read data
  output logic [7:0]   bank_req_valid,
  output logic [7:0]   bank_req_write,
  output logic [63:0]  bank_req_addr,
  output logic [63:0]  bank_req_wdata,
  input  logic [511:0] bank_rdata
);

  // Bank read latency plus the registered correlator mux
  localparam int CR_LATENCY = 4;

  logic [7:0] held;
  logic [7:0] held_next;
  logic [7:0] write_hit;
  logic [7:0] correlator_hit;
  logic [7:0] combiner_hit;
  logic [2:0] cr_bank_delay [CR_LATENCY-1];

  // Ring pointer and held flags
  always_comb begin
    held_next = held;
    if (release_valid) begin
      held_next = held_next & ~release_mask;
    end
    if (alloc) begin
      held_next[next_bank] = 1'b1;
    end
    if (drop) begin
      held_next[next_bank - 3'd1] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 8'd0;
      next_bank <= 3'd0;
    end else begin
      held <= held_next;
      if (alloc) begin
        next_bank <= next_bank + 3'd1;
      end else if (drop) begin
        next_bank <= next_bank - 3'd1;
      end
    end
  end

  assign next_bank_free = ~held[next_bank];

  // Request steering
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_hit[b] = wr_valid & (wr_bank == 3'(b));
      correlator_hit[b] = cr_valid & (cr_bank == 3'(b));
      combiner_hit[b] = cb_valid & cb_mask[b];
      bank_req_valid[b] = write_hit[b] | correlator_hit[b] | combiner_hit[b];
      bank_req_write[b] = write_hit[b];
      if (write_hit[b]) begin
        bank_req_addr[8*b +: 8] = wr_addr;
      end else if (correlator_hit[b]) begin
        bank_req_addr[8*b +: 8] = cr_addr;
      end else begin
        bank_req_addr[8*b +: 8] = cb_addr;
      end
    end
  end

  assign bank_req_wdata = wr_data;

  // Correlator read data mux
  always_ff @(posedge clk) begin
    cr_bank_delay[0] <= cr_bank;
    for (int stage = 1; stage < CR_LATENCY - 1; stage++) begin
      cr_bank_delay[stage] <= cr_bank_delay[stage - 1];
    end
    cr_rdata <= bank_rdata[64*cr_bank_delay[CR_LATENCY-2] +: 64];
  end

  // Each bank serves at most one requester in a cycle
  for (genvar b = 0; b < 8; b++) begin : bank_check
    assert property (@(posedge clk) disable iff (rst)
                     ~((write_hit[b] & correlator_hit[b]) | (write_hit[b] & combiner_hit[b]) | (correlator_hit[b] & combiner_hit[b])))
      else $error("bank %0d has more than one request in a cycle", b);
  end

  // A slot never takes a held bank, and only held banks are released
  assert property (@(posedge clk) disable iff (rst) ~alloc | (next_bank_free & ~drop))
    else $error("bank %0d taken while held", next_bank);
  assert property (@(posedge clk) disable iff (rst) ~drop | held[next_bank - 3'd1])
    else $error("drop of a free bank %0d", next_bank - 3'd1);
  assert property (@(posedge clk) disable iff (rst) ~release_valid | ((release_mask & ~held) == 8'd0))
    else $error("release of a free bank, mask %b", release_mask);

endmodule
