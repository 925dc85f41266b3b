-- link_tracker link protocol: requests, responses, retry, credits and link reset

const
  ID_COUNT: 2;
  LINE_COUNT: 2;
  CHANNEL_COUNT: 2;
  SLOT_COUNT: 2;
  MAX_RETRY_LIMIT: 1;
  QUEUE_DEPTH: 2;
  LINK_RESETS: 1;
  CONFIG_WRITES: 1;
  CREDIT_MAX: 4;
  -- DATA messages with a credit that the block must ignore
  STRAY_DATA: 1;
  -- channel 0 waits for older channel 1 requests
  ORDER_SAMPLE: 2;

type
  id_t: 0..ID_COUNT-1;
  -- ID_COUNT itself stands for an ID at or above ENTRIES
  message_id_t: 0..ID_COUNT;
  line_t: 0..LINE_COUNT-1;
  channel_t: 0..CHANNEL_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  -- ORDER as a 2 x 2 matrix, bit 2a+b
  order_t: 0..15;
  retry_count_t: 0..MAX_RETRY_LIMIT;
  credit_t: 0..CREDIT_MAX;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;

  opcode_t: enum { OP_READ, OP_WRITE };
  status_t: enum { STATUS_DONE, STATUS_ERROR, STATUS_LIMIT, STATUS_RESET };
  register_t: enum { REG_ORDER, REG_RETRY_LIMIT, REG_DATA_CREDITS };

  kind_t: enum {
    MSG_READ, MSG_WRITE, MSG_CREDIT,
    MSG_RESPONSE, MSG_DATA, MSG_RETRY, MSG_CONFIG,
    MSG_LRST_REQ, MSG_LRST_ACK, MSG_START
  };

  -- Stale, line, channel, credited and stray ride along for the checks only. Stray
  -- marks a DATA that the remote meant to be ignored, and a CREDIT that carries the
  -- credit of an ignored DATA.
  message_t: record
    kind: kind_t;
    id: message_id_t;
    stale: boolean;
    line: line_t;
    channel: channel_t;
    failed: boolean;
    round: boolean;
    count: credit_t;
    register: register_t;
    value: order_t;
    credited: boolean;
    stray: boolean;
  end;

  queue_t: record
    count: queue_count_t;
    slots: array [queue_index_t] of message_t;
  end;

  entry_state_t: enum { ENTRY_FREE, ENTRY_NEW, ENTRY_SENT, ENTRY_REPLAY, ENTRY_DONE };

  entry_t: record
    state: entry_state_t;
    op: opcode_t;
    line: line_t;
    channel: channel_t;
    response: boolean;
    staged: boolean;
    slot: slot_t;
    retries: retry_count_t;
    status: status_t;
  end;

  owner_t: enum { OWNER_NONE, OWNER_ENTRY, OWNER_PORT };

  staging_t: record
    owner: owner_t;
    id: id_t;
    stale: boolean;
  end;

  link_t: enum { LINK_DOWN, LINK_RESET, LINK_START, LINK_ALIGN, LINK_UP };

  phase_t: enum { PHASE_WAIT, PHASE_RESPONDED, PHASE_DATA_SENT };

  held_t: record
    busy: boolean;
    op: opcode_t;
    stale: boolean;
    line: line_t;
    channel: channel_t;
    phase: phase_t;
  end;

  remote_link_t: enum { REMOTE_UP, REMOTE_ACK, REMOTE_RESET, REMOTE_START };

