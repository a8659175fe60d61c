// Correlator slice: frame buffer, kernel-pair pipes, accumulator banks and return FIFO.
module spc_slice
  import spc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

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

  output logic        ret_valid,
  input  logic        ret_ready,
  output logic [31:0] ret_value,
  output logic        ret_complete,
  output logic [3:0]  ret_kernel,
  output logic [1:0]  ret_set,
  output logic [5:0]  ret_slot
);

  localparam int BANKS = 4 / PIPES;
  localparam int LAG_WIDTH = 45;

  logic        frame_we;
  logic        frame_half;
  logic [4:0]  frame_beat;
  logic [31:0] frame_data;
  logic        flank_we;
  logic        clear;
  logic        pass_start;
  logic [1:0]  pass_set;
  logic [2:0]  pass_pair;
  logic [5:0]  pass_slot;
  logic        pass_half;
  logic [31:0] kernel;

  logic [63:0]   coefficients;
  logic [1023:0] frame;
  logic          frame_read_half;
  logic [63:0]   slot_flags;

  logic          sram_enable [4];
  logic          sram_write [4];
  logic          sram_read [4];
  logic [8:0]    sram_addr [4];
  logic [63:0]   sram_wdata [4];
  logic [63:0]   sram_rdata [4];

  logic                 lag_push [PIPES];
  logic [LAG_WIDTH-1:0] push_data [2*PIPES];
  logic [LAG_WIDTH-1:0] head;

  // SCAN
  // Chains are stitched into the netlist, so the RTL only holds the ports.
  logic unused_test;
  assign unused_test = ^{test_mode, scan_in};
  assign scan_out = '0;

  // PIN REGISTERS
  spc_slice_ingress u_ingress (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .bc_frame_we(bc_frame_we),
    .bc_frame_half(bc_frame_half),
    .bc_frame_beat(bc_frame_beat),
    .bc_frame_data(bc_frame_data),
    .bc_flank_we(bc_flank_we),
    .bc_clear(bc_clear),
    .bc_pass_start(bc_pass_start),
    .bc_pass_set(bc_pass_set),
    .bc_pass_pair(bc_pass_pair),
    .bc_pass_slot(bc_pass_slot),
    .bc_pass_half(bc_pass_half),
    .bc_kernel(bc_kernel),
    .frame_we(frame_we),
    .frame_half(frame_half),
    .frame_beat(frame_beat),
    .frame_data(frame_data),
    .flank_we(flank_we),
    .clear(clear),
    .pass_start(pass_start),
    .pass_set(pass_set),
    .pass_pair(pass_pair),
    .pass_slot(pass_slot),
    .pass_half(pass_half),
    .kernel(kernel)
  );

  // FLANK PROFILE
  spc_flank_reg u_flank (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(flank_we),
    .half(frame_beat[0]),
    .data(frame_data),
    .coefficients(coefficients)
  );

  // FRAME BUFFER
  spc_frame_buffer u_frame (
    .clk_core(clk_core),
    .scan_en(scan_en),
    .write(frame_we),
    .write_half(frame_half),
    .write_beat(frame_beat),
    .write_data(frame_data),
    .pass_start(pass_start),
    .pass_half(pass_half),
    .read_half(frame_read_half),
    .frame(frame)
  );

  // SLOT-VALID FLAGS
  spc_slot_valid u_slot_valid (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .flags(slot_flags)
  );

  // PIPES AND ACCUMULATOR LOOPS
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    logic               issue_valid;
    logic               issue_first;
    logic               issue_last;
    logic [5:0]         issue_slot;
    logic [1:0]         issue_set;
    logic [2:0]         issue_pair;
    logic signed [15:0] sum_low;
    logic signed [15:0] sum_high;
    logic               bank_enable [BANKS];
    logic               bank_write [BANKS];
    logic               bank_read [BANKS];
    logic [8:0]         bank_addr [BANKS];
    logic [63:0]        bank_wdata;
    logic [63:0]        bank_rdata [BANKS];
    logic               lag_valid;
    logic [31:0]        lag_low;
    logic [31:0]        lag_high;
    logic               lag_complete;
    logic [5:0]         lag_slot;
    logic [1:0]         lag_set;
    logic [2:0]         lag_pair;

    spc_pipe #(
      .PIPE_INDEX(p)
    ) u_pipe (
      .clk_core(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .pass_start(pass_start),
      .pass_set(pass_set),
      .pass_pair(pass_pair),
      .pass_slot(pass_slot),
      .kernel(kernel),
      .frame(frame),
      .coefficients(coefficients),
      .issue_valid(issue_valid),
      .issue_first(issue_first),
      .issue_last(issue_last),
      .issue_slot(issue_slot),
      .issue_set(issue_set),
      .issue_pair(issue_pair),
      .sum_low(sum_low),
      .sum_high(sum_high)
    );

    spc_acc_loop #(
      .BANKS(BANKS)
    ) u_loop (
      .clk_core(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .issue_valid(issue_valid),
      .issue_first(issue_first),
      .issue_last(issue_last),
      .issue_slot(issue_slot),
      .issue_set(issue_set),
      .issue_pair(issue_pair),
      .slot_flags(slot_flags),
      .sum_low(sum_low),
      .sum_high(sum_high),
      .bank_enable(bank_enable),
      .bank_write(bank_write),
      .bank_read(bank_read),
      .bank_addr(bank_addr),
      .bank_wdata(bank_wdata),
      .bank_rdata(bank_rdata),
      .lag_valid(lag_valid),
      .lag_low(lag_low),
      .lag_high(lag_high),
      .lag_complete(lag_complete),
      .lag_slot(lag_slot),
      .lag_set(lag_set),
      .lag_pair(lag_pair)
    );

    // Pipe p owns banks p * BANKS to p * BANKS + BANKS - 1.
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign sram_enable[p*BANKS+b] = bank_enable[b];
      assign sram_write[p*BANKS+b] = bank_write[b];
      assign sram_read[p*BANKS+b] = bank_read[b];
      assign sram_addr[p*BANKS+b] = bank_addr[b];
      assign sram_wdata[p*BANKS+b] = bank_wdata;
      assign bank_rdata[b] = sram_rdata[p*BANKS+b];
    end

    // Lower kernel of the pair first.
    assign lag_push[p] = lag_valid;
    assign push_data[2*p] = {lag_complete, lag_pair, 1'b0, lag_set, lag_slot, lag_low};
    assign push_data[2*p+1] = {lag_complete, lag_pair, 1'b1, lag_set, lag_slot, lag_high};
  end

  // ACCUMULATOR BANKS
  for (genvar b = 0; b < 4; b++) begin : g_sram
    spc_sram_512x64 u_sram (
      .clk(clk_core),
      .enable(sram_enable[b]),
      .write(sram_write[b]),
      .read(sram_read[b]),
      .addr(sram_addr[b]),
      .wdata(sram_wdata[b]),
      .wmask({64{1'b1}}),
      .rdata(sram_rdata[b])
    );
  end

  // RETURN FIFO
  // The pipes run in lockstep, so pipe 0 tells when the lags of a pass are ready.
  spc_return_fifo #(
    .GROUP(2 * PIPES),
    .WIDTH(LAG_WIDTH),
    .DEPTH(RET_DEPTH)
  ) u_return (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(lag_push[0]),
    .push_data(push_data),
    .out_valid(ret_valid),
    .out_ready(ret_ready),
    .out_data(head)
  );

  assign {ret_complete, ret_kernel, ret_set, ret_slot, ret_value} = head;

  pipes_in_step: assert property (@(posedge clk_core) disable iff (!rst_n)
    lag_push[0] == lag_push[PIPES-1])
    else $error("pipes finished their passes apart");

  // The shifters read the frame one cycle after the column, and a write shows in the latches one cycle after
  // it is taken.
  frame_read_clear: assert property (@(posedge clk_core) disable iff (!rst_n)
    frame_we |=> !(g_pipe[0].issue_valid && frame_read_half == $past(frame_half)))
    else $error("frame write into the half that a pass is reading");

endmodule
