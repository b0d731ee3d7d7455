-- Ordered append unit: messages between waves, the unit, software and L2

-- Sizes are in 64-byte units and an L2 line is two units, so a reservation of
-- at most two units lands in at most two lines, as in the design. The
-- defaults are the traffic configuration; model.mk runs two more.
const
  COUNTERS: 2;
  WAVES: 2;
  TICKETS: 2;
  ENTRIES: 1;            -- counter cache entries
  CREDITS: 2;            -- l2w credits granted at power-on
  DESC_SLOTS: 2;         -- descriptor queue at the top
  L2_QUEUE: 2;           -- l2f requests that L2 holds
  TAGS: 2;               -- fill tag values
  UNITS: 3;              -- counter range
  LINE_UNITS: 2;
  MAX_SIZE: 2;
  RESERVATIONS: 4;       -- reservations requested in one run, of any size
  FRAMES: 0;             -- ring frames in one run
  CORE_RESETS: 0;
  RING_RESETS: 0;
  POWER_ONS: 0;
  MOVES: 0;              -- 1: counters can move to another unit and back
  PARITY: 1;             -- 1: records can carry a parity error
  DUPLICATES: 1;         -- 1: waves can send a record twice
  FAULT: 0;              -- 0 is the design; others are broken variants, see model.mk

type
  CounterId: 0..COUNTERS-1;
  WaveId: scalarset(WAVES);
  Ticket: 0..TICKETS-1;
  Pointer: 0..2*TICKETS-1;
  Offset: 0..UNITS;
  Unit: 0..UNITS-1;
  Size: 0..MAX_SIZE;
  Tag: 0..TAGS-1;
  CreditCount: 0..CREDITS;
  QueueIndex: 0..L2_QUEUE-1;
  QueueCount: 0..L2_QUEUE;
  DescIndex: 0..DESC_SLOTS-1;
  DescCount: 0..DESC_SLOTS;
  EntryId: 0..ENTRIES-1;
  LineIndex: 0..1;

  WaveState: enum { W_IDLE, W_REQUEST, W_WAIT, W_HOLD, W_SENT, W_LATE };
  Wave: record
    state: WaveState;
    counter: CounterId;
    size: Size;
    offset: Offset;
    ticket: Ticket;
    generation: boolean;   -- ticket generation when it was handed out
  end;

  Entry: record
    valid: boolean;
    counter: CounterId;
    value: Offset;
  end;

  Pending: record            -- request held in the reservation pipeline
    valid: boolean;
    wave: WaveId;
    counter: CounterId;
    size: Size;
  end;

  RecordBeat: record
    valid: boolean;
    ticket: Ticket;
    counter: CounterId;      -- stands for the data: which reservation wrote it
    offset: Offset;
    bad: boolean;            -- parity error
    late: boolean;           -- reference only: a duplicate or from before a core reset
    stale: boolean;          -- reference only: from before a core reset
  end;

  Descriptor: record
    counter: CounterId;
    offset: Offset;
    size: Size;
    poison: boolean;         -- used only by the broken variant FAULT 6
  end;

  Window: record             -- one ticket's two lines in the slices
    valid: boolean;
    counter: CounterId;
    offset: Offset;
  end;

  Completion: record
    valid: boolean;
    ticket: Ticket;
    poison: boolean;
  end;

  Queued: record
    ticket: Pointer;
    descriptor: Descriptor;
  end;

  L2Request: record
    write: boolean;
    counter: CounterId;
    value: Offset;           -- write-back value
    tag: Tag;                -- read tag
  end;

  L2Response: record
    valid: boolean;
    value: Offset;
    tag: Tag;
    counter: CounterId;      -- reference only: the counter that was read
  end;

  MissState: enum { M_IDLE, M_READ, M_WAIT };
  FlushState: enum { F_IDLE, F_WRITEBACK, F_WAIT };
  BistState: enum { B_IDLE, B_DRAIN, B_HOLD_RECORDS };
  Command: enum { C_FLUSH, C_BIST };
  RingCopy: enum { RC_OFF, RC_PENDING, RC_ON };
  Owner: enum { O_HERE, O_LEAVING, O_ELSEWHERE };
  Reservation: enum { R_FREE, R_HERE, R_ELSEWHERE };

