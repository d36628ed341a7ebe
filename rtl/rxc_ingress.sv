// Ingress register at the pins and the dispatcher behind it. Each registered
// word is marked for its lane, and every beat gets three flags for the
// holding buffer: start of fragment, dropped and configuration packet. A
// header whose sender[1:0] differs from rx_lane drops its fragment up to the
// next start of fragment of that lane, so the drop state is kept per lane.
// The beats leave unrotated: each holding buffer turns them to its own tail
// position by its own write pointer, above its lane, so that no rotation
// stands at the die center where the beats' trunks start (design review,
// finding L4). The ingress keeps its own copy of each buffer's write
// pointer, advanced by the same word counts, so that it needs nothing from
// the buffers, which stand above their lanes up to 500 um away. From that
// copy and the rx_ pins it decides, a cycle ahead, which of a buffer's eight
// entries take the word that is entering the ingress register, and
// registers those loads: an entry's clock gate then has the whole cycle for
// the run across the strip.
module rxc_ingress
  import rxc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rx_valid,
  input  logic [1:0]   rx_lane,
  input  logic [511:0] rx_data,
  input  logic [3:0]   rx_beat_valid,
  input  logic [3:0]   rx_sof,

  output logic [3:0]   word_valid,
  output logic [2:0]   word_count,
  output logic [7:0]   load [4],
  output logic [130:0] word_head,
  output logic [130:0] word_beat [4],

  output logic [3:0]   mismatch,
  output logic [2:0]   mismatch_count
);

  logic [511:0] word_data;
  logic [3:0]   word_sof;
  logic [3:0]   word_drop;
  logic [3:0]   word_config;
  logic         valid_q;
  logic [1:0]   lane_q;
  logic [3:0]   beat_valid_q;
  logic [3:0]   sof_q;
  logic [3:0]   dropping;
  logic [3:0]   beat_mismatch;
  logic         last_dropping;
  logic [2:0]   lane_pointer [4];
  logic [2:0]   rx_count;
  logic [2:0]   pointer_next [4];

  // ingress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      lane_q <= '0;
      beat_valid_q <= '0;
      sof_q <= '0;
    end else begin
      valid_q <= rx_valid;
      lane_q <= rx_lane;
      beat_valid_q <= rx_beat_valid;
      sof_q <= rx_sof;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= rx_data;
  end

  // valid slots, contiguous from slot 0
  always_comb begin
    if (!beat_valid_q[0]) begin
      word_count = 3'd0;
    end else if (!beat_valid_q[1]) begin
      word_count = 3'd1;
    end else if (!beat_valid_q[2]) begin
      word_count = 3'd2;
    end else if (!beat_valid_q[3]) begin
      word_count = 3'd3;
    end else begin
      word_count = 3'd4;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      word_valid[k] = valid_q && (lane_q == 2'(k)) && (word_count != 3'd0);
    end
  end

  // sender check and drop state, slot by slot
  always_comb begin
    last_dropping = dropping[lane_q];
    for (int s = 0; s < 4; s++) begin
      word_sof[s] = valid_q && sof_q[s] && (3'(s) < word_count);
      beat_mismatch[s] = word_sof[s] && (word_data[128 * s + HDR_SENDER_LSB +: 2] != lane_q);
      if (word_sof[s]) begin
        last_dropping = beat_mismatch[s];
      end
      word_drop[s] = last_dropping;
      word_config[s] = word_sof[s] && !beat_mismatch[s] && (word_data[128 * s +: 2] == KIND_CFG_WRITE || word_data[128 * s +: 2] == KIND_CFG_READ);
    end
  end

  // Each buffer's write pointer, and the entries that take the next word:
  // entry e takes slot e - pointer when that slot is valid.
  always_comb begin
    if (!rx_beat_valid[0]) begin
      rx_count = 3'd0;
    end else if (!rx_beat_valid[1]) begin
      rx_count = 3'd1;
    end else if (!rx_beat_valid[2]) begin
      rx_count = 3'd2;
    end else if (!rx_beat_valid[3]) begin
      rx_count = 3'd3;
    end else begin
      rx_count = 3'd4;
    end
    for (int k = 0; k < LANES; k++) begin
      pointer_next[k] = word_valid[k] ? lane_pointer[k] + word_count : lane_pointer[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n) begin
        lane_pointer[k] <= '0;
        load[k] <= '0;
      end else begin
        lane_pointer[k] <= pointer_next[k];
        for (int e = 0; e < 8; e++) begin
          load[k][e] <= rx_valid && (rx_lane == 2'(k)) && (3'(e) - pointer_next[k] < rx_count);
        end
      end
    end
  end

  // Beat with its flags, {config, drop, sof, data}
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      word_beat[s] = {word_config[s], word_drop[s], word_sof[s], word_data[128 * s +: 128]};
    end
  end

  assign word_head = word_beat[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= '0;
      mismatch <= '0;
      mismatch_count <= '0;
    end else begin
      if (word_valid != '0) begin
        dropping[lane_q] <= last_dropping;
      end
      mismatch <= word_valid & {4{beat_mismatch != '0}};
      mismatch_count <= 3'(beat_mismatch[0]) + 3'(beat_mismatch[1]) + 3'(beat_mismatch[2]) + 3'(beat_mismatch[3]);
    end
  end

endmodule
