// Pin registers of the broadcast inputs of a slice.
module spc_slice_ingress (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bc_frame_we,
  input  logic        bc_frame_half,
  input  logic [4:0]  bc_frame_beat,
  input  logic [31:0] bc_frame_data,
  input  logic        bc_flank_we,
  input  logic        bc_clear,
  input  logic        bc_pass_start,
  input  logic [1:0]  bc_pass_set,
  input  logic [2:0]  bc_pass_pair,
  input  logic [5:0]  bc_pass_slot,
  input  logic        bc_pass_half,
  input  logic [31:0] bc_kernel,

  output logic        frame_we,
  output logic        frame_half,
  output logic [4:0]  frame_beat,
  output logic [31:0] frame_data,
  output logic        flank_we,
  output logic        clear,
  output logic        pass_start,
  output logic [1:0]  pass_set,
  output logic [2:0]  pass_pair,
  output logic [5:0]  pass_slot,
  output logic        pass_half,
  output logic [31:0] kernel
);

  logic clk_write;
  logic clk_pass;

  // CONTROL
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_we <= 1'b0;
      flank_we <= 1'b0;
      clear <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      frame_we <= bc_frame_we;
      flank_we <= bc_flank_we;
      clear <= bc_clear;
      pass_start <= bc_pass_start;
    end
  end

  // WRITE FIELDS
  // The beat, half and data are read only with a frame or flank write, and the pass fields only with a
  // pass start, so each group loads only then and has no reset. Both gates take their enables from the
  // pins, within the pins' share of the period.
  spc_clock_gate u_write_gate (
    .clk(clk_core),
    .enable(bc_frame_we || bc_flank_we),
    .scan_en(scan_en),
    .clk_gated(clk_write)
  );

  always_ff @(posedge clk_write) begin
    frame_half <= bc_frame_half;
    frame_beat <= bc_frame_beat;
    frame_data <= bc_frame_data;
  end

  // PASS FIELDS
  spc_clock_gate u_pass_gate (
    .clk(clk_core),
    .enable(bc_pass_start),
    .scan_en(scan_en),
    .clk_gated(clk_pass)
  );

  always_ff @(posedge clk_pass) begin
    pass_set <= bc_pass_set;
    pass_pair <= bc_pass_pair;
    pass_slot <= bc_pass_slot;
    pass_half <= bc_pass_half;
  end

  // KERNEL COLUMNS
  always_ff @(posedge clk_core) begin
    kernel <= bc_kernel;
  end

endmodule