var
  -- WAVES AND PORTS
  waves: array [WaveId] of Wave;
  rsv_port: record valid: boolean; wave: WaveId; end;
  rec_port: RecordBeat;

  -- INTAKE
  pipe: Pending;
  entries: array [EntryId] of Entry;
  lru: EntryId;
  miss: MissState;
  miss_entry: EntryId;
  read_outstanding: boolean;
  tail: Pointer;
  head_seen: Pointer;                       -- the top's head as the intake has it
  awaiting: array [Ticket] of boolean;
  descriptors: array [Ticket] of Descriptor; -- ticket queue macros
  record_poison: array [Ticket] of boolean;  -- read only by FAULT 6
  stream_next: Pointer;
  desc_credits: DescCount;
  flush: FlushState;
  completion: Completion;

  -- TOP
  head: Pointer;
  complete: array [Ticket] of boolean;
  poisoned: array [Ticket] of boolean;
  desc_queue: array [DescIndex] of Queued;
  desc_count: DescCount;
  line_next: LineIndex;                      -- next line of the head ticket
  credits: CreditCount;
  window: array [Ticket] of Window;
  bist: BistState;

  -- CORE RESET AND RING
  core_in_reset: boolean;
  ring_copy: RingCopy;                      -- the core reset as the ring stop sees it
  ring_request: boolean;
  ring_command: Command;
  core_acknowledge: boolean;
  frame_performed: 0..2;

  -- KEPT BY A CORE RESET ALONE, cleared at power-on
  reset_hold: boolean;                      -- CONTROL.reset_hold: reservations closed
  tag: Tag;
  writeback_unproven: boolean;              -- a write-back may not yet be performed in L2

  -- L2
  counter_word: array [CounterId] of Offset;
  l2_queue: array [QueueIndex] of L2Request;
  l2_count: QueueCount;
  l2_response: L2Response;
  l2_lines: CreditCount;                     -- lines held in L2 write buffers

  -- SOFTWARE
  owner: array [CounterId] of Owner;
  flush_covers: array [CounterId] of boolean;
  flushed: array [CounterId] of boolean;
  lost: array [CounterId] of boolean;        -- cached value lost in a core reset
  flushed_since_reset: boolean;
  flush_since_reset: boolean;

  -- REFERENCE
  reserved: array [CounterId] of array [Unit] of Reservation;
  written: array [CounterId] of array [Unit] of boolean;
  budget: array [CounterId] of Offset;
  requests_left: 0..RESERVATIONS;
  frames_left: 0..FRAMES;
  moved: array [CounterId] of boolean;
  expected_poison: array [Ticket] of boolean;
  generation: array [Ticket] of boolean;
  core_resets_left: 0..CORE_RESETS;
  ring_resets_left: 0..RING_RESETS;
  power_on_left: 0..POWER_ONS;

-- HELPERS
function next_pointer(p: Pointer): Pointer;
begin
  return (p + 1) % (2 * TICKETS);
end;

function ticket_of(p: Pointer): Ticket;
begin
  return p % TICKETS;
end;

function in_flight(h: Pointer; t: Pointer): 0..2*TICKETS;
begin
  return (t + 2 * TICKETS - h) % (2 * TICKETS);
end;

function first_line(d: Descriptor): 0..UNITS;
begin
  return d.offset / LINE_UNITS;
end;

function last_line(d: Descriptor): 0..UNITS;
begin
  return (d.offset + d.size - 1) / LINE_UNITS;
end;

function high_water(c: CounterId): Offset;
var h: Offset;
begin
  h := 0;
  for u: Unit do
    if reserved[c][u] != R_FREE then
      h := u + 1;
    endif;
  endfor;
  return h;
end;

procedure clear_wave(w: WaveId);
begin
  waves[w].state := W_IDLE;
  undefine waves[w].counter;
  undefine waves[w].size;
  undefine waves[w].offset;
  undefine waves[w].ticket;
  undefine waves[w].generation;
end;

procedure clear_record_port();
begin
  rec_port.valid := false;
  undefine rec_port.ticket;
  undefine rec_port.counter;
  undefine rec_port.offset;
  undefine rec_port.bad;
  undefine rec_port.late;
  undefine rec_port.stale;
end;

procedure clear_pipe();
begin
  pipe.valid := false;
  undefine pipe.wave;
  undefine pipe.counter;
  undefine pipe.size;
end;

procedure clear_completion();
begin
  completion.valid := false;
  undefine completion.ticket;
  undefine completion.poison;
