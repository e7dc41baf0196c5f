-- Descriptor manager pipeline, cycle by cycle, with its tables, bypass and free-pointer prefetch

const
  -- 0: every command, 3 segments; 1: allocations and releases only, 5 segments
  CONFIG : 0;
  -- planted bug for make seeded: 1 bypass from the previous cycle only, 2 pop reads the
  -- last entry's link, 3 push ignores the same-cycle pop, 4 no hold-off after a refused pop
  SEEDED : 0;

  NSEG : CONFIG = 0 ? 3 : 5;
  NQ : 2;
  PF_DEPTH : 2;
  MAXLEN : 3;

type
  sid : scalarset(NSEG);
  qid : scalarset(NQ);
  gen_t : 0..1;
  pf_idx : 0..PF_DEPTH-1;
  pf_count_t : 0..PF_DEPTH;
  free_idx : 0..NSEG-1;
  free_count_t : 0..NSEG;
  chain_idx : 0..MAXLEN-1;
  chain_len : 0..MAXLEN;

  op_t : enum { OP_NONE, OP_ALLOC, OP_RELEASE, OP_LK_NEXT, OP_LK_HEAD, OP_FHWR };

  qword_t : record
    head : sid;
    tail : sid;
  end;

  fh_t : record
    valid : boolean;
    gen : gen_t;
  end;

  -- one command in S1 to S3, with what its S1 reads returned
  stage_t : record
    op : op_t;
    q : qid;
    p : sid;
    expect : sid;
    qw : qword_t;
    qw_stale : boolean;
    nx : sid;
    nx_stale : boolean;
  end;

  -- first-header read of a lookup in S4
  lookup_t : record
    valid : boolean;
    p : sid;
  end;

  -- queue word written at S3 in an earlier cycle
  hist_t : record
    valid : boolean;
    q : qid;
    qw : qword_t;
  end;

var
  -- tables
  nxt : array[sid] of sid;
  fh : array[sid] of fh_t;
  qmem : array[qid] of qword_t;
  started : array[qid] of boolean;

  -- free list and prefetch buffer
  fhead : sid;
  ftail : sid;
  fcount : free_count_t;
  pf_buf : array[pf_idx] of sid;
  pf_count : pf_count_t;
  rd_age : 0..2;
  rd_data : sid;
  rd_stale : boolean;
  refused : boolean;

  -- pipeline
  s1 : stage_t;
  s2 : stage_t;
  s3 : stage_t;
  hist1 : hist_t;
  hist2 : hist_t;
  s4 : lookup_t;

  -- reference
  gfree : array[free_idx] of sid;
  gfree_n : free_count_t;
  gchain : array[qid] of array[chain_idx] of sid;
  glen : array[qid] of chain_len;
  ggen : array[sid] of gen_t;


procedure clear_stage(var s : stage_t);
begin
  s.op := OP_NONE;
  undefine s.q;
  undefine s.p;
  undefine s.expect;
  undefine s.qw;
  undefine s.qw_stale;
  undefine s.nx;
  undefine s.nx_stale;
end;

procedure clear_hist(var h : hist_t);
begin
  h.valid := false;
  undefine h.q;
  undefine h.qw;
end;

procedure clear_lookup(var l : lookup_t);
begin
  l.valid := false;
  undefine l.p;
end;

function touches(s : stage_t; q : qid) : boolean;
begin
  return s.op != OP_NONE & s.op != OP_FHWR & s.op != OP_LK_NEXT & s.q = q;
end;

function allocs_in_flight(q : qid) : 0..3;
var n : 0..3;
begin
  n := 0;
  if s1.op = OP_ALLOC & s1.q = q then n := n + 1; end;
  if s2.op = OP_ALLOC & s2.q = q then n := n + 1; end;
  if s3.op = OP_ALLOC & s3.q = q then n := n + 1; end;
  return n;
end;

-- chain length once this cycle's S3 allocation has linked, which a command granted in
-- the same cycle may already use
function linked(q : qid) : 0..MAXLEN + 1;
begin
  if s3.op = OP_ALLOC & s3.q = q then
    return glen[q] + 1;
  end;
  return glen[q];
end;

function reads_next(s : stage_t) : boolean;
begin
  return s.op = OP_RELEASE | s.op = OP_LK_NEXT;
end;

-- The prefetch wants the next-table read port only when it reads, and the command in S1
-- keeps the port when both want it.
function pop_wants() : boolean;
begin
  return rd_age = 0 & pf_count < PF_DEPTH
         & (fcount >= 2 | SEEDED = 2 & fcount = 1);
end;

function pop_refused() : boolean;
begin
  return pop_wants() & reads_next(s1);
end;

function pop_reads() : boolean;
begin
  return pop_wants() & !reads_next(s1);
end;

