-- SIZES
const
  LINES: 2;
  DEMANDS: 2;
  PREFETCHES: 2;
  CANDIDATES: 1;
  FILL_SLOTS: 1;
  RESPONSE_PLACES: 2;
  CONTROLLER_SLOTS: 2;
  MAX_VERSION: 1;

type
#include "pfc_types.m"
  PlaceCount: 0..RESPONSE_PLACES;

  DemandState: enum { D_FREE, D_QUEUED, D_SENT, D_ON_PREFETCH, D_ON_DEMAND, D_RETURNED };
  PrefetchState: enum { P_FREE, P_SENT, P_FILLING, P_RELEASED };
  FillStep: enum { F_WAIT, F_CLEARED, F_WRITTEN, F_DONE };
  ReturnState: enum { R_IDLE, R_DEMAND, R_PREFETCH_HELD };
  Request: enum { NO_REQUEST, READ, WRITE };

  Stage: record
    valid: boolean;
    write: boolean;
    line: Line;
    orphan: boolean;               -- epoch differs from the current one
    live: boolean;                 -- checker only, host still waits
    match: boolean;                -- registered way match, no valid bit
    need: Version;
    data: Version;
  end;

  Demand: record
    state: DemandState;
    write: boolean;
    line: Line;
    need: Version;
    closed: boolean;
    parent: EntryId;
    orphan: boolean;               -- set by every link reset, never cleared
    live: boolean;                 -- checker only
    data: Version;
  end;

  Prefetch: record
    state: PrefetchState;
    line: Line;
    void: boolean;
    data: Version;
    in_buffer: boolean;            -- holds a fill buffer line
    step: FillStep;
  end;

var
  tag_stage: Stage;
  trk_stage: Stage;
  dat_stage: Stage;
  wr_stage: Stage;

  demand: array [DemandId] of Demand;
  prefetch: array [PrefetchId] of Prefetch;
  candidate: array [CandidateId] of Candidate;
  queue: array [QueueCount] of DemandId;
  queue_count: QueueCount;

  pin_valid: boolean;
  pin_id: EntryId;
  return_state: ReturnState;
  return_id: EntryId;
  answer_now: boolean;             -- registered look-ahead credit

  -- BUFFER, ONE SET OF ONE WAY
  tag_row: Line;
  valid: boolean;
  line_data: Version;

  -- RESPONSE FIFO
  reserved: PlaceCount;
  fifo_count: PlaceCount;

  -- CONTROLLER PORT AND MEMORY
  mc_valid: boolean;
  mc_op: Op;
  controller: array [Slot] of Op;
  controller_count: SlotCount;
  memory: array [Line] of Version;

  -- CHECKER STATE
  ordered: array [Line] of Version;

-- FUNCTIONS
#include "pfc_common.m"

function free_demands(): 0..DEMANDS;
var
  n: 0..DEMANDS;
begin
  n := 0;
  for d: DemandId do
    if demand[d].state = D_FREE then n := n + 1; end;
  end;
  return n;
end;

-- Writes are budgeted per line to keep versions finite.
function writes_ahead(l: Line): 0..MAX_VERSION+2;
var
  n: 0..MAX_VERSION+2;
begin
  n := ordered[l];
  if tag_stage.valid & tag_stage.write & tag_stage.line = l then n := n + 1; end;
  if trk_stage.valid & trk_stage.write & trk_stage.line = l then n := n + 1; end;
  return n;
end;

-- A demand return in the pin register is answered in the next cycle unless a hit in DAT takes the port.
function answer_next(): boolean;
begin
  return pin_valid & pin_id < DEMANDS & !dat_stage.valid;
end;

-- The controller keeps same-line order, and mc_rsp_ready is high while the pin or the return register is free.
function can_serve(s: Slot): boolean;
begin
  return s < controller_count
         & !exists e: Slot do e < s & controller[e].line = controller[s].line end
         & (controller[s].kind = OP_WRITE | !pin_valid | return_state = R_IDLE);
end;

-- RD counts every request in TAG and TRK as holding a demand entry, and counts as free an entry whose answer is
-- certain in this cycle or the next. A read also needs a response place.
function can_pop(write: boolean; serve: 0..CONTROLLER_SLOTS): boolean;
var
  claimed: -1..DEMANDS+2;
  ahead: boolean;
