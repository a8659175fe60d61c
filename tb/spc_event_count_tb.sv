`timescale 1ns/1ps

module spc_event_count_tb;

  // CLOCK AND RESET
  // The half period is kept to whole picoseconds, so that one long delay spans exactly as many cycles as the
  // clock makes in it.
  real period = 7.8125;
  real half;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    half = $rtoi(period * 500.0 + 0.5) / 1000.0;
    forever #(half) clk = ~clk;
  end

  // The reset falls before the first clock edge, so its clear acts whatever state the registers start in.
  initial begin
    #0.05;
    rst_n = 1'b0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic        event_valid = 1'b0;
  logic        event_ready = 1'b0;
  logic        clear = 1'b0;
  logic [31:0] count;

  spc_event_count dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .event_valid (event_valid),
    .event_ready (event_ready),
    .clear       (clear),
    .count       (count)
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

  // REFERENCE COUNT
  // The count seen in a cycle holds the records taken before that cycle, modulo 2^32. A record taken in the
  // cycle of a clear is the first one counted after it. A core reset clears the count.
  longint      records = 0;  // since the last clear or reset, never wrapped
  logic [31:0] expected;
  logic [31:0] highest = 32'd0;
  longint      takes = 0;
  longint      clears = 0;

  assign expected = records[31:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      if (count !== 32'd0) fail($sformatf("count %h in reset", count));
      records <= 0;
    end else begin
      if (count !== expected) fail($sformatf("count %h, expected %h", count, expected));
      if (count > highest) highest <= count;
      if (event_valid && event_ready) takes <= takes + 1;
      if (clear) clears <= clears + 1;
      if (clear) records <= longint'(event_valid && event_ready);
      else if (event_valid && event_ready) records <= records + 1;
    end
  end

  // STIMULUS
  // Inputs change on the falling edge, and the reference has counted every earlier take by then.
  task automatic idle(input int cycles);
    event_valid = 1'b0;
    event_ready = 1'b0;
    clear = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic random_cycles(input int cycles, input int valid_percent, input int ready_percent,
                               input int clear_permille);
    repeat (cycles) begin
      event_valid = $urandom_range(99) < valid_percent;
      event_ready = $urandom_range(99) < ready_percent;
      clear = $urandom_range(999) < clear_permille;
      @(negedge clk);
    end
    idle(0);
  endtask

  task automatic clear_with_take(input bit take);
    event_valid = take;
    event_ready = take;
    clear = 1'b1;
    @(negedge clk);
    idle(0);
  endtask

  // One take a cycle, with a single delay for the whole stretch, since the simulator spends most of its time
  // per scheduled event.
  task automatic take_for(input longint cycles);
    if (cycles <= 0) return;
    event_valid = 1'b1;
    event_ready = 1'b1;
    clear = 1'b0;
    #(cycles * 2.0 * half);
    idle(0);
  endtask

  // Takes until the count is a few records short of target, then random traffic across it. The target counts
  // records since the last clear, so it can lie past the wrap.
  task automatic approach(input longint target, input int margin, input int cycles);
    take_for(target - records - margin);
    random_cycles(cycles, 80, 70, 0);
  endtask

  // Across every step of the fourth byte from 1 to last
  task automatic climb(input int last);
    for (int fourth = 1; fourth <= last; fourth++)
      approach(longint'(fourth) << 24, 6, 24);
  endtask

  task automatic core_reset(input int cycles);
    idle(1);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
  endtask

  // RUNS
  string test_name;
  longint watchdog_cycles;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case (test_name)
      "fourth_byte": watchdog_cycles = 64'd68_000_000;
      "upper_bits": watchdog_cycles = 64'd560_000_000;
      "wrap": watchdog_cycles = 64'd4_320_000_000;
      default: watchdog_cycles = 64'd600_000;
    endcase
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    idle(3);

    case (test_name)
      // Traffic of every density, with clears, takes in and beside them, and core resets in mid-count
      "random": begin
        for (int round = 0; round < 12; round++) begin
          random_cycles(2000, $urandom_range(100), $urandom_range(100), 4);
          random_cycles(20000, 100, $urandom_range(90, 100), 0);
          clear_with_take($urandom_range(1));
          random_cycles(200, 90, 90, 20);
          if (round % 4 == 3) core_reset($urandom_range(1, 4));
        end
        take_for(70000);
        random_cycles(600, 60, 60, 0);
        clear_with_take(1'b1);
        random_cycles(300, 100, 100, 0);

        // A core reset while the second byte reads 8'hFF and the first does not, then its steps again
        approach(32'h0000_FFC0, 6, 24);
        core_reset(2);
        approach(32'h0000_0100, 6, 24);
        approach(32'h0001_0000, 6, 24);
      end

      // From a clear across every step of the third byte and the fourth byte's steps up to 0x0400_0000, with
      // random traffic across each. A mutant that shows only at 2^25 records fails halfway through, so in a
      // mutant draw it fails well within its time limit rather than hanging.
      "fourth_byte": begin
        random_cycles(1000, 70, 70, 0);
        clear_with_take(1'b1);
        for (int third = 1; third < 256; third++)
          approach({8'd0, 8'(third), 16'd0}, 6, 24);
        for (int fourth = 1; fourth <= 4; fourth++)
          approach(longint'(fourth) << 24, 10, 40);
        if (highest < 32'h0400_0000) fail($sformatf("the count reached only %h", highest));
        random_cycles(1000, 90, 90, 0);
        clear_with_take(1'b1);
        random_cycles(600, 90, 90, 0);
        take_for(70000 - records);
        random_cycles(200, 60, 60, 0);
        core_reset(2);
        random_cycles(300, 90, 90, 2);
      end

      // From a clear across the fourth byte's steps up to 0x2100_0000, so that bits 24 to 29 each read 1
      "upper_bits": begin
        random_cycles(1000, 70, 70, 0);
        clear_with_take(1'b1);
        climb(8'h21);
        if (highest < 32'h2100_0000) fail($sformatf("the count reached only %h", highest));
        random_cycles(1000, 90, 90, 2);
        core_reset(2);
        random_cycles(300, 90, 90, 2);
      end

      // From a clear across every step of the fourth byte and the wrap, and across the first steps of the
      // second and fourth bytes after it
      "wrap": begin
        random_cycles(1000, 70, 70, 0);
        clear_with_take(1'b1);
        climb(255);
        approach(64'h1_0000_0000, 10, 40);
        if (records <= 64'hFFFF_FFFF) fail($sformatf("the count did not wrap, %0d records", records));
        approach(64'h1_0001_0000, 6, 24);
        approach(64'h1_0100_0000, 10, 40);
        random_cycles(1000, 90, 90, 2);
        core_reset(2);
        random_cycles(300, 90, 90, 2);
      end

      default: fail({"no test ", test_name});
    endcase

    idle(2);
    $display("%s: %0d cycles, %0d records taken, %0d clears, highest count %h", test_name, cycle, takes, clears,
             highest);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_cycles * period);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
