-- Cut to finish within five minutes. Left out against the design:
--   more than one allocation waiting behind the running burst
--   allocations of other than two words, so a shorter one is a burst that
--     stops early
--   packets longer than three words
--   the two-bank first read of a burst, so the walk reads one word a cycle
--   the segment prefetch, so the enqueue pops the free list directly
--   the flush as a sequence of cycles: it frees the whole list of an idle
--     T-CONT at once, between two cycles, and the T-CONT is enabled again
--     at once
--   BIST and the free-list initialisation, which start only with the walk
--     idle and so act on the chain as a flush does
--   an admission test by the packet's own size: every packet needs two free
--     segments, so a segment freed in a fill cannot return as a head before
--     the next job starts
--   a full append queue: four segments and the admission cut let at most
--     two written packets wait, so the pop term of append_ok is never taken
--   the finisher, because the head moves only onto a segment the chain knows
--   the planning cycle after the last read of a burst, in which the chain
--     still asks for links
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
  APPEND_DEPTH: 3;
  CHAIN_DEPTH: 3;                       -- as many as follow a head in 4 segments
  FIFO_DEPTH: 1;
  LARGEST_CAP: 2;                       -- words of every allocation
  SEQUENCE_COUNT: 2;
  STALL_LIMIT: 5;                       -- cycles the walk may wait in a row
  APPEND_LIMIT: 3;                      -- cycles a written packet may wait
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
  ChainCount: 0..CHAIN_DEPTH;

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

  BankRead: record
    valid: boolean;
    segment: Segment;
    frees: boolean;                     -- last word of its segment
  end;

  Queue: record
    packets: SegmentCount;
    queued: WordCount;
    committed: WordCount;
    head: Segment;
    position: Position;
    length: PacketLength;
    sequence: Sequence;
    next: Segment;                      -- written back at a burst end, undefined if unknown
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

  ChainEntry: record
    segment: Segment;
    start: boolean;                     -- begins a packet
    length: PacketLength;               -- undefined until its descriptor is back
    sequence: Sequence;
  end;

  -- One port B read: the link of a segment, its descriptor, or both.
  ChainRead: record
    valid: boolean;
    segment: Segment;
    linked: boolean;
    entry: LinkEntry;
    described: boolean;
    descriptor: Descriptor;
  end;

  Walk: record
    valid: boolean;                     -- holds a chain for tcont
    tcont: Tcont;
    segment: Segment;                   -- reader segment, of the last word read
    advance: boolean;                   -- its words are read, the next read pops the chain
    live: boolean;                      -- chain_live
    kept: boolean;                      -- kept at the last start, fault 18 only
    count: ChainCount;
    chain: array[0..CHAIN_DEPTH - 1] of ChainEntry;
  end;

var
  -- free list
  free_list: array[0..SEGMENT_COUNT - 1] of Segment;
  free_count: SegmentCount;
  free_push: Segment;                   -- registered push, undefined when idle

  -- enqueue
  current: Current;
  append_queue: array[0..APPEND_DEPTH - 1] of Finished;  -- written, waiting to append
  append_count: 0..APPEND_DEPTH;
  link_queue: array[0..LINK_QUEUE_DEPTH - 1] of LinkWrite;
  link_queue_count: 0..LINK_QUEUE_DEPTH;

  -- banks and memories
  staging: array[Bank] of Staging;
  bank: array[Bank] of array[Segment] of Tag;
  link: array[Segment] of LinkEntry;
  descriptor: array[Segment] of Descriptor;
  bank_read: array[0..1] of BankRead;   -- issued one and two cycles ago
  chain_read: array[0..1] of ChainRead;

  -- queue state
  queue: array[Tcont] of Queue;
  tail_write: TailWrite;
  commit: Commit;
  late_append: LateAppend;

  -- dequeue
  fifo: array[0..FIFO_DEPTH - 1] of Request;
  fifo_count: 0..FIFO_DEPTH;
  burst: Burst;
  walk: Walk;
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

-- Chain index of the segment after the head.
function HeadNextIndex(): ChainCount;
begin
  if walk.advance then return 1; else return 0; endif;
end;

