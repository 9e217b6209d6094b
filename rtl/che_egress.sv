// Egress of combined estimates and bundle reports. Estimates are rounded and saturated to 16-bit I and Q,
// queued in a 32-entry FIFO whose free count gives the combiner its read credit, and sent on the AXI4-Stream
// master. After the last estimate of a bundle the report of the bundle record head follows, and the next
// bundle's estimates wait in the FIFO behind it. Only the two output registers see m_axis_tready, and the
// FIFO is popped into them only while one of them is empty.

module che_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_quiet,

  input  logic         acc_valid,
  input  logic [31:0]  acc_i,
  input  logic [31:0]  acc_q,
  input  logic         acc_first,
  input  logic         acc_last,
  input  logic         acc_end,
  output logic [5:0]   fifo_free,

  input  logic         rec_valid,
  input  logic [3:0]   rec_len,
  input  logic [1:0]   rec_reason,
  input  logic [7:0]   rec_flags,
  input  logic [15:0]  rec_c16,
  input  logic [20:0]  rec_d20,
  input  logic [127:0] rec_phase,
  output logic         rec_pop,

  output logic [31:0]  m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // Input register
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic        in_end;
  logic [31:0] in_i;
  logic [31:0] in_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_end <= 1'b0;
    end else begin
      in_valid <= acc_valid;
      in_first <= acc_first;
      in_last <= acc_last;
      in_end <= acc_end;
    end
  end

  always_ff @(posedge clk) begin
    in_i <= acc_i;
    in_q <= acc_q;
  end

  // Rounding to nearest, ties toward plus infinity, and saturation
  function automatic logic [15:0] round_saturate(input logic [31:0] value);
    logic signed [22:0] scaled;
    scaled = 23'(($signed(value) + 33'sd512) >>> 10);
    if (scaled > 23'sd32767) begin
      round_saturate = 16'h7fff;
    end else if (scaled < -23'sd32768) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = scaled[15:0];
    end
  endfunction

  logic        rounded_valid;
  logic        rounded_first;
  logic        rounded_last;
  logic        rounded_end;
  logic [31:0] rounded_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      rounded_valid <= 1'b0;
      rounded_first <= 1'b0;
      rounded_last <= 1'b0;
      rounded_end <= 1'b0;
    end else begin
      rounded_valid <= in_valid;
      rounded_first <= in_first;
      rounded_last <= in_last;
      rounded_end <= in_end;
    end
  end

  always_ff @(posedge clk) begin
    rounded_data <= {round_saturate(in_q), round_saturate(in_i)};
  end

  // Estimate FIFO, entry {end of bundle, last, first, data}
  logic [34:0] fifo_entry [32];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  fifo_count;
  logic [34:0] head;
  logic        pop;

  assign head = fifo_entry[read_pointer];

  always_ff @(posedge clk) begin
    if (rounded_valid) begin
      fifo_entry[write_pointer] <= {rounded_end, rounded_last, rounded_first, rounded_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (rounded_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      fifo_count <= fifo_count + (rounded_valid ? 6'd1 : 6'd0) - (pop ? 6'd1 : 6'd0);
    end
  end

  // Free entries for the combiner's credit
  // An estimate is counted from the cycle after it reaches the input register until it leaves the FIFO.
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_free <= 6'd32;
    end else begin
      fifo_free <= fifo_free - (in_valid ? 6'd1 : 6'd0) + (pop ? 6'd1 : 6'd0);
    end
  end

  // Report beats
  logic        reporting;
  logic [3:0]  report_index;
  logic [31:0] report_beat;
  logic [19:0] report_scaled;
  logic        report_last;
  logic        push_report;
  logic [2:0]  report_slot;
  logic [15:0] report_phase;
  logic [19:0] drift_rounded;
  logic [31:0] header_beat;

  assign report_last = report_index == rec_len + 4'd1;
  assign report_slot = 3'(report_index - 4'd1);
  assign report_phase = rec_phase[16 * report_slot +: 16];
  assign drift_rounded = rec_d20[19:0] + 20'd8;
  assign header_beat = {16'd0, rec_flags, 2'b00, rec_reason, rec_len};

  always_ff @(posedge clk) begin
    if (rst) begin
      reporting <= 1'b0;
      report_index <= '0;
      rec_pop <= 1'b0;
    end else begin
      rec_pop <= push_report & report_last;
      if (pop & head[34]) begin
        reporting <= 1'b1;
      end else if (push_report & report_last) begin
        reporting <= 1'b0;
      end
      if (push_report) begin
        report_index <= report_last ? 4'd0 : report_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~reporting | (report_index == 4'd0 & ~push_report)) begin
      report_beat <= header_beat;
    end else if (push_report) begin
      if (report_index == 4'd0) begin
        report_beat <= {drift_rounded[19:4], rec_c16};
      end else begin
        report_beat <= {rec_c16 + report_scaled[19:4], report_phase};
      end
    end
  end

  // Reset, as an unknown power-up value reaches a report beat in the gate netlist
  always_ff @(posedge clk) begin
    if (rst) begin
      report_scaled <= '0;
    end else if (push_report) begin
      if (report_index == 4'd0) begin
        report_scaled <= 20'd8;
      end else begin
        report_scaled <= report_scaled + rec_d20[19:0];
      end
    end
  end

  // Output registers
  // The skid register takes a beat pushed while the presented beat waits, so a push needs only one of the
  // two registers free and never depends on this cycle's m_axis_tready.
  logic        out_valid;
  logic [31:0] out_data;
  logic [1:0]  out_user;
  logic        out_last;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic [1:0]  skid_user;
  logic        skid_last;
  logic        room;
  logic        push;
  logic [31:0] push_data;
  logic [1:0]  push_user;
  logic        push_last;
  logic        accept;

  assign room = ~(out_valid & skid_valid);
  assign pop = room & ~reporting & (fifo_count != 6'd0);
  assign push_report = room & reporting & rec_valid;
  assign push = pop | push_report;
  assign push_data = reporting ? report_beat : head[31:0];
  assign push_user = reporting ? 2'b10 : {1'b0, head[32]};
  assign push_last = reporting ? report_last : head[33];
  assign accept = out_valid & m_axis_tready & ~port_quiet;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_user <= '0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (~out_valid | accept) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        out_data <= skid_data;
        out_user <= skid_user;
        out_last <= skid_last;
        skid_valid <= push;
      end else if (push) begin
        out_valid <= 1'b1;
        out_data <= push_data;
        out_user <= push_user;
        out_last <= push_last;
      end else begin
        out_valid <= 1'b0;
        out_data <= '0;
        out_user <= '0;
        out_last <= 1'b0;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= push_data;
      skid_user <= push_user;
      skid_last <= push_last;
    end
  end

  // Port
  assign m_axis_tvalid = out_valid & ~port_quiet;
  assign m_axis_tdata = out_data & {32{~port_quiet}};
  assign m_axis_tuser = out_user & {2{~port_quiet}};
  assign m_axis_tlast = out_last & ~port_quiet;

  // Invariants
  assert property (@(posedge clk) disable iff (rst) ~rounded_valid | pop | (fifo_count != 6'd32));
  assert property (@(posedge clk) disable iff (rst) ~in_valid | pop | (fifo_free != 6'd0));
  assert property (@(posedge clk) disable iff (rst) ~skid_valid | out_valid);

endmodule
