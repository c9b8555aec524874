// Ring node and core register testbench

module ring_tb;
  localparam logic [3:0] NODE = 4'd6;
  localparam int LANES = 3;
  localparam int CORE_HIGH = 556;
  localparam int CORE_LOW = 555;
  localparam int RING_HALF = 5000;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst;
  logic ring_rst;
  int   seed = 1;
  int   ring_offset = 0;

  // Clocks: 1.111 ns and 10 ns, so the phase drifts by 1 ps per ring cycle
  always begin
    #CORE_HIGH core_clk = 1'b1;
    #CORE_LOW core_clk = 1'b0;
  end

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("ring_tb: seed %0d", seed);
    void'($urandom(seed));
    ring_offset = $urandom_range(0, 9999);
    #ring_offset;
    forever begin
      #RING_HALF ring_clk = 1'b1;
      #RING_HALF ring_clk = 1'b0;
    end
  end

  pe_reset_sync u_core_reset (
    .clk     (core_clk),
    .rst_n_in(core_rst_n),
    .rst     (core_rst)
  );

  pe_reset_sync u_ring_reset (
    .clk     (ring_clk),
    .rst_n_in(ring_rst_n),
    .rst     (ring_rst)
  );

  // Design under test
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_frame = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_frame;
  logic        req;
  logic [7:0]  addr;
  logic        write;
  logic [31:0] wdata;
  logic        ack;
  logic [31:0] rdata;
  logic        err;
  logic        ring_hold;
  logic        core_hold;
  logic        ring_hold_seen;
  logic        core_hold_seen;
  logic        ev_framing = 1'b0;
  logic        ev_type = 1'b0;
  logic        ev_cull = 1'b0;
  logic        ev_clamp = 1'b0;
  logic        ev_patch = 1'b0;
  logic        ev_vertex = 1'b0;
  logic        ev_triangle = 1'b0;
  logic        ev_hit = 1'b0;
  logic        ev_miss = 1'b0;
  logic [6:0]  slots_used = 7'd0;
  logic        busy = 1'b0;
  logic        pause;

  pe_ring_node u_ring (
    .clk           (ring_clk),
    .rst           (ring_rst),
    .ring_in_valid (ring_in_valid),
    .ring_in_frame (ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .node_id       (NODE),
    .req           (req),
    .addr          (addr),
    .write         (write),
    .wdata         (wdata),
    .ack           (ack),
    .rdata         (rdata),
    .err           (err),
    .ring_hold     (ring_hold),
    .core_hold     (core_hold),
    .ring_hold_seen(ring_hold_seen),
    .core_hold_seen(core_hold_seen)
  );

  pe_core_regs #(.LANES(LANES)) u_core (
    .clk           (core_clk),
    .rst           (core_rst),
    .req           (req),
    .addr          (addr),
    .write         (write),
    .wdata         (wdata),
    .ack           (ack),
    .rdata         (rdata),
    .err           (err),
    .core_hold     (core_hold),
    .ring_hold     (ring_hold),
    .core_hold_seen(core_hold_seen),
    .ring_hold_seen(ring_hold_seen),
    .ev_framing    (ev_framing),
    .ev_type       (ev_type),
    .ev_cull       (ev_cull),
    .ev_clamp      (ev_clamp),
    .ev_patch      (ev_patch),
    .ev_vertex     (ev_vertex),
    .ev_triangle   (ev_triangle),
    .ev_hit        (ev_hit),
    .ev_miss       (ev_miss),
    .slots_used    (slots_used),
    .busy          (busy),
    .pause         (pause)
  );

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ring_tb: ERROR at %0t ps: %s", $time, text);
  endfunction

  // Edge counters and reset times
  int     ring_edge = 0;
  int     core_edge = 0;
  longint core_reset_time = -1;
  longint ring_reset_time = -1;

  always @(posedge ring_clk)
    ring_edge <= ring_edge + 1;

  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  always @(negedge core_rst_n)
    core_reset_time = $time;

  always @(negedge ring_rst_n)
    ring_reset_time = $time;

  // Core event model
  int          event_rate = 0;
  bit          error_events = 1'b0;
  logic [31:0] count_patches = 0;
  logic [31:0] count_vertices = 0;
  logic [31:0] count_triangles = 0;
  logic [31:0] count_hits = 0;
  logic [31:0] count_misses = 0;
  logic [31:0] count_culled = 0;
  logic [3:0]  model_error = 0;

  always @(negedge core_clk) begin
    ev_patch = event_rate > 0 && $urandom_range(0, 99) < event_rate;
    ev_vertex = event_rate > 0 && $urandom_range(0, 99) < event_rate;
    ev_triangle = event_rate > 0 && $urandom_range(0, 99) < event_rate;
    ev_hit = event_rate > 0 && $urandom_range(0, 99) < event_rate;
    ev_miss = event_rate > 0 && $urandom_range(0, 99) < event_rate;
    ev_type = error_events && $urandom_range(0, 99) < event_rate;
    ev_cull = error_events && $urandom_range(0, 99) < event_rate;
    ev_framing = error_events && $urandom_range(0, 99) < event_rate;
    ev_clamp = error_events && $urandom_range(0, 99) < event_rate;
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      count_patches <= 0;
      count_vertices <= 0;
      count_triangles <= 0;
      count_hits <= 0;
      count_misses <= 0;
      count_culled <= 0;
      model_error <= 0;
    end else begin
      count_patches <= count_patches + 32'(ev_patch);
      count_vertices <= count_vertices + 32'(ev_vertex);
      count_triangles <= count_triangles + 32'(ev_triangle);
      count_hits <= count_hits + 32'(ev_hit);
      count_misses <= count_misses + 32'(ev_miss);
      count_culled <= count_culled + 32'(ev_type | ev_cull);
      if (ev_clamp || ev_cull || ev_type || ev_framing)
        model_error <= model_error | {ev_clamp, ev_cull, ev_type, ev_framing};
    end
  end

  function automatic logic [31:0] counter_value(input int address);
    case (address)
      4: return count_patches;
      5: return count_vertices;
      6: return count_triangles;
      7: return count_hits;
      8: return count_misses;
      default: return count_culled;
    endcase
  endfunction

  // Core performs, logged by request tag
  typedef struct {
    longint when;
    int     tag;
  } perform_t;

  perform_t performs [$];

  always @(posedge core_clk) begin
    if (u_core.perform && !core_rst)
      performs.push_back('{$time, int'(wdata)});
  end

  // Requests issued and their outcome
  typedef enum {
    IN_PLACE,
    ANSWERED,
    CUT_BY_CORE,
    LOST_BY_RING
  } outcome_t;

  typedef struct {
    int       tag;
    int       address;
    bit       is_write;
    outcome_t outcome;
    bit       error;
    longint   started;
    longint   cut_at;
  } request_t;

  request_t requests [$];

  // Model of the registers
  bit          pause_known = 1'b1;
  bit          model_pause = 1'b0;
  logic [31:0] model_scratch = 0;
  int          next_tag = 1;

  // Ring master: one item per ring cycle, checked one cycle later
  typedef struct {
    bit          valid;
    logic [47:0] frame;
  } item_t;

  item_t  to_send [$];
  item_t  last_item;
  bit     last_taken = 1'b0;
  bit     last_core_ready = 1'b0;
  bit     last_node_idle = 1'b0;
  bit     outstanding = 1'b0;
  int     outstanding_index = 0;
  logic [31:0] outstanding_low = 0;
  bit     outstanding_cut = 1'b0;
  int     responses = 0;
  int     in_place_errors = 0;
  int     forwarded = 0;
  int     removed = 0;
  int     last_accept_edge = -1;
  int     last_error_edge = -1;
  int     quiet_edges = 0;
  bit     strict_accept = 1'b0;
  int     last_response_edge = 0;
  longint last_drive_time = 0;
  logic [31:0] drive_counts [4:9];
  longint core_rst_rise_time = -1;
  int     id_edges [$];

  function automatic logic [47:0] request_frame(input logic [3:0] node, input bit is_write, input int address,
                                                input logic [31:0] data);
    return {node, 1'b0, is_write, 2'b00, 8'(address), data};
  endfunction

  function automatic logic [47:0] response_frame(input bit error, input int address, input logic [31:0] data);
    return {NODE, 1'b1, error, 2'b00, 8'(address), error ? 32'd0 : data};
  endfunction

  // Request data carries a unique tag above the low four bits
  function automatic logic [31:0] tag_data(input logic [3:0] low);
    next_tag++;
    return {28'(next_tag), low};
  endfunction

  function automatic bit is_core_address(input int address);
    return address >= 1 && address <= 9;
  endfunction

  function automatic bit is_core_writable(input int address);
    return address == 1 || address == 3;
  endfunction

  // Check the response to a finished core access
  function automatic void check_core_response(input logic [47:0] frame);
    request_t entry;
    logic [31:0] want;
    bit          range_ok;
    entry = requests[outstanding_index];
    responses++;
    if (frame[47:44] != NODE || frame[41:40] != 2'b00 || frame[39:32] != 8'(entry.address))
      fail($sformatf("response %h does not match request to 0x%02h", frame, entry.address));
    if (frame[42]) begin
      requests[outstanding_index].outcome = CUT_BY_CORE;
      requests[outstanding_index].error = 1'b1;
      if (!outstanding_cut)
        fail($sformatf("error response to 0x%02h without a core reset", entry.address));
      if (frame[31:0] != 32'd0)
        fail("error response carries data");
      return;
    end
    requests[outstanding_index].outcome = outstanding_cut ? CUT_BY_CORE : ANSWERED;
    if (entry.is_write) begin
      if (frame[31:0] != 32'(entry.tag))
        fail($sformatf("write response data %h, want %h", frame[31:0], entry.tag));
      if (entry.address == 1) begin
        model_pause = outstanding_cut ? 1'b0 : entry.tag[0];
        pause_known = 1'b1;
      end
      if (entry.address == 3 && !outstanding_cut)
        model_error = model_error & ~4'(entry.tag);
      return;
    end
    case (entry.address)
      1: begin
        if (pause_known && !outstanding_cut && frame[31:0] != {31'd0, model_pause})
          fail($sformatf("CONTROL read %h, want %0d", frame[31:0], model_pause));
      end
      2: begin
        if (frame[31:0] != {16'd0, 4'(LANES), 3'd0, busy, 1'b0, slots_used})
          fail($sformatf("STATUS read %h, want %h", frame[31:0], {16'd0, 4'(LANES), 3'd0, busy, 1'b0, slots_used}));
      end
      3: begin
        if (!outstanding_cut && error_events == 1'b0 && frame[31:0] != {28'd0, model_error})
          fail($sformatf("ERROR read %h, want %h", frame[31:0], model_error));
      end
      default: begin
        want = counter_value(entry.address);
        range_ok = frame[31:0] >= outstanding_low && frame[31:0] <= want;
        if (!outstanding_cut && !range_ok)
          fail($sformatf("counter 0x%02h read %0d, outside %0d..%0d", entry.address, frame[31:0],
                         outstanding_low, want));
      end
    endcase
  endfunction

  // Check the output for the item sent one cycle earlier
  function automatic void check_output();
    logic [3:0]  node;
    logic [1:0]  kind;
    int          address;
    logic [31:0] data;
    bit          for_us;
    logic [47:0] want;
    node = last_item.frame[47:44];
    kind = last_item.frame[43:42];
    address = int'(last_item.frame[39:32]);
    data = last_item.frame[31:0];
    for_us = last_item.valid && !kind[1] && node == NODE;

    if (!last_taken) begin
      if (ring_out_valid)
        fail("frame out while the ring node is in reset");
      return;
    end

    if (!last_item.valid) begin
      if (ring_out_valid) begin
        if (!outstanding)
          fail($sformatf("unexpected frame %h in an empty cycle", ring_out_frame));
        else begin
          check_core_response(ring_out_frame);
          outstanding = 1'b0;
          last_response_edge = ring_edge;
        end
      end else if (outstanding && longint'(ring_edge) - requests[outstanding_index].started > 12 && !outstanding_cut)
        fail("core response not inserted in an empty cycle");
      return;
    end

    if (!for_us) begin
      forwarded++;
      if (!ring_out_valid || ring_out_frame != last_item.frame)
        fail($sformatf("frame %h not forwarded unchanged", last_item.frame));
      return;
    end

    // Ring-side registers
    if (address == 0 || address == 15 || !is_core_address(address) ||
        (kind[0] && !is_core_writable(address))) begin
      if (address == 0 && !kind[0])
        want = response_frame(1'b0, 0, 32'h5045_0001);
      else if (address == 15) begin
        want = response_frame(1'b0, 15, kind[0] ? data : model_scratch);
        if (kind[0])
          model_scratch = data;
      end else
        want = response_frame(1'b1, address, 0);
      if (!ring_out_valid || ring_out_frame != want)
        fail($sformatf("request %h answered %0d %h, want %h", last_item.frame, ring_out_valid, ring_out_frame,
                       want));
      if (address == 0 && !kind[0])
        id_edges.push_back(ring_edge);
      requests.push_back('{int'(data), address, kind[0], IN_PLACE, want[42], longint'(ring_edge), 0});
      return;
    end

    // Core-side registers
    if (ring_out_valid) begin
      want = response_frame(1'b1, address, 0);
      in_place_errors++;
      last_error_edge = ring_edge;
      if (ring_out_frame != want)
        fail($sformatf("busy request %h answered %h, want %h", last_item.frame, ring_out_frame, want));
      if (last_core_ready && last_node_idle)
        fail($sformatf("request %h refused by an idle node", last_item.frame));
      if (strict_accept && !outstanding && quiet_edges > 30 && ring_edge - last_response_edge > 5)
        fail($sformatf("request %h refused long after every reset", last_item.frame));
      requests.push_back('{int'(data), address, kind[0], IN_PLACE, 1'b1, longint'(ring_edge), 0});
    end else begin
      removed++;
      last_accept_edge = ring_edge;
      if (outstanding)
        fail($sformatf("request %h taken while another core access is open", last_item.frame));
      if (!last_core_ready)
        fail($sformatf("request %h taken while the core side is held", last_item.frame));
      requests.push_back('{int'(data), address, kind[0], ANSWERED, 1'b0, longint'(ring_edge), 0});
      outstanding = 1'b1;
      outstanding_index = requests.size() - 1;
      outstanding_cut = 1'b0;
      if (core_rst_rise_time > last_drive_time - 40000) begin
        outstanding_cut = 1'b1;
        requests[outstanding_index].cut_at = core_rst_rise_time;
      end else if (!core_rst_n || core_rst) begin
        outstanding_cut = 1'b1;
        requests[outstanding_index].cut_at = $time + 100000;
      end
      outstanding_low = is_core_address(address) && address >= 4 ? drive_counts[address] : 0;
    end
  endfunction

  always @(negedge ring_clk) begin
    item_t next;
    check_output();
    if (ring_reset_pending)
      apply_ring_reset();
    if (ring_rst || core_rst || !core_rst_n || !ring_rst_n)
      quiet_edges = 0;
    else
      quiet_edges++;
    if (to_send.size() != 0)
      next = to_send.pop_front();
    else
      next = '{1'b0, 48'd0};
    ring_in_valid = next.valid;
    ring_in_frame = next.valid ? next.frame : 48'hdead_beef_0000;
    last_item = next;
    last_drive_time = $time;
    for (int a = 4; a <= 9; a++)
      drive_counts[a] = counter_value(a);
    last_taken = !ring_rst;
    last_core_ready = u_ring.core_ready;
    last_node_idle = u_ring.node_idle;
  end

  // Resets cut or lose the open access
  always @(posedge core_rst) begin
    core_rst_rise_time = $time;
    if (outstanding) begin
      outstanding_cut = 1'b1;
      requests[outstanding_index].cut_at = $time;
    end
    model_pause = 1'b0;
    pause_known = 1'b1;
  end

  // The node still works at the edge where its reset rises, so apply a ring reset after that edge's output
  bit     ring_reset_pending = 1'b0;
  longint ring_reset_rise_time = 0;

  always @(posedge ring_rst) begin
    ring_reset_pending = 1'b1;
    ring_reset_rise_time = $time;
  end

  function automatic void apply_ring_reset();
    if (outstanding) begin
      outstanding = 1'b0;
      requests[outstanding_index].outcome = LOST_BY_RING;
      requests[outstanding_index].cut_at = ring_reset_rise_time;
      if (requests[outstanding_index].address == 1 && requests[outstanding_index].is_write)
        pause_known = 1'b0;
    end
    model_scratch = 0;
    ring_reset_pending = 1'b0;
  endfunction

  // Sequencing helpers, acting 100 ps after a falling ring edge
  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
    #100;
  endtask

  task automatic push(input bit valid, input logic [47:0] frame);
    to_send.push_back('{valid, frame});
  endtask

  task automatic flush();
    while (to_send.size() != 0)
      ring_wait(1);
    ring_wait(1);
  endtask

  task automatic access(input bit is_write, input int address, input logic [31:0] data = 0);
    data = tag_data(is_write ? data[3:0] : 4'd0);
    push(1'b1, request_frame(NODE, is_write, address, data));
    flush();
  endtask

  task automatic settle();
    int waited;
    ring_wait(2);
    waited = 0;
    while ((outstanding || to_send.size() != 0) && waited < 200) begin
      ring_wait(1);
      waited++;
    end
    if (outstanding)
      fail("core access never answered");
    ring_wait(4);
  endtask

  task automatic core_access(input bit is_write, input int address, input logic [31:0] data = 0);
    int tries;
    tries = 0;
    do begin
      access(is_write, address, data);
      tries++;
      if (requests[$].outcome == IN_PLACE)
        ring_wait(3);
    end while (requests[$].outcome == IN_PLACE && tries < 40);
    if (requests[$].outcome == IN_PLACE)
      fail($sformatf("core access to 0x%02h never taken", address));
    settle();
  endtask

  task automatic expect_read(input int address);
    int count_before;
    count_before = responses;
    core_access(1'b0, address);
    if (responses != count_before + 1)
      fail($sformatf("no response to the read of 0x%02h", address));
  endtask

  // Resets; each returns 100 ps after a falling ring edge
  int release_edge = 0;

  task automatic reset_core(input int picoseconds);
    core_rst_n = 1'b0;
    #picoseconds;
    core_rst_n = 1'b1;
    release_edge = ring_edge;
  endtask

  task automatic reset_ring(input int cycles);
    ring_rst_n = 1'b0;
    ring_wait(cycles);
    ring_rst_n = 1'b1;
    release_edge = ring_edge + 1;
  endtask

  // Offer a core read in every ring cycle and note the first one taken
  int first_access_min [4];
  int first_access_max [4];

  task automatic first_access_after(input int which);
    int taken_edge;
    taken_edge = -1;
    for (int attempt = 0; attempt < 3 && taken_edge < 0; attempt++) begin
      last_accept_edge = -1;
      for (int n = 0; n < 40 && last_accept_edge < 0; n++) begin
        push(1'b1, request_frame(NODE, 1'b0, 2, tag_data(0)));
        ring_wait(1);
      end
      to_send.delete();
      settle();
      if (last_accept_edge >= 0 && requests[outstanding_index].outcome == ANSWERED)
        taken_edge = last_accept_edge;
    end
    if (taken_edge < 0)
      fail("no core access answered within 40 ring cycles of a reset");
    else begin
      if (taken_edge - release_edge < first_access_min[which])
        first_access_min[which] = taken_edge - release_edge;
      if (taken_edge - release_edge > first_access_max[which])
        first_access_max[which] = taken_edge - release_edge;
    end
    settle();
  endtask

  // Every request performed at most once, and never after the reset that cut it
  task automatic check_performs();
    int count [int];
    longint first [int];
    foreach (performs[i]) begin
      if (!count.exists(performs[i].tag)) begin
        count[performs[i].tag] = 0;
        first[performs[i].tag] = performs[i].when;
      end
      count[performs[i].tag]++;
    end
    foreach (requests[i]) begin
      int n;
      n = count.exists(requests[i].tag) ? count[requests[i].tag] : 0;
      case (requests[i].outcome)
        IN_PLACE: begin
          if (n != 0)
            fail($sformatf("request tag %0d answered in place but performed %0d times", requests[i].tag, n));
        end
        ANSWERED: begin
          if (n != 1)
            fail($sformatf("request tag %0d to 0x%02h performed %0d times", requests[i].tag,
                           requests[i].address, n));
        end
        CUT_BY_CORE: begin
          if (n > 1)
            fail($sformatf("request tag %0d cut by a core reset performed %0d times", requests[i].tag, n));
          if (n == 1 && first[requests[i].tag] > requests[i].cut_at)
            fail($sformatf("request tag %0d performed after the core reset", requests[i].tag));
        end
        default: begin
          if (n > 1)
            fail($sformatf("request tag %0d lost by a ring reset performed %0d times", requests[i].tag, n));
          if (n == 1 && first[requests[i].tag] > requests[i].cut_at + 20000)
            fail($sformatf("request tag %0d performed after the ring reset", requests[i].tag));
        end
      endcase
    end
  endtask

  int cut_errors = 0;
  int cut_answered = 0;
  int lost = 0;

  initial begin
    int count_before;
    first_access_min = '{1000, 1000, 1000, 1000};
    first_access_max = '{-1, -1, -1, -1};

    // Power-on reset of both domains
    #30000;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_wait(12);
    strict_accept = 1'b1;

    // Ring-side registers and forwarding
    $display("ring_tb: ring-side registers, errors and forwarding");
    access(1'b0, 0);
    access(1'b1, 0, 32'h1234_5678);
    access(1'b1, 15, 32'hcafe_f00d);
    access(1'b0, 15);
    access(1'b0, 10);
    access(1'b0, 16);
    access(1'b1, 255, 32'h1);
    for (int n = 0; n < 32; n++) begin
      logic [3:0] node;
      node = 4'(n);
      push(1'b1, {node, 2'(n / 16 + (node == NODE ? 2 : 0)), 2'(n), 8'(n * 7), 32'(n * 32'h0101_0101)});
      push(1'b1, {NODE, 1'b1, n[0], 2'(n), 8'(n), 32'(~n)});
    end
    flush();
    access(1'b0, 15);

    // Core-side registers
    $display("ring_tb: core-side registers");
    slots_used = 7'd45;
    busy = 1'b1;
    expect_read(2);
    slots_used = 7'd64;
    busy = 1'b0;
    expect_read(2);
    core_access(1'b1, 1, 32'h0000_0001);
    if (pause !== 1'b1)
      fail("CONTROL write did not set pause");
    expect_read(1);
    core_access(1'b1, 1, 32'hffff_fff0);
    if (pause !== 1'b0)
      fail("CONTROL write did not clear pause");
    expect_read(1);
    for (int a = 2; a <= 9; a++) begin
      if (a != 3) begin
        count_before = responses;
        access(1'b1, a, 32'h1);
        if (responses != count_before || requests[$].outcome != IN_PLACE || !requests[$].error)
          fail($sformatf("write to read-only 0x%02h not refused in place", a));
      end
    end
    for (int a = 4; a <= 9; a++)
      expect_read(a);

    // Counters and error bits
    $display("ring_tb: counters, error bits and write-one-to-clear");
    event_rate = 30;
    error_events = 1'b1;
    ring_wait(20);
    event_rate = 0;
    error_events = 1'b0;
    ring_wait(2);
    if (model_error != 4'hf || count_culled == 0 || count_patches == 0)
      fail("events did not reach every error bit and counter");
    for (int a = 3; a <= 9; a++)
      expect_read(a);
    core_access(1'b1, 3, 32'h0000_0005);
    expect_read(3);
    core_access(1'b1, 3, 32'hffff_fffa);
    expect_read(3);
    if (model_error != 4'h0)
      fail("error bits not cleared");

    // Busy node
    $display("ring_tb: busy node, forwarding during an access, response in the first empty cycle");
    count_before = in_place_errors;
    for (int n = 0; n < 20; n++) begin
      push(1'b1, request_frame(NODE, 1'b0, 5 + n % 4, tag_data(0)));
      push(1'b1, request_frame(NODE ^ 4'd1, 1'b1, 1, 32'(n)));
    end
    push(1'b0, '0);
    push(1'b1, request_frame(NODE, 1'b0, 0, 0));
    flush();
    settle();
    if (in_place_errors - count_before != 19)
      fail($sformatf("%0d busy errors while an access was open, want 19", in_place_errors - count_before));

    // Ring accesses during a core reset
    $display("ring_tb: ring accesses during a long core reset");
    for (int n = 0; n < 20; n++) begin
      core_rst_n = 1'b0;
      ring_wait(3);
      for (int k = 0; k < 4; k++) begin
        count_before = in_place_errors;
        access(1'b0, 2 + k % 3);
        if (in_place_errors != count_before + 1)
          fail("core read during a core reset not refused");
        access(1'b0, 15);
      end
      #(n * 503);
      core_rst_n = 1'b1;
      release_edge = ring_edge;
      first_access_after(0);
    end

    // Short core reset with the node idle
    $display("ring_tb: 5 ns core resets with the node idle");
    for (int n = 0; n < 30; n++) begin
      #(n * 331);
      reset_core(5000);
      first_access_after(1);
    end

    // Short core reset in the middle of a core access
    $display("ring_tb: 5 ns core resets during core accesses");
    for (int n = 0; n < 60; n++) begin
      core_access(1'b1, 1, 32'h0000_0001);
      push(1'b1, request_frame(NODE, 1'b1, 1, tag_data(1)));
      ring_wait(1);
      #(n * 431 % 25000);
      reset_core(5000);
      settle();
      if (requests[$].outcome == CUT_BY_CORE && requests[$].error)
        cut_errors++;
      else if (requests[$].outcome == IN_PLACE)
        fail("access refused by an idle node");
      else
        cut_answered++;
      ring_wait(10);
      expect_read(1);
      if (pause !== 1'b0)
        fail("pause set after the core reset");
    end
    $display("ring_tb: of 60 accesses met by a core reset %0d got an error, %0d had finished", cut_errors,
             cut_answered);
    if (cut_errors < 20)
      fail("too few accesses answered with an error");

    // Short ring reset in the middle of a core access
    $display("ring_tb: short ring resets during core accesses, then a frame in the first cycle taken");
    for (int n = 0; n < 40; n++) begin
      int id_before;
      push(1'b1, request_frame(NODE, 1'b1, 1, tag_data(1)));
      for (int k = 0; k < 10; k++)
        push(1'b1, request_frame(NODE ^ 4'd3, 1'b0, k, 32'(k)));
      ring_wait(1 + n % 6);
      reset_ring(1 + n % 3);
      to_send.delete();
      if (requests[$].outcome == LOST_BY_RING)
        lost++;
      id_before = id_edges.size();
      push(1'b1, request_frame(NODE, 1'b0, 0, 0));
      push(1'b1, request_frame(NODE, 1'b0, 0, 0));
      ring_wait(4);
      if (id_edges.size() != id_before + 1 || id_edges[$] != release_edge + 2)
        fail($sformatf("after a ring reset the first frame was taken at %0d, want edge R0 + 2 = %0d",
                       id_edges.size() > id_before ? id_edges[$] : -1, release_edge + 2));
      reset_ring(1 + n % 3);
      first_access_after(n % 3 == 0 ? 2 : 3);
      core_access(1'b1, 1, 32'h0);
      expect_read(1);
    end
    $display("ring_tb: %0d of 40 accesses lost by a ring reset", lost);
    if (lost < 10)
      fail("too few accesses lost by a ring reset");

    // Random traffic with resets of both domains
    $display("ring_tb: random traffic with resets");
    strict_accept = 1'b0;
    event_rate = 20;
    for (int n = 0; n < 4000; n++) begin
      int choice;
      logic [3:0] node;
      choice = $urandom_range(0, 99);
      if (choice < 30)
        push(1'b1, request_frame(NODE, 1'b0, $urandom_range(1, 9), tag_data(0)));
      else if (choice < 40)
        push(1'b1, request_frame(NODE, 1'b1, 1, tag_data(4'($urandom_range(0, 15)))));
      else if (choice < 45)
        push(1'b1, request_frame(NODE, 1'($urandom_range(0, 1)), $urandom_range(0, 255), tag_data(4'($urandom))));
      else if (choice < 50)
        push(1'b1, request_frame(NODE, 1'($urandom_range(0, 1)), 15, tag_data(4'($urandom))));
      else if (choice < 70) begin
        node = 4'($urandom_range(0, 15));
        push(1'b1, {node, 1'(node == NODE || $urandom_range(0, 1) == 1), 1'($urandom_range(0, 1)), 42'($urandom)});
      end else
        push(1'b0, '0);
      if ($urandom_range(0, 299) == 0)
        reset_core($urandom_range(1000, 40000));
      if ($urandom_range(0, 299) == 0)
        reset_ring($urandom_range(1, 3));
      if (to_send.size() > 4)
        flush();
    end
    event_rate = 0;
    flush();
    settle();
    ring_wait(20);
    expect_read(1);

    check_performs();
    $display("ring_tb: %0d requests, %0d responses, %0d refused in place, %0d forwarded, %0d core performs",
             requests.size(), responses, in_place_errors, forwarded, performs.size());
    $display("ring_tb: first core access taken, ring edges after release: long core reset %0d..%0d, 5 ns core reset %0d..%0d",
             first_access_min[0], first_access_max[0], first_access_min[1], first_access_max[1]);
    $display("ring_tb: first core access taken, ring edges after R0: 1-cycle ring reset %0d..%0d, 2-3 cycle ring reset %0d..%0d",
             first_access_min[2], first_access_max[2], first_access_min[3], first_access_max[3]);
    if (errors != 0)
      $fatal(1, "ring_tb: FAIL with %0d errors", errors);
    $display("ring_tb: PASS");
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "ring_tb: FAIL, timeout");
  end
endmodule
