-- ============================================================================
-- ordering_pipeline.m
-- Injection pipeline and ordering table, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and fault switches
-- ----------------------------------------------------------------------------
const
  ORDER_DEPTH     : 2;

  -- One line more than entries, so that a full table holds a flit whose
  -- own line is free.
  LINES           : ORDER_DEPTH + 1;
  I3_DEPTH        : 2;

  -- The buffer head is compared with the table only, not with the flit in I2.
  BUG_NO_FORWARD  : false;

  -- The hold reads the stored match vector without the current valid bits.
  BUG_STALE_MATCH : false;

type
  Line   : scalarset(LINES);
  Entry  : 0..ORDER_DEPTH-1;
  Choice : 0..ORDER_DEPTH;
  Ahead  : 0..ORDER_DEPTH+1;
  Stage  : enum { QUEUED, SENT, DELIVERED };

  -- ahead counts the older flits of the same line not yet at the home
  Flit : record
    line  : Line;
    match : array [Entry] of boolean;
    ahead : Ahead;
  end;

  TableEntry : record
    valid : boolean;
    line  : Line;
    stage : Stage;
    ahead : Ahead;
  end;

var
  i2       : Flit;
  table    : array [Entry] of TableEntry;
  i3       : array [0..I3_DEPTH-1] of Entry;
  i3_count : 0..I3_DEPTH;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function i2_full() : boolean;
begin
  return !isundefined(i2.line);
end;

function table_full() : boolean;
begin
  return forall e : Entry do table[e].valid endforall;
end;

function lowest_free() : Entry;
var
  e : Entry;
begin
  e := 0;
  while table[e].valid do
    e := e + 1;
  endwhile;
  return e;
end;

function held() : boolean;
begin
  if BUG_STALE_MATCH then
    return exists e : Entry do i2.match[e] endexists;
  endif;
  return exists e : Entry do i2.match[e] & table[e].valid endexists;
end;

procedure free_entry(e : Entry);
begin
  table[e].valid := false;
  undefine table[e].line;
  undefine table[e].stage;
  undefine table[e].ahead;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  undefine i2;
  for e : Entry do
    free_entry(e);
  endfor;
  undefine i3;
  i3_count := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
-- arrive, head : the buffer holds a flit for line head
-- hold         : hold flag of the mask chain
-- grant        : arbiter grants the I3 head
-- deliver      : home samples this entry's flit (ORDER_DEPTH for none)
-- complete     : completion for this entry (ORDER_DEPTH for none)
ruleset arrive : boolean; head : Line; hold : boolean; grant : boolean;
        deliver : Choice; complete : Choice do
  rule "cycle"
    (deliver = ORDER_DEPTH
     | (table[deliver].valid & table[deliver].stage = SENT))
    & (complete = ORDER_DEPTH
       | (table[complete].valid & table[complete].stage = DELIVERED))
  ==>
  var
    i3_ready : boolean;
    i2_move  : boolean;
    i1_move  : boolean;
    slot     : Entry;
    leaving  : Flit;
    entering : Flit;
  begin
    -- decisions from the registers at the start of the cycle
    i3_ready := i3_count < I3_DEPTH;
    i2_move  := i2_full() & i3_ready & !held() & !table_full();
    i1_move  := arrive & !hold & (!i2_full() | i2_move);
    leaving  := i2;
    if i2_move then
      slot := lowest_free();
      for e : Entry do
        assert !(table[e].valid & table[e].line = leaving.line)
          "flit leaves I2 while its line is outstanding";
      endfor;
    else
      undefine slot;
    endif;

    -- compare of the buffer head in the I1 to I2 cycle
    if i1_move then
      entering.line := head;
      for e : Entry do
        entering.match[e] := table[e].valid & table[e].line = head;
      endfor;
      if !BUG_NO_FORWARD & i2_move then
        if leaving.line = head then
          entering.match[slot] := true;
        endif;
      endif;
    else
      undefine entering;
    endif;

    -- arbitration and switch traversal
    if grant & i3_count > 0 then
      table[i3[0]].stage := SENT;
      for k : 0..I3_DEPTH-2 do
        if k + 1 < i3_count then
          i3[k] := i3[k + 1];
        endif;
      endfor;
      i3_count := i3_count - 1;
      undefine i3[i3_count];
    endif;

    -- home samples a flit
    if deliver != ORDER_DEPTH then
      assert table[deliver].ahead = 0 "flits of one line reach the home out of order";
      table[deliver].stage := DELIVERED;
      undefine table[deliver].ahead;
      for e : Entry do
        if table[e].valid & e != deliver then
          if table[e].line = table[deliver].line & table[e].stage != DELIVERED then
            table[e].ahead := table[e].ahead - 1;
          endif;
        endif;
      endfor;
      if i2_full() & !i2_move then
        if i2.line = table[deliver].line then
          i2.ahead := i2.ahead - 1;
        endif;
      endif;
      if i2_move then
        if leaving.line = table[deliver].line then
          leaving.ahead := leaving.ahead - 1;
        endif;
      endif;
    endif;

    -- completion clears its entry at the end of the cycle
    if complete != ORDER_DEPTH then
      free_entry(complete);
    endif;

    -- allocation at the end of the I2 to I3 cycle
    if i2_move then
      assert !table[slot].valid "allocation of a valid entry";
      assert i3_count < I3_DEPTH "I3 overflow";
      table[slot].valid := true;
      table[slot].line  := leaving.line;
      table[slot].stage := QUEUED;
      table[slot].ahead := leaving.ahead;
      i3[i3_count] := slot;
      i3_count := i3_count + 1;
      undefine i2;
    endif;

    -- injection order is the order of the I1 to I2 moves
    if i1_move then
      entering.ahead := 0;
      for e : Entry do
        if table[e].valid then
          if table[e].line = head & table[e].stage != DELIVERED then
            entering.ahead := entering.ahead + 1;
          endif;
        endif;
      endfor;
      if i2_full() then
        if i2.line = head then
          entering.ahead := entering.ahead + 1;
        endif;
      endif;
      i2 := entering;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "one valid entry per line"
  forall e : Entry do
    forall f : Entry do
      e = f
      | !table[e].valid
      | !table[f].valid
      | table[e].line != table[f].line
    endforall
  endforall;

invariant "I3 entries are queued table entries"
  forall k : 0..I3_DEPTH-1 do
    k >= i3_count
    | (table[i3[k]].valid & table[i3[k]].stage = QUEUED)
  endforall;

liveness "pipeline drains"
  !i2_full()
  & forall e : Entry do !table[e].valid endforall;
