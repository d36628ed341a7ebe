// One lane of the coalescer, hardened once and placed four times. The front
// puts each sender's fragments back in sequence order and releases them beat
// by beat; the back assembles the released fragments into column lines,
// queues them as staging records and holds the lane's registers.
module rxc_lane
  import rxc_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         in_valid,
  input  logic         in_sof,
  input  logic [127:0] in_data,
  output logic         in_ready,
  output logic         in_hold,
  output logic         in_full,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [127:0] out_data,
  input  logic [7:0]   stg_free,
  input  logic         rel_hold,
  input  logic [COLUMNS-1:0] batch_written,
  input  logic [COLUMNS-1:0] batch_lost,

  output logic         sts_drop,
  output logic         sts_stall,
  output logic         sts_error
);

  // Reset from a pin flop, like every other input, so that the top's reset
  // wire to each lane has a whole cycle.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // closing lines written on tx or lost in a host reset, from pin flops
  logic [COLUMNS-1:0] batch_written_q;
  logic [COLUMNS-1:0] batch_lost_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      batch_written_q <= '0;
      batch_lost_q <= '0;
    end else begin
      batch_written_q <= batch_written;
      batch_lost_q <= batch_lost;
    end
  end

  // released beats
  logic         rel_valid;
  logic         rel_first;
  logic         rel_last;
  logic [127:0] rel_data;
  logic         asm_hold;
  logic [7:0]   stg_space;

  // register requests to the front
  logic         flush_valid;
  logic [5:0]   flush_sender;
  logic [31:0]  flush_seq;
  logic         close_valid;
  logic [1:0]   close_column;
  logic         sender_read;
  logic [5:0]   sender_select;

  // front status
  logic         flush_busy;
  logic [6:0]   flush_freed;
  logic         sender_done;
  logic [31:0]  sender_expected;
  logic [15:0]  sender_bitmap;
  logic [7:0]   sender_drops;
  logic [6:0]   free_slots;
  logic [6:0]   ooo_slots;
  logic [31:0]  count_drop_window;
  logic [31:0]  count_drop_duplicate;
  logic [31:0]  count_drop_slot;
  logic [31:0]  count_drop_format;
  logic [31:0]  count_drop_framing;
  logic [31:0]  count_drop_flush;
  logic [31:0]  count_released;

  rxc_lane_front u_front (
    .clk                  (core_clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .in_valid             (in_valid),
    .in_sof               (in_sof),
    .in_data              (in_data),
    .in_ready             (in_ready),
    .in_hold              (in_hold),
    .in_full              (in_full),
    .rel_hold             (rel_hold),
    .batch_written        (batch_written_q),
    .batch_lost           (batch_lost_q),
    .rel_valid            (rel_valid),
    .rel_first            (rel_first),
    .rel_last             (rel_last),
    .rel_data             (rel_data),
    .asm_hold             (asm_hold),
    .stg_space            (stg_space),
    .flush_valid          (flush_valid),
    .flush_sender         (flush_sender),
    .flush_seq            (flush_seq),
    .close_valid          (close_valid),
    .close_column         (close_column),
    .sender_read          (sender_read),
    .sender_select        (sender_select),
    .flush_busy           (flush_busy),
    .flush_freed          (flush_freed),
    .sender_done          (sender_done),
    .sender_expected      (sender_expected),
    .sender_bitmap        (sender_bitmap),
    .sender_drops         (sender_drops),
    .free_slots           (free_slots),
    .ooo_slots            (ooo_slots),
    .count_drop_window    (count_drop_window),
    .count_drop_duplicate (count_drop_duplicate),
    .count_drop_slot      (count_drop_slot),
    .count_drop_format    (count_drop_format),
    .count_drop_framing   (count_drop_framing),
    .count_drop_flush     (count_drop_flush),
    .count_released       (count_released),
    .sts_drop             (sts_drop),
    .sts_stall            (sts_stall)
  );

  rxc_lane_back u_back (
    .clk                  (core_clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .rel_valid            (rel_valid),
    .rel_first            (rel_first),
    .rel_last             (rel_last),
    .rel_data             (rel_data),
    .asm_hold             (asm_hold),
    .stg_free             (stg_free),
    .stg_space            (stg_space),
    .out_valid            (out_valid),
    .out_first            (out_first),
    .out_last             (out_last),
    .out_data             (out_data),
    .batch_written        (batch_written_q),
    .batch_lost           (batch_lost_q),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rdata            (cfg_rdata),
    .flush_valid          (flush_valid),
    .flush_sender         (flush_sender),
    .flush_seq            (flush_seq),
    .close_valid          (close_valid),
    .close_column         (close_column),
    .sender_read          (sender_read),
    .sender_select        (sender_select),
    .flush_busy           (flush_busy),
    .flush_freed          (flush_freed),
    .sender_done          (sender_done),
    .sender_expected      (sender_expected),
    .sender_bitmap        (sender_bitmap),
    .sender_drops         (sender_drops),
    .free_slots           (free_slots),
    .ooo_slots            (ooo_slots),
    .count_drop_window    (count_drop_window),
    .count_drop_duplicate (count_drop_duplicate),
    .count_drop_slot      (count_drop_slot),
    .count_drop_format    (count_drop_format),
    .count_drop_framing   (count_drop_framing),
    .count_drop_flush     (count_drop_flush),
    .count_released       (count_released),
    .sts_error            (sts_error)
  );

  // Scan chains are stitched after synthesis; the ports stand here so that
  // the lane's abstract and its RTL agree.
  assign scan_out = '0;

endmodule
