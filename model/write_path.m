const
  N_PORTS    : 2;
  N_BANKS    : 2;
  N_SLICES   : 3;
  N_PAGES    : 3;               -- cfg
  ROWS       : 1;               -- cfg: rows of a page in each bank
  QUEUE      : 4;               -- prefetch queue, 2 * N_BANKS
  DEPTH      : 4;               -- cfg: word buffer
  MAX_HITS   : 4;               -- cfg: hits accepted per port per spill
  MARGIN     : 0;               -- cfg: reserve margin in pages
  SLICE_TERM : 0;               -- cfg: 1 adds the need of the slices to the margin
  -- The margin covers the hits accepted at the three edges that the counters
  -- have not yet seen: 3 * N_PORTS = 6 hits, at most ceil(d / 2) pages for a
  -- slice of d of them, so min(6, N_SLICES + (6 - N_SLICES) / 2) = 4.
  M_DEFAULT  : 4;               -- cfg

  WORDS_PAGE : N_BANKS * ROWS;
  ROOM_OPEN  : (N_BANKS - 1) * ROWS;   -- free rows of P when Q can be opened
  MAX_FLIGHT : N_PORTS * MAX_HITS;

type
  port_t   : 0 .. N_PORTS - 1;
  bank_t   : 0 .. N_BANKS - 1;
  row_t    : 0 .. ROWS - 1;
  fill_t   : 0 .. ROWS;
  level_t  : 0 .. 2 * ROWS;
  slice_t  : scalarset(N_SLICES);
  page_t   : scalarset(N_PAGES);
  serial_t : 0 .. MAX_HITS - 1;
  nhit_t   : 0 .. MAX_HITS;
  flight_t : 0 .. MAX_FLIGHT;
  npage_t  : 0 .. N_PAGES;
  window_t : 0 .. N_BANKS;
  phase_t  : enum { SPILL, FLUSH };

  hit_t : record
    s : slice_t;
    p : port_t;
    n : serial_t;
  end;

  word_t : record
    lo : hit_t;
    hi : hit_t;
  end;

  -- open pages P and Q with their fill counts, and the chain
  slice_entry_t : record
    pv     : boolean;
    pg     : page_t;
    pc     : array [bank_t] of fill_t;
    qv     : boolean;
    qg     : page_t;
    qc     : array [bank_t] of fill_t;
    head   : page_t;
    tail   : page_t;
    closed : npage_t;
  end;

  record_t : record
    opened : array [slice_t] of page_t;
    closed : array [slice_t] of boolean;
    words  : array [slice_t] of window_t;
    lost   : array [port_t] of 0 .. 2 * N_BANKS;
  end;

  port_bool_t  : array [port_t] of boolean;
  port_slice_t : array [port_t] of slice_t;

var
  phase    : phase_t;
  ready    : boolean;
  nacc     : array [port_t] of nhit_t;
  ovf      : array [port_t] of nhit_t;
  fifo     : array [port_t] of hit_t;
  accepted : array [port_t] of slice_t;
  inflight : array [slice_t] of flight_t;

  p1       : array [port_t] of hit_t;
  waiting  : array [slice_t] of hit_t;
  buf      : array [0 .. DEPTH - 1] of word_t;
  bn       : 0 .. DEPTH;

  st       : array [slice_t] of slice_entry_t;
  nxt      : array [page_t] of page_t;
  map      : array [page_t] of boolean;
  queue    : array [0 .. QUEUE - 1] of page_t;
  qn       : 0 .. QUEUE;
  free_reg : npage_t;
  rec      : record_t;
  mem      : array [page_t] of array [bank_t] of array [row_t] of word_t;

  blocked  : boolean;

---------------------------------------------------------------------------
-- counts

function map_count() : npage_t;
var n : npage_t;
begin
  n := 0;
  for g : page_t do
    if map[g] then n := n + 1; end;
  end;
  return n;
end;

function pages_needed(h : flight_t) : npage_t;
var w : flight_t;
begin
  if h < 2 then return 0; end;
  w := h / 2;
  return 1 + (w - 1 + ROOM_OPEN) / WORDS_PAGE;
