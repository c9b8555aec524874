Releases 1.2 and 2.2: the slot check covers the walker's triangle queue, and the core ports drop with the reset

Changes to release 1.1's sources (the release 1.0 sources with eco/shared_edge.patch applied). The RTL and
unit bench changes are release 3.2's (eco/retire_reset.patch). The testbench changes are 3.2's as well, set
on 1.1's testbench, which has no clockwise order: the triangle port's hold for the tests is added here.
make outline-src and make ghz-src apply it after eco/shared_edge.patch with patch -p1 to a copy and
regenerate the test cases there with the patched model.

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 3398212..d7810ee 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -173,6 +173,20 @@ def case_walker_stall(rng):
                    "queue while a partial group of misses waits."]
 
 
+def case_slot_reuse(rng):
+    beats = patch_beats(TRIANGLE, [47, 15, 12], [47], triangle_points(rng), rng)
+    return beats, ["Triangle with edges 47, 15, 12 and inside 47. Triangles 517 and 518 are the last to refer to",
+                   "vertex 183 in slot 55, and the lookups of triangle 520 allocate vertex 311 in the same slot, so",
+                   "vertex 311 must not be presented before triangle 518 is accepted. The stall_fill run stalls the",
+                   "triangle port for 3,000 cycles after triangle 500 while the walker runs ahead."]
+
+
+def case_single_cell(rng):
+    beats = patch_beats(QUAD, [1, 1, 1, 1], [1, 1], quad_points(rng), rng)
+    return beats, ["One quad at factor 1, a single cell of four vertices and two triangles. The reset_core run resets",
+                   "the core while its vertices and its first triangle wait on the ports."]
+
+
 # Error cases
 def case_errors_header(rng):
     beats = []
