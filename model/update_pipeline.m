-- One partition, cycle by cycle, at the smallest size that collides.
--
-- Stage 0 is the partition input register and addresses level 0 (macro 0).
-- Stage 2 addresses the banked level (macros 1 and 2, banks A and B), which
-- stands for levels 1 to 4 and for the two mask macros, since each of them
-- is a pair of which a lookup reads at most one. A macro read at stage s is
-- used at stage s + 1 through a registered overlay hit flag. A slot leaves
-- after stage 3.
--
-- Each macro has two rows, the staged one and one other. Rows are
-- interchangeable, so the staged row is always row 0. A row holds its
-- version modulo 2 and a staging write carries the next version, so the old
-- and the new content of a staged row always differ. Only equality between
-- versions matters, so every row is relabelled to version 0 when a commit is
-- done or the core is reset. Without that the table contents multiply the
-- state count by 64.
--
-- An empty slot stands for no request and for an unchecked request, as
-- neither reads a table. A checked lookup picks its rows freely, which
-- covers every table content. Chunks are not modelled.
--
-- The engine answers done in the cycle after it, the fastest it could.
-- The wait count starts when the marker leaves the last table stage, and
-- the slot that enters WAIT edges later is forced if a staged macro is
-- still unwritten then.
-- One slot is forced per commit at most. A forced slot writes a macro only
-- where that macro's overlay is active, as every other slot does. It can
-- still be in flight when the next commit enters, and must then leave the
-- new commit's macros alone until that marker has reached them.

const
  STAGES: 4;
  WAIT_MAX: 3;
  AGE_LIMIT: WAIT_MAX + 3;

type
  stage_t: 0..STAGES-1;
  macro_t: 0..2;
  bank_t: 1..2;
  row_t: 0..1;
  value_t: 0..1;
  age_t: 0..AGE_LIMIT;
  wait_t: 0..WAIT_MAX;

  slot_t: record
    lookup: boolean;          -- checked request
    forced: boolean;
    marker: boolean;
    fresh: boolean;           -- entered with or behind the open commit
    row0: row_t;
    deep: boolean;            -- walk goes on to the banked level
    bank: bank_t;
    row1: row_t;
    hit: boolean;             -- registered overlay hit
    good: boolean;            -- macro output equals the entry version
    expect: value_t;          -- entry version, kept for an overlay hit
  end;

  staging_t: record
    row: row_t;
    data: value_t;
  end;

  committed_t: record
    valid: boolean;
    row: row_t;
    old: value_t;
    new: value_t;
  end;

var
  stage: array [stage_t] of slot_t;
  memory: array [macro_t] of array [row_t] of value_t;
  staging: array [macro_t] of staging_t;

  engine_wait: boolean;
  engine_staged: array [macro_t] of boolean;

  live: boolean;
  pending: array [macro_t] of boolean;
  overlay: array [macro_t] of boolean;
  passed: boolean;
  age: age_t;
  forcing: boolean;

  committed: array [macro_t] of committed_t;
  last_fresh: boolean;
  wait_limit: wait_t;

-- HELPERS

procedure empty_slot(var slot: slot_t);
begin
  undefine slot;
  slot.lookup := false;
  slot.forced := false;
  slot.marker := false;
end;

procedure relabel();
begin
  for m: macro_t do
    for r: row_t do
      memory[m][r] := 0;
    end;
  end;
end;

procedure close_commit();
begin
  live := false;
  relabel();
  for m: macro_t do
    pending[m] := false;
    overlay[m] := false;
    committed[m].valid := false;
    undefine committed[m].row;
    undefine committed[m].old;
    undefine committed[m].new;
  end;
  undefine passed;
  undefine age;
  undefine forcing;
end;

procedure core_reset();
begin
  for s: stage_t do
    empty_slot(stage[s]);
  end;
  undefine staging;
  engine_wait := false;
  for m: macro_t do
    engine_staged[m] := false;
  end;
  close_commit();
  last_fresh := false;
end;

