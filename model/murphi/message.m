-- ============================================================================
-- message.m : lanes, engines, tracker, epoch swap and readout
-- ============================================================================

const
  LANES       : 2;
  BANKS       : 2;
  ADDRS       : 2;
  PACKETS     : 2;
  SWAPS       : 2;
  RESETS      : 1;
  EPOCHS      : 4;     -- SWAPS + RESETS + 1
  FIFO_DEPTH  : 2;
  MAX_COUNT   : 3;     -- PACKETS + 1, the top value marks stale data
  STALE       : 3;
  PLANTED_BUG : 0;     -- 0 none, 1 readout ignores rmw balance, 2 swap ignores standby state,
                       -- 3 lists read after the bank sweep

type
  lane_t   : 0..LANES-1;
  bank_t   : 0..BANKS-1;
  addr_t   : 0..ADDRS-1;
  tag_t    : 0..1;
  epoch_t  : 0..EPOCHS-1;
  word_t   : 0..MAX_COUNT;
  level_t  : 0..FIFO_DEPTH;
  balance_t: 0..7;

  half_state_t : enum { H_CLEAN, H_ACTIVE, H_DRAIN, H_READ, H_DIRTY };
  lane_state_t : enum { L_IDLE, L_LOOKUP, L_BUSY };
  ro_state_t   : enum { R_IDLE, R_WAIT, R_TRACKER, R_ISSUE, R_RESPONSE, R_FINISH };

  half_t : record
    state : half_state_t;
    epoch : epoch_t;
  end;

  lane_rec_t : record
    state      : lane_state_t;
    addr       : addr_t;
    tag        : tag_t;
    epoch      : epoch_t;
    rmw_wait   : array [bank_t] of boolean;
    event_wait : boolean;
  end;

  entry_t : record
    tag   : tag_t;
    addr  : addr_t;
    epoch : epoch_t;
  end;

  queue_t : record
    count : level_t;
    slot  : array [0..FIFO_DEPTH-1] of entry_t;
  end;

  ro_request_t : record
    valid : boolean;
    bank  : bank_t;
    addr  : addr_t;
    clear_only : boolean;
  end;

  ro_response_t : record
    valid : boolean;
    data  : word_t;
  end;

  readout_t : record
    state      : ro_state_t;
    tag        : tag_t;
    epoch      : epoch_t;
    bank       : bank_t;
    addr       : addr_t;
    incomplete : boolean;
    lists_sent : boolean;
  end;

var
  -- ============================================================ design state
  lane         : array [lane_t] of lane_rec_t;
  engine       : array [bank_t] of queue_t;
  tracker_fifo : queue_t;
  heap_size    : array [tag_t] of word_t;
  memory       : array [bank_t] of array [tag_t] of array [addr_t] of word_t;
  half         : array [tag_t] of half_t;
  current_tag  : tag_t;
  current_epoch: epoch_t;
  swap_pending : boolean;
  pkt_balance  : array [tag_t] of balance_t;
  rmw_balance  : array [tag_t] of balance_t;
  trk_balance  : array [tag_t] of balance_t;
  readout      : readout_t;
  ro_request   : ro_request_t;
  ro_response  : ro_response_t;
  init_done    : boolean;
  init_pointer : 0..BANKS*2*ADDRS;

  -- ============================================================ environment and reference
  packets_left : 0..PACKETS;
  swaps_left   : 0..SWAPS;
  resets_left  : 0..RESETS;
  expected     : array [epoch_t] of array [bank_t] of array [addr_t] of word_t;
  expected_trk : array [epoch_t] of word_t;
  read_out     : array [epoch_t] of boolean;
  last_read    : 0..EPOCHS;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure push(var queue: queue_t; tag: tag_t; addr: addr_t; epoch: epoch_t);
