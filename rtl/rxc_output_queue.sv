// Output queue. Completed lines wait in one ring per stream, and an order
// queue keeps the records of each emit cycle in production order. A record
// leaves for staging, one entry per cycle, once the staging credit covers all
// of it. Ring room is reserved when the assembler takes a fragment, so a push
// never finds its ring full.
module rxc_output_queue
  import rxc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              reserve_valid,
  input  logic [2:0][1:0]   reserve_records,
  output logic [2:0][2:0]   room,

  input  logic [2:0]        push_main,
  input  logic [2:0]        push_spill,
  input  logic [2:0][511:0] main_line,
  input  logic [2:0][127:0] spill_entry,
  input  logic [2:0][41:0]  main_address,
  input  logic [2:0][41:0]  spill_address,
  input  logic [2:0][5:0]   main_last,
  input  logic [2:0][5:0]   spill_last,
  input  logic [1:0]        push_column,
  input  logic              push_batch_end,

  output logic              out_valid,
  output logic              out_first,
  output logic              out_last,
  output logic [127:0]      out_data,
  input  logic [7:0]        stg_free,
  output logic [7:0]        stg_space
);

  localparam int VALUE_SLOTS = 3;
  localparam int OFFSET_SLOTS = 3;
  localparam int VALIDITY_SLOTS = 3;
  localparam int ORDER_DEPTH = VALUE_SLOTS + OFFSET_SLOTS + VALIDITY_SLOTS;

  // rings

  logic [2:0][50:0]  main_header;
  logic [2:0][50:0]  spill_header;
  logic [2:0]        pop;
  logic [2:0][1:0]   head;
  logic [VALUE_SLOTS*51-1:0]     value_header;
  logic [VALUE_SLOTS*512-1:0]    value_data;
  logic [OFFSET_SLOTS*51-1:0]    offset_header;
  logic [OFFSET_SLOTS*512-1:0]   offset_data;
  logic [VALIDITY_SLOTS*51-1:0]  validity_header;
  logic [VALIDITY_SLOTS*512-1:0] validity_data;

  // the closing offset is in the last offset record of the cycle
  for (genvar stream = 0; stream < 3; stream++) begin : g_header
    logic main_end;
    logic spill_end;

    if (stream == STREAM_OFFSETS) begin : g_closing
      assign main_end = push_batch_end & ~push_spill[STREAM_OFFSETS];
      assign spill_end = push_batch_end;
    end else begin : g_data
      assign main_end = 1'b0;
      assign spill_end = 1'b0;
    end

    assign main_header[stream] = {main_end, push_column, main_last[stream], main_address[stream]};
    assign spill_header[stream] = {spill_end, push_column, spill_last[stream], spill_address[stream]};
  end

  rxc_record_ring #(
    .DEPTH        (VALUE_SLOTS),
    .POINTER_BITS (2)
  ) u_value_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_main    (push_main[STREAM_VALUES]),
    .push_spill   (push_spill[STREAM_VALUES]),
    .main_line    (main_line[STREAM_VALUES]),
    .spill_entry  (spill_entry[STREAM_VALUES]),
    .main_header  (main_header[STREAM_VALUES]),
    .spill_header (spill_header[STREAM_VALUES]),
    .pop          (pop[STREAM_VALUES]),
    .head         (head[STREAM_VALUES]),
    .header       (value_header),
    .data         (value_data)
  );

  rxc_record_ring #(
    .DEPTH        (OFFSET_SLOTS),
    .POINTER_BITS (2)
  ) u_offset_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_main    (push_main[STREAM_OFFSETS]),
    .push_spill   (push_spill[STREAM_OFFSETS]),
    .main_line    (main_line[STREAM_OFFSETS]),
    .spill_entry  (spill_entry[STREAM_OFFSETS]),
    .main_header  (main_header[STREAM_OFFSETS]),
    .spill_header (spill_header[STREAM_OFFSETS]),
    .pop          (pop[STREAM_OFFSETS]),
    .head         (head[STREAM_OFFSETS]),
    .header       (offset_header),
    .data         (offset_data)
  );

  rxc_record_ring #(
    .DEPTH        (VALIDITY_SLOTS),
    .POINTER_BITS (2)
  ) u_validity_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_main    (push_main[STREAM_VALIDITY]),
    .push_spill   (push_spill[STREAM_VALIDITY]),
    .main_line    (main_line[STREAM_VALIDITY]),
    .spill_entry  (spill_entry[STREAM_VALIDITY]),
    .main_header  (main_header[STREAM_VALIDITY]),
    .spill_header (spill_header[STREAM_VALIDITY]),
    .pop          (pop[STREAM_VALIDITY]),
    .head         (head[STREAM_VALIDITY]),
    .header       (validity_header),
    .data         (validity_data)
  );

  // order

  // bits: value main, value spill, validity main, validity spill, offset main, offset spill
  logic [5:0] order_push;
  logic       order_write;
  logic       order_read;
  logic [3:0] order_head;
  logic [3:0] order_tail;
  logic [4:0] order_count;
  logic [ORDER_DEPTH-1:0][5:0] order_mask;

  assign order_push = {push_spill[STREAM_OFFSETS], push_main[STREAM_OFFSETS], push_spill[STREAM_VALIDITY], push_main[STREAM_VALIDITY], push_spill[STREAM_VALUES], push_main[STREAM_VALUES]};
  assign order_write = order_push != 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (order_write) begin
        order_tail <= (order_tail == 4'(ORDER_DEPTH - 1)) ? 4'd0 : order_tail + 4'd1;
      end
      if (order_read) begin
        order_head <= (order_head == 4'(ORDER_DEPTH - 1)) ? 4'd0 : order_head + 4'd1;
      end
      order_count <= order_count + {4'd0, order_write} - {4'd0, order_read};
    end
  end

  always_ff @(posedge clk) begin
    if (order_write) begin
      order_mask[order_tail] <= order_push;
    end
  end

  // staging credit

  logic [7:0] free_entries;
  logic [2:0] presented;
  logic [2:0] uncounted;
  logic [8:0] credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= '0;
      presented <= '0;
    end else begin
      free_entries <= stg_free;
      presented <= {presented[1:0], out_valid};
    end
  end

  // stg_free has not yet counted the entries of the last four cycles
  assign uncounted = {2'd0, out_valid} + {2'd0, presented[0]} + {2'd0, presented[1]} + {2'd0, presented[2]};
  assign credit = {1'b0, free_entries} - {6'd0, uncounted};

  // reader

  logic       active;
  logic [1:0] active_stream;
  logic [1:0] next_index;
  logic [1:0] final_index;
  logic [3:0] final_byte;
  logic [5:0] done;

  logic [5:0] remaining;
  logic [5:0] select;
  logic [1:0] select_stream;
  logic [50:0] select_header;
  logic [2:0] select_entries;
  logic       start_record;
  logic       final_load;

  assign remaining = order_mask[order_head] & ~done;
  assign select = remaining & (~remaining + 6'd1);

  always_comb begin
    if (select[1:0] != 2'd0) begin
      select_stream = STREAM_VALUES;
    end else if (select[3:2] != 2'd0) begin
      select_stream = STREAM_VALIDITY;
    end else begin
      select_stream = STREAM_OFFSETS;
    end
  end

  // header of the next record, one-hot over every slot
  always_comb begin
    select_header = '0;
    for (int slot = 0; slot < VALUE_SLOTS; slot++) begin
      select_header = select_header | ({51{(select_stream == STREAM_VALUES) & (head[STREAM_VALUES] == 2'(slot))}} & value_header[51*slot +: 51]);
    end
    for (int slot = 0; slot < OFFSET_SLOTS; slot++) begin
      select_header = select_header | ({51{(select_stream == STREAM_OFFSETS) & (head[STREAM_OFFSETS] == 2'(slot))}} & offset_header[51*slot +: 51]);
    end
    for (int slot = 0; slot < VALIDITY_SLOTS; slot++) begin
      select_header = select_header | ({51{(select_stream == STREAM_VALIDITY) & (head[STREAM_VALIDITY] == 2'(slot))}} & validity_header[51*slot +: 51]);
    end
  end
  assign select_entries = {1'b0, select_header[47:46]} + 3'd2;
  assign start_record = ~active & (order_count != 5'd0) & ~credit[8] & (credit[7:0] >= {5'd0, select_entries});
  assign final_load = active & (next_index == final_index);
  assign order_read = start_record & ((remaining & ~select) == 6'd0);

  for (genvar stream = 0; stream < 3; stream++) begin : g_pop
    assign pop[stream] = final_load & (active_stream == stream);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= '0;
    end else begin
      if (start_record) begin
        active <= 1'b1;
      end else if (final_load) begin
        active <= 1'b0;
      end
      if (order_read) begin
        done <= '0;
      end else if (start_record) begin
        done <= done | select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_record) begin
      active_stream <= select_stream;
      final_index <= select_header[47:46];
      final_byte <= select_header[45:42];
      next_index <= 2'd0;
    end else if (active) begin
      next_index <= next_index + 2'd1;
    end
  end

  // entry to the pins, bytes after the last one cleared
  logic [127:0] entry;
  logic [15:0]  keep;
  logic [127:0] entry_masked;

  // entry of the active record, one-hot over every slot and entry
  always_comb begin
    entry = '0;
    for (int slot = 0; slot < VALUE_SLOTS; slot++) begin
      for (int index = 0; index < 4; index++) begin
        entry = entry | ({128{(active_stream == STREAM_VALUES) & (head[STREAM_VALUES] == 2'(slot)) & (next_index == 2'(index))}} & value_data[512*slot + 128*index +: 128]);
      end
    end
    for (int slot = 0; slot < OFFSET_SLOTS; slot++) begin
      for (int index = 0; index < 4; index++) begin
        entry = entry | ({128{(active_stream == STREAM_OFFSETS) & (head[STREAM_OFFSETS] == 2'(slot)) & (next_index == 2'(index))}} & offset_data[512*slot + 128*index +: 128]);
      end
    end
    for (int slot = 0; slot < VALIDITY_SLOTS; slot++) begin
      for (int index = 0; index < 4; index++) begin
        entry = entry | ({128{(active_stream == STREAM_VALIDITY) & (head[STREAM_VALIDITY] == 2'(slot)) & (next_index == 2'(index))}} & validity_data[512*slot + 128*index +: 128]);
      end
    end
  end

  assign keep = final_load ? 16'hFFFF >> (4'd15 - final_byte) : 16'hFFFF;

  for (genvar index = 0; index < 16; index++) begin : g_entry_mask
    assign entry_masked[8*index +: 8] = keep[index] ? entry[8*index +: 8] : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= active | start_record;
      out_first <= ~active & start_record;
      out_last <= final_load;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      out_data <= entry_masked;
    end else if (start_record) begin
      out_data <= {75'd0, select_header[50], select_header[49:48], select_stream, select_header[47:0]};
    end
  end

  // ring room, a slot returned the cycle after its record left
  logic [2:0]      popped;
  logic [2:0][2:0] room_next;

  for (genvar stream = 0; stream < 3; stream++) begin : g_room
    assign room_next[stream] = room[stream] - (reserve_valid ? {1'b0, reserve_records[stream]} : 3'd0) + {2'd0, popped[stream]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room[STREAM_VALUES] <= 3'(VALUE_SLOTS);
      room[STREAM_OFFSETS] <= 3'(OFFSET_SLOTS);
      room[STREAM_VALIDITY] <= 3'(VALIDITY_SLOTS);
      popped <= '0;
    end else begin
      room <= room_next;
      popped <= pop;
    end
  end

  // staging space

  logic [6:0]      held;
  logic [2:0][2:0] pushed_entries;
  logic [6:0]      held_in;

  for (genvar stream = 0; stream < 3; stream++) begin : g_held
    assign pushed_entries[stream] = (push_main[stream] ? {1'b0, main_last[stream][5:4]} + 3'd2 : 3'd0) + (push_spill[stream] ? 3'd2 : 3'd0);
  end

  assign held_in = {4'd0, pushed_entries[0]} + {4'd0, pushed_entries[1]} + {4'd0, pushed_entries[2]};

  logic [8:0] space;

  assign space = credit - {2'd0, held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      stg_space <= '0;
    end else begin
      held <= held + held_in - {6'd0, active | start_record};
      stg_space <= space[8] ? 8'd0 : space[7:0];
    end
  end

endmodule
