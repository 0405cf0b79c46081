-- Cut to finish within five minutes. Left out against the design:
--   more than one allocation waiting behind the running burst
--   packets longer than three words and commits above two words
--   the two-bank first read of a burst, so the walk reads one word a cycle
--
-- Word w of a segment lives in bank w, and a packet starts at word 0 of its
-- first segment. One rule is one clock cycle.

const
  TCONT_COUNT: 2;
  SEGMENT_COUNT: 4;
  BANK_COUNT: 2;
  PACKET_SEGMENTS: 2;                   -- admission threshold, largest packet
  PACKET_WORDS: 3;                      -- a fourth word adds no new case
  STAGING_DEPTH: 2;
  LINK_QUEUE_DEPTH: 2;                  -- enqueue link writes waiting for the port
  FIFO_DEPTH: 1;
  LARGEST_CAP: 2;                       -- words an allocation may commit
  SEQUENCE_COUNT: 2;
  STALL_LIMIT: 2;                       -- cycles the walk may wait in a row
  APPEND_LIMIT: 2;                      -- cycles a written packet may wait
  FAULT: 0;                             -- seeded fault, 0 for the design

type
  Tcont: scalarset(TCONT_COUNT);
  Segment: scalarset(SEGMENT_COUNT);
  Bank: 0..BANK_COUNT - 1;
  Position: 0..PACKET_WORDS - 1;
  PacketLength: 1..PACKET_WORDS;
  WordCount: 0..SEGMENT_COUNT * BANK_COUNT;
  SegmentCount: 0..SEGMENT_COUNT;
  Cap: 0..LARGEST_CAP;
  Sequence: 0..SEQUENCE_COUNT - 1;

  Tag: record
    tcont: Tcont;
    sequence: Sequence;
    position: Position;
  end;

  Staged: record
    segment: Segment;
    tag: Tag;
  end;

  Staging: record
    count: 0..STAGING_DEPTH;
    entry: array[0..STAGING_DEPTH - 1] of Staged;
  end;

  LinkEntry: record
    next: Segment;
    last: boolean;                      -- end of packet
  end;

  LinkWrite: record
    address: Segment;
    entry: LinkEntry;
  end;

  Descriptor: record
    length: PacketLength;
    sequence: Sequence;
  end;

  LinkRead: record
    valid: boolean;
    tcont: Tcont;
    segment: Segment;
    entry: LinkEntry;
    descriptor: Descriptor;
  end;

  BankRead: record
    valid: boolean;
    segment: Segment;
    frees: boolean;                     -- last word of its segment
  end;

  NextState: enum { NEXT_UNREAD, NEXT_PENDING, NEXT_KNOWN };

  Queue: record
    packets: SegmentCount;
    queued: WordCount;
    committed: WordCount;
    head: Segment;
    position: Position;
    length: PacketLength;               -- undefined until the descriptor is back
    sequence: Sequence;
    next: Segment;
    next_state: NextState;
    tail: Segment;
  end;

  Current: record
    active: boolean;
    tcont: Tcont;
    length: PacketLength;
    sequence: Sequence;
    written: 0..PACKET_WORDS;
    segments: array[0..PACKET_SEGMENTS - 1] of Segment;
  end;

  Finished: record
    valid: boolean;
    tcont: Tcont;
    length: PacketLength;
    sequence: Sequence;
    first: Segment;
    last: Segment;
  end;

  TailWrite: record
    valid: boolean;
    tcont: Tcont;
    address: Segment;
    next: Segment;
  end;

  Request: record
    tcont: Tcont;
    cap: Cap;
    commit: Cap;
  end;

  Commit: record
    valid: boolean;
    tcont: Tcont;
    amount: Cap;
  end;

  Burst: record
    active: boolean;
    tcont: Tcont;
    left: Cap;
  end;

  LateAppend: record
    valid: boolean;
    tcont: Tcont;
    length: PacketLength;
  end;