begin
  if queue.count = FIFO_DEPTH then error "push into a full queue"; end;
  queue.slot[queue.count].tag   := tag;
  queue.slot[queue.count].addr  := addr;
  queue.slot[queue.count].epoch := epoch;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for i: 0..FIFO_DEPTH-2 do
    queue.slot[i] := queue.slot[i+1];
  end;
  undefine queue.slot[FIFO_DEPTH-1];
  queue.count := queue.count - 1;
end;

function holds_tag(queue: queue_t; tag: tag_t): boolean;
begin
  for i: 0..FIFO_DEPTH-1 do
    if i < queue.count then
      if queue.slot[i].tag = tag then return true; end;
    end;
  end;
  return false;
end;

-- A write, tracker insert or tag assignment is legal only in a half that
-- holds the epoch of the packet and is not being read out.
function owns(tag: tag_t; epoch: epoch_t): boolean;
begin
  return (half[tag].state = H_ACTIVE | half[tag].state = H_DRAIN)
       & half[tag].epoch = epoch;
end;

function quiescent(tag: tag_t): boolean;
begin
  if PLANTED_BUG = 1 then
    return pkt_balance[tag] = 0 & trk_balance[tag] = 0;
  end;
  return pkt_balance[tag] = 0 & rmw_balance[tag] = 0 & trk_balance[tag] = 0;
end;

procedure lane_idle(l: lane_t);
begin
  lane[l].state := L_IDLE;
  undefine lane[l].addr;
  undefine lane[l].tag;
  undefine lane[l].epoch;
  undefine lane[l].rmw_wait;
  undefine lane[l].event_wait;
end;

procedure readout_idle();
begin
  readout.state := R_IDLE;
  undefine readout.tag;
  undefine readout.epoch;
  undefine readout.bank;
  undefine readout.addr;
  undefine readout.incomplete;
  undefine readout.lists_sent;
end;

procedure queue_empty(var queue: queue_t);
begin
  queue.count := 0;
  undefine queue.slot;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "after init"
begin
  for l: lane_t do lane_idle(l); end;
  for b: bank_t do queue_empty(engine[b]); end;
  queue_empty(tracker_fifo);
  for t: tag_t do
    heap_size[t]   := 0;
    pkt_balance[t] := 0;
    rmw_balance[t] := 0;
    trk_balance[t] := 0;
  end;
  for b: bank_t do for t: tag_t do for a: addr_t do
    memory[b][t][a] := 0;
  end; end; end;
  half[0].state := H_ACTIVE;
  half[0].epoch := 0;
  half[1].state := H_CLEAN;
  undefine half[1].epoch;
  current_tag   := 0;
  current_epoch := 0;
  swap_pending  := false;
  readout_idle();
  ro_request.valid := false;
  undefine ro_request.bank;
  undefine ro_request.addr;
  undefine ro_request.clear_only;
  ro_response.valid := false;
  undefine ro_response.data;
  init_done    := true;
  init_pointer := 0;

  packets_left := PACKETS;
  swaps_left   := SWAPS;
  resets_left  := RESETS;
  for e: epoch_t do
    for b: bank_t do for a: addr_t do expected[e][b][a] := 0; end; end;
    expected_trk[e] := 0;
    read_out[e]     := false;
  end;
  last_read := 0;
end;

-- ============================================================================
-- Lanes and flow table
-- ============================================================================

ruleset l: lane_t; a: addr_t do
  rule "lane asks for a lookup"
    lane[l].state = L_IDLE & packets_left > 0
  ==>
  begin
    packets_left  := packets_left - 1;
    lane[l].state := L_LOOKUP;
    lane[l].addr  := a;
  end;
end;

