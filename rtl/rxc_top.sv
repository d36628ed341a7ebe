// Receive coalescer top level: the ingress register and dispatcher, a
// holding buffer per lane, the four lanes, the configuration decoder and
// mailbox, the staging FIFOs across to host_clk and the egress.
module rxc_top
  import rxc_pkg::*;
(
  input  logic         core_clk,
  input  logic         host_clk,
  input  logic         core_rst_n,
  input  logic         host_rst_n,
  input  logic         scan_en,
  // Chains 32 to 35 are the top's own, stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out,

  input  logic         rx_valid,
  input  logic [1:0]   rx_lane,
  input  logic [511:0] rx_data,
  input  logic [3:0]   rx_beat_valid,
  input  logic [3:0]   rx_sof,
  output logic [3:0]   rx_credit,

  output logic         tx_valid,
  output logic [47:6]  tx_addr,
  output logic [511:0] tx_data,
  output logic [63:0]  tx_be,
  input  logic         tx_credit,

  output logic [3:0]   irq_batch,
  output logic         irq_error,
  output logic [3:0]   sts_drop,
  output logic [3:0]   sts_stall
);

  // resets and joint clear
  logic         core_reset_n;
  logic         joint_reset_n;
  logic         ingress_reset_n;
  logic [3:0]   buffer_reset_n;
  logic [3:0]   lane_reset_n;
  logic         config_reset_n;
  logic         mailbox_reset_n;
  logic [3:0]   staging_reset_n;
  logic         status_reset_n;
  logic         host_reset_n;
  logic         host_joint_reset_n;
  logic         host_mailbox_reset_n;
  logic [3:0]   host_staging_reset_n;
  logic         host_egress_reset_n;
  logic         host_reset_seen_n;
  logic         core_clear;
  logic         core_ready;
  logic         host_clear;
  logic         host_ready;

  // egress enable into the holding buffers
  logic         egress_enable;
  logic         egress_enable_seen;
  logic [3:0]   discard_event;

  // ingress to the holding buffers
  logic [3:0]   word_valid;
  logic [2:0]   word_count;
  logic [7:0]   load [4];
  logic [130:0] word_head;
  logic [130:0] word_beat [4];
  logic [3:0]   mismatch;
  logic [2:0]   mismatch_count;

  // configuration packets
  logic [1:0]   config_count [4];
  logic [3:0]   config_grant;
  logic [80:0]  config_packet [4];

  // lane ports
  logic [3:0]   in_valid;
  logic [3:0]   in_sof;
  logic [127:0] in_data [4];
  logic [3:0]   in_ready;
  logic [3:0]   in_hold;
  logic [3:0]   in_full;
  logic [3:0]   cfg_valid;
  logic [3:0]   cfg_write;
  logic [11:0]  cfg_addr [4];
  logic [31:0]  cfg_wdata [4];
  logic [3:0]   cfg_rvalid;
  logic [31:0]  cfg_rdata [4];
  logic [3:0]   out_valid;
  // A record's header follows the previous out_last, so out_first is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   out_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]   out_last;
  logic [127:0] out_data [4];
  logic [7:0]   stg_free [4];
  logic [3:0]   rel_hold;
  logic [COLUMNS-1:0] batch_written [4];
  logic [COLUMNS-1:0] batch_lost [4];
  logic [3:0]   lane_drop;
  logic [3:0]   lane_stall;
  logic [3:0]   lane_error;
  logic [3:0]   drop_event;

  // mailbox
  logic         mailbox_busy;
  logic         mailbox_accept;
  logic         mailbox_wait_lane;
  logic         mailbox_write;
  logic         mailbox_host;
  logic [31:0]  mailbox_address;
  logic [31:0]  mailbox_value;
  logic [41:0]  mailbox_line;
  logic         lane_response_valid;
  logic [31:0]  lane_response_data;
  logic         register_write;
  logic [9:0]   register_index;
  logic [31:0]  register_data;
  logic [31:0]  register_read_data;
  logic         response_pending;
  logic [41:0]  response_line;
  logic [31:0]  response_address;
  logic [31:0]  response_value;
  logic         response_grant;

  // staging to egress
  logic [3:0]   line_ready;
  logic [41:0]  line_address [4];
  logic [5:0]   line_last [4];
  logic [511:0] line_data [4];
  logic [3:0]   line_grant;
  logic [COLUMNS-1:0] batch_toggle [4];
  logic [COLUMNS-1:0] batch_lost_toggle [4];
  logic [3:0]   batch_old_toggle;
  logic [3:0]   loss_toggle;
  logic [3:0]   batch_event;
  logic         loss_event;

  // core registers
  logic [3:0]   irq_status;
  logic [3:0]   irq_enable;
  logic [11:0]  error_cause;
  logic [11:0]  error_enable;

  // resets
  rxc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_reset_n)
  );

  // Every region of the core domain takes the reset from a flop of its own,
  // one stage behind the synchronizer, to be placed in that region. No reset
  // wire then crosses the strip into logic in the same cycle, and every
  // region leaves reset in the same cycle. Synthesis would merge these equal
  // flops, so each one is kept.
  (* keep *) always_ff @(posedge core_clk) joint_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) ingress_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) config_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) mailbox_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) status_reset_n <= core_reset_n;

  for (genvar k = 0; k < 4; k++) begin : g_reset
    (* keep *) always_ff @(posedge core_clk) buffer_reset_n[k] <= core_reset_n;
    (* keep *) always_ff @(posedge core_clk) lane_reset_n[k] <= core_reset_n;
    (* keep *) always_ff @(posedge core_clk) staging_reset_n[k] <= core_reset_n;
  end

  rxc_reset_sync u_host_reset_sync (
    .clk       (host_clk),
    .rst_pin_n (host_rst_n),
    .rst_n     (host_reset_n)
  );

  // The host domain has the same tree behind its own synchronizer.
  (* keep *) always_ff @(posedge host_clk) host_joint_reset_n <= host_reset_n;
  (* keep *) always_ff @(posedge host_clk) host_mailbox_reset_n <= host_reset_n;
  (* keep *) always_ff @(posedge host_clk) host_egress_reset_n <= host_reset_n;

  for (genvar k = 0; k < 4; k++) begin : g_host_reset
    (* keep *) always_ff @(posedge host_clk) host_staging_reset_n[k] <= host_reset_n;
  end

  rxc_joint_clear u_joint_clear (
    .core_clk          (core_clk),
    .core_reset_n      (joint_reset_n),
    .host_clk          (host_clk),
    .host_reset_n      (host_joint_reset_n),
    .host_reset_seen_n (host_reset_seen_n),
    .core_clear        (core_clear),
    .core_ready        (core_ready),
    .host_clear        (host_clear),
    .host_ready        (host_ready)
  );

  // ingress and holding buffers
  rxc_sync u_enable_sync (
    .clk (core_clk),
    .d   (egress_enable),
    .q   (egress_enable_seen)
  );

  rxc_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (ingress_reset_n),
    .rx_valid       (rx_valid),
    .rx_lane        (rx_lane),
    .rx_data        (rx_data),
    .rx_beat_valid  (rx_beat_valid),
    .rx_sof         (rx_sof),
    .word_valid     (word_valid),
    .word_count     (word_count),
    .load           (load),
    .word_head      (word_head),
    .word_beat      (word_beat),
    .mismatch       (mismatch),
    .mismatch_count (mismatch_count)
  );

  rxc_holding_buffer u_buffer0 (
    .clk            (core_clk),
    .rst_n          (buffer_reset_n[0]),
    .scan_en        (scan_en),
    .word_valid     (word_valid[0]),
    .word_count     (word_count),
    .word_head      (word_head),
    .word_beat      (word_beat),
    .load           (load[0]),
    .config_count   (config_count[0]),
    .config_grant   (config_grant[0]),
    .config_packet  (config_packet[0]),
    .lane_ready     (in_ready[0]),
    .lane_hold      (in_hold[0]),
    .lane_full      (in_full[0]),
    .egress_enable  (egress_enable_seen),
    .discard_event  (discard_event[0]),
    .in_valid       (in_valid[0]),
    .in_sof         (in_sof[0]),
    .in_data        (in_data[0]),
    .credit         (rx_credit[0])
  );

  rxc_holding_buffer u_buffer1 (
    .clk            (core_clk),
    .rst_n          (buffer_reset_n[1]),
    .scan_en        (scan_en),
    .word_valid     (word_valid[1]),
    .word_count     (word_count),
    .word_head      (word_head),
    .word_beat      (word_beat),
    .load           (load[1]),
    .config_count   (config_count[1]),
    .config_grant   (config_grant[1]),
    .config_packet  (config_packet[1]),
    .lane_ready     (in_ready[1]),
    .lane_hold      (in_hold[1]),
    .lane_full      (in_full[1]),
    .egress_enable  (egress_enable_seen),
    .discard_event  (discard_event[1]),
    .in_valid       (in_valid[1]),
    .in_sof         (in_sof[1]),
    .in_data        (in_data[1]),
    .credit         (rx_credit[1])
  );

  rxc_holding_buffer u_buffer2 (
    .clk            (core_clk),
    .rst_n          (buffer_reset_n[2]),
    .scan_en        (scan_en),
    .word_valid     (word_valid[2]),
    .word_count     (word_count),
    .word_head      (word_head),
    .word_beat      (word_beat),
    .load           (load[2]),
    .config_count   (config_count[2]),
    .config_grant   (config_grant[2]),
    .config_packet  (config_packet[2]),
    .lane_ready     (in_ready[2]),
    .lane_hold      (in_hold[2]),
    .lane_full      (in_full[2]),
    .egress_enable  (egress_enable_seen),
    .discard_event  (discard_event[2]),
    .in_valid       (in_valid[2]),
    .in_sof         (in_sof[2]),
    .in_data        (in_data[2]),
    .credit         (rx_credit[2])
  );

  rxc_holding_buffer u_buffer3 (
    .clk            (core_clk),
    .rst_n          (buffer_reset_n[3]),
    .scan_en        (scan_en),
    .word_valid     (word_valid[3]),
    .word_count     (word_count),
    .word_head      (word_head),
    .word_beat      (word_beat),
    .load           (load[3]),
    .config_count   (config_count[3]),
    .config_grant   (config_grant[3]),
    .config_packet  (config_packet[3]),
    .lane_ready     (in_ready[3]),
    .lane_hold      (in_hold[3]),
    .lane_full      (in_full[3]),
    .egress_enable  (egress_enable_seen),
    .discard_event  (discard_event[3]),
    .in_valid       (in_valid[3]),
    .in_sof         (in_sof[3]),
    .in_data        (in_data[3]),
    .credit         (rx_credit[3])
  );

  // lanes
  rxc_lane u_lane0 (
    .core_clk   (core_clk),
    .rst_n      (lane_reset_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0]),
    .in_valid   (in_valid[0]),
    .in_sof     (in_sof[0]),
    .in_data    (in_data[0]),
    .in_ready   (in_ready[0]),
    .in_hold    (in_hold[0]),
    .in_full    (in_full[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .out_valid  (out_valid[0]),
    .out_first  (out_first[0]),

    .out_last   (out_last[0]),
    .out_data   (out_data[0]),
    .stg_free   (stg_free[0]),
    .rel_hold   (rel_hold[0]),
    .batch_written (batch_written[0]),
    .batch_lost (batch_lost[0]),
    .sts_drop   (lane_drop[0]),
    .sts_stall  (lane_stall[0]),
    .sts_error  (lane_error[0])
  );

  rxc_lane u_lane1 (
    .core_clk   (core_clk),
    .rst_n      (lane_reset_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8]),
    .in_valid   (in_valid[1]),
    .in_sof     (in_sof[1]),
    .in_data    (in_data[1]),
    .in_ready   (in_ready[1]),
    .in_hold    (in_hold[1]),
    .in_full    (in_full[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .out_valid  (out_valid[1]),
    .out_first  (out_first[1]),
    .out_last   (out_last[1]),
    .out_data   (out_data[1]),
    .stg_free   (stg_free[1]),
    .rel_hold   (rel_hold[1]),
    .batch_written (batch_written[1]),
    .batch_lost (batch_lost[1]),
    .sts_drop   (lane_drop[1]),
    .sts_stall  (lane_stall[1]),
    .sts_error  (lane_error[1])
  );

  rxc_lane u_lane2 (
    .core_clk   (core_clk),
    .rst_n      (lane_reset_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16]),
    .in_valid   (in_valid[2]),
    .in_sof     (in_sof[2]),
    .in_data    (in_data[2]),
    .in_ready   (in_ready[2]),
    .in_hold    (in_hold[2]),
    .in_full    (in_full[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .out_valid  (out_valid[2]),
    .out_first  (out_first[2]),
    .out_last   (out_last[2]),
    .out_data   (out_data[2]),
    .stg_free   (stg_free[2]),
    .rel_hold   (rel_hold[2]),
    .batch_written (batch_written[2]),
    .batch_lost (batch_lost[2]),
    .sts_drop   (lane_drop[2]),
    .sts_stall  (lane_stall[2]),
    .sts_error  (lane_error[2])
  );

  rxc_lane u_lane3 (
    .core_clk   (core_clk),
    .rst_n      (lane_reset_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24]),
    .in_valid   (in_valid[3]),
    .in_sof     (in_sof[3]),
    .in_data    (in_data[3]),
    .in_ready   (in_ready[3]),
    .in_hold    (in_hold[3]),
    .in_full    (in_full[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .out_valid  (out_valid[3]),
    .out_first  (out_first[3]),
    .out_last   (out_last[3]),
    .out_data   (out_data[3]),
    .stg_free   (stg_free[3]),
    .rel_hold   (rel_hold[3]),
    .batch_written (batch_written[3]),
    .batch_lost (batch_lost[3]),
    .sts_drop   (lane_drop[3]),
    .sts_stall  (lane_stall[3]),
    .sts_error  (lane_error[3])
  );

  assign scan_out[35:32] = '0;

  assign drop_event = lane_drop | mismatch;

  // configuration
  rxc_config u_config (
    .clk                 (core_clk),
    .rst_n               (config_reset_n),
    .config_count        (config_count),
    .config_grant        (config_grant),
    .config_packet       (config_packet),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rdata           (cfg_rdata),
    .mailbox_busy        (mailbox_busy),
    .mailbox_accept      (mailbox_accept),
    .mailbox_wait_lane   (mailbox_wait_lane),
    .mailbox_write       (mailbox_write),
    .mailbox_host        (mailbox_host),
    .mailbox_address     (mailbox_address),
    .mailbox_value       (mailbox_value),
    .mailbox_line        (mailbox_line),
    .lane_response_valid (lane_response_valid),
    .lane_response_data  (lane_response_data),
    .drop_event          (drop_event),
    .lane_error          (lane_error),
    .mismatch            (mismatch),
    .mismatch_count      (mismatch_count),
    .batch_event         (batch_event),
    .loss_event          (loss_event),
    .discard_event       (discard_event),
    .irq_status          (irq_status),
    .irq_enable          (irq_enable),
    .error_cause         (error_cause),
    .error_enable        (error_enable)
  );

  rxc_mailbox u_mailbox (
    .core_clk            (core_clk),
    .core_reset_n        (mailbox_reset_n),
    .core_clear          (core_clear),
    .core_ready          (core_ready),
    .host_reset_seen_n   (host_reset_seen_n),
    .scan_en             (scan_en),
    .busy                (mailbox_busy),
    .accept              (mailbox_accept),
    .accept_wait_lane    (mailbox_wait_lane),
    .accept_write        (mailbox_write),
    .accept_host         (mailbox_host),
    .accept_address      (mailbox_address),
    .accept_value        (mailbox_value),
    .accept_line         (mailbox_line),
    .lane_response_valid (lane_response_valid),
    .lane_response_data  (lane_response_data),
    .host_clk            (host_clk),
    .host_reset_n        (host_mailbox_reset_n),
    .host_clear          (host_clear),
    .host_ready          (host_ready),
    .register_write      (register_write),
    .register_index      (register_index),
    .register_data       (register_data),
    .register_read_data  (register_read_data),
    .response_pending    (response_pending),
    .response_line       (response_line),
    .response_address    (response_address),
    .response_value      (response_value),
    .response_grant      (response_grant)
  );

  // staging
  rxc_staging u_staging0 (
    .core_clk     (core_clk),
    .core_reset_n (staging_reset_n[0]),
    .core_clear   (core_clear),
    .core_ready   (core_ready),
    .out_valid    (out_valid[0]),
    .out_last     (out_last[0]),
    .out_data     (out_data[0]),
    .stg_free     (stg_free[0]),
    .host_clk     (host_clk),
    .host_reset_n (host_staging_reset_n[0]),
    .host_clear   (host_clear),
    .host_ready   (host_ready),
    .scan_en      (scan_en),
    .line_ready   (line_ready[0]),
    .line_address (line_address[0]),
    .line_last    (line_last[0]),
    .line_data    (line_data[0]),
    .line_grant   (line_grant[0]),
    .batch_toggle (batch_toggle[0]),
    .batch_lost_toggle (batch_lost_toggle[0]),
    .batch_old_toggle (batch_old_toggle[0]),
    .loss_toggle  (loss_toggle[0])
  );

  rxc_staging u_staging1 (
    .core_clk     (core_clk),
    .core_reset_n (staging_reset_n[1]),
    .core_clear   (core_clear),
    .core_ready   (core_ready),
    .out_valid    (out_valid[1]),
    .out_last     (out_last[1]),
    .out_data     (out_data[1]),
    .stg_free     (stg_free[1]),
    .host_clk     (host_clk),
    .host_reset_n (host_staging_reset_n[1]),
    .host_clear   (host_clear),
    .host_ready   (host_ready),
    .scan_en      (scan_en),
    .line_ready   (line_ready[1]),
    .line_address (line_address[1]),
    .line_last    (line_last[1]),
    .line_data    (line_data[1]),
    .line_grant   (line_grant[1]),
    .batch_toggle (batch_toggle[1]),
    .batch_lost_toggle (batch_lost_toggle[1]),
    .batch_old_toggle (batch_old_toggle[1]),
    .loss_toggle  (loss_toggle[1])
  );

  rxc_staging u_staging2 (
    .core_clk     (core_clk),
    .core_reset_n (staging_reset_n[2]),
    .core_clear   (core_clear),
    .core_ready   (core_ready),
    .out_valid    (out_valid[2]),
    .out_last     (out_last[2]),
    .out_data     (out_data[2]),
    .stg_free     (stg_free[2]),
    .host_clk     (host_clk),
    .host_reset_n (host_staging_reset_n[2]),
    .host_clear   (host_clear),
    .host_ready   (host_ready),
    .scan_en      (scan_en),
    .line_ready   (line_ready[2]),
    .line_address (line_address[2]),
    .line_last    (line_last[2]),
    .line_data    (line_data[2]),
    .line_grant   (line_grant[2]),
    .batch_toggle (batch_toggle[2]),
    .batch_lost_toggle (batch_lost_toggle[2]),
    .batch_old_toggle (batch_old_toggle[2]),
    .loss_toggle  (loss_toggle[2])
  );

  rxc_staging u_staging3 (
    .core_clk     (core_clk),
    .core_reset_n (staging_reset_n[3]),
    .core_clear   (core_clear),
    .core_ready   (core_ready),
    .out_valid    (out_valid[3]),
    .out_last     (out_last[3]),
    .out_data     (out_data[3]),
    .stg_free     (stg_free[3]),
    .host_clk     (host_clk),
    .host_reset_n (host_staging_reset_n[3]),
    .host_clear   (host_clear),
    .host_ready   (host_ready),
    .scan_en      (scan_en),
    .line_ready   (line_ready[3]),
    .line_address (line_address[3]),
    .line_last    (line_last[3]),
    .line_data    (line_data[3]),
    .line_grant   (line_grant[3]),
    .batch_toggle (batch_toggle[3]),
    .batch_lost_toggle (batch_lost_toggle[3]),
    .batch_old_toggle (batch_old_toggle[3]),
    .loss_toggle  (loss_toggle[3])
  );

  // egress
  rxc_egress u_egress (
    .clk                (host_clk),
    .rst_n              (host_egress_reset_n),
    .host_ready         (host_ready),
    .line_ready         (line_ready),
    .line_address       (line_address),
    .line_last          (line_last),
    .line_data          (line_data),
    .line_grant         (line_grant),
    .response_pending   (response_pending),
    .response_line      (response_line),
    .response_address   (response_address),
    .response_value     (response_value),
    .response_grant     (response_grant),
    .register_write     (register_write),
    .register_index     (register_index),
    .register_data      (register_data),
    .register_read_data (register_read_data),
    .egress_enable      (egress_enable),
    .tx_valid           (tx_valid),
    .tx_addr            (tx_addr),
    .tx_data            (tx_data),
    .tx_be              (tx_be),
    .tx_credit          (tx_credit)
  );

  // status
  rxc_status u_status (
    .clk               (core_clk),
    .rst_n             (status_reset_n),
    .core_clear        (core_clear),
    .core_ready        (core_ready),
    .host_reset_seen_n (host_reset_seen_n),
    .batch_toggle      (batch_toggle),
    .batch_lost_toggle (batch_lost_toggle),
    .batch_old_toggle  (batch_old_toggle),
    .loss_toggle       (loss_toggle),
    .batch_event       (batch_event),
    .loss_event        (loss_event),
    .batch_written     (batch_written),
    .batch_lost        (batch_lost),
    .irq_status        (irq_status),
    .irq_enable        (irq_enable),
    .error_cause       (error_cause),
    .error_enable      (error_enable),
    .drop_event        (drop_event),
    .lane_stall        (lane_stall),
    .irq_batch         (irq_batch),
    .irq_error         (irq_error),
    .sts_drop          (sts_drop),
    .sts_stall         (sts_stall),
    .rel_hold          (rel_hold)
  );

endmodule
