module mtt_fill_station (
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // walker side
  input  logic in_valid,
  output logic in_ready,
  input  logic [3:0] in_select,
  input  logic [1:0] in_kind,
  input  logic [9:0] in_index,
  input  logic in_last,
  input  logic [255:0] in_data,
  output logic [3:0] done,

  // slice side
  output logic [3:0] fill_valid,
  input  logic [3:0] fill_ready,
  output logic [1:0] fill_kind,
  output logic [9:0] fill_index,
  output logic fill_last,
  output logic [255:0] fill_data,
  input  logic [3:0] fill_done
);

  logic full;
  logic load;
  logic accept;
  logic [3:0] select;
  logic [3:0] done_hold;
  logic data_clk;

  // One entry with a registered ready takes a write every other cycle at best.
  assign load = in_valid & ~full;
  assign accept = |(fill_valid & fill_ready);

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      full <= 1'b0;
    else if (full)
      full <= ~accept;
    else
      full <= in_valid;
  end

  assign in_ready = ~full;

  mtt_clock_gate u_data_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    select <= in_select;
    fill_kind <= in_kind;
    fill_index <= in_index;
    fill_last <= in_last;
    fill_data <= in_data;
  end

  assign fill_valid = select & {4{full}};

  // fill done return
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      done_hold <= 4'd0;
    else
      done_hold <= fill_done;
  end

  assign done = done_hold;

endmodule
