-- SIZES
const
  TAGS: 4;
  DESCS: 3;
  DEPTH_MAX: 2;
  COPY_MAX: 2;
  COPY_LIMIT: 2;
  AGE_MAX: 3;
  AGE_LIMIT: 2;
  BUDGET_D1: 2;
  BUDGET_D2: 1;
  REQ_DEPTH: 2;
  REL_DEPTH: 1;

-- FAR END
  FAR_BLOCK_CLEAR: true; -- no first copy of a tag that an earlier entry of the header carries
  FAR_QUEUE_CLEAR: true; -- no tag reuse while a codeword of it is queued or in decode
  FAR_REQ_CLEAR: false;  -- no tag reuse while a request for it waits
  FAR_STALE_AGED: true;  -- a copy of a reused tag only once more than AGE_LIMIT codewords have passed

-- RECEIVER RULES
  LATE_IN_BLOCK: true;   -- a tag that an earlier entry of the header holds is a late copy
  FAILED_AGES: true;     -- a header that fails its CRC ages held codewords by DEPTH_MAX
  SUPERSEDE: false;      -- a first copy marks a queued codeword of its tag for release
  OLDEST_FIRST: true;    -- the output reads the older finished slot first
  BREAK: 0;              -- deliberately broken rule, 0 for none

type
  tag_t: scalarset(TAGS);
  desc_t: scalarset(DESCS);
  count_t: 0..DESCS;
  qidx_t: 0..DESCS-1;
  depth_t: 1..DEPTH_MAX;
  entry_t: 0..DEPTH_MAX-1;
  copies_t: 1..COPY_MAX;
  age_t: 0..AGE_MAX;
  reqi_t: 0..REQ_DEPTH-1;
  reqn_t: 0..REQ_DEPTH;
  reln_t: 0..REL_DEPTH;
  slot_t: 0..1;

  state_t: enum { FREE, FILLING, HELD, QUEUED, DECODING };
  reason_t: enum { FAILED, AGED_OUT, TAG_REUSED };
  kind_t: enum { E_NEW, E_COPY, E_LATE, E_DROPPED };
  slot_state_t: enum { S_EMPTY, S_DECODING, S_DONE };

  desc_r: record
    state: state_t;
    tag: tag_t;
    copies: copies_t;
    age: age_t;
    pinned: boolean;     -- matched by the block in progress
    superseded: boolean; -- its tag was reused while it was queued or in decode
    current: boolean;    -- ghost: the far end has not reused its tag since
    since_reuse: age_t;  -- ghost: codewords sent since it was first held with its tag reused
  end;

  entry_r: record
    kind: kind_t;
    desc: desc_t;
  end;

  slot_r: record
    state: slot_state_t;
    desc: desc_t;
  end;

  req_r: record
    tag: tag_t;
    stale: boolean;      -- ghost: its codeword left held after it was queued
  end;

var
  env_bad: boolean;      -- the far end broke its contract

-- RECEIVER STATE
  desc: array [desc_t] of desc_r;
  last_depth: depth_t;
  block_active: boolean;
  block_depth: depth_t;
  block_entry: array [entry_t] of entry_r;
  queue: array [qidx_t] of desc_t;
  queue_len: count_t;
  slot: array [slot_t] of slot_r;
  first_slot: slot_t;    -- ghost: the slot loaded earlier while both are busy
  out_busy: boolean;
  reqq: array [reqi_t] of req_r;
  reqq_len: reqn_t;
  rel_len: reln_t;

-- TABLE QUERIES
function live(d: desc_t): boolean;
begin
  return desc[d].state != FREE;
end;

function held_count(): count_t;
var n: count_t;
begin
  n := 0;
  for d: desc_t do
    if desc[d].state = HELD then n := n + 1; endif;
  end;
  return n;
end;

function budget(depth: depth_t): count_t;
begin
  if depth = 1 then return BUDGET_D1; else return BUDGET_D2; endif;
end;

function is_held(t: tag_t): boolean;
begin
  return exists d: desc_t do desc[d].state = HELD & desc[d].tag = t end;
end;

function in_decode(t: tag_t): boolean;
begin
  return exists d: desc_t do
    (desc[d].state = QUEUED | desc[d].state = DECODING) & desc[d].tag = t
  end;
end;

function claimed(t: tag_t): boolean;
begin
  return exists d: desc_t do
    (desc[d].state = FILLING | (desc[d].state = HELD & desc[d].pinned)) & desc[d].tag = t
  end;
end;

function has_free(): boolean;
begin
  return exists d: desc_t do desc[d].state = FREE end;
