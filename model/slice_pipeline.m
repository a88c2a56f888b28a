-- Slice pipeline, one rule firing per clock edge

-- An operation issues at E and reads the tag and state rows, compares at E+1,
-- writes the state row and reads or writes the data at E+2, and writes the tag
-- row at E+3. The buffer changes that a compare decides, and the bytes of a
-- posted write, are registered at E+1 and written at E+2, and until then the
-- arbiter and the next compare see them through the buffer views. Lines A, B
-- and C (0 to 2) share set 0, and line D (3) is alone in set 1, which the
-- scheduler locks, drains, tests and releases once. Memory credits are always
-- there, and fills and acknowledgements may arrive on any edge, which also
-- covers the registers at the memory pins: the line protocol model covers the
-- credits.

const
  WAYS : 2;
  BUFFERS : 2;
  RESERVED_BUFFER : 1;
  WAIT_ENTRIES : 3;
  WAIT_READS : 2;
  LINES : 4;
  MAX_VERSION : 3;
  CLUSTER_OPS : 2;
  SNOOP_OPS : 1;
  MARCH_STEPS : 2;
  TEST_SET_ONE : true;

  -- fault switches: each false removes one rule of the pipeline specification
  STATE_BYPASS : true;
  TAG_BYPASS : true;
  BUFFER_BYPASS : true;
  MATCH_AT_COMPARE : true;
  PIN_COMMIT_WAY : true;
  SKIP_TEST_SETS : true;
  WRITE_WAITS : true;
  WRITE_LANDS : true;

type
  line_t : 0..LINES-1;
  tag_t : 0..LINES;
  set_t : 0..1;
  way_t : 0..WAYS-1;
  buf_t : 0..BUFFERS-1;
  ver_t : 0..MAX_VERSION;
  id_t : 0..1;
  slot_t : 0..WAIT_ENTRIES;
  index_t : 0..WAIT_ENTRIES-1;
  state_t : enum { INVALID, CLEAN, DIRTY };
  kind_t : enum { K_READ, K_WRITE, K_SNOOP, K_INSTALL, K_MERGE, K_DRAIN, K_MARCH };
  mode_t : enum { FREE, GATHER, FETCH, READY, MERGE, WB_LOAD, WB_SEND };
  action_t : enum { A_NONE, A_RESPOND, A_LOAD, A_WRITE };
  test_t : enum { T_IDLE, T_LOCKED, T_TESTING, T_RELEASED };
  source_t : enum { FROM_NONE, FROM_MARCH, FROM_REQUEST, FROM_BUFFER, FROM_QUEUE, FROM_SNOOP, FROM_DRAIN };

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
    before : boolean;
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
    pinned : boolean;
    pin : way_t;
    commit_now : boolean;
  end;

  -- buffer changes of one compare, written on the next edge
  claim_t : record
    valid : boolean;
    buf : buf_t;
    mode : mode_t;
    line : line_t;
    owner : boolean;
    rid : id_t;
    snooper : boolean;
  end;

  commit_t : record
    valid : boolean;
    buf : buf_t;
    mode : mode_t;
    pin : boolean;
    pin_way : way_t;
    answered : boolean;
  end;

  merge_t : record
    valid : boolean;
    buf : buf_t;
    version : ver_t;
    full : boolean;
  end;

  entry_t : record
    kind : kind_t;
    line : line_t;
    id : id_t;
    inv : boolean;
    any : boolean;
    waits : boolean;
    buf : buf_t;
    before : boolean;
    behind : boolean;
    issued : boolean;
    gone : boolean;
    released : boolean;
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
  queue : array[index_t] of entry_t;
  queue_count : slot_t;
  buf : array[buf_t] of buffer_t;

  -- changes registered on the last edge, and those of the compare on this edge
  claim : claim_t;
  commit : commit_t;
  merge : merge_t;
  new_claim : claim_t;
  new_commit : commit_t;
  new_merge : merge_t;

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


-- buffer views: the registers with the change of the last compare applied

