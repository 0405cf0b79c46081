-- Cut to finish within five minutes. Left out against the design:
--   a fourth segment, so no packet is appended behind a two-segment packet
--   (the pipeline model has that case)
--   more than one allocation waiting behind the running burst
--   more than one free push in flight
--   idle frames for prefetch underrun, which only take room as headers do
--
-- Words here are the 4-byte words of an allocation, and a segment holds
-- SEGMENT_WORDS of them.

const
  TCONT_COUNT: 2;
  SEGMENT_COUNT: 3;
  SEGMENT_WORDS: 2;
  PACKET_SEGMENTS: 2;                   -- admission threshold, largest packet
  PACKET_WORDS: PACKET_SEGMENTS * SEGMENT_WORDS;
  HEADER_WORDS: 2;
  SMALLEST_SIZE: 3;
  LARGEST_SIZE: 5;
  FIFO_DEPTH: 1;
  RETURN_DEPTH: 1;                      -- free pushes in flight
  SEQUENCE_COUNT: 2;
  FAULT: 0;                             -- seeded fault, 0 for the design

type
  Tcont: scalarset(TCONT_COUNT);
  Segment: scalarset(SEGMENT_COUNT);
  WordIndex: 0..SEGMENT_WORDS - 1;
  SegmentIndex: 0..PACKET_SEGMENTS - 1;
  PacketLength: 1..PACKET_WORDS;
  WordCount: 0..SEGMENT_COUNT * SEGMENT_WORDS;
  SegmentCount: 0..SEGMENT_COUNT;
  Size: 0..LARGEST_SIZE;
  Sequence: 0..SEQUENCE_COUNT - 1;

  LinkEntry: record
    next: Segment;
    last: boolean;                      -- end of packet
  end;

  Descriptor: record
    length: PacketLength;
    sequence: Sequence;
  end;

  Tag: record
    tcont: Tcont;
    sequence: Sequence;
    index: SegmentIndex;
  end;

  Queue: record
    packets: SegmentCount;
    queued: WordCount;
    committed: WordCount;
    head: Segment;
    head_word: WordIndex;
    head_index: SegmentIndex;
    remaining: PacketLength;            -- words left in the head packet
    sequence: Sequence;
    next: Segment;
    next_read: boolean;                 -- link of the head segment read
    tail: Segment;
  end;

  Packet: record
    valid: boolean;
    tcont: Tcont;
    first: Segment;
    last: Segment;
    length: PacketLength;
    sequence: Sequence;
  end;

  Request: record
    tcont: Tcont;
    size: Size;
    commit: Size;
  end;

  Burst: record
    active: boolean;
    tcont: Tcont;
    room: Size;
    commit: Size;
    spent: Size;
    frame: Size;                        -- payload words left in the frame
  end;

  FreeState: enum { FREE_INIT, FREE_READY, FREE_BIST };
  FlushState: enum { FLUSH_IDLE, FLUSH_WAIT, FLUSH_WALK };

var
  free: array[Segment] of boolean;
  free_state: FreeState;
  returns: array[0..RETURN_DEPTH - 1] of Segment;
  return_count: 0..RETURN_DEPTH;

  retained: array[Segment] of boolean;
  packet: Packet;                       -- written, append not yet sent
  append: Packet;                       -- append on its way to the queue state
  pending: array[Tcont] of 0..2;        -- admitted, not yet in the queue

  link: array[Segment] of LinkEntry;
  descriptor: array[Segment] of Descriptor;
  data: array[Segment] of Tag;

  queue: array[Tcont] of Queue;
  enabled: array[Tcont] of boolean;
  in_sequence: array[Tcont] of Sequence;
  out_sequence: array[Tcont] of Sequence;

  fifo: array[0..FIFO_DEPTH - 1] of Request;
  fifo_count: 0..FIFO_DEPTH;
  burst: Burst;
  flush_state: FlushState;
  flush_tcont: Tcont;

-- HELPERS

function Min(a: WordCount; b: WordCount): WordCount;
begin
  if a < b then return a; else return b; endif;
end;

