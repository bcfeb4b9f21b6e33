-- Vanern-MIR per-ID ordering, message level

const
  INITIATORS: 2;
  IDS: 2;
  SLICES: 2;
  ERROR_RESPONDER: 2;
  UNSPLIT: 3;
  TRANSACTIONS: 4;
  READ_BEATS: 2;
  TABLE_ENTRIES: 2;
  OUTPUT_DEPTH: 2;
  ISSUE_DEPTH: 1;
  MIXED_TRANSACTIONS: 3;

type
  initiator_t: scalarset(INITIATORS);
  id_t: scalarset(IDS);
  direction_t: enum { READ, WRITE };
  traffic_t: enum { MIXED_READS, MIXED_WRITES, PLAIN_READS };
  slice_t: 0..SLICES-1;
  destination_t: 0..ERROR_RESPONDER;
  second_t: 0..UNSPLIT;
  transaction_t: scalarset(TRANSACTIONS);
  piece_t: 0..1;
  piece_count_t: 0..2;
  beat_t: 0..READ_BEATS-1;
  beat_count_t: 0..READ_BEATS;
  outstanding_t: 0..TRANSACTIONS;
  table_index_t: 0..TABLE_ENTRIES-1;
  output_index_t: 0..OUTPUT_DEPTH-1;
  issue_index_t: 0..ISSUE_DEPTH-1;
  order_index_t: 0..TRANSACTIONS-1;

  request_t: record
    transaction: transaction_t;
    piece: piece_t;
  end;

  response_t: record
    transaction: transaction_t;
    piece: piece_t;
    beat: beat_t;
    last: boolean;
  end;

  transaction_state_t: record
    busy: boolean;
    initiator: initiator_t;
    id: id_t;
    direction: direction_t;
    pieces: piece_count_t;
    destination: array [piece_t] of destination_t;
    beats: array [piece_t] of beat_count_t;
    checked: piece_count_t;
    completed: piece_count_t;
    next_beat: beat_count_t;
  end;

  group_t: record
    last: destination_t;
    count: outstanding_t;
    order: array [order_index_t] of transaction_t;
    size: outstanding_t;
  end;

  slice_state_t: record
    table: array [table_index_t] of record
      request: request_t;
      sent: beat_count_t;
    end;
    entries: 0..TABLE_ENTRIES;
    output: array [output_index_t] of response_t;
    filled: 0..OUTPUT_DEPTH;
  end;

  error_state_t: record
    queue: array [order_index_t] of request_t;
    size: outstanding_t;
    sent: beat_count_t;
  end;

  top_state_t: record
    split_full: boolean;
    split: request_t;
    issue: array [issue_index_t] of request_t;
    queued: 0..ISSUE_DEPTH;
  end;

var
  traffic: traffic_t;
  inorder: array [slice_t] of boolean;
  transaction: array [transaction_t] of transaction_state_t;
  group: array [initiator_t] of array [id_t] of array [direction_t] of group_t;
  top: array [initiator_t] of array [direction_t] of top_state_t;
  slice: array [slice_t] of array [direction_t] of slice_state_t;
  responder: array [direction_t] of error_state_t;

-- Reads and writes share nothing on the ordering path, so each start state
-- checks one direction. Split bursts and the error responder are left out of
-- the four-transaction reads to keep the state count down.
function traffic_allows(dir: direction_t; first: destination_t; second: second_t): boolean;
var
  busy: outstanding_t;
begin
  busy := 0;
  for n: transaction_t do
    if transaction[n].busy then
      busy := busy + 1;
    end;
  end;
  switch traffic
    case MIXED_READS:
      return dir = READ & busy < MIXED_TRANSACTIONS;
    case MIXED_WRITES:
      return dir = WRITE & busy < MIXED_TRANSACTIONS;
    case PLAIN_READS:
      return dir = READ & second = UNSPLIT & first != ERROR_RESPONDER;
  end;
end;

function in_order(d: destination_t): boolean;
begin
  if d = ERROR_RESPONDER then
    return true;
  end;
  return inorder[d];
end;

function may_issue(g: group_t; d: destination_t): boolean;
begin
  return g.count = 0 | (g.last = d & in_order(d));
end;

procedure pop_issue(var t: top_state_t);
begin
  for k: issue_index_t do
    if k + 1 < t.queued then
      t.issue[k] := t.issue[k + 1];
    end;
  end;
  t.queued := t.queued - 1;
  undefine t.issue[t.queued];
end;

