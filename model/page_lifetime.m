-- Page lifetime of the constant-buffer cache, one message per rule

const
  TAGS: 2;
  RANGES: 2;
  PAGES: 3;
  BEATS: 2;
  READS: 2;
  FIFO_DEPTH: 2;
  COMMANDS: 2;

  -- 0 as specified, 1 done as a level (design review R3),
  -- 2 draw-end in mid-fill stops the streamer and the page is freed
  -- without waiting for prefetches (design review R4),
  -- 3 draw-end before done stops the streamer and acts on the tag's
  -- rename entries (design review S2),
  -- 4 free without waiting for prefetches, draw-end only after done,
  -- 5 stray beats dispatched, as in release 1.0,
  -- 6 stray test on the registered count alone (design review E1),
  -- 7 strays also for pages with a prefetch outstanding (design review E4),
  -- 8 duplicate draw-ends at any time, dropped while the tag's draw is
  -- active and otherwise clearing the tag's mask (ECO 2),
  -- 9 duplicate draw-ends on the draw table of releases 1.0 to 1.2, which
  -- marks the mask's pages at every draw-end and keeps the mask,
  -- 10 as 9, with duplicates only while their tag has no started draw
  VARIANT: 0;
  EARLY_END: (VARIANT = 2 | VARIANT = 3);
  FREE_IGNORES_PREFETCHES: (VARIANT = 2 | VARIANT = 4);
  DISPATCH_STRAYS: (VARIANT = 5);
  REGISTERED_COUNT_ONLY: (VARIANT = 6);
  STRAYS_ANYWHERE: (VARIANT = 7);
  DUPLICATE_ENDS: (VARIANT = 8 | VARIANT = 9 | VARIANT = 10);
  END_KEEPS_MASK: (VARIANT = 9 | VARIANT = 10);
  DUPLICATES_WHILE_ENDED: (VARIANT = 10);

type
  tag_t: scalarset(TAGS);
  range_t: 0..RANGES-1;
  page_t: scalarset(PAGES);
  beat_t: 0..BEATS-1;
  read_t: 0..READS-1;
  mask_t: array [range_t] of boolean;

  -- identity of one draw, kept only for the checks
  draw_t: record
    tag: tag_t;
    generation: boolean;
  end;

  kind_t: enum { DRAW_BEGIN, DRAW_END, BEAT };

  transfer_t: record
    kind: kind_t;
    tag: tag_t;
    mask: mask_t;
    generation: boolean;
    page: page_t;
    beat: beat_t;
    issuer: draw_t;
  end;

  phase_t: enum { IDLE, BEGIN_SENT, LAUNCHED };

  command_t: record
    tag: tag_t;
    mask: mask_t;
    generation: boolean;
  end;

  started_t: record
    active: boolean;
    mask: mask_t;
    generation: boolean;
    pulsed: boolean;
  end;

  page_state_t: record
    allocated: boolean;
    owner: draw_t;
    ending: boolean;
    reads: 0..READS;
    beats: 0..BEATS;
    -- a word is true when it holds its owner's data
    word: array [beat_t] of boolean;
  end;

  prefetch_t: record
    valid: boolean;
    issuer: draw_t;
  end;

  read_state_t: record
    valid: boolean;
    page: page_t;
    draw: draw_t;
  end;

  streamer_t: record
    active: boolean;
    tag: tag_t;
    range: range_t;
    beat: beat_t;
  end;

  -- a tracker input register, with the prefetch's beat for the L1 latency rule
  update_t: record
    valid: boolean;
    page: page_t;
    beat: beat_t;
  end;

