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
  bit active;
  int reset_edges;
  longint unsigned accesses;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    last_ack = 0;
    active = 0;
    reset_edges = 0;
    accesses = 0;
  end

  class access_item;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit at_once;
    bit [31:0] read_data;
    bit completed;
  endclass

  access_item waiting [$];
  longint unsigned issued = 0;
  longint unsigned served = 0;

  // callers queue their access and one process carries them out, to keep the callers small
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data, output bit [31:0] read_data,
                        output bit completed, input bit at_once = 0);
    access_item item = new();
    longint unsigned ticket = ++issued;
    item.write = write;
    item.address = address;
    item.data = data;
    item.at_once = at_once;
    waiting.push_back(item);
    wait (served >= ticket);
    read_data = item.read_data;
    completed = item.completed;
  endtask

  // completed stays 0 when a port reset cuts the access short
  task automatic carry_out(access_item item);
    int waited = 0;
    string direction = item.write ? "write" : "read";
    item.completed = 0;
    item.read_data = '0;

    // inputs change a little after the rising edge, away from the gated clocks inside the design
    if (!item.at_once) begin
      @(posedge reg_clk);
      #(reg_drive_ns);
    end
    reg_write = item.write;
    reg_addr = item.address;
    reg_wdata = item.data;
    reg_req = 1;
    active = 1;

    do begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        #(reg_drive_ns);
        reg_req = 0;
        active = 0;
        return;
      end
      if (++waited > TIMEOUT_CYCLES)
        fail($sformatf("no reg_ack for the %s of 0x%03h", direction, item.address));
    end while (!reg_ack);
    item.read_data = reg_rdata;
    #(reg_drive_ns);
    reg_req = 0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        item.completed = 1;
        active = 0;
        return;
      end
      if (++waited > TIMEOUT_CYCLES)
        fail($sformatf("reg_ack stays high after the %s of 0x%03h", direction, item.address));
    end while (reg_ack);
    active = 0;
    item.completed = 1;
    accesses++;
  endtask

  initial
    forever begin
      access_item item;
      wait (waiting.size() > 0);
      item = waiting.pop_front();
      carry_out(item);
      served++;
    end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_edges++;
      // the port reset is synchronized, so the acknowledge may take its first edges to fall
      if (reg_ack && reset_edges > RESET_GRACE)
        fail("reg_ack is high while reg_rst_n has been low for several cycles");
    end else if (reg_ack && !last_ack && !active) begin
      fail("reg_ack rose with no access under way");
    end
    if (reg_rst_n)
      reset_edges = 0;
    last_ack = reg_ack;
  end

endmodule
