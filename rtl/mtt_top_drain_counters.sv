module mtt_top_drain_counters (
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic [3:0] dispatched,
  input  logic [3:0] completed,
  output logic [3:0][7:0] dispatched_count,
  output logic [3:0][7:0] completed_count
);

  // the counts wrap, which is safe because fewer than 128 requests are in flight per slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic dispatched_clk;
    logic completed_clk;
    logic [7:0] dispatched_total;
    logic [7:0] completed_total;

    mtt_clock_gate u_dispatched_gate (
      .clk(clk),
      .enable(dispatched[slice] || !core_rst_n),
      .test_enable(scan_en),
      .gated_clk(dispatched_clk)
    );

    always_ff @(posedge dispatched_clk) begin
      if (!core_rst_n)
        dispatched_total <= 8'd0;
      else
        dispatched_total <= dispatched_total + 8'd1;
    end

    assign dispatched_count[slice] = dispatched_total;

    mtt_clock_gate u_completed_gate (
      .clk(clk),
      .enable(completed[slice] || !core_rst_n),
      .test_enable(scan_en),
      .gated_clk(completed_clk)
    );

    always_ff @(posedge completed_clk) begin
      if (!core_rst_n)
        completed_total <= 8'd0;
      else
        completed_total <= completed_total + 8'd1;
    end

    assign completed_count[slice] = completed_total;
  end

endmodule