var
  -- scheduler and collector
  phase: array [tag_t] of phase_t;
  generation: array [tag_t] of boolean;
  draw_mask: array [tag_t] of mask_t;
  reads: array [read_t] of read_state_t;

  -- fill interface and L1
  fifo: array [0..FIFO_DEPTH-1] of transfer_t;
  fifo_count: 0..FIFO_DEPTH;
  l1: array [page_t] of array [beat_t] of prefetch_t;

  -- top
  command: array [0..COMMANDS-1] of command_t;
  command_count: 0..COMMANDS;
  started: array [tag_t] of started_t;
  -- the draw table's range masks, kept only in the variants with duplicates
  table_mask: array [tag_t] of mask_t;
  streamer: streamer_t;
  rename: array [tag_t] of array [range_t] of page_t;
  page: array [page_t] of page_state_t;

  -- page tracker: registered prefetch counts, which a free page keeps,
  -- and the prefetch and dispatched beat that are counted at the next edge
  prefetch_count: array [page_t] of 0..BEATS;
  prefetch_q: update_t;
  dispatch_q: update_t;

-- a draw marks its first ranges
function mask_of(count: 1..RANGES): mask_t;
var result: mask_t;
begin
  for r: range_t do
    result[r] := (r < count);
  end;
  return result;
end;

function range_count(mask: mask_t): 0..RANGES;
var count: 0..RANGES;
begin
  count := 0;
  for r: range_t do
    if mask[r] then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_count(): 0..PAGES;
var count: 0..PAGES;
begin
  count := 0;
  for p: page_t do
    if !page[p].allocated then
      count := count + 1;
    end;
  end;
  return count;
end;

function draw_of(t: tag_t; g: boolean): draw_t;
var d: draw_t;
begin
  d.tag := t;
  d.generation := g;
  return d;
end;

-- every beat of the top's started draw of tag t is dispatched
function complete(t: tag_t): boolean;
begin
  for r: range_t do
    if started[t].mask[r] then
      if page[rename[t][r]].beats != BEATS then
        return false;
      end;
    end;
  end;
  return true;
end;

-- every word of the scheduler's current draw of tag t holds its own data
function filled(t: tag_t): boolean;
begin
  for r: range_t do
    if draw_mask[t][r] then
      for b: beat_t do
        if !page[rename[t][r]].allocated then
          return false;
        end;
        if page[rename[t][r]].owner != draw_of(t, generation[t]) | !page[rename[t][r]].word[b] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- prefetches of page p that the fill head sees outstanding
function outstanding(p: page_t): -1..BEATS+1;
var count: -1..BEATS+1;
begin
  count := prefetch_count[p];
  if prefetch_q.valid then
    if prefetch_q.page = p then
      count := count + 1;
    end;
  end;
  if dispatch_q.valid then
    if dispatch_q.page = p then
      count := count - 1;
    end;
  end;
  return count;
end;

function prefetch_waiting(p: page_t): boolean;
begin
  if prefetch_q.valid then
    return prefetch_q.page = p;
  end;
  return false;
end;

function counted(p: page_t; b: beat_t): boolean;
begin
  if prefetch_q.valid then
    if prefetch_q.page = p & prefetch_q.beat = b then
      return false;
    end;
  end;
  return true;
end;

procedure push(entry: transfer_t);
begin
  fifo[fifo_count] := entry;
  fifo_count := fifo_count + 1;
end;

procedure pop();
begin
  for i: 0..FIFO_DEPTH-2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[FIFO_DEPTH-1];
  fifo_count := fifo_count - 1;
end;

-- Every rule of the top is a clock edge, at which the tracker counts the
-- prefetch and the dispatched beat registered at the edge before.
procedure count_updates();
var p: page_t;
begin
  for g: page_t do
    if outstanding(g) < 0 then
      error "prefetch count wraps below zero";
    end;
    if outstanding(g) > BEATS then
      error "prefetch count overflows";
    end;
  end;
  for g: page_t do
    prefetch_count[g] := outstanding(g);
  end;
  if dispatch_q.valid then
    p := dispatch_q.page;
    if page[p].allocated then
      if page[p].beats = BEATS then
        error "more beats counted than the range has";
      end;
      page[p].beats := page[p].beats + 1;
    end;
  end;
  undefine prefetch_q;
  prefetch_q.valid := false;
  undefine dispatch_q;
  dispatch_q.valid := false;
end;

