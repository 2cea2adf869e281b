-- ACK/NAK, purge and replay pipeline of the transmit data link, one rule per clk_core cycle

const
  INDEX_DEPTH: 2;               -- index entries, addressed by seq mod INDEX_DEPTH
  SEQ_MOD: 4;                   -- 2 * INDEX_DEPTH
  BEATS: 4;                     -- replay buffer beats, two banks
  MAX_LEN: 2;                   -- beats per TLP
  FIFO_DEPTH: 4;                -- TX FIFO entries counted at the arbiter
  FIFO_RESERVE: 2;              -- only a replay's first beat may use these
  IDLE_LIMIT: 1;                -- idle fill stops here
  CAPTURE_DEPTH: 2;             -- beats held at the arbiter input
  NAK_LIMIT: 13;                -- cycles from the NAK leaving the RX FIFOs to the TX FIFO write
  GRANT_TO_FIFO: 4;             -- framer, framer, lane distribution, TX FIFO write
  REQUEST_CYCLE: 5;             -- replay request registered at the end of this cycle

type
  seq_t: 0..SEQ_MOD-1;
  beat_t: 0..BEATS-1;
  len_t: 1..MAX_LEN;
  part_t: 0..MAX_LEN-1;
  fifo_t: 0..FIFO_DEPTH;
  dllp_kind_t: enum { NONE, BAD, ACK, NAK };
  packet_t: enum { IDLE, NEW_TLP, REPLAY_TLP };

  entry_t: record
    start: beat_t;
    len: len_t;
    seq: seq_t;
  end;

  -- what a stored beat holds, for the data checks
  content_t: record
    seq: seq_t;
    part: part_t;
  end;

  acknak_t: record
    valid: boolean;
    nak: boolean;
    seq: seq_t;
  end;

  read_t: record
    valid: boolean;
    seq: seq_t;
    part: part_t;
    len: len_t;
    first: boolean;
    content: content_t;
  end;

var
  -- receive side, cycles 2 and 3
  deframed: acknak_t;
  rx_acknak: acknak_t;

  -- index read result in cycle 5
  lookup: acknak_t;
  lookup_entry: entry_t;

  -- index SRAM and its write holding register
  index: array [0..INDEX_DEPTH-1] of entry_t;
  index_hold_valid: boolean;
  index_hold: entry_t;

  -- replay buffer and its write holding register
  buffer: array [beat_t] of content_t;
  buffer_hold_valid: boolean;
  buffer_hold_addr: beat_t;
  buffer_hold: content_t;

  -- sequence state
  next_transmit_seq: seq_t;
  ackd_seq: seq_t;
  write_ptr: beat_t;
  free_ptr: beat_t;
  oldest_valid: boolean;
  oldest: entry_t;

  -- replay control
  replay_start_valid: boolean;
  replay_start: entry_t;
  reader_valid: boolean;
  reader_seq: seq_t;
  reader_addr: beat_t;
  reader_part: part_t;
  reader_len_known: boolean;
  reader_len: len_t;
  reader_first: boolean;
  walk_valid: boolean;
  walk_entry: entry_t;
  access: read_t;
  capture: array [0..CAPTURE_DEPTH-1] of read_t;
  capture_count: 0..CAPTURE_DEPTH;

  -- arbiter and TX FIFO
  packet: packet_t;
  packet_seq: seq_t;
  packet_part: part_t;
  packet_len: len_t;
  fifo_used: fifo_t;
  fifo_missed_read: boolean;

  -- link partner
  partner_seq: seq_t;
  sent_seq: seq_t;

  -- NAK latency, cycles since the NAK left the RX FIFOs
  nak_age: 0..NAK_LIMIT-GRANT_TO_FIFO;
  nak_excused: boolean;

function seq_add(a: seq_t; b: 0..SEQ_MOD): seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function beat_add(a: beat_t; b: 0..BEATS): beat_t;
begin
  return (a + b) % BEATS;
end;

function unacked(): 0..SEQ_MOD-1;
begin
  return seq_diff(next_transmit_seq, seq_add(ackd_seq, 1));
end;

function beats_used(): 0..BEATS;
begin
  if unacked() = 0 then
    return 0;
  elsif write_ptr = free_ptr then
    return BEATS;
  else
    return (write_ptr + BEATS - free_ptr) % BEATS;
  end;
