// Window tracker. Each sender's expected sequence number, arrival bitmap and
// drop count sit in a two-port macro. An operation reads its entry (S1),
// checks it and forms the new entry (S2), holds it in a register that writes
// the macro (S3), and keeps it one more cycle (S4) for a read on the write
// edge. S2 takes the entry from S3 when the operation ahead has the same
// sender, and S1 corrects its read data from S3 and S4, so back-to-back
// operations on one sender behave exactly as if done one at a time. Flush,
// sender read and batch close use the cycles without a header.
module rxc_window
  import rxc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hdr_valid,
  input  logic [5:0]  hdr_sender,
  input  logic [31:0] hdr_seq,
  input  logic [5:0]  hdr_slot,
  input  logic        hdr_format_bad,
  input  logic        hdr_single,
  input  logic        end_valid,
  input  logic [5:0]  end_sender,

  input  logic        flush_valid,
  input  logic [5:0]  flush_sender,
  input  logic [31:0] flush_seq,
  input  logic        close_valid,
  input  logic [1:0]  close_column,
  input  logic        sender_read,
  input  logic [5:0]  sender_select,

  input  logic [6:0]  free_count,
  input  logic [6:0]  queue_write_ptr,
  input  logic [6:0]  queue_retire_ptr,
  input  logic        close_pop,

  output logic        in_ready,
  output logic        in_hold,
  output logic        in_full,

  output logic        keep_valid,
  output logic [5:0]  keep_slot,
  output logic        drop_valid,
  output logic [5:0]  drop_slot,
  output logic        flush_free,
  output logic [5:0]  flush_free_sender,
  output logic [4:0]  flush_free_count,
  input  logic [4:0]  flush_cut_count,

  output logic        push_valid,
  output logic        push_close,
  output logic [5:0]  push_sender,
  output logic [6:0]  push_seq,
  output logic [3:0]  push_last,

  output logic        flush_busy,
  output logic [6:0]  flush_freed,
  output logic        sender_done,
  output logic [31:0] sender_expected,
  output logic [15:0] sender_bitmap,
  output logic [7:0]  sender_drops,
  output logic [6:0]  ooo_slots,
  output logic        drop_counted,
  output logic [31:0] count_drop_window,
  output logic [31:0] count_drop_duplicate,
  output logic [31:0] count_drop_slot,
  output logic [31:0] count_drop_format,
  output logic [31:0] count_drop_flush
);

  typedef struct packed {
    logic [7:0]  drops;
    logic [15:0] bitmap;
    logic [31:0] expected;
  } entry_t;

  // operations
  localparam logic [2:0] OP_HEADER = 3'd0;
  localparam logic [2:0] OP_END = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_CLEAR = 3'd3;
  localparam logic [2:0] OP_APPLY = 3'd4;
  localparam logic [2:0] OP_CLOSE = 3'd5;

  // verdicts
  localparam logic [2:0] VERDICT_KEEP = 3'd0;
  localparam logic [2:0] VERDICT_FORMAT = 3'd1;
  localparam logic [2:0] VERDICT_FLUSH = 3'd2;
  localparam logic [2:0] VERDICT_WINDOW = 3'd3;
  localparam logic [2:0] VERDICT_DUPLICATE = 3'd4;
  localparam logic [2:0] VERDICT_SLOT = 3'd5;

  // flush states
  localparam logic [2:0] FLUSH_IDLE = 3'd0;
  localparam logic [2:0] FLUSH_CLEAR = 3'd1;
  localparam logic [2:0] FLUSH_SNAPSHOT = 3'd2;
  localparam logic [2:0] FLUSH_DRAIN = 3'd3;
  localparam logic [2:0] FLUSH_APPLY = 3'd4;
  localparam logic [2:0] FLUSH_FINISH = 3'd5;

  // clear walk after reset
  logic       init_done;
  logic [5:0] init_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      init_index <= '0;
    end else if (!init_done) begin
      init_index <= init_index + 6'd1;
      init_done <= init_index == 6'(SENDERS - 1);
    end
  end

  assign in_ready = init_done;

  // register requests
  logic [2:0]  flush_state;
  logic [2:0]  flush_state_next;
  logic [5:0]  flush_sender_q;
  logic [31:0] flush_seq_q;
  logic        flush_active;
  logic [6:0]  flush_snapshot;
  logic [6:0]  retire_gap;
  logic [4:0]  flush_count_q;
  logic        read_pending;
  logic        read_pending_next;
  logic [5:0]  read_sender_q;
  logic [3:0]  close_pending [COLUMNS];
  logic [3:0]  close_pending_next [COLUMNS];
  logic        close_any;
  logic        close_any_next;
  logic [1:0]  close_pick;
  logic [6:0]  closes_queued;
  logic        close_room;

  // issue, one operation per cycle
  logic       slot_idle;
  logic       issue_apply;
  logic       issue_clear;
  logic       issue_read;
  logic       issue_close;
  logic       issue_valid;
  logic [2:0] issue_op;
  logic [5:0] issue_sender;
  logic       issue_write;

  assign slot_idle = init_done & ~hdr_valid & ~end_valid;
  assign issue_apply = slot_idle & (flush_state == FLUSH_APPLY);
  assign issue_clear = slot_idle & (flush_state == FLUSH_CLEAR);
  assign issue_read = slot_idle & ~issue_apply & ~issue_clear & read_pending;
  assign issue_close = slot_idle & ~issue_apply & ~issue_clear & ~read_pending & close_any & close_room;
  assign issue_valid = hdr_valid | end_valid | issue_apply | issue_clear | issue_read | issue_close;
  assign issue_write = (hdr_valid & ~hdr_format_bad) | end_valid | issue_apply | issue_clear;

  always_comb begin
    issue_op = OP_HEADER;
    issue_sender = hdr_sender;
    if (end_valid) begin
      issue_op = OP_END;
      issue_sender = end_sender;
    end else if (issue_apply) begin
      issue_op = OP_APPLY;
      issue_sender = flush_sender_q;
    end else if (issue_clear) begin
      issue_op = OP_CLEAR;
      issue_sender = flush_sender_q;
    end else if (issue_read) begin
      issue_op = OP_READ;
      issue_sender = read_sender_q;
    end else if (issue_close) begin
      issue_op = OP_CLOSE;
    end
  end

  // window macro
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  rxc_sram_64x64 u_entries (
    .wclk  (clk),
    .wen   (macro_wen),
    .waddr (macro_waddr),
    .wdata (macro_wdata),
    .rclk  (clk),
    .ren   (issue_valid & ~issue_close),
    .raddr (issue_sender),
    .rdata (macro_rdata)
  );

  // stage registers
  logic        s1_valid;
  logic [2:0]  s1_op;
  logic [5:0]  s1_sender;
  logic        s1_write;
  logic [31:0] s1_seq;
  logic [5:0]  s1_slot;
  logic        s1_single;
  logic        s1_format_bad;
  logic        s1_flush_hit;
  logic [1:0]  s1_column;

  logic        s2_valid;
  logic [2:0]  s2_op;
  logic [5:0]  s2_sender;
  logic        s2_write;
  logic [31:0] s2_seq;
  logic [5:0]  s2_slot;
  logic        s2_single;
  logic        s2_format_bad;
  logic        s2_flush_hit;
  logic [1:0]  s2_column;
  logic        s2_bypass;
  entry_t      s2_read;

  logic       s3_valid;
  logic [2:0] s3_op;
  logic [5:0] s3_sender;
  logic       s3_write;
  entry_t     s3_entry;
  logic [2:0] s3_verdict;
  logic       s3_count;
  logic       s3_keep;
  logic       s3_drop;
  logic       s3_run;
  logic [5:0] s3_slot;
  logic [6:0] s3_run_seq;
  logic [3:0] s3_run_last;
  logic [1:0] s3_column;
  logic [4:0] s3_held;
  logic       s3_read;

  logic       s4_valid;
  logic [5:0] s4_sender;
  entry_t     s4_entry;

  // S1: issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_op <= OP_HEADER;
      s1_write <= 1'b0;
      s1_single <= 1'b0;
      s1_format_bad <= 1'b0;
      s1_flush_hit <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
      s1_op <= issue_op;
      s1_write <= issue_write;
      s1_single <= hdr_single;
      s1_format_bad <= hdr_format_bad;
      s1_flush_hit <= flush_active & (hdr_sender == flush_sender_q);
    end
  end

  always_ff @(posedge clk) begin
    s1_sender <= issue_sender;
    s1_seq <= hdr_seq;
    s1_slot <= hdr_slot;
    s1_column <= close_pick;
  end

  // S1: correct the read for writes it missed
  logic   hit_s3;
  logic   hit_s4;
  entry_t s1_entry;

  assign hit_s3 = s3_valid & s3_write & (s3_sender == s1_sender);
  assign hit_s4 = s4_valid & (s4_sender == s1_sender);

  always_comb begin
    s1_entry = entry_t'(macro_rdata[55:0]);
    if (hit_s3) begin
      s1_entry = s3_entry;
    end else if (hit_s4) begin
      s1_entry = s4_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_op <= OP_HEADER;
      s2_write <= 1'b0;
      s2_single <= 1'b0;
      s2_format_bad <= 1'b0;
      s2_flush_hit <= 1'b0;
      s2_bypass <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_op <= s1_op;
      s2_write <= s1_write;
      s2_single <= s1_single;
      s2_format_bad <= s1_format_bad;
      s2_flush_hit <= s1_flush_hit;
      s2_bypass <= s2_valid & s2_write & (s2_sender == s1_sender);
    end
  end

  always_ff @(posedge clk) begin
    s2_sender <= s1_sender;
    s2_seq <= s1_seq;
    s2_slot <= s1_slot;
    s2_column <= s1_column;
    s2_read <= s1_entry;
  end

  // S2: check
  entry_t      entry;
  logic [15:0] bitmap;
  logic [31:0] distance;
  logic        in_window;
  logic        at_expected;
  logic        seen;
  logic        ooo_full;
  logic [2:0]  verdict;
  logic [2:0]  end_verdict;
  logic [2:0]  last_verdict;

  assign entry = s2_bypass ? s3_entry : s2_read;
  assign distance = s2_seq - entry.expected;
  assign in_window = distance[31:4] == 28'd0;
  assign at_expected = s2_seq == entry.expected;
  assign bitmap = entry.bitmap;
  assign seen = bitmap[distance[3:0]];
  assign ooo_full = ooo_slots >= 7'(OOO_SLOT_LIMIT);

  always_comb begin
    if (s2_format_bad) begin
      verdict = VERDICT_FORMAT;
    end else if (s2_flush_hit) begin
      verdict = VERDICT_FLUSH;
    end else if (!in_window) begin
      verdict = VERDICT_WINDOW;
    end else if (seen) begin
      verdict = VERDICT_DUPLICATE;
    end else if (!at_expected && ooo_full) begin
      verdict = VERDICT_SLOT;
    end else begin
      verdict = VERDICT_KEEP;
    end
  end

  // A fragment end follows its header by at least one operation, so the
  // header is in S3 now or has just left it.
  assign end_verdict = (s3_valid && s3_op == OP_HEADER) ? s3_verdict : last_verdict;

  // S2: advance over the expected fragment and its arrived successors
  logic [15:0] filled;
  logic [4:0]  advance;
  logic [15:0] advanced_bitmap;
  logic [31:0] advanced_expected;

  assign filled = entry.bitmap | 16'd1;

  always_comb begin
    advance = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (!filled[i]) begin
        advance = 5'(i);
      end
    end
  end

  assign advanced_bitmap = filled >> advance;
  assign advanced_expected = entry.expected + 32'(advance);

  // S2: new entry
  logic       keep;
  logic       count_drop;
  logic [7:0] drops_plus;
  entry_t     entry_next;
  logic [4:0] held;

  assign keep = verdict == VERDICT_KEEP;
  assign drops_plus = (entry.drops == 8'hFF) ? 8'hFF : entry.drops + 8'd1;
  always_comb begin
    held = '0;
    for (int i = 0; i < WINDOW; i++) begin
      held = held + 5'(bitmap[i]);
    end
  end

  always_comb begin
    count_drop = 1'b0;
    case (s2_op)
      OP_HEADER: count_drop = (verdict == VERDICT_FORMAT) | (~keep & s2_single);
      OP_END: count_drop = end_verdict != VERDICT_KEEP;
      default: count_drop = 1'b0;
    endcase
  end

  always_comb begin
    entry_next = entry;
    case (s2_op)
      OP_HEADER: begin
        if (keep && at_expected) begin
          entry_next.expected = advanced_expected;
          entry_next.bitmap = advanced_bitmap;
        end else if (keep) begin
          entry_next.bitmap = entry.bitmap | (16'd1 << distance[3:0]);
        end else if (verdict != VERDICT_FORMAT && s2_single) begin
          entry_next.drops = drops_plus;
        end
      end
      OP_END: begin
        if (end_verdict != VERDICT_KEEP) begin
          entry_next.drops = drops_plus;
        end
      end
      OP_CLEAR: begin
        entry_next.bitmap = '0;
        entry_next.drops = '0;
      end
      OP_APPLY: begin
        entry_next.expected = flush_seq_q;
      end
      default: begin
      end
    endcase
  end

  // S2: slots held out of order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ooo_slots <= '0;
    end else if (s2_valid && s2_op == OP_HEADER && keep && at_expected) begin
      ooo_slots <= ooo_slots + 7'd1 - 7'(advance);
    end else if (s2_valid && s2_op == OP_HEADER && keep) begin
      ooo_slots <= ooo_slots + 7'd1;
    end else if (s2_valid && s2_op == OP_APPLY) begin
      ooo_slots <= ooo_slots - 7'(flush_count_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_read <= 1'b0;
      s3_op <= OP_HEADER;
      s3_write <= 1'b0;
      s3_verdict <= VERDICT_KEEP;
      s3_count <= 1'b0;
      s3_keep <= 1'b0;
      s3_drop <= 1'b0;
      s3_run <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_read <= s2_valid & (s2_op == OP_READ);
      s3_op <= s2_op;
      s3_write <= s2_write;
      s3_verdict <= (s2_op == OP_END) ? end_verdict : verdict;
      s3_count <= count_drop;
      s3_keep <= (s2_op == OP_HEADER) & keep;
      s3_drop <= (s2_op == OP_HEADER) & ~keep;
      s3_run <= (s2_op == OP_HEADER) & keep & at_expected;
    end
  end

  always_ff @(posedge clk) begin
    s3_sender <= s2_sender;
    s3_entry <= entry_next;
    s3_slot <= s2_slot;
    s3_run_seq <= s2_seq[6:0];
    s3_run_last <= 4'(advance - 5'd1);
    s3_column <= s2_column;
    s3_held <= held;
  end

  // S3: write back, from a register
  assign macro_wen = ~init_done | (s3_valid & s3_write);
  assign macro_waddr = init_done ? s3_sender : init_index;
  assign macro_wdata = init_done ? {8'h00, s3_entry} : 64'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid & s3_write;
    end
  end

  always_ff @(posedge clk) begin
    s4_sender <= s3_sender;
    s4_entry <= s3_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_verdict <= VERDICT_KEEP;
    end else if (s3_valid && s3_op == OP_HEADER) begin
      last_verdict <= s3_verdict;
    end
  end

  // S3: slots and release queue
  assign keep_valid = s3_valid & s3_keep;
  assign keep_slot = s3_slot;
  assign drop_valid = s3_valid & s3_drop;
  assign drop_slot = s3_slot;

  assign push_valid = s3_valid & (s3_run | (s3_op == OP_CLOSE));
  assign push_close = s3_op == OP_CLOSE;
  assign push_sender = (s3_op == OP_CLOSE) ? {4'd0, s3_column} : s3_sender;
  assign push_seq = s3_run_seq;
  assign push_last = s3_run_last;

  assign flush_free = s3_valid & (s3_op == OP_APPLY);
  assign flush_free_sender = flush_sender_q;
  assign flush_free_count = flush_count_q;

  // sender read answer
  assign sender_done = s3_read;
  assign sender_expected = s3_entry.expected;
  assign sender_bitmap = s3_entry.bitmap;
  assign sender_drops = s3_entry.drops;

  // The retire pointer can step by up to 5, so the drain waits for it to
  // pass the snapshot rather than to meet it. At the snapshot it is at most
  // 74 behind (64 queue entries, 4 in the stages and 6 owed by Q and R), so
  // it has passed exactly when it is less than 32 ahead.
  assign retire_gap = queue_retire_ptr - flush_snapshot;

  // flush sequence
  always_comb begin
    flush_state_next = flush_state;
    case (flush_state)
      FLUSH_IDLE: begin
        if (flush_valid) begin
          flush_state_next = FLUSH_CLEAR;
        end
      end
      FLUSH_CLEAR: begin
        if (issue_clear) begin
          flush_state_next = FLUSH_SNAPSHOT;
        end
      end
      FLUSH_SNAPSHOT: begin
        if (s3_valid && s3_op == OP_CLEAR) begin
          flush_state_next = FLUSH_DRAIN;
        end
      end
      FLUSH_DRAIN: begin
        if (retire_gap < 7'd32) begin
          flush_state_next = FLUSH_APPLY;
        end
      end
      FLUSH_APPLY: begin
        if (issue_apply) begin
          flush_state_next = FLUSH_FINISH;
        end
      end
      FLUSH_FINISH: begin
        if (s3_valid && s3_op == OP_APPLY) begin
          flush_state_next = FLUSH_IDLE;
        end
      end
      default: begin
        flush_state_next = FLUSH_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_busy <= 1'b0;
      flush_active <= 1'b0;
    end else begin
      flush_state <= flush_state_next;
      flush_busy <= flush_state_next != FLUSH_IDLE;
      if (issue_clear) begin
        flush_active <= 1'b1;
      end else if (issue_apply) begin
        flush_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_state == FLUSH_IDLE && flush_valid) begin
      flush_sender_q <= flush_sender;
      flush_seq_q <= flush_seq;
    end
    if (s3_valid && s3_op == OP_CLEAR) begin
      flush_snapshot <= queue_write_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count_q <= '0;
      flush_freed <= '0;
    end else begin
      if (s3_valid && s3_op == OP_CLEAR) begin
        flush_count_q <= s3_held;
      end
      if (flush_free) begin
        flush_freed <= 7'(flush_count_q);
      end
    end
  end

  // sender read request
  assign read_pending_next = sender_read | (read_pending & ~issue_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (sender_read) begin
      read_sender_q <= sender_select;
    end
  end

  // batch close requests, one count per column
  always_comb begin
    close_pick = '0;
    for (int c = COLUMNS - 1; c >= 0; c--) begin
      if (close_pending[c] != 4'd0) begin
        close_pick = 2'(c);
      end
    end
    close_any = 1'b0;
    close_any_next = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      close_pending_next[c] = close_pending[c] + 4'(close_valid && close_column == 2'(c)) - 4'(issue_close && close_pick == 2'(c));
      close_any = close_any | (close_pending[c] != 4'd0);
      close_any_next = close_any_next | (close_pending_next[c] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (!rst_n) begin
        close_pending[c] <= '0;
      end else begin
        close_pending[c] <= close_pending_next[c];
      end
    end
  end

  // A queued close holds a release-queue entry but no slot. Counting it
  // against the free slots keeps runs plus closes within the 64 entries.
  assign close_room = {1'b0, free_count} >= {1'b0, closes_queued} + 8'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closes_queued <= '0;
    end else begin
      closes_queued <= closes_queued + 7'(issue_close) - 7'(close_pop);
    end
  end

  // Input hold. A header decided now reaches the pins four cycles later
  // (hold flop, two cycles in the top, our pin flop), so we hold while fewer
  // than four slots would be left after this cycle.
  logic [7:0] room;
  logic       slots_low;
  logic       hold_next;

  assign room = {1'b0, free_count} - {1'b0, closes_queued} - 8'(hdr_valid) - 8'(issue_close);
  assign slots_low = room[7] | (room < 8'd4);
  assign hold_next = ~init_done | slots_low | read_pending_next | close_any_next | (flush_state_next == FLUSH_CLEAR) | (flush_state_next == FLUSH_APPLY);

  // in_full marks the part of the hold that only a release of slots ends.
  // The other holds wait for a free cycle of the input and end by
  // themselves, so with the egress disabled the top discards only on in_full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_hold <= 1'b1;
      in_full <= 1'b0;
    end else begin
      in_hold <= hold_next;
      in_full <= slots_low;
    end
  end

  // Drop counters. The flush counts its freed slots two cycles after the
  // apply, less the ones a cut has already counted as framing drops.
  logic       counted;
  logic       counted_flush;
  logic [1:0] flush_delay;
  logic       flush_tally;
  logic [4:0] flush_drops;

  assign counted = s3_valid & s3_count;
  assign counted_flush = counted & (s3_verdict == VERDICT_FLUSH);
  assign flush_drops = flush_count_q - flush_cut_count;
  assign drop_counted = counted | (flush_tally & (flush_drops != 5'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_delay <= '0;
    end else begin
      flush_delay <= {flush_delay[0], flush_free};
    end
  end

  assign flush_tally = flush_delay[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_drop_window <= '0;
      count_drop_duplicate <= '0;
      count_drop_slot <= '0;
      count_drop_format <= '0;
      count_drop_flush <= '0;
    end else begin
      if (counted && s3_verdict == VERDICT_WINDOW) begin
        count_drop_window <= count_drop_window + 32'd1;
      end
      if (counted && s3_verdict == VERDICT_DUPLICATE) begin
        count_drop_duplicate <= count_drop_duplicate + 32'd1;
      end
      if (counted && s3_verdict == VERDICT_SLOT) begin
        count_drop_slot <= count_drop_slot + 32'd1;
      end
      if (counted && s3_verdict == VERDICT_FORMAT) begin
        count_drop_format <= count_drop_format + 32'd1;
      end
      if (flush_tally) begin
        count_drop_flush <= count_drop_flush + 32'(flush_drops) + 32'(counted_flush);
      end else if (counted_flush) begin
        count_drop_flush <= count_drop_flush + 32'd1;
      end
    end
  end

endmodule
