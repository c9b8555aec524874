// FP32 fused multiply-add

module pe_fma (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic [31:0] z,
  output logic        out_valid,
  output logic [31:0] out
);

  // Valid pipeline
  logic [4:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], in_valid};
    end
  end

  assign out_valid = valid[4];

  // ---------------------------------------------------------------------------
  // Stage 1: unpack, exponents, partial products

  // Split fields
  wire [7:0] x_exp = x[30:23];
  wire [7:0] y_exp = y[30:23];
  wire [7:0] z_exp = z[30:23];

  wire x_zero = x_exp == 8'd0;
  wire y_zero = y_exp == 8'd0;
  wire z_zero = z_exp == 8'd0;

  wire x_nan = (&x_exp) & (|x[22:0]);
  wire y_nan = (&y_exp) & (|y[22:0]);
  wire z_nan = (&z_exp) & (|z[22:0]);

  wire x_inf = (&x_exp) & ~(|x[22:0]);
  wire y_inf = (&y_exp) & ~(|y[22:0]);
  wire z_inf = (&z_exp) & ~(|z[22:0]);

  // Mantissas
  // The multiplier always takes the hidden bit as 1 so that it does not wait
  // for the exponent decode. A zero or subnormal factor clears the product in
  // stage 2 instead.
  wire [23:0] x_man = {1'b1, x[22:0]};
  wire [23:0] y_man = {1'b1, y[22:0]};
  wire [23:0] z_man = {24{~z_zero}} & {1'b1, z[22:0]};

  // Classify special results
  wire product_sign = x[31] ^ y[31];
  wire addend_sign = z[31];
  wire subtract = product_sign ^ addend_sign;
  wire product_zero = x_zero | y_zero;
  wire product_inf = x_inf | y_inf;
  wire invalid = (x_inf & y_zero) | (y_inf & x_zero) | (product_inf & z_inf & subtract);
  wire nan = x_nan | y_nan | z_nan | invalid;
  wire inf = product_inf | z_inf;
  wire inf_sign = product_inf ? product_sign : addend_sign;

  // Align the addend in a 74-bit window.
  // The product fills bits 47:0. The addend mantissa starts at bits 73:50, two
  // bits clear of the product, and moves right by exp_diff (at most 74, the
  // bits below the window become a sticky bit). A larger addend keeps bits
  // 73:50 with the product left at the bottom. Its place is then wrong, but it
  // only reaches bits below the rounding point, so the rounded sum is the same.
  // frame_exp is the exponent of a sum whose leading one is at bit 73.
  wire signed [9:0] product_exp = $signed({2'b00, x_exp}) + $signed({2'b00, y_exp}) - 10'sd100;
  wire signed [9:0] exp_diff = product_exp - $signed({2'b00, z_exp});
  wire product_frame = ~product_zero & (z_zero | ~exp_diff[9]);
  wire signed [9:0] frame_exp = product_frame ? product_exp : $signed({2'b00, z_exp});

  logic [6:0] align;

  always_comb begin
    if (!product_frame) begin
      align = 7'd0;
    end else if (exp_diff > 10'sd74) begin
      align = 7'd74;
    end else begin
      align = exp_diff[6:0];
    end
  end

  // Multiply in three 24 x 8 slices
  wire [31:0] part0 = x_man * y_man[7:0];
  wire [31:0] part1 = x_man * y_man[15:8];
  wire [31:0] part2 = x_man * y_man[23:16];

  logic [31:0]       s1_part0;
  logic [31:0]       s1_part1;
  logic [31:0]       s1_part2;
  logic [23:0]       s1_z_man;
  logic [6:0]        s1_align;
  logic signed [9:0] s1_exp;
  logic              s1_product_sign;
  logic              s1_product_zero;
  logic              s1_addend_sign;
  logic              s1_nan;
  logic              s1_inf;
  logic              s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_part0 <= part0;
    s1_part1 <= part1;
    s1_part2 <= part2;
    s1_z_man <= z_man;
    s1_align <= align;
    s1_exp <= frame_exp;
    s1_product_sign <= product_sign;
    s1_product_zero <= product_zero;
    s1_addend_sign <= addend_sign;
    s1_nan <= nan;
    s1_inf <= inf;
    s1_inf_sign <= inf_sign;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: finish the product, align the addend

  wire [47:0] product_sum = {16'd0, s1_part0} + {8'd0, s1_part1, 8'd0} + {s1_part2, 16'd0};
  wire [47:0] product = product_sum & {48{~s1_product_zero}};

  wire [73:0] addend = {s1_z_man, 50'd0} >> s1_align;

  // Collect addend bits that fall below the window
  logic [23:0] below;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      below[i] = s1_align > 7'(50 + i);
    end
  end

  wire addend_sticky = |(s1_z_man & below);

  logic [47:0]       s2_product;
  logic [73:0]       s2_addend;
  logic              s2_sticky;
  logic signed [9:0] s2_exp;
  logic              s2_product_sign;
  logic              s2_addend_sign;
  logic              s2_nan;
  logic              s2_inf;
  logic              s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_product <= product;
    s2_addend <= addend;
    s2_sticky <= addend_sticky;
    s2_exp <= s1_exp;
    s2_product_sign <= s1_product_sign;
    s2_addend_sign <= s1_addend_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: add or subtract

  // Subtract the sticky addend bits as one unit from the window, so that the
  // window plus a nonzero fraction is the exact difference. Sticky bits only
  // occur when the product is far larger, so the reverse difference never
  // needs them.
  wire opposite = s2_product_sign ^ s2_addend_sign;
  wire carry_in = opposite & ~s2_sticky;
  wire [74:0] sum = {27'd0, s2_product} + {1'b0, s2_addend ^ {74{opposite}}} + {74'd0, carry_in};
  wire [73:0] reverse = s2_addend - {26'd0, s2_product};
  wire negative = opposite & ~sum[74];
  wire [73:0] magnitude = negative ? reverse : sum[73:0];
  wire sum_sign = negative ? s2_addend_sign : s2_product_sign;

  logic [73:0]       s3_magnitude;
  logic              s3_sticky;
  logic signed [9:0] s3_exp;
  logic              s3_sign;
  logic              s3_zero_sign;
  logic              s3_nan;
  logic              s3_inf;
  logic              s3_inf_sign;

  always_ff @(posedge clk) begin
    s3_magnitude <= magnitude;
    s3_sticky <= s2_sticky;
    s3_exp <= s2_exp;
    s3_sign <= sum_sign;
    s3_zero_sign <= s2_product_sign & s2_addend_sign;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: normalize

  // Count leading zeros
  logic [6:0] lead;

  always_comb begin
    lead = 7'd0;
    for (int i = 0; i < 74; i++) begin
      if (s3_magnitude[i]) begin
        lead = 7'(73 - i);
      end
    end
  end

  wire [73:0] normal = s3_magnitude << lead;
  wire signed [9:0] normal_exp = s3_exp - $signed({3'b000, lead});
  wire exact_zero = ~normal[73] & ~s3_sticky;

  logic [22:0]       s4_fraction;
  logic              s4_round;
  logic              s4_sticky;
  logic signed [9:0] s4_exp;
  logic              s4_sign;
  logic              s4_zero;
  logic              s4_nan;
  logic              s4_inf;
  logic              s4_inf_sign;

  always_ff @(posedge clk) begin
    s4_fraction <= normal[72:50];
    s4_round <= normal[49];
    s4_sticky <= (|normal[48:0]) | s3_sticky;
    s4_exp <= normal_exp;
    s4_sign <= exact_zero ? s3_zero_sign : s3_sign;
    s4_zero <= exact_zero;
    s4_nan <= s3_nan;
    s4_inf <= s3_inf;
    s4_inf_sign <= s3_inf_sign;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: round and pack

  // Round to nearest even
  wire round_up = s4_round & (s4_sticky | s4_fraction[0]);
  wire [23:0] rounded = {1'b0, s4_fraction} + {23'd0, round_up};
  wire signed [9:0] result_exp = s4_exp + $signed({9'd0, rounded[23]});

  // Flush results below 2^-126 after rounding
  wire overflow = result_exp > 10'sd254;
  wire underflow = result_exp < 10'sd1;

  logic [31:0] result;

  always_comb begin
    if (s4_nan) begin
      result = 32'h7fc0_0000;
    end else if (s4_inf) begin
      result = {s4_inf_sign, 8'hff, 23'd0};
    end else if (s4_zero || underflow) begin
      result = {s4_sign, 31'd0};
    end else if (overflow) begin
      result = {s4_sign, 8'hff, 23'd0};
    end else begin
      result = {s4_sign, result_exp[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    out <= result;
  end

endmodule
