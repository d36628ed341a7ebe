// Four-state check of the lane's control outputs through reset and a burst of traffic
`timescale 1ns/1ps

module rxc_lane_xcheck_tb;
  import rxc_pkg::*;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         in_valid = 1'b0;
  logic         in_sof = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_ready;
  logic         in_hold;
  logic         in_full;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic         out_valid;
  logic         out_first;
  logic         out_last;
  logic [127:0] out_data;
  logic [7:0]   stg_free = 8'd128;
  logic         rel_hold = 1'b0;
  logic [COLUMNS-1:0] batch_written = '0;
  logic [COLUMNS-1:0] batch_lost = '0;
  logic         sts_drop;
  logic         sts_stall;
  logic         sts_error;

  rxc_lane dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_sof     (in_sof),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .in_hold    (in_hold),
    .in_full    (in_full),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_data   (out_data),
    .stg_free   (stg_free),
    .rel_hold   (rel_hold),
    .batch_written (batch_written),
    .batch_lost (batch_lost),
    .sts_drop   (sts_drop),
    .sts_stall  (sts_stall),
    .sts_error  (sts_error)
  );

  always begin
    #0.472 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  // Checks start four edges after rst_n rises: one for the lane's reset pin
  // flop, one for the reset itself and one for the output flops, plus one spare.
  integer errors = 0;
  integer up = 0;
  integer checked = 0;
  integer entries = 0;
  integer reads = 0;
  integer error_pulses = 0;
  integer drop_pulses = 0;
  integer stall_cycles = 0;
  logic [31:0] read_data;

  always @(posedge core_clk) begin
    up = rst_n ? up + 1 : 0;
    if (up > 4) begin
      checked = checked + 1;
      if (^{in_ready, in_hold, in_full, cfg_rvalid, out_valid, out_first, out_last, sts_drop, sts_stall, sts_error, scan_out} === 1'bx
          || cfg_rvalid === 1'b1 && ^cfg_rdata === 1'bx
          || out_valid === 1'b1 && ^out_data === 1'bx) begin
        errors = errors + 1;
        if (errors < 20)
          $display("X at %0t: in_ready %b in_hold %b in_full %b cfg_rvalid %b out_valid %b out_first %b out_last %b sts_drop %b sts_stall %b sts_error %b scan_out %b cfg_rdata %h out_data %h",
                   $realtime, in_ready, in_hold, in_full, cfg_rvalid, out_valid, out_first, out_last, sts_drop, sts_stall,
                   sts_error, scan_out, cfg_rdata, out_data);
      end
    end
    if (out_valid === 1'b1)
      entries = entries + 1;
    if (cfg_rvalid === 1'b1) begin
      reads = reads + 1;
      read_data = cfg_rdata;
    end
    error_pulses = error_pulses + (sts_error === 1'b1);
    drop_pulses = drop_pulses + (sts_drop === 1'b1);
    stall_cycles = stall_cycles + (sts_stall === 1'b1);
  end

  // Staging model: one entry drains a cycle, and stg_free lags what the
  // lane presented by three cycles.
  integer occupancy = 0;
  logic [2:0] presented = '0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      occupancy = 0;
      presented = '0;
    end else begin
      if (occupancy > 0)
        occupancy = occupancy - 1;
      occupancy = occupancy + presented[2];
      presented = {presented[1:0], out_valid === 1'b1};
    end
    stg_free <= 8'(STAGING_ENTRIES - occupancy);
  end

  // single-beat fragment of one value, three bytes long
  function automatic logic [127:0] fragment(input int sender, input int number, input bit batch_end);
    logic [127:0] beat = '0;
    beat[1:0] = KIND_DATA;
    beat[9:2] = 8'(sender << 2);
    beat[41:10] = 32'(number);
    beat[44] = batch_end;
    beat[52:45] = 8'd3;
    beat[60:53] = 8'd1;
    beat[119:96] = 24'(sender * 65536 + number);
    beat[127:120] = 8'h01;
    return beat;
  endfunction

  task automatic send(input logic [127:0] beat);
    @(negedge core_clk);
    while (in_hold !== 1'b0) @(negedge core_clk);
    in_valid = 1'b1;
    in_sof = 1'b1;
    in_data = beat;
    @(negedge core_clk);
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_data = '0;
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    integer reads_before;
    reads_before = reads;
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    if (!write) begin
      repeat (40) begin
        if (reads != reads_before)
          break;
        @(negedge core_clk);
      end
      if (reads == reads_before) begin
        errors = errors + 1;
        $display("no answer to the read of %h", address);
      end
    end
  endtask

  // Four senders in order, one pair swapped so that the reorder buffer holds
  // a fragment, and the last one ends the batch of column 0.
  task automatic traffic(output integer sent);
    sent = 0;
    access(1'b1, 12'h000, 32'h0001_0000);
    access(1'b1, 12'h008, 32'h0002_0000);
    access(1'b1, 12'h010, 32'h0003_0000);
    for (int number = 0; number < 6; number++) begin
      for (int sender = 0; sender < 4; sender++) begin
        if (sender == 2 && number == 2) begin
          send(fragment(sender, 3, 1'b0));
          send(fragment(sender, 2, 1'b0));
          sent = sent + 2;
        end else if (!(sender == 2 && number == 3)) begin
          send(fragment(sender, number, number == 5 && sender == 3));
          sent = sent + 1;
        end
      end
    end
    repeat (100) @(negedge core_clk);
  endtask

  task automatic check_released(input integer sent);
    access(1'b0, 12'h118, 32'd0);
    if (read_data !== 32'(sent)) begin
      errors = errors + 1;
      $display("RELEASED reads %h after %0d fragments", read_data, sent);
    end
    access(1'b0, 12'h11C, 32'd0);
  endtask

  initial begin
    integer sent;
    repeat (16) @(negedge core_clk);
    rst_n = 1'b1;
    while (in_ready !== 1'b1) @(negedge core_clk);
    traffic(sent);
    check_released(sent);

    // Flush sender 1 to sequence 100 and write FLUSH again at once, which
    // is refused if the first flush is still busy. The sender then goes on
    // from its new sequence.
    access(1'b1, 12'h200, 32'd100);
    access(1'b1, 12'h204, 32'd1);
    access(1'b1, 12'h204, 32'd1);
    read_data = 32'd1;
    for (int poll = 0; poll < 16 && read_data[0] !== 1'b0; poll++)
      access(1'b0, 12'h208, 32'd0);
    if (read_data[0] !== 1'b0) begin
      errors = errors + 1;
      $display("FLUSH_STATUS still busy: %h", read_data);
    end
    send(fragment(1, 100, 1'b0));

    // a fragment of sender 0 behind its window, which is dropped
    send(fragment(0, 0, 1'b0));
    repeat (40) @(negedge core_clk);
    check_released(sent + 1);
    access(1'b0, 12'h100, 32'd0);
    if (read_data !== 32'd1) begin
      errors = errors + 1;
      $display("DROP_WINDOW reads %h after one late fragment", read_data);
    end

    // reset with fragments in flight, then the burst again
    for (int number = 6; number < 10; number++)
      send(fragment(0, number, 1'b0));
    rst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    rst_n = 1'b1;
    while (in_ready !== 1'b1) @(negedge core_clk);

    // the burst again, with release held for 30 cycles in its midst
    fork
      traffic(sent);
      begin
        repeat (60) @(negedge core_clk);
        rel_hold = 1'b1;
        repeat (30) @(negedge core_clk);
        rel_hold = 1'b0;
      end
    join
    check_released(sent);

    if (entries == 0) begin
      errors = errors + 1;
      $display("no staging entry seen");
    end
    if (errors == 0)
      $display("XCHECK PASS: %0d cycles checked, %0d staging entries, %0d reads, %0d error pulses, %0d drop pulses, %0d stall cycles, no unknown control output",
               checked, entries, reads, error_pulses, drop_pulses, stall_cycles);
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20us;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
