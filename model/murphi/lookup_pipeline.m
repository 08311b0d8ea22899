const
  PAGES: 2;
  WAYS: 2;
  WALK_SLOTS: 2;
  IDS: 2;
  I_IDS: 1;
  HINT_PAGES: 2;
  REQUESTS: 4;
  HINTS: 1;
  PURGES: 1;
  LAST_STAGE: 4;

type
  page_t: 0..PAGES-1;
  way_t: 0..WAYS-1;
  walk_t: 0..WALK_SLOTS-1;
  id_t: 0..IDS-1;
  hint_index_t: 0..HINT_PAGES-1;
  stage_t: 0..LAST_STAGE;
  port_t: enum { iport, dport };
  kind_t: enum { empty, lookup, hint_page, install, init_write };
  grant_t: enum { no_grant, grant_i, grant_d, grant_install, grant_init };
  status_t: enum { done, fault, retry, attached };
  hint_status_t: enum { hint_hit, hint_last, hint_dropped };
  init_t: enum { init_idle, init_drain, init_writing };
  walker_state_t: enum { walker_idle, walker_walking, walker_reporting };
  ways_t: array [way_t] of boolean;

  way_r: record
    valid: boolean;
    page: page_t;
    uncorrectable: boolean;
    stale: boolean;
  end;

  slot_r: record
    kind: kind_t;
    port: port_t;
    id: id_t;
    page: page_t;
    index: hint_index_t;
    hit: boolean;
    hit_stale: boolean;
    valid_ways: ways_t;
    uncorrectable_ways: ways_t;
    status: status_t;
    walk: walk_t;
    purged: boolean;
    wrote: boolean;
    late: boolean;
  end;

  requester_r: record
    present: boolean;
    id: id_t;
  end;

  entry_r: record
    busy: boolean;
    page: page_t;
    valid_ways: ways_t;
    uncorrectable_ways: ways_t;
    requester: array [port_t] of requester_r;
    completing: boolean;
    purged: boolean;
    stale: boolean;
  end;

  walker_r: record
    state: walker_state_t;
    status: status_t;
    purged: boolean;
    start_pending: boolean;
    passed: 0..WALK_SLOTS-1;
  end;

  installer_r: record
    busy: boolean;
    walk: walk_t;
    status: status_t;
  end;

  pins_r: record
    waiting: boolean;
    page: page_t;
    id: id_t;
  end;

  request_r: record
    busy: boolean;
    page: page_t;
  end;

  hint_r: record
    request_valid: boolean;
    request_last: hint_index_t;
    active: boolean;
    last: hint_index_t;
    next: hint_index_t;
    in_flight: boolean;
    result_valid: boolean;
    result_status: hint_status_t;
    result_index: hint_index_t;
  end;

  state_r: record
    pipe: array [stage_t] of slot_r;
    tlb: array [way_t] of way_r;
    round_robin: way_t;
    table: array [walk_t] of entry_r;
    walker: array [walk_t] of walker_r;
    installer: installer_r;
    last_taken: walk_t;
    pins: array [port_t] of pins_r;
    outstanding: array [port_t] of array [id_t] of request_r;
    hint: hint_r;
    grant: grant_t;
    last_grant: port_t;
    init: init_t;
    purge_request: boolean;
    purging: boolean;
    requests_left: 0..REQUESTS;
    hints_left: 0..HINTS;
    purges_left: 0..PURGES;
  end;

var
  s: state_r;

function open_block(var x: state_r): boolean;
begin
  return x.init = init_idle & !x.purging;
end;

function usable_id(p: port_t; i: id_t): boolean;
begin
  return p = dport | i < I_IDS;
end;

function has_free_id(var x: state_r; p: port_t): boolean;
begin
  return exists i: id_t do usable_id(p, i) & !x.outstanding[p][i].busy end;
end;

function free_id(var x: state_r; p: port_t): id_t;
begin
  for i: id_t do
    if usable_id(p, i) & !x.outstanding[p][i].busy then
      return i;
    end;
  end;
  error "no free id";
