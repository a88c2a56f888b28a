-- Line protocol of one slice: requests, fills, write-backs, snoops and the drain

-- Line A (0) is in set 0, lines B (1) and Y (2) share set 1, and each set has
-- one way, so installing B evicts Y. Y is only ever a victim. Every pipeline
-- operation takes effect atomically at the compare stage, in pipeline order.

const
  BUFFERS : 2;
  RESERVED_BUFFER : 1;
  PIPE_DEPTH : 2;
  QUEUE_DEPTH : 4;
  LINES : 3;
  MAX_VERSION : 3;
  CLUSTER_OPS : 3;
  SNOOP_OPS : 2;
  READ_CREDITS : 1;
  WB_CREDITS : 1;

  -- fault switches: each false brings back a fault that the model must find
  MATCH_AT_COMPARE : true;
  RESERVE_WB_BUFFER : true;
  HOLD_UNTIL_ACK : true;
  RESPONSE_IDS : true;
  FOLLOW_IN_PIPELINE : true;

type
  line_t : 0..LINES-1;
  set_t : 0..1;
  buf_t : 0..BUFFERS-1;
  ver_t : 0..MAX_VERSION;
  id_t : 0..1;
  count_t : 0..QUEUE_DEPTH;
  depth_t : 0..PIPE_DEPTH;
  state_t : enum { INVALID, CLEAN, DIRTY };
  kind_t : enum { K_READ, K_WRITE, K_SNOOP, K_DRAIN, K_COMMIT, K_INSTALL };
  claim_t : enum { C_NONE, C_GENERAL, C_ANY };
  mode_t : enum { B_FREE, B_OWNED, B_FETCH, B_FILLED, B_GATHER, B_WB, B_HANDOFF };
  sched_t : enum { S_IDLE, S_DRAINING, S_TESTING, S_RELEASED };

  op_t : record
    kind : kind_t;
    line : line_t;
    id : id_t;
    inv : boolean;
    version : ver_t;
    full : boolean;
    owned : boolean;
    buf : buf_t;
    claim : claim_t;
  end;

  way_t : record
    state : state_t;
    line : line_t;
    data : ver_t;
  end;

  buffer_t : record
    mode : mode_t;
    line : line_t;
    data : ver_t;
    base : ver_t;
    written : boolean;
    complete : boolean;
    reader : boolean;
    rid : id_t;
    snooper : boolean;
    sid : id_t;
    allocate : boolean;
    sent : boolean;
    queue : array[0..QUEUE_DEPTH-1] of op_t;
    count : count_t;
  end;

  read_msg_t : record
    valid : boolean;
    line : line_t;
  end;

  data_msg_t : record
    valid : boolean;
    line : line_t;
    data : ver_t;
  end;

var
  -- slice
  way : array[set_t] of way_t;
  buf : array[buf_t] of buffer_t;
  pipe : array[0..PIPE_DEPTH-1] of op_t;
  pipe_count : depth_t;
  read_credits : 0..READ_CREDITS;
  wb_credits : 0..WB_CREDITS;
  sched : sched_t;

  -- memory controller and channels
  mem : array[line_t] of ver_t;
  ctl_read_credits : 0..READ_CREDITS;
  ctl_wb_credits : 0..WB_CREDITS;
  rd_msg : array[buf_t] of read_msg_t;
  wb_msg : array[buf_t] of data_msg_t;

  -- cluster
  last_write : array[line_t] of ver_t;
  cluster_left : 0..CLUSTER_OPS;
  snoop_left : 0..SNOOP_OPS;
  read_busy : array[id_t] of boolean;
  read_line : array[id_t] of line_t;
  read_expect : array[id_t] of ver_t;
  oldest_read : id_t;
  rsp : array[id_t] of data_msg_t;
  snoop_busy : array[id_t] of boolean;
  snoop_line : array[id_t] of line_t;
  snoop_expect : array[id_t] of ver_t;
  snoop_rsp : array[id_t] of boolean;


-- address map

