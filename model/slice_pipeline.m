-- Slice pipeline, one rule firing per clock edge

-- An operation issues at E and reads the tag and state rows, compares at E+1,
-- writes the state row and reads or writes the data at E+2, and writes the tag
-- row at E+3. Lines A, B and C (0 to 2) share set 0, and line D (3) is alone in
-- set 1, which the scheduler locks, drains, tests and releases once. Memory
-- credits are always there: the line protocol model covers them.

const
  WAYS : 2;
  BUFFERS : 2;
  RESERVED_BUFFER : 1;
  WAIT_ENTRIES : 3;
  WAIT_READS : 2;
  LINES : 4;
  MAX_VERSION : 3;
  CLUSTER_OPS : 3;
  SNOOP_OPS : 1;
  MARCH_STEPS : 2;
  TEST_SET_ONE : true;

  -- fault switches: each false removes one rule of the pipeline specification
  STATE_BYPASS : true;
  TAG_BYPASS : true;
  MATCH_AT_COMPARE : true;
  PIN_COMMIT_WAY : true;
  SKIP_TEST_SETS : true;
  WRITE_WAITS : true;

type
  line_t : 0..LINES-1;
  tag_t : 0..LINES;
  set_t : 0..1;
  way_t : 0..WAYS-1;
  buf_t : 0..BUFFERS-1;
  ver_t : 0..MAX_VERSION;
  id_t : 0..1;
  slot_t : 0..WAIT_ENTRIES;
  state_t : enum { INVALID, CLEAN, DIRTY };
  kind_t : enum { K_READ, K_WRITE, K_SNOOP, K_COMMIT, K_INSTALL, K_DRAIN, K_MARCH };
  mode_t : enum { FREE, GATHER, FETCH, READY, MERGE, WB_LOAD, WB_SEND };
  action_t : enum { A_NONE, A_RESPOND, A_LOAD, A_WRITE };
  test_t : enum { T_IDLE, T_LOCKED, T_TESTING, T_RELEASED };

  tag_row_t : array[way_t] of tag_t;

  state_row_t : record
    st : array[way_t] of state_t;
    lru : way_t;
  end;

  op_t : record
    kind : kind_t;
    line : line_t;
    set : set_t;
    id : id_t;
    inv : boolean;
    version : ver_t;
    full : boolean;
    buf : buf_t;
    claimed : boolean;
    claim : buf_t;
    issue_buf : 0..BUFFERS;
    from_queue : boolean;
    way : way_t;
    tag : tag_row_t;
    state : state_row_t;
    writes_tag : boolean;
    writes_state : boolean;
    action : action_t;
    target : buf_t;
    data : ver_t;
  end;

  buffer_t : record
    mode : mode_t;
    line : line_t;
    data : ver_t;
    base : ver_t;
    complete : boolean;
    dirty : boolean;
    owner : boolean;
    rid : id_t;
    snooper : boolean;
    sid : id_t;
    pinned : boolean;
    pin : way_t;
    commit_now : boolean;
    claimed : boolean;
  end;

  entry_t : record
    kind : kind_t;
    line : line_t;
    id : id_t;
    inv : boolean;
    any : boolean;
    waits : boolean;
    buf : buf_t;
  end;

var
  -- macros
  tag_mem : array[set_t] of tag_row_t;
  state_mem : array[set_t] of state_row_t;
  data_mem : array[set_t] of array[way_t] of ver_t;

  -- pipeline registers: s1 issued on the last edge, s2 compared, s3 state written
  s1 : op_t;
  s2 : op_t;
  s3 : op_t;
  v1 : boolean;
  v2 : boolean;
  v3 : boolean;

  -- accept registers, wait queue and line buffers
  req_valid : boolean;
  req : op_t;
  snp_valid : boolean;
  snp : op_t;
  snoop_first : boolean;
  queue : array[0..WAIT_ENTRIES-1] of entry_t;
  queue_count : slot_t;
  buf : array[buf_t] of buffer_t;

  -- set lock and test on set 1
  test : test_t;
  drain_next : 0..WAYS;
  march_left : 0..MARCH_STEPS;
  march_turn : boolean;

  -- cluster and memory
  mem : array[line_t] of ver_t;
  last_write : array[line_t] of ver_t;
  cluster_left : 0..CLUSTER_OPS;
  snoop_left : 0..SNOOP_OPS;
  read_busy : array[id_t] of boolean;
  read_expect : array[id_t] of ver_t;
  snoop_busy : boolean;
  snoop_line : line_t;
  snoop_expect : ver_t;


