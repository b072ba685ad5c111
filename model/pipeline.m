-- cycle model of the top's lookup pipeline, one rule firing per clk edge
-- one slice, region 0 owns blocks [0,2) and region 1 owns block 1

-- design rules; setting one to false brings back the hazard it closes
const
  RECHECK_AT_CLEAR: true;
  HOLD_FOR_PARKED: true;
  PARKED_FIRST: true;
  FAIL_AT_FIRST_ERROR: true;
  KEEP_OWN_FAULT: true;

-- sizes
const
  REQUESTS: 5;
  REGIONS: 2;
  BLOCKS: 2;
  PARK_DEPTH: 4;
  RETRY_DEPTH: 2;
  FAULT_DEPTH: 2;
  STATION_DEPTH: 2;
  AXI_ERRORS: 1;
  RIGHTS_FAULT: false;
  COMMANDS: 1;

type
  request_id: 0..REQUESTS - 1;
  request_count: 0..REQUESTS;
  region_id: 0..REGIONS - 1;
  block_id: 0..BLOCKS - 1;
  epoch_t: 0..COMMANDS;
  status_t: enum { OK, KEY, FILL, RIGHTS };

  row_t: record
    valid: boolean;
    resident: boolean;
    epoch: epoch_t;
  end;

  slot_t: record
    full: boolean;
    id: request_id;
    row: row_t;
    status: status_t;
  end;

  port_op_t: enum { OP_NONE, OP_EVICT, OP_RESIDENT, OP_CLEAR };
  port_phase_t: enum { PHASE_HOLD, PHASE_WRITE };
  miss_t: enum { MISS_IDLE, MISS_EVICT, MISS_DRAIN, MISS_WAIT, MISS_RESIDENT, MISS_DISPATCH };
  walker_t: enum { WALK_IDLE, WALK_FETCH, WALK_WRITE, WALK_LAST };
  command_t: enum { CMD_IDLE, CMD_WAIT, CMD_CLEAR, CMD_DRAIN };

var
  row: array [region_id] of row_t;
  retired: array [region_id] of epoch_t;

  -- source and ingress skid
  offered: request_count;
  request_region: array [request_id] of region_id;
  ingress: array [0..1] of request_id;
  ingress_count: 0..2;

  -- edges 1 and 2
  edge1: slot_t;
  edge2: slot_t;
  retry: array [0..RETRY_DEPTH - 1] of request_id;
  retry_count: 0..RETRY_DEPTH;
  faults: array [0..FAULT_DEPTH - 1] of slot_t;
  fault_count: 0..FAULT_DEPTH;

  -- write port
  port_op: port_op_t;
  port_phase: port_phase_t;
  port_region: region_id;

  -- park queue and miss control
  park: array [0..PARK_DEPTH - 1] of slot_t;
  parked: 0..PARK_DEPTH;
  miss: miss_t;
  miss_region: region_id;
  miss_error: boolean;
  evict_block: 0..BLOCKS;
  drain_mark: request_count;
  owner: array [block_id] of record valid: boolean; region: region_id; end;

  -- walker
  walker: walker_t;
  write_block: 0..BLOCKS;
  axi_errors: 0..AXI_ERRORS;
  fill_pending: boolean;
  fill_block: block_id;
  fill_done: boolean;
  walker_done: boolean;
  walker_error: boolean;
  error_recorded: boolean;

  -- dispatch station, slice and merge
  station: array [0..STATION_DEPTH - 1] of slot_t;
  station_count: 0..STATION_DEPTH;
  slice_in: slot_t;
  search: slot_t;
  slice_out: slot_t;
  content: array [block_id] of record written: boolean; region: region_id; end;
  seg: slot_t;
  seg_from_slice: boolean;
  merge_turn: boolean;
  dispatched: request_count;
  completed: request_count;

  -- answers
  answered: array [request_id] of boolean;
  key_fault: array [request_id] of boolean;

  -- invalidation from the register port
  command: command_t;
  commands: 0..COMMANDS;
  command_region: region_id;
  snapshot: request_count;

