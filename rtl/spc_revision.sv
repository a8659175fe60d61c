// Metal revision wrapper with a low and a high tie cell for every bit.
module spc_revision #(
  parameter logic [7:0] METAL = 8'h00
) (
  output logic [7:0] metal
);

  // Both cells of a bit stay, with the unused output open, so that a change of metal and via layers alone can
  // move the bit to the other cell. The keeps hold the cells and their nets through synthesis.
  for (genvar k = 0; k < 8; k++) begin : g_bit
    (* keep *) logic low;
    (* keep *) logic high;

    (* keep *) sg13g2_tielo u_low (
      .L_LO(low)
    );

    (* keep *) sg13g2_tiehi u_high (
      .L_HI(high)
    );

    if (METAL[k]) begin : g_high
      assign metal[k] = high;
    end else begin : g_low
      assign metal[k] = low;
    end
  end

endmodule
