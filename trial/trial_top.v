// Top-level trial of the patch evaluator

module trial_top (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [3:0]  ring_node_id,
    input  wire        scan_en,
    input  wire [16:0] scan_in,
    output wire [16:0] scan_out
);

    wire         patch_in_ready;
    wire         vtx_out_valid;
    wire [230:0] vtx_out_data;
    wire         tri_out_valid;
    wire [23:0]  tri_out_data;
    wire         ring_out_valid;
    wire [47:0]  ring_out_frame;

    // hull shader output register
    reg          hull_valid;
    reg  [127:0] hull_data;
    reg          hull_ready;

    // domain shader input registers
    reg          domain_vtx_valid;
    reg  [230:0] domain_vtx_data;
    reg          domain_vtx_ready;
    reg          domain_tri_valid;
    reg  [23:0]  domain_tri_data;
    reg          domain_tri_ready;

    // ring stop
    reg          ring_stop_valid;
    reg  [47:0]  ring_stop_frame;
    reg          ring_capture_valid;
    reg  [47:0]  ring_capture_frame;

    // Each neighbour feeds itself, so that every register has a load, none is constant and each
    // group stays beside the block pins that it serves.
    always @(posedge core_clk) begin
        hull_ready       <= patch_in_ready;
        hull_valid       <= hull_valid ^ hull_ready;
        hull_data        <= {hull_data[126:0], hull_data[127] ^ hull_ready};
        domain_vtx_valid <= vtx_out_valid;
        domain_vtx_data  <= vtx_out_data;
        domain_vtx_ready <= ^{domain_vtx_valid, domain_vtx_data};
        domain_tri_valid <= tri_out_valid;
        domain_tri_data  <= tri_out_data;
        domain_tri_ready <= ^{domain_tri_valid, domain_tri_data};
    end

    always @(posedge ring_clk) begin
        ring_capture_valid <= ring_out_valid;
        ring_capture_frame <= ring_out_frame;
        ring_stop_valid    <= ring_capture_valid;
        ring_stop_frame    <= ring_capture_frame;
    end

    patch_evaluator u_block (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .patch_in_valid (hull_valid),
        .patch_in_ready (patch_in_ready),
        .patch_in_data  (hull_data),
        .vtx_out_valid  (vtx_out_valid),
        .vtx_out_ready  (domain_vtx_ready),
        .vtx_out_data   (vtx_out_data),
        .tri_out_valid  (tri_out_valid),
        .tri_out_ready  (domain_tri_ready),
        .tri_out_data   (tri_out_data),
        .ring_in_valid  (ring_stop_valid),
        .ring_in_frame  (ring_stop_frame),
        .ring_out_valid (ring_out_valid),
        .ring_out_frame (ring_out_frame),
        .ring_node_id   (ring_node_id),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

endmodule

// black box of the block; its timing comes from the hand-off Liberty
(* blackbox *)
module patch_evaluator (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         patch_in_valid,
    output wire         patch_in_ready,
    input  wire [127:0] patch_in_data,
    output wire         vtx_out_valid,
    input  wire         vtx_out_ready,
    output wire [230:0] vtx_out_data,
    output wire         tri_out_valid,
    input  wire         tri_out_ready,
    output wire [23:0]  tri_out_data,
    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_frame,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_frame,
    input  wire [3:0]   ring_node_id,
    input  wire         scan_en,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out
);
endmodule
