// Lane registers on the cfg_* bus: column bases and batch status, the front's
// counters, flush, batch close and the sender window read-back
module rxc_lane_regs
  import rxc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [11:0]                   cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_rvalid,
  output logic [31:0]                   cfg_rdata,

  output logic [COLUMNS-1:0][2:0][41:0] base,
  input  logic                          move_valid,
  input  logic [1:0]                    move_column,
  input  logic [2:0][41:0]              move_base,
  input  logic [COLUMNS-1:0][31:0]      byte_count,
  input  logic [COLUMNS-1:0][31:0]      value_count,
  input  logic                          batch_valid,
  input  logic [1:0]                    batch_column,
  input  logic [31:0]                   batch_bytes,
  input  logic [31:0]                   batch_values,
  input  logic [COLUMNS-1:0]            batch_written,
  input  logic [COLUMNS-1:0]            batch_lost,

  output logic                          flush_valid,
  output logic [5:0]                    flush_sender,
  output logic [31:0]                   flush_seq,
  output logic                          close_valid,
  output logic [1:0]                    close_column,
  output logic                          sender_read,
  output logic [5:0]                    sender_select,

  input  logic                          flush_busy,
  input  logic [6:0]                    flush_freed,
  input  logic                          sender_done,
  input  logic [31:0]                   sender_expected,
  input  logic [15:0]                   sender_bitmap,
  input  logic [7:0]                    sender_drops,
  input  logic [6:0]                    free_slots,
  input  logic [6:0]                    ooo_slots,
  input  logic [31:0]                   count_drop_window,
  input  logic [31:0]                   count_drop_duplicate,
  input  logic [31:0]                   count_drop_slot,
  input  logic [31:0]                   count_drop_format,
  input  logic [31:0]                   count_drop_framing,
  input  logic [31:0]                   count_drop_flush,
  input  logic [31:0]                   count_released,

  output logic                          sts_error
);

  // address bits [1:0] are ignored
  logic [1:0] unused_address;

  assign unused_address = cfg_addr[1:0];

  // pin flops
  logic        request;
  logic        write;
  logic [11:2] address;
  logic [31:0] data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      write <= cfg_write;
      address <= cfg_addr[11:2];
      data <= cfg_wdata;
    end
  end

  // decode
  logic [1:0] column;
  logic [3:0] index;
  logic       column_block;
  logic       counter_block;
  logic       control_block;
  logic       sender_block;
  logic       write_strobe;
  logic       read_strobe;

  assign column = address[7:6];
  assign index = address[5:2];
  assign column_block = (address[11:8] == 4'h0) & ({1'b0, column} < 3'(COLUMNS));
  assign counter_block = (address[11:8] == 4'h1) & (address[7:5] == 3'd0);
  assign control_block = (address[11:8] == 4'h2) & (address[7:4] == 4'd0);
  assign sender_block = (address[11:8] == 4'h3) & (address[7:4] == 4'd0);
  assign write_strobe = request & write;
  assign read_strobe = request & ~write;

  // column bases; a write in the cycle of a batch-end move wins over it
  for (genvar c = 0; c < COLUMNS; c++) begin : g_base
    for (genvar stream = 0; stream < 3; stream++) begin : g_stream
      logic write_low;
      logic write_high;
      logic move;

      assign write_low = write_strobe & column_block & (column == c) & (index == 4'(2 * stream));
      assign write_high = write_strobe & column_block & (column == c) & (index == 4'(2 * stream + 1));
      assign move = move_valid & (move_column == c);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          base[c][stream] <= '0;
        end else if (write_low) begin
          base[c][stream][25:0] <= data[31:6];
        end else if (write_high) begin
          base[c][stream][41:26] <= data[15:0];
        end else if (move) begin
          base[c][stream] <= move_base[stream];
        end
      end
    end
  end

  // Batch status. A batch end waits in the pending registers until its
  // closing line has been written on tx (batch_written), or dropped or
  // discarded by a host reset (batch_lost), which counts nothing. Only lines
  // of records staged since the lane's last reset pulse either, and a column
  // has one batch end on its way at a time, so each pulse is the pending
  // batch end's own. A pulse with nothing pending is ignored.
  logic [COLUMNS-1:0][31:0] last_bytes;
  logic [COLUMNS-1:0][31:0] last_values;
  logic [COLUMNS-1:0][31:0] batches;
  logic [COLUMNS-1:0]       pending;
  logic [COLUMNS-1:0][31:0] pending_bytes;
  logic [COLUMNS-1:0][31:0] pending_values;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_batch
    logic ended;
    logic written;

    assign ended = batch_valid & (batch_column == c);
    assign written = batch_written[c] & pending[c];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_bytes[c] <= '0;
        last_values[c] <= '0;
        batches[c] <= '0;
        pending[c] <= 1'b0;
      end else begin
        if (written) begin
          last_bytes[c] <= pending_bytes[c];
          last_values[c] <= pending_values[c];
          batches[c] <= batches[c] + 32'd1;
        end
        if (ended) begin
          pending[c] <= 1'b1;
        end else if (batch_written[c] || batch_lost[c]) begin
          pending[c] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (ended) begin
        pending_bytes[c] <= batch_bytes;
        pending_values[c] <= batch_values;
      end
    end
  end

  // Flush. A request in flight counts as busy until the front raises
  // flush_busy, both for a second FLUSH and for a read of FLUSH_STATUS.
  logic flush_write;
  logic flush_refused;

  assign flush_write = write_strobe & control_block & (address[3:2] == 2'd1);
  assign flush_refused = flush_write & (flush_busy | flush_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_seq <= '0;
      flush_valid <= 1'b0;
      sts_error <= 1'b0;
    end else begin
      if (write_strobe & control_block & (address[3:2] == 2'd0)) begin
        flush_seq <= data;
      end
      flush_valid <= flush_write & ~flush_refused;
      sts_error <= flush_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_write) begin
      flush_sender <= data[5:0];
    end
  end

  // batch close, one column per cycle
  logic [COLUMNS-1:0] close_pending;
  logic [COLUMNS-1:0] close_pick;
  logic [COLUMNS-1:0] close_request;
  logic [1:0]         close_next;

  assign close_request = (write_strobe & control_block & (address[3:2] == 2'd3)) ? data[COLUMNS-1:0] : '0;
  assign close_pick = close_pending & (~close_pending + 1'b1);

  always_comb begin
    close_next = '0;
    for (int c = COLUMNS - 1; c >= 0; c--) begin
      if (close_pick[c]) begin
        close_next = 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending <= '0;
      close_valid <= 1'b0;
      close_column <= '0;
    end else begin
      close_pending <= (close_pending & ~close_pick) | close_request;
      close_valid <= close_pending != '0;
      close_column <= close_next;
    end
  end

  // sender window read-back
  logic       sender_wait;
  logic [1:0] sender_field;
  logic       sender_request;

  assign sender_request = read_strobe & sender_block & (address[3:2] != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sender_select <= '0;
      sender_read <= 1'b0;
      sender_wait <= 1'b0;
    end else begin
      if (write_strobe & sender_block & (address[3:2] == 2'd0)) begin
        sender_select <= data[5:0];
      end
      sender_read <= sender_request;
      if (sender_request) begin
        sender_wait <= 1'b1;
      end else if (sender_done) begin
        sender_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sender_request) begin
      sender_field <= address[3:2];
    end
  end

  // read data
  logic [31:0] column_data;
  logic [31:0] counter_data;
  logic [31:0] control_data;
  logic [31:0] select_data;
  logic [31:0] read_data;
  logic [31:0] sender_data;

  logic [COLUMNS*32-1:0] column_read;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_read
    always_comb begin
      case (index)
        4'd0: column_read[32*c +: 32] = {base[c][STREAM_VALUES][25:0], 6'd0};
        4'd1: column_read[32*c +: 32] = {16'd0, base[c][STREAM_VALUES][41:26]};
        4'd2: column_read[32*c +: 32] = {base[c][STREAM_OFFSETS][25:0], 6'd0};
        4'd3: column_read[32*c +: 32] = {16'd0, base[c][STREAM_OFFSETS][41:26]};
        4'd4: column_read[32*c +: 32] = {base[c][STREAM_VALIDITY][25:0], 6'd0};
        4'd5: column_read[32*c +: 32] = {16'd0, base[c][STREAM_VALIDITY][41:26]};
        4'd6: column_read[32*c +: 32] = byte_count[c];
        4'd7: column_read[32*c +: 32] = value_count[c];
        4'd8: column_read[32*c +: 32] = last_bytes[c];
        4'd9: column_read[32*c +: 32] = last_values[c];
        4'd10: column_read[32*c +: 32] = batches[c];
        default: column_read[32*c +: 32] = '0;
      endcase
    end
  end

  assign column_data = column_read[32*column +: 32];

  always_comb begin
    case (address[4:2])
      3'd0: counter_data = count_drop_window;
      3'd1: counter_data = count_drop_duplicate;
      3'd2: counter_data = count_drop_slot;
      3'd3: counter_data = count_drop_format;
      3'd4: counter_data = count_drop_framing;
      3'd5: counter_data = count_drop_flush;
      3'd6: counter_data = count_released;
      default: counter_data = {17'd0, ooo_slots, 1'b0, free_slots};
    endcase
  end

  always_comb begin
    case (address[3:2])
      2'd0: control_data = flush_seq;
      2'd2: control_data = {17'd0, flush_freed, 7'd0, flush_busy | flush_valid};
      default: control_data = '0;
    endcase
  end

  assign select_data = {26'd0, sender_select};

  always_comb begin
    read_data = '0;
    if (column_block) begin
      read_data = column_data;
    end else if (counter_block) begin
      read_data = counter_data;
    end else if (control_block) begin
      read_data = control_data;
    end else if (sender_block) begin
      read_data = select_data;
    end
  end

  always_comb begin
    case (sender_field)
      2'd1: sender_data = sender_expected;
      2'd2: sender_data = {16'd0, sender_bitmap};
      default: sender_data = {24'd0, sender_drops};
    endcase
  end

  // answer
  logic answer_now;
  logic answer_front;

  assign answer_now = read_strobe & ~sender_request;
  assign answer_front = sender_wait & sender_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= answer_now | answer_front;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_front) begin
      cfg_rdata <= sender_data;
    end else if (answer_now) begin
      cfg_rdata <= read_data;
    end
  end

endmodule
