-- Update pipeline of Asana-BOOK, one rule firing per core clock
--
-- Left out so that a run ends within five minutes: the order count, which
-- travels with the size, configuration writes (headroom stays 1) and the status
-- counters. Key 0 adds +1 at every price and modifies by -2 at two prices
-- near each end of the range, and the feed never builds more than three live
-- levels on one side. Key 1, the other side of the same series, trades one
-- price, adds only to an empty side (so every add of key 1 re-centers) and
-- also sends deletes and a malformed add of size 0.

const
  WINDOW : 4;
  PRICES : 7;
  POOL : 2;
  HEADROOM : 1;
  SIZE_MAX : 3;
  POSITIONS : 4;
  FIFO_DEPTH : 4;
  PRICE_OTHER : 3;

  -- side of key 0 (0 bid, 1 ask), key 1 takes the other side
  SIDE_FIRST : 0;

  -- rec_ready free to fall, else held high
  BACKPRESSURE : true;

  -- live levels that the feed may build up on one side
  LEVEL_CAP : 3;

  -- two-cycle cadence plus the specification's eight cycles of re-center stall
  GAP_LIMIT : 10;

  -- design rules that a run can take out, each one must be caught
  DESIGN : 0;
  NO_FORWARD : 1;
  FORWARD_S3 : 2;
  FORWARD_ANY_SIDE : 3;
  STALE_FREE_MAP : 4;
  KEEP_YOUNGER : 5;
  NO_REPLAY : 6;
  FIFO_FULL_ONLY : 7;
  EVERY_SLOT : 8;
  VARIANT : DESIGN;

  WORDS : PRICES + 7;

type
  Key : 0..1;
  Side : enum { bid, ask };
  Price : 0..PRICES - 1;
  Anchor : 0..PRICES - WINDOW;
  Slot : 0..WINDOW - 1;
  PoolSlot : 0..POOL - 1;
  Size : 1..SIZE_MAX;
  Amount : 0..SIZE_MAX;
  Delta : -SIZE_MAX..SIZE_MAX;
  Sum : -2 * SIZE_MAX..2 * SIZE_MAX;
  Wide : -2 * PRICES..3 * PRICES;
  Position : 0..POSITIONS - 1;
  Count : 0..8;
  Offer : 0..WORDS;
  Phase : 0..6;

  Op : enum { add, modify, delete };
  Result : enum { applied, unmatched, beyond_pool, malformed };
  Kind : enum { kind_malformed, kind_unmatched, kind_window, kind_pool, kind_recenter };

  Word : record
    key : Key;
    op : Op;
    price : Price;
    delta : Delta;
  end;

  Level : record
    price : Price;
    size : Amount;
  end;

  Report : record
    key : Key;
    result : Result;
    recentered : boolean;
    level : array [Position] of Level;
  end;

  -- checker's copy of what the book says the record must be
  Ticket : record
    tag : Count;
    expect : Report;
  end;

  -- one key's series-state row, window-store row, pool slots and free-map bits
  State : record
    anchor : Anchor;
    head : Slot;
    occupied : array [Slot] of boolean;
  end;

  Entry : record
    price : Price;
    size : Size;
  end;

  Contents : record
    state : State;
    row : array [Slot] of Size;
    pool : array [PoolSlot] of Entry;
    used : array [PoolSlot] of boolean;
  end;

  Book : record
    anchor : Anchor;
    size : array [Price] of Amount;
  end;

  -- pipeline stages
  Ingress : record
    valid : boolean;
    word : Word;
    ticket : Ticket;
  end;

  Fetch : record
    valid : boolean;
    word : Word;
    ticket : Ticket;
    read : Contents;
  end;

  Change : record
    valid : boolean;
    word : Word;
    ticket : Ticket;
    data : Contents;
    kind : Kind;
    slot : Slot;
    matched : boolean;
    match : PoolSlot;
  end;

  WriteBack : record
    valid : boolean;
    key : Key;
    ticket : Ticket;
    data : Contents;
    result : Result;
  end;

  Publish : record
    valid : boolean;
    ticket : Ticket;
    report : Report;
    held : Contents;
  end;

  Sequencer : record
    phase : Phase;
    key : Key;
    ticket : Ticket;
    data : Contents;
    result : Result;
  end;

