module top_record_fifo (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ports_open,
  input  logic        logic_rst_n,
  input  logic        rec_valid,
  input  logic [45:0] rec_data,
  input  logic        rec_last,
  output logic        rec_ready,
  input  logic [1:0]  test_flags,
  input  logic        summary_write,
  input  logic [45:0] summary_data,
  output logic        m_axis_det_tvalid,
  input  logic        m_axis_det_tready,
  output logic [63:0] m_axis_det_tdata,
  output logic        m_axis_det_tuser,
  output logic        m_axis_det_tlast,
  output logic        summary_left
);

  // write side; the tile's error flags go into the summary from the angle partition
  logic        angle_write;
  logic        write_enable;
  logic        write_marker;
  logic [45:0] angle_record;
  logic [45:0] write_data;
  logic [5:0]  write_ptr_q;
  logic [5:0]  read_ptr_q;
  logic [31:0] marker_q;

  assign angle_write = rec_valid & rec_ready;
  assign write_enable = angle_write | summary_write;
  assign write_marker = summary_write | rec_last;
  assign angle_record = rec_last ? (rec_data | {6'd0, test_flags, 38'd0}) : rec_data;
  assign write_data = summary_write ? summary_data : angle_record;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      write_ptr_q <= '0;
    end else if (write_enable) begin
      write_ptr_q <= write_ptr_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      marker_q[write_ptr_q[4:0]] <= write_marker;
    end
  end

  // read side: one read in flight, a two-entry buffer and the output register
  logic        issue;
  logic [45:0] read_data;
  logic [5:0]  occupancy;
  logic        fetch_q;
  logic        fetch_last_q;
  logic [1:0]  entry_valid_q;
  logic [1:0]  entry_last_q;
  logic [45:0] entry_data_q [2];
  logic        oldest_q;
  logic        free_entry;
  logic        buffer_empty;
  logic        out_free;
  logic        bypass;
  logic        push;
  logic        pop;
  logic        out_load;
  logic [45:0] out_next_data;
  logic        out_next_last;
  logic        out_valid_q;
  logic        out_last_q;
  logic [45:0] out_data_q;

  // A read is issued only while the buffer and the output register keep a place
  // for its word through two cycles without a transfer, so the read and its clock
  // gate come from flops alone. A word in the buffer implies one in the output register.
  assign occupancy = write_ptr_q - read_ptr_q;
  assign issue = (occupancy != 6'd0) & ~((|entry_valid_q) & (fetch_q | (&entry_valid_q)));

  record_ram u_record_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_ptr_q[4:0]),
    .write_data    (write_data),
    .read_enable   (issue),
    .read_address  (read_ptr_q[4:0]),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      read_ptr_q <= '0;
      fetch_q <= 1'b0;
    end else begin
      read_ptr_q <= read_ptr_q + 6'(issue);
      fetch_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_last_q <= marker_q[read_ptr_q[4:0]];
    end
  end

  // Every word read is written into the free entry and is marked valid there only
  // when it does not go straight to the output register, so the entries' enables
  // come from flops.
  assign out_free = ~out_valid_q | m_axis_det_tready;
  assign buffer_empty = ~entry_valid_q[oldest_q];
  assign free_entry = oldest_q ^ entry_valid_q[oldest_q];
  assign bypass = out_free & buffer_empty;
  assign push = fetch_q & ~bypass;
  assign pop = out_free & ~buffer_empty;

  always_ff @(posedge clk) begin
    if (fetch_q) begin
      entry_data_q[free_entry] <= read_data;
      entry_last_q[free_entry] <= fetch_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!ports_open) begin
      entry_valid_q <= '0;
      oldest_q <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push && free_entry == 1'(i)) begin
          entry_valid_q[i] <= 1'b1;
        end else if (pop && oldest_q == 1'(i)) begin
          entry_valid_q[i] <= 1'b0;
        end
      end
      oldest_q <= oldest_q ^ pop;
    end
  end

  // output register; the port closes straight from the synchronizer
  always_ff @(posedge clk) begin
    if (!ports_open) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= ~buffer_empty | fetch_q;
    end
  end

  // load enabled by the port, selected by flops
  assign out_load = out_free & (~buffer_empty | fetch_q);
  assign out_next_data = buffer_empty ? read_data : entry_data_q[oldest_q];
  assign out_next_last = buffer_empty ? fetch_last_q : entry_last_q[oldest_q];

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      out_last_q <= 1'b0;
    end else if (out_load) begin
      out_last_q <= out_next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= out_next_data;
    end
  end

  assign m_axis_det_tvalid = out_valid_q;
  assign m_axis_det_tdata = {18'd0, out_data_q};
  assign m_axis_det_tuser = out_last_q;
  assign m_axis_det_tlast = out_last_q;

  // summary transfer, registered for the sequencer
  logic summary_sent_q;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      summary_sent_q <= 1'b0;
    end else begin
      summary_sent_q <= out_valid_q & m_axis_det_tready & out_last_q;
    end
  end

  assign summary_left = summary_sent_q;

  // Hits may fill 31 entries, so a summary always finds one. The ready flop
  // looks one cycle ahead: at 31 entries it opens only for a summary that is
  // already waiting, since that one cannot change before it is taken.
  function automatic logic ready_after(input logic [5:0] count, input logic write, input logic read,
                                       input logic summary);
    logic [5:0] count_next;
    count_next = count + 6'(write) - 6'(read);
    return (count_next <= 6'd30) | ((count_next == 6'd31) & summary);
  endfunction

  logic summary_waiting;

  assign summary_waiting = rec_valid & rec_last & ~rec_ready;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= ready_after(occupancy, write_enable, issue, summary_waiting);
    end
  end

  // The checks start once reset has acted: before that the state is arbitrary. The flag
  // feeds nothing but the assertions, so synthesis removes it.
  // verilator lint_off PROCASSINIT
  logic checks_on = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  no_write_clash : assert property (@(posedge clk) disable iff (!checks_on || !logic_rst_n) !(summary_write && angle_write));
  no_overflow : assert property (@(posedge clk) disable iff (!checks_on || !logic_rst_n) occupancy <= 6'd32);
  no_buffer_overrun : assert property (@(posedge clk) disable iff (!checks_on || !ports_open) !(push && entry_valid_q[free_entry]));

endmodule