end;

function other(p: port_t): port_t;
begin
  if p = iport then
    return dport;
  end;
  return iport;
end;

function to_grant(p: port_t): grant_t;
begin
  if p = iport then
    return grant_i;
  end;
  return grant_d;
end;

function pipe_empty(var x: state_r): boolean;
begin
  return forall j: stage_t do x.pipe[j].kind = empty end;
end;

procedure clear_slot(var slot: slot_r);
begin
  undefine slot;
  slot.kind := empty;
end;

procedure clear_entry(var entry: entry_r);
begin
  undefine entry;
  entry.busy := false;
end;

procedure clear_walker(var w: walker_r);
begin
  undefine w;
  w.state := walker_idle;
  w.start_pending := false;
end;

procedure clear_way(var w: way_r);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_hint(var h: hint_r);
begin
  undefine h;
  h.request_valid := false;
  h.active := false;
  h.in_flight := false;
  h.result_valid := false;
end;

procedure respond(p: port_t; i: id_t; status: status_t; page: page_t);
begin
  assert s.outstanding[p][i].busy "response for a request that is not outstanding";
  if status = done then
    assert s.outstanding[p][i].page = page "done response carries another page";
  end;
  undefine s.outstanding[p][i];
  s.outstanding[p][i].busy := false;
end;

procedure core_reset();
begin
  for j: stage_t do
    clear_slot(s.pipe[j]);
  end;
  for w: way_t do
    clear_way(s.tlb[w]);
  end;
  s.round_robin := 0;
  for k: walk_t do
    clear_entry(s.table[k]);
    clear_walker(s.walker[k]);
  end;
  undefine s.installer;
  s.installer.busy := false;
  s.last_taken := WALK_SLOTS - 1;
  for p: port_t do
    undefine s.pins[p];
    s.pins[p].waiting := false;
    for i: id_t do
      undefine s.outstanding[p][i];
      s.outstanding[p][i].busy := false;
    end;
  end;
  clear_hint(s.hint);
  s.grant := no_grant;
  s.last_grant := dport;
  s.init := init_drain;
  s.purge_request := false;
  s.purging := false;
  s.requests_left := REQUESTS;
  s.hints_left := HINTS;
  s.purges_left := PURGES;
end;

-- Every run is bounded: REQUESTS new L1 requests in all (a retried request
-- counts again), HINTS hint requests and PURGES purge commands.
-- A core reset loads every register of the model with its power-on value and
-- abandons the requests with them, so it leads back to the start state and
-- needs no rule of its own.
startstate "core reset"
begin
  core_reset();
end;

-- One clock cycle: the L1 ports drive their pins, a walk may end, the hint
-- result may be taken, and every register loads at the closing edge. A
-- double-bit error enters only through an install write (flip), as the
-- TLB_DOUBLE injection does, which keeps the error events few.
ruleset choice_i: 0..PAGES; choice_d: 0..PAGES; finish: 0..WALK_SLOTS; take_result: boolean; flip: boolean do
rule "cycle"
  (choice_i = 0 | (!s.pins[iport].waiting & has_free_id(s, iport)))
  & (choice_d = 0 | (!s.pins[dport].waiting & has_free_id(s, dport)))
  & (choice_i = 0 | choice_d = 0 | s.requests_left >= 2)
  & (choice_i + choice_d = 0 | s.requests_left >= 1)
  & (finish = 0 | s.walker[finish - 1].state = walker_walking)
  & (!take_result | s.hint.result_valid)
  & (!flip | s.pipe[0].kind = install)
==>
var
  old: state_r;
  choice: array [port_t] of 0..PAGES;
  valid: array [port_t] of boolean;
  asking: array [port_t] of boolean;
  page: array [port_t] of page_t;
  id: array [port_t] of id_t;
  open: boolean;
  accept: boolean;
  take: boolean;
  taken: walk_t;
  j: walk_t;
  drained: boolean;
  hint_wants: boolean;
  granted: port_t;
  status: status_t;
  match: boolean;
  found: walk_t;
  free: boolean;
  victim: way_t;
  written: boolean;
  written_way: way_t;
  installing: walk_t;
  full: boolean;
  k: walk_t;