function claim_here(b : buf_t) : boolean;
begin
  return BUFFER_BYPASS & claim.valid & claim.buf = b;
end;

function commit_here(b : buf_t) : boolean;
begin
  return BUFFER_BYPASS & commit.valid & commit.buf = b;
end;

function mode_of(b : buf_t) : mode_t;
begin
  if claim_here(b) then
    return claim.mode;
  end;
  if commit_here(b) then
    return commit.mode;
  end;
  return buf[b].mode;
end;

-- only for a buffer whose view is not FREE
function line_of(b : buf_t) : line_t;
begin
  if claim_here(b) then
    return claim.line;
  end;
  return buf[b].line;
end;

function owner_of(b : buf_t) : boolean;
begin
  if claim_here(b) then
    return claim.owner;
  end;
  if commit_here(b) & commit.answered then
    return false;
  end;
  return buf[b].owner;
end;

function pinned_of(b : buf_t) : boolean;
begin
  if claim_here(b) then
    return false;
  end;
  if commit_here(b) then
    if commit.pin then
      return true;
    end;
    if commit.mode = FREE then
      return false;
    end;
  end;
  return buf[b].pinned;
end;

function pin_of(b : buf_t) : way_t;
begin
  if commit_here(b) & commit.pin then
    return commit.pin_way;
  end;
  return buf[b].pin;
end;

function mergeable(m : mode_t) : boolean;
begin
  return m = GATHER | m = FETCH | m = READY | m = MERGE;
end;

function writing_back(m : mode_t) : boolean;
begin
  return m = WB_LOAD | m = WB_SEND;
end;

function claimed_now(b : buf_t) : boolean;
begin
  return v1 & s1.claimed & s1.claim = b;
end;

function busy_buffer(l : line_t) : 0..BUFFERS;
begin
  for b : buf_t do
    if mode_of(b) != FREE & !writing_back(mode_of(b)) & line_of(b) = l then
      return b;
    end;
  end;
  for b : buf_t do
    if mode_of(b) != FREE & line_of(b) = l then
      return b;
    end;
  end;
  return BUFFERS;
end;

function wb_buffer(l : line_t; b : buf_t) : boolean;
begin
  return exists c : buf_t do
    c != b & writing_back(mode_of(c)) & line_of(c) = l
  end;
end;

function free_buffer(general : boolean) : 0..BUFFERS;
begin
  if !general & mode_of(RESERVED_BUFFER) = FREE & !claimed_now(RESERVED_BUFFER) then
    return RESERVED_BUFFER;
  end;
  for b : buf_t do
    if mode_of(b) = FREE & !claimed_now(b) & !(general & b = RESERVED_BUFFER) then
      return b;
    end;
  end;
  return BUFFERS;
end;

function pinned_elsewhere(b : buf_t; s : set_t; w : way_t) : boolean;
begin
  return PIN_COMMIT_WAY & exists c : buf_t do
    c != b & mode_of(c) != FREE & pinned_of(c) & set_of(line_of(c)) = s & pin_of(c) = w
  end;
end;

function set_buffered(s : set_t) : boolean;
begin
  return exists b : buf_t do
    mergeable(mode_of(b)) & set_of(line_of(b)) = s
  end;
end;


-- buffer registers

procedure clear_buffer(b : buf_t);
begin
  undefine buf[b];
  buf[b].mode := FREE;
end;

procedure open_buffer(b : buf_t; l : line_t; m : mode_t);
begin
  assert buf[b].mode = FREE "a claimed buffer is busy";
  undefine buf[b];
  buf[b].mode := m;
  buf[b].line := l;
  buf[b].complete := false;
  buf[b].dirty := (m = GATHER | m = WB_LOAD);
  buf[b].owner := false;
  buf[b].snooper := false;
  buf[b].pinned := false;
  buf[b].commit_now := false;
end;

procedure clear_changes();
begin
  undefine new_claim;
  undefine new_commit;
  undefine new_merge;
  new_claim.valid := false;
  new_commit.valid := false;
  new_merge.valid := false;
