-- message model of lookups, fills, invalidations and the register port
-- two regions share block 1 of one slice: region 0 owns blocks [0,2), region 1 owns [1,3)

-- design rules; setting one to false brings back the hazard it closes
const
  RECHECK_AT_CLEAR: true;
  REFUSE_LONG_LIST: true;
  EVICT_OVERLAP: true;
  DRAIN_BEFORE_PERMIT: true;
  DONE_AFTER_FILL_DONE: true;
  DRAIN_BURSTS_ON_ERROR: true;
  FAIL_AT_FIRST_ERROR: true;
  KEEP_OWN_FAULT: true;
  RESET_REACHES_CORE: true;
  LATCH_COMMAND: true;
  WAIT_CORE_IDLE: true;

-- sizes
const
  REQUESTS: 3;
  ACCESSES: 2;
  REGIONS: 2;
  BLOCKS: 3;
  PARK_DEPTH: 2;
  AXI_ERRORS: 1;
  RIGHTS_FAULT: false;
  REG_RESETS: 1;

type
  request_id: 0..REQUESTS - 1;
  request_count: 0..REQUESTS;
  access_id: 0..ACCESSES - 1;
  access_count: 0..ACCESSES;
  region_id: 0..REGIONS - 1;
  block_id: 0..BLOCKS - 1;
  block_span: 1..2;
  epoch_t: 0..ACCESSES;
  park_count: 0..PARK_DEPTH;

  descriptor_t: record
    valid: boolean;
    resident: boolean;
    first: block_id;
    count: block_span;
    length: block_span;
    epoch: epoch_t;
  end;

  status_t: enum { OK, KEY, FILL, RIGHTS };

  flight_t: record
    id: request_id;
    region: region_id;
    row: descriptor_t;
    status: status_t;
  end;

  -- staged descriptor words: moved to block 2, a list longer than its blocks, or not valid
  stage_t: enum { STAGE_MOVE, STAGE_LONG, STAGE_EMPTY };
  command_t: enum { CMD_INVALIDATE, CMD_DESC_WRITE };

  holder_t: enum { NOBODY, HOLD_COMMAND, HOLD_EVICT, HOLD_RESIDENT };
  miss_t: enum { MISS_IDLE, MISS_EVICT, MISS_DRAIN, MISS_WAIT, MISS_RESIDENT, MISS_DISPATCH };
  walker_t: enum { WALK_IDLE, WALK_FETCH, WALK_WRITE, WALK_LAST };
  done_t: enum { DONE_NONE, DONE_OK, DONE_ERROR };
  host_t: enum { HOST_IDLE, HOST_PENDING, HOST_REQUEST, HOST_RELEASE };
  core_t: enum { CORE_IDLE, CORE_WAIT, CORE_HOLD, CORE_DRAIN, CORE_WRITE, CORE_ACK };

  block_content_t: record
    written: boolean;
    region: region_id;
    epoch: epoch_t;
  end;

  fill_write_t: record
    full: boolean;
    block: block_id;
    region: region_id;
    epoch: epoch_t;
    last: boolean;
  end;

  burst_t: record
    full: boolean;
    fill: boolean;
  end;