end;

-- REQUEST QUEUE
procedure push_request(t: tag_t);
begin
  if reqq_len < REQ_DEPTH then
    reqq[reqq_len].tag := t;
    reqq[reqq_len].stale := false;
    reqq_len := reqq_len + 1;
  else
    -- the entry on the port stays, the oldest behind it goes
    for i: reqi_t do
      if i >= 1 & i < REQ_DEPTH - 1 then reqq[i] := reqq[i + 1]; endif;
    end;
    reqq[REQ_DEPTH - 1].tag := t;
    reqq[REQ_DEPTH - 1].stale := false;
  endif;
end;

-- a queued request is not withdrawn when its codeword leaves held
procedure leave_held(t: tag_t);
begin
  for i: reqi_t do
    if i < reqq_len then
      if reqq[i].tag = t then reqq[i].stale := true; endif;
    endif;
  end;
end;

-- DESCRIPTORS
procedure free_desc(d: desc_t);
begin
  desc[d].state := FREE;
  undefine desc[d].tag;
  undefine desc[d].copies;
  undefine desc[d].age;
  undefine desc[d].pinned;
  undefine desc[d].superseded;
  undefine desc[d].current;
  undefine desc[d].since_reuse;
end;

procedure release(d: desc_t; reason: reason_t);
begin
  if desc[d].state = DECODING then
    assert reason != AGED_OUT "age-out of a codeword in decode";
  else
    assert reason != FAILED "failed release of a codeword not in decode";
    assert desc[d].state = HELD "release of a codeword that is not held";
    assert !desc[d].pinned "release of a pinned codeword";
    leave_held(desc[d].tag);
  endif;
  if rel_len < REL_DEPTH then rel_len := rel_len + 1; endif;
  free_desc(d);
end;

-- HEADER ENTRY
procedure take_entry(i: entry_t; t: tag_t; first_copy: boolean);
var first: boolean;
    done: boolean;
begin
  first := first_copy;
  done := false;

  -- second entry of a tag in this header
  if LATE_IN_BLOCK & claimed(t) then
    block_entry[i].kind := E_LATE;
    undefine block_entry[i].desc;
    return;
  endif;

  -- first copy on a held tag
  for h: desc_t do
    if first & desc[h].state = HELD & !desc[h].pinned & desc[h].tag = t then
      if BREAK = 2 then
        first := false;
      elsif BREAK != 1 then
        release(h, TAG_REUSED);
      endif;
    endif;
    if first & SUPERSEDE & (desc[h].state = QUEUED | desc[h].state = DECODING) &
       desc[h].tag = t then
      desc[h].superseded := true;
    endif;
  end;

  -- copy of a held codeword
  for h: desc_t do
    if !done & !first & desc[h].state = HELD & !desc[h].pinned & desc[h].tag = t then
      assert desc[h].current "copy combined into another codeword";
      if desc[h].copies < COPY_MAX then desc[h].copies := desc[h].copies + 1; endif;
      desc[h].age := 0;
      desc[h].pinned := true;
      block_entry[i].kind := E_COPY;
      block_entry[i].desc := h;
      done := true;
    endif;
  end;
  if done then return; endif;

  -- late copy
  if !first & in_decode(t) then
    block_entry[i].kind := E_LATE;
    undefine block_entry[i].desc;
    return;
  endif;

  -- new codeword
  block_entry[i].kind := E_DROPPED;
  undefine block_entry[i].desc;
  for n: desc_t do
    if !done & desc[n].state = FREE then
      desc[n].state := FILLING;
      desc[n].tag := t;
      desc[n].copies := 1;
      desc[n].pinned := false;
      desc[n].current := true;
      block_entry[i].kind := E_NEW;
      block_entry[i].desc := n;
      done := true;
    endif;
  end;
end;

-- FAR END GUARDS
function far_may_reuse(t: tag_t): boolean;
begin
  for d: desc_t do
    if live(d) then
      if desc[d].tag = t then
        if FAR_QUEUE_CLEAR & (desc[d].state = QUEUED | desc[d].state = DECODING) then return false; endif;
      endif;
    endif;
  end;
  if FAR_REQ_CLEAR then
    for i: reqi_t do
      if i < reqq_len then
        if reqq[i].tag = t then return false; endif;
      endif;
    end;
  endif;
  return true;
end;

function far_may_copy(t: tag_t): boolean;
begin
  if FAR_STALE_AGED then
    for d: desc_t do
      if desc[d].state = HELD then
        if desc[d].tag = t & !desc[d].current & desc[d].since_reuse <= AGE_LIMIT then return false; endif;
      endif;
    end;
  endif;
  return true;