ruleset l: lane_t do
  rule "flow table tags a packet"
    lane[l].state = L_LOOKUP & init_done
  ==>
  begin
    if !owns(current_tag, current_epoch) then error "lookup tagged into a half that is not active"; end;
    lane[l].state      := L_BUSY;
    lane[l].tag        := current_tag;
    lane[l].epoch      := current_epoch;
    for b: bank_t do lane[l].rmw_wait[b] := true; end;
    lane[l].event_wait := true;
    pkt_balance[current_tag] := pkt_balance[current_tag] + 1;
    for b: bank_t do
      expected[current_epoch][b][lane[l].addr] := expected[current_epoch][b][lane[l].addr] + 1;
    end;
    expected_trk[current_epoch] := expected_trk[current_epoch] + 1;
  end;

  rule "tracker input takes an event"
    lane[l].state = L_BUSY & lane[l].event_wait & tracker_fifo.count < FIFO_DEPTH
  ==>
  begin
    push(tracker_fifo, lane[l].tag, lane[l].addr, lane[l].epoch);
    trk_balance[lane[l].tag] := trk_balance[lane[l].tag] + 1;
    lane[l].event_wait := false;
  end;

  rule "lane reports packet done"
    lane[l].state = L_BUSY & !lane[l].event_wait
    & !lane[l].rmw_wait[0] & !lane[l].rmw_wait[1]
  ==>
  begin
    if pkt_balance[lane[l].tag] = 0 then error "pkt_done without pkt_tagged"; end;
    pkt_balance[lane[l].tag] := pkt_balance[lane[l].tag] - 1;
    lane_idle(l);
  end;
end;

-- ============================================================================
-- Update engines
-- ============================================================================

ruleset b: bank_t; l: lane_t do
  rule "engine accepts a request"
    lane[l].state = L_BUSY & lane[l].rmw_wait[b] & engine[b].count < FIFO_DEPTH
  ==>
  begin
    if !owns(lane[l].tag, lane[l].epoch) then error "RMW arrives for a half it does not own"; end;
    push(engine[b], lane[l].tag, lane[l].addr, lane[l].epoch);
    rmw_balance[lane[l].tag] := rmw_balance[lane[l].tag] + 1;
    lane[l].rmw_wait[b] := false;
  end;
end;

ruleset b: bank_t do
  rule "engine write becomes visible"
    engine[b].count > 0
  ==>
  var head: entry_t;
  begin
    head := engine[b].slot[0];
    if !owns(head.tag, head.epoch) then error "RMW lands in a half under readout"; end;
    if memory[b][head.tag][head.addr] >= STALE - 1 then error "counter overflow in model"; end;
    memory[b][head.tag][head.addr] := memory[b][head.tag][head.addr] + 1;
    if rmw_balance[head.tag] = 0 then error "rmw_visible without rmw_accepted"; end;
    rmw_balance[head.tag] := rmw_balance[head.tag] - 1;
    pop(engine[b]);
  end;

  rule "controller serves a readout request"
    ro_request.valid & ro_request.bank = b & !ro_response.valid
  ==>
  begin
    if half[readout.tag].state != H_READ then error "readout request outside a readout"; end;
    if holds_tag(engine[b], readout.tag) then error "readout sees a partial packet"; end;
    ro_response.valid := true;
    if ro_request.clear_only then
      undefine ro_response.data;
    else
      ro_response.data := memory[b][readout.tag][ro_request.addr];
    end;
    memory[b][readout.tag][ro_request.addr] := 0;
    ro_request.valid := false;
    undefine ro_request.bank;
    undefine ro_request.addr;
    undefine ro_request.clear_only;
  end;
end;

-- ============================================================================
-- Tracker
-- ============================================================================

rule "tracker inserts an event"
  tracker_fifo.count > 0
==>
var head: entry_t;
begin
  head := tracker_fifo.slot[0];
  if !owns(head.tag, head.epoch) then error "tracker event for a list under readout"; end;
  heap_size[head.tag] := heap_size[head.tag] + 1;
  if trk_balance[head.tag] = 0 then error "trk_inserted without trk_pushed"; end;
  trk_balance[head.tag] := trk_balance[head.tag] - 1;
  pop(tracker_fifo);
end;

-- ============================================================================
-- Epoch controller
-- ============================================================================

rule "epoch timer expires"
  swaps_left > 0 & !swap_pending & init_done