var
  -- descriptor rows and the ghost of retired descriptors
  row: array [region_id] of descriptor_t;
  retired: array [region_id] of epoch_t;

  -- request source and lookup
  issued: request_count;
  looked: request_count;
  request_region: array [request_id] of region_id;
  holder: holder_t;
  edge: record full: boolean; id: request_id; row: descriptor_t; end;
  retry: record full: boolean; id: request_id; end;

  -- park queue and miss control
  park: array [0..PARK_DEPTH - 1] of flight_t;
  parked: park_count;
  miss: miss_t;
  miss_region: region_id;
  miss_row: descriptor_t;
  miss_error: boolean;
  fill_error: boolean;
  evict_step: 0..2;
  drain_mark: request_count;
  owner: array [block_id] of record valid: boolean; region: region_id; end;
  permit: boolean;

  -- walker and AXI
  walker: walker_t;
  walker_start: boolean;
  walker_done: done_t;
  walker_region: region_id;
  walker_row: descriptor_t;
  walker_fill: boolean;
  bursts_issued: 0..2;
  beats_ok: 0..2;
  walker_error: boolean;
  write_step: 0..2;
  axi: array [0..1] of burst_t;
  axi_errors: 0..AXI_ERRORS;
  error_recorded: boolean;

  -- slice
  content: array [block_id] of block_content_t;
  fill_channel: fill_write_t;
  fill_done: boolean;
  slice_queue: array [request_id] of flight_t;
  queued: request_count;
  dispatched: request_count;
  completed: request_count;

  -- answers
  answered: array [request_id] of boolean;

  -- register side, reg_clk
  host: host_t;
  started: access_count;
  current: access_id;
  access_command: array [access_id] of command_t;
  access_region: array [access_id] of region_id;
  access_stage: array [access_id] of stage_t;
  staging: stage_t;
  reg_req: boolean;
  ack_seen: boolean;
  idle_seen: boolean;
  after_reset: boolean;
  reg_resets: 0..REG_RESETS;
  aborted: array [access_id] of boolean;
  acknowledged: array [access_id] of boolean;

  -- core side, clk
  core: core_t;
  req_seen: boolean;
  core_ack: boolean;
  abandon: boolean;
  core_access: access_id;
  core_command: command_t;
  core_region: region_id;
  core_stage: stage_t;
  clear_epoch: epoch_t;
  snapshot: request_count;
  executed: array [access_id] of boolean;

-- common functions

function overlaps(a: descriptor_t; b: descriptor_t): boolean;
begin
  return a.first < b.first + b.count & b.first < a.first + a.count;
end;

function fill_under_way(region: region_id): boolean;
begin
  return miss != MISS_IDLE & miss_region = region;
end;

-- request 1 may carry its own rights fault, which stands for RIGHTS, RANGE and LENGTH alike
function request_fault(id: request_id): boolean;
begin
  return RIGHTS_FAULT & id = 1;
end;

-- the walker's error counts from the first error beat, before the miss control takes its done
function fill_failed(): boolean;
begin
  if miss = MISS_IDLE then
    return false;
  endif;
  if miss_error | walker_done = DONE_ERROR then
    return true;
  endif;
  return FAIL_AT_FIRST_ERROR & walker = WALK_FETCH & walker_error;
end;

function core_idle(): boolean;
begin
  return core = CORE_IDLE & !core_ack;
end;

procedure clear_row(var entry: descriptor_t);
begin
  entry.valid := false;
  entry.resident := false;
  undefine entry.first;
  undefine entry.count;
  undefine entry.length;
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
      if j < id & request_region[j] = request_region[id] then
        assert answered[j] "per-region order";
      endif;
    end;
  endif;
  answered[id] := true;
end;

procedure dispatch(entry: flight_t);
begin
  slice_queue[queued] := entry;
  queued := queued + 1;
  dispatched := dispatched + 1;
end;

-- start state

startstate "reset"
begin
  undefine row;
  for r: region_id do
    row[r].valid := true;
    row[r].resident := false;
    row[r].first := r;
    row[r].count := 2;
    row[r].length := 2;
    row[r].epoch := 0;
    retired[r] := 0;
  end;

  issued := 0;
  looked := 0;
  undefine request_region;
  holder := NOBODY;
  undefine edge;
  edge.full := false;
  undefine retry;
  retry.full := false;

  undefine park;
  parked := 0;
  miss := MISS_IDLE;
  undefine miss_region;
  undefine miss_row;
  undefine miss_error;
  undefine fill_error;
  undefine evict_step;
  undefine drain_mark;
  undefine owner;
  for b: block_id do
    owner[b].valid := false;
  end;
  permit := false;

  walker := WALK_IDLE;
  walker_start := false;
  walker_done := DONE_NONE;
  undefine walker_region;
  undefine walker_row;
  walker_fill := false;
  undefine bursts_issued;
  undefine beats_ok;
  undefine walker_error;
  undefine write_step;
  undefine axi;
  for i: 0..1 do
    axi[i].full := false;
  end;
  axi_errors := 0;
  error_recorded := false;

  undefine content;
  for b: block_id do
    content[b].written := false;
  end;
  undefine fill_channel;
  fill_channel.full := false;
  fill_done := false;
  undefine slice_queue;
  queued := 0;
  dispatched := 0;
  completed := 0;

  for i: request_id do
    answered[i] := false;
  end;

  host := HOST_IDLE;
  started := 0;
  undefine current;
  undefine access_command;
  undefine access_region;
  undefine access_stage;
  staging := STAGE_EMPTY;
  reg_req := false;
  ack_seen := false;
  idle_seen := true;
  after_reset := false;
  reg_resets := 0;
  for a: access_id do
    aborted[a] := false;
    acknowledged[a] := false;
    executed[a] := false;
  end;

  core := CORE_IDLE;
  req_seen := false;
  core_ack := false;
  abandon := false;
  undefine core_access;
  undefine core_command;
  undefine core_region;
  undefine core_stage;
  undefine clear_epoch;
  undefine snapshot;
