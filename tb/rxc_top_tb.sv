// Self-checking bench of rxc_top against the reference model rxc_ref_pkg
`timescale 1ns/1ps

module rxc_top_tb;
  import rxc_pkg::*;
  import rxc_ref_pkg::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  logic         rx_valid = 1'b0;
  logic [1:0]   rx_lane = '0;
  logic [511:0] rx_data = '0;
  logic [3:0]   rx_beat_valid = '0;
  logic [3:0]   rx_sof = '0;
  logic [3:0]   rx_credit;

  logic         tx_valid;
  logic [47:6]  tx_addr;
  logic [511:0] tx_data;
  logic [63:0]  tx_be;
  logic         tx_credit = 1'b0;

  logic [3:0]   irq_batch;
  logic         irq_error;
  logic [3:0]   sts_drop;
  logic [3:0]   sts_stall;

  rxc_top dut (
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .core_rst_n    (core_rst_n),
    .host_rst_n    (host_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx_valid      (rx_valid),
    .rx_lane       (rx_lane),
    .rx_data       (rx_data),
    .rx_beat_valid (rx_beat_valid),
    .rx_sof        (rx_sof),
    .rx_credit     (rx_credit),
    .tx_valid      (tx_valid),
    .tx_addr       (tx_addr),
    .tx_data       (tx_data),
    .tx_be         (tx_be),
    .tx_credit     (tx_credit),
    .irq_batch     (irq_batch),
    .irq_error     (irq_error),
    .sts_drop      (sts_drop),
    .sts_stall     (sts_stall)
  );

  real core_period = 0.943;
  real host_period = 1.0;
  int core_high_ps;
  int core_low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.943;
    core_high_ps = $rtoi(core_period * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(core_period * 1000.0 + 0.5) - core_high_ps;
    forever begin
      #(core_low_ps / 1000.0) core_clk = 1'b1;
      #(core_high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(host_period / 2.0) host_clk = 1'b1;
      #(host_period / 2.0) host_clk = 1'b0;
    end
  end

  rxc_model model = new();
  rxc_random random;

  // receive pipeline
  typedef struct {
    logic [127:0] data;
    bit sof;
    bit last;
    bit word_end;
    bit empty_word;
    int fragment;
  } link_beat_t;

  typedef struct {
    longint cycle;
    int config_id;
  } outstanding_t;

  link_beat_t lane_queue[LANES][$];
  outstanding_t in_flight[LANES][$];
  rxc_fragment on_link[int];
  rxc_fragment config_queue[$];
  int credits[LANES];
  int initial_credits[LANES];
  bit lane_open[LANES];
  bit lane_paused[LANES];
  bit ingress_paused = 0;
  bit split_words = 0;
  bit garbage = 0;
  int ingress_gap_percent = 0;
  int last_config_lane = 0;
  int last_config_id = 0;
  bit last_config_left = 1;
  int config_sent[int];
  int round_robin = 0;
  longint core_cycle = 0;
  int core_reset_cycles = 0;
  bit measure_latency = 0;
  int latency_max = 0;
  int beats_sent[LANES];
  bit [31:0] next_seq[256];

  // DMA engine
  localparam int DMA_PLENTY = 0;
  localparam int DMA_HOLD = 1;
  localparam int DMA_TRICKLE = 2;
  localparam int DMA_RANDOM = 3;
  int dma_mode = DMA_PLENTY;
  int dma_period = 8;
  int dma_percent = 50;
  int dma_extra = 0;
  int dma_limit = 64;
  bit dma_pulse_in_reset = 0;
  bit dma_probe_release = 0;
  int host_up_cycles = 0;
  int tx_outstanding = 0;
  longint host_cycle = 0;
  int host_reset_cycles = 0;
  int egress_lines = 0;
  int lane_lines = 0;
  realtime last_write_time = 0;
  bit egress_off_check = 0;

  typedef struct {
    bit [31:0] address;
    bit done;
    bit forbidden;
    bit optional;
    bit [31:0] value;
    int lines_at_send;
    int lines_before;
  } read_t;
  read_t reads[longint unsigned];
  longint unsigned next_response = RESPONSE_REGION;

  // hooks of single runs
  longint unsigned watch_address = 0;
  realtime watch_time = 0;
  bit [3:0] rate_columns = 0;
  localparam int LAST = COLUMNS - 1;
  localparam bit [3:0] ALL_COLUMNS = 4'((1 << COLUMNS) - 1);
  realtime rate_times[LANES][$];

  // status pins
  int drop_pulses[LANES];
  int stall_cycles[LANES];
  bit [3:0] irq_batch_seen = 0;
  realtime irq_rise_time[LANES];

  // pipeline credits and words
  function automatic void credit_returned(int lane);
    outstanding_t entry;
    credits[lane]++;
    if (credits[lane] > MAX_BEATS)
      fail($sformatf("lane %0d returned a credit beyond its %0d-beat buffer", lane, MAX_BEATS));
    if (initial_credits[lane] > 0) begin
      initial_credits[lane]--;
      return;
    end
    if (in_flight[lane].size() == 0) begin
      fail($sformatf("lane %0d returned a credit with no beat outstanding", lane));
      return;
    end
    entry = in_flight[lane].pop_front();
    if (measure_latency && int'(core_cycle - 1 - entry.cycle) > latency_max)
      latency_max = int'(core_cycle - 1 - entry.cycle);
    if (entry.config_id != 0 && entry.config_id == last_config_id) last_config_left = 1;
  endfunction

  function automatic void drive_idle();
    rx_valid <= 1'b0;
    if (garbage) begin
      rx_lane <= 2'(random.next());
      rx_data <= {16{random.next()}};
      rx_beat_valid <= 4'(random.next());
      rx_sof <= 4'(random.next());
    end else begin
      rx_lane <= '0;
      rx_data <= '0;
      rx_beat_valid <= '0;
      rx_sof <= '0;
    end
  endfunction

  function automatic int word_size(int lane);
    int count = 0;
    foreach (lane_queue[lane][i]) begin
      if (lane_queue[lane][i].empty_word) break;
      count++;
      if (count == 4 || lane_queue[lane][i].word_end) break;
    end
    return count;
  endfunction

  function automatic void put_word(int lane, int count, link_beat_t beats[4]);
    logic [511:0] data;
    logic [3:0] valid;
    logic [3:0] sof;
    data = garbage ? {16{random.next()}} : '0;
    valid = '0;
    sof = garbage ? 4'(random.next()) : 4'd0;
    for (int s = 0; s < count; s++) begin
      data[128*s +: 128] = beats[s].data;
      valid[s] = 1'b1;
      sof[s] = beats[s].sof;
    end
    if (garbage) for (int s = count; s < 4; s++) sof[s] = random.next() & 1;
    rx_valid <= 1'b1;
    rx_lane <= 2'(lane);
    rx_data <= data;
    rx_beat_valid <= valid;
    rx_sof <= sof;
  endfunction

  function automatic bit send_config();
    rxc_fragment f = config_queue[0];
    int lane = -1;
    link_beat_t beats[4];
    outstanding_t entry;
    if (credits[last_config_lane] > 0 && !lane_open[last_config_lane] && !lane_paused[last_config_lane])
      lane = last_config_lane;
    else if (last_config_left)
      for (int i = 0; i < LANES; i++) begin
        int k = (last_config_lane + 1 + i) % LANES;
        if (credits[k] > 0 && !lane_open[k] && !lane_paused[k] && (lane < 0 || lane_queue[k].size() < lane_queue[lane].size()))
          lane = k;
      end
    if (lane < 0) return 0;
    void'(config_queue.pop_front());
    f.sender = {6'(random.next()), 2'(lane)};
    beats[0].data = f.beat(0);
    beats[0].sof = 1'b1;
    put_word(lane, 1, beats);
    credits[lane]--;
    entry.cycle = core_cycle;
    entry.config_id = f.id;
    in_flight[lane].push_back(entry);
    beats_sent[lane]++;
    last_config_lane = lane;
    last_config_id = f.id;
    last_config_left = 0;
    config_sent[f.id] = 1;
    if (f.dropped) model.mailbox_drop();
    else if (f.kind == KIND_CFG_WRITE) config_written(f.seq, f.write_data);
    else if (reads.exists(f.response_address)) reads[f.response_address].lines_at_send = egress_lines;
    return 1;
  endfunction

  function automatic bit send_data(int lane);
    int count;
    link_beat_t beats[4];
    outstanding_t entry;
    if (lane_paused[lane] || lane_queue[lane].size() == 0) return 0;
    if (lane_queue[lane][0].empty_word) begin
      void'(lane_queue[lane].pop_front());
      rx_valid <= 1'b1;
      rx_lane <= 2'(lane);
      rx_data <= garbage ? {16{random.next()}} : '0;
      rx_beat_valid <= '0;
      rx_sof <= garbage ? 4'(random.next()) : 4'd0;
      return 1;
    end
    count = word_size(lane);
    if (count > credits[lane]) begin
      if (!split_words || credits[lane] == 0) return 0;
      count = credits[lane];
    end
    for (int s = 0; s < count; s++) begin
      beats[s] = lane_queue[lane].pop_front();
      entry.cycle = core_cycle;
      entry.config_id = 0;
      in_flight[lane].push_back(entry);
      if (beats[s].sof && on_link.exists(beats[s].fragment)) begin
        on_link[beats[s].fragment].sent_time = $realtime;
        on_link.delete(beats[s].fragment);
      end
      lane_open[lane] = !beats[s].last;
    end
    credits[lane] -= count;
    beats_sent[lane] += count;
    put_word(lane, count, beats);
    return 1;
  endfunction

  function automatic bit send_next_word();
    for (int i = 0; i < LANES; i++) begin
      int k = (round_robin + 1 + i) % LANES;
      if (send_data(k)) begin
        round_robin = k;
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) core_reset_cycles++;
    else core_reset_cycles = 0;
    for (int k = 0; k < LANES; k++)
      if (rx_credit[k] === 1'b1) begin
        if (!core_rst_n) begin
          if (core_reset_cycles > 4) fail($sformatf("rx_credit[%0d] high during a core reset", k));
        end else credit_returned(k);
      end else if (rx_credit[k] !== 1'b0 && core_rst_n && core_reset_cycles == 0 && core_cycle > 100)
        fail($sformatf("rx_credit[%0d] is %b", k, rx_credit[k]));
    if (!core_rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        credits[k] = 0;
        initial_credits[k] = MAX_BEATS;
        in_flight[k].delete();
        lane_open[k] = 0;
      end
      last_config_left = 1;
      drive_idle();
    end else if (ingress_paused || (ingress_gap_percent > 0 && random.chance(ingress_gap_percent))) begin
      drive_idle();
    end else if (!(config_queue.size() > 0 && send_config()) && !send_next_word()) begin
      drive_idle();
    end
  end

  // status pins
  always @(posedge core_clk) begin
    if (core_rst_n && core_reset_cycles == 0) begin
      for (int k = 0; k < LANES; k++) begin
        if (sts_drop[k] === 1'b1) drop_pulses[k]++;
        if (sts_stall[k] === 1'b1) stall_cycles[k]++;
        if (irq_batch[k] === 1'b1 && !irq_batch_seen[k]) irq_rise_time[k] = $realtime;
      end
      irq_batch_seen <= irq_batch;
    end
  end

  // DMA credits and writes
  function automatic void response_seen(longint unsigned address, logic [511:0] data, logic [63:0] enables);
    if (!reads.exists(address)) begin
      fail($sformatf("response line %h written with no read outstanding", address));
      return;
    end
    if (reads[address].forbidden) fail($sformatf("response at %h written, but its read was dropped or discarded", address));
    if (reads[address].done) fail($sformatf("response at %h written twice", address));
    if (enables !== 64'hFF) fail($sformatf("response at %h with enables %h", address, enables));
    if (data[63:32] !== reads[address].address || data[511:64] !== '0)
      fail($sformatf("response at %h for register %h carries %h", address, reads[address].address, data[127:0]));
    reads[address].value = data[31:0];
    reads[address].lines_before = egress_lines;
    reads[address].done = 1;
  endfunction

  function automatic void write_seen();
    longint unsigned address = {22'd0, tx_addr, 6'd0};
    // flops from an arbitrary start before the reset has acted
    if (!host_rst_n && tx_outstanding == 0 && host_reset_cycles <= 5) return;
    if (!host_rst_n && host_reset_cycles > 5) fail("tx_valid high during a host reset");
    if (tx_outstanding == 0)
      fail($sformatf("write to %h without a tx credit, %0d host cycles after the host reset", address, host_up_cycles));
    else tx_outstanding--;
    if (^tx_be === 1'bx || ^tx_addr === 1'bx) begin
      fail($sformatf("write with unknown address or enables (%h, %h)", tx_addr, tx_be));
      return;
    end
    if (tx_be == 0 || ((tx_be + 64'd1) & tx_be) != 0)
      fail($sformatf("write to %h with enables %h, not a prefix", address, tx_be));
    for (int b = 0; b < 64; b++)
      if (!tx_be[b] && tx_data[8*b +: 8] !== 8'h00) begin
        fail($sformatf("write to %h drives byte %0d (%h) with its enable low", address, b, tx_data[8*b +: 8]));
        break;
      end
    if (model.is_response(address)) begin
      response_seen(address, tx_data, tx_be);
    end else begin
      if (egress_off_check) fail($sformatf("line %h written while EGRESS_CONTROL.enable is 0", address));
      model.record_write(address, tx_be, tx_data, $realtime);
      lane_lines++;
      if (address == watch_address && watch_time == 0) watch_time = $realtime;
      if (rate_columns != 0 && address[47:40] == 8'h0A && address[29:28] == 2'd1 && rate_columns[address[33:32]])
        rate_times[address[37:36]].push_back($realtime);
    end
    egress_lines++;
    last_write_time = $realtime;
  endfunction

  always @(posedge host_clk) begin
    bit give;
    host_cycle++;
    if (!host_rst_n) begin
      host_reset_cycles++;
      host_up_cycles = 0;
    end else begin
      host_reset_cycles = 0;
      host_up_cycles++;
    end
    if (tx_valid === 1'b1) write_seen();
    else if (tx_valid !== 1'b0 && host_rst_n && host_cycle > 100) fail($sformatf("tx_valid is %b", tx_valid));
    if (!host_rst_n && host_reset_cycles == 5) tx_outstanding = 0;
    case (dma_mode)
      DMA_PLENTY: give = tx_outstanding < dma_limit;
      DMA_TRICKLE: give = (host_cycle % dma_period == 0) && tx_outstanding < dma_limit;
      DMA_RANDOM: give = random.chance(dma_percent) && tx_outstanding < dma_limit;
      default: give = 0;
    endcase
    if (dma_extra > 0 && tx_outstanding < 64) begin
      give = 1;
      dma_extra--;
    end
    // The DMA engine grants from the sixth cycle after a host reset. A probe
    // pulses in the second cycle, which falls in the reset tail and must not
    // be counted.
    if (!host_rst_n) give = dma_pulse_in_reset;
    else if (host_up_cycles <= 5) give = dma_probe_release && host_up_cycles == 2;
    tx_credit <= give;
    if (give && host_rst_n && host_up_cycles > 5) tx_outstanding++;
  end

  // helpers
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic host_cycles(int count);
    repeat (count) @(posedge host_clk);
  endtask

  function automatic bit [7:0] sender_of(int lane, int index);
    return {6'(index), 2'(lane)};
  endfunction

  function automatic rxc_fragment data_fragment(int lane, int index, bit [31:0] seq, int column, int value_count,
                                                int value_bytes, bit eob = 0);
    return make_data(random, model.new_id(), sender_of(lane, index), seq, column, value_count, value_bytes, eob);
  endfunction

  // queue a fragment on rx_lane and judge it as the lane will
  function automatic void send(rxc_fragment f, int link_lane = -1, int cut_beats = 0, bit word_end = 0);
    link_beat_t beat;
    int lane = (link_lane < 0) ? int'(f.sender[1:0]) : link_lane;
    int count = f.link_beats;
    if (cut_beats > 0) begin
      f.cut = 1;
      count = cut_beats;
      f.link_beats = cut_beats;
    end
    for (int i = 0; i < count; i++) begin
      beat.data = f.beat(i);
      beat.sof = (i == 0);
      beat.last = (i == count - 1) && !f.cut;
      beat.word_end = word_end && (i == count - 1);
      beat.empty_word = 0;
      beat.fragment = f.id;
      lane_queue[lane].push_back(beat);
    end
    on_link[f.id] = f;
    model.arrive(lane, f);
  endfunction

  function automatic void send_next(int lane, int index, int column, int value_count, int value_bytes, bit eob = 0);
    int sender = int'(sender_of(lane, index));
    send(data_fragment(lane, index, next_seq[sender], column, value_count, value_bytes, eob));
    next_seq[sender]++;
  endfunction

  function automatic void send_stray(int lane);
    link_beat_t beat;
    beat.data = {4{random.next()}};
    beat.sof = 0;
    beat.last = 1;
    beat.word_end = 0;
    beat.empty_word = 0;
    beat.fragment = 0;
    lane_queue[lane].push_back(beat);
    model.stray_beat(lane);
  endfunction

  // part of a fragment's beats
  function automatic void send_part(rxc_fragment f, int lane, int from, int to);
    link_beat_t beat;
    for (int i = from; i < to; i++) begin
      beat.data = f.beat(i);
      beat.sof = (i == 0);
      beat.last = (i == f.link_beats - 1);
      beat.word_end = 0;
      beat.empty_word = 0;
      beat.fragment = f.id;
      lane_queue[lane].push_back(beat);
    end
    if (from == 0) begin
      on_link[f.id] = f;
      model.arrive(lane, f);
    end
  endfunction

  // One fragment per lane, each sent in up to three parts that the lanes take
  // in parallel, with idle cycles between the parts.
  task automatic send_paused(rxc_fragment fragments[LANES], int gap);
    int cut[LANES][4];
    for (int k = 0; k < LANES; k++) begin
      int beats = fragments[k].link_beats;
      cut[k][0] = 0;
      cut[k][1] = (beats > 1) ? random.between(1, beats - 1) : 1;
      cut[k][2] = random.between(cut[k][1], beats);
      cut[k][3] = beats;
    end
    for (int part = 0; part < 3; part++) begin
      for (int k = 0; k < LANES; k++)
        if (cut[k][part + 1] > cut[k][part]) send_part(fragments[k], k, cut[k][part], cut[k][part + 1]);
      if (part < 2) begin
        wait_sent();
        core_cycles(gap);
      end
    end
  endtask

  // configuration write between data beats
  function automatic void send_inline_write(int lane, bit [31:0] address, bit [31:0] data);
    link_beat_t beat;
    rxc_fragment f = make_config(model.new_id(), 1, address, data, 0);
    f.sender = {6'd0, 2'(lane)};
    beat.data = f.beat(0);
    beat.sof = 1;
    beat.last = 0;
    beat.word_end = 0;
    beat.empty_word = 0;
    beat.fragment = 0;
    lane_queue[lane].push_back(beat);
    model.write_register(address, data);
  endfunction

  function automatic void send_empty_word(int lane);
    link_beat_t beat;
    beat.data = '0;
    beat.sof = 0;
    beat.last = 1;
    beat.word_end = 1;
    beat.empty_word = 1;
    beat.fragment = 0;
    lane_queue[lane].push_back(beat);
  endfunction

  function automatic void end_word(int lane);
    if (lane_queue[lane].size() > 0) lane_queue[lane][$].word_end = 1;
  endfunction

  // a random data fragment of exactly the given beats
  function automatic rxc_fragment sized_fragment(int lane, int index, bit [31:0] seq, int column, int beats,
                                                 bit eob = 0);
    int value_count;
    int value_bytes;
    int room = 16 * beats;
    int low = (beats == 1) ? 9 : 16 * (beats - 1) + 1;
    value_count = random.below(((room - 9) / 4 < 26 ? (room - 9) / 4 : 26) + 1);
    value_bytes = room - (8 + 4 * value_count + (value_count + 7) / 8);
    if (value_bytes < 1) begin
      value_count = 0;
      value_bytes = room - 8;
    end
    value_bytes = random.between(low - (8 + 4 * value_count + (value_count + 7) / 8) > 1 ?
                                 low - (8 + 4 * value_count + (value_count + 7) / 8) : 1, value_bytes);
    return data_fragment(lane, index, seq, column, value_count, value_bytes, eob);
  endfunction

  function automatic void send_sized(int lane, int index, int column, int beats, bit eob = 0);
    int sender = int'(sender_of(lane, index));
    send(sized_fragment(lane, index, next_seq[sender], column, beats, eob));
    next_seq[sender]++;
  endfunction

  // configuration packets
  function automatic void config_written(bit [31:0] address, bit [31:0] data);
    model.write_register(address, data);
  endfunction

  task automatic post_write(bit [31:0] address, bit [31:0] data);
    config_queue.push_back(make_config(model.new_id(), 1, address, data, 0));
  endtask

  task automatic config_idle();
    for (int i = 0; i < 20000; i++) begin
      if (config_queue.size() == 0) begin
        core_cycles(12);
        return;
      end
      @(posedge core_clk);
    end
    fail("configuration packets not taken within 20000 cycles");
  endtask

  task automatic write_register(bit [31:0] address, bit [31:0] data);
    post_write(address, data);
    config_idle();
    if (address[15:12] == 4'h1) core_cycles(40);
  endtask

  function automatic longint unsigned read_post(bit [31:0] address, bit forbidden = 0);
    read_t entry;
    longint unsigned response = next_response;
    next_response += 64;
    entry.address = address;
    entry.done = 0;
    entry.forbidden = forbidden;
    entry.optional = 0;
    entry.value = 0;
    entry.lines_at_send = 0;
    entry.lines_before = 0;
    reads[response] = entry;
    config_queue.push_back(make_config(model.new_id(), 0, address, 0, response[47:0]));
    config_queue[$].dropped = forbidden;
    return response;
  endfunction

  task automatic read_register(bit [31:0] address, output bit [31:0] value);
    longint unsigned response = read_post(address);
    value = 0;
    for (int i = 0; i < 4000; i++) begin
      @(posedge core_clk);
      if (reads[response].done) begin
        value = reads[response].value;
        return;
      end
    end
    fail($sformatf("no response to the read of %h", address));
    reads[response].forbidden = 1;
  endtask

  task automatic check_register(bit [31:0] address, string label = "");
    bit [31:0] value;
    bit [31:0] want;
    bit [31:0] mask;
    bit known;
    read_register(address, value);
    want = model.read_register(address, known, mask);
    if (known && ((value ^ want) & mask) != 0)
      fail($sformatf("register %h%s read %h, expected %h (mask %h)", address, label, value, want, mask));
  endtask

  task automatic expect_register(bit [31:0] address, bit [31:0] want, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    read_register(address, value);
    if (((value ^ want) & mask) != 0)
      fail($sformatf("register %h read %h, expected %h (mask %h)", address, value, want, mask));
  endtask

  // The model leaves the column registers unknown because a batch end moves
  // the bases, so a base is checked against its last write only here, where
  // no batch has ended since.
  task automatic check_base(int lane, int column, int index);
    longint unsigned base = model.base_register[lane][column][index / 2];
    expect_register(column_register(lane, column, 12'(4 * index)),
                    index % 2 == 0 ? {base[31:6], 6'd0} : {16'd0, base[47:32]});
  endtask

  task automatic read_column(int lane, int column, bit [11:0] offset);
    bit [31:0] value;
    rxc_segment segment = model.current(lane, column);
    read_register(column_register(lane, column, offset), value);
    segment.read_offset.push_back(offset);
    segment.read_value.push_back(value);
  endtask

  task automatic check_egress_lines();
    longint unsigned response = read_post(REG_EGRESS_LINES);
    for (int i = 0; i < 4000 && !reads[response].done; i++) @(posedge core_clk);
    if (!reads[response].done) fail("no response to the read of EGRESS_LINES");
    else if (reads[response].value < 32'(reads[response].lines_at_send)
             || reads[response].value > 32'(reads[response].lines_before))
      fail($sformatf("EGRESS_LINES read %0d, the bench saw %0d to %0d lines", reads[response].value,
                     reads[response].lines_at_send, reads[response].lines_before));
  endtask

  task automatic set_bases(int epoch);
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < COLUMNS; c++)
        for (int s = 0; s < STREAMS; s++) begin
          longint unsigned base = stream_region(k, c, s, epoch);
          post_write(column_register(k, c, 12'(8 * s + 4)), {16'd0, base[47:32]});
          post_write(column_register(k, c, 12'(8 * s)), base[31:0]);
        end
    config_idle();
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < COLUMNS; c++) model.set_bases(k, c);
  endtask

  task automatic close_batch(int lane, bit [3:0] columns);
    post_write(lane_register(lane, LANE_BATCH_CLOSE), {28'd0, columns});
    config_idle();
    for (int c = 0; c < COLUMNS; c++) if (columns[c]) model.close(lane, c, $realtime);
  endtask

  // every lane holds its 8 credits and nothing is queued
  task automatic wait_credits(int limit = 5000);
    bit ready;
    for (int i = 0; i < limit; i++) begin
      @(posedge core_clk);
      ready = config_queue.size() == 0;
      for (int k = 0; k < LANES; k++)
        if (credits[k] != MAX_BEATS || lane_queue[k].size() != 0) ready = 0;
      if (ready) return;
    end
    fail($sformatf("credits not back within %0d cycles: %0d %0d %0d %0d, queued beats %0d %0d %0d %0d", limit,
                   credits[0], credits[1], credits[2], credits[3], lane_queue[0].size(), lane_queue[1].size(),
                   lane_queue[2].size(), lane_queue[3].size()));
  endtask

  // Once the writes stop with tx_credit plentiful, no lane has anything to
  // release, so sts_stall must stay low.
  task automatic drain(int limit = 20000);
    int stalls[LANES];
    wait_credits(limit);
    for (int i = 0; i < limit; i++) begin
      @(posedge host_clk);
      if ($realtime - last_write_time > 400.0) begin
        if (dma_mode == DMA_PLENTY && model.egress_enable) begin
          stalls = stall_cycles;
          core_cycles(40);
          for (int k = 0; k < LANES; k++)
            if (stall_cycles[k] != stalls[k]) fail($sformatf("sts_stall[%0d] high with nothing to release", k));
        end
        return;
      end
    end
    fail("tx writes did not stop");
  endtask

  task automatic wait_sent();
    for (int i = 0; i < 50000; i++) begin
      bit empty = 1;
      for (int k = 0; k < LANES; k++) if (lane_queue[k].size() != 0) empty = 0;
      if (empty) return;
      @(posedge core_clk);
    end
    fail("lane queues not drained");
  endtask

  // resets
  task automatic core_reset_begin(bit keep_lines);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      lane_queue[k].delete();
      drop_pulses[k] = 0;
    end
    config_queue.delete();
    on_link.delete();
    foreach (reads[address]) if (!reads[address].done) reads[address].optional = 1;
    foreach (next_seq[s]) next_seq[s] = 0;
    model.core_reset(keep_lines);
  endtask

  task automatic host_reset_begin();
    @(negedge host_clk);
    host_rst_n = 1'b0;
    foreach (reads[address]) if (!reads[address].done) reads[address].forbidden = 1;
    model.host_reset();
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    host_cycles(24);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    wait_credits();
    egress_lines = 0;
    set_bases(0);
  endtask

  // end of every run
  task automatic check_lanes();
    for (int k = 0; k < LANES; k++) begin
      check_register(lane_register(k, LANE_DROP_WINDOW), " DROP_WINDOW");
      check_register(lane_register(k, LANE_DROP_DUPLICATE), " DROP_DUPLICATE");
      check_register(lane_register(k, LANE_DROP_SLOT), " DROP_SLOT");
      check_register(lane_register(k, LANE_DROP_FORMAT), " DROP_FORMAT");
      check_register(lane_register(k, LANE_DROP_FRAMING), " DROP_FRAMING");
      check_register(lane_register(k, LANE_DROP_FLUSH), " DROP_FLUSH");
      check_register(lane_register(k, LANE_RELEASED), " RELEASED");
      check_register(lane_register(k, LANE_SLOT_STATUS), " SLOT_STATUS");
      if (drop_pulses[k] > model.lanes[k].drops + model.mismatches[k]
          || (model.lanes[k].drops > 0 && drop_pulses[k] == 0))
        fail($sformatf("lane %0d: %0d sts_drop pulses for %0d drops", k, drop_pulses[k], model.lanes[k].drops));
    end
  endtask

  task automatic finish_run();
    bit [3:0] used[LANES];
    dma_mode = DMA_PLENTY;
    ingress_paused = 0;
    for (int k = 0; k < LANES; k++) lane_paused[k] = 0;
    drain();
    check_lanes();
    check_register(REG_ERROR_CAUSE, " ERROR_CAUSE");
    check_register(REG_DROP_MISMATCH, " DROP_MISMATCH");
    check_register(REG_DROP_MAILBOX, " DROP_MAILBOX");
    check_register(REG_DROP_DISABLED, " DROP_DISABLED");
    for (int k = 0; k < LANES; k++) begin
      used[k] = 0;
      for (int c = 0; c < COLUMNS; c++)
        if (model.current(k, c).count > 0) begin
          used[k][c] = 1'b1;
          read_column(k, c, COL_BYTE_COUNT);
          read_column(k, c, COL_VALUE_COUNT);
        end
      if (used[k] != 0) close_batch(k, used[k]);
    end
    drain();
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < COLUMNS; c++)
        if (used[k][c] || model.segment_count(k, c) > 1) begin
          read_column(k, c, COL_BATCHES);
          read_column(k, c, COL_BATCH_BYTES);
          read_column(k, c, COL_BATCH_VALUES);
          read_column(k, c, COL_VAL_BASE_LO);
          read_column(k, c, COL_OFF_BASE_LO);
          read_column(k, c, COL_VLD_BASE_LO);
        end
    check_register(REG_IRQ_STATUS, " IRQ_STATUS");
    drain();
    if (irq_batch !== (model.irq_status & model.irq_enable))
      fail($sformatf("irq_batch %b with IRQ_STATUS %b and IRQ_ENABLE %b", irq_batch, model.irq_status,
                     model.irq_enable));
    if ((model.cause_maybe & model.error_enable) == 0 && irq_error !== |(model.cause_set & model.error_enable))
      fail($sformatf("irq_error %b with ERROR_CAUSE %h and ERROR_ENABLE %h", irq_error, model.cause_set,
                     model.error_enable));
    for (int k = 0; k < LANES; k++)
      if (credits[k] != MAX_BEATS) fail($sformatf("lane %0d holds %0d credits at the end", k, credits[k]));
    foreach (reads[address])
      if (!reads[address].done && !reads[address].forbidden && !reads[address].optional)
        fail($sformatf("read of %h never answered", reads[address].address));
    model.check_memory();
  endtask

  // Every open batch is read and closed, so that the next part of a run
  // starts on fresh lines.
  task automatic close_open_batches();
    bit [3:0] open_columns;
    drain();
    for (int k = 0; k < LANES; k++) begin
      open_columns = 0;
      for (int c = 0; c < COLUMNS; c++)
        if (model.current(k, c).count > 0) begin
          open_columns[c] = 1'b1;
          read_column(k, c, COL_BYTE_COUNT);
          read_column(k, c, COL_VALUE_COUNT);
        end
      if (open_columns != 0) close_batch(k, open_columns);
    end
    drain();
  endtask

  // runs

  task automatic post_dropped_write(bit [31:0] address, bit [31:0] data);
    config_queue.push_back(make_config(model.new_id(), 1, address, data, 0));
    config_queue[$].dropped = 1;
  endtask

  task automatic quiet(int cycles = 200);
    wait_sent();
    wait_credits();
    core_cycles(cycles);
  endtask

  // Filler lines use up the credits that the egress still holds, so that the
  // next line written waits for a tx_credit pulse.
  task automatic starve_tx(int lane, int column, int index);
    dma_mode = DMA_HOLD;
    host_cycles(4);
    for (int i = 0; i < 10 && tx_outstanding > 0; i++) begin
      for (int n = 0; n <= tx_outstanding / 2; n++) send_next(lane, index, column, 0, 120);
      wait_sent();
      for (int j = 0; j < 200 && tx_outstanding > 0; j++) @(posedge host_clk);
      if (model.trace) $display("starve: %0d credits left", tx_outstanding);
    end
    if (tx_outstanding > 0) fail("tx credits not used up by the filler");
  endtask

  task automatic flush_sender(int lane, int index, bit [31:0] seq);
    bit [31:0] status;
    post_write(lane_register(lane, LANE_FLUSH_SEQ), seq);
    post_write(lane_register(lane, LANE_FLUSH), 32'(index));
    config_idle();
    model.lanes[lane].sender_drops_unsure[index] = 1;
    wait_flush(lane);
  endtask

  task automatic wait_flush(int lane);
    bit [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_register(lane_register(lane, LANE_FLUSH_STATUS), status);
      if (!status[0]) begin
        if (status[14:8] != 7'(model.lanes[lane].flush_freed))
          fail($sformatf("lane %0d FLUSH_STATUS freed %0d, expected %0d", lane, status[14:8],
                         model.lanes[lane].flush_freed));
        model.lanes[lane].flush_done();
        return;
      end
    end
    fail($sformatf("lane %0d flush still busy", lane));
  endtask

  task automatic check_sender(int lane, int index);
    write_register(lane_register(lane, LANE_SENDER_SELECT), 32'(index));
    check_register(lane_register(lane, LANE_SENDER_EXPECTED), $sformatf(" SENDER_EXPECTED of %0d", index));
    check_register(lane_register(lane, LANE_SENDER_BITMAP), $sformatf(" SENDER_BITMAP of %0d", index));
    check_register(lane_register(lane, LANE_SENDER_DROPS), $sformatf(" SENDER_DROPS of %0d", index));
  endtask

  function automatic void send_seq(int lane, int index, bit [31:0] seq, int column = 0);
    send(data_fragment(lane, index, seq, column, 1, 3));
  endfunction

  // A least-squares slope of offset lines over the middle of the run keeps the
  // egress jitter out of the figure.
  function automatic int lane_rate(int lane);
    realtime times[$] = rate_times[lane];
    int count = times.size();
    int first;
    int last;
    real mean_x = 0;
    real mean_y = 0;
    real sxy = 0;
    real sxx = 0;
    times.sort();
    if (count < 20) begin
      fail($sformatf("lane %0d: only %0d offset lines seen for the rate", lane, count));
      return 0;
    end
    first = count / 5;
    last = count - 1 - count / 5;
    for (int i = first; i <= last; i++) begin
      mean_x += times[i] / core_period;
      mean_y += 16.0 * i;
    end
    mean_x /= (last - first + 1);
    mean_y /= (last - first + 1);
    for (int i = first; i <= last; i++) begin
      sxy += (times[i] / core_period - mean_x) * (16.0 * i - mean_y);
      sxx += (times[i] / core_period - mean_x) * (times[i] / core_period - mean_x);
    end
    return $rtoi(1000.0 * sxy / sxx + 0.5);
  endfunction

  task automatic run_workload();
    int figure = 1000000;
    measure_latency = 1;

    // steady single-beat traffic
    rate_columns = 4'b0001;
    for (int i = 0; i < 2000; i++)
      for (int k = 0; k < LANES; k++) send_next(k, i % 8, 0, 1, 3);
    wait_sent();
    core_cycles(300);
    for (int k = 0; k < LANES; k++) begin
      int rate = lane_rate(k);
      $display("lane %0d: %0d fragments per 1000 cycles", k, rate);
      if (rate < figure) figure = rate;
    end
    rate_columns = 0;
    $display("FIGURE lane_frags_per_kcycle %0d", figure);

    // mixed sizes in full words
    for (int k = 0; k < LANES; k++)
      for (int n = 0; n < 320;) begin
        int beats = random.between(1, 8);
        send_sized(k, 8 + random.below(4), 1 + random.below(LAST), beats, random.chance(4));
        n += beats;
      end
    wait_sent();
    core_cycles(300);

    // two full words of one lane after idle
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 8; i++) send_next(k, 12, 0, 1, 3);
      wait_sent();
      core_cycles(100);
      send_sized(k, 13, 0, 4);
      send_sized(k, 13, 0, 4);
      wait_sent();
      core_cycles(100);
      send_sized(k, 14, 0, 3);
      send_sized(k, 14, 0, 5);
      wait_sent();
      core_cycles(100);
    end
    $display("FIGURE credit_return_cycles %0d", latency_max);
    measure_latency = 0;
  endtask

  task automatic run_columns();
    int figure = 1000000;
    rate_columns = ALL_COLUMNS;
    for (int i = 0; i < 1600; i++)
      for (int k = 0; k < LANES; k++) send_next(k, i % (3 * COLUMNS), i % COLUMNS, 1, 3);
    wait_sent();
    core_cycles(300);
    rate_columns = 0;
    for (int k = 0; k < LANES; k++) begin
      int rate = lane_rate(k);
      $display("lane %0d: %0d fragments per 1000 cycles over three columns", k, rate);
      if (rate < figure) figure = rate;
    end
    $display("FIGURE column_rotation_frags_per_kcycle %0d", figure);
  endtask

  // Each batch ends on a fragment whose last beat completes an offset line and
  // puts the closing offset on the next one, right behind a fragment that
  // completes an offset line and one that completes value lines. A batch of one
  // offset line after each moves the count of offset lines before the next.
  function automatic void send_spill_batches(int lane, int index, int column);
    for (int shift = 0; shift < 3; shift++) begin
      send_next(lane, index, column, 15, 16);
      send_next(lane, index, column, 0, 112);
      send_next(lane, index, column, 1, 3);
      send_next(lane, index, column, 16, 5, 1);
      send_next(lane, index, column, 1, 3, 1);
    end
  endfunction

  task automatic run_batches();
    int validity_lines[7] = '{1, 2, 3, 4, 1, 2, 1};
    longint unsigned offset_base;
    bit [31:0] base_low;
    bit [31:0] base_high;

    // credit-limited worst case per fragment, on every lane
    for (int round = 0; round < 2; round++) begin
      starve_tx(3, LAST, 30);
      for (int k = 0; k < LANES; k++) begin
        for (int i = 0; i < 24; i++) send_next(k, 1, 1, 4, 96);
        for (int i = 0; i < 17; i++) send_next(k, 0, 0, 29, 0);
        send_next(k, 0, 0, 18, 45);
        send_next(k, 0, 0, 0, 16);
        send_next(k, 0, 0, 1, 3, round == 1);
        if (round == 0) begin
          send_next(k, 0, 0, 2, 5);
          send_next(k, 0, 0, 3, 10, 1);
        end
      end
      wait_sent();
      core_cycles(400);
      dma_mode = DMA_TRICKLE;
      dma_period = 4;
      core_cycles(1500);
      dma_mode = DMA_PLENTY;
      quiet();
    end

    // end of batch with an offset line completed and the closing offset past it
    for (int k = 0; k < LANES; k++) send_spill_batches(k, 0, 0);
    quiet();

    // batches ending just past a validity line, two validity records at once
    for (int k = 0; k < LANES; k++)
      foreach (validity_lines[b]) begin
        int leading = 512 * validity_lines[b] + 1 + 4 * b - 28;
        for (; leading >= 28; leading -= 28) send_next(k, 0, 0, 28, 4);
        if (leading > 0) send_next(k, 0, 0, leading, 4);
        send_next(k, 0, 0, 28, 4, 1);
      end
    quiet();

    // partial last lines and the closing offset, lane 1, last column
    send_next(1, 2, LAST, 20, 20);
    send_next(1, 2, LAST, 10, 40);
    send_next(1, 2, LAST, 7, 40, 1);
    send_next(1, 2, LAST, 15, 7, 1);
    send_next(1, 2, LAST, 16, 0, 1);
    send_next(1, 2, LAST, 0, 64, 1);
    send_next(1, 2, LAST, 0, 0, 1);
    quiet();
    close_batch(1, 4'(1 << LAST));
    send_next(1, 2, LAST, 3, 9);
    send_next(1, 2, LAST, 2, 2);

    // With the credits back, the lanes can still hold fragments behind the
    // lines of the batches above, and N and M move only when the assembler
    // takes them. The writes must stop before the counts are read.
    drain();
    read_column(1, LAST, COL_BYTE_COUNT);
    read_column(1, LAST, COL_VALUE_COUNT);
    close_batch(1, 4'(1 << LAST));
    quiet();

    // irq_batch rises only once the batch's last line is on tx
    write_register(REG_IRQ_ENABLE, 32'hF);
    write_register(REG_IRQ_STATUS, 32'hF);
    core_cycles(20);
    if (irq_batch !== 4'b0000) fail($sformatf("irq_batch %b after IRQ_STATUS was cleared", irq_batch));
    read_register(column_register(2, 0, COL_OFF_BASE_LO), base_low);
    read_register(column_register(2, 0, COL_OFF_BASE_HI), base_high);
    offset_base = {16'd0, base_high[15:0], base_low[31:6], 6'd0};
    starve_tx(3, LAST, 31);
    watch_address = offset_base + 64 * ((4 * 24) / 64);
    watch_time = 0;
    for (int i = 0; i < 6; i++) send_next(2, 0, 0, 4, 100, i == 5);
    for (int i = 0; i < 600; i++) begin
      @(posedge core_clk);
      if (irq_batch[2] !== 1'b0) begin
        fail("irq_batch[2] high while the batch's lines wait for tx_credit");
        break;
      end
    end
    dma_mode = DMA_TRICKLE;
    dma_period = 30;
    for (int i = 0; i < 20000 && watch_time == 0; i++) begin
      @(posedge core_clk);
      if (irq_batch[2] === 1'b1 && watch_time == 0) begin
        fail("irq_batch[2] rose before the closing offset line was written");
        break;
      end
    end
    if (watch_time == 0) fail("closing offset line of lane 2 never written");
    for (int i = 0; i < 64 && irq_batch[2] !== 1'b1; i++) @(posedge core_clk);
    if (irq_batch[2] !== 1'b1) fail("irq_batch[2] did not rise within 64 cycles of the batch's last line");
    dma_mode = DMA_PLENTY;
    write_register(REG_IRQ_STATUS, 32'h0);
    core_cycles(20);
    if (irq_batch[2] !== 1'b1) fail("writing 0 to IRQ_STATUS cleared a bit");
    write_register(REG_IRQ_STATUS, 32'h4);
    core_cycles(20);
    if (irq_batch[2] !== 1'b0) fail("irq_batch[2] still high after IRQ_STATUS[2] was cleared");
    quiet();
    check_register(REG_IRQ_STATUS, " IRQ_STATUS");
  endtask

  task automatic run_config();
    int window_senders[4] = '{0, 1, 5, 62};
    bit [31:0] unmapped[13] = '{32'h0000_0020, 32'h0000_0FFC, 32'h0000_1008, 32'h0000_2000, 32'h0000_3000,
                                32'h0000_8000, 32'h0000_F000, 32'h0000_4000 + 32'h40 * COLUMNS, 32'h0000_4120, 32'h0000_4210,
                                32'h0000_7310, 32'h0001_0000, 32'h0001_4000};
    bit [31:0] value;
    bit [31:0] pattern;
    longint unsigned response;

    // core registers
    expect_register(REG_ID, {ID_CODE, ID_REVISION, 8'(COLUMNS)});
    check_register(REG_IRQ_ENABLE, " IRQ_ENABLE");
    check_register(REG_ERROR_ENABLE, " ERROR_ENABLE");
    check_register(REG_ERROR_CAUSE, " ERROR_CAUSE");
    check_register(REG_IRQ_STATUS, " IRQ_STATUS");
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register(REG_IRQ_ENABLE, " IRQ_ENABLE");
    write_register(REG_ERROR_ENABLE, 32'hFFFF_FFFF);
    check_register(REG_ERROR_ENABLE, " ERROR_ENABLE");
    post_write(REG_IRQ_ENABLE, 32'h1);
    post_write(REG_IRQ_ENABLE, 32'h2);
    config_idle();
    check_register(REG_IRQ_ENABLE, " IRQ_ENABLE after two writes");
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_ERROR_ENABLE, 32'h0);

    // host registers
    check_register(REG_EGRESS_CONTROL, " EGRESS_CONTROL");
    check_egress_lines();

    // addresses that map to no register
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0);
    write_register(32'h0001_4000, 32'hFFFF_FFC0);
    write_register(32'h0000_4000 + 32'h40 * COLUMNS, 32'hFFFF_FFC0);
    expect_register(column_register(0, 0, COL_VAL_BASE_LO), model.base_register[0][0][0][31:0]);

    // column bases of every lane
    for (int k = 0; k < LANES; k++)
      for (int c = (k == 0 ? 0 : COLUMNS - 1); c < COLUMNS; c++)
        for (int s = 0; s < STREAMS; s++) begin
          pattern = random.next();
          write_register(column_register(k, c, 12'(8 * s)), pattern);
          expect_register(column_register(k, c, 12'(8 * s)), {pattern[31:6], 6'd0});
          pattern = random.next();
          write_register(column_register(k, c, 12'(8 * s + 4)), pattern);
          expect_register(column_register(k, c, 12'(8 * s + 4)), {16'd0, pattern[15:0]});
        end

    // every base register distinct, validity high first, then read back
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < COLUMNS; c++)
        for (int r = 5; r >= 0; r--) write_register(column_register(k, c, 12'(4 * r)), random.next());
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < COLUMNS; c++)
        for (int r = 0; r < 6; r++) check_base(k, c, r);
    set_bases(1);

    // lane registers
    for (int k = 0; k < LANES; k++) begin
      pattern = random.next();
      write_register(lane_register(k, LANE_FLUSH_SEQ), pattern);
      check_register(lane_register(k, LANE_FLUSH_SEQ), " FLUSH_SEQ");
      write_register(lane_register(k, LANE_SENDER_SELECT), 32'hFFFF_FFFF);
      check_register(lane_register(k, LANE_SENDER_SELECT), " SENDER_SELECT");
      check_register(lane_register(k, LANE_FLUSH_STATUS), " FLUSH_STATUS");
    end
    send_seq(0, 5, 0);
    send_seq(0, 5, 1);
    send_seq(0, 5, 3);
    send_seq(0, 5, 5);
    send_seq(0, 5, 20);
    send_seq(0, 5, 3);
    send(data_fragment(0, 6, 0, 1, 6, 30, 1));
    quiet();
    check_sender(0, 5);
    check_lanes();
    read_column(0, 0, COL_BYTE_COUNT);
    read_column(0, 0, COL_VALUE_COUNT);
    close_batch(0, 4'b0001);
    quiet();
    for (int o = 0; o <= 12'h28; o += 4) read_column(0, 0, 12'(o));
    for (int o = 0; o <= 12'h28; o += 4) read_column(0, 1, 12'(o));
    flush_sender(0, 5, 32'h100);
    check_sender(0, 5);
    check_register(lane_register(0, LANE_FLUSH_STATUS), " FLUSH_STATUS");
    check_register(lane_register(0, LANE_DROP_FLUSH), " DROP_FLUSH");

    // A batch close on an idle lane leaves every window entry as it was.
    // Sender 62 sends zero-length fragments, so the counts read above stand.
    for (int k = 0; k < LANES; k++)
      for (int s = 0; s < 3; s++) send(data_fragment(k, 62, s, 0, 0, 0));
    quiet();
    for (int k = 0; k < LANES; k++) begin
      check_sender(k, 62);
      close_batch(k, 4'(1 << LAST));
      foreach (window_senders[i]) check_sender(k, window_senders[i]);
    end

    // error cause and interrupts
    check_register(REG_ERROR_CAUSE, " ERROR_CAUSE");
    check_register(REG_IRQ_STATUS, " IRQ_STATUS");
    write_register(REG_ERROR_ENABLE, 32'h1);
    core_cycles(12);
    if (irq_error !== 1'b1) fail("irq_error low with ERROR_CAUSE[0] and ERROR_ENABLE[0] set");
    write_register(REG_ERROR_CAUSE, 32'h2);
    core_cycles(12);
    if (irq_error !== 1'b1) fail("clearing ERROR_CAUSE[1] cleared bit 0");
    write_register(REG_ERROR_CAUSE, 32'h1);
    core_cycles(12);
    if (irq_error !== 1'b0) fail("irq_error still high after ERROR_CAUSE[0] was cleared");
    write_register(REG_IRQ_ENABLE, 32'h1);
    core_cycles(12);
    if (irq_batch !== 4'b0001) fail($sformatf("irq_batch %b, expected 0001", irq_batch));
    write_register(REG_IRQ_STATUS, 32'h1);
    core_cycles(12);
    if (irq_batch !== 4'b0000) fail($sformatf("irq_batch %b after IRQ_STATUS was cleared", irq_batch));
    check_register(REG_ERROR_CAUSE, " ERROR_CAUSE");
    send(data_fragment(2, 0, 0, 0, 1, 3), 1);
    quiet();
    check_register(REG_DROP_MISMATCH, " DROP_MISMATCH");
    check_register(REG_ERROR_CAUSE, " ERROR_CAUSE");

    // a mailbox packet while a read response waits for tx_credit
    write_register(REG_ERROR_ENABLE, 32'h200);
    starve_tx(3, LAST, 30);
    response = read_post(REG_ID);
    core_cycles(60);
    post_dropped_write(REG_EGRESS_CONTROL, 32'h0);
    void'(read_post(REG_IRQ_ENABLE, 1));
    post_write(REG_IRQ_ENABLE, 32'h3);
    post_write(lane_register(2, LANE_SENDER_SELECT), 32'h7);
    config_idle();
    core_cycles(100);
    if (reads[response].done) fail("read response written without a tx credit");
    if (irq_error !== 1'b1) fail("irq_error low after a packet was dropped for the busy mailbox");
    dma_mode = DMA_PLENTY;
    for (int i = 0; i < 2000 && !reads[response].done; i++) @(posedge core_clk);
    if (!reads[response].done) fail("read response not written once tx_credit returned");
    else if (reads[response].value != {ID_CODE, ID_REVISION, 8'(COLUMNS)})
      fail($sformatf("ID read %h while the mailbox was busy", reads[response].value));
    check_register(REG_EGRESS_CONTROL, " EGRESS_CONTROL");
    check_register(REG_DROP_MAILBOX, " DROP_MAILBOX");
    check_register(REG_IRQ_ENABLE, " IRQ_ENABLE");
    check_register(lane_register(2, LANE_SENDER_SELECT), " SENDER_SELECT");
    check_register(REG_ERROR_CAUSE, " ERROR_CAUSE");
    write_register(REG_ERROR_CAUSE, 32'h7FF);
    write_register(REG_ERROR_ENABLE, 32'h0);
    write_register(REG_IRQ_ENABLE, 32'h0);

    // A batch end sets IRQ_STATUS once, so a clear after its line holds.
    // Two batches per lane give either state of any toggle behind the bit.
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 2; i++) begin
        close_batch(k, 4'(1 << LAST));
        drain();
        write_register(REG_IRQ_STATUS, 32'(1 << k));
        check_register(REG_IRQ_STATUS, " IRQ_STATUS after a batch end and its clear");
      end

    // egress disabled
    write_register(REG_EGRESS_CONTROL, 32'h0);
    core_cycles(40);
    egress_off_check = 1;
    for (int i = 0; i < 6; i++) send_next(3, 1, 1, 8, 60, i == 5);
    wait_sent();
    core_cycles(400);
    check_register(REG_EGRESS_CONTROL, " EGRESS_CONTROL while the egress is disabled");
    egress_off_check = 0;
    write_register(REG_EGRESS_CONTROL, 32'h1);
    quiet();
    check_register(REG_EGRESS_CONTROL, " EGRESS_CONTROL");
    check_egress_lines();
  endtask

  task automatic run_errors();
    int sizes[5][5] = '{'{4, 1, 1, 2, 0}, '{1, 1, 1, 1, 4}, '{3, 3, 2, 0, 0}, '{2, 2, 2, 2, 0},
                        '{1, 2, 1, 4, 0}};
    rxc_fragment f;
    link_beat_t beat;
    int pulses;
    garbage = 1;

    // cut in mid-word, in order
    for (int k = 0; k < LANES; k++) begin
      send(data_fragment(k, 0, 0, 0, 4, 100), -1, 5);
      next_seq[sender_of(k, 0)] = 1;
      for (int i = 0; i < 6; i++) send_next(k, 0, 0, 1, 3);
    end

    // cut in mid-word, out of order
    for (int k = 0; k < LANES; k++) begin
      send(data_fragment(k, 1, 2, 0, 4, 100), -1, 3);
      send(data_fragment(k, 1, 1, 0, 2, 10));
      send(data_fragment(k, 1, 0, 0, 1, 3));
      next_seq[sender_of(k, 1)] = 3;
      for (int i = 0; i < 4; i++) send_next(k, 1, 0, 1, 3);
      send(data_fragment(k, 1, 2, 0, 1, 3));
    end
    quiet();

    // format drops
    f = data_fragment(1, 0, 0, 0, 2, 20);
    f.kind = KIND_RESERVED;
    send(f);
    f = data_fragment(1, 0, 0, 0, 2, 20);
    f.reserved = 3'b100;
    send(f);
    if (COLUMNS < 4) begin
      f = data_fragment(1, 0, 0, 0, 2, 20);
      f.column = 2'(COLUMNS);
      send(f);
    end
    send(data_fragment(1, 0, 0, 0, 30, 0));
    send(data_fragment(1, 0, 0, 0, 32, 0));
    send(data_fragment(1, 0, 0, 0, 35, 1));
    for (int i = 0; i < 3; i++) send_next(1, 0, 0, 1, 3);

    // a beat that continues no fragment
    send_next(1, 1, 0, 1, 3);
    send_stray(1);
    send_next(1, 1, 0, 1, 3);
    quiet();

    // sender against rx_lane
    send(data_fragment(3, 5, 0, 0, 4, 30), 2);
    send_next(2, 0, 0, 1, 3);
    send(data_fragment(1, 5, 0, 0, 1, 3), 2);
    send_next(2, 0, 0, 2, 20);

    // Mismatched fragments on every lane carry the sequence that the same
    // sender index expects on that lane, whose own fragments must still be kept.
    for (int k = 0; k < LANES; k++) begin
      send(sized_fragment((k + 1) % LANES, 20, 0, 0, 5), k);
      send(sized_fragment((k + 3) % LANES, 21, 0, 0, 1), k);
      send(sized_fragment((k + 2) % LANES, 20, 1, 0, 3), k);
      send_sized(k, 20, 0, 4);
      send_sized(k, 21, 0, 2);
      send_sized(k, 20, 0, 1);
    end

    // A configuration packet inside an unfinished fragment does not cut it.
    // A mismatched fragment inside one takes every beat up to the next start
    // of fragment with it, so the unfinished one is cut by that start.
    f = data_fragment(1, 2, 0, 0, 6, 40);
    send_part(f, 1, 0, 2);
    send_inline_write(1, lane_register(1, LANE_SENDER_SELECT), 32'd2);
    send_part(f, 1, 2, f.link_beats);
    f = data_fragment(1, 2, 1, 0, 6, 40);
    f.cut = 1;
    send_part(f, 1, 0, 1);
    send(data_fragment(2, 7, 0, 0, 1, 3), 1);
    send_part(f, 1, 1, f.link_beats);
    next_seq[sender_of(1, 2)] = 2;
    send_next(1, 2, 0, 1, 3);
    quiet();
    check_register(lane_register(1, LANE_SENDER_SELECT), " SENDER_SELECT written inside a fragment");
    check_register(REG_DROP_MISMATCH, " DROP_MISMATCH");

    // a fragment whose beats stop waits for them
    f = data_fragment(3, 0, next_seq[sender_of(3, 0)], 1, 8, 20);
    for (int i = 0; i < 3; i++) begin
      beat.data = f.beat(i);
      beat.sof = (i == 0);
      beat.last = 0;
      beat.word_end = 0;
      beat.empty_word = 0;
      beat.fragment = f.id;
      lane_queue[3].push_back(beat);
    end
    on_link[f.id] = f;
    model.arrive(3, f);
    next_seq[sender_of(3, 0)]++;
    quiet(100);
    beat.data = f.beat(3);
    beat.sof = 0;
    beat.last = 1;
    lane_queue[3].push_back(beat);
    send_next(3, 0, 1, 1, 3);
    quiet();

    // words of 1 to 4 beats at the full credit
    for (int p = 0; p < 5; p++)
      for (int w = 0; w < 5 && sizes[p][w] > 0; w++) begin
        for (int b = 0; b < sizes[p][w]; b++) send_next(2, 1 + p % 2, 0, 1, 3);
        end_word(2);
        if (w == 1) send_empty_word(2);
      end
    for (int r = 0; r < 3; r++) begin
      send_sized(2, 3, 1, 2);
      send_sized(2, 3, 1, 5);
      send_sized(2, 3, 1, 1);
      end_word(2);
      send_sized(2, 3, 1, 3);
      send_sized(2, 3, 1, 4);
      send_sized(2, 3, 1, 1);
    end
    quiet();

    // drop count saturation
    pulses = drop_pulses[3];
    for (int i = 0; i < 260; i++) send_seq(3, 9, 1000);
    quiet();
    if (drop_pulses[3] - pulses != 260)
      fail($sformatf("260 window drops on lane 3 gave %0d sts_drop pulses", drop_pulses[3] - pulses));
    check_sender(3, 9);
    for (int k = 0; k < LANES; k++) check_sender(k, 1);
    garbage = 0;
  endtask

  task automatic run_reorder();
    int order[$];
    rxc_fragment paused[LANES];

    // release runs of every length
    for (int k = 0; k < LANES; k++) begin
      bit [31:0] base = 0;
      for (int length = 0; length < 16; length++) begin
        for (int s = length; s >= 1; s--)
          send(data_fragment(k, 56, base + s, 0, random.between(1, 4), random.between(1, 40)));
        send(data_fragment(k, 56, base, 0, random.between(1, 4), random.between(1, 40)));
        base += length + 1;
      end
    end
    quiet();
    for (int k = 0; k < LANES; k++) check_sender(k, 56);

    // window registers read and a flush in mid-traffic
    for (int k = 0; k < LANES; k++) begin
      for (int s = 1; s < 4; s++) send_seq(k, 58, s);
      write_register(lane_register(k, LANE_SENDER_SELECT), 32'd57);
    end
    quiet();
    fork
      begin
        bit [31:0] seq_order[6] = '{2, 1, 3, 1, 40, 0};
        for (int b = 0; b < 48; b++) begin
          for (int k = 0; k < LANES; k++) foreach (seq_order[i]) send_seq(k, 57, 4 * b + seq_order[i]);
          core_cycles(random.between(0, 6));
        end
      end
      begin
        bit [31:0] value;
        for (int i = 0; i < 40; i++) begin
          read_register(lane_register(i % LANES, 12'(LANE_SENDER_EXPECTED + 4 * (i % 3))), value);
          if (i % 10 == 5) flush_sender(i / 10, 58, 32'h40);
        end
      end
    join
    quiet();
    for (int k = 0; k < LANES; k++) begin
      check_sender(k, 57);
      check_sender(k, 58);
    end

    // out of order inside the window
    order = '{3, 1, 2, 0, 4};
    for (int k = 0; k < LANES; k++) foreach (order[i]) send_seq(k, 1, order[i]);

    // a run of 16, and the 17th arriving during the walk
    for (int k = 0; k < LANES; k++)
      for (int s = 1; s < 16; s++) send_seq(k, 2, s);
    quiet(50);
    for (int k = 0; k < LANES; k++)
      for (int s = 0; s < 21; s++) if (s == 0 || s > 15) send_seq(k, 2, s);

    // duplicates, back to back
    order = '{2, 2, 0, 0, 1, 3, 3, 5, 5, 4};
    for (int k = 0; k < LANES; k++) foreach (order[i]) send_seq(k, 3, order[i]);

    // beyond the window
    order = '{16, 15, 31};
    for (int k = 0; k < LANES; k++) begin
      foreach (order[i]) send_seq(k, 4, order[i]);
      for (int s = 0; s < 17; s++) send_seq(k, 4, s);
    end

    // one sender judged at one fragment per cycle
    order = '{1, 0, 1, 2, 2, 4, 3};
    for (int k = 0; k < LANES; k++) begin
      foreach (order[i]) send_seq(k, 6, order[i]);
      send(data_fragment(k, 7, 0, 1, 10, 40));
      send(data_fragment(k, 7, 1, 1, 12, 80));
      send(data_fragment(k, 7, 0, 1, 3, 10));
    end
    quiet();
    for (int k = 0; k < LANES; k++)
      for (int i = 1; i < 8; i++) check_sender(k, i);

    // wrap of the sequence number at 2^32
    for (int k = 0; k < LANES; k++) flush_sender(k, 5, 32'hFFFF_FFF8);
    order = '{32'hFFFF_FFFA, 32'hFFFF_FFF9, 1, 0, 7, 8, 32'hFFFF_FFF8, 32'hFFFF_FFFB, 32'hFFFF_FFFC,
              32'hFFFF_FFFD, 32'hFFFF_FFFE, 32'hFFFF_FFFF, 2};
    for (int k = 0; k < LANES; k++) foreach (order[i]) send_seq(k, 5, order[i]);
    quiet(50);
    for (int k = 0; k < LANES; k++) check_sender(k, 5);
    for (int k = 0; k < LANES; k++)
      for (int s = 3; s < 7; s++) send_seq(k, 5, s);
    quiet(50);
    for (int k = 0; k < LANES; k++) check_sender(k, 5);

    // out-of-order share of the slots filled, then every gap filler
    for (int k = 0; k < LANES; k++) begin
      for (int t = 0; t < 3; t++)
        for (int s = 1; s < 16; s++) send_seq(k, 20 + t, s);
      for (int s = 1; s < 4; s++) send_seq(k, 23, s);
      send_seq(k, 23, 4);
      send_seq(k, 24, 1);
    end
    quiet();
    for (int k = 0; k < LANES; k++) begin
      check_register(lane_register(k, LANE_SLOT_STATUS), " SLOT_STATUS with the out-of-order share full");
      check_register(lane_register(k, LANE_DROP_SLOT), " DROP_SLOT");
    end
    // the other slots held by in-order fragments behind a stopped egress
    starve_tx(3, LAST, 30);
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 40; i++) send_next(k, 36, 0, 0, 120);
    core_cycles(1500);
    dma_mode = DMA_PLENTY;
    quiet();
    for (int k = 0; k < LANES; k++) begin
      for (int t = 0; t < 4; t++) send_seq(k, 20 + t, 0);
      for (int i = 0; i < 80; i++) send_next(k, 28 + i % 8, 0, 1, 3);
    end
    quiet();
    for (int k = 0; k < LANES; k++) check_register(lane_register(k, LANE_SLOT_STATUS), " SLOT_STATUS");

    // full again, in-order traffic at one per cycle, then a flush
    for (int k = 0; k < LANES; k++) begin
      for (int t = 0; t < 3; t++)
        for (int s = 17; s < 32; s++) send_seq(k, 20 + t, s);
      for (int s = 6; s < 9; s++) send_seq(k, 23, s);
    end
    quiet(50);
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 64; i++) send_next(k, 28 + i % 8, 0, 1, 3);
    quiet();
    for (int k = 0; k < LANES; k++) begin
      check_register(lane_register(k, LANE_DROP_SLOT), " DROP_SLOT");
      flush_sender(k, 20, 100);
      check_register(lane_register(k, LANE_SLOT_STATUS), " SLOT_STATUS after the flush");
    end
    for (int k = 0; k < LANES; k++) begin
      send_seq(k, 21, 16);
      send_seq(k, 22, 16);
      send_seq(k, 23, 4);
      send_seq(k, 23, 5);
      for (int s = 100; s < 105; s++) send_seq(k, 20, s);
    end
    quiet();
    for (int k = 0; k < LANES; k++)
      for (int t = 0; t < 5; t++) check_sender(k, 20 + t);

    // multi-beat duplicates and fragments beyond the window, paused between words
    for (int k = 0; k < LANES; k++) begin
      for (int s = 0; s < 3; s++) send(sized_fragment(k, 52, s, 1, random.between(4, 8)));
      send(sized_fragment(k, 52, 6, 1, random.between(4, 8)));
    end
    order = '{6, 2, 19, 32'h8000_0003, 6, 32'hFFFF_FFFF};
    foreach (order[i]) begin
      for (int k = 0; k < LANES; k++) paused[k] = sized_fragment(k, 52, order[i], 1, random.between(4, 8));
      send_paused(paused, random.between(4, 24));
    end
    for (int k = 0; k < LANES; k++)
      for (int s = 3; s < 6; s++) send(sized_fragment(k, 52, s, 1, random.between(4, 8)));
    order = '{6, 5, 23, 7};
    foreach (order[i]) begin
      for (int k = 0; k < LANES; k++) paused[k] = sized_fragment(k, 52, order[i], 1, random.between(4, 8));
      send_paused(paused, random.between(4, 24));
    end
    quiet();
    for (int k = 0; k < LANES; k++) check_sender(k, 52);

    // Fragments whose beats pause take slots again, with 0 to 48 slots held
    // out of order by other senders.
    for (int n = 0; n <= OOO_SLOT_LIMIT; n++) begin
      for (int k = 0; k < LANES; k++) begin
        if (n > 0) send_seq(k, 44 + (n - 1) / 15, 1 + (n - 1) % 15);
        paused[k] = sized_fragment(k, 48, n, 0, random.between(3, 8));
      end
      send_paused(paused, random.between(8, 30));
    end
    for (int k = 0; k < LANES; k++)
      for (int t = 0; t < 4; t++) send_seq(k, 44 + t, 0);
    quiet();
  endtask

  task automatic run_backpressure();
    // one sender with 300 fragments in order
    for (int i = 0; i < 300; i++) begin
      send_next(0, 0, 0, 1, 3);
      if (i % 15 == 7) send_next(0, 1, 1, 4, 96);
    end
    for (int k = 1; k < LANES; k++)
      for (int n = 0; n < 500;) begin
        int beats = random.between(1, 8);
        send_sized(k, random.below(4), random.below(COLUMNS), beats, random.chance(3));
        n += beats;
      end
    core_cycles(200);
    dma_mode = DMA_HOLD;
    core_cycles(1500);
    for (int k = 0; k < LANES; k++)
      if (stall_cycles[k] == 0) fail($sformatf("sts_stall[%0d] never rose while tx_credit was withheld", k));
    dma_mode = DMA_PLENTY;
    core_cycles(300);
    dma_mode = DMA_HOLD;
    core_cycles(1000);
    dma_mode = DMA_TRICKLE;
    dma_period = 4;
    core_cycles(800);
    dma_mode = DMA_RANDOM;
    dma_percent = 30;
    wait_sent();
    quiet();
    check_sender(0, 0);

    // Behind a stopped egress, fillers stall the release and single-beat
    // fragments then take every slot at one header per cycle. The second
    // pass needs every slot that the first one freed.
    for (int pass = 0; pass < 2; pass++) begin
      starve_tx(3, LAST, 30);
      for (int k = 0; k < LANES; k++) begin
        for (int i = 0; i < 24; i++) send_next(k, 40, 0, 0, 120);
        for (int i = 0; i < 72; i++) send_next(k, 41, 0, 1, 3);
      end
      core_cycles(1500);
      dma_mode = DMA_PLENTY;
      quiet();
    end
    for (int k = 0; k < LANES; k++) begin
      check_sender(k, 41);
      check_register(lane_register(k, LANE_SLOT_STATUS), " SLOT_STATUS");
    end
  endtask

  task automatic run_flush();
    // released fragments still queued when their sender is flushed
    starve_tx(1, LAST, 30);
    for (int i = 0; i < 40; i++) send_next(0, 5, 0, 4, 96);
    for (int s = 41; s < 45; s++) send_seq(0, 5, s);
    wait_sent();
    core_cycles(200);
    post_write(lane_register(0, LANE_FLUSH_SEQ), 0);
    post_write(lane_register(0, LANE_FLUSH), 5);
    config_idle();
    model.lanes[0].sender_drops_unsure[5] = 1;
    core_cycles(30);
    send_seq(0, 5, 45);
    send_seq(0, 5, 0);
    post_write(lane_register(0, LANE_FLUSH), 6);
    config_idle();
    wait_sent();
    core_cycles(100);
    dma_mode = DMA_PLENTY;
    wait_flush(0);
    next_seq[sender_of(0, 5)] = 0;
    for (int i = 0; i < 10; i++) send_next(0, 5, 0, 2, 7);
    send_seq(0, 5, 40);
    quiet();
    check_sender(0, 5);
    check_register(REG_ERROR_CAUSE, " ERROR_CAUSE");

    // a flush with nothing queued
    for (int s = 1; s < 4; s++) send_seq(2, 7, s);
    quiet(50);
    flush_sender(2, 7, 50);
    for (int s = 50; s < 53; s++) send_seq(2, 7, s);
    quiet(50);
    check_sender(2, 7);

    // a cut fragment kept out of order is freed by the flush
    send(data_fragment(3, 1, 2, 0, 4, 100), -1, 2);
    send_seq(3, 1, 3);
    quiet(50);
    flush_sender(3, 1, 0);
    for (int s = 0; s < 4; s++) send_seq(3, 1, s);
    quiet(50);
    check_sender(3, 1);
  endtask

  // Staging space against the release rule. With the egress off, each filler
  // of 64 value bytes leaves one five-entry record in staging, except that the
  // line register takes the first record and the header of the second.
  task automatic stall_case(int lane, int records, int beats, string label);
    int space = STAGING_ENTRIES - 5 * records + 6;
    int value_bytes = 16 * beats - 8 - random.below(8);
    bit expect_release = space >= release_floor(beats);
    int released;
    int stalls;
    bit [31:0] count;
    string outcome;
    write_register(REG_EGRESS_CONTROL, 32'h0);
    core_cycles(40);
    egress_off_check = 1;
    for (int i = 0; i < records; i++) send_next(lane, 9, 0, 0, 64);
    quiet();
    send_next(lane, 10, LAST, 0, value_bytes);
    quiet(100);
    stalls = stall_cycles[lane];
    core_cycles(64);
    stalls = stall_cycles[lane] - stalls;
    read_register(lane_register(lane, LANE_RELEASED), count);
    released = int'(count) == int'(model.lanes[lane].released);
    if (!released && int'(count) != int'(model.lanes[lane].released) - 1)
      fail($sformatf("lane %0d RELEASED read %0d, expected %0d or one less", lane, count,
                     model.lanes[lane].released));
    if (released) outcome = "released";
    else outcome = "held";
    $display("stall %s: staging space %0d, next fragment %0d beats, %s, sts_stall in %0d of 64 cycles", label,
             space, beats, outcome, stalls);
    if (released != expect_release)
      fail($sformatf("lane %0d %s the %0d-beat fragment at %0d entries of staging space", lane, outcome, beats,
                     space));
    if (released ? stalls != 0 : stalls < 60)
      fail($sformatf("sts_stall[%0d] high in %0d of 64 cycles with the fragment %s", lane, stalls, outcome));
    $display("FIGURE stall_%s_released %0d", label, released);
    egress_off_check = 0;
    write_register(REG_EGRESS_CONTROL, 32'h1);
    drain();
  endtask

  // Space 4 lies between a 4-beat fragment and the base threshold, and just
  // under a 5-beat fragment.
  task automatic run_stall();
    stall_case(2, 26, 4, "between");
    stall_case(2, 26, 5, "short");
  endtask

  // one sender per column, so that every column's order is fixed
  function automatic void fixed_traffic(int count, int beats_max = 8);
    for (int i = 0; i < count; i++)
      for (int k = 0; k < LANES; k++) begin
        int column = random.below(COLUMNS);
        send_sized(k, column, column, random.between(1, beats_max), random.chance(5));
      end
  endfunction

  int epoch = 1;

  task automatic core_reset_pulse(bit keep_lines);
    core_reset_begin(keep_lines);
    fork
      begin
        core_cycles(20);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      set_bases(epoch);
    join
    epoch++;
    wait_credits();
  endtask

  task automatic run_resets();
    realtime start;
    realtime release_time;
    realtime fall;
    longint unsigned response;
    dma_probe_release = 1;

    // core reset alone with records complete in staging and a response in the mailbox
    starve_tx(3, LAST, LAST);
    for (int i = 0; i < 10; i++)
      for (int k = 0; k < LANES; k++) send_next(k, 0, 0, 4, 40);
    wait_sent();
    core_cycles(300);
    response = read_post(REG_ID);
    core_cycles(60);
    core_reset_pulse(1);
    dma_mode = DMA_PLENTY;
    for (int i = 0; i < 400 && !reads[response].done; i++) @(posedge core_clk);
    $display("response that waited in the mailbox across the core reset %s", reads[response].done ? "was written" : "was not written");
    core_cycles(20);
    check_lanes();
    check_register(REG_ERROR_CAUSE, " ERROR_CAUSE after a core reset");
    check_register(REG_DROP_MAILBOX, " DROP_MAILBOX after a core reset");
    fixed_traffic(10);
    quiet();

    // core reset alone in mid-traffic, egress mid-line
    dma_mode = DMA_TRICKLE;
    dma_period = 3;
    fixed_traffic(40);
    core_cycles(150 + random.below(100));
    core_reset_pulse(0);
    dma_mode = DMA_PLENTY;
    fixed_traffic(20);
    quiet();
    check_lanes();

    // host reset alone in mid-traffic, a response in the mailbox
    if (model.trace) $display("%0t: host reset in mid-traffic", $realtime);
    start = $realtime;
    dma_mode = DMA_TRICKLE;
    dma_period = 2;
    fixed_traffic(60);
    core_cycles(150);
    dma_mode = DMA_HOLD;
    core_cycles(100);
    response = read_post(REG_ID);
    core_cycles(60);
    host_reset_begin();
    dma_pulse_in_reset = 1;
    host_cycles(15);
    void'(read_post(REG_ID, 1));
    host_cycles(15);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    dma_pulse_in_reset = 0;
    dma_mode = DMA_PLENTY;
    egress_lines = 0;
    release_time = $realtime;
    model.add_loss(start, release_time + 60.0, 0);
    model.cause_set[10] = 1'b1;
    quiet();
    check_register(REG_EGRESS_CONTROL, " EGRESS_CONTROL after a host reset");
    check_egress_lines();
    check_register(REG_ERROR_CAUSE, " ERROR_CAUSE after a host reset");
    check_register(REG_DROP_MAILBOX, " DROP_MAILBOX");

    // host reset with every line staged
    if (model.trace) $display("%0t: host reset with every line staged", $realtime);
    write_register(REG_ERROR_CAUSE, 32'h7FF);
    start = $realtime;
    starve_tx(3, LAST, LAST);
    for (int i = 0; i < 8; i++)
      for (int k = 0; k < LANES; k++) send_next(k, 0, 0, 4, 40);
    quiet(300);
    release_time = $realtime;
    host_reset_begin();
    fall = $realtime;
    host_cycles(20);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    egress_lines = 0;
    dma_mode = DMA_PLENTY;
    model.add_loss(start, release_time, fall + 5.0 * host_period);
    model.cause_set[10] = 1'b1;
    core_cycles(100);
    for (int i = 0; i < 8; i++)
      for (int k = 0; k < LANES; k++) send_next(k, 0, 0, 4, 40);
    quiet();
    check_register(REG_ERROR_CAUSE, " ERROR_CAUSE after a host reset that discarded lines");

    // host reset with nothing staged
    if (model.trace) $display("%0t: host reset with nothing staged", $realtime);
    write_register(REG_ERROR_CAUSE, 32'h7FF);
    quiet();
    host_reset_begin();
    host_cycles(20);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    egress_lines = 0;
    core_cycles(100);
    check_register(REG_ERROR_CAUSE, " ERROR_CAUSE after a host reset with nothing staged");
    fixed_traffic(10);
    quiet();
  endtask

  task automatic run_overlap();
    // overlap patterns in ns
    int first_core[5] = '{1, 0, 1, 0, 1};
    real lead[5] = '{30.0, 30.0, 3.0, 2.0, 1.0};
    real hold[5] = '{1.0, 1.0, 25.0, 25.0, 20.0};
    real gap[5] = '{20.0, 20.0, 3.0, 2.0, 1.0};
    bit second_first_out[5] = '{0, 0, 1, 0, 1};
    realtime start;
    realtime host_fall;
    dma_probe_release = 1;
    for (int p = 0; p < 5; p++) begin
      start = $realtime;
      dma_mode = DMA_TRICKLE;
      dma_period = 2;
      fixed_traffic(30);
      core_cycles(120 + 10 * p);

      // assert, overlap, release
      if (first_core[p]) core_reset_begin(0);
      else host_reset_begin();
      if (!first_core[p]) host_fall = $realtime;
      dma_pulse_in_reset = 1;
      #(lead[p] * 1ns);
      if (first_core[p]) begin
        host_rst_n = 1'b0;
        host_fall = $realtime;
        foreach (reads[address]) if (!reads[address].done) reads[address].forbidden = 1;
        model.host_reset();
      end else begin
        core_rst_n = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          lane_queue[k].delete();
          drop_pulses[k] = 0;
        end
        config_queue.delete();
        on_link.delete();
        foreach (next_seq[s]) next_seq[s] = 0;
        model.core_reset(0);
      end
      #(hold[p] * 1ns);
      if (first_core[p] != second_first_out[p]) core_rst_n = 1'b1;
      else host_rst_n = 1'b1;
      #(gap[p] * 1ns);
      core_rst_n = 1'b1;
      host_rst_n = 1'b1;
      dma_pulse_in_reset = 0;
      egress_lines = 0;
      model.add_loss(start, $realtime + 60.0, host_fall + 5.0 * host_period);
      model.cause_maybe[10] = 1'b1;
      set_bases(epoch);
      epoch++;
      dma_mode = DMA_PLENTY;
      wait_credits();
      expect_register(REG_ID, {ID_CODE, ID_REVISION, 8'(COLUMNS)});
      fixed_traffic(10);
      quiet();
      check_lanes();
      check_register(REG_DROP_MAILBOX, " DROP_MAILBOX after overlapping resets");
      check_register(REG_EGRESS_CONTROL, " EGRESS_CONTROL after overlapping resets");
    end
  endtask

  // A run that cannot go on, because the block no longer takes packets, ends
  // here instead of at the watchdog.
  task automatic abandon_run(string reason);
    fail(reason);
    $display("run abandoned: %0d errors, %0d core cycles", error_count, core_cycle);
    $display("BENCH FAIL");
    $finish;
    forever @(posedge core_clk);
  endtask

  // wait_flush with a bound in cycles rather than in reads
  task automatic flush_settled(int lane, int limit, output bit done);
    bit [31:0] status;
    longint deadline = core_cycle + limit;
    done = 0;
    while (core_cycle < deadline) begin
      read_register(lane_register(lane, LANE_FLUSH_STATUS), status);
      if (!status[0]) begin
        if (status[14:8] != 7'(model.lanes[lane].flush_freed))
          fail($sformatf("lane %0d FLUSH_STATUS freed %0d, expected %0d", lane, status[14:8],
                         model.lanes[lane].flush_freed));
        model.lanes[lane].flush_done();
        done = 1;
        return;
      end
    end
    fail($sformatf("lane %0d FLUSH_STATUS still busy %0d cycles after the flush of sender %0d", lane, limit,
                   model.lanes[lane].flush_sender));
  endtask

  // Sender 3 of every lane is flushed while its fragment E waits in the
  // release engine for staging space, with the egress off, and sender 5 is
  // flushed after it. Kind 0: E has 5 beats and the cut E + 1 ends its run,
  // then 40 fragments of sender 4 go to the last column. Kind 1: the same with
  // a 3-beat E behind 2 entries of space, then 5-beat fragments of sender 4 to
  // column 0. Kind 2: E is alone in its run, and as the egress starts again
  // sender 5 sends fragments cut after one beat, so that a bad run end is
  // freed in most cycles around the one in which E leaves.
  task automatic flush_behind(int kind);
    bit [31:0] status;
    bit [31:0] new_seq = 1000 + 100 * kind;
    bit done[LANES];
    int column = kind == 1 ? 0 : LAST;

    // Fillers of 64 value bytes leave one five-entry record each, and the
    // line register takes the first record and the header of the second, so
    // 26 of them leave 4 entries of space. A batch end instead of the 26th
    // adds a two-entry closing line and leaves 2.
    write_register(REG_EGRESS_CONTROL, 32'h0);
    core_cycles(40);
    egress_off_check = 1;
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 26; i++) send_next(k, 9, 0, 0, 64, kind == 1 && i == 25);
    quiet();

    for (int k = 0; k < LANES; k++) begin
      int sender = int'(sender_of(k, 3));
      bit [31:0] seq = next_seq[sender];
      if (kind != 2) send(data_fragment(k, 3, seq + 1, column, 0, random.between(40, 64)), -1, 1);
      if (kind == 1) send(sized_fragment(k, 3, seq, column, 3));
      else send(data_fragment(k, 3, seq, column, 0, 64));
      next_seq[sender] += kind == 2 ? 1 : 2;
    end
    quiet();
    for (int k = 0; k < LANES; k++) begin
      post_write(lane_register(k, LANE_FLUSH_SEQ), new_seq);
      post_write(lane_register(k, LANE_FLUSH), 3);
      model.lanes[k].sender_drops_unsure[3] = 1;
    end
    config_idle();
    core_cycles(100);
    for (int k = 0; k < LANES; k++) begin
      read_register(lane_register(k, LANE_FLUSH_STATUS), status);
      if (status != 32'h1)
        fail($sformatf("lane %0d FLUSH_STATUS read %h while fragment E waits for staging, expected 00000001", k,
                       status));
    end

    // The slot of E must still hold E when the egress starts again.
    if (kind != 2) begin
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < 40; i++) send_next(k, 4, column, kind == 1 ? 13 : 0, kind == 1 ? 16 : 64);
      quiet();
      egress_off_check = 0;
      write_register(REG_EGRESS_CONTROL, 32'h1);
    end else begin
      // A window drop of sender 6 after every sixth cut fragment ends the
      // open fragment, so that the write can go out on any lane.
      for (int k = 0; k < LANES; k++) begin
        int sender = int'(sender_of(k, 5));
        for (int i = 0; i < 150; i++) begin
          send(data_fragment(k, 5, next_seq[sender], 0, 0, random.between(20, 60)), -1, 1);
          next_seq[sender]++;
          if (i % 6 == 5) send_seq(k, 6, 32'h100);
        end
        send_next(k, 5, 0, 1, 3);
      end
      core_cycles(30);
      egress_off_check = 0;
      post_write(REG_EGRESS_CONTROL, 32'h1);
      config_idle();
      core_cycles(40);
    end
    for (int k = 0; k < LANES; k++) begin
      flush_settled(k, 4000, done[k]);
      if (done[k]) begin
        next_seq[sender_of(k, 3)] = new_seq;
        for (int i = 0; i < 3; i++) send_next(k, 3, column, 1, 3);
      end
    end
    quiet();
    for (int k = 0; k < LANES; k++)
      if (done[k]) begin
        flush_sender(k, 5, 32'h200);
        next_seq[sender_of(k, 5)] = 32'h200;
        send_next(k, 5, 0, 1, 3);
        check_sender(k, 3);
      end
    quiet();
    for (int k = 0; k < LANES; k++) close_batch(k, ALL_COLUMNS);
    drain();
  endtask

  // E of sender 3 waits in the release engine behind an egress without
  // credit, its flush pending, and a fragment of sender 5 that will be cut sits
  // unfinished behind it. One tx credit per lane makes room for E, and the
  // header that cuts the other fragment follows at a swept offset, so that in
  // some lane its free meets E's exit from the release engine. A flush that
  // never ends shows as a refused FLUSH on irq_error, since reads would need
  // tx credits.
  task automatic flush_retire_sweep();
    bit [31:0] value;
    bit [31:0] new_seq;
    dma_mode = DMA_HOLD;
    host_cycles(4);
    for (int i = 0; i < 80 && tx_outstanding > 0; i++) read_register(REG_ID, value);
    if (tx_outstanding > 0) fail("tx credits not used up by the reads");
    write_register(REG_ERROR_ENABLE, 32'hF0);
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 26; i++) send_next(k, 9, 0, 0, 64);
    quiet();
    for (int offset = 10; offset >= 0; offset--) begin
      new_seq = 2000 + 10 * offset;
      for (int k = 0; k < LANES; k++) send_next(k, 3, LAST, 0, 64);
      quiet(30);
      for (int k = 0; k < LANES; k++) begin
        post_write(lane_register(k, LANE_FLUSH_SEQ), new_seq);
        post_write(lane_register(k, LANE_FLUSH), 3);
      end
      config_idle();
      if (irq_error !== 1'b0) begin
        fail($sformatf("a FLUSH was refused: the flush before it, at offset %0d, never ended", offset + 1));
        break;
      end
      for (int k = 0; k < LANES; k++) begin
        int sender = int'(sender_of(k, 5));
        send(data_fragment(k, 5, next_seq[sender], 0, 0, random.between(20, 60)), -1, 1);
        next_seq[sender]++;
      end
      wait_sent();
      core_cycles(20);
      dma_extra = LANES;
      for (int t = 0; t < 11 * LANES + offset; t++) begin
        @(posedge core_clk);
        for (int k = 0; k < LANES; k++) if (t == offset + 11 * k) send_seq(k, 6, 32'h100);
      end
      wait_sent();
      core_cycles(120);
      for (int k = 0; k < LANES; k++) begin
        model.lanes[k].flush_done();
        next_seq[sender_of(k, 3)] = new_seq;
      end
    end
    dma_mode = DMA_PLENTY;
    quiet();
    for (int k = 0; k < LANES; k++) begin
      bit done;
      if (model.lanes[k].flush_busy) flush_settled(k, 2000, done);
      else check_register(lane_register(k, LANE_FLUSH_STATUS), " FLUSH_STATUS after the sweep");
      flush_sender(k, 5, 32'h300);
      next_seq[sender_of(k, 5)] = 32'h300;
      check_sender(k, 3);
    end
    check_register(REG_ERROR_CAUSE, " ERROR_CAUSE after the sweep");
    write_register(REG_ERROR_ENABLE, 32'h0);
  endtask

  task automatic run_flush_order();
    for (int kind = 0; kind < 3; kind++) flush_behind(kind);
    flush_retire_sweep();
    check_register(REG_ERROR_CAUSE, " ERROR_CAUSE after the flushes");
  endtask

  // Configuration packets of one lane in one word, the write executed by the
  // model as the word is queued
  function automatic longint unsigned config_word(int lane, bit [31:0] write_address, bit [31:0] data,
                                                  bit [31:0] read_address);
    link_beat_t beat;
    rxc_fragment f;
    read_t entry;
    longint unsigned response = next_response;
    next_response += 64;
    entry.address = read_address;
    entry.done = 0;
    entry.forbidden = 0;
    entry.optional = 0;
    entry.value = 0;
    entry.lines_at_send = egress_lines;
    entry.lines_before = 0;
    reads[response] = entry;
    for (int i = 0; i < 2; i++) begin
      f = make_config(model.new_id(), i == 0, i == 0 ? write_address : read_address, data, response[47:0]);
      f.sender = {6'(random.next()), 2'(lane)};
      beat.data = f.beat(0);
      beat.sof = 1;
      beat.last = 1;
      beat.word_end = i == 1;
      beat.empty_word = 0;
      beat.fragment = 0;
      lane_queue[lane].push_back(beat);
    end
    model.write_register(write_address, data);
    return response;
  endfunction

  task automatic run_flush_status();
    longint unsigned response;
    int earlier_freed;
    for (int k = 0; k < LANES; k++) begin
      write_register(REG_EGRESS_CONTROL, 32'h0);
      core_cycles(40);
      egress_off_check = 1;
      for (int i = 0; i < 30; i++) send_next(k, 12, 0, 1, 100);
      quiet();
      write_register(lane_register(k, LANE_FLUSH_SEQ), 32'(500 + k));
      model.lanes[k].sender_drops_unsure[12] = 1;
      earlier_freed = model.lanes[k].flush_freed;
      response = config_word(k, lane_register(k, LANE_FLUSH), 32'd12, lane_register(k, LANE_FLUSH_STATUS));
      for (int i = 0; i < 4000 && !reads[response].done; i++) @(posedge core_clk);
      // The read may come before the flush has freed anything, and then
      // gives the slot count of the lane's previous flush.
      if (!reads[response].done) fail($sformatf("no response to the read of lane %0d FLUSH_STATUS", k));
      else if (reads[response].value != {17'd0, 7'(model.lanes[k].flush_freed), 8'h01}
               && reads[response].value != {17'd0, 7'(earlier_freed), 8'h01})
        fail($sformatf("lane %0d FLUSH_STATUS read %h in the word of its FLUSH write, expected busy, %0d or %0d freed",
                       k, reads[response].value, model.lanes[k].flush_freed, earlier_freed));
      egress_off_check = 0;
      write_register(REG_EGRESS_CONTROL, 32'h1);
      wait_flush(k);
      next_seq[sender_of(k, 12)] = 500 + k;
      for (int i = 0; i < 3; i++) send_next(k, 12, 0, 1, 100);
      quiet();
      check_sender(k, 12);
    end
  endtask

  task automatic run_flush_counts();
    rxc_fragment partial;
    for (int k = 0; k < LANES; k++) begin
      // cut first, then freed by the flush
      send(data_fragment(k, 16, 2, 0, 0, 60), -1, 1);
      send(data_fragment(k, 16, 3, 0, 0, 5));
      quiet(50);
      flush_sender(k, 16, 0);
      check_register(lane_register(k, LANE_DROP_FLUSH), " DROP_FLUSH after a flush that freed a cut fragment");
      check_register(lane_register(k, LANE_DROP_FRAMING), " DROP_FRAMING after a flush that freed a cut fragment");
      check_register(lane_register(k, LANE_FLUSH_STATUS), " FLUSH_STATUS after a flush that freed a cut fragment");
      for (int s = 0; s < 4; s++) send_seq(k, 16, s);

      // freed by the flush while its beats arrive, then cut
      partial = data_fragment(k, 17, 1 + 4 * k, 0, 0, 60);
      send_part(partial, k, 0, 2);
      quiet(50);
      flush_sender(k, 17, 0);
      model.cut_late(k, partial);
      send_next(k, 18, 0, 1, 3);
      quiet(50);
      check_register(lane_register(k, LANE_DROP_FLUSH), " DROP_FLUSH after a flush that freed an arriving fragment");
      check_register(lane_register(k, LANE_DROP_FRAMING),
                     " DROP_FRAMING after a flush that freed an arriving fragment");
      check_register(lane_register(k, LANE_FLUSH_STATUS),
                     " FLUSH_STATUS after a flush that freed an arriving fragment");
      check_register(lane_register(k, LANE_SLOT_STATUS), " SLOT_STATUS after the flushes");
      for (int s = 0; s < 4; s++) send_seq(k, 17, s);
      quiet(50);
      check_sender(k, 16);
      check_sender(k, 17);
    end
    flush_many_cut();
  endtask

  function automatic bit cut_in_pattern(int pattern, int distance);
    case (pattern)
      0: return distance % 3 == 1;
      1: return distance % 2 == 0;
      default: return 1;
    endcase
  endfunction

  // Flushes that free 15 slots each, many of them cut. With tx_credit
  // withheld, in-order fillers of sender 22 wait for staging and hold the
  // lowest slots, so the 45 out-of-order fragments of senders 23 to 25 take
  // the slots above them up to the last few. Every third fragment of sender
  // 23 is cut after its first beat, every second one of 24 and every one of
  // 25. The last of them is cut by one more fragment of sender 22.
  task automatic flush_many_cut();
    int cut_count[3];
    int held_before[LANES];
    bit [31:0] framing_before[LANES];
    bit [31:0] flush_before;
    int total_cut = 0;
    int freed = RELEASE_WINDOW - 1;

    for (int p = 0; p < 3; p++) begin
      cut_count[p] = 0;
      for (int d = 1; d < RELEASE_WINDOW; d++) cut_count[p] += cut_in_pattern(p, d);
      total_cut += cut_count[p];
    end

    // fill the window of each sender behind waiting fillers
    starve_tx(1, LAST, 30);
    for (int k = 0; k < LANES; k++) begin
      held_before[k] = model.lanes[k].ooo;
      framing_before[k] = model.lanes[k].drop_framing;
      for (int i = 0; i < 28; i++) send_next(k, 22, 0, 0, 120);
      for (int p = 0; p < 3; p++)
        for (int d = 1; d < RELEASE_WINDOW; d++) begin
          bit [31:0] seq = model.lanes[k].expected[23 + p] + 32'(d);
          if (cut_in_pattern(p, d)) send(data_fragment(k, 23 + p, seq, 0, 0, 60), -1, 1);
          else send_seq(k, 23 + p, seq);
        end
      send_next(k, 22, 0, 1, 3);
    end
    core_cycles(800);
    dma_mode = DMA_PLENTY;
    quiet(50);
    for (int k = 0; k < LANES; k++) begin
      expect_register(lane_register(k, LANE_DROP_FRAMING), framing_before[k] + 32'(total_cut));
      expect_register(lane_register(k, LANE_SLOT_STATUS), 32'(held_before[k] + 3 * freed) << 8, 32'h7F00);
    end

    // one flush per sender and lane
    for (int p = 0; p < 3; p++)
      for (int k = 0; k < LANES; k++) begin
        flush_before = model.lanes[k].drop_flush;
        flush_sender(k, 23 + p, 0);
        expect_register(lane_register(k, LANE_FLUSH_STATUS), 32'(freed) << 8);
        expect_register(lane_register(k, LANE_DROP_FLUSH), flush_before + 32'(freed - cut_count[p]));
        expect_register(lane_register(k, LANE_DROP_FRAMING), framing_before[k] + 32'(total_cut));
      end

    // The restart sends sequence numbers that were just freed, so a
    // fragment left behind by a flush would reach host memory.
    for (int k = 0; k < LANES; k++)
      for (int p = 0; p < 3; p++) begin
        next_seq[sender_of(k, 23 + p)] = 0;
        for (int i = 0; i < 3; i++) send_next(k, 23 + p, 0, 1, 3);
      end
    quiet(50);
    for (int k = 0; k < LANES; k++) begin
      check_register(lane_register(k, LANE_SLOT_STATUS), " SLOT_STATUS after the flushes of many cut slots");
      for (int p = 0; p < 3; p++) check_sender(k, 23 + p);
    end
  endtask

  // The flush run's first case on every lane at once. With tx_credit
  // withheld, the released fragments of sender 19 keep its flush busy, and
  // the two fragments it sends meanwhile are counted in DROP_FLUSH.
  task automatic flush_drops_every_lane();
    starve_tx(1, LAST, 30);
    for (int i = 0; i < 40; i++)
      for (int k = 0; k < LANES; k++) send_next(k, 19, 0, 4, 96);
    wait_sent();
    core_cycles(200);
    for (int k = 0; k < LANES; k++) begin
      post_write(lane_register(k, LANE_FLUSH_SEQ), 32'h300);
      post_write(lane_register(k, LANE_FLUSH), 19);
      model.lanes[k].sender_drops_unsure[19] = 1;
    end
    config_idle();
    core_cycles(30);
    for (int k = 0; k < LANES; k++) begin
      send_seq(k, 19, 41);
      send_seq(k, 19, 0);
    end
    wait_sent();
    core_cycles(100);

    dma_mode = DMA_PLENTY;
    for (int k = 0; k < LANES; k++) begin
      wait_flush(k);
      check_register(lane_register(k, LANE_DROP_FLUSH), " DROP_FLUSH after drops during a flush");
      next_seq[sender_of(k, 19)] = 32'h300;
      for (int i = 0; i < 3; i++) send_next(k, 19, 0, 1, 3);
    end
    quiet();
    for (int k = 0; k < LANES; k++) check_sender(k, 19);
  endtask

  // On every lane, a fragment beyond its sender's window is still arriving
  // when a flush of that sender frees the sender's slots, and the next header
  // then cuts it. The flush has not freed it, so the cut counts in
  // DROP_FRAMING, and framing comes before window among the drop rules.
  task automatic flush_window_cut();
    rxc_fragment outside;
    for (int k = 0; k < LANES; k++) begin
      outside = data_fragment(k, 20, 100, 0, 0, 60);
      outside.cut = 1;
      send_part(outside, k, 0, 2);
      quiet(50);
      flush_sender(k, 20, 0);
      send_next(k, 21, 0, 1, 3);
      quiet(50);
      check_register(lane_register(k, LANE_DROP_FRAMING), " DROP_FRAMING after a cut outside the window");
      check_register(lane_register(k, LANE_DROP_WINDOW), " DROP_WINDOW after a cut outside the window");
      check_register(lane_register(k, LANE_DROP_FLUSH), " DROP_FLUSH after a cut outside the window");
      for (int s = 0; s < 3; s++) send_seq(k, 20, s);
      quiet(50);
      check_sender(k, 20);
    end
  endtask

  // drops the fragments queued on a lane that have not started on the link
  function automatic void withdraw(int lane);
    link_beat_t kept[$];
    foreach (lane_queue[lane][i]) begin
      if (lane_queue[lane][i].sof) break;
      kept.push_back(lane_queue[lane][i]);
    end
    foreach (lane_queue[lane][i])
      if (lane_queue[lane][i].sof) on_link.delete(lane_queue[lane][i].fragment);
    lane_queue[lane] = kept;
  endfunction

  function automatic void send_unjudged(rxc_fragment f, rxc_fragment_list list);
    link_beat_t beat;
    int lane = int'(f.sender[1:0]);
    for (int i = 0; i < f.link_beats; i++) begin
      beat.data = f.beat(i);
      beat.sof = (i == 0);
      beat.last = (i == f.link_beats - 1);
      beat.word_end = 0;
      beat.empty_word = 0;
      beat.fragment = f.id;
      lane_queue[lane].push_back(beat);
    end
    on_link[f.id] = f;
    list.items.push_back(f);
  endfunction

  // One configuration packet on rx lane link_lane, whatever register block it
  // addresses. The model takes a write as it is queued.
  function automatic longint unsigned link_config(int link_lane, bit write, bit [31:0] address, bit [31:0] data,
                                                  bit word_end);
    link_beat_t beat;
    rxc_fragment f;
    read_t entry;
    longint unsigned response = 0;
    if (!write) begin
      response = next_response;
      next_response += 64;
      entry.address = address;
      entry.done = 0;
      entry.forbidden = 0;
      entry.optional = 0;
      entry.value = 0;
      entry.lines_at_send = egress_lines;
      entry.lines_before = 0;
      reads[response] = entry;
    end
    f = make_config(model.new_id(), write, address, data, response[47:0]);
    f.sender = {6'(random.next()), 2'(link_lane)};
    beat.data = f.beat(0);
    beat.sof = 1;
    beat.last = 1;
    beat.word_end = word_end;
    beat.empty_word = 0;
    beat.fragment = 0;
    lane_queue[link_lane].push_back(beat);
    if (write) model.write_register(address, data);
    return response;
  endfunction

  // A batch close, a sender read or a flush of lane k, sent on another rx lane
  // into a stream of single-beat fragments, holds lane k's input only until
  // the lane finds a free cycle. That hold ends by itself, so with the egress
  // disabled it must discard nothing.
  task automatic short_hold(int kind, int lane);
    string labels[3] = '{"BATCH_CLOSE of the other column", "SENDER_SELECT and SENDER_EXPECTED",
                         "FLUSH_SEQ and FLUSH of an idle sender"};
    int link_lane = (lane + 1 + random.below(LANES - 1)) % LANES;
    int column = random.below(COLUMNS);
    int other = (column + 1 + random.below(COLUMNS - 1)) % COLUMNS;
    int first_index = 32 + 4 * kind;
    int idle_index = 47;
    int delay = random.between(10, 20);
    rxc_fragment first;
    rxc_fragment f;
    longint unsigned response = 0;
    bit [31:0] want = 0;
    bit [31:0] value;

    drain();
    write_register(REG_ERROR_CAUSE, 32'h800);
    write_register(REG_EGRESS_CONTROL, 32'h0);
    core_cycles(40);
    egress_off_check = 1;

    // four senders in turn, one a cycle
    for (int i = 0; i < 48; i++) begin
      int index = first_index + i % 4;
      int sender = int'(sender_of(lane, index));
      f = data_fragment(lane, index, next_seq[sender], column, 0, random.between(1, 8));
      next_seq[sender]++;
      if (i == 0) first = f;
      send(f, -1, 0, 1);
    end
    while (first.sent_time == 0) @(negedge core_clk);
    repeat (delay - 1) @(negedge core_clk);
    case (kind)
      0: begin
        void'(link_config(link_lane, 1, lane_register(lane, LANE_BATCH_CLOSE), 32'(1 << other), 1));
        model.close(lane, other, $realtime);
      end
      1: begin
        void'(link_config(link_lane, 1, lane_register(lane, LANE_SENDER_SELECT), 32'(idle_index), 0));
        want = model.lanes[lane].expected[idle_index];
        response = link_config(link_lane, 0, lane_register(lane, LANE_SENDER_EXPECTED), 0, 1);
      end
      default: begin
        void'(link_config(link_lane, 1, lane_register(lane, LANE_FLUSH_SEQ), random.next(), 0));
        void'(link_config(link_lane, 1, lane_register(lane, LANE_FLUSH), 32'(idle_index), 1));
        model.lanes[lane].sender_drops_unsure[idle_index] = 1;
      end
    endcase
    $display("short hold: %s of lane %0d on rx lane %0d, %0d cycles after the first fragment", labels[kind], lane,
             link_lane, delay);
    wait_sent();
    core_cycles(100);
    egress_off_check = 0;
    write_register(REG_EGRESS_CONTROL, 32'h1);
    if (kind == 2) wait_flush(lane);
    drain();

    // nothing discarded
    read_register(REG_DROP_DISABLED, value);
    if (value != model.drop_disabled)
      fail($sformatf("DROP_DISABLED read %0d after a short hold of lane %0d (%s) with the egress disabled, expected %0d",
                     value, lane, labels[kind], model.drop_disabled));
    read_register(REG_ERROR_CAUSE, value);
    if (value[11])
      fail($sformatf("ERROR_CAUSE read %h after a short hold of lane %0d (%s) with the egress disabled, bit 11 set",
                     value, lane, labels[kind]));
    if (kind == 1) begin
      if (!reads[response].done || reads[response].value != want)
        fail($sformatf("lane %0d SENDER_EXPECTED of %0d read %h in the short hold, expected %h", lane, idle_index,
                       reads[response].value, want));
    end
    check_register(lane_register(lane, LANE_RELEASED), " RELEASED after a short hold");
    for (int s = 0; s < 4; s++) check_sender(lane, first_index + s);
    close_open_batches();
  endtask

  // With the egress disabled, every lane fills and holds. The lanes discard
  // what reaches them while they hold, so the receive pipeline still gets the
  // write that enables the egress through. Which fragments were discarded is
  // learnt from the senders' windows afterwards.
  task automatic run_egress_disable();
    localparam int SENDERS_USED = 16;
    localparam int FRAGMENTS = 200;
    rxc_fragment_list pending[LANES * SENDERS_USED];
    rxc_fragment_list list;
    rxc_fragment f;
    longint posted;
    longint presented;
    int lines;
    int started;
    bit [31:0] seen_expected;
    bit [31:0] seen_bitmap;
    int first_lane = random.below(LANES);

    // short holds first, while every window is in order
    for (int kind = 0; kind < 3; kind++) short_hold(kind, (first_lane + kind) % LANES);

    write_register(REG_EGRESS_CONTROL, 32'h0);
    core_cycles(40);
    egress_off_check = 1;
    foreach (pending[i]) pending[i] = new();
    for (int i = 0; i < FRAGMENTS; i++)
      for (int k = 0; k < LANES; k++) begin
        int index = i % SENDERS_USED;
        int sender = int'(sender_of(k, index));
        f = data_fragment(k, index, next_seq[sender], index % COLUMNS, 1, 100);
        next_seq[sender]++;
        send_unjudged(f, pending[SENDERS_USED * k + index]);
      end

    // The enable goes ahead of the data still waiting, once three quarters
    // have been sent or the lanes have stopped taking them.
    for (int i = 0; i < 6000; i++) begin
      @(posedge core_clk);
      started = FRAGMENTS;
      for (int k = 0; k < LANES; k++) begin
        int lane_started = 0;
        for (int index = 0; index < SENDERS_USED; index++) begin
          list = pending[SENDERS_USED * k + index];
          foreach (list.items[j]) if (list.items[j].sent_time != 0) lane_started++;
        end
        if (lane_started < started) started = lane_started;
      end
      if (started >= 3 * FRAGMENTS / 4) break;
    end
    $display("egress disabled: %0d fragments per lane sent at %0d cycles, credits %0d %0d %0d %0d", started,
             core_cycle, credits[0], credits[1], credits[2], credits[3]);
    egress_off_check = 0;
    lines = lane_lines;
    posted = core_cycle;
    post_write(REG_EGRESS_CONTROL, 32'h1);
    while (config_queue.size() > 0 && core_cycle - posted < 2000) @(posedge core_clk);
    if (config_queue.size() > 0)
      abandon_run($sformatf("EGRESS_CONTROL = 1 not presented within 2000 cycles, credits %0d %0d %0d %0d",
                            credits[0], credits[1], credits[2], credits[3]));
    presented = core_cycle;
    for (int k = 0; k < LANES; k++) withdraw(k);
    while (lane_lines == lines && core_cycle - posted < 2000) @(posedge core_clk);
    if (lane_lines == lines) abandon_run("no lane line on tx within 2000 cycles of the write of EGRESS_CONTROL = 1");
    $display("egress enabled: write presented %0d cycles and first lane line %0d cycles after it was queued",
             presented - posted, core_cycle - posted);
    core_cycles(40);
    drain();

    // windows read back, then every fragment sent is settled in the model
    for (int k = 0; k < LANES; k++)
      for (int index = 0; index < SENDERS_USED; index++) begin
        list = pending[SENDERS_USED * k + index];
        for (int j = list.items.size() - 1; j >= 0; j--)
          if (list.items[j].sent_time == 0) list.items.delete(j);
        write_register(lane_register(k, LANE_SENDER_SELECT), 32'(index));
        read_register(lane_register(k, LANE_SENDER_EXPECTED), seen_expected);
        read_register(lane_register(k, LANE_SENDER_BITMAP), seen_bitmap);
        model.settle_discards(k, list.items, seen_expected, seen_bitmap[15:0]);
      end
    $display("egress disabled: %0d fragments discarded", model.drop_disabled);
    if (model.drop_disabled == 0) fail("no fragment was discarded while the lanes held with the egress disabled");
    check_register(REG_DROP_DISABLED, " DROP_DISABLED");
    check_register(REG_ERROR_CAUSE, " ERROR_CAUSE");
    check_register(REG_EGRESS_CONTROL, " EGRESS_CONTROL");
    check_lanes();

    // fresh senders afterwards
    for (int i = 0; i < 60; i++)
      for (int k = 0; k < LANES; k++)
        send_next(k, 20 + i % 4, i % COLUMNS, random.between(0, 8), random.between(1, 80));
    quiet();
  endtask

  // A host reset at every point of the egress of one batch per lane. After
  // each, IRQ_STATUS[k] must be set exactly when lane k's closing line is on
  // tx. A line written just before the read may not have reached the bit yet.
  task automatic run_reset_irq();
    longint unsigned closing[LANES];
    realtime start;
    realtime asked;
    bit [31:0] status;
    bit [31:0] cause;
    int points = 0;
    int set_points = 0;
    int lost_points = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int delay = 16; delay <= 65; delay++) begin
        dma_mode = pass == 0 ? DMA_PLENTY : DMA_TRICKLE;
        dma_period = 2;
        write_register(REG_IRQ_STATUS, 32'hF);
        start = $realtime;
        for (int k = 0; k < LANES; k++) begin
          closing[k] = model.base_register[k][0][1] + 64 * points;
          send_next(k, 0, 0, random.between(1, 8), random.between(1, 60), 1);
        end
        wait_sent();
        host_cycles(delay);
        host_reset_begin();
        host_cycles(20);
        @(negedge host_clk);
        host_rst_n = 1'b1;
        egress_lines = 0;
        model.add_loss(start, $realtime + 60.0, 0);
        model.cause_maybe[10] = 1'b1;
        quiet(100);
        asked = $realtime;
        read_register(REG_IRQ_STATUS, status);
        read_register(REG_ERROR_CAUSE, cause);
        for (int k = 0; k < LANES; k++) begin
          bit written = model.writes.exists(closing[k]);
          if (status[k] && !written)
            fail({$sformatf("lane %0d: IRQ_STATUS %h with the closing line %h never written", k, status, closing[k]),
                  $sformatf(" (host reset %0d host cycles after the batch, pass %0d, ERROR_CAUSE %h)", delay, pass,
                            cause)});
          if (!status[k] && written && model.writes[closing[k]].time_seen < asked - 100.0)
            fail({$sformatf("lane %0d: IRQ_STATUS %h with the closing line %h written at %0t", k, status, closing[k],
                            model.writes[closing[k]].time_seen),
                  $sformatf(" (host reset %0d host cycles after the batch, pass %0d)", delay, pass)});
          if (status[k]) set_points++;
          if (!written) lost_points++;
        end
        write_register(REG_ERROR_CAUSE, 32'h400);
        points++;
      end
    $display("reset_irq: %0d points, %0d batches with IRQ_STATUS set, %0d closing lines lost", points,
             set_points, lost_points);
    write_register(REG_IRQ_STATUS, 32'hF);

    core_reset_between_batches();
    host_reset_after_release(26, 0);
    host_reset_after_release(25, 1);
    host_reset_every_column();
  endtask

  // Reads a register while the egress holds no credit, giving one credit at a
  // time until the response is written.
  task automatic read_on_credit(bit [31:0] address, output bit [31:0] value, output realtime seen,
                                input int first_wait = 40);
    longint unsigned response = read_post(address);
    core_cycles(first_wait);
    for (int i = 0; i < 400 && !reads[response].done; i++) begin
      if (i % 40 == 0) dma_extra = 1;
      @(posedge core_clk);
    end
    seen = $realtime;
    value = reads[response].value;
    if (!reads[response].done) fail($sformatf("no response to the read of %h", address));
  endtask

  // Each fragment of 64 value bytes completes exactly one value line, so the
  // filler uses up the credits that the egress holds and leaves no lane line
  // waiting for tx_credit.
  task automatic spend_credits(int lane, int column, int index);
    dma_mode = DMA_HOLD;
    host_cycles(4);
    for (int n = tx_outstanding; n > 0; n--) send_next(lane, index, column, 0, 64);
    wait_sent();
    for (int i = 0; i < 2000 && tx_outstanding > 0; i++) @(posedge host_clk);
    if (tx_outstanding > 0) fail($sformatf("%0d tx credits left after the filler lines", tx_outstanding));
  endtask

  // one batch end of its own, from sender index
  function automatic rxc_fragment send_batch_end(int lane, int column, int index);
    int sender = int'(sender_of(lane, index));
    rxc_fragment f = data_fragment(lane, index, next_seq[sender], column, random.between(1, 8),
                                   random.between(1, 60), 1);
    send(f);
    next_seq[sender]++;
    return f;
  endfunction

  // A core reset alone between two batch ends of one column, on every lane.
  // The first batch's lines were staged before the reset behind two value
  // lines of an earlier fragment, so its closing line is read from staging
  // only after the reset has ended. Writing it must not count the second
  // batch, whose own closing line still waits.
  task automatic core_reset_between_batches();
    bit [11:0] offsets[3] = '{COL_BATCHES, COL_BATCH_BYTES, COL_BATCH_VALUES};
    int column[LANES];
    int low_cycles = random.between(5, 15);
    rxc_fragment batch[LANES][2];
    longint unsigned closing[LANES][2];
    bit [31:0] counted[3];
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] value;
    bit [3:0] old_written = 0;
    bit [3:0] new_written = 0;
    realtime seen;
    realtime written;
    int lines;
    string columns = "";

    close_open_batches();
    for (int k = 0; k < LANES; k++) begin
      column[k] = random.below(COLUMNS);
      columns = {columns, $sformatf(" %0d", column[k])};
      read_register(column_register(k, column[k], COL_OFF_BASE_LO), low);
      read_register(column_register(k, column[k], COL_OFF_BASE_HI), high);
      closing[k][0] = {16'd0, high[15:0], low[31:6], 6'd0};
    end
    spend_credits(0, (column[0] + 1) % COLUMNS, 29);
    for (int k = 0; k < LANES; k++) begin
      send_next(k, 26, column[k], 0, 64);
      send_next(k, 26, column[k], 0, 64);
      batch[k][0] = send_batch_end(k, column[k], 26);
    end
    wait_sent();
    core_cycles(200);

    // core reset alone
    core_reset_begin(1);
    core_cycles(low_cycles);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_credits();
    set_bases(epoch);
    epoch++;
    write_register(REG_IRQ_ENABLE, 32'hF);
    for (int k = 0; k < LANES; k++) begin
      closing[k][1] = model.base_register[k][column[k]][1];
      batch[k][1] = send_batch_end(k, column[k], 26);
    end
    wait_sent();
    core_cycles(200);
    $display("core reset between batches: columns%s on lanes 0 to 3, core_rst_n low %0d cycles", columns,
             low_cycles);
    if (irq_batch !== 4'h0) fail($sformatf("irq_batch %b before any line of the batches around the core reset",
                                           irq_batch));

    // One credit at a time, so that each lane writes the five lines staged
    // before the reset and nothing after them.
    lines = lane_lines;
    for (int i = 0; i < 40 && old_written != 4'hF; i++) begin
      dma_extra = 1;
      host_cycles(20);
      for (int k = 0; k < LANES; k++) old_written[k] = model.writes.exists(closing[k][0]);
    end
    if (lane_lines - lines != 5 * LANES)
      fail($sformatf("%0d lines written up to the last closing line staged before the core reset, expected %0d",
                     lane_lines - lines, 5 * LANES));
    for (int i = 0; i < 400 && irq_batch !== 4'hF; i++) @(posedge core_clk);
    for (int k = 0; k < LANES; k++)
      if (!old_written[k])
        fail($sformatf("lane %0d: closing line %h staged before the core reset not written on 40 credits", k,
                       closing[k][0]));
      else if (irq_batch[k] !== 1'b1)
        fail($sformatf("irq_batch[%0d] not raised by the closing line %h staged before the core reset", k,
                       closing[k][0]));
    write_register(REG_IRQ_STATUS, 32'hF);

    // The reset cleared the column's registers, and the batch staged before
    // it is not counted. The egress is off for the reads, so that the new
    // batches' lines stay in staging. A closing line written in the last
    // 100 ns before a response may not have reached the registers yet.
    write_register(REG_EGRESS_CONTROL, 32'h0);
    core_cycles(40);
    egress_off_check = 1;
    dma_mode = DMA_PLENTY;
    for (int k = 0; k < LANES; k++) begin
      counted = '{32'd1, 32'(batch[k][1].value_bytes), 32'(batch[k][1].value_count)};
      foreach (offsets[r]) begin
        read_register(column_register(k, column[k], offsets[r]), value);
        seen = $realtime;
        written = model.writes.exists(closing[k][1]) ? model.writes[closing[k][1]].time_seen : 0;
        if (written == 0) begin
          if (value != 0)
            fail({$sformatf("lane %0d column %0d register 0x%03h read %h after the interrupt of the batch staged", k,
                            column[k], offsets[r], value),
                  $sformatf(" before the core reset, expected 0 (the next batch's closing line %h is still in staging)",
                            closing[k][1])});
        end else if (value != counted[r] && !(value == 0 && seen - written < 100.0))
          fail({$sformatf("lane %0d column %0d register 0x%03h read %h after the interrupt of the batch staged", k,
                          column[k], offsets[r], value),
                $sformatf(" before the core reset, expected %h (the next batch's closing line %h was written at %0t)",
                          counted[r], closing[k][1], written)});
      end
    end

    // rest of the new batches
    egress_off_check = 0;
    write_register(REG_EGRESS_CONTROL, 32'h1);
    for (int i = 0; i < 2000 && new_written != 4'hF; i++) begin
      @(posedge core_clk);
      for (int k = 0; k < LANES; k++) new_written[k] = model.writes.exists(closing[k][1]);
    end
    for (int i = 0; i < 64 && irq_batch !== 4'hF; i++) @(posedge core_clk);
    for (int k = 0; k < LANES; k++) begin
      if (!new_written[k])
        fail($sformatf("lane %0d: closing line %h of the batch after the core reset never written", k,
                       closing[k][1]));
      else if (irq_batch[k] !== 1'b1)
        fail($sformatf("irq_batch[%0d] not raised by the closing line %h after the core reset", k, closing[k][1]));
      counted = '{32'd1, 32'(batch[k][1].value_bytes), 32'(batch[k][1].value_count)};
      foreach (offsets[r]) expect_register(column_register(k, column[k], offsets[r]), counted[r]);
    end
    write_register(REG_IRQ_STATUS, 32'hF);
    write_register(REG_IRQ_ENABLE, 32'h0);
    quiet();
  endtask

  // Records of one value line fill staging, a batch end of another column
  // follows, and a host reset discards the staged lines. The batch counts
  // exactly when its closing line is written on tx. Behind 26 records (4
  // entries of space) the base design holds the batch end until the reset. So
  // with spill we stop at 25 records (9 entries) and put a fragment that
  // completes no line (N 60, M 14) ahead of the batch end, whose lines then
  // need 16 entries and leave its closing line in the output queue.
  task automatic host_reset_after_release(int records, bit spill);
    bit [11:0] offsets[3] = '{COL_BATCHES, COL_BATCH_BYTES, COL_BATCH_VALUES};
    int lane = random.below(LANES);
    int column = random.below(COLUMNS);
    int other = (column + 1 + random.below(COLUMNS - 1)) % COLUMNS;
    int sender = int'(sender_of(lane, 28));
    int gap = random.between(60, 100);
    int low_cycles = random.between(5, 10);
    int bytes = 0;
    int values = 0;
    rxc_fragment last;
    longint unsigned closing;
    bit [31:0] earlier[3];
    bit [31:0] want[3];
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] value;
    bit [31:0] status;
    bit written;
    string outcome;
    realtime start;
    realtime released;
    realtime fall;

    close_open_batches();
    write_register(REG_IRQ_STATUS, 32'hF);
    read_register(column_register(lane, column, COL_OFF_BASE_LO), low);
    read_register(column_register(lane, column, COL_OFF_BASE_HI), high);
    foreach (offsets[r]) read_register(column_register(lane, column, offsets[r]), earlier[r]);
    spend_credits((lane + 1) % LANES, 0, 29);

    start = $realtime;
    for (int i = 0; i < records; i++) send_next(lane, 27, other, 0, 64);
    wait_sent();
    core_cycles(100);
    released = $realtime;
    if (spill) begin
      send_next(lane, 28, column, 14, 60);
      bytes = 60;
      values = 14;
      last = data_fragment(lane, 28, next_seq[sender], column, random.between(2, 3), random.between(5, 10), 1);
    end else last = data_fragment(lane, 28, next_seq[sender], column, random.between(1, 3), random.between(1, 10), 1);
    send(last);
    next_seq[sender]++;
    bytes += last.value_bytes;
    values += last.value_count;
    closing = {16'd0, high[15:0], low[31:6], 6'd0} + 64 * ((4 * values) / 64);
    wait_sent();
    core_cycles(gap);

    // host reset
    host_reset_begin();
    fall = $realtime;
    host_cycles(low_cycles);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    egress_lines = 0;
    dma_mode = DMA_PLENTY;
    model.add_loss(start, released, fall + 5.0 * host_period);
    model.add_loss(released, $realtime, 0);
    model.cause_set[10] = 1'b1;
    quiet();

    read_register(REG_IRQ_STATUS, status);
    written = model.writes.exists(closing);
    if (written) outcome = "written";
    else outcome = "never written";
    $display("host reset after a batch end behind %0d records: lane %0d column %0d, host_rst_n low %0d cycles %0d cycles after it, closing line %s",
             records, lane, column, low_cycles, gap, outcome);
    if (status[lane] != written)
      fail($sformatf("lane %0d: IRQ_STATUS %h with the closing line %h %s after the host reset", lane, status, closing,
                     outcome));
    if (written) want = '{earlier[0] + 1, 32'(bytes), 32'(values)};
    else want = earlier;
    foreach (offsets[r]) begin
      read_register(column_register(lane, column, offsets[r]), value);
      if (value != want[r])
        fail({$sformatf("lane %0d column %0d register 0x%03h read %h, expected %h", lane, column, offsets[r], value,
                        want[r]),
              $sformatf(" (the closing line %h %s after the host reset)", closing, outcome)});
    end
    write_register(REG_IRQ_STATUS, 32'(1 << lane));
    write_register(REG_ERROR_CAUSE, 32'h400);
  endtask

  // BATCHES, BATCH_BYTES and BATCH_VALUES of a column whose last counted
  // batch is the single fragment f
  task automatic expect_batch(int lane, int column, bit [31:0] batches, rxc_fragment f, string label);
    bit [11:0] offsets[3] = '{COL_BATCHES, COL_BATCH_BYTES, COL_BATCH_VALUES};
    bit [31:0] want[3];
    bit [31:0] value;
    want = '{batches, 32'(f.value_bytes), 32'(f.value_count)};
    foreach (offsets[r]) begin
      read_register(column_register(lane, column, offsets[r]), value);
      if (value != want[r])
        fail($sformatf("lane %0d column %0d register 0x%03h read %h %s, expected %h", lane, column, offsets[r],
                       value, label, want[r]));
    end
  endtask

  // In every column of every lane a counted batch is followed by a batch end
  // whose lines wait for tx_credit and are discarded by a host reset. The
  // batches after the reset must be counted as usual. The last two go out
  // back to back, so that a batch end let go before the closing line of the
  // batch ahead of it shows in the counts.
  task automatic host_reset_every_column();
    bit [31:0] earlier[LANES][COLUMNS];
    rxc_fragment batch[LANES][COLUMNS];
    int low_cycles = random.between(5, 10);
    realtime start;
    realtime staged;
    realtime fall;

    close_open_batches();
    foreach (earlier[k, c]) read_register(column_register(k, c, COL_BATCHES), earlier[k][c]);
    foreach (batch[k, c]) batch[k][c] = send_batch_end(k, c, 30);
    drain();
    foreach (batch[k, c]) expect_batch(k, c, earlier[k][c] + 1, batch[k][c], "before the host reset");
    write_register(REG_IRQ_STATUS, 32'hF);

    // batch ends lost to the host reset
    spend_credits(0, 0, 29);
    start = $realtime;
    foreach (batch[k, c]) batch[k][c] = send_batch_end(k, c, 30);
    wait_sent();
    core_cycles(200);
    staged = $realtime;
    host_reset_begin();
    fall = $realtime;
    host_cycles(low_cycles);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    egress_lines = 0;
    dma_mode = DMA_PLENTY;
    model.add_loss(start, staged, fall + 5.0 * host_period);
    model.cause_set[10] = 1'b1;
    quiet();
    $display("host reset with a batch end of every column staged: host_rst_n low %0d cycles", low_cycles);
    expect_register(REG_IRQ_STATUS, 32'h0);
    write_register(REG_ERROR_CAUSE, 32'h400);

    // one batch, then two back to back
    foreach (batch[k, c]) batch[k][c] = send_batch_end(k, c, 30);
    drain();
    foreach (batch[k, c]) expect_batch(k, c, earlier[k][c] + 2, batch[k][c], "after the host reset");
    foreach (batch[k, c]) void'(send_batch_end(k, c, 30));
    foreach (batch[k, c]) batch[k][c] = send_batch_end(k, c, 30);
    drain();
    foreach (batch[k, c]) expect_batch(k, c, earlier[k][c] + 4, batch[k][c], "after two more batches");
    write_register(REG_IRQ_STATUS, 32'hF);
  endtask

  // Two batch ends of one sender, to columns first and second, behind an
  // egress that gets exactly the credits of the first batch's three lines.
  task automatic batch_pair(int lane, int first, int second);
    bit [11:0] offsets[3] = '{COL_BATCHES, COL_BATCH_BYTES, COL_BATCH_VALUES};
    int columns[2] = '{first, second};
    rxc_fragment batch[2];
    longint unsigned closing[2];
    bit [31:0] earlier[2][3];
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] new_value;
    realtime seen;
    realtime written;
    int lines;
    int sender = int'(sender_of(lane, 24));

    write_register(REG_IRQ_ENABLE, 32'(1 << lane));
    write_register(REG_IRQ_STATUS, 32'hF);
    for (int b = 0; b < 2; b++) begin
      read_register(column_register(lane, columns[b], COL_OFF_BASE_LO), low);
      read_register(column_register(lane, columns[b], COL_OFF_BASE_HI), high);
      closing[b] = {16'd0, high[15:0], low[31:6], 6'd0};
      foreach (offsets[r]) read_register(column_register(lane, columns[b], offsets[r]), earlier[b][r]);
    end
    if (first == second) closing[1] = closing[0] + 64;

    // The egress spends its credits on read responses, one each, so that no
    // lane line is left waiting.
    dma_mode = DMA_HOLD;
    host_cycles(4);
    for (int i = 0; i < 80 && tx_outstanding > 0; i++) read_register(REG_ID, value);
    if (tx_outstanding > 0) fail("tx credits not used up by the reads");
    for (int b = 0; b < 2; b++) begin
      batch[b] = data_fragment(lane, 24, next_seq[sender], columns[b], random.between(1, 8), random.between(1, 60), 1);
      send(batch[b]);
      next_seq[sender]++;
    end
    wait_sent();
    core_cycles(400);
    if (irq_batch[lane] !== 1'b0) fail($sformatf("irq_batch[%0d] high before any line of the batches", lane));

    // three credits: the value, validity and closing lines of the first batch
    lines = lane_lines;
    dma_extra = 3;
    for (int i = 0; i < 400 && irq_batch[lane] !== 1'b1; i++) @(posedge core_clk);
    if (irq_batch[lane] !== 1'b1) fail($sformatf("irq_batch[%0d] not raised by the first batch's closing line", lane));
    if (lane_lines - lines != 3 || !model.writes.exists(closing[0]))
      fail($sformatf("lane %0d: %0d lines written on three credits, closing line %h %s", lane, lane_lines - lines,
                     closing[0], model.writes.exists(closing[0]) ? "among them" : "not among them"));
    write_register(REG_IRQ_STATUS, 32'(1 << lane));

    // Software takes the interrupt and reads the batch registers of the
    // second column, then of the first. They count the second batch only
    // once its closing line is on tx. A line written in the last 100 ns before
    // the response may not have reached the registers yet.
    for (int b = 1; b >= 0; b--)
      foreach (offsets[r]) begin
        if (b == 0 && first == second) continue;
        read_on_credit(column_register(lane, columns[b], offsets[r]), value, seen);
        written = model.writes.exists(closing[1]) ? model.writes[closing[1]].time_seen : 0;
        case (r)
          0: begin
            old_value = earlier[b][0] + 32'(columns[b] == first);
            new_value = old_value + 32'(columns[b] == second);
          end
          1: begin
            old_value = columns[b] == first ? 32'(batch[0].value_bytes) : earlier[b][1];
            new_value = columns[b] == second ? 32'(batch[1].value_bytes) : old_value;
          end
          default: begin
            old_value = columns[b] == first ? 32'(batch[0].value_count) : earlier[b][2];
            new_value = columns[b] == second ? 32'(batch[1].value_count) : old_value;
          end
        endcase
        if (written == 0 || written > seen) begin
          if (value != old_value)
            fail({$sformatf("lane %0d column %0d register 0x%03h read %h after the first batch's interrupt,", lane,
                            columns[b], offsets[r], value),
                  $sformatf(" expected %h (the second batch's closing line %h is still in staging)", old_value,
                            closing[1])});
        end else if (value != new_value && !(value == old_value && seen - written < 100.0))
          fail({$sformatf("lane %0d column %0d register 0x%03h read %h after the first batch's interrupt,", lane,
                          columns[b], offsets[r], value),
                $sformatf(" expected %h (the second batch's closing line %h was written at %0t)", new_value,
                          closing[1], written)});
      end

    // the rest, and the interrupt of the second batch
    dma_mode = DMA_PLENTY;
    for (int i = 0; i < 2000 && !model.writes.exists(closing[1]); i++) @(posedge core_clk);
    if (!model.writes.exists(closing[1]))
      fail($sformatf("closing line %h of the second batch never written", closing[1]));
    for (int i = 0; i < 64 && irq_batch[lane] !== 1'b1; i++) @(posedge core_clk);
    if (irq_batch[lane] !== 1'b1) fail($sformatf("irq_batch[%0d] not raised by the second batch's closing line", lane));
    expect_register(column_register(lane, second, COL_BATCHES), earlier[1][0] + (first == second ? 2 : 1));
    write_register(REG_IRQ_STATUS, 32'(1 << lane));
    write_register(REG_IRQ_ENABLE, 32'h0);
    quiet();
  endtask

  task automatic run_column_batches();
    batch_pair(1, 0, LAST);
    batch_pair(3, LAST, 0);
    batch_pair(2, 0, 0);
  endtask

  initial begin
    string test;
    bit [31:0] seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(seed);
    model.trace = $test$plusargs("trace");
    for (int k = 0; k < LANES; k++) begin
      credits[k] = 0;
      initial_credits[k] = MAX_BEATS;
      lane_open[k] = 0;
      lane_paused[k] = 0;
      beats_sent[k] = 0;
      drop_pulses[k] = 0;
      stall_cycles[k] = 0;
      irq_rise_time[k] = 0;
    end
    foreach (next_seq[s]) next_seq[s] = 0;
    $display("run %s, core_clk %0.3f ns, host_clk %0.3f ns", test, core_period, host_period);
    power_on();
    // Sign-off lists eleven runs, so resets, columns and flush go on into the
    // cases of runs that it leaves out, with no reset between the parts.
    case (test)
      "workload": run_workload();
      "reorder": run_reorder();
      "batches": run_batches();
      "config": run_config();
      "resets": begin
        run_resets();
        // reset_irq takes each closing line's address from the base registers
        close_open_batches();
        set_bases(epoch);
        epoch++;
        dma_probe_release = 0;
        run_reset_irq();
      end
      "overlap": run_overlap();
      "errors": run_errors();
      "backpressure": run_backpressure();
      "columns": begin
        run_columns();
        close_open_batches();
        run_column_batches();
        run_egress_disable();
      end
      "flush": begin
        run_flush();
        run_flush_counts();
        drain();
        run_flush_status();
        flush_drops_every_lane();
        flush_window_cut();
      end
      "stall": run_stall();
      "flush_order": run_flush_order();
      "flush_status": run_flush_status();
      "flush_counts": run_flush_counts();
      "egress_disable": run_egress_disable();
      "reset_irq": run_reset_irq();
      "column_batches": run_column_batches();
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_run();
    $display("run %s: %0d lines checked, %0d errors, %0d core cycles", test, model.lines_checked, error_count,
             core_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #50us;
    fail("watchdog: the run did not finish within 50 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