@@ -745,6 +759,8 @@ CASE_BUILDERS = [
     ("crack", case_crack),
     ("edge64_inside2", case_edge64_inside2),
     ("walker_stall", case_walker_stall),
+    ("slot_reuse", case_slot_reuse),
+    ("single_cell", case_single_cell),
     ("errors_header", case_errors_header),
     ("errors_framing", case_errors_framing),
     ("culled_70", case_culled_70),
diff --git a/rtl/patch_evaluator.sv b/rtl/patch_evaluator.sv
index 9129fa3..f6d29d9 100644
--- a/rtl/patch_evaluator.sv
+++ b/rtl/patch_evaluator.sv
@@ -201,6 +201,8 @@ module patch_evaluator (
   logic         tri_first;
   logic         tri_last;
   logic         tri_domain;
+  logic [3:0]   held_valid;
+  logic [95:0]  held_seq;
   logic         walker_busy;
 
   pe_walker u_walker (
@@ -236,6 +238,8 @@ module patch_evaluator (
     .tri_first    (tri_first),
     .tri_last     (tri_last),
     .tri_domain   (tri_domain),
+    .held_valid   (held_valid),
+    .held_seq     (held_seq),
     .blocked      (walker_blocked),
     .busy         (walker_busy)
   );
@@ -292,6 +296,8 @@ module patch_evaluator (
     .tri_first    (tri_first),
     .tri_last     (tri_last),
     .tri_domain   (tri_domain),
+    .held_valid   (held_valid),
+    .held_seq     (held_seq),
     .read_ptr     (read_ptr),
     .vtx_out_valid(vtx_out_valid),
     .vtx_out_ready(vtx_out_ready),
diff --git a/rtl/pe_output.sv b/rtl/pe_output.sv
index 15499ac..61eff60 100644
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
@@ -70,6 +72,7 @@ module pe_output (
   logic         spare_clk;
 
   logic         tri_push;
+  logic         tri_presented;
   logic         tri_taken;
   logic         present_ready;
   logic         present_fresh;
@@ -125,7 +128,7 @@ module pe_output (
     .wdata (wr_word[255:192])
   );
 
-  // Find a queued or arriving triangle that still uses the slot's previous vertex
+  // Find a queued, arriving or walker-held triangle that still uses the slot's previous vertex
   assign fetch_index = fetch_seq[6:0];
   assign retire_seq  = fetch_seq ^ 8'h80;
 
@@ -138,6 +141,13 @@ module pe_output (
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
@@ -254,13 +264,15 @@ module pe_output (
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
@@ -308,7 +320,7 @@ module pe_output (
 
   assign present_flags = present_word[26:24];
   assign present_ready = present_fresh && present_done_q;
-  assign present_load  = !tri_out_valid || tri_out_ready;
+  assign present_load  = !tri_presented || tri_out_ready;
 
   always_ff @(posedge clk) begin
     present_done_q <= entry_valid[next_present] && (&present_done);
@@ -320,7 +332,7 @@ module pe_output (
       oldest        <= '0;
       next_present  <= '0;
       present_fresh <= 1'b0;
-      tri_out_valid <= 1'b0;
+      tri_presented <= 1'b0;
     end else begin
       present_fresh <= !(present_load && present_ready);
       if (tri_push) begin
@@ -330,7 +342,7 @@ module pe_output (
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
diff --git a/tb/pe_tb.sv b/tb/pe_tb.sv
index 789b988..f667acf 100644
--- a/tb/pe_tb.sv
+++ b/tb/pe_tb.sv
@@ -4,7 +4,7 @@
 module pe_tb;
 
   int built_lanes = 0;
-  localparam int MAX_EPOCHS = 2;
+  localparam int MAX_EPOCHS = 3;
   localparam int MAX_BEATS = 16384;
   localparam int MAX_VERTICES = 32768;
   localparam int MAX_TRIANGLES = 65536;
@@ -125,7 +125,8 @@ module pe_tb;
   logic [127:0] beats [MAX_BEATS];
   logic [231:0] expected_vertex [MAX_VERTICES];
   logic [23:0] expected_triangle [MAX_TRIANGLES];
-  int triangles_before_vertex [MAX_VERTICES];
+  int triangles_before_reuse [MAX_VERTICES];
+  int triangles_before_patch [MAX_VERTICES];
   int vertices_before_triangle [MAX_TRIANGLES];
   int beat_count = 0;
   int vertex_count = 0;
@@ -212,6 +213,13 @@ module pe_tb;
   bit triangle_held = 1'b0;
   logic [23:0] triangle_held_data = '0;
 
+  // triangle port held low by a test
+  bit triangle_parked = 1'b0;
+  int triangle_hold_left = 0;
+  int triangle_pause_at = -1;
+  int triangle_pause_cycles = 0;
+  int vertex_limit = MAX_VERTICES;
+
   // traffic shape
   int vertex_ready_percent = 100;
   int triangle_ready_percent = 100;
@@ -229,7 +237,7 @@ module pe_tb;
   logic core_sync1 = 1'b1;
   logic core_sync2 = 1'b1;
   logic core_reset_edge = 1'b0;
-  logic core_reset_previous = 1'b0;
+  bit core_in_reset = 1'b0;
   bit core_checks_on = 1'b0;
   bit first_after_reset = 1'b0;
 
@@ -237,7 +245,6 @@ module pe_tb;
     core_sync1 <= core_rst_n;
     core_sync2 <= core_sync1;
     core_reset_edge <= !core_sync2;
-    core_reset_previous <= core_reset_edge;
   end
 
   // Fail on a clock edge that no process saw. A simulator that drops one would otherwise pass a run in
@@ -426,8 +433,7 @@ module pe_tb;
             fail($sformatf("%s: triangle %0d domain bit disagrees with patch %0d's header", epoch_name[e],
                            t - epoch_triangle_base[e], patch - epoch_first_patch[e]));
         end
-        if (t > epoch_triangle_base[e] && first_vertex < limit && triangles_before_vertex[first_vertex] < t)
-          triangles_before_vertex[first_vertex] = t;
+        if (t > epoch_triangle_base[e] && first_vertex < limit) triangles_before_patch[first_vertex] = t;
       end else if (t == epoch_triangle_base[e]) begin
         fail($sformatf("%s: the first triangle is not marked first", epoch_name[e]));
       end
@@ -444,8 +450,8 @@ module pe_tb;
         end
         if (position > highest) highest = position;
         if (position > top) top = position;
-        if (position + 128 < limit && triangles_before_vertex[position + 128] < t + 1)
-          triangles_before_vertex[position + 128] = t + 1;
+        if (position + 128 < limit && triangles_before_reuse[position + 128] < t + 1)
+          triangles_before_reuse[position + 128] = t + 1;
       end
       vertices_before_triangle[t] = top + 1;
     end
@@ -702,12 +708,22 @@ module pe_tb;
     int percent;
     if (outputs_stalled) return 0;
     if (triangle_port) begin
+      if (triangle_parked) return 0;
+      if (triangle_next == triangle_pause_at) begin
+        triangle_pause_at = -1;
+        triangle_hold_left = triangle_pause_cycles;
+      end
+      if (triangle_hold_left > 0) begin
+        triangle_hold_left--;
+        return 0;
+      end
       if (triangle_stall_left > 0) begin
         triangle_stall_left--;
         return 0;
       end
       percent = triangle_ready_percent;
     end else begin
+      if (vertex_next >= vertex_limit) return 0;
       if (vertex_stall_left > 0) begin
         vertex_stall_left--;
         return 0;
@@ -749,9 +765,13 @@ module pe_tb;
       if (vtx_out_data !== expected_vertex[vertex_next][230:0])
         fail($sformatf("vertex %0d differs\n  got      %s\n  expected %s", vertex_next,
                        vertex_text(vtx_out_data), vertex_text(expected_vertex[vertex_next][230:0])));
-      if (triangle_next < triangles_before_vertex[vertex_next])
-        fail($sformatf("vertex %0d presented before triangle %0d was accepted (%0d accepted)", vertex_next,
-                       triangles_before_vertex[vertex_next] - 1, triangle_next));
+      if (triangle_next < triangles_before_reuse[vertex_next])
+        fail($sformatf("slot rule: vertex %0d (slot %0d) presented before triangle %0d, which refers to vertex %0d in the same slot, was accepted (%0d triangles accepted)",
+                       vertex_next, expected_vertex[vertex_next][230:224], triangles_before_reuse[vertex_next] - 1,
+                       vertex_next - 128, triangle_next));
+      if (triangle_next < triangles_before_patch[vertex_next])
+        fail($sformatf("patch order: vertex %0d, the first of its patch, presented before triangle %0d, the last of the previous patch, was accepted (%0d triangles accepted)",
+                       vertex_next, triangles_before_patch[vertex_next] - 1, triangle_next));
     end
   endtask
 
@@ -776,9 +796,12 @@ module pe_tb;
     bit stalled;
     core_cycle++;
 
-    if (core_reset_edge) begin
+    // The ports are low at every edge from the one after the second stage takes the reset until the logic
+    // leaves it, so the check starts a cycle before the logic itself is cleared
+    if (!core_sync2 || core_reset_edge) begin
       core_checks_on = 1;
-      if (!core_reset_previous) begin
+      if (!core_in_reset) begin
+        core_in_reset = 1;
         core_resets++;
         vertices_since_reset = 0;
         $display("core cycle %0d: core logic in reset", core_cycle);
@@ -803,7 +826,8 @@ module pe_tb;
       patch_in_valid = 0;
       return;
     end
-    if (core_reset_previous) begin
+    if (core_in_reset) begin
+      core_in_reset = 0;
       if (patch_in_ready !== 1'b1)
         fail($sformatf("patch_in_ready is %b in the first cycle after the core reset", patch_in_ready));
       first_after_reset = 1;
@@ -1218,12 +1242,104 @@ module pe_tb;
     $display("ring: %0d writes done before the core reset, %0d answered with an error", answered, refused);
   endtask
 
+  // wait for the next falling edge, after the cycle's checks and drives
+  task automatic next_core_step();
+    @(negedge core_clk);
+    #(0.1);
+  endtask
+
+  // Reset the core while a vertex of epoch e waits on its port, after some of its vertices were accepted, with
+  // the triangle port held and a beat offered at edge K, the first to sample the reset pin low
+  task automatic reset_with_waiting_ports(input int e, input int vertices_first);
+    int timeout;
+    int beats_before;
+    bit triangle_waits;
+
+    // the epoch from a clean reset, until its outputs wait
+    triangle_waits = vertices_first >= vertices_before_triangle[epoch_triangle_base[e]] - epoch_vertex_base[e];
+    triangle_parked = 1;
+    vertex_limit = epoch_vertex_base[e] + vertices_first;
+    traffic_shape(100, 100, 0, 0, 1, 0);
+    input_hold = 1;
+    arm_epoch(e);
+    beat_next = epoch_beat_base[e];
+    beat_end = epoch_beat_end[e];
+    core_rst_n = 1'b0;
+    wait_core(4);
+    core_rst_n = 1'b1;
+    wait_core(4);
+    input_hold = 0;
+    timeout = 0;
+    do begin
+      next_core_step();
+      timeout++;
+    end while (!(beat_next >= beat_end && vertex_held && (triangle_held || !triangle_waits)) && timeout < 2000);
+    if (timeout == 2000) begin
+      fail($sformatf("%s: no cycle with every beat accepted and the outputs waiting", epoch_name[e]));
+      end_bench();
+    end
+
+    // offer the first beat again and pull the reset pin low for edge K
+    beat_next = epoch_beat_base[e];
+    arm_epoch(e);
+    next_core_step();
+    core_rst_n = 1'b0;
+    $display("core cycle %0d: reset pin low for edge K with patch_in_valid %b patch_in_ready %b vtx_out_valid %b tri_out_valid %b",
+             core_cycle, patch_in_valid, patch_in_ready, vtx_out_valid, tri_out_valid);
+    if (patch_in_valid !== 1'b1 || patch_in_ready !== 1'b1 || vtx_out_valid !== 1'b1
+        || (triangle_waits && tri_out_valid !== 1'b1))
+      fail("the ports are not as the core reset test needs them at edge K");
+
+    // low from edge K + 2
+    repeat (2) next_core_step();
+    if (patch_in_ready !== 1'b0 || vtx_out_valid !== 1'b0 || tri_out_valid !== 1'b0)
+      fail($sformatf("edge K + 2 of a core reset: patch_in_ready %b vtx_out_valid %b tri_out_valid %b, expected all low",
+                     patch_in_ready, vtx_out_valid, tri_out_valid));
+    else
+      $display("core cycle %0d: edge K + 2, patch_in_ready, vtx_out_valid and tri_out_valid low", core_cycle);
+
+    // the beats taken at edges K and K + 1 are lost, so the epoch starts again from its first beat
+    offering = 0;
+    beat_next = epoch_beat_base[e];
+    triangle_parked = 0;
+    vertex_limit = MAX_VERTICES;
+    wait_core(5);
+
+    // release the pin for edge E, the first to sample it high, and take the first beat at edge E + 3
+    next_core_step();
+    core_rst_n = 1'b1;
+    beats_before = beats_accepted;
+    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
+      next_core_step();
+      if (edge_count < 3 && patch_in_ready !== 1'b0)
+        fail($sformatf("patch_in_ready %b at edge E + %0d after the core reset, expected 0", patch_in_ready,
+                       edge_count));
+      if (edge_count == 3 && beats_accepted != beats_before + 1)
+        fail("the first beat after the core reset was not taken at edge E + 3");
+    end
+    $display("core cycle %0d: first beat after the core reset taken at edge E + 3", core_cycle);
+
+    // the epoch runs again and completes
+    wait_core_access("the core reset");
+    vertex_counter_seen = 0;
+    wait_streams();
+    check_counters(e, 0);
+  endtask
+
   task automatic test_reset_core(input string first_list, input string second_list);
     int leftover;
     int timeout;
     int record;
     load_cases(first_list);
     load_cases(second_list);
+    load_cases("single_cell");
+
+    // a vertex waits at the reset, then a vertex and a triangle
+    input_hold = 1;
+    power_on();
+    wait_core_access("the resets");
+    reset_with_waiting_ports(2, 0);
+    reset_with_waiting_ports(2, vertices_before_triangle[epoch_triangle_base[2]] - epoch_vertex_base[2]);
     use_epoch(0);
 
     // a slow sender keeps the input busy while the first vertices leave
@@ -1557,14 +1673,79 @@ module pe_tb;
     if (ring.first_frames != 1) fail($sformatf("%0d frames sent in the first ring cycle after reset", ring.first_frames));
   endtask
 
+  // Start epoch e with both resets, once the streams before it are complete
+  task automatic restart_epoch(input int e);
+    input_hold = 1;
+    use_epoch(e);
+    power_on();
+    input_hold = 0;
+  endtask
+
+  // Hold the triangle port low for a number of cycles once some triangles of epoch e are accepted, with the
+  // vertex port always ready, and require the epoch to complete
+  task automatic triangle_stall_run(input int e, input int accepted, input int cycles);
+    int waiting;
+    int progress;
+    int idle;
+    traffic_shape(100, 100, 0, 0, 1, 0);
+    triangle_pause_at = epoch_triangle_base[e] + accepted;
+    triangle_pause_cycles = cycles;
+
+    // find the first vertex that the stall holds back by the slot rule
+    waiting = -1;
+    for (int v = epoch_vertex_base[e]; v < epoch_vertex_end[e] && waiting < 0; v++)
+      if (triangles_before_reuse[v] > triangle_pause_at) waiting = v;
+    if (waiting < 0) fail($sformatf("%s: no vertex waits for the first %0d triangles", epoch_name[e], accepted));
+    else $display("%s: vertex %0d (slot %0d) must wait for triangle %0d, the last to refer to vertex %0d", epoch_name[e],
+                  waiting, expected_vertex[waiting][230:224], triangles_before_reuse[waiting] - 1, waiting - 128);
+
+    restart_epoch(e);
+    wait_core_access("the resets");
+
+    // stall the triangle port
+    while (triangle_pause_at >= 0 && !streams_done()) @(negedge core_clk);
+    $display("core cycle %0d: triangle port low for %0d cycles after %0d triangles", core_cycle, cycles,
+             triangle_next - epoch_triangle_base[e]);
+    while (triangle_hold_left > 0) @(negedge core_clk);
+    $display("core cycle %0d: triangle port ready again, %0d vertices accepted", core_cycle,
+             vertex_next - epoch_vertex_base[e]);
+    if (waiting >= 0 && vertex_next > waiting)
+      fail($sformatf("slot rule: vertex %0d accepted during the stall, before triangle %0d, which refers to vertex %0d in the same slot",
+                     waiting, triangles_before_reuse[waiting] - 1, waiting - 128));
+    if (waiting >= 0 && vertex_next < waiting)
+      fail($sformatf("the vertex port stopped at vertex %0d during the stall, short of vertex %0d, so the stall missed the slot rule",
+                     vertex_next, waiting));
+
+    // the epoch must then complete
+    progress = vertices_accepted + triangles_accepted;
+    idle = 0;
+    while (!streams_done() && idle < 5000) begin
+      @(negedge core_clk);
+      idle = vertices_accepted + triangles_accepted == progress ? idle + 1 : 0;
+      progress = vertices_accepted + triangles_accepted;
+    end
+    if (!streams_done()) begin
+      fail($sformatf("no output for %0d cycles after the triangle port's stall, at vertex %0d of %0d and triangle %0d of %0d",
+                     idle, vertex_next - epoch_vertex_base[e], epoch_vertex_end[e] - epoch_vertex_base[e],
+                     triangle_next - epoch_triangle_base[e], epoch_triangle_end[e] - epoch_triangle_base[e]));
+      end_bench();
+    end
+    wait_streams();
+    check_counters(e, 0);
+  endtask
+
+  // The patch of slot_reuse reuses a vertex slot while the triangle port is stalled, and then the patches of
+  // the list fill every slot
   task automatic test_stall_fill(input string list);
     bit ok;
     logic [31:0] value;
+    load_cases("slot_reuse");
     load_cases(list);
-    use_epoch(0);
+    triangle_stall_run(0, 501, 3000);
+
     traffic_shape(100, 100, 0, 0, 1, 0);
     outputs_stalled = 1;
-    power_on();
+    restart_epoch(1);
     wait_core_access("the resets");
     while (input_blocked_cycles < 3000 && beat_next < beat_end) @(negedge core_clk);
     if (beat_next >= beat_end) begin
@@ -1583,7 +1764,7 @@ module pe_tb;
     traffic_shape(80, 80, 0, 0, 1, 0);
     watch_counters();
     wait_streams();
-    check_counters(0, 0);
+    check_counters(1, 0);
   endtask
 
   // factor of a patch edge, clamped as the header decode does
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index caa99fd..eb7e9be 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -90,6 +90,8 @@ the number of four-lane groups when every patch ends its last group partly full.
    crack               exact edge and corner values
    edge64_inside2      long edges against a single inner point, vertices aging out of the cache
    walker_stall        long triangle runs against a 64 x 2 inner grid
+   slot_reuse          a triangle whose vertex slot is reused while the triangle port is stalled
+   single_cell         one quad at factor 1, reset while its outputs wait on the ports
    errors_header       invalid types, zero edges, clamping and the inside-factor rules
    errors_framing      stray points and cut-off patches
    culled_70           more culled patches than slots, then a normal one
diff --git a/tests/unit/output/output_tb.sv b/tests/unit/output/output_tb.sv
index 5e6d779..36e1d15 100644
--- a/tests/unit/output/output_tb.sv
+++ b/tests/unit/output/output_tb.sv
@@ -17,6 +17,8 @@ module output_tb;
   logic         tri_first = 1'b0;
   logic         tri_last = 1'b0;
   logic         tri_domain = 1'b0;
+  logic [3:0]   held_valid = '0;
+  logic [95:0]  held_seq = '0;
   logic [7:0]   read_ptr;
   logic         vtx_out_valid;
   logic         vtx_out_ready = 1'b0;
@@ -44,6 +46,8 @@ module output_tb;
     .tri_first    (tri_first),
     .tri_last     (tri_last),
     .tri_domain   (tri_domain),
+    .held_valid   (held_valid),
+    .held_seq     (held_seq),
     .read_ptr     (read_ptr),
     .vtx_out_valid(vtx_out_valid),
     .vtx_out_ready(vtx_out_ready),
@@ -60,6 +64,7 @@ module output_tb;
 
   localparam int ResetCycles = 4;
   localparam int IdleLimit = 20000;
+  localparam int WalkerDepth = 4;
 
   typedef struct {
     int seq [3];
@@ -74,7 +79,8 @@ module output_tb;
   logic [31:0] rand_state = 32'h2468_ace1;
   logic [31:0] salt = 32'h1357_9bdf;
 
-  // Walker and evaluator side
+  // Walker and evaluator side. The walker queues up to four triangles and goes on allocating behind them.
+  triangle_t held [$];
   bit stim_done = 0;
   int command = -1;
   int reset_left = ResetCycles;
@@ -199,13 +205,13 @@ module output_tb;
       vtx_wr_data = vertex_word(written);
     end
 
-    // Step the walker: a miss waits for room behind the read pointer
+    // Step the walker: a miss waits for room behind the read pointer. The distance is taken modulo 256 as a
+    // positive number, because a cast to eight bits keeps the sign of an int.
     if (offer_taken) begin
-      tri_valid = 1'b0;
+      void'(held.pop_front());
       offer_taken = 0;
-      fetch_command();
     end
-    if (command == 0 && 8'(allocated - int'(read_ptr)) < 128) begin
+    if (command == 0 && (allocated - int'(read_ptr)) % 256 < 128) begin
       if (offer.first) begin
         first_patch[allocated] = first_count;
         first_count++;
@@ -215,21 +221,47 @@ module output_tb;
       allocated++;
       fetch_command();
     end
-    if (command == 1 && !tri_valid) begin
+    if (command == 1) begin
       if (offer_gap > 0) begin
         offer_gap--;
-      end else begin
-        tri_valid = 1'b1;
-        tri_seq0 = 8'(offer.seq[0]);
-        tri_seq1 = 8'(offer.seq[1]);
-        tri_seq2 = 8'(offer.seq[2]);
-        tri_first = offer.first;
-        tri_last = offer.last;
-        tri_domain = offer.domain;
+      end else if (held.size() < WalkerDepth) begin
+        held.push_back(offer);
+        fetch_command();
       end
     end
+
+    // Offer the oldest queued triangle and show every queued one to the slot check
+    tri_valid = held.size() > 0;
+    if (tri_valid) begin
+      tri_seq0 = 8'(held[0].seq[0]);
+      tri_seq1 = 8'(held[0].seq[1]);
+      tri_seq2 = 8'(held[0].seq[2]);
+      tri_first = held[0].first;
+      tri_last = held[0].last;
+      tri_domain = held[0].domain;
+    end
+    for (int p = 0; p < WalkerDepth; p++) begin
+      held_valid[p] = p < held.size();
+      if (p < held.size())
+        held_seq[24*p +: 24] = {8'(held[p].seq[2]), 8'(held[p].seq[1]), 8'(held[p].seq[0])};
+    end
   endtask
 
+  // Count the triangles not yet taken at the port, in the queue or still in the walker, that use a vertex
+  function automatic int users_waiting(int vertex);
+    int count;
+    count = 0;
+    for (int j = taken; j < pushed.size(); j++)
+      for (int k = 0; k < 3; k++)
+        if (pushed[j].seq[k] == vertex)
+          count++;
+    foreach (held[j])
+      for (int k = 0; k < 3; k++)
+        if (held[j].seq[k] == vertex)
+          count++;
+    return count;
+  endfunction
+
   // Check what the next rising edge will see
   task automatic check();
     bit expect_busy;
@@ -261,23 +293,16 @@ module output_tb;
       else if (vtx_out_data != vertex_word(accepted))
         fail($sformatf("vertex %0d presented with wrong data", accepted));
       if (!vtx_shown) begin
-        for (int j = taken; j < pushed.size(); j++) begin
-          for (int k = 0; k < 3; k++) begin
-            if (pushed[j].seq[k] == accepted - 128)
-              fail($sformatf("vertex %0d presented while triangle %0d uses vertex %0d", accepted, j, accepted - 128));
-          end
-        end
+        if (users_waiting(accepted - 128) > 0)
+          fail($sformatf("vertex %0d presented while %0d triangles not yet taken use vertex %0d", accepted,
+                         users_waiting(accepted - 128), accepted - 128));
         if (first_patch[accepted] >= 0 && first_patch[accepted] != taken_last)
           fail($sformatf("first vertex of patch %0d presented after %0d last triangles", first_patch[accepted], taken_last));
       end
       vtx_shown = 1;
     end else if (written > accepted) begin
-      for (int j = taken; j < pushed.size(); j++) begin
-        for (int k = 0; k < 3; k++) begin
-          if (pushed[j].seq[k] == accepted - 128)
-            retire_holds++;
-        end
-      end
+      if (users_waiting(accepted - 128) > 0)
+        retire_holds++;
       if (first_patch[accepted] >= 0 && first_patch[accepted] != taken_last)
         boundary_holds++;
     end
@@ -325,7 +350,7 @@ module output_tb;
     if (tri_valid && !tri_ready)
       full_queue_cycles++;
     if (tri_valid && tri_ready) begin
-      pushed.push_back(offer);
+      pushed.push_back(held[0]);
       offer_taken = 1;
     end
     if (vtx_wr_valid)
@@ -360,7 +385,7 @@ module output_tb;
       check();
 
       if (stim_done && command < 0 && !rst && written == allocated && accepted == allocated
-          && taken == pushed.size() && !tri_valid) begin
+          && taken == pushed.size() && held.size() == 0) begin
         $display("output_tb: %0d vertices, %0d triangles, %0d patches in %0d cycles", accepted, taken,
                  first_count, cycle);
         $display("output_tb: held by the n + 128 rule %0d cycles, by the patch boundary %0d, queue full %0d",
diff --git a/tests/unit/walker/walker_tb.sv b/tests/unit/walker/walker_tb.sv
index 647929c..e28b89f 100644
--- a/tests/unit/walker/walker_tb.sv
+++ b/tests/unit/walker/walker_tb.sv
@@ -33,6 +33,8 @@ module walker_tb;
   logic        tri_first;
   logic        tri_last;
   logic        tri_domain;
+  logic [3:0]  held_valid;
+  logic [95:0] held_seq;
   logic        blocked;
   logic        busy;
 
@@ -220,6 +222,7 @@ module walker_tb;
   int    blocked_cycles = 0;
   int    first_lookup_cycle = -1;
   int    last_lookup_cycle = 0;
+  int    held_most = 0;
 
   // Fake cache: every lookup takes the next sequence number; responses keep lookup order
   int    seq_counter = 0;
@@ -248,6 +251,27 @@ module walker_tb;
         fail("blocked is not tri_valid && !tri_ready");
       if (blocked)
         blocked_cycles <= blocked_cycles + 1;
+
+      // Queued triangles, in the order they leave, as the output's slot check sees them
+      if (held_valid[0] != tri_valid)
+        fail("held_valid[0] is not tri_valid");
+      for (int p = 0; p < 4; p++) begin
+        if (held_valid[p]) begin
+          int t;
+          logic [23:0] want;
+          t = triangles_taken + p;
+          if (p + 1 > held_most)
+            held_most <= p + 1;
+          if (p > 0 && !held_valid[p - 1])
+            fail($sformatf("held_valid %b has a gap", held_valid));
+          if (t < triangle_first.size()) begin
+            want = {8'(lookup_seq[triangle_corner2[t]]), 8'(lookup_seq[triangle_corner1[t]]),
+                    8'(lookup_seq[triangle_corner0[t]])};
+            if (held_seq[24*p +: 24] != want)
+              fail($sformatf("held entry %0d shows %06x, triangle %0d has %06x", p, held_seq[24*p +: 24], t, want));
+          end
+        end
+      end
       lk_held <= lk_valid && !lk_ready;
       lk_word <= {lk_start, lk_pre, lk_slot, lk_index, lk_u, lk_v};
       tri_held <= tri_valid && !tri_ready;
@@ -414,10 +438,10 @@ module walker_tb;
         if (lookups_taken != lookup_index.size())
           fail($sformatf("%0d lookups taken, %0d expected", lookups_taken, lookup_index.size()));
         check_symmetry();
-        $display("walker_tb: %0d lookups in %0d cycles, %0.3f cycles per lookup, %0d of %0d ready cycles without an offer, %0d cycles blocked",
+        $display("walker_tb: %0d lookups in %0d cycles, %0.3f cycles per lookup, %0d of %0d ready cycles without an offer, %0d cycles blocked, up to %0d triangles queued",
                  lookups_taken, last_lookup_cycle - first_lookup_cycle + 1,
                  real'(last_lookup_cycle - first_lookup_cycle + 1) / lookups_taken, ready_idle, ready_cycles,
-                 blocked_cycles);
+                 blocked_cycles, held_most);
         if (errors == 0)
           $display("walker_tb: PASS");
         else
