-- Bank scheduler pipeline

const
  PLPS: 2;
  BANKS: 2;
  DEPTH: 2;
  WORDS: 4;
  WINDOW: 2;
  TAGS: 8;
  PIPE: 5;

  -- Ranks and counts wrap at RANKS, as the RTL's $clog2(QUEUE_DEPTH)-bit
  -- fields do. It must be a power of two of at least DEPTH.
  RANKS: 2;

  -- Flawed variants. make model sets each in a copy and expects a failure.
  OLDEST_ELIGIBLE: false;
  TAG_CHECK: TAGS;
  EARLY_HANDOVER: false;
  RANK_WITH_LEAVING: false;

type
  plp_t: 0..PLPS-1;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  tag_t: 0..TAGS-1;
  pos_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  rank_t: 0..RANKS-1;
  stage_t: 1..PIPE;
  reorder_slot_t: 0..WINDOW-1;
  outstanding_t: 0..TAGS;
  cti_step_t: 0..5;
  hti_step_t: 0..3;

  entry_t: record
    write: boolean;
    plp: plp_t;
    word: word_t;
    version: boolean;
    tag: tag_t;
  end;

  -- An entry's rank counts the older entries of its PLP in the bank.
  queue_t: record
    occupied: array [pos_t] of boolean;
    entry: array [pos_t] of entry_t;
    rank: array [pos_t] of rank_t;
    count: array [plp_t] of rank_t;
  end;

  -- The RTL's pick holds only the PLP, and its entry is the one of rank 0.
  -- The rank is kept for the OLDEST_ELIGIBLE variant and is 0 otherwise.
  pick_t: record
    valid: boolean;
    plp: plp_t;
    rank: rank_t;
  end;

  read_t: record
    valid: boolean;
    plp: plp_t;
    tag: tag_t;
  end;

  reorder_t: record
    valid: boolean;
    tag: tag_t;
  end;

var
  queue: array [bank_t] of queue_t;
  pick: array [bank_t] of pick_t;
  served: array [bank_t] of plp_t;
  leaving: array [bank_t] of boolean;
  leaving_rank: array [bank_t] of rank_t;
  previous_slot: 0..BANKS;
  request_valid: boolean;
  request: entry_t;
  pipe: array [stage_t] of read_t;
  reorder: array [plp_t] of array [reorder_slot_t] of reorder_t;
  release_pointer: array [plp_t] of 0..WINDOW;
  pointer_stepped: array [plp_t] of boolean;
  next_tag: array [plp_t] of tag_t;
  memory: array [word_t] of boolean;
  cti_step: cti_step_t;
  hti_step: hti_step_t;
  hti_region: 0..1;
  plp0_off: boolean;
  handed_over: boolean;
  draining: boolean;

  -- ghost state of the checks
  outstanding: array [plp_t] of outstanding_t;
  queued_version: array [word_t] of boolean;

function bank_of(word: word_t): bank_t;
begin
  return word % BANKS;
end;

function in_window(entry: entry_t; lag: 0..1): boolean;
begin
  if entry.write then
    return true;
  end;
  return ((entry.tag + TAGS + lag - release_pointer[entry.plp]) % TAGS) % TAG_CHECK < WINDOW;
end;

-- The scheduler sees the release pointer of the cycle before.
function eligible(entry: entry_t): boolean;
begin
  return in_window(entry, (pointer_stepped[entry.plp] ? 1 : 0));
end;

function moving(bank: bank_t; plp: plp_t): boolean;
begin
  return leaving[bank] & served[bank] = plp;
end;

-- The entry issued in the cycle before leaves at the coming edge.
function leaves(bank: bank_t; position: pos_t): boolean;
begin
  return queue[bank].occupied[position]
         & moving(bank, queue[bank].entry[position].plp)
         & queue[bank].rank[position] = leaving_rank[bank];
end;

-- Return the rank that an entry will have after the edge
function rank_after(bank: bank_t; position: pos_t): rank_t;
begin
  if moving(bank, queue[bank].entry[position].plp) then
    if queue[bank].rank[position] > leaving_rank[bank] then
      return queue[bank].rank[position] - 1;
    end;
  end;
  return queue[bank].rank[position];
end;