end;

function need() : 0 .. N_SLICES * N_PAGES;
var n : 0 .. N_SLICES * N_PAGES;
begin
  n := 0;
  for s : slice_t do
    if pages_needed(inflight[s]) > N_PAGES then
      n := n + N_PAGES;
    else
      n := n + pages_needed(inflight[s]);
    end;
  end;
  return n;
end;

function level(s : slice_t; b : bank_t) : level_t;
begin
  if !st[s].pv then return 0; end;
  if st[s].pc[b] < ROWS then return st[s].pc[b]; end;
  if !st[s].qv then return ROWS; end;
  return ROWS + st[s].qc[b];
end;

function full_everywhere(c : array [bank_t] of fill_t) : boolean;
begin
  return forall b : bank_t do c[b] = ROWS end;
end;

function in_chain(s : slice_t; g : page_t) : boolean;
var c : page_t;
begin
  if isundefined(st[s].head) then return false; end;
  c := st[s].head;
  for k : page_t do
    if c = g then return true; end;
    if c = st[s].tail | isundefined(nxt[c]) then return false; end;
    c := nxt[c];
  end;
  return false;
end;

function in_queue(g : page_t) : boolean;
begin
  return exists i : 0 .. QUEUE - 1 do i < qn & queue[i] = g end;
end;

function owners(g : page_t) : 0 .. N_SLICES + 2;
var n : 0 .. N_SLICES + 2;
begin
  n := 0;
  if map[g] then n := n + 1; end;
  if in_queue(g) then n := n + 1; end;
  for s : slice_t do
    if in_chain(s, g) then
      n := n + 1;
    elsif !isundefined(rec.opened[s]) then
      if rec.opened[s] = g then n := n + 1; end;
    end;
  end;
  return n;
end;

function owned_by(s : slice_t; g : page_t) : boolean;
begin
  if in_chain(s, g) then return true; end;
  if isundefined(rec.opened[s]) then return false; end;
  return rec.opened[s] = g;
end;

function page_written(g : page_t) : boolean;
begin
  return exists b : bank_t do exists r : row_t do
    !isundefined(mem[g][b][r].lo.p) end end;
end;

-- hits of port p, or of slice s, held anywhere but in an applied record
function port_hits(p : port_t) : 0 .. 4 * MAX_FLIGHT;
var n : 0 .. 4 * MAX_FLIGHT;
begin
  n := rec.lost[p];
  for q : port_t do
    if !isundefined(fifo[q].p) then
      if fifo[q].p = p then n := n + 1; end;
    end;
    if !isundefined(p1[q].p) then
      if p1[q].p = p then n := n + 1; end;
    end;
  end;
  for s : slice_t do
    if !isundefined(waiting[s].p) then
      if waiting[s].p = p then n := n + 1; end;
    end;
  end;
  for i : 0 .. DEPTH - 1 do
    if i < bn then
      if buf[i].lo.p = p then n := n + 1; end;
      if buf[i].hi.p = p then n := n + 1; end;
    end;
  end;
  for g : page_t do for b : bank_t do for r : row_t do
    if !isundefined(mem[g][b][r].lo.p) then
      if mem[g][b][r].lo.p = p then n := n + 1; end;
      if mem[g][b][r].hi.p = p then n := n + 1; end;
    end;
  end; end; end;
  return n;
end;

function slice_hits_in_flight(s : slice_t) : 0 .. 4 * MAX_FLIGHT;
var n : 0 .. 4 * MAX_FLIGHT;
begin
  n := 2 * rec.words[s];
  for q : port_t do
    if !isundefined(fifo[q].p) then
      if fifo[q].s = s then n := n + 1; end;
    end;
    if !isundefined(p1[q].p) then
      if p1[q].s = s then n := n + 1; end;
    end;
  end;
  if !isundefined(waiting[s].p) then n := n + 1; end;
  for i : 0 .. DEPTH - 1 do
    if i < bn then
      if buf[i].lo.s = s then n := n + 2; end;
    end;
  end;
  return n;
end;