-- The test uses the registers as they stand before the edge. The dispatch
-- register also carries the bank write and the credit take.
procedure head_beat(entry: transfer_t; answered: boolean);
var p: page_t;
var open: boolean;
var kept: page_state_t;
var counts: array [page_t] of 0..BEATS;
begin
  p := entry.page;
  if DISPATCH_STRAYS then
    open := true;
  elsif REGISTERED_COUNT_ONLY then
    open := prefetch_count[p] > 0;
  else
    open := outstanding(p) > 0;
  end;
  count_updates();
  kept := page[p];
  counts := prefetch_count;

  if open then
    if !page[p].allocated then
      error "beat for a free page";
    end;
    if page[p].beats = BEATS then
      error "beat for a page that expects none";
    end;
    page[p].word[entry.beat] := false;
    if answered then
      page[p].word[entry.beat] := (entry.issuer = page[p].owner);
    end;
    dispatch_q.valid := true;
    dispatch_q.page := p;
  else
    if answered then
      error "answered beat dropped";
    end;
  end;

  if !open then
    assert !dispatch_q.valid & prefetch_count = counts
      & (page[p].allocated -> page[p] = kept)
      "dropped beat changed its page or a count";
  end;
end;

-- A draw-end may mark a page that is free or already ending, which changes
-- nothing, or a page of its tag's draw once that draw has given its done pulse
procedure mark_ending(t: tag_t; p: page_t);
begin
  if page[p].allocated then
    if !page[p].ending then
      if !started[t].active then
        error "draw-end marked a page of a draw still in use";
      end;
      if !started[t].pulsed | page[p].owner != draw_of(t, started[t].generation) then
        error "draw-end marked a page of a draw still in use";
      end;
    end;
    page[p].ending := true;
  end;
end;

-- The draw table at a draw-end in the variants with duplicates. A draw is
-- active from its start to its done pulse.
procedure table_draw_end(t: tag_t);
var active: boolean;
begin
  active := false;
  if started[t].active then
    active := !started[t].pulsed;
  end;
  if END_KEEPS_MASK | !active then
    for r: range_t do
      if table_mask[t][r] then
        mark_ending(t, rename[t][r]);
      end;
    end;
    if !END_KEEPS_MASK then
      for r: range_t do
        table_mask[t][r] := false;
      end;
    end;
  end;
end;

procedure launch(t: tag_t);
begin
  assert started[t].generation = generation[t] "launched on the done of another draw";
  assert filled(t) "launched before its data was complete";
  phase[t] := LAUNCHED;
end;

procedure next_range(t: tag_t; r: range_t);
var found: boolean;
begin
  found := false;
  for next: range_t do
    if !found & next > r & started[t].mask[next] then
      found := true;
      streamer.range := next;
      streamer.beat := 0;
    end;
  end;
  if !found then
    undefine streamer;
    streamer.active := false;
  end;
end;

startstate
begin
  for t: tag_t do
    phase[t] := IDLE;
    generation[t] := false;
    undefine draw_mask[t];
    undefine started[t];
    started[t].active := false;
    for r: range_t do
      undefine rename[t][r];
    end;
    undefine table_mask[t];
    if DUPLICATE_ENDS then
      for r: range_t do
        table_mask[t][r] := false;
      end;
    end;
  end;
  for i: read_t do
    undefine reads[i];
    reads[i].valid := false;
  end;
  for i: 0..FIFO_DEPTH-1 do
    undefine fifo[i];
  end;
  fifo_count := 0;
  for p: page_t do
    for b: beat_t do
      undefine l1[p][b];
      l1[p][b].valid := false;
    end;
    undefine page[p];
    page[p].allocated := false;
    prefetch_count[p] := 0;
  end;
  undefine prefetch_q;
  prefetch_q.valid := false;
  undefine dispatch_q;
  dispatch_q.valid := false;
  for i: 0..COMMANDS-1 do
    undefine command[i];
  end;
  command_count := 0;
  undefine streamer;
  streamer.active := false;
end;

-- scheduler

