// Shift simulation of the top's netlist with the lanes' netlist beneath it:
// all 36 chains shift at once, each on its own clock, and every one must hand
// its input to scan_out unchanged after as many cycles as it has flops.
`timescale 1ns/1ps

module rxc_top_scan_tb #(
  // stamps of the databases that the two netlists were written from
  parameter string LANE_DATABASE = "",
  parameter string TOP_DATABASE = ""
);
  import scan_chain_pkg::*;

  localparam int CHAINS = 36;
  localparam int LANES = 4;
  localparam int LANE_CHAINS = 8;

  logic         core_clk = 1'b0;
  logic         host_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         host_rst_n = 1'b0;
  logic         scan_en = 1'b1;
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

  // Tester clocks of 10 ns and 12 ns. Their rising edges never meet, so a
  // chain that strays into the other domain loses bits.
  always #5 core_clk = ~core_clk;

  initial begin
    #2;
    forever #6 host_clk = ~host_clk;
  end

  chain_t chains [int];
  bits_t  patterns [CHAINS];
  tally_t tallies [CHAINS];

  // Cycle m of a domain drives bit m of each of its chains at the falling
  // edge, and a chain of length L shows it at the falling edge of cycle m + L.
  // Functional inputs of the domain toggle at random all along.
  task automatic shift_domain(input bit host, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        if (host)
          @(negedge host_clk);
        else
          @(negedge core_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int bit_index = cycle - chains[chain].length;
        if (chains[chain].clock != (host ? "host_clk" : "core_clk"))
          continue;
        if (bit_index >= 0 && bit_index < WINDOW)
          tallies[chain] = compare(tallies[chain], patterns[chain][bit_index], scan_out[chain], bit_index);
        scan_in[chain] = patterns[chain][cycle];
      end
      if (host) begin
        host_rst_n = 1'($urandom);
        tx_credit = 1'($urandom);
      end else begin
        core_rst_n = 1'($urandom);
        rx_valid = 1'($urandom);
        rx_lane = 2'($urandom);
        for (int word = 0; word < 16; word++)
          rx_data[32 * word +: 32] = $urandom;
        rx_beat_valid = 4'($urandom);
        rx_sof = 4'($urandom);
      end
    end
  endtask

  initial begin
    string lane_path;
    string top_path;
    int    errors = 0;
    int    failed = 0;
    int    core_longest = 0;
    int    host_longest = 0;

    if (!$value$plusargs("lane_chains=%s", lane_path) || !$value$plusargs("top_chains=%s", top_path)) begin
      $display("SCAN ERROR: no +lane_chains=<file> or +top_chains=<file>");
      errors++;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        errors += read_chains(lane_path, LANE_CHAINS * lane, LANE_DATABASE, chains);
      errors += read_chains(top_path, 0, TOP_DATABASE, chains);
    end

    foreach (chains[index]) begin
      if (index < 0 || index >= CHAINS) begin
        $display("SCAN ERROR: chain %0d is not a port of the top", index);
        errors++;
      end else if (chains[index].clock != "core_clk" && chains[index].clock != "host_clk") begin
        $display("SCAN ERROR: chain %0d on unknown clock %s", index, chains[index].clock);
        errors++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chains.exists(chain))
        chains[chain] = '{listed: 1'b0, length: 0, clock: "", tail: ""};
      if (chains[chain].clock == "core_clk" && chains[chain].length > core_longest)
        core_longest = chains[chain].length;
      if (chains[chain].clock == "host_clk" && chains[chain].length > host_longest)
        host_longest = chains[chain].length;
      tallies[chain] = '{compared: 0, mismatches: 0, inverted: 0, first: -1};
    end
    for (int chain = 0; chain < CHAINS; chain++)
      patterns[chain] = make_pattern(chain, (core_longest > host_longest ? core_longest : host_longest) + WINDOW);

    fork
      shift_domain(1'b0, core_longest + WINDOW);
      shift_domain(1'b1, host_longest + WINDOW);
    join

    for (int chain = 0; chain < CHAINS; chain++)
      if (!report(chain, chains[chain], tallies[chain]))
        failed++;
    $display("FIGURE shift_cycles core_clk %0d host_clk %0d", core_longest + WINDOW, host_longest + WINDOW);
    if (errors == 0 && failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains failed, %0d listing errors", failed, errors);
    $finish;
  end

endmodule
