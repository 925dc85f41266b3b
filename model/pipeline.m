-- link_tracker core pipeline, one rule per core clock cycle

const
  ID_COUNT: 2;
  LINE_COUNT: 3;
  CHANNEL_COUNT: 2;
  SLOT_COUNT: 2;
  RETRY_LIMIT: 1;
  INTAKE_DEPTH: 1;
  FLIT_MESSAGES: 4;
  LINK_RESETS: 1;
  -- ID_LIMIT values 0 and 1 (2 would stand for ENTRIES and above)
  LIMIT_MAX: 1;
  -- ORDER: channel 0 waits for older channel 1 requests
  ORDER: 2;

type
  id_t: 0..ID_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  hash_t: 0..1;
  channel_t: 0..CHANNEL_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  slot_count_t: 0..SLOT_COUNT;
  order_t: 0..15;
  retry_count_t: 0..RETRY_LIMIT;
  intake_index_t: 0..INTAKE_DEPTH-1;
  intake_count_t: 0..INTAKE_DEPTH;
  limit_t: 0..LIMIT_MAX;
  flit_index_t: 0..FLIT_MESSAGES-1;
  flit_count_t: 0..FLIT_MESSAGES;

  status_t: enum { STATUS_DONE, STATUS_ERROR, STATUS_LIMIT, STATUS_RESET };

  cam_t: record
    valid: boolean;
    hash: hash_t;
    channel: channel_t;
  end;

  phase_t: enum { PHASE_FREE, PHASE_TX, PHASE_OUT, PHASE_READY, PHASE_QUEUED };

  entry_t: record
    phase: phase_t;
    line: line_t;
    response: boolean;
    data: boolean;
    slot_valid: boolean;
    slot: slot_t;
    retries: retry_count_t;
    status: status_t;
  end;

  owner_t: enum { OWNER_NONE, OWNER_ENTRY, OWNER_PORT };

  -- written is for the checks only
  staging_t: record
    owner: owner_t;
    id: id_t;
    written: boolean;
  end;

  slot_write_t: record
    valid: boolean;
    slot: slot_t;
  end;

  stage_t: record
    valid: boolean;
    id: id_t;
  end;

  retry_write_t: record
    valid: boolean;
    id: id_t;
    limit: boolean;
    had_slot: boolean;
    slot: slot_t;
  end;

  beat_t: enum { BEAT_HEADER, BEAT_DATA };

  port_t: record
    valid: boolean;
    id: id_t;
    beat: beat_t;
    status: status_t;
    slot: slot_t;
  end;

  kind_t: enum { MSG_RESPONSE, MSG_DATA_HEAD, MSG_DATA_END, MSG_RETRY };

  message_t: record
    kind: kind_t;
    id: id_t;
    failed: boolean;
  end;

  flit_t: record
    count: flit_count_t;
    messages: array [flit_index_t] of message_t;
  end;

  action_t: enum {
    ACT_NONE, ACT_RESPONSE, ACT_ERROR, ACT_RETRY, ACT_DATA, ACT_RESPONSE_DATA,
    ACT_END, ACT_END_RESPONSE, ACT_END_ERROR, ACT_END_RETRY
  };

  remote_phase_t: enum { REMOTE_WAIT, REMOTE_RESPONDED, REMOTE_DATA_SENT };

  held_t: record
    busy: boolean;
    phase: remote_phase_t;
  end;

  payload_t: enum { PAYLOAD_NONE, PAYLOAD_HEAD, PAYLOAD_BODY, PAYLOAD_SENT };

  link_t: enum { LINK_UP, LINK_SWEEP, LINK_DOWN };

var
  -- intake and transaction table
  intake_count: intake_count_t;
  intake: array [intake_index_t] of line_t;
  intake_header: boolean;
  cam: array [id_t] of cam_t;
  entries: array [id_t] of entry_t;

  -- ID limit and its hold, decided a cycle ahead
  id_limit: limit_t;
  limit_hold: boolean;

  -- match unit and completion port
  staging: array [slot_t] of staging_t;
  slot_write: slot_write_t;
  lookup: stage_t;
  port: port_t;

  -- replay unit
  retry_read: stage_t;
  retry_write: retry_write_t;

  -- link
  link: link_t;
  sweep_id: id_t;

  -- remote
  held: array [id_t] of held_t;
  remote_credits: slot_count_t;
  payload: payload_t;
  payload_id: id_t;
  flit_chosen: boolean;
  flit_actions: array [id_t] of action_t;

  -- checks only
  older: array [id_t] of array [id_t] of boolean;
  hold_limit: limit_t;
  limit_drained: boolean;
  resets_left: 0..LINK_RESETS;
  quiet: boolean;

