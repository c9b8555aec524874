// Domain walker

module pe_walker (
  input  logic        clk,
  input  logic        rst,
  input  logic        patch_valid,
  output logic        patch_ready,
  input  logic [5:0]  patch_slot,
  input  logic        patch_type,
  input  logic [6:0]  patch_e0,
  input  logic [6:0]  patch_e1,
  input  logic [6:0]  patch_e2,
  input  logic [6:0]  patch_e3,
  input  logic [6:0]  patch_i0,
  input  logic [6:0]  patch_i1,
  output logic        lk_valid,
  input  logic        lk_ready,
  output logic        lk_start,
  output logic        lk_pre,
  output logic [5:0]  lk_slot,
  output logic [13:0] lk_index,
  output logic [15:0] lk_u,
  output logic [15:0] lk_v,
  input  logic        lk_resp_valid,
  input  logic [7:0]  lk_resp_seq,
  output logic        end_valid,
  input  logic        end_ready,
  output logic        tri_valid,
  input  logic        tri_ready,
  output logic [7:0]  tri_seq0,
  output logic [7:0]  tri_seq1,
  output logic [7:0]  tri_seq2,
  output logic        tri_first,
  output logic        tri_last,
  output logic        tri_domain,
  output logic        blocked,
  output logic        busy
);
  localparam int LOOKUP_DEPTH = 4;
  localparam int ISSUED_DEPTH = 2;
  localparam int TRIANGLE_DEPTH = 4;

  typedef enum logic [3:0] {
    IDLE,
    PRE,
    LEFT,
    BOTTOM,
    RIGHT,
    CELLS,
    TOP,
    SINGLE,
    DRAIN
  } phase_t;

  // Number the strip engines
  localparam int STRIP = 0;
  localparam int SIDE_LEFT = 1;
  localparam int SIDE_RIGHT = 2;

  // The reciprocal is ceil(2^27 / n), so (a * reciprocal) >> 12 equals floor(a * 2^15 / n) exactly
  // for every 0 <= a <= n <= 64 (the rounding error stays below a / 4096 <= 1 / n).
  function automatic logic [27:0] reciprocal_of(input logic [6:0] n);
    logic [27:0] reciprocal;
    case (n)
      7'd1: reciprocal = 28'h8000000;
      7'd2: reciprocal = 28'h4000000;
      7'd3: reciprocal = 28'h2aaaaab;
      7'd4: reciprocal = 28'h2000000;
      7'd5: reciprocal = 28'h199999a;
      7'd6: reciprocal = 28'h1555556;
      7'd7: reciprocal = 28'h124924a;
      7'd8: reciprocal = 28'h1000000;
      7'd9: reciprocal = 28'h0e38e39;
      7'd10: reciprocal = 28'h0cccccd;
      7'd11: reciprocal = 28'h0ba2e8c;
      7'd12: reciprocal = 28'h0aaaaab;
      7'd13: reciprocal = 28'h09d89d9;
      7'd14: reciprocal = 28'h0924925;
      7'd15: reciprocal = 28'h0888889;
      7'd16: reciprocal = 28'h0800000;
      7'd17: reciprocal = 28'h0787879;
      7'd18: reciprocal = 28'h071c71d;
      7'd19: reciprocal = 28'h06bca1b;
      7'd20: reciprocal = 28'h0666667;
      7'd21: reciprocal = 28'h0618619;
      7'd22: reciprocal = 28'h05d1746;
      7'd23: reciprocal = 28'h0590b22;
      7'd24: reciprocal = 28'h0555556;
      7'd25: reciprocal = 28'h051eb86;
      7'd26: reciprocal = 28'h04ec4ed;
      7'd27: reciprocal = 28'h04bda13;
      7'd28: reciprocal = 28'h0492493;
      7'd29: reciprocal = 28'h0469ee6;
      7'd30: reciprocal = 28'h0444445;
      7'd31: reciprocal = 28'h0421085;
      7'd32: reciprocal = 28'h0400000;
      7'd33: reciprocal = 28'h03e0f84;
      7'd34: reciprocal = 28'h03c3c3d;
      7'd35: reciprocal = 28'h03a83a9;
      7'd36: reciprocal = 28'h038e38f;
      7'd37: reciprocal = 28'h03759f3;
      7'd38: reciprocal = 28'h035e50e;
      7'd39: reciprocal = 28'h0348349;
      7'd40: reciprocal = 28'h0333334;
      7'd41: reciprocal = 28'h031f384;
      7'd42: reciprocal = 28'h030c30d;
      7'd43: reciprocal = 28'h02fa0bf;
      7'd44: reciprocal = 28'h02e8ba3;
      7'd45: reciprocal = 28'h02d82d9;
      7'd46: reciprocal = 28'h02c8591;
      7'd47: reciprocal = 28'h02b9311;
      7'd48: reciprocal = 28'h02aaaab;
      7'd49: reciprocal = 28'h029cbc2;
      7'd50: reciprocal = 28'h028f5c3;
      7'd51: reciprocal = 28'h0282829;
      7'd52: reciprocal = 28'h0276277;
      7'd53: reciprocal = 28'h026a43a;
      7'd54: reciprocal = 28'h025ed0a;
      7'd55: reciprocal = 28'h0253c83;
      7'd56: reciprocal = 28'h024924a;
      7'd57: reciprocal = 28'h023ee09;
      7'd58: reciprocal = 28'h0234f73;
      7'd59: reciprocal = 28'h022b63d;
      7'd60: reciprocal = 28'h0222223;
      7'd61: reciprocal = 28'h02192e3;
      7'd62: reciprocal = 28'h0210843;
      7'd63: reciprocal = 28'h0208209;
      7'd64: reciprocal = 28'h0200000;
      default: reciprocal = 28'h0000000;
    endcase
    return reciprocal;
  endfunction

  phase_t      phase;
  logic        quad;
  logic [5:0]  slot;
  logic [6:0]  edge_factor [4];
  logic [6:0]  inside_u;
  logic [6:0]  inside_v;
  logic [6:0]  left_factor;
  logic [6:0]  row_last;
  logic [6:0]  side_last;
  logic [5:0]  top_row;
  logic [5:0]  right_column;

  logic [1:0]  vertex;
  logic        piece_inner;
  logic        in_band;
  logic [6:0]  band;
  logic [6:0]  cell_column;
  logic        half;
  logic        start_pending;
  logic        first_pending;

  logic [6:0]  zip_a [3];
  logic [6:0]  zip_b [3];
  logic [12:0] zip_outer [3];
  logic [12:0] zip_inner [3];
  logic [6:0]  strip_factor;
  logic [6:0]  zip_m [3];
  logic [6:0]  zip_n [3];
  logic [6:0]  zip_d [3];
  logic        at_m [3];
  logic        at_n [3];
  logic        outer_next [3];

  logic [2:0]  pending;
  logic [2:0]  triangles_open;
  logic        lookup_pop;
  logic        triangle_pop;

  // Accept a patch
  logic       patch_take;
  logic       patch_quad;
  logic [6:0] patch_v;
  logic [6:0] patch_left;

  assign patch_ready = phase == IDLE;
  assign patch_take = patch_valid & patch_ready;
  assign patch_quad = ~patch_type;
  assign patch_v = patch_quad ? patch_i1 : patch_i0;
  assign patch_left = patch_quad ? patch_e3 : patch_e2;

  // Decide each engine's next step
  assign zip_m[STRIP] = strip_factor;
  assign zip_m[SIDE_LEFT] = left_factor;
  assign zip_m[SIDE_RIGHT] = edge_factor[1];
  assign zip_n[STRIP] = row_last;
  assign zip_n[SIDE_LEFT] = side_last;
  assign zip_n[SIDE_RIGHT] = side_last;
  assign zip_d[STRIP] = inside_u;
  assign zip_d[SIDE_LEFT] = inside_v;
  assign zip_d[SIDE_RIGHT] = inside_v;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      at_m[g] = zip_a[g] == zip_m[g];
      at_n[g] = zip_b[g] == zip_n[g];
      outer_next[g] = ~at_m[g] & (at_n[g] | (zip_outer[g] < zip_inner[g]));
    end
  end

  // Select the current engine
  logic [1:0] engine;
  logic       side_phase;
  logic       step_outer;
  logic       step_finishes;
  logic [6:0] cell_limit;
  logic       emit;
  logic       can_go;
  logic       advance;
  logic       fire;
  logic       last_vertex;
  logic       triangle_last;
  logic       bands_done;

  always_comb begin
    engine = 2'(STRIP);
    if (phase == LEFT)
      engine = 2'(SIDE_LEFT);
    if (phase == RIGHT)
      engine = 2'(SIDE_RIGHT);
  end

  assign side_phase = phase == LEFT || phase == RIGHT;
  assign step_outer = side_phase ? ~piece_inner : outer_next[engine];
  assign cell_limit = quad ? row_last : side_last - band;
  assign bands_done = (in_band ? band + 7'd1 : 7'd0) == side_last;

  always_comb begin
    if (step_outer)
      step_finishes = zip_a[engine] + 7'd1 == zip_m[engine] && at_n[engine];
    else
      step_finishes = at_m[engine] && zip_b[engine] + 7'd1 == zip_n[engine];
  end

  always_comb begin
    case (phase)
      PRE:    emit = 1'b1;
      LEFT:   emit = piece_inner | outer_next[SIDE_LEFT];
      RIGHT:  emit = piece_inner | outer_next[SIDE_RIGHT];
      BOTTOM: emit = ~(at_m[STRIP] & at_n[STRIP]);
      TOP:    emit = ~(at_m[STRIP] & at_n[STRIP]);
      CELLS:  emit = cell_column != cell_limit;
      SINGLE: emit = 1'b1;
      default: emit = 1'b0;
    endcase
  end

  always_comb begin
    if (phase == SINGLE)
      triangle_last = ~quad | half;
    else if (quad)
      triangle_last = phase == TOP && step_finishes;
    else
      triangle_last = phase == RIGHT && step_finishes;
  end

  // Reserve triangle queue room before a triangle's first lookup
  assign can_go = pending < 3'(LOOKUP_DEPTH) && (phase == PRE || vertex != 2'd0 || triangles_open < 3'(TRIANGLE_DEPTH));
  assign advance = ~emit | can_go;
  assign fire = emit & can_go;
  assign last_vertex = vertex == 2'd2 && phase != PRE;

  // Pick the strip corner: outer or inner, offset 0 or 1
  logic corner_outer;
  logic corner_offset;

  always_comb begin
    corner_outer = 1'b0;
    corner_offset = 1'b0;
    case (phase)
      BOTTOM: begin
        corner_outer = vertex == 2'd0 || (step_outer && vertex == 2'd1);
        corner_offset = vertex == 2'd1;
      end
      TOP: begin
        corner_outer = vertex == 2'd2 || (step_outer && vertex == 2'd1);
        corner_offset = vertex == 2'd1;
      end
      LEFT: begin
        corner_outer = step_outer ? vertex != 2'd1 : vertex == 2'd2;
        corner_offset = step_outer ? vertex == 2'd2 : vertex == 2'd1;
      end
      RIGHT: begin
        corner_outer = step_outer ? vertex != 2'd2 : vertex == 2'd1;
        corner_offset = step_outer ? vertex == 2'd1 : vertex == 2'd2;
      end
      default: begin
      end
    endcase
  end

  // Build the point: edge k at x, or inner row r, column c
  logic       point_edge;
  logic [1:0] point_k;
  logic [6:0] point_x;
  logic [5:0] point_r;
  logic [5:0] point_c;
  logic [6:0] inner_position;
  logic       cell_down;
  logic       cell_right;
  logic [1:0] single_corner;

  assign inner_position = zip_b[engine] + 7'(corner_offset);

  always_comb begin
    // Offset the cell corners
    cell_down = half ? vertex != 2'd0 : vertex == 2'd2;
    if (quad)
      cell_right = half ? vertex == 2'd1 : vertex != 2'd0;
    else
      cell_right = half ? vertex != 2'd2 : vertex == 2'd1;
    single_corner = 2'(vertex) + 2'(half & (vertex != 2'd0));

    point_edge = 1'b1;
    point_k = 2'd0;
    point_x = zip_a[engine] + 7'(corner_offset);
    point_r = 6'd0;
    point_c = 6'd0;
    case (phase)
      PRE: begin
        point_x = zip_a[STRIP];
      end
      SINGLE: begin
        point_k = single_corner == 2'd3 ? 2'd3 : {1'b0, single_corner == 2'd2};
        point_x = {6'd0, single_corner != 2'd0};
      end
      CELLS: begin
        point_edge = 1'b0;
        point_r = 6'(band + 7'(cell_down));
        point_c = 6'(cell_column + 7'(cell_right));
      end
      default: begin
        point_edge = corner_outer;
        case (phase)
          BOTTOM: begin
            point_k = 2'd0;
            point_r = 6'd0;
            point_c = 6'(inner_position);
          end
          TOP: begin
            point_k = 2'd2;
            point_r = top_row;
            point_c = 6'(inner_position);
          end
          LEFT: begin
            point_k = quad ? 2'd3 : 2'd2;
            point_r = 6'(inner_position);
            point_c = 6'd0;
          end
          default: begin
            point_k = 2'd1;
            point_r = 6'(inner_position);
            point_c = quad ? right_column : 6'(side_last - inner_position);
          end
        endcase
      end
    endcase
  end

  // Step the walk phases
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      vertex <= 2'd0;
    end else if (phase == IDLE) begin
      if (patch_take) begin
        phase <= patch_i0 == 7'd1 ? SINGLE : PRE;
        vertex <= 2'd0;
      end
    end else if (advance) begin
      if (fire && phase != PRE)
        vertex <= last_vertex ? 2'd0 : vertex + 2'd1;
      case (phase)
        PRE: begin
          if (zip_a[STRIP] == edge_factor[0])
            phase <= LEFT;
        end
        LEFT: begin
          if (!emit)
            phase <= in_band ? CELLS : BOTTOM;
        end
        BOTTOM: begin
          if (!emit)
            phase <= RIGHT;
        end
        RIGHT: begin
          if (!emit) begin
            if (!bands_done)
              phase <= LEFT;
            else
              phase <= quad ? TOP : DRAIN;
          end
        end
        CELLS: begin
          if (!emit)
            phase <= RIGHT;
        end
        TOP: begin
          if (!emit)
            phase <= DRAIN;
        end
        SINGLE: begin
          if (last_vertex && triangle_last)
            phase <= DRAIN;
        end
        DRAIN: begin
          if (end_valid && end_ready)
            phase <= IDLE;
        end
        default: begin
        end
      endcase
    end
  end

  // Hold the patch factors
  always_ff @(posedge clk) begin
    if (patch_take) begin
      quad <= patch_quad;
      slot <= patch_slot;
      edge_factor[0] <= patch_e0;
      edge_factor[1] <= patch_e1;
      edge_factor[2] <= patch_e2;
      edge_factor[3] <= patch_e3;
      inside_u <= patch_i0;
      inside_v <= patch_v;
      left_factor <= patch_left;
      row_last <= patch_i0 - (patch_quad ? 7'd2 : 7'd3);
      side_last <= patch_v - (patch_quad ? 7'd2 : 7'd3);
      top_row <= 6'(patch_v - 7'd2);
      right_column <= 6'(patch_i0 - 7'd2);
    end
  end

  // Update the zipper engines
  always_ff @(posedge clk) begin
    if (patch_take) begin
      for (int g = 0; g < 3; g++) begin
        zip_a[g] <= 7'd0;
        zip_b[g] <= 7'd0;
        zip_outer[g] <= 13'(patch_v);
      end
      zip_inner[SIDE_LEFT] <= 13'(patch_left) << 1;
      zip_inner[SIDE_RIGHT] <= 13'(patch_e1) << 1;
    end else if (advance) begin
      // Restart the strip engine for the bottom and top strips
      if (phase == PRE && zip_a[STRIP] == edge_factor[0]) begin
        zip_a[STRIP] <= 7'd0;
        zip_outer[STRIP] <= 13'(inside_u);
        zip_inner[STRIP] <= 13'(edge_factor[0]) << 1;
        strip_factor <= edge_factor[0];
      end else if (phase == PRE) begin
        zip_a[STRIP] <= zip_a[STRIP] + 7'd1;
      end
      if (phase == RIGHT && !emit && bands_done) begin
        zip_a[STRIP] <= 7'd0;
        zip_b[STRIP] <= 7'd0;
        zip_outer[STRIP] <= 13'(inside_u);
        zip_inner[STRIP] <= 13'(edge_factor[2]) << 1;
        strip_factor <= edge_factor[2];
      end

      // Step the engine of the current strip after its triangle's last lookup
      for (int g = 0; g < 3; g++) begin
        if (fire && last_vertex && phase != CELLS && phase != SINGLE && engine == 2'(g)) begin
          if (step_outer) begin
            zip_a[g] <= zip_a[g] + 7'd1;
            zip_outer[g] <= zip_outer[g] + 13'(zip_d[g]);
          end else begin
            zip_b[g] <= zip_b[g] + 7'd1;
            zip_inner[g] <= zip_inner[g] + 13'(zip_m[g]);
          end
        end
      end
    end
  end

  // Count pieces, bands and cells
  always_ff @(posedge clk) begin
    if (patch_take) begin
      piece_inner <= 1'b0;
      in_band <= 1'b0;
      band <= 7'd0;
      cell_column <= 7'd0;
      half <= 1'b0;
      start_pending <= 1'b1;
      first_pending <= 1'b1;
    end else if (advance) begin
      if (fire)
        start_pending <= 1'b0;
      if (fire && last_vertex) begin
        first_pending <= 1'b0;
        piece_inner <= 1'b0;
      end
      case (phase)
        LEFT: begin
          if (!emit) begin
            cell_column <= 7'd0;
            half <= 1'b0;
          end
        end
        RIGHT: begin
          if (!emit) begin
            piece_inner <= 1'b1;
            in_band <= 1'b1;
            band <= in_band ? band + 7'd1 : 7'd0;
          end
        end
        CELLS: begin
          if (!emit) begin
            piece_inner <= 1'b1;
          end else if (fire && last_vertex) begin
            if (half || (!quad && cell_column + 7'd1 == cell_limit)) begin
              half <= 1'b0;
              cell_column <= cell_column + 7'd1;
            end else begin
              half <= 1'b1;
            end
          end
        end
        SINGLE: begin
          if (fire && last_vertex)
            half <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Register the lookup point
  logic        point_valid;
  logic        point_edge_q;
  logic [1:0]  point_k_q;
  logic [6:0]  point_x_q;
  logic [5:0]  point_r_q;
  logic [5:0]  point_c_q;
  logic [5:0]  point_tag;

  logic        operand_valid;
  logic [13:0] operand_index;
  logic [6:0]  operand_u;
  logic [6:0]  operand_v;
  logic [27:0] reciprocal_u;
  logic [27:0] reciprocal_v;
  logic        operand_flip;
  logic [5:0]  operand_tag;

  logic        product_valid;
  logic [13:0] product_index;
  logic [13:0] product_u_high;
  logic [8:0]  product_u_low;
  logic [13:0] product_v_high;
  logic [8:0]  product_v_low;
  logic        product_flip;
  logic [5:0]  product_tag;

  // Tag bits: start, pre, vertex (2), first triangle, last triangle
  always_ff @(posedge clk) begin
    if (rst)
      point_valid <= 1'b0;
    else
      point_valid <= fire;
    if (fire) begin
      point_edge_q <= point_edge;
      point_k_q <= point_k;
      point_x_q <= point_x;
      point_r_q <= point_r;
      point_c_q <= point_c;
      point_tag <= {start_pending, phase == PRE, vertex, first_pending, triangle_last};
    end
  end

  // Form the index and operands
  logic [6:0]  edge_n;
  logic        edge_start;
  logic        edge_end;
  logic [1:0]  start_corner;
  logic [1:0]  end_corner;
  logic [13:0] index;
  logic [6:0]  numerator_u;
  logic [6:0]  numerator_v;
  logic [6:0]  denominator_u;
  logic [6:0]  denominator_v;

  assign edge_n = edge_factor[point_k_q];
  assign edge_start = point_x_q == 7'd0;
  assign edge_end = point_x_q == edge_n;

  always_comb begin
    case (point_k_q)
      2'd0: begin
        start_corner = 2'd0;
        end_corner = 2'd1;
      end
      2'd1: begin
        start_corner = 2'd1;
        end_corner = 2'd2;
      end
      2'd2: begin
        start_corner = quad ? 2'd3 : 2'd0;
        end_corner = 2'd2;
      end
      default: begin
        start_corner = 2'd0;
        end_corner = 2'd3;
      end
    endcase

    if (!point_edge_q)
      index = {2'b00, point_r_q, point_c_q};
    else if (edge_start)
      index = {2'b10, 10'd0, start_corner};
    else if (edge_end)
      index = {2'b10, 10'd0, end_corner};
    else
      index = {2'b01, 4'b0000, point_k_q, point_x_q[5:0]};

    // Edges take both coordinates over e_k, with e_k / e_k standing for 1.0
    numerator_u = 7'd0;
    numerator_v = 7'd0;
    denominator_u = edge_n;
    denominator_v = edge_n;
    if (!point_edge_q) begin
      numerator_u = 7'(point_c_q) + 7'd1;
      numerator_v = 7'(point_r_q) + 7'd1;
      denominator_u = inside_u;
      denominator_v = inside_v;
    end else begin
      case (point_k_q)
        2'd0: begin
          numerator_u = point_x_q;
        end
        2'd1: begin
          numerator_u = quad ? edge_n : point_x_q;
          numerator_v = point_x_q;
        end
        2'd2: begin
          numerator_u = quad ? point_x_q : 7'd0;
          numerator_v = quad ? edge_n : point_x_q;
        end
        default: begin
          numerator_v = point_x_q;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      operand_valid <= 1'b0;
    else
      operand_valid <= point_valid;
    if (point_valid) begin
      operand_index <= index;
      operand_u <= numerator_u;
      operand_v <= numerator_v;
      reciprocal_u <= reciprocal_of(denominator_u);
      reciprocal_v <= reciprocal_of(denominator_v);
      operand_flip <= point_edge_q && !quad && point_k_q == 2'd1;
      operand_tag <= point_tag;
    end
  end

  // Multiply in two halves. The high half stays below 2^14 because the quotient is at most 2^15.
  logic [13:0] full_u_high;
  logic [20:0] full_u_low;
  logic [13:0] full_v_high;
  logic [20:0] full_v_low;

  assign full_u_high = operand_u * reciprocal_u[27:14];
  assign full_u_low = operand_u * reciprocal_u[13:0];
  assign full_v_high = operand_v * reciprocal_v[27:14];
  assign full_v_low = operand_v * reciprocal_v[13:0];

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= operand_valid;
    if (operand_valid) begin
      product_index <= operand_index;
      product_u_high <= full_u_high;
      product_u_low <= full_u_low[20:12];
      product_v_high <= full_v_high;
      product_v_low <= full_v_low[20:12];
      product_flip <= operand_flip;
      product_tag <= operand_tag;
    end
  end

  // Add the halves, with u = 1.0 - v on triangle edge 1
  logic [15:0] quotient_u;
  logic [15:0] quotient_v;
  logic [15:0] coordinate_u;

  assign quotient_u = {product_u_high, 2'b00} + 16'(product_u_low);
  assign quotient_v = {product_v_high, 2'b00} + 16'(product_v_low);
  assign coordinate_u = product_flip ? 16'h8000 - quotient_u : quotient_u;

  // Queue lookups for the cache
  localparam int LOOKUP_WIDTH = 14 + 16 + 16 + 6;

  logic [LOOKUP_WIDTH-1:0] lookup_entry [LOOKUP_DEPTH];
  logic [2:0]              lookup_count;
  logic [5:0]              head_tag;
  logic [1:0]              issued_count;

  assign head_tag = lookup_entry[0][5:0];
  assign lk_valid = lookup_count != 3'd0 && issued_count != 2'(ISSUED_DEPTH);
  assign lk_start = head_tag[5];
  assign lk_pre = head_tag[4];
  assign lk_slot = slot;
  assign lk_index = lookup_entry[0][LOOKUP_WIDTH-1 -: 14];
  assign lk_u = lookup_entry[0][37:22];
  assign lk_v = lookup_entry[0][21:6];
  assign lookup_pop = lk_valid & lk_ready;

  always_ff @(posedge clk) begin
    if (rst)
      lookup_count <= 3'd0;
    else
      lookup_count <= lookup_count + 3'(product_valid) - 3'(lookup_pop);
    if (lookup_pop) begin
      for (int p = 0; p < LOOKUP_DEPTH - 1; p++)
        lookup_entry[p] <= lookup_entry[p + 1];
    end
    if (product_valid)
      lookup_entry[2'(lookup_count - 3'(lookup_pop))] <= {product_index, coordinate_u, quotient_v, product_tag};
  end

  always_ff @(posedge clk) begin
    if (rst)
      pending <= 3'd0;
    else
      pending <= pending + 3'(fire) - 3'(lookup_pop);
  end

  // Track lookups awaiting a response
  logic [4:0] issued_tag [ISSUED_DEPTH];
  logic [4:0] response_tag;

  assign response_tag = issued_tag[0];

  always_ff @(posedge clk) begin
    if (rst)
      issued_count <= 2'd0;
    else
      issued_count <= issued_count + 2'(lookup_pop) - 2'(lk_resp_valid);
    if (lk_resp_valid) begin
      for (int p = 0; p < ISSUED_DEPTH - 1; p++)
        issued_tag[p] <= issued_tag[p + 1];
    end
    if (lookup_pop)
      issued_tag[1'(issued_count - 2'(lk_resp_valid))] <= head_tag[4:0];
  end

  // Assemble triangles
  logic [7:0] seq0;
  logic [7:0] seq1;
  logic       triangle_push;
  logic       response_vertex;

  assign response_vertex = lk_resp_valid & ~response_tag[4];
  assign triangle_push = response_vertex & response_tag[3:2] == 2'd2;

  always_ff @(posedge clk) begin
    if (response_vertex && response_tag[3:2] == 2'd0)
      seq0 <= lk_resp_seq;
    if (response_vertex && response_tag[3:2] == 2'd1)
      seq1 <= lk_resp_seq;
  end

  // Raise the end token after the last response
  always_ff @(posedge clk) begin
    if (rst)
      end_valid <= 1'b0;
    else if (triangle_push && response_tag[0])
      end_valid <= 1'b1;
    else if (end_ready)
      end_valid <= 1'b0;
  end

  // Queue finished triangles
  logic [26:0] triangle_entry [TRIANGLE_DEPTH];
  logic [2:0]  triangle_count;

  assign tri_valid = triangle_count != 3'd0;
  assign {tri_domain, tri_first, tri_last, tri_seq2, tri_seq1, tri_seq0} = triangle_entry[0];
  assign triangle_pop = tri_valid & tri_ready;
  assign blocked = tri_valid & ~tri_ready;

  always_ff @(posedge clk) begin
    if (rst)
      triangle_count <= 3'd0;
    else
      triangle_count <= triangle_count + 3'(triangle_push) - 3'(triangle_pop);
    if (triangle_pop) begin
      for (int p = 0; p < TRIANGLE_DEPTH - 1; p++)
        triangle_entry[p] <= triangle_entry[p + 1];
    end
    if (triangle_push)
      triangle_entry[2'(triangle_count - 3'(triangle_pop))] <= {~quad, response_tag[1], response_tag[0], lk_resp_seq, seq1, seq0};
  end

  always_ff @(posedge clk) begin
    if (rst)
      triangles_open <= 3'd0;
    else
      triangles_open <= triangles_open + 3'(fire && phase != PRE && vertex == 2'd0) - 3'(triangle_pop);
  end

  assign busy = phase != IDLE || triangle_count != 3'd0;
endmodule
