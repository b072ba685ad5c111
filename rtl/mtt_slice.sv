module mtt_slice
  import mtt_pkg::*;
#(
  parameter int QUEUE_DEPTH = mtt_pkg::QUEUE_DEPTH
) (
  input  logic clk,
  input  logic rst_n,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // dispatch from the top
  input  logic disp_valid,
  output logic disp_ready,
  input  logic [DISPATCH_WIDTH-1:0] disp_data,

  // segments to the merge
  output logic seg_valid,
  input  logic seg_ready,
  output logic [111:0] seg_data,

  // fill writes from the walker
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [1:0] fill_kind,
  input  logic [9:0] fill_index,
  input  logic fill_last,
  input  logic [255:0] fill_data,
  output logic fill_done
);

  logic reset_n;

  // rst_n is already synchronized, one more register eases its fan-out
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

  // request buffer
  logic head_valid;
  dispatch_t head;
  logic pop;

  mtt_slice_request_buffer #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_request_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .head_valid(head_valid),
    .head(head),
    .pop(pop)
  );

  // fill holding register
  logic fill_pending;
  logic fill_force;
  logic fill_want_root;
  logic fill_want_group;
  logic [7:0] fill_want_banks;
  logic [7:0] fill_row;
  logic [255:0] fill_word;
  logic fill_write;

  mtt_slice_fill u_fill (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_kind(fill_kind),
    .fill_index(fill_index),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .fill_done(fill_done),
    .pending(fill_pending),
    .force_write(fill_force),
    .want_root(fill_want_root),
    .want_group(fill_want_group),
    .want_banks(fill_want_banks),
    .row(fill_row),
    .word(fill_word),
    .write(fill_write)
  );

  // macro outputs
  logic [255:0] root_data;
  logic [255:0] group_data;
  logic [7:0][127:0] bank_data;

  // search pipeline
  logic root_read;
  logic [5:0] root_row;
  logic root_busy;
  logic group_read;
  logic [5:0] group_row;
  logic group_busy;
  logic [7:0] bank_read;
  logic [7:0][7:0] bank_row;
  logic [7:0] bank_busy;
  logic write_root;
  logic write_group;
  logic [7:0] write_banks;
  logic [7:0] split_banks;
  logic split_busy;
  logic split_take;

  logic result_valid;
  logic result_fault;
  logic [2:0] result_status;
  logic [11:0] result_tag;
  logic [43:0] result_offset;
  logic [31:0] result_length;
  logic [63:0] result_base;
  logic [31:0] result_start;
  logic [32:0] result_end;
  logic result_first_last;
  logic result_multi;
  logic [10:0] result_extent;
  logic [7:0] result_index;
  logic [7:0] result_last_index;

  mtt_slice_search u_search (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head(head),
    .pop(pop),
    .root_read(root_read),
    .root_row(root_row),
    .root_data(root_data),
    .root_busy(root_busy),
    .group_read(group_read),
    .group_row(group_row),
    .group_data(group_data),
    .group_busy(group_busy),
    .bank_read(bank_read),
    .bank_row(bank_row),
    .bank_data(bank_data),
    .bank_busy(bank_busy),
    .fill_force(fill_force),
    .force_root(fill_force && fill_want_root),
    .force_group(fill_force && fill_want_group),
    .force_banks(fill_force ? fill_want_banks : 8'b0),
    .write_root(write_root),
    .write_group(write_group),
    .write_banks(write_banks),
    .split_banks(split_banks),
    .split_busy(split_busy),
    .split_take(split_take),
    .result_valid(result_valid),
    .result_fault(result_fault),
    .result_status(result_status),
    .result_tag(result_tag),
    .result_offset(result_offset),
    .result_length(result_length),
    .result_base(result_base),
    .result_start(result_start),
    .result_end(result_end),
    .result_first_last(result_first_last),
    .result_multi(result_multi),
    .result_extent(result_extent),
    .result_index(result_index),
    .result_last_index(result_last_index)
  );

  // split stage
  logic [7:0] split_read_banks;
  logic [7:0][7:0] split_read_rows;
  logic segment_accept;
  logic segment_valid;
  logic [111:0] segment_word;

  mtt_slice_split u_split (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_fault(result_fault),
    .result_status(result_status),
    .result_tag(result_tag),
    .result_offset(result_offset),
    .result_length(result_length),
    .result_base(result_base),
    .result_start(result_start),
    .result_end(result_end),
    .result_first_last(result_first_last),
    .result_multi(result_multi),
    .result_extent(result_extent),
    .result_index(result_index),
    .result_last_index(result_last_index),
    .fill_force(fill_force),
    .take(split_take),
    .busy(split_busy),
    .read_banks(split_read_banks),
    .read_rows(split_read_rows),
    .read_grant(split_banks),
    .bank_data(bank_data),
    .accept(segment_accept),
    .segment_valid(segment_valid),
    .segment_word(segment_word)
  );

  // output register and skid
  mtt_slice_output u_output (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .segment_valid(segment_valid),
    .segment_word(segment_word),
    .accept(segment_accept),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data)
  );

  // macro arbitration
  // split reads and forced fill writes hold the search, so they never meet a new search read.
  // any other fill write waits for a macro that no stage reads or holds data in.
  logic fill_free;
  logic split_may_read;

  for (genvar bank = 0; bank < 8; bank++) begin : g_split_read
    assign split_banks[bank] = split_read_banks[bank] && !(fill_force && fill_want_banks[bank]);
  end

  // a bank write also waits while the split may read, judged from registered state to keep it off the address path
  assign split_may_read = split_busy || (result_valid && result_multi);
  assign fill_free = !(fill_want_root && root_busy) && !(fill_want_group && group_busy) && (fill_want_banks & bank_busy) == '0 && !(fill_want_banks != '0 && split_may_read);
  assign fill_write = fill_pending && (fill_force || fill_free);
  assign write_root = fill_write && fill_want_root;
  assign write_group = fill_write && fill_want_group;
  assign write_banks = fill_write ? fill_want_banks : 8'b0;

  // root and group fences
  mtt_sram_64x256 u_root_fence (
    .clk(clk),
    .chip_enable(root_read || write_root),
    .write_enable(write_root),
    .address(write_root ? fill_row[5:0] : root_row),
    .write_data(fill_word),
    .read_data(root_data)
  );

  mtt_sram_64x256 u_group_fence (
    .clk(clk),
    .chip_enable(group_read || write_group),
    .write_enable(write_group),
    .address(write_group ? fill_row[5:0] : group_row),
    .write_data(fill_word),
    .read_data(group_data)
  );

  // extent banks, even banks take the low extent of a fill pair
  for (genvar bank = 0; bank < 8; bank++) begin : g_extent_bank
    logic [7:0] address;

    always_comb begin
      if (write_banks[bank])
        address = fill_row;
      else if (split_banks[bank])
        address = split_read_rows[bank];
      else
        address = bank_row[bank];
    end

    mtt_sram_256x128 u_bank (
      .clk(clk),
      .chip_enable(bank_read[bank] || split_banks[bank] || write_banks[bank]),
      .write_enable(write_banks[bank]),
      .address(address),
      .write_data(fill_word[128*(bank % 2) +: 128]),
      .read_data(bank_data[bank])
    );
  end

endmodule
