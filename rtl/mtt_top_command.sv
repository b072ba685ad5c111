module mtt_top_command
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic core_ready,

  // register port, core side
  input  logic cmd_valid,
  input  logic cmd_write,
  input  logic [11:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  input  logic [127:0] cmd_descriptor,
  output logic cmd_done,
  output logic [31:0] cmd_rdata,

  // write port
  output logic op_request,
  output logic op_write,
  output logic [9:0] op_index,
  output logic [127:0] op_row,
  input  logic op_done,
  input  logic op_abort,
  input  logic [1:0] op_slice,

  // fill under way
  input  logic fill_active,
  input  logic [9:0] fill_index,
  input  logic walker_busy,

  // fill error record
  input  logic error_record,
  input  logic [9:0] error_index,
  input  logic [1:0] error_rresp,

  // drain counters
  input  logic [3:0][7:0] dispatched_count,
  input  logic [3:0][7:0] completed_count,

  // thermal sensor
  input  logic [7:0] temperature,
  input  logic alarm,
  output logic [7:0] threshold,
  output logic sensor_enable
);

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_CLEAR_WAIT,
    COMMAND_CLEAR,
    COMMAND_DRAIN,
    COMMAND_WRITE,
    COMMAND_DONE,
    COMMAND_RELEASE
  } command_state_t;

  command_state_t state;
  command_state_t state_next;

  logic [9:0] address;
  logic is_desc_write;
  logic is_invalidate;
  logic is_region_command;
  logic fill_blocks;

  descriptor_t staged;
  logic [63:0] list_address;
  logic [6:0] block_end;
  logic [9:0] extent_limit;
  logic refuse;

  logic [1:0] drain_slice;
  logic [7:0] drain_snapshot;
  logic snapshot_clk;
  logic drained;

  logic refused;
  logic error_valid;
  logic [9:0] error_region;
  logic [1:0] error_code;
  logic error_load;
  logic error_clk;
  logic control_load;
  logic control_clk;

  // access decode, byte address bits [1:0] ignored
  assign address = cmd_addr[11:2];
  assign is_desc_write = cmd_write && address == REG_DESC_WRITE[11:2];
  assign is_invalidate = cmd_write && address == REG_INVALIDATE[11:2];
  assign is_region_command = is_desc_write || is_invalidate;
  assign op_index = cmd_wdata[9:0];
  assign fill_blocks = fill_active && fill_index == op_index;

  // staged descriptor and its refuse rules
  assign list_address = cmd_descriptor[63:0];

  always_comb begin
    staged = '0;
    staged.valid = cmd_descriptor[127];
    staged.key_tag = cmd_descriptor[85:64];
    staged.slice = cmd_descriptor[87:86];
    staged.first_block = cmd_descriptor[93:88];
    staged.block_count = cmd_descriptor[99:96];
    staged.extent_count = cmd_descriptor[108:100];
    staged.rights = cmd_descriptor[115:112];
    staged.list_address = list_address[63:6];
  end

  assign block_end = {1'b0, staged.first_block} + {3'b000, staged.block_count};
  assign extent_limit = {1'b0, staged.block_count, 5'd0};
  assign refuse = list_address[5:0] != 6'd0 || staged.block_count == 4'd0 || staged.block_count > 4'd8 || block_end > 7'd64 || staged.extent_count == 9'd0 || {1'b0, staged.extent_count} > extent_limit;

  assign op_row = staged;
  assign op_request = state == COMMAND_CLEAR || state == COMMAND_WRITE;
  assign op_write = state == COMMAND_WRITE;

  assign drained = completed_count[drain_slice] == drain_snapshot;

  always_comb begin
    state_next = state;
    case (state)
      COMMAND_IDLE: begin
        if (cmd_valid && core_ready) begin
          if (is_region_command)
            state_next = COMMAND_CLEAR_WAIT;
          else
            state_next = COMMAND_DONE;
        end
      end
      COMMAND_CLEAR_WAIT: begin
        if (!fill_blocks)
          state_next = COMMAND_CLEAR;
      end
      COMMAND_CLEAR: begin
        if (op_done) begin
          if (op_abort)
            state_next = COMMAND_CLEAR_WAIT;
          else
            state_next = COMMAND_DRAIN;
        end
      end
      COMMAND_DRAIN: begin
        if (drained) begin
          if (is_desc_write && staged.valid && !refuse)
            state_next = COMMAND_WRITE;
          else
            state_next = COMMAND_DONE;
        end
      end
      COMMAND_WRITE: begin
        if (op_done)
          state_next = COMMAND_DONE;
      end
      COMMAND_DONE: state_next = COMMAND_RELEASE;
      default: begin
        if (!cmd_valid)
          state_next = COMMAND_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= COMMAND_IDLE;
      drain_slice <= 2'd0;
      refused <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      state <= state_next;
      if (state == COMMAND_CLEAR && op_done)
        drain_slice <= op_slice;
      if (state == COMMAND_DONE && is_desc_write)
        refused <= staged.valid && refuse;
      if (error_record && !error_valid)
        error_valid <= 1'b1;
      else if (state == COMMAND_DONE && cmd_write && address == REG_FILL_ERROR[11:2])
        error_valid <= 1'b0;
    end
  end

  // every reader of the old row has left its slice once the completed count reaches this
  mtt_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(state == COMMAND_CLEAR && op_done),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    drain_snapshot <= dispatched_count[op_slice];
  end

  // first fill error since the last clear
  assign error_load = error_record && !error_valid;

  mtt_clock_gate u_error_gate (
    .clk(clk),
    .enable(error_load),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_region <= error_index;
    error_code <= error_rresp;
  end

  // thermal control
  assign control_load = !core_rst_n || (state == COMMAND_DONE && cmd_write && address == REG_THERM_CONTROL[11:2]);

  mtt_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_load),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!core_rst_n) begin
      threshold <= 8'hc8;
      sensor_enable <= 1'b1;
    end else begin
      threshold <= cmd_wdata[7:0];
      sensor_enable <= cmd_wdata[8];
    end
  end

  // read data, sampled with cmd_done
  assign cmd_done = state == COMMAND_DONE;

  always_comb begin
    cmd_rdata = 32'd0;
    if (!cmd_write) begin
      case (address)
        REG_ID[11:2]: cmd_rdata = ID_VALUE;
        REG_STATUS[11:2]: cmd_rdata = {29'd0, error_valid, refused, walker_busy};
        REG_FILL_ERROR[11:2]: cmd_rdata = error_valid ? {1'b1, 13'd0, error_code, 6'd0, error_region} : 32'd0;
        REG_THERM_TEMP[11:2]: cmd_rdata = {23'd0, alarm, temperature};
        REG_THERM_CONTROL[11:2]: cmd_rdata = {23'd0, sensor_enable, threshold};
        default: cmd_rdata = 32'd0;
      endcase
    end
  end

endmodule
