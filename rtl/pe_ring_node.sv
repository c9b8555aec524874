// Register ring node

module pe_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_frame,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_frame,
  input  logic [3:0]  node_id,
  output logic        req,
  output logic [7:0]  addr,
  output logic        write,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        err,
  output logic        ring_hold,
  input  logic        core_hold,
  output logic        ring_hold_seen,
  input  logic        core_hold_seen
);
  localparam logic [1:0] KIND_OK = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;
  localparam logic [31:0] ID_VALUE = 32'h5045_0001;

  // Synchronize the core-side levels
  logic ack_sync;
  logic core_hold_sync;
  logic core_hold_seen_sync;

  pe_sync #(
    .WIDTH(3)
  ) u_sync (
    .clk(clk),
    .d  ({ack, core_hold, core_hold_seen}),
    .q  ({ack_sync, core_hold_sync, core_hold_seen_sync})
  );

  // Hold the handshake after a ring reset until the core side has answered
  logic ring_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_hold <= 1'b1;
      ring_release <= 1'b0;
    end else if (ring_hold) begin
      if (core_hold_seen_sync) begin
        ring_hold <= 1'b0;
        ring_release <= 1'b1;
      end
    end else if (ring_release && !core_hold_seen_sync) begin
      ring_release <= 1'b0;
    end
  end

  // Answer a core-side hold once no request is raised
  always_ff @(posedge clk) begin
    if (rst)
      ring_hold_seen <= 1'b0;
    else if (!core_hold_sync)
      ring_hold_seen <= 1'b0;
    else if (!req)
      ring_hold_seen <= 1'b1;
  end

  // Core side free to take an access
  logic        core_ready;
  logic        node_idle;
  logic        response_pending;
  logic        response_error;
  logic [31:0] response_data;
  logic [31:0] scratch;

  assign core_ready = ~ring_hold & ~ring_release & ~core_hold_sync & ~ring_hold_seen;

  // Decode the incoming frame
  logic [3:0]  in_node;
  logic [1:0]  in_kind;
  logic [7:0]  in_addr;
  logic [31:0] in_data;
  logic        is_request;
  logic        is_write;
  logic        local_id;
  logic        local_scratch;
  logic        core_writable;
  logic        core_read_only;
  logic        start;

  assign in_node = ring_in_frame[47:44];
  assign in_kind = ring_in_frame[43:42];
  assign in_addr = ring_in_frame[39:32];
  assign in_data = ring_in_frame[31:0];
  assign is_request = ring_in_valid & ~in_kind[1] & (in_node == node_id);
  assign is_write = in_kind[0];

  assign local_id = in_addr == 8'h00;
  assign local_scratch = in_addr == 8'h0F;
  assign core_writable = (in_addr == 8'h01) | (in_addr == 8'h03);
  assign core_read_only = (in_addr == 8'h02) | ((in_addr >= 8'h04) & (in_addr <= 8'h09));

  assign node_idle = ~req & ~response_pending & ~ack_sync;
  assign start = is_request & (core_writable | (core_read_only & ~is_write)) & core_ready & node_idle;

  // Answer in place
  logic        answer_error;
  logic [31:0] answer_data;

  always_comb begin
    answer_error = 1'b1;
    answer_data = 32'd0;
    if (local_id && !is_write) begin
      answer_error = 1'b0;
      answer_data = ID_VALUE;
    end else if (local_scratch) begin
      answer_error = 1'b0;
      answer_data = is_write ? in_data : scratch;
    end
  end

  // Scratch register
  always_ff @(posedge clk) begin
    if (rst)
      scratch <= 32'd0;
    else if (is_request && is_write && local_scratch)
      scratch <= in_data;
  end

  // Core access and its response
  always_ff @(posedge clk) begin
    if (start) begin
      addr <= in_addr;
      write <= is_write;
      wdata <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      response_pending <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (req && ack_sync) begin
      req <= 1'b0;
      response_pending <= 1'b1;
    end else if (req && core_hold_sync) begin
      req <= 1'b0;
      response_pending <= 1'b1;
    end else if (response_pending && !ring_in_valid) begin
      response_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req && ack_sync) begin
      response_error <= err;
      response_data <= err ? 32'd0 : (write ? wdata : rdata);
    end else if (req && core_hold_sync) begin
      response_error <= 1'b1;
      response_data <= 32'd0;
    end
  end

  // Outgoing frame
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_frame <= 48'd0;
    end else if (!ring_in_valid) begin
      ring_out_valid <= response_pending;
      if (response_pending)
        ring_out_frame <= {node_id, response_error ? KIND_ERROR : KIND_OK, 2'b00, addr, response_data};
    end else if (!is_request) begin
      ring_out_valid <= 1'b1;
      ring_out_frame <= ring_in_frame;
    end else if (start) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= 1'b1;
      ring_out_frame <= {node_id, answer_error ? KIND_ERROR : KIND_OK, 2'b00, in_addr, answer_data};
    end
  end
endmodule
