// Holding buffer of one lane. It takes up to four beats a cycle at its tail
// and lets one beat a cycle leave from its head, to the lane's feed register,
// to the configuration decoder or, for a dropped fragment, nowhere. While the
// buffer is empty the head is slot 0 of the ingress register itself. Each
// beat's credit goes out on rx_credit in the same cycle as the beat sits in
// the feed register, so the feed register adds nothing to the credit loop.
module rxc_holding_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [2:0]   word_count,
  input  logic [130:0] word_head,
  input  logic [130:0] word_rotated [4],
  output logic [1:0]   tail,

  output logic         config_request,
  input  logic         config_grant,
  output logic [80:0]  config_packet,

  input  logic         lane_ready,
  input  logic         lane_hold,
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
  logic         leave;
  logic         hold;
  logic         ready;
  logic [3:0]   owed;
  logic         pulse;

  // Entry e takes slot e - tail of the word, which the dispatcher has
  // already rotated into bank e mod 4.
  assign tail = write_pointer[1:0];

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [2:0]   slot;
    logic         load;
    logic         entry_clk;
    logic [130:0] stored;

    assign slot = 3'(e) - write_pointer[2:0];
    assign load = word_valid && (slot < word_count);

    rxc_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= word_rotated[e % 4];
    end

    assign entry[e] = stored;
  end

  // head of the buffer
  assign empty = write_pointer == read_pointer;
  assign head = empty ? word_head : entry[read_pointer[2:0]];
  assign head_valid = !empty || word_valid;
  assign head_sof = head[128];
  assign head_drop = head[129];
  assign head_config = head[130];
  assign starts_fragment = head_sof && !head_drop && !head_config;

  // A held lane stops only the next start of a fragment; continuation beats,
  // dropped beats and configuration packets still leave.
  assign config_request = head_valid && head_config;
  assign leave = head_valid && !(starts_fragment && hold) && (!head_config || config_grant);
  assign config_packet = {head[111:64], head[41:10], head[1]};

  // Credits owed are the 8 of the reset plus any earned while those are
  // still going out; one pulse per cycle at most.
  assign pulse = leave || (ready && owed != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      hold <= 1'b0;
      ready <= 1'b0;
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
      ready <= lane_ready;
      in_valid <= leave && !head_drop && !head_config;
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
