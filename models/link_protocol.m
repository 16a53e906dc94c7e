-- Usakos-LLR link protocol

const
  SEQ_SPACE: 8;
  WINDOW: 3;
  CREDIT_INIT: 2;
  COUNT_MOD: 3;
  CHANNEL: 2;
  TABLE: 2;
  COALESCE: 2;
  RESETS: 1;
  EPOCHS: 4;

  -- receive mode of both ends
  SELECTIVE: false;

  -- link credits of end 1, less than end 0 to keep the run short
  CREDIT_REVERSE: 1;

  -- Set true to carry the sender's epoch and its echo of the peer's epoch in
  -- every control cell. With false, the start and restart rules work on the
  -- init and init_ack bits alone.
  EPOCH_CHECK: true;

  -- Set false to remove the refresh timer or to let the crossbar keep its
  -- ingress flits across a link restart.
  REFRESH: true;
  XBAR_DROP: true;

type
  end_t: 0..1;
  seq_t: 0..SEQ_SPACE-1;
  tag_t: 0..2*SEQ_SPACE-1;
  count_t: 0..COUNT_MOD-1;
  credit_t: 0..CREDIT_INIT;
  epoch_t: 0..EPOCHS-1;
  kind_t: enum { DATA, CELL };

  -- A data flit carries its sequence number with one more wrap bit (tag), so
  -- that a flit from an earlier pass through the sequence space is seen. The
  -- epoch of a data flit is for checking only.
  message_t: record
    kind: kind_t;
    tag: tag_t;
    epoch: epoch_t;
    echo: epoch_t;
    init: boolean;
    init_ack: boolean;
    selective: boolean;
    nak: boolean;
    ack: seq_t;
    first: seq_t;
    last: seq_t;
    count: count_t;
  end;

  channel_t: record
    items: array [0..CHANNEL-1] of message_t;
    length: 0..CHANNEL;
  end;

  range_t: record
    first: tag_t;
    last: tag_t;
  end;

  node_t: record
    up: boolean;
    peer_seen: boolean;
    epoch: epoch_t;
    peer_epoch: epoch_t;
    selective: boolean;
    limit: credit_t;
    space: credit_t;

    next: tag_t;
    oldest: tag_t;
    credits: credit_t;
    accepted: count_t;
    goback: boolean;
    pointer: tag_t;
    ranges: array [0..TABLE-1] of range_t;
    used: 0..TABLE;
    want: boolean;

    -- oldest number NAK'd since the replay engine was last idle or went back
    floor_valid: boolean;
    floor: tag_t;

    expected: tag_t;
    received: array [1..WINDOW-1] of boolean;
    nak_open: boolean;
    nak_due: boolean;
    changed: boolean;
    coalesce: 0..COALESCE-1;
    returned: count_t;
    held: credit_t;
  end;

var
  nodes: array [end_t] of node_t;
  channels: array [end_t] of channel_t;
  resets_left: 0..RESETS;

-- tag arithmetic
function tag_add(tag: tag_t; amount: 0..2*SEQ_SPACE): tag_t;
begin
  return (tag + amount) % (2 * SEQ_SPACE);
end;

function tag_offset(tag: tag_t; base: tag_t): tag_t;
begin
  return (tag + 2 * SEQ_SPACE - base) % (2 * SEQ_SPACE);
end;

function seq_offset(seq: seq_t; base: tag_t): seq_t;
begin
  return (seq + SEQ_SPACE - base % SEQ_SPACE) % SEQ_SPACE;
end;

function outstanding(n: node_t): tag_t;
begin
  return tag_offset(n.next, n.oldest);
end;

-- first position past the expected one that has been received, 0 if none
function first_received(n: node_t): 0..WINDOW-1;
begin
  for i: 1..WINDOW-1 do
    if n.received[i] then
      return i;
    end;
  end;
  return 0;
end;

-- channel operations
procedure push(var channel: channel_t; message: message_t);
begin
  assert channel.length < CHANNEL "push into a full channel";
  channel.items[channel.length] := message;
  channel.length := channel.length + 1;
end;

procedure remove(var channel: channel_t; index: 0..CHANNEL-1);
begin
  for i: 0..CHANNEL-1 do
    if i >= index & i < CHANNEL-1 then
      channel.items[i] := channel.items[i + 1];
    end;
  end;
  undefine channel.items[CHANNEL-1];
  channel.length := channel.length - 1;