end;

-- request source

ruleset r: region_id do
  rule "request accepted"
    issued < REQUESTS
  ==>
  begin
    request_region[issued] := r;
    issued := issued + 1;
  end;
end;

-- lookup, edge 1: read the row

rule "lookup read"
  !edge.full & holder = NOBODY
  & (retry.full | looked < issued)
  & (!retry.full | (miss = MISS_IDLE & parked = 0))
==>
begin
  edge.full := true;
  if retry.full then
    edge.id := retry.id;
    undefine retry;
    retry.full := false;
  else
    edge.id := looked;
    looked := looked + 1;
  endif;
  edge.row := row[request_region[edge.id]];
end;

-- lookup, edge 2: check and route

rule "lookup check"
  edge.full
==>
var
  entry: flight_t;
begin
  entry.id := edge.id;
  entry.region := request_region[edge.id];
  entry.row := edge.row;
  if request_fault(edge.id) then
    entry.status := RIGHTS;
  else
    entry.status := OK;
  endif;

  if !edge.row.valid then
    answer(edge.id, KEY);
  elsif edge.row.resident then
    dispatch(entry);
  elsif miss = MISS_IDLE & parked = 0 then
    park[0] := entry;
    parked := 1;
    miss := MISS_EVICT;
    miss_region := entry.region;
    miss_row := entry.row;
    miss_error := false;
    fill_error := false;
    evict_step := 0;
    assert walker = WALK_IDLE & !walker_start "walker start while busy";
    walker_start := true;
  elsif fill_under_way(entry.region) & parked < PARK_DEPTH & !fill_failed()
        & (miss = MISS_EVICT | miss = MISS_DRAIN | miss = MISS_WAIT) then
    assert !fill_error "parked on a failed fill";
    park[parked] := entry;
    parked := parked + 1;
  else
    assert !retry.full "retry buffer overrun";
    retry.full := true;
    retry.id := edge.id;
  endif;

  undefine edge;
  edge.full := false;
end;

-- miss control: eviction of overlapping resident regions

function evict_needed(): boolean;
var
  block: block_id;
begin
  if !EVICT_OVERLAP | evict_step >= miss_row.count then
    return false;
  endif;
  block := miss_row.first + evict_step;
  return owner[block].valid & owner[block].region != miss_region;
end;

rule "evict hold"
  miss = MISS_EVICT & evict_needed() & holder = NOBODY
==>
begin
  holder := HOLD_EVICT;
end;

rule "evict write"
  miss = MISS_EVICT & holder = HOLD_EVICT & !edge.full
==>
var
  block: block_id;
begin
  block := miss_row.first + evict_step;
  alias other: row[owner[block].region] do
    if other.valid & other.resident & overlaps(other, miss_row) then
      other.resident := false;
    endif;
  end;
  holder := NOBODY;
  evict_step := evict_step + 1;
end;

-- blocks that need no write are passed over in the same step
rule "evict scan"
  miss = MISS_EVICT & !evict_needed()
