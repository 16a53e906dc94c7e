-- Usakos-LLR transmit issue pipeline

const
  SEQ_SPACE: 8;
  WINDOW: 4;
  VCS: 2;
  CREDIT_INIT: 2;
  COUNT_MOD: 3;
  NAK_RANGES: 2;
  CELL_RANGES: 2;
  CELL_GAP: 4;

  -- receive mode of the far end; NAK masks up to MASKS (1 in go-back)
  SELECTIVE: false;
  MASKS: 1;

  -- Set false to leave out control cells, or to raise ctl_want in sw phase 0
  -- only
  CONTROL_CELLS: true;
  WANT_ANY_PHASE: true;

  -- Set false to leave out the credit loop (link credits, egress credit
  -- return, crossbar and far-end credits). Fresh flits then need no credit.
  CREDIT_LOOP: true;

  -- Set false to load the timeout go-back on the registered outstanding_q
  -- alone. True adds the live check next_seq != oldest.
  TIMEOUT_LIVE: true;

  -- Set false to start a clipped range at the live oldest. True starts it at
  -- oldest_q, the oldest that its registered offsets were taken against.
  PROMOTE_REGISTERED: true;

  -- Set true to fail on any replay of a flit that the ACK has already
  -- released, not only on one whose buffer slot holds a newer flit.
  STRICT_WINDOW: false;

type
  seq_t: 0..SEQ_SPACE-1;
  offset_t: 0..SEQ_SPACE;
  vc_t: 0..VCS-1;
  credit_t: 0..CREDIT_INIT;
  count_t: 0..COUNT_MOD-1;
  phase_t: 0..3;
  kind_t: enum { IDLE, CONTROL, FRESH, REPLAY };

  range_t: record
    first: seq_t;
    last: seq_t;
  end;

  -- received cell as captured, and its D1 offsets
  cell_t: record
    ack: seq_t;
    naks: 0..CELL_RANGES;
    ranges: array [0..CELL_RANGES-1] of range_t;
    counts: array [vc_t] of count_t;
  end;

  offsets_t: record
    ack: offset_t;
    first: array [0..CELL_RANGES-1] of offset_t;
    last: array [0..CELL_RANGES-1] of offset_t;
    floor: offset_t;
    base: seq_t;
  end;

  state_t: record
    phase: phase_t;

    -- control cell request and its crossing register
    want: boolean;
    taken_in: 0..6;
    want_q: boolean;
    hold: boolean;

    -- window
    next_seq: seq_t;
    oldest: seq_t;
    oldest_q: seq_t;
    outstanding_q: offset_t;
    window_full: boolean;
    progress: boolean;
    timeout_req: boolean;

    -- replay run and the table ahead of it
    cur_valid: boolean;
    cur_goback: boolean;
    cur_ptr: seq_t;
    cur_last: seq_t;
    cur_off_q: offset_t;
    next_valid: boolean;
    next_range: range_t;
    next_first_off: offset_t;
    next_last_off: offset_t;
    table: array [0..NAK_RANGES-1] of range_t;
    read_ptr: 0..NAK_RANGES-1;
    used: 0..NAK_RANGES;
    floor_valid: boolean;
    floor: seq_t;

    -- received cell pipeline
    cell_gap: 0..CELL_GAP;
    c0_valid: boolean;
    c0: cell_t;
    d1_valid: boolean;
    d1: cell_t;
    d1_off: offsets_t;
    d3_valid: boolean;
    d3_count: 0..CELL_RANGES;
    d3_ranges: array [0..CELL_RANGES-1] of range_t;
    d3_target: seq_t;
    d3_target_off: offset_t;

    -- credits
    credit: array [vc_t] of credit_t;
    owed: array [vc_t] of credit_t;
    last_count: array [vc_t] of count_t;
    gain: array [vc_t] of credit_t;
    gain_valid: boolean;
    return_valid: boolean;
    return_vc: vc_t;
    round_robin: vc_t;

    -- crossbar and builder staging
    crossbar: array [vc_t] of credit_t;
    staged: array [0..1] of vc_t;
    staged_count: 0..2;
    fresh_avail: boolean;
    fresh_vc: vc_t;

    -- far end
    far_held: array [vc_t] of credit_t;
    far_count: array [vc_t] of count_t;
    far_ack: seq_t;
    reached: seq_t;

    -- flits that a NAK or timeout has asked for and that are still owed
    pending: array [seq_t] of boolean;
  end;