end;

function saturated(a: age_t; n: depth_t): age_t;
begin
  if a + n > AGE_MAX then return AGE_MAX; endif;
  return a + n;
end;

-- BLOCK HEADER
procedure take_header(depth: depth_t; t0: tag_t; f0: boolean; t1: tag_t; f1: boolean; good: boolean);
var t: tag_t;
    f: boolean;
begin
  if good then
    last_depth := depth;
    block_depth := depth;
  endif;

  for i: entry_t do
    if i < depth then
      if i = 0 then t := t0; f := f0; else t := t1; f := f1; endif;

      if f then
        if FAR_BLOCK_CLEAR & i = 1 & t1 = t0 then env_bad := true; return; endif;
        if !far_may_reuse(t) then env_bad := true; return; endif;
        for d: desc_t do
          if live(d) then
            if desc[d].tag = t then
              if desc[d].state = HELD & desc[d].current then desc[d].since_reuse := 0; endif;
              desc[d].current := false;
            endif;
          endif;
        end;
      else
        if !far_may_copy(t) then env_bad := true; return; endif;
      endif;

      if good then take_entry(i, t, f); endif;
    else
      if good then undefine block_entry[i]; endif;
    endif;
  end;

  if good then block_active := true; endif;

  -- ageing, by the largest depth for a header that fails its CRC
  for d: desc_t do
    if desc[d].state = HELD then
      if !desc[d].pinned then
        if !desc[d].current then desc[d].since_reuse := saturated(desc[d].since_reuse, depth); endif;
        if good then
          desc[d].age := saturated(desc[d].age, depth);
        elsif FAILED_AGES then
          desc[d].age := saturated(desc[d].age, DEPTH_MAX);
        endif;
        if desc[d].age > AGE_LIMIT then release(d, AGED_OUT); endif;
      endif;
    endif;
  end;
end;

procedure end_block_state();
begin
  block_active := false;
  undefine block_depth;
  undefine block_entry;
end;

-- START
startstate
begin
  env_bad := false;
  for d: desc_t do free_desc(d); end;
  last_depth := 1;
  block_active := false;
  undefine block_depth;
  undefine block_entry;
  undefine queue;
  queue_len := 0;
  for s: slot_t do
    slot[s].state := S_EMPTY;
    undefine slot[s].desc;
  end;
  undefine first_slot;
  out_busy := false;
  undefine reqq;
  reqq_len := 0;
  rel_len := 0;
end;

-- HEADERS FROM THE FAR END
ruleset t0: tag_t; f0: boolean; good: boolean do
  rule "header of depth 1"
    !block_active
  ==>
  begin
    take_header(1, t0, f0, t0, f0, good);
  end;
end;

ruleset t0: tag_t; f0: boolean; t1: tag_t; f1: boolean; good: boolean do
  rule "header of depth 2"
    !block_active
  ==>
  begin
    take_header(2, t0, f0, t1, f1, good);
  end;
end;

-- BLOCK BODY
ruleset i: entry_t do
  rule "no page for a new codeword"
    block_active & i < block_depth
  ==>
  var d: desc_t;
  begin
    if block_entry[i].kind = E_NEW then
      d := block_entry[i].desc;
      assert desc[d].state = FILLING "page drop of a codeword not filling";
      free_desc(d);
      if BREAK != 5 then
        block_entry[i].kind := E_DROPPED;
        undefine block_entry[i].desc;
      endif;
    endif;
  end;
end;

rule "block abandoned"
  block_active
==>
var d: desc_t;
begin
  for i: entry_t do
    if i < block_depth then
      if block_entry[i].kind = E_NEW then
        free_desc(block_entry[i].desc);
      elsif block_entry[i].kind = E_COPY then
        d := block_entry[i].desc;
        desc[d].pinned := false;
      endif;
    endif;
  end;
  end_block_state();
end;

rule "block ends"
  block_active
==>
var d: desc_t;
begin
  for i: entry_t do
    if i < block_depth then
      if block_entry[i].kind = E_NEW | block_entry[i].kind = E_COPY then
        d := block_entry[i].desc;
        if block_entry[i].kind = E_NEW then
          assert desc[d].state = FILLING "block end for a codeword not filling";
        else
          assert desc[d].state = HELD "block end for a copy not held";
          leave_held(desc[d].tag);
        endif;
        desc[d].state := QUEUED;
        desc[d].pinned := false;
        desc[d].superseded := false;
        undefine desc[d].age;
        undefine desc[d].since_reuse;
        queue[queue_len] := d;
        queue_len := queue_len + 1;
      endif;
    endif;
  end;
  end_block_state();
