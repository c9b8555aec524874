// Patch slot allocator and ready queue

module pe_slot_alloc (
  input  logic       clk,
  input  logic       rst,
  input  logic       alloc_valid,
  output logic       alloc_ready,
  output logic [5:0] alloc_slot,
  input  logic       cut_valid,
  input  logic [5:0] cut_slot,
  input  logic       free_valid,
  input  logic [5:0] free_slot,
  output logic       full,
  input  logic       enq_valid,
  input  logic [5:0] enq_slot,
  output logic       q_valid,
  input  logic       q_ready,
  output logic [5:0] q_slot,
  output logic [6:0] slots_used
);
  logic [63:0] free_mask;
  logic [63:0] free_mask_next;
  logic [5:0]  lowest_slot;
  logic        lowest_any;
  logic        mask_changed;
  logic        take;

  // Lowest free slot of the current mask
  always_comb begin
    lowest_slot = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (free_mask[i])
        lowest_slot = 6'(i);
    end
  end

  // Registered choice, stale for one cycle after any mask change
  logic [5:0] chosen_slot;
  logic       chosen_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_slot <= 6'd0;
      chosen_any <= 1'b1;
      mask_changed <= 1'b0;
    end else begin
      chosen_slot <= lowest_slot;
      chosen_any <= lowest_any;
      mask_changed <= take | cut_valid | free_valid;
    end
  end

  assign lowest_any = |free_mask;
  assign alloc_ready = chosen_any & ~mask_changed;
  assign alloc_slot = chosen_slot;
  assign take = alloc_valid & alloc_ready;
  assign full = ~lowest_any;

  // Update the free mask
  always_comb begin
    free_mask_next = free_mask;
    if (cut_valid)
      free_mask_next[cut_slot] = 1'b1;
    if (free_valid)
      free_mask_next[free_slot] = 1'b1;
    if (take)
      free_mask_next[chosen_slot] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      free_mask <= '1;
    else
      free_mask <= free_mask_next;
  end

  // Count slots in use
  always_ff @(posedge clk) begin
    if (rst)
      slots_used <= 7'd0;
    else
      slots_used <= slots_used + 7'(take) - 7'(cut_valid) - 7'(free_valid);
  end

  // Ready queue of complete slots
  logic [5:0] queue [64];
  logic [5:0] queue_write_ptr;
  logic [5:0] queue_read_ptr;
  logic [6:0] queue_count;
  logic       dequeue;

  assign dequeue = q_valid & q_ready;
  assign q_valid = queue_count != 7'd0;
  assign q_slot = queue[queue_read_ptr];

  always_ff @(posedge clk) begin
    if (enq_valid)
      queue[queue_write_ptr] <= enq_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_ptr <= 6'd0;
      queue_read_ptr <= 6'd0;
      queue_count <= 7'd0;
    end else begin
      if (enq_valid)
        queue_write_ptr <= queue_write_ptr + 6'd1;
      if (dequeue)
        queue_read_ptr <= queue_read_ptr + 6'd1;
      queue_count <= queue_count + 7'(enq_valid) - 7'(dequeue);
    end
  end
endmodule