var
  odd : boolean;
  memory : array [Key] of Contents;
  s1 : Ingress;
  s2 : Fetch;
  s3 : Change;
  s4 : WriteBack;
  s5 : Publish;
  sequencer : Sequencer;
  replay : Ingress;
  fifo : 0..FIFO_DEPTH;
  upd_ready : boolean;

  -- checker
  book : array [Key] of Book;
  outstanding : Count;
  gap : 0..GAP_LIMIT + 1;

-- Prices and sides

function side_of(k : Key) : Side;
begin
  if (k = 0) = (SIDE_FIRST = 0) then
    return bid;
  endif;
  return ask;
end;

function better(s : Side; p : Price; q : Price) : boolean;
begin
  if s = bid then
    return p > q;
  endif;
  return p < q;
end;

function inside(a : Anchor; p : Price) : boolean;
begin
  return p >= a & p <= a + WINDOW - 1;
end;

function beyond_best(s : Side; a : Anchor; p : Price) : boolean;
begin
  if s = bid then
    return p > a + WINDOW - 1;
  endif;
  return p < a;
end;

function beyond_far(s : Side; a : Anchor; p : Price) : boolean;
begin
  return !inside(a, p) & !beyond_best(s, a, p);
end;

function anchor_for(s : Side; t : Price) : Anchor;
var
  a : Wide;
begin
  if s = bid then
    a := t + HEADROOM - (WINDOW - 1);
  else
    a := t - HEADROOM;
  endif;
  if a < 0 then
    a := 0;
  endif;
  if a > PRICES - WINDOW then
    a := PRICES - WINDOW;
  endif;
  return a;
end;

-- Book rules, applied whole at accept

function new_size(old : Amount; u : Word) : Amount;
var
  n : Sum;
begin
  if u.op = delete then
    return 0;
  endif;
  n := old + u.delta;
  if n <= 0 then
    return 0;
  endif;
  if n > SIZE_MAX then
    return SIZE_MAX;
  endif;
  return n;
end;

-- levels in the window, levels beyond the far end and the two ends of the pool
procedure book_scan(var b : Book; s : Side; var window : Count; var pool : Count;
                    var nearest : Price; var farthest : Price);
begin
  window := 0;
  pool := 0;
  undefine nearest;
  undefine farthest;
  for p : Price do
    if b.size[p] > 0 then
      if inside(b.anchor, p) then
        window := window + 1;
      else
        assert beyond_far(s, b.anchor, p) "book level beyond the best end";
        pool := pool + 1;
        if isundefined(nearest) then
          nearest := p;
          farthest := p;
        elsif better(s, p, nearest) then
          nearest := p;
        elsif better(s, farthest, p) then
          farthest := p;
        endif;
      endif;
    endif;
  endfor;
end;

procedure book_recenter(var b : Book; s : Side; t : Price);
var
  kept : Count;
  p : Wide;
begin
  b.anchor := anchor_for(s, t);
  kept := 0;
  for distance := 1 to PRICES do
    if s = bid then
      p := b.anchor - distance;
    else
      p := b.anchor + WINDOW - 1 + distance;
    endif;
    if p >= 0 & p < PRICES then
      if b.size[p] > 0 then
        if kept < POOL then
          kept := kept + 1;
        else
          b.size[p] := 0;
        endif;
      endif;
    endif;
  endfor;
end;

procedure book_apply(var b : Book; u : Word; var r : Report);
var
  s : Side;
  p : Price;
  window : Count;
  pool : Count;
  nearest : Price;
  farthest : Price;
  result : Result;
  recentered : boolean;
  n : 0..POSITIONS;
  q : Price;