end;

procedure set_claim(b : buf_t; l : line_t; m : mode_t);
begin
  new_claim.valid := true;
  new_claim.buf := b;
  new_claim.mode := m;
  new_claim.line := l;
  new_claim.owner := false;
  new_claim.snooper := false;
end;

procedure set_commit(b : buf_t; m : mode_t; answered : boolean);
begin
  new_commit.valid := true;
  new_commit.buf := b;
  new_commit.mode := m;
  new_commit.pin := false;
  new_commit.answered := answered;
end;

procedure set_merge(b : buf_t; var o : op_t);
begin
  new_merge.valid := true;
  new_merge.buf := b;
  new_merge.version := o.version;
  new_merge.full := o.full;
end;

-- the changes registered on the last edge are written on this one, claim first
procedure apply_changes();
var b : buf_t;
var opened : boolean;
begin
  opened := false;
  if claim.valid then
    b := claim.buf;
    open_buffer(b, claim.line, claim.mode);
    buf[b].owner := claim.owner;
    if claim.owner then
      buf[b].rid := claim.rid;
    end;
    buf[b].snooper := claim.snooper;
    opened := true;
  end;

  if commit.valid then
    b := commit.buf;
    assert buf[b].mode = GATHER | buf[b].mode = READY "a buffer changed under its commit";
    if commit.mode = FREE then
      clear_buffer(b);
    else
      buf[b].mode := commit.mode;
      buf[b].commit_now := false;
      if commit.answered then
        buf[b].owner := false;
        undefine buf[b].rid;
      end;
      if commit.pin then
        buf[b].pinned := true;
        buf[b].pin := commit.pin_way;
      end;
    end;
  end;

  if merge.valid then
    b := merge.buf;
    assert mergeable(buf[b].mode) "posted write lands in a buffer that takes no writes";
    if opened & claim.buf = b then
      buf[b].data := merge.version;
      buf[b].base := merge.version - 1;
      buf[b].complete := merge.full;
    else
      assert buf[b].data < merge.version "writes to one line merge out of order";
      buf[b].data := merge.version;
      buf[b].complete := buf[b].complete | merge.full;
    end;
    buf[b].dirty := true;
  end;
end;


-- Fields that nothing reads any more are undefined or set to one value, so
-- that states differing only in them are one state: the data of Invalid ways,
-- the base and mask of a complete line, the flags of a write-back, and the age
-- bits once no snoop is left.
procedure tidy();
begin
  if snoop_left = 0 & !snp_valid & !(v1 & s1.kind = K_SNOOP)
     & !(exists i : index_t do i < queue_count & queue[i].kind = K_SNOOP end) then
    for i : index_t do
      if i < queue_count then
        queue[i].before := true;
      end;
    end;
    if v1 & s1.kind = K_READ then
      s1.before := true;
    end;
  end;
  for s : set_t do
    for w : way_t do
      if state_mem[s].st[w] = INVALID then
        undefine data_mem[s][w];
      end;
    end;
  end;
  for b : buf_t do
    switch buf[b].mode
    case GATHER:
      if buf[b].complete then
        buf[b].commit_now := true;
      end;
    case READY:
      undefine buf[b].base;
      buf[b].complete := true;
    case WB_LOAD, WB_SEND:
      undefine buf[b].base;
      buf[b].complete := false;
      buf[b].dirty := true;
    else
    end;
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

function line_waits(l : line_t) : boolean;
begin
  return exists i : index_t do
    i < queue_count & queue[i].line = l
  end;
end;

function older_waits(l : line_t) : boolean;
begin
  return exists i : index_t do
    i < queue_count & queue[i].line = l & queue[i].before
  end;
end;

-- a new read or snoop at compare may still take an entry
function entry_reserved() : slot_t;
begin
  if v1 & !s1.from_queue & (s1.kind = K_READ | s1.kind = K_SNOOP) then
    return 1;
  end;
  return 0;