var
  -- free list
  free_list: array[0..SEGMENT_COUNT - 1] of Segment;
  free_count: SegmentCount;
  free_push: Segment;                   -- registered push, undefined when idle

  -- enqueue
  current: Current;
  finished: Finished;                   -- written, waiting to append
  link_queue: array[0..LINK_QUEUE_DEPTH - 1] of LinkWrite;
  link_queue_count: 0..LINK_QUEUE_DEPTH;

  -- banks and memories
  staging: array[Bank] of Staging;
  bank: array[Bank] of array[Segment] of Tag;
  link: array[Segment] of LinkEntry;
  descriptor: array[Segment] of Descriptor;
  bank_read: array[0..1] of BankRead;   -- issued one and two cycles ago
  link_read: array[0..1] of LinkRead;

  -- queue state
  queue: array[Tcont] of Queue;
  tail_write: TailWrite;
  commit: Commit;
  late_append: LateAppend;

  -- dequeue
  fifo: array[0..FIFO_DEPTH - 1] of Request;
  fifo_count: 0..FIFO_DEPTH;
  burst: Burst;
  stall: 0..STALL_LIMIT;
  append_wait: 0..APPEND_LIMIT;

  -- reference
  in_sequence: array[Tcont] of Sequence;
  out_sequence: array[Tcont] of Sequence;
  defined_queued: array[Tcont] of WordCount;
  defined_committed: array[Tcont] of WordCount;

-- HELPERS

function Min(a: WordCount; b: WordCount): WordCount;
begin
  if a < b then return a; else return b; endif;
end;

function LeavesSegment(q: Queue): boolean;
begin
  return q.position % BANK_COUNT = BANK_COUNT - 1 | q.position = q.length - 1;
end;

function NeedsNext(q: Queue): boolean;
begin
  return LeavesSegment(q) & (q.position < q.length - 1 | q.packets > 1);
end;

function HeadReady(q: Queue): boolean;
begin
  if q.packets = 0 then return false; endif;
  if isundefined(q.length) then return false; endif;
  return !NeedsNext(q) | q.next_state = NEXT_KNOWN;
end;

function InStaging(s: Segment): boolean;
begin
  return exists b: Bank do
           exists i: 0..STAGING_DEPTH - 1 do
             i < staging[b].count & staging[b].entry[i].segment = s
           endexists
         endexists;
end;

function LinkQueued(s: Segment): boolean;
begin
  return exists i: 0..LINK_QUEUE_DEPTH - 1 do
           i < link_queue_count & link_queue[i].address = s
         endexists;
end;

-- The tail link write sits in its register for one cycle, so checks look
-- through it.
function HasNext(s: Segment): boolean;
begin
  if tail_write.valid then
    if tail_write.address = s then return true; endif;
  endif;
  return !isundefined(link[s].next);
end;

function NextOf(s: Segment): Segment;
begin
  if tail_write.valid then
    if tail_write.address = s then return tail_write.next; endif;
  endif;
  return link[s].next;
end;

function InList(t: Tcont; s: Segment): boolean;
var at: Segment;
begin
  if queue[t].packets = 0 | isundefined(queue[t].head) then return false; endif;
  at := queue[t].head;
  for step := 1 to SEGMENT_COUNT do
    if !isundefined(at) then
      if at = s then return true; endif;
      if at = queue[t].tail | !HasNext(at) then return false; endif;
      at := NextOf(at);
    endif;
  endfor;
  return false;
end;

procedure FreeSegment(s: Segment);
begin
  for b: Bank do
    undefine bank[b][s];
  endfor;
  undefine link[s];
  undefine descriptor[s];
end;

-- CYCLE
-- Ingress 0 is an idle cycle, 1 the next beat of the packet, and n > 1 the
-- first beat of a packet of n - 1 words for T-CONT t. A request cap of 0 is
-- no request, and cut ends the burst early as a full allocation does.