procedure pop_output(var s: slice_state_t);
begin
  for k: output_index_t do
    if k + 1 < s.filled then
      s.output[k] := s.output[k + 1];
    end;
  end;
  s.filled := s.filled - 1;
  undefine s.output[s.filled];
end;

procedure remove_entry(var s: slice_state_t; e: table_index_t);
begin
  for k: table_index_t do
    if k >= e & k + 1 < s.entries then
      s.table[k] := s.table[k + 1];
    end;
  end;
  s.entries := s.entries - 1;
  undefine s.table[s.entries];
end;

procedure pop_group(var g: group_t);
begin
  for k: order_index_t do
    if k + 1 < g.size then
      g.order[k] := g.order[k + 1];
    end;
  end;
  g.size := g.size - 1;
  undefine g.order[g.size];
end;

-- Completion point: the beat enters the initiator's output buffer
procedure deliver(r: response_t);
var
  final_piece: boolean;
begin
  alias x: transaction[r.transaction] do
  alias g: group[x.initiator][x.id][x.direction] do

    if !x.busy then
      error "response for a transaction that is not outstanding";
    end;
    if g.size = 0 then
      error "response for a group with nothing outstanding";
    end;
    if g.order[0] != r.transaction then
      error "per-ID order broken at the initiator";
    end;
    if r.piece != x.completed then
      error "burst pieces out of order at the initiator";
    end;
    if r.beat != x.next_beat then
      error "response beat lost or duplicated";
    end;

    final_piece := r.piece + 1 = x.pieces;

    if r.last then
      if g.count = 0 then
        error "completion for a group with a zero count";
      end;
      g.count := g.count - 1;
      if g.count = 0 then
        undefine g.last;
      end;
      x.completed := x.completed + 1;
      x.next_beat := 0;
      if final_piece then
        pop_group(g);
        undefine x;
        x.busy := false;
      end;
    else
      x.next_beat := x.next_beat + 1;
    end;

  endalias;
  endalias;
end;

function check_passes(i: initiator_t; dir: direction_t): boolean;
begin
  alias t: top[i][dir] do
  alias x: transaction[t.split.transaction] do
    return may_issue(group[i][x.id][dir], x.destination[t.split.piece]);
  endalias;
  endalias;
end;

function head_granted(i: initiator_t; dir: direction_t): boolean;
var
  d: destination_t;
begin
  alias r: top[i][dir].issue[0] do
    d := transaction[r.transaction].destination[r.piece];
  endalias;
  return d = ERROR_RESPONDER | slice[d][dir].entries < TABLE_ENTRIES;
end;

function responder_beat(dir: direction_t): response_t;
var
  r: response_t;
begin
  alias e: responder[dir] do
    r.transaction := e.queue[0].transaction;
    r.piece := e.queue[0].piece;
    r.beat := e.sent;
    r.last := e.sent + 1 = transaction[r.transaction].beats[r.piece];
  endalias;
  return r;
end;


ruleset i: initiator_t; id: id_t; dir: direction_t; first: destination_t; second: second_t; n: transaction_t do
  rule "initiator issues"
    !transaction[n].busy & !top[i][dir].split_full & first != second
    & traffic_allows(dir, first, second)
  ==>
  begin
    alias x: transaction[n] do
    alias g: group[i][id][dir] do
      undefine x;
      x.busy := true;
      x.initiator := i;
      x.id := id;
      x.direction := dir;
      x.destination[0] := first;
      x.checked := 0;
      x.completed := 0;
      x.next_beat := 0;
      if second = UNSPLIT then
        x.pieces := 1;
        x.beats[0] := (dir = READ) ? READ_BEATS : 1;
      else
        x.pieces := 2;
        x.destination[1] := second;
        x.beats[0] := 1;
        x.beats[1] := 1;
      end;

      g.order[g.size] := n;
      g.size := g.size + 1;

      top[i][dir].split_full := true;
      top[i][dir].split.transaction := n;
      top[i][dir].split.piece := 0;
    endalias;
    endalias;
  endrule;
endruleset;

ruleset i: initiator_t; dir: direction_t do
  rule "ordering check passes"
    top[i][dir].split_full
    & top[i][dir].queued < ISSUE_DEPTH
    & check_passes(i, dir)
  ==>
  var
    d: destination_t;
  begin
    alias t: top[i][dir] do
    alias x: transaction[t.split.transaction] do
    alias g: group[i][x.id][dir] do
      d := x.destination[t.split.piece];
      g.count := g.count + 1;
      g.last := d;
      x.checked := x.checked + 1;
      t.issue[t.queued] := t.split;
      t.queued := t.queued + 1;
      if t.split.piece + 1 < x.pieces then
        t.split.piece := t.split.piece + 1;
      else
        t.split_full := false;
        undefine t.split;
      end;
    endalias;
    endalias;
    endalias;
  endrule;
