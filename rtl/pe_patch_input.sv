// Patch input port

module pe_patch_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         pause,
  output logic         st_wr_valid,
  input  logic         st_wr_ready,
  output logic [5:0]   st_wr_slot,
  output logic [3:0]   st_wr_point,
  output logic [127:0] st_wr_data,
  output logic         q_valid,
  input  logic         q_ready,
  output logic [5:0]   q_slot,
  input  logic         free_valid,
  input  logic [5:0]   free_slot,
  output logic         ev_framing,
  output logic         ev_type,
  output logic         ev_cull,
  output logic         ev_clamp,
  output logic         ev_patch,
  output logic [6:0]   slots_used,
  output logic         busy
);
  logic push;
  logic pop;

  assign push = in_valid & in_ready;

  // Skid buffer, written straight from the port
  logic [127:0] skid_data [2];
  logic         skid_write_ptr;
  logic         skid_read_ptr;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic [127:0] head;

  // Load the free entry whenever ready is up, so in_valid does not reach the 128 enables
  always_ff @(posedge clk) begin
    if (in_ready)
      skid_data[skid_write_ptr] <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (push)
        skid_write_ptr <= ~skid_write_ptr;
      if (pop)
        skid_read_ptr <= ~skid_read_ptr;
      skid_count <= skid_count_next;
    end
  end

  assign skid_count_next = skid_count + 2'(push) - 2'(pop);
  assign head = skid_data[skid_read_ptr];

  // Track framing as beats are taken, for the ready decision
  logic [4:0] push_remaining;
  logic       expect_header_next;

  always_ff @(posedge clk) begin
    if (rst)
      push_remaining <= 5'd0;
    else if (push && in_data[127])
      push_remaining <= 5'd16;
    else if (push && push_remaining != 5'd0)
      push_remaining <= push_remaining - 5'd1;
  end

  always_comb begin
    if (push)
      expect_header_next = ~in_data[127] & (push_remaining <= 5'd1);
    else
      expect_header_next = push_remaining == 5'd0;
  end

  // Ready: space in the skid, not paused, and a slot free for the next header
  logic slots_full;

  always_ff @(posedge clk) begin
    if (rst)
      in_ready <= 1'b0;
    else
      in_ready <= (skid_count_next != 2'd2) & ~pause & ~(slots_full & expect_header_next);
  end

  // Decode both skid entries, so the head select comes after the decode
  logic        entry_culled [2];
  logic        entry_bad_type [2];
  logic        entry_zero_edge [2];
  logic        entry_clamp [2];
  logic [31:0] entry_word0 [2];
  logic [23:0] entry_word1 [2];

  for (genvar i = 0; i < 2; i++) begin : g_decode
    pe_header_decode u_decode (
      .header   (skid_data[i][55:0]),
      .culled   (entry_culled[i]),
      .bad_type (entry_bad_type[i]),
      .zero_edge(entry_zero_edge[i]),
      .clamp    (entry_clamp[i]),
      .word0    (entry_word0[i]),
      .word1    (entry_word1[i])
    );
  end

  // Decode stage
  logic         d_valid;
  logic         d_header;
  logic         d_culled;
  logic         d_bad_type;
  logic         d_zero_edge;
  logic         d_clamp;
  logic [127:0] d_data;
  logic [31:0]  d_word0;
  logic [23:0]  d_word1;
  logic         consume;
  logic         load;

  assign load = (skid_count != 2'd0) & (~d_valid | consume);
  assign pop = load;

  always_ff @(posedge clk) begin
    if (load) begin
      d_header <= head[127];
      d_culled <= entry_culled[skid_read_ptr];
      d_bad_type <= entry_bad_type[skid_read_ptr];
      d_zero_edge <= entry_zero_edge[skid_read_ptr];
      d_clamp <= entry_clamp[skid_read_ptr];
      d_word0 <= entry_word0[skid_read_ptr];
      d_word1 <= entry_word1[skid_read_ptr];
      d_data <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      d_valid <= 1'b0;
    else if (load)
      d_valid <= 1'b1;
    else if (consume)
      d_valid <= 1'b0;
  end

  // Framing state of the patch being received
  logic        in_patch;
  logic [3:0]  point_index;
  logic [5:0]  current_slot;
  logic        current_culled;
  logic [31:0] header_word0;
  logic [23:0] header_word1;
  logic        cut;
  logic        stray_point;
  logic        alloc_valid;
  logic        alloc_ready;
  logic [5:0]  alloc_slot;
  logic        last_point;

  always_comb begin
    consume = 1'b0;
    cut = 1'b0;
    stray_point = 1'b0;
    alloc_valid = 1'b0;
    st_wr_valid = 1'b0;
    if (d_valid) begin
      if (d_header) begin
        if (in_patch) begin
          cut = 1'b1;
        end else if (d_culled) begin
          consume = 1'b1;
        end else begin
          alloc_valid = 1'b1;
          consume = alloc_ready;
        end
      end else begin
        if (!in_patch) begin
          stray_point = 1'b1;
          consume = 1'b1;
        end else if (current_culled) begin
          consume = 1'b1;
        end else begin
          st_wr_valid = 1'b1;
          consume = st_wr_ready;
        end
      end
    end
  end

  assign last_point = point_index == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_patch <= 1'b0;
      point_index <= 4'd0;
      current_culled <= 1'b0;
    end else if (cut) begin
      in_patch <= 1'b0;
    end else if (consume && d_header) begin
      in_patch <= 1'b1;
      point_index <= 4'd0;
      current_culled <= d_culled;
    end else if (consume && in_patch) begin
      point_index <= point_index + 4'd1;
      if (last_point)
        in_patch <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && d_header && !d_culled) begin
      current_slot <= alloc_slot;
      header_word0 <= d_word0;
      header_word1 <= d_word1;
    end
  end

  // Store write, with the header in the flags of points 0 and 1
  assign st_wr_slot = current_slot;
  assign st_wr_point = point_index;
  assign st_wr_data[95:0] = d_data[95:0];

  always_comb begin
    if (point_index == 4'd0)
      st_wr_data[127:96] = header_word0;
    else if (point_index == 4'd1)
      st_wr_data[127:96] = {8'd0, header_word1};
    else
      st_wr_data[127:96] = d_data[127:96];
  end

  // Slots and ready queue
  logic queue_enq;

  assign queue_enq = st_wr_valid & st_wr_ready & last_point;

  pe_slot_alloc u_slots (
    .clk        (clk),
    .rst        (rst),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_slot (alloc_slot),
    .cut_valid  (cut & ~current_culled),
    .cut_slot   (current_slot),
    .free_valid (free_valid),
    .free_slot  (free_slot),
    .full       (slots_full),
    .enq_valid  (queue_enq),
    .enq_slot   (current_slot),
    .q_valid    (q_valid),
    .q_ready    (q_ready),
    .q_slot     (q_slot),
    .slots_used (slots_used)
  );

  // Event pulses
  logic header_done;

  assign header_done = consume & d_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_framing <= 1'b0;
      ev_type <= 1'b0;
      ev_cull <= 1'b0;
      ev_clamp <= 1'b0;
      ev_patch <= 1'b0;
    end else begin
      ev_framing <= cut | stray_point;
      ev_type <= header_done & d_bad_type;
      ev_cull <= header_done & d_zero_edge;
      ev_clamp <= header_done & d_clamp;
      ev_patch <= header_done & ~d_culled;
    end
  end

  assign busy = (skid_count != 2'd0) | d_valid | in_patch | q_valid;
endmodule
