module mtt_slice_search
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic head_valid,
  input  dispatch_t head,
  output logic pop,

  // macro reads
  output logic root_read,
  output logic [5:0] root_row,
  input  logic [255:0] root_data,
  output logic root_busy,

  output logic group_read,
  output logic [5:0] group_row,
  input  logic [255:0] group_data,
  output logic group_busy,

  output logic [7:0] bank_read,
  output logic [7:0][7:0] bank_row,
  input  logic [7:0][127:0] bank_data,
  output logic [7:0] bank_busy,

  // other users of the macros
  input  logic fill_force,
  input  logic force_root,
  input  logic force_group,
  input  logic [7:0] force_banks,
  input  logic write_root,
  input  logic write_group,
  input  logic [7:0] write_banks,
  input  logic [7:0] split_banks,
  input  logic split_busy,
  input  logic split_take,

  // four-way compare result
  output logic result_valid,
  output logic result_fault,
  output logic [2:0] result_status,
  output logic [11:0] result_tag,
  output logic [43:0] result_offset,
  output logic [31:0] result_length,
  output logic [63:0] result_base,
  output logic [31:0] result_start,
  output logic [32:0] result_end,
  output logic result_first_last,
  output logic result_multi,
  output logic [10:0] result_extent,
  output logic [7:0] result_index,
  output logic [7:0] result_last_index
);

  logic advance;
  logic data_ready;

  // root fence stage
  logic root_valid;
  logic root_fault;
  logic [2:0] root_status;
  logic [11:0] root_tag;
  logic [43:0] root_offset;
  logic [31:0] root_length;
  logic [7:0] root_last_index;
  logic [5:0] root_first_block;
  logic root_ok;
  logic root_need;
  logic root_new;
  logic root_reread;
  logic root_clk;

  // block chosen
  logic block_valid;
  logic block_fault;
  logic [2:0] block_status;
  logic [11:0] block_tag;
  logic [43:0] block_offset;
  logic [31:0] block_length;
  logic [7:0] block_last_index;
  logic [5:0] block_first_block;
  logic [2:0] block_slot;
  logic block_clk;

  // group fence stage
  logic group_valid;
  logic group_fault;
  logic [2:0] group_status;
  logic [11:0] group_tag;
  logic [43:0] group_offset;
  logic [31:0] group_length;
  logic [7:0] group_last_index;
  logic [5:0] group_block;
  logic [2:0] group_slot;
  logic [32:0] group_limit_page;
  logic group_ok;
  logic group_need;
  logic group_new;
  logic group_reread;
  logic group_clk;

  // group of four chosen
  logic quad_valid;
  logic quad_fault;
  logic [2:0] quad_status;
  logic [11:0] quad_tag;
  logic [43:0] quad_offset;
  logic [31:0] quad_length;
  logic [7:0] quad_last_index;
  logic [5:0] quad_block;
  logic [2:0] quad_slot;
  logic [2:0] quad_group;
  logic [32:0] quad_limit_page;
  logic quad_clk;

  // extent bank stage
  logic bank_valid;
  logic bank_fault;
  logic [2:0] bank_status;
  logic [11:0] bank_tag;
  logic [43:0] bank_offset;
  logic [31:0] bank_length;
  logic [7:0] bank_last_index;
  logic [5:0] bank_block;
  logic [2:0] bank_slot;
  logic [2:0] bank_group;
  logic [32:0] bank_limit_page;
  logic [3:0] bank_ok;
  logic [3:0] bank_ok_next;
  logic bank_need;
  logic [7:0] bank_new;
  logic [7:0] bank_reread;
  logic bank_clk;

  // candidates registered
  logic candidate_valid;
  logic candidate_fault;
  logic [2:0] candidate_status;
  logic [11:0] candidate_tag;
  logic [43:0] candidate_offset;
  logic [31:0] candidate_length;
  logic [7:0] candidate_last_index;
  logic [5:0] candidate_block;
  logic [2:0] candidate_slot;
  logic [2:0] candidate_group;
  logic [32:0] candidate_limit_page;
  extent_t candidate_extent [4];
  logic candidate_clk;
  logic extent_clk;

  logic result_clk;

  // pipeline advance
  assign root_need = root_valid && !root_fault;
  assign group_need = group_valid && !group_fault;
  assign bank_need = bank_valid && !bank_fault;
  assign data_ready = (!root_need || root_ok) && (!group_need || group_ok) && (!bank_need || &bank_ok);

  // the split reads the banks while it continues, so the search stands still
  assign advance = !fill_force && !split_busy && data_ready && (!result_valid || (split_take && !result_multi));
  assign pop = advance && head_valid;

  // root fence read
  assign root_new = advance && head_valid && head.status == STATUS_OK;
  assign root_reread = !advance && root_need && !root_ok && !force_root;
  assign root_read = root_new || root_reread;
  // a stage that lost its macro output holds the pipeline (data_ready is low), so its reread row is chosen
  // from registered state alone and the advance stays off the macro address path
  assign root_row = (root_need && !root_ok) ? root_first_block : head.first_block;
  // busy flags for the fill arbiter, from registered state alone
  assign root_busy = (head_valid && head.status == STATUS_OK) || root_need;

  mtt_clock_gate u_root_gate (
    .clk(clk),
    .enable(advance && head_valid),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_fault <= head.status != STATUS_OK;
    root_status <= head.status;
    root_tag <= head.tag;
    root_offset <= head.offset;
    root_length <= head.length;
    root_last_index <= head.extent_count[7:0] - 1'b1;
    root_first_block <= head.first_block;
  end

  // eight-way root compare
  logic [7:0] root_candidates;
  logic [2:0] root_pick;
  logic root_found;

  assign root_candidates[0] = 1'b1;

  for (genvar slot = 1; slot < 8; slot++) begin : g_root_candidate
    assign root_candidates[slot] = 3'(slot) <= root_last_index[7:5];
  end

  mtt_slice_fence_select u_root_select (
    .starts(root_data),
    .page(root_offset[43:12]),
    .candidates(root_candidates),
    .index(root_pick),
    .found(root_found)
  );

  mtt_clock_gate u_block_gate (
    .clk(clk),
    .enable(advance && root_valid),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_fault <= root_fault || !root_found;
    block_status <= root_fault ? root_status : (root_found ? STATUS_OK : STATUS_RANGE);
    block_tag <= root_tag;
    block_offset <= root_offset;
    block_length <= root_length;
    block_last_index <= root_last_index;
    block_first_block <= root_first_block;
    block_slot <= root_pick;
  end

  // group fence read
  logic [5:0] block_number;
  logic [44:0] request_end;
  logic [32:0] limit_page;

  assign block_number = block_first_block + {3'b000, block_slot};
  assign group_new = advance && block_valid && !block_fault;
  assign group_reread = !advance && group_need && !group_ok && !force_group;
  assign group_read = group_new || group_reread;
  assign group_row = (group_need && !group_ok) ? group_block : block_number;
  assign group_busy = (block_valid && !block_fault) || group_need;

  // first page past the request, rounded up
  assign request_end = {1'b0, block_offset} + {13'b0, block_length};
  assign limit_page = request_end[44:12] + {32'b0, request_end[11:0] != '0};

  mtt_clock_gate u_group_gate (
    .clk(clk),
    .enable(advance && block_valid),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_fault <= block_fault;
    group_status <= block_status;
    group_tag <= block_tag;
    group_offset <= block_offset;
    group_length <= block_length;
    group_last_index <= block_last_index;
    group_block <= block_number;
    group_slot <= block_slot;
    group_limit_page <= limit_page;
  end

  // eight-way group compare
  logic [7:0] group_candidates;
  logic [2:0] group_pick;
  logic group_found;

  assign group_candidates[0] = 1'b1;

  for (genvar slot = 1; slot < 8; slot++) begin : g_group_candidate
    assign group_candidates[slot] = group_slot < group_last_index[7:5] || 3'(slot) <= group_last_index[4:2];
  end

  mtt_slice_fence_select u_group_select (
    .starts(group_data),
    .page(group_offset[43:12]),
    .candidates(group_candidates),
    .index(group_pick),
    .found(group_found)
  );

  mtt_clock_gate u_quad_gate (
    .clk(clk),
    .enable(advance && group_valid),
    .test_enable(scan_en),
    .gated_clk(quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_fault <= group_fault || !group_found;
    quad_status <= group_fault ? group_status : (group_found ? STATUS_OK : STATUS_RANGE);
    quad_tag <= group_tag;
    quad_offset <= group_offset;
    quad_length <= group_length;
    quad_last_index <= group_last_index;
    quad_block <= group_block;
    quad_slot <= group_slot;
    quad_group <= group_pick;
    quad_limit_page <= group_limit_page;
  end

  // extent bank reads, four banks of one half at one row
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_access
    localparam logic HALF = bank >= 4;

    assign bank_new[bank] = advance && quad_valid && !quad_fault && quad_group[0] == HALF;
    assign bank_reread[bank] = !advance && bank_need && bank_group[0] == HALF && !bank_ok[bank % 4] && !split_banks[bank] && !force_banks[bank];
    assign bank_busy[bank] = (quad_valid && !quad_fault && quad_group[0] == HALF) || (bank_need && bank_group[0] == HALF);
    assign bank_row[bank] = (bank_need && bank_group[0] == HALF && !bank_ok[bank % 4]) ? {bank_block, bank_group[2:1]} : {quad_block, quad_group[2:1]};
  end

  assign bank_read = bank_new | bank_reread;

  // a held stage loses its bank output to a split read or a forced fill write and reads it again
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      bank_ok_next[slot] = bank_ok[slot];
      if (advance || bank_reread[{bank_group[0], 2'(slot)}])
        bank_ok_next[slot] = 1'b1;
      else if (split_banks[{bank_group[0], 2'(slot)}] || write_banks[{bank_group[0], 2'(slot)}])
        bank_ok_next[slot] = 1'b0;
    end
  end

  mtt_clock_gate u_bank_gate (
    .clk(clk),
    .enable(advance && quad_valid),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_fault <= quad_fault;
    bank_status <= quad_status;
    bank_tag <= quad_tag;
    bank_offset <= quad_offset;
    bank_length <= quad_length;
    bank_last_index <= quad_last_index;
    bank_block <= quad_block;
    bank_slot <= quad_slot;
    bank_group <= quad_group;
    bank_limit_page <= quad_limit_page;
  end

  // candidate registers
  mtt_clock_gate u_extent_gate (
    .clk(clk),
    .enable(advance && bank_need),
    .test_enable(scan_en),
    .gated_clk(extent_clk)
  );

  always_ff @(posedge extent_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      candidate_extent[slot] <= bank_group[0] ? bank_data[slot + 4] : bank_data[slot];
    end
  end

  mtt_clock_gate u_candidate_gate (
    .clk(clk),
    .enable(advance && bank_valid),
    .test_enable(scan_en),
    .gated_clk(candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_fault <= bank_fault;
    candidate_status <= bank_status;
    candidate_tag <= bank_tag;
    candidate_offset <= bank_offset;
    candidate_length <= bank_length;
    candidate_last_index <= bank_last_index;
    candidate_block <= bank_block;
    candidate_slot <= bank_slot;
    candidate_group <= bank_group;
    candidate_limit_page <= bank_limit_page;
  end

  // four-way extent compare
  logic [31:0] page;
  logic [3:0] qualified;
  logic [3:0] contains;
  logic [3:0] covers;
  logic [32:0] extent_end [4];
  logic [1:0] pick;
  logic [3:0] select;
  logic found;
  logic hit;
  logic whole_quad;

  assign page = candidate_offset[43:12];
  assign whole_quad = {candidate_slot, candidate_group} < candidate_last_index[7:2];

  for (genvar slot = 0; slot < 4; slot++) begin : g_extent_compare
    assign extent_end[slot] = {1'b0, candidate_extent[slot].start_page} + {1'b0, candidate_extent[slot].page_count};
    assign qualified[slot] = (slot == 0 || whole_quad || 2'(slot) <= candidate_last_index[1:0]) && candidate_extent[slot].start_page <= page;
    assign contains[slot] = {1'b0, page} < extent_end[slot];
    assign covers[slot] = candidate_limit_page <= extent_end[slot];
  end

  always_comb begin
    pick = '0;
    for (int slot = 1; slot < 4; slot++) begin
      if (qualified[slot])
        pick = 2'(slot);
    end
  end

  // one-hot twin of pick, so that the result mux needs no decode
  assign select[0] = qualified[3:1] == 3'b000;
  assign select[1] = qualified[3:1] == 3'b001;
  assign select[2] = qualified[3:2] == 2'b01;
  assign select[3] = qualified[3];

  logic [63:0] picked_base;
  logic [31:0] picked_start;
  logic [32:0] picked_end;
  logic picked_contains;
  logic picked_covers;

  always_comb begin
    picked_base = '0;
    picked_start = '0;
    picked_end = '0;
    picked_contains = 1'b0;
    picked_covers = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      picked_base |= select[slot] ? candidate_extent[slot].physical_base : '0;
      picked_start |= select[slot] ? candidate_extent[slot].start_page : '0;
      picked_end |= select[slot] ? extent_end[slot] : '0;
      picked_contains |= select[slot] && contains[slot];
      picked_covers |= select[slot] && covers[slot];
    end
  end

  assign found = |qualified;
  assign hit = found && picked_contains;

  mtt_clock_gate u_result_gate (
    .clk(clk),
    .enable(advance && candidate_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_fault <= candidate_fault || !hit;
    result_status <= candidate_fault ? candidate_status : (hit ? STATUS_OK : STATUS_RANGE);
    result_tag <= candidate_tag;
    result_offset <= candidate_offset;
    result_length <= candidate_length;
    result_base <= picked_base;
    result_start <= picked_start;
    result_end <= picked_end;
    result_first_last <= picked_covers;
    result_multi <= !candidate_fault && hit && !picked_covers;
    result_extent <= {candidate_block, candidate_group, pick};
    result_index <= {candidate_slot, candidate_group, pick};
    result_last_index <= candidate_last_index;
  end

  // stage valid and data flags
  logic valid_clk;

  mtt_clock_gate u_valid_gate (
    .clk(clk),
    .enable(advance || !reset_n),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!reset_n) begin
      root_valid <= 1'b0;
      block_valid <= 1'b0;
      group_valid <= 1'b0;
      quad_valid <= 1'b0;
      bank_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      root_valid <= head_valid;
      block_valid <= root_valid;
      group_valid <= block_valid;
      quad_valid <= group_valid;
      bank_valid <= quad_valid;
      candidate_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      root_ok <= 1'b1;
      group_ok <= 1'b1;
      bank_ok <= '1;
    end else begin
      if (advance)
        result_valid <= candidate_valid;
      else if (split_take)
        result_valid <= 1'b0;

      if (advance || root_reread)
        root_ok <= 1'b1;
      else if (write_root)
        root_ok <= 1'b0;

      if (advance || group_reread)
        group_ok <= 1'b1;
      else if (write_group)
        group_ok <= 1'b0;

      bank_ok <= bank_ok_next;
    end
  end

endmodule
