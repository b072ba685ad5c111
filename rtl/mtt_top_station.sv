module mtt_top_station #(
  parameter int WIDTH = 128
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic in_transfer;
  logic out_free;
  logic out_load;
  logic skid_load;
  logic out_clk;
  logic skid_clk;

  assign in_ready = !skid_valid;
  assign in_transfer = in_valid && !skid_valid;
  assign out_free = !out_valid || out_ready;
  assign out_load = out_free && (skid_valid || in_valid);
  assign skid_load = in_transfer && !out_free;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || in_valid;
        skid_valid <= 1'b0;
      end else if (in_transfer) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // output register
  mtt_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // skid register
  mtt_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