function SegmentsNeeded(length: PacketLength): SegmentCount;
begin
  return (length + SEGMENT_WORDS - 1) / SEGMENT_WORDS;
end;

function Flushing(t: Tcont): boolean;
begin
  return flush_state != FLUSH_IDLE & flush_tcont = t;
end;

-- A T-CONT under flush is treated as disabled until the flush is done, and
-- nothing is admitted or matched while BIST runs or the free list initialises.
function Accepting(t: Tcont): boolean;
begin
  return enabled[t]
       & (!Flushing(t) | FAULT = 5)
       & (free_state = FREE_READY | (FAULT = 8 & free_state = FREE_BIST));
end;

function FreeCount(): SegmentCount;
var count: SegmentCount;
begin
  count := 0;
  for s: Segment do
    if free[s] | retained[s] then count := count + 1; endif;
  endfor;
  return count;
end;

function RetainedExcept(s: Segment): boolean;
begin
  return exists r: Segment do retained[r] & r != s endexists;
end;

function RequestWaiting(t: Tcont): boolean;
begin
  return exists i: 0..FIFO_DEPTH - 1 do i < fifo_count & fifo[i].tcont = t endexists;
end;

function DequeueIdle(): boolean;
begin
  return fifo_count = 0
       & !burst.active
       & flush_state = FLUSH_IDLE
       & (return_count = 0 | FAULT = 9);
end;

function EnqueueIdle(): boolean;
begin
  return !packet.valid & !append.valid;
end;

procedure Release(s: Segment);
begin
  returns[return_count] := s;
  return_count := return_count + 1;
  undefine data[s];
  undefine link[s];
  undefine descriptor[s];
end;

function InFlight(t: Tcont): 0..2;
begin
  return (packet.valid & packet.tcont = t ? 1 : 0) + (append.valid & append.tcont = t ? 1 : 0);
end;

-- Sequence numbers restart whenever a T-CONT holds no packet, which keeps
-- states that differ only in them together.
procedure Resequence(t: Tcont);
begin
  if InFlight(t) = 0 then
    in_sequence[t] := 0;
  endif;
  out_sequence[t] := (in_sequence[t] + 2 * SEQUENCE_COUNT - InFlight(t)) % SEQUENCE_COUNT;
end;

procedure ClearQueue(t: Tcont);
begin
  undefine queue[t];
  queue[t].packets := 0;
  queue[t].queued := 0;
  queue[t].committed := 0;
  queue[t].next_read := false;
  Resequence(t);
end;

-- REGISTER PORT

ruleset t: Tcont do
  rule "enable"
    !enabled[t]
  ==>
  begin
    enabled[t] := true;
  end;

  rule "disable"
    enabled[t]
  ==>
  begin
    enabled[t] := false;
  end;

  rule "flush command"
    !enabled[t] & flush_state = FLUSH_IDLE & free_state = FREE_READY
  ==>
  begin
    flush_state := FLUSH_WAIT;
    flush_tcont := t;
  end;
end;

rule "bist command"
  (forall t: Tcont do !enabled[t] endforall)
  & DequeueIdle() & EnqueueIdle() & free_state = FREE_READY
==>
begin
  free_state := FREE_BIST;
  for s: Segment do
    free[s] := false;
  endfor;
  undefine link;
  undefine descriptor;
  undefine data;
end;

rule "bist end"
  free_state = FREE_BIST
==>
begin
  if !EnqueueIdle() then error "packet admitted during BIST"; endif;
  if fifo_count > 0 | burst.active then error "allocation served during BIST"; endif;
  if return_count > 0 then error "segment in flight at BIST end"; endif;

  for t: Tcont do
    ClearQueue(t);
  endfor;
  for s: Segment do
    retained[s] := false;
  endfor;
  free_state := FREE_INIT;
end;

rule "free list initialised"
  free_state = FREE_INIT
==>
begin
  for s: Segment do
    free[s] := true;
  endfor;
  free_state := FREE_READY;
end;

-- FREE LIST

function FreePushReady(): boolean;
begin
  return return_count > 0;
end;

rule "free push"
  FreePushReady()