var
  s: state_t;

-- sequence arithmetic
function offset(seq: seq_t; base: seq_t): offset_t;
begin
  return (seq + SEQ_SPACE - base) % SEQ_SPACE;
end;

function seq_add(seq: seq_t; amount: offset_t): seq_t;
begin
  return (seq + amount) % SEQ_SPACE;
end;

function inside(seq: seq_t; first: seq_t; last: seq_t): boolean;
begin
  return offset(seq, first) <= offset(last, first);
end;

-- flit owed by the replay engine
function covered(o: state_t; seq: seq_t): boolean;
var
  index: 0..NAK_RANGES-1;
begin
  if o.cur_valid then
    if o.cur_goback then
      if offset(seq, o.cur_ptr) < offset(o.next_seq, o.cur_ptr) then
        return true;
      end;
    elsif inside(seq, o.cur_ptr, o.cur_last) then
      return true;
    end;
  end;
  if o.next_valid then
    if inside(seq, o.next_range.first, o.next_range.last) then
      return true;
    end;
  end;
  for k: 0..NAK_RANGES-1 do
    if k < o.used then
      index := (o.read_ptr + k) % NAK_RANGES;
      if inside(seq, o.table[index].first, o.table[index].last) then
        return true;
      end;
    end;
  end;
  return false;
end;

function any_pending(o: state_t): boolean;
begin
  for q: seq_t do
    if o.pending[q] then
      return true;
    end;
  end;
  return false;
end;

function staged_on(o: state_t; vc: vc_t): credit_t;
var
  count: credit_t;
begin
  count := 0;
  for k: 0..1 do
    if k < o.staged_count then
      if o.staged[k] = vc then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- mark flits first..last that are still in the window as owed
procedure owe(var n: state_t; first: seq_t; last: seq_t);
begin
  for q: seq_t do
    if inside(q, first, last) & offset(q, n.oldest) < offset(n.next_seq, n.oldest) then
      n.pending[q] := true;
    end;
  end;
end;

-- go-back load, all fields of the engine at once
procedure load_goback(var n: state_t; target: seq_t);
begin
  n.cur_valid := true;
  n.cur_goback := true;
  n.cur_ptr := target;
  undefine n.cur_last;
  undefine n.table;
  n.used := 0;
  n.read_ptr := 0;
  n.next_valid := false;
  undefine n.next_range;
  undefine n.next_first_off;
  undefine n.next_last_off;
  n.floor_valid := false;
  undefine n.floor;
end;

-- NAK of the far end, as a mask of missing flits from its expected number
function mask_ranges(ack: seq_t; mask: 0..15): cell_t;
var
  c: cell_t;
  open: boolean;
begin
  undefine c;
  c.naks := 0;
  open := false;
  for bit: 0..WINDOW-1 do
    if (mask / (1 << bit)) % 2 = 1 then
      if !open then
        c.ranges[c.naks].first := seq_add(ack, bit);
        open := true;
      end;
      c.ranges[c.naks].last := seq_add(ack, bit);
    elsif open then
      c.naks := c.naks + 1;
      open := false;
    end;
  end;
  if open then
    c.naks := c.naks + 1;
  end;
  return c;
end;

function mask_runs(mask: 0..15): 0..WINDOW;
var
  runs: 0..WINDOW;
  open: boolean;
begin
  runs := 0;
  open := false;
  for bit: 0..WINDOW-1 do
    if (mask / (1 << bit)) % 2 = 1 then
      if !open then
        runs := runs + 1;
      end;
      open := true;
    else
      open := false;
    end;
  end;
  return runs;
end;

-- Rotate the sequence numbers so that oldest is 0, the table so that its head
-- is entry 0, and each VC's credit counts so that the last accepted count is
-- 0. Every rule compares these only with one another, so this merges states
-- that differ by a rotation. Dead pipeline registers are cleared for the same
-- reason.
procedure normalize(var n: state_t);
var
  shift: seq_t;
  base: count_t;
  table: array [0..NAK_RANGES-1] of range_t;
  pending: array [seq_t] of boolean;