-- sets and ways

function set_of(l : line_t) : set_t;
begin
  return (l = 3 ? 1 : 0);
end;

function under_test(s : set_t) : boolean;
begin
  return s = 1 & test = T_TESTING;
end;

function forced_miss(s : set_t) : boolean;
begin
  return SKIP_TEST_SETS & under_test(s);
end;

function allocatable(s : set_t) : boolean;
begin
  return !(s = 1 & (test = T_LOCKED | test = T_TESTING));
end;

function way_of(t : tag_row_t; r : state_row_t; l : line_t) : 0..WAYS;
begin
  for w : way_t do
    if r.st[w] != INVALID & t[w] = l then
      return w;
    end;
  end;
  return WAYS;
end;

function pinned_elsewhere(b : buf_t; s : set_t; w : way_t) : boolean;
begin
  return PIN_COMMIT_WAY & exists c : buf_t do
    c != b & buf[c].mode != FREE & buf[c].pinned & set_of(buf[c].line) = s & buf[c].pin = w
  end;
end;


-- buffers

function busy_buffer(l : line_t) : 0..BUFFERS;
begin
  for b : buf_t do
    if buf[b].mode != FREE & buf[b].line = l & buf[b].mode != WB_LOAD & buf[b].mode != WB_SEND then
      return b;
    end;
  end;
  for b : buf_t do
    if buf[b].mode != FREE & buf[b].line = l then
      return b;
    end;
  end;
  return BUFFERS;
end;

function wb_buffer(l : line_t; b : buf_t) : boolean;
begin
  return exists c : buf_t do
    c != b & (buf[c].mode = WB_LOAD | buf[c].mode = WB_SEND) & buf[c].line = l
  end;
end;

function free_buffer(general : boolean) : 0..BUFFERS;
begin
  if !general & buf[RESERVED_BUFFER].mode = FREE & !buf[RESERVED_BUFFER].claimed then
    return RESERVED_BUFFER;
  end;
  for b : buf_t do
    if buf[b].mode = FREE & !buf[b].claimed & !(general & b = RESERVED_BUFFER) then
      return b;
    end;
  end;
  return BUFFERS;
end;

procedure clear_buffer(b : buf_t);
begin
  undefine buf[b];
  buf[b].mode := FREE;
  buf[b].claimed := false;
end;

procedure open_buffer(b : buf_t; l : line_t; m : mode_t);
begin
  assert buf[b].mode = FREE "a claimed buffer is busy";
  undefine buf[b];
  buf[b].mode := m;
  buf[b].line := l;
  buf[b].complete := false;
  buf[b].dirty := false;
  buf[b].owner := false;
  buf[b].snooper := false;
  buf[b].pinned := false;
  buf[b].commit_now := false;
  buf[b].claimed := false;
end;

procedure release_claim(var o : op_t);
begin
  if o.claimed then
    buf[o.claim].claimed := false;
  end;
end;


-- responses

procedure respond_read(r : id_t; d : ver_t);
begin
  assert read_busy[r] "response with no read waiting";
  assert d = read_expect[r] "read does not return the last accepted write";
  read_busy[r] := false;
  undefine read_expect[r];
end;

procedure respond_snoop();
begin
  assert snoop_busy "snoop answered twice";
  assert mem[snoop_line] >= snoop_expect "snoop answered before memory holds the line";
  snoop_busy := false;
  undefine snoop_line;
  undefine snoop_expect;
end;


-- wait queue

function older_waiter(l : line_t) : boolean;
begin
  return exists i : 0..WAIT_ENTRIES-1 do
    i < queue_count & queue[i].line = l
  end;
end;

