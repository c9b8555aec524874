Release 3.1: the winding control, CONTROL bit 1 (clockwise)

Changes to release 1.1's sources (the release 1.0 sources with eco/shared_edge.patch applied). make
metal-eco-src applies both with patch -p1 to a copy in build/metal_eco/src and regenerates the test cases there
with the patched model.

diff --git a/design.json b/design.json
index 5c38a95..857a93d 100644
--- a/design.json
+++ b/design.json
@@ -69,14 +69,14 @@
       "+test=shared_edge",
       "+test=mixed",
       "+test=random +seed=1",
-      "+test=random +seed=2",
+      "+test=winding +seed=2",
       "+test=errors",
       "+test=reset_core",
       "+test=reset_ring",
       "+test=ring",
       "+test=stall_fill",
       "+test=wide",
-      "+test=workload"
+      "+test=workload +clockwise=1"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 3398212..6ec1d6c 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -779,6 +779,9 @@ def write_case(name, beats, notes, pairs=None):
     write_lines(os.path.join(folder, "beats.hex"), ["%032x" % beat for beat in beats])
     write_lines(os.path.join(folder, "vertices.hex"), ["%058x" % vertex.word() for vertex in result.vertices])
     write_lines(os.path.join(folder, "triangles.hex"), ["%06x" % triangle.word() for triangle in result.triangles])
+    write_lines(os.path.join(folder, "clockwise.hex"),
+                ["%06x" % triangle.word(clockwise=True) for triangle in result.triangles],
+                "triangle words with CONTROL bit 1 set")
     meta = [len(beats), len(result.vertices), len(result.triangles), quad_vertices, triangle_vertices,
             result.hits, result.misses, result.culled, result.errors, result.accepted]
     write_lines(os.path.join(folder, "meta.hex"), ["%08x" % value for value in meta],
diff --git a/model/pe_model.py b/model/pe_model.py
index d624519..2c304c9 100644
--- a/model/pe_model.py
+++ b/model/pe_model.py
@@ -52,8 +52,10 @@ class Triangle:
         self.domain = domain
         self.patch = patch
 
-    def word(self):
-        value = (self.seqs[0] % 128) | ((self.seqs[1] % 128) << 7) | ((self.seqs[2] % 128) << 14)
+    def word(self, clockwise=False):
+        # CONTROL bit 1 exchanges the second and third slots
+        second, third = (self.seqs[2], self.seqs[1]) if clockwise else (self.seqs[1], self.seqs[2])
+        value = (self.seqs[0] % 128) | ((second % 128) << 7) | ((third % 128) << 14)
         return value | (self.first << 21) | (self.last << 22) | (self.domain << 23)
 
 
diff --git a/rtl/patch_evaluator.sv b/rtl/patch_evaluator.sv
index 9129fa3..d337571 100644
--- a/rtl/patch_evaluator.sv
+++ b/rtl/patch_evaluator.sv
@@ -52,6 +52,7 @@ module patch_evaluator (
 
   // Patch input to store
   logic         pause;
+  logic         clockwise;
   logic         st_wr_valid;
   logic         st_wr_ready;
   logic [5:0]   st_wr_slot;
@@ -299,6 +300,7 @@ module patch_evaluator (
     .tri_out_valid(tri_out_valid),
     .tri_out_ready(tri_out_ready),
     .tri_out_data (tri_out_data),
+    .clockwise    (clockwise),
     .ev_vertex    (ev_vertex),
     .ev_triangle  (ev_triangle),
     .busy         (output_busy)
@@ -342,7 +344,8 @@ module patch_evaluator (
     .ev_miss       (ev_miss),
     .slots_used    (slots_used),
     .busy          (input_busy | evaluator_busy | walker_busy | output_busy),
-    .pause         (pause)
+    .pause         (pause),
+    .clockwise     (clockwise)
   );
 
   pe_ring_node u_ring_node (
diff --git a/rtl/pe_core_regs.sv b/rtl/pe_core_regs.sv
index b11a3e5..f41ded0 100644
--- a/rtl/pe_core_regs.sv
+++ b/rtl/pe_core_regs.sv
@@ -27,7 +27,8 @@ module pe_core_regs #(
   input  logic        ev_miss,
   input  logic [6:0]  slots_used,
   input  logic        busy,
-  output logic        pause
+  output logic        pause,
+  output logic        clockwise
 );
   // Synchronize the ring-side levels
   logic req_sync;
@@ -102,6 +103,13 @@ module pe_core_regs #(
       pause <= wdata[0];
   end
 
+  always_ff @(posedge clk) begin
+    if (rst)
+      clockwise <= 1'b0;
+    else if (perform && write && select_control)
+      clockwise <= wdata[1];
+  end
+
   // Register the event pulses, which come from all over the core
   logic [3:0] error_events;
   logic       count_patch;
@@ -175,7 +183,7 @@ module pe_core_regs #(
 
   always_comb begin
     case (addr)
-      8'h01: read_value = {31'd0, pause};
+      8'h01: read_value = {30'd0, clockwise, pause};
       8'h02: read_value = {16'd0, 4'(LANES), 3'd0, busy, 1'b0, slots_used};
       8'h03: read_value = {28'd0, error_bits};
       8'h04: read_value = patches;
