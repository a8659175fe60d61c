// Core-clock side of the register port with the register file.
module spc_reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CROSSING
  input  logic        request_level,
  input  logic        hold_write,
  input  logic [11:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        acknowledge_level,
  output logic        core_alive,
  output logic [31:0] read_data,

  // CONTROL REGISTERS
  output logic        enable,
  output logic [2:0]  alpha,
  output logic [2:0]  shift,
  output logic [31:0] threshold_on,
  output logic [31:0] threshold_off,
  output logic [7:0]  min_hops,
  output logic [31:0] flank_low,
  output logic [31:0] flank_high,
  output logic [1:0]  flank_written,

  // STATUS INPUTS
  input  logic        frame_error,
  input  logic        running,
  input  logic        idle,
  input  logic [13:0] hops_started,

  // EVENT PORT
  input  logic        event_valid,
  input  logic        event_ready,

  // MEMORY WINDOWS
  output logic        memory_write,
  output logic [9:0]  memory_addr,
  output logic [31:0] memory_wdata,
  output logic        kernel_request,
  output logic        noise_request,
  output logic        state_request,
  input  logic        kernel_done,
  input  logic        noise_done,
  input  logic        state_done,
  input  logic [31:0] kernel_rdata,
  input  logic [31:0] noise_rdata,
  input  logic [31:0] state_rdata
);

  localparam logic [31:0] IDENTITY = 32'h5350_4331;
  localparam logic [7:0] METAL = 8'h00;
  localparam int CONFIGS = 5;
  localparam logic [8:0] CONFIG_ADDR [CONFIGS] = '{9'h004, 9'h005, 9'h006, 9'h007, 9'h008};

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    MEMORY,
    DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        write;
  logic [11:0] addr;
  logic [31:0] wdata;
  logic        frame_error_flag;
  logic        control_space;
  logic        kernel_space;
  logic        noise_space;
  logic        state_space;
  logic [31:0] control_rdata;
  logic        memory_done;
  logic [31:0] memory_rdata;
  logic        events_clear;
  logic [31:0] events;
  logic [31:0] events_read;
  logic        memory_space;
  logic        request_take;
  logic        control_write;
  logic        read_load;
  logic [31:0] read_next;
  logic        clk_request;
  logic        clk_read;
  logic [CONFIGS-1:0] clk_config;  // THR_ON, THR_OFF, MIN_HOPS, FLANK_LO, FLANK_HI
  logic [7:0]  metal;

  // REQUEST SYNCHRONIZER
  spc_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request_level),
    .data_out(request_sync)
  );

  // ADDRESS DECODE
  assign control_space = addr[11:9] == 3'b000;
  assign kernel_space = addr[11:9] == 3'b001;
  assign noise_space = addr[11:10] == 2'b01;
  assign state_space = addr[11:9] == 3'b100;
  assign memory_space = kernel_space || noise_space || state_space;

  // METAL REVISION
  spc_revision #(
    .METAL(METAL)
  ) u_revision (
    .metal(metal)
  );

  // CONTROL READ
  always_comb begin
    control_rdata = 32'd0;
    if (control_space) begin
      case (addr[8:0])
        9'h000: control_rdata = IDENTITY;
        9'h001: control_rdata = {31'd0, enable};
        9'h002: control_rdata = {29'd0, idle, running, frame_error_flag};
        9'h003: control_rdata = {25'd0, shift, 1'b0, alpha};
        9'h004: control_rdata = threshold_on;
        9'h005: control_rdata = threshold_off;
        9'h006: control_rdata = {24'd0, min_hops};
        9'h007: control_rdata = flank_low;
        9'h008: control_rdata = flank_high;
        9'h009: control_rdata = {18'd0, hops_started};
        9'h00B: control_rdata = {24'd0, metal};
        default: control_rdata = 32'd0;
      endcase
    end
  end

  // EVENT COUNT
  assign events_clear = state == DECODE && write && control_space && addr[8:0] == 9'h00A;

  spc_event_count u_event_count (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .clear(events_clear),
    .count(events)
  );

  // MEMORY COMPLETION
  assign memory_done = kernel_done || noise_done || state_done;

  always_comb begin
    if (kernel_done) begin
      memory_rdata = kernel_rdata;
    end else if (noise_done) begin
      memory_rdata = noise_rdata;
    end else begin
      memory_rdata = state_rdata;
    end
  end

  assign memory_write = write;
  assign memory_addr = addr[9:0];
  assign memory_wdata = wdata;

  // REQUEST REGISTERS
  assign request_take = (state == IDLE) && request_sync && !acknowledge_level;

  // The gate is also open in reset, since a simulation that starts in reset clears the registers behind
  // these gates only at a clock edge.
  spc_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_take || !rst_n),
    .scan_en(scan_en),
    .clk_gated(clk_request)
  );

  always_ff @(posedge clk_request or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      addr <= 12'd0;
      wdata <= 32'd0;
    end else begin
      write <= hold_write;
      addr <= hold_addr;
      wdata <= hold_wdata;
    end
  end

  // CONFIGURATION REGISTERS
  // Each sits behind its own gate, opened by a write to its address.
  assign control_write = (state == DECODE) && write && control_space;

  for (genvar k = 0; k < CONFIGS; k++) begin : g_config
    spc_clock_gate u_gate (
      .clk(clk),
      .enable((control_write && (addr[8:0] == CONFIG_ADDR[k])) || !rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_config[k])
    );
  end

  always_ff @(posedge clk_config[0] or negedge rst_n) begin
    if (!rst_n) begin
      threshold_on <= 32'h0000_1000;
    end else begin
      threshold_on <= wdata;
    end
  end

  always_ff @(posedge clk_config[1] or negedge rst_n) begin
    if (!rst_n) begin
      threshold_off <= 32'h0000_0800;
    end else begin
      threshold_off <= wdata;
    end
  end

  always_ff @(posedge clk_config[2] or negedge rst_n) begin
    if (!rst_n) begin
      min_hops <= 8'd4;
    end else begin
      min_hops <= wdata[7:0];
    end
  end

  always_ff @(posedge clk_config[3] or negedge rst_n) begin
    if (!rst_n) begin
      flank_low <= 32'h74ED_EF00;
    end else begin
      flank_low <= wdata;
    end
  end

  always_ff @(posedge clk_config[4] or negedge rst_n) begin
    if (!rst_n) begin
      flank_high <= 32'h00FE_DE47;
    end else begin
      flank_high <= wdata;
    end
  end

  // HANDSHAKE AND CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge_level <= 1'b0;
      core_alive <= 1'b0;
      kernel_request <= 1'b0;
      noise_request <= 1'b0;
      state_request <= 1'b0;
      enable <= 1'b0;
      frame_error_flag <= 1'b0;
      alpha <= 3'd4;
      shift <= 3'd2;
      flank_written <= 2'b00;
    end else begin
      core_alive <= 1'b1;
      flank_written <= 2'b00;

      if (frame_error) begin
        frame_error_flag <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (request_take) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (memory_space) begin
            kernel_request <= kernel_space;
            noise_request <= noise_space;
            state_request <= state_space;
            state <= MEMORY;
          end else begin
            if (write && control_space) begin
              case (addr[8:0])
                9'h001: enable <= wdata[0];
                9'h002: begin
                  if (wdata[0] && !frame_error) begin
                    frame_error_flag <= 1'b0;
                  end
                end
                9'h003: begin
                  alpha <= wdata[2:0];
                  shift <= wdata[6:4];
                end
                9'h007: flank_written <= 2'b01;
                9'h008: flank_written <= 2'b10;
                default: begin
                end
              endcase
            end
            acknowledge_level <= 1'b1;
            state <= DONE;
          end
        end

        MEMORY: begin
          if (memory_done) begin
            kernel_request <= 1'b0;
            noise_request <= 1'b0;
            state_request <= 1'b0;
            acknowledge_level <= 1'b1;
            state <= DONE;
          end
        end

        default: begin
          if (!request_sync) begin
            acknowledge_level <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // READ DATA HOLD
  // No reset, so the value seen by the control side stays stable through a core reset.
  assign read_load = ((state == DECODE) && !memory_space) || ((state == MEMORY) && memory_done);
  assign read_next = (state == MEMORY) ? memory_rdata : control_rdata;

  // Every other choice of the read value is 0 where the count is read, so the count joins it by an OR.
  assign events_read = (state == DECODE && control_space && addr[8:0] == 9'h00A) ? events : 32'd0;

  spc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .scan_en(scan_en),
    .clk_gated(clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_data <= read_next | events_read;
  end

endmodule