function reads_waiting() : slot_t;
var n : slot_t;
begin
  n := 0;
  for i : 0..WAIT_ENTRIES-1 do
    if i < queue_count then
      if queue[i].kind = K_READ then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure enqueue(o : op_t; any : boolean; waits : boolean; b : buf_t; front : boolean);
var e : entry_t;
begin
  assert queue_count < WAIT_ENTRIES "wait queue overflow";
  undefine e;
  e.kind := o.kind;
  e.line := o.line;
  e.id := o.id;
  e.inv := o.inv;
  e.any := any;
  e.waits := waits;
  if waits then
    e.buf := b;
    if buf[b].mode = GATHER then
      buf[b].commit_now := true;
    end;
  end;
  if front then
    for i : 1..WAIT_ENTRIES-1 do
      if WAIT_ENTRIES - i < queue_count + 1 then
        queue[WAIT_ENTRIES - i] := queue[WAIT_ENTRIES - i - 1];
      end;
    end;
    queue[0] := e;
  else
    queue[queue_count] := e;
  end;
  queue_count := queue_count + 1;
end;

function eligible(i : slot_t) : boolean;
var e : entry_t;
begin
  e := queue[i];
  if exists j : 0..WAIT_ENTRIES-1 do j < i & queue[j].line = e.line end then
    return false;
  end;
  if e.any then
    return free_buffer(e.kind = K_READ) < BUFFERS;
  end;
  if e.waits then
    return buf[e.buf].mode = FREE | buf[e.buf].line != e.line;
  end;
  return true;
end;

function first_eligible() : slot_t;
begin
  for i : 0..WAIT_ENTRIES-1 do
    if i < queue_count then
      if eligible(i) then
        return i;
      end;
    end;
  end;
  return WAIT_ENTRIES;
end;

procedure dequeue(i : slot_t; var o : op_t);
begin
  undefine o;
  o.kind := queue[i].kind;
  o.line := queue[i].line;
  o.set := set_of(queue[i].line);
  o.id := queue[i].id;
  o.inv := queue[i].inv;
  o.full := false;
  o.from_queue := true;
  for j : 0..WAIT_ENTRIES-2 do
    if j >= i then
      queue[j] := queue[j + 1];
    end;
  end;
  undefine queue[WAIT_ENTRIES - 1];
  queue_count := queue_count - 1;
end;


-- issue: the arbiter picks one operation on the registered state

function tag_written_now() : boolean;
begin
  return v3 & s3.writes_tag;
end;

function state_written_now() : boolean;
begin
  return v2 & s2.writes_state;
end;

function install_before() : boolean;
begin
  return v1 & (s1.kind = K_INSTALL | s1.kind = K_COMMIT);
end;

function reader_before() : boolean;
begin
  return v1 & (s1.kind = K_READ | (s1.kind = K_INSTALL & buf[s1.buf].owner));
end;

function may_queue_in_pipe() : slot_t;
begin
  if v1 & (s1.kind = K_READ | s1.kind = K_SNOOP) then
    return 1;
  end;
  return 0;
end;

function can_issue_read() : boolean;
begin
  return !tag_written_now() & !reader_before()
       & reads_waiting() + may_queue_in_pipe() < WAIT_READS
       & queue_count + may_queue_in_pipe() < WAIT_ENTRIES - 1;
end;

function write_blocked(l : line_t) : boolean;
begin
  return WRITE_WAITS & older_waiter(l)
       | (v1 & (s1.kind = K_READ | s1.kind = K_SNOOP) & s1.line = l)
       | WRITE_WAITS & (exists b : buf_t do buf[b].mode != FREE & buf[b].owner & buf[b].line = l end)
       | (snp_valid & snoop_first & snp.line = l);
end;

function can_issue_write(l : line_t) : boolean;
begin
  return free_buffer(true) < BUFFERS & !write_blocked(l);
end;

function can_issue_snoop() : boolean;
begin
  return !tag_written_now() & queue_count + may_queue_in_pipe() < WAIT_ENTRIES
       & !(req_valid & !snoop_first & req.line = snp.line);
end;

function can_issue_install() : boolean;
begin
  return !tag_written_now() & !install_before() & free_buffer(false) < BUFFERS;
end;