diff --git a/rtl/pe_output.sv b/rtl/pe_output.sv
index 15499ac..876fe1c 100644
--- a/rtl/pe_output.sv
+++ b/rtl/pe_output.sv
@@ -23,6 +23,7 @@ module pe_output (
   output logic         tri_out_valid,
   input  logic         tri_out_ready,
   output logic [23:0]  tri_out_data,
+  input  logic         clockwise,
   output logic         ev_vertex,
   output logic         ev_triangle,
   output logic         busy
@@ -338,9 +339,14 @@ module pe_output (
     end
   end
 
+  // Swap the last two vertices here, at the load, so that a word waiting on the port keeps its order
   always_ff @(posedge clk) begin
     if (present_load && present_ready) begin
-      tri_out_data <= {present_flags, present_seq[2][6:0], present_seq[1][6:0], present_seq[0][6:0]};
+      if (clockwise) begin
+        tri_out_data <= {present_flags, present_seq[1][6:0], present_seq[2][6:0], present_seq[0][6:0]};
+      end else begin
+        tri_out_data <= {present_flags, present_seq[2][6:0], present_seq[1][6:0], present_seq[0][6:0]};
+      end
     end
   end
 
diff --git a/tb/pe_tb.sv b/tb/pe_tb.sv
index 789b988..84e6cb2 100644
--- a/tb/pe_tb.sv
+++ b/tb/pe_tb.sv
@@ -35,6 +35,7 @@ module pe_tb;
   // states of a ring request record
   localparam int RECORD_SENT = 2;
   localparam int RECORD_IN_CORE = 3;
+  localparam int RECORD_ANSWERED = 4;
   localparam int RECORD_LOST = 5;
 
   // meta.hex lines
@@ -125,6 +126,7 @@ module pe_tb;
   logic [127:0] beats [MAX_BEATS];
   logic [231:0] expected_vertex [MAX_VERTICES];
   logic [23:0] expected_triangle [MAX_TRIANGLES];
+  logic [23:0] clockwise_triangle [MAX_TRIANGLES];
   int triangles_before_vertex [MAX_VERTICES];
   int vertices_before_triangle [MAX_TRIANGLES];
   int beat_count = 0;
@@ -212,6 +214,26 @@ module pe_tb;
   bit triangle_held = 1'b0;
   logic [23:0] triangle_held_data = '0;
 
+  // Winding: the bit as the last finished write of CONTROL left it, and a write of it in flight. A triangle
+  // takes the bit at the edge that loads it, so one first presented before the write is sent has the old
+  // order, one presented after the acknowledge is back has the new order, and those in between switch once.
+  bit winding_set = 1'b0;
+  bit winding_open = 1'b0;
+  int winding_record = 0;
+  bit winding_next = 1'b0;
+  bit winding_turned = 1'b0;
+  bit clockwise_start = 1'b0;
+  int winding_presented [2] = '{0, 0};
+  int winding_window [2] = '{0, 0};
+  int winding_writes = 0;
+
+  // directed stalls of the triangle port
+  int triangle_hold_next = 0;
+  int triangle_hold_left = 0;
+  bit triangle_release = 1'b0;
+  bit triangle_parked = 1'b0;
+  int triangle_holds [4] = '{0, 0, 0, 0};
+
   // traffic shape
   int vertex_ready_percent = 100;
   int triangle_ready_percent = 100;
@@ -303,6 +325,8 @@ module pe_tb;
              core_cycle, beats_accepted, vertices_accepted, triangles_accepted, core_resets);
     $display("summary: %0d ring frames sent, %0d forwarded, %0d answered in place, %0d answered later",
              ring.frames_sent, ring.frames_forwarded, ring.responses_in_place, ring.responses_inserted);
+    $display("summary: %0d triangles counter-clockwise, %0d clockwise, %0d writes of CONTROL followed, %0d and %0d triangles in the old and new order while a write was out",
+             winding_presented[0], winding_presented[1], winding_writes, winding_window[0], winding_window[1]);
     if (total == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -589,7 +613,10 @@ module pe_tb;
     epoch_name[e] = epoch_name[e] == "" ? name : {epoch_name[e], "+", name};
     $readmemh({directory, "/beats.hex"}, beats, beat_count);
     if (meta[META_VERTICES] > 0) $readmemh({directory, "/vertices.hex"}, expected_vertex, vertex_count);
-    if (meta[META_TRIANGLES] > 0) $readmemh({directory, "/triangles.hex"}, expected_triangle, triangle_count);
+    if (meta[META_TRIANGLES] > 0) begin
+      $readmemh({directory, "/triangles.hex"}, expected_triangle, triangle_count);
+      $readmemh({directory, "/clockwise.hex"}, clockwise_triangle, triangle_count);
+    end
     $display("case %s: %0d beats, %0d vertices (%0d bicubic, %0d triangle), %0d triangles, %0d hits, %0d misses, %0d culled, %0d patches, errors %h",
              name, meta[META_BEATS], meta[META_VERTICES], meta[META_BICUBIC_VERTICES], meta[META_TRIANGLE_VERTICES],
              meta[META_TRIANGLES], meta[META_HITS], meta[META_MISSES], meta[META_CULLED], meta[META_PATCHES],
@@ -603,7 +630,14 @@ module pe_tb;
       expected_vertex[vertex_count + k][230:224] = 7'(k + offset);
     end
     for (int t = triangle_count; t < triangle_count + meta[META_TRIANGLES]; t++) begin
-      for (int i = 0; i < 3; i++) expected_triangle[t][7 * i +: 7] = 7'(int'(expected_triangle[t][7 * i +: 7]) + offset);
+      for (int i = 0; i < 3; i++) begin
+        expected_triangle[t][7 * i +: 7] = 7'(int'(expected_triangle[t][7 * i +: 7]) + offset);
+        clockwise_triangle[t][7 * i +: 7] = 7'(int'(clockwise_triangle[t][7 * i +: 7]) + offset);
+      end
+      if (clockwise_triangle[t] !== {expected_triangle[t][23:21], expected_triangle[t][13:7], expected_triangle[t][20:14],
+                                     expected_triangle[t][6:0]})
+        fail($sformatf("case %s: clockwise.hex line %0d is not triangles.hex with slots 2 and 3 exchanged", name,
+                       t - triangle_count));
     end
     if (meta[META_BICUBIC_VERTICES] + meta[META_TRIANGLE_VERTICES] != meta[META_VERTICES]
         || meta[META_MISSES] != meta[META_VERTICES])
@@ -702,6 +736,16 @@ module pe_tb;
     int percent;
     if (outputs_stalled) return 0;
     if (triangle_port) begin
