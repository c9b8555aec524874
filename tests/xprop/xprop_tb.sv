// Four-state reset testbench
`timescale 1ns/1ps

module xprop_tb;

  localparam int ERROR_PRINTS = 20;
  // Outputs are judged from this edge after the first edge that samples a reset high (E0 + 2).
  localparam int SETTLE_EDGES = 2;
  localparam int IDLE_CYCLES = 150;
  localparam int DRAIN_CYCLES = 300;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;

  // clocks and resets
  real core_period = 1.111;
  real ring_period = 10.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // ports
  logic patch_in_valid;
  logic patch_in_ready;
  logic [127:0] patch_in_data;
  logic vtx_out_valid;
  logic vtx_out_ready;
  logic [230:0] vtx_out_data;
  logic tri_out_valid;
  logic tri_out_ready;
  logic [23:0] tri_out_data;
  logic ring_in_valid;
  logic [47:0] ring_in_frame;
  logic ring_out_valid;
  logic [47:0] ring_out_frame;
  logic [3:0] ring_node_id;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = 'x;
  logic [16:0] scan_out;

  patch_evaluator dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .patch_in_valid(patch_in_valid),
    .patch_in_ready(patch_in_ready),
    .patch_in_data(patch_in_data),
    .vtx_out_valid(vtx_out_valid),
    .vtx_out_ready(vtx_out_ready),
    .vtx_out_data(vtx_out_data),
    .tri_out_valid(tri_out_valid),
    .tri_out_ready(tri_out_ready),
    .tri_out_data(tri_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .ring_node_id(ring_node_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  int patches = 6;
  bit reset_random = 0;
  int core_reset_cycles = 24;
  int ring_reset_cycles = 4;
  logic [3:0] node_id = 4'h5;

  // progress
  int errors = 0;
  int core_edges = 0;
  int ring_edges = 0;
  int core_checked = 0;
  int ring_checked = 0;
  int beats_sent = 0;
  int vertices = 0;
  int triangles = 0;
  int ring_frames_sent = 0;
  int ring_frames_out = 0;
  bit core_released = 0;
  bit ring_released = 0;
  int core_since_release = 0;
  int ring_since_release = 0;
  bit core_done = 0;

  always #(core_period / 2.0) core_clk = ~core_clk;
  always #(ring_period / 2.0) ring_clk = ~ring_clk;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $error("xprop: %s", message);
  endfunction

  // Count the cycles in which an output was unknown, and keep the last value seen.
  int unknown_cycles [string];
  string unknown_last [string];

  function automatic void unknown(input string name, input string value);
    if (!unknown_cycles.exists(name))
      unknown_cycles[name] = 0;
    unknown_cycles[name]++;
    unknown_last[name] = $sformatf("%s at %0t", value, $realtime);
    fail($sformatf("%s is %s at %0t", name, value, $realtime));
  endfunction

  // A bit that is 0, 1 or X, for inputs while in reset
  function automatic logic reset_bit();
    int draw;
    if (!reset_random)
      return 1'bx;
    draw = $urandom_range(0, 2);
    return draw == 0 ? 1'b0 : draw == 1 ? 1'b1 : 1'bx;
  endfunction

  function automatic logic [127:0] reset_word(input int width);
    logic [127:0] word = 'x;
    for (int i = 0; i < width; i++)
      word[i] = reset_bit();
    return word;
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // An FP32 value of moderate size, so that results stay finite
  function automatic logic [31:0] coordinate();
    logic [31:0] value;
    value[31] = $urandom_range(0, 1);
    value[30:23] = 8'd120 + 8'($urandom_range(0, 14));
    value[22:0] = 23'($urandom);
    return value;
  endfunction

  // header beat with small factors
  function automatic logic [127:0] header(input bit triangle);
    logic [127:0] beat = '0;
    beat[127] = 1'b1;
    beat[7:0] = triangle ? 8'd2 : 8'd1;
    for (int i = 0; i < 4; i++)
      beat[15 + 8 * i -: 8] = 8'($urandom_range(1, 4));
    beat[47:40] = 8'($urandom_range(0, 4));
    beat[55:48] = 8'($urandom_range(0, 4));
    return beat;
  endfunction

  function automatic logic [127:0] point();
    logic [127:0] beat;
    beat[31:0] = coordinate();
    beat[63:32] = coordinate();
    beat[95:64] = coordinate();
    beat[126:96] = 31'($urandom);
    beat[127] = 1'b0;
    return beat;
  endfunction

  // Offer one beat and hold it until taken, with an idle gap of random length after it.
  task automatic send_beat(input logic [127:0] beat);
    patch_in_valid <= 1'b1;
    patch_in_data <= beat;
    do
      @(posedge core_clk);
    while (patch_in_ready !== 1'b1);
    beats_sent++;
    patch_in_valid <= 1'b0;
    patch_in_data <= 'x;
    if (chance(30))
      repeat ($urandom_range(1, 3)) @(posedge core_clk);
  endtask

  task automatic send_patch(input bit triangle);
    send_beat(header(triangle));
    for (int p = 0; p < 16; p++)
      send_beat(point());
  endtask

  // Draw the core-side inputs that are not part of a transfer.
  always @(posedge core_clk) begin
    if (!core_released) begin
      patch_in_valid <= reset_bit();
      patch_in_data <= reset_word(128);
      vtx_out_ready <= reset_bit();
      tri_out_ready <= reset_bit();
    end else begin
      vtx_out_ready <= chance(70);
      tri_out_ready <= chance(70);
    end
  end

  // Drive the ring: X in reset, then random requests to this node and frames for others.
  always @(posedge ring_clk) begin
    if (!ring_released) begin
      ring_in_valid <= reset_bit();
      ring_in_frame <= reset_word(48);
      ring_node_id <= reset_word(4);
    end else begin
      ring_node_id <= node_id;
      if (!core_done && ring_since_release > 4 && chance(40))
        send_frame();
      else begin
        ring_in_valid <= 1'b0;
        ring_in_frame <= 'x;
      end
    end
  end

  task automatic send_frame();
    logic [47:0] frame;
    logic [7:0] address;
    int pick;
    frame[31:0] = $urandom;
    frame[41:40] = 2'($urandom_range(0, 3));
    pick = $urandom_range(0, 9);
    if (pick < 6) begin
      // request for this node; CONTROL gets only 0 so that the input is never paused
      address = pick < 4 ? 8'($urandom_range(0, 9)) : pick == 4 ? 8'h0f : 8'($urandom_range(16, 255));
      frame[47:44] = node_id;
      frame[43:42] = chance(50) ? KIND_READ : KIND_WRITE;
      frame[39:32] = address;
      if (address == 8'h01)
        frame[31:0] = '0;
    end else begin
      frame[47:44] = pick == 9 ? node_id : 4'(node_id + 4'($urandom_range(1, 15)));
      frame[43:42] = pick == 9 ? 2'($urandom_range(2, 3)) : 2'($urandom_range(0, 3));
      frame[39:32] = 8'($urandom);
    end
    ring_in_valid <= 1'b1;
    ring_in_frame <= frame;
    ring_frames_sent++;
  endtask

  // Release tracking: E0 is the first edge that samples the reset pin high.
  always @(posedge core_clk) begin
    core_edges++;
    if (core_released)
      core_since_release++;
    else if (core_rst_n === 1'b1) begin
      core_released = 1;
      core_since_release = 0;
      $display("xprop: core reset released at %0t (core edge %0d)", $realtime, core_edges);
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_released)
      ring_since_release++;
    else if (ring_rst_n === 1'b1) begin
      ring_released = 1;
      ring_since_release = 0;
      $display("xprop: ring reset released at %0t (ring edge %0d)", $realtime, ring_edges);
    end
  end

  // core outputs, judged between edges
  // scan_out is left out: in functional mode it shows the last register of each chain, which is data and may
  // hold no value until it is first loaded.
  always @(negedge core_clk) begin
    if (core_released && core_since_release >= SETTLE_EDGES) begin
      core_checked++;
      if ($isunknown(patch_in_ready))
        unknown("patch_in_ready", $sformatf("%b", patch_in_ready));
      if ($isunknown(vtx_out_valid))
        unknown("vtx_out_valid", $sformatf("%b", vtx_out_valid));
      if ($isunknown(tri_out_valid))
        unknown("tri_out_valid", $sformatf("%b", tri_out_valid));
      if (vtx_out_valid === 1'b1 && $isunknown(vtx_out_data))
        unknown("vtx_out_data while valid", $sformatf("%h", vtx_out_data));
      if (tri_out_valid === 1'b1 && $isunknown(tri_out_data))
        unknown("tri_out_data while valid", $sformatf("%h", tri_out_data));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released && ring_since_release >= SETTLE_EDGES) begin
      ring_checked++;
      if ($isunknown(ring_out_valid))
        unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_frame))
        unknown("ring_out_frame while valid", $sformatf("%h", ring_out_frame));
    end
  end

  // transfers
  always @(posedge core_clk) begin
    if (vtx_out_valid === 1'b1 && vtx_out_ready === 1'b1)
      vertices++;
    if (tri_out_valid === 1'b1 && tri_out_ready === 1'b1)
      triangles++;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1)
      ring_frames_out++;
  end

  // resets
  initial begin
    int delay;
    delay = $urandom_range(0, 7);
    repeat (core_reset_cycles + delay) @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    int delay;
    delay = $urandom_range(0, 3);
    repeat (ring_reset_cycles + delay) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // Count idle cycles until neither output port has offered anything for a while.
  task automatic drain();
    int quiet = 0;
    while (quiet < DRAIN_CYCLES) begin
      @(posedge core_clk);
      quiet = (vtx_out_valid === 1'b1 || tri_out_valid === 1'b1) ? 0 : quiet + 1;
    end
  endtask

  initial begin
    string text;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("patches=%d", patches));
    if ($value$plusargs("reset_inputs=%s", text))
      reset_random = text == "random";
    $display("xprop: %0d patches, inputs in reset %s", patches, reset_random ? "0, 1 or X" : "all X");

    wait (core_released);
    patch_in_valid <= 1'b0;
    patch_in_data <= 'x;

    $display("xprop: idle for %0d core cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge core_clk);

    $display("xprop: sending %0d patches", patches);
    for (int n = 0; n < patches; n++)
      send_patch(chance(50));

    drain();
    core_done = 1;
    repeat (2 * ring_period / core_period) @(posedge core_clk);

    $display("xprop: %0d beats in, %0d vertices and %0d triangles out", beats_sent, vertices, triangles);
    $display("xprop: %0d ring frames in, %0d out", ring_frames_sent, ring_frames_out);
    $display("xprop: %0d core cycles and %0d ring cycles checked", core_checked, ring_checked);
    foreach (unknown_cycles[name])
      $display("xprop: %s unknown in %0d checked cycles, last %s", name, unknown_cycles[name], unknown_last[name]);
    if (vertices == 0 || triangles == 0)
      fail("no vertex or triangle came out, so the data checks judged nothing");
    if (ring_frames_out == 0)
      fail("no ring frame came out");
    if (errors > 0) begin
      $display("XPROP FAIL: %0d errors", errors);
      $fatal(1, "xprop: failed");
    end
    $display("XPROP PASS");
    $finish;
  end

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("XPROP FAIL: watchdog after %0d core cycles, %0d errors before it", WATCHDOG_CYCLES, errors);
    $fatal(1, "xprop: watchdog");
  end

endmodule
