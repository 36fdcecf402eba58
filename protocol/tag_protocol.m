-- ============================================================================
-- tag_protocol.m  Sector table tags between one lane and the chiplet
-- ============================================================================

const
  SLOTS:    2;
  SECTORS:  2;
  ELEMENTS: 2;
  CHANNEL:  3;

type
  slot_t:    scalarset(SLOTS);
  sector_t:  0..SECTORS-1;
  element_t: 0..ELEMENTS-1;
  count_t:   0..CHANNEL;

  slot_state: enum { free, queued, sent, retrying };

  -- open and sector are undefined while the slot is free
  slot_entry: record
    state:      slot_state;
    open:       boolean;
    sector:     sector_t;
    generation: boolean;
  end;

  -- Generation of the slot's last allocation, kept through a core reset.
  -- It only states the chiplet latency bound and is not in the design.
  last_allocation: array[slot_t] of boolean;

  -- slot and generation are defined while waiting, data once written
  element_state: enum { empty, waiting, written };
  element_entry: record
    state:      element_state;
    sector:     sector_t;
    slot:       slot_t;
    generation: boolean;
    data:       sector_t;
  end;

  -- chiplet holds a count of each message, so its order carries no state
  message_count: array[slot_t] of array[boolean] of array[sector_t] of count_t;

var
  table:          array[slot_t] of slot_entry;
  elements:       array[element_t] of element_entry;
  expand_pointer: element_t;
  output_pointer: element_t;
  chiplet:        message_count;
  draining:       boolean;
  resets_left:    0..1;
  latency_bound:  last_allocation;

-- ============================================================================
-- Helpers
-- ============================================================================

function chiplet_total(): 0..CHANNEL*SLOTS*2*SECTORS;
var
  n: 0..CHANNEL*SLOTS*2*SECTORS;
begin
  n := 0;
  for s: slot_t do
    for g: boolean do
      for a: sector_t do
        n := n + chiplet[s][g][a];
      endfor;
    endfor;
  endfor;
  return n;
end;

function in_flight(s: slot_t; g: boolean): boolean;
begin
  return exists a: sector_t do chiplet[s][g][a] > 0 endexists;
end;

function only_last_in_flight(s: slot_t): boolean;
begin
  return isundefined(latency_bound[s]) | !in_flight(s, !latency_bound[s]);
end;

function retry_pending(): boolean;
begin
  return exists s: slot_t do table[s].state = retrying endexists;
end;

procedure free_slot(s: slot_t);
begin
  table[s].state := free;
  undefine table[s].open;
  undefine table[s].sector;
end;

procedure clear_element(e: element_t);
begin
  elements[e].state := empty;
  undefine elements[e].sector;
  undefine elements[e].slot;
  undefine elements[e].generation;
  undefine elements[e].data;
end;

procedure advance_expand();
begin
  if expand_pointer = ELEMENTS-1 then
    expand_pointer := 0;
  else
    expand_pointer := expand_pointer + 1;
  endif;
end;

-- ============================================================================
-- Lane receive
-- ============================================================================

procedure take_return(s: slot_t; g: boolean; a: sector_t);
begin
  if draining then
    cover "return dropped in drain" true;
    return;
  endif;

  -- stale or repeated tag
  if table[s].state = free | table[s].generation != g then
    cover "stale return dropped" true;
    return;
  endif;

  assert table[s].state != queued "return before its request was sent";

  -- a repeated data return also clears a pending re-request
  cover "data return while retry pending" table[s].state = retrying;
  assert a = table[s].sector "return carries another sector";
  for e: element_t do
    if elements[e].state = waiting & elements[e].slot = s then
      assert elements[e].generation = g "element matched to another generation";
      assert elements[e].sector = a "wrong data for element";
      elements[e].state := written;
      elements[e].data := a;
      undefine elements[e].slot;
      undefine elements[e].generation;
    endif;
  endfor;
  free_slot(s);
end;

procedure take_retry(s: slot_t; g: boolean);
begin
  if draining then
    cover "retry dropped in drain" true;
    return;
  endif;

  if table[s].state = free | table[s].generation != g then
    cover "stale retry dropped" true;
    return;
  endif;

  assert table[s].state != queued "retry before its request was sent";

  cover "repeated retry" table[s].state = retrying;
  table[s].state := retrying;
end;

-- ============================================================================
-- Lane expansion and issue
-- ============================================================================

