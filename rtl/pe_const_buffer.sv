// Patch constant buffer

module pe_const_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         row_write,
  input  logic [1:0]   row_index,
  input  logic [383:0] row_data,
  input  logic         diff_write,
  input  logic [5:0]   diff_index,
  input  logic [31:0]  diff_data,
  input  logic [6:0]   read_a_address,
  input  logic [5:0]   read_b_address,
  input  logic [5:0]   read_c_address,
  output logic [31:0]  read_a,
  output logic [31:0]  read_b,
  output logic [31:0]  read_c
);
  localparam int POINT_WORDS = 48;
  localparam int DIFF_WORDS  = 36;
  localparam int WORDS       = POINT_WORDS + DIFF_WORDS;

  logic [31:0] words [WORDS];

  // Point rows, twelve words each
  for (genvar r = 0; r < 4; r++) begin : g_row
    logic gclk;

    pe_clock_gate u_gate (
      .clk    (clk),
      .enable (row_write && row_index == 2'(r)),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    logic [383:0] value;

    always_ff @(posedge gclk) begin
      value <= row_data;
    end

    for (genvar w = 0; w < 12; w++) begin : g_word
      assign words[12 * r + w] = value[32 * w +: 32];
    end
  end

  // First differences, one word per write
  for (genvar d = 0; d < DIFF_WORDS; d++) begin : g_diff
    logic gclk;

    pe_clock_gate u_gate (
      .clk    (clk),
      .enable (diff_write && diff_index == 6'(d)),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    logic [31:0] value;

    always_ff @(posedge gclk) begin
      value <= diff_data;
    end

    assign words[POINT_WORDS + d] = value;
  end

  // Broadcast reads
  assign read_a = words[read_a_address];
  assign read_b = words[{1'b0, read_b_address}];
  assign read_c = words[{1'b0, read_c_address}];
endmodule
