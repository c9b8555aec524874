// Control-point store

module pe_point_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [5:0]   wr_slot,
  input  logic [3:0]   wr_point,
  input  logic [127:0] wr_data,
  input  logic         rd_valid,
  input  logic [5:0]   rd_slot,
  input  logic [1:0]   rd_row,
  output logic [511:0] rd_data
);
  logic       write;
  logic [3:0] pair_write;
  logic [7:0] address;

  // Give the banks to a setup read first
  assign wr_ready = ~rd_valid & ~rst;
  assign write = wr_valid & wr_ready;
  assign address = rd_valid ? {rd_slot, rd_row} : {wr_slot, wr_point[3:2]};

  // Select the bank pair of the point
  always_comb begin
    for (int k = 0; k < 4; k++)
      pair_write[k] = write & (wr_point[1:0] == 2'(k));
  end

  // Bank 2k holds {y, x} and bank 2k + 1 holds {flags, z} of points 4r + k

  pe_sram_256x64 u_bank0 (
    .clk  (clk),
    .ce   (rd_valid | pair_write[0]),
    .we   (pair_write[0]),
    .addr (address),
    .wdata(wr_data[63:0]),
    .rdata(rd_data[63:0])
  );

  pe_sram_256x64 u_bank1 (
    .clk  (clk),
    .ce   (rd_valid | pair_write[0]),
    .we   (pair_write[0]),
    .addr (address),
    .wdata(wr_data[127:64]),
    .rdata(rd_data[127:64])
  );

  pe_sram_256x64 u_bank2 (
    .clk  (clk),
    .ce   (rd_valid | pair_write[1]),
    .we   (pair_write[1]),
    .addr (address),
    .wdata(wr_data[63:0]),
    .rdata(rd_data[191:128])
  );

  pe_sram_256x64 u_bank3 (
    .clk  (clk),
    .ce   (rd_valid | pair_write[1]),
    .we   (pair_write[1]),
    .addr (address),
    .wdata(wr_data[127:64]),
    .rdata(rd_data[255:192])
  );

  pe_sram_256x64 u_bank4 (
    .clk  (clk),
    .ce   (rd_valid | pair_write[2]),
    .we   (pair_write[2]),
    .addr (address),
    .wdata(wr_data[63:0]),
    .rdata(rd_data[319:256])
  );

  pe_sram_256x64 u_bank5 (
    .clk  (clk),
    .ce   (rd_valid | pair_write[2]),
    .we   (pair_write[2]),
    .addr (address),
    .wdata(wr_data[127:64]),
    .rdata(rd_data[383:320])
  );

  pe_sram_256x64 u_bank6 (
    .clk  (clk),
    .ce   (rd_valid | pair_write[3]),
    .we   (pair_write[3]),
    .addr (address),
    .wdata(wr_data[63:0]),
    .rdata(rd_data[447:384])
  );

  pe_sram_256x64 u_bank7 (
    .clk  (clk),
    .ce   (rd_valid | pair_write[3]),
    .we   (pair_write[3]),
    .addr (address),
    .wdata(wr_data[127:64]),
    .rdata(rd_data[511:448])
  );
endmodule
