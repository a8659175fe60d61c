`timescale 1ns/1ps

module spc_revision_tb;

  // CLOCKS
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
    #0.3;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #2.9;
    forever #(ctrl_period / 2.0) clk_ctrl = ~clk_ctrl;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // DUT
  logic        rst_core_n = 1'b1;
  logic        rst_ctrl_n = 1'b1;
  logic [63:0] event_data;
  logic        event_valid;
  logic        frame_ready;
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
    .frame_data  (64'd0),
    .frame_first (1'b0),
    .frame_valid (1'b0),
    .frame_ready (frame_ready),
    .event_data  (event_data),
    .event_valid (event_valid),
    .event_ready (1'b1),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack)
  );

  // ERRORS
  int errors = 0;
  int reads = 0;

  task automatic fail(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] EQ = 12'h003;
  localparam logic [11:0] THR_ON = 12'h004;
  localparam logic [11:0] THR_OFF = 12'h005;
  localparam logic [11:0] MIN_HOPS = 12'h006;
  localparam logic [11:0] FLANK_LO = 12'h007;
  localparam logic [11:0] FLANK_HI = 12'h008;
  localparam logic [11:0] HOP = 12'h009;
  localparam logic [11:0] EVENTS = 12'h00A;
  localparam logic [11:0] REVISION = 12'h00B;
  localparam logic [31:0] IDENTITY = 32'h5350_4331;
  localparam logic [31:0] METAL = 32'h0000_0000;
  localparam real CORE_RESET_NS = 125.0;

  // REGISTER PORT MASTER
  // Four-phase access on clk_ctrl. Read data is taken at the edge that sees the acknowledge, and must hold
  // until the acknowledge falls.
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
      if (waits > 100) begin
        fail($sformatf("no acknowledge of %0s 0x%03h", write ? "write" : "read", address));
        break;
      end
    end while (!reg_ack);
    read_value = reg_rdata;
    #1;
    reg_req = 1'b0;
    while (reg_ack) begin
      if (!write && reg_rdata !== read_value) fail($sformatf("read data of 0x%03h moved under the acknowledge", address));
      @(posedge clk_ctrl);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    reads++;
    if (value !== expected) fail($sformatf("%0s: 0x%03h read %h, expected %h", what, address, value, expected));
  endtask

  // Each register of the control space that a write can change, with the value the bench leaves in it.
  logic [11:0] neighbour_address [7] = '{CTRL, EQ, THR_ON, THR_OFF, MIN_HOPS, FLANK_LO, FLANK_HI};
  logic [31:0] neighbour_value [7];

  task automatic expect_neighbours(input string what);
    for (int i = 0; i < 7; i++) expect_register(neighbour_address[i], neighbour_value[i], what);
    expect_register(ID, IDENTITY, what);
    expect_register(HOP, 32'd0, what);
    expect_register(EVENTS, 32'd0, what);
  endtask

  // SEQUENCE
  logic [31:0] patterns [7] = '{32'hFFFF_FFFF, 32'h0000_00A5, 32'h5A5A_5A5A, 32'h0000_00FF, 32'h0000_0001,
                                32'h8000_0000, 32'h0000_0000};
  bit done = 0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // both resets at the core's shortest, then the revision before any other access
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    expect_register(REVISION, METAL, "first read after the resets");
    expect_register(ID, IDENTITY, "identity after the resets");
    expect_register(STATUS, 32'h0000_0004, "idle after the resets");

    // reset values around the revision, which writes to it must leave alone
    neighbour_value = '{32'd0, 32'h24, 32'h0000_1000, 32'h0000_0800, 32'd4, 32'h74ED_EF00, 32'h00FE_DE47};
    expect_neighbours("reset value");
    for (int i = 0; i < 7; i++) begin
      write_register(REVISION, patterns[i]);
      expect_register(REVISION, METAL, $sformatf("after writing %h", patterns[i]));
      expect_register(CTRL, 32'd0, $sformatf("after writing %h to the revision", patterns[i]));
    end
    expect_neighbours("reset value after writes to the revision");
    expect_register(STATUS, 32'h0000_0004, "idle after writes to the revision");

    // other values in every writable register, then random writes to the revision
    neighbour_value = '{32'd0, 32'h53, 32'h1234_5678, 32'hFEDC_BA98, 32'hA5, 32'h0123_4567, 32'h89AB_CDEF};
    for (int i = 0; i < 7; i++) write_register(neighbour_address[i], neighbour_value[i]);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] data;
      data = $urandom;
      write_register(REVISION, data);
      expect_register(REVISION, METAL, $sformatf("after writing %h", data));
    end
    write_register(REVISION, 32'hFFFF_FFFF);
    expect_neighbours("written value after writes to the revision");

    // with the block enabled, writes whose bit 0 is low leave it enabled
    neighbour_value[0] = 32'd1;
    write_register(CTRL, 32'd1);
    write_register(REVISION, 32'hFFFF_FFFE);
    write_register(REVISION, 32'h0000_0000);
    expect_register(REVISION, METAL, "enabled");
    expect_neighbours("enabled after writes to the revision");

    // a core reset alone, and the revision read in the first control cycle after it
    @(posedge clk_ctrl);
    #(ctrl_period * 0.41);
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    expect_register(REVISION, METAL, "first read after a core reset");
    expect_register(CTRL, 32'd0, "CTRL after a core reset");
    done = 1;
  end

  // END OF RUN AND WATCHDOG
  initial begin
    wait (done);
    $display("top: revision read %0d registers", reads);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  always @(posedge clk_core) begin
    if (cycle > 40000) begin
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

endmodule
