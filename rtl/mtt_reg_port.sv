module mtt_reg_port
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // register port
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // command to the core
  output logic cmd_valid,
  output logic cmd_write,
  output logic [11:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  output logic [127:0] cmd_descriptor,
  input  logic cmd_done,
  input  logic [31:0] cmd_rdata,
  input  logic core_ready
);

  logic host_clk;
  logic host_rst_n;
  logic host_core_up;
  logic core_port_rst_n;
  logic request;
  logic request_sync;
  logic ack;
  logic ack_sync;
  logic ready;
  logic ready_sync;
  logic [31:0] ack_rdata;

  // register-port clock, clk in test mode
  mtt_clock_mux u_host_clock_mux (
    .functional_clk(reg_clk),
    .test_clk(clk),
    .test_mode(test_mode),
    .clk_out(host_clk)
  );

  // resets
  mtt_reset_sync u_host_reset_sync (
    .clk(host_clk),
    .async_rst_n(reg_rst_n),
    .sync_rst_n(host_rst_n)
  );

  mtt_reset_sync u_host_core_reset_sync (
    .clk(host_clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n(host_core_up)
  );

  mtt_reset_sync u_core_port_reset_sync (
    .clk(clk),
    .async_rst_n(reg_rst_n),
    .sync_rst_n(core_port_rst_n)
  );

  // handshake synchronizers
  mtt_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  mtt_sync u_ack_sync (
    .clk(host_clk),
    .data_in(ack),
    .data_out(ack_sync)
  );

  mtt_sync u_ready_sync (
    .clk(host_clk),
    .data_in(ready),
    .data_out(ready_sync)
  );

  mtt_reg_host_side u_host_side (
    .clk(host_clk),
    .rst_n(host_rst_n),
    .scan_en(scan_en),
    .core_up(host_core_up),
    .ready_sync(ready_sync),
    .ack_sync(ack_sync),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .request(request),
    .command_write(cmd_write),
    .command_addr(cmd_addr),
    .command_wdata(cmd_wdata),
    .command_descriptor(cmd_descriptor),
    .ack_rdata(ack_rdata)
  );

  mtt_reg_core_side u_core_side (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .port_rst_n(core_port_rst_n),
    .scan_en(scan_en),
    .request_sync(request_sync),
    .core_ready(core_ready),
    .cmd_valid(cmd_valid),
    .cmd_done(cmd_done),
    .cmd_rdata(cmd_rdata),
    .ack(ack),
    .ready(ready),
    .ack_rdata(ack_rdata)
  );

endmodule
