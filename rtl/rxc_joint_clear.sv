// Joint clear of the state that crosses between core_clk and host_clk. The
// core side raises a request while it is in reset and sees the host domain
// in reset too, holds it until the acknowledge comes back, and then waits
// for the acknowledge to fall. Each side keeps its crossing state cleared,
// and its staging and mailbox idle, for as long as it sees the handshake.
module rxc_joint_clear (
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic host_clk,
  input  logic host_reset_n,
  output logic host_reset_seen_n,
  output logic core_clear,
  output logic core_ready,
  output logic host_clear,
  output logic host_ready
);

  logic request;
  logic releasing;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;

  // synchronizers
  rxc_sync u_host_reset_sync (
    .clk (core_clk),
    .d   (host_reset_n),
    .q   (host_reset_seen_n)
  );

  rxc_sync u_acknowledge_sync (
    .clk (core_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  rxc_sync u_request_sync (
    .clk (host_clk),
    .d   (request),
    .q   (request_seen)
  );

  // Core side. These flops have no reset of their own: both resets held
  // together force the request, which is what makes the handshake converge
  // from any power-on state. A reset of one domain alone leaves them alone.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n && !host_reset_seen_n) begin
      request <= 1'b1;
      releasing <= 1'b0;
    end else if (request) begin
      if (acknowledge_seen) begin
        request <= 1'b0;
        releasing <= 1'b1;
      end
    end else if (!acknowledge_seen) begin
      releasing <= 1'b0;
    end
  end

  assign core_clear = request | releasing;
  assign core_ready = !core_clear;

  // host side
  always_ff @(posedge host_clk) begin
    acknowledge <= request_seen;
    host_ready <= !(request_seen | acknowledge);
  end

  assign host_clear = request_seen | acknowledge;

endmodule