end;

procedure clear_l2_response();
begin
  l2_response.valid := false;
  undefine l2_response.value;
  undefine l2_response.tag;
  undefine l2_response.counter;
end;

procedure clear_entry(e: EntryId);
begin
  entries[e].valid := false;
  undefine entries[e].counter;
  undefine entries[e].value;
end;

procedure l2_send(r: L2Request);
begin
  l2_queue[l2_count] := r;
  l2_count := l2_count + 1;
end;

procedure touch(e: EntryId);
begin
  lru := (e + 1) % ENTRIES;
end;

-- Reference check on every response: offsets never overlap for one counter.
procedure note_reservation(c: CounterId; offset: Offset; size: Size);
begin
  for u: Unit do
    if u >= offset & u < offset + size then
      if reserved[c][u] != R_FREE then
        error "offsets overlap for one counter";
      endif;
      reserved[c][u] := R_HERE;
    endif;
  endfor;
end;

-- Window data must be the record of the reservation that the descriptor names.
procedure check_window(t: Ticket; d: Descriptor);
begin
  if !window[t].valid then
    error "released line was never written by its record";
  endif;
  if window[t].counter != d.counter | window[t].offset != d.offset then
    error "released line carries another reservation's record";
  endif;
end;

-- L2 takes the bytes of ticket d that fall in line l, exactly once each.
procedure write_line_bytes(d: Descriptor; l: 0..UNITS);
begin
  for u: Unit do
    if u >= d.offset & u < d.offset + d.size & u / LINE_UNITS = l then
      if reserved[d.counter][u] != R_HERE then
        error "L2 got a byte that this unit did not reserve";
      endif;
      if written[d.counter][u] then
        error "L2 got a byte twice";
      endif;
      written[d.counter][u] := true;
    endif;
  endfor;
end;

procedure check_ticket_written(d: Descriptor);
begin
  for u: Unit do
    if u >= d.offset & u < d.offset + d.size then
      if !written[d.counter][u] then
        error "ticket released without all its bytes";
      endif;
    endif;
  endfor;
end;

procedure l2_take_line();
begin
  if credits = 0 then
    error "line sent without a credit";
  endif;
  credits := credits - 1;
  if l2_lines = CREDITS then
    error "L2 got more lines than it granted";
  endif;
  l2_lines := l2_lines + 1;
end;

procedure pop_descriptor();
begin
  for i: DescIndex do
    if i < DESC_SLOTS - 1 then
      desc_queue[i] := desc_queue[i + 1];
    endif;
  endfor;
  undefine desc_queue[DESC_SLOTS - 1];
  desc_count := desc_count - 1;
  if desc_credits = DESC_SLOTS then
    error "descriptor credit beyond the queue";
  endif;
  desc_credits := desc_credits + 1;
end;

procedure finish_ticket(t: Ticket; d: Descriptor);
begin
  check_ticket_written(d);
  complete[t] := false;
  poisoned[t] := false;
  record_poison[t] := false;
  undefine expected_poison[t];
  undefine descriptors[t];
  window[t].valid := false;
  undefine window[t].counter;
  undefine window[t].offset;
  head := next_pointer(head);
  pop_descriptor();
end;

-- Core state cleared by a core reset (and by power-on).
procedure clear_core();
begin
  clear_pipe();
  for e: EntryId do
    clear_entry(e);
  endfor;
  lru := 0;
  miss := M_IDLE;
  undefine miss_entry;
  read_outstanding := false;
  tail := 0;
  head_seen := 0;
  for t: Ticket do
    awaiting[t] := false;
    record_poison[t] := false;
    complete[t] := false;
    poisoned[t] := false;
    undefine expected_poison[t];
  endfor;
  stream_next := 0;
  desc_credits := DESC_SLOTS;
  flush := F_IDLE;
  clear_completion();
  head := 0;
  undefine desc_queue;
  desc_count := 0;
  line_next := 0;
  bist := B_IDLE;
  core_acknowledge := false;
end;

-- Software polls the flush over the ring; the model hands it the result in
-- the step in which the flush ends.
procedure flush_ends();
begin
  flush := F_IDLE;
  for c: CounterId do
    if flush_covers[c] then
      flushed[c] := true;
      flush_covers[c] := false;
    endif;
  endfor;
  if flush_since_reset then
    flushed_since_reset := true;
  endif;