function count_after_leave(bank: bank_t; plp: plp_t): rank_t;
begin
  if moving(bank, plp) then
    return (queue[bank].count[plp] + RANKS - 1) % RANKS;
  end;
  return queue[bank].count[plp];
end;

-- Return the position of the PLP's candidate, or DEPTH for none. The
-- candidate is taken on the ranks after the edge, so while rank 0 leaves,
-- rank 1 is already the candidate.
function candidate(bank: bank_t; plp: plp_t): count_t;
var
  result: count_t;
begin
  result := DEPTH;
  for position: pos_t do
    if queue[bank].occupied[position] then
      if queue[bank].entry[position].plp = plp & !leaves(bank, position) then
        if !OLDEST_ELIGIBLE then
          if rank_after(bank, position) = 0 then
            return position;
          end;
        elsif eligible(queue[bank].entry[position]) then
          if result = DEPTH then
            result := position;
          elsif rank_after(bank, position) < rank_after(bank, result) then
            result := position;
          end;
        end;
      end;
    end;
  end;
  return result;
end;

function next_pick(bank: bank_t): pick_t;
var
  result: pick_t;
  plp: plp_t;
  position: count_t;
begin
  result.valid := false;
  undefine result.plp;
  undefine result.rank;
  for turn: 1..PLPS do
    plp := (served[bank] + turn) % PLPS;
    position := candidate(bank, plp);
    if !result.valid & position != DEPTH then
      if eligible(queue[bank].entry[position]) then
        result.valid := true;
        result.plp := plp;
        result.rank := rank_after(bank, position);
      end;
    end;
  end;
  return result;
end;

-- Return the position of the entry of a PLP and rank, or DEPTH for none
function find(bank: bank_t; plp: plp_t; rank: rank_t): count_t;
begin
  for position: pos_t do
    if queue[bank].occupied[position] then
      if queue[bank].entry[position].plp = plp & queue[bank].rank[position] = rank then
        return position;
      end;
    end;
  end;
  return DEPTH;
end;

function first_free(bank: bank_t): count_t;
begin
  for position: pos_t do
    if !queue[bank].occupied[position] then
      return position;
    end;
  end;
  return DEPTH;
end;

-- Check that a PLP's entries in a bank hold the ranks 0 to n - 1, one
-- each, and that its count is n
function ranks_complete(bank: bank_t; plp: plp_t): boolean;
var
  seen: array [rank_t] of boolean;
  entries: count_t;
begin
  for rank: rank_t do
    seen[rank] := false;
  end;
  entries := 0;
  for position: pos_t do
    if queue[bank].occupied[position] then
      if queue[bank].entry[position].plp = plp then
        if seen[queue[bank].rank[position]] then
          return false;
        end;
        seen[queue[bank].rank[position]] := true;
        entries := entries + 1;
      end;
    end;
  end;
  for rank: rank_t do
    if seen[rank] != (rank < entries) then
      return false;
    end;
  end;
  return queue[bank].count[plp] = entries % RANKS;
end;

function next_slot(): bank_t;
begin
  if previous_slot = BANKS then
    return 0;
  end;
  return (previous_slot + 1) % BANKS;
end;

-- PLP 0 runs a CTI of two rows from step 0. Word 0 is its row without
-- delay and word 1 its row of delay 1. The first two steps only write.
function cti_write(): boolean;
begin
  return cti_step != 2 & cti_step != 5;
end;

function cti_word(): word_t;
begin
  if cti_step = 1 | cti_step = 4 | cti_step = 5 then
    return 0;
  end;
  return 1;
end;

-- PLP 1 runs an HTI TI block of two cells, written then read. Its slot is
-- words 2 and 3, and after the handover it alternates with words 0 and 1.
function hti_write(): boolean;
begin
  return hti_step < 2;
end;

function hti_word(): word_t;
begin
  return 2 * (1 - hti_region) + hti_step % 2;
end;

-- A queue that is full takes no entry, also in the cycle in which one of
-- its entries leaves.
function can_enqueue(plp: plp_t): boolean;
begin
  if plp = 0 then
    return !plp0_off & first_free(bank_of(cti_word())) != DEPTH;
  end;
  return first_free(bank_of(hti_word())) != DEPTH;