ruleset t: Tcont; ingress: 0..PACKET_WORDS + 1; request_tcont: Tcont; request_cap: Cap; cut: boolean do
  rule "cycle"
    (ingress = 1 -> current.active)
    & (ingress > 1 -> !current.active)
    & (ingress <= 1 & current.active -> t = current.tcont)
    & (request_cap = 0 -> request_tcont = t)
    & (cut -> burst.active & burst.left > 0)
  ==>
  var old_queue: array[Tcont] of Queue;
      old_free_push: Segment;
      old_bank_read: BankRead;
      old_link_read: LinkRead;
      old_tail_write: TailWrite;
      old_commit: Commit;
      old_late_append: LateAppend;
      old_staging_count: array[Bank] of 0..STAGING_DEPTH;
      old_fifo_count: 0..FIFO_DEPTH;
      old_burst: Burst;
      old_finished: Finished;
      old_link_queue_count: 0..LINK_QUEUE_DEPTH;
      old_free_count: SegmentCount;

      snapshot_queued: WordCount;
      snapshot_committed: WordCount;
      amount: Cap;
      bt: Tcont;
      s: Segment;
      read_bank: 0..BANK_COUNT;         -- BANK_COUNT when nothing is read
      moved: boolean;
      port_write: boolean;
      port_address: Segment;
      port_entry: LinkEntry;
      appending: boolean;
      at: Tcont;
      dequeued: boolean;
      unspent: Cap;
      give: Cap;
      word: Position;
      word_bank: Bank;
      eop: boolean;
      link_writes: 0..2;
      taken: Segment;
      tag: Tag;
  begin
    old_queue := queue;
    if isundefined(free_push) then
      undefine old_free_push;
    else
      old_free_push := free_push;
    endif;
    old_bank_read := bank_read[1];
    old_link_read := link_read[1];
    old_tail_write := tail_write;
    old_commit := commit;
    old_late_append := late_append;
    for b: Bank do
      old_staging_count[b] := staging[b].count;
    endfor;
    old_fifo_count := fifo_count;
    old_burst := burst;
    old_finished := finished;
    old_link_queue_count := link_queue_count;
    old_free_count := free_count;
    read_bank := BANK_COUNT;

    -- SNAPSHOT AND COMMIT
    -- The snapshot excludes this cycle's updates and takes the commit that
    -- is registered but not yet applied.
    if request_cap > 0 then
      snapshot_queued := old_queue[request_tcont].queued;
      snapshot_committed := old_queue[request_tcont].committed;
      if FAULT != 4 & old_commit.valid then
        if old_commit.tcont = request_tcont then
          snapshot_committed := snapshot_committed + old_commit.amount;
        endif;
      endif;
      if snapshot_queued != defined_queued[request_tcont]
         | snapshot_committed != defined_committed[request_tcont] then
        error "snapshot differs from the defined occupancy";
      endif;
      if snapshot_committed > snapshot_queued then error "committed above queued"; endif;
      amount := Min(snapshot_queued - snapshot_committed, request_cap);
    endif;

    -- EGRESS AND FREE LIST
    -- A segment goes back only when its last word is on the egress.
    undefine free_push;
    if old_bank_read.valid & old_bank_read.frees then
      free_push := old_bank_read.segment;
      FreeSegment(old_bank_read.segment);
    endif;
    bank_read[1] := bank_read[0];
    undefine bank_read[0];
    bank_read[0].valid := false;

    -- LINK READ DATA
    -- Data for a head that has moved on is dropped. A hand-off answers only
    -- the link, so the descriptor read with it is still taken.
    if old_link_read.valid then
      alias q: queue[old_link_read.tcont] do
        if q.packets > 0 then
          if q.head = old_link_read.segment then
            if isundefined(q.length) & (q.next_state = NEXT_PENDING | FAULT != 8) then
              if isundefined(old_link_read.descriptor.length) then error "descriptor missing"; endif;
              q.length := old_link_read.descriptor.length;
              q.sequence := old_link_read.descriptor.sequence;
            endif;
            if q.next_state = NEXT_PENDING then
              if isundefined(old_link_read.entry.next) then
                undefine q.next;
              else
                q.next := old_link_read.entry.next;
              endif;
              q.next_state := NEXT_KNOWN;
            endif;
          endif;
        endif;
      endalias;
    endif;
    link_read[1] := link_read[0];
    undefine link_read[0];
    link_read[0].valid := false;

    -- LINK WRITE PORT
    -- The queue state's tail write has priority over the enqueue.
    port_write := false;
    if old_tail_write.valid then
      if !InList(old_tail_write.tcont, old_tail_write.address) then
        error "tail link written into a segment the T-CONT no longer holds";
      endif;
      port_write := true;
      port_address := old_tail_write.address;
      port_entry.next := old_tail_write.next;
      port_entry.last := true;
    elsif old_link_queue_count > 0 then
      port_write := true;
      port_address := link_queue[0].address;
      port_entry := link_queue[0].entry;
      for i := 0 to LINK_QUEUE_DEPTH - 1 do
        if i + 1 < link_queue_count then link_queue[i] := link_queue[i + 1]; endif;
      endfor;
      link_queue_count := link_queue_count - 1;
      undefine link_queue[link_queue_count];
    endif;
    undefine tail_write;
    tail_write.valid := false;

    -- BURST END AND START
    if old_burst.active & (old_burst.left = 0 | cut) then
      unspent := old_burst.left;
      for i := 0 to FIFO_DEPTH - 1 do
        if i < old_fifo_count then
          if fifo[i].tcont = old_burst.tcont then
            give := Min(unspent, fifo[i].cap - fifo[i].commit);
            fifo[i].commit := fifo[i].commit + give;
            unspent := unspent - give;
          endif;
        endif;
      endfor;
      queue[old_burst.tcont].committed := queue[old_burst.tcont].committed - unspent;
      defined_committed[old_burst.tcont] := defined_committed[old_burst.tcont] - unspent;
      undefine burst;
      burst.active := false;
    elsif !old_burst.active & old_fifo_count > 0 then
      burst.active := true;
      burst.tcont := fifo[0].tcont;
      burst.left := fifo[0].commit;
      for i := 0 to FIFO_DEPTH - 1 do
        if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; endif;
      endfor;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];
    endif;

    -- WALK
    dequeued := false;
    moved := false;
    if old_burst.active & old_burst.left > 0 & !cut then
      bt := old_burst.tcont;
      if HeadReady(old_queue[bt]) then
        dequeued := true;
        alias q: queue[bt]; o: old_queue[bt] do
          s := o.head;
          read_bank := o.position % BANK_COUNT;

          -- data and order
          if isundefined(bank[read_bank][s].tcont) then error "dequeue reads a word that is not there"; endif;
          if bank[read_bank][s].tcont != bt
             | bank[read_bank][s].sequence != o.sequence
             | bank[read_bank][s].position != o.position then
            error "word belongs to another packet";
          endif;
          if o.sequence != out_sequence[bt] then error "packet out of order"; endif;

          bank_read[0].valid := true;
          bank_read[0].segment := s;
          bank_read[0].frees := LeavesSegment(o);

          q.queued := q.queued - 1;
          q.committed := q.committed - 1;
          defined_queued[bt] := defined_queued[bt] - 1;
          defined_committed[bt] := defined_committed[bt] - 1;
          burst.left := burst.left - 1;

          if NeedsNext(o) & isundefined(o.next) then
            error "dequeue follows a link that was never written";
          endif;
          if o.position = o.length - 1 then
            q.packets := q.packets - 1;
            out_sequence[bt] := (out_sequence[bt] + 1) % SEQUENCE_COUNT;
            if q.packets > 0 then
              q.head := o.next;
              moved := true;
              q.position := 0;
              undefine q.length;
              undefine q.sequence;
            else
              undefine q.head;
              undefine q.position;
              undefine q.length;
              undefine q.sequence;
              undefine q.tail;
            endif;
            undefine q.next;
            q.next_state := NEXT_UNREAD;
          elsif LeavesSegment(o) then
            q.head := o.next;
            moved := true;
            q.position := o.position + 1;
            undefine q.next;
            q.next_state := NEXT_UNREAD;
          else
            q.position := o.position + 1;
          endif;
        endalias;
      endif;
    endif;

    -- stall bound
    if old_burst.active & old_burst.left > 0 & !cut & !dequeued then
      if stall = STALL_LIMIT then error "walk stalled"; endif;
      stall := stall + 1;
    else
      stall := 0;
    endif;

    -- LINK READ ISSUE
    -- The link and descriptor of a segment are read in the cycle the head
    -- moves onto it, or in the first burst cycle after an append set the
    -- head. A read and a write of one link address in one cycle return an
    -- undefined entry.
    if old_burst.active then
      bt := old_burst.tcont;
      if queue[bt].packets > 0 & (moved | old_queue[bt].next_state = NEXT_UNREAD) then
        s := queue[bt].head;
        link_read[0].valid := true;
        link_read[0].tcont := bt;
        link_read[0].segment := s;
        if port_write & port_address = s then
          undefine link_read[0].entry;
        else
          link_read[0].entry := link[s];
        endif;
        link_read[0].descriptor := descriptor[s];
        queue[bt].next_state := NEXT_PENDING;
      endif;
    endif;

    -- HAND-OFF
    -- In the cycle the tail link is written, a head that sits on the old
    -- tail after this cycle's walk takes the new first segment from the
    -- queue state, because its read of that link collides with the write.
    if old_tail_write.valid & FAULT != 2 & FAULT != 3 & FAULT != 6 then
      alias q: queue[old_tail_write.tcont] do
        if q.packets > 0 then
          if q.head = old_tail_write.address then
            q.next := old_tail_write.next;
            q.next_state := NEXT_KNOWN;
          endif;
        endif;
      endalias;
    endif;

    -- APPEND
    -- Only a packet whose words have all left staging and whose own links
    -- are written may be appended.
    appending := old_finished.valid
               & !InStaging(old_finished.first)
               & !InStaging(old_finished.last)
               & !LinkQueued(old_finished.first)
               & !LinkQueued(old_finished.last);
    if old_finished.valid & !appending then
      if append_wait = APPEND_LIMIT then error "append stalled"; endif;
      append_wait := append_wait + 1;
    else
      append_wait := 0;
    endif;
    if appending then
      at := old_finished.tcont;
      alias q: queue[at]; o: old_queue[at] do
        -- the T-CONT counts as empty once this cycle's dequeue update is in
        if (FAULT = 1 & o.packets = 0) | (FAULT != 1 & q.packets = 0) then
          q.head := old_finished.first;
          q.position := 0;
          q.length := old_finished.length;
          q.sequence := old_finished.sequence;
          undefine q.next;
          q.next_state := NEXT_UNREAD;
          if old_finished.sequence != out_sequence[at] then error "packet out of order at append"; endif;
        else
          tail_write.valid := true;
          tail_write.tcont := at;
          tail_write.address := o.tail;
          tail_write.next := old_finished.first;

          if FAULT = 2 & o.packets > 0 then
            if o.head = o.tail & o.next_state != NEXT_UNREAD then
              q.next := old_finished.first;
              q.next_state := NEXT_KNOWN;
            endif;
          endif;
          -- a head on the old tail after this cycle's walk takes the new first
          -- segment now, because a link it has read or is reading is stale
          if FAULT != 2 & FAULT != 3 & FAULT != 7 & q.packets > 0 then
            if q.head = o.tail then
              q.next := old_finished.first;
              q.next_state := NEXT_KNOWN;
            endif;
          endif;
        endif;
        q.tail := old_finished.last;
        q.packets := q.packets + 1;
        if FAULT != 5 then
          q.queued := q.queued + old_finished.length;
        endif;
        defined_queued[at] := defined_queued[at] + old_finished.length;
      endalias;
      undefine finished;
      finished.valid := false;
    endif;

    if FAULT = 5 then
      if old_late_append.valid then
        queue[old_late_append.tcont].queued := queue[old_late_append.tcont].queued + old_late_append.length;
      endif;
      undefine late_append;
      late_append.valid := appending;
      if appending then
        late_append.tcont := old_finished.tcont;
        late_append.length := old_finished.length;
      endif;
    endif;

    -- COUNTERS
    if old_commit.valid then
      queue[old_commit.tcont].committed := queue[old_commit.tcont].committed + old_commit.amount;
    endif;
    undefine commit;
    commit.valid := false;
    if request_cap > 0 & fifo_count < FIFO_DEPTH then
      fifo[fifo_count].tcont := request_tcont;
      fifo[fifo_count].cap := request_cap;
      fifo[fifo_count].commit := amount;
      fifo_count := fifo_count + 1;
      commit.valid := true;
      commit.tcont := request_tcont;
      commit.amount := amount;
      defined_committed[request_tcont] := defined_committed[request_tcont] + amount;
    endif;

    -- LINK MEMORY
    if port_write then
      link[port_address] := port_entry;
    endif;

    -- INGRESS
    -- The enqueue pops from the free list as it stood at the start of the
    -- cycle, and the registered push lands after the pop.
    if ingress > 0 then
      word := ingress = 1 ? current.written : 0;
      word_bank := word % BANK_COUNT;
      eop := (ingress = 1 & word = current.length - 1) | ingress = 2;
      link_writes := (word_bank = 0 & word > 0 ? 1 : 0) + (eop ? 1 : 0);
      if old_staging_count[word_bank] < STAGING_DEPTH
         & old_link_queue_count + link_writes <= LINK_QUEUE_DEPTH
         & !(eop & old_finished.valid)
         & (ingress = 1 | old_free_count >= PACKET_SEGMENTS) then

        -- packet start
        if ingress > 1 then
          current.active := true;
          current.tcont := t;
          current.length := ingress - 1;
          current.sequence := in_sequence[t];
          current.written := 0;
          in_sequence[t] := (in_sequence[t] + 1) % SEQUENCE_COUNT;
        endif;

        if word_bank = 0 then
          if old_free_count = 0 then error "enqueue ran out of segments"; endif;
          taken := free_list[0];
          for i := 0 to SEGMENT_COUNT - 1 do
            if i + 1 < free_count then free_list[i] := free_list[i + 1]; endif;
          endfor;
          free_count := free_count - 1;
          undefine free_list[free_count];
          current.segments[word / BANK_COUNT] := taken;
          if word > 0 then
            link_queue[link_queue_count].address := current.segments[word / BANK_COUNT - 1];
            link_queue[link_queue_count].entry.next := taken;
            link_queue[link_queue_count].entry.last := false;
            link_queue_count := link_queue_count + 1;
          endif;
        endif;

        tag.tcont := current.tcont;
        tag.sequence := current.sequence;
        tag.position := word;
        staging[word_bank].entry[staging[word_bank].count].segment := current.segments[word / BANK_COUNT];
        staging[word_bank].entry[staging[word_bank].count].tag := tag;
        staging[word_bank].count := staging[word_bank].count + 1;
        current.written := word + 1;

        if eop then
          s := current.segments[word / BANK_COUNT];
          link_queue[link_queue_count].address := s;
          undefine link_queue[link_queue_count].entry.next;
          link_queue[link_queue_count].entry.last := true;
          link_queue_count := link_queue_count + 1;
          descriptor[current.segments[0]].length := current.length;
          descriptor[current.segments[0]].sequence := current.sequence;

          finished.valid := true;
          finished.tcont := current.tcont;
          finished.length := current.length;
          finished.sequence := current.sequence;
          finished.first := current.segments[0];
          finished.last := s;
          undefine current;
          current.active := false;
        endif;
      endif;
    endif;

    -- FREE LIST
    if !isundefined(old_free_push) then
      free_list[free_count] := old_free_push;
      free_count := free_count + 1;
    endif;

    -- BANKS
    -- A bank that the dequeue reads this cycle keeps its staged writes.
    for b: Bank do
      if b != read_bank & old_staging_count[b] > 0 then
        bank[b][staging[b].entry[0].segment] := staging[b].entry[0].tag;
        for i := 0 to STAGING_DEPTH - 1 do
          if i + 1 < staging[b].count then staging[b].entry[i] := staging[b].entry[i + 1]; endif;
        endfor;
        staging[b].count := staging[b].count - 1;
        undefine staging[b].entry[staging[b].count];
      endif;
    endfor;

    -- Sequence numbers restart whenever a T-CONT holds no packet anywhere,
    -- which keeps states that differ only in them together.
    for x: Tcont do
      if queue[x].packets = 0
         & !(current.active & current.tcont = x)
         & !(finished.valid & finished.tcont = x) then
        in_sequence[x] := 0;
        out_sequence[x] := 0;
      endif;
    endfor;
  end;