end;

procedure power_on();
begin
  for w: WaveId do
    clear_wave(w);
  endfor;
  rsv_port.valid := false;
  undefine rsv_port.wave;
  clear_record_port();
  clear_core();
  undefine descriptors;
  for t: Ticket do
    window[t].valid := false;
    undefine window[t].counter;
    undefine window[t].offset;
    generation[t] := false;
  endfor;
  core_in_reset := false;
  ring_copy := RC_OFF;
  ring_request := false;
  undefine ring_command;
  frame_performed := 0;
  reset_hold := false;
  credits := CREDITS;
  tag := 0;
  writeback_unproven := false;
  for c: CounterId do
    counter_word[c] := 0;
    owner[c] := O_HERE;
    flush_covers[c] := false;
    flushed[c] := false;
    lost[c] := false;
    moved[c] := false;
    budget[c] := 0;
    for u: Unit do
      reserved[c][u] := R_FREE;
      written[c][u] := false;
    endfor;
  endfor;
  undefine l2_queue;
  l2_count := 0;
  clear_l2_response();
  l2_lines := 0;
  flushed_since_reset := true;
  flush_since_reset := true;
end;

startstate "power-on"
begin
  power_on();
  requests_left := RESERVATIONS;
  frames_left := FRAMES;
  core_resets_left := CORE_RESETS;
  ring_resets_left := RING_RESETS;
  power_on_left := POWER_ONS;
end;

-- WAVES
ruleset w: WaveId; c: CounterId; s: Size do
  rule "wave requests"
    waves[w].state = W_IDLE & !rsv_port.valid & owner[c] = O_HERE & !lost[c]
    & budget[c] + s <= UNITS & requests_left > 0
  ==>
  begin
    waves[w].state := W_REQUEST;
    waves[w].counter := c;
    waves[w].size := s;
    rsv_port.valid := true;
    rsv_port.wave := w;
    budget[c] := budget[c] + s;
    requests_left := requests_left - 1;
  end;
endruleset;

-- A duplicate record can only be told apart while its ticket number has not
-- been handed out again. The waves send one only before that, and the unit
-- hands out no ticket whose number a duplicate on the port carries. A record
-- from before a core reset may come at any time: the reservation hold keeps
-- its ticket number from being handed out again first.
ruleset w: WaveId; bad: boolean do
  rule "wave sends its record"
    (waves[w].state = W_HOLD | waves[w].state = W_SENT | waves[w].state = W_LATE)
    & !rec_port.valid
    & (waves[w].state != W_SENT | generation[waves[w].ticket] = waves[w].generation)
    & (waves[w].state = W_HOLD | !bad) & (PARITY = 1 | !bad)
    & (DUPLICATES = 1 | waves[w].state != W_SENT)
  ==>
  begin
    rec_port.valid := true;
    rec_port.ticket := waves[w].ticket;
    rec_port.counter := waves[w].counter;
    rec_port.offset := waves[w].offset;
    rec_port.bad := bad;
    rec_port.late := waves[w].state != W_HOLD;
    rec_port.stale := waves[w].state = W_LATE;
    if waves[w].state = W_HOLD then
      waves[w].state := W_SENT;
    else
      clear_wave(w);
    endif;
  end;
endruleset;

ruleset w: WaveId do
  rule "wave leaves"
    waves[w].state = W_SENT | waves[w].state = W_LATE
  ==>
  begin
    clear_wave(w);
  end;
endruleset;

-- RESERVATION PATH
rule "intake accepts a reservation"
  !core_in_reset & rsv_port.valid & !pipe.valid & bist = B_IDLE & flush = F_IDLE
  & (!reset_hold | FAULT = 8)
==>
var w: WaveId;
begin
  w := rsv_port.wave;
  pipe.valid := true;
  pipe.wave := w;
  pipe.counter := waves[w].counter;
  pipe.size := waves[w].size;
  waves[w].state := W_WAIT;
  rsv_port.valid := false;
  undefine rsv_port.wave;
end;

