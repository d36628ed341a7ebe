// Column assembler. A fragment's first beat is taken once the output queue
// has room for every record it will produce, and it then updates its
// column's byte count N and value count M in one cycle, which fixes the
// rotation of all three streams. Its beats pass an align stage (offset rebase
// and funnels), a write stage into the column's line buffers and an emit
// stage, which copies each completed line, and at end of batch the partial
// lines, to the queue.
module rxc_assembler
  import rxc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            head_valid,
  input  logic                            head_first,
  input  logic                            head_last,
  input  logic [127:0]                    head_data,
  output logic                            take,

  input  logic [2:0][2:0]                 room,
  output logic                            reserve_valid,
  output logic [2:0][1:0]                 reserve_records,

  output logic [2:0]                      push_main,
  output logic [2:0]                      push_spill,
  output logic [2:0][511:0]               main_line,
  output logic [2:0][127:0]               spill_entry,
  output logic [2:0][41:0]                main_address,
  output logic [2:0][41:0]                spill_address,
  output logic [2:0][5:0]                 main_last,
  output logic [2:0][5:0]                 spill_last,
  output logic [1:0]                      push_column,
  output logic                            push_batch_end,

  input  logic [COLUMNS-1:0][2:0][41:0]   base,
  output logic                            move_valid,
  output logic [1:0]                      move_column,
  output logic [2:0][41:0]                move_base,

  output logic [COLUMNS-1:0][31:0]        byte_count,
  output logic [COLUMNS-1:0][31:0]        value_count,
  output logic                            batch_valid,
  output logic [1:0]                      batch_column,
  output logic [31:0]                     batch_bytes,
  output logic [31:0]                     batch_values
);

  function automatic logic [7:0] clamp(input logic signed [12:0] value, input logic [7:0] limit);
    if (value < 0) begin
      return 8'd0;
    end else if (value > signed'({5'd0, limit})) begin
      return limit;
    end else begin
      return value[7:0];
    end
  endfunction

  // update stage

  logic [1:0]  header_column;
  logic        header_end;
  logic [7:0]  header_bytes;
  logic [7:0]  header_values;
  logic        start;

  assign header_column = head_data[HDR_COLUMN_LSB +: 2];
  assign header_end = head_data[HDR_EOB_BIT];
  assign header_bytes = head_data[HDR_BYTES_LSB +: 8];
  assign header_values = head_data[HDR_VALUES_LSB +: 8];

  // Running counts. Each column has its own adders, so that the column
  // select stays out of the one-cycle loop, and the update enable goes to a
  // clock gate instead of the adder's output mux.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_count
    logic        update;
    logic        count_clk;
    logic [31:0] bytes_next;
    logic [31:0] values_next;
    logic        clear;
    logic [31:0] bytes_stored;
    logic [31:0] values_stored;

    assign update = start & (header_column == column);
    assign bytes_next = byte_count[column] + {24'd0, header_bytes};
    assign values_next = value_count[column] + {24'd0, header_values};
    assign clear = ~rst_n | header_end;

    rxc_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (update | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      bytes_stored <= clear ? 32'd0 : bytes_next;
      values_stored <= clear ? 32'd0 : values_next;
    end

    assign byte_count[column] = bytes_stored;
    assign value_count[column] = values_stored;
  end

  logic [31:0] count_bytes;
  logic [31:0] count_values;

  always_comb begin
    count_bytes = byte_count[0];
    count_values = value_count[0];
    for (int column = 1; column < COLUMNS; column++) begin
      if (header_column == 2'(column)) begin
        count_bytes = byte_count[column];
        count_values = value_count[column];
      end
    end
  end

  // records the fragment will complete, per stream
  logic [8:0] value_fill;
  logic [8:0] offset_fill;
  logic [9:0] validity_fill;

  assign value_fill = {3'd0, count_bytes[5:0]} + {1'b0, header_bytes};
  assign offset_fill = {5'd0, count_values[3:0]} + {1'b0, header_values} + {8'd0, header_end};
  assign validity_fill = {1'b0, count_values[8:0]} + {2'd0, header_values};

  // A first beat waits until every ring can take the records it will produce.
  logic fits;

  assign fits = (room[STREAM_VALUES] >= {1'b0, reserve_records[STREAM_VALUES]}) & (room[STREAM_OFFSETS] >= {1'b0, reserve_records[STREAM_OFFSETS]}) & (room[STREAM_VALIDITY] >= {1'b0, reserve_records[STREAM_VALIDITY]});
  assign start = head_valid & head_first & fits;
  assign take = head_valid & (~head_first | fits);
  assign reserve_valid = start;
  assign reserve_records[STREAM_VALUES] = {1'b0, value_fill >= 9'd128} + {1'b0, value_fill >= 9'd64} + {1'b0, header_end & (value_fill[5:0] != 6'd0)};
  assign reserve_records[STREAM_OFFSETS] = {1'b0, offset_fill >= 9'd32} + {1'b0, offset_fill >= 9'd16} + {1'b0, header_end & (offset_fill[3:0] != 4'd0)};
  assign reserve_records[STREAM_VALIDITY] = {1'b0, validity_fill >= 10'd512} + {1'b0, header_end & (validity_fill[8:0] != 9'd0)};

  // fragment context, shift amounts fixed here
  logic [3:0]  bitmap_start;
  logic [7:0]  value_first;
  logic [9:0]  bitmap_first;
  logic [1:0]  context_column;
  logic        context_end;
  logic [7:0]  context_bytes;
  logic [7:0]  context_values;
  logic [31:0] context_count_bytes;
  logic [31:0] context_count_values;
  logic [3:0]  context_value_turn;
  logic [1:0]  context_offset_turn;
  logic [6:0]  context_validity_turn;
  logic [7:0]  context_value_first;
  logic [9:0]  context_bitmap_first;

  assign bitmap_start = 4'd8 + {header_values[1:0], 2'd0} + header_bytes[3:0];
  assign value_first = {header_values[5:0], 2'd0} + 8'd8;
  assign bitmap_first = {header_values, 2'd0} + {2'd0, header_bytes} + 10'd8;

  always_ff @(posedge clk) begin
    if (start) begin
      context_column <= header_column;
      context_end <= header_end;
      context_bytes <= header_bytes;
      context_values <= header_values;
      context_count_bytes <= count_bytes;
      context_count_values <= count_values;
      context_value_turn <= count_bytes[3:0] + 4'd8 - {header_values[1:0], 2'd0};
      context_offset_turn <= count_values[1:0] + 2'd2;
      context_validity_turn <= count_values[6:0] - {bitmap_start, 3'd0};
      context_value_first <= value_first;
      context_bitmap_first <= bitmap_first;
    end
  end

  // beat to the align stage
  logic         align_valid;
  logic         align_last;
  logic [2:0]   align_beat;
  logic [127:0] align_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      align_last <= head_last;
      align_beat <= head_first ? 3'd0 : align_beat + 3'd1;
      align_data <= head_data;
    end
  end

  // align stage

  logic               closing;
  logic signed [12:0] beat_byte;
  logic signed [12:0] value_offset;
  logic signed [12:0] word_offset;
  logic signed [12:0] bit_offset;
  logic [7:0]         value_start;
  logic [7:0]         value_end;
  logic [7:0]         word_start;
  logic [7:0]         word_end;
  logic [7:0]         bit_start;
  logic [7:0]         bit_end;
  logic [31:0]        value_position;
  logic [31:0]        offset_position;
  logic [31:0]        validity_position;

  assign closing = context_end & align_last;
  assign beat_byte = signed'({6'd0, align_beat, 4'd0});

  // value bytes are payload bytes 4V to 4V+B-1
  assign value_offset = beat_byte - signed'({5'd0, context_value_first});
  assign value_start = clamp(value_offset, context_bytes);
  assign value_end = clamp(value_offset + 13'sd16, context_bytes);
  assign value_position = context_count_bytes + {24'd0, value_start};

  // offset words: beat word w is offset 4k+w-2
  assign word_offset = signed'({8'd0, align_beat, 2'd0}) - 13'sd2;
  assign word_start = clamp(word_offset, context_values);
  assign word_end = clamp(word_offset + 13'sd4, context_values);
  assign offset_position = context_count_values + {24'd0, word_start};

  // bitmap bits start at fragment byte 8+4V+B
  assign bit_offset = signed'({3'd0, align_beat, 7'd0}) - signed'({context_bitmap_first, 3'd0});
  assign bit_start = clamp(bit_offset, context_values);
  assign bit_end = clamp(bit_offset + 13'sd128, context_values);
  assign validity_position = context_count_values + {24'd0, bit_start};

  // values
  logic [127:0] value_turned;

  rxc_funnel #(
    .UNIT        (8),
    .COUNT       (16),
    .AMOUNT_BITS (4)
  ) u_value_funnel (
    .data_in  (align_data),
    .amount   (context_value_turn),
    .data_out (value_turned)
  );

  // offsets rebased, then the closing offset in the free word after them
  logic [127:0] offset_rebased;
  logic [127:0] offset_turned;
  logic [127:0] offset_placed;
  logic [1:0]   closing_slot;
  logic [31:0]  closing_offset;

  for (genvar word = 0; word < 4; word++) begin : g_rebase
    assign offset_rebased[32*word +: 32] = align_data[32*word +: 32] + context_count_bytes;
  end

  rxc_funnel #(
    .UNIT        (32),
    .COUNT       (4),
    .AMOUNT_BITS (2)
  ) u_offset_funnel (
    .data_in  (offset_rebased),
    .amount   (context_offset_turn),
    .data_out (offset_turned)
  );

  assign closing_slot = context_count_values[1:0] + context_values[1:0];
  assign closing_offset = context_count_bytes + {24'd0, context_bytes};

  // batch status, once the closing beat is aligned
  assign batch_valid = align_valid & closing;
  assign batch_column = context_column;
  assign batch_bytes = closing_offset;
  assign batch_values = context_count_values + {24'd0, context_values};

  // The closing offset is placed by a compare per word, not by a part-select
  // at a computed base: Yosys turns that write into a select at a negative
  // base, which Verilator reads as all zeros.
  for (genvar word = 0; word < 4; word++) begin : g_place
    assign offset_placed[32*word +: 32] = (closing && closing_slot == 2'(word)) ? closing_offset : offset_turned[32*word +: 32];
  end

  // Validity bits outside the fragment's bitmap are cleared before the
  // rotation, because the write pads the last byte with them.
  logic [7:0]   mask_low;
  logic [7:0]   mask_high;
  logic [127:0] validity_masked;
  logic [127:0] validity_turned;

  assign mask_low = bit_start - bit_offset[7:0];
  assign mask_high = bit_end - bit_offset[7:0];

  for (genvar index = 0; index < 128; index++) begin : g_mask
    assign validity_masked[index] = align_data[index] & ({1'b0, index[6:0]} >= mask_low) & ({1'b0, index[6:0]} < mask_high) & (bit_end != bit_start);
  end

  rxc_funnel #(
    .UNIT        (1),
    .COUNT       (128),
    .AMOUNT_BITS (7)
  ) u_validity_funnel (
    .data_in  (validity_masked),
    .amount   (context_validity_turn),
    .data_out (validity_turned)
  );

  // to the write stage
  logic         write_valid;
  logic         write_closing;
  logic [1:0]   write_column;
  logic [5:0]   write_value_from;
  logic [6:0]   write_value_to;
  logic [25:0]  write_value_line;
  logic [3:0]   write_offset_from;
  logic [4:0]   write_offset_to;
  logic [27:0]  write_offset_line;
  logic [8:0]   write_validity_from;
  logic [9:0]   write_validity_to;
  logic [22:0]  write_validity_line;
  logic [127:0] write_value_data;
  logic [127:0] write_offset_data;
  logic [127:0] write_validity_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (align_valid) begin
      write_closing <= closing;
      write_column <= context_column;
      write_value_from <= value_position[5:0];
      write_value_to <= {1'b0, value_position[5:0]} + 7'(value_end - value_start);
      write_value_line <= value_position[31:6];
      write_offset_from <= offset_position[3:0];
      write_offset_to <= {1'b0, offset_position[3:0]} + 5'(word_end - word_start) + {4'd0, closing};
      write_offset_line <= offset_position[31:4];
      write_validity_from <= validity_position[8:0];
      write_validity_to <= {1'b0, validity_position[8:0]} + 10'(bit_end - bit_start);
      write_validity_line <= validity_position[31:9];
      write_value_data <= value_turned;
      write_offset_data <= offset_placed;
      write_validity_data <= validity_turned;
    end
  end

  // write stage

  logic [63:0]  value_write;
  logic [15:0]  offset_write;
  logic [63:0]  validity_write;
  logic [6:0]   validity_byte_to;

  assign validity_byte_to = 7'((write_validity_to + 10'd7) >> 3);

  for (genvar index = 0; index < 64; index++) begin : g_byte_range
    assign value_write[index] = (index >= write_value_from) & (index < write_value_to);
    assign validity_write[index] = (index >= write_validity_from[8:3]) & (index < validity_byte_to);
  end

  for (genvar index = 0; index < 16; index++) begin : g_word_range
    assign offset_write[index] = (index >= write_offset_from) & (index < write_offset_to);
  end

  // The bits of the partial last validity byte wait in a tail register per
  // column and are merged into the first byte of the next write, so the
  // buffers load whole bytes. The funnel leaves those bit slots clear.
  logic [COLUMNS-1:0][7:0] validity_tail;
  logic [7:0]              tail_here;
  logic [127:0]            validity_placed;
  logic [3:0]              last_byte_slot;
  logic [7:0]              tail_next;

  always_comb begin
    tail_here = validity_tail[0];
    for (int column = 1; column < COLUMNS; column++) begin
      if (write_column == 2'(column)) begin
        tail_here = validity_tail[column];
      end
    end
  end

  assign validity_placed = write_validity_data | ({120'd0, tail_here} << {write_validity_from[6:3], 3'd0});
  assign last_byte_slot = 4'((write_validity_to - 10'd1) >> 3);
  assign tail_next = (write_validity_to[2:0] == 3'd0) ? 8'd0 : validity_placed[8*last_byte_slot +: 8];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_tail
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        validity_tail[column] <= '0;
      end else if (write_valid & (write_column == column)) begin
        if (write_closing) begin
          validity_tail[column] <= '0;
        end else if (write_validity_to != {1'b0, write_validity_from}) begin
          validity_tail[column] <= tail_next;
        end
      end
    end
  end

  // records and merges found at the write
  logic value_complete;
  logic offset_complete;
  logic validity_complete;

  assign value_complete = write_value_to >= 7'd64;
  assign offset_complete = write_offset_to >= 5'd16;
  assign validity_complete = write_validity_to >= 10'd512;

  logic         emit_valid;
  logic         emit_closing;
  logic [1:0]   emit_column;
  logic [2:0]   emit_main;
  logic [2:0]   emit_spill;
  logic [2:0]   emit_merge;
  logic [2:0][5:0] emit_main_last;
  logic [2:0][5:0] emit_spill_last;
  logic [14:0]  emit_value_merge;
  logic [2:0]   emit_offset_merge;
  logic [3:0]   emit_validity_merge;
  logic [2:0][27:0] emit_line;
  logic [2:0][27:0] emit_spill_line;
  logic [2:0][27:0] emit_next_line;
  logic [119:0] emit_value_spill;
  logic [95:0]  emit_offset_spill;
  logic [31:0]  emit_validity_spill;

  logic [6:0]   value_spill_bytes;
  logic [4:0]   offset_spill_words;
  logic [9:0]   validity_spill_bits;
  logic [9:0]   validity_spill_end;

  assign value_spill_bytes = write_value_to - 7'd64;
  assign offset_spill_words = write_offset_to - 5'd16;
  assign validity_spill_bits = write_validity_to - 10'd512;
  assign validity_spill_end = (validity_spill_bits + 10'd7) >> 3;

  // Line indices of the main and spill records and of the line after the
  // stream's last one are formed here, so that the emit stage adds each to
  // the base in one step.
  logic [2:0][27:0] write_line;
  logic [2:0]       write_main;
  logic [2:0]       write_spill;

  assign write_line[STREAM_VALUES] = {2'd0, write_value_line};
  assign write_line[STREAM_OFFSETS] = write_offset_line;
  assign write_line[STREAM_VALIDITY] = {5'd0, write_validity_line};
  assign write_main[STREAM_VALUES] = value_complete | (write_closing & (write_value_to != 7'd0));
  assign write_main[STREAM_OFFSETS] = offset_complete | (write_closing & (write_offset_to != 5'd0));
  assign write_main[STREAM_VALIDITY] = validity_complete | (write_closing & (write_validity_to != 10'd0));
  assign write_spill[STREAM_VALUES] = write_closing & value_complete & (write_value_to != 7'd64);
  assign write_spill[STREAM_OFFSETS] = write_closing & offset_complete & (write_offset_to != 5'd16);
  assign write_spill[STREAM_VALIDITY] = write_closing & validity_complete & (write_validity_to != 10'd512);

  for (genvar stream = 0; stream < 3; stream++) begin : g_line
    always_ff @(posedge clk) begin
      if (write_valid) begin
        emit_line[stream] <= write_line[stream];
        emit_spill_line[stream] <= write_line[stream] + 28'd1;
        emit_next_line[stream] <= write_line[stream] + {27'd0, write_main[stream]} + {27'd0, write_spill[stream]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      emit_closing <= write_closing;
      emit_column <= write_column;

      emit_main[STREAM_VALUES] <= write_main[STREAM_VALUES];
      emit_spill[STREAM_VALUES] <= write_spill[STREAM_VALUES];
      emit_merge[STREAM_VALUES] <= ~write_closing & value_complete & (write_value_to != 7'd64);
      emit_main_last[STREAM_VALUES] <= value_complete ? 6'd63 : write_value_to[5:0] - 6'd1;
      emit_spill_last[STREAM_VALUES] <= value_spill_bytes[5:0] - 6'd1;

      emit_main[STREAM_OFFSETS] <= write_main[STREAM_OFFSETS];
      emit_spill[STREAM_OFFSETS] <= write_spill[STREAM_OFFSETS];
      emit_merge[STREAM_OFFSETS] <= ~write_closing & offset_complete & (write_offset_to != 5'd16);
      emit_main_last[STREAM_OFFSETS] <= offset_complete ? 6'd63 : {write_offset_to[3:0] - 4'd1, 2'd3};
      emit_spill_last[STREAM_OFFSETS] <= {offset_spill_words[3:0], 2'd0} - 6'd1;

      emit_main[STREAM_VALIDITY] <= write_main[STREAM_VALIDITY];
      emit_spill[STREAM_VALIDITY] <= write_spill[STREAM_VALIDITY];
      emit_merge[STREAM_VALIDITY] <= ~write_closing & validity_complete & (write_validity_to != 10'd512);
      emit_main_last[STREAM_VALIDITY] <= validity_complete ? 6'd63 : 6'((write_validity_to - 10'd1) >> 3);
      emit_spill_last[STREAM_VALIDITY] <= validity_spill_end[5:0] - 6'd1;
    end
  end

  for (genvar index = 0; index < 15; index++) begin : g_value_merge
    always_ff @(posedge clk) begin
      if (write_valid) begin
        emit_value_merge[index] <= index < value_spill_bytes;
      end
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_offset_merge
    always_ff @(posedge clk) begin
      if (write_valid) begin
        emit_offset_merge[index] <= index < offset_spill_words;
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_validity_merge
    always_ff @(posedge clk) begin
      if (write_valid) begin
        emit_validity_merge[index] <= index < validity_spill_end;
      end
    end
  end

  // The bytes past the line end wait one cycle here, while the completed
  // line is copied out of the buffer they belong in.
  always_ff @(posedge clk) begin
    emit_value_spill <= write_value_data[119:0];
    emit_offset_spill <= write_offset_data[95:0];
    emit_validity_spill <= validity_placed[31:0];
  end

  // line buffers
  logic [COLUMNS-1:0][2:0][511:0] line;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic        write_here;
    logic        merge_here;
    logic [63:0] value_enable;
    logic [14:0] value_merge;
    logic [15:0] offset_enable;
    logic [2:0]  offset_merge;
    logic [63:0] validity_enable;
    logic [3:0]  validity_merge;

    assign write_here = write_valid & (write_column == column);
    assign merge_here = emit_valid & (emit_column == column);

    assign value_merge = {15{merge_here & emit_merge[STREAM_VALUES]}} & emit_value_merge;
    assign value_enable = ({64{write_here}} & value_write) | {49'd0, value_merge};
    assign offset_merge = {3{merge_here & emit_merge[STREAM_OFFSETS]}} & emit_offset_merge;
    assign offset_enable = ({16{write_here}} & offset_write) | {13'd0, offset_merge};
    // a byte that both the spill and the next write fill takes the write, which already holds the tail bits
    assign validity_merge = {4{merge_here & emit_merge[STREAM_VALIDITY]}} & emit_validity_merge & ~({4{write_here}} & validity_write[3:0]);
    assign validity_enable = ({64{write_here}} & validity_write) | {60'd0, validity_merge};

    rxc_column u_column (
      .clk             (clk),
      .scan_en         (scan_en),
      .value_enable    (value_enable),
      .value_merge     (value_merge),
      .value_new       (write_value_data),
      .value_spill     (emit_value_spill),
      .value_line      (line[column][STREAM_VALUES]),
      .offset_enable   (offset_enable),
      .offset_merge    (offset_merge),
      .offset_new      (write_offset_data),
      .offset_spill    (emit_offset_spill),
      .offset_line     (line[column][STREAM_OFFSETS]),
      .validity_enable (validity_enable),
      .validity_merge  (validity_merge),
      .validity_new    (validity_placed),
      .validity_spill  (emit_validity_spill),
      .validity_line   (line[column][STREAM_VALIDITY])
    );
  end

  // emit stage

  logic [2:0][41:0] emit_base;

  always_comb begin
    main_line = line[0];
    emit_base = base[0];
    for (int column = 1; column < COLUMNS; column++) begin
      if (emit_column == 2'(column)) begin
        main_line = line[column];
        emit_base = base[column];
      end
    end
  end

  for (genvar stream = 0; stream < 3; stream++) begin : g_address
    assign main_address[stream] = emit_base[stream] + {14'd0, emit_line[stream]};
    assign spill_address[stream] = emit_base[stream] + {14'd0, emit_spill_line[stream]};
    assign move_base[stream] = emit_base[stream] + {14'd0, emit_next_line[stream]};
  end

  assign push_main = {3{emit_valid}} & emit_main;
  assign push_spill = {3{emit_valid}} & emit_spill;
  assign main_last = emit_main_last;
  assign spill_last = emit_spill_last;
  assign push_column = emit_column;
  assign push_batch_end = emit_closing;

  assign spill_entry[STREAM_VALUES] = {8'd0, emit_value_spill};
  assign spill_entry[STREAM_OFFSETS] = {32'd0, emit_offset_spill};
  assign spill_entry[STREAM_VALIDITY] = {96'd0, emit_validity_spill};

  // base move at end of batch
  assign move_valid = emit_valid & emit_closing;
  assign move_column = emit_column;

endmodule
