-- =============================================================================
-- pipeline.m
-- Context manager walk pipeline, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Scope
-- -----------------------------------------------------------------------------

-- One rule firing is one clock edge. The registers are the context manager
-- input, the SRAM address, the raw SRAM output, the element fetcher and the
-- write-back request, with the valid, ending, aborting, busy and generation
-- flops and the context memory. The slice, firmware and host memory offer one
-- input each per cycle.
--
-- Left out:
--   the tracker, which is reduced to what the slice knows of each tag
--   other slices and the arbitration between their inputs
--   element errors, chain elements and a second element read in flight
--   back-pressure on element responses
--   the register port handshake
--
-- Decisions where the documents are silent:
--   arbitration into the SRAM address: write-back, then start, then walk
--   and retire requests
--   one fetcher, and no other walk answers until a forward walk's last
--   response has left, so the responses of one walk stay contiguous
--   busy is set at the grant into the SRAM address and cleared at the cover
--   check, or at the write for a walk that writes back
--   a retire reads the context, sets the new start at the cover check and
--   writes it back through arbitration
--   start changes the flops in the cycle its context write is granted; end,
--   abort and acknowledge change them in the cycle they arrive
--   the drop check (valid, generation, not aborting) is made at the cover
--   check, at each fetcher response and at the write
--   no bypass: a read with a write of the same tag outstanding is an error

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  TAG_COUNT     : 2;
  ELEMENT_COUNT : 2;
  ELEMENT_UNITS : 2;
  UNIT_COUNT    : ELEMENT_COUNT * ELEMENT_UNITS;
  GEN_COUNT     : 2;

-- -----------------------------------------------------------------------------
-- Rule choices
-- -----------------------------------------------------------------------------

-- False gives the pipeline as first written, which the checker shows to
-- fail. BUSY_CHECKED is not a rule choice: false takes the busy flop out of
-- arbitration, so that the stale read check is seen to fail.

  RETIRE_SETS_BUSY : true;   -- retire serialized like a walk
  BUSY_CHECKED     : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  tag_t    : scalarset(TAG_COUNT);
  gen_t    : 0..GEN_COUNT-1;
  offset_t : 0..UNIT_COUNT;
  index_t  : 0..ELEMENT_COUNT-1;

  -- The list is placed so that a unit's host address equals its offset in
  -- the I/O's own buffer, so a context is its I/O, element and start.
  context_t : record
    io    : gen_t;
    index : index_t;
    start : offset_t;
  end;

  request_t : record
    valid     : boolean;
    retire    : boolean;
    tag       : tag_t;
    offset    : offset_t;
    held      : boolean;
    gen_known : boolean;
    gen       : gen_t;
  end;

  command_kind_t : enum { COMMAND_NONE, COMMAND_START, COMMAND_END, COMMAND_ABORT, COMMAND_ACK };

  command_t : record
    kind : command_kind_t;
    tag  : tag_t;
  end;

  access_kind_t : enum { ACCESS_WALK, ACCESS_RETIRE, ACCESS_START, ACCESS_WRITE_BACK };

  -- SRAM address register and raw output register
  access_t : record
    valid   : boolean;
    kind    : access_kind_t;
    tag     : tag_t;
    gen     : gen_t;
    offset  : offset_t;
    held    : boolean;
    walk    : boolean;      -- write-back of a walk, not of a retire
    data    : context_t;
  end;

  fetch_phase_t : enum { FETCH_OLD, FETCH_READ, FETCH_WAIT, FETCH_WRITE };

  fetch_t : record
    active  : boolean;
    phase   : fetch_phase_t;
    tag     : tag_t;
    gen     : gen_t;
    offset  : offset_t;
    context : context_t;
  end;

  response_t : record
    valid   : boolean;
    tag     : tag_t;
    failed  : boolean;
    current : boolean;
    last    : boolean;
    element : context_t;
  end;

  flops_t : record
    valid    : boolean;
    ending   : boolean;
    aborting : boolean;
    acked    : boolean;
    busy     : boolean;
    gen      : gen_t;
  end;

  -- what the slice knows of each tag
  view_t : record
    walking : boolean;
    held    : boolean;
    current : context_t;
  end;

  request_kind_t : enum { REQUEST_NONE, REQUEST_WALK, REQUEST_RETIRE };

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  flops    : array [tag_t] of flops_t;
  memory   : array [tag_t] of context_t;
  input    : request_t;
  command  : command_t;
  address  : access_t;
  raw      : access_t;
  fetcher  : fetch_t;
  write    : access_t;
  view     : array [tag_t] of view_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function element_limit(c: context_t): offset_t;
