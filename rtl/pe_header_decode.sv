// Patch header decode

module pe_header_decode (
  input  logic [55:0] header,
  output logic        culled,
  output logic        bad_type,
  output logic        zero_edge,
  output logic        clamp,
  output logic [31:0] word0,
  output logic [23:0] word1
);
  logic [7:0] patch_type;
  logic       quad;
  logic       triangle;
  logic [7:0] raw_factor [6];
  logic [6:0] factor [6];
  logic [5:0] over;
  logic [6:0] inside_u;
  logic [6:0] inside_v;
  logic       single;
  logic [6:0] norm_e3;
  logic [6:0] norm_iu;
  logic [6:0] norm_iv;

  assign patch_type = header[7:0];
  assign quad = patch_type == 8'd1;
  assign triangle = patch_type == 8'd2;
  assign bad_type = ~quad & ~triangle;

  // Clamp the factors to 64
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      raw_factor[k] = header[8*k+8 +: 8];
      over[k] = raw_factor[k] > 8'd64;
      factor[k] = over[k] ? 7'd64 : raw_factor[k][6:0];
    end
  end

  assign inside_u = (factor[4] == 7'd0) ? 7'd1 : factor[4];
  assign inside_v = (factor[5] == 7'd0) ? 7'd1 : factor[5];

  // Check the used factors
  always_comb begin
    clamp = 1'b0;
    zero_edge = 1'b0;
    single = 1'b0;
    if (quad) begin
      clamp = |over;
      zero_edge = (factor[0] == 7'd0) | (factor[1] == 7'd0) | (factor[2] == 7'd0) | (factor[3] == 7'd0);
      single = (factor[0] == 7'd1) & (factor[1] == 7'd1) & (factor[2] == 7'd1) & (factor[3] == 7'd1)
             & (inside_u == 7'd1) & (inside_v == 7'd1);
    end else if (triangle) begin
      clamp = over[0] | over[1] | over[2] | over[4];
      zero_edge = (factor[0] == 7'd0) | (factor[1] == 7'd0) | (factor[2] == 7'd0);
      single = (factor[0] == 7'd1) & (factor[1] == 7'd1) & (factor[2] == 7'd1) & (inside_u == 7'd1);
    end
  end

  assign culled = bad_type | zero_edge;

  // Normalize the inside factors
  always_comb begin
    norm_e3 = quad ? factor[3] : 7'd0;
    if (single) begin
      norm_iu = 7'd1;
      norm_iv = quad ? 7'd1 : 7'd0;
    end else if (quad) begin
      norm_iu = (inside_u < 7'd2) ? 7'd2 : inside_u;
      norm_iv = (inside_v < 7'd2) ? 7'd2 : inside_v;
    end else begin
      norm_iu = (inside_u < 7'd3) ? 7'd3 : inside_u;
      norm_iv = 7'd0;
    end
  end

  assign word0 = {1'b0, norm_e3, 1'b0, factor[2], 1'b0, factor[1], 1'b0, factor[0]};
  assign word1 = {patch_type, 1'b0, norm_iv, 1'b0, norm_iu};
endmodule
