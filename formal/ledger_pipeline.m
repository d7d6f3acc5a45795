-- SIZES
const
  NSLOT: 4;
  NWAY: 2;
  NFETCH: 4;             -- fetch table entries
  NWBQ: 2;               -- write-back queue entries
  NVAL: 3;               -- ledger values, counted modulo
  OBS: 0;
  AWAY: 3;               -- sender of another set, granted only
  MAXOPS: 5;             -- operations in one run
  CQ: 2;                 -- fetches held by the controller
  WMAX: 4;               -- cycles an offered write may wait

type
  Sender: 0..3;          -- sender 0 is observed
  SlotId: 0..NSLOT-1;
  SlotOrNone: 0..NSLOT;
  WayId: 0..NWAY-1;
  FetchCount: 0..NFETCH;
  FetchIndex: 0..NFETCH-1;
  WbqCount: 0..NWBQ;
  WbqIndex: 0..NWBQ-1;
  Val: 0..NVAL-1;
  Wait: 0..WMAX;
  OpCount: 0..MAXOPS;

  Kind: enum { ARR, CAN, GNT, REL };
  Phase: enum { RAM, TAG, WAY, DIR, READY, TST, UPD, WR };
  FetchState: enum { F_NONE, F_QUEUED, F_TAKEN, F_RETURNED };
  OpChoice: enum { OP_ARR, OP_SAME, OP_GNT, OP_CAN, OP_REL };
  RetChoice: enum { NORET, RET_EARLY, RET_LATE };

  Word: record
    val: Val;
    dirty: boolean;
  end;

  DirWay: record
    valid: boolean;
    tag: Sender;
  end;

  Slot: record
    valid: boolean;
    kind: Kind;
    change: boolean;                     -- the operation changes the ledger
    sender: Sender;
    phase: Phase;
    older: array[SlotId] of boolean;     -- lookups in flight at acc
    read: array[WayId] of Word;          -- way RAM read at acc
    hit: boolean;
    way: WayId;
    has_way: boolean;
    victim: boolean;
    victim_sender: Sender;
    fwd: boolean;
    fwd_slot: SlotId;
    vfwd: boolean;
    vfwd_slot: SlotId;
    cache: Word;                         -- own word on a hit, victim word on a miss
    fstate: FetchState;
    fval: Val;                           -- returned or written ledger
    ledger: Word;                        -- taken in src
    vword: Word;                         -- victim ledger taken in src
    result: Word;
  end;

  FetchEntry: record
    slot: SlotId;
    sender: Sender;
    live: boolean;
    early: Val;                          -- SRAM value when taken
  end;

  WbqEntry: record
    sender: Sender;
    val: Val;
    written: boolean;
  end;

var
  -- CACHE
  dir: array[WayId] of DirWay;           -- newest directory word
  plru: WayId;                           -- way named as victim
  ram: array[WayId] of Word;

  -- OPERATIONS IN FLIGHT
  slot: array[SlotId] of Slot;
  head: SlotId;
  tail: SlotId;
  accepted: boolean;                     -- lookup taken in the last cycle
  issued: OpCount;
  rested: boolean;                       -- toggled once every operation is done

  -- FETCHES, oldest first, the first ftaken held by the controller
  ftab: array[FetchIndex] of FetchEntry;
  fcount: FetchCount;
  ftaken: FetchCount;

  -- WRITE-BACK QUEUE, oldest first, written entries first
  wbq: array[WbqIndex] of WbqEntry;
  wcount: WbqCount;
  wwritten: WbqCount;
  wwait: Wait;

  -- SRAM AND SNAPSHOT
  sram: array[Sender] of Val;
  snap: Val;
  newest_valid: boolean;                 -- newest arrival may still be cancelled
  newest: Sender;

  -- GHOST OF THE OBSERVED SENDER
  ghost: Val;
  ghost_snap: Val;

-- HELPERS
function prev(i: SlotId; k: SlotId): SlotId;
begin
  return (i + NSLOT - k) % NSLOT;
end;

-- Ledger values are kept for sender 0 only. The pipeline never looks at a
-- value, and senders are interchangeable, so one observed sender shows
-- every lost update.
function next_val(x: Sender; v: Val; change: boolean): Val;
begin
  if x != OBS then
    return 0;
  end;
  if change then
    return (v + 1) % NVAL;
  end;
  return v;