end;

function release_now(i : index_t) : boolean;
begin
  if queue[i].any then
    return free_buffer(queue[i].kind = K_READ) < BUFFERS;
  end;
  if queue[i].waits then
    return mode_of(queue[i].buf) = FREE | line_of(queue[i].buf) != queue[i].line;
  end;
  return true;
end;

-- An entry marked behind is younger than the snoop of its line further back, and
-- waits for it.
function eligible(i : index_t) : boolean;
begin
  if queue[i].issued | queue[i].gone | !queue[i].released | queue[i].behind then
    return false;
  end;
  return !exists j : index_t do
    j < i & queue[j].line = queue[i].line & !(queue[j].behind & queue[i].kind = K_SNOOP)
  end;
end;

function again_behind() : boolean;
begin
  return exists i : index_t do
    i < queue_count & queue[i].issued & !queue[i].gone & queue[i].behind
  end;
end;

function first_eligible() : slot_t;
begin
  for i : index_t do
    if i < queue_count then
      if eligible(i) then
        return i;
      end;
    end;
  end;
  return WAIT_ENTRIES;
end;

-- An entry issued again keeps its place: its compare either makes it wait again
-- or marks it gone, and a gone entry leaves on the next edge.
procedure enqueue(var o : op_t; any : boolean; waits : boolean; b : buf_t);
var e : entry_t;
begin
  if waits then
    -- a buffer whose claim is not written yet is left to its gather timer,
    -- which may fire on any edge
    if buf[b].mode = GATHER then
      buf[b].commit_now := true;
    end;
  end;
  if o.from_queue then
    for i : index_t do
      if i < queue_count then
        if queue[i].issued & !queue[i].gone then
          queue[i].any := any;
          queue[i].waits := waits;
          if waits then
            queue[i].buf := b;
          else
            undefine queue[i].buf;
          end;
          queue[i].issued := false;
          queue[i].released := false;
        end;
      end;
    end;
    return;
  end;
  assert queue_count < WAIT_ENTRIES "wait queue overflow";
  -- entries accepted after this snoop wait for it
  if o.kind = K_SNOOP then
    for i : index_t do
      if i < queue_count then
        if queue[i].line = o.line & !queue[i].before then
          queue[i].behind := true;
        end;
      end;
    end;
  end;
  undefine e;
  e.kind := o.kind;
  e.line := o.line;
  e.id := o.id;
  e.inv := o.inv;
  e.any := any;
  e.waits := waits;
  if waits then
    e.buf := b;
  end;
  e.before := o.before;
  e.behind := false;
  e.issued := false;
  e.gone := false;
  e.released := false;
  queue[queue_count] := e;
  queue_count := queue_count + 1;
end;

procedure finish_entry();
begin
  for i : index_t do
    if i < queue_count then
      if queue[i].issued & !queue[i].gone then
        queue[i].gone := true;
        undefine queue[i].id;
        undefine queue[i].inv;
      end;
    end;
  end;
end;

procedure remove_entry(g : index_t);
begin
  if queue[g].kind = K_SNOOP then
    for j : index_t do
      if j < g & queue[j].line = queue[g].line then
        queue[j].behind := false;
      end;
    end;
  end;
  for j : index_t do
    if j >= g & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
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
  return v1 & s1.kind = K_INSTALL;
end;

function response_before() : boolean;
begin
  return v1 & (s1.kind = K_READ | (s1.kind = K_INSTALL & buf[s1.buf].owner));
end;

function can_issue_read() : boolean;
begin
  return !tag_written_now() & !response_before()
       & queue_count + entry_reserved() < WAIT_READS;
end;

function write_follows(l : line_t) : boolean;
begin
  return v1 & s1.kind = K_WRITE & s1.line = l;
end;