end;

-- clear an end to INIT
procedure enter_init(var n: node_t);
begin
  n.up := false;
  n.next := 0;
  n.oldest := 0;
  n.credits := n.limit;
  n.accepted := 0;
  n.goback := false;
  undefine n.pointer;
  undefine n.ranges;
  n.used := 0;
  n.want := false;
  n.floor_valid := false;
  undefine n.floor;
  n.expected := 0;
  for i: 1..WINDOW-1 do
    n.received[i] := false;
  end;
  n.nak_open := false;
  n.nak_due := false;
  n.changed := false;
  n.coalesce := 0;
  n.returned := 0;
  if XBAR_DROP then
    n.held := 0;
  end;
end;

procedure restart(var n: node_t; peer: epoch_t);
begin
  enter_init(n);
  n.epoch := (n.epoch + 1) % EPOCHS;
  n.peer_seen := true;
  n.peer_epoch := peer;
end;

-- build the next control cell
function cell(n: node_t): message_t;
var
  m: message_t;
  hole: 0..WINDOW-1;
begin
  undefine m;
  m.kind := CELL;
  undefine m.tag;
  m.epoch := n.epoch;
  m.init := !n.up;
  m.init_ack := n.up | n.peer_seen;
  if EPOCH_CHECK & m.init_ack then
    m.echo := n.peer_epoch;
  else
    undefine m.echo;
  end;
  m.selective := n.selective;
  m.ack := n.expected % SEQ_SPACE;
  m.count := n.returned;
  m.nak := n.up & n.nak_due & n.nak_open;
  if m.nak then
    m.first := n.expected % SEQ_SPACE;
    if n.selective then
      hole := first_received(n);
      assert hole > 0 "selective NAK with no hole";
      m.last := (n.expected + hole - 1) % SEQ_SPACE;
    else
      m.last := m.first;
    end;
  else
    undefine m.first;
    undefine m.last;
  end;
  return m;
end;

function data(n: node_t; tag: tag_t): message_t;
var
  m: message_t;
begin
  undefine m;
  m.kind := DATA;
  m.tag := tag;
  m.epoch := n.epoch;
  return m;
end;

-- forget the floor once the replay engine is idle
procedure idle_floor(var n: node_t);
begin
  if !n.goback & n.used = 0 then
    n.floor_valid := false;
    undefine n.floor;
  end;
end;

-- drop NAK ranges and the go-back pointer below the window
procedure prune(var n: node_t);
var
  kept: 0..TABLE;
  table: array [0..TABLE-1] of range_t;
  entry: range_t;
begin
  if n.goback then
    if tag_offset(n.pointer, n.oldest) > outstanding(n) then
      n.pointer := n.oldest;
    end;
    if n.pointer = n.next then
      n.goback := false;
      undefine n.pointer;
    end;
  end;

  kept := 0;
  undefine table;
  for i: 0..TABLE-1 do
    if i < n.used then
      entry := n.ranges[i];
      if tag_offset(entry.last, n.oldest) < outstanding(n) then
        if tag_offset(entry.first, n.oldest) >= outstanding(n) then
          entry.first := n.oldest;
        end;
        table[kept] := entry;
        kept := kept + 1;
      end;
    end;
  end;
  n.ranges := table;
  n.used := kept;

  -- An acknowledged floor stands for the oldest unacknowledged flit. Move it
  -- there at once, which merges states that differ only in a released floor.
  if n.floor_valid then
    if tag_offset(n.floor, n.oldest) >= outstanding(n) then
      n.floor := n.oldest;
    end;
  end;
  idle_floor(n);
end;

-- apply a received cell's ACK, NAK and credits to the transmitter
procedure apply_cell(var n: node_t; m: message_t);
var
  step: seq_t;
  first: seq_t;
  last: seq_t;
  target: tag_t;
  gain: count_t;