begin
  s := side_of(u.key);
  p := u.price;
  result := applied;
  recentered := false;
  book_scan(b, s, window, pool, nearest, farthest);

  if u.op = add & u.delta <= 0 then
    result := malformed;
  elsif window = 0 then
    if u.op = add then
      assert pool = 0 "pool without window";
      book_recenter(b, s, p);
      recentered := true;
      b.size[p] := new_size(b.size[p], u);
    else
      result := unmatched;
    endif;
  elsif inside(b.anchor, p) then
    if b.size[p] = 0 & u.op != add then
      result := unmatched;
    else
      b.size[p] := new_size(b.size[p], u);
    endif;
  elsif beyond_best(s, b.anchor, p) then
    if u.op = add then
      book_recenter(b, s, p);
      recentered := true;
      b.size[p] := new_size(b.size[p], u);
    else
      result := unmatched;
    endif;
  elsif b.size[p] > 0 then
    b.size[p] := new_size(b.size[p], u);
  elsif u.op != add then
    result := unmatched;
  elsif pool < POOL then
    b.size[p] := new_size(0, u);
  elsif better(s, p, farthest) then
    b.size[farthest] := 0;
    b.size[p] := new_size(0, u);
  else
    result := beyond_pool;
  endif;

  book_scan(b, s, window, pool, nearest, farthest);
  if window = 0 & pool > 0 then
    book_recenter(b, s, nearest);
    recentered := true;
    book_scan(b, s, window, pool, nearest, farthest);
  endif;
  assert window > 0 | pool = 0 "book pool without window";
  assert pool <= POOL "book pool overflow";

  -- expected record, best price first
  for i : Position do
    r.level[i].price := 0;
    r.level[i].size := 0;
  endfor;
  n := 0;
  for i : Price do
    if s = bid then
      q := PRICES - 1 - i;
    else
      q := i;
    endif;
    if b.size[q] > 0 & n < POSITIONS then
      r.level[n].price := q;
      r.level[n].size := b.size[q];
      n := n + 1;
    endif;
  endfor;
  r.key := u.key;
  r.result := result;
  r.recentered := recentered;
end;

function book_live(b : Book) : Count;
var
  n : Count;
begin
  n := 0;
  for p : Price do
    if b.size[p] > 0 then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Pipeline arithmetic on rows, ring slots and pool slots

function price_at(st : State; i : Slot) : Price;
begin
  return st.anchor + (i - st.head + WINDOW) % WINDOW;
end;

function slot_for(st : State; p : Price) : Slot;
begin
  return (st.head + p - st.anchor) % WINDOW;
end;

function window_empty(st : State) : boolean;
begin
  for i : Slot do
    if st.occupied[i] then
      return false;
    endif;
  endfor;
  return true;
end;

function pool_empty(c : Contents) : boolean;
begin
  for j : PoolSlot do
    if c.used[j] then
      return false;
    endif;
  endfor;
  return true;
end;

function clip(n : Sum) : Size;
begin
  if n > SIZE_MAX then
    return SIZE_MAX;
  endif;
  return n;
end;

procedure modify_level(var present : boolean; var size : Size; u : Word; var result : Result);
var
  n : Sum;
begin
  if u.op = add then
    if present then
      n := size + u.delta;
    else
      n := u.delta;
    endif;
    present := true;
    size := clip(n);
  elsif !present then
    result := unmatched;
  elsif u.op = delete then
    present := false;
    undefine size;
  else
    n := size + u.delta;
    if n <= 0 then
      present := false;
      undefine size;
    else
      size := clip(n);
    endif;
  endif;
end;

-- S2 classification
procedure classify(var stage : Change);
var
  u : Word;
  st : State;
  s : Side;
begin
  u := stage.word;
  st := stage.data.state;
  s := side_of(u.key);
  stage.matched := false;
  undefine stage.slot;
  undefine stage.match;

  if u.op = add & u.delta <= 0 then
    stage.kind := kind_malformed;
  elsif window_empty(st) then
    if u.op = add then
      stage.kind := kind_recenter;
    else
      stage.kind := kind_unmatched;
    endif;
  elsif inside(st.anchor, u.price) then
    stage.kind := kind_window;
    stage.slot := slot_for(st, u.price);
  elsif beyond_best(s, st.anchor, u.price) then
    if u.op = add then
      stage.kind := kind_recenter;
    else
      stage.kind := kind_unmatched;
    endif;
  else
    stage.kind := kind_pool;
    for j : PoolSlot do
      if stage.data.used[j] then
        if stage.data.pool[j].price = u.price then
          stage.matched := true;
          stage.match := j;
        endif;
      endif;
    endfor;
  endif;
end;

-- S3 modify and the re-center decision
procedure modify_stage(var c : Contents; var stage : Change; var result : Result;
                 var recenter : boolean; var target : Price);
var
  u : Word;
  s : Side;
  free : boolean;
  pick : PoolSlot;
