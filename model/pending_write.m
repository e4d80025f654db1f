-- Pending-write pipeline of one cbc_bank partition, one rule per clock cycle

const
  SLOTS: 2;
  SUBBANKS: 2;
  DEPTH: 2;
  VALUES: 2;

  -- 0 as specified, 1 forwarded data taken in C6 (design review R2),
  -- 2 direct write while an older entry for the sub-bank waits (design review S1),
  -- 3 one fill credit per cycle although both sub-banks were written (design review S3)
  VARIANT: 0;

type
  slot_t: 0..SLOTS-1;
  subbank_t: 0..SUBBANKS-1;
  entry_t: 0..DEPTH-1;
  value_t: 0..VALUES-1;

  entry_state_t: record
    valid: boolean;
    slot: slot_t;
    data: value_t;
  end;

  fill_t: record
    valid: boolean;
    slot: slot_t;
    data: value_t;
  end;

  -- read in C5 and C6; expect is the newest value before its C4
  read_t: record
    valid: boolean;
    slot: slot_t;
    expect: value_t;
    hit: boolean;
    entry: entry_t;
    forward_data: value_t;
    sram_data: value_t;
  end;

var
  sram: array [slot_t] of value_t;
  latest: array [slot_t] of value_t;
  buffer: array [entry_t] of entry_state_t;
  age: array [entry_t] of entry_t;
  occupancy: 0..DEPTH;
  fill_input: fill_t;
  stage5: read_t;
  stage6: read_t;
  credits: 0..DEPTH;
  credit_pulses: 0..SUBBANKS;
  quiet: 0..DEPTH;

function subbank(s: slot_t): subbank_t;
begin
  return s % SUBBANKS;
end;

function waiting_for(b: subbank_t): boolean;
begin
  for i: entry_t do
    if buffer[i].valid then
      if subbank(buffer[i].slot) = b then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure remove_age(position: entry_t);
begin
  for k: entry_t do
    if k >= position & k + 1 < occupancy then
      age[k] := age[k + 1];
    end;
  end;
  undefine age[occupancy - 1];
  occupancy := occupancy - 1;
end;

startstate
begin
  for s: slot_t do
    sram[s] := 0;
    latest[s] := 0;
  end;
  for i: entry_t do
    undefine buffer[i];
    buffer[i].valid := false;
    undefine age[i];
  end;
  occupancy := 0;
  undefine fill_input;
  fill_input.valid := false;
  undefine stage5;
  stage5.valid := false;
  undefine stage6;
  stage6.valid := false;
  credits := DEPTH;
  credit_pulses := 0;
  quiet := 0;
end;