begin
  step := seq_offset(m.ack, n.oldest);
  assert step <= outstanding(n) "ACK outside the window";
  n.oldest := tag_add(n.oldest, step);
  prune(n);

  if m.nak then
    first := seq_offset(m.first, n.oldest);
    last := seq_offset(m.last, n.oldest);
    assert first <= last & last < outstanding(n) "NAK outside the window";
    if !m.selective then
      assert m.first = m.last & m.first = m.ack "go-back NAK is not the ACK";
      n.goback := true;
      n.pointer := tag_add(n.oldest, first);
    else
      -- lower the floor
      target := tag_add(n.oldest, first);
      if n.floor_valid then
        if tag_offset(n.floor, n.oldest) < first then
          target := n.floor;
        end;
      end;
      n.floor_valid := true;
      n.floor := target;

      -- append, or go back to the floor unless an older go-back runs
      if n.used < TABLE then
        n.ranges[n.used].first := tag_add(n.oldest, first);
        n.ranges[n.used].last := tag_add(n.oldest, last);
        n.used := n.used + 1;
      elsif !(n.goback & tag_offset(n.pointer, n.oldest) < tag_offset(target, n.oldest)) then
        n.goback := true;
        n.pointer := target;
        n.used := 0;
        undefine n.ranges;
        n.floor_valid := false;
        undefine n.floor;
      end;
    end;
  end;

  gain := (m.count + COUNT_MOD - n.accepted) % COUNT_MOD;
  assert n.credits + gain <= n.limit "link credits above CREDIT_INIT";
  n.credits := n.credits + gain;
  n.accepted := m.count;
end;

procedure take_cell(var n: node_t; m: message_t);
begin
  -- peer in INIT
  if m.init then
    if !n.up then
      n.peer_seen := true;
      n.peer_epoch := m.epoch;
    elsif EPOCH_CHECK then
      if m.epoch != n.peer_epoch then
        restart(n, m.epoch);
      else
        n.want := true;
      end;
      return;
    else
      if !m.init_ack then
        restart(n, m.epoch);
      else
        n.want := true;
      end;
      return;
    end;
  end;

  -- start
  if !n.up then
    if n.peer_seen & m.init_ack & (!EPOCH_CHECK | m.epoch = n.peer_epoch) then
      if EPOCH_CHECK then
        if m.echo != n.epoch then
          return;
        end;
      end;
      assert m.ack = 0 & !m.nak & m.count = 0 "link comes up on a cell with state";
      n.up := true;
      n.peer_epoch := m.epoch;
      n.credits := n.limit;
      n.accepted := 0;
      n.want := true;
    end;
    return;
  end;

  -- traffic cell
  assert m.epoch = n.peer_epoch "cell from an earlier peer epoch applied";
  apply_cell(n, m);
end;

-- deliver one good new flit to the crossbar
procedure deliver(var n: node_t; m: message_t; position: 0..WINDOW-1);
var
  advance: boolean;
begin
  assert m.tag = tag_add(n.expected, position) "delivered flit is not the one for its sequence number";
  assert n.held < n.space "crossbar ingress buffer overrun";
  n.held := n.held + 1;

  if n.coalesce = COALESCE - 1 then
    n.coalesce := 0;
    n.want := true;
  else
    n.coalesce := n.coalesce + 1;
  end;

  if position > 0 then
    n.received[position] := true;
  else
    n.changed := true;
    advance := true;
    while advance do
      n.expected := tag_add(n.expected, 1);
      advance := n.received[1];
      for i: 1..WINDOW-2 do
        n.received[i] := n.received[i + 1];
      end;
      n.received[WINDOW-1] := false;
    end;
  end;
end;

procedure take_data(var n: node_t; m: message_t);
var
  position: seq_t;
begin
  if !n.up then
    return;
  end;
  assert m.epoch = n.peer_epoch "data flit from an earlier peer epoch reached an UP end";

  position := seq_offset(m.tag % SEQ_SPACE, n.expected);
  if position >= SEQ_SPACE - WINDOW then
    return;
  end;
  assert position < WINDOW "data flit outside the window";

  if !n.selective then
    if position = 0 then
      deliver(n, m, 0);
      n.nak_open := false;
    elsif !n.nak_open then
      n.nak_open := true;
      n.nak_due := true;
      n.want := true;
    end;
  else
    if position > 0 & n.received[position] then
      return;
    end;
    deliver(n, m, position);
    n.nak_open := first_received(n) > 0;
    if position = 1 | (position > 1 & !n.received[position - 1]) then
      n.nak_due := true;
      n.want := true;
    end;
  end;
end;

