module mtt_top_ingress
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic core_ready,

  input  logic req_valid,
  output logic req_ready,
  input  logic [127:0] req_data,

  output logic out_valid,
  input  logic out_ready,
  output request_t out_request
);

  logic skid_valid;
  logic skid_valid_next;
  logic out_valid_next;
  request_t skid_request;
  logic in_transfer;
  logic out_free;
  logic out_load;
  logic skid_load;
  logic out_clk;
  logic skid_clk;

  assign in_transfer = req_valid && req_ready;
  assign out_free = !out_valid || out_ready;
  assign out_load = out_free && (skid_valid || in_transfer);
  assign skid_load = in_transfer && !out_free;

  always_comb begin
    out_valid_next = out_valid;
    skid_valid_next = skid_valid;
    if (out_free) begin
      out_valid_next = skid_valid || in_transfer;
      skid_valid_next = 1'b0;
    end else if (in_transfer) begin
      skid_valid_next = 1'b1;
    end
  end

  // req_ready is a register output, so the port sees only the top's reset gate
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      req_ready <= core_ready && !skid_valid_next;
    end
  end

  // head register, read by the descriptor banks
  mtt_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_request <= skid_valid ? skid_request : request_t'(req_data);
  end

  // skid register
  mtt_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_request <= request_t'(req_data);
  end

endmodule
