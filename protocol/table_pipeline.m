-- ============================================================================
-- table_pipeline.m  Lane sector table pipeline, cycle by cycle
-- ============================================================================

const
  SLOTS:    3;
  SECTORS:  2;
  ROWS:     2;
  BANKS:    4;
  ELEMENTS: 4;

type
  slot_t:    scalarset(SLOTS);
  sector_t:  0..SECTORS-1;
  row_t:     0..ROWS-1;
  bank_t:    0..BANKS-1;
  half_t:    0..1;
  element_t: 0..ELEMENTS-1;
  word_t:    0..7;
  pair_t:    0..2;

  -- four_odd is a 4-byte vector with an odd first index, placed one word late
  size_t: enum { four_odd, eight };

  -- open, sector and banks are undefined while the slot is free
  slot_entry: record
    busy:       boolean;
    open:       boolean;
    sector:     sector_t;
    banks:      array[bank_t] of boolean;
  end;

  -- one 16-bit destination field, undefined until written for this allocation
  field_t: record
    row:  row_t;
    word: array[half_t] of word_t;
  end;
  word_fields: array[bank_t] of field_t;

  write_entry: record
    valid:  boolean;
    slot:   slot_t;
    fields: word_fields;
  end;

  read_entry: record
    valid:  boolean;
    slot:   slot_t;
    sector: sector_t;
    banks:  array[bank_t] of boolean;
  end;

  extract_entry: record
    valid:  boolean;
    sector: sector_t;
    fields: word_fields;
  end;

  -- an element's sector is undefined once its staging bytes are written
  row_entry: record
    used:    boolean;
    size:    size_t;
    sectors: array[element_t] of sector_t;
  end;

var
  table:         array[slot_t] of slot_entry;
  destination:   array[slot_t] of word_fields;
  write_stage:   write_entry;
  read_stage:    read_entry;
  extract_stage: extract_entry;
  rows:          array[row_t] of row_entry;
  expanding:     boolean;
  expand_row:    row_t;
  expand_pair:   pair_t;
  second_only:   boolean;
  output_row:    row_t;

-- ============================================================================
-- Element placement
-- ============================================================================

function pair_count(size: size_t): 2..3;
begin
  if size = four_odd then return 3; else return 2; endif;
end;

-- pairs by staging bank word: (pad,e0) (e1,e2) (e3,pad) and (e0,e1) (e2,e3)
function first_element(size: size_t; pair: pair_t): element_t;
begin
  if size = four_odd then
    if pair = 0 then return 0; elsif pair = 1 then return 1; else return 3; endif;
  else
    return 2 * pair;
  endif;
end;

function has_second(size: size_t; pair: pair_t): boolean;
begin
  return size = eight | pair = 1;
end;

function bank_of(size: size_t; e: element_t): bank_t;
begin
  if size = four_odd then return (e + 1) / 2; else return e; endif;
end;

function half_of(size: size_t; e: element_t): half_t;
begin
  return (e + 1) % 2;
end;

-- staging half word to element, or ELEMENTS for a pad
function element_at(size: size_t; b: bank_t; h: half_t): 0..ELEMENTS;
var
  position: 0..2*BANKS;
begin
  if size = eight then return b; endif;
  position := 2 * b + h;
  if position = 0 | position > ELEMENTS then return ELEMENTS; endif;
  return position - 1;
end;

-- Each element half reads a fixed sector word. The table's control depends
-- only on the sector and the bank, and a fixed word still shows a field that
-- lands on another element.
function word_of(size: size_t; e: element_t; h: half_t): word_t;
begin
  if size = eight then return 2 * e + h; else return e; endif;
end;

-- ============================================================================
-- Match stage helpers
-- ============================================================================

function open_now(s: slot_t; retiring: boolean; r: slot_t): boolean;
begin
  return table[s].busy & table[s].open & !(retiring & s = r);
end;

function pending_element(): element_t;
var
  size: size_t;
begin
  size := rows[expand_row].size;
  if second_only then
    return first_element(size, expand_pair) + 1;
  endif;
  return first_element(size, expand_pair);
end;

function joins(e: element_t; retiring: boolean; r: slot_t): boolean;
var
  size: size_t;
