// Chain listing reader, shift patterns and per-chain checking for the shift benches
package scan_chain_pkg;

  // Compared bits per chain once its first input bit reaches scan_out
  localparam int unsigned WINDOW = 1024;

  typedef struct {
    bit    listed;
    int    length;
    string clock;
    string tail;
  } chain_t;

  // Reads the chain table and the flop lists of a chain listing into chains,
  // each listed chain index shifted by offset. A line that does not parse, a
  // flop count that differs from the table or a missing file is an error. A
  // listing whose database line is missing or names another database than
  // the netlist's is refused whole, so no chain of it is shifted.
  function automatic int read_chains(input string path, input int offset, input string database,
                                     ref chain_t chains[int]);
    int    file;
    int    errors = 0;
    int    counted [int];
    int    added [$];
    int    current = -1;
    string line;
    string listed_database = "";

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN ERROR: cannot open %s", path);
      return 1;
    end

    while ($fgets(line, file) > 0) begin
      int    index;
      int    length;
      string input_port;
      string output_port;
      string clock;
      string tail;

      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);

      if (line.len() == 0) begin
        current = -1;
      end else if (line[0] == "#") begin
        continue;
      end else if (line.len() > 9 && line.substr(0, 8) == "database ") begin
        string stamp;
        if ($sscanf(line, "database %s", stamp) != 1 || listed_database != "") begin
          $display("SCAN ERROR: %s: unparsed line '%s'", path, line);
          errors++;
        end else begin
          listed_database = stamp;
        end
      end else if (line.len() > 6 && line.substr(0, 5) == "chain ") begin
        if ($sscanf(line, "chain %d %s %s %s %d %s", index, input_port, output_port, clock, length, tail) != 6
            || input_port != $sformatf("scan_in[%0d]", index)
            || output_port != $sformatf("scan_out[%0d]", index)
            || length <= 0) begin
          $display("SCAN ERROR: %s: unparsed line '%s'", path, line);
          errors++;
        end else if (chains.exists(index + offset)) begin
          $display("SCAN ERROR: %s: chain %0d listed twice", path, index);
          errors++;
        end else begin
          chains[index + offset] = '{listed: 1'b1, length: length, clock: clock, tail: tail};
          added.push_back(index);
        end
      end else if (line.len() > 6 && line.substr(0, 5) == "flops ") begin
        if ($sscanf(line, "flops %d", current) != 1) begin
          $display("SCAN ERROR: %s: unparsed line '%s'", path, line);
          errors++;
          current = -1;
        end else begin
          counted[current] = 0;
        end
      end else if (current >= 0) begin
        counted[current]++;
      end else begin
        $display("SCAN ERROR: %s: unparsed line '%s'", path, line);
        errors++;
      end
    end
    $fclose(file);

    // The flop lists must agree with the table.
    if (added.size() == 0) begin
      $display("SCAN ERROR: %s: no chains listed", path);
      errors++;
    end
    foreach (added[entry]) begin
      int index = added[entry];
      if (!counted.exists(index)) begin
        $display("SCAN ERROR: %s: chain %0d has no flop list", path, index);
        errors++;
      end else if (counted[index] != chains[index + offset].length) begin
        $display("SCAN ERROR: %s: chain %0d lists %0d flops for length %0d",
                 path, index, counted[index], chains[index + offset].length);
        errors++;
      end
    end

    if (database == "") begin
      $display("SCAN ERROR: the bench was built without the database stamp of its netlist");
      errors++;
    end else if (listed_database != database) begin
      $display("SCAN ERROR: %s: listing of database %s, the netlist is of %s", path,
               listed_database == "" ? "(none given)" : listed_database, database);
      errors++;
    end
    if (database == "" || listed_database != database)
      foreach (added[entry])
        chains.delete(added[entry] + offset);
    return errors;
  endfunction

  typedef bit bits_t[];

  // Shift pattern of one chain: a run of twelve 0s and then twelve 1s in
  // every 200 bits, at a phase of its own, and pseudo-random bits between.
  function automatic bits_t make_pattern(input int chain, input int bits);
    bit [30:0] lfsr = 31'h2545_F491 ^ (31'(chain) * 31'h0019_660D) | 31'd1;
    bits_t pattern = new[bits];
    for (int cycle = 0; cycle < bits; cycle++) begin
      int phase = (cycle + 37 * chain) % 200;
      lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      if (phase < 12)
        pattern[cycle] = 1'b0;
      else if (phase < 24)
        pattern[cycle] = 1'b1;
      else
        pattern[cycle] = lfsr[0];
    end
    return pattern;
  endfunction

  // tally of one chain's output
  typedef struct {
    int compared;
    int mismatches;
    int inverted;
    int first;
  } tally_t;

  function automatic tally_t compare(input tally_t tally, input bit expected, input logic observed, input int bit_index);
    tally.compared++;
    if (observed !== expected) begin
      if (tally.mismatches == 0)
        tally.first = bit_index;
      tally.mismatches++;
      if (observed === ~expected)
        tally.inverted++;
    end
    return tally;
  endfunction

  // One line a chain; a chain passes when every bit of the window matched.
  function automatic bit report(input int index, input chain_t chain, input tally_t tally);
    bit passed = chain.listed && tally.compared == WINDOW && tally.mismatches == 0;
    if (!chain.listed)
      $display("chain %2d  not in the chain listing  FAIL", index);
    else if (passed)
      $display("chain %2d  %-8s length %5d  %-8s %5d bits compared, 0 mismatches  PASS",
               index, chain.clock, chain.length, chain.tail, tally.compared);
    else
      $display("chain %2d  %-8s length %5d  %-8s %5d bits compared, %0d mismatches (%0d inverted, first at bit %0d)  FAIL",
               index, chain.clock, chain.length, chain.tail, tally.compared, tally.mismatches,
               tally.inverted, tally.first);
    return passed;
  endfunction

endpackage