-- region geometry

function region_first(r: region_id): block_id;
begin
  if r = 0 then return 0; else return 1; endif;
end;

function region_count(r: region_id): 1..BLOCKS;
begin
  if r = 0 then return 2; else return 1; endif;
end;

function in_region(r: region_id; b: block_id): boolean;
begin
  return b >= region_first(r) & b < region_first(r) + region_count(r);
end;

function overlap(a: region_id; b: region_id): boolean;
begin
  return exists k: block_id do in_region(a, k) & in_region(b, k) endexists;
end;

function fill_under_way(r: region_id): boolean;
begin
  return miss != MISS_IDLE & miss_region = r;
end;

-- a fill counts as failed from its first error beat, before the miss control takes the walker's done
function fill_failed(): boolean;
begin
  if miss = MISS_IDLE then
    return false;
  endif;
  return miss_error | (FAIL_AT_FIRST_ERROR & walker_error);
end;

-- request 1 may carry its own rights fault, which stands for RIGHTS, RANGE and LENGTH alike
function request_fault(id: request_id): boolean;
begin
  return RIGHTS_FAULT & id = 1;
end;

function own_status(id: request_id): status_t;
begin
  if request_fault(id) then
    return RIGHTS;
  endif;
  return OK;
end;

procedure empty(var slot: slot_t);
begin
  undefine slot;
  slot.full := false;
end;

procedure answer(id: request_id; status: status_t);
begin
  assert !answered[id] "request answered twice";
  if request_fault(id) & status != KEY then
    assert status = RIGHTS "own fault replaced by FILL";
  endif;
  if status = FILL then
    assert error_recorded "FILL answered before FILL_ERROR was set";
  endif;
  if status != KEY then
    for j: request_id do
      if j < id & request_region[j] = request_region[id] & !key_fault[j] then
        assert answered[j] "per-region order";
      endif;
    end;
  endif;
  answered[id] := true;
end;

procedure station_push(entry: slot_t);
begin
  assert entry.status = FILL | entry.row.epoch = row[request_region[entry.id]].epoch
    "dispatched after the clear with the old descriptor";
  station[station_count] := entry;
  station_count := station_count + 1;
  dispatched := dispatched + 1;
end;

startstate "reset"
begin
  for r: region_id do
    row[r].valid := true;
    row[r].resident := false;
    row[r].epoch := 0;
    retired[r] := 0;
  end;

  offered := 0;
  undefine request_region;
  undefine ingress;
  ingress_count := 0;

  empty(edge1);
  empty(edge2);
  undefine retry;
  retry_count := 0;
  for i: 0..FAULT_DEPTH - 1 do empty(faults[i]); end;
  fault_count := 0;

  port_op := OP_NONE;
  undefine port_phase;
  undefine port_region;

  for i: 0..PARK_DEPTH - 1 do empty(park[i]); end;
  parked := 0;
  miss := MISS_IDLE;
  undefine miss_region;
  undefine miss_error;
  undefine evict_block;
  undefine drain_mark;
  undefine owner;
  for b: block_id do owner[b].valid := false; end;

  walker := WALK_IDLE;
  undefine write_block;
  axi_errors := 0;
  fill_pending := false;
  undefine fill_block;
  fill_done := false;
  walker_done := false;
  undefine walker_error;
  error_recorded := false;

  for i: 0..STATION_DEPTH - 1 do empty(station[i]); end;
  station_count := 0;
  empty(slice_in);
  empty(search);
  empty(slice_out);
  undefine content;
  for b: block_id do content[b].written := false; end;
  empty(seg);
  undefine seg_from_slice;
  merge_turn := false;
  dispatched := 0;
  completed := 0;

  for i: request_id do
    answered[i] := false;
    key_fault[i] := false;
  end;

  command := CMD_IDLE;
  commands := 0;
  undefine command_region;
  undefine snapshot;