begin
  size := rows[expand_row].size;
  return exists s: slot_t do
    open_now(s, retiring, r) &
    table[s].sector = rows[expand_row].sectors[e] &
    !table[s].banks[bank_of(size, e)]
  endexists;
end;

function needs_slot(retiring: boolean; r: slot_t): boolean;
begin
  return expanding & !joins(pending_element(), retiring, r);
end;

function any_free(): boolean;
begin
  return exists s: slot_t do !table[s].busy endexists;
end;

procedure set_field(var fields: word_fields; e: element_t);
var
  size: size_t;
  b:    bank_t;
begin
  size := rows[expand_row].size;
  b := bank_of(size, e);
  fields[b].row := expand_row;
  if size = eight then
    fields[b].word[0] := word_of(size, e, 0);
    fields[b].word[1] := word_of(size, e, 1);
  else
    fields[b].word[half_of(size, e)] := word_of(size, e, 0);
  endif;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- A step first applies the destination RAM operations launched in the cycle
-- before, at the edge that ends it, and then computes the match of this cycle.
procedure clock(retiring: boolean; r: slot_t; fresh: slot_t);
var
  size:       size_t;
  a:          element_t;
  b:          element_t;
  with_b:     boolean;
  target:     slot_t;
  allocate:   boolean;
  e:          0..ELEMENTS;
  done:       boolean;
  next_write: write_entry;
  next_read:  read_entry;
begin
  -- staging write
  if extract_stage.valid then
    for bank: bank_t do
      if !isundefined(extract_stage.fields[bank].row) then
        alias f: extract_stage.fields[bank]; row: rows[extract_stage.fields[bank].row] do
          assert row.used "staging write to an idle row";
          for h: half_t do
            if !isundefined(f.word[h]) then
              e := element_at(row.size, bank, h);
              assert e < ELEMENTS "staging write to a pad";
              assert !isundefined(row.sectors[e]) "staging word written twice";
              assert row.sectors[e] = extract_stage.sector "staging word takes another sector";
              assert f.word[h] = word_of(row.size, e, h) "staging word takes another sector word";
            endif;
          endfor;
          for h: half_t do
            if !isundefined(f.word[h]) then
              undefine row.sectors[element_at(row.size, bank, h)];
            endif;
          endfor;
        endalias;
      endif;
    endfor;
  endif;
  undefine extract_stage;
  extract_stage.valid := false;

  -- streamer
  if rows[output_row].used &
     forall k: element_t do isundefined(rows[output_row].sectors[k]) endforall then
    rows[output_row].used := false;
    undefine rows[output_row].size;
    output_row := (output_row + 1) % ROWS;
  endif;

  -- destination read at the edge ending the retire cycle
  if read_stage.valid then
    assert !(write_stage.valid & write_stage.slot = read_stage.slot)
      "destination word read and written in one cycle";
    extract_stage.valid := true;
    extract_stage.sector := read_stage.sector;
    for bank: bank_t do
      assert read_stage.banks[bank] = !isundefined(destination[read_stage.slot][bank].row)
        "destination word does not match the bank mask";
      if read_stage.banks[bank] then
        extract_stage.fields[bank] := destination[read_stage.slot][bank];
      endif;
    endfor;
    undefine destination[read_stage.slot];
  endif;

  -- destination write at the edge ending the match cycle
  if write_stage.valid then
    for bank: bank_t do
      if !isundefined(write_stage.fields[bank].row) then
        assert isundefined(destination[write_stage.slot][bank].row) "bank of a slot written twice";
        destination[write_stage.slot][bank] := write_stage.fields[bank];
      endif;
    endfor;
  endif;

  -- retire
  undefine next_read;
  next_read.valid := false;
  if retiring then
    assert table[r].busy "return for a free slot";
    cover "retire of a slot joined in the cycle before" write_stage.valid & write_stage.slot = r;
    next_read.valid := true;
    next_read.slot := r;
    next_read.sector := table[r].sector;
    next_read.banks := table[r].banks;
  endif;

  -- match
  undefine next_write;
  next_write.valid := false;
  if expanding then
    size := rows[expand_row].size;
    a := pending_element();
    with_b := false;
    allocate := !joins(a, retiring, r);
    if allocate then
      target := fresh;
    else
      for s: slot_t do
        if open_now(s, retiring, r) &
           table[s].sector = rows[expand_row].sectors[a] &
           !table[s].banks[bank_of(size, a)] then
          target := s;
        endif;
      endfor;
    endif;

    if !second_only & has_second(size, expand_pair) then
      b := a + 1;
      with_b := rows[expand_row].sectors[b] = rows[expand_row].sectors[a] &
                (allocate | !table[target].banks[bank_of(size, b)]);
    endif;

    cover "request meets the retire of its sector"
      retiring & table[r].open & table[r].sector = rows[expand_row].sectors[a];

    if !allocate | !table[fresh].busy then
      if allocate then
        cover "slot taken in the cycle after its retire" read_stage.valid & read_stage.slot = fresh;
        for s: slot_t do
          if open_now(s, retiring, r) & table[s].sector = rows[expand_row].sectors[a] then
            cover "bank conflict closes a slot" true;
            table[s].open := false;
          endif;
        endfor;
        table[target].busy := true;
        table[target].open := true;
        table[target].sector := rows[expand_row].sectors[a];
        for bank: bank_t do
          table[target].banks[bank] := false;
        endfor;
      endif;

      assert !table[target].banks[bank_of(size, a)] "element joins a used bank";
      table[target].banks[bank_of(size, a)] := true;
      next_write.valid := true;
      next_write.slot := target;
      set_field(next_write.fields, a);
      if with_b then
        table[target].banks[bank_of(size, b)] := true;
        set_field(next_write.fields, b);
      endif;

      -- a pair split over two slots takes a second cycle for the write port
      done := second_only | !has_second(size, expand_pair) | with_b;
      cover "pair split over two slots" !done;
      if done then
        second_only := false;
        if expand_pair = pair_count(size) - 1 then
          expanding := false;
          undefine expand_pair;
          undefine second_only;
          expand_row := (expand_row + 1) % ROWS;
        else
          expand_pair := expand_pair + 1;
        endif;
      else
        second_only := true;
      endif;
    endif;
  endif;

  -- the slot retires after the match has read it
  if retiring then
    table[r].busy := false;
    undefine table[r].open;
    undefine table[r].sector;
    undefine table[r].banks;
  endif;

  write_stage := next_write;
  read_stage := next_read;