function set_of(l : line_t) : set_t;
begin
  return (l = 0 ? 0 : 1);
end;

function allocatable(s : set_t) : boolean;
begin
  return !(s = 0 & (sched = S_DRAINING | sched = S_TESTING));
end;

function under_test(s : set_t) : boolean;
begin
  return s = 0 & sched = S_TESTING;
end;

function may_allocate(b : buf_t) : boolean;
begin
  return !(RESERVE_WB_BUFFER & b = RESERVED_BUFFER);
end;

function hit(l : line_t) : boolean;
begin
  return way[set_of(l)].state != INVALID & way[set_of(l)].line = l;
end;


-- buffers and claims

function busy_buffer(l : line_t) : boolean;
begin
  return exists b : buf_t do buf[b].mode != B_FREE & buf[b].line = l end;
end;

function buffer_of(l : line_t) : buf_t;
begin
  for b : buf_t do
    if buf[b].mode != B_FREE & buf[b].line = l then
      return b;
    end;
  end;
  error "no buffer holds the line";
  return 0;
end;

function free_general() : 0..BUFFERS;
var n : 0..BUFFERS;
begin
  n := 0;
  for b : buf_t do
    if buf[b].mode = B_FREE & may_allocate(b) then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_total() : 0..BUFFERS;
var n : 0..BUFFERS;
begin
  n := 0;
  for b : buf_t do
    if buf[b].mode = B_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function claims(c : claim_t) : depth_t;
var n : depth_t;
begin
  n := 0;
  for i : 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].claim = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function can_claim(c : claim_t) : boolean;
var general : depth_t;
var total : depth_t;
begin
  general := claims(C_GENERAL);
  total := general + claims(C_ANY);
  if c = C_GENERAL then
    return free_general() > general & free_total() > total;
  elsif c = C_ANY then
    return free_total() > total;
  end;
  return true;
end;

function take_buffer(c : claim_t) : buf_t;
begin
  if c = C_ANY & RESERVE_WB_BUFFER & buf[RESERVED_BUFFER].mode = B_FREE then
    return RESERVED_BUFFER;
  end;
  for b : buf_t do
    if buf[b].mode = B_FREE & (c = C_ANY | may_allocate(b)) then
      return b;
    end;
  end;
  error "a claimed buffer is not free";
  return 0;
end;

-- an operation that may install claims a buffer for its victim when it is issued
function install_claim(b : buf_t; ready : boolean) : boolean;
begin
  return ready & may_allocate(b) & allocatable(set_of(buf[b].line));
end;

function in_pipe(l : line_t) : boolean;
begin
  return exists i : 0..PIPE_DEPTH-1 do
    i < pipe_count & !isundefined(pipe[i].line) & pipe[i].line = l
  end;
end;

procedure clear_buffer(b : buf_t);
begin
  undefine buf[b].data;
  undefine buf[b].base;
  undefine buf[b].rid;
  undefine buf[b].sid;
  buf[b].written := false;
  buf[b].complete := false;
  buf[b].reader := false;
  buf[b].snooper := false;
  buf[b].allocate := false;
  buf[b].sent := false;
end;

procedure open_buffer(b : buf_t; l : line_t; m : mode_t);
begin
  clear_buffer(b);
  buf[b].mode := m;
  buf[b].line := l;
end;

procedure finish(b : buf_t);
begin
  clear_buffer(b);
  if buf[b].count = 0 then
    buf[b].mode := B_FREE;
    undefine buf[b].line;
  else
    buf[b].mode := B_HANDOFF;
  end;
end;

procedure enqueue(b : buf_t; o : op_t);
var e : op_t;
begin
  assert buf[b].count < QUEUE_DEPTH "buffer queue overflow";
  e := o;
  e.owned := false;
  undefine e.buf;
  e.claim := C_NONE;
  buf[b].queue[buf[b].count] := e;
  buf[b].count := buf[b].count + 1;
end;

