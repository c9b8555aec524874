// Patch evaluator top level

module patch_evaluator (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         patch_in_valid,
  output logic         patch_in_ready,
  input  logic [127:0] patch_in_data,

  output logic         vtx_out_valid,
  input  logic         vtx_out_ready,
  output logic [230:0] vtx_out_data,

  output logic         tri_out_valid,
  input  logic         tri_out_ready,
  output logic [23:0]  tri_out_data,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_frame,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_frame,
  input  logic [3:0]   ring_node_id,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int LANES = 3;

  // Scan chains are stitched by the layout flow
  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst;
  logic ring_rst;

  pe_reset_sync u_core_reset (
    .clk     (core_clk),
    .rst_n_in(core_rst_n),
    .rst     (core_rst)
  );

  pe_reset_sync u_ring_reset (
    .clk     (ring_clk),
    .rst_n_in(ring_rst_n),
    .rst     (ring_rst)
  );

  // Patch input to store
  logic         pause;
  logic         st_wr_valid;
  logic         st_wr_ready;
  logic [5:0]   st_wr_slot;
  logic [3:0]   st_wr_point;
  logic [127:0] st_wr_data;
  logic         queue_valid;
  logic         queue_ready;
  logic [5:0]   queue_slot;
  logic         free_valid;
  logic [5:0]   free_slot;
  logic         ev_framing;
  logic         ev_type;
  logic         ev_cull;
  logic         ev_clamp;
  logic         ev_patch;
  logic [6:0]   slots_used;
  logic         input_busy;

  pe_patch_input u_input (
    .clk        (core_clk),
    .rst        (core_rst),
    .in_valid   (patch_in_valid),
    .in_ready   (patch_in_ready),
    .in_data    (patch_in_data),
    .pause      (pause),
    .st_wr_valid(st_wr_valid),
    .st_wr_ready(st_wr_ready),
    .st_wr_slot (st_wr_slot),
    .st_wr_point(st_wr_point),
    .st_wr_data (st_wr_data),
    .q_valid    (queue_valid),
    .q_ready    (queue_ready),
    .q_slot     (queue_slot),
    .free_valid (free_valid),
    .free_slot  (free_slot),
    .ev_framing (ev_framing),
    .ev_type    (ev_type),
    .ev_cull    (ev_cull),
    .ev_clamp   (ev_clamp),
    .ev_patch   (ev_patch),
    .slots_used (slots_used),
    .busy       (input_busy)
  );

  // Control-point store
  logic         store_rd_valid;
  logic [5:0]   store_rd_slot;
  logic [1:0]   store_rd_row;
  logic [511:0] store_rd_data;

  pe_point_store u_store (
    .clk     (core_clk),
    .rst     (core_rst),
    .wr_valid(st_wr_valid),
    .wr_ready(st_wr_ready),
    .wr_slot (st_wr_slot),
    .wr_point(st_wr_point),
    .wr_data (st_wr_data),
    .rd_valid(store_rd_valid),
    .rd_slot (store_rd_slot),
    .rd_row  (store_rd_row),
    .rd_data (store_rd_data)
  );

  // Setup, sequencer and lanes
  logic         patch_valid;
  logic         patch_ready;
  logic [5:0]   patch_slot;
  logic         patch_type;
  logic [6:0]   patch_e0;
  logic [6:0]   patch_e1;
  logic [6:0]   patch_e2;
  logic [6:0]   patch_e3;
  logic [6:0]   patch_i0;
  logic [6:0]   patch_i1;
  logic         miss_valid;
  logic         miss_ready;
  logic [7:0]   miss_seq;
  logic [15:0]  miss_u;
  logic [15:0]  miss_v;
  logic         miss_first;
  logic         end_valid;
  logic         end_ready;
  logic         walker_blocked;
  logic         alloc_blocked;
  logic         vtx_wr_valid;
  logic [7:0]   vtx_wr_seq;
  logic         vtx_wr_first;
  logic [230:0] vtx_wr_data;
  logic         evaluator_busy;

  pe_evaluator #(.LANES(LANES)) u_evaluator (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .q_valid       (queue_valid),
    .q_ready       (queue_ready),
    .q_slot        (queue_slot),
    .rd_valid      (store_rd_valid),
    .rd_slot       (store_rd_slot),
    .rd_row        (store_rd_row),
    .rd_data       (store_rd_data),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .patch_valid   (patch_valid),
    .patch_ready   (patch_ready),
    .patch_slot    (patch_slot),
    .patch_type    (patch_type),
    .patch_e0      (patch_e0),
    .patch_e1      (patch_e1),
    .patch_e2      (patch_e2),
    .patch_e3      (patch_e3),
    .patch_i0      (patch_i0),
    .patch_i1      (patch_i1),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_seq      (miss_seq),
    .miss_u        (miss_u),
    .miss_v        (miss_v),
    .miss_first    (miss_first),
    .end_valid     (end_valid),
    .end_ready     (end_ready),
    .walker_blocked(walker_blocked | alloc_blocked),
    .vtx_wr_valid  (vtx_wr_valid),
    .vtx_wr_seq    (vtx_wr_seq),
    .vtx_wr_first  (vtx_wr_first),
    .vtx_wr_data   (vtx_wr_data),
    .busy          (evaluator_busy)
  );

  // Domain walker
  logic         lk_valid;
  logic         lk_ready;
  logic         lk_start;
  logic         lk_pre;
  logic [5:0]   lk_slot;
  logic [13:0]  lk_index;
  logic [15:0]  lk_u;
  logic [15:0]  lk_v;
  logic         lk_resp_valid;
  logic [7:0]   lk_resp_seq;
  logic         tri_valid;
  logic         tri_ready;
  logic [7:0]   tri_seq0;
  logic [7:0]   tri_seq1;
  logic [7:0]   tri_seq2;
  logic         tri_first;
  logic         tri_last;
  logic         tri_domain;
  logic         walker_busy;

  pe_walker u_walker (
    .clk          (core_clk),
    .rst          (core_rst),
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
    .lk_valid     (lk_valid),
    .lk_ready     (lk_ready),
    .lk_start     (lk_start),
    .lk_pre       (lk_pre),
    .lk_slot      (lk_slot),
    .lk_index     (lk_index),
    .lk_u         (lk_u),
    .lk_v         (lk_v),
    .lk_resp_valid(lk_resp_valid),
    .lk_resp_seq  (lk_resp_seq),
    .end_valid    (end_valid),
    .end_ready    (end_ready),
    .tri_valid    (tri_valid),
    .tri_ready    (tri_ready),
    .tri_seq0     (tri_seq0),
    .tri_seq1     (tri_seq1),
    .tri_seq2     (tri_seq2),
    .tri_first    (tri_first),
    .tri_last     (tri_last),
    .tri_domain   (tri_domain),
    .blocked      (walker_blocked),
    .busy         (walker_busy)
  );

  // Vertex-reuse cache
  logic [7:0] read_ptr;
  logic       ev_hit;
  logic       ev_miss;

  pe_vertex_cache u_cache (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .lk_valid     (lk_valid),
    .lk_ready     (lk_ready),
    .lk_start     (lk_start),
    .lk_pre       (lk_pre),
    .lk_slot      (lk_slot),
    .lk_index     (lk_index),
    .lk_u         (lk_u),
    .lk_v         (lk_v),
    .lk_resp_valid(lk_resp_valid),
    .lk_resp_seq  (lk_resp_seq),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_seq     (miss_seq),
    .miss_u       (miss_u),
    .miss_v       (miss_v),
    .miss_first   (miss_first),
    .read_ptr     (read_ptr),
    .alloc_blocked(alloc_blocked),
    .ev_hit       (ev_hit),
    .ev_miss      (ev_miss)
  );

  // Output FIFO, triangle queue and ports
  logic ev_vertex;
  logic ev_triangle;
  logic output_busy;

  pe_output u_output (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .vtx_wr_valid (vtx_wr_valid),
    .vtx_wr_seq   (vtx_wr_seq),
    .vtx_wr_first (vtx_wr_first),
    .vtx_wr_data  (vtx_wr_data),
    .tri_valid    (tri_valid),
    .tri_ready    (tri_ready),
    .tri_seq0     (tri_seq0),
    .tri_seq1     (tri_seq1),
    .tri_seq2     (tri_seq2),
    .tri_first    (tri_first),
    .tri_last     (tri_last),
    .tri_domain   (tri_domain),
    .read_ptr     (read_ptr),
    .vtx_out_valid(vtx_out_valid),
    .vtx_out_ready(vtx_out_ready),
    .vtx_out_data (vtx_out_data),
    .tri_out_valid(tri_out_valid),
    .tri_out_ready(tri_out_ready),
    .tri_out_data (tri_out_data),
    .ev_vertex    (ev_vertex),
    .ev_triangle  (ev_triangle),
    .busy         (output_busy)
  );

  // Register ring
  logic        ring_req;
  logic [7:0]  ring_addr;
  logic        ring_write;
  logic [31:0] ring_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_err;
  logic        core_hold;
  logic        ring_hold;
  logic        core_hold_seen;
  logic        ring_hold_seen;

  pe_core_regs #(.LANES(LANES)) u_core_regs (
    .clk           (core_clk),
    .rst           (core_rst),
    .req           (ring_req),
    .addr          (ring_addr),
    .write         (ring_write),
    .wdata         (ring_wdata),
    .ack           (core_ack),
    .rdata         (core_rdata),
    .err           (core_err),
    .core_hold     (core_hold),
    .ring_hold     (ring_hold),
    .core_hold_seen(core_hold_seen),
    .ring_hold_seen(ring_hold_seen),
    .ev_framing    (ev_framing),
    .ev_type       (ev_type),
    .ev_cull       (ev_cull),
    .ev_clamp      (ev_clamp),
    .ev_patch      (ev_patch),
    .ev_vertex     (ev_vertex),
    .ev_triangle   (ev_triangle),
    .ev_hit        (ev_hit),
    .ev_miss       (ev_miss),
    .slots_used    (slots_used),
    .busy          (input_busy | evaluator_busy | walker_busy | output_busy),
    .pause         (pause)
  );

  pe_ring_node u_ring_node (
    .clk           (ring_clk),
    .rst           (ring_rst),
    .ring_in_valid (ring_in_valid),
    .ring_in_frame (ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .node_id       (ring_node_id),
    .req           (ring_req),
    .addr          (ring_addr),
    .write         (ring_write),
    .wdata         (ring_wdata),
    .ack           (core_ack),
    .rdata         (core_rdata),
    .err           (core_err),
    .ring_hold     (ring_hold),
    .core_hold     (core_hold),
    .ring_hold_seen(ring_hold_seen),
    .core_hold_seen(core_hold_seen)
  );

endmodule
