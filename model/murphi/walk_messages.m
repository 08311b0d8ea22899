const
  PAGES: 2;
  WALK_SLOTS: 2;
  IDS: 2;
  I_IDS: 1;
  RESTARTS: 2;
  QUEUE: 4;
  REQUESTS: 3;
  PURGES: 1;

type
  page_t: 0..PAGES-1;
  walk_t: 0..WALK_SLOTS-1;
  response_id_t: 0..WALK_SLOTS;
  id_t: 0..IDS-1;
  port_t: enum { iport, dport };
  status_t: enum { done, fault, error_status, retry };
  step_t: enum { directory, upper, lower };
  data_t: enum { table_entry, leaf_entry, absent_entry, bad_data };
  walk_state_t: enum { walk_idle, walk_fetching, walk_reporting };
  message_kind_t: enum { walk_start, walk_init_start };

  request_r: record
    busy: boolean;
    page: page_t;
  end;

  requester_r: record
    present: boolean;
    id: id_t;
  end;

  entry_r: record
    busy: boolean;
    page: page_t;
    requester: array [port_t] of requester_r;
    purged: boolean;
  end;

  walk_r: record
    state: walk_state_t;
    page: page_t;
    step: step_t;
    repeated: boolean;
    restarts: 0..RESTARTS;
    restarted: boolean;
    purged: boolean;
    status: status_t;
    stale: boolean;
    passed: 0..WALK_SLOTS-1;
  end;

  message_r: record
    kind: message_kind_t;
    slot: walk_t;
    page: page_t;
    purged: boolean;
  end;

  fetch_r: record
    present: boolean;
    page: page_t;
  end;

  answer_r: record
    present: boolean;
    page: page_t;
    data: data_t;
    stale: boolean;
  end;

  translation_r: record
    valid: boolean;
    stale: boolean;
  end;

var
  outstanding: array [port_t] of array [id_t] of request_r;
  tlb: array [page_t] of translation_r;
  table: array [walk_t] of entry_r;
  queue: array [0..QUEUE-1] of message_r;
  queued: 0..QUEUE;
  walk: array [walk_t] of walk_r;
  cache: translation_r;
  last_installed: walk_t;
  l2_request: array [walk_t] of fetch_r;
  fetch_outstanding: array [walk_t] of boolean;
  l2_taken: array [walk_t] of fetch_r;
  l2_response: array [walk_t] of answer_r;
  purge_request: boolean;
  purging: boolean;
  initializing: boolean;
  walk_init_done: boolean;
  requests_left: 0..REQUESTS;
  purges_left: 0..PURGES;

function open_block(): boolean;
begin
  return !purging & !initializing;
end;

procedure send(kind: message_kind_t; slot: walk_t; page: page_t);
begin
  assert queued < QUEUE "walk unit queue overflow";
  undefine queue[queued];
  queue[queued].kind := kind;
  if kind = walk_start then
    queue[queued].slot := slot;
    queue[queued].page := page;
    queue[queued].purged := false;
  end;
  queued := queued + 1;
end;

procedure fetch(k: walk_t);
begin
  assert !l2_request[k].present & !fetch_outstanding[k] & !l2_response[k].present "second outstanding L2 request of a walk slot";
  l2_request[k].present := true;
  l2_request[k].page := walk[k].page;
  walk[k].state := walk_fetching;
end;

procedure finish(k: walk_t; status: status_t);
begin
  walk[k].state := walk_reporting;
  walk[k].passed := 0;
  if walk[k].purged then
    walk[k].status := retry;
  else
    walk[k].status := status;
  end;
  undefine walk[k].step;
  undefine walk[k].repeated;
end;

procedure respond(p: port_t; i: id_t; status: status_t; page: page_t);
begin
  assert outstanding[p][i].busy "response for a request that is not outstanding";
  assert outstanding[p][i].page = page "response carries another page";
  undefine outstanding[p][i];
  outstanding[p][i].busy := false;
end;

procedure start_initialization();
begin
  initializing := true;
  walk_init_done := false;
  for g: page_t do
    undefine tlb[g];
    tlb[g].valid := false;
  end;
  send(walk_init_start, 0, 0);
end;

startstate "core reset"
begin
  for p: port_t do
    for i: id_t do
      undefine outstanding[p][i];
      outstanding[p][i].busy := false;
    end;
  end;
  for k: walk_t do
    undefine table[k];
    table[k].busy := false;
    undefine walk[k];
    walk[k].state := walk_idle;
    undefine l2_request[k];
    l2_request[k].present := false;
    fetch_outstanding[k] := false;
    undefine l2_taken[k];
    l2_taken[k].present := false;
    undefine l2_response[k];
    l2_response[k].present := false;
  end;
  undefine queue;
  queued := 0;
  undefine cache;
  cache.valid := false;
  last_installed := WALK_SLOTS - 1;
  purge_request := false;
  purging := false;
  requests_left := REQUESTS;
  purges_left := PURGES;
  start_initialization();
end;