end;

function can_release(plp: plp_t): boolean;
begin
  return reorder[plp][release_pointer[plp] % WINDOW].valid;
end;

-- Check whether the pointer of the cycle before decides the window check
-- of a queued entry of the PLP
function lag_matters(plp: plp_t): boolean;
begin
  for bank: bank_t do
    for position: pos_t do
      if queue[bank].occupied[position] then
        if queue[bank].entry[position].plp = plp then
          if in_window(queue[bank].entry[position], 0) != in_window(queue[bank].entry[position], 1) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function drained(plp: plp_t): boolean;
begin
  for bank: bank_t do
    for position: pos_t do
      if queue[bank].occupied[position] then
        if queue[bank].entry[position].plp = plp then
          return false;
        end;
      end;
    end;
  end;
  if request_valid then
    if request.plp = plp then
      return false;
    end;
  end;
  return outstanding[plp] = 0;
end;

-- Keep the release pointer below WINDOW by moving every tag of the PLP
-- down by WINDOW. Only tag differences and tag modulo WINDOW are seen by
-- the design, so this merges states that differ by a whole window.
procedure rebase(plp: plp_t);
begin
  release_pointer[plp] := 0;
  if !draining then
    next_tag[plp] := (next_tag[plp] + TAGS - WINDOW) % TAGS;
  end;
  for bank: bank_t do
    for position: pos_t do
      if queue[bank].occupied[position] then
        if queue[bank].entry[position].plp = plp & !queue[bank].entry[position].write then
          queue[bank].entry[position].tag := (queue[bank].entry[position].tag + TAGS - WINDOW) % TAGS;
        end;
      end;
    end;
  end;
  if request_valid then
    if request.plp = plp & !request.write then
      request.tag := (request.tag + TAGS - WINDOW) % TAGS;
    end;
  end;
  for stage: stage_t do
    if pipe[stage].valid then
      if pipe[stage].plp = plp then
        pipe[stage].tag := (pipe[stage].tag + TAGS - WINDOW) % TAGS;
      end;
    end;
  end;
  for index: reorder_slot_t do
    if reorder[plp][index].valid then
      reorder[plp][index].tag := (reorder[plp][index].tag + TAGS - WINDOW) % TAGS;
    end;
  end;
end;

-- Check whether the entries at a place and the next must change places to
-- stand in order of PLP and rank, free places last
function out_of_order(bank: bank_t; place: pos_t): boolean;
begin
  if !queue[bank].occupied[place + 1] then
    return false;
  end;
  if !queue[bank].occupied[place] then
    return true;
  end;
  if queue[bank].entry[place].plp != queue[bank].entry[place + 1].plp then
    return queue[bank].entry[place].plp > queue[bank].entry[place + 1].plp;
  end;
  return queue[bank].rank[place] > queue[bank].rank[place + 1];
end;

-- An entry is written into the lowest free place and never moves in the
-- design. No logic depends on the place, because an entry is found by its
-- PLP and rank, so the places are sorted after every cycle to merge states
-- that differ only in placement.
procedure sort_queue(bank: bank_t);
var
  held: entry_t;
  held_rank: rank_t;
begin
  for pass := 1 to DEPTH - 1 do
    for place := 0 to DEPTH - 2 do
      if out_of_order(bank, place) then
        if queue[bank].occupied[place] then
          held := queue[bank].entry[place];
          held_rank := queue[bank].rank[place];
          queue[bank].entry[place] := queue[bank].entry[place + 1];
          queue[bank].rank[place] := queue[bank].rank[place + 1];
          queue[bank].entry[place + 1] := held;
          queue[bank].rank[place + 1] := held_rank;
        else
          queue[bank].occupied[place] := true;
          queue[bank].entry[place] := queue[bank].entry[place + 1];
          queue[bank].rank[place] := queue[bank].rank[place + 1];
          queue[bank].occupied[place + 1] := false;
          undefine queue[bank].entry[place + 1];
          undefine queue[bank].rank[place + 1];
        end;
      end;
    end;
  end;
end;

procedure cycle(slot: 0..BANKS; source: 0..PLPS; release: 0..PLPS);
var
  picks: array [bank_t] of pick_t;
  entry: entry_t;
  index: reorder_slot_t;
  plp: plp_t;
  position: count_t;
  append_position: count_t;
  append_rank: rank_t;
  append_bank: bank_t;
