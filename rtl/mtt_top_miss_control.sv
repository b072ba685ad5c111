module mtt_top_miss_control
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // miss from the lookup
  input  logic miss_start,
  input  logic [9:0] start_index,
  input  logic [1:0] start_slice,
  input  logic [5:0] start_first_block,
  input  logic [3:0] start_block_count,
  input  logic [8:0] start_extent_count,
  input  logic [57:0] start_list_address,
  output logic miss_idle,
  output logic [9:0] miss_index,
  output logic miss_hold,
  input  logic pipe_empty,

  // park queue replay
  input  logic park_empty,
  output logic park_replay,
  output logic fill_failed,

  // write port
  output logic op_request,
  output logic op_resident,
  output logic [9:0] op_index,
  output logic [1:0] evict_slice,
  output logic [5:0] evict_first_block,
  output logic [3:0] evict_block_count,
  input  logic op_done,

  // drain counters
  input  logic [3:0][7:0] dispatched_count,
  input  logic [3:0][7:0] completed_count,

  // walker
  output logic walker_start,
  output logic [9:0] walker_index,
  output logic [1:0] walker_slice,
  output logic [5:0] walker_first_block,
  output logic [8:0] walker_extent_count,
  output logic [57:0] walker_list_address,
  output logic walker_write_permit,
  input  logic walker_busy,
  input  logic walker_done,
  input  logic walker_error,
  input  logic [1:0] walker_rresp,

  // fill error record
  output logic error_record,
  output logic [9:0] error_index,
  output logic [1:0] error_rresp
);

  typedef enum logic [3:0] {
    MISS_IDLE,
    MISS_OWNER_READ,
    MISS_OWNER_CHECK,
    MISS_EVICT,
    MISS_OWNER_WRITE,
    MISS_DRAIN,
    MISS_WALK,
    MISS_FINISH,
    MISS_RESIDENT,
    MISS_REPLAY
  } miss_state_t;

  miss_state_t state;
  miss_state_t state_next;

  logic [3:0] fill_block_count;
  logic fill_clk;

  logic [5:0] block;
  logic [3:0] blocks_left;
  logic block_step;
  logic block_load;
  logic block_clk;

  logic table_valid;
  logic [9:0] table_index;
  logic owner_valid;
  logic [9:0] owner_index;
  logic owner_load;
  logic owner_clk;
  logic owner_write;

  logic [7:0] drain_snapshot;
  logic snapshot_load;
  logic snapshot_clk;
  logic drained;

  logic done_seen;
  logic error_seen;
  logic failed;

  assign miss_idle = state == MISS_IDLE;
  assign miss_index = walker_index;
  assign miss_hold = state == MISS_FINISH || state == MISS_RESIDENT || state == MISS_REPLAY;
  assign park_replay = state == MISS_REPLAY;
  // A fill fails at its first error beat, so that no later request parks on it.
  assign failed = error_seen || (walker_busy && walker_error);
  assign fill_failed = failed;

  assign op_request = state == MISS_EVICT || state == MISS_RESIDENT;
  assign op_resident = state == MISS_RESIDENT;
  assign op_index = state == MISS_RESIDENT ? walker_index : owner_index;
  assign evict_slice = walker_slice;
  assign evict_first_block = walker_first_block;
  assign evict_block_count = fill_block_count;

  assign error_record = walker_done && walker_error;
  assign error_index = walker_index;
  assign error_rresp = walker_rresp;

  assign drained = completed_count[walker_slice] == drain_snapshot;

  always_comb begin
    state_next = state;
    case (state)
      MISS_IDLE: begin
        if (miss_start)
          state_next = MISS_OWNER_READ;
      end
      MISS_OWNER_READ: state_next = MISS_OWNER_CHECK;
      MISS_OWNER_CHECK: begin
        if (owner_valid && owner_index != walker_index)
          state_next = MISS_EVICT;
        else
          state_next = MISS_OWNER_WRITE;
      end
      MISS_EVICT: begin
        if (op_done)
          state_next = MISS_OWNER_WRITE;
      end
      MISS_OWNER_WRITE: begin
        if (blocks_left == 4'd1)
          state_next = MISS_DRAIN;
        else
          state_next = MISS_OWNER_READ;
      end
      MISS_DRAIN: begin
        if (drained || failed)
          state_next = MISS_WALK;
      end
      MISS_WALK: begin
        if (done_seen)
          state_next = MISS_FINISH;
      end
      MISS_FINISH: begin
        if (pipe_empty || error_seen) begin
          if (error_seen)
            state_next = MISS_REPLAY;
          else
            state_next = MISS_RESIDENT;
        end
      end
      MISS_RESIDENT: begin
        if (op_done)
          state_next = MISS_REPLAY;
      end
      MISS_REPLAY: begin
        if (park_empty)
          state_next = MISS_IDLE;
      end
      default: state_next = MISS_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= MISS_IDLE;
      walker_start <= 1'b0;
      walker_write_permit <= 1'b0;
      done_seen <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      state <= state_next;
      walker_start <= miss_idle && miss_start;
      if (state == MISS_DRAIN && drained)
        walker_write_permit <= 1'b1;
      else if (state == MISS_IDLE)
        walker_write_permit <= 1'b0;
      if (miss_idle) begin
        done_seen <= 1'b0;
        error_seen <= 1'b0;
      end else if (walker_done) begin
        done_seen <= 1'b1;
        error_seen <= walker_error;
      end
    end
  end

  // fill parameters, also the walker's inputs
  mtt_clock_gate u_fill_gate (
    .clk(clk),
    .enable(miss_idle && miss_start),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    walker_index <= start_index;
    walker_slice <= start_slice;
    walker_first_block <= start_first_block;
    walker_extent_count <= start_extent_count;
    walker_list_address <= start_list_address;
    fill_block_count <= start_block_count;
  end

  // block walk over the region's range
  assign block_step = state == MISS_OWNER_WRITE;
  assign block_load = (miss_idle && miss_start) || block_step;

  mtt_clock_gate u_block_gate (
    .clk(clk),
    .enable(block_load),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (block_step) begin
      block <= block + 6'd1;
      blocks_left <= blocks_left - 4'd1;
    end else begin
      block <= start_first_block;
      blocks_left <= start_block_count;
    end
  end

  // block owners, where a stale entry only costs a read of a row that no longer matches
  assign owner_write = block_step;

  mtt_top_owner_table u_owner_table (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice(walker_slice),
    .block(block),
    .owner_valid(table_valid),
    .owner_index(table_index),
    .write_enable(owner_write),
    .write_index(walker_index)
  );

  assign owner_load = state == MISS_OWNER_READ;

  mtt_clock_gate u_owner_gate (
    .clk(clk),
    .enable(owner_load),
    .test_enable(scan_en),
    .gated_clk(owner_clk)
  );

  always_ff @(posedge owner_clk) begin
    owner_valid <= table_valid;
    owner_index <= table_index;
  end

  // drain of the slice before the walker may write it
  assign snapshot_load = state == MISS_OWNER_WRITE && blocks_left == 4'd1;

  mtt_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_load),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    drain_snapshot <= dispatched_count[walker_slice];
  end

endmodule