==>
begin
  while evict_step < miss_row.count & !evict_needed() do
    evict_step := evict_step + 1;
  end;
  if evict_step = miss_row.count then
    for k: 0..1 do
      if k < miss_row.count then
        owner[miss_row.first + k].valid := true;
        owner[miss_row.first + k].region := miss_region;
      endif;
    end;
    undefine evict_step;
    drain_mark := dispatched;
    miss := MISS_DRAIN;
  endif;
end;

-- a failed fill writes nothing, so it leaves without the drain
rule "evict drained"
  miss = MISS_DRAIN & (completed >= drain_mark | !DRAIN_BEFORE_PERMIT | fill_failed())
==>
begin
  permit := completed >= drain_mark | !DRAIN_BEFORE_PERMIT;
  undefine drain_mark;
  miss := MISS_WAIT;
end;

-- miss control: end of fill

rule "fill ended"
  miss = MISS_WAIT & walker_done != DONE_NONE
==>
begin
  if walker_done = DONE_OK then
    miss := MISS_RESIDENT;
  else
    miss_error := true;
    miss := MISS_DISPATCH;
  endif;
  walker_done := DONE_NONE;
  permit := false;
end;

rule "resident hold"
  miss = MISS_RESIDENT & holder = NOBODY
==>
begin
  holder := HOLD_RESIDENT;
end;

-- the row is written back from its own read, so a cleared row keeps valid at 0
rule "resident write"
  miss = MISS_RESIDENT & holder = HOLD_RESIDENT & !edge.full
==>
begin
  row[miss_region].resident := true;
  miss := MISS_DISPATCH;
end;

rule "parked dispatch"
  miss = MISS_DISPATCH & parked > 0
==>
var
  entry: flight_t;
begin
  entry := park[0];
  if miss_error & (entry.status = OK | !KEEP_OWN_FAULT) then
    entry.status := FILL;
  endif;
  if fill_error & !request_fault(entry.id) then
    assert entry.status = FILL "parked request of a failed fill not answered FILL";
  endif;
  if !fill_error then
    assert entry.status != FILL "FILL answered without an AXI error";
  endif;
  dispatch(entry);
  for i: 0..PARK_DEPTH - 2 do
    park[i] := park[i + 1];
  end;
  undefine park[PARK_DEPTH - 1];
  parked := parked - 1;
end;

rule "miss end"
  miss = MISS_DISPATCH & parked = 0
==>
begin
  if holder = HOLD_RESIDENT then
    holder := NOBODY;
  endif;
  miss := MISS_IDLE;
  undefine miss_region;
  undefine miss_row;
  undefine miss_error;
  undefine fill_error;
end;

-- walker

rule "walker start"
  walker_start & walker = WALK_IDLE
==>
begin
  walker_start := false;
  walker := WALK_FETCH;
  walker_region := miss_region;
  walker_row := miss_row;
  walker_fill := !walker_fill;
  bursts_issued := 0;
  beats_ok := 0;
  walker_error := false;
end;

rule "axi address"
  walker = WALK_FETCH & !walker_error & bursts_issued < walker_row.length & !axi[1].full
==>
begin
  if axi[0].full then
    axi[1].full := true;
    axi[1].fill := walker_fill;
  else
    axi[0].full := true;
    axi[0].fill := walker_fill;
  endif;
  bursts_issued := bursts_issued + 1;
end;

ruleset failed: boolean do
  rule "axi data"
    axi[0].full & (!failed | axi_errors < AXI_ERRORS)
  ==>
  begin
    assert walker = WALK_FETCH & axi[0].fill = walker_fill "beat of an ended fill";
    if failed then
      axi_errors := axi_errors + 1;
      walker_error := true;
      fill_error := true;
    else
      beats_ok := beats_ok + 1;
    endif;
    axi[0] := axi[1];
    undefine axi[1];
    axi[1].full := false;
  end;
end;

rule "walker error done"
  walker = WALK_FETCH & walker_error & (!axi[0].full | !DRAIN_BURSTS_ON_ERROR)