+      if (triangle_parked) return 0;
+      if (triangle_hold_left > 0) begin
+        triangle_hold_left--;
+        triangle_release = triangle_hold_left == 0;
+        return 0;
+      end
+      if (triangle_release) begin
+        triangle_release = 0;
+        return 1;
+      end
       if (triangle_stall_left > 0) begin
         triangle_stall_left--;
         return 0;
@@ -755,13 +799,62 @@ module pe_tb;
     end
   endtask
 
+  // Check the order of a triangle against the winding bit and any write of it in flight
+  function automatic void check_winding(input bit order);
+    int state;
+    bit in_place;
+    string name;
+    if (order) name = "clockwise";
+    else name = "counter-clockwise";
+    winding_presented[order]++;
+    state = winding_open ? ring.record_state[winding_record] : 0;
+    in_place = ring.record_in_place[winding_record];
+    if (!winding_open || state < RECORD_SENT || (state == RECORD_ANSWERED && !ring.record_ok[winding_record] && in_place)) begin
+      if (order != winding_set)
+        fail($sformatf("triangle %0d is %s, CONTROL bit 1 is %0d and no write of it is out", triangle_next, name,
+                       winding_set));
+    end else if (state == RECORD_ANSWERED && ring.record_ok[winding_record]) begin
+      if (order != winding_next)
+        fail($sformatf("triangle %0d is %s, first presented after the write of CONTROL bit 1 = %0d was acknowledged",
+                       triangle_next, name, winding_next));
+    end else begin
+      if (order != winding_next && (winding_turned || order != winding_set))
+        fail($sformatf("triangle %0d is %s after a triangle in the order of the write of CONTROL bit 1 = %0d",
+                       triangle_next, name, winding_next));
+      if (winding_next != winding_set) winding_window[order == winding_next]++;
+      if (order == winding_next) winding_turned = 1;
+    end
+  endfunction
+
+  // Follow a write of CONTROL from the moment it is queued on the ring
+  function automatic void follow_control(input int record, input logic [31:0] value);
+    winding_open = 1;
+    winding_record = record;
+    winding_next = value[1];
+    winding_turned = 0;
+    winding_writes++;
+  endfunction
+
+  // Once the write is answered: its bit if it was done, the old one if it was refused in place. A write cut
+  // off by a reset stays open until the next write or core reset.
+  function automatic void settle_control(input int record);
+    if (!winding_open || winding_record != record) return;
+    if (ring.record_ok[record]) winding_set = winding_next;
+    if (ring.record_ok[record] || ring.record_in_place[record]) winding_open = 0;
+  endfunction
+
   task automatic check_triangle_presented();
+    bit order;
     if (triangle_next >= triangle_end) begin
       fail($sformatf("triangle presented beyond the expected stream: %s", triangle_text(tri_out_data)));
     end else begin
-      if (tri_out_data !== expected_triangle[triangle_next])
-        fail($sformatf("triangle %0d differs: got %s, expected %s", triangle_next, triangle_text(tri_out_data),
-                       triangle_text(expected_triangle[triangle_next])));
+      order = tri_out_data === clockwise_triangle[triangle_next];
+      if (!order && tri_out_data !== expected_triangle[triangle_next])
+        fail($sformatf("triangle %0d differs: got %s, expected %s or clockwise %s", triangle_next,
+                       triangle_text(tri_out_data), triangle_text(expected_triangle[triangle_next]),
+                       triangle_text(clockwise_triangle[triangle_next])));
+      else
+        check_winding(order);
       if (vertex_next < vertices_before_triangle[triangle_next])
         fail($sformatf("triangle %0d presented before vertex %0d was accepted (%0d accepted)", triangle_next,
                        vertices_before_triangle[triangle_next] - 1, vertex_next));
@@ -781,6 +874,8 @@ module pe_tb;
       if (!core_reset_previous) begin
         core_resets++;
         vertices_since_reset = 0;
+        winding_set = 0;
+        winding_open = 0;
         $display("core cycle %0d: core logic in reset", core_cycle);
         if (epoch_armed) begin
           vertex_next = armed_vertex_next;
