-- Data link ACK/NAK protocol between two link ends, one direction of TLPs

const
  REPLAY_DEPTH: 3;              -- TLPs the replay buffer holds
  SEQ_MOD: 6;                   -- 2 * REPLAY_DEPTH, see README
  TLP_COUNT: 8;                 -- TLPs the transaction layer sends
  CHANNEL_DEPTH: 3;             -- packets in flight each way
  REPLAY_NUM_MOD: 4;            -- two-bit REPLAY_NUM

type
  seq_t: 0..SEQ_MOD-1;
  data_t: 1..TLP_COUNT;
  count_t: 0..REPLAY_DEPTH;
  slot_t: 0..REPLAY_DEPTH-1;
  channel_count_t: 0..CHANNEL_DEPTH;
  dllp_kind_t: enum { DLLP_NONE, DLLP_ACK, DLLP_NAK };

  tlp_t: record
    seq: seq_t;
    data: data_t;
  end;

  dllp_t: record
    nak: boolean;
    seq: seq_t;
  end;

var
  -- transmitter
  next_transmit_seq: seq_t;
  ackd_seq: seq_t;
  replay_buffer: array [slot_t] of data_t;
  replay_count: count_t;
  replay_active: boolean;
  replay_next: slot_t;
  replay_num: 0..REPLAY_NUM_MOD-1;
  next_data: 1..TLP_COUNT+1;

  -- receiver
  next_rcv_seq: seq_t;
  nak_scheduled: boolean;
  dllp_request: dllp_kind_t;
  delivered: 0..TLP_COUNT;

  -- link, both directions
  tlp_channel: array [0..CHANNEL_DEPTH-1] of tlp_t;
  tlp_channel_count: channel_count_t;
  dllp_channel: array [0..CHANNEL_DEPTH-1] of dllp_t;
  dllp_channel_count: channel_count_t;

  -- observation only
  retrains: 0..1;

function seq_add(a: seq_t; b: 0..SEQ_MOD): seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

-- Channel queues keep unused slots undefined so equal contents give one state.
procedure tlp_pop();
begin
  for i: 0..CHANNEL_DEPTH-2 do
    tlp_channel[i] := tlp_channel[i+1];
  end;
  undefine tlp_channel[CHANNEL_DEPTH-1];
  tlp_channel_count := tlp_channel_count - 1;
end;

procedure tlp_push(seq: seq_t; data: data_t);
begin
  tlp_channel[tlp_channel_count].seq := seq;
  tlp_channel[tlp_channel_count].data := data;
  tlp_channel_count := tlp_channel_count + 1;
end;

procedure dllp_pop();
begin
  for i: 0..CHANNEL_DEPTH-2 do
    dllp_channel[i] := dllp_channel[i+1];
  end;
  undefine dllp_channel[CHANNEL_DEPTH-1];
  dllp_channel_count := dllp_channel_count - 1;
end;

-- Recovery loses every packet on the link but keeps the data link state.
procedure retrain_link();
begin
  undefine tlp_channel;
  tlp_channel_count := 0;
  undefine dllp_channel;
  dllp_channel_count := 0;
  retrains := 1;
end;

procedure start_replay();
begin
  if replay_num = REPLAY_NUM_MOD - 1 then
    retrain_link();
  end;
  replay_num := (replay_num + 1) % REPLAY_NUM_MOD;
  replay_active := true;
  replay_next := 0;
end;

procedure schedule_nak();
begin
  if !nak_scheduled then
    nak_scheduled := true;
    dllp_request := DLLP_NAK;
  end;
end;

startstate "link up"
begin
  next_transmit_seq := 0;
  ackd_seq := SEQ_MOD - 1;
  undefine replay_buffer;
  replay_count := 0;
  replay_active := false;
  undefine replay_next;
  replay_num := 0;
  next_data := 1;

  next_rcv_seq := 0;
  nak_scheduled := false;
  dllp_request := DLLP_NONE;
  delivered := 0;

  undefine tlp_channel;
  tlp_channel_count := 0;
  undefine dllp_channel;
  dllp_channel_count := 0;
  retrains := 0;
end;

-- Transmitter

rule "send new TLP"
  !replay_active & replay_count < REPLAY_DEPTH & next_data <= TLP_COUNT
  & tlp_channel_count < CHANNEL_DEPTH
==>
begin
  tlp_push(next_transmit_seq, next_data);
  replay_buffer[replay_count] := next_data;
  replay_count := replay_count + 1;
  next_transmit_seq := seq_add(next_transmit_seq, 1);
  next_data := next_data + 1;
end;

rule "send replayed TLP"
  replay_active & tlp_channel_count < CHANNEL_DEPTH