-- A segment that the walk needs must have come back before this cycle. A
-- descriptor may come back in the cycle that uses it.
function HeadReady(q: Queue; t: Tcont; known: ChainCount): boolean;
var index: ChainCount;
begin
  if q.packets = 0 | !walk.valid then return false; endif;
  if walk.tcont != t then return false; endif;
  if !LeavesSegment(q) then return true; endif;
  if q.position = q.length - 1 & q.packets = 1 then return true; endif;
  index := HeadNextIndex();
  if known <= index then return false; endif;
  if q.position = q.length - 1 then
    return !isundefined(walk.chain[index].length);
  endif;
  return true;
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

function EndsPacket(s: Segment): boolean;
begin
  if tail_write.valid then
    if tail_write.address = s then return true; endif;
  endif;
  return link[s].last;
end;

function EntryWritten(s: Segment): boolean;
begin
  if tail_write.valid then
    if tail_write.address = s then return true; endif;
  endif;
  return !isundefined(link[s].last);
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

procedure DropChain();
begin
  undefine walk;
  walk.valid := false;
  for i := 0 to 1 do
    undefine chain_read[i];
    chain_read[i].valid := false;
  endfor;
end;

-- CYCLE
-- Ingress 0 is an idle cycle, 1 the next beat of the packet, and n > 1 the
-- first beat of a packet of n - 1 words for T-CONT t. Stop ends the burst,
-- early as a full allocation does, or after any number of fill cycles once
-- its commit is spent.

