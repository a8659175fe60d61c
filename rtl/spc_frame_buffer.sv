// Frame buffer of two 128-byte halves in latches, one loading while the other is read.
module spc_frame_buffer (
  input  logic          clk_core,
  input  logic          rst_n,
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

  // WRITE DATA
  // The word's latch is open in the high phase of the cycle after the write, so the data is held for it.
  always_ff @(posedge clk_core) begin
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
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
    end else if (pass_start) begin
      read_half <= pass_half;
    end
  end

  assign frame = read_half ? half_frame[1] : half_frame[0];

endmodule