end;

function rank(p: Phase): 0..7;
begin
  switch p
    case RAM: return 0;
    case TAG: return 1;
    case WAY: return 2;
    case DIR: return 3;
    case READY: return 4;
    case TST: return 5;
    case UPD: return 6;
  else
    return 7;
  end;
end;

function lookup(i: SlotId): boolean;
begin
  return slot[i].valid & slot[i].kind != REL;
end;

function ready_to_accept(): boolean;
begin
  return !accepted & !slot[tail].valid & fcount < NFETCH & issued < MAXOPS;
end;

-- The oldest slot that has not passed src, if src is free for it
function src_slot(): SlotOrNone;
var i: SlotId;
begin
  i := head;
  for k: SlotId do
    if !slot[i].valid then
      return NSLOT;
    end;
    if slot[i].phase = TST then
      return NSLOT;
    end;
    if slot[i].phase = READY then
      return i;
    end;
    if slot[i].phase != UPD & slot[i].phase != WR then
      return NSLOT;
    end;
    i := (i + 1) % NSLOT;
  end;
  return NSLOT;
end;

function wbq_youngest(s: Sender): 0..NWBQ;
var found: 0..NWBQ;
begin
  found := NWBQ;
  for k: WbqIndex do
    if k < wcount then
      if wbq[k].sender = s then
        found := k;
      end;
    end;
  end;
  return found;
end;

function busy(s: Sender): boolean;
begin
  return exists i: SlotId do lookup(i) & slot[i].sender = s end;
end;

function cached(s: Sender): boolean;
begin
  return exists w: WayId do dir[w].valid & dir[w].tag = s end;
end;

-- Taken out of the directory and not yet pushed
function evicting(s: Sender): boolean;
begin
  for i: SlotId do
    if lookup(i) then
      if rank(slot[i].phase) >= rank(WAY) & rank(slot[i].phase) <= rank(TST) then
        if slot[i].victim then
          if slot[i].victim_sender = s then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure wbq_pop();
begin
  for k: WbqIndex do
    if k + 1 < wcount then
      wbq[k] := wbq[k + 1];
    end;
  end;
  undefine wbq[wcount - 1];
  wcount := wcount - 1;
  wwritten := wwritten - 1;
end;

-- The oldest entry leaves once the controller has taken its write.
function retirable(): boolean;
begin
  return wbq[0].written;
end;

procedure wbq_push(s: Sender; v: Val);
begin
  assert wcount < NWBQ "push into a full queue";
  wbq[wcount].sender := s;
  wbq[wcount].val := v;
  wbq[wcount].written := false;
  wcount := wcount + 1;
end;

procedure ftab_pop();
begin
  for k: FetchIndex do
    if k + 1 < fcount then
      ftab[k] := ftab[k + 1];
    end;
  end;
  undefine ftab[fcount - 1];
  fcount := fcount - 1;
  ftaken := ftaken - 1;
end;

procedure fetch_unlive(i: SlotId);
begin
  for k: FetchIndex do
    if k < fcount then
      if ftab[k].live & ftab[k].slot = i then
        ftab[k].live := false;
      end;
    end;
  end;
end;

-- Rotate the operation table so that the oldest slot is slot 0, which
-- keeps rotations of one pipeline from counting as different states.
procedure rotate();
var
  r_slot: array[SlotId] of Slot;
  r_ftab: array[FetchIndex] of FetchEntry;
  shift: SlotId;
begin
  shift := head;
  if shift != 0 then
    r_slot := slot;
    r_ftab := ftab;
    for i: SlotId do
      slot[i] := r_slot[(i + shift) % NSLOT];
    end;
    for i: SlotId do
      if !isundefined(slot[i].older[0]) then
        for j: SlotId do
          slot[i].older[j] := r_slot[(i + shift) % NSLOT].older[(j + shift) % NSLOT];
        end;
      end;
      if !isundefined(slot[i].fwd_slot) then
        slot[i].fwd_slot := (slot[i].fwd_slot + NSLOT - shift) % NSLOT;
      end;
      if !isundefined(slot[i].vfwd_slot) then
        slot[i].vfwd_slot := (slot[i].vfwd_slot + NSLOT - shift) % NSLOT;
      end;
    end;
    for k: FetchIndex do
      if k < fcount then
        if !isundefined(ftab[k].slot) then
          ftab[k].slot := (r_ftab[k].slot + NSLOT - shift) % NSLOT;
        end;
      end;
    end;
    tail := (tail + NSLOT - shift) % NSLOT;
    head := 0;
  end;
