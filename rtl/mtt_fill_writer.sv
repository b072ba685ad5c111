module mtt_fill_writer
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // fill control
  input  logic setup,
  input  logic [5:0] first_block,
  input  logic [8:0] extent_count,
  input  logic enable,
  output logic write_end,

  // fill buffer reads
  output logic read_valid,
  output logic read_half,
  output logic [5:0] read_row,
  input  logic [255:0] read_data0,
  input  logic [255:0] read_data1,

  // writes to the fill station
  output logic item_valid,
  input  logic item_ready,
  output logic [1:0] item_kind,
  output logic [9:0] item_index,
  output logic item_last,
  output logic [255:0] item_data
);

  typedef enum logic [1:0] {
    PHASE_EXTENTS,
    PHASE_GROUP,
    PHASE_ROOT,
    PHASE_END
  } phase_t;

  phase_t phase;
  logic [7:0] last_extent;
  logic [6:0] item;
  logic [2:0] word;
  logic handoff;
  logic slot_free;
  logic extent_issue;
  logic gather_start;
  logic gather_issue;
  logic gather_end;
  logic extent_end;
  logic block_end;
  logic [5:0] extent_row;
  logic [5:0] group_row;
  logic [5:0] root_row;
  logic [5:0] extent_block;
  logic [9:0] extent_index;
  logic [5:0] fence_block;
  logic [1:0] issue_kind;
  logic [9:0] issue_index;

  logic pend_valid;
  logic pend_gather;
  logic pend_half;
  logic pend_word_valid;
  logic pend_row_end;
  logic [1:0] pend_kind;
  logic [9:0] pend_index;
  logic pend_last;

  logic shift_valid;
  logic shift_word_valid;
  logic shift_row_end;
  logic [1:0] shift_kind;
  logic [9:0] shift_index;
  logic shift_last;

  logic [255:0] read_hold0;
  logic [255:0] read_hold1;
  logic [255:0] fence_row;
  logic [31:0] fence_word;

  logic extent_stage;
  logic fence_stage;
  logic staged_valid;
  logic staged_extent;
  logic staged_half;
  logic [1:0] staged_kind;
  logic [9:0] staged_index;
  logic staged_last;

  logic setup_clk;
  logic item_clk;
  logic hold0_clk;
  logic hold1_clk;
  logic fence_clk;
  logic staged_clk;

  // fill size
  mtt_clock_gate u_setup_gate (
    .clk(clk),
    .enable(setup),
    .test_enable(scan_en),
    .gated_clk(setup_clk)
  );

  always_ff @(posedge setup_clk)
    last_extent <= extent_count[7:0] - 8'd1;

  // read issue
  // A read starts only when nothing is in flight and the staging slot is empty or leaving, so the
  // staging registers never need a stall. A fence gather then reads its eight rows back to back.
  assign handoff = staged_valid & item_ready;
  assign slot_free = ~pend_valid & ~shift_valid & (~staged_valid | handoff);
  assign extent_issue = enable & (phase == PHASE_EXTENTS) & slot_free;
  assign gather_start = enable & ((phase == PHASE_GROUP) | (phase == PHASE_ROOT)) & (word == 3'd0) & slot_free;
  assign gather_issue = gather_start | (word != 3'd0);
  assign gather_end = gather_issue & (word == 3'd7);
  assign extent_end = extent_issue & (item == last_extent[7:1]);
  assign block_end = gather_end & (phase == PHASE_GROUP) & (item[2:0] == last_extent[7:5]);

  assign read_valid = extent_issue | gather_issue;
  assign read_half = extent_issue & item[0];

  assign extent_row = item[6:1];
  assign group_row = {item[2:0], word};
  assign root_row = {word, 3'b000};
  assign read_row = (phase == PHASE_EXTENTS) ? extent_row : (phase == PHASE_GROUP) ? group_row : root_row;

  // sequence counters
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      phase <= PHASE_END;
    else if (setup)
      phase <= PHASE_EXTENTS;
    else if (extent_end)
      phase <= PHASE_GROUP;
    else if (block_end)
      phase <= PHASE_ROOT;
    else if (gather_end & (phase == PHASE_ROOT))
      phase <= PHASE_END;
  end

  mtt_clock_gate u_item_gate (
    .clk(clk),
    .enable(~core_rst_n | setup | extent_issue | (gather_end & (phase == PHASE_GROUP))),
    .test_enable(scan_en),
    .gated_clk(item_clk)
  );

  always_ff @(posedge item_clk) begin
    if (!core_rst_n)
      item <= 7'd0;
    else if (setup | extent_end)
      item <= 7'd0;
    else
      item <= item + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      word <= 3'd0;
    else if (gather_issue)
      word <= word + 3'd1;
  end

  // write kind and index
  assign extent_block = first_block + {3'd0, item[6:4]};
  assign fence_block = first_block + {3'd0, item[2:0]};
  assign extent_index = {extent_block, item[3:0]};

  always_comb begin
    case (phase)
      PHASE_EXTENTS: begin
        issue_kind = FILL_EXTENTS;
        issue_index = extent_index;
      end
      PHASE_GROUP: begin
        issue_kind = FILL_GROUP_FENCE;
        issue_index = {4'd0, fence_block};
      end
      default: begin
        issue_kind = FILL_ROOT_FENCE;
        issue_index = {4'd0, first_block};
      end
    endcase
  end

  // buffer read in flight
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      pend_valid <= 1'b0;
    else
      pend_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    pend_gather <= gather_issue;
    pend_half <= read_half;
    pend_word_valid <= (read_row <= last_extent[7:2]);
    pend_row_end <= gather_end;
    pend_kind <= issue_kind;
    pend_index <= issue_index;
    pend_last <= phase == PHASE_ROOT;
  end

  // buffer outputs registered
  mtt_clock_gate u_hold0_gate (
    .clk(clk),
    .enable(pend_valid & ~pend_half),
    .test_enable(scan_en),
    .gated_clk(hold0_clk)
  );

  always_ff @(posedge hold0_clk)
    read_hold0 <= read_data0;

  mtt_clock_gate u_hold1_gate (
    .clk(clk),
    .enable(pend_valid & pend_half),
    .test_enable(scan_en),
    .gated_clk(hold1_clk)
  );

  always_ff @(posedge hold1_clk)
    read_hold1 <= read_data1;

  // fence assembly
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      shift_valid <= 1'b0;
    else
      shift_valid <= pend_valid & pend_gather;
  end

  always_ff @(posedge clk) begin
    shift_word_valid <= pend_word_valid;
    shift_row_end <= pend_row_end;
    shift_kind <= pend_kind;
    shift_index <= pend_index;
    shift_last <= pend_last;
  end

  // Entries past the extent count read rows that this fill never wrote, so they are set to all ones.
  assign fence_word = shift_word_valid ? read_hold0[31:0] : 32'hffff_ffff;

  mtt_clock_gate u_fence_gate (
    .clk(clk),
    .enable(shift_valid),
    .test_enable(scan_en),
    .gated_clk(fence_clk)
  );

  always_ff @(posedge fence_clk)
    fence_row <= {fence_word, fence_row[255:32]};

  // staging slot
  assign extent_stage = pend_valid & ~pend_gather;
  assign fence_stage = shift_valid & shift_row_end;

  mtt_clock_gate u_staged_gate (
    .clk(clk),
    .enable(extent_stage | fence_stage),
    .test_enable(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_extent <= extent_stage;
    staged_half <= extent_stage & pend_half;
    staged_kind <= extent_stage ? pend_kind : shift_kind;
    staged_index <= extent_stage ? pend_index : shift_index;
    staged_last <= extent_stage ? pend_last : shift_last;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      staged_valid <= 1'b0;
    else
      staged_valid <= extent_stage | fence_stage | (staged_valid & ~handoff);
  end

  assign item_valid = staged_valid;
  assign item_kind = staged_kind;
  assign item_index = staged_index;
  assign item_last = staged_last;
  assign write_end = handoff & staged_last;

  always_comb begin
    item_data = fence_row;
    if (staged_extent)
      item_data = staged_half ? read_hold1 : read_hold0;
  end

endmodule