==>
begin
  swaps_left   := swaps_left - 1;
  swap_pending := true;
end;

-- The swap waits while the standby half is not clean (swap_delayed).
rule "epoch swap"
  swap_pending & (half[1 - current_tag].state = H_CLEAN | PLANTED_BUG = 2)
==>
var old: tag_t;
begin
  if readout.state != R_IDLE then error "swap while a readout is running"; end;
  old := current_tag;
  half[old].state := H_DRAIN;
  current_tag     := 1 - old;
  current_epoch   := current_epoch + 1;
  half[current_tag].state := H_ACTIVE;
  half[current_tag].epoch := current_epoch;
  swap_pending    := false;
  readout.state   := R_WAIT;
  readout.tag     := old;
  readout.epoch   := current_epoch - 1;
end;

-- ============================================================================
-- Readout
-- ============================================================================

rule "readout starts on quiescence"
  readout.state = R_WAIT & quiescent(readout.tag)
==>
begin
  half[readout.tag].state := H_READ;
  readout.bank       := 0;
  readout.addr       := 0;
  readout.incomplete := false;
  readout.lists_sent := false;
  if PLANTED_BUG = 3 then
    readout.state := R_ISSUE;
  else
    readout.state := R_TRACKER;
  end;
end;

-- A cut list stands for a deadline reached before the last TRACKER record.
-- The lists are cleared in the same step, after they have been read.
ruleset cut: boolean do
  rule "readout reads and clears the tracker lists"
    readout.state = R_TRACKER & (!readout.incomplete | cut)
  ==>
  begin
    if holds_tag(tracker_fifo, readout.tag) then error "tracker list read with events pending"; end;
    if readout.incomplete then error "tracker lists lost to a cut in the bank sweep"; end;
    if !cut & heap_size[readout.tag] != expected_trk[readout.epoch] then
      error "tracker list differs from the packets of its epoch";
    end;
    readout.lists_sent := !cut;
    if cut then readout.incomplete := true; end;
    heap_size[readout.tag] := 0;
    if PLANTED_BUG = 3 then
      readout.state := R_FINISH;
    else
      readout.state := R_ISSUE;
    end;
  end;
end;

-- Clear-only words stand for the deadline sweep of an epoch that the host
-- did not read in time. Once cut, a readout stays clear-only.
ruleset clear_only: boolean do
  rule "readout issues a word"
    readout.state = R_ISSUE & !ro_request.valid & (!readout.incomplete | clear_only)
  ==>
  begin
    ro_request.valid := true;
    ro_request.bank  := readout.bank;
    ro_request.addr  := readout.addr;
    ro_request.clear_only := clear_only;
    if clear_only then readout.incomplete := true; end;
    readout.state := R_RESPONSE;
  end;
end;

rule "readout takes a response"
  ro_response.valid
==>
begin
  if readout.state != R_RESPONSE then error "readout data arrives unexpected"; end;
  if !isundefined(ro_response.data) then
    if ro_response.data != expected[readout.epoch][readout.bank][readout.addr] then
      error "readout word differs from the packets of its epoch";
    end;
  end;
  ro_response.valid := false;
  undefine ro_response.data;
  if readout.addr < ADDRS - 1 then
    readout.addr  := readout.addr + 1;
    readout.state := R_ISSUE;
  elsif readout.bank < BANKS - 1 then
    readout.bank  := readout.bank + 1;
    readout.addr  := 0;
    readout.state := R_ISSUE;
  else
    undefine readout.bank;
    undefine readout.addr;
    if PLANTED_BUG = 3 then
      readout.state := R_TRACKER;
    else
      readout.state := R_FINISH;
    end;
  end;
end;

rule "readout finishes"
  readout.state = R_FINISH