function pending_pages() : npage_t;
var n : npage_t;
begin
  n := 0;
  for s : slice_t do
    if !isundefined(rec.opened[s]) then n := n + 1; end;
  end;
  return n;
end;

function accepted_count(s : slice_t) : 0 .. N_PORTS;
var n : 0 .. N_PORTS;
begin
  n := 0;
  for p : port_t do
    if !isundefined(accepted[p]) then
      if accepted[p] = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function lost_total() : 0 .. 2 * MAX_FLIGHT;
var n : 0 .. 2 * MAX_FLIGHT;
begin
  n := 0;
  for p : port_t do n := n + ovf[p] + rec.lost[p]; end;
  return n;
end;

function record_empty() : boolean;
begin
  return forall s : slice_t do
    isundefined(rec.opened[s]) & !rec.closed[s] & rec.words[s] = 0 end
    & forall p : port_t do rec.lost[p] = 0 end;
end;

function pipeline_empty() : boolean;
begin
  return bn = 0
    & forall p : port_t do isundefined(fifo[p].p) & isundefined(p1[p].p) end;
end;

procedure clear_record(var r : record_t);
begin
  for s : slice_t do
    undefine r.opened[s];
    r.closed[s] := false;
    r.words[s] := 0;
  end;
  for p : port_t do r.lost[p] := 0; end;
end;

procedure clear_page(var e : slice_entry_t; q : boolean);
begin
  if q then
    e.qv := false; undefine e.qg; undefine e.qc;
  else
    e.pv := false; undefine e.pg; undefine e.pc;
  end;
end;

---------------------------------------------------------------------------
-- one clock cycle

procedure cycle(offer : port_bool_t; slice : port_slice_t);
var
  start    : array [slice_t] of slice_entry_t;
  next_rec : record_t;
  taken    : array [bank_t] of boolean;
  used     : 0 .. QUEUE;
  stop     : boolean;
  run      : window_t;
  w        : word_t;
  s        : slice_t;
  b        : bank_t;
  best     : level_t;
  g        : page_t;
  row      : fill_t;
  grant    : boolean;
  room     : boolean;
  formed   : array [0 .. N_PORTS - 1] of word_t;
  a        : 0 .. N_PORTS;
  pend     : array [slice_t] of hit_t;
  write    : boolean;
  refill   : 0 .. N_BANKS;
  old_qn   : 0 .. QUEUE;
  old_bn   : 0 .. DEPTH;
  old_free : npage_t;
  old_need : 0 .. N_SLICES * N_PAGES;
