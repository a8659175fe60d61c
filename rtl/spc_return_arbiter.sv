// Round-robin collection of finished lags from the four slices.
module spc_return_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SLICE RETURNS
  input  logic [3:0]   ret_valid,
  output logic [3:0]   ret_ready,
  input  logic [127:0] ret_value,
  input  logic [3:0]   ret_complete,
  input  logic [15:0]  ret_kernel,
  input  logic [7:0]   ret_set,
  input  logic [23:0]  ret_slot,

  // HOP AND CREDITS
  input  logic [13:0]  hop_current,
  output logic [3:0]   lag_taken,

  // LAGS TO THE DETECTOR
  output logic         lag_valid,
  output logic         lag_complete,
  output logic [3:0]   lag_beam,
  output logic [3:0]   lag_kernel,
  output logic [13:0]  lag_hop,
  output logic [31:0]  lag_value,
  input  logic         lag_ready,
  output logic         busy
);

  localparam int DEPTH = 4;

  logic [1:0]  last;
  logic [3:0]  grant_next;
  logic        room;
  logic        clk_capture;
  logic [1:0]  granted_slice;
  logic [31:0] granted_value;
  logic        granted_complete;
  logic [3:0]  granted_kernel;
  logic [1:0]  granted_set;
  logic [5:0]  granted_slot;

  logic        capture_valid;
  logic [1:0]  capture_slice;
  logic [31:0] capture_value;
  logic        capture_complete;
  logic [3:0]  capture_kernel;
  logic [1:0]  capture_set;
  logic [5:0]  capture_slot;
  logic [5:0]  hop_distance;
  logic [13:0] capture_hop;

  logic [54:0] entry [DEPTH];
  logic [2:0]  count;
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic        pop;

  // GRANT
  // Ready is a register, so a grant is given only with room for the lag that
  // may be taken now and the one the grant may take next.
  assign lag_taken = ret_ready & ret_valid;
  assign room = ({1'b0, count} + {3'd0, capture_valid} + {3'd0, lag_taken != 4'd0} + 4'd1) <= 4'(DEPTH);

  always_comb begin
    logic [1:0] candidate;
    grant_next = 4'd0;
    for (int step = 4; step >= 1; step--) begin
      candidate = last + 2'(step);
      if (ret_valid[candidate]) begin
        grant_next = 4'd0;
        grant_next[candidate] = 1'b1;
      end
    end
    if (!room) begin
      grant_next = 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_ready <= 4'd0;
      last <= 2'd3;
    end else begin
      ret_ready <= grant_next;
      for (int s = 0; s < 4; s++) begin
        if (grant_next[s]) begin
          last <= 2'(s);
        end
      end
    end
  end

  // CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= lag_taken != 4'd0;
    end
  end

  // The capture opens on every grant and selects by it, so the slices' late valid reaches neither the gate nor
  // the select. A grant whose lag is not taken leaves capture_valid low, and what it loaded is not used.
  always_comb begin
    granted_slice = 2'd0;
    granted_value = 32'd0;
    granted_complete = 1'b0;
    granted_kernel = 4'd0;
    granted_set = 2'd0;
    granted_slot = 6'd0;
    for (int s = 0; s < 4; s++) begin
      if (ret_ready[s]) begin
        granted_slice = 2'(s);
        granted_value = ret_value[32*s +: 32];
        granted_complete = ret_complete[s];
        granted_kernel = ret_kernel[4*s +: 4];
        granted_set = ret_set[2*s +: 2];
        granted_slot = ret_slot[6*s +: 6];
      end
    end
  end

  spc_clock_gate u_capture_gate (
    .clk(clk),
    .enable(ret_ready != 4'd0),
    .scan_en(scan_en),
    .clk_gated(clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    capture_slice <= granted_slice;
    capture_value <= granted_value;
    capture_complete <= granted_complete;
    capture_kernel <= granted_kernel;
    capture_set <= granted_set;
    capture_slot <= granted_slot;
  end

  // HOP REBUILD
  // The lag's hop is the latest hop at or before the current one with the same
  // low six bits, as no lag is ever 64 hops behind.
  assign hop_distance = hop_current[5:0] - capture_slot;
  assign capture_hop = hop_current - {8'd0, hop_distance};

  // LAG BUFFER
  assign lag_valid = count != 3'd0;
  assign pop = lag_valid && lag_ready;
  assign {lag_complete, lag_beam, lag_kernel, lag_hop, lag_value} = entry[read_pointer];
  assign busy = capture_valid || lag_valid;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        clk_entry;
    logic [54:0] word;

    spc_clock_gate u_gate (
      .clk(clk),
      .enable(capture_valid && (write_pointer == 2'(e))),
      .scan_en(scan_en),
      .clk_gated(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      word <= {capture_complete, capture_set, capture_slice, capture_kernel, capture_hop, capture_value};
    end

    assign entry[e] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      count <= count + {2'd0, capture_valid} - {2'd0, pop};
      if (capture_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(ret_ready))
    else $error("more than one slice granted");
  assert property (@(posedge clk) disable iff (!rst_n)
    capture_valid |-> (count < 3'(DEPTH)))
    else $error("lag buffer overflow");

endmodule
