module mtt_segment_monitor
  import mtt_model_pkg::*;
  import mtt_bench_pkg::*;
(
  input  logic clk,
  input  logic quiet,
  input  logic seg_valid,
  output logic seg_ready,
  input  logic [127:0] seg_data
);

  logic waiting = 0;
  logic [127:0] held_data = 0;
  logic next_ready = 1;
  random_source random;

  initial begin
    seg_ready = 1;
    waiting = 0;
  end

  always @(posedge clk) begin
    if (random == null)
      random = new(seed * 57 + 5);
    if (quiet) begin
      waiting = 0;
    end else begin
      if (waiting && (!seg_valid || seg_data != held_data))
        fail("seg_valid or seg_data changed while seg_ready was low");
      if (seg_valid && seg_ready)
        board.observe(segment_t'(seg_data));
      waiting = seg_valid && !seg_ready;
      held_data = seg_data;
    end
    next_ready = seg_ready_percent >= 100 || random.percent(seg_ready_percent);
  end

  always @(negedge clk)
    seg_ready = next_ready;

endmodule