==>
var s: Segment;
begin
  s := returns[0];
  if free_state != FREE_READY then error "free push while the free list is not ready"; endif;
  if free[s] | retained[s] then error "segment freed twice"; endif;
  free[s] := true;

  for i := 0 to RETURN_DEPTH - 1 do
    if i + 1 < return_count then returns[i] := returns[i + 1]; endif;
  endfor;
  return_count := return_count - 1;
  undefine returns[return_count];
end;

-- INGRESS AND ENQUEUE

-- Segments kept from a dropped packet are used before the free list. A
-- packet of one segment takes only the first.
function Takeable(first: Segment; second: Segment; count: SegmentCount): boolean;
begin
  if !(retained[first] | (free[first] & !RetainedExcept(first))) then return false; endif;
  if count = 1 then return second = first; endif;
  return second != first
       & (retained[second] | (free[second] & !RetainedExcept(first) & !RetainedExcept(second)));
end;

procedure Take(s: Segment);
begin
  free[s] := false;
  retained[s] := false;
end;

ruleset t: Tcont; length: 1..PACKET_WORDS; first: Segment; second: Segment do
  rule "packet"
    !packet.valid
    & Accepting(t)
    & FreeCount() >= PACKET_SEGMENTS
    & Takeable(first, second, SegmentsNeeded(length))
  ==>
  begin
    Take(first);
    data[first].tcont := t;
    data[first].sequence := in_sequence[t];
    data[first].index := 0;
    descriptor[first].length := length;
    descriptor[first].sequence := in_sequence[t];
    link[first].last := true;
    undefine link[first].next;

    if SegmentsNeeded(length) = 2 then
      Take(second);
      data[second] := data[first];
      data[second].index := 1;
      link[first].next := second;
      link[first].last := false;
      link[second].last := true;
      undefine link[second].next;
    endif;

    packet.valid := true;
    packet.tcont := t;
    packet.first := first;
    packet.last := second;
    packet.length := length;
    packet.sequence := in_sequence[t];
    in_sequence[t] := (in_sequence[t] + 1) % SEQUENCE_COUNT;
    pending[t] := pending[t] + 1;
  end;
end;

-- The beat that makes a packet too long drops it, and its segments stay
-- with the enqueue for the next packet.
ruleset t: Tcont; first: Segment; second: Segment do
  rule "oversize packet"
    !packet.valid
    & Accepting(t)
    & FreeCount() >= PACKET_SEGMENTS
    & Takeable(first, second, PACKET_SEGMENTS)
  ==>
  begin
    Take(first);
    Take(second);
    retained[first] := true;
    retained[second] := true;
  end;
end;

function AppendSendReady(): boolean;
begin
  return packet.valid & !append.valid;
end;

rule "append send"
  AppendSendReady()
==>
begin
  append := packet;
  if FAULT = 6 then pending[packet.tcont] := pending[packet.tcont] - 1; endif;
  undefine packet;
  packet.valid := false;
end;

-- QUEUE STATE

rule "append"
  append.valid
==>
var t: Tcont;
begin
  t := append.tcont;
  if Flushing(t) & flush_state = FLUSH_WALK then error "append to a T-CONT under flush"; endif;

  alias q: queue[t] do
    if q.packets = 0 then
      if FAULT = 1 & !isundefined(q.tail) then
        link[q.tail].next := append.first;
      endif;
      if append.sequence != out_sequence[t] then error "packet out of order at append"; endif;
      q.head := append.first;
      q.head_word := 0;
      q.head_index := 0;
      q.remaining := append.length;
      q.sequence := append.sequence;
      undefine q.next;
      q.next_read := false;
    else
      link[q.tail].next := append.first;
      if FAULT != 2 & q.head = q.tail & q.next_read then
        q.next := append.first;
      endif;
    endif;
    q.tail := append.last;
    q.packets := q.packets + 1;
    q.queued := q.queued + append.length;
  endalias;

  if FAULT = 10 then
    pending[t] := 0;
  elsif FAULT != 6 then
    pending[t] := pending[t] - 1;
  endif;
  undefine append;
  append.valid := false;
