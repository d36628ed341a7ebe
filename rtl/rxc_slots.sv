// Slot manager. A 64-bit free set feeds a find-first allocator whose next
// slot is ready in a flop before the header arrives. Each slot keeps its tag
// (sender, sequence[6:0]) for the release lookup, and kept, complete and bad
// bits. Frees of one cycle reach the allocator in the next, and the free
// count follows the free set exactly.
module rxc_slots
  import rxc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              take,
  input  logic [5:0]        take_sender,
  input  logic [6:0]        take_seq,
  output logic [5:0]        next_slot,
  output logic [SLOTS-1:0]  slot_free,
  output logic [6:0]        free_count,

  input  logic              done_valid,
  input  logic [5:0]        done_slot,
  input  logic              cut_valid,
  input  logic [5:0]        cut_slot,
  input  logic              keep_valid,
  input  logic [5:0]        keep_slot,

  input  logic              drop_valid,
  input  logic [5:0]        drop_slot,
  input  logic              release_valid,
  input  logic [5:0]        release_slot,
  input  logic              bad_valid,
  input  logic [5:0]        bad_slot,
  input  logic              flush_free,
  input  logic [5:0]        flush_sender,
  input  logic [4:0]        flush_count,
  output logic [4:0]        flush_cut,

  input  logic              lookup_valid,
  input  logic [5:0]        lookup_sender,
  input  logic [6:0]        lookup_seq,
  output logic [5:0]        lookup_slot,

  input  logic [5:0]        query_slot,
  output logic              query_complete,
  output logic              query_bad
);

  logic [SLOTS-1:0] free_q;
  logic [SLOTS-1:0] kept_q;
  logic [SLOTS-1:0] complete_q;
  logic [SLOTS-1:0] bad_q;

  // event masks
  logic [SLOTS-1:0] take_mask;
  logic [SLOTS-1:0] done_mask;
  logic [SLOTS-1:0] cut_mask;
  logic [SLOTS-1:0] keep_mask;
  logic [SLOTS-1:0] drop_mask;
  logic [SLOTS-1:0] release_mask;
  logic [SLOTS-1:0] bad_mask;
  logic [SLOTS-1:0] flush_mask;
  logic [SLOTS-1:0] match;

  // One-hot masks by compare rather than shift, so that an unknown slot
  // number under a low valid gives a zero mask in four-state simulation too.
  for (genvar i = 0; i < SLOTS; i++) begin : g_mask
    assign take_mask[i] = take & (next_slot == 6'(i));
    assign done_mask[i] = done_valid & (done_slot == 6'(i));
    assign cut_mask[i] = cut_valid & (cut_slot == 6'(i));
    assign keep_mask[i] = keep_valid & (keep_slot == 6'(i));
    assign drop_mask[i] = drop_valid & (drop_slot == 6'(i));
    assign release_mask[i] = release_valid & (release_slot == 6'(i));
    assign bad_mask[i] = bad_valid & (bad_slot == 6'(i));
  end

  // tag rows, loaded when their slot is taken
  for (genvar i = 0; i < SLOTS; i++) begin : g_tag
    logic       gated_clk;
    logic [5:0] sender;
    logic [6:0] seq;

    rxc_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_mask[i]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      sender <= take_sender;
      seq <= take_seq;
    end

    assign match[i] = lookup_valid & kept_q[i] & (sender == lookup_sender) & (seq == lookup_seq);
    assign flush_mask[i] = flush_free & kept_q[i] & (sender == flush_sender);
  end

  // per-slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      kept_q <= '0;
      complete_q <= '0;
      bad_q <= '0;
    end else begin
      free_q <= (free_q & ~take_mask) | drop_mask | release_mask | bad_mask | flush_mask;
      kept_q <= (kept_q | keep_mask) & ~release_mask & ~bad_mask & ~flush_mask;
      complete_q <= (complete_q & ~take_mask) | done_mask | cut_mask;
      bad_q <= (bad_q & ~take_mask) | cut_mask;
    end
  end

  assign slot_free = free_q;

  // Slots that a flush frees after a cut made them bad. Their fragments are
  // already counted as framing drops, so the flush leaves them out of its
  // own count. The sum is spread over two cycles, per group of eight and
  // then in total, to keep it off the cycle of the apply.
  logic [SLOTS-1:0] flush_bad;
  // Packed, so that synthesis keeps each group as plain flops under its own
  // name. As an unpacked array it became a memory of two widened words, and
  // the register proof then paired the bits with the wrong groups.
  logic [7:0][3:0]  bad_group;
  logic [4:0]       bad_pair [4];
  logic [5:0]       bad_half [2];

  assign flush_bad = flush_mask & bad_q;

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i + 1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  always_ff @(posedge clk) begin
    if (flush_free) begin
      for (int g = 0; g < 8; g++) begin
        bad_group[g] <= ones(flush_bad[8*g +: 8]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bad_pair[i] = {1'b0, bad_group[2*i]} + {1'b0, bad_group[2*i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      bad_half[i] = {1'b0, bad_pair[2*i]} + {1'b0, bad_pair[2*i + 1]};
    end
  end

  always_ff @(posedge clk) begin
    flush_cut <= 5'(bad_half[0] + bad_half[1]);
  end

  // free count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'(SLOTS);
    end else begin
      free_count <= free_count - 7'(take) + 7'(drop_valid) + 7'(release_valid) + 7'(bad_valid) + (flush_free ? 7'(flush_count) : 7'd0);
    end
  end

  // Find-first in two levels of eight, so the allocator loop stays shallow.
  // The slot taken this cycle is excluded; frees of this cycle wait a cycle.
  logic [SLOTS-1:0] candidates;
  logic [7:0]       group_any;
  logic [2:0]       group_first [8];
  logic [2:0]       first_group;
  logic [5:0]       first_slot;

  assign candidates = free_q & ~take_mask;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |candidates[8*g +: 8];
      group_first[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (candidates[8*g + b]) begin
          group_first[g] = 3'(b);
        end
      end
    end
    first_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 3'(g);
      end
    end
  end

  assign first_slot = {first_group, group_first[first_group]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= '0;
    end else begin
      next_slot <= first_slot;
    end
  end

  // release lookup
  always_comb begin
    lookup_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (match[i]) begin
        lookup_slot = lookup_slot | 6'(i);
      end
    end
  end

  assign query_complete = complete_q[query_slot];
  assign query_bad = bad_q[query_slot];

  // Slot accounting, judged once the reset has acted. rst_n here comes from
  // the lane's pin flop, which a simulation may start at 1 with the slot
  // flags at random; reset_seen has an initial value and only these
  // assertions read it, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A flush apply frees exactly the slots its clear counted in the bitmap.
  // One more means it freed a slot that the release engine still holds.
  logic [6:0] flush_total;

  always_comb begin
    flush_total = '0;
    for (int i = 0; i < SLOTS; i++) begin
      flush_total = flush_total + 7'(flush_mask[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!take || free_q[next_slot]);
      assert ((match & (match - SLOTS'(1))) == '0);
      assert (!flush_free || flush_total == 7'(flush_count));
    end
  end

endmodule
