module mtt_slice_output (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic segment_valid,
  input  logic [111:0] segment_word,
  output logic accept,

  output logic seg_valid,
  input  logic seg_ready,
  output logic [111:0] seg_data
);

  logic skid_valid;
  logic [111:0] skid_word;
  logic [111:0] output_word;
  logic output_open;
  logic output_load;
  logic skid_load;
  logic output_clk;
  logic skid_clk;

  // seg_ready arrives late, so it only steers the output and skid enables
  assign accept = !skid_valid;
  assign output_open = !seg_valid || seg_ready;
  assign output_load = output_open && (skid_valid || segment_valid);
  assign skid_load = !skid_valid && segment_valid && !output_open;

  mtt_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_word <= skid_valid ? skid_word : segment_word;
  end

  mtt_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= segment_word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seg_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      seg_valid <= output_open ? skid_valid || segment_valid : 1'b1;
      skid_valid <= skid_valid ? !seg_ready : skid_load;
    end
  end

  assign seg_data = output_word;

endmodule
