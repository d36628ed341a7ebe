// Round-robin arbiter with a one-hot grant in the cycle of the request
module rxc_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] preferred;
  logic [WIDTH-1:0] preferred_grant;
  logic [WIDTH-1:0] lowest_grant;

  // requests above the last winner go first
  assign preferred = request & above_last;
  assign preferred_grant = preferred & (~preferred + 1'b1);
  assign lowest_grant = request & (~request + 1'b1);
  assign grant = (preferred != '0) ? preferred_grant : lowest_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (grant != '0) begin
      above_last <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
