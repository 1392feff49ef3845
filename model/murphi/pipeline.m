-- ============================================================================
-- pipeline.m : update engine RMW pipeline against a ZBT SRAM
-- ============================================================================

const
  LANES       : 2;
  ADDRS       : 2;
  VALUES      : 3;     -- counter values 0 .. VALUES-1, saturating
  IDS         : 2;     -- switch IDs beside the count
  WORDS       : 6;     -- VALUES x IDS, word = id x VALUES + count
  UNDEF       : 6;     -- WORDS, data of a read that overlapped a write
  REQUESTS    : 3;
  READOUTS    : 2;
  RO_GAP      : 2;     -- read slots; the design uses 12 (one RMW slot in 32 cycles)
  PERIOD      : 8;     -- three read slots, idle, three write slots, idle
  READS       : 3;
  WRITE_FIRST : 4;     -- phase of the first write slot
  OPERAND     : 6;     -- read data reaches the engine
  COMPUTE     : 7;
  RESULT      : 8;
  WRITE       : 12;    -- write command to the controller
  VISIBLE     : 15;    -- rmw_visible pulse
  REACH       : 14;    -- largest distance compared at issue
  DEPTH       : 20;    -- OPERAND + REACH, last stage that holds a value
  STALL_LIMIT : 8;     -- cycles an input may wait with none taken
  PLANTED_BUG : 0;     -- 0 none, 1 no forwarding, 2 distance 14 left out,
                       -- 3 rmw_visible at stage 12, 4 distance 1 left out,
                       -- 5 writes one cycle earlier, with no idle cycle,
                       -- 6 a reserved read slot is never released,
                       -- 7 writes one cycle early, slots unchanged,
                       -- 8 forwarding passes the count without the ID

type
  lane_t  : 0..LANES-1;
  addr_t  : 0..ADDRS-1;
  data_t  : 0..UNDEF;
  code_t  : 1..VALUES-1;
  id_t    : 0..IDS-1;
  stage_t : 0..DEPTH;
  fwd_t   : 0..REACH;
  op_t    : enum { OP_INC, OP_MAX };
  cmd_t   : enum { CMD_NONE, CMD_READ, CMD_WRITE };
  owner_t : enum { OWN_ENGINE, OWN_READOUT };
  bus_t   : enum { BUS_IDLE, BUS_FPGA, BUS_SRAM };

  request_t : record
    valid  : boolean;
    addr   : addr_t;
    op     : op_t;
    code   : code_t;
    tagged : boolean;    -- the request writes its ID
    id     : id_t;
  end;

  stage_rec_t : record
    valid    : boolean;
    addr     : addr_t;
    op       : op_t;
    code     : code_t;
    tagged   : boolean;
    id       : id_t;
    fwd      : fwd_t;
    value    : data_t;
    expected : data_t;
  end;

  ro_rec_t : record
    valid      : boolean;
    addr       : addr_t;
    clear_only : boolean;
    expected   : data_t;
  end;

  pin_t : record
    cmd  : cmd_t;
    addr : addr_t;
  end;

  beat_t : record
    valid : boolean;
    value : data_t;
  end;

  pending_t : record
    valid : boolean;
    addr  : addr_t;
  end;