ruleset t: tag_t; m: 1..RANGES do
  rule "send draw-begin"
    phase[t] = IDLE & fifo_count < FIFO_DEPTH
  ==>
  var entry: transfer_t;
  begin
    generation[t] := !generation[t];
    draw_mask[t] := mask_of(m);
    phase[t] := BEGIN_SENT;
    undefine entry;
    entry.kind := DRAW_BEGIN;
    entry.tag := t;
    entry.mask := mask_of(m);
    entry.generation := generation[t];
    push(entry);
  end;
end;

ruleset t: tag_t do
  rule "send draw-end"
    (phase[t] = LAUNCHED | (EARLY_END & phase[t] = BEGIN_SENT)) & fifo_count < FIFO_DEPTH
  ==>
  var entry: transfer_t;
  begin
    phase[t] := IDLE;
    undefine draw_mask[t];
    undefine entry;
    entry.kind := DRAW_END;
    entry.tag := t;
    push(entry);
  end;
end;

ruleset t: tag_t; r: range_t; i: read_t do
  rule "read"
    phase[t] = LAUNCHED & draw_mask[t][r] & !reads[i].valid
    & forall j: read_t do j < i -> reads[j].valid end
  ==>
  var p: page_t;
  begin
    p := rename[t][r];
    if !page[p].allocated then
      error "read of a free page";
    end;
    page[p].reads := page[p].reads + 1;
    reads[i].valid := true;
    reads[i].page := p;
    reads[i].draw := draw_of(t, generation[t]);
  end;
end;

ruleset i: read_t do
  rule "return read"
    reads[i].valid
  ==>
  var p: page_t;
  begin
    p := reads[i].page;
    if !page[p].allocated | page[p].reads = 0 then
      error "return for a page without reads";
    end;
    page[p].reads := page[p].reads - 1;
    for j: read_t do
      if j >= i & j < READS-1 then
        reads[j] := reads[j + 1];
      end;
    end;
    undefine reads[READS-1];
    reads[READS-1].valid := false;
  end;
end;

-- L1 returns beats in any order

-- A beat reaches the fill head at least two edges after its prefetch, so its
-- prefetch has always been counted by then.
ruleset p: page_t; b: beat_t do
  rule "return beat"
    l1[p][b].valid & counted(p, b) & fifo_count < FIFO_DEPTH
  ==>
  var entry: transfer_t;
  begin
    undefine entry;
    entry.kind := BEAT;
    entry.page := p;
    entry.beat := b;
    entry.issuer := l1[p][b].issuer;
    push(entry);
    undefine l1[p][b];
    l1[p][b].valid := false;
  end;
end;

-- fill FIFO head

-- In the faulty variants with an early draw-end a tag can have two draw-begins
-- waiting, so a full command queue holds the FIFO head there instead of failing.
rule "fill FIFO head"
  fifo_count > 0
  & !(EARLY_END & fifo[0].kind = DRAW_BEGIN & command_count = COMMANDS)
==>
var t: tag_t;
begin
  switch fifo[0].kind
  case DRAW_BEGIN:
    count_updates();
    t := fifo[0].tag;
    if command_count = COMMANDS then
      error "command queue overflow";
    end;
    command[command_count].tag := t;
    command[command_count].mask := fifo[0].mask;
    command[command_count].generation := fifo[0].generation;
    command_count := command_count + 1;

  case DRAW_END:
    count_updates();
    t := fifo[0].tag;
    if DUPLICATE_ENDS then
      table_draw_end(t);
      undefine started[t];
      started[t].active := false;
    elsif started[t].active then
      for r: range_t do
        if started[t].mask[r] then
          page[rename[t][r]].ending := true;
        end;
      end;
      if EARLY_END & streamer.active & streamer.tag = t then
        undefine streamer;
        streamer.active := false;
      end;
      undefine started[t];
      started[t].active := false;
    elsif EARLY_END then
      -- before its draw has started, the rename table still names the previous draw's pages
      for r: range_t do
        if !isundefined(rename[t][r]) then
          if page[rename[t][r]].allocated then
            page[rename[t][r]].ending := true;
          end;
        end;
      end;
    else
      error "draw-end for a tag without a started draw";
    end;

  case BEAT:
    head_beat(fifo[0], true);
  end;
  pop();
