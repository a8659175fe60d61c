// Slot-valid flags: a slot counts once its column 0 has been written since the last clear.
module spc_slot_valid (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        pass_start,
  input  logic [5:0]  pass_slot,
  output logic [63:0] flags
);

  logic [63:0] cleared;
  logic [63:0] started;
  logic        clk_flags;

  // A start in the clear cycle belongs to the new run, so its flag survives the clear. The pass fields have
  // no reset, so the slot is decoded only under a start: a four-state simulation reads a shift by an unknown
  // slot as unknown, even of zero.
  assign cleared = clear ? '0 : flags;
  assign started = pass_start ? 64'd1 << pass_slot : 64'd0;

  spc_clock_gate u_gate (
    .clk(clk_core),
    .enable(clear || pass_start),
    .scan_en(scan_en),
    .clk_gated(clk_flags)
  );

  always_ff @(posedge clk_flags or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= cleared | started;
    end
  end

endmodule