-- both ends up and each paired with the other's current epoch
function paired(): boolean;
begin
  return nodes[0].up & nodes[1].up
    & nodes[0].peer_epoch = nodes[1].epoch
    & nodes[1].peer_epoch = nodes[0].epoch;
end;

-- flits in the sender's window that the receiver has not delivered
function undelivered(sender: node_t; receiver: node_t): tag_t;
var
  count: tag_t;
  done: tag_t;
  position: tag_t;
begin
  count := 0;
  done := tag_offset(receiver.expected, sender.oldest);
  for k: 0..WINDOW-1 do
    if k < outstanding(sender) & k >= done then
      position := k - done;
      if position = 0 | !receiver.received[position] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function credit_total(sender: node_t; receiver: node_t): 0..4*CREDIT_INIT+2*SEQ_SPACE;
begin
  return sender.credits + undelivered(sender, receiver) + receiver.held
    + (receiver.returned + COUNT_MOD - sender.accepted) % COUNT_MOD;
end;

function drained(): boolean;
begin
  if !paired() then
    return false;
  end;
  for e: end_t do
    if nodes[e].next != nodes[e].oldest | nodes[e].credits != nodes[e].limit
       | nodes[e].goback | nodes[e].used != 0 then
      return false;
    end;
  end;
  return true;
end;

-- Shift each direction's sequence numbers so that the sender's oldest flit is
-- 0, and its credit counts so that the last accepted count is 0. Every rule
-- compares these only with one another, so this merges states that differ by
-- a rotation. It runs only while the ends are paired, because INIT clears to
-- absolute zeros.
procedure normalize();
var
  shift: tag_t;
  base: count_t;
  receiver: end_t;
begin
  if !paired() then
    return;
  end;
  for sender: end_t do
    receiver := 1 - sender;

    -- credit counts
    base := nodes[sender].accepted;
    if base != 0 then
      nodes[sender].accepted := 0;
      nodes[receiver].returned := (nodes[receiver].returned + COUNT_MOD - base) % COUNT_MOD;
      for i: 0..CHANNEL-1 do
        if i < channels[receiver].length then
          if channels[receiver].items[i].kind = CELL then
            channels[receiver].items[i].count := (channels[receiver].items[i].count + COUNT_MOD - base) % COUNT_MOD;
          end;
        end;
      end;
    end;

    -- sequence numbers
    shift := nodes[sender].oldest;
    if shift != 0 then
      alias n: nodes[sender] do
        n.next := tag_offset(n.next, shift);
        n.oldest := 0;
        if n.goback then
          n.pointer := tag_offset(n.pointer, shift);
        end;
        if n.floor_valid then
          n.floor := tag_offset(n.floor, shift);
        end;
        for i: 0..TABLE-1 do
          if i < n.used then
            n.ranges[i].first := tag_offset(n.ranges[i].first, shift);
            n.ranges[i].last := tag_offset(n.ranges[i].last, shift);
          end;
        end;
      end;
      nodes[receiver].expected := tag_offset(nodes[receiver].expected, shift);
      for i: 0..CHANNEL-1 do
        if i < channels[sender].length then
          if channels[sender].items[i].kind = DATA then
            channels[sender].items[i].tag := tag_offset(channels[sender].items[i].tag, shift);
          end;
        end;
        if i < channels[receiver].length then
          alias m: channels[receiver].items[i] do
            if m.kind = CELL then
              m.ack := seq_offset(m.ack, shift);
              if m.nak then
                m.first := seq_offset(m.first, shift);
                m.last := seq_offset(m.last, shift);
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- start of day, both ends in INIT
startstate "power up"
begin
  nodes[0].limit := CREDIT_INIT;
  nodes[1].limit := CREDIT_REVERSE;
  nodes[0].space := CREDIT_REVERSE;
  nodes[1].space := CREDIT_INIT;
  for e: end_t do
    enter_init(nodes[e]);
    nodes[e].held := 0;
    nodes[e].peer_seen := false;
    nodes[e].epoch := 0;
    undefine nodes[e].peer_epoch;
    nodes[e].selective := SELECTIVE;
    undefine channels[e];
    channels[e].length := 0;
  end;
  resets_left := RESETS;
end;

