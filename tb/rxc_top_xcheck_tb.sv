// Four-state check of the top's control outputs after each reset
`timescale 1ns/1ps

module rxc_top_xcheck_tb;
  import rxc_pkg::*;

  logic         core_clk = 1'b0;
  logic         host_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         host_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;
  logic         rx_valid = 1'b0;
  logic [1:0]   rx_lane = '0;
  logic [511:0] rx_data = '0;
  logic [3:0]   rx_beat_valid = '0;
  logic [3:0]   rx_sof = '0;
  logic [3:0]   rx_credit;
  logic         tx_valid;
  logic [47:6]  tx_addr;
  logic [511:0] tx_data;
  logic [63:0]  tx_be;
  logic         tx_credit = 1'b0;
  logic [3:0]   irq_batch;
  logic         irq_error;
  logic [3:0]   sts_drop;
  logic [3:0]   sts_stall;

  rxc_top dut (
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .core_rst_n    (core_rst_n),
    .host_rst_n    (host_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx_valid      (rx_valid),
    .rx_lane       (rx_lane),
    .rx_data       (rx_data),
    .rx_beat_valid (rx_beat_valid),
    .rx_sof        (rx_sof),
    .rx_credit     (rx_credit),
    .tx_valid      (tx_valid),
    .tx_addr       (tx_addr),
    .tx_data       (tx_data),
    .tx_be         (tx_be),
    .tx_credit     (tx_credit),
    .irq_batch     (irq_batch),
    .irq_error     (irq_error),
    .sts_drop      (sts_drop),
    .sts_stall     (sts_stall)
  );

  always begin
    #0.472 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  always begin
    #0.5 host_clk = 1'b1;
    #0.5 host_clk = 1'b0;
  end

  // checks start four cycles after each reset pin rises
  integer errors = 0;
  integer core_up = 0;
  integer host_up = 0;
  integer credits [0:3];
  integer writes = 0;
  integer tx_held = 0;

  always @(posedge core_clk) begin
    core_up = core_rst_n ? core_up + 1 : 0;
    if (core_up > 4 && ^{rx_credit, irq_batch, irq_error, sts_drop, sts_stall} === 1'bx) begin
      errors = errors + 1;
      if (errors < 20)
        $display("X at %0t: rx_credit %b irq_batch %b irq_error %b sts_drop %b sts_stall %b", $realtime,
                 rx_credit, irq_batch, irq_error, sts_drop, sts_stall);
    end
    for (int k = 0; k < 4; k++) if (core_rst_n && rx_credit[k] === 1'b1) credits[k] = credits[k] + 1;
  end

  always @(posedge host_clk) begin
    host_up = host_rst_n ? host_up + 1 : 0;
    if (host_up > 4 && (tx_valid !== 1'b0 && tx_valid !== 1'b1 || tx_valid === 1'b1 && ^{tx_addr, tx_be} === 1'bx)) begin
      errors = errors + 1;
      if (errors < 20) $display("X at %0t: tx_valid %b tx_addr %h tx_be %h", $realtime, tx_valid, tx_addr, tx_be);
    end
    if (tx_valid === 1'b1) begin
      writes = writes + 1;
      tx_held = tx_held - 1;
    end
    tx_credit <= host_up > 4 && tx_held < 16;
    if (host_up > 4 && tx_held < 16) tx_held = tx_held + 1;
    if (!host_rst_n) tx_held = 0;
  end

  // one word on lane 0, taken once the lane holds its credits
  task automatic send(input logic [127:0] beat);
    while (credits[0] == 0) @(posedge core_clk);
    @(posedge core_clk);
    rx_valid <= 1'b1;
    rx_lane <= 2'd0;
    rx_data <= {384'd0, beat};
    rx_beat_valid <= 4'b0001;
    rx_sof <= 4'b0001;
    credits[0] = credits[0] - 1;
    @(posedge core_clk);
    rx_valid <= 1'b0;
    rx_beat_valid <= 4'b0000;
    rx_sof <= 4'b0000;
  endtask

  task automatic traffic();
    logic [127:0] beat;
    while (credits[0] != MAX_BEATS) @(posedge core_clk);

    // read of ID, a data fragment ending its batch, a batch close
    beat = '0;
    beat[1:0] = KIND_CFG_READ;
    beat[111:64] = 48'h0F00_0000_0000;
    send(beat);
    beat = '0;
    beat[1:0] = KIND_DATA;
    beat[44] = 1'b1;
    beat[52:45] = 8'd3;
    beat[60:53] = 8'd1;
    beat[103:96] = 8'hA5;
    beat[127:120] = 8'h01;
    send(beat);
    beat = '0;
    beat[1:0] = KIND_CFG_WRITE;
    beat[41:10] = 32'h0000_420C;
    beat[66:64] = 3'b111;
    send(beat);
    repeat (400) @(posedge core_clk);
  endtask

  initial begin
    for (int k = 0; k < 4; k++) credits[k] = 0;
    repeat (24) @(posedge host_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    traffic();

    // core reset alone
    @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int k = 0; k < 4; k++) credits[k] = 0;
    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    traffic();

    // host reset alone
    @(negedge host_clk);
    host_rst_n = 1'b0;
    repeat (20) @(posedge host_clk);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    traffic();

    if (writes == 0) begin
      errors = errors + 1;
      $display("no write seen on tx");
    end
    if (errors == 0) $display("XCHECK PASS: %0d writes, no unknown control output", writes);
    else $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

  initial begin
    #20us;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
