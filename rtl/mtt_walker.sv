module mtt_walker
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // miss control
  input  logic walker_start,
  input  logic [9:0] walker_index,
  input  logic [1:0] walker_slice,
  input  logic [5:0] walker_first_block,
  input  logic [8:0] walker_extent_count,
  input  logic [57:0] walker_list_address,
  input  logic walker_write_permit,
  output logic walker_busy,
  output logic walker_done,
  output logic walker_error,
  output logic [1:0] walker_rresp,

  // AXI4 read manager
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [63:0] axi_araddr,
  output logic [3:0] axi_arid,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [3:0] axi_rid,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  // fill channel to the slices
  output logic [3:0] fill_valid,
  input  logic [3:0] fill_ready,
  output logic [1:0] fill_kind,
  output logic [9:0] fill_index,
  output logic fill_last,
  output logic [255:0] fill_data,
  input  logic [3:0] fill_done
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_FETCH,
    STATE_WRITE,
    STATE_FINISH,
    STATE_DONE
  } state_t;

  state_t state;
  state_t state_next;
  logic start_accept;
  logic busy;
  logic done;
  logic permit;
  logic [1:0] slice;
  logic [3:0] slice_select;
  logic [5:0] first_block;
  logic [8:0] extent_count;
  logic fetch_done;
  logic write_end;
  logic slice_done;
  logic [3:0] station_done;
  logic parameter_clk;

  logic beat_valid;
  logic [5:0] beat_row;
  logic [511:0] beat_data;

  logic read_valid;
  logic read_half;
  logic [5:0] read_row;
  logic [255:0] read_data0;
  logic [255:0] read_data1;
  logic [5:0] buffer_row;

  logic item_valid;
  logic item_ready;
  logic [1:0] item_kind;
  logic [9:0] item_index;
  logic item_last;
  logic [255:0] item_data;

  // fill parameters
  assign start_accept = walker_start & (state == STATE_IDLE);

  mtt_clock_gate u_parameter_gate (
    .clk(clk),
    .enable(start_accept),
    .test_enable(scan_en),
    .gated_clk(parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    slice <= walker_slice;
    first_block <= walker_first_block;
    extent_count <= walker_extent_count;
  end

  always_comb begin
    slice_select = 4'd0;
    slice_select[slice] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      permit <= 1'b0;
    else
      permit <= walker_write_permit;
  end

  // fill sequence
  assign slice_done = |(station_done & slice_select);

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE:
        if (start_accept)
          state_next = STATE_SETUP;
      STATE_SETUP:
        state_next = STATE_FETCH;
      STATE_FETCH:
        if (fetch_done & walker_error)
          state_next = STATE_DONE;
        else if (fetch_done)
          state_next = STATE_WRITE;
      STATE_WRITE:
        if (write_end)
          state_next = STATE_FINISH;
      STATE_FINISH:
        if (slice_done)
          state_next = STATE_DONE;
      default:
        state_next = STATE_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
    end
    else begin
      state <= state_next;
      busy <= state_next != STATE_IDLE;
      done <= state_next == STATE_DONE;
    end
  end

  assign walker_busy = busy;
  assign walker_done = done;

  // AXI read manager
  mtt_axi_reader u_axi_reader (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(start_accept),
    .list_line(walker_list_address),
    .setup(state == STATE_SETUP),
    .extent_count(extent_count),
    .fetch_done(fetch_done),
    .fetch_error(walker_error),
    .fetch_rresp(walker_rresp),
    .beat_valid(beat_valid),
    .beat_row(beat_row),
    .beat_data(beat_data),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

  // fill buffers
  // Beat m goes to row m of both buffers, extents 4m and 4m+1 in buffer 0 and 4m+2 and 4m+3 in buffer 1.
  assign buffer_row = beat_valid ? beat_row : read_row;

  mtt_sram_64x256 u_fill_buffer0 (
    .clk(clk),
    .chip_enable(beat_valid | (read_valid & ~read_half)),
    .write_enable(beat_valid),
    .address(buffer_row),
    .write_data(beat_data[255:0]),
    .read_data(read_data0)
  );

  mtt_sram_64x256 u_fill_buffer1 (
    .clk(clk),
    .chip_enable(beat_valid | (read_valid & read_half)),
    .write_enable(beat_valid),
    .address(buffer_row),
    .write_data(beat_data[511:256]),
    .read_data(read_data1)
  );

  // slice writes
  mtt_fill_writer u_fill_writer (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .setup(state == STATE_SETUP),
    .first_block(first_block),
    .extent_count(extent_count),
    .enable((state == STATE_WRITE) & permit),
    .write_end(write_end),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_row(read_row),
    .read_data0(read_data0),
    .read_data1(read_data1),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_kind(item_kind),
    .item_index(item_index),
    .item_last(item_last),
    .item_data(item_data)
  );

  mtt_fill_station u_fill_station (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(item_valid),
    .in_ready(item_ready),
    .in_select(slice_select),
    .in_kind(item_kind),
    .in_index(item_index),
    .in_last(item_last),
    .in_data(item_data),
    .done(station_done),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_kind(fill_kind),
    .fill_index(fill_index),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .fill_done(fill_done)
  );

endmodule
