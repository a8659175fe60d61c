// Flank profile register, loaded a half at a time from the broadcast.
module spc_flank_reg
  import spc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        write,
  input  logic        half,
  input  logic [31:0] data,
  output logic [63:0] coefficients   // coefficient i in bits 4i+3:4i
);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      coefficients <= FLANK_RESET;
    end else if (write) begin
      if (half) begin
        coefficients[63:32] <= data;
      end else begin
        coefficients[31:0] <= data;
      end
    end
  end

endmodule
