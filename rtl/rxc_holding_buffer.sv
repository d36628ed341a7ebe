// Holding buffer of one lane. It takes up to four beats a cycle at its tail
// and lets one beat a cycle leave from its head, to the lane's feed register,
// to the configuration queue or, for a dropped or discarded fragment,
// nowhere. While the buffer is empty the head is slot 0 of the ingress
// register itself. Each beat's credit goes out on rx_credit in the same
// cycle as the beat sits in the feed register, so the feed register adds
// nothing to the credit loop.
//
// The buffer stands above its lane, away from the ingress at the die center,
// so nothing that it decides goes back to the center in the same cycle: the
// ingress sends the word's beats unrotated, which this buffer turns by its
// own write pointer, and sends each entry's load from a flop (an assertion
// below compares each load with this buffer's own pointer), and a
// configuration packet leaves the head into a two-entry queue of its own.
// The decoder sees the queue's count from its flop and answers with a grant
// from its own flop, which takes the queue's head in that cycle; so each of
// the two crosses the strip once a cycle, and two entries with the grant let
// into the full test keep one packet a cycle going.
module rxc_holding_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [2:0]   word_count,
  input  logic [7:0]   load,
  input  logic [130:0] word_head,
  input  logic [130:0] word_beat [4],

  output logic [1:0]   config_count,
  input  logic         config_grant,
  output logic [80:0]  config_packet,

  input  logic         lane_ready,
  input  logic         lane_hold,
  input  logic         lane_full,
  input  logic         egress_enable,
  output logic         discard_event,
  output logic         in_valid,
  output logic         in_sof,
  output logic [127:0] in_data,
  output logic         credit
);

  // beat with its flags: {config, drop, sof, data}
  logic [130:0] entry [8];
  logic [130:0] head;
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic         empty;
  logic         head_valid;
  logic         head_sof;
  logic         head_drop;
  logic         head_config;
  logic         starts_fragment;
  logic         to_lane;
  logic         leave;
  logic         hold;
  logic         full;
  logic         enabled;
  logic         discard_start;
  logic         discard_beat;
  logic         discarding;
  logic         ready;
  logic [3:0]   owed;
  logic         pulse;
  logic [80:0]  queue [2];
  logic [1:0]   queue_count;
  logic         queue_write;
  logic         queue_read;
  logic         queue_full;
  logic         queue_push;

  // Entry e takes slot e - pointer of the word, when the dispatcher's
  // registered load says so; bank e mod 4 turns the beats by the low bits
  // of the write pointer, here above the lane (design review, finding L4).
  // Each entry has a clock gate for every quarter of its bits, since its
  // bits stand in a row across the lane's width.
  logic [130:0] word_rotated [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      word_rotated[b] = word_beat[2'(b) - write_pointer[1:0]];
    end
  end

  // The loads are judged once the reset has acted: a gate-level run may
  // start rst_n at 1 with the pointers and loads at random. reset_seen has
  // an initial value and only these assertions read it, so synthesis drops
  // it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [2:0] slot;

    assign slot = 3'(e) - write_pointer[2:0];

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (load[e] == (word_valid && slot < word_count));
      end
    end

    for (genvar g = 0; g < 4; g++) begin : g_slice
      localparam int LOW = 33 * g;
      localparam int WIDTH = (g == 3) ? 131 - LOW : 33;
      logic             slice_clk;
      logic [WIDTH-1:0] stored;

      rxc_clock_gate u_gate (
        .clk       (clk),
        .enable    (load[e]),
        .scan_en   (scan_en),
        .gated_clk (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        stored <= word_rotated[e % 4][LOW +: WIDTH];
      end

      assign entry[e][LOW +: WIDTH] = stored;
    end
  end

  // head of the buffer
  assign empty = write_pointer == read_pointer;
  assign head = empty ? word_head : entry[read_pointer[2:0]];
  assign head_valid = !empty || word_valid;
  assign head_sof = head[128];
  assign head_drop = head[129];
  assign head_config = head[130];
  assign starts_fragment = head_sof && !head_drop && !head_config;
  assign to_lane = !head_drop && !head_config;

  // A held lane stops only the next start of a fragment; continuation beats,
  // dropped beats and configuration packets still leave, the last while the
  // configuration queue has room.
  //
  // With the egress disabled nothing releases slots, so a hold for want of
  // free slots (lane_full) would not end, and the buffer would keep its
  // credits: a configuration packet that enables the egress could never
  // enter. Such a held lane therefore discards the data fragment at the head
  // instead, every beat up to the next data start, while configuration
  // packets still leave to the decoder. Every other hold ends by itself
  // within a few cycles, and stops the start of a fragment as it does with
  // the egress enabled.
  assign queue_full = queue_count == 2'd2 && !config_grant;
  assign leave = head_valid && !(starts_fragment && hold && (enabled || !full)) && !(head_config && queue_full);
  assign queue_push = leave && head_config;
  assign discard_start = starts_fragment && hold && full && !enabled;
  assign discard_beat = head_sof ? discard_start : discarding;

  // The egress enable, synchronized in the top, takes a flop in each buffer.
  // Synthesis would merge the four, so each one is kept.
  (* keep *) always_ff @(posedge clk) enabled <= egress_enable;

  // configuration queue: packet fields {beat bits [111:64], header bits
  // [41:10], kind[1]}
  assign config_count = queue_count;
  assign config_packet = queue[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(config_grant);
      if (queue_push) begin
        queue_write <= !queue_write;
      end
      if (config_grant) begin
        queue_read <= !queue_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= {head[111:64], head[41:10], head[1]};
    end
  end

  // Credits owed are the 8 of the reset plus any earned while those are
  // still going out; one pulse per cycle at most.
  assign pulse = leave || (ready && owed != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      hold <= 1'b0;
      full <= 1'b0;
      ready <= 1'b0;
      discarding <= 1'b0;
      discard_event <= 1'b0;
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      owed <= 4'd8;
      credit <= 1'b0;
    end else begin
      if (word_valid) begin
        write_pointer <= write_pointer + 4'(word_count);
      end
      if (leave) begin
        read_pointer <= read_pointer + 4'd1;
      end
      hold <= lane_hold;
      full <= lane_full;
      ready <= lane_ready;
      if (leave && starts_fragment) begin
        discarding <= discard_start;
      end
      discard_event <= leave && discard_start;
      in_valid <= leave && to_lane && !discard_beat;
      in_sof <= head_sof;
      owed <= owed + 4'(leave) - 4'(pulse);
      credit <= pulse;
    end
  end

  // feed register, placed by the lane's input pins
  always_ff @(posedge clk) begin
    in_data <= head[127:0];
  end

endmodule
