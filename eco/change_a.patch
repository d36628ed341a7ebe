Change order A: release waits only while staging space is under the next fragment's beat count

--- a/rtl/rxc_pkg.sv
+++ b/rtl/rxc_pkg.sv
@@ -34,7 +34,6 @@
 
   // staging and egress
   localparam int STAGING_ENTRIES = 128;
-  localparam int RELEASE_THRESHOLD = 8;
 
   // scan
   localparam int LANE_CHAINS = 8;
--- a/rtl/rxc_output_queue.sv
+++ b/rtl/rxc_output_queue.sv
@@ -30,7 +30,7 @@
   output logic              out_last,
   output logic [127:0]      out_data,
   input  logic [7:0]        stg_free,
-  output logic [7:0]        stg_space
+  output logic [7:0]        stg_space_next
 );
 
   localparam int VALUE_SLOTS = 3;
@@ -350,13 +350,15 @@
 
   assign space = credit - {2'd0, held};
 
+  // The release engine registers its stall term from this value, so the
+  // space leaves as next cycle's figure rather than from a register.
+  assign stg_space_next = (!rst_n || space[8]) ? 8'd0 : space[7:0];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       held <= '0;
-      stg_space <= '0;
     end else begin
       held <= held + held_in - {6'd0, active | start_record};
-      stg_space <= space[8] ? 8'd0 : space[7:0];
     end
   end
 
--- a/rtl/rxc_lane_back.sv
+++ b/rtl/rxc_lane_back.sv
@@ -12,7 +12,7 @@
   input  logic [127:0] rel_data,
   output logic         asm_hold,
   input  logic [7:0]   stg_free,
-  output logic [7:0]   stg_space,
+  output logic [7:0]   stg_space_next,
 
   output logic         out_valid,
   output logic         out_first,
@@ -159,7 +159,7 @@
     .out_last         (out_last),
     .out_data         (out_data),
     .stg_free         (stg_free),
-    .stg_space        (stg_space)
+    .stg_space_next   (stg_space_next)
   );
 
   rxc_lane_regs u_lane_regs (
--- a/rtl/rxc_lane.sv
+++ b/rtl/rxc_lane.sv
@@ -50,7 +50,7 @@
   logic         rel_last;
   logic [127:0] rel_data;
   logic         asm_hold;
-  logic [7:0]   stg_space;
+  logic [7:0]   stg_space_next;
 
   // register requests to the front
   logic         flush_valid;
@@ -93,7 +93,7 @@
     .rel_last             (rel_last),
     .rel_data             (rel_data),
     .asm_hold             (asm_hold),
-    .stg_space            (stg_space),
+    .stg_space_next       (stg_space_next),
     .flush_valid          (flush_valid),
     .flush_sender         (flush_sender),
     .flush_seq            (flush_seq),
@@ -130,7 +130,7 @@
     .rel_data             (rel_data),
     .asm_hold             (asm_hold),
     .stg_free             (stg_free),
-    .stg_space            (stg_space),
+    .stg_space_next       (stg_space_next),
     .out_valid            (out_valid),
     .out_first            (out_first),
     .out_last             (out_last),
--- a/rtl/rxc_lane_front.sv
+++ b/rtl/rxc_lane_front.sv
@@ -22,7 +22,7 @@
   output logic         rel_last,
   output logic [127:0] rel_data,
   input  logic         asm_hold,
-  input  logic [7:0]   stg_space,
+  input  logic [7:0]   stg_space_next,
 
   input  logic         flush_valid,
   input  logic [5:0]   flush_sender,
@@ -325,7 +325,7 @@
     .release_slot     (release_slot),
     .bad_valid        (bad_valid),
     .bad_slot         (bad_slot),
-    .stg_space        (stg_space),
+    .stg_space_next   (stg_space_next),
     .asm_hold         (asm_hold),
     .rel_hold         (rel_hold_q),
     .rel_valid        (rel_valid),
--- a/rtl/rxc_release.sv
+++ b/rtl/rxc_release.sv
@@ -42,7 +42,7 @@
   output logic         bad_valid,
   output logic [5:0]   bad_slot,
 
-  input  logic [7:0]   stg_space,
+  input  logic [7:0]   stg_space_next,
   input  logic         asm_hold,
   input  logic         rel_hold,
 
@@ -226,14 +226,16 @@
   logic [1:0] r_column;
   logic       r_run_end;
   logic [3:0] r_beats;
+  logic [3:0] r_beats_next;
   logic       r_started;
   logic [2:0] r_beat;
   logic       r_last;
+  logic       short_space;
   logic       throttle;
   logic       start;
   logic       issue;
 
-  assign throttle = (stg_space < 8'(RELEASE_THRESHOLD)) | asm_hold | rel_hold;
+  assign throttle = short_space | asm_hold | rel_hold;
   assign start = r_valid & ~r_started & ~throttle;
   assign issue = start | (r_valid & r_started);
   assign done_r = issue & r_last;
@@ -266,6 +268,17 @@
     end
   end
 
+  // A fragment waits while staging space is under its own beat count. A close
+  // carries a count of 1, so it waits for one free entry.
+  // The compare is registered from both operands' next values, so that the
+  // stall reaches the release decision straight from a flop. Both next values
+  // are 0 in reset, which clears the register as well.
+  assign r_beats_next = !rst_n ? 4'd0 : load_r ? (q_close ? 4'd1 : desc_beats) : r_beats;
+
+  always_ff @(posedge clk) begin
+    short_space <= stg_space_next < {4'd0, r_beats_next};
+  end
+
   always_ff @(posedge clk) begin
     if (load_r) begin
       r_slot <= q_slot;
@@ -344,7 +357,7 @@
       if (start && !r_close) begin
         count_released <= count_released + 32'd1;
       end
-      sts_stall <= r_valid & ~r_started & ((stg_space < 8'(RELEASE_THRESHOLD)) | asm_hold);
+      sts_stall <= r_valid & ~r_started & (short_space | asm_hold);
     end
   end
 
--- a/tb/rxc_ref_pkg.sv
+++ b/tb/rxc_ref_pkg.sv
@@ -58,9 +58,13 @@
   endfunction
 
   // Release stall: the next fragment waits while its lane's staging space, in
-  // entries, is under this figure. The base design uses a fixed threshold.
+  // entries, is under this figure. It is the fragment's beat count from its
+  // descriptor, header beat included, and a batch close counts 1. Record
+  // headers add nothing, because the output queue's credit check is the exact
+  // guard. A count above an empty lane's staging would wait for ever, so it is
+  // capped there; at 8 beats against 128 entries the cap never acts.
   function automatic int release_floor(int beats);
-    return RELEASE_THRESHOLD;
+    return beats < STAGING_ENTRIES ? beats : STAGING_ENTRIES;
   endfunction
 
   function automatic longint unsigned stream_region(int lane, int column, int stream, int epoch);