end;

-- Undefine every field that no stage reads again, so that equal
-- pipelines give equal states.
procedure tidy();
var
  keep: boolean;
  keep_fields: boolean;
  kept: Word;
  p: 0..7;
begin
  for i: SlotId do
    if slot[i].valid then
      p := rank(slot[i].phase);
      if slot[i].kind = REL then
        undefine slot[i].change;
        undefine slot[i].sender;
        undefine slot[i].older;
        undefine slot[i].read;
        undefine slot[i].hit;
        undefine slot[i].way;
        undefine slot[i].has_way;
        undefine slot[i].victim;
        undefine slot[i].victim_sender;
        undefine slot[i].fwd;
        undefine slot[i].fwd_slot;
        undefine slot[i].vfwd;
        undefine slot[i].vfwd_slot;
        undefine slot[i].cache;
        undefine slot[i].fval;
        undefine slot[i].ledger;
        undefine slot[i].vword;
      end;
      if p >= rank(WAY) then
        undefine slot[i].older;
        undefine slot[i].read;
      end;
      if p >= rank(TST) then
        undefine slot[i].fwd;
        undefine slot[i].fwd_slot;
        undefine slot[i].vfwd;
        undefine slot[i].vfwd_slot;
        undefine slot[i].cache;
        undefine slot[i].fstate;
        undefine slot[i].fval;
        undefine slot[i].hit;
      end;
      if p >= rank(UPD) then
        undefine slot[i].vword;
        undefine slot[i].victim;
        undefine slot[i].victim_sender;
      end;
      if p >= rank(WR) | slot[i].kind = CAN then
        undefine slot[i].change;
      end;
      if p >= rank(WR) then
        undefine slot[i].ledger;
      end;
      if p >= rank(WAY) & p <= rank(READY) & slot[i].kind != REL then
        if !(slot[i].hit | slot[i].victim) then
          undefine slot[i].cache;
        end;
        if !slot[i].fwd then
          undefine slot[i].fwd_slot;
        end;
        if !slot[i].vfwd then
          undefine slot[i].vfwd_slot;
        end;
        if !slot[i].victim then
          undefine slot[i].victim_sender;
        end;
      end;
      if p <= rank(READY) then
        if slot[i].fstate != F_RETURNED then
          undefine slot[i].fval;
        end;
      end;
    end;
  end;

  -- Results and fields that a younger operation may still read
  for i: SlotId do
    keep := false;
    keep_fields := false;
    for j: SlotId do
      if lookup(j) then
        if slot[j].phase = RAM | slot[j].phase = TAG then
          if slot[j].older[i] then
            keep := true;
            keep_fields := true;
          end;
        elsif rank(slot[j].phase) <= rank(READY) then
          if slot[j].fwd then
            if slot[j].fwd_slot = i then
              keep := true;
            end;
          end;
          if slot[j].vfwd then
            if slot[j].vfwd_slot = i then
              keep := true;
            end;
          end;
        end;
      end;
    end;
    if slot[i].valid then
      if !keep & rank(slot[i].phase) < rank(WR) then
        undefine slot[i].result;
      end;
    elsif !keep then
      undefine slot[i];
      slot[i].valid := false;
    elsif !keep_fields then
      kept := slot[i].result;
      undefine slot[i];
      slot[i].valid := false;
      slot[i].result := kept;
    else
      undefine slot[i].kind;
      undefine slot[i].change;
      undefine slot[i].phase;
    end;
  end;

  for k: FetchIndex do
    if k < fcount then
      if !ftab[k].live then
        undefine ftab[k].slot;
        undefine ftab[k].sender;
        if k < ftaken then
          ftab[k].early := 0;
        end;
      elsif ftab[k].sender != OBS & k < ftaken then
        ftab[k].early := 0;
      end;
    end;
  end;

  -- What no later cycle reads once the operations are all in
  if issued = MAXOPS then
    newest_valid := false;
    if !(exists i: SlotId do lookup(i) & rank(slot[i].phase) <= rank(WAY) end) then
      plru := 0;
    end;
    for w: WayId do
      if !(dir[w].valid & dir[w].tag = OBS) then
        ram[w].val := 0;
        ram[w].dirty := false;
      end;
    end;
  end;
  if issued = MAXOPS | slot[tail].valid | fcount = NFETCH then
    accepted := false;
  end;

  if !(exists i: SlotId do slot[i].valid & slot[i].kind = CAN & rank(slot[i].phase) <= rank(READY) end)
     & !newest_valid then
    undefine snap;
  end;
  if !(exists i: SlotId do slot[i].valid & slot[i].kind = CAN & slot[i].sender = OBS
                           & rank(slot[i].phase) <= rank(UPD) end)
     & !(newest_valid & newest = OBS) then
    undefine ghost_snap;
  end;

  if !newest_valid then
    undefine newest;
  end;