end;

-- CHECKS

function OwnersExact(): boolean;
var count: array[Segment] of 0..SEGMENT_COUNT + 8;
    at: Segment;
begin
  for x: Segment do
    count[x] := 0;
  endfor;
  for i := 0 to SEGMENT_COUNT - 1 do
    if i < free_count then count[free_list[i]] := count[free_list[i]] + 1; endif;
  endfor;
  if !isundefined(free_push) then count[free_push] := count[free_push] + 1; endif;
  for i := 0 to 1 do
    if bank_read[i].valid then
      if bank_read[i].frees then
        count[bank_read[i].segment] := count[bank_read[i].segment] + 1;
      endif;
    endif;
  endfor;
  if current.active then
    for i := 0 to PACKET_SEGMENTS - 1 do
      if i * BANK_COUNT < current.written then
        count[current.segments[i]] := count[current.segments[i]] + 1;
      endif;
    endfor;
  endif;
  if finished.valid then
    count[finished.first] := count[finished.first] + 1;
    if finished.last != finished.first then
      count[finished.last] := count[finished.last] + 1;
    endif;
  endif;

  -- a broken list shows up in ListConsistent, so stop at the first gap
  for t: Tcont do
    if queue[t].packets > 0 & !isundefined(queue[t].head) then
      at := queue[t].head;
      for step := 1 to SEGMENT_COUNT do
        if !isundefined(at) then
          count[at] := count[at] + 1;
          if at = queue[t].tail | !HasNext(at) then
            undefine at;
          else
            at := NextOf(at);
          endif;
        endif;
      endfor;
    endif;
  endfor;

  return forall x: Segment do count[x] = 1 endforall;