ruleset a: sector_t; s: slot_t do

  rule "element joins open slot"
    !draining &
    elements[expand_pointer].state = empty &
    table[s].state != free &
    table[s].open &
    table[s].sector = a
  ==>
  begin
    elements[expand_pointer].state := waiting;
    elements[expand_pointer].sector := a;
    elements[expand_pointer].slot := s;
    elements[expand_pointer].generation := table[s].generation;
    advance_expand();
  end;

  -- The chiplet answers every tag before its slot is taken twice more, which
  -- holds while every chiplet latency is below one slot lifetime.
  rule "element allocates slot"
    !draining &
    elements[expand_pointer].state = empty &
    table[s].state = free &
    only_last_in_flight(s)
  ==>
  begin
    -- a bank conflict closes the open slot of the sector
    for t: slot_t do
      if table[t].state != free & table[t].open & table[t].sector = a then
        table[t].open := false;
      endif;
    endfor;

    table[s].state := queued;
    table[s].open := true;
    table[s].sector := a;
    table[s].generation := !table[s].generation;
    latency_bound[s] := table[s].generation;

    elements[expand_pointer].state := waiting;
    elements[expand_pointer].sector := a;
    elements[expand_pointer].slot := s;
    elements[expand_pointer].generation := table[s].generation;
    advance_expand();
  end;

end;

ruleset s: slot_t do

  -- re-requests leave ahead of new requests
  rule "lane sends request"
    !draining &
    (table[s].state = retrying | (table[s].state = queued & !retry_pending())) &
    chiplet_total() < CHANNEL
  ==>
  begin
    cover "re-request sent" table[s].state = retrying;
    chiplet[s][table[s].generation][table[s].sector] :=
      chiplet[s][table[s].generation][table[s].sector] + 1;
    table[s].state := sent;
  end;

end;

-- ============================================================================
-- Chiplet and select stage
-- ============================================================================

ruleset s: slot_t; g: boolean; a: sector_t do

  rule "chiplet returns sector"
    chiplet[s][g][a] > 0
  ==>
  begin
    chiplet[s][g][a] := chiplet[s][g][a] - 1;
    take_return(s, g, a);
  end;

  rule "select stage turns return into retry"
    chiplet[s][g][a] > 0
  ==>
  begin
    chiplet[s][g][a] := chiplet[s][g][a] - 1;
    take_retry(s, g);
  end;

  -- the request stays in the chiplet, so its tag can come back again
  rule "chiplet repeats sector"
    chiplet[s][g][a] > 0
  ==>
  begin
    take_return(s, g, a);
  end;

  rule "chiplet repeats tag as retry"
    chiplet[s][g][a] > 0
  ==>
  begin
    take_retry(s, g);
  end;

end;

-- ============================================================================
-- Output, reset and drain
-- ============================================================================

rule "element leaves in order"
  elements[output_pointer].state = written
==>
begin
  assert elements[output_pointer].data = elements[output_pointer].sector "staging holds wrong sector";
  clear_element(output_pointer);
  if output_pointer = ELEMENTS-1 then
    output_pointer := 0;
  else
    output_pointer := output_pointer + 1;
  endif;
end;

-- The chiplet keeps its messages across a core reset.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for s: slot_t do
    free_slot(s);
    table[s].generation := false;
  endfor;
  for e: element_t do
    clear_element(e);
  endfor;
  expand_pointer := 0;
  output_pointer := 0;
  draining := true;
end;

-- The drain is taken to outlast every return still in the chiplet.
rule "drain ends"
  draining & chiplet_total() = 0
==>
begin
  draining := false;
end;

startstate
begin
  for s: slot_t do
    free_slot(s);
    table[s].generation := false;
    undefine latency_bound[s];
    for g: boolean do
      for a: sector_t do
        chiplet[s][g][a] := 0;
      endfor;
    endfor;
  endfor;
  for e: element_t do
    clear_element(e);
  endfor;
  expand_pointer := 0;
  output_pointer := 0;
  draining := false;
  resets_left := 1;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one open slot per sector"
  forall s: slot_t do
    forall t: slot_t do
      (s != t & table[s].state != free & table[t].state != free &
       table[s].open & table[t].open)
      -> table[s].sector != table[t].sector
    endforall
  endforall;

invariant "waiting element owns a live slot"
  forall e: element_t do
    elements[e].state = waiting ->
      (table[elements[e].slot].state != free &
       table[elements[e].slot].generation = elements[e].generation &
       table[elements[e].slot].sector = elements[e].sector)
  endforall;

invariant "queued slot has no message in flight"
  forall s: slot_t do
    table[s].state = queued -> !in_flight(s, table[s].generation)
  endforall;

ruleset e: element_t do
  liveness "element is answered"
    elements[e].state != waiting;
end;