@@ -823,6 +918,15 @@ module pe_tb;
     if (vtx_out_valid === 1'b1 && !vertex_held) check_vertex_presented();
     if (tri_out_valid === 1'b1 && !triangle_held) check_triangle_presented();
 
+    // hold a newly presented triangle for a set number of cycles
+    if (tri_out_valid === 1'b1 && !triangle_held && triangle_hold_next > 0 && !outputs_stalled) begin
+      triangle_hold_left = triangle_hold_next;
+      if (tri_out_data === clockwise_triangle[triangle_next]) triangle_holds[triangle_hold_next]++;
+      $display("core cycle %0d: triangle %0d held for %0d cycles, clockwise %0d", core_cycle, triangle_next,
+               triangle_hold_next, tri_out_data === clockwise_triangle[triangle_next]);
+      triangle_hold_next = 0;
+    end
+
     drive_core_inputs();
 
     // transfers at the next rising edge
@@ -908,6 +1012,9 @@ module pe_tb;
   endtask
 
   task automatic power_on();
+    bit held;
+    held = input_hold;
+    if (clockwise_start) input_hold = 1;
     core_rst_n = 1'b0;
     ring_rst_n = 1'b0;
     wait_ring(4);
@@ -915,6 +1022,14 @@ module pe_tb;
     wait_core(3);
     core_rst_n = 1'b1;
     $display("core cycle %0d: resets released", core_cycle);
+
+    // With +clockwise=1 the input waits until CONTROL bit 1 is set
+    if (clockwise_start) begin
+      wait_core_access("the resets");
+      write_register(ADDRESS_CONTROL, 32'h2, "CONTROL");
+      $display("core cycle %0d: CONTROL bit 1 set before the first beat", core_cycle);
+      input_hold = held;
+    end
   endtask
 
   task automatic read_register(input logic [7:0] address, output bit ok, output logic [31:0] value);
@@ -938,11 +1053,14 @@ module pe_tb;
   endtask
 
   task automatic write_register(input logic [7:0] address, input logic [31:0] value, input string name);
-    bit ok;
-    logic [31:0] echo;
-    ring.access(1, address, value, ok, echo);
-    if (!ok) fail($sformatf("write of %s refused", name));
-    else if (echo !== value) fail($sformatf("write of %s echoed %h, expected %h", name, echo, value));
+    int record;
+    record = ring.send(1, address, value);
+    if (address == ADDRESS_CONTROL) follow_control(record, value);
+    ring.wait_record(record);
+    if (address == ADDRESS_CONTROL) settle_control(record);
+    if (!ring.record_ok[record]) fail($sformatf("write of %s refused", name));
+    else if (ring.record_data[record] !== value)
+      fail($sformatf("write of %s echoed %h, expected %h", name, ring.record_data[record], value));
   endtask
 
   // poll a core register until the node takes the access
@@ -1222,14 +1340,17 @@ module pe_tb;
     int leftover;
     int timeout;
     int record;
+    int first_write;
+    int release_cycle;
     load_cases(first_list);
     load_cases(second_list);
     use_epoch(0);
 
-    // a slow sender keeps the input busy while the first vertices leave
+    // a slow sender keeps the input busy while the first vertices leave, in clockwise order
     traffic_shape(80, 80, 1, 1, 100, 85);
+    clockwise_start = 1;
     power_on();
-    wait_core_access("the resets");
+    clockwise_start = 0;
     write_register(ADDRESS_SCRATCH, 32'h600d_f00d, "SCRATCH");
 
     // some output first, then hold a vertex at the port with the input in the middle of a patch
@@ -1262,6 +1383,11 @@ module pe_tb;
         outputs_stalled = 0;
         traffic_shape(80, 80, 1, 1, 100, 10);
         $display("core cycle %0d: core reset released", core_cycle);
+
+        // a write of CONTROL bit 1 in the first ring cycle after the release
+        release_cycle = ring.cycle;
+        first_write = ring.send(1, ADDRESS_CONTROL, 32'h2);
+        follow_control(first_write, 32'h2);
       end
       begin
         wait_ring(7);
@@ -1276,7 +1402,17 @@ module pe_tb;
     join
     leftover = skip_from >= 0 ? skip_from - beat_next : 0;
     $display("core cycle %0d: %0d beats of the interrupted patch follow the reset", core_cycle, leftover);
+    ring.wait_record(first_write);
+    settle_control(first_write);
+    if (ring.record_cycle[first_write] != release_cycle + 1)
+      fail($sformatf("write of CONTROL sent in ring cycle %0d, the first after the core reset is %0d",
+                     ring.record_cycle[first_write], release_cycle + 1));
+    else if (ring.record_ok[first_write] || !ring.record_in_place[first_write])
+      fail("write of CONTROL in the first ring cycle after the core reset not refused in place");
+    else
+      $display("ring: write of CONTROL in the first ring cycle after the core reset refused in place");
     wait_core_access("the core reset");
+    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after the core reset");
     expect_register(ADDRESS_SCRATCH, 32'h600d_f00d, "SCRATCH after the core reset");
     vertex_counter_seen = 0;
     watch_counters();
@@ -1292,16 +1428,19 @@ module pe_tb;
     use_epoch(0);
     traffic_shape(75, 75, 1, 1, 200, 15);
     ring.foreign_percent = 30;
+    clockwise_start = 1;
     power_on();
-    wait_core_access("the resets");
+    clockwise_start = 0;
     write_register(ADDRESS_SCRATCH, 32'hc0de_1234, "SCRATCH");
     check_vertex_counter();
     while (vertices_accepted < (vertex_end - epoch_vertex_base[0]) / 3 && !streams_done()) @(negedge core_clk);
     check_vertex_counter();
 
     // Start a ring reset in the cycle that offers a write of CONTROL. The node takes the write in the two
-    // cycles before its reset acts, and the answer cannot cross back in that time.
-    record = ring.send(1, ADDRESS_CONTROL, 32'h1);
+    // cycles before its reset acts, and the answer cannot cross back in that time. The write keeps bit 1,
+    // so the order of the triangles does not depend on whether the core performed it.
+    record = ring.send(1, ADDRESS_CONTROL, 32'h3);
+    follow_control(record, 32'h3);
     do begin
       @(negedge ring_clk);
       #(1.0);
@@ -1315,11 +1454,12 @@ module pe_tb;
     if (ring.record_state[record] != RECORD_LOST) fail("the access cut off by the ring reset was answered");
     wait_core_access("the ring reset");
     expect_register(ADDRESS_SCRATCH, 32'h0, "SCRATCH after the ring reset");
+    check_clockwise_kept("the ring reset");
 
     // the core never acts on the old request later
-    write_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
+    write_register(ADDRESS_CONTROL, 32'h2, "CONTROL");
     wait_ring(40);
-    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
+    expect_register(ADDRESS_CONTROL, 32'h2, "CONTROL");
     watch_counters();
     wait_streams();
     ring.foreign_percent = 0;
@@ -1347,11 +1487,23 @@ module pe_tb;
         $display("ring: read of CONTROL in the first ring cycle after a %0d-cycle ring reset refused in place",
                  length);
       wait_core_access("a ring reset alone");
+      check_clockwise_kept("a ring reset alone");
     end
     ring.auto_first_frame = 1;
     ring.hold_queue_in_reset = 0;
   endtask
 
+  // CONTROL bit 1 is a core register, so a ring reset leaves it
+  task automatic check_clockwise_kept(input string after);
+    bit ok;
+    logic [31:0] value;
+    read_register(ADDRESS_CONTROL, ok, value);
+    if (!ok) fail($sformatf("read of CONTROL after %s refused", after));
+    else if (value[1] !== winding_set || value[31:2] !== 30'h0)
+      fail($sformatf("CONTROL reads %h after %s, bit 1 should be %0d", value, after, winding_set));
+    else $display("ring: CONTROL = %h after %s", value, after);
+  endtask
+
   // Offer reads of CONTROL back to back, each refused in place or reading 0
   task automatic burst_control_reads(input int count, input string when);
     int record [32];
@@ -1451,6 +1603,7 @@ module pe_tb;
     int second;
     int count;
     logic [31:0] pattern;
+    logic [31:0] control_values [5] = '{32'h2, 32'h3, 32'h1, 32'hffff_fffe, 32'h0};
     ring_node_id = 4'(random_range(0, 15));
     load_cases(list);
     use_epoch(0);
@@ -1490,6 +1643,10 @@ module pe_tb;
     expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL");
     write_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
     expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
+    foreach (control_values[i]) begin
+      write_register(ADDRESS_CONTROL, control_values[i], "CONTROL");
+      expect_register(ADDRESS_CONTROL, control_values[i] & 32'h3, "CONTROL");
+    end
     write_register(ADDRESS_ERROR, 32'hf, "ERROR");
     expect_register(ADDRESS_ERROR, 32'h0, "ERROR");
 
@@ -1519,15 +1676,16 @@ module pe_tb;
     if (!ring.record_ok[first]) fail("core access behind a busy ring refused");
     else if (ring.record_cycle[first] + 40 > ring.cycle) fail("core answer inserted into a busy ring");
 
-    // pause holds the input; counters and status follow the traffic
+    // pause holds the input; counters and status follow the traffic, first clockwise, then back in the
+    // middle of the traffic
     ring.foreign_percent = 25;
-    write_register(ADDRESS_CONTROL, 32'h1, "CONTROL");
+    write_register(ADDRESS_CONTROL, 32'h3, "CONTROL");
     expect_paused = 1;
     input_hold = 0;
     wait_core(400);
     if (beats_accepted != 0) fail($sformatf("%0d beats accepted while paused", beats_accepted));
     expect_paused = 0;
-    write_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
+    write_register(ADDRESS_CONTROL, 32'h2, "CONTROL");
     while (vertices_accepted < 8 && !streams_done()) @(negedge core_clk);
     write_register(ADDRESS_CONTROL, 32'h1, "CONTROL");
     expect_paused = 1;
@@ -1739,6 +1897,90 @@ module pe_tb;
     check_counters(0, 0);
   endtask
 
+  // triangles after the port's next one whose vertices have all been accepted
+  function automatic int ready_triangles();
+    int count;
+    count = 0;
+    while (triangle_next + count < triangle_end && vertices_before_triangle[triangle_next + count] <= vertex_next)
+      count++;
+    return count;
+  endfunction
+
+  // Mid-traffic writes of CONTROL bit 1 on the random run, in the middle of patches. The triangle port is
+  // stalled first so that the queue fills. Every third write is made while a triangle waits on the port, which
+  // is released once the answer is back; the others release the port 0 to 18 core cycles after the request
+  // is sent, so that the queued triangles leave while the write crosses. After each write that sets the bit,
+  // the port is stalled for two and for three cycles.
+  task automatic test_winding(input string list);
+    int target [$];
+    int length;
+    int end_triangle;
+    int record;
+    bit value;
+    logic [23:0] waiting;
+    load_cases(list);
+    use_epoch(0);
+    traffic_shape(random_range(20, 100), random_range(20, 100), random_range(0, 5), random_range(0, 5),
+                  random_range(1, 2000), random_range(0, 60));
+    ring.foreign_percent = random_range(0, 50);
+
+    // the middle of every patch with 24 triangles or more
+    for (int p = epoch_first_patch[0]; p < patch_count; p++) begin
+      end_triangle = p + 1 < patch_count ? patch_first_triangle[p + 1] : epoch_triangle_end[0];
+      length = end_triangle - patch_first_triangle[p];
+      if (length >= 24 && target.size() < 9) target.push_back(patch_first_triangle[p] + length / 2);
+    end
+    $display("winding: %0d patches take a write in their middle", target.size());
+    if (target.size() < 6) fail("fewer than six patches of 24 triangles or more in the cases");
+
+    power_on();
+    wait_core_access("the resets");
+    value = 0;
+    foreach (target[i]) begin
+      while (triangle_next < target[i] - 8 && !streams_done()) @(negedge core_clk);
+      if (streams_done()) break;
+      value = !value;
+      triangle_parked = 1;
+      for (int cycles = 0; cycles < 3000 && ready_triangles() < 10 && !streams_done(); cycles++) @(negedge core_clk);
+      if (i % 3 == 1) begin
+        while (!triangle_held && !streams_done()) @(negedge core_clk);
+        waiting = tri_out_data;
+        $display("core cycle %0d: triangle %0d waits with %0d triangles ready, writing CONTROL bit 1 = %0d", core_cycle,
+                 triangle_next, ready_triangles(), value);
+        write_register(ADDRESS_CONTROL, {30'h0, value, 1'b0}, "CONTROL");
+        wait_core(3);
+        if (triangle_held && tri_out_data !== waiting) fail("the waiting triangle changed with the write");
+        triangle_parked = 0;
+      end else begin
+        $display("core cycle %0d: triangle %0d, %0d triangles ready, writing CONTROL bit 1 = %0d with the port released %0d cycles after the request",
+                 core_cycle, triangle_next, ready_triangles(), value, 6 * (i % 4));
+        record = ring.send(1, ADDRESS_CONTROL, {30'h0, value, 1'b0});
+        follow_control(record, {30'h0, value, 1'b0});
+        while (ring.record_state[record] < RECORD_SENT) @(negedge core_clk);
+        wait_core(6 * (i % 4));
+        triangle_parked = 0;
+        ring.wait_record(record);
+        settle_control(record);
+        if (!ring.record_ok[record]) fail("write of CONTROL refused");
+      end
+      if (value) begin
+        for (int cycles = 2; cycles <= 3; cycles++) begin
+          triangle_hold_next = cycles;
+          while (triangle_hold_next != 0 && !streams_done()) @(negedge core_clk);
+        end
+      end
+    end
+    wait_streams();
+    check_counters(0, 0);
+    expect_register(ADDRESS_CONTROL, {30'h0, value, 1'b0}, "CONTROL");
+    $display("winding: clockwise triangles held for 2 cycles %0d times, for 3 cycles %0d times", triangle_holds[2],
+             triangle_holds[3]);
+    if (triangle_holds[2] == 0 || triangle_holds[3] == 0)
+      fail("no clockwise triangle held for two and for three cycles");
+    if (winding_window[0] == 0 || winding_window[1] == 0)
+      fail("no triangles of both orders presented while a write was out");
+  endtask
+
   task automatic test_workload(input string list);
     int split;
     int phase_vertices;
@@ -1803,6 +2045,7 @@ module pe_tb;
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("case_dir=%s", case_root));
     void'($value$plusargs("max_cycles=%d", max_cycles));
+    void'($value$plusargs("clockwise=%b", clockwise_start));
     random_state = (32'(seed) * 32'h9e37_79b9) ^ 32'h2545_f491;
     if (random_state == 0) random_state = 1;
     ring.seed(seed);
@@ -1817,6 +2060,7 @@ module pe_tb;
       "mixed": list = "mixed,edge64_inside2,walker_stall,quad_triangle";
       "errors": list = "errors_header,errors_framing,culled_70,cut_70";
       "reset_core": list = "random";
+      "winding": list = "random";
       "reset_ring": list = "mixed";
       "ring": list = "uniform_triangle";
       "stall_fill": list = "uniform_quad,random*2";
@@ -1860,6 +2104,7 @@ module pe_tb;
       "ring": test_ring(list);
       "stall_fill": test_stall_fill(list);
       "workload": test_workload(list);
+      "winding": test_winding(list);
       "shared_edge": test_shared_edge(list);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index caa99fd..5449d50 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -15,6 +15,8 @@ Every hex file begins with ``//`` comment lines, which ``$readmemh`` skips.
    beats.hex           patch input beats in order, 32 hex digits each
    vertices.hex        expected vertex words in sequence order, 58 hex digits each
    triangles.hex       expected triangle words in order, 6 hex digits each
+   clockwise.hex       the same triangle words with CONTROL bit 1 set (second and third slots
+                       exchanged), 6 hex digits each
    meta.hex            counts, 8 hex digits each, in the order given by its second comment line
    checks.txt          what the case is for, and properties you can check without the model
    edge_rules.hex      pairs of patch edges that share control points, with the rule that
diff --git a/tests/model/run_all.py b/tests/model/run_all.py
index 3eab6c0..adb70d0 100755
--- a/tests/model/run_all.py
+++ b/tests/model/run_all.py
@@ -7,7 +7,7 @@ from pathlib import Path
 
 root = Path(__file__).resolve().parents[2]
 tests = ["test_fp32.py", "test_walker.py", "walk_check.py", "test_model.py", "test_microcode.py", "test_edge_rules.py",
-         "test_shared_edge.py"]
+         "test_shared_edge.py", "test_winding.py"]
 
 passed = 0
 failed = []
diff --git a/tests/model/test_winding.py b/tests/model/test_winding.py
new file mode 100644
index 0000000..daadf71
--- /dev/null
+++ b/tests/model/test_winding.py
@@ -0,0 +1,83 @@
+# Winding control checks
+import os
+import random
+import sys
+
+sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
+from model.gen_cases import QUAD, TRIANGLE, case_mixed, case_workload, patch_beats, random_patch  # noqa: E402
+from model.pe_model import run  # noqa: E402
+
+failures = []
+
+
+def report(name, problems):
+    if problems:
+        failures.append(name)
+        print(f"FAIL {name}: {len(problems)} problems, first: {problems[0]}")
+    else:
+        print(f"pass {name}")
+
+
+def slots(word):
+    return [(word >> (7 * k)) & 0x7F for k in range(3)]
+
+
+def signed_area(points):
+    (u0, v0), (u1, v1), (u2, v2) = points
+    return (u1 - u0) * (v2 - v0) - (u2 - u0) * (v1 - v0)
+
+
+def word_problems(result):
+    """Both words of every triangle: the first slot and the flags kept, the other two exchanged."""
+    problems = []
+    for number, triangle in enumerate(result.triangles):
+        plain = triangle.word()
+        turned = triangle.word(clockwise=True)
+        first, second, third = slots(plain)
+        if slots(turned) != [first, third, second] or plain >> 21 != turned >> 21:
+            problems.append(f"triangle {number}: {plain:06x} and {turned:06x}")
+    return problems
+
+
+def winding_problems(result, clockwise):
+    """Order the triangle's vertices by the slots of its word and take the sign of its area in (u, v)."""
+    by_seq = {vertex.seq: vertex for vertex in result.vertices}
+    problems = []
+    for number, triangle in enumerate(result.triangles):
+        by_slot = {seq % 128: by_seq[seq] for seq in triangle.seqs}
+        if len(by_slot) != 3:
+            problems.append(f"triangle {number}: two vertices share a slot")
+            continue
+        ordered = [by_slot[slot] for slot in slots(triangle.word(clockwise))]
+        area = signed_area([(vertex.u, vertex.v) for vertex in ordered])
+        if area == 0 or (area < 0) != clockwise:
+            problems.append(f"triangle {number} of patch {triangle.patch.ordinal}: area {area}")
+    return problems
+
+
+def quads_and_triangles(seed):
+    rng = random.Random(seed)
+    beats = []
+    for kind, low, high in ((QUAD, 1, 4), (TRIANGLE, 1, 4), (QUAD, 5, 20), (TRIANGLE, 5, 20), (QUAD, 40, 64),
+                            (TRIANGLE, 40, 64)):
+        beats += random_patch(rng, kind, low, high)
+    beats += patch_beats(QUAD, [1, 1, 1, 1], [1, 1], [[0, 0, 0]] * 16)
+    beats += patch_beats(TRIANGLE, [1, 1, 1], [1], [[0, 0, 0]] * 16)
+    return beats
+
+
+streams = [("mixed", run(case_mixed(random.Random(1))[0])),
+           ("workload", run(case_workload(random.Random(2))[0]))]
+streams += [(f"random seed {seed}", run(quads_and_triangles(seed))) for seed in range(1, 5)]
+
+for name, result in streams:
+    kinds = sorted({triangle.patch.patch_type for triangle in result.triangles})
+    print(f"winding: {name}, {len(result.triangles)} triangles of {' and '.join(kinds)} patches")
+    report(f"words with bit 1 set, {name}", word_problems(result))
+    report(f"counter-clockwise in (u, v) with bit 1 clear, {name}", winding_problems(result, False))
+    report(f"clockwise in (u, v) with bit 1 set, {name}", winding_problems(result, True))
+
+if failures:
+    print(f"FAILED: {len(failures)} checks: {', '.join(failures)}")
+    sys.exit(1)
+print("PASS")
diff --git a/tests/unit/output/output_tb.sv b/tests/unit/output/output_tb.sv
index 5e6d779..f7c1e58 100644
--- a/tests/unit/output/output_tb.sv
+++ b/tests/unit/output/output_tb.sv
@@ -24,6 +24,7 @@ module output_tb;
   logic         tri_out_valid;
   logic         tri_out_ready = 1'b0;
   logic [23:0]  tri_out_data;
+  logic         clockwise = 1'b0;
   logic         ev_vertex;
   logic         ev_triangle;
   logic         busy;
@@ -51,6 +52,7 @@ module output_tb;
     .tri_out_valid(tri_out_valid),
     .tri_out_ready(tri_out_ready),
     .tri_out_data (tri_out_data),
+    .clockwise    (clockwise),
     .ev_vertex    (ev_vertex),
     .ev_triangle  (ev_triangle),
     .busy         (busy)
@@ -89,6 +91,7 @@ module output_tb;
   int tri_ready_pct = 100;
   int write_pct = 100;
   int tri_gap_max = 0;
+  int flip_per_mille = 0;
 
   // Port side
   triangle_t pushed [$];
@@ -108,6 +111,13 @@ module output_tb;
   int boundary_holds = 0;
   int full_queue_cycles = 0;
 
+  // Winding: the value at the last rising edge, and the order of the triangle on the port
+  bit clockwise_edge = 0;
+  bit tri_order = 0;
+  int flips = 0;
+  int flips_waiting = 0;
+  int clockwise_shown = 0;
+
   function automatic int random_below(int bound);
     rand_state ^= rand_state << 13;
     rand_state ^= rand_state >> 17;
@@ -133,7 +143,9 @@ module output_tb;
     return w;
   endfunction
 
-  function automatic logic [23:0] triangle_word(triangle_t t);
+  function automatic logic [23:0] triangle_word(triangle_t t, bit turned);
+    if (turned)
+      return {t.domain, t.last, t.first, 7'(t.seq[1]), 7'(t.seq[2]), 7'(t.seq[0])};
     return {t.domain, t.last, t.first, 7'(t.seq[2]), 7'(t.seq[1]), 7'(t.seq[0])};
   endfunction
 
@@ -143,7 +155,7 @@ module output_tb;
   endtask
 
   // Read commands: 0 first (allocate a vertex), 1 s0 s1 s2 first last domain (triangle), 2 vertex ready
-  // percent, triangle ready percent, write percent, largest triangle gap (mode)
+  // percent, triangle ready percent, write percent, largest triangle gap, winding flips per mille (mode)
   task automatic fetch_command();
     int kind;
     int count;
@@ -168,7 +180,8 @@ module output_tb;
         offer.domain = value[5][0];
         offer_gap = (tri_gap_max > 0) ? random_below(tri_gap_max + 1) : 0;
       end else if (kind == 2) begin
-        count = $fscanf(stim_fd, "%d %d %d %d", vtx_ready_pct, tri_ready_pct, write_pct, tri_gap_max);
+        count = $fscanf(stim_fd, "%d %d %d %d %d", vtx_ready_pct, tri_ready_pct, write_pct, tri_gap_max,
+                        flip_per_mille);
       end else begin
         $display("output_tb: ERROR unknown command %0d", kind);
         errors++;
@@ -182,6 +195,14 @@ module output_tb;
     vtx_out_ready = (random_below(100) < vtx_ready_pct);
     tri_out_ready = (random_below(100) < tri_ready_pct);
 
+    // Flip the winding at random, also while a triangle waits on the port
+    if (flip_per_mille > 0 && random_below(1000) < flip_per_mille) begin
+      clockwise = ~clockwise;
+      flips++;
+      if (tri_out_valid && !tri_out_ready)
+        flips_waiting++;
+    end
+
     if (rst) begin
       if (reset_left > 0)
         reset_left--;
@@ -299,8 +320,14 @@ module output_tb;
       if (taken >= pushed.size()) begin
         fail("triangle presented that was never queued");
       end else begin
-        if (tri_out_data != triangle_word(pushed[taken]))
-          fail($sformatf("triangle %0d presented as %h, expected %h", taken, tri_out_data, triangle_word(pushed[taken])));
+        if (!tri_shown) begin
+          tri_order = clockwise_edge;
+          if (tri_order)
+            clockwise_shown++;
+        end
+        if (tri_out_data != triangle_word(pushed[taken], tri_order))
+          fail($sformatf("triangle %0d presented as %h, expected %h (clockwise %0d at its load)", taken, tri_out_data,
+                         triangle_word(pushed[taken], tri_order), tri_order));
         if (!tri_shown) begin
           for (int k = 0; k < 3; k++) begin
             if (pushed[taken].seq[k] >= accepted)
@@ -330,6 +357,7 @@ module output_tb;
     end
     if (vtx_wr_valid)
       written++;
+    clockwise_edge = clockwise;
   endtask
 
   initial begin
@@ -365,6 +393,8 @@ module output_tb;
                  first_count, cycle);
         $display("output_tb: held by the n + 128 rule %0d cycles, by the patch boundary %0d, queue full %0d",
                  retire_holds, boundary_holds, full_queue_cycles);
+        $display("output_tb: %0d triangles loaded clockwise, %0d winding flips, %0d of them with a triangle waiting",
+                 clockwise_shown, flips, flips_waiting);
         if (errors == 0)
           $display("output_tb: PASS");
         else
diff --git a/tests/unit/output/run.py b/tests/unit/output/run.py
index af1786a..931b51b 100755
--- a/tests/unit/output/run.py
+++ b/tests/unit/output/run.py
@@ -15,6 +15,7 @@ AGE_LIMIT = 124
 def patch_stream(seed, triangles, age_limit):
     """Commands in walker order. A reused vertex is at most age_limit behind the newest one."""
     rng = random.Random(seed)
+    winding = random.Random(seed * 7919)
     commands = []
     newest = -1
     count = 0
@@ -27,7 +28,8 @@ def patch_stream(seed, triangles, age_limit):
             tri_ready = rng.choice([100, 100, 70, 30, 5])
             write = rng.choice([100, 50, 20])
             gap = rng.choice([0, 0, 2, 8])
-            commands.append(f"2 {vtx_ready} {tri_ready} {write} {gap}")
+            flips = winding.choice([0, 0, 2, 20, 300])
+            commands.append(f"2 {vtx_ready} {tri_ready} {write} {gap} {flips}")
             next_mode = count + rng.randrange(100, 600)
 
         size = rng.choice([1, 1, 1, 2, 2, 3, 5, 8, 20, 40, 200, 700])
diff --git a/tests/unit/ring/ring_tb.sv b/tests/unit/ring/ring_tb.sv
index b1fc3be..487269a 100644
--- a/tests/unit/ring/ring_tb.sv
+++ b/tests/unit/ring/ring_tb.sv
@@ -74,6 +74,7 @@ module ring_tb;
   logic [6:0]  slots_used = 7'd0;
   logic        busy = 1'b0;
   logic        pause;
+  logic        clockwise;
 
   pe_ring_node u_ring (
     .clk           (ring_clk),
@@ -121,7 +122,8 @@ module ring_tb;
     .ev_miss       (ev_miss),
     .slots_used    (slots_used),
     .busy          (busy),
-    .pause         (pause)
+    .pause         (pause),
+    .clockwise     (clockwise)
   );
 
   int errors = 0;
@@ -240,6 +242,7 @@ module ring_tb;
   // Model of the registers
   bit          pause_known = 1'b1;
   bit          model_pause = 1'b0;
+  bit          model_clockwise = 1'b0;
   logic [31:0] model_scratch = 0;
   int          next_tag = 1;
 
@@ -319,6 +322,7 @@ module ring_tb;
         fail($sformatf("write response data %h, want %h", frame[31:0], entry.tag));
       if (entry.address == 1) begin
         model_pause = outstanding_cut ? 1'b0 : entry.tag[0];
+        model_clockwise = outstanding_cut ? 1'b0 : entry.tag[1];
         pause_known = 1'b1;
       end
       if (entry.address == 3 && !outstanding_cut)
@@ -327,8 +331,8 @@ module ring_tb;
     end
     case (entry.address)
       1: begin
-        if (pause_known && !outstanding_cut && frame[31:0] != {31'd0, model_pause})
-          fail($sformatf("CONTROL read %h, want %0d", frame[31:0], model_pause));
+        if (pause_known && !outstanding_cut && frame[31:0] != {30'd0, model_clockwise, model_pause})
+          fail($sformatf("CONTROL read %h, want %h", frame[31:0], {30'd0, model_clockwise, model_pause}));
       end
       2: begin
         if (frame[31:0] != {16'd0, 4'(LANES), 3'd0, busy, 1'b0, slots_used})
@@ -475,6 +479,7 @@ module ring_tb;
       requests[outstanding_index].cut_at = $time;
     end
     model_pause = 1'b0;
+    model_clockwise = 1'b0;
     pause_known = 1'b1;
   end
 
@@ -643,6 +648,7 @@ module ring_tb;
   endtask
 
   int cut_errors = 0;
+  logic [31:0] control_values [5] = '{32'h2, 32'h3, 32'h1, 32'hffff_fffe, 32'h0};
   int cut_answered = 0;
   int lost = 0;
 
@@ -692,6 +698,14 @@ module ring_tb;
     if (pause !== 1'b0)
       fail("CONTROL write did not clear pause");
     expect_read(1);
+
+    // Winding bit beside pause, each written alone
+    foreach (control_values[i]) begin
+      core_access(1'b1, 1, control_values[i]);
+      if ({clockwise, pause} !== control_values[i][1:0])
+        fail($sformatf("CONTROL write of %h gave clockwise %b pause %b", control_values[i], clockwise, pause));
+      expect_read(1);
+    end
     for (int a = 2; a <= 9; a++) begin
       if (a != 3) begin
         count_before = responses;
@@ -781,6 +795,8 @@ module ring_tb;
       expect_read(1);
       if (pause !== 1'b0)
         fail("pause set after the core reset");
+      if (clockwise !== 1'b0)
+        fail("clockwise set after the core reset");
     end
     $display("ring_tb: of 60 accesses met by a core reset %0d got an error, %0d had finished", cut_errors,
              cut_answered);
@@ -815,6 +831,23 @@ module ring_tb;
     if (lost < 10)
       fail("too few accesses lost by a ring reset");
 
+    // A ring reset alone leaves the winding bit, a core reset clears it
+    $display("ring_tb: winding bit across resets of each domain");
+    for (int n = 0; n < 6; n++) begin
+      core_access(1'b1, 1, 32'h2);
+      reset_ring(1 + n % 3);
+      first_access_after(n % 3 == 0 ? 2 : 3);
+      if (clockwise !== 1'b1)
+        fail($sformatf("clockwise %b after a %0d-cycle ring reset, want 1", clockwise, 1 + n % 3));
+      expect_read(1);
+      #(n * 1789);
+      reset_core(5000 + n * 4000);
+      first_access_after(1);
+      if (clockwise !== 1'b0)
+        fail($sformatf("clockwise %b after a core reset, want 0", clockwise));
+      expect_read(1);
+    end
+
     // Random traffic with resets of both domains
     $display("ring_tb: random traffic with resets");
     strict_accept = 1'b0;
