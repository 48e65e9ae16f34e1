const
  N_PORTS       : 2;
  N_BANKS       : 2;
  N_SLICES      : 3;
  N_PAGES       : 2;            -- cfg
  N_WORDS       : 2;            -- words per page (multiple of N_BANKS)
  HITS_PER_PAGE : 4;            -- 2 * N_WORDS
  FIFO_DEPTH    : 1;            -- hits in flight per port
  MAX_HITS      : 5;            -- cfg: hits accepted per port per spill
  RESERVE       : 0;            -- cfg: ready falls while free pages < RESERVE
  -- Default reserve scaled: full size R = N_SLICES + 2, for the pages the
  -- hits in flight can start plus the pages taken between the free-page
  -- count and the end of the last cycle in which a port accepts.  Here 2
  -- hits are in flight, which start at most min(N_SLICES, 2) = 2 pages, so
  -- R = 2 + 2 = 4.  That is more than 2 pages (the ports would never be
  -- ready), so the default reserve is checked with 5 pages; with 2 pages the
  -- runs use reserve 0.
  R_DEFAULT     : 4;            -- cfg

type
  port_t  : 0 .. N_PORTS - 1;
  bank_t  : 0 .. N_BANKS - 1;
  slice_t : scalarset(N_SLICES);
  page_t  : 0 .. N_PAGES - 1;
  word_t  : 0 .. N_WORDS - 1;
  tw_t    : 0 .. N_WORDS;       -- tail word; N_WORDS = page full
  half_t  : 0 .. 1;
  fcnt_t  : 0 .. N_PAGES;
  nhit_t  : 0 .. MAX_HITS;
  cnt_t   : 0 .. N_PORTS * MAX_HITS;
  fidx_t  : 0 .. FIFO_DEPTH - 1;
  mark_t  : enum { M_NONE, M_A, M_B };
  cell_t  : enum { C_HIT, C_A, C_B };          -- undefined: not written this spill
  mstat_t : enum { MS_NONE, MS_FIFO, MS_MEM, MS_OVF };
  phase_t : enum { PH_SPILL, PH_FLUSH };

  hit_t : record
    s : slice_t;
    m : mark_t;
  end;

  fifo_t : record
    n : 0 .. FIFO_DEPTH;
    e : array [fidx_t] of hit_t;
  end;

  -- slice table entry; head, tail, tw, hf are undefined while the slice has
  -- no chain
  sent_t : record
    open : boolean;
    head : page_t;
    tail : page_t;
    tw   : tw_t;
    hf   : boolean;                -- low half of tail word holds a hit
    cnt  : cnt_t;
  end;

  pbool_t : array [port_t] of boolean;
  pslice_t : array [port_t] of slice_t;
  bbool_t : array [bank_t] of boolean;

var
  ph      : phase_t;
  ready_q : boolean;                -- port ready flop
  rr      : port_t;                 -- rotating priority: first port served
  fifo    : array [port_t] of fifo_t;
  nacc    : array [port_t] of nhit_t;   -- hits accepted this spill
  ovf     : array [port_t] of nhit_t;   -- overflow counters
  st      : array [slice_t] of sent_t;
  nxt     : array [page_t] of page_t;   -- undefined: never linked this spill
  free    : array [page_t] of boolean;
  pf      : page_t;                     -- prefetched page; undefined: none
  mem     : array [page_t] of array [word_t] of array [half_t] of cell_t;
  -- ghost state of the marked hits
  mA      : mstat_t;
  pA      : port_t;
  sA      : slice_t;
  mB      : mstat_t;

---------------------------------------------------------------------------
-- helpers

function free_count() : fcnt_t;
var n : fcnt_t;
begin
  n := 0;
  for g : page_t do
    if free[g] then n := n + 1; end;
  end;
  if !isundefined(pf) then n := n + 1; end;
  return n;
end;