function pop_last() : boolean;
begin
  return rd_age = 0 & pf_count < PF_DEPTH & fcount = 1 & SEEDED != 2;
end;

-- Walk the free list in the table: buffer first, then the chain from fhead.
function free_matches() : boolean;
var cur : sid; n : free_count_t; i : 0..NSEG;
begin
  if pf_count + fcount != gfree_n then
    return false;
  end;
  i := 0;
  for b : pf_idx do
    if b < pf_count then
      if pf_buf[b] != gfree[i] then
        return false;
      end;
      i := i + 1;
    end;
  end;
  if fcount > 0 then
    cur := fhead;
    n := fcount;
    while n > 0 do
      if cur != gfree[i] then
        return false;
      end;
      i := i + 1;
      n := n - 1;
      if n > 0 then
        if isundefined(nxt[cur]) then
          return false;
        end;
        cur := nxt[cur];
      end;
    end;
    if cur != ftail then
      return false;
    end;
  end;
  return true;
end;

function chain_matches(q : qid) : boolean;
var cur : sid;
begin
  if glen[q] = 0 then
    return !started[q];
  end;
  if !started[q] | qmem[q].head != gchain[q][0] | qmem[q].tail != gchain[q][glen[q] - 1] then
    return false;
  end;
  cur := qmem[q].head;
  for i : chain_idx do
    if i + 1 < glen[q] then
      if isundefined(nxt[cur]) then
        return false;
      end;
      cur := nxt[cur];
      if cur != gchain[q][i + 1] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- places of the reference: free list, chains, and commands carrying a pointer
function places(s : sid) : 0..NSEG + 12;
var n : 0..NSEG + 12;
begin
  n := 0;
  for i : free_idx do
    if i < gfree_n & gfree[i] = s then n := n + 1; end;
  end;
  for q : qid do
    for i : chain_idx do
      if i < glen[q] & gchain[q][i] = s then n := n + 1; end;
    end;
  end;
  if (s1.op = OP_ALLOC | s1.op = OP_RELEASE) & s1.p = s then n := n + 1; end;
  if (s2.op = OP_ALLOC | s2.op = OP_RELEASE) & s2.p = s then n := n + 1; end;
  if (s3.op = OP_ALLOC | s3.op = OP_RELEASE) & s3.p = s then n := n + 1; end;
  return n;
end;

procedure gfree_pop();
begin
  for i : free_idx do
    if i + 1 < gfree_n then
      gfree[i] := gfree[i + 1];
    end;
  end;
  gfree_n := gfree_n - 1;
  undefine gfree[gfree_n];
end;

procedure gfree_push(s : sid);
begin
  gfree[gfree_n] := s;
  gfree_n := gfree_n + 1;
end;

procedure gchain_pop(q : qid);
begin
  for i : chain_idx do
    if i + 1 < glen[q] then
      gchain[q][i] := gchain[q][i + 1];
    end;
  end;
  glen[q] := glen[q] - 1;
  undefine gchain[q][glen[q]];
end;


startstate "free list built"
begin
  undefine nxt;
  undefine fhead;
  undefine ftail;
  fcount := 0;
  undefine gfree;
  gfree_n := 0;
  for s : sid do
    if fcount = 0 then
      fhead := s;
    else
      nxt[ftail] := s;
    end;
    ftail := s;
    fcount := fcount + 1;
    gfree_push(s);
    fh[s].valid := false;
    undefine fh[s].gen;
    ggen[s] := 0;
  end;
  -- Reset writes every entry, and the last one points back to the first.
  nxt[ftail] := fhead;
  undefine qmem;
  for q : qid do
    started[q] := false;
    glen[q] := 0;
  end;
  undefine gchain;
  undefine pf_buf;
  pf_count := 0;
  rd_age := 0;
  undefine rd_data;
  undefine rd_stale;
  refused := false;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_hist(hist1);
  clear_hist(hist2);
  clear_lookup(s4);
end;


