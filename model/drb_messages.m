const
  N_PORTS       : 2;
  N_BANKS       : 2;
  N_SLICES      : 3;
  N_PAGES       : 2;
  N_WORDS       : 2;            -- words per page, word w in bank w mod 2
  HITS_PER_PAGE : 4;
  PIPE_DEPTH    : 1;            -- hits in flight per port
  MAX_HITS      : 3;            -- cfg: hits accepted per port per spill
  MAX_TOTAL     : 5;            -- cfg: hits accepted per spill, all ports
  RESERVE       : 2;            -- cfg: ready only while free pages >= RESERVE
  -- Default reserve scaled: ready is evaluated at each hand-over here (no
  -- register stage), and the 2 hits in flight start at most 2 pages, so the
  -- full-size R = N_SLICES + 2 scales to 2 + 0 = 2 (the two-stage timing of
  -- the RTL is checked in allocator_cycle.m).
  R_DEFAULT     : 2;
  LF_DEPTH      : 2;            -- link FIFO words (16 at full size)
  CH_DEPTH      : 2;            -- control channels

type
  port_t  : scalarset(N_PORTS);
  bank_t  : 0 .. N_BANKS - 1;
  slice_t : 0 .. N_SLICES - 1;
  snum_t  : 0 .. N_SLICES;
  page_t  : scalarset(N_PAGES);  -- any free page may be taken
  word_t  : 0 .. N_WORDS - 1;
  half_t  : 0 .. 1;
  fill_t  : 0 .. HITS_PER_PAGE;
  fcnt_t  : 0 .. N_PAGES;
  nhit_t  : 0 .. MAX_HITS;
  cnt_t   : 0 .. MAX_TOTAL;
  mark_t  : enum { M_NONE, M_A, M_B };
  cell_t  : enum { C_HIT, C_A, C_B };
  mstat_t : enum { MS_NONE, MS_PIPE, MS_MEM, MS_OVF };

  pstate_t : enum { P_IDLE, P_SPILL, P_FLUSH, P_DRAIN };
  rstate_t : enum { R_IDLE, R_BUSY };
  astate_t : enum { A_IDLE, A_HDR, A_BODY, A_CRC, A_ACKWAIT, A_REL, A_DROP,
                    A_LRST };
  xstate_t : enum { X_IDLE, X_FRAME };

  hit_t : record s : slice_t; m : mark_t; end;
  pipe_t : record
    n : 0 .. PIPE_DEPTH;
    e : array [0 .. PIPE_DEPTH - 1] of hit_t;
  end;

  wr_t : record g : page_t; w : word_t; h : half_t; c : cell_t; end;
  data_t : array [half_t] of cell_t;

  -- partition <-> arbiter control messages
  a2p_k : enum { RD_SLICE, RELEASE };
  p2a_k : enum { FLUSH_DONE, SLICE_DONE, REL_DONE };
  a2p_t : record k : a2p_k; s : slice_t; end;
  a2p_q : record n : 0 .. CH_DEPTH; e : array [0 .. CH_DEPTH - 1] of a2p_t; end;
  p2a_q : record n : 0 .. CH_DEPTH; e : array [0 .. CH_DEPTH - 1] of p2a_k; end;

  lw_k : enum { W_HDR, W_HIT, W_CRC };
  lw_t : record k : lw_k; s : slice_t; n : cnt_t; c : cell_t; end;
  lf_t : record n : 0 .. LF_DEPTH; e : array [0 .. LF_DEPTH - 1] of lw_t; end;

  sent_t : record
    open : boolean;
    head : page_t;
    tail : page_t;
    fill : fill_t;                  -- hits in the tail page (tail word, half)
    cnt  : cnt_t;
  end;