==>
begin
  walker_done := DONE_ERROR;
  error_recorded := true;
  walker := WALK_IDLE;
  undefine walker_region;
  undefine walker_row;
  undefine bursts_issued;
  undefine beats_ok;
  undefine walker_error;
end;

rule "walker fetched"
  walker = WALK_FETCH & !walker_error & beats_ok = walker_row.length & permit
==>
begin
  walker := WALK_WRITE;
  write_step := 0;
end;

rule "fill write"
  walker = WALK_WRITE & !fill_channel.full
==>
begin
  fill_channel.full := true;
  fill_channel.block := walker_row.first + write_step;
  fill_channel.region := walker_region;
  fill_channel.epoch := walker_row.epoch;
  fill_channel.last := write_step + 1 = walker_row.length;
  write_step := write_step + 1;
  if write_step = walker_row.length then
    walker := WALK_LAST;
  endif;
end;

rule "walker done"
  walker = WALK_LAST & (fill_done | !DONE_AFTER_FILL_DONE)
==>
begin
  fill_done := false;
  walker_done := DONE_OK;
  walker := WALK_IDLE;
  undefine walker_region;
  undefine walker_row;
  undefine bursts_issued;
  undefine beats_ok;
  undefine walker_error;
  undefine write_step;
end;

-- slice

rule "slice fill write"
  fill_channel.full
==>
begin
  content[fill_channel.block].written := true;
  content[fill_channel.block].region := fill_channel.region;
  content[fill_channel.block].epoch := fill_channel.epoch;
  if fill_channel.last & DONE_AFTER_FILL_DONE then
    fill_done := true;
  endif;
  undefine fill_channel;
  fill_channel.full := false;
end;

rule "slice search"
  queued > 0
==>
var
  entry: flight_t;
begin
  entry := slice_queue[0];
  if entry.status = OK then
    assert entry.row.epoch >= retired[entry.region] "translated after its invalidation was acknowledged";
    for k: 0..1 do
      if k < entry.row.length then
        alias block: content[entry.row.first + k] do
          assert block.written "translated before its blocks were written";
          assert block.region = entry.region "translated through another region's blocks";
          assert block.epoch = entry.row.epoch "translated through a stale or partial fill";
        end;
      endif;
    end;
  endif;
  answer(entry.id, entry.status);
  for i: 0..REQUESTS - 2 do
    slice_queue[i] := slice_queue[i + 1];
  end;
  undefine slice_queue[REQUESTS - 1];
  queued := queued - 1;
  completed := completed + 1;
end;

-- register side

ruleset command: command_t; region: region_id; stage: stage_t do
  rule "host access"
    host = HOST_IDLE & started < ACCESSES & started <= reg_resets
    & (command = CMD_DESC_WRITE | stage = STAGE_EMPTY)
  ==>
  begin
    current := started;
    started := started + 1;
    access_command[current] := command;
    access_region[current] := region;
    access_stage[current] := stage;
    staging := stage;
    host := HOST_PENDING;
  end;
end;

rule "request forwarded"
  host = HOST_PENDING & !ack_seen & (!after_reset | idle_seen | !WAIT_CORE_IDLE)
==>
begin
  after_reset := false;
  reg_req := true;
  host := HOST_REQUEST;
end;

rule "access acknowledged"
  host = HOST_REQUEST & ack_seen
==>
begin
  assert core_access = current & executed[current] "acknowledge of another command";
  assert !acknowledged[current] "access acknowledged twice";
  acknowledged[current] := true;
  reg_req := false;
  host := HOST_RELEASE;
end;

rule "access released"
  host = HOST_RELEASE & !ack_seen
==>
begin
  host := HOST_IDLE;
end;

-- reg_rst_n is asserted asynchronously, so the core side sees it at once
rule "register port reset"
  reg_resets < REG_RESETS & (host != HOST_IDLE | core != CORE_IDLE)
==>
begin
  reg_resets := reg_resets + 1;
  if host = HOST_PENDING | host = HOST_REQUEST then
    aborted[current] := true;
  endif;
  host := HOST_IDLE;
  reg_req := false;
  ack_seen := false;
  idle_seen := false;
  staging := STAGE_EMPTY;
  if RESET_REACHES_CORE then
    after_reset := true;
    req_seen := false;
    if core != CORE_IDLE & core != CORE_ACK then
      abandon := true;
    endif;
  endif;