-- One clock cycle, with the command the arbiter grants into the S1 register.
ruleset op : op_t; q : qid do
  rule "cycle"
    op = OP_NONE
    | (op = OP_ALLOC & pf_count >= 1 & glen[q] + allocs_in_flight(q) < MAXLEN)
    | (op = OP_RELEASE & linked(q) >= 2 & (!pop_refused() | SEEDED = 4))
    | (CONFIG = 0 & op = OP_LK_NEXT & linked(q) >= 2 & (!pop_refused() | SEEDED = 4))
    | (CONFIG = 0 & op = OP_LK_HEAD & linked(q) >= 1)
    | (CONFIG = 0 & op = OP_FHWR & linked(q) >= 1)
  ==>
  var
    word : qword_t;
    qwe : boolean; qwa : qid; qwd : qword_t;
    nwe : boolean; nwa : sid; nwd : sid;
    fwe : boolean; fwa : sid; fwd : fh_t;
    fre : boolean; fra : sid;
    start_q : boolean;
    age0 : 0..2;
    rd_addr : sid;
    do_pop_read : boolean; do_pop_last : boolean;
    push : boolean; push_p : sid;
    eff : free_count_t;
    take : sid;
    n0 : stage_t;
    l4 : lookup_t;
  begin
    qwe := false; nwe := false; fwe := false; fre := false;
    undefine qwa; undefine qwd; undefine nwa; undefine nwd; undefine fwa; undefine fwd;
    undefine fra;
    push := false;
    undefine push_p;
    start_q := false;
    age0 := rd_age;
    undefine rd_addr;

    -- S3: queue word with the bypass, then writes and responses
    if s3.op = OP_ALLOC | s3.op = OP_RELEASE | s3.op = OP_LK_HEAD then
      if started[s3.q] then
        if hist1.valid & hist1.q = s3.q then
          word := hist1.qw;
        elsif hist2.valid & hist2.q = s3.q & SEEDED != 1 then
          word := hist2.qw;
        else
          if s3.qw_stale then
            error "read data used before it was settled";
          end;
          word := s3.qw;
        end;
      end;
    end;

    switch s3.op
    case OP_ALLOC:
      -- link behind the tail, or start the queue
      if started[s3.q] then
        nwe := true; nwa := word.tail; nwd := s3.p;
        qwe := true; qwa := s3.q; qwd.head := word.head; qwd.tail := s3.p;
      else
        qwe := true; qwa := s3.q; qwd.head := s3.p; qwd.tail := s3.p;
        start_q := true;
      end;
      fwe := true; fwa := s3.p; fwd.valid := false; undefine fwd.gen;
      gchain[s3.q][glen[s3.q]] := s3.p;
      glen[s3.q] := glen[s3.q] + 1;

    case OP_RELEASE:
      if word.head != s3.p then
        error "release of a segment that is not the queue head";
      end;
      if s3.nx_stale then
        error "read data used before it was settled";
      end;
      qwe := true; qwa := s3.q; qwd.head := s3.nx; qwd.tail := word.tail;
      push := true; push_p := s3.p;

    case OP_LK_NEXT:
      if s3.nx_stale then
        error "read data used before it was settled";
      end;
      if s3.nx != s3.expect then
        error "lookup returned a wrong segment";
      end;
      fre := true; fra := s3.nx;

    case OP_LK_HEAD:
      if word.head != s3.expect then
        error "lookup returned a wrong segment";
      end;
      fre := true; fra := word.head;

    case OP_FHWR:
      fwe := true; fwa := s3.p; fwd.valid := true; fwd.gen := ggen[s3.p];
    end;

    -- free list: pop into the prefetch buffer, push of a released segment
    do_pop_read := pop_reads();
    do_pop_last := pop_last();
    if pop_refused() then
      if refused then
        error "prefetch read refused twice in a row";
      end;
      refused := true;
    else
      refused := false;
    end;
    if (do_pop_read | age0 != 0) & !isundefined(fhead) then
      rd_addr := fhead;
    end;

    if rd_age = 2 then
      if rd_stale then
        error "read data used before it was settled";
      end;
    end;

    if do_pop_read | do_pop_last then
      pf_buf[pf_count] := fhead;
      pf_count := pf_count + 1;
    end;

    if do_pop_read then
      if isundefined(nxt[fhead]) then
        undefine rd_data;
      else
        rd_data := nxt[fhead];
      end;
      rd_stale := false;
    end;

    eff := fcount;
    if do_pop_read | do_pop_last then
      eff := fcount - 1;
    end;

    -- seeded: the push looks at the count before this cycle's pop
    if push then
      if (SEEDED = 3 ? fcount : eff) = 0 then
        if rd_age != 0 & SEEDED != 2 then
          error "push into an empty list while a head read is pending";
        end;
        fhead := push_p;
      else
        nwe := true; nwa := ftail; nwd := push_p;
      end;
      ftail := push_p;
      fcount := eff + 1;
      gfree_push(push_p);
    else
      fcount := eff;
    end;

    if rd_age = 2 then
      if isundefined(rd_data) then
        undefine fhead;
      else
        fhead := rd_data;
      end;
      undefine rd_data;
      undefine rd_stale;
      rd_age := 0;
    elsif rd_age = 1 then
      rd_age := 2;
    end;
    if do_pop_read then
      rd_age := 1;
    end;
    if fcount = 0 then
      undefine fhead;
      undefine ftail;
    end;

    -- S1: reads of the registered command
    if s1.op = OP_ALLOC | s1.op = OP_RELEASE | s1.op = OP_LK_HEAD then
      if started[s1.q] then
        s1.qw := qmem[s1.q];
      else
        undefine s1.qw;
      end;
      s1.qw_stale := false;
    end;
    if reads_next(s1) then
      if isundefined(nxt[s1.p]) then
        undefine s1.nx;
      else
        s1.nx := nxt[s1.p];
      end;
      s1.nx_stale := false;
    end;

    -- S0: the granted command, with the reference moved at the grant
    clear_stage(n0);
    n0.op := op;
    if op != OP_NONE then
      n0.q := q;
    end;
    switch op
    case OP_ALLOC:
      take := pf_buf[0];
      if take != gfree[0] then
        error "allocation returned a pointer that is not the next free one";
      end;
      gfree_pop();
      for b : pf_idx do
        if b + 1 < pf_count then
          pf_buf[b] := pf_buf[b + 1];
        end;
      end;
      pf_count := pf_count - 1;
      undefine pf_buf[pf_count];
      ggen[take] := 1 - ggen[take];
      n0.p := take;
    case OP_RELEASE:
      n0.p := gchain[q][0];
      gchain_pop(q);
    case OP_LK_NEXT:
      n0.p := gchain[q][0];
      n0.expect := gchain[q][1];
    case OP_LK_HEAD:
      n0.expect := gchain[q][0];
    case OP_FHWR:
      n0.p := gchain[q][glen[q] - 1];
    end;

    -- S4 first-header read for lookups, returned at S6
    -- A write that meets this read leaves the old entry, which at worst makes the reader ask again.
    if s4.valid then
      if fh[s4.p].valid & fh[s4.p].gen != ggen[s4.p] then
        error "lookup returned a first header of a previous owner";
      end;
    end;
    clear_lookup(l4);
    if fre then
      l4.valid := true;
      l4.p := fra;
    end;

    -- table writes at the end of the cycle, missed by reads started now or one cycle ago
    if qwe then
      qmem[qwa] := qwd;
      if s1.op != OP_NONE & s1.op != OP_FHWR & s1.op != OP_LK_NEXT & s1.q = qwa then
        s1.qw_stale := true;
      end;
      if s2.op != OP_NONE & s2.op != OP_FHWR & s2.op != OP_LK_NEXT & s2.q = qwa then
        s2.qw_stale := true;
      end;
    end;
    if nwe then
      nxt[nwa] := nwd;
      if reads_next(s1) & s1.p = nwa then
        s1.nx_stale := true;
      end;
      if (s2.op = OP_RELEASE | s2.op = OP_LK_NEXT) & s2.p = nwa then
        s2.nx_stale := true;
      end;
      if (do_pop_read | age0 = 1) & !isundefined(rd_addr) & rd_addr = nwa then
        rd_stale := true;
      end;
    end;
    if fwe then
      fh[fwa] := fwd;
    end;

    if start_q then
      started[qwa] := true;
    end;

    -- advance
    hist2 := hist1;
    if qwe then
      hist1.valid := true;
      hist1.q := qwa;
      hist1.qw := qwd;
    else
      clear_hist(hist1);
    end;
    s4 := l4;
    s3 := s2;
    s2 := s1;
    s1 := n0;
  end;