end;

-- one clk edge; the stages are updated from the segment port back to the ingress
ruleset offer: boolean; region: region_id; seg_ready: boolean; error_beat: boolean;
        fetch_end: boolean; fill_steal: boolean; invalidate: boolean; target: region_id do
rule "clock"
  (offer | region = 0)
  & (invalidate -> (commands < COMMANDS & command = CMD_IDLE))
  & (invalidate | target = 0)
  & (offer -> offered < REQUESTS)
  & (error_beat -> (walker = WALK_FETCH & !walker_error & !fetch_end & axi_errors < AXI_ERRORS))
  & (fetch_end -> walker = WALK_FETCH)
  & (fill_steal -> (fill_pending & search.full))
==>
var
  hold: boolean;
  entry: slot_t;
  moved: boolean;
  pushed: boolean;
  hit_waiting: boolean;
begin
  -- segment port register
  if seg.full & seg_ready then
    answer(seg.id, seg.status);
    if seg_from_slice then
      completed := completed + 1;
    endif;
    empty(seg);
    undefine seg_from_slice;
  endif;

  -- merge, round robin between the slice and the top's fault queue
  if !seg.full then
    if slice_out.full & (!merge_turn | fault_count = 0) then
      seg := slice_out;
      seg_from_slice := true;
      empty(slice_out);
      merge_turn := true;
    elsif fault_count > 0 then
      seg := faults[0];
      seg_from_slice := false;
      for i: 0..FAULT_DEPTH - 2 do faults[i] := faults[i + 1]; end;
      empty(faults[FAULT_DEPTH - 1]);
      fault_count := fault_count - 1;
      merge_turn := false;
    endif;
  endif;

  -- slice: a fill write takes the search slot when it is idle or once in a while
  if fill_pending & (!search.full | fill_steal) then
    content[fill_block].written := true;
    content[fill_block].region := miss_region;
    fill_pending := false;
    undefine fill_block;
    if write_block = region_count(miss_region) then
      fill_done := true;
    endif;
  elsif search.full & !slice_out.full then
    if search.status = OK then
      alias r: request_region[search.id] do
        assert search.row.epoch >= retired[r] "translated after its invalidation was acknowledged";
        for b: block_id do
          if in_region(r, b) then
            assert content[b].written "translated before its blocks were written";
            assert content[b].region = r "translated through another region's blocks";
          endif;
        end;
      end;
    endif;
    slice_out := search;
    empty(search);
  endif;
  if slice_in.full & !search.full then
    search := slice_in;
    empty(slice_in);
  endif;
  if station_count > 0 & !slice_in.full then
    slice_in := station[0];
    for i: 0..STATION_DEPTH - 2 do station[i] := station[i + 1]; end;
    empty(station[STATION_DEPTH - 1]);
    station_count := station_count - 1;
  endif;

  -- parked requests go out ahead of edge 2
  -- the dispatch station takes one request per cycle
  pushed := false;
  hit_waiting := edge2.full & edge2.row.valid & edge2.row.resident;
  if miss = MISS_DISPATCH & parked > 0 & station_count < STATION_DEPTH
     & (PARKED_FIRST | !hit_waiting) then
    pushed := true;
    entry := park[0];
    if miss_error & (entry.status = OK | !KEEP_OWN_FAULT) then
      entry.status := FILL;
    endif;
    if walker_error & !request_fault(entry.id) then
      assert entry.status = FILL "parked request of a failed fill not answered FILL";
    endif;
    if !walker_error then
      assert entry.status != FILL "FILL answered without an AXI error";
    endif;
    station_push(entry);
    for i: 0..PARK_DEPTH - 2 do park[i] := park[i + 1]; end;
    empty(park[PARK_DEPTH - 1]);
    parked := parked - 1;
  endif;

  -- edge 2 routing
  if edge2.full then
    moved := false;
    if !edge2.row.valid then
      if fault_count < FAULT_DEPTH then
        edge2.status := KEY;
        key_fault[edge2.id] := true;
        faults[fault_count] := edge2;
        fault_count := fault_count + 1;
        moved := true;
      endif;
    elsif edge2.row.resident then
      if station_count < STATION_DEPTH & !pushed then
        station_push(edge2);
        moved := true;
      endif;
    elsif miss = MISS_IDLE & parked = 0 then
      park[0] := edge2;
      parked := 1;
      miss := MISS_EVICT;
      miss_region := request_region[edge2.id];
      miss_error := false;
      evict_block := 0;
      walker := WALK_FETCH;
      walker_error := false;
      moved := true;
    elsif fill_under_way(request_region[edge2.id]) & parked < PARK_DEPTH & !fill_failed() then
      assert !walker_error "parked on a failed fill";
      park[parked] := edge2;
      parked := parked + 1;
      moved := true;
    else
      -- edge 2 and edge 1 go back to be looked up again
      assert retry_count < RETRY_DEPTH "retry buffer overrun";
      retry[retry_count] := edge2.id;
      retry_count := retry_count + 1;
      if edge1.full then
        assert retry_count < RETRY_DEPTH "retry buffer overrun";
        retry[retry_count] := edge1.id;
        retry_count := retry_count + 1;
        empty(edge1);
      endif;
      moved := true;
    endif;
    if moved then
      empty(edge2);
    endif;
  endif;

  -- edge 1 to edge 2
  if edge1.full & !edge2.full then
    edge2 := edge1;
    empty(edge1);
  endif;

  -- edge 1: bank read, from the retry buffer first
  hold := port_op != OP_NONE | (miss = MISS_DISPATCH & miss_error);
  if !edge1.full & !hold then
    if retry_count > 0 & miss = MISS_IDLE & parked = 0 then
      edge1.full := true;
      edge1.id := retry[0];
      edge1.row := row[request_region[retry[0]]];
      edge1.status := own_status(retry[0]);
      for i: 0..RETRY_DEPTH - 2 do
        if i + 1 < retry_count then
          retry[i] := retry[i + 1];
        else
          undefine retry[i];
        endif;
      end;
      undefine retry[RETRY_DEPTH - 1];
      retry_count := retry_count - 1;
    elsif retry_count = 0 & ingress_count > 0 then
      edge1.full := true;
      edge1.id := ingress[0];
      edge1.row := row[request_region[ingress[0]]];
      edge1.status := own_status(ingress[0]);
      if ingress_count = 2 then
        ingress[0] := ingress[1];
      else
        undefine ingress[0];
      endif;
      undefine ingress[1];
      ingress_count := ingress_count - 1;
    endif;
  endif;

  -- ingress skid
  if offer & ingress_count < 2 then
    request_region[offered] := region;
    ingress[ingress_count] := offered;
    ingress_count := ingress_count + 1;
    offered := offered + 1;
  endif;

  -- write port: hold the ingress, drain edges 1 and 2, then write the row
  if port_op != OP_NONE then
    if port_phase = PHASE_HOLD then
      if !edge1.full & !edge2.full then
        port_phase := PHASE_WRITE;
      endif;
    else
      alias target: row[port_region] do
        if port_op = OP_EVICT then
          if target.valid & target.resident & overlap(port_region, miss_region) then
            target.resident := false;
          endif;
          evict_block := evict_block + 1;
          port_op := OP_NONE;
        elsif port_op = OP_RESIDENT & miss = MISS_RESIDENT then
          target.resident := true;
          miss := MISS_DISPATCH;
          if !HOLD_FOR_PARKED then
            port_op := OP_NONE;
          endif;
        elsif port_op = OP_CLEAR then
          if RECHECK_AT_CLEAR & fill_under_way(port_region) then
            command := CMD_WAIT;
          else
            target.valid := false;
            target.resident := false;
            target.epoch := target.epoch + 1;
            snapshot := dispatched;
            command := CMD_DRAIN;
          endif;
          port_op := OP_NONE;
        endif;
      end;
      if port_op = OP_NONE then
        undefine port_phase;
        undefine port_region;
      endif;
    endif;
  endif;
  if port_op = OP_RESIDENT & miss = MISS_DISPATCH & parked = 0 then
    port_op := OP_NONE;
    undefine port_phase;
    undefine port_region;
  endif;

  -- miss control
  if miss = MISS_EVICT & port_op = OP_NONE then
    while evict_block < BLOCKS
          & !(in_region(miss_region, evict_block) & owner[evict_block].valid
              & owner[evict_block].region != miss_region) do
      evict_block := evict_block + 1;
    end;
    if evict_block < BLOCKS then
      port_op := OP_EVICT;
      port_phase := PHASE_HOLD;
      port_region := owner[evict_block].region;
    else
      for b: block_id do
        if in_region(miss_region, b) then
          owner[b].valid := true;
          owner[b].region := miss_region;
        endif;
      end;
      undefine evict_block;
      drain_mark := dispatched;
      miss := MISS_DRAIN;
    endif;
  elsif miss = MISS_DRAIN & (completed >= drain_mark | fill_failed()) then
    undefine drain_mark;
    miss := MISS_WAIT;
  elsif miss = MISS_WAIT & walker_done then
    walker_done := false;
    if walker_error then
      miss_error := true;
      miss := MISS_DISPATCH;
    else
      miss := MISS_RESIDENT;
    endif;
  elsif miss = MISS_RESIDENT & port_op = OP_NONE then
    port_op := OP_RESIDENT;
    port_phase := PHASE_HOLD;
    port_region := miss_region;
  elsif miss = MISS_DISPATCH & parked = 0 & port_op != OP_RESIDENT then
    miss := MISS_IDLE;
    undefine miss_region;
    undefine miss_error;
    undefine walker_error;
  endif;

  -- walker: the fetch ends when the environment says, writes wait for the permit
  if error_beat then
    axi_errors := axi_errors + 1;
    walker_error := true;
  elsif walker = WALK_FETCH & fetch_end then
    if walker_error then
      error_recorded := true;
      walker_done := true;
      walker := WALK_IDLE;
    else
      walker := WALK_WRITE;
      write_block := 0;
    endif;
  elsif walker = WALK_WRITE & miss = MISS_WAIT & !fill_pending then
    fill_pending := true;
    fill_block := region_first(miss_region) + write_block;
    write_block := write_block + 1;
    if write_block = region_count(miss_region) then
      walker := WALK_LAST;
    endif;
  elsif walker = WALK_LAST & fill_done then
    fill_done := false;
    walker_done := true;
    walker := WALK_IDLE;
    undefine write_block;
  endif;

  -- invalidation
  if invalidate then
    commands := commands + 1;
    command := CMD_WAIT;
    command_region := target;
  elsif command = CMD_WAIT & !fill_under_way(command_region) & port_op = OP_NONE then
    command := CMD_CLEAR;
    port_op := OP_CLEAR;
    port_phase := PHASE_HOLD;
    port_region := command_region;
  elsif command = CMD_DRAIN & completed >= snapshot then
    retired[command_region] := row[command_region].epoch;
    command := CMD_IDLE;
    undefine command_region;
    undefine snapshot;
  endif;
end;
end;

invariant "park queue holds one region"
  forall i: 0..PARK_DEPTH - 1 do
    i < parked -> request_region[park[i].id] = miss_region
  endforall;

liveness "every request answered and the invalidation acknowledged"
  offered = REQUESTS & command = CMD_IDLE
  & (forall i: request_id do answered[i] endforall);
