module mtt_slice_fill
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic fill_valid,
  output logic fill_ready,
  input  logic [1:0] fill_kind,
  input  logic [9:0] fill_index,
  input  logic fill_last,
  input  logic [255:0] fill_data,
  output logic fill_done,

  output logic pending,
  output logic force_write,
  output logic want_root,
  output logic want_group,
  output logic [7:0] want_banks,
  output logic [7:0] row,
  output logic [255:0] word,
  input  logic write
);

  logic accept;
  logic pending_next;
  logic holding_clk;
  logic wait_clk;
  logic [3:0] wait_count;
  logic last;
  logic target_root;
  logic target_group;
  logic [7:0] target_banks;
  logic [7:0] entry_banks;
  logic [7:0] entry_row;

  assign accept = fill_valid && fill_ready;
  assign pending_next = accept || (pending && !write);

  // target decode on entry
  always_comb begin
    entry_banks = '0;
    entry_row = {2'b00, fill_index[5:0]};
    if (fill_kind == FILL_EXTENTS) begin
      entry_banks[{fill_index[1:0], 1'b0}] = 1'b1;
      entry_banks[{fill_index[1:0], 1'b1}] = 1'b1;
      entry_row = fill_index[9:2];
    end
  end

  // holding register
  mtt_clock_gate u_holding_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    word <= fill_data;
    row <= entry_row;
    last <= fill_last;
    target_root <= fill_kind == FILL_ROOT_FENCE;
    target_group <= fill_kind == FILL_GROUP_FENCE;
    target_banks <= entry_banks;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      fill_ready <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      pending <= pending_next;
      fill_ready <= !pending_next;
      fill_done <= write && last;
    end
  end

  // wait count, the write is forced once it has waited 15 cycles.
  // the force is registered a cycle ahead because it steers every macro address.
  mtt_clock_gate u_wait_gate (
    .clk(clk),
    .enable(accept || (pending && !write) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    if (!reset_n || accept)
      wait_count <= '0;
    else
      wait_count <= wait_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      force_write <= 1'b0;
    else
      force_write <= pending && !write && wait_count == 4'd14;
  end
  assign want_root = pending && target_root;
  assign want_group = pending && target_group;
  assign want_banks = pending ? target_banks : '0;

endmodule
