// Output FIFO, triangle queue and output ports

module pe_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         vtx_wr_valid,
  input  logic [7:0]   vtx_wr_seq,
  input  logic         vtx_wr_first,
  input  logic [230:0] vtx_wr_data,
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [7:0]   tri_seq0,
  input  logic [7:0]   tri_seq1,
  input  logic [7:0]   tri_seq2,
  input  logic         tri_first,
  input  logic         tri_last,
  input  logic         tri_domain,
  output logic [7:0]   read_ptr,
  output logic         vtx_out_valid,
  input  logic         vtx_out_ready,
  output logic [230:0] vtx_out_data,
  output logic         tri_out_valid,
  input  logic         tri_out_ready,
  output logic [23:0]  tri_out_data,
  output logic         ev_vertex,
  output logic         ev_triangle,
  output logic         busy
);

  localparam int QueueDepth = 16;

  // FIFO state
  logic [127:0] written;
  logic [127:0] first_mark;
  logic [7:0]   fetch_seq;
  logic [7:0]   accept_seq;
  logic         fetch_pending;
  logic         patch_open;

  // Vertex skid
  logic         head_valid;
  logic [230:0] head_data;
  logic         spare_valid;
  logic [230:0] spare_data;

  // Triangle queue
  logic [15:0]  entry_valid;
  logic [26:0]  entry_word [QueueDepth];
  logic [3:0]   tail;
  logic [3:0]   oldest;
  logic [3:0]   next_present;

  logic [255:0] wr_word;
  logic [255:0] rd_word;
  logic [6:0]   fetch_index;
  logic [7:0]   retire_seq;
  logic         retire_blocked;
  logic         check_fresh;
  logic         check_written;
  logic         check_first;
  logic         check_blocked;
  logic         writing_fetch;
  logic         fetch_room;
  logic         fetch;
  logic         head_load;
  logic         spare_load;
  logic         vertex_taken;
  logic         head_clk;
  logic         spare_clk;

  logic         tri_push;
  logic         tri_taken;
  logic         present_ready;
  logic         present_fresh;
  logic         present_done_q;
  logic [7:0]   present_seq [3];
  logic [2:0]   present_flags;
  logic [2:0]   present_done;
  logic [7:0]   present_age [3];
  logic         present_load;
  logic         last_taken;
  logic [26:0]  present_word;

  // Store vertices at their sequence number
  assign wr_word = {24'd0, vtx_wr_first, vtx_wr_data};

  pe_fifo_ram u_fifo_bank0 (
    .clk   (clk),
    .ren   (fetch),
    .raddr (fetch_index),
    .rdata (rd_word[63:0]),
    .wen   (vtx_wr_valid),
    .waddr (vtx_wr_seq[6:0]),
    .wdata (wr_word[63:0])
  );

  pe_fifo_ram u_fifo_bank1 (
    .clk   (clk),
    .ren   (fetch),
    .raddr (fetch_index),
    .rdata (rd_word[127:64]),
    .wen   (vtx_wr_valid),
    .waddr (vtx_wr_seq[6:0]),
    .wdata (wr_word[127:64])
  );

  pe_fifo_ram u_fifo_bank2 (
    .clk   (clk),
    .ren   (fetch),
    .raddr (fetch_index),
    .rdata (rd_word[191:128]),
    .wen   (vtx_wr_valid),
    .waddr (vtx_wr_seq[6:0]),
    .wdata (wr_word[191:128])
  );

  pe_fifo_ram u_fifo_bank3 (
    .clk   (clk),
    .ren   (fetch),
    .raddr (fetch_index),
    .rdata (rd_word[255:192]),
    .wen   (vtx_wr_valid),
    .waddr (vtx_wr_seq[6:0]),
    .wdata (wr_word[255:192])
  );

  // Find a queued or arriving triangle that still uses the slot's previous vertex
  assign fetch_index = fetch_seq[6:0];
  assign retire_seq  = fetch_seq ^ 8'h80;

  always_comb begin
    retire_blocked = tri_push && ((tri_seq0 == retire_seq) || (tri_seq1 == retire_seq) || (tri_seq2 == retire_seq));
    for (int e = 0; e < QueueDepth; e++) begin
      for (int k = 0; k < 3; k++) begin
        if (entry_valid[e] && (entry_word[e][8*k +: 8] == retire_seq)) begin
          retire_blocked = 1'b1;
        end
      end
    end
  end

  // Register the checks of the next vertex
  // They hold for the next cycle as long as fetch_seq stays, since a triangle or vertex that arrives at the
  // edge is counted and the queue only shrinks. After a fetch they are taken again, so a fetch is followed by
  // one idle cycle.
  assign writing_fetch = vtx_wr_valid && (vtx_wr_seq[6:0] == fetch_index);

  always_ff @(posedge clk) begin
    check_written <= written[fetch_index] || writing_fetch;
    check_first   <= writing_fetch ? vtx_wr_first : first_mark[fetch_index];
    check_blocked <= retire_blocked;
  end

  // Fetch the next vertex into the skid
  // The read is decided from registered state only, so vtx_out_ready reaches no macro pin. That allows a
  // fetch in every other cycle, well above the evaluator's vertex rate.
  assign fetch_room = !spare_valid && !(head_valid && fetch_pending);
  assign fetch = check_fresh && check_written && !check_blocked && fetch_room && !(check_first && patch_open);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (rst) begin
        written[i] <= 1'b0;
      end else if (vtx_wr_valid && (vtx_wr_seq[6:0] == i[6:0])) begin
        written[i] <= 1'b1;
      end else if (fetch && (fetch_index == i[6:0])) begin
        written[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (vtx_wr_valid && (vtx_wr_seq[6:0] == i[6:0])) begin
        first_mark[i] <= vtx_wr_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_seq     <= '0;
      fetch_pending <= 1'b0;
      check_fresh   <= 1'b0;
    end else begin
      fetch_pending <= fetch;
      check_fresh   <= !fetch;
      if (fetch) begin
        fetch_seq <= fetch_seq + 8'd1;
      end
    end
  end

  // Hold a patch's first vertex until the previous patch's last triangle is taken
  assign last_taken = tri_taken && tri_out_data[22];

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_open <= 1'b0;
    end else begin
      patch_open <= (patch_open && !last_taken) || (fetch && check_first);
    end
  end

  // Move vertices through the two-entry skid
  assign vertex_taken = head_valid && vtx_out_ready;
  assign head_load  = (!head_valid || vtx_out_ready) && (spare_valid || fetch_pending);
  assign spare_load = fetch_pending && head_valid && !vtx_out_ready;

  pe_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  pe_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : rd_word[230:0];
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= rd_word[230:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!head_valid || vtx_out_ready) begin
        head_valid <= spare_valid || fetch_pending;
      end
      if (spare_valid) begin
        spare_valid <= !vtx_out_ready;
      end else begin
        spare_valid <= spare_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_seq <= '0;
    end else if (vertex_taken) begin
      accept_seq <= accept_seq + 8'd1;
    end
  end

  assign vtx_out_valid = head_valid;
  assign vtx_out_data  = head_data;
  assign read_ptr      = accept_seq;

  // Queue triangles in walker order
  assign tri_ready = !entry_valid[tail];
  assign tri_push  = tri_valid && tri_ready;
  assign tri_taken = tri_out_valid && tri_out_ready;

  for (genvar e = 0; e < QueueDepth; e++) begin : g_entry
    logic        entry_clk;
    logic [26:0] stored;

    pe_clock_gate u_gate (
      .clk     (clk),
      .enable  (tri_push && (tail == 4'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {tri_domain, tri_last, tri_first, tri_seq2, tri_seq1, tri_seq0};
    end

    assign entry_word[e] = stored;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QueueDepth; e++) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
      end else if (tri_push && (tail == 4'(e))) begin
        entry_valid[e] <= 1'b1;
      end else if (tri_taken && (oldest == 4'(e))) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  // Present the next triangle once the vertex port has taken its vertices
  // An entry stays queued until the port takes it, so the retire check above also covers the presented one.
  // The check is registered like the fetch checks, and a triangle is presented at most every other cycle.
  assign present_word = entry_word[next_present];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      present_seq[k]  = present_word[8*k +: 8];
      present_age[k]  = accept_seq - present_seq[k] - 8'd1;
      present_done[k] = !present_age[k][7];
    end
  end

  assign present_flags = present_word[26:24];
  assign present_ready = present_fresh && present_done_q;
  assign present_load  = !tri_out_valid || tri_out_ready;

  always_ff @(posedge clk) begin
    present_done_q <= entry_valid[next_present] && (&present_done);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail          <= '0;
      oldest        <= '0;
      next_present  <= '0;
      present_fresh <= 1'b0;
      tri_out_valid <= 1'b0;
    end else begin
      present_fresh <= !(present_load && present_ready);
      if (tri_push) begin
        tail <= tail + 4'd1;
      end
      if (tri_taken) begin
        oldest <= oldest + 4'd1;
      end
      if (present_load) begin
        tri_out_valid <= present_ready;
        if (present_ready) begin
          next_present <= next_present + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (present_load && present_ready) begin
      tri_out_data <= {present_flags, present_seq[2][6:0], present_seq[1][6:0], present_seq[0][6:0]};
    end
  end

  // Count transfers one cycle late, so the ready inputs only reach flops
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_vertex   <= 1'b0;
      ev_triangle <= 1'b0;
    end else begin
      ev_vertex   <= vertex_taken;
      ev_triangle <= tri_taken;
    end
  end

  assign busy = (|written) || fetch_pending || head_valid || (|entry_valid);

endmodule
