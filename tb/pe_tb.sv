// Patch evaluator testbench
`timescale 1ns/1ps

module pe_tb;

  int built_lanes = 0;
  localparam int MAX_EPOCHS = 2;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_VERTICES = 32768;
  localparam int MAX_TRIANGLES = 65536;
  localparam int MAX_PATCHES = 4096;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int ERROR_LIMIT = 10;
  localparam int QUIET_CYCLES = 300;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ERROR = 8'h03;
  localparam logic [7:0] ADDRESS_PATCHES = 8'h04;
  localparam logic [7:0] ADDRESS_VERTICES = 8'h05;
  localparam logic [7:0] ADDRESS_TRIANGLES = 8'h06;
  localparam logic [7:0] ADDRESS_HITS = 8'h07;
  localparam logic [7:0] ADDRESS_MISSES = 8'h08;
  localparam logic [7:0] ADDRESS_CULLED = 8'h09;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h0f;
  localparam logic [31:0] ID_VALUE = 32'h5045_0001;

  // states of a ring request record
  localparam int RECORD_SENT = 2;
  localparam int RECORD_IN_CORE = 3;
  localparam int RECORD_LOST = 5;

  // meta.hex lines
  localparam int META_BEATS = 0;
  localparam int META_VERTICES = 1;
  localparam int META_TRIANGLES = 2;
  localparam int META_BICUBIC_VERTICES = 3;
  localparam int META_TRIANGLE_VERTICES = 4;
  localparam int META_HITS = 5;
  localparam int META_MISSES = 6;
  localparam int META_CULLED = 7;
  localparam int META_ERRORS = 8;
  localparam int META_PATCHES = 9;
  localparam int META_LINES = 10;

  // clocks and resets
  real core_period = 1.111;
  real ring_period = 10.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // ports
  logic patch_in_valid = 1'b0;
  logic patch_in_ready;
  logic [127:0] patch_in_data = '0;
  logic vtx_out_valid;
  logic vtx_out_ready = 1'b0;
  logic [230:0] vtx_out_data;
  logic tri_out_valid;
  logic tri_out_ready = 1'b0;
  logic [23:0] tri_out_data;
  logic ring_in_valid;
  logic [47:0] ring_in_frame;
  logic ring_out_valid;
  logic [47:0] ring_out_frame;
  logic [3:0] ring_node_id = 4'h3;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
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

  pe_ring_agent ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(core_rst_n),
    .node_id(ring_node_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame)
  );

  // run settings
  string test_name = "directed_quad";
  string case_root = "tests/cases";
  int seed = 1;
  int errors = 0;
  int core_cycle = 0;
  int max_cycles = 2000000;
  logic [31:0] random_state = 32'h2545_f491;

  // case storage
  logic [127:0] beats [MAX_BEATS];
  logic [231:0] expected_vertex [MAX_VERTICES];
  logic [23:0] expected_triangle [MAX_TRIANGLES];
  int triangles_before_vertex [MAX_VERTICES];
  int vertices_before_triangle [MAX_TRIANGLES];
  int beat_count = 0;
  int vertex_count = 0;
  int triangle_count = 0;

  // epochs: the streams between two core resets, built from one or more cases
  int epoch_count = 0;
  string epoch_name [MAX_EPOCHS];
  int epoch_beat_base [MAX_EPOCHS];
  int epoch_beat_end [MAX_EPOCHS];
  int epoch_vertex_base [MAX_EPOCHS];
  int epoch_vertex_end [MAX_EPOCHS];
  int epoch_triangle_base [MAX_EPOCHS];
  int epoch_triangle_end [MAX_EPOCHS];
  int epoch_first_patch [MAX_EPOCHS];
  logic [31:0] epoch_meta [MAX_EPOCHS][META_LINES];
  bit epoch_open_patch [MAX_EPOCHS];
  bit epoch_open_slot [MAX_EPOCHS];
  int epoch_split_beat [MAX_EPOCHS];
  int epoch_split_vertex [MAX_EPOCHS];
  int epoch_split_triangle [MAX_EPOCHS];

  // input framing, followed across the cases of an epoch
  int parse_points_left = 0;
  bit parse_culled = 0;
  int parse_kind = 0;
  bit parse_all64 = 0;
  int parse_header_beat = 0;

  // patches with output, in order
  int patch_count = 0;
  int patch_type [MAX_PATCHES];
  bit patch_all64 [MAX_PATCHES];
  int patch_header_beat [MAX_PATCHES];
  int patch_first_vertex [MAX_PATCHES];
  int patch_end_vertex [MAX_PATCHES];
  int patch_first_triangle [MAX_PATCHES];

  // stream positions
  int beat_next = 0;
  int beat_end = 0;
  int skip_from = -1;
  int skip_to = -1;
  bit offering = 1'b0;
  int vertex_next = 0;
  int vertex_end = 0;
  int triangle_next = 0;
  int triangle_end = 0;
  bit epoch_armed = 1'b0;
  int armed_vertex_next = 0;
  int armed_vertex_end = 0;
  int armed_triangle_next = 0;
  int armed_triangle_end = 0;

  // counts
  int beats_accepted = 0;
  int headers_accepted = 0;
  int points_in_patch = 0;
  int vertices_accepted = 0;
  int triangles_accepted = 0;
  int vertices_since_reset = 0;
  int core_resets = 0;
  int input_blocked_cycles = 0;
  int idle_cycles = 0;
  int first_beat_cycle = -1;
  int last_vertex_cycle = -1;
  int progress_step = 1000;

  // output protocol
  bit vertex_held = 1'b0;
  logic [230:0] vertex_held_data = '0;
  bit triangle_held = 1'b0;
  logic [23:0] triangle_held_data = '0;

  // traffic shape
  int vertex_ready_percent = 100;
  int triangle_ready_percent = 100;
  int vertex_stall_per_mille = 0;
  int triangle_stall_per_mille = 0;
  int stall_length = 1;
  int gap_percent = 0;
  int vertex_stall_left = 0;
  int triangle_stall_left = 0;
  bit outputs_stalled = 1'b0;
  bit input_hold = 1'b0;
  bit expect_paused = 1'b0;

  // core reset model: two synchronizer stages, then the logic
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  logic core_reset_edge = 1'b0;
  logic core_reset_previous = 1'b0;
  bit core_checks_on = 1'b0;
  bit first_after_reset = 1'b0;

  always @(posedge core_clk) begin
    core_sync1 <= core_rst_n;
    core_sync2 <= core_sync1;
    core_reset_edge <= !core_sync2;
    core_reset_previous <= core_reset_edge;
  end

  // Fail on a clock edge that no process saw. A simulator that drops one would otherwise pass a run in
  // which the design skipped a cycle unseen.
  real core_last_rise = -1.0;
  real ring_last_rise = -1.0;

  always @(posedge core_clk) begin
    if (core_last_rise >= 0.0 && $realtime - core_last_rise > 1.5 * core_period)
      fail($sformatf("core clock rising edge missing between %0.3f and %0.3f ns", core_last_rise, $realtime));
    core_last_rise = $realtime;
  end

  always @(posedge ring_clk) begin
    if (ring_last_rise >= 0.0 && $realtime - ring_last_rise > 1.5 * ring_period)
      fail($sformatf("ring clock rising edge missing between %0.3f and %0.3f ns", ring_last_rise, $realtime));
    ring_last_rise = $realtime;
  end

  // clocks
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(core_period - high);
    end
  end

  initial begin
    #(0.3);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state & 32'h7fff_ffff);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + next_random() % (high - low + 1);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL core cycle %0d: %s", core_cycle, message);
  endfunction

  task automatic end_bench();
    int total;
    total = errors + ring.errors;
    $display("summary: %0d core cycles, %0d beats, %0d vertices, %0d triangles accepted, %0d core resets",
             core_cycle, beats_accepted, vertices_accepted, triangles_accepted, core_resets);
    $display("summary: %0d ring frames sent, %0d forwarded, %0d answered in place, %0d answered later",
             ring.frames_sent, ring.frames_forwarded, ring.responses_in_place, ring.responses_inserted);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  endtask

  // error limit and run time
  always @(negedge core_clk) begin
    if (errors + ring.errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL error limit reached");
      end_bench();
    end
    if (core_cycle >= max_cycles) begin
      fail($sformatf("run exceeded %0d core cycles", max_cycles));
      end_bench();
    end
  end

  // header decode
  function automatic void decode_header(input logic [127:0] header, output bit culled, output int kind,
                                        output bit all64);
    int factor [6];
    kind = int'(header[7:0]);
    for (int i = 0; i < 6; i++) begin
      factor[i] = int'(header[8 + 8 * i +: 8]);
      if (factor[i] > 64) factor[i] = 64;
    end
    if (kind == 1) begin
      culled = factor[0] == 0 || factor[1] == 0 || factor[2] == 0 || factor[3] == 0;
      all64 = factor[0] == 64 && factor[1] == 64 && factor[2] == 64 && factor[3] == 64 && factor[4] == 64
              && factor[5] == 64;
    end else if (kind == 2) begin
      culled = factor[0] == 0 || factor[1] == 0 || factor[2] == 0;
      all64 = factor[0] == 64 && factor[1] == 64 && factor[2] == 64 && factor[4] == 64;
    end else begin
      culled = 1;
      all64 = 0;
    end
  endfunction

  function automatic string vertex_text(input logic [230:0] word);
    return $sformatf("pos %h %h %h normal %h %h %h u %h v %h slot %0d", word[31:0], word[63:32], word[95:64],
                     word[127:96], word[159:128], word[191:160], word[207:192], word[223:208], word[230:224]);
  endfunction

  function automatic string triangle_text(input logic [23:0] word);
    return $sformatf("slots %0d %0d %0d first %b last %b domain %b", word[6:0], word[13:7], word[20:14], word[21],
                     word[22], word[23]);
  endfunction

  // follow the input framing to find the patches that give output
  task automatic parse_beats(input string name, input int first, input int count, input logic [31:0] meta [META_LINES]);
    bit culled;
    int kind;
    bit all64;
    int culled_count;
    int kept_count;
    culled_count = 0;
    kept_count = 0;
    for (int b = first; b < first + count; b++) begin
      if (beats[b][127]) begin
        decode_header(beats[b], culled, kind, all64);
        if (culled) culled_count++;
        else kept_count++;
        parse_points_left = 16;
        parse_culled = culled;
        parse_kind = kind;
        parse_all64 = all64;
        parse_header_beat = b;
      end else if (parse_points_left > 0) begin
        parse_points_left--;
        if (parse_points_left == 0 && !parse_culled) begin
          if (patch_count == MAX_PATCHES) begin
            fail("too many patches for the bench's tables");
            end_bench();
          end
          patch_type[patch_count] = parse_kind;
          patch_all64[patch_count] = parse_all64;
          patch_header_beat[patch_count] = parse_header_beat;
          patch_count++;
        end
      end
    end
    if (culled_count != meta[META_CULLED] || kept_count != meta[META_PATCHES])
      fail($sformatf("case %s: %0d culled and %0d kept headers in the beats, meta says %0d and %0d", name,
                     culled_count, kept_count, meta[META_CULLED], meta[META_PATCHES]));
  endtask

  // Resolve every triangle's vertex slots to stream positions and derive the ordering rules. A triangle's
  // vertices lie within 125 sequence numbers below the newest, and only the patch's pre-lookup allocates
  // ahead of a reference, so a window of 128 above max(first vertex of the patch, highest so far - 126)
  // holds exactly one candidate for each slot.
  task automatic resolve_triangles(input int e);
    int base;
    int limit;
    int highest;
    int first_vertex;
    int patch;
    int low;
    int slot;
    int position;
    int top;
    logic [23:0] word;
    base = epoch_vertex_base[e];
    limit = epoch_vertex_end[e];
    highest = base - 1;
    first_vertex = base;
    patch = epoch_first_patch[e] - 1;
    for (int t = epoch_triangle_base[e]; t < epoch_triangle_end[e]; t++) begin
      word = expected_triangle[t];
      if (word[21]) begin
        first_vertex = highest + 1;
        patch++;
        if (patch < patch_count) begin
          patch_first_vertex[patch] = first_vertex;
          patch_first_triangle[patch] = t;
          if (patch > epoch_first_patch[e]) patch_end_vertex[patch - 1] = first_vertex;
          if (word[23] != (patch_type[patch] == 2))
            fail($sformatf("%s: triangle %0d domain bit disagrees with patch %0d's header", epoch_name[e],
                           t - epoch_triangle_base[e], patch - epoch_first_patch[e]));
        end
        if (t > epoch_triangle_base[e] && first_vertex < limit && triangles_before_vertex[first_vertex] < t)
          triangles_before_vertex[first_vertex] = t;
      end else if (t == epoch_triangle_base[e]) begin
        fail($sformatf("%s: the first triangle is not marked first", epoch_name[e]));
      end
      top = 0;
      for (int i = 0; i < 3; i++) begin
        slot = int'(word[7 * i +: 7]);
        low = highest - 126;
        if (low < first_vertex) low = first_vertex;
        position = low + (((slot - (low - base)) % 128) + 128) % 128;
        if (position >= limit) begin
          fail($sformatf("%s: triangle %0d refers to slot %0d beyond the vertex stream", epoch_name[e],
                         t - epoch_triangle_base[e], slot));
          position = limit - 1;
        end
        if (position > highest) highest = position;
        if (position > top) top = position;
        if (position + 128 < limit && triangles_before_vertex[position + 128] < t + 1)
          triangles_before_vertex[position + 128] = t + 1;
      end
      vertices_before_triangle[t] = top + 1;
    end
    if (patch >= epoch_first_patch[e] && patch < patch_count) patch_end_vertex[patch] = limit;
    if (highest + 1 != limit)
      fail($sformatf("%s: triangles refer to %0d vertices, the stream has %0d", epoch_name[e], highest + 1 - base,
                     limit - base));
    if (patch + 1 != patch_count)
      fail($sformatf("%s: %0d patches in the triangles, %0d complete patches in the beats", epoch_name[e],
                     patch + 1 - epoch_first_patch[e], patch_count - epoch_first_patch[e]));
  endtask

  // every domain point of a patch at factor 64 leaves the vertex port exactly once
  task automatic check_factor64(input int e);
    bit seen [int];
    int expected;
    int duplicates;
    int key;
    for (int p = epoch_first_patch[e]; p < patch_count; p++) begin
      if (patch_all64[p]) begin
        seen.delete();
        duplicates = 0;
        expected = patch_type[p] == 1 ? 4225 : 2145;
        for (int k = patch_first_vertex[p]; k < patch_end_vertex[p]; k++) begin
          key = int'(expected_vertex[k][223:192]);
          if (seen.exists(key)) duplicates++;
          seen[key] = 1;
        end
        if (patch_end_vertex[p] - patch_first_vertex[p] != expected || duplicates != 0)
          fail($sformatf("%s patch %0d at factor 64: %0d vertices with %0d repeated points, expected %0d",
                         epoch_name[e], p - epoch_first_patch[e], patch_end_vertex[p] - patch_first_vertex[p],
                         duplicates, expected));
        else
          $display("%s patch %0d (%s, factor 64): %0d vertices, each domain point once", epoch_name[e],
                   p - epoch_first_patch[e], patch_type[p] == 1 ? "quad" : "triangle", expected);
      end
    end
  endtask

  function automatic void begin_epoch();
    int e;
    e = epoch_count;
    epoch_count++;
    epoch_name[e] = "";
    epoch_beat_base[e] = beat_count;
    epoch_vertex_base[e] = vertex_count;
    epoch_triangle_base[e] = triangle_count;
    epoch_first_patch[e] = patch_count;
    for (int i = 0; i < META_LINES; i++) epoch_meta[e][i] = '0;
    parse_points_left = 0;
    parse_culled = 0;
  endfunction

  // pairs of shared edges with the rule that applies to them, and the vertex words that the port gave
  localparam int MAX_RULES = 256;
  localparam int RULE_CORNERS = 0;
  localparam int RULE_NAN = 1;
  localparam int RULE_COUNTED = 2;
  int rule_count = 0;
  logic [31:0] rule_word [MAX_RULES];
  int rule_first_patch [MAX_RULES];
  logic [230:0] port_vertex [MAX_VERTICES];

  task automatic load_edge_rules(input string name, input string directory, input int first_patch);
    int handle;
    int count;
    string line;
    logic [31:0] word;
    handle = $fopen({directory, "/edge_rules.hex"}, "r");
    if (handle == 0) return;
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 8 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", word) != 1 || rule_count == MAX_RULES) begin
        fail($sformatf("case %s: edge_rules.hex line %0d not read", name, count + 1));
        break;
      end
      rule_word[rule_count] = word;
      rule_first_patch[rule_count] = first_patch;
      rule_count++;
      count++;
    end
    $fclose(handle);
    $display("case %s: %0d pairs of shared edges with rules", name, count);
  endtask

  // Append a case to the current epoch. Its streams follow on from the cases before it: the cache is
  // cleared at every patch, so only the slot numbers move, by the number of vertices already in the epoch.
  task automatic load_case(input string name);
    string directory;
    logic [31:0] meta [META_LINES];
    int handle;
    int e;
    int offset;
    directory = {case_root, "/", name};
    handle = $fopen({directory, "/meta.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s not found under %s", name, case_root));
      end_bench();
    end
    $fclose(handle);
    for (int i = 0; i < META_LINES; i++) meta[i] = '0;
    $readmemh({directory, "/meta.hex"}, meta);
    if (beat_count + meta[META_BEATS] > MAX_BEATS || vertex_count + meta[META_VERTICES] > MAX_VERTICES
        || triangle_count + meta[META_TRIANGLES] > MAX_TRIANGLES) begin
      fail($sformatf("case %s is larger than the bench's tables", name));
      end_bench();
    end
    e = epoch_count - 1;
    epoch_name[e] = epoch_name[e] == "" ? name : {epoch_name[e], "+", name};
    $readmemh({directory, "/beats.hex"}, beats, beat_count);
    if (meta[META_VERTICES] > 0) $readmemh({directory, "/vertices.hex"}, expected_vertex, vertex_count);
    if (meta[META_TRIANGLES] > 0) $readmemh({directory, "/triangles.hex"}, expected_triangle, triangle_count);
    $display("case %s: %0d beats, %0d vertices (%0d bicubic, %0d triangle), %0d triangles, %0d hits, %0d misses, %0d culled, %0d patches, errors %h",
             name, meta[META_BEATS], meta[META_VERTICES], meta[META_BICUBIC_VERTICES], meta[META_TRIANGLE_VERTICES],
             meta[META_TRIANGLES], meta[META_HITS], meta[META_MISSES], meta[META_CULLED], meta[META_PATCHES],
             meta[META_ERRORS]);

    // slots are sequence numbers modulo 128
    offset = vertex_count - epoch_vertex_base[e];
    for (int k = 0; k < meta[META_VERTICES]; k++) begin
      if (expected_vertex[vertex_count + k][230:224] != 7'(k))
        fail($sformatf("case %s: vertex %0d has slot %0d", name, k, expected_vertex[vertex_count + k][230:224]));
      expected_vertex[vertex_count + k][230:224] = 7'(k + offset);
    end
    for (int t = triangle_count; t < triangle_count + meta[META_TRIANGLES]; t++) begin
      for (int i = 0; i < 3; i++) expected_triangle[t][7 * i +: 7] = 7'(int'(expected_triangle[t][7 * i +: 7]) + offset);
    end
    if (meta[META_BICUBIC_VERTICES] + meta[META_TRIANGLE_VERTICES] != meta[META_VERTICES]
        || meta[META_MISSES] != meta[META_VERTICES])
      fail($sformatf("case %s: meta counts disagree", name));
    load_edge_rules(name, directory, patch_count);
    parse_beats(name, beat_count, meta[META_BEATS], meta);

    for (int i = 0; i < META_LINES; i++) begin
      if (i == META_ERRORS) epoch_meta[e][i] |= meta[i];
      else epoch_meta[e][i] += meta[i];
    end
    beat_count += meta[META_BEATS];
    vertex_count += meta[META_VERTICES];
    triangle_count += meta[META_TRIANGLES];
  endtask

  // load a list such as "uniform_quad,random*2"
  task automatic load_cases(input string list);
    string item;
    int copies;
    int star;
    int start;
    begin_epoch();
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        item = list.substr(start, i - 1);
        start = i + 1;
        copies = 1;
        star = -1;
        for (int j = 0; j < item.len(); j++) if (item.getc(j) == "*") star = j;
        if (star >= 0) begin
          copies = item.substr(star + 1, item.len() - 1).atoi();
          item = item.substr(0, star - 1);
        end
        for (int c = 0; c < copies; c++) begin
          if (parse_points_left > 0) epoch_meta[epoch_count - 1][META_ERRORS] |= 32'h1;
          load_case(item);
        end
      end
    end
    finish_epoch();
  endtask

  task automatic finish_epoch();
    int e;
    e = epoch_count - 1;
    epoch_beat_end[e] = beat_count;
    epoch_vertex_end[e] = vertex_count;
    epoch_triangle_end[e] = triangle_count;
    epoch_open_patch[e] = parse_points_left > 0;
    epoch_open_slot[e] = parse_points_left > 0 && !parse_culled;
    resolve_triangles(e);
    check_factor64(e);

    // the workload runs its bicubic patches, then its triangle patches
    epoch_split_beat[e] = -1;
    epoch_split_vertex[e] = epoch_vertex_end[e];
    epoch_split_triangle[e] = epoch_triangle_end[e];
    for (int p = epoch_first_patch[e] + 1; p < patch_count; p++) begin
      if (patch_type[p] == 2 && patch_type[p - 1] == 1 && epoch_split_beat[e] < 0) begin
        epoch_split_beat[e] = patch_header_beat[p];
        epoch_split_vertex[e] = patch_first_vertex[p];
        epoch_split_triangle[e] = patch_first_triangle[p];
      end
    end
    $display("%s: %0d beats, %0d vertices, %0d triangles, %0d patches with output", epoch_name[e],
             epoch_beat_end[e] - epoch_beat_base[e], epoch_vertex_end[e] - epoch_vertex_base[e],
             epoch_triangle_end[e] - epoch_triangle_base[e], patch_count - epoch_first_patch[e]);
  endtask

  // stream control
  function automatic void use_epoch(input int e);
    beat_next = epoch_beat_base[e];
    beat_end = epoch_beat_end[e];
    vertex_next = epoch_vertex_base[e];
    vertex_end = epoch_vertex_end[e];
    triangle_next = epoch_triangle_base[e];
    triangle_end = epoch_triangle_end[e];
    offering = 0;
    progress_step = (vertex_end - vertex_next) / 4 > 500 ? (vertex_end - vertex_next) / 4 : 500;
  endfunction

  // the next core reset starts the expected streams of epoch e
  function automatic void arm_epoch(input int e);
    armed_vertex_next = epoch_vertex_base[e];
    armed_vertex_end = epoch_vertex_end[e];
    armed_triangle_next = epoch_triangle_base[e];
    armed_triangle_end = epoch_triangle_end[e];
    epoch_armed = 1;
  endfunction

  function automatic bit choose_ready(input bit triangle_port);
    int percent;
    if (outputs_stalled) return 0;
    if (triangle_port) begin
      if (triangle_stall_left > 0) begin
        triangle_stall_left--;
        return 0;
      end
      percent = triangle_ready_percent;
    end else begin
      if (vertex_stall_left > 0) begin
        vertex_stall_left--;
        return 0;
      end
      percent = vertex_ready_percent;
    end
    if (next_random() % 1000 < (triangle_port ? triangle_stall_per_mille : vertex_stall_per_mille)) begin
      if (triangle_port) triangle_stall_left = random_range(1, stall_length);
      else vertex_stall_left = random_range(1, stall_length);
      return 0;
    end
    return next_random() % 100 < percent;
  endfunction

  function automatic logic [127:0] junk();
    return {32'(next_random()), 32'(next_random()), 32'(next_random()), 32'(next_random())};
  endfunction

  task automatic drive_core_inputs();
    vtx_out_ready = choose_ready(0);
    tri_out_ready = choose_ready(1);
    if (!offering) begin
      if (beat_next == skip_from) begin
        beat_next = skip_to;
        skip_from = -1;
      end
      if (beat_next < beat_end && !input_hold && (first_after_reset || next_random() % 100 >= gap_percent))
        offering = 1;
    end
    first_after_reset = 0;
    patch_in_valid = offering;
    patch_in_data = offering ? beats[beat_next] : junk();
  endtask

  task automatic check_vertex_presented();
    if (vertex_next >= vertex_end) begin
      fail($sformatf("vertex presented beyond the expected stream: %s", vertex_text(vtx_out_data)));
    end else begin
      if (vtx_out_data !== expected_vertex[vertex_next][230:0])
        fail($sformatf("vertex %0d differs\n  got      %s\n  expected %s", vertex_next,
                       vertex_text(vtx_out_data), vertex_text(expected_vertex[vertex_next][230:0])));
      if (triangle_next < triangles_before_vertex[vertex_next])
        fail($sformatf("vertex %0d presented before triangle %0d was accepted (%0d accepted)", vertex_next,
                       triangles_before_vertex[vertex_next] - 1, triangle_next));
    end
  endtask

  task automatic check_triangle_presented();
    if (triangle_next >= triangle_end) begin
      fail($sformatf("triangle presented beyond the expected stream: %s", triangle_text(tri_out_data)));
    end else begin
      if (tri_out_data !== expected_triangle[triangle_next])
        fail($sformatf("triangle %0d differs: got %s, expected %s", triangle_next, triangle_text(tri_out_data),
                       triangle_text(expected_triangle[triangle_next])));
      if (vertex_next < vertices_before_triangle[triangle_next])
        fail($sformatf("triangle %0d presented before vertex %0d was accepted (%0d accepted)", triangle_next,
                       vertices_before_triangle[triangle_next] - 1, vertex_next));
    end
  endtask

  // one core cycle: sample at the falling edge, drive for the next rising edge
  task automatic core_step();
    bit vertex_transfer;
    bit triangle_transfer;
    bit beat_transfer;
    bit stalled;
    core_cycle++;

    if (core_reset_edge) begin
      core_checks_on = 1;
      if (!core_reset_previous) begin
        core_resets++;
        vertices_since_reset = 0;
        $display("core cycle %0d: core logic in reset", core_cycle);
        if (epoch_armed) begin
          vertex_next = armed_vertex_next;
          vertex_end = armed_vertex_end;
          triangle_next = armed_triangle_next;
          triangle_end = armed_triangle_end;
          epoch_armed = 0;
        end
      end
      if (patch_in_ready !== 1'b0 || vtx_out_valid !== 1'b0 || tri_out_valid !== 1'b0)
        fail($sformatf("in reset: patch_in_ready %b vtx_out_valid %b tri_out_valid %b, expected 0", patch_in_ready,
                       vtx_out_valid, tri_out_valid));
      vertex_held = 0;
      triangle_held = 0;
      idle_cycles = 0;
      drive_core_inputs();
      return;
    end
    if (!core_checks_on) begin
      patch_in_valid = 0;
      return;
    end
    if (core_reset_previous) begin
      if (patch_in_ready !== 1'b1)
        fail($sformatf("patch_in_ready is %b in the first cycle after the core reset", patch_in_ready));
      first_after_reset = 1;
    end

    // protocol
    if (vertex_held && (vtx_out_valid !== 1'b1 || vtx_out_data !== vertex_held_data))
      fail("vertex port changed while stalled");
    if (triangle_held && (tri_out_valid !== 1'b1 || tri_out_data !== triangle_held_data))
      fail("triangle port changed while stalled");
    if ($isunknown({patch_in_ready, vtx_out_valid, tri_out_valid}))
      fail($sformatf("unknown control output: patch_in_ready %b vtx_out_valid %b tri_out_valid %b", patch_in_ready,
                     vtx_out_valid, tri_out_valid));
    if (expect_paused && patch_in_ready === 1'b1) fail("patch_in_ready high while the input is paused");

    // content and order
    if (vtx_out_valid === 1'b1 && !vertex_held) check_vertex_presented();
    if (tri_out_valid === 1'b1 && !triangle_held) check_triangle_presented();

    drive_core_inputs();

    // transfers at the next rising edge
    vertex_transfer = vtx_out_valid === 1'b1 && vtx_out_ready;
    triangle_transfer = tri_out_valid === 1'b1 && tri_out_ready;
    beat_transfer = offering && patch_in_ready === 1'b1;
    vertex_held = vtx_out_valid === 1'b1 && !vtx_out_ready;
    vertex_held_data = vtx_out_data;
    triangle_held = tri_out_valid === 1'b1 && !tri_out_ready;
    triangle_held_data = tri_out_data;
    if (vertex_transfer) begin
      if (vertex_next < MAX_VERTICES) port_vertex[vertex_next] = vtx_out_data;
      vertex_next++;
      vertices_accepted++;
      vertices_since_reset++;
      last_vertex_cycle = core_cycle;
      if (vertices_accepted % progress_step == 0)
        $display("core cycle %0d: %0d vertices, %0d triangles accepted", core_cycle, vertices_accepted,
                 triangles_accepted);
    end
    if (triangle_transfer) begin
      triangle_next++;
      triangles_accepted++;
    end
    if (beat_transfer) begin
      if (first_beat_cycle < 0) first_beat_cycle = core_cycle;
      beats_accepted++;
      if (beats[beat_next][127]) begin
        headers_accepted++;
        points_in_patch = 0;
      end else begin
        points_in_patch++;
      end
      beat_next++;
      offering = 0;
    end
    input_blocked_cycles = offering && !beat_transfer ? input_blocked_cycles + 1 : 0;

    // watchdog
    stalled = vertex_held || triangle_held || input_hold || expect_paused;
    if (vertex_transfer || triangle_transfer || beat_transfer || stalled
        || (vertex_next >= vertex_end && triangle_next >= triangle_end && beat_next >= beat_end)) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (idle_cycles == WATCHDOG_CYCLES) begin
        fail($sformatf("no progress for %0d cycles: beat %0d/%0d, vertex %0d/%0d, triangle %0d/%0d, ready %b",
                       WATCHDOG_CYCLES, beat_next, beat_end, vertex_next, vertex_end, triangle_next, triangle_end,
                       patch_in_ready));
        end_bench();
      end
    end
  endtask

  always @(negedge core_clk) core_step();

  // sequences
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  function automatic bit streams_done();
    return beat_next >= beat_end && skip_from < 0 && vertex_next >= vertex_end && triangle_next >= triangle_end;
  endfunction

  task automatic wait_streams();
    while (!streams_done()) @(negedge core_clk);
    $display("core cycle %0d: streams complete, %0d vertices and %0d triangles accepted", core_cycle,
             vertices_accepted, triangles_accepted);

    // nothing more may come out
    outputs_stalled = 0;
    vertex_ready_percent = 100;
    triangle_ready_percent = 100;
    vertex_stall_per_mille = 0;
    triangle_stall_per_mille = 0;
    wait_core(QUIET_CYCLES);
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(4);
    ring_rst_n = 1'b1;
    wait_core(3);
    core_rst_n = 1'b1;
    $display("core cycle %0d: resets released", core_cycle);
  endtask

  task automatic read_register(input logic [7:0] address, output bit ok, output logic [31:0] value);
    ring.access(0, address, 32'h0, ok, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    bit ok;
    logic [31:0] value;
    read_register(address, ok, value);
    if (!ok) fail($sformatf("read of %s refused", name));
    else if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
    else $display("ring: %s = %h", name, value);
  endtask

  task automatic expect_refused(input bit write, input logic [7:0] address);
    bit ok;
    logic [31:0] value;
    ring.access(write, address, 32'(next_random()), ok, value);
    if (ok) fail($sformatf("%s of address %h was not refused", write ? "write" : "read", address));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value, input string name);
    bit ok;
    logic [31:0] echo;
    ring.access(1, address, value, ok, echo);
    if (!ok) fail($sformatf("write of %s refused", name));
    else if (echo !== value) fail($sformatf("write of %s echoed %h, expected %h", name, echo, value));
  endtask

  // poll a core register until the node takes the access
  task automatic wait_core_access(input string after);
    bit ok;
    logic [31:0] value;
    int start;
    int tries;
    start = ring.cycle;
    tries = 0;
    do begin
      read_register(ADDRESS_STATUS, ok, value);
      tries++;
    end while (!ok && tries < 40);
    if (!ok) fail($sformatf("core registers still refused %0d ring cycles after %s", ring.cycle - start, after));
    else $display("ring: core registers answer %0d ring cycles after %s", ring.cycle - start, after);
    if (ok) built_lanes = int'(value[15:12]);
  endtask

  // VERTICES never falls and never runs ahead of the port
  int vertex_counter_seen = 0;
  task automatic check_vertex_counter();
    bit ok;
    logic [31:0] value;
    read_register(ADDRESS_VERTICES, ok, value);
    if (!ok) begin
      fail("read of VERTICES refused");
    end else begin
      if (int'(value) < vertex_counter_seen || int'(value) > vertices_since_reset)
        fail($sformatf("VERTICES reads %0d, expected between %0d and %0d", value, vertex_counter_seen,
                       vertices_since_reset));
      vertex_counter_seen = int'(value);
    end
  endtask

  task automatic check_counters(input int e, input logic [31:0] extra_errors);
    logic [31:0] status;
    status = (epoch_open_patch[e] ? 32'h100 : 32'h0) | (epoch_open_slot[e] ? 32'h1 : 32'h0);
    expect_register(ADDRESS_PATCHES, epoch_meta[e][META_PATCHES], "PATCHES");
    expect_register(ADDRESS_VERTICES, epoch_meta[e][META_VERTICES], "VERTICES");
    expect_register(ADDRESS_TRIANGLES, epoch_meta[e][META_TRIANGLES], "TRIANGLES");
    expect_register(ADDRESS_HITS, epoch_meta[e][META_HITS], "HITS");
    expect_register(ADDRESS_MISSES, epoch_meta[e][META_MISSES], "MISSES");
    expect_register(ADDRESS_CULLED, epoch_meta[e][META_CULLED], "CULLED");
    expect_register(ADDRESS_ERROR, epoch_meta[e][META_ERRORS] | extra_errors, "ERROR");
    expect_register(ADDRESS_STATUS, status | (built_lanes << 12), "STATUS");
  endtask

  task automatic traffic_shape(input int vertex_percent, input int triangle_percent, input int vertex_stalls,
                               input int triangle_stalls, input int length, input int gaps);
    vertex_ready_percent = vertex_percent;
    triangle_ready_percent = triangle_percent;
    vertex_stall_per_mille = vertex_stalls;
    triangle_stall_per_mille = triangle_stalls;
    stall_length = length;
    gap_percent = gaps;
    $display("traffic: ready %0d%% and %0d%%, stalls %0d and %0d per mille of up to %0d cycles, input gaps %0d%%",
             vertex_percent, triangle_percent, vertex_stalls, triangle_stalls, length, gaps);
  endtask

  task automatic watch_counters();
    while (!streams_done()) begin
      check_vertex_counter();
      wait_core(4000);
    end
  endtask

  // step of a vertex along a patch edge, or -1 off the edge; rounding finds a step whose coordinate is
  // one LSB off
  function automatic int step_on_edge(input int kind, input int edge_number, input int factor,
                                      input logic [230:0] word);
    int u;
    int v;
    bit on_edge;
    int t;
    u = int'(word[207:192]);
    v = int'(word[223:208]);
    if (kind == 1) begin
      on_edge = edge_number == 0 ? v == 0 : edge_number == 1 ? u == 32768 : edge_number == 2 ? v == 32768 : u == 0;
      t = edge_number == 1 || edge_number == 3 ? v : u;
    end else begin
      on_edge = edge_number == 0 ? v == 0 : edge_number == 1 ? u + v == 32768 : u == 0;
      t = edge_number == 0 ? u : v;
    end
    return on_edge ? (t * factor + 16384) / 32768 : -1;
  endfunction

  function automatic int factor_of(input int patch, input int edge_number);
    int factor;
    factor = int'(beats[patch_header_beat[patch]][8 + 8 * edge_number +: 8]);
    return factor > 64 ? 64 : factor;
  endfunction

  function automatic bit is_nan(input logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] != 0;
  endfunction

  // Positions on the edge of one patch, by step
  task automatic edge_positions(input int patch, input int edge_number, input int factor,
                                output logic [95:0] position [65], output bit seen [65]);
    int step;
    for (int s = 0; s < 65; s++) seen[s] = 0;
    for (int k = patch_first_vertex[patch]; k < patch_end_vertex[patch]; k++) begin
      step = step_on_edge(patch_type[patch], edge_number, factor, port_vertex[k]);
      if (step >= 0 && !seen[step]) begin
        position[step] = port_vertex[k][95:0];
        seen[step] = 1;
      end
    end
  endtask

  // Check the shared edges of the cases by their rules: a quad against a triangle has equal corners, and
  // with non-finite or overflowing points a coordinate differs only where one patch gives 7fc00000. Every
  // NaN at the port is 7fc00000.
  task automatic check_edge_rules();
    logic [95:0] first_position [65];
    logic [95:0] second_position [65];
    bit first_seen [65];
    bit second_seen [65];
    logic [31:0] word;
    logic [31:0] a;
    logic [31:0] b;
    int first;
    int second;
    int factor;
    int other;
    int rule;
    int wrong;
    int pairs [3];
    int points [3];
    int corners [3];
    int inner [3];
    int differing_pairs [3];
    int nans;
    bit differs;
    string place;
    for (int r = 0; r < 3; r++) begin
      pairs[r] = 0;
      points[r] = 0;
      corners[r] = 0;
      inner[r] = 0;
      differing_pairs[r] = 0;
    end
    for (int i = 0; i < rule_count; i++) begin
      word = rule_word[i];
      first = rule_first_patch[i] + int'(word[11:0]);
      second = rule_first_patch[i] + int'(word[27:16]);
      rule = int'(word[31:30]);
      place = $sformatf("run patches %0d and %0d, edges %0d and %0d", first, second, word[13:12], word[29:28]);
      if (word[14]) place = {place, " reversed"};
      if (first >= patch_count || second >= patch_count || rule > RULE_COUNTED) begin
        fail($sformatf("edge rule %h names no patch of the run or no rule", word));
        continue;
      end
      factor = factor_of(first, int'(word[13:12]));
      if (factor_of(second, int'(word[29:28])) != factor) begin
        fail($sformatf("shared edge of %s: factors %0d and %0d", place, factor, factor_of(second, int'(word[29:28]))));
        continue;
      end
      edge_positions(first, int'(word[13:12]), factor, first_position, first_seen);
      edge_positions(second, int'(word[29:28]), factor, second_position, second_seen);
      pairs[rule]++;
      differs = 0;
      for (int step = 0; step <= factor; step++) begin
        other = word[14] ? factor - step : step;
        if (!first_seen[step] || !second_seen[other]) begin
          fail($sformatf("shared edge of %s: step %0d of %0d not found in both patches", place, step, factor));
          continue;
        end
        points[rule]++;
        wrong = 0;
        nans = 0;
        for (int c = 0; c < 3; c++) begin
          a = first_position[step][32 * c +: 32];
          b = second_position[other][32 * c +: 32];
          if (a !== b && (a[30:0] != 0 || b[30:0] != 0)) begin
            wrong++;
            if (a == 32'h7fc0_0000 || b == 32'h7fc0_0000) nans++;
          end
        end
        if (wrong == 0) continue;
        differs = 1;
        if (step == 0 || step == factor) corners[rule]++;
        else inner[rule]++;
        if ((rule == RULE_CORNERS && (step == 0 || step == factor)) || (rule == RULE_NAN && nans < wrong))
          fail($sformatf("shared edge of %s, step %0d of %0d: %h %h %h against %h %h %h", place, step, factor,
                         first_position[step][31:0], first_position[step][63:32], first_position[step][95:64],
                         second_position[other][31:0], second_position[other][63:32], second_position[other][95:64]));
      end
      if (differs) differing_pairs[rule]++;
    end
    for (int r = 0; r < 3; r++) begin
      // Pick the words with if, because string literals that meet in ?: are padded to one width
      if (r == RULE_CORNERS) place = "quad against triangle, equal corners";
      else if (r == RULE_NAN) place = "non-finite points, differ only by 7fc00000";
      else place = "counted only";
      if (pairs[r] > 0)
        $display("edge rule %0d (%s): %0d pairs, %0d points, %0d corners and %0d inner points differ (%0d pairs)", r,
                 place, pairs[r], points[r], corners[r], inner[r], differing_pairs[r]);
    end
    if (rule_count == 0) fail("no shared edges with rules in the cases");

    // one NaN at the port
    nans = 0;
    for (int k = epoch_vertex_base[0]; k < vertex_next && k < epoch_vertex_end[0]; k++) begin
      for (int c = 0; c < 6; c++) begin
        if (is_nan(port_vertex[k][32 * c +: 32])) begin
          nans++;
          if (port_vertex[k][32 * c +: 32] != 32'h7fc0_0000)
            fail($sformatf("vertex %0d field %0d is the NaN %h", k, c, port_vertex[k][32 * c +: 32]));
        end
      end
    end
    $display("edge rules: %0d NaN fields at the port, every other one listed above", nans);
  endtask

  // one epoch of traffic, then the counters
  task automatic run_cases(input string list);
    load_cases(list);
    use_epoch(0);
    power_on();
    wait_core_access("the resets");
    watch_counters();
    wait_streams();
    check_counters(0, 0);
  endtask

  task automatic test_errors(input string list);
    logic [31:0] flags;
    traffic_shape(70, 70, 1, 1, 300, 20);
    run_cases(list);

    // ERROR clears where ones are written
    flags = epoch_meta[0][META_ERRORS];
    write_register(ADDRESS_ERROR, 32'h0, "ERROR");
    expect_register(ADDRESS_ERROR, flags, "ERROR after writing 0");
    write_register(ADDRESS_ERROR, 32'h2, "ERROR");
    expect_register(ADDRESS_ERROR, flags & ~32'h2, "ERROR after clearing bit 1");
    write_register(ADDRESS_ERROR, 32'hffff_ffff, "ERROR");
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR after clearing all");
  endtask

  // 5 ns core resets from 14 ns before to 12 ns after the edge that offers a write of CONTROL: one answer
  // each, and the write never acts after the reset
  task automatic sweep_short_core_resets();
    int record;
    int answered;
    int refused;
    string outcome;
    answered = 0;
    refused = 0;
    for (int step = 0; step < 24; step++) begin
      @(negedge ring_clk);
      #(1.0);
      record = ring.send(1, ADDRESS_CONTROL, 32'h1);
      repeat (step + 1) @(negedge core_clk);
      core_rst_n = 1'b0;
      #(4.8);
      core_rst_n = 1'b1;

      // Yield once before waiting on the ring clock. Verilator 5.046 drops a ring clock edge that falls in
      // the same time step as the release when the next wait follows at once (1.000 ns core clock).
      #0;
      ring.wait_record(record);
      outcome = ring.record_ok[record] ? "done" : ring.record_in_place[record] ? "refused in place" : "cut off";
      if (ring.record_ok[record]) answered++;
      else refused++;
      $display("ring: 5 ns core reset starting %0d ns after the edge that offers the write: %s", step - 14, outcome);
      wait_core_access("a 5 ns core reset");
      expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after the core reset");
      expect_register(ADDRESS_PATCHES, 32'h0, "PATCHES after the core reset");
    end
    $display("ring: %0d writes done before the core reset, %0d answered with an error", answered, refused);
  endtask

  task automatic test_reset_core(input string first_list, input string second_list);
    int leftover;
    int timeout;
    int record;
    load_cases(first_list);
    load_cases(second_list);
    use_epoch(0);

    // a slow sender keeps the input busy while the first vertices leave
    traffic_shape(80, 80, 1, 1, 100, 85);
    power_on();
    wait_core_access("the resets");
    write_register(ADDRESS_SCRATCH, 32'h600d_f00d, "SCRATCH");

    // some output first, then hold a vertex at the port with the input in the middle of a patch
    while (vertices_accepted < 24 && vertex_next < vertex_end) @(negedge core_clk);
    outputs_stalled = 1;
    timeout = 0;
    while (!(vtx_out_valid === 1'b1 && points_in_patch <= 10 && beat_next < beat_end && !beats[beat_next][127])
           && timeout < 20000) begin
      @(negedge core_clk);
      timeout++;
    end
    if (timeout == 20000) begin
      fail("no cycle with a held vertex and the input in the middle of a patch");
      end_bench();
    end
    $display("core cycle %0d: core reset with a vertex held and %0d points of the patch accepted", core_cycle,
             points_in_patch);

    // the rest of the interrupted patch follows the reset, then the second epoch
    skip_from = beat_next;
    while (skip_from < beat_end && !beats[skip_from][127]) skip_from++;
    skip_to = epoch_beat_base[1];
    beat_end = epoch_beat_end[1];
    arm_epoch(1);
    core_rst_n = 1'b0;
    fork
      begin
        wait_core(120);
        core_rst_n = 1'b1;
        outputs_stalled = 0;
        traffic_shape(80, 80, 1, 1, 100, 10);
        $display("core cycle %0d: core reset released", core_cycle);
      end
      begin
        wait_ring(7);
        record = ring.send(0, ADDRESS_PATCHES, 32'h0);
        ring.wait_record(record);
        if (ring.record_ok[record] || !ring.record_in_place[record])
          fail("read of PATCHES during the core reset not refused in place");
        else
          $display("ring: read of PATCHES during the core reset refused in place");
        expect_register(ADDRESS_ID, ID_VALUE, "ID during the core reset");
      end
    join
    leftover = skip_from >= 0 ? skip_from - beat_next : 0;
    $display("core cycle %0d: %0d beats of the interrupted patch follow the reset", core_cycle, leftover);
    wait_core_access("the core reset");
    expect_register(ADDRESS_SCRATCH, 32'h600d_f00d, "SCRATCH after the core reset");
    vertex_counter_seen = 0;
    watch_counters();
    wait_streams();
    check_counters(1, leftover > 0 ? 32'h1 : 32'h0);
    sweep_short_core_resets();
  endtask

  task automatic test_reset_ring(input string list);
    int record;
    int length;
    load_cases(list);
    use_epoch(0);
    traffic_shape(75, 75, 1, 1, 200, 15);
    ring.foreign_percent = 30;
    power_on();
    wait_core_access("the resets");
    write_register(ADDRESS_SCRATCH, 32'hc0de_1234, "SCRATCH");
    check_vertex_counter();
    while (vertices_accepted < (vertex_end - epoch_vertex_base[0]) / 3 && !streams_done()) @(negedge core_clk);
    check_vertex_counter();

    // Start a ring reset in the cycle that offers a write of CONTROL. The node takes the write in the two
    // cycles before its reset acts, and the answer cannot cross back in that time.
    record = ring.send(1, ADDRESS_CONTROL, 32'h1);
    do begin
      @(negedge ring_clk);
      #(1.0);
    end while (ring.record_state[record] < RECORD_SENT);
    length = random_range(2, 6);
    ring_rst_n = 1'b0;
    $display("ring cycle %0d: ring reset for %0d cycles with a core access out", ring.cycle, length);
    wait_ring(length);
    ring_rst_n = 1'b1;
    ring.wait_record(record);
    if (ring.record_state[record] != RECORD_LOST) fail("the access cut off by the ring reset was answered");
    wait_core_access("the ring reset");
    expect_register(ADDRESS_SCRATCH, 32'h0, "SCRATCH after the ring reset");

    // the core never acts on the old request later
    write_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
    wait_ring(40);
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
    watch_counters();
    wait_streams();
    ring.foreign_percent = 0;
    check_counters(0, 0);
    overlapping_resets();
  endtask

  // Offer reads of CONTROL back to back, each refused in place or reading 0
  task automatic burst_control_reads(input int count, input string when);
    int record [32];
    int taken;
    taken = 0;
    for (int i = 0; i < count; i++) record[i] = ring.send(0, ADDRESS_CONTROL, 32'h0);
    for (int i = 0; i < count; i++) begin
      ring.wait_record(record[i]);
      if (ring.record_ok[record[i]]) begin
        taken++;
        if (ring.record_data[record[i]] !== 32'h0)
          fail($sformatf("CONTROL reads %h %s, so the old write acted", ring.record_data[record[i]], when));
      end
    end
    $display("ring: %0d of %0d reads of CONTROL taken %s", taken, count, when);
  endtask

  // Offer a write of CONTROL so that the node takes it at the next ring edge
  task automatic offer_control_write(output int record);
    record = ring.send(1, ADDRESS_CONTROL, 32'h1);
    do begin
      @(negedge ring_clk);
      #(1.0);
    end while (ring.record_state[record] < RECORD_SENT);
  endtask

  task automatic overlapping_resets();
    int write;
    int first;
    ring.auto_first_frame = 0;
    ring.hold_queue_in_reset = 1;

    // Both resets start as the node takes a write of CONTROL, and the ring reset ends first. A read of
    // CONTROL waits for the first ring cycle after the ring reset and then keeps coming, while the core
    // reset ends 0 to 5 ring cycles later.
    for (int delay = 0; delay < 6; delay++) begin
      offer_control_write(write);
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      wait_ring(3);
      first = ring.send(0, ADDRESS_CONTROL, 32'h0);
      ring_rst_n = 1'b1;
      while (ring.record_state[first] < RECORD_SENT) begin
        @(negedge ring_clk);
        #(1.0);
      end
      $display("ring cycle %0d: read of CONTROL in the first ring cycle, core reset ends %0d cycles later",
               ring.cycle, delay);
      fork
        begin
          wait_ring(delay);
          core_rst_n = 1'b1;
        end
        begin
          ring.wait_record(first);
          if (ring.record_ok[first] || !ring.record_in_place[first])
            fail("read of CONTROL in the first ring cycle not refused in place while the core is in reset");
          burst_control_reads(32, "after the ring reset");
        end
      join
      if (ring.record_state[write] != RECORD_LOST) fail("the write cut off by the ring reset was answered");
      wait_core_access("both resets");
      expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after both resets");
    end

    // A 5 ns core reset cuts off a write of CONTROL, and a second one comes 0 to 60 core cycles after the
    // first, during the reset exchange with the ring side. The write is answered with an error.
    for (int gap = 0; gap <= 60; gap += 6) begin
      offer_control_write(write);
      core_rst_n = 1'b0;
      #(4.8);
      core_rst_n = 1'b1;
      fork
        begin
          wait_core(gap);
          core_rst_n = 1'b0;
          #(4.8);
          core_rst_n = 1'b1;
        end
        burst_control_reads(32, $sformatf("around core resets %0d cycles apart", gap));
      join
      ring.wait_record(write);
      if (ring.record_ok[write]) fail("write of CONTROL cut off by a core reset answered without an error");
      wait_core_access("two core resets");
      expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after two core resets");
    end
  endtask

  task automatic test_reset_overlap();
    power_on();
    wait_core_access("the resets");
    overlapping_resets();
  endtask

  task automatic test_ring(input string list);
    int first;
    int second;
    int count;
    logic [31:0] pattern;
    ring_node_id = 4'(random_range(0, 15));
    load_cases(list);
    use_epoch(0);
    input_hold = 1;
    traffic_shape(90, 90, 0, 0, 1, 10);
    power_on();
    wait_core_access("the resets");

    // ring registers
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_refused(1, ADDRESS_ID);
    expect_register(ADDRESS_SCRATCH, 32'h0, "SCRATCH");
    pattern = 32'h0;
    for (int i = 0; i < 6; i++) begin
      pattern = i == 0 ? 32'ha5a5_a5a5 : i == 1 ? 32'h5a5a_5a5a : i == 2 ? 32'hffff_ffff : 32'(next_random());
      write_register(ADDRESS_SCRATCH, pattern, "SCRATCH");
      expect_register(ADDRESS_SCRATCH, pattern, "SCRATCH");
    end

    // unmapped addresses and read-only registers
    for (int a = 10; a <= 14; a++) begin
      expect_refused(0, 8'(a));
      expect_refused(1, 8'(a));
    end
    expect_refused(0, 8'h10);
    expect_refused(1, 8'h80);
    expect_refused(0, 8'hff);
    expect_refused(1, ADDRESS_STATUS);
    for (int a = 4; a <= 9; a++) expect_refused(1, 8'(a));

    // core registers after reset
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
    expect_register(ADDRESS_STATUS, built_lanes << 12, "STATUS");
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR");
    for (int a = 4; a <= 9; a++) expect_register(8'(a), 32'h0, "counter");
    write_register(ADDRESS_CONTROL, 32'h1, "CONTROL");
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL");
    write_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
    write_register(ADDRESS_ERROR, 32'hf, "ERROR");
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR");

    // frames of other nodes, back to back and mixed with idle cycles
    ring.send_foreign(64);
    wait_ring(70);
    ring.foreign_percent = 50;
    wait_ring(100);
    ring.foreign_percent = 0;
    wait_ring(2);

    // a second core access while one is out is refused in place
    first = ring.send(0, ADDRESS_CONTROL, 32'h0);
    second = ring.send(0, ADDRESS_ERROR, 32'h0);
    ring.wait_record(first);
    ring.wait_record(second);
    if (!ring.record_ok[first] || ring.record_in_place[first]) fail("first core access not served by the core");
    if (ring.record_ok[second] || !ring.record_in_place[second])
      fail("core access during a pending one not refused in place");
    else
      $display("ring: core access during a pending one refused in place");

    // the answer waits for an idle ring cycle
    first = ring.send(0, ADDRESS_CONTROL, 32'h0);
    ring.send_foreign(40);
    ring.wait_record(first);
    if (!ring.record_ok[first]) fail("core access behind a busy ring refused");
    else if (ring.record_cycle[first] + 40 > ring.cycle) fail("core answer inserted into a busy ring");

    // pause holds the input; counters and status follow the traffic
    ring.foreign_percent = 25;
    write_register(ADDRESS_CONTROL, 32'h1, "CONTROL");
    expect_paused = 1;
    input_hold = 0;
    wait_core(400);
    if (beats_accepted != 0) fail($sformatf("%0d beats accepted while paused", beats_accepted));
    expect_paused = 0;
    write_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
    while (vertices_accepted < 8 && !streams_done()) @(negedge core_clk);
    write_register(ADDRESS_CONTROL, 32'h1, "CONTROL");
    expect_paused = 1;
    count = beats_accepted;
    wait_core(2000);
    if (beats_accepted != count) fail("beats accepted while paused");
    expect_paused = 0;
    write_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
    watch_counters();
    wait_streams();
    ring.foreign_percent = 0;
    check_counters(0, 0);

    // a long core reset: core registers are refused in place, ring registers still answer
    wait_core(2);
    core_rst_n = 1'b0;
    wait_ring(8);
    first = ring.send(0, ADDRESS_PATCHES, 32'h0);
    ring.wait_record(first);
    if (ring.record_ok[first] || !ring.record_in_place[first])
      fail("read of PATCHES during the core reset not refused in place");
    expect_register(ADDRESS_SCRATCH, pattern, "SCRATCH during the core reset");
    wait_core(3);
    core_rst_n = 1'b1;
    wait_core_access("the long core reset");
    expect_register(ADDRESS_STATUS, built_lanes << 12, "STATUS");
    if (ring.first_frames != 1) fail($sformatf("%0d frames sent in the first ring cycle after reset", ring.first_frames));
  endtask

  task automatic test_stall_fill(input string list);
    bit ok;
    logic [31:0] value;
    load_cases(list);
    use_epoch(0);
    traffic_shape(100, 100, 0, 0, 1, 0);
    outputs_stalled = 1;
    power_on();
    wait_core_access("the resets");
    while (input_blocked_cycles < 3000 && beat_next < beat_end) @(negedge core_clk);
    if (beat_next >= beat_end) begin
      fail("the input took every beat with the outputs stalled");
    end else begin
      $display("core cycle %0d: input blocked after %0d headers", core_cycle, headers_accepted);
      if (!beats[beat_next][127]) fail("the input blocked in the middle of a patch");
      if (points_in_patch != 16) fail("the input blocked before the last patch was complete");
      read_register(ADDRESS_STATUS, ok, value);
      if (!ok) fail("read of STATUS refused");
      else if (value !== (32'h140 | (built_lanes << 12)))
        fail($sformatf("STATUS reads %h with the input blocked, expected %h", value, 32'h140 | (built_lanes << 12)));
      else $display("ring: STATUS = %h, every slot in use", value);
    end
    outputs_stalled = 0;
    traffic_shape(80, 80, 0, 0, 1, 0);
    watch_counters();
    wait_streams();
    check_counters(0, 0);
  endtask

  task automatic test_workload(input string list);
    int split;
    int phase_vertices;
    real bicubic;
    real triangle;
    load_cases(list);
    use_epoch(0);
    traffic_shape(100, 100, 0, 0, 1, 0);
    split = epoch_split_beat[0];
    if (split >= 0) beat_end = split;
    bicubic = 0.0;
    triangle = 0.0;
    power_on();

    // bicubic patches
    while (!(vertex_next >= epoch_split_vertex[0] && triangle_next >= epoch_split_triangle[0]
             && beat_next >= beat_end)) @(negedge core_clk);
    phase_vertices = epoch_split_vertex[0] - epoch_vertex_base[0];
    bicubic = real'(last_vertex_cycle - first_beat_cycle) / real'(phase_vertices);
    $display("workload: %0d bicubic vertices in %0d cycles", phase_vertices, last_vertex_cycle - first_beat_cycle);
    if (phase_vertices != epoch_meta[0][META_BICUBIC_VERTICES])
      fail("bicubic vertex count disagrees with the case's meta");

    // triangle patches
    if (split >= 0) begin
      first_beat_cycle = -1;
      beat_end = epoch_beat_end[0];
      while (!streams_done()) @(negedge core_clk);
      phase_vertices = vertex_end - epoch_split_vertex[0];
      triangle = real'(last_vertex_cycle - first_beat_cycle) / real'(phase_vertices);
      $display("workload: %0d triangle vertices in %0d cycles", phase_vertices, last_vertex_cycle - first_beat_cycle);
      if (phase_vertices != epoch_meta[0][META_TRIANGLE_VERTICES])
        fail("triangle vertex count disagrees with the case's meta");
    end else begin
      fail("the workload has no triangle patches after its bicubic ones");
    end
    wait_streams();
    $display("FIGURE bicubic_cycles_per_vertex %0.2f", bicubic);
    $display("FIGURE triangle_cycles_per_vertex %0.2f", triangle);
    wait_core_access("the workload");
    if (built_lanes < 3 || built_lanes > 5) fail($sformatf("STATUS gives %0d FMA lanes, expected 3 to 5", built_lanes));
    $display("FIGURE fma_lanes %0d", built_lanes);
    check_counters(0, 0);
  endtask

  initial begin
    string list;
    string second;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_root));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    random_state = (32'(seed) * 32'h9e37_79b9) ^ 32'h2545_f491;
    if (random_state == 0) random_state = 1;
    ring.seed(seed);
    $display("test %s, seed %0d, core clock %0.3f ns, ring clock %0.1f ns", test_name, seed, core_period,
             ring_period);

    // cases of each run, as a list that the plusarg +cases= can replace
    case (test_name)
      "directed_quad": list = "uniform_quad,quad_64,crack";
      "directed_tri": list = "uniform_triangle,triangle_64";
      "mixed": list = "mixed,edge64_inside2,walker_stall,quad_triangle";
      "errors": list = "errors_header,errors_framing,culled_70";
      "reset_core": list = "random";
      "reset_ring": list = "mixed";
      "ring": list = "uniform_triangle";
      "stall_fill": list = "uniform_quad,random*2";
      "wide": list = "wide_factors,special_values,nonfinite_edges";
      default: list = test_name;
    endcase
    second = "mixed";
    void'($value$plusargs("cases=%s", list));
    void'($value$plusargs("second_cases=%s", second));

    case (test_name)
      "directed_quad": begin
        traffic_shape(100, 100, 1, 1, 800, 5);
        run_cases(list);
      end
      "directed_tri": begin
        traffic_shape(70, 90, 1, 1, 1500, 20);
        run_cases(list);
      end
      "mixed": begin
        traffic_shape(100, 100, 2, 0, 3000, 10);
        run_cases(list);
        check_edge_rules();
      end
      "random": begin
        traffic_shape(random_range(20, 100), random_range(20, 100), random_range(0, 5), random_range(0, 5),
                      random_range(1, 2000), random_range(0, 60));
        ring.foreign_percent = random_range(0, 50);
        run_cases(list);
      end
      "wide": begin
        traffic_shape(80, 80, 1, 1, 400, 10);
        run_cases(list);
        check_edge_rules();
      end
      "errors": test_errors(list);
      "reset_core": test_reset_core(list, second);
      "reset_ring": test_reset_ring(list);
      "reset_overlap": test_reset_overlap();
      "ring": test_ring(list);
      "stall_fill": test_stall_fill(list);
      "workload": test_workload(list);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_bench();
  end

endmodule