end;

-- Senders 1 and 2 are interchangeable. The state is kept in the form in
-- which sender 1 is met first, which halves the states to visit.
function first_other(): Sender;
begin
  for w: WayId do
    if dir[w].valid then
      if dir[w].tag = 1 | dir[w].tag = 2 then
        return dir[w].tag;
      end;
    end;
  end;
  for i: SlotId do
    if !isundefined(slot[i].sender) then
      if slot[i].sender = 1 | slot[i].sender = 2 then
        return slot[i].sender;
      end;
    end;
    if !isundefined(slot[i].victim_sender) then
      if slot[i].victim_sender = 1 | slot[i].victim_sender = 2 then
        return slot[i].victim_sender;
      end;
    end;
  end;
  for k: FetchIndex do
    if k < fcount then
      if !isundefined(ftab[k].sender) then
        if ftab[k].sender = 1 | ftab[k].sender = 2 then
          return ftab[k].sender;
        end;
      end;
    end;
  end;
  for k: WbqIndex do
    if k < wcount then
      if wbq[k].sender = 1 | wbq[k].sender = 2 then
        return wbq[k].sender;
      end;
    end;
  end;
  if !isundefined(newest) then
    if newest = 1 | newest = 2 then
      return newest;
    end;
  end;
  return OBS;
end;

function swapped(x: Sender): Sender;
begin
  if x = 1 | x = 2 then
    return 3 - x;
  end;
  return x;
end;

procedure swap_senders();
var other: Val;
begin
  other := sram[1];
  sram[1] := sram[2];
  sram[2] := other;
  for w: WayId do
    if !isundefined(dir[w].tag) then
      dir[w].tag := swapped(dir[w].tag);
    end;
  end;
  for i: SlotId do
    if !isundefined(slot[i].sender) then
      slot[i].sender := swapped(slot[i].sender);
    end;
    if !isundefined(slot[i].victim_sender) then
      slot[i].victim_sender := swapped(slot[i].victim_sender);
    end;
  end;
  for k: FetchIndex do
    if !isundefined(ftab[k].sender) then
      ftab[k].sender := swapped(ftab[k].sender);
    end;
  end;
  for k: WbqIndex do
    if !isundefined(wbq[k].sender) then
      wbq[k].sender := swapped(wbq[k].sender);
    end;
  end;
  if !isundefined(newest) then
    newest := swapped(newest);
  end;
end;

-- ONE CORE CYCLE
procedure cycle(accept: boolean; op: OpChoice; s: Sender; ret: RetChoice; wtake: boolean);
var
  o_slot: array[SlotId] of Slot;
  o_sram: array[Sender] of Val;
  o_ram: array[WayId] of Word;
  o_dir: array[WayId] of DirWay;
  o_wbq: array[WbqIndex] of WbqEntry;
  o_wcount: WbqCount;
  o_plru: WayId;
  ret_entry: FetchEntry;
  ret_value: Val;
  held: FetchCount;
  ftake: boolean;
  ftake_entry: FetchEntry;
  wentry: WbqEntry;
  same_write: boolean;
  written_now: boolean;
  fetch_now: boolean;
  src: SlotOrNone;
  o: Slot;
  ledger: Word;
  vword: Word;
  found: boolean;
  needs_upd: boolean;
  proceed: boolean;
  may_push: boolean;
  room: boolean;
  upd_pushes: boolean;
  wr_pushes: boolean;
  victim_push: boolean;
  k: 0..NWBQ;
  j: SlotId;
  v: WayId;
  nv: Val;