function wants_slot(b : buf_t) : boolean;
begin
  return (buf[b].mode = GATHER & (buf[b].commit_now | buf[b].complete))
       | buf[b].mode = READY;
end;

procedure capture(var o : op_t);
begin
  o.tag := tag_mem[o.set];
  o.state := state_mem[o.set];
  o.writes_tag := false;
  o.writes_state := false;
  o.action := A_NONE;
  if o.kind != K_DRAIN then
    o.issue_buf := busy_buffer(o.line);
  end;
end;

procedure take_claim(var o : op_t; general : boolean);
var b : 0..BUFFERS;
begin
  b := free_buffer(general);
  if b < BUFFERS then
    o.claimed := true;
    o.claim := b;
    buf[b].claimed := true;
  else
    o.claimed := false;
  end;
end;

procedure buffer_op(b : buf_t; var o : op_t);
begin
  undefine o;
  if buf[b].mode = GATHER then
    o.kind := K_COMMIT;
  else
    o.kind := K_INSTALL;
  end;
  o.line := buf[b].line;
  o.set := set_of(buf[b].line);
  o.buf := b;
  o.full := false;
  o.from_queue := false;
end;

-- returns true with the issued operation in o
function arbitrate(var o : op_t) : boolean;
var i : slot_t;
begin
  undefine o;

  if test = T_TESTING & march_turn then
    if march_left > 0 & !tag_written_now() & !state_written_now() then
      o.kind := K_MARCH;
      o.set := 1;
      o.full := false;
      o.from_queue := false;
      o.claimed := false;
      o.writes_tag := false;
      o.writes_state := false;
      o.action := A_NONE;
      return true;
    end;
    return false;
  end;

  if req_valid then
    if (req.kind = K_READ & can_issue_read()) | (req.kind = K_WRITE & can_issue_write(req.line)) then
      o := req;
      capture(o);
      take_claim(o, true);
      req_valid := false;
      undefine req;
      return true;
    end;
  end;

  for b : buf_t do
    if wants_slot(b) & can_issue_install() then
      buffer_op(b, o);
      capture(o);
      take_claim(o, false);
      return true;
    end;
  end;

  i := first_eligible();
  if i < WAIT_ENTRIES & !tag_written_now() then
    if queue[i].kind = K_SNOOP | !reader_before() then
      dequeue(i, o);
      capture(o);
      take_claim(o, o.kind = K_READ);
      return true;
    end;
  end;

  if snp_valid & can_issue_snoop() then
    o := snp;
    capture(o);
    take_claim(o, false);
    snp_valid := false;
    undefine snp;
    return true;
  end;

  if test = T_LOCKED & drain_next < WAYS & !tag_written_now() & free_buffer(false) < BUFFERS
     & !(v1 & s1.kind = K_DRAIN) then
    o.kind := K_DRAIN;
    o.set := 1;
    o.way := drain_next;
    o.full := false;
    o.from_queue := false;
    capture(o);
    take_claim(o, false);
    return true;
  end;

  return false;
end;


-- compare: rows from the macros or from the two operations ahead

procedure bypass(var o : op_t);
begin
  if v3 & s3.set = o.set then
    if TAG_BYPASS & s3.writes_tag then
      o.tag := s3.tag;
    end;
    if STATE_BYPASS & s3.writes_state then
      o.state := s3.state;
    end;
  end;
  if v2 & s2.set = o.set then
    if TAG_BYPASS & s2.writes_tag then
      o.tag := s2.tag;
    end;
    if STATE_BYPASS & s2.writes_state then
      o.state := s2.state;
    end;
  end;
end;

function match_of(o : op_t) : 0..BUFFERS;
begin
  if MATCH_AT_COMPARE then
    return busy_buffer(o.line);
  end;
  return o.issue_buf;
end;

procedure touch(var o : op_t; w : way_t);
begin
  o.state.lru := 1 - w;
  o.writes_state := true;
end;

procedure load(var o : op_t; w : way_t; b : buf_t);
begin
  o.action := A_LOAD;
  o.way := w;
  o.target := b;
end;

