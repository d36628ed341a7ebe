Change order B: a lane whose staging fill reaches the egress high-water mark takes every other grant

diff -ruN a/designs/rxc_top.json b/designs/rxc_top.json
--- a/designs/rxc_top.json
+++ b/designs/rxc_top.json
@@ -70,6 +70,7 @@
     "seconds": 20,
     "plusargs": [
       "+test=workload",
+      "+test=priority",
       "+test=reorder",
       "+test=batches",
       "+test=config",
diff -ruN a/rtl/rxc_arbiter.sv b/rtl/rxc_arbiter.sv
--- a/rtl/rxc_arbiter.sv
+++ b/rtl/rxc_arbiter.sv
@@ -1,20 +1,26 @@
-// Round-robin arbiter with a one-hot grant in the cycle of the request
+// Round-robin arbiter with a one-hot grant in the cycle of the request.
+// While jump is high the search starts at jump_start in place of the last
+// winner, and the grant leaves the round-robin pointer where it was.
 module rxc_arbiter #(
   parameter int WIDTH = 4
 ) (
   input  logic             clk,
   input  logic             rst_n,
   input  logic [WIDTH-1:0] request,
+  input  logic             jump,
+  input  logic [WIDTH-1:0] jump_start,
   output logic [WIDTH-1:0] grant
 );
 
   logic [WIDTH-1:0] above_last;
+  logic [WIDTH-1:0] start;
   logic [WIDTH-1:0] preferred;
   logic [WIDTH-1:0] preferred_grant;
   logic [WIDTH-1:0] lowest_grant;
 
   // requests above the last winner go first