function write_blocked(l : line_t) : boolean;
begin
  return WRITE_WAITS & line_waits(l)
       | (v1 & (s1.kind = K_READ | s1.kind = K_SNOOP) & s1.line = l)
       | WRITE_WAITS & (exists b : buf_t do mode_of(b) != FREE & owner_of(b) & line_of(b) = l end)
       | (snp_valid & snoop_first & snp.line = l);
end;

-- a buffer of the line that takes writes, and that no install at compare takes away
function write_buffered(l : line_t) : boolean;
begin
  return exists b : buf_t do
    mergeable(mode_of(b)) & line_of(b) = l & !(v1 & s1.kind = K_INSTALL & s1.buf = b)
  end;
end;

function can_issue_write(l : line_t) : boolean;
begin
  return (free_buffer(true) < BUFFERS | write_follows(l) | write_buffered(l)) & !write_blocked(l);
end;

function can_issue_snoop() : boolean;
begin
  return !tag_written_now() & queue_count + entry_reserved() < WAIT_ENTRIES
       & !(req_valid & !snoop_first & req.line = snp.line);
end;

function installs(b : buf_t) : boolean;
begin
  return buf[b].mode = READY | buf[b].complete;
end;

function can_issue_buffer(b : buf_t) : boolean;
begin
  if !((buf[b].mode = GATHER & (buf[b].commit_now | buf[b].complete)) | buf[b].mode = READY) then
    return false;
  end;
  -- not while its last commit is at compare or still to be written
  if (v1 & (s1.kind = K_INSTALL | s1.kind = K_MERGE) & s1.buf = b) | (commit.valid & commit.buf = b) then
    return false;
  end;
  -- the line's check bits are taken at compare, before the bytes of a write one slot ahead land
  if WRITE_LANDS & v1 & s1.kind = K_WRITE & s1.line = buf[b].line then
    return false;
  end;
  if tag_written_now() then
    return false;
  end;
  return !installs(b)
       | (!install_before() & free_buffer(false) < BUFFERS & (!buf[b].owner | !response_before()));
end;

procedure capture(var o : op_t);
begin
  -- a posted write reads no macro
  if o.kind != K_WRITE then
    o.tag := tag_mem[o.set];
    o.state := state_mem[o.set];
  end;
  o.writes_tag := false;
  o.writes_state := false;
  o.action := A_NONE;
  if !MATCH_AT_COMPARE & o.kind != K_DRAIN then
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
  else
    o.claimed := false;
  end;
end;

-- The arbiter only picks: what the issue takes away is done after the compare
-- of this edge, which still sees the state before the edge.
procedure arbitrate(var o : op_t; var source : source_t; var index : slot_t);
begin
  undefine o;
  source := FROM_NONE;
  index := WAIT_ENTRIES;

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
      source := FROM_MARCH;
    end;
    return;
  end;

  if req_valid then
    if (req.kind = K_READ & can_issue_read()) | (req.kind = K_WRITE & can_issue_write(req.line)) then
      o := req;
      if o.kind = K_READ then
        o.before := !(snp_valid & snoop_first);
      end;
      capture(o);
      take_claim(o, true);
      source := FROM_REQUEST;
      return;
    end;
  end;

  for b : buf_t do
    if source = FROM_NONE & can_issue_buffer(b) then
      o.kind := (installs(b) ? K_INSTALL : K_MERGE);
      o.line := buf[b].line;
      o.set := set_of(buf[b].line);
      o.buf := b;
      o.full := false;
      o.from_queue := false;
      capture(o);
      if o.kind = K_INSTALL then
        take_claim(o, false);
      else
        o.claimed := false;
      end;
      source := FROM_BUFFER;
    end;
  end;
  if source != FROM_NONE then
    return;
  end;

  index := first_eligible();
  if index < WAIT_ENTRIES & !tag_written_now() then
    if queue[index].kind = K_SNOOP | !response_before() then
      o.kind := queue[index].kind;
      o.line := queue[index].line;
      o.set := set_of(queue[index].line);
      o.id := queue[index].id;
      o.inv := queue[index].inv;
      o.full := false;
      o.from_queue := true;
      o.before := queue[index].before;
      capture(o);
      take_claim(o, o.kind = K_READ);
      source := FROM_QUEUE;
      return;
    end;
  end;
  index := WAIT_ENTRIES;

  if snp_valid & can_issue_snoop() then
    o := snp;
    o.before := !snoop_first;
    capture(o);
    take_claim(o, false);
    source := FROM_SNOOP;
    return;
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
    source := FROM_DRAIN;
  end;
