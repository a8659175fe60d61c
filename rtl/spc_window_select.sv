// Sixteen-byte window of the frame around a contour bin, as a byte shifter one cycle after the bin.
module spc_window_select (
  input  logic          clk,
  input  logic [1023:0] frame,             // read in the cycle after the bin
  input  logic [6:0]    bin,
  input  logic          enable,
  output logic [127:0]  window,            // byte i is bin - 8 + i, zero outside the frame
  output logic          window_enable
);

  logic [6:0]    bin_held;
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
  always_ff @(posedge clk) begin
    bin_held <= bin;
    enable_held <= enable;
  end

  // SHIFT STAGE
  // Zero bytes either side make byte n + i of the padded frame bin n - 8 + i.
  assign padded = {56'd0, frame, 64'd0};

  assign shift_64 = bin_held[6] ? padded[512 +: 632] : padded[0 +: 632];
  assign shift_32 = bin_held[5] ? shift_64[256 +: 376] : shift_64[0 +: 376];
  assign shift_16 = bin_held[4] ? shift_32[128 +: 248] : shift_32[0 +: 248];
  assign shift_8 = bin_held[3] ? shift_16[64 +: 184] : shift_16[0 +: 184];
  assign shift_4 = bin_held[2] ? shift_8[32 +: 152] : shift_8[0 +: 152];
  assign shift_2 = bin_held[1] ? shift_4[16 +: 136] : shift_4[0 +: 136];
  assign shift_1 = bin_held[0] ? shift_2[8 +: 128] : shift_2[0 +: 128];

  always_ff @(posedge clk) begin
    window <= shift_1;
    window_enable <= enable_held;
  end

endmodule
