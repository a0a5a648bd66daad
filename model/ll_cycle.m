-- =============================================================================
-- ll_cycle.m    Ordering table and shared-pool counter, cycle model
-- =============================================================================

-- HOT_BYPASS leaves an entry released in the compare cycle out of the
-- match. HOT_CHECKS selects the two wait-pointer invariants, so that the
-- run without the bypass can also show the deadlock as a liveness failure.

const
  HOT_DEPTH  : 3;
  HOT_ADDRS  : 2;
  HOT_BYPASS : true;
  HOT_CHECKS : true;

  VNA_ALLOC  : 4;

type
  slot_t  : 0..HOT_DEPTH-1;
  addr_t  : 0..HOT_ADDRS-1;
  vn_t    : enum { VN0, VN1, VNA };
  ahead_t : 0..HOT_DEPTH-1;

  entry_t : record
    valid   : boolean;
    addr    : addr_t;
    vn      : vn_t;
    wait    : boolean;
    wait_on : slot_t;
    older   : array [slot_t] of boolean;
    ahead   : ahead_t;         -- checker only: older entries of the address
  end;

  crd_t   : 0..VNA_ALLOC;
  req_t   : enum { REQ_NONE, REQ_HDR, REQ_HDR_PAIR, REQ_DATA, REQ_DATA_PAIR };

-- =============================================================================
-- State
-- =============================================================================

var
  hot       : array [slot_t] of entry_t;
  hot_rr    : vn_t;

  -- shared-pool counter and its flags
  vna_count : crd_t;
  vna_ge1   : boolean;
  vna_ge2   : boolean;
  vna_ge3   : boolean;
  vna_delta : crd_t;

  -- credits outside the counter: receiver entries and returns in flight
  rx_held   : crd_t;
  rx_return : crd_t;

-- =============================================================================
-- Ordering table
-- =============================================================================

procedure clear_entry(i : slot_t);
begin
  hot[i].valid := false;
  undefine hot[i].addr;
  undefine hot[i].vn;
  hot[i].wait := false;
  undefine hot[i].wait_on;
  for j : slot_t do
    hot[i].older[j] := false;
  end;
  undefine hot[i].ahead;
end;

function next_vn(v : vn_t) : vn_t;
begin
  switch v
    case VN0: return VN1;
    case VN1: return VNA;
  else
    return VN0;
  end;
end;

-- oldest ready entry of one vn, or -1
function oldest_ready(v : vn_t) : -1..HOT_DEPTH-1;
var
  pick : -1..HOT_DEPTH-1;
begin
  pick := -1;
  for i : slot_t do
    if hot[i].valid & !hot[i].wait & hot[i].vn = v then
      if pick = -1 then
        pick := i;
      elsif hot[pick].older[i] then
        pick := i;
      end;
    end;
  end;
  return pick;
end;

-- One core cycle of the table. The release choice and the insertion
-- compare both read the registered entries; the released entry is
-- masked out of the compare when the bypass is on.
procedure hot_cycle(insert : boolean; a : addr_t; v : vn_t; egress_ready : boolean);
var
  release : -1..HOT_DEPTH-1;
  grant   : vn_t;
  free    : -1..HOT_DEPTH-1;
  match   : -1..HOT_DEPTH-1;
  count   : 0..HOT_DEPTH;
  cand    : -1..HOT_DEPTH-1;
  search  : vn_t;
begin

  -- release select, round robin over vn then oldest
  release := -1;
  if egress_ready then
    search := hot_rr;
    for k : 0..2 do
      search := next_vn(search);
      if release = -1 then
        cand := oldest_ready(search);
        if cand != -1 then
          cover "release passes over an empty vn" k > 0;
          release := cand;
          grant := search;
        end;
      end;
    end;
  end;

  -- insertion compare against the youngest match
  free := -1;
  match := -1;
  if insert then
    for i : slot_t do
      if free = -1 & !hot[i].valid then
        free := i;
      end;
    end;
    if free != -1 then
      for i : slot_t do
        if hot[i].valid & hot[i].addr = a & (!HOT_BYPASS | i != release) then
          if match = -1 then
            match := i;
          elsif hot[i].older[match] then
            match := i;
          end;
        end;
      end;
    end;
  end;

  cover "arrival meets its predecessor's release"
    !HOT_BYPASS | (free != -1 & release != -1 & hot[release].addr = a);
  cover "arrival waits on a present entry" match != -1;

  -- release: clear waits on it, leave the table
  if release != -1 then
    assert hot[release].ahead = 0 "HOM released ahead of an older message to its address";
    for i : slot_t do
      if i != release & hot[i].valid then
        if hot[i].addr = hot[release].addr then
          hot[i].ahead := hot[i].ahead - 1;
        end;
        if hot[i].wait & hot[i].wait_on = release then
          hot[i].wait := false;
          undefine hot[i].wait_on;
        end;
        hot[i].older[release] := false;
      end;
    end;
    clear_entry(release);
    hot_rr := grant;
  end;

  -- insertion write
  if free != -1 then
    count := 0;
    for i : slot_t do
      if hot[i].valid & hot[i].addr = a then
        count := count + 1;
      end;
    end;
    hot[free].valid := true;
    hot[free].addr := a;
    hot[free].vn := v;
    for i : slot_t do
      hot[free].older[i] := hot[i].valid & i != free;
    end;
    hot[free].ahead := count;
    if match != -1 then
      hot[free].wait := true;
      hot[free].wait_on := match;
    end;
  end;
