`timescale 1ns/1ps
// Reference model of the receive coalescer at its ports and registers
package rxc_ref_pkg;
  import rxc_pkg::*;

  localparam int STREAMS = 3;
  localparam int RELEASE_WINDOW = 16;

  // register map
  localparam bit [31:0] REG_ID            = 32'h0000;
  localparam bit [31:0] REG_IRQ_STATUS    = 32'h0004;
  localparam bit [31:0] REG_IRQ_ENABLE    = 32'h0008;
  localparam bit [31:0] REG_ERROR_CAUSE   = 32'h000C;
  localparam bit [31:0] REG_ERROR_ENABLE  = 32'h0010;
  localparam bit [31:0] REG_DROP_MISMATCH = 32'h0014;
  localparam bit [31:0] REG_DROP_MAILBOX  = 32'h0018;
  localparam bit [31:0] REG_DROP_DISABLED = 32'h001C;
  localparam bit [31:0] REG_EGRESS_CONTROL = 32'h1000;
  localparam bit [31:0] REG_EGRESS_LINES  = 32'h1004;

  localparam bit [11:0] COL_VAL_BASE_LO  = 12'h000;
  localparam bit [11:0] COL_VAL_BASE_HI  = 12'h004;
  localparam bit [11:0] COL_OFF_BASE_LO  = 12'h008;
  localparam bit [11:0] COL_OFF_BASE_HI  = 12'h00C;
  localparam bit [11:0] COL_VLD_BASE_LO  = 12'h010;
  localparam bit [11:0] COL_VLD_BASE_HI  = 12'h014;
  localparam bit [11:0] COL_BYTE_COUNT   = 12'h018;
  localparam bit [11:0] COL_VALUE_COUNT  = 12'h01C;
  localparam bit [11:0] COL_BATCH_BYTES  = 12'h020;
  localparam bit [11:0] COL_BATCH_VALUES = 12'h024;
  localparam bit [11:0] COL_BATCHES      = 12'h028;

  localparam bit [11:0] LANE_DROP_WINDOW     = 12'h100;
  localparam bit [11:0] LANE_DROP_DUPLICATE  = 12'h104;
  localparam bit [11:0] LANE_DROP_SLOT       = 12'h108;
  localparam bit [11:0] LANE_DROP_FORMAT     = 12'h10C;
  localparam bit [11:0] LANE_DROP_FRAMING    = 12'h110;
  localparam bit [11:0] LANE_DROP_FLUSH      = 12'h114;
  localparam bit [11:0] LANE_RELEASED        = 12'h118;
  localparam bit [11:0] LANE_SLOT_STATUS     = 12'h11C;
  localparam bit [11:0] LANE_FLUSH_SEQ       = 12'h200;
  localparam bit [11:0] LANE_FLUSH           = 12'h204;
  localparam bit [11:0] LANE_FLUSH_STATUS    = 12'h208;
  localparam bit [11:0] LANE_BATCH_CLOSE     = 12'h20C;
  localparam bit [11:0] LANE_SENDER_SELECT   = 12'h300;
  localparam bit [11:0] LANE_SENDER_EXPECTED = 12'h304;
  localparam bit [11:0] LANE_SENDER_BITMAP   = 12'h308;
  localparam bit [11:0] LANE_SENDER_DROPS    = 12'h30C;

  localparam longint unsigned RESPONSE_REGION = 64'h0000_0F00_0000_0000;
  localparam longint unsigned RESPONSE_SPAN   = 64'h0000_0000_1000_0000;

  function automatic bit [31:0] lane_register(int lane, bit [11:0] offset);
    return 32'h4000 + 32'(lane) * 32'h1000 + 32'(offset);
  endfunction

  function automatic bit [31:0] column_register(int lane, int column, bit [11:0] offset);
    return lane_register(lane, 12'(32'h40 * column) + offset);
  endfunction

  // Release stall: the next fragment waits while its lane's staging space, in
  // entries, is under this figure. The base design uses a fixed threshold.
  function automatic int release_floor(int beats);
    return RELEASE_THRESHOLD;
  endfunction

  function automatic longint unsigned stream_region(int lane, int column, int stream, int epoch);
    return 64'h0000_0A00_0000_0000 | (longint'(lane) << 36) | (longint'(column) << 32)
         | (longint'(stream) << 28) | (longint'(epoch) << 22);
  endfunction

  // error reporting
  int error_count = 0;
  int error_shown = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_shown < 40) begin
      $display("ERROR %0t: %s", $realtime, message);
      error_shown++;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %0t: %s", $realtime, message);
  endfunction

  // Traffic comes from our own xorshift, so that every simulator and every
  // random start of a netlist sees the same fragments.
  class rxc_random;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = (seed == 0) ? 32'h9E37_79B9 : seed;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class rxc_fragment;
    int id;
    bit [1:0] kind;
    bit [7:0] sender;
    bit [31:0] seq;
    bit [1:0] column;
    bit eob;
    int value_bytes;
    int value_count;
    bit [2:0] reserved;
    bit [31:0] offsets[$];
    byte unsigned values[$];
    bit valid[$];
    bit [31:0] write_data;
    bit [47:0] response_address;
    int link_beats;
    bit cut;
    bit pseudo;
    bit dropped;
    bit flushed;
    realtime sent_time;
    int parse_index;

    function new();
      sent_time = 0;
      link_beats = 0;
      parse_index = -1;
    endfunction

    function int size();
      return 8 + 4 * value_count + value_bytes + (value_count + 7) / 8;
    endfunction

    function bit is_config();
      return kind == KIND_CFG_WRITE || kind == KIND_CFG_READ;
    endfunction

    function bit format_bad();
      return kind == KIND_RESERVED || reserved != 0 || int'(column) >= COLUMNS || size() > MAX_FRAGMENT_BYTES;
    endfunction

    function int beats();
      int count;
      if (is_config()) return 1;
      count = (size() + 15) / 16;
      if (count > MAX_BEATS) count = MAX_BEATS;
      return count;
    endfunction

    function bit [63:0] header();
      bit [63:0] word;
      word = '0;
      word[1:0] = kind;
      word[9:2] = sender;
      word[41:10] = seq;
      word[43:42] = column;
      word[44] = eob;
      word[52:45] = 8'(value_bytes);
      word[60:53] = 8'(value_count);
      word[63:61] = reserved;
      return word;
    endfunction

    function bit [127:0] beat(int index);
      bit [127:0] word;
      int position;
      word = '0;
      if (index == 0) word[63:0] = header();
      if (is_config()) begin
        if (kind == KIND_CFG_WRITE) word[95:64] = write_data;
        else word[111:64] = response_address;
        return word;
      end
      for (int b = 0; b < 16; b++) begin
        position = 16 * index + b;
        if (position >= 8) word[8*b +: 8] = payload_byte(position - 8);
      end
      return word;
    endfunction

    function byte unsigned payload_byte(int position);
      int offset_bytes = 4 * value_count;
      byte unsigned bits;
      if (position < offset_bytes) return offsets[position / 4][8 * (position % 4) +: 8];
      position -= offset_bytes;
      if (position < value_bytes) return values[position];
      position -= value_bytes;
      if (position < (value_count + 7) / 8) begin
        bits = 0;
        for (int i = 0; i < 8; i++)
          if (8 * position + i < value_count && valid[8 * position + i]) bits[i] = 1'b1;
        return bits;
      end
      return 0;
    endfunction

    function string name();
      string tail = "";
      if (pseudo) return $sformatf("close(col %0d)", column);
      if (eob) tail = " eob";
      return $sformatf("fragment %0d (sender %0d seq %0d col %0d B %0d V %0d%s)", id, sender, seq, column,
                       value_bytes, value_count, tail);
    endfunction
  endclass

  // Value byte 0 carries the sender and bytes 1 and 2 the sequence, so that
  // the memory check can tell senders apart in a shared column.
  function automatic rxc_fragment make_data(rxc_random random, int id, bit [7:0] sender, bit [31:0] seq,
                                            int column, int value_count, int value_bytes, bit eob);
    rxc_fragment f = new();
    int start;
    f.id = id;
    f.kind = KIND_DATA;
    f.sender = sender;
    f.seq = seq;
    f.column = 2'(column);
    f.eob = eob;
    f.value_count = value_count;
    f.value_bytes = value_bytes;
    f.reserved = 0;
    for (int j = 0; j < value_bytes; j++) begin
      if (j == 0) f.values.push_back(sender);
      else if (j == 1) f.values.push_back(seq[7:0]);
      else if (j == 2) f.values.push_back(seq[15:8]);
      else f.values.push_back(8'(random.next()));
    end
    start = 0;
    for (int i = 0; i < value_count; i++) begin
      start = random.between(start, value_bytes);
      f.offsets.push_back(32'(start));
      f.valid.push_back(random.next() & 1);
    end
    f.link_beats = f.beats();
    return f;
  endfunction

  function automatic rxc_fragment make_config(int id, bit write, bit [31:0] address, bit [31:0] data,
                                              bit [47:0] response);
    rxc_fragment f = new();
    f.id = id;
    f.kind = write ? KIND_CFG_WRITE : KIND_CFG_READ;
    f.sender = 0;
    f.seq = address;
    f.write_data = data;
    f.response_address = response;
    f.link_beats = 1;
    return f;
  endfunction

  class rxc_line;
    longint unsigned address;
    int last;
    byte unsigned data[64];
    int lane;
    int column;
    int stream;
    int batch;
    bit closing;
    rxc_fragment cause;
    int cause_index;
    bit optional;
    realtime deadline;

    function string name();
      string kind = "value";
      string tail = "";
      if (stream == 1) kind = "offset";
      if (stream == 2) kind = "validity";
      if (closing) tail = ", closing";
      return $sformatf("lane %0d col %0d %s line %h (batch %0d%s, from %s)", lane, column, kind, address, batch,
                       tail, cause.name());
    endfunction
  endclass

  // column streams of one lane
  class rxc_column;
    int lane;
    int column;
    longint unsigned base[STREAMS];
    bit [31:0] bytes;
    bit [31:0] values;
    byte unsigned open_line[STREAMS][64];
    int batch;
    bit [31:0] batches;
    bit [31:0] batch_bytes;
    bit [31:0] batch_values;
    bit [31:0] previous_bytes;
    bit [31:0] previous_values;
    rxc_line lines[$];
    int cause_index;

    function new(int lane_index, int column_index);
      lane = lane_index;
      column = column_index;
      restart();
    endfunction

    function void restart();
      bytes = 0;
      values = 0;
      batches = 0;
      batch_bytes = 0;
      batch_values = 0;
      previous_bytes = 0;
      previous_values = 0;
      foreach (open_line[s, b]) open_line[s][b] = 0;
    endfunction

    function void emit(int stream, longint unsigned line_index, int last, rxc_fragment cause, bit closing);
      rxc_line line = new();
      line.address = base[stream] + 64 * line_index;
      line.last = last;
      for (int b = 0; b < 64; b++) begin
        line.data[b] = (b <= last) ? open_line[stream][b] : 8'h00;
        open_line[stream][b] = 0;
      end
      line.lane = lane;
      line.column = column;
      line.stream = stream;
      line.batch = batch;
      line.closing = closing;
      line.cause = cause;
      line.cause_index = cause_index;
      line.optional = 0;
      line.deadline = 0;
      lines.push_back(line);
    endfunction

    function void put(int stream, longint unsigned position, byte unsigned value, rxc_fragment cause, bit closing);
      open_line[stream][position % 64] = value;
      if (position % 64 == 63) emit(stream, position / 64, 63, cause, closing);
    endfunction

    function void push(rxc_fragment f);
      bit [31:0] word;
      longint unsigned bit_position;
      cause_index++;
      for (int j = 0; j < f.value_bytes; j++) put(0, longint'(bytes) + j, f.values[j], f, 0);
      for (int i = 0; i < f.value_count; i++) begin
        word = f.offsets[i] + bytes;
        for (int b = 0; b < 4; b++) put(1, 4 * (longint'(values) + i) + b, word[8*b +: 8], f, 0);
      end
      for (int i = 0; i < f.value_count; i++) begin
        bit_position = longint'(values) + i;
        if (f.valid[i]) open_line[2][(bit_position / 8) % 64][bit_position % 8] = 1'b1;
        if (bit_position % 512 == 511) emit(2, bit_position / 512, 63, f, 0);
      end
      bytes += 32'(f.value_bytes);
      values += 32'(f.value_count);
    endfunction

    function void end_batch(rxc_fragment cause);
      longint unsigned closing_position = 4 * longint'(values);
      if (!cause.eob || cause.pseudo) cause_index++;
      if (bytes % 64 != 0) emit(0, bytes / 64, int'(bytes % 64) - 1, cause, 0);
      if (values % 512 != 0) emit(2, values / 512, int'(((values - 1) / 8) % 64), cause, 0);
      for (int b = 0; b < 4; b++) put(1, closing_position + b, bytes[8*b +: 8], cause, 1);
      if ((closing_position + 4) % 64 != 0)
        emit(1, closing_position / 64, int'((closing_position + 3) % 64), cause, 1);
      if (bytes != 0) base[0] += 64 * ((longint'(bytes) + 63) / 64);
      base[1] += 64 * ((closing_position + 4 + 63) / 64);
      if (values != 0) base[2] += 64 * (((longint'(values) + 7) / 8 + 63) / 64);
      previous_bytes = batch_bytes;
      previous_values = batch_values;
      batch_bytes = bytes;
      batch_values = values;
      batches++;
      batch++;
      bytes = 0;
      values = 0;
    endfunction

    // A batch whose closing line never reached tx is not counted, and the
    // batch registers keep the batch before it.
    function void uncount_batch();
      batches--;
      batch_bytes = previous_bytes;
      batch_values = previous_values;
    endfunction
  endclass

  // A segment holds the fragments released into one column between two events
  // that the bench places at quiet points (a batch close or a core reset).
  localparam int SEGMENT_OPEN = 0;
  localparam int SEGMENT_CLOSED = 1;
  localparam int SEGMENT_ABANDONED = 2;

  // Queues of class handles kept in unpacked arrays are mishandled by the
  // simulator (version 5.046), so each such queue lives in its own object and
  // is reached through a local handle.
  class rxc_fragment_list;
    rxc_fragment items[$];
  endclass

  class rxc_segment;
    rxc_fragment_list queue[256];
    int count;
    bit has_bases;
    bit ready;
    longint unsigned bases[STREAMS];
    int finish;
    rxc_fragment close;
    bit keep_lines;
    bit cleared;
    bit [11:0] read_offset[$];
    bit [31:0] read_value[$];

    function new();
      for (int s = 0; s < 256; s++) queue[s] = new();
      count = 0;
      has_bases = 0;
      ready = 0;
      finish = SEGMENT_OPEN;
      keep_lines = 0;
      cleared = 0;
    endfunction
  endclass

  class rxc_lane_model;
    int lane;
    bit [31:0] expected[SENDERS];
    bit [15:0] arrived[SENDERS];
    rxc_fragment held[SENDERS * RELEASE_WINDOW];
    int sender_drops[SENDERS];
    int ooo;
    bit [31:0] drop_window;
    bit [31:0] drop_duplicate;
    bit [31:0] drop_slot;
    bit [31:0] drop_format;
    bit [31:0] drop_framing;
    bit [31:0] drop_flush;
    bit [31:0] released;
    int drops;
    bit flush_busy;
    int flush_sender;
    bit [31:0] flush_seq;
    bit [31:0] flush_seq_register;
    int flush_freed;
    bit config_error;
    bit [5:0] sender_select;
    bit batch_ended;
    bit sender_drops_unsure[SENDERS];
    rxc_fragment out[$];

    function new(int index);
      lane = index;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < SENDERS; i++) begin
        expected[i] = 0;
        arrived[i] = 0;
        sender_drops[i] = 0;
        sender_drops_unsure[i] = 0;
        for (int d = 0; d < RELEASE_WINDOW; d++) held[RELEASE_WINDOW * i + d] = null;
      end
      ooo = 0;
      drop_window = 0;
      drop_duplicate = 0;
      drop_slot = 0;
      drop_format = 0;
      drop_framing = 0;
      drop_flush = 0;
      released = 0;
      drops = 0;
      flush_busy = 0;
      flush_sender = 0;
      flush_seq = 0;
      flush_seq_register = 0;
      flush_freed = 0;
      config_error = 0;
      sender_select = 0;
      batch_ended = 0;
      out.delete();
    endfunction

    function void count_sender_drop(int index);
      drops++;
      if (sender_drops[index] < 255) sender_drops[index]++;
    endfunction

    function void deliver(rxc_fragment f);
      if (f.cut) return;
      released++;
      if (f.eob) batch_ended = 1;
      out.push_back(f);
    endfunction

    function void advance(int index);
      expected[index]++;
      forever begin
        arrived[index] = arrived[index] >> 1;
        for (int d = 0; d < RELEASE_WINDOW - 1; d++)
          held[RELEASE_WINDOW * index + d] = held[RELEASE_WINDOW * index + d + 1];
        held[RELEASE_WINDOW * index + RELEASE_WINDOW - 1] = null;
        if (!arrived[index][0]) break;
        arrived[index][0] = 1'b0;
        ooo--;
        deliver(held[RELEASE_WINDOW * index]);
        held[RELEASE_WINDOW * index] = null;
        expected[index]++;
      end
    endfunction

    // judge in arrival order
    function void arrive(rxc_fragment f);
      int index = int'(f.sender[7:2]);
      bit [31:0] distance;
      bit keep;
      if (f.format_bad()) begin
        drop_format++;
        drops++;
        return;
      end
      distance = f.seq - expected[index];
      keep = !(flush_busy && flush_sender == index) && distance < RELEASE_WINDOW
          && (distance == 0 || (!arrived[index][distance] && ooo < OOO_SLOT_LIMIT));
      if (f.cut) begin
        drop_framing++;
        drops++;
        if (!keep) return;
      end else if (flush_busy && flush_sender == index) begin
        drop_flush++;
        count_sender_drop(index);
        return;
      end else if (distance >= RELEASE_WINDOW) begin
        drop_window++;
        count_sender_drop(index);
        return;
      end else if (distance != 0 && arrived[index][distance]) begin
        drop_duplicate++;
        count_sender_drop(index);
        return;
      end else if (distance != 0 && ooo >= OOO_SLOT_LIMIT) begin
        drop_slot++;
        count_sender_drop(index);
        return;
      end
      if (distance != 0) begin
        arrived[index][distance] = 1'b1;
        held[RELEASE_WINDOW * index + int'(distance)] = f;
        ooo++;
        return;
      end
      deliver(f);
      advance(index);
    endfunction

    function void stray_beat();
      drop_framing++;
      drops++;
    endfunction

    // The next header cut a fragment whose beats were still arriving. If a
    // flush freed it first, the flush has counted it.
    function void cut_late(rxc_fragment f);
      int index = int'(f.sender[7:2]);
      bit [31:0] distance = f.seq - expected[index];
      if (f.flushed) return;
      if (distance == 0 || distance >= RELEASE_WINDOW || held[RELEASE_WINDOW * index + int'(distance)] != f) begin
        fail($sformatf("bench: %s is cut late but is not held out of order", f.name()));
        return;
      end
      f.cut = 1;
      drop_framing++;
      drops++;
    endfunction

    // A freed fragment that was cut before the flush has its count in
    // DROP_FRAMING already, so it adds to the slots freed only.
    function void flush(int index);
      int freed = 0;
      int counted = 0;
      rxc_fragment f;
      if (flush_busy) begin
        config_error = 1;
        return;
      end
      for (int d = 1; d < RELEASE_WINDOW; d++)
        if (arrived[index][d]) begin
          freed++;
          f = held[RELEASE_WINDOW * index + d];
          if (f != null && f.cut) counted++;
          else if (f != null) f.flushed = 1;
          held[RELEASE_WINDOW * index + d] = null;
        end
      arrived[index] = 0;
      ooo -= freed;
      drop_flush += 32'(freed - counted);
      drops += freed - counted;
      sender_drops[index] = 0;
      flush_busy = 1;
      flush_sender = index;
      flush_seq = flush_seq_register;
      flush_freed = freed;
    endfunction

    function void flush_done();
      if (!flush_busy) return;
      expected[flush_sender] = flush_seq;
      flush_busy = 0;
    endfunction

    function bit [31:0] read(bit [11:0] offset, output bit known);
      known = 1;
      case (offset)
        LANE_DROP_WINDOW: return drop_window;
        LANE_DROP_DUPLICATE: return drop_duplicate;
        LANE_DROP_SLOT: return drop_slot;
        LANE_DROP_FORMAT: return drop_format;
        LANE_DROP_FRAMING: return drop_framing;
        LANE_DROP_FLUSH: return drop_flush;
        LANE_RELEASED: return released;
        LANE_SLOT_STATUS: return {17'd0, 7'(ooo), 1'b0, 7'(SLOTS - ooo)};
        LANE_FLUSH_SEQ: return flush_seq_register;
        LANE_FLUSH_STATUS: return {17'd0, 7'(flush_freed), 7'd0, flush_busy};
        LANE_SENDER_SELECT: return {26'd0, sender_select};
        LANE_SENDER_EXPECTED: return expected[sender_select];
        LANE_SENDER_BITMAP: return {16'd0, arrived[sender_select]};
        LANE_SENDER_DROPS: begin
          known = !sender_drops_unsure[sender_select];
          return 32'(sender_drops[sender_select]);
        end
        default: begin
          known = 0;
          return 0;
        end
      endcase
    endfunction
  endclass

  class rxc_write;
    longint unsigned address;
    bit [63:0] enables;
    byte unsigned data[64];
    realtime time_seen;
    bit matched;
  endclass

  // A host reset loses the lines staged before it. Lines completed by fragments
  // sent in [sent_from, sent_before) may be missing, and one written after the
  // deadline is stale.
  class rxc_loss;
    realtime sent_from;
    realtime sent_before;
    realtime deadline;
  endclass

  class rxc_segment_list;
    rxc_segment items[$];
  endclass

  class rxc_model;
    rxc_lane_model lanes[LANES];
    rxc_segment_list segments[LANES * COLUMNS];
    longint unsigned base_register[LANES][COLUMNS][STREAMS];
    rxc_loss losses[$];
    int next_id;

    bit [3:0] irq_enable;
    bit [3:0] irq_status;
    bit [11:0] error_enable;
    bit [11:0] cause_set;
    bit [11:0] cause_maybe;
    bit [31:0] drop_mismatch;
    bit [31:0] drop_mailbox;
    bit [31:0] drop_disabled;
    int mismatches[LANES];
    bit egress_enable;

    rxc_write writes[longint unsigned];
    byte unsigned host_memory[longint unsigned];
    rxc_line expected_lines[longint unsigned];
    int lines_checked;
    bit trace;

    function new();
      for (int k = 0; k < LANES; k++) lanes[k] = new(k);
      for (int i = 0; i < LANES * COLUMNS; i++) segments[i] = new();
      next_id = 1;
      egress_enable = 1;
      for (int k = 0; k < LANES; k++)
        for (int c = 0; c < COLUMNS; c++) open_segment(k, c);
      core_reset(1);
    endfunction

    function int new_id();
      return next_id++;
    endfunction

    function void open_segment(int lane, int column);
      rxc_segment segment = new();
      rxc_segment_list list = segments[COLUMNS * lane + column];
      list.items.push_back(segment);
    endfunction

    function rxc_segment current(int lane, int column);
      rxc_segment_list list = segments[COLUMNS * lane + column];
      return list.items[list.items.size() - 1];
    endfunction

    function int segment_count(int lane, int column);
      rxc_segment_list list = segments[COLUMNS * lane + column];
      return list.items.size();
    endfunction

    function void take_released(int lane);
      rxc_fragment f;
      rxc_segment segment;
      rxc_fragment_list pending;
      rxc_lane_model model = lanes[lane];
      while (model.out.size() > 0) begin
        f = model.out.pop_front();
        segment = current(lane, int'(f.column));
        if (!segment.ready) fail($sformatf("bench: lane %0d column %0d has no base addresses for %s",
                                               lane, f.column, f.name()));
        pending = segment.queue[f.sender];
        pending.items.push_back(f);
        segment.count++;
      end
      if (model.batch_ended) irq_status[lane] = 1'b1;
      model.batch_ended = 0;
    endfunction

    // data fragment on rx_lane
    function void arrive(int rx_lane, rxc_fragment f);
      if (f.sender[1:0] != 2'(rx_lane)) begin
        drop_mismatch++;
        mismatches[rx_lane]++;
        cause_set[8] = 1'b1;
        cause_maybe[rx_lane] = 1'b1;
        return;
      end
      lanes[rx_lane].arrive(f);
      if (lanes[rx_lane].drops > 0) cause_set[rx_lane] = 1'b1;
      take_released(rx_lane);
    endfunction

    function void stray_beat(int rx_lane);
      lanes[rx_lane].stray_beat();
      cause_set[rx_lane] = 1'b1;
    endfunction

    function void cut_late(int lane, rxc_fragment f);
      lanes[lane].cut_late(f);
      if (lanes[lane].drops > 0) cause_set[lane] = 1'b1;
    endfunction

    // Fragments of one sender, in sequence order from its expected number,
    // that reached a holding lane while the egress was disabled. The window
    // read back afterwards tells which ones the lane took: those below the
    // expected number were released in order and those in the bitmap wait out
    // of order. Every other one was discarded.
    function void settle_discards(int lane, rxc_fragment sent[$], bit [31:0] seen_expected, bit [15:0] seen_bitmap);
      rxc_lane_model model;
      int index;
      bit [31:0] taken;
      bit [31:0] distance;
      int discarded = 0;
      if (sent.size() == 0) return;
      model = lanes[lane];
      index = int'(sent[0].sender[7:2]);
      taken = seen_expected - model.expected[index];
      if (taken > 32'(sent.size())) begin
        fail($sformatf("lane %0d sender %0d expects %0d, beyond the %0d fragments sent from %0d", lane,
                       sent[0].sender, seen_expected, sent.size(), model.expected[index]));
        return;
      end
      for (int d = 1; d < RELEASE_WINDOW; d++)
        if (seen_bitmap[d] && taken + 32'(d) >= 32'(sent.size()))
          fail($sformatf("lane %0d sender %0d: bitmap bit %0d for a fragment never sent", lane, sent[0].sender, d));
      foreach (sent[i]) begin
        distance = sent[i].seq - seen_expected;
        if (32'(i) < taken || (distance < RELEASE_WINDOW && distance != 0 && seen_bitmap[distance]))
          arrive(lane, sent[i]);
        else discarded++;
      end
      drop_disabled += 32'(discarded);
      if (discarded > 0) cause_set[11] = 1'b1;
    endfunction

    function void set_bases(int lane, int column);
      rxc_segment segment = current(lane, column);
      if (segment.count != 0) begin
        segment.finish = SEGMENT_CLOSED;
        fail($sformatf("bench: new bases for lane %0d column %0d inside a batch", lane, column));
      end
      segment.has_bases = 1;
      segment.ready = 1;
      for (int s = 0; s < STREAMS; s++) segment.bases[s] = base_register[lane][column][s];
    endfunction

    function void close(int lane, int column, realtime now);
      rxc_segment segment = current(lane, column);
      rxc_fragment f = new();
      f.id = new_id();
      f.pseudo = 1;
      f.eob = 1;
      f.column = 2'(column);
      f.sender = 8'hFF;
      f.sent_time = now;
      segment.finish = SEGMENT_CLOSED;
      segment.close = f;
      open_segment(lane, column);
      segment = current(lane, column);
      segment.ready = 1;
      irq_status[lane] = 1'b1;
    endfunction

    // core reset, alone or joint
    function void core_reset(bit keep_lines);
      rxc_segment segment;
      for (int k = 0; k < LANES; k++) begin
        lanes[k].reset();
        mismatches[k] = 0;
        for (int c = 0; c < COLUMNS; c++) begin
          segment = current(k, c);
          if (segment.count > 0) begin
            segment.finish = SEGMENT_ABANDONED;
            segment.keep_lines = keep_lines;
            open_segment(k, c);
          end else begin
            segment.has_bases = 0;
            segment.ready = 0;
            segment.cleared = 1;
          end
        end
      end
      irq_enable = 0;
      irq_status = 0;
      error_enable = 0;
      cause_set = 0;
      cause_maybe = 0;
      drop_mismatch = 0;
      drop_mailbox = 0;
      drop_disabled = 0;
    endfunction

    function void host_reset();
      egress_enable = 1;
    endfunction

    function void mailbox_drop();
      drop_mailbox++;
      cause_set[9] = 1'b1;
    endfunction

    function void add_loss(realtime sent_from, realtime sent_before, realtime deadline);
      rxc_loss loss = new();
      loss.sent_from = sent_from;
      loss.sent_before = sent_before;
      loss.deadline = deadline;
      losses.push_back(loss);
    endfunction

    // register writes as the decoder executes them
    function void write_register(bit [31:0] address, bit [31:0] data);
      int lane;
      int column;
      bit [11:0] offset;
      address[1:0] = 2'b00;
      if (address[31:16] != 0) return;
      case (address[15:12])
        4'h0: case (address[11:0])
          12'h004: irq_status &= ~data[3:0];
          12'h008: irq_enable = data[3:0];
          12'h00C: begin
            cause_set &= ~data[11:0];
            cause_maybe &= ~data[11:0];
          end
          12'h010: error_enable = data[11:0];
          default: ;
        endcase
        4'h1: if (address[11:0] == 12'h000) egress_enable = data[0];
        4'h4, 4'h5, 4'h6, 4'h7: begin
          lane = int'(address[13:12]);
          offset = address[11:0];
          if (offset < 12'h100) begin
            column = int'(offset[11:6]);
            if (column < COLUMNS) case (offset[5:0])
              6'h00: base_register[lane][column][0][31:0] = {data[31:6], 6'd0};
              6'h04: base_register[lane][column][0][47:32] = data[15:0];
              6'h08: base_register[lane][column][1][31:0] = {data[31:6], 6'd0};
              6'h0C: base_register[lane][column][1][47:32] = data[15:0];
              6'h10: base_register[lane][column][2][31:0] = {data[31:6], 6'd0};
              6'h14: base_register[lane][column][2][47:32] = data[15:0];
              default: ;
            endcase
          end else case (offset)
            LANE_FLUSH_SEQ: lanes[lane].flush_seq_register = data;
            LANE_FLUSH: begin
              lanes[lane].flush(int'(data[5:0]));
              if (lanes[lane].config_error) cause_set[4 + lane] = 1'b1;
              if (lanes[lane].drops > 0) cause_set[lane] = 1'b1;
            end
            LANE_SENDER_SELECT: lanes[lane].sender_select = data[5:0];
            default: ;
          endcase
        end
        default: ;
      endcase
    endfunction

    // Column registers depend on release order between senders, so they are
    // compared when the memory check replays the column.
    function bit [31:0] read_register(bit [31:0] address, output bit known, output bit [31:0] mask);
      int lane;
      bit [11:0] offset;
      known = 1;
      mask = 32'hFFFF_FFFF;
      address[1:0] = 2'b00;
      if (address[31:16] != 0) return 0;
      case (address[15:12])
        4'h0: case (address[11:0])
          12'h000: return {ID_CODE, ID_REVISION, 8'(COLUMNS)};
          12'h004: return {28'd0, irq_status};
          12'h008: return {28'd0, irq_enable};
          12'h00C: begin
            mask = ~{20'd0, cause_maybe};
            return {20'd0, cause_set};
          end
          12'h010: return {20'd0, error_enable};
          12'h014: return drop_mismatch;
          12'h018: return drop_mailbox;
          12'h01C: return drop_disabled;
          default: return 0;
        endcase
        4'h1: case (address[11:0])
          12'h000: return {31'd0, egress_enable};
          default: begin
            known = (address[11:0] != 12'h004);
            return 0;
          end
        endcase
        4'h4, 4'h5, 4'h6, 4'h7: begin
          lane = int'(address[13:12]);
          offset = address[11:0];
          if (offset < 12'h100) begin
            known = 0;
            if (int'(offset[11:6]) >= COLUMNS || offset[5:0] > 6'h28) begin
              known = 1;
              return 0;
            end
            return 0;
          end
          if (offset == LANE_FLUSH || offset == LANE_BATCH_CLOSE) begin
            known = 0;
            return 0;
          end
          begin
            bit [31:0] value = lanes[lane].read(offset, known);
            if (!known && !(offset == LANE_SENDER_DROPS)) begin
              known = 1;
              return 0;
            end
            return value;
          end
        end
        default: return 0;
      endcase
    endfunction

    function bit is_response(longint unsigned address);
      return address >= RESPONSE_REGION && address < RESPONSE_REGION + RESPONSE_SPAN;
    endfunction

    function void record_write(longint unsigned address, bit [63:0] enables, bit [511:0] data, realtime now);
      rxc_write w;
      if (writes.exists(address)) begin
        fail($sformatf("line %h written twice (at %0t and %0t)", address, writes[address].time_seen, now));
        return;
      end
      w = new();
      w.address = address;
      w.enables = enables;
      w.time_seen = now;
      w.matched = 0;
      for (int b = 0; b < 64; b++) begin
        w.data[b] = data[8*b +: 8];
        if (enables[b]) host_memory[address + b] = data[8*b +: 8];
      end
      writes[address] = w;
    endfunction

    function bit line_optional(rxc_line line, output realtime deadline);
      deadline = 0;
      foreach (losses[i])
        if (line.cause.sent_time >= losses[i].sent_from && line.cause.sent_time < losses[i].sent_before) begin
          deadline = losses[i].deadline;
          return 1;
        end
      return 0;
    endfunction

    function void check_segment_reads(rxc_segment segment, rxc_column column);
      bit [31:0] want;
      bit [11:0] offset;
      foreach (segment.read_offset[i]) begin
        offset = segment.read_offset[i];
        case (offset)
          COL_VAL_BASE_LO: want = {column.base[0][31:6], 6'd0};
          COL_VAL_BASE_HI: want = {16'd0, column.base[0][47:32]};
          COL_OFF_BASE_LO: want = {column.base[1][31:6], 6'd0};
          COL_OFF_BASE_HI: want = {16'd0, column.base[1][47:32]};
          COL_VLD_BASE_LO: want = {column.base[2][31:6], 6'd0};
          COL_VLD_BASE_HI: want = {16'd0, column.base[2][47:32]};
          COL_BYTE_COUNT: want = column.bytes;
          COL_VALUE_COUNT: want = column.values;
          COL_BATCH_BYTES: want = column.batch_bytes;
          COL_BATCH_VALUES: want = column.batch_values;
          COL_BATCHES: want = column.batches;
          default: want = 0;
        endcase
        if (segment.read_value[i] != want)
          fail($sformatf("lane %0d column %0d register 0x%03h read %h, expected %h", column.lane,
                         column.column, offset, segment.read_value[i], want));
      end
    endfunction

    // The batch registers move once the closing line has been written, so a
    // batch whose closing line a host reset discarded is never counted.
    function void settle_batch(rxc_column column, rxc_fragment cause);
      column.end_batch(cause);
      if (!writes.exists(column.lines[$].address)) column.uncount_batch();
    endfunction

    // Release order between senders is free, so the replay takes the next
    // fragment from the sender whose tag sits at the value stream position.
    function void parse_column(int lane, int column_index);
      rxc_column column = new(lane, column_index);
      rxc_segment_list list = segments[COLUMNS * lane + column_index];
      rxc_segment segment;
      rxc_fragment_list pending;
      rxc_fragment f;
      int senders[$];
      int pick;
      int first_line;
      longint unsigned position;
      column.cause_index = 0;
      foreach (list.items[si]) begin
        segment = list.items[si];
        // a core reset cleared the column's registers before this segment
        if (segment.cleared) column.restart();
        if (segment.has_bases) begin
          for (int s = 0; s < STREAMS; s++) column.base[s] = segment.bases[s];
          column.bytes = 0;
          column.values = 0;
          foreach (column.open_line[s, b]) column.open_line[s][b] = 0;
        end
        first_line = column.lines.size();
        forever begin
          senders.delete();
          for (int s = 0; s < 256; s++) begin
            pending = segment.queue[s];
            while (pending.items.size() > 0 && pending.items[0].value_bytes == 0 && pending.items[0].value_count == 0
                   && !pending.items[0].eob)
              void'(pending.items.pop_front());
            if (pending.items.size() > 0) senders.push_back(s);
          end
          if (senders.size() == 0) break;
          pick = senders[0];
          if (senders.size() > 1) begin
            position = column.base[0] + column.bytes;
            if (!host_memory.exists(position)) begin
              fail($sformatf("lane %0d column %0d: value byte %h not written, %0d senders could be next",
                             lane, column_index, position, senders.size()));
              return;
            end
            pick = -1;
            foreach (senders[i])
              if (host_memory[position] == 8'(senders[i])) pick = senders[i];
            if (pick < 0) begin
              fail($sformatf("lane %0d column %0d: value byte %h holds %h, no sender with a fragment pending",
                             lane, column_index, position, host_memory[position]));
              return;
            end
          end
          pending = segment.queue[pick];
          f = pending.items.pop_front();
          if (senders.size() > 1 && f.value_bytes == 0)
            fail($sformatf("bench: %s has no value byte in a shared column", f.name()));
          f.parse_index = column.cause_index;
          if (trace)
            $display("parse lane %0d column %0d: %s at N %0d M %0d, bases %h %h %h", lane, column_index, f.name(),
                     column.bytes, column.values, column.base[0], column.base[1], column.base[2]);
          column.push(f);
          if (f.eob) settle_batch(column, f);
        end
        check_segment_reads(segment, column);
        case (segment.finish)
          SEGMENT_CLOSED: settle_batch(column, segment.close);
          SEGMENT_ABANDONED: begin
            for (int i = first_line; i < column.lines.size(); i++)
              if (!segment.keep_lines) column.lines[i].optional = 1;
            column.restart();
          end
          default: ;
        endcase
      end
      foreach (column.lines[i]) begin
        realtime deadline;
        rxc_line line = column.lines[i];
        if (line_optional(line, deadline)) begin
          line.optional = 1;
          line.deadline = deadline;
        end
        if (expected_lines.exists(line.address))
          fail($sformatf("bench: two lines at %h (%s, %s)", line.address, line.name(),
                         expected_lines[line.address].name()));
        expected_lines[line.address] = line;
      end
      check_order(column);
    endfunction

    // release order and closing line last
    function void check_order(rxc_column column);
      realtime earlier_max = 0;
      realtime group_max = 0;
      int group = -1;
      realtime batch_max[int];
      realtime batch_closing[int];
      rxc_line line;
      foreach (column.lines[i]) begin
        line = column.lines[i];
        if (!writes.exists(line.address)) continue;
        if (line.cause_index != group) begin
          if (group_max > earlier_max) earlier_max = group_max;
          group = line.cause_index;
        end
        if (writes[line.address].time_seen < earlier_max)
          fail($sformatf("%s written at %0t, before a line of an earlier fragment (%0t)", line.name(),
                         writes[line.address].time_seen, earlier_max));
        if (writes[line.address].time_seen > group_max) group_max = writes[line.address].time_seen;
        if (line.closing) batch_closing[line.batch] = writes[line.address].time_seen;
        else if (!batch_max.exists(line.batch) || writes[line.address].time_seen > batch_max[line.batch])
          batch_max[line.batch] = writes[line.address].time_seen;
      end
      foreach (batch_closing[b])
        if (batch_max.exists(b) && batch_max[b] > batch_closing[b])
          fail($sformatf("lane %0d column %0d batch %0d: closing line written at %0t, before another of its lines (%0t)",
                         column.lane, column.column, b, batch_closing[b], batch_max[b]));
    endfunction

    function void check_memory();
      rxc_line line;
      rxc_write w;
      bit same;
      int required = 0;
      int optional_written = 0;
      int optional_missing = 0;
      expected_lines.delete();
      for (int k = 0; k < LANES; k++)
        for (int c = 0; c < COLUMNS; c++) parse_column(k, c);
      foreach (expected_lines[address]) begin
        line = expected_lines[address];
        if (!writes.exists(address)) begin
          if (line.optional) optional_missing++;
          else fail($sformatf("%s never written", line.name()));
          continue;
        end
        w = writes[address];
        w.matched = 1;
        if (line.optional) optional_written++;
        else required++;
        same = (w.enables == (64'd1 << (line.last + 1)) - 1) || (line.last == 63 && w.enables == '1);
        for (int b = 0; b < 64; b++) if (w.data[b] != line.data[b]) same = 0;
        if (!same) begin
          string detail = "";
          for (int b = 0; b < 64; b++)
            if (w.data[b] != line.data[b] && detail.len() < 120)
              detail = {detail, $sformatf(" [%0d] %h/%h", b, w.data[b], line.data[b])};
          fail($sformatf("%s: written with enables %h, expected last byte %0d; bytes seen/expected:%s",
                         line.name(), w.enables, line.last, detail));
        end
        if (line.optional && line.deadline != 0 && w.time_seen > line.deadline)
          fail($sformatf("%s: stale line written at %0t, after the reset at %0t discarded it", line.name(),
                         w.time_seen, line.deadline));
      end
      foreach (writes[address])
        if (!writes[address].matched)
          fail($sformatf("write to %h (enables %h) at %0t: no fragment produces this line", address,
                         writes[address].enables, writes[address].time_seen));
      lines_checked = required + optional_written;
      $display("memory check: %0d lines required and written, %0d lost to a reset were allowed and written, %0d allowed missing",
               required, optional_written, optional_missing);
    endfunction
  endclass

endpackage
