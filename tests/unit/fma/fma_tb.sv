// FMA unit testbench

module fma_tb;

  localparam int MaxVectors = 1 << 20;
  localparam int Latency = 5;
  localparam logic [31:0] Unused = 32'hffff_ffff;

  logic        clk;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] x = '0;
  logic [31:0] y = '0;
  logic [31:0] z = '0;
  logic        out_valid;
  logic [31:0] out;

  pe_fma dut (
    .clk      (clk),
    .rst      (rst),
    .in_valid (in_valid),
    .x        (x),
    .y        (y),
    .z        (z),
    .out_valid(out_valid),
    .out      (out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Four words a line: x, y, z, expected
  logic [31:0] words [4*MaxVectors];

  int vectors;
  int cycle;
  int issued;
  int checked;
  int failed;
  int pending_index [$];
  int pending_cycle [$];

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
    end
  end

  // Check each result against the vector issued five cycles earlier
  initial forever begin
    @(negedge clk);
    if (rst && out_valid) begin
      $display("fma_tb: out_valid high during reset at cycle %0d", cycle);
      failed++;
    end
    if (!rst && out_valid) begin
      if (pending_index.size() == 0) begin
        $display("fma_tb: unexpected out_valid at cycle %0d", cycle);
        failed++;
      end else begin
        automatic int index = pending_index.pop_front();
        automatic int issue = pending_cycle.pop_front();
        automatic logic [31:0] expected = words[4*index+3];
        if (cycle - issue != Latency) begin
          failed++;
          $display("fma_tb: vector %0d came after %0d cycles", index, cycle - issue);
        end else if (out !== expected) begin
          failed++;
          if (failed <= 20) begin
            $display("fma_tb: MISMATCH vector %0d: x=%08h y=%08h z=%08h got %08h expected %08h",
                     index, words[4*index], words[4*index+1], words[4*index+2], out, expected);
          end
        end
        checked++;
        if (checked % 100000 == 0) begin
          $display("fma_tb: %0d of %0d checked, %0d failed", checked, vectors, failed);
        end
      end
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fma/vectors.hex";
    end

    // Mark unused expected words to find the vector count.
    // Every NaN result is 7fc00000, so ffffffff is never an expected value.
    for (int i = 0; i < MaxVectors; i++) begin
      words[4*i+3] = Unused;
    end
    $readmemh(path, words);
    vectors = 0;
    while (vectors < MaxVectors && words[4*vectors+3] !== Unused) begin
      vectors++;
    end
    $display("fma_tb: %0d vectors from %s", vectors, path);
    if (vectors == 0) begin
      $error("fma_tb: no vectors read");
      $finish;
    end

    // Hold reset, then issue one vector per cycle with a gap now and then
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (issued < vectors) begin
      @(negedge clk);
      if (cycle % 13 == 7) begin
        in_valid = 1'b0;
        x = $urandom;
        y = $urandom;
        z = $urandom;
      end else begin
        in_valid = 1'b1;
        x = words[4*issued];
        y = words[4*issued+1];
        z = words[4*issued+2];
        pending_index.push_back(issued);
        pending_cycle.push_back(cycle);
        issued++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (Latency + 2) @(negedge clk);

    // Report
    if (checked != vectors) begin
      $display("fma_tb: only %0d of %0d results came out", checked, vectors);
      failed++;
    end
    $display("fma_tb: %0d passed, %0d failed", checked - failed, failed);
    if (failed == 0) begin
      $display("fma_tb: PASS");
    end else begin
      $display("fma_tb: FAIL");
      $error("fma_tb: %0d mismatches", failed);
    end
    $finish;
  end

endmodule