-- read_slot = SLOTS means no read leaves the arbiter this cycle,
-- fill_slot = SLOTS means the top dispatches no fill
-- pick is the entry that a buffered fill takes, any entry free after this edge's drains
ruleset read_slot: 0..SLOTS; fill_slot: 0..SLOTS; fill_data: value_t; pick: entry_t do
  rule "clock"
    (fill_slot = SLOTS -> fill_data = 0)
    & (!fill_input.valid -> pick = 0)
    & (fill_slot < SLOTS -> credits > 0)
  ==>
  var data: value_t;
  var read_busy: array [subbank_t] of boolean;
  var written: array [subbank_t] of boolean;
  var found: boolean;
  var next_read: read_t;
  var slot: slot_t;
  var b: subbank_t;
  var writes: 0..SUBBANKS;
  var free: entry_t;
  begin
    -- C6 select and return
    if stage6.valid then
      if !stage6.hit then
        data := stage6.sram_data;
      elsif VARIANT = 1 then
        data := buffer[stage6.entry].data;
      else
        data := stage6.forward_data;
      end;
      if data != stage6.expect then
        error "read returned data that is not the newest";
      end;
    end;

    -- C5 registers the matched entry's data beside the SRAM data
    stage6 := stage5;
    if stage5.valid & stage5.hit then
      if !buffer[stage5.entry].valid | buffer[stage5.entry].slot != stage5.slot then
        error "matched entry changed before C5";
      end;
      stage6.forward_data := buffer[stage5.entry].data;
    end;

    -- C4 arbitration and match, against the buffer before this edge
    undefine next_read;
    next_read.valid := false;
    for k: subbank_t do
      read_busy[k] := false;
      written[k] := false;
    end;
    if read_slot < SLOTS then
      next_read.valid := true;
      next_read.slot := read_slot;
      next_read.expect := latest[read_slot];
      next_read.sram_data := sram[read_slot];
      next_read.hit := false;
      for k: entry_t do
        if k < occupancy then
          if buffer[age[k]].slot = read_slot then
            next_read.hit := true;
            next_read.entry := age[k];
          end;
        end;
      end;
      read_busy[subbank(read_slot)] := true;
    end;

    -- arriving fill, direct or into the buffer
    writes := 0;
    if fill_input.valid then
      slot := fill_input.slot;
      b := subbank(slot);
      if !read_busy[b] & (VARIANT = 2 | !waiting_for(b)) then
        sram[slot] := fill_input.data;
        written[b] := true;
        writes := writes + 1;
      else
        if occupancy = DEPTH then
          error "pending-write buffer overflow";
        end;
      end;
      latest[slot] := fill_input.data;
    end;

    -- oldest entry of every idle sub-bank drains
    for k: subbank_t do
      if !read_busy[k] & !written[k] then
        found := false;
        for position: entry_t do
          if !found & position < occupancy then
            if subbank(buffer[age[position]].slot) = k then
              found := true;
              sram[buffer[age[position]].slot] := buffer[age[position]].data;
              -- a drained entry keeps its data register, which only the faulty C6 read sees
              buffer[age[position]].valid := false;
              if VARIANT != 1 then
                undefine buffer[age[position]].slot;
                undefine buffer[age[position]].data;
              end;
              remove_age(position);
              writes := writes + 1;
            end;
          end;
        end;
      end;
    end;

    -- appended after the drains, so the new entry cannot drain in this cycle
    if fill_input.valid & !written[subbank(fill_input.slot)] then
      free := pick;
      found := false;
      for i: entry_t do
        if !found & !buffer[i].valid & buffer[pick].valid then
          found := true;
          free := i;
        end;
      end;
      buffer[free].valid := true;
      buffer[free].slot := fill_input.slot;
      buffer[free].data := fill_input.data;
      age[occupancy] := free;
      occupancy := occupancy + 1;
    end;

    stage5 := next_read;

    -- drain detection, cycles without reads or fills reaching C4
    if read_slot = SLOTS & !fill_input.valid then
      if quiet < DEPTH then
        quiet := quiet + 1;
      end;
    else
      quiet := 0;
    end;

    -- fill credits return a cycle after the write
    credits := credits + credit_pulses;
    credit_pulses := writes;
    if VARIANT = 3 & writes > 1 then
      credit_pulses := 1;
    end;

    -- top dispatch into the partition's input register
    undefine fill_input;
    fill_input.valid := false;
    if fill_slot < SLOTS then
      credits := credits - 1;
      fill_input.valid := true;
      fill_input.slot := fill_slot;
      fill_input.data := fill_data;
    end;
  end;
end;

-- checks

invariant "credits cover every fill the partition holds"
  credits + credit_pulses + occupancy + (fill_input.valid ? 1 : 0) = DEPTH;

invariant "buffer drains once reads and fills stop"
  quiet = DEPTH -> occupancy = 0;

liveness "buffer can always empty"
  occupancy = 0;

-- reached at least once, so the checks above are not vacuous
cover "buffer full"
  occupancy = DEPTH;

cover "read forwarded from the buffer"
  stage6.valid & stage6.hit;

cover "matched entry drained before C6"
  stage6.valid & stage6.hit & !buffer[stage6.entry].valid;

cover "matched entry reused by another slot before C6"
  stage6.valid & stage6.hit & buffer[stage6.entry].valid & buffer[stage6.entry].slot != stage6.slot;

cover "both sub-banks written in one cycle"
  credit_pulses = 2;
