-- SIZES
const
  PAGES: 7;
  DESCS: 4;
  COLS: 4;               -- block columns of a codeword
  PAGE_COLS: 2;          -- block columns of a page
  GROUPS: 2;             -- COLS / PAGE_COLS
  DEPTH_MAX: 2;
  CYCLES_PER_CW: 4;      -- window length is CYCLES_PER_CW x depth cycles
  COPY_MAX: 2;
  COPY_LIMIT: 2;
  AGE_MAX: 3;
  AGE_LIMIT: 2;

-- RULES
  APPEND_AFTER_WRITES: true; -- a block is queued once its last window has landed
  ABANDON_FLUSH: true;       -- an abandoned block discards its pending writes
  ABANDONS: true;            -- blocks may be abandoned (early rx_sof, overrun, rx reset)
  ONE_MATCH: true;           -- a held codeword is matched by at most one entry of a header
  BREAK: 0;                  -- deliberately broken rule, 0 for none

type
  page_t: scalarset(PAGES);
  desc_t: scalarset(DESCS);
  count_t: 0..DESCS;
  pcount_t: 0..PAGES;
  qidx_t: 0..DESCS-1;
  col_t: 0..COLS-1;
  coln_t: 0..COLS;
  group_t: 0..GROUPS-1;
  depth_t: 1..DEPTH_MAX;
  entry_t: 0..DEPTH_MAX-1;
  pendn_t: 0..DEPTH_MAX;
  cycle_t: 0..CYCLES_PER_CW*DEPTH_MAX-1;
  copies_t: 1..COPY_MAX;
  age_t: 0..AGE_MAX;
  bank_t: 0..1;

  state_t: enum { FREE, FILLING, HELD, QUEUED, DECODING };
  kind_t: enum { E_NEW, E_COPY, E_LATE, E_DROPPED, E_NO_PAGE };
  choice_t: enum { C_NEW, C_LATE, C_COPY, C_REUSE };
  phase_t: enum { IDLE, BODY, TAIL };
  dec_t: enum { DEC_IDLE, DEC_LOAD, DEC_RUN };

  desc_r: record
    state: state_t;
    copies: copies_t;
    age: age_t;
    pinned: boolean;
    page: array [group_t] of page_t;
    written: coln_t;     -- ghost: columns that hold data
  end;

  entry_r: record
    kind: kind_t;
    desc: desc_t;
  end;

  write_r: record
    desc: desc_t;
    rmw: boolean;        -- a copy is read, combined and written back
    read_done: boolean;
  end;

var
  desc: array [desc_t] of desc_r;
  page_free: array [page_t] of boolean;
  last_depth: depth_t;

-- BLOCK IN PROGRESS
  phase: phase_t;
  depth: depth_t;
  window: col_t;
  cycle: cycle_t;
  entry: array [entry_t] of entry_r;

-- COMBINER WRITES
  pend: array [entry_t] of write_r;
  pend_len: pendn_t;
  pend_col: col_t;

-- DECODE QUEUE AND LOAD
  queue: array [qidx_t] of desc_t;
  queue_len: count_t;
  dec: dec_t;
  load_desc: desc_t;
  load_col: col_t;

-- TABLE QUERIES
function live(d: desc_t): boolean;
begin
  return desc[d].state != FREE;
end;

function allocated(d: desc_t; g: group_t): boolean;
begin
  return live(d) & !isundefined(desc[d].page[g]);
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

function budget(d: depth_t): count_t;
var pages_left: 0..PAGES;
begin
  -- the queued block and the first page group of the next one come first
  if PAGES < (GROUPS + 1) * d then return 0; endif;
  pages_left := PAGES - (GROUPS + 1) * d;
  return pages_left / GROUPS;
end;

-- PAGES AND DESCRIPTORS
procedure free_pages(d: desc_t);
begin
  for g: group_t do
    if !isundefined(desc[d].page[g]) then
      page_free[desc[d].page[g]] := true;
      undefine desc[d].page[g];
    endif;
  end;
end;

function pending_for(d: desc_t): boolean;
begin
  return exists i: entry_t do i < pend_len & pend[i].desc = d end;
end;

procedure free_desc(d: desc_t);
begin
  assert !pending_for(d) "codeword freed with a combine pending";
  free_pages(d);
  desc[d].state := FREE;
  undefine desc[d].copies;
  undefine desc[d].age;
  undefine desc[d].pinned;
  undefine desc[d].written;