var
  -- ============================================================ engine
  request    : array [lane_t] of request_t;
  last_grant : lane_t;
  stage      : array [stage_t] of stage_rec_t;
  spare      : stage_rec_t;          -- second input entry, taken while stage 0 waits
  arb        : stage_rec_t;          -- arbiter output register

  -- ============================================================ controller and I/O registers
  phase      : 0..PERIOD-1;          -- read slots first, then idle, writes, idle
  reserved   : boolean;              -- this read slot belongs to the readout
  ro_wait    : 0..RO_GAP;
  ro         : ro_rec_t;
  ro_pipe    : array [1..VISIBLE] of ro_rec_t;
  command    : pin_t;
  pin        : pin_t;
  write_data : array [1..3] of beat_t;
  data_out   : beat_t;
  data_in    : beat_t;
  read_data  : beat_t;
  last_bus   : bus_t;                -- driver of DQ in the previous cycle

  -- ============================================================ SRAM
  memory     : array [addr_t] of data_t;
  sram_read  : array [1..2] of beat_t;
  sram_write : array [1..2] of pending_t;

  -- ============================================================ epoch side and reference
  owner         : array [addr_t] of owner_t;
  in_flight     : array [addr_t] of 0..REQUESTS;
  reference     : array [addr_t] of data_t;
  requests_left : 0..REQUESTS;
  readouts_left : 0..READOUTS;
  stalled       : 0..STALL_LIMIT;

-- ============================================================================
-- Helpers
-- ============================================================================

function apply(op: op_t; code: code_t; tagged: boolean; id: id_t; value: data_t): data_t;
var
  count : 0..VALUES-1;
  kept  : id_t;
begin
  count := value % VALUES;
  kept  := value / VALUES;
  if op = OP_INC then
    if count < VALUES - 1 then count := count + 1; end;
  elsif code > count then
    count := code;
  end;
  if tagged then kept := id; end;
  return kept * VALUES + count;
end;

-- The word as a forwarding path that drops the ID bits would pass it
function forwarded(value: data_t): data_t;
begin
  if PLANTED_BUG = 8 then return value % VALUES; end;
  return value;
end;

procedure clear_stage(var s: stage_rec_t);
begin
  s.valid := false;
  undefine s.addr;
  undefine s.op;
  undefine s.code;
  undefine s.tagged;
  undefine s.id;
  undefine s.fwd;
  undefine s.value;
  undefine s.expected;
end;

procedure clear_ro(var r: ro_rec_t);
begin
  r.valid := false;
  undefine r.addr;
  undefine r.clear_only;
  undefine r.expected;
end;

procedure clear_beat(var b: beat_t);
begin
  b.valid := false;
  undefine b.value;
end;

procedure clear_pending(var p: pending_t);
begin
  p.valid := false;
  undefine p.addr;
end;

function write_pending(a: addr_t): boolean;
begin
  for i: 1..2 do
    if sram_write[i].valid then
      if sram_write[i].addr = a then return true; end;
    end;
  end;
  return false;
end;

-- Distances at which an older RMW can sit behind a new read, both issued in
-- read slots
function read_distance(d: 0..DEPTH): boolean;
begin
  for now: 0..READS-1 do
    if (now - (d % PERIOD) + PERIOD) % PERIOD < READS then return true; end;
  end;
  return false;
end;

function drained(): boolean;
begin
  for l: lane_t do if request[l].valid then return false; end; end;
  for s: stage_t do if stage[s].valid then return false; end; end;
  if spare.valid | arb.valid then return false; end;
  for k: 1..VISIBLE do if ro_pipe[k].valid then return false; end; end;
  for i: 1..2 do
    if sram_read[i].valid | sram_write[i].valid then return false; end;
  end;
  for i: 1..3 do
    if write_data[i].valid then return false; end;
  end;
  return !ro.valid & command.cmd = CMD_NONE & pin.cmd = CMD_NONE & !data_out.valid & !data_in.valid & !read_data.valid;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "idle"
begin
  for l: lane_t do
    request[l].valid := false;
    undefine request[l].addr;
    undefine request[l].op;
    undefine request[l].code;
    undefine request[l].tagged;
    undefine request[l].id;
  end;
  last_grant := LANES - 1;
  for s: stage_t do clear_stage(stage[s]); end;
  clear_stage(spare);
  clear_stage(arb);
  phase    := 0;
  reserved := false;
  ro_wait  := 0;
  clear_ro(ro);
  for k: 1..VISIBLE do clear_ro(ro_pipe[k]); end;
  command.cmd := CMD_NONE;
  undefine command.addr;
  pin.cmd := CMD_NONE;
  undefine pin.addr;
  for i: 1..3 do clear_beat(write_data[i]); end;
  for i: 1..2 do
    clear_beat(sram_read[i]);
    clear_pending(sram_write[i]);
  end;
  clear_beat(data_out);
  clear_beat(data_in);
  clear_beat(read_data);
  last_bus := BUS_IDLE;
  for a: addr_t do
    memory[a]    := 0;
    reference[a] := 0;
    owner[a]     := OWN_ENGINE;
    in_flight[a] := 0;
  end;
  requests_left := REQUESTS;
  readouts_left := READOUTS;
  stalled       := 0;