var
  -- environment
  spill_in  : boolean;
  spill_ok  : boolean;              -- the current spill was accepted
  -- ports
  pipe      : array [port_t] of pipe_t;
  nacc      : array [port_t] of nhit_t;
  ovf       : array [port_t] of nhit_t;
  -- partition
  pst       : pstate_t;
  st        : array [slice_t] of sent_t;
  nxt       : array [page_t] of page_t;
  free      : array [page_t] of boolean;
  mem       : array [page_t] of array [word_t] of array [half_t] of cell_t;
  bwr       : array [bank_t] of wr_t;        -- write request (undefined: none)
  rsp       : data_t;                        -- read data (undefined: none)
  rsp_v     : boolean;
  -- drain reader
  rst       : rstate_t;
  rg        : page_t;
  rw        : word_t;
  rrem      : cnt_t;
  rbuf      : data_t;
  rbn       : 0 .. 2;
  rout      : boolean;                       -- read outstanding
  -- control channels
  a2p       : a2p_q;
  p2a       : p2a_q;
  -- arbiter
  ast       : astate_t;
  cur       : snum_t;                        -- slice being sent
  acked     : snum_t;                        -- oldest unacknowledged slice
  -- link FIFO (both sides)
  lf        : lf_t;
  -- link reset: asserted asynchronously in both domains, released through
  -- a synchronizer in each
  lrst_pin  : boolean;                       -- link reset input
  lrst_l    : boolean;                       -- link domain in reset
  lrst_c    : boolean;                       -- core side (FIFO write) in reset
  -- acknowledge toggle (cleared by the link reset at both ends)
  ack_tgl   : boolean;                       -- framer's acknowledge toggle
  ack_seen  : boolean;                       -- core side, synchronized
  -- receiver (ghost)
  xst       : xstate_t;
  xs        : slice_t;
  xn        : cnt_t;
  xk        : cnt_t;
  xA, xB    : boolean;
  xnext     : snum_t;                        -- next new slice expected
  xc        : array [slice_t] of cnt_t;      -- count of its complete frame
  xtotal    : cnt_t;
  dA, dB    : boolean;                       -- delivered in a complete frame
  -- marked hits (ghost)
  mA        : mstat_t;
  pA        : port_t;
  sA        : slice_t;
  mB        : mstat_t;

---------------------------------------------------------------------------
-- helpers

function free_count() : fcnt_t;
var n : fcnt_t;
begin
  n := 0;
  for g : page_t do if free[g] then n := n + 1; end; end;
  return n;
end;

function ready() : boolean;
begin
  return pst = P_SPILL & free_count() >= RESERVE;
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

function owners(g : page_t) : 0 .. N_SLICES + 1;
var n : 0 .. N_SLICES + 1;
begin
  n := 0;
  if free[g] then n := n + 1; end;
  for s : slice_t do if in_chain(s, g) then n := n + 1; end; end;
  return n;
end;

function stored_total() : cnt_t;
var n : cnt_t;
begin
  n := 0;
  for s : slice_t do n := n + st[s].cnt; end;
  return n;
end;

function acc_total() : cnt_t;
var n : cnt_t;
begin
  n := 0;
  for p : port_t do n := n + nacc[p]; end;
  return n;
end;

function ovf_total() : cnt_t;
var n : cnt_t;
begin
  n := 0;
  for p : port_t do n := n + ovf[p]; end;
  return n;
end;

function pipe_total() : cnt_t;
var n : cnt_t;
begin
  n := 0;
  for p : port_t do n := n + pipe[p].n; end;
  return n;
end;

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

procedure send_a2p(k : a2p_k);
begin
  assert a2p.n < CH_DEPTH "arbiter to partition channel overflow";
  a2p.e[a2p.n].k := k;
  a2p.n := a2p.n + 1;
end;

procedure pop_a2p();
begin
  for j : 0 .. CH_DEPTH - 2 do
    if j < a2p.n - 1 then a2p.e[j] := a2p.e[j + 1]; end;
  end;
  undefine a2p.e[a2p.n - 1];
  a2p.n := a2p.n - 1;
end;

procedure send_p2a(k : p2a_k);
begin
  assert p2a.n < CH_DEPTH "partition to arbiter channel overflow";
  p2a.e[p2a.n] := k;
  p2a.n := p2a.n + 1;
end;

procedure pop_p2a();
begin
  for j : 0 .. CH_DEPTH - 2 do
    if j < p2a.n - 1 then p2a.e[j] := p2a.e[j + 1]; end;
  end;
  undefine p2a.e[p2a.n - 1];
  p2a.n := p2a.n - 1;
end;

-- the write side drops words while it is in reset
function lf_room() : boolean;
begin
  return lrst_c | lf.n < LF_DEPTH;
end;

-- push a word into the link FIFO (core side); the word fields other than k
-- are written at lf.e[lf.n] by the caller
procedure lf_push(k : lw_k);
begin
  if lrst_c then
    undefine lf.e[lf.n];
  else
    assert lf.n < LF_DEPTH "link FIFO overflow";
    lf.e[lf.n].k := k;
    lf.n := lf.n + 1;
  end;
end;

procedure lf_clear();
begin
  lf.n := 0;
  undefine lf.e;
end;