-- request kinds

-- Every request is a read. Each line is used on one channel: lines 0 and 1 share a
-- hash on different channels, and line 2 on channel 0 waits behind line 1 under ORDER.

function hash(line: line_t): hash_t;
begin
  if line = 2 then return 1; else return 0; end;
end;

function line_channel(line: line_t): channel_t;
begin
  if line = 1 then return 1; else return 0; end;
end;

function order_bit(value: order_t; newer: channel_t; older_channel: channel_t): boolean;
begin
  return ((value >> (newer * CHANNEL_COUNT + older_channel)) & 1) = 1;
end;

function table_empty(): boolean;
begin
  for i: id_t do
    if cam[i].valid then return false; end;
  end;
  return true;
end;

-- A freed slot's credit reaches the remote at once unless the link is down.
procedure free_slot(slot: slot_t);
begin
  undefine staging[slot];
  staging[slot].owner := OWNER_NONE;
  if link = LINK_UP then
    assert remote_credits < SLOT_COUNT "credits beyond the staging slots";
    remote_credits := remote_credits + 1;
  end;
end;

procedure remote_release(id: id_t);
begin
  undefine held[id];
  held[id].busy := false;
end;

-- remote: what it puts in the flit that arrives at the next clock, one action per ID

function ends_data(action: action_t): boolean;
begin
  return action = ACT_END | action = ACT_END_RESPONSE | action = ACT_END_ERROR | action = ACT_END_RETRY;
end;

function sends_data(action: action_t): boolean;
begin
  return action = ACT_DATA | action = ACT_RESPONSE_DATA;
end;

function sends_retry(action: action_t): boolean;
begin
  return action = ACT_RETRY | action = ACT_END_RETRY;
end;

function stream_free(action0: action_t; action1: action_t): boolean;
begin
  return payload = PAYLOAD_NONE | payload = PAYLOAD_SENT & (ends_data(action0) | ends_data(action1));
end;

function allowed(id: id_t; action: action_t; free: boolean): boolean;
begin
  switch action
  case ACT_NONE:
    return true;
  case ACT_END:
    return payload = PAYLOAD_SENT & payload_id = id;
  case ACT_END_RESPONSE, ACT_END_ERROR, ACT_END_RETRY:
    return payload = PAYLOAD_SENT & payload_id = id & held[id].busy;
  case ACT_RESPONSE, ACT_ERROR, ACT_RETRY:
    return free & held[id].busy & held[id].phase != REMOTE_RESPONDED;
  case ACT_DATA:
    return free & held[id].busy & held[id].phase != REMOTE_DATA_SENT & remote_credits > 0;
  case ACT_RESPONSE_DATA:
    return free & held[id].busy & held[id].phase = REMOTE_WAIT & remote_credits > 0;
  end;
end;

ruleset action0: action_t; action1: action_t do
  rule "remote fills the flit"
    !flit_chosen
    & (link = LINK_UP | action0 = ACT_NONE & action1 = ACT_NONE)
    & !(quiet & action0 = ACT_NONE & action1 = ACT_NONE)
    & !(sends_data(action0) & sends_data(action1))
    & !(sends_retry(action0) & sends_retry(action1))
    & allowed(0, action0, stream_free(action0, action1))
    & allowed(1, action1, stream_free(action0, action1))
  ==>
  begin
    flit_chosen := true;
    flit_actions[0] := action0;
    flit_actions[1] := action1;
  end;
end;

procedure add(var flit: flit_t; kind: kind_t; id: id_t; failed: boolean);
begin
  flit.messages[flit.count].kind := kind;
  flit.messages[flit.count].id := id;
  flit.messages[flit.count].failed := failed;
  flit.count := flit.count + 1;
end;

-- A DATA payload fills the rest of its flit, all of the next and the first slots of
-- the one after, so its end comes first in that flit and a new DATA comes last.