begin
  -- compute picks from this cycle's state
  for other: bank_t do
    if other = slot then
      picks[other].valid := false;
      undefine picks[other].plp;
      undefine picks[other].rank;
    else
      picks[other] := next_pick(other);
    end;
  end;

  -- build the new entry and find its place and rank
  if source != PLPS then
    entry.plp := source;
    if source = 0 then
      entry.write := cti_write();
      entry.word := cti_word();
      cti_step := (cti_step = 5 ? 2 : cti_step + 1);
    else
      entry.write := hti_write();
      entry.word := hti_word();
      if hti_step = 3 & handed_over then
        hti_region := 1 - hti_region;
      end;
      hti_step := (hti_step + 1) % 4;
    end;
    if entry.write then
      entry.version := !queued_version[entry.word];
      undefine entry.tag;
      queued_version[entry.word] := entry.version;
    else
      entry.version := queued_version[entry.word];
      entry.tag := next_tag[source];
      next_tag[source] := (next_tag[source] + 1) % TAGS;
      assert outstanding[source] < TAGS - 1 "tags alias";
      outstanding[source] := outstanding[source] + 1;
    end;
    append_bank := bank_of(entry.word);
    append_position := first_free(append_bank);
    if RANK_WITH_LEAVING then
      append_rank := queue[append_bank].count[source];
    else
      append_rank := count_after_leave(append_bank, source);
    end;
  end;

  -- release one cell to the demapper
  if release != PLPS then
    index := release_pointer[release] % WINDOW;
    assert reorder[release][index].tag = release_pointer[release] "cell released out of order";
    reorder[release][index].valid := false;
    undefine reorder[release][index].tag;
    release_pointer[release] := release_pointer[release] + 1;
    outstanding[release] := outstanding[release] - 1;
  end;

  -- write returned read data into the reorder buffer
  if pipe[PIPE].valid then
    plp := pipe[PIPE].plp;
    index := pipe[PIPE].tag % WINDOW;
    assert !reorder[plp][index].valid "unreleased cell overwritten in the reorder buffer";
    reorder[plp][index].valid := true;
    reorder[plp][index].tag := pipe[PIPE].tag;
  end;

  -- advance the tag and read-data pipeline
  for stage := PIPE to 2 by -1 do
    pipe[stage] := pipe[stage - 1];
  end;
  pipe[1].valid := false;
  undefine pipe[1].plp;
  undefine pipe[1].tag;

  -- perform the request at the neighbour
  if request_valid then
    if request.write then
      memory[request.word] := request.version;
    else
      assert !isundefined(memory[request.word]) "read of a word never written";
      assert memory[request.word] = request.version "read returns the wrong cell";
      pipe[1].valid := true;
      pipe[1].plp := request.plp;
      pipe[1].tag := request.tag;
    end;
  end;

  -- load the request registers from the pick of the slot's bank
  request_valid := false;
  undefine request;
  if slot != BANKS then
    if pick[slot].valid then
      position := find(slot, pick[slot].plp, pick[slot].rank);
      assert position != DEPTH "picked entry missing";
      request_valid := true;
      request := queue[slot].entry[position];

      -- A read of the same word that is older in its PLP, or of another
      -- PLP at all, must issue first.
      if request.write then
        for other: pos_t do
          if queue[slot].occupied[other] then
            if !queue[slot].entry[other].write & queue[slot].entry[other].word = request.word then
              if queue[slot].entry[other].plp != request.plp | queue[slot].rank[other] < pick[slot].rank then
                error "write passes a queued read of the same word";
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  previous_slot := slot;

  -- remove the leaving entries and move their PLPs up
  for other: bank_t do
    for place: pos_t do
      if queue[other].occupied[place] then
        if leaves(other, place) then
          queue[other].occupied[place] := false;
          undefine queue[other].entry[place];
          undefine queue[other].rank[place];
        else
          queue[other].rank[place] := rank_after(other, place);
        end;
      end;
    end;
    for owner: plp_t do
      queue[other].count[owner] := count_after_leave(other, owner);
    end;
  end;

  -- append the new entry
  if source != PLPS then
    queue[append_bank].occupied[append_position] := true;
    queue[append_bank].entry[append_position] := entry;
    queue[append_bank].rank[append_position] := append_rank;
    queue[append_bank].count[source] := (queue[append_bank].count[source] + 1) % RANKS;
  end;
  for other: bank_t do
    sort_queue(other);
  end;

  -- mark the issued entry to leave at the next edge
  for other: bank_t do
    leaving[other] := other = slot & pick[other].valid;
    if leaving[other] then
      served[other] := pick[other].plp;
      leaving_rank[other] := pick[other].rank;
    else
      undefine leaving_rank[other];
    end;
  end;

  pick := picks;
  if release != PLPS then
    if release_pointer[release] = WINDOW then
      rebase(release);
    end;
  end;

  -- Keep the step of the pointer only where a window check depends on it,
  -- which merges states that the design cannot tell apart.
  for owner: plp_t do
    pointer_stepped[owner] := owner = release & lag_matters(owner);
  end;