procedure read_compare(var o : op_t);
var m : 0..BUFFERS;
var w : 0..WAYS;
var b : buf_t;
begin
  m := match_of(o);
  if m < BUFFERS then
    enqueue(o, false, true, m, o.from_queue);
    return;
  end;
  w := (forced_miss(o.set) ? WAYS : way_of(o.tag, o.state, o.line));
  if w < WAYS then
    touch(o, w);
    o.action := A_RESPOND;
    o.way := w;
    return;
  end;
  -- a read from the queue is the oldest of its line there, so only new reads go behind
  if !o.from_queue & (older_waiter(o.line) | (snp_valid & snp.line = o.line)) then
    enqueue(o, false, false, 0, false);
    return;
  end;
  if !o.claimed then
    enqueue(o, true, false, 0, o.from_queue);
    return;
  end;
  b := o.claim;
  open_buffer(b, o.line, FETCH);
  buf[b].owner := true;
  buf[b].rid := o.id;
  o.claimed := false;
end;

procedure write_compare(var o : op_t);
var m : 0..BUFFERS;
var b : buf_t;
begin
  m := match_of(o);
  if m < BUFFERS then
    if buf[m].mode = GATHER | buf[m].mode = FETCH | buf[m].mode = READY | buf[m].mode = MERGE then
      assert buf[m].data < o.version "writes to one line merge out of order";
      buf[m].data := o.version;
      buf[m].complete := buf[m].complete | o.full;
      buf[m].dirty := true;
      return;
    end;
  end;
  assert o.claimed "posted write without a buffer";
  b := o.claim;
  open_buffer(b, o.line, GATHER);
  buf[b].data := o.version;
  buf[b].base := o.version - 1;
  buf[b].complete := o.full;
  buf[b].dirty := true;
  o.claimed := false;
end;

procedure snoop_compare(var o : op_t);
var m : 0..BUFFERS;
var w : 0..WAYS;
var b : buf_t;
begin
  m := match_of(o);
  if m < BUFFERS then
    enqueue(o, false, true, m, o.from_queue);
    return;
  end;
  if older_waiter(o.line) & !o.from_queue then
    enqueue(o, false, false, 0, false);
    return;
  end;
  w := (forced_miss(o.set) ? WAYS : way_of(o.tag, o.state, o.line));
  if w < WAYS & o.state.st[w] = DIRTY then
    if !o.claimed then
      enqueue(o, true, false, 0, o.from_queue);
      return;
    end;
    b := o.claim;
    open_buffer(b, o.line, WB_LOAD);
    buf[b].snooper := true;
    buf[b].sid := o.id;
    buf[b].dirty := true;
    o.claimed := false;
    load(o, w, b);
    o.state.st[w] := (o.inv ? INVALID : CLEAN);
    o.writes_state := true;
    return;
  end;
  if w < WAYS & o.inv then
    o.state.st[w] := INVALID;
    o.writes_state := true;
  end;
  respond_snoop();
end;

-- way for an install: the hit way, the pinned way, then a victim by LRU,
-- Invalid ways first
function pick_way(o : op_t; b : buf_t) : 0..WAYS;
var w : 0..WAYS;
begin
  if forced_miss(o.set) then
    return WAYS;
  end;
  w := way_of(o.tag, o.state, o.line);
  if w < WAYS then
    return w;
  end;
  if !allocatable(o.set) then
    return WAYS;
  end;
  if buf[b].pinned then
    return buf[b].pin;
  end;
  for v : way_t do
    if o.state.st[v] = INVALID & !pinned_elsewhere(b, o.set, v) then
      return v;
    end;
  end;
  if !pinned_elsewhere(b, o.set, o.state.lru) then
    return o.state.lru;
  end;
  if !pinned_elsewhere(b, o.set, 1 - o.state.lru) then
    return 1 - o.state.lru;
  end;
  return WAYS;
end;