begin
  o_slot := slot;
  o_sram := sram;
  o_ram := ram;
  o_dir := dir;
  o_wbq := wbq;
  o_wcount := wcount;
  o_plru := plru;
  src := src_slot();

  -- CONTROLLER DECISIONS
  if ret != NORET then
    ret_entry := ftab[0];
    if ret = RET_EARLY then
      ret_value := ftab[0].early;
    else
      ret_value := o_sram[ftab[0].sender];
    end;
  end;
  held := ftaken - (ret != NORET ? 1 : 0);
  ftake := ftaken < fcount & held < CQ;
  if ftake then
    ftake_entry := ftab[ftaken];
  end;
  if wtake then
    wentry := wbq[wwritten];
  end;

  -- The fetch of an operation taken now goes to the controller in the same
  -- cycle when no older fetch waits and the queue offers no write of the
  -- same sender. If that write is taken now, the written ledger is used.
  same_write := false;
  written_now := false;
  fetch_now := false;
  if accept & (op = OP_ARR | op = OP_SAME | op = OP_GNT) then
    if wwritten < wcount then
      same_write := wbq[wwritten].sender = s;
    end;
    written_now := same_write & wtake;
    fetch_now := ftaken = fcount & !same_write & held < CQ;
  end;

  -- WR
  wr_pushes := false;
  for i: SlotId do
    o := o_slot[i];
    if o.valid then
      if o.phase = WR then
        if o.kind != REL then
          if o.has_way then
            ram[o.way] := o.result;
          else
            wr_pushes := true;
          end;
        end;
        slot[i].valid := false;
        head := (head + 1) % NSLOT;
      end;
    end;
  end;

  -- UPD
  upd_pushes := false;
  for i: SlotId do
    o := o_slot[i];
    if o.valid then
      if o.phase = UPD then
        if o.kind != REL then
          if !o.has_way then
            upd_pushes := true;
          end;
          if o.kind = CAN then
            nv := o.ledger.val;
          else
            nv := next_val(o.sender, o.ledger.val, o.change);
          end;
          if o.sender = OBS then
            if o.kind = CAN then
              assert o.ledger.val = ghost_snap "cancel restores a wrong ledger";
              ghost := ghost_snap;
            else
              assert o.ledger.val = ghost "stage used a stale ledger";
              if o.kind = ARR then
                ghost_snap := ghost;
              end;
              ghost := nv;
            end;
          end;
          slot[i].result.val := nv;
          if o.kind = CAN then
            slot[i].result.dirty := true;
          else
            slot[i].result.dirty := o.ledger.dirty | o.change;
          end;
        end;
        slot[i].phase := WR;
      end;
    end;
  end;

  -- TST
  victim_push := false;
  for i: SlotId do
    o := o_slot[i];
    if o.valid then
      if o.phase = TST then
        if o.kind = ARR then
          snap := o.ledger.val;
        end;
        if o.kind != REL then
          if o.victim then
            victim_push := o.vword.dirty;
          end;
        end;
        slot[i].phase := UPD;
      end;
    end;
  end;

  -- SRC
  proceed := false;
  if src < NSLOT then
    o := o_slot[src];
    found := true;
    needs_upd := false;
    may_push := false;

    -- src overlaps upd unless it takes the result of the operation there
    if o.kind != REL then
      if o.fwd then
        if o_slot[o.fwd_slot].valid then
          if o_slot[o.fwd_slot].phase = UPD then
            needs_upd := true;
          end;
        end;
      end;
      if o.victim & o.vfwd then
        if o_slot[o.vfwd_slot].valid then
          if o_slot[o.vfwd_slot].phase = UPD then
            needs_upd := true;
          end;
        end;
      end;
      may_push := o.victim | !o.has_way;
    end;

    if o.kind = CAN then
      ledger.val := snap;
      ledger.dirty := true;
    elsif o.kind = REL then
      found := true;
    elsif o.fwd then
      ledger := o_slot[o.fwd_slot].result;
    elsif o.hit then
      ledger := o.cache;
    else
      k := NWBQ;
      for m: WbqIndex do
        if m < o_wcount then
          if o_wbq[m].sender = o.sender then
            k := m;
          end;
        end;
      end;
      if k < NWBQ then
        ledger.val := o_wbq[k].val;
        ledger.dirty := true;
      elsif o.fstate = F_RETURNED then
        ledger.val := o.fval;
        ledger.dirty := false;
      else
        found := false;
        if ret != NORET & o.fstate = F_TAKEN then
          if ret_entry.live & ret_entry.slot = src then
            ledger.val := ret_value;
            ledger.dirty := false;
            found := true;
          end;
        end;
      end;
    end;

    if o.kind != REL then
      if o.victim then
        if o.vfwd then
          vword := o_slot[o.vfwd_slot].result;
        else
          vword := o.cache;
        end;
      end;
    end;

    -- Room counts the push from wr in this cycle, and an operation in upd
    -- with no way pushes in the next cycle, when our victim would.
    room := !upd_pushes & o_wcount < (wr_pushes ? NWBQ - 1 : NWBQ);
    proceed := !needs_upd & found & (!may_push | room);
  end;

  -- FRONT
  for i: SlotId do
    o := o_slot[i];
    if o.valid & o.kind != REL then
      switch o.phase
      case RAM:
        slot[i].phase := TAG;
      case TAG:
        slot[i].hit := false;
        for w: WayId do
          if o_dir[w].valid & o_dir[w].tag = o.sender then
            slot[i].hit := true;
            slot[i].way := w;
          end;
        end;
        if !slot[i].hit then
          if !o_dir[0].valid then
            slot[i].way := 0;
          elsif !o_dir[1].valid then
            slot[i].way := 1;
          else
            slot[i].way := o_plru;
          end;
        end;
        v := slot[i].way;
        slot[i].has_way := slot[i].hit | o.kind = ARR;
        slot[i].victim := !slot[i].hit & o.kind = ARR & o_dir[v].valid;
        if slot[i].victim then
          slot[i].victim_sender := o_dir[v].tag;
        end;
        slot[i].cache := o.read[v];
        slot[i].fwd := false;
        slot[i].vfwd := false;
        for d := 1 to NSLOT - 1 do
          j := prev(i, d);
          if o.older[j] then
            if !slot[i].fwd & o_slot[j].sender = o.sender then
              slot[i].fwd := true;
              slot[i].fwd_slot := j;
            end;
            if slot[i].victim & !slot[i].vfwd & o_slot[j].has_way & o_slot[j].way = v then
              slot[i].vfwd := true;
              slot[i].vfwd_slot := j;
            end;
          end;
        end;
        slot[i].phase := WAY;
      case WAY:
        if o.kind = ARR then
          if !o.hit then
            dir[o.way].valid := true;
            dir[o.way].tag := o.sender;
          end;
          plru := 1 - o.way;
        end;
        slot[i].phase := DIR;
      case DIR:
        slot[i].phase := READY;
      else
      end;
    end;
  end;

  -- FETCH TAKE AND RETURN
  if ftake then
    if ftake_entry.live then
      ftab[ftaken].early := o_sram[ftake_entry.sender];
      slot[ftake_entry.slot].fstate := F_TAKEN;
    else
      ftab[ftaken].early := 0;
    end;
    ftaken := ftaken + 1;
  end;
  if ret != NORET then
    if ret_entry.live then
      slot[ret_entry.slot].fstate := F_RETURNED;
      slot[ret_entry.slot].fval := ret_value;
    end;
    ftab_pop();
  end;

  -- WRITE TAKE AND WRITTEN COPIES
  if wtake then
    sram[wentry.sender] := wentry.val;
    wbq[wwritten].written := true;
    for i: SlotId do
      o := o_slot[i];
      if o.valid & o.kind != REL then
        if o.sender = wentry.sender & rank(o.phase) <= rank(READY) then
          if o.fstate != F_NONE then
            if o.fstate = F_QUEUED | o.fstate = F_TAKEN then
              fetch_unlive(i);
            end;
            slot[i].fstate := F_RETURNED;
            slot[i].fval := wentry.val;
          end;
        end;
      end;
    end;
    wwritten := wwritten + 1;
    wwait := 0;
  elsif wwritten < wcount then
    wwait := wwait + 1;
  end;

  -- SRC RESULT
  if proceed then
    slot[src].ledger := ledger;
    if o_slot[src].kind != REL then
      if o_slot[src].victim then
        slot[src].vword := vword;
      end;
      if o_slot[src].fstate = F_QUEUED | o_slot[src].fstate = F_TAKEN then
        fetch_unlive(src);
      end;
    end;
    slot[src].fstate := F_NONE;
    slot[src].phase := TST;
  end;

  -- WRITE-BACK QUEUE
  if wcount > 0 then
    if retirable() then
      wbq_pop();
    end;
  end;
  assert !(victim_push & wr_pushes) "victim push meets a push from wr";
  for i: SlotId do
    o := o_slot[i];
    if o.valid then
      if o.phase = TST & o.kind != REL then
        if o.victim then
          if o.vword.dirty then
            wbq_push(o.victim_sender, o.vword.val);
          end;
        end;
      end;
    end;
  end;
  for i: SlotId do
    o := o_slot[i];
    if o.valid then
      if o.phase = WR & o.kind != REL then
        if !o.has_way then
          wbq_push(o.sender, o.result.val);
        end;
      end;
    end;
  end;

  -- ACC
  if accept then
    slot[tail].valid := true;
    slot[tail].fstate := F_NONE;
    if op = OP_REL then
      slot[tail].kind := REL;
      slot[tail].phase := READY;
    else
      slot[tail].sender := s;
      slot[tail].phase := RAM;
      for i: SlotId do
        slot[tail].older[i] := o_slot[i].valid & o_slot[i].kind != REL;
      end;
      slot[tail].read := o_ram;
    end;
    switch op
    case OP_ARR, OP_SAME:
      slot[tail].kind := ARR;
      slot[tail].change := op = OP_ARR;
      newest_valid := true;
      newest := s;
    case OP_GNT:
      slot[tail].kind := GNT;
      slot[tail].change := true;
    case OP_CAN:
      slot[tail].kind := CAN;
      newest_valid := false;
    else
    end;
    if op = OP_ARR | op = OP_SAME | op = OP_GNT then
      ftab[fcount].slot := tail;
      ftab[fcount].sender := s;
      ftab[fcount].live := !written_now;
      undefine ftab[fcount].early;
      if written_now then
        slot[tail].fstate := F_RETURNED;
        slot[tail].fval := wentry.val;
      elsif fetch_now then
        slot[tail].fstate := F_TAKEN;
      else
        slot[tail].fstate := F_QUEUED;
      end;
      if fetch_now then
        ftab[fcount].early := o_sram[s];
        ftaken := ftaken + 1;
      end;
      fcount := fcount + 1;
    end;
    tail := (tail + 1) % NSLOT;
    issued := issued + 1;
  end;
  accepted := accept & op != OP_REL;

  rotate();
  tidy();
  if first_other() = 2 then
    swap_senders();
  end;
