// Vertex evaluator

module pe_evaluator #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Ready queue and store
  input  logic         q_valid,
  output logic         q_ready,
  input  logic [5:0]   q_slot,
  output logic         rd_valid,
  output logic [5:0]   rd_slot,
  output logic [1:0]   rd_row,
  input  logic [511:0] rd_data,
  output logic         free_valid,
  output logic [5:0]   free_slot,

  // Patch to the walker
  output logic         patch_valid,
  input  logic         patch_ready,
  output logic [5:0]   patch_slot,
  output logic         patch_type,
  output logic [6:0]   patch_e0,
  output logic [6:0]   patch_e1,
  output logic [6:0]   patch_e2,
  output logic [6:0]   patch_e3,
  output logic [6:0]   patch_i0,
  output logic [6:0]   patch_i1,

  // Misses and patch end
  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [7:0]   miss_seq,
  input  logic [15:0]  miss_u,
  input  logic [15:0]  miss_v,
  input  logic         miss_first,
  input  logic         end_valid,
  output logic         end_ready,
  input  logic         walker_blocked,

  // Vertices to the output FIFO
  output logic         vtx_wr_valid,
  output logic [7:0]   vtx_wr_seq,
  output logic         vtx_wr_first,
  output logic [230:0] vtx_wr_data,

  output logic         busy
);
  localparam int WRITE_DELAY = 6;

  // Setup
  logic         cb_release;
  logic         cb_claim;
  logic         cb_row_write;
  logic [1:0]   cb_row_index;
  logic [383:0] cb_row_data;
  logic         cb_diff_write;
  logic [5:0]   cb_diff_index;
  logic [31:0]  cb_diff_data;
  logic         setup_busy;

  pe_setup u_setup (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .q_valid      (q_valid),
    .q_ready      (q_ready),
    .q_slot       (q_slot),
    .rd_valid     (rd_valid),
    .rd_slot      (rd_slot),
    .rd_row       (rd_row),
    .rd_data      (rd_data),
    .free_valid   (free_valid),
    .free_slot    (free_slot),
    .patch_valid  (patch_valid),
    .patch_ready  (patch_ready),
    .patch_slot   (patch_slot),
    .patch_type   (patch_type),
    .patch_e0     (patch_e0),
    .patch_e1     (patch_e1),
    .patch_e2     (patch_e2),
    .patch_e3     (patch_e3),
    .patch_i0     (patch_i0),
    .patch_i1     (patch_i1),
    .cb_release   (cb_release),
    .cb_claim     (cb_claim),
    .cb_row_write (cb_row_write),
    .cb_row_index (cb_row_index),
    .cb_row_data  (cb_row_data),
    .cb_diff_write(cb_diff_write),
    .cb_diff_index(cb_diff_index),
    .cb_diff_data (cb_diff_data),
    .busy         (setup_busy)
  );

  // Sequencer
  logic                pc_valid;
  logic [7:0]          pc;
  logic                program_triangle;
  logic [7:0]          pc_next;
  logic                program_triangle_next;
  logic                load;
  logic [LANES-1:0]    load_active;
  logic [21*LANES-1:0] load_a;
  logic [21*LANES-1:0] load_b;
  logic [21*LANES-1:0] load_c;
  logic [LANES-1:0]    load_high_u;
  logic [LANES-1:0]    load_high_v;
  logic [2:0]          drain_count;
  logic [8*LANES-1:0]  drain_seq;
  logic [16*LANES-1:0] drain_u;
  logic [16*LANES-1:0] drain_v;
  logic [LANES-1:0]    drain_first;
  logic                sequencer_busy;

  // Microprogram word at the program counter
  logic       word_valid;
  logic       word_last;
  logic       word_cb_last;
  logic [1:0] word_x_sel;
  logic [2:0] word_y_sel;
  logic [2:0] word_z_sel;
  logic       word_z_negate;
  logic       word_high_v;
  logic [5:0] word_ra0;
  logic [5:0] word_ra1;
  logic [5:0] word_ra1_high;
  logic [6:0] word_cb_a;
  logic [5:0] word_cb_b;
  logic [5:0] word_cb_c;
  logic       word_rf_write;
  logic [5:0] word_rf_address;
  logic       word_acc_write;
  logic [2:0] word_out_sel;

  pe_sequencer #(.LANES(LANES)) u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_seq        (miss_seq),
    .miss_u          (miss_u),
    .miss_v          (miss_v),
    .miss_first      (miss_first),
    .end_valid       (end_valid),
    .end_ready       (end_ready),
    .walker_blocked  (walker_blocked),
    .triangle        (patch_type),
    .claim           (cb_claim),
    .cb_release      (cb_release),
    .pc_valid        (pc_valid),
    .pc              (pc),
    .program_triangle(program_triangle),
    .pc_next         (pc_next),
    .program_triangle_next(program_triangle_next),
    .word_last       (word_last),
    .word_cb_last    (word_cb_last),
    .load            (load),
    .load_active     (load_active),
    .load_a          (load_a),
    .load_b          (load_b),
    .load_c          (load_c),
    .load_high_u     (load_high_u),
    .load_high_v     (load_high_v),
    .drain_count     (drain_count),
    .drain_seq       (drain_seq),
    .drain_u         (drain_u),
    .drain_v         (drain_v),
    .drain_first     (drain_first),
    .busy            (sequencer_busy)
  );

  // Program ROM with one address register per field group, because a single program counter
  // fans out to every product term of the ROM and misses the cycle.
  localparam int ADDRESS_COPIES = 4;

  logic [7:0] rom_pc [ADDRESS_COPIES];
  logic       rom_triangle [ADDRESS_COPIES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < ADDRESS_COPIES; k++) begin
      rom_pc[k] <= pc_next;
      rom_triangle[k] <= program_triangle_next;
    end
  end

  pe_microcode u_microcode (
    .triangle         (program_triangle),
    .pc               (pc),
    .last             (word_last),
    .cb_last          (word_cb_last),
    .select_triangle  (rom_triangle[0]),
    .select_pc        (rom_pc[0]),
    .valid            (word_valid),
    .x_sel            (word_x_sel),
    .y_sel            (word_y_sel),
    .z_sel            (word_z_sel),
    .z_negate         (word_z_negate),
    .high_v           (word_high_v),
    .register_triangle(rom_triangle[1]),
    .register_pc      (rom_pc[1]),
    .ra0              (word_ra0),
    .ra1              (word_ra1),
    .ra1_high         (word_ra1_high),
    .buffer_triangle  (rom_triangle[2]),
    .buffer_pc        (rom_pc[2]),
    .cb_a             (word_cb_a),
    .cb_b             (word_cb_b),
    .cb_c             (word_cb_c),
    .write_triangle   (rom_triangle[3]),
    .write_pc         (rom_pc[3]),
    .rf_write         (word_rf_write),
    .rf_address       (word_rf_address),
    .acc_write        (word_acc_write),
    .out_sel          (word_out_sel)
  );

  // Fetched word
  logic       fetch_valid;
  logic       fetch_last;
  logic [1:0] fetch_x_sel;
  logic [2:0] fetch_y_sel;
  logic [2:0] fetch_z_sel;
  logic       fetch_z_negate;
  logic       fetch_high_v;
  logic [5:0] fetch_ra0;
  logic [5:0] fetch_ra1;
  logic [5:0] fetch_ra1_high;
  logic [6:0] fetch_cb_a;
  logic [5:0] fetch_cb_b;
  logic [5:0] fetch_cb_c;
  logic       fetch_rf_write;
  logic [5:0] fetch_rf_address;
  logic       fetch_acc_write;
  logic [2:0] fetch_out_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
    end else begin
      fetch_valid <= pc_valid && word_valid;
      fetch_last <= pc_valid && word_last;
    end
  end

  always_ff @(posedge clk) begin
    fetch_x_sel      <= word_x_sel;
    fetch_y_sel      <= word_y_sel;
    fetch_z_sel      <= word_z_sel;
    fetch_z_negate   <= word_z_negate;
    fetch_high_v     <= word_high_v;
    fetch_ra0        <= word_ra0;
    fetch_ra1        <= word_ra1;
    fetch_ra1_high   <= word_ra1_high;
    fetch_cb_a       <= word_cb_a;
    fetch_cb_b       <= word_cb_b;
    fetch_cb_c       <= word_cb_c;
    fetch_rf_write   <= word_rf_write;
    fetch_rf_address <= word_rf_address;
    fetch_acc_write  <= word_acc_write;
    fetch_out_sel    <= word_out_sel;
  end

  // Read stage word for the buffer and the write controls; each lane keeps its own copy of
  // the operand fields beside its register file, so that the read stage starts locally.
  logic       op_valid;
  logic       op_last;
  logic [6:0] op_cb_a;
  logic [5:0] op_cb_b;
  logic [5:0] op_cb_c;
  logic       op_rf_write;
  logic [5:0] op_rf_address;
  logic       op_acc_write;
  logic [2:0] op_out_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_last <= 1'b0;
    end else begin
      op_valid <= fetch_valid;
      op_last <= fetch_last;
    end
  end

  always_ff @(posedge clk) begin
    op_cb_a       <= fetch_cb_a;
    op_cb_b       <= fetch_cb_b;
    op_cb_c       <= fetch_cb_c;
    op_rf_write   <= fetch_rf_write;
    op_rf_address <= fetch_rf_address;
    op_acc_write  <= fetch_acc_write;
    op_out_sel    <= fetch_out_sel;
  end

  // Constant buffer
  logic [31:0] cb_a;
  logic [31:0] cb_b;
  logic [31:0] cb_c;

  pe_const_buffer u_cb (
    .clk           (clk),
    .scan_en       (scan_en),
    .row_write     (cb_row_write),
    .row_index     (cb_row_index),
    .row_data      (cb_row_data),
    .diff_write    (cb_diff_write),
    .diff_index    (cb_diff_index),
    .diff_data     (cb_diff_data),
    .read_a_address(op_cb_a),
    .read_b_address(op_cb_b),
    .read_c_address(op_cb_c),
    .read_a        (cb_a),
    .read_b        (cb_b),
    .read_c        (cb_c)
  );

  // Carry the write controls along to the FMA result
  logic       wb_valid [WRITE_DELAY];
  logic       wb_last [WRITE_DELAY];
  logic       wb_rf_write [WRITE_DELAY];
  logic [5:0] wb_rf_address [WRITE_DELAY];
  logic       wb_acc_write [WRITE_DELAY];
  logic [2:0] wb_out_sel [WRITE_DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < WRITE_DELAY; s++) begin
        wb_valid[s] <= 1'b0;
        wb_last[s] <= 1'b0;
      end
    end else begin
      wb_valid[0] <= op_valid;
      wb_last[0] <= op_last;
      for (int s = 1; s < WRITE_DELAY; s++) begin
        wb_valid[s] <= wb_valid[s - 1];
        wb_last[s] <= wb_last[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    wb_rf_write[0]   <= op_rf_write;
    wb_rf_address[0] <= op_rf_address;
    wb_acc_write[0]  <= op_acc_write;
    wb_out_sel[0]    <= op_out_sel;
    for (int s = 1; s < WRITE_DELAY; s++) begin
      wb_rf_write[s]   <= wb_rf_write[s - 1];
      wb_rf_address[s] <= wb_rf_address[s - 1];
      wb_acc_write[s]  <= wb_acc_write[s - 1];
      wb_out_sel[s]    <= wb_out_sel[s - 1];
    end
  end

  // Lanes
  logic [191:0] staging [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pe_lane u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .load       (load),
      .load_active(load_active[l]),
      .load_a     (load_a[21 * l +: 21]),
      .load_b     (load_b[21 * l +: 21]),
      .load_c     (load_c[21 * l +: 21]),
      .load_high_u(load_high_u[l]),
      .load_high_v(load_high_v[l]),
      .word_valid (fetch_valid),
      .x_sel      (fetch_x_sel),
      .y_sel      (fetch_y_sel),
      .z_sel      (fetch_z_sel),
      .z_negate   (fetch_z_negate),
      .high_v     (fetch_high_v),
      .ra0        (fetch_ra0),
      .ra1        (fetch_ra1),
      .ra1_high   (fetch_ra1_high),
      .cb_a       (cb_a),
      .cb_b       (cb_b),
      .cb_c       (cb_c),
      .rf_write   (wb_rf_write[WRITE_DELAY - 1]),
      .rf_address (wb_rf_address[WRITE_DELAY - 1]),
      .acc_write  (wb_acc_write[WRITE_DELAY - 1]),
      .out_sel    (wb_out_sel[WRITE_DELAY - 1]),
      .staging    (staging[l])
    );
  end

  // Drain the group one vertex per cycle once its last result is written. One staging set per
  // lane is enough, because no program writes a staging field in its first five words, so the
  // drain ends before the next group's first staging write.
  logic       draining;
  logic [2:0] drain_index;
  logic       drain_done;

  assign drain_done = drain_index == drain_count - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      drain_index <= 3'd0;
    end else if (wb_valid[WRITE_DELAY - 1] && wb_last[WRITE_DELAY - 1]) begin
      draining <= 1'b1;
      drain_index <= 3'd0;
    end else if (draining) begin
      draining <= !drain_done;
      drain_index <= drain_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vtx_wr_valid <= 1'b0;
    end else begin
      vtx_wr_valid <= draining;
    end
  end

  logic vertex_clk;

  pe_clock_gate u_vertex_gate (
    .clk    (clk),
    .enable (draining),
    .scan_en(scan_en),
    .gclk   (vertex_clk)
  );

  always_ff @(posedge vertex_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (drain_index == 3'(l)) begin
        vtx_wr_seq   <= drain_seq[8 * l +: 8];
        vtx_wr_first <= drain_first[l];
        vtx_wr_data  <= {drain_seq[8 * l +: 7], drain_v[16 * l +: 16], drain_u[16 * l +: 16], staging[l]};
      end
    end
  end

  // Report idle when no patch, group, operation or vertex is in flight
  logic writes_pending;

  always_comb begin
    writes_pending = 1'b0;
    for (int s = 0; s < WRITE_DELAY; s++) begin
      writes_pending = writes_pending || wb_valid[s];
    end
  end

  assign busy = setup_busy || sequencer_busy || fetch_valid || op_valid || writes_pending || draining || vtx_wr_valid;
endmodule