==>
begin
  tlp_push(seq_add(ackd_seq, replay_next + 1), replay_buffer[replay_next]);
  if replay_next + 1 = replay_count then
    replay_active := false;
    undefine replay_next;
  else
    replay_next := replay_next + 1;
  end;
end;

-- The replay timer is free to expire at any time while TLPs are unacknowledged,
-- which covers every REPLAY_TIMEOUT setting, including ones that are too short.
rule "replay timer expires"
  replay_count > 0
==>
begin
  start_replay();
end;

rule "receive ACK or NAK"
  dllp_channel_count > 0
==>
var
  dllp: dllp_t;
  acked: seq_t;
begin
  dllp := dllp_channel[0];
  dllp_pop();

  -- Sequence check
  if seq_diff(seq_add(next_transmit_seq, SEQ_MOD - 1), dllp.seq)
     > seq_diff(seq_add(next_transmit_seq, SEQ_MOD - 1), ackd_seq) then
    error "ACK/NAK names neither an unacknowledged TLP nor ACKD_SEQ";
  end;

  -- Purge
  acked := seq_diff(dllp.seq, ackd_seq);
  for i: slot_t do
    if i < acked then
      assert replay_buffer[i] <= delivered "TLP acknowledged before it was delivered";
    end;
  end;
  for i: slot_t do
    if i + acked < replay_count then
      replay_buffer[i] := replay_buffer[i + acked];
    else
      undefine replay_buffer[i];
    end;
  end;
  replay_count := replay_count - acked;
  ackd_seq := dllp.seq;
  if acked > 0 then
    replay_num := 0;
  end;

  -- Replay in progress skips what was purged
  if replay_active then
    if replay_count = 0 then
      replay_active := false;
      undefine replay_next;
    elsif replay_next < acked then
      replay_next := 0;
    else
      replay_next := replay_next - acked;
    end;
  end;

  if dllp.nak & replay_count > 0 then
    start_replay();
  end;
end;

-- Receiver

rule "receive good TLP"
  tlp_channel_count > 0
==>
var
  tlp: tlp_t;
  distance: seq_t;
begin
  tlp := tlp_channel[0];
  tlp_pop();
  distance := seq_diff(tlp.seq, next_rcv_seq);

  if distance = 0 then
    assert tlp.data = delivered + 1 "TLP delivered out of order or with foreign data";
    delivered := delivered + 1;
    next_rcv_seq := seq_add(next_rcv_seq, 1);
    nak_scheduled := false;
    dllp_request := DLLP_ACK;

  elsif distance >= SEQ_MOD / 2 then
    -- duplicate, (NEXT_RCV_SEQ - seq) mod SEQ_MOD <= SEQ_MOD / 2
    cover "duplicate at the edge of the window" distance = SEQ_MOD / 2;
    assert tlp.data <= delivered "new TLP discarded as a duplicate";
    if dllp_request = DLLP_NONE then
      dllp_request := DLLP_ACK;
    end;

  else
    assert tlp.data > delivered + 1 "duplicate or expected TLP taken as lost";
    schedule_nak();
  end;
end;

rule "receive corrupted TLP"
  tlp_channel_count > 0
==>
begin
  tlp_pop();
  schedule_nak();
end;

rule "lose TLP"
  tlp_channel_count > 0
==>
begin
  tlp_pop();
end;

rule "send ACK or NAK"
  dllp_request != DLLP_NONE & dllp_channel_count < CHANNEL_DEPTH
==>
begin
  dllp_channel[dllp_channel_count].nak := dllp_request = DLLP_NAK;
  dllp_channel[dllp_channel_count].seq := seq_add(next_rcv_seq, SEQ_MOD - 1);
  dllp_channel_count := dllp_channel_count + 1;
  dllp_request := DLLP_NONE;
end;

-- A corrupted DLLP fails its CRC-16 and is dropped, as a lost one is.
rule "drop ACK or NAK"
  dllp_channel_count > 0
==>
begin
  dllp_pop();
end;

rule "all TLPs delivered and acknowledged"
  delivered = TLP_COUNT & replay_count = 0 & next_data = TLP_COUNT + 1
==>
begin
end;

-- Properties

invariant "replay count matches the sequence numbers"
  seq_diff(next_transmit_seq, seq_add(ackd_seq, 1)) = replay_count;

invariant "receiver between ACKD_SEQ and NEXT_TRANSMIT_SEQ"
  seq_diff(next_rcv_seq, seq_add(ackd_seq, 1)) <= replay_count;

invariant "NEXT_RCV_SEQ follows the delivered TLPs"
  next_rcv_seq = delivered % SEQ_MOD;

liveness "every TLP can still be delivered and acknowledged"
  delivered = TLP_COUNT & replay_count = 0 & next_data = TLP_COUNT + 1;

cover "Recovery after REPLAY_NUM rollover"
  retrains = 1;