ruleset t: Tcont; ingress: 0..PACKET_WORDS + 1; request: boolean; request_tcont: Tcont; stop: boolean do
  rule "cycle"
    (ingress = 1 -> current.active)
    & (ingress > 1 -> !current.active)
    & (ingress <= 1 & current.active -> t = current.tcont)
    & (!request -> request_tcont = t)
    & (stop -> burst.active)
  ==>
  var old_queue: array[Tcont] of Queue;
      old_free_push: Segment;
      old_bank_read: BankRead;
      old_chain_read: ChainRead;
      old_tail_write: TailWrite;
      old_commit: Commit;
      old_late_append: LateAppend;
      old_staging_count: array[Bank] of 0..STAGING_DEPTH;
      old_fifo_count: 0..FIFO_DEPTH;
      old_burst: Burst;
      old_finished: Finished;
      old_append_count: 0..APPEND_DEPTH;
      old_link_queue_count: 0..LINK_QUEUE_DEPTH;
      old_free_count: SegmentCount;
      old_chain_count: ChainCount;

      snapshot_queued: WordCount;
      snapshot_committed: WordCount;
      amount: Cap;
      bt: Tcont;
      s: Segment;
      read_bank: 0..BANK_COUNT;         -- BANK_COUNT when nothing is read
      port_write: boolean;
      port_address: Segment;
      port_entry: LinkEntry;
      ending: boolean;
      starting: boolean;
      keep: boolean;
      reads: boolean;
      retained: boolean;
      reader: Segment;
      reader_done: boolean;
      seeded: boolean;
      dropped: boolean;
      planning: boolean;
      pushed: boolean;
      front: Segment;
      want_link: boolean;
      want_descriptor: boolean;
      index: ChainCount;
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
    old_chain_read := chain_read[1];
    old_tail_write := tail_write;
    old_commit := commit;
    old_late_append := late_append;
    for b: Bank do
      old_staging_count[b] := staging[b].count;
    endfor;
    old_fifo_count := fifo_count;
    old_burst := burst;
    if append_count > 0 then
      old_finished := append_queue[0];
    else
      undefine old_finished;
      old_finished.valid := false;
    endif;
    old_append_count := append_count;
    old_link_queue_count := link_queue_count;
    old_free_count := free_count;
    if walk.valid then
      old_chain_count := walk.count;
    else
      old_chain_count := 0;
    endif;
    read_bank := BANK_COUNT;

    -- SNAPSHOT AND COMMIT
    -- The snapshot excludes this cycle's updates and takes the commit that
    -- is registered but not yet applied.
    if request then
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
      amount := Min(snapshot_queued - snapshot_committed, LARGEST_CAP);
    endif;

    -- EGRESS AND FREE LIST
    -- A segment goes back only when its last word is on the egress.
    undefine free_push;
    if old_bank_read.valid & old_bank_read.frees then
      free_push := old_bank_read.segment;
      FreeSegment(old_bank_read.segment);
      if walk.valid then
        if walk.segment = old_bank_read.segment then walk.live := false; endif;
      endif;
    endif;
    bank_read[1] := bank_read[0];
    undefine bank_read[0];
    bank_read[0].valid := false;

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
    -- The wrap-up of a burst runs in its last cycle, and the next job starts
    -- in that cycle. The job keeps the chain and the reads in flight when it
    -- goes on with the same T-CONT from the reader segment.
    ending := old_burst.active & stop;
    if ending then
      bt := old_burst.tcont;
      unspent := old_burst.left;
      for i := 0 to FIFO_DEPTH - 1 do
        if i < old_fifo_count & FAULT != 15 then
          if fifo[i].tcont = bt then
            give := Min(unspent, fifo[i].cap - fifo[i].commit);
            fifo[i].commit := fifo[i].commit + give;
            unspent := unspent - give;
          endif;
        endif;
      endfor;
      queue[bt].committed := queue[bt].committed - unspent;
      defined_committed[bt] := defined_committed[bt] - unspent;

      -- head write-back
      if walk.valid & queue[bt].packets > 0 then
        index := HeadNextIndex();
        if walk.count > index then
          queue[bt].next := walk.chain[index].segment;
        endif;
      endif;
      undefine burst;
      burst.active := false;
    endif;

    starting := (!old_burst.active | ending) & old_fifo_count > 0;
    keep := false;
    seeded := false;
    dropped := false;
    if starting then
      bt := fifo[0].tcont;
      burst.active := true;
      burst.tcont := bt;
      burst.left := fifo[0].commit;
      if FAULT = 15 & ending then
        -- the job leaves the unspent commit behind in committed
        if old_burst.tcont = bt then
          give := Min(old_burst.left, fifo[0].cap - fifo[0].commit);
          queue[bt].committed := queue[bt].committed + give;
          defined_committed[bt] := defined_committed[bt] + give;
        endif;
      endif;
      for i := 0 to FIFO_DEPTH - 1 do
        if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; endif;
      endfor;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];

      -- KEEP TEST
      -- A start keeps the chain only while the walk is busy with the same
      -- T-CONT and the new job reads. Behind a finished packet the head must
      -- be chain entry 0 at word 0 (start_pop). Otherwise the head must be in
      -- the reader segment and chain_live set.
      reads := queue[bt].packets > 0 & burst.left > 0;
      if (ending | (FAULT = 17 & !old_burst.active)) & walk.valid & reads then
        if walk.tcont = bt then
          if walk.advance & queue[bt].position = 0 then
            if FAULT = 19 then
              keep := true;
            elsif walk.count > 0 then
              keep := walk.chain[0].segment = queue[bt].head;
            endif;
          endif;
          if !keep & (walk.live | FAULT = 16) then
            keep := queue[bt].head = walk.segment;
          endif;
        endif;
      endif;

      if keep then
        walk.live := true;
        walk.kept := FAULT = 18;
      else
        retained := walk.valid & !reads;
        if retained then
          retained := walk.tcont = bt;
        endif;
        if retained then
          reader := walk.segment;
          reader_done := walk.advance;
        endif;
        if FAULT = 13 then
          -- reads in flight survive a fresh start
          undefine walk;
          walk.valid := false;
        else
          DropChain();
          dropped := true;
        endif;
        if queue[bt].packets > 0 then
          walk.valid := true;
          walk.tcont := bt;
          walk.count := 0;
          walk.segment := queue[bt].head;
          walk.advance := false;
          walk.live := reads;
          walk.kept := false;
          if !isundefined(queue[bt].next) then
            -- a known next segment starts the chain, and begins a packet when
            -- the head packet ends in the head segment
            walk.chain[0].segment := queue[bt].next;
            walk.chain[0].start := (queue[bt].length - 1) / BANK_COUNT = queue[bt].position / BANK_COUNT;
            walk.count := 1;
            seeded := true;
          endif;
        elsif retained then
          -- the reader segment of an empty T-CONT stays, with chain_live low
          walk.valid := true;
          walk.tcont := bt;
          walk.count := 0;
          walk.segment := reader;
          walk.advance := reader_done;
          walk.live := false;
          walk.kept := false;
        endif;
      endif;
      undefine queue[bt].next;
    elsif ending & FAULT != 17 then
      DropChain();
      dropped := true;
    endif;

    -- CHAIN READ DATA
    -- A descriptor goes to the chain entry of its segment. A link result
    -- adds the segment after the front, with the front's end flag, and is
    -- dropped while the walk plans no data, because no descriptor read
    -- follows it then.
    planning := old_burst.active & old_burst.left > 0 & !stop;
    pushed := false;
    if old_chain_read.valid & !dropped then
      if !walk.valid then error "read returns to a walk that holds no chain"; endif;
      if old_chain_read.described then
        for i := 0 to CHAIN_DEPTH - 1 do
          if i < walk.count then
            if walk.chain[i].segment = old_chain_read.segment
               & walk.chain[i].start
               & isundefined(walk.chain[i].length) then
              if isundefined(old_chain_read.descriptor.length) then error "descriptor missing"; endif;
              walk.chain[i].length := old_chain_read.descriptor.length;
              walk.chain[i].sequence := old_chain_read.descriptor.sequence;
            endif;
          endif;
        endfor;
      endif;
      if old_chain_read.linked & (planning | keep) then
        if walk.count > 0 then
          front := walk.chain[walk.count - 1].segment;
        else
          front := walk.segment;
        endif;
        if old_chain_read.segment != front then error "link result for a segment behind the chain front"; endif;
        if isundefined(old_chain_read.entry.next) | isundefined(old_chain_read.entry.last) then
          error "walk took a link entry before it was written";
        endif;
        if walk.count = CHAIN_DEPTH then error "link result with the chain full"; endif;
        walk.chain[walk.count].segment := old_chain_read.entry.next;
        walk.chain[walk.count].start := old_chain_read.entry.last;
        walk.count := walk.count + 1;
        pushed := true;
      endif;
    endif;
    chain_read[1] := chain_read[0];
    undefine chain_read[0];
    chain_read[0].valid := false;

    -- WALK
    dequeued := false;
    if planning then
      bt := old_burst.tcont;
      if HeadReady(old_queue[bt], bt, old_chain_count) then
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

          -- reader steps into the first chain segment
          if walk.advance then
            if walk.count = 0 then error "reader has no segment to step into"; endif;
            if walk.chain[0].segment != s then error "head is not the first chain segment"; endif;
            for i := 0 to CHAIN_DEPTH - 1 do
              if i + 1 < walk.count then walk.chain[i] := walk.chain[i + 1]; endif;
            endfor;
            walk.count := walk.count - 1;
            undefine walk.chain[walk.count];
          endif;
          walk.segment := s;
          walk.advance := LeavesSegment(o);
          walk.live := true;

          if o.position = o.length - 1 then
            q.packets := q.packets - 1;
            out_sequence[bt] := (out_sequence[bt] + 1) % SEQUENCE_COUNT;
            if q.packets > 0 then
              if !walk.chain[0].start then error "link end flag missing at a packet end"; endif;
              q.head := walk.chain[0].segment;
              q.position := 0;
              q.length := walk.chain[0].length;
              q.sequence := walk.chain[0].sequence;
            else
              undefine q.head;
              undefine q.position;
              undefine q.length;
              undefine q.sequence;
              undefine q.tail;
            endif;
          elsif LeavesSegment(o) then
            if walk.chain[0].start then error "link end flag inside a packet"; endif;
            q.head := walk.chain[0].segment;
            q.position := o.position + 1;
          else
            q.position := o.position + 1;
          endif;
        endalias;
      endif;
    endif;

    -- stall bound
    if planning & !dequeued then
      if stall = STALL_LIMIT then error "walk stalled"; endif;
      stall := stall + 1;
    else
      stall := 0;
    endif;

    -- CHAIN READ ISSUE
    -- While the walk plans data, and in the cycle a job starts, the chain
    -- asks for the link of its front when no link read is in flight. It
    -- never asks while the front is its T-CONT's tail or was the tail in the
    -- cycle before, whose link the queue state may write in this one. A
    -- T-CONT without packets has the reader segment as its old tail. The
    -- descriptor of a packet start is read with the read that follows the
    -- result naming it.
    if walk.valid & (planning | starting) then
      if walk.count > 0 then
        front := walk.chain[walk.count - 1].segment;
      else
        front := walk.segment;
      endif;
      want_link := walk.count < CHAIN_DEPTH
                 & !(chain_read[1].valid & chain_read[1].linked)
                 & old_queue[walk.tcont].packets > 0;
      if want_link & FAULT != 10 then
        want_link := front != old_queue[walk.tcont].tail;
      endif;
      if want_link & old_tail_write.valid & FAULT != 11 then
        want_link := old_tail_write.address != front;
      endif;
      if FAULT = 18 & walk.kept & walk.count = 0 then
        want_link := false;
      endif;
      want_descriptor := (pushed | (seeded & FAULT != 14)) & walk.count > 0;
      if want_descriptor then
        want_descriptor := walk.chain[walk.count - 1].start;
      endif;
      if want_link | want_descriptor then
        chain_read[0].valid := true;
        chain_read[0].segment := front;
        chain_read[0].linked := want_link;
        chain_read[0].described := want_descriptor;
        -- a read and a write of one link address in one cycle return an
        -- undefined entry
        if want_link & !(port_write & port_address = front) then
          chain_read[0].entry := link[front];
        endif;
        if want_descriptor then
          chain_read[0].descriptor := descriptor[front];
        endif;
      endif;
    endif;

    -- APPEND
    -- Only a packet whose words have all left staging and whose inner link
    -- is written may be appended.
    appending := old_finished.valid
               & !InStaging(old_finished.first)
               & !InStaging(old_finished.last)
               & (old_finished.first = old_finished.last | !LinkQueued(old_finished.first));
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
          if old_finished.sequence != out_sequence[at] then error "packet out of order at append"; endif;
        else
          tail_write.valid := true;
          tail_write.tcont := at;
          tail_write.address := o.tail;
          tail_write.next := old_finished.first;
        endif;
        q.tail := old_finished.last;
        q.packets := q.packets + 1;
        if FAULT != 5 then
          q.queued := q.queued + old_finished.length;
        endif;
        defined_queued[at] := defined_queued[at] + old_finished.length;
      endalias;
      for i := 0 to APPEND_DEPTH - 1 do
        if i + 1 < append_count then append_queue[i] := append_queue[i + 1]; endif;
      endfor;
      append_count := append_count - 1;
      undefine append_queue[append_count];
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
    if request & fifo_count < FIFO_DEPTH then
      fifo[fifo_count].tcont := request_tcont;
      fifo[fifo_count].cap := LARGEST_CAP;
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
      link_writes := (word_bank = 0 & word > 0 ? 1 : 0) + (eop & FAULT = 9 ? 1 : 0);
      if old_staging_count[word_bank] < STAGING_DEPTH
         & old_link_queue_count + link_writes <= LINK_QUEUE_DEPTH
         & !(eop & old_append_count = APPEND_DEPTH & !appending)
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
          -- no entry for the last segment, whose link the next append writes
          s := current.segments[word / BANK_COUNT];
          if FAULT = 9 then
            link_queue[link_queue_count].address := s;
            undefine link_queue[link_queue_count].entry.next;
            link_queue[link_queue_count].entry.last := true;
            link_queue_count := link_queue_count + 1;
          endif;
          descriptor[current.segments[0]].length := current.length;
          descriptor[current.segments[0]].sequence := current.sequence;

          alias entry: append_queue[append_count] do
            entry.valid := true;
            entry.tcont := current.tcont;
            entry.length := current.length;
            entry.sequence := current.sequence;
            entry.first := current.segments[0];
            entry.last := s;
          endalias;
          append_count := append_count + 1;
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
         & !(exists i: 0..APPEND_DEPTH - 1 do
               i < append_count & append_queue[i].tcont = x
             endexists) then
        in_sequence[x] := 0;
        out_sequence[x] := 0;
      endif;
    endfor;
  end;
