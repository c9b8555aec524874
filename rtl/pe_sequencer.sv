// Evaluation sequencer

module pe_sequencer #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Misses and patch end from the cache and walker
  input  logic                miss_valid,
  output logic                miss_ready,
  input  logic [7:0]          miss_seq,
  input  logic [15:0]         miss_u,
  input  logic [15:0]         miss_v,
  input  logic                miss_first,
  input  logic                end_valid,
  output logic                end_ready,
  input  logic                walker_blocked,

  // Patch held in the constant buffer
  input  logic                triangle,
  input  logic                claim,
  output logic                cb_release,

  // Program counter and the word it selects
  output logic                pc_valid,
  output logic [7:0]          pc,
  output logic                program_triangle,
  output logic [7:0]          pc_next,
  output logic                program_triangle_next,
  input  logic                word_last,
  input  logic                word_cb_last,

  // Group transfer to the lanes
  output logic                load,
  output logic [LANES-1:0]    load_active,
  output logic [21*LANES-1:0] load_a,
  output logic [21*LANES-1:0] load_b,
  output logic [21*LANES-1:0] load_c,
  output logic [LANES-1:0]    load_high_u,
  output logic [LANES-1:0]    load_high_v,

  // Tags of the group whose results drain next
  output logic [2:0]          drain_count,
  output logic [8*LANES-1:0]  drain_seq,
  output logic [16*LANES-1:0] drain_u,
  output logic [16*LANES-1:0] drain_v,
  output logic [LANES-1:0]    drain_first,

  output logic                busy
);
  localparam logic [15:0] ONE  = 16'h8000;
  localparam logic [15:0] HALF = 16'h4000;

  // 1.15 value to {sign, nonzero, position, mantissa}, the FP32 fields that can differ
  function automatic logic [20:0] to_param(input logic [15:0] value, input logic negative);
    logic [3:0]  position;
    logic [14:0] mantissa;
    position = 4'd0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) begin
        position = 4'(b);
      end
    end
    mantissa = 15'(value << (4'd15 - position));
    return {negative, value != 16'd0, position, mantissa};
  endfunction

  // Convert the coordinates of an incoming miss
  logic        miss_high_u;
  logic        miss_high_v;
  logic [15:0] blend_u;
  logic [15:0] blend_v;
  logic [15:0] miss_w;
  logic [64:0] miss_param;

  assign miss_high_u = miss_u > HALF;
  assign miss_high_v = miss_v > HALF;
  assign blend_u = (miss_high_u && !triangle) ? ONE - miss_u : miss_u;
  assign blend_v = (miss_high_v && !triangle) ? ONE - miss_v : miss_v;
  assign miss_w = ONE - miss_u - miss_v;
  assign miss_param = {miss_high_v, miss_high_u,
                       to_param(miss_w, 1'b0),
                       to_param(blend_v, miss_high_v && !triangle),
                       to_param(blend_u, miss_high_u && !triangle)};

  // Collect misses into the forming group
  logic [2:0]  count;
  logic        issued;
  logic        transfer;
  logic        accept;
  logic [2:0]  slot;
  logic [64:0] entry_param [LANES];
  logic [7:0]  entry_seq [LANES];
  logic [15:0] entry_u [LANES];
  logic [15:0] entry_v [LANES];
  logic        entry_first [LANES];

  // A miss taken in the transfer cycle starts the next group
  assign miss_ready = count != 3'(LANES) || transfer;
  assign accept = miss_valid && miss_ready;
  assign slot = transfer ? 3'd0 : count;

  for (genvar l = 0; l < LANES; l++) begin : g_entry
    logic gclk;

    pe_clock_gate u_gate (
      .clk    (clk),
      .enable (accept && slot == 3'(l)),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    logic [64:0] param;
    logic [7:0]  seq;
    logic [15:0] u;
    logic [15:0] v;
    logic        first;

    always_ff @(posedge gclk) begin
      param <= miss_param;
      seq   <= miss_seq;
      u     <= miss_u;
      v     <= miss_v;
      first <= miss_first;
    end

    assign entry_param[l] = param;
    assign entry_seq[l]   = seq;
    assign entry_u[l]     = u;
    assign entry_v[l]     = v;
    assign entry_first[l] = first;
  end

  // Issue when full, at the patch end, or when the walker waits on this group
  logic blocked_q;
  logic end_seen;
  logic group_ready;
  logic lanes_free;
  logic issue;

  assign end_ready = !end_seen;
  assign group_ready = count != 3'd0 && (count == 3'(LANES) || end_seen || blocked_q);
  assign lanes_free = !pc_valid || word_last;
  assign issue = group_ready && lanes_free && !transfer;

  always_ff @(posedge clk) begin
    if (rst) begin
      blocked_q <= 1'b0;
    end else begin
      blocked_q <= walker_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
    end else if (transfer) begin
      count <= 3'(accept);
    end else if (accept) begin
      count <= count + 3'd1;
    end
  end

  // Step the program counter, one word per cycle
  always_comb begin
    pc_next = pc;
    program_triangle_next = program_triangle;
    if (issue) begin
      pc_next = 8'd0;
      program_triangle_next = triangle;
    end else if (pc_valid && !word_last) begin
      pc_next = pc + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pc_valid <= 1'b0;
      pc <= 8'd0;
      issued <= 1'b0;
      transfer <= 1'b0;
      program_triangle <= 1'b0;
    end else begin
      issued <= issue;
      transfer <= issued;
      pc <= pc_next;
      program_triangle <= program_triangle_next;
      if (issue) begin
        pc_valid <= 1'b1;
      end else if (word_last) begin
        pc_valid <= 1'b0;
      end
    end
  end

  // Hand the group to the lanes as word 0 enters their read stage, two cycles after its ROM read
  assign load = transfer;

  for (genvar l = 0; l < LANES; l++) begin : g_load
    assign load_active[l] = count > 3'(l);
    assign load_a[21 * l +: 21] = entry_param[l][20:0];
    assign load_b[21 * l +: 21] = entry_param[l][41:21];
    assign load_c[21 * l +: 21] = entry_param[l][62:42];
    assign load_high_u[l] = entry_param[l][63];
    assign load_high_v[l] = entry_param[l][64];
  end

  // Keep the tags of the running group, then of the draining group
  logic [2:0] run_count;
  logic       run_clk;
  logic       drain_clk;
  logic [7:0] run_seq [LANES];
  logic [15:0] run_u [LANES];
  logic [15:0] run_v [LANES];
  logic       run_first [LANES];

  pe_clock_gate u_run_gate (
    .clk    (clk),
    .enable (transfer),
    .scan_en(scan_en),
    .gclk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_count <= count;
    for (int l = 0; l < LANES; l++) begin
      run_seq[l]   <= entry_seq[l];
      run_u[l]     <= entry_u[l];
      run_v[l]     <= entry_v[l];
      run_first[l] <= entry_first[l];
    end
  end

  pe_clock_gate u_drain_gate (
    .clk    (clk),
    .enable (pc_valid && word_last),
    .scan_en(scan_en),
    .gclk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_count <= run_count;
    for (int l = 0; l < LANES; l++) begin
      drain_seq[8 * l +: 8]    <= run_seq[l];
      drain_u[16 * l +: 16]    <= run_u[l];
      drain_v[16 * l +: 16]    <= run_v[l];
      drain_first[l]           <= run_first[l];
    end
  end

  // Release the buffer once the patch has ended and its last group has read the buffer. The flag
  // falls as the last reading word leaves the ROM, so setup's first write lands two cycles after
  // that word's read stage.
  logic cb_busy;
  logic cb_reading;
  logic release_now;

  assign release_now = end_seen && count == 3'd0 && !transfer && !cb_reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      cb_reading <= 1'b0;
    end else if (issue) begin
      cb_reading <= 1'b1;
    end else if (pc_valid && word_cb_last) begin
      cb_reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_seen <= 1'b0;
      cb_busy <= 1'b0;
    end else begin
      if (end_valid && end_ready) begin
        end_seen <= 1'b1;
      end else if (release_now) begin
        end_seen <= 1'b0;
      end
      if (claim) begin
        cb_busy <= 1'b1;
      end else if (release_now) begin
        cb_busy <= 1'b0;
      end
    end
  end

  assign cb_release = !cb_busy;

  assign busy = count != 3'd0 || pc_valid || issued || transfer;
endmodule