procedure install_compare(var o : op_t);
var b : buf_t;
var c : buf_t;
var w : 0..WAYS;
begin
  b := o.buf;
  if wb_buffer(o.line, b) then
    return;
  end;

  -- partial commit: read slot into the hit way
  if o.kind = K_COMMIT & !buf[b].complete then
    w := (forced_miss(o.set) ? WAYS : way_of(o.tag, o.state, o.line));
    if w < WAYS then
      buf[b].mode := MERGE;
      buf[b].pinned := true;
      buf[b].pin := w;
      load(o, w, b);
      touch(o, w);
    else
      buf[b].mode := FETCH;
    end;
    buf[b].commit_now := false;
    return;
  end;

  w := pick_way(o, b);
  if w = WAYS then
    if buf[b].owner then
      respond_read(buf[b].rid, buf[b].data);
      buf[b].owner := false;
    end;
    if buf[b].dirty then
      buf[b].mode := WB_SEND;
    else
      clear_buffer(b);
    end;
    return;
  end;

  -- Dirty victim: read it into the claimed buffer, pin its way, install again.
  -- A pinned way is written as it is, since the pin keeps other installs out.
  if o.state.st[w] = DIRTY & o.tag[w] != o.line & !(buf[b].pinned & buf[b].pin = w) then
    assert o.claimed "install without a victim buffer";
    c := o.claim;
    open_buffer(c, o.tag[w], WB_LOAD);
    buf[c].dirty := true;
    o.claimed := false;
    load(o, w, c);
    o.state.st[w] := INVALID;
    o.writes_state := true;
    buf[b].pinned := true;
    buf[b].pin := w;
    buf[b].mode := READY;
    return;
  end;

  assert way_of(o.tag, o.state, o.line) = WAYS | way_of(o.tag, o.state, o.line) = w
    "a line is installed in two ways";
  o.tag[w] := o.line;
  o.writes_tag := true;
  o.state.st[w] := (buf[b].dirty ? DIRTY : CLEAN);
  touch(o, w);
  o.action := A_WRITE;
  o.way := w;
  o.data := buf[b].data;
  if buf[b].owner then
    respond_read(buf[b].rid, buf[b].data);
  end;
  clear_buffer(b);
end;

procedure drain_compare(var o : op_t);
var w : way_t;
var b : buf_t;
begin
  w := o.way;
  if o.state.st[w] != INVALID then
    if busy_buffer(o.tag[w]) < BUFFERS then
      return;
    end;
    if o.state.st[w] = DIRTY then
      assert o.claimed "drain without a buffer";
      b := o.claim;
      open_buffer(b, o.tag[w], WB_LOAD);
      buf[b].dirty := true;
      o.claimed := false;
      load(o, w, b);
    end;
    o.state.st[w] := INVALID;
    o.writes_state := true;
  end;
  drain_next := drain_next + 1;
  if drain_next = WAYS then
    test := T_TESTING;
    march_left := MARCH_STEPS;
    march_turn := true;
  end;
end;

procedure compare(var o : op_t);
begin
  if o.kind = K_MARCH then
    return;
  end;
  bypass(o);
  switch o.kind
  case K_READ:
    read_compare(o);
  case K_WRITE:
    write_compare(o);
  case K_SNOOP:
    snoop_compare(o);
  case K_COMMIT, K_INSTALL:
    install_compare(o);
  case K_DRAIN:
    drain_compare(o);
  end;
  release_claim(o);
end;


-- E+2 and E+3: state and data, then tag

procedure data_stage(o : op_t);
var d : ver_t;
begin
  if o.writes_state then
    assert !under_test(o.set) "an operation writes a state row under test";
    state_mem[o.set] := o.state;
  end;
  switch o.action
  case A_RESPOND:
    respond_read(o.id, data_mem[o.set][o.way]);
  case A_LOAD:
    d := data_mem[o.set][o.way];
    if buf[o.target].mode = MERGE then
      assert d = buf[o.target].base "commit merges over stale data";
      buf[o.target].mode := READY;
    else
      assert buf[o.target].mode = WB_LOAD "line loaded into a buffer that does not wait";
      buf[o.target].data := d;
      buf[o.target].mode := WB_SEND;
    end;
  case A_WRITE:
    data_mem[o.set][o.way] := o.data;
  else
  end;
end;

procedure tag_stage(o : op_t);
begin
  if o.writes_tag then
    assert !under_test(o.set) "an operation writes a tag row under test";
    tag_mem[o.set] := o.tag;
  end;
end;

