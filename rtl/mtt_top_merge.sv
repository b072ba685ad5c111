module mtt_top_merge
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // return stations
  input  logic [3:0] slice_valid,
  output logic [3:0] slice_ready,
  input  logic [3:0][111:0] slice_data,

  // key faults
  input  logic fault_valid,
  output logic fault_ready,
  input  logic [11:0] fault_tag,

  // segment port
  output logic seg_valid,
  input  logic seg_ready,
  output logic [127:0] seg_data,

  // last segment taken from each slice
  output logic [3:0] completed
);

  logic [4:0] source_valid;
  logic [4:0][111:0] source_data;
  segment_t fault_segment;

  logic [2:0] pointer;
  logic locked;
  logic arbiter_clk;
  logic [2:0] grant;
  logic grant_valid;
  logic [3:0] candidate;
  segment_t granted;

  logic skid_valid;
  logic [111:0] skid_data;
  logic [111:0] segment_word;
  logic accept;
  logic in_transfer;
  logic out_free;
  logic out_load;
  logic skid_load;
  logic out_clk;
  logic skid_clk;

  // key fault answer
  always_comb begin
    fault_segment = '0;
    fault_segment.status = STATUS_KEY;
    fault_segment.last = 1'b1;
    fault_segment.tag = fault_tag;
  end

  assign source_valid = {fault_valid, slice_valid};
  assign source_data = {fault_segment[111:0], slice_data};

  // round robin that keeps its grant until the last segment of a request
  always_comb begin
    grant = pointer;
    grant_valid = 1'b0;
    candidate = 4'd0;
    if (locked) begin
      grant_valid = source_valid[pointer];
    end else begin
      for (int step = 4; step >= 0; step--) begin
        candidate = {1'b0, pointer} + 4'(step);
        if (candidate > 4'd4)
          candidate = candidate - 4'd5;
        if (source_valid[candidate[2:0]]) begin
          grant = candidate[2:0];
          grant_valid = 1'b1;
        end
      end
    end
  end

  assign granted = segment_t'({16'b0, source_data[grant]});
  assign accept = !skid_valid;
  assign in_transfer = accept && grant_valid;

  always_comb begin
    slice_ready = 4'd0;
    fault_ready = 1'b0;
    if (accept) begin
      if (grant == 3'd4)
        fault_ready = 1'b1;
      else
        slice_ready[grant[1:0]] = 1'b1;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_completed
    assign completed[slice] = in_transfer && grant == 3'(slice) && granted.last;
  end

  // while locked the pointer names the source that holds the grant
  mtt_clock_gate u_arbiter_gate (
    .clk(clk),
    .enable(in_transfer || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(arbiter_clk)
  );

  always_ff @(posedge arbiter_clk) begin
    if (!core_rst_n) begin
      pointer <= 3'd0;
      locked <= 1'b0;
    end else begin
      locked <= !granted.last;
      if (!granted.last)
        pointer <= grant;
      else if (grant == 3'd4)
        pointer <= 3'd0;
      else
        pointer <= grant + 3'd1;
    end
  end

  // segment port register with a skid, so that seg_ready only enables the port register
  assign out_free = !seg_valid || seg_ready;
  assign out_load = out_free && (skid_valid || in_transfer);
  assign skid_load = in_transfer && !out_free;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      seg_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        seg_valid <= skid_valid || in_transfer;
        skid_valid <= 1'b0;
      end else if (in_transfer) begin
        skid_valid <= 1'b1;
      end
    end
  end

  mtt_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    segment_word <= skid_valid ? skid_data : granted[111:0];
  end

  // bits [127:112] of the segment word are reserved and read as 0
  assign seg_data = {16'b0, segment_word};

  mtt_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= granted[111:0];
  end

endmodule
