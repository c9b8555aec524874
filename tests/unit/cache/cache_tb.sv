// Vertex cache unit testbench

module cache_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        lk_valid = 1'b0;
  logic        lk_ready;
  logic        lk_start = 1'b0;
  logic        lk_pre = 1'b0;
  logic [5:0]  lk_slot = '0;
  logic [13:0] lk_index = '0;
  logic [15:0] lk_u = '0;
  logic [15:0] lk_v = '0;
  logic        lk_resp_valid;
  logic [7:0]  lk_resp_seq;
  logic        miss_valid;
  logic        miss_ready = 1'b0;
  logic [7:0]  miss_seq;
  logic [15:0] miss_u;
  logic [15:0] miss_v;
  logic        miss_first;
  logic [7:0]  read_ptr = '0;
  logic        alloc_blocked;
  logic        ev_hit;
  logic        ev_miss;

  pe_vertex_cache dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lk_valid     (lk_valid),
    .lk_ready     (lk_ready),
    .lk_start     (lk_start),
    .lk_pre       (lk_pre),
    .lk_slot      (lk_slot),
    .lk_index     (lk_index),
    .lk_u         (lk_u),
    .lk_v         (lk_v),
    .lk_resp_valid(lk_resp_valid),
    .lk_resp_seq  (lk_resp_seq),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_seq     (miss_seq),
    .miss_u       (miss_u),
    .miss_v       (miss_v),
    .miss_first   (miss_first),
    .read_ptr     (read_ptr),
    .alloc_blocked(alloc_blocked),
    .ev_hit       (ev_hit),
    .ev_miss      (ev_miss)
  );

  always #5 clk = ~clk;

  localparam int ResetCycles = 4;
  localparam int MaxLatency = 4;
  localparam int SweepLimit = 70;
  localparam int IdleLimit = 20000;

  int stim_fd;
  int log_fd;
  int cycle = 0;
  int errors = 0;
  logic [31:0] rand_state = 32'h1234_5678;

  // Stimulus state
  bit stim_done = 0;
  bit have_lookup = 0;
  bit want_reset = 0;
  int reset_left = ResetCycles;
  int gap_left = 0;
  int gap_max = 0;
  int hold_left = 0;
  int ready_pct = 100;
  int advance_pct = 100;
  /* verilator lint_off UNUSEDSIGNAL */
  int next_start;
  int next_slot;
  int next_index;
  int next_u;
  int next_v;
  /* verilator lint_on UNUSEDSIGNAL */

  // Scoreboard state
  bit rst_seen = 0;
  bit outstanding = 0;
  bit accepted = 0;
  int idle_cycles = 0;
  bit ready_after_reset = 0;
  int reset_release = 0;
  int first_ready = 0;
  int present_cycle = -1;
  int accept_cycle = -100;
  int start_cycle = 0;
  int response_cycle = -100;
  int blocked_cycles = 0;
  int allocated = 0;
  int presented = 0;
  int lookups = 0;
  int responses = 0;
  int hits = 0;
  int misses = 0;
  int stall_cycles = 0;
  int room_stall_cycles = 0;
  int worst_latency = 0;
  bit miss_waiting = 0;
  logic [7:0]  held_seq;
  logic [15:0] held_u;
  logic [15:0] held_v;
  logic        held_first;

  function automatic int random_below(int bound);
    rand_state ^= rand_state << 13;
    rand_state ^= rand_state >> 17;
    rand_state ^= rand_state << 5;
    return int'(rand_state % 32'(bound));
  endfunction

  function automatic int max3(int a, int b, int c);
    int m;
    m = (a > b) ? a : b;
    return (m > c) ? m : c;
  endfunction

  // Read commands until a lookup or a reset is pending
  // Command codes: 0 lookup (start, slot, index, u, v), 1 mode (read pointer hold, miss_ready percent,
  // largest lookup gap, read pointer advance percent), 2 reset.
  task automatic fetch_command();
    int kind;
    int count;
    int hold;
    while (!stim_done && !have_lookup && !want_reset) begin
      count = $fscanf(stim_fd, "%d", kind);
      if (count != 1) begin
        stim_done = 1;
      end else if (kind == 0) begin
        count = $fscanf(stim_fd, "%d %d %d %d %d", next_start, next_slot, next_index, next_u, next_v);
        have_lookup = 1;
        gap_left = (gap_max > 0) ? random_below(gap_max + 1) : 0;
      end else if (kind == 1) begin
        count = $fscanf(stim_fd, "%d %d %d %d", hold, ready_pct, gap_max, advance_pct);
        hold_left = hold;
      end else if (kind == 2) begin
        want_reset = 1;
      end else begin
        $display("cache_tb: ERROR unknown command %0d", kind);
        errors++;
        stim_done = 1;
      end
    end
  endtask

  task automatic fail(string message);
    $display("cache_tb: ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  initial begin
    string stim_path;
    string log_path;
    int seed;
    if (!$value$plusargs("stim=%s", stim_path)) begin
      $display("cache_tb: ERROR no +stim=FILE");
      $finish;
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      log_path = "cache_tb.log";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      rand_state = 32'(seed) ^ 32'h9e37_79b9;
      if (rand_state == 0) rand_state = 1;
    end
    stim_fd = $fopen(stim_path, "r");
    log_fd = $fopen(log_path, "w");
    if (stim_fd == 0 || log_fd == 0) begin
      $display("cache_tb: ERROR cannot open %s or %s", stim_path, log_path);
      $finish;
    end
    fetch_command();
  end

  // Drive inputs for the next rising edge
  task automatic drive();
    miss_ready = (random_below(100) < ready_pct);

    // Advance the read pointer, never past the allocated vertices
    if (hold_left > 0) begin
      hold_left--;
    end else if (presented < allocated && random_below(100) < advance_pct) begin
      presented++;
    end
    read_ptr = 8'(presented);

    if (accepted) begin
      lk_valid = 1'b0;
      present_cycle = -1;
      accepted = 0;
      fetch_command();
    end

    if (rst) begin
      if (reset_left > 0) begin
        reset_left--;
      end else begin
        rst = 1'b0;
        reset_release = cycle;
        ready_after_reset = 0;
        first_ready = cycle;
        response_cycle = -100;
        accept_cycle = -100;
      end
    end else if (want_reset && !outstanding && !lk_valid) begin
      $display("cache_tb: reset after %0d lookups", lookups);
      $fdisplay(log_fd, "X");
      rst = 1'b1;
      reset_left = ResetCycles;
      want_reset = 0;
      allocated = 0;
      presented = 0;
      hold_left = 0;
      read_ptr = '0;
      fetch_command();
    end else if (have_lookup && !lk_valid) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        lk_valid = 1'b1;
        lk_start = next_start[0];
        lk_pre = (random_below(4) == 0);
        lk_slot = 6'(next_slot);
        lk_index = 14'(next_index);
        lk_u = 16'(next_u);
        lk_v = 16'(next_v);
        have_lookup = 0;
      end
    end
  endtask

  // Check what the next rising edge will see
  task automatic check();
    cycle++;

    // Check outputs held low in reset
    if (rst && rst_seen) begin
      if (lk_resp_valid || miss_valid || alloc_blocked || ev_hit || ev_miss)
        fail("output active during reset");
    end
    rst_seen = rst;
    if (rst) begin
      miss_waiting = 0;
      return;
    end

    // Measure the tag sweep after reset
    if (lk_ready && !ready_after_reset) begin
      ready_after_reset = 1;
      first_ready = cycle;
      if (cycle - reset_release > SweepLimit)
        fail($sformatf("lk_ready first high %0d cycles after reset", cycle - reset_release));
    end

    if (lk_valid && present_cycle < 0)
      present_cycle = cycle;

    // Accept a lookup
    if (lk_valid && lk_ready) begin
      if (outstanding)
        fail("lookup accepted while another is open");
      if (cycle - accept_cycle < 3)
        fail($sformatf("lookups accepted %0d cycles apart", cycle - accept_cycle));
      outstanding = 1;
      accepted = 1;
      accept_cycle = cycle;
      start_cycle = max3(present_cycle, response_cycle, first_ready - 1);
      blocked_cycles = 0;
      lookups++;
    end else if (lk_ready && outstanding) begin
      fail("lk_ready high while a lookup is open");
    end

    if (alloc_blocked) begin
      blocked_cycles++;
      stall_cycles++;
      if (!outstanding)
        fail("alloc_blocked without a lookup");
      if (!miss_valid)
        room_stall_cycles++;
    end

    // Check the miss port
    if (miss_waiting) begin
      if (!miss_valid)
        fail("miss_valid dropped without a transfer");
      else if (miss_seq != held_seq || miss_u != held_u || miss_v != held_v || miss_first != held_first)
        fail("miss record changed while waiting");
    end
    if (miss_valid && miss_ready) begin
      if (!ev_miss || !lk_resp_valid)
        fail("miss transfer without ev_miss and a response");
      if (miss_seq != 8'(allocated))
        fail($sformatf("miss_seq %0d, expected %0d", miss_seq, allocated % 256));
      if (allocated - presented >= 128)
        fail($sformatf("allocated %0d ahead of the read pointer", allocated - presented));
      $fdisplay(log_fd, "M %0d %0d %0d %0d", miss_seq, miss_u, miss_v, miss_first);
      allocated++;
    end
    miss_waiting = miss_valid && !miss_ready;
    held_seq = miss_seq;
    held_u = miss_u;
    held_v = miss_v;
    held_first = miss_first;

    // Take a response
    if (lk_resp_valid) begin
      int latency;
      if (!outstanding || accepted)
        fail("response without a lookup");
      if (ev_hit == ev_miss)
        fail("response needs exactly one of ev_hit and ev_miss");
      if (ev_miss && !(miss_valid && miss_ready))
        fail("ev_miss without a miss transfer");
      latency = cycle - start_cycle + 1 - blocked_cycles;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > MaxLatency)
        fail($sformatf("lookup took %0d cycles without a stall", latency));
      $fdisplay(log_fd, "R %0d %0d", lk_resp_seq, ev_hit);
      if (ev_hit) hits++;
      else misses++;
      responses++;
      if (responses % 5000 == 0)
        $display("cache_tb: %0d lookups answered, %0d hits, %0d stall cycles", responses, hits, stall_cycles);
      outstanding = 0;
      response_cycle = cycle;
      idle_cycles = 0;
    end else if (ev_hit || ev_miss) begin
      fail("event pulse without a response");
    end
  endtask

  // Drive on the falling edge and check just before the rising edge
  initial begin
    @(posedge clk);
    forever begin
      @(negedge clk);
      drive();
      #1;
      check();

      // Finish when the stimulus is used up
      if (stim_done && !have_lookup && !want_reset && !outstanding && !lk_valid && !rst) begin
        $display("cache_tb: %0d lookups, %0d hits, %0d misses, %0d stall cycles (%0d on the read pointer), worst latency %0d",
                 lookups, hits, misses, stall_cycles, room_stall_cycles, worst_latency);
        $fclose(log_fd);
        if (errors == 0)
          $display("cache_tb: PASS");
        else
          $display("cache_tb: FAIL with %0d errors", errors);
        $finish;
      end
      idle_cycles++;
      if (idle_cycles > IdleLimit || errors > 20) begin
        fail("no response for too long, or too many errors");
        $display("cache_tb: FAIL with %0d errors", errors);
        $finish;
      end
    end
  end

endmodule
