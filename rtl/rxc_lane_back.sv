// Lane back: beat buffer, column assembler, output queue and lane registers
module rxc_lane_back
  import rxc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rel_valid,
  input  logic         rel_first,
  input  logic         rel_last,
  input  logic [127:0] rel_data,
  output logic         asm_hold,
  input  logic [7:0]   stg_free,
  output logic [7:0]   stg_space,

  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [127:0] out_data,

  input  logic [COLUMNS-1:0] batch_written,
  input  logic [COLUMNS-1:0] batch_lost,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  output logic         flush_valid,
  output logic [5:0]   flush_sender,
  output logic [31:0]  flush_seq,
  output logic         close_valid,
  output logic [1:0]   close_column,
  output logic         sender_read,
  output logic [5:0]   sender_select,
  input  logic         flush_busy,
  input  logic [6:0]   flush_freed,
  input  logic         sender_done,
  input  logic [31:0]  sender_expected,
  input  logic [15:0]  sender_bitmap,
  input  logic [7:0]   sender_drops,
  input  logic [6:0]   free_slots,
  input  logic [6:0]   ooo_slots,
  input  logic [31:0]  count_drop_window,
  input  logic [31:0]  count_drop_duplicate,
  input  logic [31:0]  count_drop_slot,
  input  logic [31:0]  count_drop_format,
  input  logic [31:0]  count_drop_framing,
  input  logic [31:0]  count_drop_flush,
  input  logic [31:0]  count_released,
  output logic         sts_error
);

  // beats waiting for the column update
  logic         head_valid;
  logic         head_first;
  logic         head_last;
  logic [127:0] head_data;
  logic         take;

  rxc_beat_buffer u_beat_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rel_valid  (rel_valid),
    .rel_first  (rel_first),
    .rel_last   (rel_last),
    .rel_data   (rel_data),
    .asm_hold   (asm_hold),
    .head_valid (head_valid),
    .head_first (head_first),
    .head_last  (head_last),
    .head_data  (head_data),
    .take       (take)
  );

  // reservation
  logic            reserve_valid;
  logic [2:0][1:0] reserve_records;
  logic [2:0][2:0] room;

  // records
  logic [2:0]        push_main;
  logic [2:0]        push_spill;
  logic [2:0][511:0] main_line;
  logic [2:0][127:0] spill_entry;
  logic [2:0][41:0]  main_address;
  logic [2:0][41:0]  spill_address;
  logic [2:0][5:0]   main_last;
  logic [2:0][5:0]   spill_last;
  logic [1:0]        push_column;
  logic              push_batch_end;

  // column registers
  logic [COLUMNS-1:0][2:0][41:0] base;
  logic                          move_valid;
  logic [1:0]                    move_column;
  logic [2:0][41:0]              move_base;
  logic [COLUMNS-1:0][31:0]      byte_count;
  logic [COLUMNS-1:0][31:0]      value_count;
  logic                          batch_valid;
  logic [1:0]                    batch_column;
  logic [31:0]                   batch_bytes;
  logic [31:0]                   batch_values;

  rxc_assembler u_assembler (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_data        (head_data),
    .take             (take),
    .room             (room),
    .reserve_valid    (reserve_valid),
    .reserve_records  (reserve_records),
    .push_main        (push_main),
    .push_spill       (push_spill),
    .main_line        (main_line),
    .spill_entry      (spill_entry),
    .main_address     (main_address),
    .spill_address    (spill_address),
    .main_last        (main_last),
    .spill_last       (spill_last),
    .push_column      (push_column),
    .push_batch_end   (push_batch_end),
    .base             (base),
    .move_valid       (move_valid),
    .move_column      (move_column),
    .move_base        (move_base),
    .byte_count       (byte_count),
    .value_count      (value_count),
    .batch_valid      (batch_valid),
    .batch_column     (batch_column),
    .batch_bytes      (batch_bytes),
    .batch_values     (batch_values)
  );

  rxc_output_queue u_output_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .reserve_valid    (reserve_valid),
    .reserve_records  (reserve_records),
    .room             (room),
    .push_main        (push_main),
    .push_spill       (push_spill),
    .main_line        (main_line),
    .spill_entry      (spill_entry),
    .main_address     (main_address),
    .spill_address    (spill_address),
    .main_last        (main_last),
    .spill_last       (spill_last),
    .push_column      (push_column),
    .push_batch_end   (push_batch_end),
    .out_valid        (out_valid),
    .out_first        (out_first),
    .out_last         (out_last),
    .out_data         (out_data),
    .stg_free         (stg_free),
    .stg_space        (stg_space)
  );

  rxc_lane_regs u_lane_regs (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rdata            (cfg_rdata),
    .base                 (base),
    .move_valid           (move_valid),
    .move_column          (move_column),
    .move_base            (move_base),
    .byte_count           (byte_count),
    .value_count          (value_count),
    .batch_valid          (batch_valid),
    .batch_column         (batch_column),
    .batch_bytes          (batch_bytes),
    .batch_values         (batch_values),
    .batch_written        (batch_written),
    .batch_lost           (batch_lost),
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

endmodule
