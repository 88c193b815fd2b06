-- The tbl bus is a registered broadcast with one latency to every partition.
-- Here each partition gets its own FIFO and deliveries interleave freely,
-- which covers every fixed latency and any skew between partitions.
-- Chunks are not modelled: one staging write stands for a complete row.
-- The transaction number is a ghost that lets a partition see whether a
-- committed row was staged by the transaction that commits it.

const
  PARTITIONS: 2;
  MACROS: 2;
  DEPTH: 2;

type
  partition_t: 0..PARTITIONS-1;
  macro_t: 0..MACROS-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  transaction_t: 0..2;
  mask_t: array [macro_t] of boolean;

  kind_t: enum { STAGE, COMMIT };

  message_t: record
    kind: kind_t;
    macro: macro_t;            -- staging write
    mask: mask_t;              -- commit
    transaction: transaction_t;
  end;

  channel_t: record
    count: count_t;
    entry: array [slot_t] of message_t;
  end;

  engine_state_t: enum { ENGINE_IDLE, ENGINE_STAGING, ENGINE_WAIT };

  engine_t: record
    state: engine_state_t;
    staged: mask_t;
    done: array [partition_t] of boolean;
    transaction: transaction_t;
  end;

  partition_state_t: enum { PARTITION_IDLE, PARTITION_STAGED, PARTITION_LIVE };

  -- LIVE covers marker in flight, overlay active and rows still to drain
  partition_record_t: record
    state: partition_state_t;
    staged_by: array [macro_t] of transaction_t;
    marker_passed: boolean;
    written: mask_t;
  end;

var
  engine: engine_t;
  partition: array [partition_t] of partition_record_t;
  request: array [partition_t] of channel_t;
  done: array [partition_t] of boolean;
  outstanding: array [partition_t] of boolean;
  reset_enabled: boolean;

-- HELPERS

procedure clear_message(var message: message_t);
begin
  undefine message;
end;