function expected(m: macro_t; r: row_t; fresh: boolean): value_t;
begin
  if committed[m].valid & committed[m].row = r then
    if fresh then
      return committed[m].new;
    end;
    return committed[m].old;
  end;
  return memory[m][r];
end;

function level_macro(s: stage_t; m: macro_t): boolean;
begin
  if s = 0 then
    return m = 0;
  end;
  return m != 0;
end;

-- Address stage s: read, overlay hit and drain of the level addressed there
procedure address(s: stage_t);
var reading: boolean;
var read_macro: macro_t;
var read_row: row_t;
var hit: boolean;
begin
  alias slot: stage[s] do
    reading := slot.lookup & !slot.forced & (s = 0 | slot.deep);
    read_macro := 0;
    read_row := 0;
    hit := false;
    if reading then
      if s = 2 then
        read_macro := slot.bank;
        read_row := slot.row1;
      else
        read_row := slot.row0;
      end;
      hit := pending[read_macro] & (overlay[read_macro] | slot.marker)
             & staging[read_macro].row = read_row;
      slot.hit := hit;
      if hit then
        slot.expect := expected(read_macro, read_row, slot.fresh);
      else
        slot.good := memory[read_macro][read_row] = expected(read_macro, read_row, slot.fresh);
      end;
    end;

    for m: macro_t do
      if level_macro(s, m) & pending[m] & (overlay[m] | slot.marker) then
        if !reading | read_macro != m | hit then
          assert !reading | read_macro != m | read_row = staging[m].row "macro read and written in one cycle";
          memory[m][staging[m].row] := staging[m].data;
          pending[m] := false;
          overlay[m] := false;
        else
          overlay[m] := true;
        end;
      end;
    end;

    undefine slot.row0;
    if s = 2 then
      undefine slot.row1;
    end;
  end;
end;

-- Use stage s: overlay or macro output, checked against the entry version
procedure select(s: stage_t);
var read_macro: macro_t;
begin
  alias slot: stage[s] do
    if slot.lookup & !slot.forced & (s = 1 | slot.deep) then
      read_macro := 0;
      if s = 3 then
        read_macro := slot.bank;
      end;
      if slot.hit then
        assert !isundefined(staging[read_macro].data) "overlay data gone before use";
        assert staging[read_macro].data = slot.expect "lookup saw a row of another version";
      else
        assert slot.good "lookup saw a row of another version";
      end;
    end;
    undefine slot.hit;
    undefine slot.good;
    undefine slot.expect;
    if s = 3 then
      undefine slot.bank;
    end;
  end;
end;

ruleset limit: wait_t do
  startstate "idle"
    core_reset();
    wait_limit := limit;
  end;
end;

-- CYCLE