begin
  old := s;
  choice[iport] := choice_i;
  choice[dport] := choice_d;
  open := open_block(old);
  accept := old.purge_request & open;

  -- request pins
  for p: port_t do
    if old.pins[p].waiting then
      valid[p] := true;
      page[p] := old.pins[p].page;
      id[p] := old.pins[p].id;
    elsif choice[p] > 0 then
      valid[p] := true;
      page[p] := choice[p] - 1;
      id[p] := free_id(old, p);
      s.requests_left := s.requests_left - 1;
    else
      valid[p] := false;
    end;
    asking[p] := valid[p];
  end;

  -- edge 5: responses and result
  alias slot: old.pipe[LAST_STAGE] do
    switch slot.kind
    case lookup:
      if slot.status != attached then
        respond(slot.port, slot.id, slot.status, slot.page);
      end;
    case install:
      alias entry: old.table[slot.walk] do
        assert entry.busy & entry.completing "install slot for an entry that is not completing";
        if slot.purged then
          status := retry;
        else
          status := slot.status;
        end;
        assert !(slot.wrote & status = retry) "written page answered retry";
        if slot.late then
          assert !slot.wrote & status = retry "completion entering after a purge writes or answers other than retry";
        else
          assert (slot.wrote = (slot.status = done)) & status = slot.status "completion entering before a purge does not write and answer its walk's outcome";
        end;
        for p: port_t do
          if entry.requester[p].present then
            assert old.outstanding[p][entry.requester[p].id].busy "walk answers a request that is not outstanding";
            assert old.outstanding[p][entry.requester[p].id].page = entry.page "walk answers a request of another page";
            respond(p, entry.requester[p].id, status, entry.page);
          end;
        end;
      end;
    case hint_page:
      assert old.hint.active & old.hint.in_flight & !old.hint.result_valid "hint result without a page in flight";
      assert slot.index = old.hint.next "hint results out of order";
      assert !(slot.hit & slot.hit_stale & slot.late) "hint after a purge answers a translation from before it";
      s.hint.result_valid := true;
      s.hint.result_index := slot.index;
      if !slot.hit then
        s.hint.result_status := hint_dropped;
      elsif slot.index = old.hint.last then
        s.hint.result_status := hint_last;
      else
        s.hint.result_status := hint_hit;
      end;
    else
    end;
  end;

  -- edge 4: hit or the walk table
  s.pipe[LAST_STAGE] := old.pipe[LAST_STAGE - 1];
  alias slot: s.pipe[LAST_STAGE] do
    if slot.kind = lookup then
      if slot.hit then
        assert !(slot.hit_stale & slot.late) "lookup after a purge answers a translation from before it";
        slot.status := done;
      -- A miss in the acceptance cycle answers retry too, else its walk
      -- escapes the purge marks of that edge.
      elsif old.purging | accept | old.init != init_idle then
        slot.status := retry;
      else
        match := false;
        for j: walk_t do
          if old.table[j].busy & old.table[j].page = slot.page then
            match := true;
            found := j;
          end;
        end;
        if match then
          if old.table[found].completing then
            slot.status := retry;
          elsif !old.table[found].purged & !old.table[found].requester[slot.port].present then
            slot.status := attached;
            s.table[found].requester[slot.port].present := true;
            s.table[found].requester[slot.port].id := slot.id;
          else
            slot.status := retry;
          end;
        else
          free := false;
          for j: walk_t do
            if !free & !old.table[j].busy then
              free := true;
              found := j;
            end;
          end;
          if free then
            slot.status := attached;
            alias entry: s.table[found] do
              entry.busy := true;
              entry.page := slot.page;
              entry.valid_ways := slot.valid_ways;
              entry.uncorrectable_ways := slot.uncorrectable_ways;
              for p: port_t do
                entry.requester[p].present := false;
                undefine entry.requester[p].id;
              end;
              entry.requester[slot.port].present := true;
              entry.requester[slot.port].id := slot.id;
              entry.completing := false;
              entry.purged := false;
              entry.stale := false;
            end;
            s.walker[found].start_pending := true;
          else
            slot.status := retry;
          end;
        end;
      end;
      undefine slot.valid_ways;
      undefine slot.uncorrectable_ways;
    end;
  end;

  -- edges 3 and 2
  s.pipe[3] := old.pipe[2];
  s.pipe[2] := old.pipe[1];

  -- edge 1: array read, install and initialization writes
  s.pipe[1] := old.pipe[0];
  written := false;
  alias slot: s.pipe[1] do
    switch slot.kind
    case lookup, hint_page:
      slot.hit := false;
      for w: way_t do
        slot.valid_ways[w] := old.tlb[w].valid & !old.tlb[w].uncorrectable;
        slot.uncorrectable_ways[w] := old.tlb[w].valid & old.tlb[w].uncorrectable;
        if slot.valid_ways[w] & old.tlb[w].page = slot.page then
          slot.hit := true;
          slot.hit_stale := old.tlb[w].stale;
        end;
      end;
      if !slot.hit then
        undefine slot.hit_stale;
      end;
      if slot.kind = hint_page then
        undefine slot.valid_ways;
        undefine slot.uncorrectable_ways;
      end;
    case install:
      installing := slot.walk;
      alias entry: old.table[slot.walk] do
        -- The slot runs as purged if its walk is purged as it enters the
        -- pipeline or a purge is accepted in that cycle, and both the write
        -- and the answer at edge 5 follow that one decision. Late says the
        -- same from the ghost stale mark, for the checks at edge 5.
        slot.purged := entry.purged | accept;
        slot.late := entry.stale | accept;
        slot.wrote := false;
        if slot.status = done & !slot.purged then
          full := true;
          for w: way_t do
            if !entry.valid_ways[w] | entry.uncorrectable_ways[w] then
              full := false;
            end;
          end;
          victim := old.round_robin;
          if full then
            s.round_robin := (old.round_robin + 1) % WAYS;
          else
            for w: way_t do
              if !full & entry.uncorrectable_ways[w] then
                full := true;
                victim := w;
              end;
            end;
            for w: way_t do
              if !full & !entry.valid_ways[w] then
                full := true;
                victim := w;
              end;
            end;
          end;
          for w: way_t do
            if w != victim then
              assert !(old.tlb[w].valid & !old.tlb[w].uncorrectable & old.tlb[w].page = entry.page) "page installed twice in a set";
              assert !(!old.tlb[w].valid & old.tlb[victim].valid & !old.tlb[victim].uncorrectable) "install evicts a valid way while the set has an invalid way";
            end;
          end;
          s.tlb[victim].valid := true;
          s.tlb[victim].page := entry.page;
          s.tlb[victim].uncorrectable := flip;
          s.tlb[victim].stale := entry.stale;
          slot.wrote := true;
          written := true;
          written_way := victim;
        end;
      end;
    case init_write:
      for w: way_t do
        clear_way(s.tlb[w]);
      end;
      s.init := init_idle;
      s.purging := false;
    else
    end;
  end;


  -- edge 0: request register
  hint_wants := old.hint.active & !old.hint.in_flight;
  clear_slot(s.pipe[0]);
  switch old.grant
  case grant_i, grant_d:
    if old.grant = grant_i then
      granted := iport;
    else
      granted := dport;
    end;
    if valid[granted] then
      s.pipe[0].kind := lookup;
      s.pipe[0].port := granted;
      s.pipe[0].id := id[granted];
      s.pipe[0].page := page[granted];
      s.pipe[0].late := old.purging;
      assert !old.outstanding[granted][id[granted]].busy "request id already outstanding";
      s.outstanding[granted][id[granted]].busy := true;
      s.outstanding[granted][id[granted]].page := page[granted];
      valid[granted] := false;
    elsif hint_wants then
      s.pipe[0].kind := hint_page;
    end;
  case grant_install:
    s.pipe[0].kind := install;
    s.pipe[0].walk := old.installer.walk;
    s.pipe[0].status := old.installer.status;
    undefine s.installer;
    s.installer.busy := false;
  case grant_init:
    s.pipe[0].kind := init_write;
  case no_grant:
  end;
  if s.pipe[0].kind = hint_page then
    s.pipe[0].page := old.hint.next;
    s.pipe[0].index := old.hint.next;
    s.pipe[0].late := old.purging;
    s.hint.in_flight := true;
  end;

  -- requests left waiting
  for p: port_t do
    if valid[p] then
      s.pins[p].waiting := true;
      s.pins[p].page := page[p];
      s.pins[p].id := id[p];
    else
      undefine s.pins[p];
      s.pins[p].waiting := false;
    end;
  end;

  -- walk unit
  for j: walk_t do
    if old.walker[j].start_pending then
      assert old.walker[j].state = walker_idle "walk start for a busy walk slot";
      s.walker[j].state := walker_walking;
      s.walker[j].purged := false;
      s.walker[j].start_pending := false;
    end;
  end;
  if finish > 0 then
    k := finish - 1;
    s.walker[k].state := walker_reporting;
    s.walker[k].passed := 0;
    if old.walker[k].purged then
      s.walker[k].status := retry;
    else
      s.walker[k].status := done;
    end;
  end;

  -- install unit takes one completion, round robin after the last taken
  take := false;
  if !old.installer.busy & open & !accept then
    for n := 1 to WALK_SLOTS do
      j := (old.last_taken + n) % WALK_SLOTS;
      if !take & old.walker[j].state = walker_reporting then
        take := true;
        taken := j;
      end;
    end;
  end;
  if take then
    assert old.table[taken].busy & !old.table[taken].completing "completion for an entry that is not walking";
    for n: walk_t do
      if n != taken & old.walker[n].state = walker_reporting then
        assert old.walker[n].passed < WALK_SLOTS - 1 "ended walk waits past the completions of the other slots";
        s.walker[n].passed := old.walker[n].passed + 1;
      end;
    end;
    s.last_taken := taken;
    s.table[taken].completing := true;
    s.installer.busy := true;
    s.installer.walk := taken;
    s.installer.status := old.walker[taken].status;
    clear_walker(s.walker[taken]);
  end;

  -- hint request and result
  if old.hint.request_valid & !old.hint.active & open then
    s.hint.request_valid := false;
    undefine s.hint.request_last;
    s.hint.active := true;
    s.hint.last := old.hint.request_last;
    s.hint.next := 0;
  end;
  if take_result then
    s.hint.result_valid := false;
    s.hint.in_flight := false;
    if old.hint.result_status = hint_hit then
      s.hint.next := old.hint.next + 1;
    else
      clear_hint(s.hint);
      s.hint.request_valid := old.hint.request_valid;
      if old.hint.request_valid then
        s.hint.request_last := old.hint.request_last;
      end;
    end;
    undefine s.hint.result_status;
    undefine s.hint.result_index;
  end;

  -- purge acceptance
  if accept then
    s.purge_request := false;
    s.purging := true;
    s.init := init_drain;
    for j: walk_t do
      if old.table[j].busy then
        s.table[j].purged := true;
      end;
      -- walk_purge also marks a walk whose start arrives in the same cycle
      if old.walker[j].state != walker_idle | old.walker[j].start_pending then
        s.walker[j].purged := true;
      end;
      if s.table[j].busy then
        s.table[j].stale := true;
      end;
    end;
    for w: way_t do
      if s.tlb[w].valid then
        s.tlb[w].stale := true;
      end;
    end;
  end;

  -- initialization
  drained := old.init = init_drain & !accept & pipe_empty(old) & old.grant = no_grant & !old.installer.busy;
  if drained then
    s.init := init_writing;
  end;

  -- An install write also reaches the lookups that read the set before it and
  -- have not passed stage 4, and an entry allocated at the same edge, else
  -- their walk picks the way just written. It clears the way's uncorrectable
  -- mark too, which would otherwise outrank the invalid ways.
  if written then
    for j: walk_t do
      if j != installing & s.table[j].busy then
        s.table[j].valid_ways[written_way] := true;
        s.table[j].uncorrectable_ways[written_way] := false;
      end;
    end;
    for j := 2 to 3 do
      if s.pipe[j].kind = lookup then
        s.pipe[j].valid_ways[written_way] := true;
        s.pipe[j].uncorrectable_ways[written_way] := false;
      end;
    end;
  end;

  -- entry freed after edge 5
  if old.pipe[LAST_STAGE].kind = install then
    clear_entry(s.table[old.pipe[LAST_STAGE].walk]);
  end;

  -- grant of the next slot
  if drained then
    s.grant := grant_init;
  elsif !open | accept then
    s.grant := no_grant;
  elsif take then
    s.grant := grant_install;
  else
    if asking[iport] then
      if asking[dport] then
        granted := other(old.last_grant);
      else
        granted := iport;
      end;
    elsif asking[dport] then
      granted := dport;
    else
      granted := other(old.last_grant);
    end;
    s.grant := to_grant(granted);
    s.last_grant := granted;
  end;
