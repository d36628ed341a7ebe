// Lane input. Beats are captured at the pins, framed against the beat count
// of their header and written into the reorder buffer as they arrive. Every
// header takes the allocator's next slot at once, before its window verdict.
// A start of fragment before the expected last beat cuts the fragment, and a
// beat that belongs to no fragment is discarded and counted.
module rxc_lane_input
  import rxc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_sof,
  input  logic [127:0] in_data,

  input  logic [5:0]   next_slot,
  input  logic [63:0]  slot_free,
  input  logic         keep_valid,
  input  logic [5:0]   keep_slot,
  input  logic         flush_free,
  input  logic [5:0]   flush_sender,

  output logic         hdr_valid,
  output logic [5:0]   hdr_sender,
  output logic [31:0]  hdr_seq,
  output logic         hdr_format_bad,
  output logic         hdr_single,

  output logic         end_valid,
  output logic [5:0]   end_sender,

  output logic         done_valid,
  output logic [5:0]   done_slot,
  output logic         cut_valid,
  output logic [5:0]   cut_slot,

  output logic         beat_write,
  output logic [5:0]   beat_slot,
  output logic [2:0]   beat_index,
  output logic [127:0] beat_data,

  output logic         desc_write,
  output logic [5:0]   desc_slot,
  output logic [5:0]   desc_sender,
  output logic [7:0]   desc_bytes,
  output logic [7:0]   desc_values,
  output logic [1:0]   desc_column,
  output logic         desc_end_of_batch,
  output logic [3:0]   desc_beats,

  output logic         framing_drop,
  output logic [31:0]  count_drop_framing
);

  // pin flops
  logic         beat_valid;
  logic         beat_sof;
  logic [127:0] beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sof <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_sof <= in_sof;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= in_data;
  end

  // header fields
  logic [1:0] kind;
  logic [1:0] column;
  logic       end_of_batch;
  logic [7:0] bytes;
  logic [7:0] values;
  logic [2:0] reserved;

  assign kind = beat_q[HDR_KIND_LSB +: 2];
  assign hdr_sender = beat_q[HDR_SENDER_LSB + 2 +: 6];
  assign hdr_seq = beat_q[HDR_SEQ_LSB +: 32];
  assign column = beat_q[HDR_COLUMN_LSB +: 2];
  assign end_of_batch = beat_q[HDR_EOB_BIT];
  assign bytes = beat_q[HDR_BYTES_LSB +: 8];
  assign values = beat_q[HDR_VALUES_LSB +: 8];
  assign reserved = beat_q[HDR_RESERVED_LSB +: 3];

  // size and beat count
  logic [10:0] size;
  logic [2:0]  last_index;

  assign size = 11'(HEADER_BYTES) + {1'b0, values, 2'b00} + 11'(bytes) + 11'(values[7:3]) + 11'(|values[2:0]);
  assign last_index = 3'((size - 11'd1) >> 4);

  // format check
  assign hdr_format_bad = (kind != KIND_DATA) | (reserved != 3'd0) | ({1'b0, column} >= 3'(COLUMNS)) | (size > 11'(MAX_FRAGMENT_BYTES));
  assign hdr_single = last_index == 3'd0;

  // framing state
  logic       frag_active;
  logic       frag_discard;
  logic [5:0] frag_slot;
  logic [5:0] frag_sender;
  logic [2:0] frag_beat;
  logic [2:0] frag_last;

  logic header;
  logic continuation;
  logic fragment_end;
  logic cut;
  logic orphan;

  assign header = beat_valid & beat_sof;
  assign continuation = beat_valid & ~beat_sof;
  assign fragment_end = continuation & frag_active & (frag_beat == frag_last);
  assign cut = header & frag_active;
  assign orphan = continuation & ~frag_active & ~frag_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_active <= 1'b0;
      frag_discard <= 1'b0;
      frag_beat <= 3'd0;
      frag_last <= 3'd0;
    end else if (header) begin
      frag_active <= ~hdr_format_bad & ~hdr_single;
      frag_discard <= hdr_format_bad;
      frag_beat <= 3'd1;
      frag_last <= last_index;
    end else if (continuation & frag_active) begin
      frag_active <= ~fragment_end;
      frag_beat <= frag_beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      frag_slot <= next_slot;
      frag_sender <= hdr_sender;
    end
  end

  // A flush apply frees every kept slot of its sender, which can include
  // the slot of a fragment whose beats are still arriving. The flush counts
  // that fragment as its drop, so a cut of it adds nothing to the framing
  // count, and its last beat marks no slot.
  logic frag_kept;
  logic flushed_now;
  logic frag_flushed;

  assign flushed_now = flush_free & (flush_sender == frag_sender) & frag_active & frag_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_kept <= 1'b0;
      frag_flushed <= 1'b0;
    end else if (header) begin
      frag_kept <= 1'b0;
      frag_flushed <= 1'b0;
    end else begin
      if (keep_valid && keep_slot == frag_slot) begin
        frag_kept <= 1'b1;
      end
      if (flushed_now) begin
        frag_flushed <= 1'b1;
      end
    end
  end

  // window and slot requests
  assign hdr_valid = header;
  assign end_valid = fragment_end;
  assign end_sender = frag_sender;

  assign done_valid = (header & ~hdr_format_bad & hdr_single) | (fragment_end & ~frag_flushed);
  assign done_slot = header ? next_slot : frag_slot;

  // A cut marks the old slot only while the fragment still holds it. Once a
  // drop has freed the slot, the cutting header may be taking it this cycle.
  assign cut_valid = cut & ~slot_free[frag_slot];
  assign cut_slot = frag_slot;

  // A format error is written into its slot too. The slot is free again
  // after the drop, and leaving the check out keeps the write enable short.
  assign beat_write = header | (continuation & frag_active);
  assign beat_slot = header ? next_slot : frag_slot;
  assign beat_index = header ? 3'd0 : frag_beat;
  assign beat_data = beat_q;

  // descriptor, written the cycle after the header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write <= 1'b0;
    end else begin
      desc_write <= header & ~hdr_format_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      desc_bytes <= bytes;
      desc_values <= values;
      desc_column <= column;
      desc_end_of_batch <= end_of_batch;
    end
  end

  assign desc_slot = frag_slot;
  assign desc_sender = frag_sender;
  assign desc_beats = {1'b0, frag_last} + 4'd1;

  // framing drops
  assign framing_drop = (cut & ~frag_flushed & ~flushed_now) | orphan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_drop_framing <= '0;
    end else if (framing_drop) begin
      count_drop_framing <= count_drop_framing + 32'd1;
    end
  end

endmodule
