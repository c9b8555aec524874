Release 3.2: the slot check covers the walker's triangle queue, and the core ports drop with the reset

Changes to release 3.1's sources (the release 1.0 sources with eco/shared_edge.patch and eco/winding.patch
applied). make respin-src applies all three with patch -p1 to a copy in build/respin/src and regenerates the
test cases there with the patched model.

diff --git a/rtl/patch_evaluator.sv b/rtl/patch_evaluator.sv
index d337571..c0f84a0 100644
--- a/rtl/patch_evaluator.sv
+++ b/rtl/patch_evaluator.sv
@@ -202,6 +202,8 @@ module patch_evaluator (
   logic         tri_first;
   logic         tri_last;
   logic         tri_domain;
+  logic [3:0]   held_valid;
+  logic [95:0]  held_seq;
   logic         walker_busy;
 
   pe_walker u_walker (
@@ -237,6 +239,8 @@ module patch_evaluator (
     .tri_first    (tri_first),
     .tri_last     (tri_last),
     .tri_domain   (tri_domain),
+    .held_valid   (held_valid),
+    .held_seq     (held_seq),
     .blocked      (walker_blocked),
     .busy         (walker_busy)
   );
@@ -293,6 +297,8 @@ module patch_evaluator (
     .tri_first    (tri_first),
     .tri_last     (tri_last),
     .tri_domain   (tri_domain),
+    .held_valid   (held_valid),
+    .held_seq     (held_seq),
     .read_ptr     (read_ptr),
     .vtx_out_valid(vtx_out_valid),
     .vtx_out_ready(vtx_out_ready),
diff --git a/rtl/pe_output.sv b/rtl/pe_output.sv
index 876fe1c..3c3e64c 100644
--- a/rtl/pe_output.sv
+++ b/rtl/pe_output.sv
@@ -16,6 +16,8 @@ module pe_output (
   input  logic         tri_first,
   input  logic         tri_last,
   input  logic         tri_domain,
+  input  logic [3:0]   held_valid,
+  input  logic [95:0]  held_seq,
   output logic [7:0]   read_ptr,
   output logic         vtx_out_valid,
   input  logic         vtx_out_ready,
@@ -71,6 +73,7 @@ module pe_output (
   logic         spare_clk;
 
   logic         tri_push;
+  logic         tri_presented;
   logic         tri_taken;
   logic         present_ready;
   logic         present_fresh;
@@ -126,7 +129,7 @@ module pe_output (
     .wdata (wr_word[255:192])
   );
 
-  // Find a queued or arriving triangle that still uses the slot's previous vertex
+  // Find a queued, arriving or walker-held triangle that still uses the slot's previous vertex
   assign fetch_index = fetch_seq[6:0];
   assign retire_seq  = fetch_seq ^ 8'h80;
 
@@ -139,6 +142,13 @@ module pe_output (
         end
       end
     end
+    for (int h = 0; h < 4; h++) begin
+      for (int k = 0; k < 3; k++) begin
+        if (held_valid[h] && (held_seq[24*h + 8*k +: 8] == retire_seq)) begin
+          retire_blocked = 1'b1;
+        end
+      end
+    end
   end
 
   // Register the checks of the next vertex
@@ -255,13 +265,15 @@ module pe_output (
     end
   end
 
-  assign vtx_out_valid = head_valid;
+  // Drop the port valids as soon as the synchronized reset rises, since the registers clear one edge later
+  assign vtx_out_valid = head_valid && !rst;
   assign vtx_out_data  = head_data;
   assign read_ptr      = accept_seq;
 
   // Queue triangles in walker order
   assign tri_ready = !entry_valid[tail];
   assign tri_push  = tri_valid && tri_ready;
+  assign tri_out_valid = tri_presented && !rst;
   assign tri_taken = tri_out_valid && tri_out_ready;
 
   for (genvar e = 0; e < QueueDepth; e++) begin : g_entry
@@ -309,7 +321,7 @@ module pe_output (
 
   assign present_flags = present_word[26:24];
   assign present_ready = present_fresh && present_done_q;
-  assign present_load  = !tri_out_valid || tri_out_ready;
+  assign present_load  = !tri_presented || tri_out_ready;
 
   always_ff @(posedge clk) begin
     present_done_q <= entry_valid[next_present] && (&present_done);
@@ -321,7 +333,7 @@ module pe_output (
       oldest        <= '0;
       next_present  <= '0;
       present_fresh <= 1'b0;
-      tri_out_valid <= 1'b0;
+      tri_presented <= 1'b0;
     end else begin
       present_fresh <= !(present_load && present_ready);
       if (tri_push) begin
@@ -331,7 +343,7 @@ module pe_output (
         oldest <= oldest + 4'd1;
       end
       if (present_load) begin
-        tri_out_valid <= present_ready;
+        tri_presented <= present_ready;
         if (present_ready) begin
           next_present <= next_present + 4'd1;
         end
diff --git a/rtl/pe_patch_input.sv b/rtl/pe_patch_input.sv
index e8b7267..8f1880a 100644
--- a/rtl/pe_patch_input.sv
+++ b/rtl/pe_patch_input.sv
@@ -27,7 +27,10 @@ module pe_patch_input (
 );
   logic push;
   logic pop;
+  logic accepting;
 
+  // Drop ready as soon as the synchronized reset rises, since the register clears one edge later
+  assign in_ready = accepting & ~rst;
   assign push = in_valid & in_ready;
 
   // Skid buffer, written straight from the port
@@ -40,7 +43,7 @@ module pe_patch_input (
 
   // Load the free entry whenever ready is up, so in_valid does not reach the 128 enables
   always_ff @(posedge clk) begin
-    if (in_ready)
+    if (accepting)
       skid_data[skid_write_ptr] <= in_data;
   end
 
@@ -86,9 +89,9 @@ module pe_patch_input (
 
   always_ff @(posedge clk) begin
     if (rst)
-      in_ready <= 1'b0;
+      accepting <= 1'b0;
     else
-      in_ready <= (skid_count_next != 2'd2) & ~pause & ~(slots_full & expect_header_next);
+      accepting <= (skid_count_next != 2'd2) & ~pause & ~(slots_full & expect_header_next);
   end
 
   // Decode both skid entries, so the head select comes after the decode
diff --git a/rtl/pe_walker.sv b/rtl/pe_walker.sv
index a51d91a..70c4579 100644
--- a/rtl/pe_walker.sv
+++ b/rtl/pe_walker.sv
@@ -33,6 +33,8 @@ module pe_walker (
   output logic        tri_first,
   output logic        tri_last,
   output logic        tri_domain,
+  output logic [3:0]  held_valid,
+  output logic [95:0] held_seq,
   output logic        blocked,
   output logic        busy
 );
@@ -803,6 +805,15 @@ module pe_walker (
   assign triangle_pop = tri_valid & tri_ready;
   assign blocked = tri_valid & ~tri_ready;
 
+  // Show the queued triangles to the output's slot check
+  // A triangle being assembled needs no such check: its three lookups are consecutive, and a hit is
+  // only given for a vertex at most 124 allocations old, so vertex n + 128 can't be allocated before
+  // every triangle that refers to n has reached this queue.
+  for (genvar p = 0; p < TRIANGLE_DEPTH; p++) begin : g_held
+    assign held_valid[p] = triangle_count > 3'(p);
+    assign held_seq[24*p +: 24] = triangle_entry[p][23:0];
+  end
+
   always_ff @(posedge clk) begin
     if (rst)
       triangle_count <= 3'd0;