begin
  claimed := DEMANDS - free_demands() + (tag_stage.valid ? 1 : 0) + (trk_stage.valid ? 1 : 0)
             - (answer_now ? 1 : 0);
  ahead := answer_next();
#ifdef CREDIT_EARLY
  ahead := ahead | (serve < CONTROLLER_SLOTS & controller[serve].kind = OP_READ & !dat_stage.valid);
#endif
  return (claimed < DEMANDS | (ahead & claimed = DEMANDS))
         & (write | reserved + fifo_count < RESPONSE_PLACES);
end;

function first_free_demand(): DemandId;
begin
  for d: DemandId do
    if demand[d].state = D_FREE then return d; end;
  end;
  error "no free demand entry at TRK";
end;

function fill_slots_used(): 0..PREFETCHES;
var
  n: 0..PREFETCHES;
begin
  n := 0;
  for p: PrefetchId do
    if prefetch[p].state != P_FREE & prefetch[p].in_buffer then n := n + 1; end;
  end;
  return n;
end;

function attached(parent: EntryId): boolean;
begin
  return exists d: DemandId do
    (demand[d].state = D_ON_DEMAND | demand[d].state = D_ON_PREFETCH) & demand[d].parent = parent
  end;
end;

function reservation_holders(): 0..DEMANDS+4;
var
  n: 0..DEMANDS+4;
begin
  n := 0;
  if tag_stage.valid & !tag_stage.write then n := n + 1; end;
  if trk_stage.valid & !trk_stage.write then n := n + 1; end;
  if dat_stage.valid then n := n + 1; end;
  if wr_stage.valid then n := n + 1; end;
  for d: DemandId do
    if demand[d].state != D_FREE & !demand[d].write then n := n + 1; end;
  end;
  return n;
end;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure dequeue();
begin
  for i: QueueCount do
    if i + 1 < queue_count then queue[i] := queue[i + 1]; end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure retire(s: Slot);
begin
  for i: Slot do
    if i >= s & i + 1 < controller_count then controller[i] := controller[i + 1]; end;
  end;
  controller_count := controller_count - 1;
  undefine controller[controller_count];
end;

procedure load_mc(kind: OpKind; id: EntryId; l: Line; v: Version);
begin
  check_duplicate(kind, l, v);
  mc_valid := true;
  mc_op.kind := kind;
  mc_op.id := id;
  mc_op.line := l;
  mc_op.version := v;
end;

-- Response FIFO write or drop, with the data check
procedure respond(data: Version; need: Version; orphan: boolean; live: boolean);
begin
  assert data = need "read returns data out of TRK order";
  if orphan then
    assert !live "live read dropped";
  else
    assert live "orphaned read answered";
    assert fifo_count < RESPONSE_PLACES "response FIFO overflow";
    fifo_count := fifo_count + 1;
  end;
  reserved := reserved - 1;
end;

startstate
begin
  clear_stage(tag_stage);
  clear_stage(trk_stage);
  clear_stage(dat_stage);
  clear_stage(wr_stage);
  undefine demand;
  undefine prefetch;
  undefine candidate;
  undefine queue;
  undefine controller;
  undefine mc_op;
  for d: DemandId do demand[d].state := D_FREE; end;
  for p: PrefetchId do prefetch[p].state := P_FREE; end;
  for c: CandidateId do candidate[c].valid := false; end;
  queue_count := 0;
  pin_valid := false;
  undefine pin_id;
  return_state := R_IDLE;
  undefine return_id;
  answer_now := false;
  undefine tag_row;
  valid := false;
  undefine line_data;
  reserved := 0;
  fifo_count := 0;
  mc_valid := false;
  controller_count := 0;
  for l: Line do
    memory[l] := 0;
    ordered[l] := 0;
  end;
end;

-- ONE CORE CYCLE
ruleset request: Request; request_line: Line; mc_ready: boolean; serve: 0..CONTROLLER_SLOTS;
        insert: 0..LINES; drain: boolean do
