// Frame port capture, skid buffer and framing check.
module spc_frame_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FRAME PORT
  input  logic [63:0] frame_data,
  input  logic        frame_first,
  input  logic        frame_valid,
  output logic        frame_ready,

  // CONTROL
  input  logic        enable,
  output logic        frame_error,

  // TOKENS TO THE EQUALIZER
  output logic        token_valid,
  output logic        token_beat,
  output logic        token_abandon,
  output logic        token_start,
  output logic        token_seed_clear,
  output logic [3:0]  token_beam,
  output logic [4:0]  token_index,
  output logic [63:0] token_data,
  input  logic        token_ready
);

  logic        clk_pin;
  logic [63:0] pin_data;
  logic        pin_first;
  logic        pin_valid;
  logic        pin_valid_next;

  logic [63:0] skid_data [2];
  logic        skid_first [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_read;
  logic        skid_write;
  logic        skid_push;
  logic        skid_pop;

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_first;
  logic        head_pop;

  logic        enable_seen;
  logic        synced;
  logic [8:0]  position;
  logic        token_free;
  logic        enable_change;
  logic        token_load;
  logic        clk_token;

  // PIN REGISTERS
  assign pin_valid_next = frame_valid && frame_ready;

  // The pin registers load only with a beat, since nothing reads them without pin_valid.
  spc_clock_gate u_pin_gate (
    .clk(clk),
    .enable(pin_valid_next),
    .scan_en(scan_en),
    .clk_gated(clk_pin)
  );

  always_ff @(posedge clk_pin) begin
    pin_data <= frame_data;
    pin_first <= frame_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pin_valid_next;
    end
  end

  // SKID BUFFER
  // The pin register feeds the check directly while the buffer is empty.
  assign head_valid = (skid_count != 2'd0) || pin_valid;
  assign head_data = (skid_count != 2'd0) ? skid_data[skid_read] : pin_data;
  assign head_first = (skid_count != 2'd0) ? skid_first[skid_read] : pin_first;

  assign skid_pop = head_pop && (skid_count != 2'd0);
  assign skid_push = pin_valid && !(head_pop && (skid_count == 2'd0));
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic        clk_entry;
    logic [63:0] word;
    logic        first;

    spc_clock_gate u_gate (
      .clk(clk),
      .enable(skid_push && (skid_write == 1'(i))),
      .scan_en(scan_en),
      .clk_gated(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      word <= pin_data;
      first <= pin_first;
    end

    assign skid_data[i] = word;
    assign skid_first[i] = first;
  end

  // Ready leaves room for one beat in the pin register and one more on its way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      frame_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write <= !skid_write;
      end
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
      frame_ready <= (({1'b0, skid_count_next} + {2'd0, pin_valid_next}) <= 3'd1);
    end
  end

  // FRAMING CHECK
  assign token_free = !token_valid || token_ready;
  assign enable_change = enable != enable_seen;
  assign head_pop = head_valid && token_free && !enable_change;
  assign token_load = head_pop && enable_seen;

  // The gate is also open in reset, since a simulation that starts in reset clears the registers behind it
  // only at a clock edge.
  spc_clock_gate u_token_gate (
    .clk(clk),
    .enable(token_load || !rst_n),
    .scan_en(scan_en),
    .clk_gated(clk_token)
  );

  always_ff @(posedge clk_token or negedge rst_n) begin
    if (!rst_n) begin
      token_data <= 64'd0;
    end else begin
      token_data <= head_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_beat <= 1'b0;
      token_abandon <= 1'b0;
      token_start <= 1'b0;
      token_seed_clear <= 1'b0;
      token_beam <= 4'd0;
      token_index <= 5'd0;
      enable_seen <= 1'b0;
      synced <= 1'b0;
      position <= 9'd0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= 1'b0;
      if (token_valid && token_ready) begin
        token_valid <= 1'b0;
      end

      // enable edges become markers in the token stream
      if (token_free && enable_change) begin
        enable_seen <= enable;
        synced <= 1'b0;
        token_valid <= 1'b1;
        token_beat <= 1'b0;
        token_abandon <= !enable;
        token_start <= enable;
        token_seed_clear <= enable;
      end

      if (token_load) begin
        token_seed_clear <= 1'b0;
        if (!synced) begin
          if (head_first) begin
            synced <= 1'b1;
            position <= 9'd1;
            token_valid <= 1'b1;
            token_beat <= 1'b1;
            token_abandon <= 1'b0;
            token_start <= 1'b0;
            token_beam <= 4'd0;
            token_index <= 5'd0;
          end
        end else if (head_first && (position != 9'd0)) begin
          // early first beat restarts the hop at this beat
          frame_error <= 1'b1;
          position <= 9'd1;
          token_valid <= 1'b1;
          token_beat <= 1'b1;
          token_abandon <= 1'b1;
          token_start <= 1'b1;
          token_beam <= 4'd0;
          token_index <= 5'd0;
        end else if (!head_first && (position == 9'd0)) begin
          // missing first beat drops beats until the next one
          frame_error <= 1'b1;
          synced <= 1'b0;
          token_valid <= 1'b1;
          token_beat <= 1'b0;
          token_abandon <= 1'b1;
          token_start <= 1'b1;
        end else begin
          position <= position + 9'd1;
          token_valid <= 1'b1;
          token_beat <= 1'b1;
          token_abandon <= 1'b0;
          token_start <= 1'b0;
          token_beam <= position[8:5];
          token_index <= position[4:0];
        end
      end
    end
  end

endmodule
