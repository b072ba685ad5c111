module mtt_top
  import mtt_pkg::*;
(
  // clock, reset and test
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // request port
  input  logic req_valid,
  output logic req_ready,
  input  logic [127:0] req_data,

  // segment port
  output logic seg_valid,
  input  logic seg_ready,
  output logic [127:0] seg_data,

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

  // payload bus
  input  logic pld_in_valid,
  input  logic [PAYLOAD_WIDTH-1:0] pld_in_data,
  output logic pld_out_valid,
  output logic [PAYLOAD_WIDTH-1:0] pld_out_data,

  // register port
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // thermal alarm and its forwarded clock
  output logic therm_alarm,
  output logic therm_clk
);

  logic core_rst_n;
  logic [3:0] slice_rst_n;
  logic core_ready;

  // ingress
  logic ingress_valid;
  logic ingress_ready;
  request_t ingress_request;

  // lookup
  logic lookup_hold;
  logic pipe_empty;
  logic lookup_read;
  logic [9:0] lookup_index;
  logic [127:0] bank_row;
  logic lookup_dispatch_valid;
  logic [1:0] lookup_dispatch_slice;
  dispatch_t lookup_dispatch_data;
  logic [3:0] lookup_dispatch_ready;
  logic fault_valid;
  logic fault_ready;
  logic [11:0] fault_tag;
  logic fault_queue_valid;
  logic fault_queue_ready;
  logic [11:0] fault_queue_tag;

  // write port
  logic port_hold;
  logic miss_op_request;
  logic miss_op_resident;
  logic [9:0] miss_op_index;
  logic [1:0] evict_slice;
  logic [5:0] evict_first_block;
  logic [3:0] evict_block_count;
  logic miss_op_done;
  logic command_op_request;
  logic command_op_write;
  logic [9:0] command_op_index;
  logic [127:0] command_op_row;
  logic command_op_done;
  logic command_op_abort;
  logic [1:0] command_op_slice;

  // misses
  logic miss_start;
  logic [9:0] start_index;
  logic [1:0] start_slice;
  logic [5:0] start_first_block;
  logic [3:0] start_block_count;
  logic [8:0] start_extent_count;
  logic [57:0] start_list_address;
  logic miss_idle;
  logic [9:0] miss_index;
  logic miss_hold;
  logic park_push;
  dispatch_t park_entry;
  logic park_replay;
  logic park_valid;
  logic park_pop;
  logic park_empty;
  logic park_full;
  logic fill_failed;
  dispatch_t park_head;
  dispatch_t park_dispatch;
  logic error_record;
  logic [9:0] error_index;
  logic [1:0] error_rresp;

  // walker
  logic walker_start;
  logic [9:0] walker_index;
  logic [1:0] walker_slice;
  logic [5:0] walker_first_block;
  logic [8:0] walker_extent_count;
  logic [57:0] walker_list_address;
  logic walker_write_permit;
  logic walker_busy;
  logic walker_done;
  logic walker_error;
  logic [1:0] walker_rresp;
  logic [3:0] walker_fill_valid;
  logic [3:0] walker_fill_ready;
  logic [1:0] walker_fill_kind;
  logic [9:0] walker_fill_index;
  logic walker_fill_last;
  logic [255:0] walker_fill_data;
  logic [3:0] walker_fill_done;
  logic [3:0] fill_valid;
  logic [3:0] fill_ready;
  logic [1:0] fill_kind;
  logic [9:0] fill_index;
  logic fill_last;
  logic [255:0] fill_data;
  logic [3:0] fill_done;

  // slice channels
  logic [3:0] station_in_valid;
  logic [3:0] station_in_ready;
  dispatch_t station_in_data;
  logic [3:0] disp_valid;
  logic [3:0] disp_ready;
  logic [3:0][DISPATCH_WIDTH-1:0] disp_data;
  logic [3:0] slice_seg_valid;
  logic [3:0] slice_seg_ready;
  logic [3:0][111:0] slice_seg_data;
  logic [3:0] return_valid;
  logic [3:0] return_ready;
  logic [3:0][111:0] return_data;
  logic [3:0] dispatched;
  logic [3:0] completed;
  logic [3:0][7:0] dispatched_count;
  logic [3:0][7:0] completed_count;
  logic [3:0][3:0] slice_scan_out;

  // register port
  logic cmd_valid;
  logic cmd_write;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic [127:0] cmd_descriptor;
  logic cmd_done;
  logic [31:0] cmd_rdata;

  // thermal sensor
  logic [7:0] threshold;
  logic sensor_enable;
  logic [7:0] temperature;
  logic alarm;
  logic sensor_clk_pin;
  logic sensor_rst_n;
  logic sensor_enable_pin;
  logic [7:0] sensor_threshold;
  logic [7:0] sensor_temperature;
  logic sensor_alarm;

  // payload bus
  logic pld_valid1;
  logic pld_valid2;
  logic [PAYLOAD_WIDTH-1:0] pld_data1;
  logic [PAYLOAD_WIDTH-1:0] pld_data2;

  // scan chains are stitched after synthesis
  // Each slice chain then follows the top's share of its chain, gated by
  // scan_en, so the slices' scan inputs are held low in functional operation.
  assign scan_out = '0;

  // core reset
  mtt_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_rst_n)
  );

  always_ff @(posedge clk) begin
    slice_rst_n <= {4{core_rst_n}};
  end

  // port handshakes
  // The handshake registers clear only at the edge that samples the reset, so their ports are
  // also gated by a synchronizer whose assertion is asynchronous, and that edge sees no transfer.
  logic port_rst_n;
  logic ingress_req_ready;
  logic merge_seg_valid;
  logic walker_arvalid;
  logic walker_rready;

  mtt_reset_sync u_port_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(port_rst_n)
  );

  assign req_ready = ingress_req_ready && port_rst_n;
  assign seg_valid = merge_seg_valid && port_rst_n;
  assign axi_arvalid = walker_arvalid && port_rst_n;
  assign axi_rready = walker_rready && port_rst_n;

  // request path
  mtt_top_ingress u_ingress (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .req_valid(req_valid),
    .req_ready(ingress_req_ready),
    .req_data(req_data),
    .out_valid(ingress_valid),
    .out_ready(ingress_ready),
    .out_request(ingress_request)
  );

  assign lookup_hold = port_hold || miss_hold;

  mtt_top_lookup u_lookup (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(ingress_valid),
    .in_ready(ingress_ready),
    .in_request(ingress_request),
    .hold(lookup_hold),
    .retry_release(miss_idle),
    .pipe_empty(pipe_empty),
    .read_enable(lookup_read),
    .read_index(lookup_index),
    .read_row(bank_row),
    .miss_idle(miss_idle),
    .miss_index(miss_index),
    .fill_failed(fill_failed),
    .park_full(park_full),
    .miss_start(miss_start),
    .park_push(park_push),
    .park_entry(park_entry),
    .start_index(start_index),
    .start_slice(start_slice),
    .start_first_block(start_first_block),
    .start_block_count(start_block_count),
    .start_extent_count(start_extent_count),
    .start_list_address(start_list_address),
    .dispatch_valid(lookup_dispatch_valid),
    .dispatch_slice(lookup_dispatch_slice),
    .dispatch_data(lookup_dispatch_data),
    .dispatch_ready(lookup_dispatch_ready),
    .fault_valid(fault_valid),
    .fault_tag(fault_tag),
    .fault_ready(fault_ready)
  );

  mtt_top_desc_unit u_desc_unit (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .lookup_read(lookup_read),
    .lookup_index(lookup_index),
    .read_row(bank_row),
    .pipe_empty(pipe_empty),
    .hold(port_hold),
    .miss_op_request(miss_op_request),
    .miss_op_resident(miss_op_resident),
    .miss_op_index(miss_op_index),
    .evict_slice(evict_slice),
    .evict_first_block(evict_first_block),
    .evict_block_count(evict_block_count),
    .miss_op_done(miss_op_done),
    .command_op_request(command_op_request),
    .command_op_write(command_op_write),
    .command_op_index(command_op_index),
    .command_op_row(command_op_row),
    .fill_active(!miss_idle),
    .fill_index(miss_index),
    .command_op_done(command_op_done),
    .command_op_abort(command_op_abort),
    .command_op_slice(command_op_slice)
  );

  // misses and fills
  mtt_top_park_queue u_park_queue (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(park_push),
    .push_entry(park_entry),
    .pop(park_pop),
    .head(park_head),
    .empty(park_empty),
    .full(park_full)
  );

  mtt_top_miss_control u_miss_control (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .miss_start(miss_start),
    .start_index(start_index),
    .start_slice(start_slice),
    .start_first_block(start_first_block),
    .start_block_count(start_block_count),
    .start_extent_count(start_extent_count),
    .start_list_address(start_list_address),
    .miss_idle(miss_idle),
    .miss_index(miss_index),
    .miss_hold(miss_hold),
    .pipe_empty(pipe_empty),
    .park_empty(park_empty),
    .park_replay(park_replay),
    .fill_failed(fill_failed),
    .op_request(miss_op_request),
    .op_resident(miss_op_resident),
    .op_index(miss_op_index),
    .evict_slice(evict_slice),
    .evict_first_block(evict_first_block),
    .evict_block_count(evict_block_count),
    .op_done(miss_op_done),
    .dispatched_count(dispatched_count),
    .completed_count(completed_count),
    .walker_start(walker_start),
    .walker_index(walker_index),
    .walker_slice(walker_slice),
    .walker_first_block(walker_first_block),
    .walker_extent_count(walker_extent_count),
    .walker_list_address(walker_list_address),
    .walker_write_permit(walker_write_permit),
    .walker_busy(walker_busy),
    .walker_done(walker_done),
    .walker_error(walker_error),
    .walker_rresp(walker_rresp),
    .error_record(error_record),
    .error_index(error_index),
    .error_rresp(error_rresp)
  );

  mtt_walker u_walker (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .walker_start(walker_start),
    .walker_index(walker_index),
    .walker_slice(walker_slice),
    .walker_first_block(walker_first_block),
    .walker_extent_count(walker_extent_count),
    .walker_list_address(walker_list_address),
    .walker_write_permit(walker_write_permit),
    .walker_busy(walker_busy),
    .walker_done(walker_done),
    .walker_error(walker_error),
    .walker_rresp(walker_rresp),
    .axi_arvalid(walker_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(walker_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .fill_valid(walker_fill_valid),
    .fill_ready(walker_fill_ready),
    .fill_kind(walker_fill_kind),
    .fill_index(walker_fill_index),
    .fill_last(walker_fill_last),
    .fill_data(walker_fill_data),
    .fill_done(walker_fill_done)
  );

  // The walker stands at the east end, about 350 um from the slices' pin groups,
  // so the fill channel takes a second station at the spine centre.
  logic centre_fill_ready;

  assign walker_fill_ready = {4{centre_fill_ready}};

  mtt_fill_station u_fill_station (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(|walker_fill_valid),
    .in_ready(centre_fill_ready),
    .in_select(walker_fill_valid),
    .in_kind(walker_fill_kind),
    .in_index(walker_fill_index),
    .in_last(walker_fill_last),
    .in_data(walker_fill_data),
    .done(walker_fill_done),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_kind(fill_kind),
    .fill_index(fill_index),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .fill_done(fill_done)
  );

  // dispatch, parked requests first while they are replayed
  assign park_valid = park_replay && !park_empty;
  assign park_pop = park_valid && station_in_ready[walker_slice];

  always_comb begin
    park_dispatch = park_head;
    if (fill_failed && park_head.status == STATUS_OK)
      park_dispatch.status = STATUS_FILL;
  end

  assign station_in_data = park_valid ? park_dispatch : lookup_dispatch_data;
  assign lookup_dispatch_ready = park_replay ? 4'd0 : station_in_ready;

  for (genvar slice = 0; slice < 4; slice++) begin : g_channel
    assign station_in_valid[slice] = park_valid ? walker_slice == 2'(slice) : !park_replay && lookup_dispatch_valid && lookup_dispatch_slice == 2'(slice);
    assign dispatched[slice] = station_in_valid[slice] && station_in_ready[slice];
  end

  mtt_top_station #(.WIDTH(DISPATCH_WIDTH)) u_dispatch_station0 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(station_in_valid[0]),
    .in_ready(station_in_ready[0]),
    .in_data(station_in_data),
    .out_valid(disp_valid[0]),
    .out_ready(disp_ready[0]),
    .out_data(disp_data[0])
  );

  mtt_top_station #(.WIDTH(DISPATCH_WIDTH)) u_dispatch_station1 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(station_in_valid[1]),
    .in_ready(station_in_ready[1]),
    .in_data(station_in_data),
    .out_valid(disp_valid[1]),
    .out_ready(disp_ready[1]),
    .out_data(disp_data[1])
  );

  mtt_top_station #(.WIDTH(DISPATCH_WIDTH)) u_dispatch_station2 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(station_in_valid[2]),
    .in_ready(station_in_ready[2]),
    .in_data(station_in_data),
    .out_valid(disp_valid[2]),
    .out_ready(disp_ready[2]),
    .out_data(disp_data[2])
  );

  mtt_top_station #(.WIDTH(DISPATCH_WIDTH)) u_dispatch_station3 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(station_in_valid[3]),
    .in_ready(station_in_ready[3]),
    .in_data(station_in_data),
    .out_valid(disp_valid[3]),
    .out_ready(disp_ready[3]),
    .out_data(disp_data[3])
  );

  // slices
  mtt_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(slice_scan_out[0]),
    .disp_valid(disp_valid[0]),
    .disp_ready(disp_ready[0]),
    .disp_data(disp_data[0]),
    .seg_valid(slice_seg_valid[0]),
    .seg_ready(slice_seg_ready[0]),
    .seg_data(slice_seg_data[0]),
    .fill_valid(fill_valid[0]),
    .fill_ready(fill_ready[0]),
    .fill_kind(fill_kind),
    .fill_index(fill_index),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .fill_done(fill_done[0])
  );

  mtt_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(slice_scan_out[1]),
    .disp_valid(disp_valid[1]),
    .disp_ready(disp_ready[1]),
    .disp_data(disp_data[1]),
    .seg_valid(slice_seg_valid[1]),
    .seg_ready(slice_seg_ready[1]),
    .seg_data(slice_seg_data[1]),
    .fill_valid(fill_valid[1]),
    .fill_ready(fill_ready[1]),
    .fill_kind(fill_kind),
    .fill_index(fill_index),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .fill_done(fill_done[1])
  );

  mtt_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(slice_scan_out[2]),
    .disp_valid(disp_valid[2]),
    .disp_ready(disp_ready[2]),
    .disp_data(disp_data[2]),
    .seg_valid(slice_seg_valid[2]),
    .seg_ready(slice_seg_ready[2]),
    .seg_data(slice_seg_data[2]),
    .fill_valid(fill_valid[2]),
    .fill_ready(fill_ready[2]),
    .fill_kind(fill_kind),
    .fill_index(fill_index),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .fill_done(fill_done[2])
  );

  mtt_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(slice_scan_out[3]),
    .disp_valid(disp_valid[3]),
    .disp_ready(disp_ready[3]),
    .disp_data(disp_data[3]),
    .seg_valid(slice_seg_valid[3]),
    .seg_ready(slice_seg_ready[3]),
    .seg_data(slice_seg_data[3]),
    .fill_valid(fill_valid[3]),
    .fill_ready(fill_ready[3]),
    .fill_kind(fill_kind),
    .fill_index(fill_index),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .fill_done(fill_done[3])
  );

  // return path
  mtt_top_station #(.WIDTH(112)) u_return_station0 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_seg_valid[0]),
    .in_ready(slice_seg_ready[0]),
    .in_data(slice_seg_data[0]),
    .out_valid(return_valid[0]),
    .out_ready(return_ready[0]),
    .out_data(return_data[0])
  );

  mtt_top_station #(.WIDTH(112)) u_return_station1 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_seg_valid[1]),
    .in_ready(slice_seg_ready[1]),
    .in_data(slice_seg_data[1]),
    .out_valid(return_valid[1]),
    .out_ready(return_ready[1]),
    .out_data(return_data[1])
  );

  mtt_top_station #(.WIDTH(112)) u_return_station2 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_seg_valid[2]),
    .in_ready(slice_seg_ready[2]),
    .in_data(slice_seg_data[2]),
    .out_valid(return_valid[2]),
    .out_ready(return_ready[2]),
    .out_data(return_data[2])
  );

  mtt_top_station #(.WIDTH(112)) u_return_station3 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_seg_valid[3]),
    .in_ready(slice_seg_ready[3]),
    .in_data(slice_seg_data[3]),
    .out_valid(return_valid[3]),
    .out_ready(return_ready[3]),
    .out_data(return_data[3])
  );

  // key faults, answered by the top
  mtt_top_station #(.WIDTH(12)) u_fault_queue (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(fault_valid),
    .in_ready(fault_ready),
    .in_data(fault_tag),
    .out_valid(fault_queue_valid),
    .out_ready(fault_queue_ready),
    .out_data(fault_queue_tag)
  );

  mtt_top_merge u_merge (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice_valid(return_valid),
    .slice_ready(return_ready),
    .slice_data(return_data),
    .fault_valid(fault_queue_valid),
    .fault_ready(fault_queue_ready),
    .fault_tag(fault_queue_tag),
    .seg_valid(merge_seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data),
    .completed(completed)
  );

  mtt_top_drain_counters u_drain_counters (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .dispatched(dispatched),
    .completed(completed),
    .dispatched_count(dispatched_count),
    .completed_count(completed_count)
  );

  // register commands
  mtt_reg_port u_reg_port (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .cmd_descriptor(cmd_descriptor),
    .cmd_done(cmd_done),
    .cmd_rdata(cmd_rdata),
    .core_ready(core_ready)
  );

  mtt_top_command u_command (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .cmd_descriptor(cmd_descriptor),
    .cmd_done(cmd_done),
    .cmd_rdata(cmd_rdata),
    .op_request(command_op_request),
    .op_write(command_op_write),
    .op_index(command_op_index),
    .op_row(command_op_row),
    .op_done(command_op_done),
    .op_abort(command_op_abort),
    .op_slice(command_op_slice),
    .fill_active(!miss_idle),
    .fill_index(miss_index),
    .walker_busy(walker_busy),
    .error_record(error_record),
    .error_index(error_index),
    .error_rresp(error_rresp),
    .dispatched_count(dispatched_count),
    .completed_count(completed_count),
    .temperature(temperature),
    .alarm(alarm),
    .threshold(threshold),
    .sensor_enable(sensor_enable)
  );

  // thermal sensor
  mtt_sensor_if u_sensor_if (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .threshold(threshold),
    .enable(sensor_enable),
    .temperature(temperature),
    .alarm(alarm),
    .therm_alarm(therm_alarm),
    .therm_clk(therm_clk),
    .sensor_clk_pin(sensor_clk_pin),
    .sensor_rst_n(sensor_rst_n),
    .sensor_enable(sensor_enable_pin),
    .sensor_threshold(sensor_threshold),
    .sensor_temperature(sensor_temperature),
    .sensor_alarm(sensor_alarm)
  );

  thermal_sensor u_sensor (
    .clk(sensor_clk_pin),
    .rst_n(sensor_rst_n),
    .enable(sensor_enable_pin),
    .threshold(sensor_threshold),
    .temperature(sensor_temperature),
    .alarm(sensor_alarm)
  );

  // payload bus, three stations from west to east
  mtt_payload_station u_payload_station1 (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(pld_in_valid),
    .in_data(pld_in_data),
    .out_valid(pld_valid1),
    .out_data(pld_data1)
  );

  mtt_payload_station u_payload_station2 (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(pld_valid1),
    .in_data(pld_data1),
    .out_valid(pld_valid2),
    .out_data(pld_data2)
  );

  mtt_payload_station u_payload_station3 (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(pld_valid2),
    .in_data(pld_data2),
    .out_valid(pld_out_valid),
    .out_data(pld_out_data)
  );

endmodule
