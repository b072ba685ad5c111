module mtt_payload_checker
  import mtt_bench_pkg::*;
#(
  parameter int WIDTH = 1088
) (
  input  logic clk,
  output logic in_valid,
  output logic [WIDTH-1:0] in_data,
  input  logic out_valid,
  input  logic [WIDTH-1:0] out_data
);

  localparam int DELAY = 3;

  logic history_valid [DELAY];
  logic [WIDTH-1:0] history_data [DELAY];
  int filled;
  longint unsigned checked;
  random_source random;
  logic next_valid;
  logic [WIDTH-1:0] last_data;
  bit held = 0;
  logic [WIDTH-1:0] next_data;

  initial begin
    in_valid = 0;
    in_data = '0;
    next_valid = 0;
    next_data = '0;
    filled = 0;
    checked = 0;
  end

  // the stations take no reset, so this runs through every core reset
  always @(posedge clk) begin
    if (random == null)
      random = new(seed * 131 + 17);
    if (filled == DELAY) begin
      if (out_valid !== history_valid[DELAY-1])
        fail($sformatf("pld_out_valid is %b, pld_in_valid three cycles earlier was %b", out_valid, history_valid[DELAY-1]));
      if (history_valid[DELAY-1] && out_data !== history_data[DELAY-1])
        fail("pld_out_data differs from pld_in_data three cycles earlier");
      if (!history_valid[DELAY-1] && held && out_data !== last_data)
        fail("pld_out_data changed while pld_out_valid was low");
      if (history_valid[DELAY-1]) begin
        last_data = history_data[DELAY-1];
        held = 1;
      end
      checked++;
    end else begin
      filled++;
    end
    for (int stage = DELAY - 1; stage > 0; stage--) begin
      history_valid[stage] = history_valid[stage-1];
      history_data[stage] = history_data[stage-1];
    end
    history_valid[0] = in_valid;
    history_data[0] = in_data;

    next_valid = random.percent(75);
    for (int word = 0; word < WIDTH / 64; word++)
      next_data[64 * word +: 64] = random.next();
  end

  always @(negedge clk) begin
    in_valid = next_valid;
    in_data = next_data;
  end

endmodule