-- number of pages in the chain of s (0 if none); 0 also if the chain is broken
function chain_len(s : slice_t) : fcnt_t;
var c : page_t; n : fcnt_t;
begin
  if !st[s].open then return 0; end;
  c := st[s].head;
  n := 1;
  for k : page_t do
    if c = st[s].tail then return n; end;
    if isundefined(nxt[c]) then return 0; end;
    c := nxt[c];
    if n = N_PAGES then return 0; end;
    n := n + 1;
  end;
  return 0;
end;

function in_chain(s : slice_t; g : page_t) : boolean;
var c : page_t;
begin
  if !st[s].open then return false; end;
  c := st[s].head;
  for k : page_t do
    if c = g then return true; end;
    if c = st[s].tail | isundefined(nxt[c]) then return false; end;
    c := nxt[c];
  end;
  return false;
end;

function owners(g : page_t) : 0 .. N_SLICES + 2;
var n : 0 .. N_SLICES + 2;
begin
  n := 0;
  if free[g] then n := n + 1; end;
  if !isundefined(pf) then
    if pf = g then n := n + 1; end;
  end;
  for s : slice_t do
    if in_chain(s, g) then n := n + 1; end;
  end;
  return n;
end;

function page_written(g : page_t) : boolean;
begin
  return exists w : word_t do exists h : half_t do
    !isundefined(mem[g][w][h]) end end;
end;

function n_cells(c : cell_t) : 0 .. N_PAGES * HITS_PER_PAGE;
var n : 0 .. N_PAGES * HITS_PER_PAGE;
begin
  n := 0;
  for g : page_t do for w : word_t do for h : half_t do
    if !isundefined(mem[g][w][h]) then
      if mem[g][w][h] = c then n := n + 1; end;
    end;
  end; end; end;
  return n;
end;

function fifo_total() : cnt_t;
var n : cnt_t;
begin
  n := 0;
  for p : port_t do n := n + fifo[p].n; end;
  return n;
end;

function stored_total() : cnt_t;
var n : cnt_t;
begin
  n := 0;
  for s : slice_t do n := n + st[s].cnt; end;
  return n;
end;

function ovf_total() : cnt_t;
var n : cnt_t;
begin
  n := 0;
  for p : port_t do n := n + ovf[p]; end;
  return n;
end;

function acc_total() : cnt_t;
var n : cnt_t;
begin
  n := 0;
  for p : port_t do n := n + nacc[p]; end;
  return n;
end;

-- may port p offer a hit with mark m for slice s this cycle?
function mark_ok(p : port_t; s : slice_t; m : mark_t) : boolean;
begin
  switch m
  case M_NONE: return true;
  case M_A:    return mA = MS_NONE;
  case M_B:    return mA != MS_NONE & mB = MS_NONE & pA = p & sA = s;
  end;
end;

procedure set_mark(m : mark_t; v : mstat_t);
begin
  if m = M_A then mA := v; end;
  if m = M_B then mB := v; end;
end;

function cell_of(m : mark_t) : cell_t;
begin
  switch m
  case M_NONE: return C_HIT;
  case M_A:    return C_A;
  else         return C_B;
  end;
end;

---------------------------------------------------------------------------
-- the bank run of one slice
--
-- Serves slice s with the FIFO heads that hold a hit for s, in port order.
-- The run starts at the tail word (its upper half if the tail word is half
-- full) and takes consecutive banks, two hits a word; past the page end it
-- continues in the prefetched page at word 0, bank 0.  A hit that would need
-- a bank already taken this cycle, or a new page while the prefetch register
-- is empty (refill gap, or taken by the other slice this cycle), waits, and
-- so do the slice's later hits.  If the slice needs a new page at the start
-- of its run and no page is free (f0 = 0), all its heads are discarded and
-- counted as overflow.

procedure run(s : slice_t; f0 : fcnt_t; var busy : bbool_t;
              var pop : pbool_t; var pf_taken : boolean);
