// Accumulator loop of one pipe: bank read, capture, add and write-back.
module spc_acc_loop #(
  parameter int BANKS = 2                           // 2 per pipe with two pipes, 4 with one
) (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               issue_valid,
  input  logic               issue_first,
  input  logic               issue_last,
  input  logic [5:0]         issue_slot,
  input  logic [1:0]         issue_set,
  input  logic [2:0]         issue_pair,
  input  logic [63:0]        slot_flags,
  input  logic signed [15:0] sum_low,
  input  logic signed [15:0] sum_high,

  output logic               bank_enable [BANKS],
  output logic               bank_write [BANKS],
  output logic               bank_read [BANKS],
  output logic [8:0]         bank_addr [BANKS],
  output logic [63:0]        bank_wdata,
  input  logic [63:0]        bank_rdata [BANKS],

  output logic               lag_valid,
  output logic [31:0]        lag_low,
  output logic [31:0]        lag_high,
  output logic               lag_complete,
  output logic [5:0]         lag_slot,
  output logic [1:0]         lag_set,
  output logic [2:0]         lag_pair
);

  function automatic logic [1:0] bank_of(logic pair_parity, logic slot_parity);
    return (BANKS == 4) ? {pair_parity, slot_parity} : {1'b0, slot_parity};
  endfunction

  function automatic logic [8:0] address_of(logic [1:0] set, logic [1:0] pair_upper, logic [4:0] slot_upper);
    return {set, pair_upper, slot_upper};
  endfunction

  logic        issue_flag;
  logic        stage_enable;
  logic        clk_stage;
  logic        read_issue;
  logic [1:0]  read_bank;
  logic [8:0]  read_address;

  logic        stage_valid [3:5];
  logic        stage_last [3:5];
  logic        stage_first [3:5];
  logic        stage_use_read [3:5];
  logic        stage_complete [3:5];
  logic [5:0]  stage_slot [3:5];
  logic [1:0]  stage_set [3:5];
  logic [2:0]  stage_pair [3:5];

  logic        unchanged;
  logic        write_issue;
  logic [1:0]  write_bank;
  logic [8:0]  write_address;
  logic [63:0] capture [BANKS];           // from each bank's own capture register
  logic [63:0] operand;
  logic        result_load;
  logic        clk_result;
  logic        lag_load;
  logic        clk_lag;

  // READ ISSUE
  // A slot without its column 0 since the last clear reads as zero, so its word is not read at all.
  assign issue_flag = slot_flags[issue_slot];
  assign read_issue = issue_valid && !issue_first && issue_flag;
  assign read_bank = bank_of(issue_pair[0], issue_slot[0]);
  assign read_address = address_of(issue_set, issue_pair[2:1], issue_slot[5:1]);

  // COLUMN STAGES
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 3; s <= 5; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[3] <= issue_valid;
      for (int s = 4; s <= 5; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  // The rest of each stage holds between passes, once the last column has left stage 5. It has no reset,
  // since every use of it is qualified by the stage's valid bit.
  assign stage_enable = issue_valid || stage_valid[3] || stage_valid[4] || stage_valid[5];

  spc_clock_gate u_stage_gate (
    .clk(clk_core),
    .enable(stage_enable),
    .scan_en(scan_en),
    .clk_gated(clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    stage_last[3] <= issue_last;
    stage_first[3] <= issue_first;
    stage_use_read[3] <= read_issue;
    stage_complete[3] <= issue_flag;
    stage_slot[3] <= issue_slot;
    stage_set[3] <= issue_set;
    stage_pair[3] <= issue_pair;
    for (int s = 4; s <= 5; s++) begin
      stage_last[s] <= stage_last[s-1];
      stage_first[s] <= stage_first[s-1];
      stage_use_read[s] <= stage_use_read[s-1];
      stage_complete[s] <= stage_complete[s-1];
      stage_slot[s] <= stage_slot[s-1];
      stage_set[s] <= stage_set[s-1];
      stage_pair[s] <= stage_pair[s-1];
    end
  end

  // WRITE ISSUE
  // The word of column 63 is never written back: column 0 of the next hop overwrites that slot unread.
  // A word that was read and gets two zero sums would be written back as it is, so that write is left out.
  // No write to the word can fall between its read and this stage (read_after_write below).
  // A column after column 0 of a slot whose flag is clear adds to a lag that is dropped, and column 0 writes
  // the word before any read, so only column 0 and columns that read the word write it back.
  assign unchanged = stage_use_read[5] && sum_low == 16'sd0 && sum_high == 16'sd0;
  assign write_issue = stage_valid[5] && !stage_last[5] && (stage_first[5] || stage_use_read[5]) && !unchanged;
  assign write_bank = bank_of(stage_pair[5][0], stage_slot[5][0]);
  assign write_address = address_of(stage_set[5], stage_pair[5][2:1], stage_slot[5][5:1]);

  // BANK ACCESS REGISTERS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic read_here;
    logic write_here;
    logic        capture_enable;
    logic        clk_capture;
    logic [63:0] capture_word;

    assign read_here = read_issue && read_bank == 2'(b);
    assign write_here = write_issue && write_bank == 2'(b);

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        bank_read[b] <= 1'b0;
        bank_addr[b] <= '0;
      end else begin
        bank_enable[b] <= read_here || write_here;
        bank_write[b] <= write_here;
        bank_read[b] <= read_here;
        if (write_here) begin
          bank_addr[b] <= write_address;
        end else if (read_here) begin
          bank_addr[b] <= read_address;
        end
      end
    end

    // Nothing may sit between the macro outputs and this register: the read uses nearly the whole period.
    // The bank reads at the edge after bank_read and its word is taken one edge later, while the column is
    // in stage 4, so the gate opens on stage 4's read of this bank.
    assign capture_enable = stage_valid[4] && stage_use_read[4] && bank_of(stage_pair[4][0], stage_slot[4][0]) == 2'(b);

    spc_clock_gate u_capture_gate (
      .clk(clk_core),
      .enable(capture_enable),
      .scan_en(scan_en),
      .clk_gated(clk_capture)
    );

    always_ff @(posedge clk_capture) begin
      capture_word <= bank_rdata[b];
    end

    assign capture[b] = capture_word;

    bank_single_access: assert property (@(posedge clk_core) disable iff (!rst_n)
      !(read_here && write_here))
      else $error("bank %0d read and written in one cycle", b);
  end

  // ADD
  // The result loads only for a write-back or a finished lag.
  assign operand = stage_use_read[5] ? capture[write_bank[BANKS/4:0]] : 64'd0;
  assign result_load = write_issue || (stage_valid[5] && stage_last[5]);

  spc_clock_gate u_result_gate (
    .clk(clk_core),
    .enable(result_load),
    .scan_en(scan_en),
    .clk_gated(clk_result)
  );

  always_ff @(posedge clk_result) begin
    bank_wdata[31:0] <= operand[31:0] + 32'(sum_low);
    bank_wdata[63:32] <= operand[63:32] + 32'(sum_high);
  end

  // FINISHED LAGS
  assign lag_load = stage_valid[5] && stage_last[5];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lag_valid <= 1'b0;
    end else begin
      lag_valid <= lag_load;
    end
  end

  spc_clock_gate u_lag_gate (
    .clk(clk_core),
    .enable(lag_load),
    .scan_en(scan_en),
    .clk_gated(clk_lag)
  );

  // The fields are read only with lag_valid, so they need no reset.
  always_ff @(posedge clk_lag) begin
    lag_complete <= stage_complete[5];
    lag_slot <= stage_slot[5];
    lag_set <= stage_set[5];
    lag_pair <= stage_pair[5];
  end

  assign lag_low = bank_wdata[31:0];
  assign lag_high = bank_wdata[63:32];

  // HAZARDS
  logic read_meets_write;

  always_comb begin
    read_meets_write = 1'b0;
    for (int s = 3; s <= 5; s++) begin
      if (read_issue && stage_valid[s] && !stage_last[s]
          && bank_of(stage_pair[s][0], stage_slot[s][0]) == read_bank
          && address_of(stage_set[s], stage_pair[s][2:1], stage_slot[s][5:1]) == read_address) begin
        read_meets_write = 1'b1;
      end
    end
  end

  first_column_writes: assert property (@(posedge clk_core) disable iff (!rst_n)
    stage_valid[5] && stage_first[5] && !stage_last[5] |-> write_issue)
    else $error("column 0 of a pass left its word unwritten");

  read_after_write: assert property (@(posedge clk_core) disable iff (!rst_n)
    !read_meets_write)
    else $error("read of a word whose write-back is in flight");

endmodule