end;

function ListConsistent(t: Tcont): boolean;
var at: Segment;
    packets: SegmentCount;
    words: 0..SEGMENT_COUNT * PACKET_WORDS;
begin
  alias q: queue[t] do
    if q.packets = 0 then
      return q.queued = 0 & isundefined(q.head) & isundefined(q.tail);
    endif;
    if isundefined(q.head) | isundefined(q.tail) then return false; endif;
    at := q.head;
    packets := 0;
    if isundefined(q.length) then
      if isundefined(descriptor[at].length) then return false; endif;
      words := descriptor[at].length;
    else
      words := q.length - q.position;
    endif;
    for step := 1 to SEGMENT_COUNT do
      if isundefined(link[at].last) then return false; endif;
      if link[at].last then packets := packets + 1; endif;
      if at = q.tail then
        return link[at].last & packets = q.packets & (words = q.queued | FAULT = 5);
      endif;
      if !HasNext(at) then return false; endif;
      if link[at].last then
        at := NextOf(at);
        if isundefined(descriptor[at].length) then return false; endif;
        words := words + descriptor[at].length;
      else
        at := NextOf(at);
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
    if burst.tcont = t then total := total + burst.left; endif;
  endif;
  return total;
end;

function Registered(t: Tcont): Cap;
begin
  if commit.valid then
    if commit.tcont = t then return commit.amount; endif;
  endif;
  return 0;
