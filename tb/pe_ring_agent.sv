// Register ring agent
`timescale 1ns/1ps

module pe_ring_agent (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic [3:0]  node_id,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_frame,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_frame
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_OK = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;
  localparam logic [31:0] ID_VALUE = 32'h5045_0001;

  // A core access on an idle node must be taken once both domains have run this many ring cycles.
  localparam int SETTLE_CYCLES = 16;
  // The ring must see a core reset within this many ring cycles (two synchronizers and the hold flag).
  localparam int CORE_DOWN_CYCLES = 5;
  localparam int RESPONSE_TIMEOUT = 200;
  localparam int RECORDS = 256;

  localparam int QUEUED = 1;
  localparam int SENT = 2;
  localparam int IN_CORE = 3;
  localparam int ANSWERED = 4;
  localparam int LOST = 5;

  int errors = 0;
  int cycle = 0;
  int frames_sent = 0;
  int frames_forwarded = 0;
  int responses_in_place = 0;
  int responses_inserted = 0;
  int first_frames = 0;

  // request records
  logic [47:0] record_frame [RECORDS];
  int record_state [RECORDS];
  bit record_ok [RECORDS];
  bit record_in_place [RECORDS];
  logic [31:0] record_data [RECORDS];
  int record_cycle [RECORDS];
  int next_record = 0;

  // transmit queue and load
  logic [47:0] tx_frame [$];
  int tx_record [$];
  int foreign_percent = 0;
  bit auto_first_frame = 1;
  bit hold_queue_in_reset = 0;

  // frame presented at the last edge
  bit sent_valid = 0;
  logic [47:0] sent_frame = '0;
  int sent_record = -1;

  bit pending = 0;
  int pending_record = -1;
  logic [47:0] pending_frame = '0;
  int pending_cycles = 0;
  logic [31:0] scratch = '0;
  bit checks_on = 0;
  logic [31:0] random_state = 32'h1234_5678;

  // ring reset model: two synchronizer stages
  logic ring_sync1 = 1'b1;
  logic ring_sync2 = 1'b1;
  logic ring_reset_edge = 1'b0;
  int ring_run_cycles = 0;

  // core reset as seen from the ring, pulses included
  int core_reset_events = 0;
  int core_reset_events_seen = 0;
  int core_high_cycles = 0;
  int core_low_cycles = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_frame = '0;
    for (int i = 0; i < RECORDS; i++) begin
      record_frame[i] = '0;
      record_state[i] = 0;
      record_ok[i] = 0;
      record_in_place[i] = 0;
      record_data[i] = '0;
      record_cycle[i] = 0;
    end
  end

  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state & 32'h7fff_ffff);
  endfunction

  function automatic void seed(input int value);
    random_state = (32'(value) * 32'h9e37_79b9) ^ 32'h5bd1_e995;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL ring cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [47:0] response(input logic [1:0] kind, input logic [7:0] address,
                                           input logic [31:0] data);
    return {node_id, kind, 2'b00, address, data};
  endfunction

  function automatic string describe(input logic [47:0] frame);
    return $sformatf("node %h kind %0d address %h data %h", frame[47:44], frame[43:42], frame[39:32], frame[31:0]);
  endfunction

  // Classify a request to this node: 0 ring register, 1 refused in place, 2 core register
  function automatic int classify(input bit write, input logic [7:0] address);
    case (address)
      8'h00: return write ? 1 : 0;
      8'h0f: return 0;
      8'h01, 8'h03: return 2;
      8'h02, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09: return write ? 1 : 2;
      default: return 1;
    endcase
  endfunction

  function automatic bit is_own_request(input logic [47:0] frame);
    return frame[47:44] == node_id && (frame[43:42] == KIND_READ || frame[43:42] == KIND_WRITE);
  endfunction

  function automatic void finish_record(input int record, input bit ok, input logic [31:0] data, input bit in_place);
    if (record < 0) return;
    record_state[record] = ANSWERED;
    record_ok[record] = ok;
    record_data[record] = data;
    record_in_place[record] = in_place;
  endfunction

  function automatic void lose_record(input int record);
    if (record < 0) return;
    record_state[record] = LOST;
    record_ok[record] = 0;
  endfunction

  // models of the resets
  always @(posedge ring_clk) begin
    ring_sync1 <= ring_rst_n;
    ring_sync2 <= ring_sync1;
    ring_reset_edge <= !ring_sync2;
  end

  always @(negedge core_rst_n) core_reset_events++;

  always @(posedge ring_clk) begin
    if (!core_rst_n || core_reset_events != core_reset_events_seen) begin
      core_high_cycles <= 0;
      core_low_cycles <= core_rst_n ? 0 : core_low_cycles + 1;
    end else begin
      core_high_cycles <= core_high_cycles + 1;
      core_low_cycles <= 0;
    end
    core_reset_events_seen <= core_reset_events;
  end

  // check the answer to the frame presented at the last edge
  task automatic check_request();
    logic [7:0] address;
    bit write;
    logic [47:0] expected;
    address = sent_frame[39:32];
    write = sent_frame[43:42] == KIND_WRITE;
    case (classify(write, address))
      0: begin
        if (address == 8'h00) begin
          expected = response(KIND_OK, address, ID_VALUE);
        end else begin
          expected = response(KIND_OK, address, write ? sent_frame[31:0] : scratch);
          if (write) scratch = sent_frame[31:0];
        end
        if (ring_out_valid !== 1'b1 || ring_out_frame !== expected)
          fail($sformatf("ring register request %s answered with valid %b %s, expected %s",
                         describe(sent_frame), ring_out_valid, describe(ring_out_frame), describe(expected)));
        responses_in_place++;
        finish_record(sent_record, ring_out_frame[43:42] == KIND_OK, ring_out_frame[31:0], 1);
      end
      1: begin
        expected = response(KIND_ERROR, address, 32'h0);
        if (ring_out_valid !== 1'b1 || ring_out_frame !== expected)
          fail($sformatf("refused request %s answered with valid %b %s, expected an error in place",
                         describe(sent_frame), ring_out_valid, describe(ring_out_frame)));
        responses_in_place++;
        finish_record(sent_record, 0, 32'h0, 1);
      end
      default: begin
        expected = response(KIND_ERROR, address, 32'h0);
        if (ring_out_valid === 1'b0) begin
          if (pending)
            fail($sformatf("core request %s taken while %s is pending", describe(sent_frame), describe(pending_frame)));
          if (core_low_cycles >= CORE_DOWN_CYCLES)
            fail($sformatf("core request %s taken while the core is in reset", describe(sent_frame)));
          pending = 1;
          pending_record = sent_record;
          pending_frame = sent_frame;
          pending_cycles = 0;
          if (sent_record >= 0) record_state[sent_record] = IN_CORE;
        end else if (ring_out_valid === 1'b1 && ring_out_frame === expected) begin
          if (!pending && core_high_cycles >= SETTLE_CYCLES && ring_run_cycles >= SETTLE_CYCLES)
            fail($sformatf("core request %s refused on an idle node", describe(sent_frame)));
          responses_in_place++;
          finish_record(sent_record, 0, 32'h0, 1);
        end else begin
          fail($sformatf("core request %s answered with valid %b %s", describe(sent_frame), ring_out_valid,
                         describe(ring_out_frame)));
          finish_record(sent_record, 0, 32'h0, 1);
        end
      end
    endcase
  endtask

  // check an inserted response to the pending core access
  task automatic check_inserted();
    logic [7:0] address;
    bit write;
    bit ok;
    if (!pending) begin
      fail($sformatf("frame %s appeared in an idle slot with no access pending", describe(ring_out_frame)));
      return;
    end
    address = pending_frame[39:32];
    write = pending_frame[43:42] == KIND_WRITE;
    ok = ring_out_frame[43:42] == KIND_OK;
    if (ring_out_frame[47:44] != node_id || ring_out_frame[43] != 1'b1 || ring_out_frame[41:40] != 2'b00
        || ring_out_frame[39:32] != address)
      fail($sformatf("response %s does not answer %s", describe(ring_out_frame), describe(pending_frame)));
    else if (!ok && ring_out_frame[31:0] != 32'h0)
      fail($sformatf("error response %s carries data", describe(ring_out_frame)));
    else if (ok && write && ring_out_frame[31:0] != pending_frame[31:0])
      fail($sformatf("write response %s does not echo %s", describe(ring_out_frame), describe(pending_frame)));
    responses_inserted++;
    finish_record(pending_record, ok, ring_out_frame[31:0], 0);
    pending = 0;
    pending_record = -1;
  endtask

  task automatic monitor();
    if (ring_reset_edge) begin
      checks_on = 1;
      ring_run_cycles = 0;
      scratch = '0;
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b while the ring node is in reset", ring_out_valid));
      if (sent_valid) lose_record(sent_record);
      if (pending) lose_record(pending_record);
      pending = 0;
      pending_record = -1;
      return;
    end
    ring_run_cycles++;
    if (!checks_on) return;

    if (pending) begin
      pending_cycles++;
      if (pending_cycles == RESPONSE_TIMEOUT) begin
        fail($sformatf("no response to %s after %0d ring cycles", describe(pending_frame), RESPONSE_TIMEOUT));
        lose_record(pending_record);
        pending = 0;
        pending_record = -1;
      end
    end

    if (sent_valid && is_own_request(sent_frame)) begin
      check_request();
    end else if (sent_valid) begin
      if (ring_out_valid !== 1'b1 || ring_out_frame !== sent_frame)
        fail($sformatf("frame %s not forwarded unchanged (valid %b, %s)", describe(sent_frame), ring_out_valid,
                       describe(ring_out_frame)));
      frames_forwarded++;
    end else if (ring_out_valid === 1'b1) begin
      check_inserted();
    end else if (ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid is %b", ring_out_valid));
    end
  endtask

  function automatic logic [47:0] foreign_frame();
    logic [3:0] node;
    logic [1:0] kind;
    kind = 2'(next_random() % 4);
    node = 4'(next_random() % 16);
    if (kind < 2 && node == node_id) node = node + 4'd1;
    return {node, kind, 2'(next_random()), 8'(next_random()), 32'(next_random())};
  endfunction

  task automatic drive();
    sent_valid = 0;
    sent_record = -1;
    if (auto_first_frame && ring_reset_edge && ring_sync2) begin
      // first cycle in which the node runs again: read ID exactly then
      sent_valid = 1;
      sent_frame = {node_id, KIND_READ, 2'b00, 8'h00, 32'(next_random())};
      first_frames++;
      $display("ring cycle %0d: frame offered in the first cycle after the ring reset", cycle);
    end else if (tx_frame.size() > 0 && !(hold_queue_in_reset && !ring_sync2)) begin
      sent_valid = 1;
      sent_frame = tx_frame.pop_front();
      sent_record = tx_record.pop_front();
      if (sent_record >= 0) begin
        record_state[sent_record] = SENT;
        record_cycle[sent_record] = cycle;
      end
    end else if (foreign_percent > 0 && next_random() % 100 < foreign_percent) begin
      sent_valid = 1;
      sent_frame = foreign_frame();
    end
    if (sent_valid) frames_sent++;
    ring_in_valid = sent_valid;
    ring_in_frame = sent_valid ? sent_frame : 48'(next_random()) ^ (48'(next_random()) << 24);
  endtask

  always @(negedge ring_clk) begin
    cycle++;
    monitor();
    drive();
  end

  // queue a request and return its record
  function automatic int send(input bit write, input logic [7:0] address, input logic [31:0] data);
    int record;
    record = next_record;
    next_record = (next_record + 1) % RECORDS;
    record_frame[record] = {node_id, write ? KIND_WRITE : KIND_READ, 2'(next_random()), address, data};
    record_state[record] = QUEUED;
    tx_frame.push_back(record_frame[record]);
    tx_record.push_back(record);
    return record;
  endfunction

  function automatic void send_foreign(input int count);
    for (int i = 0; i < count; i++) begin
      tx_frame.push_back(foreign_frame());
      tx_record.push_back(-1);
    end
  endfunction

  task automatic wait_record(input int record);
    while (record_state[record] < ANSWERED) @(negedge ring_clk);
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output bit ok,
                        output logic [31:0] read_data);
    int record;
    record = send(write, address, data);
    wait_record(record);
    ok = record_ok[record];
    read_data = record_data[record];
  endtask

endmodule
