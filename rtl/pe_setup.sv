// Patch setup

module pe_setup (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Ready queue
  input  logic         q_valid,
  output logic         q_ready,
  input  logic [5:0]   q_slot,

  // Store read port
  output logic         rd_valid,
  output logic [5:0]   rd_slot,
  output logic [1:0]   rd_row,
  input  logic [511:0] rd_data,

  // Slot release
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

  // Constant buffer
  input  logic         cb_release,
  output logic         cb_claim,
  output logic         cb_row_write,
  output logic [1:0]   cb_row_index,
  output logic [383:0] cb_row_data,
  output logic         cb_diff_write,
  output logic [5:0]   cb_diff_index,
  output logic [31:0]  cb_diff_data,

  output logic         busy
);
  localparam logic [31:0] MINUS_ONE = 32'hBF800000;

  // Pop a slot once the walker holds no waiting patch and the buffer is free
  logic active;
  logic pop;

  assign q_ready = !active && !patch_valid && cb_release;
  assign pop = q_valid && q_ready;
  assign cb_claim = pop;

  // Read rows 0..3 for the buffer, then for a bicubic patch read the row again for each
  // difference. The macro output is only used in the cycle after its read, and a re-read costs
  // less than holding 384 bits here.
  logic       point_reading;
  logic [1:0] point_row;
  logic       diff_reading;
  logic [1:0] diff_row;
  logic [3:0] diff_step;
  logic       last_read;

  assign last_read = point_reading ? point_row == 2'd3 && patch_type : diff_row == 2'd3 && diff_step == 4'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      point_reading <= 1'b0;
      point_row <= 2'd0;
      diff_reading <= 1'b0;
      diff_row <= 2'd0;
      diff_step <= 4'd0;
    end else begin
      if (pop) begin
        active <= 1'b1;
        point_reading <= 1'b1;
        point_row <= 2'd0;
      end else if (point_reading) begin
        point_row <= point_row + 2'd1;
        if (point_row == 2'd3) begin
          point_reading <= 1'b0;
          diff_reading <= !patch_type;
          diff_row <= 2'd0;
          diff_step <= 4'd0;
        end
      end else if (diff_reading) begin
        if (diff_step == 4'd8) begin
          diff_step <= 4'd0;
          diff_row <= diff_row + 2'd1;
          diff_reading <= diff_row != 2'd3;
        end else begin
          diff_step <= diff_step + 4'd1;
        end
      end
      if (patch_valid && patch_ready) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      patch_slot <= q_slot;
    end
  end

  assign rd_valid = point_reading || diff_reading;
  assign rd_slot = patch_slot;
  assign rd_row = point_reading ? point_row : diff_row;

  // Follow each read to its data cycle
  logic       point_data;
  logic [1:0] point_data_row;
  logic       diff_data;
  logic [3:0] diff_data_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      point_data <= 1'b0;
      diff_data <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      point_data <= point_reading;
      diff_data <= diff_reading;
      free_valid <= rd_valid && last_read;
    end
  end

  always_ff @(posedge clk) begin
    point_data_row <= point_row;
    diff_data_step <= diff_step;
  end

  assign free_slot = patch_slot;

  // Write the point words to the buffer as they arrive
  for (genvar k = 0; k < 4; k++) begin : g_row
    assign cb_row_data[96 * k +: 96] = rd_data[128 * k +: 96];
  end

  assign cb_row_write = point_data;
  assign cb_row_index = point_data_row;

  // Take the header from the flags of points 0 and 1
  logic header_clk;

  pe_clock_gate u_header_gate (
    .clk    (clk),
    .enable (point_data && point_data_row == 2'd0),
    .scan_en(scan_en),
    .gclk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    patch_e0   <= rd_data[102:96];
    patch_e1   <= rd_data[110:104];
    patch_e2   <= rd_data[118:112];
    patch_e3   <= rd_data[126:120];
    patch_i0   <= rd_data[230:224];
    patch_i1   <= rd_data[238:232];
    patch_type <= rd_data[247:240] == 8'd2;
  end

  // Select the operands of d = P[j] * -1 + P[j+1], coordinate c, at step 3j + c
  logic [31:0] operand_low;
  logic [31:0] operand_high;
  logic        operand_clk;
  logic        fma_in_valid;
  logic [31:0] x_q;
  logic [31:0] z_q;
  logic        fma_out_valid;
  logic [31:0] fma_out;

  always_comb begin
    operand_low = 32'd0;
    operand_high = 32'd0;
    for (int j = 0; j < 3; j++) begin
      for (int c = 0; c < 3; c++) begin
        if (diff_data_step == 4'(3 * j + c)) begin
          operand_low = rd_data[128 * j + 32 * c +: 32];
          operand_high = rd_data[128 * (j + 1) + 32 * c +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fma_in_valid <= 1'b0;
    end else begin
      fma_in_valid <= diff_data;
    end
  end

  pe_clock_gate u_operand_gate (
    .clk    (clk),
    .enable (diff_data),
    .scan_en(scan_en),
    .gclk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    x_q <= operand_low;
    z_q <= operand_high;
  end

  pe_fma u_fma (
    .clk      (clk),
    .rst      (rst),
    .in_valid (fma_in_valid),
    .x        (x_q),
    .y        (MINUS_ONE),
    .z        (z_q),
    .out_valid(fma_out_valid),
    .out      (fma_out)
  );

  // Count the differences as they land, in issue order
  logic [5:0] diff_written;

  always_ff @(posedge clk) begin
    if (rst || pop) begin
      diff_written <= 6'd0;
    end else if (fma_out_valid) begin
      diff_written <= diff_written + 6'd1;
    end
  end

  assign cb_diff_write = fma_out_valid;
  assign cb_diff_index = diff_written;
  assign cb_diff_data = fma_out;

  // Hand over once every buffer word is written
  logic done;

  assign done = active && !patch_valid && !point_reading && !point_data && !diff_reading && !diff_data
                && !fma_in_valid && (patch_type || diff_written == 6'd36);

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_valid <= 1'b0;
    end else if (done) begin
      patch_valid <= 1'b1;
    end else if (patch_ready) begin
      patch_valid <= 1'b0;
    end
  end

  assign busy = active;
endmodule