end;


-- compare: rows from the macros or from the two operations ahead

procedure bypass(var o : op_t);
begin
  if v3 & (s3.writes_tag | s3.writes_state) & s3.set = o.set then
    if TAG_BYPASS & s3.writes_tag then
      o.tag := s3.tag;
    end;
    if STATE_BYPASS & s3.writes_state then
      o.state := s3.state;
    end;
  end;
  if v2 & (s2.writes_tag | s2.writes_state) & s2.set = o.set then
    if TAG_BYPASS & s2.writes_tag then
      o.tag := s2.tag;
    end;
    if STATE_BYPASS & s2.writes_state then
      o.state := s2.state;
    end;
  end;
end;

function match_of(var o : op_t) : 0..BUFFERS;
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
begin
  m := match_of(o);
  if m < BUFFERS then
    enqueue(o, false, true, m);
    return;
  end;
  w := (forced_miss(o.set) ? WAYS : way_of(o.tag, o.state, o.line));
  -- An entry issued again is the oldest of its line, so it goes behind the queue
  -- only while it waits for a snoop further back. A miss also goes behind an older
  -- snoop of its line.
  if w = WAYS & ((!o.from_queue & line_waits(o.line)) | (snp_valid & snp.line = o.line & !o.before)
                 | (o.from_queue & again_behind())) then
    enqueue(o, false, false, 0);
    return;
  end;
  if w < WAYS then
    touch(o, w);
    o.action := A_RESPOND;
    o.way := w;
    return;
  end;
  if !o.claimed then
    enqueue(o, true, false, 0);
    return;
  end;
  set_claim(o.claim, o.line, FETCH);
  new_claim.owner := true;
  new_claim.rid := o.id;
end;

procedure write_compare(var o : op_t);
var m : 0..BUFFERS;
begin
  m := match_of(o);
  if m < BUFFERS then
    if mergeable(mode_of(m)) then
      set_merge(m, o);
      return;
    end;
  end;
  assert o.claimed "posted write without a buffer";
  set_claim(o.claim, o.line, GATHER);
  set_merge(o.claim, o);
end;