procedure push(var channel: channel_t; message: message_t);
begin
  assert channel.count < DEPTH "request channel overflow";
  channel.entry[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure pop(var channel: channel_t);
begin
  for i: slot_t do
    if i < DEPTH - 1 then
      channel.entry[i] := channel.entry[i + 1];
    end;
  end;
  clear_message(channel.entry[DEPTH - 1]);
  channel.count := channel.count - 1;
end;

function room(): boolean;
begin
  for p: partition_t do
    if request[p].count = DEPTH then
      return false;
    end;
  end;
  return true;
end;

function next_transaction(t: transaction_t): transaction_t;
begin
  if t = 2 then
    return 0;
  end;
  return t + 1;
end;

-- Core reset clears every register of the protocol, including the valid
-- bits of the tbl bus and the done path. The reset is longer than either path.
procedure core_reset();
begin
  engine.state := ENGINE_IDLE;
  for m: macro_t do
    engine.staged[m] := false;
  end;
  undefine engine.done;
  engine.transaction := 0;
  for p: partition_t do
    partition[p].state := PARTITION_IDLE;
    undefine partition[p].staged_by;
    undefine partition[p].marker_passed;
    undefine partition[p].written;
    request[p].count := 0;
    undefine request[p].entry;
    done[p] := false;
    outstanding[p] := false;
  end;
end;

-- Without reset as well, so that the return to idle needs no reset
ruleset enabled: boolean do
  startstate "idle"
    core_reset();
    reset_enabled := enabled;
  end;
end;

-- ENGINE

-- A transaction writes at most one row of each macro
ruleset m: macro_t do
  rule "engine sends a staging write"
    (engine.state = ENGINE_IDLE | engine.state = ENGINE_STAGING) & !engine.staged[m] & room()
  ==>
  var message: message_t;
  begin
    clear_message(message);
    message.kind := STAGE;
    message.macro := m;
    message.transaction := engine.transaction;
    for p: partition_t do
      push(request[p], message);
    end;
    engine.staged[m] := true;
    engine.state := ENGINE_STAGING;
  end;
end;

rule "engine sends a commit"
  engine.state = ENGINE_STAGING & room()
==>
var message: message_t;
begin
  clear_message(message);
  message.kind := COMMIT;
  message.mask := engine.staged;
  message.transaction := engine.transaction;
  for p: partition_t do
    push(request[p], message);
    assert !outstanding[p] "commit before the previous done";
    outstanding[p] := true;
    engine.done[p] := false;
  end;
  for m: macro_t do
    engine.staged[m] := false;
  end;
  engine.transaction := next_transaction(engine.transaction);
  engine.state := ENGINE_WAIT;
end;

-- A malformed transaction leaves its staged rows behind without a commit
rule "engine discards a transaction"
  engine.state = ENGINE_STAGING
==>
begin
  for m: macro_t do
    engine.staged[m] := false;
  end;
  engine.transaction := next_transaction(engine.transaction);
  engine.state := ENGINE_IDLE;
end;

ruleset p: partition_t do
  rule "engine takes a done"
    done[p]
  ==>
  var all: boolean;
  begin
    done[p] := false;
    assert engine.state = ENGINE_WAIT "done while no commit is open";
    assert !engine.done[p] "second done for one commit";
    assert outstanding[p] "done without a commit";
    outstanding[p] := false;
    engine.done[p] := true;
    all := true;
    for q: partition_t do
      if !engine.done[q] then
        all := false;
      end;
    end;
    if all then
      undefine engine.done;
      engine.state := ENGINE_IDLE;
    end;
  end;
end;

-- PARTITION

ruleset p: partition_t do
  rule "partition takes a tbl word"
    request[p].count > 0
  ==>
  var message: message_t;
  begin
    message := request[p].entry[0];
    pop(request[p]);
    alias unit: partition[p] do
      if message.kind = STAGE then
        assert unit.state != PARTITION_LIVE "staging write while the overlay is live";
        unit.staged_by[message.macro] := message.transaction;
        unit.state := PARTITION_STAGED;
      else
        assert unit.state != PARTITION_LIVE "commit while the overlay is live";
        assert unit.state = PARTITION_STAGED "commit with nothing staged";
        for m: macro_t do
          if message.mask[m] then
            assert !isundefined(unit.staged_by[m]) "commit of a macro never staged";
            assert unit.staged_by[m] = message.transaction "commit of a row staged by another transaction";
          end;
          unit.written[m] := !message.mask[m];
        end;
        unit.marker_passed := false;
        unit.state := PARTITION_LIVE;
      end;
    end;
  end;

  rule "marker passes the mask stage"
    partition[p].state = PARTITION_LIVE & !partition[p].marker_passed
  ==>
  begin
    partition[p].marker_passed := true;
  end;

  -- Drain order and timing are free here, the pipeline model fixes them
  ruleset m: macro_t do
    rule "partition drains a staged macro"
      partition[p].state = PARTITION_LIVE & !partition[p].written[m]
    ==>
    begin
      partition[p].written[m] := true;
    end;
  end;

  rule "partition sends done"
    partition[p].state = PARTITION_LIVE & partition[p].marker_passed
    & forall m: macro_t do partition[p].written[m] endforall
  ==>
  begin
    assert !done[p] "done pulse while the previous one is in flight";
    done[p] := true;
    partition[p].state := PARTITION_IDLE;
    undefine partition[p].staged_by;
    undefine partition[p].marker_passed;
    undefine partition[p].written;
  end;
end;

-- RESET

rule "core reset"
  reset_enabled
==>
begin
  core_reset();
end;

-- PROPERTIES

invariant "engine waits only with a commit open"
  engine.state = ENGINE_WAIT
  -> exists p: partition_t do outstanding[p] endexists;

invariant "no staging write queued behind an open commit"
  forall p: partition_t do
    forall i: slot_t do
      (i < request[p].count & partition[p].state = PARTITION_LIVE) -> request[p].entry[i].kind != STAGE
    endforall
  endforall;

liveness "every commit gets its done pulses"
  engine.state != ENGINE_WAIT;

liveness "all return to idle"
  engine.state = ENGINE_IDLE
  & forall p: partition_t do
      partition[p].state != PARTITION_LIVE & request[p].count = 0 & !done[p] & !outstanding[p]
    endforall;
