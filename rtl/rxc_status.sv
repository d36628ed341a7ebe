// Host events into core_clk, and the interrupt, status and release-hold flops
module rxc_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clear,
  input  logic        core_ready,
  input  logic        host_reset_seen_n,

  input  logic [3:0]  batch_toggle,
  input  logic [3:0]  loss_toggle,
  output logic [3:0]  batch_event,
  output logic        loss_event,

  input  logic [3:0]  irq_status,
  input  logic [3:0]  irq_enable,
  input  logic [10:0] error_cause,
  input  logic [10:0] error_enable,
  input  logic [3:0]  drop_event,
  input  logic [3:0]  lane_stall,

  output logic [3:0]  irq_batch,
  output logic        irq_error,
  output logic [3:0]  sts_drop,
  output logic [3:0]  sts_stall,
  output logic        rel_hold
);

  logic [3:0] batch_seen;
  logic [3:0] loss_seen;
  logic [3:0] batch_previous;
  logic [3:0] loss_previous;

  // toggle synchronizers
  for (genvar k = 0; k < 4; k++) begin : g_lane
    rxc_sync u_batch_sync (
      .clk (clk),
      .d   (batch_toggle[k]),
      .q   (batch_seen[k])
    );

    rxc_sync u_loss_sync (
      .clk (clk),
      .d   (loss_toggle[k]),
      .q   (loss_seen[k])
    );
  end

  // The previous values are crossing state: a core reset alone must not
  // turn a toggle that is already set into an event.
  always_ff @(posedge clk) begin
    if (core_clear) begin
      batch_previous <= '0;
      loss_previous <= '0;
    end else begin
      batch_previous <= batch_seen;
      loss_previous <= loss_seen;
    end
  end

  assign batch_event = (batch_seen ^ batch_previous) & {4{core_ready}};
  assign loss_event = (loss_seen ^ loss_previous) != '0 && core_ready;

  // output flops by their pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_batch <= '0;
      irq_error <= 1'b0;
      sts_drop <= '0;
      sts_stall <= '0;
      rel_hold <= 1'b1;
    end else begin
      irq_batch <= irq_status & irq_enable;
      irq_error <= (error_cause & error_enable) != '0;
      sts_drop <= drop_event;
      sts_stall <= lane_stall;
      rel_hold <= !host_reset_seen_n || !core_ready;
    end
  end

endmodule