begin
  return (c.index + 1) * ELEMENT_UNITS;
end;

function live(t: tag_t; g: gen_t): boolean;
begin
  return flops[t].valid & flops[t].gen = g & !flops[t].aborting;
end;

-- an operation of tag t that has yet to write its context
function write_pending(t: tag_t): boolean;
begin
  return (raw.valid & raw.kind = ACCESS_RETIRE & raw.tag = t)
       | (write.valid & write.tag = t)
       | (fetcher.active & fetcher.tag = t);
end;

procedure clear_access(var a: access_t);
begin
  undefine a;
  a.valid := false;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for t: tag_t do
    flops[t].valid := false;
    flops[t].ending := false;
    flops[t].aborting := false;
    flops[t].acked := false;
    flops[t].busy := false;
    flops[t].gen := 0;
    memory[t].io := 0;
    memory[t].index := 0;
    memory[t].start := 0;
    view[t].walking := false;
    view[t].held := false;
    undefine view[t].current;
  end;
  undefine input;
  input.valid := false;
  undefine command;
  command.kind := COMMAND_NONE;
  clear_access(address);
  clear_access(raw);
  clear_access(write);
  undefine fetcher;
  fetcher.active := false;
end;

-- -----------------------------------------------------------------------------
-- Clock edge
-- -----------------------------------------------------------------------------