end;

procedure release(d: desc_t);
begin
  if desc[d].state != DECODING then
    assert desc[d].state = HELD "release of a codeword that is not held";
    assert !desc[d].pinned "release of a pinned codeword";
  endif;
  free_desc(d);
end;

procedure open_desc(d: desc_t);
begin
  desc[d].state := FILLING;
  desc[d].copies := 1;
  undefine desc[d].age;
  desc[d].pinned := false;
  desc[d].written := 0;
end;

-- HEADER
procedure take_entry(i: entry_t; c: choice_t; h: desc_t);
var done: boolean;
begin
  if c = C_REUSE then
    release(h);
  endif;

  if c = C_COPY then
    if desc[h].copies < COPY_MAX then desc[h].copies := desc[h].copies + 1; endif;
    desc[h].age := 0;
    desc[h].pinned := true;
    entry[i].kind := E_COPY;
    entry[i].desc := h;
    return;
  endif;

  if c = C_LATE then
    entry[i].kind := E_LATE;
    undefine entry[i].desc;
    return;
  endif;

  entry[i].kind := E_DROPPED;
  undefine entry[i].desc;
  done := false;
  for n: desc_t do
    if !done & desc[n].state = FREE then
      open_desc(n);
      entry[i].kind := E_NEW;
      entry[i].desc := n;
      done := true;
    endif;
  end;
end;

function choice_ok(c: choice_t; h: desc_t): boolean;
begin
  switch c
  case C_COPY:
    return desc[h].state = HELD;
  case C_REUSE:
    return desc[h].state = HELD & !desc[h].pinned;
  case C_LATE:
    return exists d: desc_t do desc[d].state = QUEUED | desc[d].state = DECODING end;
  else
    return true;
  endswitch;
end;

procedure age_held(n: depth_t);
begin
  for h: desc_t do
    if desc[h].state = HELD then
      if !desc[h].pinned then
        if desc[h].age + n > AGE_MAX then
          desc[h].age := AGE_MAX;
        else
          desc[h].age := desc[h].age + n;
        endif;
        if desc[h].age > AGE_LIMIT then release(h); endif;
      endif;
    endif;
  end;
end;

procedure take_header(d: depth_t; c0: choice_t; h0: desc_t; c1: choice_t; h1: desc_t);
begin
  last_depth := d;
  depth := d;
  phase := BODY;
  window := 0;
  cycle := 0;
  take_entry(0, c0, h0);
  if d = 2 then
    take_entry(1, c1, h1);
  else
    undefine entry[1];
  endif;
  age_held(d);
end;

-- WINDOW END
procedure allocate_group(g: group_t);
var d: desc_t;
    done: boolean;
begin
  for i: entry_t do
    if i < depth then
      if entry[i].kind = E_NEW then
        d := entry[i].desc;
        done := false;
        for p: page_t do
          if !done & page_free[p] then
            page_free[p] := false;
            desc[d].page[g] := p;
            done := true;
          endif;
        end;
        if !done then
          -- no page: dropped for the rest of the block
          -- the broken rule makes room by releasing a held codeword, pinned or not
          if BREAK = 1 then
            for h: desc_t do
              if !done & desc[h].state = HELD then
                free_desc(h);
                done := true;
              endif;
            end;
            for p: page_t do
              if page_free[p] & isundefined(desc[d].page[g]) then
                page_free[p] := false;
                desc[d].page[g] := p;
              endif;
            end;
          endif;
          -- the broken rule shares the last page of a held codeword
          if BREAK = 3 then
            for h: desc_t do
              if !done & desc[h].state = HELD then
                desc[d].page[g] := desc[h].page[GROUPS - 1];
                done := true;
              endif;
            end;
          endif;
          if !done then
            if BREAK = 2 then undefine desc[d].page; endif;
            free_desc(d);
            entry[i].kind := E_NO_PAGE;
            undefine entry[i].desc;
          endif;
        endif;
      endif;
    endif;
  end;
end;

procedure issue_writes(w: col_t);
begin
  assert pend_len = 0 "combiner writes of the previous window still pending";
  pend_col := w;
  for i: entry_t do
    if i < depth then
      if entry[i].kind = E_NEW | entry[i].kind = E_COPY then
        pend[pend_len].desc := entry[i].desc;
        pend[pend_len].rmw := entry[i].kind = E_COPY;
        pend[pend_len].read_done := false;
        pend_len := pend_len + 1;
      endif;
    endif;
  end;
  if pend_len = 0 then undefine pend_col; endif;