end;

-- synchronizers

rule "sync request"
  req_seen != reg_req
==>
begin
  req_seen := reg_req;
end;

rule "sync acknowledge"
  ack_seen != core_ack
==>
begin
  ack_seen := core_ack;
end;

rule "sync idle"
  idle_seen != core_idle()
==>
begin
  idle_seen := core_idle();
end;

-- core side

rule "command taken"
  core = CORE_IDLE & req_seen & !core_ack
==>
begin
  assert !aborted[current] "command taken from an access that a reset ended";
  core_access := current;
  core_command := access_command[current];
  core_region := access_region[current];
  if LATCH_COMMAND then
    core_stage := staging;
  endif;
  core := CORE_WAIT;
end;

rule "command hold"
  core = CORE_WAIT & !fill_under_way(core_region) & holder = NOBODY
==>
begin
  holder := HOLD_COMMAND;
  core := CORE_HOLD;
end;

rule "command clear"
  core = CORE_HOLD & !edge.full
==>
begin
  if RECHECK_AT_CLEAR & fill_under_way(core_region) then
    core := CORE_WAIT;
  else
    clear_epoch := row[core_region].epoch + 1;
    clear_row(row[core_region]);
    row[core_region].epoch := clear_epoch;
    snapshot := dispatched;
    core := CORE_DRAIN;
  endif;
  holder := NOBODY;
end;

procedure command_done();
begin
  executed[core_access] := true;
  undefine core_command;
  undefine core_region;
  undefine core_stage;
  undefine clear_epoch;
  if abandon then
    abandon := false;
    core := CORE_IDLE;
    undefine core_access;
  else
    core_ack := true;
    core := CORE_ACK;
  endif;
end;

rule "command drained"
  core = CORE_DRAIN & completed >= snapshot
==>
begin
  retired[core_region] := clear_epoch;
  undefine snapshot;
  if core_command = CMD_INVALIDATE then
    command_done();
  else
    core := CORE_WRITE;
  endif;
end;

rule "descriptor write"
  core = CORE_WRITE & holder = NOBODY
==>
var
  stage: stage_t;
begin
  if LATCH_COMMAND then
    stage := core_stage;
  else
    stage := staging;
  endif;
  assert stage = access_stage[core_access] "descriptor write used other staging words";

  alias entry: row[core_region] do
    entry.resident := false;
    if stage = STAGE_MOVE then
      entry.valid := true;
      entry.first := 2;
      entry.count := 1;
      entry.length := 1;
    elsif stage = STAGE_LONG & !REFUSE_LONG_LIST then
      entry.valid := true;
      entry.first := 0;
      entry.count := 1;
      entry.length := 2;
    endif;
  end;
  command_done();
end;

rule "acknowledge dropped"
  core = CORE_ACK & !req_seen
==>
begin
  core_ack := false;
  core := CORE_IDLE;
  undefine core_access;
end;

-- nothing left to do
rule "finished"
  issued = REQUESTS & queued = 0 & !edge.full & !retry.full & parked = 0
  & miss = MISS_IDLE & walker = WALK_IDLE & !walker_start
  & started = reg_resets + 1 & host = HOST_IDLE & core_idle()
==>
begin
end;

-- properties

invariant "park queue holds one region"
  forall i: 0..PARK_DEPTH - 1 do
    i < parked -> park[i].region = miss_region
  endforall;

invariant "resident region owns its blocks"
  forall r: region_id do
    (row[r].valid & row[r].resident) ->
      forall b: block_id do
        (b >= row[r].first & b < row[r].first + row[r].count) ->
          (owner[b].valid & owner[b].region = r)
      endforall
  endforall;

liveness "every request answered and every access acknowledged"
  issued = REQUESTS & started = reg_resets + 1
  & (forall i: request_id do answered[i] endforall)
  & (forall a: access_id do a < started -> (acknowledged[a] | aborted[a]) endforall);