end;

-- DEQUEUE

ruleset t: Tcont; large: boolean do
  rule "allocation"
    Accepting(t) & fifo_count < FIFO_DEPTH
  ==>
  var commit: Size;
      size: Size;
  begin
    size := large ? LARGEST_SIZE : SMALLEST_SIZE;
    alias q: queue[t] do
      commit := Min(q.queued - q.committed, size - HEADER_WORDS);
      q.committed := q.committed + commit;
    endalias;
    fifo[fifo_count].tcont := t;
    fifo[fifo_count].size := size;
    fifo[fifo_count].commit := commit;
    fifo_count := fifo_count + 1;
  end;
end;

function BurstStartReady(): boolean;
begin
  return !burst.active & fifo_count > 0;
end;

rule "burst start"
  BurstStartReady()
==>
begin
  burst.active := true;
  burst.tcont := fifo[0].tcont;
  burst.room := fifo[0].size;
  burst.commit := fifo[0].commit;
  burst.spent := 0;
  burst.frame := 0;

  for i := 0 to FIFO_DEPTH - 1 do
    if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

function FrameReady(): boolean;
begin
  return burst.active
       & burst.frame = 0
       & burst.spent < burst.commit
       & burst.room >= HEADER_WORDS + 1;
end;

rule "frame start"
  FrameReady()
==>
begin
  alias q: queue[burst.tcont] do
    if q.packets = 0 then error "commit without queued data"; endif;
    burst.frame := Min(Min(q.remaining, burst.commit - burst.spent), burst.room - HEADER_WORDS);
  endalias;
  burst.room := burst.room - HEADER_WORDS - burst.frame;
end;

function LeavesSegment(q: Queue): boolean;
begin
  return q.head_word = SEGMENT_WORDS - 1 | q.remaining = 1;
end;

function NeedsNext(q: Queue): boolean;
begin
  return LeavesSegment(q) & (q.remaining > 1 | q.packets > 1);
end;

function FreesSegment(q: Queue): boolean;
begin
  return LeavesSegment(q) | (FAULT = 3 & burst.frame = 1);
end;

function SendReady(): boolean;
begin
  if !burst.active then return false; endif;
  if burst.frame = 0 then return false; endif;
  alias q: queue[burst.tcont] do
    return (!NeedsNext(q) | q.next_read) & (!FreesSegment(q) | return_count < RETURN_DEPTH);
  endalias;
end;

rule "send word"
  SendReady()
==>
var t: Tcont;
    s: Segment;
    leaves: boolean;
    frees: boolean;
    packet_end: boolean;
begin
  t := burst.tcont;
  alias q: queue[t] do
    s := q.head;
    leaves := LeavesSegment(q);
    frees := FreesSegment(q);
    packet_end := q.remaining = 1;

    -- data and order
    if isundefined(data[s].tcont) then error "dequeue reads a freed segment"; endif;
    if data[s].tcont != t | data[s].sequence != q.sequence | data[s].index != q.head_index then
      error "segment holds another packet's data";
    endif;
    if q.sequence != out_sequence[t] then error "packet out of order"; endif;
    if isundefined(link[s].last) then error "link entry lost"; endif;
    if leaves & link[s].last != packet_end then error "end of packet flag wrong"; endif;
    if NeedsNext(q) & isundefined(q.next) then error "dequeue follows a link that was never written"; endif;

    -- counters
    q.queued := q.queued - 1;
    q.committed := q.committed - 1;
    burst.spent := burst.spent + 1;
    burst.frame := burst.frame - 1;

    -- head
    if packet_end then
      q.packets := q.packets - 1;
      out_sequence[t] := (out_sequence[t] + 1) % SEQUENCE_COUNT;
      if q.packets > 0 then
        q.head := q.next;
        if isundefined(descriptor[q.head].length) then error "descriptor missing"; endif;
        q.remaining := descriptor[q.head].length;
        q.sequence := descriptor[q.head].sequence;
        q.head_word := 0;
        q.head_index := 0;
      else
        undefine q.head;
        undefine q.head_word;
        undefine q.head_index;
        undefine q.remaining;
        undefine q.sequence;
        if FAULT != 1 then undefine q.tail; endif;
        Resequence(t);
      endif;
      undefine q.next;
      q.next_read := false;
    elsif leaves then
      q.head := q.next;
      q.head_word := 0;
      q.head_index := q.head_index + 1;
      q.remaining := q.remaining - 1;
      undefine q.next;
      q.next_read := false;
    else
      q.head_word := q.head_word + 1;
      q.remaining := q.remaining - 1;
    endif;
  endalias;

  -- free only after the last word of the segment has gone
  if frees then Release(s); endif;