rule "cycle"
  (request != NO_REQUEST | request_line = 1)
  & (request != WRITE | writes_ahead(request_line) < MAX_VERSION)
  & (serve = CONTROLLER_SLOTS | can_serve(serve))
  & (request = NO_REQUEST | can_pop(request = WRITE, serve))
  & (mc_ready -> mc_valid)
  & (insert > 0 -> !trk_stage.valid)
  & (drain -> fifo_count > 0)
==>
var
  old_demand: array [DemandId] of Demand;
  old_prefetch: array [PrefetchId] of Prefetch;
  old_valid: boolean;
  old_queue_count: QueueCount;
  next_tag: Stage;
  next_dat: Stage;
  next_wr: Stage;
  promote: boolean;
  load_demand: boolean;
  transfer: boolean;
  answered: boolean;
  valid_set: boolean;
  valid_clear: boolean;
  d: DemandId;
  p: PrefetchId;
  pick: 0..DEMANDS;
  op: Op;
  found: boolean;
  busy_fill: boolean;
  credit: boolean;
  slot_free: boolean;
begin
  credit := answer_next();
  slot_free := fill_slots_used() < FILL_SLOTS;
  old_demand := demand;
  old_prefetch := prefetch;
  old_valid := valid;
  old_queue_count := queue_count;
  valid_set := false;
  valid_clear := false;
  clear_stage(next_tag);
  clear_stage(next_dat);
  clear_stage(next_wr);

  -- RD
  if request != NO_REQUEST then
    next_tag.valid := true;
    next_tag.write := request = WRITE;
    next_tag.line := request_line;
    next_tag.orphan := false;
    next_tag.live := true;
    if request = READ then reserved := reserved + 1; end;
  end;

  -- TAG, lookup owns the tag port
  if tag_stage.valid then
    tag_stage.match := !isundefined(tag_row) & tag_row = tag_stage.line;
  end;

  -- WR, hits first at the response FIFO port
  answered := false;
  if wr_stage.valid then
    respond(wr_stage.data, wr_stage.need, wr_stage.orphan, wr_stage.live);
    answered := true;
  end;

  -- DAT, hit reads own the line port
  if dat_stage.valid then
    next_wr := dat_stage;
    next_wr.data := line_data;
  end;

  -- TRK
  promote := false;
  if trk_stage.valid then
    alias r: trk_stage do
    d := first_free_demand();
    if r.write then
      ordered[r.line] := ordered[r.line] + 1;
      for c: CandidateId do
        if candidate[c].valid & candidate[c].line = r.line then drop_candidate(c); end;
      end;
      for q: PrefetchId do
        if (old_prefetch[q].state = P_SENT | old_prefetch[q].state = P_FILLING) & old_prefetch[q].line = r.line then
          prefetch[q].void := true;
          -- The commit may land in this cycle with a registered void, so clear its way too and let the clear win.
          if old_prefetch[q].state = P_FILLING
             & (old_prefetch[q].step = F_CLEARED | old_prefetch[q].step = F_WRITTEN) then
            valid_clear := true;
          end;
        end;
      end;
      if r.match & old_valid then valid_clear := true; end;
      for e: DemandId do
        if (old_demand[e].state = D_QUEUED | old_demand[e].state = D_SENT) & !old_demand[e].write
           & old_demand[e].line = r.line then
          demand[e].closed := true;
        end;
      end;
      demand[d].state := D_QUEUED;
      demand[d].write := true;
      demand[d].line := r.line;
      demand[d].need := ordered[r.line];
      demand[d].closed := false;
      queue[queue_count] := d;
      queue_count := queue_count + 1;
    elsif r.match & old_valid then
      next_dat := r;
      next_dat.need := ordered[r.line];
      undefine next_dat.match;
    else
      found := false;
      for q: PrefetchId do
        if !found & (old_prefetch[q].state = P_SENT | old_prefetch[q].state = P_FILLING)
           & old_prefetch[q].line = r.line & !old_prefetch[q].void then
          demand[d].state := D_ON_PREFETCH;
          demand[d].parent := DEMANDS + q;
          found := true;
        end;
      end;
      for e: DemandId do
        if !found & (old_demand[e].state = D_QUEUED | old_demand[e].state = D_SENT) & !old_demand[e].write
           & old_demand[e].line = r.line & !old_demand[e].closed then
          demand[d].state := D_ON_DEMAND;
          demand[d].parent := e;
          found := true;
        end;
      end;
      if !found then
        for c: CandidateId do
          if candidate[c].valid & candidate[c].line = r.line then drop_candidate(c); end;
        end;
        demand[d].state := D_QUEUED;
        demand[d].closed := false;
        queue[queue_count] := d;
        queue_count := queue_count + 1;
      end;
      demand[d].write := false;
      demand[d].line := r.line;
      demand[d].need := ordered[r.line];
      demand[d].orphan := r.orphan;
      demand[d].live := r.live;
    end;
    end;
  end;

  -- FILL SEQUENCE, ONE PER SET
  busy_fill := false;
  for q: PrefetchId do
    alias f: old_prefetch[q] do
    if f.state = P_FILLING & f.in_buffer then
      if f.void & f.step != F_DONE then
        prefetch[q].state := P_RELEASED;
        prefetch[q].step := F_DONE;
      elsif f.step = F_CLEARED & !dat_stage.valid then
        line_data := f.data;
        prefetch[q].step := F_WRITTEN;
        busy_fill := true;
      elsif f.step = F_WRITTEN & !tag_stage.valid then
        tag_row := f.line;
        valid_set := true;
        prefetch[q].state := P_RELEASED;
        prefetch[q].step := F_DONE;
        busy_fill := true;
      elsif f.step = F_CLEARED | f.step = F_WRITTEN then
        busy_fill := true;
      end;
    end;
    end;
  end;
  if !busy_fill & !tag_stage.valid then
    found := false;
    for q: PrefetchId do
      if !found & old_prefetch[q].state = P_FILLING & old_prefetch[q].in_buffer
         & old_prefetch[q].step = F_WAIT & !old_prefetch[q].void then
        valid_clear := true;
        prefetch[q].step := F_CLEARED;
        found := true;
        busy_fill := true;
      end;
    end;
  end;

  -- CANDIDATE CHECK, LAST ON THE TAG PORT
  if !busy_fill & !tag_stage.valid then
    found := false;
    for c: CandidateId do
      if !found & candidate[c].valid & !candidate[c].checked then
        if old_valid & tag_row = candidate[c].line then
          drop_candidate(c);
        else
          candidate[c].checked := true;
        end;
        found := true;
      end;
    end;
  end;

  -- ANSWERS FROM RETURN REGISTER AND FILL BUFFER
  assert !answer_now | !answered "certain answer lost to a hit";
  if !answered then
    pick := DEMANDS;
    for e: DemandId do
      if pick = DEMANDS then
        switch old_demand[e].state
        case D_ON_DEMAND:
          if old_demand[old_demand[e].parent].state = D_RETURNED then pick := e; end;
        case D_ON_PREFETCH:
          if old_prefetch[old_demand[e].parent - DEMANDS].state = P_FILLING
             | old_prefetch[old_demand[e].parent - DEMANDS].state = P_RELEASED then
            pick := e;
          end;
        case D_RETURNED:
          if !exists a: DemandId do old_demand[a].state = D_ON_DEMAND & old_demand[a].parent = e end then
            pick := e;
          end;
        else
        end;
      end;
    end;
    if pick < DEMANDS then
      alias a: old_demand[pick] do
      switch a.state
      case D_ON_DEMAND:
        respond(old_demand[a.parent].data, a.need, a.orphan, a.live);
      case D_ON_PREFETCH:
        respond(old_prefetch[a.parent - DEMANDS].data, a.need, a.orphan, a.live);
      else
        respond(a.data, a.need, a.orphan, a.live);
        return_state := R_IDLE;
        undefine return_id;
      end;
      end;
      release_demand(pick);
    end;
  end;
  assert !answer_now | pick < DEMANDS "certain answer not given";

  -- RELEASED PREFETCH ENTRIES LEAVE ONCE THEIR READS ARE ANSWERED
  for q: PrefetchId do
    if old_prefetch[q].state = P_RELEASED & !attached(DEMANDS + q) then
      if return_state = R_PREFETCH_HELD & return_id = DEMANDS + q then
        return_state := R_IDLE;
        undefine return_id;
      end;
      release_prefetch(q);
    end;
  end;

  -- PIN REGISTER, ROUTED IN THE CYCLE AFTER THE RETURN
  -- A return leaves the return register in the cycle of its last answer, so the pin can follow it at once.
  if pin_valid then
    if pin_id < DEMANDS then
      if return_state = R_IDLE then
        demand[pin_id].state := D_RETURNED;
        undefine demand[pin_id].closed;
        return_state := R_DEMAND;
        return_id := pin_id;
        pin_valid := false;
        undefine pin_id;
      end;
    else
      p := pin_id - DEMANDS;
      if !old_prefetch[p].void & slot_free then
        prefetch[p].state := P_FILLING;
        prefetch[p].in_buffer := true;
        prefetch[p].step := F_WAIT;
        pin_valid := false;
        undefine pin_id;
      elsif return_state = R_IDLE then
        prefetch[p].state := P_RELEASED;
        prefetch[p].step := F_DONE;
        return_state := R_PREFETCH_HELD;
        return_id := pin_id;
        pin_valid := false;
        undefine pin_id;
      end;
    end;
  end;

  -- CONTROLLER SERVES ONE OP, SAME-LINE ORDER
  if serve < CONTROLLER_SLOTS then
    op := controller[serve];
    retire(serve);
    if op.kind = OP_WRITE then
      memory[op.line] := op.version;
    else
      assert !pin_valid "return taken into a full pin register";
      pin_valid := true;
      pin_id := op.id;
      if op.kind = OP_READ then
        if old_demand[op.id].state != D_SENT then error "demand return not expected"; end;
        demand[op.id].data := memory[op.line];
      else
        if old_prefetch[op.id - DEMANDS].state != P_SENT then error "prefetch return not expected"; end;
        prefetch[op.id - DEMANDS].data := memory[op.line];
      end;
    end;
  end;

  -- CONTROLLER PORT, DEMAND FIRST
  transfer := mc_valid & mc_ready & controller_count < CONTROLLER_SLOTS;
  if transfer then
    controller[controller_count] := mc_op;
    controller_count := controller_count + 1;
    mc_valid := false;
    undefine mc_op;
  end;
  load_demand := !mc_valid & old_queue_count > 0;
  if load_demand then
    d := queue[0];
    dequeue();
    if old_demand[d].write then
      load_mc(OP_WRITE, d, old_demand[d].line, old_demand[d].need);
      release_demand(d);
    else
      load_mc(OP_READ, d, old_demand[d].line, old_demand[d].need);
      demand[d].state := D_SENT;
    end;
  end;

  -- PROMOTION AND INSERT TAKE TRK WHEN NO REQUEST DOES
  if !trk_stage.valid & !mc_valid & old_queue_count = 0 & free_prefetch() < PREFETCHES then
    for c: CandidateId do
      if !promote & candidate[c].valid & candidate[c].checked then
        p := free_prefetch();
        prefetch[p].state := P_SENT;
        prefetch[p].line := candidate[c].line;
        prefetch[p].void := false;
        prefetch[p].in_buffer := false;
        load_mc(OP_PREFETCH, DEMANDS + p, candidate[c].line, ordered[candidate[c].line]);
        drop_candidate(c);
        promote := true;
      end;
    end;
  end;
  if !trk_stage.valid & !promote & insert > 0
     & !exists e: DemandId do old_demand[e].state != D_FREE & old_demand[e].line = insert end
     & !exists q: PrefetchId do old_prefetch[q].state != P_FREE & old_prefetch[q].line = insert end
     & !exists c: CandidateId do candidate[c].valid & candidate[c].line = insert end then
    found := false;
    for c: CandidateId do
      if !found & !candidate[c].valid then
        candidate[c].valid := true;
        candidate[c].line := insert;
        candidate[c].checked := false;
        found := true;
      end;
    end;
  end;

  -- VALID BIT, A CLEAR BEATS A SET
  valid := (old_valid | valid_set) & !valid_clear;

  -- RESPONSE FIFO DRAIN
  if drain then fifo_count := fifo_count - 1; end;

  -- ADVANCE
  answer_now := credit;
  wr_stage := next_wr;
  dat_stage := next_dat;
  trk_stage := tag_stage;
  tag_stage := next_tag;