end;

function replaying(): boolean;
begin
  return replay_start_valid | reader_valid | access.valid | capture_count > 0
         | packet = REPLAY_TLP;
end;

-- Guard for offering a new TLP, the same test as the arbiter's
function new_tlp_possible(len: len_t): boolean;
begin
  return packet = IDLE & !replaying()
         & unacked() < INDEX_DEPTH & beats_used() + len <= BEATS
         & !(index_hold_valid & rx_acknak.valid)
         & fifo_used < FIFO_DEPTH - FIFO_RESERVE;
end;

function is_acknak(kind: dllp_kind_t): boolean;
begin
  return kind = ACK | kind = NAK;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure reader_idle();
begin
  reader_valid := false;
  undefine reader_seq;
  undefine reader_addr;
  undefine reader_part;
  reader_len_known := false;
  undefine reader_len;
  undefine reader_first;
end;

-- First TLP of a replay that is being read but has not started on the link
function fetching_first(seq: seq_t): boolean;
begin
  if capture_count > 0 & capture[0].first & capture[0].part = 0 then
    return capture[0].seq = seq;
  elsif access.valid & access.first & access.part = 0 then
    return access.seq = seq;
  elsif reader_valid & reader_first & reader_part = 0 then
    return reader_seq = seq;
  else
    return false;
  end;
end;

-- Reads of TLPs that have not started on the link are dropped, so the arbiter
-- never starts a TLP that a purge or a new replay-start has made stale. The
-- rest of the TLP on the link is kept, it is the next run of parts.
procedure drop_uncommitted(on_link_valid: boolean; on_link_seq: seq_t; on_link_part: part_t);
var
  next_part: 0..MAX_LEN;
  keeping: boolean;
  kept: 0..CAPTURE_DEPTH;
begin
  keeping := on_link_valid;
  next_part := on_link_part + 1;
  kept := 0;
  for i: 0..CAPTURE_DEPTH-1 do
    if keeping & i < capture_count then
      if capture[i].seq = on_link_seq & capture[i].part = next_part then
        kept := kept + 1;
        next_part := next_part + 1;
      else
        keeping := false;
      end;
    end;
  end;
  if kept < capture_count then
    keeping := false;
  end;
  for i: 0..CAPTURE_DEPTH-1 do
    if i >= kept then
      clear_read(capture[i]);
    end;
  end;
  capture_count := kept;

  if access.valid then
    if keeping & access.seq = on_link_seq & access.part = next_part then
      next_part := next_part + 1;
    else
      clear_read(access);
      keeping := false;
    end;
  end;

  if reader_valid then
    if !(keeping & reader_seq = on_link_seq & reader_part = next_part) then
      reader_idle();
    end;
  end;
  walk_valid := false;
  undefine walk_entry;
end;

startstate "link up, buffer empty"
begin
  undefine deframed;
  deframed.valid := false;
  undefine rx_acknak;
  rx_acknak.valid := false;
  undefine lookup;
  lookup.valid := false;
  undefine lookup_entry;

  undefine index;
  index_hold_valid := false;
  undefine index_hold;
  undefine buffer;
  buffer_hold_valid := false;
  undefine buffer_hold_addr;
  undefine buffer_hold;

  next_transmit_seq := 0;
  ackd_seq := SEQ_MOD - 1;
  write_ptr := 0;
  free_ptr := 0;
  oldest_valid := false;
  undefine oldest;

  replay_start_valid := false;
  undefine replay_start;
  reader_idle();
  walk_valid := false;
  undefine walk_entry;
  clear_read(access);
  for i: 0..CAPTURE_DEPTH-1 do
    clear_read(capture[i]);
  end;
  capture_count := 0;

  packet := IDLE;
  undefine packet_seq;
  undefine packet_part;
  undefine packet_len;
  fifo_used := 0;
  fifo_missed_read := false;

  partner_seq := SEQ_MOD - 1;
  sent_seq := SEQ_MOD - 1;

  nak_age := 0;
  nak_excused := false;
end;

ruleset
  kind0: dllp_kind_t; step0: 0..1;
  kind1: dllp_kind_t; step1: 0..1;
  offer: 0..MAX_LEN; fifo_read: boolean