end;

-- CONTROLLER CHOICES
-- A fetch returns in order, any number of cycles after its take, but never
-- before its operation reaches dir, four cycles after accept, where the SRAM
-- controller takes about eight. A fetch that no slot wants returns at once.
function ret_ok(ret: RetChoice): boolean;
begin
  if ret = NORET then
    if ftaken > 0 then
      return ftab[0].live;
    end;
    return true;
  end;
  if ftaken = 0 then
    return false;
  end;
  if ftab[0].live then
    if rank(slot[ftab[0].slot].phase) < rank(DIR) then
      return false;
    end;
  end;
  if ret = RET_LATE then
    if !ftab[0].live then
      return false;
    end;
    return ftab[0].early != sram[ftab[0].sender];
  end;
  return true;
end;

function wtake_ok(wtake: boolean): boolean;
begin
  if wtake then
    return wwritten < wcount;
  end;
  return wwritten = wcount | wwait < WMAX;
end;

function op_ok(op: OpChoice; s: Sender): boolean;
begin
  switch op
  case OP_ARR:
    return s != AWAY;
  case OP_GNT:
    return s = OBS | s = AWAY;
  case OP_SAME, OP_REL:
    return s = OBS;
  case OP_CAN:
    return newest_valid & newest = s;
  else
    return true;
  end;