procedure rx_cut();
begin
  xst := X_IDLE;
  undefine xs; undefine xn;
  xk := 0; xA := false; xB := false;
end;

---------------------------------------------------------------------------
-- start state: after core reset

procedure clear_partition();
begin
  for s : slice_t do
    st[s].open := false;
    undefine st[s].head; undefine st[s].tail; undefine st[s].fill;
    st[s].cnt := 0;
  end;
  for g : page_t do
    free[g] := true;
    undefine nxt[g];
    undefine mem[g];
  end;
  for p : port_t do
    nacc[p] := 0;
    ovf[p] := 0;            -- read and cleared between spills
  end;
  mA := MS_NONE; undefine pA; undefine sA; mB := MS_NONE;
  dA := false; dB := false;
  xnext := 0; xtotal := 0; undefine xc;
end;

startstate "core reset"
begin
  spill_in := false; spill_ok := false;
  for p : port_t do pipe[p].n := 0; undefine pipe[p].e; end;
  pst := P_IDLE;
  clear_partition();
  undefine bwr; undefine rsp; rsp_v := false;
  rst := R_IDLE; undefine rg; undefine rw; rrem := 0; undefine rbuf;
  rbn := 0; rout := false;
  a2p.n := 0; undefine a2p.e;
  p2a.n := 0; undefine p2a.e;
  ast := A_IDLE; cur := 0; acked := 0;
  lf_clear();
  lrst_pin := false; lrst_l := false; lrst_c := false;
  ack_tgl := false; ack_seen := false;
  rx_cut();
end;

---------------------------------------------------------------------------
-- environment: spill input, hit sources, link reset

rule "spill starts"
  !spill_in ==>
begin
  spill_in := true;
  if pst = P_IDLE then
    pst := P_SPILL;
    spill_ok := true;
  else
    -- a spill that starts outside IDLE is refused (ready stays low); the
    -- sticky status flag it sets is left out of the state
    spill_ok := false;
    cover "spill refused during the drain" pst = P_DRAIN;
  end;
end;

rule "spill ends"
  spill_in ==>
begin
  spill_in := false;
  if spill_ok then
    assert pst = P_SPILL "accepted spill ends outside SPILL";
    pst := P_FLUSH;             -- ports drop ready
  end;
  spill_ok := false;
end;

ruleset p : port_t; s : slice_t; m : mark_t do
  rule "port accepts a hit"
    spill_ok & ready() & pipe[p].n < PIPE_DEPTH & nacc[p] < MAX_HITS
    & acc_total() < MAX_TOTAL
    & mark_ok(p, s, m) ==>
  begin
    pipe[p].e[pipe[p].n].s := s;
    pipe[p].e[pipe[p].n].m := m;
    pipe[p].n := pipe[p].n + 1;
    nacc[p] := nacc[p] + 1;
    set_mark(m, MS_PIPE);
    if m = M_A then pA := p; sA := s; end;
  end;
end;

-- a link reset outside the drain only clears an empty link FIFO: left out
rule "link reset asserts"
  !lrst_pin & ast != A_IDLE ==>
begin
  -- asynchronous assertion in both domains: both FIFO sides cleared, the
  -- frame in progress cut (the receiver drops it)
  lrst_pin := true;
  lrst_l := true;
  lrst_c := true;
  lf_clear();
  rx_cut();
  -- the acknowledge toggle and the core side's synchronizer and edge
  -- detector are cleared together: an acknowledge in flight is lost
  ack_tgl := false;
  ack_seen := false;
end;

rule "link reset input released"
  lrst_pin ==>
begin
  lrst_pin := false;
end;

rule "link domain leaves reset"
  !lrst_pin & lrst_l ==>
begin
  lrst_l := false;
end;

rule "core side leaves link reset"
  !lrst_pin & lrst_c
  -- the release synchronizer holds the reset for two core cycles; the
  -- arbiter sees it in the first
  & !(ast = A_HDR | ast = A_BODY | ast = A_CRC | ast = A_ACKWAIT) ==>
begin
  lrst_c := false;
end;

---------------------------------------------------------------------------
-- allocator: takes the hit at the head of a port's queue

-- bank the next hit of slice s goes to
function next_bank(s : slice_t) : bank_t;
begin
  if !st[s].open then return 0; end;
  if st[s].fill = HITS_PER_PAGE then return 0; end;
  return (st[s].fill / 2) % N_BANKS;
end;

function needs_page(s : slice_t) : boolean;
begin
  if !st[s].open then return true; end;
  return st[s].fill = HITS_PER_PAGE;