ruleset e: EntryId do
  rule "reservation hits"
    !core_in_reset & pipe.valid & miss = M_IDLE
    & entries[e].valid & entries[e].counter = pipe.counter
    & in_flight(head_seen, tail) < TICKETS
    & !(rec_port.valid & rec_port.late & !rec_port.stale & rec_port.ticket = ticket_of(tail))
  ==>
  var t: Ticket; offset: Offset;
  begin
    t := ticket_of(tail);
    offset := entries[e].value;
    entries[e].value := offset + pipe.size;
    touch(e);
    if awaiting[t] then
      error "ticket handed out while still awaiting its record";
    endif;
    awaiting[t] := true;
    record_poison[t] := false;
    descriptors[t].counter := pipe.counter;
    descriptors[t].offset := offset;
    descriptors[t].size := pipe.size;
    descriptors[t].poison := false;
    generation[t] := !generation[t];
    tail := next_pointer(tail);
    note_reservation(pipe.counter, offset, pipe.size);
    if waves[pipe.wave].state != W_WAIT then
      error "response for a wave that is not waiting";
    endif;
    waves[pipe.wave].state := W_HOLD;
    waves[pipe.wave].offset := offset;
    waves[pipe.wave].ticket := t;
    waves[pipe.wave].generation := generation[t];
    clear_pipe();
  end;
endruleset;

rule "reservation misses"
  !core_in_reset & pipe.valid & miss = M_IDLE & l2_count < L2_QUEUE
  & !exists e: EntryId do entries[e].valid & entries[e].counter = pipe.counter endexists
==>
var victim: EntryId; r: L2Request;
begin
  victim := lru;
  for e: EntryId do
    if !entries[e].valid then
      victim := e;
    endif;
  endfor;
  miss_entry := victim;
  if entries[victim].valid then
    r.write := true;
    r.counter := entries[victim].counter;
    r.value := entries[victim].value;
    r.tag := 0;
    l2_send(r);
    writeback_unproven := true;
    clear_entry(victim);
  endif;
  miss := M_READ;
end;

rule "fill read sent"
  !core_in_reset & miss = M_READ & l2_count < L2_QUEUE
==>
var r: L2Request;
begin
  tag := (tag + 1) % TAGS;
  r.write := false;
  r.counter := pipe.counter;
  undefine r.value;
  r.tag := tag;
  l2_send(r);
  read_outstanding := true;
  miss := M_WAIT;
end;

rule "fill response arrives"
  !core_in_reset & l2_response.valid
==>
var match: boolean;
begin
  match := read_outstanding & l2_response.tag = tag;
  if FAULT = 1 then
    match := read_outstanding;
  endif;
  if match then
    read_outstanding := false;
    writeback_unproven := false;
    if miss = M_WAIT then
      if l2_response.counter != pipe.counter then
        error "fill installs another counter's value";
      endif;
      entries[miss_entry].valid := true;
      entries[miss_entry].counter := pipe.counter;
      entries[miss_entry].value := l2_response.value;
      touch(miss_entry);
      miss := M_IDLE;
      undefine miss_entry;
    elsif flush = F_WAIT then
      flush_ends();
    else
      error "fill response with nothing waiting for it";
    endif;
  endif;
  clear_l2_response();
end;

-- RECORD PATH
rule "intake accepts a record"
  !core_in_reset & rec_port.valid & !completion.valid
  & (bist = B_IDLE | (bist = B_DRAIN & FAULT != 5))
==>
var t: Ticket; accept: boolean;
begin
  t := rec_port.ticket;
  accept := awaiting[t];
  if FAULT = 2 then
    accept := true;
  endif;
  if accept then
    if rec_port.stale then
      error "record from before a core reset taken for a reissued ticket";
    endif;
    awaiting[t] := false;
    if isundefined(descriptors[t].size) | descriptors[t].size > 0 then
      window[t].valid := true;
      window[t].counter := rec_port.counter;
      window[t].offset := rec_port.offset;
    endif;
    record_poison[t] := rec_port.bad;
    expected_poison[t] := rec_port.bad;
    completion.valid := true;
    completion.ticket := t;
    completion.poison := rec_port.bad;
  endif;
  clear_record_port();
end;

rule "completion reaches the bitmap"
  !core_in_reset & completion.valid
==>
begin
  if complete[completion.ticket] then
    error "completion for a ticket already complete";
  endif;
  complete[completion.ticket] := true;
  poisoned[completion.ticket] := completion.poison;
  clear_completion();
end;

-- DESCRIPTORS AND TICKET POINTERS
rule "descriptor streamed to the top"
  !core_in_reset & stream_next != tail & desc_credits > 0