end;

function quiescent(): boolean;
begin
  return fcount = 0 & wcount = 0 & !(exists i: SlotId do slot[i].valid end);
end;

-- RULES
ruleset ret: RetChoice; wtake: boolean do
  rule "idle cycle"
    ret_ok(ret) & wtake_ok(wtake)
  ==>
  var none: Sender;
  begin
    undefine none;
    cycle(false, OP_ARR, none, ret, wtake);
  end;
end;

ruleset op: OpChoice; s: Sender; ret: RetChoice; wtake: boolean do
  rule "operation"
    ready_to_accept() & ret_ok(ret) & wtake_ok(wtake) & op_ok(op, s)
  ==>
  begin
    cycle(true, op, s, ret, wtake);
  end;
end;

-- Once every operation has passed and the queues are empty, the model
-- toggles a bit forever. Every other state whose transitions all lead
-- back to it is reported as a deadlock.
rule "rest"
  issued = MAXOPS & quiescent()
==>
begin
  rested := !rested;
end;

startstate
begin
  for w: WayId do
    dir[w].valid := false;
    undefine dir[w].tag;
    ram[w].val := 0;
    ram[w].dirty := false;
  end;
  plru := 0;
  for i: SlotId do
    undefine slot[i];
    slot[i].valid := false;
  end;
  head := 0;
  tail := 0;
  accepted := false;
  issued := 0;
  rested := false;
  undefine ftab;
  fcount := 0;
  ftaken := 0;
  undefine wbq;
  wcount := 0;
  wwritten := 0;
  wwait := 0;
  for x: Sender do
    sram[x] := 0;
  end;
  ghost := 0;
  undefine snap;
  undefine ghost_snap;
  newest_valid := false;
  undefine newest;
