// Pass sequencer with return credits, hop count and the start sequence.
module spc_sequencer
  import spc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cycle_bit,

  // LOADED SETS
  input  logic        load_push,
  input  logic [1:0]  load_set,
  input  logic        load_half,
  output logic [1:0]  half_release,

  // START SEQUENCE
  input  logic        start_request,
  output logic        start_done,
  output logic        sweep_request,
  input  logic        sweep_done,

  // FLANK PROFILE
  input  logic [31:0] flank_low,
  input  logic [31:0] flank_high,
  input  logic [1:0]  flank_written,
  output logic        flank_write,
  output logic        flank_half,
  output logic [31:0] flank_data,

  // RETURN CREDITS
  input  logic [3:0]  lag_taken,
  input  logic        return_busy,

  // KERNEL STORE
  input  logic        kernel_request,
  output logic        column_valid,
  output logic        column_read,
  output logic [7:0]  column_addr,

  // PASS BROADCAST
  output logic        bc_pass_start,
  output logic [1:0]  bc_pass_set,
  output logic [2:0]  bc_pass_pair,
  output logic [5:0]  bc_pass_slot,
  output logic        bc_pass_half,
  output logic        bc_clear,

  // STATUS
  output logic        running,
  output logic [13:0] hops_started,
  output logic [13:0] hop_current,
  output logic        pass_busy
);

  localparam int PASSES = (KERNELS / 2) / PIPES;
  localparam logic [3:0] LAGS = 4'(2 * PIPES);
  localparam logic [3:0] CREDITS = 4'(RET_DEPTH);

  // Frame and flank writes keep 8 clear cycles after a pass's last column at
  // the slice pins, which is 10 cycles after its last column address here.
  localparam logic [3:0] QUIET_CYCLES = 4'd9;
  localparam logic [3:0] RELEASE_DELAY = 4'd9;

  typedef enum logic [1:0] {
    RUN,
    SWEEP
  } state_t;

  state_t      state;

  logic [1:0]  queue_set [2];
  logic        queue_half [2];
  logic [1:0]  queue_count;
  logic        queue_read;
  logic        queue_write;
  logic [1:0]  head_set;
  logic        head_half;

  logic [2:0]  pass_count;
  logic [2:0]  pair;
  logic        last_pass;
  logic        hop_step;
  logic [5:0]  pass_slot;
  logic [5:0]  candidate_slot;
  logic        column_free;
  logic [5:0]  column_index;
  logic        column_release;
  logic        pass_half;

  logic [3:0]  credit [4];
  logic        credits_ready;
  logic        credits_full;
  logic        decide;

  logic [3:0]  quiet;
  logic [3:0]  release_timer;
  logic        release_half;
  logic [1:0]  flank_dirty;
  logic        start_ready;

  logic        start_stage1;
  logic        start_stage2;
  logic [1:0]  pass_set;
  logic [2:0]  pass_pair;

  logic        hop_load;
  logic        clk_hop;
  logic        clk_pass;
  logic        warm;          // hop 63 or later since the start

  // LOADED-SET QUEUE
  assign head_set = queue_set[queue_read];
  assign head_half = queue_half[queue_read];

  // PASS CHOICE
  assign pair = 3'(pass_count * 3'(PIPES));
  assign last_pass = pass_count == 3'(PASSES - 1);
  assign hop_step = (head_set == 2'd0) && (pass_count == 3'd0);
  assign candidate_slot = hop_step ? hops_started[5:0] - 6'd1 : pass_slot;
  assign column_free = !column_valid || (column_index == 6'd63);

  always_comb begin
    credits_ready = 1'b1;
    credits_full = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (credit[s] < LAGS) begin
        credits_ready = 1'b0;
      end
      if (credit[s] != CREDITS) begin
        credits_full = 1'b0;
      end
    end
  end

  // A pass starts three cycles after the choice, so choosing on a cycle bit
  // unequal to the slot's low bit keeps (start + slot) even for every pass.
  assign decide = (state == RUN) && (queue_count != 2'd0) && column_free
               && !kernel_request && (flank_dirty == 2'b00) && credits_ready
               && (cycle_bit != candidate_slot[0]);

  assign pass_busy = column_valid || !credits_full;

  // FLANK WRITES
  assign flank_write = (flank_dirty != 2'b00) && !column_valid && (quiet >= QUIET_CYCLES);
  assign flank_half = !flank_dirty[0];
  assign flank_data = flank_half ? flank_high : flank_low;

  // START SEQUENCE
  assign start_ready = (state == RUN) && start_request && !start_done && (queue_count == 2'd0)
                    && !column_valid && credits_full && !return_busy
                    && (quiet == 4'd15) && (release_timer == 4'd0);

  // HALF RELEASE
  assign half_release[0] = (release_timer == 4'd1) && !release_half;
  assign half_release[1] = (release_timer == 4'd1) && release_half;

  // word {g, c} holds column c of kernel group g = pair / 2
  assign column_addr = {pass_pair[2:1], column_index};

  // In hop t < 63 after a start, column c > t adds to a slot whose lag leaves without its complete flag and is
  // dropped, so the kernel store is not read for it.
  assign column_read = column_valid && (warm || (column_index <= hop_current[5:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUN;
      queue_count <= 2'd0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      pass_count <= 3'd0;
      pass_slot <= 6'd0;
      pass_set <= 2'd0;
      pass_pair <= 3'd0;
      pass_half <= 1'b0;
      column_valid <= 1'b0;
      column_index <= 6'd0;
      column_release <= 1'b0;
      quiet <= 4'd15;
      release_timer <= 4'd0;
      release_half <= 1'b0;
      flank_dirty <= 2'b11;
      start_done <= 1'b0;
      sweep_request <= 1'b0;
      running <= 1'b0;
      start_stage1 <= 1'b0;
      start_stage2 <= 1'b0;
      bc_pass_start <= 1'b0;
      bc_clear <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        credit[s] <= CREDITS;
      end
    end else begin
      start_done <= 1'b0;
      bc_clear <= 1'b0;

      // queue
      if (load_push) begin
        queue_set[queue_write] <= load_set;
        queue_half[queue_write] <= load_half;
        queue_write <= !queue_write;
      end
      queue_count <= queue_count + {1'b0, load_push} - {1'b0, decide && last_pass};
      if (decide && last_pass) begin
        queue_read <= !queue_read;
      end

      // columns
      if (decide) begin
        column_valid <= 1'b1;
        column_index <= 6'd0;
        column_release <= last_pass;
        pass_count <= last_pass ? 3'd0 : pass_count + 3'd1;
        pass_set <= head_set;
        pass_pair <= pair;
        pass_half <= head_half;
        if (hop_step) begin
          running <= 1'b1;
          pass_slot <= candidate_slot;
        end
      end else if (column_valid) begin
        column_index <= column_index + 6'd1;
        if (column_index == 6'd63) begin
          column_valid <= 1'b0;
        end
      end

      // half release after the last pass of a set
      if (column_valid && (column_index == 6'd63) && column_release) begin
        release_timer <= RELEASE_DELAY;
        release_half <= pass_half;
      end else if (release_timer != 4'd0) begin
        release_timer <= release_timer - 4'd1;
      end

      // cycles since the last column
      if (column_valid) begin
        quiet <= 4'd0;
      end else if (quiet != 4'd15) begin
        quiet <= quiet + 4'd1;
      end

      // flank profile
      for (int h = 0; h < 2; h++) begin
        if (flank_written[h]) begin
          flank_dirty[h] <= 1'b1;
        end else if (flank_write && (flank_half == 1'(h))) begin
          flank_dirty[h] <= 1'b0;
        end
      end

      // credits
      for (int s = 0; s < 4; s++) begin
        credit[s] <= credit[s] + {3'd0, lag_taken[s]} - (decide ? LAGS : 4'd0);
      end

      // pass start strobe, aligned with the first kernel column
      start_stage1 <= decide;
      start_stage2 <= start_stage1;
      bc_pass_start <= start_stage2;

      // start: clear, sweep, hop 0
      case (state)
        RUN: begin
          if (start_ready) begin
            bc_clear <= 1'b1;
            sweep_request <= 1'b1;
            running <= 1'b0;
            pass_count <= 3'd0;
            state <= SWEEP;
          end
        end
        default: begin
          if (sweep_done) begin
            sweep_request <= 1'b0;
            start_done <= 1'b1;
            state <= RUN;
          end
        end
      endcase
    end
  end

  // HOP COUNT
  // A hop starts with the first pass of set 0, and a start sets the count back to hop 0.
  assign hop_load = (decide && hop_step) || start_ready;

  // The gate is also open in reset, since a simulation that starts in reset clears the registers behind
  // these gates only at a clock edge.
  spc_clock_gate u_hop_gate (
    .clk(clk),
    .enable(hop_load || !rst_n),
    .scan_en(scan_en),
    .clk_gated(clk_hop)
  );

  always_ff @(posedge clk_hop or negedge rst_n) begin
    if (!rst_n) begin
      hops_started <= 14'd0;
      hop_current <= 14'd0;
      warm <= 1'b0;
    end else if (start_ready) begin
      hops_started <= 14'd0;
      hop_current <= 14'd0;
      warm <= 1'b0;
    end else begin
      hops_started <= hops_started + 14'd1;
      hop_current <= hops_started;
      warm <= warm || (hops_started[5:0] == 6'd63);
    end
  end

  // PASS BROADCAST
  spc_clock_gate u_pass_gate (
    .clk(clk),
    .enable(start_stage2 || !rst_n),
    .scan_en(scan_en),
    .clk_gated(clk_pass)
  );

  always_ff @(posedge clk_pass or negedge rst_n) begin
    if (!rst_n) begin
      bc_pass_set <= 2'd0;
      bc_pass_pair <= 3'd0;
      bc_pass_slot <= 6'd0;
      bc_pass_half <= 1'b0;
    end else begin
      bc_pass_set <= pass_set;
      bc_pass_pair <= pass_pair;
      bc_pass_slot <= pass_slot;
      bc_pass_half <= pass_half;
    end
  end

  // PASS RULES
  assert property (@(posedge clk) disable iff (!rst_n)
    decide |-> credits_ready)
    else $error("pass without return room");
  assert property (@(posedge clk) disable iff (!rst_n)
    (decide && column_valid) |-> (column_index == 6'd63))
    else $error("pass started over another");

endmodule