==>
var q: Queued;
begin
  if desc_count = DESC_SLOTS then
    error "descriptor arrives at a full queue";
  endif;
  q.ticket := stream_next;
  q.descriptor := descriptors[ticket_of(stream_next)];
  q.descriptor.poison := record_poison[ticket_of(stream_next)];
  desc_queue[desc_count] := q;
  desc_count := desc_count + 1;
  desc_credits := desc_credits - 1;
  stream_next := next_pointer(stream_next);
end;

rule "head reaches the intake"
  !core_in_reset & head_seen != head
==>
begin
  head_seen := head;
end;

-- RELEASE
-- One rule firing is one cycle of the sequencer: one line at most.
rule "sequencer releases"
  !core_in_reset & head != tail & complete[ticket_of(head)] & desc_count > 0
  & (desc_queue[0].descriptor.size = 0 | credits > 0)
==>
var t: Ticket; d: Descriptor; n: Pointer; nd: Descriptor; l: 0..UNITS;
    poison: boolean; expected: boolean; merge: boolean;
begin
  t := ticket_of(head);
  if desc_queue[0].ticket != head then
    error "descriptor out of step with the head";
  endif;
  d := desc_queue[0].descriptor;
  if d.size = 0 then
    finish_ticket(t, d);
    line_next := 0;
    else
    check_window(t, d);
    l := first_line(d) + line_next;
    l2_take_line();
    write_line_bytes(d, l);
    poison := poisoned[t];
    if FAULT = 6 then
      poison := d.poison;
    endif;
    expected := expected_poison[t];
    if l = last_line(d) then
      n := next_pointer(head);
      merge := false;
      if n != tail & complete[ticket_of(n)] & desc_count > 1 then
        if desc_queue[1].ticket != n then
          error "descriptor out of step with the head";
        endif;
        nd := desc_queue[1].descriptor;
        merge := nd.size > 0 & nd.counter = d.counter & first_line(nd) = l;
      endif;
      if merge then
        check_window(ticket_of(n), nd);
        write_line_bytes(nd, l);
        if FAULT = 6 then
          poison := poison | nd.poison;
        else
          poison := poison | poisoned[ticket_of(n)];
        endif;
        expected := expected | expected_poison[ticket_of(n)];
      endif;
      if poison != expected then
        error "line poison differs from its records' parity";
      endif;
      finish_ticket(t, d);
      line_next := 0;
          if merge then
        if last_line(nd) = l then
          finish_ticket(ticket_of(n), nd);
        else
          line_next := 1;
        endif;
      endif;
    else
      if poison != expected then
        error "line poison differs from its records' parity";
      endif;
      line_next := 1;
    endif;
  endif;
end;

-- L2
rule "L2 serves a fill request"
  l2_count > 0 & (l2_queue[0].write | !l2_response.valid)
==>
var r: L2Request;
begin
  r := l2_queue[0];
  for i: QueueIndex do
    if i < L2_QUEUE - 1 then
      l2_queue[i] := l2_queue[i + 1];
    endif;
  endfor;
  undefine l2_queue[L2_QUEUE - 1];
  l2_count := l2_count - 1;
  if r.write then
    if owner[r.counter] = O_ELSEWHERE then
      error "write-back lands on a counter owned by another unit";
    endif;
    if r.value < counter_word[r.counter] then
      error "counter word moves backwards";
    endif;
    counter_word[r.counter] := r.value;
  else
    l2_response.valid := true;
    l2_response.value := counter_word[r.counter];
    l2_response.tag := r.tag;
    l2_response.counter := r.counter;
  endif;
end;

-- Credits are counted in every cycle, in core reset too.
rule "L2 drains a line and returns its credit"
  l2_lines > 0
==>
begin
  l2_lines := l2_lines - 1;
  if credits = CREDITS then
    error "credit count beyond the grant";
  endif;
  credits := credits + 1;
end;

-- FLUSH
ruleset e: EntryId do
  rule "flush writes a counter back"
    !core_in_reset & flush = F_WRITEBACK & !pipe.valid & miss = M_IDLE
    & entries[e].valid & l2_count < L2_QUEUE
  ==>
  var r: L2Request;
  begin
    r.write := true;
    r.counter := entries[e].counter;
    r.value := entries[e].value;
    r.tag := 0;
    l2_send(r);
    writeback_unproven := true;
    clear_entry(e);
  end;
