module mtt_slice_fence_select (
  input  logic [255:0] starts,
  input  logic [31:0] page,
  input  logic [7:0] candidates,
  output logic [2:0] index,
  output logic found
);

  logic [7:0] qualified;

  for (genvar slot = 0; slot < 8; slot++) begin : g_compare
    assign qualified[slot] = candidates[slot] && starts[32*slot +: 32] <= page;
  end

  // highest qualifying slot
  always_comb begin
    index = '0;
    for (int slot = 1; slot < 8; slot++) begin
      if (qualified[slot])
        index = 3'(slot);
    end
  end

  assign found = |qualified;

endmodule
