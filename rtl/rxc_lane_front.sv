// Lane front. Beats are framed and stored in slots as they arrive, each
// header is judged against its sender's window, and every window advance
// queues a run that the release engine walks in order, beat by beat, to the
// back half. Register requests from the back (flush, sender read, batch
// close) run through the window pipeline between headers.
module rxc_lane_front
  import rxc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_sof,
  input  logic [127:0] in_data,
  output logic         in_ready,
  output logic         in_hold,
  output logic         in_full,

  input  logic         rel_hold,
  input  logic [COLUMNS-1:0] batch_written,
  input  logic [COLUMNS-1:0] batch_lost,
  output logic         rel_valid,
  output logic         rel_first,
  output logic         rel_last,
  output logic [127:0] rel_data,
  input  logic         asm_hold,
  input  logic [7:0]   stg_space,

  input  logic         flush_valid,
  input  logic [5:0]   flush_sender,
  input  logic [31:0]  flush_seq,
  input  logic         close_valid,
  input  logic [1:0]   close_column,
  input  logic         sender_read,
  input  logic [5:0]   sender_select,

  output logic         flush_busy,
  output logic [6:0]   flush_freed,
  output logic         sender_done,
  output logic [31:0]  sender_expected,
  output logic [15:0]  sender_bitmap,
  output logic [7:0]   sender_drops,
  output logic [6:0]   free_slots,
  output logic [6:0]   ooo_slots,
  output logic [31:0]  count_drop_window,
  output logic [31:0]  count_drop_duplicate,
  output logic [31:0]  count_drop_slot,
  output logic [31:0]  count_drop_format,
  output logic [31:0]  count_drop_framing,
  output logic [31:0]  count_drop_flush,
  output logic [31:0]  count_released,
  output logic         sts_drop,
  output logic         sts_stall
);

  // descriptor word
  localparam int DESC_SENDER_LSB = 0;
  localparam int DESC_BYTES_LSB = 6;
  localparam int DESC_VALUES_LSB = 14;
  localparam int DESC_COLUMN_LSB = 22;
  localparam int DESC_EOB_BIT = 24;
  localparam int DESC_BEATS_LSB = 25;

  // input to window and slots
  logic        hdr_valid;
  logic [5:0]  hdr_sender;
  logic [31:0] hdr_seq;
  logic        hdr_format_bad;
  logic        hdr_single;
  logic        end_valid;
  logic [5:0]  end_sender;
  logic        done_valid;
  logic [5:0]  done_slot;
  logic        cut_valid;
  logic [5:0]  cut_slot;
  logic        framing_drop;

  // reorder buffer ports
  logic         beat_write;
  logic [5:0]   beat_write_slot;
  logic [2:0]   beat_write_index;
  logic [127:0] beat_write_data;
  logic         beat_read;
  logic [5:0]   beat_read_slot;
  logic [2:0]   beat_read_index;
  logic [127:0] beat_read_data;

  // descriptor ports
  logic        desc_write;
  logic [5:0]  desc_write_slot;
  logic [5:0]  desc_sender;
  logic [7:0]  desc_bytes;
  logic [7:0]  desc_values;
  logic [1:0]  desc_column;
  logic        desc_end_of_batch;
  logic [3:0]  desc_beats;
  logic [63:0] desc_wdata;
  logic        desc_read;
  logic [5:0]  desc_read_slot;
  logic [63:0] desc_rdata;

  // slot state
  logic [5:0]  next_slot;
  logic [63:0] slot_free;
  logic        keep_valid;
  logic [5:0]  keep_slot;
  logic        drop_valid;
  logic [5:0]  drop_slot;
  logic        release_valid;
  logic [5:0]  release_slot;
  logic        bad_valid;
  logic [5:0]  bad_slot;
  logic        flush_free;
  logic [5:0]  flush_free_sender;
  logic [4:0]  flush_free_count;
  logic [4:0]  flush_cut_count;
  logic        lookup_valid;
  logic [5:0]  lookup_sender;
  logic [6:0]  lookup_seq;
  logic [5:0]  lookup_slot;
  logic [5:0]  query_slot;
  logic        query_complete;
  logic        query_bad;

  // release queue
  logic       push_valid;
  logic       push_close;
  logic [5:0] push_sender;
  logic [6:0] push_seq;
  logic [3:0] push_last;
  logic [6:0] queue_write_ptr;
  logic [6:0] queue_retire_ptr;
  logic       close_pop;
  logic       drop_counted;

  // host reset seen by the top, from a pin flop
  logic rel_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_hold_q <= 1'b1;
    end else begin
      rel_hold_q <= rel_hold;
    end
  end

  rxc_lane_input u_input (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_sof             (in_sof),
    .in_data            (in_data),
    .next_slot          (next_slot),
    .slot_free          (slot_free),
    .keep_valid         (keep_valid),
    .keep_slot          (keep_slot),
    .flush_free         (flush_free),
    .flush_sender       (flush_free_sender),
    .hdr_valid          (hdr_valid),
    .hdr_sender         (hdr_sender),
    .hdr_seq            (hdr_seq),
    .hdr_format_bad     (hdr_format_bad),
    .hdr_single         (hdr_single),
    .end_valid          (end_valid),
    .end_sender         (end_sender),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .cut_valid          (cut_valid),
    .cut_slot           (cut_slot),
    .beat_write         (beat_write),
    .beat_slot          (beat_write_slot),
    .beat_index         (beat_write_index),
    .beat_data          (beat_write_data),
    .desc_write         (desc_write),
    .desc_slot          (desc_write_slot),
    .desc_sender        (desc_sender),
    .desc_bytes         (desc_bytes),
    .desc_values        (desc_values),
    .desc_column        (desc_column),
    .desc_end_of_batch  (desc_end_of_batch),
    .desc_beats         (desc_beats),
    .framing_drop       (framing_drop),
    .count_drop_framing (count_drop_framing)
  );

  rxc_slots u_slots (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .take           (hdr_valid),
    .take_sender    (hdr_sender),
    .take_seq       (hdr_seq[6:0]),
    .next_slot      (next_slot),
    .slot_free      (slot_free),
    .free_count     (free_slots),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .cut_valid      (cut_valid),
    .cut_slot       (cut_slot),
    .keep_valid     (keep_valid),
    .keep_slot      (keep_slot),
    .drop_valid     (drop_valid),
    .drop_slot      (drop_slot),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .bad_valid      (bad_valid),
    .bad_slot       (bad_slot),
    .flush_free     (flush_free),
    .flush_sender   (flush_free_sender),
    .flush_count    (flush_free_count),
    .flush_cut      (flush_cut_count),
    .lookup_valid   (lookup_valid),
    .lookup_sender  (lookup_sender),
    .lookup_seq     (lookup_seq),
    .lookup_slot    (lookup_slot),
    .query_slot     (query_slot),
    .query_complete (query_complete),
    .query_bad      (query_bad)
  );

  rxc_window u_window (
    .clk                  (clk),
    .rst_n                (rst_n),
    .hdr_valid            (hdr_valid),
    .hdr_sender           (hdr_sender),
    .hdr_seq              (hdr_seq),
    .hdr_slot             (next_slot),
    .hdr_format_bad       (hdr_format_bad),
    .hdr_single           (hdr_single),
    .end_valid            (end_valid),
    .end_sender           (end_sender),
    .flush_valid          (flush_valid),
    .flush_sender         (flush_sender),
    .flush_seq            (flush_seq),
    .close_valid          (close_valid),
    .close_column         (close_column),
    .sender_read          (sender_read),
    .sender_select        (sender_select),
    .free_count           (free_slots),
    .queue_write_ptr      (queue_write_ptr),
    .queue_retire_ptr     (queue_retire_ptr),
    .close_pop            (close_pop),
    .in_ready             (in_ready),
    .in_hold              (in_hold),
    .in_full              (in_full),
    .keep_valid           (keep_valid),
    .keep_slot            (keep_slot),
    .drop_valid           (drop_valid),
    .drop_slot            (drop_slot),
    .flush_free           (flush_free),
    .flush_free_sender    (flush_free_sender),
    .flush_free_count     (flush_free_count),
    .flush_cut_count      (flush_cut_count),
    .push_valid           (push_valid),
    .push_close           (push_close),
    .push_sender          (push_sender),
    .push_seq             (push_seq),
    .push_last            (push_last),
    .flush_busy           (flush_busy),
    .flush_freed          (flush_freed),
    .sender_done          (sender_done),
    .sender_expected      (sender_expected),
    .sender_bitmap        (sender_bitmap),
    .sender_drops         (sender_drops),
    .ooo_slots            (ooo_slots),
    .drop_counted         (drop_counted),
    .count_drop_window    (count_drop_window),
    .count_drop_duplicate (count_drop_duplicate),
    .count_drop_slot      (count_drop_slot),
    .count_drop_format    (count_drop_format),
    .count_drop_flush     (count_drop_flush)
  );

  rxc_reorder u_reorder (
    .clk        (clk),
    .write      (beat_write),
    .write_slot (beat_write_slot),
    .write_beat (beat_write_index),
    .write_data (beat_write_data),
    .read       (beat_read),
    .read_slot  (beat_read_slot),
    .read_beat  (beat_read_index),
    .read_data  (beat_read_data)
  );

  // slot descriptors
  always_comb begin
    desc_wdata = '0;
    desc_wdata[DESC_SENDER_LSB +: 6] = desc_sender;
    desc_wdata[DESC_BYTES_LSB +: 8] = desc_bytes;
    desc_wdata[DESC_VALUES_LSB +: 8] = desc_values;
    desc_wdata[DESC_COLUMN_LSB +: 2] = desc_column;
    desc_wdata[DESC_EOB_BIT] = desc_end_of_batch;
    desc_wdata[DESC_BEATS_LSB +: 4] = desc_beats;
  end

  rxc_sram_64x64 u_descriptors (
    .wclk  (clk),
    .wen   (desc_write),
    .waddr (desc_write_slot),
    .wdata (desc_wdata),
    .rclk  (clk),
    .ren   (desc_read),
    .raddr (desc_read_slot),
    .rdata (desc_rdata)
  );

  rxc_release u_release (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push_valid       (push_valid),
    .push_close       (push_close),
    .push_sender      (push_sender),
    .push_seq         (push_seq),
    .push_last        (push_last),
    .queue_write_ptr  (queue_write_ptr),
    .queue_retire_ptr (queue_retire_ptr),
    .close_pop        (close_pop),
    .lookup_valid     (lookup_valid),
    .lookup_sender    (lookup_sender),
    .lookup_seq       (lookup_seq),
    .lookup_slot      (lookup_slot),
    .query_slot       (query_slot),
    .query_complete   (query_complete),
    .query_bad        (query_bad),
    .desc_read        (desc_read),
    .desc_slot        (desc_read_slot),
    .desc_beats       (desc_rdata[DESC_BEATS_LSB +: 4]),
    .desc_column      (desc_rdata[DESC_COLUMN_LSB +: 2]),
    .desc_end_of_batch (desc_rdata[DESC_EOB_BIT]),
    .beat_read        (beat_read),
    .beat_slot        (beat_read_slot),
    .beat_index       (beat_read_index),
    .beat_data        (beat_read_data),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .bad_valid        (bad_valid),
    .bad_slot         (bad_slot),
    .stg_space        (stg_space),
    .asm_hold         (asm_hold),
    .rel_hold         (rel_hold_q),
    .rel_valid        (rel_valid),
    .rel_first        (rel_first),
    .rel_last         (rel_last),
    .rel_data         (rel_data),
    .batch_written    (batch_written),
    .batch_lost       (batch_lost),
    .count_released   (count_released),
    .sts_stall        (sts_stall)
  );

  // one pulse per cycle with a drop counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_drop <= 1'b0;
    end else begin
      sts_drop <= framing_drop | drop_counted;
    end
  end

endmodule
