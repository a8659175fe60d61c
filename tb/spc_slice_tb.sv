`timescale 1ns/1ps

module spc_slice_tb;

  // CLOCK AND RESET
  real period = 7.8125;
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    #0.1;
    forever #(period / 2.0) clk_core = ~clk_core;
  end

  // The reset falls before the first clock edge, so its clear acts whatever state the registers start in.
  initial begin
    #0.05;
    rst_n = 1'b0;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // DUT
  logic        bc_frame_we = 1'b0;
  logic        bc_frame_half = 1'b0;
  logic [4:0]  bc_frame_beat = '0;
  logic [31:0] bc_frame_data = '0;
  logic        bc_flank_we = 1'b0;
  logic        bc_clear = 1'b0;
  logic        bc_pass_start = 1'b0;
  logic [1:0]  bc_pass_set = '0;
  logic [2:0]  bc_pass_pair = '0;
  logic [5:0]  bc_pass_slot = '0;
  logic        bc_pass_half = 1'b0;
  logic [31:0] bc_kernel = '0;
  logic        ret_valid;
  logic        ret_ready = 1'b0;
  logic [31:0] ret_value;
  logic        ret_complete;
  logic [3:0]  ret_kernel;
  logic [1:0]  ret_set;
  logic [5:0]  ret_slot;
  logic [7:0]  scan_out;

  spc_slice dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .bc_frame_we   (bc_frame_we),
    .bc_frame_half (bc_frame_half),
    .bc_frame_beat (bc_frame_beat),
    .bc_frame_data (bc_frame_data),
    .bc_flank_we   (bc_flank_we),
    .bc_clear      (bc_clear),
    .bc_pass_start (bc_pass_start),
    .bc_pass_set   (bc_pass_set),
    .bc_pass_pair  (bc_pass_pair),
    .bc_pass_slot  (bc_pass_slot),
    .bc_pass_half  (bc_pass_half),
    .bc_kernel     (bc_kernel),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_value     (ret_value),
    .ret_complete  (ret_complete),
    .ret_kernel    (ret_kernel),
    .ret_set       (ret_set),
    .ret_slot      (ret_slot)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string text);
    $display("ERROR %0t ns: %s", $realtime, text);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  // TEST DATA
  localparam int PASSES = 68;
  localparam int PASS_CYCLES = 65;          // odd, so the bank parity holds while the slot steps by one
  localparam logic [63:0] FLANK_RESET = 64'h00FEDE47_74EDEF00;

  logic [7:0]  frame_bins [2][128];
  logic [31:0] columns [64];
  logic        pass_half [PASSES];
  logic [5:0]  first_slot;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int h = 0; h < 2; h++)
      for (int n = 0; n < 128; n++)
        frame_bins[h][n] = 8'($urandom);
    for (int c = 0; c < 64; c++) begin
      columns[c] = $urandom;
      for (int k = 0; k < 4; k++)
        if ($urandom % 16 != 0) columns[c][8 * k + 7] = 1'b1;
    end
    for (int p = 0; p < PASSES; p++) pass_half[p] = 1'($urandom);
    first_slot = 6'($urandom);
  end

  function automatic int column_sum(input int kernel, input int column, input int half);
    int bin;
    int total;
    int tap;
    if (!columns[column][8 * kernel + 7]) return 0;
    bin = int'(columns[column][8 * kernel +: 7]);
    total = 0;
    for (int i = 0; i < 16; i++) begin
      tap = int'($signed(FLANK_RESET[4 * i +: 4]));
      if (bin - 8 + i >= 0 && bin - 8 + i < 128) total += tap * int'(frame_bins[half][bin - 8 + i]);
    end
    return int'($signed(16'(total)));
  endfunction

  // The lag that pass p completes, for kernel k of group 0. Column c of it came from pass p - 63 + c.
  function automatic logic [31:0] lag_value(input int kernel, input int pass);
    logic [31:0] total;
    total = '0;
    for (int c = 0; c < 64; c++) total += 32'(column_sum(kernel, c, int'(pass_half[pass - 63 + c])));
    return total;
  endfunction

  // STIMULUS
  // Inputs that the slice must not take carry noise: every input while in reset, and the pass fields and
  // kernel columns outside the cycles that give them.
  task automatic noise_all();
    bc_frame_we <= #0.5 1'($urandom);
    bc_frame_half <= #0.5 1'($urandom);
    bc_frame_beat <= #0.5 5'($urandom);
    bc_frame_data <= #0.5 $urandom;
    bc_flank_we <= #0.5 1'b1;
    bc_clear <= #0.5 1'($urandom);
    bc_pass_start <= #0.5 1'($urandom);
    bc_pass_set <= #0.5 2'($urandom);
    bc_pass_pair <= #0.5 3'($urandom);
    bc_pass_slot <= #0.5 6'($urandom);
    bc_pass_half <= #0.5 1'($urandom);
    bc_kernel <= #0.5 $urandom;
  endtask

  task automatic idle_controls(input logic clear = 1'b0, input logic write = 1'b0, input logic half = 1'b0,
                               input logic [4:0] beat = '0, input logic [31:0] data = $urandom);
    bc_frame_we <= #0.5 write;
    bc_frame_half <= #0.5 half;
    bc_frame_beat <= #0.5 beat;
    bc_frame_data <= #0.5 data;
    bc_flank_we <= #0.5 1'b0;
    bc_clear <= #0.5 clear;
    bc_pass_start <= #0.5 1'b0;
    bc_pass_set <= #0.5 2'($urandom);
    bc_pass_pair <= #0.5 3'($urandom);
    bc_pass_slot <= #0.5 6'($urandom);
    bc_pass_half <= #0.5 1'($urandom);
    bc_kernel <= #0.5 $urandom;
  endtask

  bit stimulus_done = 0;

  initial begin
    // reset with a flank write and noise at every input
    repeat (20) begin
      @(posedge clk_core);
      noise_all();
    end
    @(posedge clk_core);
    rst_n <= #0.5 1'b1;
    idle_controls();
    repeat (20) begin
      @(posedge clk_core);
      idle_controls();
    end

    // clear the slot flags, then load both halves
    @(posedge clk_core);
    idle_controls(1'b1, 1'b0, 1'b0, 5'd0, '0);
    for (int h = 0; h < 2; h++) begin
      for (int beat = 0; beat < 32; beat++) begin
        @(posedge clk_core);
        idle_controls(1'b0, 1'b1, 1'(h), 5'(beat), {frame_bins[h][4 * beat + 3], frame_bins[h][4 * beat + 2],
                                                    frame_bins[h][4 * beat + 1], frame_bins[h][4 * beat]});
      end
    end
    repeat (20) begin
      @(posedge clk_core);
      idle_controls();
    end

    // one pass of group 0 a hop, each from a half chosen at random
    for (int p = 0; p < PASSES; p++) begin
      for (int c = 0; c < PASS_CYCLES; c++) begin
        @(posedge clk_core);
        bc_frame_we <= #0.5 1'b0;
        bc_flank_we <= #0.5 1'b0;
        bc_clear <= #0.5 1'b0;
        bc_frame_data <= #0.5 $urandom;
        bc_pass_start <= #0.5 (c == 0);
        bc_pass_set <= #0.5 (c == 0) ? 2'd0 : 2'($urandom);
        bc_pass_pair <= #0.5 (c == 0) ? 3'd0 : 3'($urandom);
        bc_pass_slot <= #0.5 (c == 0) ? first_slot + 6'(p) : 6'($urandom);
        bc_pass_half <= #0.5 (c == 0) ? pass_half[p] : 1'($urandom);
        bc_kernel <= #0.5 (c < 64) ? columns[c] : $urandom;
      end
    end
    stimulus_done = 1;
  end

  // RETURN CHECK
  // Each pass returns the lags of kernels 0 to 3, kernel 0 first, for the slot after its own.
  int received = 0;

  always @(posedge clk_core) begin
    if (rst_n && ret_valid && ret_ready) begin
      int pass;
      int lane;
      pass = received / 4;
      lane = received % 4;
      if (pass >= PASSES) begin
        fail($sformatf("lag %0d returned after the last pass", received));
      end else begin
        if (lane == 0 && ret_kernel != 4'd0) fail($sformatf("pass %0d returned kernel %0d first", pass, ret_kernel));
        if (ret_kernel > 4'd3) fail($sformatf("pass %0d returned kernel %0d of another group", pass, ret_kernel));
        if (ret_set != 2'd0) fail($sformatf("pass %0d returned set %0d", pass, ret_set));
        if (ret_slot != first_slot + 6'(pass) + 6'd1)
          fail($sformatf("pass %0d returned slot %0d, expected %0d", pass, ret_slot, first_slot + 6'(pass) + 6'd1));
        if (ret_complete != (pass >= 63)) fail($sformatf("pass %0d returned complete %0b", pass, ret_complete));
        if (pass >= 63 && ret_kernel <= 4'd3 && ret_value != lag_value(int'(ret_kernel), pass))
          fail($sformatf("pass %0d kernel %0d returned %h, expected %h", pass, ret_kernel, ret_value,
                         lag_value(int'(ret_kernel), pass)));
      end
      received++;
    end
    ret_ready <= #0.5 ($urandom % 4) != 0;
  end

  // END OF RUN AND WATCHDOG
  initial begin
    wait (stimulus_done);
    repeat (200) @(posedge clk_core);
    if (received != 4 * PASSES) fail($sformatf("%0d lags returned, expected %0d", received, 4 * PASSES));
    $display("slice: %0d passes, %0d lags returned, %0d checked against their sums", PASSES, received,
             4 * (PASSES - 63));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  always @(posedge clk_core) begin
    if (cycle > 20000) begin
      $display("watchdog: %0d lags returned", received);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

endmodule