end;

procedure append_block();
var d: desc_t;
begin
  for i: entry_t do
    if i < depth then
      if entry[i].kind = E_NEW | entry[i].kind = E_COPY then
        d := entry[i].desc;
        assert ONE_MATCH -> desc[d].state != QUEUED "queued twice";
        if desc[d].state != QUEUED then
          desc[d].state := QUEUED;
          desc[d].pinned := false;
          undefine desc[d].age;
          queue[queue_len] := d;
          queue_len := queue_len + 1;
        endif;
      endif;
    endif;
  end;
  undefine entry;
end;

procedure window_end();
begin
  if window % PAGE_COLS = 0 then allocate_group(window / PAGE_COLS); endif;
  issue_writes(window);
  cycle := 0;
  if window = COLS - 1 then
    phase := TAIL;
    undefine window;
    if !APPEND_AFTER_WRITES then append_block(); endif;
  else
    window := window + 1;
  endif;
end;

-- the broken rule stalls the combiner until pages are free
function pages_short(): boolean;
var need: 0..DEPTH_MAX;
    have: pcount_t;
begin
  if window % PAGE_COLS != 0 then return false; endif;
  need := 0;
  have := 0;
  for i: entry_t do
    if i < depth then
      if entry[i].kind = E_NEW then need := need + 1; endif;
    endif;
  end;
  for p: page_t do
    if page_free[p] then have := have + 1; endif;
  end;
  return need > have;
end;

-- COMBINER ACCESS
procedure combiner_access();
var d: desc_t;
    g: group_t;
begin
  d := pend[0].desc;
  g := pend_col / PAGE_COLS;
  assert live(d) "combine for a codeword that left";
  assert desc[d].state != HELD | desc[d].pinned "combine for a codeword not in the block";
  assert allocated(d, g) "combine into a page never allocated";
  assert !page_free[desc[d].page[g]] "combine into a free page";

  if pend[0].rmw & !pend[0].read_done then
    pend[0].read_done := true;
    return;
  endif;

  if !pend[0].rmw then
    assert desc[d].written = pend_col "plain write out of column order";
    desc[d].written := desc[d].written + 1;
  endif;
  for i: entry_t do
    if i + 1 < pend_len then pend[i] := pend[i + 1]; endif;
  end;
  pend_len := pend_len - 1;
  undefine pend[pend_len];
  if pend_len = 0 then undefine pend_col; endif;
end;

-- START
startstate
begin
  undefine pend;
  pend_len := 0;
  for d: desc_t do
    undefine desc[d].page;
    free_desc(d);
  end;
  for p: page_t do page_free[p] := true; end;
  last_depth := 1;
  phase := IDLE;
  undefine depth;
  undefine window;
  undefine cycle;
  undefine entry;
  undefine pend_col;
  undefine queue;
  queue_len := 0;
  dec := DEC_IDLE;
  undefine load_desc;
  undefine load_col;
end;

-- CLOCK
rule "cycle"
  true
==>
var load_bank: 0..2;
    d: desc_t;
    g: group_t;
begin
  -- load has priority at the bank
  load_bank := 2;
  if dec = DEC_LOAD then
    d := load_desc;
    g := load_col / PAGE_COLS;
    load_bank := load_col % 2;
    assert desc[d].state = DECODING "load of a codeword not in decode";
    assert allocated(d, g) "load from a page never allocated";
    assert desc[d].written > load_col "load of a column not yet written";
    assert !(pend_len > 0 & pend_col = load_col &
             exists i: entry_t do i < pend_len & pend[i].desc = d end) "load ahead of a pending combine";
    if load_col = COLS - 1 then
      dec := DEC_RUN;
      undefine load_col;
    else
      load_col := load_col + 1;
    endif;
  endif;

  -- combiner takes the bank when the load does not
  if pend_len > 0 then
    if pend_col % 2 != load_bank then combiner_access(); endif;
  endif;

  -- block timing
  if phase = BODY then
    if cycle = CYCLES_PER_CW * depth - 1 then
      if BREAK != 5 | !pages_short() then window_end(); endif;
    else
      cycle := cycle + 1;
    endif;
  elsif phase = TAIL then
    if pend_len = 0 & !isundefined(entry[0].kind) then append_block(); endif;
    if cycle = CYCLES_PER_CW * depth - 1 then
      assert isundefined(entry[0].kind) "block not queued a window after its end";
      phase := IDLE;
      undefine depth;
      undefine cycle;
    else
      cycle := cycle + 1;
    endif;
  endif;
