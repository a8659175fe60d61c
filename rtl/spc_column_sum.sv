// Column sum of one kernel: sixteen window bytes times the flank coefficients.
module spc_column_sum (
  input  logic               clk_core,
  input  logic               clk,            // the pipe's gated clock
  input  logic               clock_enable,   // enable of the pipe's gate
  input  logic               scan_en,
  input  logic [127:0]       window,
  input  logic               window_enable,
  input  logic [63:0]        coefficients,
  output logic signed [15:0] sum             // zero when the column is disabled
);

  logic signed [11:0] product [16];
  logic signed [13:0] quad_next [4];
  logic signed [13:0] quad [4];
  logic               quad_enable;
  logic               clk_quad;

  // PRODUCTS AND QUAD SUMS
  for (genvar i = 0; i < 16; i++) begin : g_lane
    assign product[i] = $signed({4'd0, window[8*i +: 8]}) * $signed({{8{coefficients[4*i+3]}}, coefficients[4*i +: 4]});
  end

  for (genvar q = 0; q < 4; q++) begin : g_quad
    assign quad_next[q] = 14'(product[4*q]) + 14'(product[4*q+1]) + 14'(product[4*q+2]) + 14'(product[4*q+3]);
  end

  // A disabled column's window holds, and so do its quad sums.
  spc_clock_gate u_quad_gate (
    .clk(clk_core),
    .enable(clock_enable && window_enable),
    .scan_en(scan_en),
    .clk_gated(clk_quad)
  );

  always_ff @(posedge clk_quad) begin
    quad <= quad_next;
  end

  always_ff @(posedge clk) begin
    quad_enable <= window_enable;
  end

  // COLUMN SUM
  always_ff @(posedge clk) begin
    if (quad_enable) begin
      sum <= 16'(quad[0]) + 16'(quad[1]) + 16'(quad[2]) + 16'(quad[3]);
    end else begin
      sum <= '0;
    end
  end

endmodule
