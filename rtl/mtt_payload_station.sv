module mtt_payload_station
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [PAYLOAD_WIDTH-1:0] in_data,
  output logic out_valid,
  output logic [PAYLOAD_WIDTH-1:0] out_data
);

  logic data_clk;

  // no reset, because the bus belongs to another owner and must pass through a core reset
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  mtt_clock_gate u_data_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