end;

function BurstEndReady(): boolean;
begin
  return burst.active & burst.frame = 0 & !FrameReady();
end;

-- The unspent commit passes to the next waiting requests of the T-CONT, each
-- up to its own cap, and what is left comes off committed.
rule "burst end"
  BurstEndReady()
==>
var unspent: Size;
    give: Size;
begin
  unspent := burst.commit - burst.spent;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo_count then
      if fifo[i].tcont = burst.tcont then
        give := Min(unspent, fifo[i].size - HEADER_WORDS - fifo[i].commit);
        fifo[i].commit := fifo[i].commit + give;
        unspent := unspent - give;
      endif;
    endif;
  endfor;
  if FAULT != 7 then
    queue[burst.tcont].committed := queue[burst.tcont].committed - unspent;
  endif;

  undefine burst;
  burst.active := false;
end;

-- The link of the tail segment is read before anything is linked to it, so
-- the read returns whatever the memory holds.
function LinkReadReady(t: Tcont): boolean;
begin
  return queue[t].packets > 0 & !queue[t].next_read;
end;

ruleset t: Tcont do
  rule "link read"
    LinkReadReady(t)
  ==>
  begin
    alias q: queue[t] do
      if isundefined(link[q.head].next) then
        undefine q.next;
      else
        q.next := link[q.head].next;
      endif;
      q.next_read := true;
    endalias;
  end;
end;

-- FLUSH

function FlushReady(): boolean;
begin
  return flush_state = FLUSH_WAIT
       & (pending[flush_tcont] = 0 | FAULT = 4)
       & !RequestWaiting(flush_tcont)
       & !(burst.active & burst.tcont = flush_tcont);
end;

rule "flush start"
  FlushReady()
==>
begin
  flush_state := FLUSH_WALK;
end;

function FlushStepReady(): boolean;
begin
  return flush_state = FLUSH_WALK & return_count < RETURN_DEPTH;
end;

rule "flush step"
  FlushStepReady()
==>
var s: Segment;
    t: Tcont;
begin
  t := flush_tcont;
  alias q: queue[t] do
    if q.packets = 0 then
      if q.committed != 0 then error "flush with commits outstanding"; endif;
      ClearQueue(t);
      flush_state := FLUSH_IDLE;
      undefine flush_tcont;
    else
      s := q.head;
      if s = q.tail then
        Release(s);
        ClearQueue(t);
        flush_state := FLUSH_IDLE;
        undefine flush_tcont;
      else
        if isundefined(link[s].next) then error "flush follows a link that was never written"; endif;
        if link[s].last then q.packets := q.packets - 1; endif;
        q.head := link[s].next;
        undefine q.next;
        q.next_read := false;
        Release(s);
      endif;
    endif;
  endalias;
end;

-- CHECKS

function OwnersExact(expected: 0..1): boolean;
var count: array[Segment] of 0..SEGMENT_COUNT + 8;
    at: Segment;