end;

-- ============================================================================
-- Requesters
-- ============================================================================

-- Word 0 holds an ID, which its increments write and its maxima requests
-- keep. Word 1 has no ID. In the design every request to a word with an ID
-- writes one, but a request that writes its own ID hides a wrong forwarded
-- ID, so requests that keep it are needed to see one. They stand for the
-- bits that a request keeps, such as bits 17:16 of the hop-0 maxima word.
-- Word 0 takes one maxima code only, to keep the search inside its time limit.
ruleset l: lane_t; a: addr_t; op: op_t; code: code_t; tagged: boolean; id: id_t do
  rule "lane presents a request"
    !request[l].valid & requests_left > 0 & owner[a] = OWN_ENGINE
    & (op = OP_MAX | code = 1) & (tagged = (a = 0 & op = OP_INC)) & (tagged | id = 0)
    & (a != 0 | code = 1)
  ==>
  begin
    requests_left := requests_left - 1;
    request[l].valid  := true;
    request[l].addr   := a;
    request[l].op     := op;
    request[l].tagged := tagged;
    if op = OP_MAX then request[l].code := code; end;
    if tagged then request[l].id := id; end;
  end;
end;

-- The readout port gives no ordering between two slots on one word closer
-- than the write visibility, so a sweep touches each word once.
ruleset a: addr_t; clear_only: boolean do
  rule "readout presents a word"
    !ro.valid & readouts_left > 0 & owner[a] = OWN_READOUT
    & forall k: 1..VISIBLE do !(ro_pipe[k].valid & ro_pipe[k].addr = a) end
  ==>
  begin
    readouts_left := readouts_left - 1;
    ro.valid      := true;
    ro.addr       := a;
    ro.clear_only := clear_only;
  end;
end;

-- The epoch controller hands a word to the readout only when its balance of
-- accepted against visible RMWs is zero and no lane still offers it.
ruleset a: addr_t do
  rule "word handed to the readout"
    owner[a] = OWN_ENGINE & in_flight[a] = 0
    & forall l: lane_t do !(request[l].valid & request[l].addr = a) end
  ==>
  begin
    owner[a] := OWN_READOUT;
  end;

  rule "word handed back to the engines"
    owner[a] = OWN_READOUT & !(ro.valid & ro.addr = a)
    & forall k: 1..VISIBLE do !(ro_pipe[k].valid & ro_pipe[k].addr = a) end
  ==>
  begin
    owner[a] := OWN_ENGINE;
  end;
end;

-- ============================================================================
-- One core clock cycle
-- ============================================================================

rule "clock"
  true
==>
var
  next       : array [stage_t] of stage_rec_t;
  engine_rd  : boolean;
  ro_rd      : boolean;
  ro_issue   : boolean;
  fwd        : fwd_t;
  operand    : data_t;
  result     : data_t;
  commands   : 0..4;
  next_pin   : pin_t;
  new_data   : beat_t;
  sampled    : beat_t;
  granted    : boolean;
  grant      : lane_t;
  spare_full : boolean;
  arb_full   : boolean;
  base       : data_t;
  write_at    : stage_t;
  write_first : 0..PERIOD-1;
  visible_at  : stage_t;
  read_slot  : boolean;
  write_slot : boolean;