procedure push(o : op_t);
begin
  assert pipe_count < PIPE_DEPTH "pipeline overflow";
  pipe[pipe_count] := o;
  pipe_count := pipe_count + 1;
end;

procedure gather(b : buf_t; v : ver_t; full : boolean);
begin
  assert buf[b].data < v "writes to one line merge out of order";
  buf[b].data := v;
  buf[b].complete := buf[b].complete | full;
end;


-- responses

procedure respond_read(r : id_t; d : ver_t);
begin
  assert !rsp[r].valid "read answered twice";
  rsp[r].valid := true;
  rsp[r].line := read_line[r];
  rsp[r].data := d;
end;

procedure respond_snoop(s : id_t);
begin
  snoop_rsp[s] := true;
end;


-- array updates

procedure install(s : set_t; l : line_t; st : state_t; d : ver_t);
begin
  way[s].state := st;
  way[s].line := l;
  way[s].data := d;
end;

procedure invalidate(s : set_t);
begin
  way[s].state := INVALID;
  undefine way[s].line;
  undefine way[s].data;
end;

procedure start_wb(b : buf_t; l : line_t; d : ver_t);
begin
  buf[b].mode := B_WB;
  buf[b].line := l;
  buf[b].data := d;
  buf[b].sent := false;
end;


-- operation at the compare stage

procedure snoop_lookup(o : op_t; b : buf_t; own : boolean);
var s : set_t;
var c : buf_t;
begin
  s := set_of(o.line);
  if !under_test(s) & hit(o.line) & way[s].state = DIRTY then
    if own then
      c := b;
    else
      c := take_buffer(C_ANY);
      open_buffer(c, o.line, B_WB);
    end;
    start_wb(c, o.line, way[s].data);
    buf[c].snooper := true;
    buf[c].sid := o.id;
    if o.inv then
      invalidate(s);
    else
      way[s].state := CLEAN;
    end;
  else
    if !under_test(s) & hit(o.line) & o.inv then
      invalidate(s);
    end;
    respond_snoop(o.id);
    if own then
      finish(b);
    end;
  end;
end;

procedure drain_lookup(b : buf_t; own : boolean);
var c : buf_t;
begin
  if way[0].state = DIRTY then
    if own then
      assert way[0].line = buf[b].line "drain hands a buffer to another line";
      c := b;
    else
      c := take_buffer(C_ANY);
      open_buffer(c, way[0].line, B_WB);
    end;
    start_wb(c, way[0].line, way[0].data);
  elsif own then
    finish(b);
  end;
  invalidate(0);
  sched := S_TESTING;
end;

procedure read_lookup(o : op_t; b : buf_t; own : boolean);
var s : set_t;
var c : buf_t;
begin
  s := set_of(o.line);
  if !under_test(s) & hit(o.line) then
    respond_read(o.id, way[s].data);
    if own then
      finish(b);
    end;
  else
    if own then
      c := b;
    else
      c := take_buffer(C_GENERAL);
      open_buffer(c, o.line, B_FETCH);
    end;
    buf[c].mode := B_FETCH;
    buf[c].reader := true;
    buf[c].rid := o.id;
    buf[c].allocate := allocatable(s) & may_allocate(c);
  end;
end;

procedure write_post(o : op_t; b : buf_t; own : boolean);
var c : buf_t;
begin
  if own then
    c := b;
  else
    c := take_buffer(C_GENERAL);
    open_buffer(c, o.line, B_GATHER);
  end;
  buf[c].mode := B_GATHER;
  buf[c].written := true;
  buf[c].data := o.version;
  buf[c].base := o.version - 1;
  buf[c].complete := o.full;
end;

procedure evict(s : set_t; o : op_t);
var c : buf_t;
begin
  if way[s].state = DIRTY then
    assert o.claim = C_ANY "install without a victim buffer";
    c := take_buffer(C_ANY);
    open_buffer(c, way[s].line, B_WB);
    start_wb(c, way[s].line, way[s].data);
  end;
end;

function second_copy(s : set_t; l : line_t) : boolean;
begin
  return way[s].state != INVALID & way[s].line = l;
