// Kernel-pair pipe: column counter, two windows and two column sums.
module spc_pipe
  import spc_pkg::*;
#(
  parameter int PIPE_INDEX = 0
) (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               pass_start,
  input  logic [1:0]         pass_set,
  input  logic [2:0]         pass_pair,
  input  logic [5:0]         pass_slot,
  input  logic [31:0]        kernel,
  input  logic [1023:0]      frame,
  input  logic [63:0]        coefficients,

  output logic               issue_valid,    // column in the read issue stage
  output logic               issue_first,
  output logic               issue_last,
  output logic [5:0]         issue_slot,
  output logic [1:0]         issue_set,
  output logic [2:0]         issue_pair,
  output logic signed [15:0] sum_low,        // three cycles after the issue stage
  output logic signed [15:0] sum_high
);

  logic        active;
  logic [5:0]  column_count;
  logic [5:0]  slot_count;

  logic        column_valid;
  logic [5:0]  column;
  logic [5:0]  slot;
  logic [2:0]  pair;
  logic        clk_column;
  logic        clk_pass;
  logic        last;
  logic        entry_select;
  logic [15:0] entries;

  logic [5:3]  stage_valid;
  logic        clock_enable;
  logic        clk_gated;
  logic [127:0] window [2];
  logic        window_enable [2];

  // COLUMN COUNTER
  // The counters load in every column, and the set and pair only at the pass's start, so the issue stage
  // holds them for the whole pass. Both are read only within a pass, so they have no reset.
  assign column_valid = pass_start || active;
  assign column = pass_start ? 6'd0 : column_count;
  assign slot = pass_start ? pass_slot : slot_count;
  assign pair = pass_start ? pass_pair + 3'(PIPE_INDEX) : issue_pair;
  assign last = column_valid && column == 6'd63;

  spc_clock_gate u_column_gate (
    .clk(clk_core),
    .enable(column_valid),
    .scan_en(scan_en),
    .clk_gated(clk_column)
  );

  spc_clock_gate u_pass_gate (
    .clk(clk_core),
    .enable(pass_start),
    .scan_en(scan_en),
    .clk_gated(clk_pass)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (column_valid) begin
      active <= !last;
    end
  end

  always_ff @(posedge clk_column) begin
    column_count <= column + 6'd1;
    slot_count <= slot - 6'd1;
  end

  // ISSUE STAGE
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      stage_valid <= '0;
    end else begin
      issue_valid <= column_valid;
      issue_first <= pass_start;
      issue_last <= last;
      stage_valid <= {stage_valid[4:3], issue_valid};
    end
  end

  always_ff @(posedge clk_column) begin
    issue_slot <= slot;
  end

  always_ff @(posedge clk_pass) begin
    issue_set <= pass_set;
    issue_pair <= pass_pair + 3'(PIPE_INDEX);
  end

  // CLOCK GATE
  // The gate stays open until the column has left the accumulator's add stage.
  assign clock_enable = column_valid || issue_valid || (|stage_valid);

  spc_clock_gate u_gate (
    .clk(clk_core),
    .enable(clock_enable),
    .scan_en(scan_en),
    .clk_gated(clk_gated)
  );

  // KERNEL ENTRIES
  // With one pipe the pair parity picks the entries, with two each pipe has its own.
  assign entry_select = (PIPES == 1) ? pair[0] : 1'(PIPE_INDEX);
  assign entries = entry_select ? kernel[31:16] : kernel[15:0];

  // WINDOWS AND COLUMN SUMS
  for (genvar k = 0; k < 2; k++) begin : g_kernel
    spc_window_select u_window (
      .clk_core(clk_core),
      .clk(clk_gated),
      .clock_enable(clock_enable),
      .scan_en(scan_en),
      .frame(frame),
      .bin(entries[8*k +: 7]),
      .enable(entries[8*k+7]),
      .window(window[k]),
      .window_enable(window_enable[k])
    );
  end

  spc_column_sum u_sum_low (
    .clk_core(clk_core),
    .clk(clk_gated),
    .clock_enable(clock_enable),
    .scan_en(scan_en),
    .window(window[0]),
    .window_enable(window_enable[0]),
    .coefficients(coefficients),
    .sum(sum_low)
  );

  spc_column_sum u_sum_high (
    .clk_core(clk_core),
    .clk(clk_gated),
    .clock_enable(clock_enable),
    .scan_en(scan_en),
    .window(window[1]),
    .window_enable(window_enable[1]),
    .coefficients(coefficients),
    .sum(sum_high)
  );

  // PASS RULES
  logic cycle_parity;
  logic phase_known;
  logic phase;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cycle_parity <= 1'b0;
      phase_known <= 1'b0;
      phase <= 1'b0;
    end else begin
      cycle_parity <= !cycle_parity;
      if (pass_start) begin
        phase_known <= 1'b1;
        phase <= cycle_parity ^ pass_slot[0];
      end
    end
  end

  pass_spacing: assert property (@(posedge clk_core) disable iff (!rst_n)
    pass_start |-> !active)
    else $error("pass start within 64 cycles of the previous one");

  pass_phase: assert property (@(posedge clk_core) disable iff (!rst_n)
    pass_start && phase_known |-> (cycle_parity ^ pass_slot[0]) == phase)
    else $error("pass start changes the bank parity phase");

  pass_pair_even: assert property (@(posedge clk_core) disable iff (!rst_n)
    pass_start |-> PIPES == 1 || !pass_pair[0])
    else $error("odd first pair with two pipes");

endmodule
