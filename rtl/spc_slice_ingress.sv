// Pin registers of the broadcast inputs of a slice.
module spc_slice_ingress (
  input  logic        clk_core,
  input  logic        rst_n,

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

  // CONTROL
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_we <= 1'b0;
      frame_half <= 1'b0;
      frame_beat <= '0;
      flank_we <= 1'b0;
      clear <= 1'b0;
      pass_start <= 1'b0;
      pass_set <= '0;
      pass_pair <= '0;
      pass_slot <= '0;
      pass_half <= 1'b0;
    end else begin
      frame_we <= bc_frame_we;
      frame_half <= bc_frame_half;
      frame_beat <= bc_frame_beat;
      flank_we <= bc_flank_we;
      clear <= bc_clear;
      pass_start <= bc_pass_start;
      pass_set <= bc_pass_set;
      pass_pair <= bc_pass_pair;
      pass_slot <= bc_pass_slot;
      pass_half <= bc_pass_half;
    end
  end

  // DATA
  always_ff @(posedge clk_core) begin
    frame_data <= bc_frame_data;
    kernel <= bc_kernel;
  end

endmodule
