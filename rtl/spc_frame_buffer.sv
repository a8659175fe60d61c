// Frame buffer of two 128-byte halves, one loading while the other is read.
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
  output logic [1023:0] frame              // bin n in bits 8n+7:8n
);

  logic [1023:0] half_frame [2];
  logic          held_half;
  logic          read_half;

  // HALVES
  // Each four-byte word has its own clock gate, which replaces a load enable on all 2,048 bits.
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

      always_ff @(posedge clk_word) begin
        word <= write_data;
      end

      assign half_frame[h][32*w +: 32] = word;
    end
  end

  // READ HALF
  // The half is taken from the pin register on the start cycle itself, so column 0 sees it too.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      held_half <= 1'b0;
    end else if (pass_start) begin
      held_half <= pass_half;
    end
  end

  assign read_half = pass_start ? pass_half : held_half;
  assign frame = read_half ? half_frame[1] : half_frame[0];

endmodule
