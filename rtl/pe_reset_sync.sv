// Reset synchronizer

module pe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst = ~stage2;
endmodule
