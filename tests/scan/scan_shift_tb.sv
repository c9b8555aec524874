// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MAX_LENGTH = 4096;
  localparam int HEAD_BITS = 8 + 2 * CHAINS;
  localparam int TAIL_BITS = 64;
  localparam int ERROR_PRINTS = 5;
  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic patch_in_ready;
  logic vtx_out_valid;
  logic [230:0] vtx_out_data;
  logic tri_out_valid;
  logic [23:0] tri_out_data;
  logic ring_out_valid;
  logic [47:0] ring_out_frame;

  // Resets are held inactive: in shift every flop takes its scan input.
  patch_evaluator dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .patch_in_valid(1'b0),
    .patch_in_ready(patch_in_ready),
    .patch_in_data(128'd0),
    .vtx_out_valid(vtx_out_valid),
    .vtx_out_ready(1'b0),
    .vtx_out_data(vtx_out_data),
    .tri_out_valid(tri_out_valid),
    .tri_out_ready(1'b0),
    .tri_out_data(tri_out_data),
    .ring_in_valid(1'b0),
    .ring_in_frame(48'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .ring_node_id(4'd0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic stream [CHAINS][MAX_LENGTH + HEAD_BITS + TAIL_BITS];

  // Build chain c's input stream: 0011 0101, a one that walks across the chains, a zero that
  // does the same, then pseudo-random bits that differ between chains.
  function automatic void build_stream(input int c, input int bits);
    int head [8] = '{0, 0, 1, 1, 0, 1, 0, 1};
    logic [31:0] state;
    for (int i = 0; i < 8; i++)
      stream[c][i] = head[i][0];
    for (int i = 0; i < CHAINS; i++) begin
      stream[c][8 + i] = i == c;
      stream[c][8 + CHAINS + i] = i != c;
    end
    state = 32'h1357_9bdf ^ (32'(c) * 32'h9e37_79b9);
    for (int i = HEAD_BITS; i < bits; i++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      stream[c][i] = state[0];
    end
  endfunction

  initial begin
    int longest;
    int total;
    int cycles;
    int failed;
    int count;
    int start;
    string text;

    // chain lengths, from +lengths=L0,L1,...,L16
    if (!$value$plusargs("lengths=%s", text))
      text = "";
    count = 0;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (count < CHAINS)
          length[count] = text.substr(start, i - 1).atoi();
        count++;
        start = i + 1;
      end
    end
    longest = 0;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (count != CHAINS || length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("SCAN FAIL: +lengths must give %0d chain lengths of 1 to %0d flops, not '%s'", CHAINS, MAX_LENGTH, text);
        $fatal(1, "scan: chain lengths missing");
      end
      longest = length[c] > longest ? length[c] : longest;
      total += length[c];
    end
    cycles = longest + HEAD_BITS + TAIL_BITS;
    for (int c = 0; c < CHAINS; c++)
      build_stream(c, cycles);
    $display("scan: %0d chains, %0d flops, longest %0d; shifting %0d cycles at %0.1f ns", CHAINS, total, longest,
             cycles, PERIOD);

    // Shift: drive each bit while the clocks are low, and read scan_out after the edge.
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = stream[c][t];
      #(PERIOD / 2.0);
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2.0);
      core_clk = 1'b0;
      ring_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        // After edge t the last flop holds bit t - length + 1, inverted once per flop (SDFH has only QN).
        int source;
        logic expected;
        source = t - length[c] + 1;
        if (source < 0)
          continue;
        expected = stream[c][source] ^ length[c][0];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          mismatches[c]++;
          if (mismatches[c] <= ERROR_PRINTS)
            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b (input bit %0d)", c, t, scan_out[c],
                     expected, source);
        end
      end
      if (t % 256 == 255)
        $display("scan: %0d cycles shifted", t + 1);
    end

    // results
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %2d  %4d flops  %4d bits checked  %4d mismatches", c, length[c], checked[c],
               mismatches[c]);
      if (mismatches[c] != 0 || checked[c] < HEAD_BITS)
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan: shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