begin
  u := stage.word;
  s := side_of(u.key);
  result := applied;
  recenter := false;
  undefine target;

  if stage.kind = kind_malformed then
    result := malformed;
  elsif stage.kind = kind_unmatched then
    result := unmatched;
  elsif stage.kind = kind_recenter then
    recenter := true;
    target := u.price;
  elsif stage.kind = kind_window then
    modify_level(c.state.occupied[stage.slot], c.row[stage.slot], u, result);

    -- window emptied with levels left in the pool
    if window_empty(c.state) & !pool_empty(c) then
      recenter := true;
      for j : PoolSlot do
        if c.used[j] then
          if isundefined(target) then
            target := c.pool[j].price;
          elsif better(s, c.pool[j].price, target) then
            target := c.pool[j].price;
          endif;
        endif;
      endfor;
    endif;
  elsif stage.matched then
    modify_level(c.used[stage.match], c.pool[stage.match].size, u, result);
    if !c.used[stage.match] then
      undefine c.pool[stage.match];
    endif;
  elsif u.op != add then
    result := unmatched;
  else
    -- lowest free slot, or the farthest level when the pool is full
    free := false;
    for j : PoolSlot do
      if !c.used[j] & !free then
        free := true;
        pick := j;
      endif;
    endfor;
    if !free then
      pick := 0;
      for j : PoolSlot do
        if better(s, c.pool[pick].price, c.pool[j].price) then
          pick := j;
        endif;
      endfor;
    endif;
    if free | better(s, u.price, c.pool[pick].price) then
      c.used[pick] := true;
      c.pool[pick].price := u.price;
      c.pool[pick].size := clip(u.delta);
    else
      result := beyond_pool;
    endif;
  endif;
end;

-- re-center sequencer: evict, recall, rebuild the pool nearest first
procedure recenter_build(var c : Contents; s : Side; t : Price; pending : boolean; u : Word);
var
  a : Anchor;
  head : Slot;
  p : Price;
  i : Slot;
  count : 0..WINDOW + POOL;
  spare_price : array [0..WINDOW + POOL - 1] of Price;
  spare_size : array [0..WINDOW + POOL - 1] of Size;
  taken : array [0..WINDOW + POOL - 1] of boolean;
  found : boolean;
  pick : 0..WINDOW + POOL - 1;
begin
  a := anchor_for(s, t);
  head := (c.state.head + a - c.state.anchor + PRICES * WINDOW) % WINDOW;
  count := 0;

  -- evict
  for k : Slot do
    if c.state.occupied[k] then
      p := price_at(c.state, k);
      if !inside(a, p) then
        spare_price[count] := p;
        spare_size[count] := c.row[k];
        taken[count] := false;
        count := count + 1;
        c.state.occupied[k] := false;
        undefine c.row[k];
      endif;
    endif;
  endfor;

  -- recall
  for j : PoolSlot do
    if c.used[j] then
      p := c.pool[j].price;
      if inside(a, p) then
        i := (head + p - a) % WINDOW;
        assert !c.state.occupied[i] "recall onto a live level";
        c.state.occupied[i] := true;
        c.row[i] := c.pool[j].size;
      else
        spare_price[count] := p;
        spare_size[count] := c.pool[j].size;
        taken[count] := false;
        count := count + 1;
      endif;
    endif;
  endfor;

  c.state.anchor := a;
  c.state.head := head;

  -- pool keeps the nearest levels
  for j : PoolSlot do
    found := false;
    for n := 0 to WINDOW + POOL - 1 do
      if n < count then
        if !taken[n] then
          if !found then
            found := true;
            pick := n;
          elsif better(s, spare_price[n], spare_price[pick]) then
            pick := n;
          endif;
        endif;
      endif;
    endfor;
    if found then
      taken[pick] := true;
      c.used[j] := true;
      c.pool[j].price := spare_price[pick];
      c.pool[j].size := spare_size[pick];
    else
      c.used[j] := false;
      undefine c.pool[j];
    endif;
  endfor;

  -- the add that started it
  if pending then
    i := slot_for(c.state, u.price);
    assert inside(a, u.price) "re-center target outside the window";
    assert !c.state.occupied[i] "re-center add onto a live level";
    c.state.occupied[i] := true;
    c.row[i] := clip(u.delta);
  endif;
end;

-- publisher: window from the best end, then the pool nearest first
function publish(var c : Contents; k : Key; result : Result; recentered : boolean) : Report;
var
  r : Report;
  n : 0..POSITIONS;
  o : Slot;
  i : Slot;
  shown : array [PoolSlot] of boolean;
  found : boolean;
  pick : PoolSlot;
