// Change order B as cells for the routed top: the logic that
// eco/change_b.patch adds, with its ports on nets of the frozen netlist.
// Registers there have only an inverted output, so most inputs come in
// inverted (suffix _n) and synthesis absorbs the inversion. Bits 6 to 2 of
// each lane's published count come from the netlist's own Gray to binary
// chain, which holds them inverted.
module rxc_eco_b_cone (
  input  logic       host_clk,
  input  logic       host_reset,
  input  logic [3:0][6:2] published_seen_n,
  input  logic [3:0][6:2] records_read_n,
  input  logic       execute_n,
  input  logic       copy_write_n,
  input  logic       copy_host_n,
  input  logic [9:0] register_index_n,
  input  logic [3:0] register_data_n,
  input  logic       granted,
  input  logic [4:1] above_last_n,
  input  logic [4:1] pointer_next,
  input  logic [3:0] response_next,
  output logic [4:1] start_n,
  output logic [4:1] pointer_d,
  output logic [3:0] response_d
);

  logic [3:0][4:0] fill_groups;
  logic       register_write;
  logic       index_zero;
  logic [3:0] high_water;
  logic [3:0] above_mark;
  logic [3:0] first_above;
  logic       jump;
  logic [4:0] jump_start;
  logic       jump_last;

  // fill of each lane in groups of four records
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fill_groups[k] = ~published_seen_n[k] - ~records_read_n[k];
    end
  end

  // high-water mark in EGRESS_CONTROL
  assign register_write = !execute_n && !copy_write_n;
  assign index_zero = register_index_n == '1;

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      high_water <= '0;
    end else if (register_write && index_zero) begin
      high_water <= ~register_data_n;
    end
  end

  assign response_d = response_next | (high_water & {4{!copy_host_n && index_zero}});

  // priority over the round robin
  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      above_mark <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        above_mark[k] <= high_water != 4'd0 && fill_groups[k] >= {1'b0, high_water};
      end
    end
  end

  assign first_above = above_mark & (~above_mark + 1'b1);
  assign jump = above_mark != '0 && !jump_last;
  assign jump_start = ~({1'b0, first_above} - 5'd1);

  // granted is the D net of tx_valid, which already carries the reset.
  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      jump_last <= 1'b0;
    end else if (granted) begin
      jump_last <= jump;
    end
  end

  // The pointer register holds through a priority grant. Bit 0 of the
  // pointer is constant 0 in the frozen netlist, so its grant logic has no
  // start[0]: a search that starts at lane 0 (jump_start all ones) becomes
  // start[4:1] = 0, which falls back to the lowest requester, as a start of
  // all ones does in the RTL. Taking jump_start[4:1] there gave lanes 1 to 4
  // the grant ahead of lane 0 (the gate-level priority run of the tenth
  // pass).
  assign start_n = ~(jump ? (first_above[0] ? 4'b0000 : jump_start[4:1]) : ~above_last_n);
  assign pointer_d = (jump && !host_reset) ? ~above_last_n : pointer_next;

endmodule