end;

-- DECODER
rule "load"
  queue_len > 0 & slot[0].state != S_DECODING & slot[1].state != S_DECODING &
  (slot[0].state = S_EMPTY | slot[1].state = S_EMPTY)
==>
var d: desc_t;
    s: slot_t;
begin
  d := queue[0];
  assert desc[d].state = QUEUED "load of a codeword that is not queued";
  for i: qidx_t do
    if i + 1 < queue_len then queue[i] := queue[i + 1]; endif;
  end;
  queue_len := queue_len - 1;
  undefine queue[queue_len];
  if slot[0].state = S_EMPTY then s := 0; else s := 1; endif;
  if slot[1 - s].state = S_DONE then first_slot := 1 - s; else undefine first_slot; endif;
  slot[s].state := S_DECODING;
  slot[s].desc := d;
  desc[d].state := DECODING;
end;

ruleset s: slot_t; ok: boolean do
  rule "result"
    slot[s].state = S_DECODING
  ==>
  var d: desc_t;
  begin
    d := slot[s].desc;
    assert desc[d].state = DECODING "result for a codeword not in decode";
    undefine slot[s].desc;
    if ok then
      slot[s].state := S_DONE;
      free_desc(d);
    else
      slot[s].state := S_EMPTY;
      if desc[d].superseded then
        release(d, TAG_REUSED);
      elsif desc[d].copies < COPY_LIMIT & held_count() < budget(last_depth) then
        desc[d].state := HELD;
        desc[d].age := 0;
        if !desc[d].current then desc[d].since_reuse := 0; endif;
        desc[d].pinned := false;
        undefine desc[d].superseded;
        push_request(desc[d].tag);
      else
        if BREAK = 3 then push_request(desc[d].tag); endif;
        release(d, FAILED);
      endif;
    endif;
    if slot[s].state = S_EMPTY | slot[1 - s].state = S_EMPTY then undefine first_slot; endif;
  end;
end;

-- OUTPUT
ruleset s: slot_t do
  rule "read finished slot"
    !out_busy & slot[s].state = S_DONE & (BREAK != 4 | slot[1 - s].state = S_DECODING) &
    (!OLDEST_FIRST | slot[1 - s].state != S_DONE | first_slot = s)
  ==>
  begin
    assert slot[1 - s].state != S_DONE | first_slot = s "decoded record out of decode order";
    slot[s].state := S_EMPTY;
    undefine first_slot;
    out_busy := true;
  end;
end;

rule "decoded record leaves"
  out_busy
==>
begin
  out_busy := false;
end;

rule "release record leaves"
  rel_len > 0 & !out_busy & slot[0].state != S_DONE & slot[1].state != S_DONE
==>
begin
  rel_len := rel_len - 1;
end;

rule "request accepted"
  reqq_len > 0
==>
begin
  for i: reqi_t do
    if i + 1 < reqq_len then reqq[i] := reqq[i + 1]; endif;
  end;
  reqq_len := reqq_len - 1;
  undefine reqq[reqq_len];
end;

-- ENVIRONMENT
assume "far end keeps its contract" !env_bad;

-- OWNERSHIP
function active(d: desc_t): boolean;
begin
  if desc[d].state = QUEUED | desc[d].state = DECODING then
    return !desc[d].superseded;
  endif;
  return live(d);
end;

invariant "one live codeword per tag"
  forall a: desc_t do forall b: desc_t do
    (a != b & active(a) & active(b)) -> desc[a].tag != desc[b].tag
  end end;

invariant "pinned only while a block is in progress"
  forall d: desc_t do
    (desc[d].state = HELD | desc[d].state = FILLING) ->
      (!desc[d].pinned | (block_active & desc[d].state = HELD))
  end;

invariant "queue holds exactly the queued codewords"
  forall d: desc_t do
    (desc[d].state = QUEUED) =
      (exists i: qidx_t do i < queue_len & queue[i] = d end)
  end;

invariant "held within budget"
  held_count() <= BUDGET_D1;

-- ORDER
invariant "request names a held codeword"
  forall i: reqi_t do
    i < reqq_len -> (reqq[i].stale | is_held(reqq[i].tag))
  end;

-- PROGRESS
liveness "everything drains"
  !block_active & queue_len = 0 & reqq_len = 0 & rel_len = 0 & !out_busy &
  slot[0].state = S_EMPTY & slot[1].state = S_EMPTY &
  (forall d: desc_t do desc[d].state = FREE end);