begin
  r.key := k;
  r.result := result;
  r.recentered := recentered;
  for q : Position do
    r.level[q].price := 0;
    r.level[q].size := 0;
  endfor;
  n := 0;

  for step : Slot do
    if side_of(k) = bid then
      o := WINDOW - 1 - step;
    else
      o := step;
    endif;
    i := (c.state.head + o) % WINDOW;
    if c.state.occupied[i] & n < POSITIONS then
      r.level[n].price := c.state.anchor + o;
      r.level[n].size := c.row[i];
      n := n + 1;
    endif;
  endfor;

  for j : PoolSlot do
    shown[j] := false;
  endfor;
  for step : PoolSlot do
    found := false;
    for j : PoolSlot do
      if c.used[j] & !shown[j] then
        if !found then
          found := true;
          pick := j;
        elsif better(side_of(k), c.pool[j].price, c.pool[pick].price) then
          pick := j;
        endif;
      endif;
    endfor;
    if found then
      shown[pick] := true;
      if n < POSITIONS then
        r.level[n].price := c.pool[pick].price;
        r.level[n].size := c.pool[pick].size;
        n := n + 1;
      endif;
    endif;
  endfor;
  return r;
end;

-- Checks

function agree(c : Contents; b : Book) : boolean;
var
  size : Amount;
  i : Slot;
begin
  if c.state.anchor != b.anchor then
    return false;
  endif;
  for p : Price do
    size := 0;
    if inside(c.state.anchor, p) then
      i := slot_for(c.state, p);
      if c.state.occupied[i] then
        size := c.row[i];
      endif;
    else
      for j : PoolSlot do
        if c.used[j] then
          if c.pool[j].price = p then
            size := c.pool[j].size;
          endif;
        endif;
      endfor;
    endif;
    if size != b.size[p] then
      return false;
    endif;
  endfor;
  return true;
end;

-- every write leaves the side in a legal shape
procedure check_contents(var c : Contents; k : Key);
begin
  assert !window_empty(c.state) | pool_empty(c) "pool left without a window";
  assert c.state.head = c.state.anchor % WINDOW "ring head apart from the anchor";
  for j : PoolSlot do
    if c.used[j] then
      assert beyond_far(side_of(k), c.state.anchor, c.pool[j].price) "pool level inside or beyond the best end";
      for i : PoolSlot do
        if i != j & c.used[i] then
          assert c.pool[i].price != c.pool[j].price "two pool slots with one price";
        endif;
      endfor;
    endif;
  endfor;
end;

function in_flight() : Count;
var
  n : Count;
begin
  n := 0;
  if s1.valid then n := n + 1; endif;
  if s2.valid then n := n + 1; endif;
  if s3.valid then n := n + 1; endif;
  if s4.valid then n := n + 1; endif;
  if s5.valid then n := n + 1; endif;
  if sequencer.phase >= 2 & sequencer.phase <= 5 then n := n + 1; endif;
  if replay.valid then n := n + 1; endif;
  return n;
end;

function idle() : boolean;
begin
  return !s1.valid & !s2.valid & !s3.valid & !s4.valid & !s5.valid
         & sequencer.phase = 0 & !replay.valid;
end;

function fifo_room() : boolean;
begin
  if VARIANT = FIFO_FULL_ONLY then
    return fifo < FIFO_DEPTH;
  endif;
  return fifo + in_flight() + 1 <= FIFO_DEPTH;
end;

-- upd_ready
function ingress_open() : boolean;
begin
  if odd & VARIANT != EVERY_SLOT then
    return false;
  endif;
  return sequencer.phase = 0 & fifo_room();
end;

-- offers: key 0 adds and modifies, then key 1 add, delete and malformed add
function word_for(offer : Offer) : Word;
var
  u : Word;
begin
  if offer <= PRICES then
    u.key := 0;
    u.op := add;
    u.price := offer - 1;
    u.delta := 1;
  elsif offer <= PRICES + 4 then
    u.key := 0;
    u.op := modify;
    u.delta := -2;
    if offer = PRICES + 1 then
      u.price := 1;
    elsif offer = PRICES + 2 then
      u.price := 2;
    elsif offer = PRICES + 3 then
      u.price := PRICES - 3;
    else
      u.price := PRICES - 2;
    endif;
  else
    u.key := 1;
    u.price := PRICE_OTHER;
    if offer = PRICES + 5 then
      u.op := add;
      u.delta := 1;
    elsif offer = PRICES + 6 then
      u.op := delete;
      u.delta := 0;
    else
      u.op := add;
      u.delta := 0;
    endif;
  endif;
  return u;
