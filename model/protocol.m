-- =============================================================================
-- protocol.m
-- Tag, walk and tracker message protocol
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Scope
-- -----------------------------------------------------------------------------

-- One slice with its ports and trackers, the context manager at message
-- level, firmware and the link layer. Data is counted in units, and a frame
-- moves one unit, so no frame crosses an element end.
--
-- Left out:
--   element errors (BAD_ELEMENT, CHAIN_LIMIT, FETCH_RESP), chain elements
--   frame lengths, bursts and host write errors
--   other slices, and frames on a port the tag is not bound to
--   frames of an I/O after its port has taken the abort
--   register port timing, logs and interrupts
--
-- Decisions where the documents are silent:
--   every channel is a queue, and a side may serve its channels in any order
--   the walk's last element serves the frame that sent it in the fill cycle
--   a frame whose tag has a walk in flight waits for it, then looks up again
--   OFFSET goes to the frame the walk was for, TAG_STATE to every waiting
--   frame of the tag
--   next passes only a frame that starts at next, and is the end once the
--   count is zero
--   replacement takes the least recently used candidate
--   a walk taken while its tag aborts gets TAG_STATE
--   an outbound request stops at its first failing unit
--   a TAG_STATE response frees the tag's entries on the port
--   firmware ends a tag only after the drive's last frame, and the drive's
--   inbound data is a prefix of the list
--   deadlock: under hold, firmware and the link stop, and a state in which
--   nothing can fire while a frame, request or command is unfinished is
--   reported by the checker

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  TAG_COUNT     : 2;
  PORT_COUNT    : 2;
  ENTRY_COUNT   : 2;
  SLOT_COUNT    : 2;
  ELEMENT_COUNT : 2;
  ELEMENT_UNITS : 1;
  UNIT_COUNT    : ELEMENT_COUNT * ELEMENT_UNITS;
  GEN_COUNT     : 2;
  QUEUE_DEPTH   : 1;
  INBOUND       : true;
  OUTBOUND      : false;
  ABORTS        : true;
  RESTARTS      : true;

-- -----------------------------------------------------------------------------
-- Rule choices
-- -----------------------------------------------------------------------------

-- Each switch is a rule of the specification. False gives the rule as the
-- documents first stated it, which the checker shows to fail.

  END_SERVES_WALKS    : true;   -- end leaves walks running
  DROP_WITH_ERROR     : true;   -- a dropped walk ends in TAG_STATE
  ACK_AFTER_WALK      : true;   -- acknowledge after the last response
  ACK_PER_COMMAND     : true;   -- context cleared at the last acknowledge
  WRITE_BEFORE_LAST   : true;   -- write-back before the last response
  HOLEY_REPLACED      : true;   -- out-of-order current element replaceable
  REPLACE_ONE_WAITING : true;   -- false: both slots must wait
  ACK_AFTER_REQUESTS  : true;   -- acknowledge after requests are taken
  BEHIND_ON_RESPONSE  : true;   -- forward walk puts current behind at once
  FINISHED_STAYS      : true;   -- finished current element kept to retire
  LIMIT_PER_PORT      : true;   -- reorder limit counts every tag of a port

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  tag_t    : scalarset(TAG_COUNT);
  port_t   : scalarset(PORT_COUNT);
  entry_t  : scalarset(ENTRY_COUNT);
  slot_t   : scalarset(SLOT_COUNT);
  gen_t    : 0..GEN_COUNT-1;
  unit_t   : 0..UNIT_COUNT-1;
  offset_t : 0..UNIT_COUNT;
  index_t  : 0..ELEMENT_COUNT;
  count_t  : 0..ELEMENT_UNITS;
  age_t    : 0..ENTRY_COUNT-1;
  depth_t  : 0..QUEUE_DEPTH;
  place_t  : 0..QUEUE_DEPTH-1;

  -- host address: the I/O whose buffer it is, and the unit inside it
  address_t : record
    io   : gen_t;
    unit : offset_t;
  end;

  pointer_t : record
    io    : gen_t;
    index : index_t;
  end;

  element_t : record
    start   : offset_t;
    limit   : offset_t;
    address : address_t;
  end;

  context_t : record
    element : element_t;
    last    : boolean;
    next    : pointer_t;
  end;

  cause_t : enum { CAUSE_NONE, CAUSE_TAG_STATE, CAUSE_OFFSET };

  request_t : record
    retire    : boolean;
    tag       : tag_t;
    gen       : gen_t;
    gen_known : boolean;
    port      : port_t;
    outbound  : boolean;
    offset    : offset_t;
    held      : boolean;
  end;

  response_t : record
    tag     : tag_t;
    gen     : gen_t;
    port    : port_t;
    element : element_t;
    current : boolean;
    last    : boolean;
    cause   : cause_t;
  end;

  command_t : record
    tag   : tag_t;
    port  : port_t;
    abort : boolean;
  end;

  -- context manager
  tag_state_t : record
    valid    : boolean;
    ending   : boolean;
    aborting : boolean;
    acked    : boolean;
    busy     : boolean;
    gen      : gen_t;
    port     : port_t;
    outbound : boolean;
    context  : context_t;
  end;

  phase_t : enum { PHASE_ERROR, PHASE_REFILL, PHASE_OLD, PHASE_FETCH, PHASE_WRITE };

  walk_t : record
    active  : boolean;
    dropped : boolean;
    phase   : phase_t;
    cause   : cause_t;
    gen     : gen_t;
    port    : port_t;
    offset  : offset_t;
    context : context_t;
  end;

  -- slice port
  slot_state_t : enum { SLOT_EMPTY, SLOT_WAITING, SLOT_WRITING };

  frame_t : record
    state : slot_state_t;
    tag   : tag_t;
    unit  : unit_t;
    io    : gen_t;
  end;

  entry_state_t : record
    valid     : boolean;
    tag       : tag_t;
    gen       : gen_t;
    element   : element_t;
    next      : offset_t;
    remaining : count_t;
    current   : boolean;
    age       : age_t;
  end;

  transfer_t : record
    active : boolean;
    tag    : tag_t;
    next   : offset_t;
    limit  : offset_t;
    io     : gen_t;
  end;

  port_state_t : record
    slot      : array [slot_t] of frame_t;
    entry     : array [entry_t] of entry_state_t;
    walking   : array [tag_t] of boolean;
    walk_unit : array [tag_t] of offset_t;
    ending    : array [tag_t] of boolean;
    aborting  : array [tag_t] of boolean;
    transfer  : transfer_t;
  end;

  -- what the link layer and host memory see of each I/O
  unit_state_t : enum { UNIT_UNSENT, UNIT_HELD, UNIT_PLACED, UNIT_FAILED };

  io_t : record
    open    : boolean;
    aborted : boolean;
    dead    : boolean;
    unit    : array [unit_t] of unit_state_t;
    lost    : array [unit_t] of boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  tags          : array [tag_t] of tag_state_t;
  walks         : array [tag_t] of walk_t;
  response_busy : boolean;
  response_tag  : tag_t;

  request_queue  : array [place_t] of request_t;
  request_count  : depth_t;
  response_queue : array [place_t] of response_t;
  response_count : depth_t;
  command_queue  : array [place_t] of command_t;
  command_count  : depth_t;
  ack_queue      : array [place_t] of command_t;
  ack_count      : depth_t;

  ports : array [port_t] of port_state_t;
  ios   : array [tag_t] of io_t;
  hold  : boolean;

