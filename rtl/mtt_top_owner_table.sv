module mtt_top_owner_table (
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic [1:0] slice,
  input  logic [5:0] block,
  output logic owner_valid,
  output logic [9:0] owner_index,

  input  logic write_enable,
  input  logic [9:0] write_index
);

  logic [7:0] address;
  logic [15:0] high_select;
  logic [15:0] low_select;
  logic [255:0] entry_write;
  logic [255:0] entry_valid;
  logic [9:0] entry_index [256];

  assign address = {slice, block};
  assign owner_valid = entry_valid[address];
  assign owner_index = entry_index[address];

  // one predecoded select serves the gates and the valid flags
  assign high_select = 16'd1 << address[7:4];
  assign low_select = 16'd1 << address[3:0];

  for (genvar entry = 0; entry < 256; entry++) begin : g_entry
    logic entry_clk;
    logic [9:0] stored;

    assign entry_write[entry] = write_enable && high_select[entry / 16] && low_select[entry % 16];

    always_ff @(posedge clk) begin
      if (!core_rst_n)
        entry_valid[entry] <= 1'b0;
      else if (entry_write[entry])
        entry_valid[entry] <= 1'b1;
    end

    mtt_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_index;
    end

    assign entry_index[entry] = stored;
  end

endmodule