end;

-- a clock edge at which the top does nothing else

rule "count waiting updates"
  prefetch_q.valid | dispatch_q.valid
==>
begin
  count_updates();
end;

-- A stray beat answers no prefetch. It is sent only into an empty FIFO and for
-- a page with no prefetch at L1, and it is taken at the head at once. Where it
-- would have waited in the FIFO makes no difference, since only the counts at
-- the head decide its fate.
ruleset p: page_t; b: beat_t do
  rule "stray beat at the head"
    fifo_count = 0
    & (STRAYS_ANYWHERE | forall c: beat_t do !l1[p][c].valid end)
  ==>
  var entry: transfer_t;
  begin
    cover "stray beat while a dispatched beat of its page waits to be counted"
      dispatch_q.valid & dispatch_q.page = p & outstanding(p) = 0;
    cover "stray beat for a page that is being read"
      page[p].allocated & page[p].reads > 0;
    cover "stray beat for a page still being filled"
      page[p].allocated & page[p].beats < BEATS & streamer.active;
    cover "stray beat for a free page"
      !page[p].allocated;
    undefine entry;
    entry.kind := BEAT;
    entry.page := p;
    entry.beat := b;
    head_beat(entry, false);
  end;
end;

-- A duplicate draw-end repeats one that L1 has already sent. Like a stray
-- beat, it is sent only into an empty FIFO and taken at the head at once,
-- since only the draw table at the head decides its fate. One that reaches
-- the head after the done pulse of its tag's draw and before that draw's own
-- draw-end ends the draw early, which the specification leaves undefined, so
-- the model sends none there.
ruleset t: tag_t do
  rule "duplicate draw-end at the head"
    DUPLICATE_ENDS & fifo_count = 0
    & !(started[t].active & started[t].pulsed)
    & !(DUPLICATES_WHILE_ENDED & started[t].active)
  ==>
  begin
    count_updates();
    table_draw_end(t);
  end;
end;

-- command queue head starts a draw; pages are taken in any order

ruleset first: page_t; second: page_t do
  rule "start draw"
    command_count > 0 & !streamer.active
    & free_count() >= range_count(command[0].mask)
    & !page[first].allocated
    & (range_count(command[0].mask) = 1 ? first = second : !page[second].allocated & first != second)
  ==>
  var t: tag_t;
  var taken: 0..RANGES;
  var p: page_t;
  begin
    t := command[0].tag;
    if started[t].active then
      error "draw-begin started while the tag's previous draw is mapped";
    end;
    count_updates();
    taken := 0;
    for r: range_t do
      if command[0].mask[r] then
        p := (taken = 0 ? first : second);
        taken := taken + 1;
        rename[t][r] := p;
        page[p].allocated := true;
        page[p].owner := draw_of(t, command[0].generation);
        page[p].ending := false;
        page[p].reads := 0;
        page[p].beats := 0;
        for b: beat_t do
          page[p].word[b] := false;
        end;
        if streamer.active = false then
          streamer.active := true;
          streamer.tag := t;
          streamer.range := r;
          streamer.beat := 0;
        end;
      end;
    end;
    started[t].active := true;
    started[t].mask := command[0].mask;
    if DUPLICATE_ENDS then
      table_mask[t] := command[0].mask;
    end;
    started[t].generation := command[0].generation;
    started[t].pulsed := false;
    for i: 0..COMMANDS-2 do
      command[i] := command[i + 1];
    end;
    undefine command[COMMANDS-1];
    command_count := command_count - 1;
  end;
end;

rule "issue prefetch"
  streamer.active
