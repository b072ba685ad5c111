`timescale 1ns/1ps

module mtt_scan_shift_tb;

`ifdef MTT_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int LONGEST = 4096;
  localparam int PATTERN = 300;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift clock 200 MHz
  always #2.5 clk = ~clk;

  // scan_en and test_mode high, every other input low, resets released
`ifdef MTT_TOP
  mtt_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_ready(),
    .req_data(128'd0),
    .seg_valid(),
    .seg_ready(1'b0),
    .seg_data(),
    .axi_arvalid(),
    .axi_arready(1'b0),
    .axi_araddr(),
    .axi_arid(),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_rvalid(1'b0),
    .axi_rready(),
    .axi_rdata(512'd0),
    .axi_rid(4'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .pld_in_valid(1'b0),
    .pld_in_data(1088'd0),
    .pld_out_valid(),
    .pld_out_data(),
    .reg_clk(1'b0),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_ack(),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_rdata(),
    .therm_alarm(),
    .therm_clk()
  );
`else
  mtt_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .disp_valid(1'b0),
    .disp_ready(),
    .disp_data('0),
    .seg_valid(),
    .seg_ready(1'b0),
    .seg_data(),
    .fill_valid(1'b0),
    .fill_ready(),
    .fill_kind(2'd0),
    .fill_index(10'd0),
    .fill_last(1'b0),
    .fill_data(256'd0),
    .fill_done()
  );
`endif

  int length [CHAINS];
  logic [CHAINS-1:0] idle_level;
  logic [CHAINS-1:0] sent [0:LONGEST+PATTERN];
  int errors = 0;
  int cycle;

  // inputs change at the falling edge, outputs are read just before the rising edge
  task automatic shift(input logic [CHAINS-1:0] value);
    @(negedge clk);
    scan_in = value;
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    // flush with zeros, then read each chain's idle level
    for (cycle = 0; cycle < LONGEST; cycle++)
      shift('0);
    idle_level = scan_out;
    if ($isunknown(idle_level)) begin
      $display("SCAN-SHIFT chain outputs still unknown after %0d zero shifts: %b", LONGEST, idle_level);
      errors++;
    end

    // one marker bit per chain gives its length
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = -1;
    shift('1);
    for (cycle = 1; cycle <= LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && scan_out[chain] !== idle_level[chain])
          length[chain] = cycle;
      end
      shift('0);
    end

    // a random pattern through every chain, compared after its length
    for (cycle = 0; cycle < LONGEST + PATTERN; cycle++) begin
      sent[cycle] = cycle < PATTERN ? CHAINS'($urandom) : '0;
      shift(sent[cycle]);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain] - 1 && cycle - length[chain] + 1 < PATTERN) begin
          if (scan_out[chain] !== (sent[cycle - length[chain] + 1][chain] ^ idle_level[chain])) begin
            if (errors < 20)
              $display("SCAN-SHIFT chain %0d: bit %0d came out %b", chain, cycle - length[chain] + 1, scan_out[chain]);
            errors++;
          end
        end
      end
    end

    // lengths against the stitch report, where given as +length<chain>=<flops>
    for (int chain = 0; chain < CHAINS; chain++) begin
      int expected;
      $display("SCAN-SHIFT chain %0d: length %0d", chain, length[chain]);
      if (length[chain] < 0)
        errors++;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), expected) && expected != length[chain]) begin
        $display("SCAN-SHIFT chain %0d: %0d flops stitched", chain, expected);
        errors++;
      end
    end
    if (errors == 0)
      $display("SCAN-SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SCAN-SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