procedure build_flit(var flit: flit_t);
begin
  undefine flit;
  flit.count := 0;
  for i: id_t do
    if ends_data(flit_actions[i]) then
      add(flit, MSG_DATA_END, i, false);
      payload := PAYLOAD_NONE;
      undefine payload_id;
    end;
  end;

  for i: id_t do
    switch flit_actions[i]
    case ACT_RESPONSE, ACT_END_RESPONSE, ACT_RESPONSE_DATA:
      add(flit, MSG_RESPONSE, i, false);
      if held[i].phase = REMOTE_WAIT then
        held[i].phase := REMOTE_RESPONDED;
      else
        remote_release(i);
      end;
    case ACT_ERROR, ACT_END_ERROR:
      add(flit, MSG_RESPONSE, i, true);
      remote_release(i);
    case ACT_RETRY, ACT_END_RETRY:
      add(flit, MSG_RETRY, i, false);
      remote_release(i);
    else
    end;
  end;

  for i: id_t do
    if sends_data(flit_actions[i]) then
      add(flit, MSG_DATA_HEAD, i, false);
      remote_credits := remote_credits - 1;
      payload := PAYLOAD_HEAD;
      payload_id := i;
      if held[i].phase = REMOTE_RESPONDED then
        remote_release(i);
      else
        held[i].phase := REMOTE_DATA_SENT;
      end;
    end;
  end;
end;

-- core clock

