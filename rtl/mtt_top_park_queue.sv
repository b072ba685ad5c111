module mtt_top_park_queue
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic push,
  input  dispatch_t push_entry,
  input  logic pop,
  output dispatch_t head,
  output logic empty,
  output logic full
);

  logic [2:0] count;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  dispatch_t entry [4];

  assign empty = count == 3'd0;
  assign full = count == 3'd4;
  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count <= 3'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      if (push && !pop)
        count <= count + 3'd1;
      else if (pop && !push)
        count <= count - 3'd1;
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    logic entry_clk;
    dispatch_t stored;

    mtt_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == 2'(slot)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign entry[slot] = stored;
  end

endmodule
