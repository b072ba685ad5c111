module mtt_top_desc_unit
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,
  output logic core_ready,

  // lookup reads
  input  logic lookup_read,
  input  logic [9:0] lookup_index,
  output logic [127:0] read_row,
  input  logic pipe_empty,
  output logic hold,

  // flag updates from the miss control
  input  logic miss_op_request,
  input  logic miss_op_resident,
  input  logic [9:0] miss_op_index,
  input  logic [1:0] evict_slice,
  input  logic [5:0] evict_first_block,
  input  logic [3:0] evict_block_count,
  output logic miss_op_done,

  // clears and descriptor writes from the command execution
  input  logic command_op_request,
  input  logic command_op_write,
  input  logic [9:0] command_op_index,
  input  logic [127:0] command_op_row,
  input  logic fill_active,
  input  logic [9:0] fill_index,
  output logic command_op_done,
  output logic command_op_abort,
  output logic [1:0] command_op_slice
);

  typedef enum logic [2:0] {
    PORT_CLEAR_ALL,
    PORT_IDLE,
    PORT_DRAIN,
    PORT_READ,
    PORT_EVALUATE,
    PORT_WRITE
  } port_state_t;

  // The read mux's select is held in one register copy for each 16-bit lane
  // of the row, so that no register drives the whole row: with one copy,
  // sign-off of the seventh pass read a placement buffer tree of 84 and 29
  // loads on that register, and the design's worst setup path through it.
  localparam int SELECT_COPIES = 8;
  localparam int LANE_BITS = 128 / SELECT_COPIES;

  port_state_t state;
  port_state_t state_next;
  logic [7:0] clear_row;
  logic clear_clk;
  logic clearing;
  logic select_miss;
  logic write_needed;
  logic write_needed_next;
  logic [1:0] old_slice;
  logic abort;

  logic [9:0] op_index;
  logic [1:0] op_bank;
  logic [7:0] op_row;
  logic port_read;
  logic port_write;
  descriptor_t port_row;
  descriptor_t modified_row;
  logic [127:0] write_data;
  logic [6:0] evict_end;
  logic [6:0] row_end;
  logic overlap;

  logic [3:0][127:0] read_data;
  logic [SELECT_COPIES-1:0][1:0] read_bank;
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [3:0][7:0] bank_address;

  assign clearing = state == PORT_CLEAR_ALL && core_rst_n;
  assign hold = state != PORT_IDLE;
  assign op_index = select_miss ? miss_op_index : command_op_index;
  assign op_bank = op_index[1:0];
  assign op_row = op_index[9:2];
  assign port_row = descriptor_t'(read_row);

  // one read mux for the lookup and the write port, steered by the bank of the last read;
  // the copies are equal, and keep stops synthesis from merging them
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (port_read)
        read_bank[copy] <= op_bank;
      else if (lookup_read)
        read_bank[copy] <= lookup_index[1:0];
    end

    assign read_row[copy*LANE_BITS +: LANE_BITS] = read_data[read_bank[copy]][copy*LANE_BITS +: LANE_BITS];
  end

  // eviction test on the row as read again
  assign evict_end = {1'b0, evict_first_block} + {3'b000, evict_block_count};
  assign row_end = {1'b0, port_row.first_block} + {3'b000, port_row.block_count};
  assign overlap = {1'b0, port_row.first_block} < evict_end && {1'b0, evict_first_block} < row_end;

  assign abort = state == PORT_DRAIN && pipe_empty && !select_miss && !command_op_write && fill_active && fill_index == command_op_index;

  always_comb begin
    write_needed_next = 1'b1;
    if (select_miss && !miss_op_resident)
      write_needed_next = port_row.valid && port_row.resident && port_row.slice == evict_slice && overlap;
  end

  always_comb begin
    state_next = state;
    case (state)
      PORT_CLEAR_ALL: begin
        if (clear_row == 8'hff)
          state_next = PORT_IDLE;
      end
      PORT_IDLE: begin
        if (miss_op_request || command_op_request)
          state_next = PORT_DRAIN;
      end
      PORT_DRAIN: begin
        if (pipe_empty) begin
          if (abort)
            state_next = PORT_IDLE;
          else if (!select_miss && command_op_write)
            state_next = PORT_WRITE;
          else
            state_next = PORT_READ;
        end
      end
      PORT_READ: state_next = PORT_EVALUATE;
      PORT_EVALUATE: state_next = PORT_WRITE;
      default: state_next = PORT_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= PORT_CLEAR_ALL;
      core_ready <= 1'b0;
      select_miss <= 1'b0;
      write_needed <= 1'b0;
      old_slice <= 2'd0;
    end else begin
      state <= state_next;
      if (state == PORT_CLEAR_ALL && state_next == PORT_IDLE)
        core_ready <= 1'b1;
      if (state == PORT_IDLE)
        select_miss <= miss_op_request;
      if (state == PORT_EVALUATE) begin
        write_needed <= write_needed_next;
        old_slice <= port_row.slice;
      end
    end
  end

  // clear counter
  mtt_clock_gate u_clear_gate (
    .clk(clk),
    .enable(clearing || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!core_rst_n)
      clear_row <= 8'd0;
    else
      clear_row <= clear_row + 8'd1;
  end

  // write port
  assign port_read = state == PORT_READ;
  assign port_write = state == PORT_WRITE && (!select_miss || write_needed);

  // The write-back takes the row straight from the macro output, which holds because no access
  // reaches the bank between the read and the write.
  always_comb begin
    modified_row = port_row;
    modified_row.resident = miss_op_resident;
  end

  always_comb begin
    write_data = '0;
    if (port_write) begin
      if (select_miss)
        write_data = modified_row;
      else if (command_op_write)
        write_data = command_op_row;
    end
  end

  assign miss_op_done = state == PORT_WRITE && select_miss;
  assign command_op_done = (state == PORT_WRITE && !select_miss) || abort;
  assign command_op_abort = abort;
  assign command_op_slice = old_slice;

  // descriptor banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_comb begin
      bank_enable[bank] = 1'b0;
      bank_write[bank] = 1'b0;
      bank_address[bank] = lookup_index[9:2];
      if (clearing) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b1;
        bank_address[bank] = clear_row;
      end else if (port_read || port_write) begin
        bank_enable[bank] = op_bank == bank;
        bank_write[bank] = port_write && op_bank == bank;
        bank_address[bank] = op_row;
      end else begin
        bank_enable[bank] = lookup_read && lookup_index[1:0] == bank;
      end
    end
  end

  mtt_sram_256x128 u_desc_bank0 (
    .clk(clk),
    .chip_enable(bank_enable[0]),
    .write_enable(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data),
    .read_data(read_data[0])
  );

  mtt_sram_256x128 u_desc_bank1 (
    .clk(clk),
    .chip_enable(bank_enable[1]),
    .write_enable(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data),
    .read_data(read_data[1])
  );

  mtt_sram_256x128 u_desc_bank2 (
    .clk(clk),
    .chip_enable(bank_enable[2]),
    .write_enable(bank_write[2]),
    .address(bank_address[2]),
    .write_data(write_data),
    .read_data(read_data[2])
  );

  mtt_sram_256x128 u_desc_bank3 (
    .clk(clk),
    .chip_enable(bank_enable[3]),
    .write_enable(bank_write[3]),
    .address(bank_address[3]),
    .write_data(write_data),
    .read_data(read_data[3])
  );

endmodule
