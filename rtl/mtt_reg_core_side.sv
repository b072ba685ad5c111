module mtt_reg_core_side (
  input  logic clk,
  input  logic core_rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  // from the register-port domain, synchronized
  input  logic request_sync,

  // core
  input  logic core_ready,
  output logic cmd_valid,
  input  logic cmd_done,
  input  logic [31:0] cmd_rdata,

  // crossing to the register-port domain
  output logic ack,
  output logic ready,
  output logic [31:0] ack_rdata
);

  logic start;
  logic quiet;
  logic [1:0] settle_count;
  logic rdata_clk;

  // no new command while the register port is in reset or the core is clearing
  assign start = request_sync && !cmd_valid && !ack && core_ready && port_rst_n;

  // a begun command runs to cmd_done through a register-port reset, because the core cannot abandon it
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
    end else if (start) begin
      cmd_valid <= 1'b1;
    end else if (cmd_done) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= ((cmd_valid && cmd_done) || ack) && request_sync && port_rst_n;
    end
  end

  // ready rises at least four cycles after the acknowledge falls, and the register side still
  // checks both, because they pass through separate synchronizers
  assign quiet = core_ready && port_rst_n && !cmd_valid && !ack && !request_sync;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_count <= '0;
      ready <= 1'b0;
    end else begin
      ready <= quiet && settle_count == 2'd3;
      if (!quiet) begin
        settle_count <= '0;
      end else if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  // read data, held while the acknowledge is up
  mtt_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(cmd_done),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ack_rdata <= cmd_rdata;
  end

endmodule