var
  open    : boolean;
  tw      : tw_t;
  hf      : boolean;
  g       : page_t;
  newpage : boolean;
  stop    : boolean;
  used    : bbool_t;
  m       : mark_t;
  h       : half_t;
begin
  open := st[s].open;
  if open then
    tw := st[s].tw; hf := st[s].hf; g := st[s].tail;
  end;
  if (!open | tw = N_WORDS) & f0 = 0 then
    -- page full and no free page: discard and count (safety net)
    for p : port_t do
      if fifo[p].n > 0 then
        if fifo[p].e[0].s = s then
          ovf[p] := ovf[p] + 1;
          set_mark(fifo[p].e[0].m, MS_OVF);
          pop[p] := true;
        end;
      end;
    end;
    return;
  end;
  for b : bank_t do used[b] := false; end;
  newpage := false;
  stop := false;
  for p : port_t do
    if !stop & fifo[p].n > 0 then
      if fifo[p].e[0].s = s then
        m := fifo[p].e[0].m;
        if !open | tw = N_WORDS then
          if isundefined(pf) then
            -- prefetch register empty: the refill gap after a page was
            -- taken, or the other slice took it this cycle
            stop := true;
            if pf_taken then
              cover "a second new page in one cycle waits" true;
            else
              cover "a new page waits for the prefetch refill" true;
            end;
          else
            assert !newpage "two new pages in one run";
            newpage := true;
            if open then nxt[g] := pf; else st[s].head := pf; end;
            g := pf;
            undefine pf;
            pf_taken := true;
            open := true;
            tw := 0;
            hf := false;
          end;
        end;
        if !stop & busy[tw % N_BANKS] then
          -- bank taken by the other slice this cycle: wait
          stop := true;
          cover "a slice waits for a bank" true;
        end;
        if !stop then
          assert !used[tw % N_BANKS] | hf "bank twice in one run";
          used[tw % N_BANKS] := true;
          if hf then h := 1; else h := 0; end;
          assert isundefined(mem[g][tw][h]) "cell written twice";
          mem[g][tw][h] := cell_of(m);
          set_mark(m, MS_MEM);
          st[s].cnt := st[s].cnt + 1;
          pop[p] := true;
          if hf then
            hf := false;
            tw := tw + 1;
          else
            hf := true;
          end;
        end;
      end;
    end;
  end;
  st[s].open := open;
  if open then
    st[s].tail := g; st[s].tw := tw; st[s].hf := hf;
  end;
  for b : bank_t do busy[b] := busy[b] | used[b]; end;
end;

---------------------------------------------------------------------------
-- one clock cycle

procedure cycle(offer : pbool_t; os : pslice_t; om : array [port_t] of mark_t);
var
  f0       : fcnt_t;
  busy     : bbool_t;
  pop      : pbool_t;
  done     : array [slice_t] of boolean;
  pf_taken : boolean;
  p        : port_t;
  s        : slice_t;
  room     : boolean;
