// Patch input and point store testbench

module input_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;

  always begin
    #556 clk = 1'b1;
    #555 clk = 1'b0;
  end

  // Design under test
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         pause = 1'b0;
  logic         st_wr_valid;
  logic         st_wr_ready;
  logic [5:0]   st_wr_slot;
  logic [3:0]   st_wr_point;
  logic [127:0] st_wr_data;
  logic         q_valid;
  logic         q_ready = 1'b0;
  logic [5:0]   q_slot;
  logic         free_valid = 1'b0;
  logic [5:0]   free_slot = '0;
  logic         ev_framing;
  logic         ev_type;
  logic         ev_cull;
  logic         ev_clamp;
  logic         ev_patch;
  logic [6:0]   slots_used;
  logic         busy;
  logic         rd_valid = 1'b0;
  logic [5:0]   rd_slot = '0;
  logic [1:0]   rd_row = '0;
  logic [511:0] rd_data;

  pe_reset_sync u_reset (
    .clk     (clk),
    .rst_n_in(rst_n),
    .rst     (rst)
  );

  pe_patch_input u_input (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .pause      (pause),
    .st_wr_valid(st_wr_valid),
    .st_wr_ready(st_wr_ready),
    .st_wr_slot (st_wr_slot),
    .st_wr_point(st_wr_point),
    .st_wr_data (st_wr_data),
    .q_valid    (q_valid),
    .q_ready    (q_ready),
    .q_slot     (q_slot),
    .free_valid (free_valid),
    .free_slot  (free_slot),
    .ev_framing (ev_framing),
    .ev_type    (ev_type),
    .ev_cull    (ev_cull),
    .ev_clamp   (ev_clamp),
    .ev_patch   (ev_patch),
    .slots_used (slots_used),
    .busy       (busy)
  );

  pe_point_store u_store (
    .clk     (clk),
    .rst     (rst),
    .wr_valid(st_wr_valid),
    .wr_ready(st_wr_ready),
    .wr_slot (st_wr_slot),
    .wr_point(st_wr_point),
    .wr_data (st_wr_data),
    .rd_valid(rd_valid),
    .rd_slot (rd_slot),
    .rd_row  (rd_row),
    .rd_data (rd_data)
  );

  int errors = 0;
  int seed = 1;

  task automatic fail(input string text);
    errors++;
    $display("input_tb: ERROR at %0t ps: %s", $time, text);
  endtask

  // Event pulse counters
  int seen_framing = 0;
  int seen_type = 0;
  int seen_cull = 0;
  int seen_clamp = 0;
  int seen_patch = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ev_framing)
      seen_framing <= seen_framing + 1;
    if (ev_type)
      seen_type <= seen_type + 1;
    if (ev_cull)
      seen_cull <= seen_cull + 1;
    if (ev_clamp)
      seen_clamp <= seen_clamp + 1;
    if (ev_patch)
      seen_patch <= seen_patch + 1;
  end

  // Fill statistics
  int most_slots = 0;
  int full_cycles = 0;

  always @(posedge clk) begin
    if (int'(slots_used) > most_slots)
      most_slots <= int'(slots_used);
    if (slots_used == 7'd64 && !in_ready)
      full_cycles <= full_cycles + 1;
  end

  // Store writes must never meet a read
  always @(posedge clk) begin
    if (rd_valid && st_wr_valid && st_wr_ready)
      fail("store write accepted during a read");
  end

  // Reference header decode
  typedef struct {
    bit          culled;
    bit          bad_type;
    bit          zero_edge;
    bit          clamp;
    logic [31:0] word0;
    logic [23:0] word1;
  } decoded_t;

  function automatic decoded_t reference_decode(input logic [127:0] header);
    decoded_t result;
    int kind;
    int value [6];
    bit used [6];
    bit single;
    kind = int'(header[7:0]);
    result.bad_type = (kind != 1) && (kind != 2);
    for (int k = 0; k < 6; k++) begin
      value[k] = int'(header[8 + 8 * k +: 8]);
      used[k] = (kind == 1) || (kind == 2 && k != 3 && k != 5);
    end
    result.clamp = 1'b0;
    for (int k = 0; k < 6; k++) begin
      if (used[k] && value[k] > 64) begin
        result.clamp = 1'b1;
        value[k] = 64;
      end
      if (!used[k])
        value[k] = 0;
    end
    result.zero_edge = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (used[k] && value[k] == 0)
        result.zero_edge = 1'b1;
    end
    result.culled = result.bad_type || result.zero_edge;
    for (int k = 4; k < 6; k++) begin
      if (used[k] && value[k] == 0)
        value[k] = 1;
    end
    single = 1'b1;
    for (int k = 0; k < 6; k++) begin
      if (used[k] && value[k] != 1)
        single = 1'b0;
    end
    if (!single && kind == 1) begin
      if (value[4] < 2)
        value[4] = 2;
      if (value[5] < 2)
        value[5] = 2;
    end
    if (!single && kind == 2 && value[4] < 3)
      value[4] = 3;
    result.word0 = {8'(value[3]), 8'(value[2]), 8'(value[1]), 8'(value[0])};
    result.word1 = {8'(kind), 8'(value[5]), 8'(value[4])};
    return result;
  endfunction

  // Expected stream, built from the accepted beats
  typedef struct {
    logic [127:0] point [16];
    int           number;
  } patch_t;

  patch_t expected [$];
  patch_t building;
  bit     model_in_patch = 1'b0;
  bit     model_culled = 1'b0;
  int     model_index = 0;
  int     model_patches = 0;
  logic [31:0] model_word0;
  logic [23:0] model_word1;
  int     want_framing = 0;
  int     want_type = 0;
  int     want_cull = 0;
  int     want_clamp = 0;
  int     want_patch = 0;

  function automatic void model_reset();
    model_in_patch = 1'b0;
    model_index = 0;
  endfunction

  function automatic void model_beat(input logic [127:0] beat);
    decoded_t header;
    if (beat[127]) begin
      if (model_in_patch)
        want_framing++;
      header = reference_decode(beat);
      if (header.clamp)
        want_clamp++;
      if (header.bad_type)
        want_type++;
      else if (header.zero_edge)
        want_cull++;
      else
        want_patch++;
      model_in_patch = 1'b1;
      model_culled = header.culled;
      model_index = 0;
      model_word0 = header.word0;
      model_word1 = header.word1;
    end else if (!model_in_patch) begin
      want_framing++;
    end else begin
      if (model_index == 0)
        building.point[0] = {model_word0, beat[95:0]};
      else if (model_index == 1)
        building.point[1] = {8'd0, model_word1, beat[95:0]};
      else
        building.point[model_index] = beat;
      model_index++;
      if (model_index == 16) begin
        model_in_patch = 1'b0;
        if (!model_culled) begin
          building.number = model_patches;
          model_patches++;
          expected.push_back(building);
        end
      end
    end
  endfunction

  // Beat driver: called at a falling edge, returns at a falling edge after the beat was taken
  int accepted_at = 0;

  task automatic send(input logic [127:0] beat, input int gap = 0);
    in_valid = 1'b0;
    repeat (gap) @(negedge clk);
    in_valid = 1'b1;
    in_data = beat;
    while (!in_ready)
      @(negedge clk);
    accepted_at = cycle + 1;
    model_beat(beat);
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  function automatic logic [127:0] make_header(input int kind, input int e0, input int e1, input int e2,
                                               input int e3, input int i0, input int i1);
    logic [127:0] beat;
    beat = '0;
    beat[127] = 1'b1;
    beat[7:0] = 8'(kind);
    beat[15:8] = 8'(e0);
    beat[23:16] = 8'(e1);
    beat[31:24] = 8'(e2);
    beat[39:32] = 8'(e3);
    beat[47:40] = 8'(i0);
    beat[55:48] = 8'(i1);
    return beat;
  endfunction

  function automatic logic [127:0] make_point(input int patch, input int index);
    logic [127:0] beat;
    beat[31:0] = 32'h3f80_0000 ^ 32'(patch * 256 + index);
    beat[63:32] = 32'h4000_0000 ^ 32'(patch * 4096 + index * 3);
    beat[95:64] = 32'hc040_0000 ^ 32'(patch * 65536 + index * 5);
    beat[126:96] = 31'(patch * 7 + index * 11 + 32'h1234_5000);
    beat[127] = 1'b0;
    return beat;
  endfunction

  int patch_serial = 0;

  task automatic send_patch(input logic [127:0] header, input int gap = 0, input int points = 16);
    send(header, gap);
    for (int p = 0; p < points; p++)
      send(make_point(patch_serial, p), gap);
    patch_serial++;
  endtask

  task automatic send_quad(input int factor, input int gap = 0);
    send_patch(make_header(1, factor, factor, factor, factor, factor, factor), gap);
  endtask

  // Setup stand-in: pops a slot, reads its rows, checks them and frees it
  bit setup_enable = 1'b0;
  int setup_max_delay = 0;
  int setup_budget = -1;
  int setup_done = 0;
  bit setup_active = 1'b0;
  bit live [64];
  int popped [$];
  int lowest_order [$] = '{0, 1, 2, 3, 4, 5, 0, 1, 2};

  initial begin
    for (int s = 0; s < 64; s++)
      live[s] = 1'b0;
  end

  task automatic setup_one();
    int slot;
    patch_t want;
    setup_active = 1'b1;
    q_ready = 1'b1;
    slot = int'(q_slot);
    @(negedge clk);
    q_ready = 1'b0;
    if (live[slot])
      fail($sformatf("slot %0d queued twice", slot));
    live[slot] = 1'b1;
    popped.push_back(slot);
    if (expected.size() == 0) begin
      fail($sformatf("slot %0d queued but no patch expected", slot));
      return;
    end
    want = expected.pop_front();
    for (int row = 0; row < 4; row++) begin
      rd_valid = 1'b1;
      rd_slot = 6'(slot);
      rd_row = 2'(row);
      @(negedge clk);
      rd_valid = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (rd_data[128 * k +: 128] !== want.point[4 * row + k])
          fail($sformatf("patch %0d slot %0d point %0d: read %h, want %h", want.number, slot, 4 * row + k,
                         rd_data[128 * k +: 128], want.point[4 * row + k]));
      end
      repeat ($urandom_range(0, setup_max_delay)) @(negedge clk);
    end
    free_valid = 1'b1;
    free_slot = 6'(slot);
    live[slot] = 1'b0;
    @(negedge clk);
    free_valid = 1'b0;
    setup_done++;
    setup_active = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (setup_enable && q_valid && setup_budget != 0 && !rst) begin
        repeat ($urandom_range(0, setup_max_delay)) @(negedge clk);
        setup_one();
        if (setup_budget > 0)
          setup_budget--;
      end
    end
  end

  // Stall setup now and then during random traffic
  bit random_phase = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (random_phase) begin
        setup_enable = 1'b0;
        idle($urandom_range(300, 1500));
        setup_enable = 1'b1;
        idle($urandom_range(0, 600));
      end
    end
  end

  // Helpers
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic run_setup(input int patches);
    setup_budget = patches;
    setup_enable = 1'b1;
    while (setup_budget != 0)
      idle(1);
    setup_enable = 1'b0;
    setup_budget = -1;
    idle(4);
  endtask

  task automatic drain(input string step);
    int waited;
    waited = 0;
    while ((busy || expected.size() != 0 || q_valid || setup_active) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    idle(4);
    if (expected.size() != 0)
      fail($sformatf("%s: %0d patches never queued", step, expected.size()));
    if (busy)
      fail($sformatf("%s: busy stays high", step));
    if (slots_used != 7'd0)
      fail($sformatf("%s: %0d slots still in use", step, slots_used));
  endtask

  task automatic check_events(input string step);
    idle(3);
    if (seen_framing != want_framing || seen_type != want_type || seen_cull != want_cull ||
        seen_clamp != want_clamp || seen_patch != want_patch)
      fail($sformatf("%s: events framing %0d/%0d type %0d/%0d cull %0d/%0d clamp %0d/%0d patch %0d/%0d", step,
                     seen_framing, want_framing, seen_type, want_type, seen_cull, want_cull, seen_clamp,
                     want_clamp, seen_patch, want_patch));
  endtask

  function automatic logic [63:0] bank_word(input int bank, input int address);
    case (bank)
      0: return u_store.u_bank0.u_ram.mem[address];
      1: return u_store.u_bank1.u_ram.mem[address];
      2: return u_store.u_bank2.u_ram.mem[address];
      3: return u_store.u_bank3.u_ram.mem[address];
      4: return u_store.u_bank4.u_ram.mem[address];
      5: return u_store.u_bank5.u_ram.mem[address];
      6: return u_store.u_bank6.u_ram.mem[address];
      default: return u_store.u_bank7.u_ram.mem[address];
    endcase
  endfunction

  // Reset from a falling edge; returns at the falling edge after the first edge with reset released
  int release_edge = 0;

  task automatic pulse_reset(input int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
    release_edge = cycle + 1;
    model_reset();
    expected.delete();
    @(negedge clk);
  endtask

  // Directed header decode cases with written-out results
  task automatic decode_case(input logic [127:0] header, input bit culled, input logic [31:0] word0,
                             input logic [23:0] word1, input bit clamp);
    decoded_t got;
    got = reference_decode(header);
    if (got.culled != culled || got.clamp != clamp || (!culled && (got.word0 != word0 || got.word1 != word1)))
      fail($sformatf("reference decode of %h: culled %0d clamp %0d words %h %h", header[55:0], got.culled,
                     got.clamp, got.word0, got.word1));
    send_patch(header);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("input_tb: seed %0d", seed);
    void'($urandom(seed));

    // Reset
    rst_n = 1'b0;
    idle(6);
    if (in_ready !== 1'b0)
      fail("patch_in_ready high in reset");
    pulse_reset(1);

    // Plain patches
    $display("input_tb: plain patches");
    setup_enable = 1'b1;
    send_quad(4);
    send_patch(make_header(2, 5, 6, 7, 0, 8, 0));
    send_quad(64, 1);
    drain("plain");
    check_events("plain");

    // Store layout: bank 2k holds {y, x} and bank 2k + 1 holds {flags, z} at 4s + p/4
    $display("input_tb: store layout");
    setup_enable = 1'b0;
    send_quad(3);
    idle(30);
    for (int p = 0; p < 16; p++) begin
      logic [127:0] want;
      want = expected[0].point[p];
      if (bank_word(2 * (p % 4), p / 4) !== want[63:0] || bank_word(2 * (p % 4) + 1, p / 4) !== want[127:64])
        fail($sformatf("point %0d of slot 0 not at its bank address", p));
    end
    setup_enable = 1'b1;
    drain("layout");

    // Header decode
    $display("input_tb: header decode, clamp, cull, inside factors");
    decode_case(make_header(1, 4, 5, 6, 7, 8, 9), 0, 32'h07060504, 24'h010908, 0);
    decode_case(make_header(1, 200, 64, 65, 1, 0, 0), 0, 32'h01404040, 24'h010202, 1);
    decode_case(make_header(1, 1, 1, 1, 1, 0, 0), 0, 32'h01010101, 24'h010101, 0);
    decode_case(make_header(1, 1, 1, 1, 1, 1, 1), 0, 32'h01010101, 24'h010101, 0);
    decode_case(make_header(1, 1, 1, 1, 1, 1, 5), 0, 32'h01010101, 24'h010502, 0);
    decode_case(make_header(1, 2, 1, 1, 1, 0, 1), 0, 32'h01010102, 24'h010202, 0);
    decode_case(make_header(1, 64, 64, 64, 64, 255, 128), 0, 32'h40404040, 24'h014040, 1);
    decode_case(make_header(2, 1, 1, 1, 99, 0, 77), 0, 32'h00010101, 24'h020001, 0);
    decode_case(make_header(2, 3, 1, 1, 0, 2, 0), 0, 32'h00010103, 24'h020003, 0);
    decode_case(make_header(2, 1, 1, 1, 0, 2, 0), 0, 32'h00010101, 24'h020003, 0);
    decode_case(make_header(2, 70, 2, 2, 200, 200, 200), 0, 32'h00020240, 24'h020040, 1);
    decode_case(make_header(2, 1, 1, 1, 0, 4, 0), 0, 32'h00010101, 24'h020004, 0);
    decode_case(make_header(1, 0, 3, 3, 3, 3, 3), 1, '0, '0, 0);
    decode_case(make_header(1, 3, 3, 3, 0, 3, 3), 1, '0, '0, 0);
    decode_case(make_header(1, 3, 3, 0, 99, 3, 3), 1, '0, '0, 1);
    decode_case(make_header(2, 3, 3, 0, 3, 3, 3), 1, '0, '0, 0);
    decode_case(make_header(0, 3, 3, 3, 3, 3, 3), 1, '0, '0, 0);
    decode_case(make_header(3, 3, 3, 3, 3, 3, 3), 1, '0, '0, 0);
    decode_case(make_header(129, 3, 3, 3, 3, 3, 3), 1, '0, '0, 0);
    decode_case(make_header(255, 99, 3, 3, 3, 3, 3), 1, '0, '0, 0);
    decode_case(make_header(1, 2, 3, 4, 5, 6, 7) | {1'b0, 71'h7a_5a5a_5a5a_5a5a_5a5a, 56'd0}, 0, 32'h05040302,
                24'h010706, 0);
    drain("decode");
    check_events("decode");

    // Culled patches take no slot
    $display("input_tb: 70 culled patches, then a normal one");
    setup_enable = 1'b0;
    for (int n = 0; n < 70; n++)
      send_patch(make_header((n % 2 == 1) ? 1 : 2, 0, 5, 5, 5, 5, 5));
    idle(10);
    if (slots_used != 7'd0 || q_valid)
      fail("culled patches took a slot");
    send_quad(2);
    idle(30);
    if (slots_used != 7'd1 || !q_valid || q_slot != 6'd0)
      fail("normal patch after culled ones not in slot 0");
    setup_enable = 1'b1;
    drain("cull");
    check_events("cull");

    // Framing
    $display("input_tb: framing errors and resynchronization");
    setup_enable = 1'b0;
    send(make_point(99, 0));
    send(make_point(99, 1));
    send_quad(5);
    send_patch(make_header(1, 6, 6, 6, 6, 6, 6), 0, 9);
    idle(10);
    if (slots_used != 7'd2)
      fail($sformatf("partial patch: %0d slots in use, want 2", slots_used));
    send_quad(7);
    idle(30);
    if (slots_used != 7'd2)
      fail($sformatf("after the cut: %0d slots in use, want 2", slots_used));
    send_patch(make_header(2, 9, 9, 9, 0, 9, 0), 0, 3);
    send_patch(make_header(2, 0, 9, 9, 0, 9, 0), 0, 4);
    send_quad(8);
    idle(30);
    if (slots_used != 7'd3)
      fail($sformatf("after the second cut: %0d slots in use, want 3", slots_used));
    setup_enable = 1'b1;
    drain("framing");
    check_events("framing");

    // Lowest free slot
    $display("input_tb: lowest free slot");
    setup_enable = 1'b0;
    popped.delete();
    for (int n = 0; n < 6; n++)
      send_quad(2 + n);
    idle(30);
    run_setup(3);
    send_quad(9);
    send_quad(10);
    idle(30);
    run_setup(3);
    send_quad(11);
    idle(30);
    setup_enable = 1'b1;
    drain("lowest");
    check_events("lowest");
    if ($sformatf("%p", popped) != $sformatf("%p", lowest_order))
      fail($sformatf("slots taken in order %p, want %p", popped, lowest_order));

    // Fill all slots with setup stalled
    $display("input_tb: 64 patches fill the store, the 65th header waits");
    setup_enable = 1'b0;
    for (int n = 0; n < 64; n++)
      send_quad(2 + n % 5);
    idle(30);
    if (slots_used != 7'd64)
      fail($sformatf("%0d slots in use after 64 patches", slots_used));
    if (in_ready)
      fail("patch_in_ready high with every slot in use");
    in_valid = 1'b1;
    in_data = make_header(1, 3, 3, 3, 3, 3, 3);
    for (int n = 0; n < 200; n++) begin
      @(negedge clk);
      if (in_ready)
        fail("patch_in_ready rose with every slot in use");
    end
    in_valid = 1'b0;
    run_setup(1);
    send_quad(3);
    idle(30);
    if (slots_used != 7'd64)
      fail($sformatf("%0d slots in use after the 65th patch", slots_used));
    setup_budget = -1;
    setup_enable = 1'b1;
    drain("full");
    check_events("full");

    // Pause
    $display("input_tb: pause");
    fork
      send_quad(4);
      begin
        idle(6);
        pause = 1'b1;
        idle(1);
        for (int n = 0; n < 40; n++) begin
          if (in_ready)
            fail("patch_in_ready high while paused");
          idle(1);
        end
        pause = 1'b0;
      end
    join
    drain("pause");
    check_events("pause");

    // Reset in mid-patch; the first beat goes in exactly the first cycle that takes one
    $display("input_tb: reset in mid-patch");
    setup_enable = 1'b0;
    send_quad(6);
    send_patch(make_header(1, 5, 5, 5, 5, 5, 5), 0, 7);
    pulse_reset(3);
    want_framing = seen_framing;
    want_type = seen_type;
    want_cull = seen_cull;
    want_clamp = seen_clamp;
    want_patch = seen_patch;
    if (slots_used != 7'd0 || q_valid)
      fail("slots or queue survive the reset");
    send(make_point(500, 7));
    if (accepted_at != release_edge + 3)
      fail($sformatf("first beat after reset taken at edge E0 + %0d, want E0 + 3", accepted_at - release_edge));
    for (int p = 8; p < 16; p++)
      send(make_point(500, p));
    send_quad(5);
    idle(30);
    if (slots_used != 7'd1 || q_slot != 6'd0)
      fail("patch after reset not in slot 0");
    setup_enable = 1'b1;
    drain("reset");
    check_events("reset");

    // A beat held across the release is taken at edge E0 + 3
    $display("input_tb: beat held across the reset release");
    rst_n = 1'b0;
    idle(4);
    in_valid = 1'b1;
    in_data = make_header(1, 2, 2, 2, 2, 2, 2);
    idle(2);
    rst_n = 1'b1;
    release_edge = cycle + 1;
    model_reset();
    for (int n = 0; n < 3; n++) begin
      @(negedge clk);
      if (n < 2 && in_ready)
        fail($sformatf("patch_in_ready high after edge E0 + %0d", n));
      if (n == 2 && !in_ready)
        fail("patch_in_ready low after edge E0 + 2");
    end
    want_framing = seen_framing;
    want_type = seen_type;
    want_cull = seen_cull;
    want_clamp = seen_clamp;
    want_patch = seen_patch;
    model_beat(in_data);
    @(negedge clk);
    in_valid = 1'b0;
    for (int p = 0; p < 16; p++)
      send(make_point(600, p));
    drain("release");
    check_events("release");

    // Random traffic
    $display("input_tb: random traffic");
    most_slots = 0;
    full_cycles = 0;
    setup_max_delay = 6;
    random_phase = 1'b1;
    for (int n = 0; n < 600; n++) begin
      int choice;
      int gap;
      choice = $urandom_range(0, 99);
      gap = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 3) : 0;
      if (choice < 55)
        send_patch(make_header(1, $urandom_range(1, 80), $urandom_range(1, 70), $urandom_range(1, 66),
                               $urandom_range(1, 64), $urandom_range(0, 70), $urandom_range(0, 3)), gap);
      else if (choice < 85)
        send_patch(make_header(2, $urandom_range(1, 3), $urandom_range(1, 2), $urandom_range(1, 65),
                               $urandom_range(0, 255), $urandom_range(0, 4), $urandom_range(0, 255)), gap);
      else if (choice < 90)
        send_patch(make_header($urandom_range(0, 4), $urandom_range(0, 3), $urandom_range(0, 3),
                               $urandom_range(0, 3), $urandom_range(0, 3), 1, 1), gap);
      else if (choice < 95)
        send_patch(make_header(1, 4, 4, 4, 4, 4, 4), gap, $urandom_range(0, 15));
      else
        send(make_point(700, n), gap);
    end
    send_quad(3);
    random_phase = 1'b0;
    setup_enable = 1'b1;
    drain("random");
    check_events("random");
    $display("input_tb: %0d patches checked, %0d framing, %0d culled by type, %0d culled by edge, %0d clamped",
             model_patches, want_framing, want_type, want_cull, want_clamp);
    $display("input_tb: random traffic reached %0d slots in use, %0d cycles held off with all slots in use",
             most_slots, full_cycles);

    if (errors != 0)
      $fatal(1, "input_tb: FAIL with %0d errors", errors);
    $display("input_tb: PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "input_tb: FAIL, timeout");
  end
endmodule
