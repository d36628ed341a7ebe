// Staging FIFO of one lane: 128 entries of 128 bits in two register files,
// written on core_clk from the lane's records and read on host_clk into the
// lane's line register. The write side publishes a Gray count of complete
// records, so a record is never seen in part, and the read side takes each
// record's length from its header and returns a Gray entry pointer. Both
// counts step by one. In a host reset the read side keeps running as a flush
// that discards every record published before the reset ended.
//
// Each closing line that counts in the lane ends in one of two toggles of its
// column: batch_toggle when it is granted to tx, batch_lost_toggle when a host
// reset drops or discards it. A record published before the last core reset
// (old) belongs to no batch end that the lane still waits for: its closing
// line toggles batch_old_toggle when it is granted, and nothing when lost.
module rxc_staging
  import rxc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         core_clear,
  input  logic         core_ready,
  input  logic         out_valid,
  input  logic         out_last,
  input  logic [127:0] out_data,
  output logic [7:0]   stg_free,

  input  logic         host_clk,
  input  logic         host_reset_n,
  input  logic         host_clear,
  input  logic         host_ready,
  input  logic         scan_en,
  output logic         line_ready,
  output logic [41:0]  line_address,
  output logic [5:0]   line_last,
  output logic [511:0] line_data,
  input  logic         line_grant,
  output logic [COLUMNS-1:0] batch_toggle,
  output logic [COLUMNS-1:0] batch_lost_toggle,
  output logic         batch_old_toggle,
  output logic         loss_toggle
);

  // write side
  logic         entry_valid;
  logic         entry_last;
  logic [127:0] entry_data;
  logic         write_enable;
  logic [7:0]   write_pointer;
  logic [7:0]   write_pointer_next;
  logic [7:0]   write_pointer_after;
  logic [7:0]   boundary_pointer;
  logic [6:0]   published;
  logic [6:0]   published_next;
  logic [6:0]   published_gray;
  logic [7:0]   read_pointer_seen;

  // read side
  logic [6:0]   published_seen;
  logic [6:0]   records_read;
  logic [6:0]   flush_target;
  logic [7:0]   read_pointer;
  logic [7:0]   read_pointer_next;
  logic [7:0]   read_gray;
  logic         data_phase;
  logic [2:0]   data_index;
  logic [2:0]   data_count;
  logic         record_done;
  logic         at_boundary;
  logic         flush_complete;
  logic         discard;
  logic         flushing;
  logic         slot_open;
  logic         issue_header;
  logic         issue_data;
  logic         read_enable;
  logic [127:0] read_data;
  logic         header_landing;
  logic         data_landing;
  logic         landing_discard;
  logic [1:0]   landing_quarter;
  logic         loss;
  logic         loss_reported;

  // records published before the last core reset
  logic         core_reset_seen_n;
  logic [6:0]   old_left;
  logic         issue_old;
  logic         landing_old;
  logic         next_old;
  logic         slot_old;
  logic         landing_batch_end;
  logic [1:0]   landing_column;
  logic [COLUMNS-1:0] lost;

  // line register
  logic         slot_live;
  logic         next_load;
  logic [3:0]   quarter_load;
  logic         next_clk;
  logic         slot_clk;
  logic         next_valid;
  logic [41:0]  next_address;
  logic [5:0]   next_last;
  logic         next_batch_end;
  logic [1:0]   next_column;
  logic         slot_busy;
  logic [2:0]   slot_filled;
  logic         slot_batch_end;
  logic [1:0]   slot_column;

  // The lane's record outputs land in flops in the band by the lane.
  always_ff @(posedge core_clk) begin
    entry_valid <= out_valid;
    entry_last <= out_last;
    entry_data <= out_data;
  end

  // Write side. A core reset alone winds the pointer back to the last
  // published record boundary, so a partial record is written over later.
  assign write_enable = entry_valid && core_ready && core_reset_n;
  assign write_pointer_next = write_pointer + 8'd1;
  assign write_pointer_after = write_enable ? write_pointer_next : write_pointer;
  assign published_next = published + 7'd1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      write_pointer <= '0;
      boundary_pointer <= '0;
      published <= '0;
      published_gray <= '0;
    end else if (!core_reset_n) begin
      write_pointer <= boundary_pointer;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      if (entry_last) begin
        boundary_pointer <= write_pointer_next;
        published <= published_next;
        published_gray <= published_next ^ (published_next >> 1);
      end
    end
  end

  rxc_gray_sync #(
    .WIDTH (8)
  ) u_read_pointer_sync (
    .clk    (core_clk),
    .gray   (read_gray),
    .binary (read_pointer_seen)
  );

  // The entry in the lane's record register counts as used already, so
  // that stg_free sees an entry two cycles after the lane presented it.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !core_ready) begin
      stg_free <= '0;
    end else begin
      stg_free <= 8'(STAGING_ENTRIES) - (write_pointer_after - read_pointer_seen);
    end
  end

  // two macros side by side
  rxc_sram_128x64 u_sram_low (
    .wclk  (core_clk),
    .wen   (write_enable),
    .waddr (write_pointer[6:0]),
    .wdata (entry_data[63:0]),
    .rclk  (host_clk),
    .ren   (read_enable),
    .raddr (read_pointer[6:0]),
    .rdata (read_data[63:0])
  );

  rxc_sram_128x64 u_sram_high (
    .wclk  (core_clk),
    .wen   (write_enable),
    .waddr (write_pointer[6:0]),
    .wdata (entry_data[127:64]),
    .rclk  (host_clk),
    .ren   (read_enable),
    .raddr (read_pointer[6:0]),
    .rdata (read_data[127:64])
  );

  // Read side. A record is its header and then data_count data entries; the
  // count is known from the header by the time the second data entry is due.
  rxc_gray_sync #(
    .WIDTH (7)
  ) u_published_sync (
    .clk    (host_clk),
    .gray   (published_gray),
    .binary (published_seen)
  );

  assign record_done = data_phase && data_index != 3'd0 && data_index == data_count;
  assign at_boundary = !data_phase || record_done;
  assign flush_complete = at_boundary && records_read == flush_target;
  assign discard = !host_reset_n || (flushing && !flush_complete);

  // The first data entry needs the line register, which is free or is
  // being granted this cycle; a flush needs nothing.
  assign slot_open = !slot_busy || line_grant;
  assign issue_header = host_ready && at_boundary && published_seen != records_read;
  assign issue_data = host_ready && data_phase && !record_done && (data_index != 3'd0 || discard || slot_open);
  assign read_enable = issue_header || (issue_data && !discard);
  assign read_pointer_next = read_pointer + 8'd1;

  // The core reset, seen on host_clk. The write side publishes nothing while
  // it lasts and for many cycles after, so the records published when the
  // read side sees it are exactly those of before the reset: they are old.
  rxc_sync u_core_reset_sync (
    .clk (host_clk),
    .d   (core_reset_n),
    .q   (core_reset_seen_n)
  );

  assign issue_old = !core_reset_seen_n || old_left != 7'd0;

  // A discarded record, or a line lost from the line register in the first
  // cycle of a host reset, is reported once per flush.
  assign loss = (discard && issue_header) || (!host_reset_n && !flushing && (slot_busy || next_valid || data_landing || (data_phase && !record_done)));

  // crossing state, cleared only by the joint clear
  always_ff @(posedge host_clk) begin
    if (host_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
      records_read <= '0;
      flush_target <= '0;
      data_phase <= 1'b0;
      data_index <= '0;
      data_count <= '0;
      flushing <= 1'b0;
      header_landing <= 1'b0;
      landing_old <= 1'b0;
      data_landing <= 1'b0;
      landing_discard <= 1'b0;
      landing_quarter <= '0;
      loss_reported <= 1'b0;
      loss_toggle <= 1'b0;
      batch_toggle <= '0;
      batch_lost_toggle <= '0;
      batch_old_toggle <= 1'b0;
      old_left <= '0;
    end else begin
      if (!core_reset_seen_n) begin
        old_left <= published_seen - records_read - 7'(issue_header);
      end else if (issue_header && old_left != 7'd0) begin
        old_left <= old_left - 7'd1;
      end
      if (issue_header || issue_data) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      if (issue_header) begin
        records_read <= records_read + 7'd1;
        data_phase <= 1'b1;
        data_index <= '0;
      end else if (issue_data) begin
        data_index <= data_index + 3'd1;
      end else if (record_done) begin
        data_phase <= 1'b0;
      end
      if (header_landing) begin
        data_count <= {1'b0, read_data[REC_LAST_BYTE_LSB + 4 +: 2]} + 3'd1;
      end
      if (!host_reset_n) begin
        flush_target <= published_seen;
      end
      flushing <= discard;
      header_landing <= issue_header;
      landing_old <= issue_header && issue_old;
      data_landing <= issue_data && !discard;
      landing_discard <= discard;
      landing_quarter <= data_index[1:0];
      loss_reported <= discard && (loss_reported || loss);
      if (loss && !loss_reported) begin
        loss_toggle <= !loss_toggle;
      end
      for (int c = 0; c < COLUMNS; c++) begin
        if (line_grant && slot_batch_end && !slot_old && slot_column == 2'(c)) begin
          batch_toggle[c] <= !batch_toggle[c];
        end
        if (lost[c]) begin
          batch_lost_toggle[c] <= !batch_lost_toggle[c];
        end
      end
      if (line_grant && slot_batch_end && slot_old) begin
        batch_old_toggle <= !batch_old_toggle;
      end
    end
  end

  // Line register. Headers land in the next-header register, so the next
  // record's header is read while a full line waits for its grant, and move
  // into the line with its first data entry.
  assign slot_live = host_reset_n && !host_clear;
  assign next_load = header_landing && !landing_discard && slot_live;

  // Old marks of the next-header register and the line register. While the
  // core reset is seen, whatever they hold is old.
  always_ff @(posedge host_clk) begin
    if (!core_reset_seen_n) begin
      next_old <= 1'b1;
      slot_old <= 1'b1;
    end else begin
      if (next_load) begin
        next_old <= landing_old;
      end
      if (quarter_load[0]) begin
        slot_old <= next_old;
      end
    end
  end

  // A closing line that counts is lost when its header is discarded, or when
  // the host reset finds it in the next-header register or, not granted, in
  // the line register.
  assign landing_batch_end = read_data[REC_BATCH_END_BIT];
  assign landing_column = read_data[REC_COLUMN_LSB +: 2];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      lost[c] = (header_landing && landing_batch_end && !landing_old && (landing_discard || !host_reset_n)
                 && landing_column == 2'(c))
             || (!host_reset_n && next_valid && next_batch_end && !next_old && next_column == 2'(c))
             || (!host_reset_n && slot_busy && slot_batch_end && !slot_old && !line_grant && slot_column == 2'(c));
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_load[q] = data_landing && landing_quarter == 2'(q) && slot_live;
    end
  end

  always_ff @(posedge host_clk) begin
    if (!slot_live) begin
      next_valid <= 1'b0;
      slot_busy <= 1'b0;
      slot_filled <= '0;
    end else begin
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (quarter_load[0]) begin
        next_valid <= 1'b0;
      end
      if (quarter_load[0]) begin
        slot_busy <= 1'b1;
      end else if (line_grant) begin
        slot_busy <= 1'b0;
      end
      if (quarter_load[0]) begin
        slot_filled <= 3'd1;
      end else if (quarter_load != '0) begin
        slot_filled <= slot_filled + 3'd1;
      end
    end
  end

  rxc_clock_gate u_next_gate (
    .clk       (host_clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_address <= read_data[REC_ADDR_LSB +: 42];
    next_last <= read_data[REC_LAST_BYTE_LSB +: 6];
    next_batch_end <= read_data[REC_BATCH_END_BIT];
    next_column <= read_data[REC_COLUMN_LSB +: 2];
  end

  rxc_clock_gate u_slot_gate (
    .clk       (host_clk),
    .enable    (quarter_load[0]),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    line_address <= next_address;
    line_last <= next_last;
    slot_batch_end <= next_batch_end;
    slot_column <= next_column;
  end

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic         quarter_clk;
    logic [127:0] stored;

    rxc_clock_gate u_gate (
      .clk       (host_clk),
      .enable    (quarter_load[q]),
      .scan_en   (scan_en),
      .gated_clk (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      stored <= read_data;
    end

    assign line_data[128 * q +: 128] = stored;
  end

  assign line_ready = slot_busy && slot_filled == {1'b0, line_last[5:4]} + 3'd1;

endmodule