-- -----------------------------------------------------------------------------
-- Queues
-- -----------------------------------------------------------------------------

procedure push_request(message: request_t);
begin
  request_queue[request_count] := message;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i: place_t do
    if i < QUEUE_DEPTH - 1 then
      request_queue[i] := request_queue[i + 1];
    end;
  end;
  undefine request_queue[QUEUE_DEPTH - 1];
  request_count := request_count - 1;
end;

procedure push_response(message: response_t);
begin
  response_queue[response_count] := message;
  response_count := response_count + 1;
end;

procedure pop_response();
begin
  for i: place_t do
    if i < QUEUE_DEPTH - 1 then
      response_queue[i] := response_queue[i + 1];
    end;
  end;
  undefine response_queue[QUEUE_DEPTH - 1];
  response_count := response_count - 1;
end;

procedure push_command(message: command_t);
begin
  command_queue[command_count] := message;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i: place_t do
    if i < QUEUE_DEPTH - 1 then
      command_queue[i] := command_queue[i + 1];
    end;
  end;
  undefine command_queue[QUEUE_DEPTH - 1];
  command_count := command_count - 1;
end;

procedure push_ack(message: command_t);
begin
  ack_queue[ack_count] := message;
  ack_count := ack_count + 1;
end;

procedure pop_ack();
begin
  for i: place_t do
    if i < QUEUE_DEPTH - 1 then
      ack_queue[i] := ack_queue[i + 1];
    end;
  end;
  undefine ack_queue[QUEUE_DEPTH - 1];
  ack_count := ack_count - 1;
end;

-- -----------------------------------------------------------------------------
-- Tracker entries
-- -----------------------------------------------------------------------------