end;

-- FLUSH
-- A disabled T-CONT is flushed once it has no allocation, no admitted
-- packet and no tail write in flight, and the walk is not busy with it.

function FlushReady(t: Tcont): boolean;
begin
  if queue[t].packets = 0 then return false; endif;
  if burst.active then
    if burst.tcont = t then return false; endif;
  endif;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo_count then
      if fifo[i].tcont = t then return false; endif;
    endif;
  endfor;
  if current.active then
    if current.tcont = t then return false; endif;
  endif;
  for i := 0 to APPEND_DEPTH - 1 do
    if i < append_count then
      if append_queue[i].tcont = t then return false; endif;
    endif;
  endfor;
  if tail_write.valid then
    if tail_write.tcont = t then return false; endif;
  endif;
  return true;
end;

ruleset t: Tcont do
  rule "flush"
    FlushReady(t)
  ==>
  var at: Segment;
      next: Segment;
      last: boolean;
  begin
    at := queue[t].head;
    for step := 1 to SEGMENT_COUNT do
      if !isundefined(at) then
        last := at = queue[t].tail;
        if !last then next := link[at].next; endif;
        FreeSegment(at);
        free_list[free_count] := at;
        free_count := free_count + 1;
        if last then undefine at; else at := next; endif;
      endif;
    endfor;
    undefine queue[t];
    queue[t].packets := 0;
    queue[t].queued := 0;
    queue[t].committed := 0;
    defined_queued[t] := 0;
    in_sequence[t] := 0;
    out_sequence[t] := 0;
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
  for i := 0 to APPEND_DEPTH - 1 do
    if i < append_count then
      count[append_queue[i].first] := count[append_queue[i].first] + 1;
      if append_queue[i].last != append_queue[i].first then
        count[append_queue[i].last] := count[append_queue[i].last] + 1;
      endif;
    endif;
  endfor;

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
    if isundefined(q.head) | isundefined(q.tail) | isundefined(q.length) then return false; endif;
    at := q.head;
    packets := 0;
    words := q.length - q.position;
    for step := 1 to SEGMENT_COUNT do
      -- the tail entry is written only by the next append
      if at = q.tail then
        return !EntryWritten(at) & packets + 1 = q.packets & (words = q.queued | FAULT = 5);
      endif;
      if !EntryWritten(at) | !HasNext(at) then return false; endif;
      if EndsPacket(at) then
        packets := packets + 1;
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

