// Flank profile register, loaded a half at a time from the broadcast.
module spc_flank_reg
  import spc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic        half,
  input  logic [31:0] data,
  output logic [63:0] coefficients   // coefficient i in bits 4i+3:4i
);

  // HALVES
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic clk_half;

    spc_clock_gate u_gate (
      .clk(clk_core),
      .enable(write && half == h[0]),
      .scan_en(scan_en),
      .clk_gated(clk_half)
    );

    always_ff @(posedge clk_half or negedge rst_n) begin
      if (!rst_n) begin
        coefficients[32*h +: 32] <= FLANK_RESET[32*h +: 32];
      end else begin
        coefficients[32*h +: 32] <= data;
      end
    end
  end

endmodule