end;


invariant "free list matches the reference"
  rd_age != 0 | free_matches();

invariant "queue chain matches the reference"
  forall q : qid do
    touches(s1, q) | touches(s2, q) | touches(s3, q) | chain_matches(q)
  end;

invariant "reference holds every segment once"
  forall s : sid do places(s) = 1 end;

-- cases the run must reach
cover "second allocation of a queue one cycle behind the first"
  s3.op = OP_ALLOC & s2.op = OP_ALLOC & s3.q = s2.q & started[s3.q];

cover "allocation takes the tail from the write two cycles back"
  s3.op = OP_ALLOC & started[s3.q] & hist2.valid & hist2.q = s3.q & !(hist1.valid & hist1.q = s3.q);

cover "first allocation of a queue followed by a second"
  s3.op = OP_ALLOC & !started[s3.q] & s2.op = OP_ALLOC & s2.q = s3.q;

cover "release meets an allocation of the same queue"
  s3.op = OP_RELEASE & s2.op = OP_ALLOC & s2.q = s3.q;

cover "push into an empty free list"
  s3.op = OP_RELEASE & fcount = 0;

cover "push in the cycle that pops the last entry"
  s3.op = OP_RELEASE & pop_last();

cover "push in the cycle that pops with a read"
  s3.op = OP_RELEASE & pop_reads();

cover "push while a head read is pending"
  s3.op = OP_RELEASE & rd_age != 0;

cover "allocation takes the last free pointer"
  s1.op = OP_ALLOC & fcount = 0 & pf_count = 0;

cover "prefetch read refused by a next-table read in S1"
  pop_refused();

cover "lookup of a head under a release"
  s3.op = OP_LK_HEAD & (hist1.valid & hist1.q = s3.q | hist2.valid & hist2.q = s3.q)
  & started[s3.q];