endruleset;

-- The flush ends with a read behind its write-backs: its response shows that
-- L2 has performed every write-back, so a counter can then move.
rule "flush written back"
  !core_in_reset & flush = F_WRITEBACK & !pipe.valid & miss = M_IDLE
  & !exists e: EntryId do entries[e].valid endexists
  & (!writeback_unproven | FAULT = 3 | l2_count < L2_QUEUE)
==>
var r: L2Request;
begin
  if writeback_unproven & FAULT != 3 then
    tag := (tag + 1) % TAGS;
    r.write := false;
    r.counter := 0;
    undefine r.value;
    r.tag := tag;
    l2_send(r);
    read_outstanding := true;
    flush := F_WAIT;
  else
    flush_ends();
  endif;
end;

-- BIST
rule "BIST drained"
  !core_in_reset & bist = B_DRAIN & head_seen = tail & !pipe.valid & miss = M_IDLE
  & !read_outstanding & flush = F_IDLE
==>
begin
  bist := B_HOLD_RECORDS;
end;

-- The run itself is one step: the macros are overwritten and handed back.
-- The model marks the window as never written, which a release would report.
rule "BIST runs"
  !core_in_reset & bist = B_HOLD_RECORDS & !completion.valid
==>
begin
  for t: Ticket do
    window[t].valid := false;
    undefine window[t].counter;
    undefine window[t].offset;
  endfor;
  undefine descriptors;
  bist := B_IDLE;
end;

-- RING
-- A frame asks the core side for a flush or a BIST start; the two halves of
-- the handshake sit in different clock domains.
ruleset command: Command do
  rule "ring frame arrives"
    !ring_request & !core_acknowledge & ring_copy = RC_OFF & frames_left > 0
  ==>
  begin
    frames_left := frames_left - 1;
    ring_request := true;
    ring_command := command;
    frame_performed := 0;
  end;
endruleset;

rule "core performs the frame"
  !core_in_reset & ring_request & !core_acknowledge
==>
begin
  if frame_performed = 1 then
    error "ring access performed twice";
  endif;
  frame_performed := 1;
  if ring_command = C_FLUSH & flush = F_IDLE then
    flush := F_WRITEBACK;
    for c: CounterId do
      flush_covers[c] := owner[c] = O_LEAVING;
    endfor;
    flush_since_reset := true;
  elsif ring_command = C_BIST & bist = B_IDLE then
    bist := B_DRAIN;
  endif;
  core_acknowledge := true;
end;

-- The ring half sees the acknowledge and drops its request, and the core half
-- then drops the acknowledge; the model takes both in one step.
rule "ring completes the frame"
  ring_request & core_acknowledge & ring_copy = RC_OFF & !core_in_reset
==>
begin
  ring_request := false;
  undefine ring_command;
  core_acknowledge := false;
end;

-- SOFTWARE
ruleset c: CounterId do
  rule "software starts moving a counter"
    MOVES = 1 & owner[c] = O_HERE & !lost[c] & !moved[c]
    & !exists w: WaveId do
         (waves[w].state = W_REQUEST | waves[w].state = W_WAIT) & waves[w].counter = c
       endexists
  ==>
  begin
    owner[c] := O_LEAVING;
    moved[c] := true;
    flushed[c] := false;
  end;

  rule "software moves the counter away"
    owner[c] = O_LEAVING & flushed[c] & !lost[c]
  ==>
  begin
    owner[c] := O_ELSEWHERE;
    flushed[c] := false;
  end;

  rule "another unit reserves"
    owner[c] = O_ELSEWHERE & counter_word[c] < UNITS & budget[c] < UNITS
  ==>
  begin
    if reserved[c][counter_word[c]] != R_FREE then
      error "offsets overlap for one counter";
    endif;
    reserved[c][counter_word[c]] := R_ELSEWHERE;
    counter_word[c] := counter_word[c] + 1;
    budget[c] := budget[c] + 1;
  end;

  rule "software moves the counter back"
    owner[c] = O_ELSEWHERE
  ==>
  begin
    owner[c] := O_HERE;
  end;

  -- A core reset loses the cached value. Software rewrites the counter word
  -- once a flush after the reset has shown that no older write-back is left.
  rule "software restores a lost counter"
    lost[c] & flushed_since_reset
  ==>
  begin
    if high_water(c) < counter_word[c] then
      error "counter word beyond every reservation";
    endif;
    counter_word[c] := high_water(c);
    lost[c] := false;
  end;
