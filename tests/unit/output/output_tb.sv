// Output unit testbench

module output_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         vtx_wr_valid = 1'b0;
  logic [7:0]   vtx_wr_seq = '0;
  logic         vtx_wr_first = 1'b0;
  logic [230:0] vtx_wr_data = '0;
  logic         tri_valid = 1'b0;
  logic         tri_ready;
  logic [7:0]   tri_seq0 = '0;
  logic [7:0]   tri_seq1 = '0;
  logic [7:0]   tri_seq2 = '0;
  logic         tri_first = 1'b0;
  logic         tri_last = 1'b0;
  logic         tri_domain = 1'b0;
  logic [7:0]   read_ptr;
  logic         vtx_out_valid;
  logic         vtx_out_ready = 1'b0;
  logic [230:0] vtx_out_data;
  logic         tri_out_valid;
  logic         tri_out_ready = 1'b0;
  logic [23:0]  tri_out_data;
  logic         ev_vertex;
  logic         ev_triangle;
  logic         busy;

  pe_output dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .vtx_wr_valid (vtx_wr_valid),
    .vtx_wr_seq   (vtx_wr_seq),
    .vtx_wr_first (vtx_wr_first),
    .vtx_wr_data  (vtx_wr_data),
    .tri_valid    (tri_valid),
    .tri_ready    (tri_ready),
    .tri_seq0     (tri_seq0),
    .tri_seq1     (tri_seq1),
    .tri_seq2     (tri_seq2),
    .tri_first    (tri_first),
    .tri_last     (tri_last),
    .tri_domain   (tri_domain),
    .read_ptr     (read_ptr),
    .vtx_out_valid(vtx_out_valid),
    .vtx_out_ready(vtx_out_ready),
    .vtx_out_data (vtx_out_data),
    .tri_out_valid(tri_out_valid),
    .tri_out_ready(tri_out_ready),
    .tri_out_data (tri_out_data),
    .ev_vertex    (ev_vertex),
    .ev_triangle  (ev_triangle),
    .busy         (busy)
  );

  always #5 clk = ~clk;

  localparam int ResetCycles = 4;
  localparam int IdleLimit = 20000;

  typedef struct {
    int seq [3];
    bit first;
    bit last;
    bit domain;
  } triangle_t;

  int stim_fd;
  int cycle = 0;
  int errors = 0;
  logic [31:0] rand_state = 32'h2468_ace1;
  logic [31:0] salt = 32'h1357_9bdf;

  // Walker and evaluator side
  bit stim_done = 0;
  int command = -1;
  int reset_left = ResetCycles;
  int allocated = 0;
  int written = 0;
  int first_count = 0;
  int first_patch [int];
  triangle_t offer;
  int offer_gap = 0;
  bit offer_taken = 0;
  int vtx_ready_pct = 100;
  int tri_ready_pct = 100;
  int write_pct = 100;
  int tri_gap_max = 0;

  // Port side
  triangle_t pushed [$];
  int accepted = 0;
  int taken = 0;
  int taken_last = 0;
  bit vtx_waiting = 0;
  bit tri_waiting = 0;
  bit vtx_shown = 0;
  bit tri_shown = 0;
  bit vtx_moved = 0;
  bit tri_moved = 0;
  logic [230:0] vtx_held;
  logic [23:0] tri_held;
  int idle_cycles = 0;
  int retire_holds = 0;
  int boundary_holds = 0;
  int full_queue_cycles = 0;

  function automatic int random_below(int bound);
    rand_state ^= rand_state << 13;
    rand_state ^= rand_state >> 17;
    rand_state ^= rand_state << 5;
    return int'(rand_state % 32'(bound));
  endfunction

  function automatic logic [31:0] mix(int seq, int word);
    logic [31:0] h;
    h = 32'(seq) * 32'h9e37_79b1 ^ 32'(word) * 32'h85eb_ca6b ^ salt;
    h ^= h >> 15;
    h *= 32'h2c1b_3c6d;
    h ^= h >> 12;
    return h;
  endfunction

  // Random vertex word with its slot in bits 230:224
  function automatic logic [230:0] vertex_word(int seq);
    logic [230:0] w;
    for (int i = 0; i < 7; i++)
      w[32*i +: 32] = mix(seq, i);
    w[230:224] = 7'(seq);
    return w;
  endfunction

  function automatic logic [23:0] triangle_word(triangle_t t);
    return {t.domain, t.last, t.first, 7'(t.seq[2]), 7'(t.seq[1]), 7'(t.seq[0])};
  endfunction

  task automatic fail(string message);
    $display("output_tb: ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Read commands: 0 first (allocate a vertex), 1 s0 s1 s2 first last domain (triangle), 2 vertex ready
  // percent, triangle ready percent, write percent, largest triangle gap (mode)
  task automatic fetch_command();
    int kind;
    int count;
    int value [6];
    command = -1;
    while (!stim_done && command < 0) begin
      count = $fscanf(stim_fd, "%d", kind);
      if (count != 1) begin
        stim_done = 1;
      end else if (kind == 0) begin
        count = $fscanf(stim_fd, "%d", value[0]);
        command = 0;
        offer.first = value[0][0];
      end else if (kind == 1) begin
        count = $fscanf(stim_fd, "%d %d %d %d %d %d", value[0], value[1], value[2], value[3], value[4], value[5]);
        command = 1;
        offer.seq[0] = value[0];
        offer.seq[1] = value[1];
        offer.seq[2] = value[2];
        offer.first = value[3][0];
        offer.last = value[4][0];
        offer.domain = value[5][0];
        offer_gap = (tri_gap_max > 0) ? random_below(tri_gap_max + 1) : 0;
      end else if (kind == 2) begin
        count = $fscanf(stim_fd, "%d %d %d %d", vtx_ready_pct, tri_ready_pct, write_pct, tri_gap_max);
      end else begin
        $display("output_tb: ERROR unknown command %0d", kind);
        errors++;
        stim_done = 1;
      end
    end
  endtask

  // Drive inputs for the next rising edge
  task automatic drive();
    vtx_out_ready = (random_below(100) < vtx_ready_pct);
    tri_out_ready = (random_below(100) < tri_ready_pct);

    if (rst) begin
      if (reset_left > 0)
        reset_left--;
      else
        rst = 1'b0;
      return;
    end

    // Write evaluated vertices in order, with gaps
    vtx_wr_valid = 1'b0;
    if (written < allocated && random_below(100) < write_pct) begin
      vtx_wr_valid = 1'b1;
      vtx_wr_seq = 8'(written);
      vtx_wr_first = (first_patch[written] >= 0);
      vtx_wr_data = vertex_word(written);
    end

    // Step the walker: a miss waits for room behind the read pointer
    if (offer_taken) begin
      tri_valid = 1'b0;
      offer_taken = 0;
      fetch_command();
    end
    if (command == 0 && 8'(allocated - int'(read_ptr)) < 128) begin
      if (offer.first) begin
        first_patch[allocated] = first_count;
        first_count++;
      end else begin
        first_patch[allocated] = -1;
      end
      allocated++;
      fetch_command();
    end
    if (command == 1 && !tri_valid) begin
      if (offer_gap > 0) begin
        offer_gap--;
      end else begin
        tri_valid = 1'b1;
        tri_seq0 = 8'(offer.seq[0]);
        tri_seq1 = 8'(offer.seq[1]);
        tri_seq2 = 8'(offer.seq[2]);
        tri_first = offer.first;
        tri_last = offer.last;
        tri_domain = offer.domain;
      end
    end
  endtask

  // Check what the next rising edge will see
  task automatic check();
    bit expect_busy;
    cycle++;

    if (rst) begin
      if (cycle > 1 && (vtx_out_valid || tri_out_valid || ev_vertex || ev_triangle || busy))
        fail("output active during reset");
      return;
    end

    // Check the state that needs no transfer
    if (read_ptr != 8'(accepted))
      fail($sformatf("read_ptr %0d, expected %0d", read_ptr, accepted % 256));
    expect_busy = (written > accepted) || (pushed.size() > taken);
    if (busy != expect_busy)
      fail($sformatf("busy %0d, expected %0d", busy, expect_busy));
    if (ev_vertex != vtx_moved)
      fail("ev_vertex does not follow the vertex transfer");
    if (ev_triangle != tri_moved)
      fail("ev_triangle does not follow the triangle transfer");

    // Check the vertex port
    if (vtx_waiting && (!vtx_out_valid || vtx_out_data != vtx_held))
      fail("vertex valid dropped or data changed without a transfer");
    if (vtx_out_valid) begin
      if (accepted >= written)
        fail($sformatf("vertex %0d presented before it was written", accepted));
      else if (vtx_out_data != vertex_word(accepted))
        fail($sformatf("vertex %0d presented with wrong data", accepted));
      if (!vtx_shown) begin
        for (int j = taken; j < pushed.size(); j++) begin
          for (int k = 0; k < 3; k++) begin
            if (pushed[j].seq[k] == accepted - 128)
              fail($sformatf("vertex %0d presented while triangle %0d uses vertex %0d", accepted, j, accepted - 128));
          end
        end
        if (first_patch[accepted] >= 0 && first_patch[accepted] != taken_last)
          fail($sformatf("first vertex of patch %0d presented after %0d last triangles", first_patch[accepted], taken_last));
      end
      vtx_shown = 1;
    end else if (written > accepted) begin
      for (int j = taken; j < pushed.size(); j++) begin
        for (int k = 0; k < 3; k++) begin
          if (pushed[j].seq[k] == accepted - 128)
            retire_holds++;
        end
      end
      if (first_patch[accepted] >= 0 && first_patch[accepted] != taken_last)
        boundary_holds++;
    end
    vtx_moved = vtx_out_valid && vtx_out_ready;
    vtx_waiting = vtx_out_valid && !vtx_out_ready;
    vtx_held = vtx_out_data;
    if (vtx_moved) begin
      accepted++;
      vtx_shown = 0;
      idle_cycles = 0;
      if (accepted % 20000 == 0)
        $display("output_tb: %0d vertices and %0d triangles taken", accepted, taken);
    end

    // Check the triangle port
    if (tri_waiting && (!tri_out_valid || tri_out_data != tri_held))
      fail("triangle valid dropped or data changed without a transfer");
    if (tri_out_valid) begin
      if (taken >= pushed.size()) begin
        fail("triangle presented that was never queued");
      end else begin
        if (tri_out_data != triangle_word(pushed[taken]))
          fail($sformatf("triangle %0d presented as %h, expected %h", taken, tri_out_data, triangle_word(pushed[taken])));
        if (!tri_shown) begin
          for (int k = 0; k < 3; k++) begin
            if (pushed[taken].seq[k] >= accepted)
              fail($sformatf("triangle %0d presented before vertex %0d was taken", taken, pushed[taken].seq[k]));
          end
        end
      end
      tri_shown = 1;
    end
    tri_moved = tri_out_valid && tri_out_ready;
    tri_waiting = tri_out_valid && !tri_out_ready;
    tri_held = tri_out_data;
    if (tri_moved) begin
      if (taken < pushed.size() && pushed[taken].last)
        taken_last++;
      taken++;
      tri_shown = 0;
      idle_cycles = 0;
    end

    // Take the walker's triangle and the evaluator's vertex
    if (tri_valid && !tri_ready)
      full_queue_cycles++;
    if (tri_valid && tri_ready) begin
      pushed.push_back(offer);
      offer_taken = 1;
    end
    if (vtx_wr_valid)
      written++;
  endtask

  initial begin
    string stim_path;
    int seed;
    if (!$value$plusargs("stim=%s", stim_path)) begin
      $display("output_tb: ERROR no +stim=FILE");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      rand_state = 32'(seed) ^ 32'h9e37_79b9;
      if (rand_state == 0) rand_state = 1;
      salt = 32'(seed) * 32'h7feb_352d;
    end
    stim_fd = $fopen(stim_path, "r");
    if (stim_fd == 0) begin
      $display("output_tb: ERROR cannot open %s", stim_path);
      $finish;
    end
    fetch_command();

    // Drive on the falling edge and check just before the rising edge
    @(posedge clk);
    forever begin
      @(negedge clk);
      drive();
      #1;
      check();

      if (stim_done && command < 0 && !rst && written == allocated && accepted == allocated
          && taken == pushed.size() && !tri_valid) begin
        $display("output_tb: %0d vertices, %0d triangles, %0d patches in %0d cycles", accepted, taken,
                 first_count, cycle);
        $display("output_tb: held by the n + 128 rule %0d cycles, by the patch boundary %0d, queue full %0d",
                 retire_holds, boundary_holds, full_queue_cycles);
        if (errors == 0)
          $display("output_tb: PASS");
        else
          $display("output_tb: FAIL with %0d errors", errors);
        $finish;
      end
      idle_cycles++;
      if (idle_cycles > IdleLimit || errors > 20) begin
        fail("no transfer for too long, or too many errors");
        $display("output_tb: allocated %0d written %0d accepted %0d pushed %0d taken %0d", allocated, written,
                 accepted, pushed.size(), taken);
        $display("output_tb: FAIL with %0d errors", errors);
        $finish;
      end
    end
  end

endmodule