end;
end;

rule "purge command"
  !s.purge_request & s.purges_left > 0
==>
begin
  s.purge_request := true;
  s.purges_left := s.purges_left - 1;
end;

rule "hint request"
  !s.hint.request_valid & s.hints_left > 0
==>
begin
  s.hints_left := s.hints_left - 1;
  s.hint.request_valid := true;
  s.hint.request_last := HINT_PAGES - 1;
end;

invariant "page held twice in a set"
  forall a: way_t do forall b: way_t do
    a < b -> !(s.tlb[a].valid & s.tlb[b].valid & !s.tlb[a].uncorrectable & !s.tlb[b].uncorrectable & s.tlb[a].page = s.tlb[b].page)
  end end;

invariant "translation from before a purge survives initialization"
  open_block(s) -> forall w: way_t do !(s.tlb[w].valid & s.tlb[w].stale) end;

invariant "walk in flight at a purge is not marked purged"
  forall k: walk_t do s.table[k].busy & s.table[k].stale -> s.table[k].purged end;

invariant "walk unit and walk table disagree on purge"
  forall k: walk_t do s.walker[k].state = walker_walking -> s.walker[k].purged = s.table[k].purged end;

invariant "more than one hint page in flight"
  (s.hint.result_valid -> forall j: stage_t do s.pipe[j].kind != hint_page end)
  & forall a: stage_t do forall b: stage_t do
      a < b -> !(s.pipe[a].kind = hint_page & s.pipe[b].kind = hint_page)
    end end;

invariant "accepted request lost"
  forall p: port_t do forall i: id_t do
    s.outstanding[p][i].busy ->
      (exists j: stage_t do s.pipe[j].kind = lookup & s.pipe[j].port = p & s.pipe[j].id = i end)
      | (exists k: walk_t do s.table[k].busy & s.table[k].requester[p].present & s.table[k].requester[p].id = i end)
  end end;

invariant "walk entry with no walk or install behind it"
  forall k: walk_t do
    s.table[k].busy ->
      (s.walker[k].state != walker_idle | s.walker[k].start_pending
       | (s.table[k].completing
          & ((s.installer.busy & s.installer.walk = k)
             | exists j: stage_t do s.pipe[j].kind = install & s.pipe[j].walk = k end)))
  end;

invariant "finished walk with no entry to install"
  forall k: walk_t do
    s.walker[k].state = walker_reporting -> s.table[k].busy & !s.table[k].completing
  end;

invariant "hint page lost"
  s.hint.in_flight ->
    (s.hint.active & (s.hint.result_valid | exists j: stage_t do s.pipe[j].kind = hint_page end));

invariant "initialization stalled"
  s.init = init_writing ->
    (s.grant = grant_init | exists j: stage_t do s.pipe[j].kind = init_write end);
