// Shift simulation of the lane's netlist: every chain must hand its input to
// scan_out unchanged after as many cycles as it has flops.
`timescale 1ns/1ps

module rxc_lane_scan_tb #(
  // stamp of the database that the netlist was written from
  parameter string LANE_DATABASE = ""
);
  import scan_chain_pkg::*;

  localparam int CHAINS = 8;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b1;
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
  logic [7:0]   stg_free = '0;
  logic         rel_hold = 1'b0;
  logic [1:0]   batch_written = '0;
  logic [1:0]   batch_lost = '0;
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

  // tester clock of the shift mode, 10 ns
  always #5 core_clk = ~core_clk;

  // Functional inputs toggle at random through the shift, because scan_en
  // alone must steer every flop.
  task automatic scramble_inputs();
    rst_n = 1'($urandom);
    in_valid = 1'($urandom);
    in_sof = 1'($urandom);
    in_data = {$urandom, $urandom, $urandom, $urandom};
    cfg_valid = 1'($urandom);
    cfg_write = 1'($urandom);
    cfg_addr = 12'($urandom);
    cfg_wdata = $urandom;
    stg_free = 8'($urandom);
    rel_hold = 1'($urandom);
    batch_written = 2'($urandom);
    batch_lost = 2'($urandom);
  endtask

  chain_t chains [int];
  bits_t  patterns [CHAINS];
  tally_t tallies [CHAINS];

  initial begin
    string path;
    int    errors = 0;
    int    longest = 0;
    int    failed = 0;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN ERROR: no +chains=<scan_chains.txt>");
      errors++;
    end else begin
      errors += read_chains(path, 0, LANE_DATABASE, chains);
    end
    foreach (chains[index]) begin
      if (index < 0 || index >= CHAINS) begin
        $display("SCAN ERROR: chain %0d is not a port of the lane", index);
        errors++;
      end else if (chains[index].clock != "core_clk") begin
        $display("SCAN ERROR: chain %0d on %s, the lane has core_clk only", index, chains[index].clock);
        errors++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chains.exists(chain))
        chains[chain] = '{listed: 1'b0, length: 0, clock: "", tail: ""};
      if (chains[chain].length > longest)
        longest = chains[chain].length;
      tallies[chain] = '{compared: 0, mismatches: 0, inverted: 0, first: -1};
    end
    for (int chain = 0; chain < CHAINS; chain++)
      patterns[chain] = make_pattern(chain, longest + WINDOW);

    // Cycle m drives bit m on scan_in at the falling edge, and a chain of
    // length L shows it at the falling edge of cycle m + L.
    for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
      if (cycle > 0)
        @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int bit_index = cycle - chains[chain].length;
        if (chains[chain].listed && bit_index >= 0 && bit_index < WINDOW)
          tallies[chain] = compare(tallies[chain], patterns[chain][bit_index], scan_out[chain], bit_index);
        scan_in[chain] = patterns[chain][cycle];
      end
      scramble_inputs();
    end

    for (int chain = 0; chain < CHAINS; chain++)
      if (!report(chain, chains[chain], tallies[chain]))
        failed++;
    $display("FIGURE shift_cycles %0d", longest + WINDOW);
    if (errors == 0 && failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains failed, %0d listing errors", failed, errors);
    $finish;
  end

endmodule
