// Sixteen-byte window of the frame around a contour bin, as a byte shifter one cycle after the bin.
module spc_window_select (
  input  logic          clk_core,
  input  logic          clk,               // the pipe's gated clock
  input  logic          clock_enable,      // enable of the pipe's gate
  input  logic          scan_en,
  input  logic [1023:0] frame,             // read in the cycle after the bin
  input  logic [6:0]    bin,
  input  logic          enable,
  output logic [127:0]  window,            // byte i is bin - 8 + i, zero outside the frame
  output logic          window_enable
);

  logic          clk_bin;
  logic          clk_window;
  logic [6:0]    bin_held;
  logic [6:0]    bin_copy;                 // drives the upper half of each level
  logic          enable_held;
  logic [1143:0] padded;
  logic [631:0]  shift_64;
  logic [375:0]  shift_32;
  logic [247:0]  shift_16;
  logic [183:0]  shift_8;
  logic [151:0]  shift_4;
  logic [135:0]  shift_2;
  logic [127:0]  shift_1;

  // BIN STAGE
  // A disabled column's sum is forced to zero, so its bin and window are not loaded, and the shifter and the
  // products keep the last enabled column's values. Both gates open only with the pipe's own gate.
  spc_clock_gate u_bin_gate (
    .clk(clk_core),
    .enable(clock_enable && enable),
    .scan_en(scan_en),
    .clk_gated(clk_bin)
  );

  // Each level's select reaches up to 632 bits, so the bin is held twice and each copy drives half of them.
  always_ff @(posedge clk_bin) begin
    bin_held <= bin;
    bin_copy <= bin;
  end

  always_ff @(posedge clk) begin
    enable_held <= enable;
  end

  // SHIFT STAGE
  // Zero bytes either side make byte n + i of the padded frame bin n - 8 + i.
  assign padded = {56'd0, frame, 64'd0};

  assign shift_64[0 +: 316] = bin_held[6] ? padded[512 +: 316] : padded[0 +: 316];
  assign shift_64[316 +: 316] = bin_copy[6] ? padded[828 +: 316] : padded[316 +: 316];
  assign shift_32[0 +: 188] = bin_held[5] ? shift_64[256 +: 188] : shift_64[0 +: 188];
  assign shift_32[188 +: 188] = bin_copy[5] ? shift_64[444 +: 188] : shift_64[188 +: 188];
  assign shift_16[0 +: 124] = bin_held[4] ? shift_32[128 +: 124] : shift_32[0 +: 124];
  assign shift_16[124 +: 124] = bin_copy[4] ? shift_32[252 +: 124] : shift_32[124 +: 124];
  assign shift_8[0 +: 92] = bin_held[3] ? shift_16[64 +: 92] : shift_16[0 +: 92];
  assign shift_8[92 +: 92] = bin_copy[3] ? shift_16[156 +: 92] : shift_16[92 +: 92];
  assign shift_4[0 +: 76] = bin_held[2] ? shift_8[32 +: 76] : shift_8[0 +: 76];
  assign shift_4[76 +: 76] = bin_copy[2] ? shift_8[108 +: 76] : shift_8[76 +: 76];
  assign shift_2[0 +: 68] = bin_held[1] ? shift_4[16 +: 68] : shift_4[0 +: 68];
  assign shift_2[68 +: 68] = bin_copy[1] ? shift_4[84 +: 68] : shift_4[68 +: 68];
  assign shift_1[0 +: 64] = bin_held[0] ? shift_2[8 +: 64] : shift_2[0 +: 64];
  assign shift_1[64 +: 64] = bin_copy[0] ? shift_2[72 +: 64] : shift_2[64 +: 64];

  spc_clock_gate u_window_gate (
    .clk(clk_core),
    .enable(clock_enable && enable_held),
    .scan_en(scan_en),
    .clk_gated(clk_window)
  );

  always_ff @(posedge clk_window) begin
    window <= shift_1;
  end

  always_ff @(posedge clk) begin
    window_enable <= enable_held;
  end

endmodule
