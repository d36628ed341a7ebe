// Line buffers of one column: values and validity gated per byte, offsets per word
module rxc_column (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [63:0]  value_enable,
  input  logic [14:0]  value_merge,
  input  logic [127:0] value_new,
  input  logic [119:0] value_spill,
  output logic [511:0] value_line,

  input  logic [15:0]  offset_enable,
  input  logic [2:0]   offset_merge,
  input  logic [127:0] offset_new,
  input  logic [95:0]  offset_spill,
  output logic [511:0] offset_line,

  input  logic [63:0]  validity_enable,
  input  logic         validity_write,
  input  logic [511:0] validity_from,
  input  logic         validity_merge,
  input  logic [127:0] validity_new,
  input  logic [31:0]  validity_spill,
  output logic [511:0] validity_line
);

  // value bytes
  for (genvar index = 0; index < 64; index++) begin : g_value
    logic       gated_clk;
    logic [7:0] next;
    logic [7:0] stored;

    rxc_clock_gate u_gate (
      .clk       (clk),
      .enable    (value_enable[index]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    if (index < 15) begin : g_spill
      assign next = value_merge[index] ? value_spill[8*index +: 8] : value_new[8*(index%16) +: 8];
    end else begin : g_plain
      assign next = value_new[8*(index%16) +: 8];
    end

    always_ff @(posedge gated_clk) begin
      stored <= next;
    end

    assign value_line[8*index +: 8] = stored;
  end

  // offset words
  for (genvar index = 0; index < 16; index++) begin : g_offset
    logic        gated_clk;
    logic [31:0] next;
    logic [31:0] stored;

    rxc_clock_gate u_gate (
      .clk       (clk),
      .enable    (offset_enable[index]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    if (index < 3) begin : g_spill
      assign next = offset_merge[index] ? offset_spill[32*index +: 32] : offset_new[32*(index%4) +: 32];
    end else begin : g_plain
      assign next = offset_new[32*(index%4) +: 32];
    end

    always_ff @(posedge gated_clk) begin
      stored <= next;
    end

    assign offset_line[32*index +: 32] = stored;
  end

  // Validity bytes are written from a bit position, so the bits below it in
  // the first byte keep their value unless a spill merge supplies them.
  for (genvar index = 0; index < 64; index++) begin : g_validity
    logic       gated_clk;
    logic [7:0] next;
    logic [7:0] stored;

    rxc_clock_gate u_gate (
      .clk       (clk),
      .enable    (validity_enable[index]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      localparam int POSITION = 8 * index + bit_index;
      logic take_new;

      assign take_new = validity_write & validity_from[POSITION];

      if (POSITION < 32) begin : g_spill
        assign next[bit_index] = take_new ? validity_new[POSITION%128] : validity_merge ? validity_spill[POSITION] : stored[bit_index];
      end else begin : g_plain
        assign next[bit_index] = take_new ? validity_new[POSITION%128] : stored[bit_index];
      end
    end

    always_ff @(posedge gated_clk) begin
      stored <= next;
    end

    assign validity_line[8*index +: 8] = stored;
  end

endmodule
