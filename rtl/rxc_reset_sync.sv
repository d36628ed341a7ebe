// Reset synchronizer: asynchronous pin in, synchronous active-low reset out
module rxc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= rst_pin_n;
    rst_n <= meta;
  end

endmodule