begin
  old_qn := qn;
  old_bn := bn;
  old_free := free_reg;
  old_need := need();
  start := st;
  clear_record(next_rec);

  -- bank allocator on the window
  for i : bank_t do taken[i] := false; end;
  used := 0;
  stop := false;
  run := 0;
  for i : 0 .. N_BANKS - 1 do
    if !stop & i < old_bn then
      w := buf[i];
      s := w.lo.s;

      undefine b;
      for c : bank_t do
        if !taken[c] then
          if isundefined(b) then
            b := c; best := level(s, c);
          elsif level(s, c) < best then
            b := c; best := level(s, c);
          end;
        end;
      end;
      taken[b] := true;

      grant := false;
      if st[s].pv & st[s].pc[b] < ROWS then
        g := st[s].pg; row := st[s].pc[b];
        st[s].pc[b] := row + 1;
        grant := true;
      elsif st[s].pv & st[s].qv then
        if st[s].qc[b] < ROWS then
          g := st[s].qg; row := st[s].qc[b];
          st[s].qc[b] := row + 1;
          grant := true;
        else
          stop := true;
        end;
      elsif used < old_qn then
        assert isundefined(next_rec.opened[s]) "two pages opened for a slice in a cycle";
        g := queue[used];
        used := used + 1;
        next_rec.opened[s] := g;
        if st[s].pv then
          st[s].qv := true; st[s].qg := g;
          for c : bank_t do st[s].qc[c] := 0; end;
          st[s].qc[b] := 1;
        else
          st[s].pv := true; st[s].pg := g;
          for c : bank_t do st[s].pc[c] := 0; end;
          st[s].pc[b] := 1;
        end;
        row := 0;
        grant := true;
      elsif map_count() > 0
            | (start[s].pv & exists c : bank_t do c != b & start[s].pc[c] < ROWS end) then
        stop := true;
      else
        assert !st[s].pv "word needs a page with P open and no rule applies";
        next_rec.words[s] := next_rec.words[s] + 1;
        next_rec.lost[w.lo.p] := next_rec.lost[w.lo.p] + 1;
        next_rec.lost[w.hi.p] := next_rec.lost[w.hi.p] + 1;
        run := run + 1;
      end;

      if grant then
        assert isundefined(mem[g][b][row].lo.p) "row written twice";
        mem[g][b][row] := w;
        next_rec.words[s] := next_rec.words[s] + 1;
        run := run + 1;
      end;
      if stop then blocked := true; end;
    end;
  end;

  -- page close, Q moves to P
  for t : slice_t do
    if st[t].pv then
      if full_everywhere(st[t].pc) then
        next_rec.closed[t] := true;
        if st[t].qv then
          st[t].pg := st[t].qg; st[t].pc := st[t].qc;
          clear_page(st[t], true);
          assert !full_everywhere(st[t].pc) "Q full when P closes";
        else
          clear_page(st[t], false);
        end;
      end;
    end;
  end;

  -- prefetch queue: shift out the pages taken, refill from the free map
  for i : 0 .. QUEUE - 1 do
    if i + used < qn then
      queue[i] := queue[i + used];
    else
      undefine queue[i];
    end;
  end;
  qn := qn - used;
  refill := 0;
  for c : page_t do
    if map[c] & refill < N_BANKS & refill < QUEUE - old_qn then
      map[c] := false;
      queue[qn] := c;
      qn := qn + 1;
      refill := refill + 1;
    end;
  end;

  -- pairing, P2 on the P1 register
  a := 0;
  pend := waiting;
  for p : port_t do
    if !isundefined(p1[p].p) then
      s := p1[p].s;
      if isundefined(pend[s].p) then
        pend[s] := p1[p];
      else
        formed[a].lo := pend[s];
        formed[a].hi := p1[p];
        a := a + 1;
        undefine pend[s];
      end;
    end;
  end;
  write := old_bn + a <= DEPTH;
  assert write | blocked "P2 holds with no word blocked";

  -- word buffer: remove the run, append the words of P2
  for i : 0 .. DEPTH - 1 do
    if i + run < old_bn then
      buf[i] := buf[i + run];
    else
      undefine buf[i];
    end;
  end;
  bn := old_bn - run;
  if write then
    for i : 0 .. N_PORTS - 1 do
      if i < a then
        buf[bn] := formed[i];
        bn := bn + 1;
      end;
    end;
    waiting := pend;
  end;

  -- P1 takes all FIFO heads, or none
  if write then
    for p : port_t do
      p1[p] := fifo[p];
      undefine fifo[p];
    end;
  end;

  -- hits-in-flight counters and the previous record
  for p : port_t do
    if !isundefined(accepted[p]) then
      inflight[accepted[p]] := inflight[accepted[p]] + 1;
    end;
  end;
  for t : slice_t do
    inflight[t] := inflight[t] - 2 * rec.words[t];
    if !isundefined(rec.opened[t]) then
      g := rec.opened[t];
      if isundefined(st[t].head) then
        st[t].head := g;
      else
        nxt[st[t].tail] := g;
      end;
      st[t].tail := g;
      free_reg := free_reg - 1;
    end;
    if rec.closed[t] then st[t].closed := st[t].closed + 1; end;
  end;
  for p : port_t do ovf[p] := ovf[p] + rec.lost[p]; end;
  rec := next_rec;

  -- ports
  for p : port_t do
    undefine accepted[p];
    room := isundefined(fifo[p].p);
    if offer[p] & room then
      fifo[p].s := slice[p];
      fifo[p].p := p;
      fifo[p].n := nacc[p];
      nacc[p] := nacc[p] + 1;
      accepted[p] := slice[p];
    end;
  end;

  -- ready from the registers of this cycle
  if SLICE_TERM = 1 then
    ready := phase = SPILL & old_free >= MARGIN + old_need;
  else
    ready := phase = SPILL & old_free >= MARGIN;
  end;
