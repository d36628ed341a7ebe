// Reorder buffer: four banks of two 128x64 macros side by side, bank slot[5:4]
module rxc_reorder (
  input  logic         clk,

  input  logic         write,
  input  logic [5:0]   write_slot,
  input  logic [2:0]   write_beat,
  input  logic [127:0] write_data,

  input  logic         read,
  input  logic [5:0]   read_slot,
  input  logic [2:0]   read_beat,
  output logic [127:0] read_data
);

  logic [127:0] bank_data [4];
  logic [1:0]   read_bank;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      rxc_sram_128x64 u_macro (
        .wclk  (clk),
        .wen   (write && write_slot[5:4] == 2'(b)),
        .waddr ({write_slot[3:0], write_beat}),
        .wdata (write_data[64*h +: 64]),
        .rclk  (clk),
        .ren   (read && read_slot[5:4] == 2'(b)),
        .raddr ({read_slot[3:0], read_beat}),
        .rdata (bank_data[b][64*h +: 64])
      );
    end
  end

  // bank of the beat on the macro outputs
  always_ff @(posedge clk) begin
    if (read) begin
      read_bank <= read_slot[5:4];
    end
  end

  assign read_data = bank_data[read_bank];

endmodule
