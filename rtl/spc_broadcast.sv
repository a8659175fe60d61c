// Frame and flank broadcast to the slices, with frame buffer half selection.
module spc_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // EQUALIZED TOKENS
  input  logic        in_valid,
  input  logic        in_beat,
  input  logic        in_abandon,
  input  logic        in_start,
  input  logic [3:0]  in_beam,
  input  logic [4:0]  in_index,
  input  logic [31:0] in_bins,
  output logic        in_ready,

  // SEQUENCER
  output logic        load_push,
  output logic [1:0]  load_set,
  output logic        load_half,
  input  logic [1:0]  half_release,
  output logic        start_request,
  input  logic        start_done,
  input  logic        flank_write,
  input  logic        flank_half,
  input  logic [31:0] flank_data,

  // SLICE BROADCAST
  output logic [3:0]  bc_frame_we,
  output logic        bc_frame_half,
  output logic [4:0]  bc_frame_beat,
  output logic [31:0] bc_frame_data,
  output logic        bc_flank_we
);

  logic       half_select;
  logic       loading;
  logic [1:0] busy;
  logic       abandon_served;
  logic       start_served;
  logic       need_abandon;
  logic       need_start;
  logic       can_write;
  logic       write_beat;
  logic       set_complete;
  logic       clk_data;

  // TOKEN STEPS
  // A token is taken in order: abandon the set being loaded, wait for the
  // start sequence, then write its beat.
  assign need_abandon = in_abandon && !abandon_served;
  assign need_start = in_start && !start_served;
  assign can_write = loading || !busy[half_select];
  assign write_beat = in_valid && in_beat && !flank_write && !need_abandon && !need_start && can_write;
  assign in_ready = in_valid && !flank_write && !need_abandon && !need_start && (!in_beat || can_write);
  assign set_complete = (in_beam[1:0] == 2'd3) && (in_index == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_select <= 1'b0;
      loading <= 1'b0;
      busy <= 2'b00;
      abandon_served <= 1'b0;
      start_served <= 1'b0;
      start_request <= 1'b0;
      load_push <= 1'b0;
      load_set <= 2'd0;
      load_half <= 1'b0;
    end else begin
      load_push <= 1'b0;

      // half released by the sequencer
      for (int h = 0; h < 2; h++) begin
        if (half_release[h]) begin
          busy[h] <= 1'b0;
        end
      end

      // abandon the partial set
      if (in_valid && need_abandon) begin
        abandon_served <= 1'b1;
        if (loading) begin
          loading <= 1'b0;
          busy[half_select] <= 1'b0;
        end
      end

      // start sequence
      if (in_valid && !need_abandon && need_start) begin
        if (start_done) begin
          start_request <= 1'b0;
          start_served <= 1'b1;
        end else begin
          start_request <= 1'b1;
        end
      end

      // beat write
      if (write_beat) begin
        if (!loading) begin
          loading <= 1'b1;
          busy[half_select] <= 1'b1;
        end
        if (set_complete) begin
          loading <= 1'b0;
          half_select <= !half_select;
          load_push <= 1'b1;
          load_set <= in_beam[3:2];
          load_half <= half_select;
        end
      end

      if (in_ready) begin
        abandon_served <= 1'b0;
        start_served <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_frame_we <= 4'd0;
      bc_frame_half <= 1'b0;
      bc_flank_we <= 1'b0;
    end else begin
      bc_frame_we <= 4'd0;
      bc_flank_we <= flank_write;
      if (write_beat) begin
        bc_frame_we[in_beam[1:0]] <= 1'b1;
        bc_frame_half <= half_select;
      end
    end
  end

  // The gate is also open in reset, since a simulation that starts in reset clears the registers behind it
  // only at a clock edge.
  spc_clock_gate u_data_gate (
    .clk(clk),
    .enable(flank_write || write_beat || !rst_n),
    .scan_en(scan_en),
    .clk_gated(clk_data)
  );

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      bc_frame_beat <= 5'd0;
      bc_frame_data <= 32'd0;
    end else if (flank_write) begin
      bc_frame_beat <= {4'd0, flank_half};
      bc_frame_data <= flank_data;
    end else begin
      bc_frame_beat <= in_index;
      bc_frame_data <= in_bins;
    end
  end

  // HALF RULE
  assert property (@(posedge clk) disable iff (!rst_n)
    write_beat |-> (loading || !busy[half_select]))
    else $error("frame write into a busy half");

endmodule