end;

procedure pop_pipe(p : port_t);
begin
  for j : 0 .. PIPE_DEPTH - 1 do
    if j + 1 < pipe[p].n then pipe[p].e[j] := pipe[p].e[j + 1]; end;
  end;
  undefine pipe[p].e[pipe[p].n - 1];
  pipe[p].n := pipe[p].n - 1;
end;

-- write the hit at the head of port p at the tail of its slice
procedure place(p : port_t);
var s : slice_t; b : bank_t;
begin
  assert pst = P_SPILL | pst = P_FLUSH "hit in flight outside SPILL/FLUSH";
  s := pipe[p].e[0].s;
  b := (st[s].fill / 2) % N_BANKS;
  assert isundefined(bwr[b].c) "bank write stage busy";
  bwr[b].g := st[s].tail;
  bwr[b].w := st[s].fill / 2;
  bwr[b].h := st[s].fill % 2;
  bwr[b].c := cell_of(pipe[p].e[0].m);
  st[s].fill := st[s].fill + 1;
  st[s].cnt := st[s].cnt + 1;
  set_mark(pipe[p].e[0].m, MS_MEM);
  pop_pipe(p);
end;

-- the allocator waits while the bank's write stage is busy
ruleset p : port_t do
  rule "allocator places a hit in the open page"
    pipe[p].n > 0 & !needs_page(pipe[p].e[0].s)
    & isundefined(bwr[next_bank(pipe[p].e[0].s)].c) ==>
  begin
    place(p);
  end;

  rule "allocator discards a hit: page full, no free page"
    pipe[p].n > 0 & needs_page(pipe[p].e[0].s) & free_count() = 0 ==>
  begin
    assert pst = P_SPILL | pst = P_FLUSH "hit in flight outside SPILL/FLUSH";
    ovf[p] := ovf[p] + 1;
    set_mark(pipe[p].e[0].m, MS_OVF);
    pop_pipe(p);
  end;
end;

ruleset p : port_t; g : page_t do
  rule "allocator starts a new page"
    pipe[p].n > 0 & needs_page(pipe[p].e[0].s) & free[g]
    & isundefined(bwr[0].c) ==>
  var s : slice_t;
  begin
    s := pipe[p].e[0].s;
    free[g] := false;
    if st[s].open then nxt[st[s].tail] := g; else st[s].head := g; end;
    st[s].open := true;
    st[s].tail := g;
    st[s].fill := 0;
    place(p);
  end;
end;

rule "partition raises flush_done"
  pst = P_FLUSH & pipe_total() = 0
  & forall b : bank_t do isundefined(bwr[b].c) end ==>
begin
  pst := P_DRAIN;
  send_p2a(FLUSH_DONE);
end;

---------------------------------------------------------------------------
-- banks

ruleset b : bank_t do
  rule "bank writes"
    !isundefined(bwr[b].c) ==>
  begin
    if pst = P_DRAIN then error "bank write during the drain"; end;
    assert bwr[b].w % N_BANKS = b "write to the wrong bank";
    assert isundefined(mem[bwr[b].g][bwr[b].w][bwr[b].h]) "cell written twice";
    mem[bwr[b].g][bwr[b].w][bwr[b].h] := bwr[b].c;
    undefine bwr[b];
  end;
end;

---------------------------------------------------------------------------
-- drain reader

rule "reader receives"
  a2p.n > 0 ==>
var s : slice_t;
begin
  switch a2p.e[0].k
  case RD_SLICE:
    if rst != R_IDLE then error "RD_SLICE to a busy reader"; end;
    if pst != P_DRAIN then error "RD_SLICE outside the drain"; end;
    s := a2p.e[0].s;
    if st[s].cnt = 0 then error "RD_SLICE for an empty slice"; end;
    rrem := st[s].cnt;
    rst := R_BUSY;
    rg := st[s].head;
    rw := 0;
    pop_a2p();
  case RELEASE:
    if pst != P_DRAIN | rst != R_IDLE then error "RELEASE while not drained"; end;
    -- ghost: every accepted hit drained once or counted as overflow once
    assert pipe_total() = 0 & acc_total() = stored_total() + ovf_total()
      "accepted hit neither stored nor counted";
    assert xtotal = stored_total() "stored hit not drained exactly once";
    assert (mA = MS_MEM) = dA & (mB = MS_MEM) = dB
      "marked hit not drained exactly once";
    assert mA != MS_PIPE & mB != MS_PIPE "marked hit still in flight";
    clear_partition();
    pst := P_IDLE;
    send_p2a(REL_DONE);
    pop_a2p();
  end;