end;

procedure install_lookup(o : op_t);
var b : buf_t;
var s : set_t;
begin
  b := o.buf;
  s := set_of(o.line);
  if o.claim = C_ANY & allocatable(s) then
    assert !second_copy(s, o.line) "a line is installed twice";
    evict(s, o);
    if buf[b].written then
      install(s, o.line, DIRTY, buf[b].data);
    else
      install(s, o.line, CLEAN, buf[b].data);
    end;
    finish(b);
  elsif buf[b].written then
    start_wb(b, o.line, buf[b].data);
  else
    finish(b);
  end;
end;

procedure commit_lookup(o : op_t);
var b : buf_t;
var s : set_t;
begin
  b := o.buf;
  s := set_of(o.line);
  if !under_test(s) & hit(o.line) then
    if !buf[b].complete then
      assert way[s].data = buf[b].base "commit merges over stale data";
    end;
    way[s].state := DIRTY;
    way[s].data := buf[b].data;
    finish(b);
  elsif buf[b].complete then
    if o.claim = C_ANY & allocatable(s) then
      assert !second_copy(s, o.line) "a line is installed twice";
      evict(s, o);
      install(s, o.line, DIRTY, buf[b].data);
      finish(b);
    else
      start_wb(b, o.line, buf[b].data);
    end;
  else
    buf[b].mode := B_FETCH;
    buf[b].allocate := allocatable(s) & may_allocate(b);
    buf[b].sent := false;
  end;
end;

procedure compare(o : op_t);
var b : buf_t;
var e : op_t;
begin
  if o.owned then
    b := o.buf;
    switch o.kind
    case K_READ:
      read_lookup(o, b, true);
    case K_WRITE:
      write_post(o, b, true);
    case K_SNOOP:
      snoop_lookup(o, b, true);
    case K_DRAIN:
      drain_lookup(b, true);
    case K_COMMIT:
      commit_lookup(o);
    case K_INSTALL:
      install_lookup(o);
    end;
    return;
  end;

  if o.kind = K_DRAIN then
    if way[0].state != INVALID & busy_buffer(way[0].line) then
      e := o;
      e.line := way[0].line;
      enqueue(buffer_of(way[0].line), e);
    else
      drain_lookup(0, false);
    end;
    return;
  end;

  if MATCH_AT_COMPARE & busy_buffer(o.line) then
    b := buffer_of(o.line);
    if o.kind = K_WRITE & buf[b].mode = B_GATHER & buf[b].count = 0 then
      gather(b, o.version, o.full);
    else
      enqueue(b, o);
    end;
    return;
  end;

  switch o.kind
  case K_READ:
    read_lookup(o, 0, false);
  case K_WRITE:
    write_post(o, 0, false);
  case K_SNOOP:
    snoop_lookup(o, 0, false);
  else
    error "buffer operation without its buffer";
  end;
end;

-- accept a cluster request or a snoop
procedure accept(o : op_t);
var b : buf_t;
var e : op_t;
begin
  e := o;
  if !(FOLLOW_IN_PIPELINE & in_pipe(o.line)) & busy_buffer(o.line) then
    b := buffer_of(o.line);
    if o.kind = K_WRITE & buf[b].mode = B_GATHER & buf[b].count = 0 then
      gather(b, o.version, o.full);
    else
      enqueue(b, e);
    end;
  else
    push(e);
  end;
end;

-- waiting entries are shared by all buffers, and every request in the pipeline
-- keeps one reserved until its compare
function waiting() : 0..QUEUE_DEPTH + PIPE_DEPTH;
var n : 0..QUEUE_DEPTH + PIPE_DEPTH;
begin
  n := 0;
  for b : buf_t do
    n := n + buf[b].count;
  end;
  for i : 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if !pipe[i].owned then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function can_accept(l : line_t; c : claim_t) : boolean;