endruleset;

-- Software writes CONTROL.reset_hold once the shaders hold no ticket or
-- record from before the core reset. The write is one step here; the ring
-- handshake is checked with the flush and BIST frames.
rule "software reopens reservations"
  reset_hold & !core_in_reset & !(rec_port.valid & rec_port.stale)
  & !exists w: WaveId do waves[w].state = W_LATE endexists
==>
begin
  reset_hold := false;
end;

-- RESETS
rule "core reset asserted"
  !core_in_reset & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  for e: EntryId do
    if entries[e].valid then
      lost[entries[e].counter] := true;
    endif;
  endfor;
  for w: WaveId do
    if waves[w].state = W_REQUEST & lost[waves[w].counter] then
      clear_wave(w);
      rsv_port.valid := false;
      undefine rsv_port.wave;
    elsif waves[w].state = W_WAIT then
      clear_wave(w);
    elsif waves[w].state = W_HOLD | waves[w].state = W_SENT then
      waves[w].state := W_LATE;
    endif;
  endfor;
  if rec_port.valid then
    rec_port.late := true;
    rec_port.stale := true;
  endif;
  clear_core();
  reset_hold := true;
  for t: Ticket do
    window[t].valid := false;
    undefine window[t].counter;
    undefine window[t].offset;
  endfor;
  undefine descriptors;
  if FAULT = 4 then
    credits := CREDITS;
  endif;
  flushed_since_reset := false;
  flush_since_reset := false;
  for c: CounterId do
    flush_covers[c] := false;
  endfor;
  core_in_reset := true;
  ring_copy := RC_PENDING;
end;

-- The ring stop's own copy of the core reset clears the ring half and answers
-- the frame with an error. While it is asserted, frames are answered with an
-- error at once.
rule "ring copy of the core reset asserts"
  ring_copy = RC_PENDING
==>
begin
  ring_request := false;
  undefine ring_command;
  ring_copy := RC_ON;
end;

-- The core may leave reset only after the ring half has been cleared; the
-- minimum reset pulse is chosen for this.
rule "core reset released"
  core_in_reset & (ring_copy = RC_ON | FAULT = 7)
==>
begin
  core_in_reset := false;
end;

rule "ring copy of the core reset released"
  !core_in_reset & ring_copy = RC_ON
==>
begin
  ring_copy := RC_OFF;
end;

rule "ring reset"
  ring_resets_left > 0
==>
begin
  ring_resets_left := ring_resets_left - 1;
  ring_request := false;
  undefine ring_command;
  core_acknowledge := false;
  frame_performed := 0;
end;

rule "power-on reset"
  power_on_left > 0
==>
begin
  power_on_left := 0;
  power_on();
end;

-- Taking away the remaining resets makes the liveness check below hold
-- without a reset as the way out.
rule "no more resets"
  core_resets_left > 0 | ring_resets_left > 0 | power_on_left > 0
==>
begin
  core_resets_left := 0;
  ring_resets_left := 0;
  power_on_left := 0;
end;

-- INVARIANTS
invariant "one owner per counter"
  forall c: CounterId do
    owner[c] = O_ELSEWHERE ->
      (!exists e: EntryId do entries[e].valid & entries[e].counter = c endexists
       & !exists i: QueueIndex do i < l2_count & l2_queue[i].write & l2_queue[i].counter = c endexists)
  endforall;

invariant "credits never exceeded"
  credits + l2_lines = CREDITS;

invariant "tickets in flight within the window"
  in_flight(head, tail) <= TICKETS & in_flight(head_seen, tail) <= TICKETS;

invariant "complete tickets are in flight"
  forall t: Ticket do
    complete[t] -> exists k: Ticket do k < in_flight(head, tail) & ticket_of((head + k) % (2 * TICKETS)) = t endexists
  endforall;

-- Every run ends in a quiet state: the model is checked with deadlock
-- detection on stuck states, and this rule keeps a quiet end from counting.
rule "traffic has stopped"
  head = tail & !pipe.valid & miss = M_IDLE & flush = F_IDLE & bist = B_IDLE
  & !completion.valid & l2_count = 0
  & forall w: WaveId do waves[w].state = W_IDLE endforall
==>
begin
end;
