// Vertex-reuse cache

module pe_vertex_cache (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lk_valid,
  output logic        lk_ready,
  input  logic        lk_start,
  input  logic        lk_pre,
  input  logic [5:0]  lk_slot,
  input  logic [13:0] lk_index,
  input  logic [15:0] lk_u,
  input  logic [15:0] lk_v,
  output logic        lk_resp_valid,
  output logic [7:0]  lk_resp_seq,
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [7:0]  miss_seq,
  output logic [15:0] miss_u,
  output logic [15:0] miss_v,
  output logic        miss_first,
  input  logic [7:0]  read_ptr,
  output logic        alloc_blocked,
  output logic        ev_hit,
  output logic        ev_miss
);

  localparam logic [7:0] AgeLimit = 8'd124;

  typedef enum logic [1:0] {
    Idle,
    Compare,
    Resolve
  } state_t;

  state_t state;

  logic [5:0]  scrub_set;
  logic [7:0]  newest;
  logic [7:0]  new_seq;
  logic [127:0] valid;
  logic [7:0]  seq_entry [128];

  logic [19:0] key_q;
  logic [5:0]  set_q;
  logic [15:0] u_q;
  logic [15:0] v_q;
  logic        first_q;

  logic [1:0]  match_q;
  logic [1:0]  live_q;
  logic        older1_q;
  logic [7:0]  seq_q [2];
  logic        blocked_q;

  logic        comparing;
  logic        resolving;
  logic        accept;
  logic [5:0]  lookup_set;

  logic [5:0]  view_set;
  logic [5:0]  view_set_q;
  logic [1:0]  view_valid_q;
  logic [7:0]  view_seq_q [2];
  logic [7:0]  view_age [2];
  logic [1:0]  view_stale;
  logic [1:0]  view_refill_q;

  logic [20:0] tag_rdata [2];
  logic [1:0]  tag_ce;
  logic [1:0]  tag_we;
  logic [5:0]  tag_addr;
  logic [20:0] tag_wdata;

  logic [1:0]  hit_way;
  logic        hit;
  logic [7:0]  outstanding;
  logic        room;
  logic        alloc_fire;
  logic        victim;
  logic [127:0] victim_entry;
  logic [127:0] write_entry;
  logic        seq_clk;

  assign comparing = (state == Compare);
  assign resolving = (state == Resolve);
  assign lk_ready  = (state == Idle);
  assign accept    = lk_valid & lk_ready;

  // Hash the domain index into a set
  // Inner rows are skewed by seven sets a row (column minus seven times the row), edge points are offset by a
  // constant per edge and corners have fixed sets, so the two rows of a band and the strip points beside them
  // rarely meet in one set.
  always_comb begin
    case (lk_index[13:12])
      2'b00: lookup_set = lk_index[5:0] + lk_index[11:6] - {lk_index[8:6], 3'b000};
      2'b01: begin
        case (lk_index[7:6])
          2'd0: lookup_set = lk_index[5:0] + 6'd32;
          2'd1: lookup_set = lk_index[5:0] + 6'd15;
          2'd2: lookup_set = lk_index[5:0] + 6'd62;
          default: lookup_set = lk_index[5:0] + 6'd45;
        endcase
      end
      default: begin
        case (lk_index[1:0])
          2'd0: lookup_set = 6'd28;
          2'd1: lookup_set = 6'd43;
          2'd2: lookup_set = 6'd58;
          default: lookup_set = 6'd9;
        endcase
      end
    endcase
  end

  // Register one set of valid bits and sequence numbers
  // An accepted lookup takes its own set. In every other cycle the scrubber's set is taken, and the next
  // cycle clears its entries whose 8-bit age exceeds the limit. The scrubber steps in the compare and resolve
  // cycles, at least twice per allocation, so an entry is cleared within 33 allocations of aging out, long
  // before its 8-bit age could wrap.
  assign view_set = lk_ready ? lookup_set : scrub_set;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      view_valid_q[w]  <= valid[{view_set, w[0]}] && !(accept && lk_start);
      view_seq_q[w]    <= seq_entry[{view_set, w[0]}];
      view_refill_q[w] <= alloc_fire && (set_q == view_set) && (victim == w[0]);
    end
    view_set_q <= view_set;
  end

  // Skip an entry refilled as it was registered, because its old sequence number was taken
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      view_age[w]   = newest - view_seq_q[w];
      view_stale[w] = view_valid_q[w] && !view_refill_q[w] && (view_age[w] > AgeLimit);
    end
  end

  // Tag banks, one per way
  pe_tag_ram u_tag_way0 (
    .clk   (clk),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[0])
  );

  pe_tag_ram u_tag_way1 (
    .clk   (clk),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[1])
  );

  // Resolve the lookup from the registered compare
  assign hit_way  = match_q & live_q;
  assign hit      = |hit_way;
  assign outstanding = new_seq - read_ptr;
  assign room     = (outstanding < 8'd128);
  assign alloc_fire = resolving && !hit && room && miss_ready;

  // Choose the way to replace: way 0 if dead, else way 1 if dead, else the older way
  // A dead copy of the key is not preferred. Any dead way gives the same live entries, so no hit, miss or
  // sequence number changes, and tags left unknown from power-up never steer a write.
  assign victim = live_q[0] && (!live_q[1] || older1_q);

  // Drive the tag banks
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      tag_we[w] = alloc_fire && (victim == w[0]);
      tag_ce[w] = accept || tag_we[w];
    end
  end

  assign tag_addr  = lk_ready ? lookup_set : set_q;
  assign tag_wdata = {1'b1, key_q};

  // Decode the entry that takes the new sequence number
  always_comb begin
    for (int e = 0; e < 128; e++) begin
      victim_entry[e] = (e[6:1] == set_q) && (e[0] == victim);
      write_entry[e]  = alloc_fire && victim_entry[e];
    end
  end

  // Step the lookup
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= Idle;
    end else begin
      case (state)
        Idle:    state <= accept ? Compare : Idle;
        Compare: state <= Resolve;
        Resolve: state <= (hit || alloc_fire) ? Idle : Resolve;
        default: state <= Idle;
      endcase
    end
  end

  // Advance the scrubber
  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_set <= '0;
    end else if (!lk_ready) begin
      scrub_set <= scrub_set + 6'd1;
    end
  end

  // Count allocations
  always_ff @(posedge clk) begin
    if (rst) begin
      newest  <= 8'hff;
      new_seq <= 8'h00;
    end else if (alloc_fire) begin
      newest  <= new_seq;
      new_seq <= new_seq + 8'd1;
    end
  end

  // Hold the lookup
  always_ff @(posedge clk) begin
    if (accept) begin
      key_q   <= {lk_slot, lk_index};
      set_q   <= lookup_set;
      u_q     <= lk_u;
      v_q     <= lk_v;
      first_q <= lk_start;
    end
  end

  // Compare keys on the tag outputs in their read cycle
  always_ff @(posedge clk) begin
    if (comparing) begin
      for (int w = 0; w < 2; w++) begin
        match_q[w] <= (tag_rdata[w] == {1'b1, key_q});
        live_q[w]  <= view_valid_q[w] && !view_stale[w];
        seq_q[w]   <= view_seq_q[w];
      end
      older1_q <= (view_age[1] > view_age[0]);
    end
  end

  // Update valid bits
  always_ff @(posedge clk) begin
    for (int e = 0; e < 128; e++) begin
      if (rst || (accept && lk_start)) begin
        valid[e] <= 1'b0;
      end else if (write_entry[e]) begin
        valid[e] <= 1'b1;
      end else if (view_stale[e[0]] && (e[6:1] == view_set_q)) begin
        valid[e] <= 1'b0;
      end
    end
  end

  // Gate the sequence registers to allocation cycles
  // Their load enables are decoded from registers alone, and miss_ready and read_ptr reach only the gate.
  pe_clock_gate u_seq_gate (
    .clk     (clk),
    .enable  (alloc_fire),
    .scan_en (scan_en),
    .gclk    (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    for (int e = 0; e < 128; e++) begin
      if (victim_entry[e]) begin
        seq_entry[e] <= new_seq;
      end
    end
  end

  // Flag a miss that waits past its first resolve cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      blocked_q <= 1'b0;
    end else begin
      blocked_q <= resolving && !hit && !alloc_fire;
    end
  end

  // Respond
  assign lk_resp_valid = resolving && (hit || alloc_fire);
  assign lk_resp_seq   = hit_way[0] ? seq_q[0] : (hit_way[1] ? seq_q[1] : new_seq);

  assign miss_valid = resolving && !hit && room;
  assign miss_seq   = new_seq;
  assign miss_u     = u_q;
  assign miss_v     = v_q;
  assign miss_first = first_q;

  assign alloc_blocked = blocked_q;
  assign ev_hit  = resolving && hit;
  assign ev_miss = alloc_fire;

endmodule