end;

-- key 1 adds only to an empty side, so that every add re-centers
function offered(offer : Offer) : boolean;
begin
  if offer = PRICES + 5 then
    return book_live(book[1]) = 0;
  endif;
  return true;
end;

-- record into the FIFO, checked against the book
procedure deliver(r : Report; t : Ticket);
begin
  assert t.tag = 0 "record out of accept order";
  assert r = t.expect "record differs from the book";
  assert fifo < FIFO_DEPTH "record FIFO overflow";
  fifo := fifo + 1;
  outstanding := outstanding - 1;
  if s1.valid then s1.ticket.tag := s1.ticket.tag - 1; endif;
  if s2.valid then s2.ticket.tag := s2.ticket.tag - 1; endif;
  if s3.valid then s3.ticket.tag := s3.ticket.tag - 1; endif;
  if s4.valid then s4.ticket.tag := s4.ticket.tag - 1; endif;
  if s5.valid then s5.ticket.tag := s5.ticket.tag - 1; endif;
  if sequencer.phase >= 2 & sequencer.phase <= 5 then
    sequencer.ticket.tag := sequencer.ticket.tag - 1;
  endif;
  if replay.valid then replay.ticket.tag := replay.ticket.tag - 1; endif;
end;

procedure accept(u : Word);
var
  r : Report;
begin
  book_apply(book[u.key], u, r);
  assume book_live(book[u.key]) <= LEVEL_CAP;
  assert !s1.valid "ingress register busy";
  s1.valid := true;
  s1.word := u;
  s1.ticket.tag := outstanding;
  s1.ticket.expect := r;
  outstanding := outstanding + 1;
end;

-- Reset state after the sweep

startstate
begin
  odd := false;
  for k : Key do
    undefine memory[k];
    memory[k].state.anchor := 0;
    memory[k].state.head := 0;
    for i : Slot do
      memory[k].state.occupied[i] := false;
    endfor;
    for j : PoolSlot do
      memory[k].used[j] := false;
    endfor;
    book[k].anchor := 0;
    for p : Price do
      book[k].size[p] := 0;
    endfor;
  endfor;
  undefine s1; s1.valid := false;
  undefine s2; s2.valid := false;
  undefine s3; s3.valid := false;
  undefine s4; s4.valid := false;
  undefine s5; s5.valid := false;
  undefine replay; replay.valid := false;
  undefine sequencer; sequencer.phase := 0;
  fifo := 0;
  upd_ready := true;
  outstanding := 0;
  gap := 0;
end;

-- One core clock

