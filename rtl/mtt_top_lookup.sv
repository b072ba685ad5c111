module mtt_top_lookup
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // ingress head
  input  logic in_valid,
  output logic in_ready,
  input  request_t in_request,

  // holds from the write port and the miss control
  input  logic hold,
  input  logic retry_release,
  output logic pipe_empty,

  // descriptor bank read
  output logic read_enable,
  output logic [9:0] read_index,
  input  logic [127:0] read_row,

  // miss control
  input  logic miss_idle,
  input  logic [9:0] miss_index,
  input  logic fill_failed,
  input  logic park_full,
  output logic miss_start,
  output logic park_push,
  output dispatch_t park_entry,
  output logic [9:0] start_index,
  output logic [1:0] start_slice,
  output logic [5:0] start_first_block,
  output logic [3:0] start_block_count,
  output logic [8:0] start_extent_count,
  output logic [57:0] start_list_address,

  // dispatch to the slice stations
  output logic dispatch_valid,
  output logic [1:0] dispatch_slice,
  output dispatch_t dispatch_data,
  input  logic [3:0] dispatch_ready,

  // key faults to the merge
  output logic fault_valid,
  output logic [11:0] fault_tag,
  input  logic fault_ready
);

  typedef enum logic [1:0] {
    KIND_KEY,
    KIND_HIT,
    KIND_MISS
  } kind_t;

  // edge 1 stage
  logic first_valid;
  request_t first_request;
  logic first_clk;

  // edge 2 stage
  logic second_valid;
  request_t second_request;
  kind_t second_kind;
  logic [2:0] second_status;
  logic [1:0] second_slice;
  logic [5:0] second_first_block;
  logic [3:0] second_block_count;
  logic [8:0] second_extent_count;
  logic [57:0] second_list_address;
  logic second_clk;

  // retry buffer
  logic [1:0] retry_count;
  request_t retry_request [2];
  logic retry_load;
  logic retry_clk;

  logic second_leave;
  logic second_free;
  logic park_allowed;
  logic retry_event;
  logic first_advance;
  logic first_free;
  logic first_held;
  logic issue_open;
  logic issue_retry;
  logic issue_ingress;
  logic issue;
  request_t issue_request;

  descriptor_t row;
  logic key_fault;
  logic rights_fault;
  logic range_fault;
  logic length_fault;
  kind_t check_kind;
  logic [2:0] check_status;

  // stage 2 outcome
  // a miss on a failed fill waits in the retry buffer and starts a new fill
  assign park_allowed = miss_idle || (miss_index == second_request.key[9:0] && !park_full && !fill_failed);

  always_comb begin
    second_leave = 1'b0;
    case (second_kind)
      KIND_KEY: second_leave = fault_ready;
      KIND_HIT: second_leave = dispatch_ready[second_slice];
      default: second_leave = 1'b1;
    endcase
    second_leave = second_leave && second_valid;
  end

  assign retry_event = second_valid && second_kind == KIND_MISS && !park_allowed;
  assign second_free = !second_valid || second_leave;

  assign fault_valid = second_valid && second_kind == KIND_KEY;
  assign fault_tag = second_request.tag;

  assign dispatch_valid = second_valid && second_kind == KIND_HIT;
  assign dispatch_slice = second_slice;
  assign dispatch_data.extent_count = second_extent_count;
  assign dispatch_data.first_block = second_first_block;
  assign dispatch_data.length = second_request.length;
  assign dispatch_data.offset = second_request.offset[43:0];
  assign dispatch_data.tag = second_request.tag;
  assign dispatch_data.status = second_status;

  assign park_push = second_valid && second_kind == KIND_MISS && park_allowed;
  assign miss_start = park_push && miss_idle;
  assign park_entry = dispatch_data;
  assign start_index = second_request.key[9:0];
  assign start_slice = second_slice;
  assign start_first_block = second_first_block;
  assign start_block_count = second_block_count;
  assign start_extent_count = second_extent_count;
  assign start_list_address = second_list_address;

  // A miss that can not park goes to the retry buffer with the stage 1 request behind it.
  // The ingress then stays held until the fill is over, so a flag update never waits on a stalled stage 2.
  assign first_advance = first_valid && second_free && !retry_event;
  assign first_free = !first_valid || first_advance || retry_event;
  assign first_held = first_valid && !first_advance && !retry_event;

  // edge 1 issue
  assign issue_open = !hold && first_free && !retry_event;
  assign issue_retry = issue_open && retry_release && retry_count != 2'd0;
  assign in_ready = issue_open && retry_count == 2'd0;
  assign issue_ingress = in_ready && in_valid;
  assign issue = issue_retry || issue_ingress;
  assign issue_request = issue_retry ? retry_request[0] : in_request;

  // a held stage 1 reads its row again, because the bank output follows every access
  assign read_enable = issue || first_held;
  assign read_index = first_held ? first_request.key[9:0] : issue_request.key[9:0];

  assign pipe_empty = !first_valid && !second_valid;

  // descriptor check
  assign row = descriptor_t'(read_row);
  assign key_fault = !row.valid || row.key_tag != first_request.key[31:10];
  assign rights_fault = (first_request.access & ~row.rights) != 4'd0;
  assign range_fault = first_request.offset[47:44] != 4'd0;
  assign length_fault = first_request.length == 32'd0;

  always_comb begin
    if (key_fault)
      check_kind = KIND_KEY;
    else if (row.resident)
      check_kind = KIND_HIT;
    else
      check_kind = KIND_MISS;

    if (rights_fault)
      check_status = STATUS_RIGHTS;
    else if (range_fault)
      check_status = STATUS_RANGE;
    else if (length_fault)
      check_status = STATUS_LENGTH;
    else
      check_status = STATUS_OK;
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= issue || first_held;
      second_valid <= first_advance || (second_valid && !second_leave);
    end
  end

  // edge 1 register
  mtt_clock_gate u_first_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_request <= issue_request;
  end

  // edge 2 register
  mtt_clock_gate u_second_gate (
    .clk(clk),
    .enable(first_advance),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_request <= first_request;
    second_kind <= check_kind;
    second_status <= check_status;
    second_slice <= row.slice;
    second_first_block <= row.first_block;
    second_block_count <= row.block_count;
    second_extent_count <= row.extent_count;
    second_list_address <= row.list_address;
  end

  // retry buffer, refilled only while empty and drained in order
  assign retry_load = retry_event || issue_retry;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      retry_count <= 2'd0;
    end else if (retry_event) begin
      retry_count <= first_valid ? 2'd2 : 2'd1;
    end else if (issue_retry) begin
      retry_count <= retry_count - 2'd1;
    end
  end

  mtt_clock_gate u_retry_gate (
    .clk(clk),
    .enable(retry_load),
    .test_enable(scan_en),
    .gated_clk(retry_clk)
  );

  always_ff @(posedge retry_clk) begin
    if (retry_event) begin
      retry_request[0] <= second_request;
      retry_request[1] <= first_request;
    end else begin
      retry_request[0] <= retry_request[1];
    end
  end

endmodule