-- March writes its rows of set 1 on its issue edge; the last step is the reinit
procedure march_stage();
begin
  march_left := march_left - 1;
  if march_left = 0 then
    for w : way_t do
      tag_mem[1][w] := 0;
      state_mem[1].st[w] := INVALID;
      data_mem[1][w] := 0;
    end;
    state_mem[1].lru := 0;
    test := T_RELEASED;
  else
    -- a background that decodes as line D Dirty, to catch any lookup of the set
    for w : way_t do
      tag_mem[1][w] := 3;
      state_mem[1].st[w] := DIRTY;
      data_mem[1][w] := 0;
    end;
  end;
end;


-- start: set 0 holds A Dirty and B Clean, set 1 holds D Dirty

startstate "start"
  undefine s1;
  undefine s2;
  undefine s3;
  undefine req;
  undefine snp;
  undefine queue;
  undefine data_mem;
  undefine read_expect;
  undefine snoop_line;
  undefine snoop_expect;
  v1 := false;
  v2 := false;
  v3 := false;
  req_valid := false;
  snp_valid := false;
  snoop_first := false;
  queue_count := 0;
  for b : buf_t do
    clear_buffer(b);
  end;
  for l : line_t do
    mem[l] := 0;
    last_write[l] := 0;
  end;
  tag_mem[0][0] := 0;
  tag_mem[0][1] := 1;
  state_mem[0].st[0] := DIRTY;
  state_mem[0].st[1] := CLEAN;
  state_mem[0].lru := 0;
  data_mem[0][0] := 1;
  data_mem[0][1] := 0;
  last_write[0] := 1;
  tag_mem[1][0] := 3;
  tag_mem[1][1] := 0;
  state_mem[1].st[0] := DIRTY;
  state_mem[1].st[1] := INVALID;
  state_mem[1].lru := 1;
  data_mem[1][0] := 1;
  last_write[3] := 1;
  test := T_IDLE;
  drain_next := 0;
  march_left := 0;
  march_turn := false;
  cluster_left := CLUSTER_OPS;
  snoop_left := SNOOP_OPS;
  read_busy[0] := false;
  read_busy[1] := false;
  snoop_busy := false;
end;


-- cluster, snoops and scheduler

-- requests go to A (present and Dirty), C (absent) and D (in the set under
-- test); B only starts in way 1, Clean
ruleset l : line_t do
rule "read"
  !req_valid & cluster_left > 0 & !(read_busy[0] & read_busy[1]) & l != 1
==>
var r : id_t;
begin
  r := (read_busy[0] ? 1 : 0);
  cluster_left := cluster_left - 1;
  read_busy[r] := true;
  read_expect[r] := last_write[l];
  undefine req;
  req.kind := K_READ;
  req.line := l;
  req.set := set_of(l);
  req.id := r;
  req.inv := false;
  req.full := false;
  req.from_queue := false;
  req_valid := true;
  snoop_first := snp_valid;
end;
end;

ruleset l : line_t; full : boolean do
rule "write"
  !req_valid & cluster_left > 0 & last_write[l] < MAX_VERSION & l != 1
==>
begin
  cluster_left := cluster_left - 1;
  last_write[l] := last_write[l] + 1;
  undefine req;
  req.kind := K_WRITE;
  req.line := l;
  req.set := set_of(l);
  req.inv := false;
  req.version := last_write[l];
  req.full := full;
  req.from_queue := false;
  req_valid := true;
  snoop_first := snp_valid;
end;
end;

-- snoops go to A, and invalidating ones to D
ruleset l : line_t; inv : boolean do
rule "snoop"
  !snp_valid & snoop_left > 0 & !snoop_busy & (l = 0 | (l = 3 & inv))
==>
begin
  snoop_left := snoop_left - 1;
  snoop_busy := true;
  snoop_line := l;
  snoop_expect := last_write[l];
  undefine snp;
  snp.kind := K_SNOOP;
  snp.line := l;
  snp.set := set_of(l);
  snp.id := 0;
  snp.inv := inv;
  snp.full := false;
  snp.from_queue := false;
  snp_valid := true;
  snoop_first := !req_valid;
end;
end;

rule "lock and drain"
  TEST_SET_ONE & test = T_IDLE
==>
begin
  test := T_LOCKED;