-- Once the environment is quiet, a cycle whose flit is empty runs without the remote's
-- rule, so a pipeline that has stopped steps back to itself.
ruleset offered: boolean; line: line_t; cpl_ready: boolean do
  rule "clock"
    (flit_chosen | quiet) & (offered | line = 0) & (!quiet | !offered & cpl_ready)
  ==>
  var now_intake_count: intake_count_t;
  var now_intake: array [intake_index_t] of line_t;
  var now_intake_header: boolean;
  var now_limit_hold: boolean;
  var now_hold_limit: limit_t;
  var free_found: boolean;
  var free_id: id_t;
  var now_cam: array [id_t] of cam_t;
  var now_entries: array [id_t] of entry_t;
  var now_staging: array [slot_t] of staging_t;
  var now_slot_write: slot_write_t;
  var now_lookup: stage_t;
  var now_port: port_t;
  var now_retry_read: stage_t;
  var now_retry_write: retry_write_t;
  var now_link: link_t;
  var flit: flit_t;

  var id: id_t;
  var found: boolean;
  var port_free: boolean;
  var lookup_free: boolean;
  var hit: boolean;
  var message: message_t;
  var response_now: array [id_t] of boolean;
  var data_now: array [id_t] of boolean;
  var failed_now: array [id_t] of boolean;
  var touched: array [id_t] of boolean;
  var slot: slot_t;
  var request: line_t;
  begin
    now_intake_count := intake_count;
    now_intake := intake;
    now_cam := cam;
    now_entries := entries;
    now_staging := staging;
    now_slot_write := slot_write;
    now_lookup := lookup;
    now_port := port;
    now_retry_read := retry_read;
    now_retry_write := retry_write;
    now_link := link;
    now_limit_hold := limit_hold;
    now_hold_limit := hold_limit;
    if flit_chosen then
      build_flit(flit);
    else
      undefine flit;
      flit.count := 0;
    end;
    flit_chosen := false;
    undefine flit_actions;
    for i: id_t do
      touched[i] := false;
    end;

    -- completion port, and the entry retires when its header is taken
    port_free := !now_port.valid;
    if now_port.valid & cpl_ready then
      id := now_port.id;
      if now_port.beat = BEAT_HEADER then
        if now_port.status = STATUS_DONE then
          staging[now_port.slot].owner := OWNER_PORT;
          undefine staging[now_port.slot].id;
          port.beat := BEAT_DATA;
        else
          assert !now_entries[id].slot_valid "staged data left behind";
          undefine port;
          port.valid := false;
          port_free := true;
        end;
        cam[id].valid := false;
        undefine cam[id].hash;
        undefine cam[id].channel;
        undefine entries[id];
        entries[id].phase := PHASE_FREE;
        touched[id] := true;
        for j: id_t do
          older[id][j] := false;
          older[j][id] := false;
        end;
      else
        free_slot(now_port.slot);
        undefine port;
        port.valid := false;
        port_free := true;
      end;
    end;

    -- Header and staging lookup. The lookup and the picker stop while the link-reset
    -- sweep runs, so that an entry the sweep ends reaches the port with status 3.
    lookup_free := !now_lookup.valid;
    if now_lookup.valid & port_free & now_link != LINK_SWEEP then
      id := now_lookup.id;
      port.valid := true;
      port.id := id;
      port.beat := BEAT_HEADER;
      port.status := now_entries[id].status;
      if now_entries[id].status = STATUS_DONE then
        slot := now_entries[id].slot;
        assert now_staging[slot].owner = OWNER_ENTRY & now_staging[slot].id = id
          "completion reads another request's slot";
        assert now_staging[slot].written "completion reads its slot before the data is written";
        port.slot := slot;
      else
        undefine port.slot;
      end;
      undefine lookup;
      lookup.valid := false;
      lookup_free := true;
    end;

    -- completion picker, lowest ID first
    if lookup_free & now_link != LINK_SWEEP then
      found := false;
      for i: id_t do
        if !found & now_entries[i].phase = PHASE_READY then
          found := true;
          lookup.valid := true;
          lookup.id := i;
          assert !touched[i] "two writes to one entry";
          touched[i] := true;
          entries[i].phase := PHASE_QUEUED;
        end;
      end;
    end;

    -- replay unit, which reads the entry in one cycle and writes it in the next
    if now_retry_write.valid then
      id := now_retry_write.id;
      assert !touched[id] "two writes to one entry";
      touched[id] := true;
      if now_retry_write.had_slot then
        free_slot(now_retry_write.slot);
        entries[id].slot_valid := false;
        undefine entries[id].slot;
      end;
      entries[id].data := false;
      cover "RETRY frees a staged slot" now_retry_write.had_slot;
      if now_retry_write.limit then
        entries[id].phase := PHASE_READY;
        entries[id].status := STATUS_LIMIT;
      else
        entries[id].retries := entries[id].retries + 1;
        entries[id].phase := PHASE_TX;
      end;
    end;

    if now_retry_read.valid then
      id := now_retry_read.id;
      retry_write.valid := true;
      retry_write.id := id;
      retry_write.limit := now_entries[id].retries >= RETRY_LIMIT;
      retry_write.had_slot := now_entries[id].slot_valid;
      if now_entries[id].slot_valid then
        retry_write.slot := now_entries[id].slot;
      else
        undefine retry_write.slot;
      end;
    else
      undefine retry_write;
      retry_write.valid := false;
    end;
    undefine retry_read;
    retry_read.valid := false;

    -- a payload's last beat is written to staging a cycle after it arrives
    if now_slot_write.valid & staging[now_slot_write.slot].owner = OWNER_ENTRY then
      staging[now_slot_write.slot].written := true;
    end;
    undefine slot_write;
    slot_write.valid := false;

    -- receive, with every slot of the flit recorded in the cycle it arrives
    for i: id_t do
      if now_entries[i].phase = PHASE_FREE then
        response_now[i] := false;
        data_now[i] := false;
      else
        response_now[i] := now_entries[i].response;
        data_now[i] := now_entries[i].data;
      end;
      failed_now[i] := false;
    end;
    if now_link = LINK_UP then
      for k: flit_index_t do
        if k < flit.count then
          message := flit.messages[k];
          id := message.id;
          switch message.kind
          case MSG_RESPONSE:
            assert now_entries[id].phase = PHASE_OUT & !response_now[id] "RESPONSE the entry does not expect";
            response_now[id] := true;
            failed_now[id] := message.failed;
          case MSG_DATA_HEAD:
            assert now_entries[id].phase = PHASE_OUT & !now_entries[id].slot_valid "DATA the entry does not expect";
            found := false;
            for s: slot_t do
              if !found & now_staging[s].owner = OWNER_NONE then
                found := true;
                slot := s;
              end;
            end;
            assert found "DATA with every staging slot in use";
            staging[slot].owner := OWNER_ENTRY;
            staging[slot].id := id;
            staging[slot].written := false;
            entries[id].slot_valid := true;
            entries[id].slot := slot;
          case MSG_DATA_END:
            assert now_entries[id].phase = PHASE_OUT & now_entries[id].slot_valid "payload end the entry does not expect";
            data_now[id] := true;
            slot_write.valid := true;
            slot_write.slot := now_entries[id].slot;
          case MSG_RETRY:
            cover "RETRY in the flit where its payload ends" data_now[id];
            assert now_entries[id].phase = PHASE_OUT & !response_now[id] "RETRY the entry does not expect";
            retry_read.valid := true;
            retry_read.id := id;
          end;
        end;
      end;

      for i: id_t do
        if now_entries[i].phase != PHASE_FREE
           & (response_now[i] != now_entries[i].response | data_now[i] != now_entries[i].data) then
          entries[i].response := response_now[i];
          entries[i].data := data_now[i];
          cover "RESPONSE and payload end in one flit"
            response_now[i] & !now_entries[i].response & data_now[i] & !now_entries[i].data;
          if failed_now[i] | response_now[i] & data_now[i] then
            assert !touched[i] "two writes to one entry";
            touched[i] := true;
            entries[i].phase := PHASE_READY;
            if failed_now[i] then
              entries[i].status := STATUS_ERROR;
              if entries[i].slot_valid then
                free_slot(entries[i].slot);
                entries[i].slot_valid := false;
                undefine entries[i].slot;
              end;
            else
              entries[i].status := STATUS_DONE;
            end;
          end;
        end;
      end;
    end;

    -- ID limit, decided on this cycle's free IDs for the next cycle
    free_found := false;
    for i: id_t do
      if !free_found & !now_cam[i].valid then
        free_found := true;
        free_id := i;
      end;
    end;
    limit_hold := id_limit != 0 & (!free_found | free_id >= id_limit);
    hold_limit := id_limit;

    -- Limit drained: unchanged for two cycles and no ID at or above it in flight. From
    -- then on every allocation was decided on this limit.
    limit_drained := id_limit != 0 & now_hold_limit = id_limit
      & (limit_drained | forall i: id_t do i >= id_limit -> !now_cam[i].valid endforall);

    -- Intake. The cycle after an allocation writes the header store, so two allocations
    -- are at least two cycles apart.
    now_intake_header := intake_header;
    intake_header := false;
    if now_link = LINK_UP & now_intake_count > 0 & !now_intake_header then
      request := now_intake[0];
      hit := false;
      for i: id_t do
        if now_cam[i].valid
           & (now_cam[i].hash = hash(request)
              | order_bit(ORDER, line_channel(request), now_cam[i].channel)) then
          hit := true;
        end;
      end;
      found := false;
      for i: id_t do
        if !found & !now_cam[i].valid then
          found := true;
          id := i;
        end;
      end;
      cover "CAM hit on an entry retiring this cycle"
        hit & exists i: id_t do
          now_cam[i].valid & now_port.valid & now_port.id = i & now_port.beat = BEAT_HEADER & cpl_ready
          & now_cam[i].hash = hash(request)
        endexists;
      cover "line held behind an ordered channel"
        hit & forall i: id_t do !(now_cam[i].valid & now_cam[i].hash = hash(request)) endforall;
      cover "CAM hit on an entry not yet sent"
        hit & exists i: id_t do
          now_cam[i].valid & now_entries[i].phase = PHASE_TX & now_cam[i].hash = hash(request)
        endexists;
      cover "request held by the ID limit" !hit & found & now_limit_hold;
      cover "ID below the limit freed for a held request"
        !hit & now_limit_hold & !limit_hold & now_hold_limit = id_limit;
      if !hit & found & !now_limit_hold then
        assert now_hold_limit = 0 | id < now_hold_limit "ID at or above the limit allocated";
        cover "ID at or above a new limit taken in the write's first cycle"
          id_limit != 0 & id >= id_limit;
        cover "ID taken while its last completion still sends data"
          now_port.valid & now_port.beat = BEAT_DATA & now_port.id = id;
        intake_header := true;
        cam[id].valid := true;
        cam[id].hash := hash(request);
        cam[id].channel := line_channel(request);
        assert !touched[id] "two writes to one entry";
        touched[id] := true;
        entries[id].phase := PHASE_TX;
        entries[id].line := request;
        entries[id].response := false;
        entries[id].data := false;
        entries[id].slot_valid := false;
        entries[id].retries := 0;
        for j: id_t do
          older[j][id] := j != id & cam[j].valid;
          older[id][j] := false;
        end;
        for i: intake_index_t do
          if i < intake_count - 1 then
            intake[i] := intake[i + 1];
          end;
        end;
        intake_count := intake_count - 1;
        undefine intake[intake_count];
      end;
    end;

    -- The intake takes a request while the link is up and it has room after this cycle's
    -- allocation. A request taken with the head's allocation is the next head, so one
    -- place gives every compare that a longer queue would.
    if offered & now_link = LINK_UP & intake_count < INTAKE_DEPTH then
      intake[intake_count] := line;
      intake_count := intake_count + 1;
    end;

    -- transmit, oldest request first, and the remote takes it at once
    if now_link = LINK_UP then
      found := false;
      for i: id_t do
        if !found & now_entries[i].phase = PHASE_TX
           & forall j: id_t do !(now_entries[j].phase = PHASE_TX & older[j][i]) endforall then
          found := true;
          id := i;
        end;
      end;
      for i: id_t do
        assert !(now_entries[i].phase = PHASE_TX & now_entries[i].retries > 0
                 & forall j: id_t do !(now_entries[j].phase = PHASE_TX & older[j][i]) endforall)
          | found & id = i
          "replay held back";
      end;
      if found then
        cover "replay of an ID at or above the limit sent while the limit holds"
          now_entries[id].retries > 0 & now_limit_hold & id_limit != 0 & id >= id_limit;
        assert !touched[id] "two writes to one entry";
        touched[id] := true;
        entries[id].phase := PHASE_OUT;
        assert !held[id].busy "request for an ID the remote still holds";
        for j: id_t do
          if held[j].busy then
            assert now_entries[j].line != now_entries[id].line "two requests to one line at the remote";
            assert !(older[j][id] & order_bit(ORDER, line_channel(now_entries[id].line), line_channel(now_entries[j].line)))
              "request overtakes an older request of an ordered channel";
          end;
        end;
        held[id].busy := true;
        held[id].phase := REMOTE_WAIT;
      end;
    end;

    -- Link reset. The table is swept one ID a cycle, and every entry except the one
    -- whose header is offered at the port ends with status 3. A data beat at the port
    -- belongs to an ID already freed, which a new request may hold. The sweep waits for
    -- the replay unit to drain, since a replay write landing on a swept entry would send
    -- it again.
    if now_link = LINK_SWEEP & !now_retry_read.valid & !now_retry_write.valid then
      id := sweep_id;
      if now_entries[id].phase != PHASE_FREE
         & !(now_port.valid & now_port.id = id & now_port.beat = BEAT_HEADER) then
        cover "sweep frees a slot whose payload was cut" now_entries[id].slot_valid & !now_entries[id].data;
        cover "sweep ends a picked entry" now_entries[id].phase = PHASE_QUEUED;
        cover "sweep ends an ID whose last completion still sends data"
          now_port.valid & now_port.id = id;
        assert !touched[id] "two writes to one entry";
        touched[id] := true;
        if now_entries[id].phase != PHASE_QUEUED then
          entries[id].phase := PHASE_READY;
        end;
        entries[id].status := STATUS_RESET;
        if now_entries[id].slot_valid then
          free_slot(now_entries[id].slot);
          entries[id].slot_valid := false;
          undefine entries[id].slot;
        end;
      end;
      if sweep_id = ID_COUNT - 1 then
        link := LINK_DOWN;
        undefine sweep_id;
      else
        sweep_id := sweep_id + 1;
      end;
    end;

    -- a payload-only flit passes
    if payload = PAYLOAD_HEAD then
      payload := PAYLOAD_BODY;
    elsif payload = PAYLOAD_BODY then
      payload := PAYLOAD_SENT;
    end;
  end;
