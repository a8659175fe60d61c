`timescale 1ns/1ps

module spc_top_intent_tb;

  // CLOCKS
  // The control clock runs 0.2% slow against four core periods, so the two clocks take every phase over a run.
  real core_period = 7.8125;
  real ctrl_period;
  logic clk_core = 1'b0;
  logic clk_ctrl = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    ctrl_period = 4.008 * core_period;
  end

  initial begin
    #0.1;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.7;
    forever #(ctrl_period / 2.0) clk_ctrl = ~clk_ctrl;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // DUT
  // Both resets fall before the first clock edge, so their clear acts whatever state the registers start in.
  logic        rst_core_n = 1'b1;
  logic        rst_ctrl_n = 1'b1;
  logic [63:0] frame_data = '0;
  logic        frame_first = 1'b0;
  logic        frame_valid = 1'b0;
  logic        frame_ready;
  logic [63:0] event_data;
  logic        event_valid;
  logic        event_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic [7:0]  scan_out;

  initial begin
    #0.05;
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
  end

  spc_top dut (
    .clk_core    (clk_core),
    .clk_ctrl    (clk_ctrl),
    .rst_core_n  (rst_core_n),
    .rst_ctrl_n  (rst_ctrl_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .frame_data  (frame_data),
    .frame_first (frame_first),
    .frame_valid (frame_valid),
    .frame_ready (frame_ready),
    .event_data  (event_data),
    .event_valid (event_valid),
    .event_ready (event_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack)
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

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h001;
  localparam logic [11:0] EQ = 12'h003;
  localparam logic [11:0] KERNELS = 12'h200;
  localparam logic [11:0] NOISE = 12'h400;
  localparam logic [31:0] IDENTITY = 32'h5350_4331;
  localparam real CORE_RESET_NS = 125.0;
  localparam real CTRL_RESET_NS = 62.5;

  function automatic logic [11:0] noise_address(input int beam, input int beat, input int half);
    return NOISE | 12'({beam[3:0], beat[4:0], half[0]});
  endfunction

  // REGISTER PORT MASTER
  // A four-phase access on clk_ctrl. A request still high when a core reset comes is served again after it.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_value);
    int waits;
    @(posedge clk_ctrl);
    #1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waits = 0;
    do begin
      @(posedge clk_ctrl);
      waits++;
      if (waits > 200) begin
        fail($sformatf("no acknowledge of %0s 0x%03h", write ? "write" : "read", address));
        break;
      end
    end while (!reg_ack);
    read_value = reg_rdata;
    #1;
    reg_req = 1'b0;
    while (reg_ack) @(posedge clk_ctrl);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected) fail($sformatf("%0s: 0x%03h read %h, expected %h", what, address, value, expected));
  endtask

  // Each process that draws numbers seeds its own generator from the run's seed.
  function automatic int stream_seed(input int process);
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return 4 * seed + process;
  endfunction

  // FRAME SOURCE
  // Hops of 16 beams, 32 beats each, a beat offered in a third of the free cycles. The beat offered in a
  // cycle is taken at its closing edge if frame_ready is high then.
  int hops_to_send = 0;
  int beats_sent = 0;
  bit frames_on = 0;
  bit frame_ready_taken = 0;

  always @(posedge clk_core) frame_ready_taken <= frame_ready;

  initial begin
    void'($urandom(stream_seed(1)));
    forever begin
      @(posedge clk_core);
      #0.5;
      if (frame_valid && frame_ready_taken) begin
        frame_valid = 1'b0;
        beats_sent++;
      end
      if (!frame_valid && frames_on && beats_sent < 512 * hops_to_send && ($urandom % 3) == 0) begin
        frame_valid = 1'b1;
        frame_first = (beats_sent % 512) == 0;
        frame_data = {$urandom, $urandom} & 64'h0FFF_0FFF_0FFF_0FFF;
      end
    end
  end

  initial begin
    void'($urandom(stream_seed(2)));
    forever begin
      @(posedge clk_core);
      event_ready <= #0.5 ($urandom % 4) != 0;
    end
  end

  // RESET CHECKS AT THE PORTS
  always @(negedge clk_core) begin
    if (!rst_core_n && frame_ready) fail("frame_ready high in a core reset");
    if (!rst_core_n && event_valid) fail("event_valid high in a core reset");
  end

  always @(negedge clk_ctrl) begin
    if ((!rst_core_n || !rst_ctrl_n) && reg_ack) fail("reg_ack high in a reset");
  end

  // CORE ALIVE LEVEL
  // The control side synchronizes the core's alive level, and the core's reset clears that synchronizer
  // at once. Its release is asynchronous to clk_ctrl, so the level must still be low then and rise only at a
  // core edge after it.
  int core_releases = 0;
  int alive_edges = 0;

  always @(posedge dut.core_rst_n) begin
    core_releases++;
    if (dut.core_alive !== 1'b0) fail("alive level high as the core reset releases the control side");
  end

  always @(negedge clk_core) begin
    if (!dut.core_rst_n) begin
      alive_edges = 0;
      if (dut.core_alive !== 1'b0) fail("alive level high in a core reset");
    end else begin
      if (alive_edges >= 2 && dut.core_alive !== 1'b1) fail("alive level low out of reset");
      alive_edges++;
    end
  end

  // NOISE BANK CAPTURES
  // The capture register at each noise bank loads only at the edge after a cycle in which its bank was read,
  // or written in one half of a word by the register port, and after every read that no core reset cuts.
  // The bank's pins are sampled in the middle of the cycle whose closing edge the bank acts on. A gate's latch
  // starts at either value, so the first edge is not judged.
  bit captured [2];
  bit access_before [2][2];
  bit read_before [2][2];
  int bank_reads [2];
  int capture_loads [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank_check
    always @(posedge dut.u_equalizer.g_bank[b].clk_capture) captured[b] = 1'b1;

    always @(negedge clk_core) begin
      logic read;
      logic half_write;
      read = dut.u_equalizer.g_bank[b].u_bank.enable && dut.u_equalizer.g_bank[b].u_bank.read;
      half_write = dut.u_equalizer.g_bank[b].u_bank.enable && dut.u_equalizer.g_bank[b].u_bank.write
                   && dut.u_equalizer.g_bank[b].u_bank.wmask != {64{1'b1}};
      if (read) bank_reads[b]++;
      access_before[b][1] = access_before[b][0];
      access_before[b][0] = read || half_write;
      read_before[b][1] = read_before[b][0];
      read_before[b][0] = read;
    end

    always @(posedge clk_core) begin
      #0.1;
      if (captured[b]) capture_loads[b]++;
      if (captured[b] && !access_before[b][1] && cycle > 1)
        fail($sformatf("capture of noise bank %0d loaded without an access to the bank", b));
      if (!captured[b] && read_before[b][1] && rst_core_n)
        fail($sformatf("capture of noise bank %0d missed the read of the bank", b));
      captured[b] = 1'b0;
    end
  end

  // SEQUENCE
  bit done = 0;

  task automatic wait_ctrl(input int count);
    repeat (count) @(posedge clk_ctrl);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] words [8];
    void'($urandom(stream_seed(0)));

    // both resets at their shortest, and a read raised in the first control cycle after the control reset
    #(CTRL_RESET_NS);
    rst_ctrl_n = 1'b1;
    fork
      begin
        #(CORE_RESET_NS - CTRL_RESET_NS);
        rst_core_n = 1'b1;
      end
      expect_register(ID, IDENTITY, "first read after the resets");
    join
    expect_register(CTRL, 32'd0, "CTRL after reset");
    expect_register(EQ, 32'h24, "EQ after reset");

    // kernel store, then the noise window's halves written and read back
    for (int address = 0; address < 512; address++) write_register(KERNELS + 12'(address), $urandom);
    for (int i = 0; i < 8; i++) begin
      words[i] = $urandom;
      write_register(noise_address(i * 2, i * 5, i % 2), words[i]);
    end
    for (int i = 0; i < 8; i++) expect_register(noise_address(i * 2, i * 5, i % 2), words[i], "noise window");

    // three hops, with noise reads among the beats
    write_register(CTRL, 32'd1);
    hops_to_send = 3;
    frames_on = 1;
    wait (beats_sent >= 700);
    for (int i = 0; i < 4; i++) access(1'b0, noise_address(i, 2 * i + 1, i % 2), '0, value);
    wait (beats_sent >= 1300);

    // a core reset alone, mid-traffic, with a read in flight that must be served after it
    fork
      expect_register(ID, IDENTITY, "read across a core reset");
      begin
        wait_ctrl(1);
        #(ctrl_period * 0.37);
        frames_on = 0;
        rst_core_n = 1'b0;
        #(CORE_RESET_NS);
        rst_core_n = 1'b1;
      end
    join
    expect_register(CTRL, 32'd0, "CTRL after a core reset");

    // a control reset alone, with a write in flight that is never acknowledged
    fork
      begin
        @(posedge clk_ctrl);
        #1;
        reg_write = 1'b1;
        reg_addr = EQ;
        reg_wdata = 32'h35;
        reg_req = 1'b1;
        wait_ctrl(2);
        #(ctrl_period * 0.61);
        rst_ctrl_n = 1'b0;
        #1;
        reg_req = 1'b0;
        #(CTRL_RESET_NS - 1.0);
        rst_ctrl_n = 1'b1;
      end
    join
    expect_register(ID, IDENTITY, "first read after a control reset");

    // both resets together
    wait_ctrl(3);
    #(ctrl_period * 0.23);
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    expect_register(ID, IDENTITY, "first read after both resets");
    repeat (200) @(posedge clk_core);
    done = 1;
  end

  // END OF RUN AND WATCHDOG
  initial begin
    wait (done);
    if (core_releases != 3) fail($sformatf("%0d core reset releases seen, expected 3", core_releases));
    for (int b = 0; b < 2; b++)
      if (bank_reads[b] < 256) fail($sformatf("noise bank %0d read %0d times", b, bank_reads[b]));
    $display("top: %0d beats sent, noise banks read %0d and %0d times, captures loaded %0d and %0d times",
             beats_sent, bank_reads[0], bank_reads[1], capture_loads[0], capture_loads[1]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  always @(posedge clk_core) begin
    if (cycle > 60000) begin
      $display("BENCH FAIL: watchdog at %0d beats", beats_sent);
      $finish;
    end
  end

endmodule