begin
  f0 := free_count();             -- free-page count register
  for b : bank_t do busy[b] := false; end;
  for q : port_t do pop[q] := false; end;
  for t : slice_t do done[t] := false; end;
  pf_taken := false;

  -- slice A: the slice of the first head from the rotating priority
  -- pointer; slice B: the next head of another slice (at most two slices,
  -- as there are two ports)
  for i : port_t do
    p := (rr + i) % N_PORTS;
    if fifo[p].n > 0 then
      s := fifo[p].e[0].s;
      if !done[s] then
        done[s] := true;
        run(s, f0, busy, pop, pf_taken);
      end;
    end;
  end;

  -- FIFOs: the served heads leave; a port accepts a hit when ready is high
  -- and its FIFO has room or its head leaves in this cycle (the pipeline
  -- streams one hit a cycle)
  for q : port_t do
    room := fifo[q].n < FIFO_DEPTH | pop[q];
    if pop[q] then
      for j : fidx_t do
        if j + 1 < fifo[q].n then fifo[q].e[j] := fifo[q].e[j + 1]; end;
      end;
      undefine fifo[q].e[fifo[q].n - 1];
      fifo[q].n := fifo[q].n - 1;
    end;
    if offer[q] & room then
      fifo[q].e[fifo[q].n].s := os[q];
      fifo[q].e[fifo[q].n].m := om[q];
      fifo[q].n := fifo[q].n + 1;
      nacc[q] := nacc[q] + 1;
      set_mark(om[q], MS_FIFO);
      if om[q] = M_A then pA := q; sA := os[q]; end;
    end;
  end;

  rr := (rr + 1) % N_PORTS;

  -- in a cycle that takes no page, an empty prefetch register is loaded
  -- from the lowest free page: after a take it is empty for one cycle
  if !pf_taken & isundefined(pf) then
    for g : page_t do
      if isundefined(pf) & free[g] then
        pf := g;
        free[g] := false;
      end;
    end;
  end;

  -- ready flop, from the free-page count register of this cycle
  ready_q := (ph = PH_SPILL) & (f0 >= RESERVE);
end;

-- a port may offer a hit: it is accepted if its FIFO has room at the end
-- of the cycle (an offer that is not accepted is the same as no offer)
function can_accept(p : port_t) : boolean;
begin
  return ph = PH_SPILL & ready_q & nacc[p] < MAX_HITS;
end;

---------------------------------------------------------------------------
-- drain check: walk every chain from its head as the drain reader does
-- (count-driven: it stops at the tail page after cnt hits, never at a link)

procedure drain_check();
var
  g    : page_t;
  k    : cnt_t;
  n    : cnt_t;
  seenA, seenB : 0 .. 2;
  fin  : boolean;
begin
  seenA := 0; seenB := 0;
  for s : slice_t do
    if st[s].open then
      g := st[s].head;
      k := 0;
      n := st[s].cnt;
      fin := false;
      for step : page_t do
        if !fin then
          for w : word_t do for h : half_t do
            if k < n then
              assert !isundefined(mem[g][w][h]) "drain reads a cell not written";
              switch mem[g][w][h]
              case C_A:
                seenA := seenA + 1;
                assert sA = s "hit A drained in the wrong slice";
              case C_B:
                seenB := seenB + 1;
                assert sA = s "hit B drained in the wrong slice";
                assert seenA = 1 "hit B drained before hit A of the same port";
              else
              end;
              k := k + 1;
            else
              assert isundefined(mem[g][w][h]) "cell written past the tail";
            end;
          end; end;
          if g = st[s].tail then
            fin := true;
          else
            assert !isundefined(nxt[g]) "chain broken before the tail";
            g := nxt[g];
          end;
        end;
      end;
      assert fin "tail not reached";
      assert k = n "chain holds fewer hits than the count";
    else
      assert st[s].cnt = 0 "count without chain";
    end;
  end;
  assert (mA = MS_MEM) = (seenA = 1) & seenA <= 1 "hit A not drained exactly once";
  assert (mB = MS_MEM) = (seenB = 1) & seenB <= 1 "hit B not drained exactly once";
  assert mA != MS_FIFO & mB != MS_FIFO "marked hit left in a FIFO";
  assert acc_total() = stored_total() + ovf_total() "hit lost or counted twice";
end;

procedure release();
begin
  -- RELEASE: free map and slice table cleared.  Links and SRAM are not
  -- cleared in the RTL; here they are undefined again, which is safe because
  -- the drain reads by count and the allocator only writes links.
  for s : slice_t do
    st[s].open := false;
    undefine st[s].head; undefine st[s].tail;
    undefine st[s].tw; undefine st[s].hf;
    st[s].cnt := 0;
  end;
  for g : page_t do
    free[g] := true;
    undefine nxt[g];
    undefine mem[g];
  end;
  -- prefetch register loads the lowest page
  pf := 0;
  free[0] := false;
  for p : port_t do
    fifo[p].n := 0;
    undefine fifo[p].e;
    nacc[p] := 0;
    ovf[p] := 0;            -- read and cleared between spills
  end;
  mA := MS_NONE; undefine pA; undefine sA;
  mB := MS_NONE;
  ready_q := false;
  rr := 0;
  ph := PH_SPILL;
