module mtt_tb;

  import mtt_model_pkg::*;
  import mtt_bench_pkg::*;

  localparam int PAYLOAD_WIDTH = 1088;
  localparam int RESET_CYCLES = 40;
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_EDGE = 260;
  localparam int HIT_LATENCY_LIMIT = 18;
  localparam real RATE_LIMIT = 0.99;
  // Segments translated before reg_ack may still sit in the slice output and the stations, so with seg_ready high
  // they are allowed for 8 cycles after it. The acknowledge crosses to reg_clk first, which adds about 20 more.
  localparam int OLD_DRAIN_CYCLES = 8;

  real period_ns = 1.0;
  string test_name = "workload";
  longint unsigned watchdog_cycles = 60000;
  longint unsigned test_start_cycle = 0;

  // ports
  logic clk = 0;
  // rst_n falls at time 0, so that the asynchronous resets see an edge at power-up
  logic rst_n = 1;
  logic reg_clk = 0;
  logic reg_rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic req_valid = 0;
  logic req_ready;
  logic [127:0] req_data = '0;
  logic seg_valid;
  logic seg_ready;
  logic [127:0] seg_data;
  logic axi_arvalid;
  logic axi_arready;
  logic [63:0] axi_araddr;
  logic [3:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [511:0] axi_rdata;
  logic [3:0] axi_rid;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic pld_in_valid;
  logic [PAYLOAD_WIDTH-1:0] pld_in_data;
  logic pld_out_valid;
  logic [PAYLOAD_WIDTH-1:0] pld_out_data;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic therm_alarm;
  logic therm_clk;

  // in test mode the register port is clocked by clk
  logic port_clk;
  assign port_clk = test_mode ? clk : reg_clk;

  // quiet runs from rst_n falling until req_ready rises after the descriptor clear
  bit quiet = 1;
  int edges_in_reset = 0;
  int edges_after_release = 0;
  longint unsigned ready_rise_cycle = 0;
  realtime ready_rise_time = 0;
  int resets_seen = 0;

  mtt_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data),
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
    .axi_rlast(axi_rlast),
    .pld_in_valid(pld_in_valid),
    .pld_in_data(pld_in_data),
    .pld_out_valid(pld_out_valid),
    .pld_out_data(pld_out_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .therm_alarm(therm_alarm),
    .therm_clk(therm_clk)
  );

  mtt_axi_memory memory (
    .clk(clk),
    .rst_n(rst_n),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .arid(axi_arid),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rid(axi_rid),
    .rresp(axi_rresp),
    .rlast(axi_rlast)
  );

  mtt_payload_checker #(.WIDTH(PAYLOAD_WIDTH)) payload (
    .clk(clk),
    .in_valid(pld_in_valid),
    .in_data(pld_in_data),
    .out_valid(pld_out_valid),
    .out_data(pld_out_data)
  );

  mtt_segment_monitor segments (
    .clk(clk),
    .quiet(quiet),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data)
  );

  mtt_reg_driver registers (
    .reg_clk(port_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk runs 0.4% slow, so its phase against clk drifts through every offset
  initial begin
    #3.7;
    forever begin
      reg_clk = 1;
      #5.02;
      reg_clk = 0;
      #5.02;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // bench state
  region_model model = new();
  random_source random;
  descriptor_t region [REGIONS];
  bit window_open [REGIONS];
  descriptor_t window_descriptor [REGIONS];
  bit [31:0] staged [4];
  longint unsigned next_list_address = 64'h0000_0001_0000_0000;

  typedef struct {
    request_t request;
    bit fill_fault;
    bit fill_allowed;
  } queued_request_t;

  queued_request_t request_queue [$];
  bit presenting = 0;
  int request_gap_percent = 0;
  pending_request last_entry;
  int watch_index = -1;
  pending_request watched [$];
  longint unsigned last_close_cycle = 0;
  realtime last_ack_time = 0;

  logic next_req_valid = 0;
  logic [127:0] next_req_data = '0;

  // request port and reset checks
  always @(posedge clk) begin
    if (cycle - test_start_cycle > watchdog_cycles)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));

    if (!rst_n) begin
      edges_in_reset++;
      edges_after_release = 0;
      if (req_ready || seg_valid || axi_arvalid || axi_rready)
        fail($sformatf("during reset req_ready %b seg_valid %b axi_arvalid %b axi_rready %b", req_ready, seg_valid,
                       axi_arvalid, axi_rready));
    end else if (quiet) begin
      edges_after_release++;
      if (seg_valid || axi_arvalid || axi_rready)
        fail($sformatf("during the descriptor clear seg_valid %b axi_arvalid %b axi_rready %b", seg_valid, axi_arvalid,
                       axi_rready));
      if (req_ready) begin
        if (edges_after_release <= CLEAR_CYCLES)
          fail($sformatf("req_ready rose %0d cycles after the reset ended, inside the descriptor clear", edges_after_release));
        if (edges_after_release != READY_EDGE)
          fail($sformatf("req_ready was first seen high at edge %0d after the reset ended, expected edge %0d",
                         edges_after_release, READY_EDGE));
        quiet = 0;
        ready_rise_cycle = cycle;
        ready_rise_time = $realtime;
      end else if (edges_after_release > CLEAR_CYCLES + 64) begin
        fail($sformatf("req_ready still low %0d cycles after the reset ended", edges_after_release));
      end
    end

    if (req_valid && req_ready) begin
      if (!rst_n)
        fail("the request port took a request while rst_n was low");
      accept_request(request_queue[0]);
      void'(request_queue.pop_front());
      presenting = 0;
    end
    if (!presenting) begin
      if (request_queue.size() > 0 && !(request_gap_percent > 0 && random.percent(request_gap_percent))) begin
        request_queue[0].request.tag = board.allocate_tag();
        next_req_data = request_queue[0].request;
        next_req_valid = 1;
        presenting = 1;
      end else begin
        next_req_valid = 0;
      end
    end
  end

  // inputs change on the falling edge, away from the gated clocks inside the design
  always @(negedge clk) begin
    req_valid = next_req_valid;
    req_data = next_req_data;
  end

  function automatic void accept_request(queued_request_t item);
    pending_request entry = new();
    int index = item.request.key[9:0];
    entry.request = item.request;
    if (item.fill_fault || item.fill_allowed)
      entry.add("fill error", fill_error_answer(item.request, model.table_entry[index]));
    if (!item.fill_fault) begin
      entry.add("old", model.answer(item.request));
      if (window_open[index]) begin
        entry.add("cleared", single(fault_segment(item.request.tag, KEY)));
        entry.add("new", translate(item.request, window_descriptor[index], model.list_of(window_descriptor[index])));
      end
    end
    board.expect_request(entry);
    last_entry = entry;
    if (index == watch_index)
      watched.push_back(entry);
  endfunction

  // the divider may slip a phase around a reset or test mode, so those periods are not checked
  realtime therm_rise_time = 0;
  realtime therm_last_rise = 0;
  realtime reset_edge_time = 0;
  realtime test_exit_time = 0;
  int therm_rises = 0;

  always @(posedge therm_clk) begin
    realtime step;
    step = $realtime - therm_last_rise;
    if (therm_rises > 2 && rst_n && $realtime - reset_edge_time > 24.0 * period_ns
        && $realtime - test_exit_time > 24.0 * period_ns
        && (step < 0.99 * 8.0 * period_ns || step > 1.01 * 8.0 * period_ns))
      fail($sformatf("therm_clk period is %0.3f ns, not eight clk periods", step));
    therm_last_rise = $realtime;
    therm_rise_time = $realtime;
    therm_rises++;
  end

  // in every test and through resets, since the power manager samples the alarm on therm_clk
  always @(therm_alarm) begin
    #0.001;
    if (!test_mode && therm_rises > 0 && $realtime - therm_rise_time > 4.0 * period_ns + 0.002)
      fail($sformatf("therm_alarm changed to %b %0.3f ns after the rising edge of therm_clk%s", therm_alarm,
                     $realtime - therm_rise_time, rst_n ? "" : ", with rst_n low"));
  end

  longint unsigned last_ack_cycle = 0;

  always @(posedge reg_ack) begin
    last_ack_time = $realtime;
    last_ack_cycle = cycle;
  end

  // no acknowledge during reset or clear
  logic last_reg_ack = 0;
  always @(posedge reg_clk) begin
    if (quiet && reg_ack && !last_reg_ack && resets_seen > 0)
      fail("reg_ack rose while the core was in reset or clearing its descriptors");
    last_reg_ack = reg_ack;
  end

  // test steps, in a class so that the simulator keeps them as separate functions
  class bench_steps;

    // basic steps

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic send(request_t request, bit fill_fault = 0, bit fill_allowed = 0);
      queued_request_t item;
      item.request = request;
      item.fill_fault = fill_fault;
      item.fill_allowed = fill_allowed;
      request_queue.push_back(item);
    endtask

    // Called between two edges, it puts the request on the port two edges later if req_ready stays high. The
    // request being presented stays at the head of the queue until it is taken.
    task automatic send_next(request_t request, bit fill_allowed = 0);
      queued_request_t item;
      item.request = request;
      item.fill_fault = 0;
      item.fill_allowed = fill_allowed;
      request_queue.insert(presenting ? 1 : 0, item);
    endtask

    task automatic wait_sent(int limit = 20000);
      int waited = 0;
      while (request_queue.size() > 0 || presenting) begin
        @(posedge clk);
        if (++waited > limit)
          fail($sformatf("request port stopped: %0d requests waiting after %0d cycles", request_queue.size(), limit));
      end
    endtask

    task automatic wait_idle(int limit = 20000);
      int waited = 0;
      while (request_queue.size() > 0 || presenting || board.outstanding() > 0) begin
        @(posedge clk);
        if (++waited > limit) begin
          board.report_outstanding();
          fail($sformatf("%0d requests unanswered and %0d unsent after %0d cycles", board.outstanding(),
                         request_queue.size(), limit));
        end
      end
    endtask

    task automatic power_up();
      rst_n = 0;
      reg_rst_n = 0;
      #(0.25 * period_ns);
      if (req_ready !== 1'b0 || seg_valid !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0)
        fail($sformatf("before the first clk edge with rst_n low, req_ready %b seg_valid %b axi_arvalid %b axi_rready %b",
                       req_ready, seg_valid, axi_arvalid, axi_rready));
      repeat (3) @(posedge reg_clk);
      #1.0;
      reg_rst_n = 1;
      while (cycle < RESET_CYCLES)
        @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1;
      reset_edge_time = $realtime;
      wait_quiet_end();
    endtask

    task automatic wait_quiet_end();
      while (quiet)
        @(posedge clk);
    endtask

    // rst_n is dropped off the clock edge, as an outside reset would be
    task automatic assert_core_reset(real phase = 0.3, bit keep_request = 0);
      #(phase * period_ns);
      rst_n = 0;
      reset_edge_time = $realtime;
      quiet = 1;
      edges_in_reset = 0;
      resets_seen++;
      board.drop_all();
      model.clear();
      request_queue.delete();
      presenting = 0;
      if (!keep_request) begin
        next_req_valid = 0;
        req_valid = 0;
      end
    endtask

    task automatic release_core_reset();
      @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1;
      reset_edge_time = $realtime;
    endtask

    // register port

    task automatic write_register(bit [11:0] address, bit [31:0] data, bit at_once = 0);
      bit [31:0] unused;
      bit completed;
      registers.access(1, address, data, unused, completed, at_once);
      if (!completed)
        fail($sformatf("write of 0x%03h cut short", address));
      if (address >= DESC_WORD0 && address <= DESC_WORD3 + 3)
        staged[(address - DESC_WORD0) >> 2] = data;
    endtask

    task automatic read_register(bit [11:0] address, output bit [31:0] data, input bit at_once = 0);
      bit completed;
      registers.access(0, address, 0, data, completed, at_once);
      if (!completed)
        fail($sformatf("read of 0x%03h cut short", address));
    endtask

    task automatic check_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff, string what = "");
      bit [31:0] data;
      read_register(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("register 0x%03h %s reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, what, data, expected, mask));
    endtask

    // after reg_ack no request may still wait for the old translation, once the segment port has had time to drain
    task automatic close_window(int index, descriptor_t fresh, bit strict);
      longint unsigned ack_cycle = cycle;
      model.table_entry[index] = fresh;
      window_open[index] = 0;
      last_close_cycle = cycle;
      if (strict)
        fork
          begin
            repeat (seg_ready_percent >= 100 ? OLD_DRAIN_CYCLES : 200) @(posedge clk);
            board.drop_old(index, ack_cycle);
          end
        join_none
    endtask

    task automatic open_window(int index, descriptor_t fresh, bit widen);
      window_open[index] = 1;
      window_descriptor[index] = fresh;
      if (widen)
        board.widen(index, fresh, model.list_of(fresh));
    endtask

    // DESC_WRITE or INVALIDATE; the table changes when reg_ack rises
    task automatic command(bit [11:0] address, int index, descriptor_t fresh, bit widen = 1, bit strict = 0,
                           bit at_once = 0);
      bit [31:0] unused;
      bit completed;
      open_window(index, fresh, widen);
      fork
        registers.access(1, address, index, unused, completed, at_once);
        begin
          wait (reg_ack === 1'b1);
          close_window(index, fresh, strict);
        end
      join
      if (!completed)
        fail($sformatf("command 0x%03h for region %0d cut short", address, index));
    endtask

    task automatic stage(descriptor_t descriptor);
      staging_t words = descriptor_words(descriptor);
      for (int word = 0; word < 4; word++)
        if (words[word] != staged[word])
          write_register(DESC_WORD0 + 4 * word, words[word]);
    endtask

    task automatic write_descriptor(int index, descriptor_t descriptor, bit widen = 1, bit strict = 0);
      descriptor_t fresh = descriptor_after_write(descriptor);
      stage(descriptor);
      region[index] = descriptor;
      if (fresh.valid)
        list_beats[fresh.list_address] = (int'(fresh.extent_count) + 3) / 4;
      command(DESC_WRITE, index, fresh, widen, strict);
    endtask

    task automatic invalidate(int index, bit widen = 1, bit strict = 0, bit at_once = 0);
      descriptor_t fresh = model.table_entry[index];
      fresh.valid = 0;
      command(INVALIDATE, index, fresh, widen, strict, at_once);
    endtask

    // extent lists

    function automatic longint unsigned random_base();
      longint unsigned base = random.next();
      case (random.below(8))
        0: return base;
        1: return 64'hffff_ffff_ffff_f000 - 4096 * longint'(random.below(4));
        default: return base & ~64'hfff;
      endcase
    endfunction

    function automatic extent_list_t make_list(int count, int max_pages = 3, int gap_percent = 0, int first_page = -1);
      extent_list_t list;
      longint unsigned page = first_page >= 0 ? first_page : random.below(64);
      for (int item = 0; item < count; item++) begin
        extent_t extent;
        if (item > 0 && gap_percent > 0 && random.percent(gap_percent))
          page += random.range(1, 3);
        extent.start_page = page;
        extent.page_count = random.range(1, max_pages);
        extent.physical_base = random_base();
        list.push_back(extent);
        page += extent.page_count;
      end
      return list;
    endfunction

    // extents of up to 2^20 pages, so that lengths and offsets use their upper bits
    function automatic extent_list_t make_wide_list(int count);
      extent_list_t list;
      longint unsigned page = random.below(1 << 20);
      for (int item = 0; item < count; item++) begin
        extent_t extent;
        if (item > 0 && random.percent(5))
          page += random.range(1, 1 << 16);
        extent.start_page = page;
        case (random.below(3))
          0: extent.page_count = random.range(1, 4);
          1: extent.page_count = random.range(1, 1 << 12);
          default: extent.page_count = random.range(1, 1 << 20);
        endcase
        extent.physical_base = random_base();
        list.push_back(extent);
        page += extent.page_count;
      end
      return list;
    endfunction

    // contiguous extents whose last one ends at page 2^32, the top of the offset range
    function automatic extent_list_t make_top_list(int count);
      extent_list_t list;
      longint unsigned page = 64'h1_0000_0000;
      for (int item = 0; item < count; item++) begin
        extent_t extent;
        extent.page_count = random.range(1, 3);
        page -= extent.page_count;
        extent.start_page = page;
        extent.physical_base = random_base();
        list.push_front(extent);
      end
      return list;
    endfunction

    // the rest of the last beat continues the list without a gap, and must still be ignored
    function automatic void install_list(longint unsigned address, extent_list_t list);
      extent_t extent = list[list.size() - 1];
      model.lists[address] = list;
      foreach (list[item])
        host_write_extent(address + 16 * item, list[item]);
      for (int item = list.size(); item % 4 != 0; item++) begin
        extent.start_page += extent.page_count;
        extent.page_count = random.range(1, 4);
        extent.physical_base = random_base();
        host_write_extent(address + 16 * item, extent);
      end
    endfunction

    function automatic longint unsigned allocate_list(int count);
      longint unsigned address = next_list_address;
      next_list_address += 4096 * ((16 * count + 4095) / 4096 + 1);
      return address;
    endfunction

    function automatic descriptor_t make_descriptor(int slice, int first_block, int block_count, int extent_count,
                                                    longint unsigned address, bit [3:0] rights = 4'hf);
      descriptor_t descriptor;
      descriptor.valid = 1;
      descriptor.key_tag = random.next();
      descriptor.slice = slice;
      descriptor.first_block = first_block;
      descriptor.block_count = block_count;
      descriptor.extent_count = extent_count;
      descriptor.rights = rights;
      descriptor.list_address = address;
      return descriptor;
    endfunction

    // region with its own list
    task automatic define_region(int index, int slice, int first_block, int block_count, int extent_count,
                                 int max_pages = 3, int gap_percent = 0, bit [3:0] rights = 4'hf,
                                 longint unsigned address = 0, bit wide = 0);
      extent_list_t list = wide ? make_wide_list(extent_count) : make_list(extent_count, max_pages, gap_percent);
      if (address == 0)
        address = allocate_list(extent_count);
      install_list(address, list);
      write_descriptor(index, make_descriptor(slice, first_block, block_count, extent_count, address, rights));
    endtask

    // requests

    typedef enum {
      HIT, MULTI, RIGHTS_FAULT, HUGE_OFFSET, ZERO_LENGTH, BEFORE_FIRST, IN_GAP, PAST_END, OVERRUN, WRONG_KEY, NO_REGION
    } request_kind_t;

    function automatic longint unsigned extent_start(extent_t extent);
      return 4096 * longint'(extent.start_page);
    endfunction

    function automatic longint unsigned extent_end(extent_t extent);
      return 4096 * (longint'(extent.start_page) + longint'(extent.page_count));
    endfunction

    function automatic longint unsigned pick(longint unsigned count);
      return count == 0 ? 0 : random.next() % count;
    endfunction

    function automatic bit [3:0] granted_access(descriptor_t descriptor);
      return descriptor.rights & 4'(random.next());
    endfunction

    // a request over up to wanted consecutive extents, starting at extent first when it is not negative
    function automatic request_t span_request(int index, int wanted = 1, int first = -1);
      descriptor_t descriptor = region[index];
      extent_list_t list = model.list_of(descriptor);
      int count = descriptor.extent_count;
      int last;
      longint unsigned offset;
      longint unsigned finish;
      request_t request = '0;

      request.key = {descriptor.key_tag, 10'(index)};
      request.access = granted_access(descriptor);
      if (count == 0 || list.size() == 0) begin
        request.length = 1;
        return request;
      end
      if (first < 0 || first >= count)
        first = random.below(count);
      last = first;
      while (last - first + 1 < wanted && last + 1 < count && list[last + 1].start_page == list[last].start_page + list[last].page_count)
        last++;
      offset = extent_start(list[first]) + pick(extent_end(list[first]) - extent_start(list[first]));
      case (random.below(8))
        0: offset = extent_start(list[first]);
        1: offset = extent_end(list[first]) - 1;
        default: ;
      endcase
      if (last == first)
        finish = offset + 1 + pick(extent_end(list[first]) - offset);
      else
        finish = extent_start(list[last]) + 1 + pick(extent_end(list[last]) - extent_start(list[last]));
      if (random.percent(25))
        finish = extent_end(list[last]);
      if (finish - offset > 64'hffff_ffff)
        finish = offset + 64'hffff_ffff - pick(1 << 20);
      request.offset = offset;
      request.length = finish - offset;
      return request;
    endfunction

    function automatic request_t make_request(int index, request_kind_t kind);
      descriptor_t descriptor = region[index];
      extent_list_t list = model.list_of(descriptor);
      int count = descriptor.extent_count < list.size() ? descriptor.extent_count : list.size();
      request_t request = span_request(index, kind == MULTI ? random.range(2, 6) : 1);
      longint unsigned finish;

      case (kind)
        RIGHTS_FAULT: begin
          if (descriptor.rights != 4'hf)
            request.access = ~descriptor.rights;
        end
        HUGE_OFFSET: request.offset[47:44] = random.range(1, 15);
        ZERO_LENGTH: request.length = 0;
        BEFORE_FIRST: begin
          if (count > 0 && list[0].start_page > 0)
            request.offset = pick(extent_start(list[0]));
        end
        IN_GAP: begin
          for (int item = 0; item + 1 < count; item++)
            if (list[item + 1].start_page != list[item].start_page + list[item].page_count) begin
              request.offset = extent_end(list[item]) + pick(extent_start(list[item + 1]) - extent_end(list[item]));
              break;
            end
        end
        PAST_END: begin
          if (count > 0)
            request.offset = extent_end(list[count - 1]) + pick(1 << 20);
        end
        OVERRUN: begin
          if (count > 0) begin
            request.offset = extent_start(list[count - 1]) + pick(extent_end(list[count - 1]) - extent_start(list[count - 1]));
            finish = extent_end(list[count - 1]) + 1 + pick(8192);
            request.length = finish - request.offset > 64'hffff_ffff ? 32'hffff_ffff : 32'(finish - request.offset);
          end
        end
        WRONG_KEY: request.key[31:10] = descriptor.key_tag ^ 22'(random.range(1, 4194303));
        NO_REGION: begin
          // a cleared row may hold key tag 0
          if (random.percent(50))
            request.key[31:10] = 0;
          request.key[9:0] = 10'(random.range(900, 1023));
          while (model.table_entry[request.key[9:0]].valid || window_open[request.key[9:0]])
            request.key[9:0]++;
        end
        default: ;
      endcase
      return request;
    endfunction

    // isolated hit latency in clk edges
    task automatic isolated_hit(int index, output int latency);
      wait_idle();
      wait_cycles(30);
      send(span_request(index));
      wait_idle();
      latency = int'(last_entry.first_cycle - last_entry.accept_cycle);
    endtask

    // sensor

    task automatic wait_temperature(bit [7:0] code, bit alarm);
      bit [31:0] data;
      for (int attempt = 0; attempt < 200; attempt++) begin
        read_register(THERM_TEMP, data);
        if (data[7:0] == code && data[8] == alarm)
          return;
      end
      fail($sformatf("THERM_TEMP reads 0x%03h, expected code 0x%02h with alarm %0d", data[8:0], code, alarm));
    endtask

    task automatic check_alarm_pin(bit expected);
      repeat (3) @(posedge therm_clk);
      if (therm_alarm !== expected)
        fail($sformatf("therm_alarm is %b at the rising edge of therm_clk, expected %b", therm_alarm, expected));
    endtask

    // test helpers

    int slice_regions [4][$];

    function automatic int spread_index(int slice, int item);
      return (64 * item + 16 * slice + 5 * item + slice) % REGIONS;
    endfunction

    task automatic resident_set(int per_slice, int first_block, int low = 20, int high = 56);
      for (int slice = 0; slice < 4; slice++)
        for (int item = 0; item < per_slice; item++) begin
          int index = spread_index(slice, item);
          int count = random.range(low, high);
          define_region(index, slice, first_block + 2 * item, (count + 31) / 32, count);
          slice_regions[slice].push_back(index);
        end
      for (int slice = 0; slice < 4; slice++)
        foreach (slice_regions[slice][item])
          send(span_request(slice_regions[slice][item]));
      wait_idle();
    endtask

    function automatic int any_resident(int slice = -1);
      if (slice < 0)
        slice = random.below(4);
      return slice_regions[slice][random.below(slice_regions[slice].size())];
    endfunction

    task automatic send_spread(int count);
      for (int item = 0; item < count; item++)
        send(span_request(any_resident(item % 4)));
    endtask

    function automatic int fills_of(int index);
      longint unsigned address = region[index].list_address;
      return fills_started.exists(address) ? fills_started[address] : 0;
    endfunction

    task automatic wait_fill_start(int index, int count = 1);
      int waited = 0;
      while (fills_of(index) < count) begin
        @(posedge clk);
        if (++waited > 20000)
          fail($sformatf("the fill of region %0d never began", index));
      end
    endtask

    task automatic arm_error(int index, int burst, int beat, bit [1:0] rresp, bit hold_for_two = 1);
      inject_list = region[index].list_address;
      inject_burst = burst;
      inject_beat = beat;
      inject_rresp = rresp;
      inject_hold_for_two = hold_for_two;
      inject_armed = 1;
    endtask

    function automatic bit [31:0] fill_error_word(int index, bit [1:0] rresp);
      return {1'b1, 13'd0, rresp, 6'd0, 10'(index)};
    endfunction

    // workload: spread single-extent hits

    task automatic test_workload();
      int latency;
      int worst = 0;
      longint unsigned window = 2000;
      longint unsigned start_cycle;
      longint unsigned start_requests;
      longint unsigned start_segments;
      realtime start_time;
      real request_rate;
      real segment_rate;

      watchdog_cycles = 30000;
      ar_ready_percent = 100;
      r_valid_percent = 100;
      r_first_delay = 2;
      resident_set(4, 0);

      for (int slice = 0; slice < 4; slice++) begin
        isolated_hit(any_resident(slice), latency);
        note($sformatf("isolated hit on slice %0d: %0d cycles", slice, latency));
        if (latency > worst)
          worst = latency;
      end

      send_spread(window + 600);
      start_requests = board.accepted;
      while (board.accepted < start_requests + 200)
        @(posedge clk);
      start_cycle = cycle;
      start_time = $realtime;
      start_requests = board.accepted;
      start_segments = board.segments;
      wait_cycles(window);
      request_rate = real'(board.accepted - start_requests) / real'(cycle - start_cycle);
      segment_rate = real'(board.segments - start_segments) / real'(cycle - start_cycle);
      $display("steady-state window: cycles %0d to %0d, %0d requests and %0d segments", start_cycle, cycle,
               board.accepted - start_requests, board.segments - start_segments);
      $display("FIGURE window_start_ns %0.1f", start_time);
      $display("FIGURE window_end_ns %0.1f", $realtime);
      wait_idle();

      for (int slice = 0; slice < 4; slice++)
        foreach (slice_regions[slice][item])
          if (fills_of(slice_regions[slice][item]) != 1)
            fail($sformatf("region %0d was fetched %0d times, once expected", slice_regions[slice][item],
                           fills_of(slice_regions[slice][item])));

      $display("FIGURE hit_latency_cycles %0d", worst);
      $display("FIGURE request_rate %0.4f", request_rate);
      $display("FIGURE segment_rate %0.4f", segment_rate);
      if (worst > HIT_LATENCY_LIMIT)
        fail($sformatf("hit latency %0d cycles, limit %0d", worst, HIT_LATENCY_LIMIT));
      if (request_rate < RATE_LIMIT || segment_rate < RATE_LIMIT)
        fail($sformatf("request rate %0.4f and segment rate %0.4f, limit %0.2f", request_rate, segment_rate, RATE_LIMIT));
    endtask

    // multi: split across candidate groups and blocks, then hits to the same slice

    task automatic test_multi();
      int long_region;
      int gap_region;

      watchdog_cycles = 40000;
      define_region(spread_index(0, 0), 0, 0, 3, 90, 2);
      slice_regions[0].push_back(spread_index(0, 0));
      define_region(spread_index(0, 1), 0, 10, 1, 32, 3);
      slice_regions[0].push_back(spread_index(0, 1));
      long_region = spread_index(1, 0);
      define_region(long_region, 1, 8, 8, 256, 1);
      slice_regions[1].push_back(long_region);
      define_region(spread_index(1, 1), 1, 0, 1, 20, 4);
      slice_regions[1].push_back(spread_index(1, 1));
      gap_region = spread_index(2, 0);
      define_region(gap_region, 2, 20, 2, 64, 3, 6);
      slice_regions[2].push_back(gap_region);
      define_region(spread_index(3, 0), 3, 0, 2, 40, 4);
      slice_regions[3].push_back(spread_index(3, 0));
      for (int slice = 0; slice < 4; slice++)
        foreach (slice_regions[slice][item])
          send(span_request(slice_regions[slice][item]));
      wait_idle();

      seg_ready_percent = 60;
      for (int item = 0; item < 260; item++) begin
        int slice = random.below(4);
        int index = any_resident(slice);
        int count = region[index].extent_count;
        int first;
        case (random.below(4))
          0: first = 32 * random.range(1, (count - 1) / 32 + 1) - random.range(1, 3);
          1: first = 4 * random.below((count + 3) / 4) + 3;
          default: first = random.below(count);
        endcase
        if (random.percent(8))
          send(make_request(index, random.percent(50) ? OVERRUN : IN_GAP));
        else
          send(span_request(index, random.range(2, 6), first));
        repeat (random.range(1, 3))
          send(span_request(any_resident(slice)));
      end
      wait_idle();

      // back to back on one slice with the port always ready
      seg_ready_percent = 100;
      for (int item = 0; item < 60; item++) begin
        send(span_request(long_region, 6, 32 * random.below(8) + 29));
        send(span_request(long_region));
        send(span_request(spread_index(1, 1)));
      end
      wait_idle();

      seg_ready_percent = 30;
      for (int item = 0; item < 80; item++) begin
        send(span_request(any_resident(1), random.range(1, 6)));
        send(span_request(any_resident(1)));
      end
      wait_idle();

      // extents of up to 4 GB and requests of up to 4 GB
      seg_ready_percent = 80;
      for (int slice = 0; slice < 4; slice++)
        define_region(spread_index(slice, 2), slice, 40, 2, 40, 0, 0, 4'hf, 0, 1);
      for (int item = 0; item < 160; item++) begin
        int index = spread_index(item % 4, 2);
        send(random.percent(10) ? make_request(index, random.percent(50) ? OVERRUN : PAST_END)
                                : span_request(index, random.range(1, 4)));
        send(span_request(any_resident(item % 4)));
      end
      wait_idle();

      // shorter lists over the same blocks leave stale extents that continue the list
      shorten(spread_index(0, 0), 37);
      shorten(long_region, 100);
      shorten(spread_index(3, 0), 9);
      for (int item = 0; item < 60; item++) begin
        int index = item % 3 == 0 ? spread_index(0, 0) : item % 3 == 1 ? long_region : spread_index(3, 0);
        int count = region[index].extent_count;
        send(random.percent(50) ? make_request(index, OVERRUN) : span_request(index, random.range(2, 6), count - random.range(1, 3)));
      end
      wait_idle();

      // the segment port stopped for 300 cycles under spread multi-extent requests and a miss
      define_region(spread_index(2, 3), 2, 60, 2, 50);
      seg_ready_percent = 0;
      for (int item = 0; item < 120; item++)
        send(span_request(any_resident(item % 4), random.range(1, 4)));
      send(span_request(spread_index(2, 3), 2));
      send_spread(40);
      wait_cycles(300);
      seg_ready_percent = 100;
      wait_idle();

      top_page_regions();
      consecutive_segments();
    endtask

    // regions of 1 to 8 blocks whose lists end at page 2^32, where the unused fence slots hold the top start page
    int top_region [4][8];

    task automatic top_page_regions();
      for (int slice = 0; slice < 4; slice++)
        for (int size = 0; size < 8; size++) begin
          int index = 600 + 8 * slice + size;
          int count = 32 * size + 4 * ((size + slice) % 8) + random.range(1, 4);
          longint unsigned address = allocate_list(count);
          install_list(address, make_top_list(count));
          write_descriptor(index, make_descriptor(slice, 4 * slice + size * (size + 1) / 2, size + 1, count, address));
          top_region[slice][size] = index;
          send(span_request(index));
        end
      wait_idle();

      for (int round = 0; round < 6; round++)
        for (int slice = 0; slice < 4; slice++)
          for (int size = 0; size < 8; size++)
            send(top_request(top_region[slice][size], round % 3));
      wait_idle();
    endtask

    // the last page, up to the end or past it, and spans that end at the top
    function automatic request_t top_request(int index, int kind);
      request_t request = span_request(index, random.range(2, 10), region[index].extent_count - random.range(1, 10));
      longint unsigned top = 64'h1000_0000_0000;
      case (kind)
        0: begin
          request.offset = top - 1 - pick(4096);
          request.length = top - request.offset;
        end
        1: begin
          request.offset = top - 1 - pick(4096);
          request.length = top - request.offset + 1 + pick(8192);
        end
        default: begin
          if (random.percent(50))
            request.length = top - request.offset;
        end
      endcase
      return request;
    endfunction

    // segments of one request leave on consecutive cycles, whichever bank the walk starts in
    task automatic consecutive_segments();
      seg_ready_percent = 100;
      wait_idle();
      board.consecutive = 1;
      for (int round = 0; round < 3; round++)
        for (int bank = 0; bank < 8; bank++)
          for (int slice = 0; slice < 4; slice++) begin
            int index = top_region[slice][7];
            send(span_request(index, random.range(3, 10), 8 * random.below(28) + bank));
          end
      wait_idle();
      board.consecutive = 0;
    endtask

    task automatic shorten(int index, int count);
      descriptor_t descriptor = region[index];
      descriptor.extent_count = count;
      write_descriptor(index, descriptor);
      send(span_request(index));
      wait_idle();
    endtask

    // miss: parking, replay order and hits during a long fill

    task automatic test_miss();
      int missing = 300;
      int other_missing = 301;
      int long_region = 302;
      longint unsigned accept_cycle;
      longint unsigned accepted_before;
      real fill_rate;

      watchdog_cycles = 40000;
      resident_set(2, 0);
      define_region(missing, 1, 20, 2, 50);
      define_region(other_missing, 3, 30, 1, 12);
      define_region(long_region, 2, 56, 8, 256, 2);

      // a miss, then its region at one per cycle behind it with other regions' hits between
      send(span_request(missing));
      for (int item = 0; item < 12; item++) begin
        send(span_request(missing, random.range(1, 3)));
        send(span_request(any_resident()));
      end
      send(span_request(other_missing));
      repeat (10)
        send(span_request(missing));
      send_spread(20);
      repeat (6) begin
        send(span_request(other_missing));
        send(span_request(missing));
      end
      wait_idle();
      if (fills_of(missing) != 1 || fills_of(other_missing) != 1)
        fail($sformatf("regions fetched %0d and %0d times, once each expected", fills_of(missing), fills_of(other_missing)));

      // hits to other regions pass a miss and its parked requests during a slow fill
      begin
        int index = 306;
        longint unsigned first_answer;
        define_region(index, 3, 48, 8, 256, 2);
        r_valid_percent = 20;
        watch_index = index;
        watched.delete();
        repeat (4)
          send(span_request(index, random.range(1, 3)));
        for (int item = 0; item < 120; item++)
          send(span_request(any_resident(item % 3)));
        wait_idle();
        watch_index = -1;
        first_answer = watched[0].first_cycle;
        if (last_entry.first_cycle > first_answer)
          fail($sformatf("the last of 120 hits behind a miss was answered at cycle %0d, after the miss at cycle %0d",
                         last_entry.first_cycle, first_answer));
        r_valid_percent = 80;
      end

      // a miss followed by its own region at one request per cycle, with the segment port stopped for part of the fill
      for (int round = 0; round < 3; round++) begin
        int index = 303 + round;
        define_region(index, round, 44, 2, 60);
        ar_ready_percent = 100;
        r_valid_percent = 30;
        seg_ready_percent = 0;
        for (int item = 0; item < 20; item++)
          send(span_request(index, random.range(1, 3)));
        wait_cycles(20 + 30 * round);
        seg_ready_percent = 100;
        wait_idle();
        if (fills_of(index) != 1)
          fail($sformatf("region %0d fetched %0d times, once expected", index, fills_of(index)));
      end
      r_valid_percent = 80;

      // the request rate of spread hits while a 256-extent fill writes its slice
      memory_at_full_rate();
      watch_index = long_region;
      watched.delete();
      send(span_request(long_region));
      send_spread(1600);
      while (watched.size() == 0)
        @(posedge clk);
      accept_cycle = watched[0].accept_cycle;
      accepted_before = board.accepted;
      while (watched[0].first_cycle == 0) begin
        @(posedge clk);
        if (request_queue.size() == 0)
          fail("the spread hits ran out before the long fill ended");
      end
      fill_rate = real'(board.accepted - accepted_before) / real'(watched[0].first_cycle - accept_cycle);
      $display("fill of 256 extents: %0d cycles from request to answer, %0d requests accepted meanwhile",
               watched[0].first_cycle - accept_cycle, board.accepted - accepted_before);
      $display("FIGURE fill_request_rate %0.4f", fill_rate);
      watch_index = -1;
      wait_idle();
      // the search loses at most one cycle in 16 to fill writes, and only on one slice
      if (fill_rate < 0.9)
        fail($sformatf("request rate %0.4f during the fill, below 0.9", fill_rate));
      for (int item = 0; item < 40; item++) begin
        send(span_request(long_region, random.range(1, 4)));
        send(span_request(any_resident()));
      end
      wait_idle();
    endtask

    // invalidate: clears during a fill and during lookups, rewrites, faults in region order

    task automatic test_invalidate();
      int filling = 400;
      int reused = 401;
      int busy = 402;
      int successor = 403;
      int rewritten = 404;
      int ordered = 405;
      int parked = 406;
      descriptor_t descriptor;
      extent_list_t list;
      request_kind_t kinds [] = '{HIT, MULTI, MULTI, RIGHTS_FAULT, ZERO_LENGTH, HUGE_OFFSET, WRONG_KEY, NO_REGION, IN_GAP,
                                 OVERRUN, PAST_END, BEFORE_FIRST};

      watchdog_cycles = 50000;
      resident_set(1, 0);

      // an invalidation waits for the fill of its region and its parked requests
      define_region(filling, 1, 30, 4, 128, 2);
      r_valid_percent = 8;
      repeat (3)
        send(span_request(filling, random.range(1, 3)));
      send_spread(40);
      wait_fill_start(filling);
      wait_cycles(20);
      check_register(STATUS, 32'h1, 32'h1, "during a fill");
      invalidate(filling, 0, 1);
      r_valid_percent = 80;
      repeat (3)
        send(span_request(filling));
      wait_idle();

      // its blocks given to another region
      define_region(reused, 1, 30, 2, 50);
      repeat (6) begin
        send(span_request(reused, random.range(1, 3)));
        send(span_request(filling));
      end
      wait_idle();

      // an invalidation while its region's lookups are in flight
      define_region(busy, 0, 40, 2, 60);
      send(span_request(busy));
      wait_idle();
      for (int item = 0; item < 300; item++) begin
        send(span_request(busy));
        send(span_request(any_resident()));
      end
      wait_cycles(150);
      invalidate(busy, 1, 1);
      wait_idle();
      define_region(successor, 0, 40, 2, 60);
      repeat (10) begin
        send(span_request(successor, random.range(1, 2)));
        send(span_request(busy));
      end
      wait_idle();

      // a descriptor write over a live region, with the same key tag and then a new one
      define_region(rewritten, 2, 10, 3, 80);
      send(span_request(rewritten));
      wait_idle();
      for (int item = 0; item < 300; item++) begin
        send(span_request(rewritten, random.range(1, 2)));
        send(span_request(any_resident()));
      end
      wait_cycles(100);
      descriptor = region[rewritten];
      list = make_list(70, 2);
      descriptor.list_address = allocate_list(70);
      descriptor.extent_count = 70;
      install_list(descriptor.list_address, list);
      write_descriptor(rewritten, descriptor, 1, 1);
      for (int item = 0; item < 200; item++) begin
        send(span_request(rewritten, random.range(1, 2)));
        send(span_request(any_resident()));
      end
      wait_cycles(100);
      descriptor.key_tag = ~descriptor.key_tag;
      write_descriptor(rewritten, descriptor, 1, 1);
      repeat (20)
        send(span_request(rewritten));
      wait_idle();

      // rights and key faults between hits of one region
      define_region(ordered, 3, 20, 8, 200, 2, 4, 4'b0101);
      send(span_request(ordered));
      wait_idle();
      seg_ready_percent = 70;
      for (int item = 0; item < 400; item++)
        send(make_request(ordered, kinds[random.below(kinds.size())]));
      wait_idle();

      // the same through a park queue
      define_region(parked, 3, 40, 1, 20, 2, 0, 4'b0101);
      send(make_request(parked, MULTI));
      send(make_request(parked, RIGHTS_FAULT));
      send(make_request(parked, HIT));
      send(make_request(parked, WRONG_KEY));
      send(make_request(parked, ZERO_LENGTH));
      for (int item = 0; item < 30; item++)
        send(make_request(parked, kinds[random.below(kinds.size())]));
      wait_idle();
      seg_ready_percent = 100;

      invalidate_sweep();
    endtask

    // A request to a region that is not resident, and an INVALIDATE of that region whose reg_req rises between 24
    // cycles after and 24 cycles before the request is taken. The command reaches the core through synchronizers,
    // so the sweep is wide enough for the request to meet every stage of the clear, from 0 to 20 cycles on either side.
    task automatic invalidate_sweep();
      int index = 410;
      int translated = 0;
      string outcomes = "";
      longint unsigned address = allocate_list(64);
      descriptor_t descriptor = make_descriptor(2, 8, 2, 64, address);

      install_list(address, make_list(64, 2));
      seg_ready_percent = 100;
      for (int delay = -24; delay <= 24; delay++) begin
        descriptor.key_tag = random.next();
        write_descriptor(index, descriptor);
        ar_ready_percent = 100;
        r_valid_percent = delay % 3 == 0 ? 100 : 40;
        wait_idle();
        wait_cycles(4);
        watch_index = index;
        watched.delete();
        if (delay >= 0) begin
          send(span_request(index, random.range(1, 3)));
          wait_sent();
          wait_cycles(delay);
          #(0.25 * period_ns);
          invalidate(index, 1, 1, 1);
        end else begin
          fork
            invalidate(index, 1, 1);
          join_none
          @(posedge reg_req);
          repeat (-delay)
            @(posedge clk);
          send(span_request(index, random.range(1, 3)));
          wait_sent();
        end
        wait_idle();
        wait (!reg_req && !reg_ack);
        watch_index = -1;
        if (watched.size() != 1)
          fail($sformatf("sweep step %0d: %0d requests seen, 1 sent", delay, watched.size()));
        if (watched[0].only_old()) begin
          translated++;
          outcomes = {outcomes, "o"};
        end else begin
          outcomes = {outcomes, "k"};
        end
      end
      note($sformatf("invalidation sweep from -24 to 24 cycles: %s (o old translation, k KEY), %0d old", outcomes,
                     translated));
    endtask

    // axi: error responses with two bursts outstanding, lists below a 4 KB boundary

    task automatic test_axi();
      int failing = 500;
      int second = 501;
      int below_boundary = 502;
      int one_beat = 503;
      int to_boundary = 504;
      int lists [3];

      watchdog_cycles = 40000;
      resident_set(1, 0);
      ar_ready_percent = 100;
      define_region(failing, 1, 8, 5, 160);
      define_region(second, 3, 10, 4, 120);

      // four parked requests get FILL, the fifth waits and starts a new fill
      arm_error(failing, 0, 2, 2'd2);
      repeat (4)
        send(span_request(failing), 1);
      send_spread(6);
      send(span_request(failing, 2));
      send_spread(20);
      wait_idle();
      if (!two_outstanding_seen)
        fail("the injected error did not meet two outstanding bursts");
      if (fills_failed[region[failing].list_address] != 1 || fills_of(failing) != 2)
        fail($sformatf("region %0d: %0d fills, %0d failed; 2 and 1 expected", failing, fills_of(failing),
                       fills_failed[region[failing].list_address]));
      check_register(FILL_ERROR, fill_error_word(failing, 2'd2), 32'hffff_ffff, "after the first error");
      check_register(STATUS, 32'h4, 32'h4, "with an error recorded");

      // a later error is not recorded over the first
      arm_error(second, 1, 15, 2'd3);
      repeat (2)
        send(span_request(second), 1);
      wait_idle();
      check_register(FILL_ERROR, fill_error_word(failing, 2'd2), 32'hffff_ffff, "after a second error");
      write_register(FILL_ERROR, 32'hffff_ffff);
      check_register(FILL_ERROR, 32'h0, 32'hffff_ffff, "after its clear");
      check_register(STATUS, 32'h0, 32'h4, "after the clear");
      arm_error(second, 0, 0, 2'd3);
      repeat (3)
        send(span_request(second), 1);
      wait_idle();
      check_register(FILL_ERROR, fill_error_word(second, 2'd3), 32'hffff_ffff, "after the third error");
      for (int item = 0; item < 20; item++) begin
        send(span_request(second, random.range(1, 3)));
        send(span_request(failing, random.range(1, 3)));
      end
      wait_idle();
      write_register(FILL_ERROR, 0);

      // lists that start just below a 4 KB boundary
      ar_ready_percent = 60;
      r_valid_percent = 70;
      define_region(below_boundary, 0, 16, 7, 200, 2, 0, 4'hf, 64'h0000_0002_0000_0e00);
      define_region(one_beat, 2, 30, 1, 17, 2, 0, 4'hf, 64'h0000_0002_0010_0fc0);
      define_region(to_boundary, 3, 50, 2, 64, 2, 0, 4'hf, 64'h0000_0002_0020_0800);
      lists = '{below_boundary, one_beat, to_boundary};
      foreach (lists[item]) begin
        int index = lists[item];
        for (int first = 0; first < region[index].extent_count; first += 3)
          send(span_request(index, 2, first));
      end
      for (int item = 0; item < 60; item++)
        send(span_request(lists[random.below(3)], random.range(1, 4)));
      wait_idle();
    endtask

    // regs: every register, refused descriptor writes and the sensor

    task automatic expect_refused(int index, descriptor_t descriptor, bit refused);
      write_descriptor(index, descriptor);
      check_register(STATUS, refused ? 32'h2 : 32'h0, 32'h2, "after a descriptor write");
      repeat (2)
        send(span_request(index, 2));
      wait_idle();
    endtask

    task automatic test_regs();
      int index = 77;
      bit [11:0] unmapped [] = '{12'h008, 12'h00c, 12'h028, 12'h02c, 12'h034, 12'h038, 12'h03c, 12'h048, 12'h04c,
                                 12'h080, 12'h100, 12'h400, 12'h820, 12'hffc};
      descriptor_t good;
      descriptor_t bad;
      extent_list_t list;
      longint unsigned address;

      watchdog_cycles = 60000;
      check_register(ID, ID_VALUE);
      check_register(ID + 1, ID_VALUE, 32'hffff_ffff, "with reg_addr[1:0] set");
      check_register(ID + 3, ID_VALUE, 32'hffff_ffff, "with reg_addr[1:0] set");
      check_register(STATUS, 32'h0, 32'h7, "after reset");
      check_register(FILL_ERROR, 32'h0);
      check_register(THERM_CONTROL, THERM_CONTROL_RESET, 32'h1ff, "after reset");
      for (int word = 0; word < 4; word++)
        check_register(DESC_WORD0 + 4 * word, 32'h0, 32'hffff_ffff, "after reset");

      // staging words
      write_register(DESC_WORD0, 32'ha5c3_0f40);
      write_register(DESC_WORD1 + 2, 32'h5a3c_f00f);
      write_register(DESC_WORD2, 32'h2bcd_ef12);
      write_register(DESC_WORD3, 32'h8005_1234);
      check_register(DESC_WORD0 + 3, 32'ha5c3_0f40);
      check_register(DESC_WORD1, 32'h5a3c_f00f);
      check_register(DESC_WORD2, 32'h2bcd_ef12, 32'h3fff_ffff);
      check_register(DESC_WORD3, 32'h8005_1234, 32'h800f_1fff);
      check_register(DESC_WRITE, 32'h0, 32'hffff_ffff, "command register");
      check_register(INVALIDATE, 32'h0, 32'hffff_ffff, "command register");

      // unmapped and read-only addresses
      foreach (unmapped[item])
        check_register(unmapped[item], 32'h0, 32'hffff_ffff, "unmapped");
      write_register(ID, 32'hffff_ffff);
      write_register(STATUS, 32'hffff_ffff);
      write_register(THERM_TEMP, 32'hffff_ffff);
      foreach (unmapped[item])
        write_register(unmapped[item], 32'hffff_ffff);
      check_register(ID, ID_VALUE, 32'hffff_ffff, "after writes to read-only and unmapped addresses");
      check_register(STATUS, 32'h0, 32'h7, "after writes to read-only and unmapped addresses");
      check_register(THERM_CONTROL, THERM_CONTROL_RESET, 32'h1ff, "after writes to unmapped addresses");
      check_register(DESC_WORD0, 32'ha5c3_0f40, 32'hffff_ffff, "after writes to unmapped addresses");
      foreach (unmapped[item])
        check_register(unmapped[item], 32'h0, 32'hffff_ffff, "unmapped, after a write");

      // descriptor checks, refused and just inside the limits
      list = make_list(256, 2);
      address = allocate_list(256);
      install_list(address, list);
      good = make_descriptor(1, 10, 2, 60, address);
      expect_refused(index, good, 0);
      bad = good;
      bad.list_address = address + 16;
      expect_refused(index, bad, 1);
      bad.list_address = address + 1;
      expect_refused(index, bad, 1);
      bad = good;
      bad.block_count = 0;
      expect_refused(index, bad, 1);
      bad.block_count = 9;
      expect_refused(index, bad, 1);
      bad.block_count = 15;
      expect_refused(index, bad, 1);
      bad = good;
      bad.first_block = 57;
      bad.block_count = 8;
      expect_refused(index, bad, 1);
      bad.first_block = 63;
      bad.block_count = 2;
      expect_refused(index, bad, 1);
      bad = good;
      bad.extent_count = 0;
      expect_refused(index, bad, 1);
      bad.block_count = 1;
      bad.extent_count = 33;
      expect_refused(index, bad, 1);
      bad.first_block = 0;
      bad.block_count = 8;
      bad.extent_count = 257;
      expect_refused(index, bad, 1);
      bad = good;
      bad.valid = 0;
      expect_refused(index, bad, 0);
      bad = good;
      bad.first_block = 56;
      bad.block_count = 8;
      bad.extent_count = 256;
      expect_refused(index, bad, 0);
      bad.first_block = 63;
      bad.block_count = 1;
      bad.extent_count = 32;
      expect_refused(index, bad, 0);
      bad.first_block = 0;
      bad.block_count = 1;
      bad.extent_count = 1;
      expect_refused(index, bad, 0);
      bad = good;
      bad.list_address = allocate_list(256) + 64 * 5;
      install_list(bad.list_address, list);
      bad.extent_count = 31;
      bad.block_count = 1;
      expect_refused(index, bad, 0);
      expect_refused(index, good, 0);
      bad = good;
      bad.block_count = 0;
      expect_refused(index, bad, 1);

      // a list longer than its one block, next to a resident region at the following block
      begin
        int neighbour = index + 3;
        int neighbour_fills;
        define_region(neighbour, 0, 21, 1, 30);
        send(span_request(neighbour));
        wait_idle();
        neighbour_fills = fills_of(neighbour);
        bad = make_descriptor(0, 20, 1, 33, address);
        expect_refused(index + 4, bad, 1);
        for (int item = 0; item < 12; item++)
          send(span_request(neighbour, random.range(1, 3)));
        wait_idle();
        if (fills_of(neighbour) != neighbour_fills)
          fail($sformatf("region %0d was fetched again after a refused write next to it", neighbour));
      end

      // fill error record and its clear
      define_region(index + 1, 2, 0, 1, 12);
      arm_error(index + 1, 0, 0, 2'd2, 0);
      send(span_request(index + 1), 1);
      wait_idle();
      check_register(FILL_ERROR, fill_error_word(index + 1, 2'd2));
      check_register(STATUS, 32'h4, 32'h7, "with an error recorded");
      write_register(FILL_ERROR, 32'h0);
      check_register(FILL_ERROR, 32'h0);
      check_register(STATUS, 32'h0, 32'h7, "after the clear");

      // fill under way
      define_region(index + 2, 3, 0, 8, 256);
      r_valid_percent = 5;
      send(span_request(index + 2));
      wait_fill_start(index + 2);
      check_register(STATUS, 32'h1, 32'h7, "during a fill");
      wait_idle();
      r_valid_percent = 80;
      check_register(STATUS, 32'h0, 32'h7, "after the fill");

      // sensor readout and alarm
      wait_temperature(8'h40, 0);
      check_alarm_pin(0);
      thermal_env::temperature = 8'hc8;
      wait_temperature(8'hc8, 1);
      check_alarm_pin(1);
      thermal_env::temperature = 8'hc7;
      wait_temperature(8'hc7, 0);
      check_alarm_pin(0);
      thermal_env::temperature = 8'hf0;
      wait_temperature(8'hf0, 1);
      check_alarm_pin(1);
      write_register(THERM_CONTROL, 32'h1ff);
      check_register(THERM_CONTROL, 32'h1ff, 32'h1ff);
      wait_temperature(8'hf0, 0);
      check_alarm_pin(0);
      write_register(THERM_CONTROL, 32'h120);
      wait_temperature(8'hf0, 1);
      check_alarm_pin(1);
      write_register(THERM_CONTROL, 32'h020);
      check_register(THERM_CONTROL, 32'h020, 32'h1ff);
      wait_temperature(8'hf0, 0);
      check_alarm_pin(0);
      thermal_env::temperature = 8'h10;
      wait_cycles(2000);
      check_register(THERM_TEMP, 32'h0f0, 32'h1ff, "while the sensor is disabled");
      write_register(THERM_CONTROL, 32'h120);
      wait_temperature(8'h10, 0);
      check_alarm_pin(0);
      thermal_env::temperature = 8'h21;
      wait_temperature(8'h21, 1);
      check_alarm_pin(1);
      thermal_env::temperature = 8'h40;
      write_register(THERM_CONTROL, THERM_CONTROL_RESET);
      wait_temperature(8'h40, 0);
      check_alarm_pin(0);

      test_mode_access();
    endtask

    // both muxed clocks are low when test_mode changes, so neither sees an extra rising edge
    task automatic switch_test_mode(bit value);
      do
        @(negedge clk);
      while (reg_clk);
      test_mode = value;
      reg_drive_ns = value ? 0.3 * period_ns : 2.0;
      if (!value)
        test_exit_time = $realtime;
    endtask

    // in test mode the register port and the sensor interface run on clk and the sensor clock stops
    task automatic test_mode_access();
      int rises;
      thermal_env::temperature = 8'hd0;
      wait_temperature(8'hd0, 1);
      check_alarm_pin(1);

      switch_test_mode(1);
      rises = therm_rises;
      check_register(ID, ID_VALUE, 32'hffff_ffff, "in test mode");
      write_register(DESC_WORD2, 32'h0a5a_c3c3);
      check_register(DESC_WORD2, 32'h0a5a_c3c3, 32'hffff_ffff, "in test mode");
      check_register(THERM_TEMP, 32'h1d0, 32'h1ff, "in test mode");
      write_register(THERM_CONTROL, 32'h0c8);
      wait_cycles(20);
      if (therm_alarm !== 1'b0)
        fail("therm_alarm stays high in test mode after the sensor was disabled");
      check_register(THERM_TEMP, 32'h0d0, 32'h1ff, "in test mode with the sensor disabled");
      if (therm_rises != rises)
        fail($sformatf("therm_clk rose %0d times in test mode", therm_rises - rises));
      switch_test_mode(0);

      thermal_env::temperature = 8'h40;
      write_register(THERM_CONTROL, THERM_CONTROL_RESET);
      wait_temperature(8'h40, 0);
      check_alarm_pin(0);
      check_register(DESC_WORD2, 32'h0a5a_c3c3, 32'hffff_ffff, "after test mode");
    endtask

    // core_reset: reset in mid-traffic, mid-fill and mid-access

    bit command_done = 0;
    bit read_done = 0;

    task automatic test_core_reset();
      int waiting = 600;
      int long_region = 601;
      int failing = 602;
      int probe;
      descriptor_t pending;
      staging_t words;
      bit [31:0] data;

      watchdog_cycles = 40000;
      resident_set(1, 0);
      define_region(long_region, 2, 56, 8, 256);
      define_region(failing, 0, 50, 1, 8);

      // state that the reset must return to its reset values
      thermal_env::temperature = 8'h80;
      write_register(THERM_CONTROL, 32'h150);
      wait_temperature(8'h80, 1);
      check_alarm_pin(1);
      arm_error(failing, 0, 0, 2'd2, 0);
      send(span_request(failing), 1);
      wait_idle();
      check_register(FILL_ERROR, fill_error_word(failing, 2'd2));

      // a descriptor staged, and written only once the reset has begun
      pending = make_descriptor(3, 30, 1, 20, allocate_list(20));
      install_list(pending.list_address, make_list(20, 2));
      stage(pending);
      words = descriptor_words(pending);

      probe = any_resident(0);
      r_valid_percent = 20;
      seg_ready_percent = 70;
      send(span_request(long_region));
      send_spread(400);
      wait_fill_start(long_region);
      wait_cycles(30);
      command_done = 0;
      fork
        begin
          region[waiting] = pending;
          list_beats[pending.list_address] = 5;
          command(DESC_WRITE, waiting, pending);
          command_done = 1;
        end
      join_none
      @(posedge reg_req);
      assert_core_reset();
      send(span_request(probe));
      wait_cycles(RESET_CYCLES);
      if (therm_alarm !== 1'b0)
        fail($sformatf("therm_alarm is %b at the end of the core reset, 0 expected", therm_alarm));
      release_core_reset();
      wait_quiet_end();
      wait_sent();
      if (last_entry.accept_cycle != ready_rise_cycle)
        fail($sformatf("the request waiting through the reset was taken at cycle %0d, req_ready rose at cycle %0d",
                       last_entry.accept_cycle, ready_rise_cycle));
      while (!command_done)
        @(posedge clk);
      if (last_ack_time < ready_rise_time)
        fail("the access that waited through the reset was acknowledged before the descriptor clear ended");

      // reset values, and the staging words kept
      check_register(STATUS, 32'h0, 32'h7, "after the core reset");
      check_register(FILL_ERROR, 32'h0, 32'hffff_ffff, "after the core reset");
      check_register(THERM_CONTROL, THERM_CONTROL_RESET, 32'h1ff, "after the core reset");
      for (int word = 0; word < 4; word++)
        check_register(DESC_WORD0 + 4 * word, words[word], 32'hffff_ffff, "after the core reset");
      wait_temperature(8'h80, 0);
      check_alarm_pin(0);
      for (int item = 0; item < 30; item++) begin
        send(span_request(waiting, random.range(1, 3)));
        send(span_request(any_resident()));
      end
      wait_idle();

      // an access and a request in the first cycles after the reset ends
      r_valid_percent = 80;
      seg_ready_percent = 60;
      for (int item = 0; item < 200; item++)
        send(span_request(waiting));
      wait_cycles(60);
      assert_core_reset();
      send(span_request(waiting));
      wait_cycles(RESET_CYCLES);
      release_core_reset();
      @(posedge reg_clk);
      write_register(DESC_WORD1, 32'h1234_5678, 1);
      if (last_ack_time < ready_rise_time)
        fail("the access that began as the reset ended was acknowledged before the descriptor clear ended");
      wait_sent();
      if (last_entry.accept_cycle != ready_rise_cycle)
        fail($sformatf("the request waiting through the reset was taken at cycle %0d, req_ready rose at cycle %0d",
                       last_entry.accept_cycle, ready_rise_cycle));
      check_register(DESC_WORD1, 32'h1234_5678);
      check_register(ID, ID_VALUE);

      // a read that starts while the core is held in reset
      seg_ready_percent = 100;
      assert_core_reset();
      wait_cycles(5);
      read_done = 0;
      fork
        begin
          read_register(THERM_CONTROL, data);
          read_done = 1;
        end
      join_none
      wait_cycles(RESET_CYCLES);
      if (read_done)
        fail("the read that began in reset finished before the reset ended");
      release_core_reset();
      wait_quiet_end();
      while (!read_done)
        @(posedge clk);
      if (last_ack_time < ready_rise_time)
        fail("the read that began in reset was acknowledged before the descriptor clear ended");
      if (data[8:0] != THERM_CONTROL_RESET[8:0])
        fail($sformatf("THERM_CONTROL read through a reset gives 0x%03h", data[8:0]));

      // a descriptor write that starts in the middle of the clear
      pending = make_descriptor(1, 0, 1, 10, allocate_list(10));
      install_list(pending.list_address, make_list(10, 2));
      stage(pending);
      assert_core_reset();
      wait_cycles(RESET_CYCLES);
      release_core_reset();
      wait_cycles(CLEAR_CYCLES / 2);
      if (!quiet)
        fail("the descriptor clear ended early");
      write_descriptor(waiting, pending);
      if (last_ack_time < ready_rise_time)
        fail("the descriptor write that began in the clear was acknowledged before the clear ended");
      repeat (5)
        send(span_request(waiting));
      wait_idle();

      // a descriptor write that the core has begun, waiting on a fill of its region
      define_region(long_region, 2, 56, 8, 256);
      pending = make_descriptor(2, 56, 4, 100, allocate_list(100));
      install_list(pending.list_address, make_list(100, 2));
      stage(pending);
      r_valid_percent = 10;
      repeat (2)
        send(span_request(long_region));
      send_spread(100);
      wait_fill_start(long_region);
      wait_cycles(20);
      command_done = 0;
      fork
        begin
          region[long_region] = pending;
          list_beats[pending.list_address] = 25;
          command(DESC_WRITE, long_region, pending);
          command_done = 1;
        end
      join_none
      repeat (15)
        @(posedge reg_clk);
      if (command_done)
        fail("the descriptor write finished while a fill of its region was under way");
      assert_core_reset();
      wait_cycles(RESET_CYCLES);
      release_core_reset();
      wait_quiet_end();
      while (!command_done)
        @(posedge clk);
      if (last_ack_time < ready_rise_time)
        fail("the descriptor write cut by the reset was acknowledged before the descriptor clear ended");
      r_valid_percent = 80;
      for (int item = 0; item < 20; item++)
        send(span_request(long_region, random.range(1, 3)));
      wait_idle();

      reset_in_fill_write();
    endtask

    // a core reset while a fill writes its slice and every slice holds requests behind a stalled segment port
    task automatic reset_in_fill_write();
      int filled = 603;
      int reused = 604;
      int hot [4];
      int fetches;
      int beats;
      int waited = 0;

      memory_at_full_rate();
      seg_ready_percent = 100;
      for (int slice = 0; slice < 4; slice++) begin
        hot[slice] = 610 + slice;
        define_region(hot[slice], slice, 0, 2, 48);
        send(span_request(hot[slice]));
      end
      wait_idle();

      // fetch in full, then cut in the write phase
      define_region(filled, 1, 40, 8, 256, 1);
      fetches = fills_of(filled);
      beats = beats_seen;
      send(span_request(filled, 3));
      for (int item = 0; item < 400; item++)
        send(span_request(hot[item % 4], random.range(1, 3)));
      wait_fill_start(filled, fetches + 1);
      while (beats_seen < beats + 64) begin
        @(posedge clk);
        if (++waited > 2000)
          fail("the 256-extent list was not delivered within 2000 cycles");
      end
      wait_cycles(40);
      seg_ready_percent = 0;
      wait_cycles(30);
      if (board.outstanding() == 0)
        fail("no request was in flight when the core reset began");
      assert_core_reset();
      seg_ready_percent = 100;
      wait_cycles(RESET_CYCLES);
      release_core_reset();
      wait_quiet_end();

      // the cut fill must not resume, and its blocks take a new list
      send(span_request(filled));
      wait_idle();
      if (fills_of(filled) != fetches + 1)
        fail($sformatf("the list cut by the reset was fetched %0d times, once expected", fills_of(filled) - fetches));
      define_region(reused, 1, 40, 8, 256, 2);
      for (int slice = 0; slice < 4; slice++)
        write_descriptor(hot[slice], region[hot[slice]]);
      for (int item = 0; item < 300; item++) begin
        send(span_request(reused, random.range(1, 3)));
        send(span_request(hot[item % 4], random.range(1, 3)));
      end
      wait_idle();
      if (fills_of(reused) != 1)
        fail($sformatf("the region written over the cut fill was fetched %0d times, once expected", fills_of(reused)));
    endtask

    // reg_reset: port reset during a long command, then an access as it ends

    task automatic port_reset_and_release();
      @(posedge reg_clk);
      #2.0;
      reg_rst_n = 0;
      foreach (staged[word])
        staged[word] = 0;
      repeat (5)
        @(posedge reg_clk);
      #1.0;
      reg_rst_n = 1;
    endtask

    task automatic long_command_cut(int index, output descriptor_t cleared);
      bit [31:0] unused;
      bit completed;
      r_valid_percent = 12;
      watch_index = index;
      watched.delete();
      repeat (2)
        send(span_request(index));
      for (int item = 0; item < 300; item++)
        send(span_request(any_resident()));
      wait_fill_start(index);
      wait_cycles(20);
      cleared = model.table_entry[index];
      cleared.valid = 0;
      open_window(index, cleared, 0);
      fork
        registers.access(1, INVALIDATE, index, unused, completed);
      join_none
      repeat (12)
        @(posedge reg_clk);
      if (reg_ack)
        fail("the invalidation was acknowledged before its fill ended");
      port_reset_and_release();
    endtask

    bit feeding = 0;

    task automatic check_old_command_done(int index, descriptor_t cleared, longint unsigned ack_cycle);
      if (watched.size() != 2)
        fail($sformatf("%0d parked requests seen, 2 expected", watched.size()));
      foreach (watched[item])
        if (watched[item].first_cycle == 0 || watched[item].first_cycle > ack_cycle)
          fail($sformatf("the access after the port reset was acknowledged at cycle %0d, before the parked request %s was answered",
                         ack_cycle, request_text(watched[item].request)));
      watch_index = -1;
      close_window(index, cleared, 0);
    endtask

    // the request to a region whose command may or may not have run tells which descriptor it now has
    task automatic settle(int index, descriptor_t written);
      for (int attempt = 0; attempt < 8; attempt++) begin
        watch_index = index;
        watched.delete();
        send(span_request(index, random.range(1, 3)));
        wait_idle();
        watch_index = -1;
        if (watched[0].only_old()) begin
          window_open[index] = 0;
          return;
        end
        if (!watched[0].any_old()) begin
          model.table_entry[index] = window_descriptor[index];
          region[index] = written;
          window_open[index] = 0;
          return;
        end
      end
      fail($sformatf("eight requests could not tell whether the command on region %0d was carried out", index));
    endtask

    // DESC_WRITE taken by the core while a fill of its region runs, then a port reset and INVALIDATE of another region
    task automatic desc_write_cut(int index, int other);
      descriptor_t written = region[index];
      descriptor_t fresh;
      descriptor_t other_cleared = model.table_entry[other];
      bit [31:0] unused;
      bit completed;

      written.list_address = allocate_list(40);
      written.extent_count = 40;
      install_list(written.list_address, make_list(40, 2));
      fresh = descriptor_after_write(written);
      list_beats[fresh.list_address] = 10;
      stage(written);
      other_cleared.valid = 0;

      r_valid_percent = 12;
      watch_index = index;
      watched.delete();
      repeat (2)
        send(span_request(index));
      for (int item = 0; item < 100; item++)
        send(span_request(any_resident()));
      wait_fill_start(index);
      wait_cycles(20);
      open_window(index, fresh, 1);
      fork
        registers.access(1, DESC_WRITE, index, unused, completed);
      join_none
      repeat (12)
        @(posedge reg_clk);
      if (reg_ack)
        fail("the descriptor write was acknowledged before the fill of its region ended");
      port_reset_and_release();
      command(INVALIDATE, other, other_cleared, 1, 1, 1);
      check_old_command_done(index, fresh, last_close_cycle);
      region[index] = written;
      for (int word = 0; word < 4; word++)
        check_register(DESC_WORD0 + 4 * word, 32'h0, 32'hffff_ffff, "after the port reset");

      r_valid_percent = 80;
      for (int item = 0; item < 10; item++) begin
        send(span_request(index, random.range(1, 3)));
        send(span_request(other));
      end
      wait_idle();
      if (fills_of(index) != 1)
        fail($sformatf("the list that region %0d was given before the port reset was fetched %0d times, once expected",
                       index, fills_of(index)));
    endtask

    // a port reset 1 to 10 reg_clk cycles after a command raises reg_req, then INVALIDATE of another region at once
    task automatic reset_sweep(int index, int other);
      for (int delay = 1; delay <= 10; delay++) begin
        bit write = delay % 2 == 0;
        descriptor_t written;
        descriptor_t fresh;
        descriptor_t other_cleared;
        bit [31:0] unused;
        bit completed;

        define_region(index, 0, 24, 2, 40);
        define_region(other, 1, 50, 1, 20);
        send(span_request(index));
        send(span_request(other));
        wait_idle();

        written = region[index];
        if (write) begin
          written.list_address = allocate_list(20);
          written.extent_count = 20;
          install_list(written.list_address, make_list(20, 2));
          list_beats[written.list_address] = 5;
          stage(written);
          fresh = descriptor_after_write(written);
        end else begin
          fresh = model.table_entry[index];
          fresh.valid = 0;
        end
        other_cleared = model.table_entry[other];
        other_cleared.valid = 0;

        open_window(index, fresh, 1);
        fork
          registers.access(1, write ? DESC_WRITE : INVALIDATE, index, unused, completed);
        join_none
        @(posedge reg_req);
        repeat (delay - 1)
          @(posedge reg_clk);
        port_reset_and_release();
        command(INVALIDATE, other, other_cleared, 1, 1, 1);
        repeat (3)
          send(span_request(other));
        wait_idle();
        settle(index, written);
      end
    endtask

    task automatic test_reg_reset();
      int long_region = 700;
      int second_long = 701;
      int victim = 702;
      descriptor_t cleared;
      descriptor_t victim_cleared;
      bit [31:0] data;
      longint unsigned close_cycle;

      watchdog_cycles = 50000;
      resident_set(1, 0);
      define_region(victim, 0, 20, 1, 30);
      define_region(long_region, 2, 56, 8, 256);
      define_region(second_long, 3, 56, 8, 256);
      send(span_request(victim));
      wait_idle();
      write_register(THERM_CONTROL, 32'h1a0);
      stage(make_descriptor(1, 2, 3, 4, 64'h0000_1234_5640));

      // the next access is an invalidation of a live region
      long_command_cut(long_region, cleared);
      victim_cleared = model.table_entry[victim];
      victim_cleared.valid = 0;
      feeding = 1;
      fork
        while (feeding) begin
          if (request_queue.size() < 20) begin
            send(span_request(victim));
            send(span_request(any_resident()));
          end
          @(posedge clk);
        end
      join_none
      command(INVALIDATE, victim, victim_cleared, 1, 1, 1);
      close_cycle = last_close_cycle;
      wait_cycles(300);
      feeding = 0;
      check_old_command_done(long_region, cleared, close_cycle);
      wait_idle();
      repeat (3) begin
        send(span_request(long_region));
        send(span_request(victim));
      end
      wait_idle();
      for (int word = 0; word < 4; word++)
        check_register(DESC_WORD0 + 4 * word, 32'h0, 32'hffff_ffff, "after the port reset");
      check_register(THERM_CONTROL, 32'h1a0, 32'h1ff, "after the port reset");

      // the next access is a read
      long_command_cut(second_long, cleared);
      read_register(ID, data, 1);
      if (data != ID_VALUE)
        fail($sformatf("ID read as the port reset ended gives 0x%08h", data));
      check_old_command_done(second_long, cleared, last_ack_cycle);
      wait_idle();
      repeat (3)
        send(span_request(second_long));
      wait_idle();
      r_valid_percent = 80;

      // the descriptor write that the core has taken keeps the staging words of its own access
      define_region(703, 1, 40, 8, 256);
      define_region(704, 0, 30, 1, 20);
      send(span_request(704));
      wait_idle();
      desc_write_cut(703, 704);

      reset_sweep(705, 706);
    endtask

    // evict: two regions of one slice share block 5

    task automatic test_evict();
      int first = 850;
      int second = 851;
      int neighbour = 852;
      int chances [3] = '{15, 40, 100};
      extent_list_t list;
      longint unsigned address;

      watchdog_cycles = 40000;
      resident_set(1, 0);
      address = allocate_list(64);
      install_list(address, make_list(64, 1, 0, 100));
      write_descriptor(first, make_descriptor(1, 4, 2, 64, address));
      address = allocate_list(64);
      install_list(address, make_list(64, 1, 0, 100));
      write_descriptor(second, make_descriptor(1, 5, 2, 64, address));
      define_region(neighbour, 1, 20, 1, 20);
      repeat (3)
        send(span_request(first));
      send(span_request(neighbour));
      wait_idle();

      for (int round = 0; round < 6; round++) begin
        int target = round % 2 == 0 ? second : first;
        int other = round % 2 == 0 ? first : second;
        int shared = other == first ? 32 : 0;
        int target_fills = fills_of(target);
        int other_fills = fills_of(other);

        // requests to the resident region while the other one fills the shared block
        r_valid_percent = chances[round % 3];
        send(span_request(target, random.range(1, 3)));
        for (int item = 0; item < 120; item++) begin
          send(span_request(other, random.range(1, 2), shared + random.below(32)));
          if (item % 3 == 0)
            send(span_request(random.percent(50) ? neighbour : any_resident()));
        end
        wait_idle();
        r_valid_percent = 80;
        repeat (3)
          send(span_request(other, 1, shared + random.below(32)));
        wait_idle();
        if (fills_of(target) != target_fills + 1 || fills_of(other) != other_fills + 1)
          fail($sformatf("round %0d: region %0d fetched %0d more times and region %0d %0d more, once each expected", round,
                         target, fills_of(target) - target_fills, other, fills_of(other) - other_fills));

        // and back, so the roles change in the next round
        repeat (2)
          send(span_request(target, 1, (target == first ? 32 : 0) + random.below(32)));
        wait_idle();
      end

      // multi-extent requests of the resident region held at the segment port while the other region misses
      ar_ready_percent = 100;
      r_valid_percent = 100;
      for (int round = 0; round < 4; round++) begin
        int resident = round % 2 == 0 ? first : second;
        int missing = round % 2 == 0 ? second : first;
        int resident_fills;
        int missing_fills = fills_of(missing);

        send(span_request(resident));
        wait_idle();
        resident_fills = fills_of(resident);
        seg_ready_percent = 0;
        for (int item = 0; item < 6; item++)
          send(span_request(resident, random.range(3, 6), random.below(48)));
        send(span_request(missing, random.range(1, 3)));
        wait_sent();
        wait_cycles(round < 2 ? 20 : 40);
        seg_ready_percent = 100;
        wait_idle();
        send(span_request(resident));
        wait_idle();
        if (fills_of(missing) != missing_fills + 1 || fills_of(resident) != resident_fills + 1)
          fail($sformatf("held round %0d: region %0d fetched %0d more times and region %0d %0d more, once each expected",
                         round, missing, fills_of(missing) - missing_fills, resident, fills_of(resident) - resident_fills));
      end
      r_valid_percent = 80;

      watchdog_cycles = 300000;
      for (int slice = 0; slice < 4; slice++) begin
        block_sweep(slice);
        owner_sweep(slice);
      end
    endtask

    // Single-block regions filled over the resident ones in ascending order. Each fill starts at the block after
    // the one where the previous fill ended, and must still evict the single region that owns it.
    task automatic owner_sweep(int slice);
      bit [21:0] key_tag = random.next();
      longint unsigned address = allocate_list(4);
      install_list(address, make_list(4, 2));
      for (int block = 0; block < 64; block++) begin
        descriptor_t descriptor = make_descriptor(slice, block, 1, 4, address);
        descriptor.key_tag = key_tag;
        write_descriptor(256 + 64 * slice + block, descriptor);
      end
      for (int block = 0; block < 64; block++)
        send(span_request(256 + 64 * slice + block, random.range(1, 2)));
      wait_idle();

      for (int block = 0; block < 64; block++)
        send(span_request(512 + 64 * slice + block, random.range(1, 2)));
      wait_idle();
      for (int block = 0; block < 64; block++)
        if (fills_of(512 + 64 * slice + block) != 3)
          fail($sformatf("slice %0d block %0d: its region was fetched %0d times, three times expected", slice, block,
                         fills_of(512 + 64 * slice + block)));
    endtask

    // 64 resident single-block regions fill the slice, then wider regions evict them all
    task automatic block_sweep(int slice);
      bit [21:0] key_tag = random.next();
      longint unsigned base = allocate_list(1024);
      r_valid_percent = 100;
      ar_ready_percent = 100;
      for (int block = 0; block < 64; block++) begin
        int index = 512 + 64 * slice + block;
        descriptor_t descriptor = make_descriptor(slice, block, 1, 4, base + 64 * block);
        descriptor.key_tag = key_tag;
        install_list(descriptor.list_address, make_list(4, 2));
        write_descriptor(index, descriptor);
      end
      for (int block = 0; block < 64; block++)
        send(span_request(512 + 64 * slice + block, random.range(1, 2)));
      wait_idle();

      for (int part = 0; part < 9; part++) begin
        int index = 768 + 9 * slice + part;
        int first_block = part == 0 ? 0 : 8 * part - 4;
        int block_count = part == 0 || part == 8 ? 4 : 8;
        define_region(index, slice, first_block, block_count, random.range(1, 32 * block_count));
        send(span_request(index, random.range(1, 3)));
      end
      wait_idle();

      for (int block = 0; block < 64; block++)
        send(span_request(512 + 64 * slice + block, random.range(1, 2)));
      wait_idle();
      for (int block = 0; block < 64; block++)
        if (fills_of(512 + 64 * slice + block) != 2)
          fail($sformatf("slice %0d block %0d: its region was fetched %0d times, twice expected", slice, block,
                         fills_of(512 + 64 * slice + block)));
    endtask

    // fill_race: a fill completes under back-to-back hits to its own slice

    task automatic race_round(int hot_first, int hot_second, int filled, bit multi, output real rate);
      longint unsigned accepted_before;
      watch_index = filled;
      watched.delete();
      repeat (4)
        send(span_request(filled, random.range(1, 3)));
      for (int count = 0; count < 1000; count++) begin
        send(span_request(count % 2 == 0 ? hot_first : hot_second, multi ? random.range(1, 4) : 1));
        // a fifth request to the filling region would stop the port
        if (multi && (count == 150 || count == 300))
          repeat (3)
            send(span_request(filled, random.range(1, 3)));
      end
      while (watched.size() == 0)
        @(posedge clk);
      accepted_before = board.accepted;

      // the hot stream is topped up until the fill is answered, so the rate is never limited by the bench
      while (watched[0].first_cycle == 0) begin
        if (request_queue.size() < 40)
          repeat (20)
            send(span_request(random.percent(50) ? hot_first : hot_second, multi ? random.range(1, 4) : 1));
        @(posedge clk);
      end
      rate = real'(board.accepted - accepted_before) / real'(watched[0].first_cycle - watched[0].accept_cycle);
      $display("fill of region %0d: %0d requests taken in the %0d cycles from its request to its answer", filled,
               board.accepted - accepted_before, watched[0].first_cycle - watched[0].accept_cycle);
      watch_index = -1;
      wait_idle();
    endtask

    task automatic memory_at_full_rate();
      ar_ready_percent = 100;
      r_valid_percent = 100;
      r_first_delay = 0;
    endtask

    task automatic test_fill_race();
      real rate;
      real worst = 1.0;

      watchdog_cycles = 40000;
      memory_at_full_rate();
      for (int slice = 0; slice < 4; slice++) begin
        int base = 900 + 10 * slice;
        define_region(base, slice, 0, 2, 40, 2);
        define_region(base + 1, slice, 2, 1, 25, 2);
        define_region(base + 4, slice, 24, 8, 256, 1);
        define_region(base + 5, slice, 40, 7, 200, 2);
        send(span_request(base));
        send(span_request(base + 1));
      end
      define_region(902, 0, 10, 1, 16, 2);
      define_region(903, 0, 16, 4, 100, 2);
      wait_idle();

      // a region of two blocks whose last fill write waits behind single hits
      for (int slice = 0; slice < 4; slice++) begin
        int base = 900 + 10 * slice;
        define_region(base + 6, slice, 50, 2, 64, 2);
        race_round(base, base + 1, base + 6, 0, rate);
      end

      // single hits at one per cycle, so the search leaves the fill only its forced cycles
      for (int slice = 0; slice < 4; slice++) begin
        int base = 900 + 10 * slice;
        for (int filled = slice == 0 ? 2 : 4; filled <= 4; filled++) begin
          if (filled == 3 && slice != 0)
            continue;
          race_round(base, base + 1, base + filled, 0, rate);
          if (filled == 4 && rate < worst)
            worst = rate;
        end
      end
      $display("FIGURE fill_race_request_rate %0.4f", worst);

      // multi-extent hits under back-pressure hold the search stages while another fill writes
      seg_ready_percent = 50;
      for (int slice = 0; slice < 4; slice++)
        race_round(900 + 10 * slice, 900 + 10 * slice + 1, 900 + 10 * slice + 5, 1, rate);
      seg_ready_percent = 100;

      // a fill write waits at most 15 cycles and then takes one, so the search keeps 15 cycles in 16. Only the
      // 256-extent fills are held to it, since the start of a fill and the replay of its parked requests cost a
      // few cycles that a short fill cannot absorb.
      if (worst < 15.0 / 16.0)
        fail($sformatf("request rate %0.4f under a 256-extent fill of the same slice, below 15/16", worst));
    endtask

    // fill_retry: a request taken after a failed fill's last beat starts a new fill

    task automatic retry_setup(int failing);
      write_descriptor(failing, region[failing]);
      foreach (slice_regions[0][item])
        send(span_request(slice_regions[0][item]));
      wait_idle();
    endtask

    // The second request is inserted so that it is taken gap edges after the edge that takes the failing beat,
    // with the data released delay cycles after the burst. Both FILL and a translation are accepted here, and
    // the caller judges which one came.
    task automatic retry_round(int failing, int delay, int gap, output bit refused, output int gap_seen);
      int fills;
      retry_setup(failing);
      fills = fills_of(failing);
      r_valid_percent = 0;
      arm_error(failing, 0, 0, 2'd2, 0);
      watch_index = failing;
      watched.delete();
      for (int item = 0; item < 300; item++) begin
        if (item == 20)
          send(span_request(failing), 1);
        send(span_request(any_resident(1 + item % 3)));
      end
      wait_fill_start(failing, fills + 1);
      wait_cycles(delay);
      #(0.1 * period_ns);
      r_valid_percent = 100;
      if (gap > 0) begin
        repeat (gap) @(posedge clk);
        #(0.1 * period_ns);
      end
      send_next(span_request(failing), 1);
      wait_idle();
      watch_index = -1;
      r_valid_percent = 80;
      retry_outcome(failing, fills, refused, gap_seen);
    endtask

    task automatic retry_outcome(int failing, int fills, output bit refused, output int gap_seen);
      if (watched.size() != 2)
        fail($sformatf("%0d requests to region %0d seen, 2 sent", watched.size(), failing));
      if (fills_failed[region[failing].list_address] == 0)
        fail($sformatf("the injected error on region %0d was never delivered", failing));
      gap_seen = int'(watched[1].accept_cycle) - int'(failed_fill_end_cycle);
      refused = watched[1].options[0].kind == "fill error";
      if (refused && fills_of(failing) != fills + 1)
        fail($sformatf("region %0d: the later request got FILL, yet %0d fills were seen", failing, fills_of(failing) - fills));
      if (!refused && fills_of(failing) != fills + 2)
        fail($sformatf("region %0d: the later request was translated after %0d fills, 2 expected", failing,
                       fills_of(failing) - fills));
    endtask

    // the segment port slow or held, and the later request some hundreds of cycles after the beat
    task automatic retry_slow(int failing, int ready_percent, int later, output bit refused, output int gap_seen);
      int fills;
      longint unsigned beat_cycle = last_beat_cycle;
      retry_setup(failing);
      fills = fills_of(failing);
      r_valid_percent = 0;
      arm_error(failing, 0, 0, 2'd2, 0);
      watch_index = failing;
      watched.delete();
      seg_ready_percent = ready_percent;
      send(span_request(failing), 1);
      for (int item = 0; item < 300; item++)
        send(span_request(any_resident(1 + item % 3), random.range(1, 3)));
      wait_fill_start(failing, fills + 1);
      wait_cycles(30);
      r_valid_percent = 100;
      while (last_beat_cycle == beat_cycle)
        @(posedge clk);
      wait_cycles(later);
      #(0.1 * period_ns);
      send_next(span_request(failing), 1);
      wait_cycles(50);
      seg_ready_percent = 100;
      wait_idle();
      watch_index = -1;
      r_valid_percent = 80;
      retry_outcome(failing, fills, refused, gap_seen);
    endtask

    task automatic test_fill_retry();
      int failing = 98;
      int delays [3] = '{2, 24, 60};
      int gaps [11] = '{0, 1, 2, 3, 4, 6, 8, 12, 16, 20, 24};
      int largest = -1;
      int refusals = 0;
      string outcomes = "";
      bit refused;
      int gap_seen;

      watchdog_cycles = 120000;
      memory_at_full_rate();
      resident_set(4, 0, 33, 64);
      define_region(failing, 0, 0, 8, 4);

      // a request taken at the edge of the last beat may still be parked on the failed fill
      foreach (delays[round])
        foreach (gaps[step]) begin
          retry_round(failing, delays[round], gaps[step], refused, gap_seen);
          outcomes = {outcomes, $sformatf(" %0d%s", gap_seen, refused ? "f" : "n")};
          if (refused && gap_seen > 0) begin
            refusals++;
            if (gap_seen > largest)
              largest = gap_seen;
          end
        end
      note($sformatf("edges from the last beat to the later request, data released 2, 24 and 60 cycles after the burst:%s (f FILL, n new fill)",
                     outcomes));

      seg_ready_percent = 100;
      ar_ready_percent = 100;
      r_first_delay = 0;
      retry_slow(failing, 0, 300, refused, gap_seen);
      note($sformatf("segment port held: request taken %0d edges after the last beat, %s", gap_seen,
                     refused ? "FILL" : "new fill"));
      if (refused) begin
        refusals++;
        largest = gap_seen > largest ? gap_seen : largest;
      end
      retry_slow(failing, 25, 200, refused, gap_seen);
      note($sformatf("segment port ready 25%%: request taken %0d edges after the last beat, %s", gap_seen,
                     refused ? "FILL" : "new fill"));
      if (refused) begin
        refusals++;
        largest = gap_seen > largest ? gap_seen : largest;
      end

      if (refusals > 0)
        fail($sformatf("%0d requests taken after the edge of the failed fill's last beat got FILL instead of a new fill, the latest %0d edges after it",
                       refusals, largest));
    endtask

    // fill_status: STATUS and FILL_ERROR once a failed fill has ended, with its slice's queue held

    bit polling = 0;
    bit poll_done = 0;
    longint unsigned poll_acks [$];
    bit [31:0] poll_values [$];

    task automatic poll_status();
      bit [31:0] data;
      poll_done = 0;
      while (polling) begin
        read_register(STATUS, data);
        poll_acks.push_back(last_ack_cycle);
        poll_values.push_back(data);
      end
      poll_done = 1;
    endtask

    task automatic test_fill_status();
      int failing = 120;
      int busy = 121;
      int delays [3] = '{200, 300, 400};

      watchdog_cycles = 40000;
      memory_at_full_rate();
      define_region(busy, 2, 0, 2, 60);
      define_region(failing, 2, 10, 1, 8);
      send(span_request(busy));
      wait_idle();

      foreach (delays[round]) begin
        int fills = fills_of(failing);
        longint unsigned end_cycle = failed_fill_end_cycle;
        longint unsigned error_after = 0;
        longint unsigned idle_after = 0;
        longint unsigned before_error = 0;
        longint unsigned before_idle = 0;
        bit [31:0] data;

        write_register(FILL_ERROR, 32'h0);
        check_register(FILL_ERROR, 32'h0, 32'hffff_ffff, "before the fill");
        seg_ready_percent = 0;
        r_valid_percent = 0;
        arm_error(failing, 0, 1, 2'd3, 0);
        send(span_request(failing), 1);
        for (int item = 0; item < 60; item++)
          send(span_request(busy, random.range(2, 4)));
        wait_fill_start(failing, fills + 1);
        wait_cycles(60);
        check_register(STATUS, 32'h1, 32'h5, "while the fill waits for its data");

        // reads back to back from before the data is released
        poll_acks.delete();
        poll_values.delete();
        polling = 1;
        fork
          poll_status();
        join_none
        wait_cycles(100 + 29 * round);
        r_valid_percent = 100;
        while (failed_fill_end_cycle == end_cycle)
          @(posedge clk);
        end_cycle = failed_fill_end_cycle;
        while (cycle < end_cycle + delays[round])
          @(posedge clk);
        polling = 0;
        wait (poll_done);

        foreach (poll_values[item]) begin
          data = poll_values[item];
          if (data[0] == 0 && data[2] == 0)
            fail($sformatf("STATUS reads 0x%08h, acknowledged %0d cycles after the failing fill's last beat: no fill under way and no error held",
                           data, longint'(poll_acks[item]) - longint'(end_cycle)));
          if (data[2] && error_after == 0) begin
            error_after = poll_acks[item] - end_cycle;
            before_error = item > 0 ? poll_acks[item - 1] - end_cycle : 0;
          end
          if (!data[0] && idle_after == 0) begin
            idle_after = poll_acks[item] - end_cycle;
            before_idle = item > 0 ? poll_acks[item - 1] - end_cycle : 0;
          end
        end
        read_register(STATUS, data);
        if ((data & 32'h5) != 32'h4)
          fail($sformatf("STATUS reads 0x%08h %0d cycles after the failing fill's last beat, bit 2 set and bit 0 clear expected",
                         data, last_ack_cycle - end_cycle));
        check_register(FILL_ERROR, fill_error_word(failing, 2'd3), 32'hffff_ffff, "after the failed fill");
        write_register(FILL_ERROR, 32'h0);
        note($sformatf("round %0d: STATUS bit 2 first set in the read acknowledged %0d cycles after the last beat (the read before at %0d), bit 0 first clear at %0d (before at %0d)",
                       round, error_after, longint'(before_error), idle_after, longint'(before_idle)));

        seg_ready_percent = 100;
        wait_idle();
        check_register(FILL_ERROR, 32'h0, 32'hffff_ffff, "after a clear made once the fill had ended");
        check_register(STATUS, 32'h0, 32'h5, "after that clear");
        if (fills_of(failing) != fills + 1)
          fail($sformatf("region %0d was fetched %0d times in round %0d, once expected", failing, fills_of(failing) - fills,
                         round));
      end
      r_valid_percent = 80;
    endtask

    // fill_faults: requests with their own faults parked on a fill that fails

    function automatic request_t fault_request(int index, string kind);
      request_t request = span_request(index);
      case (kind)
        "length": request.length = 0;
        "range": request.offset[46] = 1;
        "rights": request.access = 4'h9;
        "rights length": begin
          request.access = 4'h9;
          request.length = 0;
        end
        "range length": begin
          request.offset[46] = 1;
          request.length = 0;
        end
        "rights range": begin
          request.access = 4'ha;
          request.offset[45] = 1;
        end
        default: ;
      endcase
      return request;
    endfunction

    // four requests on consecutive cycles while the data is held, then the error at the given burst and beat
    task automatic fault_round(int index, string kinds [4], bit [1:0] rresp, int burst, int beat, bit fails = 1);
      int fills = fills_of(index);
      int failed = fills_failed.exists(region[index].list_address) ? fills_failed[region[index].list_address] : 0;
      string order = "";

      r_valid_percent = 0;
      if (fails)
        arm_error(index, burst, beat, rresp, burst > 0);
      watch_index = index;
      watched.delete();
      foreach (kinds[item])
        send(fault_request(index, kinds[item]), fails);
      wait_fill_start(index, fills + 1);
      wait_sent();
      wait_cycles(30);
      r_valid_percent = 100;
      wait_idle();
      watch_index = -1;

      if (watched.size() != 4)
        fail($sformatf("%0d requests to region %0d seen, 4 sent", watched.size(), index));
      foreach (watched[item]) begin
        order = {order, item == 0 ? "" : " ", status_name(watched[item].options[0].segments[0].status)};
        if (watched[item].accept_cycle != watched[0].accept_cycle + item)
          note($sformatf("request %0d to region %0d was taken %0d cycles after the first", item, index,
                         watched[item].accept_cycle - watched[0].accept_cycle));
      end
      if (fails && fills_failed[region[index].list_address] != failed + 1)
        fail($sformatf("the injected error on region %0d was not delivered", index));
      note($sformatf("region %0d, %s: %s", index, fails ? $sformatf("rresp %0d at burst %0d beat %0d", rresp, burst, beat)
                                                         : "fill without error", order));
    endtask

    task automatic test_fill_faults();
      int parked = 95;
      int long_list = 96;

      watchdog_cycles = 40000;
      resident_set(1, 8);
      ar_ready_percent = 100;
      r_first_delay = 2;
      define_region(parked, 0, 0, 2, 40, 3, 0, 4'h5);
      define_region(long_list, 1, 0, 7, 200, 2, 0, 4'h5);

      fault_round(parked, '{"length", "range", "rights", "good"}, 2'd2, 0, 0);
      fault_round(parked, '{"good", "rights", "range", "length"}, 2'd3, 0, 0);
      fault_round(parked, '{"rights length", "range length", "good", "rights range"}, 2'd2, 0, 9);
      fault_round(parked, '{"range", "good", "good", "length"}, 2'd3, 0, 4);
      fault_round(long_list, '{"range", "good", "length", "rights"}, 2'd2, 1, 5);
      fault_round(long_list, '{"rights", "length", "good", "range"}, 2'd2, 2, 15);
      fault_round(parked, '{"length", "range", "rights", "good"}, 2'd0, 0, 0, 0);
      r_valid_percent = 80;
    endtask

    // reset_ports: rst_n falls between two edges in mid-traffic, with a request presented and segments waiting

    task automatic test_reset_ports();
      int filled = 990;
      int trials = 24;

      watchdog_cycles = 200000;
      for (int trial = 0; trial < trials; trial++) begin
        bit filling = trial % 3 == 1;
        real phase = 0.1 + 0.05 * real'(random.below(15));
        int hold = random.range(32, 61);

        foreach (slice_regions[slice])
          slice_regions[slice].delete();
        memory_at_full_rate();
        seg_ready_percent = 100;
        resident_set(2, 0);
        seg_ready_percent = trial % 2 == 0 ? 100 : random.range(40, 90);
        r_first_delay = 4;
        if (filling) begin
          define_region(filled, trial % 4, 40, 8, 256);
          r_valid_percent = 10;
          send(span_request(filled));
        end
        for (int item = 0; item < 600; item++)
          send(span_request(any_resident(item % 4), random.percent(25) ? 2 : 1));
        if (filling) begin
          wait_fill_start(filled, fills_of(filled) + 1);
          wait_cycles(random.range(5, 60));
        end else begin
          wait_cycles(random.range(40, 200));
        end
        if (!req_valid)
          note($sformatf("trial %0d: no request presented as the reset began", trial));

        // the request stays presented up to the next edge, which must not take it
        assert_core_reset(phase, 1);
        #((0.95 - phase) * period_ns);
        if (req_ready !== 1'b0 || seg_valid !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0)
          fail($sformatf("trial %0d: just before the first clk edge after rst_n fell, req_ready %b (req_valid %b) seg_valid %b (seg_ready %b) axi_arvalid %b axi_rready %b",
                         trial, req_ready, req_valid, seg_valid, seg_ready, axi_arvalid, axi_rready));
        wait_cycles(hold - 1);
        release_core_reset();
        wait_quiet_end();
      end
      r_valid_percent = 80;
      seg_ready_percent = 100;
    endtask

    // therm_reset: the alarm set, then rst_n asserted 0 to 7 cycles after a rising edge of therm_clk

    task automatic test_therm_reset();
      watchdog_cycles = 60000;
      for (int trial = 0; trial < 16; trial++) begin
        int phase = trial % 8;
        realtime asserted;
        int waited = 0;

        write_register(THERM_CONTROL, 32'h100);
        wait_temperature(8'h40, 1);
        check_alarm_pin(1);
        @(posedge therm_clk);
        repeat (phase)
          @(posedge clk);
        assert_core_reset();
        asserted = $realtime;

        // the alarm falls at the first rising edge of therm_clk in reset
        while (therm_rise_time < asserted) begin
          @(posedge clk);
          #0.01;
          if (++waited > 8)
            fail($sformatf("trial %0d: therm_clk did not rise within 8 cycles of the reset", trial));
        end
        #(4.0 * period_ns);
        if (therm_alarm !== 1'b0)
          fail($sformatf("trial %0d: therm_alarm is %b 4 ns after the first rising edge of therm_clk in reset", trial,
                         therm_alarm));
        wait_cycles(RESET_CYCLES - waited - 4);
        if (therm_alarm !== 1'b0)
          fail($sformatf("trial %0d: therm_alarm is %b at the end of the reset", trial, therm_alarm));
        release_core_reset();
        wait_quiet_end();
      end
    endtask

    // sensor_stop: the sensor clock stopped in test mode from power-up and after both resets

    task automatic resets_in_test_mode();
      assert_core_reset();
      reg_rst_n = 0;
      foreach (staged[word])
        staged[word] = 0;
      wait_cycles(RESET_CYCLES);
      #(0.3 * period_ns);
      reg_rst_n = 1;
      release_core_reset();
    endtask

    // the alarm is watched from the release, or from the call after power-up
    task automatic stopped_alarm_check(string what);
      bit [31:0] first;
      bit [31:0] last;
      int rises = therm_rises;
      fork
        for (int step = 0; step < 5000; step++) begin
          if (therm_alarm !== 1'b0)
            fail($sformatf("%s: therm_alarm is %b %0d cycles after the reset ended, with the sensor stopped", what, therm_alarm,
                           int'(($realtime - reset_edge_time) / period_ns)));
          @(posedge clk);
        end
        begin
          wait_quiet_end();
          check_register(THERM_CONTROL, THERM_CONTROL_RESET, 32'h1ff, what);
          read_register(THERM_TEMP, first);
        end
      join
      read_register(THERM_TEMP, last);
      if (first[8] || last[8] || last[7:0] != first[7:0])
        fail($sformatf("%s: THERM_TEMP reads 0x%03h and 5000 cycles later 0x%03h, alarm 0 and the code kept expected", what,
                       first[8:0], last[8:0]));
      if (therm_rises != rises)
        fail($sformatf("%s: therm_clk rose %0d times in test mode", what, therm_rises - rises));
    endtask

    task automatic test_sensor_stop();
      watchdog_cycles = 80000;
      stopped_alarm_check("after power-up in test mode");
      if (therm_rises != 0)
        fail($sformatf("therm_clk rose %0d times after power-up in test mode", therm_rises));

      // converted with the alarm set, then stopped, then both resets
      switch_test_mode(0);
      thermal_env::temperature = 8'hd0;
      wait_temperature(8'hd0, 1);
      check_alarm_pin(1);
      switch_test_mode(1);
      wait_cycles(2000);
      if (therm_alarm !== 1'b1)
        fail("therm_alarm fell in test mode with the sensor enabled");
      check_register(THERM_TEMP, 32'h1d0, 32'h1ff, "in test mode after 2000 cycles");
      write_register(THERM_CONTROL, 32'h0c8);
      wait_cycles(20);
      if (therm_alarm !== 1'b0)
        fail("therm_alarm stays high in test mode after THERM_CONTROL[8] was cleared");
      check_register(THERM_TEMP, 32'h0d0, 32'h1ff, "in test mode with the sensor disabled");
      resets_in_test_mode();
      stopped_alarm_check("after both resets in test mode, the sensor stopped with its alarm set");

      // The sensor disabled below its threshold before it stops, so the model drives its inverted outputs, an
      // alarm of 1 among them.
      switch_test_mode(0);
      thermal_env::temperature = 8'h40;
      wait_temperature(8'h40, 0);
      write_register(THERM_CONTROL, 32'h0c8);
      repeat (3)
        @(posedge therm_clk);
      check_register(THERM_TEMP, 32'h040, 32'h1ff, "with the sensor disabled");
      switch_test_mode(1);
      resets_in_test_mode();
      stopped_alarm_check("after both resets in test mode, the sensor stopped while disabled");

      switch_test_mode(0);
      wait_temperature(8'h40, 0);
      check_alarm_pin(0);
    endtask

    // both resets between the tests of one run, with the bench's settings back at their defaults
    task automatic restart(bit next_test_mode);
      wait_idle();
      wait_cycles(20);
      if (test_mode != next_test_mode)
        switch_test_mode(next_test_mode);
      assert_core_reset();
      reg_rst_n = 0;
      foreach (staged[word])
        staged[word] = 0;
      foreach (window_open[index])
        window_open[index] = 0;
      watch_index = -1;
      board.consecutive = 0;
      seg_ready_percent = 100;
      ar_ready_percent = 70;
      r_valid_percent = 80;
      r_first_delay = 4;
      request_gap_percent = 0;
      inject_armed = 0;
      thermal_env::temperature = 8'h40;
      wait_cycles(RESET_CYCLES);
      #(0.3 * period_ns);
      reg_rst_n = 1;
      release_core_reset();
      wait_quiet_end();
    endtask

    // random mix

    task automatic test_random();
      int indexes [$];
      request_kind_t kinds [] = '{HIT, HIT, HIT, HIT, HIT, HIT, MULTI, MULTI, MULTI, RIGHTS_FAULT, HUGE_OFFSET, ZERO_LENGTH,
                                 BEFORE_FIRST, IN_GAP, PAST_END, OVERRUN, WRONG_KEY, NO_REGION};

      watchdog_cycles = 150000;
      while (indexes.size() < 20) begin
        int index = random.below(900);
        int block_count = random.percent(15) ? 8 : random.range(1, 3);
        int count = random.range(1, 32 * block_count);
        bit [3:0] rights = 4'b0001 | 4'(random.next());
        bit taken = 0;
        foreach (indexes[item])
          if (indexes[item] == index)
            taken = 1;
        if (taken)
          continue;
        indexes.push_back(index);
        define_region(index, random.below(4), random.below(65 - block_count), block_count, count, random.range(1, 4),
                      random.percent(20) ? 5 : 0, rights, allocate_list(count) + 64 * random.below(48), random.percent(20));
      end

      for (int phase = 0; phase < 8; phase++) begin
        seg_ready_percent = random.percent(30) ? 100 : random.range(40, 100);
        request_gap_percent = random.percent(30) ? random.range(5, 40) : 0;
        ar_ready_percent = random.range(30, 100);
        r_valid_percent = random.range(30, 100);
        r_first_delay = random.range(0, 8);
        for (int item = 0; item < 160; item++)
          send(make_request(indexes[random.below(indexes.size())], kinds[random.below(kinds.size())]));
        wait_cycles(random.range(50, 300));
        begin
          int index = indexes[random.below(indexes.size())];
          descriptor_t descriptor = region[index];
          case (random.below(4))
            0: invalidate(index, 1, 1);
            1: begin
              descriptor.extent_count = random.range(1, 32 * int'(descriptor.block_count));
              descriptor.list_address = allocate_list(descriptor.extent_count) + 64 * random.below(48);
              if (random.percent(50))
                descriptor.key_tag = random.next();
              install_list(descriptor.list_address, make_list(descriptor.extent_count, random.range(1, 3)));
              write_descriptor(index, descriptor, 1, 1);
            end
            2: begin
              descriptor.block_count = 0;
              write_descriptor(index, descriptor, 1, 1);
              check_register(STATUS, 32'h2, 32'h2, "after a refused write");
            end
            default: ;
          endcase
        end
        wait_sent();
      end
      wait_idle();
      request_gap_percent = 0;
      seg_ready_percent = 100;
    endtask

  endclass

  bench_steps steps;
  string test_names [$];

  // +test=a,b runs the tests in turn, with both resets between them
  function automatic void split_tests(string list);
    int start = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        test_names.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
  endfunction

  initial begin
    int unsigned seed_value = 1;
    void'($value$plusargs("test=%s", test_name));
    split_tests(test_name);
    if ($value$plusargs("seed=%d", seed_value))
      seed = seed_value;
    random = new(seed);
    foreach (window_open[index])
      window_open[index] = 0;
    foreach (staged[word])
      staged[word] = 0;
    thermal_env::temperature = 8'h40;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test_names[0] == "sensor_stop") begin
      test_mode = 1;
      reg_drive_ns = 0.3 * period_ns;
    end
    steps = new();
    steps.power_up();
    foreach (test_names[item]) begin
      test_name = test_names[item];
      test_start_cycle = cycle;
      watchdog_cycles = 60000;
      if (item > 0) begin
        steps.restart(test_name == "sensor_stop");
        steps = new();
      end
      case (test_name)
        "workload": steps.test_workload();
        "multi": steps.test_multi();
        "miss": steps.test_miss();
        "invalidate": steps.test_invalidate();
        "axi": steps.test_axi();
        "regs": steps.test_regs();
        "core_reset": steps.test_core_reset();
        "reg_reset": steps.test_reg_reset();
        "evict": steps.test_evict();
        "fill_race": steps.test_fill_race();
        "random": steps.test_random();
        "fill_retry": steps.test_fill_retry();
        "fill_status": steps.test_fill_status();
        "fill_faults": steps.test_fill_faults();
        "reset_ports": steps.test_reset_ports();
        "therm_reset": steps.test_therm_reset();
        "sensor_stop": steps.test_sensor_stop();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      steps.wait_idle();
      steps.wait_cycles(20);
      if (board.outstanding() != 0)
        fail($sformatf("requests left unanswered by test %s", test_name));
    end
    $display("requests %0d, segments %0d, OK %0d, KEY %0d, RIGHTS %0d, RANGE %0d, LENGTH %0d, FILL %0d, bursts %0d",
             board.accepted, board.segments, board.status_counts[OK], board.status_counts[KEY], board.status_counts[RIGHTS],
             board.status_counts[RANGE], board.status_counts[LENGTH], board.status_counts[FILL], bursts_seen);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    finished = 1;
    $finish;
  end

endmodule