end;

-- ID_LIMIT written by a CONFIG slot, held from the next cycle. The write stands for a
-- flit whose last ID_LIMIT slot carries the value, with or without DATA_CREDITS slots
-- beside it, since each register takes the value of its own last slot. DATA_CREDITS
-- only sets the grant at the next link up, which the messages model checks.

ruleset value: limit_t do
  rule "remote writes ID_LIMIT"
    !flit_chosen & !quiet & value != id_limit
  ==>
  begin
    cover "limit written while an ID at or above it is in flight"
      value != 0 & exists i: id_t do cam[i].valid & i >= value endexists;
    id_limit := value;
    limit_drained := false;
  end;
end;

-- link reset and link up

rule "link goes down"
  !flit_chosen & !quiet & resets_left > 0 & link = LINK_UP
==>
begin
  resets_left := resets_left - 1;
  cover "link down with a RETRY in the replay unit" retry_read.valid | retry_write.valid;
  cover "link down with a completion at the port" port.valid;
  cover "link down with the ID limit set and IDs in flight" id_limit != 0 & !table_empty();
  link := LINK_SWEEP;
  sweep_id := 0;
  for i: id_t do
    remote_release(i);
  end;
  remote_credits := 0;
  payload := PAYLOAD_NONE;
  undefine payload_id;
