-- =============================================================================
-- ll_link.m    Link protocol message model, two partners
-- =============================================================================

-- Sizes are reduced together. The TX FIFO is half the sequence space and
-- the two pools together hold as many credits as the TX FIFO has slots, as
-- 128 is half of 256 and 104 + 12 x 2 = 128. A RETRY_ACK is accepted while
-- expected - start < RETRY_WINDOW, one more than the TX FIFO depth.

const
  SEQ_MOD         : 4;
  TXQ_DEPTH       : 2;
  RETRY_WINDOW    : 3;
  POOLS           : 2;
  CRD_VNA         : 1;
  CRD_DED         : 1;
  TOT_MOD         : 4;
  ACK_MAX         : 1;
  CRD_MAX         : 1;
  CHAN_CAP        : 2;

  -- errors, losses, link resets and retrainings per run
  FAULTS          : 2;
  TRAFFIC_B       : false;
  LINK_RESETS     : true;
  RETRAINING      : true;

  -- Alternatives to the protocol rules. Each must-fail run selects one and
  -- shows why it is not used.
  LOSE_UNNUMBERED : false;
  RELEASE_HOLD    : true;
  LONG_RESET      : true;
  DUP_CONTROL     : true;
  INIT_RETRY      : true;

  DRAIN_STEPS     : 120;

type
  side_t    : 0..1;
  seq_t     : 0..SEQ_MOD-1;
  slot_t    : 0..TXQ_DEPTH-1;
  pool_t    : 0..POOLS-1;
  crd_t     : 0..CRD_VNA;
  tot_t     : 0..TOT_MOD-1;
  count_t   : 0..TXQ_DEPTH;
  channel_t : 0..CHAN_CAP;

  link_t    : enum { L_RESET, L_INIT, L_UP };
  rx_t      : enum { RX_NORMAL, RX_DISCARD };
  kind_t    : enum { F_NULL, F_NUM, F_INIT, F_REQ, F_ACK };

  flit_t : record
    kind      : kind_t;
    seq       : seq_t;
    pool      : pool_t;
    ack_count : 0..ACK_MAX;
    crd_pool  : pool_t;
    crd_count : 0..CRD_MAX;
    init_seen : boolean;
    start     : seq_t;
    expected  : seq_t;
    total     : array [pool_t] of tot_t;
  end;

  side_state_t : record
    link_state        : link_t;
    phy_up            : boolean;
    partner_init_seen : boolean;
    init_error        : boolean;

    -- transmitter
    wr_ptr            : seq_t;
    rd_ptr            : seq_t;
    ack_ptr           : seq_t;
    rel_ptr           : seq_t;
    txq               : array [slot_t] of pool_t;
    credits           : array [pool_t] of crd_t;
    rcvd_total        : array [pool_t] of tot_t;
    ack_owed          : boolean;
    ack_start         : seq_t;

    -- receiver
    rx_state          : rx_t;
    expected          : seq_t;
    duplicates        : count_t;
    ack_pending       : count_t;
    req_pending       : boolean;
    rx_used           : array [pool_t] of crd_t;
    crd_pending       : array [pool_t] of crd_t;
    returned_total    : array [pool_t] of tot_t;
  end;

  channel_state_t : record
    count : channel_t;
    flit  : array [0..CHAN_CAP-1] of flit_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

-- channel[x] carries the flits that side x sends to side 1-x.
var
  side    : array [side_t] of side_state_t;
  channel : array [side_t] of channel_state_t;
  faults  : 0..FAULTS;

-- =============================================================================
-- Arithmetic
-- =============================================================================

function alloc(p : pool_t) : crd_t;
begin
  if p = 0 then return CRD_VNA; else return CRD_DED; end;
end;