==>
begin
  if heap_size[readout.tag] != 0 then error "half made clean with its lists not cleared"; end;
  if read_out[readout.epoch] then error "epoch read out twice"; end;
  if readout.epoch < last_read then error "epochs read out of order"; end;
  read_out[readout.epoch] := true;
  last_read := readout.epoch;
  half[readout.tag].state  := H_CLEAN;
  undefine half[readout.tag].epoch;
  readout_idle();
end;

-- ============================================================================
-- Core reset and init clear
-- ============================================================================

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for l: lane_t do
    if lane[l].state = L_LOOKUP then packets_left := packets_left + 1; end;
    lane_idle(l);
  end;
  for b: bank_t do queue_empty(engine[b]); end;
  queue_empty(tracker_fifo);
  for t: tag_t do
    heap_size[t]   := 0;
    pkt_balance[t] := 0;
    rmw_balance[t] := 0;
    trk_balance[t] := 0;
    half[t].state  := H_DIRTY;
    undefine half[t].epoch;
  end;
  -- SRAM contents survive a core reset, so mark them stale.
  for b: bank_t do for t: tag_t do for a: addr_t do
    memory[b][t][a] := STALE;
  end; end; end;
  current_tag   := 0;
  current_epoch := current_epoch + 1;
  swap_pending  := false;
  readout_idle();
  ro_request.valid := false;
  undefine ro_request.bank;
  undefine ro_request.addr;
  undefine ro_request.clear_only;
  ro_response.valid := false;
  undefine ro_response.data;
  init_done    := false;
  init_pointer := 0;
end;

rule "init clears a word"
  !init_done & init_pointer < BANKS*2*ADDRS
==>
begin
  memory[init_pointer / (2*ADDRS)][(init_pointer / ADDRS) % 2][init_pointer % ADDRS] := 0;
  init_pointer := init_pointer + 1;
end;

rule "init finishes"
  !init_done & init_pointer = BANKS*2*ADDRS
==>
begin
  half[0].state := H_ACTIVE;
  half[0].epoch := current_epoch;
  half[1].state := H_CLEAN;
  init_done     := true;
  init_pointer  := 0;
end;

-- ============================================================================
-- End of traffic
-- ============================================================================

function finished(): boolean;
begin
  for l: lane_t do
    if lane[l].state != L_IDLE then return false; end;
  end;
  for b: bank_t do
    if engine[b].count != 0 then return false; end;
  end;
  return packets_left = 0 & swaps_left = 0 & resets_left = 0 & !swap_pending
       & tracker_fifo.count = 0 & init_done & readout.state = R_IDLE;
end;

rule "traffic finished"
  finished()
==>
begin
end;

invariant "balances return to zero when traffic has finished"
  finished() -> (pkt_balance[0] = 0 & pkt_balance[1] = 0
               & rmw_balance[0] = 0 & rmw_balance[1] = 0
               & trk_balance[0] = 0 & trk_balance[1] = 0);

invariant "active half holds exactly the packets of its epoch when traffic has finished"
  finished() ->
    forall b: bank_t do forall a: addr_t do
      memory[b][current_tag][a] = expected[current_epoch][b][a]
    end end
    & heap_size[current_tag] = expected_trk[current_epoch];

invariant "new packets never land in the standby half"
  half[current_tag].state = H_ACTIVE | !init_done;

cover "swap waits for a dirty standby half"
  swap_pending & half[1 - current_tag].state != H_CLEAN;

cover "readout waits for an RMW after its packet is done"
  readout.state = R_WAIT & pkt_balance[readout.tag] = 0 & rmw_balance[readout.tag] > 0;

cover "old-epoch packet still in a lane after the swap"
  readout.state = R_WAIT & exists l: lane_t do lane[l].state = L_BUSY & lane[l].tag = readout.tag end;

cover "clear-only sweep after the lists were sent"
  readout.state = R_FINISH & readout.incomplete & readout.lists_sent;

cover "lists cut by the deadline"
  readout.state = R_ISSUE & !readout.lists_sent;

cover "lookup waits for the init clear"
  !init_done & exists l: lane_t do lane[l].state = L_LOOKUP end;