end;
end;

-- LINK RESET, WHOLE PULSE AS ONE STEP
-- The pulse and synchronizers last far longer than the pipeline, so a second reset needs no old read left in it.
rule "link reset"
  !(tag_stage.valid & !tag_stage.live) & !(trk_stage.valid & !trk_stage.live)
  & !(dat_stage.valid & !dat_stage.live) & !(wr_stage.valid & !wr_stage.live)
==>
begin
  if tag_stage.valid then tag_stage.orphan := !tag_stage.orphan; tag_stage.live := false; end;
  if trk_stage.valid then trk_stage.orphan := !trk_stage.orphan; trk_stage.live := false; end;
  if dat_stage.valid then dat_stage.orphan := !dat_stage.orphan; dat_stage.live := false; end;
  if wr_stage.valid then wr_stage.orphan := !wr_stage.orphan; wr_stage.live := false; end;
  for d: DemandId do
    if demand[d].state != D_FREE & !demand[d].write then
      demand[d].orphan := true;
      demand[d].live := false;
    end;
  end;
  fifo_count := 0;
end;

-- PROPERTIES
invariant "reservations match their holders"
  reserved = reservation_holders();

invariant "demand entry free for every request in TRK"
  trk_stage.valid -> free_demands() > 0;

invariant "buffer holds the latest ordered data"
  valid -> (!isundefined(line_data) & line_data = ordered[tag_row]);