begin
  if waiting() >= QUEUE_DEPTH then
    return false;
  end;
  if !(FOLLOW_IN_PIPELINE & in_pipe(l)) & busy_buffer(l) then
    return true;
  end;
  return pipe_count < PIPE_DEPTH & can_claim(c);
end;

function quiet() : boolean;
begin
  return pipe_count = 0
       & (forall b : buf_t do buf[b].mode = B_FREE end)
       & (forall r : id_t do !read_busy[r] & !snoop_busy[r] end)
       & (sched = S_IDLE | sched = S_RELEASED);
end;


-- start states

-- A and Y start Dirty, and memory holds their older data
startstate "start"
  undefine way;
  undefine buf;
  undefine pipe;
  undefine rd_msg;
  undefine wb_msg;
  undefine read_line;
  undefine read_expect;
  undefine rsp;
  undefine snoop_line;
  undefine snoop_expect;
  undefine oldest_read;

  for b : buf_t do
    buf[b].mode := B_FREE;
    buf[b].count := 0;
    clear_buffer(b);
    rd_msg[b].valid := false;
    wb_msg[b].valid := false;
  end;
  pipe_count := 0;
  read_credits := 0;
  wb_credits := 0;
  ctl_read_credits := READ_CREDITS;
  ctl_wb_credits := WB_CREDITS;
  sched := S_IDLE;
  cluster_left := CLUSTER_OPS;
  snoop_left := SNOOP_OPS;
  for l : line_t do
    mem[l] := 0;
    last_write[l] := 0;
  end;
  for r : id_t do
    read_busy[r] := false;
    snoop_busy[r] := false;
    snoop_rsp[r] := false;
    rsp[r].valid := false;
  end;

  install(0, 0, DIRTY, 1);
  last_write[0] := 1;
  install(1, 2, DIRTY, 1);
  last_write[2] := 1;
end;


-- cluster

-- IDs are taken lowest first, so the ID values need no symmetry reduction
ruleset l : 0..1 do
rule "read"
  cluster_left > 0 & !(read_busy[0] & read_busy[1]) & can_accept(l, C_GENERAL)
==>
var o : op_t;
var r : id_t;
begin
  r := (read_busy[0] ? 1 : 0);
  cluster_left := cluster_left - 1;
  read_busy[r] := true;
  read_line[r] := l;
  read_expect[r] := last_write[l];
  if !read_busy[1 - r] then
    oldest_read := r;
  end;
  undefine o;
  o.kind := K_READ;
  o.line := l;
  o.id := r;
  o.inv := false;
  o.full := false;
  o.owned := false;
  o.claim := C_GENERAL;
  accept(o);
end;
end;

ruleset l : 0..1; full : boolean do
rule "write"
  cluster_left > 0 & last_write[l] < MAX_VERSION & can_accept(l, C_GENERAL)
==>
var o : op_t;
begin
  cluster_left := cluster_left - 1;
  last_write[l] := last_write[l] + 1;
  undefine o;
  o.kind := K_WRITE;
  o.line := l;
  o.version := last_write[l];
  o.inv := false;
  o.full := full;
  o.owned := false;
  o.claim := C_GENERAL;
  accept(o);
end;
end;

ruleset r : id_t do
rule "response"
  rsp[r].valid
==>
var target : id_t;
begin
  if RESPONSE_IDS then
    target := r;
  else
    target := oldest_read;
  end;
  assert read_busy[target] "response with no read waiting";
  assert rsp[r].data = read_expect[target] "read does not return the last accepted write";
  read_busy[target] := false;
  undefine read_line[target];
  undefine read_expect[target];
  if read_busy[1 - target] then
    oldest_read := 1 - target;
  else
    undefine oldest_read;
  end;
  rsp[r].valid := false;
  undefine rsp[r].line;
  undefine rsp[r].data;
end;
end;


-- snoops

ruleset l : 0..1; inv : boolean do
rule "snoop"
  snoop_left > 0 & !(snoop_busy[0] & snoop_busy[1]) & can_accept(l, C_ANY)