endruleset;

ruleset i: initiator_t; dir: direction_t do
  rule "slice or error responder grants the issue queue head"
    top[i][dir].queued > 0
    & head_granted(i, dir)
  ==>
  var
    r: request_t;
    d: destination_t;
  begin
    alias t: top[i][dir] do
      r := t.issue[0];
      d := transaction[r.transaction].destination[r.piece];
      if d = ERROR_RESPONDER then
        alias e: responder[dir] do
          if e.size = TRANSACTIONS then
            error "error responder queue overrun";
          end;
          e.queue[e.size] := r;
          e.size := e.size + 1;
        endalias;
        pop_issue(t);
      else
        alias s: slice[d][dir] do
          s.table[s.entries].request := r;
          s.table[s.entries].sent := 0;
          s.entries := s.entries + 1;
        endalias;
        pop_issue(t);
      end;
    endalias;
  endrule;
endruleset;

-- Target response into the slice output buffer
ruleset c: slice_t; dir: direction_t; e: table_index_t do
  rule "target returns a beat"
    e < slice[c][dir].entries
    & (!inorder[c] | e = 0)
    & slice[c][dir].filled < OUTPUT_DEPTH
  ==>
  var
    r: response_t;
  begin
    alias s: slice[c][dir] do
    alias entry: s.table[e] do
      r.transaction := entry.request.transaction;
      r.piece := entry.request.piece;
      r.beat := entry.sent;
      r.last := entry.sent + 1 = transaction[r.transaction].beats[r.piece];
      s.output[s.filled] := r;
      s.filled := s.filled + 1;
      if r.last then
        remove_entry(s, e);
      else
        entry.sent := entry.sent + 1;
      end;
    endalias;
    endalias;
  endrule;
endruleset;

-- Return crossbar, one beat per grant
ruleset c: slice_t; dir: direction_t do
  rule "crossbar takes a slice beat"
    slice[c][dir].filled > 0
  ==>
  var
    r: response_t;
  begin
    r := slice[c][dir].output[0];
    pop_output(slice[c][dir]);
    deliver(r);
  endrule;
endruleset;

ruleset dir: direction_t do
  rule "crossbar takes an error responder beat"
    responder[dir].size > 0
  ==>
  var
    r: response_t;
  begin
    r := responder_beat(dir);
    alias e: responder[dir] do
      if r.last then
        for k: order_index_t do
          if k + 1 < e.size then
            e.queue[k] := e.queue[k + 1];
          end;
        end;
        e.size := e.size - 1;
        undefine e.queue[e.size];
        e.sent := 0;
      else
        e.sent := e.sent + 1;
      end;
    endalias;
    deliver(r);
  endrule;
endruleset;

ruleset checked: traffic_t; first: boolean; second: boolean do
  startstate "reset"
  begin
    traffic := checked;
    inorder[0] := first;
    inorder[1] := second;
    for n: transaction_t do
      undefine transaction[n];
      transaction[n].busy := false;
    end;
    for i: initiator_t do
      for dir: direction_t do
        for id: id_t do
          undefine group[i][id][dir];
          group[i][id][dir].count := 0;
          group[i][id][dir].size := 0;
        end;
        undefine top[i][dir];
        top[i][dir].split_full := false;
        top[i][dir].queued := 0;
      end;
    end;
    for c: slice_t do
      for dir: direction_t do
        undefine slice[c][dir];
        slice[c][dir].entries := 0;
        slice[c][dir].filled := 0;
      end;
    end;
    for dir: direction_t do
      undefine responder[dir];
      responder[dir].size := 0;
      responder[dir].sent := 0;
    end;
  endstartstate;
endruleset;

-- One group, one channel
invariant "outstanding pieces of a group in one channel"
  forall n: transaction_t do
    forall m: transaction_t do
      (transaction[n].busy & transaction[m].busy
       & transaction[n].initiator = transaction[m].initiator
       & transaction[n].id = transaction[m].id
       & transaction[n].direction = transaction[m].direction
       & transaction[n].checked > transaction[n].completed
       & transaction[m].checked > transaction[m].completed)
      ->
      transaction[n].destination[transaction[n].completed]
        = transaction[m].destination[transaction[m].completed]
    end
  end;
