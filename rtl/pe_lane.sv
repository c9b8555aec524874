// Evaluation lane

module pe_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Group parameters, taken at load
  input  logic         load,
  input  logic         load_active,
  input  logic [20:0]  load_a,
  input  logic [20:0]  load_b,
  input  logic [20:0]  load_c,
  input  logic         load_high_u,
  input  logic         load_high_v,

  // Fetched word, registered here for the read stage
  input  logic         word_valid,
  input  logic [1:0]   x_sel,
  input  logic [2:0]   y_sel,
  input  logic [2:0]   z_sel,
  input  logic         z_negate,
  input  logic         high_v,
  input  logic [5:0]   ra0,
  input  logic [5:0]   ra1,
  input  logic [5:0]   ra1_high,
  input  logic [31:0]  cb_a,
  input  logic [31:0]  cb_b,
  input  logic [31:0]  cb_c,

  // Write stage controls, aligned with the FMA result
  input  logic         rf_write,
  input  logic [5:0]   rf_address,
  input  logic         acc_write,
  input  logic [2:0]   out_sel,

  output logic [191:0] staging
);
  localparam logic [31:0] MINUS_ONE = 32'hBF800000;

  // Read stage word
  logic       op_valid;
  logic [1:0] op_x_sel;
  logic [2:0] op_y_sel;
  logic [2:0] op_z_sel;
  logic       op_z_negate;
  logic       op_high_v;
  logic [5:0] op_ra0;
  logic [5:0] op_ra1;
  logic [5:0] op_ra1_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_x_sel    <= x_sel;
    op_y_sel    <= y_sel;
    op_z_sel    <= z_sel;
    op_z_negate <= z_negate;
    op_high_v   <= high_v;
    op_ra0      <= ra0;
    op_ra1      <= ra1;
    op_ra1_high <= ra1_high;
  end

  // Hold the group parameters
  logic        active;
  logic [20:0] param_a;
  logic [20:0] param_b;
  logic [20:0] param_c;
  logic        high_u_q;
  logic        high_v_q;
  logic        param_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (load) begin
      active <= load_active;
    end
  end

  pe_clock_gate u_param_gate (
    .clk    (clk),
    .enable (load && load_active),
    .scan_en(scan_en),
    .gclk   (param_clk)
  );

  always_ff @(posedge param_clk) begin
    param_a  <= load_a;
    param_b  <= load_b;
    param_c  <= load_c;
    high_u_q <= load_high_u;
    high_v_q <= load_high_v;
  end

  // Expand {sign, nonzero, position, mantissa} to FP32
  function automatic logic [31:0] expand(input logic [20:0] packed_value);
    logic [7:0] exponent;
    exponent = packed_value[19] ? {4'b0111, packed_value[18:15]} : 8'd0;
    return {packed_value[20], exponent, packed_value[14:0], 8'd0};
  endfunction

  logic [31:0] value_a;
  logic [31:0] value_b;
  logic [31:0] value_c;

  assign value_a = expand(param_a);
  assign value_b = expand(param_b);
  assign value_c = expand(param_c);

  // Read the register file; port 1 takes its address by the lane's half
  logic        high;
  logic [5:0]  read1_address;
  logic [31:0] read0;
  logic [31:0] read1;
  logic [31:0] fma_out;
  logic        fma_out_valid;

  assign high = op_high_v ? high_v_q : high_u_q;
  assign read1_address = (op_z_sel == 3'd2 && high) ? op_ra1_high : op_ra1;

  pe_lane_rf u_rf (
    .clk          (clk),
    .scan_en      (scan_en),
    .write        (fma_out_valid && rf_write),
    .write_address(rf_address),
    .write_data   (fma_out),
    .read0_address(op_ra0),
    .read1_address(read1_address),
    .read0_data   (read0),
    .read1_data   (read1)
  );

  // Select the operands
  logic [31:0] x_next;
  logic [31:0] y_next;
  logic [31:0] z_next;
  logic [31:0] accumulator;

  always_comb begin
    case (op_x_sel)
      2'd0:    x_next = read0;
      2'd1:    x_next = value_a;
      2'd2:    x_next = value_b;
      default: x_next = value_c;
    endcase
  end

  always_comb begin
    case (op_y_sel)
      3'd0:    y_next = cb_a;
      3'd1:    y_next = read0;
      3'd2:    y_next = read1;
      3'd3:    y_next = MINUS_ONE;
      3'd4:    y_next = value_a;
      3'd5:    y_next = value_b;
      default: y_next = value_c;
    endcase
  end

  always_comb begin
    case (op_z_sel)
      3'd1:    z_next = read1;
      3'd2:    z_next = read1;
      3'd3:    z_next = high ? cb_c : cb_b;
      3'd4:    z_next = accumulator;
      default: z_next = 32'd0;
    endcase
    z_next[31] = z_next[31] ^ op_z_negate;
  end

  // Register the operands at the FMA input
  logic        issue;
  logic        fma_in_valid;
  logic [31:0] x_q;
  logic [31:0] y_q;
  logic [31:0] z_q;
  logic        operand_clk;

  assign issue = op_valid && active;

  always_ff @(posedge clk) begin
    if (rst) begin
      fma_in_valid <= 1'b0;
    end else begin
      fma_in_valid <= issue;
    end
  end

  pe_clock_gate u_operand_gate (
    .clk    (clk),
    .enable (issue),
    .scan_en(scan_en),
    .gclk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    x_q <= x_next;
    y_q <= y_next;
    z_q <= z_next;
  end

  pe_fma u_fma (
    .clk      (clk),
    .rst      (rst),
    .in_valid (fma_in_valid),
    .x        (x_q),
    .y        (y_q),
    .z        (z_q),
    .out_valid(fma_out_valid),
    .out      (fma_out)
  );

  // Accumulator
  logic acc_clk;

  pe_clock_gate u_acc_gate (
    .clk    (clk),
    .enable (fma_out_valid && acc_write),
    .scan_en(scan_en),
    .gclk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    accumulator <= fma_out;
  end

  // Staging fields: position x, y, z, normal x, y, z
  for (genvar f = 0; f < 6; f++) begin : g_staging
    logic        gclk;
    logic [31:0] value;

    pe_clock_gate u_gate (
      .clk    (clk),
      .enable (fma_out_valid && out_sel == 3'(f + 1)),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= fma_out;
    end

    assign staging[32 * f +: 32] = value;
  end
endmodule
