module mtt_reg_driver
  import mtt_bench_pkg::*;
(
  input  logic reg_clk,
  input  logic reg_rst_n,
  output logic reg_req,
  input  logic reg_ack,
  output logic reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam int TIMEOUT_CYCLES = 2000;
  localparam int RESET_GRACE = 3;

  logic last_ack;
  int reset_edges;
  longint unsigned accesses;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    last_ack = 0;
    reset_edges = 0;
    accesses = 0;
  end

  // every access starts at a rising edge of reg_clk; completed is 0 when a port reset cut it short
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data, output bit [31:0] read_data,
                        output bit completed, input bit aligned = 0);
    int waited = 0;
    completed = 0;
    read_data = '0;
    if (!aligned)
      @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1;
    do begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        reg_req <= 0;
        return;
      end
      if (++waited > TIMEOUT_CYCLES)
        fail($sformatf("no reg_ack for the %s of 0x%03h", write ? "write" : "read", address));
    end while (!reg_ack);
    read_data = reg_rdata;
    reg_req <= 0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        completed = 1;
        return;
      end
      if (++waited > TIMEOUT_CYCLES)
        fail($sformatf("reg_ack stays high after the %s of 0x%03h", write ? "write" : "read", address));
    end while (reg_ack);
    completed = 1;
    accesses++;
  endtask

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_edges++;
      // the port reset is synchronized, so the acknowledge may take its first edges to fall
      if (reg_ack && reset_edges > RESET_GRACE)
        fail("reg_ack is high while reg_rst_n has been low for several cycles");
    end else if (reg_ack && !last_ack && !reg_req) begin
      fail("reg_ack rose with no access under way");
    end
    if (reg_rst_n)
      reset_edges = 0;
    last_ack = reg_ack;
  end

endmodule
