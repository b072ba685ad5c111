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
  output logic [7:0][7:0] read_rows,
  input  logic [7:0] read_grant,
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

  // each bank's read address comes from registered state alone, so no path from the output handshake reaches a macro.
  // in a continuation both the held extent and the one after it are read in every cycle; they lie in adjacent banks,
  // and the emit decides only which bank output is used in the next cycle.
  // ahead of a take the first continuation extent is read in every cycle that the result waits.
  logic want_take;
  logic want_current;
  logic want_after;

  assign want_take = !busy && result_valid && result_multi && result_index != result_last_index;
  assign want_current = busy && !at_end;
  assign want_after = busy && !at_end && !at_end_after;
  assign result_next = result_extent + 1'b1;
  assign extent_after = next_extent + 1'b1;
  assign read_extent = take ? result_next : (emit ? extent_after : next_extent);

  for (genvar bank = 0; bank < 8; bank++) begin : g_read_bank
    logic take_hit;
    logic current_hit;
    logic after_hit;

    assign take_hit = result_next[2:0] == 3'(bank);
    assign current_hit = next_extent[2:0] == 3'(bank);
    assign after_hit = extent_after[2:0] == 3'(bank);
    assign read_banks[bank] = (want_take && take_hit) || (want_current && current_hit) || (want_after && after_hit);
    assign read_rows[bank] = busy ? (after_hit ? extent_after[10:3] : next_extent[10:3]) : result_next[10:3];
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
      // the bank of the extent used in the next cycle was read in this one
      read_ok <= read_grant[read_extent[2:0]];
      segment_valid <= take || emit || (segment_valid && !accept);
    end
  end

endmodule