end;

-- ============================================================================
-- Rules
-- ============================================================================

-- fresh is the slot taken if an allocation is needed and one is free
ruleset fresh: slot_t do

  rule "cycle"
    !needs_slot(false, fresh) | !table[fresh].busy | !any_free()
  ==>
  begin
    clock(false, fresh, fresh);
  end;

  ruleset r: slot_t do
    rule "cycle with return"
      table[r].busy &
      (!needs_slot(true, r) | !table[fresh].busy | !any_free())
    ==>
    begin
      clock(true, r, fresh);
    end;
  end;

end;

ruleset size: size_t; s0: sector_t; s1: sector_t; s2: sector_t; s3: sector_t do
  rule "vector enters expansion"
    !expanding & !rows[expand_row].used
  ==>
  begin
    rows[expand_row].used := true;
    rows[expand_row].size := size;
    rows[expand_row].sectors[0] := s0;
    rows[expand_row].sectors[1] := s1;
    rows[expand_row].sectors[2] := s2;
    rows[expand_row].sectors[3] := s3;
    expanding := true;
    expand_pair := 0;
    second_only := false;
  end;
end;

startstate
begin
  for s: slot_t do
    undefine table[s];
    table[s].busy := false;
    undefine destination[s];
  endfor;
  undefine write_stage;
  write_stage.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine extract_stage;
  extract_stage.valid := false;
  for r: row_t do
    undefine rows[r];
    rows[r].used := false;
  endfor;
  expanding := false;
  expand_row := 0;
  undefine expand_pair;
  undefine second_only;
  output_row := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one open slot per sector"
  forall s: slot_t do
    forall t: slot_t do
      (s != t & table[s].busy & table[t].busy & table[s].open & table[t].open)
      -> table[s].sector != table[t].sector
    endforall
  endforall;

ruleset r: row_t do
  liveness "row completes and leaves"
    !rows[r].used;
end;
