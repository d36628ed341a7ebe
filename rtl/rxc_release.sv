// Release engine. Runs (sender, first sequence, length) and batch closes wait
// in a 64-entry queue in the order the windows advanced. Each fragment of a
// run goes through four stages: tag lookup (L), completion check and
// descriptor read (D), descriptor data (Q) and the release decision, which
// reads one beat per cycle (R). Every stage takes a new fragment each cycle,
// so single-beat fragments leave at one per cycle. A batch end waits in R
// while the closing line of its column's previous batch is not yet on tx.
module rxc_release
  import rxc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic         push_close,
  input  logic [5:0]   push_sender,
  input  logic [6:0]   push_seq,
  input  logic [3:0]   push_last,
  output logic [6:0]   queue_write_ptr,
  output logic [6:0]   queue_retire_ptr,
  output logic         close_pop,

  output logic         lookup_valid,
  output logic [5:0]   lookup_sender,
  output logic [6:0]   lookup_seq,
  input  logic [5:0]   lookup_slot,
  output logic [5:0]   query_slot,
  input  logic         query_complete,
  input  logic         query_bad,

  output logic         desc_read,
  output logic [5:0]   desc_slot,
  input  logic [3:0]   desc_beats,
  input  logic [1:0]   desc_column,
  input  logic         desc_end_of_batch,

  output logic         beat_read,
  output logic [5:0]   beat_slot,
  output logic [2:0]   beat_index,
  input  logic [127:0] beat_data,

  output logic         release_valid,
  output logic [5:0]   release_slot,
  output logic         bad_valid,
  output logic [5:0]   bad_slot,

  input  logic [7:0]   stg_space,
  input  logic         asm_hold,
  input  logic         rel_hold,

  input  logic [COLUMNS-1:0] batch_written,
  input  logic [COLUMNS-1:0] batch_lost,

  output logic         rel_valid,
  output logic         rel_first,
  output logic         rel_last,
  output logic [127:0] rel_data,

  output logic [31:0]  count_released,
  output logic         sts_stall
);

  localparam int ENTRY_BITS = 18;

  // release queue
  logic [6:0]            read_ptr;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] rows [64];
  logic                  queue_empty;

  assign push_entry = {push_close, push_sender, push_seq, push_last};
  assign queue_empty = queue_write_ptr == read_ptr;

  for (genvar i = 0; i < 64; i++) begin : g_row
    logic                  gated_clk;
    logic [ENTRY_BITS-1:0] entry;

    rxc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_valid && queue_write_ptr[5:0] == 6'(i)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= push_entry;
    end

    assign rows[i] = entry;
  end

  assign head = rows[read_ptr[5:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
    end else if (push_valid) begin
      queue_write_ptr <= queue_write_ptr + 7'd1;
    end
  end

  // stage handshakes
  logic ready_d;
  logic ready_q;
  logic load_r;
  logic done_r;
  logic retire_full;

  // L: the run being walked, one tag lookup per cycle
  logic       run_valid;
  logic       run_close;
  logic [5:0] run_sender;
  logic [6:0] run_seq;
  logic [3:0] run_left;
  logic       run_step;
  logic       run_end;
  logic       run_load;

  assign run_step = run_valid & ready_d;
  assign run_end = run_close | (run_left == 4'd0);
  assign run_load = ~queue_empty & (~run_valid | (run_step & run_end));
  assign close_pop = run_load & head[ENTRY_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_close <= 1'b0;
      run_left <= '0;
      read_ptr <= '0;
    end else if (run_load) begin
      run_valid <= 1'b1;
      run_close <= head[ENTRY_BITS-1];
      run_left <= head[3:0];
      read_ptr <= read_ptr + 7'd1;
    end else if (run_step) begin
      run_valid <= ~run_end;
      run_left <= run_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (run_load) begin
      run_sender <= head[ENTRY_BITS-2 -: 6];
      run_seq <= head[ENTRY_BITS-8 -: 7];
    end else if (run_step) begin
      run_seq <= run_seq + 7'd1;
    end
  end

  // A close run carries stale header bits as its tag, so it looks up no slot.
  assign lookup_valid = run_valid & ~run_close;
  assign lookup_sender = run_sender;
  assign lookup_seq = run_seq;

  // D: wait for the slot to complete, then read its descriptor
  logic       d_valid;
  logic       d_close;
  logic [5:0] d_slot;
  logic [1:0] d_column;
  logic       d_run_end;
  logic       d_pass;
  logic       d_bad;

  assign query_slot = d_slot;
  assign d_bad = d_valid & ~d_close & query_complete & query_bad & ~(d_run_end & retire_full);
  assign d_pass = d_valid & ready_q & (d_close | (query_complete & ~query_bad));
  assign ready_d = ~d_valid | d_pass | d_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_close <= 1'b0;
      d_run_end <= 1'b0;
    end else if (ready_d) begin
      d_valid <= run_valid;
      d_close <= run_close;
      d_run_end <= run_end;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_d) begin
      d_slot <= lookup_slot;
      d_column <= run_sender[1:0];
    end
  end

  assign desc_read = d_pass & ~d_close;
  assign desc_slot = d_slot;

  // bad slots leave here, without output
  assign bad_valid = d_bad;
  assign bad_slot = d_slot;

  // Q: descriptor on the macro output, held there while R is busy
  logic       q_valid;
  logic       q_close;
  logic [5:0] q_slot;
  logic [1:0] q_column;
  logic       q_run_end;
  logic [1:0] q_retired;

  assign ready_q = ~q_valid | load_r;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      q_close <= 1'b0;
      q_run_end <= 1'b0;
    end else begin
      if (ready_q) begin
        q_valid <= d_pass;
      end
      if (d_pass) begin
        q_close <= d_close;
        q_run_end <= d_run_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d_pass) begin
      q_slot <= d_slot;
      q_column <= d_column;
    end
  end

  // R: release decision, then one beat read per cycle
  logic       r_valid;
  logic       r_wait;
  logic [1:0] r_retired;
  logic       r_batch_end;
  logic [1:0] r_batch_column;
  logic       r_close;
  logic [5:0] r_slot;
  logic [1:0] r_column;
  logic       r_run_end;
  logic [3:0] r_beats;
  logic       r_started;
  logic [2:0] r_beat;
  logic       r_last;
  logic       throttle;
  logic       start;
  logic       issue;

  assign throttle = (stg_space < 8'(RELEASE_THRESHOLD)) | asm_hold | rel_hold;
  assign start = r_valid & ~r_started & ~throttle;
  assign issue = start | (r_valid & r_started);
  assign done_r = issue & r_last;
  assign load_r = q_valid & ~r_wait & (~r_valid | done_r);

  // Batch ends of one column leave one at a time. The next one is parked in
  // R (r_wait, with r_valid low) until the closing line of the one before has
  // been written on tx, or lost in a host reset. A parked fragment has no
  // release decision to make, so it raises no stall.
  logic [COLUMNS-1:0] batch_open;
  logic [COLUMNS-1:0] batch_open_next;
  logic [COLUMNS-1:0] batch_start;
  logic [3:0]         open_by_column;
  logic               load_batch_end;
  logic [1:0]         load_batch_column;
  logic               load_wait;
  logic               park_open;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_batch_start
    assign batch_start[c] = start & r_batch_end & (r_batch_column == 2'(c));
  end

  assign batch_open_next = (batch_open & ~batch_written & ~batch_lost) | batch_start;
  assign open_by_column = 4'(batch_open_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_open <= '0;
    end else begin
      batch_open <= batch_open_next;
    end
  end

  assign load_batch_end = q_close | desc_end_of_batch;
  assign load_batch_column = q_close ? q_column : desc_column;
  assign load_wait = load_batch_end & open_by_column[load_batch_column];
  assign park_open = open_by_column[r_batch_column];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_wait <= 1'b0;
      r_close <= 1'b0;
      r_run_end <= 1'b0;
      r_beats <= '0;
      r_started <= 1'b0;
      r_beat <= '0;
      r_last <= 1'b0;
    end else if (load_r) begin
      r_valid <= ~load_wait;
      r_wait <= load_wait;
      r_close <= q_close;
      r_run_end <= q_run_end;
      r_beats <= q_close ? 4'd1 : desc_beats;
      r_started <= 1'b0;
      r_beat <= '0;
      r_last <= q_close | (desc_beats == 4'd1);
    end else if (r_wait) begin
      r_valid <= ~park_open;
      r_wait <= park_open;
    end else if (done_r) begin
      r_valid <= 1'b0;
      r_started <= 1'b0;
    end else if (issue) begin
      r_started <= 1'b1;
      r_beat <= r_beat + 3'd1;
      r_last <= {1'b0, r_beat} + 4'd2 == r_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (load_r) begin
      r_slot <= q_slot;
      r_column <= q_column;
      r_batch_end <= load_batch_end;
      r_batch_column <= load_batch_column;
    end
  end

  // The beat index comes straight from a flop, because it drives the read
  // address of all eight macros.
  assign beat_read = issue & ~r_close;
  assign beat_slot = r_slot;
  assign beat_index = r_beat;

  // The slot is read on this edge, so it can be freed on it too.
  assign release_valid = done_r & ~r_close;
  assign release_slot = r_slot;

  // Retired runs, for the flush. A run retires once it and every entry ahead
  // of it have left R or been freed. A bad run end freed in D while older
  // fragments are still in Q or R is owed by the youngest of them and counted
  // when that one leaves R. Each can owe three; D keeps a fourth bad run end
  // until then, which bounds the runs queued but not retired.
  logic r_held;
  logic bad_end;
  logic bad_now;

  assign r_held = r_valid | r_wait;
  assign bad_end = d_bad & d_run_end;
  assign bad_now = bad_end & ~q_valid & (~r_held | done_r);
  assign retire_full = q_valid ? (q_retired == 2'd3) : (r_retired == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_retired <= '0;
    end else if (d_pass) begin
      q_retired <= '0;
    end else if (bad_end && q_valid && !load_r) begin
      q_retired <= q_retired + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_retired <= '0;
    end else if (load_r) begin
      r_retired <= q_retired + 2'(bad_end);
    end else if (done_r) begin
      r_retired <= '0;
    end else if (bad_end && !q_valid && r_held) begin
      r_retired <= r_retired + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_retire_ptr <= '0;
    end else if (done_r) begin
      queue_retire_ptr <= queue_retire_ptr + 7'(r_run_end) + 7'(r_retired) + 7'(bad_now);
    end else begin
      queue_retire_ptr <= queue_retire_ptr + 7'(bad_now);
    end
  end

  // output beats
  logic         out_valid;
  logic         out_first;
  logic         out_last;
  logic         out_close;
  logic [1:0]   out_column;
  logic [127:0] close_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_close <= 1'b0;
      rel_valid <= 1'b0;
      rel_first <= 1'b0;
      rel_last <= 1'b0;
    end else begin
      out_valid <= issue;
      out_first <= start;
      out_last <= r_last;
      out_close <= r_close;
      rel_valid <= out_valid;
      rel_first <= out_valid & out_first;
      rel_last <= out_valid & out_last;
    end
  end

  always_ff @(posedge clk) begin
    out_column <= r_column;
  end

  // made-up header of a batch close: kind 0, column, end of batch, B = V = 0
  always_comb begin
    close_beat = '0;
    close_beat[HDR_COLUMN_LSB +: 2] = out_column;
    close_beat[HDR_EOB_BIT] = 1'b1;
  end

  always_ff @(posedge clk) begin
    rel_data <= out_close ? close_beat : beat_data;
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_released <= '0;
      sts_stall <= 1'b0;
    end else begin
      if (start && !r_close) begin
        count_released <= count_released + 32'd1;
      end
      sts_stall <= r_valid & ~r_started & ((stg_space < 8'(RELEASE_THRESHOLD)) | asm_hold);
    end
  end

endmodule
