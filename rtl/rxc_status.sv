// Host events into core_clk, and the interrupt, status and release-hold flops
module rxc_status
  import rxc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clear,
  input  logic        core_ready,
  input  logic        host_reset_seen_n,

  input  logic [COLUMNS-1:0] batch_toggle [4],
  input  logic [COLUMNS-1:0] batch_lost_toggle [4],
  input  logic [3:0]  batch_old_toggle,
  input  logic [3:0]  loss_toggle,
  output logic [3:0]  batch_event,
  output logic        loss_event,
  output logic [COLUMNS-1:0] batch_written [4],
  output logic [COLUMNS-1:0] batch_lost [4],

  input  logic [3:0]  irq_status,
  input  logic [3:0]  irq_enable,
  input  logic [11:0] error_cause,
  input  logic [11:0] error_enable,
  input  logic [3:0]  drop_event,
  input  logic [3:0]  lane_stall,

  output logic [3:0]  irq_batch,
  output logic        irq_error,
  output logic [3:0]  sts_drop,
  output logic [3:0]  sts_stall,
  output logic [3:0]  rel_hold
);

  logic [COLUMNS-1:0] batch_seen [4];
  logic [COLUMNS-1:0] batch_previous [4];
  logic [COLUMNS-1:0] column_event [4];
  logic [COLUMNS-1:0] lost_seen [4];
  logic [COLUMNS-1:0] lost_previous [4];
  logic [COLUMNS-1:0] lost_event [4];
  logic [3:0] old_seen;
  logic [3:0] old_previous;
  logic [3:0] old_event;
  logic [3:0] loss_seen;
  logic [3:0] loss_previous;

  // toggle synchronizers, one per column for the batch ends
  for (genvar k = 0; k < 4; k++) begin : g_lane
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      rxc_sync u_batch_sync (
        .clk (clk),
        .d   (batch_toggle[k][c]),
        .q   (batch_seen[k][c])
      );

      rxc_sync u_lost_sync (
        .clk (clk),
        .d   (batch_lost_toggle[k][c]),
        .q   (lost_seen[k][c])
      );
    end

    rxc_sync u_old_sync (
      .clk (clk),
      .d   (batch_old_toggle[k]),
      .q   (old_seen[k])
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
    for (int k = 0; k < 4; k++) begin
      if (core_clear) begin
        batch_previous[k] <= '0;
        lost_previous[k] <= '0;
      end else begin
        batch_previous[k] <= batch_seen[k];
        lost_previous[k] <= lost_seen[k];
      end
    end
    if (core_clear) begin
      loss_previous <= '0;
      old_previous <= '0;
    end else begin
      loss_previous <= loss_seen;
      old_previous <= old_seen;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      column_event[k] = (batch_seen[k] ^ batch_previous[k]) & {COLUMNS{core_ready}};
      lost_event[k] = (lost_seen[k] ^ lost_previous[k]) & {COLUMNS{core_ready}};
      old_event[k] = (old_seen[k] ^ old_previous[k]) & core_ready;
      batch_event[k] = column_event[k] != '0 || old_event[k];
    end
  end

  assign loss_event = (loss_seen ^ loss_previous) != '0 && core_ready;

  // batch ends written or lost, to the lanes; a batch of before the last
  // core reset raises only the interrupt
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        batch_written[k] <= '0;
        batch_lost[k] <= '0;
      end else begin
        batch_written[k] <= column_event[k];
        batch_lost[k] <= lost_event[k];
      end
    end
  end

  // output flops by their pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_batch <= '0;
      irq_error <= 1'b0;
      sts_drop <= '0;
      sts_stall <= '0;
    end else begin
      irq_batch <= irq_status & irq_enable;
      irq_error <= (error_cause & error_enable) != '0;
      sts_drop <= drop_event;
      sts_stall <= lane_stall;
    end
  end

  // A release-hold flop for each lane, placed by its pin. Synthesis would
  // merge the four, so each one is kept.
  for (genvar k = 0; k < 4; k++) begin : g_release_hold
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        rel_hold[k] <= 1'b1;
      end else begin
        rel_hold[k] <= !host_reset_seen_n || !core_ready;
      end
    end
  end

endmodule
