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

  always_ff @(posedge clk) begin
    if (push)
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

  // Decode the header at the skid head
  logic [7:0] head_type;
  logic       head_quad;
  logic       head_triangle;
  logic [7:0] raw_factor [6];
  logic [6:0] factor [6];
  logic [5:0] over;
  logic [6:0] inside_u;
  logic [6:0] inside_v;
  logic       head_clamp;
  logic       head_zero_edge;
  logic       head_bad_type;
  logic       head_single;
  logic [6:0] norm_e3;
  logic [6:0] norm_iu;
  logic [6:0] norm_iv;
  logic [31:0] head_word0;
  logic [23:0] head_word1;

  assign head_type = head[7:0];
  assign head_quad = head_type == 8'd1;
  assign head_triangle = head_type == 8'd2;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      raw_factor[k] = head[8*k+8 +: 8];
      over[k] = raw_factor[k] > 8'd64;
      factor[k] = over[k] ? 7'd64 : raw_factor[k][6:0];
    end
  end

  assign inside_u = (factor[4] == 7'd0) ? 7'd1 : factor[4];
  assign inside_v = (factor[5] == 7'd0) ? 7'd1 : factor[5];
  assign head_bad_type = ~head_quad & ~head_triangle;

  always_comb begin
    head_clamp = 1'b0;
    head_zero_edge = 1'b0;
    head_single = 1'b0;
    if (head_quad) begin
      head_clamp = |over;
      head_zero_edge = (factor[0] == 7'd0) | (factor[1] == 7'd0) | (factor[2] == 7'd0) | (factor[3] == 7'd0);
      head_single = (factor[0] == 7'd1) & (factor[1] == 7'd1) & (factor[2] == 7'd1) & (factor[3] == 7'd1)
                  & (inside_u == 7'd1) & (inside_v == 7'd1);
    end else if (head_triangle) begin
      head_clamp = over[0] | over[1] | over[2] | over[4];
      head_zero_edge = (factor[0] == 7'd0) | (factor[1] == 7'd0) | (factor[2] == 7'd0);
      head_single = (factor[0] == 7'd1) & (factor[1] == 7'd1) & (factor[2] == 7'd1) & (inside_u == 7'd1);
    end
  end

  // Normalize the inside factors
  always_comb begin
    norm_e3 = head_quad ? factor[3] : 7'd0;
    if (head_single) begin
      norm_iu = 7'd1;
      norm_iv = head_quad ? 7'd1 : 7'd0;
    end else if (head_quad) begin
      norm_iu = (inside_u < 7'd2) ? 7'd2 : inside_u;
      norm_iv = (inside_v < 7'd2) ? 7'd2 : inside_v;
    end else begin
      norm_iu = (inside_u < 7'd3) ? 7'd3 : inside_u;
      norm_iv = 7'd0;
    end
  end

  assign head_word0 = {1'b0, norm_e3, 1'b0, factor[2], 1'b0, factor[1], 1'b0, factor[0]};
  assign head_word1 = {head_type, 1'b0, norm_iv, 1'b0, norm_iu};

  // Decode stage
  logic         d_valid;
  logic         d_header;
  logic         d_culled;
  logic         d_bad_type;
  logic         d_zero_edge;
  logic         d_clamp;
  logic [127:0] d_data;
  logic         consume;
  logic         load;

  assign load = (skid_count != 2'd0) & (~d_valid | consume);
  assign pop = load;

  always_ff @(posedge clk) begin
    if (load) begin
      d_header <= head[127];
      d_culled <= head_bad_type | head_zero_edge;
      d_bad_type <= head_bad_type;
      d_zero_edge <= head_zero_edge;
      d_clamp <= head_clamp;
      if (head[127])
        d_data <= {72'd0, head_word1, head_word0};
      else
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
      header_word0 <= d_data[31:0];
      header_word1 <= d_data[55:32];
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