do
rule "clock"
  -- Partner values only move forward and name TLPs sent whole. A bad DLLP
  -- loses the step it carried. Of two ACK/NAKs in a beat the first is never
  -- used, so one form of it is enough.
  (is_acknak(kind0) | (kind0 = BAD) = (step0 > 0))
  & (is_acknak(kind1) | (kind1 = BAD) = (step1 > 0))
  & !(is_acknak(kind1) & (kind0 = NAK | (kind0 = ACK & step0 > 0)))
  & step0 + step1 <= seq_diff(sent_seq, partner_seq)

  -- new TLP only when the arbiter takes it
  & (offer = 0 | new_tlp_possible(offer))

  -- TX FIFO read at least every other cycle
  & (fifo_read -> fifo_used > 0) & (fifo_read | !fifo_missed_read | fifo_used = 0)
==>
var
  old_nts: seq_t;
  old_ackd: seq_t;
  old_free: beat_t;
  held_entry_valid: boolean;
  held_entry: entry_t;
  next_lookup_entry: entry_t;
  index_busy: boolean;
  walk_read: boolean;
  walk_read_entry: entry_t;
  reloaded: boolean;
  cancel_replay: boolean;
  purge_restart: boolean;
  grant: packet_t;
  grant_first: boolean;
  granted: read_t;
  packet_ends: boolean;
  on_link_valid: boolean;
  on_link_seq: seq_t;
  on_link_part: part_t;
  capture_room: 0..CAPTURE_DEPTH;
  read_now: read_t;
  read_addr: beat_t;
  read_issued: boolean;
  bank_written: array [0..1] of boolean;
  new_beat_write: boolean;
  new_beat_addr: beat_t;
  new_beat: content_t;
  new_entry_write: boolean;
  new_entry: entry_t;
  entry: entry_t;
  acked: seq_t;
  start_replay: boolean;
  restart_entry: entry_t;
  kind: dllp_kind_t;
  slot_seq: array [0..1] of seq_t;