begin
  for s: Segment do
    count[s] := 0;
    if free[s] then count[s] := count[s] + 1; endif;
    if retained[s] then count[s] := count[s] + 1; endif;
  endfor;
  if packet.valid then
    count[packet.first] := count[packet.first] + 1;
    if SegmentsNeeded(packet.length) = 2 then count[packet.last] := count[packet.last] + 1; endif;
  endif;
  if append.valid then
    count[append.first] := count[append.first] + 1;
    if SegmentsNeeded(append.length) = 2 then count[append.last] := count[append.last] + 1; endif;
  endif;
  for i := 0 to RETURN_DEPTH - 1 do
    if i < return_count then count[returns[i]] := count[returns[i]] + 1; endif;
  endfor;

  -- a broken list shows up in ListConsistent, so stop at the first gap
  for t: Tcont do
    if queue[t].packets > 0 then
      at := queue[t].head;
      for step := 1 to SEGMENT_COUNT do
        if !isundefined(at) then
          count[at] := count[at] + 1;
          if at = queue[t].tail | isundefined(link[at].next) then
            undefine at;
          else
            at := link[at].next;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  return forall s: Segment do count[s] = expected endforall;
end;

-- Walks the list from the head and checks it against the packet count and,
-- outside a flush, the queued words.
function ListConsistent(t: Tcont): boolean;
var at: Segment;
    packets: SegmentCount;
    words: 0..SEGMENT_COUNT * PACKET_WORDS;
begin
  alias q: queue[t] do
    if q.packets = 0 then
      return q.queued = 0 & isundefined(q.head);
    endif;
    at := q.head;
    packets := 0;
    words := q.remaining;
    for step := 1 to SEGMENT_COUNT do
      if isundefined(data[at].tcont) | isundefined(link[at].last) then return false; endif;
      if data[at].tcont != t then return false; endif;
      if link[at].last then packets := packets + 1; endif;
      if at = q.tail then
        return link[at].last
             & packets = q.packets
             & (words = q.queued | (Flushing(t) & flush_state = FLUSH_WALK));
      endif;
      if isundefined(link[at].next) then return false; endif;
      if link[at].last then
        at := link[at].next;
        if isundefined(descriptor[at].length) then return false; endif;
        words := words + descriptor[at].length;
      else
        at := link[at].next;
      endif;
    endfor;
    return false;
  endalias;
end;

function Outstanding(t: Tcont): WordCount;
var total: WordCount;
begin
  total := 0;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo_count then
      if fifo[i].tcont = t then total := total + fifo[i].commit; endif;
    endif;
  endfor;
  if burst.active then
    if burst.tcont = t then total := total + burst.commit - burst.spent; endif;
  endif;
  return total;
end;

invariant "every segment has exactly one owner"
  free_state = FREE_BIST
  | OwnersExact(free_state = FREE_INIT ? 0 : 1);

invariant "queue lists match their counters"
  free_state = FREE_BIST
  | forall t: Tcont do ListConsistent(t) endforall;

invariant "committed equals the commits outstanding"
  forall t: Tcont do
    queue[t].committed = Outstanding(t) & queue[t].committed <= queue[t].queued
  endforall;

-- Deadlock shows as work in flight with no unit able to move.
function WorkInFlight(): boolean;
begin
  return return_count > 0
       | packet.valid
       | append.valid
       | fifo_count > 0
       | burst.active
       | flush_state != FLUSH_IDLE
       | free_state != FREE_READY;
end;

function UnitCanMove(): boolean;
begin
  return FreePushReady()
       | AppendSendReady()
       | append.valid
       | BurstStartReady()
       | FrameReady()
       | SendReady()
       | BurstEndReady()
       | (exists t: Tcont do LinkReadReady(t) endexists)
       | FlushReady()
       | FlushStepReady()
       | free_state != FREE_READY;
end;

invariant "no deadlock"
  !WorkInFlight() | UnitCanMove();

-- RESET

startstate "reset"
begin
  for s: Segment do
    free[s] := false;
    retained[s] := false;
  endfor;
  free_state := FREE_INIT;
  undefine returns;
  return_count := 0;

  undefine packet;
  packet.valid := false;
  undefine append;
  append.valid := false;

  undefine link;
  undefine descriptor;
  undefine data;

  for t: Tcont do
    pending[t] := 0;
    ClearQueue(t);
    enabled[t] := false;
  endfor;

  undefine fifo;
  fifo_count := 0;
  undefine burst;
  burst.active := false;
  flush_state := FLUSH_IDLE;
  undefine flush_tcont;
end;
