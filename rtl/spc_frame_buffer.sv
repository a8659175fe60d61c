// Frame buffer of two 128-byte halves in latches, one loading while the other is read.
module spc_frame_buffer (
  input  logic          clk_core,
  input  logic          scan_en,

  input  logic          write,
  input  logic          write_half,
  input  logic [4:0]    write_beat,
  input  logic [31:0]   write_data,

  input  logic          pass_start,
  input  logic          pass_half,
  output logic          read_half,
  output logic [1023:0] frame              // bin n in bits 8n+7:8n, from the cycle after pass_start
);

  logic [1023:0] half_frame [2];
  logic [31:0]   write_held;
  logic [7:0]    half_copy;                // one copy of the read half for each 16 bytes
  logic          clk_held;

  // WRITE DATA
  // The word's latch is open in the high phase of the cycle after the write, so the data is held for it.
  spc_clock_gate u_held_gate (
    .clk(clk_core),
    .enable(write),
    .scan_en(scan_en),
    .clk_gated(clk_held)
  );

  always_ff @(posedge clk_held) begin
    write_held <= write_data;
  end

  // HALVES
  // Each four-byte word is a latch behind its own clock gate. In scan shift every gate is open, so the
  // latches follow write_held, which is in a chain.
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar w = 0; w < 32; w++) begin : g_word
      logic        clk_word;
      logic [31:0] word;

      spc_clock_gate u_gate (
        .clk(clk_core),
        .enable(write && write_half == h[0] && write_beat == w[4:0]),
        .scan_en(scan_en),
        .clk_gated(clk_word)
      );

      always_latch begin
        if (clk_word) begin
          word = write_held;
        end
      end

      assign half_frame[h][32*w +: 32] = word;
    end
  end

  // READ HALF
  // The select reaches 1,024 bits in the cycle after a pass starts, so it is held in eight copies, each
  // driving 128 of them. The copies launch the shift stage, so they stay on the free-running clock rather
  // than behind a gate of their own.
  always_ff @(posedge clk_core) begin
    if (pass_start) begin
      half_copy <= {8{pass_half}};
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_select
    assign frame[128*c +: 128] = half_copy[c] ? half_frame[1][128*c +: 128] : half_frame[0][128*c +: 128];
  end

  assign read_half = half_copy[0];

endmodule
