// Control-clock side of the register port handshake.
module spc_reg_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // CROSSING
  input  logic        core_rst_n,
  output logic        request_level,
  output logic        hold_write,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge_level,
  input  logic        core_alive,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   alive_sync;
  logic   launch;
  logic   session_rst_n;
  logic   handshake_rst_n;

  // SYNCHRONIZERS
  spc_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(acknowledge_level),
    .data_out(acknowledge_sync)
  );

  // The core reset clears this synchronizer at once, and its release needs no
  // care because core_alive is still low then. The handshake below is held in
  // reset while either domain is, so no acknowledge rises during a core reset.
  assign session_rst_n = rst_n && core_rst_n;

  spc_sync u_alive_sync (
    .clk(clk),
    .rst_n(session_rst_n),
    .data_in(core_alive),
    .data_out(alive_sync)
  );

  // Scan takes the handshake's reset from the pin, since shifting moves the synchronizer's output
  assign handshake_rst_n = test_mode ? rst_n : alive_sync;

  // A new request waits for the core and for the previous acknowledge to fall
  assign launch = alive_sync && (state == IDLE) && reg_req && !acknowledge_sync;

  // HOLD REGISTERS
  always_ff @(posedge clk) begin
    if (launch) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // HANDSHAKE
  // A core reset forces this side idle, so a request still high afterwards
  // is launched again and performed once more.
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      state <= IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            request_level <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