end;

function can_offer(p : port_t) : boolean;
begin
  return phase = SPILL & ready & nacc[p] < MAX_HITS;
end;

---------------------------------------------------------------------------
-- drain: each slice's chain, each bank of P and Q up to its count, then
-- the waiting hit as a half word

type
  seen_t : array [port_t] of array [serial_t] of boolean;
  last_t : array [port_t] of nhit_t;

procedure take(h : hit_t; s : slice_t; var seen : seen_t; var last : last_t;
               var n : flight_t);
begin
  assert h.s = s "hit drained in the frame of another slice";
  assert h.n < nacc[h.p] "hit drained that was not accepted";
  assert !seen[h.p][h.n] "hit drained twice";
  seen[h.p][h.n] := true;
  n := n + 1;
  if h.n + 1 > last[h.p] then last[h.p] := h.n + 1; end;
end;

procedure take_word(w : word_t; s : slice_t; var seen : seen_t;
                    var last : last_t; var n : flight_t);
begin
  assert !isundefined(w.lo.p) "drain reads a row not written in this spill";
  if w.lo.p = w.hi.p then
    assert w.lo.n < w.hi.n "word halves out of order";
  end;
  take(w.lo, s, seen, last, n);
  take(w.hi, s, seen, last, n);
end;

procedure read_open(g : page_t; c : array [bank_t] of fill_t; s : slice_t;
                    var seen : seen_t; var last : last_t; var n : flight_t);
begin
  for r : row_t do
    for b : bank_t do
      if r < c[b] then
        take_word(mem[g][b][r], s, seen, last, n);
      else
        assert isundefined(mem[g][b][r].lo.p) "row written past its fill count";
      end;
    end;
  end;
end;

procedure drain_check();
var
  seen  : seen_t;
  last  : last_t;
  n     : flight_t;
  count : 0 .. 4 * MAX_FLIGHT;
  g     : page_t;
begin
  for p : port_t do
    for i : serial_t do seen[p][i] := false; end;
  end;
  for s : slice_t do
    n := 0;
    count := 2 * WORDS_PAGE * st[s].closed;
    if st[s].pv then
      for b : bank_t do count := count + 2 * st[s].pc[b]; end;
    end;
    if st[s].qv then
      for b : bank_t do count := count + 2 * st[s].qc[b]; end;
    end;
    if !isundefined(waiting[s].p) then count := count + 1; end;
    for p : port_t do last[p] := 0; end;

    if !isundefined(st[s].head) then
      g := st[s].head;
      for k : npage_t do
        if k < st[s].closed then
          for r : row_t do for b : bank_t do
            take_word(mem[g][b][r], s, seen, last, n);
          end; end;
          if k + 1 < st[s].closed | st[s].pv then
            assert g != st[s].tail "chain ends before its open pages";
            assert !isundefined(nxt[g]) "chain broken";
            g := nxt[g];
          else
            assert g = st[s].tail "closed pages do not end at the tail";
          end;
        end;
      end;
      if st[s].pv then
        assert g = st[s].pg "P is not the page after the closed pages";
        read_open(g, st[s].pc, s, seen, last, n);
        if st[s].qv then
          assert g != st[s].tail & !isundefined(nxt[g]) "chain broken before Q";
          g := nxt[g];
          assert g = st[s].qg "Q is not the page after P";
          read_open(g, st[s].qc, s, seen, last, n);
        end;
        assert g = st[s].tail "open pages do not end at the tail";
      end;
    else
      assert !st[s].pv & st[s].closed = 0 "pages without a chain";
    end;

    if !isundefined(waiting[s].p) then
      cover "a half word drained" true;
      assert waiting[s].n + 1 > last[waiting[s].p] "waiting hit older than a drained hit of its port";
      take(waiting[s], s, seen, last, n);
    end;
    assert n = count "slice count differs from the hits drained";
  end;

  for p : port_t do
    n := 0;
    for i : serial_t do
      if seen[p][i] then n := n + 1; end;
    end;
    assert n + ovf[p] = nacc[p] "hit neither drained nor counted as overflow exactly once";
  end;
