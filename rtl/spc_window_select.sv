// Sixteen-byte window of the frame around a contour bin, as a two-stage byte shifter.
module spc_window_select (
  input  logic          clk,
  input  logic [1023:0] frame,
  input  logic [6:0]    bin,
  input  logic          enable,
  output logic [127:0]  window,            // byte i is bin - 8 + i, zero outside the frame
  output logic          window_enable
);

  logic [1143:0] padded;
  logic [631:0]  shift_64;
  logic [375:0]  shift_32;
  logic [247:0]  shift_16;
  logic [183:0]  shift_8;
  logic [183:0]  coarse;
  logic [2:0]    fine;
  logic          coarse_enable;
  logic [151:0]  shift_4;
  logic [135:0]  shift_2;
  logic [127:0]  shift_1;

  // Zero bytes either side make byte n + i of the padded frame bin n - 8 + i.
  assign padded = {56'd0, frame, 64'd0};

  // COARSE SHIFT
  assign shift_64 = bin[6] ? padded[512 +: 632] : padded[0 +: 632];
  assign shift_32 = bin[5] ? shift_64[256 +: 376] : shift_64[0 +: 376];
  assign shift_16 = bin[4] ? shift_32[128 +: 248] : shift_32[0 +: 248];
  assign shift_8 = bin[3] ? shift_16[64 +: 184] : shift_16[0 +: 184];

  always_ff @(posedge clk) begin
    coarse <= shift_8;
    fine <= bin[2:0];
    coarse_enable <= enable;
  end

  // FINE SHIFT
  assign shift_4 = fine[2] ? coarse[32 +: 152] : coarse[0 +: 152];
  assign shift_2 = fine[1] ? shift_4[16 +: 136] : shift_4[0 +: 136];
  assign shift_1 = fine[0] ? shift_2[8 +: 128] : shift_2[0 +: 128];

  always_ff @(posedge clk) begin
    window <= shift_1;
    window_enable <= coarse_enable;
  end

endmodule