-- enter: 0 empty slot, 1 lookup ending at level 0, 2 lookup reading the banked level
-- action: 0 none, 1 staging write to macro m, 2 commit, 3 both
-- The last data word and its commit may share a cycle. This makes the round
-- trip from done to the next marker one cycle, shorter than the pipeline, as
-- the real round trip is shorter than the ten stages from level 0 to the masks.
ruleset enter: 0..2; row0: row_t; bank: bank_t; row1: row_t;
        action: 0..3; m: macro_t do
  rule "cycle"
    (enter != 0 | (row0 = 0 & bank = 1 & row1 = 0))
    & (enter = 2 | (bank = 1 & row1 = 0))
    & (action = 1 | action = 3 | m = 0)
    & ((action != 1 & action != 3) | (!engine_wait & !engine_staged[m]))
    & (action != 2 | (!engine_wait & exists k: macro_t do engine_staged[k] endexists))
  ==>
  var entering: slot_t;
  var force_now: boolean;
  var marker_leaves: boolean;
  begin
    -- data stages use the state before this edge
    select(1);
    select(3);
    address(0);
    address(2);
    if stage[2].forced & !stage[0].marker & !stage[1].marker then
      assert forall k: macro_t do !pending[k] endforall "forced slot left rows unwritten";
    end;

    -- slot leaving
    alias slot: stage[3] do
      if slot.lookup & !slot.forced then
        assert slot.fresh | !last_fresh "lookup saw an older version than the one before it";
        last_fresh := slot.fresh;
      end;
    end;

    -- done
    marker_leaves := stage[2].marker;
    if live then
      if marker_leaves then
        passed := true;
      end;
      if passed & forall k: macro_t do !pending[k] endforall then
        for k: macro_t do
          if committed[k].valid then
            assert memory[k][committed[k].row] = committed[k].new "done before every row was written";
          end;
        end;
        close_commit();
        engine_wait := false;
      end;
    end;

    -- wait limit
    force_now := false;
    if live & passed & wait_limit != 0 then
      age := age + 1;
      if !forcing & age = wait_limit & exists k: macro_t do pending[k] endexists then
        force_now := true;
        forcing := true;
      end;
    end;

    -- shift
    stage[3] := stage[2];
    stage[2] := stage[1];
    stage[1] := stage[0];

    empty_slot(entering);
    entering.forced := force_now;
    if enter != 0 then
      entering.lookup := true;
      entering.fresh := true;
      entering.row0 := row0;
      entering.deep := enter = 2;
      if enter = 2 then
        entering.bank := bank;
        entering.row1 := row1;
      end;
    end;

    -- engine word, registered into the partition at this edge
    if action = 1 | action = 3 then
      assert !live "staging write while the overlay is live";
      staging[m].row := 0;
      staging[m].data := 1 - memory[m][0];
      engine_staged[m] := true;
    end;
    if action = 2 | action = 3 then
      assert !live "commit while the overlay is live";
      for s: stage_t do
        if stage[s].lookup then
          assert stage[s].fresh "three versions in flight";
          stage[s].fresh := false;
        end;
      end;
      last_fresh := false;
      live := true;
      passed := false;
      forcing := false;
      if wait_limit != 0 then
        age := 0;
      end;
      for k: macro_t do
        pending[k] := engine_staged[k];
        overlay[k] := false;
        committed[k].valid := engine_staged[k];
        if engine_staged[k] then
          committed[k].row := staging[k].row;
          committed[k].new := staging[k].data;
          committed[k].old := memory[k][staging[k].row];
        else
          undefine staging[k];
        end;
        engine_staged[k] := false;
      end;
      engine_wait := true;
      entering.marker := true;
    end;

    stage[0] := entering;
  end;
end;

-- RESET

-- Reset returns to the start state, the table aside, so it adds no state
rule "core reset"
  true
==>
begin
  core_reset();
end;

-- PROPERTIES

invariant "one marker at most"
  forall i: stage_t do
    forall j: stage_t do
      (i != j & stage[i].marker) -> !stage[j].marker
    endforall
  endforall;

invariant "one forced slot at most"
  forall i: stage_t do
    forall j: stage_t do
      (i != j & stage[i].forced) -> !stage[j].forced
    endforall
  endforall;

invariant "forced slot enters at the wait limit"
  forall i: stage_t do
    (stage[i].forced & live & !exists j: stage_t do j < i & stage[j].marker endexists)
    -> (wait_limit != 0 & age = wait_limit + i)
  endforall;

invariant "done within the wait limit and the pipeline depth"
  (live & wait_limit != 0) -> age <= wait_limit + 2;

invariant "overlay only on an unwritten macro"
  forall k: macro_t do
    overlay[k] -> pending[k]
  endforall;

invariant "engine waits exactly while a commit is open"
  engine_wait = live;

cover "overlay hit drains a macro"
  live & stage[1].lookup & !stage[1].forced & stage[1].hit & !pending[0];

cover "forced slot with a checked lookup"
  stage[3].forced & stage[3].lookup;

cover "old and new versions in flight together"
  exists i: stage_t do
    exists j: stage_t do
      stage[i].lookup & stage[j].lookup & stage[i].fresh & !stage[j].fresh
    endexists
  endexists;
