// Lane register file

module pe_lane_rf (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [5:0]  read0_address,
  input  logic [5:0]  read1_address,
  output logic [31:0] read0_data,
  output logic [31:0] read1_data
);
  localparam int ENTRIES = 48;

  logic [31:0] entry [ENTRIES];

  // One gate per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic gclk;

    pe_clock_gate u_gate (
      .clk    (clk),
      .enable (write && write_address == 6'(e)),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    logic [31:0] value;

    always_ff @(posedge gclk) begin
      value <= write_data;
    end

    assign entry[e] = value;
  end

  assign read0_data = entry[read0_address];
  assign read1_data = entry[read1_address];
endmodule