begin
  if !n.d1_valid then
    undefine n.d1;
    undefine n.d1_off;
  end;
  if !n.gain_valid then
    undefine n.gain;
  end;

  undefine table;
  for k: 0..NAK_RANGES-1 do
    if k < n.used then
      table[k] := n.table[(n.read_ptr + k) % NAK_RANGES];
    end;
  end;
  n.table := table;
  n.read_ptr := 0;

  for v: vc_t do
    base := n.last_count[v];
    n.last_count[v] := 0;
    n.far_count[v] := (n.far_count[v] + COUNT_MOD - base) % COUNT_MOD;
    if n.c0_valid then
      n.c0.counts[v] := (n.c0.counts[v] + COUNT_MOD - base) % COUNT_MOD;
    end;
  end;

  shift := n.oldest;
  if shift = 0 then
    return;
  end;
  n.oldest := 0;
  n.oldest_q := offset(n.oldest_q, shift);
  n.next_seq := offset(n.next_seq, shift);
  n.far_ack := offset(n.far_ack, shift);
  n.reached := offset(n.reached, shift);
  n.cur_ptr := offset(n.cur_ptr, shift);
  if n.cur_valid & !n.cur_goback then
    n.cur_last := offset(n.cur_last, shift);
  end;
  if n.next_valid then
    n.next_range.first := offset(n.next_range.first, shift);
    n.next_range.last := offset(n.next_range.last, shift);
  end;
  for k: 0..NAK_RANGES-1 do
    if k < n.used then
      n.table[k].first := offset(n.table[k].first, shift);
      n.table[k].last := offset(n.table[k].last, shift);
    end;
  end;
  if n.floor_valid then
    n.floor := offset(n.floor, shift);
  end;
  if n.c0_valid then
    n.c0.ack := offset(n.c0.ack, shift);
    for k: 0..CELL_RANGES-1 do
      if k < n.c0.naks then
        n.c0.ranges[k].first := offset(n.c0.ranges[k].first, shift);
        n.c0.ranges[k].last := offset(n.c0.ranges[k].last, shift);
      end;
    end;
  end;
  if n.d1_valid then
    n.d1.ack := offset(n.d1.ack, shift);
    n.d1_off.base := offset(n.d1_off.base, shift);
    for k: 0..CELL_RANGES-1 do
      if k < n.d1.naks then
        n.d1.ranges[k].first := offset(n.d1.ranges[k].first, shift);
        n.d1.ranges[k].last := offset(n.d1.ranges[k].last, shift);
      end;
    end;
  end;
  if n.d3_valid then
    n.d3_target := offset(n.d3_target, shift);
    for k: 0..CELL_RANGES-1 do
      if k < n.d3_count then
        n.d3_ranges[k].first := offset(n.d3_ranges[k].first, shift);
        n.d3_ranges[k].last := offset(n.d3_ranges[k].last, shift);
      end;
    end;
  end;
  for q: seq_t do
    pending[q] := n.pending[(q + shift) % SEQ_SPACE];
  end;
  n.pending := pending;
end;

startstate "link up"
begin
  undefine s;
  s.phase := 0;
  s.want := false;
  s.taken_in := 0;
  s.want_q := false;
  s.hold := false;
  s.next_seq := 0;
  s.oldest := 0;
  s.oldest_q := 0;
  s.outstanding_q := 0;
  s.window_full := false;
  s.progress := false;
  s.timeout_req := false;
  s.cur_valid := false;
  s.cur_ptr := 0;
  s.cur_off_q := 0;
  s.next_valid := false;
  s.read_ptr := 0;
  s.used := 0;
  s.floor_valid := false;
  s.cell_gap := 0;
  s.c0_valid := false;
  s.d1_valid := false;
  s.d3_valid := false;
  s.gain_valid := false;
  s.return_valid := false;
  s.round_robin := 0;
  s.staged_count := 0;
  s.fresh_avail := false;
  s.far_ack := 0;
  s.reached := 0;
  for v: vc_t do
    s.credit[v] := CREDIT_INIT;
    s.owed[v] := CREDIT_INIT;
    s.last_count[v] := 0;
    s.crossbar[v] := 0;
    s.far_held[v] := 0;
    s.far_count[v] := 0;
  end;
  for q: seq_t do
    s.pending[q] := false;
  end;
