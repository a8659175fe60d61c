// Noise equalizer with two estimate banks updated in place.
module spc_equalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cycle_bit,
  input  logic [2:0]  alpha,
  input  logic [2:0]  shift,

  // TOKENS IN
  input  logic        token_valid,
  input  logic        token_beat,
  input  logic        token_abandon,
  input  logic        token_start,
  input  logic        token_seed_clear,
  input  logic [3:0]  token_beam,
  input  logic [4:0]  token_index,
  input  logic [63:0] token_data,
  output logic        token_ready,

  // EQUALIZED TOKENS OUT
  output logic        out_valid,
  output logic        out_beat,
  output logic        out_abandon,
  output logic        out_start,
  output logic [3:0]  out_beam,
  output logic [4:0]  out_index,
  output logic [31:0] out_bins,
  input  logic        out_ready,

  // REGISTER ACCESS
  input  logic        access_request,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata
);

  localparam int OUT_DEPTH = 5;

  logic        clk_unit;
  logic        unit_enable;

  // issue
  logic        issue_bank;
  logic [7:0]  issue_word;
  logic        hazard;
  logic        room;
  logic        issue;
  logic        estimate_used;
  logic        issue_read;

  // stage 1: read in flight
  logic        clk_s1;
  logic        s1_valid;
  logic        s1_read;
  logic        s1_beat;
  logic        s1_abandon;
  logic        s1_start;
  logic        s1_seed_clear;
  logic        s1_bank;
  logic [7:0]  s1_word;
  logic [3:0]  s1_beam;
  logic [4:0]  s1_index;
  logic [63:0] s1_data;
  logic [2:0]  s1_alpha;
  logic [2:0]  s1_shift;

  // stage 2: capture and arithmetic
  logic        clk_s2;
  logic        s2_valid;
  logic        s2_beat;
  logic        s2_abandon;
  logic        s2_start;
  logic        s2_seed_clear;
  logic        s2_bank;
  logic [7:0]  s2_word;
  logic [3:0]  s2_beam;
  logic [4:0]  s2_index;
  logic [63:0] s2_data;
  logic [2:0]  s2_alpha;
  logic [2:0]  s2_shift;
  logic [63:0] capture [2];
  logic [63:0] estimate;
  logic [3:0]  s2_lane_bank;
  logic [63:0] estimate_next;
  logic [31:0] bins_next;
  logic [15:0] seeded;
  logic        beam_seeded;

  // stage 3: write-back
  logic        clk_s3;
  logic        s3_valid;
  logic        s3_beat;
  logic        s3_abandon;
  logic        s3_start;
  logic        s3_bank;
  logic [7:0]  s3_word;
  logic [3:0]  s3_beam;
  logic [4:0]  s3_index;
  logic [63:0] s3_estimate;
  logic [31:0] s3_bins;

  // register access
  logic [1:0]  access_state;
  logic        access_go;
  logic        access_bank;
  logic [7:0]  access_word;
  logic [63:0] access_mask;

  // memories
  logic        bank_enable [2];
  logic        bank_write [2];
  logic        bank_read [2];
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_wdata [2];
  logic [63:0] bank_wmask [2];
  logic [63:0] bank_rdata [2];

  // output buffer
  logic [43:0] out_entry [OUT_DEPTH];
  logic [43:0] out_head;
  logic [2:0]  out_count;
  logic [2:0]  out_read;
  logic [2:0]  out_write;
  logic        out_pop;

  // CLOCK GATE
  assign unit_enable = token_valid || s1_valid || s2_valid || s3_valid
                    || (out_count != 3'd0) || access_request || (access_state != 2'd0);

  spc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_enable),
    .scan_en(scan_en),
    .clk_gated(clk_unit)
  );

  // ISSUE
  // Beat i of beam b is word {b, i[4:1]} of bank i[0]. A bank is read only in
  // cycles of its own parity, so its write-back three cycles later never meets a read.
  assign issue_bank = token_index[0];
  assign issue_word = {token_beam, token_index[4:1]};

  // After a framing error beat 0 may follow its own word two beats later
  assign hazard = s2_valid && s2_beat && (s2_bank == issue_bank) && (s2_word == issue_word);

  assign room = ({1'b0, out_count} + {3'd0, s1_valid} + {3'd0, s2_valid} + {3'd0, s3_valid})
                < 4'(OUT_DEPTH);

  assign issue = token_valid && room && !access_request
              && (!token_beat || ((cycle_bit == issue_bank) && !hazard));
  assign token_ready = issue;

  // A beat of a beam that is not seeded does not use its estimate, so the bank is not read for it. A beat 31 of
  // the same beam still in stage 1 or 2 may seed the beam before this beat gets there, and counts as seeded.
  assign estimate_used = seeded[token_beam]
                      || (s1_valid && s1_beat && (s1_index == 5'd31) && (s1_beam == token_beam))
                      || (s2_valid && s2_beat && (s2_index == 5'd31) && (s2_beam == token_beam));
  assign issue_read = issue && token_beat && estimate_used;

  // REGISTER ACCESS
  // The request holds back new beats and waits for every write-back in flight.
  assign access_bank = access_addr[1];
  assign access_word = {access_addr[9:6], access_addr[5:2]};
  assign access_mask = access_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign access_go = access_request && (access_state == 2'd0)
                  && !s1_valid && !s2_valid && !s3_valid;
  assign access_done = access_state == 2'd2;
  assign access_rdata = access_addr[0] ? capture[access_bank][63:32] : capture[access_bank][31:0];

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= 2'd0;
    end else if (access_go) begin
      access_state <= 2'd1;
    end else if (access_state == 2'd1) begin
      access_state <= 2'd2;
    end else if (access_state == 2'd2) begin
      access_state <= 2'd0;
    end
  end

  // NOISE BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_comb begin
      bank_write[b] = (s3_valid && s3_beat && (s3_bank == 1'(b)))
                   || (access_go && access_write && (access_bank == 1'(b)));
      bank_read[b] = (issue_read && (issue_bank == 1'(b)))
                  || (access_go && !access_write && (access_bank == 1'(b)));
      bank_enable[b] = bank_write[b] || bank_read[b];
      if (s3_valid && s3_beat && (s3_bank == 1'(b))) begin
        bank_addr[b] = s3_word;
        bank_wdata[b] = s3_estimate;
        bank_wmask[b] = {64{1'b1}};
      end else if (access_go) begin
        bank_addr[b] = access_word;
        bank_wdata[b] = {access_wdata, access_wdata};
        bank_wmask[b] = access_mask;
      end else begin
        bank_addr[b] = issue_word;
        bank_wdata[b] = s3_estimate;
        bank_wmask[b] = {64{1'b1}};
      end
    end

    spc_sram_256x64 u_bank (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .read(bank_read[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b]),
      .wmask(bank_wmask[b]),
      .rdata(bank_rdata[b])
    );

    // the capture loads only in the cycle after a read of its bank or a register access to it
    logic        clk_capture;
    logic [63:0] word;

    spc_clock_gate u_capture_gate (
      .clk(clk),
      .enable((s1_valid && s1_read && (s1_bank == 1'(b))) || ((access_state == 2'd1) && (access_bank == 1'(b)))),
      .scan_en(scan_en),
      .clk_gated(clk_capture)
    );

    always_ff @(posedge clk_capture) begin
      word <= bank_rdata[b];
    end

    assign capture[b] = word;
  end

  // PIPELINE
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // Each stage loads only when a token enters it.
  spc_clock_gate u_s1_gate (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .clk_gated(clk_s1)
  );

  spc_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .clk_gated(clk_s2)
  );

  spc_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .scan_en(scan_en),
    .clk_gated(clk_s3)
  );

  always_ff @(posedge clk_s1) begin
    s1_beat <= token_beat;
    s1_read <= issue_read;
    s1_abandon <= token_abandon;
    s1_start <= token_start;
    s1_seed_clear <= token_seed_clear;
    s1_bank <= issue_bank;
    s1_word <= issue_word;
    s1_beam <= token_beam;
    s1_index <= token_index;
    s1_data <= token_data;
    s1_alpha <= alpha;
    s1_shift <= shift;
  end

  always_ff @(posedge clk_s2) begin
    s2_beat <= s1_beat;
    s2_abandon <= s1_abandon;
    s2_start <= s1_start;
    s2_seed_clear <= s1_seed_clear;
    s2_bank <= s1_bank;
    s2_lane_bank <= {4{s1_bank}};
    s2_word <= s1_word;
    s2_beam <= s1_beam;
    s2_index <= s1_index;
    s2_data <= s1_data;
    s2_alpha <= s1_alpha;
    s2_shift <= s1_shift;
  end

  always_ff @(posedge clk_s3) begin
    s3_beat <= s2_beat;
    s3_abandon <= s2_abandon;
    s3_start <= s2_start;
    s3_bank <= s2_bank;
    s3_word <= s2_word;
    s3_beam <= s2_beam;
    s3_index <= s2_index;
    s3_estimate <= estimate_next;
    s3_bins <= bins_next;
  end

  // ARITHMETIC
  // the bank select drives 64 multiplexers, so each 16-bit lane gets its own copy
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      estimate[16*k +: 16] = s2_lane_bank[k] ? capture[1][16*k +: 16] : capture[0][16*k +: 16];
    end
  end
  assign beam_seeded = seeded[s2_beam];

  always_comb begin
    logic        [15:0] sample;
    logic        [15:0] noise;
    logic signed [16:0] difference;
    logic signed [16:0] scaled;
    logic signed [16:0] step;
    for (int k = 0; k < 4; k++) begin
      sample = s2_data[16*k +: 16];
      noise = estimate[16*k +: 16];
      difference = $signed({1'b0, sample}) - $signed({1'b0, noise});
      scaled = difference >>> s2_shift;
      step = difference >>> s2_alpha;
      if (!beam_seeded) begin
        bins_next[8*k +: 8] = 8'd0;
        estimate_next[16*k +: 16] = sample;
      end else begin
        if (scaled[16]) begin
          bins_next[8*k +: 8] = 8'd0;
        end else if (scaled[15:8] != 8'd0) begin
          bins_next[8*k +: 8] = 8'd255;
        end else begin
          bins_next[8*k +: 8] = scaled[7:0];
        end
        // the new estimate lies between the old one and the sample, so 16 bits hold it
        estimate_next[16*k +: 16] = 16'($signed({1'b0, noise}) + step);
      end
    end
  end

  // SEEDED FLAGS
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      seeded <= 16'd0;
    end else if (s2_valid) begin
      if (s2_seed_clear) begin
        seeded <= 16'd0;
      end else if (s2_beat && (s2_index == 5'd31) && !beam_seeded) begin
        seeded[s2_beam] <= 1'b1;
      end
    end
  end

  // OUTPUT BUFFER
  assign out_valid = out_count != 3'd0;
  assign out_pop = out_valid && out_ready;
  always_comb begin
    out_head = out_entry[0];
    for (int i = 1; i < OUT_DEPTH; i++) begin
      if (out_read == 3'(i)) begin
        out_head = out_entry[i];
      end
    end
  end

  assign {out_beat, out_abandon, out_start, out_beam, out_index, out_bins} = out_head;

  for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_out
    logic        clk_entry;
    logic [43:0] word;

    spc_clock_gate u_gate (
      .clk(clk),
      .enable(s3_valid && (out_write == 3'(e))),
      .scan_en(scan_en),
      .clk_gated(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      word <= {s3_beat, s3_abandon, s3_start, s3_beam, s3_index, s3_bins};
    end

    assign out_entry[e] = word;
  end

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= 3'd0;
      out_read <= 3'd0;
      out_write <= 3'd0;
    end else begin
      out_count <= out_count + {2'd0, s3_valid} - {2'd0, out_pop};
      if (s3_valid) begin
        out_write <= (out_write == 3'(OUT_DEPTH - 1)) ? 3'd0 : out_write + 3'd1;
      end
      if (out_pop) begin
        out_read <= (out_read == 3'(OUT_DEPTH - 1)) ? 3'd0 : out_read + 3'd1;
      end
    end
  end

  // READ-MODIFY-WRITE CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    issue_read |-> (cycle_bit == issue_bank))
    else $error("noise bank read on the wrong parity");
  assert property (@(posedge clk) disable iff (!rst_n)
    (s3_valid && s3_beat) |-> (cycle_bit != s3_bank))
    else $error("noise bank write-back on the wrong parity");
  for (genvar b = 0; b < 2; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      bank_read[b] |-> !((s1_valid && s1_beat && (s1_bank == 1'(b)) && (s1_word == bank_addr[b]))
                      || (s2_valid && s2_beat && (s2_bank == 1'(b)) && (s2_word == bank_addr[b]))))
      else $error("noise word read while its write-back is in flight");
  end
  assert property (@(posedge clk) disable iff (!rst_n)
    access_go |-> !(s1_valid || s2_valid || s3_valid))
    else $error("noise access with an update in flight");
  assert property (@(posedge clk) disable iff (!rst_n)
    (s1_valid && s1_beat && !s1_read) |=> !beam_seeded)
    else $error("estimate left unread for a seeded beam");

endmodule