end;

invariant "every segment has exactly one owner"
  OwnersExact();

invariant "queue lists match their counters"
  forall t: Tcont do ListConsistent(t) endforall;

invariant "committed equals the commits outstanding"
  forall t: Tcont do
    queue[t].committed + Registered(t) = Outstanding(t)
    & defined_committed[t] <= defined_queued[t]
  endforall;

-- RESET

startstate "reset"
begin
  undefine free_list;
  free_count := 0;
  for x: Segment do
    free_list[free_count] := x;
    free_count := free_count + 1;
  endfor;
  undefine free_push;

  undefine current;
  current.active := false;
  undefine finished;
  finished.valid := false;
  undefine link_queue;
  link_queue_count := 0;

  for b: Bank do
    undefine staging[b];
    staging[b].count := 0;
  endfor;
  undefine bank;
  undefine link;
  undefine descriptor;
  for i := 0 to 1 do
    undefine bank_read[i];
    bank_read[i].valid := false;
    undefine link_read[i];
    link_read[i].valid := false;
  endfor;

  for t: Tcont do
    undefine queue[t];
    queue[t].packets := 0;
    queue[t].queued := 0;
    queue[t].committed := 0;
    queue[t].next_state := NEXT_UNREAD;
    in_sequence[t] := 0;
    out_sequence[t] := 0;
    defined_queued[t] := 0;
    defined_committed[t] := 0;
  endfor;
  undefine tail_write;
  tail_write.valid := false;
  undefine commit;
  commit.valid := false;
  undefine late_append;
  late_append.valid := false;

  undefine fifo;
  fifo_count := 0;
  undefine burst;
  burst.active := false;
  stall := 0;
  append_wait := 0;
end;