procedure snoop_compare(var o : op_t);
var m : 0..BUFFERS;
var w : 0..WAYS;
begin
  m := match_of(o);
  if m < BUFFERS then
    enqueue(o, false, true, m);
    return;
  end;
  if !o.from_queue & older_waits(o.line) then
    enqueue(o, false, false, 0);
    return;
  end;
  w := (forced_miss(o.set) ? WAYS : way_of(o.tag, o.state, o.line));
  if w < WAYS & o.state.st[w] = DIRTY then
    if !o.claimed then
      enqueue(o, true, false, 0);
      return;
    end;
    set_claim(o.claim, o.line, WB_LOAD);
    new_claim.snooper := true;
    load(o, w, o.claim);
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
function pick_way(var o : op_t; b : buf_t) : 0..WAYS;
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
var w : 0..WAYS;
begin
  b := o.buf;
  if wb_buffer(o.line, b) then
    return;
  end;

  -- partial commit: read slot into the hit way
  if o.kind = K_MERGE then
    w := (forced_miss(o.set) ? WAYS : way_of(o.tag, o.state, o.line));
    if w < WAYS then
      set_commit(b, MERGE, false);
      new_commit.pin := true;
      new_commit.pin_way := w;
      load(o, w, b);
      touch(o, w);
    else
      set_commit(b, FETCH, false);
    end;
    return;
  end;

  w := pick_way(o, b);
  if w = WAYS then
    if buf[b].owner then
      respond_read(buf[b].rid, buf[b].data);
    end;
    set_commit(b, (buf[b].dirty ? WB_SEND : FREE), buf[b].owner);
    return;
  end;

  -- Dirty victim: read it into the claimed buffer, pin its way, install again.
  -- A pinned way is written as it is, since the pin keeps other installs out.
  if o.state.st[w] = DIRTY & o.tag[w] != o.line & !(buf[b].pinned & buf[b].pin = w) then
    assert o.claimed "install without a victim buffer";
    set_claim(o.claim, o.tag[w], WB_LOAD);
    load(o, w, o.claim);
    o.state.st[w] := INVALID;
    o.writes_state := true;
    set_commit(b, READY, false);
    new_commit.pin := true;
    new_commit.pin_way := w;
    return;
  end;

  assert way_of(o.tag, o.state, o.line) = WAYS | way_of(o.tag, o.state, o.line) = w
    "a line is installed in two ways";
  o.tag[w] := o.line;
  o.writes_tag := true;
  o.state.st[w] := (buf[b].dirty ? DIRTY : CLEAN);
  touch(o, w);
  -- the check bits are encoded here, the line is taken from the buffer at E+2
  o.action := A_WRITE;
  o.way := w;
  o.data := buf[b].data;
  if buf[b].owner then
    respond_read(buf[b].rid, buf[b].data);
  end;
  set_commit(b, FREE, buf[b].owner);
end;

procedure drain_compare(var o : op_t);
var w : way_t;
begin
  w := o.way;
  -- the last step of the set waits until no buffer holds a write or fill of it
  if w = WAYS - 1 & set_buffered(o.set) then
    return;
  end;
  if o.state.st[w] != INVALID then
    if busy_buffer(o.tag[w]) < BUFFERS then
      return;
    end;
    if o.state.st[w] = DIRTY then
      assert o.claimed "drain without a buffer";
      set_claim(o.claim, o.tag[w], WB_LOAD);
      load(o, w, o.claim);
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

-- only what the data and tag stages and the bypasses use goes on
procedure retire(var o : op_t);
begin
  undefine o.kind;
  undefine o.line;
  undefine o.inv;
  undefine o.version;
  undefine o.full;
  undefine o.claimed;
  undefine o.claim;
  undefine o.issue_buf;
  undefine o.from_queue;
  undefine o.before;
  if !o.writes_state & !o.writes_tag & o.action = A_NONE then
    undefine o.set;
  end;
  if !o.writes_state then
    undefine o.state;
  end;
  if !o.writes_tag then
    undefine o.tag;
  end;
  if o.action != A_RESPOND then
    undefine o.id;
  end;
  if o.action = A_NONE then
    undefine o.way;
  end;
  if o.action != A_LOAD then
    undefine o.target;
  end;
  if o.action != A_WRITE then
    undefine o.buf;
    undefine o.data;
  end;
end;

procedure compare(var o : op_t);
begin
  if o.kind = K_MARCH then
    retire(o);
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
  case K_INSTALL, K_MERGE:
    install_compare(o);
  case K_DRAIN:
    drain_compare(o);
  end;
  if o.from_queue then
    finish_entry();
  end;
  retire(o);
end;


-- E+2 and E+3: state and data, then tag

procedure data_stage(var o : op_t; line : ver_t);
begin
  if o.writes_state then
    assert !under_test(o.set) "an operation writes a state row under test";
    state_mem[o.set] := o.state;
  end;
  switch o.action
  case A_RESPOND:
    assert !isundefined(data_mem[o.set][o.way]) "read hits a way whose line has left";
    respond_read(o.id, data_mem[o.set][o.way]);
  case A_WRITE:
    assert line = o.data "line written with the check bits of other data";
    data_mem[o.set][o.way] := line;
  else
  end;
end;