ruleset request_kind: request_kind_t; request_tag: tag_t; request_offset: offset_t;
        command_kind: command_kind_t; command_tag: tag_t; element_ready: boolean do
  rule "clock"
    -- the slice sends a walk or retire only as its own rules allow
    (request_kind = REQUEST_WALK ->
       !view[request_tag].walking & request_offset < UNIT_COUNT)
    & (request_kind = REQUEST_RETIRE ->
       !view[request_tag].walking & view[request_tag].held
       & view[request_tag].current.start <= request_offset
       & request_offset <= element_limit(view[request_tag].current))
    & (request_kind = REQUEST_NONE -> request_offset = 0 & request_tag = command_tag)
    & (command_kind = COMMAND_NONE -> command_tag = request_tag)
    & (element_ready -> fetcher.active & fetcher.phase = FETCH_WAIT)

    -- firmware commands and the port's acknowledge
    & (command_kind = COMMAND_START -> !flops[command_tag].valid & command.kind = COMMAND_NONE)
    & (command_kind = COMMAND_END -> flops[command_tag].valid & !flops[command_tag].ending)
    & (command_kind = COMMAND_ABORT -> flops[command_tag].valid & !flops[command_tag].aborting)
    & (command_kind = COMMAND_ACK ->
         flops[command_tag].valid
         & (flops[command_tag].ending | flops[command_tag].aborting)
         & !view[command_tag].walking
         & !(input.valid & input.tag = command_tag)
         & !(request_kind != REQUEST_NONE & request_tag = command_tag))
  ==>
  var next_response : response_t;
      next_raw : access_t;
      next_address : access_t;
      address_free : boolean;
      raw_free : boolean;
      input_taken : boolean;
      limit : offset_t;
      element : context_t;
      t : tag_t;
  begin
    undefine next_response;
    next_response.valid := false;
    next_raw := raw;
    address_free := false;
    raw_free := false;
    input_taken := false;

    -- ------------------------------------------------------------------
    -- SRAM access of the address register
    -- ------------------------------------------------------------------

    if address.valid then
      t := address.tag;
      if address.kind = ACCESS_START then
        memory[t] := address.data;
        address_free := true;
      elsif address.kind = ACCESS_WRITE_BACK then
        -- a write-back of an I/O aborted or cleared in flight is dropped
        if live(t, address.gen) then
          assert address.data.index * ELEMENT_UNITS <= address.data.start
               & address.data.start <= element_limit(address.data) "context written torn";
          memory[t] := address.data;
        end;
        if address.walk | RETIRE_SETS_BUSY then
          flops[t].busy := false;
        end;
        address_free := true;

        -- a walk's last response leaves with its write-back
        if address.walk then
          next_response.valid := true;
          next_response.tag := t;
          next_response.last := true;
          if live(t, address.gen) then
            next_response.failed := false;
            next_response.current := true;
            next_response.element := address.data;
          else
            next_response.failed := true;
            next_response.current := false;
          end;
          undefine fetcher;
          fetcher.active := false;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Cover check on the raw SRAM output
    -- ------------------------------------------------------------------

    if raw.valid then
      t := raw.tag;
      limit := element_limit(raw.data);
      if raw.kind = ACCESS_RETIRE then
        -- retire: new start of the current element, written back
        if !write.valid then
          if flops[t].valid & flops[t].gen = raw.gen & !flops[t].aborting then
            assert (RETIRE_SETS_BUSY | !flops[t].busy)
                 & raw.data.start <= raw.offset & raw.offset <= limit
                 "retire of a live tag ignored";
          end;
          if flops[t].valid & flops[t].gen = raw.gen
           & raw.data.start <= raw.offset & raw.offset <= limit
           & (RETIRE_SETS_BUSY | !flops[t].busy) then
            write.valid := true;
            write.kind := ACCESS_WRITE_BACK;
            write.tag := t;
            write.gen := raw.gen;
            write.walk := false;
            write.data := raw.data;
            write.data.start := raw.offset;
            undefine write.offset;
            undefine write.held;
          elsif RETIRE_SETS_BUSY then
            flops[t].busy := false;
          end;
          raw_free := true;
        end;
      elsif !next_response.valid & !fetcher.active then
        -- walk: the response port is free and no forward walk is answering
        raw_free := true;
        if !flops[t].valid | flops[t].aborting
         | flops[t].gen != raw.gen | raw.data.io != raw.gen then
          assert !(flops[t].valid & flops[t].gen = raw.gen & !flops[t].aborting)
                 "walk read another I/O's context";
          next_response.valid := true;
          next_response.tag := t;
          next_response.failed := true;
          next_response.current := false;
          next_response.last := true;
          flops[t].busy := false;
        elsif raw.offset < raw.data.start then
          next_response.valid := true;
          next_response.tag := t;
          next_response.failed := true;
          next_response.current := false;
          next_response.last := true;
          flops[t].busy := false;
        elsif raw.offset < limit then
          -- refill
          next_response.valid := true;
          next_response.tag := t;
          next_response.failed := false;
          next_response.current := true;
          next_response.last := true;
          next_response.element := raw.data;
          flops[t].busy := false;
        elsif raw.data.index = ELEMENT_COUNT - 1 then
          next_response.valid := true;
          next_response.tag := t;
          next_response.failed := true;
          next_response.current := false;
          next_response.last := true;
          flops[t].busy := false;
        else
          -- forward walk through the fetcher
          assert !fetcher.active "fetcher taken twice";
          fetcher.active := true;
          fetcher.tag := t;
          fetcher.gen := raw.gen;
          fetcher.offset := raw.offset;
          fetcher.context := raw.data;
          if !raw.held & raw.data.start < limit then
            fetcher.phase := FETCH_OLD;
          else
            fetcher.phase := FETCH_READ;
          end;
        end;
      end;
      if raw_free then
        clear_access(next_raw);
      end;
    else
      raw_free := true;
    end;

    -- ------------------------------------------------------------------
    -- Element fetcher
    -- ------------------------------------------------------------------

    -- An element read in flight is waited for even when the walk is
    -- dropped, because the next walk's read would take its data.
    if fetcher.active & !(fetcher.phase = FETCH_WAIT & !element_ready) then
      t := fetcher.tag;
      if fetcher.phase != FETCH_WRITE & !live(t, fetcher.gen) & !next_response.valid then
        -- aborted or cleared in flight: one error response ends the walk
        next_response.valid := true;
        next_response.tag := t;
        next_response.failed := true;
        next_response.current := false;
        next_response.last := true;
        flops[t].busy := false;
        undefine fetcher;
        fetcher.active := false;
      elsif fetcher.phase = FETCH_OLD & !next_response.valid then
        next_response.valid := true;
        next_response.tag := t;
        next_response.failed := false;
        next_response.current := false;
        next_response.last := false;
        next_response.element := fetcher.context;
        fetcher.phase := FETCH_READ;
      elsif fetcher.phase = FETCH_READ then
        fetcher.phase := FETCH_WAIT;
      elsif fetcher.phase = FETCH_WAIT then
        element.io := fetcher.context.io;
        element.index := fetcher.context.index + 1;
        element.start := element_limit(fetcher.context);
        if fetcher.offset < element_limit(element) then
          -- covering element: written back, then answered
          if !write.valid then
            fetcher.context := element;
            fetcher.phase := FETCH_WRITE;
            write.valid := true;
            write.kind := ACCESS_WRITE_BACK;
            write.tag := t;
            write.gen := fetcher.gen;
            write.walk := true;
            write.data := element;
            undefine write.offset;
            undefine write.held;
          end;
        elsif !next_response.valid then
          next_response.valid := true;
          next_response.tag := t;
          next_response.failed := false;
          next_response.current := false;
          next_response.last := false;
          next_response.element := element;
          fetcher.context := element;
          fetcher.phase := FETCH_READ;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Arbitration into the SRAM address register
    -- ------------------------------------------------------------------

    -- A read stays in the address register until the raw register is free.
    if address.valid & (address.kind = ACCESS_WALK | address.kind = ACCESS_RETIRE) then
      if raw_free then
        next_raw := address;
        next_raw.data := memory[address.tag];
        address_free := true;

        -- no read of a context with an earlier write still to land
        assert !write_pending(address.tag) "stale context read";
      end;
    elsif !address.valid then
      address_free := true;
    end;

    next_address := address;
    if address_free then
      clear_access(next_address);

      -- write-back first, then firmware, then the element channel
      if write.valid then
        next_address := write;
        clear_access(write);
      elsif command.kind = COMMAND_START then
        t := command.tag;
        undefine command;
        command.kind := COMMAND_NONE;
        if !flops[t].valid & !flops[t].ending & !flops[t].aborting then
          next_address.valid := true;
          next_address.kind := ACCESS_START;
          next_address.tag := t;
          next_address.gen := (flops[t].gen + 1) % GEN_COUNT;
          next_address.walk := false;
          next_address.data.io := (flops[t].gen + 1) % GEN_COUNT;
          next_address.data.index := 0;
          next_address.data.start := 0;
          flops[t].valid := true;
          flops[t].gen := (flops[t].gen + 1) % GEN_COUNT;
        end;
      elsif input.valid
          & ((input.retire & !RETIRE_SETS_BUSY) | !flops[input.tag].busy | !BUSY_CHECKED) then
        input_taken := true;
        t := input.tag;
        next_address.valid := true;
        next_address.tag := t;
        next_address.offset := input.offset;
        next_address.held := input.held;
        next_address.walk := false;
        if input.gen_known then
          next_address.gen := input.gen;
        else
          next_address.gen := flops[t].gen;
        end;
        if input.retire then
          next_address.kind := ACCESS_RETIRE;
          if RETIRE_SETS_BUSY then
            flops[t].busy := true;
          end;
        else
          next_address.kind := ACCESS_WALK;
          flops[t].busy := true;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Input registers
    -- ------------------------------------------------------------------

    -- end, abort and acknowledge act on the flops in the cycle they arrive
    t := command_tag;
    switch command_kind
    case COMMAND_START:
      command.kind := COMMAND_START;
      command.tag := t;
    case COMMAND_END:
      flops[t].ending := true;
    case COMMAND_ABORT:
      flops[t].aborting := true;
    case COMMAND_ACK:
      -- the port frees the tag's entries when it acknowledges
      if flops[t].ending & flops[t].aborting & !flops[t].acked then
        flops[t].acked := true;
      else
        flops[t].valid := false;
        flops[t].ending := false;
        flops[t].aborting := false;
        flops[t].acked := false;
      end;
      view[t].held := false;
      undefine view[t].current;
    end;

    if !input.valid | input_taken then
      undefine input;
      input.valid := false;
      if request_kind != REQUEST_NONE then
        input.valid := true;
        input.retire := request_kind = REQUEST_RETIRE;
        input.tag := request_tag;
        input.offset := request_offset;
        input.held := view[request_tag].held;
        input.gen_known := view[request_tag].held;
        if view[request_tag].held then
          input.gen := view[request_tag].current.io;
        end;
        if request_kind = REQUEST_WALK then
          view[request_tag].walking := true;
        else
          view[request_tag].held := false;
          undefine view[request_tag].current;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Slice takes the response
    -- ------------------------------------------------------------------

    -- The slice is taken to act in the cycle after the response, which is
    -- sooner than it can, to bring every request as close as possible.
    if next_response.valid then
      t := next_response.tag;
      assert view[t].walking "response without a walk";
      if next_response.failed then
        view[t].held := false;
        undefine view[t].current;
      else
        assert next_response.element.io = flops[t].gen
             & next_response.element.index * ELEMENT_UNITS <= next_response.element.start
             & next_response.element.start <= element_limit(next_response.element)
             "element of another I/O served";
        if next_response.current then
          view[t].held := true;
          view[t].current := next_response.element;
        end;
      end;
      if next_response.last then
        view[t].walking := false;
      end;
    end;

    raw := next_raw;
    address := next_address;
  end;
end;
