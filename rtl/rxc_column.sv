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
  input  logic [3:0]   validity_merge,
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

  // validity bytes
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

    if (index < 4) begin : g_spill
      assign next = validity_merge[index] ? validity_spill[8*index +: 8] : validity_new[8*(index%16) +: 8];
    end else begin : g_plain
      assign next = validity_new[8*(index%16) +: 8];
    end

    always_ff @(posedge gated_clk) begin
      stored <= next;
    end

    assign validity_line[8*index +: 8] = stored;
  end

endmodule