ruleset e: end_t do
  alias n: nodes[e]; out: channels[e] do

    -- send a control cell
    rule "send cell"
      out.length < CHANNEL & (!n.up | n.want)
    ==>
    begin
      push(out, cell(n));
      if n.up then
        n.want := false;
        n.nak_due := false;
        n.coalesce := 0;
        n.changed := false;
      end;
    end;

    -- replay one flit
    rule "send replay"
      out.length < CHANNEL & n.up & !n.want & (n.goback | n.used > 0)
    ==>
    var
      tag: tag_t;
    begin
      if n.goback then
        tag := n.pointer;
        n.pointer := tag_add(n.pointer, 1);
        if n.pointer = n.next then
          n.goback := false;
          undefine n.pointer;
        end;
      else
        tag := n.ranges[0].first;
        if tag = n.ranges[0].last then
          for i: 0..TABLE-2 do
            n.ranges[i] := n.ranges[i + 1];
          end;
          undefine n.ranges[TABLE-1];
          n.used := n.used - 1;
        else
          n.ranges[0].first := tag_add(tag, 1);
        end;
      end;
      idle_floor(n);
      assert tag_offset(tag, n.oldest) < outstanding(n) "replayed flit outside the window";
      push(out, data(n, tag));
    end;

    -- send a fresh flit
    rule "send fresh"
      out.length < CHANNEL & n.up & !n.want & !n.goback & n.used = 0
      & outstanding(n) < WINDOW & n.credits > 0
    ==>
    begin
      push(out, data(n, n.next));
      n.next := tag_add(n.next, 1);
      n.credits := n.credits - 1;
    end;

    -- receive from the peer
    rule "receive"
      channels[1 - e].length > 0
    ==>
    var
      m: message_t;
    begin
      m := channels[1 - e].items[0];
      remove(channels[1 - e], 0);
      if m.kind = DATA then
        take_data(n, m);
      else
        take_cell(n, m);
      end;
      normalize();
    end;

    -- lose a flit or cell on the way to the peer
    ruleset index: 0..CHANNEL-1 do
      rule "lose"
        index < out.length
      ==>
      begin
        remove(out, index);
      end;
    endruleset;

    -- timers
    rule "ack timer"
      n.up & n.changed & !n.want
    ==>
    begin
      n.want := true;
    end;

    rule "nak timer"
      n.up & n.nak_open & !n.nak_due
    ==>
    begin
      n.nak_due := true;
      n.want := true;
    end;

    rule "refresh timer"
      REFRESH & n.up & !n.want
    ==>
    begin
      n.want := true;
    end;

    rule "replay timeout"
      n.up & n.next != n.oldest & !(n.goback & n.pointer = n.oldest & n.used = 0)
    ==>
    begin
      n.goback := true;
      n.pointer := n.oldest;
      n.used := 0;
      undefine n.ranges;
      n.floor_valid := false;
      undefine n.floor;
    end;

    -- crossbar frees an ingress buffer
    rule "crossbar credit"
      n.held > 0
    ==>
    begin
      n.held := n.held - 1;
      if n.up then
        n.returned := (n.returned + 1) % COUNT_MOD;
        n.changed := true;
      end;
    end;

    -- reset this end alone
    rule "reset"
      resets_left > 0
    ==>
    begin
      enter_init(n);
      n.epoch := (n.epoch + 1) % EPOCHS;
      n.peer_seen := false;
      undefine n.peer_epoch;
      resets_left := resets_left - 1;
    end;

  end;
endruleset;

-- credits
invariant "credits conserved while paired"
  paired() ->
    (credit_total(nodes[0], nodes[1]) = nodes[0].limit
     & credit_total(nodes[1], nodes[0]) = nodes[1].limit);

-- progress
liveness "traffic can always drain" drained();

-- scenarios reached
cover "NAK table full"
  !SELECTIVE | nodes[0].used = TABLE;
cover "all credits out"
  nodes[0].up & nodes[0].credits = 0;
cover "reset of one end in mid-traffic"
  !nodes[1].up & !nodes[1].peer_seen & nodes[0].up & nodes[0].next != nodes[0].oldest;
cover "last cell lost with credits left behind"
  paired() & channels[1].length = 0 & !nodes[1].want & !nodes[1].changed
  & nodes[1].returned != nodes[0].accepted & nodes[0].next = nodes[0].oldest;