end;

-- The handshake itself is in the messages model. The grant leaves out slots still held.
rule "link comes up"
  !flit_chosen & link = LINK_DOWN
==>
var held_slots: slot_count_t;
begin
  held_slots := 0;
  for s: slot_t do
    if staging[s].owner != OWNER_NONE then
      held_slots := held_slots + 1;
    end;
  end;
  cover "grant with a slot still held" held_slots > 0;
  link := LINK_UP;
  remote_credits := SLOT_COUNT - held_slots;
end;

-- start

startstate
begin
  intake_count := 0;
  undefine intake;
  intake_header := false;
  for i: id_t do
    undefine cam[i];
    cam[i].valid := false;
    undefine entries[i];
    entries[i].phase := PHASE_FREE;
    undefine held[i];
    held[i].busy := false;
    for j: id_t do
      older[i][j] := false;
    end;
  end;

  for s: slot_t do
    undefine staging[s];
    staging[s].owner := OWNER_NONE;
  end;
  undefine slot_write;
  slot_write.valid := false;
  undefine lookup;
  lookup.valid := false;
  undefine port;
  port.valid := false;

  undefine retry_read;
  retry_read.valid := false;
  undefine retry_write;
  retry_write.valid := false;

  link := LINK_UP;
  undefine sweep_id;

  remote_credits := SLOT_COUNT;
  payload := PAYLOAD_NONE;
  undefine payload_id;
  flit_chosen := false;
  undefine flit_actions;

  id_limit := 0;
  limit_hold := false;
  hold_limit := 0;
  limit_drained := false;

  resets_left := LINK_RESETS;
  quiet := false;
