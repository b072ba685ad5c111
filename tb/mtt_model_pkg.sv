package mtt_model_pkg;

  // status codes
  localparam bit [2:0] OK = 3'd0;
  localparam bit [2:0] KEY = 3'd1;
  localparam bit [2:0] RIGHTS = 3'd2;
  localparam bit [2:0] RANGE = 3'd3;
  localparam bit [2:0] LENGTH = 3'd4;
  localparam bit [2:0] FILL = 3'd5;

  // register map
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] DESC_WORD0 = 12'h010;
  localparam bit [11:0] DESC_WORD1 = 12'h014;
  localparam bit [11:0] DESC_WORD2 = 12'h018;
  localparam bit [11:0] DESC_WORD3 = 12'h01c;
  localparam bit [11:0] DESC_WRITE = 12'h020;
  localparam bit [11:0] INVALIDATE = 12'h024;
  localparam bit [11:0] FILL_ERROR = 12'h030;
  localparam bit [11:0] THERM_TEMP = 12'h040;
  localparam bit [11:0] THERM_CONTROL = 12'h044;

  localparam bit [31:0] ID_VALUE = 32'h4d54_5401;
  localparam bit [31:0] THERM_CONTROL_RESET = 32'h0000_01c8;

  localparam int REGIONS = 1024;
  localparam int BLOCKS = 64;
  localparam int BLOCK_EXTENTS = 32;
  localparam int MAX_BLOCK_COUNT = 8;
  localparam int PARK_PLACES = 4;

  typedef struct packed {
    bit [3:0] access;
    bit [11:0] tag;
    bit [31:0] length;
    bit [47:0] offset;
    bit [31:0] key;
  } request_t;

  typedef struct packed {
    bit [15:0] reserved;
    bit [2:0] status;
    bit last;
    bit [11:0] tag;
    bit [31:0] length;
    bit [63:0] address;
  } segment_t;

  // bit b of the extent is bit b of its 16 bytes in host memory
  typedef struct packed {
    bit [63:0] physical_base;
    bit [31:0] page_count;
    bit [31:0] start_page;
  } extent_t;

  typedef struct packed {
    bit valid;
    bit [21:0] key_tag;
    bit [1:0] slice;
    bit [5:0] first_block;
    bit [3:0] block_count;
    bit [8:0] extent_count;
    bit [3:0] rights;
    bit [63:0] list_address;
  } descriptor_t;

  typedef bit [31:0] staging_t [4];
  typedef extent_t extent_list_t [$];
  typedef segment_t segment_list_t [$];

  function automatic string status_name(bit [2:0] status);
    case (status)
      OK: return "OK";
      KEY: return "KEY";
      RIGHTS: return "RIGHTS";
      RANGE: return "RANGE";
      LENGTH: return "LENGTH";
      FILL: return "FILL";
      default: return $sformatf("code %0d", status);
    endcase
  endfunction

  function automatic string segment_text(segment_t segment);
    return $sformatf("{tag 0x%03h address 0x%016h length 0x%08h last %0d %s%s}", segment.tag, segment.address,
                     segment.length, segment.last, status_name(segment.status),
                     segment.reserved != 0 ? $sformatf(" reserved 0x%04h", segment.reserved) : "");
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("{tag 0x%03h key 0x%08h offset 0x%012h length 0x%08h access 0x%1h}", request.tag, request.key,
                     request.offset, request.length, request.access);
  endfunction

  function automatic string segments_text(segment_list_t segments);
    string text = "";
    foreach (segments[index])
      text = {text, index == 0 ? "" : " ", segment_text(segments[index])};
    return text;
  endfunction

  // staging words

  function automatic staging_t descriptor_words(descriptor_t descriptor);
    staging_t words;
    words[0] = descriptor.list_address[31:0];
    words[1] = descriptor.list_address[63:32];
    words[2] = {2'b00, descriptor.first_block, descriptor.slice, descriptor.key_tag};
    words[3] = {descriptor.valid, 11'd0, descriptor.rights, 3'd0, descriptor.extent_count, descriptor.block_count};
    return words;
  endfunction

  function automatic descriptor_t words_descriptor(staging_t words);
    descriptor_t descriptor;
    descriptor.list_address = {words[1], words[0]};
    descriptor.key_tag = words[2][21:0];
    descriptor.slice = words[2][23:22];
    descriptor.first_block = words[2][29:24];
    descriptor.block_count = words[3][3:0];
    descriptor.extent_count = words[3][12:4];
    descriptor.rights = words[3][19:16];
    descriptor.valid = words[3][31];
    return descriptor;
  endfunction

  function automatic bit descriptor_refused(descriptor_t descriptor);
    if (!descriptor.valid)
      return 0;
    if (descriptor.list_address[5:0] != 0)
      return 1;
    if (descriptor.block_count == 0 || descriptor.block_count > MAX_BLOCK_COUNT)
      return 1;
    if (int'(descriptor.first_block) + int'(descriptor.block_count) > BLOCKS)
      return 1;
    if (descriptor.extent_count == 0 || int'(descriptor.extent_count) > BLOCK_EXTENTS * int'(descriptor.block_count))
      return 1;
    return 0;
  endfunction

  // what a descriptor write leaves in the table
  function automatic descriptor_t descriptor_after_write(descriptor_t staged);
    descriptor_t result = staged;
    if (descriptor_refused(staged))
      result.valid = 0;
    return result;
  endfunction

  function automatic bit blocks_overlap(descriptor_t first, descriptor_t second);
    int first_end = int'(first.first_block) + int'(first.block_count);
    int second_end = int'(second.first_block) + int'(second.block_count);
    return first.slice == second.slice && first.first_block < second_end && second.first_block < first_end;
  endfunction

  // translation

  function automatic segment_t fault_segment(bit [11:0] tag, bit [2:0] status);
    segment_t segment = '0;
    segment.tag = tag;
    segment.last = 1;
    segment.status = status;
    return segment;
  endfunction

  // faults found without the extent list, in the order they are reported
  function automatic bit [2:0] request_status(request_t request, descriptor_t descriptor);
    if (!descriptor.valid || descriptor.key_tag != request.key[31:10])
      return KEY;
    if ((request.access & ~descriptor.rights) != 0)
      return RIGHTS;
    if (request.offset[47:44] != 0)
      return RANGE;
    if (request.length == 0)
      return LENGTH;
    return OK;
  endfunction

  // a request parked on a fill that fails keeps its own fault, if it has one
  function automatic segment_list_t fill_error_answer(request_t request, descriptor_t descriptor);
    segment_list_t segments;
    bit [2:0] status = request_status(request, descriptor);
    segments.push_back(fault_segment(request.tag, status == OK ? FILL : status));
    return segments;
  endfunction

  function automatic segment_list_t translate(request_t request, descriptor_t descriptor, extent_list_t list);
    segment_list_t segments;
    segment_t segment;
    longint unsigned page = request.offset[43:12];
    longint unsigned position = request.offset;
    longint unsigned remaining = request.length;
    longint unsigned extent_end;
    longint unsigned take;
    int count = descriptor.extent_count;
    int found = -1;
    int low = 0;
    int high;
    bit [2:0] status = request_status(request, descriptor);

    if (status != OK) begin
      segments.push_back(fault_segment(request.tag, status));
      return segments;
    end
    if (count > list.size())
      count = list.size();

    // last extent that starts at or before the page
    high = count - 1;
    while (low <= high) begin
      int middle = (low + high) / 2;
      if (longint'(list[middle].start_page) <= page) begin
        found = middle;
        low = middle + 1;
      end else begin
        high = middle - 1;
      end
    end
    if (found < 0 || page >= longint'(list[found].start_page) + longint'(list[found].page_count)) begin
      segments.push_back(fault_segment(request.tag, RANGE));
      return segments;
    end

    // split over consecutive extents
    segment = '0;
    segment.tag = request.tag;
    segment.address = list[found].physical_base + position - 4096 * longint'(list[found].start_page);
    forever begin
      extent_end = 4096 * (longint'(list[found].start_page) + longint'(list[found].page_count));
      take = extent_end - position;
      if (take > remaining)
        take = remaining;
      segment.length = take;
      remaining -= take;
      position += take;
      segment.last = remaining == 0;
      segments.push_back(segment);
      if (remaining == 0)
        return segments;
      if (found + 1 >= count
          || longint'(list[found + 1].start_page) != longint'(list[found].start_page) + longint'(list[found].page_count)) begin
        segments.push_back(fault_segment(request.tag, RANGE));
        return segments;
      end
      found++;
      segment.address = list[found].physical_base;
    end
  endfunction

  // descriptor table and host lists as seen at the ports
  class region_model;
    descriptor_t table_entry [REGIONS];
    extent_list_t lists [longint unsigned];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (table_entry[index])
        table_entry[index] = '0;
    endfunction

    function extent_list_t list_of(descriptor_t descriptor);
      extent_list_t empty;
      if (lists.exists(descriptor.list_address))
        return lists[descriptor.list_address];
      return empty;
    endfunction

    function segment_list_t answer(request_t request);
      descriptor_t descriptor = table_entry[request.key[9:0]];
      return translate(request, descriptor, list_of(descriptor));
    endfunction
  endclass

endpackage