end;

-- =============================================================================
-- Shared-pool counter
-- =============================================================================

-- One core cycle of the counter. The arbiter sees only the registered
-- flags; the count takes the grant and the returned delta together.
procedure vna_cycle(request : req_t; frees : crd_t; arrive : crd_t);
var
  cost : 0..3;
begin
  assert vna_ge1 = (vna_count >= 1) "VNA flag 1 disagrees with the count";
  assert vna_ge2 = (vna_count >= 2) "VNA flag 2 disagrees with the count";
  assert vna_ge3 = (vna_count >= 3) "VNA flag 3 disagrees with the count";

  -- grant from flags
  cost := 0;
  switch request
    case REQ_HDR, REQ_HDR_PAIR:
      if vna_ge1 then cost := 1; end;
    case REQ_DATA:
      if vna_ge2 then cost := 2; end;
    case REQ_DATA_PAIR:
      if vna_ge3 then
        cost := 3;
      elsif vna_ge2 then
        cost := 2;
      end;
  else
  end;
  assert cost <= vna_count "VNA grant exceeds the count";
  cover "VNA pair granted" cost = 3;
  cover "data pair reduced to one header" request = REQ_DATA_PAIR & cost = 2;
  cover "grant and returned delta in one cycle" cost > 0 & vna_delta > 0;

  -- counter update
  assert vna_count - cost + vna_delta <= VNA_ALLOC "VNA count above the allocation";
  vna_count := vna_count - cost + vna_delta;
  vna_ge1 := vna_count >= 1;
  vna_ge2 := vna_count >= 2;
  vna_ge3 := vna_count >= 3;

  -- returns summed into the delta register
  vna_delta := arrive;
  rx_return := rx_return - arrive + frees;
  rx_held := rx_held - frees + cost;
end;

-- =============================================================================
-- Rules
-- =============================================================================

startstate
begin
  for i : slot_t do
    clear_entry(i);
  end;
  hot_rr := VNA;

  vna_count := VNA_ALLOC;
  vna_ge1 := true;
  vna_ge2 := VNA_ALLOC >= 2;
  vna_ge3 := VNA_ALLOC >= 3;
  vna_delta := 0;
  rx_held := 0;
  rx_return := 0;
end;

ruleset a : addr_t; v : vn_t; egress_ready : boolean do
  rule "table cycle, HOM arrives"
    true
  ==>
  begin
    hot_cycle(true, a, v, egress_ready);
  end;
end;

ruleset egress_ready : boolean do
  rule "table cycle, no arrival"
    true
  ==>
  begin
    hot_cycle(false, 0, VN0, egress_ready);
  end;
end;

ruleset request : req_t; frees : crd_t; arrive : crd_t do
  rule "counter cycle"
    frees <= rx_held & arrive <= rx_return
  ==>
  begin
    vna_cycle(request, frees, arrive);
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "entry waits on a present, older entry of its address"
  HOT_CHECKS ->
  forall i : slot_t do
    (hot[i].valid & hot[i].wait) ->
      (hot[hot[i].wait_on].valid &
       hot[hot[i].wait_on].addr = hot[i].addr &
       hot[i].older[hot[i].wait_on])
  end;

invariant "entry waits on the youngest older entry of its address"
  HOT_CHECKS ->
  forall i : slot_t do
    (hot[i].valid & hot[i].wait) ->
      forall k : slot_t do
        !(hot[k].valid & k != i & hot[k].addr = hot[i].addr &
          hot[i].older[k] & hot[k].older[hot[i].wait_on])
      end
  end;

invariant "entry with an older entry of its address waits"
  forall i : slot_t do
    (hot[i].valid & hot[i].ahead > 0) -> hot[i].wait
  end;

invariant "VNA flags agree with the count"
  vna_ge1 = (vna_count >= 1) & vna_ge2 = (vna_count >= 2) & vna_ge3 = (vna_count >= 3);

invariant "VNA credits conserved"
  vna_count + vna_delta + rx_held + rx_return = VNA_ALLOC;

liveness "table drains"
  forall i : slot_t do !hot[i].valid end;

liveness "VNA pool refills"
  vna_count = VNA_ALLOC;

cover "table full" forall i : slot_t do hot[i].valid end;

cover "VNA pool empty" vna_count = 0;