end;

-- properties

invariant "staging slot has one owner"
  forall s: slot_t do
    (staging[s].owner = OWNER_ENTRY
      -> entries[staging[s].id].slot_valid & entries[staging[s].id].slot = s)
    & (staging[s].owner = OWNER_PORT
      -> port.valid & port.beat = BEAT_DATA & port.slot = s)
  endforall
  & forall i: id_t do
    entries[i].phase != PHASE_FREE & entries[i].slot_valid
      -> staging[entries[i].slot].owner = OWNER_ENTRY & staging[entries[i].slot].id = i
  endforall;

invariant "CAM and table agree"
  forall i: id_t do
    cam[i].valid = (entries[i].phase != PHASE_FREE)
  endforall;

invariant "at most ID_LIMIT IDs in flight once those above it have drained"
  limit_drained -> forall i: id_t do cam[i].valid -> i < id_limit endforall;

cover "both IDs at the remote" forall i: id_t do held[i].busy endforall;
cover "every staging slot in use" forall s: slot_t do staging[s].owner != OWNER_NONE endforall;
cover "retry limit reached" exists i: id_t do entries[i].phase = PHASE_READY & entries[i].status = STATUS_LIMIT endexists;

-- Deadlock. The fabric stops sending and always takes completions, the remote keeps
-- answering and writes no ID_LIMIT, and the link stays up. The verifier then flags
-- any state whose only moves lead back to itself, which is a stopped pipeline with
-- nothing left at the remote.

rule "environment goes quiet"
  !flit_chosen & !quiet
==>
begin
  quiet := true;
end;

rule "everything drained"
  !flit_chosen & quiet & link = LINK_UP & table_empty() & !port.valid & intake_count = 0
==>
begin
  quiet := false;
end;