end;

-- one clk_sw edge; the rule's parameters are the inputs of the cycle
-- side: 0 nothing, 1..VCS a staged flit completes on VC side-1, VCS+1 the
-- replay timer expires
ruleset cell: boolean; step: 0..WINDOW; mask: 0..MASKS; returns: 0..3;
        trigger: boolean; side: 0..VCS+1 do
rule "clk_sw edge"
  -- peer cell inputs
  (!trigger | (CONTROL_CELLS & (WANT_ANY_PHASE | s.phase = 0)))
  & (cell | (step = 0 & mask = 0 & returns = 0))
  & (!cell | (s.cell_gap = 0
      & step <= offset(s.reached, s.far_ack)
      & (CREDIT_LOOP | returns = 0)
      & (returns % 2 = 0 | s.far_held[0] > 0)
      & (returns / 2 = 0 | s.far_held[VCS-1] > 0)
      & (mask = 0
         | ((mask % 2 = 1)
            & offset(s.reached, seq_add(s.far_ack, step)) >= 2
            & mask < (1 << (offset(s.reached, seq_add(s.far_ack, step)) - 1))
            & (SELECTIVE -> mask_runs(mask) <= CELL_RANGES)
            & (!SELECTIVE -> mask = 1)))))
  -- crossbar completes a staged flit at edge 1 only, the timer expires at edge 3 only
  & (side = 0
     | (side <= VCS & s.phase = 1 & s.staged_count < 2 & (!CREDIT_LOOP | s.crossbar[side - 1] > 0))
     | (side = VCS + 1 & s.phase = 3))
==>
var
  o: state_t;
  n: state_t;
  kind: kind_t;
  issued: seq_t;
  taken: vc_t;
  load: boolean;
  target: seq_t;
  target_off: offset_t;
  from_timeout: boolean;
  ack_seq: seq_t;
  cellin: cell_t;
  valid_count: 0..CELL_RANGES;
  valid: array [0..CELL_RANGES-1] of boolean;
  first_valid: 0..CELL_RANGES;
  minimum: offset_t;
  minimum_seq: seq_t;
  stale: boolean;
  clipped: boolean;
  drop: boolean;
  promote: boolean;
  index: 0..NAK_RANGES-1;
  returned: credit_t;
  chosen: 0..VCS;
  arrive: 0..VCS;
  expire: boolean;