var
  -- block
  link: link_t;
  round: boolean;
  grant_due: boolean;
  entries: array [id_t] of entry_t;
  staging: array [slot_t] of staging_t;
  port_busy: boolean;
  port_slot: slot_t;
  credits_pending: credit_t;
  remote_count: credit_t;
  order: order_t;
  order_pending: boolean;
  order_next: order_t;
  retry_limit: retry_count_t;
  data_credits: 1..SLOT_COUNT;

  -- checks only
  older: array [id_t] of array [id_t] of boolean;
  resets_left: 0..LINK_RESETS;
  configs_left: 0..CONFIG_WRITES;
  quiet: boolean;
  -- DATA_CREDITS as applied at the last link up
  applied_credits: 0..SLOT_COUNT;
  strays_left: 0..STRAY_DATA;
  stray_gathered: boolean;

  -- remote
  remote_link: remote_link_t;
  remote_round: boolean;
  ack_again: boolean;
  held: array [id_t] of held_t;
  remote_credits: credit_t;

  -- link in each direction
  to_remote: queue_t;
  to_block: queue_t;

-- queues

procedure push(var queue: queue_t; message: message_t);
begin
  assert queue.count < QUEUE_DEPTH "queue overflow";
  queue.slots[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for i: queue_index_t do
    if i < queue.count - 1 then
      queue.slots[i] := queue.slots[i + 1];
    end;
  end;
  undefine queue.slots[queue.count - 1];
  queue.count := queue.count - 1;
end;

function room(queue: queue_t): boolean;
begin
  return queue.count < QUEUE_DEPTH;
end;

-- ordering

function order_bit(value: order_t; newer: channel_t; older_channel: channel_t): boolean;
begin
  return ((value >> (newer * CHANNEL_COUNT + older_channel)) & 1) = 1;
end;

function cam_hit(line: line_t; channel: channel_t): boolean;
begin
  for i: id_t do
    if entries[i].state != ENTRY_FREE then
      if entries[i].line = line | order_bit(order, channel, entries[i].channel) then
        return true;
      end;
    end;
  end;
  return false;
end;

function table_empty(): boolean;
begin
  for i: id_t do
    if entries[i].state != ENTRY_FREE then return false; end;
  end;
  return true;
end;

-- staging and credits

function slots_in_use(): 0..SLOT_COUNT;
var count: 0..SLOT_COUNT;
begin
  count := 0;
  for s: slot_t do
    if staging[s].owner != OWNER_NONE then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Credits that the remote holds, that are on their way in either direction, that the
-- block has gathered, or that sit in a staging slot. A DATA without a credit counts none.
function credits_out(): 0..24;
var count: 0..24;
begin
  count := credits_pending + remote_credits + slots_in_use();
  for i: queue_index_t do
    if i < to_remote.count then
      if to_remote.slots[i].kind = MSG_CREDIT then
        count := count + to_remote.slots[i].count;
      end;
    end;
    if i < to_block.count then
      if to_block.slots[i].kind = MSG_DATA then
        if to_block.slots[i].credited then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

procedure return_credit();
begin
  assert credits_pending < CREDIT_MAX "credit counter overflow";
  credits_pending := credits_pending + 1;
end;

procedure drop_staged(id: id_t);
begin
  if entries[id].staged then
    undefine staging[entries[id].slot];
    staging[entries[id].slot].owner := OWNER_NONE;
    undefine entries[id].slot;
    entries[id].staged := false;
    return_credit();
  end;
end;

procedure finish(id: id_t; status: status_t);
begin
  if status != STATUS_DONE then
    drop_staged(id);
  end;
  entries[id].state := ENTRY_DONE;
  entries[id].status := status;
  undefine entries[id].response;
  undefine entries[id].retries;
end;

-- receive handlers

procedure receive_response(message: message_t);
var id: id_t;
begin
  id := message.id;
  assert !message.stale "RESPONSE of an earlier request";
  assert entries[id].state = ENTRY_SENT & !entries[id].response "RESPONSE the entry does not expect";
  if message.failed then
    cover "error RESPONSE after DATA" entries[id].staged;
    finish(id, STATUS_ERROR);
  elsif entries[id].op = OP_WRITE | entries[id].staged then
    finish(id, STATUS_DONE);
  else
    entries[id].response := true;
  end;
end;

procedure receive_data(message: message_t);
var id: id_t;
var found: boolean;
var slot: slot_t;
var waiting: boolean;
var spent: boolean;
var pending_before: credit_t;
begin
  pending_before := credits_pending;
  found := false;
  for s: slot_t do
    if !found & staging[s].owner = OWNER_NONE then
      found := true;
      slot := s;
    end;
  end;

  -- An entry waits for data from allocation on, as the table's data_ready does.
  waiting := false;
  if message.id < ID_COUNT then
    id := message.id;
    if entries[id].state = ENTRY_NEW | entries[id].state = ENTRY_SENT then
      waiting := entries[id].op = OP_READ & !entries[id].staged;
    end;
  end;

  assert waiting | message.stray "DATA the entry does not expect";
  spent := remote_count > 0 & found;
  if spent then
    remote_count := remote_count - 1;
  end;

  if spent & waiting then
    assert !message.stale "DATA of an earlier request";
    staging[slot].owner := OWNER_ENTRY;
    staging[slot].id := id;
    staging[slot].stale := message.stale;
    entries[id].staged := true;
    entries[id].slot := slot;
    cover "DATA after RESPONSE" entries[id].response;
    if entries[id].response then
      finish(id, STATUS_DONE);
    end;

  elsif spent then
    -- ignored, and the credit that the remote spent on it goes back
    return_credit();
    stray_gathered := true;
    if message.id = ID_COUNT then
      cover "ignored DATA for an ID outside the table" true;
    elsif entries[id].state = ENTRY_SENT then
      cover "ignored DATA for a write" entries[id].op = OP_WRITE;
      cover "ignored DATA for a read that has its data" entries[id].staged;
    end;
    cover "ignored DATA's credit gathered with a freed slot's" credits_pending > 1;

  else
    assert !(message.credited & waiting) "DATA refused although the remote holds a credit";
    cover "ignored DATA without a credit" true;
    cover "ignored DATA without a credit before the grant" grant_due;
  end;

  assert message.credited | credits_pending = pending_before "credit returned for DATA sent without a credit";
  assert credits_out() <= applied_credits "credit returned twice";
end;

procedure receive_retry(message: message_t);
var id: id_t;
begin
  id := message.id;
  assert !message.stale "RETRY of an earlier request";
  assert entries[id].state = ENTRY_SENT & !entries[id].response "RETRY the entry does not expect";
  if entries[id].retries >= retry_limit then
    cover "retry limit reached" true;
    finish(id, STATUS_LIMIT);
  else
    cover "RETRY after DATA" entries[id].staged;
    entries[id].retries := entries[id].retries + 1;
    drop_staged(id);
    entries[id].state := ENTRY_REPLAY;
  end;
end;

procedure receive_config(message: message_t);
begin
  switch message.register
  case REG_ORDER:
    order_next := message.value;
    order_pending := true;
  case REG_RETRY_LIMIT:
    retry_limit := message.value;
  case REG_DATA_CREDITS:
    data_credits := message.value;
  end;
end;

-- Every message still on its way for an ID is marked when the ID is taken again, so
-- that the checks can tell it from the new request's own.

procedure mark_queue(var queue: queue_t; id: id_t);
begin
  for i: queue_index_t do
    if i < queue.count then
      switch queue.slots[i].kind
      case MSG_READ, MSG_WRITE, MSG_RESPONSE, MSG_DATA, MSG_RETRY:
        if queue.slots[i].id = id then
          queue.slots[i].stale := true;
        end;
      else
      end;
    end;
  end;
end;

procedure mark_stale(id: id_t);
begin
  mark_queue(to_remote, id);
  mark_queue(to_block, id);
  if held[id].busy then
    held[id].stale := true;
  end;
end;

-- fabric intake

ruleset op: opcode_t; line: line_t; channel: channel_t do
  rule "fabric request"
    !quiet & link = LINK_UP & !grant_due & !order_pending & !cam_hit(line, channel)
    & exists i: id_t do entries[i].state = ENTRY_FREE endexists
  ==>
  var id: id_t;
  var found: boolean;
  begin
    found := false;
    for i: id_t do
      if !found & entries[i].state = ENTRY_FREE then
        id := i;
        found := true;
      end;
    end;

    entries[id].state := ENTRY_NEW;
    entries[id].op := op;
    entries[id].line := line;
    entries[id].channel := channel;
    entries[id].response := false;
    entries[id].staged := false;
    entries[id].retries := 0;
    mark_stale(id);
    for j: id_t do
      older[j][id] := entries[j].state != ENTRY_FREE & j != id;
    end;
  end;
end;

-- block transmit

ruleset id: id_t do
  rule "block sends request"
    link = LINK_UP & !grant_due & room(to_remote)
    & (entries[id].state = ENTRY_NEW | entries[id].state = ENTRY_REPLAY)
  ==>
  var message: message_t;
  begin
    undefine message;
    if entries[id].op = OP_READ then
      message.kind := MSG_READ;
    else
      message.kind := MSG_WRITE;
    end;
    message.id := id;
    message.stale := false;
    message.line := entries[id].line;
    message.channel := entries[id].channel;
    push(to_remote, message);
    entries[id].state := ENTRY_SENT;
  end;
end;

-- The first CREDIT after link up carries the grant and any credit freed since. A
-- DATA_CREDITS write that arrives after link up waits for the next one.

rule "block grants credits"
  link = LINK_UP & grant_due & room(to_remote)
==>
var message: message_t;
begin
  if credits_pending > 0 then
    undefine message;
    message.kind := MSG_CREDIT;
    message.count := credits_pending;
    message.stray := false;
    push(to_remote, message);
  end;
  remote_count := credits_pending;
  credits_pending := 0;
  grant_due := false;
end;

rule "block returns credits"
  link = LINK_UP & !grant_due & credits_pending > 0 & room(to_remote)
==>
var message: message_t;
begin
  undefine message;
  message.kind := MSG_CREDIT;
  message.count := credits_pending;
  message.stray := stray_gathered;
  push(to_remote, message);
  remote_count := remote_count + credits_pending;
  credits_pending := 0;
  stray_gathered := false;
end;

rule "block sends LRST_REQ"
  link = LINK_DOWN & room(to_remote)
==>
var message: message_t;
begin
  undefine message;
  message.kind := MSG_LRST_REQ;
  message.round := round;
  push(to_remote, message);
  link := LINK_RESET;
end;

rule "block sends START"
  link = LINK_START & room(to_remote)
==>
var message: message_t;
begin
  undefine message;
  message.kind := MSG_START;
  push(to_remote, message);
  link := LINK_ALIGN;
end;

-- block receive

-- The grant leaves out staging slots still in use from before the link went down, and
-- credits gathered before it are dropped, because the remote lost its own.

procedure grant_credits();
var held_slots: 0..SLOT_COUNT;
begin
  held_slots := 0;
  for s: slot_t do
    if staging[s].owner != OWNER_NONE then
      held_slots := held_slots + 1;
    end;
  end;
  cover "grant with a slot still held" held_slots > 0;
  cover "ignored DATA's credit dropped at the grant" stray_gathered;
  cover "ignored DATA before a DATA_CREDITS write takes effect" strays_left = 0 & data_credits != applied_credits;
  if data_credits > held_slots then
    credits_pending := data_credits - held_slots;
  else
    credits_pending := 0;
  end;
  stray_gathered := false;
  remote_count := 0;

  applied_credits := data_credits;
  assert credits_pending + slots_in_use() = applied_credits "grant is not DATA_CREDITS less the slots in use";
end;

procedure block_receive(message: message_t);
begin
  switch link
  case LINK_UP:
    switch message.kind
    case MSG_RESPONSE:
      receive_response(message);
    case MSG_DATA:
      receive_data(message);
    case MSG_RETRY:
      receive_retry(message);
    case MSG_CONFIG:
      receive_config(message);
    else
      error "link message while the link is up";
    end;

  case LINK_DOWN, LINK_RESET, LINK_START:
    -- every slot of the old link is discarded, and so is an LRST_ACK of the last round
    cover "LRST_ACK of the last round" message.kind = MSG_LRST_ACK & message.round != round;
    if message.kind = MSG_LRST_ACK & link = LINK_RESET & message.round = round then
      -- taking it starts a new round, so that the remote's late LRST_ACKs for this one are
      -- ignored after any later link down
      round := !round;
      link := LINK_START;
    end;

  case LINK_ALIGN:
    switch message.kind
    case MSG_START:
      link := LINK_UP;
      grant_due := true;
      grant_credits();
    case MSG_LRST_ACK:
      -- the remote answers every LRST_REQ still in flight
    else
      error "old-link message after LRST_ACK";
    end;
  end;
end;

rule "block receives"
  to_block.count > 0
==>
var message: message_t;
begin
  message := to_block.slots[0];
  pop(to_block);
  block_receive(message);
end;

-- configuration

rule "ORDER applies"
  order_pending & table_empty()
==>
begin
  order := order_next;
  order_pending := false;
  undefine order_next;
end;

-- fabric completion port

ruleset id: id_t do
  rule "completion header taken"
    entries[id].state = ENTRY_DONE & !port_busy
  ==>
  begin
    if entries[id].op = OP_READ & entries[id].status = STATUS_DONE then
      assert entries[id].staged "read completion without staged data";
      assert !staging[entries[id].slot].stale "completion carries another request's data";
      undefine staging[entries[id].slot];
      staging[entries[id].slot].owner := OWNER_PORT;
      port_slot := entries[id].slot;
      port_busy := true;
    else
      assert !entries[id].staged "staged data left behind";
    end;

    undefine entries[id];
    entries[id].state := ENTRY_FREE;
    for j: id_t do
      older[id][j] := false;
      older[j][id] := false;
    end;
  end;
end;

rule "completion data beat taken"
  port_busy
==>
begin
  undefine staging[port_slot];
  staging[port_slot].owner := OWNER_NONE;
  undefine port_slot;
  port_busy := false;
  return_credit();
end;

-- link reset

rule "link goes down"
  !quiet & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  cover "link down with a request at the remote" exists j: id_t do held[j].busy endexists;
  cover "ignored DATA's credit gathered at link down" stray_gathered;

  link := LINK_DOWN;
  grant_due := false;
  remote_count := 0;
  for i: id_t do
    if entries[i].state != ENTRY_FREE then
      finish(i, STATUS_RESET);
    end;
  end;
end;

-- remote

rule "remote receives"
  to_remote.count > 0
==>
var message: message_t;
var id: id_t;
begin
  message := to_remote.slots[0];
  pop(to_remote);

  switch message.kind
  case MSG_READ, MSG_WRITE:
    assert remote_link = REMOTE_UP "request before the link is up";
    id := message.id;
    assert !held[id].busy "request for an ID the remote still holds";
    for j: id_t do
      if held[j].busy then
        assert held[j].line != message.line "two requests to one line at the remote";
        assert !(older[j][id] & order_bit(order, message.channel, held[j].channel))
          "request overtakes an older request of an ordered channel";
      end;
    end;
    cover "two requests at the remote" exists j: id_t do held[j].busy endexists;
    held[id].busy := true;
    if message.kind = MSG_READ then held[id].op := OP_READ; else held[id].op := OP_WRITE; end;
    held[id].stale := message.stale;
    held[id].line := message.line;
    held[id].channel := message.channel;
    held[id].phase := PHASE_WAIT;

  case MSG_CREDIT:
    assert remote_link = REMOTE_UP "CREDIT before the link is up";
    assert remote_credits + message.count <= SLOT_COUNT "credits beyond the staging slots";
    remote_credits := remote_credits + message.count;
    cover "ignored DATA's credit back and all of DATA_CREDITS at the remote" message.stray & remote_credits = applied_credits;

  case MSG_LRST_REQ:
    for j: id_t do
      undefine held[j];
      held[j].busy := false;
    end;
    remote_credits := 0;
    remote_round := message.round;
    remote_link := REMOTE_ACK;

  case MSG_START:
    assert remote_link = REMOTE_ACK | remote_link = REMOTE_RESET "START the remote does not expect";
    remote_link := REMOTE_START;
    ack_again := false;

  else
    error "message the remote does not expect";
  end;
end;

-- The remote keeps answering until our LRST_REQ stops, so it may send a second one.

rule "remote sends LRST_ACK"
  (remote_link = REMOTE_ACK | remote_link = REMOTE_RESET & ack_again) & room(to_block)
==>
var message: message_t;
begin
  undefine message;
  message.kind := MSG_LRST_ACK;
  message.round := remote_round;
  push(to_block, message);
  ack_again := remote_link = REMOTE_ACK;
  remote_link := REMOTE_RESET;
end;

rule "remote sends START"
  remote_link = REMOTE_START & room(to_block)
==>
var message: message_t;
begin
  undefine message;
  message.kind := MSG_START;
  push(to_block, message);
  remote_link := REMOTE_UP;
end;

procedure release(id: id_t);
begin
  undefine held[id];
  held[id].busy := false;
end;

procedure answer(kind: kind_t; id: id_t; failed: boolean);
var message: message_t;
begin
  undefine message;
  message.kind := kind;
  message.id := id;
  if kind = MSG_RESPONSE then
    message.failed := failed;
  end;
  if kind = MSG_DATA then
    message.credited := true;
    message.stray := false;
  end;
  message.stale := held[id].stale;
  push(to_block, message);
end;

ruleset id: id_t do
  rule "remote sends RESPONSE done"
    remote_link = REMOTE_UP & room(to_block) & held[id].busy & held[id].phase != PHASE_RESPONDED
  ==>
  begin
    answer(MSG_RESPONSE, id, false);
    if held[id].op = OP_READ & held[id].phase = PHASE_WAIT then
      held[id].phase := PHASE_RESPONDED;
    else
      release(id);
    end;
  end;

  rule "remote sends RESPONSE error"
    remote_link = REMOTE_UP & room(to_block) & held[id].busy & held[id].phase != PHASE_RESPONDED
  ==>
  begin
    answer(MSG_RESPONSE, id, true);
    release(id);
  end;

  rule "remote sends DATA"
    remote_link = REMOTE_UP & room(to_block) & held[id].busy & held[id].op = OP_READ
    & held[id].phase != PHASE_DATA_SENT & remote_credits > 0
  ==>
  begin
    answer(MSG_DATA, id, false);
    remote_credits := remote_credits - 1;
    if held[id].phase = PHASE_RESPONDED then
      release(id);
    else
      held[id].phase := PHASE_DATA_SENT;
    end;
  end;

  rule "remote sends RETRY"
    remote_link = REMOTE_UP & room(to_block) & held[id].busy & held[id].phase != PHASE_RESPONDED
  ==>
  begin
    answer(MSG_RETRY, id, false);
    release(id);
  end;
end;

-- The remote may also send a DATA that the block will ignore: a second DATA for a read,
-- DATA for a write or DATA for an ID outside the table.

function stray_target(id: message_id_t): boolean;
begin
  if id = ID_COUNT then
    return true;
  end;
  return held[id].busy & (held[id].op = OP_WRITE | held[id].phase = PHASE_DATA_SENT);
end;

-- A DATA without a credit is decoded before anything else moves, so that the block's
-- count of the remote's credits is still zero. With a CREDIT on its way the block
-- cannot tell such a DATA from one that spends a credit.

ruleset id: message_id_t; credited: boolean do
  rule "remote sends a stray DATA"
    remote_link = REMOTE_UP & stray_target(id)
    & (credited & strays_left > 0 & remote_credits > 0 & room(to_block)
       | !credited & STRAY_DATA > 0 & remote_credits = 0 & to_block.count = 0 & remote_count = 0)
  ==>
  var message: message_t;
  begin
    undefine message;
    message.kind := MSG_DATA;
    message.id := id;
    message.stale := false;
    if id < ID_COUNT then
      if held[id].busy then
        message.stale := held[id].stale;
      end;
    end;
    message.credited := credited;
    message.stray := true;
    if credited then
      strays_left := strays_left - 1;
      remote_credits := remote_credits - 1;
      push(to_block, message);
    else
      block_receive(message);
    end;
  end;
end;

ruleset register: register_t; value: order_t do
  rule "remote sends CONFIG"
    !quiet & remote_link = REMOTE_UP & room(to_block) & configs_left > 0
    & (register = REG_ORDER & value = ORDER_SAMPLE & CHANNEL_COUNT > 1
       | register = REG_RETRY_LIMIT & value = 0
       | register = REG_DATA_CREDITS & value = 1)
  ==>
  var message: message_t;
  begin
    undefine message;
    message.kind := MSG_CONFIG;
    message.register := register;
    message.value := value;
    push(to_block, message);
    configs_left := configs_left - 1;
  end;
end;

-- start from reset, with the link down

startstate
begin
  link := LINK_DOWN;
  round := false;
  grant_due := false;
  for i: id_t do
    undefine entries[i];
    entries[i].state := ENTRY_FREE;
    for j: id_t do
      older[i][j] := false;
    end;
  end;
  for s: slot_t do
    undefine staging[s];
    staging[s].owner := OWNER_NONE;
  end;
  port_busy := false;
  undefine port_slot;
  credits_pending := 0;
  remote_count := 0;
  order := 0;
  order_pending := false;
  undefine order_next;
  retry_limit := MAX_RETRY_LIMIT;
  data_credits := SLOT_COUNT;
  resets_left := LINK_RESETS;
  configs_left := CONFIG_WRITES;
  quiet := false;
  applied_credits := 0;
  strays_left := STRAY_DATA;
  stray_gathered := false;

  remote_link := REMOTE_UP;
  remote_round := false;
  ack_again := false;
  for i: id_t do
    undefine held[i];
    held[i].busy := false;
  end;
  remote_credits := 0;

  undefine to_remote;
  to_remote.count := 0;
  undefine to_block;
  to_block.count := 0;
end;

-- properties

invariant "staging slot has one owner"
  forall s: slot_t do
    (staging[s].owner = OWNER_ENTRY
      -> entries[staging[s].id].staged & entries[staging[s].id].slot = s)
    & (staging[s].owner = OWNER_PORT -> port_busy & port_slot = s)
  endforall
  & forall i: id_t do
    entries[i].state != ENTRY_FREE & entries[i].staged
      -> staging[entries[i].slot].owner = OWNER_ENTRY & staging[entries[i].slot].id = i
  endforall;

invariant "credits beyond DATA_CREDITS"
  credits_out() <= applied_credits;

-- While the link is up every credit of DATA_CREDITS is somewhere.
invariant "credit lost"
  link = LINK_UP -> credits_out() = applied_credits;

invariant "block counts beyond DATA_CREDITS"
  credits_pending + remote_count + slots_in_use() <= applied_credits;

cover "ORDER write held" order_pending & !table_empty();
cover "every staging slot in use" forall s: slot_t do staging[s].owner != OWNER_NONE endforall;
cover "completion in progress over a link reset" port_busy & link = LINK_RESET;

-- Deadlock. The fabric and the remote may stop starting new work at any time. From
-- then on every path is finite, so a state that has not drained and has no move left
-- shows as stuck.

rule "environment goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "everything drained"
  quiet & link = LINK_UP & !grant_due & table_empty() & !port_busy
==>
begin
  quiet := false;
end;