end;

startstate "reset"
begin
  for bank: bank_t do
    for position: pos_t do
      queue[bank].occupied[position] := false;
    end;
    undefine queue[bank].entry;
    undefine queue[bank].rank;
    for plp: plp_t do
      queue[bank].count[plp] := 0;
    end;
    pick[bank].valid := false;
    undefine pick[bank].plp;
    undefine pick[bank].rank;
    served[bank] := 0;
    leaving[bank] := false;
    undefine leaving_rank[bank];
  end;
  previous_slot := BANKS;
  request_valid := false;
  undefine request;
  for stage: stage_t do
    pipe[stage].valid := false;
    undefine pipe[stage].plp;
    undefine pipe[stage].tag;
  end;
  for plp: plp_t do
    for index: reorder_slot_t do
      reorder[plp][index].valid := false;
      undefine reorder[plp][index].tag;
    end;
    release_pointer[plp] := 0;
    pointer_stepped[plp] := false;
    next_tag[plp] := 0;
    outstanding[plp] := 0;
  end;
  for word: word_t do
    undefine memory[word];
    queued_version[word] := false;
  end;
  cti_step := 0;
  hti_step := 0;
  hti_region := 0;
  plp0_off := false;
  handed_over := false;
  draining := false;
end;

-- The neighbour gives the banks their slots in turn, one each cycle, which
-- is the densest schedule that keeps one bank's slots two cycles apart.
ruleset source: 0..PLPS; release: 0..PLPS do
  rule "cycle"
    !draining
    & (source = PLPS | can_enqueue(source))
    & (release = PLPS | can_release(release))
  ==>
  begin
    cycle(next_slot(), source, release);
  end;
end;

-- From here on the demapper is always ready and the engines stop, so the
-- drain is deterministic.
rule "drain cycle"
  draining
==>
var
  release: 0..PLPS;
begin
  release := PLPS;
  for plp: plp_t do
    if release = PLPS & can_release(plp) then
      release := plp;
    end;
  end;
  cycle(next_slot(), PLPS, release);
end;

-- The engine state is not used once the engines stop, so it is cleared to
-- merge drain states.
rule "start drain"
  !draining
==>
begin
  draining := true;
  undefine cti_step;
  undefine hti_step;
  undefine hti_region;
  undefine plp0_off;
  undefine handed_over;
  undefine next_tag;
  undefine queued_version;
end;

rule "switch off PLP 0"
  !draining & !plp0_off
==>
begin
  plp0_off := true;
end;

rule "hand region of PLP 0 to PLP 1"
  !draining & plp0_off & !handed_over & (EARLY_HANDOVER | drained(0))
==>
begin
  handed_over := true;
end;

invariant "every PLP in a bank holds ranks 0 to n - 1 and a count of n"
  forall bank: bank_t do
    forall plp: plp_t do
      ranks_complete(bank, plp)
    end
  end;

liveness "every request is served and every cell released"
  forall bank: bank_t do
    forall position: pos_t do
      !queue[bank].occupied[position]
    end
  end
  & !request_valid
  & forall stage: stage_t do !pipe[stage].valid end
  & forall plp: plp_t do outstanding[plp] = 0 end;