begin
  old_nts := next_transmit_seq;
  old_ackd := ackd_seq;
  old_free := free_ptr;
  held_entry_valid := index_hold_valid;
  held_entry := index_hold;
  undefine next_lookup_entry;
  undefine walk_read_entry;
  undefine entry;
  undefine restart_entry;
  undefine new_entry;
  undefine new_beat;
  undefine new_beat_addr;
  undefine read_addr;
  on_link_seq := 0;
  on_link_part := 0;
  clear_read(read_now);
  clear_read(granted);
  grant := IDLE;
  grant_first := false;
  packet_ends := false;
  new_beat_write := false;
  new_entry_write := false;
  read_issued := false;
  start_replay := false;
  cancel_replay := false;
  purge_restart := false;
  reloaded := false;

  -- Cycle 4: index read at (seq + 1) mod INDEX_DEPTH, it has the port first
  index_busy := rx_acknak.valid;
  if rx_acknak.valid then
    next_lookup_entry := index[seq_add(rx_acknak.seq, 1) % INDEX_DEPTH];
  end;

  -- Replay walk reads the next entry when the port is free
  walk_read := false;
  if !index_busy & reader_valid & !reader_len_known & !walk_valid then
    walk_read := true;
    index_busy := true;
    walk_read_entry := index[reader_seq % INDEX_DEPTH];
    if index_hold_valid & index_hold.seq = reader_seq then
      walk_read_entry := index_hold;
    end;
  end;

  -- Waiting index write takes a free port
  if !index_busy & index_hold_valid then
    index[index_hold.seq % INDEX_DEPTH] := index_hold;
    index_hold_valid := false;
    undefine index_hold;
    index_busy := true;
  end;

  -- Arbiter
  if packet = NEW_TLP then
    if fifo_used < FIFO_DEPTH - FIFO_RESERVE then
      grant := NEW_TLP;
    end;
  elsif packet = REPLAY_TLP then
    if capture_count > 0 & fifo_used < FIFO_DEPTH - FIFO_RESERVE then
      grant := REPLAY_TLP;
    end;
  else
    if capture_count > 0 then
      assert capture[0].part = 0 "replayed TLP starts mid-way";
      if capture[0].first & fifo_used < FIFO_DEPTH then
        grant := REPLAY_TLP;
        grant_first := true;
      elsif !capture[0].first & fifo_used < FIFO_DEPTH - FIFO_RESERVE then
        grant := REPLAY_TLP;
      end;
    elsif offer > 0 then
      assert !replaying() & !(index_hold_valid & index_busy) "new TLP granted over a replay";
      grant := NEW_TLP;
    end;
  end;

  -- Replayed beat: data, order and acknowledgement checks
  if grant = REPLAY_TLP then
    granted := capture[0];
    for i: 0..CAPTURE_DEPTH-2 do
      capture[i] := capture[i+1];
    end;
    clear_read(capture[CAPTURE_DEPTH-1]);
    capture_count := capture_count - 1;

    assert !isundefined(granted.content.seq) "replay read a beat that holds no TLP";
    assert granted.content.seq = granted.seq & granted.content.part = granted.part
           "replay read stale beat data";
    if granted.part = 0 then
      assert seq_diff(granted.seq, seq_add(ackd_seq, 1)) < unacked()
             "acknowledged TLP replayed";
      if granted.first then
        assert granted.seq = seq_add(ackd_seq, 1)
               "replay does not start at the oldest unacknowledged TLP";
      end;
      packet_seq := granted.seq;
      packet_len := granted.len;
    else
      assert packet = REPLAY_TLP & granted.seq = packet_seq
             & granted.part = packet_part + 1 "replayed TLP restarted or reordered";
    end;
    packet_part := granted.part;
    packet_ends := granted.part + 1 = granted.len;
  end;

  -- New TLP beat, cut-through into the replay buffer
  if grant = NEW_TLP then
    if packet = IDLE then
      packet_seq := next_transmit_seq;
      packet_len := offer;
      packet_part := 0;
      new_entry.start := write_ptr;
      new_entry.len := offer;
      new_entry.seq := next_transmit_seq;
      new_entry_write := true;
      if unacked() = 0 then
        free_ptr := write_ptr;
      end;
      next_transmit_seq := seq_add(next_transmit_seq, 1);
    else
      packet_part := packet_part + 1;
    end;
    new_beat_write := true;
    new_beat_addr := write_ptr;
    new_beat.seq := packet_seq;
    new_beat.part := packet_part;
    write_ptr := beat_add(write_ptr, 1);
    packet_ends := packet_part + 1 = packet_len;
    if packet_ends then
      sent_seq := packet_seq;
    end;
  end;

  -- TX FIFO count
  cover "first replayed beat takes the FIFO reserve"
    grant_first & fifo_used >= FIFO_DEPTH - FIFO_RESERVE;
  if grant != IDLE | fifo_used < IDLE_LIMIT then
    fifo_used := fifo_used + 1;
  end;
  if fifo_read & fifo_used > 0 then
    fifo_used := fifo_used - 1;
  end;
  fifo_missed_read := !fifo_read;

  -- NAK latency at the first replayed beat
  cover "NAK to replay in 12 cycles" grant_first & nak_age + GRANT_TO_FIFO = 12;
  if grant_first & nak_age > 0 then
    assert nak_age + GRANT_TO_FIFO <= NAK_LIMIT "NAK to replay over the limit";
    nak_age := 0;
    nak_excused := false;
  end;

  -- Replayed TLP on the link after this cycle
  on_link_valid := false;
  if grant = REPLAY_TLP & !packet_ends then
    on_link_valid := true;
    on_link_seq := granted.seq;
    on_link_part := granted.part;
  elsif grant = IDLE & packet = REPLAY_TLP then
    on_link_valid := true;
    on_link_seq := packet_seq;
    on_link_part := packet_part;
  end;

  -- Replay-start register takes over at the end of the TLP on the link
  if replay_start_valid & !reader_valid then
    reader_valid := true;
    reader_seq := replay_start.seq;
    reader_addr := replay_start.start;
    reader_part := 0;
    reader_len_known := true;
    reader_len := replay_start.len;
    reader_first := true;
    walk_valid := false;
    undefine walk_entry;
    reloaded := true;
    replay_start_valid := false;
    undefine replay_start;
  end;

  -- Walk result from the previous cycle
  if walk_valid then
    assert !isundefined(walk_entry.seq) "replay walk read a free index entry";
    assert walk_entry.seq = reader_seq "replay walk read a stale index entry";
    reader_len := walk_entry.len;
    reader_len_known := true;
    walk_valid := false;
    undefine walk_entry;
  end;

  -- Replay read: one beat when the arbiter input has room
  capture_room := CAPTURE_DEPTH - capture_count;
  if access.valid then
    capture_room := capture_room - 1;
  end;
  if reader_valid & reader_len_known & capture_room > 0 then
    read_issued := true;
    read_addr := reader_addr;
    read_now.valid := true;
    read_now.seq := reader_seq;
    read_now.part := reader_part;
    read_now.len := reader_len;
    read_now.first := reader_first;
    read_now.content := buffer[reader_addr];

    if reader_part + 1 < reader_len then
      reader_part := reader_part + 1;
      reader_addr := beat_add(reader_addr, 1);
    elsif seq_add(reader_seq, 1) = next_transmit_seq | replay_start_valid then
      reader_idle();
    else
      reader_seq := seq_add(reader_seq, 1);
      reader_addr := beat_add(reader_addr, 1);
      reader_part := 0;
      reader_len_known := false;
      undefine reader_len;
      reader_first := false;
    end;
  end;

  if walk_read & !reloaded then
    walk_valid := true;
    walk_entry := walk_read_entry;
  end;

  -- Read pipeline: SRAM access, then the arbiter input
  if access.valid then
    capture[capture_count] := access;
    capture_count := capture_count + 1;
  end;
  access := read_now;

  -- Replay buffer writes: a read wins its bank, a waiting write drains first.
  -- A new beat for the other bank goes straight in, writes need not stay in order.
  bank_written[0] := false;
  bank_written[1] := false;
  if buffer_hold_valid & !(read_issued & read_addr % 2 = buffer_hold_addr % 2) then
    buffer[buffer_hold_addr] := buffer_hold;
    bank_written[buffer_hold_addr % 2] := true;
    buffer_hold_valid := false;
    undefine buffer_hold_addr;
    undefine buffer_hold;
  end;
  if new_beat_write then
    if (read_issued & read_addr % 2 = new_beat_addr % 2)
       | bank_written[new_beat_addr % 2] then
      assert !buffer_hold_valid "replay buffer holding register overrun";
      cover "new beat waits for a replay read" true;
      buffer_hold_valid := true;
      buffer_hold_addr := new_beat_addr;
      buffer_hold := new_beat;
    else
      buffer[new_beat_addr] := new_beat;
    end;
  end;

  -- Index write: the port is taken by a read or by the waiting write
  if new_entry_write then
    if index_busy then
      assert !index_hold_valid "index holding register overrun";
      cover "index write waits for a read" true;
      index_hold_valid := true;
      index_hold := new_entry;
    else
      index[new_entry.seq % INDEX_DEPTH] := new_entry;
    end;
    if !oldest_valid then
      oldest_valid := true;
      oldest := new_entry;
    end;
  end;

  -- Cycle 5: ACK/NAK checks, purge, replay request
  if lookup.valid then
    if seq_diff(seq_add(old_nts, SEQ_MOD - 1), lookup.seq)
       > seq_diff(seq_add(old_nts, SEQ_MOD - 1), old_ackd) then
      error "ACK/NAK names neither an unacknowledged TLP nor ACKD_SEQ";
    end;
    acked := seq_diff(lookup.seq, old_ackd);

    entry := lookup_entry;
    if held_entry_valid then
      if held_entry.seq = seq_add(lookup.seq, 1) then
        cover "index read forwarded from the holding register" true;
        entry := held_entry;
      end;
    end;

    if acked > 0 then
      for i: 1..SEQ_MOD-1 do
        if i <= acked then
          undefine index[seq_add(old_ackd, i) % INDEX_DEPTH];
          if index_hold_valid then
            if index_hold.seq = seq_add(old_ackd, i) then
              index_hold_valid := false;
              undefine index_hold;
            end;
          end;
        end;
      end;
      ackd_seq := lookup.seq;
      if seq_add(lookup.seq, 1) = old_nts then
        -- a TLP granted in this cycle is not purged and becomes the oldest
        if new_entry_write then
          free_ptr := new_entry.start;
          oldest := new_entry;
        else
          free_ptr := write_ptr;
          oldest_valid := false;
          undefine oldest;
        end;
        start_replay := false;
        cancel_replay := true;
      else
        assert !isundefined(entry.seq) "purge used a free index entry";
        assert entry.seq = seq_add(lookup.seq, 1) "purge used a stale index entry";
        free_ptr := entry.start;
        oldest_valid := true;
        oldest := entry;
        if replaying() | start_replay | lookup.nak then
          start_replay := true;
          restart_entry := entry;
          purge_restart := true;
        end;
      end;
      for b: beat_t do
        if (b + BEATS - old_free) % BEATS < (free_ptr + BEATS - old_free) % BEATS then
          undefine buffer[b];
          if buffer_hold_valid then
            if buffer_hold_addr = b then
              buffer_hold_valid := false;
              undefine buffer_hold_addr;
              undefine buffer_hold;
            end;
          end;
        end;
      end;
    end;

    if lookup.nak & seq_add(lookup.seq, 1) != old_nts then
      assert !isundefined(entry.seq) "NAK used a free index entry";
      assert entry.seq = seq_add(lookup.seq, 1) "NAK used a stale index entry";
      start_replay := true;
      restart_entry := entry;
      if nak_age = 0 then
        nak_age := REQUEST_CYCLE;
        nak_excused := true;
      end;
    end;
  end;

  if start_replay & fetching_first(restart_entry.seq) then
    -- the same replay is already being read, a restart would only cost cycles
  elsif start_replay then
    cover "replay request while a replayed TLP is on the link" on_link_valid;
    cover "ACK purges during a replay" purge_restart & !lookup.nak;
    drop_uncommitted(on_link_valid, on_link_seq, on_link_part);
    replay_start_valid := true;
    replay_start := restart_entry;
    if purge_restart & nak_age > 0 then
      nak_age := REQUEST_CYCLE;
      nak_excused := true;
    end;
  elsif cancel_replay then
    drop_uncommitted(on_link_valid, on_link_seq, on_link_part);
    replay_start_valid := false;
    undefine replay_start;
    nak_age := 0;
    nak_excused := false;
  end;

  -- Packet boundary
  if packet_ends then
    packet := IDLE;
    undefine packet_seq;
    undefine packet_part;
    undefine packet_len;
  elsif grant != IDLE then
    packet := grant;
  end;

  -- NAK age, without the cycles of a packet that was on the link at the request
  if nak_excused & packet = IDLE then
    nak_excused := false;
  end;
  if nak_age > 0 & !nak_excused then
    if nak_age + GRANT_TO_FIFO < NAK_LIMIT then
      nak_age := nak_age + 1;
    else
      error "NAK to replay over the limit";
    end;
  end;

  -- Cycle 4 result
  lookup := rx_acknak;
  lookup_entry := next_lookup_entry;

  -- Cycle 3 register
  rx_acknak := deframed;

  -- Cycle 2: the partner's beat after the deframer. Its CRC and type checks and
  -- the choice of the last valid ACK/NAK depend only on this beat, so they are
  -- applied here and only their result is kept in the register.
  slot_seq[0] := seq_add(partner_seq, step0);
  slot_seq[1] := seq_add(slot_seq[0], step1);
  deframed.valid := false;
  undefine deframed.nak;
  undefine deframed.seq;
  for i: 0..1 do
    if i = 0 then
      kind := kind0;
    else
      kind := kind1;
    end;
    if is_acknak(kind) then
      cover "ACK/NAK after a bad DLLP in one beat" i = 1 & kind0 = BAD;
      cover "two ACK/NAKs in one beat" i = 1 & is_acknak(kind0);
      deframed.valid := true;
      deframed.nak := kind = NAK;
      deframed.seq := slot_seq[i];
    end;
  end;
  partner_seq := slot_seq[1];
end;
end;

invariant "beats in use fit the buffer"
  beats_used() <= BEATS;

invariant "unacknowledged TLPs fit the index"
  unacked() <= INDEX_DEPTH;

invariant "oldest entry register follows ACKD_SEQ"
  oldest_valid = (unacked() > 0)
  & (oldest_valid -> oldest.seq = seq_add(ackd_seq, 1) & oldest.start = free_ptr);
