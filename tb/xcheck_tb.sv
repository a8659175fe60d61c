`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 7.8125;
  localparam real CTRL_PERIOD = 31.25;
  localparam real CORE_RESET = 4 * CTRL_PERIOD;    // shortest rst_core_n
  localparam real CTRL_RESET = 2 * CTRL_PERIOD;    // shortest rst_ctrl_n
  localparam int IDLE_CYCLES = 400;
  localparam int ACCESS_LIMIT = 200;               // control cycles for one handshake phase
  localparam logic [31:0] BLOCK_ID = 32'h53504331;

  // CLOCKS
  // The two clocks start at unrelated phases, as after power-up.
  logic clk_core = 1'b0;
  logic clk_ctrl = 1'b0;

  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #5.9;
    forever #(CTRL_PERIOD / 2.0) clk_ctrl = ~clk_ctrl;
  end

  // IDLE INPUTS
  logic        rst_core_n;
  logic        rst_ctrl_n;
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
  int core_checks = 0;
  int ctrl_checks = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("xcheck: ERROR at %0.3f ns: %s", $realtime, text);
    end
  endtask

  // RESETS
  // Both reset pins come out of X together, so that the fall is an edge, and each is released after its
  // shortest allowed length.
  bit released = 1'b0;

  initial begin
    #0.5;
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    #(CTRL_RESET);
    rst_ctrl_n = 1'b1;
    #(CORE_RESET - CTRL_RESET);
    rst_core_n = 1'b1;
    released = 1'b1;
  end

  // CONTROL OUTPUTS
  // Each is read in the middle of every cycle of its own clock from the end of reset on.
  always @(negedge clk_core) begin
    if (released) begin
      core_checks++;
      if ($isunknown(frame_ready)) fail($sformatf("frame_ready is %b", frame_ready));
      if ($isunknown(event_valid)) fail($sformatf("event_valid is %b", event_valid));
    end
  end

  always @(negedge clk_ctrl) begin
    if (released) begin
      ctrl_checks++;
      if ($isunknown(reg_ack)) fail($sformatf("reg_ack is %b", reg_ack));
    end
  end

  // An unknown that appears and goes again between two reads is caught here.
  always @(frame_ready or event_valid or reg_ack) begin
    if (released && $isunknown({frame_ready, event_valid, reg_ack})) begin
      fail($sformatf("control output unknown: frame_ready %b event_valid %b reg_ack %b",
                     frame_ready, event_valid, reg_ack));
    end
  end

  // REGISTER ACCESS
  // One four-phase handshake. A phase that does not end within ACCESS_LIMIT control cycles is an error.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(negedge clk_ctrl);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge clk_ctrl);
      waited++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge for address %h", address));
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(negedge clk_ctrl);
      waited++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("acknowledge for address %h stays high", address));
  endtask

  // SEQUENCE
  logic [31:0] value;

  initial begin
    wait (released);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    access(1'b0, 12'h000, 32'd0, value);
    if (value !== BLOCK_ID) fail($sformatf("ID reads %h", value));
    access(1'b1, 12'h004, 32'h0000_1234, value);
    access(1'b0, 12'h004, 32'd0, value);
    if (value !== 32'h0000_1234) fail($sformatf("THR_ON reads %h after writing 00001234", value));
    access(1'b0, 12'h00A, 32'd0, value);
    if ($isunknown(value)) fail($sformatf("EVENTS reads %b", value));
    else if (value !== 32'd0) fail($sformatf("EVENTS reads %h with no record taken", value));

    repeat (64) @(posedge clk_core);

    // RESULT
    if (core_checks < IDLE_CYCLES || ctrl_checks < IDLE_CYCLES / 4) begin
      fail($sformatf("only %0d core and %0d control cycles were checked", core_checks, ctrl_checks));
    end
    if (errors != 0) begin
      $fatal(1, "xcheck: FAIL, %0d errors", errors);
    end
    $display("xcheck: PASS, control outputs known in %0d core and %0d control cycles after reset",
             core_checks, ctrl_checks);
    $finish;
  end

endmodule
