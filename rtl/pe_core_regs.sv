// Core-side registers

module pe_core_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        req,
  input  logic [7:0]  addr,
  input  logic        write,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        err,
  output logic        core_hold,
  input  logic        ring_hold,
  output logic        core_hold_seen,
  input  logic        ring_hold_seen,
  input  logic        ev_framing,
  input  logic        ev_type,
  input  logic        ev_cull,
  input  logic        ev_clamp,
  input  logic        ev_patch,
  input  logic        ev_vertex,
  input  logic        ev_triangle,
  input  logic        ev_hit,
  input  logic        ev_miss,
  input  logic [6:0]  slots_used,
  input  logic        busy,
  output logic        pause
);
  // Synchronize the ring-side levels
  logic req_sync;
  logic ring_hold_sync;
  logic ring_hold_seen_sync;

  pe_sync #(
    .WIDTH(3)
  ) u_sync (
    .clk(clk),
    .d  ({req, ring_hold, ring_hold_seen}),
    .q  ({req_sync, ring_hold_sync, ring_hold_seen_sync})
  );

  // Hold the handshake after a core reset until the ring side has answered
  logic core_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_hold <= 1'b1;
      core_release <= 1'b0;
    end else if (core_hold) begin
      if (ring_hold_seen_sync) begin
        core_hold <= 1'b0;
        core_release <= 1'b1;
      end
    end else if (core_release && !ring_hold_seen_sync) begin
      core_release <= 1'b0;
    end
  end

  // Answer a ring-side hold once the acknowledge is down
  always_ff @(posedge clk) begin
    if (rst)
      core_hold_seen <= 1'b0;
    else if (!ring_hold_sync)
      core_hold_seen <= 1'b0;
    else if (!ack)
      core_hold_seen <= 1'b1;
  end

  // Perform each request once, then wait for it to drop
  logic serving;
  logic perform;

  assign serving = ~core_hold & ~core_release & ~core_hold_seen & ~ring_hold_sync;
  assign perform = serving & req_sync & ~ack;

  always_ff @(posedge clk) begin
    if (rst)
      ack <= 1'b0;
    else if (ring_hold_sync)
      ack <= 1'b0;
    else if (perform)
      ack <= 1'b1;
    else if (!req_sync)
      ack <= 1'b0;
  end

  // Decode the address held by the ring side
  logic select_control;
  logic select_error;

  assign select_control = addr == 8'h01;
  assign select_error = addr == 8'h03;

  // Control register
  always_ff @(posedge clk) begin
    if (rst)
      pause <= 1'b0;
    else if (perform && write && select_control)
      pause <= wdata[0];
  end

  // Register the event pulses, which come from all over the core
  logic [3:0] error_events;
  logic       count_patch;
  logic       count_vertex;
  logic       count_triangle;
  logic       count_hit;
  logic       count_miss;
  logic       count_culled;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_events <= 4'd0;
      count_patch <= 1'b0;
      count_vertex <= 1'b0;
      count_triangle <= 1'b0;
      count_hit <= 1'b0;
      count_miss <= 1'b0;
      count_culled <= 1'b0;
    end else begin
      error_events <= {ev_clamp, ev_cull, ev_type, ev_framing};
      count_patch <= ev_patch;
      count_vertex <= ev_vertex;
      count_triangle <= ev_triangle;
      count_hit <= ev_hit;
      count_miss <= ev_miss;
      count_culled <= ev_type | ev_cull;
    end
  end

  // Error bits, write one to clear
  logic [3:0] error_bits;
  logic [3:0] error_clear;

  assign error_clear = (perform && write && select_error) ? wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst)
      error_bits <= 4'd0;
    else
      error_bits <= (error_bits & ~error_clear) | error_events;
  end

  // Event counters
  logic [31:0] patches;
  logic [31:0] vertices;
  logic [31:0] triangles;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] culled;

  always_ff @(posedge clk) begin
    if (rst) begin
      patches <= 32'd0;
      vertices <= 32'd0;
      triangles <= 32'd0;
      hits <= 32'd0;
      misses <= 32'd0;
      culled <= 32'd0;
    end else begin
      patches <= patches + 32'(count_patch);
      vertices <= vertices + 32'(count_vertex);
      triangles <= triangles + 32'(count_triangle);
      hits <= hits + 32'(count_hit);
      misses <= misses + 32'(count_miss);
      culled <= culled + 32'(count_culled);
    end
  end

  // Read data, held until the next access
  logic [31:0] read_value;

  always_comb begin
    case (addr)
      8'h01: read_value = {31'd0, pause};
      8'h02: read_value = {16'd0, 4'(LANES), 3'd0, busy, 1'b0, slots_used};
      8'h03: read_value = {28'd0, error_bits};
      8'h04: read_value = patches;
      8'h05: read_value = vertices;
      8'h06: read_value = triangles;
      8'h07: read_value = hits;
      8'h08: read_value = misses;
      8'h09: read_value = culled;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform)
      rdata <= read_value;
  end

  // The ring side refuses unmapped addresses and read-only writes in place, so every access that gets here succeeds
  assign err = 1'b0;
endmodule