begin
  granted := false;

  -- slot decision
  write_at    := WRITE;
  write_first := WRITE_FIRST;
  if PLANTED_BUG = 5 | PLANTED_BUG = 7 then write_at := WRITE - 1; end;
  if PLANTED_BUG = 5 then write_first := WRITE_FIRST - 1; end;
  read_slot  := phase < READS;
  write_slot := phase >= write_first & phase < write_first + READS;
  engine_rd  := read_slot & !reserved & stage[0].valid;
  ro_issue   := read_slot & ro.valid & (reserved | !stage[0].valid);
  ro_rd      := ro_issue & !ro.clear_only;

  -- forwarding compare at issue, youngest match wins
  fwd := 0;
  if engine_rd & PLANTED_BUG != 1 then
    for d := REACH to 1 by -1 do
      if read_distance(d) & stage[d].valid
         & !(PLANTED_BUG = 2 & d = REACH) & !(PLANTED_BUG = 4 & d = 1) then
        if stage[d].addr = stage[0].addr then fwd := d; end;
      end;
    end;
  end;

  -- operand select; distance 1 is taken from the RESULT stage at COMPUTE
  undefine operand;
  if stage[OPERAND].valid then
    if stage[OPERAND].fwd > 1 then
      if !stage[OPERAND + stage[OPERAND].fwd].valid then error "forwarding source is gone"; end;
      if isundefined(stage[OPERAND + stage[OPERAND].fwd].value) then error "forwarded value not ready"; end;
      operand := forwarded(stage[OPERAND + stage[OPERAND].fwd].value);
    elsif stage[OPERAND].fwd = 0 then
      if !read_data.valid then error "read data missing at the engine"; end;
      if read_data.value = UNDEF then error "engine used SRAM data of a write still in flight"; end;
      operand := read_data.value;
    end;
  end;

  cover "forwarded from distance 1 at COMPUTE" stage[OPERAND].valid & stage[OPERAND].fwd = 1;
  cover "forwarded from distance 2" stage[OPERAND].valid & stage[OPERAND].fwd = 2;
  cover "forwarded from the end of the window" stage[OPERAND].valid & stage[OPERAND].fwd = REACH;
  cover "forwarding hides a read of a write in flight"
    stage[OPERAND].valid & stage[OPERAND].fwd > 0 & read_data.valid & read_data.value = UNDEF;
  cover "reserved slot stalls the engine" read_slot & reserved & stage[0].valid;

  -- update
  undefine result;
  if stage[COMPUTE].valid then
    if stage[COMPUTE].fwd = 1 then
      if !stage[RESULT].valid then error "forwarding source is gone"; end;
      if isundefined(stage[RESULT].value) then error "forwarded value not ready"; end;
      base := forwarded(stage[RESULT].value);
    else
      base := stage[COMPUTE].value;
    end;
    result := apply(stage[COMPUTE].op, stage[COMPUTE].code, stage[COMPUTE].tagged, stage[COMPUTE].id, base);
    if result % VALUES != stage[COMPUTE].expected % VALUES then error "update lost or applied twice"; end;
    if result / VALUES != stage[COMPUTE].expected / VALUES then error "word lost the ID of the request applied last"; end;
  end;

  cover "forwarded ID kept by a request without one"
    stage[COMPUTE].valid & stage[COMPUTE].fwd > 0 & !stage[COMPUTE].tagged & base / VALUES != 0;
  cover "forwarded ID replaced by another"
    stage[COMPUTE].valid & stage[COMPUTE].fwd > 0 & stage[COMPUTE].tagged & base / VALUES != stage[COMPUTE].id;

  -- readout data return
  if ro_pipe[OPERAND].valid & !ro_pipe[OPERAND].clear_only then
    if !read_data.valid then error "readout data missing"; end;
    if read_data.value != ro_pipe[OPERAND].expected then error "readout word differs from the reference"; end;
  end;

  -- commands to the controller command register
  commands := 0;
  next_pin.cmd := CMD_NONE;
  undefine next_pin.addr;
  clear_beat(new_data);
  if engine_rd then
    commands := commands + 1;
    next_pin.cmd  := CMD_READ;
    next_pin.addr := stage[0].addr;
  end;
  if ro_rd then
    commands := commands + 1;
    next_pin.cmd  := CMD_READ;
    next_pin.addr := ro.addr;
  end;
  if stage[write_at].valid then
    commands := commands + 1;
    next_pin.cmd   := CMD_WRITE;
    next_pin.addr  := stage[write_at].addr;
    new_data.valid := true;
    new_data.value := stage[write_at].value;
  end;
  if ro_pipe[write_at].valid then
    commands := commands + 1;
    next_pin.cmd   := CMD_WRITE;
    next_pin.addr  := ro_pipe[write_at].addr;
    new_data.valid := true;
    new_data.value := 0;
  end;
  if commands > 1 then error "two commands in one slot"; end;
  if next_pin.cmd = CMD_WRITE & !write_slot then error "write outside a write slot"; end;

  -- DQ bus during this cycle, with an idle cycle at every turnaround
  if data_out.valid & sram_read[2].valid then error "bus contention on DQ"; end;
  if (data_out.valid & last_bus = BUS_SRAM) | (sram_read[2].valid & last_bus = BUS_FPGA) then
    error "no idle cycle at a bus turnaround";
  end;
  if data_out.valid then
    last_bus := BUS_FPGA;
  elsif sram_read[2].valid then
    last_bus := BUS_SRAM;
  else
    last_bus := BUS_IDLE;
  end;

  -- SRAM edge: write capture, then address sample
  if sram_write[2].valid then
    if !data_out.valid then error "SRAM write without data on DQ"; end;
    memory[sram_write[2].addr] := data_out.value;
  end;
  clear_beat(sampled);
  if pin.cmd = CMD_READ then
    sampled.valid := true;
    if write_pending(pin.addr) then
      sampled.value := UNDEF;
    else
      sampled.value := memory[pin.addr];
    end;
  end;
  read_data     := data_in;
  data_in       := sram_read[2];
  sram_read[2]  := sram_read[1];
  sram_read[1]  := sampled;
  sram_write[2] := sram_write[1];
  if pin.cmd = CMD_WRITE then
    sram_write[1].valid := true;
    sram_write[1].addr  := pin.addr;
  else
    clear_pending(sram_write[1]);
  end;
  pin           := command;
  command       := next_pin;
  data_out      := write_data[3];
  write_data[3] := write_data[2];
  write_data[2] := write_data[1];
  write_data[1] := new_data;

  -- rmw_visible, counted by the epoch side at this edge
  visible_at := write_at + VISIBLE - WRITE;
  if PLANTED_BUG = 3 then visible_at := WRITE; end;
  if stage[visible_at].valid then
    in_flight[stage[visible_at].addr] := in_flight[stage[visible_at].addr] - 1;
  end;

  -- engine pipeline shift
  for s: stage_t do clear_stage(next[s]); end;
  for s := 1 to DEPTH - 1 do
    if stage[s].valid then
      next[s+1].valid := true;
      if !isundefined(stage[s].value) then next[s+1].value := stage[s].value; end;
      if s + 1 <= VISIBLE then next[s+1].addr := stage[s].addr; end;
      if s + 1 <= COMPUTE then
        next[s+1].op       := stage[s].op;
        next[s+1].expected := stage[s].expected;
        next[s+1].tagged   := stage[s].tagged;
        if stage[s].op = OP_MAX then next[s+1].code := stage[s].code; end;
        if stage[s].tagged then next[s+1].id := stage[s].id; end;
      end;
      if s + 1 <= COMPUTE then next[s+1].fwd := stage[s].fwd; end;
    end;
  end;
  if stage[OPERAND].valid & !isundefined(operand) then next[COMPUTE].value := operand; end;
  if stage[COMPUTE].valid then next[COMPUTE+1].value := result; end;
  if engine_rd then
    next[1]     := stage[0];
    next[1].fwd := fwd;
  end;

  -- arbiter output register, engine input entries and round-robin
  -- arbiter. The engine takes the arbiter register while its spare entry is
  -- free, into stage 0 when that moves on and into the spare entry when it
  -- waits. The arbiter grants a lane while its register is empty or moves.
  spare_full := spare.valid;
  arb_full   := arb.valid;
  if stage[0].valid & !engine_rd then
    next[0] := stage[0];
  elsif spare_full then
    next[0] := spare;
    clear_stage(spare);
  end;
  if arb_full & !spare_full then
    if stage[0].valid & !engine_rd then
      spare := arb;
    else
      next[0] := arb;
    end;
    clear_stage(arb);
  end;
  if !arb_full | !spare_full then
    granted := false;
    for i: lane_t do
      if !granted & request[(last_grant + 1 + i) % LANES].valid then
        granted := true;
        grant   := (last_grant + 1 + i) % LANES;
      end;
    end;
    if granted then
      if owner[request[grant].addr] != OWN_ENGINE then error "RMW accepted for a word under readout"; end;
      reference[request[grant].addr] := apply(request[grant].op, request[grant].code, request[grant].tagged,
                                              request[grant].id, reference[request[grant].addr]);
      arb.valid    := true;
      arb.addr     := request[grant].addr;
      arb.op       := request[grant].op;
      arb.tagged   := request[grant].tagged;
      if request[grant].op = OP_MAX then arb.code := request[grant].code; end;
      if request[grant].tagged then arb.id := request[grant].id; end;
      arb.expected := reference[request[grant].addr];
      in_flight[request[grant].addr] := in_flight[request[grant].addr] + 1;
      request[grant].valid := false;
      undefine request[grant].addr;
      undefine request[grant].op;
      undefine request[grant].code;
      undefine request[grant].tagged;
      undefine request[grant].id;
      last_grant := grant;
    end;
  end;
  stage := next;

  -- readout slot
  for k := VISIBLE to 2 by -1 do
    ro_pipe[k] := ro_pipe[k-1];
  end;
  if ro_pipe[OPERAND + 1].valid then
    undefine ro_pipe[OPERAND + 1].expected;
    undefine ro_pipe[OPERAND + 1].clear_only;
  end;
  clear_ro(ro_pipe[1]);
  if ro_issue then
    ro_pipe[1] := ro;
    ro_pipe[1].expected := reference[ro.addr];
    reference[ro.addr]  := 0;
    clear_ro(ro);
    ro_wait := 0;
  elsif read_slot & ro.valid then
    if ro_wait = RO_GAP - 1 then error "readout waited longer than its slot guarantee"; end;
    ro_wait := ro_wait + 1;
  end;
  phase    := (phase + 1) % PERIOD;
  reserved := phase < READS & ro.valid & ro_wait = RO_GAP - 1
              | PLANTED_BUG = 6 & reserved;

  -- The stages behind the input register never stall, so the pipeline
  -- drains unless an input waits. A waiting request or readout word must see
  -- some input taken within STALL_LIMIT cycles on every path. This bounded
  -- check replaces a liveness property, whose proof ran past the time limit
  -- at this pipeline depth.
  if granted | engine_rd | ro_issue | !(stage[0].valid | spare.valid | arb.valid | ro.valid | exists l: lane_t do request[l].valid end) then
    stalled := 0;
  else
    if stalled = STALL_LIMIT then error "the pipeline stopped making progress"; end;
    stalled := stalled + 1;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "drained memory holds every update exactly once"
  drained() -> forall a: addr_t do memory[a] = reference[a] end;

invariant "an RMW in flight keeps its word with the engines"
  forall a: addr_t do in_flight[a] > 0 -> owner[a] = OWN_ENGINE end;

