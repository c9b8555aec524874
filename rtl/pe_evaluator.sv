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

  // Program ROM, one copy per field group, each with its own address register, because a
  // single program counter fans out to every product term of the ROM and misses the cycle.
  localparam int ROM_COPIES = 4;

  logic [7:0] rom_pc [ROM_COPIES];
  logic       rom_triangle [ROM_COPIES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < ROM_COPIES; k++) begin
      rom_pc[k] <= pc_next;
      rom_triangle[k] <= program_triangle_next;
    end
  end

  pe_microcode u_flags (
    .triangle  (program_triangle),
    .pc        (pc),
    .last      (word_last),
    .cb_last   (word_cb_last),
    .valid     (),
    .x_sel     (),
    .y_sel     (),
    .z_sel     (),
    .z_negate  (),
    .high_v    (),
    .ra0       (),
    .ra1       (),
    .ra1_high  (),
    .cb_a      (),
    .cb_b      (),
    .cb_c      (),
    .rf_write  (),
    .rf_address(),
    .acc_write (),
    .out_sel   ()
  );

  pe_microcode u_rom_select (
    .triangle  (rom_triangle[0]),
    .pc        (rom_pc[0]),
    .last      (),
    .cb_last   (),
    .valid     (word_valid),
    .x_sel     (word_x_sel),
    .y_sel     (word_y_sel),
    .z_sel     (word_z_sel),
    .z_negate  (word_z_negate),
    .high_v    (word_high_v),
    .ra0       (),
    .ra1       (),
    .ra1_high  (),
    .cb_a      (),
    .cb_b      (),
    .cb_c      (),
    .rf_write  (),
    .rf_address(),
    .acc_write (),
    .out_sel   ()
  );

  pe_microcode u_rom_register (
    .triangle  (rom_triangle[1]),
    .pc        (rom_pc[1]),
    .last      (),
    .cb_last   (),
    .valid     (),
    .x_sel     (),
    .y_sel     (),
    .z_sel     (),
    .z_negate  (),
    .high_v    (),
    .ra0       (word_ra0),
    .ra1       (word_ra1),
    .ra1_high  (word_ra1_high),
    .cb_a      (),
    .cb_b      (),
    .cb_c      (),
    .rf_write  (),
    .rf_address(),
    .acc_write (),
    .out_sel   ()
  );

  pe_microcode u_rom_buffer (
    .triangle  (rom_triangle[2]),
    .pc        (rom_pc[2]),
    .last      (),
    .cb_last   (),
    .valid     (),
    .x_sel     (),
    .y_sel     (),
    .z_sel     (),
    .z_negate  (),
    .high_v    (),
    .ra0       (),
    .ra1       (),
    .ra1_high  (),
    .cb_a      (word_cb_a),
    .cb_b      (word_cb_b),
    .cb_c      (word_cb_c),
    .rf_write  (),
    .rf_address(),
    .acc_write (),
    .out_sel   ()
  );

  pe_microcode u_rom_write (
    .triangle  (rom_triangle[3]),
    .pc        (rom_pc[3]),
    .last      (),
    .cb_last   (),
    .valid     (),
    .x_sel     (),
    .y_sel     (),
    .z_sel     (),
    .z_negate  (),
    .high_v    (),
    .ra0       (),
    .ra1       (),
    .ra1_high  (),
    .cb_a      (),
    .cb_b      (),
    .cb_c      (),
    .rf_write  (word_rf_write),
    .rf_address(word_rf_address),
    .acc_write (word_acc_write),
    .out_sel   (word_out_sel)
  );

  // Read stage word
  logic       op_valid;
  logic       op_last;
  logic [1:0] op_x_sel;
  logic [2:0] op_y_sel;
  logic [2:0] op_z_sel;
  logic       op_z_negate;
  logic       op_high_v;
  logic [5:0] op_ra0;
  logic [5:0] op_ra1;
  logic [5:0] op_ra1_high;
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
      op_valid <= pc_valid && word_valid;
      op_last <= pc_valid && word_last;
    end
  end

  always_ff @(posedge clk) begin
    op_x_sel      <= word_x_sel;
    op_y_sel      <= word_y_sel;
    op_z_sel      <= word_z_sel;
    op_z_negate   <= word_z_negate;
    op_high_v     <= word_high_v;
    op_ra0        <= word_ra0;
    op_ra1        <= word_ra1;
    op_ra1_high   <= word_ra1_high;
    op_cb_a       <= word_cb_a;
    op_cb_b       <= word_cb_b;
    op_cb_c       <= word_cb_c;
    op_rf_write   <= word_rf_write;
    op_rf_address <= word_rf_address;
    op_acc_write  <= word_acc_write;
    op_out_sel    <= word_out_sel;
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

  // Write controls follow the operation to the FMA result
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
      .op_valid   (op_valid),
      .x_sel      (op_x_sel),
      .y_sel      (op_y_sel),
      .z_sel      (op_z_sel),
      .z_negate   (op_z_negate),
      .high_v     (op_high_v),
      .ra0        (op_ra0),
      .ra1        (op_ra1),
      .ra1_high   (op_ra1_high),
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

  // Drain the group one vertex per cycle once its last result is written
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

  // Idle when no patch, group, operation or vertex is in flight
  logic writes_pending;

  always_comb begin
    writes_pending = 1'b0;
    for (int s = 0; s < WRITE_DELAY; s++) begin
      writes_pending = writes_pending || wb_valid[s];
    end
  end

  assign busy = setup_busy || sequencer_busy || op_valid || writes_pending || draining || vtx_wr_valid;
endmodule
