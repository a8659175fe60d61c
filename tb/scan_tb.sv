`timescale 1ns/1ps

// The design under test is named by the macro SCAN_DUT (spc_slice or spc_top), and every port is joined by
// name, so the bench declares the ports of both levels.
module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;
  localparam int ALTERNATING = 32;    // bits of 1010
  localparam int WALKING = 48;        // bits with a lone one moving by chain
  localparam int SCRAMBLED = 64;      // bits from a shift register, no period
  localparam int PATTERN = ALTERNATING + WALKING + SCRAMBLED;

  // CLOCKS
  // Both clock ports shift at the same rate and phase.
  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  // PORTS OF BOTH LEVELS
  logic        clk_core;
  logic        clk_ctrl;
  logic        rst_n = 1'b1;
  logic        rst_core_n = 1'b1;
  logic        rst_ctrl_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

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

  assign clk_core = clk;
  assign clk_ctrl = clk;

  `SCAN_DUT dut (.*);

  // PATTERN
  // Bit i of chain k: alternating, then a one every eight bits at an offset of k, then a scrambled tail seeded
  // by k. A chain that is longer or shorter by any count, or crossed with another, reads wrong in the tail.
  function automatic logic pattern_bit(int chain, int i);
    logic [15:0] state;
    if (i < ALTERNATING) begin
      return logic'((i + chain) % 2);
    end
    if (i < ALTERNATING + WALKING) begin
      return logic'((i - ALTERNATING) % 8 == chain);
    end
    state = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int step = 0; step <= i - ALTERNATING - WALKING; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  // SHIFT
  // Chain k is expected to hold length[k] flops. The bit applied in cycle c must appear at scan_out[k] in
  // cycle c + LENGTH[k]. Inputs change and outputs are read at the falling edge, half a period from either
  // clock edge.
  int length [CHAINS];
  int longest;
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  int failed;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $fatal(1, "scan: no length for chain %0d", k);
      end
      longest = (length[k] > longest) ? length[k] : longest;
      mismatches[k] = 0;
      first_bad[k] = -1;
    end

    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int bit_index;
        bit_index = cycle - length[k];
        if (bit_index >= 0 && bit_index < PATTERN) begin
          if (scan_out[k] !== pattern_bit(k, bit_index)) begin
            mismatches[k]++;
            if (first_bad[k] < 0) first_bad[k] = bit_index;
          end
        end
        scan_in[k] = (cycle < PATTERN) ? pattern_bit(k, cycle) : 1'b0;
      end
    end

    // RESULT
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] != 0) begin
        failed++;
        $display("scan: chain %0d length %0d FAIL, %0d of %0d bits wrong, first at bit %0d", k, length[k],
                 mismatches[k], PATTERN, first_bad[k]);
      end else begin
        $display("scan: chain %0d length %0d pass, %0d bits", k, length[k], PATTERN);
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan: %0d of %0d chains FAIL", failed, CHAINS);
    end
    $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