-- after this edge's buffer changes, which open the buffer a line is read into
procedure load_stage(var o : op_t);
var d : ver_t;
begin
  if o.action = A_LOAD then
    assert !isundefined(data_mem[o.set][o.way]) "line loaded from a way whose line has left";
    d := data_mem[o.set][o.way];
    if buf[o.target].mode = MERGE then
      assert d = buf[o.target].base "commit merges over stale data";
      buf[o.target].mode := READY;
    else
      assert buf[o.target].mode = WB_LOAD "line loaded into a buffer that does not wait";
      buf[o.target].data := d;
      buf[o.target].mode := WB_SEND;
    end;
  end;
end;

procedure tag_stage(var o : op_t);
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
    end;
    state_mem[1].lru := 0;
    test := T_RELEASED;
    march_turn := false;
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
  undefine claim;
  undefine commit;
  undefine merge;
  claim.valid := false;
  commit.valid := false;
  merge.valid := false;
  clear_changes();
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

-- Snoops go to A, and invalidating ones to D. Whatever waits or compares when a
-- snoop is accepted is older than it.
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
  snoop_first := false;
  for i : index_t do
    if i < queue_count then
      queue[i].before := true;
    end;
  end;
  if v1 & (s1.kind = K_READ | s1.kind = K_SNOOP) then
    s1.before := true;
  end;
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
  tidy();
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
       | claim.valid | commit.valid | merge.valid
       | test = T_LOCKED | test = T_TESTING
       | (exists b : buf_t do buf[b].mode = READY | (buf[b].mode = GATHER & (buf[b].commit_now | buf[b].complete)) end);
end;

rule "clock"
  busy()
==>
var o : op_t;
var source : source_t;
var index : slot_t;
var released : array[index_t] of boolean;
var gone : slot_t;
var line : ver_t;
begin
  -- queue releases, registered from the buffer views before the edge
  gone := WAIT_ENTRIES;
  for i : index_t do
    released[i] := false;
    if i < queue_count then
      if queue[i].gone then
        gone := i;
      elsif !queue[i].issued then
        released[i] := release_now(i);
      end;
    end;
  end;

  arbitrate(o, source, index);
  for i : index_t do
    if i < queue_count then
      if !queue[i].issued & !queue[i].gone then
        queue[i].released := released[i];
      end;
    end;
  end;

  if v1 then
    compare(s1);
  end;

  -- what the arbiter took
  switch source
  case FROM_REQUEST:
    req_valid := false;
    undefine req;
    snoop_first := false;
  case FROM_SNOOP:
    snp_valid := false;
    undefine snp;
    snoop_first := false;
  case FROM_QUEUE:
    queue[index].issued := true;
    undefine queue[index].any;
    undefine queue[index].waits;
    undefine queue[index].buf;
    undefine queue[index].released;
  else
  end;
  if gone < WAIT_ENTRIES then
    remove_entry(gone);
  end;

  -- the install's line is read from its buffer before this edge's changes
  undefine line;
  if v2 then
    if s2.action = A_WRITE then
      line := buf[s2.buf].data;
    end;
    data_stage(s2, line);
  end;
  apply_changes();
  if v2 then
    load_stage(s2);
  end;
  if v3 then
    tag_stage(s3);
  end;
  if source = FROM_MARCH then
    march_stage();
  end;
  if test = T_TESTING then
    march_turn := !march_turn;
  end;

  claim := new_claim;
  commit := new_commit;
  merge := new_merge;
  clear_changes();

  s3 := s2;
  if v2 then
    undefine s3.action;
    undefine s3.way;
    undefine s3.id;
    undefine s3.target;
    undefine s3.buf;
    undefine s3.data;
    if !s3.writes_tag & !s3.writes_state then
      undefine s3.set;
    end;
  end;
  v3 := v2;
  if v1 then
    s2 := s1;
  else
    undefine s2;
  end;
  v2 := v1;
  if source != FROM_NONE then
    s1 := o;
  else
    undefine s1;
  end;
  v1 := source != FROM_NONE;
  if !v3 then
    undefine s3;
  end;
  tidy();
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
