// Return FIFO of finished lags, filled a pass at a time and drained one lag a cycle.
module spc_return_fifo #(
  parameter int GROUP = 4,                  // lags that a pass finishes together
  parameter int WIDTH = 45,
  parameter int DEPTH = 8
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data [GROUP],

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int SLOTS = DEPTH / GROUP;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LANE_BITS = $clog2(GROUP);

  logic [WIDTH-1:0]     stored [SLOTS][GROUP];
  logic [SLOTS-1:0]     slot_full;
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] head_slot;
  logic [LANE_BITS-1:0] head_lane;
  logic                 pop;
  logic                 load;
  logic                 head_done;
  logic                 clk_head;

  // GROUP STORAGE
  // A pass's lags land in one slot at once, through that slot's clock gate.
  for (genvar g = 0; g < SLOTS; g++) begin : g_slot
    logic             clk_slot;
    logic [WIDTH-1:0] lanes [GROUP];

    spc_clock_gate u_gate (
      .clk(clk_core),
      .enable(push && write_slot == SLOT_BITS'(g)),
      .scan_en(scan_en),
      .clk_gated(clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      lanes <= push_data;
    end

    assign stored[g] = lanes;
  end

  // HEAD REGISTER
  assign pop = out_valid && out_ready;
  assign load = (!out_valid || pop) && slot_full[head_slot];
  assign head_done = head_lane == LANE_BITS'(GROUP - 1);

  spc_clock_gate u_head_gate (
    .clk(clk_core),
    .enable(load),
    .scan_en(scan_en),
    .clk_gated(clk_head)
  );

  always_ff @(posedge clk_head) begin
    out_data <= stored[head_slot][head_lane];
  end

  // POINTERS
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      slot_full <= '0;
      write_slot <= '0;
      head_slot <= '0;
      head_lane <= '0;
    end else begin
      out_valid <= load || (out_valid && !pop);
      if (load) begin
        head_lane <= head_done ? '0 : head_lane + 1'b1;
        if (head_done) begin
          head_slot <= head_slot + 1'b1;
        end
      end
      for (int g = 0; g < SLOTS; g++) begin
        if (load && head_done && head_slot == SLOT_BITS'(g)) begin
          slot_full[g] <= 1'b0;
        end else if (push && write_slot == SLOT_BITS'(g)) begin
          slot_full[g] <= 1'b1;
        end
      end
      if (push) begin
        write_slot <= write_slot + 1'b1;
      end
    end
  end

  no_overflow: assert property (@(posedge clk_core) disable iff (!rst_n)
    push |-> !slot_full[write_slot])
    else $error("return FIFO overflow");

endmodule