function dist(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function inc(a : seq_t) : seq_t;
begin
  return (a + 1) % SEQ_MOD;
end;

function least(a : count_t; b : count_t) : count_t;
begin
  if a < b then return a; else return b; end;
end;

function tot_diff(a : tot_t; b : tot_t) : tot_t;
begin
  return (a + TOT_MOD - b) % TOT_MOD;
end;

-- =============================================================================
-- Side state
-- =============================================================================

procedure clear_side(x : side_t);
begin
  side[x].partner_init_seen := false;
  side[x].init_error := false;
  undefine side[x].wr_ptr;
  undefine side[x].rd_ptr;
  undefine side[x].ack_ptr;
  undefine side[x].rel_ptr;
  undefine side[x].txq;
  undefine side[x].credits;
  undefine side[x].rcvd_total;
  side[x].ack_owed := false;
  undefine side[x].ack_start;
  undefine side[x].rx_state;
  undefine side[x].expected;
  undefine side[x].duplicates;
  undefine side[x].ack_pending;
  side[x].req_pending := false;
  undefine side[x].rx_used;
  undefine side[x].crd_pending;
  undefine side[x].returned_total;
end;

-- numbering 0, pools 0, own receive buffer advertised
procedure come_up(x : side_t);
begin
  side[x].link_state := L_UP;
  side[x].partner_init_seen := false;
  side[x].wr_ptr := 0;
  side[x].rd_ptr := 0;
  side[x].ack_ptr := 0;
  side[x].rel_ptr := 0;
  undefine side[x].txq;
  side[x].ack_owed := false;
  undefine side[x].ack_start;
  side[x].expected := 0;
  side[x].duplicates := 0;
  side[x].ack_pending := 0;
  for p : pool_t do
    side[x].credits[p] := 0;
    side[x].rcvd_total[p] := 0;
    side[x].rx_used[p] := 0;
    side[x].crd_pending[p] := alloc(p);
    side[x].returned_total[p] := 0;
  end;
  if side[x].init_error then
    side[x].rx_state := RX_DISCARD;
    side[x].req_pending := true;
  else
    side[x].rx_state := RX_NORMAL;
    side[x].req_pending := false;
  end;
  side[x].init_error := false;
end;

procedure link_reset(x : side_t);
begin
  side[x].link_state := L_RESET;
  clear_side(x);
end;

-- The release pointer follows the acknowledge pointer but never passes the
-- read pointer, because a RETRY_REQ can rewind reads behind acknowledges
-- that arrive after it.
procedure release(x : side_t);
begin
  cover "release waits for the read pointer"
    side[x].rel_ptr != side[x].ack_ptr & side[x].rel_ptr = side[x].rd_ptr;
  while side[x].rel_ptr != side[x].ack_ptr & (!RELEASE_HOLD | side[x].rel_ptr != side[x].rd_ptr) do
    undefine side[x].txq[side[x].rel_ptr % TXQ_DEPTH];
    side[x].rel_ptr := inc(side[x].rel_ptr);
  end;
end;

procedure add_credit(x : side_t; p : pool_t; n : tot_t);
begin
  assert side[x].credits[p] + n <= alloc(p) "credits above the allocation";
  side[x].credits[p] := side[x].credits[p] + n;
end;

-- =============================================================================
-- Channel
-- =============================================================================

procedure push(x : side_t; f : flit_t);
begin
  assert channel[x].count < CHAN_CAP "channel overflow";
  channel[x].flit[channel[x].count] := f;
  channel[x].count := channel[x].count + 1;
end;

procedure pop(x : side_t);
var
  i : channel_t;
begin
  i := 1;
  while i < CHAN_CAP do
    channel[x].flit[i-1] := channel[x].flit[i];
    i := i + 1;
  end;
  undefine channel[x].flit[CHAN_CAP-1];
  channel[x].count := channel[x].count - 1;
end;

-- =============================================================================
-- Receive
-- =============================================================================

procedure act_control(x : side_t; f : flit_t);
begin
  assert dist(side[x].ack_ptr, side[x].rel_ptr) + f.ack_count <= dist(side[x].wr_ptr, side[x].rel_ptr)
    "acknowledge beyond the written flits";
  side[x].ack_ptr := (side[x].ack_ptr + f.ack_count) % SEQ_MOD;
  release(x);
  if f.crd_count > 0 then
    add_credit(x, f.crd_pool, f.crd_count);
    side[x].rcvd_total[f.crd_pool] := (side[x].rcvd_total[f.crd_pool] + f.crd_count) % TOT_MOD;
  end;
end;

-- expected number and credit totals of RETRY_REQ and RETRY_ACK
procedure resync(x : side_t; f : flit_t);
begin
  assert dist(f.expected, side[x].rel_ptr) >= dist(side[x].ack_ptr, side[x].rel_ptr) &
         dist(f.expected, side[x].rel_ptr) <= dist(side[x].wr_ptr, side[x].rel_ptr)
    "expected number outside the acknowledge window";
  side[x].ack_ptr := f.expected;
  release(x);
  for p : pool_t do
    add_credit(x, p, tot_diff(f.total[p], side[x].rcvd_total[p]));
    side[x].rcvd_total[p] := f.total[p];
  end;
end;

procedure accept(x : side_t; f : flit_t);
begin
  assert f.seq = side[x].expected "numbered flit delivered out of order or twice";
  assert side[x].rx_used[f.pool] < alloc(f.pool) "receive buffer overflow";
  side[x].rx_used[f.pool] := side[x].rx_used[f.pool] + 1;
  side[x].expected := inc(side[x].expected);
  side[x].ack_pending := side[x].ack_pending + 1;
  act_control(x, f);
end;

procedure receive_up(x : side_t; f : flit_t);
var
  d : seq_t;
begin
  switch f.kind
    case F_NUM:
      if side[x].rx_state = RX_NORMAL then
        if side[x].duplicates > 0 then
          cover "duplicate dropped after a repeated replay" true;
          side[x].duplicates := side[x].duplicates - 1;
          if DUP_CONTROL then
            act_control(x, f);
          end;
        else
          accept(x, f);
        end;
      end;

    case F_NULL:
      if side[x].rx_state = RX_NORMAL then
        act_control(x, f);
      end;

    case F_REQ:
      cover "RETRY_REQ rewinds the read pointer" f.expected != side[x].rd_ptr;
      resync(x, f);
      side[x].rd_ptr := f.expected;
      release(x);
      side[x].ack_owed := true;
      side[x].ack_start := f.expected;

    case F_ACK:
      cover "RETRY_ACK received in NORMAL state" side[x].rx_state = RX_NORMAL;
      resync(x, f);
      d := dist(side[x].expected, f.start);
      assert d < RETRY_WINDOW "RETRY_ACK start ahead of the expected number";
      side[x].rx_state := RX_NORMAL;
      side[x].duplicates := d;

    case F_INIT:
      if !f.init_seen then
        link_reset(x);
      end;
  end;
end;

procedure receive_good(x : side_t; f : flit_t);
begin
  switch side[x].link_state
    case L_RESET:

    case L_INIT:
      if f.kind = F_INIT then
        side[x].partner_init_seen := true;
        if f.init_seen then
          come_up(x);
        end;
      elsif side[x].partner_init_seen then
        cover "side comes up on a non-INIT flit" true;
        come_up(x);
        receive_up(x, f);
      end;

    case L_UP:
      receive_up(x, f);
  end;
end;

procedure receive_bad(x : side_t);
begin
  switch side[x].link_state
    case L_UP:
      cover "CRC error while discarding" FAULTS < 2 | side[x].rx_state = RX_DISCARD;
      side[x].rx_state := RX_DISCARD;
      side[x].req_pending := true;

    case L_INIT:
      cover "CRC error after INIT received" side[x].partner_init_seen;
      if INIT_RETRY & side[x].partner_init_seen then
        side[x].init_error := true;
      end;
  else
  end;
end;

procedure do_receive(x : side_t; good : boolean);
var
  f : flit_t;
begin
  f := channel[1-x].flit[0];
  pop(1-x);
  if side[x].phy_up then
    if good then
      receive_good(x, f);
    else
      receive_bad(x);
    end;
  end;
end;

-- =============================================================================
-- Transmit
-- =============================================================================

-- ack and credit return fields of NULL and numbered flits
procedure fill_control(x : side_t; p : pool_t; var f : flit_t);
var
  n : count_t;
begin
  n := least(side[x].ack_pending, ACK_MAX);
  f.ack_count := n;
  side[x].ack_pending := side[x].ack_pending - n;

  n := least(side[x].crd_pending[p], CRD_MAX);
  f.crd_count := n;
  if n > 0 then
    f.crd_pool := p;
    side[x].crd_pending[p] := side[x].crd_pending[p] - n;
    side[x].returned_total[p] := (side[x].returned_total[p] + n) % TOT_MOD;
  end;
end;

function may_send(x : side_t) : boolean;
begin
  return side[x].link_state != L_RESET & side[x].phy_up & channel[x].count < CHAN_CAP;
end;

-- credit return pool: any pool with returns pending, else none
function return_pool_ok(x : side_t; p : pool_t) : boolean;
begin
  return side[x].crd_pending[p] > 0 |
         (p = 0 & forall q : pool_t do side[x].crd_pending[q] = 0 end);
end;

-- An empty NULL stands for idle link cycles; one in flight is enough.
function empty_null(x : side_t) : boolean;
begin
  return !side[x].req_pending & !side[x].ack_owed & side[x].rd_ptr = side[x].wr_ptr &
         side[x].ack_pending = 0 &
         forall q : pool_t do side[x].crd_pending[q] = 0 end;
end;

-- Next flit by priority: INIT, RETRY_REQ, RETRY_ACK, numbered, NULL.
procedure do_send(x : side_t; p : pool_t);
var
  f : flit_t;
begin
  undefine f;
  if side[x].link_state = L_INIT then
    f.kind := F_INIT;
    f.init_seen := side[x].partner_init_seen;
    f.ack_count := 0;
    f.crd_count := 0;
  elsif side[x].req_pending then
    f.kind := F_REQ;
    f.expected := side[x].expected;
    f.total := side[x].returned_total;
    f.ack_count := 0;
    f.crd_count := 0;
    side[x].req_pending := false;
    side[x].ack_pending := 0;
  elsif side[x].ack_owed then
    f.kind := F_ACK;
    f.start := side[x].ack_start;
    f.expected := side[x].expected;
    f.total := side[x].returned_total;
    f.ack_count := 0;
    f.crd_count := 0;
    side[x].ack_owed := false;
    undefine side[x].ack_start;
    side[x].ack_pending := 0;
  elsif side[x].rd_ptr != side[x].wr_ptr then
    f.kind := F_NUM;
    f.seq := side[x].rd_ptr;
    f.pool := side[x].txq[side[x].rd_ptr % TXQ_DEPTH];
    fill_control(x, p, f);
    side[x].rd_ptr := inc(side[x].rd_ptr);
    release(x);
  else
    f.kind := F_NULL;
    fill_control(x, p, f);
  end;
  push(x, f);
end;

-- =============================================================================
-- Core side, timers and link events
-- =============================================================================

function may_write(x : side_t) : boolean;
begin
  return (x = 0 | TRAFFIC_B) & side[x].link_state = L_UP &
         dist(side[x].wr_ptr, side[x].rel_ptr) < TXQ_DEPTH &
         (side[x].credits[0] > 0 | side[x].credits[1] > 0);
end;

-- VNA first, then the dedicated pool
procedure do_write(x : side_t);
var
  p : pool_t;
begin
  if side[x].credits[0] > 0 then p := 0; else p := 1; end;
  side[x].credits[p] := side[x].credits[p] - 1;
  side[x].txq[side[x].wr_ptr % TXQ_DEPTH] := p;
  side[x].wr_ptr := inc(side[x].wr_ptr);
end;

procedure do_free(x : side_t; p : pool_t);
begin
  side[x].rx_used[p] := side[x].rx_used[p] - 1;
  side[x].crd_pending[p] := side[x].crd_pending[p] + 1;
end;

procedure do_reset_end(x : side_t);
begin
  side[x].link_state := L_INIT;
  side[x].partner_init_seen := false;
  side[x].init_error := false;
end;

procedure do_phy_rise(x : side_t);
begin
  side[x].phy_up := true;
  switch side[x].link_state
    case L_UP:
      side[x].rx_state := RX_DISCARD;
      side[x].req_pending := true;
    case L_INIT:
      side[x].partner_init_seen := false;
      side[x].init_error := false;
  else
  end;
end;

-- Retraining flushes the PHY, so the flits in flight are lost.
procedure do_phy_fall();
begin
  for x : side_t do
    side[x].phy_up := false;
    channel[x].count := 0;
    undefine channel[x].flit;
  end;
end;

-- =============================================================================
-- Canonical numbering
-- =============================================================================

-- The protocol compares sequence numbers and credit totals only modulo
-- their space, so each direction is renumbered from the transmitter's
-- release pointer and the received totals. This merges states that differ
-- only by an offset.
procedure renumber();
var
  r    : seq_t;
  t    : tot_t;
  y    : side_t;
  keep : array [slot_t] of pool_t;
  n    : seq_t;
begin
  for x : side_t do
    y := 1 - x;
    if side[x].link_state = L_UP then

      -- sequence numbers of x's transmit direction
      r := side[x].rel_ptr;
      if r != 0 then
        n := dist(side[x].wr_ptr, r);
        undefine keep;
        for i : slot_t do
          if i < n then
            keep[i] := side[x].txq[(i + r) % TXQ_DEPTH];
          end;
        end;
        side[x].txq := keep;
        side[x].wr_ptr := dist(side[x].wr_ptr, r);
        side[x].rd_ptr := dist(side[x].rd_ptr, r);
        side[x].ack_ptr := dist(side[x].ack_ptr, r);
        side[x].rel_ptr := 0;
        if side[x].ack_owed then
          side[x].ack_start := dist(side[x].ack_start, r);
        end;
        if side[y].link_state = L_UP then
          side[y].expected := dist(side[y].expected, r);
        end;
        for i : 0..CHAN_CAP-1 do
          if i < channel[x].count then
            if channel[x].flit[i].kind = F_NUM then
              channel[x].flit[i].seq := dist(channel[x].flit[i].seq, r);
            elsif channel[x].flit[i].kind = F_ACK then
              channel[x].flit[i].start := dist(channel[x].flit[i].start, r);
            end;
          end;
          if i < channel[y].count then
            if channel[y].flit[i].kind = F_REQ | channel[y].flit[i].kind = F_ACK then
              channel[y].flit[i].expected := dist(channel[y].flit[i].expected, r);
            end;
          end;
        end;
      end;

      -- credit totals returned to x
      for p : pool_t do
        t := side[x].rcvd_total[p];
        if t != 0 then
          side[x].rcvd_total[p] := 0;
          if side[y].link_state = L_UP then
            side[y].returned_total[p] := tot_diff(side[y].returned_total[p], t);
          end;
          for i : 0..CHAN_CAP-1 do
            if i < channel[y].count then
              if channel[y].flit[i].kind = F_REQ | channel[y].flit[i].kind = F_ACK then
                channel[y].flit[i].total[p] := tot_diff(channel[y].flit[i].total[p], t);
              end;
            end;
          end;
        end;
      end;

    end;
  end;
end;

-- =============================================================================
-- Drain
-- =============================================================================

-- One round of a fault-free schedule: each direction delivers its oldest
-- flit, each side sends its next flit if it has one, entries are freed, and
-- a retry timer expires only in a round in which nothing else moved.
procedure drain_round(var moved : boolean);
var
  p : pool_t;
begin
  moved := false;

  for x : side_t do
    if !side[x].phy_up then
      do_phy_rise(x);
      moved := true;
    end;
  end;

  for x : side_t do
    if channel[1-x].count > 0 then
      do_receive(x, true);
      moved := true;
    end;
  end;

  for x : side_t do
    if side[x].link_state = L_RESET & channel[0].count = 0 & channel[1].count = 0 then
      do_reset_end(x);
      moved := true;
    end;
  end;

  for x : side_t do
    if may_send(x) then
      if side[x].link_state = L_INIT then
        if side[1-x].link_state != L_RESET then
          do_send(x, 0);
          moved := true;
        end;
      elsif side[x].req_pending | side[x].ack_owed | side[x].rd_ptr != side[x].wr_ptr |
            side[x].ack_pending > 0 | side[x].crd_pending[0] > 0 | side[x].crd_pending[1] > 0 |
            (side[1-x].link_state = L_INIT & side[1-x].partner_init_seen & channel[x].count = 0) then
        if side[x].crd_pending[0] > 0 then p := 0; else p := 1; end;
        do_send(x, p);
        moved := true;
      end;
    end;
  end;

  for x : side_t do
    if side[x].link_state = L_UP then
      for q : pool_t do
        if side[x].rx_used[q] > 0 then
          do_free(x, q);
          moved := true;
        end;
      end;
    end;
  end;

  if !moved then
    for x : side_t do
      if side[x].link_state = L_UP & side[x].rx_state = RX_DISCARD & !side[x].req_pending then
        side[x].req_pending := true;
        moved := true;
      end;
    end;
  end;
end;

function idle() : boolean;
begin
  return channel[0].count = 0 & channel[1].count = 0 &
    forall x : side_t do
      side[x].link_state = L_UP & side[x].phy_up & side[x].rx_state = RX_NORMAL & side[x].duplicates = 0 &
      !side[x].req_pending & !side[x].ack_owed & side[x].ack_pending = 0 &
      side[x].wr_ptr = side[x].rel_ptr & side[x].rd_ptr = side[x].wr_ptr &
      forall p : pool_t do
        side[x].credits[p] = alloc(p) & side[x].rx_used[p] = 0 & side[x].crd_pending[p] = 0
      end
    end;
end;

-- =============================================================================
-- Rules
-- =============================================================================

ruleset x : side_t do

  rule "receive flit"
    channel[1-x].count > 0
  ==>
  begin
    do_receive(x, true);
    renumber();
  end;

  rule "receive flit with CRC error"
    faults < FAULTS & channel[1-x].count > 0
  ==>
  begin
    faults := faults + 1;
    do_receive(x, false);
    renumber();
  end;

  -- The PHY loses no flit silently outside retraining and reset, and the
  -- protocol cannot recover a NULL, RETRY_REQ or RETRY_ACK lost that way.
  -- INIT flits are lost while the partner holds its link in reset.
  rule "channel loses an unnumbered flit"
    faults < FAULTS & channel[1-x].count > 0 &
    (channel[1-x].flit[0].kind = F_INIT |
     (LOSE_UNNUMBERED & channel[1-x].flit[0].kind != F_NUM))
  ==>
  begin
    faults := faults + 1;
    pop(1-x);
  end;

  ruleset p : pool_t do
    rule "send flit"
      may_send(x) &
      ((side[x].link_state = L_INIT & p = 0) |
       (side[x].link_state = L_UP & return_pool_ok(x, p) &
        (!empty_null(x) | channel[x].count = 0)))
    ==>
    begin
      do_send(x, p);
      renumber();
    end;
  end;

  rule "core writes a message"
    may_write(x)
  ==>
  begin
    do_write(x);
    renumber();
  end;

  ruleset p : pool_t do
    rule "core frees a receive entry"
      side[x].link_state = L_UP & side[x].rx_used[p] > 0
    ==>
    begin
      do_free(x, p);
    end;
  end;

  rule "retry timer expires"
    side[x].link_state = L_UP & side[x].rx_state = RX_DISCARD & !side[x].req_pending
  ==>
  begin
    side[x].req_pending := true;
  end;

  rule "link reset"
    LINK_RESETS & faults < FAULTS & side[x].link_state != L_RESET
  ==>
  begin
    faults := faults + 1;
    link_reset(x);
  end;

  -- A link reset lasts longer than a round trip, so it ends only when
  -- neither direction holds a flit sent before it.
  rule "link reset ends"
    side[x].link_state = L_RESET & (!LONG_RESET | (channel[0].count = 0 & channel[1].count = 0))
  ==>
  begin
    do_reset_end(x);
  end;

  rule "phy_link_up rises"
    !side[x].phy_up
  ==>
  begin
    do_phy_rise(x);
  end;

end;

rule "phy_link_up falls"
  RETRAINING & faults < FAULTS & side[0].phy_up & side[1].phy_up
==>
begin
  faults := faults + 1;
  do_phy_fall();
end;

-- Checked where both channels are empty: any other state reaches one of
-- these by delivering its flits without error.
rule "faults stop, link drains"
  channel[0].count = 0 & channel[1].count = 0
==>
var
  saved_side : array [side_t] of side_state_t;
  saved_chan : array [side_t] of channel_state_t;
  moved      : boolean;
  steps      : 0..DRAIN_STEPS;
begin
  saved_side := side;
  saved_chan := channel;
  moved := true;
  steps := 0;
  while moved & steps < DRAIN_STEPS do
    drain_round(moved);
    steps := steps + 1;
  end;
  assert idle() "link does not drain to idle";
  side := saved_side;
  channel := saved_chan;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate
begin
  for x : side_t do
    side[x].link_state := L_INIT;
    side[x].phy_up := true;
    clear_side(x);
    channel[x].count := 0;
    undefine channel[x].flit;
  end;
  faults := 0;
end;

-- =============================================================================
-- Properties
-- =============================================================================

function both_up() : boolean;
begin
  return side[0].link_state = L_UP & side[1].link_state = L_UP;
end;

-- messages of one pool written by x and not yet accepted by the partner
function unaccepted(x : side_t; p : pool_t) : count_t;
var
  n : count_t;
  s : seq_t;
begin
  n := 0;
  s := side[1-x].expected;
  while s != side[x].wr_ptr do
    if side[x].txq[s % TXQ_DEPTH] = p then
      n := n + 1;
    end;
    s := inc(s);
  end;
  return n;
end;

invariant "TX FIFO pointers in order"
  forall x : side_t do
    side[x].link_state = L_UP ->
      (dist(side[x].wr_ptr, side[x].rel_ptr) <= TXQ_DEPTH &
       dist(side[x].ack_ptr, side[x].rel_ptr) <= dist(side[x].wr_ptr, side[x].rel_ptr) &
       dist(side[x].rd_ptr, side[x].rel_ptr) <= dist(side[x].wr_ptr, side[x].rel_ptr))
  end;

invariant "acknowledge pointer never ahead of the accepted flits"
  both_up() ->
    forall x : side_t do
      dist(side[x].ack_ptr, side[x].rel_ptr) <= dist(side[1-x].expected, side[x].rel_ptr) &
      dist(side[1-x].expected, side[x].rel_ptr) <= dist(side[x].wr_ptr, side[x].rel_ptr)
    end;

invariant "credits conserved"
  both_up() ->
    forall x : side_t do
      forall p : pool_t do
        side[x].credits[p] + unaccepted(x, p) + side[1-x].rx_used[p] + side[1-x].crd_pending[p] +
        tot_diff(side[1-x].returned_total[p], side[x].rcvd_total[p]) = alloc(p)
      end
    end;

cover "both receivers discarding"
  FAULTS < 2 | (both_up() & side[0].rx_state = RX_DISCARD & side[1].rx_state = RX_DISCARD);

cover "TX FIFO full of unacknowledged flits"
  side[0].link_state = L_UP & dist(side[0].wr_ptr, side[0].ack_ptr) = TXQ_DEPTH;

cover "both pools in use at the receiver"
  side[1].link_state = L_UP & side[1].rx_used[0] > 0 & side[1].rx_used[1] > 0;

cover "RETRY_REQ in flight both ways"
  FAULTS < 2 |
  (exists i : 0..CHAN_CAP-1 do i < channel[0].count & channel[0].flit[i].kind = F_REQ end &
   exists i : 0..CHAN_CAP-1 do i < channel[1].count & channel[1].flit[i].kind = F_REQ end);

cover "retraining with both sides up"
  !RETRAINING | (both_up() & !side[0].phy_up & !side[1].phy_up);

cover "link reset of one side while the other is up"
  !LINK_RESETS | (side[0].link_state = L_RESET & side[1].link_state = L_UP);

cover "messages in flight both ways"
  !TRAFFIC_B | (both_up() & side[0].wr_ptr != side[0].ack_ptr & side[1].wr_ptr != side[1].ack_ptr);