end;

rule "reader reads a word"
  rst = R_BUSY & !rout & rbn = 0 & rrem > 0 ==>
begin
  -- read request and SRAM read in one step: the bank of word rw serves only
  -- the drain reader during the drain
  if pst != P_DRAIN then error "bank read outside the drain"; end;
  rsp := mem[rg][rw];
  rsp_v := true;
  rout := true;
end;

rule "reader receives read data"
  rsp_v ==>
var k : 0 .. 2;
begin
  if !rout then error "read data without a read"; end;
  rout := false;
  if rst != R_BUSY then
    error "read data in an idle reader";
  else
    if rrem >= 2 then k := 2; else k := 1; end;
    for h : half_t do
      if h < k then
        assert !isundefined(rsp[h]) "drain reads a cell not written";
        rbuf[h] := rsp[h];
      end;
    end;
    rbn := k;
    rrem := rrem - k;
    if rw = N_WORDS - 1 then
      rw := 0;
      if rrem > 0 then
        assert !isundefined(nxt[rg]) "chain broken before the count";
        rg := nxt[rg];
      end;
    else
      rw := rw + 1;
    end;
  end;
  undefine rsp;
  rsp_v := false;
end;

-- the arbiter takes the reader's words (drain_ready) into the link FIFO, or
-- drops them after a link reset in mid partition stream
rule "reader hands a hit to the arbiter"
  rst = R_BUSY & rbn > 0 & ((ast = A_BODY & lf_room()) | ast = A_DROP) ==>
begin
  if ast = A_BODY then
    lf.e[lf.n].c := rbuf[0];
    lf_push(W_HIT);
  end;
  if rbn = 2 then rbuf[0] := rbuf[1]; end;
  undefine rbuf[rbn - 1];
  rbn := rbn - 1;
  if rbn = 0 & rrem = 0 then
    rst := R_IDLE;
    undefine rg; undefine rw; undefine rbuf;
    send_p2a(SLICE_DONE);
  end;
end;

---------------------------------------------------------------------------
-- drain arbiter


rule "arbiter receives"
  p2a.n > 0 ==>
begin
  switch p2a.e[0]
  case FLUSH_DONE:
    if ast != A_IDLE then error "FLUSH_DONE during the drain"; end;
    assert pst = P_DRAIN "FLUSH_DONE from a partition not flushed";
    cur := 0; acked := 0;
    ast := A_HDR;
  case SLICE_DONE:
    if ast = A_BODY then
      ast := A_CRC;
    elsif ast = A_DROP then
      ast := A_LRST;
    else
      error "SLICE_DONE not expected";
    end;
  case REL_DONE:
    if ast != A_REL then error "REL_DONE not expected"; end;
    ast := A_IDLE;
  end;
  pop_p2a();
end;

rule "arbiter sends a header"
  ast = A_HDR & lf_room() & a2p.n < CH_DEPTH ==>
begin
  lf.e[lf.n].s := cur;
  lf.e[lf.n].n := st[cur].cnt;
  lf_push(W_HDR);
  if st[cur].cnt = 0 then
    -- a partition with no hit in the slice is not started
    ast := A_CRC;
  else
    a2p.e[a2p.n].s := cur;
    send_a2p(RD_SLICE);
    ast := A_BODY;
  end;
end;

rule "arbiter sends a CRC"
  ast = A_CRC & lf_room() ==>
begin
  lf_push(W_CRC);
  cur := cur + 1;
  if cur = N_SLICES then ast := A_ACKWAIT; else ast := A_HDR; end;
end;

rule "arbiter releases the partitions"
  ast = A_ACKWAIT & acked = N_SLICES & a2p.n < CH_DEPTH ==>
begin
  send_a2p(RELEASE);
  ast := A_REL;
end;

rule "core sees a frame acknowledge"
  ack_tgl != ack_seen ==>
begin
  ack_seen := ack_tgl;
  if ast = A_IDLE | ast = A_REL then error "acknowledge outside the drain"; end;
  if acked >= cur then error "acknowledge of a frame not sent"; end;
  acked := acked + 1;
end;

rule "arbiter sees the link reset"
  lrst_c & (ast = A_HDR | ast = A_BODY | ast = A_CRC | ast = A_ACKWAIT) ==>
