Change order A: release waits only while staging space is under the next fragment's beat count

--- a/rtl/rxc_pkg.sv
+++ b/rtl/rxc_pkg.sv
@@ -34,7 +34,6 @@
 
   // staging and egress
   localparam int STAGING_ENTRIES = 128;
-  localparam int RELEASE_THRESHOLD = 8;
 
   // scan
   localparam int LANE_CHAINS = 8;
--- a/rtl/rxc_release.sv
+++ b/rtl/rxc_release.sv
@@ -229,11 +229,15 @@
   logic       r_started;
   logic [2:0] r_beat;
   logic       r_last;
+  logic       short_space;
   logic       throttle;
   logic       start;
   logic       issue;
 
-  assign throttle = (stg_space < 8'(RELEASE_THRESHOLD)) | asm_hold | rel_hold;
+  // A fragment waits while staging space is under its own beat count. A close
+  // carries a count of 1, so it waits for one free entry.
+  assign short_space = stg_space < {4'd0, r_beats};
+  assign throttle = short_space | asm_hold | rel_hold;
   assign start = r_valid & ~r_started & ~throttle;
   assign issue = start | (r_valid & r_started);
   assign done_r = issue & r_last;
@@ -344,7 +348,7 @@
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