==>
var o : op_t;
var s : id_t;
begin
  s := (snoop_busy[0] ? 1 : 0);
  snoop_left := snoop_left - 1;
  snoop_busy[s] := true;
  snoop_line[s] := l;
  snoop_expect[s] := last_write[l];
  undefine o;
  o.kind := K_SNOOP;
  o.line := l;
  o.id := s;
  o.inv := inv;
  o.full := false;
  o.owned := false;
  o.claim := C_ANY;
  accept(o);
end;
end;

ruleset s : id_t do
rule "snoop response"
  snoop_rsp[s]
==>
begin
  assert mem[snoop_line[s]] >= snoop_expect[s] "snoop answered before memory holds the line";
  snoop_rsp[s] := false;
  snoop_busy[s] := false;
  undefine snoop_line[s];
  undefine snoop_expect[s];
end;
end;


-- test scheduler on set 0

-- the lock is taken with the drain step, since the set stays locked while the
-- step waits in the pipeline or in a buffer queue
rule "lock and drain"
  sched = S_IDLE & pipe_count < PIPE_DEPTH & can_claim(C_ANY) & waiting() < QUEUE_DEPTH
==>
var o : op_t;
begin
  undefine o;
  o.kind := K_DRAIN;
  o.inv := true;
  o.full := false;
  o.owned := false;
  o.claim := C_ANY;
  push(o);
  sched := S_DRAINING;
end;

rule "march and release"
  sched = S_TESTING
==>
begin
  assert way[0].state = INVALID "a set under test holds a line";
  invalidate(0);
  sched := S_RELEASED;
end;


-- pipeline

rule "compare"
  pipe_count > 0
==>
var o : op_t;
begin
  o := pipe[0];
  for i : 0..PIPE_DEPTH-2 do
    pipe[i] := pipe[i + 1];
  end;
  undefine pipe[PIPE_DEPTH - 1];
  pipe_count := pipe_count - 1;
  compare(o);
end;

ruleset b : buf_t do
rule "handoff"
  buf[b].mode = B_HANDOFF & pipe_count < PIPE_DEPTH
==>
var o : op_t;
begin
  o := buf[b].queue[0];
  for i : 0..QUEUE_DEPTH-2 do
    buf[b].queue[i] := buf[b].queue[i + 1];
  end;
  undefine buf[b].queue[QUEUE_DEPTH - 1];
  buf[b].count := buf[b].count - 1;
  o.owned := true;
  o.buf := b;
  o.claim := C_NONE;
  buf[b].mode := B_OWNED;
  push(o);
end;

rule "commit"
  buf[b].mode = B_GATHER & pipe_count < PIPE_DEPTH
  & (!install_claim(b, buf[b].complete) | can_claim(C_ANY))
==>
var o : op_t;
begin
  undefine o;
  o.kind := K_COMMIT;
  o.line := buf[b].line;
  o.inv := false;
  o.full := false;
  o.owned := true;
  o.buf := b;
  if install_claim(b, buf[b].complete) then
    o.claim := C_ANY;
  else
    o.claim := C_NONE;
  end;
  buf[b].mode := B_OWNED;
  push(o);
end;

rule "install"
  buf[b].mode = B_FILLED & pipe_count < PIPE_DEPTH
  & (!install_claim(b, true) | can_claim(C_ANY))
==>
var o : op_t;
begin
  undefine o;
  o.kind := K_INSTALL;
  o.line := buf[b].line;
  o.inv := false;
  o.full := false;
  o.owned := true;
  o.buf := b;
  if install_claim(b, true) then
    o.claim := C_ANY;
  else
    o.claim := C_NONE;
  end;
  buf[b].mode := B_OWNED;
  push(o);
end;

rule "read request"
  buf[b].mode = B_FETCH & !buf[b].sent & read_credits > 0 & !rd_msg[b].valid
==>
begin
  read_credits := read_credits - 1;
  rd_msg[b].valid := true;
  rd_msg[b].line := buf[b].line;
  buf[b].sent := true;
end;