end;

procedure release();
begin
  phase := SPILL;
  ready := false;
  for p : port_t do
    nacc[p] := 0;
    ovf[p] := 0;
    undefine fifo[p];
    undefine accepted[p];
    undefine p1[p];
  end;
  for s : slice_t do
    inflight[s] := 0;
    undefine waiting[s];
    clear_page(st[s], false);
    clear_page(st[s], true);
    undefine st[s].head;
    undefine st[s].tail;
    st[s].closed := 0;
  end;
  undefine buf;
  bn := 0;
  for g : page_t do
    map[g] := true;
    undefine nxt[g];
    undefine mem[g];
  end;
  undefine queue;
  qn := 0;
  free_reg := N_PAGES;
  clear_record(rec);
  blocked := false;
end;

startstate "release"
begin
  release();
end;

---------------------------------------------------------------------------
-- one cycle with up to one hit offered at each port

rule "cycle, no hit"
  true ==>
var offer : port_bool_t; slice : port_slice_t;
begin
  for p : port_t do offer[p] := false; undefine slice[p]; end;
  cycle(offer, slice);
end;

ruleset p : port_t; s : slice_t do
  rule "cycle, one hit"
    can_offer(p) ==>
  var offer : port_bool_t; slice : port_slice_t;
  begin
    for q : port_t do offer[q] := false; undefine slice[q]; end;
    offer[p] := true;
    slice[p] := s;
    cycle(offer, slice);
  end;
end;

ruleset s0 : slice_t; s1 : slice_t do
  rule "cycle, two hits"
    can_offer(0) & can_offer(1) ==>
  var offer : port_bool_t; slice : port_slice_t;
  begin
    offer[0] := true; slice[0] := s0;
    offer[1] := true; slice[1] := s1;
    cycle(offer, slice);
  end;
end;

rule "spill ends"
  phase = SPILL ==>
begin
  phase := FLUSH;
  ready := false;
end;

-- the retirement record is written with the last grant, so it is applied
-- before the bank registers have written their SRAMs
rule "flush done: drain, release"
  phase = FLUSH & pipeline_empty() & record_empty() ==>
begin
  drain_check();
  release();
end;

---------------------------------------------------------------------------
-- properties

invariant "page ownership: free map, prefetch queue or one chain"
  forall g : page_t do owners(g) = 1 end;

invariant "free pages hold no row of this spill"
  forall g : page_t do (map[g] | in_queue(g)) -> !page_written(g) end;

invariant "open pages belong to their slice"
  forall s : slice_t do
    (st[s].qv -> st[s].pv)
    & (st[s].pv -> owned_by(s, st[s].pg))
    & (st[s].qv -> owned_by(s, st[s].qg) & st[s].qg != st[s].pg)
  end;

invariant "free-page count register"
  free_reg = map_count() + qn
    + pending_pages();

invariant "every accepted hit is held, stored or counted exactly once"
  forall p : port_t do nacc[p] = port_hits(p) + ovf[p] end;

invariant "hits-in-flight counters"
  forall s : slice_t do
    inflight[s] + accepted_count(s) = slice_hits_in_flight(s)
  end;

invariant "default reserve: no hit discarded"
  MARGIN >= M_DEFAULT -> lost_total() = 0;

cover "a blocked word (no reserve, one row)"
  MARGIN > 0 | SLICE_TERM = 1 | ROWS > 1 | blocked;

cover "a second open page (three pages or more)"
  N_PAGES < 3 | exists s : slice_t do st[s].qv end;

cover "a closed page"
  exists s : slice_t do st[s].closed > 0 end;

cover "a discard (margin 0, two pages)"
  MARGIN > 0 | N_PAGES > 2 | lost_total() > 0;

cover "ready low with hits in flight (margin above 0)"
  MARGIN = 0 | (phase = SPILL & !ready & !pipeline_empty());

liveness "flush can always complete"
  phase = FLUSH & pipeline_empty() & record_empty();
