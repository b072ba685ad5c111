`timescale 1ns/1ps

module mtt_four_state_tb;

  localparam int PAYLOAD_WIDTH = 1088;
  localparam int RESET_CYCLES = 40;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic req_ready;
  logic seg_valid;
  logic [127:0] seg_data;
  logic axi_arvalid;
  logic [63:0] axi_araddr;
  logic [3:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rready;
  logic pld_out_valid;
  logic [PAYLOAD_WIDTH-1:0] pld_out_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic therm_alarm;
  logic therm_clk;
  logic [15:0] scan_out;

  always #0.5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // every input held at a known level, nothing requested
  mtt_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_data(128'd0),
    .seg_valid(seg_valid),
    .seg_ready(1'b1),
    .seg_data(seg_data),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rdata(512'd0),
    .axi_rid(4'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .pld_in_valid(1'b0),
    .pld_in_data({PAYLOAD_WIDTH{1'b0}}),
    .pld_out_valid(pld_out_valid),
    .pld_out_data(pld_out_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .therm_alarm(therm_alarm),
    .therm_clk(therm_clk)
  );

  logic [8:0] control;
  int unknown = 0;
  int cycle = 0;

  assign control = {req_ready, seg_valid, axi_arvalid, axi_rready, pld_out_valid, reg_ack, therm_alarm, therm_clk, 1'b0};

  // control outputs, from the first falling edge after both resets end
  always @(negedge clk) begin
    if (rst_n && reg_rst_n) begin
      cycle = cycle + 1;
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("FOUR-STATE unknown at cycle %0d: req_ready %b seg_valid %b axi_arvalid %b axi_rready %b pld_out_valid %b reg_ack %b therm_alarm %b therm_clk %b",
                   cycle, req_ready, seg_valid, axi_arvalid, axi_rready, pld_out_valid, reg_ack, therm_alarm, therm_clk);
      end
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    @(posedge reg_clk);
    #0.2 reg_rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    if (req_ready !== 1'b1) begin
      $display("FOUR-STATE req_ready is %b after the descriptor clear", req_ready);
      unknown = unknown + 1;
    end
    if (unknown == 0)
      $display("FOUR-STATE PASS: control outputs known for %0d cycles after reset", cycle);
    else
      $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
