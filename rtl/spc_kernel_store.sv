// Kernel store with its column read port and register access.
module spc_kernel_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // COLUMN READS
  input  logic        column_valid,
  input  logic        column_read,
  input  logic [7:0]  column_addr,
  output logic [31:0] bc_kernel,

  // REGISTER ACCESS
  input  logic        access_request,
  input  logic        access_write,
  input  logic [8:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata
);

  logic        clk_unit;
  logic        unit_enable;
  logic        column_trail;
  logic        clk_column;
  logic        clk_reserved;
  logic [1:0]  access_state;
  logic        access_go;
  logic        memory_enable;
  logic        memory_write;
  logic        memory_read;
  logic [7:0]  memory_addr;
  logic [63:0] memory_wdata;
  logic [63:0] memory_wmask;
  logic [63:0] memory_rdata;
  logic [31:0] capture_entries;   // low byte of each kernel's entry
  logic [31:0] capture_reserved;  // high byte of each kernel's entry
  logic [63:0] capture;

  // CLOCK GATE
  assign unit_enable = column_read || column_trail || access_request || (access_state != 2'd0);

  spc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_enable),
    .scan_en(scan_en),
    .clk_gated(clk_unit)
  );

  // REGISTER ACCESS
  // Columns are read on every cycle of a pass, so an access goes only between passes.
  assign access_go = access_request && (access_state == 2'd0) && !column_valid;
  assign access_done = access_state == 2'd2;
  assign access_rdata = access_addr[0] ? capture[63:32] : capture[31:0];

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= 2'd0;
      column_trail <= 1'b0;
    end else begin
      column_trail <= column_read;
      if (access_go) begin
        access_state <= 2'd1;
      end else if (access_state == 2'd1) begin
        access_state <= 2'd2;
      end else if (access_state == 2'd2) begin
        access_state <= 2'd0;
      end
    end
  end

  // MEMORY
  assign memory_write = access_go && access_write;
  assign memory_read = column_read || (access_go && !access_write);
  assign memory_enable = memory_write || memory_read;
  assign memory_addr = column_valid ? column_addr : access_addr[8:1];
  assign memory_wdata = {access_wdata, access_wdata};
  assign memory_wmask = access_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  spc_sram_256x64 u_store (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .read(memory_read),
    .addr(memory_addr),
    .wdata(memory_wdata),
    .wmask(memory_wmask),
    .rdata(memory_rdata)
  );

  // CAPTURE AND BROADCAST
  // The column bytes load after a column read or an access, the reserved bytes only after an access, which alone
  // reads them. A column that is not read leaves the last entries on the broadcast.
  spc_clock_gate u_column_gate (
    .clk(clk),
    .enable(column_trail || (access_state == 2'd1)),
    .scan_en(scan_en),
    .clk_gated(clk_column)
  );

  spc_clock_gate u_reserved_gate (
    .clk(clk),
    .enable(access_state == 2'd1),
    .scan_en(scan_en),
    .clk_gated(clk_reserved)
  );

  always_ff @(posedge clk_column) begin
    capture_entries <= {memory_rdata[55:48], memory_rdata[39:32], memory_rdata[23:16], memory_rdata[7:0]};
  end

  always_ff @(posedge clk_reserved) begin
    capture_reserved <= {memory_rdata[63:56], memory_rdata[47:40], memory_rdata[31:24], memory_rdata[15:8]};
  end

  assign capture = {capture_reserved[31:24], capture_entries[31:24], capture_reserved[23:16], capture_entries[23:16],
                    capture_reserved[15:8], capture_entries[15:8], capture_reserved[7:0], capture_entries[7:0]};

  // contour bin and enable of kernel 4g+k, the reserved byte stays home
  assign bc_kernel = capture_entries;

  assert property (@(posedge clk) disable iff (!rst_n)
    access_go |-> !column_valid)
    else $error("kernel store access during a pass");

endmodule
