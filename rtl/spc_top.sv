// Top of the spectrogram correlator: front end, sequencer, detector and four slices.
module spc_top (
  // CLOCKS, RESETS AND TEST
  input  logic        clk_core,
  input  logic        clk_ctrl,
  input  logic        rst_core_n,
  input  logic        rst_ctrl_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // FRAMES IN
  input  logic [63:0] frame_data,
  input  logic        frame_first,
  input  logic        frame_valid,
  output logic        frame_ready,

  // EVENTS OUT
  output logic [63:0] event_data,
  output logic        event_valid,
  input  logic        event_ready,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack
);

  // RESETS
  logic        core_rst_n;
  logic        ctrl_rst_n;

  // free-running parity for every read-modify-write memory
  logic        cycle_bit;

  // register port crossing
  logic        request_level;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge_level;
  logic        core_alive;
  logic [31:0] core_rdata;

  // register file
  logic        enable;
  logic [2:0]  alpha;
  logic [2:0]  shift;
  logic [31:0] threshold_on;
  logic [31:0] threshold_off;
  logic [7:0]  min_hops;
  logic [31:0] flank_low;
  logic [31:0] flank_high;
  logic [1:0]  flank_written;
  logic        frame_error;
  logic        idle;
  logic        memory_write;
  logic [9:0]  memory_addr;
  logic [31:0] memory_wdata;
  logic        kernel_request;
  logic        noise_request;
  logic        state_request;
  logic        kernel_done;
  logic        noise_done;
  logic        state_done;
  logic [31:0] kernel_rdata;
  logic [31:0] noise_rdata;
  logic [31:0] state_rdata;

  // frame tokens
  logic        token_valid;
  logic        token_beat;
  logic        token_abandon;
  logic        token_start;
  logic        token_seed_clear;
  logic [3:0]  token_beam;
  logic [4:0]  token_index;
  logic [63:0] token_data;
  logic        token_ready;

  // equalized tokens
  logic        equalized_valid;
  logic        equalized_beat;
  logic        equalized_abandon;
  logic        equalized_start;
  logic [3:0]  equalized_beam;
  logic [4:0]  equalized_index;
  logic [31:0] equalized_bins;
  logic        equalized_ready;

  // sequencer
  logic        load_push;
  logic [1:0]  load_set;
  logic        load_half;
  logic [1:0]  half_release;
  logic        start_request;
  logic        start_done;
  logic        sweep_request;
  logic        sweep_done;
  logic        flank_write;
  logic        flank_half;
  logic [31:0] flank_data;
  logic        column_valid;
  logic        column_read;
  logic [7:0]  column_addr;
  logic        running;
  logic [13:0] hops_started;
  logic [13:0] hop_current;
  logic        pass_busy;

  // returns
  logic [3:0]   ret_valid;
  logic [3:0]   ret_ready;
  logic [127:0] ret_value;
  logic [3:0]   ret_complete;
  logic [15:0]  ret_kernel;
  logic [7:0]   ret_set;
  logic [23:0]  ret_slot;
  logic [3:0]   lag_taken;
  logic         lag_valid;
  logic         lag_complete;
  logic [3:0]   lag_beam;
  logic [3:0]   lag_kernel;
  logic [13:0]  lag_hop;
  logic [31:0]  lag_value;
  logic         lag_ready;
  logic         return_busy;
  logic         detector_busy;
  logic         record_valid;
  logic [63:0]  record_data;
  logic [4:0]   event_count;
  logic         event_empty;

  // slice broadcast
  logic [3:0]  bc_frame_we;
  logic        bc_frame_half;
  logic [4:0]  bc_frame_beat;
  logic [31:0] bc_frame_data;
  logic        bc_flank_we;
  logic        bc_clear;
  logic        bc_pass_start;
  logic [1:0]  bc_pass_set;
  logic [2:0]  bc_pass_pair;
  logic [5:0]  bc_pass_slot;
  logic        bc_pass_half;
  logic [31:0] bc_kernel;
  logic [7:0]  scan_chain [5];

  // RESET SYNCHRONIZERS
  spc_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  spc_reset_sync u_ctrl_reset (
    .clk(clk_ctrl),
    .rst_in_n(rst_ctrl_n),
    .test_mode(test_mode),
    .rst_out_n(ctrl_rst_n)
  );

  // CYCLE PARITY
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle_bit <= 1'b0;
    end else begin
      cycle_bit <= !cycle_bit;
    end
  end

  // REGISTER PORT
  spc_reg_ctrl u_reg_ctrl (
    .clk(clk_ctrl),
    .rst_n(ctrl_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .core_rst_n(core_rst_n),
    .request_level(request_level),
    .hold_write(hold_write),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .acknowledge_level(acknowledge_level),
    .core_alive(core_alive),
    .core_rdata(core_rdata)
  );

  spc_reg_core u_reg_core (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_level(request_level),
    .hold_write(hold_write),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .acknowledge_level(acknowledge_level),
    .core_alive(core_alive),
    .read_data(core_rdata),
    .enable(enable),
    .alpha(alpha),
    .shift(shift),
    .threshold_on(threshold_on),
    .threshold_off(threshold_off),
    .min_hops(min_hops),
    .flank_low(flank_low),
    .flank_high(flank_high),
    .flank_written(flank_written),
    .frame_error(frame_error),
    .running(running),
    .idle(idle),
    .hops_started(hops_started),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .memory_write(memory_write),
    .memory_addr(memory_addr),
    .memory_wdata(memory_wdata),
    .kernel_request(kernel_request),
    .noise_request(noise_request),
    .state_request(state_request),
    .kernel_done(kernel_done),
    .noise_done(noise_done),
    .state_done(state_done),
    .kernel_rdata(kernel_rdata),
    .noise_rdata(noise_rdata),
    .state_rdata(state_rdata)
  );

  assign idle = !pass_busy && !return_busy && !detector_busy && event_empty;

  // FRAME INPUT
  spc_frame_input u_frame_input (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .frame_data(frame_data),
    .frame_first(frame_first),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .enable(enable),
    .frame_error(frame_error),
    .token_valid(token_valid),
    .token_beat(token_beat),
    .token_abandon(token_abandon),
    .token_start(token_start),
    .token_seed_clear(token_seed_clear),
    .token_beam(token_beam),
    .token_index(token_index),
    .token_data(token_data),
    .token_ready(token_ready)
  );

  // EQUALIZER
  spc_equalizer u_equalizer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cycle_bit(cycle_bit),
    .alpha(alpha),
    .shift(shift),
    .token_valid(token_valid),
    .token_beat(token_beat),
    .token_abandon(token_abandon),
    .token_start(token_start),
    .token_seed_clear(token_seed_clear),
    .token_beam(token_beam),
    .token_index(token_index),
    .token_data(token_data),
    .token_ready(token_ready),
    .out_valid(equalized_valid),
    .out_beat(equalized_beat),
    .out_abandon(equalized_abandon),
    .out_start(equalized_start),
    .out_beam(equalized_beam),
    .out_index(equalized_index),
    .out_bins(equalized_bins),
    .out_ready(equalized_ready),
    .access_request(noise_request),
    .access_write(memory_write),
    .access_addr(memory_addr),
    .access_wdata(memory_wdata),
    .access_done(noise_done),
    .access_rdata(noise_rdata)
  );

  // FRAME BROADCAST
  spc_broadcast u_broadcast (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(equalized_valid),
    .in_beat(equalized_beat),
    .in_abandon(equalized_abandon),
    .in_start(equalized_start),
    .in_beam(equalized_beam),
    .in_index(equalized_index),
    .in_bins(equalized_bins),
    .in_ready(equalized_ready),
    .load_push(load_push),
    .load_set(load_set),
    .load_half(load_half),
    .half_release(half_release),
    .start_request(start_request),
    .start_done(start_done),
    .flank_write(flank_write),
    .flank_half(flank_half),
    .flank_data(flank_data),
    .bc_frame_we(bc_frame_we),
    .bc_frame_half(bc_frame_half),
    .bc_frame_beat(bc_frame_beat),
    .bc_frame_data(bc_frame_data),
    .bc_flank_we(bc_flank_we)
  );

  // SEQUENCER
  spc_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cycle_bit(cycle_bit),
    .load_push(load_push),
    .load_set(load_set),
    .load_half(load_half),
    .half_release(half_release),
    .start_request(start_request),
    .start_done(start_done),
    .sweep_request(sweep_request),
    .sweep_done(sweep_done),
    .flank_low(flank_low),
    .flank_high(flank_high),
    .flank_written(flank_written),
    .flank_write(flank_write),
    .flank_half(flank_half),
    .flank_data(flank_data),
    .lag_taken(lag_taken),
    .return_busy(return_busy || detector_busy),
    .kernel_request(kernel_request),
    .column_valid(column_valid),
    .column_read(column_read),
    .column_addr(column_addr),
    .bc_pass_start(bc_pass_start),
    .bc_pass_set(bc_pass_set),
    .bc_pass_pair(bc_pass_pair),
    .bc_pass_slot(bc_pass_slot),
    .bc_pass_half(bc_pass_half),
    .bc_clear(bc_clear),
    .running(running),
    .hops_started(hops_started),
    .hop_current(hop_current),
    .pass_busy(pass_busy)
  );

  // KERNEL STORE
  spc_kernel_store u_kernel_store (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .column_valid(column_valid),
    .column_read(column_read),
    .column_addr(column_addr),
    .bc_kernel(bc_kernel),
    .access_request(kernel_request),
    .access_write(memory_write),
    .access_addr(memory_addr[8:0]),
    .access_wdata(memory_wdata),
    .access_done(kernel_done),
    .access_rdata(kernel_rdata)
  );

  // RETURN ARBITER
  spc_return_arbiter u_return_arbiter (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_value(ret_value),
    .ret_complete(ret_complete),
    .ret_kernel(ret_kernel),
    .ret_set(ret_set),
    .ret_slot(ret_slot),
    .hop_current(hop_current),
    .lag_taken(lag_taken),
    .lag_valid(lag_valid),
    .lag_complete(lag_complete),
    .lag_beam(lag_beam),
    .lag_kernel(lag_kernel),
    .lag_hop(lag_hop),
    .lag_value(lag_value),
    .lag_ready(lag_ready),
    .busy(return_busy)
  );

  // DETECTOR
  spc_detector u_detector (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cycle_bit(cycle_bit),
    .threshold_on(threshold_on),
    .threshold_off(threshold_off),
    .min_hops(min_hops),
    .lag_valid(lag_valid),
    .lag_complete(lag_complete),
    .lag_beam(lag_beam),
    .lag_kernel(lag_kernel),
    .lag_hop(lag_hop),
    .lag_value(lag_value),
    .lag_ready(lag_ready),
    .record_valid(record_valid),
    .record_data(record_data),
    .event_count(event_count),
    .sweep_request(sweep_request),
    .sweep_done(sweep_done),
    .access_request(state_request),
    .access_write(memory_write),
    .access_addr(memory_addr[8:0]),
    .access_wdata(memory_wdata),
    .access_done(state_done),
    .access_rdata(state_rdata),
    .busy(detector_busy)
  );

  // EVENT OUTPUT
  spc_event_fifo u_event_fifo (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(record_valid),
    .push_data(record_data),
    .count(event_count),
    .empty(event_empty),
    .event_data(event_data),
    .event_valid(event_valid),
    .event_ready(event_ready)
  );

  // SLICES
  // Scan chain k runs from the pin through slices 0 to 3 in order.
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[4];

  spc_slice u_slice0 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1]),
    .bc_frame_we(bc_frame_we[0]),
    .bc_frame_half(bc_frame_half),
    .bc_frame_beat(bc_frame_beat),
    .bc_frame_data(bc_frame_data),
    .bc_flank_we(bc_flank_we),
    .bc_clear(bc_clear),
    .bc_pass_start(bc_pass_start),
    .bc_pass_set(bc_pass_set),
    .bc_pass_pair(bc_pass_pair),
    .bc_pass_slot(bc_pass_slot),
    .bc_pass_half(bc_pass_half),
    .bc_kernel(bc_kernel),
    .ret_valid(ret_valid[0]),
    .ret_ready(ret_ready[0]),
    .ret_value(ret_value[31:0]),
    .ret_complete(ret_complete[0]),
    .ret_kernel(ret_kernel[3:0]),
    .ret_set(ret_set[1:0]),
    .ret_slot(ret_slot[5:0])
  );

  spc_slice u_slice1 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2]),
    .bc_frame_we(bc_frame_we[1]),
    .bc_frame_half(bc_frame_half),
    .bc_frame_beat(bc_frame_beat),
    .bc_frame_data(bc_frame_data),
    .bc_flank_we(bc_flank_we),
    .bc_clear(bc_clear),
    .bc_pass_start(bc_pass_start),
    .bc_pass_set(bc_pass_set),
    .bc_pass_pair(bc_pass_pair),
    .bc_pass_slot(bc_pass_slot),
    .bc_pass_half(bc_pass_half),
    .bc_kernel(bc_kernel),
    .ret_valid(ret_valid[1]),
    .ret_ready(ret_ready[1]),
    .ret_value(ret_value[63:32]),
    .ret_complete(ret_complete[1]),
    .ret_kernel(ret_kernel[7:4]),
    .ret_set(ret_set[3:2]),
    .ret_slot(ret_slot[11:6])
  );

  spc_slice u_slice2 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3]),
    .bc_frame_we(bc_frame_we[2]),
    .bc_frame_half(bc_frame_half),
    .bc_frame_beat(bc_frame_beat),
    .bc_frame_data(bc_frame_data),
    .bc_flank_we(bc_flank_we),
    .bc_clear(bc_clear),
    .bc_pass_start(bc_pass_start),
    .bc_pass_set(bc_pass_set),
    .bc_pass_pair(bc_pass_pair),
    .bc_pass_slot(bc_pass_slot),
    .bc_pass_half(bc_pass_half),
    .bc_kernel(bc_kernel),
    .ret_valid(ret_valid[2]),
    .ret_ready(ret_ready[2]),
    .ret_value(ret_value[95:64]),
    .ret_complete(ret_complete[2]),
    .ret_kernel(ret_kernel[11:8]),
    .ret_set(ret_set[5:4]),
    .ret_slot(ret_slot[17:12])
  );

  spc_slice u_slice3 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4]),
    .bc_frame_we(bc_frame_we[3]),
    .bc_frame_half(bc_frame_half),
    .bc_frame_beat(bc_frame_beat),
    .bc_frame_data(bc_frame_data),
    .bc_flank_we(bc_flank_we),
    .bc_clear(bc_clear),
    .bc_pass_start(bc_pass_start),
    .bc_pass_set(bc_pass_set),
    .bc_pass_pair(bc_pass_pair),
    .bc_pass_slot(bc_pass_slot),
    .bc_pass_half(bc_pass_half),
    .bc_kernel(bc_kernel),
    .ret_valid(ret_valid[3]),
    .ret_ready(ret_ready[3]),
    .ret_value(ret_value[127:96]),
    .ret_complete(ret_complete[3]),
    .ret_kernel(ret_kernel[15:12]),
    .ret_set(ret_set[7:6]),
    .ret_slot(ret_slot[23:18])
  );

endmodule