end;

-- PROPERTIES
invariant "one way per sender"
  forall a: WayId do forall b: WayId do
    (a != b & dir[a].valid & dir[b].valid) -> dir[a].tag != dir[b].tag
  end end;

invariant "operations stay in order"
  forall i: SlotId do
    (slot[i].valid & slot[(i + 1) % NSLOT].valid & (i + 1) % NSLOT != head)
      -> ((slot[i].kind != REL & slot[(i + 1) % NSLOT].kind != REL
             -> rank(slot[i].phase) >= rank(slot[(i + 1) % NSLOT].phase))
          & (rank(slot[(i + 1) % NSLOT].phase) >= rank(TST)
             -> rank(slot[i].phase) > rank(slot[(i + 1) % NSLOT].phase)))
  end;

invariant "one live fetch per slot"
  forall a: FetchIndex do forall b: FetchIndex do
    (a < b & b < fcount & ftab[a].live & ftab[b].live) -> ftab[a].slot != ftab[b].slot
  end end;

invariant "live fetches belong to waiting slots"
  forall k: FetchIndex do
    (k < fcount & ftab[k].live)
      -> (slot[ftab[k].slot].valid & slot[ftab[k].slot].kind != REL
          & rank(slot[ftab[k].slot].phase) <= rank(READY)
          & slot[ftab[k].slot].sender = ftab[k].sender
          & (k < ftaken ? slot[ftab[k].slot].fstate = F_TAKEN : slot[ftab[k].slot].fstate = F_QUEUED))
  end;

invariant "waiting slots own a live fetch"
  forall i: SlotId do
    (slot[i].valid & slot[i].kind != REL & rank(slot[i].phase) <= rank(READY)
     & (slot[i].fstate = F_QUEUED | slot[i].fstate = F_TAKEN))
      -> exists k: FetchIndex do k < fcount & ftab[k].live & ftab[k].slot = i end
  end;

invariant "cached copy is current"
  forall w: WayId do
    (dir[w].valid & dir[w].tag = OBS & !busy(OBS))
      -> (ram[w].val = ghost
          & (ram[w].dirty | (wbq_youngest(OBS) = NWBQ & sram[OBS] = ghost)))
  end;

invariant "uncached copy is current"
  (!cached(OBS) & !busy(OBS) & !evicting(OBS))
    -> (wbq_youngest(OBS) < NWBQ
          ? wbq[wbq_youngest(OBS)].val = ghost
          : sram[OBS] = ghost);
