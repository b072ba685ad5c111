module mtt_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_stage;

  // assertion is asynchronous so that a reset reaches a stopped or slow clock domain
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      sync_rst_n <= first_stage;
    end
  end

endmodule
