// Count of records taken at the event port since the last clear.
module spc_event_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_valid,
  input  logic        event_ready,
  input  logic        clear,
  output logic [31:0] count
);

  logic        taken;
  logic        clear_held;
  logic [31:0] total;
  logic [2:0]  byte_full;  // bytes 0 to 2 of the total read 8'hFF
  logic [3:0]  step;
  logic [31:0] total_stepped;
  logic [2:0]  full_stepped;
  logic        clk_total;

  // event_ready arrives late and would reach every bit of the total, so a take and a clear are held for one
  // cycle before they act, and the count seen adds the held take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      clear_held <= 1'b0;
    end else begin
      taken <= event_valid && event_ready;
      clear_held <= clear;
    end
  end

  // A byte steps when every byte below it reads 8'hFF. Flags held beside the total tell that, so no carry
  // ripples through it.
  assign step[0] = 1'b1;
  assign step[1] = byte_full[0];
  assign step[2] = byte_full[0] && byte_full[1];
  assign step[3] = byte_full[0] && byte_full[1] && byte_full[2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (step[i]) begin
        total_stepped[8*i +: 8] = total[8*i +: 8] + 8'd1;
      end else begin
        total_stepped[8*i +: 8] = total[8*i +: 8];
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (step[i]) begin
        full_stepped[i] = total[8*i +: 8] == 8'hFE;
      end else begin
        full_stepped[i] = byte_full[i];
      end
    end
  end

  // The gate is also open in reset, since a simulation that starts in reset clears the registers behind it
  // only at a clock edge.
  spc_clock_gate u_total_gate (
    .clk(clk),
    .enable(clear_held || taken || !rst_n),
    .scan_en(scan_en),
    .clk_gated(clk_total)
  );

  // A record taken in the clearing cycle is the first one counted after it
  always_ff @(posedge clk_total or negedge rst_n) begin
    if (!rst_n) begin
      total <= 32'd0;
      byte_full <= 3'd0;
    end else if (clear_held) begin
      total <= {31'd0, taken};
      byte_full <= 3'd0;
    end else begin
      total <= total_stepped;
      byte_full <= full_stepped;
    end
  end

  always_comb begin
    if (clear_held) begin
      count = {31'd0, taken};
    end else if (taken) begin
      count = total_stepped;
    end else begin
      count = total;
    end
  end

endmodule