end;

-- HEADERS
ruleset c0: choice_t; h0: desc_t do
  rule "header of depth 1"
    phase = IDLE & choice_ok(c0, h0)
  ==>
  begin
    take_header(1, c0, h0, c0, h0);
  end;
end;

-- A second entry of a tag that the first holds is a late copy.
ruleset c0: choice_t; h0: desc_t; c1: choice_t; h1: desc_t do
  rule "header of depth 2"
    phase = IDLE & choice_ok(c0, h0) & (choice_ok(c1, h1) | c1 = C_LATE) &
    !((c0 = C_REUSE | c0 = C_COPY) & (c1 = C_COPY | c1 = C_REUSE) & h0 = h1 &
      (ONE_MATCH | c0 = C_REUSE | c1 = C_REUSE))
  ==>
  begin
    take_header(2, c0, h0, c1, h1);
  end;
end;

-- The lost header's depth is unknown, so held codewords age by the largest.
rule "header fails its CRC"
  phase = IDLE
==>
begin
  age_held(DEPTH_MAX);
end;

rule "block abandoned"
  ABANDONS & phase = BODY
==>
var d: desc_t;
begin
  if ABANDON_FLUSH then
    undefine pend;
    pend_len := 0;
    undefine pend_col;
  endif;
  for i: entry_t do
    if i < depth then
      if entry[i].kind = E_NEW then
        free_desc(entry[i].desc);
      elsif entry[i].kind = E_COPY then
        d := entry[i].desc;
        desc[d].pinned := false;
      endif;
    endif;
  end;
  undefine entry;
  undefine window;
  phase := TAIL;
  cycle := 0;
end;

-- DECODER
rule "load starts"
  dec = DEC_IDLE & queue_len > 0
==>
begin
  load_desc := queue[0];
  assert desc[load_desc].state = QUEUED "load of a codeword that is not queued";
  for i: qidx_t do
    if i + 1 < queue_len then queue[i] := queue[i + 1]; endif;
  end;
  queue_len := queue_len - 1;
  undefine queue[queue_len];
  desc[load_desc].state := DECODING;
  dec := DEC_LOAD;
  load_col := 0;
end;

ruleset ok: boolean do
  rule "result"
    dec = DEC_RUN
  ==>
  var d: desc_t;
  begin
    d := load_desc;
    assert desc[d].state = DECODING "result for a codeword not in decode";
    if ok then
      free_desc(d);
    elsif desc[d].copies < COPY_LIMIT & held_count() < budget(last_depth) then
      desc[d].state := HELD;
      desc[d].age := 0;
      desc[d].pinned := false;
    else
      release(d);
    endif;
    dec := DEC_IDLE;
    undefine load_desc;
  end;
end;

-- OWNERSHIP
invariant "free map matches the page lists"
  forall p: page_t do
    page_free[p] = !(exists d: desc_t do exists g: group_t do
      allocated(d, g) & desc[d].page[g] = p end end)
  end;

invariant "no page owned twice"
  forall a: desc_t do forall ga: group_t do forall b: desc_t do forall gb: group_t do
    (allocated(a, ga) & allocated(b, gb) & (a != b | ga != gb)) ->
      desc[a].page[ga] != desc[b].page[gb]
  end end end end;

invariant "pages only in the order of the windows"
  forall d: desc_t do forall g: group_t do
    (live(d) & g > 0 & allocated(d, g)) -> allocated(d, g - 1)
  end end;

invariant "queue holds exactly the queued codewords"
  forall d: desc_t do
    (desc[d].state = QUEUED) =
      (exists i: qidx_t do i < queue_len & queue[i] = d end)
  end;

invariant "pinned only while a block is in progress"
  forall d: desc_t do
    (desc[d].state = HELD & desc[d].pinned) -> (phase != IDLE)
  end;

-- PROGRESS
liveness "every page comes back"
  phase = IDLE & pend_len = 0 & queue_len = 0 & dec = DEC_IDLE &
  (forall p: page_t do page_free[p] end);