-  assign preferred = request & above_last;
+  assign start = jump ? jump_start : above_last;
+  assign preferred = request & start;
   assign preferred_grant = preferred & (~preferred + 1'b1);
   assign lowest_grant = request & (~request + 1'b1);
   assign grant = (preferred != '0) ? preferred_grant : lowest_grant;
@@ -22,7 +28,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       above_last <= '0;
-    end else if (grant != '0) begin
+    end else if (grant != '0 && !jump) begin
       above_last <= ~((grant << 1) - 1'b1);
     end
   end
diff -ruN a/rtl/rxc_config.sv b/rtl/rxc_config.sv
--- a/rtl/rxc_config.sv
+++ b/rtl/rxc_config.sv
@@ -84,10 +84,12 @@
   rxc_arbiter #(
     .WIDTH (4)
   ) u_arbiter (
-    .clk     (clk),
-    .rst_n   (rst_n),
-    .request (config_request),
-    .grant   (grant)
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .request    (config_request),
+    .jump       (1'b0),
+    .jump_start ('0),
+    .grant      (grant)
   );
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/rxc_egress.sv b/rtl/rxc_egress.sv
--- a/rtl/rxc_egress.sv
+++ b/rtl/rxc_egress.sv
@@ -1,10 +1,12 @@
 // Egress arbiter and packer on host_clk, with the host registers. Every cycle
 // one line is granted, round robin over the four lanes' line registers and
 // the configuration response, while write credits are left and the egress
-// is enabled. The line leaves on tx from flops. Quarters of a line register
-// beyond the record's last data entry still hold an older line, so they are
-// cleared in the packer; inside its last entry the record's bytes after the
-// last byte are zero already.
+// is enabled. While a lane's staging fill is at the high-water mark, every
+// other grant searches from that lane instead, and such a grant leaves the
+// round-robin pointer alone. The line leaves on tx from flops. Quarters of a
+// line register beyond the record's last data entry still hold an older
+// line, so they are cleared in the packer; inside its last entry the
+// record's bytes after the last byte are zero already.
 module rxc_egress (
   input  logic         clk,
   input  logic         rst_n,
@@ -15,6 +17,7 @@
   input  logic [5:0]   line_last [4],
   input  logic [511:0] line_data [4],
   output logic [3:0]   line_grant,
+  input  logic [4:0]   fill_groups [4],
 
   input  logic         response_pending,
   input  logic [41:0]  response_line,
@@ -24,7 +27,7 @@
 
   input  logic         register_write,
   input  logic [9:0]   register_index,
-  // EGRESS_CONTROL has one field so far.
+  // EGRESS_CONTROL uses bits 0 and 7:4.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0]  register_data,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -48,7 +51,13 @@
   logic [5:0]   select_last;
   logic [511:0] select_data;
   logic [63:0]  select_be;
+  logic [3:0]   high_water;
   logic [31:0]  egress_lines;
+  logic [3:0]   above_mark;
+  logic [3:0]   first_above;
+  logic         jump;
+  logic [4:0]   jump_start;
+  logic         jump_last;
 
   // write credits
   always_ff @(posedge clk) begin
@@ -69,13 +78,41 @@
   assign send_allowed = credit_count != 7'd0 && host_ready && rst_n;
   assign request = {response_pending, line_ready & {4{egress_enable}}} & {5{send_allowed}};
 
+  // High-water mark in groups of four records. The comparison is registered
+  // to keep the fill subtraction off the grant path.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      above_mark <= '0;
+    end else begin
+      for (int k = 0; k < 4; k++) begin
+        above_mark[k] <= high_water != 4'd0 && fill_groups[k] >= {1'b0, high_water};
+      end
+    end
+  end
+
+  // The lowest lane above the mark starts the search, unless the last grant
+  // already did.
+  assign first_above = above_mark & (~above_mark + 1'b1);
+  assign jump = above_mark != '0 && !jump_last;
+  assign jump_start = ~({1'b0, first_above} - 5'd1);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      jump_last <= 1'b0;
+    end else if (granted) begin
+      jump_last <= jump;
+    end
+  end
+
   rxc_arbiter #(
     .WIDTH (5)
   ) u_arbiter (
-    .clk     (clk),
-    .rst_n   (rst_n),
-    .request (request),
-    .grant   (grant)
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .request    (request),
+    .jump       (jump),
+    .jump_start (jump_start),
+    .grant      (grant)
   );
 
   assign line_grant = grant[3:0];
@@ -120,10 +157,12 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       egress_enable <= 1'b1;
+      high_water <= '0;
       egress_lines <= '0;
     end else begin
       if (register_write && register_index == 10'h000) begin
         egress_enable <= register_data[0];
+        high_water <= register_data[7:4];
       end
       egress_lines <= egress_lines + 32'(granted);
     end
@@ -131,7 +170,7 @@
 
   always_comb begin
     case (register_index)
-      10'h000: register_read_data = 32'(egress_enable);
+      10'h000: register_read_data = {24'd0, high_water, 3'd0, egress_enable};
       10'h001: register_read_data = egress_lines;
       default: register_read_data = '0;
     endcase
diff -ruN a/rtl/rxc_staging.sv b/rtl/rxc_staging.sv
--- a/rtl/rxc_staging.sv
+++ b/rtl/rxc_staging.sv
@@ -33,6 +33,7 @@
   output logic [5:0]   line_last,
   output logic [511:0] line_data,
   input  logic         line_grant,
+  output logic [4:0]   fill_groups,
   output logic [COLUMNS-1:0] batch_toggle,
   output logic [COLUMNS-1:0] batch_lost_toggle,
   output logic         batch_old_toggle,
@@ -404,4 +405,8 @@
 
   assign line_ready = slot_busy && slot_filled == {1'b0, line_last[5:4]} + 3'd1;
 
+  // Records published and not yet started, for the egress high-water mark.
+  // Both counts are taken in groups of four, which keeps the ECO small.
+  assign fill_groups = published_seen[6:2] - records_read[6:2];
+
 endmodule
diff -ruN a/rtl/rxc_top.sv b/rtl/rxc_top.sv
--- a/rtl/rxc_top.sv
+++ b/rtl/rxc_top.sv
@@ -130,6 +130,7 @@
   logic [5:0]   line_last [4];
   logic [511:0] line_data [4];
   logic [3:0]   line_grant;
+  logic [4:0]   fill_groups [4];
   logic [COLUMNS-1:0] batch_toggle [4];
   logic [COLUMNS-1:0] batch_lost_toggle [4];
   logic [3:0]   batch_old_toggle;
@@ -528,6 +529,7 @@
     .line_last    (line_last[0]),
     .line_data    (line_data[0]),
     .line_grant   (line_grant[0]),
+    .fill_groups  (fill_groups[0]),
     .batch_toggle (batch_toggle[0]),
     .batch_lost_toggle (batch_lost_toggle[0]),
     .batch_old_toggle (batch_old_toggle[0]),
@@ -553,6 +555,7 @@
     .line_last    (line_last[1]),
     .line_data    (line_data[1]),
     .line_grant   (line_grant[1]),
+    .fill_groups  (fill_groups[1]),
     .batch_toggle (batch_toggle[1]),
     .batch_lost_toggle (batch_lost_toggle[1]),
     .batch_old_toggle (batch_old_toggle[1]),
@@ -578,6 +581,7 @@
     .line_last    (line_last[2]),
     .line_data    (line_data[2]),
     .line_grant   (line_grant[2]),
+    .fill_groups  (fill_groups[2]),
     .batch_toggle (batch_toggle[2]),
     .batch_lost_toggle (batch_lost_toggle[2]),
     .batch_old_toggle (batch_old_toggle[2]),
@@ -603,6 +607,7 @@
     .line_last    (line_last[3]),
     .line_data    (line_data[3]),
     .line_grant   (line_grant[3]),
+    .fill_groups  (fill_groups[3]),
     .batch_toggle (batch_toggle[3]),
     .batch_lost_toggle (batch_lost_toggle[3]),
     .batch_old_toggle (batch_old_toggle[3]),
@@ -619,6 +624,7 @@
     .line_last          (line_last),
     .line_data          (line_data),
     .line_grant         (line_grant),
+    .fill_groups        (fill_groups),
     .response_pending   (response_pending),
     .response_line      (response_line),
     .response_address   (response_address),
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -121,6 +121,12 @@
                starting line-aligned; prints ``FIGURE column_rotation_frags_per_kcycle``.
                Then every open batch is closed and the cases of column_batches and
                egress_disable follow
+priority       the egress high-water mark of change order B: lines staged behind used-up
+               credits and sent on one ``tx_credit`` every 24 host cycles with the mark at
+               0, with one lane above it, with lanes 1 and 3 above it and with the mark
+               written after the sixth line; the mark kept by a core reset alone in
+               mid-traffic and still acting after it, and cleared by a host reset alone in
+               mid-traffic with a read response waiting
 flush          a sender flushed while its released fragments wait behind a full staging
                buffer, fragments dropped during the flush, ``FLUSH`` while busy, restart at
                sequence 0; a flush with nothing queued; a flush that frees a cut fragment.
@@ -264,6 +270,23 @@
 (``make xcheck SIM_RTL=...`` exits non-zero with ``XCHECK FAIL``), and to pass
 on the same stand-in with the reset in place.
 
+Grant order under the high-water mark
+-------------------------------------
+
+The priority run compares the order of lanes on ``tx`` with the rule of the
+interface (section Change order B), which ``egress_order`` in the model plays
+grant by grant. Between grants every lane's next line is in its line
+register, so the order follows from the lines each lane holds and from the
+lines each has written since power-on, which give the egress's two record
+counts. The filler that uses up the credits comes from lane 3, so lane 3
+won the last grant before each phase. For the mark written in mid-traffic
+the run accepts a change at any grant between the write being sent and the
+bench seeing it done, plus one.
+
+The run fails on the base RTL (it has no mark, so the order with one lane
+above the mark and the read-back of ``EGRESS_CONTROL`` fail) and on each bad
+case in ``tests/cases/eco_b_*.patch`` (``make eco-top-cases``).
+
 Counts read behind a backlog
 ----------------------------
 
diff -ruN a/tb/rxc_ref_pkg.sv b/tb/rxc_ref_pkg.sv
--- a/tb/rxc_ref_pkg.sv
+++ b/tb/rxc_ref_pkg.sv
@@ -685,6 +685,7 @@
     bit [31:0] drop_disabled;
     int mismatches[LANES];
     bit egress_enable;
+    bit [3:0] high_water;
 
     rxc_write writes[longint unsigned];
     byte unsigned host_memory[longint unsigned];
@@ -697,6 +698,7 @@
       for (int i = 0; i < LANES * COLUMNS; i++) segments[i] = new();
       next_id = 1;
       egress_enable = 1;
+      high_water = 0;
       for (int k = 0; k < LANES; k++)
         for (int c = 0; c < COLUMNS; c++) open_segment(k, c);
       core_reset(1);
@@ -856,6 +858,7 @@
 
     function void host_reset();
       egress_enable = 1;
+      high_water = 0;
     endfunction
 
     function void mailbox_drop();
@@ -889,7 +892,10 @@
           12'h010: error_enable = data[11:0];
           default: ;
         endcase
-        4'h1: if (address[11:0] == 12'h000) egress_enable = data[0];
+        4'h1: if (address[11:0] == 12'h000) begin
+          egress_enable = data[0];
+          high_water = data[7:4];
+        end
         4'h4, 4'h5, 4'h6, 4'h7: begin
           lane = int'(address[13:12]);
           offset = address[11:0];
@@ -944,7 +950,7 @@
           default: return 0;
         endcase
         4'h1: case (address[11:0])
-          12'h000: return {31'd0, egress_enable};
+          12'h000: return {24'd0, high_water, 3'd0, egress_enable};
           default: begin
             known = (address[11:0] != 12'h004);
             return 0;
@@ -1204,4 +1210,74 @@
     endfunction
   endclass
 
+  // Egress grant order under the high-water mark, one grant at a time. A lane
+  // is above a mark of M (1 to 15) when its published records and the
+  // records its egress has started, each taken modulo 128 and divided by 4,
+  // differ by M or more. While some lane is above the mark, a grant that
+  // does not follow such a grant searches from the lowest lane above it and
+  // leaves the round-robin pointer where it was. Requesters 0 to 3 are the
+  // lanes and 4 the read response.
+  class rxc_egress_order;
+    bit [4:0] pointer;
+    bit jump_last;
+
+    function new(int last_winner);
+      pointer = ~((5'd1 << (last_winner + 1)) - 5'd1);
+      jump_last = 0;
+    endfunction
+
+    static function bit above(bit [3:0] mark, int published, int started);
+      bit [4:0] groups = 5'(((published % 128) >> 2) - ((started % 128) >> 2));
+      return mark != 0 && groups >= {1'b0, mark};
+    endfunction
+
+    function int grant(bit [4:0] request, bit [3:0] lanes_above);
+      bit [4:0] start = pointer;
+      bit [4:0] preferred;
+      bit jump = lanes_above != 0 && !jump_last;
+      int winner = -1;
+      if (request == 0) return -1;
+      if (jump)
+        for (int k = 3; k >= 0; k--) if (lanes_above[k]) start = ~((5'd1 << k) - 5'd1);
+      preferred = request & start;
+      for (int r = 4; r >= 0; r--)
+        if ((preferred != 0) ? preferred[r] : request[r]) winner = r;
+      if (!jump) pointer = ~((5'd1 << (winner + 1)) - 5'd1);
+      jump_last = jump;
+      return winner;
+    endfunction
+  endclass
+
+  // The order in which lanes holding lines[k] lines each write them, when
+  // every line is ready at its grant and nothing else requests. written[k]
+  // counts the lane's lines since the joint clear. Behind the line register
+  // the egress has always started one more record (the next header), so a
+  // lane with n lines left has started two of them, or n if n is under 2. The mark
+  // changes from mark_before to mark_after at grant switch_at.
+  function automatic void egress_order(int last_winner, int written[LANES], int lines[LANES],
+                                       bit [3:0] mark_before, bit [3:0] mark_after, int switch_at,
+                                       output int order[$]);
+    rxc_egress_order arbiter = new(last_winner);
+    int left[LANES] = lines;
+    int done[LANES] = written;
+    bit [4:0] request;
+    bit [3:0] lanes_above;
+    int winner;
+    order.delete();
+    forever begin
+      request = 0;
+      lanes_above = 0;
+      for (int k = 0; k < LANES; k++) begin
+        request[k] = left[k] > 0;
+        lanes_above[k] = rxc_egress_order::above(order.size() < switch_at ? mark_before : mark_after,
+                                                 done[k] + left[k], done[k] + (left[k] < 2 ? left[k] : 2));
+      end
+      winner = arbiter.grant(request, lanes_above);
+      if (winner < 0) return;
+      order.push_back(winner);
+      left[winner]--;
+      done[winner]++;
+    end
+  endfunction
+
 endpackage
diff -ruN a/tb/rxc_top_tb.sv b/tb/rxc_top_tb.sv
--- a/tb/rxc_top_tb.sv
+++ b/tb/rxc_top_tb.sv
@@ -162,6 +162,9 @@
   localparam int LAST = COLUMNS - 1;
   localparam bit [3:0] ALL_COLUMNS = 4'((1 << COLUMNS) - 1);
   realtime rate_times[LANES][$];
+  int lane_writes[LANES];
+  int order_seen[$];
+  bit order_record = 0;
 
   // status pins
   int drop_pulses[LANES];
@@ -391,7 +394,10 @@
       end
     if (model.is_response(address)) begin
       response_seen(address, tx_data, tx_be);
+      if (order_record) order_seen.push_back(LANES);
     end else begin
+      lane_writes[address[37:36]]++;
+      if (order_record) order_seen.push_back(int'(address[37:36]));
       if (egress_off_check) fail($sformatf("line %h written while EGRESS_CONTROL.enable is 0", address));
       model.record_write(address, tx_be, tx_data, $realtime);
       lane_lines++;
@@ -2931,6 +2937,144 @@
     batch_pair(2, 0, 0);
   endtask
 
+  // Lines wait in staging behind used-up credits, then leave on one credit
+  // every 24 host cycles, so that every lane's next line is ready at each
+  // grant and the order follows from the lines alone.
+  task automatic stage_lines(int fragments[LANES]);
+    starve_tx(3, LAST, LAST);
+    for (int i = 0; i < 12; i++)
+      for (int k = 0; k < LANES; k++) if (i < fragments[k]) send_next(k, 1, 0, 0, 120);
+    quiet(300);
+  endtask
+
+  task automatic set_mark(bit [3:0] mark);
+    write_register(REG_EGRESS_CONTROL, {24'd0, mark, 4'h1});
+  endtask
+
+  task automatic trickle_start(output int written[LANES]);
+    written = lane_writes;
+    order_seen.delete();
+    order_record = 1;
+    last_write_time = $realtime;
+    dma_period = 24;
+    dma_mode = DMA_TRICKLE;
+  endtask
+
+  // The filler of stage_lines comes from lane 3, which therefore won the
+  // last grant before the lines are released.
+  task automatic check_order(string label, int written[LANES], bit [3:0] mark_before, bit [3:0] mark_after = 0,
+                             int switch_low = 1 << 20, int switch_high = 1 << 20);
+    int lines[LANES] = '{0, 0, 0, 0};
+    int want[$];
+    bit same = 0;
+    string seen_text = "";
+    string want_text = "";
+    drain();
+    order_record = 0;
+    dma_mode = DMA_PLENTY;
+    foreach (order_seen[i]) begin
+      if (order_seen[i] >= LANES) fail($sformatf("%s: a read response written among the lines", label));
+      else lines[order_seen[i]]++;
+      seen_text = {seen_text, $sformatf("%0d", order_seen[i])};
+    end
+    for (int switch_at = switch_low; switch_at <= switch_high && !same; switch_at++) begin
+      egress_order(3, written, lines, mark_before, mark_after, switch_at, want);
+      same = want.size() == order_seen.size();
+      foreach (want[i]) if (same && want[i] != order_seen[i]) same = 0;
+    end
+    foreach (want[i]) want_text = {want_text, $sformatf("%0d", want[i])};
+    if (!same) fail($sformatf("%s: lanes granted in the order %s, expected %s", label, seen_text, want_text));
+    else $display("%s: order %s", label, seen_text);
+  endtask
+
+  // grants to one lane among the first of a phase
+  function automatic int lane_share(int lane, int grants);
+    int count = 0;
+    foreach (order_seen[i]) if (i < grants && order_seen[i] == lane) count++;
+    return count;
+  endfunction
+
+  task automatic run_priority();
+    int written[LANES];
+    int switch_low;
+    int switch_high;
+    realtime start;
+    realtime release_time;
+
+    // the mark at its reset value keeps the round robin
+    check_register(REG_EGRESS_CONTROL, " EGRESS_CONTROL at reset");
+    stage_lines('{10, 3, 3, 3});
+    trickle_start(written);
+    check_order("mark 0", written, 4'd0);
+    $display("FIGURE priority_round_robin_lane0_of_8 %0d", lane_share(0, 8));
+
+    // one lane above the mark
+    stage_lines('{10, 2, 2, 2});
+    set_mark(4'd1);
+    trickle_start(written);
+    check_order("lane 0 above mark 1", written, 4'd1);
+    $display("FIGURE priority_mark_lane0_of_8 %0d", lane_share(0, 8));
+    check_register(REG_EGRESS_CONTROL, " EGRESS_CONTROL with the mark");
+
+    // two lanes above the mark
+    stage_lines('{3, 12, 3, 12});
+    set_mark(4'd2);
+    trickle_start(written);
+    check_order("lanes 1 and 3 above mark 2", written, 4'd2);
+
+    // the mark written while the lines leave
+    set_mark(4'd0);
+    stage_lines('{12, 3, 3, 3});
+    trickle_start(written);
+    while (order_seen.size() < 6) @(posedge host_clk);
+    switch_low = order_seen.size();
+    set_mark(4'd1);
+    switch_high = order_seen.size() + 1;
+    check_order("mark 1 written after the sixth line", written, 4'd0, 4'd1, switch_low, switch_high);
+
+    // A core reset alone in mid-traffic keeps the mark, which still acts.
+    set_mark(4'd3);
+    dma_mode = DMA_TRICKLE;
+    dma_period = 3;
+    dma_probe_release = 1;
+    fixed_traffic(40);
+    core_cycles(150 + random.below(100));
+    core_reset_pulse(0);
+    dma_mode = DMA_PLENTY;
+    fixed_traffic(20);
+    quiet();
+    check_register(REG_EGRESS_CONTROL, " EGRESS_CONTROL after a core reset");
+    stage_lines('{2, 2, 12, 2});
+    trickle_start(written);
+    check_order("lane 2 above mark 3 after a core reset", written, 4'd3);
+
+    // A host reset alone in mid-traffic clears the mark.
+    start = $realtime;
+    dma_mode = DMA_TRICKLE;
+    dma_period = 2;
+    fixed_traffic(60);
+    core_cycles(150);
+    dma_mode = DMA_HOLD;
+    core_cycles(100);
+    void'(read_post(REG_EGRESS_CONTROL));
+    core_cycles(60);
+    host_reset_begin();
+    dma_pulse_in_reset = 1;
+    host_cycles(20);
+    @(negedge host_clk);
+    host_rst_n = 1'b1;
+    dma_pulse_in_reset = 0;
+    dma_mode = DMA_PLENTY;
+    egress_lines = 0;
+    release_time = $realtime;
+    model.add_loss(start, release_time + 60.0, 0);
+    model.cause_set[10] = 1'b1;
+    quiet();
+    check_register(REG_EGRESS_CONTROL, " EGRESS_CONTROL after a host reset");
+    fixed_traffic(10);
+    quiet();
+  endtask
+
   initial begin
     string test;
     bit [31:0] seed;
@@ -2955,6 +3099,7 @@
     // cases of runs that it leaves out, with no reset between the parts.
     case (test)
       "workload": run_workload();
+      "priority": run_priority();
       "reorder": run_reorder();
       "batches": run_batches();
       "config": run_config();