-- The chain holds the segments after the reader segment in list order, each
-- with the end flag of the segment before it and, for a packet start, the
-- descriptor once it is back. Past the head it follows the link memory.
function ChainCurrent(): boolean;
var at: Segment;
    first: ChainCount;
begin
  -- an idle walk holds no chain that a start may keep
  if !walk.valid | !burst.active then return true; endif;
  alias q: queue[walk.tcont] do
    if q.packets = 0 then return walk.count = 0; endif;
    if walk.advance then
      -- the reader left a list that has emptied and taken a new packet since
      if walk.count = 0 then return true; endif;
      if walk.chain[0].segment != q.head | walk.chain[0].start != (q.position = 0) then return false; endif;
      first := 1;
    else
      if walk.segment != q.head then return false; endif;
      first := 0;
    endif;
    at := q.head;
    for i := 0 to CHAIN_DEPTH - 1 do
      if i < walk.count then
        if i >= first then
          if at = q.tail | !EntryWritten(at) | !HasNext(at) then return false; endif;
          if walk.chain[i].segment != NextOf(at) | walk.chain[i].start != EndsPacket(at) then return false; endif;
          at := NextOf(at);
        endif;
        if !isundefined(walk.chain[i].length) then
          if !walk.chain[i].start
             | walk.chain[i].length != descriptor[walk.chain[i].segment].length
             | walk.chain[i].sequence != descriptor[walk.chain[i].segment].sequence then
            return false;
          endif;
        endif;
      endif;
    endfor;
    return true;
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

invariant "the read-ahead chain follows the list"
  ChainCurrent();

invariant "a written-back next segment follows the head"
  forall t: Tcont do
    !isundefined(queue[t].next)
      -> queue[t].packets > 0 & queue[t].head != queue[t].tail
         & HasNext(queue[t].head) & NextOf(queue[t].head) = queue[t].next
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
  undefine append_queue;
  append_count := 0;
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
  endfor;

  for t: Tcont do
    undefine queue[t];
    queue[t].packets := 0;
    queue[t].queued := 0;
    queue[t].committed := 0;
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
  DropChain();
  stall := 0;
  append_wait := 0;
end;
