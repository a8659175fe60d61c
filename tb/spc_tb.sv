`timescale 1ns/1ps

module spc_tb;

  // CASE FILES
  string test_name;
  string case_dir = "tests/cases/";
  logic [63:0]  track_list [0:63];
  logic [63:0]  frame_prog [0:8191];
  logic [255:0] reg_prog [0:8191];
  logic [63:0]  event_list [0:131071];
  logic [31:0]  kernel_halves [0:511];

  // CLOCKS
  real core_period = 7.8125;
  real ctrl_period;
  logic clk_core = 1'b0;
  logic clk_ctrl = 1'b0;
  longint core_cycle = 0;

  // The control clock runs 0.3% slow against four core periods, so its phase
  // drifts through every relation to the core clock over a run.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    ctrl_period = core_period * 4.012;
  end

  initial begin
    #0.1;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #(ctrl_period / 2.0) clk_ctrl = ~clk_ctrl;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // DUT
  // Both resets fall just after time zero, so their asynchronous clear acts before the first clock edge
  // whatever state the registers start in.
  logic        rst_core_n = 1'b1;
  logic        rst_ctrl_n = 1'b1;

  initial begin
    #0.05;
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
  end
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

  // ERRORS AND PROGRESS
  int errors = 0;
  longint last_progress = 0;
  longint budget_cycles = 0;
  bit frames_done = 0;
  bit regs_done = 0;

  task automatic fail(input string text);
    $display("ERROR %0t ns: %s", $realtime, text);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  // CASE LOADING
  logic [31:0] seed;
  int track_count;
  int track_beam [0:63];
  int track_start [0:63];
  int track_base [0:63];
  int track_slope [0:63];
  int track_amplitude [0:63];

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cases=%s", case_dir));
    if (case_dir.getc(case_dir.len() - 1) != "/") case_dir = {case_dir, "/"};
    $readmemh({case_dir, test_name, ".tracks.hex"}, track_list);
    $readmemh({case_dir, test_name, ".frames.hex"}, frame_prog);
    $readmemh({case_dir, test_name, ".regs.hex"}, reg_prog);
    $readmemh({case_dir, test_name, ".events.hex"}, event_list);
    $readmemh({case_dir, "kernels.hex"}, kernel_halves);
    seed = track_list[0][31:0];
    track_count = int'(track_list[0][39:32]);
    budget_cycles = longint'(track_list[0][63:48]) * 1000;
    if (budget_cycles == 0) fail({"case ", test_name, " not found or empty"});
    for (int t = 0; t < track_count; t++) begin
      track_beam[t] = int'(track_list[t + 1][3:0]);
      track_start[t] = int'(track_list[t + 1][31:16]);
      track_base[t] = int'(track_list[t + 1][38:32]);
      track_slope[t] = int'($signed(track_list[t + 1][47:40]));
      track_amplitude[t] = int'(track_list[t + 1][63:48]);
    end
    $display("case %s: seed %h, %0d tracks, budget %0d core cycles, core %0.4f ns, control %0.4f ns",
             test_name, seed, track_count, budget_cycles, core_period, ctrl_period);
  end

  // FRAME CONTENTS
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7feb352d;
    v = v ^ (v >> 15);
    v = v * 32'h846ca68b;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic logic [63:0] beat_data(input int hop, input int beam, input int beat);
    logic [31:0] r0;
    logic [31:0] r1;
    logic [63:0] word;
    int x;
    int bin;
    int centre;
    r0 = mix32(seed ^ (32'(hop & 16'hffff) << 9) ^ 32'(beam << 5) ^ 32'(beat));
    r1 = mix32(r0 ^ 32'h9e3779b9);
    word = '0;
    for (int k = 0; k < 4; k++) begin
      bin = 4 * beat + k;
      x = 'h800 + (beam << 8) + ((hop & 31) << 3) + int'((r0 >> (8 * k)) & 32'hff)
          + int'((r1 >> (8 * k)) & 32'h3f);
      for (int t = 0; t < track_count; t++) begin
        if (track_beam[t] == beam && hop >= track_start[t] && hop < track_start[t] + 64) begin
          centre = (track_base[t] + ((track_slope[t] * (hop - track_start[t])) >>> 3)) & 127;
          if (bin == centre) x += track_amplitude[t];
          else if (bin == centre - 1 || bin == centre + 1) x += track_amplitude[t] >> 1;
        end
      end
      if (x > 65535) x = 65535;
      word[16 * k +: 16] = 16'(x);
    end
    return word;
  endfunction

  // FRAME DRIVER
  localparam int F_END = 0;
  localparam int F_SEND = 1;
  localparam int F_GAP = 2;
  localparam int F_WAITREG = 3;
  localparam int F_SINK = 4;
  localparam int F_IDLE = 5;
  localparam int F_MARK = 6;
  localparam int F_EXPECT_STALL = 7;

  localparam int GAP_NONE = 0;
  localparam int GAP_CYCLE = 1;
  localparam int GAP_EVEN = 2;
  localparam int GAP_PACED = 3;
  localparam int GAP_RANDOM = 4;

  bit reg_done [0:8191];
  initial for (int i = 0; i <= 8191; i++) reg_done[i] = 0;
  int unsigned accepted = 0;          // beats taken at the port
  longint stall_cycles = 0;           // valid high, ready low
  int fp = 0;
  bit sending = 0;
  bit offered = 0;
  int send_hop;
  int send_index;
  int send_end;
  int send_start;
  int first_mode;
  int gap_mode = GAP_NONE;
  int gap_param = 0;
  int gap_count = 0;
  int gap_left = 0;
  int idle_left = 0;
  int wait_index = -1;
  int sink_mode = 0;
  int sink_first = 0;
  int sink_second = 0;
  bit measuring = 0;
  longint first_times [$];

  function automatic int next_gap(input int index);
    int gap;
    case (gap_mode)
      GAP_CYCLE: gap = gap_count % 5;
      GAP_EVEN: gap = (gap_count % 4 == 3) ? 2 : 1;
      GAP_PACED: gap = 1 + ((index % 128 == 127) ? gap_param : 0);
      GAP_RANDOM: gap = int'($urandom % (gap_param + 1));
      default: gap = 0;
    endcase
    gap_count++;
    return gap;
  endfunction

  task automatic report_hop_cycles();
    longint span;
    int count;
    count = first_times.size();
    if (count < 3) begin
      fail($sformatf("only %0d hop starts measured", count));
      return;
    end
    span = first_times[count - 1] - first_times[0];
    $display("FIGURE hop_cycles %0d", (span + (count - 1) / 2) / (count - 1));
    $display("hop_cycles over %0d hops: %0d core cycles", count - 1, span);
    // A hop is 1,024 cycles of passes and at most one of parity alignment. The
    // allowance covers where the two measured frame_first beats fall in their hops.
    if (span > longint'(count - 1) * 1025 + 16)
      fail($sformatf("%0d hops took %0d cycles, more than 1,025 a hop", count - 1, span));
  endtask

  always @(posedge clk_core) begin
    bit busy;

    // handshake at this edge
    if (frame_valid && !frame_ready) stall_cycles++;
    if (frame_valid && frame_ready) begin
      accepted++;
      last_progress = core_cycle;
      if (frame_first && measuring) first_times.push_back(core_cycle);
      offered = 0;
    end

    // next beat or command
    busy = offered;
    while (!busy) begin
      if (idle_left > 0) begin
        idle_left--;
        busy = 1;
      end else if (gap_left > 0) begin
        gap_left--;
        busy = 1;
      end else if (wait_index >= 0) begin
        if (reg_done[wait_index]) wait_index = -1;
        else busy = 1;
      end else if (sending) begin
        frame_data <= #0.5 beat_data(send_hop, send_index / 32, send_index % 32);
        case (first_mode)
          1: frame_first <= #0.5 (send_index == send_start);
          2: frame_first <= #0.5 1'b0;
          default: frame_first <= #0.5 (send_index == 0);
        endcase
        frame_valid <= #0.5 1'b1;
        offered = 1;
        busy = 1;
        gap_left = next_gap(send_index);
        send_index++;
        if (send_index == send_end) sending = 0;
      end else if (frames_done) begin
        busy = 1;
      end else begin
        logic [63:0] command;
        command = frame_prog[fp];
        fp++;
        case (int'(command[63:60]))
          F_SEND: begin
            send_hop = int'(command[47:32]);
            first_mode = int'(command[27:26]);
            send_start = int'(command[24:16]);
            send_index = send_start;
            send_end = send_start + int'(command[9:0]);
            sending = 1;
          end
          F_GAP: begin
            gap_mode = int'(command[7:0]);
            gap_param = int'(command[15:8]);
            gap_count = 0;
          end
          F_WAITREG: wait_index = int'(command[15:0]);
          F_SINK: begin
            sink_mode = int'(command[7:0]);
            sink_first = int'(command[27:8]);
            sink_second = int'(command[47:28]);
          end
          F_IDLE: idle_left = int'(command[23:0]);
          F_MARK: begin
            measuring = command[0];
            if (!command[0]) report_hop_cycles();
          end
          F_EXPECT_STALL: begin
            if (stall_cycles == 0) fail("the frame port never stalled in this case");
            else $display("frame port stalled for %0d cycles so far", stall_cycles);
          end
          F_END: frames_done = 1;
          default: begin
            fail($sformatf("bad frame command %h at %0d", command, fp - 1));
            frames_done = 1;
          end
        endcase
      end
    end

    // idle bus carries noise
    if (!offered) begin
      frame_valid <= #0.5 1'b0;
      frame_first <= #0.5 1'($urandom);
      frame_data <= #0.5 {$urandom, $urandom};
    end
  end

  // EVENT SINK AND SCOREBOARD
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLDOFF = 2;

  logic [63:0] expected [0:255][$];
  int event_pointer = 0;
  int segment_kind = 0;
  int received = 0;
  int sink_phase = 0;
  bit cut_request = 0;
  bit held_valid = 0;
  logic [63:0] held_data;
  bit sink_hold = 0;
  bit idle_window = 0;
  longint idle_window_end = 0;
  longint probe_edge = -1;            // core edge at which a held sink takes one record

  // Records taken at the port, kept for every core edge, so that an EVENTS
  // access can be checked at the core cycle in which it is performed.
  int unsigned taken_total = 0;
  int unsigned taken_after [0:4095];
  int unsigned events_base_low = 0;   // taken_total at the last clear, a range when its cycle is unknown
  int unsigned events_base_high = 0;
  logic [31:0] final_events = '0;

  function automatic int pending_records();
    int total;
    total = 0;
    for (int key = 0; key < 256; key++) total += expected[key].size();
    return total;
  endfunction

  task automatic load_segment();
    logic [63:0] word;
    int count;
    count = 0;
    forever begin
      word = event_list[event_pointer];
      event_pointer++;
      if (word[63:62] == 2'd3) begin
        segment_kind = int'(word[3:0]);
        final_events = word[47:16];
        break;
      end
      if (word[63:62] == 2'd0) begin
        fail($sformatf("bad expected record %h at %0d", word, event_pointer - 1));
        segment_kind = 2;
        break;
      end
      expected[word[61:54]].push_back(word);
      count++;
    end
    if (segment_kind == 1) $display("segment of %0d expected records loaded, ending in a core reset", count);
    else $display("last segment of %0d expected records loaded", count);
  endtask

  task automatic cut_segment();
    int dropped;
    if (segment_kind != 1) fail("core reset that the case does not expect");
    dropped = pending_records();
    for (int key = 0; key < 256; key++) expected[key].delete();
    $display("core reset: %0d records received, %0d expected ones cut off", received, dropped);
    load_segment();
  endtask

  task automatic check_record(input logic [63:0] record);
    int key;
    key = int'(record[61:54]);
    if (record[63:62] != 2'd1 && record[63:62] != 2'd2)
      fail($sformatf("record %h has type %0d", record, record[63:62]));
    if (record[53:40] < 14'd63)
      fail($sformatf("record %h from hop %0d, before the first complete one", record, record[53:40]));
    if (expected[key].size() == 0) begin
      fail($sformatf("unexpected record %h (beam %0d kernel %0d hop %0d)", record, record[61:58],
                     record[57:54], record[53:40]));
    end else if (expected[key][0] != record) begin
      fail($sformatf("record %h, expected %h (beam %0d kernel %0d)", record, expected[key][0],
                     record[61:58], record[57:54]));
      void'(expected[key].pop_front());
    end else begin
      void'(expected[key].pop_front());
    end
    received++;
  endtask

  initial load_segment();

  always @(posedge clk_core) begin
    if (cut_request) begin
      cut_segment();
      cut_request = 0;
      held_valid = 0;
    end

    if (rst_core_n) begin
      if (held_valid && (!event_valid || event_data != held_data))
        fail($sformatf("record %h withdrawn before it was taken", held_data));
      if (event_valid && event_ready) begin
        if (idle_window && core_cycle < idle_window_end)
          fail($sformatf("record %h delivered %0d cycles before a pass started after STATUS.IDLE read 1 could finish",
                         event_data, idle_window_end - core_cycle));
        check_record(event_data);
        last_progress = core_cycle;
        taken_total++;
      end
      held_valid = event_valid && !event_ready;
      held_data = event_data;
    end else begin
      events_base_low = taken_total;
      events_base_high = taken_total;
    end
    taken_after[(core_cycle + 1) % 4096] = taken_total;

    if (sink_hold) event_ready <= #0.5 (core_cycle + 2 == probe_edge);
    else case (sink_mode)
      SINK_RANDOM: event_ready <= #0.5 ($urandom % 100) < sink_first;
      SINK_HOLDOFF: begin
        sink_phase++;
        if (sink_phase >= sink_first + sink_second) sink_phase = 0;
        event_ready <= #0.5 sink_phase >= sink_first;
      end
      default: event_ready <= #0.5 1'b1;
    endcase
  end

  // RESET CHECKS AT THE CORE PORTS
  int core_released = 0;
  real core_reset_time = 0.0;
  bit core_reset_acted = 1'b0;

  // The ports are judged from the first clock edge in reset on, since a simulated asynchronous clear acts only on
  // an edge of the reset net, and a register that starts at random may see none before that clock edge.
  always @(posedge clk_core) begin
    if (!rst_core_n) core_released = 0;
    else if (core_released < 8) core_released++;
    if (core_released <= 2 && core_reset_acted) begin
      if (frame_ready === 1'b1) fail($sformatf("frame_ready high %0d cycles after a core reset", core_released));
      if (event_valid === 1'b1) fail($sformatf("event_valid high %0d cycles after a core reset", core_released));
    end
    if (!rst_core_n) core_reset_acted = 1'b1;
  end

  // A rise needs a low seen first, so a value from the random start is not taken for one.
  logic ack_before = 1'b1;
  logic req_before = 1'b1;
  always @(posedge clk_ctrl) begin
    if (!rst_core_n && reg_ack && !ack_before)
      fail($sformatf("reg_ack rose while the core domain is in reset (low since %0.1f ns)", core_reset_time));
    if (reg_ack && !ack_before && !req_before)
      fail("reg_ack rose with no request");
    ack_before <= reg_ack;
    req_before <= reg_req;
  end

  always @(negedge rst_core_n) core_reset_time = $realtime;

  always @(posedge rst_ctrl_n) begin
    if (reg_ack !== 1'b0) fail("reg_ack still high when a control reset ends");
  end

  // REGISTER PORT TIMING
  int idle_edges = 0;                 // control edges in a row with reg_req and reg_ack low
  real core_rise = 0.0;
  real core_rise_before = 0.0;
  real core_release = 0.0;

  always @(posedge clk_ctrl)
    idle_edges <= (reg_req === 1'b0 && reg_ack === 1'b0 && rst_ctrl_n) ? idle_edges + 1 : 0;

  always @(posedge clk_core) begin
    core_rise_before = core_rise;
    core_rise = $realtime;
  end

  always @(posedge rst_core_n) core_release = $realtime;

  function automatic real core_edge_distance(input real when);
    real period;
    real phase;
    period = core_rise - core_rise_before;
    phase = when - core_rise;
    while (phase >= period) phase -= period;
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  // An access is performed in the core cycle ending with the fourth core edge
  // after the control edge that takes it, when the port and the core domain
  // have been idle and out of reset for four control cycles. That edge is
  // known only where no core edge lies within 0.2 ns of the control edge.
  function automatic bit performed_known();
    return idle_edges >= 4 && rst_core_n === 1'b1 && $realtime - core_release >= 4.0 * ctrl_period
           && core_edge_distance($realtime) >= 0.2;
  endfunction

  // EVENTS CHECK
  int events_exact = 0;
  int events_ranged = 0;

  task automatic check_events(input bit write, input logic [31:0] rdata, input bit known, input longint taken_edge,
                              input int unsigned at_take, input int unsigned at_ack);
    int unsigned low;
    int unsigned high;
    int unsigned least;
    int unsigned most;
    if (known) begin
      low = taken_after[(taken_edge + 3) % 4096];
      high = low;
      events_exact++;
    end else begin
      low = at_take;
      high = at_ack;
      events_ranged++;
    end
    if (write) begin
      events_base_low = low;
      events_base_high = high;
      return;
    end
    least = low - events_base_high;
    most = high - events_base_low;
    if (rdata - least > most - least) begin
      if (least == most) fail($sformatf("EVENTS read %0d, the port took %0d records since the clear", rdata, least));
      else fail($sformatf("EVENTS read %0d, the port took %0d to %0d records since the clear", rdata, least, most));
    end
  endtask

  // REGISTER MASTER
  localparam int R_END = 0;
  localparam int R_WRITE = 1;
  localparam int R_READ = 2;
  localparam int R_READ2 = 3;
  localparam int R_POLL = 4;
  localparam int R_KLOAD = 5;
  localparam int R_RESET = 6;
  localparam int R_RESET_ACCESS = 7;
  localparam int R_READ_OUTCOME = 8;
  localparam int R_IDLE_PROBE = 9;
  localparam int R_EVENTS_READ = 10;
  localparam int R_EVENTS_CLEAR = 11;

  localparam logic [7:0] FLAG_CORE = 8'h01;
  localparam logic [7:0] FLAG_CTRL = 8'h02;
  localparam logic [7:0] FLAG_QUIET = 8'h04;
  localparam logic [7:0] FLAG_DELAY = 8'h08;
  localparam logic [7:0] FLAG_HOLD = 8'h80;

  int idle_probes = 0;
  int idle_hits = 0;
  bit acked_after_reset = 0;
  bit outcome_after_reset = 0;
  real longest_wait [0:2];
  int wait_counts [0:2];

  task automatic drive_idle();
    reg_req <= #1 1'b0;
    reg_write <= #1 1'($urandom);
    reg_addr <= #1 12'($urandom);
    reg_wdata <= #1 $urandom;
  endtask

  // Asserts 5 ns after a control edge for the shortest low time of the slower reset.
  task automatic inject_reset(input logic [7:0] kind, output real when);
    #5;
    when = $realtime;
    if (kind & FLAG_CORE) begin
      rst_core_n = 1'b0;
      cut_request = 1;
    end
    if (kind & FLAG_CTRL) begin
      rst_ctrl_n = 1'b0;
      reg_req = 1'b0;
    end
    fork
      begin
        #(((kind & FLAG_CORE) ? 4.0 : 2.0) * ctrl_period);
        rst_core_n = 1'b1;
        rst_ctrl_n = 1'b1;
      end
    join_none
  endtask

  // One four-phase access. A reset of either domain can be placed at a
  // control cycle counted from the request; a control reset ends the access.
  // A placed access waits for an idle port and a control edge clear of the
  // core clock, so that the core cycle that performs it is known.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output real wait_ns,
                        input int reset_at = -1, input logic [7:0] reset_kind = 8'h00,
                        input bit placed = 1'b0, input int probe = -2);
    real start;
    real reset_time;
    int cycle;
    bit acked;
    bit reset_done;
    bit ctrl_reset;
    bit known;
    longint take_edge;
    int unsigned at_take;
    int unsigned at_ack;
    rdata = '0;
    wait_ns = 0.0;
    acked = 0;
    reset_done = (reset_at < 0);
    ctrl_reset = (reset_kind & FLAG_CTRL) != 0;
    reset_time = 0.0;
    acked_after_reset = 0;
    known = 0;
    take_edge = 0;
    at_take = 0;
    at_ack = 0;

    // The counts seen here are those of the edge before, so three idle edges
    // and this one make four before the taking edge.
    if (placed) begin
      do @(posedge clk_ctrl);
      while (!(idle_edges >= 3 && reg_req === 1'b0 && reg_ack === 1'b0 && rst_core_n === 1'b1
               && $realtime + ctrl_period - core_release >= 4.0 * ctrl_period
               && core_edge_distance($realtime + ctrl_period) >= 0.3));
    end else begin
      @(posedge clk_ctrl);
    end
    reg_req <= #1 1'b1;
    reg_write <= #1 write;
    reg_addr <= #1 address;
    reg_wdata <= #1 wdata;
    start = $realtime;
    cycle = 0;
    if (reset_at == 0) begin
      inject_reset(reset_kind, reset_time);
      reset_done = 1;
      if (ctrl_reset) begin
        wait (rst_ctrl_n === 1'b1);
        return;
      end
    end

    forever begin
      @(posedge clk_ctrl);
      cycle++;
      if (cycle == 1) begin
        known = performed_known();
        take_edge = core_cycle;
        at_take = taken_total;
        if (placed && !known) fail($sformatf("access to 0x%03h could not be placed", address));
        if (probe > -2) probe_edge = take_edge + 4 + probe;
      end
      if (cycle > 4000) begin
        fail($sformatf("no acknowledge for access to 0x%03h", address));
        drive_idle();
        return;
      end
      if (!acked && reg_ack) begin
        acked = 1;
        acked_after_reset = reset_time > 0.0;
        rdata = reg_rdata;
        wait_ns = $realtime - start;
        at_ack = taken_total;
        last_progress = core_cycle;
        drive_idle();
      end else if (acked && reg_ack && !write && reg_rdata != rdata) begin
        fail($sformatf("reg_rdata changed while reg_ack is high (0x%03h)", address));
      end else if (acked && !reg_ack && reset_done) begin
        break;
      end
      if (!reset_done && cycle == reset_at) begin
        inject_reset(reset_kind, reset_time);
        reset_done = 1;
        if (ctrl_reset) begin
          wait (rst_ctrl_n === 1'b1);
          return;
        end
      end
    end
    if (!reset_done || rst_core_n !== 1'b1) wait (rst_core_n === 1'b1 && rst_ctrl_n === 1'b1);
    if (address == 12'h00A && reset_at < 0) check_events(write, rdata, known, take_edge, at_take, at_ack);
  endtask

  // A clear and then a read with the sink held, in each of which one record is
  // taken at a core edge counted from the one that performs the access. A
  // second read, with no record taken, shows on which side of each access the
  // record fell. The expected reads are in the low and high halves.
  task automatic events_probe(input int offset, input logic [31:0] wdata, input logic [31:0] expected);
    logic [31:0] first;
    logic [31:0] second;
    real wait_ns;
    longint clear_edge;
    longint read_edge;
    sink_hold = 1;
    await_record();
    access(1'b1, 12'h00A, wdata, first, wait_ns, -1, 8'h00, 1'b1, offset);
    clear_edge = probe_edge;
    await_record();
    access(1'b0, 12'h00A, 32'h0, first, wait_ns, -1, 8'h00, 1'b1, offset);
    read_edge = probe_edge;
    access(1'b0, 12'h00A, 32'h0, second, wait_ns, -1, 8'h00, 1'b1);

    if (taken_after[clear_edge % 4096] - taken_after[(clear_edge - 1) % 4096] != 1)
      fail($sformatf("the record of a clear probe was not taken at core edge %0d", clear_edge));
    if (taken_after[read_edge % 4096] - taken_after[(read_edge - 1) % 4096] != 1)
      fail($sformatf("the record of a read probe was not taken at core edge %0d", read_edge));
    if (first != expected[15:0] || second != expected[31:16])
      fail($sformatf("EVENTS read %0d and %0d around records taken %0d cycles from a clear and a read, expected %0d and %0d",
                     first, second, offset, expected[15:0], expected[31:16]));
    probe_edge = -1;
    sink_hold = 0;
  endtask

  task automatic await_record();
    int cycles;
    cycles = 0;
    while (!(event_valid === 1'b1 && event_ready === 1'b0) && cycles < 20000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles >= 20000) fail("no record waits at the event port for a probe");
  endtask

  // A STATUS read with the event sink held from before the request until the
  // acknowledge. A record that was in flight when IDLE was sampled is then
  // delivered after the acknowledge, sooner than a pass started after the
  // sample can finish a lag (its 64 columns), which the sink check catches.
  task automatic idle_probe(output logic [31:0] rdata);
    longint start;
    int cycle;
    sink_hold = 1;
    idle_window = 0;
    @(posedge clk_ctrl);
    start = core_cycle;
    reg_req <= #1 1'b1;
    reg_write <= #1 1'b0;
    reg_addr <= #1 12'h002;
    reg_wdata <= #1 32'h0;
    cycle = 0;
    while (reg_ack !== 1'b1 && cycle < 4000) begin
      @(posedge clk_ctrl);
      cycle++;
    end
    rdata = reg_rdata;
    if (cycle >= 4000) fail("no acknowledge for a STATUS probe");
    idle_window = rdata[2];
    idle_window_end = start + 64;
    sink_hold = 0;
    last_progress = core_cycle;
    drive_idle();
    while (reg_ack !== 1'b0) @(posedge clk_ctrl);
  endtask

  task automatic plain_reset(input logic [7:0] kind);
    real when;
    @(posedge clk_ctrl);
    inject_reset(kind, when);
    wait (rst_core_n === 1'b1 && rst_ctrl_n === 1'b1);
  endtask

  function automatic int wait_class_index(input int bound_cycles);
    return bound_cycles >= 70 ? 2 : (bound_cycles >= 8 ? 1 : 0);
  endfunction

  task automatic check_wait(input int bound_cycles, input real wait_ns, input logic [11:0] address);
    real limit;
    int index;
    if (bound_cycles == 0) return;
    // The crossing itself is allowed 10 core and 7 control cycles.
    limit = (bound_cycles + 10) * core_period + 7.0 * ctrl_period;
    index = wait_class_index(bound_cycles);
    if (wait_ns > longest_wait[index]) longest_wait[index] = wait_ns;
    wait_counts[index]++;
    if (wait_ns > limit)
      fail($sformatf("access to 0x%03h acknowledged after %0.1f ns, limit %0.1f ns", address, wait_ns, limit));
  endtask

  initial begin
    logic [255:0] op;
    int code;
    logic [7:0] flags;
    int aux;
    int unsigned trigger;
    int unsigned deadline;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] alt;
    int bound_cycles;
    logic [31:0] rdata;
    real wait_ns;
    int rp;
    int hits;
    int tries;
    int received_at_hit;

    longest_wait = '{0.0, 0.0, 0.0};
    wait_counts = '{0, 0, 0};
    drive_idle();

    // power-up reset of both domains
    #200;
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;

    rp = 0;
    forever begin
      op = reg_prog[rp];
      code = int'(op[255:248]);
      flags = op[247:240];
      aux = int'(op[239:224]);
      trigger = op[223:192];
      deadline = op[191:160];
      address = op[139:128];
      data = op[127:96];
      mask = op[95:64];
      alt = op[63:32];
      bound_cycles = int'(op[31:0]);
      if (code == R_END) break;

      // A delayed operation starts a counted number of core cycles after its beat.
      if (flags & FLAG_DELAY) begin
        while (accepted < trigger) @(posedge clk_core);
        repeat (aux) @(posedge clk_core);
      end
      while (accepted < trigger) @(posedge clk_ctrl);
      if (flags & FLAG_HOLD) repeat (24) @(posedge clk_core);

      case (code)
        R_WRITE: begin
          access(1'b1, address, data, rdata, wait_ns);
          check_wait(bound_cycles, wait_ns, address);
        end
        R_READ, R_READ2, R_READ_OUTCOME: begin
          access(1'b0, address, 32'h0, rdata, wait_ns);
          check_wait(bound_cycles, wait_ns, address);
          if (code == R_READ && (rdata & mask) != (data & mask))
            fail($sformatf("read 0x%03h gave %h, expected %h (mask %h)", address, rdata, data, mask));
          if (code == R_READ2 && (rdata & mask) != (data & mask) && (rdata & mask) != (alt & mask))
            fail($sformatf("read 0x%03h gave %h, expected %h or %h (mask %h)", address, rdata, data, alt, mask));
          if (code == R_READ_OUTCOME && (rdata & mask) != ((outcome_after_reset ? data : alt) & mask))
            fail($sformatf("read 0x%03h after a reset in an access gave %h, expected %h (write acknowledged %0s the reset)",
                           address, rdata, outcome_after_reset ? data : alt, outcome_after_reset ? "after" : "before"));
        end
        R_POLL: begin
          hits = 0;
          tries = 0;
          while (hits < aux) begin
            access(1'b0, address, 32'h0, rdata, wait_ns);
            if ((rdata & mask) == (data & mask)) begin
              if (hits == 0) received_at_hit = received;
              hits++;
            end else begin
              hits = 0;
            end
            tries++;
            if (tries > 20000) begin
              fail($sformatf("poll of 0x%03h never gave %h", address, data));
              break;
            end
          end
          // Polls wait for STATUS.IDLE with the stream held, so no record may follow.
          if (received != received_at_hit)
            fail($sformatf("%0d records delivered after STATUS.IDLE read 1", received - received_at_hit));
        end
        R_KLOAD: begin
          for (int i = 0; i < 512; i++) begin
            access(1'b1, 12'h200 + 12'(i), kernel_halves[i], rdata, wait_ns);
            check_wait(70, wait_ns, 12'h200 + 12'(i));
          end
        end
        R_IDLE_PROBE: begin
          idle_probe(rdata);
          idle_probes++;
          if (rdata[2]) idle_hits++;
        end
        R_EVENTS_READ: begin
          access(1'b0, 12'h00A, 32'h0, rdata, wait_ns, -1, 8'h00, 1'b1);
          check_wait(bound_cycles, wait_ns, address);
          if ((rdata & mask) != (data & mask))
            fail($sformatf("EVENTS read %0d, expected %0d", rdata, data));
        end
        R_EVENTS_CLEAR: begin
          if (aux == 0) access(1'b1, 12'h00A, data, rdata, wait_ns, -1, 8'h00, 1'b1);
          else events_probe(aux - 2, data, alt);
        end
        R_RESET: plain_reset(flags);
        R_RESET_ACCESS: begin
          access(1'b1, address, data, rdata, wait_ns, aux, flags);
          outcome_after_reset = acked_after_reset;
          if (flags & FLAG_QUIET) begin
            repeat (24) begin
              @(posedge clk_ctrl);
              if (reg_ack) fail("reg_ack rose after a control reset with no request");
            end
          end
        end
        default: fail($sformatf("bad register command %h at %0d", op, rp));
      endcase

      if (deadline != 32'hffffffff && accepted > deadline)
        fail($sformatf("access %0d to 0x%03h ended after beat %0d, past its window (%0d)", rp, address,
                       accepted, deadline));
      reg_done[rp] = 1;
      rp++;
    end
    regs_done = 1;
    if (idle_probes > 0) $display("STATUS probes: %0d, IDLE read 1 in %0d", idle_probes, idle_hits);
    $display("register program done: %0d operations; longest waits %0.1f ns (control, %0d), %0.1f ns (memory, %0d), %0.1f ns (kernel store, %0d)",
             rp, longest_wait[0], wait_counts[0], longest_wait[1], wait_counts[1], longest_wait[2], wait_counts[2]);
  end

  // END OF RUN AND WATCHDOG
  initial begin
    longint quiet_since;
    logic [31:0] events;
    real wait_ns;
    wait (frames_done && regs_done);
    $display("stimulus done at core cycle %0d: %0d beats taken, %0d records received", core_cycle, accepted, received);
    while (pending_records() > 0) begin
      @(posedge clk_core);
    end
    quiet_since = core_cycle;
    while (core_cycle < quiet_since + 3000) @(posedge clk_core);
    if (segment_kind != 2) fail("the case expects a core reset that never came");
    if (pending_records() != 0) fail("records missing at the end");
    $display("records received %0d, core cycles %0d", received, core_cycle);

    // EVENTS against the model
    access(1'b0, 12'h00A, 32'h0, events, wait_ns, -1, 8'h00, 1'b1);
    if (events != final_events) fail($sformatf("EVENTS reads %0d at the end, the model counts %0d", events, final_events));
    $display("EVENTS %0d at the end; %0d reads and clears checked at their core cycle, %0d within a range",
             events, events_exact, events_ranged);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  always @(posedge clk_core) begin
    if (core_cycle - last_progress > 40000) begin
      $display("watchdog: no beat, record or acknowledge for 40000 cycles; %0d records outstanding", pending_records());
      for (int key = 0; key < 256; key++)
        if (expected[key].size() > 0)
          $display("  beam %0d kernel %0d: next expected %h", key / 16, key % 16, expected[key][0]);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (budget_cycles > 0 && core_cycle > budget_cycles) begin
      $display("watchdog: cycle budget of %0d spent, %0d records outstanding", budget_cycles, pending_records());
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

endmodule
