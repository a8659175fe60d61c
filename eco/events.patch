diff --git a/design.json b/design.json
index cd7b238..3f68166 100644
--- a/design.json
+++ b/design.json
@@ -10,6 +10,7 @@
     "rtl/spc_detector.sv",
     "rtl/spc_sram_256x64.sv",
     "rtl/spc_equalizer.sv",
+    "rtl/spc_event_count.sv",
     "rtl/spc_event_fifo.sv",
     "rtl/spc_flank_reg.sv",
     "rtl/spc_frame_buffer.sv",
@@ -74,7 +75,9 @@
       "+test=enable",
       "+test=resets",
       "+test=waits",
-      "+test=latches"
+      "+test=latches",
+      "+test=events",
+      "+test=event_count"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/spc_model.py b/model/spc_model.py
index ee7fce3..f6afb35 100644
--- a/model/spc_model.py
+++ b/model/spc_model.py
@@ -58,7 +58,9 @@ class UndefinedRead(Exception):
 
 class SpcModel:
     """Driven in stream order with every beat taken and every register access
-    at the point of the stream where it is performed."""
+    at the point of the stream where it is performed. EVENTS is the count of
+    records made since the last clear, which is what the block reads once
+    every record made has been taken."""
 
     def __init__(self):
         self.records = []
@@ -80,6 +82,7 @@ class SpcModel:
         self.acc = [[[0] * SLOTS for _ in range(KERNELS)] for _ in range(BEAMS)]
         self.loading = [[0] * BINS for _ in range(BEAMS)]
         self.pass_writes = []
+        self.events_base = len(self.records)
 
     def _restart(self):
         self.slot_valid = [False] * SLOTS
@@ -240,6 +243,11 @@ class SpcModel:
     def _emit(self, kind, beam, kernel, hop, duration, value):
         self.records.append(make_record(kind, beam, kernel, hop, duration, value))
 
+    def clear_events_in_flight(self):
+        """An EVENTS clear performed while records wait at the port, which
+        leaves the count unknown until the next clear or core reset."""
+        self.events_base = None
+
     # REGISTER PORT
 
     def write(self, address, data):
@@ -275,6 +283,8 @@ class SpcModel:
             base = beam * BINS + 4 * beat + 2 * half
             self.noise[base] = data & MASK16
             self.noise[base + 1] = data >> 16
+        elif address == 0x00A:
+            self.events_base = len(self.records)
         elif 0x800 <= address < 0xA00:
             self._write_state(address - 0x800, data)
 
@@ -299,6 +309,10 @@ class SpcModel:
             return self.regs["flank_hi"]
         if address == 0x009:
             return self.hops_started & 0x3FFF
+        if address == 0x00A:
+            if self.events_base is None:
+                raise UndefinedRead("EVENTS after a clear among records in flight")
+            return (len(self.records) - self.events_base) & MASK32
         if 0x200 <= address < 0x400:
             value = self.kernel_store[address - 0x200]
             if value is None:
diff --git a/rtl/spc_event_count.sv b/rtl/spc_event_count.sv
new file mode 100644
index 0000000..93f05e8
--- /dev/null
+++ b/rtl/spc_event_count.sv
@@ -0,0 +1,79 @@
+// Count of records taken at the event port since the last clear.
+module spc_event_count (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        event_valid,
+  input  logic        event_ready,
+  input  logic        clear,
+  output logic [31:0] count
+);
+
+  logic        taken;
+  logic        clear_held;
+  logic [31:0] total;
+  logic [2:0]  byte_full;  // bytes 0 to 2 of the total read 8'hFF
+  logic [3:0]  step;
+  logic [31:0] total_stepped;
+  logic [2:0]  full_stepped;
+
+  // event_ready arrives late and would reach every bit of the total, so a take and a clear are held for one
+  // cycle before they act, and the count seen adds the held take
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      taken <= 1'b0;
+      clear_held <= 1'b0;
+    end else begin
+      taken <= event_valid && event_ready;
+      clear_held <= clear;
+    end
+  end
+
+  // A byte steps when every byte below it reads 8'hFF. Flags held beside the total tell that, so no carry
+  // ripples through it.
+  assign step[0] = 1'b1;
+  assign step[1] = byte_full[0];
+  assign step[2] = byte_full[0] && byte_full[1];
+  assign step[3] = byte_full[0] && byte_full[1] && byte_full[2];
+
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      if (step[i]) begin
+        total_stepped[8*i +: 8] = total[8*i +: 8] + 8'd1;
+      end else begin
+        total_stepped[8*i +: 8] = total[8*i +: 8];
+      end
+    end
+    for (int i = 0; i < 3; i++) begin
+      if (step[i]) begin
+        full_stepped[i] = total[8*i +: 8] == 8'hFE;
+      end else begin
+        full_stepped[i] = byte_full[i];
+      end
+    end
+  end
+
+  // A record taken in the clearing cycle is the first one counted after it
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      total <= 32'd0;
+      byte_full <= 3'd0;
+    end else if (clear_held) begin
+      total <= {31'd0, taken};
+      byte_full <= 3'd0;
+    end else if (taken) begin
+      total <= total_stepped;
+      byte_full <= full_stepped;
+    end
+  end
+
+  always_comb begin
+    if (clear_held) begin
+      count = {31'd0, taken};
+    end else if (taken) begin
+      count = total_stepped;
+    end else begin
+      count = total;
+    end
+  end
+
+endmodule
diff --git a/rtl/spc_reg_core.sv b/rtl/spc_reg_core.sv
index 867e0c3..f2e7c43 100644
--- a/rtl/spc_reg_core.sv
+++ b/rtl/spc_reg_core.sv
@@ -29,6 +29,10 @@ module spc_reg_core (
   input  logic        idle,
   input  logic [13:0] hops_started,
 
+  // EVENT PORT
+  input  logic        event_valid,
+  input  logic        event_ready,
+
   // MEMORY WINDOWS
   output logic        memory_write,
   output logic [9:0]  memory_addr,
@@ -66,6 +70,10 @@ module spc_reg_core (
   logic [31:0] control_rdata;
   logic        memory_done;
   logic [31:0] memory_rdata;
+  logic        events_clear;
+  logic [31:0] events;
+  logic [31:0] events_read;
+  (* keep *) logic [31:0] read_kept;  // next read value without the count
 
   // REQUEST SYNCHRONIZER
   spc_sync u_request_sync (
@@ -101,6 +109,18 @@ module spc_reg_core (
     end
   end
 
+  // EVENT COUNT
+  assign events_clear = state == DECODE && write && control_space && addr[8:0] == 9'h00A;
+
+  spc_event_count u_event_count (
+    .clk(clk),
+    .rst_n(rst_n),
+    .event_valid(event_valid),
+    .event_ready(event_ready),
+    .clear(events_clear),
+    .count(events)
+  );
+
   // MEMORY COMPLETION
   assign memory_done = kernel_done || noise_done || state_done;
 
@@ -219,12 +239,21 @@ module spc_reg_core (
 
   // READ DATA HOLD
   // No reset, so the value seen by the control side stays stable through a core reset.
-  always_ff @(posedge clk) begin
+  always_comb begin
+    read_kept = read_data;
     if (state == DECODE && !(kernel_space || noise_space || state_space)) begin
-      read_data <= control_rdata;
+      read_kept = control_rdata;
     end else if (state == MEMORY && memory_done) begin
-      read_data <= memory_rdata;
+      read_kept = memory_rdata;
     end
   end
 
+  // Every other choice of the read value is 0 where the count is read, so the count joins it by an OR. The
+  // register's next value without the count keeps its name, and is then that of release 1.0.
+  assign events_read = (state == DECODE && control_space && addr[8:0] == 9'h00A) ? events : 32'd0;
+
+  always_ff @(posedge clk) begin
+    read_data <= read_kept | events_read;
+  end
+
 endmodule
diff --git a/rtl/spc_top.sv b/rtl/spc_top.sv
index ac21c78..55bd8ca 100644
--- a/rtl/spc_top.sv
+++ b/rtl/spc_top.sv
@@ -217,6 +217,8 @@ module spc_top (
     .running(running),
     .idle(idle),
     .hops_started(hops_started),
+    .event_valid(event_valid),
+    .event_ready(event_ready),
     .memory_write(memory_write),
     .memory_addr(memory_addr),
     .memory_wdata(memory_wdata),
diff --git a/tb/spc_tb.sv b/tb/spc_tb.sv
index ab6e71f..8a4f589 100644
--- a/tb/spc_tb.sv
+++ b/tb/spc_tb.sv
@@ -4,10 +4,11 @@ module spc_tb;
 
   // CASE FILES
   string test_name;
+  string case_dir = "tests/cases/";
   logic [63:0]  track_list [0:63];
   logic [63:0]  frame_prog [0:8191];
   logic [255:0] reg_prog [0:8191];
-  logic [63:0]  event_list [0:65535];
+  logic [63:0]  event_list [0:131071];
   logic [31:0]  kernel_halves [0:511];
 
   // CLOCKS
@@ -113,11 +114,13 @@ module spc_tb;
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    $readmemh({"tests/cases/", test_name, ".tracks.hex"}, track_list);
-    $readmemh({"tests/cases/", test_name, ".frames.hex"}, frame_prog);
-    $readmemh({"tests/cases/", test_name, ".regs.hex"}, reg_prog);
-    $readmemh({"tests/cases/", test_name, ".events.hex"}, event_list);
-    $readmemh("tests/cases/kernels.hex", kernel_halves);
+    void'($value$plusargs("cases=%s", case_dir));
+    if (case_dir.getc(case_dir.len() - 1) != "/") case_dir = {case_dir, "/"};
+    $readmemh({case_dir, test_name, ".tracks.hex"}, track_list);
+    $readmemh({case_dir, test_name, ".frames.hex"}, frame_prog);
+    $readmemh({case_dir, test_name, ".regs.hex"}, reg_prog);
+    $readmemh({case_dir, test_name, ".events.hex"}, event_list);
+    $readmemh({case_dir, "kernels.hex"}, kernel_halves);
     seed = track_list[0][31:0];
     track_count = int'(track_list[0][39:32]);
     budget_cycles = longint'(track_list[0][63:48]) * 1000;
@@ -347,6 +350,15 @@ module spc_tb;
   bit sink_hold = 0;
   bit idle_window = 0;
   longint idle_window_end = 0;
+  longint probe_edge = -1;            // core edge at which a held sink takes one record
+
+  // Records taken at the port, kept for every core edge, so that an EVENTS
+  // access can be checked at the core cycle in which it is performed.
+  int unsigned taken_total = 0;
+  int unsigned taken_after [0:4095];
+  int unsigned events_base_low = 0;   // taken_total at the last clear, a range when its cycle is unknown
+  int unsigned events_base_high = 0;
+  logic [31:0] final_events = '0;
 
   function automatic int pending_records();
     int total;
@@ -364,6 +376,7 @@ module spc_tb;
       event_pointer++;
       if (word[63:62] == 2'd3) begin
         segment_kind = int'(word[3:0]);
+        final_events = word[47:16];
         break;
       end
       if (word[63:62] == 2'd0) begin
@@ -425,12 +438,17 @@ module spc_tb;
                          event_data, idle_window_end - core_cycle));
         check_record(event_data);
         last_progress = core_cycle;
+        taken_total++;
       end
       held_valid = event_valid && !event_ready;
       held_data = event_data;
+    end else begin
+      events_base_low = taken_total;
+      events_base_high = taken_total;
     end
+    taken_after[(core_cycle + 1) % 4096] = taken_total;
 
-    if (sink_hold) event_ready <= #0.5 1'b0;
+    if (sink_hold) event_ready <= #0.5 (core_cycle + 2 == probe_edge);
     else case (sink_mode)
       SINK_RANDOM: event_ready <= #0.5 ($urandom % 100) < sink_first;
       SINK_HOLDOFF: begin
@@ -477,6 +495,72 @@ module spc_tb;
     if (reg_ack !== 1'b0) fail("reg_ack still high when a control reset ends");
   end
 
+  // REGISTER PORT TIMING
+  int idle_edges = 0;                 // control edges in a row with reg_req and reg_ack low
+  real core_rise = 0.0;
+  real core_rise_before = 0.0;
+  real core_release = 0.0;
+
+  always @(posedge clk_ctrl)
+    idle_edges <= (reg_req === 1'b0 && reg_ack === 1'b0 && rst_ctrl_n) ? idle_edges + 1 : 0;
+
+  always @(posedge clk_core) begin
+    core_rise_before = core_rise;
+    core_rise = $realtime;
+  end
+
+  always @(posedge rst_core_n) core_release = $realtime;
+
+  function automatic real core_edge_distance(input real when);
+    real period;
+    real phase;
+    period = core_rise - core_rise_before;
+    phase = when - core_rise;
+    while (phase >= period) phase -= period;
+    return (phase < period - phase) ? phase : period - phase;
+  endfunction
+
+  // An access is performed in the core cycle ending with the fourth core edge
+  // after the control edge that takes it, when the port and the core domain
+  // have been idle and out of reset for four control cycles. That edge is
+  // known only where no core edge lies within 0.2 ns of the control edge.
+  function automatic bit performed_known();
+    return idle_edges >= 4 && rst_core_n === 1'b1 && $realtime - core_release >= 4.0 * ctrl_period
+           && core_edge_distance($realtime) >= 0.2;
+  endfunction
+
+  // EVENTS CHECK
+  int events_exact = 0;
+  int events_ranged = 0;
+
+  task automatic check_events(input bit write, input logic [31:0] rdata, input bit known, input longint taken_edge,
+                              input int unsigned at_take, input int unsigned at_ack);
+    int unsigned low;
+    int unsigned high;
+    int unsigned least;
+    int unsigned most;
+    if (known) begin
+      low = taken_after[(taken_edge + 3) % 4096];
+      high = low;
+      events_exact++;
+    end else begin
+      low = at_take;
+      high = at_ack;
+      events_ranged++;
+    end
+    if (write) begin
+      events_base_low = low;
+      events_base_high = high;
+      return;
+    end
+    least = low - events_base_high;
+    most = high - events_base_low;
+    if (rdata - least > most - least) begin
+      if (least == most) fail($sformatf("EVENTS read %0d, the port took %0d records since the clear", rdata, least));
+      else fail($sformatf("EVENTS read %0d, the port took %0d to %0d records since the clear", rdata, least, most));
+    end
+  endtask
+
   // REGISTER MASTER
   localparam int R_END = 0;
   localparam int R_WRITE = 1;
@@ -488,6 +572,8 @@ module spc_tb;
   localparam int R_RESET_ACCESS = 7;
   localparam int R_READ_OUTCOME = 8;
   localparam int R_IDLE_PROBE = 9;
+  localparam int R_EVENTS_READ = 10;
+  localparam int R_EVENTS_CLEAR = 11;
 
   localparam logic [7:0] FLAG_CORE = 8'h01;
   localparam logic [7:0] FLAG_CTRL = 8'h02;
@@ -532,15 +618,22 @@ module spc_tb;
 
   // One four-phase access. A reset of either domain can be placed at a
   // control cycle counted from the request; a control reset ends the access.
+  // A placed access waits for an idle port and a control edge clear of the
+  // core clock, so that the core cycle that performs it is known.
   task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                         output logic [31:0] rdata, output real wait_ns,
-                        input int reset_at = -1, input logic [7:0] reset_kind = 8'h00);
+                        input int reset_at = -1, input logic [7:0] reset_kind = 8'h00,
+                        input bit placed = 1'b0, input int probe = -2);
     real start;
     real reset_time;
     int cycle;
     bit acked;
     bit reset_done;
     bit ctrl_reset;
+    bit known;
+    longint take_edge;
+    int unsigned at_take;
+    int unsigned at_ack;
     rdata = '0;
     wait_ns = 0.0;
     acked = 0;
@@ -548,8 +641,21 @@ module spc_tb;
     ctrl_reset = (reset_kind & FLAG_CTRL) != 0;
     reset_time = 0.0;
     acked_after_reset = 0;
-
-    @(posedge clk_ctrl);
+    known = 0;
+    take_edge = 0;
+    at_take = 0;
+    at_ack = 0;
+
+    // The counts seen here are those of the edge before, so three idle edges
+    // and this one make four before the taking edge.
+    if (placed) begin
+      do @(posedge clk_ctrl);
+      while (!(idle_edges >= 3 && reg_req === 1'b0 && reg_ack === 1'b0 && rst_core_n === 1'b1
+               && $realtime + ctrl_period - core_release >= 4.0 * ctrl_period
+               && core_edge_distance($realtime + ctrl_period) >= 0.3));
+    end else begin
+      @(posedge clk_ctrl);
+    end
     reg_req <= #1 1'b1;
     reg_write <= #1 write;
     reg_addr <= #1 address;
@@ -568,6 +674,13 @@ module spc_tb;
     forever begin
       @(posedge clk_ctrl);
       cycle++;
+      if (cycle == 1) begin
+        known = performed_known();
+        take_edge = core_cycle;
+        at_take = taken_total;
+        if (placed && !known) fail($sformatf("access to 0x%03h could not be placed", address));
+        if (probe > -2) probe_edge = take_edge + 4 + probe;
+      end
       if (cycle > 4000) begin
         fail($sformatf("no acknowledge for access to 0x%03h", address));
         drive_idle();
@@ -578,6 +691,7 @@ module spc_tb;
         acked_after_reset = reset_time > 0.0;
         rdata = reg_rdata;
         wait_ns = $realtime - start;
+        at_ack = taken_total;
         last_progress = core_cycle;
         drive_idle();
       end else if (acked && reg_ack && !write && reg_rdata != rdata) begin
@@ -595,6 +709,47 @@ module spc_tb;
       end
     end
     if (!reset_done || rst_core_n !== 1'b1) wait (rst_core_n === 1'b1 && rst_ctrl_n === 1'b1);
+    if (address == 12'h00A && reset_at < 0) check_events(write, rdata, known, take_edge, at_take, at_ack);
+  endtask
+
+  // A clear and then a read with the sink held, in each of which one record is
+  // taken at a core edge counted from the one that performs the access. A
+  // second read, with no record taken, shows on which side of each access the
+  // record fell. The expected reads are in the low and high halves.
+  task automatic events_probe(input int offset, input logic [31:0] wdata, input logic [31:0] expected);
+    logic [31:0] first;
+    logic [31:0] second;
+    real wait_ns;
+    longint clear_edge;
+    longint read_edge;
+    sink_hold = 1;
+    await_record();
+    access(1'b1, 12'h00A, wdata, first, wait_ns, -1, 8'h00, 1'b1, offset);
+    clear_edge = probe_edge;
+    await_record();
+    access(1'b0, 12'h00A, 32'h0, first, wait_ns, -1, 8'h00, 1'b1, offset);
+    read_edge = probe_edge;
+    access(1'b0, 12'h00A, 32'h0, second, wait_ns, -1, 8'h00, 1'b1);
+
+    if (taken_after[clear_edge % 4096] - taken_after[(clear_edge - 1) % 4096] != 1)
+      fail($sformatf("the record of a clear probe was not taken at core edge %0d", clear_edge));
+    if (taken_after[read_edge % 4096] - taken_after[(read_edge - 1) % 4096] != 1)
+      fail($sformatf("the record of a read probe was not taken at core edge %0d", read_edge));
+    if (first != expected[15:0] || second != expected[31:16])
+      fail($sformatf("EVENTS read %0d and %0d around records taken %0d cycles from a clear and a read, expected %0d and %0d",
+                     first, second, offset, expected[15:0], expected[31:16]));
+    probe_edge = -1;
+    sink_hold = 0;
+  endtask
+
+  task automatic await_record();
+    int cycles;
+    cycles = 0;
+    while (!(event_valid === 1'b1 && event_ready === 1'b0) && cycles < 20000) begin
+      @(posedge clk_core);
+      cycles++;
+    end
+    if (cycles >= 20000) fail("no record waits at the event port for a probe");
   endtask
 
   // A STATUS read with the event sink held from before the request until the
@@ -750,6 +905,16 @@ module spc_tb;
           idle_probes++;
           if (rdata[2]) idle_hits++;
         end
+        R_EVENTS_READ: begin
+          access(1'b0, 12'h00A, 32'h0, rdata, wait_ns, -1, 8'h00, 1'b1);
+          check_wait(bound_cycles, wait_ns, address);
+          if ((rdata & mask) != (data & mask))
+            fail($sformatf("EVENTS read %0d, expected %0d", rdata, data));
+        end
+        R_EVENTS_CLEAR: begin
+          if (aux == 0) access(1'b1, 12'h00A, data, rdata, wait_ns, -1, 8'h00, 1'b1);
+          else events_probe(aux - 2, data, alt);
+        end
         R_RESET: plain_reset(flags);
         R_RESET_ACCESS: begin
           access(1'b1, address, data, rdata, wait_ns, aux, flags);
@@ -779,6 +944,8 @@ module spc_tb;
   // END OF RUN AND WATCHDOG
   initial begin
     longint quiet_since;
+    logic [31:0] events;
+    real wait_ns;
     wait (frames_done && regs_done);
     $display("stimulus done at core cycle %0d: %0d beats taken, %0d records received", core_cycle, accepted, received);
     while (pending_records() > 0) begin
@@ -789,6 +956,12 @@ module spc_tb;
     if (segment_kind != 2) fail("the case expects a core reset that never came");
     if (pending_records() != 0) fail("records missing at the end");
     $display("records received %0d, core cycles %0d", received, core_cycle);
+
+    // EVENTS against the model
+    access(1'b0, 12'h00A, 32'h0, events, wait_ns, -1, 8'h00, 1'b1);
+    if (events != final_events) fail($sformatf("EVENTS reads %0d at the end, the model counts %0d", events, final_events));
+    $display("EVENTS %0d at the end; %0d reads and clears checked at their core cycle, %0d within a range",
+             events, events_exact, events_ranged);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
diff --git a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
index ce09c4b..91ecf52 100644
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -158,6 +158,9 @@ module xcheck_tb;
     access(1'b1, 12'h004, 32'h0000_1234, value);
     access(1'b0, 12'h004, 32'd0, value);
     if (value !== 32'h0000_1234) fail($sformatf("THR_ON reads %h after writing 00001234", value));
+    access(1'b0, 12'h00A, 32'd0, value);
+    if ($isunknown(value)) fail($sformatf("EVENTS reads %b", value));
+    else if (value !== 32'd0) fail($sformatf("EVENTS reads %h with no record taken", value));
 
     repeat (64) @(posedge clk_core);
 
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 6fe1508..dea2aa5 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -3,7 +3,7 @@ Testbench cases
 
 The testbench's case files (``*.hex``) are generated by ``tests/gen_cases.py`` from the reference model in ``model/`` and must not be edited by hand. Run ``python3 tests/gen_cases.py`` from the repository root after a change to the model or to a case, and commit the result.
 
-Each case ``NAME`` of the testbench (``+test=NAME``) has four files, read with ``$readmemh``:
+Each case ``NAME`` of the testbench (``+test=NAME``) has four files, read with ``$readmemh`` from ``tests/cases/`` or from the folder given by ``+cases=DIR``:
 
 .. list-table::
    :header-rows: 1
@@ -22,10 +22,12 @@ Each case ``NAME`` of the testbench (``+test=NAME``) has four files, read with `
      - register program: operation, flags, the beat count that releases it and the last beat by which it must end, address, data or expected data, mask, second allowed value, and the core wait that the specification allows
    * - ``NAME.events.hex``
      - 64 bits
-     - expected event records in the order the model makes them, with a marker word (type 3) that ends each stretch between core resets
+     - expected event records in the order the model makes them, with a marker word (type 3) that ends each stretch between core resets. The last marker holds the model's ``EVENTS`` count at the end in bits 47:16
 
 ``kernels.hex`` holds the kernel store contents that every case loads, one 32-bit half a line in register address order.
 
+The testbench counts the records taken at the event port itself. Every read of ``EVENTS`` is checked against that count, at the core cycle in which the read is performed where the port was idle beforehand, and otherwise between the counts at the request and at the acknowledge. The ``events`` case places its reads and clears that way, and takes one record a cycle before, in and after the cycle of a clear.
+
 The frame contents are not stored. The testbench and the generator compute every bin from the seed, the stream hop, the beam and the beat with the same integer hash, and add the tracks on top.
 
 Faulty inputs
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 1ed373e..d18837b 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -20,7 +20,7 @@ SINK_READY, SINK_RANDOM, SINK_HOLDOFF = range(3)
 
 # REGISTER PROGRAM OPCODES
 (R_END, R_WRITE, R_READ, R_READ2, R_POLL, R_KLOAD, R_RESET, R_RESET_ACCESS,
- R_READ_OUTCOME, R_IDLE_PROBE) = range(10)
+ R_READ_OUTCOME, R_IDLE_PROBE, R_EVENTS_READ, R_EVENTS_CLEAR) = range(12)
 FLAG_CORE = 0x01
 FLAG_CTRL = 0x02
 FLAG_QUIET = 0x04
@@ -29,6 +29,7 @@ FLAG_HOLD = 0x80
 NO_DEADLINE = M32
 
 # EVENT FILE MARKERS
+# The end marker also carries the model's EVENTS count in bits 47:16.
 MARK_CUT = (3 << 62) | 1
 MARK_END = (3 << 62) | 2
 
@@ -257,6 +258,39 @@ class Case:
         self.poll(0x002, 4, 4)
         self.cycles += 600
 
+    def events_read(self, expected=None, hold=False, **kw):
+        """Reads EVENTS from a port idle for four control cycles, so that the
+        bench knows the core cycle in which it is performed and checks it
+        against its own count. An expected value is checked as well."""
+        mask = M32 if expected is not None else 0
+        index = self.op(R_EVENTS_READ, 0x00A, expected or 0, mask=mask,
+                        flags=FLAG_HOLD if hold else 0, **kw)
+        if hold:
+            self.wait_reg(index)
+        return index
+
+    def events_clear(self, data, probe=None, drained=False, hold=False):
+        """Clears EVENTS from an idle port. A probe holds the event port, and
+        lets one record be taken in the given core cycle from the one that
+        performs the clear, then one more in the same place around a read, and
+        reads again. Without drained, records may be in flight, and the model
+        no longer knows the count."""
+        # A record taken in the clearing cycle or later is counted after the
+        # clear, and a read counts only the records taken before its cycle.
+        cleared = 0 if probe is None or probe < 0 else 1
+        first = cleared + (1 if probe is not None and probe < 0 else 0)
+        expected = first | ((cleared + 1) << 16)
+        aux = 0 if probe is None else probe + 2
+        index = self.op(R_EVENTS_CLEAR, 0x00A, data, alt=expected, aux=aux,
+                        flags=FLAG_HOLD if hold else 0)
+        if drained:
+            self.model.write(0x00A, data)
+        else:
+            self.model.clear_events_in_flight()
+        if hold:
+            self.wait_reg(index)
+        return index
+
     def kernel_load(self, table=None):
         table = table or KERNEL_TABLE
         index = self.op(R_KLOAD, bound=False)
@@ -297,7 +331,7 @@ class Case:
         for address in (0x001, 0x003, 0x004, 0x005, 0x006, 0x007, 0x008, 0x009):
             self.read(address)
         self.read(0x002, self.model.status_bits(idle=True))
-        self.read(0x00A, 0)
+        self.read(0x00A)
         self.read(0xA00, 0)
         self.read(0xFFF, 0)
 
@@ -334,7 +368,7 @@ class Case:
         self.regs.append(R_END << 224)
         self.frames.append(F_END << 60)
         self.events.extend(self.model.records[self.segment_start:])
-        self.events.append(MARK_END)
+        self.events.append(MARK_END | (self.model.read(0x00A) << 16))
 
     def write_files(self):
         os.makedirs(CASE_DIR, exist_ok=True)
@@ -977,6 +1011,125 @@ def case_latches():
     return case
 
 
+def case_events():
+    rng = random.Random(99)
+    case = Case("events", 0xA00A, sweep_tracks(rng, 8, 0, 10))
+    power_up(case)
+
+    # Every complete lag makes a record, 256 a hop from hop 63 on.
+    for address, data in every_lag_recorded():
+        case.write(address, data)
+    case.enable()
+    case.sink(SINK_READY)
+    case.hops(0, 63)
+
+    # reads and clears while records flow, the sink toggling
+    case.sink(SINK_RANDOM, 45)
+    for hop in range(63, 66):
+        for index in (70, 200, 330, 460):
+            case.run_to(hop, index)
+            case.events_read()
+            case.read(0x000)
+            case.read(0x00A, 0, mask=0)
+        case.run_to(hop, 500)
+        case.events_clear(rng.randrange(1 << 32))
+        case.events_read()
+
+    # the same with the sink held low in stretches
+    case.sink(SINK_HOLDOFF, 1800, 250)
+    for hop in range(66, 69):
+        for index in (40, 150, 260, 370, 480):
+            case.run_to(hop, index)
+            case.events_read()
+            case.read(0x00A, 0, mask=0)
+        case.events_clear(rng.randrange(1 << 32))
+        case.events_read()
+    case.expect_stall()
+
+    # one record taken a cycle before, in and after the cycle of a clear, and then of a read
+    case.sink(SINK_RANDOM, 45)
+    for hop in range(69, 71):
+        for index, probe in zip((60, 230, 400), (-1, 0, 1)):
+            case.run_to(hop, index)
+            case.events_clear(rng.randrange(1 << 32), probe=probe, hold=True)
+            case.events_read()
+
+    # a clear with every record taken, then writes to its aliases in the memory windows and the unmapped space
+    case.sink(SINK_READY)
+    case.run_to(71, 0)
+    case.wait_idle()
+    case.events_clear(M32, drained=True, hold=True)
+    case.events_read(0, hold=True)
+    case.hops(71, 2)
+    case.wait_idle()
+    case.events_read(case.model.read(0x00A), hold=True)
+    # The control space aliases are 0x00A with one address bit inverted. Of
+    # them, STATUS and FLANK_HI are written with values that change nothing.
+    aliases = [0x00A ^ (1 << bit) for bit in range(9) if 0x00A ^ (1 << bit) not in (0x002, 0x008)]
+    for address in (0x20A, 0x40A, 0x60A, 0x80A):
+        case.write(address, case.model.read(address), hold=True)
+    for address in [0xA0A, 0xC0A, 0xE0A, 0x1FF] + aliases:
+        case.write(address, rng.randrange(1 << 32), hold=True)
+    case.write(0x002, 0, hold=True)
+    case.write(0x008, case.model.read(0x008), hold=True)
+    for address in [0x1FF] + aliases:
+        case.read(address)
+    case.events_read(case.model.read(0x00A), hold=True)
+
+    # kept over a control reset, a restart after a framing error and a start
+    case.reset(ctrl=True, hold=True)
+    case.events_read(case.model.read(0x00A), hold=True)
+    case.run_to(73, 9 * 32 + 7)
+    case.cursor = (74, 0)
+    case.run_to(74, 64)
+    case.wait_idle()
+    case.read(0x002, 1, mask=1)
+    case.events_read(case.model.read(0x00A), hold=True)
+    case.write(0x001, 0, hold=True)
+    case.run_to(75, 0)
+    case.wait_idle()
+    case.events_read(case.model.read(0x00A), hold=True)
+    case.enable()
+    case.events_read(case.model.read(0x00A), hold=True)
+
+    # cleared by a core reset alone in mid-traffic
+    case.sink(SINK_RANDOM, 50)
+    case.hops(75, 1)
+    case.run_to(76, 200)
+    case.reset(core=True)
+    case.check_reset_values(first_cycle=True)
+    case.events_read(0)
+    case.finish()
+    return case
+
+
+def case_event_count():
+    case = Case("event_count", 0xB00B, [])
+    power_up(case)
+
+    # With every complete lag recorded and no clear, the count passes 2^16
+    # in the last hops, so its low two bytes carry into the third.
+    for address, data in every_lag_recorded():
+        case.write(address, data)
+    case.enable()
+    case.sink(SINK_READY)
+    case.hops(0, 63)
+    for hop in range(63, 316, 23):
+        case.hops(hop, 23)
+        case.events_read()
+
+    # reads every 64 beats while the count runs from 0xFE00 past 0x10100
+    for hop in range(316, 323):
+        for index in range(0, HOP_BEATS, 64):
+            case.run_to(hop, index)
+            case.events_read()
+    case.run_to(323, 0)
+    case.wait_idle()
+    case.events_read(case.model.read(0x00A), hold=True)
+    case.finish()
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "backpressure": case_backpressure,
@@ -987,6 +1140,8 @@ CASES = {
     "waits": case_waits,
     "resets": case_resets,
     "latches": case_latches,
+    "events": case_events,
+    "event_count": case_event_count,
 }
 
 
