// Hysteresis detector over the state of every beam and kernel.
module spc_detector
  import spc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cycle_bit,

  // SETTINGS
  input  logic [31:0] threshold_on,
  input  logic [31:0] threshold_off,
  input  logic [7:0]  min_hops,

  // LAGS IN
  input  logic        lag_valid,
  input  logic        lag_complete,
  input  logic [3:0]  lag_beam,
  input  logic [3:0]  lag_kernel,
  input  logic [13:0] lag_hop,
  input  logic [31:0] lag_value,
  output logic        lag_ready,

  // RECORDS OUT
  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic [4:0]  event_count,

  // CLEARING SWEEP
  input  logic        sweep_request,
  output logic        sweep_done,

  // REGISTER ACCESS
  input  logic        access_request,
  input  logic        access_write,
  input  logic [8:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  output logic        busy
);

  localparam logic [1:0] ARMING = 2'd1;
  localparam logic [1:0] ACTIVE = 2'd2;
  localparam logic [1:0] START_RECORD = 2'd1;
  localparam logic [1:0] END_RECORD = 2'd2;

  logic        clk_unit;
  logic        unit_enable;

  // issue
  logic [7:0]  issue_addr;
  logic        hazard;
  logic        room;
  logic        issue;
  logic        discard;

  // stage 1: read in flight
  logic        clk_s1;
  logic        s1_valid;
  logic [7:0]  s1_addr;
  logic [13:0] s1_hop;
  logic [31:0] s1_value;
  logic        s1_above_on;
  logic        s1_above_off;
  logic [7:0]  s1_min_hops;

  // stage 2: capture and table
  logic        clk_s2;
  logic        clk_capture;
  logic        s2_valid;
  logic [7:0]  s2_addr;
  logic [13:0] s2_hop;
  logic [31:0] s2_value;
  logic        s2_above_on;
  logic        s2_above_off;
  logic [7:0]  s2_min_hops;
  logic [47:0] capture;

  logic [1:0]  phase;
  logic [7:0]  count;
  logic [31:0] peak;
  logic [7:0]  count_step;
  logic [31:0] peak_step;
  logic [47:0] state_next;
  logic [1:0]  record_type;
  logic [7:0]  record_duration;
  logic [31:0] record_value;

  // stage 3: write-back and record
  logic        clk_s3;
  logic        clk_record;
  logic        record_load;
  logic        s3_valid;
  logic [7:0]  s3_addr;
  logic [47:0] s3_state;

  // sweep and register access
  logic        sweep_active;
  logic [7:0]  sweep_addr;
  logic        sweep_write;
  logic [1:0]  access_state;
  logic        access_go;
  logic [47:0] access_mask;

  // memory
  logic        memory_enable;
  logic        memory_write;
  logic        memory_read;
  logic [7:0]  memory_addr;
  logic [47:0] memory_wdata;
  logic [47:0] memory_wmask;
  logic [47:0] memory_rdata;

  // CLOCK GATE
  assign unit_enable = lag_valid || s1_valid || s2_valid || s3_valid || sweep_request
                    || sweep_active || sweep_done || access_request || (access_state != 2'd0);

  spc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_enable),
    .scan_en(scan_en),
    .clk_gated(clk_unit)
  );

  // ISSUE
  // The state is read on even cycles and written back on odd ones. A lag is
  // taken only when the event buffer has room for a record from every lag in flight.
  assign issue_addr = {lag_beam, lag_kernel};
  assign hazard = s2_valid && (s2_addr == issue_addr);
  assign room = ({1'b0, event_count} + {5'd0, s1_valid} + {5'd0, s2_valid} + {5'd0, s3_valid})
                < 6'(EVENT_DEPTH);
  assign discard = lag_valid && !lag_complete;
  assign issue = lag_valid && lag_complete && !cycle_bit && !hazard && room
              && !access_request && !sweep_active;
  assign lag_ready = discard || issue;
  assign busy = s1_valid || s2_valid || s3_valid;

  // REGISTER ACCESS
  assign access_mask = access_addr[0] ? {16'hFFFF, 32'd0} : {16'd0, 32'hFFFF_FFFF};
  assign access_go = access_request && (access_state == 2'd0) && !busy;
  assign access_done = access_state == 2'd2;
  assign access_rdata = access_addr[0] ? {16'd0, capture[47:32]} : capture[31:0];

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= 2'd0;
    end else if (access_go) begin
      access_state <= 2'd1;
    end else if (access_state == 2'd1) begin
      access_state <= 2'd2;
    end else if (access_state == 2'd2) begin
      access_state <= 2'd0;
    end
  end

  // CLEARING SWEEP
  // A register access takes the memory for its cycle and the sweep waits.
  assign sweep_write = sweep_active && !access_go;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_addr <= 8'd0;
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      if (!sweep_active && sweep_request && !sweep_done && !busy) begin
        sweep_active <= 1'b1;
        sweep_addr <= 8'd0;
      end else if (sweep_write) begin
        sweep_addr <= sweep_addr + 8'd1;
        if (sweep_addr == 8'd255) begin
          sweep_active <= 1'b0;
          sweep_done <= 1'b1;
        end
      end
    end
  end

  // STATE MEMORY
  always_comb begin
    memory_write = 1'b0;
    memory_read = 1'b0;
    memory_addr = issue_addr;
    memory_wdata = s3_state;
    memory_wmask = {48{1'b1}};
    if (s3_valid) begin
      memory_write = 1'b1;
      memory_addr = s3_addr;
    end else if (access_go) begin
      memory_write = access_write;
      memory_read = !access_write;
      memory_addr = access_addr[8:1];
      memory_wdata = {access_wdata[15:0], access_wdata};
      memory_wmask = access_mask;
    end else if (sweep_write) begin
      memory_write = 1'b1;
      memory_addr = sweep_addr;
      memory_wdata = 48'd0;
    end else if (issue) begin
      memory_read = 1'b1;
    end
  end

  assign memory_enable = memory_write || memory_read;

  spc_sram_256x48 u_state (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .read(memory_read),
    .addr(memory_addr),
    .wdata(memory_wdata),
    .wmask(memory_wmask),
    .rdata(memory_rdata)
  );

  // the capture loads only in the cycle after a lag's read or a register access
  spc_clock_gate u_capture_gate (
    .clk(clk),
    .enable(s1_valid || (access_state == 2'd1)),
    .scan_en(scan_en),
    .clk_gated(clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    capture <= memory_rdata;
  end

  // PIPELINE
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // Each stage loads only when a lag enters it.
  spc_clock_gate u_s1_gate (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .clk_gated(clk_s1)
  );

  spc_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .clk_gated(clk_s2)
  );

  spc_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .scan_en(scan_en),
    .clk_gated(clk_s3)
  );

  // threshold compares are made at issue, away from the memory read
  always_ff @(posedge clk_s1) begin
    s1_addr <= issue_addr;
    s1_hop <= lag_hop;
    s1_value <= lag_value;
    s1_above_on <= $signed(lag_value) >= $signed(threshold_on);
    s1_above_off <= $signed(lag_value) >= $signed(threshold_off);
    s1_min_hops <= (min_hops == 8'd0) ? 8'd1 : min_hops;
  end

  always_ff @(posedge clk_s2) begin
    s2_addr <= s1_addr;
    s2_hop <= s1_hop;
    s2_value <= s1_value;
    s2_above_on <= s1_above_on;
    s2_above_off <= s1_above_off;
    s2_min_hops <= s1_min_hops;
  end

  always_ff @(posedge clk_s3) begin
    s3_addr <= s2_addr;
    s3_state <= state_next;
  end

  // DETECTION TABLE
  assign phase = capture[1:0];
  assign count = capture[9:2];
  assign peak = capture[41:10];
  assign count_step = (count == 8'd255) ? 8'd255 : count + 8'd1;
  assign peak_step = ($signed(s2_value) > $signed(peak)) ? s2_value : peak;

  always_comb begin
    state_next = capture;
    record_type = 2'd0;
    record_duration = count;
    record_value = s2_value;
    case (phase)
      ARMING: begin
        if (s2_above_off) begin
          state_next = {6'd0, peak_step, count_step, ARMING};
          if (count_step >= s2_min_hops) begin
            state_next[1:0] = ACTIVE;
            record_type = START_RECORD;
            record_duration = count_step;
          end
        end else begin
          state_next = 48'd0;
        end
      end
      ACTIVE: begin
        if (s2_above_off) begin
          state_next = {6'd0, peak_step, count_step, ACTIVE};
        end else begin
          state_next = 48'd0;
          record_type = END_RECORD;
          record_duration = count;
          record_value = peak;
        end
      end
      default: begin
        // phase 3 is never written by the table and is taken as idle
        if (s2_above_on) begin
          state_next = {6'd0, s2_value, 8'd1, ARMING};
          if (s2_min_hops == 8'd1) begin
            state_next[1:0] = ACTIVE;
            record_type = START_RECORD;
            record_duration = 8'd1;
          end
        end
      end
    endcase
  end

  // RECORD OUTPUT
  // The record register loads only with a record, since the event buffer reads it only with record_valid.
  assign record_load = s2_valid && (record_type != 2'd0);

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= record_load;
    end
  end

  // The gate is also open in reset, since a simulation that starts in reset clears the registers behind it
  // only at a clock edge.
  spc_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_load || !rst_n),
    .scan_en(scan_en),
    .clk_gated(clk_record)
  );

  always_ff @(posedge clk_record or negedge rst_n) begin
    if (!rst_n) begin
      record_data <= 64'd0;
    end else begin
      record_data <= {record_type, s2_addr, s2_hop, record_duration, record_value};
    end
  end

  // READ-MODIFY-WRITE CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    (memory_read && !access_go) |-> !cycle_bit)
    else $error("state read on the wrong parity");
  assert property (@(posedge clk) disable iff (!rst_n)
    s3_valid |-> cycle_bit)
    else $error("state write-back on the wrong parity");
  assert property (@(posedge clk) disable iff (!rst_n)
    memory_read |-> !((s1_valid && (s1_addr == memory_addr)) || (s2_valid && (s2_addr == memory_addr))))
    else $error("state word read while its write-back is in flight");
  assert property (@(posedge clk) disable iff (!rst_n)
    (sweep_write || access_go) |-> !(s1_valid || s2_valid || s3_valid))
    else $error("state access with an update in flight");

endmodule
