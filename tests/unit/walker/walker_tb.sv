// Walker unit testbench

module walker_tb;
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        patch_valid = 1'b0;
  logic        patch_ready;
  logic [5:0]  patch_slot = '0;
  logic        patch_type = 1'b0;
  logic [6:0]  patch_e0 = '0;
  logic [6:0]  patch_e1 = '0;
  logic [6:0]  patch_e2 = '0;
  logic [6:0]  patch_e3 = '0;
  logic [6:0]  patch_i0 = '0;
  logic [6:0]  patch_i1 = '0;
  logic        lk_valid;
  logic        lk_ready = 1'b0;
  logic        lk_start;
  logic        lk_pre;
  logic [5:0]  lk_slot;
  logic [13:0] lk_index;
  logic [15:0] lk_u;
  logic [15:0] lk_v;
  logic        lk_resp_valid = 1'b0;
  logic [7:0]  lk_resp_seq = '0;
  logic        end_valid;
  logic        end_ready = 1'b0;
  logic        tri_valid;
  logic        tri_ready = 1'b0;
  logic [7:0]  tri_seq0;
  logic [7:0]  tri_seq1;
  logic [7:0]  tri_seq2;
  logic        tri_first;
  logic        tri_last;
  logic        tri_domain;
  logic        blocked;
  logic        busy;

  pe_walker dut (.*);

  always #5 clk = ~clk;

  // Expected patches, lookups and triangles
  typedef struct {
    int type_;
    int e[4];
    int i[2];
    int slot;
    int first_lookup;
    int lookups;
    int first_triangle;
    int triangles;
  } patch_t;

  patch_t patches[$];
  int     lookup_start[$];
  int     lookup_pre[$];
  int     lookup_index[$];
  int     lookup_u[$];
  int     lookup_v[$];
  int     lookup_patch[$];
  int     triangle_first[$];
  int     triangle_last[$];
  int     triangle_corner0[$];
  int     triangle_corner1[$];
  int     triangle_corner2[$];
  int     triangle_patch[$];
  int     lookup_seq[];

  // Bench settings: mode random, cache (3-cycle lookups, ports always ready) or fast (ready every cycle)
  string  mode = "random";
  int     ready_percent = 60;
  int     errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("walker_tb: FAIL at %0t: %s", $time, message);
    if (errors == 10)
      $display("walker_tb: further failures not shown");
  endtask

  task automatic load(input string path);
    int     file;
    int     count;
    string  kind;
    patch_t patch;
    int     a;
    int     b;
    int     c;
    int     d;
    int     f;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("walker_tb: FAIL cannot open %s", path);
      $finish;
    end
    forever begin
      count = $fscanf(file, "%s", kind);
      if (count != 1 || kind == "E")
        break;
      if (kind == "P") begin
        count = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d", patch.type_, patch.e[0], patch.e[1], patch.e[2],
                        patch.e[3], patch.i[0], patch.i[1], patch.slot, patch.lookups, patch.triangles);
        patch.first_lookup = lookup_index.size();
        patch.first_triangle = triangle_first.size();
        patches.push_back(patch);
      end else if (kind == "L") begin
        count = $fscanf(file, "%d %d %h %h %h", a, b, c, d, f);
        lookup_start.push_back(a);
        lookup_pre.push_back(b);
        lookup_index.push_back(c);
        lookup_u.push_back(d);
        lookup_v.push_back(f);
        lookup_patch.push_back(patches.size() - 1);
      end else if (kind == "T") begin
        count = $fscanf(file, "%d %d %d %d %d", a, b, c, d, f);
        triangle_first.push_back(a);
        triangle_last.push_back(b);
        triangle_corner0.push_back(patch.first_lookup + c);
        triangle_corner1.push_back(patch.first_lookup + d);
        triangle_corner2.push_back(patch.first_lookup + f);
        triangle_patch.push_back(patches.size() - 1);
      end else begin
        $display("walker_tb: FAIL bad line kind %s", kind);
        $finish;
      end
    end
    $fclose(file);
    lookup_seq = new[lookup_index.size()];
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Progress counters
  int    cycle = 0;
  int    patches_sent = 0;
  int    lookups_taken = 0;
  int    responses_sent = 0;
  int    triangles_taken = 0;
  int    ends_taken = 0;
  int    last_progress = 0;
  int    ready_cycles = 0;
  int    ready_idle = 0;
  int    blocked_cycles = 0;
  int    first_lookup_cycle = -1;
  int    last_lookup_cycle = 0;

  // Fake cache: every lookup takes the next sequence number; responses keep lookup order
  int    seq_counter = 0;
  int    response_due[$];
  int    response_seq[$];
  int    cache_gap = 0;

  // Previous-cycle copies for the hold checks
  logic        lk_held;
  logic [53:0] lk_word;
  logic        tri_held;
  logic [26:0] tri_word;
  logic        end_held;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      // Held offers stay unchanged until taken
      if (lk_held && (!lk_valid || {lk_start, lk_pre, lk_slot, lk_index, lk_u, lk_v} != lk_word))
        fail("lookup offer changed before it was taken");
      if (tri_held && (!tri_valid || {tri_domain, tri_first, tri_last, tri_seq2, tri_seq1, tri_seq0} != tri_word))
        fail("triangle offer changed before it was taken");
      if (end_held && !end_valid)
        fail("end token withdrawn");
      if (blocked != (tri_valid && !tri_ready))
        fail("blocked is not tri_valid && !tri_ready");
      if (blocked)
        blocked_cycles <= blocked_cycles + 1;
      lk_held <= lk_valid && !lk_ready;
      lk_word <= {lk_start, lk_pre, lk_slot, lk_index, lk_u, lk_v};
      tri_held <= tri_valid && !tri_ready;
      tri_word <= {tri_domain, tri_first, tri_last, tri_seq2, tri_seq1, tri_seq0};
      end_held <= end_valid && !end_ready;

      // Patch handshake
      if (patch_valid && patch_ready) begin
        patches_sent <= patches_sent + 1;
        last_progress <= cycle;
        if (patches_sent > ends_taken)
          fail("new patch taken before the last end token");
      end

      // Lookup handshake
      if (lk_ready) begin
        ready_cycles <= ready_cycles + 1;
        if (!lk_valid && lookups_taken < lookup_index.size() && first_lookup_cycle >= 0)
          ready_idle <= ready_idle + 1;
      end
      if (lk_valid && lk_ready) begin
        int n;
        n = lookups_taken;
        if (first_lookup_cycle < 0)
          first_lookup_cycle <= cycle;
        last_lookup_cycle <= cycle;
        if (n >= lookup_index.size()) begin
          fail("lookup beyond the expected list");
        end else begin
          patch_t patch;
          patch = patches[lookup_patch[n]];
          if (lookup_patch[n] > ends_taken)
            fail($sformatf("lookup %0d of patch %0d before the end token of patch %0d", n, lookup_patch[n], ends_taken));
          if (lk_start != lookup_start[n][0] || lk_pre != lookup_pre[n][0] || lk_slot != patch.slot[5:0] ||
              lk_index != lookup_index[n][13:0] || lk_u != lookup_u[n][15:0] || lk_v != lookup_v[n][15:0])
            fail($sformatf("patch %0d lookup %0d: got start %0d pre %0d slot %0d index %04x u %04x v %04x, expected start %0d pre %0d slot %0d index %04x u %04x v %04x",
                           lookup_patch[n], n - patch.first_lookup, lk_start, lk_pre, lk_slot, lk_index, lk_u, lk_v,
                           lookup_start[n], lookup_pre[n], patch.slot, lookup_index[n], lookup_u[n], lookup_v[n]));
          lookup_seq[n] = seq_counter % 256;
        end
        response_seq.push_back(seq_counter % 256);
        if (mode == "random")
          response_due.push_back(cycle + $urandom_range(1, 4));
        else if (mode == "cache")
          response_due.push_back(cycle + 2);
        else
          response_due.push_back(cycle + 1);
        seq_counter++;
        lookups_taken <= lookups_taken + 1;
        last_progress <= cycle;
      end

      // Responses in order, one per cycle at most
      lk_resp_valid <= 1'b0;
      if (response_due.size() != 0 && response_due[0] <= cycle + 1) begin
        lk_resp_valid <= 1'b1;
        lk_resp_seq <= 8'(response_seq[0]);
        void'(response_due.pop_front());
        void'(response_seq.pop_front());
        responses_sent <= responses_sent + 1;
      end

      // Cache ready: random, every third cycle, or always
      if (mode == "random") begin
        lk_ready <= chance(ready_percent);
      end else if (mode == "cache") begin
        cache_gap = (lk_valid && lk_ready) ? 2 : (cache_gap > 0 ? cache_gap - 1 : 0);
        lk_ready <= cache_gap == 0;
      end else begin
        lk_ready <= 1'b1;
      end

      // Triangle handshake
      if (tri_valid && tri_ready) begin
        int t;
        t = triangles_taken;
        if (t >= triangle_first.size()) begin
          fail("triangle beyond the expected list");
        end else begin
          int want0;
          int want1;
          int want2;
          int domain;
          want0 = lookup_seq[triangle_corner0[t]];
          want1 = lookup_seq[triangle_corner1[t]];
          want2 = lookup_seq[triangle_corner2[t]];
          domain = patches[triangle_patch[t]].type_;
          if (tri_seq0 != 8'(want0) || tri_seq1 != 8'(want1) || tri_seq2 != 8'(want2) ||
              tri_first != triangle_first[t][0] || tri_last != triangle_last[t][0] || tri_domain != domain[0])
            fail($sformatf("patch %0d triangle %0d: got %0d %0d %0d first %0d last %0d domain %0d, expected %0d %0d %0d first %0d last %0d domain %0d",
                           triangle_patch[t], t - patches[triangle_patch[t]].first_triangle, tri_seq0, tri_seq1, tri_seq2,
                           tri_first, tri_last, tri_domain, want0, want1, want2, triangle_first[t], triangle_last[t], domain));
        end
        triangles_taken <= triangles_taken + 1;
        last_progress <= cycle;
      end
      tri_ready <= mode == "random" ? chance(ready_percent) : 1'b1;

      // End token after the patch's last response
      if (end_valid && end_ready) begin
        if (ends_taken >= patches.size()) begin
          fail("end token beyond the patch list");
        end else if (responses_sent < patches[ends_taken].first_lookup + patches[ends_taken].lookups) begin
          fail($sformatf("end token of patch %0d before its last response", ends_taken));
        end
        ends_taken <= ends_taken + 1;
        last_progress <= cycle;
        if (ends_taken % 64 == 63 || ends_taken + 1 == patches.size())
          $display("walker_tb: %0d of %0d patches done at cycle %0d", ends_taken + 1, patches.size(), cycle);
      end
      end_ready <= mode == "random" ? chance(ready_percent) : 1'b1;
    end
  end

  // Patch driver
  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      $display("walker_tb: FAIL no +cases=FILE");
      $finish;
    end
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("ready=%d", ready_percent));
    load(path);
    $display("walker_tb: %0d patches, %0d lookups, %0d triangles, mode %s", patches.size(), lookup_index.size(),
             triangle_first.size(), mode);

    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    if (busy || !patch_ready || lk_valid || tri_valid || end_valid)
      fail("not idle after reset");

    foreach (patches[p]) begin
      while (mode == "random" && !chance(70))
        @(posedge clk);
      patch_valid <= 1'b1;
      patch_slot <= 6'(patches[p].slot);
      patch_type <= patches[p].type_[0];
      patch_e0 <= 7'(patches[p].e[0]);
      patch_e1 <= 7'(patches[p].e[1]);
      patch_e2 <= 7'(patches[p].e[2]);
      patch_e3 <= 7'(patches[p].e[3]);
      patch_i0 <= 7'(patches[p].i[0]);
      patch_i1 <= 7'(patches[p].i[1]);
      do
        @(posedge clk);
      while (!patch_ready);
      patch_valid <= 1'b0;
      patch_e0 <= 'x;
      patch_i0 <= 'x;
    end
  end

  // Finish when everything is taken, or on a stall
  initial begin
    forever begin
      @(posedge clk);
      if (!rst && ends_taken == patches.size() && triangles_taken == triangle_first.size() && patches.size() != 0) begin
        repeat (4) @(posedge clk);
        if (busy || lk_valid || tri_valid || end_valid)
          fail("not idle after the last patch");
        if (lookups_taken != lookup_index.size())
          fail($sformatf("%0d lookups taken, %0d expected", lookups_taken, lookup_index.size()));
        $display("walker_tb: %0d lookups in %0d cycles, %0.3f cycles per lookup, %0d of %0d ready cycles without an offer, %0d cycles blocked",
                 lookups_taken, last_lookup_cycle - first_lookup_cycle + 1,
                 real'(last_lookup_cycle - first_lookup_cycle + 1) / lookups_taken, ready_idle, ready_cycles,
                 blocked_cycles);
        if (errors == 0)
          $display("walker_tb: PASS");
        else
          $error("walker_tb: FAIL with %0d errors", errors);
        $finish;
      end
      if (cycle - last_progress > 20000) begin
        fail($sformatf("no progress: %0d patches sent, %0d lookups, %0d triangles, %0d end tokens", patches_sent,
                       lookups_taken, triangles_taken, ends_taken));
        $error("walker_tb: FAIL with %0d errors", errors);
        $finish;
      end
    end
  end
endmodule
