// Evaluator unit bench

`timescale 1ns / 1ps

module tb_evaluator #(
  parameter int LANES = 4
);
  localparam int MAX_PATCHES = 256;
  localparam int MAX_VERTICES = 8192;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5555 clk = ~clk;

  // Vectors
  logic [79:0]  patch_info [MAX_PATCHES];
  logic [127:0] patch_points [MAX_PATCHES * 16];
  logic [31:0]  miss_coordinates [MAX_VERTICES];
  logic [239:0] expected [MAX_VERTICES];
  int patches;
  int vertices;
  int first_seq;
  int seed;
  bit throughput;
  string vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    if (!$value$plusargs("patches=%d", patches)) begin
      $fatal(1, "missing +patches");
    end
    if (!$value$plusargs("vertices=%d", vertices)) begin
      $fatal(1, "missing +vertices");
    end
    if (!$value$plusargs("first_seq=%d", first_seq)) begin
      first_seq = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    throughput = $test$plusargs("throughput");
    $readmemh({vectors, "/patches.hex"}, patch_info);
    $readmemh({vectors, "/points.hex"}, patch_points);
    $readmemh({vectors, "/misses.hex"}, miss_coordinates);
    $readmemh({vectors, "/expected.hex"}, expected);
    $display("bench: %0d patches, %0d vertices, seed %0d%s", patches, vertices, seed,
             throughput ? ", throughput run" : "");
  end

  // Random numbers for stalls
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      random_state <= 32'h9E3779B9 ^ 32'(seed);
    end else begin
      random_state <= next_random(random_state);
    end
  end

  function automatic bit chance(input int percent, input int salt);
    logic [31:0] mixed;
    mixed = next_random(random_state ^ 32'(salt * 32'h85EBCA6B));
    return (mixed % 100) < 32'(percent);
  endfunction

  // Device
  logic         q_valid;
  logic         q_ready;
  logic [5:0]   q_slot;
  logic         rd_valid;
  logic [5:0]   rd_slot;
  logic [1:0]   rd_row;
  logic [511:0] rd_data;
  logic         free_valid;
  logic [5:0]   free_slot;
  logic         patch_valid;
  logic         patch_ready;
  logic [5:0]   patch_slot;
  logic         patch_type;
  logic [6:0]   patch_e0;
  logic [6:0]   patch_e1;
  logic [6:0]   patch_e2;
  logic [6:0]   patch_e3;
  logic [6:0]   patch_i0;
  logic [6:0]   patch_i1;
  logic         miss_valid;
  logic         miss_ready;
  logic [7:0]   miss_seq;
  logic [15:0]  miss_u;
  logic [15:0]  miss_v;
  logic         miss_first;
  logic         end_valid;
  logic         end_ready;
  logic         walker_blocked;
  logic         vtx_wr_valid;
  logic [7:0]   vtx_wr_seq;
  logic         vtx_wr_first;
  logic [230:0] vtx_wr_data;
  logic         busy;

  pe_evaluator #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .q_valid       (q_valid),
    .q_ready       (q_ready),
    .q_slot        (q_slot),
    .rd_valid      (rd_valid),
    .rd_slot       (rd_slot),
    .rd_row        (rd_row),
    .rd_data       (rd_data),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .patch_valid   (patch_valid),
    .patch_ready   (patch_ready),
    .patch_slot    (patch_slot),
    .patch_type    (patch_type),
    .patch_e0      (patch_e0),
    .patch_e1      (patch_e1),
    .patch_e2      (patch_e2),
    .patch_e3      (patch_e3),
    .patch_i0      (patch_i0),
    .patch_i1      (patch_i1),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_seq      (miss_seq),
    .miss_u        (miss_u),
    .miss_v        (miss_v),
    .miss_first    (miss_first),
    .end_valid     (end_valid),
    .end_ready     (end_ready),
    .walker_blocked(walker_blocked),
    .vtx_wr_valid  (vtx_wr_valid),
    .vtx_wr_seq    (vtx_wr_seq),
    .vtx_wr_first  (vtx_wr_first),
    .vtx_wr_data   (vtx_wr_data),
    .busy          (busy)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Ready queue and store: patch n sits in its slot from the cycle it is queued
  logic [127:0] slot_points [64][16];
  int queued = 0;
  int popped_patch = -1;
  bit slot_held = 1'b0;
  int reads_done = 0;

  function automatic logic [5:0] slot_of(input int patch);
    return patch_info[patch][5:0];
  endfunction

  assign q_valid = !rst && queued < patches && (throughput || chance(70, 1));
  assign q_slot = slot_of(queued);

  always @(posedge clk) begin
    if (!rst && q_valid && q_ready) begin
      for (int p = 0; p < 16; p++) begin
        slot_points[slot_of(queued)][p] = patch_points[16 * queued + p];
      end
      if (slot_held) begin
        fail("setup popped a slot before freeing the previous one");
      end
      popped_patch <= queued;
      slot_held <= 1'b1;
      queued <= queued + 1;
    end
  end

  always @(posedge clk) begin
    if (rd_valid) begin
      if (!slot_held || rd_slot != slot_of(popped_patch)) begin
        fail($sformatf("read of slot %0d that setup does not hold", rd_slot));
      end
      for (int k = 0; k < 4; k++) begin
        rd_data[128 * k +: 128] <= slot_points[rd_slot][4 * rd_row + k];
      end
    end else begin
      rd_data <= {16{32'hDEADBEEF}};
    end
    if (free_valid) begin
      if (!slot_held || free_slot != slot_of(popped_patch)) begin
        fail($sformatf("free of slot %0d that setup does not hold", free_slot));
      end
      slot_held <= 1'b0;
      // Scribble over the freed slot, as the input would refill it
      for (int p = 0; p < 16; p++) begin
        slot_points[free_slot][p] = {4{32'h7FC00000}};
      end
    end
  end

  // Walker stand-in: takes a patch, sends its misses, then the end token
  int walk_patch = 0;
  bit walking = 1'b0;
  int miss_index = 0;
  int miss_count = 0;
  int miss_base = 0;
  int next_seq;

  assign patch_ready = !rst && !walking && (throughput || chance(60, 2));

  always @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      miss_valid <= 1'b0;
      end_valid <= 1'b0;
      next_seq = first_seq;
    end else begin
      if (patch_valid && patch_ready) begin
        logic [79:0] info;
        info = patch_info[walk_patch];
        if (patch_slot != info[5:0] || patch_type != (info[15:8] == 8'd2) || patch_e0 != info[22:16]
            || patch_e1 != info[30:24] || patch_e2 != info[38:32] || patch_e3 != info[46:40]
            || patch_i0 != info[54:48] || patch_i1 != info[62:56]) begin
          fail($sformatf("patch %0d handed over with wrong fields", walk_patch));
        end
        walking <= 1'b1;
        miss_index <= 0;
        miss_count <= int'(info[79:64]);
      end

      if (miss_valid && miss_ready) begin
        miss_valid <= 1'b0;
        miss_index <= miss_index + 1;
        miss_base <= miss_base + 1;
        next_seq = next_seq + 1;
      end else if (walking && !miss_valid && !end_valid && miss_index < miss_count
                   && (throughput || chance(40, 3))) begin
        miss_valid <= 1'b1;
        miss_seq <= 8'(next_seq);
        miss_u <= miss_coordinates[miss_base][15:0];
        miss_v <= miss_coordinates[miss_base][31:16];
        miss_first <= miss_index == 0;
      end

      if (end_valid && end_ready) begin
        end_valid <= 1'b0;
        walking <= 1'b0;
        walk_patch <= walk_patch + 1;
      end else if (walking && !miss_valid && !end_valid && miss_index == miss_count && miss_count != 0) begin
        end_valid <= 1'b1;
      end
    end
  end

  // Stalls of the walker or the cache allocation, for the partial-group rule
  always @(posedge clk) begin
    if (rst) begin
      walker_blocked <= 1'b0;
    end else begin
      walker_blocked <= !throughput && chance(walker_blocked ? 70 : 4, 4);
    end
  end

  // Vertex checker
  int received = 0;
  int group_start = -1;
  bit previous_write = 1'b0;
  int last_group_triangle = -1;
  int interval_count [2];
  int interval_total [2];
  int interval_min [2];
  int interval_max [2];
  int boundary_count [2];
  int boundary_total [2];
  int group_sizes [LANES + 1];
  int group_size = 0;

  initial begin
    for (int t = 0; t < 2; t++) begin
      interval_count[t] = 0;
      interval_total[t] = 0;
      interval_min[t] = 1 << 30;
      interval_max[t] = 0;
      boundary_count[t] = 0;
      boundary_total[t] = 0;
    end
    for (int n = 0; n <= LANES; n++) begin
      group_sizes[n] = 0;
    end
  end

  always @(posedge clk) begin
    previous_write <= vtx_wr_valid;
    if (!rst && vtx_wr_valid) begin
      logic [239:0] got;
      got = {vtx_wr_first, vtx_wr_seq, vtx_wr_data};
      if (received >= vertices) begin
        fail("more vertices than expected");
      end else if (got !== expected[received]) begin
        fail($sformatf("vertex %0d seq %0d: got %h, expected %h", received, vtx_wr_seq, got, expected[received]));
      end

      // A group starts after an idle write cycle; time groups within one patch and across patches
      if (!previous_write) begin
        if (group_start >= 0 && vtx_wr_first) begin
          boundary_count[last_group_triangle] = boundary_count[last_group_triangle] + 1;
          boundary_total[last_group_triangle] = boundary_total[last_group_triangle] + cycle - group_start;
        end
        if (group_size != 0) begin
          group_sizes[group_size] = group_sizes[group_size] + 1;
        end
        group_size = 0;
        if (group_start >= 0 && !vtx_wr_first) begin
          int kind;
          int interval;
          kind = last_group_triangle;
          interval = cycle - group_start;
          interval_count[kind] = interval_count[kind] + 1;
          interval_total[kind] = interval_total[kind] + interval;
          if (interval < interval_min[kind]) begin
            interval_min[kind] = interval;
          end
          if (interval > interval_max[kind]) begin
            interval_max[kind] = interval;
          end
        end
        group_start <= cycle;
      end
      last_group_triangle <= dut.program_triangle ? 1 : 0;
      group_size = group_size + 1;
      received <= received + 1;
    end
  end

  // Run
  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    while (cycle < TIMEOUT && !(received == vertices && queued == patches && !busy && !walking)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (received != vertices) begin
      fail($sformatf("received %0d of %0d vertices", received, vertices));
    end
    if (busy) begin
      fail("evaluator still busy at the end");
    end
    for (int t = 0; t < 2; t++) begin
      if (interval_count[t] != 0) begin
        $display("%s groups: %0d timed, cycles per group min %0d mean %0.1f max %0d",
                 t == 1 ? "triangle" : "bicubic", interval_count[t], interval_min[t],
                 real'(interval_total[t]) / interval_count[t], interval_max[t]);
      end
      if (boundary_count[t] != 0) begin
        $display("%s last groups: %0d timed, mean %0.1f cycles to the next patch's first group",
                 t == 1 ? "triangle" : "bicubic", boundary_count[t], real'(boundary_total[t]) / boundary_count[t]);
      end
    end
    group_sizes[group_size] = group_sizes[group_size] + 1;
    $write("group sizes 1..%0d:", LANES);
    for (int n = 1; n <= LANES; n++) begin
      $write(" %0d", group_sizes[n]);
    end
    $write("\n");
    $display("bench: %0d vertices checked in %0d cycles", received, cycle);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end
endmodule
