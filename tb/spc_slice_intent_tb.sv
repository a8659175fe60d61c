`timescale 1ns/1ps

module spc_slice_intent_tb;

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
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  // TEST DATA
  localparam logic [63:0] FLANK_RESET = 64'h00FE_DE47_74ED_EF00;
  localparam int MAX_PASSES = 256;
  localparam int HOPS = 68;                 // complete lags from hop 63 of a run
  localparam int WINDOW = 71;               // cycles from a pass start at the pins to its lags at ret_valid

  // Two streams of passes share each hop and its slot: set 0 with group 0, and set 2 with group 3. Group 3's
  // entries are enabled at random one in two, so that many read columns of a pair sum to zero.
  localparam int STREAM_SET [2] = '{0, 2};
  localparam int STREAM_GROUP [2] = '{0, 3};

  logic [7:0]  frame_bins [2][128];
  logic [31:0] columns [4][64];
  logic [63:0] flank;
  logic [5:0]  first_slot;

  // Each process that draws numbers seeds its own generator from the run's seed.
  function automatic int stream_seed(input int process);
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return 4 * seed + process;
  endfunction

  initial begin
    void'($urandom(stream_seed(0)));
    for (int h = 0; h < 2; h++)
      for (int n = 0; n < 128; n++)
        frame_bins[h][n] = 8'($urandom);
    for (int g = 0; g < 4; g++)
      for (int c = 0; c < 64; c++) begin
        columns[g][c] = $urandom;
        for (int k = 0; k < 4; k++)
          columns[g][c][8 * k + 7] = (g == 3) ? 1'($urandom) : ($urandom % 16 != 0);
      end
    flank = FLANK_RESET;
  end

  // PASS RECORDS
  int          passes = 0;
  int          pass_stream [MAX_PASSES];
  int          pass_hop [MAX_PASSES];
  logic [5:0]  pass_slot [MAX_PASSES];
  logic [7:0]  pass_frame [MAX_PASSES][128];
  logic [63:0] pass_flank [MAX_PASSES];
  int          stream_pass [2][HOPS];

  function automatic int column_sum(input int pass, input int kernel, input int column);
    logic [31:0] entries;
    int bin;
    int total;
    int position;
    entries = columns[STREAM_GROUP[pass_stream[pass]]][column];
    if (!entries[8 * (kernel % 4) + 7]) return 0;
    bin = int'(entries[8 * (kernel % 4) +: 7]);
    total = 0;
    for (int i = 0; i < 16; i++) begin
      position = bin - 8 + i;
      if (position >= 0 && position < 128)
        total += int'($signed(pass_flank[pass][4 * i +: 4])) * int'(pass_frame[pass][position]);
    end
    return int'($signed(16'(total)));
  endfunction

  // Column c of the lag that a stream completes at hop t came from its pass of hop t - 63 + c.
  function automatic logic [31:0] lag_value(input int stream, input int hop, input int kernel);
    logic [31:0] total;
    total = '0;
    for (int c = 0; c < 64; c++) total += 32'(column_sum(stream_pass[stream][hop - 63 + c], kernel, c));
    return total;
  endfunction

  // SLOT FLAGS AND BANK ACCOUNTING
  // Column 0 writes its word and sets the slot's flag. A later column reads the word only under the flag,
  // and writes it back unless both column sums of its pair are zero. Column 63 is never written back.
  logic [63:0] flags = '0;
  longint      expected_reads [2];
  longint      expected_writes [2];
  longint      expected_skips [2];
  longint      seen_reads [2];
  longint      seen_writes [2];

  task automatic account_pass(input int pass);
    int pipe;
    int low;
    int high;
    logic [5:0] slot;
    for (pipe = 0; pipe < 2; pipe++) begin
      low = 4 * STREAM_GROUP[pass_stream[pass]] + 2 * pipe;
      high = low + 1;
      expected_writes[pipe]++;
      for (int c = 1; c < 64; c++) begin
        slot = pass_slot[pass] - 6'(c);
        if (flags[slot]) begin
          expected_reads[pipe]++;
          if (c < 63) begin
            if (column_sum(pass, low, c) == 0 && column_sum(pass, high, c) == 0) expected_skips[pipe]++;
            else expected_writes[pipe]++;
          end
        end
      end
    end
  endtask

  task automatic clear_accounts();
    for (int p = 0; p < 2; p++) begin
      expected_reads[p] = 0;
      expected_writes[p] = 0;
      expected_skips[p] = 0;
      seen_reads[p] = 0;
      seen_writes[p] = 0;
    end
  endtask

  // EXPECTED LAGS
  // Each pass returns the four lags of its group, the lower kernel of pipe 0 first.
  int pending [$];
  int lanes_left [MAX_PASSES];
  int received = 0;
  int checked = 0;

  // STIMULUS
  task automatic tick();
    @(posedge clk_core);
    #0.5;
  endtask

  task automatic noise_pass_fields();
    bc_pass_start = 1'b0;
    bc_pass_set = 2'($urandom);
    bc_pass_pair = 3'($urandom);
    bc_pass_slot = 6'($urandom);
    bc_pass_half = 1'($urandom);
    bc_kernel = $urandom;
  endtask

  task automatic quiet();
    bc_frame_we = 1'b0;
    bc_frame_half = 1'($urandom);
    bc_frame_beat = 5'($urandom);
    bc_frame_data = $urandom;
    bc_flank_we = 1'b0;
    bc_clear = 1'b0;
    noise_pass_fields();
  endtask

  task automatic write_beat(input int half, input int beat);
    bc_frame_we = 1'b1;
    bc_frame_half = 1'(half);
    bc_frame_beat = 5'(beat);
    bc_frame_data = {frame_bins[half][4 * beat + 3], frame_bins[half][4 * beat + 2],
                     frame_bins[half][4 * beat + 1], frame_bins[half][4 * beat]};
  endtask

  // Every input carries noise in reset, and a flank write is offered in its last cycle.
  task automatic reset_slice(input int length);
    rst_n = 1'b0;
    for (int i = 0; i < length; i++) begin
      bc_frame_we = 1'($urandom);
      bc_frame_half = 1'($urandom);
      bc_frame_beat = 5'($urandom);
      bc_frame_data = $urandom;
      bc_flank_we = (i == length - 1) ? 1'b1 : 1'($urandom);
      bc_clear = 1'($urandom);
      bc_pass_start = 1'($urandom);
      bc_pass_set = 2'($urandom);
      bc_pass_pair = 3'($urandom);
      bc_pass_slot = 6'($urandom);
      bc_pass_half = 1'($urandom);
      bc_kernel = $urandom;
      tick();
    end
    rst_n = 1'b1;
    flank = FLANK_RESET;
    flags = '0;
    pending.delete();
  endtask

  // Both halves are loaded from the first cycle after a reset, then the flags are cleared.
  task automatic load_and_clear();
    for (int half = 0; half < 2; half++)
      for (int beat = 0; beat < 32; beat++) begin
        quiet();
        write_beat(half, beat);
        tick();
      end
    repeat (16) begin
      quiet();
      tick();
    end
    quiet();
    bc_clear = 1'b1;
    flags = '0;
    tick();
    repeat (4) begin
      quiet();
      tick();
    end
  endtask

  task automatic start_pass(input int stream, input int hop, input logic [5:0] slot);
    int pass;
    int half;
    pass = passes++;
    half = int'($urandom % 2);
    pass_stream[pass] = stream;
    pass_hop[pass] = hop;
    pass_slot[pass] = slot;
    pass_frame[pass] = frame_bins[half];
    pass_flank[pass] = flank;
    stream_pass[stream][hop] = pass;
    flags[slot] = 1'b1;
    account_pass(pass);
    lanes_left[pass] = 4'b1111;
    pending.push_back(pass);
    bc_pass_start = 1'b1;
    bc_pass_set = 2'(STREAM_SET[stream]);
    bc_pass_pair = 3'(2 * STREAM_GROUP[stream]);
    bc_pass_slot = slot;
    bc_pass_half = 1'(half);
  endtask

  // One hop: a pass of each stream at the hop's slot, 64 cycles apart, then one cycle that moves the bank
  // parity back for the next slot. During a pass the half that it does not read may get new bins from its
  // eighth cycle on. A flank write needs 8 clear cycles after the last column, so its hop is 20 cycles longer.
  task automatic run_hop(input int hop, input logic [5:0] slot, input bit flank_write, input int stop_at = -1);
    int cycles;
    int pass_half [2];
    bit rewrite [2];
    logic [63:0] new_flank;
    cycles = flank_write ? 149 : 129;
    new_flank = {$urandom, $urandom};
    for (int offset = 0; offset < cycles; offset++) begin
      int stream;
      int column;
      if (offset == stop_at) return;
      stream = offset / 64;
      column = offset % 64;
      quiet();
      if (offset < 128) begin
        if (column == 0) begin
          start_pass(stream, hop, slot);
          pass_half[stream] = int'(bc_pass_half);
          rewrite[stream] = 1'($urandom);
        end
        bc_kernel = columns[STREAM_GROUP[stream]][column];
        if (rewrite[stream] && column >= 8 && column < 40) begin
          for (int k = 0; k < 4; k++) frame_bins[1 - pass_half[stream]][4 * (column - 8) + k] = 8'($urandom);
          write_beat(1 - pass_half[stream], column - 8);
        end
      end
      if (flank_write && (offset == 136 || offset == 137)) begin
        bc_flank_we = 1'b1;
        bc_frame_beat[0] = 1'(offset - 136);
        bc_frame_data = new_flank[32 * (offset - 136) +: 32];
        flank[32 * (offset - 136) +: 32] = new_flank[32 * (offset - 136) +: 32];
      end
      tick();
    end
  endtask

  bit stimulus_done = 0;

  initial begin
    int length;
    int stop;
    void'($urandom(stream_seed(1)));
    clear_accounts();
    first_slot = 6'($urandom);
    length = 4 + int'($urandom % 17);
    repeat (2) tick();
    reset_slice(length);

    // a short run, cut by a reset in the middle of a pass
    load_and_clear();
    for (int t = 0; t < 6; t++) run_hop(t, first_slot + 6'(t), 1'b0);
    stop = 1 + int'($urandom % 40);
    run_hop(6, first_slot + 6'd6, 1'b0, stop);
    length = 1 + int'($urandom % 24);
    reset_slice(length);

    // a flank write taken in the last cycle before a reset
    repeat (80) begin
      quiet();
      tick();
    end
    quiet();
    bc_flank_we = 1'b1;
    tick();
    length = 4 + int'($urandom % 17);
    reset_slice(length);

    // a full run, with a flank write part way
    passes = 0;
    clear_accounts();
    first_slot = 6'($urandom);
    load_and_clear();
    for (int t = 0; t < HOPS; t++) run_hop(t, first_slot + 6'(t), t == 40);
    repeat (100) begin
      quiet();
      tick();
    end
    stimulus_done = 1;
  end

  // RETURN CHECK
  always @(posedge clk_core) begin
    if (!rst_n && ret_valid) fail("ret_valid high in reset");
    if (rst_n && ret_valid && ret_ready) begin
      if (pending.size() == 0) begin
        fail($sformatf("lag of kernel %0d slot %0d returned with no pass outstanding", ret_kernel, ret_slot));
      end else begin
        int pass;
        int stream;
        int lane;
        pass = pending[0];
        stream = pass_stream[pass];
        lane = int'(ret_kernel) - 4 * STREAM_GROUP[stream];
        if (lane < 0 || lane > 3 || !lanes_left[pass][lane])
          fail($sformatf("pass %0d returned kernel %0d", pass, ret_kernel));
        else if (lanes_left[pass] == 4'b1111 && lane != 0)
          fail($sformatf("pass %0d returned kernel %0d first", pass, ret_kernel));
        if (ret_set != 2'(STREAM_SET[stream]))
          fail($sformatf("pass %0d returned set %0d", pass, ret_set));
        if (ret_slot != pass_slot[pass] + 6'd1)
          fail($sformatf("pass %0d returned slot %0d, expected %0d", pass, ret_slot, pass_slot[pass] + 6'd1));
        if (ret_complete != (pass_hop[pass] >= 63))
          fail($sformatf("pass %0d of hop %0d returned complete %0b", pass, pass_hop[pass], ret_complete));
        if (pass_hop[pass] >= 63 && lane >= 0 && lane <= 3) begin
          logic [31:0] expected;
          expected = lag_value(stream, pass_hop[pass], int'(ret_kernel));
          if (ret_value != expected)
            fail($sformatf("pass %0d kernel %0d returned %h, expected %h", pass, ret_kernel, ret_value, expected));
          checked++;
        end
        if (lane >= 0 && lane <= 3) lanes_left[pass][lane] = 1'b0;
        if (lanes_left[pass] == 0) void'(pending.pop_front());
      end
      received++;
    end
  end

  initial begin
    void'($urandom(stream_seed(2)));
    forever begin
      @(posedge clk_core);
      ret_ready <= #0.5 ($urandom % 4) != 0;
    end
  end

  // BANK ACCESSES
  // The pins of each bank are sampled in the middle of the cycle whose closing edge the bank acts on. A
  // write-back comes exactly 3 cycles after its read and must change the word, since a pair whose column
  // sums are both zero leaves its word unwritten. Every access is to a slot whose flag is set, and the
  // capture register of a bank loads only at the edge after a read of the bank. A gate's latch starts at
  // either value, so the first edge is not judged.
  logic [63:0] shadow [4][512];
  bit          shadow_known [4][512];
  logic [9:0]  read_trail [4][4];           // {read, address} of the last four cycles, newest first
  bit          captured [4];
  bit          read_before [4][2];

  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    always @(posedge dut.g_pipe[b / 2].u_loop.g_bank[b % 2].clk_capture) captured[b] = 1'b1;

    always @(posedge clk_core) begin
      #0.1;
      if (captured[b] && !read_before[b][1] && cycle > 1)
        fail($sformatf("capture of bank %0d loaded without a read of the bank", b));
      if (!captured[b] && read_before[b][1] && rst_n)
        fail($sformatf("capture of bank %0d missed the read of the bank", b));
      captured[b] = 1'b0;
    end

    always @(negedge clk_core) begin
      logic       enable;
      logic       write;
      logic       read;
      logic [8:0] address;
      logic [5:0] slot;
      enable = dut.g_sram[b].u_sram.enable;
      write = dut.g_sram[b].u_sram.write;
      read = dut.g_sram[b].u_sram.read;
      address = dut.g_sram[b].u_sram.addr;
      slot = {address[4:0], 1'(b % 2)};
      if (!rst_n) begin
        for (int i = 0; i < 4; i++) read_trail[b][i] = '0;
      end else begin
        if (enable && write) begin
          if (!flags[slot])
            fail($sformatf("bank %0d word %0d written with the flag of slot %0d clear", b, address, slot));
          if (read_trail[b][2] == {1'b1, address} && shadow_known[b][address]
              && dut.g_sram[b].u_sram.wdata == shadow[b][address])
            fail($sformatf("bank %0d word %0d written back unchanged (%h)", b, address, shadow[b][address]));
          shadow[b][address] = dut.g_sram[b].u_sram.wdata;
          shadow_known[b][address] = 1'b1;
          seen_writes[b / 2]++;
        end
        if (enable && read) begin
          if (!flags[slot])
            fail($sformatf("bank %0d word %0d read with the flag of slot %0d clear", b, address, slot));
          seen_reads[b / 2]++;
        end
        for (int i = 3; i > 0; i--) read_trail[b][i] = read_trail[b][i - 1];
        read_trail[b][0] = {enable && read, address};
      end
      read_before[b][1] = read_before[b][0];
      read_before[b][0] = enable && read;
    end
  end

  // PIPE CLOCKS
  // The pipes and their accumulator loops hold between passes: their gated clocks may run only from a pass
  // start taken at the pins since the last reset until that pass's lags reach ret_valid.
  int window = 0;
  int pipe_edges [2];
  int loop_edges [2];

  for (genvar p = 0; p < 2; p++) begin : g_pipe_check
    always @(posedge dut.g_pipe[p].u_pipe.clk_gated) pipe_edges[p]++;
    always @(posedge dut.g_pipe[p].u_pipe.clk_column) pipe_edges[p]++;
    always @(posedge dut.g_pipe[p].u_loop.clk_stage) loop_edges[p]++;
    always @(posedge dut.g_pipe[p].u_loop.clk_result) loop_edges[p]++;
    always @(posedge dut.g_pipe[p].u_loop.clk_lag) loop_edges[p]++;
  end

  always @(negedge clk_core) begin
    for (int p = 0; p < 2; p++) begin
      if (cycle <= 1) begin
        pipe_edges[p] = 0;
        loop_edges[p] = 0;
      end
      if (window == 0 && pipe_edges[p] != 0)
        fail($sformatf("pipe %0d clocked %0s", p, rst_n ? "outside every pass" : "in reset"));
      if (window == 0 && loop_edges[p] != 0)
        fail($sformatf("accumulator loop %0d clocked %0s", p, rst_n ? "outside every pass" : "in reset"));
      pipe_edges[p] = 0;
      loop_edges[p] = 0;
    end
    if (!rst_n) window = 0;
    else if (bc_pass_start) window = WINDOW + 1;
    else if (window > 0) window--;
  end

  // END OF RUN AND WATCHDOG
  initial begin
    wait (stimulus_done);
    if (pending.size() != 0) fail($sformatf("%0d passes left lags unreturned", pending.size()));
    if (checked != 2 * 4 * (HOPS - 63)) fail($sformatf("%0d lags checked against their sums", checked));
    for (int p = 0; p < 2; p++) begin
      if (seen_reads[p] != expected_reads[p])
        fail($sformatf("pipe %0d read its banks %0d times, expected %0d", p, seen_reads[p], expected_reads[p]));
      if (seen_writes[p] != expected_writes[p])
        fail($sformatf("pipe %0d wrote its banks %0d times, expected %0d", p, seen_writes[p], expected_writes[p]));
      if (expected_skips[p] == 0) fail($sformatf("pipe %0d had no read column whose sums are both zero", p));
    end
    $display("slice: %0d lags, %0d checked against sums, bank reads %0d and %0d, writes %0d and %0d, skips %0d and %0d",
             received, checked, seen_reads[0], seen_reads[1], seen_writes[0], seen_writes[1],
             expected_skips[0], expected_skips[1]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  always @(posedge clk_core) begin
    if (cycle > 30000) begin
      $display("BENCH FAIL: watchdog at %0d lags", received);
      $finish;
    end
  end

endmodule
