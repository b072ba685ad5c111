module mtt_top
  import mtt_pkg::*;
(
  // clock, reset and test
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // request port
  input  logic req_valid,
  output logic req_ready,
  input  logic [127:0] req_data,

  // segment port
  output logic seg_valid,
  input  logic seg_ready,
  output logic [127:0] seg_data,

  // AXI4 read manager
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [63:0] axi_araddr,
  output logic [3:0] axi_arid,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [3:0] axi_rid,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  // payload bus
  input  logic pld_in_valid,
  input  logic [PAYLOAD_WIDTH-1:0] pld_in_data,
  output logic pld_out_valid,
  output logic [PAYLOAD_WIDTH-1:0] pld_out_data,

  // register port
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // thermal alarm and its forwarded clock
  output logic therm_alarm,
  output logic therm_clk
);

endmodule