function entry_count(p: port_t): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: entry_t do
    if ports[p].entry[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function covers(p: port_t; e: entry_t; t: tag_t; u: offset_t): boolean;
begin
  return ports[p].entry[e].valid
       & ports[p].entry[e].tag = t
       & ports[p].entry[e].element.start <= u
       & u < ports[p].entry[e].element.limit;
end;

function hits(p: port_t; t: tag_t; u: offset_t): boolean;
begin
  return exists e: entry_t do covers(p, e, t, u) end;
end;

procedure remove_entry(p: port_t; e: entry_t);
var age: age_t;
begin
  age := ports[p].entry[e].age;
  for f: entry_t do
    if ports[p].entry[f].valid & ports[p].entry[f].age > age then
      ports[p].entry[f].age := ports[p].entry[f].age - 1;
    end;
  end;
  undefine ports[p].entry[e];
  ports[p].entry[e].valid := false;
end;

procedure touch_entry(p: port_t; e: entry_t);
var age: age_t;
begin
  age := ports[p].entry[e].age;
  for f: entry_t do
    if ports[p].entry[f].valid & ports[p].entry[f].age > age then
      ports[p].entry[f].age := ports[p].entry[f].age - 1;
    end;
  end;
  ports[p].entry[e].age := entry_count(p) - 1;
end;

procedure remove_tag_entries(p: port_t; t: tag_t);
begin
  for e: entry_t do
    if ports[p].entry[e].valid & ports[p].entry[e].tag = t then
      remove_entry(p, e);
    end;
  end;
end;

-- in-order progress: every unit below next moved, none above
function in_order(p: port_t; e: entry_t): boolean;
var size: offset_t;
begin
  size := ports[p].entry[e].element.limit - ports[p].entry[e].element.start;
  return ports[p].entry[e].next - ports[p].entry[e].element.start
       = size - ports[p].entry[e].remaining;
end;

-- second replacement rule: refillable current element
function retire_candidate(p: port_t; e: entry_t): boolean;
begin
  return ports[p].entry[e].valid
       & ports[p].entry[e].current
       & !ports[p].walking[ports[p].entry[e].tag]
       & in_order(p, e);
end;

-- A current element with bytes moved out of order can't be retired, because
-- the context holds no map of them. It is given up like an element behind.
function holey(p: port_t; e: entry_t): boolean;
begin
  return HOLEY_REPLACED
       & ports[p].entry[e].valid
       & ports[p].entry[e].current
       & !ports[p].walking[ports[p].entry[e].tag]
       & !in_order(p, e);
end;

-- An answer of tag t's forward walk puts t's current element behind the
-- walk position at once, and a finished one is freed.
function behind(p: port_t; e: entry_t; t: tag_t): boolean;
begin
  return BEHIND_ON_RESPONSE & ports[p].entry[e].valid & ports[p].entry[e].tag = t;
end;

function free_for(p: port_t; e: entry_t; t: tag_t): boolean;
begin
  return !ports[p].entry[e].valid
       | (behind(p, e, t) & ports[p].entry[e].remaining = 0);
end;

-- third replacement rule: element behind its tag's walk position
function replace_candidate(p: port_t; e: entry_t; t: tag_t): boolean;
begin
  return ports[p].entry[e].valid
       & (!ports[p].entry[e].current | behind(p, e, t) | holey(p, e));
end;

-- least recently used candidate of the third rule
function replace_choice(p: port_t; t: tag_t): entry_t;
var chosen: entry_t;
    found: boolean;
begin
  found := false;
  for age: age_t do
    for e: entry_t do
      if !found & replace_candidate(p, e, t) & ports[p].entry[e].age = age then
        chosen := e;
        found := true;
      end;
    end;
  end;
  return chosen;
end;

function slot_waits(p: port_t; s: slot_t): boolean;
begin
  return ports[p].slot[s].state = SLOT_WAITING
       & !hits(p, ports[p].slot[s].tag, ports[p].slot[s].unit);
end;

function transfer_waits(p: port_t): boolean;
begin
  return ports[p].transfer.active
       & !hits(p, ports[p].transfer.tag, ports[p].transfer.next);
end;

-- every frame or request of the port waits for an entry
function port_stalled(p: port_t): boolean;
begin
  if REPLACE_ONE_WAITING then
    return (forall s: slot_t do
              ports[p].slot[s].state = SLOT_EMPTY | slot_waits(p, s)
            end)
         & (!ports[p].transfer.active | transfer_waits(p));
  else
    return forall s: slot_t do slot_waits(p, s) end;
  end;
end;

-- room for an element of tag t: 0 none yet, 1 free entry, 2 retire a
-- current element, 3 replace
function room_rule(p: port_t; t: tag_t): 0..3;
begin
  if exists e: entry_t do free_for(p, e, t) end then
    return 1;
  end;
  if exists e: entry_t do retire_candidate(p, e) end then
    if request_count < QUEUE_DEPTH then
      return 2;
    end;
    return 0;
  end;
  if port_stalled(p)
   & exists e: entry_t do replace_candidate(p, e, t) end then
    if !holey(p, replace_choice(p, t)) | request_count < QUEUE_DEPTH then
      return 3;
    end;
  end;
  return 0;
end;

-- -----------------------------------------------------------------------------
-- Checks
-- -----------------------------------------------------------------------------

-- unit u of frame generation io moves through entry e
procedure place_unit(t: tag_t; io: gen_t; u: unit_t; p: port_t; e: entry_t);
var address: address_t;
begin
  address := ports[p].entry[e].element.address;
  address.unit := address.unit + u - ports[p].entry[e].element.start;
  assert tags[t].valid & tags[t].gen = io "frame placed outside its I/O";
  assert address.io = io & address.unit = u "frame placed at a wrong address";
  assert ios[t].unit[u] = UNIT_HELD "frame placed twice";
  ios[t].unit[u] := UNIT_PLACED;
end;

procedure fail_unit(t: tag_t; u: unit_t);
begin
  assert ios[t].lost[u] | ios[t].aborted "error for a frame in range";
  assert ios[t].unit[u] = UNIT_HELD "error for a frame not held";
  ios[t].unit[u] := UNIT_FAILED;
end;

-- Reorder limit: elements from the oldest unfinished frame of a tag to its
-- newest accepted one. Units the drive will no longer send, and units of a
-- tag that its port has seen fail with TAG_STATE, don't count.
function unfinished(t: tag_t; u: unit_t): boolean;
begin
  return !ios[t].dead
       & (ios[t].unit[u] = UNIT_HELD
          | (ios[t].unit[u] = UNIT_UNSENT & ios[t].open));
end;

function accepted(t: tag_t; u: unit_t): boolean;
begin
  return ios[t].unit[u] = UNIT_HELD | ios[t].unit[u] = UNIT_PLACED;
end;

function tag_span(t: tag_t): 0..ELEMENT_COUNT;
var low: offset_t;
    high: offset_t;
    found: boolean;
begin
  low := UNIT_COUNT;
  for u: unit_t do
    if low = UNIT_COUNT & unfinished(t, u) then
      low := u;
    end;
  end;
  found := false;
  high := 0;
  for u: unit_t do
    if accepted(t, u) then
      high := u;
      found := true;
    end;
  end;
  if !found | high < low then
    return 0;
  end;
  return high / ELEMENT_UNITS - low / ELEMENT_UNITS + 1;
end;

function port_span(p: port_t): 0..ELEMENT_COUNT * TAG_COUNT;
var span: 0..ELEMENT_COUNT * TAG_COUNT;
begin
  span := 0;
  for t: tag_t do
    if tags[t].valid & tags[t].port = p then
      span := span + tag_span(t);
    end;
  end;
  return span;
end;

function drained(): boolean;
begin
  return (forall p: port_t do
            (forall s: slot_t do ports[p].slot[s].state = SLOT_EMPTY end)
          & !ports[p].transfer.active
          end)
       & (forall t: tag_t do !tags[t].ending & !tags[t].aborting end);
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for t: tag_t do
    undefine tags[t];
    tags[t].valid := false;
    tags[t].ending := false;
    tags[t].aborting := false;
    tags[t].acked := false;
    tags[t].busy := false;
    tags[t].gen := 0;
    undefine walks[t];
    walks[t].active := false;
    undefine ios[t];
    ios[t].open := false;
  end;
  response_busy := false;
  undefine response_tag;
  undefine request_queue;
  request_count := 0;
  undefine response_queue;
  response_count := 0;
  undefine command_queue;
  command_count := 0;
  undefine ack_queue;
  ack_count := 0;
  for p: port_t do
    for s: slot_t do
      undefine ports[p].slot[s];
      ports[p].slot[s].state := SLOT_EMPTY;
    end;
    for e: entry_t do
      undefine ports[p].entry[e];
      ports[p].entry[e].valid := false;
    end;
    for t: tag_t do
      ports[p].walking[t] := false;
      undefine ports[p].walk_unit[t];
      ports[p].ending[t] := false;
      ports[p].aborting[t] := false;
    end;
    undefine ports[p].transfer;
    ports[p].transfer.active := false;
  end;
  hold := false;
end;

-- -----------------------------------------------------------------------------
-- Firmware
-- -----------------------------------------------------------------------------

ruleset t: tag_t; p: port_t; outbound: boolean do
  rule "start"
    !hold
    & !tags[t].valid & !tags[t].ending
    & (RESTARTS | tags[t].gen = 0)
    & (outbound -> OUTBOUND) & (!outbound -> INBOUND)
  ==>
  var gen: gen_t;
  begin
    -- the previous I/O must be acknowledged everywhere
    for q: port_t do
      assert !ports[q].ending[t] & !ports[q].aborting[t] "tag restarted before its acknowledge";
    end;
    for i: place_t do
      if i < command_count then
        assert command_queue[i].tag != t "tag restarted with a command queued";
      end;
      if i < ack_count then
        assert ack_queue[i].tag != t "tag restarted with an acknowledge queued";
      end;
    end;

    gen := (tags[t].gen + 1) % GEN_COUNT;
    tags[t].valid := true;
    tags[t].gen := gen;
    tags[t].port := p;
    tags[t].outbound := outbound;
    tags[t].context.element.start := 0;
    tags[t].context.element.limit := ELEMENT_UNITS;
    tags[t].context.element.address.io := gen;
    tags[t].context.element.address.unit := 0;
    tags[t].context.last := ELEMENT_COUNT = 1;
    tags[t].context.next.io := gen;
    tags[t].context.next.index := 1;

    ios[t].open := true;
    ios[t].aborted := false;
    ios[t].dead := false;
    for u: unit_t do
      ios[t].unit[u] := UNIT_UNSENT;
      ios[t].lost[u] := false;
    end;
  end;
end;

-- Firmware ends a tag once the drive has sent its last frame.
ruleset t: tag_t do
  rule "end"
    !hold & tags[t].valid & !tags[t].ending & !ios[t].open
    & command_count < QUEUE_DEPTH
  ==>
  var command: command_t;
  begin
    tags[t].ending := true;
    command.tag := t;
    command.port := tags[t].port;
    command.abort := false;
    push_command(command);
    if walks[t].active & !END_SERVES_WALKS then
      walks[t].dropped := true;
    end;
  end;

  rule "abort"
    ABORTS & !hold & tags[t].valid & !tags[t].aborting
    & command_count < QUEUE_DEPTH
  ==>
  var command: command_t;
  begin
    tags[t].aborting := true;
    ios[t].aborted := true;
    command.tag := t;
    command.port := tags[t].port;
    command.abort := true;
    push_command(command);
    if walks[t].active then
      walks[t].dropped := true;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Link layer
-- -----------------------------------------------------------------------------

-- frames of an open I/O at any unit not yet sent
ruleset t: tag_t; u: unit_t; s: slot_t do
  rule "frame"
    !hold & ios[t].open & !tags[t].outbound
    & ios[t].unit[u] = UNIT_UNSENT
    & ports[tags[t].port].slot[s].state = SLOT_EMPTY
  ==>
  begin
    ports[tags[t].port].slot[s].state := SLOT_WAITING;
    ports[tags[t].port].slot[s].tag := t;
    ports[tags[t].port].slot[s].unit := u;
    ports[tags[t].port].slot[s].io := tags[t].gen;
    ios[t].unit[u] := UNIT_HELD;
  end;
end;

-- a transfer request for units first to limit - 1
ruleset t: tag_t; first: unit_t; limit: offset_t do
  rule "transfer request"
    !hold & ios[t].open & tags[t].outbound
    & first < limit
    & !ports[tags[t].port].transfer.active
    & forall u: unit_t do
        (first <= u & u < limit) -> ios[t].unit[u] = UNIT_UNSENT
      end
  ==>
  begin
    ports[tags[t].port].transfer.active := true;
    ports[tags[t].port].transfer.tag := t;
    ports[tags[t].port].transfer.next := first;
    ports[tags[t].port].transfer.limit := limit;
    ports[tags[t].port].transfer.io := tags[t].gen;
    for u: unit_t do
      if first <= u & u < limit then
        ios[t].unit[u] := UNIT_HELD;
      end;
    end;
  end;
end;

-- The drive's last frame: inbound data is a prefix of the list.
ruleset t: tag_t do
  rule "link done"
    !hold & ios[t].open
    & (tags[t].outbound
       | forall u: unit_t do
           (u > 0 & ios[t].unit[u] != UNIT_UNSENT) -> ios[t].unit[u - 1] != UNIT_UNSENT
         end)
  ==>
  begin
    ios[t].open := false;
  end;
end;

-- Hold stops firmware and the link. Every accepted frame and request and
-- every command must then finish, or the checker reports a deadlock.
rule "hold"
  !hold
==>
begin
  hold := true;
end;

rule "release"
  hold & drained()
==>
begin
  hold := false;
end;

-- -----------------------------------------------------------------------------
-- Context manager
-- -----------------------------------------------------------------------------

function bad_walk(r: request_t): boolean;
begin
  return !tags[r.tag].valid
       | tags[r.tag].port != r.port
       | tags[r.tag].outbound != r.outbound
       | (r.gen_known & r.gen != tags[r.tag].gen)
       | tags[r.tag].aborting;
end;

rule "take request"
  request_count > 0
  & (request_queue[0].retire | !tags[request_queue[0].tag].busy)
==>
var r: request_t;
    t: tag_t;
    size: offset_t;
begin
  r := request_queue[0];
  t := r.tag;
  pop_request();

  -- retire: the replaced current element's in-order progress
  if r.retire then
    if tags[t].valid & tags[t].gen = r.gen & !tags[t].aborting then
      assert !tags[t].busy "retire of a live tag ignored while busy";
      assert tags[t].context.element.start <= r.offset
           & r.offset <= tags[t].context.element.limit "retire outside the current element";
    end;
    if tags[t].valid & tags[t].gen = r.gen & !tags[t].busy
     & tags[t].context.element.start <= r.offset
     & r.offset <= tags[t].context.element.limit then
      for u: unit_t do
        if tags[t].context.element.start <= u & u < r.offset then
          assert ios[t].aborted | ios[t].unit[u] = UNIT_PLACED | ios[t].lost[u]
                 "retire passes a unit not moved";
        end;
      end;
      size := r.offset - tags[t].context.element.start;
      tags[t].context.element.address.unit := tags[t].context.element.address.unit + size;
      tags[t].context.element.start := r.offset;
    end;
    return;
  end;

  -- walk
  assert !walks[t].active "two walks of one tag";
  tags[t].busy := true;
  walks[t].active := true;
  walks[t].dropped := false;
  walks[t].gen := tags[t].gen;
  walks[t].port := r.port;
  walks[t].offset := r.offset;
  walks[t].cause := CAUSE_NONE;
  undefine walks[t].context;
  if bad_walk(r) then
    walks[t].phase := PHASE_ERROR;
    walks[t].cause := CAUSE_TAG_STATE;
  elsif r.offset < tags[t].context.element.start then
    walks[t].phase := PHASE_ERROR;
    walks[t].cause := CAUSE_OFFSET;
  elsif r.offset < tags[t].context.element.limit then
    walks[t].phase := PHASE_REFILL;
    walks[t].context := tags[t].context;
  elsif tags[t].context.last then
    walks[t].phase := PHASE_ERROR;
    walks[t].cause := CAUSE_OFFSET;
  elsif !r.held & tags[t].context.element.start < tags[t].context.element.limit then
    walks[t].phase := PHASE_OLD;
    walks[t].context := tags[t].context;
  else
    walks[t].phase := PHASE_FETCH;
    walks[t].context := tags[t].context;
  end;
end;

procedure finish_walk(t: tag_t);
begin
  tags[t].busy := false;
  undefine walks[t];
  walks[t].active := false;
end;

function may_respond(t: tag_t): boolean;
begin
  return response_count < QUEUE_DEPTH & (!response_busy | response_tag = t);
end;

ruleset t: tag_t do
  rule "walk step"
    walks[t].active
    & (walks[t].phase = PHASE_WRITE
       | (walks[t].dropped & !DROP_WITH_ERROR)
       | may_respond(t))
  ==>
  var r: response_t;
      element: element_t;
  begin
    -- write-back after the last response
    if walks[t].phase = PHASE_WRITE then
      if !walks[t].dropped then
        assert tags[t].valid & tags[t].gen = walks[t].gen "write-back to another I/O";
        tags[t].context := walks[t].context;
      end;
      finish_walk(t);
      return;
    end;

    -- dropped by end or abort
    if walks[t].dropped then
      if DROP_WITH_ERROR then
        r.tag := t;
        r.gen := walks[t].gen;
        r.port := walks[t].port;
        undefine r.element;
        r.current := false;
        r.last := true;
        r.cause := CAUSE_TAG_STATE;
        push_response(r);
      end;
      if response_busy & response_tag = t then
        response_busy := false;
        undefine response_tag;
      end;
      finish_walk(t);
      return;
    end;

    r.tag := t;
    r.gen := walks[t].gen;
    r.port := walks[t].port;
    r.cause := CAUSE_NONE;
    r.current := false;
    r.last := false;
    undefine r.element;

    switch walks[t].phase
    case PHASE_ERROR:
      r.cause := walks[t].cause;
      r.last := true;
    case PHASE_REFILL:
      r.element := walks[t].context.element;
      r.current := true;
      r.last := true;
      assert ios[t].aborted | ios[t].unit[r.element.start] != UNIT_PLACED "refill returns a unit already moved";
    case PHASE_OLD:
      r.element := walks[t].context.element;
      walks[t].phase := PHASE_FETCH;
      assert ios[t].aborted | ios[t].unit[r.element.start] != UNIT_PLACED "refill returns a unit already moved";
    case PHASE_FETCH:
      -- element read through the fetcher
      assert !walks[t].context.last "walk past the last element";
      element.start := walks[t].context.element.limit;
      element.limit := element.start + ELEMENT_UNITS;
      element.address.io := walks[t].context.next.io;
      element.address.unit := walks[t].context.next.index * ELEMENT_UNITS;
      walks[t].context.element := element;
      walks[t].context.last := walks[t].context.next.index = ELEMENT_COUNT - 1;
      walks[t].context.next.index := walks[t].context.next.index + 1;
      r.element := element;
      if walks[t].offset < element.limit then
        r.current := true;
        r.last := true;
        walks[t].phase := PHASE_WRITE;
      end;
    end;

    -- a served element belongs to the walk's own I/O
    if r.cause = CAUSE_NONE then
      assert r.element.address.io = walks[t].gen
           & r.element.address.unit = r.element.start "element of another I/O served";
    end;

    push_response(r);
    response_busy := !r.last;
    if r.last then
      undefine response_tag;
    else
      response_tag := t;
    end;

    if r.last & walks[t].phase = PHASE_WRITE & WRITE_BEFORE_LAST then
      tags[t].context := walks[t].context;
      finish_walk(t);
    elsif r.last & walks[t].phase != PHASE_WRITE then
      finish_walk(t);
    end;
  end;
end;

-- The bound port has finished the tag.
rule "take acknowledge"
  ack_count > 0
==>
var a: command_t;
    t: tag_t;
begin
  a := ack_queue[0];
  t := a.tag;
  pop_ack();
  assert tags[t].valid & (tags[t].ending | tags[t].aborting) "acknowledge not expected";
  -- an abort that followed an end leaves one acknowledge to come
  if ACK_PER_COMMAND & tags[t].ending & tags[t].aborting & !tags[t].acked then
    tags[t].acked := true;
    return;
  end;

  -- context cleared once every accepted frame has finished
  for u: unit_t do
    assert ios[t].unit[u] != UNIT_HELD "acknowledge before a frame finished";
  end;
  for p: port_t do
    for s: slot_t do
      assert ports[p].slot[s].state = SLOT_EMPTY | ports[p].slot[s].tag != t
             "acknowledge before a write response";
    end;
    assert !(ports[p].transfer.active & ports[p].transfer.tag = t)
           "acknowledge before the transfer request finished";
  end;
  tags[t].valid := false;
  tags[t].ending := false;
  tags[t].aborting := false;
  tags[t].acked := false;
  undefine tags[t].context;
  undefine tags[t].port;
  undefine tags[t].outbound;
  if walks[t].active then
    walks[t].dropped := true;
  end;
  undefine ios[t];
  ios[t].open := false;
end;

-- -----------------------------------------------------------------------------
-- Slice port
-- -----------------------------------------------------------------------------

-- a unit moves through entry e
procedure move_unit(p: port_t; e: entry_t; u: unit_t);
begin
  if ports[p].entry[e].next = u then
    ports[p].entry[e].next := u + 1;
  end;
  ports[p].entry[e].remaining := ports[p].entry[e].remaining - 1;
  if ports[p].entry[e].remaining = 0 then
    ports[p].entry[e].next := ports[p].entry[e].element.limit;
  end;

  -- A finished current element stays until it is retired, so that the
  -- context learns that its bytes are gone.
  if ports[p].entry[e].remaining = 0
   & !(FINISHED_STAYS & ports[p].entry[e].current) then
    remove_entry(p, e);
  else
    touch_entry(p, e);
  end;
end;

procedure serve_frame(p: port_t; s: slot_t; e: entry_t);
var u: unit_t;
begin
  u := ports[p].slot[s].unit;
  place_unit(ports[p].slot[s].tag, ports[p].slot[s].io, u, p, e);
  ports[p].slot[s].state := SLOT_WRITING;
  move_unit(p, e, u);
end;

procedure serve_transfer(p: port_t; e: entry_t);
var u: unit_t;
begin
  u := ports[p].transfer.next;
  place_unit(ports[p].transfer.tag, ports[p].transfer.io, u, p, e);
  move_unit(p, e, u);
  if u + 1 = ports[p].transfer.limit then
    undefine ports[p].transfer;
    ports[p].transfer.active := false;
  else
    ports[p].transfer.next := u + 1;
  end;
end;

procedure send_walk(p: port_t; t: tag_t; u: unit_t; outbound: boolean);
var r: request_t;
begin
  r.retire := false;
  r.tag := t;
  r.port := p;
  r.outbound := outbound;
  r.offset := u;
  r.gen_known := false;
  r.held := false;
  undefine r.gen;
  for e: entry_t do
    if ports[p].entry[e].valid & ports[p].entry[e].tag = t then
      r.gen_known := true;
      r.gen := ports[p].entry[e].gen;
      if ports[p].entry[e].current then
        r.held := true;
      end;
    end;
  end;
  push_request(r);
  ports[p].walking[t] := true;
  ports[p].walk_unit[t] := u;
end;

ruleset p: port_t; s: slot_t do
  rule "frame lookup"
    ports[p].slot[s].state = SLOT_WAITING
    & (ports[p].aborting[ports[p].slot[s].tag]
       | hits(p, ports[p].slot[s].tag, ports[p].slot[s].unit)
       | (!ports[p].walking[ports[p].slot[s].tag] & request_count < QUEUE_DEPTH))
  ==>
  var t: tag_t;
      u: unit_t;
  begin
    t := ports[p].slot[s].tag;
    u := ports[p].slot[s].unit;

    -- discarded by abort
    if ports[p].aborting[t] then
      fail_unit(t, u);
      undefine ports[p].slot[s];
      ports[p].slot[s].state := SLOT_EMPTY;
      return;
    end;

    for e: entry_t do
      if covers(p, e, t, u) then
        serve_frame(p, s, e);
        return;
      end;
    end;

    send_walk(p, t, u, false);
  end;

  rule "write response"
    ports[p].slot[s].state = SLOT_WRITING
  ==>
  begin
    undefine ports[p].slot[s];
    ports[p].slot[s].state := SLOT_EMPTY;
  end;
end;

-- outbound: one unit moves per step
ruleset p: port_t do
  rule "transfer step"
    ports[p].transfer.active
    & (hits(p, ports[p].transfer.tag, ports[p].transfer.next)
       | (!ports[p].walking[ports[p].transfer.tag] & request_count < QUEUE_DEPTH))
  ==>
  begin
    for e: entry_t do
      if covers(p, e, ports[p].transfer.tag, ports[p].transfer.next) then
        serve_transfer(p, e);
        return;
      end;
    end;
    send_walk(p, ports[p].transfer.tag, ports[p].transfer.next, true);
  end;
end;

-- The request stops at its first failing unit, and the rest of it is not
-- sent.
procedure end_transfer_with_error(p: port_t);
var t: tag_t;
begin
  t := ports[p].transfer.tag;
  fail_unit(t, ports[p].transfer.next);
  for u: unit_t do
    if ports[p].transfer.next < u & u < ports[p].transfer.limit then
      ios[t].unit[u] := UNIT_FAILED;
    end;
  end;
  undefine ports[p].transfer;
  ports[p].transfer.active := false;
end;

function response_ready(): boolean;
var r: response_t;
begin
  if response_count = 0 then
    return false;
  end;
  r := response_queue[0];
  if !ports[r.port].walking[r.tag] | ports[r.port].aborting[r.tag] | r.cause != CAUSE_NONE then
    return true;
  end;
  return room_rule(r.port, r.tag) != 0;
end;

rule "element response"
  response_ready()
==>
var r: response_t;
    p: port_t;
    t: tag_t;
    rule_number: 0..3;
    chosen: entry_t;
    found: boolean;
    served: boolean;
    u: offset_t;
    request: request_t;
begin
  served := false;
  r := response_queue[0];
  p := r.port;
  t := r.tag;
  assert ports[p].walking[t] "element response without a walk";

  -- aborting: drop it
  if ports[p].aborting[t] then
    pop_response();
    if r.last then
      ports[p].walking[t] := false;
      undefine ports[p].walk_unit[t];
    end;
    return;
  end;

  -- error ends the walk for the unit it was sent for
  if r.cause != CAUSE_NONE then
    pop_response();
    assert r.last "error response not last";
    for s: slot_t do
      if ports[p].slot[s].state = SLOT_WAITING & ports[p].slot[s].tag = t
       & (r.cause = CAUSE_TAG_STATE | ports[p].slot[s].unit = ports[p].walk_unit[t]) then
        fail_unit(t, ports[p].slot[s].unit);
        undefine ports[p].slot[s];
        ports[p].slot[s].state := SLOT_EMPTY;
      end;
    end;
    if ports[p].transfer.active & ports[p].transfer.tag = t
     & (r.cause = CAUSE_TAG_STATE | ports[p].transfer.next = ports[p].walk_unit[t]) then
      end_transfer_with_error(p);
    end;

    -- the tag's elements on this port are of no further use
    if r.cause = CAUSE_TAG_STATE then
      ios[t].dead := true;
      remove_tag_entries(p, t);
    end;
    ports[p].walking[t] := false;
    undefine ports[p].walk_unit[t];
    return;
  end;

  -- no element is held twice
  for e: entry_t do
    if ports[p].entry[e].valid & ports[p].entry[e].tag = t then
      assert !(ports[p].entry[e].element.start < r.element.limit
               & r.element.start < ports[p].entry[e].element.limit)
             "element held twice";
    end;
  end;

  if BEHIND_ON_RESPONSE then
    for e: entry_t do
      if behind(p, e, t) then
        ports[p].entry[e].current := false;
        if ports[p].entry[e].remaining = 0 then
          remove_entry(p, e);
        end;
      end;
    end;
  end;

  -- make room
  rule_number := room_rule(p, t);
  found := false;
  switch rule_number
  case 1:
    for e: entry_t do
      if !found & !ports[p].entry[e].valid then
        chosen := e;
        found := true;
      end;
    end;
  case 2:
    for age: age_t do
      for e: entry_t do
        if !found & retire_candidate(p, e) & ports[p].entry[e].age = age then
          chosen := e;
          found := true;
        end;
      end;
    end;
    request.retire := true;
    request.tag := ports[p].entry[chosen].tag;
    request.gen := ports[p].entry[chosen].gen;
    request.gen_known := true;
    request.port := p;
    request.outbound := false;
    request.offset := ports[p].entry[chosen].next;
    request.held := false;
    push_request(request);
    remove_entry(p, chosen);
  case 3:
    chosen := replace_choice(p, t);
    found := true;

    -- a current element is given up at its end
    if holey(p, chosen) then
      request.retire := true;
      request.tag := ports[p].entry[chosen].tag;
      request.gen := ports[p].entry[chosen].gen;
      request.gen_known := true;
      request.port := p;
      request.outbound := false;
      request.offset := ports[p].entry[chosen].element.limit;
      request.held := false;
      push_request(request);
    end;

    -- the units still to move are lost, which is allowed only beyond the
    -- reorder limit
    if exists u: unit_t do
         ports[p].entry[chosen].element.start <= u
       & u < ports[p].entry[chosen].element.limit
       & unfinished(ports[p].entry[chosen].tag, u)
       end then
      if LIMIT_PER_PORT then
        assert port_span(p) > ENTRY_COUNT "range given up within the reorder limit";
      else
        assert tag_span(ports[p].entry[chosen].tag) > ENTRY_COUNT "range given up within the reorder limit";
      end;
    end;
    for u: unit_t do
      if ports[p].entry[chosen].element.start <= u
       & u < ports[p].entry[chosen].element.limit
       & ios[ports[p].entry[chosen].tag].unit[u] != UNIT_PLACED then
        ios[ports[p].entry[chosen].tag].lost[u] := true;
      end;
    end;
    remove_entry(p, chosen);
  end;
  assert found "no entry chosen";

  -- the new current element puts the tag's others behind it
  if r.current then
    for e: entry_t do
      if ports[p].entry[e].valid & ports[p].entry[e].tag = t then
        ports[p].entry[e].current := false;
        if ports[p].entry[e].remaining = 0 then
          remove_entry(p, e);
        end;
      end;
    end;
  end;

  -- fill
  for e: entry_t do
    if !ports[p].entry[e].valid & e = chosen then
      ports[p].entry[e].valid := true;
      ports[p].entry[e].tag := t;
      ports[p].entry[e].gen := r.gen;
      ports[p].entry[e].element := r.element;
      ports[p].entry[e].next := r.element.start;
      ports[p].entry[e].remaining := r.element.limit - r.element.start;
      ports[p].entry[e].current := r.current;
      ports[p].entry[e].age := entry_count(p) - 1;
    end;
  end;

  pop_response();
  if !r.last then
    return;
  end;

  -- The walk's last element serves the frame that sent it in the fill
  -- cycle, so a later fill can't take the entry before the frame uses it.
  u := ports[p].walk_unit[t];
  ports[p].walking[t] := false;
  undefine ports[p].walk_unit[t];
  if covers(p, chosen, t, u) then
    for s: slot_t do
      if ports[p].slot[s].state = SLOT_WAITING & ports[p].slot[s].tag = t
       & ports[p].slot[s].unit = u & !served then
        serve_frame(p, s, chosen);
        served := true;
      end;
    end;
    if ports[p].transfer.active & ports[p].transfer.tag = t
     & ports[p].transfer.next = u & !served then
      serve_transfer(p, chosen);
    end;
  end;
end;

-- end or abort reaches the port
rule "take command"
  command_count > 0
==>
var c: command_t;
    p: port_t;
    t: tag_t;
begin
  c := command_queue[0];
  pop_command();
  p := c.port;
  t := c.tag;
  if c.abort then
    assert !ports[p].aborting[t] "second abort";
    ports[p].aborting[t] := true;
    ios[t].open := false;
    remove_tag_entries(p, t);
    for s: slot_t do
      if ports[p].slot[s].state = SLOT_WAITING & ports[p].slot[s].tag = t then
        fail_unit(t, ports[p].slot[s].unit);
        undefine ports[p].slot[s];
        ports[p].slot[s].state := SLOT_EMPTY;
      end;
    end;
    if ports[p].transfer.active & ports[p].transfer.tag = t then
      end_transfer_with_error(p);
    end;
  else
    assert !ports[p].ending[t] "second end";
    ports[p].ending[t] := true;
  end;
end;

ruleset p: port_t; t: tag_t; abort: boolean do
  rule "acknowledge"
    (abort -> ports[p].aborting[t])
    & (!abort -> ports[p].ending[t])
    & ack_count < QUEUE_DEPTH
    & (forall s: slot_t do
         ports[p].slot[s].state = SLOT_EMPTY | ports[p].slot[s].tag != t
       end)
    & !(ports[p].transfer.active & ports[p].transfer.tag = t)
    & (!ACK_AFTER_WALK | !ports[p].walking[t])
    & (!ACK_AFTER_REQUESTS
       | forall i: place_t do i < request_count -> request_queue[i].tag != t end)
  ==>
  var a: command_t;
  begin
    a.tag := t;
    a.port := p;
    a.abort := abort;
    push_ack(a);
    if abort then
      ports[p].aborting[t] := false;
    else
      ports[p].ending[t] := false;
    end;
    remove_tag_entries(p, t);
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one port per tag's walks"
  forall t: tag_t do
    forall p: port_t do
      forall q: port_t do
        (p != q & ports[p].walking[t]) -> !ports[q].walking[t]
      end
    end
  end;