invariant "one live prefetch per line"
  forall p: PrefetchId do forall q: PrefetchId do
    (p != q & (prefetch[p].state = P_SENT | prefetch[p].state = P_FILLING)
     & (prefetch[q].state = P_SENT | prefetch[q].state = P_FILLING)
     & !prefetch[p].void & !prefetch[q].void) -> prefetch[p].line != prefetch[q].line
  end end;

invariant "attached demand has a parent"
  forall d: DemandId do
    (demand[d].state = D_ON_PREFETCH -> prefetch[demand[d].parent - DEMANDS].state != P_FREE)
    & (demand[d].state = D_ON_DEMAND -> demand[demand[d].parent].state != D_FREE
                                        & !demand[demand[d].parent].write)
  end;

invariant "one fill per set"
  forall p: PrefetchId do forall q: PrefetchId do
    (p != q & prefetch[p].state = P_FILLING & prefetch[q].state = P_FILLING
     & (prefetch[p].step = F_CLEARED | prefetch[p].step = F_WRITTEN))
    -> !(prefetch[q].step = F_CLEARED | prefetch[q].step = F_WRITTEN)
  end end;

cover "fill dropped, reads answered from the return register"
  return_state = R_PREFETCH_HELD & exists d: DemandId do demand[d].state = D_ON_PREFETCH end;