-- lookup and miss handling, one step
ruleset p: port_t; i: id_t; g: page_t do
rule "L1 request"
  open_block() & requests_left > 0 & !outstanding[p][i].busy & (p = dport | i < I_IDS)
==>
var
  found: walk_t;
  match: boolean;
  free: boolean;
begin
  requests_left := requests_left - 1;
  outstanding[p][i].busy := true;
  outstanding[p][i].page := g;

  if tlb[g].valid then
    assert !tlb[g].stale "hit on a translation from before a purge";
    respond(p, i, done, g);
    return;
  end;

  match := false;
  free := false;
  for k: walk_t do
    if table[k].busy & table[k].page = g then
      match := true;
      found := k;
    end;
  end;
  for k: walk_t do
    if !free & !table[k].busy then
      free := true;
      if !match then
        found := k;
      end;
    end;
  end;

  if match then
    if !table[found].purged & !table[found].requester[p].present then
      table[found].requester[p].present := true;
      table[found].requester[p].id := i;
    else
      respond(p, i, retry, g);
    end;
  elsif free then
    table[found].busy := true;
    table[found].page := g;
    table[found].purged := false;
    for q: port_t do
      table[found].requester[q].present := false;
      undefine table[found].requester[q].id;
    end;
    table[found].requester[p].present := true;
    table[found].requester[p].id := i;
    send(walk_start, found, g);
  else
    respond(p, i, retry, g);
  end;
end;
end;

-- Walk starts and the walk-cache initialization reach the walk unit in the
-- order sent. The walk_purge pulse acts in the cycle of acceptance, so it is
-- applied in the acceptance rule and not queued.
rule "walk unit takes a message"
  queued > 0
==>
var
  message: message_r;
begin
  message := queue[0];
  for j := 0 to QUEUE - 2 do
    queue[j] := queue[j + 1];
  end;
  undefine queue[QUEUE - 1];
  queued := queued - 1;

  switch message.kind
  case walk_start:
    alias w: walk[message.slot] do
      if w.state != walk_idle then
        error "walk start for a busy walk slot";
      end;
      w.page := message.page;
      w.repeated := false;
      w.restarts := 0;
      w.restarted := false;
      w.purged := message.purged;
      w.stale := false;
      undefine w.status;
      if cache.valid then
        w.stale := cache.stale;
        w.step := lower;
      else
        w.step := directory;
      end;
      fetch(message.slot);
    end;
  case walk_init_start:
    undefine cache;
    cache.valid := false;
    walk_init_done := true;
  end;
end;

-- The walk unit takes a response as the answer only while its slot has a
-- fetch outstanding, from the take until the response, and ignores any other.
-- l2_taken is the L2 controller's record of the fetches it took, kept apart
-- from the walk unit's own flag so that the two can be compared.
procedure receive(id: response_id_t; page: page_t; data: data_t);
begin
  if id < WALK_SLOTS then
    if fetch_outstanding[id] then
      assert l2_taken[id].present "L2 response with no fetch outstanding taken as the answer";
      fetch_outstanding[id] := false;
      l2_response[id].present := true;
      l2_response[id].page := page;
      l2_response[id].data := data;
      l2_response[id].stale := false;
    end;
  end;
end;

function taken_by_l2(id: response_id_t): boolean;
begin
  if id < WALK_SLOTS then
    return l2_taken[id].present;
  end;
  return false;
end;

ruleset k: walk_t do
rule "L2 takes a fetch"
  l2_request[k].present
==>
begin
  assert !l2_taken[k].present "two fetches with one id outstanding";
  l2_taken[k] := l2_request[k];
  fetch_outstanding[k] := true;
  undefine l2_request[k];
  l2_request[k].present := false;
end;
end;

-- The L2 answers each fetch it took once, in any order, with good data or bad
-- data. A data parity error and l2_rsp_err take the same path and are one
-- value here.
ruleset k: walk_t; data: data_t do
rule "L2 response"
  l2_taken[k].present
==>
var
  page: page_t;
begin
  page := l2_taken[k].page;
  receive(k, page, data);
  undefine l2_taken[k];
  l2_taken[k].present := false;
end;
end;

-- A response whose id has no fetch outstanding at the L2: before the fetch is
-- offered, while it waits on the pins, after its walk or with an id of no
-- walk slot. It carries a table entry, which would let a walk go on if it
-- were taken.
ruleset id: response_id_t do
rule "stray L2 response"
  !taken_by_l2(id)
==>
begin
  receive(id, 0, table_entry);
end;
end;

-- one walk step on a response; mismatch stands for a residue, address-parity
-- or lockstep mismatch of the step
ruleset k: walk_t; mismatch: boolean do
rule "walk step"
  l2_response[k].present
==>
var
  answer: answer_r;
