package mtt_bench_pkg;

  import mtt_model_pkg::*;

  longint unsigned cycle = 0;
  bit finished = 0;

  function automatic void fail(string reason);
    if (!finished)
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    finished = 1;
    $finish;
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // xorshift64*, so that a seed gives the same run in every simulator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() >> 33) % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  int unsigned seed = 1;

  // host memory, one 64-byte line per entry
  bit [511:0] host_lines [longint unsigned];

  function automatic void host_write_extent(longint unsigned address, extent_t extent);
    longint unsigned line = address >> 6;
    int slot = (address >> 4) & 3;
    bit [511:0] data = host_lines.exists(line) ? host_lines[line] : '0;
    data[128 * slot +: 128] = extent;
    host_lines[line] = data;
  endfunction

  // AXI memory settings
  int ar_ready_percent = 70;
  int r_valid_percent = 80;
  int r_first_delay = 4;

  // error injection, taken by the next fill of the list
  bit inject_armed = 0;
  longint unsigned inject_list = 0;
  int inject_burst = 0;
  int inject_beat = 0;
  bit [1:0] inject_rresp = 0;
  bit inject_hold_for_two = 0;
  bit two_outstanding_seen = 0;

  // fills as seen on the read channel
  int list_beats [longint unsigned];
  int fills_started [longint unsigned];
  int fills_failed [longint unsigned];
  int bursts_seen = 0;
  int beats_seen = 0;
  longint unsigned last_beat_cycle = 0;
  longint unsigned failed_fill_end_cycle = 0;
  bit fill_active = 0;

  // segment port back-pressure
  int seg_ready_percent = 100;

  // register inputs change this long after the rising edge of the port's clock
  real reg_drive_ns = 2.0;

  function automatic bit same_segments(segment_list_t first, segment_list_t second);
    if (first.size() != second.size())
      return 0;
    foreach (first[index])
      if (first[index] != second[index])
        return 0;
    return 1;
  endfunction

  function automatic segment_list_t single(segment_t segment);
    segment_list_t segments;
    segments.push_back(segment);
    return segments;
  endfunction

  class answer;
    string kind;
    segment_list_t segments;

    function new(string name, segment_list_t list);
      kind = name;
      segments = list;
    endfunction
  endclass

  class pending_request;
    request_t request;
    int index = 0;
    longint unsigned accept_cycle = 0;
    longint unsigned first_cycle = 0;
    answer options [$];
    int received = 0;
    bit must_be_key = 0;

    function bit allows_key();
      foreach (options[choice])
        if (options[choice].segments.size() == 1 && options[choice].segments[0].status == KEY)
          return 1;
      return 0;
    endfunction

    // equal answers of different kinds are all kept, since the old one may later be struck off
    function void add(string kind, segment_list_t segments);
      answer option;
      foreach (options[choice])
        if (options[choice].kind == kind && same_segments(options[choice].segments, segments))
          return;
      option = new(kind, segments);
      options.push_back(option);
    endfunction

    function bit only_old();
      foreach (options[choice])
        if (options[choice].kind != "old")
          return 0;
      return 1;
    endfunction

    function bit any_old();
      foreach (options[choice])
        if (options[choice].kind == "old")
          return 1;
      return 0;
    endfunction

    function string expected_text();
      string text = "";
      foreach (options[choice])
        text = {text, choice == 0 ? "" : " or ", options[choice].kind, " ", segments_text(options[choice].segments)};
      return text;
    endfunction
  endclass

  class scoreboard;
    pending_request by_tag [int];
    pending_request by_region [REGIONS][$];
    pending_request current;
    longint unsigned accepted = 0;
    longint unsigned answered = 0;
    longint unsigned segments = 0;
    longint unsigned last_latency = 0;
    longint unsigned last_segment_cycle = 0;
    bit consecutive = 0;
    int status_counts [8] = '{default: 0};
    bit [11:0] next_tag = 0;

    function bit [11:0] allocate_tag();
      while (by_tag.exists(int'(next_tag)))
        next_tag++;
      return next_tag++;
    endfunction

    function int outstanding();
      return by_tag.size();
    endfunction

    function void expect_request(pending_request entry);
      if (by_tag.exists(int'(entry.request.tag)))
        fail($sformatf("bench reused tag 0x%03h", entry.request.tag));
      entry.index = entry.request.key[9:0];
      entry.accept_cycle = cycle;
      by_tag[int'(entry.request.tag)] = entry;
      by_region[entry.index].push_back(entry);
      accepted++;
    endfunction

    function void retire(pending_request entry);
      foreach (by_region[entry.index][position])
        if (by_region[entry.index][position] == entry) begin
          by_region[entry.index].delete(position);
          break;
        end
      by_tag.delete(int'(entry.request.tag));
      answered++;
    endfunction

    // a request that has not started may still see the clear or the new descriptor
    function void widen(int index, descriptor_t fresh, extent_list_t list);
      foreach (by_region[index][position]) begin
        pending_request entry = by_region[index][position];
        if (entry.received == 0) begin
          entry.add("cleared", single(fault_segment(entry.request.tag, KEY)));
          entry.add("new", translate(entry.request, fresh, list));
        end
      end
    endfunction

    function void drop_old(int index, longint unsigned ack_cycle);
      foreach (by_region[index][position]) begin
        pending_request entry = by_region[index][position];
        answer kept [$];
        if (entry.received != 0 || entry.accept_cycle >= ack_cycle)
          continue;
        foreach (entry.options[choice])
          if (entry.options[choice].kind != "old")
            kept.push_back(entry.options[choice]);
        if (kept.size() == 0)
          fail($sformatf("request %s still waits for its old translation long after reg_ack", request_text(entry.request)));
        entry.options = kept;
      end
    endfunction

    function void observe(segment_t segment);
      pending_request entry;
      answer kept [$];
      bit complete = 0;

      segments++;
      if (segment.reserved != 0)
        fail($sformatf("segment %s has reserved bits set", segment_text(segment)));
      if (current != null) begin
        if (segment.tag != current.request.tag)
          fail($sformatf("segment %s arrived between the segments of tag 0x%03h", segment_text(segment), current.request.tag));
        if (consecutive && cycle != last_segment_cycle + 1)
          fail($sformatf("segment %0d of request %s came %0d cycles after the one before it with seg_ready high",
                         current.received, request_text(current.request), cycle - last_segment_cycle));
        entry = current;
      end else begin
        if (!by_tag.exists(int'(segment.tag)))
          fail($sformatf("segment %s answers no outstanding request", segment_text(segment)));
        entry = by_tag[int'(segment.tag)];
        entry.first_cycle = cycle;
        last_latency = cycle - entry.accept_cycle;

        // per-region order, where only KEY answers may overtake
        if (segment.status != KEY) begin
          if (entry.must_be_key)
            fail($sformatf("request %s was overtaken by a later request of its region and then answered %s",
                           request_text(entry.request), status_name(segment.status)));
          foreach (by_region[entry.index][position]) begin
            pending_request older = by_region[entry.index][position];
            if (older == entry)
              break;
            if (!older.allows_key())
              fail($sformatf("request %s (accepted at cycle %0d) overtook the earlier request %s (cycle %0d) of region %0d",
                             request_text(entry.request), entry.accept_cycle, request_text(older.request),
                             older.accept_cycle, entry.index));
            older.must_be_key = 1;
          end
        end
      end

      foreach (entry.options[choice])
        if (entry.options[choice].segments.size() > entry.received
            && entry.options[choice].segments[entry.received] == segment)
          kept.push_back(entry.options[choice]);
      if (kept.size() == 0)
        fail($sformatf("request %s accepted at cycle %0d: segment %0d is %s, expected %s", request_text(entry.request),
                       entry.accept_cycle, entry.received, segment_text(segment), entry.expected_text()));
      entry.options = kept;
      entry.received++;
      last_segment_cycle = cycle;
      if (segment.last) begin
        foreach (kept[choice])
          if (kept[choice].segments.size() == entry.received)
            complete = 1;
        if (!complete)
          fail($sformatf("request %s ended early with %s, expected %s", request_text(entry.request),
                         segment_text(segment), entry.expected_text()));
        status_counts[segment.status]++;
        retire(entry);
        current = null;
      end else begin
        current = entry;
      end
    endfunction

    // a core reset loses every request in flight
    function void drop_all();
      foreach (by_region[index])
        by_region[index].delete();
      by_tag.delete();
      current = null;
    endfunction

    function void report_outstanding();
      int shown = 0;
      foreach (by_tag[tag]) begin
        if (shown++ < 4)
          note($sformatf("outstanding %s accepted at cycle %0d, %0d segments received, expected %s",
                         request_text(by_tag[tag].request), by_tag[tag].accept_cycle, by_tag[tag].received,
                         by_tag[tag].expected_text()));
      end
    endfunction
  endclass

  scoreboard board = new();

endpackage