cover "write voids a fill at its commit step"
  trk_stage.valid & trk_stage.write
  & exists p: PrefetchId do
      prefetch[p].state = P_FILLING & prefetch[p].step = F_WRITTEN & prefetch[p].line = trk_stage.line
    end;

cover "read attaches to a fill at its commit step"
  trk_stage.valid & !trk_stage.write & !tag_stage.valid
  & exists p: PrefetchId do
      prefetch[p].state = P_FILLING & prefetch[p].step = F_WRITTEN & prefetch[p].line = trk_stage.line
    end;

cover "read admitted on an answer certain in the next cycle"
  tag_stage.valid & !tag_stage.write & free_demands() = 0;

cover "write admitted on an answer certain in the next cycle"
  tag_stage.valid & tag_stage.write & free_demands() = 0;

cover "orphaned demand entry outstanding"
  exists d: DemandId do demand[d].state = D_SENT & demand[d].orphan end;

cover "orphaned read in the pipeline"
  (tag_stage.valid & tag_stage.orphan) | (trk_stage.valid & trk_stage.orphan)
  | (dat_stage.valid & dat_stage.orphan) | (wr_stage.valid & wr_stage.orphan);

cover "hit in the cycle the victim is cleared"
  trk_stage.valid & !trk_stage.write & trk_stage.match & valid
  & exists p: PrefetchId do prefetch[p].state = P_FILLING & prefetch[p].step = F_WAIT & !prefetch[p].void end;

ruleset d: DemandId do
liveness "demand entry released" demand[d].state = D_FREE;
end;