-- memory reads the line and the fill arrives in one step
rule "fill"
  rd_msg[b].valid
==>
var d : ver_t;
begin
  d := mem[rd_msg[b].line];
  assert buf[b].mode = B_FETCH & buf[b].sent "fill for no waiting buffer";
  assert rd_msg[b].line = buf[b].line "fill for another line";
  rd_msg[b].valid := false;
  undefine rd_msg[b].line;
  ctl_read_credits := ctl_read_credits + 1;
  if buf[b].reader then
    respond_read(buf[b].rid, d);
    buf[b].data := d;
  elsif !buf[b].complete then
    assert d = buf[b].base "write merges over stale data";
  end;
  buf[b].sent := false;
  if buf[b].allocate then
    buf[b].mode := B_FILLED;
  elsif buf[b].written then
    start_wb(b, buf[b].line, buf[b].data);
  else
    finish(b);
  end;
end;

rule "write-back"
  buf[b].mode = B_WB & !buf[b].sent & wb_credits > 0 & !wb_msg[b].valid
==>
begin
  wb_credits := wb_credits - 1;
  wb_msg[b].valid := true;
  wb_msg[b].line := buf[b].line;
  wb_msg[b].data := buf[b].data;
  buf[b].sent := true;
  if !HOLD_UNTIL_ACK then
    if buf[b].snooper then
      respond_snoop(buf[b].sid);
    end;
    finish(b);
  end;
end;
end;


-- memory controller

-- a credit is granted only while a buffer waits for one, since a credit held
-- earlier by the slice cannot be told apart
rule "read credit"
  ctl_read_credits > 0 & read_credits = 0
  & exists b : buf_t do buf[b].mode = B_FETCH & !buf[b].sent end
==>
begin
  ctl_read_credits := ctl_read_credits - 1;
  read_credits := read_credits + 1;
end;

rule "write-back credit"
  ctl_wb_credits > 0 & wb_credits = 0
  & exists b : buf_t do buf[b].mode = B_WB & !buf[b].sent end
==>
begin
  ctl_wb_credits := ctl_wb_credits - 1;
  wb_credits := wb_credits + 1;
end;

-- memory takes the line and acknowledges it in one step
ruleset b : buf_t do
rule "memory write"
  wb_msg[b].valid
==>
var l : line_t;
begin
  l := wb_msg[b].line;
  assert wb_msg[b].data >= mem[l] "older data written back over newer";
  mem[l] := wb_msg[b].data;
  wb_msg[b].valid := false;
  undefine wb_msg[b].line;
  undefine wb_msg[b].data;
  ctl_wb_credits := ctl_wb_credits + 1;
  if HOLD_UNTIL_ACK then
    assert buf[b].mode = B_WB & buf[b].sent "ack for no waiting buffer";
    assert mem[buf[b].line] = buf[b].data "buffer freed before memory holds its line";
    if buf[b].snooper then
      respond_snoop(buf[b].sid);
    end;
    finish(b);
  end;
end;
end;

rule "quiet"
  quiet()
==>
begin
end;


-- properties

ruleset l : line_t do
invariant "one owner of Dirty data"
  (way[set_of(l)].state = DIRTY & way[set_of(l)].line = l ? 1 : 0)
  + (exists b : buf_t do buf[b].mode = B_WB & buf[b].line = l end ? 1 : 0) <= 1;

invariant "one buffer a line"
  forall b : buf_t do forall c : buf_t do
    b = c | buf[b].mode = B_FREE | buf[c].mode = B_FREE | buf[b].line != buf[c].line
  end end;

invariant "a line present and idle holds the last write"
  (way[set_of(l)].state != INVALID & way[set_of(l)].line = l & !busy_buffer(l) & !in_pipe(l))
  -> way[set_of(l)].data = last_write[l];

invariant "a Clean idle line equals memory"
  (way[set_of(l)].state = CLEAN & way[set_of(l)].line = l & !busy_buffer(l))
  -> way[set_of(l)].data = mem[l];
end;

liveness "every request completes" quiet();