==>
var t: tag_t;
var r: range_t;
var b: beat_t;
var p: page_t;
begin
  t := streamer.tag;
  r := streamer.range;
  b := streamer.beat;
  p := rename[t][r];
  if l1[p][b].valid then
    error "second prefetch outstanding on one fill id";
  end;
  count_updates();
  l1[p][b].valid := true;
  l1[p][b].issuer := draw_of(t, started[t].generation);
  prefetch_q.valid := true;
  prefetch_q.page := p;
  prefetch_q.beat := b;
  if b < BEATS-1 then
    streamer.beat := b + 1;
  else
    next_range(t, r);
  end;
end;

-- done pulse, or the level of the faulty variant

ruleset t: tag_t do
  rule "done pulse"
    VARIANT != 1 & started[t].active & !started[t].pulsed & complete(t)
  ==>
  begin
    started[t].pulsed := true;
    if phase[t] != BEGIN_SENT then
      error "done pulse while the scheduler waits for none";
    end;
    count_updates();
    launch(t);
  end;

  rule "launch on done level"
    VARIANT = 1 & phase[t] = BEGIN_SENT & started[t].active & complete(t)
  ==>
  begin
    count_updates();
    launch(t);
  end;
end;

ruleset p: page_t do
  rule "free page"
    page[p].allocated & page[p].ending & page[p].reads = 0
    & (prefetch_count[p] = 0 & !prefetch_waiting(p) | FREE_IGNORES_PREFETCHES)
  ==>
  begin
    count_updates();
    undefine page[p];
    page[p].allocated := false;
  end;
end;

-- checks

invariant "rename names owned pages"
  forall t: tag_t do
    phase[t] = LAUNCHED ->
    forall r: range_t do
      draw_mask[t][r] ->
      page[rename[t][r]].allocated
      & page[rename[t][r]].owner.tag = t
      & page[rename[t][r]].owner.generation = generation[t]
      & !page[rename[t][r]].ending
    end
  end;

invariant "read sees its own draw"
  forall i: read_t do
    reads[i].valid ->
    page[reads[i].page].allocated
    & page[reads[i].page].owner.tag = reads[i].draw.tag
    & page[reads[i].page].owner.generation = reads[i].draw.generation
    & forall b: beat_t do page[reads[i].page].word[b] end
  end;

liveness "every draw ends and every page is freed"
  fifo_count = 0 & command_count = 0 & !streamer.active
  & forall t: tag_t do phase[t] = IDLE & !started[t].active end
  & forall p: page_t do !page[p].allocated & prefetch_count[p] = 0 end
  & !prefetch_q.valid & !dispatch_q.valid
  & forall i: read_t do !reads[i].valid end;

-- reached at least once, so the checks above are not vacuous
cover "both tags launched"
  forall t: tag_t do phase[t] = LAUNCHED end;

cover "draw-begin waits for free pages"
  command_count > 0 & !streamer.active
  & free_count() < range_count(command[0].mask);

cover "page of an ended draw still read"
  exists p: page_t do page[p].allocated & page[p].ending & page[p].reads > 0 end;

cover "two reads of one page outstanding"
  exists p: page_t do page[p].allocated & page[p].reads = READS end;

cover "draw-end and the next draw-begin of a tag in the fill FIFO"
  exists t: tag_t do
    fifo_count = 2 & fifo[0].kind = DRAW_END & fifo[1].kind = DRAW_BEGIN
    & fifo[0].tag = t & fifo[1].tag = t
  end;

cover "beat at the head while a prefetch of its page waits to be counted"
  fifo_count > 0 & fifo[0].kind = BEAT
  & prefetch_q.valid & prefetch_q.page = fifo[0].page;

-- states where the head takes a duplicate draw-end, in the variants that
-- send them
cover "duplicate draw-end due while its tag's draw is active"
  !DUPLICATE_ENDS
  | fifo_count = 0 & exists t: tag_t do started[t].active & !started[t].pulsed end;

cover "duplicate draw-end due after a page of its tag went to another tag"
  !DUPLICATE_ENDS
  | fifo_count = 0
    & exists t: tag_t do
        !started[t].active
        & exists r: range_t do
            !isundefined(rename[t][r])
            & page[rename[t][r]].allocated & page[rename[t][r]].owner.tag != t
          end
      end;