begin
  answer := l2_response[k];
  undefine l2_response[k];
  l2_response[k].present := false;

  alias w: walk[k] do
    if w.state != walk_fetching then
      error "L2 response for a walk slot with no request";
    end;
    assert answer.page = w.page "L2 response of another page";

    if w.purged then
      finish(k, retry);
      return;
    end;

    if answer.data = bad_data then
      if w.repeated then
        finish(k, error_status);
      else
        w.repeated := true;
        fetch(k);
      end;
      return;
    end;

    if mismatch then
      if w.restarts = RESTARTS then
        finish(k, error_status);
      else
        w.restarts := w.restarts + 1;
        w.restarted := true;
        w.step := directory;
        w.repeated := false;
        w.stale := false;
        fetch(k);
      end;
      return;
    end;

    w.stale := w.stale | answer.stale;
    w.repeated := false;
    switch w.step
    case directory:
      if answer.data = table_entry then
        w.step := upper;
        fetch(k);
      else
        finish(k, fault);
      end;
    case upper:
      switch answer.data
      case table_entry:
        if !w.restarted then
          assert !w.stale "walk cache filled from before a purge";
          cache.valid := true;
          cache.stale := false;
        end;
        w.step := lower;
        fetch(k);
      case leaf_entry:
        finish(k, done);
      else
        finish(k, fault);
      end;
    case lower:
      if answer.data = leaf_entry then
        finish(k, done);
      else
        finish(k, fault);
      end;
    end;
  end;
end;
end;

function next_completion(): walk_t;
var
  k: walk_t;
begin
  for n := 1 to WALK_SLOTS do
    k := (last_installed + n) % WALK_SLOTS;
    if walk[k].state = walk_reporting then
      return k;
    end;
  end;
  return last_installed;
end;

-- install of one completion with the responses riding in its slot, the
-- finished walks taken round robin after the slot installed last
ruleset k: walk_t do
rule "install"
  open_block() & walk[k].state = walk_reporting & next_completion() = k
==>
begin
  for j: walk_t do
    if j != k & walk[j].state = walk_reporting then
      assert walk[j].passed < WALK_SLOTS - 1 "ended walk waits past the completions of the other slots";
      walk[j].passed := walk[j].passed + 1;
    end;
  end;
  last_installed := k;

  alias entry: table[k] do
    if !entry.busy then
      error "completion for a free walk-table entry";
    end;
    assert walk[k].page = entry.page "completion of another page";
    if walk[k].status = done & !entry.purged then
      assert !walk[k].stale "install of a translation from before a purge";
      tlb[entry.page].valid := true;
      tlb[entry.page].stale := false;
    end;
    for p: port_t do
      if entry.requester[p].present then
        if entry.purged then
          respond(p, entry.requester[p].id, retry, entry.page);
        else
          respond(p, entry.requester[p].id, walk[k].status, entry.page);
        end;
      end;
    end;
    undefine entry;
    entry.busy := false;
  end;
  undefine walk[k];
  walk[k].state := walk_idle;
end;
end;

rule "purge command"
  !purge_request & purges_left > 0
==>
begin
  purge_request := true;
  purges_left := purges_left - 1;
end;

-- The page tables were changed before the command, so everything fetched
-- until now is marked stale (ghost state, no hardware behind it).
rule "purge accepted"
  purge_request & open_block()
==>
begin
  purge_request := false;
  purging := true;
  for k: walk_t do
    if table[k].busy then
      table[k].purged := true;
    end;
    if walk[k].state != walk_idle then
      walk[k].stale := true;
    end;
    if l2_response[k].present then
      l2_response[k].stale := true;
    end;
  end;
  for g: page_t do
    if tlb[g].valid then
      tlb[g].stale := true;
    end;
  end;
  if cache.valid then
    cache.stale := true;
  end;

  -- walk_purge marks the busy walks and a start still on its way
  for k: walk_t do
    if walk[k].state != walk_idle then
      walk[k].purged := true;
    end;
  end;
  for j := 0 to QUEUE - 1 do
    if j < queued & queue[j].kind = walk_start then
      queue[j].purged := true;
    end;
  end;
  start_initialization();
end;

rule "initialization done"
  initializing & walk_init_done
==>
begin
  initializing := false;
  purging := false;
end;

invariant "translation from before a purge survives initialization"
  open_block() -> forall g: page_t do !(tlb[g].valid & tlb[g].stale) end
                  & !(cache.valid & cache.stale);

invariant "accepted request lost"
  forall p: port_t do forall i: id_t do
    outstanding[p][i].busy ->
      exists k: walk_t do table[k].busy & table[k].requester[p].present & table[k].requester[p].id = i end
  end end;

invariant "walk table and walk unit disagree on purge"
  forall k: walk_t do
    walk[k].state != walk_idle -> walk[k].purged = table[k].purged
  end;

invariant "walk slot free with a fetch offered or outstanding"
  forall k: walk_t do
    l2_request[k].present | fetch_outstanding[k] | l2_taken[k].present | l2_response[k].present
      -> walk[k].state = walk_fetching & table[k].busy
  end;

invariant "restarts or repeats past their limit"
  forall k: walk_t do
    walk[k].state = walk_fetching -> walk[k].restarts <= RESTARTS
  end;

liveness "every accepted request is answered"
  forall p: port_t do forall i: id_t do !outstanding[p][i].busy end end;
