// Gray-coded count into another clock domain, one synchronizer per bit
module rxc_gray_sync #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_seen;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    rxc_sync u_sync (
      .clk (clk),
      .d   (gray[i]),
      .q   (gray_seen[i])
    );
  end

  // Gray to binary
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      binary[i] = ^(gray_seen >> i);
    end
  end

endmodule
