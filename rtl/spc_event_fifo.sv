// Event record buffer and the event port registers.
module spc_event_fifo
  import spc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,
  output logic [4:0]  count,
  output logic        empty,

  output logic [63:0] event_data,
  output logic        event_valid,
  input  logic        event_ready
);

  logic [63:0] entry [EVENT_DEPTH];
  logic [63:0] push_held;
  logic [3:0]  read_pointer;
  logic [3:0]  write_pointer;
  logic        load;
  logic [4:0]  count_kept;
  logic [4:0]  count_taken;
  logic        clk_push;
  logic        port_change;
  logic        clk_port;

  // event_ready arrives late, so both counts are formed ahead and it only selects
  assign count_kept = count + {4'd0, push};
  assign count_taken = count_kept - 5'd1;

  // OUTPUT REGISTER LOAD
  assign load = (count != 5'd0) && (!event_valid || event_ready);
  assign empty = (count == 5'd0) && !event_valid;

  // STORAGE
  // Each entry is a latch behind its own clock gate, open in the high phase of the cycle after the push, so
  // the record is held for it. An entry is read no earlier than the cycle after its push.
  spc_clock_gate u_push_gate (
    .clk(clk),
    .enable(push),
    .scan_en(scan_en),
    .clk_gated(clk_push)
  );

  always_ff @(posedge clk_push) begin
    push_held <= push_data;
  end

  for (genvar e = 0; e < EVENT_DEPTH; e++) begin : g_entry
    logic clk_entry;

    spc_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == 4'(e)),
      .scan_en(scan_en),
      .clk_gated(clk_entry)
    );

    always_latch begin
      if (clk_entry) begin
        entry[e] = push_held;
      end
    end
  end

  // POINTERS AND EVENT PORT
  // They change only with a push, a load or a take. The gate is also open in reset, since a simulation that
  // starts in reset clears the registers behind it only at a clock edge.
  assign port_change = push || load || (event_valid && event_ready);

  spc_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_change || !rst_n),
    .scan_en(scan_en),
    .clk_gated(clk_port)
  );

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      event_valid <= 1'b0;
      event_data <= 64'd0;
    end else begin
      count <= load ? count_taken : count_kept;
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 4'd1;
        event_data <= entry[read_pointer];
        event_valid <= 1'b1;
      end else if (event_ready) begin
        event_valid <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (count < 5'(EVENT_DEPTH)))
    else $error("event buffer overflow");

endmodule