end;


-- memory

ruleset b : buf_t do
rule "fill"
  buf[b].mode = FETCH
==>
var d : ver_t;
begin
  d := mem[buf[b].line];
  if buf[b].dirty then
    if !buf[b].complete then
      assert d = buf[b].base "write merges over stale data";
    end;
  else
    buf[b].data := d;
  end;
  buf[b].mode := READY;
end;

rule "write-back and ack"
  buf[b].mode = WB_SEND
==>
var l : line_t;
begin
  l := buf[b].line;
  assert buf[b].data >= mem[l] "older data written back over newer";
  mem[l] := buf[b].data;
  if buf[b].snooper then
    respond_snoop();
  end;
  clear_buffer(b);
end;

rule "commit timer"
  buf[b].mode = GATHER & !buf[b].commit_now
==>
begin
  buf[b].commit_now := true;
end;
end;


-- clock edge

function busy() : boolean;
begin
  return v1 | v2 | v3 | req_valid | snp_valid | queue_count > 0
       | test = T_LOCKED | test = T_TESTING
       | (exists b : buf_t do wants_slot(b) end);
end;

rule "clock"
  busy()
==>
var o : op_t;
var issued : boolean;
var c : op_t;
begin
  issued := arbitrate(o);
  if v1 then
    c := s1;
    compare(c);
  end;
  if v2 then
    data_stage(s2);
  end;
  if v3 then
    tag_stage(s3);
  end;
  if issued & o.kind = K_MARCH then
    march_stage();
  end;
  if test = T_TESTING then
    march_turn := !march_turn;
  end;

  s3 := s2;
  v3 := v2;
  if v1 then
    s2 := c;
  else
    undefine s2;
  end;
  v2 := v1;
  if issued then
    s1 := o;
  else
    undefine s1;
  end;
  v1 := issued;
  if !v3 then
    undefine s3;
  end;
end;

function quiet() : boolean;
begin
  return !busy() & !snoop_busy & !read_busy[0] & !read_busy[1]
       & (forall b : buf_t do buf[b].mode = FREE end);
end;

rule "quiet"
  quiet()
==>
begin
end;


-- properties

ruleset l : line_t do
invariant "a line in at most one way"
  v1 | v2 | v3 | under_test(set_of(l)) |
  !(tag_mem[set_of(l)][0] = l & tag_mem[set_of(l)][1] = l
    & state_mem[set_of(l)].st[0] != INVALID & state_mem[set_of(l)].st[1] != INVALID);

invariant "one Dirty owner"
  v1 | v2 | v3 | under_test(set_of(l)) |
  !(way_of(tag_mem[set_of(l)], state_mem[set_of(l)], l) < WAYS
    & state_mem[set_of(l)].st[way_of(tag_mem[set_of(l)], state_mem[set_of(l)], l)] = DIRTY
    & exists b : buf_t do buf[b].mode = WB_SEND & buf[b].line = l end);

invariant "an idle line holds the last write"
  v1 | v2 | v3 | under_test(set_of(l)) | busy_buffer(l) < BUFFERS | (req_valid & req.line = l)
  | way_of(tag_mem[set_of(l)], state_mem[set_of(l)], l) = WAYS
  | data_mem[set_of(l)][way_of(tag_mem[set_of(l)], state_mem[set_of(l)], l)] = last_write[l];
end;

-- with the pipeline and the request register empty, the last write of every
-- line is in its way, in a buffer or in memory
function write_kept(l : line_t) : boolean;
var w : 0..WAYS;
begin
  if mem[l] = last_write[l] then
    return true;
  end;
  w := way_of(tag_mem[set_of(l)], state_mem[set_of(l)], l);
  if w < WAYS & !under_test(set_of(l)) then
    if data_mem[set_of(l)][w] = last_write[l] then
      return true;
    end;
  end;
  return exists b : buf_t do
    buf[b].mode != FREE & buf[b].line = l & !isundefined(buf[b].data) & buf[b].data = last_write[l]
  end;
end;

ruleset l : line_t do
invariant "no write is lost"
  v1 | v2 | v3 | req_valid | write_kept(l);
end;

liveness "every request completes" quiet();
