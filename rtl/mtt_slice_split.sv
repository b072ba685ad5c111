module mtt_slice_split
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic result_valid,
  input  logic result_fault,
  input  logic [2:0] result_status,
  input  logic [11:0] result_tag,
  input  logic [43:0] result_offset,
  input  logic [31:0] result_length,
  input  logic [63:0] result_base,
  input  logic [31:0] result_start,
  input  logic [32:0] result_end,
  input  logic result_first_last,
  input  logic result_multi,
  input  logic [10:0] result_extent,
  input  logic [7:0] result_index,
  input  logic [7:0] result_last_index,

  input  logic fill_force,
  output logic take,
  output logic busy,

  // extent reads beyond the candidates
  output logic [7:0] read_banks,
  output logic [7:0] read_row,
  input  logic read_grant,
  input  logic [7:0][127:0] bank_data,

  // to the output stage
  input  logic accept,
  output logic segment_valid,
  output logic [111:0] segment_word
);

  logic segment_free;
  logic emit;
  logic read_ok;
  logic request_clk;
  logic state_clk;
  logic segment_clk;

  logic [11:0] remaining_offset;
  logic [19:0] remaining_pages;
  logic [31:0] remaining;
  logic [32:0] previous_end;
  logic [10:0] next_extent;
  logic [7:0] index;
  logic [7:0] last_index;
  logic [11:0] tag;

  logic at_end;
  logic at_end_after;
  logic read_want;
  logic [10:0] result_next;
  logic [10:0] extent_after;
  logic [10:0] read_extent;

  assign remaining = {remaining_pages, remaining_offset};
  assign segment_free = !segment_valid || accept;
  assign take = result_valid && !busy && segment_free && !fill_force;
  assign at_end = index == last_index;
  assign at_end_after = index + 1'b1 == last_index;
  assign emit = busy && (read_ok || at_end) && segment_free && !fill_force;

  // first segment
  logic [63:0] first_address;
  logic [31:0] first_length;
  logic [31:0] first_remaining;
  logic [111:0] first_word;

  assign first_address = result_base + {20'b0, result_offset} - {20'b0, result_start, 12'b0};
  assign first_length = result_first_last ? result_length : {result_end[19:0], 12'b0} - result_offset[31:0];
  assign first_remaining = result_offset[31:0] + result_length - {result_end[19:0], 12'b0};

  always_comb begin
    if (result_fault)
      first_word = {result_status, 1'b1, result_tag, 32'b0, 64'b0};
    else
      first_word = {STATUS_OK, result_first_last, result_tag, first_length, first_address};
  end

  // following segments, one extent each, straight from the bank output
  extent_t extent;
  logic gap;
  logic [31:0] extent_bytes;
  logic takes_rest;
  logic last_now;
  logic [32:0] extent_end;
  logic [111:0] follow_word;

  assign extent = bank_data[next_extent[2:0]];
  assign gap = {1'b0, extent.start_page} != previous_end;
  assign extent_bytes = {extent.page_count[19:0], 12'b0};
  assign takes_rest = extent.page_count[31:20] != '0 || extent_bytes >= remaining;
  assign last_now = at_end || gap || takes_rest;
  assign extent_end = {1'b0, extent.start_page} + {1'b0, extent.page_count};

  always_comb begin
    if (at_end || gap)
      follow_word = {STATUS_RANGE, 1'b1, tag, 32'b0, 64'b0};
    else
      follow_word = {STATUS_OK, takes_rest, tag, takes_rest ? remaining : extent_bytes, extent.physical_base};
  end

  // the next extent is read in every cycle of a continuation, held or not, so no other access takes its bank output.
  // the read ahead ignores the last flag to keep the bank enables off the bank output path.
  assign read_want = (take && result_multi && result_index != result_last_index) || (busy && !at_end && !(emit && at_end_after));
  assign result_next = result_extent + 1'b1;
  assign extent_after = next_extent + 1'b1;
  assign read_extent = take ? result_next : (emit ? extent_after : next_extent);
  assign read_row = read_extent[10:3];

  // bank selects decoded before the take and emit mux, to keep the decode off the macro address path
  for (genvar bank = 0; bank < 8; bank++) begin : g_read_bank
    logic take_hit;
    logic emit_hit;
    logic hold_hit;

    assign take_hit = result_next[2:0] == 3'(bank);
    assign emit_hit = extent_after[2:0] == 3'(bank);
    assign hold_hit = next_extent[2:0] == 3'(bank);
    assign read_banks[bank] = read_want && (take ? take_hit : (emit ? emit_hit : hold_hit));
  end

  // request state, the bits below a page only change when a request is taken
  mtt_clock_gate u_request_gate (
    .clk(clk),
    .enable(take && result_multi),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    remaining_offset <= first_remaining[11:0];
    last_index <= result_last_index;
    tag <= result_tag;
  end

  // continuation state
  mtt_clock_gate u_state_gate (
    .clk(clk),
    .enable((take && result_multi) || emit),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    remaining_pages <= take ? first_remaining[31:12] : remaining_pages - extent_bytes[31:12];
    previous_end <= take ? result_end : extent_end;
    next_extent <= read_extent;
    index <= take ? result_index : index + 1'b1;
  end

  // segment register
  mtt_clock_gate u_segment_gate (
    .clk(clk),
    .enable(take || emit),
    .test_enable(scan_en),
    .gated_clk(segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment_word <= take ? first_word : follow_word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      read_ok <= 1'b0;
      segment_valid <= 1'b0;
    end else begin
      if (take)
        busy <= result_multi;
      else if (emit && last_now)
        busy <= 1'b0;
      read_ok <= read_grant;
      segment_valid <= take || emit || (segment_valid && !accept);
    end
  end

endmodule