begin
  cover "link reset with an earlier frame unacknowledged" acked < cur;
  if ast = A_BODY then
    -- mid partition stream: the read has no abort input, so the arbiter
    -- takes its remaining words and drops them before it restarts
    ast := A_DROP;
    cover "link reset in mid partition stream" true;
  else
    ast := A_LRST;
    cover "link reset during the drain" true;
  end;
end;

rule "arbiter rewinds after the link reset"
  ast = A_LRST & !lrst_c ==>
begin
  -- restart from the oldest unacknowledged slice
  cur := acked;
  if cur = N_SLICES then ast := A_ACKWAIT; else ast := A_HDR; end;
end;

---------------------------------------------------------------------------
-- link domain

-- A frame takes at least 3 link cycles and frames are at least one cycle
-- apart, so the core (3 cycles per 2 link cycles) samples every acknowledge
-- toggle before the next one: the CRC word waits for the last toggle to be
-- seen.
rule "framer sends a word"
  !lrst_l & lf.n > 0 & (lf.e[0].k != W_CRC | ack_tgl = ack_seen) ==>
var w : lw_t;
begin
  w := lf.e[0];
  for j : 0 .. LF_DEPTH - 2 do
    if j < lf.n - 1 then lf.e[j] := lf.e[j + 1]; end;
  end;
  undefine lf.e[lf.n - 1];
  lf.n := lf.n - 1;
  -- receiver
  switch w.k
  case W_HDR:
    if xst != X_IDLE then error "header inside a frame"; end;
    -- after a link reset a frame completed just before it may come again
    if w.s > xnext then error "frame skipped"; end;
    xst := X_FRAME; xs := w.s; xn := w.n; xk := 0;
  case W_HIT:
    if xst != X_FRAME then error "hit outside a frame"; end;
    if xk >= xn then error "more hits than the header count"; end;
    xk := xk + 1;
    if w.c = C_A then
      assert !xA & sA = xs "hit A twice in a frame or in the wrong slice";
      xA := true;
    elsif w.c = C_B then
      assert !xB & sA = xs "hit B twice in a frame or in the wrong slice";
      assert xA "hit B before hit A of the same port";
      xB := true;
    end;
  case W_CRC:
    if xst != X_FRAME then error "CRC outside a frame"; end;
    if xk != xn then error "fewer hits than the header count"; end;
    -- frame complete; the receiver keeps the last complete frame of a slice
    if xs = xnext then
      assert !(xA & dA) & !(xB & dB) "marked hit in two slices";
      dA := dA | xA; dB := dB | xB;
      xtotal := xtotal + xk;
      xc[xs] := xk;
      xnext := xnext + 1;
    else
      cover "a complete frame sent again after a link reset" true;
      assert xk = xc[xs] "repeated frame with another count";
      assert xA = (dA & sA = xs) & xB = (dB & sA = xs)
        "repeated frame with other hits";
    end;
    rx_cut();
    ack_tgl := !ack_tgl;
  end;
end;

---------------------------------------------------------------------------
-- properties

invariant "page ownership: each page free or in exactly one chain"
  forall g : page_t do owners(g) = 1 end;

invariant "free pages hold no hit"
  forall g : page_t do
    free[g] -> forall w : word_t do forall h : half_t do
      isundefined(mem[g][w][h]) end end
  end;

invariant "every accepted hit in flight, stored or counted as overflow"
  acc_total() = pipe_total() + stored_total() + ovf_total();

invariant "default reserve: never overflow"
  RESERVE >= R_DEFAULT -> ovf_total() = 0;

invariant "ports ready only in SPILL"
  ready() -> pst = P_SPILL & spill_ok;

invariant "a spill that starts outside IDLE is never accepted"
  spill_ok -> pst = P_SPILL;

cover "overflow counted (reserve below default)"
  RESERVE >= R_DEFAULT | ovf_total() > 0;

cover "ports not ready during a spill (memory full)"
  RESERVE = 0 | (spill_ok & !ready());

cover "a frame with two hits"
  xst = X_FRAME & xk = 2;

-- chains of two pages need more hits than the default reserve lets in
cover "drain reader on the second page of a chain"
  RESERVE >= R_DEFAULT
  | (ast = A_BODY & rst = R_BUSY & rg != st[cur].head);

cover "link reset while a chain of two pages is read"
  RESERVE >= R_DEFAULT
  | (ast = A_DROP & lrst_c & st[cur].cnt > HITS_PER_PAGE);

liveness "the drain always completes"
  ast = A_IDLE & pst = P_IDLE;