ruleset offer : Offer; rec_ready : boolean do
  rule "clock"
    (offer = 0 | upd_ready & offered(offer)) & (rec_ready | BACKPRESSURE)
  ==>
  var
    last_s4 : WriteBack;
    last_s5 : Publish;
    last_phase : Phase;
    open : boolean;
    blocked : boolean;
    sequencer_write : boolean;
    delivered : boolean;
    c : Contents;
    u : Word;
    r : Report;
    t : Ticket;
    result : Result;
    recenter : boolean;
    target : Price;
    forward : boolean;
  begin
    open := upd_ready;
    blocked := !odd & !fifo_room();
    if s4.valid then
      last_s4 := s4;
    else
      last_s4.valid := false;
    endif;
    if VARIANT = FORWARD_S3 then
      last_s5 := s5;
    endif;
    last_phase := sequencer.phase;
    sequencer_write := sequencer.phase = 3;
    delivered := false;

    -- record port
    if fifo > 0 & rec_ready then
      fifo := fifo - 1;
    endif;

    -- S5 into the record FIFO
    if s5.valid then
      r := s5.report;
      t := s5.ticket;
      undefine s5;
      s5.valid := false;
      deliver(r, t);
      delivered := true;
    endif;

    -- re-center sequencer
    if sequencer.phase = 2 then
      sequencer.phase := 3;
    elsif sequencer.phase = 3 then
      sequencer.phase := 4;
    elsif sequencer.phase = 4 then
      sequencer.phase := 5;
    elsif sequencer.phase = 5 then
      assert !delivered "two records on one edge";
      r := publish(sequencer.data, sequencer.key, sequencer.result, true);
      t := sequencer.ticket;
      undefine sequencer;
      if replay.valid then
        sequencer.phase := 6;
      else
        sequencer.phase := 0;
      endif;
      deliver(r, t);
      delivered := true;
    elsif sequencer.phase = 6 then
      sequencer.phase := 0;
    endif;

    -- S4 publisher (the write-back is made below, after this edge's reads)
    if s4.valid then
      s5.valid := true;
      s5.ticket := s4.ticket;
      s5.report := publish(s4.data, s4.key, s4.result, false);
      if VARIANT = FORWARD_S3 then
        s5.held := s4.data;
      endif;
      undefine s4;
      s4.valid := false;
    endif;

    -- S3 modify, or hand-over to the sequencer
    if s3.valid then
      u := s3.word;
      c := s3.data;
      if VARIANT = FORWARD_S3 & s3.kind != kind_recenter & last_s5.valid then
        if last_s5.report.key = u.key then
          c := last_s5.held;
        endif;
      endif;
      modify_stage(c, s3, result, recenter, target);
      if recenter then
        assert sequencer.phase = 0 "re-center while the sequencer is busy";
        recenter_build(c, side_of(u.key), target, s3.kind = kind_recenter, u);
        sequencer.phase := 2;
        sequencer.key := u.key;
        sequencer.ticket := s3.ticket;
        sequencer.data := c;
        sequencer.result := result;

        -- the younger update has read the old row, so it is dropped and read again
        if s1.valid & VARIANT != KEEP_YOUNGER then
          assert !replay.valid "replay register busy";
          if VARIANT != NO_REPLAY then
            replay := s1;
          endif;
          undefine s1;
          s1.valid := false;
        endif;
      else
        assert !s4.valid "write registers busy";
        s4.valid := true;
        s4.key := u.key;
        s4.ticket := s3.ticket;
        s4.data := c;
        s4.result := result;
      endif;
      undefine s3;
      s3.valid := false;
    endif;

    -- S2 registers, forwarded from the write registers
    if s2.valid then
      u := s2.word;
      forward := last_s4.valid;
      if forward then
        forward := last_s4.key = u.key | VARIANT = FORWARD_ANY_SIDE;
      endif;
      if VARIANT = NO_FORWARD | VARIANT = FORWARD_S3 then
        forward := false;
      endif;
      if forward then
        c := last_s4.data;
        if VARIANT = STALE_FREE_MAP then
          c.used := memory[u.key].used;
        endif;
      else
        c := s2.read;
        c.used := memory[u.key].used;
      endif;
      assert !s3.valid "S2 registers busy";
      s3.valid := true;
      s3.word := u;
      s3.ticket := s2.ticket;
      s3.data := c;
      classify(s3);
      undefine s2;
      s2.valid := false;
    endif;

    -- S1 read on the odd edge; the pool is read only if the free map shows a level
    if s1.valid then
      assert !last_s4.valid & !sequencer_write "read and write on one edge";
      assert !s2.valid "S1 output busy";
      s2.valid := true;
      s2.word := s1.word;
      s2.ticket := s1.ticket;
      s2.read := memory[s1.word.key];
      undefine s2.read.used;
      if pool_empty(memory[s1.word.key]) then
        undefine s2.read.pool;
      endif;
      undefine s1;
      s1.valid := false;
    endif;

    -- memory writes
    if last_s4.valid then
      assert !sequencer_write "two writes on one edge";
      memory[last_s4.key] := last_s4.data;
      check_contents(last_s4.data, last_s4.key);
    endif;
    if sequencer_write then
      memory[sequencer.key] := sequencer.data;
      check_contents(sequencer.data, sequencer.key);
    endif;

    -- ingress register, replay first
    if last_phase = 6 then
      assert !s1.valid "ingress register busy at replay";
      s1 := replay;
      undefine replay;
      replay.valid := false;
    elsif offer != 0 then
      accept(word_for(offer));
    endif;

    -- accept spacing
    if open | blocked then
      gap := 1;
    elsif gap <= GAP_LIMIT then
      gap := gap + 1;
    endif;

    odd := !odd;
    upd_ready := ingress_open();
  end;
endruleset;

-- Properties

invariant "memory matches the book when idle"
  idle() -> (outstanding = 0 & forall k : Key do agree(memory[k], book[k]) endforall);

invariant "re-center stall within the limit"
  gap <= GAP_LIMIT;

-- with rec_ready held high the stall bound above is the stronger check
liveness "ingress opens again"
  upd_ready | !BACKPRESSURE;