begin
  if side >= 1 & side <= VCS then
    arrive := side - 1;
  else
    arrive := VCS;
  end;
  expire := side = VCS + 1;
  o := s;
  n := s;
  n.phase := (o.phase + 1) % 4;
  load := false;
  from_timeout := false;

  -- far end builds a cell from what it has seen
  if cell then
    ack_seq := seq_add(o.far_ack, step);
    cellin := mask_ranges(ack_seq, mask);
    cellin.ack := ack_seq;
    for v: vc_t do
      returned := 0;
      if (v = 0 & returns % 2 = 1) | (v = VCS-1 & VCS > 1 & returns / 2 = 1) then
        returned := 1;
      end;
      n.far_held[v] := o.far_held[v] - returned;
      n.far_count[v] := (o.far_count[v] + returned) % COUNT_MOD;
      cellin.counts[v] := n.far_count[v];
    end;
    n.far_ack := ack_seq;
    n.cell_gap := CELL_GAP - 1;
  elsif o.cell_gap > 0 then
    n.cell_gap := o.cell_gap - 1;
  end;

  -- crossing registers
  n.c0_valid := cell;
  if cell then
    n.c0 := cellin;
  else
    undefine n.c0;
  end;
  n.want_q := o.want;

  -- ack_ctrl want and ctl_taken
  if o.taken_in = 1 then
    n.want := false;
  end;
  if o.taken_in > 0 then
    n.taken_in := o.taken_in - 1;
  end;
  if trigger then
    n.want := true;
  end;

  -- D1: offsets against oldest, credit gains
  n.gain_valid := false;
  n.d1_valid := false;
  if o.c0_valid then
    n.d1_valid := true;
    n.d1 := o.c0;
    undefine n.d1.counts;
    n.d1_off.ack := offset(o.c0.ack, o.oldest);
    n.d1_off.base := o.oldest;
    for k: 0..CELL_RANGES-1 do
      if k < o.c0.naks then
        n.d1_off.first[k] := offset(o.c0.ranges[k].first, o.oldest);
        n.d1_off.last[k] := offset(o.c0.ranges[k].last, o.oldest);
      else
        undefine n.d1_off.first[k];
        undefine n.d1_off.last[k];
      end;
    end;
    if o.floor_valid then
      n.d1_off.floor := offset(o.floor, o.oldest);
    else
      undefine n.d1_off.floor;
    end;
    n.gain_valid := true;
    for v: vc_t do
      n.gain[v] := (o.c0.counts[v] + COUNT_MOD - o.last_count[v]) % COUNT_MOD;
      n.last_count[v] := o.c0.counts[v];
    end;
  end;

  -- D2: ACK, credits, go-back NAK, bypass
  n.d3_valid := false;
  if o.d1_valid then
    if o.d1_off.ack > 0 & o.d1_off.ack <= o.outstanding_q then
      n.oldest := o.d1.ack;
      n.progress := true;
    end;

    for k: 0..CELL_RANGES-1 do
      valid[k] := k < o.d1.naks;
      if valid[k] then
        valid[k] := o.d1_off.first[k] <= o.d1_off.last[k] & o.d1_off.last[k] < o.outstanding_q;
      end;
    end;

    if o.d1.naks > 0 & !SELECTIVE then
      if o.d1_off.first[0] < o.outstanding_q then
        load := true;
        target := o.d1.ranges[0].first;
        target_off := o.d1_off.first[0];
      end;
    elsif o.d1.naks > 0 then
      -- Use the floor captured with the offsets, because an idle engine or
      -- a go-back load may have cleared the live one since. An acknowledged
      -- floor counts as oldest.
      minimum := SEQ_SPACE;
      if !isundefined(o.d1_off.floor) then
        if o.d1_off.floor < o.outstanding_q then
          minimum := o.d1_off.floor;
        else
          minimum := 0;
        end;
        minimum_seq := seq_add(o.d1_off.base, minimum);
      end;
      first_valid := CELL_RANGES;
      valid_count := 0;
      for k: 0..CELL_RANGES-1 do
        if valid[k] then
          if first_valid = CELL_RANGES then
            first_valid := k;
          end;
          if o.d1_off.first[k] < minimum then
            minimum := o.d1_off.first[k];
            minimum_seq := o.d1.ranges[k].first;
          end;
        end;
      end;
      if first_valid < CELL_RANGES & !o.cur_valid & !o.next_valid & o.used = 0 then
        n.cur_valid := true;
        n.cur_goback := false;
        n.cur_ptr := o.d1.ranges[first_valid].first;
        n.cur_last := o.d1.ranges[first_valid].last;
        owe(n, o.d1.ranges[first_valid].first, o.d1.ranges[first_valid].last);
        valid[first_valid] := false;
      end;
      for k: 0..CELL_RANGES-1 do
        if valid[k] then
          n.d3_ranges[valid_count] := o.d1.ranges[k];
          valid_count := valid_count + 1;
        end;
      end;
      if first_valid < CELL_RANGES then
        n.d3_valid := true;
        n.d3_count := valid_count;
        n.d3_target := minimum_seq;
        n.d3_target_off := minimum;
      end;
    end;

    if o.gain_valid then
      for v: vc_t do
        n.credit[v] := o.credit[v] + o.gain[v];
        n.owed[v] := o.owed[v] + o.gain[v];
      end;
    end;
  end;
  if !n.d3_valid then
    undefine n.d3_ranges;
    undefine n.d3_count;
    undefine n.d3_target;
    undefine n.d3_target_off;
  end;

  -- D3: floor, then append or fall back
  if o.d3_valid & !load then
    n.floor_valid := true;
    n.floor := o.d3_target;
    if o.used + o.d3_count > NAK_RANGES then
      load := true;
      target := o.d3_target;
      target_off := o.d3_target_off;
      for k: 0..CELL_RANGES-1 do
        if k < o.d3_count then
          owe(n, o.d3_ranges[k].first, o.d3_ranges[k].last);
        end;
      end;
    else
      for k: 0..CELL_RANGES-1 do
        if k < o.d3_count then
          index := (o.read_ptr + o.used + k) % NAK_RANGES;
          n.table[index] := o.d3_ranges[k];
          owe(n, o.d3_ranges[k].first, o.d3_ranges[k].last);
        end;
      end;
      n.used := o.used + o.d3_count;
    end;
  elsif !o.cur_valid & !o.next_valid & o.used = 0 then
    -- drop the floor while the engine is idle
    n.floor_valid := false;
    undefine n.floor;
  end;

  -- timeout
  if o.phase = 0 & o.timeout_req then
    n.timeout_req := false;
    if o.outstanding_q != 0 & (!TIMEOUT_LIVE | o.next_seq != o.oldest) then
      load := true;
      from_timeout := true;
      target := o.oldest;
      target_off := 0;
    end;
  end;

  -- decision at edge 2
  kind := IDLE;
  if o.phase = 2 then
    assert !(o.fresh_avail & o.credit[o.fresh_vc] = 0) "staged head flit waits for credit";
    if o.want_q & !o.hold then
      kind := CONTROL;
    elsif o.cur_valid then
      kind := REPLAY;
    elsif o.fresh_avail & o.credit[o.fresh_vc] != 0 & !o.window_full then
      kind := FRESH;
    end;
    n.hold := kind = CONTROL;
    n.reached := o.next_seq;

    if kind = CONTROL then
      n.taken_in := 6;
    elsif kind = REPLAY then
      issued := o.cur_ptr;
      assert offset(o.next_seq, issued) <= WINDOW & offset(o.next_seq, issued) > 0
        "replay reads a buffer slot that holds another flit";
      assert !STRICT_WINDOW | offset(issued, o.oldest) < offset(o.next_seq, o.oldest)
        "replayed flit outside the window";
      n.pending[issued] := false;
      if (o.cur_goback & seq_add(o.cur_ptr, 1) = o.next_seq)
         | (!o.cur_goback & o.cur_ptr = o.cur_last) then
        n.cur_valid := false;
      else
        n.cur_ptr := seq_add(o.cur_ptr, 1);
      end;
    elsif kind = FRESH then
      assert offset(o.next_seq, o.oldest) < WINDOW "fresh flit outside the window";
      assert SELECTIVE | !any_pending(o) "fresh flit while NAK'd flits wait for replay";
      taken := o.fresh_vc;
      n.next_seq := seq_add(o.next_seq, 1);
      if CREDIT_LOOP then
        n.credit[taken] := n.credit[taken] - 1;
        n.far_held[taken] := n.far_held[taken] + 1;
      end;
      if o.staged_count > 1 then
        n.staged[0] := o.staged[1];
      else
        undefine n.staged[0];
      end;
      undefine n.staged[1];
      n.staged_count := o.staged_count - 1;
    else
      -- idle only for the stated reasons
      assert !any_pending(o) | (SELECTIVE & !o.cur_valid & (o.next_valid | o.used > 0))
        "idle slot while NAK'd flits wait";
    end;
  end;

  -- go-back load wins over the advance
  if load then
    if from_timeout | !(o.cur_valid & o.cur_goback & target_off > o.cur_off_q) then
      load_goback(n, target);
    end;
    owe(n, target, seq_add(n.next_seq, SEQ_SPACE - 1));
  end;

  -- table search, registered offsets, one cycle behind oldest
  stale := o.next_valid & o.next_last_off >= o.outstanding_q;
  clipped := o.next_valid & o.next_first_off >= o.outstanding_q;
  drop := o.next_valid & stale;
  promote := o.next_valid & !stale & !o.cur_valid & !load;
  if !load then
    if o.next_valid then
      n.next_first_off := offset(o.next_range.first, o.oldest);
      n.next_last_off := offset(o.next_range.last, o.oldest);
    end;
    if drop then
      n.next_valid := false;
    end;
    if promote then
      n.cur_valid := true;
      n.cur_goback := false;
      if clipped & PROMOTE_REGISTERED then
        n.cur_ptr := o.oldest_q;
      elsif clipped then
        n.cur_ptr := o.oldest;
      else
        n.cur_ptr := o.next_range.first;
      end;
      n.cur_last := o.next_range.last;
      n.next_valid := false;
    end;
    if o.used > 0 & (!o.next_valid | drop | promote) then
      n.next_valid := true;
      n.next_range := o.table[o.read_ptr];
      n.next_first_off := offset(o.table[o.read_ptr].first, o.oldest);
      n.next_last_off := offset(o.table[o.read_ptr].last, o.oldest);
      undefine n.table[o.read_ptr];
      n.read_ptr := (o.read_ptr + 1) % NAK_RANGES;
      n.used := n.used - 1;
    end;
    if !n.next_valid then
      undefine n.next_range;
      undefine n.next_first_off;
      undefine n.next_last_off;
    end;
  end;
  -- cur_ptr keeps its value after a run, since cur_off_q is registered from it
  if !n.cur_valid then
    undefine n.cur_last;
    undefine n.cur_goback;
  elsif n.cur_goback then
    undefine n.cur_last;
  end;

  -- flits the ACK released are no longer owed
  for q: seq_t do
    if offset(q, n.oldest) >= offset(n.next_seq, n.oldest) then
      n.pending[q] := false;
    end;
  end;

  -- registered window and replay offset
  n.outstanding_q := offset(o.next_seq, o.oldest);
  n.oldest_q := o.oldest;
  n.window_full := n.outstanding_q = WINDOW;
  n.cur_off_q := offset(o.cur_ptr, o.oldest);

  -- timer steps at edge 3
  if o.phase = 3 then
    if o.outstanding_q != 0 & !o.progress & expire then
      n.timeout_req := true;
    end;
    n.progress := false;
  end;

  -- credit return, one per cycle, round robin
  chosen := VCS;
  for k: 0..VCS-1 do
    if CREDIT_LOOP & chosen = VCS & o.owed[(o.round_robin + k) % VCS] != 0 then
      chosen := (o.round_robin + k) % VCS;
    end;
  end;
  n.return_valid := chosen != VCS;
  if chosen != VCS then
    n.return_vc := chosen;
    n.owed[chosen] := n.owed[chosen] - 1;
    n.round_robin := (chosen + 1) % VCS;
  else
    undefine n.return_vc;
  end;
  if o.return_valid then
    n.crossbar[o.return_vc] := n.crossbar[o.return_vc] + 1;
  end;

  -- crossbar completes a flit into the staging
  if arrive != VCS then
    if CREDIT_LOOP then
      n.crossbar[arrive] := n.crossbar[arrive] - 1;
    end;
    n.staged[n.staged_count] := arrive;
    n.staged_count := n.staged_count + 1;
  end;
  if o.phase = 1 then
    n.fresh_avail := n.staged_count > 0;
    if n.staged_count > 0 then
      n.fresh_vc := n.staged[0];
    else
      undefine n.fresh_vc;
    end;
  end;

  normalize(n);
  s := n;
end;
endruleset;

-- credits per VC, at the issue and at the crossbar side
invariant "link credits conserved"
  CREDIT_LOOP -> forall v: vc_t do
    s.credit[v] + s.far_held[v] + (s.far_count[v] + COUNT_MOD - s.last_count[v]) % COUNT_MOD
      + (s.gain_valid ? s.gain[v] : 0) = CREDIT_INIT
  end;

invariant "egress credits match link credits"
  CREDIT_LOOP -> forall v: vc_t do
    s.credit[v] = s.owed[v] + (s.return_valid & s.return_vc = v ? 1 : 0)
      + s.crossbar[v] + staged_on(s, v)
  end;

-- every flit a NAK asked for is held by the replay engine
invariant "NAK'd flits held for replay"
  forall q: seq_t do
    s.pending[q] -> covered(s, q)
  end;

cover "replay with no credit on any VC"
  !CREDIT_LOOP | s.cur_valid & s.credit[0] = 0 & s.credit[VCS-1] = 0;
cover "table full"
  !SELECTIVE | s.used = NAK_RANGES;