end;

startstate "reset"
begin
  release();
end;

---------------------------------------------------------------------------
-- rules: one clock cycle, with 0, 1 or 2 hits offered and accepted

rule "cycle, no hit accepted"
  true ==>
var acc : pbool_t; as : pslice_t; am : array [port_t] of mark_t;
begin
  for q : port_t do acc[q] := false; undefine as[q]; am[q] := M_NONE; end;
  cycle(acc, as, am);
end;

ruleset p : port_t; s : slice_t; m : mark_t do
  rule "cycle, one hit accepted"
    can_accept(p) & mark_ok(p, s, m) ==>
  var acc : pbool_t; as : pslice_t; am : array [port_t] of mark_t;
  begin
    for q : port_t do acc[q] := false; undefine as[q]; am[q] := M_NONE; end;
    acc[p] := true; as[p] := s; am[p] := m;
    cycle(acc, as, am);
  end;
end;

ruleset s0 : slice_t; m0 : mark_t; s1 : slice_t; m1 : mark_t do
  rule "cycle, two hits accepted"
    can_accept(0) & can_accept(1) & mark_ok(0, s0, m0) & mark_ok(1, s1, m1)
    & (m0 = M_NONE | m1 = M_NONE) ==>
  var acc : pbool_t; as : pslice_t; am : array [port_t] of mark_t;
  begin
    acc[0] := true; as[0] := s0; am[0] := m0;
    acc[1] := true; as[1] := s1; am[1] := m1;
    cycle(acc, as, am);
  end;
end;

rule "spill ends"
  ph = PH_SPILL ==>
begin
  ph := PH_FLUSH;
  ready_q := false;
end;

rule "flush done: drain, release"
  ph = PH_FLUSH & fifo_total() = 0 ==>
begin
  drain_check();
  release();
end;

---------------------------------------------------------------------------
-- properties

invariant "page ownership: each page free, prefetched or in exactly one chain"
  forall g : page_t do owners(g) = 1 end;

invariant "chain reaches its tail"
  forall s : slice_t do st[s].open -> chain_len(s) > 0 end;

invariant "free and prefetched pages hold no hit"
  forall g : page_t do
    (free[g] | (!isundefined(pf) & pf = g)) -> !page_written(g)
  end;

invariant "count matches chain length, tail word and half flag"
  forall s : slice_t do
    st[s].open ->
      (st[s].cnt = (chain_len(s) - 1) * HITS_PER_PAGE + 2 * st[s].tw
                   + (st[s].hf ? 1 : 0)
       & (st[s].tw = N_WORDS -> !st[s].hf))
  end;

invariant "every accepted hit is in a FIFO, stored or counted as overflow"
  acc_total() = fifo_total() + stored_total() + ovf_total();

invariant "stored cells match counts"
  n_cells(C_HIT) + n_cells(C_A) + n_cells(C_B) = stored_total()
  & n_cells(C_A) = (mA = MS_MEM ? 1 : 0)
  & n_cells(C_B) = (mB = MS_MEM ? 1 : 0);

invariant "default reserve: never overflow"
  RESERVE >= R_DEFAULT -> ovf_total() = 0;

cover "overflow counted (reserve below default)"
  RESERVE >= R_DEFAULT | ovf_total() > 0;

cover "a chain of two pages"
  exists s : slice_t do st[s].open & st[s].head != st[s].tail end;

cover "ports not ready with hits in flight (reserve above 0)"
  RESERVE = 0 | (ph = PH_SPILL & !ready_q & fifo_total() > 0);

liveness "flush can always complete"
  ph = PH_FLUSH & fifo_total() = 0;
