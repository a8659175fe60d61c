// The event count beside a mutant of it, on the same inputs, with their outputs compared.
module spc_event_count_miter (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic event_valid,
  input logic event_ready,
  input logic clear
);

  logic [31:0] count_original;
  logic [31:0] count_mutant;

  spc_event_count_original u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_valid (event_valid),
    .event_ready (event_ready),
    .clear       (clear),
    .count       (count_original)
  );

  spc_event_count_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_valid (event_valid),
    .event_ready (event_ready),
    .clear       (clear),
    .count       (count_mutant)
  );

  // REGISTERS OF THE COPIES
  // These are left undriven here. The proof's script connects them to the registers inside each copy once the
  // design is flattened, since the reader takes no hierarchical names.
  logic        original_taken;
  logic        mutant_taken;
  logic        original_clear_held;
  logic        mutant_clear_held;
  logic [31:0] original_total;
  logic [31:0] mutant_total;
  logic [2:0]  original_byte_full;
  logic [2:0]  mutant_byte_full;

  // Set by the first clock edge after a reset, from which both copies hold the same clear.
  logic settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  // INPUTS
  initial assume (!rst_n);

  // With scan_en high the gate stays open and the total steps at every edge without a record, so the count has
  // no function to keep in scan shift. The proof holds in functional mode only.
  always @* assume (!scan_en);

  // OUTPUTS
  always @* begin
    count_equal: assert (count_original == count_mutant);
  end

  // INVARIANTS
  // The registers agree but for the held clear, which differs only in reset and until the first edge after it,
  // while the rest reads 0.
  always @* begin
    taken_equal: assert (original_taken == mutant_taken);
    total_equal: assert (original_total == mutant_total);
    flags_equal: assert (original_byte_full == mutant_byte_full);
    if (settled) begin
      clear_equal: assert (original_clear_held == mutant_clear_held);
    end else begin
      reset_state: assert (!original_taken && !original_clear_held && original_total == 32'd0
                           && original_byte_full == 3'd0);
    end
  end

endmodule
